// Output merger: beams in turn, checked gain multiply and the output skid buffer.
module chn_merger
  import chn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // slices
  input  logic [BEAMS-1:0][31:0] chan_data,
  input  logic [BEAMS-1:0][5:0]  chan_index,
  input  logic [BEAMS-1:0]       chan_valid,
  output logic [BEAMS-1:0]       chan_ready,

  // merged stream
  output logic [31:0]            out_data,
  output logic [7:0]             out_tag,
  output logic                   out_valid,
  input  logic                   out_ready,

  // gain table access for AXI
  input  logic                   gain_request,
  input  logic                   gain_write,
  input  logic [7:0]             gain_addr,
  input  logic [15:0]            gain_wdata,
  output logic                   gain_grant,
  output logic [15:0]            gain_rdata,

  // gain path check
  input  logic                   inject_once,
  input  logic                   inject_twice,
  output logic                   gain_error
);

  localparam int DEPTH = 8;                  // words held from take to delivery, enough for 8 in 9 cycles

  // TURN
  // A beam is served only if it offers channel 0 when its turn comes, so a
  // beam without a finished frame costs one cycle. No frame is started while
  // an AXI gain access waits, so that access always finds a free cycle.
  logic [1:0] turn;
  logic [1:0] turn_next;
  logic       in_frame;
  logic       in_frame_next;
  logic       offered;
  logic       push;
  logic       last_word;

  assign offered = chan_valid[turn] & (chan_index[turn] == 6'd0);
  assign push = chan_valid[turn] & chan_ready[turn];
  assign last_word = chan_index[turn] == 6'd63;

  always_comb begin
    turn_next = turn;
    in_frame_next = in_frame;
    if (in_frame) begin
      if (push && last_word) begin
        in_frame_next = 1'b0;
        turn_next = turn + 2'd1;
      end
    end else if (!gain_request) begin
      if (offered) begin
        in_frame_next = 1'b1;
      end else begin
        turn_next = turn + 2'd1;
      end
    end
  end

  // PIPELINE CONTROL
  // Words stay in the buffer until delivered. A first residue mismatch at
  // the check stage empties the pipeline and issues the buffer again from
  // that word, which is then marked as the repeat.
  logic [3:0] tail;                          // index plus a wrap bit
  logic [3:0] issue;
  logic [3:0] retire;
  logic [3:0] tail_next;
  logic [3:0] retire_next;
  logic [3:0] fill_next;
  logic       read_valid;
  logic       gain_valid;
  logic       mul_valid;
  logic       nibble_valid;
  logic       sum_valid;
  logic       prod_valid;
  logic       check_valid;
  logic       check_mismatch;
  logic       check_tried;
  logic       skid_valid;
  logic       rewind;
  logic       deliver;
  logic       advance;
  logic       move;
  logic       issue_now;
  logic       read_now;
  logic [2:0] read_index;

  assign rewind = check_valid & check_mismatch & ~check_tried;
  assign deliver = check_valid & ~rewind & ~skid_valid;
  assign advance = ~check_valid | deliver;
  assign move = advance | rewind;
  assign issue_now = advance & (issue != tail);
  assign read_now = issue_now | rewind;
  assign read_index = rewind ? retire[2:0] : issue[2:0];

  assign tail_next = tail + {3'd0, push};
  assign retire_next = retire + {3'd0, deliver};
  assign fill_next = tail_next - retire_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      in_frame <= 1'b0;
      chan_ready <= '0;
      tail <= '0;
      issue <= '0;
      retire <= '0;
    end else begin
      turn <= turn_next;
      in_frame <= in_frame_next;
      for (int beam = 0; beam < BEAMS; beam++) begin
        chan_ready[beam] <= in_frame_next & (turn_next == 2'(beam)) & (fill_next < 4'(DEPTH));
      end
      tail <= tail_next;
      retire <= retire_next;
      if (rewind) begin
        issue <= retire + 4'd1;
      end else if (issue_now) begin
        issue <= issue + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      gain_valid <= 1'b0;
      mul_valid <= 1'b0;
      nibble_valid <= 1'b0;
      sum_valid <= 1'b0;
      prod_valid <= 1'b0;
      check_valid <= 1'b0;
    end else if (rewind) begin
      read_valid <= 1'b1;
      gain_valid <= 1'b0;
      mul_valid <= 1'b0;
      nibble_valid <= 1'b0;
      sum_valid <= 1'b0;
      prod_valid <= 1'b0;
      check_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= issue_now;
      gain_valid <= read_valid;
      mul_valid <= gain_valid;
      nibble_valid <= mul_valid;
      sum_valid <= nibble_valid;
      prod_valid <= sum_valid;
      check_valid <= prod_valid;
    end
  end

  // GAIN TABLE
  // The merger reads first. AXI gets a cycle in which the merger neither
  // reads nor waits for a gain at the SRAM pins, and a write also waits
  // until no word that read the old gain is short of the output register.
  logic        pipeline_empty;
  logic [15:0] gain_dout;
  logic        axi_read_pending;

  assign pipeline_empty = ~(read_valid | gain_valid | mul_valid | nibble_valid | sum_valid | prod_valid | check_valid | skid_valid);
  assign gain_grant = gain_request & ~read_now & ~read_valid & ~gain_valid & (~gain_write | pipeline_empty);

  logic [DEPTH-1:0][31:0] buffer_data;
  logic [DEPTH-1:0][7:0]  buffer_tag;

  chn_sram_1p_256x16 u_gain_sram (
    .clk     (clk),
    .en      (read_now | gain_grant),
    .wr      (gain_grant & gain_write),
    .addr    (read_now ? buffer_tag[read_index] : gain_addr),
    .wr_data (gain_wdata),
    .rd_data (gain_dout)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_read_pending <= 1'b0;
    end else begin
      axi_read_pending <= gain_grant & ~gain_write;
    end
  end

  // DATAPATH CLOCK
  logic datapath_clk;
  logic out_take;

  chn_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (push | (tail != retire) | out_valid | skid_valid | axi_read_pending),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // FRAME BUFFER
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_data <= '0;
      buffer_tag <= '0;
    end else if (push) begin
      buffer_data[tail[2:0]] <= chan_data[turn];
      buffer_tag[tail[2:0]] <= {turn, chan_index[turn]};
    end
  end

  // READ AND GAIN STAGES
  // gain_pins, the register at the SRAM pins, holds a word's gain only in
  // the word's first cycle in the gain stage, because the next word's read
  // may follow at once. A word that stalls there keeps a copy.
  logic [31:0] read_data;
  logic [7:0]  read_tag;
  logic        read_tried;
  logic [31:0] gain_data;
  logic [7:0]  gain_tag;
  logic        gain_tried;
  logic [15:0] gain_pins;
  logic        gain_fresh;
  logic [15:0] gain_copy;
  logic [15:0] gain_value;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_pins <= '0;
    end else begin
      gain_pins <= gain_dout;
    end
  end

  assign gain_rdata = gain_pins;
  assign gain_value = gain_fresh ? gain_pins : gain_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_fresh <= 1'b0;
    end else begin
      gain_fresh <= move;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_copy <= '0;
    end else if (gain_fresh) begin
      gain_copy <= gain_pins;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      read_tag <= '0;
      read_tried <= 1'b0;
      gain_data <= '0;
      gain_tag <= '0;
      gain_tried <= 1'b0;
    end else if (move) begin
      read_data <= buffer_data[read_index];
      read_tag <= buffer_tag[read_index];
      read_tried <= rewind;
      gain_data <= read_data;
      gain_tag <= read_tag;
      gain_tried <= read_tried;
    end
  end

  // MULTIPLY
  // Three stages: products with the four nibbles of the gain, their sums in
  // pairs (the low and the high byte), and the full product.
  logic signed [13:0] mul_part_i;
  logic signed [13:0] mul_part_q;
  logic [1:0]         mul_res_i;
  logic [1:0]         mul_res_q;
  logic [15:0]        mul_gain;
  logic [7:0]         mul_tag;
  logic               mul_tried;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_part_i <= '0;
      mul_part_q <= '0;
      mul_res_i <= '0;
      mul_res_q <= '0;
      mul_gain <= '0;
      mul_tag <= '0;
      mul_tried <= 1'b0;
    end else if (move) begin
      mul_part_i <= gain_data[13:0];
      mul_part_q <= gain_data[27:14];
      mul_res_i <= gain_data[29:28];
      mul_res_q <= gain_data[31:30];
      mul_gain <= gain_value;
      mul_tag <= gain_tag;
      mul_tried <= gain_tried;
    end
  end

  logic [1:0]               gain_res;
  logic [3:0][17:0]         nibble_product_i;
  logic [3:0][17:0]         nibble_product_q;
  logic [3:0][17:0]         nibble_i;
  logic [3:0][17:0]         nibble_q;
  logic [1:0]               nibble_shadow_i;
  logic [1:0]               nibble_shadow_q;
  logic [7:0]               nibble_tag;
  logic                     nibble_tried;

  assign gain_res = mod3(32'({16'd0, mul_gain}));

  for (genvar nibble = 0; nibble < 4; nibble++) begin : g_nibble
    logic signed [17:0] digit;

    assign digit = 18'(mul_gain[4*nibble +: 4]);
    assign nibble_product_i[nibble] = 18'(mul_part_i) * digit;
    assign nibble_product_q[nibble] = 18'(mul_part_q) * digit;
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_i <= '0;
      nibble_q <= '0;
      nibble_shadow_i <= '0;
      nibble_shadow_q <= '0;
      nibble_tag <= '0;
      nibble_tried <= 1'b0;
    end else if (move) begin
      nibble_i <= nibble_product_i;
      nibble_q <= nibble_product_q;
      nibble_shadow_i <= mod3_mul(mul_res_i, gain_res);
      nibble_shadow_q <= mod3_mul(mul_res_q, gain_res);
      nibble_tag <= mul_tag;
      nibble_tried <= mul_tried;
    end
  end

  logic signed [21:0] sum_low_i;
  logic signed [21:0] sum_high_i;
  logic signed [21:0] sum_low_q;
  logic signed [21:0] sum_high_q;
  logic [1:0]         sum_shadow_i;
  logic [1:0]         sum_shadow_q;
  logic [7:0]         sum_tag;
  logic               sum_tried;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low_i <= '0;
      sum_high_i <= '0;
      sum_low_q <= '0;
      sum_high_q <= '0;
      sum_shadow_i <= '0;
      sum_shadow_q <= '0;
      sum_tag <= '0;
      sum_tried <= 1'b0;
    end else if (move) begin
      sum_low_i <= 22'($signed(nibble_i[0])) + (22'($signed(nibble_i[1])) <<< 4);
      sum_high_i <= 22'($signed(nibble_i[2])) + (22'($signed(nibble_i[3])) <<< 4);
      sum_low_q <= 22'($signed(nibble_q[0])) + (22'($signed(nibble_q[1])) <<< 4);
      sum_high_q <= 22'($signed(nibble_q[2])) + (22'($signed(nibble_q[3])) <<< 4);
      sum_shadow_i <= nibble_shadow_i;
      sum_shadow_q <= nibble_shadow_q;
      sum_tag <= nibble_tag;
      sum_tried <= nibble_tried;
    end
  end

  logic signed [29:0] prod_i;
  logic signed [29:0] prod_q;
  logic [1:0]         prod_shadow_i;
  logic [1:0]         prod_shadow_q;
  logic [7:0]         prod_tag;
  logic               prod_tried;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_i <= '0;
      prod_q <= '0;
      prod_shadow_i <= '0;
      prod_shadow_q <= '0;
      prod_tag <= '0;
      prod_tried <= 1'b0;
    end else if (move) begin
      prod_i <= (30'(sum_high_i) <<< 8) + 30'(sum_low_i);
      prod_q <= (30'(sum_high_q) <<< 8) + 30'(sum_low_q);
      prod_shadow_i <= sum_shadow_i;
      prod_shadow_q <= sum_shadow_q;
      prod_tag <= sum_tag;
      prod_tried <= sum_tried;
    end
  end

  // INJECTED ERRORS
  // An armed error inverts bit 0 of the I product as the word enters the
  // check stage. The persistent one is armed again for that word's repeat.
  logic armed_once;
  logic armed_twice;
  logic armed_repeat;
  logic enter_check;
  logic corrupt;

  assign enter_check = advance & prod_valid;
  assign corrupt = prod_tried ? armed_repeat : (armed_once | armed_twice);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_once <= 1'b0;
      armed_twice <= 1'b0;
      armed_repeat <= 1'b0;
    end else begin
      if (inject_once) begin
        armed_once <= 1'b1;
      end else if (enter_check && !prod_tried) begin
        armed_once <= 1'b0;
      end
      if (inject_twice) begin
        armed_twice <= 1'b1;
      end else if (enter_check && !prod_tried) begin
        armed_twice <= 1'b0;
      end
      if (enter_check && !prod_tried && armed_twice) begin
        armed_repeat <= 1'b1;
      end else if (enter_check && prod_tried) begin
        armed_repeat <= 1'b0;
      end
    end
  end

  // CHECK AND ROUND
  // The rounded product always fits 16 bits (|p| < 2^29), so it never saturates.
  logic signed [29:0] checked_i;
  logic               mismatch;
  logic [15:0]        round_i;
  logic [15:0]        round_q;

  assign checked_i = prod_i ^ 30'(corrupt);
  assign mismatch = (mod3(32'(checked_i)) != prod_shadow_i) | (mod3(32'(prod_q)) != prod_shadow_q);
  assign round_i = checked_i[29:14] + 16'(checked_i[13]);
  assign round_q = prod_q[29:14] + 16'(prod_q[13]);

  logic [15:0] check_i;
  logic [15:0] check_q;
  logic [7:0]  check_tag;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_i <= '0;
      check_q <= '0;
      check_tag <= '0;
      check_mismatch <= 1'b0;
      check_tried <= 1'b0;
    end else if (move) begin
      check_i <= round_i;
      check_q <= round_q;
      check_tag <= prod_tag;
      check_mismatch <= mismatch;
      check_tried <= prod_tried;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_error <= 1'b0;
    end else begin
      gain_error <= deliver & check_mismatch & check_tried;
    end
  end

  // OUTPUT
  // out_ready only steers the output and skid registers, so out_valid and
  // out_data never depend on it within a cycle.
  logic [31:0] skid_data;
  logic [7:0]  skid_tag;

  assign out_take = ~out_valid | out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_take) begin
      out_valid <= skid_valid | deliver;
      skid_valid <= 1'b0;
    end else if (deliver) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_tag <= '0;
      skid_data <= '0;
      skid_tag <= '0;
    end else begin
      if (out_take) begin
        out_data <= skid_valid ? skid_data : {check_q, check_i};
        out_tag <= skid_valid ? skid_tag : check_tag;
      end
      if (deliver) begin
        skid_data <= {check_q, check_i};
        skid_tag <= check_tag;
      end
    end
  end

endmodule
