# Clock transition at C0's macro clock gates
#
# The specification's rule for the macro gates ("Clock tree at the gates"):
# every net that feeds a gate, and every gated net between a gate and its
# pin buffer, meets the 80 ps clock limit at SS after routing. The sign-off
# clocks check judges the macro pins themselves, not the gates, which are
# no sinks. This check times the routed database at SS on the sign-off
# parasitics and fails on any of the 36 gates over the limit, on a count
# other than 36, or on a missing input.
#
# Usage, through the flow's run target with C0's configuration:
#   CHECK_ODB=6_final.odb CHECK_SDC=func.sdc CHECK_SPEF=SS.spef \
#     make -C $FLOW_HOME DESIGN_CONFIG=$PWD/c0/config.mk ... run RUN_SCRIPT=$PWD/c0/gate_slews.tcl

set limit 80.0
set expected 36

proc stop {detail} {
  puts "gate slews: FAIL $detail"
  exit 1
}

foreach name {CHECK_ODB CHECK_SDC CHECK_SPEF SLOW_LIB_FILES} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_SPEF) {*}$::env(SLOW_LIB_FILES)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
  stop "read_spef: $message"
}

proc pin_slew {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    stop "no timer pin $name"
  }
  set slews {}
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {$slew eq "" || ![string is double $slew]} {
      stop "no $edge slew at $name"
    }
    lappend slews $slew
  }
  return [tcl::mathfunc::max {*}$slews]
}

# Slews in the libraries' unit, ps
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  stop "the time unit is not ps"
}

# Each macro clock pin, its buffer and its gate
set block [ord::get_db_block]
set count 0
set over 0
set worst 0.0
set worst_name ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      stop "[$inst getName]/[[$iterm getMTerm] getName] has no driver"
    }
    set buffer [[$net getFirstOutput] getInst]
    set buffer_input [$buffer findITerm A]
    if {$buffer_input eq "NULL" || [$buffer_input getNet] eq "NULL"} {
      stop "[$buffer getName] drives a macro clock pin and is no buffer"
    }
    set gate_output [[$buffer_input getNet] getFirstOutput]
    if {$gate_output eq "NULL" || ![string match ICG* [[[$gate_output getInst] getMaster] getName]]} {
      stop "[$inst getName]/[[$iterm getMTerm] getName] is not behind a clock gate and a buffer"
    }
    set gate [$gate_output getInst]
    incr count
    set gate_name [string map {\\ {}} [$gate getName]]
    set buffer_name [string map {\\ {}} [$buffer getName]]
    set feed [pin_slew $gate_name/CLK]
    set gated [pin_slew $buffer_name/A]
    foreach {slew where} [list $feed $gate_name/CLK $gated $buffer_name/A] {
      set ps $slew
      if {$ps > $worst} {
        set worst $ps
        set worst_name $where
      }
      if {$ps > $limit} {
        incr over
        puts [format "gate slews: over %.1f ps at %s" $ps $where]
      }
    }
    puts [format "gate slews: %-58s feed %6.1f ps, gated %6.1f ps" $gate_name \
      $feed $gated]
  }
}

if {$count != $expected} {
  stop "$count gated macro clock pins, where the specification has $expected"
}
set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
puts [format "gate slews: %s %d gates, %d pins over %.0f ps at SS, worst %.1f ps at %s" \
  $verdict $count $over $limit $worst $worst_name]
exit [expr {$over == 0 ? 0 : 1}]
