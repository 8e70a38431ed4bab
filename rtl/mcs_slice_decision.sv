// Slice decision loop
module mcs_slice_decision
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

  logic [SLOT_BITS-1:0]                     pointer;
  logic [OUTPUT_BITS-1:0]                   output_credits;
  logic                                     output_free;
  logic [SLOTS-1:0][DESTS-1:0]              usable;
  logic [SLOTS-1:0]                         covered;
  logic [SLOTS-1:0]                         full_ready;
  logic [SLOTS-1:0]                         partial_ready;
  logic [SLOTS-1:0]                         takes_credit;
  logic                                     picked;
  logic                                     copy_issue;
  logic [DESTS-1:0]                         release_due;
  logic [DESTS-1:0]                         release_kept;
  logic [SLOTS-1:0][DESTS-1:0]              record_dest;
  logic [DESTS-1:0]                         pick_dest;
  logic [DESC_BITS-1:0]                     pick_desc;
  logic [ENTRY_BITS-1:0]                    pick_entry;
  logic [QUEUE_BITS-1:0]                    pick_queue;
  logic                                     record_clk;

  // Keep the one-hot pick and the values prepared for the late selects as nets of their
  // own. Synthesis otherwise merges them back into one count update behind the select,
  // which left an adder after the pick.
  (* keep *) logic [SLOTS-1:0]                    pick_credit;
  (* keep *) logic [DESTS-1:0]                    consumed;
  (* keep *) logic [DESTS-1:0][CREDIT_BITS-1:0]   count_kept;
  (* keep *) logic [DESTS-1:0][CREDIT_BITS-1:0]   count_taken;
  (* keep *) logic [OUTPUT_BITS-1:0]              output_kept;
  (* keep *) logic [OUTPUT_BITS-1:0]              output_taken;

  // Keep the slot order and the eligible vector as nets of their own too, so that a
  // change of the order after layout can drive the order's nets from new logic and read
  // which slots are eligible, without a new synthesis. In the slice's trials of 12-20
  // 14:03 to 14:18 the loop kept +114.5 ps at SS with neither kept, +77.6 ps with these
  // two, and +55.8 to +68.3 ps where the pick or the next pointer was kept as well.
  (* keep *) logic [SLOTS-1:0][SLOTS-1:0]         ahead;
  (* keep *) logic [SLOTS-1:0]                    eligible;
  logic [SLOTS-1:0]                               pick;
  logic [SLOT_BITS-1:0]                           pointer_next;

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

  // Rank the slots from the pointer alone, so that the matrix is settled long before the
  // eligible vector arrives. ahead[slot][other] is set where other comes before slot: the
  // pointer's slot first, then the slots after it. The offsets compare unsigned, since a
  // size cast keeps the sign of an int.
  // The aged-first pick is meant to change only this matrix: an aged slot comes before
  // every slot that is not aged, and aged slots rank among themselves from a pointer of
  // their own. Both flags and pointers are early, so the pick below stays one blocking
  // stage deep and the late path gains no level.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int other = 0; other < SLOTS; other++) begin
        ahead[slot][other] = $unsigned(SLOT_BITS'(other - int'(pointer))) < $unsigned(SLOT_BITS'(slot - int'(pointer)));
      end
    end
  end

  // pick the first eligible slot, one-hot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_pick
    assign pick[slot] = eligible[slot] & ((eligible & ahead[slot]) == '0);
  end

  // Take picked from the eligible vector, which settles one stage before the pick.
  assign picked = eligible != '0;
  assign pick_credit = pick & takes_credit;
  assign copy_issue = pick_credit != '0;
  assign entry_done = pick & (full_ready | head_drop);
  assign partial_taken = pick & ~full_ready & ~head_drop;

  // Step the pointer past the picked slot from the one-hot pick, with no encoder.
  always_comb begin
    pointer_next = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pointer_next = pointer_next | ({SLOT_BITS{pick[slot]}} & SLOT_BITS'(slot + 1));
    end
  end

  // gather the consumed credits
  always_comb begin
    logic [DESTS-1:0] taken;
    taken = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      taken = taken | ({DESTS{pick_credit[slot]}} & usable[slot]);
    end
    consumed = taken;
  end

  // gather the picked slot's record
  always_comb begin
    pick_dest = '0;
    pick_desc = '0;
    pick_entry = '0;
    pick_queue = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pick_dest = pick_dest | ({DESTS{pick[slot]}} & record_dest[slot]);
      pick_desc = pick_desc | ({DESC_BITS{pick[slot]}} & head_desc[slot]);
      pick_entry = pick_entry | ({ENTRY_BITS{pick[slot]}} & head_entry[slot]);
      pick_queue = pick_queue | ({QUEUE_BITS{pick[slot]}} & head_queue[slot]);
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

  // Give back a credit that no head or next entry needs. A credit consumed in the same
  // cycle is not also given back, so a count never goes below zero.
  for (genvar dest = 0; dest < DESTS; dest++) begin : g_count
    assign release_due[dest] = credit_count[dest] > need[dest];

    // Prepare the next count for either value of consumed, so that the late consumed bit
    // only selects, beside the reset, in the last gate before the register.
    always_comb begin
      count_kept[dest] = credit_count[dest];
      if (award[dest] && !release_due[dest]) begin
        count_kept[dest] = credit_count[dest] + 1'b1;
      end else if (!award[dest] && release_due[dest]) begin
        count_kept[dest] = credit_count[dest] - 1'b1;
      end
      count_taken[dest] = award[dest] ? credit_count[dest] : credit_count[dest] - 1'b1;
    end

    // release when nothing is consumed, reset included
    assign release_kept[dest] = core_rst_n & release_due[dest];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        credit_count[dest] <= '0;
      end else begin
        credit_count[dest] <= consumed[dest] ? count_taken[dest] : count_kept[dest];
      end
      credit_release[dest] <= release_kept[dest] & ~consumed[dest];
    end

    always_ff @(posedge core_clk) begin
      if (reset_acted && core_rst_n) begin
        assert (!(award[dest] && credit_count[dest] == '1 && !consumed[dest] && !release_due[dest]))
          else $error("credit count of destination %0d overflows", dest);
      end
    end
  end

  // Prepare the output credits for either value of copy_issue, reset included.
  assign output_kept = core_rst_n ? output_credits + OUTPUT_BITS'(copy_credit) : OUTPUT_BITS'(OUTPUT_DEPTH);
  assign output_taken = core_rst_n ? output_credits + OUTPUT_BITS'(copy_credit) - 1'b1 : OUTPUT_BITS'(OUTPUT_DEPTH);

  always_ff @(posedge core_clk) begin
    output_credits <= copy_issue ? output_taken : output_kept;
  end

  // rotating pointer and decision flags
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pointer <= '0;
      decision_copy <= 1'b0;
      decision_partial <= 1'b0;
      decision_drop <= 1'b0;
    end else begin
      if (picked) begin
        pointer <= pointer_next;
      end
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
