# Timing ECO on the routed database
#
# Reads the routed database of the base flow with the parasitics that the
# sign-off run extracted at each corner, repairs slew, setup and hold there,
# legalizes only the cells that changed and routes again the nets whose pins
# were added, removed, resized or moved. The result is the filled database of
# the eco flow variant, from which the flow's final report and GDS steps run.
#
# Inputs (environment):
#   ESKER_ECO_ODB         routed database of the base variant (6_final.odb)
#   ESKER_ECO_SDC         its constraints (6_final.sdc)
#   ESKER_ECO_SPEF_SLOW   sign-off parasitics at SS
#   ESKER_ECO_SPEF_FAST   sign-off parasitics at FF
#   ESKER_ECO_SETUP_MARGIN, ESKER_ECO_HOLD_MARGIN (ps), ESKER_ECO_SLEW_MARGIN (%)
#   ESKER_ECO_ROUTE_ITERATIONS

source $::env(SCRIPTS_DIR)/util.tcl

foreach name {ESKER_ECO_ODB ESKER_ECO_SDC ESKER_ECO_SPEF_SLOW ESKER_ECO_SPEF_FAST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    utl::error FLW 950 "ECO input $name is not set or not readable."
  }
}

# Read the libraries of both corners, the database and the constraints
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ESKER_ECO_ODB)
read_sdc $::env(ESKER_ECO_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] top_layer_rc.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc report_state {title} {
  puts "ECO: $title"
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

# Parasitics
# The fillers come out so that new and resized cells find room; the cell
# counts below start from the cells that are left. Incremental global
# routing follows every change and gives guides to the changed nets. The
# global-route estimate comes first and the sign-off parasitics are read
# over it: the repair then times every net as sign-off does, and each net it
# changes on the global router's estimate, not on a wire load model.
source [file join [file dirname [info script]] grt.tcl]
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# A revision's own connection changes, if ESKER_ECO_PRE_ESTIMATE_TCL names a
# script: sourced before any parasitics are estimated or read, and it takes
# up the wires of every net whose pins it changes.
if {[info exists ::env(ESKER_ECO_PRE_ESTIMATE_TCL)] && $::env(ESKER_ECO_PRE_ESTIMATE_TCL) ne ""} {
  source $::env(ESKER_ECO_PRE_ESTIMATE_TCL)
}
estimate_parasitics -global_routing
read_spef -corner slow $::env(ESKER_ECO_SPEF_SLOW)
read_spef -corner fast $::env(ESKER_ECO_SPEF_FAST)

report_state "before repair, on sign-off parasitics"
set before [net_signatures $block]

# Repair
# Hold buffers are the flow's own, HB4xp67 and its kin at regular threshold;
# every other cell keeps the flow's dont_use list.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_design -slew_margin $::env(ESKER_ECO_SLEW_MARGIN) -cap_margin $::env(ESKER_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ESKER_ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ESKER_ECO_HOLD_MARGIN)
report_state "after repair, changed nets on global-route estimates"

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
puts "ECO: $added cells added, $removed removed, $resized resized, $moved moved"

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

# Take up the wires of the nets whose pins an earlier attempt found without
# an access point
# The incremental detailed route can stop with DRT-1231 on a pin of a cell
# that the ECO did not touch, when it rips up that pin's net next to new
# cells. ESKER_ECO_ACCESS_PINS, if given, names a file of such pins
# (INSTANCE/PIN, one a line), which the caller collects from the failed
# attempt's log; their nets are routed again from scratch.
if {[info exists ::env(ESKER_ECO_ACCESS_PINS)] && $::env(ESKER_ECO_ACCESS_PINS) ne ""} {
  set stream [open $::env(ESKER_ECO_ACCESS_PINS)]
  set access_pins [lsort -unique [split [string trim [read $stream]] "\n"]]
  close $stream
  foreach pin_name $access_pins {
    if {$pin_name eq ""} {
      continue
    }
    set cut [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 952 "ECO: no net on the pin $pin_name."
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
    puts "ECO: [$net getName] routed again for the pin $pin_name"
  }
}
puts "ECO: $rerouted nets to route again"

# The changed nets' global routes
# If ESKER_ECO_ALLOW_CONGESTION is 1, global routing that ends with overflow
# goes on to detailed routing, which must then end without markers; the
# congestion report names the overflowing edges.
if {[info exists ::env(ESKER_ECO_ALLOW_CONGESTION)] && $::env(ESKER_ECO_ALLOW_CONGESTION) == 1} {
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
} else {
  global_route -end_incremental
}

# Route, fill and connect
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -droute_end_iter $::env(ESKER_ECO_ROUTE_ITERATIONS) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
  utl::error FLW 951 "The ECO left unrouted nets."
}
if {[info exists ::env(ESKER_ECO_ALLOW_CONGESTION)] && $::env(ESKER_ECO_ALLOW_CONGESTION) == 1} {
  set stream [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
  set markers [regexp -all {violation type:} [read $stream]]
  close $stream
  if {$markers > 0} {
    utl::error FLW 953 "The ECO's detailed route left $markers markers after global routing with overflow."
  }
  puts "ECO: detailed route left no markers"
}
report_state "after routing, changed nets still on global-route estimates"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
