# B0 ECO on the routed A0 database

source $::env(SCRIPTS_DIR)/util.tcl
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

foreach name {B0_START_ODB B0_SDC B0_SPEF_SLOW B0_SPEF_FAST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    utl::error FLW 970 "B0 input $name is not set or not readable."
  }
}

# Read both corners, the A0 database and the B0 constraints
# The flow's form of the functional constraints leaves scan_en free, so that
# the shift paths are repaired with the functional ones.
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(B0_START_ODB)
set ::env(ESKER_SCAN_EN_FREE) 1
set ::clock_tree_built 1
source $::env(B0_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $flow_dir/top_layer_rc.tcl

set block [ord::get_db_block]

proc report_state {title} {
  puts "B0: $title"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# Signature of each signal net: its pins with their cells' masters,
# locations and orientations. A net whose signature changes needs new wires.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Keep the clock tree as it is
# Its buffers and inverters are marked dont_touch, so that neither repair
# sizes or moves them, and the clock nets are left alone. The clock gates
# stay free, since a dont_touch gate bars a buffer on its enable net; no
# clock gate is on the list of cells that repair may use.
set clock_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] != "CORE" || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm isOutputSignal] && [$net getSigType] == "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell} {
    set_dont_touch [get_cells [$inst getName]]
    dict set clock_cells [$inst getName] 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] == "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
  }
}
puts "B0: [dict size $clock_cells] clock cells held"

# Time A0 on the sign-off parasitics
source $flow_dir/grt.tcl
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
read_spef -corner slow $::env(B0_SPEF_SLOW)
read_spef -corner fast $::env(B0_SPEF_FAST)
report_state "start under the B0 constraints"
set before [net_signatures $block]

# Hold endpoints with their setup slack
# A delay cell can go only where the endpoint's setup slack gives room for it.
# A new path search frees the paths of the last one, so the hold endpoints
# are read out before their setup paths are found.
set hold_endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  lappend hold_endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts "B0: [llength $hold_endpoints] hold endpoints below 0"
foreach endpoint $hold_endpoints {
  lassign $endpoint name hold
  set endpoint_object [get_pins -quiet $name]
  if {$endpoint_object == ""} {
    set endpoint_object [get_ports $name]
  }
  set setup_paths [find_timing_paths -to $endpoint_object -path_delay max]
  set setup [expr {[llength $setup_paths] ? [format %.1f [get_property [lindex $setup_paths 0] slack]] : "none"}]
  puts [format "B0: hold %7.1f setup %7s %s" $hold $setup $name]
}

# Pins over the transition limit, from the timer's own report
proc slew_violators {report} {
  report_check_types -max_slew -violators -max_count 100000 > $report
  set pins {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

# Sizes of each cell function
# A stronger cell is a larger size or a faster threshold voltage (R, then L,
# then SL) of the same function. Cells on the dont_use list are left out.
set threshold_ranks {R 0 L 1 SL 2}
proc cell_size {name} {
  global threshold_ranks
  if {![regexp {^(.+?)x(p?)([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $name -> base fraction digits threshold]} {
    return ""
  }
  set strength [expr {$fraction eq "p" ? double("0.$digits") : double($digits)}]
  return [list $base $strength [dict get $threshold_ranks $threshold]]
}
set functions [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set size [cell_size $name]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$size ne "" && !$barred} {
      lassign $size base strength rank
      dict lappend functions $base [list [$master getWidth] $rank $strength $name]
    }
  }
}
proc stronger_cells {name} {
  global functions
  set size [cell_size $name]
  if {$size eq "" || ![dict exists $functions [lindex $size 0]]} {
    return {}
  }
  lassign $size base strength rank
  set cells {}
  foreach item [lsort -index 0 -integer [dict get $functions $base]] {
    lassign $item width item_rank item_strength item_name
    if {$item_strength > $strength || ($item_strength == $strength && $item_rank > $rank)} {
      lappend cells $item_name
    }
  }
  return $cells
}
proc net_slew {net} {
  set worst 0.0
  foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Strengthen the drivers of nets over the limit
# The target is 10% inside B0's 140 ps, for the change from the global
# router's estimate to the extraction of a rerouted net. Each driver takes
# the first stronger cell, narrowest first, that brings its net under the
# target, so that most swaps stay in place. Flops and clock cells keep their
# size, and nets that no size mends are left to repair_design's repeaters.
set slew_target 126.0
set violators [slew_violators $::env(REPORTS_DIR)/6_b0_slew_before.rpt]
set drivers [dict create]
foreach name $violators {
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet -of_objects [get_ports $name]]}]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] [list $cell $net]
  }
}
puts "B0: [llength $violators] pins over the limit on [dict size $drivers] driven nets"
set swapped 0
dict for {cell_name entry} $drivers {
  lassign $entry cell net
  set original [get_property [get_lib_cells -of_objects $cell] name]
  if {[dict exists $clock_cells $cell_name] || [string match {SDF*} $original] || [string match {DFF*} $original]
      || [string match {ICG*} $original]} {
    continue
  }
  set kept 0
  foreach candidate [stronger_cells $original] {
    replace_cell $cell $candidate
    if {[net_slew $net] <= $slew_target} {
      set kept 1
      break
    }
  }
  if {$kept} {
    incr swapped
  } else {
    replace_cell $cell $original
  }
}
puts "B0: $swapped drivers strengthened"

# Sign-off parasitics over the global-route estimate
# Incremental global routing follows every later change and gives guides to
# the changed nets, which are timed on its estimate. Every other net keeps
# the sign-off command's own extraction. The swaps above come first, since
# the estimator does not follow a cell swapped outside the resizer.
# On a database that an earlier round changed, repair_design could not
# build the trees of some nets from their global routes (RSZ-0074), so such
# a round passes B0_ESTIMATE=placement and times its new nets on placement.
global_route -start_incremental
set estimate [expr {[info exists ::env(B0_ESTIMATE)] ? $::env(B0_ESTIMATE) : "global_routing"}]
estimate_parasitics -$estimate
read_spef -corner slow $::env(B0_SPEF_SLOW)
read_spef -corner fast $::env(B0_SPEF_FAST)
report_state "after driver sizing"

# Repeaters on the nets that are still over
# The margin applies to every net, not only to those the repair changes, so
# it is kept small. At 10% it buffered 310 nets where the swaps had left 191
# pins over the limit, and the short nets that repeaters make change little
# on extraction.
repair_design -slew_margin 5 -cap_margin 5
report_state "after slew repair"

# Repair hold, then any setup the delay cells cost
# Hold buffers are the flow's own, HB4xp67 and its kin at regular threshold.
# repair_timing adds none where setup would go below its margin.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
# Mend the hold endpoints that are short on the sign-off parasitics
# repair_timing times the nets on the estimate it was last given, not on
# the parasitics read over it: on the rebuilt trees it found a CDF bank
# input 0.012 ps short of hold at FF, inserted nothing and reported every
# endpoint above +4 ps. While the timer still holds the sign-off
# parasitics, a hold cell goes before each load pin that is short, and the
# setup repair below sees what it costs. Only the last round mends
# (B0_MEND_HOLD=1), on the second round's extracted parasitics.
set mended 0
set short_ends {}
if {[info exists ::env(B0_MEND_HOLD)] && $::env(B0_MEND_HOLD) == 1} {
  set short_ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
}
foreach end $short_ends {
  set pin [$end pin]
  set pin_name [get_full_name $pin]
  set net [get_nets -of_objects $pin]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net $net -load_pins [list $pin] \
    -buffer_name b0_hold_mend_$mended -net_name b0_hold_mend_net_$mended
  puts [format "B0: hold cell b0_hold_mend_%d before %s, %.3f ps short" $mended $pin_name \
    [expr {-[sta::time_sta_ui [$end slack]]}]]
  incr mended
}
puts "B0: $mended hold endpoints mended by hand"
repair_timing -hold -hold_margin 4 -setup_margin 10

repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
report_state "after timing repair, changed nets on global-route estimates"

# Legalize only what changed
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] == [[$inst getMaster] getName]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the changes
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master x y
  if {$master != [[$inst getMaster] getName]} {
    incr resized
  } elseif {[list $x $y] != [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name entry} $cells_before {
  if {[$block findInst $name] == "NULL"} {
    incr removed
  }
}
puts "B0: $added cells added, $removed removed, $resized resized, $moved moved"

# Take up the wires of every net whose pins changed
set after [net_signatures $block]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] == $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "B0: $rerouted nets to route again"
global_route -end_incremental

# Route, fill and connect
detailed_route -output_drc $::env(REPORTS_DIR)/6_b0_drc.rpt \
  -droute_end_iter $::env(ESKER_ECO_ROUTE_ITERATIONS) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
  utl::error FLW 971 "The B0 ECO left unrouted nets."
}
report_state "after routing, changed nets still on global-route estimates"

# Write the database and its constraints
# The flow's final report and GDS steps start from these.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
