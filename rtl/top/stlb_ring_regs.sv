// ============================================================================
// stlb_ring_regs.sv
// Ring registers and handshake on clk
// ============================================================================

module stlb_ring_regs
  import stlb_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // ---------------------------------------------------------------- access from the ring node
  input  logic             access_req,
  input  logic             access_write,
  input  logic [7:0]       access_address,
  input  logic [7:0]       access_data,
  output logic             access_ack,
  output logic             core_ready,
  output logic             result_error,
  output logic [7:0]       result_data,

  // ---------------------------------------------------------------- core state
  input  logic             tlbi_open,
  input  logic [BANKS-1:0] large_held,
  input  logic [1:0]       lookup_errors,
  output logic             lookup_disable,
  output logic             fill_disable
);

  // ---------------------------------------------------------------- request synchronizer
  logic req_sync;

  stlb_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (access_req),
    .sync_out (req_sync)
  );

  // ---------------------------------------------------------------- handshake
  // After a reset the core takes no request until req has been low for
  // QUIET_CYCLES cycles. The node can still raise req up to two ring_clk
  // cycles after core_ready falls, on the high held in its synchronizer,
  // and that req reaches req_sync up to four cycles later, 11.2 cycles in
  // all. Such a req therefore arrives before the core is armed and keeps it
  // unarmed, and the node, which then sees core_ready low, ends the access
  // with the error. The core never serves an access that the node aborts.
  localparam int QUIET_CYCLES = 15;

  logic       armed;
  logic       access;
  logic [3:0] quiet;

  assign access = armed && req_sync && !access_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      quiet      <= '0;
      access_ack <= 1'b0;
    end else begin
      if (req_sync) begin
        quiet <= '0;
      end else if (!armed) begin
        quiet <= quiet + 4'd1;
      end
      if (!req_sync && (quiet == 4'(QUIET_CYCLES - 1))) begin
        armed <= 1'b1;
      end
      if (access) begin
        access_ack <= 1'b1;
      end else if (!req_sync) begin
        access_ack <= 1'b0;
      end
    end
  end

  assign core_ready = armed;

  // ---------------------------------------------------------------- register map
  localparam logic [7:0] CONFIG_VALUE = {4'(BANKS), 4'(WAYS)};

  logic [7:0] errors;
  logic       disable_q;
  logic       fill_disable_q;
  logic [7:0] scratch;
  logic [7:0] status;
  logic       read_only;
  logic       known;
  logic [7:0] read_value;
  logic [7:0] write_value;

  assign status = {3'd0, large_held, tlbi_open};

  always_comb begin
    known       = 1'b1;
    read_only   = 1'b0;
    read_value  = 8'd0;
    write_value = 8'd0;
    case (access_address)
      RING_REG_ID: begin
        read_only  = 1'b1;
        read_value = RING_ID_VALUE;
      end
      RING_REG_CONFIG: begin
        read_only  = 1'b1;
        read_value = CONFIG_VALUE;
      end
      RING_REG_STATUS: begin
        read_only  = 1'b1;
        read_value = status;
      end
      RING_REG_ERRORS: begin
        read_value = errors;
      end
      RING_REG_CONTROL: begin
        read_value  = {6'd0, fill_disable_q, disable_q};
        write_value = {6'd0, access_data[1:0]};
      end
      RING_REG_SCRATCH: begin
        read_value  = scratch;
        write_value = access_data;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // ---------------------------------------------------------------- result
  // Held without reset, so a reply whose handshake spans a core reset still
  // reads a stable value.
  logic access_error;

  assign access_error = !known || (access_write && read_only);

  always_ff @(posedge clk) begin
    if (access) begin
      result_error <= access_error;
      result_data  <= access_error ? 8'd0 : (access_write ? write_value : read_value);
    end
  end

  // ---------------------------------------------------------------- writable registers
  // A write to ERRORS clears it and wins over a count in the same cycle.
  logic       write_errors;
  logic       write_control;
  logic       write_scratch;
  logic [8:0] errors_sum;

  assign write_errors  = access && access_write && (access_address == RING_REG_ERRORS);
  assign write_control = access && access_write && (access_address == RING_REG_CONTROL);
  assign write_scratch = access && access_write && (access_address == RING_REG_SCRATCH);
  assign errors_sum    = {1'b0, errors} + 9'(lookup_errors[0]) + 9'(lookup_errors[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors         <= 8'd0;
      disable_q      <= 1'b0;
      fill_disable_q <= 1'b0;
      scratch        <= 8'd0;
    end else begin
      if (write_errors) begin
        errors <= 8'd0;
      end else if (errors_sum[8]) begin
        errors <= 8'hFF;
      end else begin
        errors <= errors_sum[7:0];
      end
      if (write_control) begin
        disable_q      <= access_data[0];
        fill_disable_q <= access_data[1];
      end
      if (write_scratch) begin
        scratch <= access_data;
      end
    end
  end

  assign lookup_disable = disable_q;
  assign fill_disable   = fill_disable_q;

endmodule
