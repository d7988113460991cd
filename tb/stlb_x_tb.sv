// ============================================================================
// stlb_x_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module stlb_x_tb;

  import stlb_pkg::*;

  // ---------------------------------------------------------------- settings
  localparam real CLK_HALF      = 0.5555;
  localparam real RING_HALF     = 2.0;
  localparam int  IDLE_CYCLES   = 20;
  localparam int  TLBI_LIMIT    = 400;
  localparam int  RING_LIMIT    = 64;

  int reset_cycles = 24;
  int unknowns     = 0;
  int checks       = 0;
  bit checking     = 1'b0;

  // ---------------------------------------------------------------- clocks and resets
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b1;

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // ---------------------------------------------------------------- ports
  logic                       scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  logic                   itlb_req_valid  = 1'b0;
  logic                   itlb_req_ready;
  logic [VPN_BITS-1:0]    itlb_req_vpn    = '0;
  logic [ASID_BITS-1:0]   itlb_req_asid   = '0;
  logic [VMID_BITS-1:0]   itlb_req_vmid   = '0;
  logic [REGIME_BITS-1:0] itlb_req_regime = '0;
  logic [ID_BITS-1:0]     itlb_req_id     = '0;
  logic                   itlb_rsp_valid;
  logic [ID_BITS-1:0]     itlb_rsp_id;
  logic                   itlb_rsp_hit;
  logic                   itlb_rsp_error;
  logic [PPN_BITS-1:0]    itlb_rsp_ppn;
  logic [ATTR_BITS-1:0]   itlb_rsp_attr;
  logic [SIZE_BITS-1:0]   itlb_rsp_size;
  logic                   itlb_rsp_global;

  logic                   dtlb_req_valid  = 1'b0;
  logic                   dtlb_req_ready;
  logic [VPN_BITS-1:0]    dtlb_req_vpn    = '0;
  logic [ASID_BITS-1:0]   dtlb_req_asid   = '0;
  logic [VMID_BITS-1:0]   dtlb_req_vmid   = '0;
  logic [REGIME_BITS-1:0] dtlb_req_regime = '0;
  logic [ID_BITS-1:0]     dtlb_req_id     = '0;
  logic                   dtlb_rsp_valid;
  logic [ID_BITS-1:0]     dtlb_rsp_id;
  logic                   dtlb_rsp_hit;
  logic                   dtlb_rsp_error;
  logic [PPN_BITS-1:0]    dtlb_rsp_ppn;
  logic [ATTR_BITS-1:0]   dtlb_rsp_attr;
  logic [SIZE_BITS-1:0]   dtlb_rsp_size;
  logic                   dtlb_rsp_global;

  logic                   walk_fill_valid  = 1'b0;
  logic                   walk_fill_ready;
  logic [VPN_BITS-1:0]    walk_fill_vpn    = '0;
  logic [ASID_BITS-1:0]   walk_fill_asid   = '0;
  logic [VMID_BITS-1:0]   walk_fill_vmid   = '0;
  logic [REGIME_BITS-1:0] walk_fill_regime = '0;
  logic                   walk_fill_global = 1'b0;
  logic [PPN_BITS-1:0]    walk_fill_ppn    = '0;
  logic [ATTR_BITS-1:0]   walk_fill_attr   = '0;
  logic [SIZE_BITS-1:0]   walk_fill_size   = '0;

  logic                   tlbi_req_valid    = 1'b0;
  logic                   tlbi_req_ready;
  logic [2:0]             tlbi_req_kind     = '0;
  logic [VPN_BITS-1:0]    tlbi_req_vpn      = '0;
  logic [VPN_BITS-1:0]    tlbi_req_last_vpn = '0;
  logic [ASID_BITS-1:0]   tlbi_req_asid     = '0;
  logic [VMID_BITS-1:0]   tlbi_req_vmid     = '0;
  logic [REGIME_BITS-1:0] tlbi_req_regime   = '0;
  logic                   tlbi_done;

  logic                    l2_fill_in_valid = 1'b0;
  logic [L2_FILL_BITS-1:0] l2_fill_in_data  = '0;
  logic                    l2_fill_out_valid;
  logic [L2_FILL_BITS-1:0] l2_fill_out_data;

  logic                 ring_in_valid = 1'b0;
  logic [RING_BITS-1:0] ring_in_data  = '0;
  logic                 ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;

  stlb u_stlb (.*);

  // ---------------------------------------------------------------- unknown outputs
  // Sampled on the falling edges, half a cycle away from every launch.
  task automatic expect_known(input string name, input logic [15:0] value, input int width);
    logic [15:0] mask;
    mask = (16'd1 << width) - 16'd1;
    checks++;
    if ((^(value & mask)) === 1'bx) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("x-check: %s is %b at %0.3f ns", name, value[9:0], $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("itlb_req_ready",    {15'd0, itlb_req_ready},    1);
      expect_known("dtlb_req_ready",    {15'd0, dtlb_req_ready},    1);
      expect_known("walk_fill_ready",   {15'd0, walk_fill_ready},   1);
      expect_known("tlbi_req_ready",    {15'd0, tlbi_req_ready},    1);
      expect_known("itlb_rsp_valid",    {15'd0, itlb_rsp_valid},    1);
      expect_known("dtlb_rsp_valid",    {15'd0, dtlb_rsp_valid},    1);
      expect_known("itlb_rsp_hit",      {15'd0, itlb_rsp_hit},      1);
      expect_known("dtlb_rsp_hit",      {15'd0, dtlb_rsp_hit},      1);
      expect_known("itlb_rsp_error",    {15'd0, itlb_rsp_error},    1);
      expect_known("dtlb_rsp_error",    {15'd0, dtlb_rsp_error},    1);
      expect_known("tlbi_done",         {15'd0, tlbi_done},         1);
      expect_known("l2_fill_out_valid", {15'd0, l2_fill_out_valid}, 1);
      expect_known("scan_out",          {6'd0, scan_out},           TOP_SCAN_CHAINS);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      expect_known("ring_out_valid", {15'd0, ring_out_valid}, 1);
    end
  end

  // ---------------------------------------------------------------- activity
  // A run in which the stimulus never got through proves little, so the
  // responses are counted and required.
  int responses  = 0;
  int hits       = 0;
  int completions = 0;
  int ring_bytes = 0;

  always @(posedge clk) begin
    if (checking) begin
      responses   += (itlb_rsp_valid === 1'b1) + (dtlb_rsp_valid === 1'b1);
      hits        += (itlb_rsp_valid === 1'b1 && itlb_rsp_hit === 1'b1) + (dtlb_rsp_valid === 1'b1 && dtlb_rsp_hit === 1'b1);
      completions += (tlbi_done === 1'b1);
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      ring_bytes += (ring_out_valid === 1'b1);
    end
  end

  // ---------------------------------------------------------------- transfers
  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic lookup_both(input logic [VPN_BITS-1:0] vpn, input logic [ASID_BITS-1:0] asid);
    bit itlb_pending;
    bit dtlb_pending;
    int waited;
    @(negedge clk);
    itlb_req_valid = 1'b1;
    itlb_req_vpn   = vpn;
    itlb_req_asid  = asid;
    itlb_req_id    = 6'd1;
    dtlb_req_valid = 1'b1;
    dtlb_req_vpn   = vpn + 36'd1;
    dtlb_req_asid  = asid;
    dtlb_req_id    = 6'd2;
    itlb_pending   = 1'b1;
    dtlb_pending   = 1'b1;
    waited = 0;
    while ((itlb_pending || dtlb_pending) && waited < 100) begin
      @(posedge clk);
      if (itlb_req_ready === 1'b1) itlb_pending = 1'b0;
      if (dtlb_req_ready === 1'b1) dtlb_pending = 1'b0;
      @(negedge clk);
      itlb_req_valid = itlb_pending;
      dtlb_req_valid = dtlb_pending;
      waited++;
    end
    itlb_req_valid = 1'b0;
    dtlb_req_valid = 1'b0;
  endtask

  task automatic fill(input logic [VPN_BITS-1:0] vpn, input logic [ASID_BITS-1:0] asid);
    int waited;
    @(negedge clk);
    walk_fill_valid <= 1'b1;
    walk_fill_vpn   <= vpn;
    walk_fill_asid  <= asid;
    walk_fill_ppn   <= 32'h0012_3456;
    walk_fill_attr  <= 6'h15;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (walk_fill_ready !== 1'b1 && waited < 100);
    walk_fill_valid <= 1'b0;
  endtask

  task automatic invalidate_asid(input logic [ASID_BITS-1:0] asid);
    int waited;
    @(negedge clk);
    tlbi_req_valid <= 1'b1;
    tlbi_req_kind  <= TLBI_ASID;
    tlbi_req_asid  <= asid;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (tlbi_req_ready !== 1'b1 && waited < 100);
    tlbi_req_valid <= 1'b0;
    waited = 0;
    while (tlbi_done !== 1'b1 && waited < TLBI_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (tlbi_done !== 1'b1) begin
      $display("x-check: tlbi_done did not come within %0d cycles", TLBI_LIMIT);
    end
  endtask

  task automatic ring_read(input logic [7:0] address);
    logic [7:0] bytes [3];
    int waited;
    bytes[0] = 8'h00;
    bytes[1] = address;
    bytes[2] = 8'h00;
    foreach (bytes[index]) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data  <= bytes[index];
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 8'h00;
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < RING_LIMIT) begin
      @(negedge ring_clk);
      waited++;
    end
    repeat (4) @(negedge ring_clk);
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // both resets together, long enough for the ring clock's stages too
    if (reset_cycles > 0) begin
      rst_n      = 1'b0;
      ring_rst_n = 1'b0;
      clk_cycles(reset_cycles);
    end else begin
      clk_cycles(24);
    end
    #0.2;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    checking   = 1'b1;
    clk_cycles(IDLE_CYCLES);

    // light traffic on every interface
    lookup_both(36'h0_0001_2340, 16'h0005);
    clk_cycles(10);
    fill(36'h0_0001_2340, 16'h0005);
    clk_cycles(10);
    lookup_both(36'h0_0001_2340, 16'h0005);
    clk_cycles(10);
    @(negedge clk);
    l2_fill_in_valid <= 1'b1;
    l2_fill_in_data  <= {9{32'hA5A5_0F0F}};
    @(negedge clk);
    l2_fill_in_valid <= 1'b0;
    invalidate_asid(16'h0005);
    lookup_both(36'h0_0001_2340, 16'h0005);
    ring_read(RING_REG_ID);
    clk_cycles(20);

    $display("x-check: %0d responses, %0d hits, %0d completions, %0d ring bytes",
             responses, hits, completions, ring_bytes);
    if (checks == 0) begin
      $display("X-CHECK FAIL: no output was sampled");
    end else if (unknowns != 0) begin
      $display("X-CHECK FAIL: %0d unknown samples in %0d", unknowns, checks);
    end else if (responses < 6 || hits < 1 || completions != 1 || ring_bytes != 3) begin
      $display("X-CHECK FAIL: the stimulus did not get through");
    end else begin
      $display("X-CHECK PASS: %0d samples of the control outputs, none unknown", checks);
    end
    $finish;
  end

endmodule
