// Scheduler slice
module mcs_slice
  import mcs_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  // the scan input reaches the chains only when they are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  scan_out,

  // enqueue
  input  logic                  enq_valid,
  input  logic [DESTS-1:0]      enq_dest,
  input  logic [DESC_BITS-1:0]  enq_desc,
  input  logic [LOCAL_BITS-1:0] enq_queue,
  output logic                  enq_credit,

  // credits
  output logic [DESTS-1:0]      request,
  input  logic [DESTS-1:0]      award,
  output logic [DESTS-1:0]      credit_release,

  // copy issue
  output logic                  copy_valid,
  output logic [DESTS-1:0]      copy_dest,
  output logic [DESC_BITS-1:0]  copy_desc,
  output logic [LOCAL_BITS-1:0] copy_queue,
  input  logic                  copy_credit,

  // settings and events
  input  logic [AGE_BITS-1:0]   cfg_age_limit,
  input  logic [AGE_BITS-1:0]   cfg_drop_limit,
  output logic                  stat_copy,
  output logic                  stat_partial,
  output logic [6:0]            stat_drop
);

  localparam int SET_SIZE = QUEUES / SLOTS;
  localparam int SET_BITS = $clog2(SET_SIZE);
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int QUEUE_BITS = $clog2(QUEUES);

  // intake
  logic                                 intake_valid;
  logic [DESTS-1:0]                     intake_dest;
  logic [DESC_BITS-1:0]                 intake_desc;
  logic [LOCAL_BITS-1:0]                intake_queue;
  logic                                 intake_backlog;

  // enqueue path
  logic                                 enqueue;
  logic                                 free_valid;
  logic [ENTRY_BITS-1:0]                free_entry;
  logic [ENTRY_BITS-1:0]                enqueue_tail;

  // queue table
  logic [QUEUES-1:0]                    queue_nonempty;
  logic [QUEUES-1:0]                    queue_several;
  logic [QUEUES-1:0]                    queue_many;
  logic [QUEUES-1:0]                    queue_long;
  logic [QUEUES-1:0][ENTRY_BITS-1:0]    queue_head;
  logic [QUEUES-1:0][AGE_BITS-1:0]      queue_age;
  logic [QUEUES-1:0]                    queue_drop_next;
  logic [QUEUES-1:0]                    queue_overdue;

  // slots
  logic [SLOTS-1:0]                     read_request;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]     read_entry;
  logic [SLOTS-1:0]                     read_grant;
  logic [SLOTS-1:0]                     in_flight;
  logic [SLOTS-1:0]                     read_landing;
  logic [SLOTS-1:0]                     yield_request;
  logic [SLOTS-1:0]                     yield_grant;
  logic [SLOTS-1:0][SET_BITS-1:0]       slot_queue;
  logic [SLOTS-1:0]                     head_valid;
  logic [SLOTS-1:0][DESTS-1:0]          head_pending;
  logic [SLOTS-1:0][DESC_BITS-1:0]      head_desc;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]     head_entry;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]     head_next;
  logic [SLOTS-1:0][QUEUE_BITS-1:0]     head_queue;
  logic [SLOTS-1:0]                     head_aged;
  logic [SLOTS-1:0]                     head_drop;
  logic [SLOTS-1:0]                     next_valid;
  logic [SLOTS-1:0][DESTS-1:0]          next_pending;
  logic [SLOTS-1:0]                     streaming;
  logic                                 few_busy;
  logic [2:0]                           stall_settle;
  logic                                 need_ahead;
  logic [SLOTS-1:0][3:0]                head_idle;
  logic [SLOTS-1:0]                     head_stalled;
  logic [SLOTS-1:0]                     flowing;
  logic [SLOTS-1:0]                     copy_turn;
  logic [SLOTS-1:0]                     copied_last;

  // memories
  logic                                 desc_enable;
  logic                                 desc_write;
  logic [ENTRY_BITS-1:0]                desc_entry;
  logic [DESC_BITS-1:0]                 read_desc;
  logic [ENTRY_BITS-1:0]                read_next;
  logic                                 pending_read;
  logic [ENTRY_BITS-1:0]                pending_read_entry;
  logic [DESTS-1:0]                     read_pending;
  logic                                 pending_write;
  logic [ENTRY_BITS-1:0]                pending_write_entry;
  logic [DESTS-1:0]                     pending_write_data;

  // settings
  logic [AGE_BITS-1:0]                  age_limit;
  logic [AGE_BITS-1:0]                  drop_limit;
  logic                                 age_zero;
  logic [AGE_BITS-1:0]                  age_early;
  logic                                 drop_zero;
  logic [AGE_BITS-1:0]                  drop_early;
  logic                                 turn_zero;
  logic [AGE_BITS-1:0]                  turn_early;

  // decision
  logic [DESTS-1:0][CREDIT_BITS-1:0]    credit_count;
  logic [DESTS-1:0]                     credit_bitmap;
  logic [DESTS-1:0][CREDIT_BITS-1:0]    need;
  logic [SLOTS-1:0]                     any_usable;
  logic [SLOTS-1:0]                     entry_done;
  logic [SLOTS-1:0]                     partial_taken;
  logic                                 decision_copy;
  logic                                 decision_partial;
  logic                                 decision_drop;
  logic [ENTRY_BITS-1:0]                decision_entry;
  logic [DESTS-1:0]                     decision_dest;
  logic [DESC_BITS-1:0]                 decision_desc;
  logic [QUEUE_BITS-1:0]                decision_queue;
  logic                                 decision_free;

  // tie the scan output until the chains are stitched
  assign scan_out = 1'b0;

  // Register the limits, then the limits less one, because the slots compare the age a
  // head has now with the limit it must reach next cycle. The limits are static, so the
  // second register only keeps the subtraction off the port budget and the compares.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      age_limit <= '1;
      drop_limit <= '1;
      age_zero <= 1'b0;
      age_early <= '1;
      drop_zero <= 1'b0;
      drop_early <= '1;
      turn_zero <= 1'b0;
      turn_early <= '1;
    end else begin
      age_limit <= cfg_age_limit;
      drop_limit <= cfg_drop_limit;
      age_zero <= age_limit == '0;
      age_early <= age_limit - 1'b1;
      drop_zero <= drop_limit == '0;
      drop_early <= drop_limit - 1'b1;
      turn_zero <= age_limit == '0 || drop_limit == '0;
      turn_early <= (age_limit < drop_limit ? age_limit : drop_limit) - 1'b1;
    end
  end

  mcs_slice_intake u_intake (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .enq_valid(enq_valid),
    .enq_dest(enq_dest),
    .enq_desc(enq_desc),
    .enq_queue(enq_queue),
    .enq_credit(enq_credit),
    .pop(enqueue),
    .out_valid(intake_valid),
    .out_dest(intake_dest),
    .out_desc(intake_desc),
    .out_queue(intake_queue),
    .backlog(intake_backlog)
  );

  // free an entry once its last copy or drop leaves the decision register
  assign decision_free = (decision_copy & ~decision_partial) | decision_drop;

  mcs_free_list u_free_list (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(decision_free),
    .push_entry(decision_entry),
    .pop(enqueue),
    .pop_valid(free_valid),
    .pop_entry(free_entry)
  );

  mcs_slice_queue_table u_queue_table (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .drop_zero(drop_zero),
    .drop_early(drop_early),
    .turn_zero(turn_zero),
    .turn_early(turn_early),
    .enqueue(enqueue),
    .enqueue_queue(intake_queue),
    .enqueue_entry(free_entry),
    .enqueue_tail(enqueue_tail),
    .entry_done(entry_done),
    .slot_queue(slot_queue),
    .slot_next(head_next),
    .queue_nonempty(queue_nonempty),
    .queue_several(queue_several),
    .queue_many(queue_many),
    .queue_long(queue_long),
    .queue_head(queue_head),
    .queue_age(queue_age),
    .queue_drop_next(queue_drop_next),
    .queue_overdue(queue_overdue)
  );

  // A head that has taken no copy and no drop for 15 cycles is stalled, which a head waiting
  // only for its turn never is. The decision register tells which slot made progress.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_stall
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || !head_valid[slot]
          || ((decision_copy || decision_drop) && decision_queue[SLOT_BITS-1:0] == SLOT_BITS'(slot))) begin
        head_idle[slot] <= '0;
      end else if (head_idle[slot] != '1) begin
        head_idle[slot] <= head_idle[slot] + 1'b1;
      end
    end

    assign head_stalled[slot] = head_idle[slot] == '1;
  end

  // A busy set counts only while its head is not stalled, because a stalled set takes no turns.
  assign flowing = streaming & ~head_stalled;
  assign few_busy = flowing != '0 && flowing != '1;

  // Let stalled heads switch the need to queued entries only once they have left one to three
  // sets busy for 7 cycles. As the first copies after a long wait free the heads one at a time,
  // the need would otherwise count queued entries for a few cycles and ask for credits far ahead
  // of the heads, which starves the reads of a drain with four busy sets.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !few_busy) begin
      stall_settle <= '0;
    end else if (stall_settle != '1) begin
      stall_settle <= stall_settle + 1'b1;
    end
  end

  assign need_ahead = few_busy && ((streaming != '0 && streaming != '1) || stall_settle == '1);

  // Guess the slot that the decision takes this cycle as the first slot with a head that is not
  // stalled after the last slot picked, from registers only, so that the guess stays off the
  // decision loop.
  always_comb begin
    logic [SLOT_BITS-1:0] candidate;
    copy_turn = '0;
    for (int step = SLOTS; step >= 1; step--) begin
      candidate = decision_queue[SLOT_BITS-1:0] + SLOT_BITS'(step);
      if (head_valid[candidate] && !head_stalled[candidate]) begin
        copy_turn = SLOTS'(1) << candidate;
      end
    end
  end

  // note the slot whose head the last decision finished
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_copied
    assign copied_last[slot] = decision_free & decision_queue[SLOT_BITS-1:0] == SLOT_BITS'(slot);
  end

  // slot k serves the queues whose local index is k modulo SLOTS
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [SET_SIZE-1:0]                  set_nonempty;
    logic [SET_SIZE-1:0]                  set_several;
    logic [SET_SIZE-1:0]                  set_many;
    logic [SET_SIZE-1:0]                  set_long;
    logic [SET_SIZE-1:0][ENTRY_BITS-1:0]  set_head;
    logic [SET_SIZE-1:0][AGE_BITS-1:0]    set_age;
    logic [SET_SIZE-1:0]                  set_drop_next;
    logic [SET_SIZE-1:0]                  set_overdue;

    for (genvar index = 0; index < SET_SIZE; index++) begin : g_member
      assign set_nonempty[index] = queue_nonempty[index * SLOTS + slot];
      assign set_several[index] = queue_several[index * SLOTS + slot];
      assign set_many[index] = queue_many[index * SLOTS + slot];
      assign set_long[index] = queue_long[index * SLOTS + slot];
      assign set_head[index] = queue_head[index * SLOTS + slot];
      assign set_age[index] = queue_age[index * SLOTS + slot];
      assign set_drop_next[index] = queue_drop_next[index * SLOTS + slot];
      assign set_overdue[index] = queue_overdue[index * SLOTS + slot];
    end

    assign head_queue[slot] = {slot_queue[slot], SLOT_BITS'(slot)};

    mcs_slice_slot #(
      .SLOT(slot)
    ) u_slot (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .scan_en(scan_en),
      .age_zero(age_zero),
      .age_early(age_early),
      .drop_zero(drop_zero),
      .few_busy(few_busy),
      .copy_turn(copy_turn[slot]),
      .copied_last(copied_last[slot]),
      .queue_nonempty(set_nonempty),
      .queue_several(set_several),
      .queue_many(set_many),
      .queue_long(set_long),
      .queue_head(set_head),
      .queue_age(set_age),
      .queue_drop_next(set_drop_next),
      .queue_overdue(set_overdue),
      .read_request(read_request[slot]),
      .read_entry(read_entry[slot]),
      .read_grant(read_grant[slot]),
      .in_flight(in_flight[slot]),
      .read_landing(read_landing[slot]),
      .read_pending(read_pending),
      .read_desc(read_desc),
      .read_next(read_next),
      .yield_request(yield_request[slot]),
      .yield_grant(yield_grant[slot]),
      .credit_bitmap(credit_bitmap),
      .any_usable(any_usable[slot]),
      .entry_done(entry_done[slot]),
      .partial_taken(partial_taken[slot]),
      .queue_index(slot_queue[slot]),
      .head_valid(head_valid[slot]),
      .head_pending(head_pending[slot]),
      .head_desc(head_desc[slot]),
      .head_entry(head_entry[slot]),
      .head_next(head_next[slot]),
      .head_aged(head_aged[slot]),
      .head_drop(head_drop[slot]),
      .next_valid(next_valid[slot]),
      .next_pending(next_pending[slot]),
      .streaming(streaming[slot])
    );
  end

  mcs_slice_arbiter u_arbiter (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .read_request(read_request),
    .read_entry(read_entry),
    .read_grant(read_grant),
    .yield_request(yield_request),
    .yield_entry(head_entry),
    .yield_pending(head_pending),
    .yield_grant(yield_grant),
    .enqueue_ready(intake_valid & free_valid),
    .enqueue_backlog(intake_backlog),
    .enqueue_tail(enqueue_tail),
    .enqueue_dest(intake_dest),
    .enqueue(enqueue),
    .desc_enable(desc_enable),
    .desc_write(desc_write),
    .desc_entry(desc_entry),
    .pending_read(pending_read),
    .pending_read_entry(pending_read_entry),
    .pending_write(pending_write),
    .pending_write_entry(pending_write_entry),
    .pending_write_data(pending_write_data)
  );

  mcs_ram_pending u_ram_pending (
    .core_clk(core_clk),
    .read_enable(pending_read),
    .read_entry(pending_read_entry),
    .read_data(read_pending),
    .write_enable(pending_write),
    .write_entry(pending_write_entry),
    .write_data(pending_write_data)
  );

  mcs_ram_desc u_ram_desc (
    .core_clk(core_clk),
    .enable(desc_enable),
    .write(desc_write),
    .entry(desc_entry),
    .write_desc(intake_desc),
    .write_next(free_entry),
    .read_desc(read_desc),
    .read_next(read_next)
  );

  mcs_slice_credit u_credit (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_pending(head_pending),
    .next_valid(next_valid),
    .next_pending(next_pending),
    .read_valid(read_landing != '0),
    .read_pending(read_pending),
    .read_coming(read_grant != '0),
    .streaming(need_ahead),
    .enqueue(enqueue),
    .enqueue_dest(intake_dest),
    .removed({DESTS{decision_copy | decision_drop}} & decision_dest),
    .credit_count(credit_count),
    .award(award),
    .need(need),
    .request(request)
  );

  // a slot handing back its mask sits out that cycle's decision
  mcs_slice_decision u_decision (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid & ~yield_grant),
    .head_pending(head_pending),
    .head_aged(head_aged),
    .head_drop(head_drop),
    .head_desc(head_desc),
    .head_entry(head_entry),
    .head_queue(head_queue),
    .award(award),
    .need(need),
    .copy_credit(copy_credit),
    .credit_count(credit_count),
    .credit_bitmap(credit_bitmap),
    .credit_release(credit_release),
    .any_usable(any_usable),
    .entry_done(entry_done),
    .partial_taken(partial_taken),
    .decision_copy(decision_copy),
    .decision_partial(decision_partial),
    .decision_drop(decision_drop),
    .decision_entry(decision_entry),
    .decision_dest(decision_dest),
    .decision_desc(decision_desc),
    .decision_queue(decision_queue)
  );

  mcs_slice_output u_output (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .decision_copy(decision_copy),
    .decision_partial(decision_partial),
    .decision_drop(decision_drop),
    .decision_dest(decision_dest),
    .decision_desc(decision_desc),
    .decision_queue(decision_queue),
    .copy_valid(copy_valid),
    .copy_dest(copy_dest),
    .copy_desc(copy_desc),
    .copy_queue(copy_queue),
    .stat_copy(stat_copy),
    .stat_partial(stat_partial),
    .stat_drop(stat_drop)
  );

endmodule
