# Balaton-SGM

Balaton-SGM is the semi-global matching stereo engine of a forward-camera SoC.
It takes rectified left and right luma at one pixel pair per clock, in stripes
of up to 512 columns, and returns a 7-bit disparity, an invalid flag and an
8-bit confidence for every pixel whose 5x5 census window lies inside the
stripe. Each pixel searches 12 disparities placed by a per-block prediction,
and costs are aggregated along four paths. The block is one flat level,
`balaton_sgm`, on sky130hd: `pix_clk` at 82.5 MHz, an AHB-Lite slave on
`hclk` at 50 MHz, ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros (two line
buffers, eight cost store) and about 36,000 cells. A derivative,
`balaton_sgm_w8`, searches 8 disparities with six cost macros and carries
revision 2's function in its RTL. Its first synthesis measured 34,018
standard cells besides the eight macros, where the plan had estimated
36,000 cells. It is built from the same sources and scripts (release 1.1,
below). Its revision 1, `balaton_sgm_w8_eco1`, adds a register bit that
gives back the base's invalid rule, made in metal from release 1.1's spare
cells (release 1.2, below).

Releases 1.0 to 1.2 hold three faults of the RTL that were found after
release 1.2 and are mended at this commit in every revision, with two faults
of the flow (below, "Repairs after release 1.2"). Their layouts were made
again from the mended RTL, and all five designs end SIGNOFF PASS (runs
rep-base, rep-eco1b, rep-eco2, rep-w8 and rep-w8e1b; the ECOs with the flow
of commit 75c1e1c); the project's own floorplan check fails on ECO 2's final
database, one bin of the register block at 75% against 70% (design review,
Y5, open).

![Routed layout](runs/route_rep_base.png)

The final database of the base with the mended RTL, run rep-base
(`runs/runs.rst`), drawn by `flow/picture.tcl` (`make picture`); release
1.0's, run fix-2, is `runs/route.png`. Cells are coloured by unit (orange the code
shift, red the window predictor, green the census, blues and purple the four
paths and the winner of the aggregator, pink the register block), macros
dark grey, met4 and met5 straps blue-grey, pins magenta, clock cells black.
Fill, decap, taps and diodes are left out.

## Release 1.0

Release 1.0 holds three revisions of the block. One `make -j3 signoff`
from an empty build folder, run rel-1 at commit 0b13b7a
(`runs/signoff_rel1.txt`, `runs/runs.rst`, "Release run rel-1"), built all
three to GDS and views and ended SIGNOFF PASS on each, with the project's
gate-level reset, latency and scan-flush scripts, the clock check and the
floorplan check passing on each final database. Its databases are byte for
byte (DEF and scan chains) those of the runs that first closed them:

- the base, run fix-2: the flow of commit 6f0e6f1 (`runs/signoff_fix2.txt`);
- revision 1, the edge-aware penalty (ECO 1), run eco1-d: the ECO script of
  commit 3ae4bd2 on fix-2 (`runs/signoff_eco1.txt`);
- revision 2, the window-edge rejection (ECO 2), run eco2-a: the same script
  on eco1-d's final database (`runs/signoff_eco2.txt`).

Run rel-1 was started at commit d5ae267 and its checkout was moved to
0b13b7a while the base stages ran; the commits between change no base stage
input, and make was started again in the same folder once the base's final
database was made, so that the ECO stages ran at their pinned thread counts
(6 for ECO 1, 8 for ECO 2). No finished base stage was redone; the ECO
copies and their synthesis were made again, since the newer commit adds the
proof patches to them, and gave byte-identical netlists. The whole run took
6 hours 6 minutes (08:19 to 14:25 UTC).

At commit f021252 the hand-off views and the sign-off configurations
changed: the abstract LEF no longer obstructs met5 (it holds only the supply
pins there), and sign-off runs the kit's density rules too. `make signoff`
in rel-1's folder (run rel-1b, `runs/signoff_rel1b.txt`) redid only what
these commits touch: the views of the three revisions, in which the
netlists, SDC, Liberty models and SPEF (but for their date line) are byte
for byte those of fix-2, eco1-d and eco2-a, and the three whole `signoff
run`s, each again SIGNOFF PASS with the same figures. The databases and GDS
are rel-1's. The three sign-offs started side by side there ran out of
memory, and ECO 1's was run again alone (`runs/runs.rst`, "Hand-off views
and density rules").

The edge-aware penalty awaits the customer's validation: `EDGE_THRESHOLD`
resets to 255, which disables it and gives the base's outputs bit for bit.
Revision 2's changed invalid rule awaits the post-filter owner's approval.

## Release 1.1: the derivative balaton_sgm_w8

The derivative is revision 2 at a window of 8: the cost store holds
3 x 8 x 7 = 168 bits a column in six macros, the window base is
clamp(4 floor((p + 2) / 4) - 4, 0, 120) so that an exact prediction lands
at positions 2 to 5 (design review, D1), and ports, clocks, modes, resets,
scan, latency (11 cycles) and the register map are revision 2's, but for
the ID value 0x53474D08. Its sources are not kept twice: `make w8-src`
copies `rtl`, `model`, `tb` and `tests`, applies both ECO patch sets and
`derivative/w8/*.patch`, and writes the derivative's cases with the copy's
generator (`--window 8`), and every stage runs in a make of its own with
`DESIGN=balaton_sgm_w8` in `build/w8` (`make w8-STAGE`, for example `make
w8-grt`). `make signoff-w8` builds it from an empty folder to GDS and views
and runs the project's scripts and `signoff run signoff/balaton_sgm_w8.toml
--record`, and since release 1.2 it then does the same for revision 1
(`make w8-signoff-eco1`, `signoff/balaton_sgm_w8_eco1.toml`). `make signoff` still builds release 1.0's three revisions, whose
RTL, cases and patches are unchanged. The scripts of the base's stages that
the derivative changed were checked by a rebuild of the base (run base-w8,
`runs/runs.rst`): its synthesized netlist and its databases from the
floorplan through detailed routing are byte for byte release 1.0's, and
the two scripts changed after it, the last-violation stage and the GDS
writer, give release 1.0's last-violation databases byte for byte and its
GDS alike apart from the dates in its headers (run base-fix).

RTL freeze. The derivative's RTL (commit 20aa73b, `derivative/w8/rtl.patch`
on revision 2) is frozen. Its synthesis measures 34,018 standard cells of
289,281 um2 besides the eight macros (34,026 instances in all), and 33,356
of them are logic cells as sign-off counts them, buffers and ties aside,
against the plan's 36,000. With the growth that the base showed from
synthesis to the final database, the spare cells and the eight macros, 44%
utilization gives a core of 3743.94 x 1694.56 um and a die of 3764.18 x
1716.32 um, a die area of 6,460,537 um2 (floorplan document, "Derivative of
a window of 8"). The
outline can join the derivative's locked limits as a goal on
`die_area_um2`.

Status of the derivative: signed off in run w8-rel4 (`runs/runs.rst`,
"Release run of 1.1 at the newest build inputs"). One uninterrupted `make
signoff-w8` in a fresh clone of commit b0e8bb7, the newest commit that
changes a build input, started from an empty build folder at 14:53 UTC on
26 December 2026, built the derivative to GDS and views, passed the
project's gate-level reset, latency and scan flush on the final netlist,
the clock check at three corners and the floorplan check, and ended
SIGNOFF PASS for `balaton_sgm_w8` at 16:24 (29 passed, lock among them;
frozen, rebuilt, levels, faults and record not applicable), writing
`runs/signoff.csv` again unchanged. Run w8-rel3, the same from another
empty folder just before it, gave byte-identical databases and views and
the same figures, but its clone lay away from the locked limits, so its
lock check compared nothing. The first release run, w8-rel (started at
67c39bc, a stage script committed while it ran), gave the same figures.
Sign-off of w8-3's final database (run w8-3s) had shown 29 flip-flop clock
pins at 0.18 ns of slew at tt against 150 ps (design review, W1); the
last-violation stage now holds that limit, and the base's last-violation
databases are byte for byte release 1.0's with it (run base-fix).

The spare cells were used in a metal-only trial on the final database of
w8-rel (run w8-spare-2 in `runs/runs.rst`; not part of the release): one
register-block gate rebuilt from a cluster's NAND2, NOR2 and inverter, 7
nets routed again, no cell added, moved or resized; `signoff run
signoff/balaton_sgm_w8_spare.toml --record` ended SIGNOFF PASS (30 passed,
frozen keeping base layers, pins, outline and placement).

## Release 1.2: revision 1 of the derivative

Revision 1 of the derivative, `balaton_sgm_w8_eco1`, adds the register
`EDGE_RULE` at 0x014. Its bit `EDGE_VALID`, which resets to 0, gives back
the base's invalid rule for a winner at either end of its window, so that
the same silicon serves either decision on revision 2's rule. The bit
crosses to the pixel domain with the other configuration fields and takes
effect at the next stripe's row-4 load (specification, "Derivative revision
1: switchable window-edge rule"). The RTL, model, bench and cases are a
patch set in `eco/w8_edge_rule` on the derivative's copy (`make
w8-eco1-src`). The top module, cell, LEF macro and GDS stay
`balaton_sgm_w8`; the abstract and the SDC are release 1.1's byte for byte,
and the Liberty models differ only in the bus inputs' timing (integration
notes, "Derivative revision 1").

The layout of release 1.2 is a metal change of release 1.1's final
database, `flow/w8_edge_rule.tcl` (`make w8-eco1` at commit 1cd3836, 8
threads; since the repairs below, `make w8-eco1` makes the revision by
ECO). It first compares the
rebuilt database with the committed digest of release 1.1's placed cells
and final DEF (`derivative/w8/release-1.1.digest`) and stops on a
difference; on a copy with one cell moved it stopped (run w8e1-digest,
design review E5). It then rewires 41 of the 345 spare cells: six
flip-flops, whose Q nets take the names of the patched RTL's registers, 9
NAND2, 8 NOR2, 10 inverters, 6 multiplexers and 2 buffers. No cell is
added, removed, moved or resized. The crossing bit is cut while `scan_en`
is 1, since shift mode times the two clocks as one, and long nets get
spare buffers or receivers for the slew and antenna rules (design review,
V1 to V4). An early `signoff run --only equiv,frozen,crossings` on a first
cut passed (run w8e1-cut, `runs/signoff_w8e1_cut.txt`, design review E4).
The worst paths through the new cells and into and out of the invalid
bit's output register are in `runs/paths/w8e1/`.

Status of the revision: signed off in run w8e1-rel (`runs/runs.rst`,
"Release run of 1.2 (run w8e1-rel)", `runs/signoff_w8e1_rel.txt`). One
uninterrupted `make signoff-w8` in a fresh clone of commit 1cd3836 beside
the locked limits, started from an empty build folder at 23:43 UTC on 26
December 2026, rebuilt the derivative (final and routed DEF equal to
release 1.1's), passed its scripts and ended SIGNOFF PASS for
`balaton_sgm_w8` (29 passed, lock and the outline goal among them), then
built the revision, passed the gate-level reset, latency and scan flush on
its final netlist and the clock and floorplan checks, and ended SIGNOFF
PASS for `balaton_sgm_w8_eco1` (30 passed, lock and frozen among them) at
02:15, after 2 hours 33 minutes. Later commits change only documents,
records, the excerpts and the name of the excerpt target. The revision's
databases and views are byte for byte those of run w8e1-b in the working
folder.

## Repairs after release 1.2

These faults were found in the RTL and flow of every released revision
after release 1.2 and are mended at this commit (design review, X1 to X5;
runs, "Repairs after release 1.2"):

| Fault | Mend | Revisions |
| --- | --- | --- |
| A stripe that ended before its input row 2 (aborted, 1 or 2 lines, a stripe start with `s_pix_tlast`) or a late row 0 left its block rows to the next stripe and every later one, with no flag | the intake counts stripe starts on both streams and discards the rows of a stripe that has ended; the DMA sends ceil(Y / 8) block rows for every stripe (specification, "Block-row intake") | all |
| Two status events of one kind on adjacent `pix_clk` edges cancelled in the toggle crossing | pending bits and a held status word under a two-phase request and acknowledge (specification, "Status crossing") | all |
| The edge-aware penalty left P2 whole at the first output column | P2 is halved wherever the step to the left neighbor exceeds the threshold, from x = 2 | revisions 1 and 2, the derivative and its revision 1 |
| The hand-off shift SDC carried the functional mode's exceptions between the clocks, and closure measured shift hold with them | each mode's SDC is written in a session of its own and compared with the mode read alone (`flow/sdc_compare.tcl`); closure measures shift in a session of its own (`flow/measure.tcl`) | all |
| The synthesis size guard allowed three times the plan | 1.5 times the plan, 54,000 logic cells | all |

Each new test fails on the RTL before its mend and passes after it, on the
base, both revisions, the derivative and its revision 1; all five pass
design, bench, mutants (29 of 30, 18 of 20) and coverage (100% of lines,
99.4% of branches) at the merged RTL (run merge-b), and `make formal` ends
every proof as expected (run formal-m).

The new layouts run the same flow with three additions, each made for a
fault that the new layouts showed: a port-register skew stage after the
last-violation passes (`flow/port_skew.tcl`, which moved one register of
the derivative whose scan chain made it a port register on the SRAM's
delayed clock branch, 0.555 ns from the mean against 0.5), a merge of
nitride poly cuts that abutting cells leave under 0.27 um apart in the GDS
writer (one gap in the base, rule npc.2), and clock-gate clones of clones in
the ECO netlist patch, and a clock-leaf rule in the ECO that hangs a new
flip-flop only on a net that clocks flip-flops alone (design review, Y4:
the first run of the derivative's revision 1 hung two on tree nets that
drive clock gates and branch buffers, and failed the clock slew and the
frozen clock tree). The derivative's revision 1 is now an ECO of the
derivative's final database made by the base's ECO stages
(`flow/eco.mk`), since the metal change of release 1.2 works on release
1.1's database alone. Its script and release 1.1's digest
(`flow/w8_edge_rule.tcl`, `derivative/w8/release-1.1.digest`) stay in the
tree outside the build and CI; they run at commit 1cd3836 (`make
signoff-w8` there).

Status of the new layouts, all made in one working build folder from the
merged RTL. The base and the derivative were started at commit 8721d91 and
rerun by their stamps after the flow's mends of the previous session; a
release run from an empty folder in a fresh clone of dd17ca3 (run rel-w8,
`make signoff-w8`, 2 h 37 min) made the derivative and its revision 1
again, byte for byte, and signed both off with the same figures. The three
ECOs ran at commit 75c1e1c:

| Design | Run | Result |
| --- | --- | --- |
| `balaton_sgm_w8` | rep-w8 | SIGNOFF PASS, 29 passed (`runs/signoff_rep_w8.txt`): setup +0.061 ns, hold +0.101 ns, port-register skew 0.368 ns at ss, clock slew 138 ps, 141.55 mW, IR drop 0.199%, 34,084 cells after synthesis |
| `balaton_sgm` | rep-base | SIGNOFF PASS, 29 passed (`runs/signoff_rep_base.txt`): setup +0.048 ns, hold +0.101 ns, port-register skew 0.406 ns at ss, clock slew 109 ps, 181.21 mW, IR drop 0.198%, 47,677 cells after synthesis, 43.74% utilization of the 8.140 mm2 die |
| `balaton_sgm_eco1` | rep-eco1b | SIGNOFF PASS, 30 passed, frozen included (`runs/signoff_rep_eco1.txt`): setup +0.036 ns, hold +0.098 ns, port-register skew 0.431 ns at ss, clock slew 131 ps, 181.61 mW, IR drop 0.198%, 47,318 cells after synthesis of the patched copy, 13 cells moved |
| `balaton_sgm_eco2` | rep-eco2 | SIGNOFF PASS, 30 passed, frozen included (`runs/signoff_rep_eco2.txt`): setup +0.036 ns, hold +0.098 ns, port-register skew 0.434 ns at ss, clock slew 132 ps, 181.60 mW, IR drop 0.198%, 47,361 cells, 4 cells moved. The project's floorplan check failed: one 50 um bin of the register block at 75% of cell area, 70 at most (design review, Y5, open); gate-level reset, latency, scan flush and the clock check passed |
| `balaton_sgm_w8_eco1` | rep-w8e1b | SIGNOFF PASS, 30 passed, frozen included (`runs/signoff_rep_w8e1.txt`): setup +0.061 ns, hold +0.101 ns, port-register skew 0.368 ns at ss, clock slew 140 ps, 141.59 mW, IR drop 0.199%, 34,133 cells, 3 cells moved |

## Targets and results

These are the figures of releases 1.0 to 1.2, built at their own commits
with the faults mended since; those of the new layouts are in "Repairs
after release 1.2" above. Timing is at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 with 5% OCV; the SRAM has only a typical view, so figures
through it are estimates. Every figure comes from run rel-1 (commit 0b13b7a): its three `signoff run
--record` runs and the project's scripts on the same databases. They equal
those of the first sign-offs of fix-2, eco1-d and eco2-a, and those of the
sign-offs of run rel-1b (commit f021252), which add the density figures. The derivative's column holds the figures from its release run w8-rel4
(`make signoff-w8` from an empty build folder at commit b0e8bb7) and the
project's scripts on the same database; runs w8-rel and w8-rel3 gave the
same. The revision's column holds the figures of its release run w8e1-rel
(commit 1cd3836), in which the derivative's were again those of its
column.

| Target | Specification | Base (rel-1, as fix-2) | ECO 1 (rel-1, as eco1-d) | ECO 2 (rel-1, as eco2-a) | Derivative (w8-rel4, commit b0e8bb7) | Derivative revision 1 (w8e1-rel, commit 1cd3836) |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS, 29 passed (frozen not applicable), in rel-1 and rel-1b | PASS, 30 passed, in both | PASS, 30 passed, in both | PASS, 29 passed (frozen not applicable) | PASS, 30 passed (frozen included) |
| Throughput | 1.0 pixel per clock | 1.0 (bench `test=workload`) | 1.0 | 1.0 | 1.0 (bench `test=workload` on the derivative's copy) | 1.0 (bench `test=workload` on the revision's copy) |
| Latency | constant, at most 12 cycles | 11 cycles, RTL and final netlist | 11, RTL and final netlist | 11, RTL and final netlist | 11 cycles, RTL and final netlist | 11 cycles, RTL and final netlist |
| Cells | about 36,000 | 47,671 standard cells after synthesis (46,518 logic), as sign-off counts them, the ten macros aside | 47,380 after synthesis of the patched copy (46,235 logic); ECO: 364 added, 44 removed, 37 resized | 47,385 after synthesis of the patched copy (46,235 logic); ECO: 61 added, 6 removed, 8 resized | 34,018 standard cells after synthesis (33,356 logic), as sign-off counts them, the eight macros aside, against a plan of 36,000; 345 spare cells (1.01%) | 34,045 after synthesis of the patched copy (33,389 logic); metal change: 0 added, 0 removed, 0 resized; 41 of 345 spare cells used, 304 left |
| Cells moved | at most 200 a revision | - | 19 | 3 | - | 0 |
| Setup, all corners, both modes | met | +0.071 ns | +0.063 ns | +0.063 ns | +0.117 ns | +0.118 ns |
| Hold, all corners, both modes | met | +0.101 ns | +0.101 ns | +0.097 ns | +0.098 ns | +0.101 ns |
| Slew, capacitance | Liberty and SDC limits | met | met | met | met (29 clock pins at tt mended by the last-violation stage, design review W1) | met (worst slew 0.620 ns at ss, an SRAM address pin) |
| Clocks | port-register skew at most 0.5 ns (pix_clk) and 0.6 ns (hclk), clock slew under 150 ps at tt | met | met | met (hclk skew 0.566 ns at ss; slew 142 ps at tt) | met; `pix_clk` port registers 4.46 to 4.65 ns after the tree; clock slew 134 ps at tt | met; `hclk` port registers within 0.355 ns at ss (a spare flip-flop is now one); clock slew 134 ps at tt |
| Mean insertion delay, pix_clk, ss | under 5.09 ns (floorplan document; 4.67 ns for the derivative) | 4.259 ns | 4.275 ns (hclk 1.454) | 4.275 ns (hclk 1.452) | 4.317 ns (hclk 1.742), limit 4.673 ns | 4.317 ns (hclk 1.745), limit 4.673 ns |
| Routing, antennas | clean | 0 router violations, 0 antenna faults | clean | clean | 0 router violations, 0 antenna faults | 0 router violations, 0 antenna faults; 79 nets with changed wiring |
| DRC, LVS | clean | clean (kit deck, macros as black boxes); density rules met in rel-1b, li1 the densest at 56.0% against 60% | clean (same); li1 56.0% in rel-1b | clean (same); li1 56.0% in rel-1b | clean (kit deck, macros as black boxes); li1 the densest at 55.7% against 60% | clean (kit deck, macros as black boxes), density rules met |
| Power, IR drop | 5 mW per macro, 3% per rail | 181.6 mW at tt on the workload; 0.198% VPWR, 0.196% VGND | 182.02 mW; 0.198%, 0.196% | 182.02 mW; 0.198%, 0.196% | 141.66 mW at tt on the workload; 0.198% VPWR, 0.196% VGND | 141.67 mW at tt on the workload; 0.199% VPWR, 0.196% VGND |
| Equivalence | proved | equiv and rtl pass | equiv and rtl pass (patched RTL and synthesis) | equiv and rtl pass (patched RTL and synthesis) | equiv and rtl pass | equiv and rtl pass (patched RTL and synthesis of the copy) |
| Frozen | ports, pins, pin order, outline, placement, clock tree | - | pass, against fix-2 with the run's except list | pass, against eco1-d with the run's except list | - | pass, against release 1.1's final database: base layers, ports, pins, pin order, outline, placement, clock tree, no except list |
| Outline, utilization | 8.10 to 8.15 mm2 die, 44% within half a point | 8.140 mm2, 43.76% | 8.140 mm2, 43.82% | 8.140 mm2, 43.83% | 6.461 mm2 die (3764.18 x 1716.32 um), 43.89% | 6.461 mm2 die, goal 6.43 to 6.48 mm2 met; 43.89% |
| Scan | six chains, 0 to 4 balanced within one | 1,577 1,577 1,576 1,576 1,576 on pix_clk, 86 on hclk, all flushed | 1,581 1,580 1,580 1,580 1,580, 104, all flushed | 1,581 1,581 1,581 1,580 1,580, 108, all flushed | 1,415 1,415 1,415 1,414 1,414 on pix_clk, 118 on hclk, spares included, all flushed | release 1.1's chains, spares included, all flushed |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| Coverage | 90% lines and branches | 100% lines, 98.7% branches | 100% lines, 98.7% branches | 100% lines, 98.8% branches | 100% lines, 98.76% branches (function run on the derivative's copy); pass in w8-rel4 | 100% lines, 98.85% branches |

## Status

At this commit all five designs with the mended RTL are signed off in one
working build folder: the base `balaton_sgm` (run rep-base), ECO 1 (run
rep-eco1b), ECO 2 (run rep-eco2), the derivative `balaton_sgm_w8` (run
rep-w8, and again at 75c1e1c to record its figures, run rep-w8r) and its
revision 1 (run rep-w8e1b), SIGNOFF PASS each, with the project's
gate-level reset, latency and scan flush and the clock check passing on
each final database. Open: the project's floorplan check fails on ECO 2's
final database (`eco_density`, one bin at 75% against 70%, design review
Y5), so `make signoff-eco2`, and with it `make signoff`, ends in an error
after sign-off has passed; no release run from an empty folder was made of
the base and its revisions (about five hours here); the derivative's and
its revision's was (run rel-w8).

Released, at their own commits and with the faults above: the base, ECO 1
and ECO 2 (release 1.0, run rel-1 at 0b13b7a and rel-1b at f021252), the
derivative (release 1.1, run w8-rel4 at b0e8bb7) and its revision 1
(release 1.2, run w8e1-rel at 1cd3836, a metal change of release 1.1's
final database from its spare cells alone). `signoff/pending` has no row.

CI: a clean clone of 452ff8c with an empty HOME passed `.ci/run` in 422 s
on an otherwise idle machine (one of 14291e0 in 456 s at the lowest
priority beside a layout run); later commits change the README only. Outside
sign-off: the SRAM has no slow or fast view in the kit, so timing, power
and IR drop through the macros are estimates; the kit's density deck
measures each layer over the whole block only (no windows, no minimum), so
the top's fill must still hold the rules locally; the edge-aware penalty
awaits the customer's validation and revision 2's invalid rule the
post-filter owner's approval, which the derivative's revision 1 lets
software choose. The power respin of the derivative (its own locked limits,
130 mW on the workload) is not started.

Found and mended in release 1.0:

- The revisions' sign-off configurations named no simulation model for the
  SRAM, so their benches ran on the kit's behavioral model, which does not
  stop on a read of the address being written. Two memory-guard mutants
  that the base catches survived there (28 of 30 and 17 of 20 in the first
  sign-offs of eco1-d and eco2-a). The configurations now name the project's
  model from each revision's copy; with it the revisions catch them, and
  the survivors are the base's three (test plan, "Later revisions").
- The abstract LEF obstructed met5 over the whole block, although only the
  supply straps use it. `flow/views.tcl` now proves on each revision's
  routed database that met5 holds nothing but the supply pin shapes (44 on
  each revision) and then removes the met5 obstruction; on a copy of the
  database with one extra met5 strap it stopped with an error, as it should.
- In run rel-1b the three sign-offs started side by side. The ECO
  revisions' scan flushes shared the base's work folder and two of them ran
  a half-written simulation image (fixed: a work folder per revision; the
  base's flush was run again alone and passed), and the three `signoff run`s
  ran out of memory (the kernel stopped ECO 1's OpenROAD at 10 GB). The
  three runs now take turns under a lock, and ECO 1's sign-off was run
  again alone.
- ECO 1's thread count: eco1-d ran at 6 threads, the flow's default is 8,
  and a run repeats exactly only at a fixed count. Release 1.0 pinned 6 for
  ECO 1 and 8 for ECO 2; the new layouts run both at 8.
- The worst-path excerpts (`flow/worst_paths.tcl`) read the SDC before the
  parasitics, so that port budgets counted from another register than
  sign-off's, and hold read 16 to 36 ps below sign-off's figure. The script
  now reads the SDC again after the SPEF, and every excerpt in `runs/paths/`
  was written again; their setup and hold equal sign-off's (review row W2).

Known weaknesses:

- The three channels across the west bank column are full (congestion map
  of close-3), so long nets there are fixed by buffers on their detours
  rather than routed straight; a second pass of the last-violation stage
  was needed because its closure round left one net at 0.80 ns.
- `repair_antennas` stopped with signal 11 when the stage removed diodes,
  so diodes are moved, not removed (cause not found); a second repair round
  in one global-routing session stops with EST-0104; DRT-0106 was seen once
  after a legalization retry in an ECO trial (cause not found).
- ECO chains make detours to new flip-flops far from their predecessor (up
  to 1.9 mm in ECO 1, 400 um in ECO 2), because each chain's count is fixed
  to keep chains 0 to 4 balanced.
- Two `make` runs in one build folder at once race on the stamps (seen in
  rel-1b, where one stopped on a missing `synth.stamp.new`): start one make
  per folder. `flow/kit.tcl` writes the run-time SRAM views again in every
  OpenROAD session, so sessions started side by side rewrite files that
  others read; no failure was seen from it.
- `hclk` port-register skew at ss is 0.566 ns in release 1.0's ECO 2
  against the 0.6 ns limit.
- Mutant survivors (the draw of the mended RTL): 1 and 93 are proved
  equivalent at the ports of the register block on the base, both
  revisions, the derivative and its revision 1
  (`tests/formal/prove_reset_mutants.py`, `make formal`); 100 (the cost
  store's write enable stuck at 1) is proved by k-induction to give every
  word that a path reads exactly as the RTL does
  (`tests/formal/prove_cost_store_mutant.py`, in `make formal`), on the
  base's window of 12 (5 minutes) and on the derivative's window of 8 (10
  minutes), all seven runs of each as expected (run formal-m). Sign-off's
  mutant check does not read the proofs, so all three stay listed as
  survivors. The clear of revision 2's per-frame flag at a frame start is
  not seen by the bench, whose frames all begin with an edge winner
  (specification, "Revision 2: window-edge rejection", "Verification"); a
  mutant that removes it survives the bench.
- ECO placement ignores bin density: ECO 2 on the new layout filled one
  50 um bin of the register block to 75% of cell area, and ECO 1 left the
  same bin at 69%, against the floorplan's 70% (design review, Y5). The
  floorplan check fails on ECO 2's final database; sign-off does not judge
  the rule. A rule that spreads new ECO cells (`flow/trials/`, not in the
  build) kept ECO 2's own cells out of the bin in a trial, but its repair
  buffers and antenna diodes still took the bin to 71.7% (run y5-trial).
- The intake's stripe count holds the pixel stream at most 8 stripes ahead
  of the DMA's row 0, and a DMA that skips the rows of an aborted or short
  stripe puts the streams out of step until a pixel reset, which the engine
  cannot detect (interface, "Prediction stream").

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `sgm_pkg.sv` holds the parameters |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check; `flow/trials/` holds a tried change that is not in the build (the ECO bin-density rule, design review Y5) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | run table, run records, layout picture and report excerpts |

## Building and testing

The tools come with the machine: Yosys with `read_slang`, OpenROAD, Verilator,
KLayout, Python 3, and the `signoff` command, which is the project's sign-off
and must be on the PATH. `PDK_ROOT` must point at the kits (sky130A) and
`FLOW_HOME` at the flow's platforms.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs two chains side by side, each line of output marked with its
chain. The base's chain runs `signoff run signoff/balaton_sgm.toml --only
lock,design,bench,mutants,coverage`, then synthesis, floorplan, power grid
and global placement, the reset and latency scripts of `tb/gate` on the
synthesized netlist, `signoff run --early` on the placed database, and the
floorplan check. The derivative's chain makes its copy of the sources, runs
its design and bench checks, does the same for the copy of its revision 1,
and then runs the same placement, gate-level, early sign-off and floorplan
steps. The chains share no build folder, and
`make ci` fails if either does. Run serially, CI took 1461 s and 1393 s at
the last two landings (commits 67c39bc and 35c874b). With the chains side
by side, a clean clone with an empty HOME passed in 1071 s at 4 threads
a chain (THREADS=4; CI runs at the flow's 8), on a machine shared with two
place-and-route runs at 8 threads each, and a clean clone of b120567 in 375
s at the flow's thread counts beside one such run on a faster machine.
With the revision's design and bench checks added, a clean clone of
0b985b7 with an empty HOME passed `.ci/run` in 494 s at the lowest
priority beside a release run at 8 threads. Every stage writes a database under `build/` and is redone
when the content of its inputs changes. `make gds` runs the whole flow
(synthesis, floorplan, power grid, placement, scan, clock trees, global and
detailed routing, extraction, closure on the routed database, two passes
of the last-violation stage, the port-register skew stage, stream-out),
`make views` builds the layout and writes the hand-off views of all three
revisions (abstract LEF, netlist, SPEF and Liberty at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, each in a session of its own corner, and the
SDC of each mode in a session of its own, compared with the mode read alone
by `flow/sdc_compare.tcl`) into `build/views`, `build/eco1/views` and
`build/eco2/views`,
`make check-clocks` reports insertion delay, skew and clock slew per clock
and corner after the tree and on the final database, `make picture` draws
the final database, `make eco` builds both ECO revisions into `build/eco1`
and `build/eco2` (both at 8 threads, as the base stages), and `make
formal` runs the reset
mutant proofs of the register block on the base, both revisions and the
derivative, and the proof of the cost store's mutant 100 on the base and
the derivative. `make
signoff` builds the base and both revisions, and runs on each the scan,
reset and latency scripts, the clock and floorplan checks and the whole
`signoff run` (`make signoff-base`, `make signoff-eco1` and `make
signoff-eco2` one at a time). From an empty build folder, run rel-1
took 2 hours 36 minutes to the base's final database (beside other runs),
2 hours for ECO 1 at 6 threads, 48 minutes for ECO 2 at 8 and about 35
minutes for each whole `signoff run`; with `make -j3`, a sign-off runs
beside the next revision, and the whole `make signoff` took 6 hours 6
minutes (08:19 to 14:25 UTC); on the present machine the base reached its
final database in about 2 hours beside the derivative's run. The three
`signoff run`s take turns under a
lock (`build/signoff.lock`), since three at once ran out of memory; start
one make per build folder at a time. `python3 -m pytest model` tests the reference model, and
`python3 model/gen_cases.py --check` checks that the committed cases match
their generator.
