// Output stream registers
module dof_stream_out (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic [29:0] in_data,
  output logic [31:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  output logic m_axis_tuser
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else begin
      m_axis_tvalid <= in_valid & ~flush;
      m_axis_tlast <= in_valid & ~flush & in_last;
      m_axis_tuser <= in_valid & ~flush & in_first;
    end
  end

  always_ff @(posedge clk) begin
    m_axis_tdata[29:0] <= in_data;
  end

  assign m_axis_tdata[31:30] = 2'b00;

endmodule
