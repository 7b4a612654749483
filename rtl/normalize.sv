module normalize (
  input  logic [47:0] value,
  output logic [47:0] mantissa,
  output logic [5:0]  shift
);

  logic [47:0] after_32;
  logic [47:0] after_16;
  logic [47:0] after_8;
  logic [47:0] after_4;
  logic [47:0] after_2;

  // a zero value comes out as zero with shift 63
  assign shift[5] = value[47:16] == '0;
  assign after_32 = shift[5] ? {value[15:0], 32'b0} : value;

  assign shift[4] = after_32[47:32] == '0;
  assign after_16 = shift[4] ? {after_32[31:0], 16'b0} : after_32;

  assign shift[3] = after_16[47:40] == '0;
  assign after_8 = shift[3] ? {after_16[39:0], 8'b0} : after_16;

  assign shift[2] = after_8[47:44] == '0;
  assign after_4 = shift[2] ? {after_8[43:0], 4'b0} : after_8;

  assign shift[1] = after_4[47:46] == '0;
  assign after_2 = shift[1] ? {after_4[45:0], 2'b0} : after_4;

  assign shift[0] = !after_2[47];
  assign mantissa = shift[0] ? {after_2[46:0], 1'b0} : after_2;

endmodule
