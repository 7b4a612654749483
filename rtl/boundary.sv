module boundary (
  input  logic               clk,
  input  logic               rst,

  input  logic               op_valid,
  input  logic [2:0]         op_col,
  input  logic               op_set,
  input  logic               op_first,
  input  logic signed [23:0] op_x_re,
  input  logic signed [23:0] op_x_im,

  output logic               rot_valid,
  output logic [2:0]         rot_col,
  output logic               rot_set,
  output logic [33:0]        rot_word,

  input  logic [2:0]         d_col,
  input  logic               d_set,
  output logic [47:0]        d_value
);

  // stage valid and operation tags
  logic [8:1]  valid;
  logic [3:0]  entry [1:8];
  logic        first [1:5];

  // column state, indexed by {set, column}
  logic [47:0] d_state [16];
  logic [27:0] r_state [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    entry[1] <= {op_set, op_col};
    first[1] <= op_first;
    for (int stage = 2; stage <= 8; stage++) begin
      entry[stage] <= entry[stage - 1];
    end
    for (int stage = 2; stage <= 5; stage++) begin
      first[stage] <= first[stage - 1];
    end
  end

  // stage 1: operand register
  logic signed [23:0] x_re [1:6];
  logic signed [23:0] x_im [1:6];

  always_ff @(posedge clk) begin
    x_re[1] <= op_x_re;
    x_im[1] <= op_x_im;
    for (int stage = 2; stage <= 6; stage++) begin
      x_re[stage] <= x_re[stage - 1];
      x_im[stage] <= x_im[stage - 1];
    end
  end

  // stage 2: partial squares
  // x is split at bit 12 here and rsqrt at bit 10 in stage 7, because a whole
  // product does not fit one cycle at the slow corner
  logic signed [11:0] re_high;
  logic signed [12:0] re_low;
  logic signed [11:0] im_high;
  logic signed [12:0] im_low;
  logic signed [23:0] re_high_square;
  logic signed [24:0] re_cross;
  logic signed [25:0] re_low_square;
  logic signed [23:0] im_high_square;
  logic signed [24:0] im_cross;
  logic signed [25:0] im_low_square;
  logic               x_zero [2:4];

  assign re_high = x_re[1][23:12];
  assign re_low = {1'b0, x_re[1][11:0]};
  assign im_high = x_im[1][23:12];
  assign im_low = {1'b0, x_im[1][11:0]};

  always_ff @(posedge clk) begin
    re_high_square <= re_high * re_high;
    re_cross <= re_high * re_low;
    re_low_square <= re_low * re_low;
    im_high_square <= im_high * im_high;
    im_cross <= im_high * im_low;
    im_low_square <= im_low * im_low;
    x_zero[2] <= x_re[1] == '0 && x_im[1] == '0;
    x_zero[3] <= x_zero[2];
    x_zero[4] <= x_zero[3];
  end

  // stage 3: squared magnitude
  logic signed [48:0] square_sum;
  logic [47:0]        magnitude;

  assign square_sum = (49'(re_high_square) <<< 24) + (49'(re_cross) <<< 13) + 49'(re_low_square) + (49'(im_high_square) <<< 24) + (49'(im_cross) <<< 13) + 49'(im_low_square);

  always_ff @(posedge clk) begin
    magnitude <= square_sum[47:0];
  end

  // stage 4: norm accumulation
  logic [47:0] d_old;
  logic [48:0] d_sum;
  logic [47:0] d_limited;
  logic [47:0] d_new [4:6];

  assign d_old = first[3] ? '0 : d_state[entry[3]];
  assign d_sum = d_old + magnitude;
  assign d_limited = d_sum[48] ? '1 : d_sum[47:0];

  always_ff @(posedge clk) begin
    d_new[4] <= d_limited;
    d_new[5] <= d_new[4];
    d_new[6] <= d_new[5];
    if (valid[3]) begin
      d_state[entry[3]] <= d_limited;
    end
  end

  // stage 5: normalize and read table
  logic [47:0] mantissa;
  logic [5:0]  shift;
  logic [15:0] scaled;
  logic [18:0] table_base;
  logic [10:0] table_step;
  logic [18:0] base;
  logic [10:0] step;
  logic [7:0]  fraction;
  logic [4:0]  exponent [5:8];
  logic        identity [5:8];

  normalize norm_unit (
    .value    (d_new[4]),
    .mantissa (mantissa),
    .shift    (shift)
  );

  assign scaled = shift[0] ? {1'b0, mantissa[47:33]} : mantissa[47:32];

  rsqrt_rom rsqrt_table (
    .index (scaled[15:8]),
    .base  (table_base),
    .step  (table_step)
  );

  // a zero norm has no reciprocal, so it gives the identity code like x = 0
  always_ff @(posedge clk) begin
    base <= table_base;
    step <= table_step;
    fraction <= scaled[7:0];
    exponent[5] <= shift[5:1];
    identity[5] <= x_zero[4] || d_new[4] == '0;
    for (int stage = 6; stage <= 8; stage++) begin
      exponent[stage] <= exponent[stage - 1];
      identity[stage] <= identity[stage - 1];
    end
  end

  // stage 6: interpolate, read old r
  logic [26:0] interpolated;
  logic [18:0] rsqrt;
  logic [27:0] r_old [6:8];

  // base - ((step * fraction + 128) >> 8) taken as one subtraction, to avoid a
  // second carry chain after the product
  assign interpolated = {base, 8'd127} - step * fraction;

  always_ff @(posedge clk) begin
    rsqrt <= interpolated[26:8];
    r_old[6] <= first[5] ? '0 : r_state[entry[5]];
    r_old[7] <= r_old[6];
    r_old[8] <= r_old[7];
  end

  // stage 7: partial products
  logic signed [9:0]  rsqrt_high;
  logic signed [10:0] rsqrt_low;
  logic [36:0]        cosine_high;
  logic [37:0]        cosine_low;
  logic signed [33:0] sine_re_high;
  logic signed [34:0] sine_re_low;
  logic signed [33:0] sine_im_high;
  logic signed [34:0] sine_im_low;
  logic [56:0]        r_high;
  logic [57:0]        r_low;

  assign rsqrt_high = {1'b0, rsqrt[18:10]};
  assign rsqrt_low = {1'b0, rsqrt[9:0]};

  always_ff @(posedge clk) begin
    cosine_high <= r_old[6] * rsqrt[18:10];
    cosine_low <= r_old[6] * rsqrt[9:0];
    sine_re_high <= x_re[6] * rsqrt_high;
    sine_re_low <= x_re[6] * rsqrt_low;
    sine_im_high <= x_im[6] * rsqrt_high;
    sine_im_low <= x_im[6] * rsqrt_low;
    r_high <= d_new[6] * rsqrt[18:10];
    r_low <= d_new[6] * rsqrt[9:0];
  end

  // stage 8: products
  logic [46:0]        cosine_product;
  logic signed [43:0] sine_re_product;
  logic signed [43:0] sine_im_product;
  logic [66:0]        r_product;

  always_ff @(posedge clk) begin
    cosine_product <= (47'(cosine_high) << 10) + 47'(cosine_low);
    sine_re_product <= (44'(sine_re_high) <<< 10) + 44'(sine_re_low);
    sine_im_product <= (44'(sine_im_high) <<< 10) + 44'(sine_im_low);
    r_product <= (67'(r_high) << 10) + 67'(r_low);
  end

  // stage 9: scale, round and limit
  logic [77:0]        cosine_scaled;
  logic signed [74:0] sine_re_scaled;
  logic signed [74:0] sine_im_scaled;
  logic [97:0]        r_scaled;
  logic [44:0]        cosine_rounded;
  logic signed [43:0] sine_re_rounded;
  logic signed [43:0] sine_im_rounded;
  logic [60:0]        r_rounded;
  logic [11:0]        cosine;
  logic [10:0]        sine_re;
  logic [10:0]        sine_im;
  logic [27:0]        r_new;

  assign cosine_scaled = 78'(cosine_product) << exponent[8];
  assign sine_re_scaled = 75'(sine_re_product) <<< exponent[8];
  assign sine_im_scaled = 75'(sine_im_product) <<< exponent[8];
  assign r_scaled = 98'(r_product) << exponent[8];

  assign cosine_rounded = 45'((cosine_scaled + (78'd1 << 32)) >> 33);
  assign sine_re_rounded = 44'((sine_re_scaled + (75'sd1 <<< 30)) >>> 31);
  assign sine_im_rounded = 44'((sine_im_scaled + (75'sd1 <<< 30)) >>> 31);
  assign r_rounded = 61'((r_scaled + (98'd1 << 36)) >> 37);

  assign cosine = cosine_rounded > 45'd4095 ? 12'd4095 : cosine_rounded[11:0];
  assign sine_re = sine_re_rounded > 44'sd1023 ? 11'sd1023 : sine_re_rounded < -44'sd1023 ? -11'sd1023 : sine_re_rounded[10:0];
  assign sine_im = sine_im_rounded > 44'sd1023 ? 11'sd1023 : sine_im_rounded < -44'sd1023 ? -11'sd1023 : sine_im_rounded[10:0];
  assign r_new = r_rounded > 61'd268435455 ? '1 : r_rounded[27:0];

  always_ff @(posedge clk) begin
    rot_col <= entry[8][2:0];
    rot_set <= entry[8][3];
    rot_word <= identity[8] ? '0 : {sine_im, sine_re, cosine};
    if (valid[8]) begin
      r_state[entry[8]] <= identity[8] ? r_old[8] : r_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rot_valid <= 1'b0;
    end else begin
      rot_valid <= valid[8];
    end
  end

  // norm read port
  always_ff @(posedge clk) begin
    d_value <= d_state[{d_set, d_col}];
  end

endmodule
