// Filter-state macro, port 0 write only, port 1 read through a latch
module ces_state_ram (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        clear_en,
    input  wire [7:0]  clear_addr,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output wire [31:0] rd_data
);

    // Port 1 clock, also the gate of the read-data latches
    wire read_clock = clk;

    // Write port, the clear sequence takes precedence
    wire        write_select  = clear_en | wr_en;
    wire [7:0]  write_address = clear_en ? clear_addr : wr_addr;
    wire [31:0] write_data    = clear_en ? 32'd0 : wr_data;

    wire [31:0] macro_read_data;

    sky130_sram_1kbyte_1rw1r_32x256_8 #(
        .VERBOSE (0)
    ) u_sram (
        .clk0   (clk),
        .csb0   (test_mode | ~write_select),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (write_address),
        .din0   (write_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .dout0  (),
        /* verilator lint_on PINCONNECTEMPTY */
        .clk1   (read_clock),
        .csb1   (test_mode | ~rd_en),
        .addr1  (rd_addr),
        .dout1  (macro_read_data)
    );

    // The macro drops its read data shortly after the next rising edge of its
    // port 1 clock, and that clock may be scheduled early. The latches close on
    // that same edge, so the data is held until the capturing flops have sampled it.
    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : hold
            sky130_fd_sc_hd__dlxtn_1 u_latch (
                .D      (macro_read_data[i]),
                .GATE_N (read_clock),
                .Q      (rd_data[i])
            );
        end
    endgenerate

    // Port checks
    always @(posedge clk) begin
        assert (test_mode || (^{clear_en, wr_en, rd_en} !== 1'bx))
            else $error("ces_state_ram: unknown request");
        assert (test_mode || !(clear_en && wr_en))
            else $error("ces_state_ram: write request during clear");
        assert (test_mode || !(rd_en && write_select && (rd_addr == write_address)))
            else $error("ces_state_ram: read and write on address %0d in one cycle", rd_addr);
    end

endmodule
