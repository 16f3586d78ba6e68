# Floorplan

source flow/kit.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $build_dir/synth/$design.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline and regions from west to east, as x in the core, derived in the
# floorplan document. The base's core height is set by a column of four
# 416.54 um macros at a pitch of 176 rows (478.72 um, so inner channels of
# 62.18 um, at least 60) between outer channels of at least 40 um, and its
# width at RTL freeze from the routed area at 44% utilization (3.524 mm2 over
# 0.44 is 8.010 mm2), on the site grid: 9004 sites. The width added at freeze
# went to the two logic regions in proportion to their routed cell area.
# The derivative's columns hold three macros, and the write channel between
# banks 1 and 2, which the census-to-aggregator bus crosses, is widened from
# 62.18 um to 301.54 um (88 rows more), so that every macro stays on the
# grid of the met5 straps.
if {$design eq "balaton_sgm_w8"} {
  set core_size {3743.94 1694.56}
  set west_end 800.0
  set west_column 1671.0
  set aggregator_start [expr {$west_column + 710.0}]
  set east_column [expr {$aggregator_start + 503.0}]
  set bank_rows {15 191 455}
  set line_buffer_rows {191 367}
} else {
  set core_size {4141.84 1933.92}
  set west_end 800.0
  set west_column 1587.0
  set aggregator_start [expr {$west_column + 710.0}]
  set east_column [expr {$aggregator_start + 770.0}]
  set bank_rows {15 191 367 543}
  set line_buffer_rows {191 367}
}
set aggregator_end $east_column
set column_width [expr {$aggregator_start - $west_column}]
set banks [llength $bank_rows]

lassign $core_size core_width core_height
set core_x [expr {22 * $site_width}]
set core_y [expr {4 * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_x}] [expr {$core_height + 2 * $core_y}]] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/make_tracks.tcl

# Macro instances by unit; the cost banks run from south to north
set line_buffer_macros {u_line_buffer.u_right.u_macro u_line_buffer.u_left.u_macro}
set west_bank_macros {}
set east_bank_macros {}
for {set bank 0} {$bank < $banks} {incr bank} {
  lappend west_bank_macros "u_aggregator.u_cost_store.g_bank\[$bank\].u_bank.u_macro"
  lappend east_bank_macros "u_aggregator.u_cost_store.g_bank\[[expr {$bank + $banks}]\].u_bank.u_macro"
}

# Find a macro by its instance path, whatever escaping the netlist gave it
proc find_macro {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $path && [[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  error "floorplan: no macro $path"
}

set master [[find_macro [lindex $line_buffer_macros 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set halo [expr {($column_width - $macro_width) / 2}]

# Every macro starts on a row, so that all see the same met5 straps. The
# channels inside a column must be at least 60 um and those at the core's
# edges at least 40 um.
set channels {}
set previous_top 0.0
foreach row $bank_rows {
  set y [expr {$row * $row_height}]
  lappend channels [expr {$y - $previous_top}]
  set previous_top [expr {$y + $macro_height}]
}
set top_channel [expr {$core_height - $previous_top}]
if {[lindex $channels 0] < 40.0 || $top_channel < 40.0 || [tcl::mathfunc::min {*}[lrange $channels 1 end]] < 60.0} {
  error "floorplan: channels [lmap gap $channels {format %.2f $gap}] and [format %.2f $top_channel] um are too narrow"
}
progress "floorplan: channels [join [lmap gap [concat $channels $top_channel] {format %.2f $gap}] {, }] um from south to north"

# Place a macro with its lower left corner on the site and row grid
proc place_on_grid {path x y orientation} {
  global core_x core_y site_width row_height
  set x [expr {$core_x + round($x / $site_width) * $site_width}]
  set y [expr {$core_y + round($y / $row_height) * $row_height}]
  place_macro -macro_name [[find_macro $path] getName] -location [list $x $y] -orientation $orientation -exact
}

# Place the cost banks. The read port (data on the top edge, address on the
# east edge) must face the aggregator, so the west column stands upright and
# the east column is mirrored. Macros alternate so that each pair shares a
# read channel, and the write channels lie between pairs and at the edges.
set orientations [lrange {R0 MX R0 MX} 0 [expr {$banks - 1}]]
foreach path $west_bank_macros orientation $orientations row $bank_rows {
  place_on_grid $path [expr {$west_column + $halo}] [expr {$row * $row_height}] $orientation
}
set orientations [lrange {MY R180 MY R180} 0 [expr {$banks - 1}]]
foreach path $east_bank_macros orientation $orientations row $bank_rows {
  place_on_grid $path [expr {$east_column + $halo}] [expr {$row * $row_height}] $orientation
}

# Place the line buffers against the east end of the west region, with their
# shared read channel at the height where the census meets the bus. Their
# read ports face that channel and their read addresses face the census.
foreach path $line_buffer_macros orientation {R0 MX} row $line_buffer_rows {
  place_on_grid $path [expr {$west_end - $halo - $macro_width}] [expr {$row * $row_height}] $orientation
}

# Halos are kept free of rows, and taps go every 14 um in the rows left
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $halo -halo_width_y $halo

# Channel blockages. The placer would fill the channels between macros and
# crowd their mouths, so each channel is blocked to global placement except
# in front of the data pins, where the capture and write-back flip-flops go.
proc macro_box {path} {
  global dbu
  set box [[find_macro $path] getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc pin_span {path pattern} {
  global dbu
  set low {}
  set high {}
  foreach iterm [[find_macro $path] getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend low [expr {double([$box xMin]) / $dbu}]
    lappend high [expr {double([$box xMax]) / $dbu}]
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

proc soft_blockage {x0 y0 x1 y1} {
  global dbu
  if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} return
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# Block a channel between y0 and y1 across a column, less the window in front
# of the pins that its flip-flops serve, widened by 20 um each way
proc block_channel {column y0 y1 window} {
  lassign $column x0 x1
  lassign $window w0 w1
  set w0 [expr {max($x0, $w0 - 20.0)}]
  set w1 [expr {min($x1, $w1 + 20.0)}]
  soft_blockage $x0 $y0 $w0 $y1
  soft_blockage $w1 $y0 $x1 $y1
}

set core_box [$block getCoreArea]
set core_top [expr {double([$core_box yMax]) / $dbu}]
set core_bottom [expr {double([$core_box yMin]) / $dbu}]
foreach column [list $west_bank_macros $east_bank_macros $line_buffer_macros] {
  set boxes [lmap path $column {macro_box $path}]
  lassign [lindex $boxes 0] x0
  lassign [lindex $boxes 0] - - x1
  set span [list [expr {$x0 - $halo}] [expr {$x1 + $halo}]]
  for {set index 0} {$index < [llength $column]} {incr index} {
    set path [lindex $column $index]
    lassign [lindex $boxes $index] - y0 - y1
    set read [pin_span $path dout1*]
    set write [pin_span $path din0*]
    set write [list [tcl::mathfunc::min {*}$write {*}[pin_span $path wmask0*]] [tcl::mathfunc::max {*}$write {*}[pin_span $path wmask0*]]]
    set upright [expr {[[find_macro $path] getOrient] in {R0 MY}}]
    if {$index == 0 && $column ne $line_buffer_macros} {
      block_channel $span $core_bottom [expr {$y0 - $halo}] $write
    }
    if {$index + 1 < [llength $column]} {
      lassign [lindex $boxes [expr {$index + 1}]] - next_y0
      block_channel $span [expr {$y1 + $halo}] [expr {$next_y0 - $halo}] [expr {$upright ? $read : $write}]
    } elseif {$column ne $line_buffer_macros} {
      block_channel $span [expr {$y1 + $halo}] $core_top $write
    }
  }
}

# Pins, placed from the data flow: streams and pixel clock at mid-west,
# level with the line-buffer read channel, output stream at mid-east, the bus
# above the register block and scan along the south edge
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc place_group {ports edge center pitch} {
  global die_width die_height
  set count [llength $ports]
  set start [expr {$center - ($count - 1) * $pitch / 2.0}]
  foreach port $ports {
    if {$edge in {west east}} {
      set x [expr {$edge eq "west" ? 0.0 : $die_width}]
      place_pin -pin_name $port -layer met3 -location [list $x $start] -pin_size {1.0 0.3} -force_to_die_boundary
    } else {
      set y [expr {$edge eq "south" ? 0.0 : $die_height}]
      place_pin -pin_name $port -layer met2 -location [list $start $y] -pin_size {0.28 1.0} -force_to_die_boundary
    }
    set start [expr {$start + $pitch}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    lappend names {*}[lreverse $found]
  }
  return $names
}

lassign [macro_box [lindex $line_buffer_macros 0]] - - - south_top
lassign [macro_box [lindex $line_buffer_macros 1]] - north_bottom
set stream_y [expr {($south_top + $north_bottom) / 2}]
place_group [port_names {s_pix_tdata* s_pix_tvalid s_pix_tlast s_pix_tuser* pix_clk pix_rst_n s_pred_tdata* s_pred_tvalid s_pred_tuser s_pred_tlast s_pred_tready}] west $stream_y 2.72
place_group [port_names {m_dsp_tdata* m_dsp_tvalid m_dsp_tlast m_dsp_tuser*}] east $stream_y 2.72

set bus_x [expr {$core_x + ($aggregator_start + $aggregator_end) / 2}]
place_group [port_names {hsel haddr* htrans* hwrite hsize* hready hwdata* hclk hresetn hreadyout hresp hrdata*}] north $bus_x 3.68

# Chains 0 to 4 are stitched in five strips from west to east; chain 5 holds
# the register block
for {set chain 0} {$chain < 5} {incr chain} {
  set x [expr {$core_x + ($chain + 0.5) * $core_width / 5}]
  place_group [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $x 3.68
}
place_group [list "scan_in\[5\]" "scan_out\[5\]"] south $bus_x 3.68
place_group {scan_en test_mode} south [expr {$core_x + $core_width / 2 + 40.0}] 3.68

# Signals stay on met1 to met4, and met5 is left to the top
set_routing_layers -signal met1-met4 -clock met3-met4

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$design.odb
report_design_area
