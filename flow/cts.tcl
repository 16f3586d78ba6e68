# Clock trees and timing repair

source flow/kit.tcl
set_thread_count $thread_count

# Both corners, so that repair sees setup at ss and hold at ff
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db $build_dir/scan/$design.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $build_dir/cts
file mkdir $out_dir
set_dont_use $dont_use
read_constraints constraints/${design}_func.sdc
source $platform_dir/setRC.tcl

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match *__sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# List the cells of both clock trees from their ports. The dummy loads of
# the tree drive nothing.
proc clock_cells {} {
  global block
  set cells {}
  set nets [lmap port {pix_clk hclk} {[$block findBTerm $port] getNet}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {__sdf} $master] || [output_net $inst] eq "NULL"} continue
      if {![regexp {__(sdlclkp|(clk)?(buf|dlybuf4s\d+))_\d+$} $master]} {
        error "cts: the clock reaches [$inst getName] ($master) in its tree"
      }
      lappend cells $inst
      lappend nets [output_net $inst]
    }
  }
  return $cells
}

proc arrival {iterm} {
  set pin [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Put a chain of cells at a location between a clock net and some of its
# loads
proc insert_chain {loads master count location {prefix clock_delay}} {
  global block chain_cells
  for {set index 0} {$index < $count} {incr index} {
    set net [[lindex $loads 0] getNet]
    set name ${prefix}_[incr chain_cells]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    set driven [odb::dbNet_create $block ${name}_net]
    $driven setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $driven
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $driven
    }
  }
}
set chain_cells 0

# Find the pixel clock behind its port buffer
set port_net [[$block findBTerm pix_clk] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
  error "cts: pix_clk drives [llength $port_loads] pins, one port buffer expected"
}
set pixel_root [[[lindex $port_loads 0] getInst] findITerm X]
set pixel_root [$pixel_root getNet]

# Take the SRAM clock pins off the pixel clock. The tree builder would give
# the macros a tree of their own, clocked well apart from the flip-flops that
# capture their read data.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  foreach pin {clk0 clk1} {
    set iterm [$macro findITerm $pin]
    if {[$iterm getNet] ne $pixel_root} {
      error "cts: [$macro getName]/$pin is not on the ungated pixel clock"
    }
    $iterm disconnect
  }
}
progress "cts: clock pins of [llength $macros] SRAMs taken off the tree"

# Strengthen the port buffers. They become buf_16, since a clock buffer there
# would make the tree builder skip the clock.
foreach port {pix_clk hclk} {
  set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
}

# Split a set of clock pins into leaf groups by halving along the longer
# side, until a group has at most limit pins within a box of reach um
# (width plus height)
proc leaf_groups {iterms limit reach} {
  global dbu
  set pending [list [lmap iterm $iterms {list $iterm {*}[center [$iterm getBBox]]}]]
  set groups {}
  while {[llength $pending]} {
    set pending [lassign $pending points]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $limit && $width + $height <= $reach * $dbu} {
      lappend groups $points
      continue
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 $half-1] [lrange $sorted $half end]
  }
  return $groups
}

proc group_center {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Every flip-flop hangs on a leaf buffer (clkbuf_8) in the middle of at most
# 20 clock pins, and every leaf buffer on a branch cell in the middle of at
# most 4 leaf buffers: a clock gate, or a stand-in buffer where the
# flip-flops are ungated. The builder sees branch cells alone, all at the
# same depth, so gated and ungated branches balance without delay chains.
# A gate that drove 20 flip-flops itself gave up to 180 ps of clock slew at
# typical.
proc hang_leaf_buffers {loads} {
  set buffers {}
  foreach points [leaf_groups $loads 20 80] {
    insert_chain [lmap point $points {lindex $point 0}] sky130_fd_sc_hd__clkbuf_8 1 [group_center $points] clock_leaf
    lappend buffers [clock_input [[[[lindex $points 0 0] getNet] getFirstOutput] getInst]]
  }
  return [leaf_groups $buffers 4 240]
}
set branch_cells {}
set gated_pins {}
set ungated_pins {}

# Clone every clock gate to its branch groups. A clone shares the gate's
# clock, enable and scan enable nets. The gate itself moves to the group
# nearest to it.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates [lmap inst [$block getInsts] {expr {[string match *__sdlclkp_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    if {![regexp {__s?df} [[[$iterm getInst] getMaster] getName]]} {
      error "cts: [$gate getName] drives [[$iterm getInst] getName], which is no flip-flop"
    }
  }
  lappend gated_pins {*}$loads
  set groups [hang_leaf_buffers $loads]
  set here [center [$gate getBBox]]
  set nearest [lindex [lsort -integer -index 1 [lmap points $groups {list $points [distance $here [group_center $points]]}]] 0 0]
  foreach points $groups {
    if {$points eq $nearest} {
      set cell $gate
    } else {
      set name "[$gate getName]_clone_[incr clones]"
      set cell [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach point $points {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
    }
    $cell setLocation {*}[group_center $points]
    $cell setPlacementStatus PLACED
    lappend branch_cells $cell
  }
}
progress "cts: [llength $gates] clock gates on [expr {[llength $gates] + $clones}] branches, $clones clones"

# Put the ungated flip-flops of each clock behind stand-in buffers in the
# same way. Their master is chosen once the tree is timed.
set hclk_root [[[lindex [[[$block findBTerm hclk] getNet] getITerms] 0] getInst] findITerm X]
set hclk_root [$hclk_root getNet]
set stand_ins {}
foreach root [list $pixel_root $hclk_root] {
  set loads {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {__s?df} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  lappend ungated_pins {*}$loads
  foreach points [hang_leaf_buffers $loads] {
    insert_chain [lmap point $points {lindex $point 0}] sky130_fd_sc_hd__clkbuf_8 1 [group_center $points] clock_branch
    set cell [[[[lindex $points 0 0] getNet] getFirstOutput] getInst]
    lappend stand_ins $cell
    lappend branch_cells $cell
  }
}
progress "cts: [llength $ungated_pins] ungated flip-flops on [llength $stand_ins] stand-in branches"

# Take the leaf buffers off the branch cells while the trees are built, so
# that the builder stops at the branch cells. One with loads would get a
# subtree of its own, two buffers deep. The builder then warns that each
# branch net has no sinks (CTS-0041).
set branch_loads {}
foreach cell $branch_cells {
  set net [output_net $cell]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    $iterm disconnect
  }
  lappend branch_loads $net $loads
}

# Build both trees down to the branch cells. Sink clustering stays off,
# because it left single branch cells on the trunk, one buffer higher and
# 0.8 ns earlier at ss than their clustered neighbours. Insertion delay is
# off because every branch cell drives an equal share.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -no_insertion_delay \
  -repair_clock_nets
foreach {net loads} $branch_loads {
  foreach iterm $loads {
    $iterm connect $net
  }
}
progress "cts: trees built to [llength $branch_cells] branch cells"

# Find the ungated leaves of the pixel tree, from the port through clock
# buffers alone. The dummy loads that balance the tree drive no net.
set leaf_flops {}
set nets [list $port_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|dlybuf4s\d+)_\d+$} $master]} {
      lappend nets [[$inst findITerm X] getNet]
    } elseif {[regexp {__sdf} $master]} {
      dict lappend leaf_flops $net $inst
    }
  }
}

# Hang each SRAM's clock pins on the register tree. clk1 joins the leaf of
# the flip-flops that capture its read data, and clk0 the ungated leaf
# nearest to it that drives flip-flops alone, so that both are balanced with
# the registers they talk to. The wire to the macro runs up to 800 um, so
# each pin gets a leaf buffer of its own beside the leaf's, driven from the
# same net.
proc hang_on_leaf {pin leaf} {
  set buffer [[$leaf getFirstOutput] getInst]
  $pin connect [[clock_input $buffer] getNet]
  insert_chain [list $pin] sky130_fd_sc_hd__clkbuf_8 1 [$buffer getLocation]
}

foreach macro $macros {
  set wrapper [string map {.u_macro ""} [string map {\\ ""} [$macro getName]]]
  set prefix "$wrapper.read_data\["
  set counts {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first $prefix $name] == 0 && [string match {*]_reg} $name]} {
      dict incr counts [[$inst findITerm CLK] getNet]
    }
  }
  if {![dict size $counts]} {
    error "cts: no capture flip-flops found for $wrapper"
  }
  set capture_leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  if {![dict exists $leaf_flops $capture_leaf]} {
    error "cts: the capture flip-flops of $wrapper are not on an ungated leaf"
  }
  hang_on_leaf [$macro findITerm clk1] $capture_leaf

  set pin_point [center [[$macro findITerm clk0] getBBox]]
  set best inf
  dict for {net flops} $leaf_flops {
    set pure 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && ![regexp {__sdf} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
        set pure 0
      }
    }
    if {!$pure} continue
    foreach flop $flops {
      set gap [distance $pin_point [center [$flop getBBox]]]
      if {$gap < $best} {
        set best $gap
        set write_leaf $net
      }
    }
  }
  if {$best == inf} {
    error "cts: no leaf of ungated flip-flops found for $wrapper/clk0"
  }
  hang_on_leaf [$macro findITerm clk0] $write_leaf
  progress "cts: $wrapper clk1 on [$capture_leaf getName], clk0 on [$write_leaf getName], [format %.0f [expr {double($best) / $dbu}]] um from a sink"
}

# Split the long clock nets. Loads farther than the reach from their driver
# are grouped in squares of the reach, and each group gets a buffer at its
# centre. After the leaf groups this leaves the SRAM clock pins alone, which
# then arrive up to 0.7 ns after their flip-flops at ss. A clkbuf_16 that
# drove the whole wire instead gave them 230 ps of slew at typical. The
# tree's own buffers stay on their nets, since a buffer on the trunk delays
# every branch below it.
proc split_long_clock_nets {reach master} {
  global block dbu
  set nets [lmap cell [clock_cells] {output_net $cell}]
  set added 0
  foreach net $nets {
    if {$net eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    set here [center [$driver getBBox]]
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && ![regexp {__s?df} [[$inst getMaster] getName]]} continue
      set point [center [$iterm getBBox]]
      if {[distance $here $point] <= $reach * $dbu} continue
      set key [list [expr {[lindex $point 0] / ($reach * $dbu)}] [expr {[lindex $point 1] / ($reach * $dbu)}]]
      dict lappend groups $key $iterm
    }
    dict for {key loads} $groups {
      set x 0
      set y 0
      foreach iterm $loads {
        lassign [center [$iterm getBBox]] px py
        incr x $px
        incr y $py
      }
      set count [llength $loads]
      insert_chain $loads $master 1 [list [expr {$x / $count}] [expr {$y / $count}]]
      incr added
    }
  }
  return $added
}
progress "cts: [split_long_clock_nets 250 sky130_fd_sc_hd__clkbuf_8] buffers added on long clock nets"

# Time the tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Match the stand-ins to the clock gates. Each candidate is swapped in and
# timed at ss, and the one whose flip-flops arrive closest to the gated
# ones stays.
set best inf
foreach master {
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
} {
  foreach cell $stand_ins {
    $cell swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
  set gated_mean [mean_arrival $gated_pins]
  set lag [expr {$gated_mean - [mean_arrival $ungated_pins]}]
  progress [format "cts: stand-in %s, ungated flip-flops %+.3f ns from gated ones at ss" $master [expr {-$lag}]]
  if {abs($lag) < $best} {
    set best [expr {abs($lag)}]
    set stand_in $master
  }
}
foreach cell $stand_ins {
  $cell swapMaster [[ord::get_db] findMaster $stand_in]
}
estimate_parasitics -placement
progress "cts: stand-ins are $stand_in"
set arrivals [lsort -real [lmap iterm [concat $gated_pins $ungated_pins] {arrival $iterm}]]
progress "cts: flip-flop arrivals [format %.2f [lindex $arrivals 0]] to [format %.2f [lindex $arrivals end]] ns at ss"

# Registers on port paths are held to the mean arrival of all their clock's
# flip-flops, since the port budgets count from that mean and sign-off
# allows 0.5 ns around it. A late register takes its clock through a buffer
# of its own beside it, from the net up its leaf whose arrival leaves room
# for that buffer, and an early one gets fine delay cells.
proc port_registers {} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(pix_clk|hclk|scan_|test_mode|pix_rst_n)} $name] || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$bterm getIoType] eq "INPUT"} {
          # Forward through logic to the data pins of flip-flops
          if {![$iterm isInputSignal]} continue
          if {[regexp {__s?df} $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
              dict set found [$inst getName] $inst
            }
          } elseif {![[$inst getMaster] isBlock] && ![regexp {__sdlclkp} $master]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
              }
            }
          }
        } else {
          # Backward through logic to the flip-flops that drive the output
          if {![$iterm isOutputSignal]} continue
          if {[regexp {__s?df} $master]} {
            dict set found [$inst getName] $inst
          } elseif {![[$inst getMaster] isBlock]} {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets [$input getNet]
              }
            }
          }
        }
      }
    }
  }
  set registers {}
  foreach inst [dict values $found] {
    set pin [get_pins "[string map {\\ ""} [$inst getName]]/CLK"]
    dict lappend registers [get_full_name [lindex [get_property $pin clocks] 0]] $inst
  }
  return $registers
}

proc clock_flops {port} {
  global block
  set flops {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__s?df} [[$inst getMaster] getName]]} {
        lappend flops $iterm
      } elseif {[output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $flops
}

proc balance_port_registers {clock flops window} {
  global block design port_clones
  set arrivals [lmap flop $flops {arrival [$flop findITerm CLK]}]
  set target [mean_arrival [clock_flops $clock]]
  set late 0
  set early 0
  set stuck 0

  # A late register's new buffer stands beside it, so the net that feeds it
  # must arrive early enough for the buffer and the wire to it. In the base
  # 0.2 ns was enough. In the derivative the register block lies far from the
  # branch cells that serve it, and its registers arrived 0.74 ns after the
  # chosen net (run w8-2), so the margin there is 0.6 ns.
  set margin [expr {$design eq "balaton_sgm_w8" ? 0.6 : 0.2}]
  set gate_loads {}
  foreach flop $flops now $arrivals {
    set pin [$flop findITerm CLK]
    if {$now > $target + $window} {
      # Walk up the chain, past delay cells alone, to the first net whose
      # arrival at the cell it feeds is early enough for one buffer
      set net [$pin getNet]
      set chosen NULL
      set gate NULL
      while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {[regexp {__sdlclkp_\d+$} [[$driver getMaster] getName]]} {
          if {[arrival [$driver findITerm CLK]] <= $target - $margin} {
            set gate $driver
          }
          break
        }
        if {![regexp {^clock_(delay|leaf|branch)_} [$driver getName]] || ![regexp {__(clkbuf|clkdlybuf4s\d+)_\d+$} [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        set net [$input getNet]
        if {[arrival $input] <= $target - $margin && ![regexp {__sdlclkp_\d+$} [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
          set chosen $net
          break
        }
      }
      if {$gate ne "NULL"} {
        dict lappend gate_loads $gate $pin
        incr late
        continue
      }
      if {$chosen eq "NULL"} {
        incr stuck
        continue
      }
      $pin disconnect
      $pin connect $chosen
      insert_chain [list $pin] sky130_fd_sc_hd__clkbuf_2 1 [$flop getLocation]
      incr late
    }
  }

  # Late registers behind a clock gate share a clone of the gate, fed from
  # the gate's clock and placed among them. A buffer on the gate's own
  # output would load the gate, and in run w8-1 22 such buffers on the
  # register block's transfer gate made all its registers later.
  dict for {gate pins} $gate_loads {
    set name "[$gate getName]_port_clone_[incr port_clones]"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach gate_pin {CLK GATE SCE} {
      [$clone findITerm $gate_pin] connect [[$gate findITerm $gate_pin] getNet]
    }
    set gated [odb::dbNet_create $block ${name}_gclk]
    $gated setSigType CLOCK
    [$clone findITerm GCLK] connect $gated
    set points [lmap pin $pins {[$pin getInst] getLocation}]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin $pins {
      $pin disconnect
      $pin connect $gated
    }
  }
  # Time the moved ones again, since their own buffer can land them early
  if {$late} {
    estimate_parasitics -placement
    set arrivals [lmap flop $flops {arrival [$flop findITerm CLK]}]
  }
  foreach flop $flops now $arrivals {
    set pin [$flop findITerm CLK]
    if {$now < $target - $window} {
      set count [expr {int(round(($target - $now) / 0.17))}]
      if {$count > 0} {
        insert_chain [list $pin] sky130_fd_sc_hd__clkbuf_2 $count [$flop getLocation]
        incr early
      }
    }
  }
  estimate_parasitics -placement
  set arrivals [lsort -real [lmap flop $flops {arrival [$flop findITerm CLK]}]]
  progress [format "cts: %s %d port registers against %.2f ns mean, %d late and %d early moved, %d late kept, now %.2f to %.2f ns at ss" \
    $clock [llength $flops] $target $late $early $stuck [lindex $arrivals 0] [lindex $arrivals end]]
}
set registers [port_registers]
set port_clones 0
foreach round {1 2} {
  dict for {clock flops} $registers {
    balance_port_registers $clock $flops 0.12
  }
}

# Report the tree at both corners
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_cts

# Compare each SRAM's clock pins with the flip-flops that capture its data
foreach macro $macros {
  set wrapper [string map {.u_macro ""} [string map {\\ ""} [$macro getName]]]
  set capture [get_pins -quiet "$wrapper.read_data*_reg/CLK"]
  set line [format "cts: %-42s" $wrapper]
  foreach {side corner} {max ss min ff} {
    set flops [lmap pin $capture {get_property $pin arrival_${side}_rise}]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    foreach pin {clk0 clk1} {
      append line [format " %s %s %.3f" $corner $pin [get_property [get_pins "$wrapper.u_macro/$pin"] arrival_${side}_rise]]
    }
    append line [format " %s capture %.3f" $corner $mean]
  }
  progress $line
}

# Legalize the tree and its delay chains
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
progress "cts: tree legalized"
foreach clock {pix_clk hclk} {
  set arrivals [lsort -real [lmap iterm [clock_flops $clock] {arrival $iterm}]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  progress [format "cts: %s flip-flops %.2f to %.2f ns at ss, mean %.2f" $clock [lindex $arrivals 0] [lindex $arrivals end] $mean]
}

# Read the SDC again, so that the port budgets count from the registers'
# mean clock arrival of the balanced tree
read_constraints constraints/${design}_func.sdc
estimate_parasitics -placement

proc timing_summary {label} {
  foreach scene {slow fast} {
    foreach clock {pix_clk hclk} {
      set worst 0.0
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay max -scenes $scene -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr failing
      }
      set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -path_group $clock] 0] slack]
      progress [format "cts: %s %s %-7s wns %7.3f tns %9.3f failing %5d hold %7.3f" $label $scene $clock $worst $total $failing $hold]
    }
    set setup [lmap path [find_timing_paths -path_delay max -scenes $scene] {get_property $path slack}]
    set hold [lmap path [find_timing_paths -path_delay min -scenes $scene] {get_property $path slack}]
    progress [format "cts: %s %s all groups setup %7.3f hold %7.3f" $label $scene [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
  }
}
timing_summary tree

# Repair with scan_en and test_mode free, so that the shift paths into
# every SCD get hold repair along with the functional ones. The functional
# SDC holds both at 0 otherwise.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
progress "cts: design repaired"
repair_timing -setup -repair_tns 100 -max_utilization 60
progress "cts: setup repaired"
timing_summary setup
repair_timing -hold -hold_margin 0.1 -max_utilization 60
progress "cts: hold repaired"
timing_summary hold

# Repair hold in shift mode as well. Its SDC is read over the functional
# one, whose hold exceptions between the clocks are then removed, because in
# shift both clocks come from the tester in phase and every path between
# them keeps its hold check. Slew is repaired once more first, since the hold
# buffers load some nets beyond the limit, and a later repair_design would
# undo hold fixes.
read_constraints constraints/${design}_shift.sdc
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks pix_clk]
unset_path_exceptions -hold -from [get_clocks pix_clk] -to [get_clocks hclk]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
progress "cts: design repaired again"
repair_timing -hold -hold_margin 0.1 -max_utilization 60
progress "cts: shift hold repaired"
timing_summary shift

# Legalize and join the new cells to the supplies
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
foreach net {VPWR VGND} {
  if {![check_power_grid -net $net]} {
    error "cts: $net is not connected in one piece"
  }
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
progress "cts: saved"
