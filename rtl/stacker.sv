module stacker (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [7:0]             boundary_slot,

  input  logic                   job_head,
  input  logic [1:0]             job_valid,
  input  logic [1:0]             job_serial,
  input  logic [1:0]             job_extend,
  input  logic [1:0][3:0]        job_count,
  input  logic [1:0][7:0][5:0]   job_users,
  input  logic [1:0][7:0]        job_start,

  output logic [3:0]             bank_read,
  output logic [7:0]             bank_addr,
  input  logic [3:0][63:0]       bank_data,

  output logic                   stack_write,
  output logic [3:0]             stack_row,
  output logic [7:0]             stack_mask,
  output logic [7:0][23:0]       stack_re,
  output logic [7:0][23:0]       stack_im,
  input  logic [7:0]             stack_taken,

  output logic [1:0]             stacked_serial,
  output logic [1:0][5:0]        stacked_rows
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    WRITE_EVEN,
    WRITE_ODD
  } state_t;

  state_t      state;
  logic        job;
  logic [3:0]  user;
  logic        capture;
  logic [2:0]  capture_column;
  logic [1:0]  capture_bank;
  logic [7:0]  column_mask;
  logic [7:0]  pending_mask;
  logic        row_done;
  logic [27:0] even_beam [8];
  logic [27:0] odd_beam [8];

  // job choice, older first; a job is stacked at 32 rows, the only count with bit 5
  logic        head_pending;
  logic        tail_pending;
  logic        pending;
  logic        next_job;

  assign head_pending = job_valid[job_head] && stacked_serial[job_head] == job_serial[job_head] && !stacked_rows[job_head][5];
  assign tail_pending = job_valid[!job_head] && stacked_serial[!job_head] == job_serial[!job_head] && !stacked_rows[!job_head][5];
  assign pending = head_pending || tail_pending;
  assign next_job = head_pending ? job_head : !job_head;

  // current user and its column
  logic [5:0]  user_index;
  logic [2:0]  user_column;
  logic [3:0]  pair;
  logic [7:0]  row_slot;
  logic [7:0]  lead;

  assign user_index = job_users[job][user[2:0]];
  assign user_column = job_extend[job] ? {1'b0, job, user[0]} : user[2:0];
  assign pair = stacked_rows[job][4:1];
  assign lead = row_slot - boundary_slot;

  // a row is written once the boundary has left the slot before it, because the
  // row that last held its entries is dead by then; the check is registered and
  // restarts with each row
  logic        row_open;

  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      row_slot <= job_start[job] + {3'b0, stacked_rows[job][4:0]};
    end else if (state == WRITE_EVEN && row_done) begin
      row_slot <= row_slot + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == DRAIN || (state == WRITE_EVEN && row_done)) begin
      row_open <= 1'b0;
    end else begin
      row_open <= lead == 8'd0 || lead == 8'd1 || lead[7];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      job <= 1'b0;
      user <= '0;
      capture <= 1'b0;
      stacked_serial <= '0;
      stacked_rows <= {6'd32, 6'd32};
    end else begin
      capture <= 1'b0;

      // new job in a slot
      for (int slot = 0; slot < 2; slot++) begin
        if (stacked_serial[slot] != job_serial[slot]) begin
          stacked_serial[slot] <= job_serial[slot];
          stacked_rows[slot] <= '0;
        end
      end

      case (state)
        IDLE: begin
          if (pending) begin
            job <= next_job;
            user <= '0;
            state <= READ;
          end
        end

        READ: begin
          capture <= 1'b1;
          capture_column <= user_column;
          capture_bank <= user_index[1:0];
          user <= user + 4'd1;
          if (user + 4'd1 == job_count[job]) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          state <= WRITE_EVEN;
        end

        WRITE_EVEN: begin
          if (row_done) begin
            stacked_rows[job] <= stacked_rows[job] + 6'd1;
            state <= WRITE_ODD;
          end
        end

        WRITE_ODD: begin
          if (row_done) begin
            stacked_rows[job] <= stacked_rows[job] + 6'd1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // bank reads
  always_comb begin
    bank_read = '0;
    if (state == READ) begin
      bank_read[user_index[1:0]] = 1'b1;
    end
  end

  assign bank_addr = {user_index[5:2], pair};

  // pair buffer
  always_ff @(posedge clk) begin
    if (state == READ && user == 4'd0) begin
      column_mask <= '0;
    end
    if (capture) begin
      even_beam[capture_column] <= {bank_data[capture_bank][29:16], bank_data[capture_bank][13:0]};
      odd_beam[capture_column] <= {bank_data[capture_bank][61:48], bank_data[capture_bank][45:32]};
      column_mask[capture_column] <= 1'b1;
    end
  end

  // row write, a column at a time where a lane is writing the same column
  assign stack_write = (state == WRITE_EVEN || state == WRITE_ODD) && row_open;
  assign stack_row = row_slot[3:0];
  assign stack_mask = pending_mask;
  assign row_done = stack_write && (pending_mask & ~stack_taken) == '0;

  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      pending_mask <= column_mask | (8'd1 << capture_column);
    end else if (state == WRITE_EVEN && row_done) begin
      pending_mask <= column_mask;
    end else if (stack_write) begin
      pending_mask <= pending_mask & ~stack_taken;
    end
  end

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      if (state == WRITE_ODD) begin
        stack_re[column] = {{4{odd_beam[column][13]}}, odd_beam[column][13:0], 6'b0};
        stack_im[column] = {{4{odd_beam[column][27]}}, odd_beam[column][27:14], 6'b0};
      end else begin
        stack_re[column] = {{4{even_beam[column][13]}}, even_beam[column][13:0], 6'b0};
        stack_im[column] = {{4{even_beam[column][27]}}, even_beam[column][27:14], 6'b0};
      end
    end
  end

endmodule
