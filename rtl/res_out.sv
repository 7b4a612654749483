module res_out (
  input  logic         clk,
  input  logic         rst,

  input  logic         result_valid,
  input  logic [255:0] result_data,
  output logic         result_ready,

  output logic         m_res_tvalid,
  output logic [127:0] m_res_tdata,
  output logic         m_res_tlast,
  input  logic         m_res_tready,

  output logic         result_busy,
  output logic         error_result,
  output logic [31:0]  result_count,
  output logic [31:0]  error_count
);

  // beat 1 carries nothing above bit 54
  localparam int HEADER_BITS = 55;

  logic                   valid_q;
  logic                   take;
  logic                   beat_sent;
  logic                   result_sent;
  logic                   sent_q;
  logic                   error_q;
  logic [HEADER_BITS-1:0] header_q;

  // masked with the reset for the cycle before the valid register clears
  assign m_res_tvalid = valid_q & ~rst;
  assign result_busy  = valid_q;
  assign result_ready = ~valid_q;
  assign take         = result_valid & result_ready;
  assign beat_sent    = m_res_tvalid & m_res_tready;
  assign result_sent  = beat_sent & m_res_tlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q      <= 1'b0;
      m_res_tlast  <= 1'b0;
      error_result <= 1'b0;
      sent_q       <= 1'b0;
      result_count <= '0;
      error_count  <= '0;
    end else begin
      if (take) begin
        valid_q <= 1'b1;
      end else if (result_sent) begin
        valid_q     <= 1'b0;
        m_res_tlast <= 1'b0;
      end else if (beat_sent) begin
        m_res_tlast <= 1'b1;
      end
      // counters lag the stream by a cycle to keep m_res_tready off their carry chains
      sent_q       <= result_sent;
      error_result <= result_sent & error_q;
      if (sent_q) begin
        result_count <= result_count + 1'b1;
      end
      if (error_result) begin
        error_count <= error_count + 1'b1;
      end
    end
  end

  // output data
  always_ff @(posedge clk) begin
    if (take) begin
      m_res_tdata <= result_data[255:128];
      header_q    <= result_data[HEADER_BITS-1:0];
      error_q     <= (result_data[25:22] != 4'd0);
    end else if (beat_sent) begin
      m_res_tdata <= {{(128 - HEADER_BITS){1'b0}}, header_q};
    end
  end

endmodule
