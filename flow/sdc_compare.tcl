# Hand-off SDC against its mode

source flow/kit.tcl

# Read the mode's constraints alone into a fresh session, write them as the
# views stage does, and stop on any line that differs from the hand-off file
set mode $::env(MODE)
set database $::env(DATABASE)
set view_sdc $::env(VIEW_SDC)
set scratch $::env(SCRATCH_SDC)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $database
set ::clock_tree_built 1
read_constraints constraints/${design}_$mode.sdc
write_sdc -no_timestamp $scratch

# Compare line by line
proc sdc_lines {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  return $lines
}

set expected [sdc_lines $scratch]
set written [sdc_lines $view_sdc]
set differences {}
set count [expr {max([llength $expected], [llength $written])}]
for {set index 0} {$index < $count} {incr index} {
  set want [lindex $expected $index]
  set got [lindex $written $index]
  if {$want ne $got} {
    lappend differences "line [expr {$index + 1}]: expected \"$want\", written \"$got\""
  }
}
if {[llength $differences] > 0} {
  foreach difference [lrange $differences 0 9] {
    puts "sdc_compare: $difference"
  }
  error "sdc_compare: $view_sdc differs from constraints/${design}_$mode.sdc read alone in [llength $differences] lines"
}
progress "sdc_compare: $view_sdc equals constraints/${design}_$mode.sdc read alone ([llength $written] lines)"
