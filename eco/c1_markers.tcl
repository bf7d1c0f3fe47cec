# Router markers around C1's patched nets
#
# The router holds the other nets as special wires while it routes the patch,
# and it does not apply the convex-corner spacing rule between a routed wire
# and a special wire. This step reads the finished database, in which every
# net is a regular net again, runs the router's own rule checker over the
# area of the patched nets and writes each marker that touches a patched net
# as a keep-out (layer and box in database units) for the next routing round.
# Any marker here fails the step; the make recipe then routes again.

read_db $::env(C1_CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the patched nets
set patched {}
set handle [open $::env(C1_PATCHED_NETS)]
while {[gets $handle name] >= 0} {
  if {$name ne ""} {
    dict set patched $name 1
  }
}
close $handle

# The area of the patched wiring, grown by a micron
set margin [expr {[$block getDbUnitsPerMicron]}]
set area {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach name [dict keys $patched] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    utl::error FLW 970 "Patched net $name is not in $::env(C1_CHECK_ODB)."
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set box {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set rect [$shape cget -shape]
      set edges [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {$box eq ""} {
        set box $edges
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] \
          [expr {min([lindex $box 1], [lindex $edges 1])}] \
          [expr {max([lindex $box 2], [lindex $edges 2])}] \
          [expr {max([lindex $box 3], [lindex $edges 3])}]]
      }
    }
  }
  if {$box eq ""} {
    continue
  }
  set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
    [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
  if {$area eq ""} {
    set area $box
  } else {
    set area [list [expr {min([lindex $area 0], [lindex $box 0])}] \
      [expr {min([lindex $area 1], [lindex $box 1])}] \
      [expr {max([lindex $area 2], [lindex $box 2])}] \
      [expr {max([lindex $area 3], [lindex $box 3])}]]
  }
}
if {$area eq ""} {
  utl::error FLW 971 "No patched net has wiring in $::env(C1_CHECK_ODB)."
}
puts "C1 markers: checking [join $area { }] (database units)"

# The router's rule checker over that area, twice
# The checker splits the area into windows on the gcell grid and reports
# false markers along the windows' edges. Two grids of different pitch put
# those edges in different places; a marker counts when both passes report it.
proc check_pass {block area pitch name report} {
  set die [$block getDieArea]
  set step [expr {int($pitch * [$block getDbUnitsPerMicron])}]
  if {[$block getGCellGrid] == "NULL"} {
    odb::dbGCellGrid_create $block
  }
  set grid [$block getGCellGrid]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  drt::check_drc -box $area -output_file $report -marker_name $name
  set found {}
  set handle [open $report]
  set text [read $handle]
  close $handle
  set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {all kind sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    dict set found [list $kind $layer $x1 $y1 $x2 $y2] $sources
  }
  set count [llength [regexp -all -inline {violation type:} $text]]
  set parsed [expr {[llength [regexp -all -inline $pattern $text]] / 8}]
  if {$parsed != $count} {
    utl::error FLW 973 "Read $parsed of $count markers in $report."
  }
  puts "C1 markers: $count markers at a gcell pitch of $pitch um"
  return $found
}
set first [check_pass $block $area 1.857 c1_check_a $::env(C1_CHECK_RPT).a]
set second [check_pass $block $area 2.429 c1_check_b $::env(C1_CHECK_RPT).b]

# A held net that may be routed with the patch: no clock net, with its
# wiring wholly at or below C1_TOP_LAYER
proc releasable {net} {
  if {$net == "NULL" || [$net getSigType] eq "CLOCK"} {
    return 0
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return 0
  }
  set top [[[ord::get_db_tech] findLayer $::env(C1_TOP_LAYER)] getRoutingLevel]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getVia]
        }
        set level [[$via getTopLayer] getRoutingLevel]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$level > $top} {
        return 0
      }
    }
  }
  return 1
}

# Releases and keep-outs for the markers that touch a patched net
# The router applies the convex-corner rule between two routed wires, but
# not between a routed and a held one. A released net is routed again with
# the patch and moves, so releasing at every such marker moved the markers
# on to the released nets' neighbours, round after round. A convex-corner
# marker between a patched net and one held net therefore becomes a
# keep-out the first time that pair is seen (C1_MARKER_PAIRS lists the
# pairs seen); when the same pair comes back in a later round, the held
# net is released, if it may be, and the next round routes it with the
# patch (C1_RELEASED_NETS). A marker of another kind between a patched net
# and one held net that may be released releases that net at once; any
# other marker on a patched net becomes a keep-out.
set seen {}
if {[file exists $::env(C1_MARKER_PAIRS)]} {
  set handle [open $::env(C1_MARKER_PAIRS)]
  while {[gets $handle line] >= 0} {
    if {$line ne ""} {
      dict set seen $line 1
    }
  }
  close $handle
}
set new {}
set total 0
set touching 0
set out [open $::env(C1_CHECK_BLOCKS) a]
set release [open $::env(C1_RELEASED_NETS) a]
set pairs [open $::env(C1_MARKER_PAIRS) a]
set micron [$block getDbUnitsPerMicron]
dict for {key sources} $first {
  if {![dict exists $second $key]} {
    continue
  }
  incr total
  lassign $key kind layer x1 y1 x2 y2
  set names [lmap source $sources { string map {\\ {}} [regsub {^net:} $source {}] }]
  set mine 0
  foreach name $names {
    if {[dict exists $patched $name]} {
      incr mine
    }
  }
  puts "C1 markers: $kind on $layer at $x1 $y1 um, [join $names { and }]"
  if {$mine > 0} {
    incr touching
    set others {}
    foreach name $names {
      if {![dict exists $patched $name]} {
        lappend others $name
      }
    }
    if {[llength $others] == 1 && [releasable [$block findNet [lindex $others 0]]]} {
      set pair [join [lsort $names] { }]
      if {$kind ne "Corner Spacing" || [dict exists $seen $pair]} {
        puts $release [lindex $others 0]
        puts "C1 markers: [lindex $others 0] released for the next round"
        continue
      }
      if {![dict exists $new $pair]} {
        puts $pairs $pair
        dict set new $pair 1
      }
      puts "C1 markers: first marker of $pair, kept out in the next round"
    }
    puts $out "$layer [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]\
      [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]"
  }
}
close $out
close $release
close $pairs
puts "C1 markers: $total markers in both passes, $touching on patched nets"
if {$touching > 0} {
  utl::error FLW 974 "$touching router markers on patched nets."
}
