// Column windows of one coarse level for the compositor, and the tap registers.
// Each of the two rows that a pixel samples keeps its last two words. A word of
// the first row is held one cycle so that both rows shift together, and the
// pixel's column position in the window follows from its stripe column alone.
module dof_tap_window
  import dof_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic                    clk,
  input  logic                    capture_first,
  input  logic                    shift,
  input  logic [2*PIXEL_BITS-1:0] read_data,
  input  logic [7:0]              column,
  input  logic [2:0]              row_phase,
  output logic [4*PIXEL_BITS-1:0] taps
);

  localparam int WORD_BITS = 2 * PIXEL_BITS;

  // A word is in the window from 4w+7, 8w+5 or 16w-1 on (tap cycle minus 10).
  localparam int LOAD_OFFSET = (LEVEL == 1) ? 3 : (LEVEL == 2) ? 5 : 11;

  logic [WORD_BITS-1:0] first_hold;
  logic [2*WORD_BITS-1:0] first_row;
  logic [2*WORD_BITS-1:0] second_row;

  always_ff @(posedge clk) begin
    if (capture_first) begin
      first_hold <= read_data;
    end
    if (shift) begin
      first_row <= {first_hold, first_row[2*WORD_BITS-1:WORD_BITS]};
      second_row <= {read_data, second_row[2*WORD_BITS-1:WORD_BITS]};
    end
  end

  // tap select
  logic [8:0] newest_word;
  logic [7:0] coarse_column;
  logic [1:0] position;
  logic column_weight;
  logic row_weight;

  assign newest_word = (9'(column) + 9'(LOAD_OFFSET)) >> (LEVEL + 1);
  assign coarse_column = column >> LEVEL;
  assign position = 2'(coarse_column - 8'(2 * newest_word) + 8'd2);
  assign column_weight = (column & 8'((1 << LEVEL) - 1)) != 8'd0;
  assign row_weight = (row_phase & 3'((1 << LEVEL) - 1)) != 3'd0;

  always_ff @(posedge clk) begin
    taps[PIXEL_BITS*0 +: PIXEL_BITS] <= pick(first_row, position);
    taps[PIXEL_BITS*1 +: PIXEL_BITS] <= column_weight ? pick(first_row, position + 2'd1) : '0;
    taps[PIXEL_BITS*2 +: PIXEL_BITS] <= row_weight ? pick(second_row, position) : '0;
    taps[PIXEL_BITS*3 +: PIXEL_BITS] <= (column_weight && row_weight) ? pick(second_row, position + 2'd1) : '0;
  end

  function automatic logic [PIXEL_BITS-1:0] pick(input logic [2*WORD_BITS-1:0] window, input logic [1:0] index);
    return window[PIXEL_BITS*32'(index) +: PIXEL_BITS];
  endfunction

endmodule
