# Timing of one mode on an extracted database

source flow/kit.tcl
set_thread_count $thread_count

# One mode a session: read_sdc adds to the constraints already loaded, so a
# mode read over another keeps that mode's exceptions
set mode $::env(MODE)
set database $::env(MEASURE_DB)
set spef_files $::env(MEASURE_SPEF)
set out $::env(MEASURE_OUT)

set typical_lib $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
define_corners slow typical fast
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach {corner lib} [list slow $slow_lib typical $typical_lib fast $fast_lib] {
  read_liberty -corner $corner $lib
  read_liberty -corner $corner $sram_lib
}
read_db $database
set ::clock_tree_built 1
if {[llength $spef_files] != 3} {
  error "measure: MEASURE_SPEF must name the max, nom and min extractions, not $spef_files"
}
foreach corner {slow typical fast} spef $spef_files {
  read_spef -corner $corner $spef
}
read_constraints constraints/${design}_$mode.sdc
progress "measure: $database, mode $mode"

# Worst slack, total negative slack and failing endpoints a corner and a side
set channel [open $out w]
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
    lappend row [format %.3f $worst] [format %.3f $total] [llength $paths]
  }
  puts $channel [format "%-8s %10s %12s %9s %10s %12s %9s" {*}$row]
}
close $channel
progress "measure: $out\n[exec cat $out]"
