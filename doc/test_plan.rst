Test plan
=========

The top-level testbench checks ``balaton_sgm`` at its ports against the
bit-exact reference model. Every output beat is compared with the model's
data, ``tlast``, ``tuser`` and its timing (11 ``pix_clk`` edges after the
completing beat), and every register read with the value that the interface
specification gives. The cases are written by the model's generator.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=workload``
     - two 512 x 16 stripes, 32 idle cycles per line, no gaps; prints
       ``FIGURE pixels_per_clock``
   * - ``test=gaps``
     - random gaps inside lines
   * - ``test=pix_reset_odd``
     - ``pix_rst_n`` alone in mid-traffic after an odd number of writes, the
       DMA restarted at the next stripe, a stripe start and a register access
       in the first cycles allowed after the release, resets during a
       configuration transfer, and the status request at 1 across the reset
   * - ``test=h_reset_even``
     - ``hresetn`` alone in mid-traffic after an even number of writes, an
       access in the first ``hclk`` cycle after release, resets during a
       transfer, and the status request at 1 across the reset
   * - ``test=both_resets`` (two seeds)
     - both resets together from a random start, at their minimum length
   * - ``test=config_phase``
     - configuration writes in every cycle phase around a stripe start and
       around the first beat of input row 4
   * - ``test=w1c``
     - clearing writes swept across a new event of each status bit, and
       status events on adjacent edges (below)
   * - ``test=errors``
     - every line-length error, prediction errors, underruns with late rows,
       a late block row 0, a stripe's row 0 found at a later move-on,
       stripe starts after columns 1, 2, 3, 5 and 6, and the block rows of
       stripes that end early (below)
   * - ``test=widths``
     - wide, narrow and wide stripes back to back
   * - ``test=limits``
     - penalties and the uniqueness margin at their limits, predictions at
       0, 127 and above
   * - ``test=registers``
     - the register map, reserved bits and addresses, non-word accesses and
       random transfers

Status event pairs
~~~~~~~~~~~~~~~~~~

At the end of ``test=w1c`` the bench raises two events of one status bit on
adjacent ``pix_clk`` edges, in each of the five ways below, and one beat
with two errors. Each input is tried 20 times, each after a pixel reset and
a lead of 0 to 39 idle cycles, so that the last beat falls at a random phase
of ``hclk``. ``STATUS`` is read 20 ``hclk`` cycles after the last beat, must
hold exactly the expected bit in every try, and is then cleared. The run
prints the count of tries that set the bit for each input. A crossing that
carries each event as a toggle sets the bit of a pair in only 11 to 17 of 20
tries, and the beat with two errors in all of them.

.. list-table::
   :header-rows: 1

   * - Input
     - Bit
   * - a block row of 66 beats with ``s_pred_tvalid`` held high, beats 65
       and 66 taken at adjacent edges
     - ``PRED_ERROR``
   * - a one-beat partial row, then two ``s_pred_tuser`` beats back to back
     - ``PRED_ERROR``
   * - 64 beats and a 65th without ``s_pred_tlast``, then a ``s_pred_tuser``
       beat that replaces the row
     - ``PRED_ERROR``
   * - column X-1 of line 1 without ``s_pix_tlast``, then a stripe start
       with ``s_pix_tlast`` on the next cycle
     - ``LINE_ERROR``
   * - two stripe starts with ``s_pix_tlast`` on adjacent cycles
     - ``LINE_ERROR``
   * - a stripe start with ``s_pix_tlast`` within line 1 (two errors on one
       beat)
     - ``LINE_ERROR``

Block rows of stripes that end early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last part of ``test=errors`` sends the block rows of stripes that end
before their rows are used, as the DMA must, and checks that each later
stripe runs on its own rows. ``+test=stripe_rows`` runs this part alone. Each
case starts from a pixel reset, so that a fault stays in its own case, and
uses the reset configuration. The stripes are 24 x 14 (``config``) and
32 x 16 (``resets``) in turn, whose predictions differ in every block, so
that a stripe on another stripe's rows gives wrong output words. Every output
beat of the other stripes is compared with the model, and ``STATUS`` is read
after each case. The DMA is stopped once the last output has left, and a beat
that the intake did not take fails the case.

.. list-table::
   :header-rows: 1

   * - Case
     - Stripes
     - ``STATUS``
   * - line 0 ends at column 9, line 0 without ``s_pix_tlast`` at column
       511, line 1 ends at column 9, line 1 without ``s_pix_tlast`` at column
       X-1, line 0 or line 1 cut by a stripe start after column 6, and a
       stripe start that carries ``s_pix_tlast``
     - a clean stripe, then the aborted one, whose block row 0 the DMA sends
       after the first stripe's last move-on and its row 1 after that, then
       two clean stripes
     - ``LINE_ERROR``
   * - stripes of 1 and of 2 lines
     - as above, the short stripe with its one block row
     - 0
   * - a late row 0
     - a stripe of 6 lines whose one block row is sent after the next stripe
       starts (its output rows are checked as invalid), then two clean
       stripes
     - ``PRED_UNDERRUN``
   * - eight stripes ahead of the DMA
     - a clean stripe, eight stripes of one line, whose block rows are sent
       once the eighth has started, then two clean stripes, so that the
       intake's lead reaches -8
     - 0
   * - a stripe of 9 lines
     - a stripe of 9 lines with both its block rows, the second never moved
       on, then two clean stripes
     - 0

Gate-level scripts
------------------

Three short scripts in ``tb/gate/`` simulate a netlist of ``balaton_sgm`` in
Icarus Verilog. They use the kit's cell models, compiled with ``FUNCTIONAL``
and a unit delay of 1 ns on every flip-flop and latch. Every other cell has no
delay, so the clock tree and hold buffers of a routed netlist cause no race.
Flip-flops, latches and the words of the kit's SRAM model start unknown (X).
The runs therefore show which unknown state reaches the ports, which the
netlist runs of sign-off, started from random two-state values, cannot show.

Each script takes the netlist as its first argument. It accepts the
synthesized netlist and the final one, with bus or bit-blasted port names,
plain or scan flip-flops, taps and fill. A netlist whose ports differ from
the interface specification (power pins included) or that lacks its ten SRAM
macros is refused. The scripts print their progress, keep their files in
``$BUILD_DIR/gate/<check>/`` (``--work`` gives another folder) and exit
non-zero on any miss.

.. list-table::
   :header-rows: 1

   * - Command
     - Passes when
     - Time
   * - ``tb/gate/run_reset.py NETLIST``
     - no control output is unknown from the first clock edge after each
       reset is asserted to the end of the run, and no output beat or read
       carries unknown data
     - 20 s
   * - ``tb/gate/run_latency.py NETLIST``
     - every output beat follows its completing beat by the same number of
       cycles, at most 12 and equal to the specification's LAT of 11
       (``--latency`` sets the expected value)
     - 20 s
   * - ``tb/gate/run_scan.py NETLIST CHAINS``
     - ``scan_out[i]`` repeats ``scan_in[i]`` exactly as many shift cycles
       later as chain i has flip-flops, for every chain
     - 2 min

The times include compilation and are for the design at full size, with its
clock tree, taps and about 8,000 scan flip-flops.

Reset run
~~~~~~~~~

Every input is driven from time 0, so the only unknown state is that of the
flip-flops and the memories. Both resets are asserted together and held for
their minimum length of 80 ns, and ``hresetn`` is released just after a
rising edge of ``hclk``. A register read and write follow on the bus, and a
20 x 8 stripe with gaps inside its lines on the pixel stream. ``pix_rst_n``
is then asserted alone while output beats are in flight, and ``hresetn``
alone during the next stripe, before its shadow load.

The control outputs are checked at every change and at every edge of their
own clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - Control outputs
   * - ``pix_clk``
     - ``m_dsp_tvalid``, ``m_dsp_tlast``, ``m_dsp_tuser[1:0]``, ``s_pred_tready``
   * - ``hclk``
     - ``hreadyout``, ``hresp``

These are the outputs that a neighbor samples in every cycle, or that mark
the line and stripe structure (``tlast``, ``tuser``) from which the
post-filter derives its timing. Each of them leaves a flip-flop with a reset,
or is a constant, so an unknown value there is a fault even outside a beat.
``m_dsp_tdata`` and ``hrdata`` are data. They are checked only where they are
valid: on every output beat, and at the end of each read's data phase.
Because the cost store's words for absent neighbors are ignored, unknown
memory contents must never reach an output beat. ``scan_out`` is meaningful
only in shift mode and is not checked here.

A clock gate (``sdlclkp``) whose enable is unknown gives an unknown clock,
and a flip-flop behind it then keeps its value only where D equals Q. Before
the reset, the run prints which controls are unknown, to show that the
netlist does start unknown.

Latency run
~~~~~~~~~~~

The first stripe starts right after both resets, as soon as its block row 0
of predictions has been taken. Three stripes are sent: 24 x 8 with gaps in
20% of the line cycles, 16 x 6 with 40% and 20 x 7 with none, each line
followed by 32 idle cycles. The completing beat of output pixel (x, y) is
input beat (x+2, y+2). The bench pairs the output beats with the completing
beats in order, checks ``m_dsp_tlast`` and ``m_dsp_tuser[0]`` against the
pair and prints ``latency N cycles`` with the count of beats checked (152).

Scan flush
~~~~~~~~~~

The chains file has a line for each chain with its index, clock and length,
either bare (``0 pix_clk 1577``) or with keywords (``chain 0 clock pix_clk
length 1577``). Lines with a single name that follow a chain's line list its
flip-flops, and their count must equal the length. The run holds
``scan_en`` and ``test_mode`` at 1 and both resets inactive, and runs both
clocks at 40 ns, ``hclk`` a quarter period after ``pix_clk``. Because of
that offset, a chain that crosses from one clock to the other, or a chain
listed under the wrong clock, shows a length one flip-flop short. Each chain
takes a random bit at every edge of its own clock, for the longest chain's
length plus 256 edges. Where a chain fails, the run prints the delay at which
its ``scan_out`` does follow ``scan_in``, if there is one.

Mutant survivors
----------------

Sign-off's ``mutants`` check draws 30 mutants over all modules and 20 in
control logic. The bench catches 29 and 18 of them, and the three survivors
are listed below by their number in ``mutants/mutants.csv``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 1
     - ``u_regs.u_status_sync.first_stage`` is never reset
     - proved equal to the RTL at the ports of ``sgm_regs``
   * - 93
     - ``u_regs.taken_ack`` is never reset
     - proved equal to the RTL at the ports of ``sgm_regs``
   * - 100
     - ``u_aggregator.u_cost_store.s8_write`` is stuck at 1
     - proved equal to the RTL in every word that a path reads, in the base
       and in the derivative

The bench already has twelve runs, the
most that sign-off accepts, and no run was added for these mutants. Because
sign-off does not read the proofs below, its figures stay at 29 of 30 and 18
of 20.

Reset mutants
~~~~~~~~~~~~~

Both reset mutants turn a flip-flop whose input is held at 0 by the same
reset into one that loads that input at every clock edge. The status request
is cleared by ``hresetn``, and the synchronized request is cleared by the
crossing reset of ``taken_ack``. The mutant therefore differs from the RTL only
between the assertion of a reset and the next edge of its clock. The
specification's minimum reset length of 4 ``hclk`` and 4 ``pix_clk`` cycles,
with both clocks running, puts several edges inside every reset, so you
cannot see the difference at any port.

``tests/formal/prove_reset_mutants.py`` proves this with SBY. It writes each
mutant as a renamed copy of ``rtl/sgm_regs.sv`` (and of ``rtl/sgm_sync.sv`` for
mutant 1), places the copy beside the unchanged ``sgm_regs`` in
``tests/formal/regs_miter.sv`` and proves that every output of the two is
equal in every solver step (``multiclock on``, ``abc pdr``). The miter makes
these assumptions:

- Both clocks and every other input may change in any step, with
  ``scan_en`` and ``test_mode`` at 0.
- Both resets are asserted at the start, with both clocks low.
- A reset is released only after 4 rising edges of each clock since it was
  asserted. The release of ``hresetn`` need not follow an ``hclk`` edge.
- ``pix_rst_n`` reaches ``pix_rst_sync_n`` through ``sgm_reset_sync``, as at
  the top.
- Each clock gate is modeled in ``tests/formal/clock_gate_model.sv`` by a
  latch that is open while the clock is low.

The script also checks the miter itself. A cover run with the unchanged copy
must reach a set ``STATUS`` bit and a written ``P1`` at ``cfg_p1``, to show
that the assumptions leave traffic possible, and the unchanged copy must be
proved equal. With the minimum length set to 0 edges, both mutants must fail.
Run it from the root of the repository::

    python3 tests/formal/prove_reset_mutants.py --work DIR

The work folder defaults to ``$BUILD_DIR/formal`` and is emptied first. The
script prints each result and exits non-zero if any run does not end as
expected. The whole run takes about 100 s and gave these results:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - cover, unchanged copy, 4 edges
     - both covers reached, at steps 13 and 20
   * - prove, unchanged copy, 4 edges
     - PASS
   * - prove, mutant 1, 4 edges
     - PASS
   * - prove, mutant 93, 4 edges
     - PASS
   * - prove, mutant 1, 0 edges
     - FAIL as expected, ``hrdata`` differs
   * - prove, mutant 93, 0 edges
     - FAIL as expected, ``cfg_p1``, ``cfg_p2`` and ``cfg_uniqueness`` differ

Memory-guard mutants
~~~~~~~~~~~~~~~~~~~~

Mutants 9, 100 and 106 remove the guards that keep an SRAM macro from
reading and writing one address at the same rising edge. The specification
forbids such a cycle, because the macro's read data are undefined in it. The
kit's behavioral model only prints a warning and returns the old or the new
word, which the bench cannot see at the ports.

The bench therefore runs with the project's own model of the macro,
``tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv``, which the sign-off configuration
names as the model of ``sky130_sram_2kbyte_1rw1r_32x512_8``. It keeps the
timing of the kit's model. Both ports are latched at the rising edge, port 0
writes in the low phase, and port 1 drives its read data 3 ns after the
falling edge. When port 1 latches a read of the address that port 0 latches
for a write, the model stops the run with ``$error`` and leaves the read word
unknown. The check is placed in the model because the bench must not reach
inside the design, and the model is present in every simulation of the
bench, on the RTL and on both netlists. The unchanged design never meets the
condition, because each guard compares the exact addresses that reach the
macro pins. If you change the model, keep this check, or mutants 9 and 106
survive again.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - 9
     - the write select of cost-store bank 6 (``csb0``) is always active
     - caught in every run
   * - 106
     - the column compare of the left line buffer's write guard is stuck
       at 0
     - caught in ``test=errors``, on address 1 at the stripe start after
       column 1 of line 5

Mutant 100 is not caught, because it never makes a collision at the macro
pins. Its read guard drops every read of the column in the write-back
register, so port 1 never reads the address that port 0 writes. It differs
from the RTL in two ways, and neither reaches an output.

- Every cost-store bank (eight in the base, six in the derivative) writes the
  word in the write-back register to its column in every cycle. The memory
  already holds that word, except when a pixel reset comes between the load
  of the register and the write. The next stripe starts its upper paths
  afresh in its first output row (input row 4), and that row rewrites every
  output column before the next row reads it.
- A read of the column in the write-back register is dropped when no write
  is pending. Within a row, that column lies behind the column being read.
  At the start of a row it is still column X-3 of the row above, until the
  row writes column 2. The beat of column 2 makes that write six cycles after
  its own read, and until then the row reads only columns 511 and 0 to 8.
  Because X is at least 16, column X-3 is not among them. Such a read is
  therefore made only up to the first output row of a stripe, where the
  register still holds a column of an earlier stripe, and those rows do not
  use their upper words.

``tests/formal/prove_cost_store_mutant.py`` proves these arguments with SBY.
It writes the original and the mutant as renamed copies of
``rtl/sgm_cost_store.sv``, the mutant with ``s8_write`` tied to 1 (in reset
too), and places both in ``tests/formal/cost_store_pair.sv``, which takes the
place of ``sgm_cost_store``. Each macro of both stores (sixteen in the base,
twelve in the derivative) is modeled by
``tests/formal/cost_store_sram_model.sv``. The model has the timing of the
bench model (both ports latched at the rising edge, written and read in the
low phase) but keeps only the word at a tracked column, which the solver
chooses freely and then holds. A read of any other column, a deselected read
and a collision return free data, and the model asserts that no collision
occurs. Because the tracked column can be any column, the proof covers every
word. Each memory starts with its own free contents.

The pair tags every word that is read at the tracked column and follows the
tag to the stage-5 registers. It also records whether both stores made the
read and whether it was clean, which means that the two memories held the
same word at the tracked column. A write of the column by the original makes
it clean. A write by the mutant alone makes it unclean, unless the original
has already written the word that is in the write-back register. The proof
has two steps:

- Access order, in ``tests/formal/cost_store_miter.sv``. The pair sits in the
  unchanged ``sgm_aggregator``, which the unchanged ``sgm_stream_in`` and
  ``sgm_reset_sync`` drive from free stream inputs. The four ``sgm_path``
  instances are replaced by ``tests/formal/cost_store_path_stub.sv``, which
  asserts that a path never reads a tagged word unless both stores read it
  clean. A path reads its neighbor word where ``s5_beat`` is set and
  ``s5_fresh`` is clear, because ``sgm_path`` uses the word that it registers
  at that beat only through ``s6_allow``, which is 0 where the path starts
  afresh.
- Data, in ``tests/formal/cost_store_data_miter.sv``. The pair stands alone,
  with every control input free, and a tagged word that both stores read
  clean must be equal in both at stage 5.

Together the two steps show that every word that a path reads is equal in the
two stores, and that neither store ever reads and writes one address at one
edge. The miters make these assumptions:

.. list-table::
   :header-rows: 1

   * - Assumption
     - Reason
   * - The run starts in reset with ``pix_clk`` low, ``pix_clk`` changes in
       every solver step (``multiclock on``), and ``scan_en`` and
       ``test_mode`` are 0
     - as in the reset mutant proofs, because scan shift does not run the
       pipeline
   * - The stream inputs, the predictor's outputs (``s5_base``,
       ``s5_row_valid``, ``s5_up_valid`` and the shifts), the costs and the
       penalties are free
     - they decide only values and where a path starts afresh, and a free
       ``s5_up_valid`` includes a valid block row everywhere
   * - Each path result is free, and both stores get the same one
     - a path result depends on its neighbor word only where the path does
       not start afresh, so it can differ only after a word that a path read
       has differed
   * - A read that the proof does not keep returns free data
     - this covers every word that the bench model can return, unknown ones
       included

Both steps are proved by k-induction (``smtbmc`` with yices), the access
order at a depth of 26 steps (13 ``pix_clk`` cycles) and the data at 12
steps. The induction needs invariants, which are asserted and proved with the
rest, in ``tests/formal/cost_store_order_checks.vh`` and
``tests/formal/cost_store_data_checks.vh``. The access-order invariants follow
each accepted beat through stages 0 to 7 as a ghost record (its column, row,
stripe width and the result of its read), tie each stage register and the
write-back column to these records, link each record to the beat before it,
and follow the last pass of the tracked column in an output row. The data
invariants hold the two write-back registers equal, the two tracked words
equal while clean, and the stage-5 words equal where tagged.

The script also checks the proof itself. With every tagged word flagged, a
path must read one, which shows that the assumptions leave the rows where the
upper paths run reachable. With the fresh exemption removed, so that a path
would read its neighbor word at every beat, the access-order step must fail,
which shows that the exemption carries the proof. A mutant with ``s8_write``
stuck at 0 must fail the data step, and the unchanged copy must pass both
steps. The run with every tag flagged and the run without the exemption
search for a failure with ``abc pdr``, without the invariants. A failure
counts only where it is expected, at the path stand-in or in the data checks.

The harness takes its widths from ``sgm_pkg`` of the sources that it is
given, as the testbench does, so one set of files proves the base at a window
of 12 and the derivative at 8. The pair, both miters and both sets of checks
import the package. The stored path words are ``DISPARITIES`` x
``PATH_BITS`` bits (84 or 56), the costs ``DISPARITIES`` x ``COST_BITS``
bits, and the macro vectors of the data checks have ``STORE_MACROS`` entries
(8 or 6). The script reads the same package to join the macros of both stores
to the checks. Nothing else in the harness depends on the window. The ghost
record of the access-order checks holds a column, row flags and the stripe
width, and its field positions (``LAST`` = 12, for example) are bit positions
in that record. The first output column, the shortest line of 16 columns, the
first output row and the 10 ``pix_clk`` cycles from a pass of the tracked
column to its write follow from the pipeline, which the derivative keeps. At
the base's width the harness elaborates to the same design as before it took
its widths from the package, apart from the names of internal signals.

One change is not a width follow-up. The derivative carries the edge-aware
penalty of revision 1, so its ``sgm_aggregator`` has the input ``s3_edge``.
Where the aggregator declares it, the script defines ``AGGREGATOR_EDGE`` and
the access-order miter drives the input freely. The flag only halves P2 at
the paths, which the stand-in ignores, so a free flag takes nothing from the
proof. The outputs that revision 2 adds to the aggregator are left open. The
assumptions and checks are the same at both widths.

Run it from the root of the repository::

    python3 tests/formal/prove_cost_store_mutant.py --work DIR

For the derivative, build its copy first and give the script the copy's RTL
folder with ``--rtl``, which defaults to the repository's ``rtl/``::

    make w8-src
    python3 tests/formal/prove_cost_store_mutant.py --rtl build/w8/src/rtl --work DIR

With ``make BUILD=OTHER w8-src`` the copy is in ``OTHER/w8/src``.

The work folder defaults to ``$BUILD_DIR/formal_cost_store`` and is emptied
first. The script prints the window and the macro count that it found, runs
three proofs side by side (``--jobs``), prints each result and exits non-zero
if any run does not end as expected. Both runs below used ``--jobs 3`` on a
machine shared with two place-and-route runs, so their times are only a
guide. The base's whole run took 5 minutes 9 seconds and the derivative's 9
minutes 36 seconds. The longest proof, the derivative's access order with
mutant 100, needs about 10 minutes against the limit of 30 minutes for each
proof (``--timeout``).

.. list-table::
   :header-rows: 1

   * - Run
     - Expected
     - Base, window of 12
     - Time
     - Derivative, window of 8
     - Time
   * - every tagged word flagged, mutant 100
     - FAIL, a path reads a tagged word
     - FAIL at step 261
     - 179 s
     - FAIL at step 203
     - 101 s
   * - access order, mutant 100
     - PASS
     - PASS
     - 246 s
     - PASS
     - 573 s
   * - data, mutant 100
     - PASS
     - PASS
     - 36 s
     - PASS
     - 17 s
   * - access order, unchanged copy
     - PASS
     - PASS
     - 271 s
     - PASS
     - 311 s
   * - data, unchanged copy
     - PASS
     - PASS
     - 23 s
     - PASS
     - 14 s
   * - data, ``s8_write`` stuck at 0
     - FAIL, the tracked words differ while clean
     - FAIL at step 5
     - 4 s
     - FAIL at step 5
     - 3 s
   * - access order without the fresh exemption, mutant 100
     - FAIL, a path reads a word that was not read clean
     - FAIL at step 203
     - 69 s
     - FAIL at step 199
     - 369 s

Every failure above is at the expected check: the path stand-in, or the data
invariant that compares the tracked words while they are clean. The two runs
with ``abc pdr`` report the first failing trace that they find, not the
shortest, so their step changes from run to run of the same files. The
base's run recorded here before the harness took its widths from the package
failed at steps 211 and 201 and took 5 minutes 22 seconds in all, and a
repeat of those two runs with that harness failed at steps 199 and 189. A run
of both designs before the one in the table, whose script lacked only the
check for missing source files, failed at steps 197 and 213 on the base and
381 and 213 on the derivative.

``make formal`` runs this proof on the base and on the derivative's copy.
Sign-off's ``mutants`` check does not read it, so mutant 100 stays a
survivor in the sign-off figures of both designs.

Later revisions
---------------

Both revisions add their cases to the bench in their patches
(``eco/edge_penalty/tb.patch``, ``eco/window_edge/tb.patch``), inside the
existing runs, since twelve is the most that sign-off accepts. The
specification's revision sections list them. The window-edge revision
adds these cases to its bench:

- Exactly two adjacent pixels of a frame have their winner at a window end.
  Both are output as invalid, and the per-frame sticky bit is set, at every
  phase of ``hclk`` against ``pix_clk``.
- A frame with no such pixel after a frame with many leaves the bit as
  software last cleared it.
- The first edge winner of a frame follows a ``LINE_ERROR`` event by 0 to 8
  ``pix_clk`` edges, and ``WINDOW_EDGE`` is read 5 ``hclk`` cycles after its
  output beat (below).

The edge-aware penalty revision must check that a ``PENALTY`` write, with 0
in its reserved bits, leaves the threshold at its reset value of 255.

It must also check the rule in the first output column. In the case
``edge_first`` (33 x 12, P1 27, P2 43, U 15, threshold 49) a brighter object
begins at x = 2, so every first-column pixel has a left-image step above 49.
The ``limits`` run checks every output pixel of its stripe against the model,
and pixel (2, 5) must come out with confidence 44, from P2' = 21 on its up
and upper-right paths, where a design that keeps P2 in the first column gives
57. Revision 1, revision 2, the derivative and its revision 1 all run the case
(the derivative on its copy written at a window of 8, where the pixel has the
same confidence).

Each revision's sign-off configuration names the project's SRAM model from
the revision's copy, as the base's does. The first sign-off runs of both
revisions (eco1-d, eco2-a) named no model, so their benches ran on the kit's
behavioral model, and two memory-guard mutants survived there that the base
catches: the write select of cost-store bank 6 and the column compare of
the left line buffer's write guard. With the model named, ``signoff run
--only bench,mutants,coverage,gatesim,power`` on the same databases caught
both. In revision 2's present draw they are numbers 10 and 106, both caught,
and the survivors are 1, 93 and 100, the same three changes as in the base.

The reset mutant proofs of the register block run on each revision too
(``make formal`` runs the base's and both revisions'). The revisions'
``formal.patch`` files add the new ports to the miter: revision 1 compares
``cfg_edge_threshold`` as a further output, and revision 2 drives
``evt_window_edge`` and ``frame_start`` as free inputs. On the patched
copies of both revisions, of the derivative and of its revision 1, each
copy's script ended all six runs as expected (cover reached, unchanged copy
and both mutants proved equal at 4 edges, both mutants failing at 0 edges),
revision 1's at commit 3ad2b56 and the other three at commit 12bf2c0.

Window-edge flag behind a status word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of ``test=w1c`` the window-edge revision's bench checks that an
edge winner is not held back by a status word of the base events. Each try
begins a frame with the case ``narrow`` (16 columns) and sends its block row
0 as zeros, so that the base is 0. Input rows 0 to 3 are sent whole, each
followed by 32 idle cycles, and input row 4 up to column 4. Pixel (2, 2) is
then the stripe's only output pixel, and the bench checks that its output
beat carries the invalid flag, a winner at a window end and
``m_dsp_tuser`` = 3. After g idle cycles comes a stripe start without
``s_pix_tlast``, whose ``LINE_ERROR`` reaches the status crossing 8 - g
``pix_clk`` edges before the edge winner does. The DMA sends the second
stripe's block row 0 as well.

``STATUS`` is read with a data phase that ends at the first ``hclk`` edge at
least 5 ``hclk`` cycles (100 ns) after the output beat of (2, 2), and
``WINDOW_EDGE`` must be set in every try. A read 20 ``hclk`` cycles later must
return exactly ``LINE_ERROR`` and ``WINDOW_EDGE``, which are then cleared. The
gap g runs from 0 to 8 with six tries each, and each try follows a pixel
reset and a lead of 0 to 39 idle cycles, so that the output beat falls at a
random phase of ``hclk``. The run prints, for each g, the count of tries in
which the first read held the bit. A design whose edge winner waits for the
acknowledge of a word in flight sets it in only some tries for g = 5 and in
none for g = 6 and 7.

The derivative and its revision 1 (with ``EDGE_VALID`` at its reset value)
run the same tries, since ``narrow`` written at a window of 8 also has an
edge winner at base 0 at pixel (2, 2).

Derivative of a window of 8
---------------------------

The derivative ``balaton_sgm_w8`` is checked by the same testbench. Its build
(``make w8-src``) copies the sources, applies the patches of both revisions
and then ``derivative/w8/*.patch`` in name order, and writes the copy's cases
with ``python3 model/gen_cases.py --window 8``. The testbench's own patch,
``derivative/w8/tb.patch``, only changes the module of the instance ``dut``
to ``balaton_sgm_w8``. Every run of the base therefore checks the derivative
with the checks of revision 2, on the base's scenes written again at a
window of 8, and the run ``test=places`` checks the derivative's own cases.
Sign-off accepts at most twelve runs, so the derivative's list carries
``test=places`` in place of the second seed of ``test=both_resets``.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks on the derivative
   * - ``test=workload`` to ``test=registers``
     - as on the base, less ``test=both_resets`` with seed 2, with the
       window-edge checks of revision 2 in ``test=w1c`` and the edge-aware
       penalty in ``test=limits``
   * - ``test=places``
     - the stripes of the table below, back to back, each on its own case's
       configuration, then a ``STATUS`` read

Window width
~~~~~~~~~~~~

The testbench takes its width ``WINDOW`` from ``sgm_pkg::DISPARITIES`` of the
sources that it is compiled with, so one file checks the base at 12 and the
derivative at 8. The highest window base, the window base of a prediction,
the check of an invalid block row (base 0, winner below ``WINDOW``), the
window ends of revision 2 (0 and ``WINDOW`` - 1) and the expected ``ID``
value, whose low byte is the width, all follow from it.

The model takes the width as the argument ``disparities`` of every function
that depends on it. The default is ``DISPARITIES``, which is 12 unless the
environment variable ``SGM_WINDOW`` gives another width. ``gen_cases.py
--window 8`` sets that variable and reloads the model, because the code that
the revisions' patches add to the generator calls the model without a width.

.. list-table::
   :header-rows: 1

   * - Width
     - Window base b of a prediction p
     - Place of p in the window
   * - 12
     - clamp(4 floor(p / 4) - 4, 0, 116)
     - 4 to 7, for p from 4 to 119
   * - 8
     - clamp(4 floor((p + 2) / 4) - 4, 0, 120)
     - 2 to 5, for p from 2 to 122

Outside these ranges the clamp moves the place. The base's rule would put a
prediction at places 4 to 7 of a window of 8, on its upper end, where
revision 2 rejects the winner.

Cases of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

Each scene is random texture with noise of +-2, as for the base's cases.
The figures count the output pixels whose whole window lies right of the
stripe's left edge (x - b >= 9), in configuration 1. Pixels further left
have positions whose right-image column lies outside the stripe, and they
can win at position 0, as the first pixel of a line often does.

.. list-table::
   :header-rows: 1

   * - Case
     - X x Y
     - Scene and predictions
     - Model's result
   * - ``place_0``
     - 96 x 12
     - plane at 44, predicted 44 (p mod 4 = 0)
     - base 40, all 360 pixels win at position 4
   * - ``place_1``
     - 96 x 12
     - plane at 21, predicted 21 (p mod 4 = 1)
     - base 16, all 552 pixels win at position 5
   * - ``place_2``
     - 96 x 12
     - plane at 66, predicted 66 (p mod 4 = 2)
     - base 64, all 168 pixels win at position 2
   * - ``place_3``
     - 96 x 12
     - plane at 43, predicted 43 (p mod 4 = 3)
     - base 40, all 360 pixels win at position 3 (the base's rule gives base
       36 and position 7)
   * - ``ends``
     - 48 x 24
     - planes at 12, 19 and 16 in block rows 0, 1 and 2, predicted 14, 15
       and 16
     - base 12 in every row; 150 of 150 pixels of row 0 win at position 0
       and 116 of 125 of row 1 at position 7, all invalid, and 75 of 75 of
       row 2 inside the window
   * - ``extremes``
     - 144 x 16
     - plane at 127 in block row 0, predicted 127, 126, 200, 255 and 125,
       and plane at 3 in block row 1, predicted 0, 1 and 2
     - base 120, 78 winners at 127 (position 7, invalid), and base 0, 798
       winners at 3
   * - ``span``
     - 512 x 12
     - plane slanted along x, disparity 32 to 127
     - bases 28 to 120
   * - ``narrow``
     - 16 x 12
     - the base's case at a window of 8
     -
   * - ``bases``
     - 512 x 20
     - plane at 64, predicted 124 and 8 in turn along block row 0, 8 and 124
       along row 1, and 4 to 124 in steps of 4 along row 2
     - bases 120 and 4 in turn, then 0 to 120, so that the base of every
       block column takes each of its five bits in some block row

``test=places`` sends the four planes, ``ends``, ``extremes``, then
``span``, ``narrow`` and ``span`` again, so that the widest stripe follows
the narrowest, and ``bases`` last. The row-1 counts of ``ends`` leave out the first three rows of
the block row, which still follow the plane above through the upper paths.

The generator checks each case and fails if it does not give what the table
says: no plane pixel at a window end and at least 90% at the plane's
position, at least 90% of each row of ``ends`` where it should be, and
winners at 127 and 3 with predictions of 0 and 127 in ``extremes``, and
every base bit of every block column in ``bases``. The
testbench repeats these checks on the words that it loads, before it sends a
stripe, and then checks every output beat and the ``STATUS`` read, whose bit
3 follows the bench's window-edge model.

Results
~~~~~~~

These runs used sign-off configurations whose paths lead into a build folder
of copies made by ``make eco1-src eco2-src w8-src``, with the derivative's
list as above.

.. list-table::
   :header-rows: 1

   * - Design
     - Check
     - Result
   * - base
     - ``python3 model/gen_cases.py --check``
     - 12 files up to date, PASS
   * - base
     - design, bench
     - 12 of 12 runs pass; each run's log equals the one before the change
       but for the simulator's wall-clock figures
   * - revision 1, revision 2
     - design, bench
     - 12 of 12 runs pass on each copy, whose ``gen_cases.py --check`` also
       passes
   * - derivative
     - design, bench
     - 12 of 12 runs pass, 5.8 s of simulation in all
   * - derivative
     - coverage
     - 100% of lines, 99.4% of branches
   * - derivative
     - mutants
     - 29 of 30 over all modules, 18 of 20 in control logic

The survivors are mutant 1, the first stage of the status synchronizer
without reset, 93, ``taken_ack`` without reset, and 100, the cost store's
write-back stuck at 1. They are the base's survivors 1, 93 and 100, for
which the sections above give the reasons. Both proofs were run on the
derivative's copy too (``make formal``). The reset-mutant script of the copy
(revision 2's, with the window-edge port in its miter) ended all six runs as
expected, and the proof of mutant 100 all seven. One branch is not
reached, the ``test_mode`` arm of ``sgm_reset_sync``, since every run holds
``test_mode`` at 0.

In a first run of the derivative's mutants, mutant 30 (``m_dsp_tuser``
without reset) survived, because the bench checked ``m_dsp_tlast`` and
``m_dsp_tuser`` only on output beats. The bench now checks that both stay 0
from a pixel reset to the next output beat, and ``test=registers`` catches
the mutant from its random start value.

Derivative revision 1
---------------------

Revision 1 of the derivative (``balaton_sgm_w8_eco1``) is checked by the same
testbench, on a copy of the derivative's sources with the patches in
``eco/w8_edge_rule`` applied (``make w8-eco1-src``). The RTL patch is the
reference of the metal change. The model with its case generator, the
testbench, the case description and the reset miter have patches of their
own. The run list is the derivative's, so the bench keeps its twelve
runs, and every run now checks the invalid flag of each output beat against
the ``EDGE_VALID`` that its stripe loaded, and each read of 0x014.

Model and cases
~~~~~~~~~~~~~~~

The model applies the rule through the argument ``edge_valid`` of
``run_stripe``. ``Registers`` models the ``hclk`` registers, which take word
writes only, and ``stripe_shadows`` gives the register state that each
stripe loads at its row 4. The model tests check that ``EDGE_VALID`` = 1
gives the base's flag with the disparity and confidence unchanged, that
``EDGE_RULE`` keeps only bit 0, that byte and halfword writes and every
upper bit of ``UNIQUENESS`` leave it alone, that a write during a stripe
takes effect at the next one, and that ``hresetn`` returns it to 0. All 33
model tests pass at the model's default width.

Case files of format ``53470003`` carry a raw ``EDGE_RULE`` write in each
configuration, and configuration 0 holds the reset values with
``EDGE_RULE`` = 0. The case coverage counts two more features, the edge
winners whose flag ``EDGE_VALID`` decides (the block row and the margin
leave them valid) and those output valid. Three cases use the format:

.. list-table::
   :header-rows: 1

   * - Case
     - X x Y
     - Configurations after the reset values
     - Edge winners that ``EDGE_VALID`` decides
   * - ``resets``
     - 32 x 16
     - ``P1`` 7, ``P2`` 50, ``U`` 5, ``EDGE_VALID`` 1
     - 35 at the reset values, 25 in configuration 1
   * - ``ends``
     - 48 x 24
     - ``P1`` 6, ``P2`` 36, ``U`` 2, with ``EDGE_VALID`` 0 and then 1
     - 623 in each
   * - ``margin``
     - 48 x 32
     - ``PENALTY`` 0xFFFF7F7F (``P1`` and ``P2`` 103) with three pairs of
       ``UNIQUENESS`` and ``EDGE_RULE`` writes: 0x000001FF and 0xFFFFFFFE,
       0xFFFFFFFF and 0, 0xFFFFFFFF and 0xFFFFFFFF
     - 330 in each

``margin`` is new. Its planes at 19 and 12 in a window of 12 to 19, with
noise of +-1, give 268 edge winners at confidence 255 away from the
stripe's left edge, 112 of them at position 0. With ``U`` = 255 only the
edge rule decides these pixels, so they are invalid in the first two
configurations and valid in the third. The generator fails if either end
has fewer than 20 such winners or if ``EDGE_VALID`` does not decide them.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Adds
   * - ``test=pix_reset_odd``
     - The third write before the reset sets ``EDGE_VALID``. The stripe that
       starts in the first cycle allowed after a lone ``pix_rst_n`` runs on
       the register's value, so on the base's rule (design review, E3), and
       so do the stripes of the sweep across the transfer.
   * - ``test=h_reset_even``
     - A fourth write before the reset. Then come eleven lone ``hresetn``
       pulses, each after ``EDGE_VALID`` was set. A stripe starts at the
       first ``pix_clk`` edge after a release. ``hresetn`` falls at -1.5,
       -0.5, +0.3 and +0.7 ``pix_clk`` periods from a row-4 beat, so that a
       fall lands in the cycle before the shadow load. Six releases come 9
       to 66 ns before a shadow load, ahead of the transfer that follows the
       reset. Each stripe must run on one register state, and
       ``EDGE_RULE`` must read 0 after each reset.
   * - ``test=both_resets``
     - ``EDGE_RULE`` is written with each configuration of the sweep.
   * - ``test=places``
     - ``ends`` three times. ``EDGE_VALID`` is written 1 at input row 10 of
       the first and 0 at input row 10 of the second, and each stripe must
       keep the rule that it loaded (design review, E1).
   * - ``test=config_phase``
     - 14 more stripes, in which ``EDGE_RULE`` alone is toggled by a write
       that ends from 520 ns before to 39 ns after the row-4 beat, in steps
       of 43 ns.
   * - ``test=registers``
     - ``EDGE_RULE`` takes part in the random transfers, the reads right
       after writes and the non-word accesses, and ``hresetn`` must return
       it to 0. ``margin`` runs on the three configurations above (design
       review, E2). ``EDGE_RULE`` is then written 0xFFFFFFFF and followed by
       byte and halfword writes of 0 at each lane, and written 0 and
       followed by byte and halfword writes of 0xFFFFFFFF, each time with a
       ``margin`` stripe after it.
   * - the others
     - ``EDGE_VALID`` at its reset value, checked on every output beat and
       every register read.

Finding of the bench
~~~~~~~~~~~~~~~~~~~~

The first cut of the RTL patch loaded the shadow from ``taken_edge_valid``
alone. Run rev_bench1 (``--only lock,design,bench``) failed in
``test=h_reset_even`` on the two stripes whose ``hresetn`` fell after the
row-4 beat, in the cycle before the shadow load:

.. code-block:: text

   stripe 5: hresetn falls 3.64 ns after its row-4 beat, EDGE_VALID set
   ERROR: stripe 5 (resets) pixel (2, 2): m_dsp_tdata 4000, expected 4080 (P1 8 P2 32 U 4 T 255 EDGE_VALID 0)
   stripe 5 (resets): 336 of 336 beats checked, 35 wrong, on P1 8 P2 32 U 4 T 255 EDGE_VALID 0

The 35 wrong beats are exactly the edge winners that ``EDGE_VALID`` decides
at the reset values, output valid. The other taken fields reset
asynchronously as soon as ``hresetn`` reaches the pixel side, but the taken
bit, a spare flip-flop without a reset pin, keeps its old value up to the
next ``pix_clk`` edge. A shadow load at that edge took the reset penalties
and margin with the old ``EDGE_VALID`` = 1, a state that the registers never
held. The fix masks the load with the crossing reset
(``taken_edge_valid & crossing_pix_rst_n``). The same change made the read
path select bit 0 of 0x014 rather than OR it in, with the same behavior.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ``test=h_reset_even``
     - Runs passed
   * - rev_bench1
     - first cut, shadow unmasked
     - stripes 5 and 6 with 35 wrong beats each, BENCH FAIL
     - 11 of 12
   * - rev_bench2
     - shadow masked
     - every stripe right, BENCH PASS
     - 12 of 12

Results
~~~~~~~

Run w8e1-rtl (``signoff run signoff/balaton_sgm_w8_eco1.toml --only
lock,design,bench,mutants,coverage``) gave these results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - 14 of 14 items
   * - bench
     - 12 of 12 runs pass, 2.9 s of simulation in all, the longest run
       0.53 s
   * - coverage
     - 100% of lines (710 of 710), 99.4% of branches (175 of 176)
   * - mutants
     - 29 of 30 over all modules, 18 of 20 in control logic
   * - lock
     - the 2 locked files unchanged

The survivors are mutants 1, 93 and 100, the derivative's three. No mutant
of the draw lies in the revision's new lines. The branch not reached is the
derivative's. The reset mutant proofs were run on the revision's
copy with its ``formal.patch``, which adds the shadow of ``EDGE_VALID`` to
the miter. It is compared from the first ``pix_clk`` edge, because it resets
synchronously and both copies hold free start values until then, and a
third cover must reach ``EDGE_VALID`` = 1 at the shadow. In run w8e1-formal
all six runs ended as expected in 50 s. The three covers were reached at
steps 11, 20 and 20, and both mutants failed at 0 edges on ``hrdata``.
``make formal`` does not run this copy yet.
