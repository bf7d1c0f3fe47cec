# Clock tree completion and timing repair

set block [ord::get_db_block]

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

# Give each macro a clock buffer beside the leaf of its nearest register
# A macro's clock pins load 25 fF each, so two banks on one leaf would slow
# its edges far past the clock slew limit. The buffer is fed from the net
# above that leaf, so the macro is clocked about when the leaf's registers
# are. The leaf comes from the tree of the net the pin was on, so a macro
# behind a lane clock gate stays behind it.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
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
