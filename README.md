# Balaton-SGM

Balaton-SGM is the semi-global matching stereo engine of a forward-camera SoC.
It takes rectified left and right luma at one pixel pair per clock, in stripes
of up to 512 columns, and returns a 7-bit disparity, an invalid flag and an
8-bit confidence for every pixel whose 5x5 census window lies inside the
stripe. Each pixel searches 12 disparities placed by a per-block prediction,
and costs are aggregated along four paths. The block is one flat level,
`balaton_sgm`, on sky130hd: `pix_clk` at 82.5 MHz, an AHB-Lite slave on
`hclk` at 50 MHz, ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros (two line
buffers, eight cost store) and about 36,000 cells. Two revisions are built
from it by ECO on its routed database: revision 1 (`balaton_sgm_eco1`) adds
an edge-aware penalty, and revision 2 (`balaton_sgm_eco2`) outputs winners
at either end of the window as invalid. A derivative, `balaton_sgm_w8`,
searches 8 disparities with six cost macros and carries revision 2's
function. Its revision 1, `balaton_sgm_w8_eco1`, adds a register bit that
gives back the base's invalid rule, made by ECO on the derivative's routed
database.

All five designs are signed off with the RTL and flow mended after
release 1.2 (below, "Repairs after release 1.2"):
one `make -j3 signoff` from an empty build folder (run rel16) built the base
and both revisions, and one `make signoff-w8` from another (run rel16w2)
built the derivative and its revision 1. Each ended SIGNOFF PASS, with the
project's gate-level reset, latency and scan-flush scripts, the clock check
and the floorplan check passing on its final database. Section "Hand-off"
gives the commits of both runs and what changed after them.

![Routed layout](runs/route_rep_base.png)

The final database of the base, drawn by `flow/picture.tcl` (`make
picture`) from run rep-base, whose final DEF is byte for byte that of the
release run rel16; release 1.0's, run fix-2, is `runs/route.png`. Cells are
coloured by unit (orange the code shift, red the window predictor, green
the census, blues and purple the four paths and the winner of the
aggregator, pink the register block), macros dark grey, met4 and met5
straps blue-grey, pins magenta, clock cells black. Fill, decap, taps and
diodes are left out.

## Hand-off

| Design | Run, commit | Sign-off | Views, layout, scan chains |
| --- | --- | --- | --- |
| `balaton_sgm` | rel16, 660bd72 | SIGNOFF PASS, 29 passed | `build/views/`, `build/gds/balaton_sgm.gds`, `build/scan/chains.txt` |
| `balaton_sgm_eco1` | rel16, 660bd72 | SIGNOFF PASS, 30 passed, frozen included | `build/eco1/views/`, `build/eco1/gds/`, `build/eco1/chains.txt` |
| `balaton_sgm_eco2` | rel16, 660bd72 (configuration of b3aa831) | SIGNOFF PASS, 30 passed, frozen included | `build/eco2/views/`, `build/eco2/gds/`, `build/eco2/chains.txt` |
| `balaton_sgm_w8` | rel16w2, 2caf534 and b3aa831 | SIGNOFF PASS, 29 passed | `build/w8/views/`, `build/w8/gds/`, `build/w8/scan/chains.txt` |
| `balaton_sgm_w8_eco1` | rel16w2, b3aa831 | SIGNOFF PASS, 30 passed, frozen included | `build/w8/eco1/views/`, `build/w8/eco1/gds/`, `build/w8/eco1/chains.txt` |

The excerpts of the five sign-offs are `runs/signoff_rel16.txt` and
`runs/signoff_rel16w2.txt`, and the runs record gives both runs in full
("WINDOW_EDGE crossing and ECO bin density"). Both clones lay beside the
locked limits, so the lock check compared them. The derivative's final
database is drawn in `runs/route_rel16w2_w8.png`.

Run rel16 was started at commit 660bd72. Before ECO 2's sign-off began, the
clone took the sign-off configuration of revision 2 from commit b3aa831,
whose crossing rule names the new toggle by its flip-flop (with the name of
660bd72 the derivative failed `crossings`). The commits after 660bd72
change no input of the base chain's stages but two: the bench of revision 2
gains its test of `WINDOW_EDGE` behind a status word (commit d7797c0), and
the last-violation stage maps nets to the database by the timer
(`flow/fix.tcl`, commit 2caf534). Revision 2's sign-off was run once more on rel16's final database with
this bench in the clone's copy (run rel16-bench, 04:32 to 05:02): SIGNOFF
PASS, 30 passed, bench 16 of 16, with the same recorded figures. The stage change alters no
database in which the old lookup found every net, as it did in every stage
of rel16: `make fix` at b3aa831 in the working build folder redid the
base's last-violation stages by their stamps and gave rel16's final DEF
byte for byte. A `make signoff` at this commit would also redo both ECOs,
whose stamps read the script; that run was not made.

Run rel16w2 built the derivative from an empty folder at commit 2caf534.
Its first sign-off failed `crossings` on that rule's name, and the make
was run again in the same folder at b3aa831, whose only change is the
name; the stamps redid no stage, and the derivative's two sign-off targets
ran (`make -j2 VARIANT=w8 DESIGN=balaton_sgm_w8 BUILD=build/w8
signoff-base signoff-eco1`, the two steps of `make signoff-w8`).

The integration notes give the views' contents and the figures for the
top. Revision 1's edge-aware penalty awaits the customer's validation:
`EDGE_THRESHOLD` resets to 255, which disables it and gives the base's
outputs bit for bit. Revision 2's changed invalid rule awaits the
post-filter owner's approval, which the derivative's revision 1 lets
software choose.

## Repairs after release 1.2

Releases 1.0 to 1.2 hold these faults, which are mended at this commit in
every design they touch (design review, rows X1 to X5 and Z1; runs,
"Repairs after release 1.2" and "WINDOW_EDGE crossing and ECO bin
density"):

| Fault | Mend | Designs |
| --- | --- | --- |
| A stripe that ended before its input row 2 (aborted, 1 or 2 lines, a stripe start with `s_pix_tlast`) or a late row 0 left its block rows to the next stripe and every later one, with no flag | the intake counts stripe starts on both streams and discards the rows of a stripe that has ended; the DMA sends ceil(Y / 8) block rows for every stripe (specification, "Block-row intake") | all |
| Two status events of one kind on adjacent `pix_clk` edges cancelled in the toggle crossing | pending bits and a held status word under a two-phase request and acknowledge (specification, "Status crossing") | all |
| With that repair, revision 2's `WINDOW_EDGE` rode on the status word and waited behind a word in flight, up to 2 `pix_clk` and 8 `hclk` cycles after its output beat | a toggle crossing of its own for the frame's first edge winner, set at most 4 `hclk` cycles after its output beat again (specification, "Revision 2: window-edge rejection") | revision 2, the derivative and its revision 1 |
| The edge-aware penalty left P2 whole at the first output column | P2 is halved wherever the step to the left neighbor exceeds the threshold, from x = 2 | revisions 1 and 2, the derivative and its revision 1 |
| The hand-off shift SDC carried the functional mode's exceptions between the clocks, and closure measured shift hold with them | each mode's SDC is written in a session of its own and compared with the mode read alone (`flow/sdc_compare.tcl`); closure measures shift in a session of its own (`flow/measure.tcl`) | all |
| The synthesis size guard allowed three times the plan | 1.5 times the plan, 54,000 logic cells | all |

Each new test fails on the RTL before its mend and passes after it. The
new layouts showed five faults of the flow, each mended in the scripts
that every design runs (design review, rows Y1 to Y5):

- a port-register skew stage after the last-violation passes
  (`flow/port_skew.tcl`) moves a port register whose clock arrives more
  than 80% of its limit from the mean to a closer leaf (the derivative's
  chain made a line-buffer register on the SRAM's delayed clock branch a
  port register, 0.555 ns from the mean against 0.5);
- the GDS writer merges nitride poly cuts that abutting cells leave under
  0.27 um apart (rule npc.2);
- the ECO netlist patch strips every clone suffix to find a clock gate;
- the ECO hangs a new flip-flop only on a leaf net that clocks flip-flops
  alone;
- the ECO keeps every 50 um bin under 65% of cell area when it places new
  and repair cells, so that the floorplan check's 70% holds after antenna
  diodes (ECO 2 had filled one register-block bin to 75%).

The last-violation stage now maps the timer's nets to the database's
directly, since the derivative's first release run stopped on a bus-bit
net inside a generate scope whose name it could not spell
(`flow/fix.tcl`).

## Earlier releases

| Release | Designs | Built at | Release run | Sign-off excerpts |
| --- | --- | --- | --- | --- |
| 1.0 | base, revisions 1 and 2 | 0b13b7a, views and density rules at f021252 | rel-1, rel-1b (`make -j3 signoff` from an empty folder) | `runs/signoff_rel1.txt`, `runs/signoff_rel1b.txt` |
| 1.1 | derivative | b0e8bb7 | w8-rel4 (`make signoff-w8` from an empty folder) | `runs/runs.rst`, "Release run of 1.1 at the newest build inputs" |
| 1.2 | derivative revision 1, as a metal change of release 1.1 | 1cd3836 | w8e1-rel (`make signoff-w8` from an empty folder) | `runs/signoff_w8e1_rel.txt` |

Each ended SIGNOFF PASS on every design with the project's own scripts
passing. Release 1.0's base is run fix-2 and its revisions runs eco1-d and
eco2-a byte for byte. Release 1.1 froze the derivative's RTL at commit
20aa73b: 34,018 standard cells besides the eight macros, and a die of
3764.18 x 1716.32 um (6.461 mm2) at 44% utilization (floorplan document,
"Derivative of a window of 8"), which the derivative's locked limits hold
as a goal. Release 1.2 rewired 41 of release 1.1's 345 spare cells and
moved, added or resized none. Its script and release 1.1's digest
(`flow/w8_edge_rule.tcl`, `derivative/w8/release-1.1.digest`) stay in the
tree outside the build and CI, and run at commit 1cd3836 (`make
signoff-w8` there); the metal change works on release 1.1's database
alone, so the derivative's revision 1 is now an ECO of the derivative's
final database. The metal-only trial with the spare cells (`make
w8-spare-trial`, `flow/spare_eco.tcl`, run w8-spare-2 at a179448) belongs
to no release. The figures of these releases are in the runs record
(`runs/runs.rst`), with the tables of each release run.

## Targets and results

These are the figures of the designs handed off: sign-off's on the final
databases of runs rel16 and rel16w2, and the project's own scripts on the
same databases. Timing is at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
with 5% OCV; the SRAM has only a typical view, so figures through it are
estimates. The figures of releases 1.0 to 1.2 are in the runs record.

| Target | Specification | Base (rel16) | ECO 1 (rel16) | ECO 2 (rel16) | Derivative (rel16w2) | Derivative revision 1 (rel16w2) |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS, 29 passed (frozen not applicable) | PASS, 30 passed | PASS, 30 passed | PASS, 29 passed (frozen not applicable) | PASS, 30 passed |
| Throughput | 1.0 pixel per clock | 1.0 (bench `test=workload`) | 1.0 | 1.0 | 1.0 (the derivative's copy) | 1.0 (the revision's copy) |
| Latency | constant, at most 12 cycles | 11 cycles, RTL and final netlist | 11 | 11 | 11 | 11 |
| Cells | about 36,000 | 47,677 standard cells after synthesis (46,552 logic), as sign-off counts them, the ten macros aside | 47,318 after synthesis of the patched copy (46,194 logic); ECO: 350 added, 41 removed, 27 resized | 47,377 after synthesis of the patched copy (46,246 logic); ECO: 57 added, 4 removed, 18 resized | 34,084 (33,421 logic), the eight macros aside; 345 spare cells | 34,140 after synthesis of the patched copy (33,472 logic); ECO: 43 added, 7 removed, 4 resized |
| Cells moved | at most 200 a revision | - | 13 | 9 | - | 2 |
| Setup, all corners, both modes | met | +0.048 ns | +0.043 ns | +0.044 ns | +0.199 ns | +0.199 ns |
| Hold, all corners, both modes | met | +0.101 ns | +0.096 ns | +0.101 ns | +0.101 ns | +0.099 ns |
| Slew, capacitance | Liberty and SDC limits | met (worst slew 0.725 ns at ss, an SRAM address pin) | met | met | met (0.627 ns at ss, an SRAM address pin) | met |
| Clocks | port-register skew at most 0.5 ns (pix_clk) and 0.6 ns (hclk), clock slew under 150 ps at tt | met: 0.406 ns (hclk, ss), 109 ps | met: 0.422 ns, 130 ps | met: 0.419 ns, 130 ps | met: 0.393 ns (pix_clk, ss), 115 ps | met: 0.393 ns, 115 ps |
| Mean insertion delay at ss (clock check) | pix_clk under 5.09 ns (4.67 ns for the derivative) | 4.276 ns (hclk 1.418) | 4.310 ns (hclk 1.440) | 4.279 ns (hclk 1.445) | 4.212 ns (hclk 1.672) | 4.212 ns (hclk 1.679) |
| Routing, antennas | clean | 0 violations, 0 antenna faults | clean | clean | clean | clean |
| DRC, LVS | clean | clean (kit deck and density rules, macros as black boxes) | clean | clean | clean | clean |
| Power, IR drop | 5 mW per macro, 3% per rail | 181.21 mW at tt on the workload; 0.198% | 181.61 mW; 0.198% | 181.60 mW; 0.198% | 141.15 mW; 0.199% | 141.18 mW; 0.199% |
| Equivalence | proved | equiv and rtl pass | equiv and rtl pass (patched RTL and synthesis) | equiv and rtl pass | equiv and rtl pass | equiv and rtl pass (patched RTL and synthesis of the copy) |
| Frozen | ports, pins, pin order, outline, placement, clock tree | - | pass, against the base with the run's except list | pass, against ECO 1 with the run's except list | - | pass, against the derivative with the run's except list |
| Outline, utilization | 8.10 to 8.15 mm2 die, 44% within half a point | 8.140 mm2, 43.74% | 8.140 mm2, 43.79% | 8.140 mm2, 43.80% | 6.461 mm2 (goal 6.43 to 6.48), 43.87% | 6.461 mm2, 43.87% |
| ECO bin density (floorplan check) | at most 70% in any 50 um bin of the aggregator, winner and register block | 65% | 67% | 68% | 66% | 66% |
| Scan | six chains, 0 to 4 balanced within one | 1,579 1,579 1,578 1,578 1,578 on pix_clk, 80 on hclk, all flushed | 1,583 1,582 1,582 1,582 1,582, 98, all flushed | 1,583 1,583 1,583 1,582 1,582, 102, all flushed | 1,417 1,417 1,417 1,416 1,416, 112 (spares included), all flushed | 1,417 on each `pix_clk` chain, 116 on `hclk`, all flushed |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| Coverage | 90% lines and branches | 100% lines, 99.37% branches | 100%, 99.40% | 100%, 99.42% | 100%, 99.42% | 100%, 99.46% |

## Status

Closed at this commit: all five designs SIGNOFF PASS in the release runs
rel16 and rel16w2 (section "Hand-off"), with the project's own scripts
passing on each; `signoff/pending` has no row. Open: no `make signoff` was
run from an empty folder at the present build inputs, which redo the base's
last-violation stage and both ECOs (section "Hand-off").

CI: a clean clone of 539f386 with an empty HOME passed `.ci/run` in 856 s
at the lowest priority beside the two release runs; a clean clone of e9fd254 (the release runs' records; later commits change
the README and the run records only) passed in 598 s beside one sign-off
run. Outside
sign-off: the SRAM has no slow or fast view in the kit, so timing, power
and IR drop through the macros are estimates; the kit's density deck
measures each layer over the whole block only (no windows, no minimum), so
the top's fill must still hold the rules locally. The power respin of the
derivative (its own locked limits, 130 mW on the workload) is not started.

Known weaknesses:

- The three channels across the west bank column are full (congestion map
  of close-3), so long nets there are fixed by buffers on their detours
  rather than routed straight.
- `repair_antennas` stopped with signal 11 when the stage removed diodes,
  so diodes are moved, not removed (cause not found); a second repair round
  in one global-routing session stops with EST-0104; DRT-0106 was seen once
  after a legalization retry in an ECO trial (cause not found).
- ECO chains make detours to new flip-flops far from their predecessor (up
  to 1.9 mm in ECO 1), because each chain's count is fixed to keep chains 0
  to 4 balanced. ECO 2 moved its new `window_edge_seen` flip-flop 408 um to
  the middle of the nearest `pix_clk` leaf that clocks flip-flops alone.
- The ECO's bin rule counts a bin's cells from their lower-left corners, as
  the floorplan check does, and leaves antenna diodes where the repair
  puts them; the register block's densest bin reads 68% after ECO 2
  against 70%, so a third ECO has little room there.
- Two `make` runs in one build folder at once race on the stamps: start one
  make per folder. `flow/kit.tcl` writes the run-time SRAM views again in
  every OpenROAD session, so sessions started side by side rewrite files
  that others read; no failure was seen from it.
- Mutant survivors 1 and 93 are proved equivalent at the ports of the
  register block on the base, both revisions, the derivative and its
  revision 1 (`tests/formal/prove_reset_mutants.py`, `make formal`); 100
  (the cost store's write enable stuck at 1) is proved by k-induction to
  give every word that a path reads exactly as the RTL does
  (`tests/formal/prove_cost_store_mutant.py`, in `make formal`), on the
  base's window of 12 and on the derivative's window of 8. Sign-off's
  mutant check does not read the proofs, so all three stay listed as
  survivors.
- The clear of revision 2's per-frame flag at a frame start is not seen by
  the bench, whose frames all begin with an edge winner (specification,
  "Revision 2: window-edge rejection", "Verification"); a mutant that
  removes it survives the bench.
- The bench's tries of `WINDOW_EDGE` behind a status word use one seed on
  revision 2, the derivative and its revision 1, so they land at the same
  clock phases on all three, and they try only `LINE_ERROR` as the earlier
  event; they read the bit 5 `hclk` cycles after the beat and do not
  measure the 4-cycle figure itself.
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
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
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
signoff-eco2` one at a time). From an empty build folder, run rel16 took
1 hour 39 minutes to the base's final database, beside the derivative's
run, about an hour for each ECO and 30 to 40 minutes for each whole
`signoff run`; with `make -j3`, a sign-off runs beside the next revision,
and the whole `make signoff` took about 4 hours 20 minutes. The three
`signoff run`s take turns under a
lock (`build/signoff.lock`), since three at once ran out of memory; start
one make per build folder at a time. `python3 -m pytest model` tests the reference model, and
`python3 model/gen_cases.py --check` checks that the committed cases match
their generator.
