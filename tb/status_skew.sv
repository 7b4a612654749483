module status_skew (
  input logic        clk,
  input logic        hclk,
  input logic        hrst,
  input logic [5:0]  status_q,
  input logic        s_ahb_hsel,
  input logic        s_ahb_hready,
  input logic [11:0] s_ahb_haddr,
  input logic [1:0]  s_ahb_htrans,
  input logic        s_ahb_hwrite,
  input logic [2:0]  s_ahb_hsize,
  input logic [31:0] s_ahb_hrdata
);

  import qrd_tb_pkg::*;

  // a read must show a word that the status register held within this time before its sampling edge
  localparam longint WINDOW_PS = 40000;

  // bound on the crossing path in the constraints
  localparam longint ARRIVAL_PS = 1000;

  // A bit resolves late only on a change that arrives within this time before the edge. The window
  // is many times a flop's real one, but it stays below the 465 ps by which the shortest engine
  // state (2 clk cycles) misses an hclk period, because a state that lasts about one hclk period
  // can give the same mixed word at both of its ends.
  localparam longint APERTURE_PS = 250;

  // words the status register held, with the clk edge at which the engine's state changed
  longint change_ps [$];
  longint engine_ps [$];
  logic [5:0] change_value [$];
  bit change_shown [$];
  longint clk_edge_ps = 0;
  longint previous_clk_edge_ps = 0;

  always @(posedge clk) begin
    previous_clk_edge_ps = clk_edge_ps;
    clk_edge_ps = exact_ps();
  end

  always @(status_q) begin
    change_ps.push_back(exact_ps());
    engine_ps.push_back(previous_clk_edge_ps);
    change_value.push_back(status_q);
    change_shown.push_back(1'b0);
  end

  function automatic logic held_at(input int index, input longint at_ps);
    for (int k = change_ps.size() - 1; k >= 0; k--)
      if (change_ps[k] < at_ps)
        return change_value[k][index];
    return 1'b0;
  endfunction

  // first stage of u_sync_status
  // With +status_skew each bit reaches the stage after its own delay of up to ARRIVAL_PS, drawn
  // from the seed, and a bit whose change arrives inside the aperture keeps its old value for
  // one more cycle at random. The model is forced onto the stage of the RTL.
  int unsigned random_state = 32'h6a09_e667;
  bit skewed = 1'b0;
  longint arrival_ps [6];
  logic [5:0] resolved;
  logic [5:0] first_q = '0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    int unsigned seed;
    attached = 1'b1;
    if ($value$plusargs("seed=%d", seed))
      random_state = (seed * 32'h9e37_79b9) ^ 32'h6a09_e667;
    if (random_state == 0)
      random_state = 32'h6a09_e667;
    skewed = $test$plusargs("status_skew");
    foreach (arrival_ps[i])
      arrival_ps[i] = longint'(next_random() % (ARRIVAL_PS + 1));
    if (skewed)
      $display("status_skew: arrival of STATUS bits 0 to 5 after %0d, %0d, %0d, %0d, %0d, %0d ps",
               arrival_ps[0], arrival_ps[1], arrival_ps[2], arrival_ps[3], arrival_ps[4], arrival_ps[5]);
  end

  // The stage is forced anew 100 ps after each edge, as a flop's output would change. A single
  // force that follows a variable reached the second stage one cycle late in this build.
  always @(posedge hclk) begin
    longint edge_ps;
    logic arrived;
    logic earlier;
    if (skewed) begin
      edge_ps = exact_ps();
      foreach (resolved[i]) begin
        arrived = held_at(i, edge_ps - arrival_ps[i]);
        earlier = held_at(i, edge_ps - arrival_ps[i] - APERTURE_PS);
        resolved[i] = arrived;
        if (arrived != earlier && next_random() % 2 == 1) begin
          resolved[i] = earlier;
          late_bits++;
        end
      end
      if (resolved != status_q)
        skewed_samples++;
      #0.1;
      first_q = resolved;
      force u_sync_status.sync_q[0] = first_q;
    end
  end

  // STATUS reads, each checked at the edge after its sampling edge, when its data is out
  bit read_pending = 1'b0;
  longint address_ps = 0;
  longint read_edge_ps = 0;
  longint hclk_edge_ps = 0;
  longint unpolled_ps = 0;

  always @(posedge hclk) begin
    longint now;
    if (read_pending)
      check_read(address_ps, read_edge_ps, s_ahb_hrdata[5:0]);
    now = exact_ps();
    read_pending = !hrst && s_ahb_hsel && s_ahb_hready && s_ahb_htrans[1] && !s_ahb_hwrite
                && s_ahb_hsize == 3'b010 && s_ahb_haddr[11:2] == 10'd2;
    address_ps = hclk_edge_ps;
    read_edge_ps = now;
    hclk_edge_ps = now;
    if (!read_pending)
      unpolled_ps = now;
    while (change_ps.size() > 2 && change_shown[0] && change_ps[1] < now - WINDOW_PS) begin
      void'(change_ps.pop_front());
      void'(engine_ps.pop_front());
      void'(change_value.pop_front());
      void'(change_shown.pop_front());
    end
  end

  // A read shows the latest change to its value, which must lie within WINDOW_PS. The first read
  // that shows a change is timed from its address phase back to the engine's change, unless some
  // hclk cycle since the change had no STATUS read. A change that gives way to a later one before
  // any read shows it is not timed, but a read that misses the latest change before its address
  // phase is timed as stale from that change.
  function automatic void check_read(input longint start_ps, input longint edge_ps, input logic [5:0] value);
    int shown;
    int latest;
    longint held_until;
    shown = -1;
    latest = -1;
    reads++;
    for (int k = change_ps.size() - 1; k >= 0 && shown < 0; k--) begin
      held_until = (k + 1 < change_ps.size() && change_ps[k + 1] < edge_ps) ? change_ps[k + 1] : edge_ps;
      if (held_until <= edge_ps - WINDOW_PS)
        break;
      if (latest < 0 && change_ps[k] < start_ps)
        latest = k;
      if (change_ps[k] < edge_ps && change_value[k] === value)
        shown = k;
    end
    if (shown < 0) begin
      incoherent++;
      if (incoherent == 1)
        first_incoherent = $sformatf("the read sampled at %0d ps shows %h, which the status register did not hold in the %0d ps before",
                                     edge_ps, value, WINDOW_PS);
      return;
    end

    if (latest > shown && start_ps - engine_ps[latest] > largest_stale_ps)
      largest_stale_ps = start_ps - engine_ps[latest];
    if (!change_shown[shown] && change_ps[shown] > unpolled_ps) begin
      changes_timed++;
      if (start_ps - engine_ps[shown] > largest_delay_ps)
        largest_delay_ps = start_ps - engine_ps[shown];
    end
    for (int k = 0; k <= shown; k++)
      change_shown[k] = 1'b1;
  endfunction

endmodule

// The sign-off bench may not reach inside the design, so this file is left out of its list and
// is bound in by a build of its own.
bind ahb_regs status_skew u_status_skew (.*);
