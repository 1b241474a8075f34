// ----------------------------------------------------------------
// nlc_window.sv
// Window partition: decisions, configuration and LMS
// ----------------------------------------------------------------

module nlc_window
  import nlc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [WINDOW_CHAINS-1:0] scan_in,
  output logic [WINDOW_CHAINS-1:0] scan_out,

  input  logic                     sym_valid,
  input  logic [GROUP_W-1:0]       sym_data,

  output logic [WINDOW_W-1:0]      win_data_out,
  output logic                     win_valid_out,
  output logic [3:0]               win_mark_out,
  output logic [TAG_W-1:0]         win_tag_out,
  output logic                     win_frame_out,
  output logic                     win_notrain_out,
  output logic [GROUP_W-1:0]       soft_out,

  output logic [COEF_W-1:0]        par_coef_out,
  output logic [SCALE_W-1:0]       par_scale_out,
  output logic [THRESH_W-1:0]      par_thresh_out,

  input  logic [RB_W-1:0]          rb_in,

  input  logic                     dl_valid,
  input  logic [31:0]              dl_data
);

  localparam int LLR_PARAM_W = SCALE_W + THRESH_W;

  logic                rst_sampled;
  logic                in_reset;
  logic                group_valid;
  logic [K-1:0]        coef_write;
  logic [19:0]         coef_data;
  logic                lms_kill;
  logic                lms_enable;
  logic [4:0]          lms_step;
  logic [THRESH_W-1:0] threshold;
  logic                threshold_changed;
  logic [15:0]         noise_var;
  logic                noise_write;
  logic [COEF_W-1:0]   coef;
  logic                coef_changed;
  logic [SCALE_W-1:0]  scale;
  logic                scale_changed;

  // Reset register
  always_ff @(posedge clk) begin
    rst_sampled <= rst_n;
  end

  assign in_reset = !rst_sampled;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // Decision window
  nlc_window_front u_front (
    .clk         (clk),
    .in_reset    (in_reset),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data),
    .threshold   (threshold),
    .group_valid (group_valid),
    .window      (win_data_out),
    .soft_group  (soft_out)
  );

  nlc_window_sampler u_sampler (
    .clk         (clk),
    .in_reset    (in_reset),
    .group_valid (group_valid),
    .win_valid   (win_valid_out),
    .win_mark    (win_mark_out),
    .win_tag     (win_tag_out),
    .win_frame   (win_frame_out),
    .win_notrain (win_notrain_out)
  );

  // Configuration
  nlc_window_config u_config (
    .clk               (clk),
    .scan_en           (scan_en),
    .in_reset          (in_reset),
    .dl_valid          (dl_valid),
    .dl_data           (dl_data),
    .coef_write        (coef_write),
    .coef_data         (coef_data),
    .lms_kill          (lms_kill),
    .lms_enable        (lms_enable),
    .lms_step          (lms_step),
    .threshold         (threshold),
    .threshold_changed (threshold_changed),
    .noise_var         (noise_var),
    .noise_write       (noise_write)
  );

  // LMS engine
  nlc_window_lms u_lms (
    .clk          (clk),
    .scan_en      (scan_en),
    .in_reset     (in_reset),
    .group_valid  (group_valid),
    .rb_in        (rb_in),
    .coef_write   (coef_write),
    .coef_data    (coef_data),
    .lms_kill     (lms_kill),
    .lms_enable   (lms_enable),
    .lms_step     (lms_step),
    .threshold    (threshold),
    .coef         (coef),
    .coef_changed (coef_changed)
  );

  // LLR scale
  nlc_window_divider u_divider (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_reset      (in_reset),
    .start         (noise_write),
    .noise_var     (noise_var),
    .scale         (scale),
    .scale_changed (scale_changed)
  );

  // Parameter bus
  nlc_window_delay #(
    .WIDTH (COEF_W),
    .DEPTH (COEF_STAGE)
  ) u_coef_delay (
    .clk       (clk),
    .scan_en   (scan_en),
    .changed   (coef_changed),
    .value_in  (coef),
    .value_out (par_coef_out)
  );

  nlc_window_delay #(
    .WIDTH (LLR_PARAM_W),
    .DEPTH (LLR_PARAM_STAGE)
  ) u_llr_param_delay (
    .clk       (clk),
    .scan_en   (scan_en),
    .changed   (threshold_changed || scale_changed),
    .value_in  ({scale, threshold}),
    .value_out ({par_scale_out, par_thresh_out})
  );

endmodule
