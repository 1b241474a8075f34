// ----------------------------------------------------------------
// nlc_reset_pipe.sv
// Reset synchronizer, pipeline and partition reset stations
// ----------------------------------------------------------------

module nlc_reset_pipe (
  input  logic       clk,
  input  logic       rst_n,
  output logic       ready_hold,
  output logic       strip_reset,
  output logic       window_rst_n,
  output logic [3:0] lane_rst_n
);

  logic sync_rst_n;
  logic reset_q1;
  logic reset_q2;
  logic reset_q3;
  logic reset_q4;

  nlc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  // Reset pipeline
  always_ff @(posedge clk) begin
    reset_q1 <= !sync_rst_n;
    reset_q2 <= reset_q1;
    reset_q3 <= reset_q2;
    reset_q4 <= reset_q3;
  end

  // Partition reset stations
  // Each partition registers its rst_n once more, so its reset registers
  // clear at the same edge as those of the east strip behind reset_q4.
  always_ff @(posedge clk) begin
    window_rst_n <= !reset_q2;
    lane_rst_n   <= {4{!reset_q2}};
  end

  // dec_ready is held low from reset_q1 on, three edges ahead of the
  // FIFO reset, so no handshake can complete at the edge that clears it.
  assign ready_hold  = reset_q1 | reset_q2 | reset_q3 | reset_q4;
  assign strip_reset = reset_q4;

endmodule
