# Timing closure on the routed database

source flow/kit.tcl
set_thread_count $thread_count

# Each round starts from the routed database or the previous round's, with
# their extracted parasitics, and ends with the changes routed. The next
# round times the new extraction and stops once it is met.
set round [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : 1}]
set last_round [expr {[info exists ::env(LAST_ROUND)] ? $::env(LAST_ROUND) : 2}]
set input_db $::env(INPUT_DB)
set input_spef $::env(INPUT_SPEF)

set typical_lib $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
define_corners slow typical fast
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach {corner lib} [list slow $slow_lib typical $typical_lib fast $fast_lib] {
  read_liberty -corner $corner $lib
  read_liberty -corner $corner $sram_lib
}
read_db $input_db

set block [ord::get_db_block]
set out_dir $build_dir/close
file mkdir $out_dir
set started [clock seconds]
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
source $platform_dir/setRC.tcl
foreach {corner rules} {slow max typical nom fast min} {
  read_spef -corner $corner ${input_spef}_$rules.spef
}
progress "close: round $round, $input_db read, $thread_count threads"

# Worst slack, total negative slack and failing endpoints a corner and a
# side, in the mode whose SDC is loaded
proc slack_table {label} {
  global out_dir
  set channel [open $out_dir/timing.txt a]
  puts $channel "$label"
  puts $channel [format "%-8s %10s %12s %9s %10s %12s %9s" corner setup setup_tns failing hold hold_tns failing]
  foreach corner {slow typical fast} {
    set row [list $corner]
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {get_property $path slack}]]
      dict set ::slack $corner $side $worst
      lappend row [format %.3f $worst] [format %.3f $total] [llength $paths]
    }
    puts $channel [format "%-8s %10s %12s %9s %10s %12s %9s" {*}$row]
  }
  puts $channel ""
  close $channel
}

proc worst {side} {
  return [tcl::mathfunc::min {*}[lmap corner {slow typical fast} {dict get $::slack $corner $side}]]
}

# Shift first, so that the figures that decide the repair are the
# functional mode's. Slew and capacitance are counted at every corner.
if {$round == 1} {
  file delete $out_dir/timing.txt
}

# Measure shift in a session of its own, with its constraints alone
set shift_table $out_dir/shift_$round.txt
exec env MODE=shift MEASURE_DB=$input_db MEASURE_OUT=$shift_table \
  MEASURE_SPEF=[list ${input_spef}_max.spef ${input_spef}_nom.spef ${input_spef}_min.spef] \
  openroad -no_init -exit flow/measure.tcl > $out_dir/measure_shift_$round.log 2>@1
set shift_hold ""
set channel [open $shift_table]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(slow|typical|fast)\s+\S+\s+\S+\s+\S+\s+(-?[0-9.]+)\s} $line -> corner hold]} {
    set shift_hold [expr {$shift_hold eq "" ? $hold : min($shift_hold, $hold)}]
  }
}
close $channel
if {$shift_hold eq ""} {
  error "close: no shift hold figure in $shift_table"
}
set channel [open $out_dir/timing.txt a]
puts $channel "round $round: shift, extracted, in a session of its own"
puts $channel "[exec cat $shift_table]\n"
close $channel
read_constraints constraints/${design}_func.sdc
slack_table "round $round: func, extracted"
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_$round.txt
set channel [open $out_dir/timing.txt a]
puts $channel "round $round: $electrical slew and capacitance violations\n"
close $channel
progress "close: timing\n[exec cat $out_dir/timing.txt]"

# Stop when every corner is met in both modes, or at the last round
set met [expr {[worst max] >= 0.0 && [worst min] >= 0.0 && $shift_hold >= 0.0 && $electrical == 0}]
if {$met || $round > $last_round} {
  write_db $out_dir/final.odb
  write_def $out_dir/final.def
  set summary [open $out_dir/close.txt w]
  puts $summary [format "%-22s %s" rounds [expr {$round - 1}]]
  puts $summary [format "%-22s %s" met [expr {$met ? "yes" : "no"}]]
  puts $summary [format "%-22s %.3f" setup_ns [worst max]]
  puts $summary [format "%-22s %.3f" hold_ns [expr {min([worst min], $shift_hold)}]]
  puts $summary [format "%-22s %d" electrical $electrical]
  puts $summary [format "%-22s %d" antenna_violations [check_antennas -report_file $out_dir/antenna.txt]]
  close $summary
  progress "close: final after [expr {$round - 1}] rounds\n[exec cat $out_dir/close.txt]"
  exit
}

# Cells and their places before the repair, to find what it changes
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# The decap and fill cells come out, so that repair finds room; remove_fillers
# counts decap cells as core cells, so they are taken out by name
proc remove_decap_and_fill {} {
  remove_fillers
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
remove_decap_and_fill
set before [snapshot]

# Routing layers and adjustments of the global routing stage
set_routing_layers -signal met1-met4 -clock met3-met4
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.10 met4 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
progress "close: incremental routing started"

# Slew and capacitance first, then setup in the functional mode and hold
# in both modes. The timer reads the extracted parasitics, which the
# estimator cannot mix with its own (EST-0104), so a net that a repair makes
# has no wire until it is routed and is timed from the next round's
# extraction. Slew keeps a margin of 20% and hold 0.1 ns for those wires.
# In shift both clocks come from the tester in phase, so the hold exceptions
# between them are removed, as in the clock tree stage. Buffers below the
# 4x drive are kept out of slew and setup repair, since the repair sizes a
# new buffer for a net that has no wire yet: in a trial round on route-2,
# clkbuf_1 cells that repair_design put on long nets read up to 5.2 ns of
# slew once routed.
set small_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set_dont_use [concat $dont_use $small_buffers]
repair_design -slew_margin 20 -cap_margin 20
progress "close: design repaired"
slack_table "round $round: func, after slew repair"
if {[worst max] < 0.0} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 65
  progress "close: setup repaired"
}
slack_table "round $round: func, after setup repair"
unset_dont_use $small_buffers
repair_timing -hold -hold_margin 0.1 -max_utilization 65
progress "close: hold repaired"
set wireless 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      incr wireless
    }
  }
}
progress "close: $wireless pins of new cells on nets without wires"
read_constraints constraints/${design}_shift.sdc
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks pix_clk]
unset_path_exceptions -hold -from [get_clocks pix_clk] -to [get_clocks hclk]
repair_timing -hold -hold_margin 0.1 -max_utilization 65
progress "close: shift hold repaired"
read_constraints constraints/${design}_func.sdc

# Legalize the new and resized cells alone: every other cell is locked
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# No padding here: the tie cells are locked where earlier stages put them
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets of every cell that is new, resized or moved lose their wires, so that
# the router takes them up again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed_wires 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed_wires
  }
}
set removed [llength [lmap name [dict keys $before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
progress "close: [llength $changed] cells new or resized, $removed removed, wires of $removed_wires nets taken up"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
progress "close: changed nets routed globally"

# Fill again and route in detail, as the routing stage does
set fillers {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}
filler_placement $fillers
check_placement -verbose
global_connect
set route_args [list -droute_end_iter 64 -or_seed 1 -verbose 1 -drc_report_iter_step 8 \
  -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/maze.log]

# The router can stop on a pin of an unchanged cell that a new neighbour
# has left without an access point (DRT-1231). The wires of that cell's
# nets are then taken up as well, and the route is run again.
proc route_again {args} {
  global block
  global out_dir
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    # The router writes its report only where violations are left
    file delete $out_dir/route_drc.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
      error "close: detailed_route failed: $message"
    }
    foreach {- pin} $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "close: detailed_route stopped on $pin, whose cell is not found"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      progress "close: $pin had no access point, the wires of [$inst getName] taken up (attempt $attempt)"
    }
  }
  error "close: detailed_route still stops after $attempt attempts"
}
route_again {*}$route_args
progress "close: routed"

set rounds 0
set antennas [check_antennas -report_file $out_dir/antenna.txt]
while {$antennas && $rounds < 2} {
  incr rounds
  remove_decap_and_fill
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
  filler_placement $fillers
  check_placement -verbose
  global_connect
  route_again {*}$route_args
  set antennas [check_antennas -report_file $out_dir/antenna.txt]
  progress "close: antenna repair $rounds done, $antennas faults left"
}

global_connect
foreach net {VPWR VGND} {
  if {![check_power_grid -net $net]} {
    error "close: $net is not connected in one piece"
  }
}
set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
  set channel [open $out_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if {![design_is_routed]} {
  error "close: some nets are not routed"
}
write_db $out_dir/round_$round.odb

set minutes [expr {([clock seconds] - $started) / 60.0}]
set summary [open $out_dir/round_$round.txt w]
puts $summary [format "%-22s %d" changed_cells [llength $changed]]
puts $summary [format "%-22s %d" removed_cells $removed]
puts $summary [format "%-22s %d" rerouted_nets $removed_wires]
puts $summary [format "%-22s %d" router_violations $violations]
puts $summary [format "%-22s %d" antenna_violations $antennas]
puts $summary [format "%-22s %.1f" minutes $minutes]
close $summary
progress "close: round $round saved\n[exec cat $out_dir/round_$round.txt]"
if {$violations} {
  error "close: $violations router violations left, see $out_dir/route_drc.rpt"
}
if {$antennas} {
  progress "close: $antennas antenna faults remain after $rounds repairs, see $out_dir/antenna.txt"
}
