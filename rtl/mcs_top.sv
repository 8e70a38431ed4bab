// Scheduler top level
module mcs_top
  import mcs_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   ring_clk,
  input  logic                                   core_rst_n,
  input  logic                                   ring_rst_n,
  input  logic                                   scan_en,
  // bits 7 to 5 feed the top's own chains, which are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                             scan_out,
  input  logic                                   enq_valid,
  output logic                                   enq_ready,
  input  logic [DESTS-1:0]                       enq_dest,
  input  logic [DESC_BITS-1:0]                   enq_desc,
  input  logic [QUEUE_ID_BITS-1:0]               enq_queue,
  input  logic [GRANT_STREAMS-1:0]               grant_valid,
  input  logic [DESTS-1:0]                       grant_mask,
  output logic [RETURN_STREAMS-1:0]              credit_return_valid,
  output logic [RETURN_STREAMS*16-1:0]           credit_return_data,
  output logic [SLICES-1:0]                      copy_valid,
  input  logic [SLICES-1:0]                      copy_ready,
  output logic [SLICES*DESTS-1:0]                copy_dest,
  output logic [SLICES*DESC_BITS-1:0]            copy_desc,
  output logic [SLICES*QUEUE_ID_BITS-1:0]        copy_queue,
  input  logic [7:0]                             ring_in,
  output logic [7:0]                             ring_out
);

  localparam int STREAM_DESTS = DESTS / GRANT_STREAMS;
  // Queue index bits above what QUEUES needs are always 0, so the lanes do not store them.
  localparam int USED_LOCAL_BITS = $clog2(QUEUES);
  localparam int RECORD_BITS = DESTS + DESC_BITS + USED_LOCAL_BITS;
  localparam int RETURN_BITS = RETURN_STREAMS * 16;

  logic                            rst_sync;
  logic                            reset_tap1;
  logic                            reset_tap2;
  logic                            reset_any_tap;
  logic [SLICES:0]                 partition_rst_n;
  logic                            port_reset_west;
  logic                            port_reset_north;
  logic                            port_reset_registers;
  logic [SLICES-1:0]               port_reset_slice;
  logic                            ports_open;
  logic                            ring_reset;

  logic [GRANT_STREAMS-1:0]        grant_valid_reg;
  logic [DESTS-1:0]                grant_mask_reg;
  logic [SLICES*DESTS-1:0]         request_reg;
  logic [SLICES*DESTS-1:0]         release_reg;
  logic [SLICES*DESTS-1:0]         award_reg;
  logic [RETURN_STREAMS-1:0]       return_valid_reg;
  logic [RETURN_BITS-1:0]          return_data_reg;
  logic [SLICES-1:0]               stat_copy_reg;
  logic [SLICES-1:0]               stat_partial_reg;
  logic [SLICES*7-1:0]             stat_drop_reg;
  logic [AGE_BITS-1:0]             cfg_age_limit_reg;
  logic [AGE_BITS-1:0]             cfg_drop_limit_reg;
  logic [TIMEOUT_BITS-1:0]         cfg_return_timeout_reg;
  logic [HIGH_WATER_BITS-1:0]      cfg_high_water_reg;

  logic [SLICES-1:0]               steer_valid;
  logic [SLICES*DESTS-1:0]         steer_dest;
  logic [SLICES*DESC_BITS-1:0]     steer_desc;
  logic [SLICES*LOCAL_BITS-1:0]    steer_queue;
  logic                            enq_accepted;
  logic                            enq_dropped;

  logic [SLICES-1:0]               slice_enq_credit;
  logic [SLICES*DESTS-1:0]         slice_request;
  logic [SLICES*DESTS-1:0]         slice_release;
  logic [SLICES-1:0]               slice_copy_valid;
  logic [SLICES*DESTS-1:0]         slice_copy_dest;
  logic [SLICES*DESC_BITS-1:0]     slice_copy_desc;
  logic [SLICES*LOCAL_BITS-1:0]    slice_copy_queue;
  logic [SLICES-1:0]               slice_stat_copy;
  logic [SLICES-1:0]               slice_stat_partial;
  logic [SLICES*7-1:0]             slice_stat_drop;
  logic [SLICES-1:0]               copy_credit;

  logic [SLICES*DESTS-1:0]         collector_award;
  logic [RETURN_STREAMS-1:0]       collector_return_valid;
  logic [RETURN_BITS-1:0]          collector_return_data;

  logic                            ring_request;
  logic                            ring_write;
  logic [7:0]                      ring_address;
  logic [REGISTER_BITS-1:0]        ring_data;
  logic                            acknowledge;
  logic [REGISTER_BITS-1:0]        response_data;
  logic                            response_bad_address;
  logic                            core_ready;
  logic [AGE_BITS-1:0]             cfg_age_limit;
  logic [AGE_BITS-1:0]             cfg_drop_limit;
  logic [TIMEOUT_BITS-1:0]         cfg_return_timeout;
  logic [HIGH_WATER_BITS-1:0]      cfg_high_water;

  // synchronize the resets
  mcs_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .rst_out(rst_sync)
  );

  mcs_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_in_n(ring_rst_n),
    .rst_out(ring_reset)
  );

  // Pipe the core reset twice on its way to the partitions, with one flop at each
  // partition's pin. Each region's port logic takes a registered copy of the OR of every
  // tap, so it enters reset a cycle before the partitions and leaves it a cycle after
  // them, and no reset net has to cross the die and fan out in the same cycle.
  always_ff @(posedge core_clk) begin
    reset_tap1 <= rst_sync;
    reset_tap2 <= reset_tap1;
  end

  for (genvar p = 0; p <= SLICES; p++) begin : g_partition_reset
    always_ff @(posedge core_clk) begin
      partition_rst_n[p] <= ~reset_tap1;
    end
  end

  assign reset_any_tap = rst_sync | reset_tap1 | reset_tap2;

  // Copy the port reset into each region, and into the register block, whose
  // counters lie between the north and east edges: from a copy at the east
  // edge its reset crossed the die through 25 buffers and missed setup by
  // 76 ps after global routing (layout of 12-20 15:00).
  always_ff @(posedge core_clk) begin
    port_reset_west <= reset_any_tap;
    port_reset_north <= reset_any_tap;
    port_reset_registers <= reset_any_tap;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_port_reset
    always_ff @(posedge core_clk) begin
      port_reset_slice[s] <= reset_any_tap;
    end
  end

  // Grants open one edge after the port reset ends, which is the first edge that
  // enq_ready can show 1, so every port starts at the same edge.
  always_ff @(posedge core_clk) begin
    ports_open <= ~port_reset_north;
  end

  // take enqueues at the west pins
  mcs_enqueue_steer u_enqueue_steer (
    .clk(core_clk),
    .reset(port_reset_west),
    .scan_en(scan_en),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_dest(enq_dest),
    .enq_desc(enq_desc),
    .enq_queue(enq_queue),
    .slice_valid(steer_valid),
    .slice_dest(steer_dest),
    .slice_desc(steer_desc),
    .slice_queue(steer_queue),
    .slice_credit(slice_enq_credit),
    .accepted(enq_accepted),
    .dropped(enq_dropped)
  );

  // register grants at the north pins
  always_ff @(posedge core_clk) begin
    for (int g = 0; g < GRANT_STREAMS; g++) begin
      grant_valid_reg[g] <= grant_valid[g] & ports_open & ~port_reset_north;
      grant_mask_reg[g*STREAM_DESTS +: STREAM_DESTS] <= grant_mask[g*STREAM_DESTS +: STREAM_DESTS] & {STREAM_DESTS{grant_valid[g] & ports_open & ~port_reset_north}};
    end
  end

  // pipeline the credit bitmaps
  for (genvar s = 0; s < SLICES; s++) begin : g_credit_pipe
    always_ff @(posedge core_clk) begin
      if (port_reset_slice[s]) begin
        request_reg[s*DESTS +: DESTS] <= '0;
        release_reg[s*DESTS +: DESTS] <= '0;
        award_reg[s*DESTS +: DESTS] <= '0;
      end else begin
        request_reg[s*DESTS +: DESTS] <= slice_request[s*DESTS +: DESTS];
        release_reg[s*DESTS +: DESTS] <= slice_release[s*DESTS +: DESTS];
        award_reg[s*DESTS +: DESTS] <= collector_award[s*DESTS +: DESTS];
      end
    end
  end

  // register credit returns at the north pins
  always_ff @(posedge core_clk) begin
    if (port_reset_north) begin
      return_valid_reg <= '0;
      return_data_reg <= '0;
    end else begin
      return_valid_reg <= collector_return_valid;
      return_data_reg <= collector_return_data;
    end
  end

  assign credit_return_valid = return_valid_reg;
  assign credit_return_data = return_data_reg;

  // pipeline the slice statistics
  for (genvar s = 0; s < SLICES; s++) begin : g_stat_pipe
    always_ff @(posedge core_clk) begin
      if (port_reset_slice[s]) begin
        stat_copy_reg[s] <= 1'b0;
        stat_partial_reg[s] <= 1'b0;
        stat_drop_reg[s*7 +: 7] <= '0;
      end else begin
        stat_copy_reg[s] <= slice_stat_copy[s];
        stat_partial_reg[s] <= slice_stat_partial[s];
        stat_drop_reg[s*7 +: 7] <= slice_stat_drop[s*7 +: 7];
      end
    end
  end

  // pipeline the settings
  always_ff @(posedge core_clk) begin
    cfg_age_limit_reg <= cfg_age_limit;
    cfg_drop_limit_reg <= cfg_drop_limit;
    cfg_return_timeout_reg <= cfg_return_timeout;
    cfg_high_water_reg <= cfg_high_water;
  end

  // place the partitions
  mcs_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]),
    .enq_valid(steer_valid[0]),
    .enq_dest(steer_dest[0*DESTS +: DESTS]),
    .enq_desc(steer_desc[0*DESC_BITS +: DESC_BITS]),
    .enq_queue(steer_queue[0*LOCAL_BITS +: LOCAL_BITS]),
    .enq_credit(slice_enq_credit[0]),
    .request(slice_request[0*DESTS +: DESTS]),
    .award(award_reg[0*DESTS +: DESTS]),
    .credit_release(slice_release[0*DESTS +: DESTS]),
    .copy_valid(slice_copy_valid[0]),
    .copy_dest(slice_copy_dest[0*DESTS +: DESTS]),
    .copy_desc(slice_copy_desc[0*DESC_BITS +: DESC_BITS]),
    .copy_queue(slice_copy_queue[0*LOCAL_BITS +: LOCAL_BITS]),
    .copy_credit(copy_credit[0]),
    .cfg_age_limit(cfg_age_limit_reg),
    .cfg_drop_limit(cfg_drop_limit_reg),
    .stat_copy(slice_stat_copy[0]),
    .stat_partial(slice_stat_partial[0]),
    .stat_drop(slice_stat_drop[0*7 +: 7])
  );

  mcs_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1]),
    .enq_valid(steer_valid[1]),
    .enq_dest(steer_dest[1*DESTS +: DESTS]),
    .enq_desc(steer_desc[1*DESC_BITS +: DESC_BITS]),
    .enq_queue(steer_queue[1*LOCAL_BITS +: LOCAL_BITS]),
    .enq_credit(slice_enq_credit[1]),
    .request(slice_request[1*DESTS +: DESTS]),
    .award(award_reg[1*DESTS +: DESTS]),
    .credit_release(slice_release[1*DESTS +: DESTS]),
    .copy_valid(slice_copy_valid[1]),
    .copy_dest(slice_copy_dest[1*DESTS +: DESTS]),
    .copy_desc(slice_copy_desc[1*DESC_BITS +: DESC_BITS]),
    .copy_queue(slice_copy_queue[1*LOCAL_BITS +: LOCAL_BITS]),
    .copy_credit(copy_credit[1]),
    .cfg_age_limit(cfg_age_limit_reg),
    .cfg_drop_limit(cfg_drop_limit_reg),
    .stat_copy(slice_stat_copy[1]),
    .stat_partial(slice_stat_partial[1]),
    .stat_drop(slice_stat_drop[1*7 +: 7])
  );

  mcs_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(scan_out[2]),
    .enq_valid(steer_valid[2]),
    .enq_dest(steer_dest[2*DESTS +: DESTS]),
    .enq_desc(steer_desc[2*DESC_BITS +: DESC_BITS]),
    .enq_queue(steer_queue[2*LOCAL_BITS +: LOCAL_BITS]),
    .enq_credit(slice_enq_credit[2]),
    .request(slice_request[2*DESTS +: DESTS]),
    .award(award_reg[2*DESTS +: DESTS]),
    .credit_release(slice_release[2*DESTS +: DESTS]),
    .copy_valid(slice_copy_valid[2]),
    .copy_dest(slice_copy_dest[2*DESTS +: DESTS]),
    .copy_desc(slice_copy_desc[2*DESC_BITS +: DESC_BITS]),
    .copy_queue(slice_copy_queue[2*LOCAL_BITS +: LOCAL_BITS]),
    .copy_credit(copy_credit[2]),
    .cfg_age_limit(cfg_age_limit_reg),
    .cfg_drop_limit(cfg_drop_limit_reg),
    .stat_copy(slice_stat_copy[2]),
    .stat_partial(slice_stat_partial[2]),
    .stat_drop(slice_stat_drop[2*7 +: 7])
  );

  mcs_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(scan_out[3]),
    .enq_valid(steer_valid[3]),
    .enq_dest(steer_dest[3*DESTS +: DESTS]),
    .enq_desc(steer_desc[3*DESC_BITS +: DESC_BITS]),
    .enq_queue(steer_queue[3*LOCAL_BITS +: LOCAL_BITS]),
    .enq_credit(slice_enq_credit[3]),
    .request(slice_request[3*DESTS +: DESTS]),
    .award(award_reg[3*DESTS +: DESTS]),
    .credit_release(slice_release[3*DESTS +: DESTS]),
    .copy_valid(slice_copy_valid[3]),
    .copy_dest(slice_copy_dest[3*DESTS +: DESTS]),
    .copy_desc(slice_copy_desc[3*DESC_BITS +: DESC_BITS]),
    .copy_queue(slice_copy_queue[3*LOCAL_BITS +: LOCAL_BITS]),
    .copy_credit(copy_credit[3]),
    .cfg_age_limit(cfg_age_limit_reg),
    .cfg_drop_limit(cfg_drop_limit_reg),
    .stat_copy(slice_stat_copy[3]),
    .stat_partial(slice_stat_partial[3]),
    .stat_drop(slice_stat_drop[3*7 +: 7])
  );

  mcs_collector u_collector (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n[SLICES]),
    .scan_en(scan_en),
    .scan_in(scan_in[4]),
    .scan_out(scan_out[4]),
    .grant_valid(grant_valid_reg),
    .grant_mask(grant_mask_reg),
    .request(request_reg),
    .credit_release(release_reg),
    .award(collector_award),
    .credit_return_valid(collector_return_valid),
    .credit_return_data(collector_return_data),
    .cfg_return_timeout(cfg_return_timeout_reg),
    .cfg_high_water(cfg_high_water_reg)
  );

  // leave the top chains to the flow
  assign scan_out[7:5] = 3'b000;

  // buffer each copy lane at the south pins
  for (genvar s = 0; s < SLICES; s++) begin : g_lane
    logic [RECORD_BITS-1:0] lane_record;

    mcs_copy_buffer #(
      .WIDTH(RECORD_BITS)
    ) u_buffer (
      .clk(core_clk),
      .reset(port_reset_slice[s]),
      .scan_en(scan_en),
      .write_valid(slice_copy_valid[s]),
      .write_data({slice_copy_dest[s*DESTS +: DESTS], slice_copy_desc[s*DESC_BITS +: DESC_BITS], slice_copy_queue[s*LOCAL_BITS +: USED_LOCAL_BITS]}),
      .out_valid(copy_valid[s]),
      .out_ready(copy_ready[s]),
      .out_data(lane_record),
      .credit(copy_credit[s])
    );

    assign copy_dest[s*DESTS +: DESTS] = lane_record[RECORD_BITS-1 -: DESTS];
    assign copy_desc[s*DESC_BITS +: DESC_BITS] = lane_record[USED_LOCAL_BITS +: DESC_BITS];
    assign copy_queue[s*QUEUE_ID_BITS +: QUEUE_ID_BITS] = {LOCAL_BITS'(lane_record[USED_LOCAL_BITS-1:0]), 2'(s)};
  end

  // serve the register ring
  mcs_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .request(ring_request),
    .request_write(ring_write),
    .request_address(ring_address),
    .request_data(ring_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_bad_address(response_bad_address),
    .core_ready(core_ready)
  );

  mcs_registers u_registers (
    .clk(core_clk),
    .reset(port_reset_registers),
    .ring_request(ring_request),
    .ring_write(ring_write),
    .ring_address(ring_address),
    .ring_data(ring_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_bad_address(response_bad_address),
    .core_ready(core_ready),
    .enq_accepted(enq_accepted),
    .enq_dropped(enq_dropped),
    .grant_bits(grant_mask_reg),
    .return_valid(return_valid_reg),
    .return_data(return_data_reg),
    .stat_copy(stat_copy_reg),
    .stat_partial(stat_partial_reg),
    .stat_drop(stat_drop_reg),
    .cfg_age_limit(cfg_age_limit),
    .cfg_drop_limit(cfg_drop_limit),
    .cfg_return_timeout(cfg_return_timeout),
    .cfg_high_water(cfg_high_water)
  );

endmodule
