// GEM ingress. Words from the GTC framer are registered at the pins, the
// port ID of each fragment's first word is matched against the enabled
// circuits, and the sequence number is compared with the circuit's expected
// one over the next two stages. The parser then checks length and framing,
// streams payload words to the jitter buffer as they arrive, and commits the
// fragment at gem_eof or aborts it as soon as a check fails. A sequence gap
// puts words of all ones ahead of the payload, one per cycle, while the
// stages behind the parser hold and gem_ready is low.
module gem_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         ready_enable,

    input  wire         gem_valid,
    output reg          gem_ready,
    input  wire [31:0]  gem_data,
    input  wire [11:0]  gem_port_id,
    input  wire         gem_sof,
    input  wire         gem_eof,
    input  wire         gem_err,

    input  wire [15:0]  cfg_enable,
    input  wire [15:0]  cfg_type,
    input  wire [191:0] cfg_port_id,

    output reg          frag_start,
    output reg  [3:0]   frag_circuit,
    output reg  [9:0]   frag_length,
    output reg  [6:0]   frag_filler,
    output reg          pay_valid,
    output reg  [31:0]  pay_data,
    output reg          frag_commit,
    output reg          frag_abort,
    output wire [31:0]  frag_timestamp,

    output reg  [3:0]   ev_valid,
    output wire [15:0]  ev_circuit,
    output wire [63:0]  ev_amount,
    output reg  [15:0]  unmatched
);

    genvar c;
    integer i;

    // Filler state, driven by the parser
    reg  filling;
    wire filling_next;

    // Pin registers
    reg        in_valid;
    reg        in_ready;
    reg [31:0] in_data;
    reg [11:0] in_port_id;
    reg        in_sof;
    reg        in_eof;
    reg        in_err;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gem_ready <= 1'b0;
            in_valid  <= 1'b0;
            in_ready  <= 1'b0;
        end else begin
            gem_ready <= ready_enable & ~filling_next;
            in_valid  <= gem_valid;
            in_ready  <= gem_ready;
        end
    end

    always @(posedge clk) begin
        in_data    <= gem_data;
        in_port_id <= gem_port_id;
        in_sof     <= gem_sof;
        in_eof     <= gem_eof;
        in_err     <= gem_err;
    end

    // Skid register
    // gem_ready is low in exactly the cycles in which the parser writes
    // filler and the stages behind it hold. The word taken in the cycle
    // before the first of them waits here and enters the match stage when
    // the stages move again.
    wire       in_word;
    reg        skid_valid;
    reg [31:0] skid_data;
    reg [11:0] skid_port_id;
    reg        skid_sof;
    reg        skid_eof;
    reg        skid_err;
    wire       skid_clk;

    assign in_word = in_valid & in_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= filling & (skid_valid | in_word);
        end
    end

    ces_icg u_skid_icg (
        .clk         (clk),
        .enable      (filling & in_word),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data    <= in_data;
        skid_port_id <= in_port_id;
        skid_sof     <= in_sof;
        skid_eof     <= in_eof;
        skid_err     <= in_err;
    end

    always @(posedge clk) begin
        assert ((!filling && skid_valid && in_word) !== 1'b1)
            else $error("gem_ingress: skid register and pin register both full");
    end

    // Word entering the match stage
    wire        source_valid;
    wire [31:0] source_data;
    wire [11:0] source_port_id;
    wire        source_sof;
    wire        source_eof;
    wire        source_err;

    assign source_valid   = skid_valid | in_word;
    assign source_data    = skid_valid ? skid_data : in_data;
    assign source_port_id = skid_valid ? skid_port_id : in_port_id;
    assign source_sof     = skid_valid ? skid_sof : in_sof;
    assign source_eof     = skid_valid ? skid_eof : in_eof;
    assign source_err     = skid_valid ? skid_err : in_err;

    // Port-ID match, lowest circuit wins
    wire [15:0] id_match;
    reg  [3:0]  lowest_match;

    generate
        for (c = 0; c < 16; c = c + 1) begin : g_match
            assign id_match[c] = cfg_enable[c] & (cfg_port_id[12*c +: 12] == source_port_id);
        end
    endgenerate

    always @(*) begin
        lowest_match = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (id_match[i]) begin
                lowest_match = i[3:0];
            end
        end
    end

    // Length checks for both frame sizes
    wire [9:0] in_length;
    wire       length_in_range;
    wire [3:0] digit_sum;
    wire       multiple_of_three;
    wire       length_e1_ok;
    wire       length_t1_ok;

    assign in_length         = source_data[9:0];
    assign length_in_range   = (in_length != 10'd0) && (in_length <= 10'd120);
    assign digit_sum         = {2'b00, in_length[1:0]} + {2'b00, in_length[3:2]} + {2'b00, in_length[5:4]} + {3'b000, in_length[6]};
    assign multiple_of_three = (digit_sum == 4'd0) || (digit_sum == 4'd3) || (digit_sum == 4'd6) || (digit_sum == 4'd9);
    assign length_e1_ok      = length_in_range && (in_length[2:0] == 3'd0);
    assign length_t1_ok      = length_in_range && !in_length[0] && multiple_of_three;

    // Match stage registers, held while filler is written
    reg        match_valid;
    reg [31:0] match_data;
    reg        match_sof;
    reg        match_eof;
    reg        match_err;
    reg        match_found;
    reg [3:0]  match_circuit;
    reg        match_length_e1_ok;
    reg        match_length_t1_ok;

    wire stage_clk;

    ces_icg u_stage_icg (
        .clk         (clk),
        .enable      (~filling),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_valid <= 1'b0;
        end else if (!filling) begin
            match_valid <= source_valid;
        end
    end

    always @(posedge stage_clk) begin
        match_data         <= source_data;
        match_sof          <= source_sof;
        match_eof          <= source_eof;
        match_err          <= source_err;
        match_found        <= |id_match;
        match_circuit      <= lowest_match;
        match_length_e1_ok <= length_e1_ok;
        match_length_t1_ok <= length_t1_ok;
    end

    // Parser state
    reg         active;
    reg         in_payload;
    reg  [6:0]  remaining;
    reg  [15:0] next_sequence;
    reg  [15:0] current_gap;
    reg         current_fault;
    reg  [31:0] timestamp;
    reg  [15:0] have_expected;
    wire [255:0] expected_all;

    // Check stage: sequence difference in two bytes
    // The expected number is looked up here, one cycle before the parser
    // uses it. A commit in the parser in that cycle makes the lookup stale
    // for its own circuit, so the difference to that commit's next number is
    // formed as well, and the choice between the two is registered with it.
    wire [15:0] lookup_sequence;
    wire [15:0] arriving_sequence;
    wire [8:0]  lookup_low;
    wire [7:0]  lookup_high;
    wire [8:0]  forward_low;
    wire [7:0]  forward_high;

    assign lookup_sequence   = expected_all[16*match_circuit +: 16];
    assign arriving_sequence = match_data[31:16];
    assign lookup_low        = {1'b0, arriving_sequence[7:0]} - {1'b0, lookup_sequence[7:0]};
    assign lookup_high       = arriving_sequence[15:8] - lookup_sequence[15:8];
    assign forward_low       = {1'b0, arriving_sequence[7:0]} - {1'b0, next_sequence[7:0]};
    assign forward_high      = arriving_sequence[15:8] - next_sequence[15:8];

    reg        check_valid;
    reg [31:0] check_data;
    reg        check_sof;
    reg        check_eof;
    reg        check_err;
    reg        check_found;
    reg [3:0]  check_circuit;
    reg        check_type;
    reg        check_length_ok;
    reg        check_have;
    reg [8:0]  check_low;
    reg [7:0]  check_high;
    reg [8:0]  check_forward_low;
    reg [7:0]  check_forward_high;
    reg        check_forward;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else if (!filling) begin
            check_valid <= match_valid;
        end
    end

    always @(posedge stage_clk) begin
        check_data         <= match_data;
        check_sof          <= match_sof;
        check_eof          <= match_eof;
        check_err          <= match_err;
        check_found        <= match_found;
        check_circuit      <= match_circuit;
        check_type         <= cfg_type[match_circuit];
        check_length_ok    <= cfg_type[match_circuit] ? match_length_t1_ok : match_length_e1_ok;
        check_have         <= have_expected[match_circuit];
        check_low          <= lookup_low;
        check_high         <= lookup_high;
        check_forward_low  <= forward_low;
        check_forward_high <= forward_high;
    end

    // Sequence check
    // The parser takes no word while it writes filler.
    wire        parse_valid;
    wire        expected_valid;
    wire [8:0]  gap_low;
    wire [7:0]  gap_high;
    wire [15:0] sequence_gap;
    wire        sequence_ok;
    wire        start_word;
    wire        start_ok;
    wire        start_bad;
    wire        unmatched_word;

    assign parse_valid    = check_valid & ~filling;
    assign expected_valid = check_forward | check_have;
    assign gap_low        = check_forward ? check_forward_low : check_low;
    assign gap_high       = check_forward ? check_forward_high : check_high;
    assign sequence_gap   = {gap_high - {7'd0, gap_low[8]}, gap_low[7:0]};
    assign sequence_ok    = !expected_valid || !sequence_gap[15];
    assign start_word     = parse_valid & check_sof;
    assign start_ok       = start_word & check_found & check_length_ok & sequence_ok & ~check_err & ~check_eof;
    assign start_bad      = start_word & check_found & ~(check_length_ok & sequence_ok & ~check_err & ~check_eof);
    assign unmatched_word = start_word & ~check_found;

    // End of the active fragment
    wire config_lost;
    wire timestamp_word;
    wire payload_word;
    wire last_word;
    wire end_now;
    wire commit;
    wire abort;

    assign config_lost    = active & ~cfg_enable[frag_circuit];
    assign timestamp_word = active & ~in_payload & parse_valid & ~check_sof;
    assign payload_word   = active & in_payload & parse_valid & ~check_sof;
    assign last_word      = (remaining == 7'd1);
    assign end_now        = config_lost | (active & start_word) | ((timestamp_word | payload_word) & (check_err | check_eof)) | (payload_word & last_word);
    assign commit         = payload_word & last_word & check_eof & ~check_err & ~config_lost;
    assign abort          = end_now & ~commit;

    // A commit never meets a held stage, so the word in the match stage
    // enters the check stage together with this choice.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_forward <= 1'b0;
        end else begin
            check_forward <= commit & (frag_circuit == match_circuit);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            in_payload <= 1'b0;
            remaining  <= 7'd0;
        end else begin
            if (start_ok) begin
                active     <= 1'b1;
                in_payload <= 1'b0;
                remaining  <= check_data[6:0];
            end else begin
                if (end_now) begin
                    active <= 1'b0;
                end
                if (timestamp_word) begin
                    in_payload <= 1'b1;
                end
                if (payload_word) begin
                    remaining <= remaining - 7'd1;
                end
            end
        end
    end

    // Filler length
    // The gap times the length is limited to the whole frames that fit in
    // 128 words with the payload: 128 - length for E1, 126 - length for T1.
    // The product is exact when it fits, and any gap of 32 or more exceeds
    // the limit. The limit is formed modulo 128, where 128 reads as 0.
    wire [6:0]  start_length;
    wire [6:0]  filler_limit;
    wire [4:0]  gap_small;
    wire        gap_large;
    wire [11:0] filler_product;
    wire        filler_fits;
    wire [6:0]  filler_words;

    assign start_length   = check_data[6:0];
    assign filler_limit   = (check_type ? 7'd126 : 7'd0) - start_length;
    assign gap_small      = gap_low[4:0];
    assign gap_large      = (gap_low[7:5] != 3'd0) | (gap_high != {7'd0, gap_low[8]});
    assign filler_product = ({12{gap_small[0]}} & {5'd0, start_length})
                          + ({12{gap_small[1]}} & {4'd0, start_length, 1'd0})
                          + ({12{gap_small[2]}} & {3'd0, start_length, 2'd0})
                          + ({12{gap_small[3]}} & {2'd0, start_length, 3'd0})
                          + ({12{gap_small[4]}} & {1'd0, start_length, 4'd0});
    assign filler_fits    = ~gap_large & (filler_product[11:7] == 5'd0) & (filler_product[6:0] <= filler_limit);
    assign filler_words   = ~expected_valid ? 7'd0 : filler_fits ? filler_product[6:0] : filler_limit;

    // Fragment fields, loaded by an accepted control word
    wire start_clk;

    ces_icg u_start_icg (
        .clk         (clk),
        .enable      (start_ok),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            frag_circuit <= 4'd0;
            frag_length  <= 10'd0;
            frag_filler  <= 7'd0;
        end else begin
            frag_circuit <= check_circuit;
            frag_length  <= check_data[9:0];
            frag_filler  <= filler_words;
        end
    end

    always @(posedge start_clk) begin
        next_sequence <= check_data[31:16] + 16'd1;
        current_gap   <= expected_valid ? sequence_gap : 16'd0;
        current_fault <= check_data[15];
    end

    // Source timestamp
    wire timestamp_clk;

    ces_icg u_timestamp_icg (
        .clk         (clk),
        .enable      (timestamp_word),
        .test_enable (scan_en),
        .gated_clk   (timestamp_clk)
    );

    always @(posedge timestamp_clk) begin
        timestamp <= check_data;
    end

    assign frag_timestamp = timestamp;

    // Filler words
    // They start two cycles after the control word, when the jitter buffer
    // has its write pointer, and follow the timestamp word. A fragment that
    // ends before the first of them gets none.
    reg  [6:0] filler_left;
    wire       filler_start;
    wire       filler_last;

    assign filler_start = frag_start & (frag_filler != 7'd0);
    assign filler_last  = (filler_left == 7'd1);
    assign filling_next = (filler_start | (filling & ~filler_last)) & ~end_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filling     <= 1'b0;
            filler_left <= 7'd0;
        end else begin
            filling <= filling_next;
            if (frag_start) begin
                filler_left <= frag_filler;
            end else if (filling) begin
                filler_left <= filler_left - 7'd1;
            end
        end
    end

    // Payload word, all ones for filler or a far-end fault
    wire payload_clk;

    ces_icg u_payload_icg (
        .clk         (clk),
        .enable      (payload_word | filling),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
    );

    always @(posedge payload_clk) begin
        pay_data <= (filling | current_fault) ? 32'hFFFF_FFFF : check_data;
    end

    // Expected sequence number per circuit
    wire [15:0] sequence_write;

    generate
        for (c = 0; c < 16; c = c + 1) begin : g_sequence
            localparam [3:0] INDEX = c;

            wire       sequence_clk;
            reg [15:0] expected_sequence;

            assign sequence_write[c] = commit & (frag_circuit == INDEX);

            ces_icg u_icg (
                .clk         (clk),
                .enable      (sequence_write[c]),
                .test_enable (scan_en),
                .gated_clk   (sequence_clk)
            );

            always @(posedge sequence_clk) begin
                expected_sequence <= next_sequence;
            end

            assign expected_all[16*c +: 16] = expected_sequence;
        end
    endgenerate

    // The first fragment after enable is taken whatever its number
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_expected <= 16'd0;
        end else begin
            have_expected <= cfg_enable & (have_expected | sequence_write);
        end
    end

    // Outputs to the jitter buffer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frag_start  <= 1'b0;
            pay_valid   <= 1'b0;
            frag_commit <= 1'b0;
            frag_abort  <= 1'b0;
        end else begin
            frag_start  <= start_ok;
            pay_valid   <= payload_word | filling;
            frag_commit <= commit;
            frag_abort  <= abort;
        end
    end

    // Counter events
    // A rejected control word is counted one cycle late. The fragment that it
    // ends has then been counted already, and no fragment is active in that
    // cycle, so two drops never meet on the single event port.
    reg       bad_start;
    reg [3:0] bad_start_circuit;
    reg [3:0] drop_circuit;
    wire      lost_fragments;

    assign lost_fragments = (current_gap != 16'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bad_start         <= 1'b0;
            bad_start_circuit <= 4'd0;
            drop_circuit      <= 4'd0;
            ev_valid          <= 4'd0;
        end else begin
            bad_start         <= start_bad;
            bad_start_circuit <= check_circuit;
            drop_circuit      <= abort ? frag_circuit : bad_start_circuit;
            ev_valid[0]       <= commit;
            ev_valid[1]       <= commit;
            ev_valid[2]       <= commit & lost_fragments;
            ev_valid[3]       <= abort | bad_start;
        end
    end

    assign ev_circuit = {drop_circuit, frag_circuit, frag_circuit, frag_circuit};
    assign ev_amount  = {16'd1, current_gap, 6'd0, frag_length, 16'd1};

    // Unmatched fragments, saturating
    wire unmatched_clk;

    ces_icg u_unmatched_icg (
        .clk         (clk),
        .enable      (unmatched_word & ~&unmatched),
        .test_enable (scan_en),
        .gated_clk   (unmatched_clk)
    );

    always @(posedge unmatched_clk or negedge rst_n) begin
        if (!rst_n) begin
            unmatched <= 16'd0;
        end else begin
            unmatched <= unmatched + 16'd1;
        end
    end

endmodule
