// Levels 2 and 3 from levels 1 and 2 on one datapath, shared in time.
// A level-2 horizontal step comes every fourth cycle of an odd input row and a
// level-3 step every eighth cycle of a row that is 3 mod 4, on other phases, so
// one adder row serves both. The vertical steps use the filter-row memory as in
// level 1 and also fall on separate phases. Each level keeps its own sums.
module dof_down_coarse
  import dof_pkg::*;
(
  input  logic                    clk,
  input  logic                    horizontal_op_l2,
  input  logic                    horizontal_op_l3,
  input  logic                    horizontal_first,
  input  logic                    horizontal_odd,
  input  logic [2*PIXEL_BITS-1:0] p1_word,
  input  logic                    vertical_op_l2,
  input  logic                    vertical_op_l3,
  input  logic [1:0]              vertical_mode,
  input  logic [127:0]            stored_sum,
  output logic [127:0]            write_word,
  output logic [2*PIXEL_BITS-1:0] p2_word,
  output logic [2*PIXEL_BITS-1:0] p3_word
);

  localparam logic [1:0] MODE_FIRST = 2'd0;
  localparam logic [1:0] MODE_ADD = 2'd1;
  localparam logic [1:0] MODE_FINISH = 2'd2;

  // A horizontal sum is at most 4 x 4095 for a color and 4 x 2047 for alpha,
  // so the sums of one pixel take 14 + 14 + 14 + 13 bits.
  localparam int SUM_BITS = 55;

  // horizontal filter
  logic [2*PIXEL_BITS-1:0] source_word;
  logic [PIXEL_BITS-1:0] left_l2;
  logic [PIXEL_BITS-1:0] left_l3;
  logic [PIXEL_BITS-1:0] left_pixel;
  logic [SUM_BITS-1:0] sum_now;
  logic [SUM_BITS-1:0] sum_even_l2;
  logic [SUM_BITS-1:0] sum_odd_l2;
  logic [SUM_BITS-1:0] sum_even_l3;
  logic [SUM_BITS-1:0] sum_odd_l3;

  assign source_word = horizontal_op_l3 ? p2_word : p1_word;

  always_comb begin
    if (horizontal_first) begin
      left_pixel = '0;
    end else if (horizontal_op_l3) begin
      left_pixel = left_l3;
    end else begin
      left_pixel = left_l2;
    end
  end

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      sum_now[14*ch +: 14] = 14'(channel(left_pixel, ch))
                           + 14'(2 * channel(source_word[PIXEL_BITS-1:0], ch))
                           + 14'(channel(source_word[2*PIXEL_BITS-1:PIXEL_BITS], ch));
    end
    sum_now[54:42] = 13'(channel(left_pixel, 3))
                   + 13'(2 * channel(source_word[PIXEL_BITS-1:0], 3))
                   + 13'(channel(source_word[2*PIXEL_BITS-1:PIXEL_BITS], 3));
  end

  always_ff @(posedge clk) begin
    if (horizontal_op_l2) begin
      left_l2 <= p1_word[2*PIXEL_BITS-1:PIXEL_BITS];
      if (horizontal_odd) begin
        sum_odd_l2 <= sum_now;
      end else begin
        sum_even_l2 <= sum_now;
      end
    end
    if (horizontal_op_l3) begin
      left_l3 <= p2_word[2*PIXEL_BITS-1:PIXEL_BITS];
      if (horizontal_odd) begin
        sum_odd_l3 <= sum_now;
      end else begin
        sum_even_l3 <= sum_now;
      end
    end
  end

  // vertical filter
  // An alpha partial sum is at most 3 x 8188, so the top bit of each alpha
  // lane is written as zero and not registered.
  logic [2*SUM_BITS-1:0] horizontal_word;
  logic [1:0][62:0] next_write;
  logic [1:0][62:0] write_sums;
  logic [7:0][11:0] finished;

  assign horizontal_word = vertical_op_l3 ? {sum_odd_l3, sum_even_l3} : {sum_odd_l2, sum_even_l2};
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
  end

  always_ff @(posedge clk) begin
    if (vertical_op_l2 || vertical_op_l3) begin
      write_sums <= next_write;
    end
    if (vertical_op_l2 && vertical_mode == MODE_FINISH) begin
      p2_word <= {pack(finished[7:4]), pack(finished[3:0])};
    end
    if (vertical_op_l3 && vertical_mode == MODE_FINISH) begin
      p3_word <= {pack(finished[7:4]), pack(finished[3:0])};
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
