// Per-circuit event counters, PERF_COUNTERS of them for each of the 16 circuits.
// Each counter index takes at most one event per cycle through three stages: the event is
// registered, the addressed circuit's counter is selected into an update register, and one
// shared adder writes the sum back through that counter's clock gate. Indices from
// PERF_COUNTERS up are not built and read as zero.
module perf_counters #(
    parameter PERF_COUNTERS = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   ev_valid,
    input  wire [31:0]  ev_circuit,
    input  wire [127:0] ev_amount,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire         rd_strobe,
    input  wire [3:0]   cnt_rd_circuit,
    input  wire [2:0]   cnt_rd_index,
    output reg  [31:0]  cnt_rd_data
);

    // Counter values, index-major, 32 bits per circuit
    wire [4095:0] counts;

    genvar k;
    genvar c;
    genvar level;
    genvar bit_index;
    generate
        for (k = 0; k < 8; k = k + 1) begin : index
            if (k < PERF_COUNTERS) begin : built
                // Event register
                reg        event_valid;
                reg [3:0]  event_circuit;
                reg [15:0] event_amount;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        event_valid <= 1'b0;
                    end else begin
                        event_valid <= ev_valid[k];
                    end
                end

                always @(posedge clk) begin
                    event_circuit <= ev_circuit[4*k +: 4];
                    event_amount  <= ev_amount[16*k +: 16];
                end

                // Update register
                // The counter written at the end of this cycle is not yet visible in the
                // select, so a second event on the same circuit takes the sum instead.
                reg         update_valid;
                reg  [3:0]  update_circuit;
                reg  [15:0] update_amount;
                reg  [31:0] update_base;
                wire [31:0] sum;
                wire        forward = update_valid & (update_circuit == event_circuit);
                wire        update_clk;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        update_valid <= 1'b0;
                    end else begin
                        update_valid <= event_valid;
                    end
                end

                ces_icg u_update_gate (
                    .clk         (clk),
                    .enable      (event_valid),
                    .test_enable (scan_en),
                    .gated_clk   (update_clk)
                );

                always @(posedge update_clk) begin
                    update_circuit <= event_circuit;
                    update_amount  <= event_amount;
                    if (forward) begin
                        update_base <= sum;
                    end else begin
                        update_base <= counts[512*k + 32*event_circuit +: 32];
                    end
                end

                // Shared adder
                // A 32-bit ripple carry misses the cycle at the slow corner, so the carries
                // come from a Sklansky prefix tree.
                wire [31:0]  addend = {16'd0, update_amount};
                wire [191:0] prefix_generate;
                /* verilator lint_off UNUSEDSIGNAL */
                wire [159:0] prefix_propagate;
                /* verilator lint_on UNUSEDSIGNAL */

                assign prefix_generate[31:0]  = update_base & addend;
                assign prefix_propagate[31:0] = update_base ^ addend;

                for (level = 0; level < 5; level = level + 1) begin : prefix
                    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : node
                        localparam SPAN = 1 << level;
                        localparam SOURCE = (bit_index / (2 * SPAN)) * (2 * SPAN) + SPAN - 1;
                        localparam COMBINE = (bit_index % (2 * SPAN)) >= SPAN;

                        if (COMBINE) begin : combine
                            assign prefix_generate[32*(level+1) + bit_index] = prefix_generate[32*level + bit_index]
                                | (prefix_propagate[32*level + bit_index] & prefix_generate[32*level + SOURCE]);
                        end else begin : pass
                            assign prefix_generate[32*(level+1) + bit_index] = prefix_generate[32*level + bit_index];
                        end

                        // the last level needs no group propagate
                        if (COMBINE && level < 4) begin : combine_propagate
                            assign prefix_propagate[32*(level+1) + bit_index] = prefix_propagate[32*level + bit_index]
                                & prefix_propagate[32*level + SOURCE];
                        end else if (level < 4) begin : pass_propagate
                            assign prefix_propagate[32*(level+1) + bit_index] = prefix_propagate[32*level + bit_index];
                        end
                    end
                end

                assign sum = prefix_propagate[31:0] ^ {prefix_generate[190:160], 1'b0};

                // Counters
                for (c = 0; c < 16; c = c + 1) begin : circuit
                    localparam [3:0] CIRCUIT = c;

                    reg  [31:0] count;
                    wire        count_clk;

                    ces_icg u_gate (
                        .clk         (clk),
                        .enable      (update_valid & (update_circuit == CIRCUIT)),
                        .test_enable (scan_en),
                        .gated_clk   (count_clk)
                    );

                    always @(posedge count_clk or negedge rst_n) begin
                        if (!rst_n) begin
                            count <= 32'd0;
                        end else begin
                            count <= sum;
                        end
                    end

                    assign counts[512*k + 32*c +: 32] = count;
                end
            end else begin : absent
                assign counts[512*k +: 512] = 512'd0;
            end
        end
    endgenerate

    // Read port
    wire [31:0] read_value = counts[32*{cnt_rd_index, cnt_rd_circuit} +: 32];
    wire        read_clk;

    ces_icg u_read_gate (
        .clk         (clk),
        .enable      (rd_strobe),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        cnt_rd_data <= read_value;
    end

endmodule
