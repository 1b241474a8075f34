// ----------------------------------------------------------------
// nlc_sram_128x64.sv
// 128x64 single-port SRAM wrapper
// ----------------------------------------------------------------

module nlc_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  // The macro charges its clock energy on every edge whatever ce_in
  // does, so its clock is gated by the access itself. rd_out holds
  // through idle cycles either way.
  nlc_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
