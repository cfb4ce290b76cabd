diff --git a/rtl/lpc_apb_regs.sv b/rtl/lpc_apb_regs.sv
index ae40124..676e843 100644
--- a/rtl/lpc_apb_regs.sv
+++ b/rtl/lpc_apb_regs.sv
@@ -3,7 +3,8 @@
 // its own closed-loop bus synchronizer. Status, the counter snapshot and the popped
 // record come back the same way. Every command word carries a sequence bit that flips
 // on each write, so the core acts once per command, and a command write holds
-// apb_pready low until its crossing is free.
+// apb_pready low until its crossing is free. From release 1.3 a trigger fire can also
+// raise apb_irq, through a pending bit that follows the crossed fire status.
 module lpc_apb_regs
   import lpc_pkg::*;
 #(
@@ -114,6 +115,9 @@ module lpc_apb_regs
   // register state on pclk
   logic                 ctrl_sata;
   logic                 irq_enable;
+  logic                 irq_trigger;
+  logic                 trigger_pending;
+  logic                 fire_clear_seen;
   logic                 mode_written;
   logic                 mode_sequence;
   logic                 snap_sequence;
@@ -136,7 +140,7 @@ module lpc_apb_regs
   logic [4:0]           status_seen;
   logic [COUNTERS*32:0] snapshot_seen;
   logic [65:0]          popped_seen;
-  logic                 status_update_unused;
+  logic                 status_update;
   logic                 snapshot_update_unused;
   logic                 popped_update_unused;
 
@@ -187,10 +191,10 @@ module lpc_apb_regs
 
     unique case (word)
       WORD_ID:        read_data = BLOCK_ID;
-      WORD_CTRL:      read_data = {30'b0, irq_enable, ctrl_sata};
+      WORD_CTRL:      read_data = {29'b0, irq_trigger, irq_enable, ctrl_sata};
       WORD_MODE:      read_data = {22'b0, mode_pending, seen_mode_lo, 7'b0, mode_written};
-      WORD_STATUS:    read_data = {23'b0, seen_mode_lo, 2'b0, pop_pending, snap_pending,
-                                   seen_nonempty, seen_fired, seen_armed, core_seen_ready};
+      WORD_STATUS:    read_data = {23'b0, seen_mode_lo, 1'b0, trigger_pending, pop_pending,
+                                   snap_pending, seen_nonempty, seen_fired, seen_armed, core_seen_ready};
       WORD_SNAP:      read_data = {31'b0, snap_pending};
       WORD_POP:       read_data = {30'b0, seen_record_valid, pop_pending};
       WORD_EVENT_LO:  read_data = seen_record[31:0];
@@ -255,7 +259,10 @@ module lpc_apb_regs
       apb_irq     <= 1'b0;
     end else begin
       apb_pready <= finish;
-      apb_irq    <= irq_enable && seen_nonempty;
+
+      // The trigger term waits for the core to be seen ready, because until then a
+      // write that would clear the pending bit ends with pslverr.
+      apb_irq    <= (irq_enable && seen_nonempty) || (irq_trigger && trigger_pending && core_seen_ready);
       if (finish) begin
         apb_pslverr <= error;
         apb_prdata  <= (apb_pwrite || error) ? 32'b0 : read_data;
@@ -268,6 +275,7 @@ module lpc_apb_regs
     if (!apb_rst_n) begin
       ctrl_sata     <= 1'b0;
       irq_enable    <= 1'b0;
+      irq_trigger   <= 1'b0;
       mode_written  <= 1'b0;
       mode_sequence <= 1'b0;
       snap_sequence <= 1'b0;
@@ -279,8 +287,9 @@ module lpc_apb_regs
       trig_sent     <= 1'b0;
     end else begin
       if (write_now && word == WORD_CTRL) begin
-        ctrl_sata  <= apb_pwdata[0];
-        irq_enable <= apb_pwdata[1];
+        ctrl_sata   <= apb_pwdata[0];
+        irq_enable  <= apb_pwdata[1];
+        irq_trigger <= apb_pwdata[2];
       end
 
       if (write_now && word == WORD_MODE) begin
@@ -582,24 +591,74 @@ module lpc_apb_regs
 
   // answer crossings
   logic status_busy_unused;
+  logic status_idle;
   logic snapshot_busy_unused;
   logic popped_busy_unused;
 
+  // An arm clears the fire status, but while the status loop is busy that clear need
+  // not reach the APB side before a later fire sets it again. So the status word shows
+  // the fire status clear from each arm until the loop is next idle, when it takes that
+  // word, and a fire after the arm always crosses as a new one.
+  logic arm_unreported;
+
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      arm_unreported <= 1'b0;
+    end else if (apb_reset) begin
+      arm_unreported <= 1'b0;
+    end else if (control_update && control_arm) begin
+      arm_unreported <= 1'b1;
+    end else if (status_idle) begin
+      arm_unreported <= 1'b0;
+    end
+  end
+
   lpc_bus_sync #(
     .WIDTH (5)
   ) u_status_sync (
     .src_clk    (clk_core),
     .src_rst_n  (rst_core_n),
     .src_clear  (apb_reset),
-    .src_data   ({mode_lo, trigger_fired, trigger_armed, nonempty, answer_sequence[0]}),
+    .src_data   ({mode_lo, trigger_fired && !arm_unreported, trigger_armed, nonempty, answer_sequence[0]}),
     .src_busy   (status_busy_unused),
+    .src_idle   (status_idle),
     .dst_clk    (pclk),
     .dst_rst_n  (apb_rst_n),
     .dst_clear  (core_in_reset),
     .dst_data   (status_seen),
-    .dst_update (status_update_unused)
+    .dst_update (status_update)
   );
 
+  // trigger interrupt
+  //
+  // A fire is new when a status word shows the fire status set and the last word before
+  // it since presetn showed it clear. The core keeps its fire status through an APB
+  // reset, so fire_clear_seen starts at 0, and a fire status that comes back set after
+  // presetn is not taken for a new fire. A fire seen in the cycle of the clearing write
+  // wins, so that it is not lost.
+  logic fire_new;
+  logic pending_clear;
+
+  assign fire_new      = status_update && seen_fired && fire_clear_seen;
+  assign pending_clear = write_now && word == WORD_STATUS && apb_pwdata[6];
+
+  always_ff @(posedge pclk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      fire_clear_seen <= 1'b0;
+      trigger_pending <= 1'b0;
+    end else begin
+      if (status_update) begin
+        fire_clear_seen <= !seen_fired;
+      end
+
+      if (fire_new) begin
+        trigger_pending <= 1'b1;
+      end else if (pending_clear) begin
+        trigger_pending <= 1'b0;
+      end
+    end
+  end
+
   // The snapshot register holds still until the next SNAP, which cannot arrive before
   // this word has been taken, so the crossing needs no copy of its own.
   lpc_bus_sync #(
diff --git a/rtl/lpc_bus_sync.sv b/rtl/lpc_bus_sync.sv
index 5c68c9f..da957b0 100644
--- a/rtl/lpc_bus_sync.sv
+++ b/rtl/lpc_bus_sync.sv
@@ -15,6 +15,7 @@ module lpc_bus_sync #(
   input  logic             src_clear,
   input  logic [WIDTH-1:0] src_data,
   output logic             src_busy,
+  output logic             src_idle,
 
   input  logic             dst_clk,
   input  logic             dst_rst_n,
@@ -79,6 +80,7 @@ module lpc_bus_sync #(
   end
 
   assign src_busy = !idle || changed;
+  assign src_idle = idle;
 
   lpc_sync u_return_sync (
     .clk   (src_clk),
diff --git a/tb/haarbank_lpc_tb.sv b/tb/haarbank_lpc_tb.sv
index 0aac6ce..98e62a0 100644
--- a/tb/haarbank_lpc_tb.sv
+++ b/tb/haarbank_lpc_tb.sv
@@ -97,6 +97,13 @@ module haarbank_lpc_tb;
   int         errors = 0;
   bit         finishing = 0;
   lpc_model   model;
+  trigger_irq_model trigger_irq = new();
+  bit         arm_unplaced = 0;
+  realtime    fire_time = 0;
+  realtime    ack_time = 0;
+  realtime    notify_time = 0;
+  bit         ack_watch = 0;
+  bit         notify_watch = 0;
   link_source source[2];
   int         stages = 0;
   bit         run_done = 0;
@@ -364,6 +371,8 @@ module haarbank_lpc_tb;
     bit          marked[2];
     decoded_t    lanes[4];
     string       lane_names[4];
+    bit          fired_before;
+    string       problem;
     lane_names = '{"i0", "i1", "t0", "t1"};
     for (int n = 0; n < 4; n++)
       got[n] = cap_stream[LANE_BITS * n +: LANE_BITS];
@@ -384,7 +393,34 @@ module haarbank_lpc_tb;
       end
       take_pair(d, got[2 * d], got[2 * d + 1], marked[d], lanes[2 * d], lanes[2 * d + 1]);
     end
+    fired_before = model.trigger.fired;
     model.step(core_cycle, present, marked, lanes, want, hits);
+
+    // An arm written without waiting for STATUS takes effect in the model with its
+    // first fire, since the bench cannot see the cycle in which the core takes it.
+    if (arm_unplaced && cap_trigger !== 4'b0) begin
+      arm_unplaced = 0;
+      model.trigger.arm();
+      fired_before = 0;
+      hits = model.trigger.step(want);
+      model.counter[17] = model.trigger.fires;
+    end
+    if (model.trigger.fired && !fired_before) begin
+      fire_time = $realtime;
+      problem = trigger_irq.fire();
+      if (problem != "")
+        fail(problem);
+    end
+    for (int n = 0; n < 4; n++) begin
+      if (ack_watch && got[n][41:36] == CODE_ACK) begin
+        ack_time = $realtime;
+        ack_watch = 0;
+      end
+      if (notify_watch && got[n][41:36] == CODE_NOTIFY) begin
+        notify_time = $realtime;
+        notify_watch = 0;
+      end
+    end
     for (int n = 0; n < 4; n++) begin
       code_cycle[n][got[n][41:36]] = core_cycle;
       if (want[n] !== got[n])
@@ -421,20 +457,81 @@ module haarbank_lpc_tb;
   int           apb_served = 0;
   logic [31:0]  apb_answer_data[int];
   bit           apb_answer_error[int];
-  bit           irq_enabled = 0;
-  int           irq_disabled_for = 0;
   int           presetn_edges = 0;
 
-  // reset and interrupt pins
+  // reset pin
   always @(posedge pclk) begin
     presetn_edges = presetn ? 0 : presetn_edges + 1;
     if (presetn_edges > 1 && apb_pready !== 1'b0)
       fail("apb_pready is high during presetn");
-    if (!presetn)
-      irq_enabled = 0;
-    irq_disabled_for = irq_enabled ? 0 : irq_disabled_for + 1;
-    if (irq_disabled_for > 2 && presetn && apb_irq !== 1'b0)
-      fail("apb_irq is high with irq_en clear");
+  end
+
+  // Interrupt pin and the APB side's interrupt registers against the model. At a falling
+  // pclk edge apb_irq shows the registers as they were before the last rising edge, which
+  // is what the model holds until it takes the accesses that ended at that edge.
+  longint pclk_count = 0;
+  longint clear_done_at = 0;
+  longint irq_rose_at = 0;
+  realtime irq_rose_time = 0;
+  logic   irq_before = 0;
+  bit     rst_low_before = 0;
+
+  // registers whose access ends with pslverr exactly while the core is not ready
+  function automatic bit core_register(logic [11:0] address);
+    return address inside {REG_CTRL, REG_MODE, REG_STATUS, REG_SNAP, REG_POP, REG_EVENT_LO, REG_EVENT_HI,
+                           REG_TRIG_CTRL};
+  endfunction
+
+  function automatic bit ended_at(logic [11:0] address, bit write);
+    return apb_psel && apb_penable && apb_pready === 1'b1 && apb_pslverr === 1'b0
+           && apb_pwrite == write && apb_paddr[11:2] == address[11:2];
+  endfunction
+
+  always @(negedge pclk) begin
+    string problem;
+    pclk_count++;
+    if (apb_irq === 1'b1 && irq_before !== 1'b1) begin
+      irq_rose_at = pclk_count;
+      irq_rose_time = $realtime;
+    end
+    irq_before = apb_irq;
+    // the pin shows rst_n from the pclk edge after it falls
+    if (!rst_n) begin
+      trigger_irq.reset_core();
+      if (!rst_low_before)
+        trigger_irq.ready = READY_UNKNOWN;
+    end else
+      trigger_irq.core_released();
+    rst_low_before = !rst_n;
+    if (!presetn) begin
+      trigger_irq.reset_apb();
+      if (presetn_edges > 1 && apb_irq !== 1'b0)
+        fail("apb_irq is high during presetn");
+    end else begin
+      if (apb_psel && apb_penable && apb_pready === 1'b1 && core_register({apb_paddr[11:2], 2'b00}))
+        trigger_irq.access_ended(apb_pslverr === 1'b1);
+      problem = trigger_irq.check_pin(apb_irq);
+      if (problem != "")
+        fail(problem);
+      if (ended_at(REG_CTRL, 1)) begin
+        trigger_irq.queue_enabled = apb_pwdata[1];
+        trigger_irq.enabled = apb_pwdata[2];
+      end
+      if (ended_at(REG_STATUS, 1) && apb_pwdata[6]) begin
+        trigger_irq.clear();
+        clear_done_at = pclk_count;
+      end
+      if (ended_at(REG_TRIG_CTRL, 1) && apb_pwdata[0])
+        trigger_irq.arm();
+      if (ended_at(REG_STATUS, 0)) begin
+        problem = trigger_irq.status_read(apb_prdata);
+        if (problem != "")
+          fail(problem);
+      end
+      problem = trigger_irq.tick();
+      if (problem != "")
+        fail(problem);
+    end
   end
 
   task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
@@ -484,8 +581,6 @@ module haarbank_lpc_tb;
       end
       apb_answer_data[apb_served + 1] = apb_prdata;
       apb_answer_error[apb_served + 1] = apb_pslverr;
-      if (request.write && request.address == REG_CTRL && apb_pslverr === 1'b0)
-        irq_enabled = request.data[1];
       if (!(request.write && is_command(request.address)) && waits != 1 && !first_after_reset_access)
         fail($sformatf("APB %s of %03h took %0d wait states", request.write ? "write" : "read",
                        request.address, waits));
@@ -2476,6 +2571,411 @@ module haarbank_lpc_tb;
     check_counters_quiet();
   endtask
 
+  // trigger interrupt, from release 1.3
+
+  localparam logic [31:0] PENDING_BIT = 32'h40;
+
+  // Wait up to limit pclk cycles for apb_irq to read value. The step past the edge lets
+  // the pin monitor take that edge first.
+  task automatic wait_irq(bit value, int limit, output int cycles);
+    cycles = 0;
+    while (apb_irq !== value && cycles < limit) begin
+      @(negedge pclk);
+      #1;
+      cycles++;
+    end
+  endtask
+
+  task automatic hold_irq(bit value, int count, string what);
+    for (int n = 1; n <= count; n++) begin
+      @(negedge pclk);
+      if (apb_irq !== value) begin
+        fail($sformatf("%s: apb_irq is %b %0d pclk cycles on, expected %b", what, apb_irq, n, value));
+        break;
+      end
+    end
+  endtask
+
+  task automatic expect_irq(bit value, string what);
+    if (apb_irq !== value)
+      fail($sformatf("%s: apb_irq is %b, expected %b", what, apb_irq, value));
+  endtask
+
+  // stage 0 on NOTIFY, armed, and STATUS read back with the fire status clear
+  task automatic arm_notify(bit rearm);
+    logic [31:0] data;
+    arm(0, rearm);
+    reg_read(REG_STATUS, data);
+    if (!data[1] || data[2])
+      fail($sformatf("STATUS reads %03h after an arm", data[9:0]));
+  endtask
+
+  task automatic fire_notify();
+    int cycles;
+    send_prim(0, PRIM_NOTIFY);
+    wait_irq(1, FIRE_CROSSING, cycles);
+    expect_irq(1, "a fire with irq_trigger set");
+  endtask
+
+  // A fire that the APB side sees in the cycle in which a clearing write ends must stay
+  // pending. The clear is timed from the last fire's delay, at a step of one cycle around
+  // it. Outcome 0: fire seen before the write, 1: in its cycle, 2: after it.
+  task automatic clear_race(int lead, inout int delay, output int outcome);
+    longint pushed;
+    int     cycles;
+    arm_notify(0);
+    @(negedge pclk);
+    #1;
+    pushed = pclk_count;
+    source[0].prim(PRIM_NOTIFY);
+    both_even();
+    fork
+      begin
+        repeat (lead) @(negedge pclk);
+        reg_write(REG_STATUS, PENDING_BIT);
+      end
+      wait_irq(1, lead + 3 * FIRE_CROSSING, cycles);
+    join
+    if (irq_rose_at <= pushed)
+      fail("a fire next to a clearing write raised no interrupt");
+    else
+      delay = int'(irq_rose_at - pushed);
+    outcome = irq_rose_at <= clear_done_at ? 0 : irq_rose_at == clear_done_at + 1 ? 1 : 2;
+    settle();
+    wait_pclk(4);
+    if (outcome == 0)
+      expect_irq(0, "after a clear that followed the fire");
+    else begin
+      expect_irq(1, "after a fire next to a clearing write");
+      reg_write(REG_STATUS, PENDING_BIT);
+    end
+  endtask
+
+  // Arm without waiting for STATUS to show it. The model takes the arm with the first
+  // fire, which must come from stage 0 on NOTIFY.
+  task automatic arm_unwatched();
+    for (int k = 0; k < MAX_STAGES; k++) begin
+      model.trigger.value[k] = stage_value[k];
+      model.trigger.mask[k] = stage_mask[k];
+    end
+    model.trigger.last = 0;
+    model.trigger.rearm = 0;
+    if (model.trigger.armed)
+      fail("an unwatched arm written while the model is armed");
+    arm_unplaced = 1;
+    reg_write(REG_TRIG_CTRL, 32'h1);
+  endtask
+
+  // The interrupt of a fire that follows its arm while the status loop carries another
+  // change. ACK in IDLE queues a record, so the loop starts on the queue turning non-empty
+  // with the old fire status in its word. The arm is timed to land 0 to 8 core cycles
+  // after the ACK's record, and NOTIFY follows gap pairs after the ACK, so the fire comes
+  // 1 to 8 cycles after the arm. A calibration fire first measures how long a pushed dword
+  // takes to the pins and an arm to its first fire.
+  task automatic arm_race(bit low);
+    realtime cycle;
+    realtime start;
+    realtime queued;
+    realtime push_lead;
+    realtime arm_lead;
+    realtime shift;
+    realtime closest;
+    realtime farthest;
+    int      cycles;
+    realtime slowest;
+    cycle = low ? 2 * lo_half : 2 * hi_half;
+    reg_write(REG_CTRL, 32'h4);
+    set_stage(0, code_field(CODE_NOTIFY), CODE_MASK);
+    go_idle();
+    arm_notify(0);
+    fire_notify();
+    reg_write(REG_STATUS, PENDING_BIT);
+
+    // calibration: NOTIFY in every pair from before the arm
+    @(posedge clk_core_o);
+    #1;
+    start = $realtime;
+    notify_watch = 1;
+    source[0].prim(PRIM_NOTIFY, 60);
+    both_even();
+    #(8 * cycle);
+    queued = $realtime;
+    arm_unwatched();
+    settle();
+    wait_irq(1, FIRE_CROSSING, cycles);
+    push_lead = notify_time - start;
+    arm_lead = fire_time - queued;
+    reg_write(REG_STATUS, PENDING_BIT);
+
+    closest = 1.0e9;
+    farthest = 0;
+    slowest = 0;
+    for (int trial = 0; trial < 20; trial++) begin
+      int gap;
+      int landing;
+      gap = trial < 10 ? 1 : 4;
+      landing = trial % 10;
+      pop_all();
+      poll(REG_STATUS, 3, 0);
+      wait_pclk(8);
+
+      // the arm's first possible fire lands landing cycles after the ACK on the pins
+      @(posedge clk_core_o);
+      #1;
+      start = $realtime;
+      shift = push_lead + landing * cycle - arm_lead;
+      fork
+        begin
+          if (shift < 0)
+            #(-shift);
+          ack_watch = 1;
+          source[0].prim(PRIM_ACK);
+          source[0].idle(1 + 2 * gap);
+          source[0].prim(PRIM_NOTIFY, 24);
+          both_even();
+        end
+        begin
+          if (shift > 0)
+            #(shift);
+          arm_unwatched();
+        end
+      join
+      settle();
+      if (arm_unplaced) begin
+        fail("an arm written during a status change never fired");
+        arm_unplaced = 0;
+      end
+      wait_irq(1, FIRE_CROSSING, cycles);
+      expect_irq(1, "a fire soon after its arm, with the status loop busy");
+      if (irq_rose_time - fire_time > slowest)
+        slowest = irq_rose_time - fire_time;
+      if (fire_time - ack_time < closest)
+        closest = fire_time - ack_time;
+      if (fire_time - ack_time > farthest)
+        farthest = fire_time - ack_time;
+      reg_write(REG_STATUS, PENDING_BIT);
+    end
+    pop_all();
+    note($sformatf("arm races in %s: fires %0.0f to %0.0f core cycles after the ACK, interrupt up to %0.0f ns after the fire",
+                   low ? "func_lo" : "func_hi", closest / cycle, farthest / cycle, slowest));
+  endtask
+
+  // rst_n alone with a fire pending: the interrupt is low until the core is seen ready,
+  // the pending bit survives, and the clear is taken once accesses are served again
+  task automatic core_reset_pending();
+    logic [31:0] data;
+    bit          error;
+    int          refused;
+    reg_write(REG_CTRL, 32'h4);
+    arm_notify(0);
+    fire_notify();
+    core_reset_begin();
+    wait_pclk(2);
+    expect_irq(0, "rst_n with a trigger fire pending");
+    apb_access(1, REG_STATUS, PENDING_BIT, data, error);
+    if (!error)
+      fail("a clearing write during rst_n was served");
+    #($urandom_range(60, 200));
+    @(posedge pclk);
+    #1;
+    core_reset_end();
+    apb_free_at = $realtime;
+    first_after_reset_access = 1;
+    apb_access(0, REG_STATUS, 0, data, error);
+    if (!error)
+      fail("access in the first cycle after rst_n was served");
+    refused = 1;
+    do begin
+      apb_access(0, REG_STATUS, 0, data, error);
+      refused += error;
+    end while (error && refused < 4000);
+    if (error)
+      fail("core never became ready after rst_n");
+    expect_irq(1, "core ready again with a trigger fire pending");
+    if (!data[6] || data[2] || data[1])
+      fail($sformatf("STATUS reads %03h when the core is ready again after rst_n", data[9:0]));
+    note($sformatf("%0d STATUS reads refused after rst_n with the trigger interrupt low", refused));
+    wait_marks();
+    reg_write(REG_STATUS, PENDING_BIT);
+    expect_irq(0, "the clear after rst_n");
+    arm_notify(0);
+    fire_notify();
+    reg_write(REG_STATUS, PENDING_BIT);
+  endtask
+
+  task automatic test_trigger_irq();
+    logic [31:0] data;
+    logic [31:0] patterns[4];
+    bit          error;
+    int          cycles;
+    int          delay;
+    int          outcome;
+    int          outcomes[3];
+    longint      pushed;
+
+    // reset values, and the field written alone
+    reg_read(REG_CTRL, data);
+    if (data !== 0)
+      fail($sformatf("CTRL resets to %08h", data));
+    reg_read(REG_STATUS, data);
+    if (data[6])
+      fail("the trigger interrupt is pending after reset");
+    patterns = '{32'h4, 32'hFFFF_FFFA, 32'h6, 32'h0};
+    foreach (patterns[n]) begin
+      reg_write(REG_CTRL, patterns[n]);
+      reg_read(REG_CTRL, data);
+      if (data !== (patterns[n] & 32'h6))
+        fail($sformatf("CTRL reads %08h after writing %08h", data, patterns[n]));
+    end
+
+    // the bit is set without irq_trigger, and irq_trigger then raises it
+    set_stage(0, code_field(CODE_NOTIFY), CODE_MASK);
+    arm_notify(0);
+    send_prim(0, PRIM_NOTIFY);
+    wait_pclk(FIRE_CROSSING);
+    expect_irq(0, "a fire with irq_trigger clear");
+    reg_read(REG_STATUS, data);
+    if (!data[2] || !data[6])
+      fail($sformatf("STATUS reads %03h after a fire", data[9:0]));
+    reg_write(REG_CTRL, 32'h4);
+    expect_irq(1, "irq_trigger set on a pending fire");
+
+    // A handler that clears and returns at once. The fire status stays set until the
+    // next arm, and neither it nor a disarm may raise the interrupt again.
+    reg_write(REG_STATUS, PENDING_BIT);
+    expect_irq(0, "the cycle after the clearing write");
+    hold_irq(0, 60, "after the handler cleared the interrupt");
+    reg_read(REG_STATUS, data);
+    if (!data[2] || data[6])
+      fail($sformatf("STATUS reads %03h after the clear", data[9:0]));
+    disarm();
+    hold_irq(0, 40, "after a disarm");
+
+    // a handler that clears, arms again and returns, while the old fire status crosses back
+    arm_notify(0);
+    fire_notify();
+    reg_write(REG_STATUS, PENDING_BIT);
+    fork
+      arm(0, 0);
+      hold_irq(0, 60, "after a clear and a new arm");
+    join
+    fire_notify();
+    reg_write(REG_STATUS, PENDING_BIT);
+
+    // with rearm only the first fire after the arm raises it, since the fire status stays set
+    arm_notify(1);
+    fire_notify();
+    reg_write(REG_STATUS, PENDING_BIT);
+    send_prim(0, PRIM_NOTIFY, 3);
+    hold_irq(0, FIRE_CROSSING, "a second fire under rearm");
+    disarm();
+
+    // a disarm keeps a pending fire
+    arm_notify(0);
+    fire_notify();
+    disarm();
+    hold_irq(1, 20, "a disarm with a fire pending");
+    reg_write(REG_STATUS, PENDING_BIT);
+
+    // beside irq_en: each enable gates its own source only
+    go_idle();
+    pop_all();
+    reg_write(REG_CTRL, 32'h2);
+    arm_notify(0);
+    send_prim(0, PRIM_NOTIFY);
+    wait_pclk(FIRE_CROSSING);
+    reg_read(REG_STATUS, data);
+    if (data[3] || !data[6])
+      fail($sformatf("STATUS reads %03h with a fire pending and no records", data[9:0]));
+    expect_irq(0, "a pending fire with only irq_en set");
+    reg_write(REG_CTRL, 32'h6);
+    expect_irq(1, "a pending fire with both enables set");
+    send_prim(0, PRIM_ACK, 3);
+    poll(REG_STATUS, 3, 1);
+    reg_write(REG_STATUS, PENDING_BIT);
+    hold_irq(1, 20, "records queued with irq_en set, after the trigger clear");
+    reg_write(REG_CTRL, 32'h4);
+    expect_irq(0, "records queued with only irq_trigger set");
+    pop_all();
+    wait_pclk(FIRE_CROSSING);
+    reg_read(REG_STATUS, data);
+    if (data[3])
+      fail("records left after the queue was emptied");
+
+    // fire in the cycle of the clear
+    arm_notify(0);
+    @(negedge pclk);
+    #1;
+    pushed = pclk_count;
+    fork
+      send_prim(0, PRIM_NOTIFY);
+      wait_irq(1, 3 * FIRE_CROSSING, cycles);
+    join
+    expect_irq(1, "the fire that times the clears");
+    delay = int'(irq_rose_at - pushed);
+    reg_write(REG_STATUS, PENDING_BIT);
+    outcomes = '{0, 0, 0};
+    for (int trial = 0; trial < 12; trial++) begin
+      clear_race(delay - 4 + trial % 5 - 2, delay, outcome);
+      outcomes[outcome]++;
+    end
+    note($sformatf("fires seen before the clearing write %0d, in its cycle %0d, after it %0d", outcomes[0],
+                   outcomes[1], outcomes[2]));
+    if (outcomes[1] == 0)
+      fail("no fire was seen in the cycle of a clearing write");
+
+    // presetn in mid-traffic with a fire pending, and an access in the first cycle after it
+    arm_notify(0);
+    fire_notify();
+    run_done = 0;
+    fork
+      background_traffic();
+      begin
+        #($urandom_range(200, 900));
+        presetn = 0;
+        wait_pclk(3);
+        #($urandom_range(50, 150));
+        @(posedge pclk);
+        #1;
+        presetn = 1;
+        apb_free_at = $realtime;
+        first_after_reset_access = 1;
+        apb_access(1, REG_CTRL, 32'h4, data, error);
+        if (error)
+          fail("first write after presetn ended with pslverr");
+        reg_read(REG_CTRL, data);
+        if (data !== 32'h4)
+          fail($sformatf("CTRL reads %08h after presetn and a write of 4", data));
+        reg_read(REG_STATUS, data);
+        if (data[6])
+          fail("the trigger interrupt is pending after presetn");
+
+        // the core kept its fire status, which comes back across as an old fire
+        poll(REG_STATUS, 2, 1);
+        hold_irq(0, 60, "the fire status from before presetn");
+        model.trigger.armed = 0;
+        run_done = 1;
+      end
+    join
+
+    // the interrupt works again after presetn
+    set_stage(0, code_field(CODE_NOTIFY), CODE_MASK);
+    arm_notify(0);
+    fire_notify();
+    reg_write(REG_STATUS, PENDING_BIT);
+
+    core_reset_pending();
+    arm_race(0);
+    switch_mode(1);
+    arm_race(1);
+    switch_mode(0);
+    reg_write(REG_CTRL, 32'h0);
+    disarm();
+    stop_traffic();
+    pop_all();
+    start_traffic();
+  endtask
+
   // register map, errors, crossings, commands
   task automatic test_apb();
     logic [31:0] data;
@@ -2493,7 +2993,7 @@ module haarbank_lpc_tb;
       fail($sformatf("CTRL resets to %08h", data));
     reg_write(REG_CTRL, 32'hFFFF_FFFE);
     reg_read(REG_CTRL, data);
-    if (data !== 32'h2)
+    if (data !== 32'h6)
       fail($sformatf("CTRL reads %08h after writing FFFFFFFE", data));
     reg_write(REG_CTRL, 32'h0);
     for (int k = 0; k < stages; k++) begin
@@ -2976,7 +3476,10 @@ module haarbank_lpc_tb;
       "tracker":    test_tracker();
       "frames":     test_frames();
       "table":      test_table();
-      "trigger":    test_trigger();
+      "trigger": begin
+        test_trigger_irq();
+        test_trigger();
+      end
       "apb":        test_apb();
       "events":     test_events();
       "unsync_open": test_unsync_open();
diff --git a/tb/lpc_ref_model.sv b/tb/lpc_ref_model.sv
index a4c1372..028185c 100644
--- a/tb/lpc_ref_model.sv
+++ b/tb/lpc_ref_model.sv
@@ -870,4 +870,149 @@ package lpc_ref_model;
     endfunction
   endclass
 
+  // Trigger interrupt on the APB side, one pclk cycle at a time. The first fire after
+  // each arm crosses as a new fire and sets the pending bit within FIRE_CROSSING pclk
+  // cycles. Until then the bit may or may not be set, and a clear in that time may or may
+  // not meet it, so the model accepts either value and learns from the pin or the next
+  // STATUS read. The trigger term of the pin also needs the core seen ready, which the
+  // model takes from rst_n and from the outcome of accesses.
+  // most pclk cycles from a fire on the east pins to the pending bit
+  localparam int FIRE_CROSSING = 40;
+
+  typedef enum {PENDING_CLEAR, PENDING_SET, PENDING_DUE, PENDING_UNKNOWN} pending_t;
+  typedef enum {READY_NO, READY_YES, READY_UNKNOWN} ready_t;
+
+  class trigger_irq_model;
+    bit       enabled;
+    bit       queue_enabled;
+    pending_t pending;
+    ready_t   ready;
+    int       crossing;
+    bit       watched;
+    bit       armed_since_fire;
+
+    function new();
+      ready = READY_YES;
+      reset_apb();
+    endfunction
+
+    // presetn: it also disarms the trigger, so the next new fire needs a new arm
+    function void reset_apb();
+      enabled = 0;
+      queue_enabled = 0;
+      pending = PENDING_CLEAR;
+      crossing = 0;
+      watched = 0;
+      armed_since_fire = 0;
+    endfunction
+
+    // rst_n: the pending bit stays, a fire still crossing may be lost with the core,
+    // and the trigger term is off until the core is seen ready again
+    function void reset_core();
+      if (pending == PENDING_DUE)
+        pending = PENDING_UNKNOWN;
+      crossing = 0;
+      watched = 0;
+      armed_since_fire = 0;
+      ready = READY_NO;
+    endfunction
+
+    function void core_released();
+      if (ready == READY_NO)
+        ready = READY_UNKNOWN;
+    endfunction
+
+    // an access other than to ID ended, with or without pslverr
+    function void access_ended(bit error);
+      ready = error ? READY_NO : READY_YES;
+    endfunction
+
+    // an arm written over APB: the next fire is new
+    function void arm();
+      armed_since_fire = 1;
+    endfunction
+
+    function bit shown();
+      return enabled && !queue_enabled && ready == READY_YES;
+    endfunction
+
+    // The core's fire status rose. A fire still due from before, with the pin watched all
+    // along, was lost.
+    function string fire();
+      string problem;
+      problem = "";
+      if (pending == PENDING_DUE && watched)
+        problem = "a fire raised no trigger interrupt before the next fire";
+      if (armed_since_fire && pending != PENDING_SET) begin
+        pending = PENDING_DUE;
+        crossing = FIRE_CROSSING;
+        watched = shown();
+      end
+      armed_since_fire = 0;
+      return problem;
+    endfunction
+
+    // apb_irq after a pclk edge, against the registers as they were before that edge
+    function string check_pin(logic pin);
+      if (pin !== 1'b0 && pin !== 1'b1)
+        return "apb_irq is unknown";
+      if (pin && !queue_enabled) begin
+        if (!enabled)
+          return "apb_irq is high with irq_en and irq_trigger clear";
+        if (ready == READY_NO)
+          return "apb_irq is high for a trigger fire while the core is not ready";
+        if (pending == PENDING_CLEAR)
+          return "apb_irq is high with no trigger fire pending";
+        pending = PENDING_SET;
+        ready = READY_YES;
+      end
+      if (!pin && enabled && pending == PENDING_SET) begin
+        if (ready == READY_YES)
+          return "apb_irq is low with irq_trigger set, a trigger fire pending and the core ready";
+        ready = READY_NO;
+      end
+      if (!pin && shown() && pending == PENDING_UNKNOWN && crossing == 0)
+        pending = PENDING_CLEAR;
+      return "";
+    endfunction
+
+    // A write of 1 to STATUS bit 6 ended at this edge. A fire that the pin has not shown
+    // yet was not seen before the write, so it must still set the bit.
+    function void clear();
+      case (pending)
+        PENDING_DUE:     pending = shown() ? PENDING_DUE : PENDING_UNKNOWN;
+        PENDING_UNKNOWN: pending = crossing > 0 ? PENDING_UNKNOWN : PENDING_CLEAR;
+        default:         pending = PENDING_CLEAR;
+      endcase
+    endfunction
+
+    // a STATUS read ended at this edge without pslverr
+    function string status_read(logic [31:0] data);
+      if (data[6] !== 1'b1 && pending == PENDING_SET)
+        return "STATUS bit 6 is clear with a trigger fire pending";
+      if (data[6] !== 1'b0 && pending == PENDING_CLEAR)
+        return "STATUS bit 6 is set with no trigger fire pending";
+      if (data[6] === 1'b1)
+        pending = PENDING_SET;
+      else if (pending == PENDING_UNKNOWN && crossing == 0)
+        pending = PENDING_CLEAR;
+      return "";
+    endfunction
+
+    // end of a pclk cycle
+    function string tick();
+      if (!shown())
+        watched = 0;
+      if (crossing > 0) begin
+        crossing--;
+        if (crossing == 0 && pending == PENDING_DUE) begin
+          pending = PENDING_SET;
+          if (watched)
+            return $sformatf("no trigger interrupt within %0d pclk cycles of a fire", FIRE_CROSSING);
+        end
+      end
+      return "";
+    endfunction
+  endclass
+
 endpackage
