// Polyphase filter with residue check, rounding and loads into the FFT buffers.
module chn_filter
  import chn_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [31:0]      coef_data,
  input  logic [3:0]       coef_res,
  input  logic             coef_first,
  output logic             slot_boundary,   // a computation may start now
  input  logic             slot_start,
  input  logic [3:0]       slot_frame,
  input  logic [2:0]       slot_buffer,
  input  logic             slot_inject,
  input  logic [15:0]      slot_valid,
  output logic [1:0]       read_enable,
  output logic [1:0][8:0]  read_address,
  input  logic [1:0][27:0] read_data,
  output logic             load_valid,
  output logic [2:0]       load_buffer,
  output logic [5:0]       load_branch,
  output logic [31:0]      load_word,
  output logic             done,            // with the last load of a computation
  output logic             error,           // with done: a residue mismatch was seen
  output logic             saturate
);

  localparam int POSITION_W = 10 - LANES;
  localparam int SUM_W = 28 + $clog2(TAPS / LANES);
  localparam logic [POSITION_W-1:0] LAST_POSITION = '1;

  // COEFFICIENT REGISTER
  logic [31:0] coef_word;
  logic [3:0]  coef_residue;
  logic        coef_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_word <= '0;
      coef_residue <= '0;
      coef_mark <= 1'b0;
    end else begin
      coef_word <= coef_data;
      coef_residue <= coef_res;
      coef_mark <= coef_first;
    end
  end

  // WORD COUNTER
  // position counts the word that the coefficient register will hold two
  // cycles later, when the read issued now has passed the SRAM and its pin
  // register. With one lane it counts half words, and word 0 is found by the
  // rising edge of coef_first because the broadcast holds it for two cycles.
  logic [POSITION_W-1:0] position;
  logic [POSITION_W-1:0] next_position;
  logic                  slot_armed;
  logic [6:0]            valid_pipe;   // issuing, then stages 1 to 6
  logic                  issue_next;
  logic                  resync;

  if (LANES == 2) begin : g_mark_two
    assign resync = coef_mark;
  end else begin : g_mark_one
    logic coef_mark_last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_mark_last <= 1'b0;
      end else begin
        coef_mark_last <= coef_mark;
      end
    end

    assign resync = coef_mark & ~coef_mark_last;
  end

  assign next_position = position + 1'b1;
  assign slot_boundary = (position == LAST_POSITION - 1'b1);
  assign issue_next = (position == LAST_POSITION) ? slot_armed : valid_pipe[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      slot_armed <= 1'b0;
    end else begin
      position <= resync ? POSITION_W'(3) : next_position;
      slot_armed <= slot_start;
    end
  end

  // SLOT REGISTERS
  logic [3:0] frame;
  logic [2:0] buffer;
  logic       inject;
  logic [7:0] tap_valid;
  logic [7:0] tap_valid_next;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_valid_next[tap] = slot_valid[slot_frame - 4'(tap)];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
      buffer <= '0;
      inject <= 1'b0;
      tap_valid <= '0;
    end else if (slot_start) begin
      frame <= slot_frame;
      buffer <= slot_buffer;
      inject <= slot_inject;
      tap_valid <= tap_valid_next;
    end
  end

  // READ ISSUE
  logic [1:0][8:0]   address_next;
  logic [LANES-1:0]  mask_next;
  logic [LANES-1:0]  high_next;
  logic              first_next;
  logic              last_next;
  logic              start_next;
  logic [LANES-1:0]  mask;          // stage 2, beside the read data
  logic [LANES-1:0]  high;
  logic [27:0]       lane_sample [LANES];

  if (LANES == 2) begin : g_issue_two
    logic [1:0] word_tap;
    logic [5:0] word_branch;

    assign word_tap = next_position[1:0];
    assign word_branch = next_position[7:2];
    assign first_next = (word_tap == 2'd0);
    assign last_next = (word_tap == 2'd3);
    assign start_next = (word_branch == 6'd0);

    // Lane n reads bank n, so it takes the tap whose frame has parity n
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [2:0] tap_index;
      logic [2:0] tap_pair;

      assign tap_index = {word_tap, frame[0] ^ 1'(lane)};
      assign tap_pair = 3'((frame - {1'b0, tap_index}) >> 1);
      assign address_next[lane] = {tap_pair, word_branch};
      assign mask_next[lane] = tap_valid[tap_index];
      assign high_next[lane] = tap_index[0];
      assign lane_sample[lane] = read_data[lane];
    end

    assign read_enable = {valid_pipe[0], valid_pipe[0]};
  end else begin : g_issue_one
    logic       phase;
    logic [1:0] word_tap;
    logic [5:0] word_branch;
    logic [2:0] tap_index;
    logic [3:0] tap_frame;
    logic [1:0] read_enable_q;
    logic [2:0] bank_pipe;

    // One lane takes tap_lo, then tap_hi, alternating between the banks
    assign phase = next_position[0];
    assign word_tap = next_position[2:1];
    assign word_branch = next_position[8:3];
    assign first_next = (word_tap == 2'd0) & ~phase;
    assign last_next = (word_tap == 2'd3) & phase;
    assign start_next = (word_branch == 6'd0);
    assign tap_index = {word_tap, phase};
    assign tap_frame = frame - {1'b0, tap_index};
    assign address_next[0] = {tap_frame[3:1], word_branch};
    assign address_next[1] = {tap_frame[3:1], word_branch};
    assign mask_next = tap_valid[tap_index];
    assign high_next = phase;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable_q <= '0;
        bank_pipe <= '0;
      end else begin
        read_enable_q <= {issue_next & tap_frame[0], issue_next & ~tap_frame[0]};
        bank_pipe <= {bank_pipe[1:0], tap_frame[0]};
      end
    end

    assign read_enable = read_enable_q;
    assign lane_sample[0] = bank_pipe[2] ? read_data[1] : read_data[0];
  end

  // PIPELINE MARKERS
  logic [1:0][LANES-1:0] mask_pipe;
  logic [1:0][LANES-1:0] high_pipe;
  logic [2:0]            first_pipe;
  logic [6:0]            last_pipe;
  logic [6:0]            start_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      valid_pipe <= '0;
      mask_pipe <= '0;
      high_pipe <= '0;
      mask <= '0;
      high <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      start_pipe <= '0;
    end else begin
      read_address <= address_next;
      valid_pipe <= {valid_pipe[5:0], issue_next};
      mask_pipe <= {mask_pipe[0], mask_next};
      high_pipe <= {high_pipe[0], high_next};
      mask <= mask_pipe[1];
      high <= high_pipe[1];
      first_pipe <= {first_pipe[1:0], first_next};
      last_pipe <= {last_pipe[5:0], last_next};
      start_pipe <= {start_pipe[5:0], start_next};
    end
  end

  // MAC LANES
  logic                    lane_enable;
  logic signed [SUM_W-1:0] lane_sum_i [LANES];
  logic signed [SUM_W-1:0] lane_sum_q [LANES];
  logic [1:0]              lane_shadow_i [LANES];
  logic [1:0]              lane_shadow_q [LANES];

  assign lane_enable = |valid_pipe[5:2];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_mac
    logic [15:0] tap;
    logic [1:0]  tap_residue;

    assign tap = high[lane] ? coef_word[31:16] : coef_word[15:0];
    assign tap_residue = high[lane] ? coef_residue[3:2] : coef_residue[1:0];

    chn_mac_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .enable       (lane_enable),
      .tap_valid    (mask[lane]),
      .branch_first (first_pipe[2]),
      .sample       (lane_sample[lane]),
      .tap          (tap),
      .tap_residue  (tap_residue),
      .sum_i        (lane_sum_i[lane]),
      .sum_q        (lane_sum_q[lane]),
      .shadow_i     (lane_shadow_i[lane]),
      .shadow_q     (lane_shadow_q[lane])
    );
  end

  // BRANCH TOTAL
  logic signed [30:0] total_i_next;
  logic signed [30:0] total_q_next;
  logic [1:0]         total_shadow_i_next;
  logic [1:0]         total_shadow_q_next;

  if (LANES == 2) begin : g_join
    assign total_i_next = 31'(lane_sum_i[0]) + 31'(lane_sum_i[1]);
    assign total_q_next = 31'(lane_sum_q[0]) + 31'(lane_sum_q[1]);
    assign total_shadow_i_next = mod3_add(lane_shadow_i[0], lane_shadow_i[1]);
    assign total_shadow_q_next = mod3_add(lane_shadow_q[0], lane_shadow_q[1]);
  end else begin : g_single
    assign total_i_next = lane_sum_i[0];
    assign total_q_next = lane_sum_q[0];
    assign total_shadow_i_next = lane_shadow_i[0];
    assign total_shadow_q_next = lane_shadow_q[0];
  end

  logic               branch_done;
  logic               flip;
  logic               total_valid;
  logic               total_start;
  logic signed [30:0] total_i;
  logic signed [30:0] total_q;
  logic [1:0]         total_shadow_i;
  logic [1:0]         total_shadow_q;
  logic [2:0]         result_buffer;

  assign branch_done = valid_pipe[6] & last_pipe[6];

  // Injected error: bit 0 of branch 0's I total, value only
  assign flip = start_pipe[6] & inject;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_start <= 1'b0;
      total_i <= '0;
      total_q <= '0;
      total_shadow_i <= '0;
      total_shadow_q <= '0;
      result_buffer <= '0;
    end else begin
      total_valid <= branch_done;
      if (branch_done) begin
        total_start <= start_pipe[6];
        total_i <= {total_i_next[30:1], total_i_next[0] ^ flip};
        total_q <= total_q_next;
        total_shadow_i <= total_shadow_i_next;
        total_shadow_q <= total_shadow_q_next;
      end
      if (branch_done & start_pipe[6]) begin
        result_buffer <= buffer;
      end
    end
  end

  // CHECK AND ROUNDING
  logic               mismatch;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;
  logic               overflow_i;
  logic               overflow_q;
  logic [13:0]        limited_i;
  logic [13:0]        limited_q;

  assign mismatch = (mod3({total_i[30], total_i}) != total_shadow_i) | (mod3({total_q[30], total_q}) != total_shadow_q);
  assign rounded_i = {total_i[30], total_i[30:16]} + {15'd0, total_i[15]};
  assign rounded_q = {total_q[30], total_q[30:16]} + {15'd0, total_q[15]};
  assign overflow_i = (rounded_i[15:13] != {3{rounded_i[15]}});
  assign overflow_q = (rounded_q[15:13] != {3{rounded_q[15]}});
  assign limited_i = overflow_i ? {rounded_i[15], {13{~rounded_i[15]}}} : rounded_i[13:0];
  assign limited_q = overflow_q ? {rounded_q[15], {13{~rounded_q[15]}}} : rounded_q[13:0];

  logic        result_valid;
  logic        result_start;
  logic        result_mismatch;
  logic        result_saturated;
  logic [13:0] result_i;
  logic [13:0] result_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_start <= 1'b0;
      result_mismatch <= 1'b0;
      result_saturated <= 1'b0;
      result_i <= '0;
      result_q <= '0;
    end else begin
      result_valid <= total_valid;
      if (total_valid) begin
        result_start <= total_start;
        result_mismatch <= mismatch;
        result_saturated <= overflow_i | overflow_q;
        result_i <= limited_i;
        result_q <= limited_q;
      end
    end
  end

  // LOAD WORD
  logic computation_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_branch <= '0;
      load_word <= '0;
      computation_error <= 1'b0;
      saturate <= 1'b0;
    end else begin
      load_valid <= result_valid;
      saturate <= result_valid & result_saturated;
      if (result_valid) begin
        load_branch <= result_start ? 6'd0 : load_branch + 6'd1;
        load_word <= {mod3({{18{result_q[13]}}, result_q}), mod3({{18{result_i[13]}}, result_i}), result_q, result_i};
        computation_error <= (computation_error & ~result_start) | result_mismatch;
      end
    end
  end

  assign load_buffer = result_buffer;
  assign done = load_valid & (load_branch == 6'd63);
  assign error = computation_error;

endmodule
