// ----------------------------------------------------------------
// nlc_lane_llr.sv
// Scaled max-log LLRs of the corrected symbol
// ----------------------------------------------------------------

module nlc_lane_llr
  import nlc_pkg::*;
(
  input  logic                 clk,
  input  logic [SYM_W-1:0]     corrected,
  input  logic [THRESH_W-1:0]  thresh,
  input  logic [SCALE_W-1:0]   scale,
  output logic [LLR_SYM_W-1:0] llr
);

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------
  localparam int PRODUCT_W = 8 + SCALE_W;
  localparam int SCALED_W  = PRODUCT_W + 3;
  localparam int LLR_MAX   = 31;

  typedef logic signed [PRODUCT_W-1:0] product_t;
  typedef logic signed [SCALED_W-1:0]  scaled_t;

  // ----------------------------------------------------------------
  // Stage 1: products with the scale
  // ----------------------------------------------------------------
  // The bases v, 2v - T, 2v + T and T - |v| are all sums of v and T, so
  // v R and T R are formed once and the bases are scaled as sums of them.
  product_t   value_scaled_next [4];
  logic [3:0] inner_next;
  logic [3:0] negative_next;
  product_t   thresh_scaled_next;

  always_comb begin
    logic signed [8:0] value;
    logic signed [8:0] size;
    for (int c = 0; c < 4; c++) begin
      value                = 9'(signed'(corrected[8 * c +: 8]));
      size                 = value < 0 ? -value : value;
      value_scaled_next[c] = product_t'(value) * signed'(product_t'(scale));
      inner_next[c]        = size <= signed'(9'(thresh));
      negative_next[c]     = value < 0;
    end
    thresh_scaled_next = product_t'(thresh) * product_t'(scale);
  end

  // ----------------------------------------------------------------
  // L11 register
  // ----------------------------------------------------------------
  product_t   value_scaled [4];
  logic [3:0] inner;
  logic [3:0] negative;
  product_t   thresh_scaled;

  always_ff @(posedge clk) begin
    value_scaled  <= value_scaled_next;
    inner         <= inner_next;
    negative      <= negative_next;
    thresh_scaled <= thresh_scaled_next;
  end

  // ----------------------------------------------------------------
  // Stage 2: scaled bases, rounded and clamped
  // ----------------------------------------------------------------
  function automatic logic [LLR_W-1:0] round_clamp(input scaled_t value);
    scaled_t rounded;
    rounded = (value + scaled_t'(2048)) >>> 12;
    if (rounded > scaled_t'(LLR_MAX)) begin
      return LLR_W'(LLR_MAX);
    end
    if (rounded < scaled_t'(-LLR_MAX)) begin
      return LLR_W'(-LLR_MAX);
    end
    return LLR_W'(rounded);
  endfunction

  always_comb begin
    scaled_t single;
    scaled_t thresh_term;
    scaled_t sign_scaled;
    scaled_t level_scaled;
    for (int c = 0; c < 4; c++) begin
      single       = scaled_t'(value_scaled[c]);
      thresh_term  = scaled_t'(thresh_scaled);
      sign_scaled  = inner[c] ? single : (2 * single + (negative[c] ? thresh_term : -thresh_term));
      level_scaled = thresh_term + (negative[c] ? single : -single);
      llr[LLR_W * 2 * c +: LLR_W]       = round_clamp(sign_scaled);
      llr[LLR_W * (2 * c + 1) +: LLR_W] = round_clamp(level_scaled);
    end
  end

endmodule
