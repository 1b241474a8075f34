// ----------------------------------------------------------------
// nlc_lane_datapath.sv
// Lane triplet sums, correction and LLR pipeline
// ----------------------------------------------------------------

module nlc_lane_datapath
  import nlc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [LANE_WIN_W-1:0] win,
  input  logic [SYM_W-1:0]      soft_symbol,
  input  logic                  valid,        // unused, LLRs are formed for every group
  input  logic                  mark,
  input  logic [TAG_W-1:0]      tag,
  input  logic                  notrain,
  input  logic [COEF_W-1:0]     par_coef,
  input  logic [SCALE_W-1:0]    par_scale,
  input  logic [THRESH_W-1:0]   par_thresh,
  output logic [LLR_SYM_W-1:0]  llr,
  output logic                  store_valid,
  output logic [PAYLOAD_W-1:0]  store_payload,
  output logic [TAG_W-1:0]      store_tag,
  output logic                  store_notrain
);

  // ----------------------------------------------------------------
  // Stages
  // ----------------------------------------------------------------
  localparam int STORED_W    = SUMS * WS;
  localparam int SUM_STAGE   = 3;
  localparam int FIX_STAGE   = COEF_STAGE + 2;
  localparam int CENTER      = (LANE_SYMS - 1) / 2;
  localparam int INNER_REACH = 4;
  localparam int INNER_W     = (2 * INNER_REACH + 1) * DEC_W;

  // ----------------------------------------------------------------
  // L0 input register
  // ----------------------------------------------------------------
  logic [LANE_WIN_W-1:0] win_l0;
  logic [SYM_W-1:0]      soft_pipe [0:COEF_STAGE];
  logic                  mark_pipe [0:LLR_PARAM_STAGE];

  always_ff @(posedge clk) begin
    win_l0 <= win;
  end

  // Soft symbol, L0 to L7
  always_ff @(posedge clk) begin
    soft_pipe[0] <= soft_symbol;
    for (int i = 1; i <= COEF_STAGE; i++) begin
      soft_pipe[i] <= soft_pipe[i - 1];
    end
  end

  // Sample fields load only with a mark and hold until the store has
  // written the entry. Marks for one lane are at least 16 groups apart.
  logic             sample_clk;
  logic [TAG_W-1:0] tag_held;
  logic             notrain_held;

  nlc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (mark),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    tag_held     <= tag;
    notrain_held <= notrain;
  end

  // Sample mark
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i <= LLR_PARAM_STAGE; i++) begin
        mark_pipe[i] <= 1'b0;
      end
    end else begin
      mark_pipe[0] <= mark;
      for (int i = 1; i <= LLR_PARAM_STAGE; i++) begin
        mark_pipe[i] <= mark_pipe[i - 1];
      end
    end
  end

  // ----------------------------------------------------------------
  // L0 to L3: class sums, rounded to the stored width
  // ----------------------------------------------------------------
  // Off-axis pairs have |n| at most 4, so stage 2 of the class sums needs
  // only the decisions of the nine symbols around the own one.
  logic [INNER_W-1:0]  inner_l1;
  logic [STORED_W-1:0] stored_next;

  always_ff @(posedge clk) begin
    inner_l1 <= win_l0[DEC_W * (CENTER - INNER_REACH) +: INNER_W];
  end

  for (genvar c = 0; c < K; c++) begin : g_class
    nlc_lane_class_sum #(
      .CLASS       (c),
      .INNER_REACH (INNER_REACH)
    ) u_sum (
      .clk    (clk),
      .win    (win_l0),
      .inner  (inner_l1),
      .stored (stored_next[4 * WS * c +: 4 * WS])
    );
  end

  // ----------------------------------------------------------------
  // L3 to L7: class sums wait for the coefficients
  // ----------------------------------------------------------------
  logic [STORED_W-1:0] stored_pipe [SUM_STAGE:COEF_STAGE];

  always_ff @(posedge clk) begin
    stored_pipe[SUM_STAGE] <= stored_next;
    for (int i = SUM_STAGE + 1; i <= COEF_STAGE; i++) begin
      stored_pipe[i] <= stored_pipe[i - 1];
    end
  end

  // ----------------------------------------------------------------
  // L7 coefficient register
  // ----------------------------------------------------------------
  // The parameter bus has no update strobe. A change of value is the
  // update, so the register holds its value exactly as before.
  logic [COEF_W-1:0] coef_l7;
  logic              coef_update;
  logic              coef_clk;

  assign coef_update = par_coef != coef_l7;

  nlc_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_update),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_l7 <= par_coef;
  end

  // Class sums of a marked group are held for the store
  logic                stored_clk;
  logic [STORED_W-1:0] stored_held;

  nlc_clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (mark_pipe[COEF_STAGE]),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored_held <= stored_pipe[COEF_STAGE];
  end

  // ----------------------------------------------------------------
  // L7 to L9: correction
  // ----------------------------------------------------------------
  logic [SYM_W-1:0] corrected_next;
  logic [SYM_W-1:0] corrected_pipe [FIX_STAGE:LLR_PARAM_STAGE];

  nlc_lane_correct u_correct (
    .clk        (clk),
    .class_sums (stored_pipe[COEF_STAGE]),
    .coef       (coef_l7),
    .soft_in    (soft_pipe[COEF_STAGE]),
    .corrected  (corrected_next)
  );

  always_ff @(posedge clk) begin
    corrected_pipe[FIX_STAGE] <= corrected_next;
    for (int i = FIX_STAGE + 1; i <= LLR_PARAM_STAGE; i++) begin
      corrected_pipe[i] <= corrected_pipe[i - 1];
    end
  end

  // ----------------------------------------------------------------
  // L10 register and store entry
  // ----------------------------------------------------------------
  logic [THRESH_W-1:0] thresh_l10;
  logic [SCALE_W-1:0]  scale_l10;
  logic                llr_param_update;
  logic                llr_param_clk;

  assign llr_param_update = {par_thresh, par_scale} != {thresh_l10, scale_l10};

  nlc_clock_gate u_llr_param_gate (
    .clk         (clk),
    .enable      (llr_param_update),
    .test_enable (scan_en),
    .gated_clk   (llr_param_clk)
  );

  always_ff @(posedge llr_param_clk) begin
    thresh_l10 <= par_thresh;
    scale_l10  <= par_scale;
  end

  assign store_valid   = mark_pipe[LLR_PARAM_STAGE];
  assign store_payload = {corrected_pipe[LLR_PARAM_STAGE], stored_held};
  assign store_tag     = tag_held;
  assign store_notrain = notrain_held;

  // ----------------------------------------------------------------
  // L10 to L12: LLRs
  // ----------------------------------------------------------------
  logic [LLR_SYM_W-1:0] llr_next;

  nlc_lane_llr u_llr (
    .clk       (clk),
    .corrected (corrected_pipe[LLR_PARAM_STAGE]),
    .thresh    (thresh_l10),
    .scale     (scale_l10),
    .llr       (llr_next)
  );

  always_ff @(posedge clk) begin
    llr <= llr_next;
  end

endmodule
