# Revision B on release 1.1's spare cells. Each register keeps its old next
# state, and an XNOR flips it where revision B reads differently.

eco_change version_and_bist_status "VERSION 0x5C01 to 0x5C02, BIST_STATUS at 0x1B"

# read-back of 0x1B or 0x1F: pending_q with address 01x11, bit 2 apart
eco_gate nand2 {A q:u_cfg.pending_q B q:u_cfg.pending_address_q[4]} readback_pending_4_n
eco_gate nand2 {A q:u_cfg.pending_address_q[3] B q:u_cfg.pending_address_q[1]} readback_3_1_n
eco_gate nor2 {A readback_pending_4_n B readback_3_1_n} readback_4_3_1
eco_gate nand2 {A readback_4_3_1 B q:u_cfg.pending_address_q[0]} readback_4_3_1_0_n
eco_gate nor2 {A readback_4_3_1_0_n B q:u_cfg.pending_address_q[5]} readback_1b_1f
eco_gate buf {A readback_1b_1f} readback_1b_1f_far
eco_gate buf {A q:u_cfg.pending_address_q[2]} readback_2_far

# memory test done, and done with any fail flag set
eco_gate buf {A q:u_mbist.done_q} bist_done_near
eco_gate buf {A bist_done_near} bist_done_far
for { set pair 0 } { $pair < 8 } { incr pair } {
  eco_gate nor2 [list A q:u_mbist.fail_q\[[expr { 2 * $pair }]\] B q:u_mbist.fail_q\[[expr { 2 * $pair + 1 }]\]] \
    bist_pass_$pair
}
for { set quad 0 } { $quad < 4 } { incr quad } {
  eco_gate nand2 [list A bist_pass_[expr { 2 * $quad }] B bist_pass_[expr { 2 * $quad + 1 }]] bist_fail_quad_$quad
}
eco_gate nor2 {A bist_fail_quad_0 B bist_fail_quad_1} bist_pass_low
eco_gate nor2 {A bist_fail_quad_2 B bist_fail_quad_3} bist_pass_high
eco_gate inv {A q:u_mbist.done_q} bist_done_n
eco_gate aoi21 {A1 bist_pass_low A2 bist_pass_high B1 bist_done_n} bist_done_fail
eco_gate buf {A bist_done_fail} bist_done_fail_near
eco_gate buf {A bist_done_fail_near} bist_done_fail_far

# Bit 0 flips at 0x1F (1 to 0) and at 0x1B when done (0 to 1). No spare lies
# within 200 um of either register, so a buffer drives the last stretch.
eco_gate oai21 {A1 readback_2_far A2 bist_done_far B1 readback_1b_1f_far} readback_flip_0_n
eco_flip u_cfg.sts_data_q[0] readback_flip_0_n 1

# bit 1 flips at 0x1F (0 to 1) and at 0x1B when done with a fail
eco_gate oai21 {A1 readback_2_far A2 bist_done_fail_far B1 readback_1b_1f_far} readback_flip_1_n
eco_flip u_cfg.sts_data_q[1] readback_flip_1_n 1

eco_change idcode "IDCODE 0x1A5C0001 to 0x2A5C0001"

# Capture-DR (state 0110) with IDCODE (0001) selected loads bits 28 and 29 of
# the shift register, and both change (1 to 0 and 0 to 1). The state and
# instruction bit 0 reset to 1, so their cells hold the complement, and the
# base already has the gates for two of the terms. Every input of the state's
# bits 0 and 3 is taken, which leaves those gates as their only use.
eco_existing nand2 {q:u_tap.state_q[0] q:u_tap.state_q[3]} state_3_or_0
eco_existing or4 {q:u_tap.instruction_q[0] q:u_tap.instruction_q[1] q:u_tap.instruction_q[2] q:u_tap.instruction_q[3]} \
  idcode_selected_n
eco_gate nor2 {A q:u_tap.state_q[2] B q:u_tap.state_q[1]} state_2_and_1
eco_gate nor2 {A x:state_3_or_0 B x:idcode_selected_n} state_x00x_idcode
eco_gate nand2 {A state_2_and_1 B state_x00x_idcode} capture_idcode_n
eco_flip u_tap.dr_shift_q[28] capture_idcode_n
eco_flip u_tap.dr_shift_q[29] capture_idcode_n
