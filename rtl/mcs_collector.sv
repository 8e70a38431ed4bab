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
  logic [DESTS-1:0]                   want_high;
  logic [DESTS-1:0]                   want_timeout;
  logic [DESTS-1:0]                   take;
  logic [DESTS-1:0][COUNTER_BITS-1:0] residual;

  // leave the chain to the flow
  assign scan_out = 1'b0;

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
      .cfg_high_water     (cfg_high_water),
      .cfg_return_timeout (cfg_return_timeout),
      .take               (take[d]),
      .award              (dest_award),
      .want_high          (want_high[d]),
      .want_timeout       (want_timeout[d]),
      .residual           (residual[d])
    );
  end

  // pick up to two returns a cycle
  mcs_collector_return u_return (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .want_high           (want_high),
    .want_timeout        (want_timeout),
    .residual            (residual),
    .take                (take),
    .credit_return_valid (credit_return_valid),
    .credit_return_data  (credit_return_data)
  );

endmodule
