// ----------------------------------------------------------------
// nlc_xcheck_tb.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------

`timescale 1ns/1ps

module nlc_xcheck_tb;

  import nlc_pkg::*;

  localparam real PERIOD_NS   = 0.9846;
  localparam int  RESET_CYCLES = 16;
  localparam int  RUN_CYCLES   = 3000;

  logic                    clk;
  logic                    rst_n;
  logic                    sym_valid;
  logic [GROUP_W-1:0]      sym_data;
  logic                    llr_valid;
  logic                    llr_mark;
  logic [4*LLR_SYM_W-1:0]  llr_data;
  logic                    dec_valid;
  logic [31:0]             dec_data;
  logic                    dec_ready;
  logic                    scan_en;
  logic [SLICE_CHAINS-1:0] scan_in;
  logic [SLICE_CHAINS-1:0] scan_out;

  nlc_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .llr_valid (llr_valid),
    .llr_mark  (llr_mark),
    .llr_data  (llr_data),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .dec_ready (dec_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clock
  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  int unsigned cycle;
  int unsigned release_cycle;
  int unsigned unknown_count;
  int unsigned checked_cycles;
  logic        released;

  // Stimulus
  // Every register starts unknown. Symbol data is unknown during gaps
  // and before reset, so only reset and the valid bits can make the
  // control outputs known.
  initial begin
    rst_n     = 1'bx;
    sym_valid = 1'bx;
    sym_data  = 'x;
    dec_valid = 1'bx;
    dec_data  = 'x;
    scan_en   = 1'b0;
    scan_in   = '0;
    released  = 1'b0;
    cycle     = 0;
    unknown_count  = 0;
    checked_cycles = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    sym_valid = 1'b0;
    dec_valid = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    released = 1'b1;

    repeat (RUN_CYCLES) begin
      @(negedge clk);
      sym_valid = ($urandom_range(0, 15) != 0);
      if (sym_valid)
        sym_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      else
        sym_data = 'x;
      dec_valid = ($urandom_range(0, 5) == 0);
      if (dec_valid) begin
        dec_data = {2'($urandom_range(0, 3)), 30'($urandom())};
      end
      else begin
        dec_data = 'x;
      end
    end

    if (checked_cycles == 0) begin
      $error("XCHECK FAIL: no cycle was checked");
    end
    else if (unknown_count != 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs in %0d cycles", unknown_count, checked_cycles);
    end
    else begin
      $display("XCHECK PASS: control outputs known in %0d cycles after reset", checked_cycles);
    end
    $finish;
  end

  // Control outputs
  // dec_ready is known from edge r+4 of the reset; llr_valid and
  // llr_mark from edge r+7. Checking starts once reset has been held
  // for eight cycles, well after both.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0 || released) begin
      if (cycle >= 4 + 8) begin
        checked_cycles <= checked_cycles + 1;
        if ($isunknown({llr_valid, llr_mark, dec_ready})) begin
          unknown_count <= unknown_count + 1;
          if (unknown_count < 10)
            $display("cycle %0d: llr_valid=%b llr_mark=%b dec_ready=%b", cycle, llr_valid, llr_mark, dec_ready);
        end
      end
    end
  end

endmodule
