// Both return ports of the receiver around two copies of oshun_cpd, with the register clock divider
module oshun_chip (
  input         clk,

  input         return0_rst_n,
  input         return0_reg_rst_n,
  input         return0_s_axis_tvalid,
  output        return0_s_axis_tready,
  input  [23:0] return0_s_axis_tdata,
  output        return0_m_axis_tvalid,
  output [23:0] return0_m_axis_tdata,
  input         return0_s_axil_awvalid,
  output        return0_s_axil_awready,
  input  [11:0] return0_s_axil_awaddr,
  input         return0_s_axil_wvalid,
  output        return0_s_axil_wready,
  input  [31:0] return0_s_axil_wdata,
  input  [3:0]  return0_s_axil_wstrb,
  output        return0_s_axil_bvalid,
  input         return0_s_axil_bready,
  output [1:0]  return0_s_axil_bresp,
  input         return0_s_axil_arvalid,
  output        return0_s_axil_arready,
  input  [11:0] return0_s_axil_araddr,
  output        return0_s_axil_rvalid,
  input         return0_s_axil_rready,
  output [31:0] return0_s_axil_rdata,
  output [1:0]  return0_s_axil_rresp,
  input         return0_scan_en,
  input         return0_test_mode,
  input  [7:0]  return0_scan_in,
  output [7:0]  return0_scan_out,

  input         return1_rst_n,
  input         return1_reg_rst_n,
  input         return1_s_axis_tvalid,
  output        return1_s_axis_tready,
  input  [23:0] return1_s_axis_tdata,
  output        return1_m_axis_tvalid,
  output [23:0] return1_m_axis_tdata,
  input         return1_s_axil_awvalid,
  output        return1_s_axil_awready,
  input  [11:0] return1_s_axil_awaddr,
  input         return1_s_axil_wvalid,
  output        return1_s_axil_wready,
  input  [31:0] return1_s_axil_wdata,
  input  [3:0]  return1_s_axil_wstrb,
  output        return1_s_axil_bvalid,
  input         return1_s_axil_bready,
  output [1:0]  return1_s_axil_bresp,
  input         return1_s_axil_arvalid,
  output        return1_s_axil_arready,
  input  [11:0] return1_s_axil_araddr,
  output        return1_s_axil_rvalid,
  input         return1_s_axil_rready,
  output [31:0] return1_s_axil_rdata,
  output [1:0]  return1_s_axil_rresp,
  input         return1_scan_en,
  input         return1_test_mode,
  input  [7:0]  return1_scan_in,
  output [7:0]  return1_scan_out
);

  wire clk_root;
  wire clk_matched;
  wire clk_trunk;
  wire clk_return0;
  wire clk_return1;
  wire divider_high;
  wire divider_next;
  wire reg_clk;
  wire reg_clk_trunk;
  wire reg_clk_return0;
  wire reg_clk_return1;

  // Clock root and the divider
  sg13g2_buf_8 u_clock_root (.A(clk), .X(clk_root));
  sg13g2_tiehi u_divider_tie (.L_HI(divider_high));
  sg13g2_dfrbpq_1 u_divider (.CLK(clk_root), .D(divider_next), .RESET_B(divider_high), .Q(reg_clk));
  sg13g2_inv_1 u_divider_toggle (.A(reg_clk), .Y(divider_next));

  // clk waits for the divider's clock-to-output, so that both clocks reach
  // the copies on the same edge
  sg13g2_dlygate4sd1_1 u_clock_match (.A(clk_root), .X(clk_matched));

  // A trunk for each clock, and a driver beside each copy
  sg13g2_buf_16 u_clock_trunk (.A(clk_matched), .X(clk_trunk));
  sg13g2_buf_16 u_reg_clock_trunk (.A(reg_clk), .X(reg_clk_trunk));
  sg13g2_buf_8 u_clock_return0 (.A(clk_trunk), .X(clk_return0));
  sg13g2_buf_8 u_clock_return1 (.A(clk_trunk), .X(clk_return1));
  sg13g2_buf_8 u_reg_clock_return0 (.A(reg_clk_trunk), .X(reg_clk_return0));
  sg13g2_buf_8 u_reg_clock_return1 (.A(reg_clk_trunk), .X(reg_clk_return1));

  oshun_cpd u_return0 (
    .clk            (clk_return0),
    .reg_clk        (reg_clk_return0),
    .rst_n          (return0_rst_n),
    .reg_rst_n      (return0_reg_rst_n),
    .s_axis_tvalid  (return0_s_axis_tvalid),
    .s_axis_tready  (return0_s_axis_tready),
    .s_axis_tdata   (return0_s_axis_tdata),
    .m_axis_tvalid  (return0_m_axis_tvalid),
    .m_axis_tdata   (return0_m_axis_tdata),
    .s_axil_awvalid (return0_s_axil_awvalid),
    .s_axil_awready (return0_s_axil_awready),
    .s_axil_awaddr  (return0_s_axil_awaddr),
    .s_axil_wvalid  (return0_s_axil_wvalid),
    .s_axil_wready  (return0_s_axil_wready),
    .s_axil_wdata   (return0_s_axil_wdata),
    .s_axil_wstrb   (return0_s_axil_wstrb),
    .s_axil_bvalid  (return0_s_axil_bvalid),
    .s_axil_bready  (return0_s_axil_bready),
    .s_axil_bresp   (return0_s_axil_bresp),
    .s_axil_arvalid (return0_s_axil_arvalid),
    .s_axil_arready (return0_s_axil_arready),
    .s_axil_araddr  (return0_s_axil_araddr),
    .s_axil_rvalid  (return0_s_axil_rvalid),
    .s_axil_rready  (return0_s_axil_rready),
    .s_axil_rdata   (return0_s_axil_rdata),
    .s_axil_rresp   (return0_s_axil_rresp),
    .scan_en        (return0_scan_en),
    .test_mode      (return0_test_mode),
    .scan_in        (return0_scan_in),
    .scan_out       (return0_scan_out)
  );

  oshun_cpd u_return1 (
    .clk            (clk_return1),
    .reg_clk        (reg_clk_return1),
    .rst_n          (return1_rst_n),
    .reg_rst_n      (return1_reg_rst_n),
    .s_axis_tvalid  (return1_s_axis_tvalid),
    .s_axis_tready  (return1_s_axis_tready),
    .s_axis_tdata   (return1_s_axis_tdata),
    .m_axis_tvalid  (return1_m_axis_tvalid),
    .m_axis_tdata   (return1_m_axis_tdata),
    .s_axil_awvalid (return1_s_axil_awvalid),
    .s_axil_awready (return1_s_axil_awready),
    .s_axil_awaddr  (return1_s_axil_awaddr),
    .s_axil_wvalid  (return1_s_axil_wvalid),
    .s_axil_wready  (return1_s_axil_wready),
    .s_axil_wdata   (return1_s_axil_wdata),
    .s_axil_wstrb   (return1_s_axil_wstrb),
    .s_axil_bvalid  (return1_s_axil_bvalid),
    .s_axil_bready  (return1_s_axil_bready),
    .s_axil_bresp   (return1_s_axil_bresp),
    .s_axil_arvalid (return1_s_axil_arvalid),
    .s_axil_arready (return1_s_axil_arready),
    .s_axil_araddr  (return1_s_axil_araddr),
    .s_axil_rvalid  (return1_s_axil_rvalid),
    .s_axil_rready  (return1_s_axil_rready),
    .s_axil_rdata   (return1_s_axil_rdata),
    .s_axil_rresp   (return1_s_axil_rresp),
    .scan_en        (return1_scan_en),
    .test_mode      (return1_test_mode),
    .scan_in        (return1_scan_in),
    .scan_out       (return1_scan_out)
  );

endmodule
