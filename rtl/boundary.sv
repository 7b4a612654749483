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

  // carry-save add, modulo 2^72
  function automatic logic [143:0] compress(input logic [71:0] a, input logic [71:0] b, input logic [71:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // thirteen rows to two in five levels
  function automatic logic [143:0] reduce(input logic [71:0] row [13]);
    logic [71:0] first_level [9];
    logic [71:0] second_level [6];
    logic [71:0] third_level [4];
    logic [71:0] fourth_level [3];

    for (int g = 0; g < 4; g++) begin
      {first_level[2 * g + 1], first_level[2 * g]} = compress(row[3 * g], row[3 * g + 1], row[3 * g + 2]);
    end
    first_level[8] = row[12];

    for (int g = 0; g < 3; g++) begin
      {second_level[2 * g + 1], second_level[2 * g]} = compress(first_level[3 * g], first_level[3 * g + 1], first_level[3 * g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      {third_level[2 * g + 1], third_level[2 * g]} = compress(second_level[3 * g], second_level[3 * g + 1], second_level[3 * g + 2]);
    end

    {fourth_level[1], fourth_level[0]} = compress(third_level[0], third_level[1], third_level[2]);
    fourth_level[2] = third_level[3];

    return compress(fourth_level[0], fourth_level[1], fourth_level[2]);
  endfunction

  // radix-4 booth digits of a multiplier, {negative, two, one} for each digit.
  // they are registered a stage ahead of the products to keep the decode and
  // its fanout out of the product stages
  function automatic logic [35:0] booth_digits(input logic [23:0] multiplier);
    logic [24:0] extended;
    logic [2:0]  digit;
    logic [35:0] digits;

    extended = {multiplier, 1'b0};
    for (int j = 0; j < 12; j++) begin
      digit = extended[2 * j +: 3];
      digits[3 * j] = digit[1] ^ digit[0];
      digits[3 * j + 1] = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      digits[3 * j + 2] = digit[2] & ~(digit[1] & digit[0]);
    end
    return digits;
  endfunction

  // booth product plus addend, as {carry, sum}. each row keeps width bits with
  // its sign bit inverted, and the constant this adds comes off the addend.
  // the negation bits are or-ed into the addend row, so the addend and bit
  // width - 1 must both lie above bit 2 * digits - 2.
  function automatic logic [143:0] multiply(input logic [71:0] multiplicand, input logic [35:0] digits_in, input logic [71:0] addend, input int width, input int digits);
    logic [71:0]  chosen;
    logic [71:0]  offset;
    logic [71:0]  row [13];

    offset = '0;
    for (int j = 0; j < 12; j++) begin
      if (j < digits) begin
        offset = offset + (72'(1) << (width - 1 + 2 * j));
      end
    end
    row[12] = addend - offset;
    for (int j = 0; j < 12; j++) begin
      if (j < digits) begin
        chosen = digits_in[3 * j] ? multiplicand : digits_in[3 * j + 1] ? multiplicand << 1 : '0;
        chosen = chosen ^ {72{digits_in[3 * j + 2]}};
        row[j] = ((chosen & ((72'(1) << width) - 1)) ^ (72'(1) << (width - 1))) << (2 * j);
        row[12][2 * j] = row[12][2 * j] | digits_in[3 * j + 2];
      end else begin
        row[j] = '0;
      end
    end

    return reduce(row);
  endfunction

  // square of a signed value as {carry, sum}, from the and-array of ~x for a
  // negative x, since x^2 = (~x)^2 + 2 (~x) + 1
  function automatic logic [143:0] square(input logic [23:0] value);
    logic [22:0] folded;
    logic [71:0] row [13];
    int          height [48];

    folded = value[22:0] ^ {23{value[23]}};
    for (int r = 0; r < 13; r++) begin
      row[r] = '0;
    end
    for (int c = 0; c < 48; c++) begin
      height[c] = 0;
    end

    for (int i = 0; i < 23; i++) begin
      row[height[2 * i]][2 * i] = folded[i];
      height[2 * i]++;
      for (int j = i + 1; j < 23; j++) begin
        row[height[i + j + 1]][i + j + 1] = folded[i] & folded[j];
        height[i + j + 1]++;
      end
      row[height[i + 1]][i + 1] = value[23] & folded[i];
      height[i + 1]++;
    end
    row[height[0]][0] = value[23];

    return reduce(row);
  endfunction

  // valid, tags and operands
  logic [9:1]         valid;
  logic [3:0]         entry [1:9];
  logic               first [1:9];
  logic               identity [2:9];
  logic signed [23:0] x_re [1:7];
  logic signed [23:0] x_im [1:7];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:1], op_valid};
    end
  end

  // D' is exact, so it is zero only for x = 0 and needs no zero detect
  always_ff @(posedge clk) begin
    entry[1] <= {op_set, op_col};
    first[1] <= op_first;
    identity[2] <= x_re[1] == '0 && x_im[1] == '0;
    for (int stage = 2; stage <= 9; stage++) begin
      entry[stage] <= entry[stage - 1];
      first[stage] <= first[stage - 1];
    end
    for (int stage = 3; stage <= 9; stage++) begin
      identity[stage] <= identity[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    x_re[1] <= op_x_re;
    x_im[1] <= op_x_im;
    for (int stage = 2; stage <= 7; stage++) begin
      x_re[stage] <= x_re[stage - 1];
      x_im[stage] <= x_im[stage - 1];
    end
  end

  // column state, indexed by {set, column}
  logic [47:0] d_state [16];
  logic [27:0] r_state [16];

  // squares, carry-save
  logic [143:0] re_square;
  logic [143:0] im_square;
  logic [47:0]  square_row [4];

  assign re_square = square(x_re[1]);
  assign im_square = square(x_im[1]);

  always_ff @(posedge clk) begin
    square_row[0] <= re_square[47:0];
    square_row[1] <= re_square[119:72];
    square_row[2] <= im_square[47:0];
    square_row[3] <= im_square[119:72];
  end

  // squared magnitude, and the old D read a cycle ahead of the accumulation
  // because ops on one column are at least two cycles apart
  logic [143:0] partial_sum;
  logic [143:0] square_sum;
  logic [47:0]  magnitude;
  logic [47:0]  d_old;

  assign partial_sum = compress(72'(square_row[0]), 72'(square_row[1]), 72'(square_row[2]));
  assign square_sum = compress(partial_sum[71:0], partial_sum[143:72], 72'(square_row[3]));

  always_ff @(posedge clk) begin
    magnitude <= square_sum[47:0] + square_sum[119:72];
    d_old <= first[2] ? '0 : d_state[entry[2]];
  end

  // norm accumulation
  logic [48:0] d_sum;
  logic [47:0] d_new [4:7];

  assign d_sum = d_old + magnitude;

  always_ff @(posedge clk) begin
    d_new[4] <= d_sum[48] ? '1 : d_sum[47:0];
    if (valid[3]) begin
      d_state[entry[3]] <= d_sum[48] ? '1 : d_sum[47:0];
    end
  end

  // normalize by pairs of bits
  logic [47:0] by_32;
  logic [47:0] by_16;
  logic [47:0] by_8;
  logic [47:0] by_4;
  logic [47:0] by_2;
  logic [4:0]  pairs;
  logic [4:0]  exponent;
  logic [15:0] scaled;

  assign pairs[4] = d_new[4][47:16] == '0;
  assign by_32 = pairs[4] ? d_new[4] << 32 : d_new[4];
  assign pairs[3] = by_32[47:32] == '0;
  assign by_16 = pairs[3] ? by_32 << 16 : by_32;
  assign pairs[2] = by_16[47:40] == '0;
  assign by_8 = pairs[2] ? by_16 << 8 : by_16;
  assign pairs[1] = by_8[47:44] == '0;
  assign by_4 = pairs[1] ? by_8 << 4 : by_8;
  assign pairs[0] = by_4[47:46] == '0;
  assign by_2 = pairs[0] ? by_4 << 2 : by_4;

  always_ff @(posedge clk) begin
    exponent <= pairs;
    scaled <= by_2[47:32];
    d_new[5] <= d_new[4];
  end

  // table read
  logic [18:0]        table_base;
  logic [10:0]        table_step;
  logic [18:0]        base;
  logic [10:0]        step;
  logic [14:0]        fraction_digits;
  logic [4:0]         exponent_6;

  rsqrt_rom rsqrt_table (
    .index (scaled[15:8]),
    .base  (table_base),
    .step  (table_step)
  );

  always_ff @(posedge clk) begin
    base <= table_base;
    step <= table_step;
    fraction_digits <= 15'(booth_digits(24'(scaled[7:0])));
    exponent_6 <= exponent;
    d_new[6] <= d_new[5];
  end

  // interpolation, y = base - ((step * fraction + 128) >> 8)
  logic [143:0] correction;
  logic [143:0] interpolated;
  logic [26:0]  y_row [2];
  logic [4:0]   exponent_7;

  assign correction = multiply(72'(step), 36'(fraction_digits), '0, 13, 5);
  assign interpolated = compress(~correction[71:0], ~correction[143:72], 72'({base, 8'd129}));

  always_ff @(posedge clk) begin
    y_row[0] <= interpolated[26:0];
    y_row[1] <= interpolated[98:72];
    exponent_7 <= exponent_6;
    d_new[7] <= d_new[6];
  end

  // alignment and old r
  // x, D' and r are shifted left by k here so that every rounding point below
  // is fixed. D' >= x^2 keeps |x << k| below 2^24 and D' << k below 2^48. an r
  // that overflows 28 bits after the shift can only give c = 4095.
  logic [26:0]        y_full;
  logic [29:0]        rsqrt_digits;
  logic [27:0]        r_old;
  logic [50:0]        r_wide;
  logic [27:0]        r_aligned;
  logic               r_large;
  logic signed [24:0] x_re_aligned;
  logic signed [24:0] x_im_aligned;
  logic [47:0]        d_aligned;

  assign y_full = y_row[0] + y_row[1];
  assign r_old = first[7] ? '0 : r_state[entry[7]];
  assign r_wide = 51'(r_old) << exponent_7;

  always_ff @(posedge clk) begin
    rsqrt_digits <= 30'(booth_digits(24'(y_full[26:8])));
    r_aligned <= r_wide[27:0];
    r_large <= r_wide[50:28] != '0;
    x_re_aligned <= 25'(x_re[7]) <<< exponent_7;
    x_im_aligned <= 25'(x_im[7]) <<< exponent_7;
    d_aligned <= d_new[7] << exponent_7;
  end

  // products and rounding, carry-save
  logic [143:0] cosine_product;
  logic [143:0] sine_re_product;
  logic [143:0] sine_im_product;
  logic [143:0] r_product;
  logic [46:0]  cosine_row [2];
  logic [43:0]  sine_re_row [2];
  logic [43:0]  sine_im_row [2];
  logic [66:0]  r_row [2];
  logic         r_large_9;

  assign cosine_product = multiply(72'(r_aligned), 36'(rsqrt_digits), 72'(1) << 32, 30, 10);
  assign sine_re_product = multiply(72'(x_re_aligned), 36'(rsqrt_digits), 72'(1) << 30, 26, 10);
  assign sine_im_product = multiply(72'(x_im_aligned), 36'(rsqrt_digits), 72'(1) << 30, 26, 10);
  assign r_product = multiply(72'(d_aligned), 36'(rsqrt_digits), 72'(1) << 36, 50, 10);

  always_ff @(posedge clk) begin
    cosine_row[0] <= cosine_product[46:0];
    cosine_row[1] <= cosine_product[118:72];
    sine_re_row[0] <= sine_re_product[43:0];
    sine_re_row[1] <= sine_re_product[115:72];
    sine_im_row[0] <= sine_im_product[43:0];
    sine_im_row[1] <= sine_im_product[115:72];
    r_row[0] <= r_product[66:0];
    r_row[1] <= r_product[138:72];
    r_large_9 <= r_large;
  end

  // sums and limits
  logic [46:0]        cosine_sum;
  logic signed [43:0] sine_re_sum;
  logic signed [43:0] sine_im_sum;
  logic [66:0]        r_sum;
  logic signed [12:0] sine_re_raw;
  logic signed [12:0] sine_im_raw;
  logic [11:0]        cosine;
  logic [10:0]        sine_re;
  logic [10:0]        sine_im;
  logic [27:0]        r_new;

  assign cosine_sum = cosine_row[0] + cosine_row[1];
  assign sine_re_sum = sine_re_row[0] + sine_re_row[1];
  assign sine_im_sum = sine_im_row[0] + sine_im_row[1];
  assign r_sum = r_row[0] + r_row[1];

  assign cosine = r_large_9 || cosine_sum[46:45] != '0 ? 12'd4095 : cosine_sum[44:33];
  assign sine_re_raw = sine_re_sum[43:31];
  assign sine_im_raw = sine_im_sum[43:31];
  assign sine_re = sine_re_raw > 13'sd1023 ? 11'sd1023 : sine_re_raw < -13'sd1023 ? -11'sd1023 : sine_re_raw[10:0];
  assign sine_im = sine_im_raw > 13'sd1023 ? 11'sd1023 : sine_im_raw < -13'sd1023 ? -11'sd1023 : sine_im_raw[10:0];

  always_ff @(posedge clk) begin
    rot_col <= entry[9][2:0];
    rot_set <= entry[9][3];
    rot_word <= identity[9] ? '0 : {sine_im, sine_re, cosine};
  end

  // the new r is written a cycle after the rotation leaves, to keep the write
  // off the adder. it is read again at stage 7 of the next op on its column,
  // which comes at least four cycles later
  logic        r_write;
  logic [3:0]  r_entry;
  logic        r_clear;
  logic [29:0] r_high;

  always_ff @(posedge clk) begin
    r_entry <= entry[9];
    r_clear <= identity[9];
    r_high <= r_sum[66:37];
  end

  // an identity op keeps r, except on the first row of a job, which clears it
  assign r_new = r_clear ? '0 : r_high[29:28] != '0 ? '1 : r_high[27:0];

  always_ff @(posedge clk) begin
    if (r_write) begin
      r_state[r_entry] <= r_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rot_valid <= 1'b0;
      r_write <= 1'b0;
    end else begin
      rot_valid <= valid[9];
      r_write <= valid[9] && (!identity[9] || first[9]);
    end
  end

  // norm read port
  always_ff @(posedge clk) begin
    d_value <= d_state[{d_set, d_col}];
  end

endmodule
