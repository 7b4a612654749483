`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 12;
  localparam integer MAX_CYCLES = 16384;

  reg clk = 1'b0;
  reg [11:0] scan_in = 12'd0;
  wire [11:0] scan_out;
  reg [11:0] seen [0:MAX_CYCLES-1];
  integer length [0:CHAINS-1];
  integer cycles;
  integer chain;
  integer cycle;
  integer failed;
  integer value;

  // both clocks at 100 MHz, in phase, as in the shift mode's constraints
  always #5 clk = ~clk;

  qrd dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .hclk            (clk),
    .hresetn         (1'b1),
    .s_ch_tvalid     (1'b0),
    .s_ch_tdata      (64'd0),
    .s_ch_tlast      (1'b0),
    .s_ch_tready     (),
    .s_desc_tvalid   (1'b0),
    .s_desc_tdata    (64'd0),
    .s_desc_tready   (),
    .m_res_tvalid    (),
    .m_res_tdata     (),
    .m_res_tlast     (),
    .m_res_tready    (1'b1),
    .s_ahb_hsel      (1'b0),
    .s_ahb_hready    (1'b1),
    .s_ahb_haddr     (12'd0),
    .s_ahb_htrans    (2'b00),
    .s_ahb_hwrite    (1'b0),
    .s_ahb_hsize     (3'b010),
    .s_ahb_hwdata    (32'd0),
    .s_ahb_hreadyout (),
    .s_ahb_hresp     (),
    .s_ahb_hrdata    (),
    .irq             (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // a different pseudo-random stream on every chain
  function pattern(input integer chain, input integer cycle);
    reg [31:0] state;
    begin
      state = {chain[7:0], cycle[23:0]} ^ 32'h9e3779b9;
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      state = state * 32'h2c1b3c6d;
      pattern = state[16];
    end
  endfunction

  // cycles after which a chain of this length and polarity arrives the stream, from a 64-cycle window
  function arrives(input integer chain, input integer delay, input integer inverted);
    integer k;
    begin
      arrives = 1;
      for (k = cycles - 64; k < cycles; k = k + 1) begin
        if (seen[k][chain] !== (pattern(chain, k - delay + 1) ^ inverted[0])) begin
          arrives = 0;
        end
      end
    end
  endfunction

  task diagnose(input integer chain);
    integer delay;
    integer inverted;
    integer found;
    begin
      found = 0;
      for (delay = 1; delay <= cycles - 64; delay = delay + 1) begin
        for (inverted = 0; inverted < 2; inverted = inverted + 1) begin
          if (!found && arrives(chain, delay, inverted)) begin
            $display("chain %0d: the stream comes out after %0d cycles%0s", chain, delay,
                     inverted ? ", inverted" : "");
            found = 1;
          end
        end
      end
      if (!found) begin
        $display("chain %0d: the stream does not come out", chain);
      end
    end
  endtask

  initial begin
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] + 64 > cycles) begin
        cycles = length[chain] + 64;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("chains longer than %0d flops", MAX_CYCLES - 64);
      $finish;
    end

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      @(negedge clk);
      seen[cycle] = scan_out;
    end

    // every SDFH flop turns the bit over once, so a chain of odd length inverts
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (arrives(chain, length[chain], length[chain] % 2)) begin
        $display("chain %0d: %0d flops, stream out after %0d cycles%0s", chain, length[chain], length[chain],
                 length[chain] % 2 ? ", inverted" : "");
      end else begin
        failed = failed + 1;
        $display("chain %0d: %0d flops, %0sstream not out after %0d cycles", chain, length[chain],
                 length[chain] % 2 ? "inverted " : "", length[chain]);
        diagnose(chain);
      end
    end
    $display("FIGURE scan_chains_failed %0d", failed);
    $finish;
  end

endmodule
