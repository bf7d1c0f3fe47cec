# Transition on every clock net, one corner and one mode a session
#
# The requirements hold clock nets to 80 ps of transition, and the
# constraints carry it as set_max_transition -clock_path 80. The sign-off
# clocks check judges the slew at the sinks at one corner, and its
# electrical check holds the pins inside a tree to the data limit only.
# This check times a final database on the sign-off parasitics of one
# corner, under one mode's constraints, and judges the rise and fall slew
# at every pin of every net in the trees of clk and ring_clk: the port net,
# the upper levels, the leaf nets, the nets that feed a clock gate, the
# nets that a gate drives, and the register and macro clock pins.
#
# The tree is walked in the database from the two clock ports, through
# buffers, inverters and clock gates, to the pins that take the clock. The
# walk is the tree's own count; the check fails if the timer's clock
# network holds other nets, if a net's pins differ between the database and
# the timer, if a register or a macro clock pin lies off the tree, if a pin
# has no slew, if any input is missing or unread, or if any pin is over the
# limit.
#
# Inputs (environment), through the flow's run target for the libraries:
#   CHECK_ODB     the final database
#   CHECK_SDC     the mode's constraints
#   CHECK_SPEF    the sign-off parasitics of the corner, or "placement" to
#                 judge a database before routing on the placement estimate
#                 (clock wires as the tree stage sets them)
#   CHECK_LIMIT   optional, the limit in ps (80); a lower figure judges an
#                 estimate with margin
#   CHECK_CORNER  SS, TT or FF
#   CHECK_MODE    func or shift
#   SLEWS_TABLES  folder for the pin and net tables of this corner and mode,
#                 an absolute path; named apart from the project checks'
#                 CHECK_OUT, which a make command line would pass down over it

set limit 80.0
if {[info exists ::env(CHECK_LIMIT)] && $::env(CHECK_LIMIT) ne ""} {
  set limit $::env(CHECK_LIMIT)
}
set clock_ports {clk ring_clk}

# A flow stage may source this file in its own session, with the design,
# its corners and its constraints loaded, to judge the tree on the stage's
# estimates: it then sets ::clock_slews_in_session to 1 and CHECK_SPEF to
# the estimate, and the check returns its verdict as ::clock_slews_verdict
# instead of ending the session.
set in_session [expr {[info exists ::clock_slews_in_session] && $::clock_slews_in_session}]

proc stop {detail} {
  if {$::clock_slews_in_session_flag} {
    error "clock slews: FAIL $detail"
  }
  puts "clock slews: FAIL $detail"
  exit 1
}
set ::clock_slews_in_session_flag $in_session

set required {CHECK_SPEF CHECK_CORNER CHECK_MODE SLEWS_TABLES}
if {!$in_session} {
  lappend required CHECK_ODB CHECK_SDC ADDITIONAL_LIBS
}
foreach name $required {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
# The flow's run target starts in the flow's folder, so the tables' folder
# must be an absolute path
if {[file pathtype $::env(SLEWS_TABLES)] ne "absolute"} {
  stop "SLEWS_TABLES is $::env(SLEWS_TABLES); give an absolute path"
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set lib_keys {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $lib_keys $corner]} {
  stop "CHECK_CORNER is $corner; use SS, TT or FF"
}
if {$mode ni {func shift}} {
  stop "CHECK_MODE is $mode; use func or shift"
}
set estimate [expr {$::env(CHECK_SPEF) in {placement global_routing} ? $::env(CHECK_SPEF) : ""}]
if {$in_session} {
  if {$estimate eq ""} {
    stop "a flow session judges an estimate: set CHECK_SPEF to placement or global_routing"
  }
  if {[catch {estimate_parasitics -$estimate} message]} {
    stop "estimate_parasitics -$estimate: $message"
  }
  file mkdir $::env(SLEWS_TABLES)
} else {
  set lib_key [dict get $lib_keys $corner]
  if {![info exists ::env($lib_key)] || [llength $::env($lib_key)] == 0} {
    stop "$lib_key is not set; run this script through the flow's run target"
  }
  set libs [concat $::env($lib_key) $::env(ADDITIONAL_LIBS)]
  set inputs [list $::env(CHECK_ODB) $::env(CHECK_SDC) {*}$libs]
  if {$estimate eq ""} {
    lappend inputs $::env(CHECK_SPEF)
  } elseif {$estimate eq "global_routing"} {
    # Guides read from a file give no parasitics (GRT-0008), so that
    # estimate is judged only in the global route stage's own session.
    stop "the global routing estimate is judged in the global route stage's session"
  }
  foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
      stop "cannot read $file"
    }
  }
  file mkdir $::env(SLEWS_TABLES)

  # Read the libraries, the database, the mode and the parasitics
  foreach lib $libs {
    if {[catch {read_liberty $lib} message]} {
      stop "read_liberty $lib: $message"
    }
  }
  if {[catch {read_db $::env(CHECK_ODB)} message]} {
    stop "read_db: $message"
  }
  # Sign-off's modes hold scan_en by case analysis; the flow's setting that
  # leaves it free does not apply here.
  unset -nocomplain ::env(ESKER_SCAN_EN_FREE)
  set ::clock_tree_built 1
  if {[catch {source $::env(CHECK_SDC)} message]} {
    stop "reading $::env(CHECK_SDC): $message"
  }
  set_propagated_clock [all_clocks]
  if {$estimate eq ""} {
    if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
      stop "read_spef: $message"
    }
  } else {
    # The platform's layer figures for signal wires, and clock wires on M5 as
    # the tree stage estimates them
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[catch {estimate_parasitics -$estimate} message]} {
      stop "estimate_parasitics -$estimate: $message"
    }
  }
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  stop "the time unit is not ps"
}
foreach clock $clock_ports {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    stop "the constraints define no clock $clock"
  }
}

set block [ord::get_db_block]

# Cells that pass the clock on: buffers, inverters and clock gates. An
# inverter with its output open is the tree builder's dummy load and ends
# the walk there.
proc passes_clock {inst} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc net_name {net} {
  return [$net getName]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Walk each tree from its port
# Each net is recorded with its class, the gate above it and its depth.
set net_class [dict create]
set net_order {}
set sinks {}
set dummies 0
set tree_buffers 0
set tree_gates 0
set off_clock {}
foreach clock $clock_ports {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no net on the port $clock"
  }
  set queue [list [list [$bterm getNet] port $clock 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net class tree depth
    set name [net_name $net]
    if {[dict exists $net_class $name]} {
      stop "net $name is reached twice"
    }
    set loads {}
    set feeds_gate 0
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend off_clock [iterm_name $iterm]
        continue
      }
      if {[passes_clock $inst]} {
        set outputs {}
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend outputs [$output getNet]
          }
        }
        if {![llength $outputs]} {
          incr dummies
          continue
        }
        if {[is_gate $inst]} {
          set feeds_gate 1
          incr tree_gates
        } else {
          incr tree_buffers
        }
        foreach output $outputs {
          lappend loads [list $output [expr {[is_gate $inst] ? "gated" : "tree"}] $tree [expr {$depth + 1}]]
        }
      } else {
        set has_sink 1
        lappend sinks [list [iterm_name $iterm] $name]
      }
    }
    if {$class ni {port gated}} {
      set class [expr {$feeds_gate ? "feed" : ($has_sink ? "leaf" : "upper")}]
    } elseif {$class eq "gated" && $feeds_gate} {
      set class "feed"
    }
    dict set net_class $name [list $class $tree $depth]
    lappend net_order $net
    lappend queue {*}$loads
  }
}
if {[llength $off_clock]} {
  stop "clock nets reach a clock gate at a pin other than CLK: [lrange $off_clock 0 4]"
}

# Every register and every macro clock pin must lie on a tree
set expected_sinks 0
set sink_names [dict create]
foreach sink $sinks {
  dict set sink_names [lindex $sink 0] 1
}
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        incr expected_sinks
        if {![dict exists $sink_names [iterm_name $iterm]]} {
          lappend missing [iterm_name $iterm]
        }
      }
    }
  } elseif {[is_register $inst]} {
    incr expected_sinks
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![dict exists $sink_names [iterm_name $clock_pin]]} {
      lappend missing [$inst getName]/CLK
    }
  }
}
if {[llength $missing]} {
  stop "[llength $missing] register or macro clock pins are off the trees: [lrange $missing 0 4]"
}
if {$expected_sinks != [llength $sinks]} {
  set extra [dict create]
  foreach sink $sinks {
    set iterm_inst [$block findInst [join [lrange [split [lindex $sink 0] /] 0 end-1] /]]
    if {$iterm_inst ne "NULL" && ![is_register $iterm_inst] && ![[$iterm_inst getMaster] isBlock]} {
      dict incr extra "[[$iterm_inst getMaster] getName] [lindex [split [lindex $sink 0] /] end]"
    }
  }
  puts "clock slews: other clock loads: $extra"
  stop "the trees reach [llength $sinks] pins that take the clock, where the database has $expected_sinks registers and macro clock pins"
}

# The timer's clock network must be the walked trees
set timer_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set timer_nets [net_name $net] 1
}
set walked [dict keys $net_class]
set only_timer {}
foreach name [dict keys $timer_nets] {
  if {![dict exists $net_class $name]} {
    lappend only_timer $name
  }
}
set only_walk {}
foreach name $walked {
  if {![dict exists $timer_nets $name]} {
    lappend only_walk $name
  }
}
if {[llength $only_timer] || [llength $only_walk]} {
  stop "the timer's clock network has [dict size $timer_nets] nets and the trees [llength $walked]: [llength $only_timer] only in the timer ([lrange $only_timer 0 2]), [llength $only_walk] only in the trees ([lrange $only_walk 0 2])"
}

# Parasitics must cover every clock net
# An unannotated net has no wire capacitance from a routed database read
# this way, so a net with a driver and a load but no wire capacitance counts
# as unread.
set sta_scene [sta::cmd_scene]

# Routed length of a net, from the router's own report; 0 where the net has
# no wires, as on a database judged before routing
set ::length_file [file join $::env(SLEWS_TABLES) wire_length.csv]
proc routed_length {name} {
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] eq "NULL"} {
    return [list 0.0 -]
  }
  file delete $::length_file
  report_wire_length -net $name -detailed_route -verbose -file $::length_file
  set source [open $::length_file]
  set lines [split [string trim [read $source]] \n]
  close $source
  if {[llength $lines] != 2} {
    stop "unexpected wire length report for $name"
  }
  set header [split [string trim [lindex $lines 0]]]
  set fields [split [string trim [lindex $lines 1]]]
  set length [lindex $fields 2]
  if {[lindex $header 2] ne "total_wl" || ![string is double -strict $length]} {
    stop "unexpected wire length report for $name: [lindex $lines 1]"
  }
  # Length on each metal layer, as M5:12.3
  set layers {}
  foreach key $header value $fields {
    if {[regexp {^(M[0-9])_wl$} $key -> layer] && [string is double -strict $value] && $value >= 0.5} {
      lappend layers [format "%s:%.0f" $layer $value]
    }
  }
  return [list $length [expr {[llength $layers] ? [join $layers ,] : "-"}]]
}

# Judge every pin
set pin_file [open $::env(SLEWS_TABLES)/pins.tsv w]
set net_file [open $::env(SLEWS_TABLES)/nets.tsv w]
puts $pin_file "class\tnet\tpin\tcell\trise_ps\tfall_ps"
puts $net_file "class\ttree\tdepth\tnet\tdriver\tdriver_cell\tfanout\twire_um\tlayers\tload_fF\twire_fF\tworst_ps"
set pins 0
set over 0
set worst 0.0
set worst_pin ""
set worst_net ""
set class_over [dict create]
set unannotated {}
foreach net $net_order {
  set name [net_name $net]
  lassign [dict get $net_class $name] class tree depth
  set sta_net [get_nets -quiet $name]
  if {[llength $sta_net] != 1} {
    stop "the timer has no net $name"
  }
  set db_pins {}
  foreach iterm [$net getITerms] {
    lappend db_pins [iterm_name $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend db_pins [$bterm getName]
  }
  set timer_pins [get_pins -quiet -of_objects $sta_net]
  set timer_ports [get_ports -quiet -of_objects $sta_net]
  if {[llength $timer_pins] + [llength $timer_ports] != [llength $db_pins]} {
    stop "net $name has [llength $db_pins] pins in the database and [expr {[llength $timer_pins] + [llength $timer_ports]}] in the timer"
  }
  set wire_cap [$sta_net wire_capacitance $sta_scene max]
  set load_cap [$sta_net capacitance $sta_scene max]
  if {$estimate eq "" && [llength $db_pins] > 1 && $wire_cap <= 0.0} {
    lappend unannotated $name
  }
  lassign [routed_length $name] wire_um layers
  set driver "-"
  set driver_cell "-"
  set output [$net getFirstOutput]
  if {$output ne "NULL"} {
    set driver [iterm_name $output]
    set driver_cell [[[$output getInst] getMaster] getName]
  } elseif {[llength [$net getBTerms]]} {
    set driver [[lindex [$net getBTerms] 0] getName]
    set driver_cell port
  }
  set net_worst 0.0
  foreach object [concat $timer_ports $timer_pins] {
    set full [get_full_name $object]
    set slews {}
    foreach edge {rise fall} {
      set slew [get_property $object slew_max_$edge]
      if {$slew eq "" || ![string is double -strict $slew]} {
        stop "no $edge slew at $full on $name"
      }
      lappend slews $slew
    }
    set pin_slew [tcl::mathfunc::max {*}$slews]
    set pin_class $class
    if {[llength $timer_pins] && [lsearch -exact $timer_pins $object] >= 0 && [$object is_load]} {
      set inst [[ord::get_db_block] findInst [get_full_name [$object instance]]]
      if {$inst ne "NULL" && ![passes_clock $inst]} {
        set pin_class sink
      }
    }
    set cell [expr {[lsearch -exact $timer_ports $object] >= 0 ? "port" : [get_full_name [get_lib_cells -of_objects [$object instance]]]}]
    puts $pin_file [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $pin_class $name $full $cell {*}$slews]
    incr pins
    if {$pin_slew > $net_worst} {
      set net_worst $pin_slew
    }
    if {$pin_slew > $worst} {
      set worst $pin_slew
      set worst_pin $full
      set worst_net $name
    }
    if {$pin_slew > $limit} {
      incr over
      dict incr class_over $pin_class
    }
  }
  puts $net_file [format "%s\t%s\t%d\t%s\t%s\t%s\t%d\t%.1f\t%s\t%.2f\t%.2f\t%.2f" $class $tree $depth $name \
    $driver $driver_cell [expr {[llength $db_pins] - 1}] $wire_um $layers [expr {$load_cap * 1e15}] \
    [expr {$wire_cap * 1e15}] $net_worst]
}
close $pin_file
close $net_file
if {[llength $unannotated]} {
  stop "[llength $unannotated] clock nets have no parasitics from $::env(CHECK_SPEF): [lrange $unannotated 0 2]"
}

set counts {}
foreach class {port upper leaf feed gated sink} {
  lappend counts "$class [expr {[dict exists $class_over $class] ? [dict get $class_over $class] : 0}]"
}
set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
puts [format "clock slews: %s %s %s%s: %d nets, %d pins, %d sinks, %d buffers and inverters, %d gates, %d dummy loads; %d pins over %.0f ps (%s); worst %.1f ps at %s on %s" \
  $verdict $corner $mode [expr {$estimate eq "" ? "" : " (estimate after $estimate)"}] [llength $net_order] $pins [llength $sinks] \
  $tree_buffers $tree_gates $dummies $over $limit \
  [join $counts ", "] $worst $worst_pin $worst_net]
if {$in_session} {
  set ::clock_slews_verdict $verdict
  return
}
exit [expr {$over == 0 ? 0 : 1}]
