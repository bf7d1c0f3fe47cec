# Esker-EC scan shift mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 5 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file have only a typical view, so their delays carry 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Transition limits
set_max_transition 200 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# Boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Hold scan_en at 1 so that every scan flop shifts and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Core scan chains 0 to 10
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                              scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                               scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$core -max 3000 $core_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max 3000 $core_scan_out

# Coefficient input
set coef_inputs [get_ports {coef_data* coef_desc* coef_valid}]
set_input_delay {*}$core -min 0 $coef_inputs
set_input_delay {*}$core -max 400 $coef_inputs
set_output_delay {*}$core -min 0 [get_ports coef_ready]
set_output_delay {*}$core -max 400 [get_ports coef_ready]

# Lane byte outputs
set lane_outputs [get_ports {lane0_data* lane0_keep* lane0_last lane0_valid
                             lane1_data* lane1_keep* lane1_last lane1_valid}]
set lane_inputs [get_ports {lane0_ready lane1_ready}]
set_output_delay {*}$core -min 0 $lane_outputs
set_output_delay {*}$core -max 445 $lane_outputs
set_input_delay {*}$core -min 0 $lane_inputs
set_input_delay {*}$core -max 445 $lane_inputs

# Context port
set ctx_inputs [get_ports {ctx_in_data* ctx_in_valid ctx_out_ready}]
set ctx_outputs [get_ports {ctx_out_data* ctx_out_valid ctx_in_ready}]
set_input_delay {*}$core -min 0 $ctx_inputs
set_input_delay {*}$core -max 555 $ctx_inputs
set_output_delay {*}$core -min 0 $ctx_outputs
set_output_delay {*}$core -max 555 $ctx_outputs

# The coefficient, lane and context ports carry no traffic while shifting, and the functional mode times them.
# Only setup is cut, so the hold checks, which the functional mode needs as well, stay in place.
set_false_path -setup -from [concat $coef_inputs $lane_inputs $ctx_inputs]
set_false_path -setup -to [concat [get_ports coef_ready] $lane_outputs $ctx_outputs]

# Register ring
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]

# Ring scan chain 11
set_input_delay {*}$ring -min 0 [get_ports {scan_in[11]}]
set_input_delay {*}$ring -max 3000 [get_ports {scan_in[11]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[11]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[11]}]

# Resets
# rst_n and ring_rst_n are asynchronous at their pins. An input delay of 0 gives their synchronizers a clocked
# check, which the bounds below replace.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# rst_n reaches only the first flop of u_core_reset, so only its wire delay is bounded.
set_max_delay 1100 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_reset.stage1*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_core_reset.stage1*]

# ring_rst_n reaches the first flop of u_ring_reset on ring_clk, so only its wire delay is bounded.
set_max_delay 1100 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells u_ring_reset.stage1*]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring_reset.stage1*]

# ring_released carries the ring end's reset to the core end of the handshake through the two-flop
# u_handshake_reset on clk, so only its wire delay is bounded.
set_max_delay 1100 -ignore_clock_latency -from [get_cells ring_released*] -to [get_cells u_handshake_reset.stage1*]
set_false_path -hold -from [get_cells ring_released*] -to [get_cells u_handshake_reset.stage1*]

# Register handshake, ring to core
set request [get_cells u_ring.reg_req*]
set request_sync [get_cells u_regs.u_req_sync.stage1*]
set command [get_cells {u_ring.reg_addr* u_ring.reg_write* u_ring.reg_wdata*}]

# The synchronizers' first stages are plain flops outside the chains, so reg_req still reaches
# u_regs.u_req_sync while shifting and keeps the bound on its wire delay.
set_max_delay 1100 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# Address, write and data are held while reg_req is high, so a bound of 1100 ps keeps them settled before
# the synchronized request uses them.
set_max_delay 1100 -ignore_clock_latency -from $command -to [get_clocks clk]
set_false_path -hold -from $command -to [get_clocks clk]

# Register handshake, core to ring
set acknowledge [get_cells u_regs.reg_ack*]
set acknowledge_sync [get_cells u_ring.u_ack_sync.stage1*]
set response [get_cells {u_regs.reg_status* u_regs.reg_rdata*}]

# reg_ack still reaches the plain first stage of u_ring.u_ack_sync while shifting and keeps the bound on
# its wire delay.
set_max_delay 1100 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Status and read data are held while reg_ack is high, so a bound of 1100 ps keeps them settled before the
# synchronized acknowledge uses them.
set_max_delay 1100 -ignore_clock_latency -from $response -to [get_clocks ring_clk]
set_false_path -hold -from $response -to [get_clocks ring_clk]
