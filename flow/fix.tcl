# Last violations on the closed database, by a scripted edit
#
# The closure rounds repair slew on the routed database from the estimator,
# which has no parasitics there (EST-0027) and times each net as if it ran
# straight. The nets that keep failing are those whose routed wire takes a
# detour: the three channels across the west bank column are full, so nets
# from the census and cost region to the aggregator run round the column by
# its north or south edge, up to 2.9 mm of met1 and met2, and antenna repair
# then hangs up to 27 diodes on them. The same holds for one net whose met1
# run breaks the side-area antenna rule after two rounds of diodes.
#
# Each such net gets buffers on its routed path, evenly spaced (an antenna
# net gets one, halfway to the failing pin), so that the new nets follow the
# corridor that the router found. A data net gets buf_16 at most 800 um
# apart: in a trial with buf_8, a 716 um met1 run read a side-area ratio of
# 661 against 400, and buf_16 has twice the gate area (1.485 against 0.7425
# um2), while buf_8 at 400 um cost 0.31 ns a stage and broke setup by 0.55
# ns on the longest net. A clock net gets clkbuf_16 at most 1000 um apart, so
# that its branch's insertion delay changes little: five clkbuf_8 at 400 um
# made the branch of two SRAM clocks 1.85 ns later and broke hold there. Each load goes to
# the buffer before the point where its branch leaves that path, and so do
# the net's diodes, which lie beside the loads that they protect. Diodes are
# not removed: in a trial that removed 121 of them, repair_antennas after
# the edit stopped with signal 11 in RepairAntennas::setDiodeLoc, in the
# same session and with the antenna checker not run before; the cause was
# not found. The new cells are legalized with every other cell locked, the
# changed nets are routed incrementally, and the result is written as
# fix/routed.odb. Antennas are then repaired in a session of its own
# (flow/fix_antenna.tcl), and timing is judged and repaired by a closure
# round on the new extraction.
#
# The stage also holds the specification's 150 ps for the slew at clock
# pins at tt, which no earlier stage checks. In the derivative, two clones
# of a clock gate that the port-register balance made (flow/cts.tcl) each
# drove 14 or 15 registers of the register block directly, at 0.18 ns at
# tt; each such net gets one clkbuf_16 beside its driver that takes all of
# its loads.

source flow/kit.tcl
source flow/routing.tcl
set_thread_count $thread_count

set input_db $::env(INPUT_DB)
set input_spef $::env(INPUT_SPEF)
set out_dir $build_dir/fix
file mkdir $out_dir
set started [clock seconds]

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
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
source $platform_dir/setRC.tcl
foreach {corner rules} {slow max typical nom fast min} {
  read_spef -corner $corner ${input_spef}_$rules.spef
}
progress "fix: $input_db read, $thread_count threads"

set signal_spacing 800.0
set clock_spacing 1000.0
set signal_buffer sky130_fd_sc_hd__buf_16
set clock_buffer sky130_fd_sc_hd__clkbuf_16

# The pins that break the slew or capacitance limit in either mode, from
# the timer's report on the extracted parasitics. A line of the report that
# is neither a heading nor a pin fails the run.
proc electrical_pins {report} {
  set channel [open $report]
  set pins {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit|-+)} $line]} continue
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    close $channel
    error "fix: unparsed line in $report: $line"
  }
  close $channel
  return $pins
}

# Find a pin in the timer. The brackets of the instance name are escaped
# alone, since a macro's bus pin (dout1[18]) is found only with its own
# brackets left as they are.
proc timer_pin {pin} {
  set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set terminal [string range $pin [expr {[string last / $pin] + 1}] end]
  set found [get_pins -quiet "[string map {[ \\[ ] \\]} $instance]/$terminal"]
  if {$found eq ""} {
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  }
  if {$found eq ""} {
    error "fix: no pin $pin"
  }
  return $found
}

# Map the timer's net to the database's directly. Database names escape
# the brackets of a generate scope but not those of a bus bit
# (g_bank\[0\].u_bank.read_data[3]), so no one spelling finds every net.
proc db_net_of {pin} {
  set net [get_nets -of_objects [timer_pin $pin]]
  if {$net eq ""} {
    error "fix: $pin has no net"
  }
  set found [sta::sta_to_db_net $net]
  if {$found eq "NULL" || $found eq ""} {
    error "fix: no database net [get_full_name $net]"
  }
  return $found
}

# Nets to buffer: name -> {reason pin}. An empty pin means the farthest load.
set targets {}
set electrical 0
foreach mode {shift func} {
  read_constraints constraints/${design}_$mode.sdc
  report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_$mode.txt
  foreach pin [electrical_pins $out_dir/electrical_$mode.txt] {
    incr electrical
    set net [db_net_of $pin]
    if {![dict exists $targets [$net getName]]} {
      dict set targets [$net getName] [list electrical ""]
    }
  }
}
set slew_nets [dict size $targets]

# Flip-flop clock pins whose slew at tt breaks the specification's 150 ps
# for clock pins. No stage before this one holds that limit: the flow's
# limits are the Liberty and SDC ones, which the slow corner binds. A clock
# net with such a pin gets one buffer at its driver, which takes every load,
# so that the pins see the buffer's slew and keep their arrivals alike. A
# slew that the timer's report does not give fails the run.
set clock_slew_limit 0.150
set scene_keys(-scenes) typical
set typical_scenes [sta::parse_scenes_or_all scene_keys]
proc typical_slew {pin} {
  global typical_scenes
  set worst ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge $typical_scenes max 0 4]
      if {![string is double -strict $value]} {
        error "fix: no $edge slew at tt for [get_full_name $pin]: $value"
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
  }
  if {$worst eq ""} {
    error "fix: no slew at tt for [get_full_name $pin]"
  }
  return $worst
}
set clock_slew_pins 0
set clock_slew_report [open $out_dir/clock_slew.txt w]
puts $clock_slew_report "Flip-flop clock pins over $clock_slew_limit ns of slew at tt (rise and fall, worst)"
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match *df* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set slew [typical_slew $pin]
  if {$slew <= $clock_slew_limit} continue
  incr clock_slew_pins
  puts $clock_slew_report [format "%-60s %.3f" [get_full_name $pin] $slew]
  set net [db_net_of [get_full_name $pin]]
  if {![dict exists $targets [$net getName]]} {
    dict set targets [$net getName] [list clock_slew ""]
  }
}
close $clock_slew_report
set clock_slew_nets [expr {[dict size $targets] - $slew_nets}]
progress "fix: $clock_slew_pins flip-flop clock pins over [expr {round($clock_slew_limit * 1000)}] ps at tt on $clock_slew_nets nets"

# Antenna faults from the checker's report on the closed database, which
# the closure stage writes: a net, then its pins, each with its layers and
# ratios; a pin whose block holds VIOLATED fails. The checker is not run in
# this session before the edit, since antenna repair after the edit then
# crashed in RepairAntennas::setDiodeLoc (signal 11).
set antenna_report $::env(INPUT_ANTENNA)
if {![file exists $antenna_report]} {
  error "fix: no antenna report $antenna_report"
}
set channel [open $antenna_report]
set net_name ""
set pin_name ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> net_name]} continue
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} continue
  if {[string match *VIOLATED* $line]} {
    if {$net_name eq "" || $pin_name eq ""} {
      error "fix: antenna report line before its net and pin: $line"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if {$net eq "NULL"} {
      error "fix: antenna net $net_name not found"
    }
    set net_name [$net getName]
    if {![dict exists $targets $net_name]} {
      dict set targets $net_name [list antenna [string map {\\ ""} $pin_name]]
    }
  }
}
close $channel
set antenna_faults [dict size [dict filter $targets script {name target} {expr {[lindex $target 0] eq "antenna"}}]]
progress "fix: $electrical slew and capacitance pins on $slew_nets nets, $antenna_faults antenna nets in $antenna_report"

# The routed wire of a net as a graph in the plane: every end of a segment
# and every via is a node, segments are split at the nodes that lie on
# them, and the layers meet at those nodes
proc wire_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "fix: [$net getName] has no wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set points {}
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points $point 1
      if {$previous ne "" && $point ne $previous} {
        lappend segments [list {*}$previous {*}$point]
      }
      set previous $point
    }
  }
  # A via alone is a point of its own, and may join two segments inside them
  set nodes [dict keys $points]
  set edges {}
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set on {}
    foreach node $nodes {
      lassign $node x y
      if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend on [list $y $node]
      } elseif {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} {
        lappend on [list $x $node]
      }
    }
    if {$x0 != $x1 && $y0 != $y1} {
      set on [list [list 0 "$x0 $y0"] [list 1 "$x1 $y1"]]
    }
    set on [lsort -real -index 0 $on]
    for {set index 1} {$index < [llength $on]} {incr index} {
      set a [lindex $on [expr {$index - 1}] 1]
      set b [lindex $on $index 1]
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend edges $a [list $b $length]
      dict lappend edges $b [list $a $length]
    }
  }
  # The router also joins wires through the shapes of a cell's pin, so the
  # nodes inside each pin's outline are joined to each other
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set inside {}
    foreach node $nodes {
      lassign $node x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend inside $node
      }
    }
    for {set index 1} {$index < [llength $inside]} {incr index} {
      set a [lindex $inside 0]
      set b [lindex $inside $index]
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend edges $a [list $b $length]
      dict lappend edges $b [list $a $length]
    }
  }
  return [list $nodes $edges]
}

proc nearest_node {nodes point} {
  set best ""
  set best_distance inf
  foreach node $nodes {
    set step [expr {abs([lindex $node 0] - [lindex $point 0]) + abs([lindex $node 1] - [lindex $point 1])}]
    if {$step < $best_distance} {
      set best $node
      set best_distance $step
    }
  }
  return $best
}

# Shortest routed distance from one node to every other, and each node's
# predecessor on that path
proc shortest_paths {nodes edges source} {
  set distance [dict create $source 0]
  set previous [dict create]
  set open [dict create $source 0]
  set done [dict create]
  while {[dict size $open]} {
    set best ""
    set best_distance inf
    dict for {node value} $open {
      if {$value < $best_distance} {
        set best $node
        set best_distance $value
      }
    }
    dict unset open $best
    dict set done $best 1
    if {![dict exists $edges $best]} continue
    foreach edge [dict get $edges $best] {
      lassign $edge next length
      if {[dict exists $done $next]} continue
      set value [expr {$best_distance + $length}]
      if {![dict exists $distance $next] || $value < [dict get $distance $next]} {
        dict set distance $next $value
        dict set previous $next $best
        dict set open $next $value
      }
    }
  }
  return [list $distance $previous]
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro outlines with a margin of 5 um, which no buffer may take
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {5 * $dbu}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
proc free_point {point} {
  global macro_boxes
  lassign $point x y
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# A point of the path over a macro's outline or margin moves straight out
# to the nearest free side, where the channel's rows are: a route that runs
# along a macro's edge keeps its buffers beside it. Returns the point, or
# nothing when no side is free within 60 um.
proc outside_point {point} {
  global macro_boxes dbu
  if {[free_point $point]} {
    return $point
  }
  lassign $point x y
  set best ""
  set best_step inf
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    foreach candidate [list [list [expr {$x0 - $dbu}] $y] [list [expr {$x1 + $dbu}] $y] \
                            [list $x [expr {$y0 - $dbu}]] [list $x [expr {$y1 + $dbu}]]] {
      set step [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
      if {$step < $best_step && $step <= 60 * $dbu && [free_point $candidate]} {
        set best $candidate
        set best_step $step
      }
    }
  }
  return $best
}

# Points along a path of nodes, one every step, with the distance of each
proc path_samples {path step} {
  set samples {}
  set travelled 0.0
  set next 0.0
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] x0 y0
    lassign [lindex $path $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $travelled + $length} {
      set fraction [expr {$length > 0 ? ($next - $travelled) / $length : 0.0}]
      lappend samples [list $next [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
      set next [expr {$next + $step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  return $samples
}

# The decap and fill cells come out, so that the buffers find room, and
# incremental global routing starts before the edit, so that it sees every
# net that the edit makes or changes: started after it, it left six new
# nets without guides in a trial
set_routing_layers -signal met1-met4 -clock met3-met4
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.10 met4 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_decap_and_fill
global_route -start_incremental

set new_buffers {}
set touched_nets {}
set moved_diodes 0
set net_report [open $out_dir/nets.txt w]
puts $net_report [format "%-44s %-10s %-6s %9s %8s %7s  %s" net reason kind routed_um buffers diodes driver]
# Buffer and net names go on from the last pass's, so that none is reused
set counter 0
foreach inst [$block getInsts] {
  if {[regexp {^fix_buffer_(\d+)$} [$inst getName] -> number] && $number > $counter} {
    set counter $number
  }
}
dict for {name target} $targets {
  lassign $target reason failing_pin
  set net [$block findNet $name]
  set driver NULL
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match sky130_fd_sc_hd__diode_* [$master getName]]} {
      lappend diodes $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "fix: $name has no driving cell pin"
  }
  lassign [wire_graph $net] nodes edges
  set source [nearest_node $nodes [iterm_point $driver]]
  lassign [shortest_paths $nodes $edges $source] distance previous
  set load_nodes {}
  foreach iterm $loads {
    set node [nearest_node $nodes [iterm_point $iterm]]
    if {![dict exists $distance $node]} {
      error "fix: a load of $name is not reached by its wire"
    }
    lappend load_nodes $node
  }

  # The path to the failing pin, or to the farthest load
  set far ""
  if {$failing_pin ne ""} {
    foreach iterm $loads node $load_nodes {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $failing_pin || \
          "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" eq $failing_pin} {
        set far $node
      }
    }
    if {$far eq ""} {
      error "fix: $failing_pin is not a load of $name"
    }
  } else {
    set far_distance -1
    foreach node $load_nodes {
      if {[dict get $distance $node] > $far_distance} {
        set far $node
        set far_distance [dict get $distance $node]
      }
    }
  }
  set total [expr {double([dict get $distance $far]) / $dbu}]
  set path [list $far]
  while {[lindex $path 0] ne $source} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  set along {}
  foreach node $path {
    dict set along $node [expr {double([dict get $distance $node]) / $dbu}]
  }
  # A clock net is one that the timer propagates a clock on
  set driver_pin [string map {\\ ""} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set clock [expr {[$net getSigType] eq "CLOCK" || [llength [get_property [timer_pin $driver_pin] clocks]]}]
  set spacing [expr {$clock ? $clock_spacing : $signal_spacing}]
  set count [expr {$reason in {antenna clock_slew} ? 1 : max(1, int(ceil($total / $spacing)) - 1)}]

  # Buffer places: the point of the path nearest to each even share, moved
  # off any macro
  set samples [path_samples $path [expr {5.0 * $dbu}]]
  set places {}
  for {set index 1} {$index <= $count} {incr index} {
    set wanted [expr {$reason eq "clock_slew" ? 0.0 : $total * $index / ($count + 1)}]
    set best ""
    set best_step inf
    foreach sample $samples {
      lassign $sample at x y
      set step [expr {abs($at / $dbu - $wanted)}]
      if {$step >= $best_step} continue
      set point [outside_point [list $x $y]]
      if {$point ne ""} {
        set best [list [expr {$at / $dbu}] {*}$point]
        set best_step $step
      }
    }
    if {$best eq ""} {
      error "fix: no free point on the path of $name"
    }
    lappend places $best
  }
  set places [lsort -real -index 0 $places]

  # Each load and diode goes to the buffer before the point where it leaves
  # the path
  foreach iterm $diodes {
    set node [nearest_node $nodes [iterm_point $iterm]]
    if {![dict exists $distance $node]} {
      error "fix: a diode of $name is not reached by its wire"
    }
    lappend load_nodes $node
  }
  set stage_loads [dict create]
  foreach iterm [concat $loads $diodes] node $load_nodes {
    set current $node
    while {![dict exists $along $current]} {
      set current [dict get $previous $current]
    }
    set branch [dict get $along $current]
    set stage 0
    foreach place $places {
      if {[lindex $place 0] < $branch || $reason eq "clock_slew"} {
        incr stage
      }
    }
    dict lappend stage_loads $stage $iterm
  }

  # Edit: the buffers come in a chain along the path
  incr moved_diodes [llength $diodes]
  set master [[ord::get_db] findMaster [expr {$clock ? $clock_buffer : $signal_buffer}]]
  set width [$master getWidth]
  set height [$master getHeight]
  dict set touched_nets $name $net
  set upstream $net
  set stage 0
  foreach place $places {
    incr stage
    incr counter
    lassign $place - x y
    set buffer [odb::dbInst_create $block $master fix_buffer_$counter]
    $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $buffer setPlacementStatus PLACED
    set downstream [odb::dbNet_create $block fix_net_$counter]
    if {$clock} {
      $downstream setSigType CLOCK
    }
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $downstream
    if {[dict exists $stage_loads $stage]} {
      foreach iterm [dict get $stage_loads $stage] {
        $iterm disconnect
        $iterm connect $downstream
      }
    }
    dict set touched_nets [$downstream getName] $downstream
    lappend new_buffers $buffer
    set upstream $downstream
  }
  puts $net_report [format "%-44s %-10s %-6s %9.0f %8d %7d  %s" $name $reason [expr {$clock ? "clock" : "data"}] $total $count [llength $diodes] \
    "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"]
}
close $net_report
progress "fix: [llength $new_buffers] buffers on [dict size $targets] nets, $moved_diodes diodes moved to their loads' nets\n[exec cat $out_dir/nets.txt]"
if {![dict size $targets]} {
  progress "fix: nothing to fix"
}

# Only the buffers are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach buffer $new_buffers {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
set removed_wires 0
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed_wires
  }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
progress "fix: wires of $removed_wires nets taken up and routed globally"

set fillers {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}
filler_placement $fillers
check_placement -verbose
global_connect
set route_args [route_arguments $out_dir]
route_again {*}$route_args
progress "fix: routed"

set violations [router_violations $out_dir]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted "[$net getName] ([llength [$net getITerms]] pins)"
  }
}
if {[llength $unrouted]} {
  write_db $out_dir/unrouted.odb
  error "fix: [llength $unrouted] nets are not routed: [join [lrange $unrouted 0 20] {, }]"
}
write_db $out_dir/routed.odb

set summary [open $out_dir/fix.txt w]
puts $summary [format "%-22s %d" electrical_pins $electrical]
puts $summary [format "%-22s %d" electrical_nets $slew_nets]
puts $summary [format "%-22s %d" clock_slew_pins $clock_slew_pins]
puts $summary [format "%-22s %d" clock_slew_nets $clock_slew_nets]
puts $summary [format "%-22s %d" antenna_nets_before $antenna_faults]
puts $summary [format "%-22s %d" buffered_nets [dict size $targets]]
puts $summary [format "%-22s %d" buffers [llength $new_buffers]]
puts $summary [format "%-22s %d" diodes_moved $moved_diodes]
puts $summary [format "%-22s %d" rerouted_nets $removed_wires]
puts $summary [format "%-22s %d" router_violations $violations]
puts $summary [format "%-22s %.1f" minutes [expr {([clock seconds] - $started) / 60.0}]]
close $summary
progress "fix: saved\n[exec cat $out_dir/fix.txt]"
if {$violations} {
  error "fix: $violations router violations left, see $out_dir/route_drc.rpt"
}
