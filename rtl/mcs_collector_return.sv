// Collector credit return selection
module mcs_collector_return
  import mcs_pkg::*;
(
  input  logic                                               core_clk,
  input  logic                                               core_rst_n,
  input  logic [DESTS-1:0]                                   offer_high,
  input  logic [DESTS-1:0]                                   offer_timeout,
  input  logic [DESTS-1:0]                                   can_return,
  input  logic [DESTS-1:0][COUNTER_BITS-1:0]                 residual,
  output logic [DESTS-1:0]                                   serving,
  output logic [RETURN_STREAMS-1:0]                          credit_return_valid,
  output logic [RETURN_STREAMS*(COUNTER_BITS+DEST_BITS)-1:0] credit_return_data
);

  logic [DEST_BITS-1:0]    last_high;
  logic [DEST_BITS-1:0]    last_timeout;
  logic [DESTS-1:0]        free_high;
  logic [DESTS-1:0]        free_timeout;
  logic [DEST_BITS-1:0]    index_first;
  logic [DEST_BITS-1:0]    index_second;
  logic                    chosen_first;
  logic                    chosen_second;
  logic [DEST_BITS-1:0]    serve_index_first;
  logic [DEST_BITS-1:0]    serve_index_second;
  logic                    serve_chosen_first;
  logic                    serve_chosen_second;
  logic [DESTS-1:0]        serve_first;
  logic [DESTS-1:0]        serve_second;
  logic [DESTS-1:0]        high_first;
  logic [DESTS-1:0]        high_second;
  logic                    high_any;
  logic                    high_several;
  logic [DESTS-1:0]        timeout_first;
  logic [DESTS-1:0]        timeout_second;
  logic                    timeout_any;
  logic                    timeout_several;
  logic [DESTS-1:0]        pick_first;
  logic [DESTS-1:0]        pick_second;
  logic                    valid_first;
  logic                    valid_second;
  logic [COUNTER_BITS-1:0] count_first;
  logic [COUNTER_BITS-1:0] count_second;

  // The pick is made a cycle ahead of the return, from registered state, and the return cycle confirms
  // it. Destinations served this cycle are left out of the pick, to avoid choosing them twice.
  assign free_high = offer_high & ~serving;
  assign free_timeout = offer_timeout & ~serving;

  // pick within each class
  mcs_collector_pick u_pick_high (
    .want    (free_high),
    .last    (last_high),
    .first   (high_first),
    .second  (high_second),
    .any     (high_any),
    .several (high_several)
  );

  mcs_collector_pick u_pick_timeout (
    .want    (free_timeout),
    .last    (last_timeout),
    .first   (timeout_first),
    .second  (timeout_second),
    .any     (timeout_any),
    .several (timeout_several)
  );

  // serve high-water destinations first
  always_comb begin
    if (high_any) begin
      pick_first = high_first;
    end
    else begin
      pick_first = timeout_first;
    end
    if (high_several) begin
      pick_second = high_second;
    end
    else if (high_any) begin
      pick_second = timeout_first;
    end
    else begin
      pick_second = timeout_second;
    end
  end

  // encode both picks
  always_comb begin
    index_first = '0;
    index_second = '0;
    for (int d = 0; d < DESTS; d++) begin
      index_first = index_first | (pick_first[d] ? DEST_BITS'(d) : '0);
      index_second = index_second | (pick_second[d] ? DEST_BITS'(d) : '0);
    end
  end

  assign chosen_first = high_any | timeout_any;
  assign chosen_second = high_several | (high_any & timeout_any) | timeout_several;

  // hold the picks for the return cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      serve_chosen_first <= 1'b0;
      serve_chosen_second <= 1'b0;
      serve_index_first <= '0;
      serve_index_second <= '0;
    end
    else begin
      serve_chosen_first <= chosen_first;
      serve_chosen_second <= chosen_second;
      serve_index_first <= index_first;
      serve_index_second <= index_second;
    end
  end

  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      serve_first[d] = serve_chosen_first && serve_index_first == DEST_BITS'(d);
      serve_second[d] = serve_chosen_second && serve_index_second == DEST_BITS'(d);
    end
  end

  assign serving = serve_first | serve_second;

  // send a held pick only if this cycle's state confirms it
  always_comb begin
    valid_first = 1'b0;
    valid_second = 1'b0;
    count_first = '0;
    count_second = '0;
    for (int d = 0; d < DESTS; d++) begin
      valid_first = valid_first | (serve_first[d] & can_return[d]);
      valid_second = valid_second | (serve_second[d] & can_return[d]);
      count_first = count_first | (serve_first[d] & can_return[d] ? residual[d] : '0);
      count_second = count_second | (serve_second[d] & can_return[d] ? residual[d] : '0);
    end
  end

  // move each class pointer to its last pick, confirmed or not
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
      credit_return_data <= {count_second, valid_second ? serve_index_second : '0, count_first, valid_first ? serve_index_first : '0};
    end
  end

  // check that picks are distinct and offered
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      assert ((pick_first & pick_second) == '0);
      assert (((pick_first | pick_second) & ~(free_high | free_timeout)) == '0);
      assert ((serve_first & serve_second) == '0);
      assert ((pick_first & (pick_first - DESTS'(1))) == '0);
      assert ((pick_second & (pick_second - DESTS'(1))) == '0);
      assert (!valid_first || count_first != '0);
      assert (!valid_second || count_second != '0);
      assert (pick_second == '0 || pick_first != '0);
    end
  end

endmodule
