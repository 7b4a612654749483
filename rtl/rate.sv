module rate (
  input  logic         clk,
  input  logic         rst,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [15:0]  job_seq,
  input  logic [1:0]   job_mode,
  input  logic [3:0]   job_count,
  input  logic [3:0]   job_status,
  input  logic [1:0]   job_bank,
  input  logic [5:0]   job_cand_user,
  input  logic         job_cand_idx,
  input  logic [7:0]   job_sigma,
  input  logic [3:0]   job_first_layer,
  input  logic [111:0] job_prefix_sinr,
  input  logic [19:0]  job_prefix_rate,
  input  logic [383:0] job_d,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [255:0] result_data,

  output logic         store_valid,
  input  logic         store_ready,
  output logic [1:0]   store_bank,
  output logic [135:0] store_words
);

  typedef enum logic [3:0] {
    IDLE,
    NOISE_SQUARE,
    NOISE_NORMALIZE,
    NOISE_TABLE,
    NOISE_LOG,
    LAYER_D,
    LAYER_N,
    LAYER_LOG,
    LAYER_DIVIDE,
    LAYER_STORE,
    FINISH
  } state_t;

  state_t      state;
  logic [3:0]  layer;
  logic [3:0]  step_count;
  logic        output_free;
  logic        accept;
  logic        compute;

  // job record
  logic [15:0] seq;
  logic [1:0]  mode;
  logic [3:0]  count;
  logic [3:0]  status;
  logic [1:0]  bank;
  logic [5:0]  candidate_user;
  logic        candidate_index;
  logic [7:0]  sigma;
  logic [47:0] d [8];
  logic        extension;

  assign job_ready = state == IDLE;
  assign accept = job_valid && job_ready;
  assign compute = job_status == 4'd0 && job_mode != 2'd3;
  assign extension = job_status == 4'd0 && job_mode == 2'd2;
  assign output_free = !result_valid && !store_valid;

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (job_valid && compute) begin
            state <= NOISE_SQUARE;
          end else if (job_valid) begin
            state <= FINISH;
          end
        end
        NOISE_SQUARE:    state <= NOISE_NORMALIZE;
        NOISE_NORMALIZE: state <= NOISE_TABLE;
        NOISE_TABLE:     state <= NOISE_LOG;
        NOISE_LOG:       state <= LAYER_D;
        LAYER_D:         state <= LAYER_N;
        LAYER_N:         state <= LAYER_LOG;
        LAYER_LOG:       state <= LAYER_DIVIDE;
        LAYER_DIVIDE: begin
          if (step_count == 4'd11) begin
            state <= LAYER_STORE;
          end
        end
        LAYER_STORE: begin
          if (layer + 4'd1 == count) begin
            state <= FINISH;
          end else begin
            state <= LAYER_D;
          end
        end
        default: begin
          if (output_free) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // a swap reports no layers, and only a good extension names its candidate
  always_ff @(posedge clk) begin
    if (accept) begin
      seq <= job_seq;
      mode <= job_mode;
      count <= job_mode == 2'd3 ? 4'd0 : job_count;
      status <= job_status;
      bank <= job_bank;
      candidate_user <= extension ? job_cand_user : 6'd0;
      candidate_index <= extension && job_cand_idx;
      sigma <= job_sigma;
      for (int k = 0; k < 8; k++) begin
        d[k] <= job_d[48 * k +: 48];
      end
    end
  end

  // noise and layer operands
  logic [15:0] sigma_squared;
  logic [27:0] noise;
  logic [2:0]  layer_next;
  logic        positive;

  // products are written as sums of rows, which map to an adder tree; the
  // booth multiplier yosys builds for * ends in a slow chain
  always_comb begin
    sigma_squared = '0;
    for (int i = 0; i < 8; i++) begin
      sigma_squared = sigma_squared + (sigma[i] ? 16'(sigma) << i : 16'd0);
    end
  end

  assign layer_next = state == LAYER_STORE ? layer[2:0] + 3'd1 : layer[2:0];

  always_ff @(posedge clk) begin
    if (state == NOISE_SQUARE) begin
      noise <= {sigma_squared, 12'b0};
    end
  end

  // shared normalizer
  // its operand is registered a cycle ahead (noise, then D and D - Q of each
  // layer), so no select sits in front of the 48-bit shifter
  logic [47:0] operand;
  logic [47:0] mantissa_next;
  logic [5:0]  shift_next;
  logic [47:0] mantissa;
  logic [5:0]  shift;

  always_ff @(posedge clk) begin
    case (state)
      NOISE_SQUARE: operand <= {20'b0, sigma_squared, 12'b0};
      LAYER_D:      operand <= operand - {20'b0, noise};
      default:      operand <= d[layer_next];
    endcase
    if (state == LAYER_D) begin
      positive <= operand > {20'b0, noise};
    end
  end

  normalize norm_unit (
    .value    (operand),
    .mantissa (mantissa_next),
    .shift    (shift_next)
  );

  always_ff @(posedge clk) begin
    mantissa <= mantissa_next;
    shift <= shift_next;
  end

  // log2 in Q.11
  logic [10:0]        table_base;
  logic [3:0]         table_step;
  logic [10:0]        log_base;
  logic [3:0]         log_step;
  logic [7:0]         log_fraction;
  logic signed [6:0]  log_exponent;
  logic [12:0]        log_product;
  logic [11:0]        log_correction;
  logic signed [18:0] log_value;
  logic signed [18:0] log_noise;
  logic signed [18:0] log_layer;

  log2_rom log2_table (
    .index (mantissa[46:39]),
    .base  (table_base),
    .step  (table_step)
  );

  // a zero operand gives exponent -16 and a negative log, so its layer rate
  // comes out as zero through the clamp on gain
  always_ff @(posedge clk) begin
    log_base <= table_base;
    log_step <= table_step;
    log_fraction <= mantissa[38:31];
    log_exponent <= 7'sd47 - signed'({1'b0, shift});
  end

  always_comb begin
    log_product = 13'd128;
    for (int i = 0; i < 4; i++) begin
      log_product = log_product + (log_step[i] ? 13'(log_fraction) << i : 13'd0);
    end
  end

  assign log_correction = 12'(log_product >> 8);
  assign log_value = (19'(log_exponent) <<< 11) + signed'({8'b0, log_base}) + signed'({7'b0, log_correction});

  always_ff @(posedge clk) begin
    if (state == NOISE_LOG) begin
      log_noise <= log_value;
    end
    if (state == LAYER_LOG) begin
      log_layer <= log_value;
    end
  end

  // sinr code by restoring division
  logic [47:0]       noise_mantissa;
  logic [5:0]        noise_shift;
  logic [48:0]       remainder;
  logic [10:0]       quotient;
  logic signed [7:0] exponent;
  logic              below;
  logic              fits;

  assign below = mantissa < noise_mantissa;
  assign fits = remainder >= {1'b0, noise_mantissa};

  always_ff @(posedge clk) begin
    if (state == NOISE_TABLE) begin
      noise_mantissa <= mantissa;
      noise_shift <= shift;
    end
    if (state == LAYER_LOG) begin
      exponent <= signed'({2'b0, noise_shift}) - signed'({2'b0, shift}) - signed'({7'b0, below});
      remainder <= below ? {mantissa, 1'b0} : {1'b0, mantissa};
      step_count <= 4'd0;
    end else begin
      remainder <= fits ? {remainder[47:0] - noise_mantissa, 1'b0} : {remainder[47:0], 1'b0};
      quotient <= {quotient[9:0], fits};
      step_count <= step_count + 4'd1;
    end
  end

  // layer results
  logic [15:0]        sinr [8];
  logic [19:0]        rate_sum;
  logic signed [7:0]  biased;
  logic [15:0]        code;
  logic [16:0]        gain;

  assign biased = exponent + 8'sd16;
  assign code = !positive ? 16'h0000 : biased < 8'sd1 ? 16'h0000 : biased > 8'sd31 ? 16'hffff : {biased[4:0], quotient};
  always_ff @(posedge clk) begin
    gain <= log_layer > log_noise ? 17'(log_layer - log_noise) : 17'd0;
  end

  // no saturation is needed, because eight layers sum to at most 8 * 36 * 2048 < 2^20
  always_ff @(posedge clk) begin
    if (accept) begin
      layer <= job_first_layer;
      rate_sum <= compute && job_first_layer != 4'd0 ? job_prefix_rate : 20'd0;
      for (int k = 0; k < 8; k++) begin
        sinr[k] <= compute && k < job_first_layer ? job_prefix_sinr[16 * k +: 16] : 16'd0;
      end
    end else if (state == LAYER_STORE) begin
      layer <= layer + 4'd1;
      rate_sum <= rate_sum + 20'(gain);
      sinr[layer[2:0]] <= code;
    end
  end

  // result register
  logic [15:0] result_sinr [8];
  logic [15:0] result_seq;
  logic [1:0]  result_mode;
  logic [3:0]  result_count;
  logic [3:0]  result_status;
  logic [19:0] result_rate;
  logic [1:0]  result_bank;
  logic [5:0]  result_candidate_user;
  logic        result_candidate_index;
  logic        unload;

  assign unload = state == FINISH && output_free;

  always_ff @(posedge clk) begin
    if (unload) begin
      for (int k = 0; k < 8; k++) begin
        result_sinr[k] <= sinr[k];
      end
      result_seq <= seq;
      result_mode <= mode;
      result_count <= count;
      result_status <= status;
      result_rate <= rate_sum;
      result_bank <= bank;
      result_candidate_user <= candidate_user;
      result_candidate_index <= candidate_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      store_valid <= 1'b0;
    end else if (unload) begin
      result_valid <= 1'b1;
      store_valid <= mode == 2'd1 && status == 4'd0;
    end else begin
      result_valid <= result_valid && !result_ready;
      store_valid <= store_valid && !store_ready;
    end
  end

  assign result_data[255:128] = {result_sinr[7], result_sinr[6], result_sinr[5], result_sinr[4], result_sinr[3], result_sinr[2], result_sinr[1], result_sinr[0]};
  assign result_data[127:0] = {73'b0, result_candidate_index, result_candidate_user, result_bank, result_rate, result_status, result_count, result_mode, result_seq};

  assign store_bank = result_bank;
  assign store_words = {4'b0, result_rate, result_sinr[6], result_sinr[5], result_sinr[4], result_sinr[3], result_sinr[2], result_sinr[1], result_sinr[0]};

endmodule
