# Implementation target check
# Usage: CHECK_ODB=DB.odb CHECK_CORNER=slow|fast make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/checks/targets run RUN_SCRIPT=$PWD/scripts/check_targets.tcl

# Targets
# Utilization starts at 52%, and the floorplan check allows 1 point below it. Repair, the clock tree
# and hold cells may add up to 8 points. Port registers must lie within 5% of their clock's period.
set slvt_limit 28.0
set hold_limit 10.0
set utilization_range {51.0 60.0}
set port_windows {clk 55.0 ring_clk 500.0}
set unregistered_ports {clk ring_clk rst_n ring_rst_n scan_en scan_in* scan_out*}
set flop_masters {SDF* DFF*}

set passed 0
set failed 0
set opened 0

proc report {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc stop {detail} {
  puts "FAIL inputs: $detail"
  exit 1
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Check the inputs
set project [file dirname [file dirname [file normalize [info script]]]]
set sdc_file $project/constraints/esker_ec_func.sdc
if {![info exists ::env(CHECK_ODB)]} {
  stop "set CHECK_ODB to a placed or later database"
}
# Read a relative path from the project root, because the run target starts in the flow's folder.
set odb_file [file normalize [file join $project $::env(CHECK_ODB)]]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set lib_key "[string toupper $corner]_LIB_FILES"
if {$corner ni {slow fast}} {
  stop "CHECK_CORNER is $corner, use slow or fast"
}
if {![info exists ::env($lib_key)] || ![info exists ::env(PLATFORM_DIR)]} {
  stop "$lib_key is not set; run this script through the flow's run target"
}
foreach file [list $odb_file $sdc_file {*}$::env($lib_key)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Read the libraries of one corner and the database
puts "Reading the $corner libraries"
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
suppress_message STA 1212
foreach lib $::env($lib_key) {
  read_liberty $lib
}
puts "Reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Count cells, taps and macros
# Fillers stay out of every figure. Hold cells are the buffers that repair_timing -hold names hold<N>,
# and any HB delay cell wherever it came from.
set cells 0
set slvt 0
set holds 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
      incr holds
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
if {$cells == 0} {
  stop "no standard cells in $odb_file"
}

# Judge the cell targets
set share [expr {100.0 * $slvt / $cells}]
report [expr {$share <= $slvt_limit}] "SLVT share" \
  [format "%d of %d cells, %.2f%% (limit %.0f%%)" $slvt $cells $share $slvt_limit]

set share [expr {100.0 * $hold_area / $cell_area}]
report [expr {$share <= $hold_limit}] "hold cell area" \
  [format "%d cells, %.1f of %.1f um2, %.2f%% (limit %.0f%%)" $holds $hold_area $cell_area $share $hold_limit]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {$cell_area + $tap_area + $macro_area}]
set utilization [expr {100.0 * $used / $core_area}]
lassign $utilization_range low high
report [expr {$utilization >= $low && $utilization <= $high}] "utilization" \
  [format "cells %.1f, taps %.1f, macros %.1f of %.1f um2, %.2f%% (range %.0f to %.0f%%)" \
     $cell_area $tap_area $macro_area $core_area $utilization $low $high]

# Find out whether the clock tree is built
# Before the tree, the clk port's own net reaches the register clock pins.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set port_net [[$block findBTerm clk] getNet]
set port_net_pins [get_pins -quiet -of_objects [get_nets [$port_net getName]]]
set direct 0
foreach pin $port_net_pins {
  if {[dict exists $register_clock_pins [get_full_name $pin]]} {
    incr direct
  }
}
set tree_built [expr {$direct == 0 && [llength $port_net_pins] > 0}]
puts [format "Clock tree %s: the clk port net reaches %d register clock pins" \
  [expr {$tree_built ? "built" : "not built"}] $direct]

# Time the functional mode as sign-off does, with scan_en held at 0. The flow's setting leaves it free.
unset -nocomplain ::env(ESKER_SCAN_EN_FREE)
set ::clock_tree_built $tree_built
puts "Reading $sdc_file"
read_sdc $sdc_file
# Read extracted parasitics where a routed database has them
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != ""} {
  set spef_file [file normalize [file join $project $::env(CHECK_SPEF)]]
  if {![file exists $spef_file]} {
    stop "missing parasitics $spef_file"
  }
  puts "Reading $spef_file"
  read_spef $spef_file
} else {
  # Estimate clock wires on M5, where the flow routes them, as the clock tree stage does
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

if {!$tree_built} {
  set stage_needs_tree [regexp {^[4-6]_} [file tail $odb_file]]
  foreach name {"clock insertion delay" "clock skew" "port register arrivals"} {
    if {$stage_needs_tree} {
      report 0 $name "no clock tree in a database after clock tree synthesis"
    } else {
      incr opened
      puts "OPEN $name: no clock tree"
    }
  }
} else {
  # Measure each flop's clock arrival, midway between early and late
  set arrivals [dict create]
  set flop_clock [dict create]
  foreach clock [dict keys $port_windows] {
    set missing {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [get_cells -of_objects $pin]
      if {![matches_any [get_property [get_lib_cells -of_objects $inst] name] $flop_masters]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        lappend missing [get_full_name $pin]
        continue
      }
      dict set arrivals $clock [get_full_name $inst] [expr {($early + $late) / 2.0}]
      dict set flop_clock [get_full_name $inst] $clock
    }
    if {[llength $missing] > 0} {
      report 0 "$clock arrivals" "[llength $missing] flops have no clock arrival, first [lindex $missing 0]"
    }
  }

  # Report insertion delay and skew
  set means [dict create]
  foreach clock [dict keys $port_windows] {
    if {![dict exists $arrivals $clock]} {
      report 0 "$clock arrivals" "no flop on $clock"
      continue
    }
    set times [dict values [dict get $arrivals $clock]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "FIGURE %s insertion delay at %s: mean %.1f ps over %d flops" $clock $corner $mean [llength $times]]
    puts [format "FIGURE %s skew at %s: %.1f ps (%.1f to %.1f ps)" $clock $corner [expr {$high - $low}] $low $high]
  }

  # Find the port registers
  # A port register is a flop at the far end of a timing path from an input port or to an output
  # port. The input registers load through an enable, so a strict D-to-port connection misses them.
  set data_inputs {}
  set data_outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[matches_any $name $unregistered_ports]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend data_inputs $port
    } else {
      lappend data_outputs $port
    }
  }
  set port_flops [dict create]
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set port_flops [get_full_name [get_cells -of_objects $pin]] input
    }
  }
  foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set port_flops [get_full_name [get_cells -of_objects $pin]] output
    }
  }
  puts "Port registers traced from [llength $data_inputs] inputs and [llength $data_outputs] outputs"

  # Judge the port register arrivals against each clock's mean
  foreach clock [dict keys $port_windows] {
    if {![dict exists $means $clock]} {
      continue
    }
    set window [dict get $port_windows $clock]
    set mean [dict get $means $clock]
    set offsets {}
    set worst 0.0
    set worst_flop ""
    dict for {flop side} $port_flops {
      if {![dict exists $flop_clock $flop] || [dict get $flop_clock $flop] ne $clock} {
        continue
      }
      set offset [expr {[dict get $arrivals $clock $flop] - $mean}]
      lappend offsets $offset
      if {abs($offset) >= abs($worst)} {
        set worst $offset
        set worst_flop "$flop ($side)"
      }
    }
    if {[llength $offsets] == 0} {
      report 0 "$clock port registers" "no port register found"
      continue
    }
    set count [llength $offsets]
    set outside [llength [lmap offset $offsets {expr {abs($offset) > $window ? 1 : [continue]}}]]
    set early [tcl::mathfunc::min {*}$offsets]
    set late [tcl::mathfunc::max {*}$offsets]
    report [expr {abs($worst) <= $window}] "$clock port registers" \
      [format "%d flops from %+.1f to %+.1f ps around the mean at %s, %d outside, worst %s (window %.0f ps)" \
         $count $early $late $corner $outside $worst_flop $window]
  }
}

# Summarize
puts "check_targets: $passed passed, $failed failed, $opened open at the $corner corner"
exit [expr {$failed > 0}]
