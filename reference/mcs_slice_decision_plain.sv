// Slice decision loop, plain reference
module mcs_slice_decision_plain
  import mcs_pkg::*;
#(
  localparam int QUEUE_BITS = $clog2(QUEUES)
) (
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,

  // slot heads
  input  logic [SLOTS-1:0]                    head_valid,
  input  logic [SLOTS-1:0][DESTS-1:0]         head_pending,
  input  logic [SLOTS-1:0]                    head_aged,
  input  logic [SLOTS-1:0]                    head_drop,
  input  logic [SLOTS-1:0][DESC_BITS-1:0]     head_desc,
  input  logic [SLOTS-1:0][ENTRY_BITS-1:0]    head_entry,
  input  logic [SLOTS-1:0][QUEUE_BITS-1:0]    head_queue,

  // credits
  input  logic [DESTS-1:0]                    award,
  input  logic [DESTS-1:0][CREDIT_BITS-1:0]   need,
  input  logic                                copy_credit,
  output logic [DESTS-1:0][CREDIT_BITS-1:0]   credit_count,
  output logic [DESTS-1:0]                    credit_bitmap,
  output logic [DESTS-1:0]                    credit_release,

  // actions on the slots
  output logic [SLOTS-1:0]                    any_usable,
  output logic [SLOTS-1:0]                    entry_done,
  output logic [SLOTS-1:0]                    partial_taken,

  // decision register
  output logic                                decision_copy,
  output logic                                decision_partial,
  output logic                                decision_drop,
  output logic [ENTRY_BITS-1:0]               decision_entry,
  output logic [DESTS-1:0]                    decision_dest,
  output logic [DESC_BITS-1:0]                decision_desc,
  output logic [QUEUE_BITS-1:0]               decision_queue
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int OUTPUT_BITS = $clog2(OUTPUT_DEPTH + 1);

  logic [SLOT_BITS-1:0]             pointer;
  logic [OUTPUT_BITS-1:0]           output_credits;
  logic                             output_free;
  logic [SLOTS-1:0][DESTS-1:0]      usable;
  logic [SLOTS-1:0]                 covered;
  logic [SLOTS-1:0]                 full_ready;
  logic [SLOTS-1:0]                 partial_ready;
  logic [SLOTS-1:0]                 takes_credit;
  logic [SLOTS-1:0]                 eligible;
  logic [SLOTS-1:0][SLOTS-1:0]      ahead;
  logic [SLOTS-1:0]                 pick;
  logic                             picked;
  logic [SLOT_BITS-1:0]             pick_index;
  logic                             copy_issue;
  logic [DESTS-1:0]                 consumed;
  logic [DESTS-1:0]                 release_due;
  logic [SLOTS-1:0][DESTS-1:0]      record_dest;
  logic [DESTS-1:0]                 pick_dest;
  logic [DESC_BITS-1:0]             pick_desc;
  logic [ENTRY_BITS-1:0]            pick_entry;
  logic [QUEUE_BITS-1:0]            pick_queue;
  logic                             record_clk;

  // credit bitmap
  for (genvar dest = 0; dest < DESTS; dest++) begin : g_bitmap
    assign credit_bitmap[dest] = credit_count[dest] != '0;
  end

  assign output_free = output_credits != '0;

  // Intersect every head with the bitmap. Inside a slot a full copy comes first, then a
  // drop, then a partial copy. A copy needs an output credit and a drop does not.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign usable[slot] = head_pending[slot] & credit_bitmap;
    assign covered[slot] = (head_pending[slot] & ~credit_bitmap) == '0;
    assign any_usable[slot] = usable[slot] != '0;
    assign full_ready[slot] = covered[slot] & output_free;
    assign partial_ready[slot] = head_aged[slot] & any_usable[slot] & output_free;
    assign takes_credit[slot] = full_ready[slot] | ~head_drop[slot];
    assign eligible[slot] = head_valid[slot] & (full_ready[slot] | head_drop[slot] | partial_ready[slot]);
    assign record_dest[slot] = takes_credit[slot] ? usable[slot] : head_pending[slot];
  end

  // Rank the slots from the rotating pointer: the pointer's slot first, then the slots
  // after it. The offsets compare unsigned, since a size cast keeps the sign of an int.
  always_comb begin
    for (int first = 0; first < SLOTS; first++) begin
      for (int second = 0; second < SLOTS; second++) begin
        ahead[first][second] = $unsigned(SLOT_BITS'(first - int'(pointer))) < $unsigned(SLOT_BITS'(second - int'(pointer)));
      end
    end
  end

  // pick the first eligible slot
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic blocked;
      blocked = 1'b0;
      for (int other = 0; other < SLOTS; other++) begin
        if (other != slot) begin
          blocked = blocked | (eligible[other] & ahead[other][slot]);
        end
      end
      pick[slot] = eligible[slot] & ~blocked;
    end
  end

  assign picked = pick != '0;
  assign entry_done = pick & (full_ready | head_drop);
  assign partial_taken = pick & ~full_ready & ~head_drop;
  assign copy_issue = (pick & takes_credit) != '0;

  // gather the picked slot's record
  always_comb begin
    pick_index = '0;
    consumed = '0;
    pick_dest = '0;
    pick_desc = '0;
    pick_entry = '0;
    pick_queue = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (pick[slot]) begin
        pick_index = pick_index | SLOT_BITS'(slot);
        pick_dest = pick_dest | record_dest[slot];
        pick_desc = pick_desc | head_desc[slot];
        pick_entry = pick_entry | head_entry[slot];
        pick_queue = pick_queue | head_queue[slot];
      end
      if (pick[slot] && takes_credit[slot]) begin
        consumed = consumed | usable[slot];
      end
    end
  end

  // Check nothing until a reset has been held for 4 cycles, the shortest that the
  // interface allows. A simulation may start from random register states, and the reset
  // pipeline can then pass a shorter random pulse before the real reset arrives.
  logic [1:0] reset_cycles = '0;
  logic       reset_acted = 1'b0;

  always @(posedge core_clk) begin
    reset_cycles <= core_rst_n ? '0 : reset_cycles + 1'b1;
    reset_acted <= reset_acted | (!core_rst_n && reset_cycles == '1);
  end

  // Give back a credit that no head or next entry needs. A credit consumed in the same
  // cycle is not also given back, so a count never goes below zero.
  for (genvar dest = 0; dest < DESTS; dest++) begin : g_count
    assign release_due[dest] = credit_count[dest] > need[dest];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        credit_count[dest] <= '0;
        credit_release[dest] <= 1'b0;
      end else begin
        credit_release[dest] <= release_due[dest] & ~consumed[dest];
        case ({award[dest], consumed[dest] | release_due[dest]})
          2'b10: credit_count[dest] <= credit_count[dest] + 1'b1;
          2'b01: credit_count[dest] <= credit_count[dest] - 1'b1;
          default: credit_count[dest] <= credit_count[dest];
        endcase
      end
    end

    always_ff @(posedge core_clk) begin
      if (reset_acted && core_rst_n) begin
        assert (!(award[dest] && credit_count[dest] == '1 && !consumed[dest] && !release_due[dest]))
          else $error("credit count of destination %0d overflows", dest);
      end
    end
  end

  // rotating pointer, output credits and decision flags
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pointer <= '0;
      output_credits <= OUTPUT_BITS'(OUTPUT_DEPTH);
      decision_copy <= 1'b0;
      decision_partial <= 1'b0;
      decision_drop <= 1'b0;
    end else begin
      if (picked) begin
        pointer <= pick_index + 1'b1;
      end
      output_credits <= output_credits + OUTPUT_BITS'(copy_credit) - OUTPUT_BITS'(copy_issue);
      decision_copy <= copy_issue;
      decision_partial <= partial_taken != '0;
      decision_drop <= picked & ~copy_issue;
    end
  end

  // decision record, clocked only when a slot is picked
  mcs_clock_gate u_record_gate (
    .clk(core_clk),
    .enable(picked),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    decision_entry <= pick_entry;
    decision_dest <= pick_dest;
    decision_desc <= pick_desc;
    decision_queue <= pick_queue;
  end

  // check the output credits
  always_ff @(posedge core_clk) begin
    if (reset_acted && core_rst_n) begin
      assert (!(copy_credit && !copy_issue && output_credits == OUTPUT_BITS'(OUTPUT_DEPTH)))
        else $error("more output credits returned than issued");
      assert ((pick & (pick - 1'b1)) == '0)
        else $error("more than one slot picked");
    end
  end

endmodule
