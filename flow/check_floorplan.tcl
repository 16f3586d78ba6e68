# Floorplan and scan check

source flow/kit.tcl

set database $build_dir/place/$design.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $database
read_constraints constraints/${design}_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc judge {name passed detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} {
    lappend failures $name
  }
}

set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [expr {[microns [$core xMax]] - $core_x}]
set core_height [expr {[microns [$core yMax]] - $core_y}]
progress "check: $database, core [format %.2f $core_width] x [format %.2f $core_height] um"

# Figures of each design, as the floorplan document derives them: the core,
# the macro columns (x in the core), each macro's column and orientation, the
# narrowest channels inside a cost column and at its ends, and the least
# count of soft channel blockages
if {$design eq "balaton_sgm_w8"} {
  set expected_core {3743.94 1694.56}
  set columns {{0 800} {1671 2381} {2884 3594}}
  set expected {
    {u_line_buffer.u_right.u_macro 0 800 R0}
    {u_line_buffer.u_left.u_macro 0 800 MX}
    {u_aggregator.u_cost_store.g_bank[0].u_bank.u_macro 1671 2381 R0}
    {u_aggregator.u_cost_store.g_bank[1].u_bank.u_macro 1671 2381 MX}
    {u_aggregator.u_cost_store.g_bank[2].u_bank.u_macro 1671 2381 R0}
    {u_aggregator.u_cost_store.g_bank[3].u_bank.u_macro 2884 3594 MY}
    {u_aggregator.u_cost_store.g_bank[4].u_bank.u_macro 2884 3594 R180}
    {u_aggregator.u_cost_store.g_bank[5].u_bank.u_macro 2884 3594 MY}
  }
  set bus_channel 240.0
  set least_blockages 18
} else {
  set expected_core {4141.84 1933.92}
  set columns {{0 800} {1587 2297} {3067 3777}}
  set expected {
    {u_line_buffer.u_right.u_macro 0 800 R0}
    {u_line_buffer.u_left.u_macro 0 800 MX}
    {u_aggregator.u_cost_store.g_bank[0].u_bank.u_macro 1587 2297 R0}
    {u_aggregator.u_cost_store.g_bank[1].u_bank.u_macro 1587 2297 MX}
    {u_aggregator.u_cost_store.g_bank[2].u_bank.u_macro 1587 2297 R0}
    {u_aggregator.u_cost_store.g_bank[3].u_bank.u_macro 1587 2297 MX}
    {u_aggregator.u_cost_store.g_bank[4].u_bank.u_macro 3067 3777 MY}
    {u_aggregator.u_cost_store.g_bank[5].u_bank.u_macro 3067 3777 R180}
    {u_aggregator.u_cost_store.g_bank[6].u_bank.u_macro 3067 3777 MY}
    {u_aggregator.u_cost_store.g_bank[7].u_bank.u_macro 3067 3777 R180}
  }
  set bus_channel 0.0
  set least_blockages 22
}

# Outline, as the floorplan derives it
lassign $expected_core expected_width expected_height
judge outline [expr {abs($core_width - $expected_width) < 0.01 && abs($core_height - $expected_height) < 0.01}] \
  "core [format %.2f $core_width] x [format %.2f $core_height] um ($expected_width x $expected_height)"

# Utilization as OpenROAD counts it: cells, taps and macros over the core,
# with decap and fill left out. The routed block must stand at 44% within
# half a point. Before routing the tree, repair and diodes are still to come,
# so only the upper bound holds there.
set area 0.0
set macros {}
set routed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[regexp {__(decap|fill)_} [$master getName]]} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
if {$routed} {
  judge utilization [expr {$utilization >= 43.5 && $utilization <= 44.5}] "[format %.2f $utilization]% routed (43.5 to 44.5)"
} else {
  judge utilization [expr {$utilization <= 44.5}] "[format %.2f $utilization]% before routing (44.5 at most, 43.5 to 44.5 once routed)"
}

# Macro regions and orientations, by instance path, in core coordinates
set boxes {}
foreach inst $macros {
  set path [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  dict set boxes $path [list [expr {[microns [$box xMin]] - $core_x}] [expr {[microns [$box yMin]] - $core_y}] \
    [expr {[microns [$box xMax]] - $core_x}] [expr {[microns [$box yMax]] - $core_y}] [$inst getOrient] [$inst getPlacementStatus]]
}
judge macro_count [expr {[dict size $boxes] == [llength $expected]}] "[dict size $boxes] macros ([llength $expected])"
set halo 13.0
foreach entry $expected {
  lassign $entry path west east orientation
  if {![dict exists $boxes $path]} {
    judge "macro $path" 0 "missing"
    continue
  }
  lassign [dict get $boxes $path] x0 y0 x1 y1 orient status
  set inside [expr {$x0 >= $west + $halo - 0.5 && $x1 <= $east - $halo + 0.5 && $y0 >= 40.0 && $y1 <= $core_height - 40.0}]
  set on_rows [expr {abs($y0 / $row_height - round($y0 / $row_height)) < 1e-6}]
  set fixed [expr {$status in {FIRM LOCKED COVER}}]
  judge "macro [lindex [split $path .] end-2].[lindex [split $path .] end-1]" [expr {$inside && $on_rows && $orient eq $orientation && $fixed}] \
    "x [format %.2f $x0]..[format %.2f $x1] in $west..$east, y [format %.2f $y0] on rows $on_rows, $orient ($orientation), $status"
}

# Channels between the macros of a column: 60 um inside, 40 um at the edges,
# and no two macros overlapping. In the derivative the widest channel of each
# cost column carries the census-to-aggregator bus and must hold its width.
set narrowest_inner 1e9
set narrowest_outer 1e9
set narrowest_bus 1e9
set overlaps 0
foreach column $columns {
  set stack {}
  dict for {path box} $boxes {
    if {[lindex $box 0] >= [lindex $column 0] && [lindex $box 2] <= [lindex $column 1]} {
      lappend stack $box
    }
  }
  set stack [lsort -real -index 1 $stack]
  if {[llength $stack] == 0} {
    incr overlaps
    continue
  }
  for {set index 1} {$index < [llength $stack]} {incr index} {
    set gap [expr {[lindex $stack $index 1] - [lindex $stack [expr {$index - 1}] 3]}]
    set narrowest_inner [expr {min($narrowest_inner, $gap)}]
    if {$gap < 0} {
      incr overlaps
    }
  }
  if {$column ne [lindex $columns 0]} {
    set narrowest_outer [expr {min($narrowest_outer, [lindex $stack 0 1], $core_height - [lindex $stack end 3])}]
    set widest 0.0
    for {set index 1} {$index < [llength $stack]} {incr index} {
      set widest [expr {max($widest, [lindex $stack $index 1] - [lindex $stack [expr {$index - 1}] 3])}]
    }
    set narrowest_bus [expr {min($narrowest_bus, $widest)}]
  }
}
judge channels [expr {$narrowest_inner >= 60.0 && $narrowest_outer >= 40.0 && $narrowest_bus >= $bus_channel && $overlaps == 0}] \
  "inner [format %.2f $narrowest_inner] um (60), outer [format %.2f $narrowest_outer] um (40), bus [format %.2f $narrowest_bus] um ($bus_channel), overlaps or empty columns $overlaps"

# Halos: no row and no cell within 13 um of a macro
set intruders 0
set rows_in_halo 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($halo * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      incr rows_in_halo
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr intruders
    }
  }
}
judge halos [expr {$intruders == 0 && $rows_in_halo == 0}] "$intruders cells and $rows_in_halo rows within $halo um of a macro"

# Channel keep-outs: soft blockages stand in every channel. Global placement
# keeps out of them and legalization may move a few cells in, so the logic
# other than flip-flops, taps and buffers may cover at most 2% of their area.
set blockages [lsearch -all -inline -not [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? $blockage : ""}}] ""]
set blocked_area 0.0
set stray_area 0.0
set strays 0
foreach blockage $blockages {
  set box [$blockage getBBox]
  set blocked_area [expr {$blocked_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  foreach cell [$block getInsts] {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] >= [$box xMax] || [$cell_box xMax] <= [$box xMin] || [$cell_box yMin] >= [$box yMax] || [$cell_box yMax] <= [$box yMin]} continue
    if {![regexp {__(s?df|tap|buf|clkbuf|decap|fill)} [[$cell getMaster] getName]]} {
      incr strays
      set stray_area [expr {$stray_area + [microns [$cell_box getDX]] * [microns [$cell_box getDY]]}]
    }
  }
}
set covered [expr {$blocked_area > 0 ? 100.0 * $stray_area / $blocked_area : 100.0}]
judge keep_outs [expr {[llength $blockages] >= $least_blockages && $covered <= 2.0}] \
  "[llength $blockages] soft channel blockages ($least_blockages), $strays logic cells covering [format %.2f $covered]% of them (2 at most)"

# Taps: rows shorter than 14 um get none, so there must be no such row
set short_rows 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMax] - [$row_box xMin] < 14 * $dbu} {
    incr short_rows
  }
}
judge short_rows [expr {$short_rows == 0}] "$short_rows rows under 14 um"

# Supplies: every power and ground pin of every instance is on its net
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VPWR" : "VGND"}]} {
      incr unpowered
    }
  }
}
judge supplies [expr {$unpowered == 0}] "$unpowered supply pins off VPWR and VGND"

# Pins on their edges
set die [$block getDieArea]
set sides {
  west {pix_clk pix_rst_n s_pix_* s_pred_*}
  east {m_dsp_*}
  north {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}
  south {scan_en test_mode scan_in* scan_out*}
}
set misplaced {}
set counted 0
set high_layers 0
foreach bterm [$block getBTerms] {
  set name [string map {\\ ""} [$bterm getName]]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr counted
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set box [$bterm getBBox]
  set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  if {$found ne $side} {
    lappend misplaced "$name on $found"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 5} {
        incr high_layers
      }
    }
  }
}
judge pin_edges [expr {[llength $misplaced] == 0}] "$counted signal pins, misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 4] : "none"}]"

# Routing layers: signals on met1 to met4, so no pin above met4 and the
# block's routing range ends at met4
set lowest [[[$block getTech] findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
judge routing_layers [expr {$lowest eq "met1" && $highest eq "met4" && $high_layers == 0}] "signals $lowest to $highest, $high_layers pin shapes above met4"

# Density of the aggregator, winner and register block, in 50 um bins that
# hold their flip-flops, for the ECO cells that must legalize nearby. Decap
# and fill give way to ECO cells, so they do not count.
set bin 50.0
set cell_area {}
set owned {}
foreach cell [$block getInsts] {
  set master [$cell getMaster]
  if {[$master isBlock] || [regexp {__(decap|fill)_} [$master getName]]} continue
  set box [$cell getBBox]
  set key [list [expr {int(([microns [$box xMin]] - $core_x) / $bin)}] [expr {int(([microns [$box yMin]] - $core_y) / $bin)}]]
  set before [expr {[dict exists $cell_area $key] ? [dict get $cell_area $key] : 0.0}]
  dict set cell_area $key [expr {$before + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^u_(aggregator|regs)\.} [$cell getName]] && ![string match *u_cost_store* [$cell getName]] && [regexp {__s?df} [$master getName]]} {
    dict set owned $key 1
  }
}
set densest 0.0
set densest_bin {}
foreach key [dict keys $owned] {
  set density [expr {[dict get $cell_area $key] / ($bin * $bin)}]
  if {$density > $densest} {
    set densest $density
    set densest_bin $key
  }
}
judge eco_density [expr {$densest <= 0.70}] "densest of [dict size $owned] bins [format %.0f [expr {100 * $densest}]]% (70 at most), at bin $densest_bin"

# Scan: every flip-flop is a scan flip-flop; once stitched, six chains, five
# on pix_clk balanced within one flip-flop and one on hclk
set plain 0
set scan_flops 0
set open_inputs 0
foreach cell [$block getInsts] {
  set kind [[$cell getMaster] getName]
  if {[regexp {__df[a-z]+_\d+$} $kind]} {
    incr plain
  } elseif {[regexp {__sdf[a-z]+_\d+$} $kind]} {
    incr scan_flops
    if {[[$cell findITerm SCD] getNet] eq "NULL"} {
      incr open_inputs
    }
  }
}
judge scan_flops [expr {$plain == 0 && $scan_flops > 0}] "$scan_flops scan flip-flops, $plain plain ones"

if {$open_inputs == $scan_flops} {
  judge scan_chains 1 "not stitched yet"
} else {
  set domain {}
  foreach clock {pix_clk hclk} {
    foreach cell [all_registers -clock $clock -cells] {
      dict set domain [get_full_name $cell] $clock
    }
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    dict set ports [string map {\\ ""} [$bterm getName]] $bterm
  }
  set lengths {}
  set mixed 0
  set chained 0
  for {set chain 0} {$chain < 6} {incr chain} {
    set net [[dict get $ports "scan_in\[$chain\]"] getNet]
    set members {}
    # Follow the scan data from flip-flop to flip-flop, through every port,
    # repair, hold and lockup buffer on the way
    while {$net ne "NULL" && [llength $members] <= $scan_flops} {
      set next "NULL"
      set branches [list $net]
      while {$next eq "NULL" && [llength $branches]} {
        set branches [lassign $branches branch]
        foreach iterm [$branch getITerms] {
          set cell [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next $iterm
          } elseif {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[$cell getMaster] getName]]} {
            set output [[$cell findITerm X] getNet]
            if {$output ne "NULL"} {
              lappend branches $output
            }
          }
        }
      }
      if {$next eq "NULL"} break
      set flop [$next getInst]
      lappend members [string map {\\ ""} [$flop getName]]
      set net [[$flop findITerm Q] getNet]
    }

    set clocks {}
    foreach member $members {
      lappend clocks [expr {[dict exists $domain $member] ? [dict get $domain $member] : "none"}]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ne [expr {$chain < 5 ? "pix_clk" : "hclk"}]} {
      incr mixed
    }
    lappend lengths [llength $members]
    incr chained [llength $members]
  }
  set pixel_lengths [lrange $lengths 0 4]
  set spread [expr {[tcl::mathfunc::max {*}$pixel_lengths] - [tcl::mathfunc::min {*}$pixel_lengths]}]
  judge scan_chains [expr {$mixed == 0 && $spread <= 1 && $chained == $scan_flops}] \
    "lengths $lengths, spread $spread (1), $mixed chains on a wrong or mixed clock, $chained of $scan_flops flip-flops"
}

if {[llength $failures]} {
  error "check: [llength $failures] failed: $failures"
}
progress "check: passed"
