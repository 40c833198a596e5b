// ============================================================================
// clock_slew_weak.v
// One BUFx2 clocking 48 flops, over the clock slew limit
// ============================================================================

module clock_slew_weak (core_clk, d, q);
    input         core_clk;
    input  [47:0] d;
    output [47:0] q;

    wire leaf;

    BUFx2_ASAP7_75t_L root (.A(core_clk), .Y(leaf));
    DFFHQNx1_ASAP7_75t_L flop_0 (.CLK(leaf), .D(d[0]), .QN(q[0]));
    DFFHQNx1_ASAP7_75t_L flop_1 (.CLK(leaf), .D(d[1]), .QN(q[1]));
    DFFHQNx1_ASAP7_75t_L flop_2 (.CLK(leaf), .D(d[2]), .QN(q[2]));
    DFFHQNx1_ASAP7_75t_L flop_3 (.CLK(leaf), .D(d[3]), .QN(q[3]));
    DFFHQNx1_ASAP7_75t_L flop_4 (.CLK(leaf), .D(d[4]), .QN(q[4]));
    DFFHQNx1_ASAP7_75t_L flop_5 (.CLK(leaf), .D(d[5]), .QN(q[5]));
    DFFHQNx1_ASAP7_75t_L flop_6 (.CLK(leaf), .D(d[6]), .QN(q[6]));
    DFFHQNx1_ASAP7_75t_L flop_7 (.CLK(leaf), .D(d[7]), .QN(q[7]));
    DFFHQNx1_ASAP7_75t_L flop_8 (.CLK(leaf), .D(d[8]), .QN(q[8]));
    DFFHQNx1_ASAP7_75t_L flop_9 (.CLK(leaf), .D(d[9]), .QN(q[9]));
    DFFHQNx1_ASAP7_75t_L flop_10 (.CLK(leaf), .D(d[10]), .QN(q[10]));
    DFFHQNx1_ASAP7_75t_L flop_11 (.CLK(leaf), .D(d[11]), .QN(q[11]));
    DFFHQNx1_ASAP7_75t_L flop_12 (.CLK(leaf), .D(d[12]), .QN(q[12]));
    DFFHQNx1_ASAP7_75t_L flop_13 (.CLK(leaf), .D(d[13]), .QN(q[13]));
    DFFHQNx1_ASAP7_75t_L flop_14 (.CLK(leaf), .D(d[14]), .QN(q[14]));
    DFFHQNx1_ASAP7_75t_L flop_15 (.CLK(leaf), .D(d[15]), .QN(q[15]));
    DFFHQNx1_ASAP7_75t_L flop_16 (.CLK(leaf), .D(d[16]), .QN(q[16]));
    DFFHQNx1_ASAP7_75t_L flop_17 (.CLK(leaf), .D(d[17]), .QN(q[17]));
    DFFHQNx1_ASAP7_75t_L flop_18 (.CLK(leaf), .D(d[18]), .QN(q[18]));
    DFFHQNx1_ASAP7_75t_L flop_19 (.CLK(leaf), .D(d[19]), .QN(q[19]));
    DFFHQNx1_ASAP7_75t_L flop_20 (.CLK(leaf), .D(d[20]), .QN(q[20]));
    DFFHQNx1_ASAP7_75t_L flop_21 (.CLK(leaf), .D(d[21]), .QN(q[21]));
    DFFHQNx1_ASAP7_75t_L flop_22 (.CLK(leaf), .D(d[22]), .QN(q[22]));
    DFFHQNx1_ASAP7_75t_L flop_23 (.CLK(leaf), .D(d[23]), .QN(q[23]));
    DFFHQNx1_ASAP7_75t_L flop_24 (.CLK(leaf), .D(d[24]), .QN(q[24]));
    DFFHQNx1_ASAP7_75t_L flop_25 (.CLK(leaf), .D(d[25]), .QN(q[25]));
    DFFHQNx1_ASAP7_75t_L flop_26 (.CLK(leaf), .D(d[26]), .QN(q[26]));
    DFFHQNx1_ASAP7_75t_L flop_27 (.CLK(leaf), .D(d[27]), .QN(q[27]));
    DFFHQNx1_ASAP7_75t_L flop_28 (.CLK(leaf), .D(d[28]), .QN(q[28]));
    DFFHQNx1_ASAP7_75t_L flop_29 (.CLK(leaf), .D(d[29]), .QN(q[29]));
    DFFHQNx1_ASAP7_75t_L flop_30 (.CLK(leaf), .D(d[30]), .QN(q[30]));
    DFFHQNx1_ASAP7_75t_L flop_31 (.CLK(leaf), .D(d[31]), .QN(q[31]));
    DFFHQNx1_ASAP7_75t_L flop_32 (.CLK(leaf), .D(d[32]), .QN(q[32]));
    DFFHQNx1_ASAP7_75t_L flop_33 (.CLK(leaf), .D(d[33]), .QN(q[33]));
    DFFHQNx1_ASAP7_75t_L flop_34 (.CLK(leaf), .D(d[34]), .QN(q[34]));
    DFFHQNx1_ASAP7_75t_L flop_35 (.CLK(leaf), .D(d[35]), .QN(q[35]));
    DFFHQNx1_ASAP7_75t_L flop_36 (.CLK(leaf), .D(d[36]), .QN(q[36]));
    DFFHQNx1_ASAP7_75t_L flop_37 (.CLK(leaf), .D(d[37]), .QN(q[37]));
    DFFHQNx1_ASAP7_75t_L flop_38 (.CLK(leaf), .D(d[38]), .QN(q[38]));
    DFFHQNx1_ASAP7_75t_L flop_39 (.CLK(leaf), .D(d[39]), .QN(q[39]));
    DFFHQNx1_ASAP7_75t_L flop_40 (.CLK(leaf), .D(d[40]), .QN(q[40]));
    DFFHQNx1_ASAP7_75t_L flop_41 (.CLK(leaf), .D(d[41]), .QN(q[41]));
    DFFHQNx1_ASAP7_75t_L flop_42 (.CLK(leaf), .D(d[42]), .QN(q[42]));
    DFFHQNx1_ASAP7_75t_L flop_43 (.CLK(leaf), .D(d[43]), .QN(q[43]));
    DFFHQNx1_ASAP7_75t_L flop_44 (.CLK(leaf), .D(d[44]), .QN(q[44]));
    DFFHQNx1_ASAP7_75t_L flop_45 (.CLK(leaf), .D(d[45]), .QN(q[45]));
    DFFHQNx1_ASAP7_75t_L flop_46 (.CLK(leaf), .D(d[46]), .QN(q[46]));
    DFFHQNx1_ASAP7_75t_L flop_47 (.CLK(leaf), .D(d[47]), .QN(q[47]));
endmodule
