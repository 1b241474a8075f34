// ----------------------------------------------------------------
// nlc_lane_class_sum.sv
// Triplet sums of one class, rounded to Ws
// ----------------------------------------------------------------

module nlc_lane_class_sum
  import nlc_pkg::*;
#(
  parameter int CLASS       = 0,
  parameter int INNER_REACH = 4
) (
  input  logic                           clk,
  input  logic [LANE_WIN_W-1:0]          win,
  input  logic [(2*INNER_REACH+1)*8-1:0] inner,
  output logic [4*WS-1:0]                stored
);

  // ----------------------------------------------------------------
  // Pair rule
  // ----------------------------------------------------------------
  localparam int REACH         = (LANE_SYMS - 1) / 2;
  localparam int CENTER        = REACH;
  localparam int PRODUCT_LIMIT = 4;
  localparam int TRIPLET_MAX   = 216;

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic bit in_pair_set(input int m, input int n);
    return !(m == 0 && n == 0) && magnitude(m) * magnitude(n) <= PRODUCT_LIMIT;
  endfunction

  function automatic int pair_class(input int m, input int n);
    int span;
    int octave;
    span = magnitude(m) + magnitude(n);
    octave = 0;
    for (int o = 0; o < 8; o++) begin
      if (span >= (2 << o)) begin
        octave = o + 1;
      end
    end
    return octave < K - 1 ? octave : K - 1;
  endfunction

  function automatic bit in_class(input int m, input int n);
    return in_pair_set(m, n) && pair_class(m, n) == CLASS;
  endfunction

  function automatic bit off_axis(input int m, input int n);
    return m != 0 && n != 0 && in_class(m, n);
  endfunction

  // ----------------------------------------------------------------
  // Counts and widths
  // ----------------------------------------------------------------
  function automatic int class_pairs();
    int count;
    count = 0;
    for (int m = -REACH; m <= REACH; m++) begin
      for (int n = -REACH; n <= REACH; n++) begin
        if (in_class(m, n)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int cross_pairs();
    int count;
    count = 0;
    for (int d = -REACH; d <= REACH; d++) begin
      if (in_class(0, d)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Sum of 4 per (d, 0) pair and 2 per (0, d) pair
  function automatic int axis_base();
    int base;
    base = 0;
    for (int d = -REACH; d <= REACH; d++) begin
      if (in_class(d, 0)) begin
        base += 4;
      end
      if (in_class(0, d)) begin
        base += 2;
      end
    end
    return base;
  endfunction

  function automatic int offset_pairs(input int n);
    int count;
    count = 0;
    for (int m = -REACH; m <= REACH; m++) begin
      if (off_axis(m, n)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int offset_slot(input int n);
    int slot;
    slot = 0;
    for (int other = -REACH; other < n; other++) begin
      if (offset_pairs(other) > 0) begin
        slot++;
      end
    end
    return slot;
  endfunction

  function automatic int most_offset_pairs();
    int most;
    most = 0;
    for (int n = -REACH; n <= REACH; n++) begin
      if (offset_pairs(n) > most) begin
        most = offset_pairs(n);
      end
    end
    return most;
  endfunction

  function automatic int unsigned_bits(input int bound);
    int width;
    width = 1;
    while ((1 << width) <= bound) begin
      width++;
    end
    return width;
  endfunction

  function automatic int signed_bits(input int bound);
    return unsigned_bits(bound) + 1;
  endfunction

  // ----------------------------------------------------------------
  // Pair lists
  // ----------------------------------------------------------------
  // The lists are walked at elaboration, so that the simulator sees
  // fixed wiring instead of the pair rule.
  function automatic int axis_offset(input int index);
    int offset;
    int found;
    offset = 0;
    found = 0;
    for (int d = -REACH; d <= REACH; d++) begin
      if (in_class(0, d)) begin
        if (found == index) begin
          offset = d;
        end
        found++;
      end
    end
    return offset;
  endfunction

  function automatic int slot_offset(input int slot);
    int offset;
    int found;
    offset = 0;
    found = 0;
    for (int n = -REACH; n <= REACH; n++) begin
      if (offset_pairs(n) > 0) begin
        if (found == slot) begin
          offset = n;
        end
        found++;
      end
    end
    return offset;
  endfunction

  function automatic int pair_row(input int n, input int index);
    int row;
    int found;
    row = 0;
    found = 0;
    for (int m = -REACH; m <= REACH; m++) begin
      if (off_axis(m, n)) begin
        if (found == index) begin
          row = m;
        end
        found++;
      end
    end
    return row;
  endfunction

  localparam int PAIRS     = class_pairs();
  localparam int BASE      = axis_base();
  localparam int CROSSES   = cross_pairs();
  localparam int OFFSETS   = offset_slot(REACH + 1);
  localparam int SLOTS     = OFFSETS > 0 ? OFFSETS : 1;
  localparam int COUNT_W   = unsigned_bits(BASE);
  localparam int CROSS_W   = signed_bits(9 * CROSSES);
  localparam int OFFSET_W  = signed_bits(18 * most_offset_pairs());
  localparam int HALF_W    = signed_bits(TRIPLET_MAX / 2 * PAIRS + 8);
  localparam int INNER     = 2 * INNER_REACH + 1;
  localparam int AXES      = CROSSES > 0 ? CROSSES : 1;

  // ----------------------------------------------------------------
  // Level products in offset form
  // ----------------------------------------------------------------
  // A level is 2p + q with p, q in {-1, +1}: p is the sign and q is +1
  // for levels 3 and -1. A product of two levels is then
  // 2 (4 b1 + 2 b2 + 2 b3 + b4) - 9, where each b is 1 when the matching
  // product of p and q terms is +1, so products become sums of bits.
  logic [1:0] dec [LANE_SYMS][4];

  always_comb begin
    for (int s = 0; s < LANE_SYMS; s++) begin
      for (int c = 0; c < 4; c++) begin
        dec[s][c] = win[8 * s + 2 * c +: 2];
      end
    end
  end

  function automatic int half_product(input logic [1:0] a, input logic [1:0] b, input logic negate);
    logic a_p;
    logic a_q;
    logic b_p;
    logic b_q;
    logic [3:0] same;
    a_p = ~a[1] ^ negate;
    a_q = a[1] ^ a[0] ^ negate;
    b_p = ~b[1];
    b_q = b[1] ^ b[0];
    same = {a_p ~^ b_p, a_p ~^ b_q, a_q ~^ b_p, a_q ~^ b_q};
    return 4 * int'(same[3]) + 2 * int'(same[2]) + 2 * int'(same[1]) + int'(same[0]);
  endfunction

  // ----------------------------------------------------------------
  // Stage 1: axis terms and off-axis D sums, half scale
  // ----------------------------------------------------------------
  // Pairs (d, 0) and (0, d) carry the own symbol as a factor, so their
  // triplets reduce to energies and cross terms of single symbols:
  //   x side: x(0) energy_x + y(0) cross
  //   y side: x(0) conj(cross) + y(0) energy_y
  // with energy = BASE + 8 count. Off-axis pairs are summed as D per
  // offset n and multiplied by x(n), y(n) in stage 2.
  logic [COUNT_W-1:0]         count_x_next;
  logic [COUNT_W-1:0]         count_y_next;
  logic signed [CROSS_W-1:0]  cross_re_next;
  logic signed [CROSS_W-1:0]  cross_im_next;

  // (d, 0) and (0, d) always share a class, so one list serves both
  logic [1:0] axis_dec [AXES][4];

  for (genvar i = 0; i < CROSSES; i++) begin : g_axis
    localparam int D = axis_offset(i);

    assign axis_dec[i] = dec[CENTER + D];
  end

  always_comb begin
    int count_x;
    int count_y;
    int sum_re;
    int sum_im;
    count_x = 0;
    count_y = 0;
    sum_re  = -9 * CROSSES;
    sum_im  = -9 * CROSSES;
    for (int i = 0; i < CROSSES; i++) begin
      for (int c = 0; c < 4; c++) begin
        count_x += int'(axis_dec[i][c][0]);
        count_y += int'(axis_dec[i][c][0]);
      end
      count_x += int'(axis_dec[i][0][0]) + int'(axis_dec[i][1][0]);
      count_y += int'(axis_dec[i][2][0]) + int'(axis_dec[i][3][0]);
      sum_re  += half_product(axis_dec[i][0], axis_dec[i][2], 1'b0)
               + half_product(axis_dec[i][1], axis_dec[i][3], 1'b0);
      sum_im  += half_product(axis_dec[i][1], axis_dec[i][2], 1'b0)
               + half_product(axis_dec[i][0], axis_dec[i][3], 1'b1);
    end
    count_x_next  = COUNT_W'(count_x);
    count_y_next  = COUNT_W'(count_y);
    cross_re_next = CROSS_W'(sum_re);
    cross_im_next = CROSS_W'(sum_im);
  end

  // Off-axis D sums, registered with the axis terms
  logic signed [OFFSET_W-1:0] offset_re [SLOTS];
  logic signed [OFFSET_W-1:0] offset_im [SLOTS];

  if (OFFSETS > 0) begin : g_offset
    logic signed [OFFSET_W-1:0] offset_re_next [SLOTS];
    logic signed [OFFSET_W-1:0] offset_im_next [SLOTS];

    for (genvar j = 0; j < OFFSETS; j++) begin : g_slot
      localparam int N    = slot_offset(j);
      localparam int ROWS = offset_pairs(N);

      // Decisions at m and m + n
      logic [1:0]                 row_dec [ROWS][4];
      logic [1:0]                 far_dec [ROWS][4];
      logic signed [OFFSET_W-1:0] slot_re;
      logic signed [OFFSET_W-1:0] slot_im;

      for (genvar k = 0; k < ROWS; k++) begin : g_pair
        localparam int M = pair_row(N, k);

        assign row_dec[k] = dec[CENTER + M];
        assign far_dec[k] = dec[CENTER + M + N];
      end

      always_comb begin
        int sum_re;
        int sum_im;
        sum_re = -18 * ROWS;
        sum_im = -18 * ROWS;
        for (int k = 0; k < ROWS; k++) begin
          sum_re += half_product(row_dec[k][0], far_dec[k][0], 1'b0)
                  + half_product(row_dec[k][1], far_dec[k][1], 1'b0)
                  + half_product(row_dec[k][2], far_dec[k][2], 1'b0)
                  + half_product(row_dec[k][3], far_dec[k][3], 1'b0);
          sum_im += half_product(row_dec[k][1], far_dec[k][0], 1'b0)
                  + half_product(row_dec[k][0], far_dec[k][1], 1'b1)
                  + half_product(row_dec[k][3], far_dec[k][2], 1'b0)
                  + half_product(row_dec[k][2], far_dec[k][3], 1'b1);
        end
        slot_re = OFFSET_W'(sum_re);
        slot_im = OFFSET_W'(sum_im);
      end

      assign offset_re_next[j] = slot_re;
      assign offset_im_next[j] = slot_im;
    end

    always_ff @(posedge clk) begin
      offset_re <= offset_re_next;
      offset_im <= offset_im_next;
    end
  end else begin : g_no_offset
    assign offset_re[0] = '0;
    assign offset_im[0] = '0;
  end

  // ----------------------------------------------------------------
  // L1 register
  // ----------------------------------------------------------------
  logic [COUNT_W-1:0]         count_x;
  logic [COUNT_W-1:0]         count_y;
  logic signed [CROSS_W-1:0]  cross_re;
  logic signed [CROSS_W-1:0]  cross_im;

  always_ff @(posedge clk) begin
    count_x  <= count_x_next;
    count_y  <= count_y_next;
    cross_re <= cross_re_next;
    cross_im <= cross_im_next;
  end

  // ----------------------------------------------------------------
  // Stage 2: multiply by levels and sum, half scale
  // ----------------------------------------------------------------
  // Each level product is one row: the multiple (1 or 3) is chosen, then
  // inverted for a negative level, and the missing +1 joins the sum.
  typedef logic signed [HALF_W-1:0] half_t;

  function automatic int level_row(input logic [1:0] d, input logic negate, input half_t single, input half_t triple);
    half_t chosen;
    chosen = d[0] ? triple : single;
    chosen = (d[1] ^ negate) ? ~chosen : chosen;
    return int'(chosen);
  endfunction

  function automatic int level_carry(input logic sign, input logic negate);
    logic flip;
    flip = sign ^ negate;
    return int'(flip);
  endfunction

  logic [1:0] near [INNER][4];

  always_comb begin
    for (int s = 0; s < INNER; s++) begin
      for (int c = 0; c < 4; c++) begin
        near[s][c] = inner[8 * s + 2 * c +: 2];
      end
    end
  end

  half_t energy_x;
  half_t energy_y;
  half_t energy_x3;
  half_t energy_y3;
  half_t cross_re1;
  half_t cross_im1;
  half_t cross_re3;
  half_t cross_im3;
  half_t offset_re1 [SLOTS];
  half_t offset_im1 [SLOTS];
  half_t offset_re3 [SLOTS];
  half_t offset_im3 [SLOTS];

  assign energy_x  = HALF_W'(BASE / 2) + (HALF_W'(count_x) <<< 2);
  assign energy_y  = HALF_W'(BASE / 2) + (HALF_W'(count_y) <<< 2);
  assign energy_x3 = half_t'(3 * energy_x);
  assign energy_y3 = half_t'(3 * energy_y);
  assign cross_re1 = HALF_W'(cross_re);
  assign cross_im1 = HALF_W'(cross_im);
  assign cross_re3 = half_t'(3 * cross_re1);
  assign cross_im3 = half_t'(3 * cross_im1);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      offset_re1[i] = HALF_W'(offset_re[i]);
      offset_im1[i] = HALF_W'(offset_im[i]);
      offset_re3[i] = half_t'(3 * offset_re1[i]);
      offset_im3[i] = half_t'(3 * offset_im1[i]);
    end
  end

  // Levels of the offset of each slot
  logic [1:0] slot_near [SLOTS][4];

  for (genvar j = 0; j < SLOTS; j++) begin : g_near
    localparam int N = slot_offset(j);

    assign slot_near[j] = near[INNER_REACH + N];
  end

  // Rounding constant 16 at full scale is 8 at half scale
  half_t half_sum [4];

  always_comb begin
    int x_re;
    int x_im;
    int y_re;
    int y_im;
    x_re = 8;
    x_im = 8;
    y_re = 8;
    y_im = 8;

    // x(0) energy_x + y(0) cross
    x_re += level_row(near[INNER_REACH][0], 1'b0, energy_x, energy_x3) + level_carry(near[INNER_REACH][0][1], 1'b0);
    x_re += level_row(near[INNER_REACH][2], 1'b0, cross_re1, cross_re3) + level_carry(near[INNER_REACH][2][1], 1'b0);
    x_re += level_row(near[INNER_REACH][3], 1'b1, cross_im1, cross_im3) + level_carry(near[INNER_REACH][3][1], 1'b1);
    x_im += level_row(near[INNER_REACH][1], 1'b0, energy_x, energy_x3) + level_carry(near[INNER_REACH][1][1], 1'b0);
    x_im += level_row(near[INNER_REACH][2], 1'b0, cross_im1, cross_im3) + level_carry(near[INNER_REACH][2][1], 1'b0);
    x_im += level_row(near[INNER_REACH][3], 1'b0, cross_re1, cross_re3) + level_carry(near[INNER_REACH][3][1], 1'b0);

    // x(0) conj(cross) + y(0) energy_y
    y_re += level_row(near[INNER_REACH][0], 1'b0, cross_re1, cross_re3) + level_carry(near[INNER_REACH][0][1], 1'b0);
    y_re += level_row(near[INNER_REACH][1], 1'b0, cross_im1, cross_im3) + level_carry(near[INNER_REACH][1][1], 1'b0);
    y_re += level_row(near[INNER_REACH][2], 1'b0, energy_y, energy_y3) + level_carry(near[INNER_REACH][2][1], 1'b0);
    y_im += level_row(near[INNER_REACH][1], 1'b0, cross_re1, cross_re3) + level_carry(near[INNER_REACH][1][1], 1'b0);
    y_im += level_row(near[INNER_REACH][0], 1'b1, cross_im1, cross_im3) + level_carry(near[INNER_REACH][0][1], 1'b1);
    y_im += level_row(near[INNER_REACH][3], 1'b0, energy_y, energy_y3) + level_carry(near[INNER_REACH][3][1], 1'b0);

    // x(n) D and y(n) D of off-axis pairs
    for (int j = 0; j < OFFSETS; j++) begin
      x_re += level_row(slot_near[j][0], 1'b0, offset_re1[j], offset_re3[j]) + level_carry(slot_near[j][0][1], 1'b0);
      x_re += level_row(slot_near[j][1], 1'b1, offset_im1[j], offset_im3[j]) + level_carry(slot_near[j][1][1], 1'b1);
      x_im += level_row(slot_near[j][0], 1'b0, offset_im1[j], offset_im3[j]) + level_carry(slot_near[j][0][1], 1'b0);
      x_im += level_row(slot_near[j][1], 1'b0, offset_re1[j], offset_re3[j]) + level_carry(slot_near[j][1][1], 1'b0);
      y_re += level_row(slot_near[j][2], 1'b0, offset_re1[j], offset_re3[j]) + level_carry(slot_near[j][2][1], 1'b0);
      y_re += level_row(slot_near[j][3], 1'b1, offset_im1[j], offset_im3[j]) + level_carry(slot_near[j][3][1], 1'b1);
      y_im += level_row(slot_near[j][2], 1'b0, offset_im1[j], offset_im3[j]) + level_carry(slot_near[j][2][1], 1'b0);
      y_im += level_row(slot_near[j][3], 1'b0, offset_re1[j], offset_re3[j]) + level_carry(slot_near[j][3][1], 1'b0);
    end

    half_sum[0] = HALF_W'(x_re);
    half_sum[1] = HALF_W'(x_im);
    half_sum[2] = HALF_W'(y_re);
    half_sum[3] = HALF_W'(y_im);
  end

  // ----------------------------------------------------------------
  // L2 register, then saturate to Ws
  // ----------------------------------------------------------------
  // The sums are even, so (S + 16) >>> 5 is (S / 2 + 8) >>> 4. The shift
  // is registered and the saturation follows in the next cycle, where the
  // pipeline has time to spare.
  localparam int SHIFTED_W  = HALF_W - 4;
  localparam int STORED_MAX = (1 << (WS - 1)) - 1;

  typedef logic signed [SHIFTED_W-1:0] shifted_t;

  shifted_t shifted [4];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      shifted[p] <= SHIFTED_W'(half_sum[p] >>> 4);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_round
    always_comb begin
      if (int'(shifted[p]) > STORED_MAX) begin
        stored[WS * p +: WS] = WS'(STORED_MAX);
      end else if (int'(shifted[p]) < -STORED_MAX - 1) begin
        stored[WS * p +: WS] = WS'(-STORED_MAX - 1);
      end else begin
        stored[WS * p +: WS] = WS'(shifted[p]);
      end
    end
  end

endmodule
