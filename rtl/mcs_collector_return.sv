// Collector credit return selection
module mcs_collector_return
  import mcs_pkg::*;
(
  input  logic                                               core_clk,
  input  logic                                               core_rst_n,
  input  logic                                               scan_en,
  input  logic [DESTS-1:0]                                   offer_high,
  input  logic [DESTS-1:0]                                   offer_timeout,
  input  logic [DESTS-1:0][COUNTER_BITS-1:0]                 counter,
  input  logic [DESTS-1:0]                                   took_first,
  input  logic [DESTS-1:0]                                   took_second,
  input  logic [DESTS-1:0][$clog2(SLICES):0]                 change,
  output logic [DESTS-1:0]                                   serve_first,
  output logic [DESTS-1:0]                                   serve_second,
  output logic [RETURN_STREAMS-1:0]                          credit_return_valid,
  output logic [RETURN_STREAMS*(COUNTER_BITS+DEST_BITS)-1:0] credit_return_data
);

  localparam int CHANGE_BITS = $clog2(SLICES) + 1;
  localparam int CHANGES = SLICES + 2;
  localparam int PARTS = 4;
  localparam int PART_DESTS = DESTS / PARTS;

  logic [DESTS-1:0]        after_high;
  logic [DESTS-1:0]        after_timeout;
  logic [DESTS-1:0]        serving;
  logic [DESTS-1:0]        free_high;
  logic [DESTS-1:0]        free_timeout;
  logic [DESTS-1:0]        high_first;
  logic [DESTS-1:0]        high_second;
  logic                    high_any;
  logic                    high_several;
  logic [DESTS-1:0]        high_after_first;
  logic [DESTS-1:0]        high_after_second;
  logic [DESTS-1:0]        timeout_first;
  logic [DESTS-1:0]        timeout_second;
  logic                    timeout_any;
  logic                    timeout_several;
  logic [DESTS-1:0]        timeout_after_first;
  logic [DESTS-1:0]        timeout_after_second;
  logic [DESTS-1:0]        pick_first;
  logic [DESTS-1:0]        pick_second;
  logic [DEST_BITS-1:0]    index_first;
  logic [DEST_BITS-1:0]    index_second;
  logic [PARTS-1:0][COUNTER_BITS-1:0] part_held_first;
  logic [PARTS-1:0][COUNTER_BITS-1:0] part_held_second;
  logic [DEST_BITS-1:0]    sent_index_first;
  logic [DEST_BITS-1:0]    sent_index_second;
  logic [PARTS-1:0][COUNTER_BITS-1:0] sent_part_first;
  logic [PARTS-1:0][COUNTER_BITS-1:0] sent_part_second;
  logic [COUNTER_BITS-1:0] sent_held_first;
  logic [COUNTER_BITS-1:0] sent_held_second;
  logic                    valid_first;
  logic                    valid_second;
  logic [CHANGE_BITS-1:0]  change_first;
  logic [CHANGE_BITS-1:0]  change_second;
  logic [COUNTER_BITS-1:0] shifted_first [CHANGES];
  logic [COUNTER_BITS-1:0] shifted_second [CHANGES];
  logic [COUNTER_BITS-1:0] count_first;
  logic [COUNTER_BITS-1:0] count_second;

  // The pick is made a cycle ahead of the return, from registered state, and the return cycle confirms
  // it. Destinations served this cycle are left out of the pick, to avoid choosing them twice.
  assign serving = serve_first | serve_second;
  assign free_high = offer_high & ~serving;
  assign free_timeout = offer_timeout & ~serving;

  // pick within each class
  mcs_collector_pick u_pick_high (
    .want         (free_high),
    .after_last   (after_high),
    .first        (high_first),
    .second       (high_second),
    .any          (high_any),
    .several      (high_several),
    .after_first  (high_after_first),
    .after_second (high_after_second)
  );

  mcs_collector_pick u_pick_timeout (
    .want         (free_timeout),
    .after_last   (after_timeout),
    .first        (timeout_first),
    .second       (timeout_second),
    .any          (timeout_any),
    .several      (timeout_several),
    .after_first  (timeout_after_first),
    .after_second (timeout_after_second)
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

  // hold the picks, one bit a destination, for the return cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      serve_first <= '0;
      serve_second <= '0;
    end
    else begin
      serve_first <= pick_first;
      serve_second <= pick_second;
    end
  end

  // Move each class past its last pick, confirmed or not. The position is kept as the mask of the
  // destinations after it, empty after reset so that destination 0 comes first.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      after_high <= '0;
    end
    else if (high_several) begin
      after_high <= high_after_second;
    end
    else if (high_any) begin
      after_high <= high_after_first;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      after_timeout <= '0;
    end
    else if (high_any && !high_several && timeout_any) begin
      after_timeout <= timeout_after_first;
    end
    else if (!high_any && timeout_several) begin
      after_timeout <= timeout_after_second;
    end
    else if (!high_any && timeout_any) begin
      after_timeout <= timeout_after_first;
    end
  end

  // Read each served counter in parts of neighbouring destinations, a register each, to keep the
  // wires short.
  always_comb begin
    index_first = '0;
    index_second = '0;
    part_held_first = '0;
    part_held_second = '0;
    for (int d = 0; d < DESTS; d++) begin
      index_first = index_first | (serve_first[d] ? DEST_BITS'(d) : '0);
      index_second = index_second | (serve_second[d] ? DEST_BITS'(d) : '0);
      part_held_first[d / PART_DESTS] = part_held_first[d / PART_DESTS] | (serve_first[d] ? counter[d] : '0);
      part_held_second[d / PART_DESTS] = part_held_second[d / PART_DESTS] | (serve_second[d] ? counter[d] : '0);
    end
  end

  // The return cycle's grant and awards settle too late to cross the partition, so each destination
  // registers them as a small change that joins the amount a cycle later.
  always_ff @(posedge core_clk) begin
    sent_index_first <= index_first;
    sent_index_second <= index_second;
    sent_part_first <= part_held_first;
    sent_part_second <= part_held_second;
  end

  // join the parts
  always_comb begin
    sent_held_first = '0;
    sent_held_second = '0;
    for (int part = 0; part < PARTS; part++) begin
      sent_held_first = sent_held_first | sent_part_first[part];
      sent_held_second = sent_held_second | sent_part_second[part];
    end
  end

  // add the change of the confirmed destination
  always_comb begin
    valid_first = 1'b0;
    valid_second = 1'b0;
    change_first = '0;
    change_second = '0;
    for (int d = 0; d < DESTS; d++) begin
      valid_first = valid_first | took_first[d];
      valid_second = valid_second | took_second[d];
      change_first = change_first | (took_first[d] ? change[d] : '0);
      change_second = change_second | (took_second[d] ? change[d] : '0);
    end
  end

  // add every possible change ahead, then select
  always_comb begin
    count_first = '0;
    count_second = '0;
    for (int c = 0; c < CHANGES; c++) begin
      shifted_first[c] = sent_held_first + COUNTER_BITS'(c - SLICES);
      shifted_second[c] = sent_held_second + COUNTER_BITS'(c - SLICES);
      count_first = count_first | (change_first == CHANGE_BITS'(c - SLICES) ? shifted_first[c] : '0);
      count_second = count_second | (change_second == CHANGE_BITS'(c - SLICES) ? shifted_second[c] : '0);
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
      credit_return_data <= {valid_second ? count_second : '0, valid_second ? sent_index_second : '0,
                             valid_first ? count_first : '0, valid_first ? sent_index_first : '0};
    end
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

  // check that picks are distinct and offered
  always @(posedge core_clk) begin
    if (reset_acted && core_rst_n) begin
      assert ((pick_first & pick_second) == '0);
      assert (((pick_first | pick_second) & ~(free_high | free_timeout)) == '0);
      assert ((serve_first & serve_second) == '0);
      assert ((pick_first & (pick_first - DESTS'(1))) == '0);
      assert ((pick_second & (pick_second - DESTS'(1))) == '0);
      assert (pick_second == '0 || pick_first != '0);
      assert ((took_first & (took_first - DESTS'(1))) == '0);
      assert ((took_second & (took_second - DESTS'(1))) == '0);
      assert (!valid_first || took_first[sent_index_first]);
      assert (!valid_second || took_second[sent_index_second]);
      assert (!valid_first || count_first != '0);
      assert (!valid_second || count_second != '0);
      assert (!valid_first || int'(count_first) == int'(sent_held_first) + int'($signed(change_first)));
      assert (!valid_second || int'(count_second) == int'(sent_held_second) + int'($signed(change_second)));
    end
  end

endmodule
