Balaton-SGM specification
=========================

Balaton-SGM is the semi-global matching engine of a forward-camera SoC. It
takes rectified left and right luma, one pixel pair per ``pix_clk`` cycle, in
vertical stripes of up to 512 columns, and returns a disparity, an invalid flag
and a confidence for every pixel whose 5x5 census window lies inside the
stripe. Each pixel searches a window of ``DISPARITIES`` = 12 disparities,
placed in steps of 4 within 0 to 127 by a prediction for its 8x8 block. Costs
are aggregated along four paths (left, upper-left, up and upper-right) and the
lowest sum wins, subject to a uniqueness check. The block is one flat level,
``balaton_sgm``, on sky130hd, with ``pix_clk`` at 82.5 MHz and the register
slave on ``hclk`` at 50 MHz.

The ports, stream formats and registers are given in the interface
specification. This document gives the function, the timing at the streams,
the resets, the floorplan and the clocking.

Context
-------

The SoC has two 1280x960 sensors at 30 fps. A stripe reader feeds the engine
four overlapping stripes per frame, and a DMA feeds the predictions of each
stripe's 8x8 blocks. A frame's four stripes take 4 x 960 x 544 = 2.09 million
cycles of the 2.75 million that a frame period holds at 82.5 MHz.

Function
--------

Stripe geometry
~~~~~~~~~~~~~~~

A stripe is a sequence of lines. Its first beat carries ``s_pix_tuser[0]``,
and each line ends with ``s_pix_tlast``. Columns x and rows y count from 0 at
the stripe's first beat. The width X of the stripe is set by its first line
and must lie within 16 to 512. The height Y is open: the stripe ends at the
next stripe start.

Pixel (x, y) is an output pixel when 2 <= x <= X-3 and y >= 2. Its census
window is complete at input beat (x+2, y+2), the completing beat, so the
output stripe is (X-4) columns wide and rows 2 to Y-3 are output.

Census and cost
~~~~~~~~~~~~~~~

The census code of a pixel is 24 bits, one for each pixel of its 5x5
neighborhood other than the center, in raster order from the upper left (bit
0) to the lower right (bit 23), skipping the center. A bit is 1 when the
neighbor's luma is less than the center's. Codes are formed for both images
at every pixel with 2 <= x <= X-3 and y >= 2, and the right codes of the last
128 columns of the line are kept.

The cost of output pixel (x, y) at disparity d is the Hamming distance between
the left code at (x, y) and the right code at (x-d, y), 0 to 24. Where x - d <
2 the right pixel has no code, and the cost is 24.

Window placement
~~~~~~~~~~~~~~~~

A prediction p (0 to 255) for a block gives the window base

    b = min(max(4 * floor(p / 4) - 4, 0), BMAX)

where BMAX is 128 - ``DISPARITIES`` rounded down to a multiple of 4 (116 for
12 positions). Output pixel (x, y) uses the base of block (floor(x / 8),
floor(y / 8)). Its window holds the disparities b to b + ``DISPARITIES`` - 1,
and position i of the window is disparity b + i.

A block row whose predictions did not arrive in time is invalid. Its pixels
use base 0 and are output with the invalid flag set. A block column beyond
the last prediction of its block row (a row cut short by an early
``s_pred_tlast``) also uses base 0, and the row stays valid.

Path recursion
~~~~~~~~~~~~~~

Each of the four paths r keeps a cost L_r(x, y, i) for every window position,
0 to 127. The neighbor of the left path is (x-1, y), of the upper-left path
(x-1, y-1), of the up path (x, y-1) and of the upper-right path (x+1, y-1).

A neighbor's window is realigned to the pixel's own: with neighbor base b' and
own base b, own position i corresponds to neighbor position j = i - (b' - b). Position i is present in the neighbor
when 0 <= j < ``DISPARITIES``. With C(i) the pixel's cost, m the minimum of
L' over all positions of the neighbor's window, and P1 and P2 the penalties:

- where j is absent, T(i) = m + P2;
- where j is present, T(i) is the minimum of L'(j), L'(j-1) + P1 if j-1 is
  present, L'(j+1) + P1 if j+1 is present, and m + P2;

and L(i) = C(i) + T(i) - m. Because T(i) - m lies within 0 to P2 and P2 is at
most 103, L(i) lies within 0 to 127.

A path starts afresh, with L(i) = C(i), where its neighbor is not an output
pixel. The three upper paths also start afresh where the neighbor's block row
is invalid. The left path's neighbor is in the pixel's own block row, so it
runs on inside an invalid row.

.. list-table::
   :header-rows: 1

   * - Path
     - Starts afresh at
   * - left
     - x = 2
   * - upper-left
     - x = 2, y = 2, or neighbor row invalid
   * - up
     - y = 2, or neighbor row invalid
   * - upper-right
     - x = X-3, y = 2, or neighbor row invalid

Winner
~~~~~~

The sum S(i) of the four path costs (0 to 508) is formed at each position. The
winner i* is the position of the lowest sum, the lowest such position where
several are equal. S2 is the lowest sum at the positions with |i - i*| >= 2.
The outputs are:

- disparity: b + i*;
- confidence: min(S2 - S(i*), 255);
- invalid: the block row is invalid, or the confidence is less than the
  uniqueness margin U.

Configuration
~~~~~~~~~~~~~

P1, P2 and U are written on the register slave and reach the pixel domain by
the configuration transfer (below). The pixel domain loads its shadow copies
at the first beat of input row 4 of each stripe, which comes before the
stripe's first output pixel, and uses them for the whole stripe. A register
write during a stripe takes effect at the next stripe.

Stream timing
-------------

Beats may arrive with gaps inside a line. Every register that holds state
advances only on a beat, so a gap changes nothing but the output timing. An
output beat follows its completing beat by exactly LAT = 11 cycles: if the
completing beat is sampled at ``pix_clk`` edge n, the output beat is sampled at
edge n + 11. The output beat of pixel (x, y) carries ``m_dsp_tlast`` when x =
X-3, ``m_dsp_tuser[0]`` at (2, 2), and ``m_dsp_tuser[1]`` at (2, 2) of a
stripe whose first beat carried ``s_pix_tuser[1]``.

Each line must be followed by at least 32 idle cycles, and a line is at most
512 columns. The engine then holds one pixel per clock: a 512-column line and
its 32 idle cycles give 508 output beats in 544 cycles. The post-filter
derives its line timing from the constant latency.

The prediction stream carries ceil(X / 8) beats for each block row, the last
with ``s_pred_tlast``, and its first beat of a stripe carries
``s_pred_tuser``. The DMA sends ceil(Y / 8) block rows for every stripe of Y
lines, one for each row of 8x8 blocks, also for a stripe of 1 or 2 lines and
for one that is aborted, a stripe start that carries ``s_pix_tlast``
included. The predictions of block row k must be complete before the
stripe's input row 8k + 2 starts.

Block-row intake
~~~~~~~~~~~~~~~~

The predictor holds three block rows of bases: the previous and current rows
in use, and a next slot that fills from the stream. ``s_pred_tready`` is high
while the next slot is not complete and the pixel domain is out of reset.

A stripe's block rows are used by that stripe alone, and the rows of a stripe
that has ended are discarded. To tell them apart, the intake counts the
stripes that have begun on each stream: every pixel stripe start, the one
that carries ``s_pix_tlast`` included, and every ``s_pred_tuser`` beat that
begins a row 0 (rule 1). The prediction stream's count less the pixel
stream's is the lead. It is +1 while the next slot holds the next stripe's
row 0, 0 while the stream carries the running stripe's rows, and negative
while it carries the rows of a stripe that has ended. The lead is kept in 4
bits and must not fall below -8, so at most 8 stripes may start whose row 0
the DMA has not begun. ``pix_rst_n`` sets it to 0.

An accepted beat is handled in this order:

1. A beat with ``s_pred_tuser`` begins a stripe's row 0 and adds one to the
   lead. Where the lead is then still negative, the row belongs to a stripe
   that has ended: the beat is discarded, and the intake goes on waiting for
   a row 0 (rule 2). Where row 0 is
   recorded as late (below), the beat clears the record, ends the wait for a
   row 0 and is discarded under rule 3 as the first beat of the late row.
   Otherwise it starts block row 0 in the next slot and clears the count of
   late rows. A partial block row that it replaces is a prediction error. If
   that row is a row 0, the beat restarts it for the same stripe and leaves
   the lead as it was.
2. While the intake waits for a row 0, other beats are discarded.
3. While late rows are counted, beats are discarded, and each
   ``s_pred_tlast`` takes one from the count.
4. Otherwise the beat is stored at the next block column. A 65th beat in a
   block row is discarded and is a prediction error. ``s_pred_tlast`` completes
   the slot.

At the first beat of input row 8k + 2 the rows move on: current becomes
previous, and a complete next slot becomes current. If the slot is not
complete, or holds a stripe's row 0 where k > 0, the block row is an underrun:
it is marked invalid and a prediction underrun is recorded. The slot is
emptied, dropping any beats of the row that it already holds, and the beats
of that row that are still to come are counted as late and discarded through
their ``s_pred_tlast``. Where k > 0, a slot that holds a stripe's row 0 is kept instead,
and nothing is counted as late. The count of late rows holds up
to 7.

When the move-on at input row 2 (k = 0) is an underrun and the slot holds no
beat of the stripe's row 0, the intake also records that row 0 is late. The
late row then begins with ``s_pred_tuser``, and the record keeps that beat
from starting a new row 0, so the row is discarded like any other late row
and the later rows of the stripe are taken as usual. Where the slot held part of row 0, its remaining
beats carry no ``s_pred_tuser`` and are discarded through their
``s_pred_tlast`` without a record.

At a pixel stripe start the lead falls by one, and the late count and the
record of a late row 0 are cleared. A next slot that holds the next stripe's
row 0 (complete or filling, at a lead of +1) is kept for the stripe that
starts. Any other slot belongs to the stripe that has ended: it is emptied,
and the intake waits for a row 0. The beats still to come for the ended
stripe are then discarded under rules 1 and 2. This covers a stripe that was
aborted, a block row that never moved on because its stripe ended first (the
row of a stripe of 1 or 2 lines, or the last row of a stripe of 8m + 1 or
8m + 2 lines), and a row 0 that comes after the next stripe start.

Line-length errors
~~~~~~~~~~~~~~~~~~

These beats are line-length errors:

- in the first line, ``s_pix_tlast`` before column 15, or column 511 without
  ``s_pix_tlast``;
- in a later line, ``s_pix_tlast`` at a column other than X-1, or column X-1
  without ``s_pix_tlast``;
- a stripe start while a line is in progress (the error belongs to the old
  stripe);
- a stripe-start beat that also carries ``s_pix_tlast``, which is an error of
  the new stripe.

On a line-length error the stripe is aborted: the error is recorded, and the
beat and every beat up to the next stripe start are dropped, except that a
stripe start is taken as usual. Output beats whose completing beats came
before the error are still sent, so the output line in progress ends without
``m_dsp_tlast``.

An aborted stripe is still a stripe for the prediction intake, and so is a
stripe-start beat that carries ``s_pix_tlast``, although that beat is
dropped. The DMA sends the stripe's block rows as usual, and the intake
discards them.

Clocks and resets
-----------------

``pix_clk`` clocks the whole pixel domain. ``hclk`` clocks the AHB-Lite slave
and the ``hclk`` side of the crossings. The two are asynchronous.

``hresetn`` is the AHB bus reset. It is asserted asynchronously and released
synchronously to ``hclk`` by the system, so the slave uses it directly and its
release is timed as recovery and removal. A transfer whose address phase is in
the first ``hclk`` cycle after the release is taken.

``pix_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. The pixel domain leaves reset at the second ``pix_clk`` edge
after ``pix_rst_n`` rises. Until then beats are dropped, ``s_pred_tready`` is
low and no output beat is sent. Processing resumes at the first beat with
``s_pix_tuser[0]`` that is sampled after the release, and the intake discards
prediction beats until one with ``s_pred_tuser``. The reset sets the
intake's lead to 0, so the DMA must stop while ``pix_rst_n`` is low and
restart at the first block of the stripe at which pixels resume. The predictions of a stripe that the DMA had sent ahead are
otherwise used for the wrong stripe, and the engine cannot detect it.

Each reset is also synchronized into the other domain, through a two-stage
synchronizer that asserts asynchronously. In test mode the synchronizers are
bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Minimum length
   * - ``hresetn``
     - registers, status bits, the configuration crossing on both sides, the status crossing on both sides
     - 4 ``hclk`` and 4 ``pix_clk`` cycles
   * - ``pix_rst_n``
     - pixel pipeline, intake, shadows, the configuration crossing on both sides
     - 4 ``hclk`` and 4 ``pix_clk`` cycles

Both minimum lengths are 80 ns at the nominal clocks. Both clocks must run
during a reset. The minimum length covers the
synchronization of the reset into both domains, so that every crossing flip-flop
sees it.

Both sides of the status crossing are reset by ``hresetn`` alone. A pixel
reset then makes no transition on the status request, which would otherwise
read as a status word and set bits that no event raised, and events that the
pixel side holds are still recorded.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The ``hclk`` side copies every configuration field into a transfer register
and raises a request. The pixel side takes the copy when it sees the
synchronized request and raises the acknowledge. The ``hclk`` side holds the
transfer register until the acknowledge returns, drops the request, and waits
for the acknowledge to fall. A write that came during the transfer starts
another one. After either reset ends, the ``hclk`` side starts one full
transfer, so the pixel side never runs a stripe on values that differ from
the registers. Both sides of the crossing are held in reset while either
domain is in reset.

Each of the four handshake steps takes at most 3 cycles of the receiving
clock, so a transfer takes at most 6 ``hclk`` and 6 ``pix_clk`` cycles
(192.7 ns). From the end of a write's data phase to the pixel side's copy it
takes 1 ``hclk`` and 3 ``pix_clk`` cycles with the crossing idle, and at most
6 ``hclk`` and 9 ``pix_clk`` cycles (229.1 ns) behind a transfer in flight.
The shadows load at the edge after the first beat of input row 4. The first
output pixel of a stripe needs the shadows at input
row 4, at least 4 x (16 + 32) = 192 cycles (2.3 us) after the stripe start,
so a stripe that starts right after a reset still runs on the registers'
values.

Status crossing
~~~~~~~~~~~~~~~

Status events cross to ``hclk`` as a word with one bit for each ``STATUS``
bit, under a request and acknowledge that change once for each word
(``status_req`` and ``status_ack``). The pixel side keeps each event as a
pending bit until a word carries it. When the last word has been
acknowledged, the first pending bit or event loads the word with every
pending bit and event of that cycle, clears them and changes the request.
The ``hclk`` side synchronizes the request through two stages. At the edge
after the synchronized request changes, it ORs the word into the sticky bits
and changes the acknowledge, which returns through two stages. The word is
held from the change of the request until the acknowledge returns, and
events that come meanwhile wait as pending bits for the next word. No event is therefore
lost, whatever the spacing of the events and the phase of the clocks, and
several events of one bit between two words set it once. An event and a
clearing write in the same ``hclk`` cycle leave the bit set.

A base event sets its bit at most 5 ``pix_clk`` and 8 ``hclk`` cycles after
the beat that raises it, and at most 2 ``pix_clk`` and 4 ``hclk`` cycles
when no word is in flight. The crossing takes a line error one ``pix_clk``
edge after its beat and an underrun or a prediction error two edges after
it. A change passes a synchronizer within three cycles of its clock, one of
them for the first stage to resolve, and acts at the next edge, so an idle
crossing sets the bit within 4 ``hclk`` cycles of taking the event. A word
that is in flight when the event is taken was loaded at least one
``pix_clk`` edge earlier. Its acknowledge changes within 4 ``hclk`` cycles
of that load, and the next word starts within 4 ``pix_clk`` cycles of that
change, at most 4 ``hclk`` and 3 ``pix_clk`` cycles after the event is
taken. That word sets the bit within 4 more ``hclk`` cycles.

The pixel side of the crossing leaves ``hresetn`` at the second ``pix_clk``
edge after its rise, so an event that the crossing takes while ``hresetn``
is low or at one of the first two edges after the rise is lost. A line
error from a beat sampled at the first ``pix_clk`` edge after the rise is
lost, and from the second edge on it is recorded. An underrun or a
prediction error from a beat sampled at any edge after the rise is
recorded.

Test
----

Full scan in six chains is stitched by location after placement. Chains 0 to
4 hold the ``pix_clk`` flip-flops, balanced within one flip-flop, and chain 5
holds the ``hclk`` flip-flops. No chain ends on a synchronizer's first stage.
``scan_en`` selects shift and ``test_mode`` bypasses the reset synchronizers.
Clock gates are ``sky130_fd_sc_hd__sdlclkp`` with SCE tied to ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``pix_clk`` 12.12 ns, ``hclk`` 20.0 ns
   * - ``shift``
     - 1
     - 1
     - both 40.0 ns

Pipeline
--------

The pipeline has no stall. A beat sampled at edge n moves one stage an edge,
and the register of stage k is loaded at edge n + k. Stage 0 is the input
register and stage 10 the output register, so the output beat is sampled at
edge n + 11. Each stage's registers are clocked through a clock gate enabled
by the previous stage's valid, so state advances only on a beat.

.. list-table::
   :header-rows: 1

   * - Stage
     - Loaded at edge
     - Contents
   * - 0
     - n
     - input register; the line-buffer read port latches the beat's column
       at the same edge (the column counter gives it a cycle ahead)
   * - 1
     - n + 1
     - line-buffer read data, captured next to the macro; the pixel, delayed
   * - 2
     - n + 2
     - 5x5 windows of both images; the line buffer writes the column
   * - 3
     - n + 3
     - census codes; the cost store latches the read of column x + 1 of the
       previous row
   * - 4
     - n + 4
     - census register shift; first level of the tap select; cost-store data
       captured in the channel
   * - 5
     - n + 5
     - second level of the tap select; previous-row words carried to the
       aggregator; window bases and neighbor offsets
   * - 6
     - n + 6
     - Hamming costs; realigned upper neighbors and their minimum
   * - 7
     - n + 7
     - path recursions
   * - 8
     - n + 8
     - path sum; write-back of the three upper paths' costs
   * - 9
     - n + 9
     - lowest sum and second lowest outside +-1
   * - 10
     - n + 10
     - uniqueness, confidence, output register

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Stream input
     - ``sgm_stream_in``
     - beat capture, column and row counters, line-length check, stripe
       abort, shadow load strobe
   * - Line buffers
     - ``sgm_line_buffer``
     - two macros, four lines of each image, 5-pixel columns
   * - Census
     - ``sgm_census``
     - 5x5 windows and 24-bit codes of both images
   * - Census register
     - ``sgm_code_shift``
     - 128 right codes, ``DISPARITIES`` taps at the window
   * - Cost
     - ``sgm_cost``
     - Hamming costs, 5 bits each, 24 left of the stripe
   * - Window predictor
     - ``sgm_window_predictor``
     - prediction intake, bases of three block rows, neighbor offsets
   * - Aggregator
     - ``sgm_aggregator``, ``sgm_path``
     - four path recursions with realignment
   * - Cost store
     - ``sgm_cost_store``
     - eight macros, previous-row read-ahead and write-back
   * - Winner
     - ``sgm_winner``
     - path sum, lowest cost, uniqueness, confidence, output register
   * - Registers
     - ``sgm_regs``
     - AHB-Lite slave, configuration, status, crossings, shadows

The front end (stream input to cost, and the predictor) hands the aggregator
these signals, each registered at its stage:

.. list-table::
   :header-rows: 1

   * - Signal
     - Stage
     - Meaning
   * - ``s2_valid``
     - 2
     - a beat of the stripe is at stage 2
   * - ``s2_out``
     - 2
     - the beat completes an output pixel (column >= 4, row >= 4)
   * - ``s2_col[8:0]``
     - 2
     - the output pixel's column x (beat column - 2)
   * - ``s2_first_col``, ``s2_last_col``, ``s2_first_row``
     - 2
     - x = 2, x = X-3 (the beat's ``tlast``), y = 2
   * - ``s2_tuser[1:0]``
     - 2
     - the output beat's ``tuser``
   * - ``s5_base[4:0]``
     - 5
     - own base / 4 (0 in an invalid block row)
   * - ``s5_row_valid``, ``s5_up_valid``
     - 5
     - own block row valid; block row of row y-1 valid
   * - ``s5_shift_left``, ``s5_shift_ul``, ``s5_shift_u``, ``s5_shift_ur``
     - 5
     - (b' - b) / 4 for each neighbor, 3 bits signed, saturated at
       +-``SHIFT_NONE`` (no overlap)
   * - ``s6_cost[DISPARITIES*5-1:0]``
     - 6
     - cost of position i in bits [5i+4:5i]

Memories
~~~~~~~~

All ten macros are ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind
``sgm_sram_512x32``, addressed by column. Port 0 writes and port 1 reads. The
read data comes after the falling edge and is captured at the next rising
edge by flip-flops in the wrapper, with no logic ahead of them.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Word at column x
     - Read
     - Write
   * - line buffer
     - 2 (left, right)
     - four rows of one image, 4 x 8 bits
     - the column counter's column, latched at the beat's own edge
     - the beat's column at stage 2, from the captured rows and the delayed
       pixel
   * - cost store
     - ``STORE_MACROS`` (8 at 12 positions)
     - UL, U and UR costs of the window, 36 x 7 = 252 bits
     - column x + 1 of the previous row, latched at stage 3
     - column x of this row from the write-back registers loaded at stage 8;
       the macro latches it at edge n + 9

No address is read and written in one cycle. With a line's 32 idle cycles
this follows from the column order. A stripe start inside a line skips them,
so a line-buffer write that meets the read port's column is skipped, and a
cost-store read of the column being written is dropped. Neither word is read
again by the stripe that was cut.

Within one cycle a pixel event (a move-on of the block rows or a stripe start,
from a beat sampled at edge n) is applied before a prediction beat taken at
the same edge n.

Main sizes and margins
----------------------

Latency
~~~~~~~

The completing beat needs one stage for its input register, one for the
line-buffer read, one for the window, one for the census, two for the tap
select, one for the costs, one for the recursion, one for the sum, one for
the minimum search and one for the output register. That is 11 registers,
so LAT = 11 against the limit of 12. The spare cycle is kept for a later
revision and must not be spent by the base.

Loop budget
~~~~~~~~~~~

The left-path recursion must finish in one ``pix_clk`` period from its own
register. At ss_100C_1v60, 12.12 ns less the 0.364 ns setup uncertainty and
about 0.47 ns of setup leaves 11.29 ns, and the 5% late derate turns that
into 10.75 ns of library delay for the register's clock-to-output and the
logic. The L register drives about ten loads, so its clock-to-output is near
0.95 ns, which leaves 9.8 ns for the logic. Widths of 11 and 12 have the same
minimum depth, so the only timing fallback is ``DISPARITIES`` = 8, decided
before RTL freeze.

Outline
~~~~~~~

The ten macros take 10 x 683.1 x 416.54 um = 2.845 mm2. With about
0.52 mm2 of standard cells after buffering, the clock tree and taps, 44%
utilization needs a core of 3.37 / 0.44 = 7.65 mm2. A column of four macros
with 60 um between them and 40 um at the core's north and south edges is
4 x 416.54 + 3 x 60 + 2 x 40 = 1,926 um tall, so the core is about 1,940 um
tall and 3,950 um wide. The outline is fixed at RTL freeze from the measured
cell area.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ac7a55f ("Discard a block row 0 that arrives
entirely late"), with ``DISPARITIES`` = 12. The sign-off
reports of the first full pass (runs route-2 and close-1) called for no RTL
change: the setup misses that remained are in the path recursions and were
met by synthesis and repair, not by the design. From here an RTL change
needs a reason from a report, a review finding or a failing test, given in
its commit message.

Measured on the database of close-1, the standard cells (70,489, with clock
delay cells, repair buffers and antenna diodes) take 603,190 um2, the taps
75,651 um2 and the macros 2,845,385 um2: 3.524 mm2, or 46.1% of the core of
3,954.62 x 1,933.92 um in which the block was built. At 44% the core would
be 8.010 mm2, 4,141.6 um wide at the same height of 1,933.92 um, and the
die, with the same margins, about 4,161.9 x 1,955.7 um. The block is built
on that outline from run place-6 on: a core of 4,141.84 x 1,933.92 um (9004
sites) in a die of 4,162.08 x 1,955.68 um.

Each macro column is 710 um wide: the 683.1 um macro with a halo of about
13 um on each side. The write channels carry the write controls of both
macros beside them, about 120 nets, and the 60 um inner channels are sized
for that.

Revision 1: edge-aware penalty
------------------------------

Revision 1 (``balaton_sgm_eco1``) lowers the large penalty where the left
image has a strong step, which is where a depth edge is likely and a jump in
disparity should cost less. It is built as an ECO on the frozen base, and you
enable it with the threshold register ``EDGE_THRESHOLD``. The reset value 255
disables it, and the outputs are then those of the base. The feature awaits
the customer's validation on their drive logs, so a driver must leave the
threshold at 255 until then.

Rule
~~~~

For output pixel (x, y) the step is the absolute difference of the left luma
of the pixel and of its left neighbor:

    s = abs(l(x, y) - l(x-1, y))

With the threshold T, the large penalty of the pixel is

    P2' = floor(P2 / 2)   where s > T
    P2' = P2              otherwise

P2' takes the place of P2 in the recursion of all four paths at that pixel,
both in the term m + P2 and at positions that the neighbor lacks. P1 and the
cost are not changed. For example, with T = 48 and P2 = 51, a pixel with
s = 60 gets P2' = 25 and a pixel with s = 48 keeps 51.

The comparison is strict, so T = 255 never halves and T = 0 halves at every
step other than 0. The rule holds in the first output column (x = 2) as
everywhere else. The step there is taken to column 1, which is not an output
pixel but has a left luma, and P2' enters the up and upper-right paths of the
pixel, since its left and upper-left paths start afresh.

The write clamp keeps P1 <= P2, but P1 may exceed P2'. No clamp is applied
to P1 at a halved pixel, and none is needed. Where P1 > P2', a P1 term
L'(j-1) + P1 or L'(j+1) + P1 is at least m + P1, which is more than
m + P2', so it never gives the minimum, and L(i) is exactly what P1 clamped
to P2' would give.
L(i) still lies within 0 to 127, because P2' <= P2.

Configuration
~~~~~~~~~~~~~

The threshold crosses to the pixel domain in the configuration transfer with
P1, P2 and U, and a write to ``EDGE_THRESHOLD`` alone starts a transfer. Its
shadow loads with the others at the first beat of input row 4, so a stripe
uses one threshold from its first output pixel to its last, and a write during
a stripe takes effect at the next stripe. The transfer timings of the base
hold unchanged. ``hresetn`` returns the register to 255, and after either
reset the full transfer brings the register's value to the pixel domain.

Implementation
~~~~~~~~~~~~~~

The census unit forms the step at stage 2 from the window registers (row 2,
columns 2 and 1 of the left window) and compares it with the shadow threshold.
The window shifts on every beat of a line, output or not, so at x = 2 its
column 1 holds the luma of column 1 of the same line. The flag is registered
at stage 3 beside the census codes and carried to stage 5 in the aggregator.
There it alone selects P2 or P2 >> 1, in every column, and the result feeds
the P2 register that each path loads on every beat (``s6_p2``). The left-path
loop, the upper paths and the latency of 11 cycles are unchanged.

The threshold register is clocked from the ungated ``hclk`` with a load
enable, and every other new flip-flop sits on a clock gate of the base, so the
ECO adds no clock gate. The change adds 37 flip-flops:

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Bits
     - Clock
     - Reset
   * - ``edge_threshold``
     - ``sgm_regs``
     - 8
     - ``hclk``, load enable
     - 255 on ``hresetn``
   * - ``write_edge_threshold``, ``read_edge_threshold``
     - ``sgm_regs``
     - 1 each
     - ``hclk``
     - 0 on ``hresetn``
   * - ``transfer_edge_threshold``
     - ``sgm_regs``
     - 8
     - ``hclk``, transfer gate
     - none
   * - ``taken_edge_threshold``
     - ``sgm_regs``
     - 8
     - ``pix_clk``, take gate
     - 255 while either domain is in reset
   * - ``cfg_edge_threshold``
     - ``sgm_regs``
     - 8
     - ``pix_clk``, shadow gate
     - 255 on the pixel reset
   * - ``u_census.s3_edge``
     - ``sgm_census``
     - 1
     - ``pix_clk``, code gate
     - none
   * - ``u_aggregator.s4_edge``, ``u_aggregator.s5_edge``
     - ``sgm_aggregator``
     - 1 each
     - ``pix_clk``, stage gates 4 and 5
     - none

The transfer register ``transfer_edge_threshold`` is a held word like
``transfer_p1``, and the sign-off configuration of the revision must list it
as qualified by the synchronized request.

Synthesis of the patched sources with the base script keeps every new
register under its own name and adds no clock gate. The flip-flops rise from
7,969 to 8,006. Unit counts that the change touches:

.. list-table::
   :header-rows: 1

   * - Unit
     - Base cells
     - Revision 1 cells
     - Added
   * - ``u_regs``
     - 309
     - 373
     - 64, of them 34 flip-flops
   * - ``u_aggregator``, own logic
     - 26,999
     - 27,016
     - 17, of them 2 flip-flops and the 7-bit select of P2
   * - ``u_census``
     - 1,646
     - 1,275
     - about 115 for the step comparison and its flip-flop

The census count falls because the mapper maps the unit's other comparators
differently once the unit changes, and ``u_stream_in``, which is unchanged,
also moved by 8 cells. The figure for the step comparison therefore comes
from mapping it alone with the same script. The ECO needs about 200 cells,
37 of them flip-flops.

Verification
~~~~~~~~~~~~

The cases of the base are used unchanged. Their files carry no threshold, so
the testbench leaves it at 255 and checks every output against the expected
words of the base model. Three cases carry a threshold in each configuration,
and the ``limits`` run checks them after the base's limit cases:

.. list-table::
   :header-rows: 1

   * - Case
     - P1, P2, U
     - Thresholds
     - Halved pixels
   * - ``edge_zero``
     - 6, 45, 3
     - 0
     - 431 of 432
   * - ``edge_middle``
     - 30, 51, 2
     - 48, then 255 and 57, written alone between stripes
     - 213 of 432 at 48, 192 at 57
   * - ``edge_first``
     - 27, 43, 15
     - 49
     - 17 of 232, among them all 8 of the first output column

Each case contains steps equal to the threshold, and pixels in the first
output column whose step exceeds it. The thresholds 48 and 57 between them
make every bit of the step decide the comparison at some pixel. In
``edge_first`` a brighter object begins at x = 2, so every first-column pixel
has a step above 49, and pixel (2, 5) is output with confidence 44, which
would be 57 if the first column kept P2. The model tests show that each case
gives other outputs if the comparison is not strict, if the first column
keeps P2, if the halving rounds up, or if the step is taken to the right or
with its sign. The ``registers`` run checks the reset value, reads and
writes of ``EDGE_THRESHOLD``, that whole writes to ``PENALTY`` leave it at
255, and that ``hresetn`` returns it to 255.

Revision 2: window-edge rejection
---------------------------------

Revision 2 (``balaton_sgm_eco2``) outputs a winner at either end of its
window as invalid and records such winners in a per-frame sticky bit,
``WINDOW_EDGE`` (bit 3 of ``STATUS``). It is built as an ECO on the database
of revision 1 and contains that change. Ports, latency and throughput are
those of the base. The changed invalid rule awaits the approval of the
post-filter owner and may still change.

Invalid rule
~~~~~~~~~~~~

A pixel is an edge winner when its winner i* is 0 or ``DISPARITIES`` - 1,
whatever the base b. The invalid flag is set when any of these holds:

- the block row is invalid;
- the confidence is less than the uniqueness margin U;
- the pixel is an edge winner.

The disparity b + i* and the confidence are formed as before, so only bit 7
of ``m_dsp_tdata`` differs from revision 1.

As a consequence, a distant scene at disparity 0 and the left edge of the
stripe are often output invalid and set ``WINDOW_EDGE``. At x <= b + 1 every
position lies left of the stripe and costs 24, and at x = 2 with b = 0 only
disparity 0 lies inside it, so the first output pixel of a line is often an
edge winner at position 0. It is not always one, because the up and
upper-right paths can give another position the lowest sum (for example
position 1 where the left census code at (2, y) is the complement of the
right one), and such a pixel is valid when its confidence allows.

Window-edge flag
~~~~~~~~~~~~~~~~

Every edge winner is an event for ``WINDOW_EDGE``, whether or not the block
row or the uniqueness margin already makes the pixel invalid.

A frame begins at the output beat that carries ``m_dsp_tuser[1]`` and lasts
up to the next such beat. A stripe whose first beat has no
``s_pix_tuser[1]`` continues the frame, and a stripe that ends or is aborted
before its first output pixel does not begin one.

The pixel domain keeps a flag (``window_edge_seen``), which the first edge
winner of a frame sets and the first beat of the next frame clears. Only the
edge winner that sets the flag is an event, so that the bit records frames.
An edge winner on the first beat of a frame belongs to the new frame. The
event changes a toggle of its own (``window_edge_toggle``), which crosses to
``hclk`` apart from the status word of the base events, so it never waits
for a word in flight. The toggle changes at most once a frame, far less
often than ``hclk`` can follow. It changes at the edge that loads the
winner's output register, one edge before its output beat, and
``WINDOW_EDGE`` is set at most 4 ``hclk`` cycles after the output beat of
that edge winner, whatever status events came just before. It is cleared by
writing 1, and an event wins over a clearing write in the same cycle, as
for the other status bits.

Because the flag is kept per frame, later edge winners of a frame do not set
the bit again after a clearing write in that frame. To learn which frames had
an edge winner, you should read and clear ``WINDOW_EDGE`` once per frame,
between the last output beat of one frame and the first of the next. A read
whose data phase ends at least 5 ``hclk`` cycles after that last beat sees
every edge winner of the frame.

The flag is cleared by either reset: by ``pix_rst_n`` with the pixel
pipeline, and by ``hresetn`` through its synchronizer into the pixel domain.
The toggle and its receivers keep the rule of the status crossing and are
reset by ``hresetn`` alone. After a reset of either domain in mid-frame, the
next edge winner of that frame sets ``WINDOW_EDGE`` again. The flag and the
toggle leave ``hresetn`` at the second ``pix_clk`` edge after its rise. An
edge winner whose output beat is sampled while ``hresetn`` is low or at one
of the first three ``pix_clk`` edges after the rise is therefore lost, and
the flag then stays clear so that the next one is recorded. From the fourth
edge on, an edge winner is recorded.

Implementation
~~~~~~~~~~~~~~

The winner stage registers the winning position, the base and the invalid
terms apart (``s9_position``, ``s9_base``, ``s9_row_invalid``, ``s9_lowest``
and ``s9_second``). The edge term is decoded from ``s9_position`` alone and
joins the cone of ``m_dsp_tdata[7]``, and the winner adds no register. The
same term, gated by ``s9_out``, is passed to the register block as the event
(``evt_window_edge``) together with the frame start (``frame_start``), and
the flag and its crossing sit there beside the status crossing. The change
adds six flip-flops:

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Clock
     - Reset
   * - ``u_regs.window_edge_seen``
     - ``pix_clk``
     - either reset
   * - ``u_regs.window_edge_toggle``
     - ``pix_clk``
     - ``hresetn``, synchronized
   * - ``u_regs.u_window_edge_sync.first_stage``, ``second_stage``
     - ``hclk``
     - ``hresetn``
   * - ``u_regs.window_edge_taken``
     - ``hclk``
     - ``hresetn``
   * - ``u_regs.status_flags[3]``
     - ``hclk``, through ``u_status_gate``
     - ``hresetn``

In the synthesis of the patched copy with ``flow/synth.tcl``, the register
block grows from 374 to 399 cells, the six flip-flops included, and the
winner from 5,163 to 5,189 cells.
Each new flip-flop is clocked like its neighbors (``pix_clk``, ``hclk`` or
the clock of ``u_status_gate``), so it can join an existing clock leaf. The
two ``pix_clk`` flip-flops join chains 0 to 4 and the four ``hclk``
flip-flops join chain 5. The toggle is a synchronized crossing of its own,
and the sign-off crossing rules of revision 2 name it with its reason.

Verification
~~~~~~~~~~~~

The reference model applies the rule (``window_edge``) and counts the edge
winners among the features of the case coverage. The case ``window_pair``
(24 x 5, a single output line) has edge winners at x = 2 and 3 only, in both
configurations, which the generator checks when it writes the case. The
first output pixel of most lines is an edge winner, so the case without
events is a frame-start stripe of ``window_pair`` that ends after its first
four lines, before its first output pixel.
The testbench models the flag and the bit and checks bit 3 on every
``STATUS`` read. The bench already has the twelve runs that sign-off allows,
so the cases below run at the end of ``test=w1c``.

Note that the clear of ``window_edge_seen`` at the frame start is not seen
at the ports in these runs. The first output beat of every stripe that
begins a frame here is an edge winner, so it sets the flag and raises a
status event with or without that clear, and a mutant that removes it
survives the bench. A frame whose first output pixel is not an edge winner
and that has a later one would show the clear.

.. list-table::
   :header-rows: 1

   * - Stripes
     - Checks
     - ``WINDOW_EDGE``
   * - ``window_pair`` twelve times, each a new frame
     - two adjacent edge winners, with the first event placed across the
       ``hclk`` period in steps of 1.7 ns
     - set each time
   * - ``window_pair`` fourteen times, each a new frame
     - a clearing write at each ``hclk`` cycle from 3 cycles before to 10
       cycles after the first edge winner
     - set for a clear before the edge winner, clear for one more than
       100 ns after its output beat
   * - ``window_pair``, first four lines only, a new frame
     - no output pixel, so no edge winner
     - clear
   * - ``edges``, a new frame
     - many edge winners
     - set
   * - ``config``, same frame
     - edge winners after a clearing write in the same frame
     - clear
   * - ``edges``, a new frame
     - edge winners in the next frame
     - set
   * - ``config`` before and twice after a ``pix_rst_n`` pulse, same frame
     - pixel reset alone in mid-frame
     - clear, set, clear
   * - ``config`` after an ``hresetn`` pulse, same frame
     - register reset alone in mid-frame
     - set
   * - ``window_pair`` with U = 255, a new frame
     - edge winners below the uniqueness margin
     - set
   * - ``window_late``, a new frame
     - edge winners in an invalid block row only
     - set, with ``PRED_UNDERRUN`` set
   * - ``edges``, then ``window_first``, each a new frame
     - an edge winner on the first beat of a frame, after a frame with edge
       winners
     - set, then set
   * - ``window_first``, a new frame, paused for 150 cycles after its first
       beat
     - a clearing write in the pause holds for the rest of the frame
     - clear
   * - ``window_pair``, first four lines only, after an ``hresetn`` pulse
     - the winner stage still holds a pixel from before the reset
     - clear
   * - ``window_top``, a new frame
     - winners at disparity 127 in windows at base 116 are edge winners
     - set
   * - ``narrow`` 54 times, each a new frame cut after pixel (2, 2) by a
       stripe start without ``s_pix_tlast`` 0 to 8 cycles later
     - an edge winner at (2, 2) behind the ``LINE_ERROR`` event, read 5
       ``hclk`` cycles after its output beat
     - set each time, with ``LINE_ERROR`` set

Derivative: window of 8
-----------------------

The derivative ``balaton_sgm_w8`` searches a window of ``DISPARITIES`` = 8
disparities, with six cost macros in place of eight. It carries the function
of revision 2, the edge-aware penalty and the window-edge rejection, in its
RTL rather than as an ECO on a layout. Ports, stream formats, port timing,
clocks, modes, resets, scan, the throughput of one pixel per clock and the
latency LAT = 11 are those of revision 2, and every rule of this document
holds for the derivative unless this section gives another. The top module,
the design and the layout cell are named ``balaton_sgm_w8``, so that the
derivative can stand beside the base in one library.

The sources are those of the release with both ECO patch sets applied and
then the patches in ``derivative/w8`` in name order (``make w8-src``). The
RTL differs from revision 2 in three places: ``DISPARITIES`` is 8 in
``sgm_pkg``, the predictor places the window by the rule below, and the top
module is renamed. Every size and limit that depends on the window follows
from ``DISPARITIES``.

Window placement
~~~~~~~~~~~~~~~~

A prediction p (0 to 255) gives the window base

    b = min(max(4 * floor((p + 2) / 4) - 4, 0), 120)

and the window holds the disparities b to b + 7. BMAX is 128 - 8 = 120, and
the base is kept as b / 4 (0 to 30). For 2 <= p <= 125 the prediction lands
at position ((p + 2) mod 4) + 2 of its window, that is 2 to 5. The base's
formula would put it at 4 to 7, where a correct winner at the window's upper
end would be rejected by the window-edge rule. The predictor reads
``s_pred_tdata[7:1]``, and bit 0 never changes the base.

.. list-table::
   :header-rows: 1

   * - Prediction p
     - Base b
     - Position of p
   * - 0, 1
     - 0
     - 0, 1
   * - 2 to 5
     - 0
     - 2 to 5
   * - 6
     - 4
     - 2
   * - 43
     - 40
     - 3
   * - 122 to 125
     - 120
     - 2 to 5
   * - 126, 127
     - 120
     - 6, 7
   * - 128 to 255
     - 120
     - outside the window

A neighbor's offset (b' - b) / 4 lies within -1 to 1 where the two windows
overlap, which they then do in 4 or 8 positions. Bases that differ by 8 or
more share no position, and the offset is saturated at +-2 (``SHIFT_NONE``),
so that every position takes the term m + P2.

Census, costs and winner
~~~~~~~~~~~~~~~~~~~~~~~~

The census register keeps the right codes of the last 128 columns, as in the
base, and 8 taps give the costs of positions 0 to 7 at disparities b to
b + 7. The recursion, the penalty clamps, the start-afresh rules and the sums
are those of the base over 8 positions, and the edge-aware penalty is that of
revision 1: P2 is halved at every output pixel whose left-image step exceeds
``EDGE_THRESHOLD``, and the reset value 255 disables it. The winner i* lies
within 0 to 7 and the disparity b + i* within 0 to 127, and S2 is taken over
the positions at least 2 away from i*. An edge winner has i* = 0 or i* = 7,
whatever the base. It is output invalid and sets ``WINDOW_EDGE`` by the rules
of revision 2.

Cost store
~~~~~~~~~~

The cost store holds 3 x 8 x 7 = 168 bits a column in six macros of 32 bits
(``STORE_MACROS``), 192 bits in all. The write word at column x holds the
cost of position i of path k in bits [56k + 7i + 6 : 56k + 7i], with k = 0
for the upper-left path, 1 for the up path and 2 for the upper-right path.
Bits [191:168] are written as 0 and their read data is not used. Bit n of the
word is bit n mod 32 of macro floor(n / 32), which is
``u_aggregator.u_cost_store.g_bank[floor(n / 32)].u_bank``. Read and write
timing are those of the base.

.. list-table::
   :header-rows: 1

   * - Macro
     - Word bits
     - Contents, as path position [cost bits] at macro bits
   * - 0
     - [31:0]
     - UL 0 to 3 at [27:0], UL 4 [3:0] at [31:28]
   * - 1
     - [63:32]
     - UL 4 [6:4] at [2:0], UL 5 to 7 at [23:3], U 0 at [30:24], U 1 [0] at
       [31]
   * - 2
     - [95:64]
     - U 1 [6:1] at [5:0], U 2 to 4 at [26:6], U 5 [4:0] at [31:27]
   * - 3
     - [127:96]
     - U 5 [6:5] at [1:0], U 6 and 7 at [15:2], UR 0 and 1 at [29:16], UR 2
       [1:0] at [31:30]
   * - 4
     - [159:128]
     - UR 2 [6:2] at [4:0], UR 3 to 5 at [25:5], UR 6 [5:0] at [31:26]
   * - 5
     - [191:160]
     - UR 6 [6] at [0], UR 7 at [7:1], unused [31:8]

With the two line buffers the block has eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.

Registers
~~~~~~~~~

The register map is that of revision 2. Only the window width in ``ID``
differs. No reset value depends on the window.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
   * - 0x000
     - ``ID``
     - [31:8] 0x53474D, [7:0] window width
     - read
     - 0x53474D08
   * - 0x004
     - ``PENALTY``
     - [6:0] ``P1``, [14:8] ``P2``
     - read, write
     - ``P1`` 8, ``P2`` 32
   * - 0x008
     - ``UNIQUENESS``
     - [7:0] ``U``
     - read, write
     - 4
   * - 0x00C
     - ``STATUS``
     - [0] ``LINE_ERROR``, [1] ``PRED_UNDERRUN``, [2] ``PRED_ERROR``, [3]
       ``WINDOW_EDGE``
     - read, write 1 to clear
     - 0
   * - 0x010
     - ``EDGE_THRESHOLD``
     - [7:0] ``T``
     - read, write
     - 255

Size
~~~~

Synthesis of the derivative's sources with ``flow/synth.tcl`` gives 34,026
cells (33,364 without buffers and ties), against 47,395 for revision 2's
sources with the same script and tools. The units whose logic grows with the
window shrink by 21% (census register, which keeps its 128 codes of 24 bits)
to 48% (winner). The predictor grows by 30 cells for its rounding, and the
register block and the front end do not depend on the window.

.. list-table::
   :header-rows: 1

   * - Unit
     - Revision 2 cells
     - Derivative cells
   * - ``u_code_shift``
     - 12,230
     - 9,642
   * - ``u_cost``
     - 1,746
     - 1,118
   * - ``u_aggregator``, paths
     - 5,963 (left), 3 x 4,886 (upper)
     - 3,549 (left), 3 x 3,239 (upper)
   * - ``u_aggregator``, winner
     - 5,189
     - 2,720
   * - ``u_aggregator``, cost store
     - 1,097
     - 775
   * - ``u_window_predictor``
     - 4,262
     - 4,292
   * - total, before flattening
     - 47,303
     - 33,944

Derivative revision 1: switchable window-edge rule
--------------------------------------------------

Revision 1 of the derivative (``balaton_sgm_w8_eco1``) adds one register
bit, ``EDGE_VALID``, that gives back the base's invalid rule. The derivative
carries revision 2's rule, which still awaits the post-filter owner's
approval, and with this bit the same silicon serves either outcome. The
reset value 0 keeps revision 2's rule, so a driver written for release 1.1
sees the behavior of release 1.1. Ports, stream rules, latency, throughput
and the other registers are those of the derivative, and the top module and
layout cell stay ``balaton_sgm_w8``.

Release 1.2 made the change in metal alone, from the spare cells of release
1.1's final database. The mended RTL gives the derivative a new layout, and
the revision is made from it by the ECO stages of the base's revisions. Its
sources are the derivative's copy with the patches in ``eco/w8_edge_rule``
applied (``make w8-eco1-src``).

Register
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
   * - 0x014
     - ``EDGE_RULE``
     - [0] ``EDGE_VALID``
     - read, write
     - 0

A word write to 0x014 sets ``EDGE_VALID`` to bit 0 of the write data and
ignores bits [31:1]. A word read returns ``EDGE_VALID`` in bit 0 and 0 in
bits [31:1]. As for every other register, a byte or halfword write at 0x014
to 0x017 changes nothing, and a byte or halfword read there returns 0.

The bit has a word of its own because a driver written for release 1.1 may
write ``UNIQUENESS`` with its upper bits set (0x000001FF or 0xFFFFFFFF, for
example), which release 1.1 ignores. A bit placed in that word would turn
edge winners valid without being asked for. Release 1.1 ignores writes to
0x014 and reads it as 0, so such a driver never sets ``EDGE_VALID``. Writes
to the other registers never change it.

Rule
~~~~

With ``EDGE_VALID`` = 0, an edge winner (position 0 or 7) is output invalid,
as in revision 2. With ``EDGE_VALID`` = 1, the invalid flag is set only when
the block row is invalid or the confidence is below ``U``, as in the base.
The bit changes nothing but bit 7 of ``m_dsp_tdata``. The disparity and the
confidence are formed as before, and every edge winner is an event for
``WINDOW_EDGE`` whatever the bit holds.

For example, at ``U`` = 4 a pixel of a valid block row whose winner is at
position 7 with a confidence of 9 is output invalid with ``EDGE_VALID`` = 0
and valid with ``EDGE_VALID`` = 1. It sets ``WINDOW_EDGE`` in both cases.

Crossing and shadow
~~~~~~~~~~~~~~~~~~~

``EDGE_VALID`` crosses to the pixel domain in the configuration transfer
with ``P1``, ``P2``, ``U`` and ``T``, and a write to ``EDGE_RULE`` alone
starts a transfer. The pixel side takes it with the other fields and loads
it into its shadow with them, at the edge after the first beat of input row
4. The output stage reads the shadow, so a stripe uses the bit, the
penalties, the threshold and the margin of one register state from its first
output pixel to its last, and a write during a stripe takes effect from the
next stripe. The transfer timings of the base hold unchanged.

After either reset ends, the full transfer carries the register's value to
the pixel side. A lone ``pix_rst_n`` leaves the register as it is. A stripe
that starts right after the release loads its shadows at input row 4, long
after that transfer, so it runs on the register's value, and with
``EDGE_VALID`` = 1 it uses the base's rule. A lone ``hresetn`` returns the
register to 0, and every stripe whose row-4 load comes after the fall of
``hresetn`` uses revision 2's rule until the bit is written again. A stripe
that loaded its shadows before the fall keeps them to its end.

Resets
~~~~~~

The new flip-flops are spare flip-flops of release 1.1, which have no reset
pin. Those that need a reset are reset synchronously, by a gate on D, each
by the reset of its neighbors in the register block:

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Clock and load
     - Reset
   * - ``write_edge_rule``, ``read_edge_rule``
     - ``hclk``, every cycle
     - 0 at an ``hclk`` edge while ``hresetn`` is low
   * - ``edge_valid``
     - ``hclk``, on a word write to 0x014
     - 0 at an ``hclk`` edge while ``hresetn`` is low
   * - ``transfer_edge_valid``
     - ``hclk``, at the start of a transfer
     - none, like the rest of the transfer register
   * - ``taken_edge_valid``
     - ``pix_clk``, at the take
     - 0 at a ``pix_clk`` edge while either domain is in reset
   * - ``cfg_edge_valid``
     - ``pix_clk``, at the shadow load
     - 0 at a ``pix_clk`` edge while the pixel domain is in reset

A synchronous reset acts only at an edge of its clock inside the reset. The
minimum length of either reset stays 4 ``hclk`` and 4 ``pix_clk`` cycles,
and in this revision the function depends on it: both clocks must run for at
least 4 cycles of each during either reset. One edge of each clock inside
the reset clears the new bits, and a reset while a clock is stopped leaves
them at their old values. During a pixel reset no output beat is sent, so
the old value that ``cfg_edge_valid`` holds up to the first ``pix_clk`` edge
of the reset cannot be seen.

The shadow of ``EDGE_VALID`` is loaded with the taken bit masked by the
crossing reset (``taken_edge_valid & crossing_pix_rst_n``). ``hresetn``
reaches the pixel side through a synchronizer that asserts at once, so the
other taken fields, which reset asynchronously, hold their reset values from
the fall of ``hresetn``. The taken bit keeps its old value until the next
``pix_clk`` edge. When that edge is a shadow load, the mask gives the shadow
0 with the reset values of the other fields, and the stripe runs wholly on
the reset values, as the interface specification gives in its section
"Where requests meet" for a row 4 that falls while ``hresetn`` is low.
Without the mask that stripe would run on the reset penalties and margin
with the old ``EDGE_VALID``, a state that the registers never held.

Implementation
~~~~~~~~~~~~~~

The output register takes

    m_dsp_tdata[7] = s9_row_invalid | not_unique | (window_edge & ~cfg_edge_valid)

and the event ``evt_window_edge`` keeps the ungated ``window_edge``. The
register block decodes 0x014 in the address phase into the data-phase flags
``write_edge_rule`` and ``read_edge_rule``, and a read of 0x014 places
``edge_valid`` in bit 0 of the read data. ``write_edge_rule`` joins the
writes that start a configuration transfer. The transfer bit is taken on the
same request as the other fields, through a load enable rather than the take
clock gate, and the crossing rule names it by its output net.

The change adds the six flip-flops of the table above: the two data-phase
flags, the register, transfer and taken bits, and the shadow. Each is a
spare flip-flop on the clock of its neighbors, and each of the four that
hold a value takes its load enable from a spare multiplexer that feeds back
its own output. The layout therefore gains no cell, and placement and the
clock tree stay as in release 1.1.

The layout holds two gates that the RTL does not. The transfer bit enters
the taken register's multiplexer through a spare inverter and NOR2 that
pass it while ``scan_en`` is 0 and give 0 while it is 1. Shift mode times
``hclk`` and ``pix_clk`` as one clock, and without the gate this path, which
carries no data while scan is enabled, missed hold at ff. In functional and
capture modes the gate passes the bit, so the netlist is equivalent to the
RTL with ``scan_en`` at 0. A few spare buffers and inverting pairs (the
receivers) also sit on long nets for the slew and antenna rules, and change
no function.
