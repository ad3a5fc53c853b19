Deliberate test bug: IRQ_MASK without the gate in front of irq, so the
mask holds nothing back. The change's bench must fail on it.

--- a/rtl/chn_axi_regs.sv
+++ b/rtl/chn_axi_regs.sv
@@ -263,7 +263,7 @@
     if (!axi_rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(irq_status & irq_enable) & ~irq_mask;
+      irq <= |(irq_status & irq_enable);
     end
   end
 
