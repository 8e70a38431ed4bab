// First two requesters after the last one served, release 1.0.1
module mcs_collector_101_pick
  import mcs_pkg::*;
(
  input  logic [DESTS-1:0] want,
  input  logic [DESTS-1:0] after_last,
  output logic [DESTS-1:0] first,
  output logic [DESTS-1:0] second,
  output logic             any,
  output logic             several,
  output logic [DESTS-1:0] after_first,
  output logic [DESTS-1:0] after_second
);

  localparam int LEVELS = $clog2(DESTS);

  logic [DESTS-1:0] upper;
  logic [DESTS-1:0] lower;
  logic [DESTS-1:0] upper_one;
  logic [DESTS-1:0] upper_two;
  logic [DESTS-1:0] lower_one;
  logic [DESTS-1:0] lower_two;
  logic [DESTS-1:0] upper_first;
  logic [DESTS-1:0] upper_second;
  logic [DESTS-1:0] lower_first;
  logic [DESTS-1:0] lower_second;
  logic             upper_any;
  logic             upper_several;

  // Count set bits up to each place, saturating at two, in a log-depth prefix tree. Bit i of one and two
  // says that bits 0 to i hold at least one and at least two set bits.
  function automatic logic [2*DESTS-1:0] count_up_to(input logic [DESTS-1:0] bits);
    logic [DESTS-1:0] one;
    logic [DESTS-1:0] two;
    logic [LEVELS-1:0] base;
    one = bits;
    two = '0;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < DESTS; i++) begin
        if (((i >> level) & 1) == 1) begin
          base = LEVELS'(((i >> (level + 1)) << (level + 1)) + (1 << level) - 1);
          two[i] = two[i] | two[base] | (one[i] & one[base]);
          one[i] = one[i] | one[base];
        end
      end
    end
    return {two, one};
  endfunction

  // split at the last one served, by the caller's registered mask
  assign upper = want & after_last;
  assign lower = want & ~after_last;

  // find first and second of each part
  assign {upper_two, upper_one} = count_up_to(upper);
  assign {lower_two, lower_one} = count_up_to(lower);

  assign upper_first = upper & ~(upper_one << 1);
  assign upper_second = upper & (upper_one << 1) & ~(upper_two << 1);
  assign lower_first = lower & ~(lower_one << 1);
  assign lower_second = lower & (lower_one << 1) & ~(lower_two << 1);

  assign upper_any = upper_one[DESTS-1];
  assign upper_several = upper_two[DESTS-1];

  // take the upper part before the lower
  always_comb begin
    if (upper_any) begin
      first = upper_first;
    end
    else begin
      first = lower_first;
    end
    if (upper_several) begin
      second = upper_second;
    end
    else if (upper_any) begin
      second = lower_first;
    end
    else begin
      second = lower_second;
    end
  end

  assign any = upper_any | lower_one[DESTS-1];
  assign several = upper_several | (upper_any & lower_one[DESTS-1]) | lower_two[DESTS-1];

  // A place lies after a pick when the bits below it already hold that pick.
  always_comb begin
    if (upper_any) begin
      after_first = upper_one << 1;
    end
    else begin
      after_first = lower_one << 1;
    end
    if (upper_several) begin
      after_second = upper_two << 1;
    end
    else if (upper_any) begin
      after_second = lower_one << 1;
    end
    else begin
      after_second = lower_two << 1;
    end
  end

endmodule
