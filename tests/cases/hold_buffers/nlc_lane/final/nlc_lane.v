// ----------------------------------------------------------------
// nlc_lane.v
// Test lane with two hold buffers
// ----------------------------------------------------------------

module nlc_lane (clk, d, q_n);
 input clk;
 input d;
 output q_n;

 wire net1;
 wire net2;

 DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk),
    .D(net2),
    .QN(q_n));
 BUFx2_ASAP7_75t_L hold1 (.A(d),
    .Y(net1));
 BUFx4_ASAP7_75t_L hold2 (.A(net1),
    .Y(net2));
endmodule
