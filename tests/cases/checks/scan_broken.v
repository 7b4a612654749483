// Twelve chains of three scan flops, except that chain 4 skips its middle flop and chain 7 has an
// extra inverter. scan_broken_chains.txt reports three flops on every chain.
module qrd (clk, rst_n, hclk, hresetn, s_ch_tvalid, s_ch_tdata, s_ch_tlast, s_ch_tready, s_desc_tvalid,
  s_desc_tdata, s_desc_tready, m_res_tvalid, m_res_tdata, m_res_tlast, m_res_tready, s_ahb_hsel, s_ahb_hready,
  s_ahb_haddr, s_ahb_htrans, s_ahb_hwrite, s_ahb_hsize, s_ahb_hwdata, s_ahb_hreadyout, s_ahb_hresp, s_ahb_hrdata,
  irq, scan_en, scan_in, scan_out);
  input clk, rst_n, hclk, hresetn;
  input s_ch_tvalid, s_ch_tlast;
  input [63:0] s_ch_tdata;
  output s_ch_tready;
  input s_desc_tvalid;
  input [63:0] s_desc_tdata;
  output s_desc_tready;
  output m_res_tvalid, m_res_tlast;
  output [127:0] m_res_tdata;
  input m_res_tready;
  input s_ahb_hsel, s_ahb_hready, s_ahb_hwrite;
  input [11:0] s_ahb_haddr;
  input [1:0] s_ahb_htrans;
  input [2:0] s_ahb_hsize;
  input [31:0] s_ahb_hwdata;
  output s_ahb_hreadyout, s_ahb_hresp, irq;
  output [31:0] s_ahb_hrdata;
  input scan_en;
  input [11:0] scan_in;
  output [11:0] scan_out;

  genvar chain;
  generate
    for (chain = 0; chain < 12; chain = chain + 1) begin : g_chain
      wire q0, q1, q2, link;
      SDFHx1_ASAP7_75t_R flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[chain]), .QN(q0));
      if (chain == 7) begin : g_inverted
        INVx1_ASAP7_75t_R extra (.A(q0), .Y(link));
      end else begin : g_plain
        assign link = q0;
      end
      SDFHx1_ASAP7_75t_R flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link), .QN(q1));
      SDFHx1_ASAP7_75t_L flop2 (.CLK(hclk), .D(1'b0), .SE(scan_en), .SI(chain == 4 ? q0 : q1), .QN(q2));
      BUFx2_ASAP7_75t_SL out (.A(q2), .Y(scan_out[chain]));
    end
  endgenerate

  assign s_ch_tready = 1'b0;
  assign s_desc_tready = 1'b0;
  assign m_res_tvalid = 1'b0;
  assign m_res_tlast = 1'b0;
  assign m_res_tdata = 128'd0;
  assign s_ahb_hreadyout = 1'b1;
  assign s_ahb_hresp = 1'b0;
  assign s_ahb_hrdata = 32'd0;
  assign irq = 1'b0;

endmodule
