# Hand-off views

source flow/kit.tcl
set_thread_count $thread_count

# One session for each view. With several corners loaded, the fast timing
# model would get the slow corner's clock-to-output delays, and read_sdc adds
# to the constraints already loaded, so a mode's SDC written after another
# mode's would carry that mode's exceptions.
set view $::env(VIEW)
if {$view ni {abstract func shift slow typical fast}} {
  error "views: VIEW must be abstract, func, shift, slow, typical or fast, not $view"
}
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/close/final.odb"}]
set spef_prefix [expr {[info exists ::env(SPEF_PREFIX)] ? $::env(SPEF_PREFIX) : "$build_dir/close/final"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$build_dir/views"}]
file mkdir $out_dir

set typical_lib $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# The abstract writer bloats every occupied layer to the whole outline, met5
# too. The block's met5 holds its supply straps alone, and those are its
# supply pins, so the abstract needs no met5 obstruction: the top may route
# and strap on met5 between the straps. This proves that no other met5 shape
# exists (signal wires and vias, macro and cell geometry, pins of other
# ports, straps that are not pins), then removes the met5 obstruction.
proc box_key {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc open_met5 {lef} {
  set block [ord::get_db_block]
  set met5 [[ord::get_db_tech] findLayer met5]
  set faults {}

  # Supply pins on met5, by net
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $met5} continue
        if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
          lappend faults "port [$bterm getName] has a pin on met5"
        }
        dict set pins [list [[$bterm getNet] getName] {*}[box_key $box]] 1
      }
    }
  }
  if {[dict size $pins] == 0} {
    lappend faults "no supply pin on met5"
  }

  # Special wiring on met5: each shape must be a pin shape of its own net
  set straps 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {[$via getTopLayer] eq $met5} continue
          if {[$via getBottomLayer] eq $met5} {
            lappend faults "via above met5 on [$net getName]"
          }
          continue
        }
        if {[$box getTechLayer] ne $met5} continue
        incr straps
        if {![dict exists $pins [list [$net getName] {*}[box_key $box]]]} {
          lappend faults "met5 shape [box_key $box] of [$net getName] is not a pin shape"
        }
      }
    }
  }

  # Signal routing on met5
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set layers [list [[$decoder getTechVia] getTopLayer]]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set layers [list [[$decoder getVia] getTopLayer]]
      } else {
        set layers [list [$decoder getLayer]]
      }
      if {$met5 in $layers} {
        lappend faults "signal net [$net getName] is routed on met5"
        break
      }
    }
  }

  # Geometry of the masters placed in the block, and block obstructions
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
  }
  foreach master [dict keys $masters] {
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $met5} {
        lappend faults "[$master getName] has a met5 obstruction"
        break
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $met5} {
            lappend faults "[$master getName]/[$mterm getName] has a met5 shape"
          }
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $met5} {
      lappend faults "the block has a met5 obstruction"
    }
  }

  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "views: $fault"
    }
    error "views: met5 holds [llength $faults] shapes other than the supply pins; the met5 obstruction stays"
  }

  # Remove the met5 layer and its rectangles from the OBS section
  set in [open $lef r]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set section ""
  set removed 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set section obs
    } elseif {$section ne "" && $word eq "END"} {
      set section ""
    } elseif {$section ne "" && $word eq "LAYER"} {
      set section [expr {[lindex [string trim $line] 1] eq "met5" ? "met5" : "obs"}]
    }
    if {$section eq "met5"} {
      incr removed
      continue
    }
    lappend kept $line
  }
  if {$removed < 2} {
    error "views: the abstract has no met5 obstruction to remove"
  }
  set out [open $lef w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  progress "views: met5 holds only the [dict size $pins] supply pin shapes ($straps strap shapes); met5 obstruction removed"
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [dict get [list abstract $slow_lib func $slow_lib shift $slow_lib slow $slow_lib typical $typical_lib fast $fast_lib] $view]
read_liberty $sram_lib
read_db $database
set ::clock_tree_built 1
progress "views: read $database for $view"

# Abstract, netlist and constraints
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  open_met5 $out_dir/$design.lef
  progress "views: $out_dir/$design.lef"

  # Leave out the cells that have no logic
  set physical {}
  foreach master [get_lib_cells -quiet {*/sky130_fd_sc_hd__fill_* */sky130_fd_sc_hd__decap_* */sky130_fd_sc_hd__tapvpwrvgnd_* */sky130_fd_sc_hd__diode_*}] {
    lappend physical [get_name $master]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {__(fill|decap|tapvpwrvgnd|diode)_} $name] && $name ni $physical} {
      lappend physical $name
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $out_dir/$design.v
  progress "views: $out_dir/$design.v"
} elseif {$view in {func shift}} {
  # Constraints of one mode, as the timer resolved them
  if {[llength [all_clocks]] > 0} {
    error "views: constraints are loaded before the $view SDC is read"
  }
  read_constraints constraints/${design}_$view.sdc
  write_sdc -no_timestamp $out_dir/${design}_$view.sdc
  progress "views: $out_dir/${design}_$view.sdc"
} else {
  # Parasitics of the closure stage's extraction: maximum RC at the slow
  # corner, nominal at the typical one and minimum at the fast one
  set rules [dict get {slow max typical nom fast min} $view]
  file copy -force ${spef_prefix}_$rules.spef $out_dir/${design}_$view.spef
  read_spef $out_dir/${design}_$view.spef
  progress "views: $out_dir/${design}_$view.spef"

  # Timing model of the functional mode. The ports' drivers are left to the
  # top, because the model would count the clock port's driver into every arc.
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  read_constraints constraints/${design}_func.sdc
  rename set_driving_cell ""
  rename set_driving_cell_kept set_driving_cell
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib
  progress "views: $out_dir/${design}_$view.lib"
}
