# List the nets of one clock tree with their driver, loads and spans
# Usage: SPAN_ODB=DB.odb SPAN_MATCH='*ring_clk*' openroad -exit -no_init -threads 1 scripts/clock_net_spans.tcl
# For each net whose name matches: the driving cell and its place, the number
# of loads, the box of the loads and the load farthest from the driver
# (Manhattan distance, um).
if {![info exists ::env(SPAN_ODB)] || ![file exists $::env(SPAN_ODB)]} {
  puts "clock_net_spans: no database in SPAN_ODB"
  exit 1
}
read_db $::env(SPAN_ODB)
set match [expr {[info exists ::env(SPAN_MATCH)] ? $::env(SPAN_MATCH) : "*ring_clk*"}]
set block [ord::get_db_block]
proc um {v} { return [format %.1f [ord::dbu_to_microns $v]] }
set listed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match $match $name]} { continue }
  set driver "port"
  set dx 0
  set dy 0
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found dx dy
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver "[$inst getName] [[$inst getMaster] getName]"
      set dx $x
      set dy $y
    } else {
      lappend loads [list "[$inst getName] [[$inst getMaster] getName]" $x $y]
    }
  }
  if {[llength $loads] == 0} { continue }
  set far ""
  set reach -1
  set xs {}
  set ys {}
  foreach load $loads {
    lassign $load what x y
    lappend xs $x
    lappend ys $y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $reach} {
      set reach $distance
      set far $what
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  puts [format "%s: driver %s at (%s, %s); %d loads in x %s to %s, y %s to %s; farthest %s um, %s" \
    $name $driver [um $dx] [um $dy] [llength $loads] [um [lindex $xs 0]] [um [lindex $xs end]] \
    [um [lindex $ys 0]] [um [lindex $ys end]] [um $reach] $far]
  incr listed
}
puts "clock_net_spans: $listed nets matching $match"
if {$listed == 0} { exit 1 }
