# Clock tree setup

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, more than twice M5, which is
# where the clock nets are routed.
set_wire_rc -clock -layer M5

# Take the macros off the clock nets
# The tree builder would put every macro on a macro tree of its own, clocked
# well before the flops that launch into it. The pins are hung on the register
# tree after the tree is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
    incr found
  }
  if {$found == 0} {
    utl::error FLW 931 "Macro [$inst getName] has no clock pin on a net."
  }
}
puts "Clock: [llength $::macro_clock_pins] macro clock pins taken off their nets"

# Bound the fanout of the tree's levels
# The tree builder stops dividing the die for its upper levels once a region
# holds at most 15 sink clusters, and the nets that then join up to 15 (and,
# after clustering, up to 25) cluster buffers spanned 100 to 165 um and
# reached 105 ps at SS. A design fanout limit is the builder's only other
# stop: it then divides further and clusters no more sinks than the limit.
# The limit is lifted again once the tree is built (post_cts.tcl), so that
# it reaches no data net.
if {[info exists ::env(ESKER_CTS_MAX_FANOUT)] && $::env(ESKER_CTS_MAX_FANOUT) ne ""} {
  set_max_fanout $::env(ESKER_CTS_MAX_FANOUT) [current_design]
  puts "Clock: tree levels bounded to a fanout of $::env(ESKER_CTS_MAX_FANOUT)"
}
