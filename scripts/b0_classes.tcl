# B0 baseline violation classes
# Usage: CHECK_ODB=DB.odb CHECK_SDC=B0_FUNC.sdc CHECK_REPORTS=SIGNOFF/timing/func CHECK_SPEF=CORNER.spef \
#   CHECK_CORNER=slow|typical|fast CHECK_OUT=CORNER.tsv [CHECK_SWAPS=SS.tsv] make -C $FLOW_HOME \
#   DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=WORK run RUN_SCRIPT=$PWD/scripts/b0_classes.tcl
# scripts/b0_classes.py joins the tables of the three corners.

# The recomputed violators must hold the reported ones. A pin may be missing from one of the two
# lists only when its slew or slack lies within this many ps of the limit, and every value found in
# both must agree to the same margin.
set tolerance_ps 1.0

proc stop {detail} {
  puts "FAIL b0_classes: $detail"
  exit 1
}

# Check the inputs
# Relative paths are read from the project root, because the run target starts in the flow's folder.
set project [file dirname [file dirname [file normalize [info script]]]]
foreach name {CHECK_ODB CHECK_SDC CHECK_REPORTS CHECK_SPEF CHECK_CORNER CHECK_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "set $name"
  }
}
proc project_path {path} {
  global project
  return [file normalize [file join $project $path]]
}
set corner $::env(CHECK_CORNER)
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  stop "CHECK_CORNER is $corner, use slow, typical or fast"
}
set tag [dict get $corner_tags $corner]
if {![info exists ::env(PLATFORM_DIR)] || ![info exists ::env(SLOW_LIB_FILES)]} {
  stop "the flow's variables are not set; run this script through the flow's run target"
}
if {$corner eq "typical"} {
  # Take the typical libraries from the platform, because the flow names only two corners
  set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
}

# Take the slew reports of every corner and the hold report of the fast corner
set reports_dir [project_path $::env(CHECK_REPORTS)]
set slew_reports [dict create]
foreach report_tag {SS TT FF} {
  dict set slew_reports $report_tag $reports_dir/$report_tag/max_slew.rpt
}
set hold_tag FF
set hold_report $reports_dir/$hold_tag/hold.rpt
set odb_file [project_path $::env(CHECK_ODB)]
set sdc_file [project_path $::env(CHECK_SDC)]
set spef_file [project_path $::env(CHECK_SPEF)]
set out_file [project_path $::env(CHECK_OUT)]
foreach file [list $odb_file $sdc_file $spef_file $hold_report {*}[dict values $slew_reports] {*}$libraries] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "cannot read $file or it is empty"
  }
}
if {![file isdirectory [file dirname $out_file]]} {
  stop "no folder for $out_file"
}

# Read a max slew report
# The report repeats its worst pin in a block of its own ahead of the full list. Every line must be
# a heading, a rule or a pin line, so that a changed format stops the script. Sign-off writes ns and
# this session ps, so the caller gives the scale to ps.
proc read_slew_report {file scale} {
  set pins [dict create]
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*$} $line] || $line eq "max slew" || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit slew slack verdict]} {
      if {$verdict eq "VIOLATED"} {
        dict set pins $pin [list [expr {$scale * $limit}] [expr {$scale * $slew}]]
      }
      continue
    }
    close $channel
    stop "unparsed line $number of $file: $line"
  }
  close $channel
  return $pins
}

# Read the failing paths of a hold report
proc read_hold_report {file} {
  set paths [dict create]
  set channel [open $file]
  set number 0
  set startpoint ""
  set last_pin ""
  set endpoint ""
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} {
      set endpoint ""
      set last_pin ""
      continue
    }
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^\[WARNING [A-Z]+-[0-9]+\]} $line]
        || [regexp {^Endpoint: \S+$} $line] || [regexp {^\s+\(.+\)$} $line]
        || [regexp {^Path (Group|Type): \S+$} $line]
        || [regexp {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} $line]} {
      continue
    }
    # Take the endpoint at the first arrival time, because the summary below the capture path repeats it
    if {[regexp {^\s+(-?[0-9.]+)\s+data arrival time$} $line]} {
      if {$endpoint eq ""} {
        set endpoint $last_pin
      }
      continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)$} $line -> slack verdict]} {
      if {$startpoint eq "" || $endpoint eq ""} {
        close $channel
        stop "slack without a path at line $number of $file"
      }
      if {$verdict eq "VIOLATED"} {
        dict set paths $endpoint [list $startpoint [expr {1000.0 * $slack}]]
      }
      set startpoint ""
      continue
    }
    # Take the pin of each path row, so that the last row before the arrival time names the endpoint
    if {[regexp {^\s+(?:-?[0-9.]+\s+)+(?:[v^]\s+)?(\S+)(?: \([^)]+\))?$} $line -> pin]} {
      set last_pin $pin
      continue
    }
    if {[regexp {^\s+(?:-?[0-9.]+\s+)+\S.*$} $line]} {
      continue
    }
    close $channel
    stop "unparsed line $number of $file: $line"
  }
  close $channel
  return $paths
}

# Parse every report
set reported [dict create]
dict for {report_tag file} $slew_reports {
  set pins [read_slew_report $file 1000.0]
  dict set reported $report_tag $pins
  puts "Read $file: [dict size $pins] pins over the limit at $report_tag"
}
set limits {}
dict for {report_tag pins} $reported {
  foreach values [dict values $pins] {
    lappend limits [format %.1f [lindex $values 0]]
  }
}
set limits [lsort -unique $limits]
if {[llength $limits] != 1} {
  stop "the slew reports give limits of $limits ps, one data limit expected"
}
set limit_ps [lindex $limits 0]

# Aim the trial swaps at the limit less the ECO's own slew margin, which flow/eco.tcl repairs to
if {![info exists ::env(ESKER_ECO_SLEW_MARGIN)]} {
  stop "ESKER_ECO_SLEW_MARGIN is not set; run this script through the flow's run target"
}
set target_ps [expr {$limit_ps * (1.0 - $::env(ESKER_ECO_SLEW_MARGIN) / 100.0)}]
puts [format "Data transition limit %.1f ps, swaps aimed at %.1f ps" $limit_ps $target_ps]
set hold_paths [read_hold_report $hold_report]
puts "Read $hold_report: [dict size $hold_paths] endpoints below 0 at $hold_tag"

# Read the libraries of one corner, the database, the constraints and the parasitics
puts "Reading the $corner libraries"
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
suppress_message STA 1212
foreach lib $libraries {
  read_liberty $lib
}
puts "Reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Time the functional mode as sign-off does, with scan_en held at 0
unset -nocomplain ::env(ESKER_SCAN_EN_FREE)
set ::clock_tree_built 1
puts "Reading $sdc_file"
read_sdc $sdc_file
puts "Reading $spef_file"
read_spef $spef_file

# Compare the recomputed slew violators with the report of this corner
set work_dir [file dirname $out_file]
set own_report $work_dir/max_slew_$tag.rpt
report_check_types -max_slew -violators -max_count 10000000 -digits 4 > $own_report
set own_pins [read_slew_report $own_report 1.0]
puts "Recomputed [dict size $own_pins] pins over the limit at $tag"
proc compare {what reported found tolerance} {
  set misses 0
  set worst 0.0
  dict for {name value} $reported {
    if {[dict exists $found $name]} {
      set worst [expr {max($worst, abs($value - [dict get $found $name]))}]
    } elseif {abs($value) > $tolerance} {
      puts "  reported, not recomputed: $name ([format %.2f $value] ps past the limit)"
      incr misses
    }
  }
  dict for {name value} $found {
    if {![dict exists $reported $name] && abs($value) > $tolerance} {
      puts "  recomputed, not reported: $name ([format %.2f $value] ps past the limit)"
      incr misses
    }
  }
  set ok [expr {$misses == 0 && $worst <= $tolerance}]
  puts [format "%s %s: %d reported, %d recomputed, %d outside %.1f ps, values within %.2f ps" \
    [expr {$ok ? "MATCH" : "MISMATCH"}] $what [dict size $reported] [dict size $found] $misses $tolerance $worst]
  return $ok
}
set matched 1
if {[dict exists $reported $tag]} {
  set reported_over [dict map {pin values} [dict get $reported $tag] {
    lassign $values limit slew
    expr {$slew - $limit}
  }]
  set found_over [dict map {pin values} $own_pins {
    lassign $values limit slew
    expr {$slew - $limit}
  }]
  set matched [expr {[compare "slew at $tag" $reported_over $found_over $tolerance_ps] && $matched}]
}

# Compare the recomputed hold violators with the report of this corner
if {$hold_tag eq $tag} {
  set found_hold [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      dict set found_hold [get_full_name [get_property $path endpoint]] $slack
    }
  }
  set reported_slack [dict map {pin values} $hold_paths {lindex $values 1}]
  set matched [expr {[compare "hold at $tag" $reported_slack $found_hold $tolerance_ps] && $matched}]
}
if {!$matched} {
  stop "the recomputed violators at $tag differ from the sign-off report"
}

# Name the unit of an instance from its hierarchical name
# The netlist is flat, so only registers, macros and a few kept cells carry their RTL path.
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(g_lane\[[0-9]+\]\.[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^[a-z][A-Za-z0-9_]*\$_} $name]} {
    return top
  }
  return ""
}

proc origin_of {name} {
  if {[regexp {^_[0-9]+_$} $name]} {
    return synthesis
  }
  if {[regexp {^(place|hold|wire|rebuffer|load_slew|input|output|clone|split|max_length|fanout)[0-9]+$} $name -> kind]} {
    return $kind
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|clkrep)} $name]} {
    return clock
  }
  return rtl
}

proc kind_of {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  foreach {pattern kind} {DFF* flop SDF* flop DHL* flop DLL* flop ICG* gate BUF* buffer HB* buffer
                          INV* inverter TIE* tie} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return logic
}

proc is_clock_cell {inst} {
  set name [$inst getName]
  return [expr {[origin_of $name] eq "clock" || [kind_of [$inst getMaster]] eq "gate"}]
}

# Find the unit of a net
# A net without a named driver or load takes the unit of the nearest named cells, searched level by
# level through the fan-in of its driver and the fan-out of its loads, fan-in first.
proc net_unit {net} {
  set fanin [list $net]
  set fanout [list $net]
  set seen [dict create [$net getName] 1]
  for {set depth 0} {$depth <= 12} {incr depth} {
    set tally [dict create]
    set next_in {}
    foreach item $fanin {
      foreach iterm [$item getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set unit [unit_of [$inst getName]]
        if {$unit ne ""} {
          dict incr tally $unit
        } elseif {![is_clock_cell $inst]} {
          foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {[$input isInputSignal] && $input_net ne "NULL" && ![dict exists $seen [$input_net getName]]} {
              dict set seen [$input_net getName] 1
              lappend next_in $input_net
            }
          }
        }
      }
    }
    set source [expr {$depth == 0 ? "driver" : "fan-in $depth"}]
    if {[dict size $tally] == 0} {
      set next_out {}
      foreach item $fanout {
        foreach iterm [$item getITerms] {
          if {![$iterm isInputSignal] || [$iterm isClocked]} {
            continue
          }
          set inst [$iterm getInst]
          set unit [unit_of [$inst getName]]
          if {$unit ne ""} {
            dict incr tally $unit
          } elseif {![is_clock_cell $inst]} {
            foreach output [$inst getITerms] {
              set output_net [$output getNet]
              if {[$output isOutputSignal] && $output_net ne "NULL" && ![dict exists $seen [$output_net getName]]} {
                dict set seen [$output_net getName] 1
                lappend next_out $output_net
              }
            }
          }
        }
      }
      set source [expr {$depth == 0 ? "load" : "fan-out $depth"}]
      set fanout $next_out
    }
    if {[dict size $tally] > 0} {
      set ranked [lsort -stride 2 -index 1 -integer -decreasing $tally]
      set total [tcl::mathop::+ {*}[dict values $tally]]
      if {[dict size $tally] > 1} {
        append source " ([lindex $ranked 1] of $total, also [join [dict keys [lrange $ranked 2 end]] {, }])"
      }
      return [list [lindex $ranked 0] $source]
    }
    set fanin $next_in
    if {[llength $fanin] == 0 && [llength $fanout] == 0} {
      break
    }
  }
  return [list none "no named cell within 12 levels"]
}

# List the sizes of each cell function
# A stronger cell is a larger size or a faster threshold voltage (R, then L, then SL) of the same
# function, tried narrowest first, so that a swap in place comes before one that needs room. A cell
# on the flow's dont_use list is marked, because the repair commands skip it but a hand ECO may still
# take it (SDFHx2 for an SDFHx1).
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
set threshold_ranks {R 0 L 1 SL 2}
proc size_of {name} {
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
    set size [size_of $name]
    if {$size eq ""} {
      continue
    }
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        append name ":dont_use"
        break
      }
    }
    lassign $size base strength rank
    dict lappend functions $base [list [$master getWidth] $rank $strength $name]
  }
}

proc stronger_cells {name} {
  global functions
  set size [size_of $name]
  if {$size eq "" || ![dict exists $functions [lindex $size 0]]} {
    return {}
  }
  lassign $size base strength rank
  set cells {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -real [dict get $functions $base]]]] {
    lassign $item width item_rank item_strength item_name
    if {$item_strength > $strength || ($item_strength == $strength && $item_rank > $rank)} {
      lappend cells $item_name
    }
  }
  return $cells
}

proc worst_slew {nets} {
  set worst 0.0
  foreach net $nets {
    foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Try stronger cells for a net's driver
# Each cell is swapped in, timed on the extracted parasitics (which stay with the net) and taken out
# again. The first cell that brings the net under the target is kept, with the worst slew on the nets
# into the driver before and after, because the stronger cell loads them more.
set tried [dict create]
proc try_sizes {driver net target} {
  global tried
  if {[dict exists $tried $driver]} {
    return [dict get $tried $driver]
  }
  set result [list - - - - -]
  set cell [get_cells -quiet -of_objects [get_pins -quiet $driver]]
  if {[llength $cell] == 1} {
    set original [get_property [get_lib_cells -of_objects $cell] name]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set input_net [get_nets -quiet -of_objects $pin]
      if {![get_property $pin is_register_clock] && [llength $input_net] == 1} {
        lappend inputs $input_net
      }
    }
    set width [[[ord::get_db] findMaster $original] getWidth]
    set upstream_before [format %.1f [worst_slew $inputs]]
    set dbu [[ord::get_db_block] getDefUnits]
    foreach candidate [stronger_cells $original] {
      set master [lindex [split $candidate :] 0]
      replace_cell $cell $master
      set slew [worst_slew [list $net]]
      set upstream [worst_slew $inputs]
      set added [expr {double([[[ord::get_db] findMaster $master] getWidth] - $width) / $dbu}]
      set result [list "none up to $candidate" [format %.1f $slew] $upstream_before [format %.1f $upstream] \
        [format %.3f $added]]
      if {$slew <= $target} {
        lset result 0 $candidate
        break
      }
    }
    replace_cell $cell $original
  }
  dict set tried $driver $result
  return $result
}

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return INF
  }
  return [format %.1f $value]
}

# Add up the routed segments of a net
# dbWire getLength gives no number in Tcl, so the segments are walked. Their sum is within 0.1 um of
# report_wire_length on the nets tried.
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set total 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        incr total [$shape getLength]
      }
    }
  }
  return $total
}

# Describe one pin and its net
set scene [sta::cmd_scene]
proc worst_slew_of_pin {name is_port} {
  if {$is_port} {
    return [get_property [get_ports $name] slew_max]
  }
  return [get_property [get_pins $name] slew_max]
}

proc describe {name with_sizes} {
  global block dbu scene target_ps
  set pin [get_pins -quiet $name]
  set is_port 0
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
    set is_port 1
  }
  if {[llength $pin] != 1} {
    stop "no pin or port $name in the database"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    stop "$name has no net"
  }
  set dbnet [sta::sta_to_db_net $net]
  set driver ""
  set fanout 0
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  foreach bterm [$dbnet getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      incr fanout
    }
  }
  if {$driver eq ""} {
    stop "the net of $name has no driver"
  }
  set driver_is_port [string match *dbBTerm* $driver]
  if {$driver_is_port} {
    set driver_name [$driver getName]
    set master port
    set kind port
    set origin port
    set drive -
  } else {
    set inst [$driver getInst]
    set driver_name "[string map {\\ ""} [$inst getName]]/[[$driver getMTerm] getName]"
    set master [[$inst getMaster] getName]
    set kind [kind_of [$inst getMaster]]
    set origin [origin_of [$inst getName]]
    set drive [format %g [lindex [size_of $master] 1]]
  }
  set length [expr {double([routed_length $dbnet]) / $dbu}]
  set capacitance [expr {1e15 * [$net capacitance $scene max]}]
  lassign [net_unit $dbnet] unit unit_source
  set macro_pin 0
  if {!$is_port} {
    set macro_pin [[sta::sta_to_db_master [get_lib_cells -of_objects [get_cells -of_objects $pin]]] isBlock]
  }
  set driver_slew [ps [worst_slew_of_pin $driver_name $driver_is_port]]
  if {$with_sizes} {
    set sizes [try_sizes $driver_name $net $target_ps]
  } else {
    set sizes [list - - - - -]
  }
  return [list [get_full_name $net] $driver_name $master $kind $origin $drive \
    [format %.1f $length] [format %.2f $capacitance] $fanout $unit $unit_source $macro_pin \
    [ps [get_property $pin slew_max]] [ps [get_property $pin slack_max]] [ps [get_property $pin slack_min]] \
    $driver_slew {*}$sizes]
}

# Describe every reported pin and hold endpoint
set columns {item pin reported_at startpoint net driver master kind origin drive wire_um cap_ff fanout \
             unit unit_source macro_pin slew_ps setup_slack_ps hold_slack_ps driver_slew_ps \
             resize_master resize_slew_ps input_slew_ps resize_input_slew_ps resize_width_um}
set slew_pins [dict create]
dict for {report_tag pins} $reported {
  foreach pin [dict keys $pins] {
    dict lappend slew_pins $pin $report_tag
  }
}
puts "Describing [dict size $slew_pins] slew pins and [dict size $hold_paths] hold endpoints at $tag"
set rows {}
foreach pin [lsort [dict keys $slew_pins]] {
  lappend rows [concat [list slew $pin [join [dict get $slew_pins $pin] ,] -] [describe $pin 1]]
}

# Take a hold endpoint's unit from its own cell rather than from its net
dict for {pin values} $hold_paths {
  set row [concat [list hold $pin $hold_tag [lindex $values 0]] [describe $pin 0]]
  set unit [unit_of [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  if {$unit ne ""} {
    lset row [lsearch -exact $columns unit] $unit
    lset row [lsearch -exact $columns unit_source] endpoint
  }
  lappend rows $row
}

# Collect the driver swaps to try together
# The other corners take the slow corner's choices from its table, so that all three time one set.
set swaps [dict create]
if {[info exists ::env(CHECK_SWAPS)] && $::env(CHECK_SWAPS) ne ""} {
  set swaps_file [project_path $::env(CHECK_SWAPS)]
  if {![file readable $swaps_file]} {
    stop "cannot read $swaps_file"
  }
  set channel [open $swaps_file]
  while {[gets $channel line] >= 0 && [string match #* $line]} {}
  set names [split $line \t]
  if {$names ne [lrange $columns 0 end]} {
    close $channel
    stop "$swaps_file has other columns than this script writes"
  }
  while {[gets $channel line] >= 0} {
    set row [split $line \t]
    if {[lindex $row 0] ne "slew"} {
      continue
    }
    dict set swaps [lindex $row [lsearch -exact $columns driver]] [lindex $row [lsearch -exact $columns resize_master]]
  }
  close $channel
  set source $swaps_file
} else {
  foreach row $rows {
    if {[lindex $row 0] ne "slew"} {
      continue
    }
    dict set swaps [lindex $row [lsearch -exact $columns driver]] [lindex $row [lsearch -exact $columns resize_master]]
  }
  set source "this session"
}
set swaps [dict filter $swaps script {driver master} {
  expr {$master ne "-" && ![string match none* $master]}
}]

# Time all swaps at once, then undo them
# The extracted parasitics stay on the nets, so a wider cell's moved pins are not seen.
proc hold_failures {} {
  set count 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < 0} {
      incr count
    }
  }
  return $count
}
set before [format "setup_wns_ps %.1f hold_wns_ps %.1f hold_fails %d" [worst_slack -max] [worst_slack -min] [hold_failures]]
puts "Before the swaps at $tag: slew_pins [dict size $own_pins] $before"
puts "Trying [dict size $swaps] driver swaps from $source together"
set originals {}
dict for {driver master} $swaps {
  set cell [get_cells -of_objects [get_pins $driver]]
  lappend originals $cell [get_property [get_lib_cells -of_objects $cell] name]
  replace_cell $cell [lindex [split $master :] 0]
}
report_check_types -max_slew -violators -max_count 10000000 -digits 4 > $work_dir/trial_max_slew_$tag.rpt
set trial_pins [read_slew_report $work_dir/trial_max_slew_$tag.rpt 1.0]
set trial_nets [lsort -unique [lmap pin [dict keys $trial_pins] {
  get_full_name [get_nets -of_objects [concat [get_pins -quiet $pin] [get_ports -quiet $pin]]]
}]]
set trial_setup [worst_slack -max]
set trial_hold [worst_slack -min]
set trial_hold_fails [hold_failures]
foreach {cell master} $originals {
  replace_cell $cell $master
}
set trial [format "swaps %d slew_pins %d slew_nets %d setup_wns_ps %.1f hold_wns_ps %.1f hold_fails %d" \
  [dict size $swaps] [dict size $trial_pins] [llength $trial_nets] $trial_setup $trial_hold $trial_hold_fails]
puts "Trial at $tag: $trial"
report_check_types -max_slew -violators -max_count 10000000 -digits 4 > $work_dir/undone_max_slew_$tag.rpt
if {[dict size [read_slew_report $work_dir/undone_max_slew_$tag.rpt 1.0]] != [dict size $own_pins]} {
  stop "undoing the trial swaps did not restore the slew violators"
}

# Count the cells and the SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
}

# Write the table
set channel [open $out_file.part w]
puts $channel "# corner $tag limit_ps $limit_ps target_ps [format %.1f $target_ps] cells $cells slvt $slvt"
puts $channel "# before slew_pins [dict size $own_pins] $before"
puts $channel "# trial $trial"
puts $channel [join $columns \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
file rename -force $out_file.part $out_file
puts "Wrote $out_file"
puts "b0_classes: PASS at $tag"
exit 0
