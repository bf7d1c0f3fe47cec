# Bump feed points for the IR check

# The SoC's bumps are 16 um pads in two rows, at a quarter and three quarters
# of the die's height, VDD and VSS alternating every 40 um and swapped between
# the rows. Each pad is modelled by points every 2 um along the M9 straps of
# its net that lie under it.
set pad 16.0
set bump_pitch 40.0
set step 2.0

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Collect the M9 straps of each net
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    puts "Bumps: FAIL, no net $name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != "M9"} {
        continue
      }
      dict lappend straps $name [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  puts [format "Bumps: %d M9 straps on %s" [llength [dict get $straps $name]] $name]
}

# Centre the bump columns on the die
set columns [expr {int(floor($die_width / $bump_pitch))}]
set first_x [expr {($die_width - $bump_pitch * ($columns - 1)) / 2.0}]
set rows [list [expr {$die_height / 4.0}] [expr {3.0 * $die_height / 4.0}]]

set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set row 0} {$row < 2} {incr row} {
  set y [lindex $rows $row]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set found 0
    foreach strap [dict get $straps $name] {
      lassign $strap x0 x1 y0 y1
      set centre [expr {($x0 + $x1) / 2.0}]
      if {$centre < $x - $pad / 2.0 || $centre > $x + $pad / 2.0} {
        continue
      }
      set low [expr {max($y0, $y - $pad / 2.0)}]
      set high [expr {min($y1, $y + $pad / 2.0)}]
      for {set point $low} {$point <= $high + 1e-6} {set point [expr {$point + $step}]} {
        dict lappend points $name [format {["M9", %.3f, %.3f]} $centre $point]
      }
      incr found
    }
    if {$found < 2} {
      puts [format "Bumps: FAIL, the %s bump at (%.1f, %.1f) um covers %d straps" $name $x $y $found]
      exit 1
    }
    dict incr bumps $name
  }
}

# Write the TOML lines
set out [open $::env(SOURCES_FILE) w]
puts $out "# Bump feed points for the ir check"
puts $out "# Written by scripts/bump_sources.tcl from the floorplan; do not edit."
puts $out ""
puts $out "\[power\]"
foreach name {VDD VSS} {
  puts $out "sources.$name = \[[join [dict get $points $name] {, }]\]"
  puts [format "Bumps: %d %s bumps, %d feed points" [dict get $bumps $name] $name \
    [llength [dict get $points $name]]]
}
close $out
exit 0
