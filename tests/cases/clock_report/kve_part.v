// ============================================================================
// kve_part.v  One flop and one register file a partition
// ============================================================================

module kve_part (clk_core,
    d,
    q);
 input clk_core;
 input d;
 output q;

 wire clk_root;
 wire q_n;

 BUFx4_ASAP7_75t_R clk_buf (.A(clk_core),
    .Y(clk_root));
 DFFHQNx1_ASAP7_75t_R stage_q (.CLK(clk_root),
    .D(d),
    .QN(q_n));
 INVx1_ASAP7_75t_R out_inv (.A(q_n),
    .Y(q));
 fakeregfile_128x64 u_file (.rclk(clk_root),
    .wclk(clk_root),
    .ren_in(d),
    .wen_in(d));
endmodule
