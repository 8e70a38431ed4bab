// Free entry list
module mcs_free_list
  import mcs_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // entries given back
  input  logic                  push,
  input  logic [ENTRY_BITS-1:0] push_entry,

  // entries handed out
  input  logic                  pop,
  output logic                  pop_valid,
  output logic [ENTRY_BITS-1:0] pop_entry
);

  localparam int COUNT_BITS = ENTRY_BITS + 1;

  // Entries QUEUES and up are handed out in order from a counter until it runs out, and only
  // recycled entries go through the rows, so the rows need no reset values.
  logic [COUNT_BITS-1:0]               fresh;
  logic                                fresh_left;
  logic [ENTRY_BITS-1:0]               write_index;
  logic [ENTRY_BITS-1:0]               read_index;
  logic [COUNT_BITS-1:0]               count;
  logic [ENTRIES-1:0]                  row_clk;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0]  rows;
  logic                                take_row;

  assign fresh_left = fresh != COUNT_BITS'(ENTRIES);
  assign take_row = pop & ~fresh_left;
  assign pop_valid = fresh_left | (count != '0);
  assign pop_entry = fresh_left ? fresh[ENTRY_BITS-1:0] : rows[read_index];

  // counter, pointers and fill count
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fresh <= COUNT_BITS'(QUEUES);
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (pop && fresh_left) begin
        fresh <= fresh + 1'b1;
      end
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (take_row) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(take_row);
    end
  end

  // rows, each clocked only when written
  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    mcs_clock_gate u_row_gate (
      .clk(core_clk),
      .enable(push && write_index == ENTRY_BITS'(row)),
      .scan_en(scan_en),
      .gated_clk(row_clk[row])
    );

    logic [ENTRY_BITS-1:0] row_data;

    always_ff @(posedge row_clk[row]) begin
      row_data <= push_entry;
    end

    assign rows[row] = row_data;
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

  // check the bounds
  always_ff @(posedge core_clk) begin
    if (reset_acted && core_rst_n) begin
      assert (!(pop && !pop_valid))
        else $error("free list popped while empty");
      assert (!(push && !pop && count + COUNT_BITS'(ENTRIES) - fresh >= COUNT_BITS'(ENTRIES - QUEUES)))
        else $error("free list holds more entries than exist");
    end
  end

endmodule
