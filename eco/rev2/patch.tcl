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
}

# accepted is low in a clock that judges a refused transfer, clear is the
# write to ERROR, and refused_any is high unless a read is answered with
# data. The flag holds while no transfer is judged, since clear is then low
# and a set needs judge.
#
#   refusal_seen' = refusal_seen ? !(clear && wdata[2]) : judge && !accepted
#
# A set and a clear never meet: a refused transfer keeps clear low.
set gates {
    flag       flop  {D flag_next}                        u_sched.u_reg_file.refusal_seen
    flag_judge inv   {A judge}                            flag_judge_low
    flag_set   nor2  {A flag_judge_low B accepted}        flag_set
    flag_keep  nand2 {A clear B wdata_2}                  flag_keep
    flag_mux   mux2  {S u_sched.u_reg_file.refusal_seen A0 flag_set A1 flag_keep} flag_next
    read_error inv   {A is_error}                         read_error_low
    read_sel   nor2  {A is_status B read_error_low}       read_error_sel
    read_flag  nand2 {A read_error_sel B u_sched.u_reg_file.refusal_seen} read_flag_low
    read_mux   mux2  {S read_flag_low A1 rdata_2_low}     rdata_2_patched_low
    id_mux     mux2  {S is_id A0 rdata_9_low}             rdata_9_patched_low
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
}

# flop hook-up: the synchronized dsp_clk reset (with its test-mode bypass)
# and scan enable, each with the buffer tree that repeats it
set reset_tap {dsp_reset_n sg13g2_mux2_2}
set scan_enable_port scan_en
set clock_port dsp_clk
