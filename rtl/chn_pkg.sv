// Shared sizes and formats of the channelizer.
package chn_pkg;

  // SIZING
  localparam int LANES = 2;              // MAC lanes per slice, 1 or 2
  localparam int BEAMS = 4;
  localparam int BRANCHES = 64;
  localparam int TAPS = 8;
  localparam int COEF_WORDS = 256;

  // FORMATS
  localparam int SAMPLE_W = 12;
  localparam int COEF_W = 16;
  localparam int ACC_W = 31;
  localparam int FFT_W = 14;
  localparam int GAIN_W = 16;
  localparam int OUT_W = 16;
  localparam int FILTER_SHIFT = 16;
  localparam int FFT_SHIFT = 15;
  localparam int GAIN_SHIFT = 14;

  // MEMORY
  localparam int FRAME_SLOTS = 16;
  localparam int FFT_BUFFERS = 8;

  // RESIDUES
  // Residue mod 3 of a signed value of up to 32 bits, in 0..2. Base-4 digits
  // are summed because 4 mod 3 = 1; the sign bit weighs -2^31, and -2^31 mod 3 = 1.
  function automatic logic [1:0] mod3(input logic signed [31:0] value);
    logic [6:0] sum;
    sum = {6'd0, value[31]};
    for (int digit = 0; digit < 15; digit++) begin
      sum = sum + 7'(value[2*digit +: 2]);
    end
    sum = sum + 7'(value[30]);
    sum = sum % 7'd3;
    return sum[1:0];
  endfunction

  function automatic logic [1:0] mod3_add(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [1:0] mod3_mul(input logic [1:0] a, input logic [1:0] b);
    logic [3:0] product;
    product = 4'(a) * 4'(b);
    return (product >= 4'd3) ? 2'(product - 4'd3) : product[1:0];
  endfunction

endpackage
