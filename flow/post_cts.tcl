# Clock tree completion and timing repair

set block [ord::get_db_block]

# Lift the tree's fanout bound (cts.tcl) off the data nets
# OpenSTA has no command that removes a design's fanout limit, so it is set
# far above any net's fanout.
if {[info exists ::env(ESKER_CTS_MAX_FANOUT)] && $::env(ESKER_CTS_MAX_FANOUT) ne ""} {
  set_max_fanout 1000000 [current_design]
}

# Put the root buffer of each gated tree beside its gate
# The tree builder places the first buffer below a clock gate among the
# gate's sinks, so the gate, an ICGx1, drove 34 um of wire to it and the
# buffer's input reached 115 ps at SS. Beside the gate, the buffer's own
# drive takes that wire instead. The legalization after timing repair
# settles it in a row.
proc gate_roots {block} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    if {![is_tree_buffer $root]} {
      continue
    }
    lassign [$root getLocation] old_x old_y
    lassign [$inst getLocation] gate_x gate_y
    if {abs($old_x - $gate_x) + abs($old_y - $gate_y) <= [ord::microns_to_dbu 5.0]} {
      continue
    }
    set box [$inst getBBox]
    $root setLocation [$box xMax] $gate_y
    $root setPlacementStatus PLACED
    incr moved
    puts [format "Clock: %s moved from (%.1f, %.1f) beside its gate %s at (%.1f, %.1f um)" \
      [$root getName] [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [$inst getName] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns $gate_y]]
  }
  return $moved
}

# Tell tree buffers and registers apart by their masters
proc is_tree_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Collect the register sinks below a clock net, through tree buffers only
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend sinks $iterm
      } elseif {[is_tree_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Hang each far tree load on a nearer net of the same level
# The tree builder assigns sink clusters to the leaves of its upper levels
# by capacity as well as by distance, and some cluster buffers hung 90 to
# 110 um from the buffer that drives them, beside a leaf of the same level
# that stood much nearer. A load more than ESKER_TREE_REACH um from its
# driver moves to the nearest net of the same tree whose driver stands at the
# same depth below the same root and as many buffers above the sinks, if
# that driver is within half the
# distance and drives fewer than ESKER_TREE_MAX_FANOUT loads; the number of
# buffers from the root to each sink stays as it was.
# A non-inverting buffer that drives a clock net: the only drivers between
# which a load may move, since the data buffers and inverters of the logic
# match the tree's masters too
proc is_clock_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  return [expr {[[$output getNet] getSigType] eq "CLOCK"}]
}

proc tree_depths {block} {
  # Depth of each clock buffer below the net its chain of non-inverting
  # clock buffers starts from: a port, a clock gate's output, an inverter's
  # output or the output of any other cell. Two buffers at the same depth
  # below the same net give the same clock.
  set depths [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    if {[is_clock_buffer $inst]} {
      lappend pending $inst
    }
  }
  proc ::tree_depth_of {inst depths_name} {
    upvar $depths_name depths
    set name [$inst getName]
    if {[dict exists $depths $name]} {
      return [dict get $depths $name]
    }
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
      lassign [::tree_depth_of [$driver getInst] depths] root depth
      set place [list $root [expr {$depth + 1}]]
    } else {
      set place [list [expr {$net eq "NULL" ? "" : [$net getName]}] 1]
    }
    dict set depths $name $place
    return $place
  }
  foreach inst $pending {
    ::tree_depth_of $inst depths
  }
  return $depths
}

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Number of tree buffers below a tree buffer on its longest way to a sink
proc tree_height {inst heights_name} {
  upvar $heights_name heights
  set name [$inst getName]
  if {[dict exists $heights $name]} {
    return [dict get $heights $name]
  }
  set height 0
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach load [tree_loads [$output getNet]] {
      set below [$load getInst]
      if {[is_tree_buffer $below]} {
        set height [expr {max($height, [tree_height $below heights] + 1)}]
      }
    }
  }
  dict set heights $name $height
  return $height
}

proc reach_far_loads {block reach max_fanout} {
  set depths [tree_depths $block]
  set heights [dict create]
  # Drivers by tree and depth
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst] || ![dict exists $depths [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    # Same root, same depth from it and same height above the sinks
    dict lappend groups [list {*}[dict get $depths [$inst getName]] [tree_height $inst heights]] $inst
  }
  set limit [ord::microns_to_dbu $reach]
  set moved 0
  foreach key [dict keys $groups] {
    set drivers [dict get $groups $key]
    if {[llength $drivers] < 2} {
      continue
    }
    foreach driver $drivers {
      set net [[$driver findITerm Y] getNet]
      lassign [[$driver findITerm Y] getAvgXY] found x y
      foreach load [tree_loads $net] {
        lassign [$load getAvgXY] found load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$distance <= $limit} {
          continue
        }
        set best ""
        set best_distance 0
        foreach other $drivers {
          if {$other eq $driver} {
            continue
          }
          set other_net [[$other findITerm Y] getNet]
          if {[llength [tree_loads $other_net]] >= $max_fanout} {
            continue
          }
          lassign [[$other findITerm Y] getAvgXY] found other_x other_y
          set other_distance [expr {abs($load_x - $other_x) + abs($load_y - $other_y)}]
          if {$best eq "" || $other_distance < $best_distance} {
            set best $other
            set best_distance $other_distance
          }
        }
        if {$best eq "" || $best_distance * 2 > $distance} {
          continue
        }
        $load disconnect
        $load connect [[$best findITerm Y] getNet]
        incr moved
        puts [format "Clock: %s/%s moved from %s (%.1f um) to %s (%.1f um)" [[$load getInst] getName] \
          [[$load getMTerm] getName] [$driver getName] [ord::dbu_to_microns $distance] [$best getName] \
          [ord::dbu_to_microns $best_distance]]
      }
    }
  }
  return $moved
}

# Drive each clock port's net from a buffer at its pin
# The port is driven by the constraints' BUFx2 driving cell, and the first
# cell that the tree stage puts on it stood 31 um inside the die, where the
# port net's estimate reached 58 ps at SS. A buffer beside the pin takes that
# wire with its own drive, and adds the same delay to every sink of the
# clock.
proc port_roots {block ports master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set added 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [tree_loads $net]
    if {![llength $loads]} {
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    foreach load $loads {
      lassign [$load getAvgXY] found load_x load_y
      set far [expr {max($far, abs($load_x - $pin_x) + abs($load_y - $pin_y))}]
    }
    if {$far <= [ord::microns_to_dbu 10.0]} {
      continue
    }
    set root [odb::dbInst_create $block $master "clkbuf_port_$port"]
    set rooted [odb::dbNet_create $block "clknet_port_$port"]
    $rooted setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $rooted
    }
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $rooted
    # Inside the core, level with the pin
    set x [expr {max([$core xMin], min($pin_x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [$master getHeight]))}]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    incr added
    puts [format "Clock: clkbuf_port_%s at (%.1f, %.1f um) drives the %d loads of port %s, the farthest %.1f um from the pin" \
      $port [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $loads] $port [ord::dbu_to_microns $far]]
  }
  return $added
}

if {[info exists ::env(ESKER_PORT_ROOTS)] && $::env(ESKER_PORT_ROOTS) == 1} {
  puts "Clock: [port_roots $block {clk ring_clk} $::env(ESKER_CLOCK_REPEATER)] port root buffers added"
}

if {[info exists ::env(ESKER_TREE_REACH)] && $::env(ESKER_TREE_REACH) ne ""} {
  puts "Clock: [reach_far_loads $block $::env(ESKER_TREE_REACH) $::env(ESKER_TREE_MAX_FANOUT)] far tree loads moved to nearer nets"
}

if {[info exists ::env(ESKER_GATE_ROOTS)] && $::env(ESKER_GATE_ROOTS) == 1} {
  puts "Clock: [gate_roots $block] gated tree roots put beside their gates"
}

# Give each macro a clock buffer beside the leaf of its nearest register
# A macro's clock pins load 25 fF each, so two banks on one leaf would slow
# its edges far past the clock slew limit. The buffer is fed from the net
# above that leaf, so the macro is clocked about when the leaf's registers
# are. The leaf comes from the tree of the net the pin was on, so a macro
# behind a lane clock gate stays behind it.
set buffer_master [[ord::get_db] findMaster $::env(ESKER_MACRO_BUFFER)]
set macro_nets [dict create]
set sinks_by_net {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  if {[dict exists $macro_nets $inst_name]} {
    $iterm connect [dict get $macro_nets $inst_name]
    continue
  }

  # Find the nearest register on the same tree
  if {![dict exists $sinks_by_net $net_name]} {
    dict set sinks_by_net $net_name [tree_sinks [$block findNet $net_name]]
  }
  set sinks [dict get $sinks_by_net $net_name]
  if {![llength $sinks]} {
    utl::error FLW 932 "Clock net $net_name reaches no register after the tree."
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  set leaf [$best getNet]
  set feed $leaf
  set leaf_driver [[$leaf getFirstOutput] getInst]
  if {[is_tree_buffer $leaf_driver]} {
    set feed [[$leaf_driver findITerm A] getNet]
  }

  # Place the buffer just outside the macro's pin edge
  set index [dict size $macro_nets]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$macro getBBox]
  set gap [ord::microns_to_dbu 3.0]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  dict set macro_nets $inst_name $net
  puts [format "Clock: %s on clkbuf_macro_%d, fed from %s, %.1f um from %s" $inst_name $index \
    [$feed getName] [ord::dbu_to_microns $best_distance] [[$best getInst] getName]]
}
global_connect

# Follow the spine back from the root of the register tree
# The tree builder names the net below the root clk_regs. The walk takes in
# the delay buffers that balance the register tree against the gate tree.
set root_net [$block findNet clk_regs]
if {$root_net == "NULL"} {
  utl::error FLW 933 "The tree builder made no register tree for clk."
}
set root [[$root_net getFirstOutput] getInst]
set spine [list $root_net]
set net [[$root findITerm A] getNet]
lappend spine $net
while {[$net getBTerms] == {}} {
  set driver [[$net getFirstOutput] getInst]
  set net [[$driver findITerm A] getNet]
  lappend spine $net
}
lassign [$root getLocation] root_x root_y
puts [format "Clock: spine of %d nets from clk to %s at (%.1f, %.1f um)" [llength $spine] \
  [$root getName] [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]

# Give the spine double spacing
# Double width as well left non-rectangular shapes (Rect Only) where the wide
# wires met their vias on M2 to M5, which the router could not clear.
create_ndr -name esker_spine -spacing {*2}
foreach net $spine {
  assign_ndr -ndr esker_spine -net [$net getName]
}

# Time with the tree
# The constraints are read again so that the port budgets count from the mean
# arrival of the built tree.
set ::clock_tree_built 1
source $::env(ESKER_FUNC_SDC)
estimate_parasitics -placement

# Repeat the clock nets that the estimate finds slow
# A net whose slowest load the placement estimate puts over
# ESKER_CLOCK_REPAIR_TARGET ps at the slow corner, and that still has a load
# more than ESKER_TREE_REACH um from its driver, or any net with a load more
# than ESKER_TREE_SPAN um from its driver, gets one buffer halfway
# between the driver and its far loads, the loads beyond half its span; the
# near loads stay on the driver. Where the tree builder's branch points sit
# between two groups of a small tree's sinks, one net spans both groups,
# and no nearer net of the same level exists. The placement estimate put one
# such net of 91 um at 58 ps and the global route estimate at 81 ps, so a
# long net is repeated whatever its estimate. The far loads gain a buffer
# and lose half their wire, so their latency moves by a few ps, and timing
# repair below sees the result.
proc clock_repeaters {block target reach span_limit} {
  set master [[ord::get_db] findMaster $::env(ESKER_CLOCK_REPEATER)]
  set limit [ord::microns_to_dbu $reach]
  set long [ord::microns_to_dbu $span_limit]
  set repeats {}
  foreach net [sta::find_all_clk_nets] {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![is_tree_buffer [$output getInst]]} {
      continue
    }
    set worst 0.0
    foreach load [tree_loads $net] {
      set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {[llength $pin] != 1} {
        continue
      }
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
        }
      }
    }
    lassign [$output getAvgXY] found x y
    set span 0
    foreach load [tree_loads $net] {
      lassign [$load getAvgXY] found load_x load_y
      set span [expr {max($span, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$span <= $limit || ($worst <= $target && $span <= $long)} {
      continue
    }
    lappend repeats [list $net $worst $span]
  }
  set index 0
  foreach item $repeats {
    lassign $item net worst span
    set output [$net getFirstOutput]
    lassign [$output getAvgXY] found x y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load [tree_loads $net] {
      lassign [$load getAvgXY] found load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $span / 2} {
        lappend far $load
        incr sum_x $load_x
        incr sum_y $load_y
      }
    }
    set far_x [expr {$sum_x / [llength $far]}]
    set far_y [expr {$sum_y / [llength $far]}]
    set name "clkrep_$index"
    while {[$block findInst $name] ne "NULL"} {
      incr index
      set name "clkrep_$index"
    }
    set repeater [odb::dbInst_create $block $master $name]
    set repeated [odb::dbNet_create $block "clkrepnet_$index"]
    $repeated setSigType CLOCK
    foreach load $far {
      $load disconnect
      $load connect $repeated
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated
    $repeater setLocation [expr {($x + $far_x) / 2}] [expr {($y + $far_y) / 2}]
    $repeater setPlacementStatus PLACED
    puts [format "Clock: %s on %s (%.1f ps, %.1f um) for %d far loads at (%.1f, %.1f um)" $name \
      [$net getName] $worst [ord::dbu_to_microns $span] [llength $far] [ord::dbu_to_microns $far_x] \
      [ord::dbu_to_microns $far_y]]
    incr index
  }
  return [llength $repeats]
}

if {[info exists ::env(ESKER_CLOCK_REPAIR_TARGET)] && $::env(ESKER_CLOCK_REPAIR_TARGET) ne ""} {
  global_connect
  set repeated [clock_repeaters $block $::env(ESKER_CLOCK_REPAIR_TARGET) $::env(ESKER_TREE_REACH) \
    $::env(ESKER_TREE_SPAN)]
  puts "Clock: $repeated clock nets repeated"
  if {$repeated} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}
report_clock_skew -setup
report_clock_skew -hold

# Allow the HB delay cells for hold
# The platform's don't-use list bars them with every other *xp* cell, and the
# macro inputs need about 50 ps of hold each. They stay barred after this
# stage, because the later stages set the platform's list again.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# Repair setup and hold at both corners
set ::env(HOLD_SLACK_MARGIN) $::env(ESKER_HOLD_MARGIN)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing_helper
detailed_placement
check_placement -verbose

# Count the cells that repair added
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set master [$inst getMaster]
    dict incr added [$master getName]
    dict incr added_area [$master getName] [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set total 0
set total_area 0
foreach master [lsort [dict keys $added]] {
  set area [expr {[dict get $added_area $master] / 1e6}]
  puts [format "Repair: %-24s %6d cells %9.2f um2" $master [dict get $added $master] $area]
  incr total [dict get $added $master]
  set total_area [expr {$total_area + $area}]
}
puts [format "Repair: %d cells, %.2f um2 added" $total $total_area]

# Report the tree and slack at both corners
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_figures "after the clock tree"

# Judge the clock nets on the placement estimate
source [file join [file dirname [info script]] clock_estimate.tcl]
esker_clock_estimate cts placement
