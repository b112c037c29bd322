// Loop-filter multiplier, 28-bit signed by 16-bit unsigned, two register stages.
// The first stage reduces the partial products to a sum and a carry row with
// a carry-save tree, and the second stage adds the two rows.
module dpll_mult (
    input  wire        clk,
    input  wire [27:0] multiplicand,
    input  wire [15:0] multiplier,
    output reg  [43:0] product
);

    localparam WIDTH  = 44;
    localparam ROWS   = 17;
    localparam LEVELS = 6;

    // Rows left after a number of 3:2 compression levels
    function integer rows_after;
        input integer levels;
        integer count;
        integer step;
        begin
            count = ROWS;
            for (step = 0; step < levels; step = step + 1)
                count = 2 * (count / 3) + count % 3;
            rows_after = count;
        end
    endfunction

    // Partial products with the sign bit inverted. The correction for all
    // sixteen sign bits, 2^43 + 2^27 modulo 2^44, is the last row.
    genvar level;
    genvar row;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : stage
            localparam COUNT = rows_after(level);

            wire [WIDTH-1:0] rows [0:COUNT-1];

            if (level == 0) begin : partial
                for (row = 0; row < 16; row = row + 1) begin : term
                    wire [27:0] value = {~(multiplier[row] & multiplicand[27]), multiplicand[26:0] & {27{multiplier[row]}}};

                    assign rows[row] = {{(WIDTH-28){1'b0}}, value} << row;
                end

                assign rows[16] = 44'h800_0800_0000;
            end else begin : compress
                localparam PREVIOUS = rows_after(level - 1);
                localparam GROUPS   = PREVIOUS / 3;

                // Carry-save 3:2 step on whole rows
                for (row = 0; row < GROUPS; row = row + 1) begin : group
                    wire [WIDTH-1:0] x = stage[level-1].rows[3*row];
                    wire [WIDTH-1:0] y = stage[level-1].rows[3*row+1];
                    wire [WIDTH-1:0] z = stage[level-1].rows[3*row+2];
                    wire [WIDTH-2:0] majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);

                    assign rows[2*row]   = x ^ y ^ z;
                    assign rows[2*row+1] = {majority, 1'b0};
                end

                for (row = 0; row < PREVIOUS % 3; row = row + 1) begin : pass
                    assign rows[2*GROUPS+row] = stage[level-1].rows[3*GROUPS+row];
                end
            end
        end
    endgenerate

    reg [WIDTH-1:0] sum_row;
    reg [WIDTH-1:0] carry_row;

    always @(posedge clk) begin
        sum_row   <= stage[LEVELS].rows[0];
        carry_row <= stage[LEVELS].rows[1];
    end

    // Final addition
    wire [39:0] low_sum;
    wire        low_carry;

    ces_prefix_add40 u_adder (
        .a         (sum_row[39:0]),
        .b         (carry_row[39:0]),
        .sum       (low_sum),
        .carry_out (low_carry)
    );

    wire [3:0] high_sum = sum_row[43:40] + carry_row[43:40] + {3'd0, low_carry};

    always @(posedge clk) begin
        product <= {high_sum, low_sum};
    end

endmodule
