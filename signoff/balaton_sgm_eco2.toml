# Balaton-SGM sign-off, revision 2, the window-edge rejection on top of revision 1
include = "signoff/balaton_sgm.limits.toml"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/balaton_sgm.v"
odb = "build/eco2/final.odb"
gds = "build/eco2/gds/balaton_sgm.gds"

# The kit's density rules beside its design rules: the least cleared area
# on li1 and met1 to met5, over the block as drawn. The block has no metal
# fill; the top adds fill for the die.
[decks]
density = true

# Cost store and line buffers. The layout is made with a run-time copy of
# the kit's LEF that gives each input pin a gate area, so that antenna
# checks see the macro inputs. The simulation model is the project's own, from
# the revision's copy, with the kit model's pins and timing; it stops a run in
# which one port writes an address that the other reads at the same edge, so
# that the memory-guard mutants are caught in this revision as in the base.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/eco2/src/tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# Functional mode first, so that it is the main one
[[mode]]
name = "func"
sdc = ["constraints/balaton_sgm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/balaton_sgm_shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the chains are stitched by location after placement, and the RTL ties scan_out low"

# Crossings between pix_clk and hclk
[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
modes = ["func"]
reason = "the pixel reset is asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_regs.u_hreset_pix_sync.first_stage_n_reg", "u_regs.u_hreset_pix_sync.second_stage_n_reg"]
modes = ["func"]
reason = "the bus reset is released synchronously to hclk, resets the bus registers directly (timed as recovery and removal against hclk), and reaches the pixel domain only through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.transfer_req", "u_regs.taken_ack", "u_regs.status_req", "u_regs.status_ack"]
reason = "the configuration and status requests and their acknowledges change only after the other side has answered the last change, so each level is held until it has crossed two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.window_edge_toggle_reg"]
reason = "the window-edge toggle changes at most once a frame, at the frame's first edge winner, and frames are many hclk cycles apart, so each level is held until it has crossed two stages"

[[crossing]]
scheme = "qualified"
from = ["u_regs.transfer_p1", "u_regs.transfer_p2", "u_regs.transfer_uniqueness", "u_regs.transfer_edge_threshold[*]_reg"]
reason = "the transfer register is held from the rise of the request until the acknowledge returns and is taken by the clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_send[*]_reg"]
reason = "the status word is loaded only when the status request changes and is held until the acknowledge of that change returns, and the status bits take it only in the hclk cycle in which the synchronized request has changed"

# Bus inputs that no register reads
[[allow]]
what = "unread_input"
names = ["htrans[0]", "s_pred_tdata[0]", "s_pred_tdata[1]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the window base takes a prediction in steps of 4 (floor(p / 4)), so its two low bits are not read; htrans[1] alone tells a transfer from IDLE and BUSY; no register has a writable bit above bit 14"

# Read data bits that no register drives
[[allow]]
what = "constant_output"
names = ["hrdata[15]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[26]", "hrdata[27]", "hrdata[29]", "hrdata[31]", "hresp"]
reason = "these read data bits are 0 in the ID value and in every other register, and the slave never signals an error, so synthesis ties them low"

# SRAM address and write-mask pins. The macro's Liberty gives them a 0.04 ns
# transition limit, which no cell of the kit meets; they are held to the
# SDC's limit instead, and the flow repairs them to the Liberty default of
# 0.5 ns that the other SRAM inputs carry.
[[timing.macro_pin]]
name = ["u_aggregator.u_cost_store.g_bank*.u_bank.u_macro/addr0*", "u_aggregator.u_cost_store.g_bank*.u_bank.u_macro/addr1*", "u_aggregator.u_cost_store.g_bank*.u_bank.u_macro/wmask0*", "u_line_buffer.u_*.u_macro/addr0*", "u_line_buffer.u_*.u_macro/addr1*", "u_line_buffer.u_*.u_macro/wmask0*"]
reason = "the SRAM views give addr0, addr1 and wmask0 a 0.04 ns transition limit, below the output transition of any cell of the kit at these loads"

# The ECO is a script on the routed database of revision 1. Ports, pins,
# outline, placement and the clock tree stay as they are, except for the
# cells below.
[frozen]
start = "build/eco1/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# except list: begin (written by make eco2-except, see flow/frozen_except.tcl)
except = [
  "u_regs.status_flags[3]_reg", "u_regs.u_window_edge_sync.first_stage_reg",
  "u_regs.u_window_edge_sync.q_reg", "u_regs.window_edge_seen_reg", "u_regs.window_edge_taken_reg",
  "u_regs.window_edge_toggle_reg",
  "_63150_", "_74402_", "eco1_gate_352", "eco1_gate_356",
  "_64862_", "eco1_gate_196", "eco1_gate_310", "eco1_gate_88", "place15347",
  "u_aggregator.u_winner.s9_position[3]_reg", "u_regs.edge_threshold[1]_reg",
  "u_regs.edge_threshold[4]_reg", "wire25035",
]
reason = "Written by flow/frozen_except.tcl from the revision's run: 6 new flip-flops and clock gates are new sinks on existing clock leaves, 0 new buffers drive clock pins (the last-violation stage buffers clock leaf nets whose routed wire breaks the slew limit), 4 gates of the replaced cones are swept, and 9 existing cells were moved by the repair's legalization or to make room."
# except list: end

[[goal]]
figure = "cells_moved"
max = 200
