// ----------------------------------------------------------------
// nlc_lane.sv
// Lane partition top
// ----------------------------------------------------------------

module nlc_lane
  import nlc_pkg::*;
(
  input  logic [WINDOW_W-1:0]         win_data_in,
  input  logic                        win_valid_in,
  input  logic [3:0]                  win_mark_in,
  input  logic [TAG_W-1:0]            win_tag_in,
  input  logic                        win_frame_in,
  input  logic                        win_notrain_in,
  output logic [WINDOW_W-DEC_W-1:0]   win_data_out,
  output logic                        win_valid_out,
  output logic [2:0]                  win_mark_out,
  output logic [TAG_W-1:0]            win_tag_out,
  output logic                        win_frame_out,
  output logic                        win_notrain_out,

  input  logic [GROUP_W-1:0]          soft_in,
  output logic [GROUP_W-SYM_W-1:0]    soft_out,

  input  logic [COEF_W-1:0]           par_coef_in,
  input  logic [SCALE_W-1:0]          par_scale_in,
  input  logic [THRESH_W-1:0]         par_thresh_in,
  output logic [COEF_W-1:0]           par_coef_out,
  output logic [SCALE_W-1:0]          par_scale_out,
  output logic [THRESH_W-1:0]         par_thresh_out,

  input  logic [3*LLR_SYM_W-1:0]      llr_in,
  output logic [4*LLR_SYM_W-1:0]      llr_out,

  input  logic [RB_W-1:0]             rb_in,
  output logic [RB_W-1:0]             rb_out,

  input  logic                        dl_valid,
  input  logic [31:0]                 dl_data,
  input  logic [1:0]                  lane_id,

  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANE_CHAINS-1:0]      scan_in,
  output logic [LANE_CHAINS-1:0]      scan_out
);

  // ------------------------------------------------------------
  // Reset register
  // ------------------------------------------------------------

  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ------------------------------------------------------------
  // Feedthroughs
  // ------------------------------------------------------------

  assign win_data_out    = win_data_in[WINDOW_W-1:DEC_W];
  assign win_valid_out   = win_valid_in;
  assign win_mark_out    = win_mark_in[3:1];
  assign win_tag_out     = win_tag_in;
  assign win_frame_out   = win_frame_in;
  assign win_notrain_out = win_notrain_in;
  assign soft_out        = soft_in[GROUP_W-1:SYM_W];
  assign par_coef_out    = par_coef_in;
  assign par_scale_out   = par_scale_in;
  assign par_thresh_out  = par_thresh_in;

  // ------------------------------------------------------------
  // Datapath
  // ------------------------------------------------------------

  logic [LLR_SYM_W-1:0] llr;
  logic                 store_valid;
  logic [PAYLOAD_W-1:0] store_payload;
  logic [TAG_W-1:0]     store_tag;
  logic                 store_notrain;

  nlc_lane_datapath u_datapath (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .win           (win_data_in[LANE_WIN_W-1:0]),
    .soft_symbol   (soft_in[SYM_W-1:0]),
    .valid         (win_valid_in),
    .mark          (win_mark_in[0]),
    .tag           (win_tag_in),
    .notrain       (win_notrain_in),
    .par_coef      (par_coef_in),
    .par_scale     (par_scale_in),
    .par_thresh    (par_thresh_in),
    .llr           (llr),
    .store_valid   (store_valid),
    .store_payload (store_payload),
    .store_tag     (store_tag),
    .store_notrain (store_notrain)
  );

  assign llr_out = {llr, llr_in};

  // ------------------------------------------------------------
  // Sample store
  // ------------------------------------------------------------

  nlc_lane_store u_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .lane_id       (lane_id),
    .dl_valid      (dl_valid),
    .dl_data       (dl_data),
    .store_valid   (store_valid),
    .store_payload (store_payload),
    .store_tag     (store_tag),
    .store_notrain (store_notrain),
    .rb_in         (rb_in),
    .rb_out        (rb_out)
  );

endmodule
