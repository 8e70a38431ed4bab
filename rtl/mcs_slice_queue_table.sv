// Slice queue table
module mcs_slice_queue_table
  import mcs_pkg::*;
#(
  localparam int SET_SIZE = QUEUES / SLOTS,
  localparam int SET_BITS = $clog2(SET_SIZE)
) (
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,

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
  output logic [QUEUES-1:0][ENTRY_BITS-1:0]    queue_head,
  output logic [QUEUES-1:0][AGE_BITS-1:0]      queue_age
);

  localparam int COUNT_BITS = ENTRY_BITS + 1;
  localparam logic [AGE_BITS-1:0] AGE_MAX = '1;

  logic [QUEUES-1:0][ENTRY_BITS-1:0] head;
  logic [QUEUES-1:0][ENTRY_BITS-1:0] tail;
  logic [QUEUES-1:0][COUNT_BITS-1:0] count;
  logic [QUEUES-1:0][AGE_BITS-1:0]   age;

  assign enqueue_tail = tail[enqueue_queue];
  assign queue_head = head;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    localparam int SLOT = queue % SLOTS;
    localparam int INDEX = queue / SLOTS;

    logic added;
    logic removed;

    assign added = enqueue && enqueue_queue == LOCAL_BITS'(queue);
    assign removed = entry_done[SLOT] && slot_queue[SLOT] == SET_BITS'(INDEX);
    assign queue_nonempty[queue] = count[queue] != '0;
    assign queue_several[queue] = count[queue] > COUNT_BITS'(1);

    // Age the queue while it holds entries and restart on the first entry. The slot
    // restarts it when its head changes, so it is given out before that step.
    always_comb begin
      if (added && count[queue] == '0) begin
        queue_age[queue] = '0;
      end else if (count[queue] != '0 && age[queue] != AGE_MAX) begin
        queue_age[queue] = age[queue] + 1'b1;
      end else begin
        queue_age[queue] = age[queue];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        head[queue] <= ENTRY_BITS'(queue);
        tail[queue] <= ENTRY_BITS'(queue);
        count[queue] <= '0;
        age[queue] <= '0;
      end else begin
        if (added) begin
          tail[queue] <= enqueue_entry;
        end
        if (removed) begin
          head[queue] <= slot_next[SLOT];
        end
        count[queue] <= count[queue] + COUNT_BITS'(added) - COUNT_BITS'(removed);
        age[queue] <= removed ? '0 : queue_age[queue];
      end
    end

    // check that the list and its count agree
    always_ff @(posedge core_clk) begin
      if (core_rst_n) begin
        assert ((count[queue] == '0) == (head[queue] == tail[queue]))
          else $error("queue %0d count and list disagree", queue);
        assert (!(removed && count[queue] == '0))
          else $error("queue %0d removed while empty", queue);
      end
    end
  end

endmodule
