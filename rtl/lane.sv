module lane (
  input  logic               clk,

  input  logic               in_valid,
  input  logic               in_phase,
  input  logic [33:0]        in_rot,
  input  logic signed [23:0] in_r_re,
  input  logic signed [23:0] in_r_im,
  input  logic signed [23:0] in_x_re,
  input  logic signed [23:0] in_x_im,

  output logic               out_valid,
  output logic               out_phase,
  output logic signed [23:0] out_re,
  output logic signed [23:0] out_im
);

  // carry-save add, modulo 2^38
  function automatic logic [75:0] compress(input logic [37:0] a, input logic [37:0] b, input logic [37:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // one radix-4 booth row of a 24-bit multiplicand, 25 bits wide with its sign
  // bit inverted. the caller adds the negation bit and takes 2^24 off per row.
  function automatic logic [37:0] booth_row(input logic [23:0] multiplicand, input logic [2:0] window, input logic negate, input int shift);
    logic        one;
    logic        two;
    logic        sign;
    logic [24:0] chosen;

    one = window[1] ^ window[0];
    two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    sign = window[2] ^ negate;
    chosen = one ? {multiplicand[23], multiplicand} : two ? {multiplicand, 1'b0} : '0;
    chosen = chosen ^ {25{sign}};
    return 38'({~chosen[24], chosen[23:0]}) << shift;
  endfunction

  // C * a + 4 (S1 * b1 + S2 * b2) + 2048 as twenty rows. the negation bit of
  // each row sits in the free low bits of the next row of its product, and the
  // two left over from the sine products go into the constant row.
  function automatic logic [19:0][37:0] product_rows(
    input logic [11:0] cosine,
    input logic        identity,
    input logic [23:0] a,
    input logic [10:0] sine_1,
    input logic        negate_1,
    input logic [23:0] b_1,
    input logic [10:0] sine_2,
    input logic        negate_2,
    input logic [23:0] b_2
  );
    logic [19:0][37:0] rows;
    logic [13:0]       cosine_extended;
    logic [12:0]       sine_1_extended;
    logic [12:0]       sine_2_extended;
    logic [2:0]        window;
    logic [37:0]       offset;
    logic              last_1;
    logic              last_2;

    cosine_extended = {2'b00, cosine} << 1;
    sine_1_extended = {sine_1[10], sine_1, 1'b0};
    sine_2_extended = {sine_2[10], sine_2, 1'b0};
    offset = '0;

    // cosine rows, every digit but the top one may be negative
    for (int j = 0; j < 6; j++) begin
      window = cosine_extended[2 * j +: 3];
      rows[j] = booth_row(a, window, 1'b0, 2 * j);
      offset = offset + (38'(1) << (24 + 2 * j));
    end
    for (int j = 1; j < 6; j++) begin
      rows[j][2 * j - 2] = cosine_extended[2 * j];
    end

    // the identity code has C = 0, so its top digit is set instead to pass a
    // through as a * 4096
    rows[6] = booth_row(a, {1'b0, identity, cosine[11]}, 1'b0, 12);
    rows[6][10] = cosine_extended[12];
    offset = offset + (38'(1) << 36);

    // sine rows, scaled by four
    for (int j = 0; j < 6; j++) begin
      rows[7 + j] = booth_row(b_1, sine_1_extended[2 * j +: 3], negate_1, 2 + 2 * j);
      rows[13 + j] = booth_row(b_2, sine_2_extended[2 * j +: 3], negate_2, 2 + 2 * j);
      offset = offset + (38'(2) << (26 + 2 * j));
    end
    for (int j = 1; j < 6; j++) begin
      rows[7 + j][2 * j] = sine_1_extended[2 * j] ^ negate_1;
      rows[13 + j][2 * j] = sine_2_extended[2 * j] ^ negate_2;
    end
    last_1 = sine_1_extended[12] ^ negate_1;
    last_2 = sine_2_extended[12] ^ negate_2;

    // rounding constant less the row offsets
    rows[19] = 38'(2048) - offset;
    rows[19][12] = last_1 ^ last_2;
    rows[19][13] = last_1 & last_2;

    return rows;
  endfunction

  // stage 1: operands in phase order
  logic        valid_1;
  logic        phase_1;
  logic [33:0] rotation;
  logic [23:0] a_re;
  logic [23:0] a_im;
  logic [23:0] b_re;
  logic [23:0] b_im;

  always_ff @(posedge clk) begin
    valid_1 <= in_valid;
    phase_1 <= in_phase;
    rotation <= in_rot;
    a_re <= in_phase ? in_x_re : in_r_re;
    a_im <= in_phase ? in_x_im : in_r_im;
    b_re <= in_phase ? in_r_re : in_x_re;
    b_im <= in_phase ? in_r_im : in_x_im;
  end

  // stage 2: booth rows, four carry-save levels
  // phase 1 negates the real sine, and the imaginary output always takes -Si
  logic              identity_1;
  logic [19:0][37:0] re_rows;
  logic [19:0][37:0] im_rows;
  logic [13:0][37:0] re_first;
  logic [13:0][37:0] im_first;
  logic [9:0][37:0]  re_second;
  logic [9:0][37:0]  im_second;
  logic [6:0][37:0]  re_third;
  logic [6:0][37:0]  im_third;

  assign identity_1 = rotation == '0;
  assign re_rows = product_rows(rotation[11:0], identity_1, a_re, rotation[22:12], phase_1, b_re, rotation[33:23], 1'b0, b_im);
  assign im_rows = product_rows(rotation[11:0], identity_1, a_im, rotation[22:12], phase_1, b_im, rotation[33:23], 1'b1, b_re);

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      {re_first[2 * g + 1], re_first[2 * g]} = compress(re_rows[3 * g], re_rows[3 * g + 1], re_rows[3 * g + 2]);
      {im_first[2 * g + 1], im_first[2 * g]} = compress(im_rows[3 * g], im_rows[3 * g + 1], im_rows[3 * g + 2]);
    end
    re_first[13:12] = re_rows[19:18];
    im_first[13:12] = im_rows[19:18];

    for (int g = 0; g < 4; g++) begin
      {re_second[2 * g + 1], re_second[2 * g]} = compress(re_first[3 * g], re_first[3 * g + 1], re_first[3 * g + 2]);
      {im_second[2 * g + 1], im_second[2 * g]} = compress(im_first[3 * g], im_first[3 * g + 1], im_first[3 * g + 2]);
    end
    re_second[9:8] = re_first[13:12];
    im_second[9:8] = im_first[13:12];

    for (int g = 0; g < 3; g++) begin
      {re_third[2 * g + 1], re_third[2 * g]} = compress(re_second[3 * g], re_second[3 * g + 1], re_second[3 * g + 2]);
      {im_third[2 * g + 1], im_third[2 * g]} = compress(im_second[3 * g], im_second[3 * g + 1], im_second[3 * g + 2]);
    end
    re_third[6] = re_second[9];
    im_third[6] = im_second[9];
  end

  logic             valid_2;
  logic             phase_2;
  logic             identity_2;
  logic [4:0][37:0] re_partial;
  logic [4:0][37:0] im_partial;

  always_ff @(posedge clk) begin
    valid_2 <= valid_1;
    phase_2 <= phase_1;
    identity_2 <= identity_1;
    for (int g = 0; g < 2; g++) begin
      {re_partial[2 * g + 1], re_partial[2 * g]} <= compress(re_third[3 * g], re_third[3 * g + 1], re_third[3 * g + 2]);
      {im_partial[2 * g + 1], im_partial[2 * g]} <= compress(im_third[3 * g], im_third[3 * g + 1], im_third[3 * g + 2]);
    end
    re_partial[4] <= re_third[6];
    im_partial[4] <= im_third[6];
  end

  // stage 3: down to two rows, and the carry out of the rounded-off bits
  logic [75:0] re_fourth;
  logic [75:0] im_fourth;
  logic [75:0] re_fifth;
  logic [75:0] im_fifth;
  logic [75:0] re_pair;
  logic [75:0] im_pair;
  logic [12:0] re_low;
  logic [12:0] im_low;

  assign re_fourth = compress(re_partial[0], re_partial[1], re_partial[2]);
  assign im_fourth = compress(im_partial[0], im_partial[1], im_partial[2]);
  assign re_fifth = compress(re_fourth[37:0], re_fourth[75:38], re_partial[3]);
  assign im_fifth = compress(im_fourth[37:0], im_fourth[75:38], im_partial[3]);
  assign re_pair = compress(re_fifth[37:0], re_fifth[75:38], re_partial[4]);
  assign im_pair = compress(im_fifth[37:0], im_fifth[75:38], im_partial[4]);
  assign re_low = re_pair[11:0] + re_pair[49:38];
  assign im_low = im_pair[11:0] + im_pair[49:38];

  logic        valid_3;
  logic        phase_3;
  logic        identity_3;
  logic [25:0] re_sum;
  logic [25:0] re_carry;
  logic        re_carry_in;
  logic [25:0] im_sum;
  logic [25:0] im_carry;
  logic        im_carry_in;

  always_ff @(posedge clk) begin
    valid_3 <= valid_2;
    phase_3 <= phase_2;
    identity_3 <= identity_2;
    re_sum <= re_pair[37:12];
    re_carry <= re_pair[75:50];
    re_carry_in <= re_low[12];
    im_sum <= im_pair[37:12];
    im_carry <= im_pair[75:50];
    im_carry_in <= im_low[12];
  end

  // stage 4: final add and symmetric saturation
  // the result is 26 bits. it saturates when its top three bits differ, and
  // -2^23 becomes -2^23 + 1 by setting bit 0, except on the identity code
  logic [26:0] re_total;
  logic [26:0] im_total;
  logic [25:0] re_rounded;
  logic [25:0] im_rounded;
  logic        re_overflow;
  logic        im_overflow;
  logic        re_minimum;
  logic        im_minimum;

  assign re_total = {re_sum, 1'b1} + {re_carry, re_carry_in};
  assign im_total = {im_sum, 1'b1} + {im_carry, im_carry_in};
  assign re_rounded = re_total[26:1];
  assign im_rounded = im_total[26:1];
  assign re_overflow = re_rounded[25:23] != 3'b000 && re_rounded[25:23] != 3'b111;
  assign im_overflow = im_rounded[25:23] != 3'b000 && im_rounded[25:23] != 3'b111;
  assign re_minimum = re_rounded[23:0] == 24'h800000 && !identity_3;
  assign im_minimum = im_rounded[23:0] == 24'h800000 && !identity_3;

  always_ff @(posedge clk) begin
    out_valid <= valid_3;
    out_phase <= phase_3;
    out_re[23:1] <= re_overflow ? {re_rounded[25], {22{~re_rounded[25]}}} : re_rounded[23:1];
    out_re[0] <= re_overflow | re_minimum | re_rounded[0];
    out_im[23:1] <= im_overflow ? {im_rounded[25], {22{~im_rounded[25]}}} : im_rounded[23:1];
    out_im[0] <= im_overflow | im_minimum | im_rounded[0];
  end

endmodule
