B0 constraints: 10 ps hold uncertainty on both clocks, 140 ps data transition limit

--- a/constraints/esker_ec_func.sdc
+++ b/constraints/esker_ec_func.sdc
@@ -1,4 +1,4 @@
-# Esker-EC functional mode
+# Esker-EC functional mode, B0
 
 set_units -time ps -capacitance fF
 
@@ -10,12 +10,12 @@
 # Core clock
 create_clock -name clk -period 1111 [get_ports clk]
 set_clock_uncertainty -setup 30 [get_clocks clk]
-set_clock_uncertainty -hold 5 [get_clocks clk]
+set_clock_uncertainty -hold 10 [get_clocks clk]
 
 # Ring clock
 create_clock -name ring_clk -period 10000 [get_ports ring_clk]
 set_clock_uncertainty -setup 30 [get_clocks ring_clk]
-set_clock_uncertainty -hold 5 [get_clocks ring_clk]
+set_clock_uncertainty -hold 10 [get_clocks ring_clk]
 
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
   set_propagated_clock [all_clocks]
@@ -33,7 +33,7 @@
 set_timing_derate -late -cell_delay 1.10 $typical_only
 
 # Transition limits
-set_max_transition 200 [current_design]
+set_max_transition 140 [current_design]
 set_max_transition -clock_path 80 [all_clocks]
 
 # Boundary drive and load
--- a/constraints/esker_ec_shift.sdc
+++ b/constraints/esker_ec_shift.sdc
@@ -1,16 +1,16 @@
-# Esker-EC scan shift mode
+# Esker-EC scan shift mode, B0
 
 set_units -time ps -capacitance fF
 
 # Core clock
 create_clock -name clk -period 10000 [get_ports clk]
 set_clock_uncertainty -setup 30 [get_clocks clk]
-set_clock_uncertainty -hold 5 [get_clocks clk]
+set_clock_uncertainty -hold 10 [get_clocks clk]
 
 # Ring clock
 create_clock -name ring_clk -period 10000 [get_ports ring_clk]
 set_clock_uncertainty -setup 30 [get_clocks ring_clk]
-set_clock_uncertainty -hold 5 [get_clocks ring_clk]
+set_clock_uncertainty -hold 10 [get_clocks ring_clk]
 
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
   set_propagated_clock [all_clocks]
@@ -28,7 +28,7 @@
 set_timing_derate -late -cell_delay 1.10 $typical_only
 
 # Transition limits
-set_max_transition 200 [current_design]
+set_max_transition 140 [current_design]
 set_max_transition -clock_path 80 [all_clocks]
 
 # Boundary drive and load
