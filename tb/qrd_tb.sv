`timescale 1ns/1ps

// shared by the bench and the STATUS checker of tb/status_skew.sv, which fills in the results
// where a build binds it in
package qrd_tb_pkg;
  bit attached = 1'b0;
  int reads = 0;
  int late_bits = 0;
  int skewed_samples = 0;
  int incoherent = 0;
  string first_incoherent = "";
  int changes_timed = 0;
  longint largest_delay_ps = 0;
  longint largest_stale_ps = 0;

  // $realtime is taken into a real first, because Verilator rounds it to whole ns inside an expression.
  function automatic longint exact_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0 + 0.5);
  endfunction
endpackage

module qrd_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_DESCRIPTORS = 2048;
  localparam int MAX_RESULTS = 2048;
  localparam int MAX_TRIALS = 1024;
  localparam int BEATS_PER_LOAD = 1024;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_COMMAND = 12'h014;
  localparam logic [11:0] REG_RESULT_COUNT = 12'h018;
  localparam logic [11:0] REG_LOAD_COUNT = 12'h01C;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h020;
  localparam logic [11:0] REG_PARAMS = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h5152_4401;

  localparam int ENGINE_RESET = 0;
  localparam int BUSY = 1;
  localparam int COMPUTE_VALID = 2;
  localparam int LOAD_FULL = 3;
  localparam int LOAD_BAD = 4;
  localparam int ENABLE_SEEN = 5;
  localparam int COMMAND_BUSY = 6;

  localparam int LOAD_DISCARDED = 0;
  localparam int LOAD_COMPLETE = 1;
  localparam int ERROR_RESULT = 2;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  localparam int MODE_EVALUATE = 0;
  localparam int MODE_STORE = 1;
  localparam int MODE_EXTEND = 2;
  localparam int MODE_SWAP = 3;

  localparam int STATUS_OK = 0;
  localparam int STATUS_BAD_COUNT = 1;
  localparam int STATUS_NO_PREFIX = 2;
  localparam int STATUS_UNLOADED = 5;
  localparam int STATUS_BAD_LOAD = 6;

  localparam int STALL_LIMIT = 20000;
  localparam int GROUP_CYCLES_LIMIT = 550;
  localparam int PAIR_CYCLES_LIMIT = 286;
  localparam real GAPS_WATCHDOG_NS = 600000.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic s_ch_tvalid = 1'b0;
  logic [63:0] s_ch_tdata = '0;
  logic s_ch_tlast = 1'b0;
  logic s_ch_tready;

  logic s_desc_tvalid = 1'b0;
  logic [63:0] s_desc_tdata = '0;
  logic s_desc_tready;

  logic m_res_tvalid;
  logic [127:0] m_res_tdata;
  logic m_res_tlast;
  logic m_res_tready = 1'b0;

  logic s_ahb_hsel = 1'b0;
  logic s_ahb_hready;
  logic [11:0] s_ahb_haddr = '0;
  logic [1:0] s_ahb_htrans = HTRANS_IDLE;
  logic s_ahb_hwrite = 1'b0;
  logic [2:0] s_ahb_hsize = HSIZE_WORD;
  logic [31:0] s_ahb_hwdata = '0;
  logic s_ahb_hreadyout;
  logic s_ahb_hresp;
  logic [31:0] s_ahb_hrdata;
  logic irq;

  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // single slave on the bus
  assign s_ahb_hready = s_ahb_hreadyout;

  qrd dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_ch_tvalid(s_ch_tvalid),
    .s_ch_tdata(s_ch_tdata),
    .s_ch_tlast(s_ch_tlast),
    .s_ch_tready(s_ch_tready),
    .s_desc_tvalid(s_desc_tvalid),
    .s_desc_tdata(s_desc_tdata),
    .s_desc_tready(s_desc_tready),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tdata(m_res_tdata),
    .m_res_tlast(m_res_tlast),
    .m_res_tready(m_res_tready),
    .s_ahb_hsel(s_ahb_hsel),
    .s_ahb_hready(s_ahb_hready),
    .s_ahb_haddr(s_ahb_haddr),
    .s_ahb_htrans(s_ahb_htrans),
    .s_ahb_hwrite(s_ahb_hwrite),
    .s_ahb_hsize(s_ahb_hsize),
    .s_ahb_hwdata(s_ahb_hwdata),
    .s_ahb_hreadyout(s_ahb_hreadyout),
    .s_ahb_hresp(s_ahb_hresp),
    .s_ahb_hrdata(s_ahb_hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real clk_half_ns = 0.508625;

  initial begin
    real period_ns;
    period_ns = 1.01725;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.01725;
    clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  always #1.25 hclk = ~hclk;

  // scenario vectors
  logic [64:0] scenario_beats [MAX_BEATS];
  logic [63:0] scenario_descriptors [MAX_DESCRIPTORS];
  logic [255:0] scenario_results [MAX_RESULTS];
  logic [31:0] scenario_counts [3];
  int beat_total = 0;
  int descriptor_total = 0;
  int result_total = 0;
  logic [31:0] invalidate_before [16];
  int invalidate_total = 0;
  logic [31:0] scenario_trials [MAX_TRIALS];
  int trial_total = 0;
  int descriptors_queued = 0;

  // stimulus and expectation queues
  logic [64:0] beat_fifo [$];
  logic [63:0] descriptor_fifo [$];
  logic [255:0] expect_value [$];
  logic [255:0] expect_mask [$];

  // received results since the last clk reset
  logic [255:0] received [MAX_RESULTS];
  longint received_cycle [MAX_RESULTS];
  int received_count = 0;
  int received_errors = 0;
  int received_swaps = 0;
  int received_total = 0;
  bit compute_valid_expect = 1'b0;

  // load and descriptor bookkeeping since the last clk reset
  int beats_in_load = 0;
  int good_loads = 0;
  int bad_loads = 0;
  bit last_load_good = 1'b0;
  int descriptors_accepted = 0;
  int descriptors_pushed = 0;
  longint accepted_cycle [4];
  int desc_blocked_cycles = 0;

  // hclk-side expectations
  logic [2:0] irq_expect = '0;
  bit enable_expect = 1'b0;

  // stimulus knobs
  bit channel_on = 1'b0;
  bit channel_pause = 1'b0;
  bit descriptor_on = 1'b0;
  int valid_gap_pct = 0;
  int ready_stall_pct = 0;
  bit stall_bursts = 1'b0;
  bit hold_results = 1'b0;
  int pass_beats = 0;
  int hold_index [2] = '{-1, -1};
  int hold_length [2] = '{0, 0};
  int hold_each_min = 0;
  int hold_each_max = 0;
  int held_result = -1;

  // checks switched by the test
  bit clk_reset_window = 1'b0;
  bit quiet_check = 1'b0;
  bit desc_closed_check = 1'b0;
  bit idle_check = 1'b0;

  longint cycle = 0;
  longint clk_period_ps = 1018;
  longint release_ps = 0;
  int status_lag = 0;
  logic [31:0] lanes = 32'd4;
  int count_lag = 0;
  real watchdog_ns = 400000.0;
  bit bench_failed = 1'b0;
  string test_name = "smoke";
  string scenario_name = "smoke";

  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return percent > 0 && (next_random() % 100) < percent;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  task automatic fail(input string reason);
    if (!bench_failed) begin
      bench_failed = 1'b1;
      $display("BENCH FAIL %s (test %s, %0.1f ns)", reason, test_name, $realtime);
      $finish;
    end
  endtask

  // result fields, {beat1, beat0}
  function automatic int field_seq(logic [255:0] r);
    return int'(r[143:128]);
  endfunction

  function automatic int field_mode(logic [255:0] r);
    return int'(r[145:144]);
  endfunction

  function automatic int field_status(logic [255:0] r);
    return int'(r[153:150]);
  endfunction

  function automatic int field_index(logic [255:0] r);
    return int'(r[182]);
  endfunction

  function automatic string describe(logic [255:0] r);
    return $sformatf("seq %0d mode %0d count %0d status %0d rate %h bank %0d cand %0d/%0d sinr %h",
                     r[143:128], r[145:144], r[149:146], r[153:150], r[173:154], r[175:174],
                     r[181:176], r[182], r[127:0]);
  endfunction

  function automatic logic [255:0] header(int seq, int mode, int count, int status, int bank,
                                          int candidate, int index);
    logic [255:0] r;
    r = '0;
    r[143:128] = 16'(seq);
    r[145:144] = 2'(mode);
    r[149:146] = 4'(count);
    r[153:150] = 4'(status);
    r[175:174] = 2'(bank);
    r[181:176] = 6'(candidate);
    r[182] = 1'(index);
    return r;
  endfunction

  // rate and the SINRs of the given layers are left open
  function automatic logic [255:0] open_mask(int layers);
    logic [255:0] m;
    m = '1;
    m[173:154] = '0;
    for (int k = 0; k < layers; k++)
      m[16*k +: 16] = '0;
    return m;
  endfunction

  function automatic logic [63:0] make_descriptor(int mode, int bank, int count, int sigma,
                                                  logic [47:0] users);
    return {users, 8'(sigma), 4'(count), 2'(bank), 2'(mode)};
  endfunction

  // results the first n descriptors of the scenario return
  function automatic int results_for(int n);
    int k;
    k = 0;
    while (k < result_total && field_seq(scenario_results[k]) < n)
      k++;
    return k;
  endfunction

  // channel stream
  initial begin : channel_driver
    logic ready_seen;
    logic last_taken;
    ready_seen = 1'b0;
    forever begin
      @(negedge clk);
      last_taken = 1'b0;
      if (s_ch_tvalid && ready_seen) begin
        last_taken = s_ch_tlast;
        if (beat_fifo.size() > 0)
          void'(beat_fifo.pop_front());
        if (!clk_reset_window)
          count_beat(s_ch_tlast);
        s_ch_tvalid = 1'b0;
      end
      if (!channel_on) begin
        s_ch_tvalid = 1'b0;
      end else if (!s_ch_tvalid && !channel_pause && beat_fifo.size() > 0
                   && !chance(valid_gap_pct)) begin
        s_ch_tvalid = 1'b1;
        {s_ch_tlast, s_ch_tdata} = beat_fifo[0];
      end
      ready_seen = s_ch_tready;
      if (last_taken && ready_seen && !clk_reset_window)
        fail("s_ch_tready still high in the cycle after a tlast beat");
    end
  end

  task automatic count_beat(input logic last);
    beats_in_load++;
    if (last) begin
      if (beats_in_load == BEATS_PER_LOAD) begin
        good_loads++;
        irq_expect[LOAD_COMPLETE] = 1'b1;
      end else begin
        bad_loads++;
        irq_expect[LOAD_DISCARDED] = 1'b1;
      end
      last_load_good = beats_in_load == BEATS_PER_LOAD;
      if (last_load_good)
        $display("cycle %0d: load %0d ends after %0d beats, good", cycle, good_loads + bad_loads,
                 beats_in_load);
      else
        $display("cycle %0d: load %0d ends after %0d beats, discarded", cycle,
                 good_loads + bad_loads, beats_in_load);
      beats_in_load = 0;
    end
  endtask

  // descriptor stream
  initial begin : descriptor_driver
    logic ready_seen;
    longint edges;
    ready_seen = 1'b0;
    edges = 0;
    forever begin
      @(negedge clk);
      edges++;
      if (s_desc_tvalid && ready_seen) begin
        if (descriptor_fifo.size() > 0)
          void'(descriptor_fifo.pop_front());
        if (!clk_reset_window) begin
          if (s_desc_tdata[1:0] == 2'(MODE_SWAP))
            $display("cycle %0d: swap seq %0d accepted", cycle, descriptors_accepted);
          accepted_cycle[descriptors_accepted % 4] = edges;
          descriptors_accepted++;
        end
        s_desc_tvalid = 1'b0;
      end
      if (!descriptor_on) begin
        s_desc_tvalid = 1'b0;
      end else if (!s_desc_tvalid && descriptor_fifo.size() > 0 && !chance(valid_gap_pct)) begin
        s_desc_tvalid = 1'b1;
        s_desc_tdata = descriptor_fifo[0];
      end
      ready_seen = s_desc_tready;
      if (s_desc_tvalid && !ready_seen)
        desc_blocked_cycles++;
      else
        desc_blocked_cycles = 0;
    end
  end

  // result stream and per-cycle checks
  initial begin : result_monitor
    logic valid_seen;
    logic last_seen;
    logic [127:0] data_seen;
    logic [127:0] first_beat;
    bit have_first;
    int hold_point;
    int hold_remaining;
    int burst_remaining;
    int stall_cycles;
    longint last_negedge_ps;
    last_negedge_ps = 0;
    valid_seen = 1'b0;
    last_seen = 1'b0;
    data_seen = '0;
    first_beat = '0;
    have_first = 1'b0;
    hold_point = 0;
    hold_remaining = 0;
    burst_remaining = 0;
    stall_cycles = 0;
    forever begin
      @(negedge clk);
      cycle++;
      clk_period_ps = now_ps() - last_negedge_ps;
      last_negedge_ps = now_ps();

      if (clk_reset_window) begin
        have_first = 1'b0;
        hold_point = 0;
        hold_remaining = 0;
        stall_cycles = 0;
      end else if (valid_seen && m_res_tready) begin
        stall_cycles = 0;
        if (pass_beats > 0)
          pass_beats--;
        if (!have_first) begin
          if (last_seen)
            fail("m_res_tlast set on the first beat of a result");
          first_beat = data_seen;
          have_first = 1'b1;
        end else begin
          if (!last_seen)
            fail("m_res_tlast clear on the second beat of a result");
          take_result({data_seen, first_beat});
          have_first = 1'b0;
        end
      end else if (valid_seen) begin
        if (!m_res_tvalid || m_res_tdata !== data_seen || m_res_tlast !== last_seen)
          fail("m_res beat changed or withdrawn while stalled");
      end

      if (quiet_check && (s_ch_tready || s_desc_tready || m_res_tvalid))
        fail($sformatf("stream active in clk reset: tready %b %b, m_res_tvalid %b",
                       s_ch_tready, s_desc_tready, m_res_tvalid));
      if (desc_closed_check && s_desc_tready)
        fail("s_desc_tready high while ENABLE is 0");
      if (idle_check && (m_res_tvalid || !s_ch_tready || !s_desc_tready))
        fail("port state changed during the quiet window");

      // ready for the next edge
      if (hold_remaining > 0) begin
        hold_remaining--;
        m_res_tready = 1'b0;
        if (hold_remaining == 0 && hold_each_max == 0)
          $display("cycle %0d: hold ends, %0d descriptors accepted, %0d results taken", cycle,
                   descriptors_accepted, received_count);
      end else if (hold_point < 2 && received_count == hold_index[hold_point] && !have_first
                   && m_res_tvalid) begin
        $display("cycle %0d: m_res_tready low for %0d cycles, %0d descriptors accepted, %0d results taken",
                 cycle, hold_length[hold_point], descriptors_accepted, received_count);
        hold_remaining = hold_length[hold_point];
        hold_point++;
        m_res_tready = 1'b0;
      end else if (hold_each_max > 0 && received_count != held_result && !have_first
                   && m_res_tvalid) begin
        held_result = received_count;
        hold_remaining = hold_each_min + int'(next_random() % (hold_each_max - hold_each_min + 1));
        m_res_tready = 1'b0;
      end else if (hold_results) begin
        m_res_tready = pass_beats > 0;
      end else if (burst_remaining > 0) begin
        burst_remaining--;
        m_res_tready = 1'b0;
      end else begin
        if (stall_bursts && (next_random() % 400) == 0)
          burst_remaining = 20 + int'(next_random() % 300);
        m_res_tready = !chance(ready_stall_pct);
      end

      if (expect_value.size() > 0 && hold_remaining == 0 && !hold_results)
        stall_cycles++;
      if (stall_cycles > STALL_LIMIT)
        fail($sformatf("no result for %0d clk cycles, %0d outstanding", STALL_LIMIT,
                       expect_value.size()));

      valid_seen = m_res_tvalid;
      data_seen = m_res_tdata;
      last_seen = m_res_tlast;
    end
  end

  task automatic take_result(input logic [255:0] value);
    if (received_count >= MAX_RESULTS)
      fail("result log full");
    received[received_count] = value;
    received_cycle[received_count] = cycle;
    received_count++;
    received_total++;
    if (field_status(value) != STATUS_OK) begin
      received_errors++;
      irq_expect[ERROR_RESULT] = 1'b1;
    end
    if (field_mode(value) == MODE_SWAP) begin
      $display("cycle %0d: swap seq %0d returns status %0d", cycle, field_seq(value),
               field_status(value));
      received_swaps++;
      compute_valid_expect = field_status(value) == STATUS_OK;
    end
    if (expect_value.size() == 0) begin
      $display("unexpected result: %s", describe(value));
      fail("result with no descriptor outstanding");
    end else begin
      if ((value & expect_mask[0]) !== (expect_value[0] & expect_mask[0])) begin
        $display("result %0d", received_count - 1);
        $display("  expected %s", describe(expect_value[0]));
        $display("  received %s", describe(value));
        $display("  mask     %h", expect_mask[0]);
        fail($sformatf("result %0d differs from the expected result", received_count - 1));
      end
      void'(expect_value.pop_front());
      void'(expect_mask.pop_front());
    end
  endtask

  // AHB hreadyout and hresp outside data phases
  bit ahb_in_data_phase = 1'b0;
  int hclk_since_reset = 0;

  always @(negedge hclk) begin
    if (!hresetn)
      hclk_since_reset <= 0;
    else if (hclk_since_reset < 1000)
      hclk_since_reset <= hclk_since_reset + 1;
    if (hresetn && hclk_since_reset > 8 && !ahb_in_data_phase && (!s_ahb_hreadyout || s_ahb_hresp))
      fail("hreadyout low or hresp high outside a data phase");
  end

  // watchdog
  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    end
  end

  // AHB master
  logic [31:0] ahb_rdata = '0;
  logic ahb_response = 1'b0;
  logic ahb_first_wait_resp = 1'b0;
  int ahb_waits = 0;

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, input logic [1:0] trans, input bit select,
                            input bit release_hresetn);
    @(negedge hclk);
    if (release_hresetn) begin
      hresetn = 1'b1;
      $display("%0.1f ns: hresetn rises, address phase of %h driven for the next hclk edge",
               $realtime, address);
      if (!s_ahb_hreadyout)
        fail("hreadyout low in the first hclk cycle after hresetn");
    end
    while (!s_ahb_hreadyout) @(negedge hclk);
    ahb_in_data_phase = select && trans[1];
    s_ahb_hsel = select;
    s_ahb_htrans = trans;
    s_ahb_haddr = address;
    s_ahb_hwrite = write;
    s_ahb_hsize = size;

    @(negedge hclk);
    s_ahb_hsel = 1'b0;
    s_ahb_htrans = HTRANS_IDLE;
    s_ahb_hwrite = 1'b0;
    s_ahb_hsize = HSIZE_WORD;
    s_ahb_hwdata = wdata;
    ahb_waits = 0;
    ahb_first_wait_resp = 1'b0;
    while (!s_ahb_hreadyout) begin
      if (ahb_waits == 0)
        ahb_first_wait_resp = s_ahb_hresp;
      ahb_waits++;
      if (ahb_waits > 64)
        fail("AHB data phase never completes");
      @(negedge hclk);
    end
    ahb_rdata = s_ahb_hrdata;
    ahb_response = s_ahb_hresp;
    @(posedge hclk);
    ahb_in_data_phase = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_access(1'b1, address, data, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b0);
    if (ahb_response || ahb_waits != 0)
      fail($sformatf("write of %h: response %b after %0d wait states", address, ahb_response,
                     ahb_waits));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b0);
    if (ahb_response || ahb_waits != 0)
      fail($sformatf("read of %h: response %b after %0d wait states", address, ahb_response,
                     ahb_waits));
    data = ahb_rdata;
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data,
                     value, mask));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] address,
                                  input logic [2:0] size);
    ahb_access(write, address, 32'hffff_ffff, size, HTRANS_NONSEQ, 1'b1, 1'b0);
    if (!(ahb_waits == 1 && ahb_first_wait_resp && ahb_response))
      fail($sformatf("hsize %0d to %h: no two-cycle ERROR (waits %0d, hresp %b then %b)", size,
                     address, ahb_waits, ahb_first_wait_resp, ahb_response));
  endtask

  task automatic hclk_cycles(input int n);
    repeat (n) @(negedge hclk);
  endtask

  task automatic clk_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  // pipelined transfers, one a cycle
  bit burst_write [8];
  logic [11:0] burst_address [8];
  logic [31:0] burst_data [8];
  logic [31:0] burst_read [8];

  task automatic ahb_burst(input int count);
    @(negedge hclk);
    for (int k = 0; k <= count; k++) begin
      if (!s_ahb_hreadyout || (k > 0 && s_ahb_hresp))
        fail($sformatf("wait state or error in back-to-back transfer %0d", k - 1));
      if (k > 0) begin
        burst_read[k-1] = s_ahb_hrdata;
        s_ahb_hwdata = burst_data[k-1];
      end
      ahb_in_data_phase = 1'b1;
      if (k < count) begin
        s_ahb_hsel = 1'b1;
        s_ahb_htrans = HTRANS_NONSEQ;
        s_ahb_haddr = burst_address[k];
        s_ahb_hwrite = burst_write[k];
        s_ahb_hsize = HSIZE_WORD;
      end else begin
        s_ahb_hsel = 1'b0;
        s_ahb_htrans = HTRANS_IDLE;
        s_ahb_hwrite = 1'b0;
      end
      @(negedge hclk);
    end
    @(posedge hclk);
    ahb_in_data_phase = 1'b0;
  endtask

  // resets
  task automatic reset_both();
    rst_n = 1'b0;
    hresetn = 1'b0;
    clk_reset_window = 1'b1;
    hclk_cycles(8);
    #0.3 rst_n = 1'b1;
    #0.7 hresetn = 1'b1;
    clk_cycles(4);
    clk_reset_window = 1'b0;
    clear_clk_bookkeeping();
    irq_expect = '0;
    enable_expect = 1'b0;
    hclk_cycles(32);
  endtask

  task automatic clear_clk_bookkeeping();
    received_count = 0;
    received_errors = 0;
    received_swaps = 0;
    compute_valid_expect = 1'b0;
    beats_in_load = 0;
    good_loads = 0;
    bad_loads = 0;
    last_load_good = 1'b0;
    descriptors_accepted = 0;
    descriptors_pushed = 0;
  endtask

  task automatic enable_engine();
    ahb_write(REG_CTRL, 32'd1);
    enable_expect = 1'b1;
  endtask

  // vectors
  task automatic load_scenario(input string name);
    string path;
    path = {"tests/cases/", name, "/"};
    scenario_counts[0] = 32'hffff_ffff;
    $readmemh({path, "counts.hex"}, scenario_counts);
    if (scenario_counts[0] == 32'hffff_ffff)
      fail({"cannot read ", path, "counts.hex"});
    beat_total = int'(scenario_counts[0]);
    descriptor_total = int'(scenario_counts[1]);
    result_total = int'(scenario_counts[2]);
    if (beat_total > MAX_BEATS || descriptor_total > MAX_DESCRIPTORS || result_total > MAX_RESULTS)
      fail({"scenario too large: ", name});
    if (beat_total > 0)
      $readmemh({path, "beats.hex"}, scenario_beats, 0, beat_total - 1);
    if (descriptor_total > 0)
      $readmemh({path, "desc.hex"}, scenario_descriptors, 0, descriptor_total - 1);
    if (result_total > 0)
      $readmemh({path, "results.hex"}, scenario_results, 0, result_total - 1);
    invalidate_total = 0;
    if (name == "invalidate") begin
      foreach (invalidate_before[k])
        invalidate_before[k] = 32'hffff_ffff;
      $readmemh({path, "invalidate.hex"}, invalidate_before);
      while (invalidate_total < 16 && invalidate_before[invalidate_total] != 32'hffff_ffff)
        invalidate_total++;
      if (invalidate_total == 0)
        fail({"cannot read ", path, "invalidate.hex"});
    end
    trial_total = 0;
    if (test_name == "gaps") begin
      foreach (scenario_trials[k])
        scenario_trials[k] = 32'hffff_ffff;
      $readmemh({path, "trials.hex"}, scenario_trials);
      while (trial_total < MAX_TRIALS && scenario_trials[trial_total] != 32'hffff_ffff)
        trial_total++;
      if (trial_total == 0)
        fail({"cannot read ", path, "trials.hex"});
    end
    $display("scenario %s: %0d beats, %0d descriptors, %0d results", name, beat_total,
             descriptor_total, result_total);
  endtask

  // descriptors stop at the first INVALIDATE point or trial
  task automatic queue_scenario();
    int last;
    for (int k = 0; k < beat_total; k++)
      beat_fifo.push_back(scenario_beats[k]);
    for (int k = 0; k < result_total; k++) begin
      expect_value.push_back(scenario_results[k]);
      expect_mask.push_back('1);
    end
    descriptors_queued = 0;
    last = descriptor_total;
    if (invalidate_total > 0)
      last = int'(invalidate_before[0]);
    if (trial_total > 0)
      last = int'(scenario_trials[0][31:16]);
    queue_descriptors_until(last);
  endtask

  task automatic queue_descriptors_until(input int last);
    while (descriptors_queued < last) begin
      descriptor_fifo.push_back(scenario_descriptors[descriptors_queued]);
      descriptors_queued++;
      descriptors_pushed++;
    end
  endtask

  task automatic invalidate_prefixes();
    logic [31:0] data;
    ahb_write(REG_COMMAND, 32'h1);
    for (int k = 0; k < 64; k++) begin
      ahb_read(REG_STATUS, data);
      if (!data[COMMAND_BUSY])
        return;
    end
    fail("COMMAND_BUSY never clears");
  endtask

  // rest of the scenario, with its INVALIDATE commands
  task automatic finish_scenario(input string name);
    for (int k = 0; k < invalidate_total; k++) begin
      while (received_count < results_for(int'(invalidate_before[k])))
        @(negedge clk);
      invalidate_prefixes();
      queue_descriptors_until(k + 1 < invalidate_total ? int'(invalidate_before[k + 1])
                              : descriptor_total);
    end
    wait_results(name);
  endtask

  // one subband from the scenario's first load, with tlast after the given beat count
  task automatic queue_load(input int length);
    for (int k = 0; k < length; k++)
      beat_fifo.push_back({k == length - 1, scenario_beats[k % BEATS_PER_LOAD][63:0]});
  endtask

  task automatic queue_descriptor(input logic [63:0] descriptor, input logic [255:0] value,
                                  input logic [255:0] mask);
    descriptor_fifo.push_back(descriptor);
    expect_value.push_back(value);
    expect_mask.push_back(mask);
    descriptors_pushed++;
  endtask

  task automatic flush_streams();
    beat_fifo.delete();
    descriptor_fifo.delete();
    expect_value.delete();
    expect_mask.delete();
  endtask

  task automatic wait_results(input string what);
    while (expect_value.size() > 0) @(negedge clk);
    clk_cycles(4);
    if (m_res_tvalid)
      fail({what, ": result offered beyond the expected ones"});
  endtask

  task automatic wait_until_loads(input int loads);
    int guard;
    guard = 0;
    while (good_loads + bad_loads < loads) begin
      @(negedge clk);
      guard++;
      if (guard > 40000)
        fail("channel load never completes");
    end
  endtask

  // registers once traffic has settled
  task automatic check_end_state(input string what);
    logic [31:0] status;
    bit load_pending;
    hclk_cycles(64);
    load_pending = good_loads + bad_loads > received_swaps;
    status = '0;
    status[COMPUTE_VALID] = compute_valid_expect;
    status[LOAD_FULL] = load_pending;
    status[LOAD_BAD] = load_pending && !last_load_good;
    status[ENABLE_SEEN] = enable_expect;
    ahb_expect(REG_STATUS, status, 32'h7f, {what, ": STATUS"});
    ahb_expect(REG_RESULT_COUNT, received_count, '1, {what, ": RESULT_COUNT"});
    ahb_expect(REG_ERROR_COUNT, received_errors, '1, {what, ": ERROR_COUNT"});
    ahb_expect(REG_LOAD_COUNT, good_loads, '1, {what, ": LOAD_COUNT"});
    ahb_expect(REG_IRQ_STATUS, 32'(irq_expect), '1, {what, ": IRQ_STATUS"});
    ahb_expect(REG_CTRL, 32'(enable_expect), '1, {what, ": CTRL"});
  endtask

  task automatic check_reset_values();
    ahb_expect(REG_ID, ID_VALUE, '1, "reset ID");
    ahb_expect(REG_CTRL, 0, '1, "reset CTRL");
    ahb_expect(REG_STATUS, 0, '1, "reset STATUS");
    ahb_expect(REG_IRQ_STATUS, 0, '1, "reset IRQ_STATUS");
    ahb_expect(REG_IRQ_ENABLE, 0, '1, "reset IRQ_ENABLE");
    ahb_expect(REG_COMMAND, 0, '1, "reset COMMAND");
    ahb_expect(REG_RESULT_COUNT, 0, '1, "reset RESULT_COUNT");
    ahb_expect(REG_LOAD_COUNT, 0, '1, "reset LOAD_COUNT");
    ahb_expect(REG_ERROR_COUNT, 0, '1, "reset ERROR_COUNT");
    ahb_read(REG_PARAMS, lanes);
    if (lanes < 3 || lanes > 5)
      fail($sformatf("PARAMS reads %h, not a lane count of 3 to 5", lanes));
    if (irq)
      fail("irq high after reset");
  endtask

  task automatic start_streams();
    channel_on = 1'b1;
    descriptor_on = 1'b1;
  endtask

  task automatic run_scenario(input string name);
    load_scenario(name);
    queue_scenario();
    start_streams();
    finish_scenario(name);
  endtask

  task automatic pass();
    if (!bench_failed) begin
      $display("qrd_tb: test %s, scenario %s, %0d results checked", test_name, scenario_name,
               received_total);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // tests
  task automatic test_basic();
    valid_gap_pct = 10;
    ready_stall_pct = 10;
    reset_both();
    check_reset_values();
    enable_engine();
    run_scenario(scenario_name);
    check_end_state(scenario_name);
  endtask

  task automatic test_stalls();
    valid_gap_pct = 40;
    ready_stall_pct = 50;
    stall_bursts = 1'b1;
    reset_both();
    enable_engine();
    run_scenario(scenario_name);
    check_end_state(scenario_name);
  endtask

  task automatic report_spacing(input string figure, input int mode, input bit first_only,
                                input int limit);
    longint times [MAX_RESULTS];
    int n;
    int low;
    int high;
    real spacing;
    n = 0;
    for (int k = 0; k < received_count; k++)
      if (field_mode(received[k]) == mode && !(first_only && field_index(received[k]) != 0)) begin
        times[n] = received_cycle[k];
        n++;
      end
    if (n < 8)
      fail($sformatf("%s: only %0d results to measure", figure, n));
    low = n / 4;
    high = n - n / 4 - 1;
    spacing = real'(times[high] - times[low]) / real'(high - low);
    $display("FIGURE %s %0d", figure, int'(spacing + 0.5));
    if (int'(spacing + 0.5) > limit)
      fail($sformatf("%s %0d above the limit of %0d", figure, int'(spacing + 0.5), limit));
  endtask

  task automatic test_workload();
    valid_gap_pct = 0;
    ready_stall_pct = 0;
    reset_both();
    enable_engine();
    run_scenario(scenario_name);
    report_spacing("group_cycles", MODE_EVALUATE, 1'b0, GROUP_CYCLES_LIMIT);
    report_spacing("pair_cycles", MODE_EXTEND, 1'b1, PAIR_CYCLES_LIMIT);
    check_end_state(scenario_name);
  endtask

  task automatic test_longstall();
    int first_extension;
    valid_gap_pct = 0;
    ready_stall_pct = 0;
    reset_both();
    enable_engine();
    load_scenario(scenario_name);
    first_extension = -1;
    for (int k = result_total - 1; k >= 0; k--)
      if (field_mode(scenario_results[k]) == MODE_EXTEND)
        first_extension = k;
    hold_index[0] = 1;
    hold_length[0] = 5000;
    hold_index[1] = first_extension;
    hold_length[1] = 4000;
    queue_scenario();
    start_streams();
    wait_results(scenario_name);
    check_end_state(scenario_name);
  endtask

  // Each trial starts on an idle engine. The second descriptor is offered the given gap after the
  // first is taken, and the run fails if the engine does not take it at once.
  task automatic test_gaps();
    int first;
    int gap;
    int taken;
    longint spacing;
    valid_gap_pct = 0;
    ready_stall_pct = 0;
    watchdog_ns = GAPS_WATCHDOG_NS;
    reset_both();
    check_reset_values();
    enable_engine();
    load_scenario(scenario_name);
    queue_scenario();
    start_streams();

    for (int t = 0; t < trial_total; t++) begin
      first = int'(scenario_trials[t][31:16]);
      gap = int'(scenario_trials[t][15:0]);
      if (first < descriptors_queued || first + 2 > descriptor_total)
        fail($sformatf("trial %0d names descriptor %0d", t, first));
      queue_descriptors_until(first);
      while (received_count < results_for(first)) @(negedge clk);
      clk_cycles(16);

      @(posedge clk);
      #0.1;
      taken = descriptors_accepted;
      queue_descriptors_until(first + 1);
      repeat (gap + 1) @(posedge clk);
      #0.1;
      queue_descriptors_until(first + 2);
      while (descriptors_accepted < taken + 2) @(posedge clk);
      spacing = accepted_cycle[(taken + 1) % 4] - accepted_cycle[taken % 4];
      if (spacing != gap + 1)
        fail($sformatf("trial %0d: second descriptor taken %0d cycles after the first, not %0d", t,
                       spacing, gap + 1));
    end
    queue_descriptors_until(descriptor_total);
    wait_results(scenario_name);
    $display("gaps: %0d trials at %0d lanes", trial_total, lanes);
    check_end_state(scenario_name);
  endtask

  // every result held back for +hold_min to +hold_max cycles, with the descriptor stream full
  task automatic test_queued();
    valid_gap_pct = 0;
    ready_stall_pct = 0;
    hold_each_min = 1;
    hold_each_max = 800;
    void'($value$plusargs("hold_min=%d", hold_each_min));
    void'($value$plusargs("hold_max=%d", hold_each_max));
    if (hold_each_min < 1 || hold_each_max < hold_each_min)
      fail($sformatf("hold of %0d to %0d cycles", hold_each_min, hold_each_max));
    reset_both();
    check_reset_values();
    enable_engine();
    run_scenario(scenario_name);
    $display("queued: %0d results at %0d lanes", received_count, lanes);
    check_end_state(scenario_name);
  endtask

  task automatic test_rst_clk();
    int guard;
    valid_gap_pct = 5;
    ready_stall_pct = 0;
    reset_both();
    enable_engine();
    load_scenario(scenario_name);
    queue_scenario();
    queue_load(BEATS_PER_LOAD);
    hold_index[0] = 2;
    hold_length[0] = 1000000;
    start_streams();

    // mid-traffic: second load under way, a result stalled, jobs behind it
    guard = 0;
    while (!(received_count == 2 && m_res_tvalid && good_loads == 1 && beats_in_load >= 200)) begin
      @(negedge clk);
      guard++;
      if (guard > 40000)
        fail("rst_clk: traffic never reached the reset point");
    end
    clk_cycles(100);
    if (!m_res_tvalid || expect_value.size() == 0)
      fail("rst_clk: no result stalled at the reset point");

    // no spurious event from the reset
    ahb_write(REG_IRQ_STATUS, 32'h7);
    irq_expect = '0;
    ahb_expect(REG_IRQ_STATUS, 0, '1, "rst_clk: IRQ_STATUS cleared");

    // tready and tvalid must be low from the second edge, when the synchronised reset acts
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    clk_reset_window = 1'b1;
    channel_on = 1'b0;
    descriptor_on = 1'b0;
    flush_streams();
    @(posedge clk);
    @(posedge clk);
    #0.1 quiet_check = 1'b1;

    hclk_cycles(16);
    ahb_expect(REG_STATUS, 32'h1 << ENGINE_RESET, 32'h1 << ENGINE_RESET,
               "rst_clk: STATUS.ENGINE_RESET in reset");
    ahb_write(REG_COMMAND, 32'h1);
    ahb_expect(REG_STATUS, 32'h0, 32'h1 << COMMAND_BUSY, "rst_clk: command taken in reset");
    hclk_cycles(16);
    ahb_expect(REG_STATUS, 32'h0, 32'h1 << COMMAND_BUSY, "rst_clk: command busy after reset");
    hclk_cycles(16);
    ahb_expect(REG_IRQ_STATUS, 0, '1, "rst_clk: IRQ_STATUS after the clk reset");

    // release with a beat and a descriptor offered at once
    clear_clk_bookkeeping();
    hold_index[0] = -1;
    load_scenario(scenario_name);
    queue_scenario();
    @(posedge clk);
    #(clk_half_ns - 0.05);
    rst_n = 1'b1;
    clk_reset_window = 1'b0;
    start_streams();
    @(negedge clk);
    @(negedge clk);
    quiet_check = 1'b0;

    wait_results(scenario_name);
    ahb_expect(REG_STATUS, 32'h0, 32'h1 << ENGINE_RESET,
               "rst_clk: STATUS.ENGINE_RESET after release");
    check_end_state(scenario_name);
  endtask

  task automatic test_rst_hclk();
    int guard;
    int accepted;
    int results_due;
    valid_gap_pct = 0;
    ready_stall_pct = 0;
    reset_both();
    enable_engine();
    ahb_write(REG_IRQ_ENABLE, 32'h7);
    load_scenario(scenario_name);
    queue_scenario();
    hold_results = 1'b1;
    pass_beats = 2;
    start_streams();

    // queue full behind a stalled result, second load held back
    guard = 0;
    while (desc_blocked_cycles < 64 || received_count < 1) begin
      @(negedge clk);
      if (good_loads + bad_loads > 0)
        channel_pause = 1'b1;
      guard++;
      if (guard > 40000)
        fail("rst_hclk: descriptor queue never fills");
    end
    wait_until_loads(1);
    channel_pause = 1'b1;
    hclk_cycles(8);
    if (!irq)
      fail("rst_hclk: irq low with LOAD_COMPLETE enabled");

    $display("cycle %0d: hresetn asserted, queue full for %0d cycles, %0d descriptors accepted, %0d results taken",
             cycle, desc_blocked_cycles, descriptors_accepted, received_count);
    @(posedge hclk);
    #0.4 hresetn = 1'b0;
    hclk_cycles(6);
    if (irq)
      fail("rst_hclk: irq high in hclk reset");
    clk_cycles(6);
    desc_closed_check = 1'b1;
    hclk_cycles(4);
    hresetn = 1'b1;
    irq_expect = '0;
    enable_expect = 1'b0;
    hclk_cycles(8);

    // every accepted descriptor still returns its results
    hold_results = 1'b0;
    accepted = descriptors_accepted;
    results_due = results_for(accepted);
    guard = 0;
    while (received_count < results_due) begin
      @(negedge clk);
      guard++;
      if (guard > 40000)
        fail($sformatf("rst_hclk: %0d of %0d results after hresetn", received_count, results_due));
    end
    $display("cycle %0d: all %0d results of the %0d accepted descriptors taken", cycle,
             results_due, accepted);
    clk_cycles(1000);
    if (received_count != results_due || descriptors_accepted != accepted)
      fail("rst_hclk: traffic moved while ENABLE was 0");
    ahb_expect(REG_CTRL, 0, '1, "rst_hclk: CTRL after hresetn");
    ahb_expect(REG_IRQ_ENABLE, 0, '1, "rst_hclk: IRQ_ENABLE after hresetn");
    ahb_expect(REG_IRQ_STATUS, 32'(irq_expect), '1, "rst_hclk: IRQ_STATUS after hresetn");
    ahb_expect(REG_STATUS, 0, (32'h1 << ENABLE_SEEN) | (32'h1 << BUSY) | (32'h1 << ENGINE_RESET),
               "rst_hclk: STATUS after hresetn");
    if (irq)
      fail("rst_hclk: irq high after hresetn");
    ahb_write(REG_IRQ_STATUS, 32'h7);
    irq_expect = '0;

    // CTRL written in the first hclk cycle after hresetn rises
    @(posedge hclk);
    #0.4 hresetn = 1'b0;
    hclk_cycles(6);
    ahb_access(1'b1, REG_CTRL, 32'd1, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
    if (ahb_response)
      fail("rst_hclk: first transfer after hresetn got ERROR");
    $display("%0.1f ns: that write completes after %0d wait states", $realtime, ahb_waits);
    desc_closed_check = 1'b0;
    enable_expect = 1'b1;
    ahb_expect(REG_CTRL, 1, '1, "rst_hclk: CTRL written in the first cycle");
    channel_pause = 1'b0;
    wait_results(scenario_name);
    check_end_state(scenario_name);
  endtask

  // Releases one error result at an hclk edge and clears ERROR_RESULT offset cycles later.
  // An aligned trial starts at the clock phase of an earlier one and repeats it cycle for
  // cycle, because both clocks have fixed periods.
  task automatic clear_trial(input int seq, input int offset, input bit aligned,
                             input longint phase_ps, output int irq_edge, output bit still_set);
    logic [31:0] data;
    int guard;
    int found;
    ahb_write(REG_IRQ_STATUS, 32'h7);
    irq_expect = '0;
    ahb_expect(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS cleared before the trial");
    hold_results = 1'b1;
    pass_beats = 0;
    queue_descriptor(make_descriptor(MODE_EVALUATE, 0, 0, 1, '0),
                     header(seq, MODE_EVALUATE, 0, STATUS_BAD_COUNT, 0, 0, 0), '1);
    while (!m_res_tvalid) @(negedge clk);
    if (!aligned) begin
      hclk_cycles(40);
      ahb_expect(REG_STATUS, 32'h1 << BUSY, 32'h1 << BUSY, "STATUS.BUSY with a result pending");
      ahb_expect(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS before the error result is delivered");
      ahb_expect(REG_ERROR_COUNT, received_errors, '1, "ERROR_COUNT before delivery");
      ahb_expect(REG_RESULT_COUNT, received_count, '1, "RESULT_COUNT before delivery");
    end
    clk_cycles(20);

    @(negedge hclk);
    guard = 0;
    while (aligned && (now_ps() - phase_ps) % clk_period_ps != 0) begin
      @(negedge hclk);
      guard++;
      if (guard > 5000)
        fail("cannot return to the clock phase of the calibration trial");
    end
    release_ps = now_ps();
    pass_beats = 2;
    found = -1;
    status_lag = -1;
    count_lag = -1;
    fork
      for (int j = 1; j <= 40 && found < 0; j++) begin
        @(negedge hclk);
        if (irq)
          found = j;
      end
      if (offset >= 0) begin
        hclk_cycles(offset);
        ahb_write(REG_IRQ_STATUS, 32'h4);
      end else begin
        for (int j = 0; j < 40 && status_lag < 0; j++) begin
          ahb_read(REG_STATUS, data);
          if (!data[BUSY])
            status_lag = int'((now_ps() - release_ps) / 2500);
        end
        for (int j = 0; j < 40 && count_lag < 0; j++) begin
          ahb_read(REG_RESULT_COUNT, data);
          if (data == received_count)
            count_lag = int'((now_ps() - release_ps) / 2500);
        end
      end
    join
    irq_edge = found;

    hclk_cycles(16);
    ahb_read(REG_IRQ_STATUS, data);
    still_set = data[ERROR_RESULT];
    hclk_cycles(2);
    if (irq !== data[ERROR_RESULT])
      fail("irq does not follow IRQ_STATUS.ERROR_RESULT");
    hold_results = 1'b0;
    wait_results("write-one-to-clear trial");
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] store_sinr;
    int sigma;
    int seq;
    int store_index;
    int landing;
    int edge_seen;
    bit still_set;
    bit set_seen [3];
    longint phase_ps;
    valid_gap_pct = 0;
    ready_stall_pct = 0;
    reset_both();
    check_reset_values();

    // access types
    ahb_write(REG_ID, '1);
    ahb_write(REG_STATUS, '1);
    ahb_write(REG_RESULT_COUNT, '1);
    ahb_write(REG_LOAD_COUNT, '1);
    ahb_write(REG_ERROR_COUNT, '1);
    ahb_write(REG_PARAMS, '1);
    ahb_write(REG_IRQ_STATUS, '1);
    ahb_expect(REG_ID, ID_VALUE, '1, "ID is read-only");
    ahb_expect(REG_STATUS, 0, '1, "STATUS is read-only");
    ahb_expect(REG_RESULT_COUNT, 0, '1, "RESULT_COUNT is read-only");
    ahb_expect(REG_LOAD_COUNT, 0, '1, "LOAD_COUNT is read-only");
    ahb_expect(REG_ERROR_COUNT, 0, '1, "ERROR_COUNT is read-only");
    ahb_expect(REG_PARAMS, lanes, '1, "PARAMS is read-only");
    ahb_expect(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS write-one-to-clear on zero");
    ahb_write(REG_CTRL, 32'hffff_fffe);
    ahb_expect(REG_CTRL, 0, '1, "CTRL keeps only ENABLE");
    ahb_write(REG_IRQ_ENABLE, '1);
    ahb_expect(REG_IRQ_ENABLE, 32'h7, '1, "IRQ_ENABLE holds three bits");
    ahb_write(REG_IRQ_ENABLE, 32'h5);
    ahb_expect(REG_IRQ_ENABLE, 32'h5, '1, "IRQ_ENABLE");
    ahb_write(REG_IRQ_ENABLE, 0);
    ahb_expect(REG_COMMAND, 0, '1, "COMMAND reads 0");

    // ERROR response for every hsize but word, with no effect
    for (int size = 0; size < 8; size++)
      if (size != HSIZE_WORD) begin
        ahb_expect_error(1'b1, REG_CTRL, 3'(size));
        ahb_expect_error(1'b0, REG_ID, 3'(size));
      end
    ahb_expect_error(1'b1, REG_IRQ_ENABLE, 3'b000);
    ahb_expect_error(1'b1, 12'h100, 3'b001);
    ahb_expect(REG_CTRL, 0, '1, "CTRL after ERROR writes");
    ahb_expect(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after ERROR writes");

    // unmapped addresses read 0 and take no write
    for (int k = 0; k < 6; k++) begin
      logic [11:0] address;
      address = k == 0 ? 12'h028 : k == 1 ? 12'h02C : k == 2 ? 12'h040 : k == 3 ? 12'h404
              : k == 4 ? 12'h810 : 12'hFFC;
      ahb_write(address, '1);
      ahb_expect(address, 0, '1, "unmapped address");
    end
    ahb_expect(REG_CTRL, 0, '1, "CTRL after unmapped writes");
    ahb_expect(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after unmapped writes");
    ahb_expect(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS after unmapped writes");

    // IDLE, BUSY and unselected cycles are no transfers
    ahb_access(1'b1, REG_CTRL, 32'd1, HSIZE_WORD, HTRANS_IDLE, 1'b1, 1'b0);
    ahb_access(1'b1, REG_CTRL, 32'd1, HSIZE_WORD, HTRANS_BUSY, 1'b1, 1'b0);
    ahb_access(1'b1, REG_CTRL, 32'd1, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, 1'b0);
    ahb_access(1'b1, REG_IRQ_ENABLE, 32'd7, 3'b000, HTRANS_IDLE, 1'b1, 1'b0);
    if (ahb_response || ahb_waits != 0)
      fail("IDLE cycle got a response");
    ahb_expect(REG_CTRL, 0, '1, "CTRL after IDLE, BUSY and unselected writes");
    ahb_expect(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after an IDLE write");

    // back-to-back transfers, each read right after its write
    burst_write = '{1, 0, 1, 0, 0, 1, 0, 0};
    burst_address = '{REG_CTRL, REG_CTRL, REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_ID, REG_CTRL,
                      REG_CTRL, REG_PARAMS};
    burst_data = '{32'd1, 0, 32'd6, 0, 0, 0, 0, 0};
    ahb_burst(8);
    if (burst_read[1] !== 32'd1 || burst_read[3] !== 32'd6 || burst_read[4] !== ID_VALUE
        || burst_read[6] !== 32'd0 || burst_read[7] !== lanes)
      fail($sformatf("back-to-back reads %h %h %h %h %h", burst_read[1], burst_read[3],
                     burst_read[4], burst_read[6], burst_read[7]));
    ahb_write(REG_IRQ_ENABLE, 0);

    // descriptors wait for ENABLE, the load does not
    load_scenario(scenario_name);
    queue_scenario();
    desc_closed_check = 1'b1;
    start_streams();
    wait_until_loads(1);
    clk_cycles(200);
    if (descriptors_accepted != 0)
      fail("descriptor accepted while ENABLE is 0");
    if (s_ch_tready)
      fail("s_ch_tready high with a complete subband waiting");
    hclk_cycles(16);
    ahb_expect(REG_STATUS, 32'h1 << LOAD_FULL, '1, "STATUS with a subband loaded");
    ahb_expect(REG_IRQ_STATUS, 32'h1 << LOAD_COMPLETE, '1, "IRQ_STATUS after a good load");
    ahb_write(REG_IRQ_ENABLE, 32'h2);
    hclk_cycles(2);
    if (!irq)
      fail("irq low with LOAD_COMPLETE set and enabled");
    ahb_write(REG_IRQ_ENABLE, 32'h5);
    hclk_cycles(2);
    if (irq)
      fail("irq high with LOAD_COMPLETE masked");
    ahb_write(REG_IRQ_STATUS, 32'h2);
    irq_expect[LOAD_COMPLETE] = 1'b0;
    ahb_expect(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS after write-one-to-clear");
    ahb_write(REG_IRQ_ENABLE, 0);

    desc_closed_check = 1'b0;
    enable_engine();
    for (int k = 0; !s_desc_tready; k++) begin
      @(negedge clk);
      if (k == 5)
        fail("s_desc_tready not open 4 clk cycles after the ENABLE write");
    end
    hclk_cycles(8);
    ahb_expect(REG_STATUS, 32'h1 << ENABLE_SEEN, 32'h1 << ENABLE_SEEN, "STATUS.ENABLE_SEEN");
    finish_scenario(scenario_name);
    check_end_state(scenario_name);

    // a store, an extension of it, INVALIDATE, and the same extension again
    sigma = 64;
    for (int k = descriptor_total - 1; k >= 0; k--)
      if (scenario_descriptors[k][1:0] == 2'(MODE_EVALUATE) && scenario_descriptors[k][15:8] != 0)
        sigma = int'(scenario_descriptors[k][15:8]);
    seq = descriptors_pushed;
    store_index = received_count;
    queue_descriptor(make_descriptor(MODE_STORE, 2, 2, sigma, {36'b0, 6'd17, 6'd3}),
                     header(seq, MODE_STORE, 2, STATUS_OK, 2, 0, 0), open_mask(2));
    queue_descriptor(make_descriptor(MODE_EXTEND, 2, 2, 0, {36'b0, 6'd41, 6'd40}),
                     header(seq + 1, MODE_EXTEND, 3, STATUS_OK, 2, 40, 0), open_mask(3));
    expect_value.push_back(header(seq + 1, MODE_EXTEND, 3, STATUS_OK, 2, 41, 1));
    expect_mask.push_back(open_mask(3));
    wait_results("store and extension");
    store_sinr = received[store_index][31:0];
    for (int k = 1; k <= 2; k++)
      if (received[store_index + k][31:0] !== store_sinr)
        fail("extension layers 1 and 2 differ from the stored prefix");

    ahb_write(REG_COMMAND, 32'h1);
    ahb_expect(REG_STATUS, 32'h1 << COMMAND_BUSY, 32'h1 << COMMAND_BUSY,
               "STATUS.COMMAND_BUSY after INVALIDATE");
    for (int k = 0; k < 64; k++) begin
      ahb_read(REG_STATUS, data);
      if (!data[COMMAND_BUSY])
        break;
      if (k == 63)
        fail("COMMAND_BUSY never clears");
    end
    queue_descriptor(make_descriptor(MODE_EXTEND, 2, 2, 0, {36'b0, 6'd41, 6'd40}),
                     header(seq + 2, MODE_EXTEND, 2, STATUS_NO_PREFIX, 2, 0, 0), '1);
    wait_results("extension after INVALIDATE");
    check_end_state("invalidate");

    // write-one-to-clear landing before, on and after an ERROR_RESULT event
    ahb_write(REG_IRQ_ENABLE, 32'h4);
    seq += 3;
    clear_trial(seq, -1, 1'b0, 0, landing, still_set);
    if (!still_set)
      fail("ERROR_RESULT not set after an error result");
    if (landing < 5)
      fail($sformatf("irq rose %0d hclk cycles after the result, too soon for a clear",
                     landing));
    phase_ps = release_ps;
    $display("ahb: STATUS.BUSY falls within %0d, RESULT_COUNT within %0d hclk cycles",
             status_lag, count_lag);
    if (status_lag < 0 || status_lag > 7)
      fail("STATUS.BUSY lags the engine by more than 4 hclk cycles");
    if (count_lag < 0 || count_lag > 35)
      fail("RESULT_COUNT lags the engine by more than 32 hclk cycles");
    if (landing > 10)
      fail("ERROR_RESULT reaches IRQ_STATUS more than 8 hclk cycles after the result");
    for (int k = 0; k < 3; k++) begin
      clear_trial(seq + 1 + k, landing - 5 + k, 1'b1, phase_ps, edge_seen, set_seen[k]);
      if (k != 1 && edge_seen != landing)
        fail("irq timing of the calibration trial not reproduced");
    end
    $display("ahb: irq after %0d hclk cycles, ERROR_RESULT kept by a clear before, on, after: %b%b%b",
             landing, set_seen[0], set_seen[1], set_seen[2]);
    if (!set_seen[0])
      fail("ERROR_RESULT lost to a write-one-to-clear one cycle earlier");
    if (!set_seen[1])
      fail("ERROR_RESULT lost to a write-one-to-clear in the same cycle");
    if (set_seen[2])
      fail("write-one-to-clear one cycle after the event left ERROR_RESULT set");
    ahb_write(REG_IRQ_STATUS, 32'h7);
    irq_expect = '0;
    ahb_write(REG_IRQ_ENABLE, 0);
    seq += 4;

    // discarded loads, their swaps, and an evaluation on a side that is not valid
    queue_load(100);
    wait_until_loads(2);
    hclk_cycles(16);
    ahb_expect(REG_STATUS, (32'h1 << LOAD_FULL) | (32'h1 << LOAD_BAD) | (32'h1 << COMPUTE_VALID)
               | (32'h1 << ENABLE_SEEN), '1, "STATUS after an early tlast");
    ahb_expect(REG_IRQ_STATUS, 32'h1 << LOAD_DISCARDED, '1, "IRQ_STATUS after an early tlast");
    queue_descriptor(make_descriptor(MODE_SWAP, 1, 5, 0, '0),
                     header(seq, MODE_SWAP, 0, STATUS_BAD_LOAD, 1, 0, 0), '1);
    queue_descriptor(make_descriptor(MODE_EVALUATE, 0, 2, sigma, {36'b0, 6'd9, 6'd8}),
                     header(seq + 1, MODE_EVALUATE, 2, STATUS_UNLOADED, 0, 0, 0), '1);
    wait_results("swap of a discarded load");
    check_end_state("discarded load");
    queue_load(BEATS_PER_LOAD + 6);
    queue_descriptor(make_descriptor(MODE_SWAP, 0, 0, 0, '0),
                     header(seq + 2, MODE_SWAP, 0, STATUS_BAD_LOAD, 0, 0, 0), '1);
    wait_results("swap of a late-tlast load");
    queue_load(BEATS_PER_LOAD);
    queue_descriptor(make_descriptor(MODE_SWAP, 0, 0, 0, '0),
                     header(seq + 3, MODE_SWAP, 0, STATUS_OK, 0, 0, 0), '1);
    queue_descriptor(make_descriptor(MODE_EVALUATE, 3, 1, sigma, {42'b0, 6'd5}),
                     header(seq + 4, MODE_EVALUATE, 1, STATUS_OK, 3, 0, 0), open_mask(1));
    wait_results("swap of a good load");
    check_end_state("reloaded");
  endtask

  task automatic test_idle();
    logic [255:0] repeat_value;
    int evaluation;
    valid_gap_pct = 0;
    ready_stall_pct = 0;
    reset_both();
    enable_engine();
    hold_index[0] = 1;
    hold_length[0] = 2000;
    run_scenario(scenario_name);
    check_end_state(scenario_name);

    clk_cycles(100);
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    idle_check = 1'b1;
    clk_cycles(5000);
    idle_check = 1'b0;
    $display("FIGURE idle_end_ns %0d", int'($realtime));

    // a subband arriving at an idle block, then a repeat of an evaluation on it
    evaluation = -1;
    for (int k = result_total - 1; k >= 0; k--)
      if (field_mode(scenario_results[k]) == MODE_EVALUATE)
        evaluation = k;
    if (evaluation < 0)
      fail("idle: scenario has no evaluation");
    queue_load(BEATS_PER_LOAD);
    wait_until_loads(2);
    check_end_state("load while idle");
    repeat_value = scenario_results[evaluation];
    repeat_value[143:128] = 16'(descriptors_pushed + 1);
    queue_descriptor(make_descriptor(MODE_SWAP, 0, 0, 0, '0),
                     header(descriptors_pushed, MODE_SWAP, 0, STATUS_OK, 0, 0, 0), '1);
    queue_descriptor(scenario_descriptors[field_seq(scenario_results[evaluation])], repeat_value,
                     '1);
    wait_results("evaluation after idle");
    check_end_state("after idle");
  endtask

  // register-side view of the engine

  localparam longint HCLK_PS = 2500;
  localparam int STATUS_DELAY_HCLK = 4;

  // back-to-back STATUS reads while status_polling is set, each kept with the edge that sampled it
  bit status_polling = 1'b0;
  longint poll_edge_ps [$];
  logic [31:0] poll_value [$];

  task automatic poll_status();
    longint edge_ps;
    bit pending;
    pending = 1'b0;
    edge_ps = 0;
    @(negedge hclk);
    ahb_in_data_phase = 1'b1;
    while (status_polling || pending) begin
      if (pending) begin
        if (!s_ahb_hreadyout || s_ahb_hresp)
          fail("wait state or error in a STATUS poll");
        poll_edge_ps.push_back(edge_ps);
        poll_value.push_back(s_ahb_hrdata);
      end
      pending = status_polling;
      s_ahb_hsel = status_polling;
      s_ahb_htrans = status_polling ? HTRANS_NONSEQ : HTRANS_IDLE;
      s_ahb_haddr = REG_STATUS;
      s_ahb_hwrite = 1'b0;
      s_ahb_hsize = HSIZE_WORD;
      @(posedge hclk);
      edge_ps = qrd_tb_pkg::exact_ps();
      @(negedge hclk);
    end
    ahb_in_data_phase = 1'b0;
  endtask

  // handshake edges of a batch
  longint first_accept_ps = -1;
  longint last_delivery_ps = -1;

  always @(posedge clk) begin
    if (s_desc_tvalid && s_desc_tready && first_accept_ps < 0)
      first_accept_ps = qrd_tb_pkg::exact_ps();
    if (m_res_tvalid && m_res_tready && m_res_tlast)
      last_delivery_ps = qrd_tb_pkg::exact_ps();
  end

  // both resets, ENABLE and the streams on, with the subband and a noise scale of the scenario
  task automatic status_start(output int sigma);
    valid_gap_pct = 0;
    ready_stall_pct = 0;
    stall_bursts = 1'b0;
    hold_results = 1'b0;
    pass_beats = 0;
    hold_index = '{-1, -1};
    channel_pause = 1'b0;
    reset_both();
    enable_engine();
    load_scenario(scenario_name);
    sigma = 0;
    for (int k = descriptor_total - 1; k >= 0; k--)
      if (scenario_descriptors[k][1:0] == 2'(MODE_EVALUATE) && scenario_descriptors[k][15:8] != 0)
        sigma = int'(scenario_descriptors[k][15:8]);
    if (sigma == 0)
      fail({"no evaluation with a noise scale in scenario ", scenario_name});
    start_streams();
  endtask

  task automatic queue_swap(input int status);
    queue_descriptor(make_descriptor(MODE_SWAP, 0, 0, 0, '0),
                     header(descriptors_pushed, MODE_SWAP, 0, status, 0, 0, 0), '1);
  endtask

  // The batch is offered to an idle engine after gap clk cycles. BUSY must read 1 from the
  // crossing delay after the first descriptor is taken until the last result is delivered, and
  // 0 once the crossing delay after that delivery has passed. A batch shorter than the crossing
  // delay is judged by the order of its reads alone, in which BUSY may rise only once.
  task automatic busy_batch_start(input int gap);
    clk_cycles(gap);
    first_accept_ps = -1;
    poll_edge_ps.delete();
    poll_value.delete();
  endtask

  task automatic busy_batch_end(input string what);
    longint rise_ps;
    longint fall_ps;
    int rises;
    int after;
    wait_results(what);
    hclk_cycles(2 * STATUS_DELAY_HCLK + 4);
    // a read is sampled one hclk cycle after its address phase starts
    rise_ps = first_accept_ps + (STATUS_DELAY_HCLK + 1) * HCLK_PS;
    fall_ps = last_delivery_ps + (STATUS_DELAY_HCLK + 1) * HCLK_PS;
    rises = 0;
    after = 0;
    foreach (poll_value[k]) begin
      if (poll_value[k][BUSY] && (k == 0 || !poll_value[k - 1][BUSY]))
        rises++;
      if (rises > 1)
        fail($sformatf("%s: STATUS reads %h and then BUSY 1 again, %0d ps after the first descriptor was taken",
                       what, poll_value[k - 1], poll_edge_ps[k - 1] - first_accept_ps));
      if (poll_edge_ps[k] >= rise_ps && poll_edge_ps[k] <= last_delivery_ps && !poll_value[k][BUSY])
        fail($sformatf("%s: STATUS reads %h %0d ps after the first descriptor was taken and %0d ps before the last result was delivered",
                       what, poll_value[k], poll_edge_ps[k] - first_accept_ps,
                       last_delivery_ps - poll_edge_ps[k]));
      if (poll_edge_ps[k] >= fall_ps) begin
        after++;
        if (poll_value[k][BUSY])
          fail($sformatf("%s: STATUS reads %h %0d ps after the last result was delivered", what,
                         poll_value[k], poll_edge_ps[k] - last_delivery_ps));
      end
    end
    if (after == 0)
      fail($sformatf("%s: no STATUS read after the batch", what));
  endtask

  task automatic test_busy();
    int sigma;
    int seq;
    int loads;
    int gap;
    status_start(sigma);
    loads = 0;
    status_polling = 1'b1;
    fork
      poll_status();
      begin
        for (int round = 0; round < 3; round++) begin
          gap = 3 + 7 * round;

          // swap offered during a load
          busy_batch_start(gap);
          queue_load(BEATS_PER_LOAD);
          loads++;
          queue_swap(STATUS_OK);
          busy_batch_end("swap during a load");

          // first descriptor after idle
          busy_batch_start(gap + 1);
          queue_descriptor(make_descriptor(MODE_EVALUATE, 0, 1, sigma, 48'(round + 3)),
                           header(descriptors_pushed, MODE_EVALUATE, 1, STATUS_OK, 0, 0, 0),
                           open_mask(1));
          busy_batch_end("evaluation after idle");
          busy_batch_start(gap + 2);
          queue_descriptor(make_descriptor(MODE_EVALUATE, 0, 0, sigma, '0),
                           header(descriptors_pushed, MODE_EVALUATE, 0, STATUS_BAD_COUNT, 0, 0, 0),
                           '1);
          busy_batch_end("error result after idle");

          // store of 7 users, then an extension pair on its bank
          for (int bank = 0; bank < 4; bank++) begin
            busy_batch_start(gap + 3 + bank);
            seq = descriptors_pushed;
            queue_descriptor(make_descriptor(MODE_STORE, bank, 7, sigma,
                                             {6'd0, 6'(bank + 31), 6'(bank + 25), 6'(bank + 19),
                                              6'(bank + 13), 6'(bank + 7), 6'(bank + 1), 6'(round + 56)}),
                             header(seq, MODE_STORE, 7, STATUS_OK, bank, 0, 0), open_mask(7));
            queue_descriptor(make_descriptor(MODE_EXTEND, bank, 2, 0,
                                             {36'b0, 6'(bank + 50), 6'(bank + 40)}),
                             header(seq + 1, MODE_EXTEND, 8, STATUS_OK, bank, bank + 40, 0),
                             open_mask(8));
            expect_value.push_back(header(seq + 1, MODE_EXTEND, 8, STATUS_OK, bank, bank + 50, 1));
            expect_mask.push_back(open_mask(8));
            busy_batch_end($sformatf("store and extension on bank %0d", bank));
          end

          // mode change after an evaluation
          busy_batch_start(gap + 7);
          queue_descriptor(make_descriptor(MODE_EVALUATE, 0, 2, sigma, {36'b0, 6'd12, 6'd11}),
                           header(descriptors_pushed, MODE_EVALUATE, 2, STATUS_OK, 0, 0, 0),
                           open_mask(2));
          queue_descriptor(make_descriptor(MODE_STORE, round, 3, sigma,
                                           {30'b0, 6'd23, 6'd22, 6'd21}),
                           header(descriptors_pushed, MODE_STORE, 3, STATUS_OK, round, 0, 0),
                           open_mask(3));
          busy_batch_end("store after an evaluation");

          // error result and swap behind a store
          busy_batch_start(gap + 8);
          queue_descriptor(make_descriptor(MODE_STORE, 3, 4, sigma,
                                           {24'b0, 6'd45, 6'd44, 6'd43, 6'(round + 56)}),
                           header(descriptors_pushed, MODE_STORE, 4, STATUS_OK, 3, 0, 0),
                           open_mask(4));
          queue_descriptor(make_descriptor(MODE_EVALUATE, 0, 9, sigma, '0),
                           header(descriptors_pushed, MODE_EVALUATE, 9, STATUS_BAD_COUNT, 0, 0, 0),
                           '1);
          busy_batch_end("error result after a store");
          queue_load(BEATS_PER_LOAD);
          loads++;
          wait_until_loads(loads);
          busy_batch_start(gap + 9);
          queue_descriptor(make_descriptor(MODE_STORE, 2, 5, sigma,
                                           {18'b0, 6'd49, 6'd48, 6'd47, 6'd46, 6'(round + 56)}),
                           header(descriptors_pushed, MODE_STORE, 5, STATUS_OK, 2, 0, 0),
                           open_mask(5));
          queue_swap(STATUS_OK);
          busy_batch_end("swap after a store");
        end
        status_polling = 1'b0;
      end
    join
    check_end_state("busy");
  endtask

  // Two results wait behind m_res_tready when hresetn falls, and are delivered 2 hclk cycles
  // later. RESULT_COUNT must show them in the first read after the register reset.
  task automatic test_counters();
    int lengths [4] = '{40, 63, 88, 120};
    int sigma;
    int expected;
    int guard;
    status_start(sigma);
    queue_load(BEATS_PER_LOAD);
    queue_swap(STATUS_OK);
    wait_results("swap");
    hclk_cycles(40);
    ahb_expect(REG_RESULT_COUNT, 1, '1, "RESULT_COUNT after the swap");

    foreach (lengths[k]) begin
      hold_results = 1'b1;
      pass_beats = 0;
      for (int j = 0; j < 2; j++)
        queue_descriptor(make_descriptor(MODE_EVALUATE, 0, 1, sigma, 48'(5 + 2 * k + j)),
                         header(descriptors_pushed, MODE_EVALUATE, 1, STATUS_OK, 0, 0, 0),
                         open_mask(1));
      guard = 0;
      while (descriptors_accepted < descriptors_pushed || !m_res_tvalid) begin
        @(negedge clk);
        guard++;
        if (guard > 5000)
          fail("evaluations not taken before hresetn");
      end
      clk_cycles(2000);
      expected = received_count + 2;

      @(posedge hclk);
      #0.4 hresetn = 1'b0;
      hclk_cycles(2);
      hold_results = 1'b0;
      hclk_cycles(lengths[k] - 3);
      ahb_access(1'b0, REG_RESULT_COUNT, '0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1);
      if (received_count != expected)
        fail($sformatf("%0d results delivered during hresetn, expected 2", received_count + 2 - expected));
      if (ahb_response || ahb_rdata !== expected)
        fail($sformatf("RESULT_COUNT reads %0d (response %b) in the first cycle after a %0d-cycle hresetn, expected %0d",
                       ahb_rdata, ahb_response, lengths[k], expected));
      for (int j = 0; j < 4; j++) begin
        burst_write[j] = 1'b0;
        burst_address[j] = REG_RESULT_COUNT;
        burst_data[j] = '0;
      end
      ahb_burst(4);
      for (int j = 0; j < 4; j++)
        if (burst_read[j] !== expected)
          fail($sformatf("RESULT_COUNT reads %0d in read %0d after a %0d-cycle hresetn, expected %0d",
                         burst_read[j], j + 2, lengths[k], expected));
      $display("counters: RESULT_COUNT reads %0d in the first 5 reads after a %0d-cycle hresetn",
               expected, lengths[k]);
      irq_expect = '0;
      enable_expect = 1'b0;
      enable_engine();
    end
    check_end_state("counters");
  endtask

  // Discarded loads and their swaps raise and clear LOAD_FULL and LOAD_BAD together, so no read
  // may show one without the other. The STATUS checker of tb/status_skew.sv must be bound in.
  task automatic test_coherence();
    int sigma;
    int loads;
    int full_reads;
    status_start(sigma);
    loads = 0;
    poll_edge_ps.delete();
    poll_value.delete();
    status_polling = 1'b1;
    fork
      poll_status();
      begin
        for (int k = 0; k < 24; k++) begin
          queue_load(k % 4 == 3 ? BEATS_PER_LOAD + 6 : 60 + 29 * k);
          loads++;
          // every third swap is offered during its load and waits for the tlast beat
          if (k % 3 != 1) begin
            wait_until_loads(loads);
            clk_cycles(3 + 11 * (k % 5));
          end
          queue_swap(STATUS_BAD_LOAD);
          if (k % 2 == 0)
            queue_descriptor(make_descriptor(MODE_EVALUATE, 0, 2, sigma, {36'b0, 6'd9, 6'd8}),
                             header(descriptors_pushed, MODE_EVALUATE, 2, STATUS_UNLOADED, 0, 0, 0),
                             '1);
          wait_results("discarded load and swap");
          clk_cycles(5 + 13 * (k % 3));
        end
        status_polling = 1'b0;
      end
    join

    $display("coherence: %0d STATUS reads, %0d first-stage samples skewed, %0d bits late, %0d changes timed",
             qrd_tb_pkg::reads, qrd_tb_pkg::skewed_samples, qrd_tb_pkg::late_bits,
             qrd_tb_pkg::changes_timed);
    $display("coherence: from an engine change to the address phase of the first read that shows it at most %0d ps (%0.2f hclk cycles), of the last read that does not %0d ps (%0.2f)",
             qrd_tb_pkg::largest_delay_ps, real'(qrd_tb_pkg::largest_delay_ps) / real'(HCLK_PS),
             qrd_tb_pkg::largest_stale_ps, real'(qrd_tb_pkg::largest_stale_ps) / real'(HCLK_PS));

    full_reads = 0;
    foreach (poll_value[k]) begin
      if (poll_value[k][LOAD_FULL] != poll_value[k][LOAD_BAD] || poll_value[k][COMPUTE_VALID])
        fail($sformatf("STATUS reads %h at %0d ps, a state the engine never had", poll_value[k],
                       poll_edge_ps[k]));
      full_reads += poll_value[k][LOAD_FULL];
    end
    if (full_reads == 0)
      fail("no STATUS read showed a discarded load");
    if (!qrd_tb_pkg::attached || qrd_tb_pkg::changes_timed == 0)
      fail("the STATUS checker of tb/status_skew.sv is not bound in or timed no change");
    if ($test$plusargs("status_skew") && (qrd_tb_pkg::skewed_samples == 0 || qrd_tb_pkg::late_bits == 0))
      fail("the skew model changed no first-stage sample or left no bit late");
    if (qrd_tb_pkg::incoherent > 0)
      fail($sformatf("%0d incoherent STATUS reads, the first: %s", qrd_tb_pkg::incoherent,
                     qrd_tb_pkg::first_incoherent));
    if (qrd_tb_pkg::largest_stale_ps >= STATUS_DELAY_HCLK * HCLK_PS)
      fail($sformatf("a read whose address phase started %0d ps after an engine change showed an older word",
                     qrd_tb_pkg::largest_stale_ps));
    check_end_state("coherence");
  endtask

  task automatic run_status_test(input string name);
    test_name = name;
    scenario_name = "smoke";
    case (name)
      "busy": test_busy();
      "counters": test_counters();
      "coherence": test_coherence();
      default: fail({"unknown test ", name});
    endcase
  endtask

  initial begin : main
    int unsigned seed;
    string then_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    scenario_name = test_name;
    if (test_name == "stalls" || test_name == "rst_hclk")
      scenario_name = "review";
    if (test_name == "longstall")
      scenario_name = "workload";
    if (test_name == "rst_clk")
      scenario_name = "smoke";
    if (test_name == "ahb")
      scenario_name = "invalidate";
    if (test_name == "gaps")
      scenario_name = "gaps_evaluate_odd";
    if (test_name == "queued")
      scenario_name = "queued_evaluate";
    void'($value$plusargs("scenario=%s", scenario_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed * 32'h9e37_79b9) ^ 32'h2545_f491;
    if (random_state == 0)
      random_state = 32'h2545_f491;

    case (test_name)
      "smoke", "modes", "review": test_basic();
      "workload": test_workload();
      "stalls": test_stalls();
      "longstall": test_longstall();
      "gaps": test_gaps();
      "queued": test_queued();
      "rst_clk": test_rst_clk();
      "rst_hclk": test_rst_hclk();
      "ahb": test_ahb();
      "idle": test_idle();
      "busy", "counters", "coherence": run_status_test(test_name);
      default: fail({"unknown test ", test_name});
    endcase

    // a second test in the same run, which keeps the bench within its run count
    if ($value$plusargs("then=%s", then_name))
      run_status_test(then_name);
    pass();
  end

endmodule
