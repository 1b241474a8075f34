// ----------------------------------------------------------------
// nlc_station.sv
// Channel station ahead of one lane
// ----------------------------------------------------------------

module nlc_station
  import nlc_pkg::*;
#(
  parameter  int LANE      = 0,
  localparam int WIN_BITS  = WINDOW_W - DEC_W * LANE,
  localparam int SOFT_BITS = GROUP_W - SYM_W * LANE,
  localparam int MARK_BITS = 4 - LANE
) (
  input  logic                 clk,
  input  logic                 scan_en,

  // window bus from the west
  input  logic [WIN_BITS-1:0]  win_data_in,
  input  logic                 win_valid_in,
  input  logic [MARK_BITS-1:0] win_mark_in,
  input  logic [TAG_W-1:0]     win_tag_in,
  input  logic                 win_frame_in,
  input  logic                 win_notrain_in,
  input  logic [SOFT_BITS-1:0] soft_in,
  input  logic [COEF_W-1:0]    par_coef_in,
  input  logic [SCALE_W-1:0]   par_scale_in,
  input  logic [THRESH_W-1:0]  par_thresh_in,

  // window bus to the lane, which uses the low bits
  output logic [WIN_BITS-1:0]  win_data_out,
  output logic                 win_valid_out,
  output logic [MARK_BITS-1:0] win_mark_out,
  output logic [TAG_W-1:0]     win_tag_out,
  output logic                 win_frame_out,
  output logic                 win_notrain_out,
  output logic [SOFT_BITS-1:0] soft_out,
  output logic [COEF_W-1:0]    par_coef_out,
  output logic [SCALE_W-1:0]   par_scale_out,
  output logic [THRESH_W-1:0]  par_thresh_out,

  // readback chain, east to west
  input  logic [RB_W-1:0]      rb_in,
  output logic [RB_W-1:0]      rb_out
);

  // Eastbound
  always_ff @(posedge clk) begin
    win_data_out    <= win_data_in;
    win_valid_out   <= win_valid_in;
    win_mark_out    <= win_mark_in;
    win_tag_out     <= win_tag_in;
    win_frame_out   <= win_frame_in;
    win_notrain_out <= win_notrain_in;
    soft_out        <= soft_in;
  end

  // Parameter bus
  // The bus has no update strobe, so a change of value is the update and
  // the registers hold exactly the value that they would have loaded.
  logic par_update;
  logic par_clk;

  assign par_update = {par_coef_in, par_scale_in, par_thresh_in}
                   != {par_coef_out, par_scale_out, par_thresh_out};

  nlc_clock_gate u_par_gate (
    .clk         (clk),
    .enable      (par_update),
    .test_enable (scan_en),
    .gated_clk   (par_clk)
  );

  always_ff @(posedge par_clk) begin
    par_coef_out   <= par_coef_in;
    par_scale_out  <= par_scale_in;
    par_thresh_out <= par_thresh_in;
  end

  // Westbound
  // An entry loads with its valid bit, and the edge after it loads once
  // more so that the valid bit clears. The other fields then hold the
  // last entry, which nothing reads without the valid bit.
  logic rb_load;
  logic rb_clk;

  assign rb_load = rb_in[RB_VALID] | rb_out[RB_VALID];

  nlc_clock_gate u_rb_gate (
    .clk         (clk),
    .enable      (rb_load),
    .test_enable (scan_en),
    .gated_clk   (rb_clk)
  );

  always_ff @(posedge rb_clk) begin
    rb_out <= rb_in;
  end

endmodule
