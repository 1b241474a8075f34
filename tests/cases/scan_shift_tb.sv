// ----------------------------------------------------------------
// scan_shift_tb.sv
// Shift of every scan chain of a netlist
// ----------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = `SCAN_CHAINS;
  localparam int  CYCLES    = `SCAN_CYCLES;
  localparam real PERIOD_NS = 10.0;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];

  // Every other input is left open, so it stays unknown.
  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock
  initial begin
    clk = 1'b0;
    #(PERIOD_NS / 2);
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  // Drive and sample
  // scan_in changes 1 ns after a falling edge and scan_out is read
  // 1 ns before the next rising edge, so sample n holds what the
  // rising edges before n have shifted.
  initial begin
    $readmemb(`SCAN_STIMULUS, stimulus);
    rst_n   = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;
    for (int n = 0; n < CYCLES; n++) begin
      #1.0 scan_in = stimulus[n];
      #(PERIOD_NS / 2 - 2.0);
      $display("SCAN %0d %b", n, scan_out);
      #1.0;
      #(PERIOD_NS / 2);
    end
    $display("SCAN END %0d", CYCLES);
    $finish;
  end

endmodule
