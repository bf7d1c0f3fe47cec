# C1 patch on C0

# Signals of C0 that the patch reads
# Each is named by the pin that drives it in C0's final database, with the
# masters that pin may belong to, or by its net. A flop's only output is QN, so the
# register sources are inverted (_n). The gate pins are the synthesized
# netlist's names, which the flow keeps.
set sources {
  skip0_n         {{u_input.beat_desc\[9\]$_DFFE_PP_} QN SDF*}
  skip1_n         {{u_input.beat_desc\[10\]$_DFFE_PP_} QN SDF*}
  skip2_n         {{u_input.beat_desc\[11\]$_DFFE_PP_} QN SDF*}
  skip3_n         {{u_input.beat_desc\[12\]$_DFFE_PP_} QN SDF*}
  sign0_n         {{u_input.beat_desc\[13\]$_DFFE_PP_} QN SDF*}
  sign1_n         {{u_input.beat_desc\[14\]$_DFFE_PP_} QN SDF*}
  input_reset_n   {{u_input.rst_local$_DFF_P_} QN SDF*}
  first_taken     {_59180_ Y AND2*}
  regs_reset      {net rst_regs}
  wdata3_n        {{u_ring.reg_wdata\[3\]$_DFF_P_} QN SDF*}
  write_errors_n  {_64284_ Y OR4*}
  addr0_n         {{u_ring.reg_addr\[0\]$_DFFE_PP_} QN SDF*}
  addr1_n         {{u_ring.reg_addr\[1\]$_DFFE_PP_} QN SDF*}
  addr2_n         {{u_ring.reg_addr\[2\]$_DFFE_PP_} QN SDF*}
  read_other      {_64584_ Y OR3*}
  read3_next_c0   {_64750_ Y OAI21*}
}

# Registers from spare flops
# Each takes the name of C1's register, its D from the named signal, and is
# placed near the source named last. Its output is <name>_n. The event
# register stands by the descriptor register, 55 um west of the first beat
# qualifier and 160 um west of the registers. Its output goes east through
# four BUFx4 about 40 um apart, since one repeater left 285 ps of transition
# at the far end.
set registers {
  error_event {{u_input.error_event\[2\]$_SDFF_PP0_} event_next skip3_n}
  error_bit   {{u_regs.errors\[3\]$_SDFF_PP0_} error_bit_next write_errors_n}
}

# Gates from spares, each with its output net named after it
# A gate with a third field is placed near that source or cell, and the
# others at the mean of what they connect. The three clamped nets keep the
# M6 wire and via stacks that carried them over lane 1's coefficient macro
# in C0 (eco/c1_bridge.py), so each is driven by a spare repeater beside its
# gate: with the INVx1 and NAND2x1 alone, four of their pins reached 178 ps
# at SS, against the 140 ps limit.
set gates {
  skip_high         {NOR2x1_ASAP7_75t_R  {A skip3_n B skip2_n}}
  skip0_low         {NOR2x1_ASAP7_75t_R  {A skip0_n B skip_high}}
  skip0_clamped_inv {INVx1_ASAP7_75t_R   {A skip0_low}}
  skip0_clamped_n   {BUFx4_ASAP7_75t_R   {A skip0_clamped_inv} skip0_clamped_inv}
  skip1_low         {NOR2x1_ASAP7_75t_R  {A skip1_n B skip_high}}
  skip1_clamped_inv {INVx1_ASAP7_75t_R   {A skip1_low}}
  skip1_clamped_n   {BUFx4_ASAP7_75t_R   {A skip1_clamped_inv} skip1_clamped_inv}
  sign0             {INVx1_ASAP7_75t_R   {A sign0_n}}
  sign0_clamped_nand {NAND2x1_ASAP7_75t_R {A sign0 B sign1_n}}
  sign0_clamped_n   {BUFx2_ASAP7_75t_R   {A sign0_clamped_nand} sign0_clamped_nand}
  skip_low_any      {NAND2x1_ASAP7_75t_R {A skip0_n B skip1_n}}
  skip_range_n      {NAND2x1_ASAP7_75t_R {A skip_high B skip_low_any}}
  sign_range        {NOR2x1_ASAP7_75t_R  {A sign0_n B sign1_n}}
  sign_range_n      {INVx1_ASAP7_75t_R   {A sign_range}}
  event_hold        {NAND2x1_ASAP7_75t_R {A input_reset_n B first_taken} input_reset_n}
  event_next        {AOI21x1_ASAP7_75t_R {A1 skip_range_n A2 sign_range_n B event_hold} error_event_n}
  error_event_far_n {BUFx4_ASAP7_75t_R   {A error_event_n} error_event_n}
  error_event_q1_n  {BUFx4_ASAP7_75t_R   {A error_event_far_n} {between error_event_n error_bit_n 0.25}}
  error_event_q2_n  {BUFx4_ASAP7_75t_R   {A error_event_q1_n} {between error_event_n error_bit_n 0.5}}
  error_event_q3_n  {BUFx4_ASAP7_75t_R   {A error_event_q2_n} {between error_event_n error_bit_n 0.75}}
  error_bit_q       {INVx1_ASAP7_75t_R   {A error_bit_n}}
  error_bit_kept_n  {OAI21x1_ASAP7_75t_R {A1 wdata3_n A2 write_errors_n B error_bit_q}}
  error_bit_next    {AOI21x1_ASAP7_75t_R {A1 error_bit_kept_n A2 error_event_q3_n B regs_reset} error_bit_n}
  addr_high         {NOR2x1_ASAP7_75t_R  {A addr2_n B addr1_n}}
  addr_errors_n     {NAND2x1_ASAP7_75t_R {A addr_high B addr0_n}}
  read_errors       {NOR2x1_ASAP7_75t_R  {A read_other B addr_errors_n}}
  read3_set_n       {AOI21x1_ASAP7_75t_R {A1 read_errors A2 error_bit_q B read3_next_c0}}
  read3_next        {INVx1_ASAP7_75t_R   {A read3_set_n}}
}

# Pins of C0 moved onto the patch's nets
# The block records take the clamped contexts, and bit 3 of the read data
# register takes ERRORS bit 3 when ERRORS is read.
set moves {
  {loads skip0_n} skip0_clamped_n
  {loads skip1_n} skip1_clamped_n
  {loads sign0_n} sign0_clamped_n
  {pin {u_regs.reg_rdata\[3\]$_SDFFCE_PP0P_} D} read3_next
}

# Revision bits strapped anew: ID 0x4543_0002
set straps {
  0 0
  1 1
}
