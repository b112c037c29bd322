`timescale 1ns/1ps

// Gate-level bench of the host crossing (ahb_regs and cfg_link netlists)
// with reset views that reach their sinks one clock edge apart
module reset_crossing_tb;

    `include "crossing_sinks_h.vh"
    `include "crossing_sinks_c.vh"

    // Clocks
    reg hclk = 1'b0;
    reg core_clk = 1'b0;

    // hclk can be stopped low
    reg hclk_run = 1'b1;

    initial begin
        #3.7;
        forever begin
            #10.0;
            if (hclk_run || hclk) begin
                hclk = ~hclk;
            end
        end
    end

    initial begin
        #0.9;
        forever #6.0 core_clk = ~core_clk;
    end

    // Resets and their views, as ces_top gives them
    reg hresetn = 1'b0;
    reg core_rst_h_n = 1'b0;
    reg core_rst_n = 1'b0;
    reg h_rst_core_n = 1'b0;

    // Sinks that see the falling view one edge late
    reg [LATE_H_NAME_COUNT-1:0] late_h = 0;
    reg [LATE_C_NAME_COUNT-1:0] late_c = 0;

    // AHB
    reg         hsel = 1'b0;
    reg  [11:0] haddr = 12'd0;
    reg  [1:0]  htrans = 2'b00;
    reg         hwrite = 1'b0;
    reg  [31:0] hwdata = 32'd0;
    wire [31:0] hrdata;
    wire        hreadyout;
    wire        hresp;
    wire        irq;

    // Host crossing
    wire [462:0] cfg_bus;
    wire         cfg_req;
    wire         cfg_ack;
    wire [11:0]  rd_addr;
    wire         rd_req;
    wire [31:0]  rd_data;
    wire         rd_ack;
    wire [20:0]  event_toggle;

    // Core side
    wire         rd_strobe;
    wire [11:0]  rd_word_addr;
    wire [3:0]   cnt_rd_circuit;
    wire [2:0]   cnt_rd_index;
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

    reg  [511:0] freq_word;
    reg  [20:0]  core_event = 21'd0;

    integer word_index;

    initial begin
        for (word_index = 0; word_index < 16; word_index = word_index + 1) begin
            freq_word[32*word_index +: 32] = 32'h5A00_0000 + 32'h0001_1111 * word_index;
        end
    end

    ahb_regs u_ahb (
        .hclk         (hclk),
        .hresetn      (hresetn),
        .core_rst_h_n (core_rst_h_n),
        .scan_en      (1'b0),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (3'd2),
        .hwdata       (hwdata),
        .hready       (hreadyout),
        .hrdata       (hrdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .irq          (irq),
        .cfg_bus      (cfg_bus),
        .cfg_req      (cfg_req),
        .cfg_ack      (cfg_ack),
        .rd_addr      (rd_addr),
        .rd_req       (rd_req),
        .rd_data      (rd_data),
        .rd_ack       (rd_ack),
        .event_toggle (event_toggle)
    );

    cfg_link u_cfg (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .h_rst_core_n      (h_rst_core_n),
        .scan_en           (1'b0),
        .cfg_bus           (cfg_bus),
        .cfg_req           (cfg_req),
        .cfg_ack           (cfg_ack),
        .rd_addr           (rd_addr),
        .rd_req            (rd_req),
        .rd_data           (rd_data),
        .rd_ack            (rd_ack),
        .event_toggle      (event_toggle),
        .core_event        (core_event),
        .rd_strobe         (rd_strobe),
        .rd_word_addr      (rd_word_addr),
        .cnt_rd_circuit    (cnt_rd_circuit),
        .cnt_rd_index      (cnt_rd_index),
        .cnt_rd_data       (32'hC0C0_0001),
        .freq_word         (freq_word),
        .lock              (16'h00F0),
        .ais               (16'd0),
        .fill              (128'd0),
        .sample_hwm        (6'd0),
        .sat_count         (16'd0),
        .tod_now           (32'd0),
        .unmatched         (16'd0),
        .cfg_enable        (cfg_enable),
        .cfg_type          (cfg_type),
        .cfg_mode          (cfg_mode),
        .cfg_rsel          (cfg_rsel),
        .cfg_port_id       (cfg_port_id),
        .cfg_teqd          (cfg_teqd),
        .cfg_tod_sfc       (cfg_tod_sfc),
        .cfg_tod_ns        (cfg_tod_ns),
        .cfg_tod_arm       (cfg_tod_arm),
        .cfg_kp_adapt      (cfg_kp_adapt),
        .cfg_ki_adapt      (cfg_ki_adapt),
        .cfg_kp_diff       (cfg_kp_diff),
        .cfg_ki_diff       (cfg_ki_diff),
        .cfg_lock_thresh   (cfg_lock_thresh),
        .cfg_unlock_thresh (cfg_unlock_thresh)
    );

    // The configuration as the core units see it, in the order of the word
    wire [462:0] core_config = {cfg_unlock_thresh, cfg_lock_thresh, cfg_ki_diff, cfg_kp_diff,
                                cfg_ki_adapt, cfg_kp_adapt, cfg_tod_arm, cfg_tod_ns, cfg_tod_sfc,
                                cfg_teqd, cfg_port_id, cfg_rsel, cfg_mode, cfg_type, cfg_enable};

    // Register map
    localparam [11:0] A_ID          = 12'h000;
    localparam [11:0] A_STATUS      = 12'h004;
    localparam [11:0] A_IRQ_STATUS  = 12'h008;
    localparam [11:0] A_TEQD        = 12'h010;
    localparam [11:0] A_TOD_SFC     = 12'h014;
    localparam [11:0] A_TOD_NS      = 12'h018;
    localparam [11:0] A_TOD_CTRL    = 12'h01C;
    localparam [11:0] A_GAIN_ADAPT  = 12'h020;
    localparam [11:0] A_GAIN_DIFF   = 12'h024;
    localparam [11:0] A_LOCK_THRESH = 12'h028;
    localparam [11:0] A_CIRCUIT     = 12'h100;
    localparam [11:0] A_FREQ        = 12'h200;

    // Results
    integer failures = 0;
    integer printed = 0;
    integer trials = 0;

    task automatic fail(input string text);
        begin
            failures = failures + 1;
            printed = printed + 1;
            if (printed <= 40) begin
                $display("crossing_sim: FAIL at %0.1f ns: %s", $realtime, text);
            end
        end
    endtask

    // One AHB transfer. ERROR must take its two cycles. A data phase that
    // outlasts 200 cycles is a hang, and the bus is then freed by hresetn.
    event   accepted;
    integer error_edges;

    task automatic transfer(input [11:0] address, input bit write, input [31:0] wdata,
                            output [31:0] rdata, output bit error, output bit hung);
        integer cycles;
        bit     previous_resp;
        bit     previous_ready;
        begin
            hung = 1'b0;
            error = 1'b0;
            rdata = 32'd0;
            @(negedge hclk);
            hsel = 1'b1;
            haddr = address;
            hwrite = write;
            htrans = 2'b10;
            cycles = 0;
            @(posedge hclk);
            while (hreadyout !== 1'b1 && cycles < 200) begin
                @(posedge hclk);
                cycles = cycles + 1;
            end
            if (hreadyout !== 1'b1) begin
                hung = 1'b1;
                hsel = 1'b0;
                htrans = 2'b00;
                -> accepted;
                return;
            end
            -> accepted;
            error_edges = 0;
            @(negedge hclk);
            hsel = 1'b0;
            htrans = 2'b00;
            hwdata = wdata;
            cycles = 0;
            previous_resp = 1'b0;
            previous_ready = 1'b1;
            forever begin
                @(posedge hclk);
                cycles = cycles + 1;
                if (hresp === 1'b1 && error_edges == 0) begin
                    error_edges = cycles;
                end
                if (hreadyout === 1'b1) begin
                    break;
                end
                if (hreadyout !== 1'b0 || hresp === 1'bx) begin
                    fail($sformatf("hreadyout %b hresp %b in a data phase", hreadyout, hresp));
                end
                previous_resp = hresp;
                previous_ready = hreadyout;
                if (cycles > 200) begin
                    hung = 1'b1;
                    break;
                end
            end
            if (!hung) begin
                error = hresp;
                rdata = hrdata;
                if (error && !(previous_resp === 1'b1 && previous_ready === 1'b0)) begin
                    fail($sformatf("ERROR at 0x%03h without its first cycle", address));
                end
            end
        end
    endtask

    task automatic write_ok(input [11:0] address, input [31:0] wdata);
        reg [31:0] rdata;
        bit        error;
        bit        hung;
        begin
            transfer(address, 1'b1, wdata, rdata, error, hung);
            if (hung || error) begin
                fail($sformatf("write of 0x%03h ended %s", address, hung ? "in a hang" : "with ERROR"));
            end
        end
    endtask

    task automatic read_ok(input [11:0] address, output [31:0] rdata);
        bit error;
        bit hung;
        begin
            transfer(address, 1'b0, 32'd0, rdata, error, hung);
            if (hung || error) begin
                fail($sformatf("read of 0x%03h ended %s", address, hung ? "in a hang" : "with ERROR"));
            end
        end
    endtask

    // Resets, released as ces_top releases them
    task automatic release_all;
        begin
            @(posedge hclk);
            #1.0;
            hresetn = 1'b1;
            @(posedge core_clk);
            #1.0;
            core_rst_n = 1'b1;
            @(posedge core_clk);
            #1.0;
            h_rst_core_n = 1'b1;
            @(posedge hclk);
            @(posedge hclk);
            #1.0;
            core_rst_h_n = 1'b1;
        end
    endtask

    task automatic free_bus;
        begin
            hresetn = 1'b0;
            h_rst_core_n = 1'b0;
            hsel = 1'b0;
            htrans = 2'b00;
            repeat (4) @(posedge hclk);
            release_all();
        end
    endtask

    task automatic wait_cfg_idle;
        reg [31:0] status;
        integer    polls;
        begin
            polls = 0;
            status = 32'd1;
            while (status[0] && polls < 100) begin
                read_ok(A_STATUS, status);
                polls = polls + 1;
            end
            if (status[0]) begin
                fail("STATUS.cfg_busy stays 1");
            end
        end
    endtask

    // Configuration of the trials and the word that carries it
    reg [31:0] teqd_value;
    reg [462:0] old_word;
    reg [462:0] new_word;

    function automatic [462:0] config_word(input [31:0] teqd);
        reg [191:0] port_id;
        begin
            port_id = 192'd0;
            port_id[11:0] = 12'h3A5;
            port_id[23:12] = 12'h0C3;
            config_word = {32'h0020_0010, 32'h0300_0400, 32'h0900_7000, 1'b1, 32'h1111_2222,
                           30'h0ABC_DEF0, teqd, port_id, 32'h0000_0009, 16'h0002, 16'h0001,
                           16'h0003};
        end
    endfunction

    task automatic configure(input [31:0] teqd);
        begin
            write_ok(A_TEQD, teqd);
            write_ok(A_TOD_SFC, 32'h0ABC_DEF0);
            write_ok(A_TOD_NS, 32'h1111_2222);
            write_ok(A_TOD_CTRL, 32'd1);
            write_ok(A_GAIN_ADAPT, 32'h0900_7000);
            write_ok(A_GAIN_DIFF, 32'h0300_0400);
            write_ok(A_LOCK_THRESH, 32'h0020_0010);
            write_ok(A_CIRCUIT + 12'h000, {4'd0, 12'h3A5, 10'd0, 2'd1, 1'b0, 1'b0, 1'b1, 1'b1});
            write_ok(A_CIRCUIT + 12'h004, {4'd0, 12'h0C3, 10'd0, 2'd2, 1'b0, 1'b1, 1'b0, 1'b1});
            wait_cfg_idle();
        end
    endtask

    // Split patterns: none, every sink late, each sink late alone, each
    // sink early alone, and a few random sets
    localparam integer RANDOM_SETS = 8;

    function automatic integer pattern_count(input integer sinks);
        pattern_count = 2 + 2 * sinks + RANDOM_SETS;
    endfunction

    function automatic [255:0] pattern(input integer number, input integer sinks);
        integer bit_index;
        integer seed;
        begin
            pattern = 256'd0;
            if (number == 1) begin
                for (bit_index = 0; bit_index < sinks; bit_index = bit_index + 1) begin
                    pattern[bit_index] = 1'b1;
                end
            end else if (number >= 2 && number < 2 + sinks) begin
                pattern[number - 2] = 1'b1;
            end else if (number >= 2 + sinks && number < 2 + 2 * sinks) begin
                for (bit_index = 0; bit_index < sinks; bit_index = bit_index + 1) begin
                    pattern[bit_index] = (bit_index != number - 2 - sinks);
                end
            end else if (number >= 2 + 2 * sinks) begin
                seed = number * 7919;
                for (bit_index = 0; bit_index < sinks; bit_index = bit_index + 1) begin
                    pattern[bit_index] = $random(seed);
                end
            end
        end
    endfunction

    function automatic string sink_name(input integer sink, input bit host);
        begin
            if (host) begin
                sink_name = late_h_name(sink);
            end else begin
                sink_name = late_c_name(sink);
            end
        end
    endfunction

    function automatic string pattern_name(input integer number, input integer sinks, input bit host);
        string name;
        begin
            if (number == 0) begin
                name = "no split";
            end else if (number == 1) begin
                name = "every sink late";
            end else if (number < 2 + sinks) begin
                name = sink_name(number - 2, host);
                name = $sformatf("late %s", name);
            end else if (number < 2 + 2 * sinks) begin
                name = sink_name(number - 2 - sinks, host);
                name = $sformatf("early %s", name);
            end else begin
                name = $sformatf("random set %0d", number);
            end
            pattern_name = name;
        end
    endfunction

    // Core reset during a core read. The view falls d ns after the address
    // phase is taken and reaches the split sinks one hclk edge later. A
    // read in flight must start its ERROR by the fourth hclk edge after the
    // fall (split arrival, two synchronizer edges and the state machine's),
    // and no read may hang or return data other than the register's.
    localparam integer OFFSETS = 7;
    real offsets [0:OFFSETS-1];

    initial begin
        offsets[0] = 1.0;
        offsets[1] = 10.0;
        offsets[2] = 19.0;
        offsets[3] = 28.0;
        offsets[4] = 37.0;
        offsets[5] = 55.0;
        offsets[6] = 85.0;
    end

    task automatic core_reset_trial(input integer number, input integer offset_index);
        reg [31:0] rdata;
        bit        error;
        bit        hung;
        integer    edges_after_fall;
        integer    polls;
        string     label;
        begin
            trials = trials + 1;
            label = $sformatf("core reset %0.0f ns into a core read, %s", offsets[offset_index],
                              pattern_name(number, LATE_H_NAME_COUNT, 1'b1));
            read_ok(A_ID, rdata);
            edges_after_fall = -1;
            fork
                transfer(A_FREQ, 1'b0, 32'd0, rdata, error, hung);
                begin
                    @(accepted);
                    #(offsets[offset_index]);
                    late_h = pattern(number, LATE_H_NAME_COUNT);
                    core_rst_h_n = 1'b0;
                    core_rst_n = 1'b0;
                    @(posedge hclk);
                    #0.5;
                    late_h = 0;
                end
                begin
                    @(accepted);
                    #(offsets[offset_index]);
                    #0.01;
                    edges_after_fall = 0;
                    while (hresp !== 1'b1 && edges_after_fall < 300) begin
                        @(posedge hclk);
                        #2.0;
                        edges_after_fall = edges_after_fall + 1;
                    end
                end
            join
            if (hung) begin
                fail($sformatf("%s: hreadyout low for 200 cycles", label));
                free_bus();
            end else if (!error && rdata !== freq_word[31:0]) begin
                fail($sformatf("%s: OKAY with 0x%08h", label, rdata));
            end else if (offsets[offset_index] < 40.0 && !error) begin
                fail($sformatf("%s: a read in flight ended OKAY", label));
            end else if (offsets[offset_index] < 40.0 && edges_after_fall > 4) begin
                fail($sformatf("%s: ERROR %0d hclk edges after the fall", label, edges_after_fall));
            end
            repeat (3) @(posedge hclk);
            @(posedge core_clk);
            #1.0;
            core_rst_n = 1'b1;
            @(posedge hclk);
            @(posedge hclk);
            #1.0;
            core_rst_h_n = 1'b1;
            if (hresetn === 1'b1) begin
                rdata = 32'd2;
                polls = 0;
                while (rdata[1] && polls < 50) begin
                    read_ok(A_STATUS, rdata);
                    polls = polls + 1;
                end
                if (rdata[1]) begin
                    fail($sformatf("%s: STATUS.core_in_reset stays 1", label));
                end
                // the next core read is answered with its own data
                read_ok(A_FREQ + 12'h004, rdata);
                if (rdata !== freq_word[63:32]) begin
                    fail($sformatf("%s: the next core read returned 0x%08h", label, rdata));
                end
            end
        end
    endtask

    // The core configuration may take only whole words from the allowed set
    reg     watch = 1'b0;
    reg     zero_seen = 1'b0;
    reg     new_allowed = 1'b0;
    reg     zero_allowed = 1'b0;
    string  watch_label;

    reg     reported = 1'b0;

    always @(posedge core_clk) begin
        #2.0;
        if (watch) begin
            if (core_config === 463'd0 && zero_allowed) begin
                zero_seen = 1'b1;
            end else if (reported) begin
                // one report a trial
            end else if (zero_seen) begin
                fail($sformatf("%s: configuration left the reset configuration", watch_label));
                reported = 1'b1;
            end else if (!(core_config === old_word || (new_allowed && core_config === new_word))) begin
                fail($sformatf("%s: core took a configuration that was never sent (enable %h, teqd %h, tod_arm %b, ports %h)",
                               watch_label, cfg_enable, cfg_teqd, cfg_tod_arm, cfg_port_id[23:0]));
                reported = 1'b1;
            end
        end
    end

    // hresetn while a transfer is captured, or while both toggles hold 1
    task automatic host_reset_trial(input integer number, input bit in_transfer, input real offset);
        integer waited;
        reg     request_before;
        reg [31:0] status;
        string  name;
        begin
            trials = trials + 1;
            name = pattern_name(number, LATE_C_NAME_COUNT, 1'b0);
            if (in_transfer) begin
                watch_label = $sformatf("hresetn %0.1f ns after the first core edge of a transfer, %s", offset, name);
            end else begin
                watch_label = $sformatf("hresetn with both toggles 1, %s", name);
            end
            teqd_value = 32'h1234_5678;
            configure(teqd_value);
            if (!(cfg_req === 1'b1 && cfg_ack === 1'b1)) begin
                write_ok(A_TEQD, teqd_value);
                wait_cfg_idle();
            end
            old_word = config_word(teqd_value);
            new_word = config_word(32'h0BAD_F00D);
            if (core_config !== old_word) begin
                fail($sformatf("%s: configuration not taken before the trial", watch_label));
            end
            zero_seen = 1'b0;
            zero_allowed = 1'b0;
            reported = 1'b0;
            new_allowed = in_transfer;
            watch = 1'b1;
            if (in_transfer) begin
                // address phase, then the data phase whose write starts a transfer
                fork
                    write_ok(A_TEQD, 32'h0BAD_F00D);
                    begin
                        request_before = cfg_req;
                        waited = 0;
                        while (cfg_req === request_before && waited < 2000) begin
                            #1.0;
                            waited = waited + 1;
                        end
                        if (cfg_req === request_before) begin
                            fail($sformatf("%s: the write started no transfer", watch_label));
                        end
                        @(posedge core_clk);
                        #(offset);
                        late_c = pattern(number, LATE_C_NAME_COUNT);
                        hresetn = 1'b0;
                        h_rst_core_n = 1'b0;
                        @(posedge core_clk);
                        #0.5;
                        late_c = 0;
                    end
                join
            end else begin
                if (!(cfg_req === 1'b1 && cfg_ack === 1'b1)) begin
                    fail($sformatf("%s: toggles not both 1", watch_label));
                end
                @(posedge core_clk);
                #(offset);
                late_c = pattern(number, LATE_C_NAME_COUNT);
                hresetn = 1'b0;
                h_rst_core_n = 1'b0;
                @(posedge core_clk);
                #0.5;
                late_c = 0;
            end
            // the reset configuration may arrive only after hresetn ends
            repeat (5) @(posedge hclk);
            #1.0;
            hresetn = 1'b1;
            zero_allowed = 1'b1;
            @(posedge core_clk);
            @(posedge core_clk);
            #1.0;
            h_rst_core_n = 1'b1;
            waited = 0;
            while (!zero_seen && waited < 100) begin
                @(posedge hclk);
                waited = waited + 1;
            end
            if (!zero_seen) begin
                fail($sformatf("%s: the reset configuration never arrived", watch_label));
            end
            watch = 1'b0;
            wait_cfg_idle();
            // no event is seen from the toggles that both ends cleared
            read_ok(A_IRQ_STATUS, status);
            if (status !== 32'd0) begin
                fail($sformatf("%s: IRQ_STATUS %h after hresetn", watch_label, status));
            end
        end
    endtask

    // hresetn pulses of a few hclk edges. The configuration registers are
    // cleared whole when hresetn is low at two rising edges, and kept whole
    // when it is low at one at most, also with hclk stopped. The first
    // access after the release sees the outcome, a write there is kept, and
    // the core takes the old word until the release and then the new one.
    reg         pulse_watch = 1'b0;
    reg         pulse_released = 1'b0;
    reg         pulse_moved = 1'b0;
    reg         pulse_cleared = 1'b0;
    reg [462:0] pulse_final;
    string      pulse_label;

    always @(posedge core_clk) begin
        #2.0;
        if (pulse_watch && !reported) begin
            if (core_config === old_word && !pulse_moved) begin
                // last word
            end else if (pulse_released && (core_config === pulse_final || (pulse_cleared && core_config === 463'd0))) begin
                pulse_moved = 1'b1;
            end else begin
                fail($sformatf("%s: core took a configuration that was never sent (enable %h, teqd %h, tod_arm %b, ports %h)",
                               pulse_label, cfg_enable, cfg_teqd, cfg_tod_arm, cfg_port_id[23:0]));
                reported = 1'b1;
            end
        end
    end

    task automatic pulse_trial(input integer edges, input real offset, input bit write_first,
                               input integer stopped_after);
        reg [31:0] rdata;
        reg [31:0] expected;
        reg [11:0] address;
        bit        cleared;
        integer    index;
        begin
            trials = trials + 1;
            if (stopped_after >= 0) begin
                pulse_label = $sformatf("hresetn with hclk stopped after %0d of its edges", stopped_after);
            end else begin
                pulse_label = $sformatf("hresetn %0.1f ns after an hclk edge, low at %0d rising edges", offset, edges);
                if (write_first) begin
                    pulse_label = {pulse_label, ", write in the first cycle"};
                end else begin
                    pulse_label = {pulse_label, ", read in the first cycle"};
                end
            end
            cleared = (edges >= 2);
            pulse_cleared = cleared;
            teqd_value = 32'h1234_5678;
            configure(teqd_value);
            old_word = config_word(teqd_value);
            if (core_config !== old_word) begin
                fail($sformatf("%s: configuration not taken before the trial", pulse_label));
            end
            pulse_final = cleared ? 463'd0 : old_word;
            if (write_first) begin
                pulse_final[303:272] = 32'h0BAD_F00D;
            end
            reported = 1'b0;
            pulse_moved = 1'b0;
            pulse_released = 1'b0;
            pulse_watch = 1'b1;

            @(posedge hclk);
            #(offset);
            if (stopped_after == 0) begin
                hclk_run = 1'b0;
            end
            hresetn = 1'b0;
            h_rst_core_n = 1'b0;
            if (stopped_after >= 0) begin
                repeat (stopped_after) @(posedge hclk);
                hclk_run = 1'b0;
                #100.0;
                hresetn = 1'b1;
                #30.0;
                hclk_run = 1'b1;
            end else begin
                repeat (edges) @(posedge hclk);
                #1.0;
                hresetn = 1'b1;
            end
            pulse_released = 1'b1;
            fork
                begin
                    if (write_first) begin
                        write_ok(A_TEQD, 32'h0BAD_F00D);
                        expected = 32'h0BAD_F00D;
                    end else begin
                        read_ok(A_TEQD, rdata);
                        expected = cleared ? 32'd0 : teqd_value;
                        if (rdata !== expected) begin
                            fail($sformatf("%s: TEQD read 0x%08h in the first cycle, expected 0x%08h",
                                           pulse_label, rdata, expected));
                        end
                    end
                end
                begin
                    @(posedge core_clk);
                    @(posedge core_clk);
                    #1.0;
                    h_rst_core_n = 1'b1;
                end
            join

            // every configuration register at the outcome
            for (index = 0; index < 9; index = index + 1) begin
                case (index)
                    0: begin address = A_TEQD;        expected = write_first ? 32'h0BAD_F00D : cleared ? 32'd0 : teqd_value; end
                    1: begin address = A_TOD_SFC;     expected = cleared ? 32'd0 : 32'h0ABC_DEF0; end
                    2: begin address = A_TOD_NS;      expected = cleared ? 32'd0 : 32'h1111_2222; end
                    3: begin address = A_TOD_CTRL;    expected = cleared ? 32'd0 : 32'd1; end
                    4: begin address = A_GAIN_ADAPT;  expected = cleared ? 32'd0 : 32'h0900_7000; end
                    5: begin address = A_GAIN_DIFF;   expected = cleared ? 32'd0 : 32'h0300_0400; end
                    6: begin address = A_LOCK_THRESH; expected = cleared ? 32'd0 : 32'h0020_0010; end
                    7: begin address = A_CIRCUIT;     expected = cleared ? 32'd0 : {4'd0, 12'h3A5, 10'd0, 2'd1, 1'b0, 1'b0, 1'b1, 1'b1}; end
                    default: begin address = A_CIRCUIT + 12'h004; expected = cleared ? 32'd0 : {4'd0, 12'h0C3, 10'd0, 2'd2, 1'b0, 1'b1, 1'b0, 1'b1}; end
                endcase
                read_ok(address, rdata);
                if (rdata !== expected) begin
                    fail($sformatf("%s: 0x%03h reads 0x%08h after the release, expected 0x%08h",
                                   pulse_label, address, rdata, expected));
                end
            end

            // the core ends with the outcome
            wait_cfg_idle();
            repeat (4) @(posedge core_clk);
            if (core_config !== pulse_final) begin
                fail($sformatf("%s: the core holds enable %h, teqd %h, tod_arm %b after the release",
                               pulse_label, cfg_enable, cfg_teqd, cfg_tod_arm));
            end
            pulse_watch = 1'b0;
        end
    endtask

    // A bench that stops early fails
    initial begin
        #20000000.0;
        $display("crossing_sim: FAIL, the trials outlast 20 ms, %0d trials, %0d failures", trials, failures);
        $display("CROSSING SIM FAIL");
        $finish;
    end

    // Trials
    integer number;
    integer offset_index;
    real    capture_offsets [0:5];

    initial begin
        capture_offsets[0] = 6.0;
        capture_offsets[1] = 12.5;
        capture_offsets[2] = 15.0;
        capture_offsets[3] = 18.5;
        capture_offsets[4] = 21.5;
        capture_offsets[5] = 23.5;
    end

    initial begin
        $display("crossing_sim: %0d sinks of the core reset view in ahb_regs, %0d of the hresetn view in cfg_link",
                 LATE_H_NAME_COUNT, LATE_C_NAME_COUNT);
        if (LATE_H_NAME_COUNT > 256 || LATE_C_NAME_COUNT > 256) begin
            $display("CROSSING SIM FAIL: more than 256 sinks");
            $finish;
        end
        repeat (4) @(posedge hclk);
        release_all();
        wait_cfg_idle();

        // Core reset during a core read
        for (number = 0; number < pattern_count(LATE_H_NAME_COUNT); number = number + 1) begin
            for (offset_index = 0; offset_index < OFFSETS; offset_index = offset_index + 1) begin
                core_reset_trial(number, offset_index);
            end
        end
        $display("crossing_sim: core reset during a core read: %0d trials, %0d failures", trials, failures);

        // hresetn against the configuration capture, with an event toggle at 1
        printed = 0;
        @(posedge core_clk);
        #1.0;
        core_event[3] = 1'b1;
        @(posedge core_clk);
        #1.0;
        core_event[3] = 1'b0;
        for (number = 0; number < pattern_count(LATE_C_NAME_COUNT); number = number + 1) begin
            host_reset_trial(number, 1'b0, 3.0);
            for (offset_index = 0; offset_index < 6; offset_index = offset_index + 1) begin
                host_reset_trial(number, 1'b1, capture_offsets[offset_index]);
            end
        end
        $display("crossing_sim: hresetn against the configuration capture: %0d trials in all, %0d failures", trials, failures);

        // Short hresetn pulses
        printed = 0;
        for (number = 1; number <= 3; number = number + 1) begin
            for (offset_index = 0; offset_index < 3; offset_index = offset_index + 1) begin
                pulse_trial(number, 2.0 + 8.0 * offset_index, 1'b0, -1);
                pulse_trial(number, 2.0 + 8.0 * offset_index, 1'b1, -1);
            end
        end
        pulse_trial(0, 2.0, 1'b0, 0);
        pulse_trial(2, 2.0, 1'b1, 2);
        $display("crossing_sim: %0d trials in all, %0d failures", trials, failures);

        if (failures == 0 && trials > 0) begin
            $display("CROSSING SIM PASS");
        end else begin
            $display("CROSSING SIM FAIL");
        end
        $finish;
    end

endmodule
