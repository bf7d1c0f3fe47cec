# Hand-off views of the final block, one corner a session
#
# With more than one corner loaded, the fast timing view was seen to take
# the slow corner's clock-to-output, which hides hold misses at the top, so
# each corner's Liberty view is written in a session of its own.
#
# Inputs (environment):
#   VIEW_ODB      the final database
#   VIEW_SDC      the functional mode's constraints
#   VIEW_SPEF     the sign-off parasitics of this corner
#   VIEW_CORNER   SS, TT or FF
#   VIEW_DIR      output folder
#   VIEW_PHYSICAL 1 to write the abstract LEF, the netlist and the SDC too

source $::env(SCRIPTS_DIR)/util.tcl

foreach name {VIEW_ODB VIEW_SDC VIEW_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    utl::error FLW 960 "View input $name is not set or not readable."
  }
}
set corner $::env(VIEW_CORNER)
set lib_keys {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $lib_keys $corner]} {
  utl::error FLW 961 "VIEW_CORNER is $corner; use SS, TT or FF."
}
file mkdir $::env(VIEW_DIR)

# Read one corner's libraries, the database, the constraints and parasitics
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
foreach lib [concat $::env([dict get $lib_keys $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The views take the functional mode with scan_en held at 0, as sign-off
# does, not the flow's constraints, which leave scan_en free.
unset -nocomplain ::env(ESKER_SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set physical [expr {[info exists ::env(VIEW_PHYSICAL)] && $::env(VIEW_PHYSICAL) == 1}]

# The block's constraints go out as sign-off read them, before the changes
# below, which are for the timing model alone.
if {$physical} {
  write_sdc -no_timestamp $::env(VIEW_DIR)/esker_ec.sdc
}

# Time the ports as the top will drive them
# The block's constraints drive every input through a buffer. The top adds
# its own driver, so the view leaves it out, or each arc would carry it twice.
# The source latency is the top's too.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

set stem $::env(VIEW_DIR)/esker_ec_$corner
write_timing_model -library_name esker_ec_$corner $stem.lib
puts "Views: wrote $stem.lib"

if {$physical} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/esker_ec.lef
  write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_DIR)/esker_ec.v
  puts "Views: wrote esker_ec.lef, esker_ec.v and esker_ec.sdc"
}
