# The worst setup path into one pin on a placed database, with each cell's
# type and place
# Run in the flow's session (make -C $FLOW_HOME ... FLOW_VARIANT=V run
# RUN_SCRIPT=scripts/path_positions.tcl); PATH_ODB and PATH_SDC name the
# database and constraints in the variant's results (3_place by default),
# PATH_TO the end pin.
source $::env(SCRIPTS_DIR)/load.tcl
set odb [expr {[info exists ::env(PATH_ODB)] ? $::env(PATH_ODB) : "3_place.odb"}]
set sdc [expr {[info exists ::env(PATH_SDC)] ? $::env(PATH_SDC) : "3_place.sdc"}]
set to [expr {[info exists ::env(PATH_TO)] ? $::env(PATH_TO) : {u_regs.symbols[31]$_SDFF_PP0_/D}}]
load_design $odb $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
proc at {name} {
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} { return "missing" }
  lassign [[sta::sta_to_db_inst $cells] getLocation] x y
  return [format "(%.1f, %.1f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set pins [get_pins -quiet $to]
if {[llength $pins] != 1} {
  puts "path_positions: no pin $to"
  exit 1
}
set path [find_timing_paths -path_delay max -to $pins]
if {[llength $path] != 1} {
  puts "path_positions: no path to $to"
  exit 1
}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set cell [get_cells -of_objects $pin]
  puts [format "path %-40s %-24s %8.1f ps at %s" [get_full_name $pin] [get_property $cell ref_name] \
    [get_property $point arrival] [at [get_full_name $cell]]]
}
puts [format "path_positions: slack %.1f ps" [get_property $path slack]]
