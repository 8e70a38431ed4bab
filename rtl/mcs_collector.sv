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

  logic [DESTS-1:0]                   grant;
  logic [HIGH_WATER_BITS-1:0]         high_water;
  logic [TIMEOUT_BITS-1:0]            return_timeout;
  logic [DESTS-1:0]                   offer_high;
  logic [DESTS-1:0]                   offer_timeout;
  logic [DESTS-1:0]                   can_return;
  logic [DESTS-1:0]                   serving;
  logic [DESTS-1:0][COUNTER_BITS-1:0] residual;

  // leave the chain to the flow
  assign scan_out = 1'b0;

  // Capture the settings here, a cycle after the top's own register, because they fan out to every
  // destination and would else start the return selection late.
  always_ff @(posedge core_clk) begin
    high_water <= cfg_high_water;
    return_timeout <= cfg_return_timeout;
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
      .cfg_high_water     (high_water),
      .cfg_return_timeout (return_timeout),
      .serving            (serving[d]),
      .award              (dest_award),
      .offer_high         (offer_high[d]),
      .offer_timeout      (offer_timeout[d]),
      .can_return         (can_return[d]),
      .residual           (residual[d])
    );
  end

  // pick up to two returns a cycle
  mcs_collector_return u_return (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .offer_high          (offer_high),
    .offer_timeout       (offer_timeout),
    .can_return          (can_return),
    .residual            (residual),
    .serving             (serving),
    .credit_return_valid (credit_return_valid),
    .credit_return_data  (credit_return_data)
  );

endmodule
