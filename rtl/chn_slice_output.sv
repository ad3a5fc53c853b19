// Output of finished frames from the FFT buffers to the chan_ stream.
module chn_slice_output (
  input  logic        clk,
  input  logic        rst_n,
  // sequencer
  input  logic        out_request,
  input  logic [2:0]  out_buffer,
  input  logic        out_flag,
  output logic        out_release,     // last word of the frame taken from the FFT
  output logic        output_empty,
  // FFT unload
  output logic        unload_start,
  output logic [2:0]  unload_buffer,
  input  logic        unload_idle,
  input  logic [31:0] unload_word,
  input  logic [5:0]  unload_index,
  input  logic        unload_valid,
  output logic        unload_ready,
  // pins
  output logic [31:0] chan_data,
  output logic [5:0]  chan_index,
  output logic        chan_flag,
  output logic        chan_valid,
  input  logic        chan_ready
);

  // UNLOAD CONTROL
  // The frame's outcome is known before its unload starts, so word 0 only
  // ever leaves with the whole frame decided.
  logic busy;
  logic frame_flag;
  logic launch;
  logic take;

  assign launch = out_request & ~busy & unload_idle;
  assign take = unload_valid & unload_ready;
  assign out_release = take & (unload_index == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      frame_flag <= 1'b0;
      unload_start <= 1'b0;
      unload_buffer <= '0;
    end else begin
      unload_start <= launch;
      if (launch) begin
        busy <= 1'b1;
        frame_flag <= out_flag;
        unload_buffer <= out_buffer;
      end else if (out_release) begin
        busy <= 1'b0;
      end
    end
  end

  // SKID BUFFER
  logic        skid_valid;
  logic [31:0] skid_data;
  logic [5:0]  skid_index;
  logic        skid_flag;
  logic        pins_free;

  assign unload_ready = ~skid_valid;
  assign pins_free = ~chan_valid | chan_ready;
  assign output_empty = ~chan_valid & ~skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_valid <= 1'b0;
      chan_data <= '0;
      chan_index <= '0;
      chan_flag <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_index <= '0;
      skid_flag <= 1'b0;
    end else if (pins_free) begin
      chan_valid <= skid_valid | take;
      chan_data <= skid_valid ? skid_data : unload_word;
      chan_index <= skid_valid ? skid_index : unload_index;
      chan_flag <= skid_valid ? skid_flag : frame_flag;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
      skid_data <= unload_word;
      skid_index <= unload_index;
      skid_flag <= frame_flag;
    end
  end

endmodule
