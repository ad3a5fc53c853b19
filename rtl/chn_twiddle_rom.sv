// Twiddle factors of the 64-point transform with their residues.
module chn_twiddle_rom (
  input  logic [4:0]  exponent,   // e of W^e, W = exp(-2*pi*j/64)
  output logic [35:0] twiddle     // {r(im), r(re), im[15:0], re[15:0]}
);

  // Parts are round-half-up of 16384*cos and -16384*sin, residues of the two's-complement values
  always_comb begin
    case (exponent)
      5'd0:  twiddle = {2'd0, 2'd1, 16'sd0, 16'sd16384};
      5'd1:  twiddle = {2'd2, 2'd0, -16'sd1606, 16'sd16305};
      5'd2:  twiddle = {2'd2, 2'd1, -16'sd3196, 16'sd16069};
      5'd3:  twiddle = {2'd2, 2'd1, -16'sd4756, 16'sd15679};
      5'd4:  twiddle = {2'd0, 2'd2, -16'sd6270, 16'sd15137};
      5'd5:  twiddle = {2'd2, 2'd1, -16'sd7723, 16'sd14449};
      5'd6:  twiddle = {2'd0, 2'd0, -16'sd9102, 16'sd13623};
      5'd7:  twiddle = {2'd1, 2'd2, -16'sd10394, 16'sd12665};
      5'd8:  twiddle = {2'd1, 2'd2, -16'sd11585, 16'sd11585};
      5'd9:  twiddle = {2'd1, 2'd2, -16'sd12665, 16'sd10394};
      5'd10: twiddle = {2'd0, 2'd0, -16'sd13623, 16'sd9102};
      5'd11: twiddle = {2'd2, 2'd1, -16'sd14449, 16'sd7723};
      5'd12: twiddle = {2'd1, 2'd0, -16'sd15137, 16'sd6270};
      5'd13: twiddle = {2'd2, 2'd1, -16'sd15679, 16'sd4756};
      5'd14: twiddle = {2'd2, 2'd1, -16'sd16069, 16'sd3196};
      5'd15: twiddle = {2'd0, 2'd1, -16'sd16305, 16'sd1606};
      5'd16: twiddle = {2'd2, 2'd0, -16'sd16384, 16'sd0};
      5'd17: twiddle = {2'd0, 2'd2, -16'sd16305, -16'sd1606};
      5'd18: twiddle = {2'd2, 2'd2, -16'sd16069, -16'sd3196};
      5'd19: twiddle = {2'd2, 2'd2, -16'sd15679, -16'sd4756};
      5'd20: twiddle = {2'd1, 2'd0, -16'sd15137, -16'sd6270};
      5'd21: twiddle = {2'd2, 2'd2, -16'sd14449, -16'sd7723};
      5'd22: twiddle = {2'd0, 2'd0, -16'sd13623, -16'sd9102};
      5'd23: twiddle = {2'd1, 2'd1, -16'sd12665, -16'sd10394};
      5'd24: twiddle = {2'd1, 2'd1, -16'sd11585, -16'sd11585};
      5'd25: twiddle = {2'd1, 2'd1, -16'sd10394, -16'sd12665};
      5'd26: twiddle = {2'd0, 2'd0, -16'sd9102, -16'sd13623};
      5'd27: twiddle = {2'd2, 2'd2, -16'sd7723, -16'sd14449};
      5'd28: twiddle = {2'd0, 2'd1, -16'sd6270, -16'sd15137};
      5'd29: twiddle = {2'd2, 2'd2, -16'sd4756, -16'sd15679};
      5'd30: twiddle = {2'd2, 2'd2, -16'sd3196, -16'sd16069};
      5'd31: twiddle = {2'd2, 2'd0, -16'sd1606, -16'sd16305};
    endcase
  end

endmodule
