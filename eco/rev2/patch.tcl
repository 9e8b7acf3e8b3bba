# Revision 2 on release 1.2's final netlist. The patched copy's synthesis
# folds ERROR.REFUSED and the new revision into the register file's read
# multiplexer, so its cones are taken here at the nets of release 1.2's
# netlist that hold the same terms. Each tap names a net and the master of
# its driver, and the ECO stops if the database differs. A tap may be taken
# from any net of the buffer tree that the named net drives.
set taps {
    judge       {u_sched.u_reg_file.judge sg13g2_sdfrbpq_1}
    accepted    {_11834_ sg13g2_and2_2}
    clear       {_31138_ sg13g2_and2_1}
    wdata_2     {u_sched.bank_wdata[2] sg13g2_sdfrbpq_1}
    is_error    {u_sched.u_reg_file.is_error sg13g2_sdfrbpq_1}
    is_status   {u_sched.u_reg_file.is_status sg13g2_sdfrbpq_1}
    is_id       {u_sched.u_reg_file.is_id sg13g2_sdfrbpq_1}
    rdata_2_low {_11674_ sg13g2_a221oi_1}
    rdata_9_low {_11612_ sg13g2_a21oi_1}
    refused_any {_11426_ sg13g2_nand3_1}
    id_or_refused {_11427_ sg13g2_or2_1}
    prime_done_0 {u_sched.prime_done[0] sg13g2_sdfrbpq_1}
    prime_done_1 {u_sched.prime_done[1] sg13g2_sdfrbpq_1}
    prime_done_2 {u_sched.prime_done[2] sg13g2_sdfrbpq_1}
    prime_done_3 {u_sched.prime_done[3] sg13g2_sdfrbpq_1}
    armed_0     {u_sched.armed[0] sg13g2_sdfrbpq_1}
    armed_1     {u_sched.armed[1] sg13g2_sdfrbpq_1}
    armed_2     {u_sched.armed[2] sg13g2_sdfrbpq_1}
    armed_3     {u_sched.armed[3] sg13g2_sdfrbpq_2}
    check_position_0     {u_sched.check_position[0] sg13g2_sdfrbpq_1}
    check_position_low_1 {_11700_ sg13g2_inv_1}
    own_enable_bank      {_00000_ sg13g2_mux4_1}
    own_plan_bank_0      {_00001_[0] sg13g2_mux4_1}
    own_plan_bank_1      {_00001_[1] sg13g2_mux4_1}
}

# accepted is low in a clock that judges a refused transfer, clear is the
# write to ERROR, and refused_any is high unless a read is answered with
# data. The flag holds while no transfer is judged, since clear is then low
# and a set needs judge.
#
#   refusal_seen' = refusal_seen ? !(clear && wdata[2]) : judge && !accepted
#
# A set and a clear never meet: a refused transfer keeps clear low.
#
# Each position's nor2 of prime_done and primed feeds both the primed flop's
# next state and the priming's waiting term. It takes prime_done && armed at
# A instead, which marks a position primed only while it is armed, and leaves
# the waiting term as it was, since that term holds armed already.
#
#   primed' = (switch || disarm) ? 0 : primed || (prime_done && armed)
#
# The AND is a mux with A0 on its tie, or a nand2 and an inverter.
set gates {
    flag       flop  {D flag_next}                        u_sched.u_reg_file.refusal_seen
    flag_judge inv   {A judge}                            flag_judge_low
    flag_set   nor2  {A flag_judge_low B accepted}        flag_set
    flag_repeat buf  {A flag_set}                         flag_set_repeated
    flag_keep  nand2 {A clear B wdata_2}                  flag_keep
    flag_mux   mux2  {S u_sched.u_reg_file.refusal_seen A0 flag_set_repeated A1 flag_keep} flag_next
    read_error inv   {A is_error}                         read_error_low
    read_sel   nor2  {A is_status B read_error_low}       read_error_sel
    read_flag  nand2 {A read_error_sel B u_sched.u_reg_file.refusal_seen} read_flag_low
    read_repeat buf  {A rdata_2_low}                      rdata_2_repeated_low
    read_mux   mux2  {S read_flag_low A1 rdata_2_repeated_low} rdata_2_patched_low
    id_mux     mux2  {S is_id A0 rdata_9_low}             rdata_9_patched_low
    done_armed_0     nand2 {A prime_done_0 B armed_0}     done_armed_low_0
    done_armed_inv_0 inv   {A done_armed_low_0}           done_armed_0
    done_armed_1     mux2  {S armed_1 A1 prime_done_1}    done_armed_1
    done_armed_2     mux2  {S armed_2 A1 prime_done_2}    done_armed_2
    done_repeat_3    buf   {A prime_done_3}               prime_done_repeated_3
    done_armed_3     nand2 {A prime_done_repeated_3 B armed_3} done_armed_low_3
    done_armed_inv_3 inv   {A done_armed_low_3}           done_armed_3
    coef_high_0   inv   {}                                coef_reset_high_0
    coef_high_1   inv   {}                                coef_reset_high_1
    coef_high_2   inv   {}                                coef_reset_high_2
}

# Spares for the gates whose nets would be long for a weak driver, since the
# nearest free spare of each gate alone spreads them over groups 300 um
# apart. A buffer repeats a weak output or a flop's far tap next to its
# driver.
set pinned {
    flag             spare_x1275_y0225_flop
    flag_judge       spare_x1425_y0225_inv
    flag_set         spare_x1425_y0225_nor2
    flag_repeat      spare_x1425_y0225_buf
    flag_keep        spare_x1275_y0225_nand2
    flag_mux         spare_x1275_y0225_mux2
    read_error       spare_x1275_y0225_inv
    read_sel         spare_x1275_y0225_nor2
    read_flag        spare_x1125_y0225_nand2
    read_repeat      spare_x1275_y0225_buf
    read_mux         spare_x1125_y0225_mux2
    id_mux           spare_x1425_y0225_mux2
    done_armed_0     spare_x1125_y0375_nand2
    done_armed_inv_0 spare_x1125_y0375_inv
    done_armed_1     spare_x1275_y0375_mux2
    done_armed_2     spare_x1125_y0375_mux2
    done_repeat_3    spare_x1125_y0375_buf
    done_armed_3     spare_x1275_y0375_nand2
    done_armed_inv_3 spare_x1275_y0375_inv
}

# Bit 2 of the read data reads the flag for ERROR (the mux's A0 stays tied
# low). The revision moves from bit 8 to bit 9: bit 8 takes ID's select at
# its OR term, and bit 9 leaves it there and loses its ID term (the id mux's
# A1 stays tied low).
set loads {
    _47438_ A2 rdata_2_patched_low
    _47369_ A2 rdata_9_patched_low
    _47383_ A1 id_or_refused
    _47369_ A1 refused_any
    _34367_ A done_armed_0
    _34362_ A done_armed_1
    _34350_ A done_armed_2
    _34354_ A done_armed_3
}

# Port A address and data flops of the coefficient RAMs lose their reset.
# Each spare inverter keeps its input on the group's tie, so it drives a
# constant high onto the reset pins of eight of them, grouped by place.
foreach {output flops} {
    coef_reset_high_0 {coef_a_addr[2] coef_a_addr[7] coef_a_wdata[0] coef_a_wdata[1] coef_a_wdata[2] coef_a_wdata[8] coef_a_wdata[9] coef_a_wdata[15]}
    coef_reset_high_1 {coef_a_addr[1] coef_a_addr[3] coef_a_wdata[3] coef_a_wdata[4] coef_a_wdata[5] coef_a_wdata[12] coef_a_wdata[13] coef_a_wdata[14]}
    coef_reset_high_2 {coef_a_addr[0] coef_a_addr[4] coef_a_addr[5] coef_a_addr[6] coef_a_wdata[6] coef_a_wdata[7] coef_a_wdata[10] coef_a_wdata[11]}
} {
    foreach flop $flops {
        lappend loads ${flop}_reg RESET_B $output
    }
}

# The check reads its own enable and plan from the shadow bank of the
# position under check. The three mux4 cells that loaded the own enable and
# plan registers with the bank of the ARM's position take check_position as
# their selects instead, and drive the registers' loads, so the registers
# are left on their scan hops only. check_position[1] has no room for three
# more loads, so its inverter selects, with the data pins of positions 0 and
# 1 swapped with those of 2 and 3.
set moves {
    _68943_ S0 net15870 check_position_0
    _57143_ S0 net15870 check_position_0
    _68942_ S0 net15870 check_position_0
    _68943_ S1 net15854 check_position_low_1
    _57143_ S1 net15854 check_position_low_1
    _68942_ S1 net15854 check_position_low_1
    _68943_ A0 u_sched.u_banks.g_position[0].u_next_index.enable u_sched.u_banks.g_position[2].u_next_index.enable
    _68943_ A1 u_sched.u_banks.g_position[1].u_next_index.enable u_sched.u_banks.g_position[3].u_next_index.enable
    _68943_ A2 u_sched.u_banks.g_position[2].u_next_index.enable u_sched.u_banks.g_position[0].u_next_index.enable
    _68943_ A3 u_sched.u_banks.g_position[3].u_next_index.enable u_sched.u_banks.g_position[1].u_next_index.enable
    _57143_ A0 u_sched.shadow_plan[0] u_sched.shadow_plan[4]
    _57143_ A1 net15800 net15793
    _57143_ A2 u_sched.shadow_plan[4] u_sched.shadow_plan[0]
    _57143_ A3 net15793 net15800
    _68942_ A0 u_sched.shadow_plan[1] u_sched.shadow_plan[5]
    _68942_ A1 u_sched.shadow_plan[3] u_sched.shadow_plan[7]
    _68942_ A2 u_sched.shadow_plan[5] u_sched.shadow_plan[1]
    _68942_ A3 u_sched.shadow_plan[7] u_sched.shadow_plan[3]
    _57791_ B_N u_sched.u_admission.own_enable own_enable_bank
    _57746_ B1 u_sched.u_admission.own_plan[0] own_plan_bank_0
    _57747_ A u_sched.u_admission.own_plan[0] own_plan_bank_0
    place15765 A u_sched.u_admission.own_plan[0] own_plan_bank_0
    _57715_ A u_sched.u_admission.own_plan[1] own_plan_bank_1
    _57722_ A u_sched.u_admission.own_plan[1] own_plan_bank_1
    place15764 A u_sched.u_admission.own_plan[1] own_plan_bank_1
}

# flop hook-up: the synchronized dsp_clk reset (with its test-mode bypass)
# and scan enable, each with the buffer tree that repeats it
set reset_tap {dsp_reset_n sg13g2_mux2_2}
set scan_enable_port scan_en
set clock_port dsp_clk
