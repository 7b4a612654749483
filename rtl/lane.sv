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

  // stage 1: operands in phase order
  // phase 1 needs -sine_re, taken here as ~sine_re with one more b added in stage 3
  logic               valid_1;
  logic               phase_1;
  logic               identity_1;
  logic [11:0]        cosine;
  logic signed [10:0] sine_re;
  logic signed [10:0] sine_im;
  logic signed [23:0] a_re;
  logic signed [23:0] a_im;
  logic signed [23:0] b_re;
  logic signed [23:0] b_im;

  always_ff @(posedge clk) begin
    valid_1 <= in_valid;
    phase_1 <= in_phase;
    identity_1 <= in_rot == '0;
    cosine <= in_rot[11:0];
    sine_re <= in_phase ? ~in_rot[22:12] : in_rot[22:12];
    sine_im <= in_rot[33:23];
    a_re <= in_phase ? in_x_re : in_r_re;
    a_im <= in_phase ? in_x_im : in_r_im;
    b_re <= in_phase ? in_r_re : in_x_re;
    b_im <= in_phase ? in_r_im : in_x_im;
  end

  // stage 2: half products
  // each product is split at bit 12 of its 24-bit operand and summed in stage 3,
  // because a whole 12 by 24 multiplier does not fit one cycle at the slow corner
  logic signed [12:0] cosine_signed;
  logic signed [11:0] a_re_high;
  logic signed [12:0] a_re_low;
  logic signed [11:0] a_im_high;
  logic signed [12:0] a_im_low;
  logic signed [11:0] b_re_high;
  logic signed [12:0] b_re_low;
  logic signed [11:0] b_im_high;
  logic signed [12:0] b_im_low;

  assign cosine_signed = {1'b0, cosine};
  assign a_re_high = a_re[23:12];
  assign a_re_low = {1'b0, a_re[11:0]};
  assign a_im_high = a_im[23:12];
  assign a_im_low = {1'b0, a_im[11:0]};
  assign b_re_high = b_re[23:12];
  assign b_re_low = {1'b0, b_re[11:0]};
  assign b_im_high = b_im[23:12];
  assign b_im_low = {1'b0, b_im[11:0]};

  logic               valid_2;
  logic               phase_2;
  logic               identity_2;
  logic signed [23:0] pass_re_2;
  logic signed [23:0] pass_im_2;
  logic signed [23:0] negate_re;
  logic signed [23:0] negate_im;
  logic signed [24:0] cosine_re_high;
  logic signed [25:0] cosine_re_low;
  logic signed [24:0] cosine_im_high;
  logic signed [25:0] cosine_im_low;
  logic signed [22:0] product_1_high;
  logic signed [23:0] product_1_low;
  logic signed [22:0] product_2_high;
  logic signed [23:0] product_2_low;
  logic signed [22:0] product_3_high;
  logic signed [23:0] product_3_low;
  logic signed [22:0] product_4_high;
  logic signed [23:0] product_4_low;

  always_ff @(posedge clk) begin
    valid_2 <= valid_1;
    phase_2 <= phase_1;
    identity_2 <= identity_1;
    pass_re_2 <= a_re;
    pass_im_2 <= a_im;
    negate_re <= phase_1 ? b_re : '0;
    negate_im <= phase_1 ? b_im : '0;
    cosine_re_high <= cosine_signed * a_re_high;
    cosine_re_low <= cosine_signed * a_re_low;
    cosine_im_high <= cosine_signed * a_im_high;
    cosine_im_low <= cosine_signed * a_im_low;
    product_1_high <= sine_re * b_re_high;
    product_1_low <= sine_re * b_re_low;
    product_2_high <= sine_im * b_im_high;
    product_2_low <= sine_im * b_im_low;
    product_3_high <= sine_re * b_im_high;
    product_3_low <= sine_re * b_im_low;
    product_4_high <= sine_im * b_re_high;
    product_4_low <= sine_im * b_re_low;
  end

  // stage 3: cosine and sine sums
  logic               valid_3;
  logic               phase_3;
  logic               identity_3;
  logic signed [23:0] pass_re_3;
  logic signed [23:0] pass_im_3;
  logic signed [37:0] cosine_re_sum;
  logic signed [37:0] cosine_im_sum;
  logic signed [37:0] sine_re_sum;
  logic signed [37:0] sine_im_sum;

  always_ff @(posedge clk) begin
    valid_3 <= valid_2;
    phase_3 <= phase_2;
    identity_3 <= identity_2;
    pass_re_3 <= pass_re_2;
    pass_im_3 <= pass_im_2;
    cosine_re_sum <= (38'(cosine_re_high) <<< 12) + 38'(cosine_re_low);
    cosine_im_sum <= (38'(cosine_im_high) <<< 12) + 38'(cosine_im_low);
    sine_re_sum <= (38'(product_1_high) <<< 12) + 38'(product_1_low) + 38'(negate_re) + (38'(product_2_high) <<< 12) + 38'(product_2_low);
    sine_im_sum <= (38'(product_3_high) <<< 12) + 38'(product_3_low) + 38'(negate_im) - (38'(product_4_high) <<< 12) - 38'(product_4_low);
  end

  // stage 4: round and saturate
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;
  logic signed [27:0] rounded_re;
  logic signed [27:0] rounded_im;

  assign sum_re = 40'(cosine_re_sum) + (40'(sine_re_sum) <<< 2) + 40'sd2048;
  assign sum_im = 40'(cosine_im_sum) + (40'(sine_im_sum) <<< 2) + 40'sd2048;
  assign rounded_re = 28'(sum_re >>> 12);
  assign rounded_im = 28'(sum_im >>> 12);

  always_ff @(posedge clk) begin
    out_valid <= valid_3;
    out_phase <= phase_3;
    if (identity_3) begin
      out_re <= pass_re_3;
      out_im <= pass_im_3;
    end else begin
      out_re <= rounded_re > 28'sd8388607 ? 24'sd8388607 : rounded_re < -28'sd8388607 ? -24'sd8388607 : rounded_re[23:0];
      out_im <= rounded_im > 28'sd8388607 ? 24'sd8388607 : rounded_im < -28'sd8388607 ? -24'sd8388607 : rounded_im[23:0];
    end
  end

endmodule
