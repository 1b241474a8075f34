// ----------------------------------------------------------------
// nlc_slice.sv
// Slice top with partitions, stations and east strip
// ----------------------------------------------------------------

module nlc_slice
  import nlc_pkg::*;
#(
  localparam int LLR_OUT_W = 4 * LLR_SYM_W,
  localparam int WORD_W    = 32
) (
  input  logic                    sym_valid,
  input  logic [GROUP_W-1:0]      sym_data,
  output logic                    llr_valid,
  output logic                    llr_mark,
  output logic [LLR_OUT_W-1:0]    llr_data,
  input  logic                    dec_valid,
  input  logic [WORD_W-1:0]       dec_data,
  output logic                    dec_ready,
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int LINK_W      = WORD_W + 2;
  localparam int WINDOW_SCAN = 4 * LANE_CHAINS;
  localparam int TOP_SCAN    = WINDOW_SCAN + WINDOW_CHAINS;

  // ==============================================================
  // Nets
  // ==============================================================

  // Reset and link

  logic              window_rst_n;
  logic [3:0]        lane_rst_n;
  logic              dispatch_decision;
  logic              dispatch_config;
  logic [WORD_W-1:0] dispatch_data;
  logic [LINK_W-1:0] s3_link;
  logic [LINK_W-1:0] s2_link;
  logic [LINK_W-1:0] s1_link;
  logic [WORD_W:0]   s0_link;

  // Window bus segments
  // Nets named cN_ leave station cN and nets named laneN_ leave lane N.
  logic [WINDOW_W-1:0]         window_win_data;
  logic                        window_win_valid;
  logic [3:0]                  window_win_mark;
  logic [TAG_W-1:0]            window_win_tag;
  logic                        window_win_frame;
  logic                        window_win_notrain;
  logic [GROUP_W-1:0]          window_soft;
  logic [COEF_W-1:0]           window_par_coef;
  logic [SCALE_W-1:0]          window_par_scale;
  logic [THRESH_W-1:0]         window_par_thresh;

  logic [WINDOW_W-1:0]         c0_win_data;
  logic                        c0_win_valid;
  logic [3:0]                  c0_win_mark;
  logic [TAG_W-1:0]            c0_win_tag;
  logic                        c0_win_frame;
  logic                        c0_win_notrain;
  logic [GROUP_W-1:0]          c0_soft;
  logic [COEF_W-1:0]           c0_par_coef;
  logic [SCALE_W-1:0]          c0_par_scale;
  logic [THRESH_W-1:0]         c0_par_thresh;

  logic [WINDOW_W-DEC_W-1:0]   lane0_win_data;
  logic                        lane0_win_valid;
  logic [2:0]                  lane0_win_mark;
  logic [TAG_W-1:0]            lane0_win_tag;
  logic                        lane0_win_frame;
  logic                        lane0_win_notrain;
  logic [GROUP_W-SYM_W-1:0]    lane0_soft;
  logic [COEF_W-1:0]           lane0_par_coef;
  logic [SCALE_W-1:0]          lane0_par_scale;
  logic [THRESH_W-1:0]         lane0_par_thresh;

  logic [WINDOW_W-DEC_W-1:0]   c1_win_data;
  logic                        c1_win_valid;
  logic [2:0]                  c1_win_mark;
  logic [TAG_W-1:0]            c1_win_tag;
  logic                        c1_win_frame;
  logic                        c1_win_notrain;
  logic [GROUP_W-SYM_W-1:0]    c1_soft;
  logic [COEF_W-1:0]           c1_par_coef;
  logic [SCALE_W-1:0]          c1_par_scale;
  logic [THRESH_W-1:0]         c1_par_thresh;

  logic [WINDOW_W-DEC_W-1:0]   lane1_win_data;
  logic                        lane1_win_valid;
  logic [2:0]                  lane1_win_mark;
  logic [TAG_W-1:0]            lane1_win_tag;
  logic                        lane1_win_frame;
  logic                        lane1_win_notrain;
  logic [GROUP_W-SYM_W-1:0]    lane1_soft;
  logic [COEF_W-1:0]           lane1_par_coef;
  logic [SCALE_W-1:0]          lane1_par_scale;
  logic [THRESH_W-1:0]         lane1_par_thresh;

  logic [WINDOW_W-2*DEC_W-1:0] c2_win_data;
  logic                        c2_win_valid;
  logic [1:0]                  c2_win_mark;
  logic [TAG_W-1:0]            c2_win_tag;
  logic                        c2_win_frame;
  logic                        c2_win_notrain;
  logic [GROUP_W-2*SYM_W-1:0]  c2_soft;
  logic [COEF_W-1:0]           c2_par_coef;
  logic [SCALE_W-1:0]          c2_par_scale;
  logic [THRESH_W-1:0]         c2_par_thresh;

  logic [WINDOW_W-DEC_W-1:0]   lane2_win_data;
  logic                        lane2_win_valid;
  logic [2:0]                  lane2_win_mark;
  logic [TAG_W-1:0]            lane2_win_tag;
  logic                        lane2_win_frame;
  logic                        lane2_win_notrain;
  logic [GROUP_W-SYM_W-1:0]    lane2_soft;
  logic [COEF_W-1:0]           lane2_par_coef;
  logic [SCALE_W-1:0]          lane2_par_scale;
  logic [THRESH_W-1:0]         lane2_par_thresh;

  logic [WINDOW_W-3*DEC_W-1:0] c3_win_data;
  logic                        c3_win_valid;
  logic                        c3_win_mark;
  logic [TAG_W-1:0]            c3_win_tag;
  logic                        c3_win_frame;
  logic                        c3_win_notrain;
  logic [GROUP_W-3*SYM_W-1:0]  c3_soft;
  logic [COEF_W-1:0]           c3_par_coef;
  logic [SCALE_W-1:0]          c3_par_scale;
  logic [THRESH_W-1:0]         c3_par_thresh;

  logic                        lane3_win_valid;
  logic                        lane3_win_frame;

  // LLR chain
  logic [LLR_OUT_W-1:0]        lane0_llr;
  logic [LLR_OUT_W-1:0]        lane1_llr;
  logic [LLR_OUT_W-1:0]        lane2_llr;
  logic [LLR_OUT_W-1:0]        lane3_llr;
  logic [LLR_SYM_W-1:0]        c1_llr;
  logic [2*LLR_SYM_W-1:0]      c2_llr;
  logic [3*LLR_SYM_W-1:0]      c3_llr;

  // Readback chain
  logic [RB_W-1:0]             lane0_rb;
  logic [RB_W-1:0]             lane1_rb;
  logic [RB_W-1:0]             lane2_rb;
  logic [RB_W-1:0]             lane3_rb;
  logic [RB_W-1:0]             c0_rb;
  logic [RB_W-1:0]             c1_rb;
  logic [RB_W-1:0]             c2_rb;
  logic [RB_W-1:0]             c3_rb;

  // ==============================================================
  // Window partition
  // ==============================================================

  nlc_window u_window (
    .sym_valid       (sym_valid),
    .sym_data        (sym_data),
    .win_data_out    (window_win_data),
    .win_valid_out   (window_win_valid),
    .win_mark_out    (window_win_mark),
    .win_tag_out     (window_win_tag),
    .win_frame_out   (window_win_frame),
    .win_notrain_out (window_win_notrain),
    .soft_out        (window_soft),
    .par_coef_out    (window_par_coef),
    .par_scale_out   (window_par_scale),
    .par_thresh_out  (window_par_thresh),
    .rb_in           (c0_rb),
    .dl_valid        (s0_link[WORD_W]),
    .dl_data         (s0_link[WORD_W-1:0]),
    .clk             (clk),
    .rst_n           (window_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[WINDOW_SCAN +: WINDOW_CHAINS]),
    .scan_out        (scan_out[WINDOW_SCAN +: WINDOW_CHAINS])
  );

  // ==============================================================
  // Channel c0 and lane 0
  // ==============================================================

  nlc_station #(
    .LANE (0)
  ) u_c0 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_data_in     (window_win_data),
    .win_valid_in    (window_win_valid),
    .win_mark_in     (window_win_mark),
    .win_tag_in      (window_win_tag),
    .win_frame_in    (window_win_frame),
    .win_notrain_in  (window_win_notrain),
    .soft_in         (window_soft),
    .par_coef_in     (window_par_coef),
    .par_scale_in    (window_par_scale),
    .par_thresh_in   (window_par_thresh),
    .win_data_out    (c0_win_data),
    .win_valid_out   (c0_win_valid),
    .win_mark_out    (c0_win_mark),
    .win_tag_out     (c0_win_tag),
    .win_frame_out   (c0_win_frame),
    .win_notrain_out (c0_win_notrain),
    .soft_out        (c0_soft),
    .par_coef_out    (c0_par_coef),
    .par_scale_out   (c0_par_scale),
    .par_thresh_out  (c0_par_thresh),
    .rb_in           (lane0_rb),
    .rb_out          (c0_rb)
  );

  nlc_lane u_lane0 (
    .win_data_in     (c0_win_data),
    .win_valid_in    (c0_win_valid),
    .win_mark_in     (c0_win_mark),
    .win_tag_in      (c0_win_tag),
    .win_frame_in    (c0_win_frame),
    .win_notrain_in  (c0_win_notrain),
    .win_data_out    (lane0_win_data),
    .win_valid_out   (lane0_win_valid),
    .win_mark_out    (lane0_win_mark),
    .win_tag_out     (lane0_win_tag),
    .win_frame_out   (lane0_win_frame),
    .win_notrain_out (lane0_win_notrain),
    .soft_in         (c0_soft),
    .soft_out        (lane0_soft),
    .par_coef_in     (c0_par_coef),
    .par_scale_in    (c0_par_scale),
    .par_thresh_in   (c0_par_thresh),
    .par_coef_out    (lane0_par_coef),
    .par_scale_out   (lane0_par_scale),
    .par_thresh_out  (lane0_par_thresh),
    .llr_in          ('0),
    .llr_out         (lane0_llr),
    .rb_in           (c1_rb),
    .rb_out          (lane0_rb),
    .dl_valid        (s1_link[WORD_W+1]),
    .dl_data         (s1_link[WORD_W-1:0]),
    .lane_id         (2'd0),
    .clk             (clk),
    .rst_n           (lane_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0 +: LANE_CHAINS]),
    .scan_out        (scan_out[0 +: LANE_CHAINS])
  );

  // ==============================================================
  // Channel c1 and lane 1
  // ==============================================================

  nlc_station #(
    .LANE (1)
  ) u_c1 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_data_in     (lane0_win_data),
    .win_valid_in    (lane0_win_valid),
    .win_mark_in     (lane0_win_mark),
    .win_tag_in      (lane0_win_tag),
    .win_frame_in    (lane0_win_frame),
    .win_notrain_in  (lane0_win_notrain),
    .soft_in         (lane0_soft),
    .par_coef_in     (lane0_par_coef),
    .par_scale_in    (lane0_par_scale),
    .par_thresh_in   (lane0_par_thresh),
    .win_data_out    (c1_win_data),
    .win_valid_out   (c1_win_valid),
    .win_mark_out    (c1_win_mark),
    .win_tag_out     (c1_win_tag),
    .win_frame_out   (c1_win_frame),
    .win_notrain_out (c1_win_notrain),
    .soft_out        (c1_soft),
    .par_coef_out    (c1_par_coef),
    .par_scale_out   (c1_par_scale),
    .par_thresh_out  (c1_par_thresh),
    .rb_in           (lane1_rb),
    .rb_out          (c1_rb)
  );

  nlc_bus_stage #(
    .WIDTH (LLR_SYM_W)
  ) u_c1_llr (
    .clk (clk),
    .d   (lane0_llr[LLR_OUT_W-1 -: LLR_SYM_W]),
    .q   (c1_llr)
  );

  nlc_lane u_lane1 (
    .win_data_in     (WINDOW_W'(c1_win_data)),
    .win_valid_in    (c1_win_valid),
    .win_mark_in     (4'(c1_win_mark)),
    .win_tag_in      (c1_win_tag),
    .win_frame_in    (c1_win_frame),
    .win_notrain_in  (c1_win_notrain),
    .win_data_out    (lane1_win_data),
    .win_valid_out   (lane1_win_valid),
    .win_mark_out    (lane1_win_mark),
    .win_tag_out     (lane1_win_tag),
    .win_frame_out   (lane1_win_frame),
    .win_notrain_out (lane1_win_notrain),
    .soft_in         (GROUP_W'(c1_soft)),
    .soft_out        (lane1_soft),
    .par_coef_in     (c1_par_coef),
    .par_scale_in    (c1_par_scale),
    .par_thresh_in   (c1_par_thresh),
    .par_coef_out    (lane1_par_coef),
    .par_scale_out   (lane1_par_scale),
    .par_thresh_out  (lane1_par_thresh),
    .llr_in          ({c1_llr, {(2*LLR_SYM_W){1'b0}}}),
    .llr_out         (lane1_llr),
    .rb_in           (c2_rb),
    .rb_out          (lane1_rb),
    .dl_valid        (s2_link[WORD_W+1]),
    .dl_data         (s2_link[WORD_W-1:0]),
    .lane_id         (2'd1),
    .clk             (clk),
    .rst_n           (lane_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[LANE_CHAINS +: LANE_CHAINS]),
    .scan_out        (scan_out[LANE_CHAINS +: LANE_CHAINS])
  );

  // ==============================================================
  // Channel c2 and lane 2
  // ==============================================================

  nlc_station #(
    .LANE (2)
  ) u_c2 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_data_in     (lane1_win_data[WINDOW_W-2*DEC_W-1:0]),
    .win_valid_in    (lane1_win_valid),
    .win_mark_in     (lane1_win_mark[1:0]),
    .win_tag_in      (lane1_win_tag),
    .win_frame_in    (lane1_win_frame),
    .win_notrain_in  (lane1_win_notrain),
    .soft_in         (lane1_soft[GROUP_W-2*SYM_W-1:0]),
    .par_coef_in     (lane1_par_coef),
    .par_scale_in    (lane1_par_scale),
    .par_thresh_in   (lane1_par_thresh),
    .win_data_out    (c2_win_data),
    .win_valid_out   (c2_win_valid),
    .win_mark_out    (c2_win_mark),
    .win_tag_out     (c2_win_tag),
    .win_frame_out   (c2_win_frame),
    .win_notrain_out (c2_win_notrain),
    .soft_out        (c2_soft),
    .par_coef_out    (c2_par_coef),
    .par_scale_out   (c2_par_scale),
    .par_thresh_out  (c2_par_thresh),
    .rb_in           (lane2_rb),
    .rb_out          (c2_rb)
  );

  nlc_bus_stage #(
    .WIDTH (2 * LLR_SYM_W)
  ) u_c2_llr (
    .clk (clk),
    .d   (lane1_llr[LLR_OUT_W-1 -: 2*LLR_SYM_W]),
    .q   (c2_llr)
  );

  nlc_lane u_lane2 (
    .win_data_in     (WINDOW_W'(c2_win_data)),
    .win_valid_in    (c2_win_valid),
    .win_mark_in     (4'(c2_win_mark)),
    .win_tag_in      (c2_win_tag),
    .win_frame_in    (c2_win_frame),
    .win_notrain_in  (c2_win_notrain),
    .win_data_out    (lane2_win_data),
    .win_valid_out   (lane2_win_valid),
    .win_mark_out    (lane2_win_mark),
    .win_tag_out     (lane2_win_tag),
    .win_frame_out   (lane2_win_frame),
    .win_notrain_out (lane2_win_notrain),
    .soft_in         (GROUP_W'(c2_soft)),
    .soft_out        (lane2_soft),
    .par_coef_in     (c2_par_coef),
    .par_scale_in    (c2_par_scale),
    .par_thresh_in   (c2_par_thresh),
    .par_coef_out    (lane2_par_coef),
    .par_scale_out   (lane2_par_scale),
    .par_thresh_out  (lane2_par_thresh),
    .llr_in          ({c2_llr, {LLR_SYM_W{1'b0}}}),
    .llr_out         (lane2_llr),
    .rb_in           (c3_rb),
    .rb_out          (lane2_rb),
    .dl_valid        (s3_link[WORD_W+1]),
    .dl_data         (s3_link[WORD_W-1:0]),
    .lane_id         (2'd2),
    .clk             (clk),
    .rst_n           (lane_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out        (scan_out[2*LANE_CHAINS +: LANE_CHAINS])
  );

  // ==============================================================
  // Channel c3 and lane 3
  // ==============================================================

  nlc_station #(
    .LANE (3)
  ) u_c3 (
    .clk             (clk),
    .scan_en         (scan_en),
    .win_data_in     (lane2_win_data[WINDOW_W-3*DEC_W-1:0]),
    .win_valid_in    (lane2_win_valid),
    .win_mark_in     (lane2_win_mark[0]),
    .win_tag_in      (lane2_win_tag),
    .win_frame_in    (lane2_win_frame),
    .win_notrain_in  (lane2_win_notrain),
    .soft_in         (lane2_soft[GROUP_W-3*SYM_W-1:0]),
    .par_coef_in     (lane2_par_coef),
    .par_scale_in    (lane2_par_scale),
    .par_thresh_in   (lane2_par_thresh),
    .win_data_out    (c3_win_data),
    .win_valid_out   (c3_win_valid),
    .win_mark_out    (c3_win_mark),
    .win_tag_out     (c3_win_tag),
    .win_frame_out   (c3_win_frame),
    .win_notrain_out (c3_win_notrain),
    .soft_out        (c3_soft),
    .par_coef_out    (c3_par_coef),
    .par_scale_out   (c3_par_scale),
    .par_thresh_out  (c3_par_thresh),
    .rb_in           (lane3_rb),
    .rb_out          (c3_rb)
  );

  nlc_bus_stage #(
    .WIDTH (3 * LLR_SYM_W)
  ) u_c3_llr (
    .clk (clk),
    .d   (lane2_llr[LLR_OUT_W-1 -: 3*LLR_SYM_W]),
    .q   (c3_llr)
  );

  nlc_lane u_lane3 (
    .win_data_in     (WINDOW_W'(c3_win_data)),
    .win_valid_in    (c3_win_valid),
    .win_mark_in     (4'(c3_win_mark)),
    .win_tag_in      (c3_win_tag),
    .win_frame_in    (c3_win_frame),
    .win_notrain_in  (c3_win_notrain),
    .win_data_out    (),
    .win_valid_out   (lane3_win_valid),
    .win_mark_out    (),
    .win_tag_out     (),
    .win_frame_out   (lane3_win_frame),
    .win_notrain_out (),
    .soft_in         (GROUP_W'(c3_soft)),
    .soft_out        (),
    .par_coef_in     (c3_par_coef),
    .par_scale_in    (c3_par_scale),
    .par_thresh_in   (c3_par_thresh),
    .par_coef_out    (),
    .par_scale_out   (),
    .par_thresh_out  (),
    .llr_in          (c3_llr),
    .llr_out         (lane3_llr),
    .rb_in           ('0),
    .rb_out          (lane3_rb),
    .dl_valid        (dispatch_decision),
    .dl_data         (dispatch_data),
    .lane_id         (2'd3),
    .clk             (clk),
    .rst_n           (lane_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out        (scan_out[3*LANE_CHAINS +: LANE_CHAINS])
  );

  // ==============================================================
  // East strip c4
  // ==============================================================

  nlc_east_strip u_east (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lane_llr          (lane3_llr),
    .lane_valid        (lane3_win_valid),
    .lane_frame        (lane3_win_frame),
    .llr_valid         (llr_valid),
    .llr_mark          (llr_mark),
    .llr_data          (llr_data),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .dec_ready         (dec_ready),
    .dispatch_decision (dispatch_decision),
    .dispatch_config   (dispatch_config),
    .dispatch_data     (dispatch_data),
    .window_rst_n      (window_rst_n),
    .lane_rst_n        (lane_rst_n)
  );

  // ==============================================================
  // South-channel link stations
  // ==============================================================

  // Lanes take only decision words and the window only configuration
  // words, each behind a valid bit of its own.
  nlc_bus_stage #(
    .WIDTH (LINK_W)
  ) u_s3 (
    .clk (clk),
    .d   ({dispatch_decision, dispatch_config, dispatch_data}),
    .q   (s3_link)
  );

  nlc_bus_stage #(
    .WIDTH (LINK_W)
  ) u_s2 (
    .clk (clk),
    .d   (s3_link),
    .q   (s2_link)
  );

  nlc_bus_stage #(
    .WIDTH (LINK_W)
  ) u_s1 (
    .clk (clk),
    .d   (s2_link),
    .q   (s1_link)
  );

  nlc_bus_stage #(
    .WIDTH (WORD_W + 1)
  ) u_s0 (
    .clk (clk),
    .d   (s1_link[WORD_W:0]),
    .q   (s0_link)
  );

  // Top scan chains are stitched after synthesis
  assign scan_out[TOP_SCAN +: TOP_CHAINS] = '0;

endmodule
