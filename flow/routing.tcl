# Routing steps that the scripted edits on the routed database share

# Decap and fill come out before cells are added, so that they find room;
# remove_fillers counts decap cells as core cells, so they go by name
proc remove_decap_and_fill {} {
  remove_fillers
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

set fillers {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}

proc route_arguments {out_dir} {
  return [list -droute_end_iter 64 -or_seed 1 -verbose 1 -drc_report_iter_step 8 \
    -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/maze.log]
}

# Detailed routing. A pin of an unchanged cell that a new neighbour leaves
# without an access point (DRT-1231) has its cell's wires taken up, and the
# route is run again. The router writes its report only where violations
# are left, so the old report is deleted first.
proc route_again {args} {
  global out_dir
  set block [ord::get_db_block]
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
      error "route: detailed_route failed: $message"
    }
    foreach {- pin} $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "route: detailed_route stopped on $pin, whose cell is not found"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      progress "route: $pin had no access point, the wires of [$inst getName] taken up (attempt $attempt)"
    }
  }
  error "route: detailed_route still stops after $attempt attempts"
}

# Violations in the router's report, none when it wrote no report
proc router_violations {out_dir} {
  if {![file exists $out_dir/route_drc.rpt]} {
    return 0
  }
  set channel [open $out_dir/route_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
