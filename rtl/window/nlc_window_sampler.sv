// ----------------------------------------------------------------
// nlc_window_sampler.sv
// Group numbering, sample marks and validity history
// ----------------------------------------------------------------

module nlc_window_sampler
  import nlc_pkg::*;
(
  input  logic             clk,
  input  logic             in_reset,
  input  logic             group_valid,
  output logic             win_valid,
  output logic [3:0]       win_mark,
  output logic [TAG_W-1:0] win_tag,
  output logic             win_frame,
  output logic             win_notrain
);

  localparam int GROUPS = 13;
  localparam int CENTRE = 6;

  logic [GROUPS-1:0] history;
  logic [GROUPS-1:0] history_next;
  logic              entering;
  logic [19:0]       number;

  // Validity history
  // Bit h holds the valid bit of window slot h, in step with the window.
  assign history_next = {group_valid, history[GROUPS-1:1]};

  always_ff @(posedge clk) begin
    if (in_reset) begin
      history <= '0;
    end else begin
      history <= history_next;
    end
  end

  assign win_valid = history[CENTRE];

  // No-train flag
  always_ff @(posedge clk) begin
    if (in_reset) begin
      win_notrain <= 1'b1;
    end else begin
      win_notrain <= ~&history_next;
    end
  end

  // Group numbering
  // Numbers are given as a group moves into the centre slot, so the
  // counter holds the number of the next valid group to leave.
  assign entering = history[CENTRE+1];

  always_ff @(posedge clk) begin
    if (in_reset) begin
      number    <= '0;
      win_mark  <= '0;
      win_frame <= 1'b0;
    end else begin
      number    <= number + 20'(entering);
      win_mark  <= (entering && number[1:0] == 2'd0) ? 4'(1) << number[3:2] : 4'd0;
      win_frame <= entering && number == '0;
    end
  end

  always_ff @(posedge clk) begin
    win_tag <= number[19:4];
  end

endmodule
