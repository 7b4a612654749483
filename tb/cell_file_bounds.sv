module cell_file_bounds #(
  parameter int PORTS = 2
) (
  input logic                  clk,
  input logic [PORTS-1:0]      read_en,
  input logic [PORTS-1:0][2:0] read_column,
  input logic [PORTS-1:0][2:0] read_row,
  input logic [PORTS-1:0]      write_en,
  input logic [PORTS-1:0][2:0] write_column,
  input logic [PORTS-1:0][2:0] write_row
);

  // Column j holds rows 0 to j - 1 behind a 3-bit row address. The RTL drops a write past
  // the last row, but synthesis narrows the address and lands it on another row, so every
  // such access stops the run.
  always @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (write_en[port]) begin
        assert (write_row[port] < write_column[port])
        else $error("cell file write past the last row: port %0d, column %0d, row %0d",
                    port, write_column[port], write_row[port]);
      end
      if (read_en[port]) begin
        assert (read_row[port] < read_column[port])
        else $error("cell file read past the last row: port %0d, column %0d, row %0d",
                    port, read_column[port], read_row[port]);
      end
    end
  end

endmodule

// The sign-off bench may not reach inside the design, so this file is left out of its list and
// make rangecheck builds the bench with it.
bind cell_file cell_file_bounds #(.PORTS(PORTS)) u_bounds (.*);
