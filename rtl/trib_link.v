// Core side of the 16 tributary crossings. Each tributary has a mailbox that
// the jitter buffer fills in answer to the tributary's word request, and a held
// copy of its frequency word, type and enable that is sent with a request toggle
// whenever it differs from the copy last sent. Both handshakes belong to the
// tributary reset. A core reset leaves them alone, and after a reset of either
// domain every circuit is sent again.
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

    // Tributary reset status
    // The view asserts between clk edges, so it is taken only through two flops. They have no
    // reset, so that a core reset leaves the handshakes alone.
    wire tdm_up;

    ces_sync #(
        .WIDTH (1)
    ) u_tdm_up_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (tdm_rst_core_n),
        .q     (tdm_up)
    );

    // Nothing is sent while the core is in reset, nor for eight cycles after it, by which time
    // the tributaries see the core out of reset and capture what is sent.
    reg [2:0] running_count;
    wire      core_running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_count <= 3'd0;
        end else if (!core_running) begin
            running_count <= running_count + 3'd1;
        end
    end

    assign core_running = (running_count == 3'd7);

    // Toggles from tdm_ref
    // They run through a core reset, so that in_flight and word_wanted are right at its end.
    wire [15:0] freq_ack_sync;
    wire [15:0] mb_req_sync;

    ces_sync #(
        .WIDTH (16)
    ) u_freq_ack_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (freq_ack),
        .q     (freq_ack_sync)
    );

    ces_sync #(
        .WIDTH (16)
    ) u_mailbox_req_sync (
        .clk   (clk),
        .rst_n (1'b1),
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
            reg         stop_due;
            reg         enable_taken;

            wire        enable_next;
            wire [33:0] current;
            wire [33:0] sent;
            wire        in_flight;
            wire        send;
            wire        tributary_ready;
            wire        freq_gated_clk;

            // A restart lowers the enable for a few cycles only, which can
            // fall entirely inside a transfer. The disable is then kept until
            // it has been sent, so the tributary always restarts.
            assign enable_next = cfg_enable[c] & ~stop_due;
            assign current = {freq_word[32*c +: 32], cfg_type[c], enable_next};
            assign sent = {freq_value, type_value, enable_value};
            assign in_flight = request ^ freq_ack_sync[c];
            assign send = ~in_flight & (resend | (current != sent)) & tdm_up & core_running;

            // The request toggles behind the same gate as the word it carries, and the gate
            // also clears it while the tributary is in reset.
            ces_icg u_freq_gate (
                .clk         (clk),
                .enable      (send | ~tdm_up),
                .test_enable (scan_en),
                .gated_clk   (freq_gated_clk)
            );

            always @(posedge freq_gated_clk) begin
                freq_value <= freq_word[32*c +: 32];
                type_value <= cfg_type[c];
                enable_value <= enable_next;
                request <= ~request & tdm_up;
            end

            // resend comes out of either reset set, so both domains leaving reset
            // always starts with a full copy.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    resend <= 1'b1;
                end else if (!tdm_up) begin
                    resend <= 1'b1;
                end else if (send) begin
                    resend <= 1'b0;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stop_due <= 1'b0;
                end else if (!tdm_up) begin
                    stop_due <= 1'b0;
                end else begin
                    stop_due <= (stop_due | (enable_value & ~cfg_enable[c])) & ~send;
                end
            end

            // Enable that the tributary has acknowledged
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    enable_taken <= 1'b0;
                end else if (!tdm_up) begin
                    enable_taken <= 1'b0;
                end else if (~in_flight & ~resend) begin
                    enable_taken <= enable_value;
                end
            end

            // A word request is served only while the tributary holds an
            // enable that it has acknowledged and no disable is due. A request
            // raised before a disable is then answered by the restarted circuit
            // only once the tributary runs again, so no word of that circuit
            // reaches a disabled tributary, which would drop it.
            assign tributary_ready = enable_next & enable_value & enable_taken & tdm_up;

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
            // A write that finds the tributary not ready is dropped here and
            // its request stays open.
            assign accept = mb_write & (mb_circuit == c) & word_wanted[c];

            // The acknowledge toggles behind the mailbox gate, so a write torn by
            // a core reset moves both or neither.
            ces_icg u_mailbox_gate (
                .clk         (clk),
                .enable      (accept | ~tdm_up),
                .test_enable (scan_en),
                .gated_clk   (mailbox_gated_clk)
            );

            always @(posedge mailbox_gated_clk) begin
                mailbox_data <= mb_data;
                mailbox_frame <= mb_frame_start;
                acknowledge <= ~acknowledge & tdm_up;
            end

            assign word_wanted[c] = (mb_req_sync[c] ^ acknowledge) & tributary_ready;
            assign mb_data_hold[32*c +: 32] = mailbox_data;
            assign mb_frame_hold[c] = mailbox_frame;
            assign mb_ack[c] = acknowledge;

        end
    endgenerate

endmodule
