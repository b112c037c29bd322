// Time-shared loop filter for the 16 circuits. Every sample runs the two CIC
// integrators as a read-modify-write of rows 0 and 1 in the state macros, and
// every R-th sample of a circuit also starts a second job that runs the comb
// section, the PI filter and the new frequency word on rows 2 to 4. Both jobs
// follow fixed schedules, and a table of reserved port slots decides when the
// next sample may issue, so that neither macro port ever takes two requests.
module dpll (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [15:0]  cfg_enable,
    input  wire [15:0]  cfg_type,
    input  wire [15:0]  cfg_mode,
    input  wire [31:0]  cfg_rsel,
    input  wire [15:0]  cfg_kp_adapt,
    input  wire [15:0]  cfg_ki_adapt,
    input  wire [15:0]  cfg_kp_diff,
    input  wire [15:0]  cfg_ki_diff,
    input  wire [15:0]  cfg_lock_thresh,
    input  wire [15:0]  cfg_unlock_thresh,
    input  wire         sample_valid,
    input  wire [3:0]   sample_circuit,
    input  wire [27:0]  sample_value,
    output wire         sample_pop,
    output reg          st_rd_en,
    output reg  [7:0]   st_rd_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  st_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          st_wr_en,
    output reg  [7:0]   st_wr_addr,
    output wire [63:0]  st_wr_data,
    output wire [511:0] freq_word,
    output wire [15:0]  lock,
    output reg          ev_lol_valid,
    output reg  [3:0]   ev_lol_circuit,
    output reg  [15:0]  core_event
);

    // State rows of a circuit
    localparam [3:0] ROW_INT1     = 4'd0;
    localparam [3:0] ROW_INT2     = 4'd1;
    localparam [3:0] ROW_DELAY1   = 4'd2;
    localparam [3:0] ROW_DELAY2   = 4'd3;
    localparam [3:0] ROW_INTEGRAL = 4'd4;

    // Row 15 is never written, so it reads as zero after the memory clear. A
    // fresh integrator reads it instead of its own row, which keeps the zero
    // select out of the half-cycle path from the read data to the sum register.
    localparam [3:0] ROW_ZERO     = 4'd15;

    localparam [31:0] NOMINAL_E1 = 32'd134217728;
    localparam [31:0] NOMINAL_T1 = 32'd101187584;

    // Port slots and comb job occupancy, counted in edges from the issue edge
    localparam [15:0] INTEGRATOR_READS  = 16'h0003;
    localparam [15:0] INTEGRATOR_WRITES = 16'h000C;
    localparam [15:0] COMB_READS        = 16'h0230;
    localparam [15:0] COMB_WRITES       = 16'h10C0;
    localparam [15:0] COMB_SLOTS        = 16'h7FF0;

    // Write data sources
    localparam [1:0] SOURCE_SUM      = 2'd0;
    localparam [1:0] SOURCE_INPUT    = 2'd1;
    localparam [1:0] SOURCE_FIRST    = 2'd2;
    localparam [1:0] SOURCE_INTEGRAL = 2'd3;

    // Restart while disabled and in the first enabled cycle
    // A change of an enabled circuit's configuration reaches the engine as a
    // disable and a new enable.
    reg [15:0] enable_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_seen <= 16'd0;
        end else begin
            enable_seen <= cfg_enable;
        end
    end

    wire [15:0] restart = ~(cfg_enable & enable_seen);

    // Per-circuit state, gathered from the circuit blocks below
    wire [95:0] decimation_count;
    wire [15:0] fresh_integrator;
    wire [15:0] fresh_comb;

    // Pending sample
    reg        pending_valid;
    reg [3:0]  pending_circuit;
    reg [27:0] pending_sample;
    wire       pending_clock;

    assign sample_pop = sample_valid & ~pending_valid;

    ces_icg u_pending_gate (
        .clk         (clk),
        .enable      (sample_pop),
        .test_enable (scan_en),
        .gated_clk   (pending_clock)
    );

    always @(posedge pending_clock) begin
        pending_circuit <= sample_circuit;
        pending_sample  <= sample_value;
    end

    wire pending_enabled = cfg_enable[pending_circuit];
    wire pending_restart = restart[pending_circuit];
    wire pending_fresh   = fresh_integrator[pending_circuit];

    // Decimation instant, looked up when the sample is popped. The count of
    // the pending circuit changes only at its own issue or at a restart, and
    // after a restart the next count is 1, which never decimates.
    reg       pending_decimate;
    reg [5:0] pending_count_next;

    wire       arriving_restart = restart[sample_circuit];
    wire [1:0] arriving_rsel    = cfg_rsel[{sample_circuit, 1'b0} +: 2];
    wire [5:0] arriving_count   = decimation_count[{3'd0, sample_circuit} * 7'd6 +: 6];
    wire [6:0] arriving_next    = {1'b0, arriving_count} + 7'd1;
    wire [6:0] arriving_ratio   = 7'd8 << arriving_rsel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_decimate   <= 1'b0;
            pending_count_next <= 6'd1;
        end else if (sample_pop) begin
            pending_decimate   <= ~arriving_restart & (arriving_next >= arriving_ratio);
            pending_count_next <= arriving_restart ? 6'd1 : arriving_next[5:0];
        end else if (pending_restart) begin
            pending_decimate   <= 1'b0;
            pending_count_next <= 6'd1;
        end
    end

    // Integrator stages, one per edge after the issue edge
    reg [3:0]  stage_valid;
    reg [15:0] stage_circuit;
    reg [3:0]  stage_decimate;
    reg        stage_fresh;
    reg [27:0] issue_sample;
    wire       issue_clock;

    wire [3:0] stage_restart;

    assign stage_restart[0] = restart[stage_circuit[3:0]];
    assign stage_restart[1] = restart[stage_circuit[7:4]];
    assign stage_restart[2] = restart[stage_circuit[11:8]];
    assign stage_restart[3] = restart[stage_circuit[15:12]];

    // Issue guard, one circuit at most once in five cycles
    wire recent_same = (stage_valid[0] & (stage_circuit[3:0] == pending_circuit))
                     | (stage_valid[1] & (stage_circuit[7:4] == pending_circuit))
                     | (stage_valid[2] & (stage_circuit[11:8] == pending_circuit))
                     | (stage_valid[3] & (stage_circuit[15:12] == pending_circuit));

    // Slot reservation. The integrator's two read slots also keep issues two
    // cycles apart.
    reg [15:0] read_busy;
    reg [15:0] write_busy;
    reg [15:0] comb_busy;

    wire [15:0] read_need  = pending_decimate ? (INTEGRATOR_READS | COMB_READS) : INTEGRATOR_READS;
    wire [15:0] write_need = pending_decimate ? (INTEGRATOR_WRITES | COMB_WRITES) : INTEGRATOR_WRITES;
    wire [15:0] comb_need  = pending_decimate ? COMB_SLOTS : 16'd0;

    wire slots_free = ~|(read_need & read_busy) & ~|(write_need & write_busy) & ~|(comb_need & comb_busy);

    wire issue   = pending_valid & ~pending_restart & ~recent_same & slots_free;
    wire discard = pending_valid & ~pending_enabled;

    wire [15:0] read_taken  = issue ? read_need : 16'd0;
    wire [15:0] write_taken = issue ? write_need : 16'd0;
    wire [15:0] comb_taken  = issue ? comb_need : 16'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            read_busy     <= 16'd0;
            write_busy    <= 16'd0;
            comb_busy     <= 16'd0;
        end else begin
            if (sample_pop)
                pending_valid <= 1'b1;
            else if (issue | discard)
                pending_valid <= 1'b0;

            read_busy  <= (read_busy | read_taken) >> 1;
            write_busy <= (write_busy | write_taken) >> 1;
            comb_busy  <= (comb_busy | comb_taken) >> 1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid    <= 4'd0;
            stage_decimate <= 4'd0;
        end else begin
            stage_valid    <= {stage_valid[2:0], issue};
            stage_decimate <= {stage_decimate[2:0] & ~stage_restart[2:0], issue & pending_decimate};
        end
    end

    always @(posedge clk) begin
        stage_circuit <= {stage_circuit[11:0], pending_circuit};
        stage_fresh   <= pending_fresh;
    end

    ces_icg u_issue_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (issue_clock)
    );

    always @(posedge issue_clock) begin
        issue_sample <= pending_sample;
    end

    // Integrator add on the read data, row 0 with the sample, row 1 with the new int1
    reg  [39:0] integrator_sum;
    wire [39:0] adder_sum;
    wire        sum_clock;

    wire [39:0] addend = stage_valid[1] ? {{12{issue_sample[27]}}, issue_sample} : integrator_sum;

    ces_prefix_add40 u_adder (
        .a         (st_rd_data[39:0]),
        .b         (addend),
        .sum       (adder_sum),
        /* verilator lint_off PINCONNECTEMPTY */
        .carry_out ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    ces_icg u_sum_gate (
        .clk         (clk),
        .enable      (stage_valid[1] | stage_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (sum_clock)
    );

    always @(posedge sum_clock) begin
        integrator_sum <= adder_sum;
    end

    // Comb job request
    wire [3:0] start_circuit = stage_circuit[15:12];
    wire       comb_start    = stage_valid[3] & stage_decimate[3] & ~stage_restart[3];

    reg [10:0] comb_phase;
    reg        comb_live;
    reg [3:0]  comb_circuit;
    reg [39:0] comb_input;
    reg        comb_fresh;
    reg        comb_mode;
    reg        comb_type;
    reg [1:0]  comb_shift;
    wire       context_clock;

    ces_icg u_context_gate (
        .clk         (clk),
        .enable      (comb_start),
        .test_enable (scan_en),
        .gated_clk   (context_clock)
    );

    always @(posedge context_clock) begin
        comb_circuit <= start_circuit;
        comb_input   <= integrator_sum;
        comb_fresh   <= fresh_comb[start_circuit];
        comb_mode    <= cfg_mode[start_circuit];
        comb_type    <= cfg_type[start_circuit];
        comb_shift   <= cfg_rsel[{start_circuit, 1'b0} +: 2];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_phase <= 11'd0;
            comb_live  <= 1'b0;
        end else begin
            comb_phase <= {comb_phase[9:0], comb_start};
            comb_live  <= comb_start | (comb_live & ~restart[comb_circuit]);
        end
    end

    // Read port requests
    wire [4:0] read_sources = {issue, stage_valid[0], comb_start, comb_phase[0], comb_phase[4]};
    wire       read_request = |read_sources;
    wire       read_address_clock;

    ces_icg u_read_address_gate (
        .clk         (clk),
        .enable      (read_request),
        .test_enable (scan_en),
        .gated_clk   (read_address_clock)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            st_rd_en <= 1'b0;
        else
            st_rd_en <= read_request;
    end

    always @(posedge read_address_clock or negedge rst_n) begin
        if (!rst_n)
            st_rd_addr <= 8'd0;
        else if (issue)
            st_rd_addr <= {pending_circuit, pending_fresh ? ROW_ZERO : ROW_INT1};
        else if (stage_valid[0])
            st_rd_addr <= {stage_circuit[3:0], stage_fresh ? ROW_ZERO : ROW_INT2};
        else if (comb_start)
            st_rd_addr <= {start_circuit, ROW_DELAY1};
        else if (comb_phase[0])
            st_rd_addr <= {comb_circuit, ROW_DELAY2};
        else
            st_rd_addr <= {comb_circuit, ROW_INTEGRAL};
    end

    // Write port requests
    wire [4:0] write_sources = {stage_valid[1], stage_valid[2], comb_phase[1], comb_phase[2], comb_phase[7]};
    wire       write_request = |write_sources;
    wire       write_address_clock;
    reg  [1:0] write_source;

    ces_icg u_write_address_gate (
        .clk         (clk),
        .enable      (write_request),
        .test_enable (scan_en),
        .gated_clk   (write_address_clock)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            st_wr_en <= 1'b0;
        else
            st_wr_en <= write_request;
    end

    always @(posedge write_address_clock or negedge rst_n) begin
        if (!rst_n) begin
            st_wr_addr   <= 8'd0;
            write_source <= SOURCE_SUM;
        end else if (stage_valid[1]) begin
            st_wr_addr   <= {stage_circuit[7:4], ROW_INT1};
            write_source <= SOURCE_SUM;
        end else if (stage_valid[2]) begin
            st_wr_addr   <= {stage_circuit[11:8], ROW_INT2};
            write_source <= SOURCE_SUM;
        end else if (comb_phase[1]) begin
            st_wr_addr   <= {comb_circuit, ROW_DELAY1};
            write_source <= SOURCE_INPUT;
        end else if (comb_phase[2]) begin
            st_wr_addr   <= {comb_circuit, ROW_DELAY2};
            write_source <= SOURCE_FIRST;
        end else begin
            st_wr_addr   <= {comb_circuit, ROW_INTEGRAL};
            write_source <= SOURCE_INTEGRAL;
        end
    end

    // Comb and PI arithmetic, one shared adder and one result register. The
    // adder forms ~c1 in phase 2 and ~c2 in phase 3, since x - y is
    // ~(~x + y), then the new integral in phase 7 and the integral plus the
    // proportional term in phase 8.
    reg  [47:0] comb_read;
    reg  [47:0] comb_result;
    wire        read_capture_clock;

    ces_icg u_read_capture_gate (
        .clk         (clk),
        .enable      (comb_phase[1] | comb_phase[2] | comb_phase[6]),
        .test_enable (scan_en),
        .gated_clk   (read_capture_clock)
    );

    always @(posedge read_capture_clock) begin
        comb_read <= st_rd_data[47:0];
    end

    // Operand selects, one-hot and registered a phase ahead. A fresh comb
    // selects nothing in place of the stored rows, which adds zero.
    reg select_input;
    reg select_read;
    reg select_result;
    reg select_delay;
    reg select_product;

    always @(posedge clk) begin
        select_input   <= comb_phase[1];
        select_read    <= comb_phase[6] & ~comb_fresh;
        select_result  <= ~comb_phase[1] & ~comb_phase[6];
        select_delay   <= (comb_phase[1] | comb_phase[2]) & ~comb_fresh;
        select_product <= ~comb_phase[1] & ~comb_phase[2];
    end

    wire [43:0] product;
    wire [47:0] product_wide = {{4{product[43]}}, product};

    wire [47:0] operand_first  = ({48{select_input}} & {8'd0, ~comb_input})
                               | ({48{select_read}} & comb_read)
                               | ({48{select_result}} & comb_result);
    wire [47:0] operand_second = ({48{select_delay}} & {8'd0, comb_read[39:0]})
                               | ({48{select_product}} & product_wide);

    wire [39:0] comb_low_sum;
    wire        comb_low_carry;

    ces_prefix_add40 u_comb_adder (
        .a         (operand_first[39:0]),
        .b         (operand_second[39:0]),
        .sum       (comb_low_sum),
        .carry_out (comb_low_carry)
    );

    wire [7:0] comb_high_sum = operand_first[47:40] + operand_second[47:40] + {7'd0, comb_low_carry};

    always @(posedge clk) begin
        comb_result <= {comb_high_sum, comb_low_sum};
    end

    // c1 in phase 3, c2 in phase 4
    wire [39:0] comb_difference = ~comb_result[39:0];

    // Scaling by R squared, saturated to 28 bits
    reg  [27:0] filter_input;
    wire        filter_clock;

    wire [3:0]  shift_amount   = {1'b0, comb_shift, 1'b0} + 4'd6;
    wire [39:0] comb_scaled    = $signed(comb_difference) >>> shift_amount;
    wire        scaled_fits    = comb_scaled[39:27] == {13{comb_scaled[39]}};
    wire [27:0] scaled_clamped = scaled_fits ? comb_scaled[27:0] : {comb_scaled[39], {27{~comb_scaled[39]}}};

    ces_icg u_filter_gate (
        .clk         (clk),
        .enable      (comb_phase[4]),
        .test_enable (scan_en),
        .gated_clk   (filter_clock)
    );

    always @(posedge filter_clock) begin
        filter_input <= scaled_clamped;
    end

    // Lock test |y| <= threshold in two steps. A negative y qualifies only
    // when its upper bits are all ones and its low half plus the threshold
    // carries out, that is when the low half exceeds the inverted threshold.
    reg lock_low_within;
    reg lock_low_carry;
    reg lock_high_zero;
    reg lock_high_ones;
    reg lock_next;

    always @(posedge clk) begin
        lock_low_within <= (filter_input[15:0] <= cfg_lock_thresh);
        lock_low_carry  <= (filter_input[15:0] > ~cfg_lock_thresh);
        lock_high_zero  <= filter_input[27:16] == 12'd0;
        lock_high_ones  <= &filter_input[27:16];
        lock_next       <= (lock_high_zero & lock_low_within) | (lock_high_ones & lock_low_carry);
    end

    // Unlock test |y| <= U' in the same two steps, where U' is the unlock
    // threshold, or the lock threshold while the unlock threshold is 0
    wire [15:0] unlock_thresh = (cfg_unlock_thresh != 16'd0) ? cfg_unlock_thresh : cfg_lock_thresh;
    reg unlock_low_within;
    reg unlock_low_carry;
    reg unlock_next;

    always @(posedge clk) begin
        unlock_low_within <= (filter_input[15:0] <= unlock_thresh);
        unlock_low_carry  <= (filter_input[15:0] > ~unlock_thresh);
        unlock_next       <= (lock_high_zero & unlock_low_within) | (lock_high_ones & unlock_low_carry);
    end

    // Shared multiplier, integral gain in phase 5 and proportional gain in phase 6
    reg  [15:0] gain;
    wire [15:0] gain_integral     = comb_mode ? cfg_ki_diff : cfg_ki_adapt;
    wire [15:0] gain_proportional = comb_mode ? cfg_kp_diff : cfg_kp_adapt;

    always @(posedge clk) begin
        gain <= comb_phase[4] ? gain_integral : gain_proportional;
    end

    dpll_mult u_mult (
        .clk          (clk),
        .multiplicand (filter_input),
        .multiplier   (gain),
        .product      (product)
    );

    // Correction, clamped to 20 bits
    reg  [19:0] correction;

    wire        correction_fits = comb_result[47:35] == {13{comb_result[47]}};
    wire [19:0] correction_next = correction_fits ? comb_result[35:16] : {comb_result[47], {19{~comb_result[47]}}};

    always @(posedge clk) begin
        correction <= correction_next;
    end

    // Both nominal words are multiples of 2^19, so adding the correction only
    // lowers the bits above bit 18 by one when the correction is negative.
    wire [12:0] nominal_high  = comb_type ? 13'd193 : 13'd256;
    wire [31:0] new_frequency = {nominal_high - {12'd0, correction[19]}, correction[18:0]};

    // Write data
    reg [47:0] write_value;

    always @(*) begin
        case (write_source)
            SOURCE_SUM:      write_value = {8'd0, integrator_sum};
            SOURCE_INPUT:    write_value = {8'd0, comb_input};
            SOURCE_FIRST:    write_value = {8'd0, comb_difference};
            default:         write_value = comb_result;
        endcase
    end

    assign st_wr_data = {16'd0, write_value};

    // Job end, loss of lock
    wire comb_finish = comb_phase[10] & comb_live & ~restart[comb_circuit];
    // A circuit without lock takes the lock test, a locked one the unlock test
    wire lock_result = lock[comb_circuit] ? unlock_next : lock_next;
    wire lock_lost   = comb_finish & lock[comb_circuit] & ~lock_result;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_lol_valid   <= 1'b0;
            ev_lol_circuit <= 4'd0;
            core_event     <= 16'd0;
        end else begin
            ev_lol_valid <= lock_lost;
            if (lock_lost)
                ev_lol_circuit <= comb_circuit;
            core_event <= lock_lost ? (16'd1 << comb_circuit) : 16'd0;
        end
    end

    // Slot table checks
    always @(posedge clk) begin
        assert ((read_sources & (read_sources - 5'd1)) == 5'd0)
            else $error("dpll: two read requests in one cycle");
        assert ((write_sources & (write_sources - 5'd1)) == 5'd0)
            else $error("dpll: two write requests in one cycle");
    end

    // Per-circuit state and frequency words
    wire [15:0] issue_select  = issue ? (16'd1 << pending_circuit) : 16'd0;
    wire [15:0] start_select  = comb_start ? (16'd1 << start_circuit) : 16'd0;
    wire [15:0] finish_select = comb_finish ? (16'd1 << comb_circuit) : 16'd0;

    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : circuit
            reg  [5:0]  count;
            reg         integrator_new;
            reg         comb_new;
            reg         locked;
            reg  [31:0] frequency;
            wire        frequency_clock;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count          <= 6'd0;
                    integrator_new <= 1'b1;
                    comb_new       <= 1'b1;
                    locked         <= 1'b0;
                end else begin
                    if (restart[c])
                        count <= 6'd0;
                    else if (issue_select[c])
                        count <= pending_decimate ? 6'd0 : pending_count_next;

                    if (restart[c])
                        integrator_new <= 1'b1;
                    else if (issue_select[c])
                        integrator_new <= 1'b0;

                    if (restart[c])
                        comb_new <= 1'b1;
                    else if (start_select[c])
                        comb_new <= 1'b0;

                    if (!cfg_enable[c])
                        locked <= 1'b0;
                    else if (finish_select[c])
                        locked <= lock_result;
                end
            end

            // A disabled circuit reloads its nominal word in every cycle, so the
            // word does not rest on the asynchronous reset of a register whose
            // clock is stopped. A two-state simulation that starts in reset
            // never applies that reset.
            ces_icg u_frequency_gate (
                .clk         (clk),
                .enable      (restart[c] | finish_select[c]),
                .test_enable (scan_en),
                .gated_clk   (frequency_clock)
            );

            always @(posedge frequency_clock or negedge rst_n) begin
                if (!rst_n)
                    frequency <= NOMINAL_E1;
                else if (restart[c])
                    frequency <= cfg_type[c] ? NOMINAL_T1 : NOMINAL_E1;
                else
                    frequency <= new_frequency;
            end

            assign decimation_count[6*c +: 6] = count;
            assign fresh_integrator[c]        = integrator_new;
            assign fresh_comb[c]              = comb_new;
            assign lock[c]                    = locked;
            assign freq_word[32*c +: 32]      = frequency;
        end
    endgenerate

endmodule
