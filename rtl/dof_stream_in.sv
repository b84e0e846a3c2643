// Input stream port, framing and the slot timeline.
// Beats land in edge registers with no logic ahead of them, and only TREADY
// and the timeline registers look at the pins, because a TUSER beat or a
// stripe's last TLAST changes them at the edge that accepts it. Status, coverage
// masking and the pixel copy work from the edge registers a cycle later, when
// tl_* holds the slot of that beat and ahead_* the slot of the next edge.
module dof_stream_in
  import dof_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  output logic s_axis_tready,

  input  logic [11:0] cfg_rows_m1,
  input  logic [4:0] cfg_stripes_m1,
  input  logic [2:0] status_clear,

  output logic frame_start,
  output logic tl_valid,
  output logic [12:0] tl_row,
  output logic [7:0] tl_col,
  output logic stripe_start,
  output logic abandon,
  output logic [11:0] rows_m1,
  output logic [4:0] stripe_index,

  output logic pixel_valid,
  output logic [29:0] pixel_color,
  output logic [9:0] pixel_coverage,
  output logic [11:0] pixel_depth,

  output logic [2:0] status_sticky,
  output logic status_busy
);

  localparam logic [7:0] LAST_COL = 8'(STRIPE_COLS - 1);
  localparam logic [7:0] CORE_END = 8'(APRON + CORE_COLS);

  // Edge registers
  logic [51:0] beat_data;
  logic beat_valid;
  logic beat_last;
  logic beat_user;

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata[51:0];
    beat_valid <= s_axis_tvalid;
    beat_last <= s_axis_tlast;
    beat_user <= s_axis_tuser;
  end

  // Framing state
  logic tready_reg;
  logic ready_used;
  logic frame_busy;
  logic restart_busy;
  logic busy_before;
  logic tlast_done;
  logic tl_restart;
  logic tl_first;
  logic ahead_valid;
  logic [12:0] ahead_row;
  logic [7:0] ahead_col;
  logic [12:0] tlast_count;
  logic [4:0] stripes_m1;

  assign s_axis_tready = tready_reg & rst_n;
  assign status_busy = frame_busy;

  // Timeline decode
  logic [12:0] last_row;
  logic ahead_end;
  logic continuing;
  logic last_stripe;
  logic waiting;

  assign last_row = {1'b0, rows_m1} + 13'(DRAIN_ROWS);
  assign ahead_end = (ahead_col == LAST_COL) & (ahead_row == last_row);
  assign continuing = ahead_valid;
  assign last_stripe = stripe_index == stripes_m1;
  assign waiting = frame_busy & ~continuing & tlast_done & ~last_stripe;

  // Beat at the pins
  logic accept;
  logic restart;
  logic stripe_begin;
  logic [11:0] start_rows_m1;
  logic tlast_hit;
  logic done_next;
  logic start_done;

  assign accept = s_axis_tvalid & tready_reg;
  assign restart = accept & s_axis_tuser;
  assign stripe_begin = restart | (accept & waiting);
  assign start_rows_m1 = restart ? cfg_rows_m1 : rows_m1;
  assign tlast_hit = accept & s_axis_tlast & frame_busy & ~tlast_done & (tlast_count == {1'b0, rows_m1});
  assign done_next = tlast_done | tlast_hit;
  assign start_done = s_axis_tlast & (start_rows_m1 == 12'd0);
  assign frame_start = restart;

  // Framing and timeline registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_reg <= 1'b1;
      ready_used <= 1'b0;
      frame_busy <= 1'b0;
      restart_busy <= 1'b0;
      busy_before <= 1'b0;
      tlast_done <= 1'b0;
      tlast_count <= '0;
      stripe_index <= '0;
      tl_valid <= 1'b0;
      tl_row <= '0;
      tl_col <= '0;
      tl_restart <= 1'b0;
      ahead_valid <= 1'b0;
      ahead_row <= '0;
      ahead_col <= '0;
      tl_first <= 1'b0;
      stripe_start <= 1'b0;
    end else begin
      tl_first <= stripe_begin;
      stripe_start <= tl_first;
      ready_used <= tready_reg;
      tl_restart <= restart;
      restart_busy <= restart & frame_busy;
      busy_before <= frame_busy;

      if (stripe_begin) begin
        tready_reg <= ~start_done;
        frame_busy <= 1'b1;
        tlast_done <= start_done;
        tlast_count <= {12'd0, s_axis_tlast};
        stripe_index <= restart ? 5'd0 : stripe_index + 5'd1;
        tl_valid <= 1'b1;
        tl_row <= '0;
        tl_col <= '0;
        ahead_valid <= 1'b1;
        ahead_row <= '0;
        ahead_col <= 8'd1;
      end else begin
        tready_reg <= ~(continuing & ~ahead_end & done_next);
        frame_busy <= frame_busy & ~(done_next & last_stripe & (~continuing | ahead_end));
        tlast_done <= done_next;
        if (accept & s_axis_tlast & frame_busy & ~tlast_done) begin
          tlast_count <= tlast_count + 13'd1;
        end
        tl_valid <= ahead_valid;
        tl_row <= ahead_row;
        tl_col <= ahead_col;
        ahead_valid <= ahead_valid & ~ahead_end;
        if (!ahead_valid || ahead_end) begin
          ahead_row <= '0;
          ahead_col <= '0;
        end else if (ahead_col == LAST_COL) begin
          ahead_row <= ahead_row + 13'd1;
          ahead_col <= '0;
        end else begin
          ahead_col <= ahead_col + 8'd1;
        end
      end
    end
  end

  // Frame geometry shadow copy
  always_ff @(posedge clk) begin
    if (restart) begin
      rows_m1 <= cfg_rows_m1;
      stripes_m1 <= cfg_stripes_m1;
    end
  end

  assign abandon = tl_restart & restart_busy;

  // Slot classification
  logic accepted;
  logic run_slot;
  logic covered;
  logic outside;

  assign accepted = beat_valid & ready_used;
  assign run_slot = tl_valid & (tl_row <= {1'b0, rows_m1});
  assign covered = accepted & run_slot;
  assign outside = ((stripe_index == 5'd0) & (tl_col < 8'(APRON))) | (last_stripe & (tl_col >= CORE_END));

  // Status
  logic [2:0] status_set;
  logic [2:0] clear_seen;
  logic [2:0] clear_now;

  assign status_set[0] = run_slot & ~accepted & ready_used;
  assign status_set[1] = covered & (beat_last != (tl_col == LAST_COL));
  assign status_set[2] = accepted & beat_user & busy_before;

  // The clear strobe is one ctrl cycle long, so we act on its first core edge only.
  assign clear_now = status_clear & ~clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sticky <= '0;
      clear_seen <= '0;
    end else begin
      status_sticky <= (status_sticky & ~clear_now) | status_set;
      clear_seen <= status_clear;
    end
  end

  // Pixel copy
  // Slots without a beat carry zeros, and apron slots outside the frame keep
  // their color and depth with zero coverage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= tl_valid;
    end
  end

  always_ff @(posedge clk) begin
    pixel_color <= covered ? beat_data[29:0] : 30'd0;
    pixel_coverage <= (covered & ~outside) ? beat_data[39:30] : 10'd0;
    pixel_depth <= covered ? beat_data[51:40] : 12'd0;
  end

endmodule
