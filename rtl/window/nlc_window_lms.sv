// ----------------------------------------------------------------
// nlc_window_lms.sv
// LMS engine and coefficient accumulators
// ----------------------------------------------------------------

module nlc_window_lms
  import nlc_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                in_reset,
  input  logic                group_valid,
  input  logic [RB_W-1:0]     rb_in,
  input  logic [K-1:0]        coef_write,
  input  logic [19:0]         coef_data,
  input  logic                lms_kill,
  input  logic                lms_enable,
  input  logic [4:0]          lms_step,
  input  logic [THRESH_W-1:0] threshold,
  output logic [COEF_W-1:0]   coef,
  output logic                coef_changed
);

  localparam int ACC_W   = 24;
  localparam int ERR_W   = 10;
  localparam int PROD_W  = ERR_W + WS;
  localparam int COUNT_W = 12;
  localparam int TAIL_W  = 5;
  localparam int Z_LSB   = RB_PAY_LSB + SUMS * WS;

  // ================================================================
  // Readback input register
  // ================================================================

  logic                rb_valid;
  logic [RB_W-1:1]     rb_fields;
  logic                rb_clk;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      rb_valid <= 1'b0;
    end else begin
      rb_valid <= rb_in[RB_VALID];
    end
  end

  nlc_clock_gate u_rb_gate (
    .clk         (clk),
    .enable      (rb_in[RB_VALID]),
    .test_enable (scan_en),
    .gated_clk   (rb_clk)
  );

  always_ff @(posedge rb_clk) begin
    rb_fields <= rb_in[RB_W-1:1];
  end

  // ================================================================
  // Warm-up and hold-off
  // ================================================================

  logic [COUNT_W-1:0] warm_count;
  logic               warm_groups;
  logic [TAIL_W-1:0]  warm_tail;
  logic               warm;
  logic [COUNT_W-1:0] holdoff;

  // The count lags the input register by one edge, so the group that
  // the input register holds now is added here.
  always_ff @(posedge clk) begin
    if (in_reset) begin
      warm_count <= '0;
    end else if (group_valid && !warm_count[COUNT_W-1]) begin
      warm_count <= warm_count + 1'b1;
    end
  end

  assign warm_groups = warm_count[COUNT_W-1] || (warm_count == COUNT_W'(LMS_WARMUP - 1) && group_valid);

  // A readback captured at edge a is trained on only if the last of
  // the first LMS_WARMUP valid groups entered the input register at
  // edge a-32 or earlier: by then every lane has written every store
  // entry of those groups (specification, section 4.5). The tail
  // counts the edges after that group while the group count is full,
  // and stops at 31.
  always_ff @(posedge clk) begin
    if (in_reset) begin
      warm_tail <= '0;
    end else if (warm_count[COUNT_W-1] && !(&warm_tail)) begin
      warm_tail <= warm_tail + 1'b1;
    end
  end

  assign warm = warm_groups && &warm_tail;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      holdoff <= '0;
    end else if (|coef_write) begin
      holdoff <= COUNT_W'(LMS_HOLDOFF);
    end else if (holdoff != '0) begin
      holdoff <= holdoff - 1'b1;
    end
  end

  // ================================================================
  // Acceptance
  // ================================================================

  logic [5:1] stage_valid;
  logic       busy;
  logic       accept;

  // A readback that arrives closer than four cycles after the last
  // accepted one is dropped, since the engine would still be using its
  // operand registers.
  assign busy = |stage_valid[3:1];

  assign accept = rb_valid
               && !rb_fields[RB_STALE]
               && !rb_fields[RB_NOTRAIN]
               && lms_enable
               && warm
               && holdoff == '0
               && !busy;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], accept} & {5{!lms_kill}};
    end
  end

  // ================================================================
  // Error
  // ================================================================

  logic        [5:0]       half_threshold;
  logic        [7:0]       decision;
  logic signed [ERR_W-1:0] error_now [4];

  assign half_threshold = threshold[THRESH_W-1:1];
  assign decision       = rb_fields[RB_DEC_LSB+:DEC_W];

  for (genvar n = 0; n < 4; n++) begin : g_error
    logic        [7:0]       level;
    logic signed [ERR_W-1:0] target;
    logic signed [7:0]       corrected;

    assign level     = decision[2*n] ? 8'(half_threshold) * 8'd3 : 8'(half_threshold);
    assign target    = decision[2*n+1] ? -ERR_W'(level) : ERR_W'(level);
    assign corrected = rb_fields[Z_LSB+8*n+:8];
    assign error_now[n] = target - ERR_W'(corrected);
  end

  // ================================================================
  // Operand registers
  // ================================================================

  logic signed [ERR_W-1:0] error [4];
  logic signed [WS-1:0]    sums  [K][4];
  logic        [4:0]       step;
  logic        [4:0]       commit_step;
  logic                    operand_clk;

  nlc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    error <= error_now;
    step  <= lms_step;
  end

  for (genvar c = 0; c < K; c++) begin : g_sums
    for (genvar p = 0; p < 4; p++) begin : g_field
      always_ff @(posedge operand_clk) begin
        sums[c][p] <= rb_fields[RB_PAY_LSB+WS*(4*c+p)+:WS];
      end
    end
  end

  // ================================================================
  // Gradient
  // ================================================================

  // Phase p takes class-sum field p of every class, which meets two
  // error components: e[p] for the real part and e[p^1] for the
  // imaginary part, subtracted in the odd phases.
  logic [1:0]              phase;
  logic                    first;
  logic                    odd;
  logic                    gradient_enable;
  logic                    gradient_clk;
  logic signed [ERR_W-1:0] error_real;
  logic signed [ERR_W-1:0] error_imag;
  logic signed [ACC_W-1:0] gradient_real [K];
  logic signed [ACC_W-1:0] gradient_imag [K];

  assign phase           = {stage_valid[3] | stage_valid[4], stage_valid[2] | stage_valid[4]};
  assign first           = stage_valid[1];
  assign odd             = phase[0];
  assign error_real      = error[phase];
  assign error_imag      = error[phase ^ 2'd1];
  assign gradient_enable = |stage_valid[4:1];

  nlc_clock_gate u_gradient_gate (
    .clk         (clk),
    .enable      (gradient_enable),
    .test_enable (scan_en),
    .gated_clk   (gradient_clk)
  );

  for (genvar c = 0; c < K; c++) begin : g_gradient
    logic signed [WS-1:0]     sum_now;
    logic signed [PROD_W-1:0] product_real;
    logic signed [PROD_W-1:0] product_imag;
    logic signed [ACC_W-1:0]  base_real;
    logic signed [ACC_W-1:0]  base_imag;

    assign sum_now      = sums[c][phase];
    assign product_real = PROD_W'(error_real) * PROD_W'(sum_now);
    assign product_imag = PROD_W'(error_imag) * PROD_W'(sum_now);
    assign base_real    = first ? '0 : gradient_real[c];
    assign base_imag    = first ? '0 : gradient_imag[c];

    always_ff @(posedge gradient_clk) begin
      gradient_real[c] <= base_real + ACC_W'(product_real);
      gradient_imag[c] <= odd ? base_imag - ACC_W'(product_imag) : base_imag + ACC_W'(product_imag);
    end
  end

  always_ff @(posedge gradient_clk) begin
    if (stage_valid[4]) begin
      commit_step <= step;
    end
  end

  // ================================================================
  // Coefficient accumulators
  // ================================================================

  logic commit;

  // A coefficient write at the commit edge has already cleared the
  // update through lms_kill, so the write alone lands.
  assign commit       = stage_valid[5] && !lms_kill;
  assign coef_changed = in_reset || |coef_write || commit;

  for (genvar c = 0; c < K; c++) begin : g_coef
    logic signed [ACC_W-1:0] acc_real;
    logic signed [ACC_W-1:0] acc_imag;
    logic signed [ACC_W-1:0] next_real;
    logic signed [ACC_W-1:0] next_imag;
    logic                    acc_clk;

    nlc_window_lms_update u_update_real (
      .acc      (acc_real),
      .gradient (gradient_real[c]),
      .step     (commit_step),
      .acc_next (next_real)
    );

    nlc_window_lms_update u_update_imag (
      .acc      (acc_imag),
      .gradient (gradient_imag[c]),
      .step     (commit_step),
      .acc_next (next_imag)
    );

    nlc_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (in_reset || coef_write[c] || commit),
      .test_enable (scan_en),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      if (in_reset) begin
        acc_real <= '0;
        acc_imag <= '0;
      end else if (coef_write[c]) begin
        acc_real <= {coef_data[9:0], 14'd0};
        acc_imag <= {coef_data[19:10], 14'd0};
      end else begin
        acc_real <= next_real;
        acc_imag <= next_imag;
      end
    end

    assign coef[20*c+:10]    = acc_real[ACC_W-1-:10];
    assign coef[20*c+10+:10] = acc_imag[ACC_W-1-:10];
  end

endmodule
