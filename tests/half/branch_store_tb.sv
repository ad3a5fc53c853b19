module branch_store_tb;

  localparam int PERIOD = 10;
  localparam int SLOTS = 16;
  localparam int BRANCHES = 64;
  localparam int TAPS = 8;
  localparam int SAMPLE_SPACING = 12;   // cycles per sample at one lane
  localparam int READ_LATENCY = 2;      // SRAM, then the register at its pins
  localparam int REPORT_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 20000;

  typedef struct {
    bit          valid;
    int          frame;
    int          tap;
    int          branch;
    logic [27:0] word;
  } read_t;

  // CLOCK AND DESIGN
  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic [1:0]       write_enable = '0;
  logic [8:0]       write_address = '0;
  logic [31:0]      write_data = '0;
  logic [1:0]       read_enable = '0;
  logic [1:0][8:0]  read_address = '0;
  logic [1:0][27:0] read_data;

  always #(PERIOD / 2) clk = ~clk;

  chn_branch_store dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // REFERENCE
  logic [27:0] stored [SLOTS][BRANCHES];
  int          stored_frame [SLOTS];   // -1 while empty or being written
  int          words_written;

  function automatic int residue(input int value);
    int remainder;
    remainder = value % 3;
    return (remainder < 0) ? remainder + 3 : remainder;
  endfunction

  function automatic logic [31:0] branch_word(input logic [11:0] part_i, input logic [11:0] part_q);
    return {4'd0, 2'(residue(int'($signed(part_q)))), 2'(residue(int'($signed(part_i)))), part_q, part_i};
  endfunction

  function automatic logic [11:0] random_part();
    int corner [6] = '{2047, -2048, -2047, 0, 1, -1};
    if ($urandom_range(7) == 0)
      return 12'(corner[$urandom_range(5)]);
    return 12'($urandom);
  endfunction

  // CHECKS
  int cycle;
  int reports;
  int reads_checked;
  int reads_failed;
  int residue_failures;
  int tap_reads [TAPS];
  int scenario_errors;
  int macros;
  int shared_cycles;
  int parity_cycles;
  int collisions;

  function automatic void report(input string message);
    if (reports < REPORT_LIMIT)
      $display("FAIL in cycle %0d: %s", cycle, message);
    reports++;
  endfunction

  function automatic void count_macro();
    macros++;
  endfunction

  function automatic void count_shared_cycle(input bit parity_only);
    shared_cycles++;
    if (parity_only)
      parity_cycles++;
  endfunction

  function automatic void count_collision(input logic [9:0] address);
    collisions++;
    report($sformatf("port B writes address %0d while port A reads it", address));
  endfunction

  function automatic void check_read(input read_t read);
    logic [27:0] word;
    bit failed;
    word = read_data[read.frame % 2];
    failed = 1'b0;
    reads_checked++;
    tap_reads[read.tap]++;

    if (word !== read.word) begin
      report($sformatf("frame %0d slot %0d branch %0d (tap %0d) reads %h, written %h",
                       read.frame, read.frame % SLOTS, read.branch, read.tap, word, read.word));
      failed = 1'b1;
    end
    if (word[25:24] !== 2'(residue(int'($signed(word[11:0])))) ||
        word[27:26] !== 2'(residue(int'($signed(word[23:12]))))) begin
      report($sformatf("frame %0d slot %0d branch %0d reads %h, whose residues disagree with its parts",
                       read.frame, read.frame % SLOTS, read.branch, word));
      residue_failures++;
      failed = 1'b1;
    end
    if (failed)
      reads_failed++;
  endfunction

  // READ PIPELINE
  // The request driven in a cycle is checked READ_LATENCY edges later.
  read_t issued;
  read_t pending [READ_LATENCY];

  always @(posedge clk) begin
    cycle++;
    for (int stage = READ_LATENCY - 1; stage > 0; stage--)
      pending[stage] = pending[stage - 1];
    pending[0] = issued;
  end

  always @(negedge clk) begin
    if (pending[READ_LATENCY - 1].valid)
      check_read(pending[READ_LATENCY - 1]);
  end

  // INPUT STAGE
  // One word a sample, to the bank of the frame's parity at {slot div 2, branch}
  task automatic write_frame(input int frame);
    int slot;
    logic [31:0] word;
    slot = frame % SLOTS;
    stored_frame[slot] = -1;
    for (int branch = 0; branch < BRANCHES; branch++) begin
      word = branch_word(random_part(), random_part());
      @(negedge clk);
      write_enable = 2'b01 << (frame % 2);
      write_address = {3'(slot / 2), 6'(branch)};
      write_data = word;
      stored[slot][branch] = word[27:0];
      words_written++;
      @(negedge clk);
      write_enable = '0;
      repeat (SAMPLE_SPACING - 2) @(negedge clk);
    end
    stored_frame[slot] = frame;
  endtask

  // FILTER
  // One read a cycle, branch by branch, tap_lo then tap_hi of each coefficient
  // word, so the tap frames n to n - 7 alternate in parity from read to read.
  // Slots follow each other without a gap, as in the filter.
  task automatic read_frame(input int frame);
    int tap_frame;
    int slot;
    for (int branch = 0; branch < BRANCHES; branch++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        tap_frame = frame - tap;
        slot = tap_frame % SLOTS;
        @(negedge clk);
        if (stored_frame[slot] != tap_frame) begin
          report($sformatf("scenario reads frame %0d from slot %0d, which holds %0d", tap_frame, slot, stored_frame[slot]));
          scenario_errors++;
        end
        read_enable = 2'b01 << (tap_frame % 2);
        read_address = {2{3'(slot / 2), 6'(branch)}};
        issued = '{valid: 1'b1, frame: tap_frame, tap: tap, branch: branch, word: stored[slot][branch]};
      end
    end
  endtask

  task automatic stop_reads();
    @(negedge clk);
    read_enable = '0;
    issued.valid = 1'b0;
    repeat (READ_LATENCY + 1) @(negedge clk);
  endtask

  // RUN
  initial begin
    int passed;
    int failed;
    int seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int slot = 0; slot < SLOTS; slot++)
      stored_frame[slot] = -1;
    issued.valid = 1'b0;

    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Frames 0 to 15 fill every slot
    for (int frame = 0; frame < SLOTS; frame++)
      write_frame(frame);

    // Frame 8 is the oldest open frame and is recomputed first, then frame 15
    // is filtered, while frame 16 (oldest open + 8, the largest admitted)
    // overwrites slot 0. Frame 17 enters slot 1 once frame 8 has closed,
    // while frame 16 is filtered from the overwritten slot 0. The reads start
    // one cycle after the writes, so that branch 2 of frame 1 in slot 1 is
    // read in the cycle in which branch 2 of frame 16 is written to slot 0.
    fork
      begin
        write_frame(16);
        write_frame(17);
      end
      begin
        @(negedge clk);
        read_frame(8);
        read_frame(15);
        read_frame(16);
        stop_reads();
      end
    join

    failed = reads_failed + collisions + scenario_errors;
    passed = reads_checked - reads_failed;
    if (macros != 1) begin
      $display("FAIL the store holds %0d RM_IHPSG13_2P_1024x32_c2_bm_bist macros, not one", macros);
      failed++;
    end
    if (reads_checked != 3 * BRANCHES * TAPS || parity_cycles == 0) begin
      $display("FAIL %0d reads checked, %0d cycles with a read and a write of neighbouring slots",
               reads_checked, parity_cycles);
      failed++;
    end

    $display("writes: %0d words of frames 0 to 17, one every %0d cycles", words_written, SAMPLE_SPACING);
    $display("reads: %0d words of frames 8, 15 and 16, per tap %0d %0d %0d %0d %0d %0d %0d %0d",
             reads_checked, tap_reads[0], tap_reads[1], tap_reads[2], tap_reads[3],
             tap_reads[4], tap_reads[5], tap_reads[6], tap_reads[7]);
    $display("residues: %0d read words disagree with their parts", residue_failures);
    $display("ports: %0d macro, %0d cycles with a read and a write, %0d of them on one branch of neighbouring slots, %0d on one address",
             macros, shared_cycles, parity_cycles, collisions);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "branch store bench failed");
    end
  end

  // WATCHDOG
  initial begin
    #(PERIOD * WATCHDOG_CYCLES);
    $display("watchdog: still running after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $fatal(1, "branch store bench timed out");
  end

endmodule

// PORT CHECK
// Bound into every 1024x32 macro, so the check sits on the macro's own pins.
module branch_store_port_check (
  input logic       clk,
  input logic       read_access,
  input logic [9:0] read_address,
  input logic       write_access,
  input logic [9:0] write_address
);

  initial branch_store_tb.count_macro();

  // Addresses are {slot, branch}, so bit 6 alone tells neighbouring slots apart
  always @(posedge clk) begin
    if (read_access && write_access)
      branch_store_tb.count_shared_cycle((read_address ^ write_address) == 10'h040);
  end

  assert property (@(posedge clk) !(read_access && write_access && read_address == write_address))
    else branch_store_tb.count_collision(read_address);

endmodule

bind RM_IHPSG13_2P_1024x32_c2_bm_bist branch_store_port_check u_port_check (
  .clk           (A_CLK),
  .read_access   (A_MEN & A_REN),
  .read_address  (A_ADDR),
  .write_access  (B_MEN & B_WEN),
  .write_address (B_ADDR)
);
