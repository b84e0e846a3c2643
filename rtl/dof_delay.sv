// Full-resolution delay of P0, level and fraction through the four delay banks.
// Four core pixels of a row share one 256-bit word, written once when the
// fourth arrives, and a row of 32 words goes to bank (row mod 32) / 8. Each word
// is read back LAG rows later once for every pixel it holds, so every pixel's
// window register loads at its own fixed slot. The read row is 17 rows behind
// the written row, so a read and a write never meet in one bank.
module dof_delay
  import dof_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic stripe_start,

  input  logic p0_valid,
  input  logic p0_frame_row,
  input  logic [12:0] p0_row,
  input  logic [7:0] p0_col,
  input  logic [PIXEL_BITS-1:0] p0_pixel,
  input  logic level_valid,
  input  logic [2:0] pixel_level,
  input  logic [5:0] pixel_frac,

  input  logic tl_valid,
  input  logic [12:0] tl_row,
  input  logic [7:0] tl_col,
  input  logic [11:0] rows_m1,

  output logic [3:0] bank_req_ce,
  output logic [3:0] bank_req_we,
  output logic [3:0][7:0] bank_req_addr,
  output logic [255:0] bank_req_wdata,
  input  logic [3:0][255:0] bank_rd_data,

  output logic [PIXEL_BITS-1:0] win_pixel,
  output logic [2:0] win_level,
  output logic [5:0] win_frac
);

  localparam logic [7:0] CORE_FIRST = 8'(APRON);
  localparam logic [7:0] CORE_END = 8'(APRON + CORE_COLS);
  localparam logic [7:0] READ_FIRST = 8'(APRON + 7);
  localparam logic [7:0] READ_LAST = 8'(APRON + CORE_COLS + 7 - 1);
  localparam logic [12:0] LAG_ROW = 13'(LAG);

  // Level and fraction, aligned with the P0 bundle
  logic level_aligned_valid;
  logic [1:0] level_aligned;
  logic [1:0] frac_aligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_aligned_valid <= 1'b0;
    end else begin
      level_aligned_valid <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    level_aligned <= pixel_level[1:0];
    frac_aligned <= pixel_frac[5:4];
  end

  // Word assembly
  // A 64-bit field is P0, level and fraction, with the level's top bit, the
  // fraction's low four bits and the top byte always zero. We hold only the 51
  // bits that carry data and put the zeros back when the word is written.
  localparam int LANE_BITS = PIXEL_BITS + 4;

  logic [LANE_BITS-1:0] lane_data;
  logic [6:0] core_col;
  logic [1:0] write_lane;
  logic [4:0] write_word;
  logic write_slot;
  logic write_now;
  logic [1:0] write_bank;
  logic [7:0] write_addr;
  logic [LANE_BITS-1:0] lane_held [3];

  assign lane_data = {frac_aligned, level_aligned, p0_pixel};
  assign core_col = p0_col[6:0] - 7'(APRON);
  assign write_lane = core_col[1:0];
  assign write_word = core_col[6:2];
  assign write_slot = p0_valid & level_aligned_valid & p0_frame_row & (p0_col >= CORE_FIRST) & (p0_col < CORE_END);
  assign write_now = write_slot & (write_lane == 2'd3);
  assign write_bank = p0_row[4:3];
  assign write_addr = {p0_row[2:0], write_word};

  always_ff @(posedge clk) begin
    if (write_slot & (write_lane != 2'd3)) begin
      lane_held[write_lane] <= lane_data;
    end
  end

  function automatic logic [63:0] lane_word(input logic [LANE_BITS-1:0] data);
    return {8'd0, data[LANE_BITS-1 -: 2], 5'd0, data[PIXEL_BITS +: 2], data[PIXEL_BITS-1:0]};
  endfunction

  assign bank_req_wdata = {lane_word(lane_data), lane_word(lane_held[2]), lane_word(lane_held[1]), lane_word(lane_held[0])};

  // Read schedule
  // The address of pixel (x, y) goes to the bank at the edge of slot
  // (x + 24, y + 17), decoded here from the slot before it.
  logic read_slot;
  logic [12:0] read_row;
  logic [6:0] read_col;
  logic [1:0] read_bank;
  logic [7:0] read_addr;
  logic [12:0] read_last_row;

  assign read_last_row = {1'b0, rows_m1} + LAG_ROW;
  assign read_slot = tl_valid & (tl_col >= READ_FIRST) & (tl_col <= READ_LAST) & (tl_row >= LAG_ROW) & (tl_row <= read_last_row);
  assign read_row = tl_row - LAG_ROW;
  assign read_col = tl_col[6:0] - READ_FIRST[6:0];
  assign read_bank = read_row[4:3];
  assign read_addr = {read_row[2:0], read_col[6:2]};

  // Bank requests
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_req_we[b] = write_now & (write_bank == 2'(b));
      bank_req_ce[b] = bank_req_we[b] | (read_slot & (read_bank == 2'(b)));
      bank_req_addr[b] = bank_req_we[b] ? write_addr : read_addr;
    end
  end

  // Read pipeline to the window registers
  logic [2:0] read_valid;
  logic [1:0] read_bank_stage [3];
  logic [1:0] read_lane_stage [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], read_slot};
    end
  end

  always_ff @(posedge clk) begin
    read_bank_stage[0] <= read_bank;
    read_lane_stage[0] <= read_col[1:0];
    for (int k = 1; k < 3; k++) begin
      read_bank_stage[k] <= read_bank_stage[k-1];
      read_lane_stage[k] <= read_lane_stage[k-1];
    end
  end

  // Window registers
  logic [255:0] read_word;
  logic [63:0] read_field;
  logic [1:0] win_level_held;
  logic [1:0] win_frac_held;

  assign read_word = bank_rd_data[read_bank_stage[2]];
  assign read_field = read_word[64*read_lane_stage[2] +: 64];

  always_ff @(posedge clk) begin
    if (read_valid[2]) begin
      win_pixel <= read_field[PIXEL_BITS-1:0];
      win_level_held <= read_field[PIXEL_BITS +: 2];
      win_frac_held <= read_field[55:54];
    end
  end

  assign win_level = {1'b0, win_level_held};
  assign win_frac = {win_frac_held, 4'd0};

  // Ring occupancy checks
  // Words are written and last read in row-major order, so two counters of
  // this stripe's words are enough to show that no word is read before it is
  // written and none is overwritten before its fourth read.
  logic [17:0] words_written;
  logic [17:0] words_read;
  logic [17:0] read_index;

  assign read_index = {read_row[12:0], read_col[6:2]};

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      words_written <= '0;
      words_read <= '0;
    end else begin
      if (write_now) begin
        words_written <= words_written + 18'd1;
      end
      if (read_slot && read_col[1:0] == 2'd3) begin
        words_read <= words_read + 18'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !stripe_start) begin
      if (write_now) begin
        assert ({write_bank, write_addr} == words_written[9:0]);
        assert (words_written < words_read + 18'd1024);
        assert (!(read_slot && read_bank == write_bank));
      end
      if (read_slot) begin
        assert (read_index < words_written);
        assert (words_written - read_index <= 18'd1024);
        assert (read_index == words_read);
      end
    end
  end

endmodule
