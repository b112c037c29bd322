// One tributary on tdm_ref. A 32-bit phase accumulator adds the frequency word
// every cycle, and its registered MSB is the gapped tributary clock. Each bit of
// data, and the frame pulse, is launched in the cycle in which that clock falls,
// from a shift register that a holding register refills. The holding register is
// refilled from the core's mailbox by a request and acknowledge toggle pair, and
// the frequency word, type and enable arrive held under their own toggle pair.
module nco_serializer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        link_rst_n,
    input  wire        core_up,
    input  wire        scan_en,

    input  wire [31:0] freq_hold,
    input  wire        type_hold,
    input  wire        enable_hold,
    input  wire        freq_req,
    output reg         freq_ack,

    input  wire [31:0] mb_data_hold,
    input  wire        mb_frame_hold,
    input  wire        mb_ack,
    output reg         mb_req,

    output reg         trib_clk,
    output reg         trib_data,
    output reg         trib_frame
);

    // D4 superframe F bits, frame 1 in bit 0
    localparam [11:0] D4_PATTERN = 12'b0011_1011_0001;

    // Frequency, type and enable capture
    // The handshake registers belong to this domain's reset alone. link_rst_n is released two
    // edges after rst_n, by which time the core has cleared its ends of the handshakes.
    wire freq_req_early;
    reg  freq_req_sync;
    wire freq_capture;
    wire freq_gated_clk;

    reg  [31:0] freq;
    reg         type_t1;
    reg         enabled;

    ces_sync u_freq_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (freq_req),
        .q     (freq_req_early)
    );

    // The core can toggle the request at the edge where its reset asserts, with a word that the
    // reset has torn. A third stage lets the core reset status arrive first, and a request seen
    // while the core is in reset is acknowledged without a capture.
    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            freq_req_sync <= 1'b0;
        end else begin
            freq_req_sync <= freq_req_early;
        end
    end

    assign freq_capture = (freq_req_sync ^ freq_ack) & core_up;

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            freq_ack <= 1'b0;
        end else begin
            freq_ack <= freq_req_sync;
        end
    end

    ces_icg u_freq_gate (
        .clk         (clk),
        .enable      (freq_capture),
        .test_enable (scan_en),
        .gated_clk   (freq_gated_clk)
    );

    always @(posedge freq_gated_clk) begin
        freq <= freq_hold;
    end

    always @(posedge freq_gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            type_t1 <= 1'b0;
            enabled <= 1'b0;
        end else begin
            type_t1 <= type_hold;
            enabled <= enable_hold;
        end
    end

    // Phase accumulator
    // The carry between the halves is registered to meet the tdm_ref period,
    // so the upper half runs one cycle behind the lower half. That delays
    // trib_clk by one cycle and leaves its period exact.
    reg  [15:0] phase_low;
    reg         phase_carry;
    reg  [15:0] phase_high;
    wire        bit_strobe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_low <= 16'd0;
            phase_carry <= 1'b0;
            phase_high <= 16'd0;
        end else if (!enabled) begin
            phase_low <= 16'd0;
            phase_carry <= 1'b0;
            phase_high <= 16'd0;
        end else begin
            {phase_carry, phase_low} <= {1'b0, phase_low} + {1'b0, freq[15:0]};
            phase_high <= phase_high + freq[31:16] + {15'd0, phase_carry};
        end
    end

    // Tributary clock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trib_clk <= 1'b0;
        end else begin
            trib_clk <= enabled & phase_high[15];
        end
    end

    // High in the cycle whose closing edge drops trib_clk
    assign bit_strobe = trib_clk & ~phase_high[15];

    // Mailbox handshake
    wire mb_ack_sync;
    wire mailbox_capture;
    wire request_idle;
    wire hold_gated_clk;

    reg  mb_ack_seen;
    reg  hold_full;
    reg  [31:0] hold_data;
    reg  hold_frame;

    ces_sync u_mailbox_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (mb_ack),
        .q     (mb_ack_sync)
    );

    assign mailbox_capture = mb_ack_sync ^ mb_ack_seen;
    assign request_idle = ~(mb_req ^ mb_ack_seen);

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            mb_ack_seen <= 1'b0;
        end else begin
            mb_ack_seen <= mb_ack_sync;
        end
    end

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            mb_req <= 1'b0;
        end else if (enabled & ~hold_full & request_idle) begin
            mb_req <= ~mb_req;
        end
    end

    ces_icg u_hold_gate (
        .clk         (clk),
        .enable      (mailbox_capture),
        .test_enable (scan_en),
        .gated_clk   (hold_gated_clk)
    );

    always @(posedge hold_gated_clk) begin
        hold_data <= mb_data_hold;
        hold_frame <= mb_frame_hold;
    end

    // Serializer control
    reg  [4:0]  bits_left;
    reg  [30:0] shift;
    reg         frame_bit_sent;
    reg  [3:0]  superframe_count;

    wire word_empty;
    wire frame_bit_due;
    wire frame_bit_load;
    wire word_load;
    wire shift_gated_clk;

    assign word_empty = (bits_left == 5'd0);
    assign frame_bit_due = type_t1 & hold_frame & ~frame_bit_sent;
    assign frame_bit_load = bit_strobe & word_empty & hold_full & frame_bit_due;
    assign word_load = bit_strobe & word_empty & hold_full & ~frame_bit_due;

    // A word that arrives while disabled was served before the disable and is
    // dropped. A request still open at the disable is answered after the next
    // enable has been acknowledged.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_full <= 1'b0;
        end else if (!enabled) begin
            hold_full <= 1'b0;
        end else if (mailbox_capture) begin
            hold_full <= 1'b1;
        end else if (word_load) begin
            hold_full <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bits_left <= 5'd0;
        end else if (!enabled) begin
            bits_left <= 5'd0;
        end else if (word_load) begin
            bits_left <= 5'd31;
        end else if (bit_strobe & ~word_empty) begin
            bits_left <= bits_left - 5'd1;
        end
    end

    ces_icg u_shift_gate (
        .clk         (clk),
        .enable      (bit_strobe),
        .test_enable (scan_en),
        .gated_clk   (shift_gated_clk)
    );

    // The first bit of a word goes straight from the holding register to the
    // output, so the shift register keeps only the remaining 31.
    always @(posedge shift_gated_clk) begin
        if (word_empty) begin
            shift <= hold_data[30:0];
        end else begin
            shift <= {shift[29:0], 1'b0};
        end
    end

    // T1 F bit and superframe position
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_bit_sent <= 1'b0;
        end else if (!enabled) begin
            frame_bit_sent <= 1'b0;
        end else if (frame_bit_load) begin
            frame_bit_sent <= 1'b1;
        end else if (word_load) begin
            frame_bit_sent <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            superframe_count <= 4'd0;
        end else if (!enabled) begin
            superframe_count <= 4'd0;
        end else if (frame_bit_load) begin
            if (superframe_count == 4'd11) begin
                superframe_count <= 4'd0;
            end else begin
                superframe_count <= superframe_count + 4'd1;
            end
        end
    end

    // Output bit and frame pulse
    // An empty holding register at a word boundary sends ones until the
    // mailbox catches up.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trib_data <= 1'b0;
            trib_frame <= 1'b0;
        end else if (!enabled) begin
            trib_data <= 1'b0;
            trib_frame <= 1'b0;
        end else if (bit_strobe) begin
            if (!word_empty) begin
                trib_data <= shift[30];
                trib_frame <= 1'b0;
            end else if (!hold_full) begin
                trib_data <= 1'b1;
                trib_frame <= 1'b0;
            end else if (frame_bit_due) begin
                trib_data <= D4_PATTERN[superframe_count];
                trib_frame <= 1'b1;
            end else begin
                trib_data <= hold_data[31];
                trib_frame <= hold_frame & ~type_t1;
            end
        end
    end

endmodule
