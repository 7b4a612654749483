module ahb_regs #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        s_ahb_hsel,
  input  logic        s_ahb_hready,
  input  logic [11:0] s_ahb_haddr,
  input  logic [1:0]  s_ahb_htrans,
  input  logic        s_ahb_hwrite,
  input  logic [2:0]  s_ahb_hsize,
  input  logic [31:0] s_ahb_hwdata,
  output logic        s_ahb_hreadyout,
  output logic        s_ahb_hresp,
  output logic [31:0] s_ahb_hrdata,
  output logic        irq,

  input  logic        clk,
  input  logic        rst,
  output logic        enable,
  output logic        invalidate,
  input  logic        queue_busy,
  input  logic        array_busy,
  input  logic        result_busy,
  input  logic        compute_valid,
  input  logic        load_full,
  input  logic        load_bad,
  input  logic        load_discarded,
  input  logic        load_complete,
  input  logic        error_result,
  input  logic [31:0] result_count,
  input  logic [31:0] load_count,
  input  logic [31:0] error_count
);

  localparam logic [31:0] ID_VALUE = 32'h5152_4401;

  localparam logic [9:0] REG_ID           = 10'd0;
  localparam logic [9:0] REG_CTRL         = 10'd1;
  localparam logic [9:0] REG_STATUS       = 10'd2;
  localparam logic [9:0] REG_IRQ_STATUS   = 10'd3;
  localparam logic [9:0] REG_IRQ_ENABLE   = 10'd4;
  localparam logic [9:0] REG_COMMAND      = 10'd5;
  localparam logic [9:0] REG_RESULT_COUNT = 10'd6;
  localparam logic [9:0] REG_LOAD_COUNT   = 10'd7;
  localparam logic [9:0] REG_ERROR_COUNT  = 10'd8;
  localparam logic [9:0] REG_PARAMS       = 10'd9;

  // clk side: status and event sources
  logic [5:0]  status_q;
  logic [2:0]  event_pending_q;
  logic [2:0]  event_mask;
  logic        events_ready;

  always_ff @(posedge clk) begin
    status_q <= {enable, load_bad, load_full, compute_valid, queue_busy | array_busy | result_busy, rst};
  end

  assign event_mask = event_pending_q | {error_result, load_complete, load_discarded};

  always_ff @(posedge clk) begin
    if (rst | events_ready) begin
      event_pending_q <= '0;
    end else begin
      event_pending_q <= event_mask;
    end
  end

  // crossings
  logic        ctrl_enable_q;
  logic [5:0]  status_sync;
  logic [5:0]  status_prev;
  logic [5:0]  status_held;
  logic [5:0]  status_word;
  logic        engine_reset;
  logic [95:0] counts;
  logic        event_valid;
  logic [2:0]  event_data;
  logic        command_pending_q;
  logic        command_accept;
  logic        command_ready;
  logic        command_in_flight;

  cdc_sync #(.WIDTH(1)) u_sync_enable (
    .clk      (clk),
    .data_in  (ctrl_enable_q),
    .data_out (enable)
  );

  cdc_sync #(.WIDTH(6)) u_sync_status (
    .clk      (hclk),
    .data_in  (status_q),
    .data_out (status_sync)
  );

  assign engine_reset = status_sync[0];

  // coherent status word
  // Each bit has its own first stage, and one can resolve a cycle later than another, so a
  // word is taken only when two successive samples agree.
  assign status_word = (status_sync == status_prev) ? status_sync : status_held;

  always_ff @(posedge hclk) begin
    status_prev <= status_sync;
    status_held <= status_word;
  end

  // The settle times cover four destination and three source cycles after a source reset
  // at 983.04 MHz against 400 MHz. They must grow if either clock is slowed.
  // The counters are kept through the register reset, so their crossing goes on delivering in it.
  cdc_handshake #(.WIDTH(96), .SETTLE_CYCLES(15)) u_counters (
    .src_clk   (clk),
    .src_rst   (rst),
    .src_valid (1'b1),
    .src_data  ({error_count, load_count, result_count}),
    .src_ready (),
    .src_busy  (),
    .dst_clk   (hclk),
    .dst_rst   (1'b0),
    .dst_clear (engine_reset),
    .dst_valid (),
    .dst_data  (counts)
  );

  cdc_handshake #(.WIDTH(3), .SETTLE_CYCLES(15)) u_events (
    .src_clk   (clk),
    .src_rst   (rst),
    .src_valid (|event_mask),
    .src_data  (event_mask),
    .src_ready (events_ready),
    .src_busy  (),
    .dst_clk   (hclk),
    .dst_rst   (hrst),
    .dst_clear (hrst),
    .dst_valid (event_valid),
    .dst_data  (event_data)
  );

  cdc_handshake #(.WIDTH(1), .SETTLE_CYCLES(6)) u_command (
    .src_clk   (hclk),
    .src_rst   (hrst),
    .src_valid (command_pending_q),
    .src_data  (1'b1),
    .src_ready (command_ready),
    .src_busy  (command_in_flight),
    .dst_clk   (clk),
    .dst_rst   (rst),
    .dst_clear (rst),
    .dst_valid (invalidate),
    .dst_data  ()
  );

  // address phase capture, no reset so that a transfer in the first cycle after hresetn is kept
  logic       transfer;
  logic       cap_valid;
  logic [9:0] cap_addr;
  logic       cap_write;
  logic       cap_size_ok;

  assign transfer = s_ahb_hsel & s_ahb_hready & s_ahb_htrans[1];

  always_ff @(posedge hclk) begin
    if (s_ahb_hready) begin
      cap_valid   <= transfer;
      cap_addr    <= s_ahb_haddr[11:2];
      cap_write   <= s_ahb_hwrite;
      cap_size_ok <= (s_ahb_hsize == 3'b010);
    end
  end

  // register writes at the end of the data phase
  logic       write_commit;
  logic       ctrl_enable_d;
  logic [2:0] irq_enable_q;
  logic [2:0] irq_enable_d;
  logic [2:0] irq_status_q;
  logic [2:0] irq_status_d;
  logic [2:0] irq_clear;
  logic       command_busy;

  assign write_commit = cap_valid & cap_write & cap_size_ok & s_ahb_hreadyout & ~s_ahb_hresp;

  assign ctrl_enable_d = (write_commit && cap_addr == REG_CTRL) ? s_ahb_hwdata[0] : ctrl_enable_q;
  assign irq_enable_d  = (write_commit && cap_addr == REG_IRQ_ENABLE) ? s_ahb_hwdata[2:0] : irq_enable_q;
  assign irq_clear     = (write_commit && cap_addr == REG_IRQ_STATUS) ? s_ahb_hwdata[2:0] : 3'b000;
  assign irq_status_d  = (irq_status_q & ~irq_clear) | (event_valid ? event_data : 3'b000);

  // a command waits as pending while the handshake settles after an hclk reset
  assign command_accept = write_commit & (cap_addr == REG_COMMAND) & s_ahb_hwdata[0] & ~engine_reset
                        & ~command_pending_q & ~command_in_flight;
  assign command_busy   = command_pending_q | command_in_flight | command_accept;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      ctrl_enable_q     <= 1'b0;
      command_pending_q <= 1'b0;
      irq_enable_q      <= '0;
      irq_status_q      <= '0;
      irq               <= 1'b0;
    end else begin
      ctrl_enable_q     <= ctrl_enable_d;
      command_pending_q <= command_accept | (command_pending_q & ~command_ready);
      irq_enable_q      <= irq_enable_d;
      irq_status_q      <= irq_status_d;
      irq               <= |(irq_status_q & irq_enable_q);
    end
  end

  // A transfer held over the reset starts from the capture register, any other from the bus.
  logic        held;
  logic [2:0]  hold_q;
  logic [2:0]  hold_d;
  logic        start;
  logic        start_write;
  logic        start_size_ok;
  logic [9:0]  read_addr;
  logic [31:0] read_value;

  assign held          = |hold_q;
  assign start         = held | transfer;
  assign start_write   = held ? cap_write : s_ahb_hwrite;
  assign start_size_ok = held ? cap_size_ok : (s_ahb_hsize == 3'b010);
  assign read_addr     = held ? cap_addr : s_ahb_haddr[11:2];

  // Reads return the values after any write that ends in the same cycle, because the read
  // data register is loaded at that edge.
  always_comb begin
    case (read_addr)
      REG_ID:           read_value = ID_VALUE;
      REG_CTRL:         read_value = {31'd0, ctrl_enable_d};
      REG_STATUS:       read_value = {25'd0, command_busy, status_word};
      REG_IRQ_STATUS:   read_value = {29'd0, irq_status_d};
      REG_IRQ_ENABLE:   read_value = {29'd0, irq_enable_d};
      REG_RESULT_COUNT: read_value = counts[31:0];
      REG_LOAD_COUNT:   read_value = counts[63:32];
      REG_ERROR_COUNT:  read_value = counts[95:64];
      REG_PARAMS:       read_value = 32'(LANES);
      default:          read_value = 32'd0;
    endcase
  end

  // data phase response
  logic        hreadyout_d;
  logic        hresp_d;
  logic [31:0] hrdata_d;

  always_comb begin
    hreadyout_d = 1'b1;
    hresp_d     = 1'b0;
    hrdata_d    = 32'd0;
    hold_d      = 3'b000;
    if (hrst) begin
      // A transfer taken in reset is held for up to three cycles, enough to outlast the
      // synchronised reset after hresetn rises, and dropped if the reset lasts longer.
      hold_d      = {hold_q[1:0], transfer};
      hreadyout_d = ~(|hold_d);
    end else if (s_ahb_hresp & ~s_ahb_hreadyout) begin
      hresp_d = 1'b1;
    end else if (start & ~start_size_ok) begin
      hreadyout_d = 1'b0;
      hresp_d     = 1'b1;
    end else if (start & ~start_write) begin
      hrdata_d = read_value;
    end
  end

  always_ff @(posedge hclk) begin
    hold_q          <= hold_d;
    s_ahb_hreadyout <= hreadyout_d;
    s_ahb_hresp     <= hresp_d;
    s_ahb_hrdata    <= hrdata_d;
  end

endmodule
