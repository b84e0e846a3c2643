// Slot sequencing behind the stream port.
// Each slot's coordinates travel down a short delay line, so the P0 bundle
// reaches the pyramid with its own row and column. The compositor's window
// controls are decoded from the timeline. We also keep the frame's shadow copy
// of the pixel configuration, and hold the datapath clock gate open while a
// stripe and its pipeline tail are in flight.
module dof_sequencer
  import dof_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic frame_start,
  input  logic [11:0] cfg_focus,
  input  logic [11:0] cfg_gain,
  input  logic [127:0] cfg_weight,
  output logic [11:0] shadow_focus,
  output logic [11:0] shadow_gain,
  output logic [127:0] shadow_weight,

  input  logic tl_valid_next,
  input  logic tl_valid,
  input  logic [12:0] tl_row,
  input  logic [7:0] tl_col,
  input  logic abandon,
  input  logic [11:0] rows_m1,
  input  logic [4:0] stripe_index,
  input  logic pixel_valid,

  input  logic weight_valid,
  input  logic [PIXEL_BITS-1:0] weight_pixel,

  output logic flush,
  output logic p0_valid,
  output logic p0_frame_row,
  output logic [12:0] p0_row,
  output logic [7:0] p0_col,
  output logic [PIXEL_BITS-1:0] p0_pixel,

  output logic in_valid,
  output logic in_first,
  output logic in_last,
  output logic [2:0] in_phase_x,
  output logic [2:0] in_phase_y,

  output logic datapath_enable
);

  localparam int STAGES = P0_DELAY - 1;
  localparam logic [7:0] WINDOW_FIRST = 8'(APRON + 11 - 1);
  localparam logic [7:0] WINDOW_LAST = 8'(APRON + CORE_COLS + 11 - 2);
  localparam logic [12:0] LAG_ROW = 13'(LAG);

  // Configuration shadow copy
  // The frame start comes from the edge registers a cycle after the TUSER beat
  // was accepted, so the copy is taken from the configuration delayed by one
  // cycle, which holds the values from before the accepting edge.
  logic [11:0] focus_delayed;
  logic [11:0] gain_delayed;
  logic [127:0] weight_delayed;

  always_ff @(posedge clk) begin
    focus_delayed <= cfg_focus;
    gain_delayed <= cfg_gain;
    weight_delayed <= cfg_weight;
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      shadow_focus <= focus_delayed;
      shadow_gain <= gain_delayed;
      shadow_weight <= weight_delayed;
    end
  end

  assign flush = abandon;

  // Slot delay line
  // A restart drops the old frame's slots still in the line, but not the new
  // frame's first slot, which enters it at the same edge.
  logic frame_row;
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_frame_row;
  logic [12:0] stage_row [STAGES:1];
  logic [7:0] stage_col [STAGES:1];

  assign frame_row = tl_row <= {1'b0, rows_m1};

  // The first stage's valid bit is the input edge copy's, which loads the same slot.
  assign stage_valid[1] = pixel_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[STAGES:2] <= '0;
      p0_valid <= 1'b0;
    end else begin
      for (int k = 2; k <= STAGES; k++) begin
        stage_valid[k] <= stage_valid[k-1] & ~abandon;
      end
      p0_valid <= stage_valid[STAGES] & weight_valid & ~abandon;
    end
  end

  always_ff @(posedge clk) begin
    stage_frame_row[1] <= frame_row;
    stage_row[1] <= tl_row;
    stage_col[1] <= tl_col;
    for (int k = 2; k <= STAGES; k++) begin
      stage_frame_row[k] <= stage_frame_row[k-1];
      stage_row[k] <= stage_row[k-1];
      stage_col[k] <= stage_col[k-1];
    end
    p0_frame_row <= stage_frame_row[STAGES];
    p0_row <= stage_row[STAGES];
    p0_col <= stage_col[STAGES];
    p0_pixel <= weight_pixel;
  end

  // Compositor window controls
  // The window registers of pixel (x, y) load at the edge of slot
  // (x + 27, y + 17), and tl_* holds the slot before it in the cycle ahead.
  logic window_slot;
  logic [12:0] window_last_row;

  assign window_last_row = {1'b0, rows_m1} + LAG_ROW;
  assign window_slot = tl_valid & (tl_col >= WINDOW_FIRST) & (tl_col <= WINDOW_LAST) & (tl_row >= LAG_ROW) & (tl_row <= window_last_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= window_slot & ~abandon;
      in_first <= window_slot & (stripe_index == 5'd0) & (tl_col == WINDOW_FIRST) & (tl_row == LAG_ROW);
      in_last <= window_slot & (tl_col == WINDOW_LAST);
    end
  end

  // Phases of column c = tl_col - 10 and row y = tl_row - 17
  // Bit 0 of each phase is bit 0 of the slot's column or row (inverted for the
  // row), which the delay line's first stage already holds.
  logic [2:0] phase_y_sum;
  logic [2:1] phase_x_high;
  logic [2:1] phase_y_high;

  assign phase_y_sum = tl_row[2:0] + 3'd7;

  always_ff @(posedge clk) begin
    phase_x_high <= tl_col[2:1] + 2'd3;
    phase_y_high <= phase_y_sum[2:1];
  end

  assign in_phase_x = {phase_x_high, stage_col[1][0]};
  assign in_phase_y = {phase_y_high, ~stage_row[1][0]};

  // Datapath clock enable
  // The gate stays open for a tail after the timeline ends so that the last
  // drain slots leave the pipeline, and it is forced open during reset so that
  // the synchronous reset reaches the gated valid bits. The gate sits near the
  // clock root, ahead of the tree that clocks our registers, so its enable
  // comes straight from a register, worked out a cycle ahead.
  logic [5:0] tail_count;
  logic [5:0] tail_next;
  logic enable_reg;

  always_comb begin
    if (tl_valid) begin
      tail_next = '1;
    end else if (tail_count != 6'd0) begin
      tail_next = tail_count - 6'd1;
    end else begin
      tail_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_count <= '1;
      enable_reg <= 1'b1;
    end else begin
      tail_count <= tail_next;
      enable_reg <= tl_valid_next | (tail_next != 6'd0);
    end
  end

  assign datapath_enable = ~rst_n | enable_reg;

endmodule
