// ============================================================================
// final.v  Three-flop partition for the worst path case
// ============================================================================

module kve_part (clk_core,
    d,
    q);
 input clk_core;
 input d;
 output q;

 wire clk_root;
 wire a_n;
 wire a;
 wire b_n;
 wire b;
 wire c_n;

 BUFx4_ASAP7_75t_R clk_buf (.A(clk_core),
    .Y(clk_root));
 DFFHQNx1_ASAP7_75t_R stage_a (.CLK(clk_root),
    .D(d),
    .QN(a_n));
 INVx1_ASAP7_75t_R inv_a (.A(a_n),
    .Y(a));
 DFFHQNx1_ASAP7_75t_R stage_b (.CLK(clk_root),
    .D(a),
    .QN(b_n));
 INVx1_ASAP7_75t_R inv_b (.A(b_n),
    .Y(b));
 DFFHQNx1_ASAP7_75t_R stage_c (.CLK(clk_root),
    .D(b),
    .QN(c_n));
 INVx1_ASAP7_75t_R out_inv (.A(c_n),
    .Y(q));
endmodule
