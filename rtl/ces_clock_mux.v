// Root clock mux: scan_clk replaces the functional clock in test mode
module ces_clock_mux (
    input  wire func_clk,
    input  wire scan_clk,
    input  wire test_mode,
    output wire clk_out
);

    sky130_fd_sc_hd__mux2_4 u_mux (
        .A0 (func_clk),
        .A1 (scan_clk),
        .S  (test_mode),
        .X  (clk_out)
    );

endmodule
