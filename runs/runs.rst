Runs
====

Timing is at ss_100C_1v60 with 5% OCV, the SDC's uncertainty, ideal clocks
and placement parasitics. The SRAM has a typical view only, so paths through
it are estimates. Hold figures are before any hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - pix_clk WNS / TNS (ns)
     - hclk WNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
   * - path-check
     - ``sgm_path`` alone, placed, after ``repair_design``
     - 5,204
     - +0.831 / 0
     -
     -
     - not run
     - not run
     - 50% (own floorplan)
   * - place-1
     - full block, timing-driven global and detailed placement, stock area
       map in ABC
     - 34,910 (synthesis)
     - -2.633 / -158.9, 124 endpoints
     - 0.000
     - -0.274 (hclk)
     - not run
     - not run
     - 45%
   * - place-2
     - full block, global placement without timing, legalized (the CI
       placement), delay-oriented map in ABC
     - 41,029 (synthesis), 37,700 logic
     - -8.660 / -1484.8, 416 endpoints
     - 0.000
     - -0.284 (hclk)
     - not run
     - not run
     - 44%

   * - place-3
     - full block, timing-driven global placement, ``repair_design``,
       legalization, ``repair_timing``, delay map as in path-check
     - 47,566 (synthesis)
     - +0.114 / 0 (-0.592 / -3.3, 18 endpoints, before ``repair_timing``)
     - +6.188
     - -0.270 (hclk)
     - not run
     - not run
     - 44.6%
   * - place-4
     - as place-3 at a placement density of 0.40
     - 47,566 (synthesis)
     - -0.293 / -0.3, 1 endpoint
     - met
     - not repaired
     - not run
     - not run
     - 44.6%
   * - cts-1
     - scan and clock trees on the timing-driven placement of the ``&nf``
       netlist of place-2 (-2.384 ns placed, no ``repair_timing``), both
       corners repaired (``runs/cts.rst``)
     - 41,029 (synthesis)
     - -1.021 / -28.0, 111 endpoints
     - +2.86
     - -0.145 ss, -0.051 ff (one scan input)
     - not run
     - not run
     - 46%
   * - cts-2
     - scan and clock trees on place-4, both corners repaired, placement
       parasitics
     - see route-1
     - -0.450 / -0.45, 1 endpoint
     - met
     - +0.182 ss, +0.100 ff
     - not run
     - not run
     - 46%
   * - grt-1
     - global routing of the clocked place-3 design, cuts 0.60, 0.45,
       0.20, 0.15
     - see route-1
     - -6.556 / -694.6, 279 endpoints
     - +5.84
     - -0.430 ff before repair
     - 0
     - not run
     - 46%
   * - grt-2
     - global routing of cts-2, cuts 0.45, 0.35, 0.10, 0.10, antenna
       diodes, repair
     - see route-1
     - -1.041 / -85.4, 207 endpoints
     - +3.63
     - +0.109 ss, +0.026 ff
     - 0
     - not run
     - 46%
   * - route-1
     - detailed routing of grt-2 on met1 to met4 with fill, two antenna
       rounds, GDS; sign-off ``timing`` and ``layout`` on it
     - 47,566 (synthesis); 477,304 instances with fill, decap and taps
     - -0.732 / -22.15, 91 endpoints (sign-off, extracted)
     - met
     - -0.367 ss, -0.256 ff, 37 to 76 endpoints
     - 0
     - 0 (router's check and sign-off ``routing``)
     - 46%
   * - close-t
     - trial of the closure stage (``flow/close.tcl``) on the route-1
       database, with buffering repairs; own extraction afterwards
     - route-1 and 415 new or resized cells
     - -0.732 / -22.15, 91 endpoints on route-1's extraction (the same as
       sign-off's); -1.142 / -9.24, 28 endpoints after the changes were
       routed
     - met
     - +0.203 ss after the repair
     - 0
     - 0 after a DRT-1231 retry and two antenna rounds
     - 46%
   * - place-5
     - as place-4, with the AIG balanced in ABC ahead of ``dch``
     - 47,849 (synthesis), cell area 373,353 um2
     - +0.012 / 0
     - +6.183
     - -0.248 (hclk, not repaired)
     - not run
     - not run
     - 45%
   * - cts-3
     - scan and clock trees on place-5, long clock nets split, port
       registers held to their median arrival; both corners repaired
     - see route-2
     - -0.068 / -0.10, 2 endpoints (placement parasitics)
     - met
     - +0.214 ss, +0.100 ff
     - not run
     - not run
     - 46%
   * - grt-3
     - global routing of cts-3 as in grt-2
     - see route-2
     - -1.090 / -83.27, 228 endpoints (global-route parasitics)
     - +3.66
     - +0.150 ss, +0.041 ff
     - 0
     - not run
     - 46%
   * - route-2
     - detailed routing of grt-3, two antenna rounds (one fault left on an
       SRAM data input), extracted by ``flow/extract.tcl``
     - 498,154 vias
     - -0.866 / -26.61, 115 endpoints (extracted)
     - met
     - +0.051 ss, -0.091 tt (6 endpoints), -0.030 ff (2 endpoints)
     - 0
     - 0 (router's check)
     - 46%
   * - close-1
     - closure stage on route-2: setup by sizing alone (201 cells sized up,
       26 pin swaps), 19 hold buffers, two antenna rounds (one fault left);
       sign-off by groups
     - 70,489 standard cells, 603,190 um2
     - -0.310 / -3.06, 29 endpoints (sign-off)
     - met
     - -0.008 tt, 1 endpoint (sign-off)
     - 0
     - 0 (sign-off ``drc`` and ``lvs`` pass)
     - 46.1%
   * - close-2
     - as close-1 with ``repair_design`` first, buffers of 4x drive and
       up (106 sized, 30 buffers), then sizing (187 cells) and 35 hold
       buffers; two antenna rounds, no fault left. The committed flow.
     - see close-1
     - -0.288 / -2.58, 23 endpoints (sign-off)
     - met
     - -0.005 ss, -0.108 tt, -0.084 ff, 1 to 3 endpoints (sign-off)
     - 0
     - 0 (router's check, sign-off ``routing``); ``drc`` in the whole run
     - 46%
   * - place-6
     - the 44% outline (core 4141.84 x 1933.92 um), register arrays kept at
       their width in synthesis, SRAM read captures pulled to their pins,
       nets over 1000 um split
     - 47,681 (synthesis), 46,529 logic cells
     - +0.108 / 0
     - +6.394
     - -0.243 (hclk, not repaired)
     - not run
     - not run
     - 43% (placed)
   * - cts-4
     - clock trees at one depth, 111 gates cloned to 511 branches, stand-ins
       for ungated leaves; both corners repaired, placement parasitics
     - see close-3
     - 0.000 / 0 after repair (-8.702 before, the clones' enable nets)
     - met
     - +0.308 ss, +0.100 ff
     - not run
     - not run
     - 43%
   * - grt-4
     - global routing of cts-4, antenna margin 10%, slew, setup and hold
       repaired on the global routes, every net routed again
     - 3,649 diodes at the first repair (6,972 in grt-3)
     - -0.664 / -4.20, 19 endpoints (-1.253 / -66.0, 168, before repair)
     - +4.63
     - +0.116 ss, -0.081 ff (3 endpoints)
     - 0
     - not run
     - 43%
   * - route-3
     - detailed routing of grt-4, two antenna rounds (two faults left),
       extracted
     - 488,315 vias
     - -0.482 / -0.57, 2 endpoints (extracted)
     - met
     - -0.284 ss, -0.218 tt, -0.119 ff, 3 to 4 endpoints
     - 0
     - 0 (router's check)
     - 44%
   * - close-3
     - closure in rounds on route-3: slew, setup and hold repair, routing,
       two antenna rounds and extraction, twice (297 and 24 cells new or
       resized); the third extraction is the final one
     - see the closure section
     - +0.002 / 0 (closure stage); met in sign-off
     - met
     - +0.337 ss, +0.125 tt, +0.101 ff (closure stage); met in sign-off
     - 0
     - 0 router violations, 1 antenna fault
     - 43.75% (floorplan check)
   * - fix-1
     - last-violation stage on close-3: 28 buffers on the routed paths of
       the 13 slew nets and the antenna net, antenna repair, one closure
       round (16 cells new or resized)
     - 121 diodes moved, none added
     - -0.018 / -0.02, 1 endpoint, extracted; +0.071 after the round
     - met
     - +0.044 ff before the round, +0.101 after
     - 0
     - 0 router violations, 0 antenna faults; 1 net at 0.80 ns
     - see fix-2
   * - fix-2
     - the same stage on fix-1: 2 buffers on that net, one closure round
       (4 cells new or resized); the final database
     - 1 diode moved
     - -0.264 / -0.26, 1 endpoint, extracted; +0.071 after the round
     - met
     - +0.343 ss, +0.155 tt, +0.101 ff (closure stage)
     - 0
     - 0 router violations, 0 antenna faults, 0 slew or capacitance pins
     - see the sign-off record

place-1 ran on the working tree before the flow was committed, and place-2
is the CI placement of commit "Add constraints by mode, the flow through
placement, CI and the floorplan check". Neither reached global routing.

Trial placement
---------------

In both runs the worst path is the left-path loop in ``u_aggregator.u_path_left``
(``s7_path`` to ``s7_path``). In place-1 it arrives at 13.91 ns against a
required 11.28 ns: the loop register drives two ``buf_4`` levels, and an
``or4b_2`` in the minimum tree takes 1.72 ns on its own. Placed alone with a
delay-oriented map (run path-check) the same loop has +0.83 ns, so the loss is
in the block flow: place-1 used the stock area map, and place-2 placed
without timing and without ``repair_timing``. The next run places with timing
on the delay-oriented netlist and repairs timing after placement.

The hold misses on ``hclk`` are from ``hresetn`` to the register group with no
clock tree built, and are left to the repair after the tree.

The picture ``place.png`` is place-2: line-buffer macros at mid-west, the two
mirrored columns of cost macros, the census register and taps between them
and the aggregator and winner between the columns.

Synthesis by unit (place-2)
---------------------------

::

    u_aggregator        sgm_aggregator    22723
      u_path_left       sgm_path           4581
      u_path_up         sgm_path           4368
      u_path_upper_left sgm_path           4368
      u_path_upper_right sgm_path          4368
      u_winner          sgm_winner         3848
      u_cost_store      sgm_cost_store     1097
    u_code_shift        sgm_code_shift    10851
    u_window_predictor  sgm_window_predictor 3610
    u_cost              sgm_cost           1868
    u_census            sgm_census         1307
    u_regs              sgm_regs            290
    u_stream_in         sgm_stream_in       277
    u_line_buffer       sgm_line_buffer     100
    total                                 41029

With ``DISPARITIES`` = 11 the same script gives 38,735 cells, and with the
stock area map ``DISPARITIES`` = 12 gives 34,910. The width stays at 12, as
planned: both widths give ten macros, and the delay-oriented map is what
costs the extra cells. The choice is confirmed at RTL freeze.

Placement with the delay map (place-3)
--------------------------------------

The left-path loop of place-1 ran through ``maj3_1`` cells of about 1 ns and
an ``or4b_2`` of 1.79 ns, all left by the rounds of ``&syn2`` and ``&nf`` in
the synthesis script, and placement then added buffers to drive the loop
register's 19 loads. The synthesis script now maps with the same
delay-oriented flow that path-check uses (``map -D 6000``, ``buffer``,
``upsize``, ``dnsize``), and placement repairs setup after legalization.
Before ``repair_timing`` only 18 endpoints missed, by 0.592 ns at most, and
the repair resized 19 cells and added one buffer::

       0* | ... |   -0.592 |     -217.6 |       -3.3 |     18 | u_aggregator.u_path_upper_left.g_upper.s6_min\[3\]_reg/D
    final | ... |    0.114 |     -214.3 |        0.0 |      0 | u_aggregator.u_path_upper_left.s7_path\[48\]_reg/D

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-3
   * - Cells after synthesis
     - 34,910
     - 47,566
   * - Cell area after synthesis (um2)
     - not recorded
     - 370,717
   * - pix_clk WNS (ns)
     - -2.633
     - +0.114
   * - Failing pix_clk endpoints
     - 124
     - 0
   * - Utilization
     - 45%
     - 44.6%

The delay map gives more but smaller cells: 47,566 cells against 41,029 for
the ``&nf`` rounds, in 6% less area. The worst path is now in the upper-left
path, from ``s6_p1`` to ``s7_path``, and the left-path loop has slack.
``DISPARITIES`` stays at 12: with the stock area map of the first synthesis
it gave 34,910 cells, the count nearest the planned 36,000 with ten macros.

A restructured left path was also tried in path-check: the own costs
realigned ahead of the P1 terms and three speculative sums
(``C + L' - m`` for the center and both P1 terms) selected after the
comparison. Its loop slack after ``repair_design`` was -0.202 ns against
+0.831 ns for the committed RTL. In that design m feeds 36 adders and 36
comparators, and its worst path starts at a loop register that drives 19
loads from a ``dfxtp_1`` (1.67 ns). The change was not kept.

Global routing detours (grt-1 and grt-2)
----------------------------------------

The first global route of the clocked design (grt-1, placement density 0.50,
layer cuts of 0.60, 0.45, 0.20 and 0.15 on met1 to met4) had no overflow,
but its slow-corner ``pix_clk`` slack on global-route parasitics fell from
-0.188 ns after the tree to -6.556 ns, with 279 failing endpoints. The worst
path, in the left-path loop, shows why::

     2    0.824    5.818    3.301   12.009 ^ _38908_/Y (sky130_fd_sc_hd__inv_2)
    14    0.098    0.472    3.723   15.732 ^ place18149/X (sky130_fd_sc_hd__buf_4)
     3    0.145    2.290    1.844   20.963 v _41371_/Y (sky130_fd_sc_hd__nand2_1)

An inverter whose net was short at placement drove 0.82 pF once routed,
several millimetres of wire. The congestion map showed the aggregator and
the census register red at 90 to 100% of the tracks that the cuts left,
with the rest of the core almost empty, so the router had detoured nets
around the hot cells. The same run then stopped in its incremental route
after repair on a clock net (GRT-0183, heap underflow).

The next run (grt-2) placed at a density of 0.40, cut met1 to met4 by
0.45, 0.35, 0.10 and 0.10, and took the tree's non-default rules off its
nets before routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-1
     - grt-2
   * - Placed pix_clk WNS after ``repair_timing`` (ns)
     - +0.106
     - -0.293 (one endpoint)
   * - pix_clk WNS after the tree and repair, placement parasitics (ns)
     - -0.188
     - -0.450 (one endpoint)
   * - pix_clk WNS / TNS after global routing (ns)
     - -6.556 / -694.6, 279 endpoints
     - -1.030 / -90.4, 217 endpoints (after the antenna diodes)
   * - Global-route overflow
     - 0
     - 0
   * - Global-route run
     - stopped, GRT-0183
     - 3 minutes, antenna repair included

The worst path after placement is now the predictor's base lookup
(``s1_block_select`` to ``s2_base_ul``), which the map builds as a chain of
about 30 ``a221oi`` and ``nand`` cells for a one-hot select of 64 bases.
Setup repair after global routing is left out while the miss exceeds
0.6 ns, so grt-2 goes into detailed routing at -1.1 ns.

Detailed routing and first sign-off (route-1)
---------------------------------------------

Detailed routing of grt-2 took 18 minutes to no violations at 12 threads,
then two antenna rounds of about nine minutes each (78 faults after the
first route in an earlier attempt, one after the first round here, none
after the second). An earlier attempt stopped after three rounds left the
same three nets (two SRAM ``din0`` pins and one capture-flop output), and
the next one stopped in its summary, where the wire length was read as a
pointer, before it had written the database. The stage now writes the
database first and reports what faults remain. The routed block has 486,750
vias on signal nets and no router or antenna fault.

``signoff run --only timing`` and ``--only layout`` ran on the routed
database and the GDS of this run; ``logic`` failed to read the netlist and
``decks`` had not finished when the session ended::

    FAIL  slack        setup/func/ss_100C_1v60: -0.73173 ns, u_window_predictor.previous_base[7]_reg/Q
                       to u_window_predictor.s2_base_ul[2]_reg/D; 91 of 16575 endpoints miss, by 22.15 ns in all
                       hold/func/ss_100C_1v60: -0.36688 ns, u_aggregator.u_cost_store.s5_upper_right[5]_reg/Q
                       to u_aggregator.u_cost_store.g_bank[6].u_bank.read_data[13]_reg/SCD; 37 endpoints
    FAIL  parasitics   ss_100C_1v60: 467 of 60715 loaded nets have no or partial parasitics: scan_enable_0_0,
                       clock_delay_13, ...
    FAIL  clocks       port_skew/func/ss_100C_1v60/pix_clk: 1.3841 ns (at most 0.5), u_window_predictor.s_pred_tready_reg
    PASS  routing, antenna, placement, macros, grid, corners, constrained, exceptions
    ERROR power, ir    Cannot add cell `\clock_delay_1' because a signal with the same name was already created

The cause of the parasitics, power, IR and logic failures is one fault of
the flow: ``cts.tcl`` named each delay buffer and its output net alike
(``clock_delay_N``), and ``scan.tcl`` did the same for the scan-enable tree
(``scan_enable_L_N``), 1,410 pairs in all. OpenROAD keeps instances and nets
apart, but Yosys and Icarus refuse such a netlist, and the extracted
parasitics of those nets are lost. Both scripts now give the net a
``_net`` suffix. They have not been rerun, so every figure here is from the
database built before that fix.

The setup miss is the predictor's base lookup, a one-hot select of 64
bases that the map builds as a chain of about 30 cells. Balancing the AIG in
ABC (``balance`` ahead of ``dch``) gave +0.197 ns against +0.106 ns at
placement in a trial synthesis; it and setup and hold repair after routing,
as a scripted stage on the routed database, are the next changes. The SRAM
address and data pins carry the macro's 0.04 ns slew limit, which no cell
meets; they need ``[[timing.macro_pin]]`` entries with the SDC's limit.
Power, IR drop, DRC and LVS are not yet measured.

The 44% outline (place-6 to close-3)
------------------------------------

The outline fixed at RTL freeze widened the core from 3954.62 to 4141.84 um,
and the 187 um went to the census and cost region and to the aggregator
region (floorplan document, "Regions"). Every stage ran again from
synthesis, with these changes put in together:

- Synthesis keeps register arrays at their width (``memory -nowiden`` on
  the modules that hold arrays), because ``memory_share`` had joined the 12
  writes of ``s8_sum`` in ``u_winner`` four at a time and the flip-flops were
  named after the wide word, so the ``rtl`` check paired 40 registers with
  the wrong RTL elements. With the names right it proves 8051 of 8051.
- Placement pulls each single load of a macro output (316 read captures)
  in front of its pin, and splits nets over 1000 um.
- The clock trees are built at one depth (run cts-4): 111 clock gates
  cloned to 511 branch cells, stand-ins for ungated leaves, no delay chains.
- Global routing repairs antennas with a 10% margin (3,649 diodes against
  6,972), repairs slew, setup and hold on the global routes whatever the
  miss, and then routes every net again. Incremental routing of the repaired
  nets had detoured them: in a trial on the same outline a -0.001 ns
  estimate read -1.455 ns once routed, and -4.228 ns after a second round.
  A second repair round in one session stopped with EST-0104, so one round
  is made and the rest is left to closure.
- Closure repairs, routes and extracts in rounds until the extraction meets
  setup, hold and the electrical limits, two rounds at most. Buffers below
  4x drive are kept out of its slew and setup repair: in a trial round on
  route-2, ``clkbuf_1`` cells that ``repair_design`` put on long nets read up
  to 5.2 ns of slew once routed.

Closure rounds on route-3, from ``build/close/timing.txt`` (func, ss unless
named)::

    round 1: func, extracted      slow  -0.482  -0.566  2   hold -0.284 (3)
    round 1: 190 slew and capacitance violations
    round 2: func, extracted      slow   0.001   0.000  0   hold  0.335
    round 2: 139 slew and capacitance violations
    round 3: func, extracted      slow   0.002   0.000  0   hold  0.337
             typical hold 0.125, fast hold 0.101; 136 slew violations

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - close-2
     - close-3
   * - Die
     - 3974.86 x 1955.68 um
     - 4162.08 x 1955.68 um, 8.140 mm2
   * - Utilization without decap and fill (floorplan check)
     - 46.1%
     - 43.75%
   * - Setup, func, ss
     - -0.288 ns, 23 endpoints
     - met
   * - Hold, worst corner
     - -0.108 ns at tt, 3 endpoints
     - met
   * - Slew pins over 0.75 ns at ss
     - 343
     - 136
   * - Capacitance pins
     - 3
     - 0
   * - Antenna diodes after global routing
     - 6,972
     - 3,649 at the first repair
   * - pix_clk mean insertion at ss (``check_clocks.tcl``)
     - 7.34 ns
     - 4.261 ns
   * - Clock-pin slew at tt
     - 525 ps, 32 pins over 150 ps
     - 145 ps (own check), passes
   * - Port-register skew at ss
     - 0.909 ns, 21 registers over
     - 0.704 ns, 1 register over
   * - ``rtl``
     - 40 registers differ
     - passes
   * - Antenna faults
     - 0
     - 1

What is left is on a few long nets. The antenna repair of detailed routing
and closure puts up to 11 diodes on one net (``u_cost.s6_cost[29]`` has
ANTENNA_2770 to ANTENNA_2780), and ``repair_design`` on the extracted
parasitics left those nets as they were in both rounds, although it buffers
others; the cause was not found in this run (it is found and fixed in the
next section). One such net feeds clones of
the ``s8`` clock gate of the cost store, whose input then rises in 1.38 ns at
ss, and the one port register behind it arrives 0.70 ns after the mean. The
one antenna fault is on met1 at the D pin of ``s8_write_word[36]_reg``.
Not run on close-3: the ECO revisions.

Last violations on the closed database (fix-1 and fix-2)
---------------------------------------------------------

The cause of the slew misses that close-3 left was found in the routed
wires. All 13 nets cross the west bank column, from the census and cost
region to the aggregator, and the three channels across that column are full
(congestion map of close-3), so the router took them round the column by
its north or south edge or through another channel: 730 to 2,865 um of
mostly met1 and met2 against a straight 700 to 800 um. ``u_cost.s6_cost[29]``
(``net15027``) ran 910 um down the column's west edge, 820 um along the
die's south edge and 900 um up again, 4.75 kOhm and 0.41 pF in the max
extraction, and antenna repair had hung 12 diodes on it. The closure rounds'
``repair_design`` times the routed database from its own estimate (EST-0027:
no estimated parasitics, wire load models), which sees each net as
straight, so it found nothing to repair on these nets; only the extracted
timing sees the detour. One of them, ``clknet_6_35_0_net37``, is a pix_clk
net (2,084 um) that feeds the branch of two cost-store SRAM clocks and of
the late port register.

``flow/fix.tcl`` is a scripted edit on the closed database. It takes the
slew and capacitance violators of both modes from the extracted timing and
the antenna faults from the closure stage's report, walks each net's routed
wire as a graph (segments split at every node on them, vias and pin shapes
joining them), and places buffers on the path to the farthest load (to the
failing pin for an antenna net) at even shares, moved off any macro: buf_16
at most 800 um apart on data nets, clkbuf_16 at most 1000 um apart on clock
nets. Each load and diode goes to the buffer before the point where its
branch leaves the path. Only the new buffers are legalized, the changed
nets are routed incrementally, antennas are repaired in a session of their
own (``flow/fix_antenna.tcl``), and a closure round (``flow/close.tcl`` on
the new extraction) repairs and judges timing. The stage runs twice (fix-1,
fix-2), the second time from the first's closed database.

Trial runs on close-3, each stopped and each changing the script:

- Removing the nets' 121 diodes made ``repair_antennas`` stop with signal 11
  in ``RepairAntennas::setDiodeLoc``, also with the antenna checker not run
  before it; the cause was not found. The diodes now move to the net of the
  buffer stage of their loads.
- Incremental global routing started after the edit left six new nets
  without guides; it now starts before the edit.
- buf_8 and clkbuf_8 at most 600 um apart: one 716 um met1 run along the
  south edge read a side-area ratio of 661 against 400 after two antenna
  rounds, since the path's points there lay in the macro's margin and the
  buffers went to the column's corners. Points over a macro now move
  straight out to the channel.
- buf_8 and clkbuf_8 at most 400 um apart: 0.31 ns a stage, seven stages on
  ``net15027`` and setup -0.552 ns at ss; five clkbuf_8 on the clock net put
  the branch of two SRAM clocks 1.85 ns later, and hold at the bank-0 SRAM
  missed by 0.687 ns. Hence buf_16 (twice the gate area of buf_8, 1.485
  against 0.7425 um2, which halves the side-area ratio) at 800 um, and
  clkbuf_16 at 1000 um on clock nets.

Closure rounds of the two passes, from ``build/fix/close/timing.txt`` and
``build/fix/fix/close/timing.txt`` (ss unless named)::

    fix-1 round 1, extracted   func setup -0.018 (1)  hold +0.315, tt +0.095, ff +0.044
                               0 antenna faults, 1 net at 0.80 ns (wire24558/A)
    fix-1 round 2, extracted   func setup +0.071      hold +0.343, tt +0.155, ff +0.101
    fix-2 round 1, extracted   func setup -0.264 (1)  hold +0.343, tt +0.155, ff +0.101
                               0 slew or capacitance pins, 0 antenna faults
    fix-2 round 2, extracted   func setup +0.071      hold +0.343, tt +0.155, ff +0.101

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - close-3
     - fix-2
   * - Verdict
     - OPEN, 26 passed; antenna, clocks, electrical open
     - PASS, 29 passed
   * - Setup, worst of all corners and modes
     - +0.002 ns
     - +0.071 ns
   * - Hold, worst
     - +0.101 ns
     - +0.101 ns
   * - Slew pins over 0.75 ns at ss
     - 136
     - 0
   * - Antenna faults
     - 1 (454 against 400)
     - 0
   * - Port-register skew, pix_clk, ss
     - 0.704 ns, 1 register over
     - within 0.5 ns (clocks check passes)
   * - pix_clk mean insertion at ss (``check_clocks.tcl``)
     - 4.261 ns
     - 4.259 ns
   * - Utilization (floorplan check)
     - 43.75%
     - 43.76%
   * - Power at tt, workload
     - 181.5 mW
     - 181.6 mW
   * - Static IR drop, VPWR
     - 0.198%
     - 0.198%

The whole sign-off run is in ``signoff_fix2.txt`` and ``signoff.csv``.

ECO 1 on close-3 and fix-2
--------------------------

The ECO of revision 1 (``flow/eco.tcl``) first stopped on close-3 in its
patch step: ``eco_patch.py`` read the clock tree's 400 gate clones
(``GATE_clone_N``) as clocks of their own, so every flip-flop behind a clone
"changed its clock". Clones now stand for their gate there and in the
choice of a new flip-flop's clock leaf. The second round then stopped in
legalization (DPL-0036) on one cell that setup repair had sized up; a
resized cell without a legal place now goes back to its start master.
Figures of the trial on close-3 (``eco.txt`` and ``timing.txt`` of each
round):

- round 1: 226 cells added (189 gates copied, 37 flip-flops), 45 gates
  swept, 1 existing cell moved, 0 router violations, 3 antenna faults left
  after three repairs; setup +0.002 ns at ss before the new nets were
  extracted;
- round 2: 269 cells new or resized, 79 moved, 0 antenna faults; setup
  -0.630 ns at ss on one endpoint; the last-violation stage then found 606
  slew pins on 22 nets (an early version of it, with buf_8 at 400 um, so
  its result was not carried on).

On fix-2 (``make eco1``, 6 threads), round 1 added the same 226 cells,
swept 45 gates, moved none of the existing cells, and routed with no
violation and no antenna fault. Round 2 resized 145 cells and moved 82
(against round 1's result). The last-violation stage then found 276 slew
and capacitance pins on 9 nets and put 12 buffers on them, among them one
on a clock leaf net (``clock_leaf_400_net``), which the frozen clock tree
will not accept without an except entry; two of the nets are 112 and 121 um
long census nets driven by ``sdfxtp_1``, whose slew is the driver's, not a
detour's. Its closure round ended with setup -0.056 ns at ss, hold +0.103
ns, 103 slew and capacitance pins and no antenna fault
(``build/eco1/fix/close/close.txt``): revision 1 is not closed. Its views,
except list and sign-off were not made in this session.

ECO 1 runs eco1-a to eco1-d
---------------------------

Four runs of ``make eco1`` on fix-2, each in a checkout of its own (8 or 6
threads), after the ECO script was changed as the runs showed. Figures are
from ``eco.txt``, ``timing.txt`` and ``close.txt`` of each run and from the
sign-off runs named below.

- eco1-a (commit 678730d: new flip-flops placed in the middle of their clock
  leaf, chains given by distance, closure up to two rounds). Round 1 added
  226 cells and swept 45 gates, moving no existing cell. The scan enable
  nets no longer grew (103 slew pins on fix-2's first run, 0 here), but the
  census unit's new stage register now sat in its clock branch 1.3 mm from
  the rest of its input cone: round 2 started at -21.4 ns at ss, and the
  revision ended at -1.617 ns on that one endpoint, hold +0.102 ns, 0 slew
  pins, 0 antenna faults. Its sign-off run (``make signoff-eco1``) also
  failed the bench, coverage, mutants and gate-level runs (the benches of
  the patched copy read the base's case folder), crossings (the new
  transfer register's bus name matches no net, since the ECO names its new
  nets), frozen (18 cells resized in place were listed as changes),
  electrical (``haddr[0]``, ``[1]``, ``[4]``, ``[5]`` read straight from
  their pins by new gates) and clocks (ten new bus registers on one hclk
  leaf, 211 ps of clock slew at tt against 150). Bench, crossings and frozen
  passed on the same database once the configuration and except list were
  mended (``signoff run --only bench,crossings,frozen``).
- eco1-b (new cells pulled four times as hard by their loads): round 2 still
  started at -21.1 ns; stopped after round 2's repair estimate (-1.740 ns).
- eco1-c (commit e64c601's cone gathering, without its port and leaf
  changes): round 1 added 226 cells and swept 44 gates, 0 moved; round 2
  started at -6.761 ns and moved 63 existing cells, resized 113; the
  last-violation stage put 6 buffers on 6 nets; two closure rounds ended
  met: setup +0.051 ns, hold +0.103 ns, 0 slew and capacitance pins, 0
  antenna faults (``build/eco1/fix/close/close.txt``). This database still
  has the direct port loads and the crowded hclk leaf of eco1-a.

  Sign-off of eco1-c (``make signoff-eco1``, without ``--record``): SIGNOFF
  FAIL, 27 passed; failed: clocks (clock pin slew 209.45 ps at tt on
  ``u_regs.edge_threshold[2]_reg/CLK``, 11 of 8,005 pins over 150 ps),
  electrical (``port_buffers``: ``haddr[4]`` meets logic with no buffer) and
  record (no row, since the target ran without ``--record``). Setup +0.051
  ns and hold +0.103 ns in sign-off, DRC and LVS clean, power 182.03 mW.
- eco1-d (commit 3ae4bd2's script: eco1-c's cone gathering, new loads of an
  input port behind its buffer, two new flip-flops at most on a leaf of a
  branch with more than four leaves; 6 threads). Round 1 added 226 cells,
  swept 44 gates and moved none; the ten new hclk bus registers went to
  five leaves, two each. Round 2 started at -6.881 ns at ss, moved 59
  existing cells and resized 111; the last-violation stage put 5 buffers on
  5 nets (14 slew pins); two closure rounds ended met: setup +0.063 ns,
  hold +0.101 ns, 0 slew and capacitance pins, 0 antenna faults. Chains
  1,581, 1,580, 1,580, 1,580, 1,580 on ``pix_clk`` and 104 on ``hclk``.

  Project scripts on eco1-d (``make signoff-eco1``): gate-level reset,
  latency and scan flush on the views' netlist pass (chains 1,581, 1,580,
  1,580, 1,580, 1,580 and 104 flushed); ``check_clocks.tcl``: mean insertion
  delay of ``pix_clk`` 4.275 ns at ss, 2.413 at tt, 1.587 at ff, of
  ``hclk`` 1.454, 0.802, 0.536 ns; the floorplan check passes (utilization
  43.82%). The whole ``signoff run --record`` ended ``SIGNOFF PASS
  balaton_sgm_eco1: 29 passed; not applicable: lock, rebuilt, levels,
  faults, record`` (``runs/signoff_eco1.txt``): setup +0.063 ns, hold
  +0.101 ns, 364 cells added, 44 removed, 37 resized, 19 moved, 1,025 nets
  rerouted, power 182.02 mW, DRC and LVS clean.

ECO 2 trial on eco1-c
---------------------

``make eco2`` on eco1-c's database in a checkout of its own (6 threads, the
ECO script of commit e64c601, which lacks eco1-d's leaf limit). Round 1
added 35 cells (6 flip-flops), swept 6 gates, moved none, and routed with
no violation and no antenna fault; round 2 started met (+0.051 ns at ss),
resized 16 cells and moved 6; the last-violation stage put 2 buffers on 2
nets (14 slew pins); the closure then found the revision met with no round:
setup +0.051 ns, hold +0.103 ns, 0 slew pins, 0 antenna faults. Chains
1,581, 1,581, 1,581, 1,580, 1,580 and 108. Its start is not revision 1's
final database, so it is a trial of the script only; it was not signed off.

ECO 2 run eco2-a on eco1-d
--------------------------

``make eco2`` on the final database of ECO 1 run eco1-d, in eco1-d's
checkout (8 threads, the ECO script of commit 3ae4bd2). Figures are from
``eco.txt``, ``timing.txt`` and ``close.txt`` of the run and from its
sign-off.

- Round 1 added 35 cells of the patch list (6 flip-flops: the status
  synchronizer's two stages, the sticky flag, its seen flag, the status
  toggle and the pixel side's per-frame flag), swept 6 gates of the old
  cones, moved no existing cell and routed 52 nets with no violation and no
  antenna fault. At the start setup was +0.063 ns at ss; after the edits the
  fast corner had two hold misses (-0.027 ns), which the round's repair
  mended. The new flip-flops joined chains 1, 2 and 5; the pixel side's
  flag was stitched 400 um from its predecessor.
- Round 2 found no change left to make; its repair resized 18 cells and
  moved 8. The last-violation stage put 1 buffer on 1 net (4 slew pins), and
  the closure found the revision met with no round: setup +0.063 ns, hold
  +0.097 ns, 0 slew and capacitance pins, 0 antenna faults
  (``build/eco2/fix/close/close.txt``). Chains 1,581, 1,581, 1,581, 1,580,
  1,580 on ``pix_clk`` and 108 on ``hclk``. The run took 45 minutes.

Project scripts on eco2-a (``make signoff-eco2``): gate-level reset,
latency (11 cycles, 152 beats) and scan flush on the views' netlist pass;
``check_clocks.tcl``: mean insertion delay of ``pix_clk`` 4.275 ns at ss,
2.413 at tt, 1.587 at ff, of ``hclk`` 1.452, 0.801, 0.536 ns; the
floorplan check passes (utilization 43.83%). The whole ``signoff run
--record`` ended ``SIGNOFF PASS balaton_sgm_eco2: 29 passed; not
applicable: lock, rebuilt, levels, faults, record``
(``runs/signoff_eco2.txt``): setup +0.063 ns, hold +0.097 ns, 61 cells
added, 6 removed, 8 resized, 3 moved, 169 nets rerouted, power 182.02 mW,
static IR drop 0.198% on ``VPWR`` and 0.196% on ``VGND``, DRC and LVS
clean. The lock was not compared in this run, since its checkout had no
locked limits beside it; the second sign-off (below) compared it.

Second sign-off of eco1-d and eco2-a
------------------------------------

The first sign-off runs of both revisions named no simulation model for the
SRAM, so their benches used the kit's behavioral model. Two memory-guard
mutants that the base catches survived there: the write select of
cost-store bank 6 and the column compare of the left line buffer's write
guard (28 of 30 and 17 of 20). Commit 9a0ee38 names the project's model in
both configurations; ``signoff run --only bench,mutants,coverage,gatesim,power``
on the same databases then caught both, and the whole sign-off was run
again on each (``make signoff-eco1``, ``make signoff-eco2``, in eco1-d's
checkout at 9a0ee38, now with the locked limits beside it, so the lock was
compared).

- eco1-d: ``SIGNOFF PASS balaton_sgm_eco1: 30 passed; not applicable:
  rebuilt, levels, faults, record`` (``runs/signoff_eco1.txt``); mutants 29
  of 30 and 18 of 20, coverage 100% of lines and 98.7% of branches; every
  other figure as in the first run (setup +0.063 ns, hold +0.101 ns, 19
  cells moved, 182.02 mW). Gate-level reset, latency and scan flush, the
  clock check and the floorplan check passed again.
- eco2-a: ``SIGNOFF PASS balaton_sgm_eco2: 30 passed; not applicable:
  rebuilt, levels, faults, record`` (``runs/signoff_eco2.txt``); mutants 29
  of 30 and 18 of 20, coverage 100% of lines and 98.8% of branches; every
  other figure as in the first run (setup +0.063 ns, hold +0.097 ns, 3
  cells moved, 182.02 mW). Gate-level reset, latency and scan flush, the
  clock check and the floorplan check passed again.

Release run rel-1
-----------------

``make -j3 signoff`` in a fresh clone of commit d5ae267 with an empty build
folder, started at 08:19 UTC on 25 December 2026, beside the sign-off runs
above. The clone was fast-forwarded to commit 0b13b7a while the base stages
ran; those commits change no base stage input, and the stamps, which hash
each stage's inputs, confirmed it. At 10:55, when the base's final database
was made, make was stopped and started again in the same folder, so that
the ECO stages would read the checkout's new ``flow/eco.mk`` (the pinned
thread counts); no finished base stage was redone, and the ECO copies and
their synthesis were made again (the newer commit adds the proof patches)
with byte-identical netlists.

- Base: synthesis to the final database in 2 hours 36 minutes at 8 threads.
  ``build/close/final.def``, ``build/fix/final.def`` and the scan chains are
  byte for byte those of fix-2's build, and the patched synthesis of ECO 1
  is byte for byte eco1-d's.
- Base sign-off (``make signoff-base``, beside ECO 1): gate-level reset,
  latency and scan flush, ``check_clocks.tcl`` at three corners and the
  floorplan check (43.76%) passed; ``SIGNOFF PASS balaton_sgm: 29 passed;
  not applicable: frozen, rebuilt, levels, faults, record``: setup +0.071
  ns, hold +0.101 ns, 181.62 mW, the figures of fix-2. The record it wrote
  equals the committed one.
- ECO 1 at 6 threads, 10:58 to 12:58. Its ``final.def`` and chains are byte
  for byte eco1-d's. Sign-off (``make signoff-eco1``, beside ECO 2): the
  project's scripts passed; ``SIGNOFF PASS balaton_sgm_eco1: 30 passed;
  not applicable: rebuilt, levels, faults, record``, with eco1-d's figures.
- ECO 2 at 8 threads, 13:00 to 13:45. Its ``final.def`` and chains are byte
  for byte eco2-a's. Sign-off (``make signoff-eco2``): the project's scripts passed;
  ``SIGNOFF PASS balaton_sgm_eco2: 30 passed; not applicable: rebuilt,
  levels, faults, record``, with eco2-a's figures. Every record and except
  list that the run wrote equals the committed one.

The whole run took 6 hours 6 minutes, 08:19 to 14:25 UTC from the empty folder to the last verdict
(``runs/signoff_rel1.txt`` holds the three sign-offs' console lines).

Hand-off views and density rules (run rel-1b)
---------------------------------------------

``make -j3 signoff`` in rel-1's checkout and build folder, fast-forwarded to
commit f021252, started at 14:41 UTC on 25 December 2026. Two changes since
rel-1: ``flow/views.tcl`` removes the abstract's met5 obstruction once it
has proved that met5 holds only the supply pin shapes, and the three sign-off
configurations set ``[decks] density = true``.

- The stamps, which hash each stage's inputs, redid only the views of the
  three revisions. Against the views of fix-2, eco1-d and eco2-a, the
  netlists, the SDC of both modes and the Liberty models of all three
  corners are byte for byte the same, the SPEF differ only in their
  ``*DATE`` line, and each abstract differs only by the two lines of its met5
  obstruction. Each abstract session printed "met5 holds only the 44 supply
  pin shapes (44 strap shapes)". The same session on a copy of fix-2's
  database with one met5 strap added to ``VPWR`` stopped with "met5 holds 1
  shapes other than the supply pins" and exit 1.
- With the three ``signoff-*`` targets started at once, the ECO revisions'
  scan flushes shared the base's work folder ``build/gate/scan_flush``; both
  ran a half-written image (vvp syntax error) and failed, and make stopped
  their targets. The base's flush, compiled last, passed, and was run again
  alone (``make gate``: reset, latency and scan flush pass). Commit f021252
  gives each revision a scan work folder of its own.
- ``make -j2 signoff-eco1 signoff-eco2`` was then started beside the base's
  sign-off. With three ``signoff run``s at once the machine's 47 GB ran out
  and the kernel stopped ECO 1's OpenROAD (10.3 GB resident) inside its
  sign-off. Commit 29c7684 makes the three runs take turns under a lock.
  ECO 1's sign-off was started again alone (a first retry stopped at once,
  because the ``make gate`` above, in the same folder, was rewriting a stamp).
- Base: ``SIGNOFF PASS balaton_sgm: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record``. ECO 2: ``SIGNOFF PASS balaton_sgm_eco2:
  30 passed; not applicable: rebuilt, levels, faults, record``. ECO 1:
  ``SIGNOFF PASS balaton_sgm_eco1: 30 passed; not applicable: rebuilt,
  levels, faults, record``, 15:36 to 16:15 UTC alone. Every figure in the
  three reports equals that of the first sign-offs of fix-2, eco1-d and
  eco2-a but the bench's simulation time, and the figures that the runs
  recorded and the except lists that they wrote equal the committed ones
  (rel-1's). The inputs that the reports hash equal those of the first
  sign-offs but the GDS, whose records differ only in the dates of the
  library and of its 366 structures (rel-1 streamed them again).
- Density (the kit's ``met_min_ca_density.lydrc``, whole die), metal share
  of the base, ECO 1 and ECO 2: li1 55.97%, 55.95%, 55.95%; met1 20.89%,
  20.93%, 20.94%; met2 10.30%, 10.34%, 10.35%; met3 4.91%, 4.98%,
  4.99%; met4 5.66%, 5.69%, 5.69%; met5 3.26% on all three. The deck's
  bounds are 60% on li1 to met4 and 76% on met5.

``runs/signoff_rel1b.txt`` holds the three runs' checks, notes, figures and
verdicts, written by ``runs/excerpt.py`` from their reports, since two of the
runs printed to one console.

Release check of 1.0 (run rel-1c)
---------------------------------

Release 1.0 was checked as a new user would build it: one uninterrupted
``make -j3 signoff`` in a fresh clone of commit 1d8e2bf with an empty build
folder, 6 hours 56 minutes from the empty folder to the last verdict. The
figures below are those that the run's report in issue 17 of the project's
tracker gives; its build folder and logs were not kept.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Own scripts
   * - ``balaton_sgm``
     - SIGNOFF PASS, 29 passed
     - +0.071
     - +0.101
     - reset, latency and scan flush pass
   * - ``balaton_sgm_eco1``
     - SIGNOFF PASS, 30 passed
     - +0.063
     - +0.101
     - reset, latency and scan flush pass
   * - ``balaton_sgm_eco2``
     - SIGNOFF PASS, 30 passed
     - +0.063
     - +0.097
     - reset, latency and scan flush pass

The run left the checkout clean: it wrote ``runs/signoff.csv`` and the
except lists of both revisions again, unchanged. These are the figures of
rel-1 and rel-1b, so the release repeats from its committed files.

Rebuild of release 1.0 (run rel-1d)
-----------------------------------

``make fix`` and both ECO revisions in a fresh clone of commit 1d8e2bf with
an empty build folder, started at 23:42 UTC on 25 December 2026 at the
flow's thread counts, to give the worst paths of the three final databases
and the release's databases against which the derivative's changes to the
base's scripts are compared. Its global route is release 1.0's reference
for the derivative's detour count: ``make detours`` (``flow/detours.tcl``)
finds 69 of the 1,092 two-pin nets of at least 200 um routed over 1.5
times their half perimeter, and ``grt.tcl``'s channel report gives 63 met3
nets against 81 usable tracks in the middle channel of the west column.

The derivative balaton_sgm_w8
-----------------------------

The derivative's sources are a copy with both ECO patch sets and its own
patches applied (``flow/w8.mk``), and each stage runs in a make of its own
with ``DESIGN=balaton_sgm_w8`` in ``build/w8``. Its synthesis gives 34,026
cells (33,356 logic cells as sign-off counts them, 7,118 registers) and
289,281 um2, against the plan's estimate of about 36,000. Sign-off's
function checks on the derivative's copy (``--only
lock,design,bench,mutants,coverage``) passed: all 12 bench runs, mutants 29
of 30 and 18 of 20 (survivors 1, 93 and 100, the same changes as the
base's 0, 93 and 100), 100% of lines and 98.76% of branches.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - w8-t1
     - trial: revision 2's RTL at a window of 8 without the D1 window base
       (top renamed in the netlist), first outline 3758.20 x 1694.56 um, no
       spares, 4 threads
     - placed +0.227 ns, tree 484,555 um2 of cells and taps, global route
       -0.012 ns after repair with no overflow, 34 of 901 two-pin nets
       detoured; an earlier floorplan with bank 2 off the met5 grid lost 20
       met4-to-met5 vias (PDN-0110)
   * - w8-1
     - the derivative's RTL, outline 3743.94 x 1694.56 um, 345 spare cells
     - setup +0.024 ns after the tree, -0.060 ns after global repair; the
       ``pix_clk`` port registers at 4.46 to 5.16 ns against a mean of 4.57
       ns at ss, 15 of them kept late
   * - w8-2
     - a late register behind a clock gate takes a clone of the gate of its
       own
     - the 15 gated registers came to 4.77 ns, but 6 ungated ones stayed at
       5.13 to 5.18 ns, and 16 clones loaded the trunk net from 16 to 46
       pins
   * - w8-3
     - late registers of one gate share one clone; the derivative's late
       registers take a net 0.6 ns ahead of the mean, not 0.2
     - port registers at 4.46 to 4.65 ns (``pix_clk``) and 1.75 to 1.88 ns
       (``hclk``) after the tree; global route without overflow, -0.058 ns
       (one endpoint) after repair, hold met at both corners; 34 of 859
       two-pin nets detoured; 43.87% utilization after global routing

In w8-1 the register block's pixel-side registers (the taken values, the
status toggles, the acknowledge and the window-edge flag) were late. The
tree's first round had put a ``clkbuf_2`` beside each late register on the
net of its transfer clock gate, and with 22 of them the gate drove 27 pins
(0.85 ns through it). Six ungated ones had taken a buffer from the output
of their ``clkdlybuf4s25_2`` branch cell, whose arrival at its leaf was
0.2 ns ahead of the mean, but the weak branch cell and the wire to the
register made them arrive 0.74 ns after that net. Both changes are inert
in the base, whose balance never reached a clock gate and never chose a
gate's output (``flow/cts.tcl`` keeps the base's 0.2 ns), so the base's
tree stage is unchanged; the rebuild below confirms it.

Global route of w8-3 (``runs/congestion_w8.png``, channels from
``grt.tcl``, met3 nets against usable tracks):

.. list-table::
   :header-rows: 1

   * - Channel
     - Release 1.0 (rel-1d)
     - Derivative (w8-3)
   * - west column, channel that the bus crosses
     - 63 of 81 (62.18 um, mean use 92%)
     - 98 of 398 (301.54 um, mean use 64%)
   * - west column, read channel of banks 0 and 1
     - 50 of 81 (mean use 87%)
     - 38 of 81 (mean use 75%)
   * - line-buffer read channel
     - 44 of 81 (mean use 84%)
     - 58 of 81 (mean use 88%)
   * - two-pin nets over 1.5 times their half perimeter
     - 69 of 1,092
     - 34 of 859
