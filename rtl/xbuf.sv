module xbuf #(
  parameter int PORTS = 2
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          stack_write,
  input  logic [3:0]                    stack_row,
  input  logic [7:0]                    stack_mask,
  input  logic [7:0][23:0]              stack_re,
  input  logic [7:0][23:0]              stack_im,
  output logic [7:0]                    stack_taken,

  input  logic [PORTS-1:0]              write_en,
  input  logic [PORTS-1:0][2:0]         write_column,
  input  logic [PORTS-1:0][3:0]         write_row,
  input  logic [PORTS-1:0][23:0]        write_re,
  input  logic [PORTS-1:0][23:0]        write_im,

  input  logic [PORTS-1:0]              read_en,
  input  logic [PORTS-1:0][2:0]         read_column,
  input  logic [PORTS-1:0][3:0]         read_row,
  input  logic [PORTS-1:0]              read_zero,
  output logic [PORTS-1:0][23:0]        read_re,
  output logic [PORTS-1:0][23:0]        read_im,

  input  logic [PORTS-1:0]              push_en,
  input  logic [PORTS-1:0][1:0]         push_queue,

  input  logic                          boundary_read,
  input  logic [2:0]                    boundary_column,
  input  logic [3:0]                    boundary_row,
  input  logic                          boundary_pop,
  input  logic [1:0]                    boundary_queue,
  input  logic                          boundary_load,
  input  logic [23:0]                   boundary_value,
  output logic [23:0]                   boundary_re,
  output logic [23:0]                   boundary_im
);

  // a row's x_j stays live for 2j slots, so column j holds 2j rows rounded up
  // to a power of two; column 0 also holds the raw rows of an extension
  function automatic int depth(input int column);
    if (column == 0) return 4;
    if (column == 1) return 4;
    if (column <= 3) return 8;
    return 16;
  endfunction

  // the sequencer never sends two units, or a unit and the boundary, to one
  // column in a cycle, so each column has a single read and write path
  logic [7:0][23:0] column_re;
  logic [7:0][23:0] column_im;

  for (genvar column = 0; column < 8; column++) begin : g_column
    localparam int DEPTH = depth(column);
    localparam int BITS = $clog2(DEPTH);

    logic [23:0] entry_re [DEPTH];
    logic [23:0] entry_im [DEPTH];
    logic [3:0]  read_at;
    logic        write;
    logic [3:0]  write_at;
    logic [23:0] write_value_re;
    logic [23:0] write_value_im;

    always_comb begin
      read_at = '0;
      write = 1'b0;
      write_at = stack_row;
      write_value_re = stack_re[column];
      write_value_im = stack_im[column];
      if (boundary_read && boundary_column == 3'(column)) begin
        read_at = boundary_row;
      end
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

    // a lane write goes first and the stacker retries the column
    assign stack_taken[column] = stack_write && stack_mask[column] && !write;

    always_ff @(posedge clk) begin
      if (write || stack_taken[column]) begin
        entry_re[write_at[BITS-1:0]] <= write_value_re;
        entry_im[write_at[BITS-1:0]] <= write_value_im;
      end
    end

    assign column_re[column] = entry_re[read_at[BITS-1:0]];
    assign column_im[column] = entry_im[read_at[BITS-1:0]];
  end

  // lane reads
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

  // new column of an extension: the last prefix step of each row hands its x
  // to the boundary through a queue for each job and candidate, because the
  // lanes read those columns in almost every cycle
  logic [3:0][3:0][23:0] queue_re;
  logic [3:0][3:0][23:0] queue_im;
  logic [3:0][1:0]       queue_write;
  logic [3:0][1:0]       queue_read;

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (push_en[port]) begin
        queue_re[push_queue[port]][queue_write[push_queue[port]]] <= write_re[port];
        queue_im[push_queue[port]][queue_write[push_queue[port]]] <= write_im[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (push_en[port]) begin
          queue_write[push_queue[port]] <= queue_write[push_queue[port]] + 2'd1;
        end
      end
      if (boundary_pop) begin
        queue_read[boundary_queue] <= queue_read[boundary_queue] + 2'd1;
      end
    end
  end

  // boundary read: the noise scale of an identity row, the queue head, or a
  // column that no lane reads in this cycle
  always_ff @(posedge clk) begin
    if (boundary_load) begin
      boundary_re <= boundary_value;
      boundary_im <= '0;
    end else if (boundary_pop) begin
      boundary_re <= queue_re[boundary_queue][queue_read[boundary_queue]];
      boundary_im <= queue_im[boundary_queue][queue_read[boundary_queue]];
    end else begin
      boundary_re <= column_re[boundary_column];
      boundary_im <= column_im[boundary_column];
    end
  end

endmodule
