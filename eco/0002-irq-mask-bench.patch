Tests of IRQ_MASK, added to runs of the locked bench for release 1.3's
metal-only change. No run is added and no check is removed or weakened.

- gain: IRQ_MASK answers OKAY to reads and writes, through an unaligned
  address too, and holds bit 0 alone (ffffffff reads 1, fffffffe reads 0).
  With a gain error pending, irq falls at the axi_clk edge after the one
  that raises BVALID of the write that sets MASK_ALL, and rises at the same
  distance after the write that clears it. A read of 0x008 while the mask is
  set still answers SLVERR with 0. A write of ffffffff to IRQ_ENABLE reads
  back 1f, leaves IRQ_MASK at 0, and irq rises for the next gain error.
- events: IRQ_MASK survives a core reset. A double gain mismatch is made to
  reach IRQ_STATUS at a known clk edge, and the mask is set once an axi_clk
  edge after it (one cycle of irq) and once at that edge (no irq). IRQ_STATUS
  still collects the event, IRQ_ENABLE keeps its value, and irq rises exactly
  one axi_clk edge after the response of the write that clears the mask.
- resets: IRQ_MASK survives two core resets in traffic and is cleared by an
  AXI reset alone and by both resets together.
- test_mode: an AXI reset clears IRQ_MASK.

A monitor fails any run in which irq is high from one axi_clk edge after a
write sets MASK_ALL until a write or an AXI reset clears it.

--- a/tb/chn_top_tb.sv
+++ b/tb/chn_top_tb.sv
@@ -18,6 +18,7 @@
   localparam logic [11:0] INJECT = 12'h014;
   localparam logic [11:0] STATUS = 12'h018;
   localparam logic [11:0] GAIN_ERR_COUNT = 12'h020;
+  localparam logic [11:0] IRQ_MASK = 12'h024;
   localparam logic [11:0] COUNTERS = 12'h100;
   localparam logic [11:0] COEF_SHADOW = 12'h400;
   localparam logic [11:0] GAIN = 12'h800;
@@ -658,6 +659,28 @@
   coef_set_t set_words[2];
   bit set_known[2] = '{0, 0};
 
+  // IRQ EDGES AND MASK
+  // Rises and falls of irq are taken in the cycles that bvalid_rise counts. From
+  // one axi_clk edge after the response of a write that sets MASK_ALL, irq must
+  // stay low until a write or an AXI reset clears it.
+  bit irq_mask = 0;
+  longint masked_from = NEVER;
+  bit masked_reported = 0;
+  longint irq_rise_at = NEVER;
+  longint irq_fall_at = NEVER;
+  logic irq_seen = 1'b0;
+
+  always @(negedge clk) begin
+    #(SETTLE);
+    if (irq === 1'b1 && irq_seen !== 1'b1) irq_rise_at = cycle;
+    if (irq === 1'b0 && irq_seen === 1'b1) irq_fall_at = cycle;
+    irq_seen = irq;
+    if (irq_mask && cycle >= masked_from && irq !== 1'b0 && !masked_reported) begin
+      fail("irq is not low while IRQ_MASK.MASK_ALL is set");
+      masked_reported = 1;
+    end
+  end
+
   // EXPECTED AND READ COUNTERS
   int expect_recompute[4] = '{0, 0, 0, 0};
   int expect_flagged[4] = '{0, 0, 0, 0};
@@ -714,6 +737,41 @@
       irq_enable = enables;
     endtask
 
+    task set_irq_mask(input logic [31:0] data);
+      if (!data[0]) irq_mask = 0;
+      write_register(IRQ_MASK, data);
+      if (data[0] && !irq_mask) begin
+        irq_mask = 1;
+        masked_from = write_done + 2;
+      end
+    endtask
+
+    task expect_irq_mask(input string what);
+      expect_register(IRQ_MASK, 32'hffffffff, 32'(irq_mask), what);
+    endtask
+
+    // A write to IRQ_MASK with an enabled event pending in IRQ_STATUS: irq must
+    // follow MASK_ALL at the axi_clk edge after the one that raises BVALID.
+    task mask_with_event(input logic [31:0] data);
+      irq_rise_at = NEVER;
+      irq_fall_at = NEVER;
+      set_irq_mask(data);
+      clocks(4);
+      if (data[0] && irq_fall_at != write_done + 2) begin
+        fail($sformatf("irq fell at cycle %s after IRQ_MASK was set, BVALID at %0d, expected %0d",
+                       cycle_text(irq_fall_at, 0), write_done, write_done + 2));
+      end
+      if (!data[0] && irq_rise_at != write_done + 2) begin
+        fail($sformatf("irq rose at cycle %s after IRQ_MASK was cleared, BVALID at %0d, expected %0d",
+                       cycle_text(irq_rise_at, 0), write_done, write_done + 2));
+      end
+    endtask
+
+    function string cycle_text(input longint when, input longint origin);
+      if (when == NEVER) return "never";
+      return $sformatf("%0d", when - origin);
+    endfunction
+
     task load_shadow(input coef_set_t words);
       for (int w = 0; w < 256; w++) begin
         write_register(COEF_SHADOW + 12'(4 * w), words[w]);
@@ -915,6 +973,7 @@
       axi_released_at = cycle;
       beam_enable = 4'h0;
       irq_enable = 5'h0;
+      irq_mask = 0;
       set_select = set_in_use;
     endtask
 
@@ -930,6 +989,7 @@
       axi_released_at = cycle;
       beam_enable = 4'h0;
       irq_enable = 5'h0;
+      irq_mask = 0;
       set_select = 0;
       set_in_use = 0;
       reopen_after_core_reset(cycle);
@@ -1149,12 +1209,16 @@
 
       // Core reset released on the other phase of axi_clk. The start-up reset ends at a
       // falling edge just before a rising edge of axi_clk, and this one a cycle later.
+      set_irq_mask(32'h1);
       axi_edge();
       @(negedge clk);
       core_reset(8);
       clocks(3 * FRAME);
+      expect_irq_mask("IRQ_MASK after a core reset");
+      set_irq_mask(32'h0);
       irq_rises = 0;
       event_round("odd release");
+      mask_race();
       stream_left = '{0, 0, 0, 0};
       stream_on = '{0, 0, 0, 0};
       drain(14);
@@ -1162,6 +1226,98 @@
       end_run();
     endtask
 
+    // MASK_ALL AGAINST AN EVENT
+    // A double gain mismatch is armed while out_ready holds the merger full, and
+    // reaches IRQ_STATUS a fixed number of cycles after out_ready rises again. Two
+    // runs without the mask, released on either phase of axi_clk, find the clk edge
+    // of the event, and the phase on which it falls on an axi_clk edge is kept.
+    // The mask is then set by a write whose response rises one axi_clk edge after
+    // the event, which must give one cycle of irq, and by one whose response rises
+    // at the event's own edge, which must give none.
+    task mask_race();
+      longint resume;
+      longint rise[2];
+      int phase;
+      int event_at;
+      set_irq_enable(5'h12);
+      for (int p = 0; p < 2; p++) begin
+        gain_error_release(p, -1, resume);
+        if (irq_rise_at == NEVER) fail($sformatf("irq did not rise for a double gain mismatch, release phase %0d", p));
+        rise[p] = irq_rise_at - resume;
+        clear_irq();
+      end
+      if (rise[1] + 1 == rise[0]) begin
+        phase = 0;
+        event_at = int'(rise[0]) - 2;
+      end else if (rise[1] + 1 == rise[0] + 2) begin
+        phase = 1;
+        event_at = int'(rise[1]) - 2;
+      end else begin
+        fail($sformatf("irq rose %0d and %0d cycles after the two releases, so the event's edge is unknown", rise[0],
+                       rise[1]));
+        return;
+      end
+      $display("NOTE: a double gain mismatch reaches IRQ_STATUS %0d cycles after out_ready is released on phase %0d",
+               event_at, phase);
+
+      // Mask one axi_clk edge after the event.
+      gain_error_release(phase, event_at + 2, resume);
+      if (irq_rise_at != resume + event_at + 2 || irq_fall_at != resume + event_at + 4) begin
+        fail($sformatf("with IRQ_MASK set one edge after the event irq rose at %s and fell at %s, expected %0d and %0d",
+                       cycle_text(irq_rise_at, resume), cycle_text(irq_fall_at, resume), event_at + 2, event_at + 4));
+      end
+      expect_register(IRQ_STATUS, 32'h10, 32'h10, "IRQ_STATUS after a gain error behind IRQ_MASK");
+      clear_irq();
+      set_irq_mask(32'h0);
+
+      // Mask at the event's own edge, then cleared.
+      gain_error_release(phase, event_at, resume);
+      if (irq_rise_at != NEVER) begin
+        fail($sformatf("irq rose %0d cycles after the event that IRQ_MASK met at its edge",
+                       irq_rise_at - resume - event_at));
+      end
+      expect_register(IRQ_STATUS, 32'h1f, 32'h10, "IRQ_STATUS collects a gain error while IRQ_MASK is set");
+      expect_register(IRQ_ENABLE, 32'hffffffff, 32'h12, "IRQ_ENABLE while IRQ_MASK is set");
+      expect_irq_mask("IRQ_MASK while it holds an event");
+      if (irq !== 1'b0) fail("irq is high while IRQ_MASK is set");
+      mask_with_event(32'h0);
+      clear_irq();
+      set_irq_enable(5'h02);
+    endtask
+
+    // Stalls the merger, arms a double gain mismatch, and lets out_ready rise again
+    // on a falling edge of clk before a rising (phase 0) or a falling (phase 1) edge
+    // of axi_clk. A write that sets IRQ_MASK can follow, its BVALID rising mask_at
+    // cycles after the release.
+    task gain_error_release(input int phase, input int mask_at, output longint resume);
+      bit found;
+      int saved_mode;
+      saved_mode = ready_mode;
+      ready_mode = READY_HIGH;
+      wait_output(-1, 40, found);
+      ready_mode = READY_LOW;
+      clocks(30);
+      inject(14'h2000);
+      clocks(8);
+      axi_edge();
+      if (phase == 1) @(negedge clk);
+      #(SETTLE);
+      irq_rise_at = NEVER;
+      irq_fall_at = NEVER;
+      resume = cycle;
+      ready_mode = READY_HIGH;
+      if (mask_at >= 0) begin
+        wait_until(resume + mask_at - 4);
+        set_irq_mask(32'h1);
+        if (write_done != resume + mask_at) begin
+          fail($sformatf("IRQ_MASK write answered %0d cycles after out_ready was released, not %0d", write_done - resume,
+                         mask_at));
+        end
+      end
+      clocks(60);
+      ready_mode = saved_mode;
+    endtask
+
     // RECOMPUTES IN EVERY FFT BUFFER
     // Frame 4 + 9k of every beam, k = 0 to 7, takes a filter error. The error is injected
     // 12 samples before the frame ends, when the frame before it has started filtering, so
@@ -1232,6 +1388,12 @@
       for (int k = 0; k < 8; k++) check_gain($urandom_range(255));
       for (int k = 0; k < 4; k++) stalled_gain_write(59 + k % 3);
 
+      // A driver may write all ones to IRQ_ENABLE, which must not mask irq.
+      write_register(IRQ_ENABLE, 32'hffffffff);
+      irq_enable = 5'h1f;
+      expect_register(IRQ_ENABLE, 32'hffffffff, 32'h1f, "IRQ_ENABLE after a write of ffffffff");
+      expect_irq_mask("IRQ_MASK after a write of ffffffff to IRQ_ENABLE");
+
       // Persistent gain errors.
       for (int k = 0; k < 3; k++) begin
         inject(14'h2000);
@@ -1239,6 +1401,7 @@
           wait_irq(2, "a double gain mismatch");
           expect_register(IRQ_STATUS, 32'h1f, 32'h10, "IRQ_STATUS after a double gain mismatch");
           clear_irq();
+          set_irq_enable(5'h10);
         end
         clocks(FRAME);
       end
@@ -1270,6 +1433,28 @@
       axi_write(IRQ_ENABLE, 32'h1f, response, aborted, 4'h0);
       expect_register(IRQ_ENABLE, 32'h1f, 32'h1f, "IRQ_ENABLE after a write with WSTRB = 0");
       set_irq_enable(5'h10);
+
+      // IRQ_MASK answers OKAY both ways and holds bit 0 alone. The later gain
+      // errors are still pending, so irq follows each write of MASK_ALL.
+      expect_irq_mask("IRQ_MASK before its first write");
+      read_register(IRQ_STATUS, data);
+      if (data[4] !== 1'b1) fail($sformatf("IRQ_STATUS reads %h after two double gain mismatches", data));
+      clocks(4);
+      if (irq !== 1'b1) fail("irq is low with a gain error pending and enabled");
+      mask_with_event(32'hffffffff);
+      expect_irq_mask("IRQ_MASK after a write of ffffffff");
+      expect_register(IRQ_MASK | 12'h3, 32'hffffffff, 32'h1, "IRQ_MASK through an unaligned address");
+      expect_register(IRQ_ENABLE, 32'hffffffff, 32'h10, "IRQ_ENABLE while IRQ_MASK is set");
+      axi_read(12'h008, data, response, aborted);
+      if (response !== SLVERR || data !== 0) begin
+        fail($sformatf("read of 0x008 while IRQ_MASK is set answered %0d with %h", response, data));
+      end
+      mask_with_event(32'hfffffffe);
+      expect_irq_mask("IRQ_MASK after a write of fffffffe");
+      set_irq_mask(32'h1);
+      expect_irq_mask("IRQ_MASK after a write of 1");
+      set_irq_mask(32'h0);
+      expect_irq_mask("IRQ_MASK after a write of 0");
       for (int k = 0; k < 4; k++) begin
         index = $urandom_range(255);
         expect_register(COEF_SHADOW + 12'(4 * index), 32'hffffffff, set_words[!set_in_use][index],
@@ -1571,6 +1756,8 @@
       clocks(4 * FRAME + $urandom_range(FRAME));
 
       // Core reset alone, right after an injection that must not be replayed.
+      // IRQ_MASK is set from here until the AXI reset.
+      set_irq_mask(32'h1);
       inject(14'h00f);
       axi_edge();
       rst_n = 1'b0;
@@ -1584,6 +1771,7 @@
       reopen_after_core_reset(cycle);
       start_now = 1;
       expect_register(IRQ_STATUS, 32'h1f, 0, "IRQ_STATUS read in the first cycle after a core reset");
+      expect_irq_mask("IRQ_MASK after a core reset");
       clocks(5 * FRAME);
       check_counters();
       expect_register(STATUS, 32'h100, {23'd0, set_select, 8'd0}, "STATUS set in use after a core reset");
@@ -1623,11 +1811,13 @@
       clocks(3 * FRAME);
 
       // AXI reset alone, right after an injection that must land at most once
+      expect_irq_mask("IRQ_MASK after two core resets");
       inject(14'h0f0);
       axi_reset(2 + $urandom_range(3));
       start_now = 1;
       expect_register(CTRL, 32'hf, 0, "CTRL read in the first cycle after an AXI reset");
       expect_register(IRQ_ENABLE, 32'h1f, 0, "IRQ_ENABLE after an AXI reset");
+      expect_irq_mask("IRQ_MASK after an AXI reset");
       expect_register(COEF, 32'h3, {30'd0, 1'b0, set_in_use}, "COEF after an AXI reset");
       check_gain(9);
       clocks(FRAME);
@@ -1671,12 +1861,14 @@
       check_counters();
 
       // Both resets together at their minimum length.
+      set_irq_mask(32'h1);
       clocks($urandom_range(FRAME));
       reset_both(2);
       start_now = 1;
       expect_register(COEF, 32'h3, 32'h0, "COEF read in the first cycle after both resets");
       expect_register(STATUS, 32'h10f, 32'h00f, "STATUS idle and set in use after both resets");
       expect_register(CTRL, 32'hf, 0, "CTRL after both resets");
+      expect_irq_mask("IRQ_MASK after both resets");
       expect_register(IRQ_STATUS, 32'h1f, 0, "IRQ_STATUS after both resets");
       check_counters();
       set_irq_enable(5'h1f);
@@ -1700,6 +1892,7 @@
       released_at = cycle;
       beam_enable = 4'h0;
       irq_enable = 5'h0;
+      irq_mask = 0;
       read_register(COEF, data);
       if (data[1] !== 1'b0) fail("SWAP_PENDING is set after overlapping resets");
       set_select = data[0];
@@ -1869,9 +2062,11 @@
       check_counters();
 
       // AXI reset alone
+      set_irq_mask(32'h1);
       axi_reset(2);
       start_now = 1;
       expect_register(CTRL, 32'hf, 0, "CTRL read in the first cycle after an AXI reset in test mode");
+      expect_irq_mask("IRQ_MASK after an AXI reset in test mode");
       set_irq_enable(5'h1f);
       set_beams(4'hf);
       check_gain($urandom_range(255));
