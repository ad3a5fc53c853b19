Steady event edge for the IRQ_MASK race of the events run, for release 1.3.1
and the derivative, after the IRQ_MASK change's bench patch.

The race armed a double gain mismatch while out_ready held the merger full
and took the event's edge after out_ready rose again as fixed. It is not:
the stalled pipeline keeps whatever gaps the slices' supply left in it, and a
gap in the stage before the check delays the word that the error hits, and
the event, by a clk cycle. Which stall has the gap depends on when out_ready
falls, which the AXI latency moves. After the error is armed, one word is now
let out, so that the hit word is checked twice while out_ready is low again
and then waits behind the two words at the output: the event comes 4 cycles
after the release in every run. The run also fails if irq is already high at
the release. The race's checks are unchanged.

--- a/tb/chn_top_tb.sv
+++ b/tb/chn_top_tb.sv
@@ -1289,10 +1289,11 @@
     endtask
 
     // MASK_ALL AGAINST AN EVENT
-    // A double gain mismatch is armed while out_ready holds the merger full, and
-    // reaches IRQ_STATUS a fixed number of cycles after out_ready rises again. Two
-    // runs without the mask, released on either phase of axi_clk, find the clk edge
-    // of the event, and the phase on which it falls on an axi_clk edge is kept.
+    // A double gain mismatch is armed while out_ready holds the merger full, and the
+    // word that it hits waits behind the output, so the event reaches IRQ_STATUS a
+    // fixed number of cycles after out_ready rises again. Two runs without the mask,
+    // released on either phase of axi_clk, find the clk edge of the event, and the
+    // phase on which it falls on an axi_clk edge is kept.
     // The mask is then set by a write whose response rises one axi_clk edge after
     // the event, which must give one cycle of irq, and by one whose response rises
     // at the event's own edge, which must give none.
@@ -1347,10 +1348,13 @@
       set_irq_enable(5'h02);
     endtask
 
-    // Stalls the merger, arms a double gain mismatch, and lets out_ready rise again
-    // on a falling edge of clk before a rising (phase 0) or a falling (phase 1) edge
-    // of axi_clk. A write that sets IRQ_MASK can follow, its BVALID rising mask_at
-    // cycles after the release.
+    // Stalls the merger, arms a double gain mismatch, and lets one word out. The
+    // stalled pipeline can hold a gap in front of the word that the error hits, which
+    // would move the event by a cycle, so that word is checked twice while out_ready
+    // is low again and then waits behind the two words at the output. out_ready then
+    // rises again on a falling edge of clk before a rising (phase 0) or a falling
+    // (phase 1) edge of axi_clk. A write that sets IRQ_MASK can follow, its BVALID
+    // rising mask_at cycles after the release.
     task gain_error_release(input int phase, input int mask_at, output longint resume);
       bit found;
       int saved_mode;
@@ -1361,9 +1365,19 @@
       clocks(30);
       inject(14'h2000);
       clocks(8);
+
+      // One word out
+      #(SETTLE);
+      ready_mode = READY_HIGH;
+      @(negedge clk);
+      #(SETTLE);
+      ready_mode = READY_LOW;
+      clocks(30);
+
       axi_edge();
       if (phase == 1) @(negedge clk);
       #(SETTLE);
+      if (irq !== 1'b0) fail("a double gain mismatch reached irq while out_ready was low");
       irq_rise_at = NEVER;
       irq_fall_at = NEVER;
       resume = cycle;
