// ----------------------------------------------------------------
// nlc_window_slicer.sv
// Hard decisions for one group of symbols
// ----------------------------------------------------------------

module nlc_window_slicer
  import nlc_pkg::*;
(
  input  logic [GROUP_W-1:0]     group_data,
  input  logic [THRESH_W-1:0]    threshold,
  output logic [4*DEC_W-1:0]     decisions
);

  // One component per pass, in soft-symbol order
  for (genvar n = 0; n < 16; n++) begin : g_component
    logic signed [7:0] value;
    logic        [7:0] magnitude;

    assign value     = group_data[8*n+:8];
    assign magnitude = value[7] ? 8'(-value) : 8'(value);

    assign decisions[2*n]   = magnitude >= {1'b0, threshold};
    assign decisions[2*n+1] = value[7];
  end

endmodule
