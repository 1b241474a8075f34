// ----------------------------------------------------------------
// nlc_reset_sync.sv
// Three-stage synchronizer for the asynchronous reset
// ----------------------------------------------------------------

module nlc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // rst_n is sampled like data, with no asynchronous clear, so both of
  // its edges take exactly three clocks to reach sync_rst_n. The first
  // stage is left out of the scan chains by its name.
  always_ff @(posedge clk) begin
    first_stage  <= rst_n;
    second_stage <= first_stage;
    third_stage  <= second_stage;
  end

  assign sync_rst_n = third_stage;

endmodule
