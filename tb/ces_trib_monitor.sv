`timescale 1ns/1ps

// Monitor and NCO checker of one tributary
module ces_trib_monitor (
  input wire [3:0] index,
  input wire tdm_ref,
  input wire trib_clk,
  input wire trib_data,
  input wire trib_frame
);

  real tdm_half;
  initial tdm_half = 7.629;

  integer errors;
  integer words_seen;
  integer data_words_seen;
  integer frames_seen;
  integer fbits_seen;
  integer edges;
  initial begin
    errors = 0;
    words_seen = 0;
    data_words_seen = 0;
    frames_seen = 0;
    fbits_seen = 0;
    edges = 0;
  end

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR t=%0.1f tributary %0d: %s", $realtime, index, text);
  endtask

  // ------------------------------------------------------------------
  // Restart notices from the bench (enable, type change, resets)
  // ------------------------------------------------------------------

  real restart_t;
  reg  type_t1;
  reg  enabled;
  reg  held;          // tdm domain in reset
  real held_t;
  initial begin
    restart_t = -1.0e9;
    type_t1 = 0;
    enabled = 0;
    held = 1;
    held_t = 0.0;
  end

  reg [31:0] config_seen;
  reg core_was_reset;
  real core_release_t;
  reg await_core_config;
  initial begin
    config_seen = 0;
    core_was_reset = 0;
    core_release_t = -1.0;
    await_core_config = 0;
  end

  // After a core reset the configuration may reach the tributary before
  // the bench's notice, so an F bit of 1 seen just before it starts the count.
  real last_f1_t;
  real last_pulse_t;
  real pulse_due;
  integer trace_index;
  reg trace;
  initial begin
    last_f1_t = -1.0e9;
    last_pulse_t = -1.0e9;
    pulse_due = 0.0;
    trace_index = -1;
    void'($value$plusargs("trace_trib=%d", trace_index));
  end
  always @(index) trace = (index == trace_index);

  task automatic restart(input bit t1, input bit en);
    restart_t = $realtime;
    type_t1 = t1;
    enabled = en;
    aligned = 0;
    prev_complete = 0;
    last_pulse_bit = -1;
    // the first word after an enable is flagged, so a pulse comes within a word
    pulse_due = (en && last_pulse_t < $realtime - 10000.0)
                ? $realtime + ces_tb.model.restart_ns + (t1 ? 21500.0 : 16500.0) + 2000.0 : 0.0;
    if (trace)
      $display("trace t=%0.1f tributary %0d restart type %0d enable %0d, pulse due %0.1f", $realtime, index, t1, en, pulse_due);
    if ($realtime < ces_tb.core_free_until && last_f1_t > $realtime - 20000.0) begin
      fcount = 1;
      fcount_valid = 1;
    end else begin
      fcount = 0;
      fcount_valid = 0;
    end
  endtask

  // After a tdm_ref reset the first word is usually in mid-frame and has no
  // pulse. A payload word {circuit, 4'h5, ...} has its first 0 at a known
  // place, which gives the word boundary.
  reg content_align;
  reg restarted_from_idle;
  real recent_t [0:7];
  initial begin
    content_align = 0;
    restarted_from_idle = 0;
  end

  function automatic integer leading_ones();
    reg [7:0] head;
    integer n;
    head = {index, 4'h5};
    n = 0;
    while (n < 8 && head[7 - n])
      n = n + 1;
    return n;
  endfunction

  task automatic hold(input bit asserted);
    pulse_due = 0.0;
    held = asserted;
    held_t = $realtime;
    content_align = !asserted;
    aligned = 0;
    prev_complete = 0;
    fcount = 0;
    fcount_valid = 0;
    last_pulse_bit = -1;
    if (!asserted)
      restart_t = $realtime;
  endtask

  // ------------------------------------------------------------------
  // Bit stream
  // ------------------------------------------------------------------

  reg prev_clk;
  reg prev_data;
  reg prev_frame;
  reg aligned;
  integer pos;
  reg [31:0] shift;
  reg word_flag;
  real word_load_t;
  real prev_load_t;
  reg prev_complete;
  reg fbit_pending;
  reg fbit_value;
  real fbit_t;
  integer fcount;
  reg fcount_valid;
  real last_fall_t;
  real bit_ns;
  real last_load_t;
  real last_flag_load_t;
  real word_ns;
  longint bit_index;
  longint last_pulse_bit;

  // D4 F-bit pattern, first frame after enable first
  localparam [11:0] D4 = 12'b1000_1101_1100;

  initial begin
    prev_clk = 0;
    prev_data = 0;
    prev_frame = 0;
    aligned = 0;
    pos = 0;
    shift = 0;
    word_flag = 0;
    prev_complete = 0;
    fbit_pending = 0;
    fcount = 0;
    fcount_valid = 0;
    last_fall_t = 0.0;
    bit_ns = 488.28;
    last_load_t = -1.0e9;
    last_flag_load_t = -1.0e9;
    word_ns = 15625.0;
    prev_load_t = -1.0;
    bit_index = 0;
    last_pulse_bit = -1;
  end

  // consecutive frame pulses are exactly one frame apart
  task automatic pulse_spacing(input real t);
    longint spacing;
    if (last_pulse_bit >= 0 && settled(t) && t > ces_tb.core_free_until) begin
      spacing = bit_index - last_pulse_bit;
      if (spacing % (type_t1 ? 193 : 256) != 0)
        fail($sformatf("frame pulses %0d bits apart", spacing));
    end
    last_pulse_bit = bit_index;
  endtask

  function automatic bit settled(input real t);
    return t > restart_t + ces_tb.model.restart_ns + 500.0;
  endfunction

  task automatic word_done();
    words_seen = words_seen + 1;
    if (shift != 32'hFFFF_FFFF)
      data_words_seen = data_words_seen + 1;
    if (word_flag)
      frames_seen = frames_seen + 1;
    // words sent while the core is in reset belong to no epoch
    if (ces_tb.core_rst_n && !core_was_reset && word_load_t > core_release_t)
      ces_tb.model.trib_word(index, shift, word_flag, word_load_t,
                             prev_complete ? prev_load_t : word_load_t - 32.0 * bit_ns,
                             prev_complete);
    if (prev_complete && word_load_t - prev_load_t < 40000.0)
      word_ns = word_load_t - prev_load_t;
    prev_load_t = word_load_t;
    prev_complete = 1;
  endtask

  task automatic new_bit(input bit d, input bit f, input real t);
    if (last_fall_t > 0.0 && t - last_fall_t < 2000.0)
      bit_ns = t - last_fall_t;
    last_fall_t = t;

    bit_index = bit_index + 1;
    recent_t[bit_index % 8] = t;
    if (f) begin
      pulse_spacing(t);
      content_align = 0;
      pulse_due = 0.0;
      last_pulse_t = t;
    end

    if (type_t1 && f) begin
      // F bit ahead of a frame-start word
      if (aligned && pos != 0)
        fail($sformatf("F bit after %0d bits of a word", pos));
      fbits_seen = fbits_seen + 1;
      if (trace)
        $display("trace t=%0.1f tributary %0d F bit %0d (count %0d valid %0d restart %0.1f free %0.1f idle-start %0d)",
                 t, index, d, fcount, fcount_valid, restart_t, ces_tb.core_free_until, restarted_from_idle);
      if (d)
        last_f1_t = t;
      if (restarted_from_idle && !fcount_valid) begin
        if (d != 1'b1)
          fail("first F bit after the tributary started is not 1");
        fcount = 1;
        fcount_valid = 1;
        restarted_from_idle = 0;
      end else if (t < ces_tb.core_free_until) begin
        // core in reset: unchecked
      end else if (!settled(t)) begin
        // the first frame after a restart starts the D4 count
        if (d) begin
          fcount = 1;
          fcount_valid = 1;
        end
      end else if (!fcount_valid) begin
        if (d != 1'b1)
          fail("first F bit after the enable is not 1");
        fcount = 1;
        fcount_valid = 1;
      end else begin
        if (d != D4[11 - (fcount % 12)])
          fail($sformatf("F bit %0d of the D4 pattern is %0d", fcount % 12, d));
        fcount = fcount + 1;
      end
      fbit_pending = 1;
      fbit_value = d;
      fbit_t = t;
      if (!aligned)
        prev_complete = 0;
      aligned = 1;
      pos = 0;
      return;
    end

    if (!type_t1 && f) begin
      if (aligned && pos != 0)
        fail($sformatf("frame pulse after %0d bits of a word", pos));
      if (!aligned)
        prev_complete = 0;
      aligned = 1;
      pos = 0;
    end

    if (!aligned && content_align && !d && bit_index > leading_ones()) begin
      aligned = 1;
      content_align = 0;
      prev_complete = 0;
      pos = leading_ones();
      shift = 32'hFFFF_FFFF;
      word_flag = 0;
      fbit_pending = 0;
      word_load_t = recent_t[(bit_index - leading_ones()) % 8];
      last_load_t = word_load_t;
      ces_tb.note_load(index, word_load_t, 0);
    end

    if (!aligned)
      return;

    if (pos == 0) begin
      if (type_t1) begin
        word_flag = fbit_pending;
        word_load_t = fbit_pending ? fbit_t : t;
        fbit_pending = 0;
      end else begin
        word_flag = f;
        word_load_t = t;
      end
      last_load_t = word_load_t;
      if (word_flag)
        last_flag_load_t = word_load_t;
      ces_tb.note_load(index, word_load_t, word_flag);
      shift = 0;
    end
    shift = {shift[30:0], d};
    pos = pos + 1;
    if (pos == 32) begin
      pos = 0;
      word_done();
    end
  endtask

  // An enabled tributary marks every frame, with data and in AIS alike.
  // The first frame after a restart or a reset may be partial, so the limit
  // of one and a half frames at the slowest clock, plus a word, runs from
  // the later of the last pulse and the restart.
  localparam real FRAME_LIMIT_NS = 1.5 * 126000.0 + 21000.0;
  real pulse_watch_t;
  initial pulse_watch_t = -1.0e9;

  task automatic pulse_watch(input real t);
    real from;
    from = (last_pulse_t > pulse_watch_t) ? last_pulse_t : pulse_watch_t;
    if (restart_t + ces_tb.model.restart_ns > from)
      from = restart_t + ces_tb.model.restart_ns;
    if (held_t > from)
      from = held_t;
    if (ces_tb.core_free_until > from)
      from = ces_tb.core_free_until;
    if (enabled && !held && ces_tb.core_rst_n && t - from > FRAME_LIMIT_NS) begin
      fail($sformatf("no frame pulse for %0.1f us while enabled (%s)", (t - from) / 1000.0, type_t1 ? "T1" : "E1"));
      pulse_watch_t = t;
    end
  endtask

  // ------------------------------------------------------------------
  // Phases of trib_clk
  // ------------------------------------------------------------------

  // The functional constraints give trib_data and trib_frame 15 tdm_ref
  // cycles before each rising trib_clk for setup and 15 after it for hold.
  // That holds only while every low and every high phase of trib_clk lasts
  // at least 15 cycles and the data change only in the cycle in which
  // trib_clk falls. A disable or a reset may end a high phase early, and
  // then every output goes low.
  localparam integer MIN_PHASE = 15;
  longint phase_start;
  integer phases_at_minimum;
  initial begin
    phase_start = -1;
    phases_at_minimum = 0;
  end

  function automatic bit stopping(input real t);
    return held || t < held_t + 100.0 || !enabled || !settled(t) || t < ces_tb.core_free_until;
  endfunction

  task automatic phase_end(input bit high, input bit idle, input real t);
    integer length;
    length = 32'(ring_write - phase_start);
    if (phase_start >= 0) begin
      if (length < MIN_PHASE && high && idle && stopping(t))
        ces_tb.note_phase(high, length, 1);
      else begin
        if (length < MIN_PHASE)
          fail($sformatf("trib_clk %s for %0d tdm_ref cycles, fewer than %0d", high ? "high" : "low", length,
                         MIN_PHASE));
        if (length == MIN_PHASE)
          phases_at_minimum = phases_at_minimum + 1;
        ces_tb.note_phase(high, length, 0);
      end
    end
    phase_start = ring_write;
  endtask

  // ------------------------------------------------------------------
  // Sampling, half a tdm_ref cycle after the outputs change
  // ------------------------------------------------------------------

  localparam integer RING = 16384;
  reg  ring_bit [0:RING-1];
  real ring_t [0:RING-1];
  longint ring_write;
  longint ring_read;
  initial begin
    ring_write = 0;
    ring_read = 0;
  end

  // a tributary that has been low for a while has stopped, and starts
  // again as after an enable
  integer idle_cycles;
  integer idle_samples;
  initial begin
    idle_cycles = 0;
    idle_samples = 0;
  end

  // Outputs from before the first reset come from a random start state
  reg reset_seen;
  initial reset_seen = 0;

  always @(negedge tdm_ref) begin : sample
    real t;
    reg fall;
    reg idle;
    reg [31:0] cfg;
    reg checking;
    t = $realtime - tdm_half;
    checking = reset_seen;
    if (!ces_tb.tdm_rst_n && !ces_tb.core_rst_n)
      reset_seen = 1;
    if (!trib_clk && !trib_data && !trib_frame) begin
      idle_cycles = idle_cycles + 1;
      idle_samples = idle_samples + 1;
    end else begin
      if (idle_cycles > 100) begin
        aligned = 0;
        prev_complete = 0;
        fcount = 0;
        fcount_valid = 0;
        last_pulse_bit = -1;
        restarted_from_idle = 1;
      end
      idle_cycles = 0;
    end
    // During a core reset the tributaries run on. After its release they
    // stop and start again from the configuration that the hclk side keeps,
    // which may come before the bench sees gem_ready.
    if (!ces_tb.core_rst_n)
      core_was_reset = 1;
    else if (core_was_reset) begin
      core_was_reset = 0;
      core_release_t = t;
      cfg = ces_tb.model.r_circuit[index];
      restart(cfg[1], cfg[0]);
      restarted_from_idle = cfg[0];
      pulse_due = cfg[0] ? t + 6200.0 + ces_tb.model.restart_ns + (cfg[1] ? 21500.0 : 16500.0) + 6000.0 : 0.0;
      config_seen = cfg;
      await_core_config = 1;
    end else begin
      cfg = ces_tb.model.k_circuit[index];
      if (await_core_config) begin
        if (cfg == config_seen)
          await_core_config = 0;
      end else if (cfg != config_seen) begin
        if (cfg[0] || config_seen[0])
          restart(cfg[1], cfg[0]);
        config_seen = cfg;
      end
    end
    if (ces_tb.tdm_rst_n == held)
      hold(!ces_tb.tdm_rst_n);
    if (pulse_due > 0.0 && t > pulse_due) begin
      if (!held)
        fail("no frame pulse within a word of the enable");
      pulse_due = 0.0;
    end
    if (ring_write % 16 == 0)
      pulse_watch(t);
    fall = prev_clk && !trib_clk;
    if (!checking) begin
      phase_start = -1;
    end else if (trib_clk === 1'bx || trib_data === 1'bx || trib_frame === 1'bx) begin
      if (!held)
        fail("unknown tributary output");
      phase_start = -1;
    end else begin
      idle = !trib_clk && !trib_data && !trib_frame;
      if (!fall && (trib_data != prev_data || trib_frame != prev_frame) && !(idle && stopping(t)))
        fail("data or frame changed without a falling trib_clk");
      if (trib_clk != prev_clk)
        phase_end(prev_clk, idle, t);
      if ((held && t > held_t + 100.0) || (!enabled && settled(t) && t > ces_tb.core_free_until))
        if (trib_clk || trib_data || trib_frame)
          fail("outputs not low while disabled or in reset");
    end
    if (fall) begin
      edges = edges + 1;
      new_bit(trib_data, trib_frame, t);
    end
    ring_bit[ring_write % RING] = trib_clk;
    ring_t[ring_write % RING] = t;
    ring_write = ring_write + 1;
    if (ring_write - ring_read > RING)
      ring_read = ring_write - RING;
    prev_clk = trib_clk;
    prev_data = trib_data;
    prev_frame = trib_frame;
  end

  // ------------------------------------------------------------------
  // Lagged NCO checker
  // ------------------------------------------------------------------

  // candidate accumulator values [lo, lo + width), modulo 2^32
  longint acc_lo;
  longint acc_width;
  reg     acquired;
  reg     nco_active;
  real    settle_until;
  longint word;
  longint tolerance;
  longint change_low;
  longint change_high;
  real    change_until;
  integer change_index;
  integer nco_errors_reported;
  longint nco_checked;

  localparam longint TWO32 = 64'h1_0000_0000;
  localparam longint HALF = 64'h8000_0000;

  initial begin
    acquired = 0;
    nco_active = 0;
    settle_until = 0.0;
    word = 0;
    tolerance = 0;
    change_low = 0;
    change_high = 0;
    change_until = -1.0e9;
    change_index = 0;
    nco_errors_reported = 0;
    nco_checked = 0;
  end

  task automatic apply_change(input integer slot);
    integer kind;
    longint new_word;
    longint delta;
    longint cycles;
    longint spread;
    kind = ces_tb.model.nco_kind[slot];
    new_word = ces_tb.model.nco_word[slot];
    if (trace)
      $display("trace nco tributary %0d change kind %0d word %h window %0.1f..%0.1f", index, kind, new_word,
               ces_tb.model.nco_lo[slot], ces_tb.model.nco_hi[slot]);
    if (kind == 3) begin
      // core in reset: the tributary runs on, unchecked
      acquired = 0;
      nco_active = 0;
      settle_until = 1.0e30;
      change_until = -1.0e9;
    end else if (kind == 2) begin
      acquired = 0;
      change_until = -1.0e9;
      word = new_word;
      nco_active = (new_word != 0);
      settle_until = ces_tb.model.nco_hi[slot];
      tolerance = 0;
    end else begin
      delta = word - new_word;
      cycles = longint'((ces_tb.model.nco_hi[slot] - ces_tb.model.nco_lo[slot]) / 15.258) + 2;
      spread = delta * cycles;
      if (spread < 0)
        spread = -spread;
      if (spread > 64'h2000_0000) begin
        acquired = 0;
        settle_until = ces_tb.model.nco_hi[slot];
      end
      // Until the new word is certain to have arrived, each cycle may add
      // the old or the new one, so the candidates widen by their difference
      // in every cycle of the window.
      if (change_until < ces_tb.model.nco_lo[slot]) begin
        change_low = word;
        change_high = word;
      end
      if (ces_tb.model.nco_hi[slot] > change_until)
        change_until = ces_tb.model.nco_hi[slot];
      if (new_word < change_low)
        change_low = new_word;
      if (new_word > change_high)
        change_high = new_word;
      word = new_word;
      tolerance = ces_tb.model.nco_tol[slot];
    end
  endtask

  task automatic constrain(input bit b);
    longint start;
    longint rel;
    start = b ? HALF : 0;
    // distance from the half's start to lo
    rel = (acc_lo - start) & (TWO32 - 1);
    if (rel < HALF) begin
      // lo inside the half
      if (acc_width > HALF - rel)
        acc_width = HALF - rel;
    end else begin
      rel = (start - acc_lo) & (TWO32 - 1);
      if (rel < acc_width) begin
        acc_lo = start;
        acc_width = acc_width - rel;
        if (acc_width > HALF)
          acc_width = HALF;
      end else
        acc_width = 0;
    end
  endtask

  task automatic nco_step(input bit b, input real t);
    integer n;
    integer slot;
    n = ces_tb.model.nco_count[index];
    while (change_index < n) begin
      slot = index * ces_tb.model.HIST_DEPTH + (change_index % ces_tb.model.HIST_DEPTH);
      if (ces_tb.model.nco_lo[slot] > t)
        break;
      apply_change(slot);
      change_index = change_index + 1;
    end
    if (t < settle_until || held || t < held_t + 2000.0 || t < ces_tb.core_free_until)
      return;
    if (!nco_active) begin
      if (b)
        fail("trib_clk toggles on a disabled tributary");
      return;
    end
    if (!acquired) begin
      acc_lo = b ? HALF : 0;
      acc_width = HALF;
      acquired = 1;
      return;
    end
    if (t < change_until) begin
      acc_lo = (acc_lo + change_low - tolerance) & (TWO32 - 1);
      acc_width = acc_width + (change_high - change_low) + 2 * tolerance;
    end else begin
      acc_lo = (acc_lo + word - tolerance) & (TWO32 - 1);
      acc_width = acc_width + 2 * tolerance;
    end
    constrain(b);
    nco_checked = nco_checked + 1;
    if (acc_width <= 0) begin
      nco_errors_reported = nco_errors_reported + 1;
      fail($sformatf("trib_clk does not follow the frequency word %h", word));
      acquired = 0;
    end
  endtask

  task automatic nco_advance(input real horizon);
    while (ring_read < ring_write && ring_t[ring_read % RING] < horizon) begin
      nco_step(ring_bit[ring_read % RING], ring_t[ring_read % RING]);
      ring_read = ring_read + 1;
    end
  endtask

endmodule
