# Kit views and run settings

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "balaton_sgm"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set scratch_dir $build_dir/flow
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Standard cells
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set site unithd
set row_height 2.72
set site_width 0.46
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1

# Cells kept out of synthesis and repair
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__sedfxbp_*
}

# SRAM macro
set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_kit_lef $sram_dir/lef/$sram_cell.lef
set sram_kit_lib $sram_dir/lib/${sram_cell}_TT_1p8V_25C.lib

# Write run-time copies of the SRAM views. The Liberty copy drops the 0.04 ns
# pin transition limit that no cell meets, which would stop repair_design; the
# SDC sets the limit instead. The LEF copy gives every input pin a gate area,
# so that antenna repair protects the macro inputs.
set sram_lef $scratch_dir/kit/$sram_cell.lef
set sram_lib $scratch_dir/kit/${sram_cell}_TT_1p8V_25C.lib
file mkdir $scratch_dir/kit

set source [open $sram_kit_lib]
set text [read $source]
close $source
regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text
set target [open $sram_lib w]
puts -nonewline $target $text
close $target

set source [open $sram_kit_lef]
set text [read $source]
close $source
regsub -all {(DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text
set target [open $sram_lef w]
puts -nonewline $target $text
close $target

# Print a step with the time of day
proc progress {message} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $message"
}

# Read an SDC with its warnings made errors, so that a name that matches
# nothing stops the run
proc read_constraints {path} {
  rename ::sta::sta_warn ::sta::sta_warn_logged
  proc ::sta::sta_warn {id message} {
    utl::error STA $id $message
  }
  set failed [catch {read_sdc $path} message]
  rename ::sta::sta_warn ""
  rename ::sta::sta_warn_logged ::sta::sta_warn
  if {$failed} {
    error "constraints: $path: $message"
  }
}
