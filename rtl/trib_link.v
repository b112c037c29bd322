// Core side of the 16 tributary crossings. Each tributary has a mailbox that
// the jitter buffer fills in answer to the tributary's word request, and a held
// copy of its frequency word, type and enable that is sent with a request toggle
// whenever it differs from the copy last sent. After a reset of either domain
// every circuit is sent again.
module trib_link (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         tdm_rst_core_n,
    input  wire         scan_en,

    input  wire [511:0] freq_word,
    input  wire [15:0]  cfg_enable,
    input  wire [15:0]  cfg_type,

    input  wire         mb_write,
    input  wire [3:0]   mb_circuit,
    input  wire         mb_frame_start,
    input  wire [31:0]  mb_data,
    output wire [15:0]  word_wanted,

    output wire [511:0] freq_hold,
    output wire [15:0]  type_hold,
    output wire [15:0]  enable_hold,
    output wire [15:0]  freq_req,
    input  wire [15:0]  freq_ack,

    output wire [511:0] mb_data_hold,
    output wire [15:0]  mb_frame_hold,
    output wire [15:0]  mb_ack,
    input  wire [15:0]  mb_req
);

    // Handshake registers are cleared by either domain's reset
    wire handshake_rst_n;

    assign handshake_rst_n = rst_n & tdm_rst_core_n;

    // Toggles from tdm_ref
    wire [15:0] freq_ack_sync;
    wire [15:0] mb_req_sync;

    ces_sync #(
        .WIDTH (16)
    ) u_freq_ack_sync (
        .clk   (clk),
        .rst_n (handshake_rst_n),
        .d     (freq_ack),
        .q     (freq_ack_sync)
    );

    ces_sync #(
        .WIDTH (16)
    ) u_mailbox_req_sync (
        .clk   (clk),
        .rst_n (handshake_rst_n),
        .d     (mb_req),
        .q     (mb_req_sync)
    );

    genvar c;

    generate
        for (c = 0; c < 16; c = c + 1) begin : g_circuit

            // Frequency, type and enable
            reg  [31:0] freq_value;
            reg         type_value;
            reg         enable_value;
            reg         request;
            reg         resend;

            wire [33:0] current;
            wire [33:0] sent;
            wire        in_flight;
            wire        send;
            wire        freq_gated_clk;

            assign current = {freq_word[32*c +: 32], cfg_type[c], cfg_enable[c]};
            assign sent = {freq_value, type_value, enable_value};
            assign in_flight = request ^ freq_ack_sync[c];
            assign send = ~in_flight & (resend | (current != sent));

            ces_icg u_freq_gate (
                .clk         (clk),
                .enable      (send),
                .test_enable (scan_en),
                .gated_clk   (freq_gated_clk)
            );

            always @(posedge freq_gated_clk) begin
                freq_value <= freq_word[32*c +: 32];
                type_value <= cfg_type[c];
                enable_value <= cfg_enable[c];
            end

            // resend comes out of reset set, so both domains leaving reset
            // always starts with a full copy.
            always @(posedge clk or negedge handshake_rst_n) begin
                if (!handshake_rst_n) begin
                    request <= 1'b0;
                    resend <= 1'b1;
                end else if (send) begin
                    request <= ~request;
                    resend <= 1'b0;
                end
            end

            assign freq_hold[32*c +: 32] = freq_value;
            assign type_hold[c] = type_value;
            assign enable_hold[c] = enable_value;
            assign freq_req[c] = request;

            // Mailbox
            reg  [31:0] mailbox_data;
            reg         mailbox_frame;
            reg         acknowledge;

            wire accept;
            wire mailbox_gated_clk;

            // Only a tributary that asked for a word takes a write, so the
            // held word never changes while the tributary may capture it.
            assign accept = mb_write & (mb_circuit == c) & word_wanted[c];

            ces_icg u_mailbox_gate (
                .clk         (clk),
                .enable      (accept),
                .test_enable (scan_en),
                .gated_clk   (mailbox_gated_clk)
            );

            always @(posedge mailbox_gated_clk) begin
                mailbox_data <= mb_data;
                mailbox_frame <= mb_frame_start;
            end

            always @(posedge clk or negedge handshake_rst_n) begin
                if (!handshake_rst_n) begin
                    acknowledge <= 1'b0;
                end else if (accept) begin
                    acknowledge <= ~acknowledge;
                end
            end

            assign word_wanted[c] = mb_req_sync[c] ^ acknowledge;
            assign mb_data_hold[32*c +: 32] = mailbox_data;
            assign mb_frame_hold[c] = mailbox_frame;
            assign mb_ack[c] = acknowledge;

        end
    endgenerate

endmodule
