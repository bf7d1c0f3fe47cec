# Reroute the nets at the router's last markers

# Keep the router's own result
write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# Collect the signal nets named by the markers
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 941 "No router report $report."
}
set block [ord::get_db_block]
set names {}
set markers 0
set handle [open $report]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $names} {
      lappend names $name
    }
  }
}
close $handle
puts "ECO: $markers router markers on [llength $names] signal nets"

# Take up their wires and route them again
# An incremental global route gives new guides to these nets alone, so the
# rest of the routing stays as it is.
if {[llength $names] > 0} {
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      utl::error FLW 942 "Marker net $name is not in the database."
    }
    lappend nets $net
  }
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -droute_end_iter $::env(ESKER_ECO_ROUTE_ITERATIONS) -verbose 1
}
