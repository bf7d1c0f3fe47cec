# C1 patch on C0's final database

# Read the patch and the database
# The patch (eco/c1_patch.tcl) names the signals of C0 that it reads, the
# gates and registers that it builds from spares, the pins that it moves
# onto its nets and the revision bits that change their straps.
source $::env(C1_PATCH)
read_db $::env(C1_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The start layout as DEF, whose wiring eco/c1_bridge.py reads
if {[info exists ::env(C1_START_DEF)]} {
  write_def $::env(C1_START_DEF)
}

# Find an instance pin, or stop
proc find_pin {inst_name pin_name {masters *}} {
  set inst [$::block findInst $inst_name]
  if {$inst == "NULL"} {
    utl::error FLW 970 "C1 patch: no instance $inst_name."
  }
  if {![string match $masters [[$inst getMaster] getName]]} {
    utl::error FLW 971 "C1 patch: $inst_name is a [[$inst getMaster] getName], not $masters."
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm == "NULL"} {
    utl::error FLW 972 "C1 patch: $inst_name has no pin $pin_name."
  }
  return $iterm
}

# Record a net whose pins change
set patched_nets [dict create]
proc touch {net} {
  if {$net != "NULL"} {
    dict set ::patched_nets [$net getName] $net
  }
}

# Move a pin, lifting dont_touch from its nets while they change
# The spares and their tie nets are dont_touch, which also forbids edits
# by hand, so the flag is set again once the patch is wired.
set held_flags {}
proc release {object} {
  if {$object != "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch false
    lappend ::held_flags $object
  }
}

proc move_pin {iterm net} {
  release [$iterm getInst]
  release [$iterm getNet]
  release $net
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 973 "C1 patch: [$inst getName] has no output."
}

# Resolve the sources
# Each source is the net on a driver pin of C0. The loads of every source
# that a move empties are taken now, before the patch adds its own. A scan
# input and the register's own hold loop stay, so that the register keeps
# and shifts its own value.
set source_nets [dict create]
set source_points [dict create]
foreach {name pin} $sources {
  lassign $pin inst_name pin_name masters
  if {$inst_name eq "net"} {
    set net [$block findNet $pin_name]
    if {$net == "NULL"} {
      utl::error FLW 983 "C1 patch: no net $pin_name for source $name."
    }
    set iterm [$net getFirstOutput]
    if {$iterm == "NULL"} {
      utl::error FLW 984 "C1 patch: net $pin_name has no driver."
    }
  } else {
    set iterm [find_pin $inst_name $pin_name $masters]
  }
  if {[$iterm getNet] == "NULL"} {
    utl::error FLW 974 "C1 patch: source $name ([[$iterm getInst] getName]/[[$iterm getMTerm] getName]) has no net."
  }
  dict set source_nets $name [$iterm getNet]
  dict set source_points $name [pin_point $iterm]
}
# Collect the gates that feed a register's D within a few levels
# A register with an enable holds its value through a loop from its output
# back to its D, and that loop must keep reading the register itself.
proc hold_loop {register} {
  set cone [dict create]
  set nets [list [[$register findITerm D] getNet]]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $nets {
      if {$net == "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver == "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set cone [$inst getName] 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return $cone
}

set moved_pins [dict create]
foreach {what target} $moves {
  lassign $what kind first second
  switch $kind {
    loads {
      set net [dict get $source_nets $first]
      set register [[$net getFirstOutput] getInst]
      set loop [hold_loop $register]
      set pins {}
      set nets [list $net]
      while {$nets != {}} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
          }
          set inst [$iterm getInst]
          if {![dict exists $loop [$inst getName]]} {
            lappend pins $iterm
            continue
          }

          # Follow a repeater that also feeds the hold loop to its readers
          if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend nets [[output_pin $inst] getNet]
            puts "C1 patch: $first passes [$inst getName], shared with [$register getName]'s hold loop"
          } else {
            puts "C1 patch: [$inst getName]/[[$iterm getMTerm] getName] stays on $first, in [$register getName]'s hold loop"
          }
        }
      }
      if {$pins == {}} {
        utl::error FLW 975 "C1 patch: source $first has no loads to move."
      }
    }
    pin {
      set pins [list [find_pin $first $second]]
    }
    default {
      utl::error FLW 976 "C1 patch: unknown move $kind."
    }
  }
  dict lappend moved_pins $target {*}$pins
}

# Collect the spares by master
set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
puts "C1 patch: [llength [concat {*}[dict values $spares]]] spare cells of [dict size $spares] masters"

# Take the nearest free spare of a master to a point
proc take_spare {master x y} {
  if {![dict exists $::spares $master]} {
    utl::error FLW 977 "C1 patch: no spare $master."
  }
  set best {}
  set best_distance {}
  set index 0
  foreach inst [dict get $::spares $master] {
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best eq ""} {
    utl::error FLW 978 "C1 patch: every spare $master is taken."
  }
  set inst [lindex [dict get $::spares $master] $best]
  dict set ::spares $master [lreplace [dict get $::spares $master] $best $best]
  return $inst
}

# Place a new cell's point at the mean of what it connects
proc target_point {inputs output_name} {
  set points {}
  foreach source $inputs {
    if {[dict exists $::source_points $source]} {
      lappend points [dict get $::source_points $source]
    } elseif {[dict exists $::cell_points $source]} {
      lappend points [dict get $::cell_points $source]
    }
  }
  if {[dict exists $::moved_pins $output_name]} {
    foreach iterm [dict get $::moved_pins $output_name] {
      lappend points [pin_point $iterm]
    }
  }
  foreach {name gate} $::gates {
    if {$output_name in [dict values [lindex $gate 1]] && [dict exists $::cell_points $name]} {
      lappend points [dict get $::cell_points $name]
    }
  }
  if {$points == {}} {
    utl::error FLW 979 "C1 patch: nothing places $output_name."
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Take the point of a source or of a cell already placed
proc near_point {name} {
  if {[lindex $name 0] eq "between"} {
    lassign $name - from to fraction
    lassign [near_point $from] x0 y0
    lassign [near_point $to] x1 y1
    return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
  }
  if {[dict exists $::source_points $name]} {
    return [dict get $::source_points $name]
  }
  if {[dict exists $::cell_points $name]} {
    return [dict get $::cell_points $name]
  }
  utl::error FLW 985 "C1 patch: $name is not placed before the cells near it."
}

# Choose a spare for each new cell
# Registers first, each near the source that its entry names, then gates in
# their order in the patch, each near the source or cell that its entry
# names, or else at the mean of the points that it connects that are
# already known.
set cell_points [dict create]
set cell_insts [dict create]
set signal_nets $source_nets
foreach {name register} $registers {
  lassign $register register_name data near
  lassign [near_point $near] x y
  set inst [take_spare SDFHx1_ASAP7_75t_R $x $y]
  dict set cell_insts $name $inst
  dict set cell_points ${name}_n [$inst getLocation]
  dict set signal_nets ${name}_n [[output_pin $inst] getNet]
}
foreach {name gate} $gates {
  lassign $gate master pins near
  if {$near ne ""} {
    lassign [near_point $near] x y
  } else {
    lassign [target_point [dict values $pins] $name] x y
  }
  set inst [take_spare $master $x $y]
  dict set cell_insts $name $inst
  dict set cell_points $name [$inst getLocation]
  set net [odb::dbNet_create $block c1_$name]
  dict set signal_nets $name $net
}

# Wire the registers
# A spare flop keeps its clock, scan enable and its place in the chain, so
# its output net, which feeds the next scan input, gains the patch's loads.
foreach {name register} $registers {
  lassign $register register_name data near
  set inst [dict get $cell_insts $name]
  set spare_name [$inst getName]
  move_pin [$inst findITerm D] [dict get $signal_nets $data]
  touch [[output_pin $inst] getNet]
  release $inst
  $inst rename $register_name
  puts "C1 patch: register $register_name on $spare_name"
}

# Wire the gates
foreach {name gate} $gates {
  lassign $gate master pins near
  set inst [dict get $cell_insts $name]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
      if {$output != "NULL"} {
        utl::error FLW 980 "C1 patch: spare [$inst getName] already drives [$output getName]."
      }
      release $inst
      $iterm connect [dict get $signal_nets $name]
      touch [dict get $signal_nets $name]
    } elseif {[$iterm isInputSignal]} {
      if {![dict exists $pins $pin_name]} {
        utl::error FLW 981 "C1 patch: $name leaves input $pin_name of [$inst getName] tied."
      }
      move_pin $iterm [dict get $signal_nets [dict get $pins $pin_name]]
    }
  }
  puts "C1 patch: $name $master on [$inst getName]"
}

# Move the cut pins onto the patch's nets
foreach {target pins} $moved_pins {
  foreach iterm $pins {
    move_pin $iterm [dict get $signal_nets $target]
  }
  puts "C1 patch: [llength $pins] pins onto $target"
}

# Change the revision straps
foreach {bit value} $straps {
  set high [find_pin "u_regs.u_revision\\\[$bit\\\].u_bit.u_high" H TIEHI*]
  set low [find_pin "u_regs.u_revision\\\[$bit\\\].u_bit.u_low" L TIELO*]
  set from [expr {$value ? $low : $high}]
  set to [expr {$value ? $high : $low}]
  set net [$from getNet]
  if {$net == "NULL" || [llength [$net getITerms]] < 2} {
    utl::error FLW 982 "C1 patch: revision bit $bit is not strapped to [[$from getInst] getName]."
  }
  foreach object [list $net [$from getInst] [$to getInst] [$to getNet]] {
    release $object
  }
  touch $net
  $from disconnect
  if {[$to getNet] != "NULL"} {
    touch [$to getNet]
    $to disconnect
  }
  $to connect $net
  puts "C1 patch: revision bit $bit strapped to [[$to getInst] getName]"
}

# Set dont_touch again where it was lifted
foreach object $held_flags {
  if {[$object isValid]} {
    $object setDoNotTouch true
  }
}

# The pins of every patched net, for eco/c1_bridge.py
# With the routing layers' levels, the vias' layers and each pin's box and
# net after the patch, the bridge step finds the wiring above the layers
# that C1 may change that a moved pin still needs.
if {[info exists ::env(C1_PINS)]} {
  set handle [open $::env(C1_PINS) w]
  puts $handle "units [$block getDefUnits]"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $handle "layer [$layer getName] [$layer getRoutingLevel]"
    }
  }
  foreach via [concat [[ord::get_db_tech] getVias] [$block getVias]] {
    puts $handle "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
  }
  foreach {name net} $patched_nets {
    if {[$block findNet $name] == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] != "NULL"} {
            lappend layers [[$shape getTechLayer] getName]
          }
        }
      }
      puts $handle [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}[lsort -unique $layers]]
    }
  }
  close $handle
}

# Take up the wires of every patched net
set names {}
foreach {name net} $patched_nets {
  if {[$block findNet $name] == "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend names $name
}
foreach name [dict keys $patched_nets] {
  set net [$block findNet $name]
  if {$net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    set names [lsearch -all -inline -not -exact $names $name]
  }
}
set handle [open $::env(C1_PATCHED_NETS) w]
puts $handle [join [lsort $names] \n]
close $handle
puts "C1 patch: [llength $names] nets to route"
write_def $::env(C1_PATCHED_DEF)
