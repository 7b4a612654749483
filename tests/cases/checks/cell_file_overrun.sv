// The cell file alone, driven through every legal cell of both ports and then one access past the
// last row of column 3 (+access=write or +access=read). The bench's row check must stop the run.
`timescale 1ns/1ps

module cell_file_overrun;

  logic                 clk = 1'b0;
  logic [1:0]           read_en = '0;
  logic [1:0][2:0]      read_column = '0;
  logic [1:0][2:0]      read_row = '0;
  logic [1:0]           read_zero = '0;
  logic [1:0][23:0]     read_re;
  logic [1:0][23:0]     read_im;
  logic [1:0]           write_en = '0;
  logic [1:0][2:0]      write_column = '0;
  logic [1:0][2:0]      write_row = '0;
  logic [1:0][23:0]     write_re = '0;
  logic [1:0][23:0]     write_im = '0;

  cell_file #(
    .PORTS (2)
  ) dut (.*);

  always #0.5 clk = ~clk;

  initial begin
    string access;
    int port;
    access = "write";
    void'($value$plusargs("access=%s", access));

    // legal cells, one port writing and the other reading the same cell
    for (int column = 1; column < 8; column++) begin
      for (int row = 0; row < column; row++) begin
        port = row % 2;
        @(negedge clk);
        write_en = '0;
        read_en = '0;
        write_en[port] = 1'b1;
        write_column[port] = 3'(column);
        write_row[port] = 3'(row);
        write_re[port] = 24'(16 * column + row);
        read_en[1 - port] = 1'b1;
        read_column[1 - port] = 3'(column);
        read_row[1 - port] = 3'(row);
      end
    end
    @(negedge clk);
    write_en = '0;
    read_en = '0;
    $display("legal cells passed");

    // one access past the last row
    @(negedge clk);
    if (access == "read") begin
      read_en[1] = 1'b1;
      read_column[1] = 3'd3;
      read_row[1] = 3'd3;
    end else begin
      write_en[1] = 1'b1;
      write_column[1] = 3'd3;
      write_row[1] = 3'd3;
    end
    @(negedge clk);
    write_en = '0;
    read_en = '0;
    repeat (2) @(negedge clk);
    $display("no error on a %s past the last row of column 3", access);
    $finish;
  end

endmodule
