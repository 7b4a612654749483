module cdc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [1:0][WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], data_in};
  end

  assign data_out = sync_q[1];

endmodule
