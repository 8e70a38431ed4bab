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
  input  logic [DESTS-1:0]                   copied,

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
    logic                     ahead;

    // With one to three busy sets the heads and next entries hold fewer entries of a
    // destination than the request loop needs credits. A destination that two of them need,
    // or that the last copy took and one still needs, then asks for at least 6, because the
    // entries queued behind them likely need it too.
    assign need_users = (users > SUM_BITS'(CREDIT_MAX)) ? CREDIT_MAX : CREDIT_BITS'(users);
    assign ahead = streaming & (need_users[2] | need_users[1] | (copied[dest] & need_users[0]));
    assign need_now = need_users | {ahead, ahead, 1'b0};

    // Ask for one more credit while held and outstanding credits fall short of the need.
    // Requests follow this cycle's need, because a need a cycle old still counts the entry
    // just copied and would ask for a credit that is given straight back.
    assign held = (CREDIT_BITS + 1)'(credit_count[dest]) + (CREDIT_BITS + 1)'(outstanding[dest]);
    assign request_due = held < (CREDIT_BITS + 1)'(need_now) && outstanding[dest] != OUTSTANDING_MAX;

    // Keep the last credit of each destination while an entry is read. The decision gives
    // credits back on this need a cycle later, when that entry has landed, and a credit that
    // the entry needs would otherwise leave and be asked for again a cycle late.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        need[dest] <= '0;
        outstanding[dest] <= '0;
        request[dest] <= 1'b0;
      end else begin
        need[dest] <= need_now | CREDIT_BITS'(read_coming);
        request[dest] <= request_due;
        case ({request_due, award[dest]})
          2'b10: outstanding[dest] <= outstanding[dest] + 1'b1;
          2'b01: outstanding[dest] <= outstanding[dest] - 1'b1;
          default: outstanding[dest] <= outstanding[dest];
        endcase
      end
    end

    // check the credit bound
    always_ff @(posedge core_clk) begin
      if (reset_acted && core_rst_n) begin
        assert (!(award[dest] && outstanding[dest] == '0))
          else $error("award for destination %0d without a request", dest);
        assert (held <= (CREDIT_BITS + 1)'(CREDIT_MAX))
          else $error("destination %0d holds more than the count allows", dest);
      end
    end
  end

endmodule
