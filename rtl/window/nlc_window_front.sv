// ----------------------------------------------------------------
// nlc_window_front.sv
// Input register, decision window and soft-symbol delay
// ----------------------------------------------------------------

module nlc_window_front
  import nlc_pkg::*;
(
  input  logic                clk,
  input  logic                in_reset,
  input  logic                sym_valid,
  input  logic [GROUP_W-1:0]  sym_data,
  input  logic [THRESH_W-1:0] threshold,
  output logic                group_valid,
  output logic [WINDOW_W-1:0] window,
  output logic [GROUP_W-1:0]  soft_group
);

  localparam int SOFT_DEPTH = 7;

  logic [GROUP_W-1:0]   group_data;
  logic [4*DEC_W-1:0]   decisions;
  logic [GROUP_W-1:0]   soft_stage [SOFT_DEPTH+1];

  // Input register
  always_ff @(posedge clk) begin
    if (in_reset) begin
      group_valid <= 1'b0;
      group_data  <= '0;
    end else begin
      group_valid <= sym_valid;
      group_data  <= sym_data;
    end
  end

  // Slicing
  nlc_window_slicer u_slicer (
    .group_data (group_data),
    .threshold  (threshold),
    .decisions  (decisions)
  );

  // Decision window
  // The newest group enters the top 32 bits, so group g-6 ends in the
  // lowest positions. A gap group shifts the window like any other.
  always_ff @(posedge clk) begin
    if (in_reset) begin
      window <= '0;
    end else begin
      window <= {decisions, window[WINDOW_W-1:4*DEC_W]};
    end
  end

  // Soft-symbol delay
  assign soft_stage[0] = group_data;

  for (genvar k = 0; k < SOFT_DEPTH; k++) begin : g_soft
    always_ff @(posedge clk) begin
      soft_stage[k+1] <= soft_stage[k];
    end
  end

  assign soft_group = soft_stage[SOFT_DEPTH];

endmodule
