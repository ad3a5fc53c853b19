// Radix-2 butterfly datapath with residue check, rounding and saturation.
module chn_butterfly
  import chn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        swap,          // operand a lies in bank 1
  input  logic [31:0] bank0_word,
  input  logic [31:0] bank1_word,
  input  logic [35:0] twiddle,       // {r(im), r(re), im[15:0], re[15:0]}
  input  logic        inject,
  output logic [31:0] upper_word,    // (a + b*w) / 2, for index p
  output logic [31:0] lower_word,    // (a - b*w) / 2, for index q
  output logic        mismatch,      // one cycle ahead of the words
  output logic        saturated
);

  // Round half up, halve, saturate and regenerate the residue. The argument is
  // bits 31:14 of the sum, so bit 0 is the half that rounds up.
  function automatic logic [16:0] round_part(input logic [17:0] upper_bits);
    logic signed [16:0] halved;
    logic [13:0] value;
    logic [1:0] residue;
    logic clipped;
    halved = signed'(upper_bits[17:1]) + signed'({16'd0, upper_bits[0]});
    clipped = (halved > 17'sd8191) || (halved < -17'sd8192);
    if (halved > 17'sd8191)
      value = 14'h1fff;
    else if (halved < -17'sd8192)
      value = 14'h2000;
    else
      value = halved[13:0];

    // The residue is taken beside the increment rather than behind it, which
    // shortens the path and leaves a fault in the rounding to the next check.
    // Both saturation values, 8191 and -8192, have residue 1.
    if (clipped)
      residue = 2'd1;
    else
      residue = mod3_add(mod3(32'(signed'(upper_bits[17:1]))), {1'b0, upper_bits[0]});
    return {clipped, residue, value};
  endfunction

  // OPERANDS
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic signed [13:0] a_re;
  logic signed [13:0] a_im;
  logic signed [13:0] b_re;
  logic signed [13:0] b_im;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic [1:0] t_residue_re;
  logic [1:0] t_residue_im;

  assign word_a = swap ? bank1_word : bank0_word;
  assign word_b = swap ? bank0_word : bank1_word;
  assign a_re = word_a[13:0];
  assign a_im = word_a[27:14];
  assign b_re = word_b[13:0];
  assign b_im = word_b[27:14];
  assign w_re = twiddle[15:0];
  assign w_im = twiddle[31:16];

  // Shadow of b*w from the stored residues
  assign t_residue_re = mod3_add(mod3_mul(word_b[29:28], twiddle[33:32]),
                                 mod3_mul(mod3_mul(word_b[31:30], twiddle[35:34]), 2'd2));
  assign t_residue_im = mod3_add(mod3_mul(word_b[29:28], twiddle[35:34]),
                                 mod3_mul(word_b[31:30], twiddle[33:32]));

  // PRODUCTS
  logic signed [29:0] product_rr;
  logic signed [29:0] product_ii;
  logic signed [29:0] product_ri;
  logic signed [29:0] product_ir;
  logic signed [13:0] product_a_re;
  logic signed [13:0] product_a_im;
  logic [7:0] product_shadow;       // {v im, v re, u im, u re}
  logic product_inject;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_rr <= '0;
      product_ii <= '0;
      product_ri <= '0;
      product_ir <= '0;
      product_a_re <= '0;
      product_a_im <= '0;
      product_shadow <= '0;
      product_inject <= 1'b0;
    end else begin
      product_rr <= b_re * w_re;
      product_ii <= b_im * w_im;
      product_ri <= b_re * w_im;
      product_ir <= b_im * w_re;
      product_a_re <= a_re;
      product_a_im <= a_im;
      product_shadow <= {mod3_add(word_a[31:30], mod3_mul(t_residue_im, 2'd2)),
                         mod3_add(word_a[29:28], mod3_mul(t_residue_re, 2'd2)),
                         mod3_add(word_a[31:30], t_residue_im),
                         mod3_add(word_a[29:28], t_residue_re)};
      product_inject <= inject;
    end
  end

  // TWIDDLED OPERAND
  logic signed [30:0] twiddled_re;
  logic signed [30:0] twiddled_im;
  logic signed [13:0] twiddled_a_re;
  logic signed [13:0] twiddled_a_im;
  logic [7:0] twiddled_shadow;
  logic twiddled_inject;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddled_re <= '0;
      twiddled_im <= '0;
      twiddled_a_re <= '0;
      twiddled_a_im <= '0;
      twiddled_shadow <= '0;
      twiddled_inject <= 1'b0;
    end else begin
      twiddled_re <= product_rr - product_ii;
      twiddled_im <= product_ri + product_ir;
      twiddled_a_re <= product_a_re;
      twiddled_a_im <= product_a_im;
      twiddled_shadow <= product_shadow;
      twiddled_inject <= product_inject;
    end
  end

  // SUMS AND RESIDUE CHECK
  logic signed [31:0] scaled_a_re;
  logic signed [31:0] scaled_a_im;
  logic signed [31:0] exact_upper_re;
  logic signed [31:0] upper_re;
  logic signed [31:0] upper_im;
  logic signed [31:0] lower_re;
  logic signed [31:0] lower_im;
  logic [17:0] sum_upper_re;        // bits 31:14, enough for rounding
  logic [17:0] sum_upper_im;
  logic [17:0] sum_lower_re;
  logic [17:0] sum_lower_im;

  assign scaled_a_re = signed'({{4{twiddled_a_re[13]}}, twiddled_a_re, 14'd0});
  assign scaled_a_im = signed'({{4{twiddled_a_im[13]}}, twiddled_a_im, 14'd0});

  // An armed error flips bit 0 of the value only, so the shadow must disagree
  assign exact_upper_re = scaled_a_re + twiddled_re;
  assign upper_re = exact_upper_re ^ {31'd0, twiddled_inject};
  assign upper_im = scaled_a_im + twiddled_im;
  assign lower_re = scaled_a_re - twiddled_re;
  assign lower_im = scaled_a_im - twiddled_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_upper_re <= '0;
      sum_upper_im <= '0;
      sum_lower_re <= '0;
      sum_lower_im <= '0;
      mismatch <= 1'b0;
    end else begin
      sum_upper_re <= upper_re[31:14];
      sum_upper_im <= upper_im[31:14];
      sum_lower_re <= lower_re[31:14];
      sum_lower_im <= lower_im[31:14];
      mismatch <= (mod3(upper_re) != twiddled_shadow[1:0])
               || (mod3(upper_im) != twiddled_shadow[3:2])
               || (mod3(lower_re) != twiddled_shadow[5:4])
               || (mod3(lower_im) != twiddled_shadow[7:6]);
    end
  end

  // ROUNDING INTO THE WRITE REGISTER
  logic [16:0] rounded_upper_re;    // {clipped, residue, value}
  logic [16:0] rounded_upper_im;
  logic [16:0] rounded_lower_re;
  logic [16:0] rounded_lower_im;

  assign rounded_upper_re = round_part(sum_upper_re);
  assign rounded_upper_im = round_part(sum_upper_im);
  assign rounded_lower_re = round_part(sum_lower_re);
  assign rounded_lower_im = round_part(sum_lower_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_word <= '0;
      lower_word <= '0;
      saturated <= 1'b0;
    end else begin
      upper_word <= {rounded_upper_im[15:14], rounded_upper_re[15:14],
                     rounded_upper_im[13:0], rounded_upper_re[13:0]};
      lower_word <= {rounded_lower_im[15:14], rounded_lower_re[15:14],
                     rounded_lower_im[13:0], rounded_lower_re[13:0]};
      saturated <= rounded_upper_re[16] | rounded_upper_im[16] | rounded_lower_re[16] | rounded_lower_im[16];
    end
  end

endmodule
