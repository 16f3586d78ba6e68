# Balaton-SGM

Balaton-SGM is the semi-global matching stereo engine of a forward-camera SoC.
It takes rectified left and right luma at one pixel pair per clock, in stripes
of up to 512 columns, and returns a 7-bit disparity, an invalid flag and an
8-bit confidence for every pixel whose 5x5 census window lies inside the
stripe. Each pixel searches 12 disparities placed by a per-block prediction,
and costs are aggregated along four paths. The block is one flat level,
`balaton_sgm`, on sky130hd: `pix_clk` at 82.5 MHz, an AHB-Lite slave on
`hclk` at 50 MHz, ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros (two line
buffers, eight cost store) and about 36,000 cells.

![Routed layout](runs/route.png)

The final database of run fix-2 (`runs/runs.rst`), drawn by
`flow/picture.tcl` (`make picture`): cells coloured by unit (orange the code
shift, red the window predictor, green the census, blues and purple the four
paths and the winner of the aggregator, pink the register block), macros
dark grey, met4 and met5 straps blue-grey, pins magenta, clock cells black.
Fill, decap, taps and diodes are left out.

## Targets and results

The base figures come from the whole `signoff run --record` on fix-2, the
final database of the flow of commit 6f0e6f1 (`runs/signoff_fix2.txt`,
`runs/signoff.csv`), and from the project's own scripts on the same
database (run by `make signoff-base`: gate-level reset, latency and scan
flush, `check_clocks.tcl` at three corners, the floorplan check; that
target's own `signoff run` failed only on the three pending rows that fix-2
had emptied, so the rows were removed and `signoff run --record` was run
again on the same database). The stages were
built by `make` in one build folder over several sessions, each redone when
its inputs changed; `make signoff` was not run from a clean checkout in one
go. Timing is at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with 5% OCV;
the SRAM has only a typical view, so figures through it are estimates.
ECO 1 gives the whole `signoff run --record` on run eco1-d (the ECO
script of commit 3ae4bd2, `runs/signoff_eco1.txt`) and, where marked, the
sign-off of eco1-c, the run before it
(`runs/runs.rst`, "ECO 1 runs eco1-a to eco1-d"). ECO 2 gives the whole
`signoff run --record` on run eco2-a, the same script on eco1-d's final
database (`runs/signoff_eco2.txt`, `runs/runs.rst`, "ECO 2 run eco2-a on
eco1-d").

| Target | Specification | Base (fix-2) | ECO 1 (eco1-d, signed off; eco1-c where marked) | ECO 2 (eco2-a, signed off) |
| --- | --- | --- | --- | --- |
| Throughput | 1.0 pixel per clock | 1.0 (bench `test=workload`) | 1.0 (patched bench in sign-off, eco1-c) | 1.0 (patched bench in sign-off) |
| Latency | constant, at most 12 cycles | 11 cycles, RTL and final netlist | 11 (bench) | 11 (bench; gate-level latency script on the views' netlist) |
| Cells | about 36,000 | 47,681 after synthesis (46,529 logic); 59,929 in the views' netlist of the final database | +226 cells in round 1 (189 gates copied, 37 flip-flops), 44 gates swept; eco1-c sign-off: 364 added, 44 removed, 34 resized, 19 moved | round 1: +35 cells (6 flip-flops), 6 gates swept, 0 moved; sign-off: 61 added, 6 removed, 8 resized, 3 moved |
| Setup, all corners, both modes | met | met (+0.071 ns worst in sign-off) | met (+0.063 ns worst in sign-off) | met (+0.063 ns worst in sign-off) |
| Hold, all corners, both modes | met | met (+0.101 ns worst in sign-off) | met (+0.101 ns worst in sign-off) | met (+0.097 ns worst in sign-off) |
| Slew, capacitance | Liberty and SDC limits | met at every corner in both modes | met (electrical passes, port buffers included; eco1-c had failed `port_buffers`) | met (electrical passes) |
| Clocks | port registers within 0.5 ns, clock pins under 150 ps at tt | met (clocks check passes) | met (clocks passes; eco1-c had failed with 209 ps at tt on 11 new hclk register clock pins) | met (clocks passes) |
| Mean insertion delay, pix_clk, ss | under 5.09 ns (floorplan document) | 4.259 ns (4.468 after the tree) | 4.275 ns (`check_clocks.tcl` on eco1-d; hclk 1.454 ns) | 4.275 ns (`check_clocks.tcl` on eco2-a; hclk 1.452 ns) |
| Routing, antennas | clean | 0 router violations, 0 antenna faults | 0 router violations, 0 antenna faults | 0 router violations, 0 antenna faults |
| DRC, LVS | clean | clean (kit deck, macros as black boxes; density not checked) | clean | clean |
| Power, IR drop | 5 mW per macro, 3% per rail | 181.6 mW at tt on the workload; static IR drop 0.198% VPWR, 0.196% VGND | 182.02 mW; power and ir pass (eco1-c: 0.198% VPWR, 0.196% VGND) | 182.02 mW; 0.198% VPWR, 0.196% VGND |
| Equivalence, RTL | proved | equiv and rtl pass | equiv and rtl pass (patched RTL and synthesis) | equiv and rtl pass (patched RTL and synthesis) |
| Outline, utilization | 8.10 to 8.15 mm2 die, 44% within half a point | 8.140 mm2, 43.76% (floorplan check) | 43.82% (floorplan check); frozen passes (ports, pins, pin order, outline, placement and clock tree, with the run's except list), 19 cells moved | 43.83% (floorplan check); frozen passes against eco1-d, 3 cells moved |
| Scan | six chains, 0 to 4 balanced within one | 1,577 1,577 1,576 1,576 1,576 on pix_clk, 86 on hclk, all flushed | 1,581 1,580 1,580 1,580 1,580, 104, all flushed (eco1-d views netlist; gate-level reset and latency pass too) | 1,581 1,581 1,581 1,580 1,580, 108, all flushed; gate-level reset and latency pass |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | mutants pass (eco1-c: 28 of 30, 17 of 20) | 28 of 30, 17 of 20 |
| Coverage | 90% lines and branches | 100% lines, 98.7% branches | coverage passes (eco1-c: 100% lines, 98.7% branches) | 100% lines, 98.8% branches |

## Status

The base is signed off. The whole `signoff run --record` on fix-2 ends
`SIGNOFF PASS balaton_sgm: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`, and the project's own scripts pass on the same
database: gate-level reset, latency and scan flush on the views' netlist,
`check_clocks.tcl` at three corners and the floorplan check (utilization
43.76%). `signoff/pending` has no row. ECO 1 is signed off on run eco1-d
and ECO 2 on run eco2-a (below). Open: one `make signoff` of all three
revisions from an empty build folder, which has not yet ended.

- Closed since close-3 by the last-violation stage (`flow/fix.tcl`, runs
  fix-1 and fix-2): the 136 slew pins at ss, the antenna fault and the late
  port register. Their cause was in the routed wires: the three channels
  across the west bank column are full, so 13 nets from the census and cost
  region to the aggregator were routed round the column, up to 2.9 mm of
  met1 and met2, and the closure rounds' `repair_design`, which times a
  routed database from its own straight-line estimate (EST-0027), saw
  nothing to repair. The stage walks each failing net's routed wire and puts
  buffers on that path (buf_16 at most 800 um apart, clkbuf_16 at most
  1000 um apart on the one clock net), repairs antennas and runs a closure
  round; it ran twice (28 and 2 buffers).
- ECO 1 is signed off on run eco1-d: the whole `signoff run --record`
  (`make signoff-eco1`) ends `SIGNOFF PASS balaton_sgm_eco1: 29 passed;
  not applicable: lock, rebuilt, levels, faults, record`
  (`runs/signoff_eco1.txt`), with setup +0.063 ns and hold +0.101 ns in
  sign-off, 364 cells added, 44 removed, 37 resized, 19 moved
  (`cells_moved` at most 200), 182.02 mW. ECO 1 closes in the flow
  (run eco1-d: setup +0.063 ns, hold +0.101 ns, no slew pin, no antenna
  fault, 59 existing cells moved in round 2), after four changes to the ECO
  script found on runs eco1-a to eco1-c: new flip-flops sit in their own
  clock leaf, two at most on a leaf of a wide branch; their input cones
  gather at them; chains take them by distance with fixed counts; new loads
  of an input port read its buffer. The whole sign-off of eco1-c, the run
  before eco1-d, passed 27 checks and failed clocks, electrical
  (`port_buffers`) and record, the first two on the faults that eco1-d
  mends.
- ECO 2 is signed off on run eco2-a, the same ECO script on eco1-d's final
  database: the whole `signoff run --record` (`make signoff-eco2`) ends
  `SIGNOFF PASS balaton_sgm_eco2: 29 passed; not applicable: lock,
  rebuilt, levels, faults, record` (`runs/signoff_eco2.txt`), with setup
  +0.063 ns and hold +0.097 ns in sign-off, 61 cells added, 6 removed, 8
  resized, 3 moved, 182.02 mW; its gate-level reset, latency and scan
  flush, clock and floorplan scripts pass. The lock was not compared in
  the sign-off runs of eco1-d and eco2-a, whose checkouts had no locked
  limits beside them; both configurations include the base's limits file
  unchanged.
- The edge-aware penalty awaits the customer's validation, and a
  threshold of 255 (its reset value) disables it. The changed invalid rule
  of revision 2 awaits the post-filter owner's approval.
- Known weaknesses: the three channels across the west bank column are full
  (congestion map of close-3), so long nets there are fixed by buffers on
  their detours rather than routed straight; a second pass of the
  last-violation stage was needed because its closure round left one net at
  0.80 ns; `repair_antennas` stopped with signal 11 when the stage removed
  diodes, so diodes are moved, not removed (cause not found); the abstract
  LEF blocks all of met5 over the block (`write_abstract_lef
  -bloat_occupied_layers`), although only the supply straps use it; a
  second repair round in one global-routing session stops with EST-0104.
- Mutant survivors: 0 and 93 are proved equivalent at the ports of the
  register block (`tests/formal/prove_reset_mutants.py`); 100 changes no
  port in any bench case, by the argument in the test plan, without proof.
  The revisions' survivors are the same three changes once their
  configurations name the project's SRAM model; the sign-off runs of eco1-d
  and eco2-a named none, and two memory-guard mutants survived there (test
  plan, "Later revisions"). The proof of 0 and 93 holds on both
  revisions' register blocks too (`make formal`, with each revision's
  `formal.patch`).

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

It runs `signoff run signoff/balaton_sgm.toml --only
lock,design,bench,mutants,coverage`, then synthesis, floorplan, power grid
and global placement, the reset and latency scripts of `tb/gate` on the
synthesized netlist, `signoff run --early` on the placed database, and the
floorplan check. Every stage writes a database under `build/` and is redone
when the content of its inputs changes. `make gds` runs the whole flow
(synthesis, floorplan, power grid, placement, scan, clock trees, global and
detailed routing, extraction, closure on the routed database, two passes
of the last-violation stage, stream-out),
`make views` writes the hand-off views (abstract LEF, netlist, SPEF and
Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, SDC of both modes)
into `build/views`, `make check-clocks` reports insertion delay, skew and
clock slew per clock and corner after the tree and on the final database,
`make picture` draws the final database, and `make
eco` builds both ECO revisions into `build/eco1` and `build/eco2`. `make
signoff` builds the base and both revisions, and runs on each the scan,
reset and latency scripts, the clock and floorplan checks and the whole
`signoff run` (`make signoff-base` for the base alone). The base takes
about three hours at 8 threads to the final database, and each revision
about two and a half hours; the whole `signoff run` takes about 40 minutes. `python3 -m pytest model` tests the reference model, and
`python3 model/gen_cases.py --check` checks that the committed cases match
their generator.
