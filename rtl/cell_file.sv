module cell_file #(
  parameter int PORTS = 2
) (
  input  logic                          clk,

  input  logic [PORTS-1:0]              read_en,
  input  logic [PORTS-1:0][2:0]         read_column,
  input  logic [PORTS-1:0][2:0]         read_row,
  input  logic [PORTS-1:0]              read_zero,
  output logic [PORTS-1:0][23:0]        read_re,
  output logic [PORTS-1:0][23:0]        read_im,

  input  logic [PORTS-1:0]              write_en,
  input  logic [PORTS-1:0][2:0]         write_column,
  input  logic [PORTS-1:0][2:0]         write_row,
  input  logic [PORTS-1:0][23:0]        write_re,
  input  logic [PORTS-1:0][23:0]        write_im
);

  // cell (i, j) sits in column j at row i; units never meet on one column in a
  // cycle, so each column has a single read and write path
  logic [7:0][23:0] column_re;
  logic [7:0][23:0] column_im;

  assign column_re[0] = '0;
  assign column_im[0] = '0;

  for (genvar column = 1; column < 8; column++) begin : g_column
    logic [23:0] cell_re [column];
    logic [23:0] cell_im [column];
    logic [2:0]  read_at;
    logic        write;
    logic [2:0]  write_at;
    logic [23:0] write_value_re;
    logic [23:0] write_value_im;

    always_comb begin
      read_at = '0;
      write = 1'b0;
      write_at = '0;
      write_value_re = '0;
      write_value_im = '0;
      for (int port = 0; port < PORTS; port++) begin
        if (read_en[port] && read_column[port] == 3'(column)) begin
          read_at = read_row[port];
        end
        if (write_en[port] && write_column[port] == 3'(column)) begin
          write = 1'b1;
          write_at = write_row[port];
          write_value_re = write_re[port];
          write_value_im = write_im[port];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        cell_re[write_at] <= write_value_re;
        cell_im[write_at] <= write_value_im;
      end
    end

    assign column_re[column] = cell_re[read_at];
    assign column_im[column] = cell_im[read_at];
  end

  // registered reads, cleared for the first row of a job
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (read_zero[port]) begin
        read_re[port] <= '0;
        read_im[port] <= '0;
      end else begin
        read_re[port] <= column_re[read_column[port]];
        read_im[port] <= column_im[read_column[port]];
      end
    end
  end

endmodule
