// ----------------------------------------------------------------
// nlc_lane_store.sv
// Lane sample store and readback
// ----------------------------------------------------------------

module nlc_lane_store
  import nlc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [1:0]           lane_id,

  input  logic                 dl_valid,
  input  logic [31:0]          dl_data,

  input  logic                 store_valid,
  input  logic [PAYLOAD_W-1:0] store_payload,
  input  logic [TAG_W-1:0]     store_tag,
  input  logic                 store_notrain,

  input  logic [RB_W-1:0]      rb_in,
  output logic [RB_W-1:0]      rb_out
);

  // ------------------------------------------------------------
  // Entry layout
  // ------------------------------------------------------------

  localparam int BANKS       = 3;
  localparam int WORD_W      = 64;
  localparam int ENTRY_W     = BANKS * WORD_W;
  localparam int ADDR_W      = 7;
  localparam int STAMP_W     = TAG_W - ADDR_W;
  localparam int STAMP_LSB   = PAYLOAD_W;
  localparam int NOTRAIN_BIT = PAYLOAD_W + STAMP_W;
  localparam int USED_W      = NOTRAIN_BIT + 1;

  // ------------------------------------------------------------
  // Link input register
  // ------------------------------------------------------------

  logic               link_match;
  logic               link_valid;
  logic [TAG_W-1:0]   link_tag;
  logic [DEC_W-1:0]   link_decision;

  assign link_match = dl_valid && dl_data[31:30] == WORD_DECISION && dl_data[29:28] == lane_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= link_match;
    end
  end

  // Tag and decision are read only behind link_valid, so they load only
  // with a word of this lane and hold it until the next one.
  logic link_clk;

  nlc_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_match),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_tag      <= dl_data[27:12];
    link_decision <= dl_data[7:0];
  end

  // ------------------------------------------------------------
  // Write buffer
  // ------------------------------------------------------------

  logic               store_accept;
  logic [USED_W-1:0]  store_entry;
  logic               buffer_load;
  logic               buffer_valid;
  logic [USED_W-1:0]  buffer_entry;
  logic [ADDR_W-1:0]  buffer_addr;
  logic               buffer_clk;

  // A write request is dropped while the partition is in reset, as the
  // buffer is cleared then and would otherwise lose only some of them.
  assign store_accept = store_valid & ~rst;
  assign store_entry  = {store_notrain, store_tag[TAG_W-1:ADDR_W], store_payload};

  // A write that meets a read waits in the buffer and goes at the next
  // edge without a read. One entry is enough because decision words reach
  // a lane at least four cycles apart and writes sixteen.
  assign buffer_load = store_accept & (link_valid | buffer_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_load | (buffer_valid & link_valid);
    end
  end

  nlc_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_entry <= store_entry;
    buffer_addr  <= store_tag[ADDR_W-1:0];
  end

  // ------------------------------------------------------------
  // SRAM access
  // ------------------------------------------------------------

  logic               sram_ce;
  logic               sram_we;
  logic [ADDR_W-1:0]  sram_addr;
  logic [USED_W-1:0]  write_entry;
  logic [ENTRY_W-1:0] sram_wdata;
  logic [ENTRY_W-1:0] sram_rdata;

  // Priority: read, buffered write, new write
  assign sram_ce = link_valid | buffer_valid | store_accept;
  assign sram_we = ~link_valid;

  always_comb begin
    if (link_valid) begin
      sram_addr = link_tag[ADDR_W-1:0];
    end else if (buffer_valid) begin
      sram_addr = buffer_addr;
    end else begin
      sram_addr = store_tag[ADDR_W-1:0];
    end
  end

  assign write_entry = buffer_valid ? buffer_entry : store_entry;
  assign sram_wdata  = ENTRY_W'(write_entry);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    nlc_sram_128x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (sram_ce),
      .we      (sram_we),
      .addr    (sram_addr),
      .wdata   (sram_wdata[bank*WORD_W +: WORD_W]),
      .rdata   (sram_rdata[bank*WORD_W +: WORD_W])
    );
  end

  // ------------------------------------------------------------
  // Read stage
  // ------------------------------------------------------------

  logic               read_valid;
  logic [STAMP_W-1:0] read_stamp;
  logic [DEC_W-1:0]   read_decision;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= link_valid;
    end
  end

  logic read_clk;

  nlc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (link_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_stamp    <= link_tag[TAG_W-1:ADDR_W];
    read_decision <= link_decision;
  end

  // ------------------------------------------------------------
  // Readback register
  // ------------------------------------------------------------

  logic                 readback_valid;
  logic                 readback_stale;
  logic                 readback_notrain;
  logic [DEC_W-1:0]     readback_decision;
  logic [PAYLOAD_W-1:0] readback_payload;
  logic                 readback_clk;
  logic [RB_W-1:0]      readback;

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_valid <= 1'b0;
    end else begin
      readback_valid <= read_valid;
    end
  end

  nlc_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  // Only the stamp compare lies between rd_out and these flops, because
  // the SRAM clock-to-output takes about a quarter of the cycle.
  always_ff @(posedge readback_clk) begin
    readback_stale    <= sram_rdata[STAMP_LSB +: STAMP_W] != read_stamp;
    readback_notrain  <= sram_rdata[NOTRAIN_BIT];
    readback_decision <= read_decision;
    readback_payload  <= sram_rdata[PAYLOAD_W-1:0];
  end

  assign readback = {readback_payload, readback_decision, readback_notrain, readback_stale, readback_valid};

  // Readback chain
  assign rb_out = readback_valid ? readback : rb_in;

endmodule
