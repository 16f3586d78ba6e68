# Synthesis

yosys -import
source flow/kit.tcl
package require json

set out_dir $build_dir/synth
file mkdir $out_dir $scratch_dir

# Find the sources in design.json, else take the package first
if {[file exists design.json]} {
  set channel [open design.json]
  set description [json::json2dict [read $channel]]
  close $channel
  set sources [dict get $description files]
  set include_dirs [expr {[dict exists $description inc] ? [dict get $description inc] : {}}]
} else {
  set sources [concat rtl/sgm_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/sgm_pkg.sv]]
  set include_dirs {}
}
puts "synth: [llength $sources] sources"

# Read the kit cells and the SRAM as black boxes
read_liberty -lib $slow_lib
read_liberty -lib $sram_kit_lib

# Elaborate with the hierarchy kept, so that cells can be counted by unit
set include_args {}
foreach dir $include_dirs {
  lappend include_args -I $dir
}
read_slang --keep-hierarchy --top $design {*}$include_args {*}$sources
hierarchy -check -top $design

# Map the register arrays to flip-flops before synth, with no wide words.
# Inside synth, memory_share joins the 12 writes of s8_sum four at a time,
# and the flip-flops are then named by the wide word (s8_sum[1][0]_reg holds
# s8_sum[4][0]), which the register comparison with the RTL pairs wrongly.
# Only the modules that hold arrays are selected, so the others map as before.
memory -nowiden */m:* %m

# Map to generic gates with parallel-prefix adders
synth -top $design -run :fine
synth -top $design -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Name each flip-flop after the register it holds, so that names survive
splitnets -driver
yosys rename -wire -suffix _reg t:*DFF*

# Map flip-flops and logic for delay at the slow corner
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# Map for delay against a 6 ns target, half the period, then buffer and size.
# Rounds of &syn2 and &nf left weak gates in the left-path loop (maj3_1 and
# or4b_2 of 1 to 1.8 ns each at the slow corner), 2.4 ns over once placed.
# The AIG is balanced first: the predictor's one-hot select of 64 bases is
# written as a chain of ORs, which the map otherwise keeps as a chain of
# about 30 cells (route-1, the worst setup paths).
set target 6000
abc -liberty $slow_lib {*}$dont_use_args -script "+strash;balance;dch,-f;map,-D,$target;buffer;upsize,-D,$target;dnsize,-D,$target;stime,-p"
setundef -zero
opt_clean -purge

# Count cells by unit before flattening, with the units inside a unit
# indented under it; wrappers of one cell are left out
tee -q -o $scratch_dir/synth_stat.json stat -json -hierarchy -liberty $slow_lib -top $design
set channel [open $scratch_dir/synth_stat.json]
set modules [dict get [json::json2dict [read $channel]] modules]
close $channel
set units {}
dict for {name figures} $modules {
  if {![regexp [format {^\\([^$]+)\$%s\.(.+)$} $design] $name -> module path]} continue
  if {$module in {sgm_clock_gate sgm_sram_512x32 sgm_sync sgm_reset_sync} && [string first . $path] >= 0} continue
  if {[llength [split $path .]] > 2} continue
  lappend units [list $path $module [dict get $figures num_cells count] [dict get $figures num_cells area]]
}
set channel [open $out_dir/cells_by_unit.txt w]
puts $channel [format "%-34s %-22s %8s %12s" unit module cells area_um2]
foreach unit [lsort -index 0 $units] {
  lassign $unit path module cells area
  set label [expr {[string first . $path] >= 0 ? "  [lindex [split $path .] end]" : $path}]
  puts $channel [format "%-34s %-22s %8d %12.1f" $label $module $cells $area]
}
set figures [dict get $modules "\\$design"]
puts $channel [format "%-34s %-22s %8d %12.1f" total $design [dict get $figures num_cells count] [dict get $figures num_cells area]]
close $channel
puts "synth: cells by unit in $out_dir/cells_by_unit.txt"

# Flatten and finish the netlist
flatten
opt_clean -purge
hilomap -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check -assert -mapped

# Hold the size to 1.5 times the specification's planned cells, buffers and
# ties aside. The limits file's cell bar is twice the plan.
set limits [open signoff/$design.limits.toml]
if {![regexp -line {^cells\s*=\s*(\d+)} [read $limits] -> cell_bar]} {
  error "synth: no cells bar in signoff/$design.limits.toml"
}
close $limits
set planned [expr {$cell_bar / 2}]
tee -q -o $scratch_dir/synth_stat_flat.json stat -json -liberty $slow_lib
set channel [open $scratch_dir/synth_stat_flat.json]
set figures [dict get [json::json2dict [read $channel]] design]
close $channel
set logic_cells 0
dict for {cell count} [dict get $figures num_cells_by_type] {
  if {![regexp {__(buf|clkbuf|conb)_} $cell]} {
    incr logic_cells $count
  }
}
set allowed [expr {int(1.5 * $planned)}]
puts "synth: $logic_cells logic cells, [dict get $figures num_cells] in all, at most $allowed allowed"
if {$logic_cells > $allowed} {
  error "synth: $logic_cells logic cells exceed 1.5 x $planned"
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
