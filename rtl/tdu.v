// Timing difference unit. Local time runs in ToD nanoseconds and steps at a
// frame sync for an equalization-delay update or a ToD load; the sample time
// base runs on without those steps. An adaptive circuit's sample is its fill
// error at commit. A differential circuit queues each fragment's timestamp in
// its ring in the pts macro, and the sample is taken when the fragment's first
// payload word is played, less the circuit's first such value.
module tdu (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [29:0]  pon_sfc,
    input  wire         pon_frame_sync,
    input  wire [31:0]  pon_eqd,
    input  wire         pon_eqd_load,

    input  wire [15:0]  cfg_enable,
    input  wire [15:0]  cfg_mode,
    input  wire [15:0]  cfg_type,
    input  wire [31:0]  cfg_teqd,
    input  wire [29:0]  cfg_tod_sfc,
    input  wire [31:0]  cfg_tod_ns,
    input  wire         cfg_tod_arm,

    input  wire         arr_valid,
    input  wire [3:0]   arr_circuit,
    input  wire [7:0]   arr_fill,
    input  wire [6:0]   arr_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  arr_timestamp,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         play_valid,
    input  wire [3:0]   play_circuit,
    input  wire [6:0]   play_addr,
    input  wire [1:0]   flush_valid,
    input  wire [7:0]   flush_circuit,

    output reg          pts_wr_en,
    output reg  [7:0]   pts_wr_addr,
    output reg  [31:0]  pts_wr_data,
    output reg          pts_rd_en,
    output reg  [7:0]   pts_rd_addr,
    input  wire [31:0]  pts_rd_data,

    output wire         sample_valid,
    output wire [3:0]   sample_circuit,
    output wire [27:0]  sample_value,
    input  wire         sample_pop,

    output reg          ev_valid,
    output reg  [3:0]   ev_circuit,
    output wire [15:0]  ev_amount,
    output wire [2:0]   core_event,
    output wire [5:0]   sample_hwm,
    output reg  [15:0]  sat_count,
    output wire [31:0]  tod_now
);

    genvar c;
    integer i;

    // Pin registers
    reg [29:0] sfc_pin;
    reg        sync_pin;
    reg [31:0] eqd_pin;
    reg        eqd_load_pin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_pin     <= 1'b0;
            eqd_load_pin <= 1'b0;
        end else begin
            sync_pin     <= pon_frame_sync;
            eqd_load_pin <= pon_eqd_load;
        end
    end

    always @(posedge clk) begin
        sfc_pin <= pon_sfc;
        eqd_pin <= pon_eqd;
    end

    // Equalization delay
    reg  [31:0] equalization_delay;
    wire        eqd_clk;

    ces_icg u_eqd_icg (
        .clk         (clk),
        .enable      (eqd_load_pin),
        .test_enable (scan_en),
        .gated_clk   (eqd_clk)
    );

    always @(posedge eqd_clk or negedge rst_n) begin
        if (!rst_n) begin
            equalization_delay <= 32'd0;
        end else begin
            equalization_delay <= eqd_pin;
        end
    end

    // Step sequencer
    // A frame sync starts a short sequence that works through the 32-bit
    // values a byte per cycle: first the difference TEQD - EqD, whose half is
    // the new compensation, then either TOD_NS + compensation or the step
    // from the applied compensation to the new one. The result is applied to
    // local time in the ninth cycle, and local time adds the 12 ns of that
    // cycle in the next one. A ToD load adds 132 ns more there, the 11 cycles
    // since the frame sync was on the pin, so local time reads TOD_NS +
    // compensation at that pin cycle.
    // The sequence must see the values of the sync cycle, while an EqD load
    // or a configuration transfer can change them in any later cycle. So the
    // sync cycle takes TEQD + ~EqD as four byte sums with their carries, which
    // the first pass then ripples, and TOD_NS into the step register, which
    // the second pass shifts out as it shifts the result in.
    reg  [3:0]  sequence_count;
    reg  [3:0]  byte_select;
    reg         sequence_tod;
    reg         sequence_carry;
    reg  [31:0] eqd_difference;
    reg  [2:0]  byte_carry;
    reg  [31:0] step_value;
    reg  [31:0] comp_applied;
    reg         tod_armed;
    reg         tod_arm_last;
    reg         tod_done;
    wire        sync_accept;
    wire        tod_hit;
    wire        first_pass;
    wire        second_pass;
    wire        sequence_apply;
    wire [31:0] comp_new;
    reg  [7:0]  comp_byte;
    reg  [7:0]  applied_byte;
    wire [31:0] sync_sum;
    wire [2:0]  sync_carry;
    wire [7:0]  first_sum;
    wire        first_carry;
    wire [7:0]  second_operand;
    wire [7:0]  second_sum;
    wire        second_carry;
    wire        sequence_clk;

    assign sync_accept    = sync_pin & (sequence_count == 4'd0);
    assign tod_hit        = sync_accept & tod_armed & (sfc_pin == cfg_tod_sfc);
    assign first_pass     = (sequence_count >= 4'd1) && (sequence_count <= 4'd4);
    assign second_pass    = (sequence_count >= 4'd5) && (sequence_count <= 4'd8);
    assign sequence_apply = (sequence_count == 4'd9);
    assign comp_new       = {eqd_difference[31], eqd_difference[31:1]};

    // Byte of each operand, one-hot select
    always @(*) begin
        comp_byte    = 8'd0;
        applied_byte = 8'd0;
        for (i = 0; i < 4; i = i + 1) begin
            comp_byte    = comp_byte | ({8{byte_select[i]}} & comp_new[8*i +: 8]);
            applied_byte = applied_byte | ({8{byte_select[i]}} & comp_applied[8*i +: 8]);
        end
    end

    // TEQD + ~EqD per byte in the sync cycle
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_sync_sum
            if (c == 3) begin : g_top
                assign sync_sum[8*c +: 8] = cfg_teqd[8*c +: 8] + ~equalization_delay[8*c +: 8];
            end else begin : g_lower
                assign {sync_carry[c], sync_sum[8*c +: 8]} = {1'b0, cfg_teqd[8*c +: 8]} + {1'b0, ~equalization_delay[8*c +: 8]};
            end
        end
    endgenerate

    // TEQD - EqD, with the borrow as inverted carry
    // A byte that carried at the sync sums to 254 at most, so it cannot
    // carry again here.
    assign {first_carry, first_sum} = {1'b0, eqd_difference[7:0]} + {8'd0, sequence_carry};

    // TOD_NS + comp, or comp - applied with the carry in set
    assign second_operand = sequence_tod ? step_value[7:0] : ~applied_byte;
    assign {second_carry, second_sum} = {1'b0, comp_byte} + {1'b0, second_operand} + {8'd0, sequence_carry};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_count <= 4'd0;
            byte_select    <= 4'd0;
            sequence_tod   <= 1'b0;
            sequence_carry <= 1'b0;
        end else begin
            if (sync_accept) begin
                sequence_count <= 4'd1;
                byte_select    <= 4'b0001;
                sequence_tod   <= tod_hit;
                sequence_carry <= 1'b1;
            end else if (sequence_count != 4'd0) begin
                byte_select    <= {byte_select[2:0], byte_select[3]};
                sequence_count <= sequence_apply ? 4'd0 : sequence_count + 4'd1;
                if (sequence_count == 4'd4) begin
                    sequence_carry <= ~sequence_tod;
                end else begin
                    sequence_carry <= first_pass ? (first_carry | byte_carry[0]) : second_carry;
                end
            end
        end
    end

    ces_icg u_sequence_icg (
        .clk         (clk),
        .enable      (sync_accept | first_pass | second_pass),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    always @(posedge sequence_clk) begin
        if (sync_accept) begin
            eqd_difference <= sync_sum;
            byte_carry     <= sync_carry;
            step_value     <= cfg_tod_ns;
        end else if (first_pass) begin
            eqd_difference <= {first_sum, eqd_difference[31:8]};
            byte_carry     <= {1'b0, byte_carry[2:1]};
        end else begin
            step_value <= {second_sum, step_value[31:8]};
        end
    end

    // Applied compensation
    wire applied_clk;

    ces_icg u_applied_icg (
        .clk         (clk),
        .enable      (sequence_apply),
        .test_enable (scan_en),
        .gated_clk   (applied_clk)
    );

    always @(posedge applied_clk or negedge rst_n) begin
        if (!rst_n) begin
            comp_applied <= 32'd0;
        end else begin
            comp_applied <= comp_new;
        end
    end

    // ToD arm: set by a rising cfg_tod_arm, cancelled when it falls
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tod_arm_last <= 1'b0;
            tod_armed    <= 1'b0;
            tod_done     <= 1'b0;
        end else begin
            tod_arm_last <= cfg_tod_arm;
            tod_armed    <= cfg_tod_arm & ~tod_hit & (tod_armed | ~tod_arm_last);
            tod_done     <= sequence_apply & sequence_tod;
        end
    end

    // Local time in four bytes with the carries between them registered
    // Every byte adds in one cycle; a carry reaches the next byte one cycle
    // later, and tod_now adds the carries still on their way.
    reg  [31:0] time_bytes;
    reg  [3:1]  time_carry;
    reg         catch_up;
    reg         catch_up_tod;
    reg  [31:0] time_resolved;
    reg  [24:0] sample_time;
    wire [31:0] time_operand;
    wire [31:0] time_sum;
    wire [2:0]  time_carry_out;
    wire [31:0] pending_carry;

    assign time_operand = (sequence_apply & ~sequence_tod) ? step_value :
                          catch_up ? (catch_up_tod ? 32'd144 : 32'd24) : 32'd12;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_time
            if (c == 0) begin : g_low
                assign {time_carry_out[c], time_sum[8*c +: 8]} = {1'b0, time_bytes[8*c +: 8]} + {1'b0, time_operand[8*c +: 8]};
            end else if (c == 3) begin : g_top
                assign time_sum[8*c +: 8] = time_bytes[8*c +: 8] + time_operand[8*c +: 8] + {7'd0, time_carry[c]};
            end else begin : g_middle
                assign {time_carry_out[c], time_sum[8*c +: 8]} = {1'b0, time_bytes[8*c +: 8]} + {1'b0, time_operand[8*c +: 8]} + {8'd0, time_carry[c]};
            end
        end
    endgenerate

    assign pending_carry = {7'd0, time_carry[3], 7'd0, time_carry[2], 7'd0, time_carry[1], 8'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_bytes   <= 32'd0;
            time_carry   <= 3'd0;
            catch_up     <= 1'b0;
            catch_up_tod <= 1'b0;
            sample_time  <= 25'd0;
        end else begin
            catch_up     <= sequence_apply;
            catch_up_tod <= sequence_tod;
            if (sequence_apply & sequence_tod) begin
                time_bytes <= step_value;
                time_carry <= 3'd0;
            end else begin
                time_bytes <= time_sum;
                time_carry <= time_carry_out;
            end
            sample_time <= sample_time + 25'd12;
        end
    end

    // tod_now holds for the cycle in which local time catches up
    wire resolved_clk;

    ces_icg u_resolved_icg (
        .clk         (clk),
        .enable      (~catch_up),
        .test_enable (scan_en),
        .gated_clk   (resolved_clk)
    );

    always @(posedge resolved_clk or negedge rst_n) begin
        if (!rst_n) begin
            time_resolved <= 32'd0;
        end else begin
            time_resolved <= time_bytes + pending_carry;
        end
    end

    assign tod_now = time_resolved;

    // Circuit configuration as last seen
    reg  [15:0] enabled;
    reg  [15:0] differential;
    reg  [15:0] frame_type;
    wire [15:0] reinit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled      <= 16'd0;
            differential <= 16'd0;
            frame_type   <= 16'd0;
        end else begin
            enabled      <= cfg_enable;
            differential <= cfg_mode;
            frame_type   <= cfg_type;
        end
    end

    // Enable, disable and a change of mode or type empty the ring and
    // clear the reference
    assign reinit = (cfg_enable ^ enabled) | (cfg_enable & ((cfg_mode ^ differential) | (cfg_type ^ frame_type)));

    // Ring pointers and references per circuit
    wire [79:0]  head_all;
    wire [79:0]  tail_all;
    wire [15:0]  ring_full_all;
    wire [15:0]  ring_empty_all;
    wire [399:0] reference_all;
    reg  [15:0]  reference_valid;

    // Commit: push the timestamp or queue the fill error
    // The conditions are formed for every circuit and then decoded, which
    // keeps the path from arr_circuit to the ring pointers short.
    wire [15:0] arrival;
    wire [15:0] accepting;
    wire [15:0] push_hit;
    wire [3:0]  push_tail;
    wire        push;
    wire        ring_drop;
    wire        adaptive;
    wire [8:0]  fill_error;
    wire        push_clk;

    assign accepting  = enabled & ~reinit;
    assign push_tail  = tail_all[5*arr_circuit +: 4];
    assign push_hit   = arrival & accepting & differential & ~ring_full_all;
    assign push       = |push_hit;
    assign ring_drop  = |(arrival & accepting & differential & ring_full_all);
    assign adaptive   = |(arrival & accepting & ~differential);
    assign fill_error = {1'b0, arr_fill} - (frame_type[arr_circuit] ? 9'd60 : 9'd64);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pts_wr_en <= 1'b0;
        end else begin
            pts_wr_en <= push;
        end
    end

    ces_icg u_push_icg (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (push_clk)
    );

    always @(posedge push_clk) begin
        pts_wr_addr <= {arr_circuit, push_tail};
        pts_wr_data <= {arr_addr, arr_timestamp[24:0]};
    end

    // Play: read the head entry of the circuit's ring
    wire [4:0] play_head;
    wire       lookup;
    reg        lookup_valid;
    reg  [3:0] lookup_circuit;
    reg  [6:0] lookup_addr;
    reg  [4:0] lookup_index;
    wire       lookup_clk;

    assign play_head = head_all[5*play_circuit +: 5];
    assign lookup    = play_valid & ~ring_empty_all[play_circuit] & ~reinit[play_circuit];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pts_rd_en    <= 1'b0;
            lookup_valid <= 1'b0;
        end else begin
            pts_rd_en    <= lookup;
            lookup_valid <= lookup;
        end
    end

    ces_icg u_lookup_icg (
        .clk         (clk),
        .enable      (lookup),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    always @(posedge lookup_clk) begin
        pts_rd_addr    <= {play_circuit, play_head[3:0]};
        lookup_circuit <= play_circuit;
        lookup_addr    <= play_addr;
        lookup_index   <= play_head;
    end

    // Entry capture at the rising edge after the read data
    // A restart of the circuit while the read is on its way drops it.
    reg        entry_ready;
    reg        entry_valid;
    reg [31:0] entry_data;
    reg [3:0]  entry_circuit;
    reg [6:0]  entry_addr;
    reg [4:0]  entry_index;
    wire       entry_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_ready <= 1'b0;
            entry_valid <= 1'b0;
        end else begin
            entry_ready <= lookup_valid & ~reinit[lookup_circuit];
            entry_valid <= entry_ready & ~reinit[lookup_circuit];
        end
    end

    ces_icg u_entry_icg (
        .clk         (clk),
        .enable      (entry_ready),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    // Lookups come at most every second cycle, so the lookup fields are
    // still valid when the data is captured.
    always @(posedge entry_clk) begin
        entry_data    <= pts_rd_data;
        entry_circuit <= lookup_circuit;
        entry_addr    <= lookup_addr;
        entry_index   <= lookup_index;
    end

    // Match: the played word is the first payload word of the head entry
    // A flush in the cycles of the read comes after the play report, so it
    // keeps the sample. It only takes over the pop, since the head has then
    // moved to the tail.
    // Both 25-bit subtractions are split 9/8/8 with both borrows formed for
    // the upper parts, because a longer carry chain does not fit the cycle.
    // Samples of one circuit are far enough apart for the reference written
    // in the next stage.
    wire [15:0] flush_hit;
    wire        match;
    wire        head_kept;
    wire [9:0]  raw_low;
    wire [8:0]  raw_middle_plain;
    wire [8:0]  raw_middle_borrow;
    wire [7:0]  raw_top_plain;
    wire [7:0]  raw_top_borrow;
    wire [8:0]  raw_middle;
    wire [7:0]  raw_top;
    reg         raw_valid;
    reg  [3:0]  raw_circuit;
    reg  [24:0] raw_value;
    reg         raw_have_reference;
    reg  [24:0] raw_reference;
    wire        raw_clk;

    assign match     = entry_valid & (entry_data[31:25] == entry_addr) & ~reinit[entry_circuit];
    assign head_kept = (head_all[5*entry_circuit +: 5] == entry_index);

    assign raw_low           = {1'b0, sample_time[8:0]} - {1'b0, entry_data[8:0]};
    assign raw_middle_plain  = {1'b0, sample_time[16:9]} - {1'b0, entry_data[16:9]};
    assign raw_middle_borrow = {1'b0, sample_time[16:9]} - {1'b0, entry_data[16:9]} - 9'd1;
    assign raw_top_plain     = sample_time[24:17] - entry_data[24:17];
    assign raw_top_borrow    = sample_time[24:17] - entry_data[24:17] - 8'd1;
    assign raw_middle        = raw_low[9] ? raw_middle_borrow : raw_middle_plain;
    assign raw_top           = raw_middle[8] ? raw_top_borrow : raw_top_plain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_valid <= 1'b0;
        end else begin
            raw_valid <= match;
        end
    end

    ces_icg u_raw_icg (
        .clk         (clk),
        .enable      (match),
        .test_enable (scan_en),
        .gated_clk   (raw_clk)
    );

    always @(posedge raw_clk) begin
        raw_circuit        <= entry_circuit;
        raw_value          <= {raw_top, raw_middle[7:0], raw_low[8:0]};
        raw_have_reference <= reference_valid[entry_circuit];
        raw_reference      <= reference_all[25*entry_circuit +: 25];
    end

    // Difference to the reference, modulo 2^25
    // The difference is taken modulo 2^25 like the phase itself, so a phase
    // that crosses the wrap of the 25-bit time base does not read as a jump.
    wire        raw_ok;
    wire [9:0]  difference_low;
    wire [8:0]  difference_middle_plain;
    wire [8:0]  difference_middle_borrow;
    wire [7:0]  difference_top_plain;
    wire [7:0]  difference_top_borrow;
    wire [8:0]  difference_middle;
    wire [7:0]  difference_top;
    wire [15:0] reference_write;
    reg         part_valid;
    reg  [3:0]  part_circuit;
    reg         part_have_reference;
    reg  [24:0] part_difference;
    wire        part_clk;

    assign raw_ok                   = raw_valid & ~reinit[raw_circuit];
    assign difference_low           = {1'b0, raw_value[8:0]} - {1'b0, raw_reference[8:0]};
    assign difference_middle_plain  = {1'b0, raw_value[16:9]} - {1'b0, raw_reference[16:9]};
    assign difference_middle_borrow = {1'b0, raw_value[16:9]} - {1'b0, raw_reference[16:9]} - 9'd1;
    assign difference_top_plain     = raw_value[24:17] - raw_reference[24:17];
    assign difference_top_borrow    = raw_value[24:17] - raw_reference[24:17] - 8'd1;
    assign difference_middle        = difference_low[9] ? difference_middle_borrow : difference_middle_plain;
    assign difference_top           = difference_middle[8] ? difference_top_borrow : difference_top_plain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_valid <= 1'b0;
        end else begin
            part_valid <= raw_ok;
        end
    end

    ces_icg u_part_icg (
        .clk         (clk),
        .enable      (raw_ok),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
    );

    always @(posedge part_clk) begin
        part_circuit        <= raw_circuit;
        part_have_reference <= raw_have_reference;
        part_difference     <= {difference_top, difference_middle[7:0], difference_low[8:0]};
    end

    // Saturation to 24 bits
    wire        too_high;
    wire        too_low;
    wire [23:0] limited;
    reg         difference_valid;
    reg  [3:0]  difference_circuit;
    reg  [23:0] difference_value;
    reg         saturation;
    wire        difference_clk;

    assign too_high = ~part_difference[24] & part_difference[23];
    assign too_low  = part_difference[24] & ~(part_difference[23] & (part_difference[22:0] != 23'd0));
    assign limited  = too_high ? 24'h7F_FFFF : too_low ? 24'h80_0001 : part_difference[23:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_valid <= 1'b0;
            saturation       <= 1'b0;
            reference_valid  <= 16'd0;
        end else begin
            difference_valid <= part_valid;
            saturation       <= part_valid & part_have_reference & (too_high | too_low);
            reference_valid  <= ~reinit & (reference_valid | reference_write);
        end
    end

    ces_icg u_difference_icg (
        .clk         (clk),
        .enable      (part_valid),
        .test_enable (scan_en),
        .gated_clk   (difference_clk)
    );

    // The first sample after enable sets the reference and reads 0
    always @(posedge difference_clk) begin
        difference_circuit <= part_circuit;
        difference_value   <= part_have_reference ? limited : 24'd0;
    end

    // Per-circuit ring pointers and reference
    wire [15:0] pop_hit;

    generate
        for (c = 0; c < 16; c = c + 1) begin : g_circuit
            localparam [3:0] INDEX = c;

            wire       ring_clk;
            wire       reference_clk;
            reg [4:0]  head;
            reg [4:0]  tail;
            reg [24:0] reference_value;

            assign arrival[c]         = arr_valid & (arr_circuit == INDEX);
            assign pop_hit[c]         = match & head_kept & (entry_circuit == INDEX);
            assign flush_hit[c]       = (flush_valid[0] & (flush_circuit[3:0] == INDEX)) | (flush_valid[1] & (flush_circuit[7:4] == INDEX));
            assign reference_write[c] = raw_ok & ~raw_have_reference & (raw_circuit == INDEX);

            ces_icg u_ring_icg (
                .clk         (clk),
                .enable      (reinit[c] | push_hit[c] | pop_hit[c] | flush_hit[c]),
                .test_enable (scan_en),
                .gated_clk   (ring_clk)
            );

            // A flush in the cycle of a push keeps the pushed entry
            always @(posedge ring_clk or negedge rst_n) begin
                if (!rst_n) begin
                    head <= 5'd0;
                    tail <= 5'd0;
                end else if (reinit[c]) begin
                    head <= 5'd0;
                    tail <= 5'd0;
                end else begin
                    if (push_hit[c]) begin
                        tail <= tail + 5'd1;
                    end
                    if (flush_hit[c]) begin
                        head <= tail;
                    end else if (pop_hit[c]) begin
                        head <= head + 5'd1;
                    end
                end
            end

            ces_icg u_reference_icg (
                .clk         (clk),
                .enable      (reference_write[c]),
                .test_enable (scan_en),
                .gated_clk   (reference_clk)
            );

            always @(posedge reference_clk) begin
                reference_value <= raw_value;
            end

            assign head_all[5*c +: 5]        = head;
            assign tail_all[5*c +: 5]        = tail;
            assign ring_full_all[c]          = ((tail ^ head) == 5'b10000);
            assign ring_empty_all[c]         = (tail == head);
            assign reference_all[25*c +: 25] = reference_value;
        end
    endgenerate

    // Fill error waits here for a free queue slot
    // Differential samples are at least two cycles apart and commits at least
    // eight, so the waiting entry always leaves before the next one arrives.
    reg        hold_valid;
    reg        hold_drop;
    reg  [3:0] hold_circuit;
    reg  [8:0] hold_value;
    wire       hold_load;
    wire       hold_clk;

    assign hold_load = adaptive | ring_drop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= hold_load | (hold_valid & difference_valid);
        end
    end

    ces_icg u_hold_icg (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_drop    <= ring_drop;
        hold_circuit <= arr_circuit;
        hold_value   <= fill_error;
    end

    always @(posedge clk) begin
        assert ((hold_load && hold_valid && difference_valid) !== 1'b1)
            else $error("tdu: waiting fill error overwritten");
    end

    // Queue slot: a differential sample first, else the waiting entry
    wire        fifo_push;
    wire [31:0] fifo_data;
    wire        fifo_full;
    wire        fifo_valid;
    wire [31:0] fifo_head;
    wire        fifo_live;
    wire        marker;

    assign fifo_push = difference_valid | (hold_valid & ~hold_drop);
    assign fifo_data = difference_valid ? {difference_circuit, {4{difference_value[23]}}, difference_value}
                                        : {hold_circuit, {19{hold_value[8]}}, hold_value};
    assign marker    = ~difference_valid & hold_valid & hold_drop;

    sample_fifo u_sample_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (fifo_push),
        .push_data  (fifo_data),
        .kill       (~cfg_enable | reinit),
        .full       (fifo_full),
        .pop        (sample_pop | (fifo_valid & ~fifo_live)),
        .valid      (fifo_valid),
        .head       (fifo_head),
        .head_live  (fifo_live),
        .high_water (sample_hwm)
    );

    // Samples of a disabled or restarted circuit are popped here and dropped
    assign sample_valid   = fifo_valid & fifo_live;
    assign sample_circuit = fifo_head[31:28];
    assign sample_value   = fifo_head[27:0];

    // Pending-queue drops, saturations and ToD events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_valid   <= 1'b0;
            ev_circuit <= 4'd0;
        end else begin
            ev_valid   <= (fifo_push & fifo_full) | marker;
            ev_circuit <= difference_valid ? difference_circuit : hold_circuit;
        end
    end

    assign ev_amount  = 16'd1;
    assign core_event = {tod_done, saturation, ev_valid};

    wire saturation_clk;

    ces_icg u_saturation_icg (
        .clk         (clk),
        .enable      (saturation & ~&sat_count),
        .test_enable (scan_en),
        .gated_clk   (saturation_clk)
    );

    always @(posedge saturation_clk or negedge rst_n) begin
        if (!rst_n) begin
            sat_count <= 16'd0;
        end else begin
            sat_count <= sat_count + 16'd1;
        end
    end

endmodule
