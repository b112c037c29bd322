// Sample queue between the timing difference unit and the loop engine
module sample_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push,
    input  wire [31:0] push_data,
    input  wire [15:0] kill,
    output wire        full,
    input  wire        pop,
    output wire        valid,
    output wire [31:0] head,
    output wire        head_live,
    output reg  [5:0]  high_water
);

    genvar e;

    reg  [4:0]    write_index;
    reg  [4:0]    read_index;
    reg  [5:0]    count;
    wire [1023:0] entry_all;
    wire [31:0]   live_all;
    wire          push_ok;
    wire          pop_ok;

    assign full      = count[5];
    assign valid     = (count != 6'd0);
    assign push_ok   = push & ~full;
    assign pop_ok    = pop & valid;
    assign head      = entry_all[32*read_index +: 32];
    assign head_live = live_all[read_index];

    // Entries. An entry dies while its circuit is killed, so that a sample
    // queued before a restart never reaches the new run.
    generate
        for (e = 0; e < 32; e = e + 1) begin : g_entry
            localparam [4:0] INDEX = e;

            wire       entry_clk;
            wire       write_here = push_ok & (write_index == INDEX);
            reg [31:0] entry;
            reg        live;

            ces_icg u_icg (
                .clk         (clk),
                .enable      (write_here),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_data;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    live <= 1'b0;
                else if (write_here)
                    live <= ~kill[push_data[31:28]];
                else if (kill[entry[31:28]])
                    live <= 1'b0;
            end

            assign entry_all[32*e +: 32] = entry;
            assign live_all[e]           = live;
        end
    endgenerate

    // Pointers, occupancy and high-water mark
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 5'd0;
            read_index  <= 5'd0;
            count       <= 6'd0;
            high_water  <= 6'd0;
        end else begin
            write_index <= write_index + {4'd0, push_ok};
            read_index  <= read_index + {4'd0, pop_ok};
            count       <= count + {5'd0, push_ok} - {5'd0, pop_ok};
            if (count > high_water) begin
                high_water <= count;
            end
        end
    end

endmodule
