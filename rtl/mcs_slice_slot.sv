// Slice candidate slot
module mcs_slice_slot
  import mcs_pkg::*;
#(
  parameter int SLOT = 0,
  localparam int SET_SIZE = QUEUES / SLOTS,
  localparam int SET_BITS = $clog2(SET_SIZE)
) (
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 scan_en,

  // limits
  input  logic                                 age_zero,
  input  logic [AGE_BITS-1:0]                  age_early,
  input  logic                                 drop_zero,
  // decision order
  input  logic                                 few_busy,
  input  logic                                 copy_turn,
  input  logic                                 copied_last,

  // queues of this slot's set
  input  logic [SET_SIZE-1:0]                  queue_nonempty,
  input  logic [SET_SIZE-1:0]                  queue_several,
  input  logic [SET_SIZE-1:0]                  queue_many,
  input  logic [SET_SIZE-1:0]                  queue_long,
  input  logic [SET_SIZE-1:0][ENTRY_BITS-1:0]  queue_head,
  input  logic [SET_SIZE-1:0][AGE_BITS-1:0]    queue_age,
  input  logic [SET_SIZE-1:0]                  queue_drop_next,
  input  logic [SET_SIZE-1:0]                  queue_overdue,

  // memory reads
  output logic                                 read_request,
  output logic [ENTRY_BITS-1:0]                read_entry,
  input  logic                                 read_grant,
  output logic                                 in_flight,
  output logic                                 read_landing,
  input  logic [DESTS-1:0]                     read_pending,
  input  logic [DESC_BITS-1:0]                 read_desc,
  input  logic [ENTRY_BITS-1:0]                read_next,

  // turn given to the next queue
  output logic                                 yield_request,
  input  logic                                 yield_grant,

  // decision
  input  logic [DESTS-1:0]                     credit_bitmap,
  input  logic                                 any_usable,
  input  logic                                 entry_done,
  input  logic                                 partial_taken,

  // slot state
  output logic [SET_BITS-1:0]                  queue_index,
  output logic                                 head_valid,
  output logic [DESTS-1:0]                     head_pending,
  output logic [DESC_BITS-1:0]                 head_desc,
  output logic [ENTRY_BITS-1:0]                head_entry,
  output logic [ENTRY_BITS-1:0]                head_next,
  output logic                                 head_aged,
  output logic                                 head_drop,
  output logic                                 next_valid,
  output logic [DESTS-1:0]                     next_pending,
  output logic                                 streaming
);

  // An aged head that has found no usable credit for this many cycles gives its turn. The
  // wait covers the request round trip, so credits already asked for can still arrive.
  localparam int WAIT_BITS = 4;
  localparam int SET_SPAN = 2 ** SET_BITS;

  logic [SET_SPAN-1:0]                  nonempty_span;
  logic [SET_SPAN-1:0]                  several_span;
  logic [SET_SPAN-1:0]                  many_span;
  logic [SET_SPAN-1:0]                  long_span;
  logic [SET_SPAN-1:0][ENTRY_BITS-1:0]  head_span;
  logic [SET_SPAN-1:0][AGE_BITS-1:0]    age_span;
  logic [SET_SPAN-1:0]                  drop_next_span;
  localparam logic [WAIT_BITS-1:0] WAIT_LIMIT = WAIT_BITS'(12);

  logic                   active;
  logic                   flight_other;
  logic [SET_BITS-1:0]    flight_queue;
  logic [ENTRY_BITS-1:0]  flight_entry;
  logic [WAIT_BITS-1:0]   wait_count;
  logic                   found_other;
  logic [SET_BITS-1:0]    choice_other;
  logic                   index_moved;
  logic                   other_found;
  logic [SET_BITS-1:0]    other_queue;
  logic [ENTRY_BITS-1:0]  other_head;
  logic                   other_ready;
  logic                   found_overdue;
  logic [SET_BITS-1:0]    choice_overdue;
  logic                   overdue_found;
  logic [SET_BITS-1:0]    overdue_queue;
  logic [ENTRY_BITS-1:0]  overdue_head;
  logic                   overdue_ready;
  logic                   found;
  logic [SET_BITS-1:0]    choice;
  logic                   current_nonempty;
  logic                   current_several;
  logic                   current_last;
  logic                   current_many;
  logic                   flight_ready;
  logic                   flight_last;
  logic                   chain_ready;
  logic                   own_chain;
  logic                   other_chain;
  logic                   early_tried;
  logic                   early_fetch;
  logic                   early_other;
  logic                   stay;
  logic                   other_next_match;
  logic                   other_flight_match;
  logic                   other_grant_match;
  logic                   other_keep;
  logic [AGE_BITS-1:0]    current_age;
  logic                   own_prefetch;
  logic                   other_prefetch;
  logic                   overdue_prefetch;
  logic                   flight_void;
  logic                   move;
  logic                   next_match;
  logic                   flight_match;
  logic                   grant_match;
  logic                   take_next;
  logic                   take_flight;
  logic                   done_switch;
  logic                   head_fetch;
  logic                   switch_now;
  logic [SET_BITS-1:0]    switch_queue;
  logic [AGE_BITS-1:0]    switch_age;
  logic                   stuck;
  logic                   read_into_head;
  logic                   read_into_next;
  logic                   head_load;
  logic                   head_clk;
  logic                   next_clk;
  logic                   next_other;
  logic [SET_BITS-1:0]    next_queue;
  logic [ENTRY_BITS-1:0]  next_entry;
  logic [DESC_BITS-1:0]   next_desc;
  logic [ENTRY_BITS-1:0]  next_next;

  // Widen the set to a power of two, so that an index beyond the set reads 0 and not X.
  // The slot's index never leaves the set; this keeps the logic equal to the RTL in every
  // state, which the equivalence proof needs.
  assign nonempty_span = SET_SPAN'(queue_nonempty);
  assign several_span = SET_SPAN'(queue_several);
  assign many_span = SET_SPAN'(queue_many);
  assign long_span = SET_SPAN'(queue_long);
  assign head_span = (SET_SPAN * ENTRY_BITS)'(queue_head);
  assign age_span = (SET_SPAN * AGE_BITS)'(queue_age);
  assign drop_next_span = SET_SPAN'(queue_drop_next);

  assign current_nonempty = nonempty_span[queue_index];
  assign current_several = several_span[queue_index];
  assign current_last = current_nonempty & ~current_several;
  assign current_many = many_span[queue_index];
  assign streaming = active & (long_span[queue_index] | other_found);
  assign current_age = age_span[queue_index];

  // find the next other queue of the set that holds entries, first above the current one
  always_comb begin
    found_other = 1'b0;
    choice_other = queue_index;
    for (int member = 0; member < SET_SIZE; member++) begin
      if (!found_other && SET_BITS'(member) > queue_index && queue_nonempty[member]) begin
        found_other = 1'b1;
        choice_other = SET_BITS'(member);
      end
    end
    for (int member = 0; member < SET_SIZE; member++) begin
      if (!found_other && SET_BITS'(member) < queue_index && queue_nonempty[member]) begin
        found_other = 1'b1;
        choice_other = SET_BITS'(member);
      end
    end
  end

  // Keep the next other queue in a register, off the path to the memories. Only this slot
  // takes entries from its set, so that queue stays filled. A choice made before the slot's
  // own queue changed names the queue after the old one, so the cycle after a change has none.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      other_found <= 1'b0;
    end else begin
      other_found <= found_other;
    end
  end

  always_ff @(posedge core_clk) begin
    other_queue <= choice_other;
    other_head <= head_span[choice_other];
  end

  assign other_ready = other_found & ~index_moved;

  // find the next other queue of the set whose head has reached the drop limit
  always_comb begin
    found_overdue = 1'b0;
    choice_overdue = queue_index;
    for (int member = 0; member < SET_SIZE; member++) begin
      if (!found_overdue && SET_BITS'(member) > queue_index && queue_overdue[member]) begin
        found_overdue = 1'b1;
        choice_overdue = SET_BITS'(member);
      end
    end
    for (int member = 0; member < SET_SIZE; member++) begin
      if (!found_overdue && SET_BITS'(member) < queue_index && queue_overdue[member]) begin
        found_overdue = 1'b1;
        choice_overdue = SET_BITS'(member);
      end
    end
  end

  // Register the same choice for the prefetch address, as for the next other queue. A
  // finished head takes the fresh choice.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overdue_found <= 1'b0;
    end else begin
      overdue_found <= found_overdue;
    end
  end

  always_ff @(posedge core_clk) begin
    overdue_queue <= choice_overdue;
    overdue_head <= head_span[choice_overdue];
  end

  assign overdue_ready = overdue_found & ~index_moved;

  // an idle slot takes the next other queue, or its own queue again
  assign found = other_ready | current_nonempty;
  assign choice = other_ready ? other_queue : queue_index;

  // Fetch the head, or prefetch the entry behind it. Behind the last entry of its queue
  // the slot prefetches the head of the next queue of its set, so it moves on without a gap.
  // While a head of the set has reached the drop limit, the slot prefetches that head
  // instead, and drops an entry already prefetched when the read is granted.
  assign head_fetch = ~head_valid & current_nonempty;
  assign own_prefetch = head_valid & ~next_valid & current_several & ~found_overdue & ~overdue_ready;
  assign other_prefetch = head_valid & ~next_valid & current_last & other_ready & ~found_overdue & ~overdue_ready;
  assign overdue_prefetch = head_valid & overdue_ready & ~(next_valid & next_other & (next_queue == overdue_queue));

  // Chain a read onto the one in flight, so that the slot walks its set at an entry a cycle.
  // Behind an entry of its own queue it reads the next entry, addressed by the next pointer
  // that the memory returns, or after the queue's last entry the head of the next other queue.
  // Behind that head it reads the entry after it. A chained entry that arrives beside a
  // prefetched entry, while the head waits, finds no room and is read again later.
  assign flight_ready = in_flight & ~flight_void;
  assign read_landing = flight_ready & ~next_valid;
  assign flight_last = head_valid ? ~current_many : ~current_several;
  assign chain_ready = flight_ready & ~next_valid & ~found_overdue & ~overdue_ready & (~few_busy | copy_turn | ~head_valid);
  assign own_chain = chain_ready & (flight_other ? several_span[flight_queue] : ~flight_last);
  assign other_chain = chain_ready & ~flight_other & flight_last & other_ready;

  // With three busy sets a slot copies every third cycle. While one to three sets are busy, the
  // slot whose turn the decision likely takes reads the entry behind its next one in that same
  // cycle, once per head, which keeps one copy a cycle as a set runs dry. The entry lands in the
  // next place if the head was copied, and is lost otherwise. A chained read waits for the same
  // guess while the slot holds a head, because it lands a cycle later.
  assign early_fetch = head_valid & next_valid & few_busy & copy_turn & ~early_tried & ~found_overdue & ~overdue_ready
                     & (next_other ? several_span[next_queue] : current_many | other_ready);
  assign early_other = ~next_other & ~current_many;
  assign read_request = active & ~yield_request
                      & ((~in_flight & (head_fetch | own_prefetch | other_prefetch | overdue_prefetch | early_fetch))
                         | own_chain | other_chain);

  always_comb begin
    if (in_flight) begin
      read_entry = other_chain ? other_head : read_next;
    end else if (!head_valid) begin
      read_entry = head_entry;
    end else if (overdue_ready) begin
      read_entry = overdue_head;
    end else if (next_valid) begin
      read_entry = early_other ? other_head : next_next;
    end else if (current_several) begin
      read_entry = head_next;
    end else begin
      read_entry = other_head;
    end
  end

  assign read_into_head = flight_ready & ~head_valid;
  assign read_into_next = flight_ready & head_valid & ~next_valid;

  // A finished head hands over to a head that has reached the drop limit, taken from the
  // prefetched entry or the read in flight when they hold it, or else fetched afresh.
  assign move = found_overdue;
  assign next_match = next_valid & next_other & (next_queue == choice_overdue);
  assign flight_match = in_flight & flight_other & (flight_queue == choice_overdue);
  assign grant_match = read_grant & overdue_prefetch & (overdue_queue == choice_overdue);

  // Otherwise a finished head stays with its queue while the queue holds more entries. The
  // last entry passes the place to the next non-empty queue as found now, and a head of
  // another queue prefetched earlier counts only if it is still that queue's.
  assign stay = current_several;
  assign other_next_match = next_valid & next_other & (next_queue == choice_other);
  assign other_flight_match = ~next_valid & in_flight & flight_other & (flight_queue == choice_other);
  assign other_grant_match = read_grant & ~in_flight & other_prefetch & (other_queue == choice_other);
  assign other_keep = other_next_match | other_flight_match | other_grant_match;

  assign take_next = move ? next_match : (stay ? next_valid & ~next_other : other_next_match);
  assign take_flight = move ? flight_match : (stay ? ~next_valid & flight_ready & ~flight_other : other_flight_match);
  assign done_switch = move ? (next_match | flight_match) : (~stay & (other_next_match | other_flight_match));

  // The slot moves to another queue when a finished head hands over to that queue's head,
  // or when that head arrives after the slot's own queue has run empty.
  assign switch_queue = next_valid ? next_queue : flight_queue;
  assign switch_now = (entry_done & done_switch) | (read_into_head & flight_other);
  assign switch_age = age_span[switch_queue];

  // give the turn away after a long wait without usable credit
  assign stuck = head_valid & head_aged & ~head_drop & ~any_usable;
  assign yield_request = head_valid & ~in_flight & ~head_drop & (wait_count == WAIT_LIMIT);

  // queue ownership and entry state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      queue_index <= SET_BITS'(SET_SIZE - 1);
      index_moved <= 1'b0;
      head_entry <= '0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      in_flight <= 1'b0;
      flight_void <= 1'b0;
      wait_count <= '0;
      early_tried <= 1'b0;
      head_aged <= 1'b0;
      head_drop <= 1'b0;
    end else begin
      in_flight <= read_grant;

      // Drop a read that a move to another queue has left behind, a chained read whose entry
      // in flight the finished head does not hand over to, and an early read behind a next
      // entry that the finished head does not take.
      flight_void <= entry_done & read_grant
                   & (early_fetch ? ~take_next
                      : (move ? ~grant_match & ~next_match : (in_flight ? ~take_flight : ~stay & ~other_grant_match)));

      // A last entry with no usable prefetch leaves the slot idle for a cycle, and the slot
      // then takes the next other queue afresh.
      if (yield_grant) begin
        active <= 1'b0;
      end else if (entry_done && !move && !stay && !other_keep) begin
        active <= 1'b0;
      end else if (!active && found) begin
        active <= 1'b1;
      end

      index_moved <= (!active && found) || (entry_done && move) || switch_now;
      if (!active && found) begin
        queue_index <= choice;
      end else if (entry_done && move) begin
        queue_index <= choice_overdue;
      end else if (switch_now) begin
        queue_index <= switch_queue;
      end

      if (!active && found) begin
        head_entry <= other_ready ? other_head : head_span[queue_index];
      end else if (entry_done) begin
        if (take_next) begin
          head_entry <= next_entry;
        end else if (take_flight) begin
          head_entry <= flight_entry;
        end else if (move) begin
          head_entry <= head_span[choice_overdue];
        end else begin
          head_entry <= head_next;
        end
      end else if (switch_now) begin
        head_entry <= flight_entry;
      end

      if (yield_grant) begin
        head_valid <= 1'b0;
      end else if (entry_done) begin
        head_valid <= take_next | take_flight;
      end else if (read_into_head) begin
        head_valid <= 1'b1;
      end

      if (yield_grant || entry_done || (read_grant && overdue_prefetch)) begin
        next_valid <= 1'b0;
      end else if (read_into_next) begin
        next_valid <= 1'b1;
      end

      if (copied_last) begin
        early_tried <= 1'b0;
      end else if (read_grant && early_fetch) begin
        early_tried <= 1'b1;
      end

      if (yield_grant || !stuck) begin
        wait_count <= '0;
      end else if (wait_count != WAIT_LIMIT) begin
        wait_count <= wait_count + 1'b1;
      end

      // Set the flags from the age the head will have. A new head of the same queue restarts
      // the age, and a head of another queue keeps that queue's age. A queue with a head is
      // never empty, so its age steps by one unless saturated, where the compare holds anyway.
      if (switch_now) begin
        head_aged <= age_zero | (switch_age >= age_early);
        head_drop <= drop_zero | drop_next_span[switch_queue];
      end else if (entry_done) begin
        head_aged <= age_zero;
        head_drop <= drop_zero;
      end else begin
        head_aged <= age_zero | (current_age >= age_early);
        head_drop <= drop_zero | drop_next_span[queue_index];
      end
    end
  end

  // note where the read in flight goes
  always_ff @(posedge core_clk) begin
    if (read_grant) begin
      flight_other <= in_flight ? other_chain : other_prefetch | overdue_prefetch | (early_fetch & early_other);
      flight_queue <= overdue_ready ? overdue_queue : other_queue;
      flight_entry <= read_entry;
    end
  end

  // head pending mask, cut down by partial copies
  always_ff @(posedge core_clk) begin
    if (entry_done) begin
      head_pending <= take_next ? next_pending : read_pending;
    end else if (partial_taken) begin
      head_pending <= head_pending & ~credit_bitmap;
    end else if (read_into_head) begin
      head_pending <= read_pending;
    end
  end

  // head descriptor and pointer, clocked only when the head changes
  assign head_load = entry_done | read_into_head;

  mcs_clock_gate u_head_gate (
    .clk(core_clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (take_next) begin
      head_desc <= next_desc;
      head_next <= next_next;
    end else begin
      head_desc <= read_desc;
      head_next <= read_next;
    end
  end

  // prefetched entry, clocked only when it arrives
  mcs_clock_gate u_next_gate (
    .clk(core_clk),
    .enable(read_into_next),
    .scan_en(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_pending <= read_pending;
    next_desc <= read_desc;
    next_next <= read_next;
    next_other <= flight_other;
    next_queue <= flight_queue;
    next_entry <= flight_entry;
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

  // check the read handshake
  always_ff @(posedge core_clk) begin
    if (reset_acted && core_rst_n) begin
      assert (!(read_grant && !read_request))
        else $error("slot %0d read granted without a request", SLOT);
      assert (!(entry_done && !head_valid))
        else $error("slot %0d finished an entry it does not hold", SLOT);
      assert (!(yield_grant && !yield_request))
        else $error("slot %0d yielded without a request", SLOT);
      assert (!(read_grant && in_flight && !own_chain && !other_chain))
        else $error("slot %0d starts a read that is not chained while one is in flight", SLOT);
    end
  end

endmodule
