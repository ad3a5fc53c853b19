Reset crossings: no register, output or SRAM pin of one domain takes, at its
clock edge, a value that the other domain's reset changes between edges.

Applied after release 1.2's register enables and the IRQ_MASK change, in
release 1.3.1's top and in the half-rate derivative.

- Each reset reaches the other domain through a two-stage synchroniser on
  clk (chn_level_sync): core_run for the AXI side, axi_run for the core's
  handover. The AXI side's core reset record, its hold-off and its SLVERR
  decision read core_run.
- An access taken at an edge at which the core was in reset, sampled once
  (chn_sample_sync), is handed over again once the core is out of reset and
  answered normally; one taken earlier ends with SLVERR as before.
- The request toggle is cleared only by both resets together and the
  request fields by none. The core side starts an access two edges after
  the toggle, only while axi_run is high, from its own copy of the fields,
  so an AXI reset's assertion neither invents a request nor moves an SRAM
  pin during an access.
- The acknowledge follows a finished access one cycle later from a pulse
  that the core reset clears, and it and the read data are cleared only by
  both resets together.
- IRQ_STATUS and BEAM_EN, which feed the other domain's registers, are
  cleared by their domain's reset at clock edges.

diff -ruN a/rtl/chn_axi_regs.sv b/rtl/chn_axi_regs.sv
--- a/rtl/chn_axi_regs.sv	2026-12-27 04:42:25.961705234 +0000
+++ b/rtl/chn_axi_regs.sv	2026-12-27 04:45:24.368201909 +0000
@@ -2,7 +2,8 @@
 module chn_axi_regs (
   input  logic        axi_clk,
   input  logic        axi_rst_n,
-  input  logic        core_rst_n,
+  input  logic        core_rst_n,        // core reset from its synchroniser, asserted asynchronously
+  input  logic        core_run,          // core out of reset, from a synchroniser on clk
   input  logic        joint_rst_n,       // low only while both domains are in reset
 
   // AXI4-Lite
@@ -52,15 +53,17 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
-  typedef enum logic [1:0] {
+  typedef enum logic [2:0] {
     IDLE,
     ACCEPT,
     WAIT_CORE,
-    RESPOND
+    RESPOND,
+    RETRY
   } state_t;
 
   state_t     state;
   logic       core_live;
+  logic       taken_in_reset;
   logic       ack_seen;
   logic       target_core;
   logic [4:0] irq_enable;
@@ -96,7 +99,7 @@
   assign swap_pending = set_sel ^ set_in_use;
 
   // Hold-offs keep READY low; a held write also holds any read behind it.
-  assign blocked = (pick_core & ~core_live)
+  assign blocked = (pick_core & ~core_run)
                  | (pick_shadow & swap_pending)
                  | (write_present & pick_coef & swap_pending);
 
@@ -125,13 +128,11 @@
   assign swap_write = (state == ACCEPT) & ~target_core & req_write & local_coef & req_wdata[8];
 
   // TRANSACTION
+  // READY and VALID change only at axi_clk edges, so the master and the
+  // slave agree on every transfer whatever the phase of either reset.
   always_ff @(posedge axi_clk or negedge axi_rst_n) begin
     if (!axi_rst_n) begin
       state <= IDLE;
-      req <= 1'b0;
-      req_write <= 1'b0;
-      req_addr <= '0;
-      req_wdata <= '0;
       target_core <= 1'b0;
       s_axi_awready <= 1'b0;
       s_axi_wready <= 1'b0;
@@ -145,16 +146,10 @@
         IDLE: begin
           if (start) begin
             state <= ACCEPT;
-            req_write <= write_present;
-            req_addr <= pick_addr;
-            req_wdata <= s_axi_wdata;
             target_core <= pick_core;
             s_axi_awready <= write_present;
             s_axi_wready <= write_present;
             s_axi_arready <= ~write_present;
-            if (pick_core) begin
-              req <= ~req;
-            end
           end
         end
 
@@ -173,15 +168,21 @@
           end
         end
 
-        // A core reset since acceptance ends the access with SLVERR, even if
-        // its acknowledge has arrived, because the core's read data is lost.
+        // A core reset seen since acceptance ends the access with SLVERR,
+        // even if its acknowledge has arrived, because the core's read data
+        // is lost. An access taken while the core was already in reset is
+        // instead handed over again once the core is out of reset.
         WAIT_CORE: begin
-          if (!core_live) begin
-            state <= RESPOND;
-            s_axi_bvalid <= req_write;
-            s_axi_rvalid <= ~req_write;
-            s_axi_rdata <= '0;
-            resp <= SLVERR;
+          if (!core_live || !core_run) begin
+            if (taken_in_reset) begin
+              state <= RETRY;
+            end else begin
+              state <= RESPOND;
+              s_axi_bvalid <= req_write;
+              s_axi_rvalid <= ~req_write;
+              s_axi_rdata <= '0;
+              resp <= SLVERR;
+            end
           end else if (ack != ack_seen) begin
             state <= RESPOND;
             s_axi_bvalid <= req_write;
@@ -191,6 +192,12 @@
           end
         end
 
+        RETRY: begin
+          if (core_run) begin
+            state <= WAIT_CORE;
+          end
+        end
+
         RESPOND: begin
           if ((s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready)) begin
             state <= IDLE;
@@ -198,20 +205,65 @@
             s_axi_rvalid <= 1'b0;
           end
         end
+
+        default: begin
+          state <= IDLE;
+        end
       endcase
     end
   end
 
+  // REQUEST
+  // The toggle is cleared only when both domains are in reset, and the
+  // request fields not at all, so an AXI reset alone never changes them
+  // between edges. The core side drops a request that an AXI reset's
+  // assertion disturbs at an edge, and copies the fields before its access.
+  logic hand_over;
+
+  assign hand_over = axi_rst_n & (((state == IDLE) & start & pick_core) | ((state == RETRY) & core_run));
+
+  always_ff @(posedge axi_clk or negedge joint_rst_n) begin
+    if (!joint_rst_n) begin
+      req <= 1'b0;
+    end else if (hand_over) begin
+      req <= ~req;
+    end
+  end
+
+  always_ff @(posedge axi_clk) begin
+    if (axi_rst_n && state == IDLE && start) begin
+      req_write <= write_present;
+      req_addr <= pick_addr;
+      req_wdata <= s_axi_wdata;
+    end
+  end
+
+  // TAKEN IN RESET
+  // Whether the core was in reset at the edge that takes a core-domain
+  // access. Either value that the sample settles to in the cycle before it
+  // is read gives one correct answer: the access is handed over again, or
+  // it ends with SLVERR. A hand-over again clears it.
+  chn_sample_sync u_taken_in_reset (
+    .clk    (axi_clk),
+    .enable ((state == ACCEPT) | hand_over),
+    .d      ((state == ACCEPT) & ~core_rst_n),
+    .q      (taken_in_reset)
+  );
+
   assign s_axi_bresp = resp;
   assign s_axi_rresp = resp;
 
   // CORE RESET RECORD
-  // Cleared at once by the core reset and set again only between
-  // transactions, so even the shortest core reset ends an open access.
-  always_ff @(posedge axi_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
+  // Cleared when the synchroniser shows the core in reset, which even the
+  // shortest core reset makes it do at two axi_clk edges or more, and set
+  // again only between transactions or at a hand-over again, so a core
+  // reset always ends an open access.
+  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
+    if (!axi_rst_n) begin
+      core_live <= 1'b0;
+    end else if (!core_run) begin
       core_live <= 1'b0;
-    end else if (state == IDLE) begin
+    end else if (state == IDLE || state == RETRY) begin
       core_live <= 1'b1;
     end
   end
@@ -228,15 +280,25 @@
   end
 
   // CONTROL REGISTERS
-  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
+  logic local_write;
+
+  assign local_write = (state == ACCEPT) & ~target_core & req_write;
+
+  // BEAM_EN goes to the slices' input registers on clk, so the AXI reset
+  // clears it at axi_clk edges and not at once.
+  always_ff @(posedge axi_clk) begin
     if (!axi_rst_n) begin
       beam_enable <= '0;
+    end else if (local_write && local_ctrl) begin
+      beam_enable <= req_wdata[3:0];
+    end
+  end
+
+  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
+    if (!axi_rst_n) begin
       irq_enable <= '0;
       irq_mask <= 1'b0;
-    end else if (state == ACCEPT && !target_core && req_write) begin
-      if (local_ctrl) begin
-        beam_enable <= req_wdata[3:0];
-      end
+    end else if (local_write) begin
       if (local_enable) begin
         irq_enable <= req_wdata[4:0];
       end
diff -ruN a/rtl/chn_core_regs.sv b/rtl/chn_core_regs.sv
--- a/rtl/chn_core_regs.sv	2026-12-27 04:42:25.959401087 +0000
+++ b/rtl/chn_core_regs.sv	2026-12-27 04:44:46.170203158 +0000
@@ -4,7 +4,7 @@
 (
   input  logic                  clk,
   input  logic                  rst_n,
-  input  logic                  axi_rst_n,        // synchronised AXI reset, read as a level
+  input  logic                  axi_rst_n,        // AXI reset from its synchroniser, asserted asynchronously
   input  logic                  joint_rst_n,      // low only while both domains are in reset
   input  logic                  scan_en,
 
@@ -15,6 +15,7 @@
   input  logic [31:0]           req_wdata,
   output logic                  ack,
   output logic [31:0]           ack_rdata,
+  output logic                  core_run,         // core out of reset, on clk edges
 
   // coefficient sets
   input  logic                  set_sel,
@@ -67,14 +68,60 @@
   logic    read_late;                     // second cycle of a table read
   logic    req_seen;
 
+  // RESET VIEWS
+  // Each reset reaches the other domain's logic only through a two-stage
+  // synchroniser on clk: core_run goes to the AXI side, which is timed
+  // together with clk, and axi_run serves the handover below.
+  logic axi_run;
+
+  chn_level_sync u_core_run_sync (
+    .clk (clk),
+    .d   (rst_n),
+    .q   (core_run)
+  );
+
+  chn_level_sync u_axi_run_sync (
+    .clk (clk),
+    .d   (axi_rst_n),
+    .q   (axi_run)
+  );
+
   // HANDOVER RECEIVE
-  // Loaded from the AXI toggle while either domain is in reset, so a reset
-  // of one side neither replays nor invents a request.
+  // The request toggle passes two registers before it starts an access, and
+  // an access starts only while axi_run shows the AXI side out of reset. A
+  // toggle or request field that an AXI reset's assertion disturbs at an
+  // edge therefore reaches the start only after axi_run has fallen, and is
+  // dropped. The request fields are copied in the cycle after the toggle
+  // and held for the access, so nothing that the AXI side loads later
+  // reaches the SRAM pins. The copy of the toggle that has been acted on is
+  // loaded while the AXI side is seen in reset and whenever no access runs,
+  // so a reset of either side neither replays nor invents a request.
+  logic        req_wait;
+  logic        req_ready;
+  logic        cmd_write;
+  logic [9:0]  cmd_addr;
+  logic [31:0] cmd_wdata;
+
   always_ff @(posedge clk or negedge joint_rst_n) begin
     if (!joint_rst_n) begin
+      req_wait <= 1'b0;
+      req_ready <= 1'b0;
       req_seen <= 1'b0;
-    end else if (access == IDLE || !axi_rst_n) begin
-      req_seen <= req;
+    end else begin
+      req_wait <= req;
+      req_ready <= req_wait;
+      if (access == IDLE || !axi_run) begin
+        req_seen <= req_ready;
+      end
+    end
+  end
+
+  // No reset: a reset clears nothing here that an access could be using.
+  always_ff @(posedge clk) begin
+    if (access == IDLE && req != req_wait) begin
+      cmd_write <= req_write;
+      cmd_addr <= req_addr;
+      cmd_wdata <= req_wdata;
     end
   end
 
@@ -82,9 +129,9 @@
   logic start_register;
   logic register_write;
 
-  assign start = (access == IDLE) & (req != req_seen) & axi_rst_n;
-  assign start_register = start & (req_addr[9:8] == 2'b00);
-  assign register_write = start_register & req_write;
+  assign start = (access == IDLE) & (req_ready != req_seen) & axi_run;
+  assign start_register = start & (cmd_addr[9:8] == 2'b00);
+  assign register_write = start_register & cmd_write;
 
   // SLICE STATUS
   logic [BEAMS-1:0] idle_seen;
@@ -113,7 +160,8 @@
   end
 
   // EVENT COUNTERS
-  // Counters and sticky bits are clocked only when an event or a clear is due.
+  // Counters and sticky bits are clocked only when an event or a clear is
+  // due, or the core is in reset.
   logic                        status_update;
   logic                        status_clk;
   logic [4:0]                  clear_mask;
@@ -121,9 +169,9 @@
   logic [BEAMS-1:0][3:0][15:0] beam_count;
   logic [15:0]                 gain_error_count;
 
-  assign clear_mask = {5{register_write & (req_addr == IRQ_STATUS)}} & req_wdata[4:0];
+  assign clear_mask = {5{register_write & (cmd_addr == IRQ_STATUS)}} & cmd_wdata[4:0];
   assign event_any = {gain_error, |saturate_seen, |overrun_seen, |flagged_seen, |recompute_seen};
-  assign status_update = (|event_any) | (|clear_mask);
+  assign status_update = (|event_any) | (|clear_mask) | ~rst_n;
 
   chn_clock_gate u_status_gate (
     .clk         (clk),
@@ -132,8 +180,12 @@
     .gated_clk   (status_clk)
   );
 
-  always_ff @(posedge status_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // IRQ_STATUS feeds the AXI side's irq register, so a core reset clears it
+  // at clk edges, and only both resets together clear it at once.
+  always_ff @(posedge status_clk or negedge joint_rst_n) begin
+    if (!joint_rst_n) begin
+      irq_status <= '0;
+    end else if (!rst_n) begin
       irq_status <= '0;
     end else begin
       irq_status <= (irq_status & ~clear_mask) | event_any;
@@ -167,7 +219,7 @@
   // INJECTION
   logic inject_write;
 
-  assign inject_write = register_write & (req_addr == INJECT);
+  assign inject_write = register_write & (cmd_addr == INJECT);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -176,10 +228,10 @@
       gain_inject_twice <= 1'b0;
     end else begin
       for (int beam = 0; beam < BEAMS; beam++) begin
-        cfg_inject[beam] <= {3{inject_write}} & {req_wdata[8+beam], req_wdata[4+beam], req_wdata[beam]};
+        cfg_inject[beam] <= {3{inject_write}} & {cmd_wdata[8+beam], cmd_wdata[4+beam], cmd_wdata[beam]};
       end
-      gain_inject_once <= inject_write & req_wdata[12];
-      gain_inject_twice <= inject_write & req_wdata[13];
+      gain_inject_once <= inject_write & cmd_wdata[12];
+      gain_inject_twice <= inject_write & cmd_wdata[13];
     end
   end
 
@@ -187,49 +239,54 @@
   logic [31:0] register_rdata;
   logic        read_counter;
 
-  assign read_counter = req_addr[9:4] == 6'h04;
+  assign read_counter = cmd_addr[9:4] == 6'h04;
 
-  assign register_rdata = ({32{req_addr == IRQ_STATUS}} & {27'd0, irq_status})
-                        | ({32{req_addr == STATUS}} & {23'd0, set_in_use, drained_seen, idle_seen})
-                        | ({32{req_addr == GAIN_ERR_COUNT}} & {16'd0, gain_error_count})
-                        | ({32{read_counter}} & {16'd0, beam_count[req_addr[3:2]][req_addr[1:0]]});
+  assign register_rdata = ({32{cmd_addr == IRQ_STATUS}} & {27'd0, irq_status})
+                        | ({32{cmd_addr == STATUS}} & {23'd0, set_in_use, drained_seen, idle_seen})
+                        | ({32{cmd_addr == GAIN_ERR_COUNT}} & {16'd0, gain_error_count})
+                        | ({32{read_counter}} & {16'd0, beam_count[cmd_addr[3:2]][cmd_addr[1:0]]});
 
   // ACCESS SEQUENCE
   // Register accesses finish in the cycle that sees the request. Table
   // reads take the word from the read register at the SRAM pins two cycles
   // after the SRAM was enabled.
   assign shadow_en = access == SHADOW;
-  assign shadow_write = req_write;
-  assign shadow_addr = req_addr[7:0];
-  assign shadow_wdata = req_wdata;
+  assign shadow_write = cmd_write;
+  assign shadow_addr = cmd_addr[7:0];
+  assign shadow_wdata = cmd_wdata;
 
   assign gain_request = access == GAIN;
-  assign gain_write = req_write;
-  assign gain_addr = req_addr[7:0];
-  assign gain_wdata = req_wdata[15:0];
+  assign gain_write = cmd_write;
+  assign gain_addr = cmd_addr[7:0];
+  assign gain_wdata = cmd_wdata[15:0];
+
+  // An access seen to be abandoned by the AXI side ends without an answer.
+  logic done;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       access <= IDLE;
       read_late <= 1'b0;
-      ack <= 1'b0;
-    end else if (!axi_rst_n) begin
+      done <= 1'b0;
+    end else if (!axi_run) begin
       access <= IDLE;
       read_late <= 1'b0;
+      done <= 1'b0;
     end else begin
+      done <= 1'b0;
       case (access)
         IDLE: begin
           if (start_register) begin
-            ack <= ~ack;
+            done <= 1'b1;
           end else if (start) begin
-            access <= req_addr[9] ? GAIN : SHADOW;
+            access <= cmd_addr[9] ? GAIN : SHADOW;
           end
         end
 
         SHADOW: begin
-          if (req_write) begin
+          if (cmd_write) begin
             access <= IDLE;
-            ack <= ~ack;
+            done <= 1'b1;
           end else begin
             access <= READ;
           end
@@ -237,9 +294,9 @@
 
         GAIN: begin
           if (gain_grant) begin
-            if (req_write) begin
+            if (cmd_write) begin
               access <= IDLE;
-              ack <= ~ack;
+              done <= 1'b1;
             end else begin
               access <= READ;
             end
@@ -250,20 +307,34 @@
           read_late <= ~read_late;
           if (read_late) begin
             access <= IDLE;
-            ack <= ~ack;
+            done <= 1'b1;
           end
         end
       endcase
     end
   end
 
+  // ACKNOWLEDGE
+  // The toggle follows a finished access one cycle later. done is cleared
+  // at a core reset's assertion, so an access whose read data a core reset
+  // may have met at that edge is never acknowledged. The toggle and the read
+  // data are cleared only when both domains are in reset, so a core reset
+  // changes neither while the AXI side may be reading them.
+  always_ff @(posedge clk or negedge joint_rst_n) begin
+    if (!joint_rst_n) begin
+      ack <= 1'b0;
+    end else if (done) begin
+      ack <= ~ack;
+    end
+  end
+
   // READ DATA
   // The read data has a gate of its own, open only when an access returns
   // data, because synthesis keeps this enable as a multiplexer.
   logic read_done;
   logic read_data_clk;
 
-  assign read_done = axi_rst_n & (access == READ) & read_late;
+  assign read_done = axi_run & (access == READ) & read_late;
 
   chn_clock_gate u_read_data_gate (
     .clk         (clk),
@@ -272,13 +343,13 @@
     .gated_clk   (read_data_clk)
   );
 
-  always_ff @(posedge read_data_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge read_data_clk or negedge joint_rst_n) begin
+    if (!joint_rst_n) begin
       ack_rdata <= '0;
     end else if (start_register) begin
       ack_rdata <= register_rdata;
     end else begin
-      ack_rdata <= req_addr[9] ? {16'd0, gain_rdata} : shadow_rdata;
+      ack_rdata <= cmd_addr[9] ? {16'd0, gain_rdata} : shadow_rdata;
     end
   end
 
diff -ruN a/rtl/chn_level_sync.sv b/rtl/chn_level_sync.sv
--- a/rtl/chn_level_sync.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/chn_level_sync.sv	2026-12-27 04:44:09.466488331 +0000
@@ -0,0 +1,39 @@
+// Synchronisers for a signal that changes at no edge of the receiving clock,
+// such as a reset that is asserted asynchronously. Neither has a reset, so
+// no reset can change their outputs between edges.
+
+// Two stages: the output changes only at clock edges and has a full cycle
+// to settle before it is used.
+module chn_level_sync (
+  input  logic clk,
+  input  logic d,
+  output logic q
+);
+
+  logic first;
+
+  always_ff @(posedge clk) begin
+    first <= d;
+    q <= first;
+  end
+
+endmodule
+
+// One stage that takes the input only when enabled and holds it otherwise.
+// Its user reads it no earlier than one cycle after the enabled edge, so it
+// settles within that cycle, and each value that it can settle to must be
+// a correct outcome.
+module chn_sample_sync (
+  input  logic clk,
+  input  logic enable,
+  input  logic d,
+  output logic q
+);
+
+  always_ff @(posedge clk) begin
+    if (enable) begin
+      q <= d;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/chn_top.sv b/rtl/chn_top.sv
--- a/rtl/chn_top.sv	2026-12-27 04:42:25.953948636 +0000
+++ b/rtl/chn_top.sv	2026-12-27 04:45:24.510480261 +0000
@@ -85,6 +85,7 @@
   logic [31:0] req_wdata;
   logic        ack;
   logic [31:0] ack_rdata;
+  logic        core_run;
   logic        set_sel;
   logic        set_in_use;
   logic [4:0]  irq_status;
@@ -97,6 +98,7 @@
     .axi_clk       (axi_clk),
     .axi_rst_n     (axi_side_rst_n),
     .core_rst_n    (core_rst_n),
+    .core_run      (core_run),
     .joint_rst_n   (joint_rst_n),
     .s_axi_awaddr  (s_axi_awaddr),
     .s_axi_awvalid (s_axi_awvalid),
@@ -164,6 +166,7 @@
     .req_wdata         (req_wdata),
     .ack               (ack),
     .ack_rdata         (ack_rdata),
+    .core_run          (core_run),
     .set_sel           (set_sel),
     .set_in_use        (set_in_use),
     .coef_wrap         (coef_wrap),
