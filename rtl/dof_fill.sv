// Push-pull fill for levels 2 and 1, one word of two pixels per operation.
// An operation takes the level's own pixels and a 2x2 neighbourhood of the next
// coarser filled level from the column windows below, up-samples it, and adds
// (1024 - alpha) times the result to the pixels, in four stages. Level-2 and
// level-1 operations are interleaved on fixed phases of the row, and a level-1
// row with an odd index takes its newer level-2 row straight from the result.
module dof_fill
  import dof_pkg::*;
(
  input  logic                    clk,
  input  logic                    op_level2,
  input  logic [1:0]              pair_select,
  input  logic                    rows_differ,
  input  logic                    capture_f3_first,
  input  logic                    capture_f3_second,
  input  logic                    capture_p2,
  input  logic                    capture_f2,
  input  logic                    capture_p1,
  input  logic                    shift_f2,
  input  logic [2*PIXEL_BITS-1:0] coarse2_data,
  input  logic [2*PIXEL_BITS-1:0] coarse1_data,
  output logic [2*PIXEL_BITS-1:0] result_word
);

  localparam int WORD_BITS = 2 * PIXEL_BITS;

  // column windows, two words of each row
  logic [WORD_BITS-1:0] f3_first_prev;
  logic [WORD_BITS-1:0] f3_first_cur;
  logic [WORD_BITS-1:0] f3_second_prev;
  logic [WORD_BITS-1:0] f3_second_cur;
  logic [WORD_BITS-1:0] f2_first_prev;
  logic [WORD_BITS-1:0] f2_first_cur;
  logic [WORD_BITS-1:0] f2_second_prev;
  logic [WORD_BITS-1:0] f2_second_cur;
  logic [WORD_BITS-1:0] f2_read;
  logic [WORD_BITS-1:0] p2_read;
  logic [WORD_BITS-1:0] p1_read;
  logic [WORD_BITS-1:0] result;

  always_ff @(posedge clk) begin
    if (capture_f3_first) begin
      f3_first_prev <= f3_first_cur;
      f3_first_cur <= coarse2_data;
    end
    if (capture_f3_second) begin
      f3_second_prev <= f3_second_cur;
      f3_second_cur <= coarse2_data;
    end
    if (capture_p2) begin
      p2_read <= coarse2_data;
    end
    if (capture_f2) begin
      f2_read <= coarse2_data;
    end
    if (capture_p1) begin
      p1_read <= coarse1_data;
    end
    if (shift_f2) begin
      f2_first_prev <= f2_first_cur;
      f2_first_cur <= f2_read;
      f2_second_prev <= f2_second_cur;
      f2_second_cur <= result;
    end
  end

  // operand select
  logic [4*PIXEL_BITS-1:0] first_row;
  logic [4*PIXEL_BITS-1:0] second_row;
  logic [PIXEL_BITS-1:0] first_left;
  logic [PIXEL_BITS-1:0] first_right;
  logic [PIXEL_BITS-1:0] second_left;
  logic [PIXEL_BITS-1:0] second_right;
  logic [WORD_BITS-1:0] own_word;

  always_comb begin
    if (op_level2) begin
      first_row = {f3_first_cur, f3_first_prev};
      second_row = rows_differ ? {f3_second_cur, f3_second_prev} : {f3_first_cur, f3_first_prev};
      own_word = p2_read;
    end else begin
      first_row = {f2_first_cur, f2_first_prev};
      second_row = rows_differ ? {f2_second_cur, f2_second_prev} : {f2_first_cur, f2_first_prev};
      own_word = p1_read;
    end
  end

  assign first_left = first_row[PIXEL_BITS*32'(pair_select) +: PIXEL_BITS];
  assign first_right = first_row[PIXEL_BITS*(32'(pair_select)+1) +: PIXEL_BITS];
  assign second_left = second_row[PIXEL_BITS*32'(pair_select) +: PIXEL_BITS];
  assign second_right = second_row[PIXEL_BITS*(32'(pair_select)+1) +: PIXEL_BITS];

  // stage 1: up-sampling
  // The up-sampled pair is held in the pixel format, because an average of
  // alpha values fits their 11 bits. The low bit of 1024 - alpha is the low
  // bit of alpha, so weight keeps bits 10:1 and takes bit 0 from own_1.
  logic [1:0][PIXEL_BITS-1:0] up;
  logic [1:0][10:1] weight;
  logic [WORD_BITS-1:0] own_1;

  always_ff @(posedge clk) begin
    logic [1:0][3:0][11:0] sample;
    for (int ch = 0; ch < 4; ch++) begin
      logic [12:0] pair_sum;
      logic [13:0] quad_sum;
      pair_sum = 13'(channel(first_left, ch)) + 13'(channel(second_left, ch));
      quad_sum = 14'(pair_sum) + 14'(channel(first_right, ch)) + 14'(channel(second_right, ch));
      sample[0][ch] = pair_sum[12:1];
      sample[1][ch] = 12'(quad_sum >> 2);
    end
    for (int px = 0; px < 2; px++) begin
      up[px] <= {sample[px][3][10:0], sample[px][2], sample[px][1], sample[px][0]};
      weight[px] <= 10'((11'd1024 - 11'(channel(own_word[PIXEL_BITS*px +: PIXEL_BITS], 3))) >> 1);
    end
    own_1 <= own_word;
  end

  // stages 2 and 3: (1024 - alpha) x up, split at bit 6 of up
  logic [1:0][3:0][16:0] product_low;
  logic [1:0][3:0][16:0] product_high;
  logic [1:0][3:0][12:0] scaled;
  logic [WORD_BITS-1:0] own_2;
  logic [WORD_BITS-1:0] own_3;

  always_ff @(posedge clk) begin
    for (int px = 0; px < 2; px++) begin
      logic [10:0] factor;
      factor = {weight[px], own_1[PIXEL_BITS*px + 36]};
      for (int ch = 0; ch < 4; ch++) begin
        logic [11:0] value;
        logic [22:0] product;
        value = channel(up[px], ch);
        product_low[px][ch] <= factor * value[5:0];
        product_high[px][ch] <= factor * value[11:6];
        product = 23'(product_low[px][ch]) + (23'(product_high[px][ch]) << 6);
        scaled[px][ch] <= 13'(product >> 10);
      end
    end
    own_2 <= own_1;
    own_3 <= own_2;
  end

  // stage 4: add to own pixels
  // A color can reach 4098 where truncation residues of both pyramid levels add up under nearly full
  // coverage, so the three colors saturate at 4095. Alpha stays at or below 1024.
  always_ff @(posedge clk) begin
    for (int px = 0; px < 2; px++) begin
      logic [3:0][11:0] filled;
      for (int ch = 0; ch < 3; ch++) begin
        logic [12:0] sum;
        sum = 13'(channel(own_3[PIXEL_BITS*px +: PIXEL_BITS], ch)) + 13'(scaled[px][ch][11:0]);
        filled[ch] = sum[12] ? 12'hfff : sum[11:0];
      end
      filled[3] = channel(own_3[PIXEL_BITS*px +: PIXEL_BITS], 3) + scaled[px][3][11:0];
      result[PIXEL_BITS*px +: PIXEL_BITS] <= {filled[3][10:0], filled[2], filled[1], filled[0]};
    end
    result_word <= result;
  end

  function automatic logic [11:0] channel(input logic [PIXEL_BITS-1:0] pixel, input int index);
    return (index == 3) ? {1'b0, pixel[46:36]} : pixel[12*index +: 12];
  endfunction

endmodule
