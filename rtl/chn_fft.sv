// Memory-based 64-point FFT over eight frame buffers, with its load queue and unload path.
module chn_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load_valid,
  input  logic [2:0]  load_buffer,
  input  logic [5:0]  load_branch,
  input  logic [31:0] load_word,

  input  logic        start,
  input  logic [2:0]  start_buffer,
  input  logic        start_inject,
  output logic        ready_to_start,
  output logic        done,
  output logic [2:0]  done_buffer,
  output logic        done_error,
  output logic        saturate,

  input  logic        unload_start,
  input  logic [2:0]  unload_buffer,
  output logic        unload_idle,
  output logic [31:0] unload_word,
  output logic [5:0]  unload_index,
  output logic        unload_valid,
  input  logic        unload_ready
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [7:0] LAST_STEP = 8'd191;   // stage 5, butterfly 31

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    ISSUE,
    FLUSH
  } state_t;

  // Index p of butterfly k in stage s is k with a zero inserted at bit s
  function automatic logic [5:0] upper_index(input logic [7:0] step);
    logic [5:0] low_mask;
    low_mask = 6'((7'd1 << step[7:5]) - 7'd1);
    return ({step[4:0], 1'b0} & ~{low_mask[4:0], 1'b1}) | ({1'b0, step[4:0]} & low_mask);
  endfunction

  // Word address of index q = p + 2^s within its bank
  function automatic logic [4:0] lower_address(input logic [7:0] step);
    return 5'((upper_index(step) | (6'd1 << step[7:5])) >> 1);
  endfunction

  // STATE
  state_t state;
  logic [2:0] transform_buffer;
  logic inject_armed;
  logic error_seen;
  logic [7:0] issue_step;           // {stage, butterfly} of the next read
  logic [7:0] write_step;           // {stage, butterfly} of the next write
  logic [3:0] queue_mark;           // queue write pointer when start was seen
  logic [7:1] loop_valid;           // a butterfly is in loop cycle 1..7
  logic [3:1] loop_swap;
  logic [3:1] loop_inject;
  logic [4:0] exponent_read;
  logic [4:0] exponent_access;
  logic accept_start;

  // BUTTERFLY
  logic datapath_clk;
  logic [35:0] twiddle_lookup;
  logic [35:0] twiddle;
  logic [31:0] butterfly_upper;
  logic [31:0] butterfly_lower;
  logic butterfly_mismatch;
  logic butterfly_saturated;

  // SRAM PORTS
  logic [1:0] sram_read_enable;
  logic [7:0] read_address [2];
  logic [31:0] sram_read_word [2];
  logic [31:0] bank_word [2];       // registers at the SRAM output pins
  logic [1:0] sram_write_enable;
  logic [7:0] sram_write_address [2];
  logic [31:0] sram_write_word [2];

  // LOAD QUEUE
  logic [40:0] queue_entry [QUEUE_DEPTH];   // {bank, address, word}
  logic [3:0] queue_write;
  logic [3:0] queue_read;
  logic [3:0] queue_count;
  logic [3:0] queue_level;
  logic [40:0] queue_head;
  logic queue_pop;
  logic [5:0] load_index;

  assign load_index = {load_branch[0], load_branch[1], load_branch[2],
                       load_branch[3], load_branch[4], load_branch[5]};
  assign queue_count = queue_write - queue_read;
  assign queue_head = queue_entry[queue_read[2:0]];

  // The port is free of butterfly writes in this cycle
  assign queue_pop = !loop_valid[7] && (queue_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        queue_entry[slot] <= '0;
      end
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (load_valid) begin
        queue_entry[queue_write[2:0]] <= {^load_index, load_buffer, load_index[5:1], load_word};
        queue_write <= queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 4'd1;
      end
    end
  end

  // UNLOAD PATH
  logic unload_active;
  logic [2:0] unload_source;
  logic [4:0] unload_pair;          // words 2n and 2n+1 share an address
  logic [3:1] unload_flight;        // pair read in flight, cycle 1..3
  logic [3:1] unload_order;         // bank that holds the even word
  logic [31:0] unload_slot [4];
  logic unload_half;
  logic [1:0] unload_take;
  logic [2:0] unload_count;
  logic [2:0] unload_kept;
  logic [1:0] unload_flights;
  logic unload_pop;
  logic unload_read;

  assign unload_idle = !unload_active;
  assign unload_valid = unload_count != 3'd0;
  assign unload_word = unload_slot[unload_take];
  assign unload_pop = unload_valid && unload_ready;
  assign unload_kept = unload_count - {2'd0, unload_pop};
  assign unload_flights = {1'b0, unload_flight[1]} + {1'b0, unload_flight[2]} + {1'b0, unload_flight[3]};

  // Reserve two of the four slots for every pair read
  assign unload_read = unload_active
                    && (((unload_flights == 2'd0) && (unload_kept <= 3'd2))
                     || ((unload_flights == 2'd1) && (unload_kept == 3'd0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_active <= 1'b0;
      unload_source <= '0;
      unload_pair <= '0;
      unload_flight <= '0;
      unload_order <= '0;
      for (int slot = 0; slot < 4; slot++) begin
        unload_slot[slot] <= '0;
      end
      unload_half <= 1'b0;
      unload_take <= '0;
      unload_count <= '0;
      unload_index <= '0;
    end else begin
      if (unload_start) begin
        unload_active <= 1'b1;
        unload_source <= unload_buffer;
        unload_pair <= '0;
      end else if (unload_read) begin
        unload_active <= unload_pair != 5'd31;
        unload_pair <= unload_pair + 5'd1;
      end
      unload_flight <= {unload_flight[2:1], unload_read};
      unload_order <= {unload_order[2:1], ^unload_pair};

      if (unload_flight[3]) begin
        unload_slot[{unload_half, 1'b0}] <= unload_order[3] ? bank_word[1] : bank_word[0];
        unload_slot[{unload_half, 1'b1}] <= unload_order[3] ? bank_word[0] : bank_word[1];
        unload_half <= !unload_half;
      end
      if (unload_pop) begin
        unload_take <= unload_take + 2'd1;
        unload_index <= unload_index + 6'd1;
      end
      unload_count <= unload_kept + {1'b0, unload_flight[3], 1'b0};
    end
  end

  // ISSUE DECISION
  logic pipeline_clear;
  logic stage_open;
  logic [2:0] free_write_slots;
  logic load_bubble;
  logic issue;
  logic [5:0] issue_upper;
  logic [4:0] issue_lower;
  logic issue_swap;

  always_comb begin
    free_write_slots = '0;
    for (int cycle = 1; cycle <= 6; cycle++) begin
      free_write_slots = free_write_slots + {2'd0, !loop_valid[cycle]};
    end
  end

  // A new stage reads only after the last write of the previous one
  assign pipeline_clear = loop_valid[6:1] == 6'd0;
  assign stage_open = (issue_step[4:0] != 5'd0) || pipeline_clear;

  // Hold the butterfly for a cycle when the queued loads outnumber the free write cycles
  // ahead by more than one. The queue then never holds more than eight words, whatever
  // the load pattern.
  assign queue_level = queue_count + {3'd0, load_valid} - {3'd0, queue_pop};
  assign load_bubble = queue_level > {1'b0, free_write_slots} + 4'd1;

  assign issue = (state == ISSUE) && stage_open && !load_bubble && !unload_read;
  assign issue_upper = upper_index(issue_step);
  assign issue_lower = lower_address(issue_step);
  assign issue_swap = ^issue_upper;

  // TRANSFORM CONTROL
  assign accept_start = start && (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      transform_buffer <= '0;
      queue_mark <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            transform_buffer <= start_buffer;
            queue_mark <= queue_write + {3'd0, load_valid};
          end
        end
        DRAIN: begin
          if (queue_read == queue_mark) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (issue && (issue_step == LAST_STEP)) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (loop_valid[7] && (write_step == LAST_STEP)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_step <= '0;
      write_step <= '0;
      inject_armed <= 1'b0;
      error_seen <= 1'b0;
      done <= 1'b0;
      done_error <= 1'b0;
    end else begin
      if (accept_start) begin
        issue_step <= '0;
      end else if (issue) begin
        issue_step <= issue_step + 8'd1;
      end

      if (accept_start) begin
        write_step <= '0;
      end else if (loop_valid[7]) begin
        write_step <= write_step + 8'd1;
      end

      if (accept_start) begin
        inject_armed <= start_inject;
      end else if (issue) begin
        inject_armed <= 1'b0;
      end

      if (accept_start) begin
        error_seen <= 1'b0;
      end else if (loop_valid[6] && butterfly_mismatch) begin
        error_seen <= 1'b1;
      end

      done <= loop_valid[7] && (write_step == LAST_STEP);
      done_error <= loop_valid[7] && (write_step == LAST_STEP) && error_seen;
    end
  end

  assign ready_to_start = state == IDLE;
  assign done_buffer = transform_buffer;
  assign saturate = loop_valid[7] && butterfly_saturated;

  // LOOP TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_valid <= '0;
      loop_swap <= '0;
      loop_inject <= '0;
      exponent_read <= '0;
      exponent_access <= '0;
    end else begin
      loop_valid <= {loop_valid[6:1], issue};
      loop_swap <= {loop_swap[2:1], issue_swap};
      loop_inject <= {loop_inject[2:1], issue && inject_armed};
      exponent_read <= 5'({issue_step[4:0]} << (3'd5 - issue_step[7:5]));
      exponent_access <= exponent_read;
    end
  end

  // READ PORTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address[0] <= '0;
      read_address[1] <= '0;
    end else if (issue) begin
      read_address[0] <= {transform_buffer, issue_swap ? issue_lower : issue_upper[5:1]};
      read_address[1] <= {transform_buffer, issue_swap ? issue_upper[5:1] : issue_lower};
    end else begin
      read_address[0] <= {unload_source, unload_pair};
      read_address[1] <= {unload_source, unload_pair};
    end
  end

  assign sram_read_enable = {2{loop_valid[1] || unload_flight[1]}};

  // SRAM output registers, with no logic in front because the read uses most of the period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_word[0] <= '0;
      bank_word[1] <= '0;
    end else begin
      bank_word[0] <= sram_read_word[0];
      bank_word[1] <= sram_read_word[1];
    end
  end

  // DATAPATH
  chn_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (state != IDLE),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  chn_twiddle_rom u_twiddle_rom (
    .exponent (exponent_access),
    .twiddle  (twiddle_lookup)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle <= '0;
    end else begin
      twiddle <= twiddle_lookup;
    end
  end

  chn_butterfly u_butterfly (
    .clk        (datapath_clk),
    .rst_n      (rst_n),
    .swap       (loop_swap[3]),
    .bank0_word (bank_word[0]),
    .bank1_word (bank_word[1]),
    .twiddle    (twiddle),
    .inject     (loop_inject[3]),
    .upper_word (butterfly_upper),
    .lower_word (butterfly_lower),
    .mismatch   (butterfly_mismatch),
    .saturated  (butterfly_saturated)
  );

  // WRITE PORTS
  logic [5:0] write_upper;
  logic [4:0] write_lower;
  logic write_swap;

  assign write_upper = upper_index(write_step);
  assign write_lower = lower_address(write_step);
  assign write_swap = ^write_upper;

  // Loads take the write ports in every cycle that the butterfly leaves free
  assign sram_write_enable[0] = loop_valid[7] || (queue_pop && !queue_head[40]);
  assign sram_write_enable[1] = loop_valid[7] || (queue_pop && queue_head[40]);
  assign sram_write_address[0] = loop_valid[7]
                               ? {transform_buffer, write_swap ? write_lower : write_upper[5:1]}
                               : queue_head[39:32];
  assign sram_write_address[1] = loop_valid[7]
                               ? {transform_buffer, write_swap ? write_upper[5:1] : write_lower}
                               : queue_head[39:32];
  assign sram_write_word[0] = loop_valid[7]
                            ? (write_swap ? butterfly_lower : butterfly_upper)
                            : queue_head[31:0];
  assign sram_write_word[1] = loop_valid[7]
                            ? (write_swap ? butterfly_upper : butterfly_lower)
                            : queue_head[31:0];

  // FRAME BUFFERS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    chn_sram_2p_256x32 u_sram (
      .clk     (clk),
      .rd_en   (sram_read_enable[bank]),
      .rd_addr (read_address[bank]),
      .rd_data (sram_read_word[bank]),
      .wr_en   (sram_write_enable[bank]),
      .wr_addr (sram_write_address[bank]),
      .wr_data (sram_write_word[bank])
    );
  end

endmodule
