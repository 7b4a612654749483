module qrd
  import qrd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  input  logic          s_ch_tvalid,
  input  logic [63:0]   s_ch_tdata,
  input  logic          s_ch_tlast,
  output logic          s_ch_tready,

  input  logic          s_desc_tvalid,
  input  logic [63:0]   s_desc_tdata,
  output logic          s_desc_tready,

  output logic          m_res_tvalid,
  output logic [127:0]  m_res_tdata,
  output logic          m_res_tlast,
  input  logic          m_res_tready,

  input  logic          s_ahb_hsel,
  input  logic          s_ahb_hready,
  input  logic [11:0]   s_ahb_haddr,
  input  logic [1:0]    s_ahb_htrans,
  input  logic          s_ahb_hwrite,
  input  logic [2:0]    s_ahb_hsize,
  input  logic [31:0]   s_ahb_hwdata,
  output logic          s_ahb_hreadyout,
  output logic          s_ahb_hresp,
  output logic [31:0]   s_ahb_hrdata,
  output logic          irq,

  input  logic          scan_en,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out
);

  localparam int UNITS = (LANES + 1) / 2;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst;
  logic hrst;

  rst_sync u_rst_sync_clk (
    .clk     (clk),
    .reset_n (rst_n),
    .rst     (rst)
  );

  rst_sync u_rst_sync_hclk (
    .clk     (hclk),
    .reset_n (hresetn),
    .rst     (hrst)
  );

  // root clock gates
  logic gate_array;
  logic gate_boundary;
  logic gate_stacker;
  logic gate_rate;
  logic gate_prefix;
  logic array_clk;
  logic boundary_clk;
  logic stacker_clk;
  logic rate_clk;
  logic prefix_clk;

  clk_gate u_gate_array (
    .clk       (clk),
    .rst       (rst),
    .enable    (gate_array),
    .scan_en   (scan_en),
    .gated_clk (array_clk)
  );

  clk_gate u_gate_boundary (
    .clk       (clk),
    .rst       (rst),
    .enable    (gate_boundary),
    .scan_en   (scan_en),
    .gated_clk (boundary_clk)
  );

  clk_gate u_gate_stacker (
    .clk       (clk),
    .rst       (rst),
    .enable    (gate_stacker),
    .scan_en   (scan_en),
    .gated_clk (stacker_clk)
  );

  clk_gate u_gate_rate (
    .clk       (clk),
    .rst       (rst),
    .enable    (gate_rate),
    .scan_en   (scan_en),
    .gated_clk (rate_clk)
  );

  clk_gate u_gate_prefix (
    .clk       (clk),
    .rst       (rst),
    .enable    (gate_prefix),
    .scan_en   (scan_en),
    .gated_clk (prefix_clk)
  );

  // channel input and banks
  logic              compute_side;
  logic              compute_valid;
  logic              swap;
  logic [7:0]        load_write;
  logic [7:0]        load_addr;
  logic [63:0]       load_data;
  logic              load_full;
  logic              load_bad;
  logic              load_complete;
  logic              load_discarded;
  logic [31:0]       load_count;

  chan_load u_chan_load (
    .clk            (clk),
    .rst            (rst),
    .s_ch_tvalid    (s_ch_tvalid),
    .s_ch_tdata     (s_ch_tdata),
    .s_ch_tlast     (s_ch_tlast),
    .s_ch_tready    (s_ch_tready),
    .compute_side   (compute_side),
    .swap           (swap),
    .bank_write     (load_write),
    .bank_addr      (load_addr),
    .bank_data      (load_data),
    .load_full      (load_full),
    .load_bad       (load_bad),
    .load_complete  (load_complete),
    .load_discarded (load_discarded),
    .load_count     (load_count)
  );

  logic [3:0]        stack_read;
  logic [7:0]        stack_addr;
  logic [3:0][63:0]  stack_data;
  logic [7:0][63:0]  bank_read_data;

  for (genvar bank = 0; bank < 8; bank++) begin : g_chan_bank
    logic compute;
    logic read;

    assign compute = (bank / 4 == 1) == compute_side;
    assign read = compute && stack_read[bank % 4];

    chan_bank u_bank (
      .clk        (clk),
      .read       (read),
      .write      (load_write[bank]),
      .addr       (load_write[bank] ? load_addr : stack_addr),
      .write_data (load_data),
      .read_data  (bank_read_data[bank])
    );
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_compute_data
    assign stack_data[bank] = compute_side ? bank_read_data[bank + 4] : bank_read_data[bank];
  end

  // descriptors
  logic        enable;
  logic        desc_valid;
  logic [63:0] desc_data;
  logic [15:0] desc_seq;
  logic [3:0]  desc_status;
  logic        desc_ready;

  desc_queue u_desc_queue (
    .clk           (clk),
    .rst           (rst),
    .enable        (enable),
    .s_desc_tvalid (s_desc_tvalid),
    .s_desc_tdata  (s_desc_tdata),
    .s_desc_tready (s_desc_tready),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_seq      (desc_seq),
    .desc_status   (desc_status),
    .desc_ready    (desc_ready)
  );

  // control
  logic [7:0]              boundary_slot;
  logic                    job_head;
  logic [1:0]              job_valid;
  logic [1:0]              job_serial;
  logic [1:0]              job_extend;
  logic [1:0][3:0]         job_count;
  logic [1:0][7:0][5:0]    job_users;
  logic [1:0][7:0]         job_start;
  logic [1:0]              stacked_serial;
  logic [1:0][5:0]         stacked_rows;

  logic                    op_valid;
  logic [2:0]              op_col;
  logic                    op_set;
  logic                    op_first;
  logic                    op_x_read;
  logic [2:0]              op_x_column;
  logic [3:0]              op_x_row;
  logic                    op_x_pop;
  logic [1:0]              op_x_queue;
  logic                    op_x_load;
  logic [23:0]             op_x_value;
  logic [23:0]             op_x_re;
  logic [23:0]             op_x_im;
  logic                    rot_valid;
  logic [2:0]              rot_col;
  logic                    rot_set;
  logic [33:0]             rot_word;
  logic [2:0]              d_col;
  logic                    d_set;
  logic [D_WIDTH-1:0]      d_value;

  logic [UNITS-1:0]        cell_read_en;
  logic [UNITS-1:0][2:0]   cell_read_column;
  logic [UNITS-1:0][2:0]   cell_read_row;
  logic [UNITS-1:0]        cell_read_zero;
  logic [UNITS-1:0][23:0]  cell_read_re;
  logic [UNITS-1:0][23:0]  cell_read_im;
  logic [UNITS-1:0]        x_read_en;
  logic [UNITS-1:0][2:0]   x_read_column;
  logic [UNITS-1:0][3:0]   x_read_row;
  logic [UNITS-1:0]        x_read_zero;
  logic [UNITS-1:0][23:0]  x_read_re;
  logic [UNITS-1:0][23:0]  x_read_im;
  logic [UNITS-1:0]        lane_valid;
  logic [UNITS-1:0]        lane_phase;
  logic [UNITS-1:0][33:0]  lane_rot;
  logic [UNITS-1:0]        cell_write_en;
  logic [UNITS-1:0][2:0]   cell_write_column;
  logic [UNITS-1:0][2:0]   cell_write_row;
  logic [UNITS-1:0][23:0]  cell_write_re;
  logic [UNITS-1:0][23:0]  cell_write_im;
  logic [UNITS-1:0]        x_write_en;
  logic [UNITS-1:0][2:0]   x_write_column;
  logic [UNITS-1:0][3:0]   x_write_row;
  logic [UNITS-1:0]        x_push_en;
  logic [UNITS-1:0][1:0]   x_push_queue;
  logic [UNITS-1:0][23:0]  x_write_re;
  logic [UNITS-1:0][23:0]  x_write_im;

  logic [3:0]              prefix_read;
  logic [3:0]              prefix_write;
  logic [3:0][7:0]         prefix_addr;
  logic [33:0]             prefix_write_data;
  logic [3:0][33:0]        prefix_read_data;

  logic                    record_valid;
  job_record_t             record;
  logic                    record_ready;
  logic                    result_valid;
  logic [255:0]            result_data;
  logic                    result_ready;
  logic                    words_valid;
  logic [1:0]              words_bank;
  logic [135:0]            words_data;
  logic                    words_ready;
  logic                    array_busy;
  logic                    invalidate;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_seq          (desc_seq),
    .desc_status       (desc_status),
    .desc_ready        (desc_ready),
    .load_full         (load_full),
    .load_bad          (load_bad),
    .swap              (swap),
    .compute_side      (compute_side),
    .compute_valid     (compute_valid),
    .invalidate        (invalidate),
    .boundary_slot     (boundary_slot),
    .job_head          (job_head),
    .job_valid         (job_valid),
    .job_serial        (job_serial),
    .job_extend        (job_extend),
    .job_count         (job_count),
    .job_users         (job_users),
    .job_start         (job_start),
    .stacked_serial    (stacked_serial),
    .stacked_rows      (stacked_rows),
    .op_valid          (op_valid),
    .op_col            (op_col),
    .op_set            (op_set),
    .op_first          (op_first),
    .op_x_read         (op_x_read),
    .op_x_column       (op_x_column),
    .op_x_row          (op_x_row),
    .op_x_pop          (op_x_pop),
    .op_x_queue        (op_x_queue),
    .op_x_load         (op_x_load),
    .op_x_value        (op_x_value),
    .rot_valid         (rot_valid),
    .rot_word          (rot_word),
    .d_col             (d_col),
    .d_set             (d_set),
    .d_value           (d_value),
    .cell_read_en      (cell_read_en),
    .cell_read_column  (cell_read_column),
    .cell_read_row     (cell_read_row),
    .cell_read_zero    (cell_read_zero),
    .x_read_en         (x_read_en),
    .x_read_column     (x_read_column),
    .x_read_row        (x_read_row),
    .x_read_zero       (x_read_zero),
    .lane_valid        (lane_valid),
    .lane_phase        (lane_phase),
    .lane_rot          (lane_rot),
    .cell_write_en     (cell_write_en),
    .cell_write_column (cell_write_column),
    .cell_write_row    (cell_write_row),
    .x_write_en        (x_write_en),
    .x_write_column    (x_write_column),
    .x_write_row       (x_write_row),
    .x_push_en         (x_push_en),
    .x_push_queue      (x_push_queue),
    .prefix_read       (prefix_read),
    .prefix_write      (prefix_write),
    .prefix_addr       (prefix_addr),
    .prefix_write_data (prefix_write_data),
    .prefix_read_data  (prefix_read_data),
    .record_valid      (record_valid),
    .record            (record),
    .record_ready      (record_ready),
    .result_taken      (result_valid && result_ready),
    .words_valid       (words_valid),
    .words_bank        (words_bank),
    .words_data        (words_data),
    .words_ready       (words_ready),
    .array_busy        (array_busy),
    .gate_array        (gate_array),
    .gate_boundary     (gate_boundary),
    .gate_stacker      (gate_stacker),
    .gate_rate         (gate_rate),
    .gate_prefix       (gate_prefix)
  );

  // row feed
  logic               stack_write;
  logic [3:0]         stack_row;
  logic [7:0]         stack_mask;
  logic [7:0][23:0]   stack_re;
  logic [7:0][23:0]   stack_im;
  logic [7:0]         stack_taken;

  stacker u_stacker (
    .clk            (stacker_clk),
    .rst            (rst),
    .boundary_slot  (boundary_slot),
    .job_head       (job_head),
    .job_valid      (job_valid),
    .job_serial     (job_serial),
    .job_extend     (job_extend),
    .job_count      (job_count),
    .job_users      (job_users),
    .job_start      (job_start),
    .bank_read      (stack_read),
    .bank_addr      (stack_addr),
    .bank_data      (stack_data),
    .stack_write    (stack_write),
    .stack_row      (stack_row),
    .stack_mask     (stack_mask),
    .stack_re       (stack_re),
    .stack_im       (stack_im),
    .stack_taken    (stack_taken),
    .stacked_serial (stacked_serial),
    .stacked_rows   (stacked_rows)
  );

  // boundary unit
  boundary u_boundary (
    .clk       (boundary_clk),
    .rst       (rst),
    .op_valid  (op_valid),
    .op_col    (op_col),
    .op_set    (op_set),
    .op_first  (op_first),
    .op_x_re   (op_x_re),
    .op_x_im   (op_x_im),
    .rot_valid (rot_valid),
    .rot_col   (rot_col),
    .rot_set   (rot_set),
    .rot_word  (rot_word),
    .d_col     (d_col),
    .d_set     (d_set),
    .d_value   (d_value)
  );

  // cell states and row values
  cell_file #(
    .PORTS (UNITS)
  ) u_cell_file (
    .clk          (array_clk),
    .read_en      (cell_read_en),
    .read_column  (cell_read_column),
    .read_row     (cell_read_row),
    .read_zero    (cell_read_zero),
    .read_re      (cell_read_re),
    .read_im      (cell_read_im),
    .write_en     (cell_write_en),
    .write_column (cell_write_column),
    .write_row    (cell_write_row),
    .write_re     (cell_write_re),
    .write_im     (cell_write_im)
  );

  xbuf #(
    .PORTS (UNITS)
  ) u_xbuf (
    .clk             (array_clk),
    .rst             (rst),
    .stack_write     (stack_write),
    .stack_row       (stack_row),
    .stack_mask      (stack_mask),
    .stack_re        (stack_re),
    .stack_im        (stack_im),
    .stack_taken     (stack_taken),
    .write_en        (x_write_en),
    .write_column    (x_write_column),
    .write_row       (x_write_row),
    .write_re        (x_write_re),
    .write_im        (x_write_im),
    .read_en         (x_read_en),
    .read_column     (x_read_column),
    .read_row        (x_read_row),
    .read_zero       (x_read_zero),
    .read_re         (x_read_re),
    .read_im         (x_read_im),
    .push_en         (x_push_en),
    .push_queue      (x_push_queue),
    .boundary_read   (op_x_read),
    .boundary_column (op_x_column),
    .boundary_row    (op_x_row),
    .boundary_pop    (op_x_pop),
    .boundary_queue  (op_x_queue),
    .boundary_load   (op_x_load),
    .boundary_value  (op_x_value),
    .boundary_re     (op_x_re),
    .boundary_im     (op_x_im)
  );

  // rotation lanes: a pair makes the new r and the new x of one cell in one
  // cycle, and the lone lane of an odd count makes them in two
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    if (2 * unit + 1 < LANES) begin : g_pair
      logic [23:0] r_re;
      logic [23:0] r_im;
      logic [23:0] x_re;
      logic [23:0] x_im;

      lane u_lane_r (
        .clk       (array_clk),
        .in_valid  (lane_valid[unit]),
        .in_phase  (1'b0),
        .in_rot    (lane_rot[unit]),
        .in_r_re   (cell_read_re[unit]),
        .in_r_im   (cell_read_im[unit]),
        .in_x_re   (x_read_re[unit]),
        .in_x_im   (x_read_im[unit]),
        .out_valid (),
        .out_phase (),
        .out_re    (r_re),
        .out_im    (r_im)
      );

      lane u_lane_x (
        .clk       (array_clk),
        .in_valid  (lane_valid[unit]),
        .in_phase  (1'b1),
        .in_rot    (lane_rot[unit]),
        .in_r_re   (cell_read_re[unit]),
        .in_r_im   (cell_read_im[unit]),
        .in_x_re   (x_read_re[unit]),
        .in_x_im   (x_read_im[unit]),
        .out_valid (),
        .out_phase (),
        .out_re    (x_re),
        .out_im    (x_im)
      );

      assign cell_write_re[unit] = r_re;
      assign cell_write_im[unit] = r_im;
      assign x_write_re[unit] = x_re;
      assign x_write_im[unit] = x_im;
    end else begin : g_single
      logic [23:0] out_re;
      logic [23:0] out_im;

      lane u_lane (
        .clk       (array_clk),
        .in_valid  (lane_valid[unit]),
        .in_phase  (lane_phase[unit]),
        .in_rot    (lane_rot[unit]),
        .in_r_re   (cell_read_re[unit]),
        .in_r_im   (cell_read_im[unit]),
        .in_x_re   (x_read_re[unit]),
        .in_x_im   (x_read_im[unit]),
        .out_valid (),
        .out_phase (),
        .out_re    (out_re),
        .out_im    (out_im)
      );

      assign cell_write_re[unit] = out_re;
      assign cell_write_im[unit] = out_im;
      assign x_write_re[unit] = out_re;
      assign x_write_im[unit] = out_im;
    end
  end

  // prefix banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_prefix_bank
    prefix_bank u_bank (
      .clk        (prefix_clk),
      .read       (prefix_read[bank]),
      .write      (prefix_write[bank]),
      .addr       (prefix_addr[bank]),
      .write_data (prefix_write_data),
      .read_data  (prefix_read_data[bank])
    );
  end

  // rate and results
  rate u_rate (
    .clk             (rate_clk),
    .rst             (rst),
    .job_valid       (record_valid),
    .job_ready       (record_ready),
    .job_seq         (record.seq),
    .job_mode        (record.mode),
    .job_count       (record.count),
    .job_status      (record.status),
    .job_bank        (record.bank),
    .job_cand_user   (record.cand_user),
    .job_cand_idx    (record.cand_idx),
    .job_sigma       (record.sigma),
    .job_first_layer (record.first_layer),
    .job_prefix_sinr (record.prefix_sinr),
    .job_prefix_rate (record.prefix_rate),
    .job_d           (record.d),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data),
    .store_valid     (words_valid),
    .store_ready     (words_ready),
    .store_bank      (words_bank),
    .store_words     (words_data)
  );

  logic        result_busy;
  logic        error_result;
  logic [31:0] result_count;
  logic [31:0] error_count;

  res_out u_res_out (
    .clk          (clk),
    .rst          (rst),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tdata  (m_res_tdata),
    .m_res_tlast  (m_res_tlast),
    .m_res_tready (m_res_tready),
    .result_busy  (result_busy),
    .error_result (error_result),
    .result_count (result_count),
    .error_count  (error_count)
  );

  // registers
  ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .hclk            (hclk),
    .hrst            (hrst),
    .s_ahb_hsel      (s_ahb_hsel),
    .s_ahb_hready    (s_ahb_hready),
    .s_ahb_haddr     (s_ahb_haddr),
    .s_ahb_htrans    (s_ahb_htrans),
    .s_ahb_hwrite    (s_ahb_hwrite),
    .s_ahb_hsize     (s_ahb_hsize),
    .s_ahb_hwdata    (s_ahb_hwdata),
    .s_ahb_hreadyout (s_ahb_hreadyout),
    .s_ahb_hresp     (s_ahb_hresp),
    .s_ahb_hrdata    (s_ahb_hrdata),
    .irq             (irq),
    .clk             (clk),
    .rst             (rst),
    .enable          (enable),
    .invalidate      (invalidate),
    .queue_busy      (desc_valid),
    .array_busy      (array_busy),
    .result_busy     (result_busy),
    .compute_valid   (compute_valid),
    .load_full       (load_full),
    .load_bad        (load_bad),
    .load_discarded  (load_discarded),
    .load_complete   (load_complete),
    .error_result    (error_result),
    .result_count    (result_count),
    .load_count      (load_count),
    .error_count     (error_count)
  );

endmodule
