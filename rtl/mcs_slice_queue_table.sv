// Slice queue table
module mcs_slice_queue_table
  import mcs_pkg::*;
#(
  localparam int SET_SIZE = QUEUES / SLOTS,
  localparam int SET_BITS = $clog2(SET_SIZE)
) (
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 scan_en,

  // limits
  input  logic                                 drop_zero,
  input  logic [AGE_BITS-1:0]                  drop_early,
  input  logic                                 turn_zero,
  input  logic [AGE_BITS-1:0]                  turn_early,

  // enqueue onto the tail
  input  logic                                 enqueue,
  input  logic [LOCAL_BITS-1:0]                enqueue_queue,
  input  logic [ENTRY_BITS-1:0]                enqueue_entry,
  output logic [ENTRY_BITS-1:0]                enqueue_tail,

  // entries done at the slots
  input  logic [SLOTS-1:0]                     entry_done,
  input  logic [SLOTS-1:0][SET_BITS-1:0]       slot_queue,
  input  logic [SLOTS-1:0][ENTRY_BITS-1:0]     slot_next,

  // state per queue
  output logic [QUEUES-1:0]                    queue_nonempty,
  output logic [QUEUES-1:0]                    queue_several,
  output logic [QUEUES-1:0]                    queue_many,
  output logic [QUEUES-1:0]                    queue_long,
  output logic [QUEUES-1:0][ENTRY_BITS-1:0]    queue_head,
  output logic [QUEUES-1:0][AGE_BITS-1:0]      queue_age,
  output logic [QUEUES-1:0]                    queue_drop_next,
  output logic [QUEUES-1:0]                    queue_overdue
);

  localparam int COUNT_BITS = ENTRY_BITS + 1;
  localparam logic [AGE_BITS-1:0] AGE_MAX = '1;

  logic [QUEUES-1:0][ENTRY_BITS-1:0] head;
  logic [QUEUES-1:0][ENTRY_BITS-1:0] tail;
  logic [QUEUES-1:0][COUNT_BITS-1:0] count;
  logic [QUEUES-1:0][AGE_BITS-1:0]   age;

  assign queue_age = age;

  assign queue_head = head;

  // select the tail of the enqueued queue
  always_comb begin
    enqueue_tail = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (enqueue_queue == LOCAL_BITS'(queue)) begin
        enqueue_tail = tail[queue];
      end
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

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    localparam int SLOT = queue % SLOTS;
    localparam int INDEX = queue / SLOTS;

    logic                  added;
    logic                  removed;
    logic                  nonempty;
    logic                  nonempty_next;
    logic                  several;
    logic                  many;
    logic                  drop_next;
    logic                  turn_next;
    logic                  overdue;
    logic [COUNT_BITS-1:0] count_up;
    logic [COUNT_BITS-1:0] count_down;
    logic [COUNT_BITS-1:0] count_kept;
    logic [AGE_BITS-1:0]   age_step;

    assign added = enqueue && enqueue_queue == LOCAL_BITS'(queue);
    assign removed = entry_done[SLOT] && slot_queue[SLOT] == SET_BITS'(INDEX);
    assign queue_nonempty[queue] = nonempty;
    assign queue_several[queue] = several;
    assign queue_many[queue] = many;
    assign queue_long[queue] = count[queue] > COUNT_BITS'(3);
    assign queue_drop_next[queue] = drop_next;
    assign queue_overdue[queue] = overdue;
    assign many = count[queue] > COUNT_BITS'(2);

    // Form the count for both outcomes of the decision, which settles late in the cycle
    assign count_up = count[queue] + 1'b1;
    assign count_down = count[queue] - 1'b1;
    assign count_kept = added ? count_up : count[queue];

    // track whether the queue will hold entries after this cycle
    always_comb begin
      if (removed && !added) begin
        nonempty_next = several;
      end else if (added && !removed) begin
        nonempty_next = 1'b1;
      end else begin
        nonempty_next = nonempty;
      end
    end

    // compare the age with the drop limit it must reach next cycle
    assign drop_next = age[queue] >= drop_early;
    assign turn_next = age[queue] >= turn_early;

    // age the queue while it holds entries
    assign age_step = (nonempty && age[queue] != AGE_MAX) ? age[queue] + 1'b1 : age[queue];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        head[queue] <= ENTRY_BITS'(queue);
        tail[queue] <= ENTRY_BITS'(queue);
        count[queue] <= '0;
        nonempty <= 1'b0;
        several <= 1'b0;
        overdue <= 1'b0;
        age[queue] <= '0;
      end else begin
        if (added) begin
          tail[queue] <= enqueue_entry;
        end
        if (removed) begin
          head[queue] <= slot_next[SLOT];
        end
        if (removed) begin
          count[queue] <= added ? count[queue] : count_down;
        end else begin
          count[queue] <= count_kept;
        end

        // keep the count flags beside the count
        nonempty <= nonempty_next;
        if (removed && !added) begin
          several <= many;
        end else if (added && !removed) begin
          several <= nonempty;
        end

        // Flag a head that has reached the age or drop limit, whichever is less, from the age
        // it will have after this cycle. A new head starts at age 0, so only a limit of 0 flags
        // it at once.
        if (turn_zero) begin
          overdue <= nonempty_next;
        end else begin
          overdue <= nonempty && !removed && turn_next;
        end

        if (removed || (added && !nonempty)) begin
          age[queue] <= '0;
        end else begin
          age[queue] <= age_step;
        end
      end
    end

    // check that the list and its count agree
    always_ff @(posedge core_clk) begin
      if (reset_acted && core_rst_n) begin
        assert ((count[queue] == '0) == (head[queue] == tail[queue]))
          else $error("queue %0d count and list disagree", queue);
        assert (nonempty == (count[queue] != '0) && several == (count[queue] > COUNT_BITS'(1)))
          else $error("queue %0d count flags disagree with the count", queue);
        assert (!(removed && count[queue] == '0))
          else $error("queue %0d removed while empty", queue);
      end
    end
  end

endmodule
