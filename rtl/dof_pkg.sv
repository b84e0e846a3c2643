// Lohr-DOF constants shared by the RTL units
package dof_pkg;

  // Pyramid depth. The memory plan supports exactly four levels, because the
  // 16-pixel apron and the memory row widths follow from it.
  localparam int LEVELS = 4;

  // Stripe geometry
  localparam int STRIPE_COLS = 160;
  localparam int CORE_COLS = 128;
  localparam int APRON = 16;
  localparam int LAG = 17;
  localparam int DRAIN_ROWS = 18;

  // Pipeline timing in core cycles
  localparam int LATENCY = 2744;
  localparam int WEIGHT_LATENCY = 4;
  localparam int LEVEL_LATENCY = 4;
  localparam int COMPOSITE_STAGES = 12;
  localparam int P0_DELAY = 6;

  // Premultiplied pixel: r [11:0], g [23:12], b [35:24], alpha [46:36]
  localparam int PIXEL_BITS = 47;

endpackage
