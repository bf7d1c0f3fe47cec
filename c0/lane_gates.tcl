# C0 lane clock gates at the fast threshold, on the routed database
#
# Each lane's clock gate is timed against registers that the tree clocks
# about 0.3 ns after it, and lane 1's enable crosses the strip between the
# context port, the level pipe and the coder. On the routed database its
# setup check is the block's worst. The flow's timing repair does not
# touch the gates, since every ICG is on the don't-use list, so the gates
# keep the regular-threshold cell that the RTL names. ICGx1 at the
# super-low threshold has a smaller setup time and the same footprint and
# pins, so the swap needs no placement or routing change; the timing ECO
# that follows times it on the sign-off parasitics.
#
# ESKER_GATE_ODB names the database, which is written in place, and
# ESKER_LANE_GATE the master.

foreach name {ESKER_GATE_ODB ESKER_LANE_GATE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "lane_gates: $name is not set"
    exit 1
  }
}
read_db $::env(ESKER_GATE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set new [$db findMaster $::env(ESKER_LANE_GATE)]
if {$new eq "NULL"} {
  puts "lane_gates: no master $::env(ESKER_LANE_GATE)"
  exit 1
}

# The shapes of a master's pins, by pin name
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort $shapes]
}

set swapped 0
foreach inst [$block getInsts] {
  if {![string match {g_lane*.u_gate.u_cell} [$inst getName]]} {
    continue
  }
  set old [$inst getMaster]
  if {![string match ICG* [$old getName]]} {
    puts "lane_gates: [$inst getName] is a [$old getName], not a clock gate"
    exit 1
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
      || [pin_shapes $old] ne [pin_shapes $new]} {
    puts "lane_gates: [$new getName] differs from [$old getName] in size or pins"
    exit 1
  }
  if {![$inst swapMaster $new]} {
    puts "lane_gates: [$inst getName] refused [$new getName]"
    exit 1
  }
  puts "lane_gates: [$inst getName] from [$old getName] to [$new getName]"
  incr swapped
}
if {$swapped != 2} {
  puts "lane_gates: found $swapped lane clock gates, not 2"
  exit 1
}
write_db $::env(ESKER_GATE_ODB)
