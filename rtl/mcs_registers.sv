// Core register block
module mcs_registers
  import mcs_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         ring_request,
  input  logic                         ring_write,
  input  logic [7:0]                   ring_address,
  input  logic [REGISTER_BITS-1:0]     ring_data,
  output logic                         acknowledge,
  output logic [REGISTER_BITS-1:0]     response_data,
  output logic                         response_bad_address,
  output logic                         core_ready,
  input  logic                         enq_accepted,
  input  logic                         enq_dropped,
  input  logic [DESTS-1:0]             grant_bits,
  input  logic [RETURN_STREAMS-1:0]    return_valid,
  input  logic [RETURN_STREAMS*16-1:0] return_data,
  input  logic [SLICES-1:0]            stat_copy,
  input  logic [SLICES-1:0]            stat_partial,
  input  logic [SLICES*7-1:0]          stat_drop,
  output logic [AGE_BITS-1:0]          cfg_age_limit,
  output logic [AGE_BITS-1:0]          cfg_drop_limit,
  output logic [TIMEOUT_BITS-1:0]      cfg_return_timeout,
  output logic [HIGH_WATER_BITS-1:0]   cfg_high_water
);

  localparam logic [REGISTER_BITS-1:0] ID_VALUE = 32'h4D43_5301;
  localparam int GRANT_SUM_BITS = $clog2(DESTS + 1);
  localparam int RETURN_SUM_BITS = COUNTER_BITS + 1;
  localparam int READY_DELAY = 32;
  localparam int DELAY_BITS = $clog2(READY_DELAY + 1);

  logic                         request_sync;
  logic [DELAY_BITS-1:0]        ready_delay;
  logic                         delay_done;
  logic                         captured;
  logic                         access;
  logic                         held_write;
  logic [7:0]                   held_address;
  logic [REGISTER_BITS-1:0]     held_data;
  logic                         enq_accepted_reg;
  logic                         enq_dropped_reg;
  logic [SLICES-1:0]            stat_copy_reg;
  logic [SLICES-1:0]            stat_partial_reg;
  logic [SLICES*7-1:0]          stat_drop_reg;
  logic                         bad_seen;
  logic [GRANT_SUM_BITS-1:0]    grant_sum;
  logic [RETURN_SUM_BITS-1:0]   return_sum;
  logic [GRANT_SUM_BITS-1:0]    grant_increment;
  logic [RETURN_SUM_BITS-1:0]   return_increment;
  logic [REGISTER_BITS-1:0]     bad_count;
  logic [REGISTER_BITS-1:0]     enq_count;
  logic [REGISTER_BITS-1:0]     copy_count [SLICES];
  logic [REGISTER_BITS-1:0]     partial_count [SLICES];
  logic [REGISTER_BITS-1:0]     drop_count [SLICES];
  logic [REGISTER_BITS-1:0]     grant_count;
  logic [REGISTER_BITS-1:0]     return_count;
  logic [REGISTER_BITS-1:0]     read_value;
  logic                         known_address;
  logic                         writable_address;
  logic                         refused;

  // synchronize the ring request
  mcs_sync u_request_sync (
    .clk(clk),
    .d(ring_request),
    .q(request_sync)
  );

  // Hold core_ready low for READY_DELAY cycles after a reset and until the request is
  // seen low. The ring side sees core_ready two ring cycles late, so it may raise a request
  // just after a reset began. Such a request finds core_ready still low, is never performed,
  // and keeps core_ready low until the ring side has seen it and answered busy.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_delay <= '0;
    end else if (!delay_done) begin
      ready_delay <= ready_delay + 1'b1;
    end
  end

  assign delay_done = ready_delay == DELAY_BITS'(READY_DELAY);

  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_ready | (delay_done & ~request_sync);
    end
  end

  // Address and data come from ring flops that hold still while the request is up.
  // They are copied into core flops on the cycle that the synchronized request first
  // shows, and the access runs a cycle later from the copies, so that only plain
  // flop-to-flop paths cross between the clocks.
  always_ff @(posedge clk) begin
    if (reset) begin
      captured <= 1'b0;
    end else begin
      captured <= core_ready & request_sync & ~captured & ~acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (request_sync && !captured && !acknowledge) begin
      held_write <= ring_write;
      held_address <= ring_address;
      held_data <= ring_data;
    end
  end

  assign access = captured;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= captured | (acknowledge & request_sync);
    end
  end

  // decode the read
  always_comb begin
    read_value = '0;
    known_address = 1'b1;
    case (held_address)
      8'h00: read_value = ID_VALUE;
      8'h01: read_value = REGISTER_BITS'(cfg_age_limit);
      8'h02: read_value = REGISTER_BITS'(cfg_drop_limit);
      8'h03: read_value = REGISTER_BITS'(cfg_return_timeout);
      8'h04: read_value = REGISTER_BITS'(cfg_high_water);
      8'h05: read_value = REGISTER_BITS'(bad_seen);
      8'h06: read_value = bad_count;
      8'h07: read_value = enq_count;
      8'h08: read_value = copy_count[0];
      8'h09: read_value = copy_count[1];
      8'h0A: read_value = copy_count[2];
      8'h0B: read_value = copy_count[3];
      8'h0C: read_value = partial_count[0];
      8'h0D: read_value = partial_count[1];
      8'h0E: read_value = partial_count[2];
      8'h0F: read_value = partial_count[3];
      8'h10: read_value = drop_count[0];
      8'h11: read_value = drop_count[1];
      8'h12: read_value = drop_count[2];
      8'h13: read_value = drop_count[3];
      8'h14: read_value = grant_count;
      8'h15: read_value = return_count;
      default: known_address = 1'b0;
    endcase
  end

  // refuse writes to read-only and unknown addresses
  assign writable_address = held_address >= 8'h01 && held_address <= 8'h05;
  assign refused = held_write ? ~writable_address : ~known_address;

  // answer the access
  always_ff @(posedge clk) begin
    if (access) begin
      response_bad_address <= refused;
      if (refused) begin
        response_data <= '0;
      end else if (held_write) begin
        response_data <= held_data;
      end else begin
        response_data <= read_value;
      end
    end
  end

  // write the settings
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_age_limit <= AGE_BITS'(64);
      cfg_drop_limit <= AGE_BITS'(2048);
      cfg_return_timeout <= TIMEOUT_BITS'(256);
      cfg_high_water <= HIGH_WATER_BITS'(384);
    end else if (access && held_write) begin
      case (held_address)
        8'h01: cfg_age_limit <= held_data[AGE_BITS-1:0];
        8'h02: cfg_drop_limit <= held_data[AGE_BITS-1:0];
        8'h03: cfg_return_timeout <= held_data[TIMEOUT_BITS-1:0];
        8'h04: cfg_high_water <= held_data[HIGH_WATER_BITS-1:0];
        default: ;
      endcase
    end
  end

  // A bad enqueue in the same cycle as a clear keeps the bit set, so no event is lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      bad_seen <= 1'b0;
    end else if (enq_dropped_reg) begin
      bad_seen <= 1'b1;
    end else if (access && held_write && held_address == 8'h05 && held_data[0]) begin
      bad_seen <= 1'b0;
    end
  end

  // Register the events where they arrive, because they come from the far edges and
  // slices of the die and the counters' adders sit here.
  always_ff @(posedge clk) begin
    if (reset) begin
      enq_accepted_reg <= 1'b0;
      enq_dropped_reg <= 1'b0;
      stat_copy_reg <= '0;
      stat_partial_reg <= '0;
      stat_drop_reg <= '0;
    end else begin
      enq_accepted_reg <= enq_accepted;
      enq_dropped_reg <= enq_dropped;
      stat_copy_reg <= stat_copy;
      stat_partial_reg <= stat_partial;
      stat_drop_reg <= stat_drop;
    end
  end

  // sum the credit events
  always_comb begin
    grant_sum = '0;
    for (int d = 0; d < DESTS; d++) begin
      grant_sum = grant_sum + GRANT_SUM_BITS'(grant_bits[d]);
    end
  end

  always_comb begin
    return_sum = '0;
    for (int r = 0; r < RETURN_STREAMS; r++) begin
      if (return_valid[r]) begin
        return_sum = return_sum + RETURN_SUM_BITS'(return_data[16*r+6 +: COUNTER_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_increment <= '0;
      return_increment <= '0;
    end else begin
      grant_increment <= grant_sum;
      return_increment <= return_sum;
    end
  end

  // count events
  mcs_event_counter u_bad_count (
    .clk(clk),
    .reset(reset),
    .step(enq_dropped_reg),
    .count(bad_count)
  );

  mcs_event_counter u_enq_count (
    .clk(clk),
    .reset(reset),
    .step(enq_accepted_reg),
    .count(enq_count)
  );

  mcs_event_counter #(
    .STEP_BITS(GRANT_SUM_BITS)
  ) u_grant_count (
    .clk(clk),
    .reset(reset),
    .step(grant_increment),
    .count(grant_count)
  );

  mcs_event_counter #(
    .STEP_BITS(RETURN_SUM_BITS)
  ) u_return_count (
    .clk(clk),
    .reset(reset),
    .step(return_increment),
    .count(return_count)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    mcs_event_counter u_copy_count (
      .clk(clk),
      .reset(reset),
      .step(stat_copy_reg[s]),
      .count(copy_count[s])
    );

    mcs_event_counter u_partial_count (
      .clk(clk),
      .reset(reset),
      .step(stat_partial_reg[s]),
      .count(partial_count[s])
    );

    mcs_event_counter #(
      .STEP_BITS(7)
    ) u_drop_count (
      .clk(clk),
      .reset(reset),
      .step(stat_drop_reg[7*s +: 7]),
      .count(drop_count[s])
    );
  end

endmodule
