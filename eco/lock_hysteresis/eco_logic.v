// New logic of release 1.1, synthesized on its own and inserted into release
// 1.0's final database. Every port is an existing 1.0 net, register or pin,
// or a cell that the insertion adds (gate copies, matching cell). Register
// names follow the patched RTL so that they match its full synthesis.

// Unlock threshold in the AHB slave and its read-back term
module lh_ahb_regs (
    input  wire [2:0]  gated_clk,
    input  wire        hresetn,
    input  wire [15:0] hwdata_high,
    input  wire [9:0]  phase_word,
    input  wire        core_wait,
    input  wire [15:0] hrdata_local,
    output wire [15:0] hrdata_next,
    output wire [15:0] unlock_thresh
);

    reg [31:16] lock_thresh;

    // Groups of at most six flops, each on a gate copy of its own
    genvar b;
    generate
        for (b = 16; b < 32; b = b + 1) begin : bit_group
            always @(posedge gated_clk[(b - 16) / 6] or negedge hresetn) begin
                if (!hresetn)
                    lock_thresh[b] <= 1'b0;
                else
                    lock_thresh[b] <= hwdata_high[b - 16];
            end
        end
    endgenerate

    // Release 1.0 reads LOCK_THRESH[31:16] as 0, so its read data can be
    // extended by an OR with the new term
    wire read_lock_thresh = (phase_word == 10'h00A) & ~core_wait;

    assign hrdata_next   = hrdata_local | ({16{read_lock_thresh}} & lock_thresh);
    assign unlock_thresh = lock_thresh;

endmodule

// Unlock threshold in the core's configuration capture
module lh_cfg_link (
    input  wire [2:0]  gated_clk,
    input  wire        rst_n,
    input  wire [15:0] cfg_bus_high,
    output wire [15:0] cfg_unlock_thresh
);

    reg [462:447] cfg_word;

    genvar b;
    generate
        for (b = 447; b < 463; b = b + 1) begin : bit_group
            always @(posedge gated_clk[(b - 447) / 6] or negedge rst_n) begin
                if (!rst_n)
                    cfg_word[b] <= 1'b0;
                else
                    cfg_word[b] <= cfg_bus_high[b - 447];
            end
        end
    endgenerate

    assign cfg_unlock_thresh = cfg_word;

endmodule

// Unlock test and the select by the comb circuit's lock bit in the engine
module lh_dpll (
    input  wire        clk,
    input  wire [15:0] filter_low,
    input  wire        lock_high_zero,
    input  wire        lock_high_ones,
    input  wire [15:0] cfg_lock_thresh,
    input  wire [15:0] cfg_unlock_thresh,
    input  wire [15:0] lock,
    input  wire [3:0]  comb_circuit,
    input  wire        lock_next,
    output wire        lock_result
);

    wire [15:0] unlock_thresh = (cfg_unlock_thresh != 16'd0) ? cfg_unlock_thresh : cfg_lock_thresh;

    reg unlock_low_within;
    reg unlock_low_carry;
    reg unlock_next;

    always @(posedge clk) begin
        unlock_low_within <= (filter_low <= unlock_thresh);
        unlock_low_carry  <= (filter_low > ~unlock_thresh);
        unlock_next       <= (lock_high_zero & unlock_low_within) | (lock_high_ones & unlock_low_carry);
    end

    assign lock_result = lock[comb_circuit] ? unlock_next : lock_next;

endmodule
