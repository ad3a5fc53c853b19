// Frame table, FFT buffers, slot assignment, recompute and status of the slice.
module chn_sequencer
  import chn_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_hold,
  input  logic [2:0] cfg_inject,
  // input stage
  input  logic       restart,
  input  logic [4:0] input_frame,
  input  logic       partial_frame,
  input  logic [15:0] slot_valid,
  output logic [4:0] oldest_open,
  output logic       window_advance,
  // filter
  input  logic       slot_boundary,
  output logic       slot_start,
  output logic [3:0] slot_frame,
  output logic [2:0] slot_buffer,
  output logic       slot_inject,
  input  logic       filter_done,
  input  logic [2:0] filter_buffer,
  input  logic       filter_error,
  // FFT
  input  logic       fft_ready_to_start,
  output logic       fft_start,
  output logic [2:0] fft_start_buffer,
  output logic       fft_start_inject,
  input  logic       fft_done,
  input  logic [2:0] fft_done_buffer,
  input  logic       fft_done_error,
  // output stage
  output logic       out_request,
  output logic [2:0] out_buffer,
  output logic       out_flag,
  input  logic       out_release,
  input  logic       output_empty,
  // status
  output logic       sts_idle,
  output logic       sts_drained,
  output logic       sts_recompute,
  output logic       sts_flagged
);

  // Buffer of the given flags that comes first from the output pointer on
  function automatic logic [2:0] oldest(input logic [7:0] flags, input logic [2:0] base);
    logic [7:0] rotated;
    logic [2:0] offset;
    rotated = 8'({flags, flags} >> base);
    offset = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (rotated[index]) begin
        offset = 3'(index);
      end
    end
    return base + offset;
  endfunction

  // PIN REGISTERS
  logic       hold;
  logic [2:0] inject_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      inject_pulse <= '0;
    end else begin
      hold <= cfg_hold;
      inject_pulse <= cfg_inject;
    end
  end

  // STATE
  logic [4:0]      next_frame;      // next frame for a first computation
  logic [15:0]     open;            // per slot: frame started, not yet passed or flagged
  logic [3:0]      alloc_pointer;
  logic [3:0]      out_pointer;
  logic [7:0][3:0] buffer_frame;
  logic [7:0]      retry;           // the computation is the recompute
  logic [7:0]      double_error;    // inject the recompute as well
  logic [7:0]      filter_failed;
  logic [7:0]      fft_waiting;
  logic [7:0]      recompute;
  logic [7:0]      finished;
  logic [7:0]      flagged;
  logic            arm_filter;
  logic            arm_fft;
  logic            arm_double;

  // CHOICE FOR THE NEXT SLOT
  // The choice is registered a cycle ahead of the slot boundary. It can only
  // miss work that appeared in that cycle, which then waits for the next slot.
  logic [3:0] buffer_count;
  logic       frame_complete;
  logic       frame_in_window;
  logic       frame_stored;
  logic       new_ready;
  logic       recompute_ready;
  logic [2:0] recompute_buffer;

  assign buffer_count = alloc_pointer - out_pointer;
  assign frame_complete = (next_frame != input_frame);
  assign frame_in_window = (5'(next_frame - oldest_open) <= 5'd8);
  assign frame_stored = slot_valid[next_frame[3:0]];
  assign new_ready = frame_complete & frame_in_window & frame_stored & ~buffer_count[3];
  assign recompute_ready = |recompute;
  assign recompute_buffer = oldest(recompute, out_pointer[2:0]);

  logic       choice_valid;
  logic       choice_recompute;
  logic [2:0] choice_buffer;
  logic [3:0] choice_frame;
  logic       choice_arm_filter;
  logic       choice_arm_double;
  logic       choice_inject;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice_recompute <= 1'b0;
      choice_buffer <= '0;
      choice_frame <= '0;
      choice_arm_filter <= 1'b0;
      choice_arm_double <= 1'b0;
      choice_inject <= 1'b0;
    end else begin
      choice_valid <= recompute_ready | new_ready;
      choice_recompute <= recompute_ready;
      choice_buffer <= recompute_ready ? recompute_buffer : alloc_pointer[2:0];
      choice_frame <= recompute_ready ? buffer_frame[recompute_buffer] : next_frame[3:0];
      choice_arm_filter <= arm_filter;
      choice_arm_double <= arm_double;
      choice_inject <= recompute_ready ? double_error[recompute_buffer] : (arm_filter | arm_double);
    end
  end

  // SLOT START
  logic commit;
  logic commit_new;
  logic commit_recompute;

  assign commit = slot_boundary & choice_valid & (choice_recompute | ~hold);
  assign commit_new = commit & ~choice_recompute;
  assign commit_recompute = commit & choice_recompute;
  assign slot_start = commit;
  assign slot_frame = choice_frame;
  assign slot_buffer = choice_buffer;
  assign slot_inject = choice_inject;

  // FRAME POINTERS
  // A dropped frame is passed over. The check waits while next_frame is 9
  // ahead of oldest_open, because the slot valid bits cover no further.
  logic skip;

  assign skip = frame_complete & frame_in_window & ~frame_stored;
  assign window_advance = (oldest_open != next_frame) & ~open[oldest_open[3:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_frame <= '0;
      oldest_open <= '0;
    end else if (restart) begin
      next_frame <= '0;
      oldest_open <= '0;
    end else begin
      if (commit_new | skip) begin
        next_frame <= next_frame + 5'd1;
      end
      if (window_advance) begin
        oldest_open <= oldest_open + 5'd1;
      end
    end
  end

  // FFT START
  logic [2:0] fft_pick;
  logic       fft_launch;
  logic       fft_armed;

  assign fft_pick = oldest(fft_waiting, out_pointer[2:0]);
  assign fft_launch = fft_ready_to_start & ~fft_start & (|fft_waiting);
  assign fft_armed = fft_launch & arm_fft & ~retry[fft_pick];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_start <= 1'b0;
      fft_start_buffer <= '0;
      fft_start_inject <= 1'b0;
    end else begin
      fft_start <= fft_launch;
      fft_start_buffer <= fft_pick;
      fft_start_inject <= fft_armed;
    end
  end

  // ERROR INJECTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_filter <= 1'b0;
      arm_fft <= 1'b0;
      arm_double <= 1'b0;
    end else begin
      arm_filter <= (arm_filter & ~(commit_new & choice_arm_filter)) | inject_pulse[0];
      arm_fft <= (arm_fft & ~fft_armed) | inject_pulse[1];
      arm_double <= (arm_double & ~(commit_new & choice_arm_double)) | inject_pulse[2];
    end
  end

  // BUFFER TABLE
  logic fft_error;
  logic outcome_recompute;
  logic outcome_close;

  assign fft_error = fft_done_error | filter_failed[fft_done_buffer];
  assign outcome_recompute = fft_done & fft_error & ~retry[fft_done_buffer];
  assign outcome_close = fft_done & ~outcome_recompute;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      out_pointer <= '0;
      buffer_frame <= '0;
      retry <= '0;
      double_error <= '0;
      filter_failed <= '0;
      fft_waiting <= '0;
      recompute <= '0;
      finished <= '0;
      flagged <= '0;
    end else begin
      if (commit_new) begin
        alloc_pointer <= alloc_pointer + 4'd1;
      end
      if (out_release) begin
        out_pointer <= out_pointer + 4'd1;
      end
      for (int index = 0; index < FFT_BUFFERS; index++) begin
        if (commit_new && choice_buffer == 3'(index)) begin
          buffer_frame[index] <= choice_frame;
          retry[index] <= 1'b0;
          double_error[index] <= choice_arm_double;
          finished[index] <= 1'b0;
          flagged[index] <= 1'b0;
        end else if (commit_recompute && choice_buffer == 3'(index)) begin
          retry[index] <= 1'b1;
          recompute[index] <= 1'b0;
        end else if (filter_done && filter_buffer == 3'(index)) begin
          filter_failed[index] <= filter_error;
          fft_waiting[index] <= 1'b1;
        end else if (fft_launch && fft_pick == 3'(index)) begin
          fft_waiting[index] <= 1'b0;
        end else if (fft_done && fft_done_buffer == 3'(index)) begin
          recompute[index] <= outcome_recompute;
          finished[index] <= outcome_close;
          flagged[index] <= outcome_close & fft_error;
        end
      end
    end
  end

  // OPEN FRAMES
  logic [15:0] opened_mask;
  logic [15:0] closed_mask;

  assign opened_mask = commit_new ? (16'd1 << next_frame[3:0]) : 16'd0;
  assign closed_mask = outcome_close ? (16'd1 << buffer_frame[fft_done_buffer]) : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= '0;
    end else begin
      open <= (open | opened_mask) & ~closed_mask;
    end
  end

  // OUTPUT ORDER
  assign out_buffer = out_pointer[2:0];
  assign out_request = (buffer_count != 4'd0) & finished[out_buffer];
  assign out_flag = flagged[out_buffer];

  // STATUS
  // sts_drained includes the registered hold, so it is never high while a
  // first computation can still start.
  logic holding;   // the slice holds a frame

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
      sts_drained <= 1'b0;
      sts_recompute <= 1'b0;
      sts_flagged <= 1'b0;
    end else begin
      holding <= partial_frame | frame_complete | (buffer_count != 4'd0) | ~output_empty;
      sts_drained <= hold & (oldest_open == next_frame);
      sts_recompute <= outcome_recompute;
      sts_flagged <= outcome_close & fft_error & retry[fft_done_buffer];
    end
  end

  assign sts_idle = ~holding;

endmodule
