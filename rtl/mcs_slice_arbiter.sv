// Slice memory port arbiter
module mcs_slice_arbiter
  import mcs_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,

  // slot reads
  input  logic [SLOTS-1:0]                    read_request,
  input  logic [SLOTS-1:0][ENTRY_BITS-1:0]    read_entry,
  output logic [SLOTS-1:0]                    read_grant,

  // slots giving their turn
  input  logic [SLOTS-1:0]                    yield_request,
  input  logic [SLOTS-1:0][ENTRY_BITS-1:0]    yield_entry,
  input  logic [SLOTS-1:0][DESTS-1:0]         yield_pending,
  output logic [SLOTS-1:0]                    yield_grant,

  // enqueue
  input  logic                                enqueue_ready,
  input  logic                                enqueue_backlog,
  input  logic [ENTRY_BITS-1:0]               enqueue_tail,
  input  logic [DESTS-1:0]                    enqueue_dest,
  output logic                                enqueue,

  // memory ports
  output logic                                desc_enable,
  output logic                                desc_write,
  output logic [ENTRY_BITS-1:0]               desc_entry,
  output logic                                pending_read,
  output logic [ENTRY_BITS-1:0]               pending_read_entry,
  output logic                                pending_write,
  output logic [ENTRY_BITS-1:0]               pending_write_entry,
  output logic [DESTS-1:0]                    pending_write_data
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int WAIT_BITS = 3;
  localparam logic [WAIT_BITS-1:0] WRITE_WAIT = WAIT_BITS'(4);

  logic [SLOT_BITS-1:0]   pointer;
  logic [WAIT_BITS-1:0]   write_wait;
  logic                   write_first;
  logic                   restore;
  logic                   write_ahead;
  logic [ENTRY_BITS-1:0]  restore_entry;
  logic [DESTS-1:0]       restore_data;
  logic                   any_read;
  logic [SLOTS-1:0][SLOTS-1:0] ahead;
  logic [SLOT_BITS-1:0]   grant_index;
  logic [ENTRY_BITS-1:0]  grant_entry;

  // Held writes add up while entries keep coming, so once the intake holds its backlog
  // the enqueue write goes ahead of every read and restore.
  assign write_ahead = enqueue_ready & enqueue_backlog;

  // hand back one slot's mask a cycle, lowest slot first
  always_comb begin
    yield_grant = '0;
    restore_entry = '0;
    restore_data = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (yield_request[slot] && !write_ahead) begin
        yield_grant = SLOTS'(1) << slot;
        restore_entry = yield_entry[slot];
        restore_data = yield_pending[slot];
      end
    end
  end

  assign restore = yield_grant != '0;

  // A read wins the descriptor port, and an enqueue write that has waited for it
  // WRITE_WAIT cycles takes it next. Below the backlog a restore holds the enqueue back,
  // because both write the pending mask memory.
  assign write_first = write_wait == WRITE_WAIT;
  assign any_read = read_request != '0;
  assign enqueue = write_ahead | (enqueue_ready & ~restore & (write_first | ~any_read));

  // Rank the slots from the rotating pointer: the pointer's slot first, then the slots
  // after it. The offsets compare unsigned, since a size cast keeps the sign of an int.
  always_comb begin
    for (int first = 0; first < SLOTS; first++) begin
      for (int second = 0; second < SLOTS; second++) begin
        ahead[first][second] = $unsigned(SLOT_BITS'(first - int'(pointer))) < $unsigned(SLOT_BITS'(second - int'(pointer)));
      end
    end
  end

  // grant the first requesting slot when the enqueue leaves the port free
  always_comb begin
    read_grant = '0;
    grant_index = '0;
    grant_entry = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic blocked;
      blocked = enqueue;
      for (int other = 0; other < SLOTS; other++) begin
        if (other != slot) begin
          blocked = blocked | (read_request[other] & ahead[other][slot]);
        end
      end
      if (read_request[slot] && !blocked) begin
        read_grant[slot] = 1'b1;
        grant_index = SLOT_BITS'(slot);
        grant_entry = read_entry[slot];
      end
    end
  end

  // drive the memory ports
  assign pending_read = read_grant != '0;
  assign pending_read_entry = grant_entry;
  assign desc_enable = pending_read | enqueue;
  assign desc_write = enqueue;
  assign desc_entry = enqueue ? enqueue_tail : grant_entry;
  assign pending_write = restore | enqueue;
  assign pending_write_entry = restore ? restore_entry : enqueue_tail;
  assign pending_write_data = restore ? restore_data : enqueue_dest;

  // rotating pointer and enqueue wait
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pointer <= '0;
      write_wait <= '0;
    end else begin
      if (pending_read) begin
        pointer <= grant_index + 1'b1;
      end
      if (enqueue || !enqueue_ready) begin
        write_wait <= '0;
      end else if (!write_first) begin
        write_wait <= write_wait + 1'b1;
      end
    end
  end

endmodule
