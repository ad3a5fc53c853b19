`ifndef MISMATCH_LEAD
`define MISMATCH_LEAD 0
`endif

module butterfly_tb;

  localparam int PERIOD = 10;
  localparam int WORD_LATENCY = 4;
  localparam int MISMATCH_LATENCY = WORD_LATENCY - `MISMATCH_LEAD;
  localparam int SUM_STAGE = 2;
  localparam int RANDOM_COUNT = 16000;
  localparam int CORNER_TWIDDLES = 8;
  localparam int CORNER_COUNT = CORNER_TWIDDLES * 81 * 2;
  localparam int FLIP_COUNT = 4 * 32;
  localparam int FLIP_SPACING = 3;
  localparam int TOTAL = RANDOM_COUNT + CORNER_COUNT + FLIP_COUNT * FLIP_SPACING;
  localparam int REPORT_LIMIT = 20;

  typedef struct {
    logic        swap;
    logic [31:0] bank0_word;
    logic [31:0] bank1_word;
    logic [35:0] twiddle;
    logic [31:0] upper_word;
    logic [31:0] lower_word;
    logic        saturated;
    longint      sums [4];           // upper re, upper im, lower re, lower im
    int          flip_sum;           // -1 for no flip
    int          flip_bit;
  } butterfly_t;

  // CLOCK AND DESIGN
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        swap = 1'b0;
  logic [31:0] bank0_word = '0;
  logic [31:0] bank1_word = '0;
  logic [35:0] twiddle = '0;
  logic        inject = 1'b0;
  logic [31:0] upper_word;
  logic [31:0] lower_word;
  logic        mismatch;
  logic        saturated;

  always #(PERIOD / 2) clk = ~clk;

  chn_butterfly dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .swap       (swap),
    .bank0_word (bank0_word),
    .bank1_word (bank1_word),
    .twiddle    (twiddle),
    .inject     (inject),
    .upper_word (upper_word),
    .lower_word (lower_word),
    .mismatch   (mismatch),
    .saturated  (saturated)
  );

  // REFERENCE
  int twiddle_re [32];
  int twiddle_im [32];

  function automatic int residue(input longint value);
    longint remainder;
    remainder = value % 3;
    return int'(remainder < 0 ? remainder + 3 : remainder);
  endfunction

  function automatic longint part(input logic [31:0] word, input int index);
    return longint'($signed(word[14*index +: 14]));
  endfunction

  function automatic logic [13:0] random_part(input bit full_scale);
    int corner [8] = '{8191, -8192, -8191, 8190, -8190, 0, 1, -1};
    if (full_scale)
      return 14'(corner[$urandom_range(7)]);
    return 14'($urandom);
  endfunction

  function automatic logic [31:0] fft_word(input logic [13:0] re, input logic [13:0] im);
    return {2'(residue(longint'($signed(im)))), 2'(residue(longint'($signed(re)))), im, re};
  endfunction

  function automatic logic [35:0] twiddle_word(input int index);
    return {2'(residue(twiddle_im[index])), 2'(residue(twiddle_re[index])),
            16'(twiddle_im[index]), 16'(twiddle_re[index])};
  endfunction

  // Round half up, saturate, then regenerate the residue
  function automatic logic [15:0] round_part(input longint sum, output bit clipped);
    longint value;
    value = (sum + (longint'(1) <<< 14)) >>> 15;
    clipped = 1'b0;
    if (value > 8191) begin
      value = 8191;
      clipped = 1'b1;
    end
    if (value < -8192) begin
      value = -8192;
      clipped = 1'b1;
    end
    return {2'(residue(value)), 14'(value)};
  endfunction

  function automatic void compute(ref butterfly_t b);
    logic [31:0] word_a;
    logic [31:0] word_b;
    longint product_re;
    longint product_im;
    longint w_re;
    longint w_im;
    logic [15:0] rounded [4];
    bit clipped [4];

    word_a = b.swap ? b.bank1_word : b.bank0_word;
    word_b = b.swap ? b.bank0_word : b.bank1_word;
    w_re = longint'($signed(b.twiddle[15:0]));
    w_im = longint'($signed(b.twiddle[31:16]));
    product_re = part(word_b, 0) * w_re - part(word_b, 1) * w_im;
    product_im = part(word_b, 0) * w_im + part(word_b, 1) * w_re;
    b.sums[0] = (part(word_a, 0) <<< 14) + product_re;
    b.sums[1] = (part(word_a, 1) <<< 14) + product_im;
    b.sums[2] = (part(word_a, 0) <<< 14) - product_re;
    b.sums[3] = (part(word_a, 1) <<< 14) - product_im;
    for (int k = 0; k < 4; k++)
      rounded[k] = round_part(b.sums[k], clipped[k]);
    b.upper_word = {rounded[1][15:14], rounded[0][15:14], rounded[1][13:0], rounded[0][13:0]};
    b.lower_word = {rounded[3][15:14], rounded[2][15:14], rounded[3][13:0], rounded[2][13:0]};
    b.saturated = clipped[0] | clipped[1] | clipped[2] | clipped[3];
  endfunction

  function automatic butterfly_t random_butterfly();
    butterfly_t b;
    bit full_scale;
    full_scale = ($urandom_range(9) < 3);
    b.swap = 1'($urandom);
    b.bank0_word = fft_word(random_part(full_scale), random_part(full_scale));
    b.bank1_word = fft_word(random_part(full_scale), random_part(full_scale));
    b.twiddle = twiddle_word($urandom_range(31));
    b.flip_sum = -1;
    b.flip_bit = 0;
    compute(b);
    return b;
  endfunction

  // Every part at 8191, -8192 or -8191, at the twiddles W^0, W^4 to W^28
  function automatic butterfly_t corner_butterfly(input int index);
    butterfly_t b;
    int corner [3] = '{8191, -8192, -8191};
    logic [13:0] parts [4];
    int digits;
    digits = index % 81;
    for (int k = 0; k < 4; k++) begin
      parts[k] = 14'(corner[digits % 3]);
      digits = digits / 3;
    end
    b.swap = 1'((index / 81) % 2);
    b.bank0_word = fft_word(parts[0], parts[1]);
    b.bank1_word = fft_word(parts[2], parts[3]);
    b.twiddle = twiddle_word(4 * (index / 162));
    b.flip_sum = -1;
    b.flip_bit = 0;
    compute(b);
    return b;
  endfunction

  // SCHEDULE
  butterfly_t schedule [TOTAL];
  int normal_cases;
  int flip_cases;
  int saturating_cases;

  task automatic build_schedule();
    int slot;
    slot = 0;

    // Twiddle table
    for (int e = 0; e < 32; e++) begin
      twiddle_re[e] = int'($floor(16384.0 * $cos(2.0 * 3.14159265358979 * e / 64.0) + 0.5));
      twiddle_im[e] = int'($floor(-16384.0 * $sin(2.0 * 3.14159265358979 * e / 64.0) + 0.5));
    end

    for (int n = 0; n < CORNER_COUNT; n++) begin
      schedule[slot] = corner_butterfly(n);
      slot++;
    end
    for (int n = 0; n < RANDOM_COUNT; n++) begin
      schedule[slot] = random_butterfly();
      slot++;
    end

    // Every bit of every sum is flipped. A flip moves the value by 2^k, and
    // 2^k mod 3 is never 0, so none can leave a residue over all 32 bits unchanged.
    for (int sum = 0; sum < 4; sum++) begin
      for (int position = 0; position < 32; position++) begin
        for (int k = 0; k < FLIP_SPACING; k++) begin
          schedule[slot] = random_butterfly();
          if (k == 0) begin
            schedule[slot].flip_sum = sum;
            schedule[slot].flip_bit = position;
          end
          slot++;
        end
      end
    end

    normal_cases = 0;
    flip_cases = 0;
    saturating_cases = 0;
    for (int n = 0; n < TOTAL; n++) begin
      if (schedule[n].flip_sum >= 0)
        flip_cases++;
      else if (schedule[n].saturated)
        saturating_cases++;
      if (schedule[n].flip_sum < 0)
        normal_cases++;
    end
  endtask

  // CHECKS
  bit case_failed [TOTAL];
  int cycle;
  int reports;
  int flips_seen;

  function automatic void fail(input int index, input string message);
    if (index >= 0 && index < TOTAL)
      case_failed[index] = 1'b1;
    if (reports < REPORT_LIMIT)
      $display("FAIL butterfly %0d in cycle %0d: %s", index, cycle, message);
    reports++;
  endfunction

  task automatic check_words(input int index);
    if (index < 0 || index >= TOTAL)
      return;
    if (schedule[index].flip_sum >= 0)
      return;
    if (upper_word !== schedule[index].upper_word)
      fail(index, $sformatf("upper_word %h, expected %h", upper_word, schedule[index].upper_word));
    if (lower_word !== schedule[index].lower_word)
      fail(index, $sformatf("lower_word %h, expected %h", lower_word, schedule[index].lower_word));
    if (saturated !== schedule[index].saturated)
      fail(index, $sformatf("saturated %b, expected %b", saturated, schedule[index].saturated));
  endtask

  task automatic check_mismatch(input int index);
    logic expected;
    if (index < 0 || index >= TOTAL)
      return;
    expected = (schedule[index].flip_sum >= 0);
    if (mismatch !== expected) begin
      if (expected)
        fail(index, $sformatf("flip of bit %0d of sum %0d not seen, mismatch %b",
                              schedule[index].flip_bit, schedule[index].flip_sum, mismatch));
      else
        fail(index, $sformatf("mismatch %b, expected 0", mismatch));
    end else if (expected) begin
      flips_seen++;
    end
  endtask

  // BIT FLIPS
  // The whole sum is forced to its own value with one bit inverted. The force
  // takes a bench variable, which stays unchanged until the release.
  logic [31:0] flipped_sum;
  int forced_sum = -1;

  task automatic force_sum(input int index);
    logic [31:0] observed;
    butterfly_t b;
    if (index < 0 || index >= TOTAL)
      return;
    b = schedule[index];
    if (b.flip_sum < 0)
      return;

    case (b.flip_sum)
      0: observed = dut.upper_re;
      1: observed = dut.upper_im;
      2: observed = dut.lower_re;
      default: observed = dut.lower_im;
    endcase
    if (observed !== 32'(b.sums[b.flip_sum]))
      fail(index, $sformatf("sum %0d reads %h in stage 5, expected %h", b.flip_sum, observed, 32'(b.sums[b.flip_sum])));

    flipped_sum = observed ^ (32'd1 << b.flip_bit);
    forced_sum = b.flip_sum;
    case (b.flip_sum)
      0: force dut.upper_re = flipped_sum;
      1: force dut.upper_im = flipped_sum;
      2: force dut.lower_re = flipped_sum;
      default: force dut.lower_im = flipped_sum;
    endcase
  endtask

  task automatic release_sum();
    case (forced_sum)
      0: release dut.upper_re;
      1: release dut.upper_im;
      2: release dut.lower_re;
      3: release dut.lower_im;
      default: ;
    endcase
    forced_sum = -1;
  endtask

  // RUN
  initial begin
    int passed;
    int failed;
    int seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    build_schedule();
    reports = 0;
    flips_seen = 0;

    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < TOTAL + WORD_LATENCY + 2; cycle++) begin
      butterfly_t next;
      @(negedge clk);
      release_sum();
      check_words(cycle - WORD_LATENCY);
      check_mismatch(cycle - MISMATCH_LATENCY);
      force_sum(cycle - SUM_STAGE);

      // Operands past the schedule keep correct residues, so they never mismatch
      next = (cycle < TOTAL) ? schedule[cycle] : random_butterfly();
      swap = next.swap;
      bank0_word = next.bank0_word;
      bank1_word = next.bank1_word;
      twiddle = next.twiddle;
    end

    passed = 0;
    failed = 0;
    for (int n = 0; n < TOTAL; n++) begin
      if (case_failed[n])
        failed++;
      else
        passed++;
    end
    if (saturating_cases == 0 || flip_cases != FLIP_COUNT) begin
      $display("FAIL schedule holds %0d saturating and %0d flip cases", saturating_cases, flip_cases);
      failed++;
    end

    $display("normal operation: %0d butterflies, %0d of them saturating, mismatch leads the words by %0d",
             normal_cases, saturating_cases, `MISMATCH_LEAD);
    $display("bit flips: %0d of %0d seen (4 sums x 32 bits)", flips_seen, flip_cases);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "butterfly bench failed");
    end
  end

  // WATCHDOG
  initial begin
    #(PERIOD * (TOTAL + 100));
    $display("BENCH FAIL");
    $fatal(1, "butterfly bench timed out");
  end

endmodule
