// Enqueue intake and steering
module mcs_enqueue_steer
  import mcs_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         enq_valid,
  output logic                         enq_ready,
  input  logic [DESTS-1:0]             enq_dest,
  input  logic [DESC_BITS-1:0]         enq_desc,
  input  logic [QUEUE_ID_BITS-1:0]     enq_queue,
  output logic [SLICES-1:0]            slice_valid,
  output logic [SLICES*DESTS-1:0]      slice_dest,
  output logic [SLICES*DESC_BITS-1:0]  slice_desc,
  output logic [SLICES*LOCAL_BITS-1:0] slice_queue,
  input  logic [SLICES-1:0]            slice_credit,
  output logic                         accepted,
  output logic                         dropped
);

  localparam int RECORD_BITS = DESTS + DESC_BITS + QUEUE_ID_BITS;
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int INTAKE_BITS = $clog2(INTAKE_DEPTH + 1);

  logic                     ready_reg;
  logic                     head_valid;
  logic [RECORD_BITS-1:0]   head_record;
  logic                     head_clock;
  logic                     skid_valid;
  logic [RECORD_BITS-1:0]   skid_record;
  logic                     skid_clock;
  logic [INTAKE_BITS-1:0]   intake_credit [SLICES];
  logic [SLICES-1:0]        credit_return;

  logic                     accept;
  logic                     accept_bad;
  logic [DESTS-1:0]         head_dest;
  logic [DESC_BITS-1:0]     head_desc;
  logic [LOCAL_BITS-1:0]    head_local;
  logic [SLICE_BITS-1:0]    head_slice;
  logic                     head_bad;
  logic                     head_drop;
  logic                     head_steer;
  logic                     head_pop;
  logic                     head_from_skid;
  logic                     head_from_pins;
  logic                     skid_from_pins;
  logic [SLICES-1:0]        steer_to;

  // accept at the pins
  assign accept = enq_valid & ready_reg;
  assign enq_ready = ready_reg;

  // Count a bad entry when it is accepted, since it may then wait in the port buffer
  // behind an entry for a full slice.
  assign accept_bad = accept & (enq_queue[QUEUE_ID_BITS-1 -: LOCAL_BITS] >= LOCAL_BITS'(QUEUES) || enq_dest == '0);

  // classify the head entry
  assign head_dest = head_record[RECORD_BITS-1 -: DESTS];
  assign head_desc = head_record[QUEUE_ID_BITS +: DESC_BITS];
  assign head_local = head_record[QUEUE_ID_BITS-1 -: LOCAL_BITS];
  assign head_slice = head_record[SLICE_BITS-1:0];
  assign head_bad = head_local >= LOCAL_BITS'(QUEUES) || head_dest == '0;
  assign head_drop = head_valid & head_bad;
  assign head_steer = head_valid & ~head_bad & intake_credit[head_slice] != '0;
  assign head_pop = head_drop | head_steer;

  // choose where each entry moves
  assign head_from_skid = skid_valid & head_pop;
  assign head_from_pins = accept & (~head_valid | head_pop);
  assign skid_from_pins = accept & head_valid & ~head_pop;

  mcs_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_from_skid | head_from_pins),
    .scan_en(scan_en),
    .gated_clk(head_clock)
  );

  mcs_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_from_pins),
    .scan_en(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge head_clock) begin
    head_record <= skid_valid ? skid_record : {enq_dest, enq_desc, enq_queue};
  end

  always_ff @(posedge skid_clock) begin
    skid_record <= {enq_dest, enq_desc, enq_queue};
  end

  // Ready is a register of its own, so the pin sees a flop and never a gate.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      head_valid <= head_from_skid | head_from_pins | (head_valid & ~head_pop);
      skid_valid <= skid_from_pins | (skid_valid & ~head_pop);
      ready_reg <= ~(skid_from_pins | (skid_valid & ~head_pop));
    end
  end

  // count intake credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= '0;
    end else begin
      credit_return <= slice_credit;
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

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                         steer_clock;
    logic [DESTS-1:0]             steer_dest;
    logic [DESC_BITS-1:0]         steer_desc;
    logic [LOCAL_BITS-1:0]        steer_local;

    assign steer_to[s] = head_steer && head_slice == SLICE_BITS'(s);

    always_ff @(posedge clk) begin
      if (reset) begin
        intake_credit[s] <= INTAKE_BITS'(INTAKE_DEPTH);
        slice_valid[s] <= 1'b0;
      end else begin
        intake_credit[s] <= intake_credit[s] - INTAKE_BITS'(steer_to[s]) + INTAKE_BITS'(credit_return[s]);
        slice_valid[s] <= steer_to[s];
      end
    end

    // load the steering register
    mcs_clock_gate u_steer_gate (
      .clk(clk),
      .enable(steer_to[s]),
      .scan_en(scan_en),
      .gated_clk(steer_clock)
    );

    always_ff @(posedge steer_clock) begin
      steer_dest <= head_dest;
      steer_desc <= head_desc;
      steer_local <= head_local;
    end

    assign slice_dest[s*DESTS +: DESTS] = steer_dest;
    assign slice_desc[s*DESC_BITS +: DESC_BITS] = steer_desc;
    assign slice_queue[s*LOCAL_BITS +: LOCAL_BITS] = steer_local;

    // check the credit count
    always_ff @(posedge clk) begin
      if (reset_acted && !reset) begin
        assert (intake_credit[s] <= INTAKE_BITS'(INTAKE_DEPTH))
          else $error("intake credits of slice %0d above the intake depth", s);
      end
    end
  end

  // report port events
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
      dropped <= 1'b0;
    end else begin
      accepted <= accept;
      dropped <= accept_bad;
    end
  end

endmodule
