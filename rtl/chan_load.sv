module chan_load (
  input  logic        clk,
  input  logic        rst,

  input  logic        s_ch_tvalid,
  input  logic [63:0] s_ch_tdata,
  input  logic        s_ch_tlast,
  output logic        s_ch_tready,

  input  logic        compute_side,
  input  logic        swap,

  output logic [7:0]  bank_write,
  output logic [7:0]  bank_addr,
  output logic [63:0] bank_data,

  output logic        load_full,
  output logic        load_bad,
  output logic        load_complete,
  output logic        load_discarded,
  output logic [31:0] load_count
);

  localparam int SUBBAND_BEATS = 1024;

  typedef enum logic [1:0] {
    EMPTY     = 2'b00,
    LOADING   = 2'b01,
    FULL_GOOD = 2'b10,
    FULL_BAD  = 2'b11
  } load_state_t;

  logic        ready_q;
  logic        accept;
  logic        beat_valid_q;
  logic        beat_last_q;
  logic [63:0] beat_data_q;

  // The ready register drops one cycle after the synchronised reset rises, so the port is
  // also masked with the reset itself to refuse beats in that cycle.
  assign s_ch_tready = ready_q & ~rst;
  assign accept      = s_ch_tvalid & s_ch_tready;

  // port registers, everything else works one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_last_q <= s_ch_tlast;
      beat_data_q <= s_ch_tdata;
    end
  end

  // load side state
  load_state_t state_q;
  load_state_t state_d;
  logic [10:0] beat_q;
  logic        in_range;
  logic        last_beat;
  logic        closing;
  logic [2:0]  bank;

  assign in_range  = ~beat_q[10];
  assign last_beat = (beat_q == 11'(SUBBAND_BEATS - 1));
  assign closing   = beat_valid_q & beat_last_q;
  assign bank      = {~compute_side, beat_q[5:4]};

  always_comb begin
    state_d = state_q;
    if (swap) begin
      state_d = EMPTY;
    end else if (closing & last_beat) begin
      state_d = FULL_GOOD;
    end else if (closing) begin
      state_d = FULL_BAD;
    end else if (beat_valid_q) begin
      state_d = LOADING;
    end
  end

  // ready falls on the edge that takes tlast and stays low until the swap
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q        <= EMPTY;
      ready_q        <= 1'b0;
      beat_q         <= '0;
      load_complete  <= 1'b0;
      load_discarded <= 1'b0;
      load_count     <= '0;
    end else begin
      state_q        <= state_d;
      ready_q        <= (swap | ~state_q[1]) & ~closing & ~(accept & s_ch_tlast);
      load_complete  <= closing & last_beat;
      load_discarded <= closing & ~last_beat;
      if (closing) begin
        beat_q <= '0;
      end else if (beat_valid_q & in_range) begin
        beat_q <= beat_q + 1'b1;
      end
      if (load_complete) begin
        load_count <= load_count + 1'b1;
      end
    end
  end

  assign load_full = state_q[1];
  assign load_bad  = state_q[1] & state_q[0];

  // beats past the subband are taken but not written
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        bank_write[index] <= beat_valid_q & in_range & (bank == 3'(index));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid_q) begin
      bank_addr <= {beat_q[9:6], beat_q[3:0]};
      bank_data <= beat_data_q;
    end
  end

endmodule
