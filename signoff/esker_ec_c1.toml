# Esker-EC C1 sign-off configuration

include = ["signoff/esker_ec.limits.toml", "signoff/esker_ec.bumps.toml"]
design = "build/c1/design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/esker_ec/c1_eco"
c0 = "build/flow/results/asap7/esker_ec/c0_eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# C1 is a metal-only change on C0's final database
[frozen]
start = "$c0/6_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
except = ["spare_2_SDFHx1_0", "spare_40_SDFHx1_0", "u_input.error_event[2]$_SDFF_PP0_", "u_regs.errors[3]$_SDFF_PP0_"]
reason = "C1's two new registers are the spare flops spare_2_SDFHx1_0 and spare_40_SDFHx1_0 of C0, the free spare flops nearest their sources on C0's final database, which eco/c1.tcl takes and renames to C1's register names u_input.error_event[2]$_SDFF_PP0_ and u_regs.errors[3]$_SDFF_PP0_, which changes no mask: each keeps its place, clock pin and leaf in the tree, so the clock tree check sees only the names change. C1 changes only the wiring of M1 to M4 and the vias between them on C0's final database, so every cell, fill cell and clock tree cell stays in place and the masks of M5 to M9 and of the vias above M4 are C0's; ports, pins, pin order and outline are C0's, which are A0's"

# Power on the workload at TT, as C0's
[[goal]]
figure = "power_mw"
max = 110

[[mode]]
name = "func"
sdc = ["build/b0/constraints/esker_ec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/b0/constraints/esker_ec_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.reg_req"]
to = ["u_regs.u_req_sync.stage1"]
reason = "request of the four-phase register handshake, a ring_clk register held high until the acknowledge returns, through the two-flop u_regs.u_req_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reg_ack"]
to = ["u_ring.u_ack_sync.stage1"]
reason = "acknowledge of the four-phase register handshake, a clk register held high until the request falls, through the two-flop u_ring.u_ack_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.reg_addr", "u_ring.reg_write", "u_ring.reg_wdata"]
reason = "address, write flag and write data are held stable while reg_req is high, and the registers act on them only once u_regs.u_req_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_status", "u_regs.reg_rdata"]
reason = "status and read data are held stable while reg_ack is high, and the ring node takes them only once u_ring.u_ack_sync shows the acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "core reset pin, asynchronous at the pin, released through the two-flop u_core_reset on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
modes = ["func"]
reason = "ring reset pin, asynchronous at the pin, released through the two-flop u_ring_reset on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["ring_released"]
to = ["u_handshake_reset.stage1"]
reason = "the ring end's reset state, a ring_clk register, carried to the core end of the register handshake through the two-flop u_handshake_reset on clk, so that the core end leaves reset after the ring end"

[[allow]]
what = "constant_output"
names = ["lane0_keep[0]", "lane1_keep[0]"]
reason = "every lane beat holds at least its first byte, so bit 0 of laneN_keep is 1 by the interface specification"

[[allow]]
what = "unread_input"
names = ["coef_desc[17]", "coef_desc[18]", "coef_desc[19]", "coef_desc[20]", "coef_desc[21]", "coef_desc[22]", "coef_desc[23]", "coef_desc[24]", "coef_desc[25]", "coef_desc[26]", "coef_desc[27]", "coef_desc[28]", "coef_desc[29]", "coef_desc[30]", "coef_desc[31]"]
reason = "descriptor bits 31:17 are reserved and ignored by the interface specification; the quantizer sends them as 0"

# Faults in C1's change, each caught by C1's bench on its RTL
[[fault]]
name = "lane1_contexts_unclamped"
patch = "tests/faults_c1/lane1_contexts_unclamped.patch"
command = "BENCH_JOBS=1 BENCH_OUT=build/c1/fault_bench c1/bench.sh build/c1/design.json +test=lane_order"
says = "BENCH FAIL lane 1 tile 0 codes otherwise than with its contexts clamped (skip_ctx 13 in a run of 8 blocks on one clamped context): beat 8"

[[fault]]
name = "skip_ctx_13_unclamped"
patch = "tests/faults_c1/skip_ctx_13_unclamped.patch"
command = "BENCH_JOBS=1 BENCH_OUT=build/c1/fault_bench c1/bench.sh build/c1/design.json +test=onedim"
says = "BENCH FAIL lane 0 tile 0 codes otherwise than with its contexts clamped (skip_ctx 13 in the tile's first block, in a run of 3 blocks on one clamped context): beat 0"

[[fault]]
name = "dc_sign_ctx_3_as_given"
patch = "tests/faults_c1/dc_sign_ctx_3_as_given.patch"
command = "BENCH_JOBS=1 BENCH_OUT=build/c1/fault_bench c1/bench.sh build/c1/design.json +test=onedim"
says = "BENCH FAIL lane 1 tile 0 codes otherwise than with its contexts clamped (dc_sign_ctx 3 in the tile's first block): beat 1"

[[fault]]
name = "errors_bit3_never_cleared"
patch = "tests/faults_c1/errors_bit3_never_cleared.patch"
command = "BENCH_JOBS=1 BENCH_OUT=build/c1/fault_bench c1/bench.sh build/c1/design.json +test=ring"
says = "BENCH FAIL ERRORS bit 3 still set after a write of 1 to it (reads 00000008)"

[[fault]]
name = "errors_bit3_clear_wins"
patch = "tests/faults_c1/errors_bit3_clear_wins.patch"
command = "BENCH_JOBS=1 BENCH_OUT=build/c1/fault_bench c1/bench.sh build/c1/design.json +test=ring_reset"
says = "BENCH FAIL ERRORS race: block 15 (lane 1, tx_size 19, skip_ctx 8, dc_sign_ctx 3) taken 28 cycles after the write's first flit leaves bit 3 at 0 but bit 0, set at the same edge, at 1"
