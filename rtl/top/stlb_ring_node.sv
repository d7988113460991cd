// ============================================================================
// stlb_ring_node.sv
// Register ring packet node on ring_clk
// ============================================================================

module stlb_ring_node
  import stlb_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 rst_n,

  // ---------------------------------------------------------------- ring bytes
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  // ---------------------------------------------------------------- access to the clk domain
  output logic                 access_req,
  output logic                 access_write,
  output logic [7:0]           access_address,
  output logic [7:0]           access_data,
  input  logic                 access_ack,
  input  logic                 core_ready,
  input  logic                 result_error,
  input  logic [7:0]           result_data
);

  // ---------------------------------------------------------------- synchronizers
  logic ack_sync;
  logic core_ready_sync;

  stlb_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (ring_clk),
    .async_in ({access_ack, core_ready}),
    .sync_out ({ack_sync, core_ready_sync})
  );

  // ---------------------------------------------------------------- node state
  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT_ACK,
    RELEASE,
    SEND_HEADER,
    SEND_ADDRESS,
    SEND_DATA
  } state_t;

  typedef enum logic [1:0] {
    FORWARD,
    CONSUME,
    DISCARD
  } route_t;

  state_t     state;
  route_t     route;
  logic [1:0] position;
  logic       abort;

  // ---------------------------------------------------------------- byte decode
  logic       header;
  logic       response_packet;
  logic [5:0] hop;
  route_t     header_route;
  logic       consumed;

  assign header          = ring_in_valid && (position == 2'd0);
  assign response_packet = ring_in_data[7];
  assign hop             = ring_in_data[5:0];
  assign consumed        = ring_in_valid && (position == 2'd2) && (route == CONSUME);

  always_comb begin
    if (state != IDLE) begin
      header_route = DISCARD;
    end else if (response_packet || (hop != 6'd0)) begin
      header_route = FORWARD;
    end else begin
      header_route = CONSUME;
    end
  end

  // ---------------------------------------------------------------- packet position and route
  // The position runs on every valid byte, discarded packets included, so
  // the node stays aligned to packet boundaries. A gap ends the packet.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      position <= 2'd0;
      route    <= DISCARD;
    end else if (!ring_in_valid) begin
      position <= 2'd0;
    end else begin
      position <= (position == 2'd2) ? 2'd0 : position + 2'd1;
      if (header) begin
        route <= header_route;
      end
    end
  end

  // ---------------------------------------------------------------- consumed request
  always_ff @(posedge ring_clk) begin
    if (header && (header_route == CONSUME)) begin
      access_write <= ring_in_data[6];
    end
    if (ring_in_valid && (position == 2'd1) && (route == CONSUME)) begin
      access_address <= ring_in_data;
    end
    if (consumed) begin
      access_data <= ring_in_data;
    end
  end

  // ---------------------------------------------------------------- handshake
  // Four-phase: req rises, ack rises, req falls, ack falls, then the reply is
  // sent. A core that is not ready (in reset, or not yet seen req low since
  // its reset) ends the access with an error instead.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      access_req <= 1'b0;
      abort      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (consumed) begin
            state <= START;
            abort <= 1'b0;
          end
        end
        START: begin
          if (!core_ready_sync) begin
            state <= SEND_HEADER;
            abort <= 1'b1;
          end else if (!ack_sync) begin
            state      <= WAIT_ACK;
            access_req <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            state      <= RELEASE;
            access_req <= 1'b0;
          end else if (!core_ready_sync) begin
            state      <= RELEASE;
            access_req <= 1'b0;
            abort      <= 1'b1;
          end
        end
        RELEASE: begin
          if (!ack_sync) begin
            state <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          state <= SEND_ADDRESS;
        end
        SEND_ADDRESS: begin
          state <= SEND_DATA;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- ring output
  logic                 send;
  logic [RING_BITS-1:0] send_byte;
  logic                 pass;
  logic [RING_BITS-1:0] pass_byte;

  always_comb begin
    case (state)
      SEND_HEADER:  send_byte = {1'b1, abort || result_error, 6'd0};
      SEND_ADDRESS: send_byte = access_address;
      default:      send_byte = abort ? 8'd0 : result_data;
    endcase
  end

  assign send      = (state == SEND_HEADER) || (state == SEND_ADDRESS) || (state == SEND_DATA);
  assign pass      = ring_in_valid && (header ? (header_route == FORWARD) : (route == FORWARD));
  assign pass_byte = (header && !response_packet) ? {ring_in_data[7:6], hop - 6'd1} : ring_in_data;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= send || pass;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= send ? send_byte : pass_byte;
  end

endmodule
