// Register ring node
module mcs_ring_node
  import mcs_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     ring_reset,
  input  logic [7:0]               ring_in,
  output logic [7:0]               ring_out,
  output logic                     request,
  output logic                     request_write,
  output logic [7:0]               request_address,
  output logic [REGISTER_BITS-1:0] request_data,
  input  logic                     acknowledge,
  input  logic [REGISTER_BITS-1:0] response_data,
  input  logic                     response_bad_address,
  input  logic                     core_ready
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK_LOW,
    HANDSHAKE,
    RESPOND,
    SEND
  } node_state_t;

  typedef enum logic [1:0] {
    PASS,
    ABSORB,
    DISCARD
  } frame_action_t;

  logic [7:0]               byte_in;
  logic [7:0]               byte_out;
  logic [5:0]               frame_tail;
  logic [5:0]               reset_history;
  logic                     quiet;
  logic                     settle_reset;
  frame_action_t            frame_action;
  node_state_t              state;
  logic [2:0]               send_byte;
  logic                     write_reg;
  logic [7:0]               address_reg;
  logic [REGISTER_BITS-1:0] data_reg;
  logic [1:0]               status_reg;
  logic                     request_reg;
  logic                     acknowledge_sync;
  logic                     core_ready_sync;

  logic                     is_header;
  logic                     in_tail;
  logic                     header_for_node;
  logic                     start_send;
  logic                     sending;
  frame_action_t            header_action;
  frame_action_t            current_action;
  logic                     in_frame;
  logic                     request_done;
  logic                     core_answer;
  logic                     busy_answer;
  logic [2:0]               response_byte;
  logic [7:0]               response;

  // synchronize the core side
  mcs_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  mcs_sync u_core_ready_sync (
    .clk(ring_clk),
    .d(core_ready),
    .q(core_ready_sync)
  );

  // capture the ring byte
  always_ff @(posedge ring_clk) begin
    byte_in <= ring_in;
  end

  // stretch the ring reset
  // A reset first only quietens the node: it takes no new frame, starts no response and
  // drops its request, while a frame already leaving goes out whole. The node's state is
  // cleared 6 cycles later, once the longest such frame has left.
  always_ff @(posedge ring_clk) begin
    reset_history <= {reset_history[4:0], ring_reset};
  end

  assign quiet = ring_reset || reset_history != '0;
  assign settle_reset = reset_history[5];

  // classify the byte
  assign in_tail = frame_tail != '0;
  assign is_header = !in_tail && byte_in[7];
  assign header_for_node = ~byte_in[5] && byte_in[4:0] == RING_NODE;
  assign start_send = state == RESPOND && !in_tail && !quiet;
  assign sending = start_send || state == SEND;
  assign in_frame = is_header || in_tail;
  assign request_done = frame_action == ABSORB && frame_tail[5];

  // decide how the access ends
  assign core_answer = state == HANDSHAKE && acknowledge_sync && !quiet;
  assign busy_answer = (state == WAIT_ACK_LOW || state == HANDSHAKE) && !core_ready_sync && !core_answer && !quiet;

  always_comb begin
    if (sending || quiet) begin
      header_action = DISCARD;
    end else if (header_for_node) begin
      header_action = state == IDLE ? ABSORB : DISCARD;
    end else begin
      header_action = PASS;
    end
  end

  assign current_action = is_header ? header_action : frame_action;

  // track frame positions
  // Frames are followed through a reset too, so that the tail of one that arrives
  // meanwhile is never taken for a header. Idle bytes flush the tracker after power-up.
  always_ff @(posedge ring_clk) begin
    frame_tail <= {frame_tail[4:0], is_header};
    if (is_header) begin
      frame_action <= header_action;
    end
  end

  // take the request off the ring
  always_ff @(posedge ring_clk) begin
    if (is_header && header_action == ABSORB) begin
      write_reg <= byte_in[6];
    end
    if (frame_action == ABSORB && frame_tail[0]) begin
      address_reg <= byte_in;
    end
    for (int k = 0; k < 4; k++) begin
      if (frame_action == ABSORB && frame_tail[k+1]) begin
        data_reg[REGISTER_BITS-1-8*k -: 8] <= byte_in;
      end
    end
    if (core_answer) begin
      data_reg <= response_data;
    end
    if (busy_answer) begin
      data_reg <= '0;
    end
  end

  // run the handshake
  always_ff @(posedge ring_clk) begin
    if (settle_reset) begin
      state <= IDLE;
      request_reg <= 1'b0;
      send_byte <= 3'd0;
    end else if (quiet) begin
      request_reg <= 1'b0;
      if (state == SEND) begin
        send_byte <= send_byte + 3'd1;
        if (send_byte == 3'd6) begin
          state <= IDLE;
        end
      end
    end else begin
      case (state)
        IDLE: begin
          if (request_done) begin
            state <= WAIT_ACK_LOW;
          end
        end
        WAIT_ACK_LOW: begin
          if (busy_answer) begin
            state <= RESPOND;
          end else if (!acknowledge_sync) begin
            state <= HANDSHAKE;
            request_reg <= 1'b1;
          end
        end
        HANDSHAKE: begin
          if (core_answer || busy_answer) begin
            state <= RESPOND;
            request_reg <= 1'b0;
          end
        end
        RESPOND: begin
          if (start_send) begin
            state <= SEND;
            send_byte <= 3'd1;
          end
        end
        SEND: begin
          send_byte <= send_byte + 3'd1;
          if (send_byte == 3'd6) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // set the response status
  always_ff @(posedge ring_clk) begin
    if (core_answer) begin
      status_reg <= response_bad_address ? STATUS_NO_REGISTER : STATUS_OK;
    end else if (busy_answer) begin
      status_reg <= STATUS_BUSY;
    end
  end

  // build the response frame
  assign response_byte = start_send ? 3'd0 : send_byte;

  always_comb begin
    case (response_byte)
      3'd0: response = {1'b1, write_reg, 1'b1, RING_NODE};
      3'd1: response = address_reg;
      3'd2: response = data_reg[31:24];
      3'd3: response = data_reg[23:16];
      3'd4: response = data_reg[15:8];
      3'd5: response = data_reg[7:0];
      default: response = {6'd0, status_reg};
    endcase
  end

  // drive the ring
  always_ff @(posedge ring_clk) begin
    if (settle_reset) begin
      byte_out <= 8'h00;
    end else if (sending) begin
      byte_out <= response;
    end else if (in_frame && current_action == PASS) begin
      byte_out <= byte_in;
    end else begin
      byte_out <= 8'h00;
    end
  end

  assign ring_out = byte_out;
  assign request = request_reg;
  assign request_write = write_reg;
  assign request_address = address_reg;
  assign request_data = data_reg;

endmodule
