// Reset synchronizer: asynchronous assert, synchronous release
module ces_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    wire clear_n;

    reg meta;
    reg sync;

    // test_mode holds the reset inactive so that scan shift owns every flop,
    // these two included
    assign clear_n = rst_in_n | test_mode;

    always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            meta <= 1'b0;
            sync <= 1'b0;
        end else begin
            meta <= 1'b1;
            sync <= meta;
        end
    end

    assign rst_out_n = sync | test_mode;

endmodule
