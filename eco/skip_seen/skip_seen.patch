diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-26 12:30:45.000000000 +0000
+++ b/design.json	2026-12-26 12:31:18.959256136 +0000
@@ -74,7 +74,7 @@
       "+test=vectors",
       "+test=onebank",
       "+test=ports +seed=3",
-      "+test=regs",
+      "+test=regs +skipseen",
       "+test=incast",
       "+test=weights",
       "+test=rates +seed=4"
diff -ruN a/rtl/cp_regs.sv b/rtl/cp_regs.sv
--- a/rtl/cp_regs.sv	2026-12-26 12:30:45.000000000 +0000
+++ b/rtl/cp_regs.sv	2026-12-26 12:31:21.654313359 +0000
@@ -32,6 +32,7 @@
   input  logic [15:0] recompute_cycles,
   input  logic [2:0]  passes,
   input  logic [15:0] skipped,
+  input  logic        skip_event,
   input  logic [15:0] epoch_count,
   input  logic [17:0] budget,
   input  logic [31:0] grant_count,
@@ -64,7 +65,7 @@
   output logic        resp_error
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4350_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4350_0002;
 
   // WORD INDICES
   localparam logic [5:0] REG_ID               = 6'h00;
@@ -103,6 +104,7 @@
   logic [17:0] epoch;
   logic [31:0] win_data0;
   logic [31:0] win_data1;
+  logic        skip_seen;
 
   logic        req_sync;
   logic        req_low_seen;   // req seen low since the reset ended
@@ -218,7 +220,7 @@
       REG_DEFAULT_WEIGHT:   read_value[3:0]  = default_weight;
       REG_DEFAULT_INTERVAL: read_value[19:0] = default_interval;
       REG_STATUS: begin
-        read_only  = 1'b1;
+        read_value[3]   = skip_seen;
         read_value[2:0] = {pick_busy, recompute_busy, init_done};
       end
       REG_INCAST: begin
@@ -328,6 +330,17 @@
     end
   end
 
+  // SKIP SEEN
+  // A skip and a clear in the same cycle leave the flag set, because the skip must not be lost.
+  always_ff @(posedge clk) begin
+    if (rst)
+      skip_seen <= 1'b0;
+    else if (skip_event)
+      skip_seen <= 1'b1;
+    else if (register_write && index == REG_STATUS && command_wdata[3])
+      skip_seen <= 1'b0;
+  end
+
   // WINDOW
   assign window_arrival  = win_target[2:1] == 2'b00;
   assign win_weight_only = win_target == WIN_ARRIVAL_WEIGHT;
diff -ruN a/rtl/cp_share_engine.sv b/rtl/cp_share_engine.sv
--- a/rtl/cp_share_engine.sv	2026-12-26 12:30:45.000000000 +0000
+++ b/rtl/cp_share_engine.sv	2026-12-26 12:31:18.959996553 +0000
@@ -25,7 +25,8 @@
   output logic [17:0]       level,
   output logic [15:0]       recompute_cycles,
   output logic [2:0]        passes,
-  output logic [15:0]       skipped
+  output logic [15:0]       skipped,
+  output logic              skip_event
 );
 
   localparam logic [10:0] RECIP_CUT = 11'b101_0101_0000;
@@ -62,6 +63,7 @@
   logic        finish;
 
   assign start          = epoch_start && enable && !busy;
+  assign skip_event     = epoch_start && enable && busy;
   assign epoch_slots_in = slot64 ? 13'(epoch_len[17:6]) : epoch_len[17:5];
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/credit_pacer.sv b/rtl/credit_pacer.sv
--- a/rtl/credit_pacer.sv	2026-12-26 12:30:45.000000000 +0000
+++ b/rtl/credit_pacer.sv	2026-12-26 12:31:18.960314548 +0000
@@ -82,6 +82,7 @@
   logic [15:0]       recompute_cycles;
   logic [2:0]        passes;
   logic [15:0]       skipped;
+  logic              skip_event;
 
   // GRANT
   logic [7:0]  slot;
@@ -214,7 +215,8 @@
     .level            (level),
     .recompute_cycles (recompute_cycles),
     .passes           (passes),
-    .skipped          (skipped)
+    .skipped          (skipped),
+    .skip_event       (skip_event)
   );
 
   cp_grant_path u_grant (
@@ -281,6 +283,7 @@
     .recompute_cycles  (recompute_cycles),
     .passes            (passes),
     .skipped           (skipped),
+    .skip_event        (skip_event),
     .epoch_count       (epoch_count),
     .budget            (budget),
     .grant_count       (grant_count),
diff -ruN a/tb/credit_pacer_tb.sv b/tb/credit_pacer_tb.sv
--- a/tb/credit_pacer_tb.sv	2026-12-26 12:30:45.000000000 +0000
+++ b/tb/credit_pacer_tb.sv	2026-12-26 12:31:18.960772976 +0000
@@ -41,7 +41,7 @@
   localparam int TARGET_INTERVAL = 3;
   localparam int TARGET_WHEEL    = 4;
 
-  localparam int unsigned ID_VALUE = 32'h4350_0001;
+  localparam int unsigned ID_VALUE = 32'h4350_0002;
   localparam int unsigned DEFAULT_INTERVAL_RESET = 32'h40;
 
   // PORTS
@@ -1952,7 +1952,7 @@
     int unsigned epochs0, epochs1, skipped0, skipped1, slot0, slot1;
     longint start;
     rw_reg_t rw [11];
-    logic [11:0] ro [16];
+    logic [11:0] ro [15];
     logic [11:0] unlisted [8];
     longint sweep_command;
 
@@ -1967,7 +1967,7 @@
     rw[8]  = rw_reg(REG_DEFAULT_INTERVAL, 32'h40, 32'hFFFFF);
     rw[9]  = rw_reg(REG_WIN_ADDR, 0, 32'h703FF);
     rw[10] = rw_reg(REG_WIN_DATA0, 0, 32'hFFFF_FFFF);
-    ro = '{REG_ID, REG_STATUS, REG_INCAST, REG_CAPACITY, REG_LEVEL, REG_RECOMPUTE, REG_SKIPPED,
+    ro = '{REG_ID, REG_INCAST, REG_CAPACITY, REG_LEVEL, REG_RECOMPUTE, REG_SKIPPED,
            REG_EPOCH_COUNT, REG_BUDGET, REG_GRANTS, REG_DESCRIPTORS, REG_SLOT, REG_HEAD,
            REG_IN_WHEEL, REG_ID, REG_ID};
     unlisted = '{12'h028, 12'h03C, 12'h074, 12'h07C, 12'h090, 12'h100, 12'h7FC, 12'hFFC};
@@ -1999,7 +1999,7 @@
       reg_expect(rw[i].addr, rw[i].reset, "reset value");
     reg_expect(REG_WIN_DATA1, 0, "reset value");
     foreach (ro[i])
-      if (ro[i] != REG_ID && ro[i] != REG_STATUS && ro[i] != REG_SLOT)
+      if (ro[i] != REG_ID && ro[i] != REG_SLOT)
         reg_expect(ro[i], 0, "reset value");
 
     // READ-WRITE FIELDS
@@ -2160,6 +2160,133 @@
       fail($sformatf("arrival word written during the sweep reads 0x%08h", word[31:0]));
   endtask
 
+  // SKIP SEEN
+  // SKIPPED and STATUS are read in separate transfers, so a check brackets the count between two
+  // reads of STATUS. The first STATUS read cannot see the flag before the count has moved, and the
+  // second one must see it once the count has moved.
+  task automatic skip_poll(input int unsigned pre_clear, input int unsigned post_clear, input string what,
+                           output int unsigned count);
+    logic [31:0] first, last;
+    reg_read(REG_STATUS, first);
+    read_field(REG_SKIPPED, count);
+    reg_read(REG_STATUS, last);
+    if (first[3] && count == pre_clear)
+      fail($sformatf("%s: SKIP_SEEN set while SKIPPED stayed at %0d", what, pre_clear));
+    if (count != post_clear && !last[3])
+      fail($sformatf("%s: SKIPPED moved from %0d to %0d without SKIP_SEEN", what, post_clear, count));
+  endtask
+
+  task automatic skip_wait(input int unsigned pre_clear, input int unsigned post_clear, input string what,
+                           output int unsigned count);
+    longint start;
+    start = cycle;
+    do
+      skip_poll(pre_clear, post_clear, what, count);
+    while (count == post_clear && cycle - start < 20000);
+    if (count == post_clear)
+      fail($sformatf("%s: no start skipped in %0d cycles", what, cycle - start));
+  endtask
+
+  task automatic status_expect(input logic [3:0] expected, input string what);
+    logic [31:0] value;
+    reg_read(REG_STATUS, value);
+    if (value !== {28'h0, expected})
+      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", what, value, {28'h0, expected}));
+  endtask
+
+  task automatic test_skipseen();
+    logic [31:0] value;
+    bit          slverr;
+    apb_status_t status;
+    int unsigned count_before, count_after, count_held;
+
+    boot();
+
+    // AFTER RESET
+    reg_expect(REG_ID, ID_VALUE, "ID");
+    reg_expect(REG_SKIPPED, 0, "SKIPPED after reset");
+    reg_read(REG_STATUS, value);
+    if (value[3])
+      fail("SKIP_SEEN set after reset");
+    if (!value[0])
+      fail("INIT_DONE clear after the sweep");
+
+    // Every recompute ends inside an 8192-cycle epoch, so no start is skipped.
+    wait_epochs(2);
+    reg_read(REG_STATUS, value);
+    if (value[3])
+      fail("SKIP_SEEN set by epochs that skipped nothing");
+    reg_expect(REG_SKIPPED, 0, "SKIPPED at 8192-cycle epochs");
+
+    // RISE WITH THE COUNT
+    // A recompute of about 2,100 cycles spans two starts of a 1000-cycle epoch.
+    reg_write(REG_EPOCH, 1000);
+    skip_wait(0, 0, "first skip", count_after);
+
+    // CLEAR AND RISE AGAIN
+    for (int round = 0; round < 4; round++) begin
+      read_field(REG_SKIPPED, count_before);
+      reg_write(REG_STATUS, 32'h8);
+      read_field(REG_SKIPPED, count_held);
+      skip_wait(count_before, count_held, $sformatf("round %0d", round), count_after);
+    end
+
+    // HOLD
+    // The share engine is stopped before the writes, so a new skip cannot hide a lost flag.
+    reg_write(REG_CTRL, 32'h0);
+    do begin
+      wait_cycles(16);
+      reg_read(REG_STATUS, value);
+    end while (value[2:1] != 2'b00);
+    read_field(REG_SKIPPED, count_held);
+    status_expect(4'h9, "stopped with a skip seen");
+    reg_write(REG_STATUS, 32'h0);
+    status_expect(4'h9, "after a write of 0");
+    reg_write(REG_STATUS, 32'hFFFF_FFF7);
+    status_expect(4'h9, "after a write of all ones but bit 3");
+    reg_write(REG_EPOCH, 1000);
+    reg_write(REG_WIN_DATA0, 32'h8);
+    reg_expect_error(1'b1, REG_SKIPPED);
+    status_expect(4'h9, "after writes of bit 3 to other registers");
+    apb_transfer(1'b0, REG_STATUS, 32'hFFFF_FFFF, value, slverr, status);
+    if (status != APB_DONE || slverr)
+      fail("read of STATUS with write data did not complete cleanly");
+    status_expect(4'h9, "after a read with bit 3 in the write data");
+    reg_expect(REG_CTRL, 32'h0, "CTRL after STATUS writes");
+    reg_expect(REG_EPOCH, 1000, "EPOCH after STATUS writes");
+
+    // CLEAR
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+    status_expect(4'h1, "after a write of all ones");
+    reg_write(REG_STATUS, 32'h8);
+    status_expect(4'h1, "after a second write of 1");
+    reg_expect(REG_SKIPPED, count_held, "SKIPPED after the writes to STATUS");
+    wait_epochs(2);
+    status_expect(4'h1, "stopped share engine, epochs running");
+
+    // RESETS
+    reg_write(REG_CTRL, 32'h3);
+    read_field(REG_SKIPPED, count_held);
+    skip_wait(count_held, count_held, "after the clear", count_after);
+    reg_write(REG_CTRL, 32'h0);
+    apb_rst_n = 1'b0;
+    repeat (4) @(posedge apb_clk);
+    apb_rst_n = 1'b1;
+    repeat (3) @(posedge apb_clk);
+    reg_read(REG_STATUS, value);
+    if (!value[3])
+      fail("SKIP_SEEN cleared by a reset of the APB side alone");
+    rst_n = 1'b0;
+    wait_cycles(20);
+    rst_n = 1'b1;
+    wait_run();
+    reg_read(REG_STATUS, value);
+    if (value[3])
+      fail("SKIP_SEEN set after a core reset");
+    reg_expect(REG_SKIPPED, 0, "SKIPPED after a core reset");
+    reg_expect(REG_ID, ID_VALUE, "ID after the test");
+  endtask
+
   // INCAST AND RATE CONTROLLER
   task automatic test_incast();
     int ids[$], crowd[$];
@@ -2471,6 +2598,16 @@
     wait (tests_go);
     if (test_name == "regs") begin
       test_regs();
+      if ($test$plusargs("skipseen"))
+        test_skipseen();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (tests_go);
+    if (test_name == "skipseen") begin
+      test_skipseen();
       finish_run();
     end
   end
@@ -2647,7 +2784,7 @@
     $display("credit_pacer_tb: test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
 
     if (!(test_name inside {"workload", "resets", "wheel", "share", "onebank", "ports", "regs",
-                            "incast", "weights", "rates", "vectors"})) begin
+                            "incast", "weights", "rates", "vectors", "skipseen"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
