// Core side of the host crossing.
// The configuration word from the hclk domain is captured when the synchronized request toggle
// changes, and the toggle is echoed as the acknowledge. A host read gives the units a strobe and
// an address, captures the selected word and toggles the read acknowledge. Event pulses leave as
// toggles that change at most once every four core cycles, so that hclk samples every level.
module cfg_link (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         h_rst_core_n,
    input  wire         scan_en,

    input  wire [462:0] cfg_bus,
    input  wire         cfg_req,
    output reg          cfg_ack,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  rd_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         rd_req,
    output reg  [31:0]  rd_data,
    output reg          rd_ack,
    output reg  [20:0]  event_toggle,

    input  wire [20:0]  core_event,

    output reg          rd_strobe,
    output wire [11:0]  rd_word_addr,
    output wire [3:0]   cnt_rd_circuit,
    output wire [2:0]   cnt_rd_index,
    input  wire [31:0]  cnt_rd_data,

    input  wire [511:0] freq_word,
    input  wire [15:0]  lock,
    input  wire [15:0]  ais,
    input  wire [127:0] fill,
    input  wire [5:0]   sample_hwm,
    input  wire [15:0]  sat_count,
    input  wire [31:0]  tod_now,
    input  wire [15:0]  unmatched,

    output wire [15:0]  cfg_enable,
    output wire [15:0]  cfg_type,
    output wire [15:0]  cfg_mode,
    output wire [31:0]  cfg_rsel,
    output wire [191:0] cfg_port_id,
    output wire [31:0]  cfg_teqd,
    output wire [29:0]  cfg_tod_sfc,
    output wire [31:0]  cfg_tod_ns,
    output wire         cfg_tod_arm,
    output wire [15:0]  cfg_kp_adapt,
    output wire [15:0]  cfg_ki_adapt,
    output wire [15:0]  cfg_kp_diff,
    output wire [15:0]  cfg_ki_diff,
    output wire [15:0]  cfg_lock_thresh,
    output wire [15:0]  cfg_unlock_thresh
);

    // Handshake reset
    // The handshakes belong to hclk, so only the view of hresetn clears them. A core reset then
    // never toggles an acknowledge, and a request that meets it is still answered.
    // Synchronizers
    wire cfg_req_sync;
    wire rd_req_sync;

    ces_sync #(.WIDTH(1)) u_cfg_req_sync (
        .clk   (clk),
        .rst_n (h_rst_core_n),
        .d     (cfg_req),
        .q     (cfg_req_sync)
    );

    ces_sync #(.WIDTH(1)) u_rd_req_sync (
        .clk   (clk),
        .rst_n (h_rst_core_n),
        .d     (rd_req),
        .q     (rd_req_sync)
    );

    // Configuration capture
    wire          cfg_take = cfg_req_sync ^ cfg_ack;
    wire          cfg_clk;
    reg  [462:0]  cfg_word;

    always @(posedge clk or negedge h_rst_core_n) begin
        if (!h_rst_core_n) begin
            cfg_ack <= 1'b0;
        end else begin
            cfg_ack <= cfg_req_sync;
        end
    end

    ces_icg u_cfg_gate (
        .clk         (clk),
        .enable      (cfg_take),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    // Restart of a reconfigured circuit
    // A transfer that changes any field of a circuit that is enabled before
    // and after holds that circuit's enable low for eight cycles. Every unit
    // then sees a disable and a new enable, and the eight cycles cover the
    // ingress stages between the port-ID match and the parser.
    reg  [15:0] restart_hold;
    reg  [2:0]  hold_count;
    wire [15:0] restart_next;

    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : circuit
            wire [15:0] fields_now;
            wire [15:0] fields_new;

            assign fields_now = {cfg_word[80 + 12*c +: 12], cfg_word[48 + 2*c +: 2], cfg_word[32 + c], cfg_word[16 + c]};
            assign fields_new = {cfg_bus[80 + 12*c +: 12], cfg_bus[48 + 2*c +: 2], cfg_bus[32 + c], cfg_bus[16 + c]};

            assign restart_next[c] = cfg_word[c] & cfg_bus[c] & (fields_now != fields_new);
        end
    endgenerate

    // The restart marks and a capture toggle are taken behind the same clock
    // gate as the word, so a capture qualifier torn by hresetn can never
    // split the word from its restart. A capture of an unchanged word marks
    // no circuit.
    reg  [15:0] restart_mark;
    reg         capture_toggle;
    reg         capture_seen;
    wire        capture_new;
    wire        hold_start;
    wire        hold_end;
    wire [15:0] hold_next;
    wire [15:0] hold_now;

    always @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_word       <= 463'd0;
            restart_mark   <= 16'd0;
            capture_toggle <= 1'b0;
        end else begin
            cfg_word       <= cfg_bus;
            restart_mark   <= restart_next;
            capture_toggle <= ~capture_toggle;
        end
    end

    assign capture_new = capture_toggle ^ capture_seen;
    assign hold_start  = capture_new & |restart_mark;
    assign hold_end    = ~hold_start & (hold_count == 3'd0);
    assign hold_next   = hold_start ? (restart_hold | restart_mark) : hold_end ? 16'd0 : restart_hold;
    assign hold_now    = restart_hold | (restart_mark & {16{capture_new}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_seen <= 1'b0;
            restart_hold <= 16'd0;
            hold_count   <= 3'd0;
        end else begin
            capture_seen <= capture_toggle;
            restart_hold <= hold_next;
            if (hold_start) begin
                hold_count <= 3'd6;
            end else if (hold_count != 3'd0) begin
                hold_count <= hold_count - 3'd1;
            end
        end
    end

    // The units see the captured word's enable without the held circuits
    assign cfg_enable      = cfg_word[15:0] & ~hold_now;
    assign cfg_type        = cfg_word[31:16];
    assign cfg_mode        = cfg_word[47:32];
    assign cfg_rsel        = cfg_word[79:48];
    assign cfg_port_id     = cfg_word[271:80];
    assign cfg_teqd        = cfg_word[303:272];
    assign cfg_tod_sfc     = cfg_word[333:304];
    assign cfg_tod_ns      = cfg_word[365:334];
    assign cfg_tod_arm     = cfg_word[366];
    assign cfg_kp_adapt    = cfg_word[382:367];
    assign cfg_ki_adapt    = cfg_word[398:383];
    assign cfg_kp_diff     = cfg_word[414:399];
    assign cfg_ki_diff     = cfg_word[430:415];
    assign cfg_lock_thresh = cfg_word[446:431];
    assign cfg_unlock_thresh = cfg_word[462:447];

    // Read request
    reg        rd_seen;
    reg        rd_second;
    wire       rd_take = rd_req_sync ^ rd_seen;

    always @(posedge clk or negedge h_rst_core_n) begin
        if (!h_rst_core_n) begin
            rd_seen   <= 1'b0;
            rd_strobe <= 1'b0;
            rd_second <= 1'b0;
            rd_ack    <= 1'b0;
        end else begin
            rd_seen   <= rd_req_sync;
            rd_strobe <= rd_take;
            rd_second <= rd_strobe;
            if (rd_second) begin
                rd_ack <= ~rd_ack;
            end
        end
    end

    // Read address, held from the request
    reg  [9:0] read_word;
    wire       read_word_clk;

    ces_icg u_read_word_gate (
        .clk         (clk),
        .enable      (rd_take),
        .test_enable (scan_en),
        .gated_clk   (read_word_clk)
    );

    always @(posedge read_word_clk) begin
        read_word <= rd_addr[11:2];
    end

    assign rd_word_addr   = {read_word, 2'b00};
    assign cnt_rd_circuit = read_word[6:3];
    assign cnt_rd_index   = read_word[2:0];

    // Status mux
    reg  [31:0] status_word;
    wire [3:0]  read_slot = read_word[3:0];

    always @(*) begin
        case (read_word[9:4])
            6'h08: begin
                status_word = freq_word[32*read_slot +: 32];
            end

            6'h09: begin
                case (read_slot)
                    4'h0:    status_word = {16'd0, lock};
                    4'h1:    status_word = {16'd0, ais};
                    4'h2:    status_word = {26'd0, sample_hwm};
                    4'h3:    status_word = {16'd0, sat_count};
                    4'h4:    status_word = {16'd0, unmatched};
                    4'h5:    status_word = tod_now;
                    default: status_word = 32'd0;
                endcase
            end

            6'h0A: begin
                status_word = {24'd0, fill[8*read_slot +: 8]};
            end

            default: begin
                status_word = 32'd0;
            end
        endcase
    end

    // Read data
    // Status words are taken in the strobe cycle and counters one cycle later from their own
    // read register, so every read returns the value of the strobe cycle.
    wire counter_page = (read_word[9:7] == 3'b010);
    wire rd_data_load = (rd_strobe & ~counter_page) | (rd_second & counter_page);
    wire rd_data_clk;

    ces_icg u_rd_data_gate (
        .clk         (clk),
        .enable      (rd_data_load),
        .test_enable (scan_en),
        .gated_clk   (rd_data_clk)
    );

    always @(posedge rd_data_clk) begin
        if (counter_page) begin
            rd_data <= cnt_rd_data;
        end else begin
            rd_data <= status_word;
        end
    end

    // Event toggles
    reg [1:0]  event_slot;
    reg [20:0] event_pending;

    always @(posedge clk or negedge h_rst_core_n) begin
        if (!h_rst_core_n) begin
            event_slot    <= 2'd0;
            event_pending <= 21'd0;
            event_toggle  <= 21'd0;
        end else begin
            event_slot <= event_slot + 2'd1;
            if (event_slot == 2'd0) begin
                event_toggle  <= event_toggle ^ (event_pending | core_event);
                event_pending <= 21'd0;
            end else begin
                event_pending <= event_pending | core_event;
            end
        end
    end

endmodule
