// Lohr-DOF depth-of-field engine
module lohr_dof
  import dof_pkg::*;
(
  input  logic core_clk,
  input  logic ctrl_clk,
  input  logic core_rst_n,
  input  logic ctrl_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  output logic s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  output logic m_axis_tuser,

  input  logic [7:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [7:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Configuration and status
  logic [11:0] cfg_focus;
  logic [11:0] cfg_gain;
  logic [4:0] cfg_stripes_m1;
  logic [11:0] cfg_rows_m1;
  logic [127:0] cfg_weight;
  logic [2:0] status_clear;
  logic [2:0] status_sticky;
  logic status_busy;

  dof_regs u_regs (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst_n     (ctrl_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .cfg_focus      (cfg_focus),
    .cfg_gain       (cfg_gain),
    .cfg_stripes_m1 (cfg_stripes_m1),
    .cfg_rows_m1    (cfg_rows_m1),
    .cfg_weight     (cfg_weight),
    .status_clear   (status_clear),
    .status_sticky  (status_sticky),
    .status_busy    (status_busy)
  );

  // Input stream and timeline
  logic frame_start;
  logic tl_valid_next;
  logic tl_valid;
  logic [12:0] tl_row;
  logic [7:0] tl_col;
  logic stripe_start;
  logic abandon;
  logic [11:0] rows_m1;
  logic [4:0] stripe_index;
  logic pixel_valid;
  logic [29:0] pixel_color;
  logic [9:0] pixel_coverage;
  logic [11:0] pixel_depth;

  dof_stream_in u_stream_in (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (s_axis_tready),
    .cfg_rows_m1    (cfg_rows_m1),
    .cfg_stripes_m1 (cfg_stripes_m1),
    .status_clear   (status_clear),
    .frame_start    (frame_start),
    .tl_valid_next  (tl_valid_next),
    .tl_valid       (tl_valid),
    .tl_row         (tl_row),
    .tl_col         (tl_col),
    .stripe_start   (stripe_start),
    .abandon        (abandon),
    .rows_m1        (rows_m1),
    .stripe_index   (stripe_index),
    .pixel_valid    (pixel_valid),
    .pixel_color    (pixel_color),
    .pixel_coverage (pixel_coverage),
    .pixel_depth    (pixel_depth),
    .status_sticky  (status_sticky),
    .status_busy    (status_busy)
  );

  // Sequencing
  logic [11:0] shadow_focus;
  logic [11:0] shadow_gain;
  logic [127:0] shadow_weight;
  logic level_valid;
  logic [PIXEL_BITS-1:0] weight_pixel;
  logic flush;
  logic p0_valid;
  logic p0_frame_row;
  logic [12:0] p0_row;
  logic [7:0] p0_col;
  logic [PIXEL_BITS-1:0] p0_pixel;
  logic window_valid;
  logic window_first;
  logic window_last;
  logic [2:0] window_phase_x;
  logic [2:0] window_phase_y;
  logic datapath_enable;

  dof_sequencer u_sequencer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .frame_start     (frame_start),
    .cfg_focus       (cfg_focus),
    .cfg_gain        (cfg_gain),
    .cfg_weight      (cfg_weight),
    .shadow_focus    (shadow_focus),
    .shadow_gain     (shadow_gain),
    .shadow_weight   (shadow_weight),
    .tl_valid_next   (tl_valid_next),
    .tl_valid        (tl_valid),
    .tl_row          (tl_row),
    .tl_col          (tl_col),
    .abandon         (abandon),
    .rows_m1         (rows_m1),
    .stripe_index    (stripe_index),
    .pixel_valid     (pixel_valid),
    .weight_valid    (level_valid),
    .weight_pixel    (weight_pixel),
    .flush           (flush),
    .p0_valid        (p0_valid),
    .p0_frame_row    (p0_frame_row),
    .p0_row          (p0_row),
    .p0_col          (p0_col),
    .p0_pixel        (p0_pixel),
    .in_valid        (window_valid),
    .in_first        (window_first),
    .in_last         (window_last),
    .in_phase_x      (window_phase_x),
    .in_phase_y      (window_phase_y),
    .datapath_enable (datapath_enable)
  );

  // Datapath clock gate
  logic datapath_clk;

  dof_clock_gate u_datapath_gate (
    .clk       (core_clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // Input weighting and level selection
  logic [2:0] pixel_level;
  logic [5:0] pixel_frac;

  dof_weight u_weight (
    .clk         (datapath_clk),
    .in_color    (pixel_color),
    .in_coverage (pixel_coverage),
    .in_depth    (pixel_depth),
    .cfg_weight  (shadow_weight),
    .out_pixel   (weight_pixel)
  );

  dof_level_select u_level_select (
    .clk       (datapath_clk),
    .in_valid  (pixel_valid),
    .in_depth  (pixel_depth),
    .cfg_focus (shadow_focus),
    .cfg_gain  (shadow_gain),
    .out_valid (level_valid),
    .out_level (pixel_level),
    .out_frac  (pixel_frac)
  );

  // Full-resolution delay
  // Each 64-bit lane of a delay word holds P0 in bits 46:0, level bits 1:0 in
  // 48:47 and fraction bits 5:4 in 55:54. The other bits are always zero.
  localparam logic [255:0] DELAY_DATA_BITS = {4{64'h00C1_FFFF_FFFF_FFFF}};

  logic [3:0] delay_req_ce;
  logic [3:0] delay_req_we;
  logic [3:0][7:0] delay_req_addr;
  logic [255:0] delay_req_wdata;
  logic [3:0][255:0] delay_rd_data;
  logic [PIXEL_BITS-1:0] win_pixel;
  logic [2:0] win_level;
  logic [5:0] win_frac;

  dof_delay u_delay (
    .clk            (datapath_clk),
    .rst_n          (core_rst_n),
    .stripe_start   (stripe_start),
    .p0_valid       (p0_valid),
    .p0_frame_row   (p0_frame_row),
    .p0_row         (p0_row),
    .p0_col         (p0_col),
    .p0_pixel       (p0_pixel),
    .level_valid    (level_valid),
    .pixel_level    (pixel_level),
    .pixel_frac     (pixel_frac),
    .tl_valid       (tl_valid),
    .tl_row         (tl_row),
    .tl_col         (tl_col),
    .rows_m1        (rows_m1),
    .bank_req_ce    (delay_req_ce),
    .bank_req_we    (delay_req_we),
    .bank_req_addr  (delay_req_addr),
    .bank_req_wdata (delay_req_wdata),
    .bank_rd_data   (delay_rd_data),
    .win_pixel      (win_pixel),
    .win_level      (win_level),
    .win_frac       (win_frac)
  );

  dof_sram_256x256 #(
    .DATA_BITS (DELAY_DATA_BITS)
  ) u_delay_bank0 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .req_ce    (delay_req_ce[0]),
    .req_we    (delay_req_we[0]),
    .req_addr  (delay_req_addr[0]),
    .req_wdata (delay_req_wdata),
    .rd_data   (delay_rd_data[0])
  );

  dof_sram_256x256 #(
    .DATA_BITS (DELAY_DATA_BITS)
  ) u_delay_bank1 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .req_ce    (delay_req_ce[1]),
    .req_we    (delay_req_we[1]),
    .req_addr  (delay_req_addr[1]),
    .req_wdata (delay_req_wdata),
    .rd_data   (delay_rd_data[1])
  );

  dof_sram_256x256 #(
    .DATA_BITS (DELAY_DATA_BITS)
  ) u_delay_bank2 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .req_ce    (delay_req_ce[2]),
    .req_we    (delay_req_we[2]),
    .req_addr  (delay_req_addr[2]),
    .req_wdata (delay_req_wdata),
    .rd_data   (delay_rd_data[2])
  );

  dof_sram_256x256 #(
    .DATA_BITS (DELAY_DATA_BITS)
  ) u_delay_bank3 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .req_ce    (delay_req_ce[3]),
    .req_we    (delay_req_we[3]),
    .req_addr  (delay_req_addr[3]),
    .req_wdata (delay_req_wdata),
    .rd_data   (delay_rd_data[3])
  );

  // Pyramid, fill and coarse memories
  // A coarse word holds two pixels of 47 bits in bits 93:0. A filter-row word
  // holds two columns of partial sums, whose alpha sums never reach bit 15.
  localparam logic [127:0] FILTER_DATA_BITS = 128'h7FFF_FFFF_FFFF_FFFF_7FFF_FFFF_FFFF_FFFF;
  localparam logic [127:0] COARSE_DATA_BITS = 128'h0000_0000_3FFF_FFFF_FFFF_FFFF_FFFF_FFFF;

  logic fr_req_ce;
  logic fr_req_we;
  logic [7:0] fr_req_addr;
  logic [127:0] fr_req_wdata;
  logic [127:0] fr_rd_data;
  logic c1_req_ce;
  logic c1_req_we;
  logic [7:0] c1_req_addr;
  logic [127:0] c1_req_wdata;
  logic [127:0] c1_rd_data;
  logic c2_req_ce;
  logic c2_req_we;
  logic [7:0] c2_req_addr;
  logic [127:0] c2_req_wdata;
  logic [127:0] c2_rd_data;
  logic c3_req_ce;
  logic c3_req_we;
  logic [7:0] c3_req_addr;
  logic [127:0] c3_req_wdata;
  logic [127:0] c3_rd_data;
  logic [187:0] taps1;
  logic [187:0] taps2;
  logic [187:0] taps3;

  dof_pyramid u_pyramid (
    .clk          (datapath_clk),
    .rst_n        (core_rst_n),
    .flush        (flush),
    .stripe_start (stripe_start),
    .p0_valid     (p0_valid),
    .p0_row       (p0_row),
    .p0_col       (p0_col),
    .p0_pixel     (p0_pixel),
    .tl_valid     (tl_valid),
    .tl_row       (tl_row),
    .tl_col       (tl_col),
    .fr_req_ce    (fr_req_ce),
    .fr_req_we    (fr_req_we),
    .fr_req_addr  (fr_req_addr),
    .fr_req_wdata (fr_req_wdata),
    .fr_rd_data   (fr_rd_data),
    .c1_req_ce    (c1_req_ce),
    .c1_req_we    (c1_req_we),
    .c1_req_addr  (c1_req_addr),
    .c1_req_wdata (c1_req_wdata),
    .c1_rd_data   (c1_rd_data),
    .c2_req_ce    (c2_req_ce),
    .c2_req_we    (c2_req_we),
    .c2_req_addr  (c2_req_addr),
    .c2_req_wdata (c2_req_wdata),
    .c2_rd_data   (c2_rd_data),
    .c3_req_ce    (c3_req_ce),
    .c3_req_we    (c3_req_we),
    .c3_req_addr  (c3_req_addr),
    .c3_req_wdata (c3_req_wdata),
    .c3_rd_data   (c3_rd_data),
    .taps1        (taps1),
    .taps2        (taps2),
    .taps3        (taps3)
  );

  dof_sram_256x128 #(
    .DATA_BITS (FILTER_DATA_BITS)
  ) u_filter_rows (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .req_ce    (fr_req_ce),
    .req_we    (fr_req_we),
    .req_addr  (fr_req_addr),
    .req_wdata (fr_req_wdata),
    .rd_data   (fr_rd_data)
  );

  dof_sram_256x128 #(
    .DATA_BITS (COARSE_DATA_BITS)
  ) u_coarse1 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .req_ce    (c1_req_ce),
    .req_we    (c1_req_we),
    .req_addr  (c1_req_addr),
    .req_wdata (c1_req_wdata),
    .rd_data   (c1_rd_data)
  );

  dof_sram_256x128 #(
    .DATA_BITS (COARSE_DATA_BITS)
  ) u_coarse2 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .req_ce    (c2_req_ce),
    .req_we    (c2_req_we),
    .req_addr  (c2_req_addr),
    .req_wdata (c2_req_wdata),
    .rd_data   (c2_rd_data)
  );

  dof_sram_256x128 #(
    .DATA_BITS (COARSE_DATA_BITS)
  ) u_coarse3 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .req_ce    (c3_req_ce),
    .req_we    (c3_req_we),
    .req_addr  (c3_req_addr),
    .req_wdata (c3_req_wdata),
    .rd_data   (c3_rd_data)
  );

  // Compositing and output
  logic out_valid;
  logic out_first;
  logic out_last;
  logic [29:0] out_data;

  dof_composite u_composite (
    .clk        (datapath_clk),
    .rst_n      (core_rst_n),
    .flush      (flush),
    .in_valid   (window_valid),
    .in_first   (window_first),
    .in_last    (window_last),
    .in_pixel   (win_pixel),
    .in_level   (win_level),
    .in_frac    (win_frac),
    .in_phase_x (window_phase_x),
    .in_phase_y (window_phase_y),
    .in_taps1   (taps1),
    .in_taps2   (taps2),
    .in_taps3   (taps3),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_data   (out_data)
  );

  dof_stream_out u_stream_out (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .flush         (flush),
    .in_valid      (out_valid),
    .in_first      (out_first),
    .in_last       (out_last),
    .in_data       (out_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

endmodule
