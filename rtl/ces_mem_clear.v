// Zero fill of every macro after core reset
module ces_mem_clear (
    input  wire       clk,
    input  wire       rst_n,
    output reg        clear_en,
    output reg  [8:0] clear_addr,
    output reg        clear_done
);

    wire last_address;

    assign last_address = &clear_addr;

    // The address advances with clear_en as its carry in, so it needs no enable.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_en   <= 1'b1;
            clear_addr <= 9'd0;
            clear_done <= 1'b0;
        end else begin
            clear_addr <= clear_addr + {8'd0, clear_en};
            if (clear_en && last_address) begin
                clear_en   <= 1'b0;
                clear_done <= 1'b1;
            end
        end
    end

endmodule
