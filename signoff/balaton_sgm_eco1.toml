# Balaton-SGM sign-off, revision 1, the edge-aware penalty
include = "signoff/balaton_sgm.limits.toml"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/balaton_sgm.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/gds/balaton_sgm.gds"

# Cost store and line buffers. The layout is made with a run-time copy of
# the kit's LEF that gives each input pin a gate area, so that antenna
# checks see the macro inputs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
from = ["u_regs.transfer_req", "u_regs.taken_ack", "u_regs.status_toggle"]
reason = "the configuration request, its acknowledge and the status toggles each change once per handshake and cross through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_regs.transfer_p1", "u_regs.transfer_p2", "u_regs.transfer_uniqueness", "u_regs.transfer_edge_threshold[*]_reg"]
reason = "the transfer register is held from the rise of the request until the acknowledge returns and is taken by the clock gate that the synchronized request enables"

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

# The ECO is a script on the routed database of the closed base. Ports, pins,
# outline, placement and the clock tree stay as they are, except for the
# cells below.
[frozen]
start = "build/fix/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# except list: begin (written by make eco1-except, see flow/frozen_except.tcl)
except = [
  "u_aggregator.s4_edge_reg", "u_aggregator.s5_edge_reg", "u_census.s3_edge_reg",
  "u_regs.cfg_edge_threshold[0]_reg", "u_regs.cfg_edge_threshold[1]_reg", "u_regs.cfg_edge_threshold[2]_reg",
  "u_regs.cfg_edge_threshold[3]_reg", "u_regs.cfg_edge_threshold[4]_reg", "u_regs.cfg_edge_threshold[5]_reg",
  "u_regs.cfg_edge_threshold[6]_reg", "u_regs.cfg_edge_threshold[7]_reg", "u_regs.edge_threshold[0]_reg",
  "u_regs.edge_threshold[1]_reg", "u_regs.edge_threshold[2]_reg", "u_regs.edge_threshold[3]_reg",
  "u_regs.edge_threshold[4]_reg", "u_regs.edge_threshold[5]_reg", "u_regs.edge_threshold[6]_reg",
  "u_regs.edge_threshold[7]_reg", "u_regs.read_edge_threshold_reg", "u_regs.taken_edge_threshold[0]_reg",
  "u_regs.taken_edge_threshold[1]_reg", "u_regs.taken_edge_threshold[2]_reg", "u_regs.taken_edge_threshold[3]_reg",
  "u_regs.taken_edge_threshold[4]_reg", "u_regs.taken_edge_threshold[5]_reg", "u_regs.taken_edge_threshold[6]_reg",
  "u_regs.taken_edge_threshold[7]_reg", "u_regs.transfer_edge_threshold[0]_reg", "u_regs.transfer_edge_threshold[1]_reg",
  "u_regs.transfer_edge_threshold[2]_reg", "u_regs.transfer_edge_threshold[3]_reg", "u_regs.transfer_edge_threshold[4]_reg",
  "u_regs.transfer_edge_threshold[5]_reg", "u_regs.transfer_edge_threshold[6]_reg", "u_regs.transfer_edge_threshold[7]_reg",
  "u_regs.write_edge_threshold_reg",
  "_74834_", "_74835_", "_74836_", "_74837_", "_74839_", "_74840_", "_74841_", "_74842_",
  "_74843_", "_74844_", "_74845_", "_74846_", "_74847_", "_74848_", "_74849_", "_74850_",
  "_74851_", "_74852_", "_74853_", "_74855_", "_74856_", "_74857_", "_74858_", "_74859_",
  "_74860_", "_74861_", "_74862_", "_74863_", "_74864_", "_74865_", "_74866_", "_74867_",
  "_74868_", "_74869_", "_74870_", "_74871_", "_74872_", "_74873_", "_74947_", "_74948_",
  "hold24459", "hold24460", "hold24762", "hold24789", "hold24833", "hold24946", "hold25002", "hold25131",
  "place20389", "place20390", "place20391", "place20393", "place23336", "place23370",
  "_40194_", "_40678_", "_41104_", "_41705_", "_41880_", "_42240_",
  "_42361_", "_42719_", "_42811_", "_43014_", "_43029_", "_43265_",
  "_43273_", "_43288_", "_43325_", "_43640_", "_43707_", "_45560_",
  "_52349_", "_53476_", "_64273_", "_64594_", "_64595_", "_64597_",
  "_64598_", "_64600_", "_64615_", "place15772", "place16190", "place16195",
  "place16724", "place19269", "place21313", "place21314", "place22127", "place22730",
  "place23534", "u_census.left_window[96]_reg", "u_regs.read_uniqueness_reg", "u_window_predictor.current_base[109]_reg", "wire23714", "wire23733",
  "wire26083", "wire26087", "wire26096", "wire26109",
]
reason = "The 37 flip-flops of the edge threshold and the edge flag are new sinks on existing clock leaves. The 54 gates of the old read, transfer-request and P2 cones are swept, and 46 cells that slew and setup repair resized moved to fit."
# except list: end

[[goal]]
figure = "cells_moved"
max = 200
