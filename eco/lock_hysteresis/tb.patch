diff -ruN a/tb/ces_ahb_master.sv b/tb/ces_ahb_master.sv
--- a/tb/ces_ahb_master.sv	2026-12-23 21:08:30.472372170 +0000
+++ b/tb/ces_ahb_master.sv	2026-12-23 22:47:08.305834509 +0000
@@ -292,6 +292,15 @@
   integer reset_edges;
   initial reset_edges = 0;
 
+  // The slave loads hrdata only for the read that completes next, so it
+  // holds between reads
+  reg [31:0] hrdata_seen;
+  always @(posedge hclk) begin
+    if (hresetn && reset_edges == 0 && hrdata !== hrdata_seen && !(dp_active && !dp_write && hreadyout))
+      fail($sformatf("hrdata changed from %h to %h outside a read's last cycle", hrdata_seen, hrdata));
+    hrdata_seen <= hrdata;
+  end
+
   always @(posedge hclk) begin
     reset_edges <= hresetn ? 0 : reset_edges + 1;
     if (!hresetn) begin
diff -ruN a/tb/ces_tb.sv b/tb/ces_tb.sv
--- a/tb/ces_tb.sv	2026-12-23 21:08:30.472690006 +0000
+++ b/tb/ces_tb.sv	2026-12-23 22:52:02.830339472 +0000
@@ -588,8 +588,34 @@
     gem.push_fragment(c, total, {seq, lbit, 1'b0, 4'b0000, lf}, ts, pid, bad_word, eof_word);
   endtask
 
+  // Fragment sizes from a repeating list, for the lock runs
+  integer tr_pattern [0:16*4-1];
+  integer tr_pattern_length [0:15];
+  integer tr_pattern_next [0:15];
+
+  initial begin
+    for (int c = 0; c < 16; c++) begin
+      tr_pattern_length[c] = 0;
+      tr_pattern_next[c] = 0;
+    end
+  end
+
+  task automatic set_pattern(input integer c, input integer first, input integer second = 0,
+                             input integer third = 0, input integer fourth = 0);
+    tr_pattern[4 * c] = first;
+    tr_pattern[4 * c + 1] = second;
+    tr_pattern[4 * c + 2] = third;
+    tr_pattern[4 * c + 3] = fourth;
+    tr_pattern_length[c] = (second == 0) ? 1 : (third == 0) ? 2 : (fourth == 0) ? 3 : 4;
+    tr_pattern_next[c] = 0;
+  endtask
+
   // the next fragment of a circuit's own sequence
   task automatic next_fragment(input integer c);
+    if (tr_pattern_length[c] > 0) begin
+      tr_frames[c] = tr_pattern[4 * c + tr_pattern_next[c]];
+      tr_pattern_next[c] = (tr_pattern_next[c] + 1) % tr_pattern_length[c];
+    end
     send_fragment(c, tr_frames[c], tr_seq[c], 1'b0, fragment_ts(c, tr_index[c]));
     tr_seq[c] = tr_seq[c] + 1;
     tr_index[c] = tr_index[c] + 1;
@@ -1572,7 +1598,9 @@
           phase = t - load_t[c];
           while (phase > load_word_ns[c])
             phase = phase - load_word_ns[c];
-          if (phase < 1800.0 || phase > load_word_ns[c] - 1800.0)
+          // The model takes a reset up to 1.9 us after a word load as next
+          // to it
+          if (phase < 2000.0 || phase > load_word_ns[c] - 2000.0)
             ok = 0;
         end
       if (!ok)
@@ -2495,6 +2523,598 @@
     finish_run();
   endtask
 
+  // ------------------------------------------------------------------
+  // Lock hysteresis: LOCK_THRESH holds U in [31:16] and L in [15:0]
+  // ------------------------------------------------------------------
+
+  // The lock runs keep the tributaries in reset for the most part, so every
+  // sample is an exact fill error. A repeating list of fragment sizes then
+  // gives each circuit a known y at every decimation. At R = 8 and E1, from
+  // an empty buffer, sizes (1, 4) hold y at 4, (1, 1, 1, 5) walk it through
+  // 22, 12, 15, 20 and 9, and (7) holds it at -28. Lists of two or more sizes
+  // can settle in more than one cycle after a change of list, so a check
+  // that needs one value uses a single size or starts from a restart.
+  // Traffic stops around every write of LOCK_THRESH, so that no decimation
+  // meets a threshold change, except in lock_word.
+
+  integer losses_seen [0:15];
+  integer irq_polls;
+
+  initial begin
+    for (int c = 0; c < 16; c++)
+      losses_seen[c] = 0;
+    irq_polls = 0;
+  end
+
+  // IRQ_STATUS[15:0] read and each set bit cleared, so that every
+  // loss-of-lock event is counted once. One read in four also goes to the
+  // model, whose queue of deferred IRQ checks is short.
+  task automatic poll_losses();
+    reg [31:0] data;
+    bit error;
+    real t_req;
+    real t_resp;
+    ahb.read(A_IRQ_STATUS, data, error, t_req, t_resp);
+    if (error)
+      fail("IRQ_STATUS read answered ERROR");
+    else begin
+      if (irq_polls % 4 == 0)
+        model.check_irq_status(data[20:0], t_req);
+      irq_polls = irq_polls + 1;
+      if (data[15:0] != 16'd0) begin
+        for (int c = 0; c < circuits; c++)
+          if (data[c])
+            losses_seen[c] = losses_seen[c] + 1;
+        reg_write(A_IRQ_STATUS, {16'd0, data[15:0]});
+      end
+    end
+  endtask
+
+  // Line-rate fragments on circuits first to last, until each has sent
+  // count more, with IRQ_STATUS polled throughout and the lock bits read now
+  // and then. Traffic then stops and the engine empties.
+  task automatic feed(input integer first, input integer last, input integer count);
+    integer base [0:15];
+    integer least;
+    integer polls;
+    for (int c = first; c <= last; c++) begin
+      base[c] = tr_sent[c];
+      tr_mode[c] = T_LINE;
+    end
+    feeder_on = 1;
+    polls = 0;
+    do begin
+      poll_losses();
+      if (polls % 16 == 0)
+        core_check(A_LOCK);
+      polls = polls + 1;
+      least = 1 << 30;
+      for (int c = first; c <= last; c++) begin
+        if (tr_sent[c] - base[c] >= count)
+          tr_mode[c] = T_NONE;
+        if (tr_sent[c] - base[c] < least)
+          least = tr_sent[c] - base[c];
+      end
+    end while (least < count && polls < 20000);
+    if (least < count)
+      fail($sformatf("only %0d fragments on some circuit", least));
+    feeder_on = 0;
+    drain_source();
+    wait_ns(1000.0);
+    poll_losses();
+  endtask
+
+  // The model's view catches up with the bench
+  task automatic model_catch_up();
+    wait_ns(model.lag_ns + 3000.0);
+    poll_losses();
+  endtask
+
+  task automatic check_losses(input integer c, input integer seen_before, input integer least, input integer most,
+                              input string phase);
+    integer losses;
+    losses = losses_seen[c] - seen_before;
+    if (losses < least || losses > most)
+      fail($sformatf("%s: circuit %0d lost lock %0d times, expected %0d to %0d", phase, c, losses, least, most));
+  endtask
+
+  // The model counts every loss of lock, and the bench must have seen as many
+  task automatic check_loss_count(input integer c);
+    if (losses_seen[c] != model.count_value[c * 8 + 7])
+      fail($sformatf("circuit %0d: %0d loss-of-lock events seen in IRQ_STATUS, the model made %0d", c,
+                     losses_seen[c], model.count_value[c * 8 + 7]));
+  endtask
+
+  task automatic lock_bring_up(input bit tributaries);
+    tdm_clock_on = tributaries;
+    bring_up();
+    reg_write(A_GAIN_ADAPT, {16'h0900, 16'h7000});
+    reg_write(A_IRQ_ENABLE, 32'h001F_FFFF);
+  endtask
+
+  task automatic write_thresholds(input [15:0] unlock, input [15:0] lock);
+    reg_write(A_LOCK_THRESH, {unlock, lock});
+    reg_check(A_LOCK_THRESH);
+    wait_cfg_idle();
+  endtask
+
+  // A restart empties the buffers, so that the sizes give y from the start
+  task automatic restart_circuits(input integer first, input integer last);
+    for (int c = first; c <= last; c++)
+      set_circuit(c, 0, tr_t1[c], 0, 0, tr_port[c]);
+    wait_cfg_idle();
+    for (int c = first; c <= last; c++)
+      set_circuit(c, 1, tr_t1[c], 0, 0, tr_port[c]);
+    wait_cfg_idle();
+  endtask
+
+  // lock_hysteresis: L = 14 and U = 22, then U = 0. Circuit 0 walks y
+  // through 9 to 22, circuit 1 between -13 and -15, circuit 2 (T1) through
+  // 13, 16 and 19. Circuits 3 and 4 lock at y = 4 and then fall at 24 and
+  // -28.
+  task automatic test_lock_hysteresis();
+    integer seen [0:15];
+    integer held [0:15];
+    reg [31:0] data;
+    lock_bring_up(0);
+    write_thresholds(16'd22, 16'd14);
+    for (int c = 0; c < 5; c++)
+      tr_t1[c] = (c == 2);
+    for (int c = 0; c < 5; c++)
+      set_circuit(c, 1, tr_t1[c], 0, 0, tr_port[c]);
+    wait_cfg_idle();
+    set_pattern(0, 1, 1, 1, 5);
+    set_pattern(1, 1, 8, 3);
+    set_pattern(2, 1, 1, 2, 4);
+    set_pattern(3, 1, 4);
+    set_pattern(4, 1, 4);
+
+    // U = 22: no circuit in the band falls
+    feed(0, 4, 48);
+    sweep_reads();
+    set_pattern(3, 1);
+    set_pattern(4, 7);
+    feed(0, 4, 48);
+    model_catch_up();
+    for (int c = 0; c < 5; c++) begin
+      seen[c] = losses_seen[c];
+      held[c] = model.lock_held[c];
+      check_loss_count(c);
+    end
+    for (int c = 0; c < 3; c++) begin
+      check_losses(c, 0, 0, 0, "U = 22");
+      if (held[c] < 3)
+        fail($sformatf("U = 22: circuit %0d was held by U at only %0d decimations", c, held[c]));
+    end
+    check_losses(3, 0, 1, 1, "U = 22, y = 24");
+    check_losses(4, 0, 1, 1, "U = 22, y = -28");
+    irq_status_check();
+
+    // U = 0: the circuits in the band chatter as in release 1.0
+    write_thresholds(16'd0, 16'd14);
+    set_pattern(3, 1, 4);
+    set_pattern(4, 1, 4);
+    feed(0, 4, 96);
+    model_catch_up();
+    for (int c = 0; c < 3; c++)
+      check_losses(c, seen[c], 4, 100, "U = 0");
+    check_losses(3, seen[3], 0, 0, "U = 0, y = 4");
+    check_losses(4, seen[4], 0, 0, "U = 0, y = 4");
+    for (int c = 0; c < 5; c++) begin
+      check_loss_count(c);
+      if (model.lock_held[c] != held[c])
+        fail($sformatf("U = 0: circuit %0d held by U", c));
+    end
+
+    // the chatter sets the circuits' interrupt bits again once cleared
+    reg_read(A_IRQ_STATUS, data);
+    if (data[4:0] != 5'd0)
+      fail($sformatf("IRQ_STATUS %h after the polls cleared it", data));
+    for (int c = 0; c < 3; c++)
+      seen[c] = losses_seen[c];
+    feed(0, 2, 32);
+    for (int c = 0; c < 3; c++)
+      check_losses(c, seen[c], 1, 100, "U = 0, again");
+    irq_status_check();
+    core_check(A_COUNT + 4 * 7);
+    sweep_reads();
+
+    model_catch_up();
+    $display("lock_hysteresis: losses %0d %0d %0d %0d %0d, decimations held by U %0d %0d %0d",
+             losses_seen[0], losses_seen[1], losses_seen[2], losses_seen[3], losses_seen[4], held[0], held[1], held[2]);
+    finish_run();
+  endtask
+
+  // lock_word: writes that change both halves while circuits are locked.
+  // Between P = (L 20, U 0) and Q = (L 8, U 24) a locked circuit at |y| from
+  // 9 to 20 stays locked, but a decimation that saw Q's L with P's U, or P's
+  // L with Q's U, takes 8 as its unlock threshold and falls. Eight such
+  // circuits run at line rate while the two words are written in turn.
+  task automatic test_lock_word();
+    integer seen [0:15];
+    integer held;
+    integer writes;
+    integer decimations;
+    lock_bring_up(0);
+    write_thresholds(16'd0, 16'd20);
+    for (int c = 0; c < 8; c++) begin
+      tr_t1[c] = (c >= 6);
+      set_circuit(c, 1, tr_t1[c], 0, 0, tr_port[c]);
+    end
+    wait_cfg_idle();
+    set_pattern(0, 1, 2);
+    set_pattern(1, 2, 1);
+    set_pattern(2, 1, 3, 1, 1);
+    set_pattern(3, 2, 1, 3);
+    set_pattern(4, 1, 3, 5);
+    set_pattern(5, 1, 2, 6);
+    set_pattern(6, 1, 3);
+    set_pattern(7, 1, 2, 2, 1);
+    feed(0, 7, 40);
+    core_check(A_LOCK);
+    decimations = 0;
+    for (int c = 0; c < 8; c++) begin
+      seen[c] = losses_seen[c];
+      decimations = decimations - model.decimations[c];
+    end
+
+    writes = 0;
+    for (int c = 0; c < 8; c++)
+      tr_mode[c] = T_LINE;
+    feeder_on = 1;
+    repeat (150) begin
+      reg_write(A_LOCK_THRESH, {16'd24, 16'd8});
+      wait_ns(20.0 * ($urandom % 60));
+      reg_write(A_LOCK_THRESH, {16'd0, 16'd20});
+      reg_check(A_LOCK_THRESH);
+      wait_ns(20.0 * ($urandom % 60));
+      writes = writes + 2;
+      if (writes % 20 == 0) begin
+        poll_losses();
+        core_check(A_LOCK);
+      end
+    end
+    feeder_on = 0;
+    drain_source();
+    wait_ns(1000.0);
+    poll_losses();
+    model_catch_up();
+    held = 0;
+    for (int c = 0; c < 8; c++) begin
+      check_losses(c, seen[c], 0, 0, "P and Q in turn");
+      check_loss_count(c);
+      held = held + model.lock_held[c];
+      decimations = decimations + model.decimations[c];
+    end
+    // Only Q, whole, holds a circuit above its L
+    if (held == 0)
+      fail("no decimation took Q");
+    $display("lock_word: %0d writes of LOCK_THRESH over %0d decimations, %0d of them held by Q's U", writes,
+             decimations, held);
+
+    // Q alone: circuit 0 at y = 24 is held, and circuit 7, restarted, does
+    // not lock at y = 13 to 16
+    write_thresholds(16'd24, 16'd8);
+    set_pattern(0, 1);
+    set_pattern(7, 1, 3);
+    set_circuit(7, 0, 1, 0, 0, tr_port[7]);
+    wait_cfg_idle();
+    set_circuit(7, 1, 1, 0, 0, tr_port[7]);
+    wait_cfg_idle();
+    feed(0, 7, 40);
+    core_check(A_LOCK);
+    check_losses(0, seen[0], 0, 0, "Q, y = 24");
+
+    // P alone: circuit 0 falls at the next decimation, and circuit 7 locks
+    write_thresholds(16'd0, 16'd20);
+    feed(0, 7, 16);
+    core_check(A_LOCK);
+    check_losses(0, seen[0], 1, 1, "P, y = 24");
+    model_catch_up();
+    for (int c = 0; c < 8; c++)
+      check_loss_count(c);
+    irq_status_check();
+    finish_run();
+  endtask
+
+  // lock_limits: U below L, and each half at 0 and at 0xFFFF. Every step
+  // starts from empty buffers.
+  task automatic test_lock_limits();
+    integer seen [0:15];
+    lock_bring_up(0);
+    for (int c = 0; c < 4; c++) begin
+      tr_t1[c] = (c == 3);
+      set_circuit(c, 1, tr_t1[c], 0, 0, tr_port[c]);
+    end
+    wait_cfg_idle();
+
+    // L = 20, U = 8: y from 14 to 17 and at -11 lock and fall in turn, y = 4
+    // and -6 (T1) stay locked
+    write_thresholds(16'd8, 16'd20);
+    set_pattern(0, 1, 2);
+    set_pattern(1, 1, 4);
+    set_pattern(2, 1, 3, 5);
+    set_pattern(3, 1, 1, 3, 7);
+    feed(0, 3, 64);
+    check_losses(0, 0, 3, 100, "L = 20, U = 8, y = 14 to 17");
+    check_losses(1, 0, 0, 0, "L = 20, U = 8, y = 4");
+    check_losses(2, 0, 3, 100, "L = 20, U = 8, y = -11");
+    check_losses(3, 0, 0, 0, "L = 20, U = 8, y = -6");
+
+    // L = 0, U = 0: only y = 0 locks, and y = -1 falls
+    for (int c = 0; c < 4; c++)
+      seen[c] = losses_seen[c];
+    write_thresholds(16'd0, 16'd0);
+    restart_circuits(0, 3);
+    set_pattern(0, 1, 1, 4, 3);
+    set_pattern(1, 3);
+    set_pattern(2, 1, 4);
+    feed(0, 2, 64);
+    check_losses(0, seen[0], 0, 0, "L = 0, U = 0, y = 0");
+    check_losses(1, seen[1], 2, 100, "L = 0, U = 0, y = 0 and -1");
+    check_losses(2, seen[2], 0, 0, "L = 0, U = 0, y = 4");
+
+    // L = 0, U = 0xFFFF: y = 0 locks and nothing falls, not even y = -28
+    for (int c = 0; c < 4; c++)
+      seen[c] = losses_seen[c];
+    write_thresholds(16'hFFFF, 16'd0);
+    restart_circuits(0, 3);
+    set_pattern(0, 1, 1, 4, 3);
+    set_pattern(1, 3);
+    set_pattern(2, 1, 4);
+    feed(0, 2, 32);
+    set_pattern(0, 7);
+    feed(0, 2, 32);
+    for (int c = 0; c < 3; c++)
+      check_losses(c, seen[c], 0, 0, "L = 0, U = 0xFFFF");
+
+    // L = 0xFFFF with U = 0 and U = 0xFFFF: every circuit locks and stays
+    for (int u = 0; u < 2; u++) begin
+      for (int c = 0; c < 4; c++)
+        seen[c] = losses_seen[c];
+      write_thresholds(u ? 16'hFFFF : 16'd0, 16'hFFFF);
+      restart_circuits(0, 3);
+      set_pattern(0, 10);
+      set_pattern(1, 1);
+      set_pattern(2, 7);
+      set_pattern(3, 1, 1, 2);
+      feed(0, 3, 32);
+      for (int c = 0; c < 4; c++)
+        check_losses(c, seen[c], 0, 0, u ? "L = 0xFFFF, U = 0xFFFF" : "L = 0xFFFF, U = 0");
+      core_check(A_LOCK);
+    end
+
+    // L = 0xFFFF, U = 1: any y locks, and all but y = 0 and -1 fall
+    for (int c = 0; c < 4; c++)
+      seen[c] = losses_seen[c];
+    write_thresholds(16'd1, 16'hFFFF);
+    restart_circuits(0, 3);
+    set_pattern(0, 10);
+    set_pattern(1, 3);
+    set_pattern(2, 7);
+    set_pattern(3, 1, 3);
+    feed(0, 3, 48);
+    check_losses(0, seen[0], 2, 100, "L = 0xFFFF, U = 1, y = -64");
+    check_losses(1, seen[1], 0, 0, "L = 0xFFFF, U = 1, y = 0 and -1");
+    check_losses(2, seen[2], 2, 100, "L = 0xFFFF, U = 1, y = -28");
+    check_losses(3, seen[3], 2, 100, "L = 0xFFFF, U = 1, y = 13 to 16");
+
+    model_catch_up();
+    for (int c = 0; c < 4; c++)
+      check_loss_count(c);
+    irq_status_check();
+    sweep_reads();
+    $display("lock_limits: losses %0d %0d %0d %0d", losses_seen[0], losses_seen[1], losses_seen[2], losses_seen[3]);
+    finish_run();
+  endtask
+
+  localparam integer RELEASE_HRESETN = 0;
+  localparam integer RELEASE_CORE = 1;
+  localparam integer RELEASE_TDM = 2;
+
+  // An AHB transfer that the slave takes at the first hclk edge after a reset
+  // ends. The server starts a list one edge after it is submitted and drives
+  // its address phase after the next edge, so the list goes in two edges
+  // before the reset ends, and the reset ends after the edge at which the
+  // address phase is driven. hresetn rises 1 ns after that edge, as from
+  // the fabric, and the other two resets a little later in the cycle.
+  task automatic access_at_release(input integer reset, input bit write, input [31:0] wdata,
+                                   output reg [31:0] rdata, output bit error);
+    real released;
+    ahb.take_bus();
+    ahb.x_addr[0] = A_LOCK_THRESH;
+    ahb.x_write[0] = write;
+    ahb.x_size[0] = 3'd2;
+    ahb.x_wdata[0] = wdata;
+    ahb.x_busy_before[0] = 0;
+    @(posedge hclk);
+    #1.0;
+    fork
+      ahb.submit(1);
+      begin
+        @(posedge hclk);
+        @(posedge hclk);
+        #(1.0 + 2.3 * reset);
+        released = $realtime;
+        case (reset)
+          RELEASE_HRESETN: begin
+            hresetn = 1;
+            model.ahb_reset_release();
+          end
+          RELEASE_CORE: begin
+            core_rst_n = 1;
+            model.core_reset_release();
+          end
+          default: begin
+            tdm_rst_n = 1;
+            model.tdm_reset(0);
+          end
+        endcase
+      end
+    join
+    rdata = ahb.x_rdata[0];
+    error = ahb.x_error[0];
+    if (ahb.x_t_req[0] < released || ahb.x_t_req[0] > released + 20.0)
+      fail($sformatf("LOCK_THRESH access at %0.1f, not at the first hclk edge after the release at %0.1f",
+                     ahb.x_t_req[0], released));
+    ahb.bus_lock = 0;
+  endtask
+
+  // lock_resets: each reset alone in mid-traffic, with an access to
+  // LOCK_THRESH at the first hclk edge after it ends
+  task automatic test_lock_resets();
+    integer seen [0:15];
+    reg [31:0] data;
+    bit error;
+    lock_bring_up(1);
+    write_thresholds(16'd22, 16'd14);
+    for (int c = 0; c < 4; c++) begin
+      tr_t1[c] = 0;
+      set_circuit(c, 1, 0, 0, 0, tr_port[c]);
+      tr_avoid[c] = 1;
+    end
+    wait_cfg_idle();
+    for (int c = 0; c < 4; c++)
+      prefill(c, centre(c) / frame_len(c));
+    drain_source();
+
+    // tdm_rst_n alone while the tributaries play, then a read
+    release_tdm();
+    for (int c = 0; c < 4; c++) begin
+      tr_mode[c] = T_PACED;
+      tr_next_due[c] = $realtime + 20000.0 + 5000.0 * c;
+    end
+    feeder_on = 1;
+    wait_ns(40000.0);
+    wait_quiet_instant();
+    tdm_rst_n = 0;
+    model.tdm_reset(1);
+    for (int c = 0; c < circuits; c++)
+      load_t[c] = -1.0e9;
+    wait_ns(3000.0);
+    access_at_release(RELEASE_TDM, 0, 32'd0, data, error);
+    if (error || data != 32'h0016_000E)
+      fail($sformatf("LOCK_THRESH read %h after tdm_rst_n%s", data, error ? " with ERROR" : ""));
+    wait_ns(6000.0);
+    sweep_reads();
+    wait_ns(34000.0);
+
+    // The tributaries go back into reset for good, so the samples are exact
+    // again. After a restart circuit 0 walks y through 9 to 22 and is held
+    // by U, and circuit 1 (T1) locks at y = 0 and falls at -24.
+    wait_quiet_instant();
+    tdm_rst_n = 0;
+    model.tdm_reset(1);
+    feeder_on = 0;
+    drain_source();
+    for (int c = 0; c < 4; c++) begin
+      tr_mode[c] = T_NONE;
+      tr_avoid[c] = 0;
+    end
+    tr_t1[1] = 1;
+    restart_circuits(0, 1);
+    for (int c = 0; c < 4; c++)
+      seen[c] = losses_seen[c];
+    set_pattern(0, 1, 1, 1, 5);
+    set_pattern(1, 4);
+    feed(0, 1, 40);
+    set_pattern(1, 8);
+    feed(0, 1, 40);
+    check_losses(0, seen[0], 0, 0, "after tdm_rst_n, y = 9 to 22");
+    check_losses(1, seen[1], 1, 1, "after tdm_rst_n, y = -24");
+
+    // hresetn alone in mid-traffic, with y steady, then a read: both halves
+    // are 0, and the core takes L = 0 and U = 0 with every circuit disabled
+    set_pattern(0, 1, 4);
+    set_pattern(1, 4);
+    feed(0, 1, 24);
+    for (int c = 0; c < 2; c++)
+      tr_mode[c] = T_LINE;
+    feeder_on = 1;
+    wait_ns(3000.0);
+    while (ahb.bus_lock)
+      @(posedge hclk);
+    hresetn = 0;
+    model.ahb_reset_assert();
+    wait_ns(1500.0);
+    access_at_release(RELEASE_HRESETN, 0, 32'd0, data, error);
+    if (error || data != 32'd0)
+      fail($sformatf("LOCK_THRESH read %h after hresetn%s", data, error ? " with ERROR" : ""));
+    wait_cfg_idle();
+    feeder_on = 0;
+    drain_source();
+    wait_ns(2000.0);
+    reg_write(A_GAIN_ADAPT, {16'h0900, 16'h7000});
+    reg_write(A_IRQ_ENABLE, 32'h001F_FFFF);
+    for (int c = 0; c < 2; c++)
+      set_circuit(c, 1, tr_t1[c], 0, 0, tr_port[c]);
+    wait_cfg_idle();
+    for (int c = 0; c < 4; c++)
+      seen[c] = losses_seen[c];
+    set_pattern(0, 3);
+    set_pattern(1, 3);
+    feed(0, 1, 88);
+    check_losses(0, seen[0], 3, 3, "after hresetn, L = U = 0, y = 0 and -1");
+    check_losses(1, seen[1], 0, 0, "after hresetn, L = U = 0, y = 9");
+
+    // core_rst_n alone in mid-traffic, then a write of both halves. The
+    // word reaches the core with the rest of the configuration once the core
+    // is up: circuit 0 locks at y = 4, is held by U = 26 at 17 to 21 and
+    // falls at -28, and circuit 1 (T1) locks at 0, is held at -24 and falls
+    // at -30. Circuit 0 has lost lock three times since hresetn, so its
+    // event toggle is high as the core enters reset, and no interrupt bit
+    // may follow from that.
+    set_pattern(0, 1, 4);
+    set_pattern(1, 3);
+    for (int c = 0; c < 2; c++)
+      tr_mode[c] = T_LINE;
+    feeder_on = 1;
+    wait_ns(3000.0);
+    core_rst_n = 0;
+    model.core_reset_assert();
+    core_free_until = 1.0e30;
+    for (int c = 0; c < circuits; c++)
+      tr_mode[c] = T_NONE;
+    wait_ns(3000.0);
+    access_at_release(RELEASE_CORE, 1, {16'd26, 16'd8}, data, error);
+    if (error)
+      fail("LOCK_THRESH write after core_rst_n answered ERROR");
+    repeat (500) begin
+      @(posedge core_clk);
+      if (gem_ready)
+        fail("gem_ready high during the memory clear");
+    end
+    wait_gem_ready();
+    reg_check(A_LOCK_THRESH);
+    reg_read(A_IRQ_STATUS, data);
+    if (data[15:0] != 16'd0)
+      fail($sformatf("IRQ_STATUS %h after core_rst_n", data));
+    wait_cfg_idle();
+    feeder_on = 0;
+    drain_source();
+    for (int c = 0; c < 4; c++)
+      seen[c] = losses_seen[c];
+    set_pattern(0, 1, 4);
+    set_pattern(1, 4);
+    feed(0, 1, 40);
+    set_pattern(0, 1, 1, 2, 2);
+    set_pattern(1, 8);
+    feed(0, 1, 48);
+    check_losses(0, seen[0], 0, 0, "after core_rst_n, U = 26, y = 17 to 21");
+    check_losses(1, seen[1], 0, 0, "after core_rst_n, U = 26, y = -24");
+    set_pattern(0, 7);
+    set_pattern(1, 10);
+    feed(0, 1, 40);
+    check_losses(0, seen[0], 1, 1, "after core_rst_n, U = 26, y = -28");
+    check_losses(1, seen[1], 1, 1, "after core_rst_n, U = 26, y = -30");
+
+    model_catch_up();
+    irq_status_check();
+    sweep_reads();
+    $display("lock_resets: losses %0d %0d", losses_seen[0], losses_seen[1]);
+    finish_run();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -2508,6 +3128,10 @@
       "queue_restart": test_queue_restart();
       "queue_entries": test_queue_entries();
       "differential": test_differential();
+      "lock_hysteresis": test_lock_hysteresis();
+      "lock_word": test_lock_word();
+      "lock_limits": test_lock_limits();
+      "lock_resets": test_lock_resets();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $display("BENCH FAIL");
