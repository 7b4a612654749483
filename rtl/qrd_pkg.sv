package qrd_pkg;

  // unit latencies
  localparam int BOUNDARY_LATENCY = 10;
  localparam int LANE_LATENCY = 4;

  // norm accumulator width
  localparam int D_WIDTH = 48;

  // descriptor modes
  localparam logic [1:0] MODE_EVALUATE = 2'd0;
  localparam logic [1:0] MODE_STORE = 2'd1;
  localparam logic [1:0] MODE_EXTEND = 2'd2;
  localparam logic [1:0] MODE_SWAP = 2'd3;

  // result statuses
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BAD_COUNT = 4'd1;
  localparam logic [3:0] STATUS_NO_PREFIX = 4'd2;
  localparam logic [3:0] STATUS_STORE_TOO_LONG = 4'd3;
  localparam logic [3:0] STATUS_ZERO_NOISE = 4'd4;
  localparam logic [3:0] STATUS_UNLOADED = 4'd5;
  localparam logic [3:0] STATUS_BAD_LOAD = 4'd6;

  // job record handed to rate
  typedef struct packed {
    logic [15:0]       seq;
    logic [1:0]        mode;
    logic [3:0]        count;
    logic [3:0]        status;
    logic [1:0]        bank;
    logic [5:0]        cand_user;
    logic              cand_idx;
    logic [7:0]        sigma;
    logic [3:0]        first_layer;
    logic [111:0]      prefix_sinr;
    logic [19:0]       prefix_rate;
    logic [7:0][D_WIDTH-1:0] d;
  } job_record_t;

endpackage
