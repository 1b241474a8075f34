// ----------------------------------------------------------------
// nlc_model_pkg.sv
// Cycle and bit-exact reference model of the slice
// ----------------------------------------------------------------

package nlc_model_pkg;

  import nlc_pkg::K;
  import nlc_pkg::WS;
  import nlc_pkg::SUMS;

  // ----------------------------------------------------------------
  // Link, LMS and register rules
  // ----------------------------------------------------------------

  localparam int     WARMUP_GROUPS   = 2048;
  localparam int     WARMUP_TAIL     = 32;
  localparam int     HOLDOFF_EDGES   = 2112;
  localparam int     COMMIT_DELAY    = 6;
  localparam int     DIVIDE_EDGES    = 24;
  localparam int     FIFO_WORDS      = 8;
  localparam int     DECISION_GAP    = 4;
  localparam int     BACKLOG_LIMIT   = 2;

  localparam logic [5:0] ADDRESS_LMS       = 6'h10;
  localparam logic [5:0] ADDRESS_THRESHOLD = 6'h11;
  localparam logic [5:0] ADDRESS_NOISE     = 6'h12;

  localparam int     STEP_RESET      = 10;
  localparam int     THRESHOLD_RESET = 64;
  localparam int     NOISE_RESET     = 2048;
  localparam int     SCALE_RESET     = 2048;

  // ----------------------------------------------------------------
  // Edge offsets
  // ----------------------------------------------------------------

  // Offsets are in clock edges from the edge named in each group. Lane j
  // loads its input register (L0) at 9+j and writes its entry at the edge
  // that would load L11, and reads the SRAMs one edge after its link
  // input register, which a word launched at t reaches at t+4-j.
  localparam int     WINDOW_LAUNCH  = 7;                  // from group sample
  localparam int     OUTPUT_LAUNCH  = 25;                 // from group sample
  localparam int     ENTRY_WRITE    = 9 + 11;             // from group sample, plus lane
  localparam int     SRAM_READ      = 5;                  // from word launch, minus lane
  localparam int     CONFIG_APPLY   = 6;                  // from word launch
  localparam int     RESET_CLEAR    = 7;                  // from rst_n sampled low
  localparam int     RESET_READY    = 4;                  // from rst_n sampled low
  localparam int     RING           = 64;
  localparam longint NEVER          = -64'sd1000000000;

  // The readback of a word launched at edge t is loaded into lane j's
  // readback register at t+6-j and crosses j+1 channel stations before
  // the window partition's readback input register, so it lands at t+8
  // for every lane.
  localparam int     READBACK_ARRIVE = 8;

  // ----------------------------------------------------------------
  // Link word log
  // ----------------------------------------------------------------

  typedef enum int {
    WORD_PENDING,
    WORD_DROPPED_RESERVED,
    WORD_DROPPED_BACKLOG,
    WORD_LOST_RESET,
    WORD_APPLIED,
    WORD_SKIP_DISABLED,
    WORD_SKIP_WARMUP,
    WORD_SKIP_HOLDOFF,
    WORD_SKIP_STALE,
    WORD_SKIP_NOTRAIN,
    WORD_UNDEFINED,
    WORD_ACCEPTED,
    WORD_COMMITTED,
    WORD_CANCELLED
  } nlc_outcome_e;

  typedef struct {
    logic [31:0]  word;
    int           kind;
    longint       accept_edge;
    longint       launch_edge;
    longint       read_edge;
    longint       apply_edge;
    int           lane;
    bit           same_edge_write;
    bit           same_addr_write;
    bit           stale;
    bit           notrain;
    bit           defined;
    int           sr [SUMS];
    int           z [4];
    longint       gi [K];
    longint       gq [K];
    int           shift;
    nlc_outcome_e outcome;
  } nlc_word_t;

  // ----------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------

  class nlc_model;

    // Port values after the last edge
    bit           llr_valid;
    bit           llr_mark;
    logic [191:0] llr_data;
    bit           dec_ready;
    bit           valid_known;
    bit           data_known;
    bit           ready_known;
    longint       edge_now;

    // Link words in order of handshake
    nlc_word_t    words[$];
    int           last_word;
    int           verbose;

    // Statistics since the start of the run
    int           stat_reserved_drops;
    int           stat_backlog_drops;
    int           stat_ready_low;
    int           stat_unmapped_writes;
    int           stat_coef_writes;
    int           stat_readbacks;
    int           stat_nonstale;
    int           stat_stale;
    int           stat_notrain;
    int           stat_accepted;
    int           stat_committed;
    int           stat_cancelled;
    int           stat_coef_moves;
    int           stat_skip_disabled;
    int           stat_skip_warmup;
    int           stat_skip_holdoff;
    int           stat_undefined;
    int           stat_unwritten;
    int           stat_same_edge_reads;
    int           stat_same_addr_reads;
    int           stat_resets;
    int           stat_switch_coef;
    int           stat_switch_thresh;
    int           stat_switch_scale;
    int           stat_divisions;
    int           stat_divisions_restarted;

    // Statistics since the end of the last reset
    int           epoch_nonstale;
    int           epoch_accepted;
    int           epoch_committed;

    // Pair table
    protected int pair_a     [128];
    protected int pair_b     [128];
    protected int pair_t     [128];
    protected int pair_class [128];

    // Reset pipeline
    protected bit     rst_hist [RING];
    protected longint last_clear;
    protected longint reset_end;
    protected bit     clear_seen;

    // Configuration and LMS state
    protected int     acc_i [K];
    protected int     acc_q [K];
    protected bit     lms_enable;
    protected int     lms_step;
    protected int     threshold;
    protected int     noise_var;
    protected int     scale;
    protected bit     divide_busy;
    protected longint divide_done;
    protected int     divide_result;
    protected longint last_coef_write;
    protected int     warm_count;
    protected longint warm_edge;
    protected int     group_count;

    // LMS updates in the engine
    protected int     upd_word [$];

    // Input groups by sample edge
    protected longint       slot_edge   [RING];
    protected bit           slot_valid  [RING];
    protected logic [127:0] slot_data   [RING];
    protected logic [31:0]  slot_dec    [RING];
    protected int           slot_number [RING];
    protected int           slot_sr     [RING][4][SUMS];
    protected logic [191:0] slot_llr    [RING];

    // Parameters held after each edge
    protected int     par_ci    [RING][K];
    protected int     par_cq    [RING][K];
    protected int     par_t     [RING];
    protected int     par_r     [RING];

    // Sample store
    protected bit     mem_written [4][128];
    protected longint mem_group   [4][128];
    protected int     mem_sr      [4][128][SUMS];
    protected int     mem_z       [4][128][4];
    protected int     mem_tag     [4][128];
    protected bit     mem_notrain [4][128];

    // Entry writes in the lane pipelines
    protected bit     wr_pending [4];
    protected longint wr_edge    [4];
    protected int     wr_addr    [4];
    protected longint wr_group   [4];
    protected int     wr_sr      [4][SUMS];
    protected int     wr_z       [4][4];
    protected int     wr_tag     [4];
    protected bit     wr_notrain [4];

    // East strip FIFO and words past it
    protected int     fifo [$];
    protected longint last_decision_launch;
    protected int     flight [$];

    // ----------------------------------------------------------------
    // Construction
    // ----------------------------------------------------------------

    function new();
      int index;
      index = 0;
      for (int m = -24; m <= 24; m++) begin
        for (int n = -24; n <= 24; n++) begin
          int size;
          int cls;
          if (m == 0 && n == 0) continue;
          if ((m * n > 4) || (m * n < -4)) continue;
          size = (m < 0 ? -m : m) + (n < 0 ? -n : n);
          cls = 0;
          while ((2 << cls) <= size) cls++;
          if (cls > K - 1) cls = K - 1;
          pair_a[index]     = 24 + m;
          pair_b[index]     = 24 + m + n;
          pair_t[index]     = 24 + n;
          pair_class[index] = cls;
          index++;
        end
      end
      if (index != 128) $fatal(1, "model pair table holds %0d pairs", index);

      edge_now        = -1;
      last_word       = -1;
      verbose         = 0;
      llr_valid       = 0;
      llr_mark        = 0;
      llr_data        = '0;
      dec_ready       = 0;
      valid_known     = 0;
      data_known      = 0;
      ready_known     = 0;
      clear_statistics();
      last_clear      = NEVER;
      reset_end       = NEVER;
      clear_seen      = 0;
      for (int i = 0; i < RING; i++) begin
        rst_hist[i]   = 0;
        slot_edge[i]  = NEVER;
        slot_valid[i] = 0;
        slot_data[i]  = '0;
        slot_dec[i]   = '0;
      end
      for (int j = 0; j < 4; j++) begin
        wr_pending[j] = 0;
        for (int a = 0; a < 128; a++) mem_written[j][a] = 0;
      end
      clear_state();
    endfunction

    function void clear_statistics();
      stat_reserved_drops      = 0;
      stat_backlog_drops       = 0;
      stat_ready_low           = 0;
      stat_unmapped_writes     = 0;
      stat_coef_writes         = 0;
      stat_readbacks           = 0;
      stat_nonstale            = 0;
      stat_stale               = 0;
      stat_notrain             = 0;
      stat_accepted            = 0;
      stat_committed           = 0;
      stat_cancelled           = 0;
      stat_coef_moves          = 0;
      stat_skip_disabled       = 0;
      stat_skip_warmup         = 0;
      stat_skip_holdoff        = 0;
      stat_undefined           = 0;
      stat_unwritten           = 0;
      stat_same_edge_reads     = 0;
      stat_same_addr_reads     = 0;
      stat_resets              = 0;
      stat_switch_coef         = 0;
      stat_switch_thresh       = 0;
      stat_switch_scale        = 0;
      stat_divisions           = 0;
      stat_divisions_restarted = 0;
      epoch_nonstale           = 0;
      epoch_accepted           = 0;
      epoch_committed          = 0;
    endfunction

    // Pairs in one class
    function int pairs_in_class(int cls);
      int count;
      count = 0;
      for (int p = 0; p < 128; p++) if (pair_class[p] == cls) count++;
      return count;
    endfunction

    // ----------------------------------------------------------------
    // Arithmetic helpers
    // ----------------------------------------------------------------

    static function longint sat(longint value, int width);
      longint top;
      top = (longint'(1) <<< (width - 1)) - 1;
      if (value > top) return top;
      if (value < -top - 1) return -top - 1;
      return value;
    endfunction

    static function int level(logic [7:0] decision, int comp);
      int magnitude;
      magnitude = decision[2 * comp] ? 3 : 1;
      return decision[2 * comp + 1] ? -magnitude : magnitude;
    endfunction

    static function logic [7:0] slice(logic [31:0] symbol, int thresh);
      logic [7:0] decision;
      for (int comp = 0; comp < 4; comp++) begin
        int value;
        int size;
        value = int'($signed(symbol[8 * comp +: 8]));
        size = value < 0 ? -value : value;
        decision[2 * comp]     = (size >= thresh);
        decision[2 * comp + 1] = (value < 0);
      end
      return decision;
    endfunction

    static function int scale_of(int noise);
      longint quotient;
      if (noise == 0) return 4095;
      quotient = (longint'(1) <<< 22) / noise;
      return quotient > 4095 ? 4095 : int'(quotient);
    endfunction

    static function int llr_of(int base, int r_scale);
      longint value;
      value = (longint'(base) * r_scale + 2048) >>> 12;
      if (value > 31) value = 31;
      if (value < -31) value = -31;
      return int'(value);
    endfunction

    // Corrected symbol and 48 LLR bits of one lane
    static function logic [47:0] lane_output(int sr[SUMS], logic [31:0] symbol, int ci[K], int cq[K],
                                             int thresh, int r_scale, output int z[4]);
      logic [47:0] bits;
      for (int pol = 0; pol < 2; pol++) begin
        longint re;
        longint im;
        re = 0;
        im = 0;
        for (int c = 0; c < K; c++) begin
          longint s_i;
          longint s_q;
          s_i = sr[4 * c + 2 * pol];
          s_q = sr[4 * c + 2 * pol + 1];
          re += ci[c] * s_i - cq[c] * s_q;
          im += ci[c] * s_q + cq[c] * s_i;
        end
        z[2 * pol]     = int'(sat(longint'($signed(symbol[16 * pol +: 8])) - ((re + 512) >>> 10), 8));
        z[2 * pol + 1] = int'(sat(longint'($signed(symbol[16 * pol + 8 +: 8])) - ((im + 512) >>> 10), 8));
      end
      for (int comp = 0; comp < 4; comp++) begin
        int v;
        int size;
        int sign_base;
        v = z[comp];
        size = v < 0 ? -v : v;
        if (size <= thresh) sign_base = v;
        else if (v > 0) sign_base = 2 * v - thresh;
        else sign_base = 2 * v + thresh;
        bits[12 * comp +: 6]     = 6'(llr_of(sign_base, r_scale));
        bits[12 * comp + 6 +: 6] = 6'(llr_of(thresh - size, r_scale));
      end
      return bits;
    endfunction

    // ----------------------------------------------------------------
    // Reset
    // ----------------------------------------------------------------

    protected function bit rst_low(longint at);
      if (at < 0) return 0;
      if (at < edge_now - RING + 1) return 0;
      return !rst_hist[at % RING];
    endfunction

    // Reset abandons a division in progress, so R stays at its reset
    // value, and forgets COEF writes made before it for the hold-off.
    protected function void clear_state();
      for (int c = 0; c < K; c++) begin
        acc_i[c] = 0;
        acc_q[c] = 0;
      end
      lms_enable           = 0;
      lms_step             = STEP_RESET;
      threshold            = THRESHOLD_RESET;
      noise_var            = NOISE_RESET;
      scale                = SCALE_RESET;
      divide_busy          = 0;
      divide_done          = NEVER;
      last_coef_write      = NEVER;
      warm_count           = 0;
      warm_edge            = NEVER;
      group_count          = 0;
      last_decision_launch = NEVER;
      for (int i = 0; i < upd_word.size(); i++) words[upd_word[i]].outcome = WORD_LOST_RESET;
      upd_word.delete();
      for (int i = 0; i < fifo.size(); i++) words[fifo[i]].outcome = WORD_LOST_RESET;
      fifo.delete();
    endfunction

    // ----------------------------------------------------------------
    // One clock edge
    // ----------------------------------------------------------------

    function void step(bit rst_n, bit sym_valid, logic [127:0] sym_data,
                       bit dec_valid, logic [31:0] dec_data);
      bit clear;
      bit handshake;
      longint n;

      edge_now++;
      n = edge_now;
      rst_hist[n % RING] = rst_n;
      clear = rst_low(n - RESET_CLEAR);
      handshake = dec_valid && dec_ready && ready_known;
      last_word = -1;

      // Reset registers
      if (clear) begin
        if (last_clear != n - 1) stat_resets++;
        clear_state();
        last_clear = n;
        clear_seen = 1;
      end else if (last_clear == n - 1) begin
        reset_end = n;
        epoch_nonstale  = 0;
        epoch_accepted  = 0;
        epoch_committed = 0;
      end

      // Divider, configuration writes, LMS commits. A division that ends at
      // the edge of a NOISE_VAR write still loads its result, and the write
      // starts the next division.
      if (!clear) begin
        if (divide_busy && divide_done == n) begin
          scale = divide_result;
          divide_busy = 0;
        end
        apply_configuration(n);
        commit_updates(n);
      end

      // Input register
      sample_group(n, clear, sym_valid, sym_data);

      // Readbacks at the window partition
      if (!clear) accept_readbacks(n);

      // Sample store, read before write
      read_entries(n);
      write_entries(n);

      // Decisions and the completed window
      slot_dec[n % RING] = {slice(slot_data[n % RING][127:96], threshold),
                            slice(slot_data[n % RING][95:64], threshold),
                            slice(slot_data[n % RING][63:32], threshold),
                            slice(slot_data[n % RING][31:0], threshold)};
      hold_parameters(n);
      complete_window(n - WINDOW_LAUNCH, n, clear);

      // East strip
      dispatch(n, clear, handshake, dec_data);

      // Outputs
      drive_outputs(n);
      drop_old_flight(n);
    endfunction

    // ----------------------------------------------------------------
    // Configuration writes
    // ----------------------------------------------------------------

    protected function void cancel_updates(longint n);
      for (int i = 0; i < upd_word.size(); i++) begin
        if (words[upd_word[i]].outcome == WORD_ACCEPTED) begin
          words[upd_word[i]].outcome = WORD_CANCELLED;
          stat_cancelled++;
          if (verbose > 0) $display("model: edge %0d cancels update of readback at %0d", n,
                                    words[upd_word[i]].apply_edge);
        end
      end
    endfunction

    protected function void apply_configuration(longint n);
      for (int i = 0; i < flight.size(); i++) begin
        int index;
        logic [5:0] address;
        logic [23:0] data;
        index = flight[i];
        if (words[index].kind != 1) continue;
        if (words[index].launch_edge + CONFIG_APPLY != n) continue;
        address = words[index].word[29:24];
        data    = words[index].word[23:0];
        words[index].apply_edge = n;
        words[index].outcome = WORD_APPLIED;
        if (verbose > 0) $display("model: edge %0d applies config %06h to address %02h", n, data, address);
        if (int'(address) < K) begin
          acc_i[address] = int'($signed(data[9:0])) * 16384;
          acc_q[address] = int'($signed(data[19:10])) * 16384;
          last_coef_write = n;
          stat_coef_writes++;
          cancel_updates(n);
        end else if (address == ADDRESS_LMS) begin
          lms_enable = data[0];
          lms_step   = int'(data[12:8]);
          if (!data[0]) cancel_updates(n);
        end else if (address == ADDRESS_THRESHOLD) begin
          threshold = int'(data[6:0]);
        end else if (address == ADDRESS_NOISE) begin
          noise_var = int'(data[15:0]);
          if (divide_busy) stat_divisions_restarted++;
          divide_busy   = 1;
          divide_done   = n + DIVIDE_EDGES;
          divide_result = scale_of(noise_var);
          stat_divisions++;
        end else begin
          stat_unmapped_writes++;
        end
      end
    endfunction

    // ----------------------------------------------------------------
    // LMS engine
    // ----------------------------------------------------------------

    protected function void commit_updates(longint n);
      while (upd_word.size() > 0 && words[upd_word[0]].apply_edge + COMMIT_DELAY <= n) begin
        int index;
        bit moved;
        index = upd_word[0];
        moved = 0;
        if (words[index].outcome == WORD_ACCEPTED) begin
          for (int c = 0; c < K; c++) begin
            int old_i;
            int old_q;
            old_i = acc_i[c] >>> 14;
            old_q = acc_q[c] >>> 14;
            acc_i[c] = int'(sat(longint'(acc_i[c]) - (words[index].gi[c] >>> words[index].shift), 24));
            acc_q[c] = int'(sat(longint'(acc_q[c]) - (words[index].gq[c] >>> words[index].shift), 24));
            if ((acc_i[c] >>> 14) != old_i || (acc_q[c] >>> 14) != old_q) moved = 1;
          end
          words[index].outcome = WORD_COMMITTED;
          stat_committed++;
          epoch_committed++;
          if (moved) stat_coef_moves++;
          if (verbose > 0) $display("model: edge %0d commits update, coefficient 0 now %0d %0d", n,
                                    acc_i[0] >>> 14, acc_q[0] >>> 14);
        end
        void'(upd_word.pop_front());
      end
    endfunction

    protected function void accept_readbacks(longint n);
      for (int i = 0; i < flight.size(); i++) begin
        int index;
        int half;
        int e[4];
        logic [7:0] decision;
        index = flight[i];
        if (words[index].kind != 0) continue;
        if (words[index].launch_edge + READBACK_ARRIVE != n) continue;
        words[index].apply_edge = n;
        stat_readbacks++;
        if (words[index].defined && !words[index].stale) begin
          stat_nonstale++;
          epoch_nonstale++;
        end
        if (!words[index].defined) stat_unwritten++;

        // The warm-up ends WARMUP_TAIL edges after the last of the first
        // WARMUP_GROUPS valid groups entered, once every lane has written
        // its entries. An unwritten entry that still gets past the
        // warm-up, hold-off and enable is never trained on here, and is
        // counted as a breach of the rule.
        if (!lms_enable) begin
          words[index].outcome = WORD_SKIP_DISABLED;
          stat_skip_disabled++;
        end else if (warm_count < WARMUP_GROUPS || n < warm_edge + WARMUP_TAIL) begin
          words[index].outcome = WORD_SKIP_WARMUP;
          stat_skip_warmup++;
        end else if (last_coef_write >= n - (HOLDOFF_EDGES - 1)) begin
          words[index].outcome = WORD_SKIP_HOLDOFF;
          stat_skip_holdoff++;
        end else if (!words[index].defined) begin
          words[index].outcome = WORD_UNDEFINED;
          stat_undefined++;
          $display("model: edge %0d unwritten entry of lane %0d address %0d passed the warm-up", n,
                   words[index].lane, words[index].word[18:12]);
        end else if (words[index].stale) begin
          words[index].outcome = WORD_SKIP_STALE;
          stat_stale++;
        end else if (words[index].notrain) begin
          words[index].outcome = WORD_SKIP_NOTRAIN;
          stat_notrain++;
        end else begin
          words[index].outcome = WORD_ACCEPTED;
          stat_accepted++;
          epoch_accepted++;
          decision = words[index].word[7:0];
          half = threshold >> 1;
          for (int comp = 0; comp < 4; comp++) e[comp] = level(decision, comp) * half - words[index].z[comp];
          for (int c = 0; c < K; c++) begin
            words[index].gi[c] = longint'(e[0]) * words[index].sr[4 * c]
                               + longint'(e[1]) * words[index].sr[4 * c + 1]
                               + longint'(e[2]) * words[index].sr[4 * c + 2]
                               + longint'(e[3]) * words[index].sr[4 * c + 3];
            words[index].gq[c] = longint'(e[1]) * words[index].sr[4 * c]
                               - longint'(e[0]) * words[index].sr[4 * c + 1]
                               + longint'(e[3]) * words[index].sr[4 * c + 2]
                               - longint'(e[2]) * words[index].sr[4 * c + 3];
          end
          words[index].shift = lms_step;
          upd_word.push_back(index);
          if (verbose > 0) $display("model: edge %0d accepts readback of lane %0d tag %04h", n,
                                    words[index].lane, words[index].word[27:12]);
        end
      end
    endfunction

    // ----------------------------------------------------------------
    // Input register and window
    // ----------------------------------------------------------------

    protected function void sample_group(longint n, bit clear, bit sym_valid, logic [127:0] sym_data);
      int slot;
      slot = int'(n % RING);
      slot_edge[slot]   = n;
      slot_valid[slot]  = sym_valid && !clear;
      slot_data[slot]   = clear ? '0 : sym_data;
      slot_number[slot] = group_count;
      if (slot_valid[slot]) begin
        group_count = (group_count + 1) % (1 << 20);
        if (warm_count < WARMUP_GROUPS) begin
          warm_count++;
          if (warm_count == WARMUP_GROUPS) warm_edge = n;
        end
      end
    endfunction

    protected function void hold_parameters(longint n);
      int slot;
      slot = int'(n % RING);
      for (int c = 0; c < K; c++) begin
        par_ci[slot][c] = acc_i[c] >>> 14;
        par_cq[slot][c] = acc_q[c] >>> 14;
      end
      par_t[slot] = threshold;
      par_r[slot] = scale;
    endfunction

    protected function bit slot_is_valid(longint at);
      if (at < 0 || slot_edge[at % RING] != at) return 0;
      return slot_valid[at % RING];
    endfunction

    // Class sums of one lane for the group sampled at edge x
    protected function void lane_sums(longint x, int lane, output int sr[SUMS]);
      int xi[49];
      int xq[49];
      int yi[49];
      int yq[49];
      int sum[4][K];
      for (int p = 0; p < 49; p++) begin
        int position;
        logic [7:0] decision;
        position = p + lane;
        decision = slot_dec[(x - 6 + position / 4) % RING][8 * (position % 4) +: 8];
        xi[p] = level(decision, 0);
        xq[p] = level(decision, 1);
        yi[p] = level(decision, 2);
        yq[p] = level(decision, 3);
      end
      for (int c = 0; c < K; c++) for (int q = 0; q < 4; q++) sum[q][c] = 0;
      for (int p = 0; p < 128; p++) begin
        int a;
        int b;
        int t;
        int c;
        int d_i;
        int d_q;
        a = pair_a[p];
        b = pair_b[p];
        t = pair_t[p];
        c = pair_class[p];
        d_i = xi[a] * xi[b] + xq[a] * xq[b] + yi[a] * yi[b] + yq[a] * yq[b];
        d_q = xq[a] * xi[b] - xi[a] * xq[b] + yq[a] * yi[b] - yi[a] * yq[b];
        sum[0][c] += xi[t] * d_i - xq[t] * d_q;
        sum[1][c] += xi[t] * d_q + xq[t] * d_i;
        sum[2][c] += yi[t] * d_i - yq[t] * d_q;
        sum[3][c] += yi[t] * d_q + yq[t] * d_i;
      end
      for (int c = 0; c < K; c++)
        for (int q = 0; q < 4; q++)
          sr[4 * c + q] = int'(sat((longint'(sum[q][c]) + 16) >>> 5, WS));
    endfunction

    // LLRs of the group sampled at edge x with the parameters held after edge u
    protected function logic [191:0] group_llr(longint x, longint u);
      logic [191:0] bits;
      int ci[K];
      int cq[K];
      int z[4];
      int sr[SUMS];
      for (int c = 0; c < K; c++) begin
        ci[c] = par_ci[u % RING][c];
        cq[c] = par_cq[u % RING][c];
      end
      for (int lane = 0; lane < 4; lane++) begin
        sr = slot_sr[x % RING][lane];
        bits[48 * lane +: 48] = lane_output(sr, slot_data[x % RING][32 * lane +: 32], ci, cq,
                                            par_t[u % RING], par_r[u % RING], z);
      end
      return bits;
    endfunction

    protected function void complete_window(longint x, longint u, bit clear);
      int slot;
      bit notrain;
      int number;
      if (x < 6 || slot_edge[x % RING] != x) return;
      slot = int'(x % RING);

      notrain = 0;
      for (longint y = x - 6; y <= x + 6; y++) if (!slot_is_valid(y)) notrain = 1;

      for (int lane = 0; lane < 4; lane++) begin
        int sr[SUMS];
        lane_sums(x, lane, sr);
        slot_sr[slot][lane] = sr;
      end
      slot_llr[slot] = group_llr(x, u);
      check_switch_over(x, u);

      // Sample mark, launched only while the window partition is out of reset
      number = slot_number[slot];
      if (!clear && slot_valid[slot] && number[1:0] == 2'd0) begin
        int lane;
        int ci[K];
        int cq[K];
        int z[4];
        int sr[SUMS];
        lane = number[3:2];
        for (int c = 0; c < K; c++) begin
          ci[c] = par_ci[u % RING][c];
          cq[c] = par_cq[u % RING][c];
        end
        sr = slot_sr[slot][lane];
        void'(lane_output(sr, slot_data[slot][32 * lane +: 32], ci, cq, par_t[u % RING],
                          par_r[u % RING], z));
        if (wr_pending[lane]) $display("model: lane %0d write buffer overrun at edge %0d", lane, u);
        wr_pending[lane] = 1;
        wr_edge[lane]    = x + ENTRY_WRITE + lane;
        wr_addr[lane]    = number[10:4];
        wr_group[lane]   = x;
        wr_sr[lane]      = sr;
        wr_z[lane]       = z;
        wr_tag[lane]     = number[19:11];
        wr_notrain[lane] = notrain;
      end
    endfunction

    // A parameter change at edge u splits groups x-1 and x. Count it as
    // checked when swapping the two parameter sets changes both outputs,
    // so a switch one group early or late would show on llr_data.
    protected function void check_switch_over(longint x, longint u);
      bit coef_changed;
      bit t_changed;
      bit r_changed;
      logic [191:0] early;
      logic [191:0] late;
      if (!clear_seen || x - 1 <= last_clear || slot_edge[(x - 1) % RING] != x - 1) return;
      coef_changed = 0;
      for (int c = 0; c < K; c++)
        if (par_ci[u % RING][c] != par_ci[(u - 1) % RING][c] ||
            par_cq[u % RING][c] != par_cq[(u - 1) % RING][c]) coef_changed = 1;
      t_changed = par_t[u % RING] != par_t[(u - 1) % RING];
      r_changed = par_r[u % RING] != par_r[(u - 1) % RING];
      if (!(coef_changed || t_changed || r_changed)) return;
      early = group_llr(x, u - 1);
      late  = group_llr(x - 1, u);
      if (early == slot_llr[x % RING] || late == slot_llr[(x - 1) % RING]) return;
      if (coef_changed) stat_switch_coef++;
      if (t_changed) stat_switch_thresh++;
      if (r_changed) stat_switch_scale++;
    endfunction

    // ----------------------------------------------------------------
    // Sample store
    // ----------------------------------------------------------------

    protected function void read_entries(longint n);
      for (int i = 0; i < flight.size(); i++) begin
        int index;
        int lane;
        int address;
        index = flight[i];
        if (words[index].kind != 0) continue;
        lane = words[index].lane;
        if (words[index].launch_edge + SRAM_READ - lane != n) continue;
        address = int'(words[index].word[18:12]);
        words[index].read_edge = n;
        if (wr_pending[lane] && wr_edge[lane] == n) begin
          words[index].same_edge_write = 1;
          stat_same_edge_reads++;
          if (wr_addr[lane] == address) begin
            words[index].same_addr_write = 1;
            stat_same_addr_reads++;
          end
        end
        words[index].defined = mem_written[lane][address] && mem_group[lane][address] >= reset_end;
        words[index].stale   = mem_tag[lane][address] != int'(words[index].word[27:19]);
        words[index].notrain = mem_notrain[lane][address];
        words[index].sr      = mem_sr[lane][address];
        words[index].z       = mem_z[lane][address];
      end
    endfunction

    protected function void write_entries(longint n);
      for (int lane = 0; lane < 4; lane++) begin
        int address;
        if (!wr_pending[lane] || wr_edge[lane] != n) continue;
        address = wr_addr[lane];
        mem_written[lane][address] = 1;
        mem_group[lane][address]   = wr_group[lane];
        mem_sr[lane][address]      = wr_sr[lane];
        mem_z[lane][address]       = wr_z[lane];
        mem_tag[lane][address]     = wr_tag[lane];
        mem_notrain[lane][address] = wr_notrain[lane];
        wr_pending[lane] = 0;
      end
    endfunction

    // ----------------------------------------------------------------
    // East strip
    // ----------------------------------------------------------------

    protected function void dispatch(longint n, bit clear, bit handshake, logic [31:0] word);
      int decisions_queued;
      bit ready_reset;

      if (handshake) begin
        nlc_word_t entry;
        entry.word            = word;
        entry.kind            = word[31] ? 2 : int'(word[30]);
        entry.accept_edge     = n;
        entry.launch_edge     = NEVER;
        entry.read_edge       = NEVER;
        entry.apply_edge      = NEVER;
        entry.lane            = int'(word[29:28]);
        entry.same_edge_write = 0;
        entry.same_addr_write = 0;
        entry.stale           = 0;
        entry.notrain         = 0;
        entry.defined         = 0;
        entry.outcome         = WORD_PENDING;
        words.push_back(entry);
        last_word = words.size() - 1;
      end

      if (clear) begin
        if (last_word >= 0) words[last_word].outcome = WORD_LOST_RESET;
        dec_ready = 0;
        return;
      end

      // Decisions queued after the previous edge
      decisions_queued = 0;
      for (int i = 0; i < fifo.size(); i++) if (words[fifo[i]].kind == 0) decisions_queued++;

      // Launch the head word
      if (fifo.size() > 0) begin
        int head;
        head = fifo[0];
        if (words[head].kind == 1 || n - last_decision_launch >= DECISION_GAP) begin
          words[head].launch_edge = n;
          if (words[head].kind == 0) last_decision_launch = n;
          flight.push_back(head);
          void'(fifo.pop_front());
        end
      end

      // Accept the offered word
      if (handshake) begin
        if (words[last_word].kind == 2) begin
          words[last_word].outcome = WORD_DROPPED_RESERVED;
          stat_reserved_drops++;
        end else if (words[last_word].kind == 0 && decisions_queued >= BACKLOG_LIMIT) begin
          words[last_word].outcome = WORD_DROPPED_BACKLOG;
          stat_backlog_drops++;
        end else begin
          fifo.push_back(last_word);
        end
      end

      // dec_ready is held low from r+4 to r'+6, that is while rst_n was
      // sampled low at any of the edges n-7 to n-4.
      ready_reset = 0;
      for (int back = RESET_READY; back <= RESET_CLEAR; back++)
        if (rst_low(n - back)) ready_reset = 1;
      dec_ready = !ready_reset && (fifo.size() <= FIFO_WORDS - 1);
      if (!dec_ready && !ready_reset) stat_ready_low++;
    endfunction

    protected function void drop_old_flight(longint n);
      while (flight.size() > 0 && words[flight[0]].launch_edge + READBACK_ARRIVE <= n) begin
        if (words[flight[0]].outcome == WORD_PENDING) words[flight[0]].outcome = WORD_LOST_RESET;
        void'(flight.pop_front());
      end
    endfunction

    // ----------------------------------------------------------------
    // Outputs
    // ----------------------------------------------------------------

    protected function void drive_outputs(longint n);
      longint y;
      int slot;
      y = n - OUTPUT_LAUNCH;
      slot = int'(y % RING);
      // llr_data is defined from the first group sampled after reset, which
      // leaves 26 edges after the last edge that clears the reset registers.
      valid_known = clear_seen;
      ready_known = clear_seen;
      data_known  = clear_seen && (n >= last_clear + OUTPUT_LAUNCH + 1) && y >= 0;
      if (y < 0 || slot_edge[slot] != y) begin
        llr_valid = 0;
        llr_mark  = 0;
        llr_data  = '0;
        return;
      end
      llr_valid = slot_valid[slot] && last_clear < y;
      llr_mark  = llr_valid && slot_number[slot] == 0;
      llr_data  = slot_llr[slot];
    endfunction

    // ----------------------------------------------------------------
    // Queries for the testbench
    // ----------------------------------------------------------------

    function int fifo_words();
      return fifo.size();
    endfunction

    function longint decision_launch();
      return last_decision_launch;
    endfunction

    function longint coef_write_edge();
      return last_coef_write;
    endfunction

    function int warm_groups();
      return warm_count;
    endfunction

    // Edge at which the last warm-up group entered, NEVER before it
    function longint warm_groups_edge();
      return warm_edge;
    endfunction

    function int engine_updates();
      return upd_word.size();
    endfunction

    function bit divider_busy();
      return divide_busy;
    endfunction

    function int coefficient(int cls, bit imag);
      return imag ? (acc_q[cls] >>> 14) : (acc_i[cls] >>> 14);
    endfunction

    function int words_in_flight();
      return flight.size();
    endfunction

    function longint reset_release();
      return reset_end;
    endfunction

  endclass

endpackage
