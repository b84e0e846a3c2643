// Input weighting: premultiplied color and alpha from coverage and inverse depth.
// The weight curve is read at the depth's segment and interpolated by its low byte,
// then scaled so that 255 becomes 256, and multiplied into coverage and color.
// Each of the four stages holds one multiply. The valid bit of these stages is the
// level selector's, which has the same four stages.
module dof_weight
  import dof_pkg::*;
(
  input  logic                  clk,
  input  logic [29:0]           in_color,
  input  logic [9:0]            in_coverage,
  input  logic [11:0]           in_depth,
  input  logic [127:0]          cfg_weight,
  output logic [PIXEL_BITS-1:0] out_pixel
);

  // segment ends
  logic [3:0] segment;
  logic [7:0] low_entry;
  logic [7:0] high_entry;

  assign segment = in_depth[11:8];
  assign low_entry = cfg_weight[8*segment +: 8];

  // Above entry 15 the curve is flat, so both ends are entry 15.
  always_comb begin
    if (segment == 4'd15) begin
      high_entry = low_entry;
    end else begin
      high_entry = cfg_weight[8*(segment+4'd1) +: 8];
    end
  end

  // stage 1: segment slope and coverage scale
  logic [7:0]        s1_low_entry;
  logic signed [8:0] s1_slope;
  logic [7:0]        s1_position;
  logic [10:0]       s1_coverage;
  logic [29:0]       s1_color;

  always_ff @(posedge clk) begin
    s1_low_entry <= low_entry;
    s1_slope <= $signed({1'b0, high_entry}) - $signed({1'b0, low_entry});
    s1_position <= in_depth[7:0];
    s1_coverage <= {1'b0, in_coverage} + {10'd0, in_coverage[9]};
    s1_color <= in_color;
  end

  // stage 2: interpolated weight
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] slope_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]         weight;

  // The weight stays within 0..255, so the sum is taken modulo 256.
  assign slope_product = s1_slope * $signed({1'b0, s1_position});
  assign weight = s1_low_entry + slope_product[15:8];

  logic [8:0]  s2_weight;
  logic [10:0] s2_coverage;
  logic [29:0] s2_color;

  always_ff @(posedge clk) begin
    s2_weight <= {1'b0, weight} + {8'd0, weight[7]};
    s2_coverage <= s1_coverage;
    s2_color <= s1_color;
  end

  // stage 3: alpha
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] alpha_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign alpha_product = s2_coverage * s2_weight;

  logic [10:0] s3_alpha;
  logic [29:0] s3_color;

  always_ff @(posedge clk) begin
    s3_alpha <= alpha_product[18:8];
    s3_color <= s2_color;
  end

  // stage 4: premultiplied color
  logic [20:0] color_product [3];

  for (genvar ch = 0; ch < 3; ch++) begin : g_premultiply
    assign color_product[ch] = s3_color[10*ch +: 10] * s3_alpha;

    always_ff @(posedge clk) begin
      out_pixel[12*ch +: 12] <= color_product[ch][19:8];
    end
  end

  always_ff @(posedge clk) begin
    out_pixel[46:36] <= s3_alpha;
  end

endmodule
