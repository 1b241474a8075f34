// ----------------------------------------------------------------
// nlc_window_divider.sv
// Sequential divider for the LLR scale
// ----------------------------------------------------------------

module nlc_window_divider
  import nlc_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               in_reset,
  input  logic               start,
  input  logic [15:0]        noise_var,
  output logic [SCALE_W-1:0] scale,
  output logic               scale_changed
);

  // 2^22 / N is at least 4096 for N up to 1024, which saturates. For a
  // larger N the quotient has 12 bits, so the division starts from the
  // dividend's top bits 2^22 >> 12 and runs 12 steps.
  localparam logic [15:0] FIRST_REMAINDER = 16'd1024;
  localparam int          STEPS           = SCALE_W;

  logic [4:0]         count;
  logic [15:0]        remainder;
  logic [16:0]        trial;
  logic [SCALE_W-1:0] quotient;
  logic               stepping;
  logic               finishing;
  logic               bank_enable;
  logic               bank_clk;

  assign stepping      = count != '0 && count <= 5'(STEPS);
  assign finishing     = count == 5'(DIVIDE_CYCLES);
  assign trial         = {remainder, 1'b0};
  assign bank_enable   = in_reset || start || count != '0;
  assign scale_changed = in_reset || finishing;

  nlc_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Sequence
  // Count k is held after the k-th edge from the write, and the scale
  // loads at the edge that sees the last count.
  always_ff @(posedge bank_clk) begin
    if (in_reset) begin
      count <= '0;
    end else if (start) begin
      count <= 5'd1;
    end else if (finishing) begin
      count <= '0;
    end else if (count != '0) begin
      count <= count + 5'd1;
    end
  end

  // Restoring steps
  always_ff @(posedge bank_clk) begin
    if (start) begin
      remainder <= FIRST_REMAINDER;
      quotient  <= '0;
    end else if (stepping) begin
      if (trial >= {1'b0, noise_var}) begin
        remainder <= 16'(trial - {1'b0, noise_var});
        quotient  <= {quotient[SCALE_W-2:0], 1'b1};
      end else begin
        remainder <= trial[15:0];
        quotient  <= {quotient[SCALE_W-2:0], 1'b0};
      end
    end
  end

  // Scale register
  always_ff @(posedge bank_clk) begin
    if (in_reset) begin
      scale <= RESET_SCALE;
    end else if (finishing) begin
      scale <= (noise_var <= 16'd1024) ? '1 : quotient;
    end
  end

endmodule
