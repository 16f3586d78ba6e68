# Antenna repair after the scripted edit of flow/fix.tcl, in a session of
# its own, so that the repair starts from the saved database as in the
# closure rounds. Diodes are added and routed in two rounds at most.

source flow/kit.tcl
source flow/routing.tcl
set_thread_count $thread_count

set out_dir $build_dir/fix
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $out_dir/routed.odb
set block [ord::get_db_block]
set started [clock seconds]
set route_args [route_arguments $out_dir]

set rounds 0
set antennas [check_antennas -report_file $out_dir/antenna.txt]
progress "fix: $antennas antenna faults after the edit"
set before $antennas
while {$antennas && $rounds < 2} {
  incr rounds
  remove_decap_and_fill
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
  filler_placement $fillers
  check_placement -verbose
  global_connect
  route_again {*}$route_args
  set antennas [check_antennas -report_file $out_dir/antenna.txt]
  progress "fix: antenna repair $rounds done, $antennas faults left"
}

global_connect
foreach net {VPWR VGND} {
  if {![check_power_grid -net $net]} {
    error "fix: $net is not connected in one piece"
  }
}
set violations [expr {$rounds ? [router_violations $out_dir] : 0}]
if {![design_is_routed]} {
  error "fix: some nets are not routed"
}
write_db $out_dir/edited.odb

set summary [open $out_dir/fix_antenna.txt w]
puts $summary [format "%-22s %d" antenna_after_edit $before]
puts $summary [format "%-22s %d" antenna_rounds $rounds]
puts $summary [format "%-22s %d" antenna_left $antennas]
puts $summary [format "%-22s %d" router_violations $violations]
puts $summary [format "%-22s %.1f" minutes [expr {([clock seconds] - $started) / 60.0}]]
close $summary
progress "fix: antennas done\n[exec cat $out_dir/fix_antenna.txt]"
if {$violations} {
  error "fix: $violations router violations left, see $out_dir/route_drc.rpt"
}
if {$antennas} {
  progress "fix: $antennas antenna faults remain after $rounds repairs, see $out_dir/antenna.txt"
}
