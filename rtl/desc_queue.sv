module desc_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  input  logic        s_desc_tvalid,
  input  logic [63:0] s_desc_tdata,
  output logic        s_desc_tready,

  output logic        desc_valid,
  output logic [63:0] desc_data,
  output logic [15:0] desc_seq,
  output logic [3:0]  desc_status,
  input  logic        desc_ready
);

  localparam logic [3:0] STATUS_OK             = 4'd0;
  localparam logic [3:0] STATUS_BAD_COUNT      = 4'd1;
  localparam logic [3:0] STATUS_STORE_TOO_LONG = 4'd3;
  localparam logic [3:0] STATUS_ZERO_NOISE     = 4'd4;

  logic        push;
  logic        pop;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [15:0] spare_seq;
  logic [3:0]  spare_status;
  logic [15:0] seq_q;
  logic        push_q;
  logic [15:0] seq_next;
  logic        head_valid_d;
  logic        spare_valid_d;
  logic        ready_q;

  logic [1:0]  mode;
  logic [3:0]  count;
  logic [7:0]  sigma;
  logic [3:0]  check;

  // masked with the reset for the cycle before the ready register clears
  assign s_desc_tready = ready_q & ~rst;
  assign push          = s_desc_tvalid & s_desc_tready;
  assign pop           = desc_valid & desc_ready;

  // checks on the descriptor alone, first failing one wins
  assign mode  = s_desc_tdata[1:0];
  assign count = s_desc_tdata[7:4];
  assign sigma = s_desc_tdata[15:8];

  always_comb begin
    check = STATUS_OK;
    if (mode == 2'd0 || mode == 2'd1) begin
      if (count == 4'd0 || count > 4'd8) begin
        check = STATUS_BAD_COUNT;
      end else if (mode == 2'd1 && count == 4'd8) begin
        check = STATUS_STORE_TOO_LONG;
      end else if (sigma == 8'd0) begin
        check = STATUS_ZERO_NOISE;
      end
    end else if (mode == 2'd2) begin
      if (count != 4'd1 && count != 4'd2) begin
        check = STATUS_BAD_COUNT;
      end
    end
  end

  // the count of pushes runs a cycle late so that s_desc_tvalid never enters
  // its carry chain. the pending push is added back to give the number taken
  assign seq_next = seq_q + 16'(push_q);

  // A push never meets a full queue, because ready is low while the spare entry is in use.
  assign head_valid_d  = spare_valid | push | (desc_valid & ~pop);
  assign spare_valid_d = (spare_valid | (push & desc_valid)) & ~pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid  <= 1'b0;
      spare_valid <= 1'b0;
      seq_q       <= '0;
      push_q      <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      desc_valid  <= head_valid_d;
      spare_valid <= spare_valid_d;
      ready_q     <= enable & ~spare_valid_d;
      seq_q       <= seq_next;
      push_q      <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & spare_valid) begin
      desc_data   <= spare_data;
      desc_seq    <= spare_seq;
      desc_status <= spare_status;
    end else if (push & (pop | ~desc_valid)) begin
      desc_data   <= s_desc_tdata;
      desc_seq    <= seq_next;
      desc_status <= check;
    end
  end

  always_ff @(posedge clk) begin
    if (push & desc_valid & ~pop) begin
      spare_data   <= s_desc_tdata;
      spare_seq    <= seq_next;
      spare_status <= check;
    end
  end

endmodule
