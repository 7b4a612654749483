// Stand-in for qrd with the irq register left without a reset. The four-state check must fail on it.
module qrd (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          s_ch_tvalid,
  input  logic [63:0]   s_ch_tdata,
  input  logic          s_ch_tlast,
  output logic          s_ch_tready,
  input  logic          s_desc_tvalid,
  input  logic [63:0]   s_desc_tdata,
  output logic          s_desc_tready,
  output logic          m_res_tvalid,
  output logic [127:0]  m_res_tdata,
  output logic          m_res_tlast,
  input  logic          m_res_tready,
  input  logic          s_ahb_hsel,
  input  logic          s_ahb_hready,
  input  logic [11:0]   s_ahb_haddr,
  input  logic [1:0]    s_ahb_htrans,
  input  logic          s_ahb_hwrite,
  input  logic [2:0]    s_ahb_hsize,
  input  logic [31:0]   s_ahb_hwdata,
  output logic          s_ahb_hreadyout,
  output logic          s_ahb_hresp,
  output logic [31:0]   s_ahb_hrdata,
  output logic          irq,
  input  logic          scan_en,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out
);

  logic [1:0] clk_sync;
  logic [1:0] hclk_sync;
  logic rst;
  logic hrst;
  logic event_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_sync <= '0;
    end else begin
      clk_sync <= {clk_sync[0], 1'b1};
    end
  end
  assign rst = !clk_sync[1];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hclk_sync <= '0;
    end else begin
      hclk_sync <= {hclk_sync[0], 1'b1};
    end
  end
  assign hrst = !hclk_sync[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      s_ch_tready <= 1'b0;
      s_desc_tready <= 1'b0;
      m_res_tvalid <= 1'b0;
      m_res_tlast <= 1'b0;
    end else begin
      s_ch_tready <= 1'b1;
      s_desc_tready <= 1'b1;
      m_res_tvalid <= s_desc_tvalid;
      m_res_tlast <= s_desc_tvalid;
    end
  end
  assign m_res_tdata = '0;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      s_ahb_hreadyout <= 1'b1;
      s_ahb_hresp <= 1'b0;
    end else begin
      s_ahb_hreadyout <= 1'b1;
      s_ahb_hresp <= 1'b0;
    end
  end
  assign s_ahb_hrdata = '0;

  // no reset here
  always_ff @(posedge hclk) begin
    event_seen <= event_seen | (s_ahb_hsel && s_ahb_hwrite);
  end
  assign irq = event_seen;

  assign scan_out = '0;

endmodule
