// Single-port 256-bit SRAM with registered inputs and a read capture register
module dof_sram_256x256 #(
  parameter logic [255:0] DATA_BITS = '1
) (
  input  logic clk,
  input  logic scan_en,
  input  logic req_ce,
  input  logic req_we,
  input  logic [7:0] req_addr,
  input  logic [255:0] req_wdata,
  output logic [255:0] rd_data
);

  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata;
  logic read_pending;

  // Macro input registers
  always_ff @(posedge clk) begin
    macro_ce <= req_ce;
    macro_we <= req_we;
    macro_addr <= req_addr;
  end

  // The four delay banks share one write-data source. Their data registers
  // load only on a write to their own bank, so that each bank keeps its own
  // register beside the macro and idle banks see no toggling data. This is a
  // load enable and not a clock gate, because a gate near the clock root would
  // clock these registers well before the macro.
  // Bits outside DATA_BITS are always zero in the words that we write, so they
  // get no register and are written and read as zero.
  for (genvar i = 0; i < 256; i++) begin : g_write_bit
    if (DATA_BITS[i]) begin : g_data
      always_ff @(posedge clk) begin
        if (req_ce && req_we) begin
          macro_wdata[i] <= req_wdata[i];
        end
      end
    end else begin : g_zero
      assign macro_wdata[i] = 1'b0;
    end
  end

  fakeram7_256x256 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Read capture
  // The macro output is X in any cycle that follows an edge without a read, so
  // the capture register is loaded only in the cycle after a read edge. We gate
  // its clock rather than its data, because an enable mux would put the read
  // flag on every data bit.
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_pending <= macro_ce & ~macro_we;
  end

  dof_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  for (genvar i = 0; i < 256; i++) begin : g_read_bit
    if (DATA_BITS[i]) begin : g_data
      always_ff @(posedge capture_clk) begin
        rd_data[i] <= macro_rdata[i];
      end
    end else begin : g_zero
      assign rd_data[i] = 1'b0;
    end
  end

endmodule
