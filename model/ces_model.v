`timescale 1ns/1ps

// Reference model of ces_top at transaction level, used by the testbench as
// its scoreboard. It takes the GEM words, AHB writes, PON inputs, resets and
// the words seen on each tributary, and predicts buffers, samples, loop
// arithmetic, frequency words, counters and registers.
module ces_model;

  // Playout reads are seen only later, as words leave the serializers, so
  // everything that depends on a fill is worked out lag_ns behind simulation
  // time. A read lies in a window after the load of the word before it, and
  // an event inside such a window widens the tolerances.

  localparam integer CIRCUITS = 16;
  localparam integer EVENT_DEPTH = 4096;
  localparam integer READ_DEPTH = 256;
  localparam integer HIST_DEPTH = 2048;
  localparam integer STREAM_DEPTH = 65536;

  // history kinds
  localparam integer H_FREQ = 0;
  localparam integer H_LOCK = 1;
  localparam integer H_AIS = 2;
  localparam integer H_FILL = 3;
  localparam integer H_COUNT = 4;
  localparam integer H_SAT = 12;
  localparam integer H_UNMATCHED = 13;
  localparam integer H_KINDS = 14;

  // event kinds
  localparam integer EV_CTRL = 1;
  localparam integer EV_COMMIT = 2;
  localparam integer EV_CFG = 3;
  localparam integer EV_CORE_RESET = 4;
  localparam integer EV_TDM_RESET = 5;
  localparam integer EV_TDM_RELEASE = 6;

  // jitter-buffer states
  localparam integer S_DISABLED = 0;
  localparam integer S_FILLING = 1;
  localparam integer S_PLAYING = 2;

  // timing assumptions, ns
  real core_period;
  real lag_ns;
  real pipe_ns;
  real read_early_ns;
  real read_late_ns;
  real engine_ns;
  real cfg_ns;
  real restart_ns;

  // run-time loop bounds keep Verilator from unrolling the loops
  integer circuit_count = CIRCUITS;
  integer counter_count = 8;
  integer irq_bits = 21;

  integer errors;
  integer error_limit;
  integer ambiguous_controls;
  integer resolved_reads;
  integer samples_made [0:CIRCUITS-1];
  integer decimations [0:CIRCUITS-1];
  integer saturations_seen;
  integer pending_drops_seen;

  initial begin
    core_period = 12.0;
    lag_ns = 46000.0;
    pipe_ns = 150.0;
    read_early_ns = 80.0;
    read_late_ns = 900.0;
    engine_ns = 3000.0;
    cfg_ns = 2000.0;
    restart_ns = 2500.0;
    errors = 0;
    error_limit = 30;
    ambiguous_controls = 0;
    resolved_reads = 0;
    saturations_seen = 0;
    pending_drops_seen = 0;
  end

  task fail;
    input [8*160-1:0] text;
    begin
      errors = errors + 1;
      if (errors <= error_limit)
        $display("ERROR t=%0.1f model: %0s", $realtime, text);
    end
  endtask

  // ------------------------------------------------------------------
  // AHB-side registers
  // ------------------------------------------------------------------

  reg [31:0] r_teqd;
  reg [29:0] r_tod_sfc;
  reg [31:0] r_tod_ns;
  reg        r_tod_arm;
  reg [31:0] r_gain_adapt;
  reg [31:0] r_gain_diff;
  reg [31:0] r_lock_thresh;
  reg [31:0] r_circuit [0:CIRCUITS-1];
  reg [20:0] r_irq_enable;

  // sticky interrupt bits: recent events and clears per bit
  localparam integer IRQ_HIST = 256;
  real irq_event_lo [0:21*IRQ_HIST-1];
  real irq_event_hi [0:21*IRQ_HIST-1];
  integer irq_event_count [0:20];
  real irq_clear_list [0:21*IRQ_HIST-1];
  integer irq_clear_count [0:20];
  real ahb_reset_list [0:15];
  real ahb_release_list [0:15];
  integer ahb_reset_count;
  real core_reset_t;
  reg  core_in_reset;
  reg  core_is_ready;
  reg  tdm_in_reset;

  // core copy of the circuit configuration, real time (parser side)
  reg [31:0] k_circuit [0:CIRCUITS-1];
  real       rt_restart_t [0:CIRCUITS-1];

  // configuration snapshots for gains and lock thresholds
  localparam integer SNAP_DEPTH = 1024;
  real snap_t [0:SNAP_DEPTH-1];
  reg [31:0] snap_gain_adapt [0:SNAP_DEPTH-1];
  reg [31:0] snap_gain_diff [0:SNAP_DEPTH-1];
  reg [31:0] snap_lock [0:SNAP_DEPTH-1];
  integer snap_count;

  integer i0;
  integer c0;
  initial begin
    r_teqd = 0;
    r_tod_sfc = 0;
    r_tod_ns = 0;
    r_tod_arm = 0;
    r_gain_adapt = 0;
    r_gain_diff = 0;
    r_lock_thresh = 0;
    r_irq_enable = 0;
    for (c0 = 0; c0 < circuit_count; c0 = c0 + 1) begin
      r_circuit[c0] = 0;
      k_circuit[c0] = 0;
      rt_restart_t[c0] = 0.0;
    end
    for (i0 = 0; i0 < irq_bits; i0 = i0 + 1) begin
      irq_event_count[i0] = 0;
      irq_clear_count[i0] = 0;
    end
    snap_count = 1;
    snap_t[0] = 0.0;
    snap_gain_adapt[0] = 0;
    snap_gain_diff[0] = 0;
    snap_lock[0] = 0;
    ahb_reset_count = 0;
    core_reset_t = 0.0;
    core_in_reset = 1;
    core_is_ready = 0;
    tdm_in_reset = 1;
  end

  task take_snapshot;
    input real t;
    begin
      if (snap_count < SNAP_DEPTH) begin
        snap_t[snap_count] = t;
        snap_gain_adapt[snap_count] = r_gain_adapt;
        snap_gain_diff[snap_count] = r_gain_diff;
        snap_lock[snap_count] = r_lock_thresh;
        snap_count = snap_count + 1;
      end else
        fail("configuration snapshot table full");
    end
  endtask

  function integer snapshot_at;
    input real t;
    integer s;
    begin
      snapshot_at = 0;
      for (s = 0; s < snap_count; s = s + 1)
        if (snap_t[s] <= t)
          snapshot_at = s;
    end
  endfunction

  function [31:0] nominal_word;
    input type_t1;
    begin
      nominal_word = type_t1 ? 32'd101187584 : 32'h0800_0000;
    end
  endfunction

  function integer frame_words;
    input type_t1;
    begin
      frame_words = type_t1 ? 6 : 8;
    end
  endfunction

  function integer centre_words;
    input type_t1;
    begin
      centre_words = type_t1 ? 60 : 64;
    end
  endfunction

  // ------------------------------------------------------------------
  // Histories of observable values, for reads that race with updates
  // ------------------------------------------------------------------

  real    h_lo [0:H_KINDS*CIRCUITS*HIST_DEPTH-1];
  real    h_hi [0:H_KINDS*CIRCUITS*HIST_DEPTH-1];
  reg [63:0] h_val [0:H_KINDS*CIRCUITS*HIST_DEPTH-1];
  integer h_tol [0:H_KINDS*CIRCUITS*HIST_DEPTH-1];
  integer h_count [0:H_KINDS*CIRCUITS-1];

  initial begin
    for (i0 = 0; i0 < H_KINDS*CIRCUITS; i0 = i0 + 1)
      h_count[i0] = 0;
  end

  task hist_add;
    input integer kind;
    input integer c;
    input real lo;
    input real hi;
    input [63:0] value;
    input integer tol;
    integer slot;
    integer n;
    begin
      slot = kind*CIRCUITS + c;
      n = h_count[slot];
      h_lo[slot*HIST_DEPTH + (n % HIST_DEPTH)] = lo;
      h_hi[slot*HIST_DEPTH + (n % HIST_DEPTH)] = hi;
      h_val[slot*HIST_DEPTH + (n % HIST_DEPTH)] = value;
      h_tol[slot*HIST_DEPTH + (n % HIST_DEPTH)] = tol;
      h_count[slot] = n + 1;
    end
  endtask

  function [63:0] hist_last;
    input integer kind;
    input integer c;
    integer slot;
    integer n;
    begin
      slot = kind*CIRCUITS + c;
      n = h_count[slot];
      if (n == 0)
        hist_last = 0;
      else
        hist_last = h_val[slot*HIST_DEPTH + ((n - 1) % HIST_DEPTH)];
    end
  endfunction

  // A value read at some instant in [t_req, t_resp] must equal an entry
  // that could be the current one then, within its tolerance.
  function hist_match;
    input integer kind;
    input integer c;
    input [63:0] value;
    input integer width;
    input real t_req;
    input real t_resp;
    integer slot;
    integer n;
    integer i;
    integer first;
    reg [63:0] mask;
    reg [63:0] delta;
    reg signed [63:0] sdelta;
    reg hit;
    real next_hi;
    begin
      slot = kind*CIRCUITS + c;
      n = h_count[slot];
      mask = (width >= 64) ? {64{1'b1}} : ((64'd1 << width) - 1);
      hit = 0;
      first = (n > HIST_DEPTH) ? n - HIST_DEPTH : 0;
      for (i = n - 1; i >= first && !hit; i = i - 1) begin
        if (i == n - 1)
          next_hi = 1.0e30;
        else
          next_hi = h_hi[slot*HIST_DEPTH + ((i + 1) % HIST_DEPTH)];
        if (h_lo[slot*HIST_DEPTH + (i % HIST_DEPTH)] <= t_resp && next_hi >= t_req) begin
          delta = (value - h_val[slot*HIST_DEPTH + (i % HIST_DEPTH)]) & mask;
          if (width < 64 && delta[width-1])
            sdelta = -$signed((~delta + 1) & mask);
          else
            sdelta = $signed(delta);
          if (sdelta < 0)
            sdelta = -sdelta;
          if (sdelta <= h_tol[slot*HIST_DEPTH + (i % HIST_DEPTH)])
            hit = 1;
        end
      end
      if (n == 0 && value == 0)
        hit = 1;
      hist_match = hit;
    end
  endfunction

  function [63:0] hist_expected;
    input integer kind;
    input integer c;
    input real t;
    integer slot;
    integer n;
    integer i;
    integer first;
    reg done;
    begin
      slot = kind*CIRCUITS + c;
      n = h_count[slot];
      first = (n > HIST_DEPTH) ? n - HIST_DEPTH : 0;
      hist_expected = 0;
      done = 0;
      for (i = n - 1; i >= first && !done; i = i - 1)
        if (h_lo[slot*HIST_DEPTH + (i % HIST_DEPTH)] <= t) begin
          hist_expected = h_val[slot*HIST_DEPTH + (i % HIST_DEPTH)];
          done = 1;
        end
    end
  endfunction

  // Counters, sticky interrupt events
  reg [31:0] count_value [0:CIRCUITS*8-1];
  reg [15:0] sat_count;
  reg [15:0] unmatched_count;

  initial begin
    for (i0 = 0; i0 < CIRCUITS*8; i0 = i0 + 1)
      count_value[i0] = 0;
    sat_count = 0;
    unmatched_count = 0;
  end

  task count_add;
    input integer c;
    input integer k;
    input [31:0] amount;
    input real t;
    input integer tol;
    begin
      count_value[c*8 + k] = count_value[c*8 + k] + amount;
      hist_add(H_COUNT + k, c, t, t + pipe_ns, {32'd0, count_value[c*8 + k]}, tol);
    end
  endtask

  task irq_event;
    input integer bit_index;
    input real t;
    integer slot;
    begin
      slot = bit_index*IRQ_HIST + (irq_event_count[bit_index] % IRQ_HIST);
      irq_event_lo[slot] = t;
      irq_event_hi[slot] = t + pipe_ns + 400.0;
      irq_event_count[bit_index] = irq_event_count[bit_index] + 1;
    end
  endtask

  task irq_clear;
    input integer bit_index;
    input real t;
    begin
      irq_clear_list[bit_index*IRQ_HIST + (irq_clear_count[bit_index] % IRQ_HIST)] = t;
      irq_clear_count[bit_index] = irq_clear_count[bit_index] + 1;
    end
  endtask

  // ------------------------------------------------------------------
  // Time base of the core
  // ------------------------------------------------------------------

  real    core_edge_ref;       // a rising core_clk edge
  real    core_start_t;        // release of the core reset
  reg [31:0] comp_core;
  reg [31:0] eqd_reg;
  reg [31:0] eqd_pending;
  reg        eqd_pending_valid;
  reg        tod_armed_core;
  real       tod_arm_t;

  // piecewise T: segments of T = base + 12 * (cycle - start)
  integer seg_count;
  integer seg_start [0:63];
  reg [31:0] seg_base [0:63];

  initial begin
    core_edge_ref = 0.0;
    core_start_t = 0.0;
    comp_core = 0;
    eqd_reg = 0;
    eqd_pending = 0;
    eqd_pending_valid = 0;
    tod_armed_core = 0;
    tod_arm_t = 0.0;
    seg_count = 0;
  end

  function integer cycle_at;
    input real t;
    begin
      cycle_at = $rtoi((t - core_edge_ref) / core_period + 0.5);
    end
  endfunction

  function [31:0] s_at;
    input real t;
    begin
      s_at = 12 * (cycle_at(t) - cycle_at(core_start_t));
    end
  endfunction

  function [31:0] t_at_cycle;
    input integer cycle;
    integer s;
    begin
      t_at_cycle = 0;
      for (s = 0; s < seg_count; s = s + 1)
        if (seg_start[s] <= cycle)
          t_at_cycle = seg_base[s] + 12 * (cycle - seg_start[s]);
    end
  endfunction

  task seg_add;
    input integer cycle;
    input [31:0] base;
    integer s;
    begin
      if (seg_count == 64) begin
        for (s = 0; s < seg_count - 1; s = s + 1) begin
          seg_start[s] = seg_start[s+1];
          seg_base[s] = seg_base[s+1];
        end
        seg_count = 63;
      end
      seg_start[seg_count] = cycle;
      seg_base[seg_count] = base;
      seg_count = seg_count + 1;
    end
  endtask

  // The sampled instant of a TOD_NOW read is uncertain by a few cycles of
  // synchronizer and pipeline, on top of the request window.
  function tod_now_match;
    input [31:0] value;
    input real t_req;
    input real t_resp;
    integer s;
    integer lo_cycle;
    integer hi_cycle;
    integer end_cycle;
    reg [31:0] offset;
    integer m;
    reg hit;
    begin
      hit = 0;
      lo_cycle = cycle_at(t_req) - 6;
      hi_cycle = cycle_at(t_resp) + 6;
      for (s = 0; s < seg_count; s = s + 1) begin
        end_cycle = (s + 1 < seg_count) ? seg_start[s+1] + 6 : hi_cycle;
        offset = value - seg_base[s];
        if (offset % 12 == 0) begin
          m = offset / 12;
          if (m >= 0 && seg_start[s] + m >= lo_cycle && seg_start[s] + m <= hi_cycle
              && seg_start[s] + m <= end_cycle && seg_start[s] - 6 <= hi_cycle)
            hit = 1;
        end
        if (offset[31] && (-$signed(offset)) <= 72 && (-$signed(offset)) % 12 == 0
            && seg_start[s] >= lo_cycle && seg_start[s] <= hi_cycle + 6)
          hit = 1;
      end
      tod_now_match = hit;
    end
  endfunction

  task pon_frame_sync;
    input [29:0] sfc;
    integer cycle;
    reg [31:0] comp_new;
    reg [31:0] t_now;
    begin
      if (!core_in_reset) begin
        cycle = cycle_at($realtime);
        comp_new = $signed(r_teqd - eqd_reg) >>> 1;
        t_now = t_at_cycle(cycle);
        if (tod_armed_core && sfc == r_tod_sfc && $realtime > tod_arm_t + cfg_ns) begin
          seg_add(cycle + 1, r_tod_ns + comp_new);
          tod_armed_core = 0;
          r_tod_arm = 0;
          irq_event(20, $realtime);
        end else if (comp_new != comp_core)
          seg_add(cycle + 1, t_now + 12 + (comp_new - comp_core));
        comp_core = comp_new;
      end
      if (eqd_pending_valid) begin
        eqd_reg = eqd_pending;
        eqd_pending_valid = 0;
      end
    end
  endtask

  // a load in the cycle of a frame sync counts for the next one
  task pon_eqd_load;
    input [31:0] eqd;
    input frame_sync_same_cycle;
    begin
      if (frame_sync_same_cycle) begin
        eqd_pending = eqd;
        eqd_pending_valid = 1;
      end else
        eqd_reg = eqd;
    end
  endtask

  // ------------------------------------------------------------------
  // Payload streams and per-circuit event queues
  // ------------------------------------------------------------------

  reg [31:0] stream [0:CIRCUITS*STREAM_DEPTH-1];

  integer ev_head [0:CIRCUITS-1];
  integer ev_tail [0:CIRCUITS-1];
  integer ev_kind [0:CIRCUITS*EVENT_DEPTH-1];
  real    ev_t [0:CIRCUITS*EVENT_DEPTH-1];
  integer ev_a [0:CIRCUITS*EVENT_DEPTH-1];
  integer ev_b [0:CIRCUITS*EVENT_DEPTH-1];
  reg [31:0] ev_w [0:CIRCUITS*EVENT_DEPTH-1];

  integer rq_head [0:CIRCUITS-1];
  integer rq_tail [0:CIRCUITS-1];
  real    rq_lo [0:CIRCUITS*READ_DEPTH-1];
  real    rq_hi [0:CIRCUITS*READ_DEPTH-1];
  real    rq_load [0:CIRCUITS*READ_DEPTH-1];
  reg [31:0] rq_word [0:CIRCUITS*READ_DEPTH-1];
  reg     rq_frame [0:CIRCUITS*READ_DEPTH-1];

  initial begin
    for (c0 = 0; c0 < circuit_count; c0 = c0 + 1) begin
      ev_head[c0] = 0;
      ev_tail[c0] = 0;
      rq_head[c0] = 0;
      rq_tail[c0] = 0;
    end
  end

  task ev_push;
    input integer c;
    input integer kind;
    input real t;
    input integer a;
    input integer b;
    input [31:0] w;
    integer slot;
    begin
      if (ev_tail[c] - ev_head[c] >= EVENT_DEPTH)
        fail("event queue full");
      else begin
        slot = c*EVENT_DEPTH + (ev_tail[c] % EVENT_DEPTH);
        ev_kind[slot] = kind;
        ev_t[slot] = t;
        ev_a[slot] = a;
        ev_b[slot] = b;
        ev_w[slot] = w;
        ev_tail[c] = ev_tail[c] + 1;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // GEM ingress, in real time
  // ------------------------------------------------------------------

  reg        p_active;
  integer    p_circuit;
  integer    p_index;
  integer    p_length;
  integer    p_filler;
  reg        p_condemned;
  reg        p_started;
  reg [15:0] p_seq;
  reg        p_lbit;
  reg [31:0] p_ts;
  integer    p_diff;
  reg        seq_valid [0:CIRCUITS-1];
  reg [15:0] seq_expect [0:CIRCUITS-1];
  integer    ppos [0:CIRCUITS-1];
  integer    words_taken;
  integer    fragments_committed;

  initial begin
    p_active = 0;
    p_circuit = -1;
    p_index = 0;
    words_taken = 0;
    fragments_committed = 0;
    for (c0 = 0; c0 < circuit_count; c0 = c0 + 1) begin
      seq_valid[c0] = 0;
      seq_expect[c0] = 0;
      ppos[c0] = 0;
    end
  end

  task parser_condemn;
    input real t;
    begin
      if (!p_condemned) begin
        p_condemned = 1;
        count_add(p_circuit, 3, 1, t, 0);
      end
    end
  endtask

  task gem_word;
    input [31:0] data;
    input [11:0] port_id;
    input sof;
    input eof;
    input err;
    real t;
    integer c;
    integer f;
    integer cand;
    reg [15:0] diff;
    integer filler;
    integer room;
    begin
      t = $realtime;
      words_taken = words_taken + 1;
      if (sof) begin
        if (p_active && p_circuit >= 0)
          parser_condemn(t);
        p_active = 1;
        p_index = 0;
        p_condemned = 0;
        p_started = 0;
        p_circuit = -1;
        for (cand = circuit_count - 1; cand >= 0; cand = cand - 1)
          if (k_circuit[cand][0] && k_circuit[cand][27:16] == port_id)
            p_circuit = cand;
        if (p_circuit < 0) begin
          if (unmatched_count != 16'hFFFF)
            unmatched_count = unmatched_count + 1;
          hist_add(H_UNMATCHED, 0, t, t + pipe_ns, {48'd0, unmatched_count}, 0);
        end
      end

      if (p_active && p_circuit >= 0 && !p_condemned) begin
        c = p_circuit;
        f = frame_words(k_circuit[c][1]);
        if (err)
          parser_condemn(t);
        else if (p_index == 0) begin
          p_seq = data[31:16];
          p_lbit = data[15];
          p_length = data[9:0];
          p_diff = 0;
          p_filler = 0;
          if (p_length == 0 || p_length % f != 0 || p_length > 120)
            parser_condemn(t);
          else begin
            if (seq_valid[c]) begin
              diff = p_seq - seq_expect[c];
              if (diff[15])
                parser_condemn(t);
              else
                p_diff = diff;
            end
            if (!p_condemned) begin
              if (p_diff > 0) begin
                room = ((128 - p_length) / f) * f;
                filler = p_diff * p_length;
                if (filler > room)
                  filler = room;
                p_filler = filler;
              end
              for (cand = 0; cand < p_filler; cand = cand + 1)
                stream[c*STREAM_DEPTH + ((ppos[c] + cand) % STREAM_DEPTH)] = 32'hFFFF_FFFF;
              p_started = 1;
              ev_push(c, EV_CTRL, t, p_length, p_filler, 0);
            end
          end
        end else if (p_index == 1)
          p_ts = data;
        else if (p_index <= p_length + 1)
          stream[c*STREAM_DEPTH + ((ppos[c] + p_filler + p_index - 2) % STREAM_DEPTH)] =
            p_lbit ? 32'hFFFF_FFFF : data;

        if (!p_condemned) begin
          if (p_index <= p_length + 1 && eof && p_index != p_length + 1)
            parser_condemn(t);
          else if (p_index == p_length + 1 && !eof)
            parser_condemn(t);
          else if (p_index == p_length + 1 && eof) begin
            count_add(c, 0, 1, t, 0);
            count_add(c, 1, p_length, t, 0);
            if (p_diff > 0)
              count_add(c, 2, p_diff, t, 0);
            seq_valid[c] = 1;
            seq_expect[c] = p_seq + 1;
            ev_push(c, EV_COMMIT, t, p_length, p_filler, p_ts);
            ppos[c] = ppos[c] + p_filler + p_length;
            fragments_committed = fragments_committed + 1;
          end
        end
      end

      if (p_active)
        p_index = p_index + 1;
      if (eof)
        p_active = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // Configuration as it reaches the core
  // ------------------------------------------------------------------

  task circuit_config;
    input integer c;
    input [31:0] value;
    input real t;
    reg restart;
    begin
      restart = (value[0] && (!k_circuit[c][0] || value != k_circuit[c]));
      if (value[0] != k_circuit[c][0] || restart) begin
        rt_restart_t[c] = t;
        // a fragment in progress is discarded and counted as dropped
        if (p_active && p_circuit == c)
          parser_condemn(t);
        if (restart) begin
          seq_valid[c] = 0;
          ev_push(c, EV_CFG, t, value, ppos[c], 0);
        end else
          ev_push(c, EV_CFG, t, value, ppos[c], 0);
      end else if (value != k_circuit[c])
        ev_push(c, EV_CFG, t, value, ppos[c], 0);
      k_circuit[c] = value;
    end
  endtask

  task ahb_write;
    input [11:0] addr;
    input [31:0] data;
    integer c;
    integer b;
    real t;
    begin
      t = $realtime;
      case (addr & 12'hFFC)
        12'h008: begin
          for (b = 0; b < irq_bits; b = b + 1)
            if (data[b])
              irq_clear(b, t);
        end
        12'h00C: r_irq_enable = data[20:0];
        12'h010: begin r_teqd = data; take_snapshot(t); end
        12'h014: begin r_tod_sfc = data[29:0]; take_snapshot(t); end
        12'h018: begin r_tod_ns = data; take_snapshot(t); end
        12'h01C: begin
          r_tod_arm = data[0];
          tod_armed_core = data[0];
          tod_arm_t = t;
          take_snapshot(t);
        end
        12'h020: begin r_gain_adapt = data; take_snapshot(t); end
        12'h024: begin r_gain_diff = data; take_snapshot(t); end
        12'h028: begin r_lock_thresh = data; take_snapshot(t); end
        default: begin
          if ((addr & 12'hFC0) == 12'h100) begin
            c = (addr - 12'h100) >> 2;
            r_circuit[c] = data & 32'h0FFF_0037;
            if (!core_in_reset && core_is_ready)
              circuit_config(c, r_circuit[c], t);
          end
        end
      endcase
    end
  endtask

  function [31:0] ahb_local_read;
    input [11:0] addr;
    integer c;
    begin
      ahb_local_read = 0;
      case (addr & 12'hFFC)
        12'h000: ahb_local_read = 32'hCE51_0001;
        12'h00C: ahb_local_read = {11'd0, r_irq_enable};
        12'h010: ahb_local_read = r_teqd;
        12'h014: ahb_local_read = {2'd0, r_tod_sfc};
        12'h018: ahb_local_read = r_tod_ns;
        12'h01C: ahb_local_read = {31'd0, r_tod_arm};
        12'h020: ahb_local_read = r_gain_adapt;
        12'h024: ahb_local_read = r_gain_diff;
        12'h028: ahb_local_read = r_lock_thresh;
        default: begin
          if ((addr & 12'hFC0) == 12'h100) begin
            c = (addr - 12'h100) >> 2;
            ahb_local_read = r_circuit[c];
          end
        end
      endcase
    end
  endfunction

  function is_core_address;
    input [11:0] addr;
    begin
      is_core_address = (addr >= 12'h200 && addr <= 12'h7FF);
    end
  endfunction

  // 0 must be clear, 1 must be set, 2 either, for a read at t
  function [1:0] irq_expect;
    input integer bit_index;
    input real t;
    integer i;
    integer first;
    real clear_t;
    reg certain;
    reg possible;
    real lo;
    real hi;
    real reset_t;
    real release_t;
    begin
      // Checks are judged late, so a read can come before the last hresetn.
      // An event from the core while the handshake is in reset is lost.
      reset_t = 0.0;
      release_t = 0.0;
      for (i = 0; i < 16 && i < ahb_reset_count; i = i + 1)
        if (ahb_reset_list[i] < t && ahb_reset_list[i] > reset_t) begin
          reset_t = ahb_reset_list[i];
          release_t = ahb_release_list[i];
        end
      clear_t = reset_t;
      first = (irq_clear_count[bit_index] > IRQ_HIST) ? irq_clear_count[bit_index] - IRQ_HIST : 0;
      for (i = first; i < irq_clear_count[bit_index]; i = i + 1)
        if (irq_clear_list[bit_index*IRQ_HIST + (i % IRQ_HIST)] < t
            && irq_clear_list[bit_index*IRQ_HIST + (i % IRQ_HIST)] > clear_t)
          clear_t = irq_clear_list[bit_index*IRQ_HIST + (i % IRQ_HIST)];
      certain = 0;
      possible = 0;
      first = (irq_event_count[bit_index] > IRQ_HIST) ? irq_event_count[bit_index] - IRQ_HIST : 0;
      for (i = first; i < irq_event_count[bit_index]; i = i + 1) begin
        lo = irq_event_lo[bit_index*IRQ_HIST + (i % IRQ_HIST)];
        hi = irq_event_hi[bit_index*IRQ_HIST + (i % IRQ_HIST)];
        if (hi > clear_t - 200.0 && lo < t + 100.0)
          possible = 1;
        if (lo > clear_t + 200.0 && hi < t && lo > release_t + 200.0)
          certain = 1;
      end
      if (certain)
        irq_expect = 1;
      else if (possible)
        irq_expect = 2;
      else
        irq_expect = 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task ahb_reset_assert;
    integer c;
    begin
      ahb_reset_list[ahb_reset_count % 16] = $realtime;
      ahb_release_list[ahb_reset_count % 16] = 1.0e30;
      ahb_reset_count = ahb_reset_count + 1;
      r_teqd = 0;
      r_tod_sfc = 0;
      r_tod_ns = 0;
      r_tod_arm = 0;
      r_gain_adapt = 0;
      r_gain_diff = 0;
      r_lock_thresh = 0;
      r_irq_enable = 0;
      for (c = 0; c < circuit_count; c = c + 1)
        r_circuit[c] = 0;
      for (c = 0; c < irq_bits; c = c + 1)
        irq_clear(c, $realtime);
    end
  endtask

  // After hresetn the reset configuration reaches the core.
  task ahb_reset_release;
    integer c;
    begin
      ahb_release_list[(ahb_reset_count - 1) % 16] = $realtime;
      tod_armed_core = 0;
      take_snapshot($realtime);
      if (!core_in_reset && core_is_ready)
        for (c = 0; c < circuit_count; c = c + 1)
          circuit_config(c, 32'd0, $realtime);
    end
  endtask

  // A pulse that spans no rising hclk edge clears the interrupt status and
  // enable but keeps the configuration, which is sent again unchanged.
  task ahb_reset_pulse;
    input real assert_t;
    integer c;
    begin
      ahb_reset_list[ahb_reset_count % 16] = assert_t;
      ahb_release_list[ahb_reset_count % 16] = $realtime;
      ahb_reset_count = ahb_reset_count + 1;
      r_irq_enable = 0;
      for (c = 0; c < irq_bits; c = c + 1)
        irq_clear(c, assert_t);
    end
  endtask

  task core_reset_assert;
    integer c;
    integer k;
    begin
      core_in_reset = 1;
      core_is_ready = 0;
      core_reset_t = $realtime;
      p_active = 0;
      sat_count = 0;
      unmatched_count = 0;
      hist_add(H_SAT, 0, $realtime, $realtime + pipe_ns, 0, 0);
      hist_add(H_UNMATCHED, 0, $realtime, $realtime + pipe_ns, 0, 0);
      tod_armed_core = 0;
      comp_core = 0;
      eqd_reg = 0;
      eqd_pending_valid = 0;
      for (c = 0; c < circuit_count; c = c + 1) begin
        k_circuit[c] = 0;
        seq_valid[c] = 0;
        for (k = 0; k < counter_count; k = k + 1) begin
          count_value[c*8 + k] = 0;
          hist_add(H_COUNT + k, c, $realtime, $realtime + pipe_ns, 0, 0);
        end
        ev_push(c, EV_CORE_RESET, $realtime, 0, ppos[c], 0);
      end
    end
  endtask

  // The core restarts its time base at the release of its reset
  real core_release_t;
  initial core_release_t = -1.0e9;

  task core_reset_release;
    begin
      core_release_t = $realtime;
      core_in_reset = 0;
      core_start_t = $realtime + 2.5 * core_period;
      seg_count = 0;
      seg_add(cycle_at(core_start_t), 0);
    end
  endtask

  // After the memory clear the core takes the whole configuration again,
  // and every tributary is sent its word, enabled or not.
  task core_ready;
    integer c;
    begin
      core_is_ready = 1;
      tod_armed_core = r_tod_arm;
      tod_arm_t = $realtime;
      for (c = 0; c < circuit_count; c = c + 1) begin
        k_circuit[c] = r_circuit[c];
        seq_valid[c] = 0;
        rt_restart_t[c] = $realtime;
        ev_push(c, EV_CFG, $realtime, r_circuit[c], ppos[c], 0);
      end
    end
  endtask

  task tdm_reset;
    input asserted;
    integer c;
    begin
      tdm_in_reset = asserted;
      for (c = 0; c < circuit_count; c = c + 1) begin
        if (!asserted)
          rt_restart_t[c] = $realtime;
        ev_push(c, asserted ? EV_TDM_RESET : EV_TDM_RELEASE, $realtime, 0, 0, 0);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Lagged per-circuit state
  // ------------------------------------------------------------------

  reg [31:0] j_cfg [0:CIRCUITS-1];
  integer j_state [0:CIRCUITS-1];
  integer j_wr [0:CIRCUITS-1];
  integer j_rd [0:CIRCUITS-1];
  integer j_base [0:CIRCUITS-1];
  integer j_wif [0:CIRCUITS-1];
  integer j_sample_fill [0:CIRCUITS-1];
  integer j_sample_err [0:CIRCUITS-1];
  reg     j_resync [0:CIRCUITS-1];
  real    j_restart_t [0:CIRCUITS-1];
  real    j_last_commit_t [0:CIRCUITS-1];
  real    j_last_read_hi [0:CIRCUITS-1];
  reg     j_last_read_data [0:CIRCUITS-1];
  reg     j_tdm_reset [0:CIRCUITS-1];
  reg     j_resync_tdm [0:CIRCUITS-1];
  real    j_last_load [0:CIRCUITS-1];
  real    j_word_ns [0:CIRCUITS-1];

  // pending timestamps
  integer pr_head [0:CIRCUITS-1];
  integer pr_count [0:CIRCUITS-1];
  integer pr_addr [0:CIRCUITS*16-1];
  reg [24:0] pr_ts [0:CIRCUITS*16-1];
  reg     d_ref_valid [0:CIRCUITS-1];
  reg [24:0] d_ref [0:CIRCUITS-1];
  integer d_ref_err [0:CIRCUITS-1];

  // loop state
  integer    l_n [0:CIRCUITS-1];
  reg        l_fresh_int [0:CIRCUITS-1];
  reg        l_fresh_comb [0:CIRCUITS-1];
  reg [39:0] l_int1 [0:CIRCUITS-1];
  reg [39:0] l_int2 [0:CIRCUITS-1];
  reg [39:0] l_d1 [0:CIRCUITS-1];
  reg [39:0] l_d2 [0:CIRCUITS-1];
  reg [47:0] l_integral [0:CIRCUITS-1];
  reg [31:0] l_freq [0:CIRCUITS-1];
  reg        l_locked [0:CIRCUITS-1];
  reg        l_lock_unsure [0:CIRCUITS-1];
  integer    lock_held [0:CIRCUITS-1];
  integer    l_err_window [0:CIRCUITS-1];
  integer    l_err_previous [0:CIRCUITS-1];
  real       l_err_integral [0:CIRCUITS-1];

  initial begin
    for (c0 = 0; c0 < circuit_count; c0 = c0 + 1) begin
      j_cfg[c0] = 0;
      j_state[c0] = S_DISABLED;
      j_wr[c0] = 0;
      j_rd[c0] = 0;
      j_base[c0] = 0;
      j_wif[c0] = 0;
      j_resync[c0] = 0;
      j_restart_t[c0] = 0.0;
      j_last_commit_t[c0] = -1.0e9;
      j_last_read_hi[c0] = -1.0e9;
      j_last_read_data[c0] = 0;
      j_tdm_reset[c0] = 1;
      j_resync_tdm[c0] = 0;
      j_last_load[c0] = -1.0e9;
      j_word_ns[c0] = 15625.0;
      pr_head[c0] = 0;
      pr_count[c0] = 0;
      d_ref_valid[c0] = 0;
      l_freq[c0] = 32'h0800_0000;
      l_locked[c0] = 0;
      l_lock_unsure[c0] = 0;
      lock_held[c0] = 0;
      samples_made[c0] = 0;
      decimations[c0] = 0;
    end
  end

  task set_fill_history;
    input integer c;
    input real lo;
    input real hi;
    begin
      hist_add(H_FILL, c, lo, hi, (j_state[c] == S_DISABLED) ? 0 : (j_wr[c] - j_rd[c]) & 255, 0);
    end
  endtask

  task set_ais_history;
    input integer c;
    input real lo;
    input real hi;
    begin
      hist_add(H_AIS, c, lo, hi, (j_state[c] == S_FILLING) ? 1 : 0, 0);
    end
  endtask

  task flush_ring;
    input integer c;
    begin
      pr_head[c] = (pr_head[c] + pr_count[c]) % 16;
      pr_count[c] = 0;
    end
  endtask

  // enable, restart or disable as the core sees it
  task restart_circuit;
    input integer c;
    input [31:0] value;
    input integer base;
    input real t;
    begin
      j_cfg[c] = value;
      j_base[c] = base;
      j_wr[c] = base;
      j_rd[c] = base;
      j_wif[c] = 0;
      j_state[c] = value[0] ? S_FILLING : S_DISABLED;
      j_resync[c] = 1;
      j_resync_tdm[c] = 0;
      j_restart_t[c] = t;
      // after a core reset the tributaries restart when the configuration
      // arrives, which may be before gem_ready
      if (t > core_release_t && t < core_release_t + 20000.0)
        j_restart_t[c] = core_release_t;
      flush_ring(c);
      d_ref_valid[c] = 0;
      l_n[c] = 0;
      l_fresh_int[c] = 1;
      l_fresh_comb[c] = 1;
      l_locked[c] = 0;
      l_lock_unsure[c] = 0;
      l_err_window[c] = 0;
      l_err_previous[c] = 0;
      l_err_integral[c] = 0.0;
      l_freq[c] = nominal_word(value[1]);
      hist_add(H_FREQ, c, t, t + cfg_ns, {32'd0, l_freq[c]}, 0);
      hist_add(H_LOCK, c, t, t + cfg_ns, 0, 0);
      set_fill_history(c, t, t + cfg_ns);
      set_ais_history(c, t, t + cfg_ns);
      nco_change(c, t, t + restart_ns, 2, value[0] ? l_freq[c] : 0, value[1], 0);
    end
  endtask

  // ------------------------------------------------------------------
  // Loop arithmetic
  // ------------------------------------------------------------------

  function [27:0] saturate28;
    input [39:0] value;
    begin
      if ($signed(value) > $signed(40'sh00_07FF_FFFF))
        saturate28 = 28'h7FF_FFFF;
      else if ($signed(value) < -$signed(40'sh00_0800_0000))
        saturate28 = 28'h800_0000;
      else
        saturate28 = value[27:0];
    end
  endfunction

  function integer abs_integer;
    input integer value;
    begin
      abs_integer = (value < 0) ? -value : value;
    end
  endfunction

  task loop_sample;
    input integer c;
    input [27:0] x;
    input integer x_err;
    input real t_lo;
    input real t_hi;
    integer r;
    integer shift;
    integer s;
    reg [39:0] xe;
    reg [39:0] c1;
    reg [39:0] c2;
    reg [39:0] y40;
    reg [27:0] y;
    reg [15:0] kp;
    reg [15:0] ki;
    reg [47:0] y_ki;
    reg [47:0] y_kp;
    reg [47:0] pi;
    reg [47:0] sum;
    reg [47:0] shifted;
    reg signed [47:0] corr;
    reg [31:0] freq;
    reg locked_new;
    reg lock_unsure;
    integer lock_limit;
    integer unlock_limit;
    integer limit;
    integer other_limit;
    integer y_abs;
    integer err_y;
    integer tol;
    begin
      if (j_cfg[c][0]) begin
        xe = {{12{x[27]}}, x};
        l_int1[c] = (l_fresh_int[c] ? 40'd0 : l_int1[c]) + xe;
        l_int2[c] = (l_fresh_int[c] ? 40'd0 : l_int2[c]) + l_int1[c];
        l_fresh_int[c] = 0;
        if (x_err > l_err_window[c])
          l_err_window[c] = x_err;
        r = 8 << j_cfg[c][5:4];
        if (l_n[c] + 1 == r) begin
          l_n[c] = 0;
          decimations[c] = decimations[c] + 1;
          shift = 2 * (3 + j_cfg[c][5:4]);
          c1 = l_int2[c] - (l_fresh_comb[c] ? 40'd0 : l_d1[c]);
          l_d1[c] = l_int2[c];
          c2 = c1 - (l_fresh_comb[c] ? 40'd0 : l_d2[c]);
          l_d2[c] = c1;
          y40 = $signed(c2) >>> shift;
          y = saturate28(y40);
          s = snapshot_at(t_lo);
          if (j_cfg[c][2]) begin
            kp = snap_gain_diff[s][15:0];
            ki = snap_gain_diff[s][31:16];
          end else begin
            kp = snap_gain_adapt[s][15:0];
            ki = snap_gain_adapt[s][31:16];
          end
          y_ki = $signed({{20{y[27]}}, y}) * $signed({32'd0, ki});
          y_kp = $signed({{20{y[27]}}, y}) * $signed({32'd0, kp});
          pi = (l_fresh_comb[c] ? 48'd0 : l_integral[c]) + y_ki;
          sum = pi + y_kp;
          shifted = $signed(sum) >>> 16;
          corr = $signed(shifted);
          if (corr > 48'sd524287)
            corr = 48'sd524287;
          else if (corr < -48'sd524288)
            corr = -48'sd524288;
          freq = nominal_word(j_cfg[c][1]) + corr[31:0];
          l_integral[c] = pi;
          l_fresh_comb[c] = 0;

          // tolerance carried from uncertain samples
          err_y = (l_err_window[c] > l_err_previous[c]) ? l_err_window[c] : l_err_previous[c];
          if (err_y > 0)
            err_y = err_y + 1;
          l_err_previous[c] = l_err_window[c];
          l_err_window[c] = 0;
          l_err_integral[c] = l_err_integral[c] + 1.0 * ki * err_y;
          tol = $rtoi((l_err_integral[c] + 1.0 * kp * err_y) / 65536.0);
          if (err_y > 0 || l_err_integral[c] > 0.0)
            tol = tol + 2;

          y_abs = $signed(y);
          y_abs = abs_integer(y_abs);

          // A circuit without lock is held to L, a locked one to U, or to L
          // while U is 0
          lock_limit = snap_lock[s][15:0];
          unlock_limit = (snap_lock[s][31:16] != 0) ? snap_lock[s][31:16] : snap_lock[s][15:0];
          limit = l_locked[c] ? unlock_limit : lock_limit;
          other_limit = l_locked[c] ? lock_limit : unlock_limit;
          locked_new = (y_abs <= limit);
          lock_unsure = (err_y > 0 && abs_integer(y_abs - limit) <= err_y + 1);

          // A lock bit that was uncertain leaves this one uncertain too where
          // the other threshold would decide otherwise
          if (l_lock_unsure[c] && unlock_limit != lock_limit)
            if ((y_abs <= other_limit) != locked_new || (err_y > 0 && abs_integer(y_abs - other_limit) <= err_y + 1))
              lock_unsure = 1;

          if (l_locked[c] && locked_new && y_abs > lock_limit)
            lock_held[c] = lock_held[c] + 1;
          hist_add(H_LOCK, c, t_lo, t_hi + engine_ns, locked_new, lock_unsure ? 1 : 0);
          if (l_locked[c] && !locked_new) begin
            count_add(c, 7, 1, t_lo, (err_y > 0 || (l_lock_unsure[c] && unlock_limit != lock_limit)) ? 1 : 0);
            irq_event(c, t_lo);
          end
          l_locked[c] = locked_new;
          l_lock_unsure[c] = lock_unsure;
          if (c == trace_circuit)
            $display("trace t=%0.1f circuit %0d decimation y %0d freq %h tol %0d lock %0d", $realtime, c, $signed(y), freq, tol,
                     locked_new);
          if (freq != l_freq[c] || tol > 0) begin
            nco_change(c, t_lo, t_hi + engine_ns, (freq == l_freq[c]) ? 0 : 1, freq, j_cfg[c][1], tol);
            l_freq[c] = freq;
          end
          hist_add(H_FREQ, c, t_lo, t_hi + engine_ns, {32'd0, freq}, tol);
        end else
          l_n[c] = l_n[c] + 1;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Frequency words as the tributaries see them
  // ------------------------------------------------------------------

  // kind 0 tolerance only, 1 new word, 2 restart (enable, type, disable)
  integer nco_count [0:CIRCUITS-1];
  real    nco_lo [0:CIRCUITS*HIST_DEPTH-1];
  real    nco_hi [0:CIRCUITS*HIST_DEPTH-1];
  integer nco_kind [0:CIRCUITS*HIST_DEPTH-1];
  reg [31:0] nco_word [0:CIRCUITS*HIST_DEPTH-1];
  reg     nco_type [0:CIRCUITS*HIST_DEPTH-1];
  integer nco_tol [0:CIRCUITS*HIST_DEPTH-1];

  initial begin
    for (c0 = 0; c0 < circuit_count; c0 = c0 + 1)
      nco_count[c0] = 0;
  end

  task nco_change;
    input integer c;
    input real lo;
    input real hi;
    input integer kind;
    input [31:0] word;
    input type_t1;
    input integer tol;
    integer slot;
    begin
      slot = c*HIST_DEPTH + (nco_count[c] % HIST_DEPTH);
      nco_tol[slot] = tol;
      nco_lo[slot] = lo;
      nco_hi[slot] = hi + 500.0;
      nco_kind[slot] = kind;
      nco_word[slot] = word;
      nco_type[slot] = type_t1;
      nco_count[c] = nco_count[c] + 1;
    end
  endtask

  // ------------------------------------------------------------------
  // Lagged event processing
  // ------------------------------------------------------------------

  // +trace=N prints the samples and decimations of circuit N
  integer trace_circuit;
  initial begin
    trace_circuit = -1;
    if ($value$plusargs("trace=%d", trace_circuit))
      $display("tracing circuit %0d", trace_circuit);
  end

  task push_sample;
    input integer c;
    input [27:0] x;
    input integer x_err;
    input real t_lo;
    input real t_hi;
    begin
      if (c == trace_circuit)
        $display("trace t=%0.1f circuit %0d sample %0d (+-%0d) at %0.1f", $realtime, c, $signed(x), x_err, t_lo);
      samples_made[c] = samples_made[c] + 1;
      loop_sample(c, x, x_err, t_lo, t_hi);
    end
  endtask

  integer empty_resets;
  initial empty_resets = 0;

  task process_ctrl;
    input integer c;
    input real t;
    input integer length;
    input integer filler;
    integer rest;
    integer f;
    integer cc;
    integer fill;
    integer k;
    integer total;
    integer uncertainty;
    begin
      if (j_state[c] != S_DISABLED) begin
        f = frame_words(j_cfg[c][1]);
        cc = centre_words(j_cfg[c][1]);
        fill = j_wr[c] - j_rd[c];
        total = filler + length;

        // a data read close to the control word makes the fill uncertain
        uncertainty = 0;
        if (j_last_read_data[c] && j_last_read_hi[c] + pipe_ns > t)
          uncertainty = 1;
        if (rq_head[c] != rq_tail[c])
          if (rq_lo[c*READ_DEPTH + (rq_head[c] % READ_DEPTH)] < t + pipe_ns
              && j_state[c] == S_PLAYING)
            uncertainty = uncertainty + 1;
        if (j_resync[c] && j_state[c] == S_PLAYING && !j_tdm_reset[c])
          uncertainty = uncertainty + 2 * f;
        if (uncertainty > 0 && (!j_cfg[c][2] || fill + uncertainty + total > 128)) begin
          ambiguous_controls = ambiguous_controls + 1;
          if (ambiguous_controls <= 5)
            $display("note t=%0.1f model: control word of circuit %0d at %0.1f is near a read (fill %0d +%0d)",
                     $realtime, c, t, fill, uncertainty);
        end

        if (fill + total > 128) begin
          k = (fill + total - cc + f - 1) / f;
          // the rest of the frame being played must stay
          rest = (j_state[c] == S_PLAYING) ? (f - j_wif[c]) % f : 0;
          count_add(c, 4, 1, t, uncertainty > 0 ? 1 : 0);
          irq_event(17, t);
          flush_ring(c);
          if (fill - k * f <= 0 || fill - k * f < rest) begin
            // The slip would reach the write pointer: the buffer is
            // emptied instead and the circuit plays AIS until refilled.
            j_rd[c] = j_wr[c];
            fill = 0;
            if (j_state[c] == S_PLAYING) begin
              j_state[c] = S_FILLING;
              set_ais_history(c, t, t + pipe_ns);
            end
            empty_resets = empty_resets + 1;
          end else begin
            j_rd[c] = j_rd[c] + k * f;
            fill = fill - k * f;
          end
          set_fill_history(c, t, t + pipe_ns);
        end else if (uncertainty > 0 && fill + uncertainty + total > 128) begin
          // The decision depends on a read that raced the control word.
          k = (fill + uncertainty + total - cc + f - 1) / f;
          fail("overrun decision ambiguous at a control word (bench timing)");
        end
        j_sample_fill[c] = fill + filler - cc;
        j_sample_err[c] = uncertainty;
      end
    end
  endtask

  task process_commit;
    input integer c;
    input real t;
    input integer length;
    input integer filler;
    input [31:0] ts;
    integer first;
    integer slot;
    begin
      if (j_state[c] != S_DISABLED) begin
        first = j_wr[c] + filler;
        j_wr[c] = j_wr[c] + filler + length;
        j_last_commit_t[c] = t;
        set_fill_history(c, t, t + pipe_ns);
        if (j_cfg[c][2]) begin
          if (pr_count[c] == 16) begin
            count_add(c, 6, 1, t, 0);
            irq_event(18, t);
            pending_drops_seen = pending_drops_seen + 1;
          end else begin
            slot = c*16 + ((pr_head[c] + pr_count[c]) % 16);
            pr_addr[slot] = (first - j_base[c]) % 128;
            pr_ts[slot] = ts[24:0];
            pr_count[c] = pr_count[c] + 1;
          end
        end else
          push_sample(c, j_sample_fill[c], j_sample_err[c], t, t + pipe_ns);
      end
    end
  endtask

  // differential sample at a played word
  task played_word;
    input integer c;
    input integer position;
    input real lo;
    input real hi;
    integer addr;
    integer slot;
    reg [24:0] s_lo;
    reg [24:0] s_hi;
    reg [24:0] raw;
    reg [24:0] diff;
    reg [27:0] x;
    integer half;
    integer err;
    begin
      addr = (position - j_base[c]) % 128;
      if (j_cfg[c][2] && pr_count[c] > 0) begin
        slot = c*16 + pr_head[c];
        if (pr_addr[slot] == addr) begin
          s_lo = s_at(lo);
          s_hi = s_at(hi);
          half = (s_hi - s_lo) / 2;
          raw = s_lo + half - pr_ts[slot];
          err = half + 24;
          pr_head[c] = (pr_head[c] + 1) % 16;
          pr_count[c] = pr_count[c] - 1;
          if (!d_ref_valid[c]) begin
            d_ref_valid[c] = 1;
            d_ref[c] = raw;
            d_ref_err[c] = err;
            x = 0;
            push_sample(c, x, err, lo, hi);
          end else begin
            diff = raw - d_ref[c];
            err = err + d_ref_err[c];
            if ($signed(diff) > 25'sd8388607) begin
              x = 28'd8388607;
              sat_event(lo, abs_integer($signed(diff) - 8388607) <= err);
            end else if ($signed(diff) < -25'sd8388607) begin
              x = -28'sd8388607;
              sat_event(lo, abs_integer($signed(diff) + 8388607) <= err);
            end else
              x = {{3{diff[24]}}, diff};
            if (abs_integer($signed(diff)) > 8388607 + err)
              err = 0;
            push_sample(c, x, err, lo, hi);
          end
        end
      end
    end
  endtask

  task sat_event;
    input real t;
    input uncertain;
    begin
      saturations_seen = saturations_seen + 1;
      if (sat_count != 16'hFFFF)
        sat_count = sat_count + 1;
      hist_add(H_SAT, 0, t, t + engine_ns, {48'd0, sat_count}, uncertain ? 1 : 0);
      irq_event(19, t);
    end
  endtask

  // Apply the next queued ingress event if it is a commit before t_limit
  function pending_commit_before;
    input integer c;
    input real t_limit;
    integer slot;
    begin
      pending_commit_before = 0;
      if (ev_head[c] != ev_tail[c]) begin
        slot = c*EVENT_DEPTH + (ev_head[c] % EVENT_DEPTH);
        if ((ev_kind[slot] == EV_COMMIT || ev_kind[slot] == EV_CTRL) && ev_t[slot] < t_limit)
          pending_commit_before = 1;
      end
    end
  endfunction

  // Words read before a tdm_ref reset but never sent are lost: the word in
  // the shift register and the one in the holding register. The bench
  // places the reset away from the read that follows each word load.
  task tdm_reset_reads;
    input integer c;
    input real t;
    integer extra;
    integer k;
    begin
      if (j_state[c] != S_DISABLED && !j_tdm_reset[c] && j_last_load[c] > 0.0) begin
        extra = 0;
        if (t > j_last_load[c] + read_late_ns)
          extra = 1;
        if (t > j_last_load[c] + j_word_ns[c] + read_late_ns)
          extra = 2;
        if (t > j_last_load[c] + 2.0 * j_word_ns[c] + read_late_ns)
          fail("tdm reset: the last word seen is too old to count the words in flight");
        if ((t > j_last_load[c] - read_early_ns && t < j_last_load[c] + read_late_ns)
            || (t > j_last_load[c] + j_word_ns[c] - 1000.0 && t < j_last_load[c] + j_word_ns[c] + read_late_ns + 1000.0))
          fail("tdm reset placed next to a word request (bench timing)");
        for (k = 0; k < extra; k = k + 1) begin
          if (j_state[c] == S_PLAYING && j_wr[c] > j_rd[c]) begin
            played_word(c, j_rd[c], t - 1000.0, t);
            j_rd[c] = j_rd[c] + 1;
          end
          j_wif[c] = (j_wif[c] + 1) % frame_words(j_cfg[c][1]);
        end
        set_fill_history(c, t, t);
      end
    end
  endtask

  task process_event;
    input integer c;
    integer slot;
    begin
      slot = c*EVENT_DEPTH + (ev_head[c] % EVENT_DEPTH);
      ev_head[c] = ev_head[c] + 1;
      case (ev_kind[slot])
        EV_CTRL: process_ctrl(c, ev_t[slot], ev_a[slot], ev_b[slot]);
        EV_COMMIT: process_commit(c, ev_t[slot], ev_a[slot], ev_b[slot], ev_w[slot]);
        EV_CFG: restart_circuit(c, ev_a[slot], ev_b[slot], ev_t[slot]);
        EV_CORE_RESET: begin
          // The monitors drop the words that the core served in its last
          // word periods before the reset, so a circuit ready to play may
          // have left FILLING unseen after the last word we processed.
          if (j_state[c] == S_FILLING && !j_resync[c] && !j_tdm_reset[c]
              && j_wr[c] - j_rd[c] >= centre_words(j_cfg[c][1]))
            hist_add(H_AIS, c, j_last_read_hi[c], ev_t[slot], 1, 1);
          restart_circuit(c, 32'd0, ev_b[slot], ev_t[slot]);
          nco_change(c, ev_t[slot], ev_t[slot], 3, 0, 0, 0);
        end
        EV_TDM_RESET: begin
          tdm_reset_reads(c, ev_t[slot]);
          j_tdm_reset[c] = 1;
          nco_change(c, ev_t[slot], ev_t[slot] + 200.0, 2, 0, 0, 0);
        end
        EV_TDM_RELEASE: begin
          j_tdm_reset[c] = 0;
          j_resync[c] = 1;
          j_resync_tdm[c] = 1;
          j_restart_t[c] = ev_t[slot];
          nco_change(c, ev_t[slot], ev_t[slot] + restart_ns, 2, j_cfg[c][0] ? l_freq[c] : 0, j_cfg[c][1], 0);
        end
        default: ;
      endcase
    end
  endtask

  task read_mismatch;
    input integer c;
    input [8*60-1:0] what;
    input [31:0] expected;
    input [31:0] seen;
    begin
      errors = errors + 1;
      if (errors <= error_limit)
        $display("ERROR t=%0.1f model: tributary %0d %0s: expected %h seen %h (state %0d fill %0d wif %0d)",
                 $realtime, c, what, expected, seen, j_state[c], j_wr[c] - j_rd[c], j_wif[c]);
    end
  endtask

  // One word seen at the tributary, read by the core inside [lo, hi]
  task process_read;
    input integer c;
    integer slot;
    real lo;
    real hi;
    reg [31:0] w;
    reg fs;
    reg ais;
    integer f;
    integer cc;
    integer fill;
    integer p;
    integer found;
    reg skip;
    reg data_read;
    reg [31:0] expected;
    begin
      slot = c*READ_DEPTH + (rq_head[c] % READ_DEPTH);
      rq_head[c] = rq_head[c] + 1;
      lo = rq_lo[slot];
      hi = rq_hi[slot];
      w = rq_word[slot];
      fs = rq_frame[slot];
      ais = (w == 32'hFFFF_FFFF);
      f = frame_words(j_cfg[c][1]);
      cc = centre_words(j_cfg[c][1]);
      skip = 0;
      if (c == trace_circuit)
        $display("trace read circuit %0d word %h flag %0d load %0.1f window %0.1f..%0.1f state %0d resync %0d/%0d restart %0.1f fill %0d wif %0d",
                 c, w, fs, rq_load[slot], lo, hi, j_state[c], j_resync[c], j_resync_tdm[c], j_restart_t[c],
                 j_wr[c] - j_rd[c], j_wif[c]);

      // words of the previous epoch still leaving the serializer
      if (j_state[c] == S_DISABLED || j_tdm_reset[c])
        skip = 1;
      else if (j_resync_tdm[c] && rq_load[slot] > j_restart_t[c] && !fs && !ais) begin
        // After a tdm_ref reset the tributary asks for the next unread word.
        j_resync_tdm[c] = 0;
        j_resync[c] = 0;
        if (j_state[c] == S_PLAYING) begin
          found = -1;
          for (p = j_rd[c] - 2; p <= j_rd[c] + 3 * f && p < j_wr[c] && found < 0; p = p + 1)
            if (stream[c*STREAM_DEPTH + (p % STREAM_DEPTH)] == w)
              found = p;
          if (found != j_rd[c]) begin
            errors = errors + 1;
            if (errors <= error_limit)
              $display("ERROR t=%0.1f model: tributary %0d resumed at word %0d of the buffer after tdm_rst_n, expected word %0d",
                       $realtime, c, found - j_base[c], j_rd[c] - j_base[c]);
            if (found >= 0)
              j_rd[c] = found;
          end
          j_wif[c] = (j_rd[c] - j_base[c]) % f;
        end
      end else if (j_resync[c] && !j_resync_tdm[c] && !ais && rq_load[slot] < j_restart_t[c] + restart_ns)
        // data of the previous epoch; the new one starts with AIS
        skip = 1;
      else if (j_resync[c] && !fs) begin
        // After an enable the first word served has word_in_frame 0, so
        // the frame flag must come within a word of the restart.
        if (!j_resync_tdm[c] && j_state[c] != S_DISABLED
            && rq_load[slot] > j_restart_t[c] + restart_ns + j_word_ns[c] + 2000.0) begin
          errors = errors + 1;
          if (errors <= error_limit)
            $display("ERROR t=%0.1f model: tributary %0d sends an unflagged word %0.1f ns after its enable",
                     $realtime, c, rq_load[slot] - j_restart_t[c]);
          j_restart_t[c] = 1.0e30;
        end
        skip = 1;
      end
      else if (j_resync[c]) begin
        // The first flagged word after a restart: the frame before it may
        // have been partial, and its words are not reported.
        j_resync[c] = 0;
        j_resync_tdm[c] = 0;
        j_wif[c] = 0;
        if (j_state[c] == S_PLAYING && !ais) begin
          found = -1;
          for (p = j_rd[c]; p <= j_rd[c] + 3 * f && p < j_wr[c] && found < 0; p = p + 1)
            if (stream[c*STREAM_DEPTH + (p % STREAM_DEPTH)] == w)
              found = p;
          if (found >= 0)
            j_rd[c] = found;
          else
            read_mismatch(c, "first word after a restart not in the buffer", stream[c*STREAM_DEPTH + (j_rd[c] % STREAM_DEPTH)], w);
        end
      end

      if (!skip) begin
        // a commit racing the read may have turned it into a data read
        while (!ais && pending_commit_before(c, hi + pipe_ns)
               && ((j_state[c] == S_FILLING && !(j_wr[c] - j_rd[c] >= cc && j_wif[c] == 0))
                   || (j_state[c] == S_PLAYING && j_wr[c] <= j_rd[c]))) begin
          resolved_reads = resolved_reads + 1;
          process_event(c);
        end
        fill = j_wr[c] - j_rd[c];
        data_read = 0;

        if (j_state[c] == S_FILLING) begin
          if (fill >= cc && j_wif[c] == 0) begin
            expected = stream[c*STREAM_DEPTH + (j_rd[c] % STREAM_DEPTH)];
            if (!ais || expected == 32'hFFFF_FFFF || !(j_last_commit_t[c] + pipe_ns > lo)) begin
              j_state[c] = S_PLAYING;
              set_ais_history(c, lo, hi);
              data_read = 1;
            end else
              resolved_reads = resolved_reads + 1;
          end
          if (!data_read) begin
            if (!ais)
              read_mismatch(c, "data while filling", 32'hFFFF_FFFF, w);
            if (fs != (j_wif[c] == 0))
              read_mismatch(c, "frame flag of an AIS word", j_wif[c] == 0, fs);
            j_wif[c] = (j_wif[c] + 1) % f;
          end
        end else if (fill <= 0) begin
          if (!ais)
            read_mismatch(c, "data read past the write pointer", 32'hFFFF_FFFF, w);
          count_add(c, 5, 1, lo, 0);
          irq_event(16, lo);
          flush_ring(c);
          j_state[c] = S_FILLING;
          set_ais_history(c, lo, hi);
          if (fs != (j_wif[c] == 0))
            read_mismatch(c, "frame flag of the underrun word", j_wif[c] == 0, fs);
          j_wif[c] = (j_wif[c] + 1) % f;
        end else
          data_read = 1;

        if (data_read) begin
          expected = stream[c*STREAM_DEPTH + (j_rd[c] % STREAM_DEPTH)];
          if (w != expected) begin
            found = -1;
            for (p = j_rd[c] + 1; p < j_wr[c] && p <= j_rd[c] + 4 * f && found < 0; p = p + 1)
              if (stream[c*STREAM_DEPTH + (p % STREAM_DEPTH)] == w)
                found = p;
            read_mismatch(c, (found >= 0) ? "word skipped" : "wrong word", expected, w);
            if (found >= 0)
              j_rd[c] = found;
          end
          if (fs != ((j_rd[c] - j_base[c]) % f == 0))
            read_mismatch(c, "frame flag of a data word", (j_rd[c] - j_base[c]) % f == 0, fs);
          played_word(c, j_rd[c], lo, hi);
          j_rd[c] = j_rd[c] + 1;
          j_wif[c] = (j_rd[c] - j_base[c]) % f;
          set_fill_history(c, lo, hi);
        end
        j_last_read_data[c] = data_read;
        j_last_read_hi[c] = hi;
        if (rq_load[slot] - j_last_load[c] > 10000.0 && rq_load[slot] - j_last_load[c] < 30000.0)
          j_word_ns[c] = rq_load[slot] - j_last_load[c];
        j_last_load[c] = rq_load[slot];
      end
    end
  endtask

  // A control word inside a read's window was taken before the read when
  // the tributary shows a word other than the one at the read pointer. A
  // slip then moved the pointer, and the read belongs after it.
  function slip_first;
    input integer c;
    input integer eslot;
    input integer rslot;
    begin
      slip_first = ev_kind[eslot] == EV_CTRL && ev_t[eslot] <= rq_hi[rslot] + pipe_ns
                   && j_state[c] == S_PLAYING && !j_resync[c] && !j_tdm_reset[c]
                   && j_wr[c] > j_rd[c]
                   && rq_word[rslot] != stream[c*STREAM_DEPTH + (j_rd[c] % STREAM_DEPTH)];
    end
  endfunction

  task advance_circuit;
    input integer c;
    input real horizon;
    integer eslot;
    integer rslot;
    reg busy;
    begin
      busy = 1;
      while (busy) begin
        busy = 0;
        eslot = c*EVENT_DEPTH + (ev_head[c] % EVENT_DEPTH);
        rslot = c*READ_DEPTH + (rq_head[c] % READ_DEPTH);
        if (ev_head[c] != ev_tail[c] && ev_t[eslot] <= horizon
            && (rq_head[c] == rq_tail[c] || ev_t[eslot] <= rq_lo[rslot] || slip_first(c, eslot, rslot))) begin
          process_event(c);
          busy = 1;
        end else if (rq_head[c] != rq_tail[c] && rq_lo[rslot] <= horizon) begin
          process_read(c);
          busy = 1;
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Deferred register checks
  // ------------------------------------------------------------------

  localparam integer CHECK_DEPTH = 512;
  integer chk_head;
  integer chk_tail;
  reg [11:0] chk_addr [0:CHECK_DEPTH-1];
  reg [31:0] chk_value [0:CHECK_DEPTH-1];
  real       chk_req [0:CHECK_DEPTH-1];
  real       chk_resp [0:CHECK_DEPTH-1];
  integer    checks_done;
  real       horizon_now;

  initial begin
    chk_head = 0;
    chk_tail = 0;
    checks_done = 0;
    horizon_now = 0.0;
  end

  task check_core_read;
    input [11:0] addr;
    input [31:0] value;
    input real t_req;
    input real t_resp;
    begin
      if (chk_tail - chk_head >= CHECK_DEPTH)
        fail("deferred check queue full");
      else begin
        chk_addr[chk_tail % CHECK_DEPTH] = addr;
        chk_value[chk_tail % CHECK_DEPTH] = value;
        chk_req[chk_tail % CHECK_DEPTH] = t_req;
        chk_resp[chk_tail % CHECK_DEPTH] = t_resp;
        chk_tail = chk_tail + 1;
      end
    end
  endtask

  task report_read;
    input [11:0] addr;
    input [31:0] value;
    input [31:0] expected;
    input real t_req;
    begin
      errors = errors + 1;
      if (errors <= error_limit)
        $display("ERROR t=%0.1f model: core register %h read %h at %0.1f, expected %h",
                 $realtime, addr, value, t_req, expected);
    end
  endtask

  task evaluate_check;
    input integer index;
    reg [11:0] addr;
    reg [31:0] value;
    real t_req;
    real t_resp;
    integer c;
    integer k;
    integer b;
    reg ok;
    reg [31:0] expected;
    begin
      addr = chk_addr[index % CHECK_DEPTH] & 12'hFFC;
      value = chk_value[index % CHECK_DEPTH];
      t_req = chk_req[index % CHECK_DEPTH];
      t_resp = chk_resp[index % CHECK_DEPTH];
      ok = 1;
      expected = 0;
      if (addr >= 12'h200 && addr < 12'h240) begin
        c = (addr - 12'h200) >> 2;
        ok = hist_match(H_FREQ, c, value, 32, t_req, t_resp);
        if (h_count[H_FREQ*CIRCUITS + c] == 0)
          ok = (value == nominal_word(r_circuit[c][1]));
        expected = hist_expected(H_FREQ, c, t_req);
      end else if (addr == 12'h240 || addr == 12'h244) begin
        for (c = 0; c < circuit_count; c = c + 1) begin
          if (!hist_match(addr == 12'h240 ? H_LOCK : H_AIS, c, value[c], 1, t_req, t_resp))
            ok = 0;
          expected[c] = hist_expected(addr == 12'h240 ? H_LOCK : H_AIS, c, t_req);
        end
      end else if (addr == 12'h248) begin
        ok = (value <= 32);
        expected = 32;
      end else if (addr == 12'h24C) begin
        ok = hist_match(H_SAT, 0, value, 32, t_req, t_resp);
        expected = hist_expected(H_SAT, 0, t_req);
      end else if (addr == 12'h250) begin
        ok = hist_match(H_UNMATCHED, 0, value, 32, t_req, t_resp);
        expected = hist_expected(H_UNMATCHED, 0, t_req);
      end else if (addr == 12'h254) begin
        ok = tod_now_match(value, t_req, t_resp);
        expected = t_at_cycle(cycle_at(t_req));
      end else if (addr >= 12'h280 && addr < 12'h2C0) begin
        c = (addr - 12'h280) >> 2;
        ok = hist_match(H_FILL, c, value, 32, t_req, t_resp);
        expected = hist_expected(H_FILL, c, t_req);
      end else if (addr >= 12'h400 && addr < 12'h600) begin
        c = (addr - 12'h400) >> 5;
        k = (addr >> 2) & 7;
        if (k >= perf_counters)
          ok = (value == 0);
        else begin
          ok = hist_match(H_COUNT + k, c, value, 32, t_req, t_resp);
          expected = hist_expected(H_COUNT + k, c, t_req);
        end
      end else
        ok = (value == 0);
      if (!ok)
        report_read(addr, value, expected, t_req);
      checks_done = checks_done + 1;
    end
  endtask

  // PERF_COUNTERS of the design, which the bench cannot read from it
  integer perf_counters;
  initial begin
    perf_counters = 3;
    if ($value$plusargs("perf_counters=%d", perf_counters))
      $display("PERF_COUNTERS taken as %0d", perf_counters);
  end

  // IRQ_STATUS and irq are judged once the lagged events are known
  localparam integer IRQ_DEPTH = 128;
  integer irqc_head;
  integer irqc_tail;
  reg [20:0] irqc_value [0:IRQ_DEPTH-1];
  real       irqc_t [0:IRQ_DEPTH-1];

  initial begin
    irqc_head = 0;
    irqc_tail = 0;
  end

  task check_irq_status;
    input [20:0] value;
    input real t;
    begin
      if (irqc_tail - irqc_head >= IRQ_DEPTH)
        fail("deferred IRQ check queue full");
      else begin
        irqc_value[irqc_tail % IRQ_DEPTH] = value;
        irqc_t[irqc_tail % IRQ_DEPTH] = t;
        irqc_tail = irqc_tail + 1;
      end
    end
  endtask

  task evaluate_irq;
    input integer index;
    reg [20:0] value;
    real t;
    integer b;
    reg [1:0] e;
    begin
      value = irqc_value[index % IRQ_DEPTH];
      t = irqc_t[index % IRQ_DEPTH];
      for (b = 0; b < irq_bits; b = b + 1) begin
        e = irq_expect(b, t);
        if (e != 2 && e[0] != value[b]) begin
          errors = errors + 1;
          if (errors <= error_limit)
            $display("ERROR t=%0.1f model: IRQ_STATUS[%0d] read %b at %0.1f, expected %b (%0d events)",
                     $realtime, b, value[b], t, e[0], irq_event_count[b]);
        end
      end
      checks_done = checks_done + 1;
    end
  endtask

  task advance;
    input real horizon;
    integer c;
    begin
      horizon_now = horizon;
      for (c = 0; c < circuit_count; c = c + 1)
        advance_circuit(c, horizon);
      while (chk_head != chk_tail && chk_resp[chk_head % CHECK_DEPTH] + 100.0 < horizon) begin
        evaluate_check(chk_head);
        chk_head = chk_head + 1;
      end
      while (irqc_head != irqc_tail && irqc_t[irqc_head % IRQ_DEPTH] + 100.0 < horizon) begin
        evaluate_irq(irqc_head);
        irqc_head = irqc_head + 1;
      end
    end
  endtask

  initial begin
    forever begin
      #1000.0;
      if ($realtime > lag_ns)
        advance($realtime - lag_ns);
    end
  end

  // pending checks at the end of a run
  function integer checks_pending;
    input dummy;
    begin
      checks_pending = (chk_tail - chk_head) + (irqc_tail - irqc_head);
    end
  endfunction

  // ------------------------------------------------------------------
  // Tributary words, reported by the monitors
  // ------------------------------------------------------------------

  task trib_word;
    input integer c;
    input [31:0] word;
    input frame_flag;
    input real t_load;
    input real t_prev_load;
    input contiguous;
    integer slot;
    begin
      if (rq_tail[c] - rq_head[c] >= READ_DEPTH)
        fail("read queue full");
      else begin
        slot = c*READ_DEPTH + (rq_tail[c] % READ_DEPTH);
        if (contiguous) begin
          rq_lo[slot] = t_prev_load - read_early_ns;
          rq_hi[slot] = t_prev_load + read_late_ns;
        end else begin
          rq_lo[slot] = (t_prev_load > 0.0) ? t_prev_load - read_early_ns : t_load - 40000.0;
          rq_hi[slot] = t_load;
        end
        if (rq_lo[slot] < rt_restart_t[c])
          rq_lo[slot] = rt_restart_t[c];
        if (rq_hi[slot] < rq_lo[slot])
          rq_hi[slot] = rq_lo[slot];
        rq_load[slot] = t_load;
        rq_word[slot] = word;
        rq_frame[slot] = frame_flag;
        rq_tail[c] = rq_tail[c] + 1;
      end
    end
  endtask

  // Configured view for the monitors and the bench, in real time
  function [31:0] circuit_now;
    input integer c;
    begin
      circuit_now = k_circuit[c];
    end
  endfunction

endmodule
