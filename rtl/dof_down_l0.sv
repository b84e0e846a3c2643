// Level 1 from level 0: horizontal [1 2 1] with decimation and the vertical
// [1 2 1] through partial sums that live in the filter-row memory.
// Each odd input column completes one horizontal sum, and every fourth column a
// word of two. At the vertical step an even row adds twice its sum to the stored
// one (the first row of a stripe stores it alone), and an odd row finishes the P1
// pixels and stores its own sum for the next row.
module dof_down_l0
  import dof_pkg::*;
(
  input  logic                    clk,
  input  logic [7:0]              in_col,
  input  logic [PIXEL_BITS-1:0]   in_pixel,
  input  logic                    vertical_op,
  input  logic [1:0]              vertical_mode,
  input  logic [127:0]            stored_sum,
  output logic [127:0]            write_word,
  output logic [2*PIXEL_BITS-1:0] p1_word
);

  localparam logic [1:0] MODE_FIRST = 2'd0;
  localparam logic [1:0] MODE_ADD = 2'd1;
  localparam logic [1:0] MODE_FINISH = 2'd2;

  // A horizontal sum is at most 4 x 4095 for a color and 4 x 2047 for alpha,
  // so the sums of one pixel take 14 + 14 + 14 + 13 bits.
  localparam int SUM_BITS = 55;

  logic [PIXEL_BITS-1:0] pixel_1;
  logic [PIXEL_BITS-1:0] pixel_2;
  logic [PIXEL_BITS-1:0] left_pixel;
  logic [SUM_BITS-1:0] sum_now;
  logic [SUM_BITS-1:0] sum_even;
  logic [SUM_BITS-1:0] sum_odd;

  // horizontal filter
  assign left_pixel = (in_col == 8'd1) ? '0 : pixel_2;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      sum_now[14*ch +: 14] = 14'(channel(left_pixel, ch)) + 14'(2 * channel(pixel_1, ch)) + 14'(channel(in_pixel, ch));
    end
    sum_now[54:42] = 13'(channel(left_pixel, 3)) + 13'(2 * channel(pixel_1, 3)) + 13'(channel(in_pixel, 3));
  end

  always_ff @(posedge clk) begin
    pixel_1 <= in_pixel;
    pixel_2 <= pixel_1;
    if (in_col[1:0] == 2'd1) begin
      sum_even <= sum_now;
    end
    if (in_col[1:0] == 2'd3) begin
      sum_odd <= sum_now;
    end
  end

  // vertical filter
  // An alpha partial sum is at most 3 x 8188, so the top bit of each alpha
  // lane is written as zero and not registered.
  logic [2*SUM_BITS-1:0] horizontal_word;
  logic [1:0][62:0] next_write;
  logic [1:0][62:0] write_sums;
  logic [2*PIXEL_BITS-1:0] next_p1;
  logic [7:0][11:0] finished;

  assign horizontal_word = {sum_odd, sum_even};
  assign write_word = {1'b0, write_sums[1], 1'b0, write_sums[0]};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [15:0] stored;
      logic [15:0] fresh;
      logic [15:0] partial;
      stored = stored_sum[16*lane +: 16];
      fresh = sum_lane(horizontal_word, lane);
      case (vertical_mode)
        MODE_FIRST: partial = fresh << 1;
        MODE_ADD: partial = stored + (fresh << 1);
        default: partial = fresh;
      endcase
      if (lane % 4 == 3) begin
        next_write[lane/4][62:48] = partial[14:0];
      end else begin
        next_write[lane/4][16*(lane%4) +: 16] = partial;
      end
      finished[lane] = 12'((stored + fresh) >> 4);
    end
    next_p1 = {pack(finished[7:4]), pack(finished[3:0])};
  end

  always_ff @(posedge clk) begin
    if (vertical_op) begin
      write_sums <= next_write;
      if (vertical_mode == MODE_FINISH) begin
        p1_word <= next_p1;
      end
    end
  end

  function automatic logic [PIXEL_BITS-1:0] pack(input logic [3:0][11:0] value);
    return {value[3][10:0], value[2], value[1], value[0]};
  endfunction

  function automatic logic [15:0] sum_lane(input logic [2*SUM_BITS-1:0] word, input int lane);
    logic [SUM_BITS-1:0] sums;
    sums = word[SUM_BITS*(lane/4) +: SUM_BITS];
    return (lane % 4 == 3) ? 16'(sums[54:42]) : 16'(sums[14*(lane%4) +: 14]);
  endfunction

  function automatic logic [11:0] channel(input logic [PIXEL_BITS-1:0] pixel, input int index);
    return (index == 3) ? {1'b0, pixel[46:36]} : pixel[12*index +: 12];
  endfunction

endmodule
