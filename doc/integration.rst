Balaton-SGM integration
=======================

``balaton_sgm`` is delivered as one flat hard block on sky130hd for the
forward-camera SoC. It contains ten ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros, runs its pixel pipeline on ``pix_clk`` and its AHB-Lite register slave
on ``hclk``, and takes its supply from straps on met5. The pixel and
prediction streams enter on the west edge, the output stream leaves on the
east edge, the register slave sits on the north edge and the scan ports on
the south edge. The base and both ECO revisions share the outline, the pins,
the clocks and the port budgets. They differ in the netlist, the layout and
the register map. The ports and stream formats are given in the interface
document, and the function in the specification.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 4162.08 x 1955.68 um (8.140 mm2)
   * - Core
     - 4141.84 x 1933.92 um, with its lower left corner at (10.12, 10.88) um
       in the die
   * - Signal pins
     - met2 on the north and south edges, met3 on the west and east edges
   * - Supply pins
     - ``VPWR`` and ``VGND`` on met5
   * - Layers used inside
     - signals on met1 to met4, power grid on met1, met4 and met5

Pin positions are given in core coordinates. They do not change
between revisions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
     - Position
   * - west
     - met3
     - 34
     - ``pix_clk``, ``pix_rst_n``, ``s_pix_*``, ``s_pred_*``
     - centered on y = 967 um (the line buffers' read channel), 2.72 um
       apart
   * - east
     - met3
     - 20
     - ``m_dsp_*``
     - at the height of the west group, 2.72 um apart
   * - north
     - met2
     - 88
     - ``hclk``, ``hresetn`` and the AHB-Lite ports
     - centered on x = 2682 um (over the register block), 3.68 um apart
   * - south
     - met2
     - 14
     - ``scan_in[5:0]``, ``scan_out[5:0]``, ``scan_en``, ``test_mode``
     - chains 0 to 4 at the middles of five equal strips from west to east,
       chain 5 under the register block, ``scan_en`` and ``test_mode`` 40 um
       east of the middle

The block uses met5 only for its supply straps, and the rest of met5 over the
block is left to the top. The abstract LEF obstructs li1 and met1 to met4
over the whole outline and has no met5 obstruction: on met5 it holds only the
``VPWR`` and ``VGND`` pin shapes, which are the straps. The views stage
proves this on each revision's routed database before it removes the met5
obstruction that the abstract writer draws (no signal wire or via on met5,
no met5 geometry in a cell or SRAM master, no met5 pin of another port, and
every met5 strap shape a pin shape), and stops otherwise. The top may
therefore route or strap on met5 between the block's straps, at the kit's
met5 spacing from them.

The block has no metal fill. Its metal density over the whole die, from the
kit's density deck in the sign-off runs of run rel-1b (base; both revisions
within 0.1 point of it):

.. list-table::
   :header-rows: 1

   * - Layer
     - li1
     - met1
     - met2
     - met3
     - met4
     - met5
   * - Density
     - 56.0%
     - 20.9%
     - 10.3%
     - 4.9%
     - 5.7%
     - 3.3%
   * - Kit's upper bound
     - 60%
     - 60%
     - 60%
     - 60%
     - 60%
     - 76%

The deck measures each layer over the whole outline only, with no window and
no lower bound, so the top's fill and its own density checks decide the
rest. li1, which the cells fill to 56%, leaves the least room.

Clocks and resets
-----------------

The two clocks enter as ports and are asynchronous in functional mode. In
scan shift both come from the tester in phase, and paths between them are
timed as they stand. The block has no clock output and no divided clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func`` period
     - ``shift`` period
     - Setup and hold uncertainty in the block's SDC
   * - ``pix_clk``
     - west, middle
     - 12.12 ns (82.5 MHz)
     - 40 ns
     - 0.364 and 0.05 ns in ``func``, 1.2 and 0.05 ns in ``shift``
   * - ``hclk``
     - north
     - 20 ns (50 MHz)
     - 40 ns
     - 0.6 and 0.05 ns in ``func``, 1.2 and 0.05 ns in ``shift``

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Timing in the block's SDC
   * - ``hresetn``
     - asynchronous
     - synchronous to ``hclk``, by the bus, used directly by the slave
     - recovery and removal against ``hclk`` within the AHB-Lite budget of
       9 ns, and 21.12 ns from the pin into the pixel domain's synchronizer
   * - ``pix_rst_n``
     - asynchronous
     - at any time, through a two-stage synchronizer, and the pixel domain
       leaves reset at the second ``pix_clk`` edge after the rise
     - 12.12 ns from the pin to the synchronizers, with no hold check

Hold each reset low for at least 80 ns (4 ``hclk`` and 4 ``pix_clk`` cycles)
with both clocks running. ``pix_rst_n`` needs no timing relation to
``pix_clk`` at the top. After a pixel reset the engine waits for a stripe
start, so the stripe reader must restart at a stripe boundary. The prediction
DMA must stop while ``pix_rst_n`` is low and restart at the first block of the
stripe at which the pixels resume, because the engine cannot detect
predictions that belong to another stripe. In scan shift both resets must be
held high.

Insertion delay
~~~~~~~~~~~~~~~

The timing models carry the block's clock latency from the clock pin to the
registers, and the port budgets below count from the mean arrival of the clock
at the port registers, not from the pin. The top must therefore deliver
``pix_clk`` and ``hclk`` to the block's pins early by about the block's
insertion delay, or balance its tree against the clock-tree arcs of the
timing models.

The floorplan document, section "Clock trees", bounds the mean insertion
delay of ``pix_clk`` by the reach of the die, 5.11 mm from the clock pin to
the far corner of the core, so that it stays under 5.09 ns at ss_100C_1v60.
After the clock tree stage (run cts-4, placement parasitics) the mean
insertion delay of ``pix_clk`` was 4.468 ns at ss_100C_1v60, 2.586 ns at
tt_025C_1v80 and 1.790 ns at ff_n40C_1v95, and that of ``hclk`` was
1.459 ns at ss_100C_1v60. On the final database (run fix-2, extracted
parasitics) it is 4.259, 2.405 and 1.582 ns for ``pix_clk`` and 1.424,
0.784 and 0.524 ns for ``hclk``.

Port budgets
------------

A budget is the time that the top takes outside the block, counted from the
mean clock arrival at the block's port registers. An input may reach its pin
up to that time after the mean clock edge, and an output leaves the top that
time from its pin to the top's register. All minimums are 0 ns, so an input
may change at the mean clock edge, and an output does not change before it.
The streams and the bus keep their functional budgets in ``shift``, because
the logic outside does not change with the mode.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Load on outputs (fF)
   * - pixel stream
     - ``s_pix_*``
     - ``pix_clk``
     - 4.8
     -
     -
   * - prediction stream
     - ``s_pred_tdata``, ``s_pred_tvalid``, ``s_pred_tuser``,
       ``s_pred_tlast`` in, ``s_pred_tready`` out
     - ``pix_clk``
     - 6.0
     - 6.0
     - 20
   * - output stream
     - ``m_dsp_*``
     - ``pix_clk``
     -
     - 4.8
     - 10
   * - AHB-Lite slave
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready`` in, ``hreadyout``, ``hrdata``, ``hresp`` out
     - ``hclk``
     - 9.0
     - 9.0
     - 20
   * - scan chains 0 to 4
     - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``pix_clk``
     - 6.06 in ``func``, 20 in ``shift``
     - 6.06 in ``func``, 20 in ``shift``
     - 10
   * - scan chain 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``hclk``
     - 10 in ``func``, 20 in ``shift``
     - 10 in ``func``, 20 in ``shift``
     - 10

The scan budgets are half the period of the chain's clock in each mode.
``pix_rst_n``, ``scan_en`` and ``test_mode`` carry no budget. The block was
closed with a ``sky130_fd_sc_hd__clkbuf_4`` driving each clock pin and a
``sky130_fd_sc_hd__buf_2`` driving the other inputs, and with a transition
limit of 0.75 ns on all nets, the port nets included.

Sign-off holds the port registers of ``pix_clk`` within 0.5 ns of their mean
arrival at each corner, and those of ``hclk`` within 0.6 ns (3% of the
period, at least 0.5 ns). In ``shift`` the window is 1.2 ns. The final
database (run fix-2) meets both windows at every corner in sign-off; run
close-3 had missed the ``pix_clk`` window by one register of the cost store,
0.704 ns after the mean, behind a clock net that the router had taken round
a macro column. The
timing models are written from the routed database, so they carry the
arrival at each port register, whatever the spread.

Streams and latency
-------------------

The top must respect these rules of the streams. The rest is given in the
interface document, sections "Pixel stream", "Prediction stream" and "Output
stream".

- The pixel and output streams have no backpressure. The post-filter must
  take an output beat at each ``pix_clk`` edge at which ``m_dsp_tvalid`` is
  high.
- The output beat of a pixel is sampled 11 ``pix_clk`` edges after the input
  beat that completed its census window. The latency is constant and
  the same in all revisions, so the post-filter can derive its line timing
  from it.
- A line is 16 to 512 columns, the width of its stripe, and must be followed
  by at least 32 idle cycles. Gaps inside a line are allowed. A 512-column
  line and its 32 idle cycles give 508 output beats in 544 cycles.
- The prediction DMA sends ceil(X / 8) beats for each block row of a stripe
  X columns wide, and must complete block row k before input row 8k + 2 of
  the stripe starts. It sends ceil(Y / 8) block rows for every stripe of Y
  lines, a stripe of 1 or 2 lines and an aborted one included, because the
  engine counts the stripes of both streams to match rows to stripes. A beat
  is taken only at an edge with ``s_pred_tready`` high.
- A register write during a stripe takes effect at the next stripe, since
  the pixel domain loads its configuration at the first beat of input row 4.

Timing models
-------------

Each revision comes with Liberty models of the functional mode at three
corners, written by ``write_timing_model`` from the routed database with the
parasitics of that corner. Each model is written in a separate session for
its corner, to avoid giving the fast model the slow corner's clock-to-output
delays. The SDC's port drivers are left out of the models, so that the clock
pin's driver is not counted into each arc, and the arcs start at the pins.

.. list-table::
   :header-rows: 1

   * - Library
     - Standard cells
     - Parasitics
     - Model and SPEF
   * - ``balaton_sgm_slow``
     - ss_100C_1v60
     - maximum RC
     - ``balaton_sgm_slow.lib``, ``balaton_sgm_slow.spef``
   * - ``balaton_sgm_typical``
     - tt_025C_1v80
     - nominal
     - ``balaton_sgm_typical.lib``, ``balaton_sgm_typical.spef``
   * - ``balaton_sgm_fast``
     - ff_n40C_1v95
     - minimum RC
     - ``balaton_sgm_fast.lib``, ``balaton_sgm_fast.spef``

The SRAM has a typical view only (``sky130_sram_2kbyte_1rw1r_32x512_8`` at TT,
1.8 V and 25 C), which is used at all corners. Paths through a macro are
therefore estimates in the slow and fast models, and the SDC derates the
macro's own delays by 10% (0.90 early, 1.10 late) instead of the 5% that
applies to the other cells and nets.

The models hold the functional mode alone. To time scan shift at the top,
use the netlist with a SPEF and ``balaton_sgm_shift.sdc``.

Power
-----

The supply pins are the met5 straps. They are 3.2 um wide and run from west
to east across the core. Each net has a strap every 239.36 um, half the macro
pitch, and the ``VPWR`` and ``VGND`` straps alternate. A macro grid joins each
SRAM's met4 ring to the straps above it.

The specification limits the static IR drop to 3% on each rail, and the drops
of the block and the top add. Run fix-2, the final database, gave these
figures in sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``VPWR``
     - ``VGND``
   * - Static IR drop in the block
     - 0.198%
     - 0.196%
   * - Left to the top's grid up to the straps
     - 2.80%
     - 2.80%

The block takes 181.6 mW at tt_025C_1v80 on the workload run of the
testbench, about 101 mA at 1.80 V. The SRAM's power comes from its view and
from the 5 mW for each macro that the specification gives, so both power and
IR drop are estimates. The analysis holds each met5 pin shape of a net at the
ideal supply, the shorter shapes beside the straps included, so the figure
applies when the top connects all of them.

Scan
----

Full scan is stitched by location after placement into six chains. Chains 0
to 4 hold the ``pix_clk`` flip-flops and are balanced within one flip-flop.
Chain 5 holds the ``hclk`` flip-flops. The clock gates are
``sky130_fd_sc_hd__sdlclkp`` with SCE tied to ``scan_en``, so the gated
flip-flops are clocked while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Resets
     - Clocks
   * - ``func``
     - 0
     - 0
     - as in operation
     - ``pix_clk`` 12.12 ns, ``hclk`` 20 ns
   * - ``shift``
     - 1
     - 1
     - both high
     - both 40 ns, in phase

``test_mode`` bypasses the reset synchronizers. The RTL ties ``scan_out`` to
0, so scan can be simulated only on the netlist of the hand-off.

The flow writes the chains in order from ``scan_in`` to ``scan_out``. Each
chain starts with a line ``chain N clock CLOCK length L scan_in[N]
scan_out[N]``, followed by its flip-flops, one instance name a line. In the
base the chains hold 1,577, 1,577, 1,576, 1,576 and 1,576 flip-flops on
``pix_clk`` and 86 on ``hclk`` (run cts-3). The ECO flow first fixes how
many new flip-flops each chain of a clock takes, so that chains 0 to 4 stay
balanced within one, and then stitches each new flip-flop after the nearest
flip-flop of a chain that still has room, nearest pairs first. A chain may
therefore make a detour to a new flip-flop far from its other members. Revision 1 adds 37 flip-flops
(19 on ``pix_clk``, 18 on ``hclk``) and revision 2 adds six more (2 on
``pix_clk``, 4 on ``hclk``). Read the chains of a revision from the file of
that revision.

Registers by revision
---------------------

The register map of each revision is given in the interface document,
sections "Registers", "Revision 1 registers" and "Revision 2 registers".

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Base
     - Revision 1 (``balaton_sgm_eco1``)
     - Revision 2 (``balaton_sgm_eco2``)
   * - 0x000
     - ``ID``
     - reads 0x53474D0C
     - unchanged
     - unchanged
   * - 0x004
     - ``PENALTY``
     - ``P1`` [6:0] resets to 8, ``P2`` [14:8] to 32
     - unchanged
     - unchanged
   * - 0x008
     - ``UNIQUENESS``
     - ``U`` [7:0] resets to 4
     - unchanged
     - unchanged
   * - 0x00C
     - ``STATUS``
     - [2:0] sticky error flags, bit 3 reserved and reads 0
     - unchanged
     - bit 3 ``WINDOW_EDGE``, sticky, cleared by writing 1
   * - 0x010
     - ``EDGE_THRESHOLD``
     - reserved, reads 0, writes change nothing
     - ``T`` [7:0], read and write, resets to 255
     - as revision 1

In revision 1 the large penalty is halved at every output pixel, the first
column included, whose left-image step exceeds ``EDGE_THRESHOLD``. The reset
value 255 disables the feature, and the outputs are then those of the base.
The feature awaits the customer's validation on their drive logs, so a driver
must leave the threshold at 255 until then. A driver written for the base
writes 0 to the reserved bits of ``PENALTY`` and does not write 0x010, so it
leaves the feature off.

Revision 2 outputs a winner at either end of its window as invalid (bit 7 of
``m_dsp_tdata``) and records the first such winner of a frame in
``WINDOW_EDGE``. The first output pixel of a line is often such a winner,
and is then invalid in revision 2, but the rule does not make it one. This
changed invalid rule awaits the approval
of the post-filter owner and may still change. Read and clear
``WINDOW_EDGE`` once per frame, as the specification gives in its section
"Revision 2: window-edge rejection".

``ID`` is the same in all revisions. Software can tell the base from the
revisions because ``EDGE_THRESHOLD`` reads 0 in the base and 255 after reset
in revisions 1 and 2. No register read tells revision 1 from revision 2.

Hand-off files
--------------

``make views`` builds the layout and writes the same set of views for each
of the three revisions: ``build/views`` for the base, ``build/eco1/views``
and ``build/eco2/views`` for the revisions. Each timing model is written in
a session of its own corner. All revisions keep the cell name ``balaton_sgm`` and
the library names, so load the views of one revision at a time.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``balaton_sgm.lef``
     - abstract with pins, and obstructions on li1 and met1 to met4; met5
       holds only the supply pins
   * - ``balaton_sgm.v``
     - netlist for simulation and timing, without fill, decap, tap and
       antenna diode cells
   * - ``balaton_sgm_func.sdc``, ``balaton_sgm_shift.sdc``
     - the constraints of each mode as the timer resolved them on the routed
       block, with the port budgets set against the mean clock arrival
   * - ``balaton_sgm_slow.lib``, ``balaton_sgm_typical.lib``,
       ``balaton_sgm_fast.lib``
     - timing models of the functional mode
   * - ``balaton_sgm_slow.spef``, ``balaton_sgm_typical.spef``,
       ``balaton_sgm_fast.spef``
     - parasitics of the closure stage's extraction at maximum, nominal and
       minimum RC

.. list-table::
   :header-rows: 1

   * - Revision
     - Views
     - Layout
     - Scan chains
   * - base
     - ``build/views/``
     - ``build/gds/balaton_sgm.gds``
     - ``build/scan/chains.txt``
   * - 1
     - ``build/eco1/views/``
     - ``build/eco1/gds/balaton_sgm.gds``
     - ``build/eco1/chains.txt``
   * - 2
     - ``build/eco2/views/``
     - ``build/eco2/gds/balaton_sgm.gds``
     - ``build/eco2/chains.txt``

The GDS contains the standard cells and the SRAM macros merged in.

Derivative balaton_sgm_w8
-------------------------

The derivative searches 8 disparities instead of 12 and holds its cost
store in six macros, so it contains eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (two line buffers, six cost
store). It carries revision 2's function. Its ports, clocks, resets, modes,
port budgets, latency (11 cycles), scan chains and stream rules are those
of the base as given above, and its cell, LEF macro, GDS structure and
library names are ``balaton_sgm_w8``, so that it can sit in one library
with the base.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3764.18 x 1716.32 um (6.461 mm2)
   * - Core
     - 3743.94 x 1694.56 um, with its lower left corner at (10.12, 10.88) um
       in the die
   * - Signal pins
     - the base's layers and edges
   * - West and east pins
     - centered on y = 967 um, 2.72 um apart, as in the base
   * - North pins
     - centered on x = 2632.5 um (over the register block), 3.68 um apart
   * - South pins
     - chains 0 to 4 at the middles of five equal strips of the core width,
       chain 5 under the register block, ``scan_en`` and ``test_mode`` 40 um
       east of the middle
   * - Supply pins
     - ``VPWR`` and ``VGND`` on met5, 3.2 um wide, at a pitch of 239.36 um

The register map is revision 2's (interface document, sections "Registers"
to "Revision 2 registers"), with two values of the derivative's own:
``ID`` reads 0x53474D08, its low byte giving the window width, and a
winner at position 0 or 7 of the 8-wide window is output as invalid and
sets ``WINDOW_EDGE``. ``EDGE_THRESHOLD`` resets to 255. The window base is
clamp(4 floor((p + 2) / 4) - 4, 0, 120), so the DMA must deliver all bits
of the prediction except bit 0 (the specification, section "Derivative:
window of 8").

``make signoff-w8`` writes the derivative's views into ``build/w8/views``,
its layout into ``build/w8/gds/balaton_sgm_w8.gds`` and its scan chains into
``build/w8/scan/chains.txt``, with the same files as the base's under the
derivative's name. Run rel16w2 (``make signoff-w8`` from an empty build
folder, see the README) wrote them and ended SIGNOFF PASS on the final
database. Its figures for the top:

.. list-table::
   :header-rows: 1

   * - Item
     - Value (run rel16w2)
   * - Mean insertion delay at ss, at the flip-flop and SRAM clock pins
     - ``pix_clk`` 4.212 ns, ``hclk`` 1.672 ns (tt: 2.376 and 0.925 ns;
       ff: 1.563 and 0.619 ns)
   * - Setup and hold inside the block, all corners, both modes
     - +0.199 ns and +0.101 ns
   * - Power at tt on the workload
     - 141.15 mW, the SRAMs from their typical view
   * - IR drop, static, fed at the met5 supply pins
     - 0.199% at most, on either rail
   * - Scan chains
     - 1417, 1417, 1417, 1416 and 1416 flip-flops on ``pix_clk``, 112 on
       ``hclk``; the 345 spare cells' flip-flops are in them
   * - Spare cells
     - 345 in 34 clusters near the aggregator, winner, register block and
       output stream, inputs tied to each cluster's own ``conb_1``, for
       changes in metal

Derivative revision 1
---------------------

Revision 1 of the derivative (``balaton_sgm_w8_eco1``) adds the register
``EDGE_RULE`` at 0x014. Its bit ``EDGE_VALID`` gives back the base's invalid
rule for a winner at either end of its window, so the same silicon serves
either decision on revision 2's rule. It is an ECO of the derivative's final
database, which keeps its ports, pins, pin order and outline, so it is a
drop-in for ``balaton_sgm_w8``. The top module, cell, LEF macro, GDS
structure and library names stay ``balaton_sgm_w8``, and the abstract,
pins, pin order and port budgets are the derivative's. Only its sign-off
configuration carries the name ``balaton_sgm_w8_eco1``. Release 1.2 made
the same revision in metal from release 1.1's spare cells.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Derivative (release 1.1)
     - Derivative revision 1
   * - 0x000
     - ``ID``
     - reads 0x53474D08
     - unchanged
   * - 0x004
     - ``PENALTY``
     - ``P1`` [6:0] resets to 8, ``P2`` [14:8] to 32
     - unchanged
   * - 0x008
     - ``UNIQUENESS``
     - ``U`` [7:0] resets to 4
     - unchanged
   * - 0x00C
     - ``STATUS``
     - [3:0] sticky flags, ``WINDOW_EDGE`` in bit 3
     - unchanged
   * - 0x010
     - ``EDGE_THRESHOLD``
     - ``T`` [7:0] resets to 255
     - unchanged
   * - 0x014
     - ``EDGE_RULE``
     - not listed, reads 0, writes change nothing
     - ``EDGE_VALID`` [0], read and write, resets to 0

At reset ``EDGE_VALID`` is 0, and the revision then behaves as release 1.1,
so a driver written for release 1.1 needs no change. To select the base's
rule, write 1 to 0x014 with a word write. The rule changes from the next
stripe, as the interface document gives in its section "Derivative revision
1 registers". ``hresetn`` returns the bit to 0, so a driver that selects the
base's rule must write it again after every bus reset. A pixel reset leaves
it as it is. The new bits reset synchronously, so they depend on the rule of
section "Clocks and resets" that both clocks run during either reset.

``ID`` is the same as in release 1.1. Software can tell the revision apart by
writing 1 to ``EDGE_RULE`` and reading it back, which gives 1 on the revision
and 0 on release 1.1.

``make signoff-w8`` builds the revision after the derivative. It writes the
revision's views into ``build/w8/eco1/views``, with the file names of the
derivative's, its layout into ``build/w8/eco1/gds/balaton_sgm_w8.gds`` and
its scan chains into ``build/w8/eco1/chains.txt``, where the ECO's new
flip-flops join the chains of their clocks. The revision's RTL checks are
given in the test plan, section "Derivative revision 1", and the README
names the run that signs it off.

The revision's views differ from the derivative's as follows, compared file
by file in run rel16w2:

.. list-table::
   :header-rows: 1

   * - View
     - Against the derivative
   * - abstract LEF
     - the same, byte for byte
   * - SDC of both modes
     - the same, byte for byte
   * - Liberty, three corners
     - the same pins and arcs, with timing values of the revision's
       layout
   * - netlist
     - the revision's, with the ECO's cells

Status
------

The figures in this guide come from the runs named with them. The views
and layouts handed off at this commit are those of two release runs from
empty build folders: run rel16 (``make -j3 signoff``) built the base and its
two revisions, and run rel16w2 (``make signoff-w8``) the derivative and its
revision 1. Each design ended SIGNOFF PASS with the project's own scripts
passing, and the sign-off pending list has no row. These layouts replace
those of releases 1.0 to 1.2, which hold the faults mended since (the
design review's rows X1 to X5 and Z1). The mended RTL changes the stream
rules of the prediction intake (ceil(Y / 8) block rows for every stripe, see
"Errors" in the interface) and the latency of the status bits (the
specification's "Status crossing" and, for ``WINDOW_EDGE``, "Revision 2:
window-edge rejection"). The README names the commits of both runs.

Revision 1's edge-aware penalty awaits the customer's validation; leave
``EDGE_THRESHOLD`` at its reset value of 255, which disables it. Revision 2's
changed invalid rule awaits the post-filter owner's approval.
