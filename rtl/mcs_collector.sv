// Credit collector partition
module mcs_collector
  import mcs_pkg::*;
(
  input  logic                                             core_clk,
  input  logic                                             core_rst_n,
  input  logic                                             scan_en,
  input  logic                                             scan_in,
  output logic                                             scan_out,
  input  logic [GRANT_STREAMS-1:0]                         grant_valid,
  input  logic [DESTS-1:0]                                 grant_mask,
  input  logic [SLICES*DESTS-1:0]                          request,
  input  logic [SLICES*DESTS-1:0]                          credit_release,
  output logic [SLICES*DESTS-1:0]                          award,
  output logic [RETURN_STREAMS-1:0]                        credit_return_valid,
  output logic [RETURN_STREAMS*(COUNTER_BITS+DEST_BITS)-1:0] credit_return_data,
  input  logic [TIMEOUT_BITS-1:0]                          cfg_return_timeout,
  input  logic [HIGH_WATER_BITS-1:0]                       cfg_high_water
);

  localparam int STREAM_DESTS = DESTS / GRANT_STREAMS;
  localparam int GROUP_DESTS = 16;
  localparam int GROUPS = DESTS / GROUP_DESTS;

  logic [DESTS-1:0]                        grant;
  logic [COUNTER_BITS-1:0]                 above_level;
  logic [COUNTER_BITS-1:0]                 below_level;
  logic [GROUPS-1:0][HIGH_WATER_BITS-1:0]  high_water;
  logic [GROUPS-1:0][COUNTER_BITS-1:0]     high_water_above;
  logic [GROUPS-1:0][COUNTER_BITS-1:0]     high_water_below;
  logic [GROUPS-1:0][TIMEOUT_BITS-1:0]     timeout_less;
  logic [GROUPS-1:0]                       timeout_zero;
  logic [DESTS-1:0]                        offer_high;
  logic [DESTS-1:0]                        offer_timeout;
  logic [DESTS-1:0][COUNTER_BITS-1:0]      counter;
  logic [DESTS-1:0]                        serve_first;
  logic [DESTS-1:0]                        serve_second;
  logic [DESTS-1:0]                        took_first;
  logic [DESTS-1:0]                        took_second;
  logic [DESTS-1:0][$clog2(SLICES):0]      change;

  // leave the chain to the flow
  assign scan_out = 1'b0;

  // find the levels that a counter base cannot cross in two steps
  assign above_level = COUNTER_BITS'(cfg_high_water) + COUNTER_BITS'(2 * SLICES + 1);
  assign below_level = cfg_high_water > HIGH_WATER_BITS'(2 * SLICES + 1) ? COUNTER_BITS'(cfg_high_water - HIGH_WATER_BITS'(2 * SLICES + 1)) : '0;

  // Capture the settings, in the forms that the destinations compare with, once for each group of
  // neighbouring destinations. A single copy fanned out over the whole strip started the offers late.
  always_ff @(posedge core_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      high_water[group] <= cfg_high_water;
      high_water_above[group] <= above_level;
      high_water_below[group] <= below_level;
      timeout_less[group] <= cfg_return_timeout - TIMEOUT_BITS'(1);
      timeout_zero[group] <= cfg_return_timeout == '0;
    end
  end

  // qualify grants by stream
  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      grant[d] = grant_mask[d] & grant_valid[d / STREAM_DESTS];
    end
  end

  // count and award per destination
  for (genvar d = 0; d < DESTS; d++) begin : g_dest
    logic [SLICES-1:0] dest_request;
    logic [SLICES-1:0] dest_release;
    logic [SLICES-1:0] dest_award;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign dest_request[s] = request[s * DESTS + d];
      assign dest_release[s] = credit_release[s * DESTS + d];
      assign award[s * DESTS + d] = dest_award[s];
    end

    mcs_collector_destination u_dest (
      .core_clk           (core_clk),
      .core_rst_n         (core_rst_n),
      .scan_en            (scan_en),
      .grant              (grant[d]),
      .request            (dest_request),
      .credit_release     (dest_release),
      .cfg_high_water     (high_water[d / GROUP_DESTS]),
      .high_water_above   (high_water_above[d / GROUP_DESTS]),
      .high_water_below   (high_water_below[d / GROUP_DESTS]),
      .timeout_less       (timeout_less[d / GROUP_DESTS]),
      .timeout_zero       (timeout_zero[d / GROUP_DESTS]),
      .serve_first        (serve_first[d]),
      .serve_second       (serve_second[d]),
      .award              (dest_award),
      .offer_high         (offer_high[d]),
      .offer_timeout      (offer_timeout[d]),
      .counter            (counter[d]),
      .took_first         (took_first[d]),
      .took_second        (took_second[d]),
      .change             (change[d])
    );
  end

  // pick up to two returns a cycle
  mcs_collector_return u_return (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .offer_high          (offer_high),
    .offer_timeout       (offer_timeout),
    .counter             (counter),
    .took_first          (took_first),
    .took_second         (took_second),
    .change              (change),
    .serve_first         (serve_first),
    .serve_second        (serve_second),
    .credit_return_valid (credit_return_valid),
    .credit_return_data  (credit_return_data)
  );

endmodule
