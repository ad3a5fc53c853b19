IRQ_MASK for release 1.3, the metal-only change of the top.

A register at 0x024 (word 0x009) in the AXI domain holds MASK_ALL in bit 0.
It is cleared by the AXI reset alone, so a core reset leaves it, and its
other bits read 0. While it is set, irq is held low, and IRQ_STATUS and
IRQ_ENABLE go on as before. The logic is small enough to be wired from the
spare cells beside the AXI registers: the address decode and its OKAY term,
one flip-flop loaded in the same branch as IRQ_ENABLE, one gate in front of
irq and one term of the read data.

--- a/rtl/chn_axi_regs.sv
+++ b/rtl/chn_axi_regs.sv
@@ -47,6 +47,7 @@
   localparam logic [9:0] INJECT = 10'h005;
   localparam logic [9:0] STATUS = 10'h006;
   localparam logic [9:0] GAIN_ERR_COUNT = 10'h008;
+  localparam logic [9:0] IRQ_MASK = 10'h009;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -63,6 +64,7 @@
   logic       ack_seen;
   logic       target_core;
   logic [4:0] irq_enable;
+  logic       irq_mask;
   logic [1:0] resp;
 
   // REQUEST DECODE
@@ -104,6 +106,7 @@
   logic        local_ctrl;
   logic        local_coef;
   logic        local_enable;
+  logic        local_mask;
   logic        local_hit;
   logic [31:0] local_rdata;
   logic        swap_write;
@@ -111,11 +114,13 @@
   assign local_ctrl = req_addr == CTRL;
   assign local_coef = req_addr == COEF;
   assign local_enable = req_addr == IRQ_ENABLE;
-  assign local_hit = local_ctrl | local_coef | local_enable;
+  assign local_mask = req_addr == IRQ_MASK;
+  assign local_hit = local_ctrl | local_coef | local_enable | local_mask;
 
   assign local_rdata = ({32{local_ctrl}} & {28'd0, beam_enable})
                      | ({32{local_coef}} & {30'd0, swap_pending, set_sel})
-                     | ({32{local_enable}} & {27'd0, irq_enable});
+                     | ({32{local_enable}} & {27'd0, irq_enable})
+                     | ({32{local_mask}} & {31'd0, irq_mask});
 
   assign swap_write = (state == ACCEPT) & ~target_core & req_write & local_coef & req_wdata[8];
 
@@ -227,6 +232,7 @@
     if (!axi_rst_n) begin
       beam_enable <= '0;
       irq_enable <= '0;
+      irq_mask <= 1'b0;
     end else if (state == ACCEPT && !target_core && req_write) begin
       if (local_ctrl) begin
         beam_enable <= req_wdata[3:0];
@@ -234,6 +240,9 @@
       if (local_enable) begin
         irq_enable <= req_wdata[4:0];
       end
+      if (local_mask) begin
+        irq_mask <= req_wdata[0];
+      end
     end
   end
 
@@ -254,7 +263,7 @@
     if (!axi_rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(irq_status & irq_enable);
+      irq <= |(irq_status & irq_enable) & ~irq_mask;
     end
   end
 
