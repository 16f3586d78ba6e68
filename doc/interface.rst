Balaton-SGM interface
=====================

This document gives what you see at the ports and registers of
``balaton_sgm``: the ports, the stream formats, the register map, every error
with its outcome, and the outcome wherever two requests meet on one address or
resource. The function behind it is given in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``pix_clk``
     - in
     - 1
     -
     - west
     - pixel clock, 82.5 MHz
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - west
     - pixel-domain reset, active low
   * - ``s_pix_tdata``
     - in
     - 16
     - ``pix_clk``
     - west
     - [7:0] left luma, [15:8] right luma
   * - ``s_pix_tvalid``
     - in
     - 1
     - ``pix_clk``
     - west
     - beat valid, no backpressure
   * - ``s_pix_tlast``
     - in
     - 1
     - ``pix_clk``
     - west
     - last beat of a line
   * - ``s_pix_tuser``
     - in
     - 2
     - ``pix_clk``
     - west
     - [0] first beat of a stripe, [1] first beat of a frame
   * - ``s_pred_tdata``
     - in
     - 8
     - ``pix_clk``
     - west
     - predicted disparity of one 8x8 block
   * - ``s_pred_tvalid``
     - in
     - 1
     - ``pix_clk``
     - west
     - beat valid
   * - ``s_pred_tuser``
     - in
     - 1
     - ``pix_clk``
     - west
     - first block of a stripe
   * - ``s_pred_tlast``
     - in
     - 1
     - ``pix_clk``
     - west
     - last block of a block row
   * - ``s_pred_tready``
     - out
     - 1
     - ``pix_clk``
     - west
     - intake ready
   * - ``m_dsp_tdata``
     - out
     - 16
     - ``pix_clk``
     - east
     - [6:0] disparity, [7] invalid, [15:8] confidence
   * - ``m_dsp_tvalid``
     - out
     - 1
     - ``pix_clk``
     - east
     - beat valid, no backpressure
   * - ``m_dsp_tlast``
     - out
     - 1
     - ``pix_clk``
     - east
     - last beat of an output line
   * - ``m_dsp_tuser``
     - out
     - 2
     - ``pix_clk``
     - east
     - [0] first beat of a stripe, [1] first beat of a frame
   * - ``hclk``
     - in
     - 1
     -
     - north
     - AHB-Lite clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - AHB-Lite reset, active low, released synchronously
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``
     - in
     -
     - ``hclk``
     - north
     - AHB-Lite transfer control
   * - ``haddr[11:0]``
     - in
     - 12
     - ``hclk``
     - north
     - byte address
   * - ``hwdata[31:0]``
     - in
     - 32
     - ``hclk``
     - north
     - write data
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - north
     - transfer done
   * - ``hrdata[31:0]``
     - out
     - 32
     - ``hclk``
     - north
     - read data
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - north
     - always OKAY (0)
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - bypasses the reset synchronizers
   * - ``scan_in[5:0]``
     - in
     - 6
     -
     - south
     - chain inputs
   * - ``scan_out[5:0]``
     - out
     - 6
     -
     - south
     - chain outputs

Every input is sampled by a flip-flop and every output is driven by one. In
functional mode ``scan_en`` and ``test_mode`` must be 0. The RTL ties
``scan_out`` to 0, and the chains are stitched after placement.

Pixel stream
------------

A beat is sampled at a rising edge of ``pix_clk`` with ``s_pix_tvalid`` high.
There is no ``tready``, so every beat is taken or dropped as given below. A
stripe starts with a beat that carries ``s_pix_tuser[0]``; ``s_pix_tuser[1]``
is read on that beat alone. Lines end with ``s_pix_tlast``, are 16 to 512
columns, all of the stripe's width, and must be followed by at least 32 idle
cycles. Gaps inside a line are allowed. Beats before the first stripe start
after a reset are dropped.

Prediction stream
-----------------

A beat is taken at a rising edge of ``pix_clk`` with ``s_pred_tvalid`` and
``s_pred_tready`` high. Each block row of a stripe is ceil(X / 8) beats, one
for each block column from the west, ending with ``s_pred_tlast``. The DMA
sends ceil(Y / 8) block rows for every stripe of Y lines, one for each row of
8x8 blocks, also for a stripe of 1 or 2 lines and for one that is aborted, a
stripe start that carries ``s_pix_tlast`` included. The first beat of a
stripe's block row 0 carries ``s_pred_tuser``. Block row k must be complete
before input row 8k + 2 of the stripe starts. A stripe's rows are used by
that stripe alone, and the rows of a stripe that has ended are discarded.
The intake tells the stripes apart by counting stripe starts on both streams,
so the pixel stream may be at most 8 stripes ahead of the last row 0 that the
DMA has begun.

``s_pred_tready`` is low in reset and while the intake's next slot holds a
complete block row. Because it leaves a flip-flop, it falls one cycle after
the beat that completes the slot, and one more beat can be taken in that
cycle. That beat waits in the intake's input register until a move-on or
stripe start leaves the slot not complete, and is handled then.
``s_pred_tready`` is high again from the second ``pix_clk`` edge after the
pixel beat whose move-on or stripe start empties the slot, and first high at
the fourth edge after ``pix_rst_n`` rises. A 65th beat that carries
``s_pred_tlast`` is discarded and still completes the slot.

Output stream
-------------

One beat for each output pixel (x, y), with 2 <= x <= X-3 and y >= 2, in
raster order. The beat is sampled 11 ``pix_clk`` edges after the completing
beat (x+2, y+2) was sampled. ``m_dsp_tlast`` marks x = X-3 and
``m_dsp_tuser[0]`` marks (2, 2). ``m_dsp_tuser[1]`` marks (2, 2) of a stripe
whose first beat carried ``s_pix_tuser[1]``. An invalid pixel still gives a
beat, with bit 7 set. In revision 2 a winner at either end of its window
(position 0 or 11, whatever the base) is also invalid, as the specification
gives in its section "Revision 2: window-edge rejection".

Registers
---------

The slave decodes ``haddr[11:0]``. A transfer is taken when ``hsel``,
``hready`` and ``htrans[1]`` are high in the address phase. Writes have no
wait state. Reads have one: ``hreadyout`` is low in the first cycle of the
data phase and ``hrdata`` is valid in the second. ``hresp`` is always OKAY.
``hreadyout`` is high whenever the slave has no read data phase. Only word
transfers (``hsize`` = 2) to word-aligned addresses are decoded. A write of
another size, or to an address not listed, changes nothing. A read of another
size, even at a listed address, and a read of an address not listed return 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - [31:8] 0x53474D, [7:0] window width
     - read
     - 0x53474D0C
     - block identity and ``DISPARITIES``
   * - 0x004
     - ``PENALTY``
     - [6:0] ``P1``, [14:8] ``P2``
     - read, write
     - ``P1`` 8, ``P2`` 32
     - small and large penalties; a write sets ``P2`` to min(value, 103) and
       then ``P1`` to min(value, ``P2``); other bits read 0, and [23:16] are
       reserved
   * - 0x008
     - ``UNIQUENESS``
     - [7:0] ``U``
     - read, write
     - 4
     - a pixel whose confidence is below ``U`` is invalid
   * - 0x00C
     - ``STATUS``
     - [0] ``LINE_ERROR``, [1] ``PRED_UNDERRUN``, [2] ``PRED_ERROR``, [3]
       reserved
     - read, write 1 to clear
     - 0
     - sticky error flags; bit 3 is kept for the window-edge flag of a later
       revision and reads 0
   * - 0x010
     - ``EDGE_THRESHOLD``
     - [7:0]
     - reserved
     - reads 0
     - kept for the edge-aware penalty threshold of a later revision, which
       will reset to 255; writes change nothing

The threshold of the later revision has an address of its own, so that a
driver written for this revision, which writes 0 to the reserved bits of
``PENALTY``, leaves that feature off.

Revision 1 registers
~~~~~~~~~~~~~~~~~~~~

In revision 1 (``balaton_sgm_eco1``) and the revisions after it, address
0x010 holds the threshold of the edge-aware penalty. The rule that it sets is
given in the specification, section "Revision 1: edge-aware penalty". The
other registers are unchanged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x010
     - ``EDGE_THRESHOLD``
     - [7:0] ``T``
     - read, write
     - 255
     - ``P2`` is halved at every output pixel, the first column included,
       whose left-image step exceeds ``T``, and 255 disables the feature. A
       write takes all 8 bits with no clamp.
       Other bits read 0.

A write to ``PENALTY`` leaves the threshold as it is, whatever its bits
[23:16] hold. A write to ``EDGE_THRESHOLD`` starts a configuration transfer
like a write to ``PENALTY`` or ``UNIQUENESS``. Where requests meet, the
threshold follows the rules of the other configuration fields, and a stripe
uses the threshold, the penalties and the margin of one register state.

Revision 2 registers
~~~~~~~~~~~~~~~~~~~~

In revision 2 (``balaton_sgm_eco2``), bit 3 of ``STATUS`` records output
pixels whose winner is at either end of its window. The rule is given in the
specification, section "Revision 2: window-edge rejection". The other bits
and registers are those of revision 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00C
     - ``STATUS``
     - [0] ``LINE_ERROR``, [1] ``PRED_UNDERRUN``, [2] ``PRED_ERROR``, [3]
       ``WINDOW_EDGE``
     - read, write 1 to clear
     - 0
     - ``WINDOW_EDGE`` is set by the first pixel of a frame whose winner is
       at either end of its window, also when the pixel is invalid for
       another reason. Bits [31:4] read 0.

Derivative revision 1 registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision 1 of the derivative (``balaton_sgm_w8_eco1``), address 0x014
holds ``EDGE_RULE``, whose bit ``EDGE_VALID`` selects the invalid rule for a
winner at either end of its window. The rule is given in the specification,
section "Derivative revision 1: switchable window-edge rule". The other
registers are those of the derivative. In the derivative and in every
earlier revision, 0x014 is not listed, so a write there changes nothing and
a read returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x014
     - ``EDGE_RULE``
     - [0] ``EDGE_VALID``
     - read, write
     - 0
     - 0 outputs a winner at position 0 or 7 as invalid (revision 2's rule).
       1 outputs it as invalid only for an invalid block row or a
       confidence below ``U`` (the base's rule). Bits [31:1] are ignored on
       writes and read 0.

A word write to ``EDGE_RULE`` starts a configuration transfer like a write to
``PENALTY``, ``UNIQUENESS`` or ``EDGE_THRESHOLD``, also when it writes the
value already held, and a stripe uses ``EDGE_VALID`` with the penalties, the
threshold and the margin of one register state. Byte and halfword accesses
at 0x014 to 0x017 follow the rule of every register, so such a write
changes nothing and such a read returns 0. Writes to the other registers,
whatever their upper bits hold, leave ``EDGE_VALID`` as it is. ``hresetn``
returns it to 0, and ``pix_rst_n`` leaves it as it is. ``WINDOW_EDGE``
records edge winners whatever ``EDGE_VALID`` holds.

Errors
------

.. list-table::
   :header-rows: 1

   * - Error
     - Cause
     - Outcome
   * - line length
     - a line whose length is not the stripe's width, a first line outside 16
       to 512 columns, or a stripe start within a line
     - ``LINE_ERROR`` is set; the stripe is aborted, and beats are dropped up
       to the next stripe start; output beats already in the pipeline are sent;
       the stripe's block rows, which the DMA still sends, are discarded, also
       for a stripe-start beat that carries ``s_pix_tlast``
   * - prediction underrun
     - block row k not complete when input row 8k + 2 starts
     - ``PRED_UNDERRUN`` is set; the block row's pixels use base 0 and are
       invalid; its remaining beats are discarded through their
       ``s_pred_tlast``; upper paths start afresh below it; a row 0 that arrives
       entirely after input row 2 is discarded the same way, its
       ``s_pred_tuser`` beat included, and so is a row that arrives after the
       next stripe start
   * - prediction error
     - a 65th beat in a block row, or a ``s_pred_tuser`` beat that replaces a
       partial block row
     - ``PRED_ERROR`` is set; the extra beat is discarded, or the partial row
       is replaced
   * - access to an unlisted address or of a non-word size
     - software
     - OKAY; writes change nothing and reads return 0

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write 1 to a ``STATUS`` bit in the ``hclk`` cycle in which a new event
       of that bit arrives
     - the bit stays set
   * - status events on adjacent ``pix_clk`` edges, of one kind or of
       several
     - every bit is set. Events that come while a status word is in flight
       set their bits with the next word, at most 5 ``pix_clk`` and 8
       ``hclk`` cycles after their beat. ``WINDOW_EDGE`` (revision 2) crosses
       apart from the word and is set at most 4 ``hclk`` cycles after the
       output beat of its edge winner.
   * - winners at a window end on adjacent pixels, or many in one frame
       (revision 2)
     - ``WINDOW_EDGE`` is set once. After a clearing write, later ones of
       the same frame leave it clear.
   * - read right after a write to the same register
     - returns the written value, after clamping
   * - configuration write during a configuration transfer
     - another transfer follows with all fields
   * - configuration write around a stripe start or row 4
     - a write whose data phase ends 400 ns or more before the first beat of
       the stripe's input row 4 is used by that stripe; one that ends after
       that beat is used from the next stripe on; in between the stripe uses
       either the old or the new values, all fields from one write
   * - transfer in the first ``hclk`` cycle after ``hresetn`` rises
     - taken
   * - pixel beat at the first two ``pix_clk`` edges after ``pix_rst_n`` rises
     - dropped; the beat at the third edge is the first that can be taken,
       and processing starts at a beat with ``s_pix_tuser[0]``
   * - register access while ``pix_rst_n`` alone is low
     - taken as usual; the configuration reaches the pixel domain after the
       release
   * - status event while ``hresetn`` is low or just after it rises,
       counted by the ``pix_clk`` edge that samples the beat (for an edge
       winner of revision 2, its output beat)
     - lost while ``hresetn`` is low. After the rise, a line error from a
       beat at the first edge is lost and from the second edge on is
       recorded, an underrun or a prediction error is recorded from the
       first edge, and an edge winner is lost at the first three edges and
       recorded from the fourth.
   * - stripe's input row 4 while ``hresetn`` is low
     - the stripe runs on the reset values
   * - pixel stripe start while the next slot holds a block row
     - the slot is kept if it holds the next stripe's row 0, and emptied
       otherwise, since the row belongs to the stripe that has ended
   * - prediction beat taken at the ``pix_clk`` edge that samples a stripe
       start or the first beat of input row 8k + 2
     - the pixel beat's stripe start or move-on is applied first
   * - prediction beat with ``s_pred_tuser`` while the next slot fills
     - starts the next stripe's block row 0 in its place, or restarts the
       row 0 that the slot holds for the same stripe (prediction error in both
       cases)
   * - write of ``EDGE_RULE`` during a stripe (derivative revision 1)
     - the stripe keeps the rule that it loaded at its row 4, and the new
       value takes effect from the next stripe's row-4 load. A write that
       ends near a row-4 beat follows the rule of the other configuration
       writes.
   * - stripe's input row 4 while ``hresetn`` is low, with ``EDGE_VALID`` =
       1 before the reset (derivative revision 1)
     - the stripe runs on the reset values, ``EDGE_VALID`` = 0 included,
       also when its row-4 load is the first ``pix_clk`` edge after the fall
       of ``hresetn``
   * - stripe start at the first ``pix_clk`` edge allowed after a lone
       ``pix_rst_n``, with ``EDGE_VALID`` = 1 (derivative revision 1)
     - the stripe uses the register's value, so the base's rule
