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
#   VIEW_MODE     func or shift, the mode of VIEW_SDC
#   VIEW_PHYSICAL 1 to write the abstract LEF, the netlist and the SDC too
#   VIEW_SDC_ONLY 1 to write this mode's SDC alone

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
set physical [expr {[info exists ::env(VIEW_PHYSICAL)] && $::env(VIEW_PHYSICAL) == 1}]
set sdc_only [expr {[info exists ::env(VIEW_SDC_ONLY)] && $::env(VIEW_SDC_ONLY) == 1}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]

# Read one corner's libraries and the database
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

# Write a mode's constraints alone
if {$sdc_only} {
  source $::env(VIEW_SDC)
  write_sdc -no_timestamp $::env(VIEW_DIR)/esker_ec_$mode.sdc
  puts "Views: wrote esker_ec_$mode.sdc"
  exit
}

# Split the driving cells off the constraints
# write_timing_model keeps the driving cells in every arc, the clock port's
# too (about 23 ps in the SS clock arcs), and neither set_drive 0 nor any
# other command removes one. The model is therefore written from a copy of
# the constraints without set_driving_cell, and the top adds its own driver.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] \n]
close $source
set kept {}
set driving {}
set command ""
foreach line $lines {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    append driving $command
  } else {
    append kept $command
  }
  set command ""
}
if {$driving eq "" || [regexp -line {^[^#]*set_driving_cell} $kept]} {
  utl::error FLW 962 "$::env(VIEW_SDC) sets no driving cell, or sets one inside a block, where this split does not reach."
}
set model_sdc $::env(OBJECTS_DIR)/esker_ec_${mode}_${corner}_model.sdc
set out [open $model_sdc w]
puts -nonewline $out $kept
close $out

# Read the constraints without driving cells and the parasitics
source $model_sdc
read_spef $::env(VIEW_SPEF)

# Write the timing model
# write_timing_model sets the derates and the source latency aside, so the
# model holds nominal delays and the top applies its own.
set stem $::env(VIEW_DIR)/esker_ec_$corner
write_timing_model -library_name esker_ec_$corner $stem.lib
puts "Views: wrote $stem.lib"

# Restore the driving cells and write the physical views
# The hand-off constraints then hold every command of VIEW_SDC, as sign-off
# read it.
if {$physical} {
  uplevel #0 $driving
  write_sdc -no_timestamp $::env(VIEW_DIR)/esker_ec_$mode.sdc
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/esker_ec.lef
  write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_DIR)/esker_ec.v
  puts "Views: wrote esker_ec_$mode.sdc, esker_ec.lef and esker_ec.v"
}
