// Collector credit return selection
module mcs_collector_return
  import mcs_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic [DESTS-1:0]                      want_high,
  input  logic [DESTS-1:0]                      want_timeout,
  input  logic [DESTS-1:0][COUNTER_BITS-1:0]    residual,
  output logic [DESTS-1:0]                      take,
  output logic [RETURN_STREAMS-1:0]             credit_return_valid,
  output logic [RETURN_STREAMS*(COUNTER_BITS+DEST_BITS)-1:0] credit_return_data
);

  logic [DEST_BITS-1:0]    last_high;
  logic [DEST_BITS-1:0]    last_timeout;
  logic [DESTS-1:0]        high_first;
  logic [DESTS-1:0]        high_second;
  logic                    high_any;
  logic                    high_several;
  logic [DESTS-1:0]        timeout_first;
  logic [DESTS-1:0]        timeout_second;
  logic                    timeout_any;
  logic                    timeout_several;
  logic [DESTS-1:0]        take_first;
  logic [DESTS-1:0]        take_second;
  logic                    valid_first;
  logic                    valid_second;
  logic [DEST_BITS-1:0]    index_first;
  logic [DEST_BITS-1:0]    index_second;
  logic [COUNTER_BITS-1:0] count_first;
  logic [COUNTER_BITS-1:0] count_second;

  // pick within each class
  mcs_collector_pick u_pick_high (
    .want    (want_high),
    .last    (last_high),
    .first   (high_first),
    .second  (high_second),
    .any     (high_any),
    .several (high_several)
  );

  mcs_collector_pick u_pick_timeout (
    .want    (want_timeout),
    .last    (last_timeout),
    .first   (timeout_first),
    .second  (timeout_second),
    .any     (timeout_any),
    .several (timeout_several)
  );

  // serve high-water destinations first
  always_comb begin
    if (high_any) begin
      take_first = high_first;
    end
    else begin
      take_first = timeout_first;
    end
    if (high_several) begin
      take_second = high_second;
    end
    else if (high_any) begin
      take_second = timeout_first;
    end
    else begin
      take_second = timeout_second;
    end
  end

  assign valid_first = high_any | timeout_any;
  assign valid_second = high_several | (high_any & timeout_any) | timeout_several;
  assign take = take_first | take_second;

  // encode both picks
  always_comb begin
    index_first = '0;
    index_second = '0;
    count_first = '0;
    count_second = '0;
    for (int d = 0; d < DESTS; d++) begin
      index_first = index_first | (take_first[d] ? DEST_BITS'(d) : '0);
      index_second = index_second | (take_second[d] ? DEST_BITS'(d) : '0);
      count_first = count_first | (take_first[d] ? residual[d] : '0);
      count_second = count_second | (take_second[d] ? residual[d] : '0);
    end
  end

  // remember the last pick of each class
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_high <= '1;
    end
    else if (high_several) begin
      last_high <= index_second;
    end
    else if (high_any) begin
      last_high <= index_first;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_timeout <= '1;
    end
    else if (high_any && !high_several && timeout_any) begin
      last_timeout <= index_second;
    end
    else if (!high_any && timeout_several) begin
      last_timeout <= index_second;
    end
    else if (!high_any && timeout_any) begin
      last_timeout <= index_first;
    end
  end

  // register both streams
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_return_valid <= '0;
      credit_return_data <= '0;
    end
    else begin
      credit_return_valid <= {valid_second, valid_first};
      credit_return_data <= {count_second, index_second, count_first, index_first};
    end
  end

  // check that picks are distinct and wanted
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      assert ((take_first & take_second) == '0);
      assert ((take & ~(want_high | want_timeout)) == '0);
      assert ((take_first & (take_first - DESTS'(1))) == '0);
      assert ((take_second & (take_second - DESTS'(1))) == '0);
      assert (valid_first == (take_first != '0));
      assert (valid_second == (take_second != '0));
    end
  end

endmodule
