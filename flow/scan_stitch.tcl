# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_chains 11
set ring_chain 11

# Find the scan flops of one clock port
# The trace passes buffers and clock gates, so that flops behind the lane
# and context gates belong to the clock that feeds the gate.
proc clock_scan_flops {block port} {
  set flops {}
  set plain 0
  set seen [dict create]
  set nets [list [[$block findBTerm $port] getNet]]
  while {$nets != {}} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net == "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        continue
      } elseif {[string match SDF* $master_name] && $pin == "CLK"} {
        lappend flops $inst
      } elseif {[string match DFF* $master_name] && $pin == "CLK"} {
        incr plain
      } elseif {[string match ICG* $master_name] && $pin == "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        utl::error FLW 931 "Clock $port reaches [$inst getName]/$pin ($master_name), which the stitch cannot trace through."
      }
    }
  }
  return [list $flops $plain]
}

# Order flops along a serpentine
# Flops are taken in columns from west to east, up one column and down the
# next. A column width of sqrt(3 A / n) keeps the wire of a serpentine
# through n flops spread over an area A near its minimum.
proc serpentine {flops} {
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set area [expr {max(1.0, [lindex $xs end] - [lindex $xs 0]) * max(1.0, [lindex $ys end] - [lindex $ys 0])}]
  set column [expr {max(1, int(sqrt(3.0 * $area / [llength $points])))}]

  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set index [expr {($x - [lindex $xs 0]) / $column}]
    lappend keyed [list $inst $index [expr {$index % 2 ? -$y : $y}]]
  }
  set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  return [lmap point $keyed {lindex $point 0}]
}

# Remove what fed a scan input before stitching
# Placement may have buffered the flop's own output toward its scan input.
# Such a buffer is left without a load once the input moves, so it goes too.
proc drop_unloaded {net} {
  while {$net != "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver $iterm
    }
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    if {$driver == "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Connect one chain from scan_in[n] to scan_out[n]
proc stitch_chain {block index flops} {
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set port_out [$block findBTerm "scan_out\[$index\]"]
  if {$port_in == "NULL" || $port_out == "NULL"} {
    utl::error FLW 932 "Port scan_in\[$index\] or scan_out\[$index\] is missing."
  }
  set previous [$port_in getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $port_in connect $previous
  }
  if {[llength [$previous getITerms]] > 0} {
    utl::error FLW 933 "scan_in\[$index\] already drives [llength [$previous getITerms]] pins."
  }

  # Link each scan input to the previous stage
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old != "NULL"} {
      $scan_input disconnect
      drop_unloaded $old
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Replace the tie on scan_out with the last stage
  # The walk passes any port buffer, which then stays on the new net.
  set sink $port_out
  set net [$port_out getNet]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver != "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      set sink [$driver findITerm A]
      set net [$sink getNet]
      continue
    }
    break
  }
  if {$driver == "NULL" || ![string match TIE* [[$driver getMaster] getName]]} {
    utl::error FLW 934 "scan_out\[$index\] is not driven by a tie cell, so the chain may be stitched already."
  }
  $sink disconnect
  $sink connect $previous
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie_box [$driver getBBox]
    set tie_x [$tie_box xMin]
    set tie_y [$tie_box yMin]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  } else {
    set port_box [$port_out getBBox]
    set tie_x [$port_box xMin]
    set tie_y [$port_box yMin]
  }

  # Buffer the port where no port buffer was found
  # The flow buffers ports before global placement, while scan_out is still
  # tied, and leaves most tied outputs unbuffered. The new buffer takes the
  # tie's place and the detailed placement legalizes it.
  if {$sink == $port_out} {
    set master [[ord::get_db] findMaster $::scan_port_buffer]
    if {$master == "NULL"} {
      utl::error FLW 940 "Port buffer master $::scan_port_buffer is missing."
    }
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    $port_out disconnect
    $port_out connect $port_net
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $previous
    $buffer setLocation $tie_x $tie_y
    $buffer setPlacementStatus PLACED
    incr ::scan_port_buffers
  }
}

# Measure the wire of a chain from pin to pin
proc chain_wire {block index flops dbu} {
  set in_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set out_box [[$block findBTerm "scan_out\[$index\]"] getBBox]
  set points [list [list [$in_box xMin] [$in_box yMin]]]
  foreach inst $flops {
    set box [$inst getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  lappend points [list [$out_box xMin] [$out_box yMin]]
  set total 0
  set longest 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    incr total $hop
    set longest [expr {max($longest, $hop)}]
  }
  return [list [expr {double($total) / $dbu}] [expr {double($longest) / $dbu}]]
}

# Sort the scan flops by clock domain
lassign [clock_scan_flops $block clk] core_flops core_plain
lassign [clock_scan_flops $block ring_clk] ring_flops ring_plain
if {[llength $core_flops] < $core_chains || $ring_flops == {}} {
  utl::error FLW 939 "Found [llength $core_flops] scan flops on clk and [llength $ring_flops] on ring_clk, too few for the chains."
}
set domain [dict create]
foreach inst $core_flops {
  dict set domain [$inst getId] clk
}
foreach inst $ring_flops {
  if {[dict exists $domain [$inst getId]]} {
    utl::error FLW 935 "[$inst getName] is clocked from both clk and ring_clk."
  }
  dict set domain [$inst getId] ring_clk
}
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_count
    if {![dict exists $domain [$inst getId]]} {
      utl::error FLW 936 "[$inst getName] is clocked from neither clk nor ring_clk."
    }
    if {![$inst isPlaced]} {
      utl::error FLW 938 "[$inst getName] is not placed, so the chains cannot follow the placement."
    }
  }
}
puts "Scan: $scan_count scan flops, [llength $core_flops] on clk and [llength $ring_flops] on ring_clk,\
  [expr {$core_plain + $ring_plain}] plain flops left out"

# Keep synchronizer first stages out of every chain
set first_stage [expr {[info exists ::env(SYNC_FIRST_STAGE)] ? $::env(SYNC_FIRST_STAGE) : "stage1"}]
foreach inst [concat $core_flops $ring_flops] {
  set leaf [lindex [split [lindex [split [string map {\\ {}} [$inst getName]] .] end] \$] 0]
  if {$leaf == $first_stage} {
    utl::error FLW 937 "[$inst getName] is a synchronizer first stage but is a scan flop."
  }
}

# Cut the core flops into bands of equal count
# The bands run the length of the strip from south to north, so that every
# chain starts near the west scan inputs and ends near the east scan outputs.
set by_height {}
foreach inst $core_flops {
  set box [$inst getBBox]
  lappend by_height [list $inst [expr {[$box yMin] + [$box yMax]}] [expr {[$box xMin] + [$box xMax]}]]
}
set by_height [lsort -integer -index 1 [lsort -integer -index 2 $by_height]]
set base [expr {[llength $core_flops] / $core_chains}]
set extra [expr {[llength $core_flops] % $core_chains}]
set start 0
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  set count [expr {$base + ($index < $extra)}]
  set band [lmap entry [lrange $by_height $start [expr {$start + $count - 1}]] {lindex $entry 0}]
  lappend chains [serpentine $band]
  incr start $count
}
lappend chains [serpentine $ring_flops]

# Stitch every chain
set ::scan_port_buffer BUFx2_ASAP7_75t_L
set ::scan_port_buffers 0
for {set index 0} {$index <= $ring_chain} {incr index} {
  stitch_chain $block $index [lindex $chains $index]
}
puts "Scan: $::scan_port_buffers scan_out ports given a $::scan_port_buffer port buffer"

# Report the chains
set lengths {}
for {set index 0} {$index <= $ring_chain} {incr index} {
  set flops [lindex $chains $index]
  set clock [expr {$index == $ring_chain ? "ring_clk" : "clk"}]
  if {$index < $core_chains} {
    lappend lengths [llength $flops]
  }
  lassign [chain_wire $block $index $flops $dbu] wire longest
  puts [format "Scan: chain %2d  %-8s %5d flops  %6.0f um, longest link %5.1f um  %s -> %s" \
    $index $clock [llength $flops] $wire $longest \
    [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "Scan: core chains %d to %d flops, a spread of %.2f%%" $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $shortest}]]
