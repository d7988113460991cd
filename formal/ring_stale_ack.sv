// ============================================================================
// ring_stale_ack.sv
// No stale acknowledge reaches the node's START state
// ============================================================================

module ring_stale_ack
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

  // ---------------------------------------------------------------- stale acknowledge
  // State code 1 is START in the node's state enumeration, which is not
  // visible from here.
  logic in_start;
  logic stale;

  assign in_start = u_harness.u_ring_node.state == 3'd1;
  assign stale    = in_start && u_harness.u_ring_node.core_ready_sync && u_harness.u_ring_node.ack_sync;

  always @* begin
    assert (!stale);
    cover (in_start && u_harness.u_ring_node.core_ready_sync);
  end

endmodule
