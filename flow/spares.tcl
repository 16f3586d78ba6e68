# Spare cells

# Run after global placement, for the derivative alone
if {$design ne "balaton_sgm_w8"} {
  error "spares: $design carries no spare cells"
}
set dbu [$block getDbUnitsPerMicron]

# Count the cells of the synthesized netlist, since timing-driven global
# placement adds a different number of buffers in each mode
set netlist [open $build_dir/synth/$design.v]
set cell_count [regexp -all -line {^\s*sky130_fd_sc_hd__\w+\s+\S+\s*\(} [read $netlist]]
close $netlist
set target [expr {round(0.01 * $cell_count)}]
progress "spares: $cell_count cells in the synthesized netlist, so about $target spares"

# Find the clock roots behind the port buffers, where cts.tcl hangs the
# ungated flip-flops on leaf buffers
set clock_root {}
foreach clock {pix_clk hclk} {
  set loads [[[$block findBTerm $clock] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "spares: $clock drives [llength $loads] pins, one port buffer expected"
  }
  dict set clock_root $clock [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

# List the cells of a cluster. A register block cluster gets a pixel clock
# flip-flop as well, since the block holds the pixel-side shadow registers.
set gate_kinds {
  nand2 sky130_fd_sc_hd__nand2_2 2
  nor2 sky130_fd_sc_hd__nor2_2 2
  inv sky130_fd_sc_hd__inv_2 2
  mux2 sky130_fd_sc_hd__mux2_1 1
  buf sky130_fd_sc_hd__buf_2 1
}
set flop_master sky130_fd_sc_hd__sdfxtp_1
set pixel_kinds [concat $gate_kinds [list flop_pix_clk $flop_master 2]]
set cluster_kinds [dict create \
  aggregator $pixel_kinds \
  winner $pixel_kinds \
  regs [concat $gate_kinds [list flop_hclk $flop_master 2 flop_pix_clk $flop_master 1]] \
  output $pixel_kinds]

# Share the clusters among the regions
set cluster_size 10
set cluster_count [expr {max(4, round(double($target) / $cluster_size))}]
set shares {winner 0.20 regs 0.15 output 0.15}
set clusters {}
foreach {region share} $shares {
  dict set clusters $region [expr {max(1, round($share * $cluster_count))}]
}
dict set clusters aggregator [expr {$cluster_count - [tcl::mathop::+ {*}[dict values $clusters]]}]

# Collect the placed cells of each region by name
set points {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match u_aggregator.u_winner.* $name]} {
    set region winner
  } elseif {[string match u_aggregator.u_cost_store.* $name]} {
    continue
  } elseif {[string match u_aggregator.* $name]} {
    set region aggregator
  } elseif {[string match u_regs.* $name]} {
    set region regs
  } else {
    continue
  }
  set box [$inst getBBox]
  dict lappend points $region [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the output stream from the m_dsp ports back through their buffers
# to the output registers
foreach bterm [$block getBTerms] {
  if {![string match m_dsp_* [$bterm getName]]} continue
  set net [$bterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set box [$inst getBBox]
    dict lappend points output [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![regexp {__buf_\d+$} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
}
foreach region {aggregator winner regs output} {
  if {![dict exists $points $region]} {
    error "spares: no placed cells found for the $region region"
  }
}

# Keep clusters inside the core and off the macros with their halos and
# the soft channel blockages
set halo [expr {round(13.0 * $dbu)}]
set margin [expr {round(4.0 * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]

proc footprint_free {x y width height} {
  global obstacles margin
  set x0 [expr {$x - $width / 2 - $margin}]
  set y0 [expr {$y - $height / 2 - $margin}]
  set x1 [expr {$x + $width / 2 + $margin}]
  set y1 [expr {$y + $height / 2 + $margin}]
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# Index the rows by height, for snapping to sites and taking their
# orientation
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows $row_y [list $row_x [$row getOrient] [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_step [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

# Lay out each kind of cluster in rows of at most 20 um, the tie cell with
# a free site on either side for its placement padding
set row_limit [expr {round(20.0 * $dbu)}]
set site_width [lindex [dict get $rows [lindex $row_ys 0]] 2]
set layouts {}
dict for {region kinds} $cluster_kinds {
  set cells {}
  foreach {kind master count} $kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${kind}_$index $master 0]
    }
  }
  set cells [linsert $cells [expr {[llength $cells] / 2}] [list tie $tie_cell $site_width]]
  set placed {}
  set row 0
  set x 0
  set width 0
  foreach cell $cells {
    lassign $cell label master pad
    set cell_width [expr {[[$db findMaster $master] getWidth] + 2 * $pad}]
    if {$x > 0 && $x + $cell_width > $row_limit} {
      incr row
      set x 0
    }
    lappend placed [list $label $master [expr {$x + $pad}] $row]
    incr x $cell_width
    set width [expr {max($width, $x)}]
  }
  dict set layouts $region [list $width [expr {($row + 1) * $row_step}] $placed]
}

# Split each region's cells into groups of equal count by halving the
# largest group across its longer side, and put a cluster at the free cell
# position nearest each group's centre
proc split_groups {points count} {
  set groups [list $points]
  while {[llength $groups] < $count} {
    set sizes [lmap group $groups {llength $group}]
    set largest [lsearch -exact $sizes [tcl::mathfunc::max {*}$sizes]]
    set group [lindex $groups $largest]
    if {[llength $group] < 2} break
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    set groups [lreplace $groups $largest $largest [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
  }
  return $groups
}

proc nearest_free {candidates centre width height} {
  global core margin
  set ranked [lsort -integer -index 0 [lmap point $candidates {
    list [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}] $point
  }]]
  foreach entry $ranked {
    lassign [lindex $entry 1] x y
    set x [expr {max([$core xMin] + $width / 2 + $margin, min([$core xMax] - $width / 2 - $margin, $x))}]
    set y [expr {max([$core yMin] + $height / 2 + $margin, min([$core yMax] - $height / 2 - $margin, $y))}]
    if {[footprint_free $x $y $width $height]} {
      return [list $x $y]
    }
  }
  return {}
}

set sites {}
foreach region {aggregator winner regs output} {
  lassign [dict get $layouts $region] width height
  set region_points [dict get $points $region]
  foreach group [split_groups $region_points [dict get $clusters $region]] {
    set centre [list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]]
    set site [nearest_free $group $centre $width $height]
    if {![llength $site]} {
      set site [nearest_free $region_points $centre $width $height]
    }
    if {![llength $site]} {
      error "spares: no free place for a $region cluster near [lmap value $centre {expr {$value / $dbu}}] um"
    }
    lassign $site x y
    lappend obstacles [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
    dict lappend sites $region $site
  }
}

# Make the clusters: every gate input and every flip-flop's D on the
# cluster's tie low output. Scan data and enable stay open for scan.tcl to
# stitch the flip-flops by location, and Q stays open.
set table {}
set spare_count 0
dict for {region region_sites} $sites {
  lassign [dict get $layouts $region] width height placed
  set cluster 0
  foreach site $region_sites {
    lassign $site x y
    set left [expr {$x - $width / 2}]
    set bottom [lindex $row_ys 0]
    foreach row_y $row_ys {
      if {$row_y <= $y - $height / 2} {
        set bottom $row_y
      }
    }
    set prefix spare_${region}_$cluster
    set low [odb::dbNet_create $block ${prefix}_low]
    set members {}
    foreach cell $placed {
      lassign $cell label master offset row
      set row_index [expr {[lsearch -exact $row_ys $bottom] + $row}]
      set row_y [lindex $row_ys [expr {min($row_index, [llength $row_ys] - 1)}]]
      lassign [dict get $rows $row_y] row_x orient step
      set cell_x [expr {$row_x + (($left + $offset - $row_x) / $step) * $step}]
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$label]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      dict set members $label $inst
    }
    foreach {label inst} $members {
      set kind [regsub {_\d+$} $label ""]
      if {$kind eq "tie"} {
        [$inst findITerm LO] connect $low
        continue
      }
      if {[string match flop_* $kind]} {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect [dict get $clock_root [string range $kind 5 end]]
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
      dict incr table "$region $kind"
      incr spare_count
    }
    incr cluster
  }
}
global_connect

# Report the spares by region and kind
set kinds {nand2 nor2 inv mux2 buf flop_pix_clk flop_hclk}
set header [format "%-12s %8s" region clusters]
foreach kind $kinds {
  append header [format " %6s" $kind]
}
puts "$header [format %6s total]"
set totals {}
foreach region {aggregator winner regs output} {
  set line [format "%-12s %8d" $region [llength [dict get $sites $region]]]
  set sum 0
  foreach kind $kinds {
    set count [expr {[dict exists $table "$region $kind"] ? [dict get $table "$region $kind"] : 0}]
    append line [format " %[expr {max(6, [string length $kind])}]d" $count]
    dict incr totals $kind $count
    incr sum $count
  }
  puts "$line [format %6d $sum]"
}
set line [format "%-12s %8d" all [llength [concat {*}[dict values $sites]]]]
foreach kind $kinds {
  append line [format " %[expr {max(6, [string length $kind])}]d" [dict get $totals $kind]]
}
puts "$line [format %6d $spare_count]"
progress [format "spares: %d spare cells in %d clusters with a tie cell each, %.2f%% of %d cells" \
  $spare_count [llength [concat {*}[dict values $sites]]] [expr {100.0 * $spare_count / $cell_count}] $cell_count]
