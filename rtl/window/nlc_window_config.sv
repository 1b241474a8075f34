// ----------------------------------------------------------------
// nlc_window_config.sv
// Link input register and configuration registers
// ----------------------------------------------------------------

module nlc_window_config
  import nlc_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                in_reset,
  input  logic                dl_valid,
  input  logic [31:0]         dl_data,
  output logic [K-1:0]        coef_write,
  output logic [19:0]         coef_data,
  output logic                lms_kill,
  output logic                lms_enable,
  output logic [4:0]          lms_step,
  output logic [THRESH_W-1:0] threshold,
  output logic                threshold_changed,
  output logic [15:0]         noise_var,
  output logic                noise_write
);

  logic        link_valid;
  logic [31:0] link_data;
  logic        config_write;
  logic [5:0]  address;
  logic [23:0] data;
  logic        ctrl_write;
  logic        threshold_write;
  logic        bank_enable;
  logic        bank_clk;

  // Link input register
  always_ff @(posedge clk) begin
    if (in_reset) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= dl_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= dl_data;
  end

  // Address decode
  assign config_write = link_valid && link_data[31:30] == WORD_CONFIG;
  assign address      = link_data[29:24];
  assign data         = link_data[23:0];

  for (genvar c = 0; c < K; c++) begin : g_coef
    assign coef_write[c] = config_write && address == 6'(c);
  end

  assign ctrl_write      = config_write && address == ADDR_LMS_CTRL;
  assign threshold_write = config_write && address == ADDR_THRESHOLD;
  assign noise_write     = config_write && address == ADDR_NOISE_VAR;
  assign coef_data       = data[19:0];

  // A coefficient write or an LMS disable cancels every update in flight.
  assign lms_kill = |coef_write || (ctrl_write && !data[0]);

  // Register bank
  assign bank_enable       = in_reset || ctrl_write || threshold_write || noise_write;
  assign threshold_changed = in_reset || threshold_write;

  nlc_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (in_reset) begin
      lms_enable <= 1'b0;
      lms_step   <= RESET_STEP;
      threshold  <= RESET_THRESHOLD;
      noise_var  <= RESET_NOISE_VAR;
    end else begin
      if (ctrl_write) begin
        lms_enable <= data[0];
        lms_step   <= data[12:8];
      end
      if (threshold_write) begin
        threshold <= data[THRESH_W-1:0];
      end
      if (noise_write) begin
        noise_var <= data[15:0];
      end
    end
  end

endmodule
