// ============================================================================
// kve.v  Clock report case, a slot map clocked from a data port
// ============================================================================

module kve (clk_core,
    clk_reg,
    d,
    q);
 input clk_core;
 input clk_reg;
 input d;
 output q;

 wire clk_root;
 wire link0;
 wire link1;
 wire link2;
 wire link3;
 wire q_n;

 BUFx12f_ASAP7_75t_R clk_buf (.A(clk_core),
    .Y(clk_root));
 DFFHQNx1_ASAP7_75t_R stage_q (.CLK(clk_root),
    .D(link3),
    .QN(q_n));
 INVx1_ASAP7_75t_R out_inv (.A(q_n),
    .Y(q));
 fakeram7_2048x39 u_slot0 (.clk(d),
    .ce_in(link0),
    .we_in(link1));
 kve_part u_part0 (.clk_core(clk_root),
    .d(d),
    .q(link0));
 kve_part u_part1 (.clk_core(clk_root),
    .d(link0),
    .q(link1));
 kve_part u_part2 (.clk_core(clk_root),
    .d(link1),
    .q(link2));
 kve_part u_part3 (.clk_core(clk_root),
    .d(link2),
    .q(link3));
endmodule
