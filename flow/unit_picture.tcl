# Placement picture by unit

proc stop {detail} {
  puts "FAIL inputs: $detail"
  exit 1
}

# Check the inputs
# Relative paths are read from the project root, because the run target starts in the flow's folder.
set project [file dirname [file dirname [file normalize [info script]]]]
set sdc_file $project/constraints/esker_ec_func.sdc
foreach name {UNIT_ODB UNIT_SPEF UNIT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "set $name"
  }
}
if {![info exists ::env(WC_NLDM_LIB_FILES)] || ![info exists ::env(ADDITIONAL_LIBS)]} {
  stop "WC_NLDM_LIB_FILES is not set; run this script through the flow's run target"
}
set odb_file [file normalize [file join $project $::env(UNIT_ODB)]]
set spef_file [file normalize [file join $project $::env(UNIT_SPEF)]]
set folder [file normalize [file join $project $::env(UNIT_DIR)]]
set libs [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
foreach file [list $odb_file $spef_file $sdc_file {*}$libs] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    stop "cannot read $file"
  }
}
file mkdir $folder

# Read the slow corner, the database, the parasitics and the constraints
# The parasitics go first, because the port budgets take their reference flop
# from the clock arrivals when the constraints are read.
puts "Reading the SS libraries"
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
puts "Reading $odb_file"
read_db $odb_file
puts "Reading $spef_file"
read_spef $spef_file
unset -nocomplain ::env(ESKER_SCAN_EN_FREE)
set ::clock_tree_built 1
puts "Reading $sdc_file"
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# Units and their colours
# Lane 0 takes warm colours and lane 1 cool ones. The byte packer, output
# buffer and carry resolver are drawn with their range coder.
set colours {
  "lane 0 level pipeline" "#e6194b"
  "lane 0 binarizer"      "#f58231"
  "lane 0 CDF stage"      "#ffe119"
  "lane 0 range coder"    "#9a6324"
  "lane 0 other"          "#fabed4"
  "lane 1 level pipeline" "#4363d8"
  "lane 1 binarizer"      "#42d4f4"
  "lane 1 CDF stage"      "#3cb44b"
  "lane 1 range coder"    "#911eb4"
  "lane 1 other"          "#dcbeff"
  "input stage"           "#f032e6"
  "context port"          "#469990"
  "ring node"             "#808000"
  "registers"             "#bfef45"
  "reset stages"          "#800000"
  "scan enable and other" "#a9a9a9"
  "clock tree"            "#000000"
}
set unit_names {
  u_input      "input stage"
  u_level_pipe "level pipeline"
  u_binarizer  "binarizer"
  u_cdf        "CDF stage"
  u_coder      "range coder"
  u_ctx        "context port"
  u_ctx_gate   "context port"
  u_ring       "ring node"
  u_regs       "registers"
}

# Name the unit of an instance from its hierarchical name
# The netlist is flat. Registers, macros and kept cells carry their RTL path,
# whose top instance starts with u_ or g_. The synthesized logic and the
# flow's cells carry none, and clock buffers are named after their net.
proc named_unit {name} {
  global unit_names leftovers
  set parts [split [string map {\\ ""} $name] ./]
  if {[llength $parts] < 2 || ![regexp {^[ug]_} [lindex $parts 0]]} {
    return ""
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
    dict set leftovers "${lane}other" $key 1
    return "${lane}other"
  }
  dict set leftovers "reset stages" $key 1
  return "reset stages"
}
set leftovers [dict create]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

# Find the clock tree cells
# A clock tree cell drives a clock net, or is one of the tree's dummy loads,
# whose output drives nothing.
set clock [dict create]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets $net
  set driver [net_driver $net]
  if {$driver ne ""} {
    dict set clock [$driver getName] 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [dict exists $clock [$inst getName]]} {
      continue
    }
    set loaded 0
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [has_loads [$output getNet]]} {
        set loaded 1
      }
    }
    if {!$loaded} {
      dict set clock [$inst getName] 1
    }
  }
}

# Name the registers, macros and clock gates from their RTL path
# A clock gate is drawn with the clock tree, but its enable logic belongs to
# the unit that the gate is named after.
set unit [dict create]
set how [dict create]
set cells {}
set macros {}
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  } else {
    lappend cells $inst
  }
  set name [$inst getName]
  set label [named_unit $name]
  if {$label ne ""} {
    dict set unit $name $label
    dict set how $name name
    lappend queue $inst
  } elseif {[dict exists $clock $name]} {
    dict set unit $name "clock tree"
    dict set how $name clock
  }
}

# Give each unnamed cell the unit of the nearest named cell it drives
# The search runs back from the registers and macros through every input but
# scan enable, which reaches all units alike. Hold and repair buffers, tie
# cells and scan path buffers go with the cell they feed.
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set label [dict get $unit [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SE"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [dict exists $unit [$driver getName]]} {
      continue
    }
    dict set unit [$driver getName] $label
    dict set how [$driver getName] sink
    lappend queue $driver
  }
}

# Give what is left the unit of its driver
# These are the output port buffers and the logic between a register and a port.
set queue [lmap inst $cells {expr {[dict exists $unit [$inst getName]] ? $inst : [continue]}}]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set label [dict get $unit [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      set sink [$load getInst]
      if {[$load getIoType] ne "INPUT" || [dict exists $unit [$sink getName]] || [dict exists $clock [$sink getName]]} {
        continue
      }
      if {![string match CORE* [[$sink getMaster] getType]]} {
        continue
      }
      dict set unit [$sink getName] $label
      dict set how [$sink getName] driver
      lappend queue $sink
    }
  }
}

# Report how the cells were assigned
# Cells are grouped by the name the tool gave them: synthesis names its cells
# _N_, and the flow's names start with the step (hold, place, wire, input).
set classes [dict create]
set scan_enable 0
foreach inst $cells {
  set name [$inst getName]
  if {![dict exists $unit $name]} {
    dict set unit $name "scan enable and other"
    dict set how $name none
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set pins [lmap load [[$iterm getNet] getITerms] {[$load getMTerm] getName}]
        if {"SE" in $pins} {
          incr scan_enable
        }
      }
    }
  }
  if {[regexp {^_\d+_$} $name]} {
    set class synthesis
  } elseif {[dict get $how $name] eq "name"} {
    set class named
  } elseif {![regexp {^([A-Za-z_]*?)_?\d} $name -> class] || $class eq ""} {
    set class other
  }
  dict incr classes "$class [dict get $how $name]"
}
puts "\nCells by name class and how their unit was found"
puts [format "%-20s %8s %8s %8s %8s %8s" class name sink driver clock none]
foreach class [lsort -unique [lmap key [dict keys $classes] {lindex $key 0}]] {
  set counts [lmap way {name sink driver clock none} {
    expr {[dict exists $classes "$class $way"] ? [dict get $classes "$class $way"] : 0}
  }]
  puts [format "%-20s %8d %8d %8d %8d %8d" $class {*}$counts]
}
puts "$scan_enable of the cells without a unit drive scan enable pins"
dict for {label keys} $leftovers {
  puts "RTL instances drawn as $label: [lsort [dict keys $keys]]"
}

# Sum cells, area and position by unit
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set boxes [dict create]
set stats [dict create]
foreach inst $cells {
  set label [dict get $unit [$inst getName]]
  if {[dict exists $clock [$inst getName]]} {
    set label "clock tree"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  dict lappend boxes $label [list $x0 $y0 $x1 $y1]
  dict lappend stats $label [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
                               [expr {($x1 - $x0) * ($y1 - $y0)}] $x0 $x1]
}
puts "\nStandard cells by unit (x and y in um, core middle at y = [format %.1f $middle] um)"
puts [format "%-22s %6s %9s %7s %7s %7s %7s %7s %7s %7s" \
        unit cells "area um2" "x min" "x max" "x 5%" "x 95%" "mean x" "mean y" "north"]
foreach label [dict keys $colours] {
  if {![dict exists $stats $label]} {
    puts [format "%-22s %6d" $label 0]
    continue
  }
  set rows [dict get $stats $label]
  set count [llength $rows]
  set area [tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]]
  set xs [lsort -real [lmap row $rows {lindex $row 0}]]
  set low [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
  set high [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 4}]]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]] / $count}]
  set north [llength [lmap row $rows {expr {[lindex $row 1] > $middle ? 1 : [continue]}}]]
  puts [format "%-22s %6d %9.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f%%" \
          $label $count $area $low $high \
          [lindex $xs [expr {int(0.05 * ($count - 1))}]] [lindex $xs [expr {int(0.95 * ($count - 1))}]] \
          $mean_x $mean_y [expr {100.0 * $north / $count}]]
}

# Sum each lane's cells north of the middle
foreach lane {0 1} {
  set total 0
  set north 0
  foreach label [dict keys $stats] {
    if {![string match "lane $lane *" $label]} {
      continue
    }
    foreach row [dict get $stats $label] {
      incr total
      if {[lindex $row 1] > $middle} {
        incr north
      }
    }
  }
  puts [format "Lane %d: %d of %d cells north of the middle (%.1f%%)" $lane $north $total [expr {100.0 * $north / $total}]]
}

# List the macros
puts "\nMacros"
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "%-44s %-20s x %6.1f to %6.1f  y %5.1f to %5.1f" \
          [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Trace the worst setup path at SS
puts "\nTiming setup at SS"
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$path eq ""} {
  stop "no setup path was timed"
}
set slack [get_property $path slack]
set start_name [get_full_name [get_property $path startpoint]]
set end_name [get_full_name [get_property $path endpoint]]
puts [format "Worst setup path at SS: %s to %s, slack %+.1f ps" $start_name $end_name $slack]
puts [format "%-36s %-26s %8s %8s %-22s %10s" pin cell "x um" "y um" unit "arrival ps"]
set path_points {}
set previous ""
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set pin_name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set label [dict get $unit [$inst getName]]
  if {[dict get $how [$inst getName]] ni {name clock}} {
    append label " *"
  } elseif {[dict exists $clock [$inst getName]]} {
    append label " (clock)"
  }
  puts [format "%-36s %-26s %8.2f %8.2f %-22s %10.1f" $pin_name [[$inst getMaster] getName] \
          $x $y $label [get_property $point arrival]]
  if {$inst ne $previous} {
    lappend path_points [list $x $y]
    set previous $inst
  }
}
puts "A unit marked * was found through the netlist, not from the cell's name."

# Place the layout in the picture
# Eight pixels a micron show every cell at full size.
set scale 8.0
set margin 24
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
proc px {x} {
  global margin scale die_x0
  return [format %.1f [expr {$margin + ($x - $die_x0) * $scale}]]
}
proc py {y} {
  global margin scale die_y1
  return [format %.1f [expr {$margin + ($die_y1 - $y) * $scale}]]
}
set width [expr {int(2 * $margin + $die_width * $scale)}]
set legend_top [expr {int(2 * $margin + $die_height * $scale)}]
set legend_columns 5
set legend_rows [expr {([dict size $colours] + $legend_columns - 1) / $legend_columns}]
set height [expr {int($legend_top + 56 * ($legend_rows + 3))}]

set mvg_file $folder/placement_units.mvg
set png_file $folder/placement_units.png
set mvg [open $mvg_file w]
puts $mvg "viewbox 0 0 $width $height"
puts $mvg "fill white"
puts $mvg "rectangle 0,0 $width,$height"

# Draw the core outline and its middle line
puts $mvg "fill none"
puts $mvg "stroke '#606060'"
puts $mvg "stroke-width 2"
puts $mvg "rectangle [px [expr {[$core xMin] / double($dbu)}]],[py [expr {[$core yMax] / double($dbu)}]]\
  [px [expr {[$core xMax] / double($dbu)}]],[py [expr {[$core yMin] / double($dbu)}]]"
puts $mvg "push graphic-context"
puts $mvg "stroke-dasharray 16 12"
puts $mvg "line [px [expr {[$core xMin] / double($dbu)}]],[py $middle] [px [expr {[$core xMax] / double($dbu)}]],[py $middle]"
puts $mvg "pop graphic-context"

# Draw the standard cells by unit
puts $mvg "stroke none"
foreach label [dict keys $colours] {
  if {$label eq "clock tree" || ![dict exists $boxes $label]} {
    continue
  }
  puts $mvg "fill '[dict get $colours $label]'"
  foreach box [dict get $boxes $label] {
    lassign $box x0 y0 x1 y1
    puts $mvg "rectangle [px $x0],[py $y1] [px $x1],[py $y0]"
  }
}

# Outline the macros
puts $mvg "fill none"
puts $mvg "stroke '#404040'"
puts $mvg "stroke-width 3"
foreach inst $macros {
  set box [$inst getBBox]
  puts $mvg "rectangle [px [expr {[$box xMin] / double($dbu)}]],[py [expr {[$box yMax] / double($dbu)}]]\
    [px [expr {[$box xMax] / double($dbu)}]],[py [expr {[$box yMin] / double($dbu)}]]"
}

# Draw the clock wires over the cells
# Nets that reach registers and macros are drawn thin, and the nets between
# clock buffers thick, so that the tree stands out from its leaves.
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net $clock_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![dict exists $clock [[$iterm getInst] getName]]} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    puts $mvg "stroke '#505050'"
    puts $mvg "stroke-width 1"
  } else {
    puts $mvg "stroke black"
    puts $mvg "stroke-width 2.5"
  }
  $iterator begin $wire
  while {[$iterator getNextPath $wire_path]} {
    while {[$iterator getNextShape $wire_shape]} {
      set shape [odb::dbWirePathShape_shape_get $wire_shape]
      if {[$shape isVia]} {
        continue
      }
      set x0 [expr {[$shape xMin] / double($dbu)}]
      set y0 [expr {[$shape yMin] / double($dbu)}]
      set x1 [expr {[$shape xMax] / double($dbu)}]
      set y1 [expr {[$shape yMax] / double($dbu)}]
      if {$x1 - $x0 >= $y1 - $y0} {
        set y [expr {($y0 + $y1) / 2}]
        puts $mvg "line [px $x0],[py $y] [px $x1],[py $y]"
      } else {
        set x [expr {($x0 + $x1) / 2}]
        puts $mvg "line [px $x],[py $y0] [px $x],[py $y1]"
      }
    }
  }
}

# Draw the clock tree cells
puts $mvg "stroke none"
puts $mvg "fill black"
foreach box [dict get $boxes "clock tree"] {
  lassign $box x0 y0 x1 y1
  puts $mvg "rectangle [px $x0],[py $y1] [px $x1],[py $y0]"
}

# Draw the worst setup path
set points [join [lmap point $path_points {string cat [px [lindex $point 0]] , [py [lindex $point 1]]}] " "]
puts $mvg "fill none"
puts $mvg "stroke black"
puts $mvg "stroke-width 13"
puts $mvg "polyline $points"
puts $mvg "stroke white"
puts $mvg "stroke-width 7"
puts $mvg "polyline $points"
puts $mvg "fill white"
puts $mvg "stroke black"
puts $mvg "stroke-width 3"
foreach point $path_points {
  lassign $point x y
  puts $mvg "circle [px $x],[py $y] [px $x],[expr {[py $y] + 8}]"
}

# Name the ends of the path
puts $mvg "push graphic-context"
puts $mvg "font DejaVu-Sans-Bold"
puts $mvg "font-size 30"
puts $mvg "stroke none"
puts $mvg "fill black"
puts $mvg "text-undercolor white"
foreach {point text} [list [lindex $path_points 0] launch [lindex $path_points end] capture] {
  lassign $point x y
  puts $mvg "text [px $x],[expr {[py $y] - 16}] ' $text '"
}
puts $mvg "pop graphic-context"

# Write the legend
puts $mvg "font DejaVu-Sans"
puts $mvg "font-size 30"
puts $mvg "stroke none"
set column_width [expr {($width - 2 * $margin) / $legend_columns}]
set index 0
foreach label [dict keys $colours] {
  set x [expr {$margin + ($index % $legend_columns) * $column_width}]
  set y [expr {$legend_top + 56 * ($index / $legend_columns)}]
  set count [expr {[dict exists $boxes $label] ? [llength [dict get $boxes $label]] : 0}]
  puts $mvg "stroke black"
  puts $mvg "stroke-width 1"
  puts $mvg "fill '[dict get $colours $label]'"
  puts $mvg "rectangle $x,$y [expr {$x + 40}],[expr {$y + 34}]"
  puts $mvg "stroke none"
  puts $mvg "fill black"
  puts $mvg "text [expr {$x + 52}],[expr {$y + 29}] '$label ($count)'"
  incr index
}
set y [expr {$legend_top + 56 * $legend_rows + 34}]
puts $mvg "text $margin,$y 'Lines are the routed clock nets, thick black between clock buffers and grey to registers and macros. Grey outlines are the [llength $macros] macros, the dashed line the middle of the core.'"
set y [expr {$y + 56}]
puts $mvg [format "text %d,%d 'White line: worst setup path at SS, %s to %s, %+.1f ps.'" \
             $margin $y $start_name $end_name $slack]
close $mvg
puts "\nLegend (unit, colour, cells)"
foreach label [dict keys $colours] {
  set count [expr {[dict exists $boxes $label] ? [llength [dict get $boxes $label]] : 0}]
  puts [format "%-22s %s %6d" $label [dict get $colours $label] $count]
}

# Render the picture and a small copy
# The small copy is mapped onto the legend's own colours and a few greys,
# because a general 64-colour reduction merged the colours of the small units.
exec convert mvg:$mvg_file -depth 8 $png_file
puts "Picture: $png_file"
set palette_file $folder/placement_units_palette.png
set greys {"#ffffff" "#e0e0e0" "#c0c0c0" "#808080" "#606060" "#505050" "#404040" "#202020"}
exec convert {*}[lmap colour [concat [dict values $colours] $greys] {string cat xc: $colour}] +append $palette_file
set small_file $folder/placement_units_small.png
exec convert $png_file -resize 900x +dither -remap $palette_file PNG8:$small_file
puts "Picture: $small_file ([file size $small_file] bytes)"
