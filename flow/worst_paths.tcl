# Worst paths of a final database

source flow/kit.tcl

set database $::env(CHECK_DB)
set spef_prefix $::env(SPEF_PREFIX)
set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set out $::env(OUT)
set rules [dict get {slow max typical nom fast min} $corner]
set lib [dict get [list slow $slow_lib typical $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib fast $fast_lib] $corner]
if {$side ni {max min}} {
  error "paths: SIDE is $side, not max or min"
}

# Read one corner a session, so that every delay is that corner's
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $lib
read_liberty $sram_lib
read_db $database
set ::clock_tree_built 1
read_constraints constraints/${design}_$mode.sdc
set spef ${spef_prefix}_$rules.spef
if {![file exists $spef]} {
  error "paths: $spef is missing"
}
read_spef $spef
progress "paths: $database, mode $mode, $corner, $spef"

# Write the worst path and the worst of each clock group
set channel [open $out w]
puts $channel "$design, mode $mode, [file tail $lib], [file tail $spef], worst [expr {$side eq "max" ? "setup" : "hold"}] paths"
close $channel
report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $out
set slack [expr {$side eq "max" ? [sta::worst_slack -max] : [sta::worst_slack -min]}]
if {$slack eq "" || ![string is double $slack]} {
  error "paths: no timed path in $out"
}
progress [format "paths: worst %s slack %.3f ns in %s" $side $slack $out]
