// ----------------------------------------------------------------
// nlc_east_strip.sv
// Output register, link interface and reset control
// ----------------------------------------------------------------

module nlc_east_strip
  import nlc_pkg::*;
#(
  localparam int LLR_OUT_W = 4 * LLR_SYM_W,
  localparam int WORD_W    = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // from lane 3
  input  logic [LLR_OUT_W-1:0] lane_llr,
  input  logic                 lane_valid,
  input  logic                 lane_frame,

  // LLR output
  output logic                 llr_valid,
  output logic                 llr_mark,
  output logic [LLR_OUT_W-1:0] llr_data,

  // link
  input  logic                 dec_valid,
  input  logic [WORD_W-1:0]    dec_data,
  output logic                 dec_ready,
  output logic                 dispatch_decision,
  output logic                 dispatch_config,
  output logic [WORD_W-1:0]    dispatch_data,

  // partition resets
  output logic                 window_rst_n,
  output logic [3:0]           lane_rst_n
);

  // Flags leave station c3 one edge ahead of lane 3's input register,
  // and the output register follows the lane's LLR register by one edge.
  localparam int FLAG_DEPTH = LANE_DEPTH + 2;

  logic ready_hold;
  logic strip_reset;

  nlc_reset_pipe u_reset_pipe (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready_hold   (ready_hold),
    .strip_reset  (strip_reset),
    .window_rst_n (window_rst_n),
    .lane_rst_n   (lane_rst_n)
  );

  nlc_link_fifo u_link_fifo (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset             (strip_reset),
    .ready_hold        (ready_hold),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .dec_ready         (dec_ready),
    .dispatch_decision (dispatch_decision),
    .dispatch_config   (dispatch_config),
    .dispatch_data     (dispatch_data)
  );

  // Flag delay
  logic [FLAG_DEPTH-1:0] valid_delay;
  logic [FLAG_DEPTH-1:0] frame_delay;

  always_ff @(posedge clk) begin
    if (strip_reset) begin
      valid_delay <= '0;
      frame_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[FLAG_DEPTH-2:0], lane_valid};
      frame_delay <= {frame_delay[FLAG_DEPTH-2:0], lane_frame};
    end
  end

  assign llr_valid = valid_delay[FLAG_DEPTH-1];
  assign llr_mark  = frame_delay[FLAG_DEPTH-1];

  // Output register
  always_ff @(posedge clk) begin
    llr_data <= lane_llr;
  end

endmodule
