// ============================================================================
// ring_harness.sv
// Ring node and ring registers wired as in stlb
// ============================================================================

// Both reset inputs and the ring bytes are free in every step. The core
// state inputs of the registers are free as well.
module ring_harness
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

  // ---------------------------------------------------------------- clocks
  logic clk;
  logic ring_clk;

  ring_clocks u_clocks (
    .start    (start),
    .stretch  (stretch),
    .clk      (clk),
    .ring_clk (ring_clk)
  );

  // ---------------------------------------------------------------- resets
  logic [2:0] core_rst_n;
  logic       ring_node_rst_n;

  stlb_reset_sync #(
    .STAGES (3)
  ) u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  stlb_reset_sync #(
    .STAGES (1)
  ) u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_node_rst_n)
  );

  // ---------------------------------------------------------------- register ring
  logic                 ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic                 access_req;
  logic                 access_write;
  logic [7:0]           access_address;
  logic [7:0]           access_data;
  logic                 access_ack;
  logic                 core_ready;
  logic                 result_error;
  logic [7:0]           result_data;
  logic                 lookup_disable;

  stlb_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_node_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_ack     (access_ack),
    .core_ready     (core_ready),
    .result_error   (result_error),
    .result_data    (result_data)
  );

  // fill_disable is left open, so that the harness also takes the ring
  // registers from before that port was added.
  stlb_ring_regs u_ring_regs (
    .clk            (clk),
    .rst_n          (core_rst_n[1]),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_ack     (access_ack),
    .core_ready     (core_ready),
    .result_error   (result_error),
    .result_data    (result_data),
    .tlbi_open      (tlbi_open),
    .large_held     (large_held),
    .lookup_errors  (lookup_errors),
    .lookup_disable (lookup_disable)
  );

endmodule
