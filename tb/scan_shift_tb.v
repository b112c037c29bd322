`timescale 1ns/1ps

// Scan shift through every chain of a ces_top netlist
module scan_shift_tb;

    localparam CHAINS = 16;
    localparam MAX_CYCLES = 8192;
    localparam CHECKED = 256;

    // Functional clocks keep running, so the root muxes must hold them off.
    // The resets are asserted, so test_mode must hold them inactive.
    reg core_clk = 1'b0;
    reg hclk = 1'b0;
    reg tdm_ref = 1'b0;

    initial begin
        #0.9;
        forever #6.0 core_clk = ~core_clk;
    end

    initial begin
        #3.7;
        forever #10.0 hclk = ~hclk;
    end

    initial begin
        #1.3;
        forever #7.629 tdm_ref = ~tdm_ref;
    end

    reg         scan_clk = 1'b0;
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    wire        gem_ready;
    wire [31:0] hrdata;
    wire        hreadyout;
    wire        hresp;
    wire [15:0] trib_clk;
    wire [15:0] trib_data;
    wire [15:0] trib_frame;
    wire        irq;

    ces_top dut (
        .gem_valid      (1'b0),
        .gem_ready      (gem_ready),
        .gem_data       (32'd0),
        .gem_port_id    (12'd0),
        .gem_sof        (1'b0),
        .gem_eof        (1'b0),
        .gem_err        (1'b0),
        .pon_sfc        (30'd0),
        .pon_frame_sync (1'b0),
        .pon_eqd        (32'd0),
        .pon_eqd_load   (1'b0),
        .hclk           (hclk),
        .hresetn        (1'b0),
        .hsel           (1'b0),
        .haddr          (12'd0),
        .htrans         (2'b00),
        .hwrite         (1'b0),
        .hsize          (3'd2),
        .hwdata         (32'd0),
        .hready         (1'b1),
        .hrdata         (hrdata),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .tdm_ref        (tdm_ref),
        .tdm_rst_n      (1'b0),
        .trib_clk       (trib_clk),
        .trib_data      (trib_data),
        .trib_frame     (trib_frame),
        .irq            (irq),
        .scan_clk       (scan_clk),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .core_clk       (core_clk),
        .core_rst_n     (1'b0)
    );

    // Chains from the trace, one line each: index, flops, inverted
    integer length [0:CHAINS-1];
    reg     inverted [0:CHAINS-1];
    integer cycles;

    task read_chains;
        reg [8*256-1:0] path;
        integer handle;
        integer fields;
        integer index;
        integer flops;
        integer polarity;
        integer chain;
        begin
            if (!$value$plusargs("chains=%s", path)) begin
                $display("SCAN SHIFT FAIL: no +chains= file");
                $finish;
            end
            handle = $fopen(path, "r");
            if (handle == 0) begin
                $display("SCAN SHIFT FAIL: cannot read %0s", path);
                $finish;
            end
            cycles = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                fields = $fscanf(handle, "%d %d %d\n", index, flops, polarity);
                if (fields != 3 || index != chain || flops < 1 || flops + CHECKED > MAX_CYCLES) begin
                    $display("SCAN SHIFT FAIL: line %0d of %0s is not chain %0d", chain + 1, path, chain);
                    $finish;
                end
                length[chain] = flops;
                inverted[chain] = polarity;
                if (flops + CHECKED > cycles) begin
                    cycles = flops + CHECKED;
                end
            end
            $fclose(handle);
        end
    endtask

    // Pattern sources, one 32-bit LFSR per chain
    reg [31:0] lfsr [0:CHAINS-1];
    reg [MAX_CYCLES:1] sent [0:CHAINS-1];
    reg [MAX_CYCLES:1] seen [0:CHAINS-1];

    integer chain;
    integer cycle;

    // Shift. Before rising edge n, scan_out is sampled into seen[n] and
    // scan_in takes sent[n]. A chain of L flops must give seen[n] = sent[n - L],
    // inverted where the trace says so.
    initial begin
        read_chains;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9) | 32'd1;
        end
        #40.0;
        for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                seen[chain][cycle] = scan_out[chain];
                sent[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'd0);
            end
            #20.0;
            scan_clk = 1'b1;
            #20.0;
            scan_clk = 1'b0;
        end
        check;
    end

    // Each chain against its own length, and the delay found when it fails
    integer failed = 0;
    string failed_chains = "";

    function integer mismatches;
        input integer chain;
        input integer delay;
        input integer first;
        integer n;
        begin
            mismatches = 0;
            for (n = first; n <= cycles; n = n + 1) begin
                if (seen[chain][n] !== (sent[chain][n - delay] ^ inverted[chain])) begin
                    mismatches = mismatches + 1;
                end
            end
        end
    endfunction

    task check;
        integer wrong;
        integer delay;
        integer found;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                wrong = mismatches(chain, length[chain], length[chain] + 1);
                if (wrong == 0 && inverted[chain]) begin
                    $display("scan_shift: chain %2d, %4d flops, %0d bits arrive inverted after %0d cycles",
                             chain, length[chain], cycles - length[chain], length[chain]);
                end else if (wrong == 0) begin
                    $display("scan_shift: chain %2d, %4d flops, %0d bits arrive after %0d cycles",
                             chain, length[chain], cycles - length[chain], length[chain]);
                end else begin
                    found = -1;
                    for (delay = 0; delay < cycles - CHECKED + 1 && found < 0; delay = delay + 1) begin
                        if (mismatches(chain, delay, cycles - CHECKED + 1) == 0) begin
                            found = delay;
                        end
                    end
                    if (found >= 0) begin
                        $display("scan_shift: chain %2d, %4d flops, %0d of %0d bits wrong, the pattern arrives after %0d cycles",
                                 chain, length[chain], wrong, cycles - length[chain], found);
                    end else begin
                        $display("scan_shift: chain %2d, %4d flops, %0d of %0d bits wrong, the pattern does not arrive",
                                 chain, length[chain], wrong, cycles - length[chain]);
                    end
                    failed = failed + 1;
                    if (failed == 1) begin
                        failed_chains = $sformatf("%0d", chain);
                    end else begin
                        failed_chains = {failed_chains, $sformatf(", %0d", chain)};
                    end
                end
            end
            if (failed > 0) begin
                $display("SCAN SHIFT FAIL: chains %s", failed_chains);
            end else begin
                $display("SCAN SHIFT PASS");
            end
            $finish;
        end
    endtask

endmodule
