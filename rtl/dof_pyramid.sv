// Pyramid, fill and coarse taps of one stripe, with the slot schedules of the
// filter-row memory and the three coarse memories.
// Every memory access, datapath step and capture falls on a fixed slot of the
// 160-cycle row, decoded one cycle ahead from the row timeline, so the schedule
// repeats every 16 cycles across rows and port conflicts cannot occur. Work that
// runs past the end of a row finishes in the first slots of the next one, and
// nothing runs while the timeline is invalid.
module dof_pyramid
  import dof_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,
  input  logic                    stripe_start,
  input  logic                    p0_valid,
  input  logic [12:0]             p0_row,
  input  logic [7:0]              p0_col,
  input  logic [PIXEL_BITS-1:0]   p0_pixel,
  input  logic                    tl_valid,
  input  logic [12:0]             tl_row,
  input  logic [7:0]              tl_col,
  output logic                    fr_req_ce,
  output logic                    fr_req_we,
  output logic [7:0]              fr_req_addr,
  output logic [127:0]            fr_req_wdata,
  input  logic [127:0]            fr_rd_data,
  output logic                    c1_req_ce,
  output logic                    c1_req_we,
  output logic [7:0]              c1_req_addr,
  output logic [127:0]            c1_req_wdata,
  input  logic [127:0]            c1_rd_data,
  output logic                    c2_req_ce,
  output logic                    c2_req_we,
  output logic [7:0]              c2_req_addr,
  output logic [127:0]            c2_req_wdata,
  input  logic [127:0]            c2_rd_data,
  output logic                    c3_req_ce,
  output logic                    c3_req_we,
  output logic [7:0]              c3_req_addr,
  output logic [127:0]            c3_req_wdata,
  input  logic [127:0]            c3_rd_data,
  output logic [4*PIXEL_BITS-1:0] taps1,
  output logic [4*PIXEL_BITS-1:0] taps2,
  output logic [4*PIXEL_BITS-1:0] taps3
);

  localparam int WORD_BITS = 2 * PIXEL_BITS;

  localparam logic [1:0] MODE_FIRST = 2'd0;
  localparam logic [1:0] MODE_ADD = 2'd1;
  localparam logic [1:0] MODE_FINISH = 2'd2;

  // Regions of the second coarse memory
  localparam int P2_REGION = 0;
  localparam int F2_REGION = 51;
  localparam int F3_REGION = 102;

  // Write sources of the second coarse memory
  localparam logic [1:0] SOURCE_P2 = 2'd2;
  localparam logic [1:0] SOURCE_P3 = 2'd3;
  localparam logic [1:0] SOURCE_FILL = 2'd1;

  // Reads of the second coarse memory, by purpose
  localparam logic [2:0] READ_NONE = 3'd0;
  localparam logic [2:0] READ_LEVEL2 = 3'd1;
  localparam logic [2:0] READ_LEVEL3 = 3'd2;
  localparam logic [2:0] READ_F3_FIRST = 3'd3;
  localparam logic [2:0] READ_F3_SECOND = 3'd4;
  localparam logic [2:0] READ_P2 = 3'd5;
  localparam logic [2:0] READ_F2 = 3'd6;

  // Requests are decoded from the timeline one slot ahead of their own slot.
  logic live;
  logic [12:0] last_row;
  logic [12:0] output_row;

  assign live = tl_valid & ~flush & rst_n;
  assign last_row = tl_row - 13'd1;
  assign output_row = tl_row - 13'(LAG);

  // Row constants
  // Ring slots change once a row, so we take them two stages after the row
  // timeline. No coarse access falls on the first three slots of a row.
  // A row base is the slot times the row length (33, 17 or 9 words), which for
  // these slot counts is the slot index written twice, so only the slots are
  // registered. The region start is added with the word offset.
  typedef struct packed {
    logic [2:0] p1_write;
    logic [2:0] p1_read;
    logic [1:0] p2_write;
    logic [1:0] p3_write;
    logic [1:0] f3_first;
    logic [1:0] f3_second;
    logic [1:0] fill_row;
    logic [1:0] f2_read;
    logic [1:0] l2_first;
    logic [1:0] l2_second;
    logic [1:0] l3_first;
    logic [1:0] l3_second;
    logic [1:0] f1_write;
    logic [1:0] l1_first;
    logic [1:0] l1_second;
  } ring_slots_t;

  typedef struct packed {
    logic [7:0] p1_write;
    logic [7:0] p1_read;
    logic [7:0] p2_write;
    logic [7:0] p3_write;
    logic [7:0] f3_first;
    logic [7:0] f3_second;
    logic [7:0] fill_row;
    logic [7:0] f2_read;
    logic [7:0] l2_first;
    logic [7:0] l2_second;
    logic [7:0] l3_first;
    logic [7:0] l3_second;
    logic [7:0] f1_write;
    logic [7:0] l1_first;
    logic [7:0] l1_second;
  } row_bases_t;

  typedef struct packed {
    logic [2:0] p1_read;
    logic [1:0] p2_write;
    logic [1:0] p3_write;
    logic [1:0] fill_row;
    logic [1:0] f2_read;
    logic [1:0] f1_write;
  } spill_slots_t;

  typedef struct packed {
    logic [7:0] p1_read;
    logic [7:0] p2_write;
    logic [7:0] p3_write;
    logic [7:0] fill_row;
    logic [7:0] f2_read;
    logic [7:0] f1_write;
  } spill_bases_t;

  ring_slots_t slots_now;
  ring_slots_t slots_reg;
  ring_slots_t slots_cur;
  spill_slots_t slots_last;
  row_bases_t bases_cur;
  spill_bases_t bases_last;

  always_comb begin
    logic [12:0] fill_row;
    logic [12:0] f1_row;
    logic [12:0] y;
    fill_row = (tl_row - 13'd12) >> 2;
    f1_row = (tl_row - 13'd14) >> 1;
    y = tl_row - 13'(LAG);
    slots_now.p1_write = mod7(tl_row >> 1);
    slots_now.p1_read = mod7(f1_row);
    slots_now.p2_write = mod3(tl_row >> 2);
    slots_now.p3_write = mod3(tl_row >> 3);
    slots_now.f3_first = mod3(fill_row >> 1);
    slots_now.f3_second = mod3((fill_row + 13'd1) >> 1);
    slots_now.fill_row = mod3(fill_row);
    slots_now.f2_read = mod3(f1_row >> 1);
    slots_now.l2_first = mod3(y >> 2);
    slots_now.l2_second = mod3((y >> 2) + 13'd1);
    slots_now.l3_first = mod3(y >> 3);
    slots_now.l3_second = mod3((y >> 3) + 13'd1);
    slots_now.f1_write = f1_row[1:0];
    slots_now.l1_first = y[2:1];
    slots_now.l1_second = 2'((y >> 1) + 13'd1);
  end

  always_ff @(posedge clk) begin
    slots_reg <= slots_now;
    slots_cur <= slots_reg;
    if (tl_col == 8'd1) begin
      slots_last.p1_read <= slots_cur.p1_read;
      slots_last.p2_write <= slots_cur.p2_write;
      slots_last.p3_write <= slots_cur.p3_write;
      slots_last.fill_row <= slots_cur.fill_row;
      slots_last.f2_read <= slots_cur.f2_read;
      slots_last.f1_write <= slots_cur.f1_write;
    end
  end

  always_comb begin
    bases_cur.p1_write = 8'(33 * slots_cur.p1_write);
    bases_cur.p1_read = 8'(33 * slots_cur.p1_read);
    bases_cur.p2_write = 8'(17 * slots_cur.p2_write);
    bases_cur.p3_write = 8'(9 * slots_cur.p3_write);
    bases_cur.f3_first = 8'(9 * slots_cur.f3_first);
    bases_cur.f3_second = 8'(9 * slots_cur.f3_second);
    bases_cur.fill_row = 8'(17 * slots_cur.fill_row);
    bases_cur.f2_read = 8'(17 * slots_cur.f2_read);
    bases_cur.l2_first = 8'(17 * slots_cur.l2_first);
    bases_cur.l2_second = 8'(17 * slots_cur.l2_second);
    bases_cur.l3_first = 8'(9 * slots_cur.l3_first);
    bases_cur.l3_second = 8'(9 * slots_cur.l3_second);
    bases_cur.f1_write = 8'(33 * slots_cur.f1_write);
    bases_cur.l1_first = 8'(33 * slots_cur.l1_first);
    bases_cur.l1_second = 8'(33 * slots_cur.l1_second);
    bases_last.p1_read = 8'(33 * slots_last.p1_read);
    bases_last.p2_write = 8'(17 * slots_last.p2_write);
    bases_last.p3_write = 8'(9 * slots_last.p3_write);
    bases_last.fill_row = 8'(17 * slots_last.fill_row);
    bases_last.f2_read = 8'(17 * slots_last.f2_read);
    bases_last.f1_write = 8'(33 * slots_last.f1_write);
  end

  // Filter-row schedule
  logic next_fr_ce;
  logic next_fr_we;
  logic [7:0] next_fr_addr;
  logic next_fr_coarse;
  logic [12:0] next_fr_tag;

  always_comb begin
    logic [9:0] read1;
    logic [9:0] write1;
    logic [9:0] read2;
    logic [9:0] write2;
    logic [9:0] read3;
    logic [9:0] write3;
    logic [12:0] row;
    read1 = slot(tl_col, 2, 6);
    write1 = slot(tl_col, 2, 11);
    read2 = slot(tl_col, 3, 12);
    write2 = slot(tl_col, 3, 17);
    read3 = slot(tl_col, 4, 24);
    write3 = slot(tl_col, 4, 29);
    next_fr_ce = 1'b0;
    next_fr_we = 1'b0;
    next_fr_addr = '0;
    next_fr_coarse = 1'b0;
    next_fr_tag = '0;
    row = '0;

    if (hit(read1, 40)) begin
      row = pick_row(read1);
      next_fr_ce = row_valid(read1) && row >= 13'd1;
      next_fr_addr = read1[7:0];
      next_fr_tag = row - 13'd1;
    end else if (hit(write1, 40)) begin
      row = pick_row(write1);
      next_fr_ce = row_valid(write1);
      next_fr_we = 1'b1;
      next_fr_addr = write1[7:0];
      next_fr_tag = row;
    end else if (hit(read2, 20)) begin
      row = pick_row(read2);
      next_fr_ce = row_valid(read2) && row[0] && row >= 13'd3;
      next_fr_addr = 8'd40 + read2[7:0];
      next_fr_tag = (row >> 1) - 13'd1;
    end else if (hit(write2, 20)) begin
      row = pick_row(write2);
      next_fr_ce = row_valid(write2) && row[0];
      next_fr_we = 1'b1;
      next_fr_addr = 8'd40 + write2[7:0];
      next_fr_coarse = 1'b1;
      next_fr_tag = row >> 1;
    end else if (hit(read3, 10)) begin
      row = pick_row(read3);
      next_fr_ce = row_valid(read3) && row[1:0] == 2'd3 && row >= 13'd7;
      next_fr_addr = 8'd60 + read3[7:0];
      next_fr_tag = (row >> 2) - 13'd1;
    end else if (hit(write3, 10)) begin
      row = pick_row(write3);
      next_fr_ce = row_valid(write3) && row[1:0] == 2'd3;
      next_fr_we = 1'b1;
      next_fr_addr = 8'd60 + write3[7:0];
      next_fr_coarse = 1'b1;
      next_fr_tag = row >> 2;
    end
  end

  // Downsampler steps
  logic next_l0_op;
  logic [1:0] next_l0_mode;
  logic next_l2_horizontal;
  logic next_l3_horizontal;
  logic next_horizontal_first;
  logic next_horizontal_odd;
  logic next_l2_vertical;
  logic next_l3_vertical;
  logic [1:0] next_coarse_mode;

  always_comb begin
    logic [9:0] step0;
    logic [9:0] across2;
    logic [9:0] across3;
    logic [9:0] down2;
    logic [9:0] down3;
    logic [12:0] row;
    logic [12:0] index;
    step0 = slot(tl_col, 2, 10);
    across2 = slot(tl_col, 2, 11);
    across3 = slot(tl_col, 3, 17);
    down2 = slot(tl_col, 3, 16);
    down3 = slot(tl_col, 4, 28);

    row = pick_row(step0);
    next_l0_op = hit(step0, 40) && row_valid(step0);
    next_l0_mode = vertical_mode(row);

    row = pick_row(across2);
    next_l2_horizontal = hit(across2, 40) && row_valid(across2) && row[0];
    row = pick_row(across3);
    next_l3_horizontal = hit(across3, 20) && row_valid(across3) && row[1:0] == 2'd3;
    next_horizontal_first = next_l3_horizontal ? across3[7:0] == 8'd0 : across2[7:0] == 8'd0;
    next_horizontal_odd = next_l3_horizontal ? across3[0] : across2[0];

    row = pick_row(down2);
    index = row >> 1;
    next_l2_vertical = hit(down2, 20) && row_valid(down2) && row[0];
    next_coarse_mode = vertical_mode(index);
    row = pick_row(down3);
    index = row >> 2;
    next_l3_vertical = hit(down3, 10) && row_valid(down3) && row[1:0] == 2'd3;
    if (next_l3_vertical) begin
      next_coarse_mode = vertical_mode(index);
    end
  end

  // First coarse memory: P1 rows
  logic next_c1_ce;
  logic next_c1_we;
  logic [7:0] next_c1_addr;
  logic [12:0] next_c1_tag;

  always_comb begin
    logic [9:0] write;
    logic [9:0] read_odd;
    logic [9:0] read_even;
    logic [12:0] row;
    logic [7:0] word;
    write = slot(tl_col, 2, 13);
    read_odd = slot(tl_col, 3, 27);
    read_even = slot(tl_col, 3, 28);
    next_c1_ce = 1'b0;
    next_c1_we = 1'b0;
    next_c1_addr = '0;
    next_c1_tag = '0;
    row = '0;
    word = '0;

    if (hit_range(write, 4, 36)) begin
      row = pick_row(write);
      next_c1_ce = row_valid(write) && row[0];
      next_c1_we = 1'b1;
      next_c1_addr = bases_cur.p1_write + write[7:0] - 8'd4;
      next_c1_tag = row >> 1;
    end else if (hit_range(read_odd, 3, 18) || hit_range(read_even, 2, 18)) begin
      if (hit_range(read_odd, 3, 18)) begin
        row = pick_row(read_odd);
        next_c1_ce = row_valid(read_odd);
        word = 8'(2 * read_odd[7:0] - 1);
        next_c1_addr = (read_odd[9] ? bases_last.p1_read : bases_cur.p1_read) + word - 8'd4;
      end else begin
        row = pick_row(read_even);
        next_c1_ce = row_valid(read_even);
        word = 8'(2 * read_even[7:0]);
        next_c1_addr = (read_even[9] ? bases_last.p1_read : bases_cur.p1_read) + word - 8'd4;
      end
      next_c1_ce = next_c1_ce && !row[0] && row >= 13'd14;
      next_c1_tag = (row - 13'd14) >> 1;
    end
  end

  // Second coarse memory: P2, F2 and F3 rows
  logic next_c2_ce;
  logic next_c2_we;
  logic [7:0] next_c2_addr;
  logic [1:0] next_c2_source;
  logic [2:0] next_c2_read;
  logic [12:0] next_c2_tag;

  always_comb begin
    logic [9:0] level2_first;
    logic [9:0] level2_second;
    logic [9:0] level3_first;
    logic [9:0] level3_second;
    logic [9:0] f3_first;
    logic [9:0] f3_second;
    logic [9:0] p2_read;
    logic [9:0] p3_write;
    logic [9:0] f2_read;
    logic [9:0] p2_write;
    logic [9:0] f2_write;
    logic [12:0] row;
    logic [12:0] fill_row;
    logic [12:0] p3_row;
    logic [12:0] y;
    logic composite;
    level2_first = slot(tl_col, 3, 0);
    level2_second = slot(tl_col, 3, 1);
    level3_first = slot(tl_col, 4, 10);
    level3_second = slot(tl_col, 4, 11);
    f3_first = slot(tl_col, 4, 18);
    f3_second = slot(tl_col, 4, 19);
    p2_read = slot(tl_col, 3, 20);
    p3_write = slot(tl_col, 4, 36);
    f2_read = slot(tl_col, 3, 21);
    p2_write = slot(tl_col, 3, 22);
    f2_write = slot(tl_col, 3, 31);
    y = output_row;
    composite = tl_row >= 13'(LAG);
    fill_row = (tl_row - 13'd12) >> 2;
    p3_row = pick_row(p3_write);
    next_c2_ce = 1'b0;
    next_c2_we = 1'b0;
    next_c2_addr = '0;
    next_c2_source = SOURCE_P2;
    next_c2_read = READ_NONE;
    next_c2_tag = '0;
    row = '0;

    if (hit_range(level2_first, 2, 18)) begin
      next_c2_ce = composite;
      next_c2_addr = bases_cur.l2_first + level2_first[7:0] + 8'(F2_REGION - 2);
      next_c2_read = READ_LEVEL2;
      next_c2_tag = y >> 2;
    end else if (hit_range(level2_second, 2, 18)) begin
      next_c2_ce = composite && y[1:0] != 2'd0;
      next_c2_addr = bases_cur.l2_second + level2_second[7:0] + 8'(F2_REGION - 2);
      next_c2_tag = (y >> 2) + 13'd1;
    end else if (hit(level3_first, 9)) begin
      next_c2_ce = composite;
      next_c2_addr = bases_cur.l3_first + level3_first[7:0] + 8'(F3_REGION);
      next_c2_read = READ_LEVEL3;
      next_c2_tag = y >> 3;
    end else if (hit(level3_second, 9)) begin
      next_c2_ce = composite && y[2:0] != 3'd0;
      next_c2_addr = bases_cur.l3_second + level3_second[7:0] + 8'(F3_REGION);
      next_c2_tag = (y >> 3) + 13'd1;
    end else if (hit(f3_first, 9)) begin
      next_c2_ce = tl_row[1:0] == 2'd0 && tl_row >= 13'd12;
      next_c2_addr = bases_cur.f3_first + f3_first[7:0] + 8'(F3_REGION);
      next_c2_read = READ_F3_FIRST;
      next_c2_tag = fill_row >> 1;
    end else if (hit(f3_second, 9)) begin
      next_c2_ce = tl_row[1:0] == 2'd0 && tl_row >= 13'd12 && fill_row[0];
      next_c2_addr = bases_cur.f3_second + f3_second[7:0] + 8'(F3_REGION);
      next_c2_read = READ_F3_SECOND;
      next_c2_tag = (fill_row + 13'd1) >> 1;
    // P3 writes share their phase with P2 reads and come first, in rows that have no fill.
    end else if (hit_range(p3_write, 1, 9) && p3_row[2:0] == 3'd7 && row_valid(p3_write)) begin
      row = p3_row;
      next_c2_ce = 1'b1;
      next_c2_we = 1'b1;
      next_c2_addr = (p3_write[9] ? bases_last.p3_write : bases_cur.p3_write) + p3_write[7:0] + 8'(F3_REGION - 1);
      next_c2_source = SOURCE_P3;
      next_c2_tag = row >> 3;
    end else if (hit_range(p2_read, 2, 18)) begin
      row = pick_row(p2_read);
      next_c2_ce = row_valid(p2_read) && row[1:0] == 2'd0 && row >= 13'd12;
      next_c2_addr = (p2_read[9] ? bases_last.fill_row : bases_cur.fill_row) + p2_read[7:0] + 8'(P2_REGION - 2);
      next_c2_read = READ_P2;
      next_c2_tag = (row - 13'd12) >> 2;
    end else if (hit_range(f2_read, 2, 18)) begin
      row = pick_row(f2_read);
      next_c2_ce = row_valid(f2_read) && !row[0] && row >= 13'd14;
      next_c2_addr = (f2_read[9] ? bases_last.f2_read : bases_cur.f2_read) + f2_read[7:0] + 8'(F2_REGION - 2);
      next_c2_read = READ_F2;
      next_c2_tag = (row - 13'd14) >> 2;
    end else if (hit_range(p2_write, 2, 18)) begin
      row = pick_row(p2_write);
      next_c2_ce = row_valid(p2_write) && row[1:0] == 2'd3;
      next_c2_we = 1'b1;
      next_c2_addr = (p2_write[9] ? bases_last.p2_write : bases_cur.p2_write) + p2_write[7:0] + 8'(P2_REGION - 2);
      next_c2_source = SOURCE_P2;
      next_c2_tag = row >> 2;
    end else if (hit_range(f2_write, 2, 18)) begin
      row = pick_row(f2_write);
      next_c2_ce = row_valid(f2_write) && row[1:0] == 2'd0 && row >= 13'd12;
      next_c2_we = 1'b1;
      next_c2_addr = (f2_write[9] ? bases_last.fill_row : bases_cur.fill_row) + f2_write[7:0] + 8'(F2_REGION - 2);
      next_c2_source = SOURCE_FILL;
      next_c2_tag = (row - 13'd12) >> 2;
    end
    if (!next_c2_ce) begin
      next_c2_read = READ_NONE;
    end
  end

  // Third coarse memory: F1 rows
  logic next_c3_ce;
  logic next_c3_we;
  logic [7:0] next_c3_addr;
  logic next_c3_level1;
  logic [12:0] next_c3_tag;

  always_comb begin
    logic [9:0] level1_first;
    logic [9:0] level1_second;
    logic [9:0] write_odd;
    logic [9:0] write_even;
    logic [12:0] row;
    logic [12:0] y;
    logic composite;
    logic [7:0] word;
    level1_first = slot(tl_col, 2, 2);
    level1_second = slot(tl_col, 2, 3);
    write_odd = slot(tl_col, 3, 36);
    write_even = slot(tl_col, 3, 37);
    y = output_row;
    composite = tl_row >= 13'(LAG);
    next_c3_ce = 1'b0;
    next_c3_we = 1'b0;
    next_c3_addr = '0;
    next_c3_level1 = 1'b0;
    next_c3_tag = '0;
    row = '0;
    word = '0;

    if (hit_range(level1_first, 4, 36)) begin
      next_c3_ce = composite;
      next_c3_addr = bases_cur.l1_first + level1_first[7:0] - 8'd4;
      next_c3_level1 = composite;
      next_c3_tag = y >> 1;
    end else if (hit_range(level1_second, 4, 36)) begin
      next_c3_ce = composite && y[0];
      next_c3_addr = bases_cur.l1_second + level1_second[7:0] - 8'd4;
      next_c3_tag = (y >> 1) + 13'd1;
    end else if (hit_range(write_odd, 3, 18) || hit_range(write_even, 2, 18)) begin
      if (hit_range(write_odd, 3, 18)) begin
        row = pick_row(write_odd);
        next_c3_ce = row_valid(write_odd);
        word = 8'(2 * write_odd[7:0] - 1);
        next_c3_addr = (write_odd[9] ? bases_last.f1_write : bases_cur.f1_write) + word - 8'd4;
      end else begin
        row = pick_row(write_even);
        next_c3_ce = row_valid(write_even);
        word = 8'(2 * write_even[7:0]);
        next_c3_addr = (write_even[9] ? bases_last.f1_write : bases_cur.f1_write) + word - 8'd4;
      end
      next_c3_ce = next_c3_ce && !row[0] && row >= 13'd14;
      next_c3_we = 1'b1;
      next_c3_tag = (row - 13'd14) >> 1;
    end
  end

  // Fill steps
  logic next_fill_level2;
  logic next_fill_op;
  logic next_fill_shift;
  logic [1:0] next_fill_pair;
  logic next_fill_rows_differ;

  always_comb begin
    logic [9:0] level2_op;
    logic [9:0] shift;
    logic [9:0] level1_odd;
    logic [9:0] level1_even;
    logic [12:0] row;
    level2_op = slot(tl_col, 3, 26);
    shift = slot(tl_col, 3, 30);
    level1_odd = slot(tl_col, 3, 31);
    level1_even = slot(tl_col, 3, 32);
    next_fill_level2 = 1'b0;
    next_fill_op = 1'b0;
    next_fill_pair = 2'd0;
    next_fill_rows_differ = 1'b0;

    row = pick_row(level2_op);
    if (hit_range(level2_op, 2, 18) && row_valid(level2_op) && row[1:0] == 2'd0 && row >= 13'd12) begin
      next_fill_level2 = 1'b1;
      next_fill_op = 1'b1;
      next_fill_rows_differ = 1'((row - 13'd12) >> 2);
      if (level2_op[7:0] == 8'd18) begin
        next_fill_pair = 2'd2;
      end else begin
        next_fill_pair = {1'b0, level2_op[0]};
      end
    end

    row = pick_row(shift);
    next_fill_shift = hit_range(shift, 2, 18) && row_valid(shift) && !row[0] && row >= 13'd14;

    if (hit_range(level1_odd, 3, 18)) begin
      row = pick_row(level1_odd);
      next_fill_op = row_valid(level1_odd) && !row[0] && row >= 13'd14;
      next_fill_pair = 2'd1;
      next_fill_rows_differ = 1'((row - 13'd14) >> 1);
    end else if (hit_range(level1_even, 2, 18)) begin
      row = pick_row(level1_even);
      next_fill_op = row_valid(level1_even) && !row[0] && row >= 13'd14;
      next_fill_pair = 2'd2;
      next_fill_rows_differ = 1'((row - 13'd14) >> 1);
    end
  end

  // Request and step registers
  logic fr_coarse;
  logic [1:0] c2_source;
  logic [12:0] fr_tag;
  logic [12:0] c1_tag;
  logic [12:0] c2_tag;
  logic [12:0] c3_tag;
  logic l0_op;
  logic [1:0] l0_mode;
  logic l2_horizontal;
  logic l3_horizontal;
  logic horizontal_first;
  logic horizontal_odd;
  logic l2_vertical;
  logic l3_vertical;
  logic [1:0] coarse_mode;
  logic fill_level2;
  logic fill_op;
  logic fill_shift;
  logic [1:0] fill_pair;
  logic fill_rows_differ;

  always_ff @(posedge clk) begin
    if (!live) begin
      fr_req_ce <= 1'b0;
      c1_req_ce <= 1'b0;
      c2_req_ce <= 1'b0;
      c3_req_ce <= 1'b0;
      l0_op <= 1'b0;
      l2_horizontal <= 1'b0;
      l3_horizontal <= 1'b0;
      l2_vertical <= 1'b0;
      l3_vertical <= 1'b0;
      fill_level2 <= 1'b0;
      fill_op <= 1'b0;
      fill_shift <= 1'b0;
    end else begin
      fr_req_ce <= next_fr_ce;
      c1_req_ce <= next_c1_ce;
      c2_req_ce <= next_c2_ce;
      c3_req_ce <= next_c3_ce;
      l0_op <= next_l0_op;
      l2_horizontal <= next_l2_horizontal;
      l3_horizontal <= next_l3_horizontal;
      l2_vertical <= next_l2_vertical;
      l3_vertical <= next_l3_vertical;
      fill_level2 <= next_fill_level2;
      fill_op <= next_fill_op;
      fill_shift <= next_fill_shift;
    end
  end

  always_ff @(posedge clk) begin
    fr_req_we <= next_fr_we;
    fr_req_addr <= next_fr_addr;
    fr_coarse <= next_fr_coarse;
    fr_tag <= next_fr_tag;
    c1_req_we <= next_c1_we;
    c1_req_addr <= next_c1_addr;
    c1_tag <= next_c1_tag;
    c2_req_we <= next_c2_we;
    c2_req_addr <= next_c2_addr;
    c2_source <= next_c2_source;
    c2_tag <= next_c2_tag;
    c3_req_we <= next_c3_we;
    c3_req_addr <= next_c3_addr;
    c3_tag <= next_c3_tag;
    l0_mode <= next_l0_mode;
    horizontal_first <= next_horizontal_first;
    horizontal_odd <= next_horizontal_odd;
    coarse_mode <= next_coarse_mode;
    fill_pair <= next_fill_pair;
    fill_rows_differ <= next_fill_rows_differ;
  end

  // Read captures, three cycles after the request
  logic [2:0] c2_read_kind;
  logic c3_level1_read;
  logic [2:0] fr_reading;
  logic [2:0] c1_reading;
  logic [3:0][2:0] c2_reading;
  logic [3:0] c3_reading;
  logic [1:0][62:0] stored_sum;
  logic [127:0] stored_word;

  // The top bit of each alpha lane is always written as zero, so it is not captured.
  assign stored_word = {1'b0, stored_sum[1], 1'b0, stored_sum[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fr_reading <= '0;
      c1_reading <= '0;
      c2_reading <= '0;
      c3_reading <= '0;
    end else begin
      fr_reading <= {fr_reading[1:0], fr_req_ce & ~fr_req_we};
      c1_reading <= {c1_reading[1:0], c1_req_ce & ~c1_req_we};
      c2_reading <= {c2_reading[2:0], c2_read_kind};
      c3_reading <= {c3_reading[2:0], c3_level1_read};
    end
    if (fr_reading[2]) begin
      stored_sum <= {fr_rd_data[126:64], fr_rd_data[62:0]};
    end
  end

  always_ff @(posedge clk) begin
    c2_read_kind <= live ? next_c2_read : READ_NONE;
    c3_level1_read <= live & next_c3_level1;
  end

  // Write data
  logic [127:0] l0_write_word;
  logic [127:0] coarse_write_word;
  logic [WORD_BITS-1:0] p1_word;
  logic [WORD_BITS-1:0] p2_word;
  logic [WORD_BITS-1:0] p3_word;
  logic [WORD_BITS-1:0] fill_word;

  assign fr_req_wdata = fr_coarse ? coarse_write_word : l0_write_word;
  assign c1_req_wdata = 128'(p1_word);
  assign c3_req_wdata = 128'(fill_word);

  always_comb begin
    case (c2_source)
      SOURCE_P2: c2_req_wdata = 128'(p2_word);
      SOURCE_P3: c2_req_wdata = 128'(p3_word);
      default: c2_req_wdata = 128'(fill_word);
    endcase
  end

  // Units
  dof_down_l0 u_down_l0 (
    .clk           (clk),
    .in_col        (p0_col),
    .in_pixel      (p0_pixel),
    .vertical_op   (l0_op),
    .vertical_mode (l0_mode),
    .stored_sum    (stored_word),
    .write_word    (l0_write_word),
    .p1_word       (p1_word)
  );

  dof_down_coarse u_down_coarse (
    .clk              (clk),
    .horizontal_op_l2 (l2_horizontal),
    .horizontal_op_l3 (l3_horizontal),
    .horizontal_first (horizontal_first),
    .horizontal_odd   (horizontal_odd),
    .p1_word          (p1_word),
    .vertical_op_l2   (l2_vertical),
    .vertical_op_l3   (l3_vertical),
    .vertical_mode    (coarse_mode),
    .stored_sum       (stored_word),
    .write_word       (coarse_write_word),
    .p2_word          (p2_word),
    .p3_word          (p3_word)
  );

  dof_fill u_fill (
    .clk               (clk),
    .op_level2         (fill_level2 & fill_op),
    .pair_select       (fill_pair),
    .rows_differ       (fill_rows_differ),
    .capture_f3_first  (c2_reading[2] == READ_F3_FIRST),
    .capture_f3_second (c2_reading[2] == READ_F3_SECOND),
    .capture_p2        (c2_reading[2] == READ_P2),
    .capture_f2        (c2_reading[2] == READ_F2),
    .capture_p1        (c1_reading[2]),
    .shift_f2          (fill_shift),
    .coarse2_data      (c2_rd_data[WORD_BITS-1:0]),
    .coarse1_data      (c1_rd_data[WORD_BITS-1:0]),
    .result_word       (fill_word)
  );

  // Compositor taps
  logic [7:0] tap_col;
  logic [2:0] tap_row_phase;

  assign tap_col = tl_col - 8'd10;
  assign tap_row_phase = 3'(tl_row - 13'(LAG));

  dof_tap_window #(.LEVEL(1)) u_taps1 (
    .clk           (clk),
    .capture_first (c3_reading[2]),
    .shift         (c3_reading[3]),
    .read_data     (c3_rd_data[WORD_BITS-1:0]),
    .column        (tap_col),
    .row_phase     (tap_row_phase),
    .taps          (taps1)
  );

  dof_tap_window #(.LEVEL(2)) u_taps2 (
    .clk           (clk),
    .capture_first (c2_reading[2] == READ_LEVEL2),
    .shift         (c2_reading[3] == READ_LEVEL2),
    .read_data     (c2_rd_data[WORD_BITS-1:0]),
    .column        (tap_col),
    .row_phase     (tap_row_phase),
    .taps          (taps2)
  );

  dof_tap_window #(.LEVEL(3)) u_taps3 (
    .clk           (clk),
    .capture_first (c2_reading[2] == READ_LEVEL3),
    .shift         (c2_reading[3] == READ_LEVEL3),
    .read_data     (c2_rd_data[WORD_BITS-1:0]),
    .column        (tap_col),
    .row_phase     (tap_row_phase),
    .taps          (taps3)
  );

  // Slot rule checks
  // Every word carries the row it was written for. A read must find exactly
  // the row it wants, which covers both a read before the write in this stripe
  // and a write over a row that still had a read to come.
`ifndef SYNTHESIS
  logic [13:0] fr_rows [256];
  logic [13:0] c1_rows [256];
  logic [13:0] c2_rows [256];
  logic [13:0] c3_rows [256];

  always_ff @(posedge clk) begin
    if (stripe_start) begin
      for (int a = 0; a < 256; a++) begin
        fr_rows[a] <= '0;
        c1_rows[a] <= '0;
        c2_rows[a] <= '0;
        c3_rows[a] <= '0;
      end
    end else begin
      if (fr_req_ce && fr_req_we) begin
        fr_rows[fr_req_addr] <= {1'b1, fr_tag};
      end
      if (c1_req_ce && c1_req_we) begin
        c1_rows[c1_req_addr] <= {1'b1, c1_tag};
      end
      if (c2_req_ce && c2_req_we) begin
        c2_rows[c2_req_addr] <= {1'b1, c2_tag};
      end
      if (c3_req_ce && c3_req_we) begin
        c3_rows[c3_req_addr] <= {1'b1, c3_tag};
      end
    end
  end

  // The bundle trails the timeline by P0_DELAY slots, coarse words are
  // written with zero padding above the two pixels, and filter-row words with
  // a zero top bit in each alpha lane.
  always_ff @(posedge clk) begin
    if (p0_valid && tl_valid && tl_col >= 8'(P0_DELAY)) begin
      assert (p0_row == tl_row && p0_col == tl_col - 8'(P0_DELAY));
    end
    if (fr_reading[2]) begin
      assert (fr_rd_data[127] == 1'b0 && fr_rd_data[63] == 1'b0);
    end
    if (c1_reading[2]) begin
      assert (c1_rd_data[127:WORD_BITS] == '0);
    end
    if (c2_reading[2] != READ_NONE) begin
      assert (c2_rd_data[127:WORD_BITS] == '0);
    end
    if (c3_reading[2]) begin
      assert (c3_rd_data[127:WORD_BITS] == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (fr_req_ce && !fr_req_we) begin
      assert (fr_rows[fr_req_addr] == {1'b1, fr_tag});
    end
    if (c1_req_ce && !c1_req_we) begin
      assert (c1_rows[c1_req_addr] == {1'b1, c1_tag});
    end
    if (c2_req_ce && !c2_req_we) begin
      assert (c2_rows[c2_req_addr] == {1'b1, c2_tag});
    end
    if (c3_req_ce && !c3_req_we) begin
      assert (c3_rows[c3_req_addr] == {1'b1, c3_tag});
    end
  end
`endif

  // Slot decode
  /* verilator lint_off UNUSEDSIGNAL */
  // slot() gives {spill, phase hit, index} for the event of the next slot, at
  // t = offset + index << shift. A spill is an event of the previous row that
  // falls early in this one. The last slot of a row decodes the first of the
  // next, which belongs to the row in the timeline.
  function automatic logic [9:0] slot(input logic [7:0] t, input int shift, input int offset);
    logic signed [9:0] e;
    logic spill;
    e = 10'(t) + 10'sd1 - 10'(offset);
    spill = e < 0;
    if (spill) begin
      e = e + 10'sd160;
    end
    return {spill, (e & 10'((1 << shift) - 1)) == 10'sd0, 8'(e >>> shift)};
  endfunction

  function automatic logic hit(input logic [9:0] s, input int count);
    return s[8] && s[7:0] < 8'(count);
  endfunction

  function automatic logic hit_range(input logic [9:0] s, input int first, input int last);
    return s[8] && s[7:0] >= 8'(first) && s[7:0] <= 8'(last);
  endfunction

  function automatic logic [12:0] pick_row(input logic [9:0] s);
    return s[9] ? last_row : tl_row;
  endfunction

  function automatic logic row_valid(input logic [9:0] s);
    return !(s[9] && tl_row == 13'd0);
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [1:0] vertical_mode(input logic [12:0] index);
    if (index == 13'd0) begin
      return MODE_FIRST;
    end
    return index[0] ? MODE_FINISH : MODE_ADD;
  endfunction

  function automatic logic [1:0] mod3(input logic [12:0] value);
    logic [4:0] sum;
    logic [2:0] fold;
    sum = 5'(value[1:0]) + 5'(value[3:2]) + 5'(value[5:4]) + 5'(value[7:6])
        + 5'(value[9:8]) + 5'(value[11:10]) + 5'(value[12]);
    fold = 3'(sum[1:0]) + 3'(sum[3:2]) + 3'(sum[4]);
    return (fold >= 3'd6) ? 2'(fold - 3'd6) : (fold >= 3'd3) ? 2'(fold - 3'd3) : fold[1:0];
  endfunction

  function automatic logic [2:0] mod7(input logic [12:0] value);
    logic [5:0] sum;
    logic [3:0] fold;
    sum = 6'(value[2:0]) + 6'(value[5:3]) + 6'(value[8:6]) + 6'(value[11:9]) + 6'(value[12]);
    fold = 4'(sum[2:0]) + 4'(sum[5:3]);
    return (fold >= 4'd7) ? 3'(fold - 4'd7) : fold[2:0];
  endfunction

endmodule
