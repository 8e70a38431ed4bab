// Slice credit requests
module mcs_slice_credit
  import mcs_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,

  // entries held by the slots
  input  logic [SLOTS-1:0]                   head_valid,
  input  logic [SLOTS-1:0][DESTS-1:0]        head_pending,
  input  logic [SLOTS-1:0]                   next_valid,
  input  logic [SLOTS-1:0][DESTS-1:0]        next_pending,
  input  logic                               read_valid,
  input  logic [DESTS-1:0]                   read_pending,
  input  logic                               read_coming,
  input  logic                               streaming,

  // entries entering and leaving the queues
  input  logic                               enqueue,
  input  logic [DESTS-1:0]                   enqueue_dest,
  input  logic [DESTS-1:0]                   removed,

  // credit state
  input  logic [DESTS-1:0][CREDIT_BITS-1:0]  credit_count,
  input  logic [DESTS-1:0]                   award,
  output logic [DESTS-1:0][CREDIT_BITS-1:0]  need,
  output logic [DESTS-1:0]                   request
);

  localparam int SUM_BITS = $clog2(2 * SLOTS + 2);
  localparam logic [CREDIT_BITS-1:0] CREDIT_MAX = '1;
  localparam logic [OUTSTANDING_BITS-1:0] OUTSTANDING_MAX = '1;

  logic [DESTS-1:0][OUTSTANDING_BITS-1:0] outstanding;
  logic [DESTS-1:0][ENTRY_BITS-1:0]       queued;
  logic                                   queued_load;
  logic                                   queued_clk;

  // count the queued entries of each destination, clocked only when entries come or go
  assign queued_load = enqueue | (removed != '0) | ~core_rst_n;

  mcs_clock_gate u_queued_gate (
    .clk(core_clk),
    .enable(queued_load),
    .scan_en(scan_en),
    .gated_clk(queued_clk)
  );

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

  for (genvar dest = 0; dest < DESTS; dest++) begin : g_dest
    logic [SUM_BITS-1:0]      users;
    logic [CREDIT_BITS-1:0]   need_now;
    logic [CREDIT_BITS:0]     held;
    logic                     request_due;

    // Count the heads and next entries that want this destination, and the entry being
    // read into a slot, which is counted a cycle before it lands to ask for credit sooner.
    always_comb begin
      users = SUM_BITS'(read_valid & read_pending[dest]);
      for (int slot = 0; slot < SLOTS; slot++) begin
        users = users + SUM_BITS'(head_valid[slot] & head_pending[slot][dest]);
        users = users + SUM_BITS'(next_valid[slot] & next_pending[slot][dest]);
      end
    end

    logic [CREDIT_BITS-1:0]   need_users;
    logic [ENTRY_BITS-1:0]    queued_after;
    logic [CREDIT_BITS-1:0]   need_queued;
    logic [2:0]               award_wait;
    logic                     scarce;

    assign need_users = (users > SUM_BITS'(CREDIT_MAX)) ? CREDIT_MAX : CREDIT_BITS'(users);

    // While one to three sets are busy, the heads and next entries show an entry only 2 to 3
    // cycles before its copy, and the request loop takes 5. The need then counts every queued
    // entry of the destination instead. The decision register still holds the entry last
    // finished, which the count drops a cycle late, so it is taken off here.
    assign queued_after = queued[dest] - ENTRY_BITS'(removed[dest]);
    assign need_queued = (queued_after > ENTRY_BITS'(CREDIT_MAX)) ? CREDIT_MAX : CREDIT_BITS'(queued_after);
    assign need_now = (streaming && !scarce) ? need_queued : need_users;

    // A destination whose open requests have waited 7 cycles without an award is scarce, and
    // its need then follows the presented entries alone. Credits asked for entries deep in the
    // queues would otherwise sit in this slice while another slice's head waits for them.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || award[dest] || outstanding[dest] == '0) begin
        award_wait <= '0;
      end else if (award_wait != '1) begin
        award_wait <= award_wait + 1'b1;
      end
    end

    assign scarce = award_wait == '1;

    // Ask for one more credit while held and outstanding credits fall short of the need.
    // Requests follow this cycle's need, because a need a cycle old still counts the entry
    // just copied and would ask for a credit that is given straight back.
    assign held = (CREDIT_BITS + 1)'(credit_count[dest]) + (CREDIT_BITS + 1)'(outstanding[dest]);
    assign request_due = held < (CREDIT_BITS + 1)'(need_now) && outstanding[dest] != OUTSTANDING_MAX;

    // Keep the last credit of a queued entry's destination while an entry is read. The decision
    // gives credits back on this need a cycle later, when that entry has landed, and a credit
    // that the entry needs would otherwise leave and be asked for again a cycle late.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        need[dest] <= '0;
        outstanding[dest] <= '0;
        request[dest] <= 1'b0;
      end else begin
        need[dest] <= (need_now == '0 && read_coming && queued_after != '0) ? CREDIT_BITS'(1) : need_now;
        request[dest] <= request_due;
        case ({request_due, award[dest]})
          2'b10: outstanding[dest] <= outstanding[dest] + 1'b1;
          2'b01: outstanding[dest] <= outstanding[dest] - 1'b1;
          default: outstanding[dest] <= outstanding[dest];
        endcase
      end
    end

    // queued entries of this destination
    always_ff @(posedge queued_clk) begin
      if (!core_rst_n) begin
        queued[dest] <= '0;
      end else begin
        queued[dest] <= queued[dest] + ENTRY_BITS'(enqueue & enqueue_dest[dest]) - ENTRY_BITS'(removed[dest]);
      end
    end

    // check the credit bound and the queued count
    always_ff @(posedge core_clk) begin
      if (reset_acted && core_rst_n) begin
        assert (!(removed[dest] && queued[dest] == '0))
          else $error("destination %0d leaves more entries than were queued", dest);
        assert (!(enqueue && enqueue_dest[dest] && !removed[dest] && queued[dest] == '1))
          else $error("queued entries of destination %0d overflow", dest);
        assert (!(award[dest] && outstanding[dest] == '0))
          else $error("award for destination %0d without a request", dest);
        assert (held <= (CREDIT_BITS + 1)'(CREDIT_MAX))
          else $error("destination %0d holds more than the count allows", dest);
      end
    end
  end

endmodule
