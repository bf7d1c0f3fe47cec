# C1 patch routing with the rest held

# Read the patched layout
# The session starts from the DEF, since the router cannot hold wires of a
# database read from .odb: every net but the patched ones becomes a special
# net with its shapes as special wires, which the router treats as fixed.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [split [string trim $::env(ADDITIONAL_LEFS)]] {
  read_lef $lef
}
read_def $::env(C1_PATCHED_DEF)
set block [ord::get_db_block]

# Read the patched nets
set patched {}
set handle [open $::env(C1_PATCHED_NETS)]
while {[gets $handle name] >= 0} {
  if {$name eq ""} {
    continue
  }
  if {[$block findNet $name] == "NULL"} {
    utl::error FLW 960 "Patched net $name is not in $::env(C1_PATCHED_DEF)."
  }
  dict set patched $name 1
}
close $handle
puts "C1 route: [dict size $patched] patched nets"

# The routing level of a wire shape's layer, or of a via's upper layer
proc shape_level {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via == "NULL"} {
      set via [$box getVia]
    }
    return [[$via getTopLayer] getRoutingLevel]
  }
  return [[$box getTechLayer] getRoutingLevel]
}
set top_level [[[ord::get_db_tech] findLayer $::env(C1_TOP_LAYER)] getRoutingLevel]

# Released nets
# A held net that an earlier round's router found shorted to a patched net,
# where the patched net reaches a pin only across the held net's wire, is
# routed again with the patch if its wiring lies wholly on the layers that
# C1 may change and it is no clock net. C1_RELEASED_NETS lists them; their
# wires are taken up here, and the routed nets that the splice takes are
# the patched and the released nets (C1_ROUTED_NETS).
set released {}
if {[info exists ::env(C1_RELEASED_NETS)] && [file exists $::env(C1_RELEASED_NETS)]} {
  set handle [open $::env(C1_RELEASED_NETS)]
  while {[gets $handle name] >= 0} {
    if {$name eq "" || [dict exists $patched $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net == "NULL"} {
      utl::error FLW 964 "Released net $name is not in $::env(C1_PATCHED_DEF)."
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set patched $name 1
    lappend released $name
  }
  close $handle
}
puts "C1 route: [llength $released] held nets released to route with the patch"
set handle [open $::env(C1_ROUTED_NETS) w]
puts $handle [join [lsort [dict keys $patched]] "\n"]
close $handle

# Hold every other routed net
# A held net that is no clock net and whose wiring lies wholly at or below
# C1_TOP_LAYER may be released in a later round.
set held 0
set shapes 0
set releasable {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set low [expr {[$net getSigType] ne "CLOCK"}]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[shape_level $box] > $top_level} {
        set low 0
      }
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  if {$low} {
    dict set releasable [$net getName] 1
  }
  incr held
}
puts "C1 route: $held nets held as $shapes special shapes"

# Bridges
# A patched net that keeps wiring above C1_TOP_LAYER from the start layout
# (eco/c1_bridge.py) reaches the pins beyond that wiring through it, and the
# router joins the net to it at its feet. For the router the kept wiring is
# held on a special net of its own with those pins, and each foot, a via
# from C1_TOP_LAYER, becomes a pin of the patched net: the via's box on that
# layer. The held copy of a foot via is its upper box alone, so that only
# the pin stands on C1_TOP_LAYER there; the router makes no via above that
# layer. The splice puts the kept wiring and the pins back.
set bridged 0
if {[info exists ::env(C1_BRIDGES)] && [file exists $::env(C1_BRIDGES)]} {
  set tech [ord::get_db_tech]
  set far [dict create]
  set feet [dict create]
  set handle [open $::env(C1_BRIDGES)]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    switch [lindex $line 0] {
      pin {
        dict lappend far [lindex $line 1] [lrange $line 2 3]
      }
      foot {
        dict lappend feet [lindex $line 1] [lrange $line 2 5]
      }
      default {
        utl::error FLW 965 "Unreadable bridge line: $line"
      }
    }
  }
  close $handle
  foreach name [dict keys $far] {
    set net [$block findNet $name]
    if {$net == "NULL" || ![dict exists $patched $name] || [$net getWire] == "NULL" || ![dict exists $feet $name]} {
      utl::error FLW 966 "Bridged net $name is not a patched net with kept wiring and feet in $::env(C1_PATCHED_DEF)."
    }
    set points [dict create]
    foreach foot [dict get $feet $name] {
      lassign $foot via_name layer_name x y
      dict set points "$via_name $x $y" $layer_name
    }
    set holder [odb::dbNet_create $block c1_hold_$name]
    set swire [odb::dbSWire_create $holder ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set via [$box getTechVia]
          if {$via == "NULL"} {
            set via [$box getVia]
          }
          set key "[$via getName] $x $y"
          if {[dict exists $points $key]} {
            set top [$via getTopLayer]
            foreach part [$via getBoxes] {
              if {[$part getTechLayer] == $top} {
                odb::dbSBox_create $swire $top [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                  [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] NONE
              }
            }
            dict set points $key done
          } else {
            odb::dbSBox_create $swire $via $x $y NONE
          }
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    odb::dbWire_destroy [$net getWire]
    foreach pin [dict get $far $name] {
      lassign $pin inst_name pin_name
      set inst [$block findInst $inst_name]
      set iterm [expr {$inst == "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
      if {$iterm == "NULL" || [$iterm getNet] != $net} {
        utl::error FLW 967 "Bridged pin $inst_name/$pin_name is not on $name."
      }
      $iterm disconnect
      $iterm connect $holder
    }
    $holder setSpecial
    set index 0
    foreach foot [dict get $feet $name] {
      lassign $foot via_name layer_name x y
      if {[dict get $points "$via_name $x $y"] ne "done"} {
        utl::error FLW 968 "No foot via $via_name at $x $y in the kept wiring of $name."
      }
      set via [$tech findVia $via_name]
      if {$via == "NULL"} {
        set via [$block findVia $via_name]
      }
      set layer [$tech findLayer $layer_name]
      set bterm [odb::dbBTerm_create $net c1_foot_${name}_$index]
      $bterm setIoType OUTPUT
      $bterm setSigType SIGNAL
      set bpin [odb::dbBPin_create $bterm]
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] == $layer} {
          odb::dbBox_create $bpin $layer [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
        }
      }
      $bpin setPlacementStatus FIRM
      incr index
    }
    puts "C1 route: $name reaches [llength [dict get $far $name]] pins through its kept wiring, joined at $index feet"
    incr bridged
  }
}
puts "C1 route: $bridged bridged nets"

# Keep-outs at the markers of earlier rounds
# The router does not apply the convex-corner spacing rule between a routed
# wire and a special wire. eco/c1_markers.tcl finds such markers in the
# finished database; each marker's box, which spans the gap between the two
# corners, becomes an obstruction on its layer, and the router keeps the
# patched wires a spacing away from it. A box grown by the rule's spacing
# (20 nm) closed the pin access of one patched net.
set keepouts 0
if {[info exists ::env(C1_ROUTE_BLOCKS)] && [file exists $::env(C1_ROUTE_BLOCKS)]} {
  set tech [ord::get_db_tech]
  set handle [open $::env(C1_ROUTE_BLOCKS)]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer == "NULL" || ![string is integer -strict $y2]} {
      utl::error FLW 962 "Unreadable keep-out line: $line"
    }
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    incr keepouts
  }
  close $handle
}
puts "C1 route: $keepouts keep-outs from earlier rounds"

# Route the patched nets below the held layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(C1_TOP_LAYER)
global_route -verbose
detailed_route -output_drc $::env(C1_ROUTE_DRC) -verbose 1

# Count the router's markers
# A short between a patched net and a held net that may be released
# releases that net for the next round. A marker between a patched net and
# the keep-outs alone is no fault of the layout, since the keep-outs are no
# metal: the finished database's check (eco/c1_markers.tcl) judges that
# place again without them. Any other marker in the router's own session
# that touches a patched net becomes a keep-out for the next round, as a
# marker that eco/c1_markers.tcl finds in the finished database does; the
# round then fails. Markers that touch no patched net are left to that
# check and to sign-off.
set handle [open $::env(C1_ROUTE_DRC)]
set text [read $handle]
close $handle
set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
set markers [llength [regexp -all -inline {violation type:} $text]]
set found [regexp -all -inline $pattern $text]
if {[llength $found] / 8 != $markers} {
  utl::error FLW 963 "Read [expr {[llength $found] / 8}] of $markers markers in $::env(C1_ROUTE_DRC)."
}
puts "C1 route: $markers router markers"
if {$markers > 0} {
  set micron [$block getDbUnitsPerMicron]
  set touching 0
  set releases 0
  set against_keepouts 0
  set out [open $::env(C1_ROUTE_BLOCKS) a]
  set release [open $::env(C1_RELEASED_NETS) a]
  foreach {all kind sources x1 y1 x2 y2 layer} $found {
    set names [lmap source $sources { string map {\\ {}} [regsub {^net:} $source {}] }]
    set mine 0
    foreach name $names {
      if {[dict exists $patched $name]} {
        incr mine
      }
    }
    puts "C1 route: $kind on $layer at $x1 $y1 um, [join $names { and }]"
    if {$mine == 0} {
      continue
    }
    set others {}
    foreach name $names {
      if {![dict exists $patched $name]} {
        lappend others $name
      }
    }
    if {[llength $others] > 0 && [llength [lsearch -all -inline -exact -not $others "obstruction:"]] == 0} {
      puts "C1 route: against the keep-outs alone, judged again in the finished database"
      incr against_keepouts
      continue
    }
    incr touching
    if {$kind eq "Short" && [llength $others] == 1 && [dict exists $releasable [lindex $others 0]]} {
      puts $release [lindex $others 0]
      puts "C1 route: [lindex $others 0] released for the next round"
      incr releases
      continue
    }
    # A marker against a macro keeps the patch off that whole edge of the
    # macro on the marker's layer: a strip C1_MACRO_STRIP um (0.1 unless
    # given) wide outside the edge nearest the marker. The router met the
    # M2 spacing of lane 1's coefficient macro at its east edge again after
    # each keep-out of the marker's box alone, 0.117 um further along the
    # edge each round. No cell pin lies in the strip, since every macro has
    # a halo of at least 2 um.
    set macro ""
    foreach name $others {
      if {[regexp {^inst:(.+)$} $name all inst_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
          set macro $inst
        }
      }
    }
    set box [list [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
      [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]]
    if {$macro ne ""} {
      set strip_um [expr {[info exists ::env(C1_MACRO_STRIP)] ? $::env(C1_MACRO_STRIP) : 0.1}]
      set strip [expr {round($strip_um * $micron)}]
      set edge [$macro getBBox]
      lassign $box bx1 by1 bx2 by2
      set mx [expr {($bx1 + $bx2) / 2}]
      set my [expr {($by1 + $by2) / 2}]
      set gaps [list \
        [list [expr {abs($mx - [$edge xMin])}] [list [expr {[$edge xMin] - $strip}] [$edge yMin] [$edge xMin] [$edge yMax]]] \
        [list [expr {abs($mx - [$edge xMax])}] [list [$edge xMax] [$edge yMin] [expr {[$edge xMax] + $strip}] [$edge yMax]]] \
        [list [expr {abs($my - [$edge yMin])}] [list [$edge xMin] [expr {[$edge yMin] - $strip}] [$edge xMax] [$edge yMin]]] \
        [list [expr {abs($my - [$edge yMax])}] [list [$edge xMin] [$edge yMax] [$edge xMax] [expr {[$edge yMax] + $strip}]]]]
      set box [lindex [lsort -integer -index 0 $gaps] 0 1]
      puts "C1 route: keep-out along the edge of [$macro getName] on $layer: $box"
    }
    puts $out "$layer [join $box { }]"
  }
  close $out
  close $release
  if {$touching > 0} {
    utl::error FLW 961 "The patched nets route with $markers markers, $touching of them keep-outs or releases for the next round ($releases releases)."
  }
  puts "C1 route: $markers router markers, none on a patched net but against the keep-outs ($against_keepouts)"
}
write_def $::env(C1_ROUTED_DEF)
