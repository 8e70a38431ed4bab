// Event counter
module mcs_event_counter #(
  parameter int WIDTH = 32,
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [STEP_BITS-1:0] step,
  output logic [WIDTH-1:0]     count
);

  localparam int LOW_BITS = WIDTH / 2;
  localparam int HIGH_BITS = WIDTH - LOW_BITS;

  logic [LOW_BITS-1:0]  low;
  logic [HIGH_BITS-1:0] high;
  logic                 carry;
  logic [LOW_BITS:0]    low_sum;

  // Add the step into the low half and carry into the high half a cycle later, so that no
  // carry chain runs the full width in one cycle. A read adds the carry still pending.
  assign low_sum = {1'b0, low} + (LOW_BITS + 1)'(step);

  always_ff @(posedge clk) begin
    if (reset) begin
      low <= '0;
      high <= '0;
      carry <= 1'b0;
    end else begin
      low <= low_sum[LOW_BITS-1:0];
      carry <= low_sum[LOW_BITS];
      high <= high + HIGH_BITS'(carry);
    end
  end

  assign count = {high + HIGH_BITS'(carry), low};

endmodule
