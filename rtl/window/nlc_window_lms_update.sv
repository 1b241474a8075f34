// ----------------------------------------------------------------
// nlc_window_lms_update.sv
// Saturating accumulator step for one coefficient
// ----------------------------------------------------------------

module nlc_window_lms_update (
  input  logic signed [23:0] acc,
  input  logic signed [23:0] gradient,
  input  logic        [4:0]  step,
  output logic signed [23:0] acc_next
);

  logic signed [23:0] scaled;
  logic signed [24:0] difference;

  assign scaled     = gradient >>> step;
  assign difference = 25'(acc) - 25'(scaled);

  // Saturate to 24 bits
  always_comb begin
    if (difference[24] != difference[23]) begin
      acc_next = difference[24] ? 24'h800000 : 24'h7fffff;
    end else begin
      acc_next = difference[23:0];
    end
  end

endmodule
