// Compositing of one core pixel per cycle. We sample levels 1 to 3 bilinearly, fill
// the pixel's own level 0 from S_1, blend the two selected levels by the fraction and
// divide color by the blended alpha with a seeded Newton-Raphson reciprocal. The last
// stage denormalizes, rounds half up and clamps without a register, because the output
// register of the stream interface closes it.
module dof_composite
  import dof_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,
  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic [PIXEL_BITS-1:0]   in_pixel,
  input  logic [2:0]              in_level,
  input  logic [5:0]              in_frac,
  input  logic [2:0]              in_phase_x,
  input  logic [2:0]              in_phase_y,
  input  logic [4*PIXEL_BITS-1:0] in_taps1,
  input  logic [4*PIXEL_BITS-1:0] in_taps2,
  input  logic [4*PIXEL_BITS-1:0] in_taps3,
  output logic                    out_valid,
  output logic                    out_first,
  output logic                    out_last,
  output logic [29:0]             out_data
);

  // control pipeline
  logic [COMPOSITE_STAGES:1] valid_pipe;
  logic [COMPOSITE_STAGES:1] first_pipe;
  logic [COMPOSITE_STAGES:1] last_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[COMPOSITE_STAGES-1:1], in_valid};
      first_pipe <= {first_pipe[COMPOSITE_STAGES-1:1], in_first};
      last_pipe <= {last_pipe[COMPOSITE_STAGES-1:1], in_last};
    end
  end

  assign out_valid = valid_pipe[COMPOSITE_STAGES];
  assign out_first = first_pipe[COMPOSITE_STAGES];
  assign out_last = last_pipe[COMPOSITE_STAGES];

  // stage 1: vertical phase weights
  // Level k weighs its rows by (2^k - q, q), with q the low k bits of the row
  // phase. The low k bits of 2^k - q are those of -q, and bit 0 of -q is q's
  // own bit 0, so one set of registers serves all three samplers.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] phase_negated;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] s1_phase_y;
  logic [2:1] s1_phase_negated;
  logic [3:1] s1_phase_zero;

  assign phase_negated = 3'd0 - in_phase_y;

  always_ff @(posedge clk) begin
    s1_phase_y <= in_phase_y;
    s1_phase_negated <= phase_negated[2:1];
    s1_phase_zero[1] <= in_phase_y[0] == 1'b0;
    s1_phase_zero[2] <= in_phase_y[1:0] == 2'd0;
    s1_phase_zero[3] <= in_phase_y == 3'd0;
  end

  // stages 1 and 2: bilinear samples
  logic [PIXEL_BITS-1:0] s2_sample1;
  logic [PIXEL_BITS-1:0] s2_sample2;
  logic [PIXEL_BITS-1:0] s2_sample3;

  dof_bilinear #(
    .LEVEL(1)
  ) u_sample1 (
    .clk            (clk),
    .in_phase_x     (in_phase_x[0]),
    .in_lower_weight(s1_phase_y[0]),
    .in_upper_weight({s1_phase_zero[1], s1_phase_y[0]}),
    .in_taps        (in_taps1),
    .out_sample     (s2_sample1)
  );

  dof_bilinear #(
    .LEVEL(2)
  ) u_sample2 (
    .clk            (clk),
    .in_phase_x     (in_phase_x[1:0]),
    .in_lower_weight(s1_phase_y[1:0]),
    .in_upper_weight({s1_phase_zero[2], s1_phase_negated[1], s1_phase_y[0]}),
    .in_taps        (in_taps2),
    .out_sample     (s2_sample2)
  );

  dof_bilinear #(
    .LEVEL(3)
  ) u_sample3 (
    .clk            (clk),
    .in_phase_x     (in_phase_x),
    .in_lower_weight(s1_phase_y),
    .in_upper_weight({s1_phase_zero[3], s1_phase_negated, s1_phase_y[0]}),
    .in_taps        (in_taps3),
    .out_sample     (s2_sample3)
  );

  logic [PIXEL_BITS-1:0] s1_pixel;
  logic [1:0]            s1_level;
  logic [1:0]            s1_frac;
  logic [PIXEL_BITS-1:0] s2_pixel;
  logic [10:1]           s2_uncovered_high;
  logic [10:0]           s2_uncovered;
  logic [1:0]            s2_level;
  logic [1:0]            s2_frac;

  // The window's level is at most 3 and its fraction a multiple of 16, so we
  // carry level bits 1:0 and fraction bits 5:4 only. Bit 0 of 1024 - alpha is
  // alpha's own bit 0, which the pixel register already holds.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]           uncovered;
  /* verilator lint_on UNUSEDSIGNAL */

  assign uncovered = 11'd1024 - s1_pixel[46:36];
  assign s2_uncovered = {s2_uncovered_high, s2_pixel[36]};

  always_ff @(posedge clk) begin
    s1_pixel <= in_pixel;
    s1_level <= in_level[1:0];
    s1_frac <= in_frac[5:4];
    s2_pixel <= s1_pixel;
    s2_uncovered_high <= uncovered[10:1];
    s2_level <= s1_level;
    s2_frac <= s1_frac;
  end

  // stage 3: uncovered part of level 0 times S_1, in two halves
  logic [17:0]           s3_fill_low [4];
  logic [16:0]           s3_fill_high [4];
  logic [PIXEL_BITS-1:0] s3_pixel;
  logic [PIXEL_BITS-1:0] s3_sample1;
  logic [PIXEL_BITS-1:0] s3_sample2;
  logic [PIXEL_BITS-1:0] s3_sample3;
  logic [1:0]            s3_level;
  logic [1:0]            s3_frac;

  // Alpha is 11 bits wide against 12 for color, so its products are a bit
  // narrower and their top bits are zero.
  for (genvar ch = 0; ch < 4; ch++) begin : g_fill_product
    localparam int WIDTH = (ch == 3) ? 11 : 12;

    logic [WIDTH+5:0] s3_fill_low_held;
    logic [WIDTH+4:0] s3_fill_high_held;

    always_ff @(posedge clk) begin
      s3_fill_low_held <= (WIDTH+6)'(s2_sample1[12*ch +: WIDTH]) * (WIDTH+6)'(s2_uncovered[5:0]);
      s3_fill_high_held <= (WIDTH+5)'(s2_sample1[12*ch +: WIDTH]) * (WIDTH+5)'(s2_uncovered[10:6]);
    end

    assign s3_fill_low[ch] = 18'(s3_fill_low_held);
    assign s3_fill_high[ch] = 17'(s3_fill_high_held);
  end

  always_ff @(posedge clk) begin
    s3_pixel <= s2_pixel;
    s3_sample1 <= s2_sample1;
    s3_sample2 <= s2_sample2;
    s3_sample3 <= s2_sample3;
    s3_level <= s2_level;
    s3_frac <= s2_frac;
  end

  // stage 4: F_0
  logic [12:0]           s4_fill [4];
  logic [PIXEL_BITS-1:0] s4_sample1;
  logic [PIXEL_BITS-1:0] s4_sample2;
  logic [PIXEL_BITS-1:0] s4_sample3;
  logic [3:0]            s4_select;
  logic [1:0]            s4_frac;

  for (genvar ch = 0; ch < 4; ch++) begin : g_fill
    localparam int WIDTH = (ch == 3) ? 11 : 12;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [22:0] fill_product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign fill_product = {s3_fill_high[ch], 6'd0} + 23'(s3_fill_low[ch]);

    always_ff @(posedge clk) begin
      s4_fill[ch] <= 13'(s3_pixel[12*ch +: WIDTH]) + fill_product[22:10];
    end
  end

  always_ff @(posedge clk) begin
    s4_sample1 <= s3_sample1;
    s4_sample2 <= s3_sample2;
    s4_sample3 <= s3_sample3;
    s4_select[0] <= s3_level == 2'd0;
    s4_select[1] <= s3_level == 2'd1;
    s4_select[2] <= s3_level == 2'd2;
    s4_select[3] <= s3_level == 2'd3;
    s4_frac <= s3_frac;
  end

  // stage 5: level mux and difference
  logic [12:0]        s5_base [4];
  logic signed [13:0] s5_difference [4];
  logic [1:0]         s5_frac;

  for (genvar ch = 0; ch < 4; ch++) begin : g_select
    localparam int WIDTH = (ch == 3) ? 11 : 12;

    logic [12:0] lower;
    logic [12:0] upper;

    // The top level has no coarser neighbour, so it is fed to both inputs.
    always_comb begin
      lower = '0;
      upper = '0;
      if (s4_select[0]) begin
        lower = lower | s4_fill[ch];
        upper = upper | 13'(s4_sample1[12*ch +: WIDTH]);
      end
      if (s4_select[1]) begin
        lower = lower | 13'(s4_sample1[12*ch +: WIDTH]);
        upper = upper | 13'(s4_sample2[12*ch +: WIDTH]);
      end
      if (s4_select[2]) begin
        lower = lower | 13'(s4_sample2[12*ch +: WIDTH]);
        upper = upper | 13'(s4_sample3[12*ch +: WIDTH]);
      end
      if (s4_select[3]) begin
        lower = lower | 13'(s4_sample3[12*ch +: WIDTH]);
        upper = upper | 13'(s4_sample3[12*ch +: WIDTH]);
      end
    end

    always_ff @(posedge clk) begin
      s5_base[ch] <= lower;
      s5_difference[ch] <= $signed({1'b0, upper}) - $signed({1'b0, lower});
    end
  end

  always_ff @(posedge clk) begin
    s5_frac <= s4_frac;
  end

  // stage 6: blend
  logic [12:0] s6_blend [4];

  for (genvar ch = 0; ch < 4; ch++) begin : g_blend
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [20:0] blend_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    // The base enters the product sum scaled by 64, so the floor of the step is kept.
    assign blend_sum = $signed({2'b00, s5_base[ch], 6'd0}) + $signed({1'b0, s5_frac, 4'd0}) * s5_difference[ch];

    always_ff @(posedge clk) begin
      s6_blend[ch] <= blend_sum[18:6];
    end
  end

  // stage 7: leading-one normalization of alpha and seed lookup
  // Seed i is 2^20 / (1040 + 32 i), the reciprocal at the middle of its interval, rounded.
  // Every seed lies between 512 and 1023, so its top bit is not stored.
  localparam logic [9:0] SEED [32] = '{
    10'd1008, 10'd978, 10'd950, 10'd923, 10'd898, 10'd874, 10'd851, 10'd830,
    10'd809,  10'd790, 10'd771, 10'd753, 10'd736, 10'd720, 10'd705, 10'd690,
    10'd676,  10'd662, 10'd649, 10'd636, 10'd624, 10'd612, 10'd601, 10'd590,
    10'd580,  10'd570, 10'd560, 10'd551, 10'd542, 10'd533, 10'd524, 10'd516
  };

  logic [10:0] alpha;
  logic [3:0]  exponent;
  logic [10:0] normalized;

  assign alpha = s6_blend[3][10:0];

  always_comb begin
    exponent = 4'd0;
    for (int i = 1; i < 11; i++) begin
      if (alpha[i]) begin
        exponent = 4'(i);
      end
    end
  end

  assign normalized = alpha << (4'd10 - exponent);

  logic [10:0] s7_normalized;
  logic [8:0]  s7_seed;
  logic [3:0]  s7_exponent;
  logic        s7_empty;
  logic [12:0] s7_color [3];

  always_ff @(posedge clk) begin
    s7_normalized <= normalized;
    s7_seed <= SEED[normalized[9:5]][8:0];
    s7_exponent <= exponent;
    s7_empty <= alpha == 11'd0;
    s7_color <= s6_blend[0:2];
  end

  // stage 8: alpha times seed, in two halves
  logic [15:0] s8_estimate_low;
  logic [15:0] s8_estimate_high;
  logic [8:0]  s8_seed;
  logic [3:0]  s8_exponent;
  logic        s8_empty;
  logic [12:0] s8_color [3];

  always_ff @(posedge clk) begin
    s8_estimate_low <= 16'(s7_normalized) * 16'(s7_seed[4:0]);
    s8_estimate_high <= 16'(s7_normalized) * 16'({1'b1, s7_seed[8:5]});
    s8_seed <= s7_seed;
    s8_exponent <= s7_exponent;
    s8_empty <= s7_empty;
    s8_color <= s7_color;
  end

  // stage 9: Newton-Raphson correction 2 - m x r0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] estimate;
  logic [11:0] correction;
  /* verilator lint_on UNUSEDSIGNAL */

  assign estimate = {s8_estimate_high, 5'd0} + 21'(s8_estimate_low);
  assign correction = 12'd2048 - {1'b0, estimate[20:10]};

  logic [10:0] s9_correction;
  logic [8:0]  s9_seed;
  logic [3:0]  s9_exponent;
  logic        s9_empty;
  logic [12:0] s9_color [3];

  always_ff @(posedge clk) begin
    s9_correction <= correction[10:0];
    s9_seed <= s8_seed;
    s9_exponent <= s8_exponent;
    s9_empty <= s8_empty;
    s9_color <= s8_color;
  end

  // stage 10: refined reciprocal, Q1.14
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] reciprocal_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign reciprocal_product = 21'({1'b1, s9_seed}) * 21'(s9_correction);

  logic [13:0] s10_reciprocal;
  logic [3:0]  s10_exponent;
  logic        s10_empty;
  logic [12:0] s10_color [3];

  always_ff @(posedge clk) begin
    s10_reciprocal <= reciprocal_product[19:6];
    s10_exponent <= s9_exponent;
    s10_empty <= s9_empty;
    s10_color <= s9_color;
  end

  // stages 11 and 12: color times reciprocal, in two halves, with the rounding half
  logic [19:0] s11_color_low [3];
  logic [19:0] s11_color_high [3];
  logic [3:0]  s11_exponent;
  logic        s11_empty;
  logic [26:0] s12_color [3];
  logic [3:0]  s12_exponent;
  logic        s12_empty;

  // The reciprocal is Q1.14 of the normalized coverage, so the output shift is exponent + 6
  logic [26:0] rounding_half;

  assign rounding_half = 27'd1 << (s11_exponent + 4'd5);

  for (genvar ch = 0; ch < 3; ch++) begin : g_normalize
    always_ff @(posedge clk) begin
      s11_color_low[ch] <= 20'(s10_color[ch]) * 20'(s10_reciprocal[6:0]);
      s11_color_high[ch] <= 20'(s10_color[ch]) * 20'(s10_reciprocal[13:7]);
      s12_color[ch] <= {s11_color_high[ch], 7'd0} + 27'(s11_color_low[ch]) + rounding_half;
    end
  end

  always_ff @(posedge clk) begin
    s11_exponent <= s10_exponent;
    s11_empty <= s10_empty;
    s12_exponent <= s11_exponent;
    s12_empty <= s11_empty;
  end

  // denormalize and clamp
  logic [4:0] shift;

  assign shift = 5'(s12_exponent) + 5'd6;

  for (genvar ch = 0; ch < 3; ch++) begin : g_round
    logic [26:0] rounded;

    assign rounded = s12_color[ch] >> shift;

    always_comb begin
      if (s12_empty) begin
        out_data[10*ch +: 10] = 10'd0;
      end else if (rounded > 27'd1023) begin
        out_data[10*ch +: 10] = 10'd1023;
      end else begin
        out_data[10*ch +: 10] = rounded[9:0];
      end
    end
  end

endmodule
