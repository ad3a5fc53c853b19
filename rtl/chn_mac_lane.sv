// Complex-by-real multiply-accumulate lane with its mod-3 residue shadow.
module chn_mac_lane
  import chn_pkg::*;
#(
  localparam int SUM_W = 28 + $clog2(TAPS / LANES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    enable,         // lane computes: clock on
  input  logic                    tap_valid,      // low reads the sample as zero
  input  logic                    branch_first,   // first product of a branch
  input  logic [27:0]             sample,         // branch-state word without its spare bits
  input  logic [15:0]             tap,
  input  logic [1:0]              tap_residue,
  output logic signed [SUM_W-1:0] sum_i,
  output logic signed [SUM_W-1:0] sum_q,
  output logic [1:0]              shadow_i,
  output logic [1:0]              shadow_q
);

  // CLOCK GATE
  logic lane_clk;

  chn_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // OPERANDS
  // Registered beside the multipliers, so the wires from the SRAM pin row
  // and from the coefficient register get a stage of their own.
  logic [11:0] value_i;
  logic [11:0] value_q;
  logic [1:0]  residue_i;
  logic [1:0]  residue_q;
  logic [15:0] coefficient;
  logic [1:0]  coefficient_residue;
  logic        operand_first;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_i <= '0;
      value_q <= '0;
      residue_i <= '0;
      residue_q <= '0;
      coefficient <= '0;
      coefficient_residue <= '0;
      operand_first <= 1'b0;
    end else begin
      value_i <= tap_valid ? sample[11:0] : 12'd0;
      value_q <= tap_valid ? sample[23:12] : 12'd0;
      residue_i <= tap_valid ? sample[25:24] : 2'd0;
      residue_q <= tap_valid ? sample[27:26] : 2'd0;
      coefficient <= tap;
      coefficient_residue <= tap_residue;
      operand_first <= branch_first;
    end
  end

  // HALF PRODUCTS
  // The sample is split as x = 64 * high + low with low unsigned, which
  // leaves a 6x16 multiply per half in this stage.
  logic signed [21:0] high_i;
  logic signed [21:0] high_q;
  logic signed [21:0] low_i;
  logic signed [21:0] low_q;
  logic [1:0]         half_residue_i;
  logic [1:0]         half_residue_q;
  logic               half_first;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_i <= '0;
      high_q <= '0;
      low_i <= '0;
      low_q <= '0;
      half_residue_i <= '0;
      half_residue_q <= '0;
      half_first <= 1'b0;
    end else begin
      high_i <= $signed(value_i[11:6]) * $signed(coefficient);
      high_q <= $signed(value_q[11:6]) * $signed(coefficient);
      low_i <= 22'($signed({1'b0, value_i[5:0]}) * $signed(coefficient));
      low_q <= 22'($signed({1'b0, value_q[5:0]}) * $signed(coefficient));
      half_residue_i <= mod3_mul(residue_i, coefficient_residue);
      half_residue_q <= mod3_mul(residue_q, coefficient_residue);
      half_first <= operand_first;
    end
  end

  // PRODUCTS
  logic signed [27:0] product_i;
  logic signed [27:0] product_q;
  logic [1:0]         product_residue_i;
  logic [1:0]         product_residue_q;
  logic               product_first;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
      product_residue_i <= '0;
      product_residue_q <= '0;
      product_first <= 1'b0;
    end else begin
      product_i <= {high_i, 6'd0} + {{6{low_i[21]}}, low_i};
      product_q <= {high_q, 6'd0} + {{6{low_q[21]}}, low_q};
      product_residue_i <= half_residue_i;
      product_residue_q <= half_residue_q;
      product_first <= half_first;
    end
  end

  // ACCUMULATE
  logic signed [SUM_W-1:0] base_i;
  logic signed [SUM_W-1:0] base_q;

  assign base_i = product_first ? '0 : sum_i;
  assign base_q = product_first ? '0 : sum_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      shadow_i <= '0;
      shadow_q <= '0;
    end else begin
      sum_i <= base_i + SUM_W'(product_i);
      sum_q <= base_q + SUM_W'(product_q);
      shadow_i <= mod3_add(product_first ? 2'd0 : shadow_i, product_residue_i);
      shadow_q <= mod3_add(product_first ? 2'd0 : shadow_q, product_residue_q);
    end
  end

endmodule
