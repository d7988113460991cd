// ============================================================================
// ring_result_error.sv
// result_error loaded outside an access reads the same
// ============================================================================

module ring_result_error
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

  // ---------------------------------------------------------------- inverted load
  // The shadow register is result_error with its load enable inverted, so
  // it loads access_error in every clk cycle without an access.
  logic shadow_error;

  always_ff @(posedge u_harness.clk) begin
    if (!u_harness.u_ring_regs.access) begin
      shadow_error <= u_harness.u_ring_regs.access_error;
    end
  end

  // ---------------------------------------------------------------- header read
  // The node reads result_error only into the header of a response that was
  // not aborted. State code 4 is SEND_HEADER in the node's enumeration.
  logic header_read;

  assign header_read = (u_harness.u_ring_node.state == 3'd4) && !u_harness.u_ring_node.abort;

  always @* begin
    assert (!header_read || (u_harness.result_error == shadow_error));
    cover (header_read && u_harness.result_error);
  end

endmodule
