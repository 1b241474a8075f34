// ----------------------------------------------------------------
// nlc_link_fifo.sv
// Link word FIFO, dispatcher and ready flag
// ----------------------------------------------------------------

module nlc_link_fifo
  import nlc_pkg::*;
#(
  localparam int WORD_W = 32
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset,
  input  logic              ready_hold,

  // link from the decoder
  input  logic              dec_valid,
  input  logic [WORD_W-1:0] dec_data,
  output logic              dec_ready,

  // dispatch register
  output logic              dispatch_decision,
  output logic              dispatch_config,
  output logic [WORD_W-1:0] dispatch_data
);

  localparam int POINTER_W = $clog2(FIFO_DEPTH);
  localparam int COUNT_W   = $clog2(FIFO_DEPTH + 1);
  localparam int SPACING_W = $clog2(DECISION_SPACING);

  localparam logic [POINTER_W-1:0] LAST_ENTRY  = POINTER_W'(FIFO_DEPTH - 1);
  localparam logic [COUNT_W-1:0]   FULL_COUNT  = COUNT_W'(FIFO_DEPTH);
  localparam logic [COUNT_W-1:0]   BACKLOG     = COUNT_W'(DECISION_BACKLOG);
  localparam logic [SPACING_W-1:0] SPACING_MET = SPACING_W'(DECISION_SPACING - 1);

  logic [WORD_W-1:0]    entry [FIFO_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   word_count;
  logic [COUNT_W-1:0]   word_count_next;
  logic [COUNT_W-1:0]   decision_count;
  logic [SPACING_W-1:0] spacing;

  // Accept and filter
  logic       handshake;
  logic [1:0] word_type;
  logic       push_decision;
  logic       push_config;
  logic       push;

  assign handshake     = dec_valid & dec_ready;
  assign word_type     = dec_data[WORD_W-1 -: 2];
  assign push_decision = handshake && word_type == WORD_DECISION && decision_count < BACKLOG;
  assign push_config   = handshake && word_type == WORD_CONFIG;
  assign push          = push_decision | push_config;

  // Word storage
  // The free entry at the write pointer loads dec_data in every cycle and
  // push only moves the pointer, so the input ports see no write-enable
  // fan-out. Each entry has a clock gate of its own, opened from the
  // registered pointer and count alone.
  logic fifo_full;

  assign fifo_full = word_count == FULL_COUNT;

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_entry
    logic              entry_load;
    logic              entry_clk;
    logic [WORD_W-1:0] word;

    assign entry_load = !fifo_full && write_pointer == POINTER_W'(k);

    nlc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= dec_data;
    end

    assign entry[k] = word;
  end

  // Head selection
  logic [WORD_W-1:0] head;
  logic              head_is_decision;
  logic              pop;
  logic              pop_decision;
  logic              pop_config;

  assign head             = entry[read_pointer];
  assign head_is_decision = head[WORD_W-1 -: 2] == WORD_DECISION;
  assign pop              = word_count != '0 && (!head_is_decision || spacing == SPACING_MET);
  assign pop_decision     = pop && head_is_decision;
  assign pop_config       = pop && !head_is_decision;

  // Counts
  // push comes late from the ports, so it selects among counts that are
  // formed ahead of it.
  logic [COUNT_W-1:0] decision_count_next;

  always_comb begin
    word_count_next = word_count;
    if (push && !pop) begin
      word_count_next = word_count + 1'b1;
    end else if (!push && pop) begin
      word_count_next = word_count - 1'b1;
    end
  end

  always_comb begin
    decision_count_next = decision_count;
    if (push_decision && !pop_decision) begin
      decision_count_next = decision_count + 1'b1;
    end else if (!push_decision && pop_decision) begin
      decision_count_next = decision_count - 1'b1;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      word_count     <= '0;
      decision_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      word_count     <= word_count_next;
      decision_count <= decision_count_next;
    end
  end

  // Decision spacing
  always_ff @(posedge clk) begin
    if (reset) begin
      spacing <= SPACING_MET;
    end else if (pop_decision) begin
      spacing <= '0;
    end else if (spacing != SPACING_MET) begin
      spacing <= spacing + 1'b1;
    end
  end

  // Ready flag
  // This is word_count_next < FULL_COUNT, given that nothing is pushed
  // into a full FIFO, with push moved to the last gate.
  logic stays_full;
  logic fills;

  assign stays_full = fifo_full && !pop;
  assign fills      = word_count == FULL_COUNT - 1'b1 && !pop;

  always_ff @(posedge clk) begin
    dec_ready <= !ready_hold && !stays_full && !(fills && push);
  end

  // Dispatch register
  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_decision <= 1'b0;
      dispatch_config   <= 1'b0;
    end else begin
      dispatch_decision <= pop_decision;
      dispatch_config   <= pop_config;
    end
  end

  logic dispatch_clk;

  nlc_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_data <= head;
  end

endmodule
