// Level selection: circle of confusion from the distance to the focal plane, then
// level and 6-bit fraction as a piecewise-linear log2 of 1 + CoC. Only CoC below 7
// stays under the top level, so the product is split into a saturation compare and
// its low three bits. The last stage only aligns the result with the weighting unit.
module dof_level_select
  import dof_pkg::*;
(
  input  logic        clk,
  input  logic        in_valid,
  input  logic [11:0] in_depth,
  input  logic [11:0] cfg_focus,
  input  logic [11:0] cfg_gain,
  output logic        out_valid,
  output logic [2:0]  out_level,
  output logic [5:0]  out_frac
);

  // absolute distance
  logic [12:0] distance_signed;
  logic [11:0] distance;

  assign distance_signed = {1'b0, in_depth} - {1'b0, cfg_focus};
  assign distance = distance_signed[12] ? 12'(-distance_signed) : distance_signed[11:0];

  // stage 1: distance to focus
  logic        s1_valid;
  logic [11:0] s1_distance;
  logic [11:0] s1_gain;

  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
    s1_distance <= distance;
    s1_gain <= cfg_gain;
  end

  // stage 2: distance times gain, in two halves of the gain
  // Bits 5:0 of the low half reach neither the saturation compare nor bits 10:8
  // of the product, so the register holds bits 17:6 only.
  logic        s2_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] low_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] s2_product_low;
  logic [17:0] s2_product_high;

  assign low_product = s1_distance * s1_gain[5:0];

  always_ff @(posedge clk) begin
    s2_valid <= s1_valid;
    s2_product_low <= low_product[17:6];
    s2_product_high <= s1_distance * s1_gain[11:6];
  end

  // CoC and its log2
  logic [23:0] product;
  logic        saturated;
  logic [3:0]  small_value;
  logic [1:0]  exponent;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  shifted_value;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = {s2_product_high, 6'd0} + {6'd0, s2_product_low, 6'd0};
  assign saturated = product >= 24'd1792;
  assign small_value = {1'b0, product[10:8]} + 4'd1;
  assign exponent = small_value[2] ? 2'd2 : {1'b0, small_value[1]};
  assign shifted_value = 6'({small_value, 6'd0} >> exponent);

  // stage 3: level and fraction
  // The fraction is always a multiple of 16 and the level at most LEVELS - 1 = 3,
  // so we hold only level bits 1:0 and fraction bits 5:4.
  logic       s3_valid;
  logic [1:0] s3_level;
  logic [1:0] s3_frac;

  always_ff @(posedge clk) begin
    s3_valid <= s2_valid;
    if (saturated) begin
      s3_level <= 2'(LEVELS - 1);
      s3_frac <= 2'd0;
    end else begin
      s3_level <= exponent;
      s3_frac <= shifted_value[5:4];
    end
  end

  // stage 4: alignment with the weighting unit
  logic [1:0] aligned_level;
  logic [1:0] aligned_frac;

  always_ff @(posedge clk) begin
    out_valid <= s3_valid;
    aligned_level <= s3_level;
    aligned_frac <= s3_frac;
  end

  assign out_level = {1'b0, aligned_level};
  assign out_frac = {aligned_frac, 4'd0};

endmodule
