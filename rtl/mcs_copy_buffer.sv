// Copy lane output buffer
module mcs_copy_buffer
  import mcs_pkg::*;
#(
  parameter int WIDTH = DESTS + DESC_BITS + LOCAL_BITS,
  parameter int DEPTH = OUTPUT_DEPTH
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             credit
);

  // The head register drives the pins, so the store behind it holds one entry less.
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(STORE + 1);

  logic [WIDTH-1:0]        store [STORE];
  logic [STORE-1:0]        store_clock;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   store_count;
  logic                    head_valid;
  logic [WIDTH-1:0]        head_data;
  logic                    head_clock;
  logic [WIDTH-1:0]        store_head;

  logic                    pop;
  logic                    head_free;
  logic                    store_empty;
  logic                    store_full;
  logic                    head_from_store;
  logic                    head_from_input;
  logic                    head_load;
  logic                    store_write;

  // steer the incoming record
  assign pop = head_valid & out_ready;
  assign head_free = ~head_valid | pop;
  assign store_empty = store_count == '0;
  assign store_full = store_count == COUNT_BITS'(STORE);
  assign head_from_store = head_free & ~store_empty;
  assign head_from_input = head_free & store_empty & write_valid;
  assign head_load = head_from_store | head_from_input;
  assign store_write = write_valid & ~head_from_input;

  // write the store
  for (genvar k = 0; k < STORE; k++) begin : g_entry
    mcs_clock_gate u_gate (
      .clk(clk),
      .enable(store_write && write_pointer == POINTER_BITS'(k)),
      .scan_en(scan_en),
      .gated_clk(store_clock[k])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge store_clock[k]) begin
      entry <= write_data;
    end

    assign store[k] = entry;
  end

  // read the oldest stored record
  always_comb begin
    store_head = store[0];
    for (int k = 1; k < STORE; k++) begin
      if (read_pointer == POINTER_BITS'(k)) begin
        store_head = store[k];
      end
    end
  end

  // load the head
  mcs_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= head_from_store ? store_head : write_data;
  end

  // track occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
      credit <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~pop);
      credit <= pop;
      if (store_write) begin
        write_pointer <= write_pointer == POINTER_BITS'(STORE - 1) ? '0 : write_pointer + 1'b1;
      end
      if (head_from_store) begin
        read_pointer <= read_pointer == POINTER_BITS'(STORE - 1) ? '0 : read_pointer + 1'b1;
      end
      store_count <= store_count + COUNT_BITS'(store_write) - COUNT_BITS'(head_from_store);
    end
  end

  // Check nothing in mode shift, nor until a reset has then been held for 4 cycles, the
  // shortest that the interface allows. A simulation may start from random register
  // states, and the reset pipeline can then pass a shorter random pulse before the real
  // reset arrives.
  logic [1:0] reset_cycles = '0;
  logic       reset_acted = 1'b0;

  always @(posedge clk) begin
    reset_cycles <= (reset && !scan_en) ? reset_cycles + 1'b1 : '0;
    reset_acted <= !scan_en && (reset_acted || (reset && reset_cycles == '1));
  end

  // check the credit loop
  always_ff @(posedge clk) begin
    if (reset_acted && !reset) begin
      assert (!(store_write && store_full && !head_from_store))
        else $error("copy buffer overflow");
    end
  end

  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
