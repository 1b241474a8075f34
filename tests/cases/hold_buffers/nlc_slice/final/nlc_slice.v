// ----------------------------------------------------------------
// nlc_slice.v
// Test slice with hold buffers in channels
// ----------------------------------------------------------------

module nlc_slice (clk, d, q_n);
 input clk;
 input d;
 output q_n;

 wire net1;
 wire net2;
 wire net3;
 wire [4:0] link;

 BUFx2_ASAP7_75t_L hold1 (.A(d),
    .Y(net1));
 DFFHQNx1_ASAP7_75t_L link_reg (.CLK(clk),
    .D(net1),
    .QN(net2));
 BUFx4_ASAP7_75t_L hold2 (.A(net2),
    .Y(net3));
 nlc_window u_window (.clk(clk),
    .d(net3),
    .q_n(link[0]));
 nlc_lane u_lane0 (.clk(clk),
    .d(link[0]),
    .q_n(link[1]));
 nlc_lane u_lane1 (.clk(clk),
    .d(link[1]),
    .q_n(link[2]));
 nlc_lane u_lane2 (.clk(clk),
    .d(link[2]),
    .q_n(link[3]));
 nlc_lane u_lane3 (.clk(clk),
    .d(link[3]),
    .q_n(link[4]));
 BUFx2_ASAP7_75t_L hold3 (.A(link[4]),
    .Y(q_n));
endmodule
