// Jitter-buffer macro: port 0 writes, port 1 reads
module ces_jb_ram (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        clear_en,
    input  wire [8:0]  clear_addr,
    input  wire        wr_en,
    input  wire [8:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_en,
    input  wire [8:0]  rd_addr,
    output wire [31:0] rd_data
);

    wire        write_select;
    wire [8:0]  write_address;
    wire [31:0] write_data;
    wire        write_chip_select_n;
    wire        read_chip_select_n;

    // Clear has priority over unit writes
    assign write_select  = clear_en | wr_en;
    assign write_address = clear_en ? clear_addr : wr_addr;
    assign write_data    = clear_en ? 32'd0 : wr_data;

    // Chip selects, inactive in test mode
    assign write_chip_select_n = ~write_select | test_mode;
    assign read_chip_select_n  = ~rd_en | test_mode;

    sky130_sram_2kbyte_1rw1r_32x512_8 #(
        .VERBOSE (0)
    ) u_sram (
        .clk0   (clk),
        .csb0   (write_chip_select_n),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (read_chip_select_n),
        .addr1  (rd_addr),
        .dout1  (rd_data)
    );

    // Read and write never meet on one word
    // Unknown selects before reset are not flagged.
    always @(posedge clk) begin
        assert ((!write_chip_select_n && !read_chip_select_n && write_address == rd_addr) !== 1'b1)
            else $error("jitter buffer: read and write of address %0d in one cycle", rd_addr);
    end

endmodule
