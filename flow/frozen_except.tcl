# The cells that an ECO revision changes against its start database, for
# the except list of its frozen table: new flip-flops and clock gates (new
# sinks of the clock tree), new cells that drive a clock pin, removed
# cells, and cells moved. Fill, decap, tap
# and diode cells are physical only and are left out.
#
# START and FINAL are the two databases, OUT the TOML fragment to write.
# flow/eco.mk splices the fragment into signoff/balaton_sgm_ecoN.toml
# between its "except list" markers (make ecoN-except).

source flow/kit.tcl

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__(fill|decap|tapvpwrvgnd|diode)_} $master]} continue
    dict set cells [$inst getName] [list $master [$inst getLocation]]
  }
  return $cells
}

# New cells that drive a clock pin: buffers that the last-violation stage
# puts on a clock leaf net
proc clock_drivers {path names} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set found {}
  foreach name $names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
          lappend found $name
          break
        }
      }
    }
  }
  return [lsort -unique $found]
}
set start [load $::env(START)]
set final [load $::env(FINAL)]
set sinks {}
set removed {}
set moved {}
set added {}
dict for {name state} $final {
  if {![dict exists $start $name]} {
    if {[regexp {__(s?df|s?dlclkp)} [lindex $state 0]]} {
      lappend sinks $name
    } else {
      lappend added $name
    }
  } elseif {[lindex [dict get $start $name] 1] ne [lindex $state 1]} {
    # A cell resized in place keeps its origin, and sign-off counts it as
    # unchanged: only a new origin is listed
    lappend moved $name
  }
}
dict for {name state} $start {
  if {![dict exists $final $name]} {
    lappend removed $name
  }
}
set clock_buffers [clock_drivers $::env(FINAL) $added]

proc quoted {names} {
  set lines {}
  set line "  "
  foreach name [lsort $names] {
    set item "\"[string map {\\ ""} $name]\", "
    if {[string length $line] + [string length $item] > 100} {
      lappend lines [string trimright $line]
      set line "  "
    }
    append line $item
  }
  if {[string trim $line] ne ""} {
    lappend lines [string trimright $line]
  }
  return [join $lines "\n"]
}

set channel [open $::env(OUT) w]
puts $channel "except = \["
foreach names [list $sinks $clock_buffers $removed $moved] {
  if {[llength $names]} {
    puts $channel [quoted $names]
  }
}
puts $channel "\]"
puts $channel "reason = \"Written by flow/frozen_except.tcl from the revision's run: [llength $sinks] new flip-flops and clock gates are new sinks on existing clock leaves, [llength $clock_buffers] new buffers drive clock pins (the last-violation stage buffers clock leaf nets whose routed wire breaks the slew limit), [llength $removed] gates of the replaced cones are swept, and [llength $moved] existing cells were moved by the repair's legalization or to make room.\""
close $channel
puts "frozen_except: [llength $sinks] new sinks, [llength $clock_buffers] new clock buffers, [llength $removed] removed, [llength $moved] moved"
