# Layout picture

source flow/kit.tcl

set stage $::env(STAGE)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
# The routing and closure stages write final.odb
set database $build_dir/$stage/$design.odb
if {$stage in {route close}} {
  set database $build_dir/$stage/final.odb
}
# DATABASE names another database, such as the last-violation stage's
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database

set block [ord::get_db_block]
set die [$block getDieArea]
set width 2000
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# Palette entries with their legend. The first eight are the frame, the
# rest one per unit, in the order that instance names are matched.
set legend {
  ffffff background     -
  e9e9e9 core           -
  5a5a5a macro          -
  f1e7c4 blockage       -
  c8c8c8 unassigned     -
  9fb3cc strap          -
  ff00ff pin            -
  000000 clock_tree     -
  1f77b4 path_left      u_aggregator.u_path_left
  17becf path_up        u_aggregator.u_path_up
  393b79 path_up_left   u_aggregator.u_path_upper_left
  6baed6 path_up_right  u_aggregator.u_path_upper_right
  9467bd winner         u_aggregator.u_winner
  c5b0d5 cost_store     u_aggregator.u_cost_store
  aec7e8 aggregator     u_aggregator
  2ca02c census         u_census
  ff7f0e code_shift     u_code_shift
  d62728 predictor      u_window_predictor
  8c564b cost           u_cost
  e377c2 regs           u_regs
  bcbd22 stream_in      u_stream_in
  7b4173 line_buffer    u_line_buffer
  7f7f7f reset_sync     u_pix_reset_sync
}
set palette {}
set units {}
foreach {color label prefix} $legend {
  if {$prefix ne "-"} {
    lappend units $prefix [llength $palette]
  }
  lappend palette $color
}
set unassigned 4
set strap 5
set pin_color 6
set clock_tree 7

proc unit_of_name {name} {
  global units
  set name [string map {\\ ""} $name]
  foreach {prefix color} $units {
    if {[string match $prefix.* $name]} {
      return $color
    }
  }
  return ""
}

# Sort the instances. Fill, decap, taps and antenna diodes are left out.
# Cells that drive a clock net, and the dummy loads on one, are clock tree.
set cells {}
set macros {}
array set unit {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set unit($inst) [unit_of_name [$inst getName]]
    continue
  }
  if {[regexp {__(fill|decap|tapvpwrvgnd|diode)_} [$master getName]]} continue
  lappend cells $inst
  set clocked 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    incr outputs
    if {[$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {!$outputs} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
  }
  if {$clocked} {
    set unit($inst) $clock_tree
  } else {
    set unit($inst) [unit_of_name [$inst getName]]
  }
}

# Give the unnamed cells a unit. Synthesis flattens the design and numbers
# the logic cells, so each one takes the unit of the nearest named cell that
# it drives, and failing that of the cell that drives it.
proc driver_of {net} {
  global driver
  if {![info exists driver($net)]} {
    set driver($net) ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver($net) [$iterm getInst]
      }
    }
  }
  return $driver($net)
}

# Walk the instances in database order, since the order of an array's keys
# changes from run to run and would change the picture
proc spread {direction} {
  global unit clock_tree macros cells
  set queue [lmap inst [list {*}$macros {*}$cells] {
    expr {$unit($inst) ne "" && $unit($inst) != $clock_tree ? $inst : [continue]}
  }]
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
        if {$direction eq "back" && [$iterm isInputSignal]} {
          set neighbors [list [driver_of $net]]
        } elseif {$direction eq "forward" && [$iterm isOutputSignal]} {
          set neighbors [lmap sink [$net getITerms] {$sink getInst}]
        } else {
          continue
        }
        foreach neighbor $neighbors {
          if {[info exists unit($neighbor)] && $unit($neighbor) eq ""} {
            set unit($neighbor) $unit($inst)
            lappend next $neighbor
          }
        }
      }
    }
    set queue $next
  }
}
spread back
spread forward

set image [lrepeat $height [lrepeat $width 0]]

# Fill a box given in database units with one palette entry
proc paint {box color {grow 0}} {
  global image scale height width
  set x0 [expr {max(0, int([$box xMin] * $scale) - $grow)}]
  set x1 [expr {min($width - 1, max($x0, int([$box xMax] * $scale) - 1) + $grow)}]
  set y0 [expr {max(0, $height - 1 - int([$box yMax] * $scale) - $grow)}]
  set y1 [expr {min($height - 1, max($y0, $height - 1 - int([$box yMin] * $scale)) + $grow)}]
  for {set y $y0} {$y <= $y1} {incr y} {
    for {set x $x0} {$x <= $x1} {incr x} {
      lset image $y $x $color
    }
  }
}

# Draw the core, the channel blockages and the macros
paint [$block getCoreArea] 1
foreach blockage [$block getBlockages] {
  paint [$blockage getBBox] 3
}
foreach inst $macros {
  paint [$inst getBBox] 2
}

# Draw the met4 and met5 straps. They go under the cells, so the grid shows
# in the open rows and across the macros.
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in {met4 met5}} {
        paint $shape $strap
      }
    }
  }
}

# Draw the cells by unit and count them
set counts {}
foreach inst $cells {
  set color [expr {$unit($inst) eq "" ? $unassigned : $unit($inst)}]
  paint [$inst getBBox] $color
  dict incr counts $color
}

# Draw the ports
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ne "met5"} {
        paint $shape $pin_color 2
      }
    }
  }
}

# Write an indexed-colour PNG
proc chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set rows ""
foreach row $image {
  append rows [binary format c 0][binary format c* $row]
}
set colors ""
foreach color $palette {
  append colors [binary format H6 $color]
}
set path $build_dir/$stage/$design.png
set channel [open $path wb]
puts -nonewline $channel [binary format H16 89504e470d0a1a0a]
puts -nonewline $channel [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $channel [chunk PLTE $colors]
puts -nonewline $channel [chunk IDAT [zlib compress $rows 9]]
puts -nonewline $channel [chunk IEND ""]
close $channel
progress "picture: $path"

# Print the legend with the cell count of each colour
set lines [list [format "%-8s %-14s %-34s %7s" color label unit cells]]
set index 0
foreach {color label prefix} $legend {
  set count [expr {[dict exists $counts $index] ? [dict get $counts $index] : ""}]
  if {$index > 0} {
    lappend lines [format "%-8s %-14s %-34s %7s" #$color $label $prefix $count]
  }
  incr index
}
# Prefix every line, because the Makefile keeps only the picture lines
progress "picture: legend, [$die dx] by [$die dy] database units at $width pixels across"
foreach line $lines {
  puts "picture: $line"
}
