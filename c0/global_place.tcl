# C0 global placement: the lane clock gates' clock, as the tree will give it
#
# Each lane's clock gate stands at the top of the clock tree, and the
# registers that drive its enable stand at its leaves, so once the tree is
# built the gate is clocked about 0.3 ns before them (at SS: the gate's clock
# pin 0.20 to 0.22 ns after clk, the registers 0.42 to 0.59 ns). With ideal
# clocks the placer sees none of this: the enable of lane 1 had 60 ps of
# slack at global placement and 337 ps less once the tree was built, and
# timing repair could not recover the wire of a path that crossed the strip
# four times. Here, for the timing-driven placer only, each lane gate's clock
# pin is given ESKER_GATE_SKEW ps less ideal latency than the registers,
# and its output pin the registers' latency again, so that the paths into the
# gates are timed against the skew they will meet and the placer weights
# their nets. The latencies live only in this step's session: the later
# steps read the floorplan's constraints again, and the clock tree step
# times the built tree.

if {![info exists ::env(ESKER_GATE_SKEW)] || ![string is double -strict $::env(ESKER_GATE_SKEW)]} {
  utl::error FLW 990 "ESKER_GATE_SKEW must give the lane gates' early clock in ps."
}
set gate_clocks [get_pins -quiet {g_lane*.u_gate.u_cell/CLK}]
set gate_outputs [get_pins -quiet {g_lane*.u_gate.u_cell/GCLK}]
if {[llength $gate_clocks] != 2 || [llength $gate_outputs] != 2} {
  utl::error FLW 991 "Found [llength $gate_clocks] lane clock gates, not 2."
}
set_clock_latency [expr {-$::env(ESKER_GATE_SKEW)}] $gate_clocks
set_clock_latency 0 $gate_outputs
puts "Placement: lane gates clocked $::env(ESKER_GATE_SKEW) ps before their registers"
foreach pin $gate_clocks {
  report_checks -path_delay max -to [get_pins [string map {/CLK /ENA} [get_full_name $pin]]] -format end
}
