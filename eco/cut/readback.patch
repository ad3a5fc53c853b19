Deliberate test bug: IRQ_MASK without its read-back term, so the register
reads 0 whatever it holds. The change's bench must fail on it.

--- a/rtl/chn_axi_regs.sv
+++ b/rtl/chn_axi_regs.sv
@@ -119,8 +119,7 @@
 
   assign local_rdata = ({32{local_ctrl}} & {28'd0, beam_enable})
                      | ({32{local_coef}} & {30'd0, swap_pending, set_sel})
-                     | ({32{local_enable}} & {27'd0, irq_enable})
-                     | ({32{local_mask}} & {31'd0, irq_mask});
+                     | ({32{local_enable}} & {27'd0, irq_enable});
 
   assign swap_write = (state == ACCEPT) & ~target_core & req_write & local_coef & req_wdata[8];
 
