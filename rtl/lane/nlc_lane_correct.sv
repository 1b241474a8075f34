// ----------------------------------------------------------------
// nlc_lane_correct.sv
// Class-sum correction of the soft symbol
// ----------------------------------------------------------------

module nlc_lane_correct
  import nlc_pkg::*;
(
  input  logic               clk,
  input  logic [SUMS*WS-1:0] class_sums,
  input  logic [COEF_W-1:0]  coef,
  input  logic [SYM_W-1:0]   soft_in,
  output logic [SYM_W-1:0]   corrected
);

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------
  localparam int COEF_C_W = 10;
  localparam int ROUND_SH = 10;
  localparam int LOW      = (K + 1) / 2;

  function automatic int signed_bits(input longint bound);
    int width;
    width = 1;
    while ((64'sd1 <<< (width - 1)) <= bound) begin
      width++;
    end
    return width;
  endfunction

  // Bound of 1024 v - P + 511 over every input
  localparam int ACC_W = signed_bits(longint'(K) * (64'sd1 <<< (WS + COEF_C_W - 1)) + (64'sd1 <<< 17) + 511);

  typedef logic signed [ACC_W-1:0] acc_t;

  // ----------------------------------------------------------------
  // Stage 1: two partial sums per component
  // ----------------------------------------------------------------
  // v - ((P + 512) >>> 10) is formed as (1024 v - P + 511) >>> 10, which
  // is the same value. The soft value and the constant join the sum of
  // the lower classes, and the upper classes are summed apart.
  acc_t low_next  [4];
  acc_t high_next [4];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      acc_t low_re;
      acc_t low_im;
      acc_t high_re;
      acc_t high_im;
      low_re  = (acc_t'(signed'(soft_in[16 * p +: 8])) <<< ROUND_SH) + acc_t'(511);
      low_im  = (acc_t'(signed'(soft_in[16 * p + 8 +: 8])) <<< ROUND_SH) + acc_t'(511);
      high_re = '0;
      high_im = '0;
      for (int c = 0; c < K; c++) begin
        logic signed [COEF_C_W-1:0] coef_i;
        logic signed [COEF_C_W-1:0] coef_q;
        logic signed [WS-1:0]       sum_i;
        logic signed [WS-1:0]       sum_q;
        acc_t                       part_re;
        acc_t                       part_im;
        coef_i  = coef[20 * c +: COEF_C_W];
        coef_q  = coef[20 * c + COEF_C_W +: COEF_C_W];
        sum_i   = class_sums[WS * (4 * c + 2 * p) +: WS];
        sum_q   = class_sums[WS * (4 * c + 2 * p + 1) +: WS];
        part_re = acc_t'(coef_q) * acc_t'(sum_q) - acc_t'(coef_i) * acc_t'(sum_i);
        part_im = -acc_t'(coef_i) * acc_t'(sum_q) - acc_t'(coef_q) * acc_t'(sum_i);
        if (c < LOW) begin
          low_re = low_re + part_re;
          low_im = low_im + part_im;
        end else begin
          high_re = high_re + part_re;
          high_im = high_im + part_im;
        end
      end
      low_next[2 * p]      = low_re;
      low_next[2 * p + 1]  = low_im;
      high_next[2 * p]     = high_re;
      high_next[2 * p + 1] = high_im;
    end
  end

  // ----------------------------------------------------------------
  // L8 register
  // ----------------------------------------------------------------
  acc_t low  [4];
  acc_t high [4];

  always_ff @(posedge clk) begin
    low  <= low_next;
    high <= high_next;
  end

  // ----------------------------------------------------------------
  // Stage 2: total, round and limit
  // ----------------------------------------------------------------
  for (genvar q = 0; q < 4; q++) begin : g_part
    acc_t shifted;

    assign shifted = (low[q] + high[q]) >>> ROUND_SH;

    always_comb begin
      if (shifted > acc_t'(127)) begin
        corrected[8 * q +: 8] = 8'h7f;
      end else if (shifted < acc_t'(-128)) begin
        corrected[8 * q +: 8] = 8'h80;
      end else begin
        corrected[8 * q +: 8] = shifted[7:0];
      end
    end
  end

endmodule
