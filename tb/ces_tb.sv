`timescale 1ns/1ps

// Self-checking testbench of ces_top, with the reference model as scoreboard
module ces_tb;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  real core_period;
  real core_half;
  real run_limit_ns;
  string test_name;

  reg core_clk;
  reg hclk;
  reg tdm_ref;
  reg core_rst_n;
  reg hresetn;
  reg tdm_rst_n;
  real core_free_until;

  initial begin
    core_period = 12.0;
    void'($value$plusargs("period_ns=%f", core_period));
    core_half = core_period / 2.0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    core_clk = 0;
    hclk = 0;
    tdm_ref = 0;
    core_rst_n = 1;
    hresetn = 1;
    tdm_rst_n = 1;
    core_free_until = 0.0;
    // asserted with an edge, so that every asynchronous reset acts at once
    #0.2;
    core_rst_n = 0;
    hresetn = 0;
    tdm_rst_n = 0;
  end

  // non-integer phases between the three clocks
  initial begin
    #0.9;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #10.0 hclk = ~hclk;
  end

  // tdm_ref can be stopped in runs that need no tributary
  reg tdm_clock_on = 1;
  initial begin
    #1.3;
    forever #7.629 tdm_ref = tdm_clock_on ? ~tdm_ref : 1'b0;
  end

  // ------------------------------------------------------------------
  // Design, model and bench components
  // ------------------------------------------------------------------

  wire        gem_valid;
  wire        gem_ready;
  wire [31:0] gem_data;
  wire [11:0] gem_port_id;
  wire        gem_sof;
  wire        gem_eof;
  wire        gem_err;
  reg  [29:0] pon_sfc;
  reg         pon_frame_sync;
  reg  [31:0] pon_eqd;
  reg         pon_eqd_load;
  wire        hsel;
  wire [11:0] haddr;
  wire [1:0]  htrans;
  wire        hwrite;
  wire [2:0]  hsize;
  wire [31:0] hwdata;
  wire        hready;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire [15:0] trib_clk;
  wire [15:0] trib_data;
  wire [15:0] trib_frame;
  wire        irq;
  wire [15:0] scan_out;

  ces_top dut (
    .gem_valid      (gem_valid),
    .gem_ready      (gem_ready),
    .gem_data       (gem_data),
    .gem_port_id    (gem_port_id),
    .gem_sof        (gem_sof),
    .gem_eof        (gem_eof),
    .gem_err        (gem_err),
    .pon_sfc        (pon_sfc),
    .pon_frame_sync (pon_frame_sync),
    .pon_eqd        (pon_eqd),
    .pon_eqd_load   (pon_eqd_load),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .tdm_ref        (tdm_ref),
    .tdm_rst_n      (tdm_rst_n),
    .trib_clk       (trib_clk),
    .trib_data      (trib_data),
    .trib_frame     (trib_frame),
    .irq            (irq),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n)
  );

  ces_model model ();

  ces_gem_source gem (
    .core_clk    (core_clk),
    .gem_valid   (gem_valid),
    .gem_ready   (gem_ready),
    .gem_data    (gem_data),
    .gem_port_id (gem_port_id),
    .gem_sof     (gem_sof),
    .gem_eof     (gem_eof),
    .gem_err     (gem_err)
  );

  ces_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  genvar gi;
  generate
    for (gi = 0; gi < 16; gi = gi + 1) begin : g_trib
      ces_trib_monitor u_mon (
        .index      (4'(gi)),
        .tdm_ref    (tdm_ref),
        .trib_clk   (trib_clk[gi]),
        .trib_data  (trib_data[gi]),
        .trib_frame (trib_frame[gi])
      );

      always begin
        #1000.0;
        u_mon.nco_advance(model.horizon_now - 3000.0);
      end
    end
  endgenerate

  // ------------------------------------------------------------------
  // Errors and the end of a run
  // ------------------------------------------------------------------

  // a run-time bound keeps Verilator from unrolling loops over circuits
  integer circuits = 16;
  integer errors;
  initial errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 40)
      $display("ERROR t=%0.1f bench: %s", $realtime, text);
  endtask

  function automatic integer monitor_errors();
    integer sum;
    sum = 0;
    sum = sum + g_trib[0].u_mon.errors + g_trib[1].u_mon.errors + g_trib[2].u_mon.errors
              + g_trib[3].u_mon.errors + g_trib[4].u_mon.errors + g_trib[5].u_mon.errors
              + g_trib[6].u_mon.errors + g_trib[7].u_mon.errors + g_trib[8].u_mon.errors
              + g_trib[9].u_mon.errors + g_trib[10].u_mon.errors + g_trib[11].u_mon.errors
              + g_trib[12].u_mon.errors + g_trib[13].u_mon.errors + g_trib[14].u_mon.errors
              + g_trib[15].u_mon.errors;
    return sum;
  endfunction

  function automatic longint nco_checked_total();
    return g_trib[0].u_mon.nco_checked + g_trib[1].u_mon.nco_checked + g_trib[2].u_mon.nco_checked
         + g_trib[3].u_mon.nco_checked + g_trib[4].u_mon.nco_checked + g_trib[5].u_mon.nco_checked
         + g_trib[6].u_mon.nco_checked + g_trib[7].u_mon.nco_checked + g_trib[8].u_mon.nco_checked
         + g_trib[9].u_mon.nco_checked + g_trib[10].u_mon.nco_checked + g_trib[11].u_mon.nco_checked
         + g_trib[12].u_mon.nco_checked + g_trib[13].u_mon.nco_checked + g_trib[14].u_mon.nco_checked
         + g_trib[15].u_mon.nco_checked;
  endfunction

  function automatic integer words_seen(input integer c);
    case (c)
      0: return g_trib[0].u_mon.data_words_seen;
      1: return g_trib[1].u_mon.data_words_seen;
      2: return g_trib[2].u_mon.data_words_seen;
      3: return g_trib[3].u_mon.data_words_seen;
      4: return g_trib[4].u_mon.data_words_seen;
      5: return g_trib[5].u_mon.data_words_seen;
      6: return g_trib[6].u_mon.data_words_seen;
      7: return g_trib[7].u_mon.data_words_seen;
      8: return g_trib[8].u_mon.data_words_seen;
      9: return g_trib[9].u_mon.data_words_seen;
      10: return g_trib[10].u_mon.data_words_seen;
      11: return g_trib[11].u_mon.data_words_seen;
      12: return g_trib[12].u_mon.data_words_seen;
      13: return g_trib[13].u_mon.data_words_seen;
      14: return g_trib[14].u_mon.data_words_seen;
      default: return g_trib[15].u_mon.data_words_seen;
    endcase
  endfunction

  function automatic integer words_seen_all(input integer c);
    case (c)
      0: return g_trib[0].u_mon.words_seen;
      default: return g_trib[1].u_mon.words_seen;
    endcase
  endfunction

  function automatic integer frames_seen(input integer c);
    case (c)
      0: return g_trib[0].u_mon.frames_seen;
      1: return g_trib[1].u_mon.frames_seen;
      2: return g_trib[2].u_mon.frames_seen;
      3: return g_trib[3].u_mon.frames_seen;
      4: return g_trib[4].u_mon.frames_seen;
      5: return g_trib[5].u_mon.frames_seen;
      6: return g_trib[6].u_mon.frames_seen;
      7: return g_trib[7].u_mon.frames_seen;
      8: return g_trib[8].u_mon.frames_seen;
      9: return g_trib[9].u_mon.frames_seen;
      10: return g_trib[10].u_mon.frames_seen;
      11: return g_trib[11].u_mon.frames_seen;
      12: return g_trib[12].u_mon.frames_seen;
      13: return g_trib[13].u_mon.frames_seen;
      14: return g_trib[14].u_mon.frames_seen;
      default: return g_trib[15].u_mon.frames_seen;
    endcase
  endfunction

  function automatic integer idle_seen(input integer c);
    case (c)
      0: return g_trib[0].u_mon.idle_samples;
      1: return g_trib[1].u_mon.idle_samples;
      2: return g_trib[2].u_mon.idle_samples;
      3: return g_trib[3].u_mon.idle_samples;
      4: return g_trib[4].u_mon.idle_samples;
      5: return g_trib[5].u_mon.idle_samples;
      6: return g_trib[6].u_mon.idle_samples;
      7: return g_trib[7].u_mon.idle_samples;
      8: return g_trib[8].u_mon.idle_samples;
      9: return g_trib[9].u_mon.idle_samples;
      10: return g_trib[10].u_mon.idle_samples;
      11: return g_trib[11].u_mon.idle_samples;
      12: return g_trib[12].u_mon.idle_samples;
      13: return g_trib[13].u_mon.idle_samples;
      14: return g_trib[14].u_mon.idle_samples;
      default: return g_trib[15].u_mon.idle_samples;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Word loads seen at the tributaries, for the fragment scheduler
  // ------------------------------------------------------------------

  real load_t [0:15];
  real load_prev_t [0:15];
  real flag_load_t [0:15];
  real load_word_ns [0:15];
  integer loads [0:15];

  initial begin
    for (int c = 0; c < circuits; c++) begin
      load_t[c] = -1.0e9;
      load_prev_t[c] = -1.0e9;
      flag_load_t[c] = -1.0e9;
      load_word_ns[c] = 15625.0;
      loads[c] = 0;
    end
  end

  task automatic note_load(input integer c, input real t, input bit flag);
    if (t - load_t[c] > 10000.0 && t - load_t[c] < 30000.0)
      load_word_ns[c] = t - load_t[c];
    else
      load_word_ns[c] = tr_t1[c] ? 20725.0 : 15625.0;
    load_prev_t[c] = load_t[c];
    load_t[c] = t;
    if (flag)
      flag_load_t[c] = t;
    loads[c] = loads[c] + 1;
  endtask

  // ------------------------------------------------------------------
  // Phases of trib_clk checked by the monitors
  // ------------------------------------------------------------------

  integer phases_checked;
  integer phases_stopped;
  integer shortest_high;
  integer shortest_low;

  initial begin
    phases_checked = 0;
    phases_stopped = 0;
    shortest_high = 1 << 30;
    shortest_low = 1 << 30;
  end

  // a high phase that a disable or a reset cuts short is counted apart
  task automatic note_phase(input bit high, input integer length, input bit stopped);
    if (stopped)
      phases_stopped = phases_stopped + 1;
    else begin
      phases_checked = phases_checked + 1;
      if (high && length < shortest_high)
        shortest_high = length;
      if (!high && length < shortest_low)
        shortest_low = length;
    end
  endtask

  // ------------------------------------------------------------------
  // PON timing inputs
  // ------------------------------------------------------------------

  integer frame_cycles;
  integer frame_count;
  integer cycle_count;
  reg     eqd_load_request;
  reg [31:0] eqd_request_value;

  initial begin
    pon_sfc = 30'd1000;
    pon_frame_sync = 0;
    pon_eqd = 0;
    pon_eqd_load = 0;
    frame_cycles = 10417;
    frame_count = 0;
    cycle_count = 0;
    eqd_load_request = 0;
    eqd_request_value = 0;
  end

  always @(posedge core_clk) begin
    cycle_count <= cycle_count + 1;
    // what the design samples at this edge
    if (pon_eqd_load)
      model.pon_eqd_load(pon_eqd, pon_frame_sync);
    if (pon_frame_sync)
      model.pon_frame_sync(pon_sfc);

    pon_frame_sync <= 0;
    pon_eqd_load <= 0;
    if (frame_count + 1 >= frame_cycles) begin
      frame_count <= 0;
      pon_frame_sync <= 1;
      pon_sfc <= pon_sfc + 1;
    end else
      frame_count <= frame_count + 1;
    if (eqd_load_request) begin
      eqd_load_request <= 0;
      pon_eqd_load <= 1;
      pon_eqd <= eqd_request_value;
    end else
      pon_eqd <= $urandom;
  end

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  localparam [11:0] A_ID = 12'h000;
  localparam [11:0] A_STATUS = 12'h004;
  localparam [11:0] A_IRQ_STATUS = 12'h008;
  localparam [11:0] A_IRQ_ENABLE = 12'h00C;
  localparam [11:0] A_TEQD = 12'h010;
  localparam [11:0] A_TOD_SFC = 12'h014;
  localparam [11:0] A_TOD_NS = 12'h018;
  localparam [11:0] A_TOD_CTRL = 12'h01C;
  localparam [11:0] A_GAIN_ADAPT = 12'h020;
  localparam [11:0] A_GAIN_DIFF = 12'h024;
  localparam [11:0] A_LOCK_THRESH = 12'h028;
  localparam [11:0] A_CIRCUIT = 12'h100;
  localparam [11:0] A_FREQ = 12'h200;
  localparam [11:0] A_LOCK = 12'h240;
  localparam [11:0] A_AIS = 12'h244;
  localparam [11:0] A_HWM = 12'h248;
  localparam [11:0] A_SAT = 12'h24C;
  localparam [11:0] A_UNMATCHED = 12'h250;
  localparam [11:0] A_TOD_NOW = 12'h254;
  localparam [11:0] A_FILL = 12'h280;
  localparam [11:0] A_COUNT = 12'h400;

  task automatic reg_write(input [11:0] addr, input [31:0] data);
    bit error;
    ahb.write(addr, data, error);
    if (error)
      fail($sformatf("write %h answered ERROR", addr));
  endtask

  // hclk register read, compared with the model's copy
  task automatic reg_check(input [11:0] addr);
    bit error;
    reg [31:0] data;
    real t_req;
    real t_resp;
    ahb.read(addr, data, error, t_req, t_resp);
    if (error)
      fail($sformatf("read %h answered ERROR", addr));
    else if (data != model.ahb_local_read(addr))
      fail($sformatf("register %h read %h, expected %h", addr, data, model.ahb_local_read(addr)));
  endtask

  task automatic reg_read(input [11:0] addr, output [31:0] data);
    bit error;
    real t_req;
    real t_resp;
    ahb.read(addr, data, error, t_req, t_resp);
    if (error)
      fail($sformatf("read %h answered ERROR", addr));
  endtask

  // core register read, judged by the model once its events are known
  task automatic core_read(input [11:0] addr, output [31:0] data);
    bit error;
    real t_req;
    real t_resp;
    ahb.read(addr, data, error, t_req, t_resp);
    if (error)
      fail($sformatf("core read %h answered ERROR", addr));
    else
      model.check_core_read(addr, data, t_req, t_resp);
  endtask

  task automatic core_check(input [11:0] addr);
    reg [31:0] data;
    core_read(addr, data);
  endtask

  task automatic irq_status_check();
    reg [31:0] data;
    bit error;
    real t_req;
    real t_resp;
    ahb.read(A_IRQ_STATUS, data, error, t_req, t_resp);
    if (error)
      fail("IRQ_STATUS read answered ERROR");
    else begin
      if (data[31:21] != 0)
        fail($sformatf("IRQ_STATUS unused bits %h", data));
      model.check_irq_status(data[20:0], t_req);
    end
  endtask

  task automatic wait_cfg_idle();
    reg [31:0] status;
    integer polls;
    polls = 0;
    do begin
      reg_read(A_STATUS, status);
      polls = polls + 1;
    end while (status[0] && polls < 200);
    if (status[0])
      fail("STATUS.cfg_busy stuck at 1");
  endtask

  task automatic set_circuit(input integer c, input bit enable, input bit t1, input bit differential,
                             input integer rsel, input [11:0] port_id);
    reg [31:0] value;
    value = {4'd0, port_id, 10'd0, rsel[1:0], 1'b0, differential, t1, enable};
    reg_write(A_CIRCUIT + 4 * c, value);
  endtask

  // ------------------------------------------------------------------
  // Fragments
  // ------------------------------------------------------------------

  // per-circuit traffic
  localparam integer T_NONE = 0;
  localparam integer T_LINE = 1;
  localparam integer T_PACED = 2;

  integer    tr_mode [0:15];
  integer    tr_frames [0:15];
  real       tr_pace_ns [0:15];
  real       tr_next_due [0:15];
  reg [15:0] tr_seq [0:15];
  reg [31:0] tr_ts_base [0:15];
  real       tr_ts_step [0:15];
  reg [31:0] tr_ts_offset [0:16*8-1];
  integer    tr_index [0:15];
  reg        tr_avoid [0:15];
  reg        tr_hold [0:15];
  reg        tr_t1 [0:15];
  reg [11:0] tr_port [0:15];
  integer    tr_sent [0:15];
  integer    tr_burst_circuit;
  integer    tr_burst_left;
  reg        feeder_on;
  reg        filler_on;
  integer    line_next;

  initial begin
    for (int c = 0; c < circuits; c++) begin
      tr_mode[c] = T_NONE;
      tr_frames[c] = 1;
      tr_pace_ns[c] = 125000.0;
      tr_next_due[c] = 0.0;
      tr_seq[c] = 16'(c * 1000);
      tr_ts_base[c] = 32'h6000_0000 + c * 32'h0010_0000;
      tr_ts_step[c] = 125000.0;
      for (int i = 0; i < 8; i++)
        tr_ts_offset[c * 8 + i] = 0;
      tr_index[c] = 0;
      tr_avoid[c] = 0;
      tr_hold[c] = 0;
      tr_t1[c] = 0;
      tr_port[c] = 12'h100 + c;
      tr_sent[c] = 0;
    end
    tr_burst_circuit = -1;
    tr_burst_left = 0;
    feeder_on = 0;
    filler_on = 0;
    line_next = 0;
  end

  function automatic integer centre(input integer c);
    return tr_t1[c] ? 60 : 64;
  endfunction

  function automatic integer frame_len(input integer c);
    return tr_t1[c] ? 6 : 8;
  endfunction

  function automatic [31:0] payload_word(input integer c, input integer tag);
    return {c[3:0], 4'h5, 8'hEE, tag[15:0]};
  endfunction

  // the first eight fragments of a circuit may carry an offset
  function automatic [31:0] fragment_ts(input integer c, input integer index);
    reg [31:0] ts;
    ts = tr_ts_base[c] + 32'($rtoi(tr_ts_step[c] * index));
    if (index < 8)
      ts = ts + tr_ts_offset[c * 8 + index];
    return ts;
  endfunction

  // A whole fragment with the given control fields. bad_word puts gem_err on
  // that word; eof_word moves gem_eof (-1 for the right place, -2 for none).
  task automatic send_fragment(input integer c, input integer frames, input [15:0] seq,
                               input bit lbit, input [31:0] ts,
                               input integer bad_word = -1, input integer eof_word = -1,
                               input integer length_field = -1, input [11:0] port = 12'hFFF,
                               input integer words = -1);
    integer length;
    integer total;
    reg [9:0] lf;
    reg [11:0] pid;
    length = frames * (tr_t1[c] ? 6 : 8);
    lf = (length_field >= 0) ? length_field[9:0] : length[9:0];
    pid = (port != 12'hFFF) ? port : tr_port[c];
    total = (words >= 0) ? words : length + 2;
    if (eof_word == -1)
      eof_word = total - 1;
    gem.push_fragment(c, total, {seq, lbit, 1'b0, 4'b0000, lf}, ts, pid, bad_word, eof_word);
  endtask

  // Fragment sizes from a repeating list, for the lock runs
  integer tr_pattern [0:16*4-1];
  integer tr_pattern_length [0:15];
  integer tr_pattern_next [0:15];

  initial begin
    for (int c = 0; c < 16; c++) begin
      tr_pattern_length[c] = 0;
      tr_pattern_next[c] = 0;
    end
  end

  task automatic set_pattern(input integer c, input integer first, input integer second = 0,
                             input integer third = 0, input integer fourth = 0);
    tr_pattern[4 * c] = first;
    tr_pattern[4 * c + 1] = second;
    tr_pattern[4 * c + 2] = third;
    tr_pattern[4 * c + 3] = fourth;
    tr_pattern_length[c] = (second == 0) ? 1 : (third == 0) ? 2 : (fourth == 0) ? 3 : 4;
    tr_pattern_next[c] = 0;
  endtask

  // the next fragment of a circuit's own sequence
  task automatic next_fragment(input integer c);
    if (tr_pattern_length[c] > 0) begin
      tr_frames[c] = tr_pattern[4 * c + tr_pattern_next[c]];
      tr_pattern_next[c] = (tr_pattern_next[c] + 1) % tr_pattern_length[c];
    end
    send_fragment(c, tr_frames[c], tr_seq[c], 1'b0, fragment_ts(c, tr_index[c]));
    tr_seq[c] = tr_seq[c] + 1;
    tr_index[c] = tr_index[c] + 1;
    tr_sent[c] = tr_sent[c] + 1;
  endtask

  // the next fragment of a circuit, once no read of it is near
  task automatic next_fragment_clear(input integer c);
    integer n;
    n = 0;
    while (!window_ok(c, tr_frames[c] * frame_len(c) + 2) && n < 100000) begin
      @(posedge core_clk);
      n = n + 1;
    end
    next_fragment(c);
  endtask

  // an unmatched fragment of ten words, for a full line
  task automatic filler_fragment();
    send_fragment(0, 1, 16'h0000, 1'b0, 32'h0, -1, -1, -1, 12'hF0F);
  endtask

  // A read near a control word or commit would make the fill uncertain, so
  // a circuit that asks for it is not sent to while a read may come.
  function automatic bit window_ok(input integer c, input integer words);
    real now;
    real span_end;
    real l;
    real slack;
    if (!tr_avoid[c])
      return 1;
    now = $realtime;
    if (now - load_t[c] > 2.0 * load_word_ns[c] + 5000.0)
      return 0;
    span_end = now + (gem.depth() + words + 4) * core_period + model.pipe_ns;
    slack = tr_t1[c] ? 700.0 : 100.0;
    for (int k = 0; k <= 2; k++) begin
      l = load_t[c] + k * load_word_ns[c];
      if (span_end > l - model.read_early_ns - model.pipe_ns - slack
          && now < l + model.read_late_ns + model.pipe_ns + slack)
        return 0;
    end
    return 1;
  endfunction

  always @(posedge core_clk) begin : feeder
    integer pick;
    integer f;
    if (feeder_on && gem.depth() < 3) begin
      pick = -1;
      for (int k = 0; k < 16 && pick < 0; k++) begin
        integer c;
        c = (line_next + k) % 16;
        if (tr_mode[c] == T_PACED && !tr_hold[c] && tr_next_due[c] <= $realtime) begin
          f = tr_t1[c] ? 6 : 8;
          if (window_ok(c, tr_frames[c] * f + 2)) begin
            pick = c;
            tr_next_due[c] = tr_next_due[c] + tr_pace_ns[c];
          end
        end
      end
      if (pick < 0 && tr_burst_left > 0 && tr_burst_circuit >= 0) begin
        if (window_ok(tr_burst_circuit, 8)) begin
          pick = tr_burst_circuit;
          tr_burst_left = tr_burst_left - 1;
        end
      end
      for (int k = 0; k < 16 && pick < 0; k++) begin
        integer c;
        c = (line_next + k) % 16;
        if (tr_mode[c] == T_LINE && !tr_hold[c]) begin
          f = tr_t1[c] ? 6 : 8;
          if (window_ok(c, tr_frames[c] * f + 2))
            pick = c;
        end
      end
      if (pick >= 0) begin
        next_fragment(pick);
        line_next = (pick + 1) % 16;
      end else if (filler_on)
        filler_fragment();
    end
  end

  // ------------------------------------------------------------------
  // Resets and bring-up
  // ------------------------------------------------------------------

  task automatic wait_core_cycles(input integer n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_ns(input real t);
    #(t);
  endtask

  // hresetn is released synchronously to hclk by the fabric
  task automatic release_hresetn();
    @(posedge hclk);
    #1.0;
    hresetn = 1;
    model.ahb_reset_release();
  endtask

  task automatic wait_gem_ready();
    integer n;
    n = 0;
    while (!gem_ready && n < 2000) begin
      @(posedge core_clk);
      n = n + 1;
    end
    if (!gem_ready)
      fail("gem_ready did not rise after the core reset");
    model.core_ready();
    core_free_until = $realtime + model.restart_ns + 1000.0;
  endtask

  task automatic release_tdm();
    #3.17;
    tdm_rst_n = 1;
    model.tdm_reset(0);
  endtask

  task automatic bring_up();
    model.core_edge_ref = 0.9 + core_half;
    model.core_period = core_period;
    model.ahb_reset_assert();
    model.core_reset_assert();
    model.tdm_reset(1);
    core_free_until = 0.0;
    #47.3;
    release_hresetn();
    #31.1;
    core_rst_n = 1;
    model.core_reset_release();
    // gem_ready must stay low through the memory clear
    repeat (500) begin
      @(posedge core_clk);
      if (gem_ready)
        fail("gem_ready high during the memory clear");
    end
    wait_gem_ready();
    reg_check(A_ID);
  endtask

  // ------------------------------------------------------------------
  // End of a run
  // ------------------------------------------------------------------

  task automatic read_everything();
    reg [31:0] data;
    for (int c = 0; c < circuits; c++) begin
      core_check(A_FREQ + 4 * c);
      core_check(A_FILL + 4 * c);
      for (int k = 0; k < circuits / 2; k++)
        core_check(A_COUNT + 32 * c + 4 * k);
    end
    core_check(A_LOCK);
    core_check(A_AIS);
    core_check(A_SAT);
    core_check(A_UNMATCHED);
    core_check(A_TOD_NOW);
    irq_status_check();
  endtask

  integer hwm_seen;
  integer decimations_due [0:15];
  initial begin
    hwm_seen = 0;
    for (int c = 0; c < 16; c++)
      decimations_due[c] = 0;
  end

  task automatic read_hwm();
    reg [31:0] data;
    core_read(A_HWM, data);
    hwm_seen = data;
  endtask

  task automatic finish_run();
    integer total;
    integer pending;
    feeder_on = 0;
    filler_on = 0;
    read_everything();
    wait_ns(model.lag_ns + 4000.0);
    pending = model.checks_pending(0);
    if (pending != 0)
      fail($sformatf("%0d register checks still pending", pending));
    for (int c = 0; c < circuits; c++)
      if (model.decimations[c] < decimations_due[c])
        fail($sformatf("circuit %0d made %0d decimations, fewer than %0d", c, model.decimations[c],
                       decimations_due[c]));
    total = errors + model.errors + ahb.errors + monitor_errors();
    $display("FIGURE cycles %0d", cycle_count);
    $display("run %s: %0d GEM words, %0d fragments committed, %0d register checks, %0d NCO cycles checked",
             test_name, model.words_taken, model.fragments_committed, model.checks_done, nco_checked_total());
    $display("run %s: %0d AHB transfers, %0d ambiguous control words, %0d reads resolved by a commit",
             test_name, ahb.transfers, model.ambiguous_controls, model.resolved_reads);
    if (phases_checked > 0)
      $display("run %s: %0d trib_clk phases checked, shortest high %0d and low %0d tdm_ref cycles, %0d cut short by a disable or reset",
               test_name, phases_checked, shortest_high, shortest_low, phases_stopped);
    if (total == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Common steps of the tests
  // ------------------------------------------------------------------

  task automatic enable_circuits(input integer first, input integer last, input bit differential,
                                 input integer rsel, input bit mixed_types);
    for (int c = first; c <= last; c++) begin
      tr_t1[c] = mixed_types ? c[0] : 1'b0;
      set_circuit(c, 1, tr_t1[c], differential, rsel, tr_port[c]);
    end
  endtask

  task automatic prefill(input integer c, input integer fragments);
    repeat (fragments)
      next_fragment(c);
  endtask

  task automatic drain_source();
    integer n;
    n = 0;
    while (gem.depth() > 0 && n < 100000) begin
      @(posedge core_clk);
      n = n + 1;
    end
    wait_core_cycles(4);
  endtask

  // FREQ of every circuit, and a few status registers
  task automatic sweep_reads();
    for (int c = 0; c < circuits; c++)
      core_check(A_FREQ + 4 * c);
    core_check(A_LOCK);
    core_check(A_AIS);
  endtask

  // ------------------------------------------------------------------
  // workload: line rate on all 16 circuits
  // ------------------------------------------------------------------

  task automatic test_workload();
    integer window;
    integer words_per_kcycle;
    real start_t;
    bring_up();
    reg_write(A_GAIN_ADAPT, {16'h0400, 16'h8000});
    reg_write(A_GAIN_DIFF, {16'h0010, 16'h0100});
    reg_write(A_LOCK_THRESH, 32'd16);
    reg_write(A_IRQ_ENABLE, 32'h001F_0000);

    // even circuits E1, odd T1; 0 to 7 adaptive at line rate, 8 to 15
    // differential at their own rate
    for (int c = 0; c < circuits; c++) begin
      tr_t1[c] = c[0];
      set_circuit(c, 1, tr_t1[c], c >= 8, 0, tr_port[c]);
      tr_mode[c] = (c >= 8) ? T_PACED : T_LINE;
      tr_avoid[c] = (c < 8);
    end
    wait_cfg_idle();

    // up to the centre while the tributaries are held in reset
    for (int c = 0; c < circuits; c++)
      prefill(c, centre(c) / frame_len(c));
    drain_source();

    // Released together, the differential tributaries request their words
    // in the same cycles, which gives the bursts of playout samples.
    release_tdm();
    start_t = $realtime;
    for (int c = 8; c < 16; c++)
      tr_next_due[c] = start_t + 125000.0;
    filler_on = 1;
    feeder_on = 1;
    wait_ns(4000.0);

    gem.cycles = 0;
    gem.taken = 0;
    gem.counting = 1;
    window = 50000;
    fork
      begin
        // samples of one circuit queued behind a burst of playout samples
        while (gem.counting) begin
          real burst_t;
          burst_t = flag_load_t[8] + 7.0 * load_word_ns[8];
          if (burst_t > $realtime + 200.0) begin
            wait_ns(burst_t - $realtime - 200.0);
            tr_burst_circuit = 1;
            tr_burst_left = 4;
          end
          wait_ns(20000.0);
        end
      end
      begin
        while (gem.counting) begin
          wait_ns(100000.0);
          if (gem.counting) begin
            sweep_reads();
            core_check(A_FILL + 4 * 0);
            core_check(A_FILL + 4 * 9);
            core_check(A_COUNT + 32 * 1 + 4 * 4);
          end
        end
      end
    join_none
    wait_core_cycles(window);
    gem.counting = 0;
    words_per_kcycle = (gem.cycles > 0) ? 32'((gem.taken * 1000) / gem.cycles) : 0;
    $display("FIGURE ingress_words_per_kcycle %0d", words_per_kcycle);
    $display("workload: %0d words in %0d cycles, gem_ready low in %0d of them",
             gem.taken, gem.cycles, gem.ready_low_cycles);
    feeder_on = 0;
    filler_on = 0;
    while (ahb.bus_lock)
      @(posedge hclk);
    read_hwm();
    $display("FIGURE sample_queue_hwm %0d", hwm_seen);
    if (hwm_seen < 2)
      fail($sformatf("sample-queue high-water mark %0d, the bursts did not queue", hwm_seen));
    for (int c = 0; c < circuits; c++)
      if (model.count_value[c * 8 + 6] != 0)
        fail($sformatf("circuit %0d lost pending timestamps", c));
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // playout: underrun, overrun, frame alignment, loops, EqD and ToD
  // ------------------------------------------------------------------

  reg  t1_periodic_done;
  reg  playout_running;
  integer t1_periodic_rises [0:2];

  // Records trib_clk of circuit 10 over three spans of 8,192 cycles; at the
  // nominal T1 word the accumulator returns to its start after each span.
  task automatic t1_word_check();
    reg window_bits [0:3*8192-1];
    for (int i = 0; i < 3 * 8192; i++) begin
      @(negedge tdm_ref);
      window_bits[i] = trib_clk[10];
    end
    for (int w = 0; w < 3; w++) begin
      t1_periodic_rises[w] = 0;
      for (int i = 1; i < 8192; i++)
        if (window_bits[w * 8192 + i] && !window_bits[w * 8192 + i - 1])
          t1_periodic_rises[w] = t1_periodic_rises[w] + 1;
    end
    for (int i = 0; i < 8192; i++)
      if (window_bits[i] != window_bits[8192 + i] || window_bits[i] != window_bits[16384 + i]) begin
        fail($sformatf("T1 trib_clk not periodic over 8192 tdm_ref cycles (cycle %0d)", i));
        break;
      end
    $display("T1 nominal word: %0d, %0d, %0d clock periods in three spans of 8192 cycles",
             t1_periodic_rises[0], t1_periodic_rises[1], t1_periodic_rises[2]);
    t1_periodic_done = 1;
  endtask

  // A restart of a running differential circuit with a new port ID, filled
  // again at once
  task automatic restart_running(input integer c, input [11:0] port);
    tr_hold[c] = 1;
    wait_ns(3000.0);
    tr_port[c] = port;
    set_circuit(c, 1, tr_t1[c], 1, 0, tr_port[c]);
    wait_cfg_idle();
    prefill(c, centre(c) / frame_len(c));
    tr_next_due[c] = $realtime + 125000.0;
    tr_hold[c] = 0;
  endtask

  task automatic test_playout();
    integer words_at_64;
    real start_t;
    reg [31:0] data;
    reg [29:0] sfc;
    // a PON frame shorter than 125 us, which the block does not depend on
    frame_cycles = 1000;
    bring_up();

    // a ToD load before any circuit is enabled, with timestamps near
    // 0x6000_0000 far from the local time
    sfc = pon_sfc;
    reg_write(A_TOD_SFC, {2'b00, sfc + 30'd2});
    reg_write(A_TOD_NS, 32'h5FF0_0000);
    reg_write(A_TOD_CTRL, 32'd1);
    begin
      integer polls;
      polls = 0;
      do begin
        reg_read(A_STATUS, data);
        polls = polls + 1;
        wait_ns(2000.0);
      end while (data[2] && polls < 100);
      if (data[2])
        fail("ToD load before enable was not applied");
    end
    core_check(A_TOD_NOW);

    reg_write(A_GAIN_ADAPT, {16'h1000, 16'h4000});
    reg_write(A_GAIN_DIFF, {16'h0800, 16'h4000});
    reg_write(A_LOCK_THRESH, 32'd100);
    reg_write(A_IRQ_ENABLE, 32'h001F_FFFF);

    // 0 E1 underrun, 1 T1 overrun (10% fast), 2 and 6 adaptive fast and
    // slow, 3, 5, 7, 8 and 14 differential with the far end at -5% to +5%
    // in the timestamps (scaled from +-50 ppm to give a slope within one
    // decimation), 4 gap and L bit, 9 E1 switched to T1, 10 T1 on the
    // nominal word, 11 R = 16 and an overrun that empties the buffer,
    // 12 T1 adaptive, 13 differential at 0 ppm and restarted,
    // 15 saturation
    for (int c = 0; c < circuits; c++)
      tr_t1[c] = 0;
    tr_t1[1] = 1;
    tr_t1[5] = 1;
    tr_t1[8] = 1;
    tr_t1[10] = 1;
    tr_t1[12] = 1;
    tr_t1[14] = 1;
    for (int c = 0; c < circuits; c++) begin
      bit differential;
      differential = c == 3 || c == 5 || c == 7 || c == 8 || c >= 13;
      set_circuit(c, 1, tr_t1[c], differential, (c == 11) ? 1 : 0, tr_port[c]);
      tr_avoid[c] = !differential;
    end
    tr_ts_step[3] = 131250.0;
    tr_ts_step[5] = 131250.0;
    tr_ts_step[7] = 118750.0;
    tr_ts_step[8] = 118750.0;
    tr_ts_step[14] = 122500.0;
    // Circuit 15 gets differences near 2^30 ns, which are seen modulo 2^25.
    // Its samples 1 to 7 are +12, +8, +16, -10, +17, +8 and +8 ms. The
    // first, third, fourth and fifth saturate, +17 ms wrapping to -16.55 ms
    // on the way. The decimation leaves the correction near 500,000, just
    // inside its clamp, so every one of these samples shows in the word and
    // the tributary then runs close to the fastest E1 rate.
    tr_ts_offset[15 * 8 + 1] = 32'h4000_0000 - 32'd12_000_000;
    tr_ts_offset[15 * 8 + 2] = 32'h4000_0000 - 32'd8_000_000;
    tr_ts_offset[15 * 8 + 3] = 32'h4000_0000 - 32'd16_000_000;
    tr_ts_offset[15 * 8 + 4] = 32'h4000_0000 + 32'd10_000_000;
    tr_ts_offset[15 * 8 + 5] = 32'h4000_0000 - 32'd17_000_000;
    tr_ts_offset[15 * 8 + 6] = 32'h4000_0000 - 32'd8_000_000;
    tr_ts_offset[15 * 8 + 7] = 32'h4000_0000 - 32'd8_000_000;
    wait_cfg_idle();

    prefill(0, 8);
    prefill(1, 21);
    prefill(2, 10);
    prefill(6, 8);
    for (int c = 0; c < circuits; c++)
      if (c == 3 || c == 5 || c == 7 || c == 8 || c == 14)
        prefill(c, centre(c) / frame_len(c));
    // a sequence gap of one fragment and an L-bit fragment
    next_fragment(4);
    tr_seq[4] = tr_seq[4] + 1;
    next_fragment(4);
    send_fragment(4, 1, tr_seq[4], 1'b1, 32'h0);
    tr_seq[4] = tr_seq[4] + 1;
    prefill(4, 5);
    prefill(9, 8);
    prefill(11, 8);
    prefill(12, 10);
    prefill(13, 8);
    prefill(15, 8);
    drain_source();

    release_tdm();
    start_t = $realtime;
    for (int c = 0; c < circuits; c++)
      tr_next_due[c] = start_t + 125000.0;
    for (int c = 1; c < circuits; c++)
      if (c != 10)
        tr_mode[c] = T_PACED;
    tr_pace_ns[1] = 125000.0 / 1.1;
    tr_pace_ns[2] = 125000.0 / 1.1;
    tr_pace_ns[6] = 125000.0 / 0.9;
    feeder_on = 1;
    t1_periodic_done = 0;
    playout_running = 1;

    fork
      begin
        wait_ns(20000.0);
        t1_word_check();
      end
      begin
        // An overrun whose slip would empty the buffer: it is emptied
        // instead, plays AIS and resumes data on a frame start.
        wait_ns(150000.0);
        tr_hold[11] = 1;
        next_fragment_clear(11);
        next_fragment_clear(11);
        tr_frames[11] = 8;
        next_fragment_clear(11);
        tr_frames[11] = 1;
        tr_next_due[11] = $realtime + 125000.0;
        tr_hold[11] = 0;
      end
      begin
        // E1 switched to T1 while running
        wait_ns(300000.0);
        tr_hold[9] = 1;
        wait_ns(3000.0);
        tr_t1[9] = 1;
        set_circuit(9, 1, 1, 0, 0, tr_port[9]);
        wait_cfg_idle();
        prefill(9, 10);
        tr_next_due[9] = $realtime + 125000.0;
        tr_hold[9] = 0;
      end
      begin
        // a differential circuit restarted takes its reference again
        wait_ns(200000.0);
        restart_running(13, 12'h70D);
      end
      begin
        // EqD update, a TEQD change and a ToD load while the loops run
        wait_ns(400000.0);
        core_check(A_TOD_NOW);
        eqd_request_value = 32'd2_000_000;
        eqd_load_request = 1;
        wait_ns(70000.0);
        core_check(A_TOD_NOW);
        reg_write(A_TEQD, 32'd5000);
        wait_ns(70000.0);
        core_check(A_TOD_NOW);
        sfc = pon_sfc;
        reg_write(A_TOD_SFC, {2'b00, sfc + 30'd2});
        reg_write(A_TOD_NS, 32'h1234_5678);
        reg_write(A_TOD_CTRL, 32'd1);
        wait_ns(100000.0);
        reg_read(A_STATUS, data);
        if (data[2])
          fail("ToD load while running was not applied");
        core_check(A_TOD_NOW);
        irq_status_check();
      end
      begin
        while (playout_running) begin
          wait_ns(100000.0);
          if (playout_running) begin
            sweep_reads();
            core_check(A_FILL + 4 * 0);
            core_check(A_FILL + 4 * 1);
            core_check(A_SAT);
            core_check(A_COUNT + 32 * 1 + 4 * 4);
          end
        end
      end
    join_none

    // underrun of circuit 0 after its 64 words
    while (words_seen(0) < 64 && $realtime < start_t + 1.3e6)
      wait_ns(2000.0);
    if (words_seen(0) < 64)
      fail("circuit 0 did not play its 64 words");
    words_at_64 = words_seen_all(0);
    // the AIS word of the underrun, then two more of the same frame
    while (words_seen_all(0) < words_at_64 + 3 && $realtime < start_t + 1.4e6)
      wait_ns(2000.0);
    core_check(A_AIS);
    core_check(A_COUNT + 32 * 0 + 4 * 5);
    while (!t1_periodic_done)
      wait_ns(10000.0);
    playout_running = 0;
    feeder_on = 0;
    for (int c = 0; c < circuits; c++)
      if (c == 3 || c == 5 || c == 7 || c == 8 || c == 14 || c == 15)
        decimations_due[c] = 1;
    $display("playout: decimations %0d %0d %0d %0d %0d %0d %0d, saturations %0d",
             model.decimations[2], model.decimations[3], model.decimations[5], model.decimations[6],
             model.decimations[7], model.decimations[8], model.decimations[14], model.saturations_seen);
    for (int c = 0; c < circuits; c++)
      if (c == 3 || c == 5 || c == 7 || c == 8 || c == 14 || c == 15)
        $display("playout: circuit %0d frequency word %h", c, model.l_freq[c]);
    // circuit 15 saturates four times and then runs near the E1 clamp
    if (model.saturations_seen != 4)
      fail($sformatf("%0d saturations, expected the 4 of circuit 15", model.saturations_seen));
    if (model.l_freq[15] < 32'h0800_0000 + 32'd400_000 || model.l_freq[15] > 32'h0800_0000 + 32'd524_287)
      fail($sformatf("circuit 15 frequency word %h, not close below the E1 clamp", model.l_freq[15]));
    $display("playout: tributary 15 showed %0d phases of 15 tdm_ref cycles", g_trib[15].u_mon.phases_at_minimum);
    if (g_trib[15].u_mon.phases_at_minimum == 0)
      fail("tributary 15 showed no phase of 15 tdm_ref cycles near the E1 clamp");
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // errors: lost, malformed and errored fragments
  // ------------------------------------------------------------------

  // Restarts of circuit c (T1, adaptive, R = 8) swept across the frequency
  // word that its eighth fragment brings. Eight one-frame T1 fragments stay
  // below the T1 centre, so the tributary plays AIS, which never has all
  // three outputs low. The disable of each restart must show as low outputs.
  // The restarts follow the last control word by 260 ns to 358 ns, so that
  // their disable begins before, during and after the transfer of that word.
  task automatic restart_sweep(input integer c, input integer trials, input real first_ns, input real step_ns);
    integer idle_before;
    tr_t1[c] = 1;
    tr_frames[c] = 1;
    tr_port[c] = 12'h900 + c;
    set_circuit(c, 1, 1, 0, 0, tr_port[c]);
    wait_cfg_idle();
    for (int i = 0; i < trials; i++) begin
      repeat (7)
        next_fragment(c);
      drain_source();
      wait_ns(2000.0);
      idle_before = idle_seen(c);
      next_fragment(c);
      wait_ns(first_ns + step_ns * i);
      tr_port[c] = tr_port[c] ^ 12'h010;
      set_circuit(c, 1, 1, 0, 0, tr_port[c]);
      wait_ns(1500.0);
      if (idle_seen(c) == idle_before)
        fail($sformatf("tributary %0d did not restart (restart %0d of the sweep)", c, i));
      wait_cfg_idle();
    end
  endtask

  // The disable of a restart shows as all three outputs low for longer than
  // any E1 low phase of trib_clk (17 tdm_ref cycles at most). The first bit
  // after it is launched at the tdm_ref edge where trib_clk first falls.
  task automatic first_bit_after_disable(input integer c, output bit started, output bit pulse,
                                         output integer idle_length, output real first_t);
    integer idle;
    integer n;
    reg prev_clk;
    started = 0;
    pulse = 0;
    idle = 0;
    idle_length = 0;
    first_t = $realtime;
    prev_clk = 0;
    n = 0;
    while (!started && n < 400) begin
      @(negedge tdm_ref);
      n = n + 1;
      if (!trib_clk[c] && !trib_data[c] && !trib_frame[c]) begin
        idle = idle + 1;
      end else begin
        if (idle >= 20 && idle_length == 0)
          idle_length = idle;
        idle = 0;
      end
      if (idle_length > 0 && prev_clk && !trib_clk[c]) begin
        started = 1;
        pulse = trib_frame[c];
        first_t = $realtime - 7.629;
      end
      prev_clk = trib_clk[c];
    end
  endtask

  // Restarts of circuit c whose CIRCUIT_CFG write has its address phase 0 to
  // 7 hclk cycles ahead of the first bit of an E1 word. A port-ID change
  // comes after eight fragments at R = 8, whose decimation has moved the
  // frequency word. A type change from E1 to T1 moves the word to the other
  // nominal one, and a change back to E1 follows at once. Each restart must
  // hold the outputs low for less than a microsecond and start with a frame
  // pulse on its first bit.
  localparam real E1_WORD_NS = 1024.0 * 15.258;

  integer launch_restarts;
  integer launch_misses;
  integer launch_idle_most;
  initial begin
    launch_restarts = 0;
    launch_misses = 0;
    launch_idle_most = 0;
  end

  task automatic check_restart(input integer c, input real launch, output real first_t);
    bit started;
    bit pulse;
    integer idle_length;
    first_bit_after_disable(c, started, pulse, idle_length, first_t);
    launch_restarts = launch_restarts + 1;
    if (idle_length > launch_idle_most)
      launch_idle_most = idle_length;
    if (!started)
      fail($sformatf("tributary %0d did not restart, address phase %0.1f ns from a word launch", c,
                     ahb.x_t_req[0] - launch));
    else if (!pulse) begin
      launch_misses = launch_misses + 1;
      fail($sformatf("tributary %0d restarted without a frame pulse on its first bit, address phase %0.1f ns from a word launch",
                     c, ahb.x_t_req[0] - launch));
    end else if (idle_length * 15.258 >= 1000.0)
      fail($sformatf("tributary %0d outputs low for %0d tdm_ref cycles at a restart", c, idle_length));
    wait_cfg_idle();
  endtask

  task automatic restart_at_launch(input integer c, input bit type_change, input integer trials);
    real launch;
    real first_t;
    reg [31:0] freq;
    integer n;
    first_t = $realtime;
    for (int i = 0; i < trials; i++) begin
      if (type_change) begin
        if (i > 0) begin
          tr_t1[c] = 0;
          set_circuit(c, 1, 0, 0, 0, tr_port[c]);
          check_restart(c, $realtime, first_t);
        end
      end else begin
        if (i == 0) begin
          set_circuit(c, 1, 0, 0, 0, tr_port[c]);
          check_restart(c, $realtime, first_t);
        end
        repeat (8)
          next_fragment(c);
        drain_source();
        n = 0;
        do begin
          wait_ns(250.0);
          reg_read(A_FREQ + 4 * c, freq);
          n = n + 1;
        end while (freq == model.nominal_word(0) && n < 40);
        if (freq == model.nominal_word(0))
          fail($sformatf("circuit %0d kept its nominal word after eight fragments", c));
      end

      // the address phase is sampled at the third hclk edge after the call
      launch = first_t;
      while (launch - 20.0 * (i % 8) - 60.0 < $realtime + 100.0)
        launch = launch + E1_WORD_NS;
      wait_ns(launch - 20.0 * (i % 8) - 60.0 - $realtime);
      if (type_change)
        tr_t1[c] = 1;
      else
        tr_port[c] = tr_port[c] ^ 12'h020;
      set_circuit(c, 1, tr_t1[c], 0, 0, tr_port[c]);
      check_restart(c, launch, first_t);
    end
  endtask

  // Polls to the load of the last but one word of the next frame that the
  // tributary starts. The read after the next load is a frame's first word.
  task automatic to_frame_end(input integer c);
    real flag_t;
    integer first;
    integer polls;
    flag_t = flag_load_t[c];
    polls = 0;
    while (flag_load_t[c] == flag_t && polls < 40000) begin
      @(posedge core_clk);
      polls = polls + 1;
    end
    first = loads[c];
    while (loads[c] < first + frame_len(c) - 2 && polls < 40000) begin
      @(posedge core_clk);
      polls = polls + 1;
    end
    if (polls >= 40000)
      fail($sformatf("tributary %0d loads no frame", c));
  endtask

  // Circuit 9 is E1 and differential with gains 0, and every sample after
  // its reference saturates, so SAT_COUNT counts them. In each trial the
  // ring's head is the fragment whose first word starts the next frame, and
  // a seven-frame fragment overruns the buffer at a time swept in 6 ns
  // steps across the read of that word, which comes about 70 ns after the
  // load of the word before it. Three one-frame fragments bring the fill
  // back above 72 for the next trial.
  task automatic slip_sweep();
    integer c;
    integer trials;
    integer sat_before;
    reg [31:0] data;
    c = 9;
    trials = 8;
    set_circuit(c, 1, 0, 1, 0, tr_port[c]);
    wait_cfg_idle();
    next_fragment(c);
    tr_ts_base[c] = tr_ts_base[c] - 32'd12_000_000;
    prefill(c, 10);
    drain_source();
    core_read(A_SAT, data);
    sat_before = data;
    do
      to_frame_end(c);
    while (words_seen(c) < 6 && $realtime < 2.0e6);
    for (int i = 0; i < trials; i++) begin
      real delay;
      if (i > 0)
        to_frame_end(c);
      delay = load_t[c] + load_word_ns[c] - 34.0 + 6.0 * i - $realtime;
      if (delay < 0.0)
        fail("slip sweep: the control word is late");
      else
        wait_ns(delay);
      tr_frames[c] = 7;
      next_fragment(c);
      tr_frames[c] = 1;
      prefill(c, 3);
    end
    to_frame_end(c);
    core_read(A_SAT, data);
    $display("errors: %0d trials of a slip near a head read, SAT_COUNT from %0d to %0d",
             trials, sat_before, data);
    irq_status_check();
  endtask

  task automatic test_errors();
    integer f;
    bring_up();
    for (int c = 0; c < 8; c++)
      tr_t1[c] = c[0];
    tr_port[4] = 12'h444;
    tr_port[5] = 12'h444;
    for (int c = 0; c < 8; c++)
      set_circuit(c, 1, tr_t1[c], (c == 2 || c == 3), 0, tr_port[c]);
    wait_cfg_idle();

    // circuit 0, E1: every drop rule between good fragments
    tr_seq[0] = 16'd100;
    next_fragment(0);
    send_fragment(0, 1, 16'd101, 1'b0, 32'h0, 4);                    // gem_err on a payload word
    next_fragment(0);                                                 // 101 takes its place
    send_fragment(0, 1, 16'd102, 1'b0, 32'h0, -1, 5, -1, 12'hFFF, 6); // eof early
    send_fragment(0, 1, 16'd102, 1'b0, 32'h0, -1, 10, -1, 12'hFFF, 11); // eof late
    send_fragment(0, 1, 16'd102, 1'b0, 32'h0, -1, -2, -1, 12'hFFF, 6);  // cut short by a new sof
    next_fragment(0);                                                 // 102, the cutting fragment
    send_fragment(0, 1, 16'd103, 1'b0, 32'h0, -1, -1, 0);             // length 0
    send_fragment(0, 1, 16'd103, 1'b0, 32'h0, -1, -1, 12);            // not whole frames
    send_fragment(0, 1, 16'd103, 1'b0, 32'h0, -1, 3, 128, 12'hFFF, 4);  // above 120
    send_fragment(0, 1, 16'd102, 1'b0, 32'h0);                        // duplicate
    send_fragment(0, 1, 16'd90, 1'b0, 32'h0);                         // behind
    gem.push(32'h1111_1111, 12'h100, 0, 0, 0);                        // words outside a fragment
    gem.push(32'h2222_2222, 12'h100, 0, 1, 0);
    next_fragment(0);                                                 // 103
    send_fragment(0, 1, 16'd104, 1'b1, 32'h0);                        // L bit
    tr_seq[0] = 16'd105;
    prefill(0, 3);
    drain_source();

    // circuit 1, T1: sequence gaps and their filler
    tr_seq[1] = 16'd200;
    next_fragment(1);
    drain_source();
    // two lost: 12 words of filler, with gem_ready low for one run of
    // exactly 12 cycles that starts five cycles after the control word
    send_fragment(1, 1, 16'd203, 1'b0, 32'h0);
    begin
      integer cycle;
      integer control_cycle;
      integer low_first;
      integer low_last;
      integer low_count;
      cycle = 0;
      control_cycle = -1;
      low_first = -1;
      low_last = -1;
      low_count = 0;
      while (gem.depth() > 0 && cycle < 200) begin
        @(posedge core_clk);
        cycle = cycle + 1;
        if (gem_valid && gem_ready && gem_sof && control_cycle < 0)
          control_cycle = cycle;
        if (gem_valid && !gem_ready) begin
          if (low_first < 0)
            low_first = cycle;
          low_last = cycle;
          low_count = low_count + 1;
        end
      end
      $display("errors: filler of 12 words, gem_ready low in %0d cycles, from %0d to %0d cycles after the control word",
               low_count, low_first - control_cycle, low_last - control_cycle);
      if (low_count != 12 || low_last - low_first != 11)
        fail($sformatf("gem_ready low in %0d cycles (%0d to %0d) over a 12-word filler",
                       low_count, low_first - control_cycle, low_last - control_cycle));
      else if (low_first - control_cycle != 5 && low_first - control_cycle != 6)
        fail($sformatf("filler stall starts %0d cycles after the control word", low_first - control_cycle));
    end
    send_fragment(1, 1, 16'd206, 1'b0, 32'h0, 7);                     // gap, dropped after its filler
    send_fragment(1, 2, 16'd207, 1'b0, 32'h0);                        // three lost: 36 words of filler
    tr_seq[1] = 16'd208;
    prefill(1, 1);
    drain_source();

    // circuits 2 and 3, differential: the sequence number wraps
    tr_seq[2] = 16'hFFFE;
    prefill(2, 8);
    tr_seq[3] = 16'hFFFD;
    prefill(3, 10);
    // circuits 4 and 5 share a port ID, and the lower one takes it
    prefill(4, 4);
    // a disabled circuit's port and an unknown one are unmatched
    send_fragment(8, 1, 16'd1, 1'b0, 32'h0, -1, -1, -1, 12'h108);
    send_fragment(8, 1, 16'd1, 1'b0, 32'h0, -1, -1, -1, 12'hABC);
    prefill(6, 2);
    prefill(7, 2);
    // fragments above 64 words, up to the 120-word limit
    tr_frames[4] = 15;
    next_fragment(4);
    tr_frames[4] = 1;
    tr_frames[7] = 11;
    next_fragment(7);
    tr_frames[7] = 20;
    next_fragment(7);
    tr_frames[7] = 1;
    drain_source();

    // a configuration change in the middle of a fragment discards it
    f = 8;
    for (int i = 0; i < 2 + 8 * f; i++) begin
      reg [31:0] data;
      if (i == 0)
        data = {tr_seq[6], 16'd64};
      else if (i == 1)
        data = 32'h0;
      else
        data = payload_word(6, 16'hFFF0 + i);
      gem.push(data, tr_port[6], i == 0, i == 2 + 8 * f - 1, 0);
      if (i == 20) begin
        drain_source();
        tr_port[6] = 12'h606;
        set_circuit(6, 1, 0, 0, 1, tr_port[6]);
        wait_cfg_idle();
      end
    end
    drain_source();
    prefill(6, 8);
    drain_source();

    release_tdm();
    wait_ns(20000.0);
    sweep_reads();
    for (int c = 0; c < 8; c++)
      core_check(A_FILL + 4 * c);
    core_check(A_UNMATCHED);
    // play the first frames of circuit 0
    while (words_seen(0) < 11 && $realtime < 600000.0)
      wait_ns(5000.0);

    // restarts while the frequency word of a decimation is on its way
    reg_write(A_GAIN_ADAPT, {16'h4000, 16'h4000});
    restart_sweep(12, 8, 260.0, 14.0);

    // restarts at a word launch, by a port-ID change and by a type change
    reg_write(A_GAIN_ADAPT, {16'h0000, 16'hFFFF});
    tr_frames[14] = 1;
    restart_at_launch(14, 0, 32);
    reg_write(A_GAIN_ADAPT, 32'd0);
    restart_at_launch(14, 1, 24);
    $display("errors: %0d restarts, %0d without a frame pulse on the first bit, outputs low for %0d tdm_ref cycles at most",
             launch_restarts, launch_misses, launch_idle_most);

    // a ring flush in the cycles of a head read
    slip_sweep();
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // dpll: loop arithmetic at R = 8 to 64, lock, gains, restarts
  // ------------------------------------------------------------------

  // Line-rate fragments until every circuit has sent the given number more
  reg random_lengths;
  initial random_lengths = 0;

  task automatic run_fragments(input integer count);
    integer base [0:15];
    integer least;
    integer polls;
    for (int c = 0; c < circuits; c++)
      base[c] = tr_sent[c];
    feeder_on = 1;
    polls = 0;
    do begin
      wait_core_cycles(200);
      polls = polls + 1;
      least = 1 << 30;
      for (int c = 0; c < circuits; c++)
        if (tr_sent[c] - base[c] < least)
          least = tr_sent[c] - base[c];
    end while (least < count && polls < 2000);
    if (least < count)
      fail($sformatf("only %0d fragments on some circuit", least));
    feeder_on = 0;
    drain_source();
  endtask

  always @(posedge core_clk)
    if (random_lengths)
      for (int c = 0; c < circuits; c++)
        tr_frames[c] = 1 + ($urandom % (tr_t1[c] ? 13 : 10));

  task automatic test_dpll();
    reg [31:0] data;
    // no tributary runs in this test
    tdm_clock_on = 0;
    bring_up();
    reg_write(A_GAIN_ADAPT, {16'h0900, 16'h7000});
    reg_write(A_GAIN_DIFF, {16'h0100, 16'h0100});
    reg_write(A_LOCK_THRESH, 32'd24);
    reg_write(A_IRQ_ENABLE, 32'h0000_00FF);
    for (int c = 0; c < 8; c++)
      tr_t1[c] = c[0];
    set_circuit(0, 1, 0, 0, 0, tr_port[0]);
    set_circuit(1, 1, 1, 0, 1, tr_port[1]);
    set_circuit(2, 1, 0, 0, 2, tr_port[2]);
    set_circuit(3, 1, 1, 0, 3, tr_port[3]);
    set_circuit(4, 1, 0, 0, 0, tr_port[4]);
    set_circuit(5, 1, 1, 0, 0, tr_port[5]);
    set_circuit(6, 1, 0, 1, 0, tr_port[6]);
    set_circuit(7, 1, 1, 0, 0, tr_port[7]);
    wait_cfg_idle();

    // The tributaries stay in reset, so no read moves a fill and every
    // sample is exact. R = 8 to 64 first, with the shortest fragments.
    tr_mode[0] = T_LINE;
    tr_mode[1] = T_LINE;
    tr_mode[2] = T_LINE;
    tr_mode[3] = T_LINE;
    feeder_on = 1;
    wait_core_cycles(6000);
    sweep_reads();

    // then every adaptive circuit, with fragment sizes that spread the
    // fill errors
    for (int c = 0; c < 8; c++)
      if (c != 6)
        tr_mode[c] = T_LINE;
    fork
      begin
        while (feeder_on) begin
          @(posedge core_clk);
          for (int c = 0; c < 8; c++)
            tr_frames[c] = 1 + ($urandom % 5);
        end
      end
    join_none
    wait_ns(30000.0);
    sweep_reads();
    irq_status_check();

    // samples of one circuit back to back
    feeder_on = 0;
    drain_source();
    tr_frames[1] = 1;
    repeat (8)
      next_fragment(1);
    drain_source();
    feeder_on = 1;

    // new gains from the next decimation, a restart and a disable
    reg_write(A_GAIN_ADAPT, {16'h0200, 16'hFFFF});
    tr_hold[4] = 1;
    tr_hold[5] = 1;
    wait_ns(2000.0);
    set_circuit(4, 1, 0, 0, 1, tr_port[4]);
    set_circuit(5, 0, 1, 0, 0, tr_port[5]);
    wait_cfg_idle();
    // a restart empties the buffer
    wait_ns(3000.0);
    core_check(A_FILL + 4 * 4);
    core_check(A_FILL + 4 * 5);
    core_check(A_FREQ + 4 * 4);
    core_check(A_FREQ + 4 * 5);
    tr_hold[4] = 0;
    wait_ns(30000.0);
    sweep_reads();
    feeder_on = 0;
    drain_source();

    // Every circuit at R = 64, with gains whose low bits are set
    reg_write(A_GAIN_ADAPT, {16'h1B6D, 16'h2C5B});
    reg_write(A_LOCK_THRESH, 32'd12);
    for (int c = 0; c < circuits; c++) begin
      tr_t1[c] = c[1];
      tr_frames[c] = 1;
      tr_hold[c] = 0;
      tr_mode[c] = T_LINE;
      set_circuit(c, 1, tr_t1[c], 0, 3, tr_port[c]);
    end
    wait_cfg_idle();
    run_fragments(66);
    sweep_reads();
    irq_status_check();

    // KP = 0xFFFF without integral gain makes the correction y - 1 for a
    // negative y, so every bit of the product shows in the word. Long
    // fragments empty the buffer and give the negative samples.
    reg_write(A_GAIN_ADAPT, {16'h0000, 16'hFFFF});
    for (int c = 0; c < circuits; c++)
      set_circuit(c, 1, tr_t1[c], 0, 0, tr_port[c]);
    wait_cfg_idle();
    random_lengths = 1;
    run_fragments(17);
    random_lengths = 0;
    sweep_reads();

    // irq follows IRQ_STATUS and IRQ_ENABLE
    reg_read(A_IRQ_STATUS, data);
    wait_ns(100.0);
    if (irq != ((data[20:0] & model.r_irq_enable) != 0))
      fail($sformatf("irq %b with IRQ_STATUS %h", irq, data));
    reg_write(A_IRQ_STATUS, data);
    wait_ns(100.0);
    reg_read(A_IRQ_STATUS, data);
    if (irq != ((data[20:0] & model.r_irq_enable) != 0))
      fail($sformatf("irq %b after clearing, IRQ_STATUS %h", irq, data));
    reg_write(A_IRQ_ENABLE, 32'd0);
    wait_ns(100.0);
    if (irq)
      fail("irq high with every enable clear");
    irq_status_check();
    read_hwm();
    $display("dpll: decimations %0d %0d %0d %0d %0d %0d %0d %0d, queue high-water mark %0d",
             model.decimations[0], model.decimations[1], model.decimations[2], model.decimations[3],
             model.decimations[4], model.decimations[5], model.decimations[6], model.decimations[7],
             hwm_seen);
    for (int c = 0; c < 4; c++)
      if (model.decimations[c] < 2)
        fail($sformatf("circuit %0d made fewer than two decimations", c));
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Resets of one domain alone, in mid-traffic
  // ------------------------------------------------------------------

  // Circuit n makes one to four frequency updates before the tributaries
  // start, so the toggles of the 16 circuits have mixed parities.
  task automatic reset_prep();
    bring_up();
    reg_write(A_GAIN_ADAPT, {16'h0900, 16'h7000});
    reg_write(A_LOCK_THRESH, 32'd40);
    reg_write(A_IRQ_ENABLE, 32'h001F_FFFF);
    for (int c = 0; c < circuits; c++) begin
      tr_t1[c] = c[0];
      set_circuit(c, 1, tr_t1[c], 0, 0, tr_port[c]);
      tr_avoid[c] = 1;
    end
    wait_cfg_idle();
    for (int c = 0; c < circuits; c++)
      prefill(c, (8 * (c % 5) > centre(c) / frame_len(c)) ? 8 * (c % 5) : centre(c) / frame_len(c));
    drain_source();
    release_tdm();
    for (int c = 0; c < circuits; c++) begin
      tr_mode[c] = T_PACED;
      tr_next_due[c] = $realtime + 20000.0 + 5000.0 * c;
    end
    filler_on = 1;
    feeder_on = 1;
    wait_ns(40000.0);
    sweep_reads();
  endtask

  // A time at which no running tributary is close to a word request, so the
  // model knows which words were in flight when tdm_rst_n falls.
  task automatic wait_quiet_instant();
    real t;
    real phase;
    bit ok;
    t = $realtime + 2000.0;
    do begin
      ok = 1;
      for (int c = 0; c < circuits; c++)
        if (load_t[c] > $realtime - 40000.0) begin
          phase = t - load_t[c];
          while (phase > load_word_ns[c])
            phase = phase - load_word_ns[c];
          // The model takes a reset up to 1.9 us after a word load as next
          // to it
          if (phase < 2000.0 || phase > load_word_ns[c] - 2000.0)
            ok = 0;
        end
      if (!ok)
        t = t + 150.0;
    end while (!ok && t < $realtime + 60000.0);
    if (!ok)
      fail("no instant clear of every word request");
    wait_ns(t - $realtime);
  endtask

  task automatic test_resets();
    reg [31:0] data;
    bit error;
    real t_req;
    real t_resp;
    real t_core_reset;
    real t_pulse;
    reset_prep();

    // tdm_rst_n alone: no word is served, the core keeps receiving and these
    // circuits overrun
    wait_quiet_instant();
    tdm_rst_n = 0;
    model.tdm_reset(1);
    for (int c = 0; c < circuits; c++)
      load_t[c] = -1.0e9;
    tr_mode[2] = T_LINE;
    tr_mode[3] = T_LINE;
    tr_avoid[2] = 0;
    tr_avoid[3] = 0;
    wait_ns(4000.0);
    tr_mode[2] = T_PACED;
    tr_mode[3] = T_PACED;
    tr_avoid[2] = 1;
    tr_avoid[3] = 1;
    wait_ns(1000.0);
    release_tdm();
    // every tributary runs its word again within 5 us
    wait_ns(5000.0);
    core_check(A_COUNT + 32 * 2 + 4 * 4);
    core_check(A_COUNT + 32 * 3 + 4 * 4);
    sweep_reads();
    wait_ns(30000.0);

    // hresetn alone, between transfers, with a ToD load armed far ahead
    reg_write(A_TOD_SFC, {2'b00, pon_sfc + 30'd100000});
    reg_write(A_TOD_CTRL, 32'd1);
    wait_cfg_idle();
    while (ahb.bus_lock)
      @(posedge hclk);
    #(777.7);
    hresetn = 0;
    model.ahb_reset_assert();
    wait_ns(1500.0);
    if (irq)
      fail("irq high during hresetn");
    release_hresetn();
    // a write in the first hclk cycle after the release
    ahb.x_addr[0] = A_CIRCUIT + 4 * 3;
    ahb.x_write[0] = 1;
    ahb.x_size[0] = 3'd2;
    ahb.x_wdata[0] = {4'd0, tr_port[3], 10'd0, 2'd0, 1'b0, 1'b0, tr_t1[3], 1'b1};
    ahb.x_busy_before[0] = 0;
    ahb.run(1);
    if (ahb.x_error[0])
      fail("write in the first cycle after hresetn answered ERROR");
    // every hclk register at its reset value, apart from that write
    for (int a = 0; a < 12'h02C; a = a + 4)
      if (a != A_STATUS && a != A_IRQ_STATUS)
        reg_check(a);
    reg_read(A_STATUS, data);
    if (data[2] || data[1])
      fail($sformatf("STATUS %h after hresetn", data));
    for (int c = 0; c < circuits; c++)
      reg_check(A_CIRCUIT + 4 * c);
    irq_status_check();
    wait_cfg_idle();
    // Counters ran on. Every circuit but 3 is now disabled.
    for (int c = 0; c < circuits; c++)
      if (c != 3)
        tr_mode[c] = T_NONE;
    for (int c = 0; c < circuits; c++)
      for (int k = 0; k < 6; k++)
        core_check(A_COUNT + 32 * c + 4 * k);
    sweep_reads();
    // configured again, the circuits restart in AIS
    reg_write(A_GAIN_ADAPT, {16'h0900, 16'h7000});
    reg_write(A_IRQ_ENABLE, 32'h001F_FFFF);
    for (int c = 0; c < 8; c++)
      if (c != 3)
        set_circuit(c, 1, tr_t1[c], 0, 0, tr_port[c]);
    wait_cfg_idle();
    for (int c = 0; c < 8; c++)
      if (c != 3) begin
        prefill(c, centre(c) / frame_len(c));
        tr_mode[c] = T_PACED;
        tr_next_due[c] = $realtime + 125000.0;
      end
    wait_ns(20000.0);
    sweep_reads();

    // hresetn pulse between two hclk edges, with the ToD event toggle at 1
    reg_write(A_TOD_SFC, {2'b00, pon_sfc + 30'd1});
    reg_write(A_TOD_NS, 32'h5A5A_0000);
    reg_write(A_TOD_CTRL, 32'd1);
    begin
      integer polls;
      polls = 0;
      do begin
        reg_read(A_STATUS, data);
        wait_ns(1000.0);
        polls = polls + 1;
      end while (data[2] && polls < 400);
    end
    wait_ns(1000.0);
    reg_read(A_IRQ_STATUS, data);
    if (!data[20])
      fail("IRQ_STATUS[20] not set by the ToD load before the hresetn pulse");
    reg_write(A_IRQ_STATUS, 32'h0010_0000);
    irq_status_check();
    while (ahb.bus_lock)
      @(posedge hclk);
    // The pulse falls 4 ns after a rising hclk edge and rises 9 ns after it,
    // within the north input delay, so it spans no rising edge. Such a pulse
    // keeps the configuration and clears the interrupt status and enable,
    // and its events are lost, so no IRQ_STATUS bit may follow from it.
    @(posedge hclk);
    #4.0;
    hresetn = 0;
    t_pulse = $realtime;
    #5.0;
    hresetn = 1;
    model.ahb_reset_pulse(t_pulse);
    reg_write(A_IRQ_ENABLE, 32'h0010_0000);
    repeat (250) begin
      @(posedge hclk);
      if (irq)
        fail("irq high after an hresetn pulse with no ToD load");
    end
    reg_read(A_IRQ_STATUS, data);
    if (data[20])
      fail("IRQ_STATUS[20] set by an hresetn pulse");
    irq_status_check();
    // configuration kept
    for (int a = 12'h010; a < 12'h02C; a = a + 4)
      reg_check(a);
    for (int c = 0; c < circuits; c++)
      reg_check(A_CIRCUIT + 4 * c);
    reg_check(A_IRQ_ENABLE);
    wait_cfg_idle();
    reg_write(A_IRQ_ENABLE, 32'h001F_FFFF);
    wait_ns(10000.0);
    sweep_reads();

    // core_rst_n alone; a core read in flight as the core enters reset
    fork
      begin
        ahb.read(A_FREQ + 4 * 5, data, error, t_req, t_resp);
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        #(3.3);
        core_rst_n = 0;
        t_core_reset = $realtime;
        model.core_reset_assert();
        core_free_until = 1.0e30;
      end
    join
    // within two hclk cycles of its address phase the read is still in flight
    if (!error && t_core_reset < t_req + 40.0)
      fail($sformatf("core read in flight %0.1f ns into the core reset answered OKAY", t_core_reset - t_req));
    if (!error)
      model.check_core_read(A_FREQ + 4 * 5, data, t_req, t_resp);
    @(posedge core_clk);
    @(posedge core_clk);
    if (gem_ready)
      fail("gem_ready high during the core reset");
    ahb.read(A_COUNT, data, error, t_req, t_resp);
    if (!error)
      fail("core register read during the core reset answered OKAY");
    reg_read(A_STATUS, data);
    if (!data[1])
      fail("STATUS.core_in_reset is 0 during the core reset");
    // configuration written during the reset is kept and sent afterwards
    reg_write(A_LOCK_THRESH, 32'd50);
    reg_check(A_LOCK_THRESH);
    for (int c = 0; c < circuits; c++)
      tr_mode[c] = T_NONE;
    wait_ns(3000.0);
    core_rst_n = 1;
    model.core_reset_release();
    repeat (500) begin
      @(posedge core_clk);
      if (gem_ready)
        fail("gem_ready high during the memory clear");
    end
    wait_gem_ready();
    // the first core read after core_in_reset falls returns counters at 0
    do
      reg_read(A_STATUS, data);
    while (data[1]);
    core_check(A_COUNT + 32 * 1 + 4 * 0);
    core_check(A_COUNT + 32 * 1 + 4 * 1);
    wait_cfg_idle();
    sweep_reads();
    // the circuits start again in AIS and are filled once more
    for (int c = 0; c < 8; c++) begin
      prefill(c, centre(c) / frame_len(c));
      tr_mode[c] = T_PACED;
      tr_next_due[c] = $realtime + 125000.0;
    end
    wait_ns(30000.0);
    sweep_reads();
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Counter reads in the cycle of an increment
  // ------------------------------------------------------------------

  // core edge that took the last gem_eof
  real eof_t;
  initial eof_t = 0.0;
  always @(posedge core_clk)
    if (gem_valid && gem_ready && gem_eof)
      eof_t <= $realtime;

  function automatic integer core_edge_after(input real t);
    real edges;
    edges = (t - model.core_edge_ref) / core_period;
    return $rtoi(edges) + ((edges > $rtoi(edges)) ? 1 : 0);
  endfunction

  // where an hclk edge falls in the core cycle, in steps of 0.1 ns
  function automatic integer core_phase(input real t);
    real edges;
    edges = (t - model.core_edge_ref) / core_period;
    return $rtoi((edges - $rtoi(edges)) * core_period * 10.0 + 0.5);
  endfunction

  // Reads of counters 0 to 2 of circuit c swept across a commit. All three
  // change at that commit, and a read returns the counters of one core
  // cycle. Reads whose address phases end at one phase of the core clock
  // reach the core a fixed number of cycles later, so among them a read
  // that comes later after the last word of the fragment never misses a
  // commit that an earlier one includes, whichever of the three it reads.
  localparam integer SWEEP = 54;
  integer sweep_count = SWEEP;
  integer sweep_delta [0:SWEEP-1];
  integer sweep_phase [0:SWEEP-1];
  integer sweep_index [0:SWEEP-1];
  reg     sweep_after [0:SWEEP-1];

  task automatic counter_sweep(input integer c, input real first_ns, input real span_ns);
    reg [31:0] data;
    reg [31:0] old_value;
    reg [31:0] new_value;
    bit error;
    real t_req;
    real t_resp;
    integer k;
    integer conflicts;
    for (int i = 0; i < sweep_count; i++) begin
      k = i % 3;
      drain_source();
      wait_ns(300.0 + 3.7 * (i % 7));
      old_value = model.count_value[c * 8 + k];
      // a gap of one fragment for the lost-fragment counter
      if (k == 2)
        tr_seq[c] = tr_seq[c] + 1;
      next_fragment(c);
      // the filler of the gap holds the stream for one cycle per word
      wait_ns(first_ns + span_ns * ((i * 29) % SWEEP) / SWEEP
              + ((k == 2) ? tr_frames[c] * frame_len(c) * core_period : 0.0));
      ahb.read(A_COUNT + 32 * c + 4 * k, data, error, t_req, t_resp);
      drain_source();
      wait_ns(300.0);
      new_value = model.count_value[c * 8 + k];
      if (error)
        fail("counter read answered ERROR");
      else if (new_value == old_value)
        fail($sformatf("the fragment for COUNT[%0d][%0d] was not taken", c, k));
      else if (data != old_value && data != new_value)
        fail($sformatf("COUNT[%0d][%0d] read %h, neither %h before the commit nor %h after", c, k, data,
                       old_value, new_value));
      sweep_index[i] = k;
      sweep_phase[i] = core_phase(t_req);
      sweep_delta[i] = core_edge_after(t_req) - core_edge_after(eof_t - 0.5 * core_period);
      sweep_after[i] = (data == new_value);
    end

    conflicts = 0;
    for (int i = 0; i < sweep_count; i++)
      for (int j = 0; j < sweep_count; j++)
        if (sweep_phase[i] == sweep_phase[j] && sweep_delta[i] <= sweep_delta[j]
            && sweep_after[i] && !sweep_after[j]) begin
          conflicts = conflicts + 1;
          if (conflicts <= 3)
            fail($sformatf("COUNT[%0d][%0d] includes a commit %0d cycles after it, COUNT[%0d][%0d] misses one after %0d",
                           c, sweep_index[i], sweep_delta[i], c, sweep_index[j], sweep_delta[j]));
        end
  endtask

  // ------------------------------------------------------------------
  // ahb: protocol, responses and hclk registers
  // ------------------------------------------------------------------

  // The negative edge at which frame_count holds the given value. A request
  // set there is driven at the next edge, the edge that would drive a frame
  // sync after frame_cycles - 1.
  task automatic at_frame_count(input integer count);
    integer n;
    n = 0;
    do begin
      @(negedge core_clk);
      n = n + 1;
    end while (frame_count != count && n < 4 * frame_cycles);
    if (frame_count != count)
      fail($sformatf("frame count %0d never reached", count));
  endtask

  // EqD loads from one cycle before a frame sync to four after it, each one
  // reversing the last by 16,777,215 ns of compensation. TOD_NOW is read
  // before the sync, after it and after the next one.
  task automatic eqd_load_sweep();
    for (int k = -1; k <= 4; k++) begin
      at_frame_count(frame_cycles - 300);
      core_check(A_TOD_NOW);
      at_frame_count((frame_cycles - 1 + k) % frame_cycles);
      eqd_request_value = k[0] ? 32'h01FF_FFFE : 32'd0;
      eqd_load_request = 1;
      at_frame_count(60);
      core_check(A_TOD_NOW);
      at_frame_count(60);
      core_check(A_TOD_NOW);
    end
  endtask

  // TOD_NOW after a ToD load that met a transfer of TEQD or TOD_NS: the
  // load gives TOD_NS + comp with the old or the new value, never a mix,
  // and local time then adds 12 ns per cycle
  task automatic tod_after_load(input [31:0] first, input [31:0] second);
    reg [31:0] data;
    reg [31:0] elapsed;
    bit ok;
    reg_read(A_TOD_NOW, data);
    ok = 0;
    for (int i = 0; i < 2; i++) begin
      elapsed = data - ((i == 0) ? first : second);
      if (elapsed % 12 == 0 && elapsed < 32'd4800)
        ok = 1;
    end
    if (!ok)
      fail($sformatf("TOD_NOW %h after a ToD load, not %h or %h plus whole cycles", data, first, second));
  endtask

  // comp with EqD at 0
  function automatic [31:0] compensation(input [31:0] teqd);
    return 32'($signed(teqd) >>> 1);
  endfunction

  // ToD loads at frame syncs whose TEQD, and then TOD_NS, is rewritten 120
  // to 10 ns ahead of the edge that takes the sync, so that the transfer
  // reaches the core in the cycles of the step sequence. The bytes of the
  // values are chosen so that no mix of old and new bytes passes the check.
  // The model takes such a transfer before or after the sync by the time of
  // the write, so these reads are judged here, and a last ToD load away
  // from any transfer brings the model back.
  task automatic pon_transfer_sweep();
    reg [31:0] teqd;
    reg [31:0] first;
    reg [31:0] second;
    teqd = 32'd0;
    reg_write(A_TEQD, teqd);
    reg_write(A_TOD_NS, 32'h3000_0000);
    for (int i = 0; i < 14; i++) begin
      at_frame_count(frame_cycles - 400);
      reg_write(A_TOD_SFC, {2'b00, pon_sfc + 30'd1});
      if (i >= 7)
        reg_write(A_TOD_NS, 32'h1357_9BDF);
      reg_write(A_TOD_CTRL, 32'd1);
      // the sync is taken 138 ns after this edge
      at_frame_count(frame_cycles - 11);
      if (i >= 7) begin
        wait_ns(68.0 + 10.0 * (i - 7));
        reg_write(A_TOD_NS, 32'h2468_ACE0);
        first = 32'h1357_9BDF + compensation(teqd);
        second = 32'h2468_ACE0 + compensation(teqd);
      end else begin
        wait_ns(18.0 + 10.0 * i);
        first = 32'h3000_0000 + compensation(teqd);
        teqd = i[0] ? 32'd0 : 32'h0ACE_1357;
        reg_write(A_TEQD, teqd);
        second = 32'h3000_0000 + compensation(teqd);
      end
      at_frame_count(60);
      tod_after_load(first, second);
    end
    at_frame_count(frame_cycles - 400);
    reg_write(A_TOD_SFC, {2'b00, pon_sfc + 30'd1});
    reg_write(A_TOD_NS, 32'h0500_0000);
    reg_write(A_TOD_CTRL, 32'd1);
    at_frame_count(60);
    core_check(A_TOD_NOW);
  endtask

  task automatic test_ahb();
    reg [31:0] data;
    bit error;
    real t_req;
    real t_resp;
    reg [31:0] values [0:5];
    bring_up();
    tr_t1[1] = 1;
    set_circuit(0, 1, 0, 0, 0, tr_port[0]);
    set_circuit(1, 1, 1, 0, 0, tr_port[1]);
    wait_cfg_idle();
    values[0] = 32'h0000_1234;
    values[1] = 32'h8765_4321;
    values[2] = 32'h00FF_00FF;
    values[3] = 32'hF0F0_0F0F;
    values[4] = 32'h0000_5A5A;
    values[5] = 32'h0123_4567;
    reg_write(A_TEQD, values[0]);
    reg_write(A_TOD_NS, values[1]);
    reg_write(A_GAIN_ADAPT, values[2]);
    reg_write(A_GAIN_DIFF, values[3]);
    reg_write(A_LOCK_THRESH, values[4]);
    reg_write(A_TOD_SFC, values[5]);
    wait_cfg_idle();

    // reads back to back, registers holding different values
    ahb.x_addr[0] = A_TEQD;
    ahb.x_addr[1] = A_TOD_NS;
    ahb.x_addr[2] = A_GAIN_ADAPT;
    ahb.x_addr[3] = A_ID;
    ahb.x_addr[4] = A_GAIN_DIFF;
    ahb.x_addr[5] = A_LOCK_THRESH;
    ahb.x_addr[6] = A_FREQ;
    ahb.x_addr[7] = A_FREQ + 4;
    ahb.x_addr[8] = A_TOD_SFC;
    ahb.x_addr[9] = A_FREQ;
    for (int i = 0; i < 10; i++) begin
      ahb.x_write[i] = 0;
      ahb.x_size[i] = 3'd2;
      ahb.x_busy_before[i] = (i == 4);
    end
    ahb.run(10);
    for (int i = 0; i < 10; i++) begin
      if (ahb.x_error[i])
        fail($sformatf("back-to-back read %0d answered ERROR", i));
      else if (model.is_core_address(ahb.x_addr[i]))
        model.check_core_read(ahb.x_addr[i], ahb.x_rdata[i], ahb.x_t_req[i], ahb.x_t_resp[i]);
      else if (ahb.x_rdata[i] != model.ahb_local_read(ahb.x_addr[i]))
        fail($sformatf("back-to-back read of %h gave %h, expected %h", ahb.x_addr[i],
                       ahb.x_rdata[i], model.ahb_local_read(ahb.x_addr[i])));
    end
    if (ahb.x_rdata[6] == ahb.x_rdata[7])
      fail("FREQ of an E1 and a T1 circuit read alike");

    // a read right after a write of the same register
    ahb.x_addr[0] = A_IRQ_ENABLE;
    ahb.x_write[0] = 1;
    ahb.x_wdata[0] = 32'h0010_0001;
    ahb.x_addr[1] = A_IRQ_ENABLE;
    ahb.x_write[1] = 0;
    ahb.x_addr[2] = A_TEQD;
    ahb.x_write[2] = 1;
    ahb.x_wdata[2] = 32'h0000_0777;
    ahb.x_addr[3] = A_TOD_NS;
    ahb.x_write[3] = 1;
    ahb.x_wdata[3] = 32'h0000_0999;
    ahb.x_addr[4] = A_TEQD;
    ahb.x_write[4] = 0;
    for (int i = 0; i < 5; i++) begin
      ahb.x_size[i] = 3'd2;
      ahb.x_busy_before[i] = 0;
    end
    ahb.run(5);
    if (ahb.x_rdata[1] != 32'h0010_0001)
      fail($sformatf("IRQ_ENABLE read after its write gave %h", ahb.x_rdata[1]));
    if (ahb.x_rdata[4] != 32'h0000_0777)
      fail($sformatf("TEQD read after its write gave %h", ahb.x_rdata[4]));
    for (int i = 0; i < 5; i++)
      if (ahb.x_error[i])
        fail($sformatf("transfer %0d of a write-read sequence answered ERROR", i));
    wait_cfg_idle();
    reg_check(A_TOD_NS);

    // sizes other than a word get ERROR, and writes are ignored
    for (int s = 0; s < 8; s++)
      if (s != 2) begin
        ahb.x_addr[0] = A_TEQD;
        ahb.x_write[0] = s[0];
        ahb.x_size[0] = s[2:0];
        ahb.x_wdata[0] = 32'hBAD0_0000 + s;
        ahb.x_busy_before[0] = 0;
        ahb.x_addr[1] = A_GAIN_DIFF;
        ahb.x_write[1] = 0;
        ahb.x_size[1] = 3'd2;
        ahb.x_busy_before[1] = 0;
        ahb.run(2);
        if (!ahb.x_error[0])
          fail($sformatf("size %0d answered OKAY", s));
        if (ahb.x_error[1] || ahb.x_rdata[1] != model.ahb_local_read(A_GAIN_DIFF))
          fail("read after an ERROR went wrong");
      end
    reg_check(A_TEQD);

    // unmapped addresses and writes to core registers
    for (int a = 12'h02C; a < 12'h100; a = a + 12'h034)
      reg_check(a);
    reg_check(12'h140);
    reg_check(12'h1FC);
    reg_check(12'h800);
    reg_check(12'hFFC);
    reg_write(12'h0F0, 32'hFFFF_FFFF);
    reg_check(12'h0F0);
    reg_write(A_FREQ, 32'h1111_1111);
    reg_write(A_COUNT, 32'h2222_2222);
    core_check(A_FREQ);
    core_check(A_COUNT);
    core_check(A_HWM);
    core_check(12'h2FC);
    core_check(12'h600);
    core_check(12'h7FC);

    // another slave's wait states, then a read
    ahb.foreign(4);
    reg_check(A_GAIN_ADAPT);
    ahb.foreign(1);
    core_check(A_FREQ + 4);

    // configuration writes back to back: the second waits for the first
    ahb.x_addr[0] = A_GAIN_ADAPT;
    ahb.x_wdata[0] = 32'h0001_0002;
    ahb.x_addr[1] = A_GAIN_DIFF;
    ahb.x_wdata[1] = 32'h0003_0004;
    ahb.x_addr[2] = A_STATUS;
    for (int i = 0; i < 3; i++) begin
      ahb.x_write[i] = (i < 2);
      ahb.x_size[i] = 3'd2;
      ahb.x_busy_before[i] = 0;
    end
    ahb.run(3);
    if (ahb.x_waits[1] == 0)
      $display("ahb: the second configuration write had no wait state");
    if (!ahb.x_rdata[2][0])
      fail("STATUS.cfg_busy is 0 right after a configuration write");
    wait_cfg_idle();
    reg_check(A_GAIN_ADAPT);
    reg_check(A_GAIN_DIFF);

    // Only configuration writes wait for a transfer in flight. Writes to
    // unmapped and core addresses while one is in flight take no wait state.
    ahb.x_addr[0] = A_TEQD;
    ahb.x_wdata[0] = 32'h0000_0321;
    ahb.x_addr[1] = A_STATUS;
    ahb.x_addr[2] = 12'h0F0;
    ahb.x_wdata[2] = 32'hFFFF_FFFF;
    ahb.x_addr[3] = A_FREQ + 4 * 3;
    ahb.x_wdata[3] = 32'h5555_5555;
    ahb.x_addr[4] = 12'h02C;
    ahb.x_wdata[4] = 32'hAAAA_AAAA;
    ahb.x_addr[5] = 12'h800;
    ahb.x_wdata[5] = 32'h1234_5678;
    for (int i = 0; i < 6; i++) begin
      ahb.x_write[i] = (i != 1);
      ahb.x_size[i] = 3'd2;
      ahb.x_busy_before[i] = 0;
    end
    ahb.run(6);
    for (int i = 2; i < 6; i++)
      if (ahb.x_waits[i] != 0)
        fail($sformatf("write to %h during a configuration transfer took %0d wait states", ahb.x_addr[i],
                       ahb.x_waits[i]));
    if (!ahb.x_rdata[1][0])
      fail("STATUS.cfg_busy is 0 right after a configuration write");
    wait_cfg_idle();
    reg_check(A_TEQD);
    reg_check(12'h0F0);
    reg_check(12'h02C);
    core_check(A_FREQ + 4 * 3);
    // none of those writes marks the configuration for a transfer
    reg_write(12'h0F0, 32'hFFFF_FFFF);
    reg_write(A_IRQ_ENABLE, 32'h0000_0004);
    reg_read(A_STATUS, data);
    if (data != 0)
      fail($sformatf("STATUS %h after writes outside the configuration", data));

    // A configuration write followed at once by another write is still
    // sent, so circuit 2 takes its fragments.
    tr_t1[2] = 0;
    ahb.x_addr[0] = A_CIRCUIT + 4 * 2;
    ahb.x_wdata[0] = {4'd0, tr_port[2], 16'h0001};
    ahb.x_addr[1] = A_IRQ_ENABLE;
    ahb.x_wdata[1] = 32'h0010_0000;
    for (int i = 0; i < 2; i++) begin
      ahb.x_write[i] = 1;
      ahb.x_size[i] = 3'd2;
      ahb.x_busy_before[i] = 0;
    end
    ahb.run(2);
    wait_cfg_idle();
    reg_check(A_CIRCUIT + 4 * 2);
    reg_check(A_IRQ_ENABLE);
    prefill(2, 3);
    drain_source();
    wait_ns(1000.0);
    core_check(A_COUNT + 32 * 2 + 4 * 0);
    core_check(A_COUNT + 32 * 2 + 4 * 1);
    core_check(A_FILL + 4 * 2);
    core_check(A_UNMATCHED);

    // an armed ToD load that is cancelled never applies
    reg_write(A_TOD_SFC, {2'b00, pon_sfc + 30'd1000});
    reg_write(A_TOD_CTRL, 32'd1);
    reg_read(A_STATUS, data);
    if (!data[2])
      fail("STATUS.tod_armed is 0 after arming");
    reg_write(A_TOD_CTRL, 32'd0);
    reg_read(A_STATUS, data);
    if (data[2])
      fail("STATUS.tod_armed is 1 after cancelling");
    reg_check(A_TOD_CTRL);

    // a ToD load sets IRQ_STATUS[20]; W1C and irq
    reg_write(A_IRQ_ENABLE, 32'h0010_0000);
    reg_write(A_TOD_SFC, {2'b00, pon_sfc + 30'd1});
    reg_write(A_TOD_NS, 32'hABCD_0000);
    reg_write(A_TOD_CTRL, 32'd1);
    begin
      integer polls;
      polls = 0;
      do begin
        reg_read(A_STATUS, data);
        wait_ns(1000.0);
        polls = polls + 1;
      end while (data[2] && polls < 200);
    end
    wait_ns(1000.0);
    reg_read(A_IRQ_STATUS, data);
    if (!data[20])
      fail("IRQ_STATUS[20] not set by the ToD load");
    if (!irq)
      fail("irq low with IRQ_STATUS[20] and its enable set");
    reg_check(A_TOD_CTRL);
    core_check(A_TOD_NOW);
    reg_write(A_IRQ_STATUS, 32'h0010_0000);
    reg_read(A_IRQ_STATUS, data);
    if (data[20])
      fail("IRQ_STATUS[20] not cleared by writing 1");
    @(posedge hclk);
    @(posedge hclk);
    if (irq)
      fail("irq high after its status bit was cleared");
    irq_status_check();
    reg_check(A_ID);

    // EqD loads and transfers that meet a frame sync
    frame_cycles = 601;
    eqd_load_sweep();
    pon_transfer_sweep();
    frame_cycles = 10417;
    irq_status_check();

    counter_sweep(0, 50.0, 60.0);
    counter_sweep(1, 50.0, 60.0);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // spacing and queue_burst: samples of one circuit queued behind playout
  // bursts, outside CI
  // ------------------------------------------------------------------

  // Circuit 0 is adaptive at line rate, and 1 to 15 are E1 and differential,
  // all at R = 8 and released together. Each playout burst queues the
  // line-rate samples of circuit 0 behind it, and the engine then takes them
  // as fast as its issue guard allows. The feeder holds an adaptive
  // circuit's fragments back near its own word reads, so an E1 circuit 0
  // sends nothing during most bursts. A T1 circuit 0 keeps sending through
  // them, one sample every 8 cycles, while the decimating burst drains.
  task automatic burst_start(input bit line_t1);
    real start_t;
    bring_up();
    reg_write(A_GAIN_ADAPT, {16'h0400, 16'h8000});
    reg_write(A_GAIN_DIFF, {16'h0010, 16'h0100});
    reg_write(A_LOCK_THRESH, 32'd16);
    for (int c = 0; c < circuits; c++) begin
      tr_t1[c] = (c == 0) && line_t1;
      set_circuit(c, 1, tr_t1[c], c > 0, 0, tr_port[c]);
      tr_mode[c] = (c > 0) ? T_PACED : T_LINE;
      tr_avoid[c] = (c == 0);
    end
    wait_cfg_idle();
    for (int c = 0; c < circuits; c++)
      prefill(c, centre(c) / frame_len(c));
    drain_source();

    release_tdm();
    start_t = $realtime;
    for (int c = 1; c < circuits; c++)
      tr_next_due[c] = start_t + 125000.0;
    feeder_on = 1;
  endtask

  task automatic test_spacing(input bit line_t1);
    reg [31:0] data;
    burst_start(line_t1);
    repeat (8) begin
      wait_ns(125000.0);
      sweep_reads();
      core_check(A_FILL + 4 * 0);
    end
    feeder_on = 0;
    decimations_due[0] = 8;
    for (int c = 1; c < circuits; c++)
      decimations_due[c] = 1;
    read_hwm();
    $display("%s: decimations %0d on circuit 0 and %0d on circuit 15, queue high-water mark %0d",
             test_name, model.decimations[0], model.decimations[15], hwm_seen);
    reg_read(A_IRQ_STATUS, data);
    if (data[18])
      fail("pending-queue drop during the playout bursts");
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // queue_restart: a restart while samples wait in the sample queue
  // ------------------------------------------------------------------

  // fragment ends of circuit 0 taken at the GEM port
  integer line_ends;
  initial line_ends = 0;

  always @(posedge core_clk)
    if (gem_valid && gem_ready && gem_eof && gem_port_id == tr_port[0])
      line_ends <= line_ends + 1;

  // FREQ of circuit 0 read until the model reaches the given time
  task automatic nominal_polls(input real horizon, inout integer reads, inout integer nominal_reads);
    reg [31:0] data;
    while (model.horizon_now < horizon) begin
      core_read(A_FREQ, data);
      reads = reads + 1;
      if (data == model.nominal_word(0))
        nominal_reads = nominal_reads + 1;
      else
        fail($sformatf("FREQ of circuit 0 read %h after the restart, before any new sample", data));
      wait_ns(2000.0);
    end
  endtask

  // The setup of queue_burst, with circuit 0 switched from T1 to E1 while
  // its samples wait behind the decimating burst. That burst holds the queue
  // for at least 14 x 11 cycles, so a sample of circuit 0 that ends after
  // the burst's own samples and before the restart is still queued when a
  // restart within those cycles is taken. None of them may reach the new
  // run, whose word stays at the E1 nominal until its own first decimation.
  task automatic test_queue_restart();
    real burst_t;
    real taken_t;
    integer ends_before;
    integer queued;
    integer decimations_before;
    integer reads;
    integer nominal_reads;
    reg [31:0] data;
    burst_start(1);

    // The eighth sample of circuits 1 to 15 completes their first
    // decimation. It is read when the tributaries load the last word of
    // frame 6.
    while (frames_seen(8) < 7)
      wait_ns(1000.0);
    burst_t = flag_load_t[8] + 7.0 * load_word_ns[8];

    // Restart behind the burst, whose samples are all queued 600 ns after
    // that load. Circuit 0 is held and drained before the write, because the
    // model places the restart at the write.
    wait_ns(burst_t + 600.0 - $realtime);
    ends_before = line_ends;
    wait_ns(500.0);
    tr_hold[0] = 1;
    drain_source();
    queued = line_ends - ends_before;
    wait_ns(model.pipe_ns);
    tr_t1[0] = 0;
    set_circuit(0, 1, 0, 0, 0, tr_port[0]);
    wait_cfg_idle();
    taken_t = $realtime;
    if (queued == 0)
      fail("no sample of circuit 0 ended behind the burst before the restart");
    if (taken_t > burst_t + 154.0 * core_period)
      fail($sformatf("restart taken %0.1f ns after the burst, when the queue may have drained",
                     taken_t - burst_t));

    // FREQ of circuit 0 while it receives nothing, and the burst's
    // decimations once the model has passed them
    reads = 0;
    nominal_reads = 0;
    nominal_polls(burst_t - 4000.0, reads, nominal_reads);
    for (int c = 1; c < circuits; c++)
      if (model.decimations[c] != 0)
        fail($sformatf("circuit %0d decimated before the burst", c));
    nominal_polls(taken_t + 1000.0, reads, nominal_reads);
    for (int c = 1; c < circuits; c++)
      if (model.decimations[c] != 1)
        fail($sformatf("circuit %0d made %0d decimations up to the restart, not one in the burst", c,
                       model.decimations[c]));
    decimations_before = model.decimations[0];

    // new run against the model
    tr_hold[0] = 0;
    repeat (12) begin
      wait_ns(5000.0);
      sweep_reads();
      core_check(A_FILL + 4 * 0);
    end
    feeder_on = 0;
    wait_ns(model.lag_ns + 2000.0);

    decimations_due[0] = decimations_before + 8;
    for (int c = 1; c < circuits; c++)
      decimations_due[c] = 1;
    read_hwm();
    $display("%s: restart taken within %0.1f ns of the burst, at least %0d samples of circuit 0 queued behind it",
             test_name, taken_t - burst_t, queued);
    $display("%s: FREQ %h in %0d of %0d reads before the new run, %0d decimations in it, queue high-water mark %0d",
             test_name, model.nominal_word(0), nominal_reads, reads, model.decimations[0] - decimations_before,
             hwm_seen);
    reg_read(A_IRQ_STATUS, data);
    if (data[18])
      fail("pending-queue drop during the playout bursts");
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // queue_entries: waiting samples of every circuit in every queue entry
  // ------------------------------------------------------------------

  // fragment ends of each circuit taken at the GEM port
  integer circuit_ends [0:15];
  initial
    for (int c = 0; c < 16; c++)
      circuit_ends[c] = 0;

  always @(posedge core_clk)
    if (gem_valid && gem_ready && gem_eof)
      for (int c = 0; c < circuits; c++)
        if (gem_port_id == tr_port[c])
          circuit_ends[c] <= circuit_ends[c] + 1;

  // A restart by a new port ID once the circuit's given fragment has passed
  // the port. The model places the restart at the write, so the circuit
  // sends nothing more until the core has taken it.
  task automatic restart_after(input integer c, input integer ends);
    while (circuit_ends[c] < ends)
      @(posedge core_clk);
    wait_ns(model.pipe_ns);
    tr_port[c] = tr_port[c] ^ 12'h040;
    set_circuit(c, 1, 1, 0, 0, tr_port[c]);
    wait_cfg_idle();
  endtask

  // Fourteen T1 circuits, adaptive at R = 8 with the tributaries in reset so
  // that every sample is exact, send one-frame fragments in rounds. A pass is
  // eight rounds. Thirteen circuits decimate together in the last round of
  // each pass. A decimating sample holds the datapath for 11 cycles and a
  // fragment takes 8, so this burst backs up into the queue: its samples
  // from the fifth on wait there, and so do the first samples of the next
  // round, which circuit 13 opens. Circuit 13 sends in the first seven rounds
  // only, so a pass is 111 samples and starts 15 entries after the previous
  // one, and over 32 passes every place in a round is written to each of the
  // 32 entries. The order turns by six places after 32 passes, so that over
  // the 64 every circuit waits in every entry. One lost sample moves that
  // circuit's decimations, and KP = 0xFFFF carries it into the frequency
  // word.
  //
  // Circuits 1 and 14 stay disabled. A waiting sample that took the enable
  // of either instead of its own, by one wrong bit of the circuit number,
  // would be dropped.
  //
  // Six passes restart one circuit. Its decimating sample closes the burst,
  // and the restart is written once that fragment has passed the port, so
  // it is taken while that sample and the next round's first samples wait.
  // In the next pass circuit 13 takes its place in every round, and its new
  // run then decimates with the others. The entries that a restarted circuit
  // misses around its restart are covered in the other half of the run.
  //
  // The source is kept about one pass ahead of the port, and every register
  // access comes from this one process.
  task automatic test_queue_entries();
    integer passes;
    integer places;
    integer shift;
    integer order [0:12];
    integer restart_at [0:5];
    integer restart_circuit [0:5];
    integer restart_target;
    integer skip_target;
    integer restart_ends;
    integer restart_due;
    integer due_ends;
    integer restarts;
    integer samples;
    passes = 64;
    tdm_clock_on = 0;
    bring_up();
    reg_write(A_GAIN_ADAPT, {16'h2C5B, 16'hFFFF});
    reg_write(A_LOCK_THRESH, 32'd30);
    reg_write(A_IRQ_ENABLE, 32'h001F_FFFF);
    places = 0;
    for (int c = 0; c < circuits; c++) begin
      tr_t1[c] = 1;
      tr_frames[c] = 1;
      if (c != 1 && c != 14)
        set_circuit(c, 1, 1, 0, 0, tr_port[c]);
      if (c != 1 && c != 13 && c != 14) begin
        order[places] = c;
        places = places + 1;
      end
    end
    wait_cfg_idle();

    restart_at = '{4, 14, 24, 36, 46, 56};
    restart_circuit = '{10, 15, 4, 3, 12, 7};
    restarts = 0;
    skip_target = -1;
    restart_ends = 0;
    restart_due = -1;
    due_ends = 0;
    for (int p = 0; p < passes; p++) begin
      shift = (p < 32) ? 0 : 6;
      restart_target = -1;
      for (int k = 0; k < 6; k++)
        if (restart_at[k] == p)
          restart_target = restart_circuit[k];
      while (gem.depth() > 8 * 111)
        @(posedge core_clk);

      for (int r = 0; r < 8; r++) begin
        if (r < 7)
          next_fragment(13);
        for (int i = 0; i < places; i++) begin
          integer c;
          c = order[(i + shift) % places];
          if (r == 7 && restart_target >= 0) begin
            if (i == places - 1)
              c = restart_target;
            else if (c == restart_target)
              c = order[(places - 1 + shift) % places];
          end
          if (c == skip_target)
            c = 13;
          next_fragment(c);
          if (r == 7 && i == places - 1)
            restart_ends = tr_sent[c];
        end
      end

      // the restart in the previous pass, with this pass queued behind it
      if (restart_due >= 0) begin
        restart_after(restart_due, due_ends);
        restarts = restarts + 1;
      end else begin
        sweep_reads();
        core_check(A_FILL + 4 * 10);
        core_check(A_FILL + 4 * 15);
      end
      skip_target = restart_target;
      restart_due = restart_target;
      due_ends = restart_ends;
    end
    drain_source();
    wait_ns(model.lag_ns + 2000.0);

    samples = 0;
    for (int c = 0; c < circuits; c++) begin
      samples = samples + model.samples_made[c];
      if (c != 1 && c != 14)
        decimations_due[c] = passes - 2;
    end
    read_hwm();
    $display("%s: %0d passes, %0d samples, %0d restarts after a decimating sample, queue high-water mark %0d",
             test_name, passes, samples, restarts, hwm_seen);
    $display("%s: decimations %0d on circuit 10, %0d on circuit 13, %0d on circuit 15", test_name,
             model.decimations[10], model.decimations[13], model.decimations[15]);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // differential: decimations at R = 32 or 64 (+ratio=), outside CI
  // ------------------------------------------------------------------

  // Every circuit is differential at one ratio, with the far end offset in
  // its timestamps by -5% to +5%, and circuit 15 by +80%, which saturates
  // its samples before the third decimation at either ratio.
  task automatic test_differential();
    integer ratio;
    integer rsel;
    integer target;
    integer least;
    real start_t;
    reg [31:0] data;
    reg [29:0] sfc;
    ratio = 32;
    void'($value$plusargs("ratio=%d", ratio));
    rsel = (ratio == 64) ? 3 : (ratio == 32) ? 2 : (ratio == 16) ? 1 : 0;
    if ((8 << rsel) != ratio)
      fail($sformatf("ratio %0d is not 8, 16, 32 or 64", ratio));
    target = 3;
    bring_up();

    // ToD load before any circuit is enabled
    sfc = pon_sfc;
    reg_write(A_TOD_SFC, {2'b00, sfc + 30'd2});
    reg_write(A_TOD_NS, 32'h5FF0_0000);
    reg_write(A_TOD_CTRL, 32'd1);
    begin
      integer polls;
      polls = 0;
      do begin
        reg_read(A_STATUS, data);
        polls = polls + 1;
        wait_ns(20000.0);
      end while (data[2] && polls < 100);
      if (data[2])
        fail("ToD load before enable was not applied");
    end
    core_check(A_TOD_NOW);

    reg_write(A_GAIN_DIFF, {16'h0800, 16'h4000});
    reg_write(A_LOCK_THRESH, 32'd100);
    reg_write(A_IRQ_ENABLE, 32'h001F_FFFF);
    for (int c = 0; c < circuits; c++) begin
      tr_t1[c] = c[0];
      set_circuit(c, 1, tr_t1[c], 1, rsel, tr_port[c]);
      tr_avoid[c] = 0;
      case (c % 4)
        1: tr_ts_step[c] = 131250.0;
        2: tr_ts_step[c] = 118750.0;
        3: tr_ts_step[c] = 122500.0;
        default: tr_ts_step[c] = 125000.0;
      endcase
    end
    tr_ts_step[15] = 225000.0;
    wait_cfg_idle();
    for (int c = 0; c < circuits; c++)
      prefill(c, centre(c) / frame_len(c));
    drain_source();

    release_tdm();
    start_t = $realtime;
    for (int c = 0; c < circuits; c++) begin
      tr_mode[c] = T_PACED;
      tr_next_due[c] = start_t + 125000.0;
    end
    feeder_on = 1;
    do begin
      wait_ns(1.0e6);
      sweep_reads();
      core_check(A_SAT);
      core_check(A_FILL + 4 * 0);
      core_check(A_FILL + 4 * 15);
      least = 1 << 30;
      for (int c = 0; c < circuits; c++)
        if (model.decimations[c] < least)
          least = model.decimations[c];
      $display("differential: R = %0d, %0.1f ms played, at least %0d decimations per circuit",
               ratio, ($realtime - start_t) / 1.0e6, least);
    end while (least < target && $realtime < start_t + (target + 1) * ratio * 125000.0);
    feeder_on = 0;
    for (int c = 0; c < circuits; c++)
      decimations_due[c] = target;
    $display("differential: R = %0d, %0d saturations", ratio, model.saturations_seen);
    if (model.saturations_seen == 0)
      fail("circuit 15 never saturated");
    for (int c = 0; c < circuits; c++)
      $display("differential: circuit %0d %s, %0d decimations, frequency word %h", c, tr_t1[c] ? "T1" : "E1",
               model.decimations[c], model.l_freq[c]);
    $display("FIGURE differential_ms %0d", $rtoi(($realtime - start_t) / 1.0e6));
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Lock hysteresis: LOCK_THRESH holds U in [31:16] and L in [15:0]
  // ------------------------------------------------------------------

  // The lock runs keep the tributaries in reset for the most part, so every
  // sample is an exact fill error. A repeating list of fragment sizes then
  // gives each circuit a known y at every decimation. At R = 8 and E1, from
  // an empty buffer, sizes (1, 4) hold y at 4, (1, 1, 1, 5) walk it through
  // 22, 12, 15, 20 and 9, and (7) holds it at -28. Lists of two or more sizes
  // can settle in more than one cycle after a change of list, so a check
  // that needs one value uses a single size or starts from a restart.
  // Traffic stops around every write of LOCK_THRESH, so that no decimation
  // meets a threshold change, except in lock_word.

  integer losses_seen [0:15];
  integer irq_polls;

  initial begin
    for (int c = 0; c < 16; c++)
      losses_seen[c] = 0;
    irq_polls = 0;
  end

  // IRQ_STATUS[15:0] read and each set bit cleared, so that every
  // loss-of-lock event is counted once. One read in four also goes to the
  // model, whose queue of deferred IRQ checks is short.
  task automatic poll_losses();
    reg [31:0] data;
    bit error;
    real t_req;
    real t_resp;
    ahb.read(A_IRQ_STATUS, data, error, t_req, t_resp);
    if (error)
      fail("IRQ_STATUS read answered ERROR");
    else begin
      if (irq_polls % 4 == 0)
        model.check_irq_status(data[20:0], t_req);
      irq_polls = irq_polls + 1;
      if (data[15:0] != 16'd0) begin
        for (int c = 0; c < circuits; c++)
          if (data[c])
            losses_seen[c] = losses_seen[c] + 1;
        reg_write(A_IRQ_STATUS, {16'd0, data[15:0]});
      end
    end
  endtask

  // Line-rate fragments on circuits first to last, until each has sent
  // count more, with IRQ_STATUS polled throughout and the lock bits read now
  // and then. Traffic then stops and the engine empties.
  task automatic feed(input integer first, input integer last, input integer count);
    integer base [0:15];
    integer least;
    integer polls;
    for (int c = first; c <= last; c++) begin
      base[c] = tr_sent[c];
      tr_mode[c] = T_LINE;
    end
    feeder_on = 1;
    polls = 0;
    do begin
      poll_losses();
      if (polls % 16 == 0)
        core_check(A_LOCK);
      polls = polls + 1;
      least = 1 << 30;
      for (int c = first; c <= last; c++) begin
        if (tr_sent[c] - base[c] >= count)
          tr_mode[c] = T_NONE;
        if (tr_sent[c] - base[c] < least)
          least = tr_sent[c] - base[c];
      end
    end while (least < count && polls < 20000);
    if (least < count)
      fail($sformatf("only %0d fragments on some circuit", least));
    feeder_on = 0;
    drain_source();
    wait_ns(1000.0);
    poll_losses();
  endtask

  // The model's view catches up with the bench
  task automatic model_catch_up();
    wait_ns(model.lag_ns + 3000.0);
    poll_losses();
  endtask

  task automatic check_losses(input integer c, input integer seen_before, input integer least, input integer most,
                              input string phase);
    integer losses;
    losses = losses_seen[c] - seen_before;
    if (losses < least || losses > most)
      fail($sformatf("%s: circuit %0d lost lock %0d times, expected %0d to %0d", phase, c, losses, least, most));
  endtask

  // The model counts every loss of lock, and the bench must have seen as many
  task automatic check_loss_count(input integer c);
    if (losses_seen[c] != model.count_value[c * 8 + 7])
      fail($sformatf("circuit %0d: %0d loss-of-lock events seen in IRQ_STATUS, the model made %0d", c,
                     losses_seen[c], model.count_value[c * 8 + 7]));
  endtask

  task automatic lock_bring_up(input bit tributaries);
    tdm_clock_on = tributaries;
    bring_up();
    reg_write(A_GAIN_ADAPT, {16'h0900, 16'h7000});
    reg_write(A_IRQ_ENABLE, 32'h001F_FFFF);
  endtask

  task automatic write_thresholds(input [15:0] unlock, input [15:0] lock);
    reg_write(A_LOCK_THRESH, {unlock, lock});
    reg_check(A_LOCK_THRESH);
    wait_cfg_idle();
  endtask

  // A restart empties the buffers, so that the sizes give y from the start
  task automatic restart_circuits(input integer first, input integer last);
    for (int c = first; c <= last; c++)
      set_circuit(c, 0, tr_t1[c], 0, 0, tr_port[c]);
    wait_cfg_idle();
    for (int c = first; c <= last; c++)
      set_circuit(c, 1, tr_t1[c], 0, 0, tr_port[c]);
    wait_cfg_idle();
  endtask

  // lock_hysteresis: L = 14 and U = 22, then U = 0. Circuit 0 walks y
  // through 9 to 22, circuit 1 between -13 and -15, circuit 2 (T1) through
  // 13, 16 and 19. Circuits 3 and 4 lock at y = 4 and then fall at 24 and
  // -28.
  task automatic test_lock_hysteresis();
    integer seen [0:15];
    integer held [0:15];
    reg [31:0] data;
    lock_bring_up(0);
    write_thresholds(16'd22, 16'd14);
    for (int c = 0; c < 5; c++)
      tr_t1[c] = (c == 2);
    for (int c = 0; c < 5; c++)
      set_circuit(c, 1, tr_t1[c], 0, 0, tr_port[c]);
    wait_cfg_idle();
    set_pattern(0, 1, 1, 1, 5);
    set_pattern(1, 1, 8, 3);
    set_pattern(2, 1, 1, 2, 4);
    set_pattern(3, 1, 4);
    set_pattern(4, 1, 4);

    // U = 22: no circuit in the band falls
    feed(0, 4, 48);
    sweep_reads();
    set_pattern(3, 1);
    set_pattern(4, 7);
    feed(0, 4, 48);
    model_catch_up();
    for (int c = 0; c < 5; c++) begin
      seen[c] = losses_seen[c];
      held[c] = model.lock_held[c];
      check_loss_count(c);
    end
    for (int c = 0; c < 3; c++) begin
      check_losses(c, 0, 0, 0, "U = 22");
      if (held[c] < 3)
        fail($sformatf("U = 22: circuit %0d was held by U at only %0d decimations", c, held[c]));
    end
    check_losses(3, 0, 1, 1, "U = 22, y = 24");
    check_losses(4, 0, 1, 1, "U = 22, y = -28");
    irq_status_check();

    // U = 0: the circuits in the band chatter as in release 1.0
    write_thresholds(16'd0, 16'd14);
    set_pattern(3, 1, 4);
    set_pattern(4, 1, 4);
    feed(0, 4, 96);
    model_catch_up();
    for (int c = 0; c < 3; c++)
      check_losses(c, seen[c], 4, 100, "U = 0");
    check_losses(3, seen[3], 0, 0, "U = 0, y = 4");
    check_losses(4, seen[4], 0, 0, "U = 0, y = 4");
    for (int c = 0; c < 5; c++) begin
      check_loss_count(c);
      if (model.lock_held[c] != held[c])
        fail($sformatf("U = 0: circuit %0d held by U", c));
    end

    // the chatter sets the circuits' interrupt bits again once cleared
    reg_read(A_IRQ_STATUS, data);
    if (data[4:0] != 5'd0)
      fail($sformatf("IRQ_STATUS %h after the polls cleared it", data));
    for (int c = 0; c < 3; c++)
      seen[c] = losses_seen[c];
    feed(0, 2, 32);
    for (int c = 0; c < 3; c++)
      check_losses(c, seen[c], 1, 100, "U = 0, again");
    irq_status_check();
    core_check(A_COUNT + 4 * 7);
    sweep_reads();

    model_catch_up();
    $display("lock_hysteresis: losses %0d %0d %0d %0d %0d, decimations held by U %0d %0d %0d",
             losses_seen[0], losses_seen[1], losses_seen[2], losses_seen[3], losses_seen[4], held[0], held[1], held[2]);
    finish_run();
  endtask

  // lock_word: writes that change both halves while circuits are locked.
  // Between P = (L 20, U 0) and Q = (L 8, U 24) a locked circuit at |y| from
  // 9 to 20 stays locked, but a decimation that saw Q's L with P's U, or P's
  // L with Q's U, takes 8 as its unlock threshold and falls. Eight such
  // circuits run at line rate while the two words are written in turn.
  task automatic test_lock_word();
    integer seen [0:15];
    integer held;
    integer writes;
    integer decimations;
    lock_bring_up(0);
    write_thresholds(16'd0, 16'd20);
    for (int c = 0; c < 8; c++) begin
      tr_t1[c] = (c >= 6);
      set_circuit(c, 1, tr_t1[c], 0, 0, tr_port[c]);
    end
    wait_cfg_idle();
    set_pattern(0, 1, 2);
    set_pattern(1, 2, 1);
    set_pattern(2, 1, 3, 1, 1);
    set_pattern(3, 2, 1, 3);
    set_pattern(4, 1, 3, 5);
    set_pattern(5, 1, 2, 6);
    set_pattern(6, 1, 3);
    set_pattern(7, 1, 2, 2, 1);
    feed(0, 7, 40);
    core_check(A_LOCK);
    decimations = 0;
    for (int c = 0; c < 8; c++) begin
      seen[c] = losses_seen[c];
      decimations = decimations - model.decimations[c];
    end

    writes = 0;
    for (int c = 0; c < 8; c++)
      tr_mode[c] = T_LINE;
    feeder_on = 1;
    repeat (150) begin
      reg_write(A_LOCK_THRESH, {16'd24, 16'd8});
      wait_ns(20.0 * ($urandom % 60));
      reg_write(A_LOCK_THRESH, {16'd0, 16'd20});
      reg_check(A_LOCK_THRESH);
      wait_ns(20.0 * ($urandom % 60));
      writes = writes + 2;
      if (writes % 20 == 0) begin
        poll_losses();
        core_check(A_LOCK);
      end
    end
    feeder_on = 0;
    drain_source();
    wait_ns(1000.0);
    poll_losses();
    model_catch_up();
    held = 0;
    for (int c = 0; c < 8; c++) begin
      check_losses(c, seen[c], 0, 0, "P and Q in turn");
      check_loss_count(c);
      held = held + model.lock_held[c];
      decimations = decimations + model.decimations[c];
    end
    // Only Q, whole, holds a circuit above its L
    if (held == 0)
      fail("no decimation took Q");
    $display("lock_word: %0d writes of LOCK_THRESH over %0d decimations, %0d of them held by Q's U", writes,
             decimations, held);

    // Q alone: circuit 0 at y = 24 is held, and circuit 7, restarted, does
    // not lock at y = 13 to 16
    write_thresholds(16'd24, 16'd8);
    set_pattern(0, 1);
    set_pattern(7, 1, 3);
    set_circuit(7, 0, 1, 0, 0, tr_port[7]);
    wait_cfg_idle();
    set_circuit(7, 1, 1, 0, 0, tr_port[7]);
    wait_cfg_idle();
    feed(0, 7, 40);
    core_check(A_LOCK);
    check_losses(0, seen[0], 0, 0, "Q, y = 24");

    // P alone: circuit 0 falls at the next decimation, and circuit 7 locks
    write_thresholds(16'd0, 16'd20);
    feed(0, 7, 16);
    core_check(A_LOCK);
    check_losses(0, seen[0], 1, 1, "P, y = 24");
    model_catch_up();
    for (int c = 0; c < 8; c++)
      check_loss_count(c);
    irq_status_check();
    finish_run();
  endtask

  // lock_limits: U below L, and each half at 0 and at 0xFFFF. Every step
  // starts from empty buffers.
  task automatic test_lock_limits();
    integer seen [0:15];
    lock_bring_up(0);
    for (int c = 0; c < 4; c++) begin
      tr_t1[c] = (c == 3);
      set_circuit(c, 1, tr_t1[c], 0, 0, tr_port[c]);
    end
    wait_cfg_idle();

    // L = 20, U = 8: y from 14 to 17 and at -11 lock and fall in turn, y = 4
    // and -6 (T1) stay locked
    write_thresholds(16'd8, 16'd20);
    set_pattern(0, 1, 2);
    set_pattern(1, 1, 4);
    set_pattern(2, 1, 3, 5);
    set_pattern(3, 1, 1, 3, 7);
    feed(0, 3, 64);
    check_losses(0, 0, 3, 100, "L = 20, U = 8, y = 14 to 17");
    check_losses(1, 0, 0, 0, "L = 20, U = 8, y = 4");
    check_losses(2, 0, 3, 100, "L = 20, U = 8, y = -11");
    check_losses(3, 0, 0, 0, "L = 20, U = 8, y = -6");

    // L = 0, U = 0: only y = 0 locks, and y = -1 falls
    for (int c = 0; c < 4; c++)
      seen[c] = losses_seen[c];
    write_thresholds(16'd0, 16'd0);
    restart_circuits(0, 3);
    set_pattern(0, 1, 1, 4, 3);
    set_pattern(1, 3);
    set_pattern(2, 1, 4);
    feed(0, 2, 64);
    check_losses(0, seen[0], 0, 0, "L = 0, U = 0, y = 0");
    check_losses(1, seen[1], 2, 100, "L = 0, U = 0, y = 0 and -1");
    check_losses(2, seen[2], 0, 0, "L = 0, U = 0, y = 4");

    // L = 0, U = 0xFFFF: y = 0 locks and nothing falls, not even y = -28
    for (int c = 0; c < 4; c++)
      seen[c] = losses_seen[c];
    write_thresholds(16'hFFFF, 16'd0);
    restart_circuits(0, 3);
    set_pattern(0, 1, 1, 4, 3);
    set_pattern(1, 3);
    set_pattern(2, 1, 4);
    feed(0, 2, 32);
    set_pattern(0, 7);
    feed(0, 2, 32);
    for (int c = 0; c < 3; c++)
      check_losses(c, seen[c], 0, 0, "L = 0, U = 0xFFFF");

    // L = 0xFFFF with U = 0 and U = 0xFFFF: every circuit locks and stays
    for (int u = 0; u < 2; u++) begin
      for (int c = 0; c < 4; c++)
        seen[c] = losses_seen[c];
      write_thresholds(u ? 16'hFFFF : 16'd0, 16'hFFFF);
      restart_circuits(0, 3);
      set_pattern(0, 10);
      set_pattern(1, 1);
      set_pattern(2, 7);
      set_pattern(3, 1, 1, 2);
      feed(0, 3, 32);
      for (int c = 0; c < 4; c++)
        check_losses(c, seen[c], 0, 0, u ? "L = 0xFFFF, U = 0xFFFF" : "L = 0xFFFF, U = 0");
      core_check(A_LOCK);
    end

    // L = 0xFFFF, U = 1: any y locks, and all but y = 0 and -1 fall
    for (int c = 0; c < 4; c++)
      seen[c] = losses_seen[c];
    write_thresholds(16'd1, 16'hFFFF);
    restart_circuits(0, 3);
    set_pattern(0, 10);
    set_pattern(1, 3);
    set_pattern(2, 7);
    set_pattern(3, 1, 3);
    feed(0, 3, 48);
    check_losses(0, seen[0], 2, 100, "L = 0xFFFF, U = 1, y = -64");
    check_losses(1, seen[1], 0, 0, "L = 0xFFFF, U = 1, y = 0 and -1");
    check_losses(2, seen[2], 2, 100, "L = 0xFFFF, U = 1, y = -28");
    check_losses(3, seen[3], 2, 100, "L = 0xFFFF, U = 1, y = 13 to 16");

    model_catch_up();
    for (int c = 0; c < 4; c++)
      check_loss_count(c);
    irq_status_check();
    sweep_reads();
    $display("lock_limits: losses %0d %0d %0d %0d", losses_seen[0], losses_seen[1], losses_seen[2], losses_seen[3]);
    finish_run();
  endtask

  localparam integer RELEASE_HRESETN = 0;
  localparam integer RELEASE_CORE = 1;
  localparam integer RELEASE_TDM = 2;

  // An AHB transfer that the slave takes at the first hclk edge after a reset
  // ends. The server starts a list one edge after it is submitted and drives
  // its address phase after the next edge, so the list goes in two edges
  // before the reset ends, and the reset ends after the edge at which the
  // address phase is driven. hresetn rises 1 ns after that edge, as from
  // the fabric, and the other two resets a little later in the cycle.
  task automatic access_at_release(input integer reset, input bit write, input [31:0] wdata,
                                   output reg [31:0] rdata, output bit error);
    real released;
    ahb.take_bus();
    ahb.x_addr[0] = A_LOCK_THRESH;
    ahb.x_write[0] = write;
    ahb.x_size[0] = 3'd2;
    ahb.x_wdata[0] = wdata;
    ahb.x_busy_before[0] = 0;
    @(posedge hclk);
    #1.0;
    fork
      ahb.submit(1);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #(1.0 + 2.3 * reset);
        released = $realtime;
        case (reset)
          RELEASE_HRESETN: begin
            hresetn = 1;
            model.ahb_reset_release();
          end
          RELEASE_CORE: begin
            core_rst_n = 1;
            model.core_reset_release();
          end
          default: begin
            tdm_rst_n = 1;
            model.tdm_reset(0);
          end
        endcase
      end
    join
    rdata = ahb.x_rdata[0];
    error = ahb.x_error[0];
    if (ahb.x_t_req[0] < released || ahb.x_t_req[0] > released + 20.0)
      fail($sformatf("LOCK_THRESH access at %0.1f, not at the first hclk edge after the release at %0.1f",
                     ahb.x_t_req[0], released));
    ahb.bus_lock = 0;
  endtask

  // lock_resets: each reset alone in mid-traffic, with an access to
  // LOCK_THRESH at the first hclk edge after it ends
  task automatic test_lock_resets();
    integer seen [0:15];
    reg [31:0] data;
    bit error;
    lock_bring_up(1);
    write_thresholds(16'd22, 16'd14);
    for (int c = 0; c < 4; c++) begin
      tr_t1[c] = 0;
      set_circuit(c, 1, 0, 0, 0, tr_port[c]);
      tr_avoid[c] = 1;
    end
    wait_cfg_idle();
    for (int c = 0; c < 4; c++)
      prefill(c, centre(c) / frame_len(c));
    drain_source();

    // tdm_rst_n alone while the tributaries play, then a read
    release_tdm();
    for (int c = 0; c < 4; c++) begin
      tr_mode[c] = T_PACED;
      tr_next_due[c] = $realtime + 20000.0 + 5000.0 * c;
    end
    feeder_on = 1;
    wait_ns(40000.0);
    wait_quiet_instant();
    tdm_rst_n = 0;
    model.tdm_reset(1);
    for (int c = 0; c < circuits; c++)
      load_t[c] = -1.0e9;
    wait_ns(3000.0);
    access_at_release(RELEASE_TDM, 0, 32'd0, data, error);
    if (error || data != 32'h0016_000E)
      fail($sformatf("LOCK_THRESH read %h after tdm_rst_n%s", data, error ? " with ERROR" : ""));
    wait_ns(6000.0);
    sweep_reads();
    wait_ns(34000.0);

    // The tributaries go back into reset for good, so the samples are exact
    // again. After a restart circuit 0 walks y through 9 to 22 and is held
    // by U, and circuit 1 (T1) locks at y = 0 and falls at -24.
    wait_quiet_instant();
    tdm_rst_n = 0;
    model.tdm_reset(1);
    feeder_on = 0;
    drain_source();
    for (int c = 0; c < 4; c++) begin
      tr_mode[c] = T_NONE;
      tr_avoid[c] = 0;
    end
    tr_t1[1] = 1;
    restart_circuits(0, 1);
    for (int c = 0; c < 4; c++)
      seen[c] = losses_seen[c];
    set_pattern(0, 1, 1, 1, 5);
    set_pattern(1, 4);
    feed(0, 1, 40);
    set_pattern(1, 8);
    feed(0, 1, 40);
    check_losses(0, seen[0], 0, 0, "after tdm_rst_n, y = 9 to 22");
    check_losses(1, seen[1], 1, 1, "after tdm_rst_n, y = -24");

    // hresetn alone in mid-traffic, with y steady, then a read: both halves
    // are 0, and the core takes L = 0 and U = 0 with every circuit disabled
    set_pattern(0, 1, 4);
    set_pattern(1, 4);
    feed(0, 1, 24);
    for (int c = 0; c < 2; c++)
      tr_mode[c] = T_LINE;
    feeder_on = 1;
    wait_ns(3000.0);
    while (ahb.bus_lock)
      @(posedge hclk);
    hresetn = 0;
    model.ahb_reset_assert();
    wait_ns(1500.0);
    access_at_release(RELEASE_HRESETN, 0, 32'd0, data, error);
    if (error || data != 32'd0)
      fail($sformatf("LOCK_THRESH read %h after hresetn%s", data, error ? " with ERROR" : ""));
    wait_cfg_idle();
    feeder_on = 0;
    drain_source();
    wait_ns(2000.0);
    reg_write(A_GAIN_ADAPT, {16'h0900, 16'h7000});
    reg_write(A_IRQ_ENABLE, 32'h001F_FFFF);
    for (int c = 0; c < 2; c++)
      set_circuit(c, 1, tr_t1[c], 0, 0, tr_port[c]);
    wait_cfg_idle();
    for (int c = 0; c < 4; c++)
      seen[c] = losses_seen[c];
    set_pattern(0, 3);
    set_pattern(1, 3);
    feed(0, 1, 88);
    check_losses(0, seen[0], 3, 3, "after hresetn, L = U = 0, y = 0 and -1");
    check_losses(1, seen[1], 0, 0, "after hresetn, L = U = 0, y = 9");

    // core_rst_n alone in mid-traffic, then a write of both halves. The
    // word reaches the core with the rest of the configuration once the core
    // is up: circuit 0 locks at y = 4, is held by U = 26 at 17 to 21 and
    // falls at -28, and circuit 1 (T1) locks at 0, is held at -24 and falls
    // at -30. Circuit 0 has lost lock three times since hresetn, so its
    // event toggle is high as the core enters reset, and no interrupt bit
    // may follow from that.
    set_pattern(0, 1, 4);
    set_pattern(1, 3);
    for (int c = 0; c < 2; c++)
      tr_mode[c] = T_LINE;
    feeder_on = 1;
    wait_ns(3000.0);
    core_rst_n = 0;
    model.core_reset_assert();
    core_free_until = 1.0e30;
    for (int c = 0; c < circuits; c++)
      tr_mode[c] = T_NONE;
    wait_ns(3000.0);
    access_at_release(RELEASE_CORE, 1, {16'd26, 16'd8}, data, error);
    if (error)
      fail("LOCK_THRESH write after core_rst_n answered ERROR");
    repeat (500) begin
      @(posedge core_clk);
      if (gem_ready)
        fail("gem_ready high during the memory clear");
    end
    wait_gem_ready();
    reg_check(A_LOCK_THRESH);
    reg_read(A_IRQ_STATUS, data);
    if (data[15:0] != 16'd0)
      fail($sformatf("IRQ_STATUS %h after core_rst_n", data));
    wait_cfg_idle();
    feeder_on = 0;
    drain_source();
    for (int c = 0; c < 4; c++)
      seen[c] = losses_seen[c];
    set_pattern(0, 1, 4);
    set_pattern(1, 4);
    feed(0, 1, 40);
    set_pattern(0, 1, 1, 2, 2);
    set_pattern(1, 8);
    feed(0, 1, 48);
    check_losses(0, seen[0], 0, 0, "after core_rst_n, U = 26, y = 17 to 21");
    check_losses(1, seen[1], 0, 0, "after core_rst_n, U = 26, y = -24");
    set_pattern(0, 7);
    set_pattern(1, 10);
    feed(0, 1, 40);
    check_losses(0, seen[0], 1, 1, "after core_rst_n, U = 26, y = -28");
    check_losses(1, seen[1], 1, 1, "after core_rst_n, U = 26, y = -30");

    model_catch_up();
    irq_status_check();
    sweep_reads();
    $display("lock_resets: losses %0d %0d", losses_seen[0], losses_seen[1]);
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "playout": test_playout();
      "errors": test_errors();
      "dpll": test_dpll();
      "resets": test_resets();
      "ahb": test_ahb();
      "spacing": test_spacing(0);
      "queue_burst": test_spacing(1);
      "queue_restart": test_queue_restart();
      "queue_entries": test_queue_entries();
      "differential": test_differential();
      "lock_hysteresis": test_lock_hysteresis();
      "lock_word": test_lock_word();
      "lock_limits": test_lock_limits();
      "lock_resets": test_lock_resets();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

  initial begin
    #0.5;
    run_test();
  end

  // watchdog on simulated time
  initial begin
    string name;
    run_limit_ns = 2.0e6;
    if ($value$plusargs("test=%s", name) && name == "differential")
      run_limit_ns = 40.0e6;
    if (name == "errors")
      run_limit_ns = 4.0e6;
    #(run_limit_ns);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
