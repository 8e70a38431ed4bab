// Slice intake FIFO
module mcs_slice_intake
  import mcs_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // from the top
  input  logic                  enq_valid,
  input  logic [DESTS-1:0]      enq_dest,
  input  logic [DESC_BITS-1:0]  enq_desc,
  input  logic [LOCAL_BITS-1:0] enq_queue,
  output logic                  enq_credit,

  // oldest entry
  input  logic                  pop,
  output logic                  out_valid,
  output logic [DESTS-1:0]      out_dest,
  output logic [DESC_BITS-1:0]  out_desc,
  output logic [LOCAL_BITS-1:0] out_queue,
  output logic                  backlog
);

  localparam int ROW_BITS = DESTS + DESC_BITS + LOCAL_BITS;
  localparam int INDEX_BITS = $clog2(INTAKE_DEPTH);
  localparam int COUNT_BITS = $clog2(INTAKE_DEPTH + 1);

  logic [INDEX_BITS-1:0]                    write_index;
  logic [INDEX_BITS-1:0]                    read_index;
  logic [COUNT_BITS-1:0]                    count;
  logic [INTAKE_DEPTH-1:0]                  row_clk;
  logic [INTAKE_DEPTH-1:0][ROW_BITS-1:0]    rows;
  logic [ROW_BITS-1:0]                      oldest;

  // pointers and fill count
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      enq_credit <= 1'b0;
    end else begin
      if (enq_valid) begin
        write_index <= (write_index == INDEX_BITS'(INTAKE_DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(INTAKE_DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_BITS'(enq_valid) - COUNT_BITS'(pop);
      enq_credit <= pop;
    end
  end

  // rows, each clocked only when written
  for (genvar row = 0; row < INTAKE_DEPTH; row++) begin : g_row
    mcs_clock_gate u_row_gate (
      .clk(core_clk),
      .enable(enq_valid && write_index == INDEX_BITS'(row)),
      .scan_en(scan_en),
      .gated_clk(row_clk[row])
    );

    logic [ROW_BITS-1:0] row_data;

    always_ff @(posedge row_clk[row]) begin
      row_data <= {enq_dest, enq_desc, enq_queue};
    end

    assign rows[row] = row_data;
  end

  // read the oldest row
  assign oldest = rows[read_index];
  assign out_valid = count != '0;
  assign {out_dest, out_desc, out_queue} = oldest;

  // An entry a cycle leaves one row filled, and each write held since adds a row. Past
  // INTAKE_DEPTH - INTAKE_LOOP held writes the top runs out of credits and the port stops.
  assign backlog = count > COUNT_BITS'(INTAKE_DEPTH - INTAKE_LOOP);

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

  // check the top's credit count
  always_ff @(posedge core_clk) begin
    if (reset_acted && core_rst_n) begin
      assert (!(enq_valid && !pop && count == COUNT_BITS'(INTAKE_DEPTH)))
        else $error("intake FIFO overflow");
      assert (!(pop && count == '0))
        else $error("intake FIFO popped while empty");
      assert (!(enq_valid && enq_dest == '0))
        else $error("enqueue without destinations");
    end
  end

endmodule
