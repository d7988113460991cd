// ============================================================================
// ring_abort_agrees.sv
// Node abort and core service agree across a core reset
// ============================================================================

module ring_abort_agrees
  import stlb_pkg::*;
(
  input  logic                 start,
  input  logic                 stretch,
  input  logic                 rst_n,
  input  logic                 ring_rst_n,
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  input  logic                 tlbi_open,
  input  logic [BANKS-1:0]     large_held,
  input  logic [1:0]           lookup_errors
);

  ring_harness u_harness (.*);

  // ---------------------------------------------------------------- node state
  // State codes of the node's enumeration, which is not visible from here:
  // IDLE 0, WAIT_ACK 2, SEND_HEADER 4.
  logic node_idle;
  logic node_wait_ack;
  logic node_header;
  logic node_abort;

  assign node_idle     = u_harness.u_ring_node.state == 3'd0;
  assign node_wait_ack = u_harness.u_ring_node.state == 3'd2;
  assign node_header   = u_harness.u_ring_node.state == 3'd4;
  assign node_abort    = u_harness.u_ring_node.abort;

  // ---------------------------------------------------------------- access number
  // Every access that the node takes into START gets the next number. The
  // node clears abort on the same edge, so abort always belongs to the
  // access that carries the current number. abort_sent marks that the
  // header of that access has left with the abort set.
  logic       node_start;
  logic [1:0] access_number;
  logic       abort_sent;

  assign node_start = u_harness.ring_node_rst_n && node_idle && u_harness.u_ring_node.consumed;

  always_ff @(posedge u_harness.ring_clk) begin
    if (node_start) begin
      access_number <= access_number + 2'd1;
      abort_sent    <= 1'b0;
    end else if (u_harness.ring_node_rst_n && node_header && node_abort) begin
      abort_sent <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- number of the request seen by the core
  // The number is staged beside the request synchronizer. The node holds
  // access_req high only in WAIT_ACK, which is asserted here, so whenever
  // req_sync is high the last stage holds the number of the access that
  // raised it.
  logic [1:0] number_stage1;
  logic [1:0] number_stage2;

  always_ff @(posedge u_harness.clk) begin
    number_stage1 <= access_number;
    number_stage2 <= number_stage1;
  end

  always @* begin
    assert (!u_harness.access_req || node_wait_ack);
  end

  // ---------------------------------------------------------------- service since the last core reset
  // An access strobe at a clk edge with the registers out of reset is a
  // service, and a write takes effect only then. A core reset clears the
  // record, because it also clears whatever the access changed.
  logic       regs_rst_n;
  logic       served;
  logic [1:0] served_number;

  assign regs_rst_n = u_harness.core_rst_n[1];

  always_ff @(posedge u_harness.clk) begin
    if (!regs_rst_n) begin
      served <= 1'b0;
    end else if (u_harness.u_ring_regs.access) begin
      served        <= 1'b1;
      served_number <= number_stage2;
    end
  end

  logic served_current;

  assign served_current = served && (served_number == access_number);

  // ---------------------------------------------------------------- abort against service
  // The header check allows a service that a later core reset has cleared
  // before the node sends the header, because such an access overlaps the
  // start of that reset. The second check rules out a service after the
  // header.
  always @* begin
    assert (!(node_header && node_abort && served_current));
    assert (!(abort_sent && served_current));
  end

  // ---------------------------------------------------------------- reach
  // handshake_open marks an access of the current number that raised its
  // request. served_sent marks a normal header of a served access since the
  // start of the trace.
  logic handshake_open;
  logic served_sent;

  always_ff @(posedge u_harness.ring_clk) begin
    if (node_start) begin
      handshake_open <= 1'b0;
    end else if (node_wait_ack) begin
      handshake_open <= 1'b1;
    end
    if (node_header && !node_abort && served_current) begin
      served_sent <= 1'b1;
    end
  end

  always @* begin
    cover (node_header && !node_abort && served_current);
    cover (node_header && node_abort && handshake_open && served_sent);
  end

endmodule
