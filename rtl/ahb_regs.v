// AHB-Lite slave of the block, in the hclk domain.
// Local registers answer a read after one wait state and take a write without one. Core-side
// registers are read through a toggle handshake into the core domain, and the slave inserts wait
// states until the data returns. The configuration registers are sent to the core as one held
// word after every change, so a configuration write waits while a transfer is in flight.
module ahb_regs (
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         core_rst_h_n,
    input  wire         scan_en,

    input  wire         hsel,
    input  wire [11:0]  haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]   htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output reg  [31:0]  hrdata,
    output reg          hreadyout,
    output reg          hresp,
    output reg          irq,

    output wire [462:0] cfg_bus,
    output reg          cfg_req,
    input  wire         cfg_ack,
    output wire [11:0]  rd_addr,
    output reg          rd_req,
    input  wire [31:0]  rd_data,
    input  wire         rd_ack,
    input  wire [20:0]  event_toggle
);

    localparam [31:0] ID_VALUE = 32'hCE51_0001;

    // Word addresses
    localparam [9:0] WORD_ID          = 10'h000;
    localparam [9:0] WORD_STATUS      = 10'h001;
    localparam [9:0] WORD_IRQ_STATUS  = 10'h002;
    localparam [9:0] WORD_IRQ_ENABLE  = 10'h003;
    localparam [9:0] WORD_TEQD        = 10'h004;
    localparam [9:0] WORD_TOD_SFC     = 10'h005;
    localparam [9:0] WORD_TOD_NS      = 10'h006;
    localparam [9:0] WORD_TOD_CTRL    = 10'h007;
    localparam [9:0] WORD_GAIN_ADAPT  = 10'h008;
    localparam [9:0] WORD_GAIN_DIFF   = 10'h009;
    localparam [9:0] WORD_LOCK_THRESH = 10'h00A;
    localparam [5:0] PAGE_CIRCUIT     = 6'h04;

    // Data phase states
    localparam [2:0] PHASE_IDLE       = 3'd0;
    localparam [2:0] PHASE_WRITE      = 3'd1;
    localparam [2:0] PHASE_CFG_WAIT   = 3'd2;
    localparam [2:0] PHASE_LOCAL_READ = 3'd3;
    localparam [2:0] PHASE_CORE_START = 3'd4;
    localparam [2:0] PHASE_CORE_WAIT  = 3'd5;
    localparam [2:0] PHASE_ERROR      = 3'd6;

    function is_cfg_word;
        input [9:0] word;
        begin
            is_cfg_word = ((word >= WORD_TEQD) && (word <= WORD_LOCK_THRESH)) || (word[9:4] == PAGE_CIRCUIT);
        end
    endfunction

    // Core reset status
    // The view asserts between hclk edges, so the logic here takes it only through two flops of
    // its own. They have no reset, so that the status is right in the first cycle after hresetn.
    reg core_up_meta;
    reg core_up;

    always @(posedge hclk) begin
        core_up_meta <= core_rst_h_n;
        core_up      <= core_up_meta;
    end

    // Configuration clear
    // hresetn clears the handshake at once, but the configuration registers only synchronously,
    // at the edge after two rising edges at which it is low. The core can then no longer capture
    // them. The clear ends at the first edge after the release, so that a write in the first
    // cycle after hresetn is kept. The two flops have no reset.
    reg hresetn_meta;
    reg cfg_clear;

    always @(posedge hclk) begin
        hresetn_meta <= hresetn;
        cfg_clear    <= ~hresetn & ~hresetn_meta;
    end

    // Synchronizers
    wire        cfg_ack_sync;
    wire        rd_ack_sync;
    wire [20:0] event_sync;

    ces_sync #(.WIDTH(1)) u_cfg_ack_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (cfg_ack),
        .q     (cfg_ack_sync)
    );

    ces_sync #(.WIDTH(1)) u_rd_ack_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (rd_ack),
        .q     (rd_ack_sync)
    );

    ces_sync #(.WIDTH(21)) u_event_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (event_toggle),
        .q     (event_sync)
    );

    wire cfg_busy = cfg_req ^ cfg_ack_sync;
    wire rd_done = ~(rd_req ^ rd_ack_sync);

    // Address phase decode
    wire       accept = hsel & hready & htrans[1];
    wire       write_accept = accept & hwrite;
    wire       address_core = ~haddr[11] & (haddr[10] | haddr[9]);
    wire       address_cfg = is_cfg_word(haddr[11:2]);
    wire       access_error = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | (address_core & ~core_up);

    // Data phase address
    reg  [9:0] phase_word;
    wire       phase_word_clk;

    ces_icg u_phase_word_gate (
        .clk         (hclk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (phase_word_clk)
    );

    always @(posedge phase_word_clk or negedge hresetn) begin
        if (!hresetn) begin
            phase_word <= 10'd0;
        end else begin
            phase_word <= haddr[11:2];
        end
    end

    assign rd_addr = {phase_word, 2'b00};

    // Response state machine
    // Kept in the coding written here, so that every unnamed code takes the default branch
    (* fsm_encoding = "none" *)
    reg [2:0] phase;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            phase     <= PHASE_IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
        end else begin
            case (phase)
                PHASE_CFG_WAIT: begin
                    if (!cfg_busy || !core_up) begin
                        phase     <= PHASE_WRITE;
                        hreadyout <= 1'b1;
                    end
                end

                PHASE_LOCAL_READ: begin
                    phase     <= PHASE_IDLE;
                    hreadyout <= 1'b1;
                end

                // A read abandoned in a core reset is still answered, so the next one waits for it
                PHASE_CORE_START: begin
                    if (!core_up) begin
                        phase <= PHASE_ERROR;
                        hresp <= 1'b1;
                    end else if (rd_done) begin
                        phase <= PHASE_CORE_WAIT;
                    end
                end

                PHASE_CORE_WAIT: begin
                    if (!core_up) begin
                        phase <= PHASE_ERROR;
                        hresp <= 1'b1;
                    end else if (rd_done) begin
                        phase     <= PHASE_IDLE;
                        hreadyout <= 1'b1;
                    end
                end

                // Second cycle of the ERROR response keeps hresp high
                PHASE_ERROR: begin
                    phase     <= PHASE_IDLE;
                    hreadyout <= 1'b1;
                end

                PHASE_IDLE, PHASE_WRITE: begin
                    if (!accept) begin
                        phase     <= PHASE_IDLE;
                        hreadyout <= 1'b1;
                        hresp     <= 1'b0;
                    end else if (access_error) begin
                        phase     <= PHASE_ERROR;
                        hreadyout <= 1'b0;
                        hresp     <= 1'b1;
                    end else if (hwrite && address_cfg && cfg_busy) begin
                        phase     <= PHASE_CFG_WAIT;
                        hreadyout <= 1'b0;
                        hresp     <= 1'b0;
                    end else if (hwrite) begin
                        phase     <= PHASE_WRITE;
                        hreadyout <= 1'b1;
                        hresp     <= 1'b0;
                    end else if (address_core) begin
                        phase     <= PHASE_CORE_START;
                        hreadyout <= 1'b0;
                        hresp     <= 1'b0;
                    end else begin
                        phase     <= PHASE_LOCAL_READ;
                        hreadyout <= 1'b0;
                        hresp     <= 1'b0;
                    end
                end

                default: begin
                    phase     <= PHASE_IDLE;
                    hreadyout <= 1'b1;
                    hresp     <= 1'b0;
                end
            endcase
        end
    end

    // Core read request
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            rd_req <= 1'b0;
        end else if ((phase == PHASE_CORE_START) && core_up && rd_done) begin
            rd_req <= ~rd_req;
        end
    end

    // Write strobes
    wire write_now         = (phase == PHASE_WRITE);
    wire write_irq_status  = write_now & (phase_word == WORD_IRQ_STATUS);
    wire write_irq_enable  = write_now & (phase_word == WORD_IRQ_ENABLE);
    wire write_teqd        = write_now & (phase_word == WORD_TEQD);
    wire write_tod_sfc     = write_now & (phase_word == WORD_TOD_SFC);
    wire write_tod_ns      = write_now & (phase_word == WORD_TOD_NS);
    wire write_tod_ctrl    = write_now & (phase_word == WORD_TOD_CTRL);
    wire write_gain_adapt  = write_now & (phase_word == WORD_GAIN_ADAPT);
    wire write_gain_diff   = write_now & (phase_word == WORD_GAIN_DIFF);
    wire write_lock_thresh = write_now & (phase_word == WORD_LOCK_THRESH);
    wire write_circuit_page = write_now & (phase_word[9:4] == PAGE_CIRCUIT);
    wire write_cfg         = write_now & is_cfg_word(phase_word);

    // Configuration registers
    reg  [31:0] teqd;
    reg  [29:0] tod_sfc;
    reg  [31:0] tod_ns;
    reg         tod_armed;
    reg  [31:0] gain_adapt;
    reg  [31:0] gain_diff;
    reg  [31:0] lock_thresh;
    wire [15:0] circuit_enable;
    wire [15:0] circuit_type;
    wire [15:0] circuit_mode;
    wire [31:0] circuit_rsel;
    wire [191:0] circuit_port_id;

    // Write data, 0 in a clear. Writes are not taken during hresetn, so the two never meet.
    wire [31:0] cfg_data = hwdata & {32{~cfg_clear}};

    wire teqd_clk;
    wire tod_sfc_clk;
    wire tod_ns_clk;
    wire gain_adapt_clk;
    wire gain_diff_clk;
    wire lock_thresh_clk;

    ces_icg u_teqd_gate (
        .clk         (hclk),
        .enable      (write_teqd | cfg_clear),
        .test_enable (scan_en),
        .gated_clk   (teqd_clk)
    );

    ces_icg u_tod_sfc_gate (
        .clk         (hclk),
        .enable      (write_tod_sfc | cfg_clear),
        .test_enable (scan_en),
        .gated_clk   (tod_sfc_clk)
    );

    ces_icg u_tod_ns_gate (
        .clk         (hclk),
        .enable      (write_tod_ns | cfg_clear),
        .test_enable (scan_en),
        .gated_clk   (tod_ns_clk)
    );

    ces_icg u_gain_adapt_gate (
        .clk         (hclk),
        .enable      (write_gain_adapt | cfg_clear),
        .test_enable (scan_en),
        .gated_clk   (gain_adapt_clk)
    );

    ces_icg u_gain_diff_gate (
        .clk         (hclk),
        .enable      (write_gain_diff | cfg_clear),
        .test_enable (scan_en),
        .gated_clk   (gain_diff_clk)
    );

    ces_icg u_lock_thresh_gate (
        .clk         (hclk),
        .enable      (write_lock_thresh | cfg_clear),
        .test_enable (scan_en),
        .gated_clk   (lock_thresh_clk)
    );

    always @(posedge teqd_clk) begin
        teqd <= cfg_data;
    end

    always @(posedge tod_sfc_clk) begin
        tod_sfc <= cfg_data[29:0];
    end

    always @(posedge tod_ns_clk) begin
        tod_ns <= cfg_data;
    end

    always @(posedge gain_adapt_clk) begin
        gain_adapt <= cfg_data;
    end

    always @(posedge gain_diff_clk) begin
        gain_diff <= cfg_data;
    end

    always @(posedge lock_thresh_clk) begin
        lock_thresh <= cfg_data;
    end

    // Circuit registers
    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : circuit
            localparam [3:0] INDEX = c;

            reg  [16:0] fields;
            wire        fields_clk;

            ces_icg u_gate (
                .clk         (hclk),
                .enable      ((write_circuit_page & (phase_word[3:0] == INDEX)) | cfg_clear),
                .test_enable (scan_en),
                .gated_clk   (fields_clk)
            );

            always @(posedge fields_clk) begin
                fields <= {cfg_data[27:16], cfg_data[5:4], cfg_data[2:0]};
            end

            assign circuit_enable[c]          = fields[0];
            assign circuit_type[c]            = fields[1];
            assign circuit_mode[c]            = fields[2];
            assign circuit_rsel[2*c +: 2]     = fields[4:3];
            assign circuit_port_id[12*c +: 12] = fields[16:5];
        end
    endgenerate

    // Interrupt events
    reg  [20:0] event_seen;
    wire [20:0] event_change = event_sync ^ event_seen;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            event_seen <= 21'd0;
        end else begin
            event_seen <= event_sync;
        end
    end

    // ToD arm, cleared when the core reports the load
    // The arm bit is part of the held configuration word, so a report that arrives during a
    // transfer is kept until the acknowledge.
    reg  tod_report_held;
    wire tod_report = (event_change[20] | tod_report_held) & tod_armed & ~write_tod_ctrl;
    wire tod_done = tod_report & ~cfg_busy;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            tod_report_held <= 1'b0;
        end else begin
            tod_report_held <= tod_report & cfg_busy;
        end
    end

    always @(posedge hclk) begin
        if (cfg_clear) begin
            tod_armed <= 1'b0;
        end else if (write_tod_ctrl) begin
            tod_armed <= hwdata[0];
        end else if (tod_done) begin
            tod_armed <= 1'b0;
        end
    end

    // Configuration transfer
    // A send never starts while a write is accepted or in its data phase, and a clear comes only
    // after hresetn has cleared cfg_req, so the held word changes only at the edge that launches
    // the request toggle or outside a transfer.
    reg  cfg_dirty;
    wire write_pending = (phase == PHASE_WRITE) | (phase == PHASE_CFG_WAIT);
    wire send_start = cfg_dirty & ~cfg_busy & core_up & ~write_pending & ~write_accept;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            cfg_dirty <= 1'b1;
        end else begin
            cfg_dirty <= ~core_up | write_cfg | tod_done | (cfg_dirty & ~send_start);
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            cfg_req <= 1'b0;
        end else if (send_start) begin
            cfg_req <= ~cfg_req;
        end
    end

    assign cfg_bus = {lock_thresh, gain_diff, gain_adapt, tod_armed, tod_ns, tod_sfc, teqd,
                      circuit_port_id, circuit_rsel, circuit_mode, circuit_type, circuit_enable};

    // Interrupt status and enable
    reg  [20:0] irq_status;
    reg  [20:0] irq_enable;
    wire        irq_enable_clk;
    wire [20:0] irq_clear = write_irq_status ? hwdata[20:0] : 21'd0;

    ces_icg u_irq_enable_gate (
        .clk         (hclk),
        .enable      (write_irq_enable),
        .test_enable (scan_en),
        .gated_clk   (irq_enable_clk)
    );

    always @(posedge irq_enable_clk or negedge hresetn) begin
        if (!hresetn) begin
            irq_enable <= 21'd0;
        end else begin
            irq_enable <= hwdata[20:0];
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            irq_status <= 21'd0;
            irq        <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | event_change;
            irq        <= |(irq_status & irq_enable);
        end
    end

    // Local read mux
    reg [31:0] local_word;
    wire [3:0] read_circuit = phase_word[3:0];

    always @(*) begin
        case (phase_word)
            WORD_ID:          local_word = ID_VALUE;
            WORD_STATUS:      local_word = {29'd0, tod_armed, ~core_up, cfg_dirty | cfg_busy};
            WORD_IRQ_STATUS:  local_word = {11'd0, irq_status};
            WORD_IRQ_ENABLE:  local_word = {11'd0, irq_enable};
            WORD_TEQD:        local_word = teqd;
            WORD_TOD_SFC:     local_word = {2'd0, tod_sfc};
            WORD_TOD_NS:      local_word = tod_ns;
            WORD_TOD_CTRL:    local_word = {31'd0, tod_armed};
            WORD_GAIN_ADAPT:  local_word = gain_adapt;
            WORD_GAIN_DIFF:   local_word = gain_diff;
            WORD_LOCK_THRESH: local_word = lock_thresh;
            default: begin
                if (phase_word[9:4] == PAGE_CIRCUIT) begin
                    local_word = {4'd0, circuit_port_id[12*read_circuit +: 12], 10'd0,
                                  circuit_rsel[2*read_circuit +: 2], 1'b0, circuit_mode[read_circuit],
                                  circuit_type[read_circuit], circuit_enable[read_circuit]};
                end else begin
                    local_word = 32'd0;
                end
            end
        endcase
    end

    // Read data
    wire core_capture = (phase == PHASE_CORE_WAIT) & core_up & rd_done;
    wire hrdata_load = (phase == PHASE_LOCAL_READ) | core_capture;
    wire hrdata_clk;

    ces_icg u_hrdata_gate (
        .clk         (hclk),
        .enable      (hrdata_load),
        .test_enable (scan_en),
        .gated_clk   (hrdata_clk)
    );

    always @(posedge hrdata_clk or negedge hresetn) begin
        if (!hresetn) begin
            hrdata <= 32'd0;
        end else if (phase == PHASE_CORE_WAIT) begin
            hrdata <= rd_data;
        end else begin
            hrdata <= local_word;
        end
    end

endmodule
