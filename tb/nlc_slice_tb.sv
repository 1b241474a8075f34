// ----------------------------------------------------------------
// nlc_slice_tb.sv
// Self-checking top-level testbench of the slice
// ----------------------------------------------------------------

module nlc_slice_tb;

  import nlc_pkg::*;
  import nlc_model_pkg::*;
  import nlc_bench_pkg::*;

  // ----------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------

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

  // ----------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------

  string            test_name;
  int               seed;
  real              period_ns;
  nlc_random        rng;
  nlc_model         model;
  nlc_decoder_agent agent;

  longint           edge_n;
  int               errors;
  int               mismatches;
  int               scenario_misses;
  int               compared_ready;
  int               compared_valid;
  int               compared_data;

  // Symbol source
  bit               sym_on;
  int               gap_percent;
  int               gap_burst;
  int               gap_left;
  int               amplitude;
  int               noise;
  int               random_percent;
  bit               sym_fixed;
  logic [GROUP_W-1:0] sym_pattern;

  // Link source
  logic [31:0]      directed_word[$];
  longint           directed_at[$];
  int               directed_label[$];
  int               directed_result[int];
  bit               offer_directed;
  int               offer_label;
  bit               ready_seen;
  longint           quiet_from[$];
  longint           quiet_to[$];

  // Reset episodes as driven on rst_n
  bit               rst_seen;
  longint           reset_low;
  longint           reset_high;
  int               first_word_checks;
  longint           departure_epoch;
  bit               fifo_was_full;
  int               full_holds;

  // Port latency, by the order of valid groups since reset
  longint           latency_queue[$];
  int               latency_number[$];
  int               input_number;
  int               latency_min;
  int               latency_max;
  int               latency_groups;

  // ----------------------------------------------------------------
  // Clock and watchdog
  // ----------------------------------------------------------------

  task automatic start_clock();
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9846;
    fork
      forever #(period_ns * 0.5ns) clk = ~clk;
    join_none
  endtask

  task automatic watchdog(longint cycles);
    fork
      begin
        #(period_ns * real'(cycles) * 1ns);
        $display("BENCH FAIL watchdog after %0d cycles in test %s", cycles, test_name);
        $error("watchdog expired");
        $finish;
      end
    join_none
  endtask

  // ----------------------------------------------------------------
  // Errors
  // ----------------------------------------------------------------

  // Only the first 40 errors are printed, save those marked `shown`
  function automatic void fail(string text, bit shown = 0);
    errors++;
    if (errors <= 40 || shown) $display("ERROR edge %0d: %s", edge_n, text);
  endfunction

  function automatic void require(bit condition, string text);
    if (!condition) fail({"requirement not met: ", text}, 1);
  endfunction

  // ----------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------

  function automatic void mismatch(string port, logic [191:0] expected, logic [191:0] seen);
    mismatches++;
    if (mismatches <= 20)
      fail($sformatf("%s expected %0h seen %0h", port, expected, seen));
  endfunction

  function automatic void compare_llrs();
    mismatches++;
    if (mismatches > 20) begin
      errors++;
      return;
    end
    for (int symbol = 0; symbol < 4; symbol++) begin
      for (int b = 0; b < 8; b++) begin
        logic [5:0] expected;
        logic [5:0] seen;
        expected = model.llr_data[48 * symbol + 6 * b +: 6];
        seen     = llr_data[48 * symbol + 6 * b +: 6];
        if (expected !== seen)
          fail($sformatf("llr_data symbol %0d LLR %0d expected %0d seen %0d (group sampled at edge %0d)",
                         symbol, b, $signed(expected), $signed(seen), edge_n - OUTPUT_LAUNCH));
      end
    end
  endfunction

  // Edges from a readback at the window partition to the first LLRs that
  // its update can change
  localparam int UPDATE_TO_OUTPUT = COMMIT_DELAY + OUTPUT_LAUNCH - WINDOW_LAUNCH;

  // The first llr_data departure after each reset is traced to the newest
  // readback whose update could have reached the outputs. When the model
  // refused it, the LMS engine has trained on it or on an earlier refused
  // readback. w is the edge of the 2,048th valid group since reset.
  function automatic void name_departure();
    longint release_edge;
    longint offset;
    string  text;
    string  entry;
    release_edge = model.reset_release();
    if (departure_epoch == release_edge) return;
    departure_epoch = release_edge;
    for (int i = model.words.size() - 1; i >= 0; i--) begin
      longint arrive;
      nlc_outcome_e outcome;
      if (model.words[i].kind != 0) continue;
      arrive  = model.words[i].apply_edge;
      outcome = model.words[i].outcome;
      if (arrive < release_edge || arrive + UPDATE_TO_OUTPUT > edge_n) continue;
      if (arrive + UPDATE_TO_OUTPUT + 64 < edge_n) return;
      if (outcome == WORD_ACCEPTED || outcome == WORD_COMMITTED || outcome == WORD_CANCELLED) return;
      offset = arrive - model.warm_groups_edge();
      entry  = model.words[i].defined ? "written" : "not written";
      text = $sformatf("LMS engine trained on a refused readback: llr_data departs from the model %0d edges",
                       edge_n - arrive);
      text = {text, $sformatf(" after the newest, at edge %0d (lane %0d, address %0d, w%s%0d),", arrive,
                              model.words[i].lane, model.words[i].word[18:12], offset < 0 ? "-" : "+",
                              offset < 0 ? -offset : offset)};
      text = {text, $sformatf(" refused as %s, entry %s since reset", outcome.name(), entry)};
      fail(text, 1);
      return;
    end
  endfunction

  function automatic void compare_outputs();
    compared_valid += int'(model.valid_known);
    compared_ready += int'(model.ready_known);
    compared_data  += int'(model.data_known);
    if (model.valid_known) begin
      if (llr_valid !== model.llr_valid) mismatch("llr_valid", 192'(model.llr_valid), 192'(llr_valid));
      if (llr_mark !== model.llr_mark) mismatch("llr_mark", 192'(model.llr_mark), 192'(llr_mark));
    end
    if (model.ready_known && dec_ready !== model.dec_ready)
      mismatch("dec_ready", 192'(model.dec_ready), 192'(dec_ready));
    if (model.data_known && llr_data !== model.llr_data) begin
      name_departure();
      compare_llrs();
    end
  endfunction

  // ----------------------------------------------------------------
  // Port monitors
  // ----------------------------------------------------------------

  function automatic bit partition_in_reset(longint at);
    if (!rst_seen) return 0;
    if (at < reset_low + RESET_CLEAR) return 0;
    return reset_high < reset_low || at <= reset_high + RESET_CLEAR - 1;
  endfunction

  function automatic void track_reset(bit sampled, bit handshake);
    if (!sampled && (!rst_seen || reset_high > reset_low)) begin
      rst_seen  = 1;
      reset_low = edge_n;
    end
    if (sampled && rst_seen && reset_high < reset_low) reset_high = edge_n;

    // No handshake from the first edge that clears the FIFO until reset ends
    if (rst_seen && handshake && edge_n >= reset_low + RESET_CLEAR &&
        (reset_high < reset_low || edge_n <= reset_high + RESET_CLEAR))
      fail("a link word completed its handshake while the FIFO was in reset");

    // The first edge that dec_ready allows after reset
    if (rst_seen && reset_high > reset_low && edge_n == reset_high + RESET_CLEAR + 1 && dec_valid) begin
      first_word_checks++;
      if (!handshake) fail("the word offered in the first cycle after reset was not taken");
    end
  endfunction

  function automatic void latency_input(bit valid);
    if (rst_seen && edge_n == reset_low + RESET_CLEAR) begin
      latency_queue.delete();
      latency_number.delete();
      input_number = 0;
    end
    if (valid && !partition_in_reset(edge_n)) begin
      latency_queue.push_back(edge_n);
      latency_number.push_back(input_number);
      input_number++;
    end
  endfunction

  function automatic void latency_output();
    int latency;
    if (llr_valid !== 1'b1) return;
    if (latency_queue.size() == 0) begin
      fail("llr_valid without a matching input group");
      return;
    end
    latency = int'(edge_n - latency_queue.pop_front());
    if (llr_mark !== (latency_number.pop_front() % (1 << 20) == 0))
      fail("llr_mark not on the first valid group after reset");
    latency_groups++;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != OUTPUT_LAUNCH) fail($sformatf("group latency %0d cycles", latency));
  endfunction

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  function automatic logic [GROUP_W-1:0] make_group();
    logic [GROUP_W-1:0] group;
    for (int comp = 0; comp < 16; comp++) begin
      int value;
      if (rng.chance(random_percent)) begin
        value = rng.range(-128, 127);
      end else begin
        value = (2 * rng.range(0, 3) - 3) * amplitude + rng.range(-noise, noise);
        if (value > 127) value = 127;
        if (value < -128) value = -128;
      end
      group[8 * comp +: 8] = 8'(value);
    end
    return group;
  endfunction

  function automatic void drive_symbols();
    bit valid;
    valid = 1;
    if (gap_left > 0) begin
      gap_left--;
      valid = 0;
    end else if (rng.chance(gap_percent)) begin
      gap_left = rng.range(0, gap_burst);
      valid = 0;
    end
    sym_valid = sym_on && valid;
    sym_data  = sym_fixed ? sym_pattern : make_group();
  endfunction

  function automatic bit agent_held(longint at);
    while (quiet_to.size() > 0 && quiet_to[0] < edge_n) begin
      void'(quiet_from.pop_front());
      void'(quiet_to.pop_front());
    end
    foreach (quiet_to[i]) if (at >= quiet_from[i] && at <= quiet_to[i]) return 1;
    return 0;
  endfunction

  function automatic void drive_link(bit handshake);
    longint next_edge;
    next_edge = edge_n + 1;
    if (handshake) begin
      if (offer_directed && offer_label >= 0) directed_result[offer_label] = model.last_word;
      dec_valid = 0;
      offer_directed = 0;
    end
    if (dec_valid) return;
    if (directed_word.size() > 0 && directed_at[0] <= next_edge) begin
      dec_valid      = 1;
      dec_data       = directed_word.pop_front();
      offer_label    = directed_label.pop_front();
      offer_directed = 1;
      void'(directed_at.pop_front());
    end else if (agent.ready(next_edge) && !agent_held(next_edge)) begin
      dec_valid = 1;
      dec_data  = agent.take();
    end else begin
      dec_data  = 32'(rng.next());
    end
  endfunction

  // ----------------------------------------------------------------
  // One clock edge
  // ----------------------------------------------------------------

  // The checks of each clock edge run in one process, so that the
  // simulator builds them once and not at every call of tick.
  event ticked;

  always begin : edge_checks
    bit handshake;
    @(posedge clk);
    edge_n++;
    handshake = dec_valid && ready_seen;
    model.step(rst_n, sym_valid, sym_data, dec_valid, dec_data);
    track_reset(rst_n, handshake);
    latency_input(sym_valid);
    if (model.fifo_words() == FIFO_WORDS && fifo_was_full) full_holds++;
    fifo_was_full = model.fifo_words() == FIFO_WORDS;
    @(negedge clk);
    compare_outputs();
    // Before reset first acts the outputs are undefined (specification,
    // reset section), so a netlist started from a random state may show
    // any value there: port latency and the decoder agent start with the
    // model's knowledge of the outputs.
    if (model.valid_known) begin
      latency_output();
      agent.observe(edge_n, llr_valid, llr_mark, llr_data);
    end
    drive_link(handshake);
    ready_seen = dec_ready;
    drive_symbols();
    -> ticked;
  end

  task automatic tick();
    @(ticked);
  endtask

  task automatic run(longint cycles);
    repeat (cycles) tick();
  endtask

  task automatic run_until(longint at);
    while (edge_n < at) tick();
  endtask

  // ----------------------------------------------------------------
  // Sequences
  // ----------------------------------------------------------------

  // rst_n is sampled low at exactly `cycles` edges
  task automatic reset_slice(int cycles);
    rst_n = 0;
    run(cycles);
    rst_n = 1;
  endtask

  function automatic void offer(logic [31:0] word, longint at, int label = -1);
    int place;
    place = directed_at.size();
    while (place > 0 && directed_at[place - 1] > at) place--;
    directed_word.insert(place, word);
    directed_at.insert(place, at);
    directed_label.insert(place, label);
  endfunction

  function automatic void write_config(logic [5:0] address, logic [23:0] data, longint at = 0);
    offer({2'b01, address, data}, at);
  endfunction

  function automatic logic [23:0] coef_data(int ci, int cq);
    return {4'h0, 10'(cq), 10'(ci)};
  endfunction

  function automatic logic [23:0] lms_data(bit enable, int step);
    return {11'h0, 5'(step), 7'h0, enable};
  endfunction

  function automatic void random_coefficients(int size);
    for (int c = 0; c < K; c++)
      write_config(6'(c), coef_data(rng.range(-size, size), rng.range(-size, size)));
  endfunction

  task automatic power_up(int reset_cycles);
    rst_n      = 0;
    ready_seen = 0;
    run(reset_cycles);
    rst_n = 1;
    run(4);
  endtask

  task automatic wait_links_drained();
    while (directed_word.size() > 0 || dec_valid) tick();
  endtask

  // Decoder words are held back from `from` to `to`
  function automatic void hold_agent(longint from, longint to);
    int place;
    place = quiet_to.size();
    while (place > 0 && quiet_to[place - 1] > to) place--;
    quiet_from.insert(place, from);
    quiet_to.insert(place, to);
  endfunction

  // Offer a decision so that its readback reaches the window partition at
  // edge `arrive`. Decoder words are held back before it, so that the FIFO
  // is empty and the decision spacing is met when it is offered.
  function automatic void decision_at(longint arrive, logic [31:0] word, int label);
    longint at;
    at = arrive - READBACK_ARRIVE - 1;
    if (at - 24 < edge_n + 2) fail("directed decision scheduled too late");
    hold_agent(at - 24, at + 1);
    offer(word, at, label);
  endfunction

  function automatic bit recent_word(int age_low, int age_high, bit opposite_decision,
                                     output logic [31:0] word);
    nlc_sample_t sample;
    logic [7:0] decision;
    if (!agent.pick(edge_n, age_low, age_high, sample)) return 0;
    decision = opposite_decision ? nlc_decoder_agent::opposite(sample.sliced) : sample.sliced;
    word = nlc_decoder_agent::decision_word(sample.lane, sample.tag, decision);
    return 1;
  endfunction

  function automatic int labelled(int label);
    if (!directed_result.exists(label) || directed_result[label] < 0) begin
      scenario_misses++;
      fail($sformatf("directed word %0d was not taken as planned", label));
      return -1;
    end
    return directed_result[label];
  endfunction

  function automatic void expect_outcome(int label, nlc_outcome_e outcome, longint arrive);
    int index;
    index = labelled(label);
    if (index < 0) return;
    if (model.words[index].apply_edge != arrive || model.words[index].outcome != outcome) begin
      scenario_misses++;
      fail($sformatf("directed word %0d: readback at %0d with outcome %s, planned %0d with %s",
                     label, model.words[index].apply_edge, model.words[index].outcome.name(),
                     arrive, outcome.name()));
    end
  endfunction

  // ----------------------------------------------------------------
  // Test: sustained workload
  // ----------------------------------------------------------------

  task automatic test_workload();
    longint window;
    int     groups;
    real    start_ns;
    real    elapsed_ns;
    real    gbaud;

    watchdog(8000);
    agent.delay_low  = 40;
    agent.delay_high = 1900;
    power_up(20);
    random_coefficients(24);
    write_config(ADDRESS_LMS, lms_data(1, 1));
    run(2100);

    window   = 1500;
    groups   = 0;
    start_ns = $realtime / 1ns;
    for (longint i = 0; i < window; i++) begin
      tick();
      if (llr_valid === 1'b1) groups++;
    end
    elapsed_ns = $realtime / 1ns - start_ns;
    gbaud = 4.0 * real'(groups) / elapsed_ns;

    $display("FIGURE gbaud %0.4f", gbaud);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    require(groups == window, "an LLR group in every cycle of the measurement window");
    require(model.stat_committed > 0, "LMS updates committed");
    require(model.stat_coef_moves > 0, "LMS updates moved a coefficient");
  endtask

  // ----------------------------------------------------------------
  // Test: reset alone in mid-traffic
  // ----------------------------------------------------------------

  // Keeps dec_valid high across the reset with threshold writes, so that
  // a held word completes at the first edge that dec_ready allows.
  task automatic reset_in_traffic();
    for (int i = 0; i < 12; i++) write_config(ADDRESS_THRESHOLD, 24'(rng.range(20, 100)), edge_n + 1);
    run(rng.range(0, 3));
    reset_slice(16);
    run(40);
  endtask

  // Shortest word pattern that fills the FIFO from empty under the
  // dispatch and backlog rules (D decision, C configuration). Decisions
  // stall the head word, so the configuration words behind them pile up.
  task automatic fill_fifo(int extra, string pattern = "DDDDDCCCCDDCCCCDCC");
    hold_agent(edge_n, edge_n + 40);
    for (int i = 0; i < 40; i++) begin
      if (model.fifo_words() == 0 && !dec_valid && edge_n - model.decision_launch() >= DECISION_GAP) break;
      tick();
    end
    hold_agent(edge_n, edge_n + pattern.len() + extra + 10);
    for (int i = 0; i < pattern.len() + extra; i++) begin
      nlc_sample_t sample;
      if (i < pattern.len() && pattern[i] == "D" && agent.pick(edge_n, 10, 1000, sample))
        offer(nlc_decoder_agent::decision_word(sample.lane, sample.tag, sample.sliced), 0);
      else
        write_config(ADDRESS_NOISE, 24'(rng.range(1000, 5000)));
    end
  endtask

  task automatic test_reset();
    int launched;
    int written;
    longint first_launch;

    watchdog(8000);
    agent.delay_low  = 20;
    agent.delay_high = 200;
    power_up(16);
    random_coefficients(40);
    write_config(ADDRESS_LMS, lms_data(1, 1));

    // Reset with the link FIFO full
    run(300);
    fill_fifo(6);
    for (int i = 0; i < 40 && model.fifo_words() < FIFO_WORDS - 1; i++) tick();
    require(model.fifo_words() >= FIFO_WORDS - 1, "link FIFO nearly full before a reset");
    reset_in_traffic();
    wait_links_drained();

    // Reset within seven edges of a noise variance write, so that an
    // uncleared division would complete after the reset
    offer({2'b01, ADDRESS_NOISE, 24'd700}, 0, 1);
    for (int i = 0; i < 40 && !(directed_result.exists(1) && model.words[directed_result[1]].launch_edge >= 0); i++)
      tick();
    reset_in_traffic();
    written = labelled(1);
    require(written >= 0 && model.words[written].apply_edge >= 0 &&
            model.words[written].apply_edge + DIVIDE_EDGES > reset_high + RESET_CLEAR - 1,
            "a division still running at the end of a reset");

    // Reset at a random point
    random_coefficients(30);
    write_config(ADDRESS_NOISE, 24'd1500);
    run(rng.range(50, 400));
    reset_in_traffic();

    // Reset while an accepted update is in the LMS engine
    random_coefficients(40);
    write_config(ADDRESS_LMS, lms_data(1, 1));
    run(2150);
    launched = -1;
    first_launch = model.decision_launch();
    while (model.decision_launch() == first_launch) tick();
    for (int i = model.words.size() - 1; i >= 0; i--)
      if (model.words[i].kind == 0 && model.words[i].launch_edge == edge_n) launched = i;
    run(2);
    reset_in_traffic();
    require(launched >= 0 && model.words[launched].outcome == WORD_LOST_RESET,
            "reset cleared an accepted LMS update before its commit");
    run(100);

    require(model.stat_resets == 5, "power-up reset and four resets in traffic");
    require(first_word_checks == 5, "a word offered at the first edge after every reset");
  endtask

  // ----------------------------------------------------------------
  // Test: realignment on llr_mark after a reset of the slice alone
  // ----------------------------------------------------------------

  // Any count offset leaves a decoder that did not realign with stale
  // readbacks only, because the entry at its address was written by a
  // group 2,048 or more below the number it assumes.
  task automatic test_realign();
    watchdog(8000);
    agent.delay_low  = 20;
    agent.delay_high = 300;
    power_up(16);
    random_coefficients(30);
    write_config(ADDRESS_LMS, lms_data(1, 1));
    run(400);

    // The decoder keeps running and is not told about the reset
    reset_slice(16 + rng.range(0, 20));
    random_coefficients(30);
    write_config(ADDRESS_LMS, lms_data(1, 1));
    run(2500);
    require(agent.marks == 2, "llr_mark once after power-up and once after the reset");
    require(model.epoch_nonstale > 0, "non-stale readbacks after the reset");
    require(model.epoch_committed > 0, "LMS updates resumed after the reset");
  endtask

  // ----------------------------------------------------------------
  // Test: gaps on sym_valid
  // ----------------------------------------------------------------

  task automatic test_gaps();
    watchdog(8000);
    gap_percent      = 4;
    gap_burst        = 6;
    agent.delay_low  = 20;
    agent.delay_high = 300;
    power_up(16);
    random_coefficients(30);
    write_config(ADDRESS_LMS, lms_data(1, 1));
    run(800);

    // Long gap, then single valid groups between gaps
    sym_on = 0;
    run(40);
    sym_on = 1;
    run(400);
    gap_percent = 30;
    gap_burst   = 1;
    run(400);
    gap_percent = 4;
    gap_burst   = 6;
    run(1300);

    require(model.stat_notrain > 0, "readbacks skipped for their no-train bit");
    require(model.stat_committed > 0, "LMS updates between the gaps");
  endtask

  // ----------------------------------------------------------------
  // Test: back-pressure and bursts on the decision link
  // ----------------------------------------------------------------

  task automatic link_burst(int length);
    for (int i = 0; i < length; i++) begin
      int choice;
      nlc_sample_t sample;
      choice = rng.range(0, 9);
      if (choice < 4 && agent.pick(edge_n, 10, 1500, sample)) begin
        offer(nlc_decoder_agent::decision_word(sample.lane, sample.tag, sample.sliced), 0);
      end else if (choice == 4) begin
        offer({2'(rng.range(2, 3)), 30'(rng.next())}, 0);
      end else if (choice == 5) begin
        write_config(rng.chance(50) ? 6'(rng.range(K, 15)) : 6'(rng.range(19, 63)), 24'(rng.next()));
      end else if (choice == 6) begin
        write_config(ADDRESS_NOISE, 24'(rng.range(0, 65535)));
      end else if (choice == 7) begin
        write_config(ADDRESS_LMS, lms_data(1, rng.range(0, 4)));
      end else begin
        write_config(ADDRESS_THRESHOLD, 24'(rng.range(0, 127)));
      end
    end
  endtask

  task automatic test_link();
    watchdog(8000);
    agent.delay_low  = 10;
    agent.delay_high = 120;
    power_up(16);
    random_coefficients(30);
    write_config(ADDRESS_LMS, lms_data(1, 1));
    run(150);

    // Bursts of every word type under continuous decisions
    for (int burst = 0; burst < 10; burst++) begin
      link_burst(rng.range(8, 30));
      run(rng.range(10, 60));
    end

    // Decisions held back by the decoder, then released at once
    for (int burst = 0; burst < 3; burst++) begin
      longint held_until;
      held_until = edge_n + rng.range(20, 80);
      hold_agent(edge_n, held_until);
      run_until(held_until + 40);
    end

    // Full FIFO
    for (int burst = 0; burst < 3; burst++) begin
      fill_fifo(rng.range(2, 20));
      run(rng.range(40, 80));
    end

    // Full FIFO while a decision waits at its head, so that it stays
    // full for an edge with no launch and no handshake
    for (int burst = 0; burst < 3; burst++) begin
      fill_fifo(rng.range(2, 6), "DDDDCCCCCDDCCCCCDC");
      run(rng.range(40, 80));
    end

    // Configuration bursts under continuous decisions
    for (int burst = 0; burst < 6; burst++) begin
      for (int i = 0; i < 10; i++) write_config(ADDRESS_THRESHOLD, 24'(rng.range(30, 90)));
      run(rng.range(10, 60));
    end
    run(100);

    require(model.stat_backlog_drops > 0, "decisions dropped for the backlog rule");
    require(model.stat_ready_low > 0, "dec_ready low for a full FIFO");
    require(full_holds >= 3, "FIFO full at two edges in a row");
    require(model.stat_reserved_drops > 0, "reserved words dropped");
    require(model.stat_unmapped_writes > 0, "writes to unmapped addresses");
  endtask

  // ----------------------------------------------------------------
  // Test: stale and late decisions
  // ----------------------------------------------------------------

  // Decision for a group seen about 1,950 edges ago, timed so that its
  // SRAM read falls `offset` edges after the edge at which the group
  // 2,048 later writes the same address. With continuous groups that
  // write is at (seen - 25) + 2048 + 20 + lane.
  task automatic overwrite_race(int offset, int label);
    nlc_sample_t sample;
    longint write_edge;
    longint read_edge;
    if (!agent.pick(edge_n, 1900, 1990, sample)) begin
      fail("no group for the overwrite race");
      return;
    end
    write_edge = sample.seen - OUTPUT_LAUNCH + 2048 + ENTRY_WRITE + sample.lane;
    read_edge  = write_edge + offset;
    decision_at(read_edge - SRAM_READ + sample.lane + READBACK_ARRIVE,
                nlc_decoder_agent::decision_word(sample.lane, sample.tag,
                                                 nlc_decoder_agent::opposite(sample.sliced)),
                label);
  endtask

  // Newest sampled group of one lane seen at least age_low and at most
  // age_high edges ago
  function automatic bit lane_sample(int lane, int age_low, int age_high, output nlc_sample_t sample);
    for (int i = agent.recent.size() - 1; i >= 0; i--) begin
      if (edge_n - agent.recent[i].seen < age_low || agent.recent[i].lane != lane) continue;
      if (edge_n - agent.recent[i].seen > age_high) return 0;
      sample = agent.recent[i];
      return 1;
    end
    return 0;
  endfunction

  // Decisions whose tag differs from the stored one in one bit of
  // tag[15:7], for every lane and bit; each must read back stale
  task automatic stamp_bit_cases(int first_label);
    longint arrive [36];
    for (int lane = 0; lane < 4; lane++) begin
      for (int b = 7; b < 16; b++) begin
        nlc_sample_t sample;
        int label;
        label = 9 * lane + b - 7;
        arrive[label] = -1;
        if (!lane_sample(lane, 40, 1500, sample)) begin
          fail($sformatf("no group of lane %0d for a stamp bit case", lane));
          continue;
        end
        arrive[label] = edge_n + 45;
        decision_at(arrive[label],
                    nlc_decoder_agent::decision_word(lane, sample.tag ^ (1 << b),
                                                     nlc_decoder_agent::opposite(sample.sliced)),
                    first_label + label);
        run_until(arrive[label] + 6);
      end
    end
    for (int label = 0; label < 36; label++)
      if (arrive[label] >= 0) expect_outcome(first_label + label, WORD_SKIP_STALE, arrive[label]);
  endtask

  task automatic test_stale();
    int index;
    watchdog(8000);
    agent.delay_low  = 1975;
    agent.delay_high = 2070;
    power_up(16);
    random_coefficients(20);
    write_config(ADDRESS_LMS, lms_data(1, 0));
    run(2060);

    // Reads one edge before, at and one edge after the overwrite
    for (int i = 0; i < 6; i++) begin
      overwrite_race(i % 3 - 1, i);
      run(120);
    end
    run(150);
    for (int i = 0; i < 6; i++) begin
      index = labelled(i);
      if (index < 0) continue;
      if (model.words[index].same_addr_write != (i % 3 == 1))
        fail($sformatf("overwrite race %0d read at edge %0d, same-edge write %0d", i,
                       model.words[index].read_edge, model.words[index].same_addr_write));
      if (model.words[index].stale != (i % 3 == 2))
        fail($sformatf("overwrite race %0d stale %0d", i, model.words[index].stale));
    end

    // One stamp bit off, in every lane
    stamp_bit_cases(100);
    run(150);

    require(model.stat_stale > 0, "stale readbacks");
    require(model.stat_committed > 0, "late but not stale readbacks used");
    require(model.stat_same_addr_reads >= 2, "reads at the edge that writes the same entry");
    require(model.stat_same_edge_reads > model.stat_same_addr_reads, "reads at the edge of another entry's write");
  endtask

  // ----------------------------------------------------------------
  // Test: configuration in mid-traffic
  // ----------------------------------------------------------------

  task automatic lms_disable_case(int offset, int label);
    logic [31:0] word;
    longint arrive;
    if (!recent_word(20, 1000, 1, word)) begin
      fail("no group for the disable case");
      return;
    end
    arrive = edge_n + 40;
    decision_at(arrive, word, label);
    hold_agent(arrive - READBACK_ARRIVE, arrive + offset - CONFIG_APPLY);
    write_config(ADDRESS_LMS, lms_data(0, 0), arrive + offset - CONFIG_APPLY - 1);
    write_config(ADDRESS_LMS, lms_data(1, 0), arrive + 20);
    run_until(arrive + 30);
    expect_outcome(label, offset <= COMMIT_DELAY ? WORD_CANCELLED : WORD_COMMITTED, arrive);
  endtask

  // Every component within 8 of a rounding step of its level or outer
  // base at T = 40 and R = 2047
  localparam logic [GROUP_W-1:0] ROUNDING_GROUP = {
    -8'sd47, -8'sd45, -8'sd43, -8'sd41,
    8'sd33,  8'sd35,  8'sd37,  8'sd39,
    -8'sd41, 8'sd39,  -8'sd45, 8'sd35,
    8'sd37,  -8'sd43, 8'sd33,  -8'sd47
  };

  // Updates after word `first` that take the class 1 imaginary
  // accumulator below its limit, replayed from the written -512
  function automatic int negative_saturations(int first);
    longint accumulator;
    int count;
    accumulator = -(longint'(1) <<< 23);
    count = 0;
    for (int i = first; i < model.words.size(); i++) begin
      if (model.words[i].outcome != WORD_COMMITTED) continue;
      accumulator -= model.words[i].gq[1] >>> model.words[i].shift;
      if (accumulator < -(longint'(1) <<< 23)) begin
        accumulator = -(longint'(1) <<< 23);
        count++;
      end
      if (accumulator > (longint'(1) <<< 23) - 1) accumulator = (longint'(1) <<< 23) - 1;
    end
    return count;
  endfunction

  task automatic test_config();
    int first_update;
    watchdog(8000);
    agent.delay_low  = 20;
    agent.delay_high = 300;
    power_up(16);

    // Odd noise variance with zero coefficients. N = 2049 gives R = 2047,
    // so bit 3 of v R is set and, with T = 40, the level and outer bases
    // of these components land within 8 of a rounding step.
    write_config(ADDRESS_THRESHOLD, 24'd40);
    write_config(ADDRESS_NOISE, 24'd2049);
    sym_fixed   = 1;
    sym_pattern = ROUNDING_GROUP;
    run(80);
    write_config(ADDRESS_THRESHOLD, 24'd64);
    write_config(ADDRESS_NOISE, 24'd2048);
    sym_fixed = 0;
    run(40);

    random_coefficients(20);
    write_config(ADDRESS_LMS, lms_data(1, 0));
    run(200);

    // Thresholds and coefficients
    write_config(ADDRESS_THRESHOLD, 24'd48);
    run(150);
    random_coefficients(60);
    run(150);
    write_config(ADDRESS_THRESHOLD, 24'd80);
    run(150);
    write_config(ADDRESS_THRESHOLD, 24'd0);
    run(150);
    write_config(ADDRESS_THRESHOLD, 24'd64);
    run(150);

    // Noise variance twice, then a write during a division
    write_config(ADDRESS_NOISE, 24'd1024);
    run(150);
    write_config(ADDRESS_NOISE, 24'd4096);
    run(150);
    write_config(ADDRESS_NOISE, 24'd3000);
    write_config(ADDRESS_NOISE, 24'd1500, edge_n + 12);
    run(150);
    write_config(ADDRESS_NOISE, 24'd0);
    run(100);
    write_config(ADDRESS_NOISE, 24'd2048);
    run(200);

    // LMS disabled for a while once readbacks are used
    run_until(2450);
    write_config(ADDRESS_LMS, lms_data(0, 0));
    run(150);
    write_config(ADDRESS_LMS, lms_data(1, 0));
    run(100);

    // Disable in each edge of an update, and one edge after it
    for (int offset = 1; offset <= COMMIT_DELAY + 1; offset++) lms_disable_case(offset, offset);
    run(100);

    // Class 1 alone, at the most negative imaginary coefficient, so that
    // an update with a positive gradient after the hold-off must hold the
    // accumulator at its limit
    random_percent = 60;
    for (int c = 0; c < K; c++) write_config(6'(c), coef_data(0, c == 1 ? -512 : 0));
    wait_links_drained();
    for (int i = 0; i < 200 && model.coefficient(1, 1) != -512; i++) tick();
    require(model.coefficient(1, 1) == -512, "class 1 written at its limit");
    first_update = model.words.size();
    run_until(model.coef_write_edge() + HOLDOFF_EDGES + 400);
    random_percent = 3;
    run(50);
    require(negative_saturations(first_update) > 0,
            "an update that saturates the class 1 imaginary accumulator");

    require(model.stat_switch_scale >= 3, "LLR scale switch-overs checked");
    require(model.stat_switch_thresh >= 3, "threshold switch-overs checked");
    require(model.stat_switch_coef >= 1, "coefficient switch-overs checked");
    require(model.stat_divisions_restarted >= 1, "a write during a division");
    require(model.stat_skip_disabled > 0, "readbacks skipped with LMS disabled");
    require(model.stat_cancelled >= COMMIT_DELAY, "updates cancelled by a disable");
  endtask

  // ----------------------------------------------------------------
  // Test: coefficient write in each edge of an LMS update
  // ----------------------------------------------------------------

  // Two readbacks four edges apart are both in the engine when a COEF
  // write lands at edge w, k and k-4 edges after them, so four writes
  // cover k = 1 to 6. k = 7 commits just before the write, and k = 0 is
  // held off by the write itself. The rounds also place readbacks one
  // edge inside and at the first edge after the previous write's
  // hold-off.
  task automatic cancel_round(int k_early, longint first_arrive, int label);
    logic [31:0] word;
    longint write_edge;
    write_edge = first_arrive + k_early;
    run_until(first_arrive - 60);
    for (int i = 0; i < 2; i++) begin
      if (!recent_word(20, 1000, 1, word)) fail("no group for the cancel round");
      decision_at(first_arrive + 4 * i, word, label + i);
    end
    hold_agent(first_arrive - READBACK_ARRIVE, write_edge - CONFIG_APPLY);
    write_config(6'(rng.range(0, K - 1)), coef_data(rng.range(-40, 40), rng.range(-40, 40)),
                 write_edge - CONFIG_APPLY - 1);
    run_until(write_edge + 20);
    for (int i = 0; i < 2; i++) begin
      int k;
      nlc_outcome_e expected;
      k = k_early - 4 * i;
      if (k == 0) expected = WORD_SKIP_HOLDOFF;
      else if (k > COMMIT_DELAY) expected = WORD_COMMITTED;
      else expected = WORD_CANCELLED;
      expect_outcome(label + i, expected, first_arrive + 4 * i);
    end
  endtask

  task automatic test_cancel();
    logic [31:0] word;
    longint held_off;
    watchdog(12000);
    agent.returning = 0;
    power_up(16);
    random_coefficients(20);
    write_config(ADDRESS_LMS, lms_data(1, 0));
    wait_links_drained();
    run(20);

    // One edge inside the hold-off, then k = 6 and 2
    held_off = model.coef_write_edge() + HOLDOFF_EDGES;
    run_until(held_off - 60);
    if (!recent_word(20, 1000, 1, word)) fail("no group for the hold-off readback");
    decision_at(held_off - 1, word, 0);
    cancel_round(6, held_off + 3, 10);
    expect_outcome(0, WORD_SKIP_HOLDOFF, held_off - 1);

    // k = 5 and 1
    cancel_round(5, model.coef_write_edge() + HOLDOFF_EDGES + 1, 20);

    // First edge after the hold-off, k = 7 and 3
    cancel_round(7, model.coef_write_edge() + HOLDOFF_EDGES, 30);

    // k = 4 and 0
    cancel_round(4, model.coef_write_edge() + HOLDOFF_EDGES + 1, 40);
    run(100);

    require(model.stat_cancelled == COMMIT_DELAY, "one cancelled update for each edge of an update");
    require(model.stat_skip_holdoff == 2, "readbacks inside the hold-off");
    require(model.stat_committed == 1, "the update that commits before the write");
  endtask

  // ----------------------------------------------------------------
  // Test: end of the LMS warm-up
  // ----------------------------------------------------------------

  // Every symbol at +90, an outer level on every component, so that the
  // class sums are large and one update with the opposite decisions
  // moves the coefficients far enough to show in the LLRs.
  localparam logic [GROUP_W-1:0] OUTER_GROUP = {16{8'sd90}};

  // Edge at which the 2,048th valid group enters, with no gap before it
  function automatic longint warmup_edge();
    return edge_n + WARMUP_GROUPS - model.warm_groups();
  endfunction

  // Readbacks of written entries placed at edges w+offset, with w the
  // edge of the 2,048th valid group
  task automatic warmup_readbacks(int offsets[], nlc_outcome_e outcomes[], int first_label);
    logic [31:0] word;
    longint warm_edge;
    write_config(ADDRESS_LMS, lms_data(1, 0));
    run(20);
    warm_edge = warmup_edge();
    run_until(warm_edge - 60);
    require(warmup_edge() == warm_edge, "no gap before the end of the warm-up");
    foreach (offsets[i]) begin
      if (!recent_word(20, 1000, 1, word)) fail("no group for the warm-up readbacks");
      decision_at(warm_edge + offsets[i], word, first_label + i);
    end
    run_until(warm_edge + 200);
    foreach (offsets[i]) expect_outcome(first_label + i, outcomes[i], warm_edge + offsets[i]);
  endtask

  task automatic test_warmup();
    watchdog(7000);
    agent.returning = 0;
    sym_fixed   = 1;
    sym_pattern = OUTER_GROUP;
    power_up(16);

    // Before and at the last warm-up group, at the end of the tail and
    // at the first edge after it
    warmup_readbacks('{-4, 0, WARMUP_TAIL - 4, WARMUP_TAIL},
                     '{WORD_SKIP_WARMUP, WORD_SKIP_WARMUP, WORD_SKIP_WARMUP, WORD_COMMITTED}, 0);
    require(model.coefficient(K - 1, 0) != 0, "the first update moved the widest class");

    // The last two edges of the tail after a reset of the slice alone
    reset_slice(16);
    warmup_readbacks('{WARMUP_TAIL - 5, WARMUP_TAIL - 1, WARMUP_TAIL + 3},
                     '{WORD_SKIP_WARMUP, WORD_SKIP_WARMUP, WORD_COMMITTED}, 10);
    require(model.coefficient(K - 1, 0) != 0, "the first update after the reset moved the widest class");

    // The moved coefficients applied to mixed symbols
    sym_fixed = 0;
    run(400);
    require(model.stat_skip_warmup == 5 && model.stat_committed == 2,
            "five readbacks refused in the warm-ups and one committed after each");
    require(model.stat_unwritten == 0, "warm-up readbacks of written entries only");
  endtask

  // ----------------------------------------------------------------
  // Test: a gradient of a few LSBs
  // ----------------------------------------------------------------

  // Every symbol x = 1 + i, y = 3 + i on the decision levels, with x_Q one
  // below its level's target: every stored class sum of class 1 is 8,
  // and a decision equal to the slicing leaves the error e = (0, 1, 0, 0).
  // The first update after reset then has G[1] = 8 + 8i exactly, and
  // takes both accumulators of class 1 from 0 to -8, one coefficient LSB
  // down. Large writes to the other classes then show the class 1
  // coefficients in the LLRs.
  localparam logic [31:0]        FINE_SYMBOL   = {8'sd32, 8'sd96, 8'sd31, 8'sd32};
  localparam logic [7:0]         FINE_DECISION = 8'h10;

  task automatic test_gradient();
    nlc_sample_t sample;
    longint arrive;
    watchdog(6000);
    agent.returning = 0;
    sym_fixed   = 1;
    sym_pattern = {4{FINE_SYMBOL}};
    power_up(16);
    write_config(ADDRESS_LMS, lms_data(1, 0));
    run_until(warmup_edge() + 40);

    if (!agent.pick(edge_n, 20, 1000, sample)) fail("no group for the gradient readback");
    require(sample.sliced == FINE_DECISION, "LLR signs give the decision levels of the symbol");
    arrive = edge_n + 60;
    decision_at(arrive, nlc_decoder_agent::decision_word(sample.lane, sample.tag, FINE_DECISION), 0);
    run_until(arrive + 20);
    expect_outcome(0, WORD_COMMITTED, arrive);
    require(model.coefficient(1, 0) == -1 && model.coefficient(1, 1) == -1,
            "class 1 coefficients one LSB below zero");

    // Class 1 left as updated, the others written large
    for (int c = 0; c < K; c++)
      if (c != 1) write_config(6'(c), coef_data(rng.range(-90, 90), rng.range(-90, 90)));
    sym_fixed = 0;
    run(1200);
    require(model.coefficient(1, 0) == -1 && model.coefficient(1, 1) == -1,
            "class 1 coefficients kept through the other writes");
  endtask

  // ----------------------------------------------------------------
  // Test: a sample write in flight at reset
  // ----------------------------------------------------------------

  // Group 4,080 (lane 0, address 127, tag[15:7] = 1) is sampled at edge
  // x and its entry write falls at x+20. Reset is first sampled low at
  // x+13, so that write request meets the lane in reset (r+7), and the
  // entry's last write out of reset is group 2,032 (tag[15:7] = 0). After
  // the reset group 2,032 writes it again at w+5, w being the edge of the
  // 2,048th valid group, so decisions for group 4,080 whose readbacks
  // reach the LMS engine at w+4 and w+8 read an entry not written since
  // reset, the second at the edge of that write. The warm-up refuses both.
  localparam int INFLIGHT_GROUP = 4080;

  task automatic test_inflight();
    longint warm_edge;
    int     index;
    watchdog(9000);
    agent.returning = 0;
    power_up(16);
    random_coefficients(30);
    write_config(ADDRESS_LMS, lms_data(1, 0));

    // Outer symbols around the group in flight, so that using its entry
    // would move the coefficients far
    while (input_number < INFLIGHT_GROUP - 40) tick();
    sym_fixed   = 1;
    sym_pattern = OUTER_GROUP;
    while (input_number < INFLIGHT_GROUP + 1) tick();
    require(input_number == INFLIGHT_GROUP + 1, "group 4,080 sampled at this edge");
    run(12);
    reset_slice(16);
    write_config(ADDRESS_LMS, lms_data(1, 0));
    run(20);

    warm_edge = warmup_edge();
    run_until(warm_edge - 60);
    require(warmup_edge() == warm_edge, "no gap before the end of the warm-up");
    for (int i = 0; i < 2; i++)
      decision_at(warm_edge + 4 + 4 * i, nlc_decoder_agent::decision_word(0, INFLIGHT_GROUP / 16, 8'hff), i);
    run_until(warm_edge + 200);
    for (int i = 0; i < 2; i++) begin
      expect_outcome(i, WORD_SKIP_WARMUP, warm_edge + 4 + 4 * i);
      index = labelled(i);
      if (index >= 0 && (model.words[index].defined || model.words[index].same_addr_write != (i == 1)))
        fail($sformatf("in-flight readback %0d: entry written %0d, read at its write %0d", i,
                       model.words[index].defined, model.words[index].same_addr_write));
    end
    sym_fixed = 0;
    run(300);
    require(model.stat_unwritten == 2, "two readbacks of the entry not written since reset");
    require(model.stat_committed == 0 && model.stat_coef_moves == 0, "no update after the reset");
  endtask

  // ----------------------------------------------------------------
  // Test: readbacks of entries not written since reset
  // ----------------------------------------------------------------

  // With w the edge of the 2,048th valid group, lane j writes address 127
  // last among the first 2,048 groups (group 2,032+4j at w+5+5j) and reads
  // at a-3-j for a readback at a, so that entry is not written since
  // reset up to a = w+8+6j. Decisions leave four edges apart, so each
  // warm-up takes one residue of a-w modulo 4 with the lanes in turn, and
  // sixteen warm-ups cover every lane at every edge from w to w+31. Past
  // w+8+6j no entry of lane j is still unwritten, and the same word reads
  // a written entry inside the tail.
  localparam int SWEEP_WARMUPS = 16;
  localparam int SWEEP_SLOTS   = WARMUP_TAIL / 4;
  localparam int LAST_TAG      = 127;

  int unwritten_marks;
  int unwritten_refused;
  int unwritten_pairs[4][WARMUP_TAIL];

  // Reset and restart. The symbols stay off until the coefficient writes
  // are 72 edges old, so that their hold-off ends before the warm-up
  // does and only the warm-up decides over the readbacks.
  task automatic unwritten_restart(bit whole);
    longint start;
    sym_on = 0;
    if (whole) begin
      agent = new(rng);
      agent.returning = 0;
      unwritten_marks = 0;
    end
    reset_slice(whole ? 40 : 16 + rng.range(0, 8));
    unwritten_marks++;
    random_coefficients(60);
    write_config(ADDRESS_LMS, lms_data(1, 0));
    wait_links_drained();
    run(CONFIG_APPLY + 2);
    start = model.coef_write_edge() + HOLDOFF_EDGES - WARMUP_GROUPS + 8;
    require(start > edge_n, "coefficients written after the reset");
    run_until(start);
    sym_on = 1;
    run(OUTPUT_LAUNCH + 8);
    require(agent.aligned && agent.marks == unwritten_marks, "decoder realigned on llr_mark");
  endtask

  task automatic unwritten_sweep(int sweep);
    longint      warm_edge;
    int          residue;
    int          label;
    int          index;
    int          moves;
    int          departures;
    logic [31:0] word;

    residue    = sweep % 4;
    label      = 100 * (sweep + 1);
    moves      = model.stat_coef_moves;
    departures = mismatches;
    warm_edge  = warmup_edge();
    run_until(warm_edge - 60);
    require(warmup_edge() == warm_edge, "no gap before the end of the warm-up");

    for (int slot = 0; slot < SWEEP_SLOTS; slot++) begin
      int lane;
      lane = (sweep / 4 + slot) % 4;
      decision_at(warm_edge + residue + 4 * slot,
                  nlc_decoder_agent::decision_word(lane, LAST_TAG, 8'hff), label + slot);
    end
    if (!recent_word(20, 1000, 1, word)) fail("no group for the first lawful readback");
    decision_at(warm_edge + WARMUP_TAIL + residue, word, label + SWEEP_SLOTS);
    run_until(warm_edge + WARMUP_TAIL + residue + 200);

    for (int slot = 0; slot < SWEEP_SLOTS; slot++) begin
      int lane;
      int offset;
      bit unwritten;
      lane      = (sweep / 4 + slot) % 4;
      offset    = residue + 4 * slot;
      unwritten = offset <= 8 + 6 * lane;
      expect_outcome(label + slot, WORD_SKIP_WARMUP, warm_edge + offset);
      index = labelled(label + slot);
      if (index < 0) continue;
      unwritten_pairs[lane][offset]++;
      if (model.words[index].defined == unwritten)
        fail($sformatf("warm-up %0d: lane %0d address 127 at w+%0d read an entry %s written since reset",
                       sweep, lane, offset, unwritten ? "already" : "not yet"), 1);
      if (offset == 8 + 6 * lane && !model.words[index].same_addr_write)
        fail($sformatf("warm-up %0d: lane %0d at w+%0d did not read at the edge of its last write",
                       sweep, lane, offset), 1);
      if (!model.words[index].defined) unwritten_refused++;
    end
    expect_outcome(label + SWEEP_SLOTS, WORD_COMMITTED, warm_edge + WARMUP_TAIL + residue);
    if (model.stat_coef_moves == moves)
      fail($sformatf("warm-up %0d: the first lawful readback moved no coefficient", sweep), 1);
    if (mismatches != departures)
      fail($sformatf("warm-up %0d (residue %0d, lanes from %0d): llr_data departed from the model",
                     sweep, residue, sweep / 4), 1);
  endtask

  // A reset of the slice after `groups` valid groups of a warm-up, with
  // one lawful readback refused before it
  task automatic unwritten_interrupt(int groups, int label);
    logic [31:0] word;
    longint arrive;
    while (model.warm_groups() < groups - 200) tick();
    if (!recent_word(20, 1000, 1, word)) fail("no group for the interrupted warm-up");
    arrive = edge_n + 60;
    decision_at(arrive, word, label);
    while (model.warm_groups() < groups) tick();
    run_until(arrive + 1);
    expect_outcome(label, WORD_SKIP_WARMUP, arrive);
  endtask

  task automatic test_unwritten();
    longint warm_edge;
    string  content;
    watchdog(52000);
    agent.returning = 0;
    content = $test$plusargs("sram_random") ? "random" : "unknown";
    $display("SRAM content at power-up: %s", content);
    unwritten_marks = 0;
    unwritten_refused = 0;
    foreach (unwritten_pairs[lane, offset]) unwritten_pairs[lane][offset] = 0;

    // Power-up and every fourth reset restart the decoder too
    for (int sweep = 0; sweep < SWEEP_WARMUPS; sweep++) begin
      unwritten_restart(sweep == 0 || sweep % 4 == 1);

      // A reset in mid warm-up, then a restart
      if (sweep == 3) begin
        unwritten_interrupt(rng.range(700, 1400), 9000);
        unwritten_restart(0);
      end

      // A reset inside the tail after a full warm-up
      if (sweep == 11) begin
        unwritten_interrupt(WARMUP_GROUPS, 9001);
        warm_edge = model.warm_groups_edge();
        run_until(warm_edge + WARMUP_TAIL / 2);
        unwritten_restart(0);
      end

      unwritten_sweep(sweep);
    end

    foreach (unwritten_pairs[lane, offset])
      if (unwritten_pairs[lane][offset] != 1)
        fail($sformatf("lane %0d at w+%0d swept %0d times", lane, offset, unwritten_pairs[lane][offset]));
    require(unwritten_refused == 72, "72 readbacks of entries not written since reset refused");
    require(model.stat_unwritten == unwritten_refused, "no other readback of an unwritten entry");
    require(model.stat_committed == SWEEP_WARMUPS, "one update after each warm-up");
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    rng    = new(longint'(seed) * 1000 + longint'(test_name.len()));
    model  = new();
    agent  = new(rng);
    if ($test$plusargs("verbose")) model.verbose = 1;

    edge_n          = -1;
    errors          = 0;
    mismatches      = 0;
    scenario_misses = 0;
    compared_ready  = 0;
    compared_valid  = 0;
    compared_data   = 0;
    sym_on          = 1;
    gap_percent     = 0;
    gap_burst       = 4;
    gap_left        = 0;
    amplitude       = 30;
    noise           = 12;
    random_percent  = 3;
    offer_directed  = 0;
    offer_label     = -1;
    ready_seen      = 0;
    rst_seen        = 0;
    reset_low       = -1;
    reset_high      = -1;
    first_word_checks = 0;
    departure_epoch = NEVER;
    fifo_was_full   = 0;
    full_holds      = 0;
    sym_fixed       = 0;
    sym_pattern     = '0;
    latency_min     = 1 << 30;
    latency_max     = -1;
    latency_groups  = 0;
    input_number    = 0;

    rst_n     = 0;
    sym_valid = 0;
    sym_data  = '0;
    dec_valid = 0;
    dec_data  = '0;
    scan_en   = 0;
    scan_in   = '0;
    start_clock();

    case (test_name)
      "workload": test_workload();
      "reset":    test_reset();
      "realign":  test_realign();
      "gaps":     test_gaps();
      "link":     test_link();
      "stale":    test_stale();
      "config":   test_config();
      "cancel":   test_cancel();
      "warmup":   test_warmup();
      "gradient": test_gradient();
      "inflight": test_inflight();
      "unwritten": test_unwritten();
      default:    fail({"unknown test ", test_name});
    endcase

    require(latency_groups > 0, "LLR groups seen on the ports");
    require(model.stat_undefined == 0, "no readback of an entry not written since reset passed the warm-up");

    $display("test %s seed %0d: %0d cycles, %0d groups, %0d mismatches, %0d directed words off plan",
             test_name, seed, edge_n + 1, latency_groups, mismatches, scenario_misses);
    $display("compared: llr_valid and llr_mark %0d cycles, llr_data %0d, dec_ready %0d",
             compared_valid, compared_data, compared_ready);
    $display("link: %0d words, %0d backlog drops, %0d reserved, %0d unmapped, %0d ready-low cycles, %0d resets",
             model.words.size(), model.stat_backlog_drops, model.stat_reserved_drops,
             model.stat_unmapped_writes, model.stat_ready_low, model.stat_resets);
    $display("config: %0d COEF writes, %0d divisions, %0d restarted",
             model.stat_coef_writes, model.stat_divisions, model.stat_divisions_restarted);
    $display("lms: %0d readbacks, %0d non-stale, %0d unwritten, %0d skipped in warm-up, %0d disabled, %0d held off",
             model.stat_readbacks, model.stat_nonstale, model.stat_unwritten, model.stat_skip_warmup,
             model.stat_skip_disabled, model.stat_skip_holdoff);
    $display("lms: %0d stale, %0d no-train, %0d accepted, %0d committed, %0d cancelled, %0d moved",
             model.stat_stale, model.stat_notrain, model.stat_accepted,
             model.stat_committed, model.stat_cancelled, model.stat_coef_moves);
    $display("reads at an entry write of the lane: %0d, of the same entry: %0d",
             model.stat_same_edge_reads, model.stat_same_addr_reads);
    $display("switch-overs checked: coefficients %0d, threshold %0d, scale %0d",
             model.stat_switch_coef, model.stat_switch_thresh, model.stat_switch_scale);
    if (errors == 0 && mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
