// Slice copy output register
module mcs_slice_output
  import mcs_pkg::*;
#(
  localparam int QUEUE_BITS = $clog2(QUEUES),
  localparam int DROP_BITS = $clog2(DESTS + 1)
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // decision register
  input  logic                  decision_copy,
  input  logic                  decision_partial,
  input  logic                  decision_drop,
  input  logic [DESTS-1:0]      decision_dest,
  input  logic [DESC_BITS-1:0]  decision_desc,
  input  logic [QUEUE_BITS-1:0] decision_queue,

  // copy record
  output logic                  copy_valid,
  output logic [DESTS-1:0]      copy_dest,
  output logic [DESC_BITS-1:0]  copy_desc,
  output logic [LOCAL_BITS-1:0] copy_queue,

  // event pulses
  output logic                  stat_copy,
  output logic                  stat_partial,
  output logic [DROP_BITS-1:0]    stat_drop
);

  logic                  record_clk;
  logic [DROP_BITS-1:0]  dropped;
  logic [QUEUE_BITS-1:0] copy_index;

  // count the destinations given up
  always_comb begin
    dropped = '0;
    for (int dest = 0; dest < DESTS; dest++) begin
      dropped = dropped + DROP_BITS'(decision_dest[dest]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      copy_valid <= 1'b0;
      stat_partial <= 1'b0;
      stat_drop <= '0;
    end else begin
      copy_valid <= decision_copy;
      stat_partial <= decision_copy & decision_partial;
      stat_drop <= decision_drop ? dropped : '0;
    end
  end

  // copy record, clocked only for a copy
  mcs_clock_gate u_record_gate (
    .clk(core_clk),
    .enable(decision_copy),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    copy_dest <= decision_dest;
    copy_desc <= decision_desc;
    copy_index <= decision_queue;
  end

  // widen the queue index to the port and count each copy from the copy valid register
  assign copy_queue = LOCAL_BITS'(copy_index);
  assign stat_copy = copy_valid;

endmodule
