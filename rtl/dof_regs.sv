// AXI4-Lite register slave on the ctrl clock.
// A write lands at the edge where the later of its address and data is
// accepted, and BVALID then holds until BREADY. A read samples the registers at
// its address edge, so it returns the old value of a register written at that
// same edge. STATUS bits live in the core domain and are cleared by a one-cycle
// strobe.
module dof_regs (
  input  logic ctrl_clk,
  input  logic ctrl_rst_n,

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

  output logic [11:0] cfg_focus,
  output logic [11:0] cfg_gain,
  output logic [4:0] cfg_stripes_m1,
  output logic [11:0] cfg_rows_m1,
  output logic [127:0] cfg_weight,
  output logic [2:0] status_clear,
  input  logic [2:0] status_sticky,
  input  logic status_busy
);

  localparam logic [7:0] ADDR_FOCUS = 8'h00;
  localparam logic [7:0] ADDR_GAIN = 8'h04;
  localparam logic [7:0] ADDR_GEOMETRY = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_WEIGHT0 = 8'h10;
  localparam logic [7:0] ADDR_WEIGHT1 = 8'h14;
  localparam logic [7:0] ADDR_WEIGHT2 = 8'h18;
  localparam logic [7:0] ADDR_WEIGHT3 = 8'h1C;

  // Handshake registers
  logic awready_reg;
  logic wready_reg;
  logic arready_reg;
  logic address_held;
  logic data_held;
  logic [7:0] held_addr;
  logic [31:0] held_data;
  logic [3:0] held_strb;

  assign s_axil_awready = awready_reg & ctrl_rst_n;
  assign s_axil_wready = wready_reg & ctrl_rst_n;
  assign s_axil_arready = arready_reg & ctrl_rst_n;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Write channel
  logic address_taken;
  logic data_taken;
  logic address_ready;
  logic data_ready;
  logic write_now;
  logic [7:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;

  assign address_taken = s_axil_awvalid & awready_reg;
  assign data_taken = s_axil_wvalid & wready_reg;
  assign address_ready = address_held | address_taken;
  assign data_ready = data_held | data_taken;
  assign write_now = address_ready & data_ready;
  assign write_addr = address_held ? held_addr : s_axil_awaddr;
  assign write_data = data_held ? held_data : s_axil_wdata;
  assign write_strb = data_held ? held_strb : s_axil_wstrb;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      awready_reg <= 1'b1;
      wready_reg <= 1'b1;
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else if (write_now) begin
      awready_reg <= 1'b0;
      wready_reg <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bvalid) begin
      if (s_axil_bready) begin
        awready_reg <= 1'b1;
        wready_reg <= 1'b1;
        s_axil_bvalid <= 1'b0;
      end
    end else begin
      awready_reg <= ~address_ready;
      wready_reg <= ~data_ready;
      address_held <= address_ready;
      data_held <= data_ready;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (address_taken) begin
      held_addr <= s_axil_awaddr;
    end
    if (data_taken) begin
      held_data <= s_axil_wdata;
      held_strb <= s_axil_wstrb;
    end
  end

  // Configuration registers
  logic [31:0] weight_word [4];
  logic [31:0] geometry_word;
  logic [31:0] write_mask;

  assign write_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [31:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  logic [31:0] geometry_merged;

  assign geometry_word = {4'd0, cfg_rows_m1, 11'd0, cfg_stripes_m1};
  assign geometry_merged = merge(geometry_word, write_data, write_mask);

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      cfg_focus <= 12'h800;
      cfg_gain <= 12'h100;
      cfg_stripes_m1 <= 5'd29;
      cfg_rows_m1 <= 12'd2159;
      for (int k = 0; k < 4; k++) begin
        weight_word[k] <= '1;
      end
      status_clear <= '0;
    end else begin
      status_clear <= '0;
      if (write_now) begin
        case (write_addr)
          ADDR_FOCUS: cfg_focus <= 12'(merge({20'd0, cfg_focus}, write_data, write_mask));
          ADDR_GAIN: cfg_gain <= 12'(merge({20'd0, cfg_gain}, write_data, write_mask));
          ADDR_GEOMETRY: begin
            cfg_stripes_m1 <= geometry_merged[4:0];
            cfg_rows_m1 <= geometry_merged[27:16];
          end
          ADDR_STATUS: status_clear <= write_data[2:0] & {3{write_strb[0]}};
          ADDR_WEIGHT0: weight_word[0] <= merge(weight_word[0], write_data, write_mask);
          ADDR_WEIGHT1: weight_word[1] <= merge(weight_word[1], write_data, write_mask);
          ADDR_WEIGHT2: weight_word[2] <= merge(weight_word[2], write_data, write_mask);
          ADDR_WEIGHT3: weight_word[3] <= merge(weight_word[3], write_data, write_mask);
          default: ;
        endcase
      end
    end
  end

  assign cfg_weight = {weight_word[3], weight_word[2], weight_word[1], weight_word[0]};

  // Read channel
  logic [31:0] read_value;

  always_comb begin
    case (s_axil_araddr)
      ADDR_FOCUS: read_value = {20'd0, cfg_focus};
      ADDR_GAIN: read_value = {20'd0, cfg_gain};
      ADDR_GEOMETRY: read_value = geometry_word;
      ADDR_STATUS: read_value = {23'd0, status_busy, 5'd0, status_sticky};
      ADDR_WEIGHT0: read_value = weight_word[0];
      ADDR_WEIGHT1: read_value = weight_word[1];
      ADDR_WEIGHT2: read_value = weight_word[2];
      ADDR_WEIGHT3: read_value = weight_word[3];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      arready_reg <= 1'b1;
      s_axil_rvalid <= 1'b0;
    end else if (s_axil_arvalid & arready_reg) begin
      arready_reg <= 1'b0;
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rvalid & s_axil_rready) begin
      arready_reg <= 1'b1;
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (s_axil_arvalid & arready_reg) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
