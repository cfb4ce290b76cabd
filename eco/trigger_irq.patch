diff --git a/rtl/lpc_apb_regs.sv b/rtl/lpc_apb_regs.sv
index ae40124..bbd1d26 100644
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
@@ -255,7 +259,7 @@ module lpc_apb_regs
       apb_irq     <= 1'b0;
     end else begin
       apb_pready <= finish;
-      apb_irq    <= irq_enable && seen_nonempty;
+      apb_irq    <= (irq_enable && seen_nonempty) || (irq_trigger && trigger_pending);
       if (finish) begin
         apb_pslverr <= error;
         apb_prdata  <= (apb_pwrite || error) ? 32'b0 : read_data;
@@ -268,6 +272,7 @@ module lpc_apb_regs
     if (!apb_rst_n) begin
       ctrl_sata     <= 1'b0;
       irq_enable    <= 1'b0;
+      irq_trigger   <= 1'b0;
       mode_written  <= 1'b0;
       mode_sequence <= 1'b0;
       snap_sequence <= 1'b0;
@@ -279,8 +284,9 @@ module lpc_apb_regs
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
@@ -597,9 +603,39 @@ module lpc_apb_regs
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
diff --git a/tb/haarbank_lpc_tb.sv b/tb/haarbank_lpc_tb.sv
index 0aac6ce..b7b662f 100644
--- a/tb/haarbank_lpc_tb.sv
+++ b/tb/haarbank_lpc_tb.sv
@@ -97,6 +97,7 @@ module haarbank_lpc_tb;
   int         errors = 0;
   bit         finishing = 0;
   lpc_model   model;
+  trigger_irq_model trigger_irq = new();
   link_source source[2];
   int         stages = 0;
   bit         run_done = 0;
@@ -364,6 +365,8 @@ module haarbank_lpc_tb;
     bit          marked[2];
     decoded_t    lanes[4];
     string       lane_names[4];
+    bit          fired_before;
+    string       problem;
     lane_names = '{"i0", "i1", "t0", "t1"};
     for (int n = 0; n < 4; n++)
       got[n] = cap_stream[LANE_BITS * n +: LANE_BITS];
@@ -384,7 +387,13 @@ module haarbank_lpc_tb;
       end
       take_pair(d, got[2 * d], got[2 * d + 1], marked[d], lanes[2 * d], lanes[2 * d + 1]);
     end
+    fired_before = model.trigger.fired;
     model.step(core_cycle, present, marked, lanes, want, hits);
+    if (model.trigger.fired && !fired_before) begin
+      problem = trigger_irq.fire();
+      if (problem != "")
+        fail(problem);
+    end
     for (int n = 0; n < 4; n++) begin
       code_cycle[n][got[n][41:36]] = core_cycle;
       if (want[n] !== got[n])
@@ -421,20 +430,63 @@ module haarbank_lpc_tb;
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
+  logic   irq_before = 0;
+
+  function automatic bit ended_at(logic [11:0] address, bit write);
+    return apb_psel && apb_penable && apb_pready === 1'b1 && apb_pslverr === 1'b0
+           && apb_pwrite == write && apb_paddr[11:2] == address[11:2];
+  endfunction
+
+  always @(negedge pclk) begin
+    string problem;
+    pclk_count++;
+    if (apb_irq === 1'b1 && irq_before !== 1'b1)
+      irq_rose_at = pclk_count;
+    irq_before = apb_irq;
+    if (!rst_n)
+      trigger_irq.reset_core();
+    if (!presetn) begin
+      trigger_irq.reset_apb(model.trigger.fired);
+      if (presetn_edges > 1 && apb_irq !== 1'b0)
+        fail("apb_irq is high during presetn");
+    end else begin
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
@@ -484,8 +536,6 @@ module haarbank_lpc_tb;
       end
       apb_answer_data[apb_served + 1] = apb_prdata;
       apb_answer_error[apb_served + 1] = apb_pslverr;
-      if (request.write && request.address == REG_CTRL && apb_pslverr === 1'b0)
-        irq_enabled = request.data[1];
       if (!(request.write && is_command(request.address)) && waits != 1 && !first_after_reset_access)
         fail($sformatf("APB %s of %03h took %0d wait states", request.write ? "write" : "read",
                        request.address, waits));
@@ -2476,6 +2526,253 @@ module haarbank_lpc_tb;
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
@@ -2493,7 +2790,7 @@ module haarbank_lpc_tb;
       fail($sformatf("CTRL resets to %08h", data));
     reg_write(REG_CTRL, 32'hFFFF_FFFE);
     reg_read(REG_CTRL, data);
-    if (data !== 32'h2)
+    if (data !== 32'h6)
       fail($sformatf("CTRL reads %08h after writing FFFFFFFE", data));
     reg_write(REG_CTRL, 32'h0);
     for (int k = 0; k < stages; k++) begin
@@ -2976,7 +3273,10 @@ module haarbank_lpc_tb;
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
index a4c1372..74f62d7 100644
--- a/tb/lpc_ref_model.sv
+++ b/tb/lpc_ref_model.sv
@@ -870,4 +870,141 @@ package lpc_ref_model;
     endfunction
   endclass
 
+  // Trigger interrupt on the APB side, one pclk cycle at a time. A status word that shows
+  // the fire status set after a word that showed it clear sets the pending bit, and the
+  // bench sees those words only through STATUS reads. The model therefore keeps what it
+  // can know: whether a clear word has been seen since the last fire, and whether that
+  // fire may still be crossing. Where it cannot know, it accepts either value and learns
+  // from the pin or the next read.
+  // most pclk cycles from a fire on the east pins to the pending bit
+  localparam int FIRE_CROSSING = 40;
+
+  typedef enum {PENDING_CLEAR, PENDING_SET, PENDING_DUE, PENDING_UNKNOWN} pending_t;
+  typedef enum {CLEAR_WORD_NOT_SEEN, CLEAR_WORD_SEEN, CLEAR_WORD_MAYBE} clear_word_t;
+
+  class trigger_irq_model;
+    bit          enabled;
+    bit          queue_enabled;
+    pending_t    pending;
+    clear_word_t clear_word;
+    int          crossing;
+    bit          watched;
+    bit          armed_since_fire;
+
+    function new();
+      reset_apb(0);
+    endfunction
+
+    // presetn: a fire status that is already set belongs to an old fire
+    function void reset_apb(bit core_fired);
+      enabled = 0;
+      queue_enabled = 0;
+      pending = PENDING_CLEAR;
+      clear_word = core_fired ? CLEAR_WORD_NOT_SEEN : CLEAR_WORD_MAYBE;
+      crossing = 0;
+      watched = 0;
+    endfunction
+
+    // rst_n: the fire status clears, and a fire still crossing is lost with the core
+    function void reset_core();
+      if (pending == PENDING_DUE)
+        pending = PENDING_UNKNOWN;
+      if (clear_word == CLEAR_WORD_NOT_SEEN)
+        clear_word = CLEAR_WORD_MAYBE;
+      crossing = 0;
+    endfunction
+
+    // an arm written over APB clears the fire status once it reaches the core
+    function void arm();
+      if (clear_word == CLEAR_WORD_NOT_SEEN)
+        clear_word = CLEAR_WORD_MAYBE;
+      armed_since_fire = 1;
+    endfunction
+
+    // The core's fire status rose. A fire still due from before, with the pin watched all
+    // along, was lost.
+    function string fire();
+      string problem;
+      problem = "";
+      if (pending == PENDING_DUE && watched)
+        problem = "a fire raised no trigger interrupt before the next fire";
+      if (pending != PENDING_SET) begin
+        if (clear_word == CLEAR_WORD_SEEN)
+          pending = PENDING_DUE;
+        else if (clear_word == CLEAR_WORD_MAYBE)
+          pending = PENDING_UNKNOWN;
+      end
+      clear_word = CLEAR_WORD_NOT_SEEN;
+      crossing = FIRE_CROSSING;
+      watched = enabled && !queue_enabled;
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
+        if (pending == PENDING_CLEAR)
+          return "apb_irq is high with no trigger fire pending";
+        pending = PENDING_SET;
+      end
+      if (!pin && enabled && pending == PENDING_SET)
+        return "apb_irq is low with irq_trigger set and a trigger fire pending";
+      if (!pin && enabled && !queue_enabled && pending == PENDING_UNKNOWN && crossing == 0)
+        pending = PENDING_CLEAR;
+      return "";
+    endfunction
+
+    // A write of 1 to STATUS bit 6 ended at this edge. A fire that the pin has not shown
+    // yet was not seen before the write, so it must still set the bit.
+    function void clear();
+      case (pending)
+        PENDING_DUE:     pending = (enabled && !queue_enabled) ? PENDING_DUE : PENDING_UNKNOWN;
+        PENDING_UNKNOWN: pending = crossing > 0 ? PENDING_UNKNOWN : PENDING_CLEAR;
+        default:         pending = PENDING_CLEAR;
+      endcase
+    endfunction
+
+    // A STATUS read ended at this edge. A word from the core (armed, records queued or
+    // the low mode shown, unlike the zero word after a reset) with the fire status clear
+    // makes the next fire new. Before any arm since the last fire, that fire may still be
+    // crossing, and the word then makes that fire new instead.
+    function string status_read(logic [31:0] data);
+      if (data[6] !== 1'b1 && pending == PENDING_SET)
+        return "STATUS bit 6 is clear with a trigger fire pending";
+      if (data[6] !== 1'b0 && pending == PENDING_CLEAR)
+        return "STATUS bit 6 is set with no trigger fire pending";
+      if (data[6] === 1'b1)
+        pending = PENDING_SET;
+      else if (pending == PENDING_UNKNOWN && crossing == 0)
+        pending = PENDING_CLEAR;
+      if (data[2] === 1'b0 && (data[1] || data[3] || data[8])) begin
+        if (crossing == 0 || armed_since_fire)
+          clear_word = CLEAR_WORD_SEEN;
+        else if (pending == PENDING_UNKNOWN)
+          pending = PENDING_DUE;
+      end
+      return "";
+    endfunction
+
+    // end of a pclk cycle
+    function string tick();
+      if (!enabled || queue_enabled)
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
