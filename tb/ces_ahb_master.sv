`timescale 1ns/1ps

// AHB-Lite master and protocol monitor for the testbench
module ces_ahb_master (
  input  wire        hclk,
  input  wire        hresetn,
  output reg         hsel,
  output reg  [11:0] haddr,
  output reg  [1:0]  htrans,
  output reg         hwrite,
  output reg  [2:0]  hsize,
  output reg  [31:0] hwdata,
  output wire        hready,
  input  wire [31:0] hrdata,
  input  wire        hreadyout,
  input  wire        hresp
);

  localparam [1:0] IDLE = 2'b00;
  localparam [1:0] BUSY = 2'b01;
  localparam [1:0] NONSEQ = 2'b10;

  // a second slave on the bus, which may stretch its own data phases
  reg other_wait;
  assign hready = hreadyout & ~other_wait;

  integer errors;
  integer transfers;
  integer error_responses;
  integer wait_cycles;
  integer max_core_wait;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = 0;
    other_wait = 0;
    errors = 0;
    transfers = 0;
    error_responses = 0;
    wait_cycles = 0;
    max_core_wait = 0;
  end

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 30)
      $display("ERROR t=%0.1f ahb: %s", $realtime, text);
  endtask

  function automatic bit is_core(input [11:0] addr);
    return addr >= 12'h200 && addr <= 12'h7FF;
  endfunction

  function automatic bit is_cfg(input [11:0] addr);
    return (addr >= 12'h010 && addr <= 12'h02B) || (addr >= 12'h100 && addr <= 12'h13F);
  endfunction

  // ------------------------------------------------------------------
  // Transfer list
  // ------------------------------------------------------------------

  localparam integer LIST = 64;
  reg [11:0] x_addr [0:LIST-1];
  reg        x_write [0:LIST-1];
  reg [2:0]  x_size [0:LIST-1];
  reg [31:0] x_wdata [0:LIST-1];
  reg [31:0] x_rdata [0:LIST-1];
  reg        x_error [0:LIST-1];
  real       x_t_req [0:LIST-1];
  real       x_t_resp [0:LIST-1];
  integer    x_waits [0:LIST-1];
  reg        x_busy_before [0:LIST-1];
  integer    x_count;

  reg bus_lock;
  initial bus_lock = 0;

  // Transfers are executed by one server process; callers fill the list
  // and wait for it.
  integer request_count;
  integer request_length;
  integer complete_count;
  initial begin
    request_count = 0;
    complete_count = 0;
    request_length = 0;
  end

  task automatic take_bus();
    while (bus_lock)
      @(posedge hclk);
    bus_lock = 1;
  endtask

  // The caller holds bus_lock from filling the list until it has read the
  // results, so that no other process can change the list in between.
  task automatic submit(input integer n);
    integer ticket;
    request_length = n;
    request_count = request_count + 1;
    ticket = request_count;
    while (complete_count != ticket)
      @(posedge hclk);
  endtask

  task automatic run(input integer n);
    take_bus();
    submit(n);
    bus_lock = 0;
  endtask

  always begin : server
    while (request_count == complete_count)
      @(posedge hclk);
    execute(request_length);
    complete_count = complete_count + 1;
  end

  // Runs x_addr[0..n-1] back to back. A BUSY cycle is inserted before a
  // transfer whose x_busy_before is set. On an ERROR the transfer waiting in
  // its address phase is cancelled, as AHB-Lite allows, and issued again.
  task automatic execute(input integer n);
    integer issued;
    integer in_data;
    integer done;
    integer pending;
    integer waits;
    reg     busy_sent;
    issued = 0;
    in_data = -1;
    done = 0;
    pending = -1;
    waits = 0;
    busy_sent = 0;

    @(posedge hclk);
    while (done < n) begin
      // drive the address phase for the next cycle
      if (issued < n && pending < 0) begin
        if (x_busy_before[issued] && !busy_sent) begin
          hsel <= 1;
          htrans <= BUSY;
          haddr <= x_addr[issued];
          hwrite <= x_write[issued];
          hsize <= x_size[issued];
          busy_sent = 1;
        end else begin
          hsel <= 1;
          htrans <= busy_sent ? 2'b11 : NONSEQ;
          haddr <= x_addr[issued];
          hwrite <= x_write[issued];
          hsize <= x_size[issued];
          pending = issued;
          busy_sent = 0;
        end
      end else if (pending < 0) begin
        hsel <= 0;
        htrans <= IDLE;
      end

      @(posedge hclk);
      if (!hresetn) begin
        fail("hresetn asserted during a transfer list");
        hsel <= 0;
        htrans <= IDLE;
        return;
      end

      if (hready) begin
        // the data phase completes
        if (in_data >= 0) begin
          x_rdata[in_data] = hrdata;
          x_error[in_data] = hresp;
          x_t_resp[in_data] = $realtime;
          x_waits[in_data] = waits;
          if (!hresp && x_write[in_data] && x_size[in_data] == 3'd2)
            ces_tb.model.ahb_write(x_addr[in_data], x_wdata[in_data]);
          done = done + 1;
          transfers = transfers + 1;
        end
        waits = 0;
        // the address phase is taken
        if (pending >= 0) begin
          in_data = pending;
          x_t_req[in_data] = $realtime;
          if (x_write[in_data])
            hwdata <= x_wdata[in_data];
          issued = issued + 1;
          pending = -1;
        end else
          in_data = -1;
      end else begin
        waits = waits + 1;
        wait_cycles = wait_cycles + 1;
        if (hresp && pending >= 0) begin
          // cancel the waiting transfer, it is issued again later
          hsel <= 0;
          htrans <= IDLE;
          pending = -1;
          @(posedge hclk);
          if (!(hready && hresp))
            fail("ERROR response without its second cycle");
          x_rdata[in_data] = hrdata;
          x_error[in_data] = 1;
          x_t_resp[in_data] = $realtime;
          x_waits[in_data] = waits;
          done = done + 1;
          transfers = transfers + 1;
          waits = 0;
          in_data = -1;
        end
      end
    end
    hsel <= 0;
    htrans <= IDLE;
  endtask

  task automatic write(input [11:0] addr, input [31:0] data, output bit error);
    take_bus();
    x_addr[0] = addr;
    x_write[0] = 1;
    x_size[0] = 3'd2;
    x_wdata[0] = data;
    x_busy_before[0] = 0;
    submit(1);
    error = x_error[0];
    bus_lock = 0;
  endtask

  task automatic read(input [11:0] addr, output [31:0] data, output bit error,
                      output real t_req, output real t_resp);
    take_bus();
    x_addr[0] = addr;
    x_write[0] = 0;
    x_size[0] = 3'd2;
    x_wdata[0] = 0;
    x_busy_before[0] = 0;
    submit(1);
    data = x_rdata[0];
    error = x_error[0];
    t_req = x_t_req[0];
    t_resp = x_t_resp[0];
    bus_lock = 0;
  endtask

  // A transfer on the bus for another slave, which inserts wait states
  task automatic foreign(input integer stretch);
    integer i;
    while (bus_lock)
      @(posedge hclk);
    bus_lock = 1;
    @(posedge hclk);
    hsel <= 0;
    htrans <= NONSEQ;
    haddr <= 12'h010;
    hwrite <= 1;
    hsize <= 3'd2;
    @(posedge hclk);
    htrans <= IDLE;
    hwdata <= 32'hDEAD_BEEF;
    other_wait <= 1;
    for (i = 1; i < stretch; i = i + 1)
      @(posedge hclk);
    other_wait <= 0;
    @(posedge hclk);
    bus_lock = 0;
  endtask

  // ------------------------------------------------------------------
  // Protocol monitor
  // ------------------------------------------------------------------

  reg        dp_active;
  reg        dp_write;
  reg [11:0] dp_addr;
  reg [2:0]  dp_size;
  reg        error_first;
  integer    dp_waits;
  reg        core_in_reset_view;

  initial begin
    dp_active = 0;
    error_first = 0;
    dp_waits = 0;
    core_in_reset_view = 0;
  end

  integer reset_edges;
  initial reset_edges = 0;

  // The slave loads hrdata only for the read that completes next, so it
  // holds between reads
  reg [31:0] hrdata_seen;
  always @(posedge hclk) begin
    if (hresetn && reset_edges == 0 && hrdata !== hrdata_seen && !(dp_active && !dp_write && hreadyout))
      fail($sformatf("hrdata changed from %h to %h outside a read's last cycle", hrdata_seen, hrdata));
    hrdata_seen <= hrdata;
  end

  always @(posedge hclk) begin
    reset_edges <= hresetn ? 0 : reset_edges + 1;
    if (!hresetn) begin
      // judged once the reset has had two hclk edges to act
      if ((hreadyout !== 1'b1 || hresp !== 1'b0) && reset_edges >= 2)
        fail("slave in reset must drive hreadyout high and hresp low");
      dp_active <= 0;
      error_first <= 0;
    end else begin
      if (hreadyout === 1'bx || hresp === 1'bx)
        fail("hreadyout or hresp unknown");
      if (error_first) begin
        if (!(hreadyout && hresp))
          fail("second ERROR cycle missing");
      end else if (hresp && hreadyout)
        fail("ERROR with hreadyout high in its first cycle");
      error_first <= hresp && !hreadyout;

      if (!dp_active) begin
        if (!hreadyout || hresp)
          fail("no transfer in its data phase, yet not a zero-wait OKAY");
      end else if (hreadyout) begin
        // completion: judge the number of wait states
        if (!hresp) begin
          if (dp_size != 3'd2)
            fail($sformatf("size %0d answered OKAY", dp_size));
          else if (is_core(dp_addr)) begin
            if (!dp_write && dp_waits < 1)
              fail($sformatf("core read %h without a wait state", dp_addr));
            if (dp_write && dp_waits != 0)
              fail($sformatf("core write %h with %0d wait states", dp_addr, dp_waits));
            if (!dp_write && dp_waits > max_core_wait)
              max_core_wait = dp_waits;
            if (!dp_write && dp_waits > 40)
              fail($sformatf("core read %h took %0d wait states", dp_addr, dp_waits));
          end else begin
            if (!dp_write && dp_waits != 1)
              fail($sformatf("hclk register read %h with %0d wait states", dp_addr, dp_waits));
            if (dp_write && !is_cfg(dp_addr) && dp_waits != 0)
              fail($sformatf("hclk register write %h with %0d wait states", dp_addr, dp_waits));
            if (dp_write && dp_waits > 200)
              fail($sformatf("configuration write %h held %0d cycles", dp_addr, dp_waits));
          end
        end else begin
          if (dp_size == 3'd2 && !(is_core(dp_addr)))
            fail($sformatf("ERROR for a word access to %h", dp_addr));
        end
      end else if (!hresp) begin
        if (dp_waits > 400)
          fail("hreadyout stuck low");
      end

      if (hreadyout && other_wait == 1'b0) begin
        dp_active <= hsel && htrans[1];
        dp_write <= hwrite;
        dp_addr <= haddr;
        dp_size <= hsize;
        dp_waits <= 0;
      end else if (!other_wait)
        dp_waits <= dp_waits + 1;
      else begin
        // the other slave's data phase
        dp_active <= 0;
      end
    end
  end

endmodule
