module cdc_handshake #(
  parameter int WIDTH         = 1,
  parameter int SETTLE_CYCLES = 15
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst,
  input  logic             dst_clear,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             req_q;
  logic             ack_q;
  logic             req_sync;
  logic             ack_sync;
  logic [WIDTH-1:0] data_q;
  logic [3:0]       settle_q;
  logic             launch;
  logic             capture;

  // source side
  assign src_busy  = req_q | ack_sync;
  assign src_ready = ~src_busy & (settle_q == '0);
  assign launch    = src_valid & src_ready;

  // A source reset can cut a request short while the destination is still sampling it.
  // The data register is therefore not reloaded until that pulse has surely passed.
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      req_q    <= 1'b0;
      settle_q <= 4'(SETTLE_CYCLES);
    end else begin
      if (launch) begin
        req_q <= 1'b1;
      end else if (ack_sync) begin
        req_q <= 1'b0;
      end
      if (settle_q != '0) begin
        settle_q <= settle_q - 1'b1;
      end
    end
  end

  always_ff @(posedge src_clk) begin
    if (launch) begin
      data_q <= src_data;
    end
  end

  cdc_sync #(.WIDTH(1)) u_sync_ack (
    .clk      (src_clk),
    .data_in  (ack_q),
    .data_out (ack_sync)
  );

  // destination side
  cdc_sync #(.WIDTH(1)) u_sync_req (
    .clk      (dst_clk),
    .data_in  (req_q),
    .data_out (req_sync)
  );

  // nothing is delivered in reset, and a request still up when reset ends counts as taken
  assign capture = req_sync & ~ack_q & ~dst_rst;

  always_ff @(posedge dst_clk) begin
    ack_q     <= req_sync;
    dst_valid <= capture;
  end

  always_ff @(posedge dst_clk) begin
    if (dst_clear) begin
      dst_data <= '0;
    end else if (capture) begin
      dst_data <= data_q;
    end
  end

endmodule
