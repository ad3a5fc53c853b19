// One beam of the channelizer: input, polyphase filter, FFT, checker and output.
module chn_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [31:0] coef_data,
  input  logic [3:0]  coef_res,
  input  logic        coef_first,
  output logic [31:0] chan_data,
  output logic [5:0]  chan_index,
  output logic        chan_flag,
  output logic        chan_valid,
  input  logic        chan_ready,
  input  logic        cfg_enable,
  input  logic        cfg_hold,
  input  logic [2:0]  cfg_inject,
  output logic        sts_idle,
  output logic        sts_drained,
  output logic        sts_recompute,
  output logic        sts_flagged,
  output logic        sts_overrun,
  output logic        sts_saturate,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // SCAN
  // Chains are stitched in the layout, so the RTL only ties off their ends.
  logic unused_scan;

  assign unused_scan = ^{test_mode, scan_in};
  assign scan_out = '0;

  // INPUT STAGE
  logic        restart;
  logic [4:0]  input_frame;
  logic        partial_frame;
  logic [15:0] slot_valid;
  logic [4:0]  oldest_open;
  logic        window_advance;
  logic [1:0]  write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  chn_input_stage u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .cfg_enable     (cfg_enable),
    .idle           (sts_idle),
    .oldest_open    (oldest_open),
    .window_advance (window_advance),
    .restart        (restart),
    .input_frame    (input_frame),
    .partial_frame  (partial_frame),
    .slot_valid     (slot_valid),
    .overrun        (sts_overrun),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  // BRANCH STORE
  logic [1:0]       read_enable;
  logic [1:0][8:0]  read_address;
  logic [1:0][27:0] read_data;

  chn_branch_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // FILTER
  logic        slot_boundary;
  logic        slot_start;
  logic [3:0]  slot_frame;
  logic [2:0]  slot_buffer;
  logic        slot_inject;
  logic        load_valid;
  logic [2:0]  load_buffer;
  logic [5:0]  load_branch;
  logic [31:0] load_word;
  logic        filter_done;
  logic        filter_error;
  logic        filter_saturate;

  chn_filter u_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .coef_data     (coef_data),
    .coef_res      (coef_res),
    .coef_first    (coef_first),
    .slot_boundary (slot_boundary),
    .slot_start    (slot_start),
    .slot_frame    (slot_frame),
    .slot_buffer   (slot_buffer),
    .slot_inject   (slot_inject),
    .slot_valid    (slot_valid),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .load_valid    (load_valid),
    .load_buffer   (load_buffer),
    .load_branch   (load_branch),
    .load_word     (load_word),
    .done          (filter_done),
    .error         (filter_error),
    .saturate      (filter_saturate)
  );

  // SEQUENCER
  logic        fft_ready_to_start;
  logic        fft_start;
  logic [2:0]  fft_start_buffer;
  logic        fft_start_inject;
  logic        fft_done;
  logic [2:0]  fft_done_buffer;
  logic        fft_done_error;
  logic        out_request;
  logic [2:0]  out_buffer;
  logic        out_flag;
  logic        out_release;
  logic        output_empty;

  chn_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_hold           (cfg_hold),
    .cfg_inject         (cfg_inject),
    .restart            (restart),
    .input_frame        (input_frame),
    .partial_frame      (partial_frame),
    .slot_valid         (slot_valid),
    .oldest_open        (oldest_open),
    .window_advance     (window_advance),
    .slot_boundary      (slot_boundary),
    .slot_start         (slot_start),
    .slot_frame         (slot_frame),
    .slot_buffer        (slot_buffer),
    .slot_inject        (slot_inject),
    .filter_done        (filter_done),
    .filter_buffer      (load_buffer),
    .filter_error       (filter_error),
    .fft_ready_to_start (fft_ready_to_start),
    .fft_start          (fft_start),
    .fft_start_buffer   (fft_start_buffer),
    .fft_start_inject   (fft_start_inject),
    .fft_done           (fft_done),
    .fft_done_buffer    (fft_done_buffer),
    .fft_done_error     (fft_done_error),
    .out_request        (out_request),
    .out_buffer         (out_buffer),
    .out_flag           (out_flag),
    .out_release        (out_release),
    .output_empty       (output_empty),
    .sts_idle           (sts_idle),
    .sts_drained        (sts_drained),
    .sts_recompute      (sts_recompute),
    .sts_flagged        (sts_flagged)
  );

  // FFT
  logic        fft_saturate;
  logic        unload_start;
  logic [2:0]  unload_buffer;
  logic        unload_idle;
  logic [31:0] unload_word;
  logic [5:0]  unload_index;
  logic        unload_valid;
  logic        unload_ready;

  chn_fft u_fft (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load_valid     (load_valid),
    .load_buffer    (load_buffer),
    .load_branch    (load_branch),
    .load_word      (load_word),
    .start          (fft_start),
    .start_buffer   (fft_start_buffer),
    .start_inject   (fft_start_inject),
    .ready_to_start (fft_ready_to_start),
    .done           (fft_done),
    .done_buffer    (fft_done_buffer),
    .done_error     (fft_done_error),
    .saturate       (fft_saturate),
    .unload_start   (unload_start),
    .unload_buffer  (unload_buffer),
    .unload_idle    (unload_idle),
    .unload_word    (unload_word),
    .unload_index   (unload_index),
    .unload_valid   (unload_valid),
    .unload_ready   (unload_ready)
  );

  // OUTPUT
  chn_slice_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .out_request   (out_request),
    .out_buffer    (out_buffer),
    .out_flag      (out_flag),
    .out_release   (out_release),
    .output_empty  (output_empty),
    .unload_start  (unload_start),
    .unload_buffer (unload_buffer),
    .unload_idle   (unload_idle),
    .unload_word   (unload_word),
    .unload_index  (unload_index),
    .unload_valid  (unload_valid),
    .unload_ready  (unload_ready),
    .chan_data     (chan_data),
    .chan_index    (chan_index),
    .chan_flag     (chan_flag),
    .chan_valid    (chan_valid),
    .chan_ready    (chan_ready)
  );

  // SATURATION EVENTS
  // The filter and the FFT each give at most one event per cycle. When both
  // fall in one cycle they leave a single pulse, as the FFT already does for
  // its two words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_saturate <= 1'b0;
    end else begin
      sts_saturate <= filter_saturate | fft_saturate;
    end
  end

endmodule
