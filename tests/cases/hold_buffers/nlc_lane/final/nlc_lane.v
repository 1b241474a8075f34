// ----------------------------------------------------------------
// nlc_lane.v
// Test lane with two hold buffers and one of the closure stage
// ----------------------------------------------------------------

module nlc_lane (clk, d, q_n);
 input clk;
 input d;
 output q_n;

 wire net1;
 wire net2;
 wire closure_hold_0_0;

 DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk),
    .D(closure_hold_0_0),
    .QN(q_n));
 BUFx2_ASAP7_75t_L hold1 (.A(d),
    .Y(net1));
 BUFx4_ASAP7_75t_L hold2 (.A(net1),
    .Y(net2));
 BUFx2_ASAP7_75t_L closure_hold_0_0_buf (.A(net2),
    .Y(closure_hold_0_0));
endmodule
