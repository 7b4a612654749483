module cell_file #(
  parameter int PORTS = 2
) (
  input  logic                          clk,

  input  logic [PORTS-1:0][4:0]         read_addr,
  input  logic [PORTS-1:0]              read_zero,
  output logic [PORTS-1:0][23:0]        read_re,
  output logic [PORTS-1:0][23:0]        read_im,

  input  logic [PORTS-1:0]              write_en,
  input  logic [PORTS-1:0][4:0]         write_addr,
  input  logic [PORTS-1:0][23:0]        write_re,
  input  logic [PORTS-1:0][23:0]        write_im
);

  localparam int ENTRIES = 28;

  logic [23:0] cell_re [ENTRIES];
  logic [23:0] cell_im [ENTRIES];

  // write ports never meet on one entry
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (write_en[port]) begin
        cell_re[write_addr[port]] <= write_re[port];
        cell_im[write_addr[port]] <= write_im[port];
      end
    end
  end

  // registered reads, cleared for the first row of a job
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (read_zero[port]) begin
        read_re[port] <= '0;
        read_im[port] <= '0;
      end else begin
        read_re[port] <= cell_re[read_addr[port]];
        read_im[port] <= cell_im[read_addr[port]];
      end
    end
  end

endmodule
