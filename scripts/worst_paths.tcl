# Worst endpoints of the final block
# Usage: WORST_ODB=DB.odb WORST_SPEF=SS.spef WORST_CORNER=SS|FF make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow FLOW_VARIANT=eco run RUN_SCRIPT=$PWD/scripts/worst_paths.tcl

set count 10

proc stop {detail} {
  puts "FAIL worst_paths: $detail"
  exit 1
}

# Name the unit of an instance from its hierarchical name
# The netlist is flat, so only registers, macros and a few kept cells carry their
# RTL path, whose top instance starts with u_ or g_. Lane units are prefixed with
# their lane.
set unit_names {
  u_input      "input stage"
  u_level_pipe "level pipeline"
  u_binarizer  "binarizer"
  u_cdf        "CDF stage"
  u_coder      "range coder"
  u_gate       "clock gate"
  u_coef0      "coefficient buffer"
  u_coef1      "coefficient buffer"
  u_levels     "level map"
  u_ctx        "context port"
  u_ctx_gate   "context port clock gate"
  u_ring       "ring node"
  u_regs       "registers"
}

proc unit_of {name} {
  global unit_names
  set parts [split [string map {\\ ""} $name] ./]
  if {![regexp {^[ug]_} [lindex $parts 0]]} {
    return [expr {[llength $parts] < 2 ? "port" : "flow cell"}]
  }
  set lane ""
  if {[regexp {^g_lane\[(\d+)\]$} [lindex $parts 0] -> number]} {
    set lane "lane $number "
    set parts [lrange $parts 1 end]
  }
  set key [lindex $parts 0]
  if {[llength $parts] > 1 && [dict exists $unit_names $key]} {
    return "$lane[dict get $unit_names $key]"
  }
  if {$lane ne ""} {
    return "${lane}other"
  }
  return "reset stages"
}

# Check the inputs
# Relative paths are read from the project root, because the run target starts in the flow's folder.
set project [file dirname [file dirname [file normalize [info script]]]]
set sdc_file $project/constraints/esker_ec_func.sdc
foreach name {WORST_ODB WORST_SPEF WORST_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "set $name"
  }
}
set corner $::env(WORST_CORNER)
set corner_settings {
  SS {WC_NLDM_LIB_FILES max setup}
  FF {BC_NLDM_LIB_FILES min hold}
}
if {![dict exists $corner_settings $corner]} {
  stop "WORST_CORNER is $corner, use SS for setup or FF for hold"
}
lassign [dict get $corner_settings $corner] lib_key delay check
if {![info exists ::env($lib_key)] || ![info exists ::env(ADDITIONAL_LIBS)]} {
  stop "$lib_key is not set; run this script through the flow's run target"
}
set odb_file [file normalize [file join $project $::env(WORST_ODB)]]
set spef_file [file normalize [file join $project $::env(WORST_SPEF)]]
set libs [concat $::env($lib_key) $::env(ADDITIONAL_LIBS)]
foreach file [list $odb_file $spef_file $sdc_file {*}$libs] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    stop "cannot read $file"
  }
}

# Read one corner's libraries and the database
puts "Reading the $corner libraries"
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
puts "Reading $odb_file"
read_db $odb_file

# Read the parasitics before the constraints
# The port budgets take a reference flop near the mean clock arrival when the
# constraints are read, so the arrivals must already include the wires.
puts "Reading $spef_file"
read_spef $spef_file

# Check that every loaded net has parasitics
# Unused input ports and the outputs of the clock tree's dummy loads drive
# nothing, have no wire, and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  stop "no parasitic annotation report for $spef_file"
}
set unannotated 0
foreach driver [lrange [split [string trim $annotation] "\n"] 1 end] {
  set driver [string trim $driver]
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $driver]
  }
  # An unconnected output pin returns the net NULL.
  if {$net in {"" NULL}} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    incr unannotated
  }
}
puts "Parasitics: $listed drivers without a wire, $unannotated of them loaded"
if {$unannotated > 0} {
  stop "$unannotated loaded drivers have no parasitics in $spef_file"
}

# Time the functional mode as sign-off does, with scan_en held at 0
unset -nocomplain ::env(ESKER_SCAN_EN_FREE)
set ::clock_tree_built 1
puts "Reading $sdc_file"
read_sdc $sdc_file

# Collect the worst path of each endpoint
# Paths are taken from every group, so one endpoint can come back once per
# group. Only its worst path is kept.
puts "Timing $check at $corner"
set paths [find_timing_paths -path_delay $delay -group_path_count [expr {$count * 5}] \
             -endpoint_path_count 1 -sort_by_slack]
set rows {}
set seen [dict create]
foreach path $paths {
  set endpoint [get_property $path endpoint]
  set endpoint_name [get_full_name $endpoint]
  if {[dict exists $seen $endpoint_name]} {
    continue
  }
  dict set seen $endpoint_name 1
  set startpoint [get_property $path startpoint]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    stop "no slack at $endpoint_name"
  }

  # Find out whether the endpoint is a macro pin
  set macro no
  if {![get_property $endpoint is_port]} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    if {[[$inst getMaster] isBlock]} {
      set macro yes
    }
  }
  lappend rows [list $slack $endpoint_name [unit_of $endpoint_name] $macro \
                  [get_full_name $startpoint] [unit_of [get_full_name $startpoint]]]
  if {[llength $rows] == $count} {
    break
  }
}
if {[llength $rows] < $count} {
  stop "only [llength $rows] $check endpoints were timed at $corner"
}

# Report the endpoints
# The constraints set the time unit to ps, so slacks come back in ps.
puts [format "\nWorst %s endpoints at %s, mode func" $check $corner]
puts [format "%-4s %9s  %-56s %-26s %-5s %-48s %s" \
        rank "slack ps" endpoint unit macro startpoint "start unit"]
set rank 0
foreach row $rows {
  lassign $row slack endpoint unit macro startpoint start_unit
  puts [format "%-4d %+9.2f  %-56s %-26s %-5s %-48s %s" \
          [incr rank] $slack $endpoint $unit $macro $startpoint $start_unit]
}
puts [format "\nFIGURE worst %s slack at %s: %+.2f ps" $check $corner [lindex $rows 0 0]]
puts "worst_paths: $count $check endpoints at $corner"
