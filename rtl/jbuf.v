// Jitter buffer. Every circuit owns 128 words of one of the four macros and
// keeps a read pointer, a fill level and its word position in the frame. The
// write pointer of the single fragment in flight is kept apart and turns into
// fill at commit, so an aborted fragment leaves nothing behind. The filler of
// a sequence gap is written ahead of the payload and counts as part of the
// fragment. Tributary requests are served round robin, at most one every
// second cycle, from the buffer while a circuit plays and as all ones while
// it refills.
module jbuf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [15:0]  cfg_enable,
    input  wire [15:0]  cfg_type,

    input  wire         frag_start,
    input  wire [3:0]   frag_circuit,
    input  wire [9:0]   frag_length,
    input  wire [6:0]   frag_filler,
    input  wire         pay_valid,
    input  wire [31:0]  pay_data,
    input  wire         frag_commit,
    input  wire [31:0]  frag_timestamp,

    output reg  [3:0]   jb_wr_en,
    output reg  [8:0]   jb_wr_addr,
    output reg  [31:0]  jb_wr_data,
    output reg  [3:0]   jb_rd_en,
    output reg  [8:0]   jb_rd_addr,
    input  wire [127:0] jb_rd_data,

    output reg          arr_valid,
    output reg  [3:0]   arr_circuit,
    output reg  [7:0]   arr_fill,
    output reg  [6:0]   arr_addr,
    output wire [31:0]  arr_timestamp,
    output reg          play_valid,
    output reg  [3:0]   play_circuit,
    output reg  [6:0]   play_addr,
    output wire [1:0]   flush_valid,
    output wire [7:0]   flush_circuit,

    input  wire [15:0]  word_wanted,
    output wire         mb_write,
    output reg  [3:0]   mb_circuit,
    output reg          mb_frame_start,
    output reg  [31:0]  mb_data,

    output wire [1:0]   ev_valid,
    output wire [7:0]   ev_circuit,
    output wire [31:0]  ev_amount,
    output wire [1:0]   core_event,
    output wire [15:0]  ais,
    output wire [127:0] fill
);

    genvar c;
    integer i;

    // Per-circuit state, flattened for lookup
    wire [111:0] read_pointer_all;
    wire [127:0] level_all;
    wire [47:0]  position_all;
    wire [15:0]  playing_all;
    wire [15:0]  readable_all;
    wire [15:0]  dry_all;

    // Enable and frame type as last seen
    reg  [15:0] enabled;
    reg  [15:0] frame_type;
    wire [15:0] reinit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled    <= 16'd0;
            frame_type <= 16'd0;
        end else begin
            enabled    <= cfg_enable;
            frame_type <= cfg_type;
        end
    end

    // Enable, disable and a type change all restart the circuit empty
    assign reinit = (cfg_enable ^ enabled) | (cfg_enable & (cfg_type ^ frame_type));

    // Fragment in flight
    // The slip bases depend only on the filler, the length and the frame
    // type, so they are formed while frag_start is registered. Filler and
    // payload together are at most 128 words.
    reg         check_valid;
    reg  [3:0]  fragment_circuit;
    reg  [15:0] fragment_select;
    reg  [7:0]  fragment_total;
    reg  [6:0]  fragment_filler;
    reg  [7:0]  room;
    reg  [7:0]  fill_whole;
    reg         whole_empties;
    wire        start_t1;
    wire [7:0]  start_centre;
    wire [7:0]  start_total;
    wire [7:0]  start_room;
    wire [8:0]  start_base;
    wire        start_base_positive;
    wire        fragment_clk;

    assign start_t1            = frame_type[frag_circuit];
    assign start_centre        = start_t1 ? 8'd60 : 8'd64;
    assign start_total         = {1'b0, frag_length[6:0]} + {1'b0, frag_filler};
    assign start_room          = (frag_length[9:7] != 3'd0) ? 8'd0 : 8'd128 - start_total;
    assign start_base          = {1'b0, start_centre} - {1'b0, start_total};
    assign start_base_positive = ~start_base[8] & (start_base[7:0] != 8'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= frag_start;
        end
    end

    ces_icg u_fragment_icg (
        .clk         (clk),
        .enable      (frag_start),
        .test_enable (scan_en),
        .gated_clk   (fragment_clk)
    );

    always @(posedge fragment_clk or negedge rst_n) begin
        if (!rst_n) begin
            fragment_circuit <= 4'd0;
            fragment_select  <= 16'd0;
            fragment_total   <= 8'd0;
            fragment_filler  <= 7'd0;
        end else begin
            fragment_circuit <= frag_circuit;
            for (i = 0; i < 16; i = i + 1) begin
                fragment_select[i] <= (frag_circuit == i[3:0]);
            end
            fragment_total  <= start_total;
            fragment_filler <= frag_filler;
        end
    end

    // Lookups of the fragment's circuit, one-hot
    reg  [7:0] fragment_level;
    reg  [6:0] fragment_read_pointer;
    reg  [2:0] fragment_position;
    wire       fragment_playing;

    always @(*) begin
        fragment_level        = 8'd0;
        fragment_read_pointer = 7'd0;
        fragment_position     = 3'd0;
        for (i = 0; i < 16; i = i + 1) begin
            fragment_level        = fragment_level | ({8{fragment_select[i]}} & level_all[8*i +: 8]);
            fragment_read_pointer = fragment_read_pointer | ({7{fragment_select[i]}} & read_pointer_all[7*i +: 7]);
            fragment_position     = fragment_position | ({3{fragment_select[i]}} & position_all[3*i +: 3]);
        end
    end

    assign fragment_playing = |(fragment_select & playing_all);

    // Fill after a slip from a frame start
    // The base (centre less filler and payload) is a whole number of frames.
    // A base of zero or less means that the slip would reach the write
    // pointer.
    always @(posedge fragment_clk) begin
        room          <= start_room;
        fill_whole    <= start_base_positive ? start_base[7:0] : 8'd0;
        whole_empties <= ~start_base_positive;
    end

    // Overrun check, one cycle after frag_start
    // Fill after a slip: the words up to the next frame start, plus whole
    // frames up to the centre less this fragment. A slip checked in the
    // previous cycle is not yet in the circuit's registers, so its fill is
    // forwarded when two fragments start back to back; the write pointer is
    // the same before and after a slip.
    // When filler and payload reach the centre, the slip would pass the
    // write pointer, from a frame start or from mid-frame alike. The buffer
    // is emptied instead and playout stops, so the circuit plays all ones
    // until it has refilled and data resume on a frame start. The rest of a
    // frame being played always fits beside the new words otherwise, since
    // they then leave more than 64 words of room.
    reg         slip_valid;
    reg  [3:0]  slip_circuit;
    reg  [7:0]  slip_level;
    reg         slip_empty;
    reg  [6:0]  start_pointer;
    reg  [6:0]  write_pointer;
    wire        forward;
    wire [7:0]  check_level;
    wire [6:0]  check_write_pointer;
    wire        overrun;
    wire        mid_frame;
    wire [7:0]  slip_level_next;

    assign forward             = slip_valid & (slip_circuit == fragment_circuit);
    assign check_level         = forward ? slip_level : fragment_level;
    assign check_write_pointer = forward ? start_pointer : fragment_read_pointer + check_level[6:0];
    assign overrun             = (check_level > room);
    assign mid_frame           = fragment_playing & (fragment_position != 3'd0);
    assign slip_level_next     = (whole_empties | ~mid_frame) ? fill_whole : fill_whole - {5'd0, fragment_position};

    wire slip_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slip_valid <= 1'b0;
        end else begin
            slip_valid <= check_valid & overrun & ~reinit[fragment_circuit];
        end
    end

    ces_icg u_slip_icg (
        .clk         (clk),
        .enable      (check_valid),
        .test_enable (scan_en),
        .gated_clk   (slip_clk)
    );

    reg       arrival_overrun;
    reg [7:0] arrival_level;

    always @(posedge slip_clk or negedge rst_n) begin
        if (!rst_n) begin
            slip_circuit    <= 4'd0;
            slip_level      <= 8'd0;
            slip_empty      <= 1'b0;
            arrival_overrun <= 1'b0;
            arrival_level   <= 8'd0;
            start_pointer   <= 7'd0;
        end else begin
            slip_circuit    <= fragment_circuit;
            slip_level      <= slip_level_next;
            slip_empty      <= whole_empties;
            arrival_overrun <= overrun;
            arrival_level   <= check_level;
            start_pointer   <= check_write_pointer;
        end
    end

    // Read pointer after the slip
    wire [6:0] slip_read_pointer;

    assign slip_read_pointer = start_pointer - slip_level[6:0];

    // Payload writes
    wire write_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 7'd0;
            jb_wr_en      <= 4'd0;
        end else begin
            if (check_valid) begin
                write_pointer <= check_write_pointer;
            end else if (pay_valid) begin
                write_pointer <= write_pointer + 7'd1;
            end
            for (i = 0; i < 4; i = i + 1) begin
                jb_wr_en[i] <= pay_valid & (fragment_circuit[3:2] == i[1:0]);
            end
        end
    end

    ces_icg u_write_icg (
        .clk         (clk),
        .enable      (pay_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        jb_wr_addr <= {fragment_circuit[1:0], write_pointer};
        jb_wr_data <= pay_data;
    end

    // Commit
    // A commit that meets a serve of its own circuit is applied one cycle
    // later, when no serve can follow, so the fill never takes two changes
    // at once. The sum of fill and length is registered every cycle; a read
    // of the circuit in that cycle is taken off at commit.
    reg         serve_valid;
    reg  [3:0]  serve_circuit;
    reg  [15:0] serve_select;
    reg         commit_deferred;
    reg  [7:0]  fill_after_commit;
    reg         read_since_sum;
    wire        commit_now;
    wire        commit_apply;
    wire [7:0]  commit_level;
    wire        read;

    assign commit_now   = frag_commit & ~|(serve_select & fragment_select);
    assign commit_apply = commit_now | commit_deferred;
    assign commit_level = read_since_sum ? fill_after_commit - 8'd1 : fill_after_commit;

    always @(posedge clk) begin
        fill_after_commit <= fragment_level + fragment_total;
        read_since_sum    <= read & |(serve_select & fragment_select);
    end

    // Arrival report: the fill with the filler, and the first payload word
    wire arrival_clk;

    ces_icg u_arrival_icg (
        .clk         (clk),
        .enable      (frag_commit),
        .test_enable (scan_en),
        .gated_clk   (arrival_clk)
    );

    always @(posedge arrival_clk or negedge rst_n) begin
        if (!rst_n) begin
            arr_fill <= 8'd0;
            arr_addr <= 7'd0;
        end else begin
            arr_fill <= (arrival_overrun ? slip_level : arrival_level) + {1'b0, fragment_filler};
            arr_addr <= start_pointer + fragment_filler;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_deferred <= 1'b0;
            arr_valid       <= 1'b0;
            arr_circuit     <= 4'd0;
        end else begin
            commit_deferred <= frag_commit & ~commit_now;
            arr_valid       <= frag_commit & ~reinit[fragment_circuit];
            arr_circuit     <= fragment_circuit;
        end
    end

    assign arr_timestamp = frag_timestamp;

    // Request arbiter
    // The circuit of a fragment that is being checked for overrun is not
    // picked, so the check and the serve stage never touch one circuit in one
    // cycle. In the cycle of frag_start nothing is picked, which keeps the
    // decode of frag_circuit off this path; one serve slot per fragment is
    // far more than the tributaries need. Round robin: the lowest eligible
    // circuit above the last pick, else the lowest eligible one.
    reg  [15:0] pending;
    reg  [15:0] above_last;
    wire [15:0] eligible;
    wire [15:0] upper;
    wire [15:0] candidates;
    wire [3:0]  group_any;
    wire [1:0]  pick_group;
    wire [2:0]  pick_nibble;
    wire [3:0]  pick;
    wire        pick_valid;

    assign eligible   = word_wanted & ~pending & enabled & cfg_enable & ~({16{check_valid}} & fragment_select);
    assign upper      = eligible & above_last;
    assign candidates = (upper != 16'd0) ? upper : eligible;

    // Lowest candidate, in two levels of four
    assign group_any   = {|candidates[15:12], |candidates[11:8], |candidates[7:4], |candidates[3:0]};
    assign pick_group  = group_any[0] ? 2'd0 : group_any[1] ? 2'd1 : group_any[2] ? 2'd2 : 2'd3;
    assign pick_nibble = candidates[4*pick_group +: 3];
    assign pick        = {pick_group, pick_nibble[0] ? 2'd0 : pick_nibble[1] ? 2'd1 : pick_nibble[2] ? 2'd2 : 2'd3};
    assign pick_valid  = (|group_any) & ~serve_valid & ~frag_start;

    always @(posedge clk) begin
        assert ((check_valid && |(serve_select & fragment_select)) !== 1'b1)
            else $error("jbuf: overrun check and serve on one circuit");
    end

    // A request stays pending until the tributary link drops word_wanted
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending      <= 16'd0;
            serve_valid  <= 1'b0;
            serve_select <= 16'd0;
        end else begin
            for (i = 0; i < 16; i = i + 1) begin
                pending[i]      <= (pending[i] & word_wanted[i]) | (pick_valid & (pick == i[3:0]));
                serve_select[i] <= pick_valid & (pick == i[3:0]);
            end
            serve_valid <= pick_valid;
        end
    end

    // Last pick
    wire pick_clk;

    ces_icg u_pick_icg (
        .clk         (clk),
        .enable      (pick_valid),
        .test_enable (scan_en),
        .gated_clk   (pick_clk)
    );

    always @(posedge pick_clk or negedge rst_n) begin
        if (!rst_n) begin
            above_last    <= 16'd0;
            serve_circuit <= 4'd0;
        end else begin
            for (i = 0; i < 16; i = i + 1) begin
                above_last[i] <= (i[3:0] > pick);
            end
            serve_circuit <= pick;
        end
    end

    // Serve: play a word, start playing, or send all ones
    reg  [7:0] serve_level_now;
    reg  [6:0] serve_read_pointer_now;
    reg  [2:0] serve_position_now;
    wire       serve_t1;
    wire       underrun;
    wire [7:0] serve_level_less;
    wire [6:0] serve_read_pointer_more;
    wire [7:0] serve_level;
    wire [6:0] serve_read_pointer;
    wire [2:0] serve_position;

    // One-hot selects keep the lookup shallow. Whether a serve reads the
    // buffer is decided per circuit ahead of the select.
    always @(*) begin
        serve_level_now        = 8'd0;
        serve_read_pointer_now = 7'd0;
        serve_position_now     = 3'd0;
        for (i = 0; i < 16; i = i + 1) begin
            serve_level_now        = serve_level_now | ({8{serve_select[i]}} & level_all[8*i +: 8]);
            serve_read_pointer_now = serve_read_pointer_now | ({7{serve_select[i]}} & read_pointer_all[7*i +: 7]);
            serve_position_now     = serve_position_now | ({3{serve_select[i]}} & position_all[3*i +: 3]);
        end
    end

    assign serve_t1                = |(serve_select & frame_type);
    assign read                    = serve_valid & |(serve_select & readable_all);
    assign underrun                = serve_valid & |(serve_select & dry_all);
    assign serve_level_less        = serve_level_now - 8'd1;
    assign serve_read_pointer_more = serve_read_pointer_now + 7'd1;
    assign serve_level             = read ? serve_level_less : serve_level_now;
    assign serve_read_pointer      = read ? serve_read_pointer_more : serve_read_pointer_now;
    assign serve_position          = (serve_position_now == (serve_t1 ? 3'd5 : 3'd7)) ? 3'd0 : serve_position_now + 3'd1;

    // Per-circuit registers
    wire [15:0] serve_hit;
    wire [15:0] slip_hit;
    wire [15:0] commit_hit;

    generate
        for (c = 0; c < 16; c = c + 1) begin : g_circuit
            localparam [3:0] INDEX = c;

            wire      circuit_clk;
            reg [6:0] read_pointer;
            reg [7:0] level;
            reg [2:0] position;
            reg       playing;

            assign serve_hit[c]  = serve_select[c];
            assign slip_hit[c]   = slip_valid & (slip_circuit == INDEX);
            assign commit_hit[c] = commit_apply & fragment_select[c];

            ces_icg u_icg (
                .clk         (clk),
                .enable      (reinit[c] | serve_hit[c] | slip_hit[c] | commit_hit[c]),
                .test_enable (scan_en),
                .gated_clk   (circuit_clk)
            );

            always @(posedge circuit_clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_pointer <= 7'd0;
                    level        <= 8'd0;
                    position     <= 3'd0;
                    playing      <= 1'b0;
                end else if (reinit[c]) begin
                    read_pointer <= 7'd0;
                    level        <= 8'd0;
                    position     <= 3'd0;
                    playing      <= 1'b0;
                end else begin
                    if (slip_hit[c]) begin
                        read_pointer <= slip_read_pointer;
                        level        <= slip_level;
                        if (slip_empty) begin
                            playing <= 1'b0;
                        end
                    end else begin
                        if (commit_hit[c]) begin
                            level <= commit_level;
                        end
                        if (serve_hit[c]) begin
                            level        <= serve_level;
                            read_pointer <= serve_read_pointer;
                        end
                    end
                    if (serve_hit[c]) begin
                        position <= serve_position;
                        playing  <= read;
                    end
                end
            end

            assign read_pointer_all[7*c +: 7] = read_pointer;
            assign level_all[8*c +: 8]        = level;
            assign position_all[3*c +: 3]     = position;
            assign playing_all[c]             = playing;

            // Read while playing and not empty, or start at a frame start once filled to the centre
            assign readable_all[c] = playing ? (level != 8'd0) : ((position == 3'd0) & (level >= (frame_type[c] ? 8'd60 : 8'd64)));
            assign dry_all[c]      = playing & (level == 8'd0);
        end
    endgenerate

    // Macro read and play report
    wire read_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            jb_rd_en   <= 4'd0;
            play_valid <= 1'b0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                jb_rd_en[i] <= read & (serve_circuit[3:2] == i[1:0]);
            end
            play_valid <= read;
        end
    end

    ces_icg u_read_icg (
        .clk         (clk),
        .enable      (read),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            jb_rd_addr   <= 9'd0;
            play_circuit <= 4'd0;
            play_addr    <= 7'd0;
        end else begin
            jb_rd_addr   <= {serve_circuit[1:0], serve_read_pointer_now};
            play_circuit <= serve_circuit;
            play_addr    <= serve_read_pointer_now;
        end
    end

    // Overrun and underrun events
    reg       overrun_event;
    reg       underrun_event;
    reg [3:0] overrun_circuit;
    reg [3:0] underrun_circuit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_event    <= 1'b0;
            overrun_circuit  <= 4'd0;
            underrun_event   <= 1'b0;
            underrun_circuit <= 4'd0;
        end else begin
            overrun_event    <= slip_valid & ~reinit[slip_circuit];
            overrun_circuit  <= slip_circuit;
            underrun_event   <= underrun;
            underrun_circuit <= serve_circuit;
        end
    end

    assign ev_valid      = {underrun_event, overrun_event};
    assign ev_circuit    = {underrun_circuit, overrun_circuit};
    assign ev_amount     = {16'd1, 16'd1};
    assign flush_valid   = ev_valid;
    assign flush_circuit = ev_circuit;
    assign core_event    = {overrun_event, underrun_event};

    // Mailbox write, four cycles after the pick
    // The served word's fields stay put for the two cycles that the read
    // takes, because a new serve comes at most every second cycle.
    reg       data_pending;
    reg       data_ready;
    reg       mailbox_valid;
    reg [3:0] mailbox_circuit;
    reg       mailbox_frame_start;
    reg       mailbox_from_buffer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_pending        <= 1'b0;
            data_ready          <= 1'b0;
            mailbox_valid       <= 1'b0;
            mailbox_circuit     <= 4'd0;
            mailbox_frame_start <= 1'b0;
            mailbox_from_buffer <= 1'b0;
        end else begin
            data_pending  <= serve_valid;
            data_ready    <= data_pending;
            mailbox_valid <= data_ready;
            if (serve_valid) begin
                mailbox_circuit     <= serve_circuit;
                mailbox_frame_start <= (serve_position_now == 3'd0);
                mailbox_from_buffer <= read;
            end
        end
    end

    wire mailbox_clk;

    ces_icg u_mailbox_icg (
        .clk         (clk),
        .enable      (data_ready),
        .test_enable (scan_en),
        .gated_clk   (mailbox_clk)
    );

    // No reset, so that a write torn by a core reset goes to its own circuit
    always @(posedge mailbox_clk) begin
        mb_circuit     <= mailbox_circuit;
        mb_frame_start <= mailbox_frame_start;
        mb_data        <= mailbox_from_buffer ? jb_rd_data[32*mailbox_circuit[3:2] +: 32] : 32'hFFFF_FFFF;
    end

    // The tributary link takes a write only for a ready tributary
    assign mb_write = mailbox_valid;

    // Status
    assign ais  = enabled & ~playing_all;
    assign fill = level_all;

endmodule
