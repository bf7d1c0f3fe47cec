# C0 timing ECO: a repeater at the middle of a long routed clock net
#
# Sourced by c0/eco_pre.tcl, inside flow/eco.tcl's incremental global
# route and before any parasitics are estimated or read. On C0's final
# database of the repaired RTL, the upper ring_clk net
# clknet_3_7__leaf_ring_clk runs from its BUFx12 at x 211.6 um, between
# lane 1's CDF banks 2 and 3, to two leaf buffers east of bank 6 at x 285 um.
# The banks stand in its way on every routing layer, so its route climbs
# over them to y 44 um and back: 116.1 um of wire, against 78 um between
# the pins, and the leaf buffers' inputs reached 85.8 ps of transition at SS
# against the limit of 80 ps, with 38.7 ps at the driver. The wire, not the
# driver, makes the slew, so a stronger driver does not help.
#
# For each net named in ESKER_CLOCK_SPLIT_NETS, the script walks the net's
# routed wire from the driver pin, finds the point halfway along the path to
# the farthest load, and puts a repeater of the driver's master there
# (clkbuf_split_N). The loads farther along the wire than that point are
# driven by the repeater; the others, a dummy load beside the driver among
# them, stay with the driver. Both nets get new names (NAME_near and
# NAME_far), so that the sign-off parasitics read after this script hold
# nothing for them and the timer uses the global router's estimate; the
# net's wire is taken up, and the detailed placement of flow/eco.tcl puts
# the repeater on a legal site, since it is a new cell. The new net takes a
# copy of the old net's global route guides: the global router loads its
# routes from the database's guides only when every routed net has some,
# and without them the estimate stopped with EST-0005. The incremental
# global route routes both nets again, since their pins changed after it
# started.

set split_nets {}
if {[info exists ::env(ESKER_CLOCK_SPLIT_NETS)]} {
  set split_nets $::env(ESKER_CLOCK_SPLIT_NETS)
}

# The routed wire as a graph of points; a via joins two layers at one point
proc split_wire_graph {wire} {
  set edges [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set previous ""
      continue
    }
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $previous ne $point} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict lappend edges $previous [list $point $length]
        dict lappend edges $point [list $previous $length]
      } elseif {![dict exists $edges $point]} {
        dict set edges $point {}
      }
      set previous $point
    }
  }
  return $edges
}

proc split_nearest_point {edges iterm} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach point [dict keys $edges] {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Shortest path lengths along the wire from one point (the graph is small)
proc split_paths {edges source} {
  set distance [dict create $source 0]
  set previous [dict create]
  set open [list $source]
  while {[llength $open]} {
    set current [lindex $open 0]
    foreach point $open {
      if {[dict get $distance $point] < [dict get $distance $current]} {
        set current $point
      }
    }
    set open [lsearch -all -inline -exact -not $open $current]
    foreach edge [dict get $edges $current] {
      lassign $edge next length
      set through [expr {[dict get $distance $current] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set previous $next $current
        lappend open $next
      }
    }
  }
  return [list $distance $previous]
}

set split_index 0
foreach net_name $split_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 960 "ECO: no net $net_name to split."
  }
  set driver [$net getFirstOutput]
  set wire [$net getWire]
  if {$driver eq "NULL" || $wire eq "NULL" || [$net getSigType] ne "CLOCK"} {
    utl::error FLW 961 "ECO: $net_name is not a routed clock net with a driver."
  }
  set edges [split_wire_graph $wire]
  lassign [split_paths $edges [split_nearest_point $edges $driver]] distance previous
  set loads {}
  set farthest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set point [split_nearest_point $edges $iterm]
    if {![dict exists $distance $point]} {
      utl::error FLW 962 "ECO: the wire of $net_name does not reach [[$iterm getInst] getName]."
    }
    lappend loads [list $iterm [dict get $distance $point]]
    if {$farthest eq "" || [dict get $distance $point] > [dict get $distance $farthest]} {
      set farthest $point
    }
  }
  set total [dict get $distance $farthest]
  set half [expr {$total / 2.0}]

  # Walk back from the farthest load to the point halfway along
  set point $farthest
  while {[dict get $distance [dict get $previous $point]] > $half} {
    set point [dict get $previous $point]
  }
  set before [dict get $previous $point]
  set fraction [expr {($half - [dict get $distance $before]) / double([dict get $distance $point] - [dict get $distance $before])}]
  set x [expr {round([lindex $before 0] + $fraction * ([lindex $point 0] - [lindex $before 0]))}]
  set y [expr {round([lindex $before 1] + $fraction * ([lindex $point 1] - [lindex $before 1]))}]

  # The repeater and the two nets
  set master [[$driver getInst] getMaster]
  set repeater [odb::dbInst_create $block $master "clkbuf_split_$split_index"]
  set far_net [odb::dbNet_create $block "${net_name}_far"]
  $far_net setSigType CLOCK
  foreach guide [$net getGuides] {
    odb::dbGuide_create $far_net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
  }
  odb::dbWire_destroy $wire
  $net rename "${net_name}_near"
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $far_net
  set moved {}
  foreach load $loads {
    lassign $load iterm along
    if {$along > $half} {
      $iterm disconnect
      $iterm connect $far_net
      lappend moved [[$iterm getInst] getName]
    }
  }
  $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $repeater setPlacementStatus PLACED
  puts [format "ECO: %s split by %s (%s) at %.1f, %.1f um, %.1f um along its %.1f um path; %s on %s_far" \
    $net_name [$repeater getName] [$master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [expr {round($half)}]] [ord::dbu_to_microns $total] [join $moved ", "] $net_name]
  incr split_index
}
puts "ECO: $split_index clock nets split by a repeater"
