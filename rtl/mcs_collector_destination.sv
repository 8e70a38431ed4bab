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
  input  logic [TIMEOUT_BITS-1:0]    cfg_return_timeout,
  input  logic                       serving,
  output logic [SLICES-1:0]          award,
  output logic                       offer_high,
  output logic                       offer_timeout,
  output logic                       can_return,
  output logic [COUNTER_BITS-1:0]    residual
);

  localparam int WIDE_BITS = COUNTER_BITS + 1;
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int COUNT_BITS = $clog2(SLICES + 1);
  localparam int LOW_BITS = 3;
  localparam int HIGH_BITS = COUNTER_BITS - LOW_BITS;
  localparam int STEP_BITS = LOW_BITS + 3;

  logic [COUNTER_BITS-1:0]     counter;
  logic [OUTSTANDING_BITS-1:0] outstanding [SLICES];
  logic [SLICE_BITS-1:0]       pointer;
  logic [TIMEOUT_BITS-1:0]     idle_timer;

  logic [SLICES-1:0]           pending;
  logic [SLICES:1]             pending_reach;
  logic [SLICES+1:0]           counter_reach;
  logic [SLICES+1:1]           available_reach;
  logic [SLICES-1:0]           earlier [SLICES];
  logic [SLICES-1:0]           ahead;
  logic [SLICES-1:1]           ahead_reach [SLICES];
  logic [SLICES-1:0]           award_next;
  logic [SLICES-1:0]           last_award;
  logic [SLICES:1]             award_reach;
  logic [COUNT_BITS-1:0]       award_count;
  logic                        shortfall;
  logic [SLICE_BITS-1:0]       last_served;
  logic [COUNT_BITS-1:0]       release_count;
  logic signed [STEP_BITS-1:0] low_return;
  logic signed [STEP_BITS-1:0] low_keep;
  logic [HIGH_BITS:0]          high_same;
  logic [HIGH_BITS:0]          high_up;
  logic [HIGH_BITS:0]          high_down;
  logic [WIDE_BITS-1:0]        left_over;
  logic [WIDE_BITS-1:0]        kept;
  logic [WIDE_BITS-1:0]        counter_sum;
  logic [OUTSTANDING_BITS:0]   outstanding_sum [SLICES];
  logic                        above_high;
  logic                        idle;
  logic                        expired;
  logic                        leaves_some;
  logic                        take;
  logic                        timer_enable;
  logic                        timer_clock;

  // Work with thermometer codes of small counts (bit k set when the count is at least k) so that the
  // awards and the return decision never wait for an adder.

  // count pending slices
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      pending[s] = (outstanding[s] != '0) | request[s];
    end
    pending_reach = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = SLICES; k > 1; k--) begin
        pending_reach[k] = pending_reach[k] | (pending_reach[k - 1] & pending[s]);
      end
      pending_reach[1] = pending_reach[1] | pending[s];
    end
  end

  // compare the counter plus grant with small counts
  always_comb begin
    for (int k = 0; k <= SLICES + 1; k++) begin
      counter_reach[k] = counter >= COUNTER_BITS'(k);
    end
    for (int k = 1; k <= SLICES + 1; k++) begin
      available_reach[k] = counter_reach[k] | (counter_reach[k - 1] & grant);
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
      for (int k = 1; k < SLICES; k++) begin
        ahead_reach[s][k] = 1'b0;
      end
      for (int j = 0; j < SLICES; j++) begin
        for (int k = SLICES - 1; k > 1; k--) begin
          ahead_reach[s][k] = ahead_reach[s][k] | (ahead_reach[s][k - 1] & ahead[j]);
        end
        ahead_reach[s][1] = ahead_reach[s][1] | ahead[j];
      end
      award_next[s] = pending[s] & available_reach[1];
      for (int k = 1; k < SLICES; k++) begin
        award_next[s] = award_next[s] & (!ahead_reach[s][k] | available_reach[k + 1]);
      end
    end
  end

  // count awards as the lesser of credits and pending slices
  always_comb begin
    shortfall = 1'b0;
    for (int k = 1; k <= SLICES; k++) begin
      award_reach[k] = available_reach[k] & pending_reach[k];
      shortfall = shortfall | (pending_reach[k] & !available_reach[k]);
    end
    award_count = '0;
    for (int k = 1; k <= SLICES; k++) begin
      award_count = award_count + COUNT_BITS'(award_reach[k]);
    end
  end

  // find the last slice served under shortfall
  always_comb begin
    last_served = pointer;
    for (int s = 0; s < SLICES; s++) begin
      last_award[s] = award_next[s];
      for (int j = 0; j < SLICES; j++) begin
        if (j != s && !earlier[s][j] && award_next[j]) begin
          last_award[s] = 1'b0;
        end
      end
      if (last_award[s]) begin
        last_served = SLICE_BITS'(s);
      end
    end
  end

  // count releases
  always_comb begin
    release_count = '0;
    for (int s = 0; s < SLICES; s++) begin
      release_count = release_count + COUNT_BITS'(credit_release[s]);
    end
  end

  // Add the small changes to the low counter bits, and carry into an upper part that was incremented and
  // decremented ahead of time, to keep the counter update short.
  assign low_return = STEP_BITS'(counter[LOW_BITS-1:0]) + STEP_BITS'(grant) - STEP_BITS'(award_count);
  assign low_keep = low_return + STEP_BITS'(release_count);
  assign high_same = {1'b0, counter[COUNTER_BITS-1:LOW_BITS]};
  assign high_up = high_same + (HIGH_BITS + 1)'(1);
  assign high_down = high_same - (HIGH_BITS + 1)'(1);

  always_comb begin
    if (low_return < 0) begin
      left_over = {high_down, low_return[LOW_BITS-1:0]};
    end
    else if (low_return[LOW_BITS]) begin
      left_over = {high_up, low_return[LOW_BITS-1:0]};
    end
    else begin
      left_over = {high_same, low_return[LOW_BITS-1:0]};
    end
    if (low_keep < 0) begin
      kept = {high_down, low_keep[LOW_BITS-1:0]};
    end
    else if (low_keep[LOW_BITS]) begin
      kept = {high_up, low_keep[LOW_BITS-1:0]};
    end
    else begin
      kept = {high_same, low_keep[LOW_BITS-1:0]};
    end
  end

  // update the counter
  always_comb begin
    if (take) begin
      counter_sum = WIDE_BITS'(release_count);
    end
    else begin
      counter_sum = kept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counter <= '0;
    end
    else begin
      counter <= COUNTER_BITS'(counter_sum);
    end
  end

  // update outstanding requests
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      outstanding_sum[s] = {1'b0, outstanding[s]} + (OUTSTANDING_BITS + 1)'(request[s]) - (OUTSTANDING_BITS + 1)'(award_next[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!core_rst_n) begin
        outstanding[s] <= '0;
      end
      else begin
        outstanding[s] <= OUTSTANDING_BITS'(outstanding_sum[s]);
      end
    end
  end

  // move the pointer past the last slice served
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pointer <= '0;
    end
    else if (shortfall && available_reach[1]) begin
      pointer <= last_served + SLICE_BITS'(1);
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

  // Offer the destination for return from registered state alone, so that the pick in the return
  // selection does not wait for this cycle's inputs. The return cycle confirms the offer with them.
  assign above_high = counter > COUNTER_BITS'(cfg_high_water);
  assign expired = idle_timer >= cfg_return_timeout;

  always_comb begin
    idle = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      idle = idle & (outstanding[s] == '0);
    end
  end

  assign offer_high = above_high;
  assign offer_timeout = !above_high && counter_reach[1] && idle && expired;

  // confirm that a return leaves one or more credits and meets no request
  always_comb begin
    leaves_some = available_reach[1];
    for (int k = 1; k <= SLICES; k++) begin
      leaves_some = leaves_some & (!pending_reach[k] | available_reach[k + 1]);
    end
  end

  assign can_return = above_high ? leaves_some : offer_timeout && !pending_reach[1];
  assign take = serving & can_return;
  assign residual = COUNTER_BITS'(left_over);

  // check counter and outstanding ranges
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (counter_sum[COUNTER_BITS] == 1'b0);
      assert (left_over[COUNTER_BITS] == 1'b0);
      for (int s = 0; s < SLICES; s++) begin
        assert (outstanding_sum[s] <= (OUTSTANDING_BITS + 1)'((1 << OUTSTANDING_BITS) - 1));
      end
      assert (!take || offer_high || (offer_timeout && !pending_reach[1]));
      assert (!take || (left_over != '0 && left_over <= WIDE_BITS'(counter) + WIDE_BITS'(grant)));
    end
  end

endmodule
