# C0 clock tree completion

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

# Place of each tree buffer in its tree: the net at the tree's root and the
# number of tree buffers from that root down to the buffer
set ::tree_places [dict create]
proc tree_place {inst} {
  set name [$inst getName]
  if {[dict exists $::tree_places $name]} {
    return [dict get $::tree_places $name]
  }
  set net [[$inst findITerm A] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
    lassign [tree_place [$driver getInst]] root depth
    set place [list $root [expr {$depth + 1}]]
  } else {
    set place [list [expr {$net eq "NULL" ? "" : [$net getName]}] 1]
  }
  dict set ::tree_places $name $place
  return $place
}

# Leaf buffers: tree buffers that drive registers, by their place in a tree
proc leaf_buffers {block} {
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        dict lappend leaves [tree_place [$driver getInst]] [$driver getInst]
        break
      }
    }
  }
  return $leaves
}

proc pin_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Hang far registers on a nearer leaf of the same tree and level
# The tree builder's clusters can take in a register far from the rest: a
# context-port leaf reached two write-data registers 85 um east of its
# buffer, and their clocks reached 68.6 ps of transition at TT after routing,
# against a limit of 60. Such a register moves to the nearest leaf buffer at
# the same level of the same tree, which is clocked about when its own leaf
# is, if that buffer is within half the distance.
set rehome_limit [ord::microns_to_dbu 50.0]
set leaves [leaf_buffers $block]
set rehomed 0
dict for {place buffers} $leaves {
  foreach buffer $buffers {
    set output [$buffer findITerm Y]
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} {
        continue
      }
      set distance [pin_distance $output $iterm]
      if {$distance <= $rehome_limit} {
        continue
      }
      set best ""
      set best_distance 0
      foreach other $buffers {
        if {$other eq $buffer} {
          continue
        }
        set other_distance [pin_distance [$other findITerm Y] $iterm]
        if {$best eq "" || $other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq "" || $best_distance > $rehome_limit / 2} {
        puts [format "Clock: %s stays %.1f um from its leaf %s" [[$iterm getInst] getName] \
          [ord::dbu_to_microns $distance] [$buffer getName]]
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr rehomed
      puts [format "Clock: %s moved from %s, %.1f um away, to %s, %.1f um away" [[$iterm getInst] getName] \
        [$buffer getName] [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
    }
  }
}
puts "Clock: $rehomed registers moved to a nearer leaf"

# Hang each macro clock gate on the register tree at its macro's pin
# Each gate and a buffer after it take the place of A0's macro clock buffer.
# The gate is fed from the net above a leaf of the tree it was on, at the
# level of the nearest register's leaf, and both are placed just outside the
# macro's pin edge. The low-threshold ICGx1 and BUFx12f drive the pin's 25 fF
# about 4 ps later at SS and 0.2 ps later at FF than A0's BUFx12 drives both
# pins of a register file, so that each macro is clocked about when A0's was.
# An ICGx1 alone would slow the pin to about 270 ps of transition at SS.
# The leaf whose buffer is nearest the pin is taken, and a net above a leaf
# feeds at most four gates (two macros): fed from the nearest register's
# leaf alone, the six upper banks of lane 0 put twelve gates on one net, and
# their clock pins reached 103 ps of transition at SS after routing.
set gate_master [[ord::get_db] findMaster $::env(ESKER_MACRO_GATE)]
set buffer_master [[ord::get_db] findMaster $::env(ESKER_MACRO_CLOCK_BUFFER)]
if {$gate_master eq "NULL" || $buffer_master eq "NULL"} {
  utl::error FLW 987 "No master $::env(ESKER_MACRO_GATE) or $::env(ESKER_MACRO_CLOCK_BUFFER) for the macro clocks."
}
set gates_per_feed 4
set gap [ord::microns_to_dbu 3.0]
set sinks_by_net [dict create]
set gates_on_feed [dict create]
set ::macro_neighbours {}
set index 0
foreach entry $::macro_gates {
  lassign $entry gate_name macro_name pin_name source_name
  set gate [$block findInst $gate_name]
  set macro [$block findInst $macro_name]
  set iterm [$macro findITerm $pin_name]

  # Find the nearest register on the same tree
  if {![dict exists $sinks_by_net $source_name]} {
    dict set sinks_by_net $source_name [tree_sinks [$block findNet $source_name]]
  }
  set sinks [dict get $sinks_by_net $source_name]
  if {![llength $sinks]} {
    utl::error FLW 988 "Clock net $source_name reaches no register after the tree."
  }
  set best ""
  set best_distance 0
  foreach sink $sinks {
    set distance [pin_distance $iterm $sink]
    if {$best == "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  lassign [$iterm getAvgXY] found x y

  # Take the nearest leaf at that leaf's level whose feed has room
  set leaf_driver [[[$best getNet] getFirstOutput] getInst]
  set feed [$best getNet]
  if {[is_tree_buffer $leaf_driver]} {
    set candidates {}
    foreach buffer [dict get $leaves [tree_place $leaf_driver]] {
      lappend candidates [list [pin_distance [$buffer findITerm Y] $iterm] $buffer]
    }
    set feed ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      set above [[[lindex $candidate 1] findITerm A] getNet]
      set count [expr {[dict exists $gates_on_feed [$above getName]] ? [dict get $gates_on_feed [$above getName]] : 0}]
      if {$count < $gates_per_feed} {
        set feed $above
        break
      }
    }
    if {$feed eq ""} {
      utl::error FLW 993 "No net above a leaf has room for the gate of $macro_name/$pin_name."
    }
  }
  dict incr gates_on_feed [$feed getName]

  # Put the buffer between the gate and the pin, and feed the gate
  set gated [$iterm getNet]
  $gated setSigType CLOCK
  $gate swapMaster $gate_master
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  [$gate findITerm CLK] connect $feed

  # Place both outside the pin edge, the buffer nearer the pin
  set box [$macro getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
    set gate_x [expr {$buffer_x - [$gate_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $gap}]
    set gate_x [expr {$buffer_x + [$buffer_master getWidth]}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  $gate setLocation $gate_x $y
  $gate setPlacementStatus PLACED
  lappend ::macro_neighbours [list "$macro_name/$pin_name" "[[$best getInst] getName]/[[$best getMTerm] getName]"]
  puts [format "Clock: %s/%s on %s and clkbuf_macro_%d, fed from %s, %.1f um from %s" $macro_name $pin_name \
    $gate_name $index [$feed getName] [ord::dbu_to_microns $best_distance] [[$best getInst] getName]]
  incr index
}

# Give far spare flops a clock buffer of their own
# The register tree has no leaves among the CDF banks, whose registers are
# all behind the lane gates, and the tree builder put the spare flops of
# three gaps between banks on one leaf, whose route went round the banks and
# reached 108 ps at SS after global routing. The flops of an island more
# than 20 um from their leaf buffer get a buffer beside the island, fed from
# the net above that leaf, so that they are clocked about when the leaf is.
# A leaf left without loads goes with its buffer.
set spare_reach [ord::microns_to_dbu 20.0]
set spare_master [[ord::get_db] findMaster $::env(ESKER_CLOCK_REPEATER)]
set far_islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> island] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_tree_buffer [$driver getInst]] && [pin_distance $driver $clock_pin] > $spare_reach} {
    dict lappend far_islands $island $clock_pin
  }
}
dict for {island clock_pins} $far_islands {
  set leaf [[lindex $clock_pins 0] getNet]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $spare_master "clkbuf_spare_$island"]
  set net [odb::dbNet_create $block "clknet_spare_$island"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach clock_pin $clock_pins {
    lassign [$clock_pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $clock_pin disconnect
    $clock_pin connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $clock_pins]}] [expr {$sum_y / [llength $clock_pins] + [ord::microns_to_dbu 1.0]}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock: clkbuf_spare_%s drives %d spare flops of island %s, fed from %s above %s" $island \
    [llength $clock_pins] $island [$feed getName] [$leaf_buffer getName]]
  if {![llength [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    puts "Clock: [$leaf_buffer getName] left without loads and removed"
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf
  }
}
puts "Clock: [dict size $far_islands] spare islands given a clock buffer of their own"

# Complete the tree and repair as A0 does
# A0's hook finds no macro pin to hang, since the gates carry them. Its
# global connections skip the dont_touch spares, whose supplies are already
# connected, with a warning for each.
suppress_message ODB 383
source [file join [file dirname [info script]] .. flow post_cts.tcl]

# Report each macro pin's clock against its nearest register's
# Latest arrival at the slow corner and earliest at the fast corner, after
# repair.
proc clock_arrival {name limit} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 992 "No timer pin $name."
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $limit]
  if {$path eq "NULL"} {
    utl::error FLW 989 "No clock reaches $name."
  }
  return [sta::time_sta_ui [$path arrival]]
}
foreach pair $::macro_neighbours {
  lassign $pair macro_pin register_pin
  set late [expr {[clock_arrival $macro_pin max] - [clock_arrival $register_pin max]}]
  set early [expr {[clock_arrival $macro_pin min] - [clock_arrival $register_pin min]}]
  puts [format "Clock: %-52s %7.1f ps latest, %+6.1f ps on its register; %7.1f ps earliest, %+6.1f ps" \
    [string map {\\ {}} $macro_pin] [clock_arrival $macro_pin max] $late [clock_arrival $macro_pin min] $early]
}

# Keep the spare flops as built
# They are sinks of the tree, which the tree builder may not reach at a
# dont_touch register, so they are marked only now.
source [file join [file dirname [file normalize [info script]]] spare_flops.tcl]
puts "Spares: [keep_spare_flops $block] spare flops on clock tree nets marked dont_touch"
