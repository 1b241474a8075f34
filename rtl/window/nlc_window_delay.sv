// ----------------------------------------------------------------
// nlc_window_delay.sv
// Clock-gated delay line for parameter values
// ----------------------------------------------------------------

module nlc_window_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             changed,
  input  logic [WIDTH-1:0] value_in,
  output logic [WIDTH-1:0] value_out
);

  logic [DEPTH-1:0] moved;
  logic [DEPTH-1:0] stage_clk;
  logic [WIDTH-1:0] chain [DEPTH+1];

  // Change marker
  // Each stage is clocked only in the cycle after the stage before it
  // took a new value, so the line costs no clock power between updates.
  always_ff @(posedge clk) begin
    moved <= {moved[DEPTH-2:0], changed};
  end

  assign chain[0] = value_in;

  // Stages
  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    nlc_clock_gate u_gate (
      .clk         (clk),
      .enable      (moved[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );

    logic [WIDTH-1:0] held;

    always_ff @(posedge stage_clk[k]) begin
      held <= chain[k];
    end

    assign chain[k+1] = held;
  end

  assign value_out = chain[DEPTH];

endmodule
