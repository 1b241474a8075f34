// ----------------------------------------------------------------
// nlc_bench_pkg.sv
// Random source and decoder agent for the slice testbench
// ----------------------------------------------------------------

package nlc_bench_pkg;

  // ----------------------------------------------------------------
  // Random source
  // ----------------------------------------------------------------

  // Own generator, so that a run repeats exactly on any simulator and
  // whatever seeds the simulator gives its own random functions.
  class nlc_random;

    protected longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 1) * 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'((next() >> 16) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

  endclass

  // ----------------------------------------------------------------
  // Decoder agent
  // ----------------------------------------------------------------

  typedef enum int {
    DECIDE_SLICE,
    DECIDE_OPPOSITE,
    DECIDE_RANDOM
  } nlc_decide_e;

  typedef struct {
    longint     seen;
    int         number;
    int         lane;
    int         tag;
    logic [7:0] sliced;
  } nlc_sample_t;

  class nlc_decoder_agent;

    bit          aligned;
    int          count;
    int          marks;
    bit          returning;
    int          delay_low;
    int          delay_high;
    nlc_decide_e decide;
    int          returned;
    nlc_sample_t recent[$];

    protected longint      due[$];
    protected logic [31:0] pending[$];
    protected nlc_random   rng;

    function new(nlc_random source);
      rng        = source;
      aligned    = 0;
      count      = 0;
      marks      = 0;
      returning  = 1;
      delay_low  = 30;
      delay_high = 300;
      decide     = DECIDE_SLICE;
      returned   = 0;
    endfunction

    // Hard decision from the signs of one symbol's LLRs
    static function logic [7:0] slice_llrs(logic [47:0] llrs);
      logic [7:0] decision;
      for (int comp = 0; comp < 4; comp++) begin
        decision[2 * comp + 1] = llrs[12 * comp + 5];
        decision[2 * comp]     = llrs[12 * comp + 11];
      end
      return decision;
    endfunction

    // Outer level on the other side of zero, for the largest LMS error
    static function logic [7:0] opposite(logic [7:0] sliced);
      logic [7:0] decision;
      for (int comp = 0; comp < 4; comp++) begin
        decision[2 * comp + 1] = !sliced[2 * comp + 1];
        decision[2 * comp]     = 1'b1;
      end
      return decision;
    endfunction

    static function logic [31:0] decision_word(int lane, int tag, logic [7:0] decision);
      return {2'b00, 2'(lane), 16'(tag), 4'h0, decision};
    endfunction

    function logic [7:0] choose(logic [7:0] sliced);
      case (decide)
        DECIDE_OPPOSITE: return opposite(sliced);
        DECIDE_RANDOM:   return 8'(rng.range(0, 255));
        default:         return sliced;
      endcase
    endfunction

    // One output group, seen after edge n
    function void observe(longint n, bit valid, bit mark, logic [191:0] data);
      nlc_sample_t sample;
      if (!valid) return;
      if (mark) begin
        aligned = 1;
        count   = 0;
        marks++;
      end
      if (aligned && count % 4 == 0) begin
        sample.seen   = n;
        sample.number = count;
        sample.lane   = (count / 4) % 4;
        sample.tag    = count / 16;
        sample.sliced = slice_llrs(data[48 * sample.lane +: 48]);
        recent.push_back(sample);
        if (recent.size() > 1024) void'(recent.pop_front());
        if (returning) schedule(n + rng.range(delay_low, delay_high),
                                decision_word(sample.lane, sample.tag, choose(sample.sliced)));
      end
      count = (count + 1) % (1 << 20);
    endfunction

    function void schedule(longint at, logic [31:0] word);
      int place;
      place = due.size();
      while (place > 0 && due[place - 1] > at) place--;
      due.insert(place, at);
      pending.insert(place, word);
    endfunction

    function bit ready(longint n);
      return due.size() > 0 && due[0] <= n;
    endfunction

    function logic [31:0] take();
      logic [31:0] word;
      word = pending.pop_front();
      void'(due.pop_front());
      returned++;
      return word;
    endfunction

    function int waiting();
      return due.size();
    endfunction

    // Newest sampled group seen at least age_low and at most age_high edges ago
    function bit pick(longint n, int age_low, int age_high, output nlc_sample_t sample);
      for (int i = recent.size() - 1; i >= 0; i--) begin
        if (n - recent[i].seen < age_low) continue;
        if (n - recent[i].seen > age_high) return 0;
        sample = recent[i];
        return 1;
      end
      return 0;
    endfunction

  endclass

endpackage
