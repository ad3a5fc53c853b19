`ifndef LANE_DEPTH
`define LANE_DEPTH 4
`endif

module mac_lane_tb;

  localparam int PERIOD = 10;
  localparam int SUM_W = 30;
  localparam int DEPTH = `LANE_DEPTH;
  localparam int TAPS_PER_BRANCH = 4;
  localparam int RANDOM_BRANCHES = 3000;
  localparam int CORNER_BRANCHES = 8;
  localparam int FLIP_COUNT = 2 * SUM_W;
  localparam int BRANCHES = CORNER_BRANCHES + RANDOM_BRANCHES + 2 * FLIP_COUNT;
  localparam int REPORT_LIMIT = 20;

  typedef struct {
    logic        enable;
    logic        tap_valid;
    logic        branch_first;
    logic [27:0] sample;
    logic [15:0] tap;
    logic [1:0]  tap_residue;
    int          branch;             // -1 outside the schedule
    int          position;
    int          flip_part;          // 0 for I, 1 for Q, -1 for no flip
    int          flip_bit;
  } operand_t;

  // CLOCK AND DESIGN
  logic                    clk = 1'b0;
  logic                    rst_n = 1'b1;
  logic                    enable = 1'b0;
  logic                    tap_valid = 1'b0;
  logic                    branch_first = 1'b0;
  logic [27:0]             sample = '0;
  logic [15:0]             tap = '0;
  logic [1:0]              tap_residue = '0;
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;
  logic [1:0]              shadow_i;
  logic [1:0]              shadow_q;

  always #(PERIOD / 2) clk = ~clk;

  chn_mac_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .enable       (enable),
    .tap_valid    (tap_valid),
    .branch_first (branch_first),
    .sample       (sample),
    .tap          (tap),
    .tap_residue  (tap_residue),
    .sum_i        (sum_i),
    .sum_q        (sum_q),
    .shadow_i     (shadow_i),
    .shadow_q     (shadow_q)
  );

  // REFERENCE
  function automatic int residue(input longint value);
    longint remainder;
    remainder = value % 3;
    return int'(remainder < 0 ? remainder + 3 : remainder);
  endfunction

  function automatic logic [11:0] random_value(input bit full_scale);
    int corner [6] = '{2047, -2048, -2047, 0, 1, -1};
    if (full_scale)
      return 12'(corner[$urandom_range(5)]);
    return 12'($urandom);
  endfunction

  function automatic logic [15:0] random_tap(input bit full_scale);
    int corner [5] = '{32767, -32768, -32767, 16384, -1};
    if (full_scale)
      return 16'(corner[$urandom_range(4)]);
    return 16'($urandom);
  endfunction

  function automatic logic [27:0] branch_word(input logic [11:0] value_i, input logic [11:0] value_q);
    return {2'(residue(longint'($signed(value_q)))), 2'(residue(longint'($signed(value_i)))), value_q, value_i};
  endfunction

  function automatic longint product(input operand_t operand, input int part);
    if (!operand.tap_valid)
      return 0;
    return longint'($signed(operand.sample[12*part +: 12])) * longint'($signed(operand.tap));
  endfunction

  function automatic int product_residue(input operand_t operand, input int part);
    if (!operand.tap_valid)
      return 0;
    return (int'(operand.sample[24 + 2*part +: 2]) * int'(operand.tap_residue)) % 3;
  endfunction

  function automatic operand_t idle_operand();
    operand_t operand;
    operand.enable = 1'b0;
    operand.tap_valid = 1'($urandom);
    operand.branch_first = 1'($urandom);
    operand.sample = 28'($urandom);
    operand.tap = 16'($urandom);
    operand.tap_residue = 2'($urandom);
    operand.branch = -1;
    operand.position = 0;
    operand.flip_part = -1;
    operand.flip_bit = 0;
    return operand;
  endfunction

  // SCHEDULE
  operand_t schedule [$];
  int corner_products;
  int masked_products;
  int bubbles;

  // A masked tap carries a sample with arbitrary residues, which the lane must ignore
  task automatic add_product(input int branch, input int position, input logic [27:0] word,
                             input logic [15:0] value, input bit valid);
    operand_t operand;
    if ($urandom_range(9) == 0) begin
      schedule.push_back(idle_operand());
      bubbles++;
    end
    operand.enable = 1'b1;
    operand.tap_valid = valid;
    operand.branch_first = (position == 0);
    operand.sample = valid ? word : 28'($urandom);
    operand.tap = value;
    operand.tap_residue = 2'(residue(longint'($signed(value))));
    operand.branch = branch;
    operand.position = position;
    operand.flip_part = -1;
    operand.flip_bit = 0;
    if (!valid)
      masked_products++;
    schedule.push_back(operand);
  endtask

  task automatic add_random_branch(input int branch);
    for (int position = 0; position < TAPS_PER_BRANCH; position++) begin
      bit full_scale;
      full_scale = ($urandom_range(9) < 3);
      if (full_scale)
        corner_products++;
      add_product(branch, position, branch_word(random_value(full_scale), random_value(full_scale)),
                  random_tap(full_scale), ($urandom_range(4) != 0));
    end
  endtask

  // Four equal products at full scale, up to 2^28 in the sum
  task automatic add_corner_branch(input int branch, input int index);
    logic [11:0] value_i;
    logic [11:0] value_q;
    logic [15:0] value;
    value_i = index[0] ? 12'h800 : 12'h7ff;
    value_q = index[1] ? 12'h800 : 12'h7ff;
    value = index[2] ? 16'h8000 : 16'h7fff;
    for (int position = 0; position < TAPS_PER_BRANCH; position++) begin
      corner_products++;
      add_product(branch, position, branch_word(value_i, value_q), value, 1'b1);
    end
  endtask

  task automatic build_schedule();
    int branch;
    branch = 0;
    corner_products = 0;
    masked_products = 0;
    bubbles = 0;

    for (int index = 0; index < CORNER_BRANCHES; index++) begin
      add_corner_branch(branch, index);
      branch++;
    end
    for (int n = 0; n < RANDOM_BRANCHES; n++) begin
      add_random_branch(branch);
      branch++;
    end

    // A flipped branch, then a clean one that must start without the error.
    // Each of the 30 bits is flipped, since 2^k mod 3 is never 0.
    for (int part = 0; part < 2; part++) begin
      for (int flip_bit = 0; flip_bit < SUM_W; flip_bit++) begin
        add_random_branch(branch);
        for (int k = schedule.size() - 1; k >= 0; k--) begin
          if (schedule[k].branch == branch && schedule[k].position == (flip_bit + part) % TAPS_PER_BRANCH) begin
            schedule[k].flip_part = part;
            schedule[k].flip_bit = flip_bit;
            break;
          end
        end
        branch++;
        add_random_branch(branch);
        branch++;
      end
    end
  endtask

  // MODEL
  // The pipe holds the operands taken at enabled edges whose products have
  // not yet reached the sum.
  operand_t pipe [DEPTH - 1];
  operand_t last;                    // operand whose product the sum holds last
  logic     last_fresh;              // the sum took it at the last edge
  longint   expected_sum [2];
  int       expected_shadow [2];

  function automatic longint wrap(input longint value);
    return longint'(signed'(SUM_W'(value)));
  endfunction

  task automatic model_reset();
    for (int k = 0; k < DEPTH - 1; k++) begin
      pipe[k] = idle_operand();
      pipe[k].tap_valid = 1'b0;
      pipe[k].branch_first = 1'b0;
    end
    last = pipe[0];
    last_fresh = 1'b0;
    expected_sum = '{0, 0};
    expected_shadow = '{0, 0};
  endtask

  task automatic model_edge(input operand_t operand);
    operand_t oldest;
    oldest = pipe[DEPTH - 2];
    for (int part = 0; part < 2; part++) begin
      expected_sum[part] = wrap((oldest.branch_first ? 0 : expected_sum[part]) + product(oldest, part));
      expected_shadow[part] = ((oldest.branch_first ? 0 : expected_shadow[part]) + product_residue(oldest, part)) % 3;
    end
    for (int k = DEPTH - 2; k > 0; k--)
      pipe[k] = pipe[k - 1];
    pipe[0] = operand;
    last = oldest;
    last_fresh = 1'b1;
  endtask

  // CHECKS
  bit branch_failed [BRANCHES];
  bit flip_seen [BRANCHES];
  bit flip_final [BRANCHES];
  bit flip_branch [BRANCHES];
  int cycle;
  int reports;
  int other_failures;

  function automatic void fail(input int branch, input string message);
    if (branch >= 0 && branch < BRANCHES)
      branch_failed[branch] = 1'b1;
    else
      other_failures++;
    if (reports < REPORT_LIMIT)
      $display("FAIL branch %0d in cycle %0d: %s", branch, cycle, message);
    reports++;
  endfunction

  // The filter compares the residue of the signed lane total with the shadow
  function automatic logic [1:0] filter_mismatch();
    return {residue(longint'(sum_q)) != int'(shadow_q), residue(longint'(sum_i)) != int'(shadow_i)};
  endfunction

  task automatic check_outputs();
    logic [1:0] expected_mismatch;
    if (sum_i !== SUM_W'(expected_sum[0]) || sum_q !== SUM_W'(expected_sum[1]))
      fail(last.branch, $sformatf("sums %0d %0d, expected %0d %0d", sum_i, sum_q, expected_sum[0], expected_sum[1]));
    if (shadow_i !== 2'(expected_shadow[0]) || shadow_q !== 2'(expected_shadow[1]))
      fail(last.branch, $sformatf("shadows %0d %0d, expected %0d %0d", shadow_i, shadow_q,
                                  expected_shadow[0], expected_shadow[1]));
    expected_mismatch = {residue(expected_sum[1]) != expected_shadow[1], residue(expected_sum[0]) != expected_shadow[0]};
    if (filter_mismatch() !== expected_mismatch)
      fail(last.branch, $sformatf("residue mismatch %b, expected %b", filter_mismatch(), expected_mismatch));
  endtask

  // BIT FLIPS
  // The sum is forced to its own value with one bit inverted and released
  // before the next edge, so the register keeps the flipped value and the
  // accumulation goes on from it.
  logic signed [SUM_W-1:0] flipped_sum;
  int forced_part = -1;

  task automatic force_sum();
    logic signed [SUM_W-1:0] observed;
    logic [1:0] seen;
    if (!last_fresh || last.flip_part < 0)
      return;
    observed = (last.flip_part == 0) ? sum_i : sum_q;
    flipped_sum = observed ^ (SUM_W'(1) << last.flip_bit);
    forced_part = last.flip_part;
    if (forced_part == 0)
      force dut.sum_i = flipped_sum;
    else
      force dut.sum_q = flipped_sum;
    expected_sum[forced_part] = longint'(flipped_sum);
    #1;
    flip_branch[last.branch] = 1'b1;
    seen = filter_mismatch();
    flip_seen[last.branch] = seen[forced_part];
  endtask

  task automatic release_sum();
    if (forced_part == 0)
      release dut.sum_i;
    if (forced_part == 1)
      release dut.sum_q;
    forced_part = -1;
  endtask

  // The last product of a branch is where the filter takes its total
  task automatic check_final();
    if (!last_fresh || last.branch < 0 || last.position != TAPS_PER_BRANCH - 1)
      return;
    if (flip_branch[last.branch])
      flip_final[last.branch] = (filter_mismatch() != 2'b00);
  endtask

  // RUN
  initial begin
    int passed;
    int failed;
    int flip_cases;
    int flips_seen;
    int seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    build_schedule();
    model_reset();
    reports = 0;
    other_failures = 0;

    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < schedule.size() + DEPTH + 2; cycle++) begin
      operand_t next;
      @(negedge clk);
      check_outputs();
      force_sum();
      check_final();

      if (cycle < schedule.size()) begin
        next = schedule[cycle];
      end else begin
        next = idle_operand();
        next.enable = 1'b1;
        next.tap_valid = 1'b0;
        next.branch_first = 1'b1;
      end
      enable = next.enable;
      tap_valid = next.tap_valid;
      branch_first = next.branch_first;
      sample = next.sample;
      tap = next.tap;
      tap_residue = next.tap_residue;
      if (next.enable)
        model_edge(next);
      else
        last_fresh = 1'b0;

      #(PERIOD / 2 - 2);
      release_sum();
    end

    passed = 0;
    failed = other_failures;
    flip_cases = 0;
    flips_seen = 0;
    for (int n = 0; n < BRANCHES; n++) begin
      if (flip_branch[n]) begin
        flip_cases++;
        if (!flip_seen[n] || !flip_final[n]) begin
          branch_failed[n] = 1'b1;
          if (reports < REPORT_LIMIT)
            $display("FAIL branch %0d: flipped sum bit not seen, at the flip %b, at the filter's compare %b",
                     n, flip_seen[n], flip_final[n]);
          reports++;
        end else begin
          flips_seen++;
        end
      end
      if (branch_failed[n])
        failed++;
      else
        passed++;
    end
    if (flip_cases != FLIP_COUNT) begin
      $display("FAIL %0d of %0d flips were made", flip_cases, FLIP_COUNT);
      failed++;
    end

    $display("normal operation: %0d branches, %0d full-scale and %0d masked products, %0d idle cycles, lane depth %0d",
             BRANCHES - flip_cases, corner_products, masked_products, bubbles, DEPTH);
    $display("bit flips: %0d of %0d seen at the flip and at the filter's compare (sum_i and sum_q x %0d bits)",
             flips_seen, flip_cases, SUM_W);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "MAC lane bench failed");
    end
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 40 * BRANCHES);
    $display("BENCH FAIL");
    $fatal(1, "MAC lane bench timed out");
  end

endmodule
