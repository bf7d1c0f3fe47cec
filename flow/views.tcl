# Hand-off views of the final block, one corner a session
#
# With more than one corner loaded, the fast timing view was seen to take
# the slow corner's clock-to-output, which hides hold misses at the top, so
# each corner's Liberty view is written in a session of its own. The session
# writes the nominal model and the margins per port that
# scripts/view_margins.py applies to it (see "Time the ports" below).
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
set derates {}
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
  if {[regexp {^\s*set_timing_derate\s} $command]} {
    append derates $command
  }
  set command ""
}
if {$derates eq ""} {
  utl::error FLW 966 "$::env(VIEW_SDC) sets no timing derate at its top level, which the margins below assume."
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

# Port figures
# Each port's own worst path for each limit, its slack, the clock it is
# timed against and the arrival at its end, so that no port is hidden by
# another at a shared register, and the latest and earliest arrival at the
# port itself (key port).
proc port_figures {} {
  report_worst_slack -max -digits 1
  set figures [dict create]
  set clock_ports [concat {*}[lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} {
      continue
    }
    foreach limit {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $limit -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $limit -group_path_count 1 -endpoint_path_count 1]
      }
      foreach end $ends {
        set slack [get_property $end slack]
        if {![dict exists $figures $limit $name] || $slack < [lindex [dict get $figures $limit $name] 0]} {
          set clock [get_name [$end target_clk]]
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          dict set figures $limit $name [list $slack $clock $arrival $direction]
        }
      }
    }
    # The arrivals at the port: for an input, where the driving cell's own
    # delay shows; for an output, the latest arrival, on which the model
    # builds the clock-to-output arc even where the mode leaves no latest
    # path, as for scan_out with scan_en held at 0.
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach limit {max min} {
      set found {}
      foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $limit]
        if {$path ne "NULL"} {
          set arrival [sta::time_sta_ui [$path arrival]]
          if {$found eq "" || ($limit eq "max" ? $arrival > $found : $arrival < $found)} {
            set found $arrival
          }
        }
      }
      if {$found ne ""} {
        dict set figures port,$limit $name $found
      }
    }
  }
  return $figures
}

# Arrivals at the registers that the port budgets count from
# The constraints' at_mean_arrival names one register for each clock; its
# earliest arrival sets the minimum port delays and its latest the maximum.
proc reference_arrivals {} {
  set arrivals [dict create]
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set vertex [lindex [$pin vertices] 0]
    foreach {limit side} {min early max late} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $limit]
      if {$path eq "NULL"} {
        utl::error FLW 963 "$clock reaches no arrival at [get_full_name $pin]."
      }
      dict set arrivals $clock $side [sta::time_sta_ui [$path arrival]]
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $arrivals $name]} {
      utl::error FLW 964 "The constraints name no reference register for $name."
    }
  }
  return $arrivals
}

# Time the ports
# write_timing_model sets the derates aside, so the model holds nominal
# delays. A top's derates reach the model's clock-to-output arcs but not its
# setup and hold arcs, and one clock-to-output arc, the latest path's, serves
# both the top's latest and earliest analysis. The margins written beside
# the model therefore give each input's setup and hold arcs the block's own
# on-chip variation, measured here with the derates and without them, and
# each output's earliest arc the gap to its earliest path. The driving cells
# stay out of both sessions, as out of the model: their slew at the first
# cell inside the block, which the model's scalar checks leave out, is not
# covered.
set derated [port_figures]
set derated_reference [reference_arrivals]
unset_timing_derate
set nominal [port_figures]
set nominal_reference [reference_arrivals]

# Write the timing model
write_timing_model -library_name esker_ec_$corner $::env(OBJECTS_DIR)/esker_ec_${corner}_nominal.lib
puts "Views: wrote the nominal model of $corner"

# Restore the derates and the driving cells
uplevel #0 $derates
uplevel #0 $driving

# Write the margins
# A port without a path for a margin gets none; scripts/view_margins.py
# stops if the model then has an arc for it. A margin below zero, which
# comes where a port is bounded by a maximum delay that ignores the
# reference register, is taken as zero.
proc figure {figures limit port index} {
  return [lindex [dict get $figures $limit $port] $index]
}
set margins [open $::env(OBJECTS_DIR)/esker_ec_${corner}_margins.tsv w]
puts $margins "# Margins of the $corner timing view: port, kind, ps"
puts $margins "# setup and hold: added to the input's setup and hold arcs in both libraries"
puts $margins "# early: taken from the output's clock-to-output arcs in the early library"
set count 0
set ports [lsort -dictionary -unique [concat [dict keys [dict get $nominal max]] [dict keys [dict get $nominal min]]]]
foreach port $ports {
  set have [dict create]
  foreach limit {max min} {
    dict set have $limit [expr {[dict exists $nominal $limit $port] && [dict exists $derated $limit $port]}]
  }
  if {![dict get $have max] && ![dict get $have min]} {
    continue
  }
  set any [expr {[dict get $have max] ? "max" : "min"}]
  set clock [figure $nominal $any $port 1]
  set direction [figure $nominal $any $port 3]
  if {$direction eq "input"} {
    # The reference register's own variation, which the top's port delays
    # hold, is taken out.
    if {[dict get $have max]} {
      set shift [expr {[dict get $derated_reference $clock late] - [dict get $nominal_reference $clock late]}]
      set margin [expr {max(0.0, [figure $nominal max $port 0] - [figure $derated max $port 0] - $shift)}]
      puts $margins [format "%s\tsetup\t%.3f" $port $margin]
      incr count
    }
    if {[dict get $have min]} {
      set shift [expr {[dict get $nominal_reference $clock early] - [dict get $derated_reference $clock early]}]
      set margin [expr {max(0.0, [figure $nominal min $port 0] - [figure $derated min $port 0] - $shift)}]
      puts $margins [format "%s\thold\t%.3f" $port $margin]
      incr count
    }
  } elseif {[dict get $have min]} {
    if {[dict exists $nominal port,max $port]} {
      set margin [expr {max(0.0, [dict get $nominal port,max $port] - [figure $nominal min $port 2])}]
      puts $margins [format "%s\tearly\t%.3f" $port $margin]
    } else {
      # No arrival to measure: the arc is kept as the model gives it, and
      # the margins say so.
      puts $margins [format "%s\tearly\tnone" $port]
    }
    incr count
  }
}
close $margins
puts "Views: wrote $count margins"

# Write the physical views
# With the derates and driving cells restored, the hand-off constraints hold
# every command of VIEW_SDC, as sign-off read it.
if {$physical} {
  write_sdc -no_timestamp $::env(VIEW_DIR)/esker_ec_$mode.sdc
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/esker_ec.lef
  write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_DIR)/esker_ec.v
  puts "Views: wrote esker_ec_$mode.sdc, esker_ec.lef and esker_ec.v"
}
