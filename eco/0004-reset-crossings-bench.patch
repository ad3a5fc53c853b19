Reset-phase cases for the reset-crossing mend, added to the resets run of the
locked bench for release 1.3.1 and the derivative. No run is added and no
check of another run is changed.

- resets: after its own cases, rst_n falls for its minimum length of 4 clk
  cycles at 22 offsets from the axi_clk edge at which READY rises for an
  access presented to the idle slave: 0.05 ns before and after each rising
  edge of clk from one axi_clk cycle before that edge to two after it and
  of the axi_clk edges three and four cycles after it, just after the
  falling edges of clk three phases before it and one phase after it,
  between the rise of VALID and that edge, and 6.5 ns before the transfer
  edge.
  The accesses are reads of IRQ_STATUS, GAIN[i] and CTRL and a write of
  GAIN[i] with AWVALID and WVALID together, each timed once without a reset.
- Each case must have exactly one transfer and one response. A core-domain
  access transferred after the fall of rst_n ends OKAY once the core is out of
  reset, with IRQ_STATUS 0, the gain written before, or its own write read
  back. One transferred before the fall ends OKAY with its value or SLVERR with
  RDATA 0, and a write leaves the new gain if it ends OKAY and the old or the
  new gain if it ends SLVERR. A read of CTRL is transferred and answered at
  the edges and with the data that it has without a reset. The next
  core-domain access after each case is answered OKAY with its value.
- The AXI monitor counts response handshakes. During these cases a module
  process drives rst_n at any time, and a core-domain transfer fails the run
  from two axi_clk cycles after the fall of rst_n until the core leaves reset,
  in place of the check against rst_n low. The AXI side sees such a fall only
  through its synchroniser.

A summary line gives the cases and how each ended.

--- a/tb/chn_top_tb.sv
+++ b/tb/chn_top_tb.sv
@@ -26,6 +26,19 @@
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
 
+  // RESET PHASE CASES
+  localparam real NEAR = 0.05;             // ns from a clock edge
+  localparam int PHASE_STATUS_READ = 0;
+  localparam int PHASE_GAIN_READ = 1;
+  localparam int PHASE_GAIN_WRITE = 2;
+  localparam int PHASE_CTRL_READ = 3;
+  localparam int PHASE_TAKEN = 0;
+  localparam int PHASE_HELD = 1;
+  localparam int PHASE_ANSWERED = 2;
+  localparam int PHASE_SLVERR = 3;
+  localparam int PHASE_LOCAL = 4;
+  localparam int PHASE_FAILED = 5;
+
   // SAMPLE PATTERNS
   localparam int RANDOM = 0;
   localparam int SMALL = 1;
@@ -356,6 +369,41 @@
     end
   endtask
 
+  // CORE RESET AT ANY PHASE
+  // While phase_resets is set, rst_n falls at chosen times between clock edges
+  // and a module process drives it (see RESPONSE READY). The AXI side learns
+  // of such a fall only through its synchroniser, so a core-domain transfer
+  // is refused from two axi_clk cycles after the fall until the core leaves
+  // reset, at the second clk edge after rst_n rises.
+  bit phase_resets = 0;
+  bit phase_request = 0;
+  real phase_delay_ns = 0.0;
+  real phase_low_ns = 0.0;
+  real fell_ns = 0.0;
+  real clk_rise_ns = 0.0;
+
+  always @(posedge clk) clk_rise_ns = $realtime;
+
+  always begin
+    wait (phase_request);
+    #(phase_delay_ns);
+    rst_n = 1'b0;
+    fell_ns = $realtime;
+    #(phase_low_ns);
+    rst_n = 1'b1;
+    released_at = cycle;
+    phase_request = 0;
+  end
+
+  // Called in the low half of axi_clk, before the edge that a transfer takes.
+  function automatic bit core_reset_known();
+    real half;
+    real edge_ns;
+    half = $realtime - SETTLE - clk_rise_ns;
+    edge_ns = clk_rise_ns + 2.0 * half;
+    return edge_ns > fell_ns + 8.0 * half && (!rst_n || cycle + 1 <= released_at + 2);
+  endfunction
+
   // AXI MONITOR
   int writes_open = 0;
   int reads_open = 0;
@@ -367,6 +415,7 @@
   logic irq_before = 1'b0;
   longint axi_released_at = NEVER;
   bit unknown_reported = 0;
+  int responses = 0;                       // response handshakes so far
 
   function automatic bit core_address(input logic [11:0] address);
     logic [11:0] word;
@@ -420,15 +469,28 @@
       if (reads_open == 0) fail("RVALID without an open read");
       else reads_open--;
     end
+    if (response_b || response_r) responses++;
     if (write_taken) begin
       if (open_before > 0) fail("a write was taken before the previous response was taken");
       if (read_taken) fail("a write and a read were taken in the same cycle");
-      if (!rst_n && core_address(s_axi_awaddr)) fail("a core register write was taken while rst_n is low");
+      if (core_address(s_axi_awaddr)) begin
+        if (!phase_resets && !rst_n) fail("a core register write was taken while rst_n is low");
+        if (phase_resets && core_reset_known()) begin
+          fail({"a core register write was taken more than two axi_clk cycles after rst_n fell, ",
+                "before the core left reset"});
+        end
+      end
       writes_open++;
     end
     if (read_taken) begin
       if (open_before > 0) fail("a read was taken before the previous response was taken");
-      if (!rst_n && core_address(s_axi_araddr)) fail("a core register read was taken while rst_n is low");
+      if (core_address(s_axi_araddr)) begin
+        if (!phase_resets && !rst_n) fail("a core register read was taken while rst_n is low");
+        if (phase_resets && core_reset_known()) begin
+          fail({"a core register read was taken more than two axi_clk cycles after rst_n fell, ",
+                "before the core left reset"});
+        end
+      end
       reads_open++;
     end
     if (irq === 1'b1 && irq_before !== 1'b1) irq_rises++;
@@ -1905,6 +1967,8 @@
       stream_on = '{0, 0, 0, 0};
       drain(16);
       check_counters();
+      reset_phases();
+      check_counters();
       end_run();
     endtask
 
@@ -2034,6 +2098,268 @@
       end_run();
     endtask
 
+    // RESETS AT ANY PHASE OF A TRANSFER
+    // Each case presents one access at the falling edge of clk before an
+    // axi_clk edge, and rst_n falls for its minimum length at an offset from
+    // the edge at which READY rises without a reset, one axi_clk cycle before
+    // that access's transfer edge. A core-domain access transferred after the
+    // fall must end OKAY once the core is out of reset. One transferred before
+    // the fall ends OKAY with its value or SLVERR with RDATA 0. A read of CTRL
+    // is answered as without a reset. The next core-domain access after each
+    // case must be answered normally.
+    task reset_phases();
+      logic [31:0] data;
+      logic [1:0] response;
+      bit aborted;
+      longint answered;
+      longint started;
+      longint transfer_cycles[4];
+      longint answer_cycles[4];
+      int outcomes[6];
+      int index;
+      real half;
+      real offsets[22];
+
+      write_register(IRQ_STATUS, 32'h1f);
+      expect_register(IRQ_STATUS, 32'h1f, 0, "IRQ_STATUS before the reset phase cases");
+      phase_resets = 1;
+
+      // Each access timed without a reset
+      for (int kind = 0; kind < 4; kind++) begin
+        index = $urandom_range(255);
+        repeat (4) axi_edge();
+        started = cycle;
+        start_now = 1;
+        phase_access(kind, index, 32'(sb.gain_expected(index, NEVER - 1)), data, response, aborted, answered);
+        if (aborted || response !== OKAY || (kind != PHASE_GAIN_WRITE && data !== phase_value(kind, index))) begin
+          fail($sformatf("%s without a reset answered %s with %h", phase_text(kind, index), response_text(response),
+                         data));
+        end
+        transfer_cycles[kind] = taken_at - started;
+        answer_cycles[kind] = answered - started;
+      end
+      $display("NOTE: without a reset the reads of IRQ_STATUS, GAIN and CTRL and the write of GAIN are transferred ",
+               "%0d, %0d, %0d and %0d clk cycles after VALID rises", transfer_cycles[PHASE_STATUS_READ],
+               transfer_cycles[PHASE_GAIN_READ], transfer_cycles[PHASE_CTRL_READ], transfer_cycles[PHASE_GAIN_WRITE],
+               " and answered after %0d, %0d, %0d and %0d", answer_cycles[PHASE_STATUS_READ],
+               answer_cycles[PHASE_GAIN_READ], answer_cycles[PHASE_CTRL_READ], answer_cycles[PHASE_GAIN_WRITE]);
+
+      // Offsets from the READY edge: around both edges of clk in the cycle
+      // before it and the cycle after it, 6.5 ns before the transfer edge, and
+      // around the later edges at which the core answers.
+      half = $realtime - clk_rise_ns;
+      offsets = '{-4.0 * half - NEAR, -4.0 * half + NEAR, -3.0 * half + NEAR, -2.0 * half - NEAR, -2.0 * half + NEAR,
+                  -0.5 * half, -NEAR, NEAR, half + NEAR, 2.0 * half - NEAR, 2.0 * half + NEAR, 4.0 * half - 6.5,
+                  4.0 * half - NEAR, 4.0 * half + NEAR, 6.0 * half - NEAR, 6.0 * half + NEAR, 8.0 * half - NEAR,
+                  8.0 * half + NEAR, 12.0 * half - NEAR, 12.0 * half + NEAR, 16.0 * half - NEAR, 16.0 * half + NEAR};
+      outcomes = '{default: 0};
+      for (int kind = 0; kind < 4; kind++) begin
+        foreach (offsets[p]) begin
+          int outcome;
+          phase_case(kind, offsets[p], transfer_cycles[kind], answer_cycles[kind], outcome);
+          outcomes[outcome]++;
+        end
+      end
+      phase_resets = 0;
+
+      $display("reset phases: %0d phases x 4 accesses = %0d cases; ", $size(offsets), 4 * $size(offsets),
+               "rst_n fell before the transfer edge in %0d ", outcomes[PHASE_TAKEN] + outcomes[PHASE_HELD],
+               "(%0d taken at the usual edge, %0d held off, all OKAY after the core left reset), ",
+               outcomes[PHASE_TAKEN], outcomes[PHASE_HELD],
+               "after it in %0d (%0d OKAY, %0d SLVERR); ", outcomes[PHASE_ANSWERED] + outcomes[PHASE_SLVERR],
+               outcomes[PHASE_ANSWERED], outcomes[PHASE_SLVERR],
+               "%0d reads of CTRL answered as without a reset; %0d failed", outcomes[PHASE_LOCAL],
+               outcomes[PHASE_FAILED]);
+    endtask
+
+    // One case. The test is at a falling edge of clk before an axi_clk edge;
+    // VALID rises two axi_clk cycles later.
+    task phase_case(input int kind, input real offset, input longint transfer_cycles, input longint answer_cycles,
+                    output int outcome);
+      string what;
+      int index;
+      int old_value;
+      int new_value;
+      int next_index;
+      logic [31:0] expected;
+      logic [31:0] data;
+      logic [31:0] next_data;
+      logic [1:0] response;
+      logic [1:0] next_response;
+      bit aborted;
+      bit next_aborted;
+      bit over;
+      longint answered;
+      longint start;
+      longint transfer;
+      int taken_before;
+      int responses_before;
+      int transfers;
+      int answers;
+      real start_ns;
+      real half;
+      real transfer_ns;
+
+      index = $urandom_range(255);
+      old_value = sb.gain_expected(index, NEVER - 1);
+      new_value = old_value ^ int'($urandom_range(65535, 1));
+      next_index = (kind == PHASE_GAIN_WRITE) ? index : int'($urandom_range(255));
+      expected = phase_value(kind, index);
+      what = phase_text(kind, index);
+      if (offset < 0.0) what = $sformatf("%s, rst_n falling %0.3f ns before the READY edge", what, -offset);
+      else what = $sformatf("%s, rst_n falling %0.3f ns after the READY edge", what, offset);
+
+      // Both domains running and the slave idle
+      repeat (4) axi_edge();
+      start = cycle;
+      start_ns = $realtime;
+      half = start_ns - clk_rise_ns;
+      taken_before = taken_count;
+      responses_before = responses;
+      over = 0;
+      phase_delay_ns = half + 2.0 * half * real'(transfer_cycles + 1) + offset;
+      phase_low_ns = 8.0 * half;
+      phase_request = 1;
+      fork
+        begin
+          repeat (2) axi_edge();
+          start_now = 1;
+          phase_access(kind, index, 32'(new_value), data, response, aborted, answered);
+          transfer = taken_at;
+          transfers = taken_count - taken_before;
+          answers = responses - responses_before;
+          while (phase_request) @(negedge clk);
+          after_core_reset();
+          reopen_after_core_reset(released_at);
+          axi_read(GAIN + 12'(4 * next_index), next_data, next_response, next_aborted);
+          over = 1;
+        end
+        begin
+          while (!over && cycle < start + 400) @(negedge clk);
+          if (!over) begin
+            fail($sformatf("%s: no answer within 400 cycles", what));
+            end_run();
+          end
+        end
+      join
+
+      // Transfers and responses
+      outcome = PHASE_FAILED;
+      transfer_ns = start_ns + half + 2.0 * half * real'(transfer - start - 1);
+      if (aborted) begin
+        fail($sformatf("%s: the access was never answered", what));
+        return;
+      end
+      if (transfers != 1 || answers != 1) begin
+        fail($sformatf("%s: %0d transfers and %0d responses, not one each", what, transfers, answers));
+      end else if (taken_count - taken_before != 2 || responses - responses_before != 2) begin
+        fail($sformatf("%s: %0d transfers and %0d responses with the next access, not two each", what,
+                       taken_count - taken_before, responses - responses_before));
+      end
+
+      // The access
+      if (kind == PHASE_CTRL_READ) begin
+        if (transfer != start + 4 + transfer_cycles || answered != start + 4 + answer_cycles) begin
+          fail($sformatf("%s: transferred %0d and answered %0d cycles after VALID, not as without a reset", what,
+                         transfer - start - 4, answered - start - 4));
+        end else if (response !== OKAY || data !== expected) begin
+          fail($sformatf("%s: answered %s with %h, not OKAY with %h", what, response_text(response), data, expected));
+        end else begin
+          outcome = PHASE_LOCAL;
+        end
+      end else if (fell_ns < transfer_ns) begin
+        if (response !== OKAY) begin
+          fail($sformatf("%s: rst_n fell before the transfer edge but the access answered %s", what,
+                         response_text(response)));
+        end else if (answered <= released_at + 2) begin
+          fail($sformatf("%s: answered at cycle %0d, before the core left reset at cycle %0d", what, answered,
+                         released_at + 2));
+        end else if (kind != PHASE_GAIN_WRITE && data !== expected) begin
+          fail($sformatf("%s: read %h, expected %h", what, data, expected));
+        end else if (transfer == start + 4 + transfer_cycles) begin
+          outcome = PHASE_TAKEN;
+        end else begin
+          outcome = PHASE_HELD;
+        end
+      end else if (response === OKAY) begin
+        if (kind != PHASE_GAIN_WRITE && data !== expected) begin
+          fail($sformatf("%s: answered OKAY with %h, expected %h", what, data, expected));
+        end else begin
+          outcome = PHASE_ANSWERED;
+        end
+      end else if (response === SLVERR) begin
+        if (kind != PHASE_GAIN_WRITE && data !== 0) begin
+          fail($sformatf("%s: answered SLVERR with RDATA %h", what, data));
+        end else begin
+          outcome = PHASE_SLVERR;
+        end
+      end else begin
+        fail($sformatf("%s: rst_n fell after the transfer edge and the access answered %s", what,
+                       response_text(response)));
+      end
+
+      // The next core-domain access
+      if (next_aborted || next_response !== OKAY) begin
+        fail($sformatf("%s: the read of GAIN[%0d] after it answered %s", what, next_index,
+                       response_text(next_response)));
+      end else if (kind != PHASE_GAIN_WRITE) begin
+        if (next_data !== 32'(sb.gain_expected(next_index, NEVER - 1))) begin
+          fail($sformatf("%s: GAIN[%0d] reads %h after it, expected %h", what, next_index, next_data,
+                         sb.gain_expected(next_index, NEVER - 1)));
+        end
+      end else if (response === OKAY && next_data !== 32'(new_value)) begin
+        fail($sformatf("%s: GAIN[%0d] reads %h after the write answered OKAY, written %h", what, index, next_data,
+                       new_value));
+      end else if (next_data !== 32'(old_value) && next_data !== 32'(new_value)) begin
+        fail($sformatf("%s: GAIN[%0d] reads %h after the write, neither %h nor %h", what, index, next_data, old_value,
+                       new_value));
+      end
+      if (kind == PHASE_GAIN_WRITE) sb.gain_load(index, int'(next_data[15:0]));
+    endtask
+
+    task phase_access(input int kind, input int index, input logic [31:0] value, output logic [31:0] data,
+                      output logic [1:0] response, output bit aborted, output longint answered);
+      if (kind == PHASE_GAIN_WRITE) begin
+        axi_write(GAIN + 12'(4 * index), value, response, aborted);
+        data = '0;
+        answered = write_done;
+      end else begin
+        axi_read(phase_address(kind, index), data, response, aborted);
+        answered = rvalid_rise;
+      end
+    endtask
+
+    function logic [11:0] phase_address(input int kind, input int index);
+      case (kind)
+        PHASE_STATUS_READ: return IRQ_STATUS;
+        PHASE_CTRL_READ: return CTRL;
+        default: return GAIN + 12'(4 * index);
+      endcase
+    endfunction
+
+    function logic [31:0] phase_value(input int kind, input int index);
+      case (kind)
+        PHASE_STATUS_READ: return '0;
+        PHASE_CTRL_READ: return 32'(beam_enable);
+        default: return 32'(sb.gain_expected(index, NEVER - 1));
+      endcase
+    endfunction
+
+    function string phase_text(input int kind, input int index);
+      case (kind)
+        PHASE_STATUS_READ: return "read of IRQ_STATUS";
+        PHASE_GAIN_READ: return $sformatf("read of GAIN[%0d]", index);
+        PHASE_GAIN_WRITE: return $sformatf("write of GAIN[%0d]", index);
+        default: return "read of CTRL";
+      endcase
+    endfunction
+
+    function string response_text(input logic [1:0] response);
+      if (response === OKAY) return "OKAY";
+      if (response === SLVERR) return "SLVERR";
+      return $sformatf("%b", response);
+    endfunction
+
     // TEST MODE
     // test_mode bypasses the reset synchronisers, so both resets act directly. The run
     // starts up, carries traffic with recomputes, and takes each reset alone in traffic,
