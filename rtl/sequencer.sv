module sequencer
  import qrd_pkg::*;
#(
  parameter int LANES = 4,
  localparam int UNITS = (LANES + 1) / 2
) (
  input  logic                         clk,
  input  logic                         rst,

  // descriptor queue
  input  logic                         desc_valid,
  input  logic [63:0]                  desc_data,
  input  logic [15:0]                  desc_seq,
  input  logic [3:0]                   desc_status,
  output logic                         desc_ready,

  // channel sides
  input  logic                         load_full,
  input  logic                         load_bad,
  output logic                         swap,
  output logic                         compute_side,
  output logic                         compute_valid,
  input  logic                         invalidate,

  // stacker
  output logic [7:0]                   boundary_slot,
  output logic                         job_head,
  output logic [1:0]                   job_valid,
  output logic [1:0]                   job_serial,
  output logic [1:0]                   job_extend,
  output logic [1:0][3:0]              job_count,
  output logic [1:0][7:0][5:0]         job_users,
  output logic [1:0][7:0]              job_start,
  input  logic [1:0]                   stacked_serial,
  input  logic [1:0][5:0]              stacked_rows,

  // boundary unit
  output logic                         op_valid,
  output logic [2:0]                   op_col,
  output logic                         op_set,
  output logic                         op_first,
  output logic                         op_x_read,
  output logic [2:0]                   op_x_column,
  output logic [3:0]                   op_x_row,
  output logic                         op_x_pop,
  output logic [1:0]                   op_x_queue,
  output logic                         op_x_load,
  output logic [23:0]                  op_x_value,
  input  logic                         rot_valid,
  input  logic [33:0]                  rot_word,
  output logic [2:0]                   d_col,
  output logic                         d_set,
  input  logic [D_WIDTH-1:0]           d_value,

  // lanes, cell file and x buffer
  output logic [UNITS-1:0]             cell_read_en,
  output logic [UNITS-1:0][2:0]        cell_read_column,
  output logic [UNITS-1:0][2:0]        cell_read_row,
  output logic [UNITS-1:0]             cell_read_zero,
  output logic [UNITS-1:0]             x_read_en,
  output logic [UNITS-1:0][2:0]        x_read_column,
  output logic [UNITS-1:0][3:0]        x_read_row,
  output logic [UNITS-1:0]             x_read_zero,
  output logic [UNITS-1:0]             lane_valid,
  output logic [UNITS-1:0]             lane_phase,
  output logic [UNITS-1:0][33:0]       lane_rot,
  output logic [UNITS-1:0]             cell_write_en,
  output logic [UNITS-1:0][2:0]        cell_write_column,
  output logic [UNITS-1:0][2:0]        cell_write_row,
  output logic [UNITS-1:0]             x_write_en,
  output logic [UNITS-1:0][2:0]        x_write_column,
  output logic [UNITS-1:0][3:0]        x_write_row,
  output logic [UNITS-1:0]             x_push_en,
  output logic [UNITS-1:0][1:0]        x_push_queue,

  // prefix banks
  output logic [3:0]                   prefix_read,
  output logic [3:0]                   prefix_write,
  output logic [3:0][7:0]              prefix_addr,
  output logic [33:0]                  prefix_write_data,
  input  logic [3:0][33:0]             prefix_read_data,

  // rate
  output logic                         record_valid,
  output job_record_t                  record,
  input  logic                         record_ready,
  input  logic                         result_taken,
  input  logic                         words_valid,
  input  logic [1:0]                   words_bank,
  input  logic [135:0]                 words_data,
  output logic                         words_ready,

  // status and clock enables
  output logic                         array_busy,
  output logic                         gate_array,
  output logic                         gate_boundary,
  output logic                         gate_stacker,
  output logic                         gate_rate,
  output logic                         gate_prefix
);

  localparam int BL = BOUNDARY_LATENCY;
  localparam int LL = LANE_LATENCY;
  localparam int SINGLE = LANES % 2;

  // countdowns from an issue to the first cycle its result may be used; the lone
  // lane of an odd count writes its new x a cycle late, so the lane waits carry
  // that cycle
  localparam int CELL_WAIT = LL + 1 + SINGLE;
  localparam int X_LANE_WAIT = LL + 1 + SINGLE;
  localparam int ROT_WAIT = BL;
  localparam int COLUMN_WAIT = 6;
  localparam int D_WAIT = BL + 1;

  // descriptor fields
  logic [1:0]       desc_mode;
  logic [1:0]       desc_bank;
  logic [3:0]       desc_count;
  logic [7:0]       desc_sigma;
  logic [7:0][5:0]  desc_users;

  assign desc_mode = desc_data[1:0];
  assign desc_bank = desc_data[3:2];
  assign desc_count = desc_data[7:4];
  assign desc_sigma = desc_data[15:8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      desc_users[k] = desc_data[16 + 6 * k +: 6];
    end
  end

  // job slots
  logic [1:0]       job_active;
  logic [1:0][1:0]  job_mode;
  logic [1:0][3:0]  job_width;
  logic [1:0][1:0]  job_bank;
  logic [1:0][7:0]  job_sigma;
  logic [1:0][15:0] job_seq;
  logic [1:0][7:0]  job_last;
  logic             job_tail;

  // job start, record release and store completion events
  logic             job_started;
  logic             builder_release;
  logic             finalize_done;

  // prefix side registers
  logic [3:0]       prefix_valid;
  logic [3:0][3:0]  prefix_users;
  logic [3:0][7:0]  prefix_sigma;

  // stream positions
  logic [7:0]       op_slot;
  logic [7:0]       lane_slot;

  assign boundary_slot = op_slot;
  assign job_valid = job_active;

  // local slot of each job
  function automatic logic [7:0] local_slot(input logic [7:0] slot, input logic [7:0] start);
    return slot - start + 8'd1;
  endfunction

  function automatic logic signed [9:0] row_at(input logic [7:0] t, input logic [3:0] col);
    return $signed({{2{t[7]}}, t}) - $signed({5'b0, col, 1'b0});
  endfunction

  // step of row m at a column, for a group of width users
  function automatic logic step_exists(input logic signed [9:0] m, input logic [2:0] col, input logic [3:0] width);
    logic signed [9:0] identity;
    identity = m - 10'sd32;
    if (m < 10'sd1) return 1'b0;
    if (m > 10'sd32 + $signed({6'b0, width})) return 1'b0;
    if (m > 10'sd32 && identity > $signed({7'b0, col}) + 10'sd1) return 1'b0;
    return 1'b1;
  endfunction

  // prefix word address of step (m, col)
  function automatic logic [7:0] word_address(input logic [5:0] m, input logic [2:0] col);
    logic [7:0] beam;
    logic [7:0] triangle;
    beam = {2'b0, m} - 8'd1;
    case (col)
      3'd0: triangle = 8'd0;
      3'd1: triangle = 8'd1;
      3'd2: triangle = 8'd3;
      3'd3: triangle = 8'd6;
      3'd4: triangle = 8'd10;
      3'd5: triangle = 8'd15;
      default: triangle = 8'd21;
    endcase
    if (m <= 6'd32) begin
      return {beam[4:0], 3'b0} - beam + {5'b0, col};
    end
    return 8'd224 + triangle + {2'b0, m} - 8'd33;
  endfunction

  // compact index of cell (i, j), i < j
  function automatic logic [4:0] cell_index(input logic [2:0] i, input logic [2:0] j);
    logic [4:0] base;
    case (i)
      3'd0: base = 5'd0;
      3'd1: base = 5'd7;
      3'd2: base = 5'd13;
      3'd3: base = 5'd18;
      3'd4: base = 5'd22;
      3'd5: base = 5'd25;
      default: base = 5'd27;
    endcase
    return base + {2'b0, j} - {2'b0, i} - 5'd1;
  endfunction

  // cells of an extension: candidate 0 in columns 7, 6 and 1 and candidate 1
  // in columns 5 to 2, so that the two units never share a column
  function automatic logic [5:0] extension_cell(input logic job, input logic candidate, input logic [2:0] col);
    logic [3:0] n;
    n = (job ? 4'd7 : 4'd0) + {1'b0, col};
    if (!candidate) begin
      if (n < 4'd7) return {n[2:0], 3'd7};
      if (n < 4'd13) return {3'(n - 4'd7), 3'd6};
      return {3'd0, 3'd1};
    end
    if (n < 4'd5) return {n[2:0], 3'd5};
    if (n < 4'd9) return {3'(n - 4'd5), 3'd4};
    if (n < 4'd12) return {3'(n - 4'd9), 3'd3};
    return {3'(n - 4'd12), 3'd2};
  endfunction

  function automatic logic slot_before(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference[7];
  endfunction

  // a job still has slots at or after this one; registered, because a stream
  // never moves on in the cycle after a move or a job start
  logic [1:0] op_covered;
  logic [1:0] lane_covered;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_covered <= '0;
      lane_covered <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        op_covered[q] <= job_active[q] && !slot_before(job_last[q], local_slot(op_slot, job_start[q]));
        lane_covered[q] <= job_active[q] && !slot_before(job_last[q], local_slot(lane_slot, job_start[q]));
      end
    end
  end

  // local slot of each job at each stream's slot and the one after, kept one
  // cycle ahead; a job's steps never come in the cycle after its start
  logic [1:0][7:0] op_local_here;
  logic [1:0][7:0] op_local_next;
  logic [1:0][7:0] lane_local_here;
  logic [1:0][7:0] lane_local_next;

  // step masks of the slot after each stream's own, bit 2 * column + job
  logic [15:0] op_next_mask;
  logic [13:0] lane_next_mask;
  logic [15:0] op_next_comb;
  logic [13:0] lane_next_comb;
  logic        op_next_ok;
  logic        lane_next_ok;

  always_comb begin
    logic [7:0] op_local;
    logic [7:0] lane_local;
    logic signed [9:0] m;
    op_next_comb = '0;
    lane_next_comb = '0;
    for (int q = 0; q < 2; q++) begin
      op_local = local_slot(op_slot + 8'd1, job_start[q]);
      lane_local = local_slot(lane_slot + 8'd1, job_start[q]);
      m = row_at(op_local, job_width[q]);
      if (job_active[q] && job_mode[q] == MODE_EXTEND) begin
        for (int c = 0; c < 2; c++) begin
          if (c < job_count[q] && m >= 10'sd1 && m <= 10'sd33 + $signed({6'b0, job_width[q]})) begin
            op_next_comb[2 * c + q] = 1'b1;
          end
        end
        for (int col = 0; col < 7; col++) begin
          if (col < job_width[q] && step_exists(row_at(lane_local, 4'(col)), 3'(col), job_width[q])) begin
            lane_next_comb[2 * col + q] = 1'b1;
          end
        end
      end
      if (job_active[q] && job_mode[q] != MODE_EXTEND) begin
        for (int col = 0; col < 8; col++) begin
          if (col < job_width[q] && step_exists(row_at(op_local, 4'(col)), 3'(col), job_width[q])) begin
            op_next_comb[2 * col + q] = 1'b1;
          end
        end
        for (int col = 0; col < 7; col++) begin
          if (col + 1 < job_width[q] && step_exists(row_at(lane_local, 4'(col)), 3'(col), job_width[q])) begin
            lane_next_comb[2 * col + q] = 1'b1;
          end
        end
      end
    end
  end

  // stacked rows, zero until the stacker has seen the job
  logic [1:0][5:0] stacked;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      stacked[q] = stacked_serial[q] == job_serial[q] ? stacked_rows[q] : 6'd0;
    end
  end

  // countdowns
  logic [27:0][2:0] cell_wait;
  logic [3:0][3:0]  x_lane_wait;

  // x values written for the boundary, by slot and by column (by job and
  // candidate in an extension), set at the lane write and cleared by the op
  logic [3:0][7:0]  x_marked;
  logic [1:0][7:0][3:0] column_wait;
  logic [1:0][6:0][3:0] rot_wait;
  logic [1:0][6:0]  rot_held;
  logic [1:0][4:0]  d_wait;

  // the same, as registered ready bits for the issue logic
  logic [27:0]      cell_ready;
  logic [3:0]       x_lane_ready;
  logic [1:0][6:0]  rot_ready;

  // lane step queue
  typedef struct packed {
    logic       valid;
    logic       job;
    logic [2:0] col;
    logic [5:0] m;
    logic [1:0] slot;
    logic       prev;
    logic       r_zero;
    logic       x_zero;
    logic       x_lane;
    logic       x_stack;
    logic [3:0] x_row;
    logic [7:0] word;
    logic [2:0] cells;
    logic [4:0] cell_base;
  } step_t;

  step_t [2:0] queue;
  logic  [2:0] cursor;
  logic  [4:0] cursor_cell;
  logic  [3:0] head_remaining;
  logic  [13:0] lane_mask;
  logic  queue_prev;

  assign queue_prev = (queue[0].valid && queue[0].prev) || (queue[1].valid && queue[1].prev) || (queue[2].valid && queue[2].prev);

  // boundary stream
  logic [15:0] op_mask;
  typedef struct packed {
    logic       valid;
    logic       job;
    logic [2:0] col;
    logic [2:0] norm_column;
    logic [5:0] m;
    logic       first;
    logic       sigma;
    logic       lane;
    logic       from_stack;
    logic       rot;
    logic [2:0] x_column;
    logic [3:0] x_row;
    logic [2:0] x_index;
  } op_t;

  op_t current_op;

  // lane pipeline: issue, bank read, operand read, lane
  logic [UNITS-1:0]       fetch_valid;
  logic [UNITS-1:0]       fetch_phase;
  logic [UNITS-1:0][5:0]  fetch_cell;
  logic [UNITS-1:0][2:0]  fetch_x_column;
  logic [UNITS-1:0][2:0]  fetch_x_source;
  logic [UNITS-1:0][3:0]  fetch_x_row;
  logic [UNITS-1:0]       fetch_mark;
  logic [UNITS-1:0][2:0]  fetch_mark_index;
  logic [UNITS-1:0][1:0]  fetch_mark_slot;
  logic [UNITS-1:0]       fetch_r_zero;
  logic [UNITS-1:0]       fetch_x_zero;
  logic [UNITS-1:0][3:0]  fetch_rot_index;
  logic [UNITS-1:0]       fetch_extend;
  logic [1:0]             fetch_bank;
  logic [7:0]             fetch_word;
  logic                   fetch_read;

  logic [UNITS-1:0]       read_valid;
  logic [UNITS-1:0]       read_phase;
  logic [UNITS-1:0][5:0]  read_cell;
  logic [UNITS-1:0][2:0]  read_x_column;
  logic [UNITS-1:0][2:0]  read_x_source;
  logic [UNITS-1:0][3:0]  read_x_row;
  logic [UNITS-1:0]       read_mark;
  logic [UNITS-1:0][2:0]  read_mark_index;
  logic [UNITS-1:0][1:0]  read_mark_slot;
  logic [UNITS-1:0]       read_r_zero;
  logic [UNITS-1:0]       read_x_zero;
  logic [UNITS-1:0][3:0]  read_rot_index;
  logic [UNITS-1:0]       read_extend;
  logic [1:0]             read_bank;

  logic [LL:0][UNITS-1:0]      write_valid;
  logic [LL:0][UNITS-1:0]      write_phase;
  logic [LL:0][UNITS-1:0][5:0] write_cell;
  logic [LL:0][UNITS-1:0][2:0] write_x_column;
  logic [LL:0][UNITS-1:0][3:0] write_x_row;
  logic [LL:0][UNITS-1:0]      write_mark;
  logic [LL:0][UNITS-1:0]      write_extend;
  logic [LL:0][UNITS-1:0][2:0] write_mark_index;
  logic [LL:0][UNITS-1:0][1:0] write_mark_slot;

  // lane issue
  logic                 extend_mode;
  logic [UNITS-1:0]     unit_free;
  logic [UNITS-1:0]     issue;
  logic [UNITS-1:0]     issue_entry;
  logic [UNITS-1:0][2:0] issue_j;
  logic [UNITS-1:0][4:0] issue_cell;
  logic [UNITS-1:0][5:0] issue_place;
  logic                 port_block;

  // registered mode: an extension never shares the array with another mode,
  // and a job's first step comes two cycles after its start at the earliest
  always_ff @(posedge clk) begin
    if (rst) begin
      extend_mode <= 1'b0;
    end else begin
      extend_mode <= (job_active[0] && job_mode[0] == MODE_EXTEND) || (job_active[1] && job_mode[1] == MODE_EXTEND);
    end
  end

  logic [3:0] next_cells;

  assign next_cells = {1'b0, queue[1].cells};

  function automatic logic x_ready(input step_t item, input logic [3:0] ready);
    if (!item.x_lane) return 1'b1;
    return ready[item.slot - 2'd2];
  endfunction

  always_comb begin
    logic blocked;
    logic ready;
    logic [3:0] spill;
    logic [4:0] cell_id;
    logic [5:0] place;
    logic [2:0] j;
    logic valid;
    step_t head;
    step_t item;
    issue = '0;
    issue_entry = '0;
    issue_j = '0;
    issue_cell = '0;
    issue_place = '0;
    place = '0;
    blocked = 1'b0;
    head = queue[0];
    ready = head.valid && !port_block && unit_free[0];
    if (job_count[head.job] == 4'd2) begin
      ready = ready && unit_free[UNITS > 1 ? 1 : 0];
    end
    if (!x_ready(head, x_lane_ready)) begin
      ready = 1'b0;
    end
    if (head.x_stack && stacked[head.job] < head.m) begin
      ready = 1'b0;
    end
    for (int k = 0; k < UNITS; k++) begin
      if (extend_mode) begin
        place = extension_cell(head.job, k[0], head.col);
        cell_id = cell_index(place[5:3], place[2:0]);
        if (k < 2 && 4'(k) < job_count[head.job] && !cell_ready[cell_id]) begin
          ready = 1'b0;
        end
      end
    end
    for (int k = 0; k < UNITS; k++) begin
      spill = 4'(k) - head_remaining;
      if (4'(k) < head_remaining) begin
        item = queue[0];
        j = cursor + 3'(k);
        cell_id = cursor_cell + 5'(k);
        valid = queue[0].valid;
      end else begin
        item = queue[1];
        j = queue[1].col + 3'd1 + spill[2:0];
        cell_id = queue[1].cell_base + {2'b0, spill[2:0]};
        valid = queue[1].valid && spill < next_cells;
      end
      if (!valid || !unit_free[k] || !cell_ready[cell_id]) begin
        blocked = 1'b1;
      end
      if (!rot_ready[item.slot[0]][item.col]) begin
        blocked = 1'b1;
      end
      if (!x_ready(item, x_lane_ready)) begin
        blocked = 1'b1;
      end
      for (int other = 0; other < k; other++) begin
        if (issue_j[other] == j) begin
          blocked = 1'b1;
        end
      end
      if (SINGLE == 1 && k < UNITS - 1 && fetch_valid[UNITS-1] && !fetch_phase[UNITS-1] && fetch_x_column[UNITS-1] == j) begin
        blocked = 1'b1;
      end
      if (extend_mode) begin
        issue_entry[k] = 1'b0;
        issue_j[k] = head.col;
        place = extension_cell(head.job, k[0], head.col);
        issue_cell[k] = cell_index(place[5:3], place[2:0]);
        issue_place[k] = place;
        issue[k] = ready && k < 2 && 4'(k) < job_count[head.job];
      end else begin
        issue_entry[k] = 4'(k) >= head_remaining;
        issue_j[k] = j;
        issue_cell[k] = cell_id;
        issue_place[k] = {item.col, j};
        issue[k] = !blocked;
      end
    end
  end

  // queue update
  logic [3:0] issued;
  logic       first_finished;
  logic       second_finished;

  always_comb begin
    issued = '0;
    for (int k = 0; k < UNITS; k++) begin
      issued = issued + {3'b0, issue[k]};
    end
    if (extend_mode) begin
      first_finished = issue[0];
      second_finished = 1'b0;
    end else begin
      first_finished = queue[0].valid && issued >= head_remaining;
      second_finished = first_finished && queue[1].valid && issued - head_remaining >= next_cells;
    end
  end

  // next step from the lane mask, or from the next slot's when the stream
  // moves on in the same cycle
  logic        lane_advance;

  assign lane_advance = lane_mask == '0 && lane_next_ok && !queue_prev && !slot_before(op_slot, lane_slot) && (lane_covered != '0);

  // an extension runs a slot from the last column back, so that the new row
  // from the stacker is needed last
  function automatic logic [4:0] pick_step(input logic [13:0] mask, input logic backward);
    logic [4:0] pick;
    pick = '0;
    for (int bit_index = 13; bit_index >= 0; bit_index--) begin
      if (mask[bit_index] && !(backward && pick[4])) begin
        pick = {1'b1, 4'(bit_index)};
      end
    end
    return pick;
  endfunction

  function automatic step_t make_step(input logic [4:0] pick, input logic [7:0] slot, input logic [7:0] t,
                                      input logic [3:0] width);
    step_t item;
    logic [2:0] col;
    logic signed [9:0] m;
    logic [7:0] row_slot;
    col = pick[3:1];
    m = row_at(t, {1'b0, col});
    row_slot = slot - {4'b0, col, 1'b0};
    item.valid = pick[4];
    item.job = pick[0];
    item.col = col;
    item.m = m[5:0];
    item.slot = slot[1:0];
    item.prev = 1'b0;
    item.r_zero = m == 10'sd1;
    item.x_zero = m > 10'sd32 && m - 10'sd32 == $signed({7'b0, col}) + 10'sd1;
    item.x_stack = col == 3'd0 && m <= 10'sd32;
    item.x_lane = !item.x_zero && !item.x_stack;
    item.x_row = row_slot[3:0];
    item.word = word_address(m[5:0], col);
    item.cells = 3'(width - {1'b0, col} - 4'd1);
    item.cell_base = cell_index(col, col + 3'd1);
    return item;
  endfunction

  // both candidates are formed before the advance is known
  logic [4:0]  lane_pick_here;
  logic [4:0]  lane_pick_next;
  logic [3:0]  lane_pick;
  logic        lane_pick_valid;
  step_t       lane_new;

  assign lane_pick_here = pick_step(lane_mask, extend_mode);
  assign lane_pick_next = pick_step(lane_next_mask, extend_mode);
  assign lane_pick = lane_advance ? lane_pick_next[3:0] : lane_pick_here[3:0];
  assign lane_pick_valid = lane_advance ? lane_pick_next[4] : lane_pick_here[4];
  assign lane_new = lane_advance
    ? make_step(lane_pick_next, lane_slot + 8'd1, lane_local_next[lane_pick_next[0]], job_width[lane_pick_next[0]])
    : make_step(lane_pick_here, lane_slot, lane_local_here[lane_pick_here[0]], job_width[lane_pick_here[0]]);

  // lane stream slot advance

  always_ff @(posedge clk) begin
    if (rst) begin
      queue <= '0;
      cursor <= '0;
      cursor_cell <= '0;
      head_remaining <= '0;
      lane_mask <= '0;
      lane_next_ok <= 1'b0;
      lane_next_mask <= '0;
      lane_slot <= '0;
    end else begin
      step_t [3:0] shifted;
      logic [2:0] new_cursor;
      logic [4:0] new_cursor_cell;
      logic [3:0] new_remaining;
      logic [3:0] spill;
      logic [13:0] mask_after;
      lane_next_mask <= lane_next_comb;
      lane_next_ok <= !job_started;

      // retire finished steps
      spill = issued - head_remaining;
      if (second_finished) begin
        shifted[0] = queue[2];
        shifted[1] = '0;
        shifted[2] = '0;
        new_cursor = queue[2].col + 3'd1;
        new_cursor_cell = queue[2].cell_base;
        new_remaining = {1'b0, queue[2].cells};
      end else if (first_finished) begin
        shifted[0] = queue[1];
        shifted[1] = queue[2];
        shifted[2] = '0;
        new_cursor = queue[1].col + 3'd1 + spill[2:0];
        new_cursor_cell = queue[1].cell_base + {2'b0, spill[2:0]};
        new_remaining = {1'b0, queue[1].cells} - spill;
      end else begin
        shifted[0] = queue[0];
        shifted[1] = queue[1];
        shifted[2] = queue[2];
        new_cursor = cursor + 3'(issued);
        new_cursor_cell = cursor_cell + 5'(issued);
        new_remaining = head_remaining - issued;
      end
      shifted[3] = '0;

      // next slot
      mask_after = lane_advance ? lane_next_mask : lane_mask;
      if (lane_advance) begin
        lane_slot <= lane_slot + 8'd1;
        lane_next_ok <= 1'b0;
        for (int e = 0; e < 3; e++) begin
          shifted[e].prev = shifted[e].valid;
        end
      end

      // feed one step
      if (lane_pick_valid && !shifted[2].valid) begin
        mask_after[lane_pick] = 1'b0;
        if (!shifted[0].valid) begin
          shifted[0] = lane_new;
          new_cursor = lane_new.col + 3'd1;
          new_cursor_cell = lane_new.cell_base;
          new_remaining = {1'b0, lane_new.cells};
        end else if (!shifted[1].valid) begin
          shifted[1] = lane_new;
        end else begin
          shifted[2] = lane_new;
        end
      end

      lane_mask <= mask_after;
      queue <= shifted[2:0];
      cursor <= new_cursor;
      cursor_cell <= new_cursor_cell;
      head_remaining <= new_remaining;
    end
  end

  // boundary stream: next op from the mask
  logic        op_advance;
  logic        op_issue;
  logic        op_load;

  assign op_advance = (op_mask == '0) && (!current_op.valid || op_issue) && op_next_ok && !slot_before(lane_slot, op_slot) && (op_covered != '0);
  assign op_load = !current_op.valid || op_issue;

  // local slots follow the stream moves
  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      op_local_here[q] <= local_slot(op_slot, job_start[q]) + {7'b0, op_advance};
      op_local_next[q] <= local_slot(op_slot, job_start[q]) + 8'd1 + {7'b0, op_advance};
      lane_local_here[q] <= local_slot(lane_slot, job_start[q]) + {7'b0, lane_advance};
      lane_local_next[q] <= local_slot(lane_slot, job_start[q]) + 8'd1 + {7'b0, lane_advance};
    end
  end

  // boundary issue check

  always_comb begin
    op_issue = current_op.valid;
    if (current_op.lane && !x_marked[op_slot[1:0] - 2'd2][current_op.x_index]) begin
      op_issue = 1'b0;
    end
    for (int k = 0; k < UNITS; k++) begin
      if (!extend_mode && !current_op.sigma && fetch_valid[k] && !fetch_x_zero[k] && fetch_x_source[k] == current_op.x_column) begin
        op_issue = 1'b0;
      end
    end
    if (current_op.from_stack && stacked[current_op.job] < current_op.m) begin
      op_issue = 1'b0;
    end
    if (column_wait[current_op.job][current_op.norm_column] != '0) begin
      op_issue = 1'b0;
    end
    if (current_op.rot && rot_held[op_slot[0]][current_op.col]) begin
      op_issue = 1'b0;
    end
  end

  // fields of the next op, for this slot and for the next
  function automatic logic [4:0] pick_op(input logic [15:0] mask);
    logic [4:0] pick;
    pick = '0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (mask[bit_index]) begin
        pick = {1'b1, 4'(bit_index)};
      end
    end
    return pick;
  endfunction

  function automatic op_t make_op(input logic [4:0] pick, input logic [7:0] slot, input logic [7:0] t,
                                  input logic extend, input logic [3:0] width);
    op_t op;
    logic [2:0] field;
    logic signed [9:0] m;
    logic [7:0] row_slot;
    logic sigma_row;
    logic stack_row;
    field = pick[3:1];
    if (extend) begin
      m = row_at(t, width);
      row_slot = slot - {3'b0, width, 1'b0};
    end else begin
      m = row_at(t, {1'b0, field});
      row_slot = slot - {4'b0, field, 1'b0};
    end
    op.valid = pick[4];
    op.job = pick[0];
    op.m = m[5:0];
    op.first = m == 10'sd1;
    op.x_row = row_slot[3:0];
    op.norm_column = field;
    if (extend) begin
      op.col = width[2:0];
      op.sigma = m == 10'sd33 + $signed({6'b0, width});
      op.lane = !op.sigma;
      op.from_stack = 1'b0;
      op.rot = 1'b0;
      op.x_column = 3'd7 - {1'b0, pick[0], 1'b0} - field;
      op.x_index = {1'b0, pick[0], field[0]};
    end else begin
      sigma_row = m > 10'sd32 && m - 10'sd32 == $signed({7'b0, field}) + 10'sd1;
      stack_row = field == 3'd0 && m <= 10'sd32;
      op.col = field;
      op.sigma = sigma_row;
      op.from_stack = stack_row;
      op.lane = !sigma_row && !stack_row;
      op.rot = {1'b0, field} + 4'd1 < width;
      op.x_column = field;
      op.x_index = field;
    end
    return op;
  endfunction

  logic [4:0] op_pick_here;
  logic [4:0] op_pick_next;
  logic [4:0] op_pick;
  op_t        op_new;

  assign op_pick_here = pick_op(op_mask);
  assign op_pick_next = pick_op(op_next_mask);
  assign op_pick = op_advance ? op_pick_next : op_pick_here;
  assign op_new = op_advance
    ? make_op(op_pick_next, op_slot + 8'd1, op_local_next[op_pick_next[0]], job_mode[op_pick_next[0]] == MODE_EXTEND, job_width[op_pick_next[0]])
    : make_op(op_pick_here, op_slot, op_local_here[op_pick_here[0]], job_mode[op_pick_here[0]] == MODE_EXTEND, job_width[op_pick_here[0]]);

  always_ff @(posedge clk) begin
    if (rst) begin
      op_slot <= '0;
      op_mask <= '0;
      op_next_mask <= '0;
      op_next_ok <= 1'b0;
      current_op.valid <= 1'b0;
    end else begin
      op_next_mask <= op_next_comb;
      op_next_ok <= !job_started && !op_advance;
      if (op_advance) begin
        op_slot <= op_slot + 8'd1;
      end
      if (op_load) begin
        op_mask <= op_advance ? op_next_mask : op_mask;
        current_op.valid <= op_pick[4];
        if (op_pick[4]) begin
          op_mask[op_pick[3:0]] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_load) begin
      current_op.job <= op_new.job;
      current_op.col <= op_new.col;
      current_op.norm_column <= op_new.norm_column;
      current_op.m <= op_new.m;
      current_op.first <= op_new.first;
      current_op.sigma <= op_new.sigma;
      current_op.lane <= op_new.lane;
      current_op.from_stack <= op_new.from_stack;
      current_op.rot <= op_new.rot;
      current_op.x_column <= op_new.x_column;
      current_op.x_index <= op_new.x_index;
      current_op.x_row <= op_new.x_row;
    end
  end

  // boundary operand stage
  logic        operand_valid;
  logic        operand_job;
  logic [2:0]  operand_column;
  logic        operand_first;
  logic        operand_store;
  logic        operand_rot;
  logic [3:0]  operand_rot_index;
  logic [1:0]  operand_bank;
  logic [7:0]  operand_word;

  
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      operand_valid <= op_issue;
      op_valid <= operand_valid;
    end
  end

  logic [2:0] operand_x_column;
  logic [3:0] operand_x_row;
  logic       operand_sigma;
  logic [7:0] operand_sigma_value;
  logic       operand_read;
  logic       operand_pop;
  logic [1:0] operand_queue;

  always_ff @(posedge clk) begin
    if (op_issue) begin
      operand_job <= current_op.job;
      operand_column <= current_op.norm_column;
      operand_first <= current_op.first;
      operand_store <= job_mode[current_op.job] == MODE_STORE;
      operand_rot <= current_op.rot;
      operand_rot_index <= {op_slot[0], current_op.col};
      operand_bank <= job_bank[current_op.job];
      operand_word <= word_address(current_op.m, current_op.col);
      operand_x_column <= current_op.x_column;
      operand_x_row <= current_op.x_row;
      operand_sigma <= current_op.sigma;
      operand_sigma_value <= job_sigma[current_op.job];
      operand_queue <= current_op.x_index[1:0];
    end
    operand_read <= op_issue && !current_op.sigma && !extend_mode;
    operand_pop <= op_issue && !current_op.sigma && extend_mode;
    op_col <= operand_column;
    op_set <= operand_job;
    op_first <= operand_first;
  end

  assign op_x_read = operand_read;
  assign op_x_pop = operand_pop;
  assign op_x_queue = operand_queue;
  assign op_x_row = operand_x_row;
  assign op_x_load = operand_sigma;
  assign op_x_value = {10'b0, operand_sigma_value, 6'b0};
  assign op_x_column = operand_x_column;

  // tags that travel with the op to the rotation output
  logic [BL:0]       tag_store;
  logic [BL:0]       tag_rot;
  logic [BL:0][3:0]  tag_rot_index;
  logic [BL:0][1:0]  tag_bank;
  logic [BL:0][7:0]  tag_word;

  always_ff @(posedge clk) begin
    tag_store <= {tag_store[BL-1:0], operand_store};
    tag_rot <= {tag_rot[BL-1:0], operand_rot};
    tag_rot_index <= {tag_rot_index[BL-1:0], operand_rot_index};
    tag_bank <= {tag_bank[BL-1:0], operand_bank};
    tag_word <= {tag_word[BL-1:0], operand_word};
  end

  // rotation set
  logic [1:0][6:0][33:0] rot_set;
  logic              store_write;

  always_ff @(posedge clk) begin
    if (rot_valid && tag_rot[BL]) begin
      rot_set[tag_rot_index[BL][3]][tag_rot_index[BL][2:0]] <= rot_word;
    end
  end

  assign store_write = rot_valid && tag_store[BL];

  // countdown registers, with their ready bits formed from the next values
  logic [27:0][2:0]     cell_wait_next;
  logic [3:0][3:0]      x_lane_wait_next;
  logic [1:0][6:0][3:0] rot_wait_next;
  logic [1:0][6:0]      rot_held_next;

  always_comb begin
    step_t item;
    for (int c = 0; c < 28; c++) begin
      cell_wait_next[c] = cell_wait[c] != '0 ? cell_wait[c] - 3'd1 : '0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      x_lane_wait_next[slot] = x_lane_wait[slot] != '0 ? x_lane_wait[slot] - 4'd1 : '0;
    end
    for (int q = 0; q < 2; q++) begin
      for (int col = 0; col < 7; col++) begin
        rot_wait_next[q][col] = rot_wait[q][col] != '0 ? rot_wait[q][col] - 4'd1 : '0;
      end
    end
    rot_held_next = rot_held;

    if (op_issue && current_op.rot) begin
      rot_held_next[op_slot[0]][current_op.col] = 1'b1;
      rot_wait_next[op_slot[0]][current_op.col] = 4'(ROT_WAIT);
    end

    for (int k = 0; k < UNITS; k++) begin
      item = issue_entry[k] ? queue[1] : queue[0];
      if (issue[k]) begin
        cell_wait_next[issue_cell[k]] = 3'(CELL_WAIT);
        x_lane_wait_next[item.slot] = 4'(X_LANE_WAIT);
      end
    end

    // rotation released by the last cell of its step
    if (!extend_mode && first_finished) begin
      rot_held_next[queue[0].slot[0]][queue[0].col] = 1'b0;
    end
    if (!extend_mode && second_finished) begin
      rot_held_next[queue[1].slot[0]][queue[1].col] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_wait <= '0;
      x_lane_wait <= '0;
      x_marked <= '0;
      column_wait <= '0;
      rot_wait <= '0;
      rot_held <= '0;
      d_wait <= '0;
      cell_ready <= '1;
      x_lane_ready <= '1;
      rot_ready <= '0;
    end else begin
      cell_wait <= cell_wait_next;
      x_lane_wait <= x_lane_wait_next;
      rot_wait <= rot_wait_next;
      rot_held <= rot_held_next;
      for (int c = 0; c < 28; c++) begin
        cell_ready[c] <= cell_wait_next[c] == '0;
      end
      for (int slot = 0; slot < 4; slot++) begin
        x_lane_ready[slot] <= x_lane_wait_next[slot] == '0;
      end
      for (int q = 0; q < 2; q++) begin
        for (int col = 0; col < 7; col++) begin
          rot_ready[q][col] <= rot_held_next[q][col] && rot_wait_next[q][col] == '0;
        end
      end

      for (int q = 0; q < 2; q++) begin
        for (int col = 0; col < 8; col++) begin
          if (column_wait[q][col] != '0) column_wait[q][col] <= column_wait[q][col] - 4'd1;
        end
        if (d_wait[q] != '0) d_wait[q] <= d_wait[q] - 5'd1;
      end

      if (op_issue) begin
        column_wait[current_op.job][current_op.norm_column] <= 4'(COLUMN_WAIT);
        d_wait[current_op.job] <= 5'(D_WAIT);
      end

      for (int k = 0; k < UNITS; k++) begin
        if (write_valid[LL][k] && write_mark[LL][k] && (SINGLE == 0 || k < UNITS - 1 || write_phase[LL][k])) begin
          x_marked[write_mark_slot[LL][k]][write_mark_index[LL][k]] <= 1'b1;
        end
      end
      if (op_issue && current_op.lane) begin
        x_marked[op_slot[1:0] - 2'd2][current_op.x_index] <= 1'b0;
      end
    end
  end

  // the lone lane of an odd count runs phase 1 in the cycle after phase 0
  always_comb begin
    unit_free = '1;
    if (SINGLE == 1) begin
      unit_free[UNITS-1] = !(fetch_valid[UNITS-1] && !fetch_phase[UNITS-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= '0;
      fetch_read <= 1'b0;
      read_valid <= '0;
      write_valid <= '0;
    end else begin
      for (int k = 0; k < UNITS; k++) begin
        if (SINGLE == 1 && k == UNITS - 1 && fetch_valid[k] && !fetch_phase[k]) begin
          fetch_phase[k] <= 1'b1;
        end else begin
          fetch_valid[k] <= issue[k];
          fetch_phase[k] <= 1'b0;
        end
      end
      fetch_read <= issue[0] && extend_mode;
      read_valid <= fetch_valid;
      write_valid <= {write_valid[LL-1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < UNITS; k++) begin
      if (issue[k] && !(SINGLE == 1 && k == UNITS - 1 && fetch_valid[k] && !fetch_phase[k])) begin
        step_t item;
        item = issue_entry[k] ? queue[1] : queue[0];
        fetch_cell[k] <= issue_place[k];
        fetch_r_zero[k] <= item.r_zero;
        fetch_x_zero[k] <= item.x_zero;
        fetch_x_row[k] <= item.x_row;
        fetch_mark_slot[k] <= item.slot;
        if (extend_mode) begin
          fetch_mark[k] <= {1'b0, item.col} + 4'd1 == job_width[item.job];
          fetch_mark_index[k] <= {1'b0, item.job, 1'(k)};
        end else begin
          fetch_mark[k] <= issue_j[k] == item.col + 3'd1;
          fetch_mark_index[k] <= issue_j[k];
        end
        fetch_rot_index[k] <= {item.slot[0], item.col};
        fetch_extend[k] <= extend_mode;
        if (extend_mode) begin
          fetch_x_column[k] <= 3'd7 - {1'b0, item.job, 1'b0} - 3'(k);
          fetch_x_source[k] <= item.x_stack ? {1'b0, item.job, 1'(k)} : 3'd7 - {1'b0, item.job, 1'b0} - 3'(k);
        end else begin
          fetch_x_column[k] <= issue_j[k];
          fetch_x_source[k] <= issue_j[k];
        end
      end
    end
    if (issue[0]) begin
      step_t head;
      head = queue[0];
      fetch_bank <= job_bank[head.job];
      fetch_word <= head.word;
    end
    read_phase <= fetch_phase;
    read_cell <= fetch_cell;
    read_x_column <= fetch_x_column;
    read_x_source <= fetch_x_source;
    read_x_row <= fetch_x_row;
    read_mark <= fetch_mark;
    read_mark_index <= fetch_mark_index;
    read_mark_slot <= fetch_mark_slot;
    read_r_zero <= fetch_r_zero;
    read_x_zero <= fetch_x_zero;
    read_rot_index <= fetch_rot_index;
    read_extend <= fetch_extend;
    read_bank <= fetch_bank;
    write_phase <= {write_phase[LL-1:0], read_phase};
    write_cell <= {write_cell[LL-1:0], read_cell};
    write_x_column <= {write_x_column[LL-1:0], read_x_column};
    write_x_row <= {write_x_row[LL-1:0], read_x_row};
    write_mark <= {write_mark[LL-1:0], read_mark};
    write_extend <= {write_extend[LL-1:0], read_extend};
    write_mark_index <= {write_mark_index[LL-1:0], read_mark_index};
    write_mark_slot <= {write_mark_slot[LL-1:0], read_mark_slot};
  end

  // operand reads and the rotation source register
  always_comb begin
    for (int k = 0; k < UNITS; k++) begin
      cell_read_en[k] = read_valid[k] && !read_r_zero[k];
      cell_read_row[k] = read_cell[k][5:3];
      cell_read_column[k] = read_cell[k][2:0];
    end
  end
  assign cell_read_zero = read_r_zero;
  assign x_read_en = read_valid & ~read_x_zero;
  assign x_read_column = read_x_source;
  assign x_read_row = read_x_row;
  assign x_read_zero = read_x_zero;

  // the lone lane keeps its word for phase 1, since the bank is read once
  always_ff @(posedge clk) begin
    for (int k = 0; k < UNITS; k++) begin
      if (read_phase[k]) begin
        lane_rot[k] <= lane_rot[k];
      end else if (read_extend[k]) begin
        lane_rot[k] <= prefix_read_data[read_bank];
      end else begin
        lane_rot[k] <= rot_set[read_rot_index[k][3]][read_rot_index[k][2:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= read_valid;
    end
    lane_phase <= read_phase;
  end

  // write back, one lane latency after the lane inputs
  always_comb begin
    for (int k = 0; k < UNITS; k++) begin
      if (SINGLE == 1 && k == UNITS - 1) begin
        cell_write_en[k] = write_valid[LL][k] && !write_phase[LL][k];
        x_write_en[k] = write_valid[LL][k] && write_phase[LL][k];
      end else begin
        cell_write_en[k] = write_valid[LL][k];
        x_write_en[k] = write_valid[LL][k];
      end
      cell_write_row[k] = write_cell[LL][k][5:3];
      cell_write_column[k] = write_cell[LL][k][2:0];
      x_write_column[k] = write_x_column[LL][k];
      x_write_row[k] = write_x_row[LL][k];
      x_push_en[k] = x_write_en[k] && write_mark[LL][k] && write_extend[LL][k];
      x_push_queue[k] = write_mark_index[LL][k][1:0];
    end
  end

  // dispatch
  logic        drained;
  logic        no_jobs;
  logic        same_mode;
  logic        start_ok;
  logic [3:0]  dynamic_status;
  logic [15:0] outstanding;
  logic [2:0]  finalize_count;
  logic        last_valid;
  logic [1:0]  last_mode;
  logic [7:0]  last_start;
  logic [7:0]  last_delta;
  logic        builder_busy;
  logic        error_send;
  logic        swap_send;
  logic        streams_level;
  logic [7:0]  start_floor;
  logic [7:0]  start_chain;
  logic [7:0]  start_slot;

  assign no_jobs = job_active == '0;
  assign drained = no_jobs && outstanding == '0 && !record_valid && finalize_count == '0;
  assign same_mode = last_valid && last_mode == desc_mode && !no_jobs;
  assign start_ok = !job_active[job_tail] && (same_mode || drained);

  always_comb begin
    dynamic_status = STATUS_OK;
    if (!compute_valid) begin
      dynamic_status = STATUS_UNLOADED;
    end else if (desc_mode == MODE_EXTEND && !prefix_valid[desc_bank]) begin
      dynamic_status = STATUS_NO_PREFIX;
    end
  end

  assign error_send = desc_valid && no_jobs && !record_valid && !builder_busy && (desc_status != STATUS_OK || (desc_mode != MODE_SWAP && start_ok && dynamic_status != STATUS_OK));
  assign swap_send = desc_valid && desc_status == STATUS_OK && desc_mode == MODE_SWAP && drained && !builder_busy && load_full;
  assign job_started = desc_valid && desc_status == STATUS_OK && desc_mode != MODE_SWAP && start_ok && dynamic_status == STATUS_OK;
  assign desc_ready = error_send || swap_send || job_started;

  // A stream that moves on in the cycle of a start enters a slot whose step mask was formed
  // without the new job, so the job starts after the slots that both streams hold next cycle.
  // A stream only moves on while it is not ahead of the other, so the later slot grows only
  // when the two stand level.
  assign streams_level = op_slot == lane_slot;
  assign start_floor = (slot_before(op_slot, lane_slot) ? lane_slot : op_slot)
                     + ((streams_level && (op_advance || lane_advance)) ? 8'd2 : 8'd1);
  assign start_chain = last_start + last_delta;
  assign start_slot = (!no_jobs && slot_before(start_floor, start_chain)) ? start_chain : start_floor;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_active <= '0;
      job_tail <= 1'b0;
      job_serial <= '0;
      last_valid <= 1'b0;
      compute_side <= 1'b0;
      compute_valid <= 1'b0;
      prefix_valid <= '0;
      swap <= 1'b0;
    end else begin
      swap <= swap_send;
      if (invalidate) begin
        prefix_valid <= '0;
      end
      if (swap_send) begin
        compute_side <= !compute_side;
        compute_valid <= !load_bad;
        prefix_valid <= '0;
      end
      if (job_started) begin
        job_active[job_tail] <= 1'b1;
        job_serial[job_tail] <= !job_serial[job_tail];
        job_tail <= !job_tail;
        last_valid <= 1'b1;
        last_mode <= desc_mode;
        last_start <= start_slot;
        if (desc_mode == MODE_EXTEND) begin
          last_delta <= 8'd33;
        end else begin
          last_delta <= 8'd31 + {4'b0, desc_count};
        end
        if (desc_mode == MODE_STORE) begin
          prefix_valid[desc_bank] <= 1'b0;
        end
      end
      if (finalize_done) begin
        prefix_valid[words_bank] <= 1'b1;
      end
      if (record_valid && record_ready && builder_release) begin
        job_active[job_head] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_started) begin
      job_mode[job_tail] <= desc_mode;
      job_bank[job_tail] <= desc_bank;
      job_seq[job_tail] <= desc_seq;
      job_start[job_tail] <= start_slot;
      job_users[job_tail] <= desc_users;
      if (desc_mode == MODE_EXTEND) begin
        job_width[job_tail] <= prefix_users[desc_bank];
        job_count[job_tail] <= desc_count;
        job_sigma[job_tail] <= prefix_sigma[desc_bank];
        job_extend[job_tail] <= 1'b1;
        job_last[job_tail] <= 8'd33 + {3'b0, prefix_users[desc_bank], 1'b0} + {4'b0, prefix_users[desc_bank]};
      end else begin
        job_width[job_tail] <= desc_count;
        job_count[job_tail] <= desc_count;
        job_sigma[job_tail] <= desc_sigma;
        job_extend[job_tail] <= 1'b0;
        job_last[job_tail] <= 8'd30 + {3'b0, desc_count, 1'b0} + {4'b0, desc_count};
      end
      if (desc_mode == MODE_STORE) begin
        prefix_users[desc_bank] <= desc_count;
        prefix_sigma[desc_bank] <= desc_sigma;
      end
    end
  end

  // result records, oldest job first
  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_PAUSE,
    BUILD_WORDS,
    BUILD_NORMS,
    BUILD_OFFER,
    BUILD_SECOND
  } build_t;

  build_t       build_state;
  logic [2:0]   build_index;
  logic [2:0]   build_capture_index;
  logic         build_capture;
  logic         build_word_capture;
  logic [1:0]   build_word_index;
  logic [1:0]   build_word_capture_index;
  logic [D_WIDTH-1:0] second_norm;
  logic         build_start;
  logic         head_done;
  logic [3:0]   head_norms;

  assign head_done = job_active[job_head] && slot_before(job_last[job_head], local_slot(op_slot, job_start[job_head])) && d_wait[job_head] == '0;
  assign head_norms = job_mode[job_head] == MODE_EXTEND ? job_count[job_head] : job_width[job_head];
  assign builder_busy = build_state != BUILD_IDLE;
  assign build_start = build_state == BUILD_IDLE && head_done && !record_valid;
  assign port_block = build_state == BUILD_PAUSE || build_state == BUILD_WORDS;

  always_ff @(posedge clk) begin
    if (rst) begin
      build_state <= BUILD_IDLE;
      job_head <= 1'b0;
      record_valid <= 1'b0;
      build_capture <= 1'b0;
      build_word_capture <= 1'b0;
      outstanding <= '0;
    end else begin
      build_capture <= 1'b0;
      build_word_capture <= 1'b0;
      if (record_valid && record_ready && !result_taken) begin
        outstanding <= outstanding + 16'd1;
      end else if (!(record_valid && record_ready) && result_taken) begin
        outstanding <= outstanding - 16'd1;
      end

      case (build_state)
        BUILD_IDLE: begin
          build_index <= '0;
          build_word_index <= '0;
          if (build_start) begin
            build_state <= job_mode[job_head] == MODE_EXTEND ? BUILD_PAUSE : BUILD_NORMS;
          end
        end

        BUILD_PAUSE: begin
          build_state <= BUILD_WORDS;
        end

        BUILD_WORDS: begin
          build_word_capture <= 1'b1;
          build_word_capture_index <= build_word_index;
          build_word_index <= build_word_index + 2'd1;
          if (build_word_index == 2'd3) begin
            build_state <= BUILD_NORMS;
          end
        end

        BUILD_NORMS: begin
          build_capture <= 1'b1;
          build_capture_index <= build_index;
          build_index <= build_index + 3'd1;
          if ({1'b0, build_index} + 4'd1 == head_norms) begin
            build_state <= BUILD_OFFER;
          end
        end

        BUILD_OFFER: begin
          if (!build_capture && !record_valid) begin
            record_valid <= 1'b1;
            build_state <= BUILD_SECOND;
          end
        end

        BUILD_SECOND: begin
          if (record_valid && record_ready) begin
            if (job_mode[job_head] == MODE_EXTEND && job_count[job_head] == 4'd2 && !record.cand_idx) begin
              record_valid <= 1'b1;
            end else begin
              record_valid <= 1'b0;
              job_head <= !job_head;
              build_state <= BUILD_IDLE;
            end
          end
        end

        default: begin
          build_state <= BUILD_IDLE;
        end
      endcase

      if (error_send || swap_send) begin
        record_valid <= 1'b1;
      end else if (build_state != BUILD_SECOND && record_valid && record_ready) begin
        record_valid <= 1'b0;
      end
    end
  end

  assign builder_release = build_state == BUILD_SECOND && !(job_mode[job_head] == MODE_EXTEND && job_count[job_head] == 4'd2 && !record.cand_idx);

  assign d_col = build_index;
  assign d_set = job_head;

  // record register, filled in place by the builder
  always_ff @(posedge clk) begin
    if (error_send || swap_send) begin
      record <= '0;
      record.seq <= desc_seq;
      record.mode <= desc_mode;
      record.bank <= desc_bank;
      record.sigma <= desc_sigma;
      if (swap_send) begin
        record.count <= '0;
        record.status <= load_bad ? STATUS_BAD_LOAD : STATUS_OK;
      end else begin
        record.count <= desc_count;
        record.status <= desc_status != STATUS_OK ? desc_status : dynamic_status;
      end
    end

    if (build_start) begin
      record <= '0;
      record.seq <= job_seq[job_head];
      record.mode <= job_mode[job_head];
      record.bank <= job_bank[job_head];
      record.sigma <= job_sigma[job_head];
      record.status <= STATUS_OK;
      if (job_mode[job_head] == MODE_EXTEND) begin
        record.count <= job_width[job_head] + 4'd1;
        record.first_layer <= job_width[job_head];
        record.cand_user <= job_users[job_head][0];
      end else begin
        record.count <= job_width[job_head];
      end
    end

    // prefix words 252 to 255
    if (build_word_capture) begin
      case (build_word_capture_index)
        2'd0: record.prefix_sinr[33:0] <= prefix_read_data[job_bank[job_head]];
        2'd1: record.prefix_sinr[67:34] <= prefix_read_data[job_bank[job_head]];
        2'd2: record.prefix_sinr[101:68] <= prefix_read_data[job_bank[job_head]];
        default: {record.prefix_rate, record.prefix_sinr[111:102]} <= prefix_read_data[job_bank[job_head]][29:0];
      endcase
    end

    // norms
    if (build_capture) begin
      if (job_mode[job_head] != MODE_EXTEND) begin
        record.d[build_capture_index] <= d_value;
      end else if (build_capture_index == 3'd0) begin
        record.d[job_width[job_head][2:0]] <= d_value;
      end else begin
        second_norm <= d_value;
      end
    end

    // second candidate
    if (build_state == BUILD_SECOND && record_valid && record_ready && !builder_release) begin
      record.cand_user <= job_users[job_head][1];
      record.cand_idx <= 1'b1;
      record.d[job_width[job_head][2:0]] <= second_norm;
    end
  end

  // prefix result words and side registers after a store
  logic [2:0] finalize_step;
  logic       finalize_write;

  assign finalize_write = words_valid && finalize_step != 3'd4 && !store_write;
  assign finalize_done = words_valid && finalize_step == 3'd4;
  assign words_ready = finalize_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      finalize_step <= '0;
      finalize_count <= '0;
    end else begin
      if (finalize_write) begin
        finalize_step <= finalize_step + 3'd1;
      end
      if (finalize_done) begin
        finalize_step <= '0;
      end
      if (record_valid && record_ready && record.mode == MODE_STORE && record.status == STATUS_OK && !finalize_done) begin
        finalize_count <= finalize_count + 3'd1;
      end else if (finalize_done && !(record_valid && record_ready && record.mode == MODE_STORE && record.status == STATUS_OK)) begin
        finalize_count <= finalize_count - 3'd1;
      end
    end
  end

  // prefix bank ports
  always_comb begin
    prefix_read = '0;
    prefix_write = '0;
    prefix_addr = '0;
    prefix_write_data = rot_word;
    for (int bank = 0; bank < 4; bank++) begin
      if (fetch_read && fetch_bank == 2'(bank)) begin
        prefix_read[bank] = 1'b1;
        prefix_addr[bank] = fetch_word;
      end
      if (build_state == BUILD_WORDS && job_bank[job_head] == 2'(bank)) begin
        prefix_read[bank] = 1'b1;
        prefix_addr[bank] = 8'd252 + {6'b0, build_word_index};
      end
      if (store_write && tag_bank[BL] == 2'(bank)) begin
        prefix_write[bank] = 1'b1;
        prefix_addr[bank] = tag_word[BL];
      end else if (finalize_write && words_bank == 2'(bank)) begin
        prefix_write[bank] = 1'b1;
        prefix_addr[bank] = 8'd252 + {5'b0, finalize_step};
      end
    end
    if (!store_write) begin
      prefix_write_data = words_data[34 * finalize_step[1:0] +: 34];
    end
  end

  // status and clock enables
  logic busy;

  assign busy = !no_jobs || outstanding != '0 || record_valid || finalize_count != '0 || words_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      array_busy <= 1'b0;
      gate_array <= 1'b0;
      gate_boundary <= 1'b0;
      gate_stacker <= 1'b0;
      gate_rate <= 1'b0;
      gate_prefix <= 1'b0;
    end else begin
      array_busy <= busy || desc_valid;
      gate_array <= desc_valid || !no_jobs;
      gate_boundary <= desc_valid || !no_jobs;
      gate_stacker <= desc_valid || !no_jobs;
      gate_rate <= desc_valid || busy;
      gate_prefix <= desc_valid || busy;
    end
  end

endmodule
