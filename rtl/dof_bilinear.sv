// Bilinear sample of one pyramid level at the fixed phase of a full-resolution pixel.
// The horizontal pass weights each tap pair by (2^LEVEL - p, p), the vertical pass
// by (2^LEVEL - q, q), and the sum is truncated by 2 x LEVEL bits. Each pass takes one stage.
// The vertical weights come registered from the compositor, which shares them between levels.
// We form the horizontal pass as 2^LEVEL x left + p x (right - left), so the phase drives
// the multiplier directly and the tap difference is formed while the phase fans out.
module dof_bilinear
  import dof_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic                    clk,
  input  logic [LEVEL-1:0]        in_phase_x,
  input  logic [LEVEL-1:0]        in_lower_weight,
  input  logic [LEVEL:0]          in_upper_weight,
  input  logic [4*PIXEL_BITS-1:0] in_taps,
  output logic [PIXEL_BITS-1:0]   out_sample
);

  localparam int ROW_BITS = 12 + LEVEL;
  localparam int SUM_BITS = 12 + 2 * LEVEL;

  for (genvar ch = 0; ch < 4; ch++) begin : g_channel
    localparam int WIDTH = (ch == 3) ? 11 : 12;

    logic [WIDTH-1:0] tap00;
    logic [WIDTH-1:0] tap10;
    logic [WIDTH-1:0] tap01;
    logic [WIDTH-1:0] tap11;

    assign tap00 = in_taps[12*ch +: WIDTH];
    assign tap10 = in_taps[PIXEL_BITS + 12*ch +: WIDTH];
    assign tap01 = in_taps[2*PIXEL_BITS + 12*ch +: WIDTH];
    assign tap11 = in_taps[3*PIXEL_BITS + 12*ch +: WIDTH];

    // stage 1: horizontal
    logic signed [WIDTH:0]    upper_step;
    logic signed [WIDTH:0]    lower_step;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [ROW_BITS:0] upper_sum;
    logic signed [ROW_BITS:0] lower_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [ROW_BITS-1:0]      s1_upper_row;
    logic [ROW_BITS-1:0]      s1_lower_row;

    assign upper_step = $signed({1'b0, tap10}) - $signed({1'b0, tap00});
    assign lower_step = $signed({1'b0, tap11}) - $signed({1'b0, tap01});
    assign upper_sum = $signed({1'b0, tap00, LEVEL'(0)}) + upper_step * $signed({1'b0, in_phase_x});
    assign lower_sum = $signed({1'b0, tap01, LEVEL'(0)}) + lower_step * $signed({1'b0, in_phase_x});

    always_ff @(posedge clk) begin
      s1_upper_row <= upper_sum[ROW_BITS-1:0];
      s1_lower_row <= lower_sum[ROW_BITS-1:0];
    end

    // stage 2: vertical
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SUM_BITS-1:0] column_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign column_sum = SUM_BITS'(s1_upper_row) * SUM_BITS'(in_upper_weight) + SUM_BITS'(s1_lower_row) * SUM_BITS'(in_lower_weight);

    always_ff @(posedge clk) begin
      out_sample[12*ch +: WIDTH] <= column_sum[2*LEVEL +: WIDTH];
    end
  end

endmodule
