// ----------------------------------------------------------------
// nlc_clock_gate.sv
// Integrated clock gate with scan override
// ----------------------------------------------------------------

module nlc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated rather than inferred, because a
  // behavioural latch and AND is mapped to a plain latch by synthesis.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
