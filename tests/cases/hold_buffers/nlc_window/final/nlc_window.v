// ----------------------------------------------------------------
// nlc_window.v
// Test window with one hold buffer
// ----------------------------------------------------------------

module nlc_window (clk, d, q_n);
 input clk;
 input d;
 output q_n;

 wire net1;

 DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk),
    .D(net1),
    .QN(q_n));
 BUFx2_ASAP7_75t_L hold1 (.A(d),
    .Y(net1));
endmodule
