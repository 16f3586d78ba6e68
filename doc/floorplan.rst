Floorplan
---------

The block is a rectangle of about 2:1, long from west to east, and its data
flows in the same direction: streams enter at mid-west, the line buffers and
census feed the cost store and the aggregator in the middle, and the output
stream leaves at mid-east. The outline is fixed at RTL freeze from the
measured cell area.

Outline
~~~~~~~

The core height is set by a column of four cost macros. Each macro is
416.54 um tall, and the macros of a column stand at a pitch of 176 rows
(478.72 um), so that each starts on a row and the channel between two macros
is 62.18 um, at least the 60 um that a column of sky130 SRAMs needs to route.
The channels at the core's north and south edges serve one macro each and are
at least 40 um. The column is then 3 x 478.72 + 416.54 + 2 x 40 = 1932.7 um,
which rounds up to 711 rows, or 1933.92 um.

The width was fixed at RTL freeze from the routed area at 44% utilization,
counted as OpenROAD counts it: standard cells, taps and macros over the core,
with decap and fill left out. Run close-1 measured 603,190 um2 of standard
cells, 75,651 um2 of taps and 2,845,385 um2 of macros (10 x 683.1 x
416.54 um), 3.524 mm2 in all. Over 0.44 that is a core of 8.010 mm2, and
over a height of 1933.92 um a width of 4141.6 um, which is 9004 sites or
4141.84 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - Core
     - 4141.84 x 1933.92
   * - Die
     - 4162.08 x 1955.68 (the core with 10.12 um at the sides and 10.88 um
       at the top and bottom), 8.140 mm2
   * - Rows
     - 711, 2.72 um each, site ``unithd``

``make check-floorplan`` holds the routed block at 44% within half a point
(``CHECK_DB=build/fix/final.odb``, the final database). Before routing only the upper bound of
44.5% applies, since the tree, the repairs and the diodes are still to come.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region (x in the core, um)
     - Contents
   * - 0 to 800
     - input registers, the two line-buffer macros
   * - 800 to 1587
     - window predictor, 5x5 windows, census, census register and taps, costs
   * - 1587 to 2297
     - cost macros 0 to 3
   * - 2297 to 3067
     - aggregator and winner, register block at the north edge
   * - 3067 to 3777
     - cost macros 4 to 7
   * - 3777 to 4141.84
     - output registers

The two macro columns are 710 um wide each, and the west region is set by
the line-buffer column and the input registers. The 187 um that the outline
gained at freeze went to the two logic regions in proportion to the cell
area that run close-1 placed in each: 293,545 um2 in the census and cost
region (680 um wide before) and 223,986 um2 in the aggregator region (690 um
before). The census and cost region therefore grew by 107 um and the
aggregator region by 80 um. Both regions carry the densest wiring of the
block, the window select off the census register and the 500 bits that the
eight cost macros exchange with the aggregator, and at close-1 both held
cells at about a fifth of their area, so the wiring, not the cell area,
sets how full they may be. The output region keeps its width, since it holds
only the output registers.

Macros
~~~~~~

Each macro column is 710 um wide: the 683.1 um macro and a halo of 13.45 um
on each side. The same halo holds above and below each macro. No row is
made inside a halo, so no cell is placed there. The macros are found by their
instance paths, stand on the site and row grid, and are fixed.

A macro's read port has its data on the top edge and its address and chip
select on the east edge (the address bits 7 and 8 are on the bottom edge).
Its write port has its data on the bottom edge and its clock, chip select and
address on the west edge. The west column stands upright and the east column
is mirrored about the vertical axis, so that every read address faces the
aggregator. In each column the macros alternate between upright and flipped,
so that the read data of a pair share one channel and the write data share
the next one.

.. list-table::
   :header-rows: 1

   * - Instance
     - x (core, um)
     - y (core, um)
     - Orientation
   * - ``u_line_buffer.u_right.u_macro``
     - 103.50
     - 519.52
     - R0
   * - ``u_line_buffer.u_left.u_macro``
     - 103.50
     - 998.24
     - MX
   * - ``u_aggregator.u_cost_store.g_bank[0..3].u_bank.u_macro``
     - 1600.34
     - 40.80 + 478.72 k
     - R0, MX, R0, MX
   * - ``u_aggregator.u_cost_store.g_bank[4..7].u_bank.u_macro``
     - 3080.62
     - 40.80 + 478.72 k
     - MY, R180, MY, R180

The line buffers stand level with banks 1 and 2, against the east end of the
west region, so that their shared read channel lies at mid height
(y = 967 um). The delayed pixel reaches the census through that channel, and
the write controls on the west edge face the input registers.

Channels
~~~~~~~~

The read data arrive half a cycle before they are captured, so the capture
flip-flops must sit within about 100 um of the pins. The channels between
and beside the macros hold those flip-flops and the write-back registers and
are otherwise kept free, because logic placed there crowds the channel mouths
that the routes to the aggregator pass. Each channel carries a soft placement
blockage, except over a window in front of the data pins it serves (the read
data in a read channel, the write data and mask in a write channel), widened
by 20 um on each side. Global placement keeps out of a soft blockage, and
legalization may move a cell into it.

After global placement each single load of a macro output, the capture
flip-flop or the buffer ahead of it, is moved in front of its pin, 16 um
outside the macro, and legalization finds it a site there. In close-2 such
captures stood 60 to 124 um away, and one read output drove 38.7 fF against
its 27.6 fF limit.

Pins
~~~~

Pins are placed from the data flow, found by name, and kept on met2 (north
and south) and met3 (west and east).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
   * - west
     - ``pix_clk``, ``pix_rst_n``, ``s_pix_*``, ``s_pred_*``
     - centered on the line-buffer read channel, 2.72 um apart
   * - east
     - ``m_dsp_*``
     - at the same height, 2.72 um apart
   * - north
     - ``hclk``, ``hresetn`` and the AHB-Lite ports
     - centered over the register block (x = 2682 um in the core), 3.68 um
       apart
   * - south
     - ``scan_in[k]`` and ``scan_out[k]``
     - chains 0 to 4 at the middle of five equal strips from west to east,
       chain 5 under the register block, ``scan_en`` and ``test_mode`` 40 um
       east of the middle

Clock trees
~~~~~~~~~~~

Every branch of both trees has the same depth, so the tree balances by
construction. Each flip-flop hangs on a ``clkbuf_8`` leaf buffer that serves
at most 20 clock pins within 80 um, and each leaf buffer on a branch cell
that serves at most four leaf buffers within 240 um. A branch cell is a clock
gate where the flip-flops are gated, cloned once for every group of its
leaves (the clones share its enable and test enable), and a
``clkdlybuf4s15_2`` stand-in where they are not, chosen at the slow corner as
the cell whose ungated flip-flops arrive closest to the gated ones. The tree
builder then connects the branch cells alone. Each SRAM's clock pins hang on
the leaf of the flip-flops that capture its read data, and the registers on
port paths are held within 0.12 ns of their clock's mean arrival at the
slow corner.

The insertion delay follows from the die. The tree runs from the clock pin
at the middle of the west edge to the far corner of the core, the core width
plus half its height, 5.11 mm. The trunk takes about 0.8 ns per mm at the
slow corner and the branch cell, leaf buffer and leaf wire up to 1.0 ns, so
the mean insertion delay of ``pix_clk`` must stay under 5.09 ns at
ss_100C_1v60. ``make check-clocks`` holds both trees to this bound after
the tree stage and after closure, together with 150 ps of clock-pin slew at
tt_025C_1v80 and at most 64 clock pins on one net. The tree of close-2, whose
gated branches were padded with delay chains, took 7.53 ns.

Clock nets route on met3 and met4.

The tree has one known weakness. The input buffer of ``pix_clk``
(``input37``, a ``buf_16``) drives the whole wire to the root of the tree
(``clkbuf_0_net37``, a ``clkbuf_16``), which the tree builder places among
the sinks rather than at the pin. The worst-path excerpts of the base's
final database (run rel-1d, func at ss_100C_1v60) show that net at 0.305 pF,
with 0.472 ns of slew at the buffer's output and 0.502 ns at the root's
input. The clock reaches the root at 0.634 ns and leaves it at 1.256 ns, so
about 1.3 ns of the mean insertion delay of 4.259 ns (run fix-2) is spent
before the first buffer below the root. No slew, capacitance or timing limit
is violated, and the released databases keep this tree. A next floorplan
should place the root buffer at the pin, or drive the trunk to the tree's
centre through repeaters, so that no stage drives a wire of this length.

Power grid
~~~~~~~~~~

The grid has met1 rails along the rows, met4 straps 1.6 um wide at a pitch of
55.2 um, and met5 straps 3.2 um wide at a pitch of 239.36 um, half the macro
pitch, with ``VPWR`` and ``VGND`` alternating. The met5 straps are the block's
supply pins, and the rest of met5 is left to the top. Because the macro pitch
is twice the strap pitch, every macro is crossed twice by each net at the same
heights. A macro grid joins each SRAM's met4 ring (``vccd1``, ``vssd1``) to
the met5 straps above it. Static IR drop must stay within 3% on each rail,
with 5 mW for each macro.

Taps and rows
~~~~~~~~~~~~~

Tap cells (``sky130_fd_sc_hd__tapvpwrvgnd_1``) stand every 14 um in each row,
so that no cell is more than 15 um from a tap. A row shorter than 14 um gets
no tap, so the macros are placed to leave none: the narrowest row segment is
the 90 um strip west of the line buffers.

Routing layers
~~~~~~~~~~~~~~

Signals route on met1 to met4 and the clock on met3 to met4. The power grid
uses met1, met4 and met5.

Long nets
~~~~~~~~~

Placement, global routing and closure split every net longer than 1000 um.
At the slow corner a buf_8 drives with about 0.4 kOhm, and a met2 wire has
0.89 Ohm and about 0.17 fF per um. The transition at the end of a wire of
length L is then about 2.2 (0.068 L + 7.6e-5 L^2) ps, which reaches half the
0.75 ns slew limit at 1100 um. The other half is left for the detours of
detailed routing and the antenna diodes. Global routing repairs antennas
with a ratio margin of 10%, down from the 30% that placed 6,972 diodes in
run grt-3, up to 11 on one net.

Placement density
~~~~~~~~~~~~~~~~~

Global placement runs at a target density of 0.40. The aggregator, winner and
register block must stay at no more than 70% density in every 50 um bin that
holds their flip-flops, so that the cells of the ECOs legalize next to the
logic they change.

Checks
~~~~~~

``make check-floorplan`` holds the placed design to these rules: the outline,
utilization within 40% to 48% until RTL freeze (44% at freeze), the macro
regions, orientations and channels, the halos and channel keep-outs, rows
long enough for taps, every supply pin on its net, each port on its edge,
signals on met1 to met4, the density of the ECO regions, and scan. Before the
chains are stitched it checks that every flip-flop is a scan flip-flop. After
stitching it traces six chains from ``scan_in``: chains 0 to 4 must hold only
``pix_clk`` flip-flops and differ in length by one at most, and chain 5 must
hold the ``hclk`` flip-flops.

Derivative of a window of 8
---------------------------

The derivative ``balaton_sgm_w8`` keeps the base's data flow from west to
east and its pin sides, but its cost store has six macros, so each cost
column holds three. Its floorplan is made by the same script, which takes
the derivative's figures when ``DESIGN`` is ``balaton_sgm_w8``.

Columns and channels
~~~~~~~~~~~~~~~~~~~~

The cost columns hold the macros in the base's order from south to north:
bank 0 upright, bank 1 flipped and bank 2 upright in the west column (banks
3 to 5, mirrored, in the east column). Banks 0 and 1 share a read channel of
62.18 um, as in the base. Banks 1 and 2 face each other with their write
ports, and their write channel is the one that the census-to-aggregator bus
crosses. Bank 2 reads into the channel at the core's north edge.

A channel through a column runs from west to east, so only the horizontal
layers cross it. In sky130hd met2 and met4 are vertical, which leaves met3,
and met1 where the cells leave it free. The bus channel is therefore sized
from met3 alone, after the global router's layer adjustment of 10%. At a
pitch of 0.68 um that is 1.32 usable tracks per um of channel. The bus
carries about 75 nets (costs, window bases, row valids, realignment shifts,
column and control bits), and the channel's own nets are the write data and
masks of banks 1 and 2, 72 nets. To keep the 147 nets on at most half of the
usable tracks the channel must be at least 2 x 147 / 1.32 = 222 um wide, and
``make check-floorplan`` holds it to 240 um. The met5 straps stand at half
the base's macro pitch, 88 rows (239.36 um), and cross every macro at the
same heights only when the macro starts on that grid. Bank 2 therefore
stands 88 rows higher than a 62.18 um channel would put it, which makes the
bus channel 301.54 um. A first floorplan with bank 2 off that grid lost 20
vias between met4 and met5 at its north edge (PDN-0110).

.. list-table::
   :header-rows: 1

   * - Channel (south to north)
     - Height (um)
     - Serves
   * - core edge to bank 0
     - 40.80
     - write port of bank 0
   * - bank 0 to bank 1
     - 62.18
     - read ports of banks 0 and 1
   * - bank 1 to bank 2
     - 301.54
     - write ports of banks 1 and 2, and the bus
   * - bank 2 to core edge
     - 40.42
     - read port of bank 2

The column is 40.80 + 3 x 416.54 + 62.18 + 301.54 + 40.42 = 1694.56 um,
623 rows, and this sets the core height. The line buffers stand at the
base's heights (rows 191 and 367), so their shared read channel at
y = 967 um lies inside the height of the bus channel, and the streams enter
level with it.

Outline
~~~~~~~

The width follows from the cell area measured at RTL freeze. The
derivative's synthesis gives 34,018 standard cells of 289,281 um2 besides
the eight macros. The trial run w8-t1 of the flow on that netlist
measured 484,555 um2 of cells and taps after the clock tree stage, and in the base the area grew by 5.1% from the
tree stage to the final database (628,063 um2 after the tree in the
rebuild rel-1d, 659,815 um2 in fix-2's final database). With about 3,600 um2 of spare cells and the 2,276,308 um2 of
eight macros, the block needs 2.789 mm2, which at 44% is a core of
6.339 mm2. Over a height of 1694.56 um that is 3741 um, rounded up to
8,139 sites, 3743.94 um. The core is 2.2 times as wide as it is tall.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - Core
     - 3743.94 x 1694.56
   * - Die
     - 3764.18 x 1716.32 (the core with 10.12 um at the sides and 10.88 um
       at the top and bottom), 6.461 mm2
   * - Rows
     - 623, 2.72 um each, site ``unithd``

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region (x in the core, um)
     - Contents
   * - 0 to 800
     - input registers, the two line-buffer macros
   * - 800 to 1671
     - window predictor, 5x5 windows, census, census register and taps, costs
   * - 1671 to 2381
     - cost macros 0 to 2
   * - 2381 to 2884
     - aggregator and winner, register block
   * - 2884 to 3594
     - cost macros 3 to 5
   * - 3594 to 3743.94
     - output registers and their spare cells

The line-buffer column and the macro columns keep the base's widths. The
output region is cut to 150 um, because it holds only the output
registers. The rest, 1374 um, is shared by the two logic regions in
proportion to the cell area that the base placed in each, scaled by each
region's share of the derivative's synthesized area: 63% (871 um) to the
census and cost region and 37% (503 um) to the aggregator region.

Pins, grid and clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins follow the base's rules: the streams and ``pix_clk`` centred on the
line-buffer read channel at the west edge, the output stream at the same
height on the east edge, the bus centred over the aggregator region
(x = 2632.5 um in the core) and the scan ports along the south edge. The
power grid is the base's, and its met5 pitch of 239.36 um is half the
pitch of banks 0 and 1.

The clock tree's reach is the core width plus half its height, 4.59 mm, so
``make check-clocks`` bounds the mean insertion delay of ``pix_clk`` at
ss_100C_1v60 by 0.8 x 4.59 + 1.0 = 4.67 ns.

The registers on port paths are held to their clock's mean arrival as in
the base. In the derivative the pixel-side registers of the register block
(the taken values and the pixel side of the status crossing) sit behind the
block's transfer clock gate about 2.7 mm from the clock pin. The first build (run w8-1) put a
buffer on the gate's output for each late register, and with 22 of them the
gate drove 27 pins and every one of them arrived 0.45 to 0.6 ns after the
mean of 4.57 ns. Late registers behind a clock gate now share a clone of
the gate, fed from the gate's clock input, so the gate's own load does not
grow. A late register's buffer stands beside the register, far from the
branch cell that feeds it, so the derivative takes the net for it 0.6 ns
ahead of the mean rather than the base's 0.2 ns: from the chosen net to
the register, the register block's flip-flops took 0.74 ns in run w8-2.
After the tree of run w8-3 the ``pix_clk`` port registers arrived at 4.46
to 4.65 ns and the ``hclk`` ones at 1.75 to 1.88 ns at ss.

The base's weakness at the root of the ``pix_clk`` tree (section "Clock
trees") is larger in the derivative. In the final database of run w8-rel4
the input buffer stands at the pin and the root 1,730 um east of it, and
their net, which also carries six antenna diodes, has 0.372 pF. The
worst-path excerpts of run w8-rel (func at ss_100C_1v60, byte for byte those
of w8-rel4) show 0.572 ns of slew at the buffer's output and 0.607 ns at the
root's input. The clock reaches the root at 0.707 ns and leaves it at 1.312
ns, of a mean insertion delay of 4.317 ns. This too violates no limit, and
release 1.1's database does not change. The next floorplan of the
derivative should take the same remedy as the base's.

Spare cells
~~~~~~~~~~~

The derivative ``balaton_sgm_w8`` carries spare cells, so that a fault found
in silicon can be mended by a change to the metal layers alone. The base
carries none. ``flow/spares.tcl`` adds them in the placement stage, after
global placement has put the units in their regions and before repair and
legalization. Their target is 1% of the cells of the synthesized netlist,
rounded to clusters of about ten cells, since timing-driven placement adds
a different number of buffers in each mode.

The spares stand in clusters. Each cluster holds the cells below and one
``sky130_fd_sc_hd__conb_1`` tie cell, all laid out in two or three rows of
about 20 um and legalized with the rest of the design.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
   * - NAND2
     - ``sky130_fd_sc_hd__nand2_2``
     - 2
   * - NOR2
     - ``sky130_fd_sc_hd__nor2_2``
     - 2
   * - Inverter
     - ``sky130_fd_sc_hd__inv_2``
     - 2
   * - 2-input mux
     - ``sky130_fd_sc_hd__mux2_1``
     - 1
   * - Buffer
     - ``sky130_fd_sc_hd__buf_2``
     - 1
   * - Scan flip-flop on ``pix_clk``
     - ``sky130_fd_sc_hd__sdfxtp_1``
     - 2, or 1 in the register block
   * - Scan flip-flop on ``hclk``
     - ``sky130_fd_sc_hd__sdfxtp_1``
     - 2 in the register block only

The clusters are shared among four regions: half go to the aggregator
(``u_aggregator`` without the cost store and the winner), a fifth to the
winner (``u_aggregator.u_winner``), and 15% each to the register block
(``u_regs``) and to the output stream, which runs from the ``m_dsp_*``
output registers through their port buffers to the pins at the east. The
register block holds the pixel-side shadow registers as well, so its
clusters carry a flip-flop on each clock. Each region's placed cells are
halved across their longer side until there is one group for each cluster,
and the cluster stands at the cell nearest the middle of its group where it
keeps clear of the macros, their 13 um halos and the soft channel
blockages.

Every cell is named after its region, cluster and kind, for example
``spare_winner_3_mux2_0`` and ``spare_regs_1_flop_hclk_0``, and the tie net
of a cluster is ``spare_<region>_<cluster>_low``. Every input of a spare
gate is tied to the LO output of its cluster's tie cell, and every output is
left open. A spare flip-flop has only D tied. Its clock pin is on the net
behind the clock's port buffer, where the clock tree hangs every ungated
flip-flop on a leaf buffer, and its SCD and SCE are left open, so that scan
stitching takes it into a chain by location like any other flip-flop. The
spares are therefore counted in the chain balance, and scan stays full.

In run w8-1 the 34,018 standard cells of the synthesized netlist gave 345
spares in 34 clusters (1.01%), with 34 tie cells on top. All spare
flip-flops were stitched: the pixel chains held 1415, 1415, 1415, 1414 and
1414 flip-flops and the ``hclk`` chain 118, and the floorplan check counted
every scan flip-flop as chained.

To use a spare in a metal-only change, you take the pins that you need off
the cluster's tie net and connect them to the signals of the fix. No cell is
added, moved or removed, so the base layers, the placement, the pins and the
outline stay as they were. A spare flip-flop keeps its place in its chain
and its clock leaf, and only its D comes off the tie net. Its Q already
drives the next flip-flop's scan input, and the new loads join that net.

The spare mix has one known weakness. The spare flip-flops are
``sdfxtp_1``, without reset, while the block's control registers reset
asynchronously. Revision 1 of the derivative, which makes the window-edge
rule switchable in metal, pays for this. Its six new flip-flops are
``write_edge_rule``, ``read_edge_rule`` and ``edge_valid`` on ``hclk``,
``transfer_edge_valid`` on ``hclk`` without reset, and ``taken_edge_valid``
and ``cfg_edge_valid`` on ``pix_clk``. The five that reset do so
synchronously, through a spare NAND2 that takes the reset and an inverter
ahead of D. The two bus flags share one such pair in their address decode,
so four pairs are used. A fifth pair masks the taken bit at the shadow
load, because a synchronous reset leaves the old value in the first cycle
of a lone ``hresetn`` while the asynchronous neighbours already read their
reset values (design review, V1). The reset costs 10 of the revision's 35
spare gates (run w8e1-t9), and it works only because the specification
requires both clocks to run during either reset. A spare ``sdfrtp_1``, with
its ``RESET_B`` on the reset tree of its neighbours, would have needed none
of these gates. An unused one must have ``RESET_B`` tied to the cluster's HI
output, so that it still shifts in its chain. The next derivative should
therefore carry spare flip-flops with an asynchronous reset beside the plain
ones. Release 1.1's database does not change.
