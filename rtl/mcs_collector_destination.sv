// Collector destination counter and awarder
module mcs_collector_destination
  import mcs_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       grant,
  input  logic [SLICES-1:0]          request,
  input  logic [SLICES-1:0]          credit_release,
  input  logic [HIGH_WATER_BITS-1:0] cfg_high_water,
  input  logic [COUNTER_BITS-1:0]    high_water_above,
  input  logic [COUNTER_BITS-1:0]    high_water_below,
  input  logic [TIMEOUT_BITS-1:0]    timeout_less,
  input  logic                       timeout_zero,
  input  logic                       serve_first,
  input  logic                       serve_second,
  output logic [SLICES-1:0]          award,
  output logic                       offer_high,
  output logic                       offer_timeout,
  output logic [COUNTER_BITS-1:0]    counter,
  output logic                       took_first,
  output logic                       took_second,
  output logic [$clog2(SLICES):0]    change
);

  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int COUNT_BITS = $clog2(SLICES + 1);
  localparam int ADDED_BITS = $clog2(SLICES + 2);
  localparam int CHANGE_BITS = $clog2(SLICES) + 1;
  localparam int LOW_BITS = 5;
  localparam int MARGIN_BITS = 5;

  logic [COUNTER_BITS-1:0]     count_base;
  logic [ADDED_BITS-1:0]       count_added;
  logic [COUNT_BITS-1:0]       count_awarded;
  logic [OUTSTANDING_BITS-1:0] outstanding [SLICES];
  logic [SLICE_BITS-1:0]       pointer;
  logic [TIMEOUT_BITS-1:0]     idle_timer;
  logic                        above_high;
  logic                        ready;

  logic [SLICES-1:0]           pending;
  logic [SLICES:1]             pending_reach;
  logic [SLICES:0]             pending_is;
  logic [COUNT_BITS-1:0]       pending_count;
  logic [SLICES+1:0]           counter_reach;
  logic [SLICES+1:1]           available_reach;
  logic [SLICES:1]             available_is;
  logic                        shortfall;
  logic [SLICES-1:0]           earlier [SLICES];
  logic [SLICES-1:0]           ahead;
  logic [SLICES:1]             ahead_reach [SLICES];
  logic [SLICES-1:0]           permit;
  logic [SLICES-1:0]           award_next;
  logic [SLICES-1:0]           last_served;
  logic [SLICE_BITS-1:0]       pointer_next;
  logic [SLICES+1:0]           release_reach;
  logic [SLICES:0]             release_is;
  logic [COUNT_BITS-1:0]       release_count;
  logic [SLICES+1:1]           added_reach;
  logic [ADDED_BITS-1:0]       added_count;
  logic                        drain;
  int                          low_sum;
  logic [COUNTER_BITS-LOW_BITS-1:0] high_base;
  logic                        base_above;
  logic                        base_below;
  logic                        far_above;
  logic signed [MARGIN_BITS-1:0] near_margin;
  logic [2*SLICES:0]           margin_is;
  logic [SLICES-1:0]           high_water_is;
  logic                        release_high;
  logic [SLICES:0]             returns_with;
  logic [SLICES:0]             taken_with;
  logic [SLICES:0]             drain_with;
  logic [SLICES:0]             holding_with;
  logic [SLICES:0]             above_with;
  logic                        above_next;
  logic                        holding_next;
  logic                        idle_next;
  logic                        expired_next;
  logic [CHANGE_BITS-1:0]      change_next;
  logic [OUTSTANDING_BITS-1:0] outstanding_next [SLICES];
  logic                        step_expired;
  logic                        can_return;
  logic                        take;
  logic                        timer_enable;
  logic                        timer_clock;

  // Small counts are thermometer codes (bit k of a reach set when the count is at least k) or one-hot
  // codes (bit k of an is set when it is exactly k), so that no late input waits for a carry chain.

  // count set bits as a thermometer, halves merged in a tree
  function automatic logic [SLICES:1] reach_of(input logic [SLICES-1:0] bits);
    logic [SLICES:0] part [SLICES];
    logic [SLICES:0] merged;
    for (int i = 0; i < SLICES; i++) begin
      part[i] = '0;
      part[i][0] = 1'b1;
      part[i][1] = bits[i];
    end
    for (int width = 1; width < SLICES; width = width * 2) begin
      for (int i = 0; i + width < SLICES; i = i + 2 * width) begin
        merged = '0;
        for (int a = 0; a <= SLICES; a++) begin
          for (int b = 0; a + b <= SLICES; b++) begin
            merged[a + b] = merged[a + b] | (part[i][a] & part[i + width][b]);
          end
        end
        part[i] = merged;
      end
    end
    return part[0][SLICES:1];
  endfunction

  // The counter is kept as a base plus the last cycle's grant and releases less its awards, so that
  // the late inputs only reach small counts. The sum is formed from registers in the next cycle.
  always_comb begin
    low_sum = int'(count_base[LOW_BITS-1:0]) + int'(count_added) - int'(count_awarded);
    high_base = count_base[COUNTER_BITS-1:LOW_BITS];
    counter = count_base + COUNTER_BITS'(count_added) - COUNTER_BITS'(count_awarded);
  end

  // count pending slices
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      pending[s] = (outstanding[s] != '0) | request[s];
    end
    pending_reach = reach_of(pending);
    pending_is[0] = !pending_reach[1];
    for (int k = 1; k < SLICES; k++) begin
      pending_is[k] = pending_reach[k] & !pending_reach[k + 1];
    end
    pending_is[SLICES] = pending_reach[SLICES];
    pending_count = '0;
    for (int k = 1; k <= SLICES; k++) begin
      pending_count = pending_count | (pending_is[k] ? COUNT_BITS'(k) : '0);
    end
  end

  // compare the counter plus grant with small counts
  always_comb begin
    for (int k = 0; k <= SLICES + 1; k++) begin
      counter_reach[k] = high_base != '0 || low_sum >= k;
    end
    for (int k = 1; k <= SLICES + 1; k++) begin
      available_reach[k] = counter_reach[k] | (counter_reach[k - 1] & grant);
    end
    for (int k = 1; k <= SLICES; k++) begin
      available_is[k] = available_reach[k] & !available_reach[k + 1];
    end
    shortfall = 1'b0;
    for (int k = 1; k <= SLICES; k++) begin
      shortfall = shortfall | (pending_reach[k] & !available_reach[k]);
    end
  end

  // order the slices from the pointer
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j < SLICES; j++) begin
        earlier[s][j] = SLICE_BITS'(unsigned'(j)) - pointer < SLICE_BITS'(unsigned'(s)) - pointer;
      end
    end
  end

  // award the first pending slices that the credits cover
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      ahead = pending & earlier[s];
      ahead_reach[s] = reach_of(ahead);
      permit[s] = available_reach[1];
      for (int k = 1; k < SLICES; k++) begin
        permit[s] = permit[s] & (!ahead_reach[s][k] | available_reach[k + 1]);
      end
      award_next[s] = pending[s] & permit[s];
    end
  end

  // find the last slice served under shortfall
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      last_served[s] = pending[s] & !ahead_reach[s][1] & available_is[1];
      for (int k = 1; k < SLICES - 1; k++) begin
        last_served[s] = last_served[s] | (pending[s] & ahead_reach[s][k] & !ahead_reach[s][k + 1] & available_is[k + 1]);
      end
    end
    pointer_next = '0;
    for (int s = 0; s < SLICES; s++) begin
      pointer_next = pointer_next | (last_served[s] ? SLICE_BITS'(s + 1) : '0);
    end
  end

  // count releases, and add the grant
  always_comb begin
    release_reach = {1'b0, reach_of(credit_release), 1'b1};
    for (int k = 0; k <= SLICES; k++) begin
      release_is[k] = release_reach[k] & !release_reach[k + 1];
    end
    release_count = '0;
    for (int k = 1; k <= SLICES; k++) begin
      release_count = release_count | (release_is[k] ? COUNT_BITS'(k) : '0);
    end
    for (int k = 1; k <= SLICES + 1; k++) begin
      added_reach[k] = release_reach[k] | (grant & release_reach[k - 1]);
    end
    added_count = ADDED_BITS'(release_count) + ADDED_BITS'(grant);
  end

  // Under shortfall every credit is awarded, and a served destination returns what is left, so in
  // both cases the counter keeps only the releases. Otherwise every pending slice is awarded.
  always_comb begin
    drain = 1'b0;
    for (int j = 0; j <= SLICES; j++) begin
      drain = drain | (pending_is[j] & drain_with[j]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_base <= '0;
      count_added <= '0;
      count_awarded <= '0;
    end
    else if (drain) begin
      count_base <= '0;
      count_added <= ADDED_BITS'(release_count);
      count_awarded <= '0;
    end
    else begin
      count_base <= counter;
      count_added <= added_count;
      count_awarded <= pending_count;
    end
  end

  // update outstanding requests
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      outstanding_next[s] = outstanding[s] + OUTSTANDING_BITS'(request[s]) - OUTSTANDING_BITS'(award_next[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!core_rst_n) begin
        outstanding[s] <= '0;
      end
      else begin
        outstanding[s] <= outstanding_next[s];
      end
    end
  end

  // move the pointer past the last slice served
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pointer <= '0;
    end
    else if (shortfall && available_reach[1]) begin
      pointer <= pointer_next;
    end
  end

  // register awards
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      award <= '0;
    end
    else begin
      award <= award_next;
    end
  end

  // gate the idle timer while it holds
  assign timer_enable = !core_rst_n || (pending_reach[1] ? idle_timer != '0 : idle_timer != '1);

  mcs_clock_gate u_timer_gate (
    .clk       (core_clk),
    .enable    (timer_enable),
    .scan_en   (scan_en),
    .gated_clk (timer_clock)
  );

  always_ff @(posedge timer_clock) begin
    if (!core_rst_n || pending_reach[1]) begin
      idle_timer <= '0;
    end
    else begin
      idle_timer <= idle_timer + TIMEOUT_BITS'(1);
    end
  end

  // Compare the timer with the timeout a cycle ahead: it reaches the timeout at this edge when it
  // stands at one less now.
  assign step_expired = timeout_zero || idle_timer >= timeout_less;

  assign expired_next = !core_rst_n || pending_reach[1] ? timeout_zero : step_expired;

  // Work out next cycle's return offer now, so that the return pick starts from registers. The base
  // alone decides a counter far from the high-water level, and near it the low bits give the margin.
  assign base_above = count_base >= high_water_above;
  assign base_below = count_base < high_water_below;
  assign near_margin = MARGIN_BITS'(int'(count_base[MARGIN_BITS-1:0]) + int'(count_added) - int'(count_awarded) - int'(cfg_high_water[MARGIN_BITS-1:0]));
  assign far_above = base_above || (!base_below && int'(near_margin) > SLICES);

  always_comb begin
    for (int m = 0; m <= 2 * SLICES; m++) begin
      margin_is[m] = !base_above && !base_below && int'(near_margin) == m - SLICES;
    end
    for (int v = 0; v < SLICES; v++) begin
      high_water_is[v] = cfg_high_water == HIGH_WATER_BITS'(v);
    end
    release_high = 1'b0;
    for (int k = 1; k <= SLICES; k++) begin
      release_high = release_high | (release_reach[k] & high_water_is[k - 1]);
    end
  end

  // Work out each result for every count j of pending slices, from grant, releases and registers
  // alone, so that the pending count, which settles last, only selects.
  always_comb begin
    for (int j = 0; j <= SLICES; j++) begin
      if (j == 0) begin
        returns_with[j] = above_high ? available_reach[1] : offer_timeout;
        drain_with[j] = 1'b0;
      end
      else begin
        returns_with[j] = above_high & available_reach[j + 1];
        drain_with[j] = !available_reach[j];
      end
      taken_with[j] = (serve_first | serve_second) & returns_with[j];
      drain_with[j] = drain_with[j] | taken_with[j];
      holding_with[j] = available_reach[j + 1] & !taken_with[j];
      above_with[j] = far_above;
      for (int m = 0; m <= 2 * SLICES; m++) begin
        if (j + 1 - (m - SLICES) <= 0) begin
          above_with[j] = above_with[j] | margin_is[m];
        end
        else if (j + 1 - (m - SLICES) <= SLICES + 1) begin
          above_with[j] = above_with[j] | (margin_is[m] & added_reach[j + 1 - (m - SLICES)]);
        end
      end
      if (drain_with[j]) begin
        above_with[j] = release_high;
      end
    end
    above_next = 1'b0;
    for (int j = 0; j <= SLICES; j++) begin
      above_next = above_next | (pending_is[j] & above_with[j]);
    end
  end

  // flag credits held next cycle
  always_comb begin
    holding_next = !release_is[0];
    for (int j = 0; j <= SLICES; j++) begin
      holding_next = holding_next | (pending_is[j] & holding_with[j]);
    end
  end

  // flag no open request next cycle
  always_comb begin
    idle_next = !shortfall;
    for (int s = 0; s < SLICES; s++) begin
      idle_next = idle_next & (outstanding[s] == '0 || (outstanding[s] == OUTSTANDING_BITS'(1) && !request[s]));
    end
  end

  // register the offers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      above_high <= 1'b0;
      ready <= 1'b0;
    end
    else begin
      above_high <= above_next;
      ready <= holding_next && idle_next && expired_next;
    end
  end

  assign offer_high = above_high;
  assign offer_timeout = !above_high && ready;

  // confirm the return
  always_comb begin
    can_return = 1'b0;
    take = 1'b0;
    for (int j = 0; j <= SLICES; j++) begin
      can_return = can_return | (pending_is[j] & returns_with[j]);
      take = take | (pending_is[j] & taken_with[j]);
    end
  end

  // Register which stream took the credits, and the grant less the awards, for the next cycle's
  // return word. A return leaves no shortfall, so every pending slice is awarded.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      took_first <= 1'b0;
      took_second <= 1'b0;
    end
    else begin
      took_first <= serve_first & can_return;
      took_second <= serve_second & can_return;
    end
  end

  always_comb begin
    change_next = '0;
    for (int j = 0; j <= SLICES; j++) begin
      change_next = change_next | (pending_is[j] ? CHANGE_BITS'(grant) - CHANGE_BITS'(j) : '0);
    end
  end

  always_ff @(posedge core_clk) begin
    change <= change_next;
  end

  // Check nothing in mode shift, nor until a reset has then been held for 4 cycles, the
  // shortest that the interface allows. A simulation may start from random register
  // states, and the reset pipeline can then pass a shorter random pulse before the real
  // reset arrives.
  logic [1:0] reset_cycles = '0;
  logic       reset_acted = 1'b0;

  always @(posedge core_clk) begin
    reset_cycles <= (core_rst_n || scan_en) ? '0 : reset_cycles + 1'b1;
    reset_acted <= !scan_en && (reset_acted || (!core_rst_n && reset_cycles == '1));
  end

  // check the counter arithmetic, the registered flags and the ranges
  always @(posedge core_clk) begin
    int awards;
    int expected;
    bit none_open;
    awards = $countones(award_next);
    expected = take ? int'(release_count) : int'(counter) + int'(grant) + int'(release_count) - awards;
    none_open = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      none_open = none_open && outstanding[s] == '0;
    end
    if (reset_acted && core_rst_n) begin
      assert ((drain ? int'(release_count) : int'(counter) + int'(added_count) - int'(pending_count)) == expected);
      assert (expected < (1 << COUNTER_BITS));
      assert (above_next == (expected > int'(cfg_high_water)));
      assert (holding_next == (expected != 0));
      for (int s = 0; s < SLICES; s++) begin
        assert (!(request[s] && !award_next[s]) || outstanding[s] != '1);
      end
      assert (!(shortfall && available_reach[1]) || $onehot(last_served));
      assert (!take || offer_high || (offer_timeout && !pending_reach[1]));
      assert (!take || (int'(counter) + int'(grant) - awards >= 1));
      assert (!take || awards == int'(pending_count));
      assert (ready == (counter != '0 && none_open && (timeout_zero || int'(idle_timer) > int'(timeout_less)))
              || $past(timeout_less) != timeout_less || $past(timeout_zero) != timeout_zero);
      assert (int'(high_water_above) == int'(cfg_high_water) + 2 * SLICES + 1);
      assert (int'(high_water_below) == (int'(cfg_high_water) > 2 * SLICES + 1 ? int'(cfg_high_water) - 2 * SLICES - 1 : 0));
      assert (far_above == (int'(counter) - int'(cfg_high_water) > SLICES));
      for (int m = 0; m <= 2 * SLICES; m++) begin
        assert (margin_is[m] == (int'(counter) - int'(cfg_high_water) == m - SLICES));
      end
      assert (int'(counter) == int'(count_base) + int'(count_added) - int'(count_awarded));
    end
  end

endmodule
