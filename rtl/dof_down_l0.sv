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

  logic [PIXEL_BITS-1:0] pixel_1;
  logic [PIXEL_BITS-1:0] pixel_2;
  logic [PIXEL_BITS-1:0] left_pixel;
  logic [63:0] sum_now;
  logic [63:0] sum_even;
  logic [63:0] sum_odd;

  // horizontal filter
  assign left_pixel = (in_col == 8'd1) ? '0 : pixel_2;

  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      sum_now[16*ch +: 16] = 16'(channel(left_pixel, ch)) + 16'(2 * channel(pixel_1, ch)) + 16'(channel(in_pixel, ch));
    end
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
  logic [127:0] horizontal_word;
  logic [127:0] next_write;
  logic [2*PIXEL_BITS-1:0] next_p1;
  logic [7:0][11:0] finished;

  assign horizontal_word = {sum_odd, sum_even};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [15:0] stored;
      logic [15:0] fresh;
      stored = stored_sum[16*lane +: 16];
      fresh = horizontal_word[16*lane +: 16];
      case (vertical_mode)
        MODE_FIRST: next_write[16*lane +: 16] = fresh << 1;
        MODE_ADD: next_write[16*lane +: 16] = stored + (fresh << 1);
        default: next_write[16*lane +: 16] = fresh;
      endcase
      finished[lane] = 12'((stored + fresh) >> 4);
    end
    next_p1 = {pack(finished[7:4]), pack(finished[3:0])};
  end

  always_ff @(posedge clk) begin
    if (vertical_op) begin
      write_word <= next_write;
      if (vertical_mode == MODE_FINISH) begin
        p1_word <= next_p1;
      end
    end
  end

  function automatic logic [PIXEL_BITS-1:0] pack(input logic [3:0][11:0] value);
    return {value[3][10:0], value[2], value[1], value[0]};
  endfunction

  function automatic logic [11:0] channel(input logic [PIXEL_BITS-1:0] pixel, input int index);
    return (index == 3) ? {1'b0, pixel[46:36]} : pixel[12*index +: 12];
  endfunction

endmodule
