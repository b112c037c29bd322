`timescale 1ns/1ps

// Gate-level bench of the tributary crossing (trib_link and two nco_serializer
// netlists) with reset views that reach their sinks one clock edge apart
module trib_crossing_tb;

    `include "crossing_sinks_t.vh"
    `include "crossing_sinks_f.vh"

    localparam integer T_SINKS = LATE_T_NAME_COUNT;
    localparam integer F_SINKS = LATE_F_NAME_COUNT;
    localparam integer T_WIDTH = (T_SINKS > 0) ? T_SINKS : 1;
    localparam integer F_WIDTH = (F_SINKS > 0) ? F_SINKS : 1;
    localparam integer TRIBS = 2;

    // Clocks
    reg core_clk = 1'b0;
    reg tdm_ref = 1'b0;

    initial begin
        #0.9;
        forever #6.0 core_clk = ~core_clk;
    end

    initial begin
        #1.3;
        forever #7.629 tdm_ref = ~tdm_ref;
    end

    // Raw resets and the views that ces_top makes of them
    reg core_rst_n = 1'b0;
    reg tdm_rst_n = 1'b0;
    reg core_rst_sync_n = 1'b0;
    reg tdm_rst_sync_n = 1'b0;
    reg tdm_link_rst_n = 1'b0;
    reg tdm_rst_core_n = 1'b0;
    reg core_rst_tdm_n = 1'b0;

    // Sinks that see the falling view one edge late
    reg [T_WIDTH-1:0] late_t = 0;
    reg [F_WIDTH-1:0] late_f = 0;

    // Asynchronous assertion, release on the second edge of the receiving clock
    always @(negedge core_rst_n) begin
        core_rst_sync_n <= 1'b0;
        core_rst_tdm_n <= 1'b0;
    end

    always @(negedge tdm_rst_n) begin
        tdm_rst_sync_n <= 1'b0;
        tdm_link_rst_n <= 1'b0;
        tdm_rst_core_n <= 1'b0;
    end

    task automatic release_core;
        begin
            core_rst_n = 1'b1;
            fork
                begin
                    repeat (2) @(posedge core_clk);
                    #0.3;
                    if (core_rst_n) core_rst_sync_n = 1'b1;
                end
                begin
                    repeat (2) @(posedge tdm_ref);
                    #0.3;
                    if (core_rst_n) core_rst_tdm_n = 1'b1;
                end
            join
        end
    endtask

    task automatic release_tdm;
        begin
            tdm_rst_n = 1'b1;
            fork
                begin
                    repeat (2) @(posedge tdm_ref);
                    #0.3;
                    if (tdm_rst_n) tdm_rst_sync_n = 1'b1;
                    repeat (2) @(posedge tdm_ref);
                    #0.3;
                    if (tdm_rst_n) tdm_link_rst_n = 1'b1;
                end
                begin
                    repeat (2) @(posedge core_clk);
                    #0.3;
                    if (tdm_rst_n) tdm_rst_core_n = 1'b1;
                end
            join
        end
    endtask

    // Core reset status in tdm_ref, two flops behind the view
    reg core_up_meta = 1'b0;
    reg core_up_tdm = 1'b0;

    always @(posedge tdm_ref or negedge tdm_link_rst_n) begin
        if (!tdm_link_rst_n) begin
            core_up_meta <= #1 1'b0;
            core_up_tdm <= #1 1'b0;
        end else begin
            core_up_meta <= #1 core_rst_tdm_n;
            core_up_tdm <= #1 core_up_meta;
        end
    end

    // Core configuration as cfg_link gives it: every circuit disabled from the
    // core reset until the configuration arrives again
    reg [15:0] cfg_enable = 16'h0000;
    reg          freq_low = 1'b0;
    wire [511:0] freq_word = {16{31'h4000_0000, freq_low}};

    // Crossing
    wire [15:0]  word_wanted;
    wire [511:0] freq_hold;
    wire [15:0]  type_hold;
    wire [15:0]  enable_hold;
    wire [15:0]  freq_req;
    wire [15:0]  freq_ack;
    wire [511:0] mb_data_hold;
    wire [15:0]  mb_frame_hold;
    wire [15:0]  mb_ack;
    wire [15:0]  mb_req;

    reg         mb_write = 1'b0;
    reg  [3:0]  mb_circuit = 4'd0;
    reg  [31:0] mb_data = 32'd0;

    trib_link u_link (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .tdm_rst_core_n (tdm_rst_core_n),
        .scan_en        (1'b0),
        .freq_word      (freq_word),
        .cfg_enable     (cfg_enable),
        .cfg_type       (16'd0),
        .mb_write       (mb_write),
        .mb_circuit     (mb_circuit),
        .mb_frame_start (1'b1),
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

    // Tributaries 0 and 1. The others never answer, and stay disabled.
    wire [TRIBS-1:0] trib_clk;
    wire [TRIBS-1:0] trib_data;
    wire [TRIBS-1:0] trib_frame;

    assign freq_ack[15:TRIBS] = 0;
    assign mb_req[15:TRIBS] = 0;

    genvar t;

    generate
        for (t = 0; t < TRIBS; t = t + 1) begin : g_trib
            nco_serializer u_nco (
                .clk           (tdm_ref),
                .rst_n         (tdm_rst_sync_n),
`ifdef FAR_VIEW
                .far_rst_n     (core_rst_tdm_n),
`else
                .link_rst_n    (tdm_link_rst_n),
                .core_up       (core_up_tdm),
`endif
                .scan_en       (1'b0),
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

    // Results
    integer failures = 0;
    integer printed = 0;
    integer trials = 0;
    string  label;

    task automatic fail(input string text);
        begin
            failures = failures + 1;
            printed = printed + 1;
            if (printed <= 40) begin
                $display("crossing_sim: FAIL at %0.1f ns: %s: %s", $realtime, label, text);
            end
        end
    endtask

    // Word server as jbuf serves: the lowest wanted circuit not yet pending,
    // at most one pick every second cycle, the write four cycles after the
    // pick. Each circuit's words carry a running number and a frame flag, so
    // the frame pulse marks the first bit of every word at the output.
    reg [15:0] pending = 16'd0;
    reg [3:0]  pipe_valid = 4'd0;
    reg [3:0]  pipe_circuit [0:3];
    reg [23:0] next_number [0:TRIBS-1];
    integer    circuit;
    integer    stage;
    reg        picked;

    initial begin
        for (circuit = 0; circuit < TRIBS; circuit = circuit + 1) begin
            next_number[circuit] = 24'd1;
        end
    end

    // Served words, and words that reached the output
    localparam integer WORDS = 4096;
    reg  [23:0] served_number [0:TRIBS-1][0:WORDS-1];
    real        served_time [0:TRIBS-1][0:WORDS-1];
    integer     served_count [0:TRIBS-1];
    reg  [WORDS-1:0] played [0:TRIBS-1];
    reg  [23:0] last_played [0:TRIBS-1];
    integer     played_count [0:TRIBS-1];

    initial begin
        for (circuit = 0; circuit < TRIBS; circuit = circuit + 1) begin
            served_count[circuit] = 0;
            played[circuit] = 0;
            last_played[circuit] = 24'd0;
            played_count[circuit] = 0;
        end
    end

    // No word may be served from the fourth core edge after the tributary
    // reset asserts until the reset ends
    integer edges_in_tdm_reset = 0;

    always @(posedge core_clk) begin
        if (!tdm_rst_n) begin
            edges_in_tdm_reset = edges_in_tdm_reset + 1;
        end else if (tdm_rst_sync_n) begin
            edges_in_tdm_reset = 0;
        end
    end

    always @(posedge core_clk) begin
        // write stage, values before the edge
        if (mb_write && mb_circuit < TRIBS && word_wanted[mb_circuit] === 1'b1) begin
            if (edges_in_tdm_reset >= 4) begin
                fail($sformatf("word %0d served to tributary %0d in reset", mb_data[23:0], mb_circuit));
            end
            served_number[mb_circuit][served_count[mb_circuit] % WORDS] = mb_data[23:0];
            served_time[mb_circuit][served_count[mb_circuit] % WORDS] = $realtime;
            served_count[mb_circuit] = served_count[mb_circuit] + 1;
        end
        if (!core_rst_sync_n) begin
            pending <= 16'd0;
            pipe_valid <= 4'd0;
            mb_write <= 1'b0;
        end else begin
            picked = 1'b0;
            for (circuit = 0; circuit < TRIBS; circuit = circuit + 1) begin
                if (!picked && word_wanted[circuit] === 1'b1 && !pending[circuit] && !pipe_valid[0]) begin
                    picked = 1'b1;
                    pending[circuit] <= 1'b1;
                    pipe_circuit[0] <= circuit;
                end else begin
                    pending[circuit] <= pending[circuit] & (word_wanted[circuit] === 1'b1);
                end
            end
            pipe_valid <= {pipe_valid[2:0], picked};
            for (stage = 1; stage < 4; stage = stage + 1) begin
                pipe_circuit[stage] <= pipe_circuit[stage - 1];
            end
            mb_write <= pipe_valid[3];
            if (pipe_valid[3]) begin
                mb_circuit <= pipe_circuit[3];
                mb_data <= {8'h50 | pipe_circuit[3], next_number[pipe_circuit[3]]};
                next_number[pipe_circuit[3]] = next_number[pipe_circuit[3]] + 24'd1;
            end
        end
    end

    // Output words, each from its frame pulse
    reg [31:0] shift_in [0:TRIBS-1];
    integer    bits_in [0:TRIBS-1];
    real       last_rise [0:TRIBS-1];
    integer    rise_count [0:TRIBS-1];

    initial begin
        for (circuit = 0; circuit < TRIBS; circuit = circuit + 1) begin
            bits_in[circuit] = 0;
            last_rise[circuit] = 0.0;
            rise_count[circuit] = 0;
        end
    end

    task automatic take_word(input integer trib, input [31:0] word);
        integer index;
        integer found;
        begin
            found = -1;
            if (word[31:24] !== (8'h50 | trib)) begin
                fail($sformatf("tributary %0d played %08h, never served to it", trib, word));
            end else begin
                for (index = served_count[trib] - 1; index >= 0 && index >= served_count[trib] - WORDS; index = index - 1) begin
                    if (found < 0 && served_number[trib][index % WORDS] == word[23:0]) begin
                        found = index;
                    end
                end
                if (found < 0) begin
                    fail($sformatf("tributary %0d played word %0d, never served to it", trib, word[23:0]));
                end else if (word[23:0] <= last_played[trib]) begin
                    fail($sformatf("tributary %0d played word %0d after word %0d", trib, word[23:0], last_played[trib]));
                end else begin
                    played[trib][found % WORDS] = 1'b1;
                    last_played[trib] = word[23:0];
                    played_count[trib] = played_count[trib] + 1;
                end
            end
        end
    endtask

    generate
        for (t = 0; t < TRIBS; t = t + 1) begin : g_watch
            wire frame_bit = trib_frame[t];
            wire data_bit = trib_data[t];

            always @(posedge trib_clk[t]) begin
                // a stop of more than 200 ns abandons a partial word
                if ($realtime - last_rise[t] > 200.0) begin
                    bits_in[t] = 0;
                end
                last_rise[t] = $realtime;
                rise_count[t] = rise_count[t] + 1;
                if (frame_bit === 1'b1) begin
                    bits_in[t] = 1;
                    shift_in[t] = {31'd0, data_bit};
                end else if (bits_in[t] > 0) begin
                    shift_in[t] = {shift_in[t][30:0], data_bit};
                    bits_in[t] = bits_in[t] + 1;
                end
                if (bits_in[t] == 32) begin
                    take_word(t, shift_in[t]);
                    bits_in[t] = 0;
                end
            end
        end
    endgenerate

    // Every word served in [from, to] must have reached the output
    task automatic check_played(input integer trib, input real from, input real to, input string when);
        integer index;
        integer missing;
        begin
            missing = 0;
            for (index = 0; index < served_count[trib]; index = index + 1) begin
                if (served_time[trib][index % WORDS] >= from && served_time[trib][index % WORDS] <= to
                    && !played[trib][index % WORDS]) begin
                    if (missing == 0) begin
                        fail($sformatf("tributary %0d never played word %0d, served %s", trib,
                                       served_number[trib][index % WORDS], when));
                    end
                    missing = missing + 1;
                end
            end
        end
    endtask

    // The tributary clock must keep running through a window
    task automatic check_running(input integer trib, input real span, input string when);
        integer start;
        begin
            start = rise_count[trib];
            #(span);
            if (span >= 100.0 && rise_count[trib] - start < span / 40.0) begin
                fail($sformatf("tributary %0d clock stopped %s (%0d rises in %0.0f ns)", trib, when,
                               rise_count[trib] - start, span));
            end
        end
    endtask

    // Split patterns: none, every sink late, each sink late alone, each
    // sink early alone, and a few random sets
    localparam integer RANDOM_SETS = 6;

    function automatic integer pattern_count(input integer sinks);
        pattern_count = (sinks == 0) ? 1 : 2 + 2 * sinks + RANDOM_SETS;
    endfunction

    function automatic [1023:0] pattern(input integer number, input integer sinks);
        integer bit_index;
        integer seed;
        begin
            pattern = 0;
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

    function automatic string pattern_name(input integer number, input integer sinks, input bit tdm_view);
        string name;
        begin
            if (number == 0) begin
                name = "no split";
            end else if (number == 1) begin
                name = "every sink late";
            end else if (number < 2 + 2 * sinks) begin
                if (tdm_view) begin
                    name = late_t_name((number - 2) % sinks);
                end else begin
                    name = late_f_name((number - 2) % sinks);
                end
                if (number < 2 + sinks) begin
                    name = $sformatf("late %s", name);
                end else begin
                    name = $sformatf("early %s", name);
                end
            end else begin
                name = $sformatf("random set %0d", number);
            end
            pattern_name = name;
        end
    endfunction

    // Steady play, with the reset placed at a given time into a word
    real    phase_offset;
    real    settled = 0.0;
    integer played_before [0:TRIBS-1];

    // Steady play. The frequency word moves by one LSB when that is needed to
    // set the parity of the frequency toggles, and the reset comes a given
    // time after a rising or falling word request.
    task automatic play_steady(input integer parity);
        begin
            #(1000.0);
            if (freq_req[0] !== parity[0]) begin
                freq_low = ~freq_low;
            end
            #(2000.0);
            if (freq_req[0] !== parity[0] || freq_ack[0] !== parity[0]) begin
                fail($sformatf("frequency toggles at %b %b, not at %b", freq_req[0], freq_ack[0], parity[0]));
            end
            if (parity[1]) begin
                @(posedge mb_req[0]);
            end else begin
                @(negedge mb_req[0]);
            end
            #(phase_offset);
        end
    endtask

    task automatic check_steady(input real from, input real to, input string when);
        integer trib;
        begin
            for (trib = 0; trib < TRIBS; trib = trib + 1) begin
                check_played(trib, from, to, when);
            end
        end
    endtask

    // Tributary reset. The view falls with tdm_rst_n and reaches the split
    // sinks one core edge later.
    task automatic tdm_reset_trial(input integer number, input integer parity, input real hold);
        real    fall;
        real    back;
        integer trib;
        begin
            trials = trials + 1;
            label = $sformatf("tdm reset of %0.0f ns, %0.0f ns after a request, toggles at %0d, %s", hold, phase_offset,
                              parity, pattern_name(number, T_SINKS, 1'b1));
            play_steady(parity);
            fall = $realtime;
            late_t = pattern(number, T_SINKS);
            tdm_rst_n = 1'b0;
            fork
                begin
                    @(posedge core_clk);
                    #0.5;
                    late_t = 0;
                end
                begin
                    #(hold);
                    release_tdm();
                end
            join
            back = $realtime;
            for (trib = 0; trib < TRIBS; trib = trib + 1) begin
                played_before[trib] = played_count[trib];
            end
            #(6000.0);
            check_steady(settled, fall - 3000.0, "before the reset");
            check_steady(back, $realtime - 2500.0, "after the reset");
            settled = back + 2000.0;
            for (trib = 0; trib < TRIBS; trib = trib + 1) begin
                if (played_count[trib] - played_before[trib] < 3) begin
                    fail($sformatf("tributary %0d played %0d words in 6 us after the reset", trib,
                                   played_count[trib] - played_before[trib]));
                end
            end
        end
    endtask

    // Core reset. The tributaries keep running on their words through it,
    // stop when the reset configuration arrives and start again with the
    // configuration.
    task automatic core_reset_trial(input integer number, input integer parity, input real hold);
        real    fall;
        real    back;
        integer trib;
        begin
            trials = trials + 1;
            label = $sformatf("core reset of %0.0f ns, %0.0f ns after a request, toggles at %0d, %s", hold, phase_offset,
                              parity, pattern_name(number, F_SINKS, 1'b0));
            play_steady(parity);
            fall = $realtime;
            late_f = pattern(number, F_SINKS);
            core_rst_n = 1'b0;
            cfg_enable = 16'h0000;
            fork
                begin
                    @(posedge tdm_ref);
                    #0.5;
                    late_f = 0;
                end
                check_running(0, hold, "in the core reset");
                check_running(1, hold, "in the core reset");
            join
            release_core();
            #(1000.0);
            cfg_enable = 16'h0003;
            back = $realtime;
            for (trib = 0; trib < TRIBS; trib = trib + 1) begin
                played_before[trib] = played_count[trib];
            end
            #(6000.0);
            check_steady(settled, fall - 3000.0, "before the reset");
            check_steady(back, $realtime - 2500.0, "after the configuration");
            settled = back + 2000.0;
            for (trib = 0; trib < TRIBS; trib = trib + 1) begin
                if (played_count[trib] - played_before[trib] < 3) begin
                    fail($sformatf("tributary %0d played %0d words in 6 us after the configuration", trib,
                                   played_count[trib] - played_before[trib]));
                end
            end
        end
    endtask

    // A bench that stops early fails
    initial begin
        #60000000.0;
        $display("crossing_sim: FAIL, the tributary trials outlast 60 ms, %0d trials, %0d failures", trials, failures);
        $display("CROSSING SIM FAIL");
        $finish;
    end

    integer number;
    integer parity;
    real    offsets [0:2];

    initial begin
        offsets[0] = 5.0;
        offsets[1] = 40.0;
        offsets[2] = 300.0;
        label = "start";
        $display("crossing_sim: %0d sinks of the tributary reset view in trib_link, %0d of the core reset view in nco_serializer",
                 T_SINKS, F_SINKS);
        if (T_SINKS > 1024 || F_SINKS > 1024) begin
            $display("CROSSING SIM FAIL: more than 1024 sinks");
            $finish;
        end
        #(100.0);
        release_core();
        release_tdm();
        #(200.0);
        cfg_enable = 16'h0003;

        // Tributary reset: one parity of the toggles for each pattern, in turn
        // Tributary reset: one parity of the toggles for each pattern, in turn,
        // held long and held for less than a clock cycle
        for (number = 0; number < pattern_count(T_SINKS); number = number + 1) begin
            phase_offset = offsets[number % 3];
            tdm_reset_trial(number, number % 4, 400.0);
            tdm_reset_trial(number, (number + 1) % 4, 8.0);
        end
        $display("crossing_sim: tributary reset: %0d trials, %0d failures", trials, failures);

        // Core reset: every parity of the toggles for each pattern
        printed = 0;
        for (number = 0; number < pattern_count(F_SINKS); number = number + 1) begin
            for (parity = 0; parity < 4; parity = parity + 1) begin
                phase_offset = offsets[(number + parity) % 3];
                // long enough for the current word and the held one to play out
                core_reset_trial(number, parity, 2600.0);
                core_reset_trial(number, parity, 8.0);
            end
        end
        $display("crossing_sim: tributary trials in all: %0d trials, %0d failures", trials, failures);

        if (failures == 0 && trials > 0) begin
            $display("CROSSING SIM PASS");
        end else begin
            $display("CROSSING SIM FAIL");
        end
        $finish;
    end

endmodule
