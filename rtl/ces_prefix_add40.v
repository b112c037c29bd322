// 40-bit Kogge-Stone adder, sum modulo 2^40 and carry out
module ces_prefix_add40 (
    input  wire [39:0] a,
    input  wire [39:0] b,
    output wire [39:0] sum,
    output wire        carry_out
);

    localparam WIDTH  = 40;
    localparam LEVELS = 6;

    // The adder is built from kit cells because synthesis otherwise flattens
    // the prefix tree into a carry chain of about 30 cells, which does not fit
    // the half-cycle read path. The levels alternate between inverting
    // AOI and OAI cells, so g and p are inverted at even levels and true at
    // odd levels.
    wire [WIDTH-1:0] g [0:LEVELS];
    wire [WIDTH-1:0] p [0:LEVELS];
    wire [WIDTH-1:0] half_sum;

    genvar level;
    genvar i;
    generate
        // Bit generate, propagate and half sum
        for (i = 0; i < WIDTH; i = i + 1) begin : bits
            sky130_fd_sc_hd__nand2_1 u_generate (
                .A (a[i]),
                .B (b[i]),
                .Y (g[0][i])
            );

            sky130_fd_sc_hd__xnor2_1 u_propagate (
                .A (a[i]),
                .B (b[i]),
                .Y (p[0][i])
            );

            sky130_fd_sc_hd__xor2_1 u_half_sum (
                .A (a[i]),
                .B (b[i]),
                .X (half_sum[i])
            );
        end

        // Prefix levels
        for (level = 0; level < LEVELS; level = level + 1) begin : prefix
            localparam SPAN = 1 << level;

            for (i = 0; i < WIDTH; i = i + 1) begin : node
                if (i < SPAN) begin : pass
                    sky130_fd_sc_hd__inv_1 u_generate (
                        .A (g[level][i]),
                        .Y (g[level+1][i])
                    );
                end else if (level % 2 == 0) begin : from_inverted
                    sky130_fd_sc_hd__o21ai_1 u_generate (
                        .A1 (p[level][i]),
                        .A2 (g[level][i-SPAN]),
                        .B1 (g[level][i]),
                        .Y  (g[level+1][i])
                    );

                    if ((level + 1 < LEVELS) && (i >= 2 * SPAN)) begin : group
                        sky130_fd_sc_hd__nor2_1 u_propagate (
                            .A (p[level][i]),
                            .B (p[level][i-SPAN]),
                            .Y (p[level+1][i])
                        );
                    end
                end else begin : from_true
                    sky130_fd_sc_hd__a21oi_1 u_generate (
                        .A1 (p[level][i]),
                        .A2 (g[level][i-SPAN]),
                        .B1 (g[level][i]),
                        .Y  (g[level+1][i])
                    );

                    if ((level + 1 < LEVELS) && (i >= 2 * SPAN)) begin : group
                        sky130_fd_sc_hd__nand2_1 u_propagate (
                            .A (p[level][i]),
                            .B (p[level][i-SPAN]),
                            .Y (p[level+1][i])
                        );
                    end
                end
            end
        end

        // Sum bits, the final group generate is inverted
        assign sum[0] = half_sum[0];

        for (i = 1; i < WIDTH; i = i + 1) begin : sums
            sky130_fd_sc_hd__xnor2_1 u_sum (
                .A (half_sum[i]),
                .B (g[LEVELS][i-1]),
                .Y (sum[i])
            );
        end
    endgenerate

    sky130_fd_sc_hd__inv_1 u_carry (
        .A (g[LEVELS][WIDTH-1]),
        .Y (carry_out)
    );

endmodule
