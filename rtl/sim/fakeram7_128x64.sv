// ----------------------------------------------------------------
// fakeram7_128x64.sv
// Behavioural model of the 128x64 SRAM macro
// ----------------------------------------------------------------

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [128];
  logic        read_enable;
  logic        write_enable;

  assign read_enable  = ce_in & ~we_in;
  assign write_enable = ce_in & we_in;

  // Power-up content
  // With +sram_random each bit is 1 with probability 1/8, so a word never
  // written has a non-zero payload while its stale and no-train bits are
  // mostly clear. Otherwise the content is unknown.
  initial begin
    for (int address = 0; address < 128; address++) begin
      if ($test$plusargs("sram_random")) begin
        mem[address] = {$urandom & $urandom & $urandom, $urandom & $urandom & $urandom};
      end else begin
        mem[address] = 'x;
      end
    end
  end

  // Write port
  // An unknown write enable corrupts the addressed word, as the macro may
  // or may not have written it. The power-up fill above also writes the
  // array, so this is a plain always block.
  always @(posedge clk) begin
    if (write_enable === 1'b1) begin
      mem[addr_in] <= wd_in;
    end else if (write_enable !== 1'b0) begin
      mem[addr_in] <= 'x;
    end
  end

  // Read port
  // rd_out holds through writes and idle cycles.
  always_ff @(posedge clk) begin
    if (read_enable === 1'b1) begin
      rd_out <= mem[addr_in];
    end else if (read_enable !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
