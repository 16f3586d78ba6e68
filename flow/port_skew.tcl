# Port-register skew on the final database
#
# The port budgets count from the mean clock arrival of each clock's port
# registers, and the specification holds every port register within 0.5 ns
# (pix_clk) or 0.6 ns (hclk) of that mean at ss. The tree stage balances the
# port registers that the RTL has, but scan stitching after placement can
# make a register a port register as the head or tail of a chain, and such a
# register may sit on a branch that the tree delays on purpose, next to an
# SRAM. In the derivative, chain 0 began at a line-buffer read register whose
# leaf hangs under a delay buffer of the SRAM's clock, 0.555 ns after the
# mean.
#
# A port register more than 80% of its limit away from the mean moves its
# clock pin to the nearest ungated leaf of the same clock whose registers
# arrive closest to the mean, and both nets are routed again. No cell is
# added or moved. When no register is that far off, nothing is written.

source flow/kit.tcl
source flow/routing.tcl
set_thread_count $thread_count

set input_db $::env(INPUT_DB)
set input_spef $::env(INPUT_SPEF)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
file delete $out_dir/final.odb $out_dir/final.def

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $input_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_spef $input_spef
read_constraints constraints/${design}_func.sdc
progress "port_skew: $input_db read at ss with $input_spef"

set limits {pix_clk 0.5 hclk 0.6}
set share 0.8
set radius_um 150.0

# Arrival of a rising-edge clock pin, midway between early and late
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Port registers by clock: endpoints of paths from the data inputs and
# startpoints of paths to the outputs
set registers {}
foreach port [all_inputs] {
  if {[get_full_name $port] in {pix_clk hclk}} continue
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {$path eq "NULL"} continue
    set pin [get_property $path endpoint]
    set clock [get_property $path endpoint_clock]
    if {$clock in {"" NULL} || [catch {get_cells -of_objects $pin} cell]} continue
    dict set registers [get_name $clock] [get_full_name $cell] 1
  }
}
foreach port [all_outputs] {
  foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {$path eq "NULL"} continue
    set pin [get_property $path startpoint]
    set clock [get_property $path startpoint_clock]
    if {$clock in {"" NULL} || [catch {get_cells -of_objects $pin} cell]} continue
    dict set registers [get_name $clock] [get_full_name $cell] 1
  }
}

# Database instance of a timer name, whose brackets the database may escape
proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "port_skew: no database instance $name"
  }
  return $inst
}

# Clock pin of a cell; macros and ports have none
proc clock_pin {inst} {
  set pins [get_pins -quiet "[string map {[ \\[ ] \\]} $inst]/CLK"]
  return $pins
}

# Whether a clock net is reached from its port through buffers alone
proc ungated {net} {
  set block [ord::get_db_block]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {__(clkbuf|buf|clkdlybuf4s\d+|clkinv|inv)_} [$master getName]]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
  }
}

set moves {}
set report [open $out_dir/port_skew.txt w]
dict for {clock names} $registers {
  if {![dict exists $limits $clock]} continue
  set limit [dict get $limits $clock]
  set times {}
  foreach inst [dict keys $names] {
    set pin [clock_pin $inst]
    if {$pin eq "" || ![regexp {__s?df} [[[db_inst $inst] getMaster] getName]]} continue
    dict set times $inst [arrival $pin]
  }
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-8s %4d port registers, mean %.3f ns, %.3f to %.3f ns, limit %.2f ns" $clock \
    [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $limit]
  progress [format "port_skew: %s %d port registers, mean %.3f ns, %.3f to %.3f ns" $clock \
    [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

  dict for {inst time} $times {
    if {abs($time - $mean) <= $share * $limit} continue
    set pin [clock_pin $inst]
    set register [db_inst $inst]
    set iterm [$register findITerm CLK]
    set old_net [$iterm getNet]
    if {![ungated $old_net]} {
      error "port_skew: $inst is $time ns, [format %.3f [expr {$time - $mean}]] ns from the mean, on a gated leaf"
    }
    lassign [$register getLocation] x y

    # Candidate leaves: ungated nets of this clock that clock flip-flops
    # within the radius
    set best ""
    set best_error 1e9
    foreach other [$block getInsts] {
      lassign [$other getLocation] ox oy
      set distance [expr {hypot($ox - $x, $oy - $y) / double($dbu)}]
      if {$distance > $radius_um} continue
      set other_iterm [$other findITerm CLK]
      if {$other_iterm eq "NULL" || ![regexp {__s?df} [[$other getMaster] getName]]} continue
      set net [$other_iterm getNet]
      if {$net eq "NULL" || $net eq $old_net} continue
      set other_pin [get_pins -quiet "[$other getName]/CLK"]
      if {$other_pin eq ""} continue
      set other_clocks [get_property $other_pin clocks]
      if {[llength $other_clocks] != 1 || [get_name [lindex $other_clocks 0]] ne $clock} continue
      if {![ungated $net]} continue
      set error [expr {abs([arrival $other_pin] - $mean)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
        set best_pin $other_pin
      }
    }
    if {$best eq ""} {
      error "port_skew: no ungated leaf of $clock within $radius_um um of $inst"
    }
    puts $report [format "%-8s %s at %.3f ns (%+.3f) moves from %s to %s, whose registers arrive at %.3f ns" $clock $inst $time \
      [expr {$time - $mean}] [$old_net getName] [$best getName] [arrival $best_pin]]
    progress [format "port_skew: %s at %.3f ns moves from %s to %s (%.3f ns)" $inst $time [$old_net getName] [$best getName] [arrival $best_pin]]
    lappend moves [list $iterm $old_net $best]
  }
}
close $report

if {[llength $moves] == 0} {
  progress "port_skew: every port register within [expr {int($share * 100)}]% of its limit, database unchanged"
  exit
}

# Move the clock pins and route both nets of each move again
global_route -start_incremental
set touched {}
foreach move $moves {
  lassign $move iterm old_net new_net
  $iterm disconnect
  $iterm connect $new_net
  dict set touched [$old_net getName] $old_net
  dict set touched [$new_net getName] $new_net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
route_again {*}[route_arguments $out_dir]
set violations [router_violations $out_dir]
if {$violations} {
  error "port_skew: $violations router violations left, see $out_dir/route_drc.rpt"
}
write_db $out_dir/final.odb
write_def $out_dir/final.def
progress "port_skew: [llength $moves] clock pins moved, [dict size $touched] nets routed again, $out_dir/final.odb"
