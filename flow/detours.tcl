# Detoured nets of a global route

source flow/kit.tcl

set database $::env(CHECK_DB)
set out $::env(OUT)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "detours: $database"

# A net of two pins is detoured when its guides run more than 1.5 times the
# half perimeter of its pins. A tree to more pins runs longer by nature, so
# only nets of two pins are judged. Nets under 200 um are left out, because
# the guides of their pin and via cells outweigh the run itself.
set ratio_limit 1.5
set shortest 200.0
set counted 0
set unrouted 0
set detoured {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] != 2} continue
  set half_perimeter [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$half_perimeter < $shortest} continue
  incr counted

  # Sum the run of each planar guide along its layer's direction
  set length 0.0
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    incr unrouted
    continue
  }
  foreach guide $guides {
    set box [$guide getBox]
    set layer [$guide getLayer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set length [expr {$length + double([$box xMax] - [$box xMin]) / $dbu}]
    } else {
      set length [expr {$length + double([$box yMax] - [$box yMin]) / $dbu}]
    }
  }
  if {$length > $ratio_limit * $half_perimeter} {
    lappend detoured [list [$net getName] [llength $xs] $half_perimeter $length]
  }
}

# List the detoured nets, longest detour first
set channel [open $out w]
puts $channel "Nets of two pins routed over $ratio_limit times their half perimeter, of $counted such nets of at least $shortest um, in $database"
puts $channel [format "%-60s %5s %10s %10s %6s" net pins hpwl_um route_um ratio]
foreach entry [lsort -real -decreasing -index 3 $detoured] {
  lassign $entry name pins half_perimeter length
  puts $channel [format "%-60s %5d %10.1f %10.1f %6.2f" $name $pins $half_perimeter $length [expr {$length / $half_perimeter}]]
}
close $channel
if {$unrouted} {
  error "detours: $unrouted nets of at least $shortest um have no guides"
}
progress "detours: [llength $detoured] of $counted nets of two pins over $ratio_limit times their half perimeter, in $out"
