Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case that
was worked through the plan, and the plan was fixed before the RTL. A second
reading of the plan and the requirements gave findings S1 to S6. Each row
names the test or run that covers the finding. Bench runs are named by their
plusargs.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At X = 512, pixel (509, 3) reads its upper-right neighbor from column
       510 and pixel (2, 3) its upper-left neighbor from column 1. Neither
       column is written, so power-up contents or an older, wider stripe's
       words spread along the diagonals.
     - high
     - The upper-left path starts afresh at x = 2 and the upper-right path at
       x = X-3. The words read there are ignored in the model and the RTL.
     - bench ``test=widths`` (wide, narrow, wide); sign-off's netlist runs
       from random memory contents; ``tb/gate/run_reset.py``, in which every
       SRAM word starts unknown and no output beat may carry an unknown bit
   * - R2
     - The upper-right word, read at stage 5 and captured at 6, had to cross
       up to 0.5 mm and go through realignment, the minimum, the penalty
       terms and the add in one cycle, 0.5 to 1.6 ns over the period.
     - high
     - The previous row is read at stage 3, captured at 4 in the channel,
       carried at 5, and realigned with its minimum registered at 6.
     - placed timing of the cost-store to aggregator paths in the trial
       netlist (run place-3: met, worst path inside the upper-left path);
       sign-off ``slack`` on the routed block: at close-1 one endpoint of
       ``s5_upper_left`` to the upper-left path's ``s6_min`` missed at
       ss_100C_1v60; in release run rel-1 the same path is met at
       ss_100C_1v60 with +0.080 ns on the base and +0.063 ns, the worst
       path of the block, on both ECO revisions
   * - R3
     - A line-buffer write one cycle after the read stores column x-1's rows
       into column x, because the read data is captured only at the end of
       cycle 1.
     - medium
     - Column x is written at stage 2 from the captured rows and a delayed
       copy of the pixel, while the read port holds a later column.
     - every bench run, through the census codes, with gaps in ``test=gaps``
   * - R4
     - After two writes, ``hresetn`` alone leaves a toggle crossing at 0 and
       the pixel side keeps the old P2 while the register reads its reset
       value. After one write it loads the reset values.
     - high
     - Each reset is synchronized into the other domain, both sides of the
       configuration crossing are held in reset while either domain is, and
       a full transfer follows the end of either reset.
     - bench ``test=pix_reset_odd``, ``test=h_reset_even``,
       ``test=both_resets``
   * - R5
     - A P2 write from 64 to 63 on the edge that loads the shadows can
       capture 127, and L = 24 + 127 wraps in 7 bits for a whole stripe.
     - high
     - Request and acknowledge with a transfer register held until the
       acknowledge, a repeat when a write came meanwhile, and writes that
       clamp P2 to 103 and P1 to P2.
     - bench ``test=config_phase``, ``test=limits``
   * - R6
     - With a synchronizer on ``hresetn``, a write in the first address phase
       after release is answered OKAY and lost. A stripe start in the first
       cycle after ``pix_rst_n`` rises loses the stripe.
     - high
     - The slave uses ``hresetn`` directly, timed as recovery and removal.
       The pixel domain's release is defined at the synchronizer, with the
       beats that are dropped.
     - bench ``test=pix_reset_odd``, ``test=h_reset_even``
   * - R7
     - 10.5 ns of loop logic with 5% derate, clock-to-output and setup is
       12.07 to 12.30 ns against 11.76 ns. Widths 11 and 12 have the same
       minimum depth.
     - high
     - 9.8 ns of logic at library delay, a speculative last stage, an
       all-pairs minimum, and ``sgm_path`` placed alone early.
       ``DISPARITIES`` = 8 is the only fallback and is decided before RTL
       freeze.
     - placed timing of ``sgm_path`` alone and of the trial netlist at
       ss_100C_1v60; sign-off ``slack`` on the routed block: at close-1 the
       left-path loop was the worst path, -0.310 ns with 23 of 29 failing
       endpoints; in release run rel-1 it is met at ss_100C_1v60 with
       +0.071 ns on the base (the worst path of the block) and +0.070 ns on
       both ECO revisions. ``DISPARITIES`` stays 12 at RTL freeze
   * - R8
     - Columns of 680 um held a 683.1 um macro with no halo, and a column
       with five channels is 1,975 um, taller than the 1,955 um core.
     - medium
     - Columns of 710 um, 60 um inner and 40 um outer channels (1,926 um),
       and the core height set by the column.
     - floorplan check in CI
   * - R9
     - Port 0's controls are on the macro's west edge and port 1's on its
       east edge, so mirroring one column cannot bring both to the
       aggregator, and the middle write channel carries about 120 nets
       against 64 to 80 met3 tracks.
     - medium
     - Both columns are oriented so that the read port faces the aggregator,
       the write controls run along the write channels, and those channels
       are sized for the count.
     - global-route congestion of the channels, with the map committed
       (``runs/congestion.png``, run grt-3): the middle channel of
       the west cost column carries 78 nets on met1 and 62 on met3 against
       100 and 81 usable tracks, 93% used on average, with no overflow;
       sign-off ``routing`` and ``drc`` pass on close-1. On the 44%
       outline the three channels across the west column were full
       (congestion map of close-3) and 13 long nets were routed round the
       column; the last-violation stage buffers them on their detours
       (runs fix-1 and fix-2), and ``routing``, ``drc`` and ``electrical``
       pass on all three revisions in release run rel-1

Findings of the second reading
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Between frames the intake already holds block row 0 of the next
       stripe. A ``pix_rst_n`` pulse loses it while the DMA goes on with
       block row 1, so every later stripe runs on its neighbor's
       predictions, with no underrun and valid outputs.
     - high
     - The DMA stops during ``pix_rst_n`` and restarts at the first block of
       the stripe at which pixels resume. The intake discards beats until
       one with ``s_pred_tuser``.
     - bench ``test=pix_reset_odd`` (reset between stripes, DMA restarted)
   * - S2
     - A stripe that starts in the first cycle after a pixel reset loads its
       shadows before the configuration transfer arrives, about 60 ns
       later, and runs on reset values. After ``hresetn`` alone it runs on
       the old values.
     - high
     - The shadows load at the first beat of the stripe's input row 4, at
       least 192 cycles after the stripe start and before its first output
       pixel.
     - bench ``test=pix_reset_odd``, ``test=h_reset_even``
   * - S3
     - After an underrun the late beats of the block row either fill the
       next slot, so every later row is one off, or overwrite the current
       bases. Output row 32 then takes upper costs from an invalid row.
     - high
     - Block rows are counted by ``s_pred_tlast``, late rows are discarded
       through their ``s_pred_tlast``, and upper paths start afresh below an
       invalid block row.
     - bench ``test=errors`` (the underrun case)
   * - S4
     - A driver written for the base writes P1 and P2 in one word with 0 in
       the reserved bits [23:16]. If the edge threshold lived there, the
       same write would set it to 0 and switch the edge-aware penalty on.
     - medium
     - The threshold has an address of its own (``EDGE_THRESHOLD``, 0x010),
       reserved in the base, so a ``PENALTY`` write never touches it.
     - bench ``test=w1c`` (register map); the edge-aware revision's bench
       checks that a ``PENALTY`` write leaves the threshold at 255
   * - S5
     - Two adjacent window-edge rejections toggle the status line 0, 1, 0
       within 12.12 ns, and ``hclk`` misses the pulse in about 39% of
       phases, so the per-frame sticky bit stays 0.
     - medium
     - A per-frame flag in the pixel domain, cleared at the frame start,
       toggles the crossing only when first set. The rule is in the
       specification's Status crossing section.
     - built in the window-edge revision (``eco/window_edge``): the bench of
       revision 2 sends exactly two adjacent rejections at 12 phases of
       ``hclk`` against ``pix_clk`` (case ``window_pair``, run ``test=w1c``),
       and a variant that toggles on every event fails it
   * - S6
     - A pixel reset clears a status toggle at 1, and the toggle's fall and
       the reset reach ``hclk`` through separate synchronizers that can
       resolve an edge apart, so a sticky bit is set for an event that never
       happened.
     - medium
     - The status toggles and their ``hclk`` receivers are reset by
       ``hresetn`` alone, so a pixel reset makes no transition on the
       crossing.
     - bench ``test=pix_reset_odd`` (status stays clear across the reset)

Findings on the derivative
--------------------------

The plan's section on the window-of-8 derivative gave findings D1 to D4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With the base's window base, b = clamp(4 floor(p / 4) - 4, 0, 120),
       an 8-wide window puts the prediction at positions 4 to 7. A plane at
       disparity 43 predicted exactly gets the window 36 to 43 and wins at
       position 7, which the window-edge rule of revision 2 outputs as
       invalid.
     - high
     - At a window of 8, b = clamp(4 floor((p + 2) / 4) - 4, 0, 120), so
       the prediction lands at positions 2 to 5 and ``s_pred_tdata[1]`` is
       read. The base keeps its formula.
     - model tests of both formulas; derivative cases ``place_0`` to
       ``place_3`` (a plane at each value of p mod 4, predicted exactly, no
       pixel invalid by the window-edge rule), ``ends``, ``extremes`` and
       ``span``; bench ``test=places``. With the base's formula forced in,
       the generator stops and ``place_3`` wins at position 7 in all 392
       pixels.
   * - D2
     - The channel sizing counted met2 to met4 tracks. Only met3 (and met1
       where free) cross a channel through a column, so the rule passed
       release 1.0's 62 um channel, which was full and made 13 nets detour.
     - high
     - The bus channel is sized from met3 after the 10% layer adjustment:
       the 75 bus nets and the 72 write nets of the channel on at most half
       the tracks, at least 222 um, 301.54 um on the met5 grid.
     - the floorplan document, section "Derivative of a window of 8";
       ``make check-floorplan`` (bus channel at least 240 um); the global
       route of run w8-3 (``runs/congestion_w8.png``): no overflow, 98 met3
       nets in the west bus channel against 398 usable tracks (release
       1.0: 63 against 81 in its middle channel), and 34 of 859 two-pin
       nets over 1.5 times their half perimeter, against 69 of 1,092 in
       release 1.0's global route (``make detours``, run rel-1d)
   * - D3
     - Spare flip-flops created with all inputs tied read as already
       stitched, and one left out of the chains breaks full scan and the
       floorplan check's count.
     - medium
     - Spare flip-flops have only D tied and are stitched by location like
       every other flip-flop, inside the chain balance.
     - ``make check-floorplan`` after scan in run w8-3: 1415, 1415, 1415,
       1414, 1414 and 118 flip-flops, every scan flip-flop chained; with one
       spare's scan input tied before stitching, scan stitching stops, and
       with one taken out of its chain the check fails (spread 2). The
       gate-level scan flush of the derivative's final netlist in runs
       w8-rel and w8-rel4 (``make signoff-w8``) shifted every bit through each of the
       six chains, spares included, delayed by exactly the chain's length.
   * - D4
     - The plan gave 72,000 cells as the ceiling, but sign-off's size check
       allows 1.5 times the ``cells`` setting, 108,000.
     - medium
     - The setting stays at 72,000, twice the estimate, and the documents
       give the measured count against it.
     - sign-off's size check on the derivative's synthesis: 33,356 logic
       cells (34,018 in all, 7,118 registers) against at most 108,000, with
       the note that the design has 33,356 of the 72,000 cells planned

Found on the derivative's own runs
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The port-register balance of the clock-tree stage hangs late
       registers behind a clock gate on a clone of the gate. Two clones of
       the register block's transfer gate each drove 14 or 15 registers
       directly, and 29 flip-flop clock pins read 0.178 to 0.183 ns of
       slew at tt against the specification's 150 ps. No stage checked
       the limit at tt, so only sign-off saw it (run w8-3s).
     - high
     - The last-violation stage reads the slew at tt at every flip-flop
       clock pin and gives a clock net with a pin over 150 ps one
       ``clkbuf_16`` beside its driver that takes every load. The base
       has no such pin, and its last-violation databases are unchanged
       (run base-fix).
     - sign-off's ``clocks`` check in runs w8-rel and w8-rel4; the stage's own report
       ``fix/clock_slew.txt``, which listed the 29 pins on w8-3's closed
       database and none after the edit
   * - W2
     - The worst-path excerpts (``flow/worst_paths.tcl``) read the SDC
       before the parasitics and never again, so each port budget counted
       from the register nearest the mean clock arrival without wires.
       Hold at ff then read +0.082 ns on the derivative and +0.065 ns on
       the base, against sign-off's +0.098 and +0.101 ns, and the base's
       worst hold path was a scan input that sign-off does not rank worst.
     - low
     - The script reads the SDC again once the SPEF is in, as the closure
       rounds do. The excerpts of the base, ECO 1 and the derivative were
       written again, and ECO 2's (run rel-1e) with the corrected script.
     - the rewritten excerpts in ``runs/paths/``, whose setup and hold
       equal sign-off's figures of each database

Findings on revision 1 of the derivative
----------------------------------------

The plan's section on revision 1 of the derivative, which makes the
window-edge rule switchable in metal from release 1.1's spare cells, gave
findings E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The gate followed the pixel-side copy of ``EDGE_VALID``. Stripes
       fill about 76% of a frame's cycles, so most writes land mid-stripe,
       and the rule then changed from the next pixel while the margin and
       penalties kept their shadows: one stripe on two register states.
     - high
     - The gate reads the shadow of ``EDGE_VALID``, loaded with the other
       shadows at the first beat of input row 4.
     - bench cases that write the edge rule mid-stripe, 0 to 1 and 1 to 0,
       and expect the change from the next stripe on (named in the test
       plan)
   * - E2
     - A driver for 1.1 that writes ``UNIQUENESS`` unmasked (0x000001FF or
       0xFFFFFFFF) would set a bit placed in that word and turn edge
       winners valid on the revision.
     - medium
     - ``EDGE_VALID`` is bit 0 of a word of its own, ``EDGE_RULE`` at
       0x014, which 1.1 ignores on writes and reads as 0.
     - bench cases that write ``UNIQUENESS`` with every upper bit set and
       expect revision 2's rule, and that access 0x014 at other sizes
   * - E3
     - After a lone pixel reset the first transfer lands 64 to 96 ns after
       the release, and a stripe can start sooner.
     - no fault
     - None. The shadows load at the first beat of input row 4, at least
       192 cycles after a stripe start, and the transfer takes at most 6
       ``hclk`` and 9 ``pix_clk`` cycles. The new bit follows the same
       scheme.
     - bench case with ``EDGE_VALID`` = 1, a lone ``pix_rst_n`` and a
       stripe start in the first cycle after the release, expecting the
       base's rule on that stripe
   * - E4
     - Spare instances renamed to the RTL's names read as cells removed and
       added in a frozen check by name. Kept names leave the crossing rule,
       written against register names, without the new transfer bit.
     - medium
     - Spare instances keep their names, and equivalence pairs the renamed
       registers. The new nets take the RTL registers' names, and the
       crossing rule names the new transfer bit by its output net.
     - the early equivalence, frozen and crossings run on a first cut of
       the metal change (run w8e1-cut)
   * - E5
     - ``make signoff-w8`` rebuilds the start database from an empty
       folder. Another tool version or thread count could legalize one cell
       a site away, and the frozen check would then compare the change with
       a base that is not release 1.1's, every check passing.
     - high
     - Release 1.1's placed cells and final DEF get a committed digest,
       and the metal-change stage stops when the rebuilt start database
       differs from it. The tool versions and thread counts that built 1.1
       are recorded (Runs, "Release check of 1.1 (run w8-relc)").
     - the start-database digest check of the metal-change stage, seen to
       stop on a copy with one cell moved (run w8e1-digest)

Found on revision 1's own runs
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The first RTL cut loaded the shadow of ``EDGE_VALID`` from the taken
       bit, which resets synchronously. A lone ``hresetn`` that fell in the
       ``pix_clk`` cycle before a row-4 load gave that stripe the reset
       penalties and margin with the old ``EDGE_VALID`` = 1: 35 of 336
       beats wrong on each of two stripes (bench run rev_bench1).
     - high
     - The shadow loads ``taken_edge_valid & crossing_pix_rst_n``, one
       more spare NAND2 and inverter.
     - the bench's ``h_reset_even`` run, which sweeps the fall of
       ``hresetn`` around the row-4 load and six releases before it
   * - V2
     - Long new nets ended at small inputs (a multiplexer's data pin, a
       flip-flop's D) and broke the met2 and met3 side-area antenna rule,
       up to a ratio of 1479 against 400 (trial w8e1-t1). A diode would be
       a new cell, and the router's jumper insertion rerouted two nets that
       the change did not touch and broke the rule on them (w8e1-t2).
     - medium
     - The long new nets route on met3 and met4, taps join the nearest net
       of their buffer tree, and an input still at fault gets a receiver of
       two spare inverting gates next to it.
     - the stage's own antenna count and sign-off's antenna check
   * - V3
     - Shift mode times ``hclk`` and ``pix_clk`` as one clock. The
       transfer bit's D path into ``taken_edge_valid``, which carries no
       data while scan is enabled, missed hold by 0.401 ns at ff, since the
       ``pix_clk`` tree is about 1 ns longer there (first cut, w8e1-cut).
     - medium
     - A spare inverter and NOR2 cut the path while ``scan_en`` is 1 and
       pass the bit in functional and capture modes. A first fix, a chain
       of six spare gates with long hops, met hold (+0.087 ns) but broke the
       slew limit at ss (run w8e1-a).
     - sign-off's hold check in the shift mode, and equivalence with
       ``scan_en`` = 0
   * - V4
     - Long new nets driven by weak cells (the spare ``sdfxtp_1``, the
       decode's ``nor2_2``, the ``o21ai_0`` of the pending request) broke
       the 0.75 ns slew limit at 23 pins, up to 1.223 ns at ss (run
       w8e1-a).
     - medium
     - Spare buffers drive the flip-flops' long branches, a spare
       multiplexer tied high takes the pending request on a small input,
       and the low address term is formed from the port buffers.
     - sign-off's electrical check

Found after release 1.2
-----------------------

These were found in the RTL and flow of all released revisions after
release 1.2. Each is mended in the base, both revisions, the derivative and
its revision 1, and each test fails on the RTL or flow before the mend.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A stripe aborted before its input row 2 (a line-length error in
       line 0 or 1, or a stripe start that carries ``s_pix_tlast``), a
       legal stripe of 1 or 2 lines, or a row 0 that arrived after the next
       stripe start left its block row 0 in the slot, since a stripe start
       kept any row 0 and cleared the late record. The next stripe, and
       every later one until a pixel reset, ran on the rows of the stripe
       before, with no flag.
     - high
     - The intake counts stripe starts on both streams (every pixel stripe
       start, the one with ``s_pix_tlast`` included, and every
       ``s_pred_tuser`` beat), so a stripe start keeps only the next
       stripe's row 0, and the rows of a stripe that has ended are
       discarded with their beats still to come. The DMA sends ceil(Y / 8)
       block rows for every stripe.
     - ``test=errors`` (``+test=stripe_rows`` alone): each line-length
       error in lines 0 and 1, the ``s_pix_tlast`` start, stripes of 1 and
       2 lines, a late row 0, eight stripes ahead of the DMA and a 9-line
       stripe with two rows, each followed by clean stripes checked beat by
       beat on every revision
   * - X2
     - Two status events of one kind on adjacent ``pix_clk`` edges (beats
       65 and 66 of a 66-beat block row, two ``s_pred_tuser`` beats over
       partial rows, two stripe starts that carry ``s_pix_tlast``) toggled
       the status bit twice within 12.12 ns, and ``hclk`` missed the pulse:
       the bit was set in 11 to 15 of 20 tries at random clock phases.
     - medium
     - The pixel side holds events as pending bits and sends them as a
       held status word under a two-phase request and acknowledge, so no
       event of any bit is lost whatever the clock ratio.
     - bench ``test=w1c``, the status-pair block (six inputs, 20 tries
       each, ``STATUS`` read 20 ``hclk`` cycles later): 20 of 20 on every
       revision
   * - X3
     - With ``EDGE_THRESHOLD`` = 49 and P2 = 43, pixel (2, 5) of a textured
       33-column stripe whose first-column steps exceed 49 was output with
       confidence 57, from P2 = 43 on its up and upper-right paths, where
       the rule halves P2 wherever the step to the left neighbor exceeds
       the threshold (confidence 44).
     - high
     - P2 is halved on the edge flag alone in every column. The step at
       x = 2 is formed from column 1 of the same line.
     - case ``edge_first`` in ``test=limits`` of both revisions, the
       derivative and its revision 1
   * - X4
     - The views and the closure stage read the shift SDC over the
       functional one in one session, and ``read_sdc`` adds to what is
       loaded, so the hand-off ``balaton_sgm_shift.sdc`` held the functional
       mode's ``set_max_delay`` and ``set_false_path -hold`` between the
       clocks, and closure measured shift hold without the checks between
       them.
     - medium
     - Each mode's SDC is written in a session of its own and compared
       with the mode read alone in another session (``flow/sdc_compare.tcl``),
       and closure measures shift in a session of its own
       (``flow/measure.tcl``).
     - the views stage's comparison, seen to stop on a shift SDC written
       after the functional one (run sdc-bad)
   * - X5
     - The synthesis size guard multiplied the limits file's cell bar
       (72,000, twice the plan) by 1.5 and stopped only above 108,000 logic
       cells.
     - low
     - The guard is 1.5 times the plan, half the bar, 54,000 logic cells.
     - the synthesis stage, seen to stop with a bar of 60,000 (run synth-guard)

Found on the new layouts' runs
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - Scan stitching made a line-buffer read register the head of the
       derivative's chain 0, so ``scan_in[0]`` made it a port register, and
       its leaf hangs under the delay buffer of the SRAM's clock: 0.555 ns
       after the mean arrival of ``pix_clk``'s port registers at ss,
       against 0.5 ns (first sign-off of run rep-w8).
     - medium
     - A stage after the last-violation passes (``flow/port_skew.tcl``)
       moves the clock pin of a port register more than 80% of its limit
       from the mean to the nearest ungated leaf whose registers arrive
       closest to the mean, and routes both nets again.
     - sign-off's clock check (0.368 ns after the move)
   * - Y2
     - An ``o21ai_1`` abutting an ``and2_0`` left their nitride poly cuts
       0.16 um apart, under the 0.27 um of rule ``npc.2``, which asks that
       such shapes be merged (first sign-off of run rep-base).
     - medium
     - The GDS writer merges every NPC gap under 0.27 um with a box in the
       top cell.
     - sign-off's DRC with the kit's deck; the writer's count of merged
       gaps
   * - Y3
     - The ECO netlist patch took ``GATE_clone_N`` for a clone of
       ``GATE`` but not ``GATE_clone_N_port_clone_M``, so the derivative's
       winner registers seemed to change their clock and the revision's
       first ECO round stopped.
     - low
     - Every clone suffix is stripped to find the gate of the patched
       netlist.
     - the ECO round of the derivative's revision 1 (run rep-w8e1)
   * - Y4
     - The derivative's revision 1 by ECO (run rep-w8e1) hung its two new
       ``pix_clk`` flip-flops on ``clknet_5_26__leaf_net37`` and
       ``clknet_5_30__leaf_net37``, nets of the tree that drive the tree
       stage's branch buffers, about 200 um away. Their clock pins broke
       150 ps at tt, the last-violation stage put a buffer at each net's
       driver that took all its loads, and sign-off's frozen clock tree
       failed on 33 changed connections; one new pin stayed at 228 ps.
     - medium
     - The ECO moves a new flip-flop to the middle of the flip-flops of a
       leaf net whose loads are all flip-flop clock pins (diodes aside),
       and falls back to any net with a flip-flop load only where a branch
       has none.
     - sign-off's frozen and clock checks of the revision (run rep-w8e1b:
       clock slew 140 ps, frozen passed, 3 cells moved)
   * - Y5
     - ECO 2 on the new base (run rep-eco2) legalized its new cells beside
       the register block's status logic, as the plan asks: 7 gates, 2
       flip-flops, 2 repair buffers and 10 antenna diodes went into one
       50 um bin, which rose from 69% to 75% of cell area. ECO 1 had
       already put 10 hold buffers there (64.6% in the base). The floorplan
       check holds every bin that holds the aggregator's, winner's or
       register block's flip-flops to 70% on every final database, and
       failed there.
     - medium
     - Before legalizing, every ECO counts each bin's cell area as the
       check does and moves a new cell, the patch's own or a repair
       buffer, whose bin would pass 65% to the nearest bin with room,
       leaving 5 points for antenna diodes. A trial that moved only the
       patch's own cells at their first placement (run y5-trial) left the
       bin at 71.7%.
     - the floorplan check on every final database: the densest bin at
       67% after ECO 1, 68% after ECO 2 and 66% in the derivative's
       revision 1 (runs rel16 and rel16w2)

Found on the repaired revisions
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - Revision 2 put the frame's first edge winner on the status word of
       the base events as bit 3, and a word starts only after the last
       one's acknowledge has returned. An edge winner taken while a line
       error's word was in flight set ``WINDOW_EDGE`` up to 2 ``pix_clk``
       and 8 ``hclk`` cycles after its output beat, against 4 ``hclk``
       cycles, so a driver that reads and clears the bit once a frame
       could give a frame's edge winner to the next one. With a stripe
       start g cycles after column 4 of input row 4, a read 5 ``hclk``
       cycles after the output beat saw the bit in 1 of 6 tries for g = 5
       and none for g = 6 and 7, on revision 2, the derivative and its
       revision 1.
     - medium
     - The edge winner changes a toggle of its own, synchronized to
       ``hclk`` apart from the word; the per-frame flag changes it at most
       once a frame. The base events keep the word.
     - bench ``test=w1c``, tries of ``narrow`` behind a line error (g = 0
       to 8, six tries each): 6 of 6 for every g on all three designs
