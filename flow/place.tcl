# Placement

source flow/kit.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $build_dir/pdn/$design.odb

set block [ord::get_db_block]
set db [ord::get_db]
set out_dir $build_dir/place
file mkdir $out_dir
set_dont_use $dont_use

# Swap every flip-flop for its scan twin. The scan data and enable stay open
# until the chains are stitched by location, since scan_en then gets its own
# buffer tree; buffering its 8,000 loads here held repair for over half an hour.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_\d+)$} [[$inst getMaster] getName] -> kind]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$twin eq "NULL"} {
    error "place: no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}
global_connect
progress "place: $swapped flip-flops swapped for scan twins"

# Buffer the ports before the SDC holds the scan controls constant, so that
# they get buffers as well
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Timing at the slow corner with the functional constraints
read_constraints constraints/${design}_func.sdc
source $platform_dir/setRC.tcl

# Global placement, which keeps out of the soft channel blockages. At a
# density of 0.50 the aggregator and census register were so packed that
# global routing detoured nets inside them by millimetres, so the target is
# 0.40, which also leaves room for the cells of the ECOs. CI places without
# timing weights, whose repair passes take most of this stage.
set timing_driven [expr {![info exists ::env(TIMING_DRIVEN)] || $::env(TIMING_DRIVEN)}]
set_placement_padding -masters $tie_cell -left 1 -right 1
if {$timing_driven} {
  global_placement -timing_driven -density 0.40
} else {
  global_placement -density 0.40
}
progress "place: global placement done"

# Pull the SRAM read captures to their pins. The read data arrive half a
# cycle before capture, and a capture 60 to 120 um away loaded a read output
# with up to 38.7 fF against its 27.6 fF limit (close-2). Each single load of
# a macro output goes just outside the halo, in front of its pin, and
# legalization finds it a site there.
set capture_gap [expr {round(16.0 * [$block getDbUnitsPerMicron])}]
set pulled 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    if {[llength $loads] != 1} continue
    set load [[lindex $loads 0] getInst]
    if {[[$load getMaster] isBlock]} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$y >= [$macro_box yMax] - $capture_gap} {
      set y [expr {[$macro_box yMax] + $capture_gap}]
    } elseif {$y <= [$macro_box yMin] + $capture_gap} {
      set y [expr {[$macro_box yMin] - $capture_gap - [[$load getMaster] getHeight]}]
    } elseif {$x >= [$macro_box xMax] - $capture_gap} {
      set x [expr {[$macro_box xMax] + $capture_gap}]
    } else {
      set x [expr {[$macro_box xMin] - $capture_gap - [[$load getMaster] getWidth]}]
    }
    $load setLocation $x $y
    incr pulled
  }
}
progress "place: $pulled read captures pulled to their macro pins"

# Add the derivative's spare cells where global placement put the units
# that they serve
if {$design eq "balaton_sgm_w8"} {
  source flow/spares.tcl
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then legalize. The SDC holds scan_en
# and test_mode constant, which would keep repair off their nets to every
# clock gate and reset bypass, so they are freed for the repair.
# A wire of 1000 um on met2 behind a buf_8 rises in about half the 0.75 ns
# slew limit at the slow corner, so longer nets are split.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 1000
progress "place: design repaired"
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
progress "place: legalized"

# Repair setup at the slow corner and legalize again
if {$timing_driven} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 10000
  progress "place: timing repaired"
  detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_design_area

# Join new cells to the supplies and check both nets
global_connect
foreach net {VPWR VGND} {
  if {![check_power_grid -net $net]} {
    error "place: $net is not connected in one piece"
  }
}

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
progress "place: saved"
