// Downstream TDM circuit-emulation block for 16 E1/T1 circuits. GEM fragments
// are matched and parsed on core_clk, buffered in the jitter buffer, and timed
// against the PON time base, and one time-shared DPLL steers the NCO and
// serializer of each tributary on tdm_ref. Configuration and counters are
// reached over AHB-Lite on hclk.
module ces_top #(
    parameter PERF_COUNTERS = 3
) (
    // West, core_clk
    input  wire         gem_valid,
    output wire         gem_ready,
    input  wire [31:0]  gem_data,
    input  wire [11:0]  gem_port_id,
    input  wire         gem_sof,
    input  wire         gem_eof,
    input  wire         gem_err,
    input  wire [29:0]  pon_sfc,
    input  wire         pon_frame_sync,
    input  wire [31:0]  pon_eqd,
    input  wire         pon_eqd_load,

    // North, hclk
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire [31:0]  hrdata,
    output wire         hreadyout,
    output wire         hresp,

    // East, tdm_ref
    input  wire         tdm_ref,
    input  wire         tdm_rst_n,
    output wire [15:0]  trib_clk,
    output wire [15:0]  trib_data,
    output wire [15:0]  trib_frame,

    // South
    output wire         irq,
    input  wire         scan_clk,
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out,
    input  wire         core_clk,
    input  wire         core_rst_n
);

    // Scan chains are stitched to these ports after placement
    assign scan_out = 16'd0;

    // Root clock muxes
    wire core_clk_root;
    wire hclk_root;
    wire tdm_clk_root;

    ces_clock_mux u_clk_core (
        .func_clk  (core_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk_root)
    );

    ces_clock_mux u_clk_h (
        .func_clk  (hclk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (hclk_root)
    );

    ces_clock_mux u_clk_tdm (
        .func_clk  (tdm_ref),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (tdm_clk_root)
    );

    // Own-domain resets
    // hresetn is released synchronously by the fabric, so the hclk domain uses
    // it directly and its release is timed as a north input.
    wire core_rst_sync_n;
    wire tdm_rst_sync_n;
    wire ahb_rst_n;

    ces_reset_sync u_rst_core (
        .clk       (core_clk_root),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    ces_reset_sync u_rst_tdm (
        .clk       (tdm_clk_root),
        .rst_in_n  (tdm_rst_n),
        .test_mode (test_mode),
        .rst_out_n (tdm_rst_sync_n)
    );

    assign ahb_rst_n = hresetn | test_mode;

    // Tributary handshake reset
    // Released two tdm_ref edges after the tributaries, so that the core has cleared its ends of
    // the handshakes before the tributaries sample them again.
    wire tdm_link_rst_n;

    ces_reset_sync u_rst_tdm_link (
        .clk       (tdm_clk_root),
        .rst_in_n  (tdm_rst_sync_n),
        .test_mode (test_mode),
        .rst_out_n (tdm_link_rst_n)
    );

    // Far-side reset views
    wire h_rst_core_n;
    wire tdm_rst_core_n;
    wire core_rst_h_n;
    wire core_rst_tdm_n;

    ces_reset_sync u_rst_h_core (
        .clk       (core_clk_root),
        .rst_in_n  (hresetn),
        .test_mode (test_mode),
        .rst_out_n (h_rst_core_n)
    );

    ces_reset_sync u_rst_tdm_core (
        .clk       (core_clk_root),
        .rst_in_n  (tdm_rst_n),
        .test_mode (test_mode),
        .rst_out_n (tdm_rst_core_n)
    );

    ces_reset_sync u_rst_core_h (
        .clk       (hclk_root),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_h_n)
    );

    ces_reset_sync u_rst_core_tdm (
        .clk       (tdm_clk_root),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_tdm_n)
    );

    // Core reset status for the tributaries
    // The view asserts between tdm_ref edges, so the tributaries take it only through two flops.
    wire core_up_tdm;

    ces_sync #(
        .WIDTH (1)
    ) u_core_up_sync (
        .clk   (tdm_clk_root),
        .rst_n (tdm_link_rst_n),
        .d     (core_rst_tdm_n),
        .q     (core_up_tdm)
    );

    // Memory clear after core reset
    wire       clear_en;
    wire [8:0] clear_addr;
    wire       clear_done;

    ces_mem_clear u_mem_clear (
        .clk        (core_clk_root),
        .rst_n      (core_rst_sync_n),
        .clear_en   (clear_en),
        .clear_addr (clear_addr),
        .clear_done (clear_done)
    );

    // Configuration in the core
    wire [15:0]  cfg_enable;
    wire [15:0]  cfg_type;
    wire [15:0]  cfg_mode;
    wire [31:0]  cfg_rsel;
    wire [191:0] cfg_port_id;
    wire [31:0]  cfg_teqd;
    wire [29:0]  cfg_tod_sfc;
    wire [31:0]  cfg_tod_ns;
    wire         cfg_tod_arm;
    wire [15:0]  cfg_kp_adapt;
    wire [15:0]  cfg_ki_adapt;
    wire [15:0]  cfg_kp_diff;
    wire [15:0]  cfg_ki_diff;
    wire [15:0]  cfg_lock_thresh;
    wire [15:0]  cfg_unlock_thresh;

    // Fragments from ingress
    wire         frag_start;
    wire [3:0]   frag_circuit;
    wire [9:0]   frag_length;
    wire [6:0]   frag_filler;
    wire         pay_valid;
    wire [31:0]  pay_data;
    wire         frag_commit;
    wire         frag_abort;
    wire [31:0]  frag_timestamp;
    wire [3:0]   ingress_ev_valid;
    wire [15:0]  ingress_ev_circuit;
    wire [63:0]  ingress_ev_amount;
    wire [15:0]  unmatched;

    gem_ingress u_gem_ingress (
        .clk            (core_clk_root),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .ready_enable   (clear_done),
        .gem_valid      (gem_valid),
        .gem_ready      (gem_ready),
        .gem_data       (gem_data),
        .gem_port_id    (gem_port_id),
        .gem_sof        (gem_sof),
        .gem_eof        (gem_eof),
        .gem_err        (gem_err),
        .cfg_enable     (cfg_enable),
        .cfg_type       (cfg_type),
        .cfg_port_id    (cfg_port_id),
        .frag_start     (frag_start),
        .frag_circuit   (frag_circuit),
        .frag_length    (frag_length),
        .frag_filler    (frag_filler),
        .pay_valid      (pay_valid),
        .pay_data       (pay_data),
        .frag_commit    (frag_commit),
        .frag_abort     (frag_abort),
        .frag_timestamp (frag_timestamp),
        .ev_valid       (ingress_ev_valid),
        .ev_circuit     (ingress_ev_circuit),
        .ev_amount      (ingress_ev_amount),
        .unmatched      (unmatched)
    );

    // Jitter buffer and its macros
    wire [3:0]   jb_wr_en;
    wire [8:0]   jb_wr_addr;
    wire [31:0]  jb_wr_data;
    wire [3:0]   jb_rd_en;
    wire [8:0]   jb_rd_addr;
    wire [127:0] jb_rd_data;

    wire         arr_valid;
    wire [3:0]   arr_circuit;
    wire [7:0]   arr_fill;
    wire [6:0]   arr_addr;
    wire [31:0]  arr_timestamp;
    wire         play_valid;
    wire [3:0]   play_circuit;
    wire [6:0]   play_addr;
    wire [1:0]   flush_valid;
    wire [7:0]   flush_circuit;

    wire [15:0]  word_wanted;
    wire         mb_write;
    wire [3:0]   mb_circuit;
    wire         mb_frame_start;
    wire [31:0]  mb_data;

    wire [1:0]   jbuf_ev_valid;
    wire [7:0]   jbuf_ev_circuit;
    wire [31:0]  jbuf_ev_amount;
    wire [1:0]   jbuf_core_event;
    wire [15:0]  ais;
    wire [127:0] fill;

    jbuf u_jbuf (
        .clk            (core_clk_root),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .cfg_enable     (cfg_enable),
        .cfg_type       (cfg_type),
        .frag_start     (frag_start),
        .frag_circuit   (frag_circuit),
        .frag_length    (frag_length),
        .frag_filler    (frag_filler),
        .pay_valid      (pay_valid),
        .pay_data       (pay_data),
        .frag_commit    (frag_commit),
        .frag_timestamp (frag_timestamp),
        .jb_wr_en       (jb_wr_en),
        .jb_wr_addr     (jb_wr_addr),
        .jb_wr_data     (jb_wr_data),
        .jb_rd_en       (jb_rd_en),
        .jb_rd_addr     (jb_rd_addr),
        .jb_rd_data     (jb_rd_data),
        .arr_valid      (arr_valid),
        .arr_circuit    (arr_circuit),
        .arr_fill       (arr_fill),
        .arr_addr       (arr_addr),
        .arr_timestamp  (arr_timestamp),
        .play_valid     (play_valid),
        .play_circuit   (play_circuit),
        .play_addr      (play_addr),
        .flush_valid    (flush_valid),
        .flush_circuit  (flush_circuit),
        .word_wanted    (word_wanted),
        .mb_write       (mb_write),
        .mb_circuit     (mb_circuit),
        .mb_frame_start (mb_frame_start),
        .mb_data        (mb_data),
        .ev_valid       (jbuf_ev_valid),
        .ev_circuit     (jbuf_ev_circuit),
        .ev_amount      (jbuf_ev_amount),
        .core_event     (jbuf_core_event),
        .ais            (ais),
        .fill           (fill)
    );

    ces_jb_ram jb0 (
        .clk        (core_clk_root),
        .test_mode  (test_mode),
        .clear_en   (clear_en),
        .clear_addr (clear_addr),
        .wr_en      (jb_wr_en[0]),
        .wr_addr    (jb_wr_addr),
        .wr_data    (jb_wr_data),
        .rd_en      (jb_rd_en[0]),
        .rd_addr    (jb_rd_addr),
        .rd_data    (jb_rd_data[31:0])
    );

    ces_jb_ram jb1 (
        .clk        (core_clk_root),
        .test_mode  (test_mode),
        .clear_en   (clear_en),
        .clear_addr (clear_addr),
        .wr_en      (jb_wr_en[1]),
        .wr_addr    (jb_wr_addr),
        .wr_data    (jb_wr_data),
        .rd_en      (jb_rd_en[1]),
        .rd_addr    (jb_rd_addr),
        .rd_data    (jb_rd_data[63:32])
    );

    ces_jb_ram jb2 (
        .clk        (core_clk_root),
        .test_mode  (test_mode),
        .clear_en   (clear_en),
        .clear_addr (clear_addr),
        .wr_en      (jb_wr_en[2]),
        .wr_addr    (jb_wr_addr),
        .wr_data    (jb_wr_data),
        .rd_en      (jb_rd_en[2]),
        .rd_addr    (jb_rd_addr),
        .rd_data    (jb_rd_data[95:64])
    );

    ces_jb_ram jb3 (
        .clk        (core_clk_root),
        .test_mode  (test_mode),
        .clear_en   (clear_en),
        .clear_addr (clear_addr),
        .wr_en      (jb_wr_en[3]),
        .wr_addr    (jb_wr_addr),
        .wr_data    (jb_wr_data),
        .rd_en      (jb_rd_en[3]),
        .rd_addr    (jb_rd_addr),
        .rd_data    (jb_rd_data[127:96])
    );

    // Timing difference and the pending-timestamp macro
    wire         pts_wr_en;
    wire [7:0]   pts_wr_addr;
    wire [31:0]  pts_wr_data;
    wire         pts_rd_en;
    wire [7:0]   pts_rd_addr;
    wire [31:0]  pts_rd_data;

    wire         sample_valid;
    wire [3:0]   sample_circuit;
    wire [27:0]  sample_value;
    wire         sample_pop;

    wire         tdu_ev_valid;
    wire [3:0]   tdu_ev_circuit;
    wire [15:0]  tdu_ev_amount;
    wire [2:0]   tdu_core_event;
    wire [5:0]   sample_hwm;
    wire [15:0]  sat_count;
    wire [31:0]  tod_now;

    tdu u_tdu (
        .clk            (core_clk_root),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .pon_sfc        (pon_sfc),
        .pon_frame_sync (pon_frame_sync),
        .pon_eqd        (pon_eqd),
        .pon_eqd_load   (pon_eqd_load),
        .cfg_enable     (cfg_enable),
        .cfg_mode       (cfg_mode),
        .cfg_type       (cfg_type),
        .cfg_teqd       (cfg_teqd),
        .cfg_tod_sfc    (cfg_tod_sfc),
        .cfg_tod_ns     (cfg_tod_ns),
        .cfg_tod_arm    (cfg_tod_arm),
        .arr_valid      (arr_valid),
        .arr_circuit    (arr_circuit),
        .arr_fill       (arr_fill),
        .arr_addr       (arr_addr),
        .arr_timestamp  (arr_timestamp),
        .play_valid     (play_valid),
        .play_circuit   (play_circuit),
        .play_addr      (play_addr),
        .flush_valid    (flush_valid),
        .flush_circuit  (flush_circuit),
        .pts_wr_en      (pts_wr_en),
        .pts_wr_addr    (pts_wr_addr),
        .pts_wr_data    (pts_wr_data),
        .pts_rd_en      (pts_rd_en),
        .pts_rd_addr    (pts_rd_addr),
        .pts_rd_data    (pts_rd_data),
        .sample_valid   (sample_valid),
        .sample_circuit (sample_circuit),
        .sample_value   (sample_value),
        .sample_pop     (sample_pop),
        .ev_valid       (tdu_ev_valid),
        .ev_circuit     (tdu_ev_circuit),
        .ev_amount      (tdu_ev_amount),
        .core_event     (tdu_core_event),
        .sample_hwm     (sample_hwm),
        .sat_count      (sat_count),
        .tod_now        (tod_now)
    );

    ces_pts_ram pts (
        .clk        (core_clk_root),
        .test_mode  (test_mode),
        .clear_en   (clear_en),
        .clear_addr (clear_addr[7:0]),
        .wr_en      (pts_wr_en),
        .wr_addr    (pts_wr_addr),
        .wr_data    (pts_wr_data),
        .rd_en      (pts_rd_en),
        .rd_addr    (pts_rd_addr),
        .rd_data    (pts_rd_data)
    );

    // DPLL engine and its state macros
    wire         st_rd_en;
    wire [7:0]   st_rd_addr;
    wire [63:0]  st_rd_data;
    wire         st_wr_en;
    wire [7:0]   st_wr_addr;
    wire [63:0]  st_wr_data;

    wire [511:0] freq_word;
    wire [15:0]  lock;
    wire         dpll_ev_valid;
    wire [3:0]   dpll_ev_circuit;
    wire [15:0]  dpll_core_event;

    dpll u_dpll (
        .clk             (core_clk_root),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .cfg_enable      (cfg_enable),
        .cfg_type        (cfg_type),
        .cfg_mode        (cfg_mode),
        .cfg_rsel        (cfg_rsel),
        .cfg_kp_adapt    (cfg_kp_adapt),
        .cfg_ki_adapt    (cfg_ki_adapt),
        .cfg_kp_diff     (cfg_kp_diff),
        .cfg_ki_diff     (cfg_ki_diff),
        .cfg_lock_thresh (cfg_lock_thresh),
        .cfg_unlock_thresh (cfg_unlock_thresh),
        .sample_valid    (sample_valid),
        .sample_circuit  (sample_circuit),
        .sample_value    (sample_value),
        .sample_pop      (sample_pop),
        .st_rd_en        (st_rd_en),
        .st_rd_addr      (st_rd_addr),
        .st_rd_data      (st_rd_data),
        .st_wr_en        (st_wr_en),
        .st_wr_addr      (st_wr_addr),
        .st_wr_data      (st_wr_data),
        .freq_word       (freq_word),
        .lock            (lock),
        .ev_lol_valid    (dpll_ev_valid),
        .ev_lol_circuit  (dpll_ev_circuit),
        .core_event      (dpll_core_event)
    );

    ces_state_ram st_a (
        .clk        (core_clk_root),
        .test_mode  (test_mode),
        .clear_en   (clear_en),
        .clear_addr (clear_addr[7:0]),
        .wr_en      (st_wr_en),
        .wr_addr    (st_wr_addr),
        .wr_data    (st_wr_data[31:0]),
        .rd_en      (st_rd_en),
        .rd_addr    (st_rd_addr),
        .rd_data    (st_rd_data[31:0])
    );

    ces_state_ram st_b (
        .clk        (core_clk_root),
        .test_mode  (test_mode),
        .clear_en   (clear_en),
        .clear_addr (clear_addr[7:0]),
        .wr_en      (st_wr_en),
        .wr_addr    (st_wr_addr),
        .wr_data    (st_wr_data[63:32]),
        .rd_en      (st_rd_en),
        .rd_addr    (st_rd_addr),
        .rd_data    (st_rd_data[63:32])
    );

    // Counter events, in counter order
    wire [7:0]   ev_valid;
    wire [31:0]  ev_circuit;
    wire [127:0] ev_amount;

    assign ev_valid = {dpll_ev_valid, tdu_ev_valid, jbuf_ev_valid, ingress_ev_valid};
    assign ev_circuit = {dpll_ev_circuit, tdu_ev_circuit, jbuf_ev_circuit, ingress_ev_circuit};
    assign ev_amount = {16'd1, tdu_ev_amount, jbuf_ev_amount, ingress_ev_amount};

    // Interrupt events, in IRQ_STATUS order
    wire [20:0]  core_event;

    assign core_event = {tdu_core_event, jbuf_core_event, dpll_core_event};

    // Counters
    wire         rd_strobe;
    wire [11:0]  rd_word_addr;
    wire [3:0]   cnt_rd_circuit;
    wire [2:0]   cnt_rd_index;
    wire [31:0]  cnt_rd_data;

    perf_counters #(
        .PERF_COUNTERS (PERF_COUNTERS)
    ) u_perf_counters (
        .clk            (core_clk_root),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .ev_valid       (ev_valid),
        .ev_circuit     (ev_circuit),
        .ev_amount      (ev_amount),
        .rd_strobe      (rd_strobe),
        .cnt_rd_circuit (cnt_rd_circuit),
        .cnt_rd_index   (cnt_rd_index),
        .cnt_rd_data    (cnt_rd_data)
    );

    // hclk to core crossing, core side
    wire [462:0] cfg_bus;
    wire         cfg_req;
    wire         cfg_ack;
    wire [11:0]  ahb_rd_addr;
    wire         ahb_rd_req;
    wire [31:0]  ahb_rd_data;
    wire         ahb_rd_ack;
    wire [20:0]  event_toggle;

    cfg_link u_cfg_link (
        .clk             (core_clk_root),
        .rst_n           (core_rst_sync_n),
        .h_rst_core_n    (h_rst_core_n),
        .scan_en         (scan_en),
        .cfg_bus         (cfg_bus),
        .cfg_req         (cfg_req),
        .cfg_ack         (cfg_ack),
        .rd_addr         (ahb_rd_addr),
        .rd_req          (ahb_rd_req),
        .rd_data         (ahb_rd_data),
        .rd_ack          (ahb_rd_ack),
        .event_toggle    (event_toggle),
        .core_event      (core_event),
        .rd_strobe       (rd_strobe),
        .rd_word_addr    (rd_word_addr),
        .cnt_rd_circuit  (cnt_rd_circuit),
        .cnt_rd_index    (cnt_rd_index),
        .cnt_rd_data     (cnt_rd_data),
        .freq_word       (freq_word),
        .lock            (lock),
        .ais             (ais),
        .fill            (fill),
        .sample_hwm      (sample_hwm),
        .sat_count       (sat_count),
        .tod_now         (tod_now),
        .unmatched       (unmatched),
        .cfg_enable      (cfg_enable),
        .cfg_type        (cfg_type),
        .cfg_mode        (cfg_mode),
        .cfg_rsel        (cfg_rsel),
        .cfg_port_id     (cfg_port_id),
        .cfg_teqd        (cfg_teqd),
        .cfg_tod_sfc     (cfg_tod_sfc),
        .cfg_tod_ns      (cfg_tod_ns),
        .cfg_tod_arm     (cfg_tod_arm),
        .cfg_kp_adapt    (cfg_kp_adapt),
        .cfg_ki_adapt    (cfg_ki_adapt),
        .cfg_kp_diff     (cfg_kp_diff),
        .cfg_ki_diff     (cfg_ki_diff),
        .cfg_lock_thresh (cfg_lock_thresh),
        .cfg_unlock_thresh (cfg_unlock_thresh)
    );

    // AHB-Lite registers
    ahb_regs u_ahb_regs (
        .hclk         (hclk_root),
        .hresetn      (ahb_rst_n),
        .core_rst_h_n (core_rst_h_n),
        .scan_en      (scan_en),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hwdata       (hwdata),
        .hready       (hready),
        .hrdata       (hrdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .irq          (irq),
        .cfg_bus      (cfg_bus),
        .cfg_req      (cfg_req),
        .cfg_ack      (cfg_ack),
        .rd_addr      (ahb_rd_addr),
        .rd_req       (ahb_rd_req),
        .rd_data      (ahb_rd_data),
        .rd_ack       (ahb_rd_ack),
        .event_toggle (event_toggle)
    );

    // Tributary crossings, core side
    wire [511:0] freq_hold;
    wire [15:0]  type_hold;
    wire [15:0]  enable_hold;
    wire [15:0]  freq_req;
    wire [15:0]  freq_ack;
    wire [511:0] mb_data_hold;
    wire [15:0]  mb_frame_hold;
    wire [15:0]  mb_ack;
    wire [15:0]  mb_req;

    trib_link u_trib_link (
        .clk            (core_clk_root),
        .rst_n          (core_rst_sync_n),
        .tdm_rst_core_n (tdm_rst_core_n),
        .scan_en        (scan_en),
        .freq_word      (freq_word),
        .cfg_enable     (cfg_enable),
        .cfg_type       (cfg_type),
        .mb_write       (mb_write),
        .mb_circuit     (mb_circuit),
        .mb_frame_start (mb_frame_start),
        .mb_data        (mb_data),
        .word_wanted    (word_wanted),
        .freq_hold      (freq_hold),
        .type_hold      (type_hold),
        .enable_hold    (enable_hold),
        .freq_req       (freq_req),
        .freq_ack       (freq_ack),
        .mb_data_hold   (mb_data_hold),
        .mb_frame_hold  (mb_frame_hold),
        .mb_ack         (mb_ack),
        .mb_req         (mb_req)
    );

    // Tributaries on tdm_ref
    genvar t;

    generate
        for (t = 0; t < 16; t = t + 1) begin : g_trib
            nco_serializer u_nco (
                .clk           (tdm_clk_root),
                .rst_n         (tdm_rst_sync_n),
                .link_rst_n    (tdm_link_rst_n),
                .core_up       (core_up_tdm),
                .scan_en       (scan_en),
                .freq_hold     (freq_hold[32*t +: 32]),
                .type_hold     (type_hold[t]),
                .enable_hold   (enable_hold[t]),
                .freq_req      (freq_req[t]),
                .freq_ack      (freq_ack[t]),
                .mb_data_hold  (mb_data_hold[32*t +: 32]),
                .mb_frame_hold (mb_frame_hold[t]),
                .mb_ack        (mb_ack[t]),
                .mb_req        (mb_req[t]),
                .trib_clk      (trib_clk[t]),
                .trib_data     (trib_data[t]),
                .trib_frame    (trib_frame[t])
            );
        end
    endgenerate

endmodule
