module rst_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  // the raw reset reaches only the first stage, because the scan flops have no asynchronous clear
  logic [1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], reset_n};
  end

  assign rst = ~sync_q[1];

endmodule
