# Physical ECO on the routed database

source flow/kit.tcl
set_thread_count $thread_count

set revision $::env(REVISION)
set round $::env(ROUND)
set fill_prefix [string toupper $revision]_${round}_FILL_
set out_dir $build_dir
file mkdir $out_dir
set started [clock seconds]

# Read the start database and its parasitics
set typical_lib $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
define_corners slow typical fast
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach {corner lib} [list slow $slow_lib typical $typical_lib fast $fast_lib] {
  read_liberty -corner $corner $lib
  read_liberty -corner $corner $sram_lib
}
read_db $::env(START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
source $platform_dir/setRC.tcl
foreach corner {slow typical fast} spef $::env(START_SPEF) {
  read_spef -corner $corner $spef
}
progress "eco: $revision round $round read from $::env(START), $thread_count threads"

# List the edits against the start database's own netlist, whose cell and
# net names are those that the edits must find
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {__(fill|decap|tapvpwrvgnd|diode)_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/start.v
exec $::env(PYTHON) flow/eco_patch.py --prefix $revision $out_dir/start.v $::env(PATCHED) $out_dir/edits.txt >@ stdout 2>@ stderr

# Worst setup and hold slack a corner, in the mode that is loaded
proc slack_summary {label} {
  global out_dir
  set channel [open $out_dir/timing.txt a]
  puts $channel $label
  puts $channel [format "%-8s %10s %9s %10s %9s" corner setup failing hold failing]
  foreach corner {slow typical fast} {
    set row [list $corner]
    foreach side {max min} {
      set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {get_property $path slack}]]
      set failing [llength [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
      dict set ::slack $corner $side $worst
      dict set ::failing $corner $side $failing
      lappend row [format %.3f $worst] $failing
    }
    puts $channel [format "%-8s %10s %9s %10s %9s" {*}$row]
  }
  puts $channel ""
  close $channel
}

proc worst {side} {
  return [tcl::mathfunc::min {*}[lmap corner {slow typical fast} {dict get $::slack $corner $side}]]
}

file delete $out_dir/timing.txt
exec env MODE=shift MEASURE_DB=$::env(START) MEASURE_SPEF=$::env(START_SPEF) MEASURE_OUT=$out_dir/shift_start.txt \
  openroad -no_init -exit flow/measure.tcl > $out_dir/measure_shift_start.log 2>@1
set channel [open $out_dir/timing.txt a]
puts $channel "shift, start, in a session of its own"
puts $channel "[exec cat $out_dir/shift_start.txt]\n"
close $channel
read_constraints constraints/${design}_func.sdc
slack_summary "func, start"
progress "eco: timing of the start database\n[exec cat $out_dir/timing.txt]"

# Instances and nets by the names that the netlists give them
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|dlygate\w+|clkdlybuf\w+|dlymetal\w+)_\d+$} [[$inst getMaster] getName]]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Record every cell, to find what the ECO and the repairs change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Routing layers and adjustments of the global routing stage
set_routing_layers -signal met1-met4 -clock met3-met4
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.10 met4 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
progress "eco: incremental routing started"

# Read the edits
set channel [open $out_dir/edits.txt]
set edits [lmap line [split [read $channel] \n] {expr {[string trim $line] eq "" ? [continue] : [regexp -all -inline {\S+} $line]}}]
close $channel
progress "eco: [llength $edits] edits in $out_dir/edits.txt"

# Nets of the ECO, and the nets whose pins change
set new_nets {}
set touched {}
proc new_net {name} {
  global block new_nets
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

# A reference of the edits list as a net: a new net, or the net that an
# existing output pin or input port drives
proc root_net {kind args} {
  global block
  switch $kind {
    net {
      return [new_net [lindex $args 0]]
    }
    pin {
      lassign $args name pin
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "eco: $name, which the patch reuses, is not in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[string map {\\ ""} $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "eco: no port [lindex $args 0]"
      }
      return [$bterm getNet]
    }
  }
  error "eco: unknown reference $kind $args"
}

# Nets that carry the same value as a root net: those behind its buffers,
# and behind the port's own buffer or hold cell for an input port, which
# stand in for the port net
proc same_value_nets {net} {
  set found [list $net]
  set queue [list $net]
  set through_any [expr {[llength [$net getBTerms]] > 0}]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set master [[$inst getMaster] getName]
      if {!($through_any && $current eq $net && [regexp {__(buf|dlygate\w+|clkdlybuf\w+|dlymetal\w+)_\d+$} $master]) && ![regexp {__(buf|clkbuf)_\d+$} $master]} continue
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend found [$output getNet]
      lappend queue [$output getNet]
    }
    set through_any 0
  }
  # A new load of an input port takes the port's buffer, never the port
  # net itself, so that every port still meets a buffer first (in ECO 1 on
  # fix-2 four address inputs were read straight from their pins)
  if {[llength [$net getBTerms]] && [llength $found] > 1} {
    set found [lrange $found 1 end]
  }
  return $found
}

# The net of a group that has a load nearest to a point
proc nearest_net {nets point {pattern *}} {
  set best NULL
  set best_distance inf
  foreach net $nets {
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {![string match $pattern [[$inst getMaster] getName]/[[$iterm getMTerm] getName]]} continue
      set step [distance [center $inst] $point]
      if {$step < $best_distance} {
        set best_distance $step
        set best $net
      }
    }
  }
  return $best
}

# Create the new cells, unplaced for now
set new_cells {}
set new_flops {}
set clocks {}
set wanted {}
set reconnects {}
set outputs {}
foreach edit $edits {
  switch [lindex $edit 0] {
    add - flop {
      lassign $edit kind name master
      set dbname [string map {[ \\[ ] \\]} $name]
      if {[$block findInst $dbname] ne "NULL"} {
        error "eco: $name is in the database already"
      }
      set library_cell [$db findMaster $master]
      if {$library_cell eq "NULL"} {
        error "eco: no cell $master"
      }
      set inst [odb::dbInst_create $block $library_cell $dbname]
      dict set new_cells $name $inst
      if {$kind eq "flop"} {
        dict set new_flops $name [lindex $edit 3]
      }
    }
    connect {
      set reference [lrange $edit 3 end]
      dict lappend wanted [lindex $edit 1] [list [lindex $edit 2] [root_net {*}$reference] [lindex $reference 0]]
    }
    reconnect {
      lappend reconnects [list [lindex $edit 1] [lindex $edit 2] [root_net {*}[lrange $edit 3 end]] [lindex $edit 3]]
    }
    output {
      lappend outputs [list [lindex $edit 1] [root_net {*}[lrange $edit 2 end]] [lindex $edit 2]]
    }
    clock {
      dict set clocks [lindex $edit 1] [lrange $edit 2 end]
    }
    default {
      error "eco: unknown edit $edit"
    }
  }
}
progress "eco: [dict size $new_cells] cells created, [dict size $new_flops] of them flip-flops"

# Clock leaves below a net: the nets past its buffers that reach flip-flops
# or clock gates
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set leaf 0
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(buf|clkbuf|clkdlybuf\w+|dlygate\w+|dlymetal\w+)_\d+$} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {__s?df|__s?dlclkp} $master]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Clones of each clock gate, which the clock tree stage names GATE_clone_N
set clones_of {}
foreach candidate [$block getInsts] {
  if {[string match *__sdlclkp_* [[$candidate getMaster] getName]]} {
    dict lappend clones_of [$candidate getName]
  }
}
foreach candidate [$block getInsts] {
  if {[regexp {^(.*)_clone_\d+$} [$candidate getName]]} {
    regexp {^(.*)_clone_\d+$} [$candidate getName] -> stem
    if {[dict exists $clones_of $stem]} {
      dict lappend clones_of $stem $candidate
    }
  }
}

# Find the place of each new cell from the existing pins that it joins: the
# driver of an existing net it reads, and the pins on each new net. The new
# cells then move to the mean of their neighbours until they settle.
set anchors {}
set members {}
set drives {}
dict for {name connections} $wanted {
  foreach connection $connections {
    lassign $connection pin net kind
    if {$kind eq "net"} {
      dict lappend members [$net getName] $name
      set mterm [[[dict get $new_cells $name] getMaster] findMTerm $pin]
      if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
        dict set drives $name [$net getName] 1
      }
    } else {
      set driver [driver_inst $net]
      if {$driver ne "NULL"} {
        dict lappend anchors $name [center $driver]
      } elseif {[llength [$net getBTerms]]} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        dict lappend anchors $name [list [$box xMin] [$box yMin]]
      }
    }
  }
}
foreach entry [concat $reconnects $outputs] {
  if {[llength $entry] == 4} {
    lassign $entry name pin net kind
    set point [center [find_inst $name]]
  } else {
    lassign $entry port net kind
    set box [[$block findBTerm $port] getBBox]
    set point [list [$box xMin] [$box yMin]]
  }
  if {$kind eq "net"} {
    dict lappend members [$net getName] [list fixed $point]
  }
}
set neighbours {}
set fanout_side {}
dict for {net_name group} $members {
  foreach name $group {
    if {[llength $name] == 2} continue
    set driving [dict exists $drives $name $net_name]
    foreach other $group {
      if {$other ne $name} {
        dict lappend neighbours $name $other
        dict lappend fanout_side $name $driving
      }
    }
  }
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position {}
dict for {name inst} $new_cells {
  set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
  if {[dict exists $neighbours $name]} {
    foreach other [dict get $neighbours $name] {
      if {[lindex $other 0] eq "fixed"} {
        lappend points [lindex $other 1]
      }
    }
  }
  dict set position $name [expr {[llength $points] ? [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]] : $middle}]
}
for {set pass 0} {$pass < 40} {incr pass} {
  dict for {name inst} $new_cells {
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] {
        lappend points [expr {[lindex $other 0] eq "fixed" ? [lindex $other 1] : [dict get $position $other]}]
      }
    }
    if {![llength $points]} continue
    dict set position $name [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  }
}
# A new flip-flop then joins the flip-flops of its own clock branch: it
# moves to the middle of the sinks of the branch's leaf net nearest to it,
# and stays there while the other new cells settle again. In ECO 1 on
# fix-2 the census unit's new stage register settled 1.2 mm east of every
# leaf of its clock gate, beside its load in the aggregator; its clock pin
# read 0.73 ns of slew and its input cone stretched over 1.8 mm.
#
# Only flip-flops count. The leaf nets that clock_leaves finds also drive
# clock gates and the tree's own buffers: in the derivative's revision 1
# on rep-w8 two new pix_clk flip-flops were moved 192 and 208 um to the
# middle of the clock gates on tree nets clknet_5_26__leaf_net37 and
# clknet_5_30__leaf_net37, which drive clock gates and branch buffers and
# no flip-flop, and their clock pins read 228 ps of slew. A net qualifies
# in the first pass only if every load is a flip-flop's clock pin (or an
# antenna diode); the second pass, for a branch without such a net, takes
# any net with a flip-flop load, and still centres on the flip-flops.
proc leaf_center {net {strict 1}} {
  set points {}
  foreach iterm [loads $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {__s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend points [center [$iterm getInst]]
    } elseif {$strict && ![regexp {__diode_} $master]} {
      return ""
    }
  }
  if {![llength $points]} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
}
proc branch_leaves {kind parent} {
  global block clones_of
  switch $kind {
    port {
      return [clock_leaves [[$block findBTerm $parent] getNet]]
    }
    gate {
      set gate [find_inst $parent]
      set leaves [clock_leaves [[$gate findITerm GCLK] getNet]]
      foreach clone [dict get $clones_of [$gate getName]] {
        lappend leaves {*}[clock_leaves [[$clone findITerm GCLK] getNet]]
      }
      return $leaves
    }
  }
  return {}
}
# Where a branch has more than four leaves, a leaf takes two new
# flip-flops at most: in ECO 1 on fix-2, ten new bus registers on one leaf
# of the free hclk tree gave their clock pins 211 ps of slew at tt, against
# the 150 ps that sign-off allows. A clock gate's single leaf takes all of
# its new flip-flops (eight on each of three register gates in ECO 1, which
# met the limit).
set settled {}
set leaf_of {}
set leaf_load {}
dict for {name root} $new_flops {
  if {![dict exists $clocks $name]} continue
  lassign [dict get $clocks $name] kind parent
  set point [dict get $position $name]
  set best ""
  set leaves [branch_leaves $kind $parent]
  foreach strict {1 0} {
    foreach leaf $leaves {
      if {[llength $leaves] > 4 && [dict exists $leaf_load [$leaf getName]] && [dict get $leaf_load [$leaf getName]] >= 2} continue
      set middle_of_leaf [leaf_center $leaf $strict]
      if {$middle_of_leaf eq ""} continue
      set step [distance $middle_of_leaf $point]
      if {$best eq "" || $step < $best_step} {
        set best $middle_of_leaf
        set best_step $step
        set best_leaf $leaf
      }
    }
    if {$best ne ""} break
  }
  if {$best ne ""} {
    dict set position $name $best
    dict set settled $name 1
    dict set leaf_of $name $best_leaf
    dict incr leaf_load [$best_leaf getName]
    progress "eco: $name moves [format %.0f [expr {double($best_step) / $dbu}]] um to the middle of clock leaf [$best_leaf getName]"
  }
}
# The new gates of a settled flip-flop's input cone, up to other registers
# and existing cells, then gather at that flip-flop (at the mean of the
# flip-flops whose cones they share), so that its inputs from afar take the
# long wires and the cone itself stays compact. In ECO 1 on fix-2 the cone
# of the census unit's new stage register spread over 1.3 mm between the
# pixel registers and the threshold's shadow registers, and its path went
# back and forth across it (-21 ns at ss before repair); pulling each cell
# four times as hard towards its loads alone still left it 700 um wide.
set driver_of {}
dict for {name nets} $drives {
  dict for {net_name flag} $nets {
    dict set driver_of $net_name $name
  }
}
set cone_points {}
dict for {name flag} $settled {
  set seen {}
  set queue {}
  foreach connection [dict get $wanted $name] {
    lassign $connection pin net kind
    if {$pin eq "D" && $kind eq "net" && [dict exists $driver_of [$net getName]]} {
      lappend queue [dict get $driver_of [$net getName]]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    if {[dict exists $seen $cell] || [dict exists $new_flops $cell] || [dict exists $settled $cell]} continue
    dict set seen $cell 1
    dict lappend cone_points $cell [dict get $position $name]
    if {![dict exists $wanted $cell]} continue
    foreach connection [dict get $wanted $cell] {
      lassign $connection pin net kind
      if {$kind ne "net" || [dict exists $drives $cell [$net getName]]} continue
      if {[dict exists $driver_of [$net getName]]} {
        lappend queue [dict get $driver_of [$net getName]]
      }
    }
  }
}
dict for {cell points} $cone_points {
  dict set position $cell [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
}
foreach cell [dict keys $cone_points] {
  dict set settled $cell 1
}
progress "eco: [dict size $cone_points] gates gather at the flip-flops whose input cones they are in"
# The other new cells settle again, each pulled four times as hard by the
# pins that it drives as by those that drive it.
for {set pass 0} {$pass < 40} {incr pass} {
  dict for {name inst} $new_cells {
    if {[dict exists $settled $name]} continue
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    set weights [lmap point $points {expr 1}]
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] driving [dict get $fanout_side $name] {
        lappend points [expr {[lindex $other 0] eq "fixed" ? [lindex $other 1] : [dict get $position $other]}]
        lappend weights [expr {$driving ? 4 : 1}]
      }
    }
    if {![llength $points]} continue
    set total [tcl::mathop::+ {*}$weights]
    set x 0
    set y 0
    foreach point $points weight $weights {
      set x [expr {$x + $weight * [lindex $point 0]}]
      set y [expr {$y + $weight * [lindex $point 1]}]
    }
    dict set position $name [list [expr {$x / $total}] [expr {$y / $total}]]
  }
}
dict for {name inst} $new_cells {
  lassign [dict get $position $name] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
progress "eco: new cells placed beside their loads"

# Connect the new cells, each to the nearest net that carries its value
dict for {name connections} $wanted {
  set inst [dict get $new_cells $name]
  foreach connection $connections {
    lassign $connection pin net kind
    if {$kind ne "net"} {
      set net [nearest_net [same_value_nets $net] [center $inst]]
      if {$net eq "NULL"} {
        set net [lindex $connection 1]
      }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $name has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
}

# Move the changed sinks to their new cones and outputs to theirs
set old_nets {}
foreach entry $reconnects {
  lassign $entry name pin net kind
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$kind ne "net"} {
    set net [nearest_net [same_value_nets $net] [center $inst]]
  }
  lappend old_nets [$iterm getNet]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
foreach entry $outputs {
  lassign $entry port net kind
  set driver [driver_inst [[$block findBTerm $port] getNet]]
  if {$driver eq "NULL" || ![is_buffer $driver]} {
    error "eco: output $port has no buffer of its own to take the new cone"
  }
  set iterm [$driver findITerm A]
  lappend old_nets [$iterm getNet]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
progress "eco: [llength $reconnects] pins and [llength $outputs] outputs reconnected"

# Hang each new flip-flop and clock gate on the clock of its siblings: the
# leaf net of the same gate or port whose flip-flops lie nearest. A new
# gate's own flip-flops take its output directly.
dict for {name source} $clocks {
  set inst [dict get $new_cells $name]
  lassign $source kind parent
  set pattern [expr {[dict exists $new_flops $name] ? "*__sdf*/CLK" : "*/CLK"}]
  if {[dict exists $leaf_of $name]} {
    # The leaf that it was placed in
    set kind leaf
  }
  switch $kind {
    leaf {
      set net [dict get $leaf_of $name]
    }
    port {
      set net [nearest_net [clock_leaves [[$block findBTerm $parent] getNet]] [center $inst] $pattern]
    }
    gate {
      # The gate's branches are its own and those of its clones
      set gate [find_inst $parent]
      set leaves [clock_leaves [[$gate findITerm GCLK] getNet]]
      foreach clone [dict get $clones_of [$gate getName]] {
        lappend leaves {*}[clock_leaves [[$clone findITerm GCLK] getNet]]
      }
      set net [nearest_net $leaves [center $inst] $pattern]
    }
    new {
      set net [[[dict get $new_cells $parent] findITerm GCLK] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco: no clock leaf found for $name under $kind $parent"
  }
  [$inst findITerm CLK] connect $net
  touch $net
  progress "eco: $name clocked from [$net getName] ($kind $parent)"
}

# Stitch the new flip-flops into the chains of their clock. The number
# that each chain takes is fixed first, so that the chains end as balanced
# as giving each flip-flop to the shortest chain would leave them. The
# flip-flops are then given out by distance: of all pairs of a new
# flip-flop and a chain with room left, the one whose nearest chain member
# is closest is stitched first, after that member. It takes the scan
# enable net of the nearest member of any chain fed from the same source,
# which for a flip-flop that joins a distant chain is not its chain
# neighbour's. In ECO 1 on fix-2, taking the shortest chain for each flip-flop
# in turn put new flip-flops up to 1 mm from their chain neighbour, and
# the scan enable net that three of them joined went from 0.06 to 0.44 pF
# of wire.
set chains {}
set channel [open $::env(CHAINS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) (\S+) (\S+)$} $line -> chain chain_clock length scan_in scan_out]} {
    dict set chains $chain [dict create clock $chain_clock scan_in $scan_in scan_out $scan_out flops {}]
  } elseif {[string trim $line] ne ""} {
    dict with chains $chain {
      lappend flops [string trim $line]
    }
  }
}
close $channel
set room {}
dict for {name root} $new_flops {
  set chosen ""
  dict for {chain fields} $chains {
    if {[dict get $fields clock] ne $root} continue
    set length [expr {[llength [dict get $fields flops]] + ([dict exists $room $chain] ? [dict get $room $chain] : 0)}]
    if {$chosen eq "" || $length < $chosen_length} {
      set chosen $chain
      set chosen_length $length
    }
  }
  if {$chosen eq ""} {
    error "eco: no scan chain on $root for $name"
  }
  dict incr room $chosen
}
set centers {}
dict for {chain fields} $chains {
  foreach member [dict get $fields flops] {
    dict set centers $member [center [find_inst $member]]
  }
}
# The closest member of a chain to a point, as its index and distance
proc nearest_member {order point} {
  global centers
  set best 0
  set best_distance inf
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set step [distance [dict get $centers [lindex $order $index]] $point]
    if {$step < $best_distance} {
      set best_distance $step
      set best $index
    }
  }
  return [list $best $best_distance]
}
# The source of a scan enable net: its port, or the first cell up its
# buffers that is not a buffer
proc enable_source {net} {
  while {![llength [$net getBTerms]]} {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return [expr {$driver eq "NULL" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
# The scan enable net of the chain member nearest to a point, of any chain,
# among those fed from the same source
proc nearest_enable {point source} {
  global centers
  set best ""
  set best_distance inf
  dict for {member middle} $centers {
    set step [distance $middle $point]
    if {$step >= $best_distance} continue
    set inst [find_inst $member]
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [enable_source $net] ne $source} continue
    set best $net
    set best_distance $step
  }
  return $best
}
set waiting [dict keys $new_flops]
set nearest {}
foreach name $waiting {
  set point [center [dict get $new_cells $name]]
  dict for {chain fields} $chains {
    if {[dict get $fields clock] ne [dict get $new_flops $name] || ![dict exists $room $chain]} continue
    dict set nearest $name $chain [nearest_member [dict get $fields flops] $point]
  }
}
while {[llength $waiting]} {
  set pick ""
  foreach name $waiting {
    dict for {chain found} [dict get $nearest $name] {
      if {[dict get $room $chain] == 0} continue
      if {$pick eq "" || [lindex $found 1] < [lindex $pick 3]} {
        set pick [list $name $chain {*}$found]
      }
    }
  }
  lassign $pick name chosen best step
  set flop [dict get $new_cells $name]
  set order [dict get $chains $chosen flops]
  set previous [find_inst [lindex $order $best]]
  set next [find_inst [lindex $order [expr {$best + 1}]]]
  set scan_data [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $scan_data
  # A flip-flop that has to join a chain far away still takes the scan
  # enable of the member nearest to it
  set enable [[$previous findITerm SCE] getNet]
  set near_enable [nearest_enable [center $flop] [enable_source $enable]]
  if {$near_enable ne ""} {
    set enable $near_enable
  }
  [$flop findITerm SCE] connect $enable
  foreach net [list $scan_data [[$flop findITerm Q] getNet] $enable] {
    touch $net
  }
  dict set chains $chosen flops [linsert $order [expr {$best + 1}] $name]
  dict set centers $name [center $flop]
  dict incr room $chosen -1
  set waiting [lsearch -all -inline -exact -not $waiting $name]
  # The members after the new one move up by one, and the new one may now
  # be the closest member for a flip-flop still waiting
  foreach other $waiting {
    if {![dict exists $nearest $other $chosen]} continue
    lassign [dict get $nearest $other $chosen] index other_step
    if {$index > $best} {
      incr index
    }
    set new_step [distance [dict get $centers $name] [center [dict get $new_cells $other]]]
    if {$new_step < $other_step} {
      set index [expr {$best + 1}]
      set other_step $new_step
    }
    dict set nearest $other $chosen [list $index $other_step]
  }
  progress "eco: $name joins chain $chosen after [lindex $order $best], [format %.0f [expr {double($step) / $dbu}]] um from it"
}
set channel [open $out_dir/chains.txt w]
dict for {chain fields} $chains {
  dict with fields {
    puts $channel "chain $chain clock $clock length [llength $flops] $scan_in $scan_out"
    puts $channel [join $flops \n]
  }
}
close $channel
progress "eco: chains written to $out_dir/chains.txt, lengths [lmap {chain fields} $chains {llength [dict get $fields flops]}]"

# Sweep the gates of the old cones that now drive nothing. Nets are queued
# by name, because a handle of a destroyed net must not be read again.
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [loads $net]] || [llength [$net getBTerms]]} continue
  set driver [driver_inst $net]
  if {$driver ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isBlock] || [regexp {__(s?df|s?dlclkp)} $master]} continue
    set busy 0
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs [$other getName]
        if {[llength [loads $other]] || [llength [$other getBTerms]]} {
          set busy 1
        }
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$other getName]
      }
    }
    if {$busy} continue
    foreach name $inputs {
      dict set touched $name 1
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach name $outputs {
      set other [$block findNet $name]
      if {$other ne "NULL" && ![llength [$other getITerms]] && ![llength [$other getBTerms]]} {
        dict unset touched $name
        odb::dbNet_destroy $other
      }
    }
    set queue [concat $queue $inputs]
  }
}
progress "eco: [llength $removed] gates of the old cones swept"

# Repair slew and capacitance, setup by sizing alone, then hold in both
# modes, as the closure stage does. Buffers below the 4x drive are kept out
# of the slew repair, since the wires that it makes are not known until
# they are routed.
set_dont_use [concat $dont_use sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2]
repair_design -slew_margin 10 -cap_margin 10
set_dont_use $dont_use
unset_dont_use [list sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2]
slack_summary "func, after the edits and slew repair"
if {[worst max] < 0.0} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 \
    -sequence "sizeup,swap" -skip_buffering -skip_gate_cloning -skip_buffer_removal
  progress "eco: setup repaired by sizing"
}
repair_timing -hold -hold_margin 0.05
read_constraints constraints/${design}_shift.sdc
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks pix_clk]
unset_path_exceptions -hold -from [get_clocks pix_clk] -to [get_clocks hclk]
repair_timing -hold -hold_margin 0.05
read_constraints constraints/${design}_func.sdc
slack_summary "func, after repair"
progress "eco: repaired\n[exec cat $out_dir/timing.txt]"

# Make room for the new and resized cells. A new cell first moves onto the
# nearest fill or decap cell at least as wide as itself, because repair can leave a buffer over a macro
# or a channel blockage, where the legalizer finds no free site among the
# locked cells. The fill and decap cells within a few sites and one row of
# each cell then give way.
set changed {}
set changed_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set changed_names $name 1
  }
}
set row_height_dbu [expr {round($row_height * $dbu)}]
set bucket_width [expr {round(20.0 * $dbu)}]
set margin [expr {round(5.0 * $dbu)}]
set fill_cells {}
set gone {}
foreach inst [$block getInsts] {
  if {![regexp {__(decap|fill)_} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend fill_cells [list [expr {$y / $row_height_dbu}] [expr {$x / $bucket_width}]] $inst
}

proc nearest_fill {point {width 0}} {
  global fill_cells row_height_dbu bucket_width gone site_width dbu
  # No fill or decap cell is wider than 12 sites, and 8 are taken as wide
  # enough, so that a wide cell does not search the whole die
  set width [expr {min($width, round(8 * $site_width * $dbu))}]
  lassign $point x y
  set row [expr {$y / $row_height_dbu}]
  set column [expr {$x / $bucket_width}]
  for {set reach 0} {$reach < 100} {incr reach} {
    set best NULL
    set best_distance inf
    for {set dr [expr {-7 * $reach - 1}]} {$dr <= 7 * $reach + 1} {incr dr} {
      for {set dc -$reach} {$dc <= $reach} {incr dc} {
        set key [list [expr {$row + $dr}] [expr {$column + $dc}]]
        if {![dict exists $fill_cells $key]} continue
        foreach inst [dict get $fill_cells $key] {
          if {[dict exists $gone $inst] || [[$inst getMaster] getWidth] < $width} continue
          set step [distance [$inst getLocation] $point]
          if {$step < $best_distance} {
            set best_distance $step
            set best $inst
          }
        }
      }
    }
    if {$best ne "NULL"} {
      return $best
    }
  }
  return NULL
}

proc clear_around {box {rows 1}} {
  global fill_cells row_height_dbu bucket_width gone margin
  set cleared 0
  set row [expr {[$box yMin] / $row_height_dbu}]
  set low [expr {[$box xMin] - $margin - [$box getDX]}]
  set high [expr {[$box xMax] + $margin + [$box getDX]}]
  for {set dr -$rows} {$dr <= $rows} {incr dr} {
    for {set column [expr {$low / $bucket_width - 1}]} {$column <= $high / $bucket_width} {incr column} {
      set key [list [expr {$row + $dr}] $column]
      if {![dict exists $fill_cells $key]} continue
      foreach inst [dict get $fill_cells $key] {
        if {[dict exists $gone $inst]} continue
        set other [$inst getBBox]
        if {[$other xMax] > $low && [$other xMin] < $high} {
          dict set gone $inst 1
          odb::dbInst_destroy $inst
          incr cleared
        }
      }
    }
  }
  return $cleared
}

# Keep 50 um bins under 65% of cell area. The floorplan check holds the
# bins of the aggregator, winner and register block to 70%, and antenna
# diodes come later beside their pins, so a new cell (the patch's own or a
# repair buffer) whose bin would pass 65% moves to the nearest point, 15 um
# inside its edges, of the nearest bin with room. Bins are counted from a
# cell's lower-left corner, as the check counts them.
set bin_size [expr {50 * $dbu}]
set bin_room [expr {0.65 * 50.0 * 50.0}]
set bin_inset [expr {15 * $dbu}]

proc bin_key {x y} {
  global core bin_size
  return [list [expr {($x - [$core xMin]) / $bin_size}] [expr {($y - [$core yMin]) / $bin_size}]]
}

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set bin_area {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(decap|fill)_} [$master getName]]} continue
  set box [$inst getBBox]
  set key [bin_key [$box xMin] [$box yMin]]
  dict set bin_area $key [expr {([dict exists $bin_area $key] ? [dict get $bin_area $key] : 0.0) + [cell_area $inst]}]
}
set spread 0
foreach inst $changed {
  if {[dict exists $before [$inst getName]]} continue
  set area [cell_area $inst]
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set key [bin_key $left $bottom]
  set used [expr {[dict exists $bin_area $key] ? [dict get $bin_area $key] : 0.0}]
  if {$used + $area > $bin_room} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign $key column row
    set best {}
    for {set ring 1} {$ring <= 8 && ![llength $best]} {incr ring} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring} continue
          set other [list [expr {$column + $dx}] [expr {$row + $dy}]]
          if {([dict exists $bin_area $other] ? [dict get $bin_area $other] : 0.0) + $area > $bin_room} continue
          set x0 [expr {[$core xMin] + [lindex $other 0] * $bin_size + $bin_inset}]
          set y0 [expr {[$core yMin] + [lindex $other 1] * $bin_size + $bin_inset}]
          set x [expr {min(max($left, $x0), $x0 + $bin_size - 2 * $bin_inset - $width)}]
          set y [expr {min(max($bottom, $y0), $y0 + $bin_size - 2 * $bin_inset - $height)}]
          if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} continue
          set step [expr {hypot($x - $left, $y - $bottom)}]
          if {![llength $best] || $step < [lindex $best 0]} {
            set best [list $step $x $y $other]
          }
        }
      }
    }
    if {[llength $best]} {
      lassign $best step left bottom key
      $inst setLocation $left $bottom
      set used [expr {[dict exists $bin_area $key] ? [dict get $bin_area $key] : 0.0}]
      incr spread
    }
  }
  dict set bin_area $key [expr {$used + $area}]
}
progress "eco: $spread new cells moved to a bin under 65% of cell area"

set cleared 0
foreach inst $changed {
  if {![dict exists $before [$inst getName]]} {
    set spot [nearest_fill [center $inst] [[$inst getMaster] getWidth]]
    if {$spot ne "NULL"} {
      $inst setLocation {*}[$spot getLocation]
    }
  }
  incr cleared [clear_around [$inst getBBox]]
}
progress "eco: [llength $changed] cells new or resized, $cleared fill and decap cells cleared around them"

# Legalize them alone: every other cell is locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed_names [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Pad only the new tie cells. The existing ones are locked where earlier
# stages put them, and padding them would fail the placement check.
set new_ties [lmap inst $changed {expr {[[$inst getMaster] getName] eq $tie_cell ? [$inst getName] : [continue]}}]
if {[llength $new_ties]} {
  set_placement_padding -instances $new_ties -left 1 -right 1
}
# A resized cell that finds no room within the placer's reach (DPL-0036)
# goes back to its start master, a new cell that finds none gets a wider
# clearing, and the legalization is run again, three times at most
set reverted 0
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_placement} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set names [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $output]
  if {![llength $names] || $attempt > 3} {
    write_db $out_dir/failed_placement.odb
    error "eco: detailed_placement failed: $message (database before it in $out_dir/failed_placement.odb)"
  }
  foreach {- name} $names {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
      error "eco: $name finds no legal place and is not in the database"
    }
    if {![dict exists $before [$inst getName]]} {
      # A new cell moves to the nearest fill or decap cell at least as wide
      # as itself, which is cleared with its neighbours, and the
      # legalization is run again. In ECO 1 on fix-2 one new gate had been
      # put on a single fill site among locked diodes.
      set box [$inst getBBox]
      set from "([expr {[$box xMin] / $dbu}], [expr {[$box yMin] / $dbu}])"
      set spot [nearest_fill [center $inst] [[$inst getMaster] getWidth]]
      if {$spot eq "NULL"} {
        error "eco: new cell $name finds no legal place near $from and no fill cell as wide as itself"
      }
      $inst setLocation {*}[$spot getLocation]
      set freed [clear_around [$inst getBBox]]
      set box [$inst getBBox]
      progress "eco: new cell $name ([[$inst getMaster] getName]) has no legal place near $from, moves to ([expr {[$box xMin] / $dbu}], [expr {[$box yMin] / $dbu}]), $freed fill and decap cells cleared"
      continue
    }
    set master [[ord::get_db] findMaster [lindex [dict get $before [$inst getName]] 0]]
    if {[$master getName] eq [[$inst getMaster] getName]} {
      error "eco: $name finds no legal place at its start size"
    }
    $inst swapMaster $master
    incr reverted
    progress "eco: $name has no legal place after its resize and goes back to [$master getName]"
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every cell that is new, resized or moved lose their wires, so that
# the router takes them up again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set moved 0
set resized 0
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[lindex $state 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[lindex $state 1] ne [$inst getLocation]} {
    incr moved
  }
}
progress "eco: $moved existing cells moved, $resized resized, wires of $rerouted nets taken up"
set routing_started [clock seconds]
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
progress "eco: changed nets routed globally"

# Fill the gaps and route in detail
set fillers {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}
filler_placement -prefix $fill_prefix $fillers
check_placement -verbose
global_connect
set route_args [list -droute_end_iter 64 -or_seed 1 -verbose 1 -drc_report_iter_step 8 \
  -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/maze.log]

# The router can stop on a pin of an unchanged cell that a new neighbour
# has left without an access point (DRT-1231). The wires of that cell's
# nets are then taken up as well, and the route is run again.
proc route_again {args} {
  global block out_dir
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    file delete $out_dir/route_drc.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
      write_db $out_dir/failed_route.odb
      error "eco: detailed_route failed: $message (database before it in $out_dir/failed_route.odb)"
    }
    foreach {- pin} $pins {
      set inst [find_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: detailed_route stopped on $pin, whose cell is not found"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      progress "eco: $pin had no access point, the wires of [$inst getName] taken up (attempt $attempt)"
    }
  }
  error "eco: detailed_route still stops after $attempt attempts"
}
route_again {*}$route_args
set routing_minutes [expr {([clock seconds] - $routing_started) / 60.0}]
progress "eco: routed"

# Antenna rounds. The diodes need room beside the faulty pins, and a local
# clearing left one without a site in a trial, so every fill and decap cell
# gives way for the round, as in the closure stage. Every other cell is
# locked while the diodes are legalized.
set rounds 0
set antennas [check_antennas -report_file $out_dir/antenna.txt]
while {$antennas && $rounds < 3} {
  incr rounds
  remove_fillers
  foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix ${fill_prefix}${rounds}_ $fillers
  check_placement -verbose
  global_connect
  route_again {*}$route_args
  set antennas [check_antennas -report_file $out_dir/antenna.txt]
  progress "eco: antenna repair $rounds done, $antennas faults left"
}

# Check and save
global_connect
foreach net {VPWR VGND} {
  if {![check_power_grid -net $net]} {
    error "eco: $net is not connected in one piece"
  }
}
set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
  set channel [open $out_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
write_db $out_dir/final.odb
write_def $out_dir/final.def

# Cells that the frozen check will see removed or moved
set channel [open $out_dir/frozen.txt w]
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $channel "removed $name [lindex $state 0]"
  } elseif {[lindex $state 1] ne [$inst getLocation]} {
    puts $channel "moved $name [lindex $state 0]"
  }
}
close $channel

set summary [open $out_dir/eco.txt w]
puts $summary [format "%-22s %d" patch_cells [dict size $new_cells]]
puts $summary [format "%-22s %d" swept_gates [llength $removed]]
puts $summary [format "%-22s %d" cells_new_or_resized [llength $changed]]
puts $summary [format "%-22s %d" cells_moved $moved]
puts $summary [format "%-22s %d" cells_resized $resized]
puts $summary [format "%-22s %d" fill_cleared $cleared]
puts $summary [format "%-22s %d" rerouted_nets $rerouted]
puts $summary [format "%-22s %d" router_violations $violations]
puts $summary [format "%-22s %d" antenna_violations $antennas]
puts $summary [format "%-22s %.1f" routing_minutes $routing_minutes]
puts $summary [format "%-22s %.1f" minutes [expr {([clock seconds] - $started) / 60.0}]]
close $summary
progress "eco: saved\n[exec cat $out_dir/eco.txt]"
if {$violations} {
  error "eco: $violations router violations left, see $out_dir/route_drc.rpt"
}
if {$moved > 200} {
  error "eco: $moved existing cells moved, more than the 200 allowed"
}
if {$antennas} {
  progress "eco: $antennas antenna faults remain after $rounds repairs, see $out_dir/antenna.txt"
}
