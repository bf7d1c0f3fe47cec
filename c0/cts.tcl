# C0 clock tree setup

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Take the macro clock gates off the clock nets
# Each macro clock pin is driven by a gate of its own. The tree builder would
# put every gate on a tree of its own, so the gates are hung on the register
# tree after the tree is built, where A0 hangs its macro clock buffers.
set block [ord::get_db_block]
set ::macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 984 "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate."
    }
    if {[llength [$net getITerms]] != 2} {
      utl::error FLW 985 "The gate of [$inst getName]/[[$iterm getMTerm] getName] drives other pins too."
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    set source [$clock_pin getNet]
    if {$source eq "NULL"} {
      utl::error FLW 986 "Gate [$gate getName] has no clock."
    }
    lappend ::macro_gates [list [$gate getName] [$inst getName] [[$iterm getMTerm] getName] [$source getName]]
    $clock_pin disconnect
  }
}

# A0's hook finds no macro pin on a clock net
set ::macro_clock_pins {}
puts "Clock: [llength $::macro_gates] macro clock gates taken off their nets"

# Bound the fanout of the tree's levels, as A0's tree setup does
# (flow/cts.tcl); the bound is lifted after the tree is built.
if {[info exists ::env(ESKER_CTS_MAX_FANOUT)] && $::env(ESKER_CTS_MAX_FANOUT) ne ""} {
  set_max_fanout $::env(ESKER_CTS_MAX_FANOUT) [current_design]
  puts "Clock: tree levels bounded to a fanout of $::env(ESKER_CTS_MAX_FANOUT)"
}
