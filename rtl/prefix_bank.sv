module prefix_bank (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  fakeram7_256x34 u_ram (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
