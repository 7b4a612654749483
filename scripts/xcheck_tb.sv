`timescale 1ns/1ps

module xcheck_tb;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b1;
  reg hresetn = 1'b1;

  wire s_ch_tready;
  wire s_desc_tready;
  wire m_res_tvalid;
  wire [127:0] m_res_tdata;
  wire m_res_tlast;
  wire s_ahb_hreadyout;
  wire s_ahb_hresp;
  wire [31:0] s_ahb_hrdata;
  wire irq;
  wire [11:0] scan_out;

  always begin
    #0.508 clk = 1'b1;
    #0.509 clk = 1'b0;
  end

  always #1.25 hclk = ~hclk;

  // inputs idle, with a single AHB slave whose hready follows its own hreadyout
  qrd dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .s_ch_tvalid     (1'b0),
    .s_ch_tdata      (64'd0),
    .s_ch_tlast      (1'b0),
    .s_ch_tready     (s_ch_tready),
    .s_desc_tvalid   (1'b0),
    .s_desc_tdata    (64'd0),
    .s_desc_tready   (s_desc_tready),
    .m_res_tvalid    (m_res_tvalid),
    .m_res_tdata     (m_res_tdata),
    .m_res_tlast     (m_res_tlast),
    .m_res_tready    (1'b1),
    .s_ahb_hsel      (1'b0),
    .s_ahb_hready    (1'b1),
    .s_ahb_haddr     (12'd0),
    .s_ahb_htrans    (2'b00),
    .s_ahb_hwrite    (1'b0),
    .s_ahb_hsize     (3'b010),
    .s_ahb_hwdata    (32'd0),
    .s_ahb_hreadyout (s_ahb_hreadyout),
    .s_ahb_hresp     (s_ahb_hresp),
    .s_ahb_hrdata    (s_ahb_hrdata),
    .irq             (irq),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out)
  );

  reg clk_armed = 1'b0;
  reg hclk_armed = 1'b0;
  reg judge_scan_out = 1'b1;
  reg [8*12-1:0] phase = "power-up";
  reg [7:0] reported = 8'd0;
  integer unknown = 0;

  // count unknown samples, naming each output once
  task report(input integer index, input [8*16-1:0] signal);
    begin
      unknown = unknown + 1;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("unknown %0s from %0.3f ns, after reset %0s", signal, $realtime, phase);
      end
    end
  endtask

  always @(negedge clk) begin
    if (clk_armed) begin
      if (s_ch_tready !== 1'b0 && s_ch_tready !== 1'b1) report(0, "s_ch_tready");
      if (s_desc_tready !== 1'b0 && s_desc_tready !== 1'b1) report(1, "s_desc_tready");
      if (m_res_tvalid !== 1'b0 && m_res_tvalid !== 1'b1) report(2, "m_res_tvalid");
      if (m_res_tlast !== 1'b0 && m_res_tlast !== 1'b1) report(3, "m_res_tlast");
      if (judge_scan_out && ^scan_out === 1'bx) report(4, "scan_out");
    end
  end

  always @(negedge hclk) begin
    if (hclk_armed) begin
      if (s_ahb_hreadyout !== 1'b0 && s_ahb_hreadyout !== 1'b1) report(5, "s_ahb_hreadyout");
      if (s_ahb_hresp !== 1'b0 && s_ahb_hresp !== 1'b1) report(6, "s_ahb_hresp");
      if (irq !== 1'b0 && irq !== 1'b1) report(7, "irq");
    end
  end

  // A domain's outputs are judged from the fourth edge of its first reset on, which covers the
  // two-stage synchroniser. Later resets of either domain must keep them known throughout.
  task clk_reset(input integer cycles);
    begin
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      clk_armed = 1'b1;
      repeat (cycles - 4) @(posedge clk);
      rst_n = 1'b1;
    end
  endtask

  task hclk_reset(input integer cycles);
    begin
      hresetn = 1'b0;
      repeat (4) @(posedge hclk);
      hclk_armed = 1'b1;
      repeat (cycles - 4) @(posedge hclk);
      hresetn = 1'b1;
    end
  endtask

  // In a netlist scan_out is the last flop of each chain, which need not have a reset.
  initial begin
    if ($test$plusargs("netlist")) begin
      judge_scan_out = 1'b0;
    end

    phase = "both";
    fork
      clk_reset(40);
      hclk_reset(16);
    join
    repeat (300) @(posedge clk);

    phase = "rst_n";
    clk_reset(16);
    repeat (300) @(posedge clk);

    phase = "hresetn";
    hclk_reset(16);
    repeat (300) @(posedge clk);

    phase = "both again";
    fork
      clk_reset(40);
      hclk_reset(16);
    join
    repeat (300) @(posedge clk);

    $display("FIGURE xcheck_unknown_samples %0d", unknown);
    $finish;
  end

endmodule
