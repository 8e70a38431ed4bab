// Reset synchronizer
module mcs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out
);

  logic sync_first;
  logic sync_second;

  // The kit's scan flops have no asynchronous set, so the pin is sampled like any
  // other asynchronous input and reset asserts two clock edges after it falls.
  always_ff @(posedge clk) begin
    sync_first <= ~rst_in_n;
    sync_second <= sync_first;
  end

  assign rst_out = sync_second;

endmodule
