# Synthesis settings

# ABC maps at the slow corner against the core period less its setup
# uncertainty. The platform's delay-oriented script ("area" in its own
# naming) gave faster logic on this kit than its default one.
set abc_period_ps 8435
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# Clock gating
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_pins GATE:CLK:GCLK
set clock_gate_test_pin SCE
set clock_gate_min_flops 4

# Registers left out of clock gating. The partition's cfg_req output
# registers sit beside their ports at the east edge, while the rest of their
# enable group, the packet splitter's shift register, sits at link 0's input
# 1,000 um to the west. Behind that group's gate they hang on the far end of
# its branch and read up to 0.78 ns after core_clk's mean (route-23), against
# 0.5 ns allowed at a port. On the free tree they are early, which the tree
# stage's port-skew buffers correct.
set ungated_registers(bin_partition) {cfg_req_data cfg_req_valid}

# Registers kept apart
# Synthesis would merge each of these registers with an equal one: the FIFO
# pointers' Gray and binary top bits, bit 0 of the MLP's sum, difference and
# magnitude pipelines, the accumulator's prior and pending words, and the
# packer's read slot. The sign-off comparison with the RTL pairs registers by
# name and fails behind such a merge, so each keeps its own flop (28 more in
# all). Both partners are listed because opt_merge still removes a kept flop
# that equals an unkept one.
set kept_registers(bin_partition) {
    u_link_fifo.read_bin u_link_fifo.read_gray
    u_link_fifo.write_bin u_link_fifo.write_gray
    u_packer.reader_slot u_packer.tag1_slot
    u_accumulator.pending_word u_accumulator.prior_word
    u_mlp.d[xyz][1-7] u_mlp.s[xyz][1-7] u_mlp.u[xyz]1
}

# State machines of these designs keep the RTL's encoding. Recoded one-hot,
# a state register keeps its RTL name with bits of another meaning (the
# partition's frame, engine and seq), and the comparison with the RTL pairs
# those bits with the RTL's and fails.
set keep_state_encoding {bin_partition}
