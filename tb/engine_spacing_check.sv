`timescale 1ns/1ps

// Read-after-write check of integrator jobs issued five cycles apart
module engine_spacing_check;

  wire         clk           = ces_tb.dut.core_clk_root;
  wire         rst_n         = ces_tb.dut.u_dpll.rst_n;
  wire         issue         = ces_tb.dut.u_dpll.issue;
  wire [3:0]   issue_circuit = ces_tb.dut.u_dpll.pending_circuit;
  wire         write_select  = ces_tb.dut.st_a.write_select;
  wire [7:0]   write_address = ces_tb.dut.st_a.write_address;
  wire [63:0]  write_data    = {ces_tb.dut.st_b.write_data, ces_tb.dut.st_a.write_data};
  wire         read_enable   = ces_tb.dut.st_a.rd_en;
  wire [7:0]   read_address  = ces_tb.dut.st_a.rd_addr;
  wire [63:0]  read_data     = {ces_tb.dut.st_b.rd_data, ces_tb.dut.st_a.rd_data};

  // Rows 0 and 1 of each circuit, indexed {circuit, row}
  reg [63:0] written [0:31];
  integer    outstanding [0:31];
  integer    last_issue [0:15];
  reg        follower [0:15];
  integer    follower_cycle [0:15];

  integer cycle = 0;
  integer pairs = 0;
  integer reads_checked = 0;
  integer failures = 0;
  integer issues = 0;
  integer shortest = 1 << 30;
  integer spacing_count [1:16];

  reg        data_due = 0;
  reg [63:0] data_expected;
  reg [7:0]  data_address;

  initial
    for (int s = 1; s <= 16; s++)
      spacing_count[s] = 0;

  task automatic complain(input string text);
    failures = failures + 1;
    ces_tb.fail($sformatf("engine spacing: %s", text));
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        outstanding[i] = 0;
        written[i] = 64'd0;
      end
      for (int c = 0; c < 16; c++) begin
        last_issue[c] = -1000;
        follower[c] = 0;
      end
      data_due = 0;
    end else begin

      // Read data of the read taken at the previous edge
      if (data_due && read_data !== data_expected)
        complain($sformatf("row %0d of circuit %0d read %h at cycle %0d, the earlier job wrote %h",
                           data_address[3:0], data_address[7:4], read_data, cycle - 1, data_expected));
      data_due = 0;

      // Read taken at this edge, before any write of the same edge
      if (read_enable && read_address[3:1] == 3'd0 && follower[read_address[7:4]]) begin
        integer index;
        index = {read_address[7:4], read_address[0]};
        reads_checked = reads_checked + 1;
        if (outstanding[index] != 1)
          complain($sformatf("job of circuit %0d issued at cycle %0d reads row %0d at cycle %0d, before the earlier job's write",
                             read_address[7:4], follower_cycle[read_address[7:4]], read_address[0], cycle));
        data_due = 1;
        data_expected = written[index];
        data_address = read_address;
      end

      // Write taken at this edge
      if (write_select && write_address[3:1] == 3'd0) begin
        integer index;
        index = {write_address[7:4], write_address[0]};
        written[index] = write_data;
        if (outstanding[index] > 0)
          outstanding[index] = outstanding[index] - 1;
      end

      // Issue in the cycle that ends at this edge
      if (issue) begin
        integer spacing;
        spacing = cycle - last_issue[issue_circuit];
        issues = issues + 1;
        if (spacing <= 16) begin
          spacing_count[spacing] = spacing_count[spacing] + 1;
          if (spacing < shortest)
            shortest = spacing;
        end
        if (spacing < 5)
          complain($sformatf("circuit %0d issued %0d cycles after its previous job, at cycle %0d",
                             issue_circuit, spacing, cycle));
        follower[issue_circuit] = (spacing == 5);
        follower_cycle[issue_circuit] = cycle;
        if (spacing == 5)
          pairs = pairs + 1;
        last_issue[issue_circuit] = cycle;
        outstanding[{issue_circuit, 1'b0}] = outstanding[{issue_circuit, 1'b0}] + 1;
        outstanding[{issue_circuit, 1'b1}] = outstanding[{issue_circuit, 1'b1}] + 1;
      end
    end
  end

  // Spacings up to 16 cycles, and the verdict
  final begin
    string histogram;
    histogram = "";
    for (int s = 5; s <= 16; s++)
      histogram = {histogram, $sformatf(" %0d:%0d", s, spacing_count[s])};
    $display("engine spacing: %0d jobs issued, %0d pairs of one circuit exactly five cycles apart, %0d reads checked",
             issues, pairs, reads_checked);
    $display("engine spacing: same-circuit spacings in cycles (spacing:count)%s", histogram);
    if (failures == 0 && pairs > 0 && reads_checked >= pairs)
      $display("ENGINE SPACING PASS");
    else if (pairs == 0)
      $display("ENGINE SPACING FAIL: no two jobs of one circuit were issued five cycles apart");
    else
      $display("ENGINE SPACING FAIL: %0d failures", failures);
  end

endmodule

// The check reads signals inside the design, which the sign-off bench must
// not do, so it is bound only into the spacing run's own build.
bind ces_tb engine_spacing_check spacing_check ();
