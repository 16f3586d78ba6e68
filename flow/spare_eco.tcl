# Metal-only trial with spare cells

source flow/kit.tcl
set_thread_count $thread_count

if {$design ne "balaton_sgm_w8"} {
  error "spare_eco: $design carries no spare cells"
}
set out_dir $build_dir
file mkdir $out_dir
set started [clock seconds]

# Read the start database and its slow corner
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(START_SPEF)] && $::env(START_SPEF) ne ""} {
  read_spef $::env(START_SPEF)
  set parasitics "extracted from $::env(START_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
progress "spare_eco: read $::env(START), slow corner with parasitics $parasitics, $thread_count threads"

# Record every cell, to find any that is added, removed, moved or resized
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set before [cell_state]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Collect the clusters and their free spare gates. A spare gate is free
# while all its inputs are on its cluster's tie net and its output drives
# nothing.
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(aggregator|winner|regs|output)_(\d+)_(.+)$} [$inst getName] -> region index label]} continue
  set cluster spare_${region}_$index
  dict lappend clusters $cluster $inst
}
if {![dict size $clusters]} {
  error "spare_eco: no spare cells in $::env(START)"
}
set free {}
set cluster_center {}
dict for {cluster members} $clusters {
  set low [$block findNet ${cluster}_low]
  if {$low eq "NULL"} {
    error "spare_eco: $cluster has no tie net ${cluster}_low"
  }
  set points [lmap inst $members {center $inst}]
  dict set cluster_center $cluster [list \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  foreach inst $members {
    if {![regexp {_(nand2|nor2|inv)_\d+$} [$inst getName] -> kind]} continue
    set unused 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne $low} {
        set unused 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        set unused 0
      }
    }
    if {$unused} {
      dict lappend free $cluster [list $kind $inst]
    }
  }
}
progress "spare_eco: [dict size $clusters] spare clusters"

# Spare gates that rebuild each kind of gate, from the inputs to the
# output. Each step names its kind and the source of each input pin: a pin
# of the gate, or the output of an earlier step (@0 is the first).
set rebuilds {
  o21ai {{nor2 {A A1 B A2}} {inv {A @0}} {nand2 {A @1 B B1}}}
  a21oi {{nand2 {A A1 B A2}} {inv {A @0}} {nor2 {A @1 B B1}}}
  and2 {{nand2 {A A B B}} {inv {A @0}}}
  or2 {{nor2 {A A B B}} {inv {A @0}}}
  nand2 {{nand2 {A A B B}}}
  nor2 {{nor2 {A A B B}}}
}

# The spares that a cluster still has for a rebuild, or an empty list
proc take_spares {cluster steps} {
  global free
  if {![dict exists $free $cluster]} {
    return {}
  }
  set pool [dict get $free $cluster]
  set taken {}
  foreach step $steps {
    set kind [lindex $step 0]
    set found [lsearch -exact -index 0 $pool $kind]
    if {$found < 0} {
      return {}
    }
    lappend taken [lindex $pool $found 1]
    set pool [lreplace $pool $found $found]
  }
  return $taken
}

# Region of a gate: the block whose flip-flops its output reaches within
# three levels of logic, if they all belong to one block
proc gate_region {inst} {
  set queue [list [list $inst 0]]
  set seen {}
  set regions {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current depth
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        set master [[$next getMaster] getName]
        if {[[$next getMaster] isBlock]} {
          dict set regions other 1
        } elseif {[regexp {__s?df} $master]} {
          set name [plain_name $next]
          if {[string match u_aggregator.u_winner.* $name]} {
            dict set regions winner 1
          } elseif {[string match u_aggregator.u_cost_store.* $name]} {
            dict set regions other 1
          } elseif {[string match u_aggregator.* $name]} {
            dict set regions aggregator 1
          } elseif {[string match u_regs.* $name]} {
            dict set regions regs 1
          } else {
            dict set regions other 1
          }
        } elseif {$depth < 3} {
          lappend queue [list $next [expr {$depth + 1}]]
        }
      }
    }
  }
  set found [dict keys $regions]
  return [expr {[llength $found] == 1 && $found ne "other" ? $found : ""}]
}

# Reach of a gate from a cluster: the farthest pin of the gate's own nets
proc reach {inst point} {
  set farthest [distance [center $inst] $point]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set farthest [expr {max($farthest, [distance [center [$other getInst]] $point])}]
    }
  }
  return $farthest
}

# A gate qualifies if its nets reach no port, clock pin or macro and its
# inputs are distinct signal nets
proc plain_gate {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock] || [[$other getMTerm] getSigType] eq "CLOCK"} {
        return 0
      }
      if {[[$other getMTerm] getName] in {CLK GATE GCLK}} {
        return 0
      }
    }
    if {[$iterm isInputSignal]} {
      if {[$net getName] in $inputs} {
        return 0
      }
      lappend inputs [$net getName]
    }
  }
  return 1
}

proc setup_slack {inst} {
  set slacks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    lappend slacks [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Choose the gate: the one with the shortest reach from a cluster that has
# the spares for it, rebuilds from more spares first, among those
# with the setup margin. SPARE_GATE names one instead.
set margin [expr {[info exists ::env(SPARE_MARGIN)] ? $::env(SPARE_MARGIN) : 2.0}]
set reach_limit [expr {round(40.0 * $dbu)}]
set candidates {}
if {[info exists ::env(SPARE_GATE)] && $::env(SPARE_GATE) ne ""} {
  set forced [$block findInst $::env(SPARE_GATE)]
  if {$forced eq "NULL"} {
    error "spare_eco: no cell $::env(SPARE_GATE)"
  }
  set gates [list $forced]
} else {
  set gates [$block getInsts]
}
foreach inst $gates {
  if {![regexp {__(o21ai|a21oi|and2|or2|nand2|nor2)_\d+$} [[$inst getMaster] getName] -> kind]} {
    if {[llength $gates] == 1} {
      error "spare_eco: [$inst getName] is a [[$inst getMaster] getName], which the cluster's NAND2, NOR2 and inverters do not rebuild without a new cell"
    }
    continue
  }
  if {[string match spare_* [$inst getName]]} continue
  if {![plain_gate $inst]} continue
  set region [gate_region $inst]
  if {$region eq ""} continue
  foreach cluster [dict keys $clusters] {
    set spares [take_spares $cluster [dict get $rebuilds $kind]]
    if {![llength $spares]} continue
    set span [reach $inst [dict get $cluster_center $cluster]]
    if {$span > $reach_limit} continue
    lappend candidates [list [expr {-[llength $spares]}] $span [$inst getName] $kind $region $cluster $spares]
  }
}
if {![llength $candidates]} {
  error "spare_eco: no gate of the winner, aggregator or register block within [microns $reach_limit] um of a cluster with the spares to rebuild it, so the change would need a new or moved cell"
}
set choice {}
foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
  set slack [setup_slack [$block findInst [lindex $candidate 2]]]
  if {$slack >= $margin} {
    set choice [concat $candidate [list $slack]]
    break
  }
}
if {![llength $choice]} {
  error "spare_eco: every gate near a free cluster has less than $margin ns of setup slack"
}
lassign $choice - span gate_name kind region cluster spares slack
set gate [$block findInst $gate_name]
progress "spare_eco: [llength $candidates] candidates, chosen $gate_name ([[$gate getMaster] getName], $region) with $slack ns of setup slack, nets within [microns $span] um of $cluster"

# Routing layers and adjustments of the global routing stage
set_routing_layers -signal met1-met4 -clock met3-met4
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.10 met4 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
progress "spare_eco: incremental routing started"

# Rebuild the gate from the spares, which leave the tie net. The last
# spare drives the gate's output net. The gate keeps its inputs and its
# output pin is left open, so that it stays in place unloaded.
set touched {}
set low [$block findNet ${cluster}_low]
dict set touched [$low getName] 1
foreach iterm [$gate getITerms] {
  if {[$iterm isOutputSignal]} {
    set output $iterm
  }
}
set output_net [$output getNet]
set steps [dict get $rebuilds $kind]
foreach spare $spares {
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
}
set step_nets {}
foreach spare [lrange $spares 0 end-1] {
  set net [odb::dbNet_create $block [$spare getName]_Y]
  [$spare findITerm Y] connect $net
  lappend step_nets $net
  dict set touched [$net getName] 1
}
foreach spare $spares step $steps {
  foreach {pin source} [lindex $step 1] {
    if {[string index $source 0] eq "@"} {
      set net [lindex $step_nets [string range $source 1 end]]
    } else {
      set net [[$gate findITerm $source] getNet]
    }
    [$spare findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}
$output disconnect
[[lindex $spares end] findITerm Y] connect $output_net
dict set touched [$output_net getName] 1
set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
progress "spare_eco: [$gate getName] rebuilt as [join [lmap spare $spares {$spare getName}] " then "], driving [$output_net getName] ([llength $loads] loads), [llength [$low getITerms]] pins left on [$low getName]"

# Check that no cell changed
proc changed_cells {before} {
  set after [cell_state]
  set changes {}
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend changes "removed $name"
    } elseif {[dict get $after $name] ne $state} {
      lappend changes "changed $name"
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend changes "added $name"
    }
  }
  return $changes
}
set changes [changed_cells $before]
if {[llength $changes]} {
  error "spare_eco: the change needs new or moved cells: [lrange $changes 0 9]"
}

# Take up the wires of the touched nets and route them again
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
progress "spare_eco: wires of $rerouted nets taken up, [dict size $touched] nets to route"
set routing_started [clock seconds]
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
progress "spare_eco: changed nets routed globally"

file delete $out_dir/route_drc.rpt
detailed_route -droute_end_iter 64 -or_seed 1 -verbose 1 -drc_report_iter_step 8 \
  -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/maze.log
set routing_minutes [expr {([clock seconds] - $routing_started) / 60.0}]
progress "spare_eco: routed in [format %.1f $routing_minutes] minutes"

# Count what the router and the antenna rule leave. A diode would be a new
# cell, so any antenna fault on a touched net fails the trial.
set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
  set channel [open $out_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antennas 0
foreach name [dict keys $touched] {
  incr antennas [check_antennas -net $name]
}
set unrouted [expr {![design_is_routed]}]
set changes [changed_cells $before]

# Save
write_db $out_dir/final.odb
write_def $out_dir/final.def
set summary [open $out_dir/spare_eco.txt w]
puts $summary [format "%-18s %s" gate "$gate_name [[$gate getMaster] getName]"]
puts $summary [format "%-18s %s" region $region]
puts $summary [format "%-18s %s" spares [join [lmap spare $spares {$spare getName}] " "]]
puts $summary [format "%-18s %s" output_net "[$output_net getName] ([llength $loads] loads)"]
puts $summary [format "%-18s %.3f" start_slack_ns $slack]
puts $summary [format "%-18s %d" cells_changed [llength $changes]]
puts $summary [format "%-18s %d" rerouted_nets [dict size $touched]]
puts $summary [format "%-18s %d" router_violations $violations]
puts $summary [format "%-18s %d" antenna_faults $antennas]
puts $summary [format "%-18s %.1f" routing_minutes $routing_minutes]
puts $summary [format "%-18s %.1f" minutes [expr {([clock seconds] - $started) / 60.0}]]
close $summary
progress "spare_eco: saved\n[exec cat $out_dir/spare_eco.txt]"
if {[llength $changes]} {
  error "spare_eco: cells changed during routing: [lrange $changes 0 9]"
}
if {$violations} {
  error "spare_eco: $violations router violations left, see $out_dir/route_drc.rpt"
}
if {$antennas} {
  error "spare_eco: $antennas antenna faults on the changed nets, which only a new diode would mend"
}
if {$unrouted} {
  error "spare_eco: some nets are not routed"
}
