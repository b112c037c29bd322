`timescale 1ns/1ps

// Four-state reset run of a ces_top netlist
module reset_sim_tb;

    // Clocks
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

    // Idle inputs
    reg         core_rst_n = 1'b1;
    reg         hresetn = 1'b1;
    reg         tdm_rst_n = 1'b1;
    reg         hsel = 1'b0;
    reg  [11:0] haddr = 12'd0;
    reg  [1:0]  htrans = 2'b00;
    reg         hwrite = 1'b0;
    reg  [2:0]  hsize = 3'd2;
    reg  [31:0] hwdata = 32'd0;

    wire        gem_ready;
    wire [31:0] hrdata;
    wire        hreadyout;
    wire        hresp;
    wire [15:0] trib_clk;
    wire [15:0] trib_data;
    wire [15:0] trib_frame;
    wire        irq;
    wire [15:0] scan_out;

    // One slave on the bus
    wire hready = hreadyout;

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
        .hresetn        (hresetn),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hready),
        .hrdata         (hrdata),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .tdm_ref        (tdm_ref),
        .tdm_rst_n      (tdm_rst_n),
        .trib_clk       (trib_clk),
        .trib_data      (trib_data),
        .trib_frame     (trib_frame),
        .irq            (irq),
        .scan_clk       (1'b0),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n)
    );

    // Unknown outputs, each bit reported once
    integer unknown_count = 0;
    reg [15:0] reported_clk = 16'd0;
    reg [15:0] reported_data = 16'd0;
    reg [15:0] reported_frame = 16'd0;
    reg [3:0] reported_single = 4'd0;
    string unknown_names = "";
    integer errors = 0;

    task note_unknown;
        input string name;
        begin
            unknown_count = unknown_count + 1;
            if (unknown_count == 1) begin
                unknown_names = name;
            end else begin
                unknown_names = {unknown_names, ", ", name};
            end
            $display("reset_sim: %s is unknown at %0.1f ns", name, $realtime);
        end
    endtask

    task check_outputs;
        integer bit_index;
        begin
            if (^gem_ready === 1'bx && !reported_single[0]) begin
                reported_single[0] = 1'b1;
                note_unknown("gem_ready");
            end
            if (^hreadyout === 1'bx && !reported_single[1]) begin
                reported_single[1] = 1'b1;
                note_unknown("hreadyout");
            end
            if (^hresp === 1'bx && !reported_single[2]) begin
                reported_single[2] = 1'b1;
                note_unknown("hresp");
            end
            if (^irq === 1'bx && !reported_single[3]) begin
                reported_single[3] = 1'b1;
                note_unknown("irq");
            end
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
                if (^trib_clk[bit_index] === 1'bx && !reported_clk[bit_index]) begin
                    reported_clk[bit_index] = 1'b1;
                    note_unknown($sformatf("trib_clk[%0d]", bit_index));
                end
                if (^trib_data[bit_index] === 1'bx && !reported_data[bit_index]) begin
                    reported_data[bit_index] = 1'b1;
                    note_unknown($sformatf("trib_data[%0d]", bit_index));
                end
                if (^trib_frame[bit_index] === 1'bx && !reported_frame[bit_index]) begin
                    reported_frame[bit_index] = 1'b1;
                    note_unknown($sformatf("trib_frame[%0d]", bit_index));
                end
            end
        end
    endtask

    // AHB read
    task ahb_read;
        input [11:0] address;
        input        check_value;
        input [31:0] expected;
        integer waits;
        begin
            @(posedge hclk);
            #1;
            hsel = 1'b1;
            haddr = address;
            htrans = 2'b10;
            hwrite = 1'b0;
            @(posedge hclk);
            #1;
            hsel = 1'b0;
            htrans = 2'b00;
            waits = 0;
            @(posedge hclk);
            while (hreadyout !== 1'b1 && waits < 40) begin
                waits = waits + 1;
                @(posedge hclk);
            end
            if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
                $display("reset_sim: read of 0x%03h ends with hreadyout %b, hresp %b", address, hreadyout, hresp);
                errors = errors + 1;
            end else if (^hrdata === 1'bx) begin
                $display("reset_sim: read of 0x%03h returns hrdata %b", address, hrdata);
                note_unknown($sformatf("hrdata (read of 0x%03h)", address));
            end else if (check_value && hrdata !== expected) begin
                $display("reset_sim: read of 0x%03h returns 0x%08h, expected 0x%08h", address, hrdata, expected);
                errors = errors + 1;
            end else begin
                $display("reset_sim: read of 0x%03h returns 0x%08h after %0d wait states", address, hrdata, waits);
            end
        end
    endtask

    // Resets
    // They assert with an edge and end apart. hresetn ends just after a
    // rising hclk edge, as the fabric releases it.
    initial begin
        #2.0;
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        tdm_rst_n = 1'b0;
        #300.0;
        tdm_rst_n = 1'b1;
        #37.0;
        core_rst_n = 1'b1;
        @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
    end

    // Memory clear, then the outputs for 3 us with register reads
    localparam real CLEAR_TIMEOUT_NS = 20000.0;
    localparam real WATCH_NS = 3000.0;
    real ready_at;

    initial begin
        wait (hresetn === 1'b1 && core_rst_n === 1'b1 && tdm_rst_n === 1'b1);
        fork : wait_ready
            begin
                wait (gem_ready === 1'b1);
                disable wait_ready;
            end
            begin
                #(CLEAR_TIMEOUT_NS);
                disable wait_ready;
            end
        join
        ready_at = $realtime;
        if (gem_ready !== 1'b1) begin
            check_outputs;
            $display("RESET SIM FAIL: gem_ready is %b %0.0f ns after the resets", gem_ready, CLEAR_TIMEOUT_NS);
            $finish;
        end
        $display("reset_sim: gem_ready rises at %0.1f ns", ready_at);

        fork
            begin : watch
                while ($realtime < ready_at + WATCH_NS) begin
                    check_outputs;
                    #1.0;
                end
            end
            begin
                ahb_read(12'h000, 1'b1, 32'hCE51_0001);
                ahb_read(12'h004, 1'b0, 32'd0);
                ahb_read(12'h200, 1'b1, 32'h0800_0000);
                ahb_read(12'h400, 1'b1, 32'd0);
            end
        join

        if (unknown_count > 0) begin
            $display("RESET SIM FAIL: unknown %s", unknown_names);
        end else if (errors > 0) begin
            $display("RESET SIM FAIL: %0d register reads wrong", errors);
        end else begin
            $display("RESET SIM PASS");
        end
        $finish;
    end

endmodule
