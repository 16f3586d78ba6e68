# Global routing

source flow/kit.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $sram_lib
read_db $build_dir/cts/$design.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $build_dir/grt
file mkdir $out_dir
set_dont_use $dont_use

# Clocks are propagated through the built tree. A placed database without a
# tree may stand in while the tree is developed, with IDEAL_CLOCKS=1.
set ideal_clocks [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
set clock_sinks [llength [[[$block findBTerm pix_clk] getNet] getITerms]]
if {!$ideal_clocks && $clock_sinks > 16} {
  error "grt: pix_clk drives $clock_sinks pins directly, so the database has no clock tree"
}
set ::clock_tree_built [expr {!$ideal_clocks}]
read_constraints constraints/${design}_func.sdc
source $platform_dir/setRC.tcl
progress "grt: read, clocks [expr {$ideal_clocks ? "ideal" : "propagated"}]"

# Routing layers. Signals and the clock stay on met1 to met4, since met5
# belongs to the top.
set_routing_layers -signal met1-met4 -clock met3-met4

# Layer adjustments. The met1 and met2 cuts leave room for pin access under
# the dense census and aggregator logic, and the lighter met3 cut keeps the
# channels between macros, which only met1 and met3 cross, at their tracks.
# Cuts of 0.60 and 0.45 on met1 and met2 made the router detour nets in the
# aggregator by millimetres (0.8 pF on one inverter), so they are smaller.
set adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Broadcast nets keep the router's own trees. Prim-Dijkstra trees at an
# alpha of 0.8 on the 1,096 tap select, penalty, valid and reset nets cut
# the penalty nets' mean radius from 1.14 to 1.09 times the distance to the
# farthest sink, but added 10 mm of wire, and worst slack fell from -1.13 to
# -1.24 ns on the close-2 tree (runs/route.rst, broadcast nets), since the
# driver's load sets the delay of these nets more than their radius.
# Take the tree's non-default rules off its nets. With them, incremental
# routing after repair stopped on a clock net (GRT-0183, heap underflow).
set rules_cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules_cleared
  }
}
progress "grt: non-default rules taken off $rules_cleared nets"

# Route. global_route stops with an error if any overflow is left.
global_route -congestion_report_file $out_dir/congestion.rpt -congestion_iterations 100 -verbose
progress "grt: routed"

# Worst and total slack of each clock at each corner
proc slack_table {title} {
  global out_dir
  set channel [open $out_dir/timing.txt a]
  puts $channel "$title"
  puts $channel [format "%-8s %-6s %10s %12s %9s %10s %9s" corner clock setup_ns tns_ns failing hold_ns failing]
  foreach corner {slow fast} {
    foreach clock {pix_clk hclk} {
      set row [list $corner $clock]
      foreach side {max min} {
        set worst 0.0
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -scenes $corner -path_delay $side -to [get_clocks $clock] \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
          set slack [get_property $path slack]
          set worst [expr {min($worst, $slack)}]
          set total [expr {$total + $slack}]
          incr failing
        }
        if {!$failing} {
          set paths [find_timing_paths -scenes $corner -path_delay $side -to [get_clocks $clock] -sort_by_slack]
          set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]
        }
        lappend row $worst $total $failing
        dict set ::grt_slack $corner $clock $side $worst
      }
      lassign $row corner clock setup total failing hold - hold_failing
      puts $channel [format "%-8s %-6s %10.3f %12.3f %9d %10.3f %9d" $corner $clock $setup $total $failing $hold $hold_failing]
    }
  }
  puts $channel ""
  close $channel
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3 >> $out_dir/paths.txt
}

# Repair antennas on the global routes. A margin of 30% placed 6,972 diodes
# (grt-3), up to 11 on one long net, whose load then broke the slew limit
# after routing. A margin of 10% is left to cover the detours of detailed
# routing, which repairs what remains with routed wires. Diodes on the clock
# leaves move capture edges, so this comes ahead of the timing repair.
set_placement_padding -masters $tie_cell -left 1 -right 1
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
check_placement -verbose
progress "grt: antennas repaired, [llength [get_cells -quiet -filter "ref_name == sky130_fd_sc_hd__diode_2"]] diodes"

# Timing on global-route parasitics
file delete $out_dir/timing.txt $out_dir/paths.txt
estimate_parasitics -global_routing
slack_table "after global routing and antenna repair"

# Lengths and radii of the broadcast nets on the global routes
set ::env(REPORT) $out_dir/broadcast.txt
source flow/broadcast.tcl
progress "grt: timing before repair\n[exec cat $out_dir/timing.txt]"

proc worst {side} {
  return [tcl::mathfunc::min {*}[lmap corner {slow fast} {
    tcl::mathfunc::min {*}[lmap clock {pix_clk hclk} {dict get $::grt_slack $corner $clock $side}]
  }]]
}

# Repair on global-route parasitics, legalize and route the changed nets.
# The scan controls are freed for repair_design, as in placement, so that
# their nets get buffers too. Setup is repaired here whatever the miss, so
# that detailed routing starts from met timing at these parasitics. Slew
# keeps a margin of 20% for the detours and diodes that detailed routing
# adds, and hold a margin of 0.1 ns for the wires of its own buffers.
proc repair_round {steps} {
  global out_dir tie_cell
  if {"design" in $steps} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 1000
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    progress "grt: design repaired"
  }
  if {"setup" in $steps && [worst max] < 0.0} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 60
    progress "grt: setup repaired"
  }
  if {[worst min] < 0.1} {
    repair_timing -hold -hold_margin 0.1 -max_utilization 60
    progress "grt: hold repaired"
  }
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  check_placement -verbose

  # Route every net again. Incremental routing took up the repaired nets
  # after all others and detoured them, so that a -0.001 ns estimate read
  # -1.455 ns once they were routed, and -4.228 ns after a second round.
  global_route -congestion_report_file $out_dir/congestion_repair.rpt -congestion_iterations 100
  progress "grt: routed again"

  # Protect the nets that the repair made or moved. Timing is estimated
  # only after this step: estimated straight after the new route, the
  # parasitics were refused as inconsistent (EST-0104).
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 10
  check_placement -verbose
  estimate_parasitics -global_routing
}

# Repair, route again and time. One round only: a second repair_design in
# the same session after the new route stopped with EST-0104 (inconsistent
# parasitics state), so what remains goes to the closure stage, which times
# the routed wires.
repair_round {design setup}
slack_table "after repair"

# Timing after repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
report_wire_length -global_route -summary > $out_dir/wire_length.txt
progress "grt: timing\n[exec cat $out_dir/timing.txt]"

# Routing cells and their use of the tracks in one direction. The router
# counts the tracks that the layer adjustments hold back as used, so open
# rows read about 45% horizontally.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set cell_columns [expr {[llength $grid_x] - 1}]
set cell_rows [expr {[llength $grid_y] - 1}]
set horizontal [lmap layer {met1 met3} {[$block getTech] findLayer $layer}]
set vertical [lmap layer {met2 met4} {[$block getTech] findLayer $layer}]

proc cell_use {column row layers} {
  global grid
  set usage 0
  set capacity 0
  foreach layer $layers {
    incr usage [expr {int([$grid getUsage $layer $column $row])}]
    incr capacity [expr {int([$grid getCapacity $layer $column $row])}]
  }
  return [expr {$capacity > 0 ? double($usage) / $capacity : 0.0}]
}

proc cell_range {edges low high} {
  set found {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set middle [expr {([lindex $edges $index] + [lindex $edges [expr {$index + 1}]]) / 2}]
    if {$middle >= $low && $middle <= $high} {
      lappend found $index
    }
  }
  return $found
}

# Channels between the macros of each column, and those at the core's edges
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set core [$block getCoreArea]
set channels {}
dict for {x macros} $columns {
  set boxes [lsort -integer -index 1 [lmap inst $macros {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  set edges [list [$core yMin]]
  foreach box $boxes {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  lappend edges [$core yMax]
  lassign [lindex $boxes 0] x0 - x1
  foreach {y0 y1} $edges {
    # Skip the open rows above and below the line-buffer pair
    if {($y0 == [$core yMin] || $y1 == [$core yMax]) && $y1 - $y0 > 100 * $dbu} continue
    lappend channels [list $x0 $x1 $y0 $y1]
  }
}
set channels [lsort -index 2 -integer [lsort -index 0 -integer $channels]]

# Count the nets that run along each channel where it crosses the middle of
# its column, by their guides on the horizontal layers
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {met1 met3}} continue
    set box [$guide getBox]
    foreach channel $channels {
      lassign $channel x0 x1 y0 y1
      set x [expr {($x0 + $x1) / 2}]
      if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict set crossing $channel $layer [$net getName] 1
      }
    }
  }
}

# Report nets against the tracks left after adjustment, and the worst and
# mean horizontal use of the channel's routing cells
set channel_report $out_dir/channels.txt
set report [open $channel_report w]
puts $report [format "%-13s %-15s %6s %6s %8s %6s %8s %7s %7s" x_um y_um height nets1 tracks1 nets3 tracks3 worst mean]
foreach channel $channels {
  lassign $channel x0 x1 y0 y1
  set line [format "%-13s %-15s %6.1f" \
    [format "%.0f-%.0f" [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]] \
    [format "%.1f-%.1f" [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]] [expr {double($y1 - $y0) / $dbu}]]
  foreach layer {met1 met3} {
    set tracks 0
    foreach y [[$block findTrackGrid [[$block getTech] findLayer $layer]] getGridY] {
      if {$y > $y0 && $y < $y1} {
        incr tracks
      }
    }
    set usable [expr {int($tracks * (1.0 - [dict get $adjustments $layer]))}]
    set nets [expr {[dict exists $crossing $channel $layer] ? [dict size [dict get $crossing $channel $layer]] : 0}]
    append line [format " %6d %8s" $nets $usable/$tracks]
  }
  set uses {}
  foreach column [cell_range $grid_x $x0 $x1] {
    foreach row [cell_range $grid_y $y0 $y1] {
      lappend uses [cell_use $column $row $horizontal]
    }
  }
  append line [format " %6.0f%% %6.0f%%" [expr {100 * [tcl::mathfunc::max {*}$uses]}] \
    [expr {100 * [tcl::mathop::+ {*}$uses] / [llength $uses]}]]
  puts $report $line
}
close $report
progress "grt: channels\n[exec cat $channel_report]"

# Picture of the congestion map. Each routing cell shows its busier
# direction, from light grey (under 50%) through blue, green and orange in
# bands of 10% to red (full), magenta beyond; macros are dark grey.
set palette {ffffff f0f0f0 d9e6f2 a6cee3 b2df8a fdbf6f ff7f00 e31a1c c51b7d 505050}
set image {}
for {set row [expr {$cell_rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $cell_columns} {incr column} {
    set use [expr {max([cell_use $column $row $horizontal], [cell_use $column $row $vertical])}]
    lappend line [expr {$use > 1.0 ? 8 : $use >= 1.0 ? 7 : $use < 0.5 ? 1 : 2 + int(($use - 0.5) * 10)}]
  }
  lappend image $line
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach column [cell_range $grid_x [$box xMin] [$box xMax]] {
    foreach row [cell_range $grid_y [$box yMin] [$box yMax]] {
      lset image [expr {$cell_rows - 1 - $row}] $column 9
    }
  }
}

# Write an indexed-colour PNG, each routing cell as a square of pixels
proc chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set scale 4
set rows ""
foreach line $image {
  set pixels [binary format c 0]
  foreach value $line {
    append pixels [string repeat [binary format c $value] $scale]
  }
  append rows [string repeat $pixels $scale]
}
set colors ""
foreach color $palette {
  append colors [binary format H6 $color]
}
set picture $out_dir/congestion.png
set channel [open $picture wb]
puts -nonewline $channel [binary format H16 89504e470d0a1a0a]
puts -nonewline $channel [chunk IHDR [binary format IIccccc [expr {$cell_columns * $scale}] [expr {$cell_rows * $scale}] 8 3 0 0 0]]
puts -nonewline $channel [chunk PLTE $colors]
puts -nonewline $channel [chunk IDAT [zlib compress $rows 9]]
puts -nonewline $channel [chunk IEND ""]
close $channel
progress "grt: congestion map in $picture"

# Join new cells to the supplies
global_connect
foreach net {VPWR VGND} {
  if {![check_power_grid -net $net]} {
    error "grt: $net is not connected in one piece"
  }
}

write_db $out_dir/$design.odb
progress "grt: saved"
