// ============================================================================
// stlb_tb.sv
// Self-checking top-level testbench of the shared TLB
// ============================================================================

`timescale 1ns/1ps

module stlb_tb #(
  parameter int WAYS = 8
);

  import stlb_pkg::*;
  import stlb_model::*;

  // ---------------------------------------------------------------- limits of the specification
  localparam int PLRU_SETS [6]     = '{0, 37, 64, 95, 102, 127};
  localparam int LATENCY           = 6;
  localparam int SWEEP_LIMIT       = 256;
  localparam int SWEEP_READS       = 128;
  localparam int SHORT_LIMIT       = 24;
  localparam int DONE_ALL          = 7;
  localparam int DONE_ONE_SET      = 9;
  localparam int SWEEP_SHORTEST    = DONE_ONE_SET + SWEEP_READS - 1;
  localparam int RING_REPLY        = 16;
  localparam int READY_FALL        = 4;
  localparam int READY_HOLD        = 3;
  localparam int READY_RISE        = 10;
  localparam int RING_QUIET        = 4;
  localparam int RING_RESTART      = 6;
  localparam int RING_CORE_WAIT    = 8;
  localparam int RING_CORE_RESTART = 6;
  localparam int L2_LOSS_FROM      = 2;
  localparam int L2_LOSS_TO        = 10;
  localparam int WORKLOAD_RATE     = 1500;

  // ---------------------------------------------------------------- bench settings
  localparam int STALL_LIMIT    = 400;
  localparam int HISTORY        = 128;
  localparam int PAGES          = 768;
  localparam int PREFILLED      = 640;
  localparam int WINDOW         = 10000;
  localparam int WALK_CYCLES    = 20;
  localparam int MISS_PERCENT_X10 = 40;
  localparam int FILTER_WINDOW  = 100;

  localparam int EXPECT_MODEL   = 0;
  localparam int EXPECT_HIT     = 1;
  localparam int EXPECT_MISS    = 2;
  localparam int EXPECT_ERROR   = 3;

  localparam int STREAM_OFF     = 0;
  localparam int STREAM_KEYS    = 1;
  localparam int STREAM_PAGES   = 2;

  localparam int PAGE_ABSENT    = 0;
  localparam int PAGE_WALKING   = 1;
  localparam int PAGE_PRESENT   = 2;

  // ---------------------------------------------------------------- clocks
  real  clk_period = 1.111;
  real  clk_high   = 0.556;
  real  clk_low    = 0.555;
  real  ring_half  = 2.0;
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = real'(int'(clk_period * 500.0)) / 1000.0;
    clk_low  = clk_period - clk_high;
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  initial begin
    #(1.7);
    forever begin
      #(ring_half);
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------- design ports
  logic                       scan_en    = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in    = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  logic                       request_valid   [2];
  logic                       request_ready   [2];
  logic [VPN_BITS-1:0]        request_vpn     [2];
  logic [ASID_BITS-1:0]       request_asid    [2];
  logic [VMID_BITS-1:0]       request_vmid    [2];
  logic [REGIME_BITS-1:0]     request_regime  [2];
  logic [ID_BITS-1:0]         request_id      [2];
  logic                       response_valid  [2];
  logic [ID_BITS-1:0]         response_id     [2];
  logic                       response_hit    [2];
  logic                       response_error  [2];
  logic [PPN_BITS-1:0]        response_ppn    [2];
  logic [ATTR_BITS-1:0]       response_attr   [2];
  logic [SIZE_BITS-1:0]       response_size   [2];
  logic                       response_global [2];

  logic                       fill_valid  = 1'b0;
  logic                       fill_ready;
  logic [VPN_BITS-1:0]        fill_vpn    = '0;
  logic [ASID_BITS-1:0]       fill_asid   = '0;
  logic [VMID_BITS-1:0]       fill_vmid   = '0;
  logic [REGIME_BITS-1:0]     fill_regime = '0;
  logic                       fill_global = 1'b0;
  logic [PPN_BITS-1:0]        fill_ppn    = '0;
  logic [ATTR_BITS-1:0]       fill_attr   = '0;
  logic [SIZE_BITS-1:0]       fill_size   = '0;

  logic                       tlbi_valid    = 1'b0;
  logic                       tlbi_ready;
  logic [2:0]                 tlbi_kind     = '0;
  logic [VPN_BITS-1:0]        tlbi_vpn      = '0;
  logic [VPN_BITS-1:0]        tlbi_last_vpn = '0;
  logic [ASID_BITS-1:0]       tlbi_asid     = '0;
  logic [VMID_BITS-1:0]       tlbi_vmid     = '0;
  logic [REGIME_BITS-1:0]     tlbi_regime   = '0;
  logic                       tlbi_done;

  logic                       l2_in_valid  = 1'b0;
  logic [L2_FILL_BITS-1:0]    l2_in_data   = '0;
  logic                       l2_out_valid;
  logic [L2_FILL_BITS-1:0]    l2_out_data;

  logic                       ring_in_valid = 1'b0;
  logic [RING_BITS-1:0]       ring_in_data  = '0;
  logic                       ring_out_valid;
  logic [RING_BITS-1:0]       ring_out_data;

  initial begin
    for (int port = 0; port < 2; port++) begin
      request_valid[port]  = 1'b0;
      request_vpn[port]    = '0;
      request_asid[port]   = '0;
      request_vmid[port]   = '0;
      request_regime[port] = '0;
      request_id[port]     = '0;
    end
  end

  // The design keeps its default WAYS in the sign-off bench. The builds of
  // scripts/bench_ways.sh define STLB_BENCH_WAYS and set both values.
`ifdef STLB_BENCH_WAYS
  stlb #(
    .WAYS (WAYS)
  ) dut (
`else
  stlb dut (
`endif
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .itlb_req_valid    (request_valid[0]),
    .itlb_req_ready    (request_ready[0]),
    .itlb_req_vpn      (request_vpn[0]),
    .itlb_req_asid     (request_asid[0]),
    .itlb_req_vmid     (request_vmid[0]),
    .itlb_req_regime   (request_regime[0]),
    .itlb_req_id       (request_id[0]),
    .itlb_rsp_valid    (response_valid[0]),
    .itlb_rsp_id       (response_id[0]),
    .itlb_rsp_hit      (response_hit[0]),
    .itlb_rsp_error    (response_error[0]),
    .itlb_rsp_ppn      (response_ppn[0]),
    .itlb_rsp_attr     (response_attr[0]),
    .itlb_rsp_size     (response_size[0]),
    .itlb_rsp_global   (response_global[0]),
    .dtlb_req_valid    (request_valid[1]),
    .dtlb_req_ready    (request_ready[1]),
    .dtlb_req_vpn      (request_vpn[1]),
    .dtlb_req_asid     (request_asid[1]),
    .dtlb_req_vmid     (request_vmid[1]),
    .dtlb_req_regime   (request_regime[1]),
    .dtlb_req_id       (request_id[1]),
    .dtlb_rsp_valid    (response_valid[1]),
    .dtlb_rsp_id       (response_id[1]),
    .dtlb_rsp_hit      (response_hit[1]),
    .dtlb_rsp_error    (response_error[1]),
    .dtlb_rsp_ppn      (response_ppn[1]),
    .dtlb_rsp_attr     (response_attr[1]),
    .dtlb_rsp_size     (response_size[1]),
    .dtlb_rsp_global   (response_global[1]),
    .walk_fill_valid   (fill_valid),
    .walk_fill_ready   (fill_ready),
    .walk_fill_vpn     (fill_vpn),
    .walk_fill_asid    (fill_asid),
    .walk_fill_vmid    (fill_vmid),
    .walk_fill_regime  (fill_regime),
    .walk_fill_global  (fill_global),
    .walk_fill_ppn     (fill_ppn),
    .walk_fill_attr    (fill_attr),
    .walk_fill_size    (fill_size),
    .tlbi_req_valid    (tlbi_valid),
    .tlbi_req_ready    (tlbi_ready),
    .tlbi_req_kind     (tlbi_kind),
    .tlbi_req_vpn      (tlbi_vpn),
    .tlbi_req_last_vpn (tlbi_last_vpn),
    .tlbi_req_asid     (tlbi_asid),
    .tlbi_req_vmid     (tlbi_vmid),
    .tlbi_req_regime   (tlbi_regime),
    .tlbi_done         (tlbi_done),
    .l2_fill_in_valid  (l2_in_valid),
    .l2_fill_in_data   (l2_in_data),
    .l2_fill_out_valid (l2_out_valid),
    .l2_fill_out_data  (l2_out_data),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data)
  );

  // ---------------------------------------------------------------- bench records
  typedef struct {
    lookup_key_t key;
    int          expectation;
    result_t     result;
    int          tag;
    int          page;
  } lookup_request_t;

  typedef struct {
    lookup_request_t    request;
    logic [ID_BITS-1:0] id;
    longint             accepted;
    bit                 other_busy;
  } lookup_flight_t;

  typedef struct {
    translation_t offered;
    translation_t stored;
    bit           corrupt;
    int           page;
  } fill_request_t;

  typedef struct {
    fill_request_t request;
    longint        accepted;
    fill_outcome_t outcome;
  } fill_check_t;

  typedef struct {
    invalidation_t request;
    longint        accepted;
    longint        done;
    int            expect_length;
    int            expect_exact;
    longint        older_fill;
    longint        older_rise;
    bit            stale_offer;
    translation_t  stale_offered;
    longint        stale_accepted;
  } invalidation_log_t;

  typedef struct {
    logic [7:0] byte0;
    logic [7:0] byte1;
    logic [7:0] byte2;
    longint     first_cycle;
    longint     first_clk;
    longint     last_clk;
  } ring_packet_t;

  typedef struct {
    translation_t translation;
    int           state;
    model_entry   entry;
  } page_t;

  typedef struct {
    int     page;
    longint due;
  } walk_t;

  // ---------------------------------------------------------------- bench state
  stlb_reference      model;
  string              test_name;
  int                 failures = 0;
  longint             cycle = 0;
  longint             ring_cycle = 0;

  lookup_request_t    lookup_queue  [2][$];
  lookup_flight_t     lookup_flight [2][$];
  logic [ID_BITS-1:0] next_id       [2];
  int                 stream_mode   [2];
  int                 stream_percent[2];
  lookup_key_t        stream_keys   [2][$];
  result_t            result_by_tag [int];
  longint             accepted_by_tag [int];
  longint             completed     [2];
  longint             misses        [2];
  longint             ready_low     [2];
  longint             last_response [2];
  int                 uncontended_count = 0;
  int                 uncontended_worst = 0;
  int                 response_outstanding_before [2];
  longint             ready_low_run [2];

  fill_request_t      fill_queue[$];
  bit                 fill_presenting = 1'b0;
  longint             fill_accepted_count = 0;
  longint             fill_last_accepted = -1000;
  longint             fill_ready_low_run = 0;
  longint             fill_rise = -1;
  fill_check_t        fill_checks[$];
  int                 fill_last_bank = -1;
  bit                 fill_rose = 1'b0;
  bit                 fill_last_written = 1'b0;
  longint             fill_accept_log[$];
  bit                 fill_stream_on = 1'b0;
  int                 fill_stream_bank = -1;
  translation_t       fill_stream_template;
  translation_t       fill_stream_log[$];
  int                 fill_stream_set = 0;
  longint             older_after_done = 0;

  invalidation_t      tlbi_queue[$];
  bit                 tlbi_presenting = 1'b0;
  bit                 tlbi_open = 1'b0;
  invalidation_log_t  tlbi_current;
  invalidation_log_t  tlbi_log[$];
  longint             tlbi_last_done = -1000;
  longint             tlbi_accepted_count = 0;
  longint             tlbi_done_count = 0;
  int                 exact_checked = 0;

  bit                 history_fill  [HISTORY];
  bit                 history_tlbi  [HISTORY];
  bit                 history_error [HISTORY];
  bit                 history_reset [HISTORY];
  int                 history_bank  [2][HISTORY];

  longint             reset_fall = 0;
  longint             reset_rise = NEVER;
  bit                 reset_low = 1'b1;
  bit                 reset_initial = 1'b1;
  bit                 reset_seen_ready [4];
  int                 first_ready_transfers = 0;

  int                 l2_percent = 0;
  int                 l2_pattern = 0;
  logic               l2_valid_history [4];
  logic [L2_FILL_BITS-1:0] l2_data_history [4];
  logic [L2_FILL_BITS-1:0] l2_out_previous = '0;
  bit                 l2_known = 1'b0;
  longint             l2_checked = 0;
  longint             l2_held = 0;
  int                 l2_walking = 0;

  logic [8:0]         ring_send_queue[$];
  ring_packet_t       ring_received[$];
  logic [7:0]         ring_partial[$];
  longint             ring_partial_first = 0;
  longint             ring_partial_clk = 0;
  longint             ring_sent_count = 0;
  longint             ring_last_in_cycle = 0;
  longint             ring_last_in_clk = 0;
  bit                 ring_reset_low = 1'b1;
  longint             ring_fall = 0;
  longint             ring_rise = NEVER;
  bit                 ring_silent = 1'b0;
  bit                 ring_initial = 1'b1;
  bit                 ring_direct = 1'b0;

  page_t              pages[PAGES];
  walk_t              walks[$];
  bit                 walker_on = 1'b0;
  bit                 window_on = 1'b0;
  longint             window_completed = 0;
  longint             window_misses = 0;
  longint             window_sweep_worst = 0;
  int                 window_sweeps = 0;
  bit                 tlbi_stream_on = 1'b0;

  int                 tag_counter = 1;

  // ---------------------------------------------------------------- reporting
  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------- entry builders
  function automatic logic [VPN_BITS-1:0] make_vpn(int bank, int set, logic [TAG_BITS-1:0] tag);
    return {tag, 7'(set), 2'(bank)};
  endfunction

  function automatic logic [TAG_BITS-1:0] fresh_tag();
    logic [TAG_BITS-1:0] tag;
    tag         = TAG_BITS'($urandom);
    tag[13:0]   = 14'(tag_counter);
    tag_counter = tag_counter + 1;
    return tag;
  endfunction

  function automatic translation_t make_entry(logic [VPN_BITS-1:0] vpn, logic [ASID_BITS-1:0] asid,
                                              logic [VMID_BITS-1:0] vmid, logic [REGIME_BITS-1:0] regime,
                                              logic global_page, logic [SIZE_BITS-1:0] size);
    translation_t entry;
    entry.vpn         = vpn;
    entry.asid        = asid;
    entry.vmid        = vmid;
    entry.regime      = regime;
    entry.global_page = global_page;
    entry.ppn         = $urandom;
    entry.attr        = ATTR_BITS'($urandom);
    entry.size        = size;
    return entry;
  endfunction

  function automatic translation_t random_entry(int bank, int set);
    return make_entry(make_vpn(bank, set, fresh_tag()), ASID_BITS'($urandom), VMID_BITS'($urandom),
                      REGIME_BITS'($urandom), 1'b0, 3'd0);
  endfunction

  function automatic lookup_key_t key_with_asid(translation_t entry, logic [ASID_BITS-1:0] asid);
    lookup_key_t key;
    key      = key_of(entry);
    key.asid = asid;
    return key;
  endfunction

  function automatic invalidation_t make_invalidation(logic [2:0] kind, logic [VPN_BITS-1:0] vpn,
                                                      logic [VPN_BITS-1:0] last_vpn, logic [ASID_BITS-1:0] asid,
                                                      logic [VMID_BITS-1:0] vmid, logic [REGIME_BITS-1:0] regime);
    invalidation_t request;
    request.kind     = kind;
    request.vpn      = vpn;
    request.last_vpn = last_vpn;
    request.asid     = asid;
    request.vmid     = vmid;
    request.regime   = regime;
    return request;
  endfunction

  // 0 fill, 1 invalidation, 2 error, 3 reset
  function automatic bit history_any(int kind, longint first, longint last);
    for (longint index = first; index <= last; index++) begin
      int slot;
      if (index < 0) continue;
      slot = int'(index % HISTORY);
      case (kind)
        0:       if (history_fill[slot]) return 1'b1;
        1:       if (history_tlbi[slot]) return 1'b1;
        2:       if (history_error[slot]) return 1'b1;
        default: if (history_reset[slot]) return 1'b1;
      endcase
    end
    return 1'b0;
  endfunction

  function automatic bit bank_history_any(int port, int bank, longint first, longint last);
    for (longint index = first; index <= last; index++) begin
      if (index >= 0 && history_bank[port][int'(index % HISTORY)] == bank + 1) return 1'b1;
    end
    return 1'b0;
  endfunction

  // a cycle relative to an acceptance cycle a
  function automatic string cycle_text(longint offset);
    if (offset < 0) return $sformatf("a-%0d", -offset);
    return $sformatf("a+%0d", offset);
  endfunction

  // ---------------------------------------------------------------- reset phases
  function automatic bit reset_window(longint at);
    if (at < reset_fall) return 1'b0;
    if (reset_rise == NEVER) return 1'b1;
    return at <= reset_rise + READY_RISE + 2;
  endfunction

  function automatic bit ready_forced_low(longint at);
    if (at < reset_fall + READY_FALL) return 1'b0;
    if (reset_rise == NEVER) return 1'b1;
    return at <= reset_rise + READY_HOLD;
  endfunction

  function automatic bit handshake_discarded(longint at);
    return (at >= reset_fall) && (at < reset_fall + READY_FALL);
  endfunction

  // ---------------------------------------------------------------- clock-domain monitor
  always @(posedge clk) begin
    monitor_clk();
    cycle = cycle + 1;
  end

  function automatic void monitor_clk();
    int  slot;
    bit  discard;
    bit  flush_now;
    bit  fill_flag;
    bit  tlbi_flag;
    bit  error_flag;

    slot       = int'(cycle % HISTORY);
    fill_flag  = 1'b0;
    tlbi_flag  = 1'b0;
    error_flag = 1'b0;

    // reset tracking
    if (!rst_n && !reset_low) begin
      reset_low  = 1'b1;
      reset_fall = cycle;
      reset_rise = NEVER;
      foreach (reset_seen_ready[index]) reset_seen_ready[index] = 1'b0;
    end
    if (rst_n && reset_low) begin
      reset_low  = 1'b0;
      reset_rise = cycle;
      foreach (reset_seen_ready[index]) reset_seen_ready[index] = 1'b0;
    end
    discard   = handshake_discarded(cycle);
    flush_now = (cycle == reset_fall + READY_FALL);
    if (reset_initial && reset_rise != NEVER && cycle > reset_rise + READY_RISE + 2) reset_initial = 1'b0;

    // readies during a core reset
    if (ready_forced_low(cycle)) begin
      if (request_ready[0]) fail("itlb_req_ready high during core reset");
      if (request_ready[1]) fail("dtlb_req_ready high during core reset");
      if (fill_ready) fail("walk_fill_ready high during core reset");
      if (tlbi_ready) fail("tlbi_req_ready high during core reset");
    end
    if (reset_rise != NEVER && cycle > reset_rise + READY_HOLD && cycle <= reset_rise + READY_RISE) begin
      if (request_ready[0] && !reset_seen_ready[0] && request_valid[0]) first_ready_transfers++;
      if (request_ready[1] && !reset_seen_ready[1] && request_valid[1]) first_ready_transfers++;
      if (fill_ready && !reset_seen_ready[2] && fill_valid) first_ready_transfers++;
      if (tlbi_ready && !reset_seen_ready[3] && tlbi_valid) first_ready_transfers++;
      if (request_ready[0]) reset_seen_ready[0] = 1'b1;
      if (request_ready[1]) reset_seen_ready[1] = 1'b1;
      if (fill_ready) reset_seen_ready[2] = 1'b1;
      if (tlbi_ready) reset_seen_ready[3] = 1'b1;
      if (cycle == reset_rise + READY_RISE) begin
        foreach (reset_seen_ready[index]) begin
          if (!reset_seen_ready[index]) fail($sformatf("ready %0d not high within %0d cycles after rst_n rises", index, READY_RISE));
        end
      end
    end

    // check cycle and offer cycle of accepted fills
    check_fills();

    // completion
    if (tlbi_done) begin
      if (reset_initial && cycle < READY_FALL) begin
      end
      else if (reset_window(cycle) && cycle >= reset_fall + READY_FALL && (reset_rise == NEVER || cycle <= reset_rise + READY_HOLD)) begin
        fail("tlbi_done during core reset");
      end
      else if (reset_window(cycle) && cycle == reset_fall + READY_FALL - 1 && !request_ready[0] && !request_ready[1]) begin
        fail("tlbi_done after the readies fell in a core reset");
      end
      else if (!tlbi_open) fail("tlbi_done without an open invalidation");
      else if (tlbi_current.accepted >= cycle) fail("tlbi_done in the acceptance cycle");
      else complete_invalidation();
      tlbi_flag = 1'b1;
    end

    // fill acceptance
    fill_rose = fill_ready && fill_rise < 0 && cycle > fill_last_accepted;
    if (fill_rose) fill_rise = cycle;

    // A written fill raises walk_fill_ready in the cycle after its probe. A
    // probe in cycle a reserves its bank's slot a+2 for the write, which
    // moves the one-set read of that bank to a+3.
    if (tlbi_open && cycle == tlbi_current.accepted + 1 && tlbi_current.expect_exact == DONE_ONE_SET &&
        fill_rose && fill_last_written && fill_last_bank == bank_of(tlbi_current.request.vpn)) begin
      tlbi_current.expect_exact = DONE_ONE_SET + 1;
    end
    if (tlbi_open && tlbi_current.older_fill >= 0 && tlbi_current.older_rise == NEVER && fill_rise >= 0 &&
        fill_last_accepted == tlbi_current.older_fill) begin
      tlbi_current.older_rise = fill_rise;
    end
    if (fill_valid && fill_ready) begin
      if (fill_queue.size() == 0) fail("fill accepted with no fill offered");
      else begin
        fill_request_t request;
        request         = fill_queue.pop_front();
        fill_presenting = 1'b0;
        if (ready_forced_low(cycle)) fail("fill accepted during core reset");
        else if (!discard) accept_fill(request);
        if (tlbi_open && tlbi_current.stale_offer && tlbi_current.stale_accepted == NEVER) begin
          tlbi_current.stale_accepted = cycle;
          if (request.offered != tlbi_current.stale_offered) fail("the fill offered at an invalidation's acceptance changed before it was accepted");
        end
      end
      fill_flag = 1'b1;
    end
    if (fill_valid) fill_flag = 1'b1;
    if (!fill_ready && !reset_window(cycle)) begin
      fill_flag = 1'b1;
      fill_ready_low_run++;
      if (fill_ready_low_run > STALL_LIMIT) begin
        fail("walk_fill_ready low for too long");
        fill_ready_low_run = 0;
      end
      if (cycle - fill_last_accepted > 32 && !tlbi_open_recent()) fail("walk_fill_ready low with the fill port empty");
    end
    else fill_ready_low_run = 0;
    if (fill_ready && !ready_forced_low(cycle)) model.fill_ready_seen(cycle);

    // invalidation acceptance
    if (tlbi_valid && tlbi_ready) begin
      if (tlbi_queue.size() == 0) fail("invalidation accepted with none offered");
      else begin
        invalidation_t request;
        request         = tlbi_queue.pop_front();
        tlbi_presenting = 1'b0;
        if (ready_forced_low(cycle)) fail("invalidation accepted during core reset");
        else if (!discard) accept_invalidation(request);
      end
      tlbi_flag = 1'b1;
    end
    check_tlbi_ready();
    if (tlbi_open || tlbi_valid || cycle <= tlbi_last_done + 4) tlbi_flag = 1'b1;

    // lookup acceptance and responses
    for (int port = 0; port < 2; port++) begin
      history_bank[port][slot] = 0;
      if (request_valid[port] && request_ready[port]) begin
        if (lookup_queue[port].size() == 0) fail($sformatf("port %0d accepted a request with none offered", port));
        else begin
          lookup_request_t request;
          request = lookup_queue[port].pop_front();
          if (ready_forced_low(cycle)) fail($sformatf("port %0d accepted a request during core reset", port));
          else if (!discard) accept_lookup(port, request);
          next_id[port] = next_id[port] + 1'b1;
        end
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (response_valid[port]) begin
        if (reset_initial && cycle < READY_FALL) begin
        end
        else if (reset_window(cycle) && cycle >= reset_fall + READY_FALL && (reset_rise == NEVER || cycle <= reset_rise + READY_HOLD)) begin
          fail($sformatf("port %0d response during core reset", port));
        end
        else if (reset_window(cycle) && cycle == reset_fall + READY_FALL - 1 && !request_ready[port]) begin
          fail($sformatf("port %0d response after its ready fell in a core reset", port));
        end
        else if (response_error[port] && !response_hit[port]) begin
          error_flag = 1'b1;
          respond(port);
        end
        else respond(port);
      end
    end
    for (int port = 0; port < 2; port++) begin
      check_lookup_ready(port);
    end

    // flush at the fall of the readies
    if (flush_now) begin
      for (int port = 0; port < 2; port++) begin
        lookup_flight[port].delete();
      end
      tlbi_open = 1'b0;
      walks.delete();
      fill_checks.delete();
      fill_rise = cycle;
      model.reset();
      foreach (pages[index]) begin
        pages[index].state = PAGE_ABSENT;
        pages[index].entry = null;
      end
    end

    check_l2();

    history_fill[slot]  = fill_flag;
    history_tlbi[slot]  = tlbi_flag;
    history_error[slot] = error_flag;
    history_reset[slot] = reset_window(cycle);
    if (window_on) begin
      if (response_valid[0]) window_completed++;
      if (response_valid[1]) window_completed++;
    end
  endfunction

  function automatic bit tlbi_open_recent();
    return tlbi_open || (cycle - tlbi_last_done < 8);
  endfunction

  // ---------------------------------------------------------------- lookups
  function automatic void accept_lookup(int port, lookup_request_t request);
    lookup_flight_t flight;
    int             bank;
    bank              = bank_of(request.key.vpn);
    flight.request    = request;
    flight.id         = next_id[port];
    flight.accepted   = cycle;
    flight.other_busy = 1'b0;
    foreach (lookup_flight[1 - port][index]) begin
      if (bank_of(lookup_flight[1 - port][index].request.key.vpn) == bank) flight.other_busy = 1'b1;
    end
    if (request_vpn[port] != request.key.vpn || request_asid[port] != request.key.asid ||
        request_vmid[port] != request.key.vmid || request_regime[port] != request.key.regime) begin
      fail("bench driver presented a different request");
    end
    lookup_flight[port].push_back(flight);
    history_bank[port][int'(cycle % HISTORY)] = bank + 1;
  endfunction

  function automatic bit lookup_uncontended(int port, lookup_flight_t flight);
    longint first;
    int     bank;
    first = flight.accepted;
    bank  = bank_of(flight.request.key.vpn);
    if (cycle - first > HISTORY - 24) return 1'b0;
    if (first < 24) return 1'b0;
    if (flight.other_busy) return 1'b0;
    if (last_response[port] >= first + LATENCY) return 1'b0;
    if (history_any(1, first - 10, first + 2)) return 1'b0;
    if (history_any(3, first - 24, first + 2)) return 1'b0;
    if (history_any(0, first - 16, first + 2)) return 1'b0;
    if (history_any(2, first - 8, first)) return 1'b0;
    if (bank_history_any(1 - port, bank, first - 10, first + 2)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void respond(int port);
    lookup_flight_t flight;
    result_t        got;
    string          message;
    int             latency;

    if (lookup_flight[port].size() == 0) begin
      fail($sformatf("port %0d response without a request", port));
      return;
    end
    flight          = lookup_flight[port].pop_front();
    got.hit         = response_hit[port];
    got.error       = response_error[port];
    got.ppn         = response_ppn[port];
    got.attr        = response_attr[port];
    got.size        = response_size[port];
    got.global_page = response_global[port];
    latency         = int'(cycle - flight.accepted);

    if (response_id[port] != flight.id) begin
      fail($sformatf("port %0d response id %0d, expected %0d", port, response_id[port], flight.id));
    end
    if (latency < LATENCY) fail($sformatf("port %0d latency %0d below %0d", port, latency, LATENCY));
    if (lookup_uncontended(port, flight)) begin
      uncontended_count++;
      if (latency > uncontended_worst) uncontended_worst = latency;
      if (latency != LATENCY) begin
        fail($sformatf("port %0d uncontended lookup (%s) latency %0d, expected %0d", port,
                       key_text(flight.request.key), latency, LATENCY));
      end
    end
    last_response[port] = cycle;

    message = model.check_lookup(flight.request.key, flight.accepted, cycle, got);
    if (message != "") begin
      fail($sformatf("port %0d lookup %s accepted %0d: %s", port, key_text(flight.request.key), flight.accepted, message));
    end
    case (flight.request.expectation)
      EXPECT_HIT: begin
        if (got != flight.request.result) begin
          fail($sformatf("port %0d lookup %s: got %s, expected %s", port, key_text(flight.request.key),
                         result_text(got), result_text(flight.request.result)));
        end
      end
      EXPECT_MISS: begin
        if (got.hit || got.error) begin
          fail($sformatf("port %0d lookup %s: got %s, expected a miss", port, key_text(flight.request.key), result_text(got)));
        end
      end
      EXPECT_ERROR: begin
        if (!got.error) begin
          fail($sformatf("port %0d lookup %s: got %s, expected an error", port, key_text(flight.request.key), result_text(got)));
        end
      end
      default: ;
    endcase
    if (flight.request.tag >= 0) begin
      result_by_tag[flight.request.tag]   = got;
      accepted_by_tag[flight.request.tag] = flight.accepted;
    end
    if (tlbi_log.size() > 0 && flight.accepted <= tlbi_log[$].accepted && cycle > tlbi_log[$].done) older_after_done++;

    completed[port]++;
    if (!got.hit) misses[port]++;
    if (window_on && !got.hit) window_misses++;
    if (walker_on && flight.request.page >= 0 && !got.hit && !got.error) start_walk(flight.request.page);
  endfunction

  function automatic void check_lookup_ready(int port);
    if (reset_window(cycle)) begin
      ready_low_run[port] = 0;
    end
    else if (!request_ready[port]) begin
      ready_low[port]++;
      ready_low_run[port]++;
      if (ready_low_run[port] == STALL_LIMIT) fail($sformatf("port %0d ready low for %0d cycles", port, STALL_LIMIT));
      if (response_outstanding_before[port] == 0) fail($sformatf("port %0d ready low with nothing outstanding", port));
    end
    else ready_low_run[port] = 0;
    response_outstanding_before[port] = lookup_flight[port].size();
  endfunction

  // ---------------------------------------------------------------- fills
  function automatic void accept_fill(fill_request_t request);
    fill_check_t check;
    if (fill_vpn != request.offered.vpn || fill_asid != request.offered.asid || fill_ppn != request.offered.ppn) begin
      fail("bench driver presented a different fill");
    end
    check.request  = request;
    check.accepted = cycle;
    check.outcome  = FILL_WRITTEN;
    fill_checks.push_back(check);
    fill_accepted_count++;
    fill_last_accepted = cycle;
    fill_rise          = -1;
    fill_accept_log.push_back(cycle);
    if (fill_accept_log.size() > 64) void'(fill_accept_log.pop_front());
  endfunction

  // A fill is compared with the open invalidation in its check cycle, the
  // cycle after its acceptance, and is offered to the arbiter from the cycle
  // after that. walk_fill_ready is low in the check cycle, and in the next
  // cycle it is high exactly when the fill was dropped.
  function automatic void check_fills();
    fill_check_t kept[$];
    foreach (fill_checks[index]) begin
      fill_check_t check;
      check = fill_checks[index];
      if (cycle == check.accepted + 1) begin
        if (fill_ready && !reset_window(cycle)) fail("walk_fill_ready high in the check cycle of a fill");
        check.outcome     = settle_fill(check.request, check.accepted);
        fill_last_bank    = bank_of(check.request.offered.vpn);
        fill_last_written = (check.outcome == FILL_WRITTEN);
        kept.push_back(check);
      end
      else if (cycle == check.accepted + 2) begin
        if (!reset_window(cycle) && check.outcome == FILL_DROPPED && !fill_ready) begin
          fail("walk_fill_ready low in the cycle after the check cycle of a dropped fill");
        end
        if (!reset_window(cycle) && check.outcome == FILL_WRITTEN && fill_ready) begin
          fail("walk_fill_ready high in the cycle after a fill's check cycle, so it had no cycle to be offered");
        end
      end
      else if (cycle <= check.accepted) kept.push_back(check);
    end
    fill_checks = kept;
  endfunction

  function automatic fill_outcome_t settle_fill(fill_request_t request, longint accepted);
    fill_outcome_t outcome;
    outcome = model.fill(request.offered, request.stored, request.corrupt, accepted);
    if (request.page >= 0) begin
      if (outcome == FILL_WRITTEN) begin
        pages[request.page].state = PAGE_PRESENT;
        pages[request.page].entry = model.last_entry;
      end
      else begin
        pages[request.page].state = PAGE_ABSENT;
        pages[request.page].entry = null;
      end
    end
    return outcome;
  endfunction

  // ---------------------------------------------------------------- invalidations
  function automatic void accept_invalidation(invalidation_t request);
    fill_request_t kept[$];
    tlbi_open                    = 1'b1;
    tlbi_current.request         = request;
    tlbi_current.accepted        = cycle;
    tlbi_current.done            = NEVER;
    tlbi_current.expect_length   = 0;
    tlbi_current.expect_exact    = 0;
    tlbi_current.older_fill      = (fill_last_accepted >= 0 && fill_last_accepted < cycle) ? fill_last_accepted : -1;
    tlbi_current.older_rise      = (fill_rise >= 0) ? fill_rise : NEVER;
    tlbi_current.stale_offer     = 1'b0;
    tlbi_current.stale_accepted  = NEVER;
    if (fill_valid && !fill_ready && fill_queue.size() > 0 && invalidation_hits(request, fill_queue[0].offered)) begin
      tlbi_current.stale_offer   = 1'b1;
      tlbi_current.stale_offered = fill_queue[0].offered;
    end
    if (is_invalidate_all(request.kind)) tlbi_current.expect_length = 1;
    else if (request.kind == TLBI_ADDRESS) begin
      if (!model.any_large() && !model.large_unsure && cycle - model.large_changed > 16) tlbi_current.expect_length = 1;
      else if (model.any_large() && !model.large_unsure && cycle - model.large_changed > 16) tlbi_current.expect_length = 2;
    end
    else tlbi_current.expect_length = 2;

    // Completion without a sweep is exact. Only a fill in the buffer in
    // cycle a, or a matching offer of cycle a behind it, can delay it.
    if (tlbi_current.expect_length == 1 && !reset_window(cycle)) begin
      tlbi_current.expect_exact = is_invalidate_all(request.kind) ? DONE_ALL : DONE_ONE_SET;
    end

    tlbi_accepted_count++;
    model.invalidation_accept(request, cycle);

    // walker rule: discard every walk whose fill is not offered yet
    foreach (walks[index]) pages[walks[index].page].state = PAGE_ABSENT;
    walks.delete();
    foreach (fill_queue[index]) begin
      if (fill_queue[index].page < 0 || (index == 0 && fill_presenting)) kept.push_back(fill_queue[index]);
      else pages[fill_queue[index].page].state = PAGE_ABSENT;
    end
    fill_queue = kept;

    // the page table changes for every page that the invalidation removes
    foreach (pages[index]) begin
      if (pages[index].state == PAGE_PRESENT && invalidation_hits(request, pages[index].translation)) begin
        pages[index].state             = PAGE_ABSENT;
        pages[index].entry             = null;
        pages[index].translation.ppn   = $urandom;
      end
    end
  endfunction

  function automatic void complete_invalidation();
    longint length;
    length            = cycle - tlbi_current.accepted;
    tlbi_current.done = cycle;
    tlbi_open         = 1'b0;
    tlbi_last_done    = cycle;
    tlbi_done_count++;
    model.invalidation_done(cycle);
    tlbi_log.push_back(tlbi_current);
    if (tlbi_log.size() > 64) void'(tlbi_log.pop_front());
    if (length > SWEEP_LIMIT) fail($sformatf("invalidation kind %0d took %0d cycles", tlbi_current.request.kind, length));
    if (tlbi_current.expect_length == 1 && length > SHORT_LIMIT) begin
      fail($sformatf("invalidation kind %0d without a sweep took %0d cycles", tlbi_current.request.kind, length));
    end
    if (tlbi_current.expect_exact != 0) begin
      longint expected;
      expected = tlbi_current.accepted + tlbi_current.expect_exact;
      if (tlbi_current.older_fill >= 0 && tlbi_current.older_rise != NEVER && tlbi_current.older_rise + 3 > expected) begin
        expected = tlbi_current.older_rise + 3;
      end
      exact_checked++;
      if (cycle != expected) begin
        fail($sformatf("invalidation kind %0d took %0d cycles, expected %0d", tlbi_current.request.kind, length,
                       expected - tlbi_current.accepted));
      end
    end
    if (tlbi_current.stale_offer) begin
      if (tlbi_current.stale_accepted == NEVER) fail("tlbi_done before the matching fill offered in the acceptance cycle was accepted");
      else if (cycle < tlbi_current.stale_accepted + 3) begin
        fail($sformatf("tlbi_done %0d cycles after the matching fill offered in the acceptance cycle was accepted, before its drop",
                       cycle - tlbi_current.stale_accepted));
      end
    end
    if (tlbi_current.older_fill >= 0) begin
      if (tlbi_current.older_rise == NEVER) begin
        fail($sformatf("tlbi_done while the fill accepted %0d cycles before the invalidation was still held",
                       tlbi_current.accepted - tlbi_current.older_fill));
      end
      else if (cycle < tlbi_current.older_rise + 3) begin
        fail($sformatf("tlbi_done %0d cycles after walk_fill_ready rose behind a fill accepted %0d cycles before the invalidation, before its write",
                       cycle - tlbi_current.older_rise, tlbi_current.accepted - tlbi_current.older_fill));
      end
    end
    if (tlbi_current.expect_length == 2 && length < SWEEP_SHORTEST) begin
      fail($sformatf("invalidation kind %0d finished its sweep of 128 sets in %0d cycles", tlbi_current.request.kind, length));
    end
    if (window_on && !is_invalidate_all(tlbi_current.request.kind)) begin
      window_sweeps++;
      if (length > window_sweep_worst) window_sweep_worst = length;
    end

  endfunction

  function automatic void check_tlbi_ready();
    if (reset_window(cycle)) return;
    if (tlbi_open && cycle > tlbi_current.accepted && tlbi_ready) fail("tlbi_req_ready high while an invalidation is open");
    if (tlbi_done && tlbi_ready) fail("tlbi_req_ready high in the tlbi_done cycle");
    if (!tlbi_open && !tlbi_done && !tlbi_ready) fail("tlbi_req_ready low with no invalidation open");
  endfunction

  // ---------------------------------------------------------------- L2 fill bus
  function automatic void check_l2();
    int     slot;
    int     source;
    bit     expected;
    bit     lossy;
    longint entered;

    slot     = int'(cycle % 4);
    source   = int'((cycle + 2) % 4);
    entered  = cycle - 2;
    expected = (cycle >= 2) ? l2_valid_history[source] : 1'b0;
    lossy    = 1'b0;
    if (entered >= reset_fall + L2_LOSS_FROM && (reset_rise == NEVER || entered <= reset_rise + L2_LOSS_TO)) lossy = 1'b1;

    if (!reset_initial) begin
      if (l2_out_valid) begin
        if (!expected) fail("l2_fill_out_valid without a transfer two cycles earlier");
        else if (l2_out_data != l2_data_history[source]) fail("l2_fill_out_data differs from the input two cycles earlier");
        else l2_checked++;
      end
      else if (expected && !lossy) fail("L2 fill transfer lost outside a core reset");
      if (!l2_out_valid && l2_known && !reset_window(cycle) && !reset_window(cycle - 1)) begin
        if (l2_out_data != l2_out_previous) fail("l2_fill_out_data changed while valid is low");
        else l2_held++;
      end
      if (l2_out_valid) l2_known = 1'b1;
    end
    l2_out_previous        = l2_out_data;
    l2_valid_history[slot] = l2_in_valid;
    l2_data_history[slot]  = l2_in_data;
  endfunction

  // ---------------------------------------------------------------- drivers
  always @(negedge clk) begin
    #(0.001);
    for (int port = 0; port < 2; port++) drive_lookup(port);
    drive_fill();
    drive_tlbi();
    drive_l2();
    run_walker();
  end

  function automatic void drive_lookup(int port);
    if (lookup_queue[port].size() == 0 && stream_mode[port] != STREAM_OFF) begin
      if (($urandom % 100) < stream_percent[port]) generate_lookup(port);
    end
    if (lookup_queue[port].size() > 0) begin
      request_valid[port]  = 1'b1;
      request_vpn[port]    = lookup_queue[port][0].key.vpn;
      request_asid[port]   = lookup_queue[port][0].key.asid;
      request_vmid[port]   = lookup_queue[port][0].key.vmid;
      request_regime[port] = lookup_queue[port][0].key.regime;
      request_id[port]     = next_id[port];
    end
    else begin
      request_valid[port]  = 1'b0;
      request_vpn[port]    = VPN_BITS'({$urandom, $urandom});
      request_asid[port]   = ASID_BITS'($urandom);
      request_vmid[port]   = VMID_BITS'($urandom);
      request_regime[port] = REGIME_BITS'($urandom);
      request_id[port]     = ID_BITS'($urandom);
    end
  endfunction

  function automatic void generate_lookup(int port);
    lookup_request_t request;
    request.expectation = EXPECT_MODEL;
    request.result = '0;
    request.tag    = -1;
    request.page   = -1;
    if (stream_mode[port] == STREAM_KEYS) begin
      if (stream_keys[port].size() == 0) return;
      request.key = stream_keys[port][$urandom % stream_keys[port].size()];
    end
    else begin
      request.page = pick_page(($urandom % 1000) >= MISS_PERCENT_X10);
      if (request.page < 0) return;
      request.key = key_of(pages[request.page].translation);
      if (pages[request.page].translation.global_page) request.key.asid = ASID_BITS'(1 + $urandom % 16);
    end
    lookup_queue[port].push_back(request);
  endfunction

  function automatic int pick_page(bit want_hit);
    for (int attempt = 0; attempt < 24; attempt++) begin
      int index;
      index = $urandom % PAGES;
      if (want_hit && pages[index].state == PAGE_PRESENT && pages[index].entry != null &&
          pages[index].entry.visible < cycle) return index;
      if (!want_hit && pages[index].state == PAGE_ABSENT) return index;
    end
    for (int attempt = 0; attempt < 24; attempt++) begin
      int index;
      index = $urandom % PAGES;
      if (pages[index].state != PAGE_PRESENT) return index;
    end
    return $urandom % PAGES;
  endfunction

  function automatic void drive_fill();
    if (fill_queue.size() == 0 && fill_stream_on) begin
      translation_t entry;
      int           bank;
      bank            = (fill_stream_bank >= 0) ? fill_stream_bank : int'($urandom % BANKS);
      entry           = fill_stream_template;
      entry.vpn       = make_vpn(bank, fill_stream_set % SETS, fresh_tag());
      entry.ppn       = $urandom;
      entry.attr      = ATTR_BITS'($urandom);
      fill_stream_set = fill_stream_set + 1;
      fill(entry);
      fill_stream_log.push_back(entry);
    end
    if (fill_queue.size() > 0) begin
      fill_presenting = 1'b1;
      fill_valid  = 1'b1;
      fill_vpn    = fill_queue[0].offered.vpn;
      fill_asid   = fill_queue[0].offered.asid;
      fill_vmid   = fill_queue[0].offered.vmid;
      fill_regime = fill_queue[0].offered.regime;
      fill_global = fill_queue[0].offered.global_page;
      fill_ppn    = fill_queue[0].offered.ppn;
      fill_attr   = fill_queue[0].offered.attr;
      fill_size   = fill_queue[0].offered.size;
    end
    else begin
      fill_valid  = 1'b0;
      fill_vpn    = VPN_BITS'({$urandom, $urandom});
      fill_asid   = ASID_BITS'($urandom);
      fill_vmid   = VMID_BITS'($urandom);
      fill_regime = REGIME_BITS'($urandom);
      fill_global = 1'($urandom);
      fill_ppn    = $urandom;
      fill_attr   = ATTR_BITS'($urandom);
      fill_size   = SIZE_BITS'($urandom);
    end
  endfunction

  function automatic void drive_tlbi();
    if (tlbi_queue.size() == 0 && tlbi_stream_on) tlbi_queue.push_back(stream_invalidation());
    if (tlbi_queue.size() > 0) begin
      tlbi_presenting = 1'b1;
      tlbi_valid      = 1'b1;
      tlbi_kind       = tlbi_queue[0].kind;
      tlbi_vpn        = tlbi_queue[0].vpn;
      tlbi_last_vpn   = tlbi_queue[0].last_vpn;
      tlbi_asid       = tlbi_queue[0].asid;
      tlbi_vmid       = tlbi_queue[0].vmid;
      tlbi_regime     = tlbi_queue[0].regime;
    end
    else begin
      tlbi_valid      = 1'b0;
      tlbi_kind       = 3'($urandom);
      tlbi_vpn        = VPN_BITS'({$urandom, $urandom});
      tlbi_last_vpn   = VPN_BITS'({$urandom, $urandom});
      tlbi_asid       = ASID_BITS'($urandom);
      tlbi_vmid       = VMID_BITS'($urandom);
      tlbi_regime     = REGIME_BITS'($urandom);
    end
  endfunction

  // Back-to-back ASID and VMID invalidations of the workload.
  function automatic invalidation_t stream_invalidation();
    page_t page;
    page = pages[$urandom % PAGES];
    if (tlbi_accepted_count % 2 == 0) begin
      return make_invalidation(TLBI_ASID, '0, '0, page.translation.asid, page.translation.vmid, page.translation.regime);
    end
    return make_invalidation(TLBI_VMID, '0, '0, '0, VMID_BITS'(1 + $urandom % 8), page.translation.regime);
  endfunction

  function automatic void drive_l2();
    logic [L2_FILL_BITS-1:0] data;
    for (int word = 0; word < L2_FILL_BITS / 32; word++) data[word*32 +: 32] = $urandom;
    if (l2_pattern == 1) begin
      data       = '0;
      data[l2_walking % L2_FILL_BITS] = 1'b1;
    end
    if (l2_pattern == 2) data = (cycle % 2 == 0) ? '1 : '0;
    l2_in_valid = (($urandom % 100) < l2_percent);
    l2_in_data  = data;
    if (l2_in_valid) l2_walking++;
  endfunction

  // ---------------------------------------------------------------- walker
  function automatic void start_walk(int page);
    walk_t walk;
    if (pages[page].state != PAGE_ABSENT) return;
    pages[page].state = PAGE_WALKING;
    walk.page         = page;
    walk.due          = cycle + WALK_CYCLES;
    walks.push_back(walk);
  endfunction

  function automatic void run_walker();
    while (walks.size() > 0 && walks[0].due <= cycle) begin
      fill_request_t request;
      walk_t         walk;
      walk            = walks.pop_front();
      request.offered = pages[walk.page].translation;
      request.stored  = request.offered;
      request.corrupt = 1'b0;
      request.page    = walk.page;
      fill_queue.push_back(request);
    end
  endfunction

  // ---------------------------------------------------------------- ring monitor and driver
  always @(posedge ring_clk) begin
    monitor_ring();
    ring_cycle = ring_cycle + 1;
  end

  function automatic void monitor_ring();
    if (!ring_rst_n && !ring_reset_low) begin
      ring_reset_low = 1'b1;
      ring_fall      = ring_cycle;
      ring_rise      = NEVER;
    end
    if (ring_rst_n && ring_reset_low) begin
      ring_reset_low = 1'b0;
      ring_rise      = ring_cycle;
    end
    if (ring_reset_low && ring_cycle >= ring_fall + RING_QUIET) begin
      ring_silent = 1'b1;
      ring_partial.delete();
    end
    if (!ring_reset_low && ring_cycle > ring_rise + RING_QUIET) ring_initial = 1'b0;

    // bytes sent
    if (ring_in_valid) begin
      if (!ring_reset_low) ring_silent = 1'b0;
      ring_sent_count++;
      ring_last_in_cycle = ring_cycle;
      ring_last_in_clk   = cycle;
    end

    // bytes received
    if (ring_initial && ring_cycle < ring_fall + RING_QUIET + 1) return;
    if (ring_out_valid) begin
      if (ring_silent) fail("ring_out_valid during or after a ring reset with nothing sent");
      if (ring_partial.size() == 0) begin
        ring_partial_first = ring_cycle;
        ring_partial_clk   = cycle;
      end
      ring_partial.push_back(ring_out_data);
      if (ring_partial.size() == 3) begin
        ring_packet_t packet;
        packet.byte0       = ring_partial[0];
        packet.byte1       = ring_partial[1];
        packet.byte2       = ring_partial[2];
        packet.first_cycle = ring_partial_first;
        packet.first_clk   = ring_partial_clk;
        packet.last_clk    = cycle;
        ring_received.push_back(packet);
        ring_partial.delete();
      end
    end
    else if (ring_partial.size() > 0) begin
      if (!(ring_cycle >= ring_fall && ring_cycle <= ring_fall + RING_QUIET)) begin
        fail($sformatf("ring_out packet cut after %0d bytes", ring_partial.size()));
      end
      ring_partial.delete();
    end
  endfunction

  // ring_direct hands the inputs to a test that drives them off this edge
  always @(negedge ring_clk) begin
    #(0.001);
    if (!ring_direct) begin
      if (ring_send_queue.size() > 0) begin
        logic [8:0] item;
        item          = ring_send_queue.pop_front();
        ring_in_valid = item[8];
        ring_in_data  = item[7:0];
      end
      else begin
        ring_in_valid = 1'b0;
        ring_in_data  = 8'($urandom);
      end
    end
  end

  // ---------------------------------------------------------------- waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic bit idle();
    if (lookup_queue[0].size() > 0 || lookup_queue[1].size() > 0) return 1'b0;
    if (lookup_flight[0].size() > 0 || lookup_flight[1].size() > 0) return 1'b0;
    if (fill_queue.size() > 0 || tlbi_queue.size() > 0 || tlbi_open) return 1'b0;
    if (walks.size() > 0 || model.fills_unseen()) return 1'b0;
    return 1'b1;
  endfunction

  task automatic settle(int extra = 8);
    int guard;
    guard = 0;
    while (!idle()) begin
      @(negedge clk);
      guard++;
      if (guard == 4000) begin
        fail($sformatf("bench did not settle: queues %0d %0d flights %0d %0d fills %0d tlbi %0d open %0d",
                       lookup_queue[0].size(), lookup_queue[1].size(), lookup_flight[0].size(),
                       lookup_flight[1].size(), fill_queue.size(), tlbi_queue.size(), tlbi_open));
        break;
      end
    end
    wait_cycles(extra);
  endtask

  // ---------------------------------------------------------------- requests
  task automatic lookup(int port, lookup_key_t key, int expectation = EXPECT_MODEL, result_t result = '0, int tag = -1);
    lookup_request_t request;
    request.key    = key;
    request.expectation = expectation;
    request.result = result;
    request.tag    = tag;
    request.page   = -1;
    lookup_queue[port].push_back(request);
  endtask

  task automatic expect_hit(int port, translation_t entry, int tag = -1);
    lookup(port, key_of(entry), EXPECT_HIT, hit_result(entry), tag);
  endtask

  task automatic expect_miss(int port, lookup_key_t key, int tag = -1);
    lookup(port, key, EXPECT_MISS, '0, tag);
  endtask

  task automatic expect_error(int port, lookup_key_t key, int tag = -1);
    lookup(port, key, EXPECT_ERROR, '0, tag);
  endtask

  // One lookup at a time, each answered before the next.
  task automatic probe_hit(int port, translation_t entry);
    expect_hit(port, entry);
    settle(2);
  endtask

  task automatic probe_miss(int port, lookup_key_t key);
    expect_miss(port, key);
    settle(2);
  endtask

  function automatic void fill(translation_t entry, int page = -1);
    fill_request_t request;
    request.offered = entry;
    request.stored  = entry;
    request.corrupt = 1'b0;
    request.page    = page;
    fill_queue.push_back(request);
  endfunction

  task automatic fill_upset(translation_t entry, translation_t stored, bit corrupt);
    fill_request_t request;
    request.offered = entry;
    request.stored  = stored;
    request.corrupt = corrupt;
    request.page    = -1;
    fill_queue.push_back(request);
  endtask

  task automatic fill_all(translation_t entries[$]);
    foreach (entries[index]) fill(entries[index]);
    settle(4);
  endtask

  task automatic invalidate(invalidation_t request, output invalidation_log_t record);
    longint done_before;
    int     guard;
    done_before = tlbi_done_count;
    tlbi_queue.push_back(request);
    guard = 0;
    while (tlbi_done_count == done_before && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    if (tlbi_done_count == done_before) fail("invalidation never completed");
    record = tlbi_log[$];
  endtask

  task automatic invalidate_settled(invalidation_t request);
    invalidation_log_t record;
    invalidate(request, record);
    settle(4);
  endtask

  // ---------------------------------------------------------------- ring transfers
  task automatic ring_send(logic [7:0] byte0, logic [7:0] byte1, logic [7:0] byte2,
                           output longint last_cycle, output longint first_clk);
    longint target;
    target = ring_sent_count + 3;
    ring_send_queue.push_back({1'b1, byte0});
    ring_send_queue.push_back({1'b1, byte1});
    ring_send_queue.push_back({1'b1, byte2});
    @(posedge ring_clk);
    #(0.01);
    first_clk = ring_last_in_clk;
    while (ring_sent_count < target) begin
      @(posedge ring_clk);
      #(0.01);
    end
    last_cycle = ring_last_in_cycle;
  endtask

  task automatic ring_wait_packet(int limit, output bit got, output ring_packet_t packet);
    int waited;
    waited = 0;
    got    = 1'b0;
    while (ring_received.size() == 0 && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_received.size() > 0) begin
      got    = 1'b1;
      packet = ring_received.pop_front();
    end
  endtask

  // An access with the reply that the model predicts.
  task automatic ring_access(bit write, logic [7:0] address, logic [7:0] data, bit core_reset = 1'b0);
    bit           expected_error;
    logic [7:0]   expected_data;
    bit           got;
    ring_packet_t packet;
    longint       last_cycle;
    longint       first_clk;
    bit           control_write;

    control_write = write && (address == RING_REG_CONTROL) && !core_reset;
    if (control_write) model.control_change_started(cycle, data);
    ring_send({1'b0, write, 6'd0}, address, write ? data : 8'($urandom), last_cycle, first_clk);
    ring_wait_packet(RING_REPLY + 8, got, packet);
    if (!got) begin
      fail($sformatf("no ring reply to %s of 0x%02h", write ? "write" : "read", address));
      return;
    end
    model.ring_access(write, address, data, core_reset, expected_error, expected_data);
    if (control_write) model.control_change_settled(packet.last_clk);
    if (packet.first_cycle - last_cycle > RING_REPLY) begin
      fail($sformatf("ring reply started %0d cycles after the request", packet.first_cycle - last_cycle));
    end
    if (packet.byte0 != {1'b1, expected_error, 6'd0} || packet.byte1 != address || packet.byte2 != expected_data) begin
      fail($sformatf("ring %s of 0x%02h: reply %02h %02h %02h, expected %02h %02h %02h", write ? "write" : "read",
                     address, packet.byte0, packet.byte1, packet.byte2, {1'b1, expected_error, 6'd0}, address,
                     expected_data));
    end
    wait_ring_cycles(1);
    if (ring_received.size() > 0) fail("extra packet on ring_out after a reply");
  endtask

  task automatic ring_read_value(logic [7:0] address, output bit error, output logic [7:0] value);
    bit           got;
    ring_packet_t packet;
    longint       last_cycle;
    longint       first_clk;
    ring_send(8'h00, address, 8'($urandom), last_cycle, first_clk);
    ring_wait_packet(RING_REPLY + 8, got, packet);
    error = 1'b1;
    value = 8'h00;
    if (!got) begin
      fail($sformatf("no ring reply to read of 0x%02h", address));
      return;
    end
    if (packet.byte0[7] != 1'b1 || packet.byte0[5:0] != 6'd0 || packet.byte1 != address) begin
      fail($sformatf("malformed ring reply %02h %02h %02h", packet.byte0, packet.byte1, packet.byte2));
    end
    error = packet.byte0[6];
    value = packet.byte2;
    wait_ring_cycles(1);
  endtask

  // A request for another node comes back with its hop count less one, each
  // byte one ring cycle later.
  task automatic ring_forward(logic [7:0] byte0, logic [7:0] byte1, logic [7:0] byte2);
    bit           got;
    ring_packet_t packet;
    longint       last_cycle;
    longint       first_clk;
    logic [7:0]   expected0;
    expected0 = byte0[7] ? byte0 : {byte0[7:6], byte0[5:0] - 6'd1};
    ring_send(byte0, byte1, byte2, last_cycle, first_clk);
    ring_wait_packet(8, got, packet);
    if (!got) begin
      fail($sformatf("packet %02h %02h %02h was not forwarded", byte0, byte1, byte2));
      return;
    end
    if (packet.byte0 != expected0 || packet.byte1 != byte1 || packet.byte2 != byte2) begin
      fail($sformatf("forwarded %02h %02h %02h as %02h %02h %02h", byte0, byte1, byte2, packet.byte0, packet.byte1,
                     packet.byte2));
    end
    if (packet.first_cycle != last_cycle - 1) begin
      fail($sformatf("forwarded packet left %0d cycles after it arrived, expected 1", packet.first_cycle - (last_cycle - 2)));
    end
    wait_ring_cycles(1);
  endtask

  task automatic ring_expect_silence(int cycles_to_wait);
    wait_ring_cycles(cycles_to_wait);
    if (ring_received.size() > 0) begin
      fail($sformatf("unexpected ring packet %02h %02h %02h", ring_received[0].byte0, ring_received[0].byte1,
                     ring_received[0].byte2));
      ring_received.delete();
    end
  endtask

  // ---------------------------------------------------------------- core reset
  task automatic core_reset_pulse(int low_cycles);
    @(negedge clk);
    #(0.2);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #(0.3);
    rst_n = 1'b1;
  endtask

  task automatic start_up();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    next_id[0] = '0;
    next_id[1] = '0;
    for (int port = 0; port < 2; port++) begin
      stream_mode[port]    = STREAM_OFF;
      stream_percent[port] = 100;
      completed[port]      = 0;
      misses[port]         = 0;
      ready_low[port]      = 0;
      last_response[port]  = -1000;
      ready_low_run[port]  = 0;
      response_outstanding_before[port] = 0;
      for (int index = 0; index < HISTORY; index++) history_bank[port][index] = 0;
    end
    for (int index = 0; index < HISTORY; index++) begin
      history_fill[index]  = 1'b0;
      history_tlbi[index]  = 1'b0;
      history_error[index] = 1'b0;
      history_reset[index] = 1'b1;
    end
    foreach (l2_valid_history[index]) begin
      l2_valid_history[index] = 1'b0;
      l2_data_history[index]  = '0;
    end
    wait_cycles(20);
    #(0.25);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    wait_cycles(READY_RISE + 4);
    if (!request_ready[0] || !request_ready[1] || !fill_ready || !tlbi_ready) fail("readies low after the first reset");
  endtask

  // ---------------------------------------------------------------- directed checks
  // Lookups on both ports, one at a time, with exact results.
  task automatic check_entries(translation_t entries[$], bit present);
    foreach (entries[index]) begin
      if (present) expect_hit(index % 2, entries[index]);
      else expect_miss(index % 2, key_of(entries[index]));
      wait_cycles(2);
    end
    settle(2);
  endtask

  // Every entry hits or misses as the invalidation decides.
  task automatic check_after_invalidation(translation_t entries[$], invalidation_t request, string label);
    int matched;
    int kept;
    matched = 0;
    kept    = 0;
    foreach (entries[index]) begin
      if (invalidation_hits(request, entries[index])) begin
        expect_miss(index % 2, key_of(entries[index]));
        matched++;
      end
      else begin
        expect_hit(index % 2, entries[index]);
        kept++;
      end
      wait_cycles(1);
    end
    settle(2);
    if (matched == 0 || kept == 0) fail($sformatf("%s: population has %0d matching and %0d other entries", label, matched, kept));
  endtask

  // Streams lookups of keys on both ports while an invalidation runs.
  task automatic invalidate_under_lookups(invalidation_t request, translation_t entries[$], int percent,
                                          output invalidation_log_t record);
    stream_keys[0].delete();
    stream_keys[1].delete();
    foreach (entries[index]) begin
      stream_keys[0].push_back(key_of(entries[index]));
      stream_keys[1].push_back(key_of(entries[index]));
    end
    stream_percent[0] = percent;
    stream_percent[1] = percent;
    stream_mode[0]    = STREAM_KEYS;
    stream_mode[1]    = STREAM_KEYS;
    wait_cycles(12);
    invalidate(request, record);
    wait_cycles(12);
    stream_mode[0]    = STREAM_OFF;
    stream_mode[1]    = STREAM_OFF;
    stream_percent[0] = 100;
    stream_percent[1] = 100;
    settle(4);
  endtask

  task automatic clear_all();
    invalidate_settled(make_invalidation(TLBI_ALL, '0, '0, '0, '0, '0));
  endtask

  // ================================================================ tests

  // ---------------------------------------------------------------- full table
  // Hits on a way beside v, on a way of the other pair of its half and on a
  // way of the other half, in that order, point every stored node of a row
  // at way v. A level whose other branch holds no way has no stored node
  // and takes no hit. The victims of neighbouring sets differ by 3, so that
  // a row written with its neighbour's update names another way.
  function automatic void victim_hits(int victim, ref int hits[$]);
    int way;
    hits.delete();
    for (int level = 1; level <= 4; level *= 2) begin
      for (int offset = 0; offset < level; offset++) begin
        way = victim ^ level ^ offset;
        if (way < WAYS) begin
          hits.push_back(way);
          break;
        end
      end
    end
  endfunction

  function automatic logic [2:0] table_victim(int set, int bank);
    return 3'((3 * set + 5 * bank + 1) % WAYS);
  endfunction

  function automatic bit table_evicted(int position);
    int slot;
    slot = position % (SETS * BANKS);
    return position / (SETS * BANKS) == int'(table_victim(slot / BANKS, slot % BANKS));
  endfunction

  // Every way of every set of every bank holds its own key; near misses of a
  // sample of entries in every way differ in one key field.
  task automatic fill_everything();
    translation_t table_entries[$];
    translation_t extra_entries[$];
    translation_t entry;
    lookup_key_t  key;
    int           index;
    int           hits[$];

    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int bank = 0; bank < BANKS; bank++) table_entries.push_back(random_entry(bank, set));
      end
    end

    // walker fills back to back
    foreach (table_entries[position]) begin
      fill(table_entries[position]);
      if (position % 512 == 511) settle(2);
    end
    settle(4);

    // every row is back at 0 after the fills in way order; three hits give
    // each set its own victim, a miss leaves it, and one more fill evicts it
    for (int set = 0; set < SETS; set++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        victim_hits(int'(table_victim(set, bank)), hits);
        foreach (hits[hit]) begin
          index = hits[hit] * SETS * BANKS + set * BANKS + bank;
          expect_hit((set + bank) % 2, table_entries[index]);
        end
        expect_miss((set + bank) % 2, key_of(random_entry(bank, set)));
      end
      if (set % 32 == 31) settle(2);
    end
    settle(4);
    for (int set = 0; set < SETS; set++) begin
      for (int bank = 0; bank < BANKS; bank++) extra_entries.push_back(random_entry(bank, set));
    end
    foreach (extra_entries[position]) fill(extra_entries[position]);
    settle(4);

    // every entry hits but the evicted ones
    foreach (table_entries[position]) begin
      if (table_evicted(position)) expect_miss(position % 2, key_of(table_entries[position]));
      else expect_hit(position % 2, table_entries[position]);
      if (position % 512 == 511) settle(2);
    end
    settle(4);
    foreach (table_entries[position]) model.resolve(key_of(table_entries[position]), !table_evicted(position), cycle);
    foreach (extra_entries[position]) begin
      index = int'(table_victim(position / BANKS, position % BANKS)) * SETS * BANKS + position;
      table_entries[index] = extra_entries[position];
      expect_hit(position % 2, extra_entries[position]);
    end
    settle(4);

    // near misses in every way of every bank
    for (int way = 0; way < WAYS; way++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int sample = 0; sample < 3; sample++) begin
          index = (way * SETS + ($urandom % SETS)) * BANKS + bank;
          entry = table_entries[index];
          key      = key_of(entry);
          key.asid = ~key.asid;
          expect_miss(0, key);
          key      = key_of(entry);
          key.vmid = ~key.vmid;
          expect_miss(1, key);
          key        = key_of(entry);
          key.regime = ~key.regime;
          expect_miss(0, key);
          key     = key_of(entry);
          key.vpn[9 + (sample * 9 + way) % TAG_BITS] = ~key.vpn[9 + (sample * 9 + way) % TAG_BITS];
          expect_miss(1, key);
          expect_hit(sample % 2, entry);
        end
      end
      settle(2);
    end
    clear_all();
    check_entries(table_entries[0:15], 1'b0);
  endtask

  // ---------------------------------------------------------------- basic
  task automatic test_basic();
    translation_t entries[$];
    translation_t entry;
    lookup_key_t  key;

    // misses on the empty table, every bank, both ports
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < 2; port++) probe_miss(port, key_of(random_entry(bank, $urandom % SETS)));
    end

    fill_everything();

    // entries with varied fields
    for (int index = 0; index < 16; index++) begin
      entry = make_entry(make_vpn(index % BANKS, $urandom % SETS, fresh_tag()), ASID_BITS'($urandom),
                         VMID_BITS'($urandom), REGIME_BITS'(index % 4), (index % 5) == 0, SIZE_BITS'(index % 8));
      if (index == 0) begin
        entry.ppn  = '1;
        entry.attr = '1;
      end
      if (index == 1) begin
        entry.ppn  = '0;
        entry.attr = '0;
      end
      entries.push_back(entry);
    end
    foreach (entries[index]) begin
      fill(entries[index]);
      settle(2);
    end

    // hits from each port, one at a time
    foreach (entries[index]) begin
      probe_hit(0, entries[index]);
      probe_hit(1, entries[index]);
    end

    // keys that differ in one field
    foreach (entries[index]) begin
      entry = entries[index];
      if (entry.global_page) begin
        key = key_with_asid(entry, entry.asid ^ 16'h0101);
        lookup(index % 2, key, EXPECT_HIT, hit_result(entry));
      end
      else expect_miss(index % 2, key_with_asid(entry, entry.asid ^ 16'h0001));
      key = key_of(entry);
      key.vmid = key.vmid ^ 16'h8000;
      expect_miss(1 - index % 2, key);
      key = key_of(entry);
      key.regime = key.regime ^ 2'b01;
      expect_miss(index % 2, key);
      key = key_of(entry);
      key.vpn[35] = !key.vpn[35];
      expect_miss(1 - index % 2, key);
      key = key_of(entry);
      key.vpn[9] = !key.vpn[9];
      expect_miss(index % 2, key);
      key = key_of(entry);
      key.vpn[1:0] = key.vpn[1:0] + 2'd1;
      expect_miss(1 - index % 2, key);
      settle(2);
    end

    // both ports in one cycle to different banks
    for (int index = 0; index + 1 < 16; index += 2) begin
      if (bank_of(entries[index].vpn) == bank_of(entries[index + 1].vpn)) continue;
      expect_hit(0, entries[index]);
      expect_hit(1, entries[index + 1]);
      settle(2);
    end

    // steady stream of hits and misses on both ports
    stream_keys[0].delete();
    stream_keys[1].delete();
    foreach (entries[index]) begin
      stream_keys[0].push_back(key_of(entries[index]));
      stream_keys[1].push_back(key_of(entries[index]));
    end
    for (int index = 0; index < 8; index++) begin
      stream_keys[index % 2].push_back(key_of(random_entry(index % BANKS, $urandom % SETS)));
    end
    stream_mode[0] = STREAM_KEYS;
    stream_mode[1] = STREAM_KEYS;
    wait_cycles(400);
    stream_mode[0] = STREAM_OFF;
    stream_mode[1] = STREAM_OFF;
    settle(4);
    check_entries(entries, 1'b1);
  endtask

  // ---------------------------------------------------------------- conflict
  task automatic test_conflict();
    translation_t entries[$];
    translation_t entry;
    longint       start_completed[2];
    longint       start_ready_low[2];
    longint       got[2];
    longint       low[2];
    int           span;

    for (int index = 0; index < 32; index++) entries.push_back(random_entry(index % BANKS, $urandom % SETS));
    fill_all(entries);

    // two ports to one bank in one cycle, hits and misses
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int round = 0; round < 4; round++) begin
        entry = entries[bank + BANKS * round];
        expect_hit(0, entry);
        if (round % 2 == 0) expect_hit(1, entries[bank + BANKS * (round + 1)]);
        else expect_miss(1, key_of(random_entry(bank, $urandom % SETS)));
        settle(2);
      end
    end

    // two ports to one page in one cycle
    for (int index = 0; index < 8; index++) begin
      expect_hit(0, entries[index]);
      expect_hit(1, entries[index]);
      settle(2);
    end

    // both ports streaming into one bank
    for (int bank = 0; bank < BANKS; bank++) begin
      stream_keys[0].delete();
      stream_keys[1].delete();
      foreach (entries[index]) begin
        if (bank_of(entries[index].vpn) == bank) begin
          stream_keys[0].push_back(key_of(entries[index]));
          stream_keys[1].push_back(key_of(entries[index]));
        end
      end
      stream_keys[1].push_back(key_of(random_entry(bank, $urandom % SETS)));
      stream_mode[0] = STREAM_KEYS;
      stream_mode[1] = STREAM_KEYS;
      wait_cycles(20);
      start_completed = completed;
      span = 200;
      wait_cycles(span);
      got[0] = completed[0] - start_completed[0];
      got[1] = completed[1] - start_completed[1];
      stream_mode[0] = STREAM_OFF;
      stream_mode[1] = STREAM_OFF;
      settle(4);
      note($sformatf("bank %0d shared by both ports: %0d and %0d responses in %0d cycles", bank, got[0], got[1], span));
      if (got[0] < span / 5 || got[1] < span / 5) fail($sformatf("a port starved at bank %0d (%0d, %0d)", bank, got[0], got[1]));
      if (got[0] + got[1] < span * 9 / 10) fail($sformatf("bank %0d gave only %0d responses in %0d cycles", bank, got[0] + got[1], span));
    end

    // each port streaming into its own bank: two per cycle, never back-pressured
    for (int pair = 0; pair < 4; pair++) begin
      int bank_a;
      int bank_b;
      bank_a = pair;
      bank_b = (pair + 1 + pair / 2) % BANKS;
      stream_keys[0].delete();
      stream_keys[1].delete();
      foreach (entries[index]) begin
        if (bank_of(entries[index].vpn) == bank_a) stream_keys[0].push_back(key_of(entries[index]));
        if (bank_of(entries[index].vpn) == bank_b) stream_keys[1].push_back(key_of(entries[index]));
      end
      stream_mode[0] = STREAM_KEYS;
      stream_mode[1] = STREAM_KEYS;
      wait_cycles(12);
      start_completed = completed;
      start_ready_low = ready_low;
      span = 200;
      wait_cycles(span);
      got[0] = completed[0] - start_completed[0];
      got[1] = completed[1] - start_completed[1];
      low[0] = ready_low[0] - start_ready_low[0];
      low[1] = ready_low[1] - start_ready_low[1];
      stream_mode[0] = STREAM_OFF;
      stream_mode[1] = STREAM_OFF;
      settle(4);
      if (got[0] != span || got[1] != span || low[0] != 0 || low[1] != 0) begin
        fail($sformatf("banks %0d and %0d: %0d and %0d responses in %0d cycles, ready low %0d and %0d cycles",
                       bank_a, bank_b, got[0], got[1], span, low[0], low[1]));
      end
    end

    // random banks on both ports
    stream_keys[0].delete();
    stream_keys[1].delete();
    foreach (entries[index]) begin
      stream_keys[0].push_back(key_of(entries[index]));
      stream_keys[1].push_back(key_of(entries[index]));
    end
    stream_mode[0] = STREAM_KEYS;
    stream_mode[1] = STREAM_KEYS;
    wait_cycles(12);
    start_completed = completed;
    span = 1000;
    wait_cycles(span);
    got[0] = completed[0] - start_completed[0];
    got[1] = completed[1] - start_completed[1];
    note($sformatf("random banks: %0d lookups in %0d cycles", got[0] + got[1], span));
    if (got[0] + got[1] < span * 3 / 2) fail($sformatf("random banks gave %0d lookups in %0d cycles", got[0] + got[1], span));

    // fills into the same banks while both ports stream
    for (int index = 0; index < 24; index++) begin
      entry = random_entry(index % BANKS, $urandom % SETS);
      entries.push_back(entry);
      fill(entry);
      stream_keys[index % 2].push_back(key_of(entry));
    end
    wait_cycles(300);
    stream_mode[0] = STREAM_OFF;
    stream_mode[1] = STREAM_OFF;
    settle(4);
    check_entries(entries, 1'b1);
  endtask

  // ---------------------------------------------------------------- fill_order
  task automatic test_fill_order();
    translation_t entry;
    translation_t second;
    translation_t entries[$];
    translation_t set_entries[$];
    lookup_key_t  key;
    int           evicted;
    int           protect;

    // more keys than ways in one set after the core reset
    test_ways();

    // exact pseudo-LRU victims from reset rows
    for (int bank = 0; bank < BANKS; bank++) begin
      foreach (PLRU_SETS[index]) plru_trial(bank, PLRU_SETS[index], 2);
    end

    // every row of bank 0
    plru_rows(0);

    // the rows return to 0 at a core reset
    core_reset_pulse(20);
    while (!rst_n) @(negedge clk);
    wait_cycles(READY_RISE + 4);
    for (int bank = 0; bank < BANKS; bank++) plru_trial(bank, PLRU_SETS[1], 1);
    clear_all();

    // a fill and lookups of its set at every offset: a new key beside an
    // entry of the set, or a new translation of that entry's key
    for (int offset = -2; offset <= 8; offset++) begin
      for (int variant = 0; variant < 2 * BANKS; variant++) begin
        translation_t neighbour;
        int           bank;
        bank      = variant % BANKS;
        neighbour = random_entry(bank, $urandom % SETS);
        fill(neighbour);
        settle(2);
        entry = random_entry(bank, set_of(neighbour.vpn));
        if (variant >= BANKS) begin
          entry      = neighbour;
          entry.ppn  = ~neighbour.ppn;
          entry.attr = neighbour.attr ^ 6'h15;
        end
        while (!fill_ready) @(negedge clk);
        if (offset < 0) begin
          lookup(bank % 2, key_of(entry));
          wait_cycles(-offset);
          fill(entry);
        end
        else begin
          longint accepted_count;
          longint ready_again;
          accepted_count = fill_accepted_count;
          result_by_tag.delete();
          accepted_by_tag.delete();
          fill(entry);
          wait_cycles(offset);
          lookup(bank % 2, key_of(entry), EXPECT_MODEL, '0, 0);
          if (variant < BANKS) lookup(1 - bank % 2, key_of(neighbour), EXPECT_HIT, hit_result(neighbour));
          else lookup(1 - bank % 2, key_of(entry), EXPECT_MODEL, '0, 1);
          while (fill_accepted_count == accepted_count) @(negedge clk);
          while (!fill_ready) @(negedge clk);
          ready_again = cycle - fill_last_accepted;
          if (offset == 1 && variant == 0) note($sformatf("walk_fill_ready high again %0d cycles after a quiet fill", ready_again));
          settle(2);

          // With ready back three cycles after acceptance the fill was
          // probed in the cycle after its check cycle, so a lookup accepted
          // in the probe cycle reaches the bank one slot after the probe
          // (forwarding) or after the write slot, and sees the fill either
          // way.
          if (ready_again == 3) begin
            foreach (result_by_tag[tag]) begin
              if (accepted_by_tag[tag] == fill_last_accepted + 2 && result_by_tag[tag] != hit_result(entry)) begin
                fail($sformatf("lookup accepted in the probe cycle of a fill (probe slot + 1) got %s, expected %s",
                               result_text(result_by_tag[tag]), result_text(hit_result(entry))));
              end
            end
          end
        end
        settle(2);
        probe_hit(bank % 2, entry);
        if (variant < BANKS) probe_hit(1 - bank % 2, neighbour);
      end
    end

    // back-to-back fills into one set, different keys, with lookups behind
    // them. The set starts empty: with more than two entries held before,
    // the pseudo-LRU victim of a later fill may be an earlier one of these.
    clear_all();
    for (int bank = 0; bank < BANKS; bank++) begin
      int set;
      set = $urandom % SETS;
      set_entries.delete();
      for (int index = 0; index < WAYS - 2; index++) set_entries.push_back(random_entry(bank, set));
      foreach (set_entries[index]) fill(set_entries[index]);
      for (int index = 0; index < 30; index++) begin
        lookup(index % 2, key_of(set_entries[index % (WAYS - 2)]));
        wait_cycles(1);
      end
      settle(2);
      check_entries(set_entries, 1'b1);
    end

    // a second fill of one key replaces the first, with lookups around it
    for (int bank = 0; bank < BANKS; bank++) begin
      entry  = random_entry(bank, $urandom % SETS);
      second = entry;
      second.ppn  = ~entry.ppn;
      second.attr = ~entry.attr;
      fill(entry);
      settle(2);
      fill(second);
      for (int index = 0; index < 8; index++) begin
        lookup(index % 2, key_of(entry));
        wait_cycles(1);
      end
      settle(2);
      probe_hit(0, second);
      probe_hit(1, second);

      // back to back, the later fields remain
      entry.ppn = $urandom;
      second.ppn = $urandom;
      fill(entry);
      fill(second);
      settle(2);
      probe_hit(bank % 2, second);
    end

    // global and non-global entries of one page
    for (int bank = 0; bank < BANKS; bank++) begin
      entry             = random_entry(bank, $urandom % SETS);
      entry.global_page = 1'b1;
      fill(entry);
      settle(2);
      probe_hit(0, entry);
      second             = entry;
      second.global_page = 1'b0;
      second.ppn         = ~entry.ppn;
      fill(second);
      settle(2);
      probe_hit(1, second);
      probe_miss(0, key_with_asid(entry, entry.asid ^ 16'h0040));

      // a global fill of the same ASID replaces the non-global entry
      entry.ppn = $urandom;
      fill(entry);
      settle(2);
      probe_hit(0, entry);
      lookup(1, key_with_asid(entry, entry.asid ^ 16'h0200), EXPECT_HIT, hit_result(entry));
      settle(2);

      // non-global entries of two ASIDs in one set
      entry  = random_entry(bank, $urandom % SETS);
      second = entry;
      second.asid = entry.asid ^ 16'h0003;
      second.ppn  = ~entry.ppn;
      fill(entry);
      fill(second);
      settle(2);
      probe_hit(0, entry);
      probe_hit(1, second);
    end

    // fills to one bank faster than its probe spacing
    entries.delete();
    for (int index = 0; index < 12; index++) entries.push_back(random_entry(2, index * 9 % SETS));
    fill_all(entries);
    check_entries(entries, 1'b1);

    // a full set evicts one entry, never the one written or hit last
    clear_all();
    for (int round = 0; round <= WAYS; round++) begin
      int set;
      int bank;
      bank = round % BANKS;
      set  = 100 + round;
      set_entries.delete();
      for (int index = 0; index < WAYS; index++) set_entries.push_back(random_entry(bank, set));
      foreach (set_entries[index]) begin
        fill(set_entries[index]);
        settle(2);
      end
      check_entries(set_entries, 1'b1);
      protect = WAYS - 1;
      if (round < WAYS) begin
        protect = round;
        probe_hit(0, set_entries[protect]);
      end
      entry = random_entry(bank, set);
      fill(entry);
      settle(2);
      probe_hit(1, entry);
      result_by_tag.delete();
      foreach (set_entries[index]) begin
        lookup(index % 2, key_of(set_entries[index]), EXPECT_MODEL, '0, index);
        settle(1);
      end
      evicted = -1;
      foreach (set_entries[index]) begin
        if (!result_by_tag.exists(index)) fail("eviction check lost a lookup");
        else if (!result_by_tag[index].hit) begin
          if (evicted >= 0) fail($sformatf("fill into a full set evicted ways %0d and %0d", evicted, index));
          evicted = index;
        end
      end
      if (evicted < 0) fail("fill into a full set evicted nothing");
      if (evicted == protect) fail($sformatf("fill evicted the entry %s last", round < WAYS ? "hit" : "written"));
      foreach (set_entries[index]) model.resolve(key_of(set_entries[index]), index != evicted, cycle);
      if (evicted == 0) probe_miss(1, key_of(set_entries[0]));
      else probe_hit(1, set_entries[0]);
      probe_hit(0, entry);
    end

    // longer walks of hits and fills on full sets
    clear_all();
    for (int bank = 0; bank < BANKS; bank++) eviction_walk(bank, 40 + bank, 15);
  endtask

  // ---------------------------------------------------------------- pseudo-LRU
  function automatic int plru_victim(logic [6:0] row);
    return model.victim(row);
  endfunction

  function automatic logic [6:0] plru_touch(logic [6:0] row, int way);
    return model.touch(row, way);
  endfunction

  // An empty set with a reset row, filled in way order, then hits and one
  // fill per round; every lookup is alone on the ports, so the row follows
  // the order of acceptance.
  task automatic plru_trial(int bank, int set, int rounds);
    translation_t held [WAYS];
    translation_t entry;
    logic [6:0]   row;
    int           victim;
    int           way;

    row = '0;
    for (way = 0; way < WAYS; way++) begin
      held[way] = random_entry(bank, set);
      fill(held[way]);
      settle(10);
      row = plru_touch(row, way);
    end

    for (int round = 0; round < rounds; round++) begin
      repeat ($urandom % 4) begin
        way = $urandom % WAYS;
        expect_hit(round % 2, held[way]);
        settle(10);
        row = plru_touch(row, way);
      end
      victim = plru_victim(row);
      entry  = random_entry(bank, set);
      fill(entry);
      settle(10);
      row = plru_touch(row, victim);

      // exactly the predicted way's entry is gone
      for (way = 0; way < WAYS; way++) begin
        if (way == victim) expect_miss(way % 2, key_of(held[way]));
        else expect_hit(way % 2, held[way]);
        settle(10);
        model.resolve(key_of(held[way]), way != victim, cycle);
        if (way != victim) row = plru_touch(row, way);
      end
      held[victim] = entry;
      expect_hit(round % 2, entry);
      settle(10);
      row = plru_touch(row, victim);
    end
  endtask

  // Every row of one bank. Fills in way order leave each row at 0, whatever
  // it held before, and hits in an order of the set's own then move it. As
  // many fills again to each set evict the victims of the rows, so every
  // stored node bit of every row is followed at 0 and at 1.
  task automatic plru_rows(int bank);
    translation_t held    [SETS][WAYS];
    translation_t entries [SETS];
    logic [6:0]   rows    [SETS];
    int           victims [SETS];
    int           way;

    clear_all();

    // fill in way order
    for (way = 0; way < WAYS; way++) begin
      for (int set = 0; set < SETS; set++) begin
        held[set][way] = random_entry(bank, set);
        fill(held[set][way]);
      end
      settle(2);
    end
    foreach (rows[set]) rows[set] = '0;

    // A set's hits all go through one port, which keeps their order at the bank.
    for (int set = 0; set < SETS; set++) begin
      for (int step = 0; step <= set % 4; step++) begin
        way = (5 * set + 3 * step) % WAYS;
        expect_hit(set % 2, held[set][way]);
        rows[set] = plru_touch(rows[set], way);
      end
    end
    settle(2);

    // one fill per set and round, then the predicted victim must miss
    for (int round = 0; round < WAYS; round++) begin
      for (int set = 0; set < SETS; set++) begin
        victims[set] = plru_victim(rows[set]);
        rows[set]    = plru_touch(rows[set], victims[set]);
        entries[set] = random_entry(bank, set);
        fill(entries[set]);
      end
      settle(2);
      for (int set = 0; set < SETS; set++) expect_miss(set % 2, key_of(held[set][victims[set]]));
      settle(2);
      for (int set = 0; set < SETS; set++) begin
        model.resolve(key_of(held[set][victims[set]]), 1'b0, cycle);
        held[set][victims[set]] = entries[set];
      end
    end

    // only the entries of the eight rounds remain
    for (int set = 0; set < SETS; set++) begin
      for (way = 0; way < WAYS; way++) expect_hit(set % 2, held[set][way]);
    end
    settle(2);
    for (int set = 0; set < SETS; set++) begin
      for (way = 0; way < WAYS; way++) model.resolve(key_of(held[set][way]), 1'b1, cycle);
    end
  endtask

  // ---------------------------------------------------------------- ways
  // Ten keys of one space go to one set, one fill at a time. The first WAYS
  // take the invalid ways in order, and each later fill, after a hit on a
  // random held key, evicts the victim that the tree gives at WAYS ways.
  localparam int WAYS_FILLS = 10;

  task automatic test_ways();
    translation_t entries [WAYS_FILLS];
    int           held [WAYS];
    bit           present [WAYS_FILLS];
    bit           error;
    logic [7:0]   value;
    logic [6:0]   row;
    int           bank;
    int           set;
    int           way;
    int           hits;
    string        victims;

    ring_read_value(RING_REG_CONFIG, error, value);
    if (error || value != {4'(BANKS), 4'(WAYS)}) fail($sformatf("CONFIG reads %02h (error %0b) at %0d ways", value, error, WAYS));

    // fills, each victim checked at once
    bank    = 1;
    set     = 77;
    row     = '0;
    victims = "";
    for (int index = 0; index < WAYS_FILLS; index++) begin
      entries[index] = make_entry(make_vpn(bank, set, fresh_tag()), 16'h0123, 16'h0045, 2'd1, 1'b0, 3'd0);
      present[index] = 1'b1;
      if (index < WAYS) way = index;
      else begin
        way = $urandom % WAYS;
        probe_hit(index % 2, entries[held[way]]);
        row = plru_touch(row, way);
        way = plru_victim(row);
      end
      fill(entries[index]);
      settle(4);
      row = plru_touch(row, way);
      if (index >= WAYS) begin
        probe_miss(1 - index % 2, key_of(entries[held[way]]));
        model.resolve(key_of(entries[held[way]]), 1'b0, cycle);
        present[held[way]] = 1'b0;
        victims = {victims, $sformatf(" %0d", way)};
      end
      held[way] = index;
    end

    // exactly WAYS of the keys remain
    result_by_tag.delete();
    for (int index = 0; index < WAYS_FILLS; index++) begin
      if (present[index]) expect_hit(index % 2, entries[index], index);
      else expect_miss(index % 2, key_of(entries[index]), index);
      settle(2);
    end
    hits = 0;
    for (int index = 0; index < WAYS_FILLS; index++) begin
      if (!result_by_tag.exists(index)) fail("ways check lost a lookup");
      else if (result_by_tag[index].hit) hits++;
    end
    note($sformatf("%0d keys into one set at %0d ways: victims%s, %0d keys hit", WAYS_FILLS, WAYS, victims, hits));
    if (hits != WAYS) fail($sformatf("%0d of %0d keys of one set hit at %0d ways", hits, WAYS_FILLS, WAYS));
  endtask

  // Lookups of every entry of a full set; returns the one that missed.
  task automatic find_evicted(translation_t set_entries[$], int expected_misses, output int evicted);
    int missed;
    result_by_tag.delete();
    foreach (set_entries[index]) begin
      lookup(index % 2, key_of(set_entries[index]), EXPECT_MODEL, '0, index);
      settle(1);
    end
    evicted = -1;
    missed  = 0;
    foreach (set_entries[index]) begin
      if (!result_by_tag.exists(index)) fail("eviction check lost a lookup");
      else if (!result_by_tag[index].hit) begin
        missed++;
        evicted = index;
      end
    end
    if (missed != expected_misses) fail($sformatf("fills into a full set evicted %0d entries, expected %0d", missed, expected_misses));
    foreach (set_entries[index]) model.resolve(key_of(set_entries[index]), result_by_tag[index].hit, cycle);
  endtask

  // Hits and fills on a full set; a fill never evicts the entry written or
  // hit last in the set.
  task automatic eviction_walk(int bank, int set, int steps);
    translation_t set_entries[$];
    translation_t entry;
    translation_t second;
    int           protect;
    int           evicted;
    for (int index = 0; index < WAYS; index++) begin
      set_entries.push_back(random_entry(bank, set));
      fill(set_entries[index]);
      settle(2);
    end
    for (int step = 0; step < steps; step++) begin
      if (step % 3 != 2) begin
        protect = $urandom % WAYS;
        probe_hit(step % 2, set_entries[protect]);
        entry = random_entry(bank, set);
        fill(entry);
        settle(2);
        find_evicted(set_entries, 1, evicted);
        if (evicted == protect) fail($sformatf("fill evicted the entry hit last (way order %0d)", protect));
        if (evicted >= 0) set_entries[evicted] = entry;
        probe_hit(1 - step % 2, entry);
      end
      else begin
        entry  = random_entry(bank, set);
        second = random_entry(bank, set);
        fill(entry);
        settle(2);
        fill(second);
        settle(2);
        probe_hit(0, entry);
        probe_hit(1, second);
        find_evicted(set_entries, 2, evicted);
        for (int index = 0; index < WAYS; index++) begin
          if (!result_by_tag[index].hit) begin
            set_entries[index] = entry;
            entry = second;
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- tlbi_kinds
  // A population around one space (regime, VMID, ASID) and one address range.
  function automatic void populate(ref translation_t entries[$], input logic [REGIME_BITS-1:0] regime,
                                   input logic [VMID_BITS-1:0] vmid, input logic [ASID_BITS-1:0] asid,
                                   input logic [VPN_BITS-1:0] first, input logic [VPN_BITS-1:0] last);
    translation_t entry;
    entries.delete();
    for (int index = 0; index < 6; index++) begin
      entries.push_back(make_entry(make_vpn(index % BANKS, $urandom % SETS, fresh_tag()), asid, vmid, regime, 1'b0, 3'd0));
    end
    entries.push_back(make_entry(make_vpn(1, $urandom % SETS, fresh_tag()), asid ^ 16'h0005, vmid, regime, 1'b0, 3'd0));
    entries.push_back(make_entry(make_vpn(2, $urandom % SETS, fresh_tag()), asid ^ 16'h0005, vmid, regime, 1'b1, 3'd0));
    entries.push_back(make_entry(make_vpn(3, $urandom % SETS, fresh_tag()), asid, vmid ^ 16'h0010, regime, 1'b0, 3'd0));
    entries.push_back(make_entry(make_vpn(0, $urandom % SETS, fresh_tag()), asid, vmid, regime ^ 2'b10, 1'b0, 3'd0));
    entries.push_back(make_entry(make_vpn(1, $urandom % SETS, fresh_tag()), asid, vmid ^ 16'h0010, regime, 1'b1, 3'd0));

    // around the address or range
    entries.push_back(make_entry(first - 1, asid, vmid, regime, 1'b0, 3'd0));
    entries.push_back(make_entry(first, asid, vmid, regime, 1'b0, 3'd0));
    entries.push_back(make_entry(first, asid ^ 16'h0009, vmid, regime, 1'b0, 3'd0));
    entries.push_back(make_entry(first + 1, asid ^ 16'h0009, vmid, regime, 1'b1, 3'd0));
    entries.push_back(make_entry(first + 2, asid, vmid ^ 16'h0001, regime, 1'b0, 3'd0));
    if (last != first) begin
      entries.push_back(make_entry(first + (last - first) / 2, asid, vmid, regime, 1'b0, 3'd0));
      entries.push_back(make_entry(last, asid, vmid, regime, 1'b1, 3'd0));
      entries.push_back(make_entry(last + 1, asid, vmid, regime, 1'b0, 3'd0));
      entries.push_back(make_entry(last + 3, asid ^ 16'h0009, vmid, regime, 1'b1, 3'd0));
    end
    entry = make_entry(make_vpn(3, $urandom % SETS, fresh_tag()), asid, vmid, regime, 1'b0, 3'd0);
    entry.vpn[35:30] = 6'h2A;
    entries.push_back(entry);
  endfunction

  task automatic kind_trial(invalidation_t request, translation_t entries[$], string label);
    invalidation_log_t record;
    clear_all();
    fill_all(entries);
    check_entries(entries, 1'b1);
    invalidate_under_lookups(request, entries, 60, record);
    note($sformatf("%s: kind %0d done %0d cycles after acceptance", label, request.kind, record.done - record.accepted));
    check_after_invalidation(entries, request, label);
  endtask

  task automatic test_tlbi_kinds();
    translation_t      entries[$];
    translation_t      splinters[$];
    translation_t      entry;
    invalidation_t     request;
    logic [VPN_BITS-1:0] base;
    logic [REGIME_BITS-1:0] regime;
    logic [VMID_BITS-1:0] vmid;
    logic [ASID_BITS-1:0] asid;
    logic [VPN_BITS-1:0] first;
    logic [VPN_BITS-1:0] last;
    logic [TAG_BITS-1:0] tag;

    regime = 2'd1;
    vmid   = 16'h0123;
    asid   = 16'h0456;
    first  = make_vpn(1, 20, fresh_tag());
    last   = first + 36'd13;

    // kinds over one population each
    populate(entries, regime, vmid, asid, first, last);
    kind_trial(make_invalidation(TLBI_VMID, first, last, asid, vmid, regime), entries, "vmid");
    populate(entries, regime, vmid, asid, first, last);
    kind_trial(make_invalidation(TLBI_ASID, first, last, asid, vmid, regime), entries, "asid");
    populate(entries, regime, vmid, asid, first, first);
    kind_trial(make_invalidation(TLBI_ADDRESS, first, first, asid, vmid, regime), entries, "address");
    populate(entries, regime, vmid, asid, first, first);
    kind_trial(make_invalidation(TLBI_ADDRESS, first + 1, first + 1, asid, vmid, regime), entries, "address global");
    populate(entries, regime, vmid, asid, first, last);
    kind_trial(make_invalidation(TLBI_RANGE, first, last, asid, vmid, regime), entries, "range");
    populate(entries, regime ^ 2'b11, vmid ^ 16'h0700, asid ^ 16'h0070, first + 36'd40, first + 36'd47);
    kind_trial(make_invalidation(TLBI_RANGE, first + 36'd40, first + 36'd47, asid ^ 16'h0070, vmid ^ 16'h0700,
                                 regime ^ 2'b11), entries, "range other space");

    // range with large pages overlapping its ends
    populate(entries, regime, vmid, asid, first, last);
    entries.push_back(make_entry((first & ~36'h1FF) | 36'h0C1, asid, vmid, regime, 1'b0, SIZE_2M));
    entries.push_back(make_entry((first & ~36'h1FF) + 36'h200 + 36'h4, asid, vmid, regime, 1'b0, SIZE_2M));
    entries.push_back(make_entry((first & ~36'h3FFFF) + 36'h40000 + 36'h8, asid, vmid, regime, 1'b0, SIZE_1G));
    kind_trial(make_invalidation(TLBI_RANGE, first, last, asid, vmid, regime), entries, "range with large pages");

    // everything, and the reserved kinds
    for (int kind = 0; kind < 8; kind++) begin
      if (kind inside {1, 2, 3, 4}) continue;
      populate(entries, regime, vmid, asid, first, last);
      request = make_invalidation(3'(kind), first, last, asid, vmid, regime);
      clear_all();
      fill_all(entries);
      begin
        invalidation_log_t record;
        invalidate_under_lookups(request, entries, 60, record);
        note($sformatf("kind %0d done %0d cycles after acceptance", kind, record.done - record.accepted));
      end
      check_entries(entries, 1'b0);
    end

    // a 2 MB page splintered into all four banks, one address inside it
    clear_all();
    base = {fresh_tag(), 9'd0} & ~36'h1FF;
    splinters.delete();
    splinters.push_back(make_entry(base + 36'd0, asid, vmid, regime, 1'b0, SIZE_2M));
    splinters.push_back(make_entry(base + 36'd1, asid, vmid, regime, 1'b0, SIZE_2M));
    splinters.push_back(make_entry(base + 36'd6, asid, vmid, regime, 1'b0, SIZE_2M));
    splinters.push_back(make_entry(base + 36'd511, asid, vmid, regime, 1'b0, SIZE_2M));
    splinters.push_back(make_entry(base + 36'd258, asid, vmid, regime, 1'b0, SIZE_2M));
    entries = splinters;
    entries.push_back(make_entry(base + 36'd512, asid, vmid, regime, 1'b0, SIZE_2M));
    entries.push_back(make_entry(base + 36'd1023, asid, vmid, regime, 1'b0, SIZE_2M));
    entries.push_back(make_entry(base + 36'd7, asid ^ 16'h0001, vmid, regime, 1'b0, SIZE_2M));
    entries.push_back(make_entry(base - 36'd1, asid, vmid, regime, 1'b0, 3'd0));
    fill_all(entries);
    check_entries(entries, 1'b1);
    request = make_invalidation(TLBI_ADDRESS, base + 36'd300, base + 36'd300, asid, vmid, regime);
    begin
      invalidation_log_t record;
      invalidate_under_lookups(request, splinters, 100, record);
      note($sformatf("address inside a 2 MB page: done %0d cycles after acceptance", record.done - record.accepted));
      if (record.done - record.accepted < SWEEP_SHORTEST) fail("address invalidation with large pages held did not sweep");
    end
    check_after_invalidation(entries, request, "2 MB splinters");

    // a 1 GB splinter pair
    clear_all();
    base = {fresh_tag(), 9'd0} & ~36'h3FFFF;
    entries.delete();
    entries.push_back(make_entry(base + 36'h12345, asid, vmid, regime, 1'b1, SIZE_1G));
    entries.push_back(make_entry(base + 36'h00002, asid ^ 16'h0011, vmid, regime, 1'b1, 3'd5));
    entries.push_back(make_entry(base + 36'h40003, asid, vmid, regime, 1'b0, SIZE_1G));
    entries.push_back(make_entry(base + 36'h3FFFF, asid, vmid ^ 16'h0002, regime, 1'b0, SIZE_1G));
    fill_all(entries);
    request = make_invalidation(TLBI_ADDRESS, base + 36'h20001, base, asid, vmid, regime);
    begin
      invalidation_log_t record;
      invalidate_under_lookups(request, entries, 100, record);
    end
    check_after_invalidation(entries, request, "1 GB splinters");

    // the lookup filter of every kind, size and global value in every bank
    tag = fresh_tag();
    populate_late_sets(entries, tag, regime, vmid, asid);
    filter_trial(make_invalidation(TLBI_VMID, '0, '0, asid, vmid, regime), entries, "vmid filter");
    filter_trial(make_invalidation(TLBI_ASID, '0, '0, asid, vmid, regime), entries, "asid filter");
    filter_trial(make_invalidation(TLBI_RANGE, make_vpn(0, 120, tag), make_vpn(3, 127, tag), asid, vmid, regime), entries,
                 "range filter");
    filter_trial(make_invalidation(TLBI_ADDRESS, make_vpn(0, 120, tag), '0, asid, vmid, regime), entries, "address filter");

    // the address compare in every way of every bank
    address_one_set_ways(regime, vmid, asid);
    address_every_way(regime, vmid, asid);
  endtask

  // ---------------------------------------------------------------- filter and sweep match
  // Entries of every splintered size and both values of the global bit in the
  // last sets of every bank: inside the criterion, outside it by address, in
  // another VMID and of another ASID.
  function automatic void populate_late_sets(ref translation_t entries[$], input logic [TAG_BITS-1:0] tag,
                                             input logic [REGIME_BITS-1:0] regime, input logic [VMID_BITS-1:0] vmid,
                                             input logic [ASID_BITS-1:0] asid);
    logic [TAG_BITS-1:0]  outside[3];
    logic [ASID_BITS-1:0] owner;
    int                   set;

    outside = '{tag + TAG_BITS'(1), tag + TAG_BITS'(2), tag ^ (TAG_BITS'(1) << 20)};
    entries.delete();
    for (int global_page = 0; global_page < 2; global_page++) begin
      for (int size = 0; size < 3; size++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          set   = 120 + 3 * global_page + size;
          owner = global_page ? asid ^ 16'h0033 : asid;
          entries.push_back(make_entry(make_vpn(bank, set, tag), owner, vmid, regime, 1'(global_page), 3'(size)));
          entries.push_back(make_entry(make_vpn(bank, set, outside[size]), owner, vmid, regime, 1'(global_page), 3'(size)));
          entries.push_back(make_entry(make_vpn(bank, set, tag), owner, vmid ^ 16'h0010, regime, 1'(global_page), 3'(size)));
          if (global_page == 0) entries.push_back(make_entry(make_vpn(bank, set, tag), asid ^ 16'h0005, vmid, regime, 1'b0, 3'(size)));
        end
      end
    end
  endfunction

  // The lookups end long before the sweep reaches the last sets, so only the
  // filter can turn the matching hits into misses.
  task automatic filter_trial(invalidation_t request, translation_t entries[$], string label);
    longint accepted;

    clear_all();
    fill_all(entries);
    tlbi_queue.push_back(request);
    while (!tlbi_open) @(negedge clk);
    accepted = tlbi_current.accepted;
    foreach (entries[index]) begin
      if (invalidation_hits(request, entries[index])) expect_miss(index % 2, key_of(entries[index]));
      else expect_hit(index % 2, entries[index]);
    end
    while (lookup_queue[0].size() > 0 || lookup_queue[1].size() > 0) @(negedge clk);
    note($sformatf("%s: last lookup accepted %0d cycles after acceptance", label, cycle - accepted));
    if (!tlbi_open || cycle - accepted > FILTER_WINDOW) begin
      fail($sformatf("%s: lookups accepted up to %0d cycles after acceptance, open %0d", label, cycle - accepted, tlbi_open));
    end
    while (tlbi_open) @(negedge clk);
    settle(4);
    check_after_invalidation(entries, request, label);
  endtask

  function automatic logic [TAG_BITS-1:0] tag_outside(logic [TAG_BITS-1:0] address_tag);
    logic [TAG_BITS-1:0] tag;
    tag = fresh_tag();
    if (tag[TAG_BITS-1:9] == address_tag[TAG_BITS-1:9]) tag[20] = ~tag[20];
    return tag;
  endfunction

  // One-set address requests, the address entry behind fillers in each way
  task automatic address_one_set_ways(logic [REGIME_BITS-1:0] regime, logic [VMID_BITS-1:0] vmid,
                                      logic [ASID_BITS-1:0] asid);
    translation_t      fillers[$];
    translation_t      entry;
    invalidation_t     request;
    invalidation_log_t record;

    clear_all();
    for (int way = 0; way < WAYS; way++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        fillers.delete();
        for (int index = 0; index < way; index++) begin
          fillers.push_back(make_entry(make_vpn(bank, 88 + way, fresh_tag()), (index % 2) ? asid ^ 16'h0044 : asid, vmid,
                                       regime, 1'(index % 2), 3'd0));
        end
        entry = make_entry(make_vpn(bank, 88 + way, fresh_tag()), asid, vmid, regime, 1'(bank % 2), 3'd0);
        fillers.push_back(entry);
        fill_all(fillers);
        request = make_invalidation(TLBI_ADDRESS, entry.vpn, '0, asid, vmid, regime);
        invalidate(request, record);
        if (record.done - record.accepted != DONE_ONE_SET) begin
          fail($sformatf("one-set address request took %0d cycles", record.done - record.accepted));
        end
        settle(2);
        void'(fillers.pop_back());
        probe_miss(bank % 2, key_of(entry));
        check_entries(fillers, 1'b1);
      end
    end
  endtask

  // Address request sweeping every bank, every size in every way
  task automatic address_every_way(logic [REGIME_BITS-1:0] regime, logic [VMID_BITS-1:0] vmid,
                                   logic [ASID_BITS-1:0] asid);
    translation_t        entries[$];
    invalidation_t       request;
    invalidation_log_t   record;
    logic [TAG_BITS-1:0] address_tag;
    logic [VPN_BITS-1:0] address;
    int                  size;
    int                  global_page;

    clear_all();
    address_tag = fresh_tag();
    address     = make_vpn(2, 64, address_tag);

    // outside the address
    for (int set = 100; set < 103; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          size        = (way + set) % 3;
          global_page = (way + set + bank) % 2;
          entries.push_back(make_entry(make_vpn(bank, set, tag_outside(address_tag)), global_page ? asid ^ 16'h0044 : asid,
                                       vmid, regime, 1'(global_page), 3'(size)));
        end
      end
    end

    // 2 MB splinters of the address behind fillers
    for (int way = 0; way < WAYS; way++) begin
      for (int index = 0; index <= way; index++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          global_page = (way + bank) % 2;
          if (index < way) begin
            entries.push_back(make_entry(make_vpn(bank, 104 + way, tag_outside(address_tag)), asid, vmid, regime, 1'b0,
                                         3'(index % 3)));
          end
          else begin
            entries.push_back(make_entry(make_vpn(bank, 104 + way, address_tag), global_page ? asid ^ 16'h0044 : asid, vmid,
                                         regime, 1'(global_page), SIZE_2M));
          end
        end
      end
    end

    // 1 GB splinters of the address in every way of one set
    for (int way = 0; way < WAYS; way++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [TAG_BITS-1:0] tag;
        tag      = address_tag;
        tag[8:0] = 9'(address_tag[8:0] + 9'(1 + way));
        entries.push_back(make_entry(make_vpn(bank, 112, tag), asid, vmid, regime, 1'((way + bank) % 2), SIZE_1G));
      end
    end
    entries.push_back(make_entry(address, asid, vmid, regime, 1'b0, 3'd0));

    fill_all(entries);
    request = make_invalidation(TLBI_ADDRESS, address, '0, asid, vmid, regime);
    invalidate(request, record);
    note($sformatf("address request over every way: %0d cycles", record.done - record.accepted));
    if (record.done - record.accepted < SWEEP_SHORTEST) fail("address request with large pages in every bank did not sweep");
    settle(4);
    check_after_invalidation(entries, request, "address in every way");
  endtask

  // ---------------------------------------------------------------- tlbi_race
  task automatic test_tlbi_race();
    translation_t        page;
    translation_t        again;
    translation_t        other;
    translation_t        entries[$];
    invalidation_t       request;
    invalidation_log_t   record;
    longint              quiet_length;
    longint              estimate;
    bit                  covered[11];
    int                  attempts[11];
    int                  moved;
    int                  s1_hits;
    longint              older_before;
    longint              accept_cycle;
    longint              count;
    int                  binding;
    int                  unwaited;

    // sweep length with quiet ports
    page = make_entry(make_vpn(1, 77, fresh_tag()), 16'h0042, 16'h0007, 2'd2, 1'b0, 3'd0);
    request = make_invalidation(TLBI_ASID, '0, '0, page.asid, page.vmid, page.regime);
    fill(page);
    settle(2);
    invalidate(request, record);
    settle(2);
    quiet_length = record.done - record.accepted;
    note($sformatf("quiet ASID sweep: %0d cycles", quiet_length));

    // A matching fill offered after acceptance is accepted in each of the
    // last ten cycles before tlbi_done and in the tlbi_done cycle itself. It
    // is dropped in every case, and it never moves tlbi_done.
    foreach (covered[index]) begin
      covered[index]  = 1'b0;
      attempts[index] = 0;
    end
    estimate = quiet_length;
    moved    = 0;
    for (int attempt = 0; attempt < 44; attempt++) begin
      longint fill_cycle;
      int     offset;
      offset = -1;
      for (int index = 0; index <= 10 && offset < 0; index++) begin
        if (!covered[(index + attempt) % 11] && attempts[(index + attempt) % 11] < 5) begin
          offset = (index + attempt) % 11;
        end
      end
      if (offset < 0) break;
      attempts[offset]++;
      page.ppn = $urandom;
      fill(page);
      other = make_entry(make_vpn(offset % BANKS, $urandom % SETS, fresh_tag()), page.asid ^ 16'h0100, page.vmid,
                         page.regime, 1'b0, 3'd0);
      settle(2);
      tlbi_queue.push_back(request);
      while (!tlbi_open) @(negedge clk);
      accept_cycle = tlbi_current.accepted;
      fill(other);
      wait_until(accept_cycle + estimate - offset);
      again     = page;
      again.ppn = $urandom;
      fill(again);
      while (tlbi_open) @(negedge clk);
      while (fill_queue.size() > 0) @(negedge clk);
      fill_cycle = fill_last_accepted;
      settle(2);
      record = tlbi_log[$];
      if (record.done - fill_cycle >= 0 && record.done - fill_cycle <= 10) covered[record.done - fill_cycle] = 1'b1;
      if (record.done - record.accepted != estimate) moved++;
      estimate = record.done - record.accepted;
      note($sformatf("matching fill for offset %0d: accepted %0d, tlbi_done %0d", offset,
                     fill_cycle - record.accepted, record.done - record.accepted));
      if (fill_cycle <= record.done) begin
        probe_miss(0, key_of(page));
        probe_miss(1, key_of(page));
      end
      else probe_hit(1, again);
      probe_hit(0, other);
    end
    note($sformatf("sweeps with a late matching fill whose length differed from the one before: %0d", moved));
    for (int offset = 0; offset <= 10; offset++) begin
      if (!covered[offset]) fail($sformatf("no matching fill was accepted %0d cycles before tlbi_done", offset));
    end

    // matching fills accepted just before an invalidation, with lookups of
    // the page in every cycle around the acceptance
    for (int kind_index = 0; kind_index < 3; kind_index++) begin
      invalidation_t near;
      if (kind_index == 0) near = request;
      else if (kind_index == 1) near = make_invalidation(TLBI_ALL, '0, '0, '0, '0, '0);
      else near = make_invalidation(TLBI_ADDRESS, page.vpn, page.vpn, page.asid, page.vmid, page.regime);
      for (int offset = 0; offset <= 5; offset++) begin
        page.ppn = $urandom;
        fill(page);
        settle(2);
        again     = page;
        again.ppn = $urandom;
        stream_keys[0].delete();
        stream_keys[1].delete();
        stream_keys[0].push_back(key_of(page));
        stream_keys[1].push_back(key_of(page));
        stream_mode[0] = STREAM_KEYS;
        stream_mode[1] = STREAM_KEYS;
        wait_cycles(3);
        fill(again);
        wait_cycles(offset);
        tlbi_queue.push_back(near);
        while (tlbi_queue.size() > 0 || tlbi_open) @(negedge clk);
        wait_cycles(8);
        stream_mode[0] = STREAM_OFF;
        stream_mode[1] = STREAM_OFF;
        settle(2);
        probe_miss(0, key_of(page));
      end
    end

    // A 2 MB splinter of the request's own page reaches an idle port up to
    // four cycles before a one-set address request. Probed in a or later it
    // is dropped, at the port or by its bank. Probed in a-1 or a-2 it is
    // written, its flag rises in a+3 or a+2, and its bank sweeps all sets.
    for (int offset = 0; offset <= 4; offset++) begin
      translation_t        splinter;
      translation_t        near_entry;
      invalidation_t       address;
      logic [VPN_BITS-1:0] base;
      clear_all();
      base     = {fresh_tag(), 9'd0};
      near_entry    = make_entry(base + 36'd20, page.asid, page.vmid, page.regime, 1'b0, 3'd0);
      splinter = make_entry(base + 36'd301, page.asid, page.vmid, page.regime, 1'b0, SIZE_2M);
      address  = make_invalidation(TLBI_ADDRESS, base + 36'd20, base + 36'd20, page.asid, page.vmid, page.regime);
      fill(near_entry);
      settle(2);
      fill(splinter);
      wait_cycles(offset);
      invalidate(address, record);
      settle(2);
      note($sformatf("address request %0d cycles after a 2 MB splinter fill: %0d cycles", offset,
                     record.done - record.accepted));
      if (offset <= 2 && record.done - record.accepted != DONE_ONE_SET) begin
        fail($sformatf("a matching splinter probed at %s moved tlbi_done to a+%0d", cycle_text(2 - offset),
                       record.done - record.accepted));
      end
      if (offset > 2 && record.done - record.accepted < SWEEP_SHORTEST) begin
        fail($sformatf("a matching splinter probed at %s did not make its bank sweep", cycle_text(2 - offset)));
      end
      probe_miss(0, key_of(near_entry));
      probe_miss(1, key_of(splinter));
    end

    // a matching fill offered while walk_fill_ready is low at the acceptance
    s1_hits = 0;
    for (int attempt = 0; attempt < 24 && s1_hits < 3; attempt++) begin
      translation_t blocker;
      int           bank;
      bank    = bank_of(page.vpn);
      blocker = make_entry(make_vpn(bank, $urandom % SETS, fresh_tag()), page.asid ^ 16'h0300, page.vmid, page.regime,
                           1'b0, 3'd0);
      page.ppn = $urandom;
      fill(page);
      settle(2);
      entries.delete();
      entries.push_back(page);
      entries.push_back(blocker);
      stream_keys[0].delete();
      stream_keys[1].delete();
      stream_keys[0].push_back(key_of(random_entry(bank, 5)));
      stream_keys[1].push_back(key_of(random_entry(bank, 6)));
      if (attempt % 2 == 1) begin
        stream_mode[0] = STREAM_KEYS;
        stream_mode[1] = STREAM_KEYS;
      end
      wait_cycles(6 + attempt % 3);
      count = fill_accepted_count;
      again     = page;
      again.ppn = $urandom;
      fill(blocker);
      fill(again);
      while (fill_accepted_count == count) @(negedge clk);
      if (!fill_ready) s1_hits++;
      tlbi_queue.push_back(request);
      while (tlbi_queue.size() > 0) @(negedge clk);
      stream_mode[0] = STREAM_OFF;
      stream_mode[1] = STREAM_OFF;
      settle(2);
      probe_miss(0, key_of(page));
      probe_hit(1, blocker);
    end
    note($sformatf("matching fills offered while walk_fill_ready was low at the acceptance: %0d", s1_hits));
    if (s1_hits == 0) fail("walk_fill_ready was never low when an invalidation was accepted");

    // lookups of the page in every cycle around the clear of an address
    // request, an invalidate-all and the last sets of a sweep
    older_before = older_after_done;
    for (int kind_index = 0; kind_index < 3; kind_index++) begin
      for (int trial = 0; trial < ((kind_index == 2) ? 2 : 5); trial++) begin
        int ports;
        ports = (trial == 0) ? 1 : 2;
        entries.delete();
        page.ppn = $urandom;
        entries.push_back(page);
        for (int index = 0; index < 8; index++) begin
          other = make_entry(make_vpn(index % BANKS, (index < 4) ? 127 : 0, fresh_tag()), page.asid, page.vmid,
                             page.regime, 1'b0, 3'd0);
          entries.push_back(other);
        end
        fill_all(entries);
        if (kind_index == 0) request = make_invalidation(TLBI_ADDRESS, page.vpn, page.vpn, page.asid, page.vmid, page.regime);
        else if (kind_index == 1) request = make_invalidation(TLBI_ALL, '0, '0, '0, '0, '0);
        else request = make_invalidation(TLBI_ASID, '0, '0, page.asid, page.vmid, page.regime);
        stream_keys[0].delete();
        stream_keys[1].delete();
        foreach (entries[index]) begin
          if (ports == 1 || bank_of(entries[index].vpn) == bank_of(page.vpn)) begin
            stream_keys[0].push_back(key_of(entries[index]));
            stream_keys[0].push_back(key_of(page));
            stream_keys[1].push_back(key_of(entries[index]));
            stream_keys[1].push_back(key_of(page));
          end
        end
        if (kind_index == 2) begin
          tlbi_queue.push_back(request);
          while (!tlbi_open) @(negedge clk);
          wait_until(tlbi_current.accepted + quiet_length - 24);
          stream_mode[0] = STREAM_KEYS;
          if (ports == 2) stream_mode[1] = STREAM_KEYS;
        end
        else begin
          stream_mode[0] = STREAM_KEYS;
          if (ports == 2) stream_mode[1] = STREAM_KEYS;
          wait_cycles(10);
          tlbi_queue.push_back(request);
        end
        while (tlbi_queue.size() > 0 || tlbi_open) @(negedge clk);
        wait_cycles(12);
        stream_mode[0] = STREAM_OFF;
        stream_mode[1] = STREAM_OFF;
        settle(2);
        record = tlbi_log[$];
        note($sformatf("kind %0d with %0d ports streaming: tlbi_done %0d cycles after acceptance", request.kind, ports,
                       record.done - record.accepted));
        probe_miss(0, key_of(page));
        foreach (entries[index]) begin
          if (invalidation_hits(request, entries[index])) probe_miss(1, key_of(entries[index]));
        end
      end
    end
    note($sformatf("lookups accepted before an invalidation and answered after its tlbi_done: %0d",
                   older_after_done - older_before));
    if (older_after_done == older_before) fail("no lookup accepted before an invalidation was answered after tlbi_done");

    // fills at the check cycle of the fill port
    binding  = 0;
    unwaited = 0;
    for (int lead = 0; lead <= 1; lead++) begin
      for (int variant = 0; variant < 6; variant++) begin
        older_fill_at_acceptance(lead, variant, binding, unwaited);
      end
    end

    // A matching fill in its check cycle at acceptance is probed late, after
    // the one-set read, and only the bank's own compare drops it. Each bank
    // has its own compare.
    for (int bank = 0; bank < BANKS; bank++) older_fill_at_acceptance(1, 3, binding, unwaited, bank);
    note($sformatf("fills in their check cycle at acceptance whose write held tlbi_done past the figure of its request: %0d",
                   binding));
    if (binding == 0) fail("no fill in its check cycle at acceptance held tlbi_done past the figure of its request");

    // fill probes in a-1 and a, whose write slots are a+1 and a+2
    for (int lead = 2; lead <= 3; lead++) begin
      for (int variant = 0; variant < 2; variant++) begin
        older_fill_at_acceptance(lead, variant, binding, unwaited);
      end
    end
    note($sformatf("fills accepted in the acceptance cycle and probed after a+4 without delaying a one-set request: %0d", unwaited));
    if (unwaited == 0) fail("no fill accepted in the acceptance cycle was written late during a one-set address request");
    binding  = 0;
    unwaited = 0;
    for (int attempt = 0; attempt < 6; attempt++) matching_behind_blocker(attempt, 1'b0, binding, unwaited);
    note($sformatf("matching fills first offered after acceptance and still offered in d-1: %0d, written after tlbi_done: %0d",
                   binding, unwaited));
    if (binding == 0) fail("no matching fill first offered after acceptance was still offered in the cycle before tlbi_done");
    if (unwaited == 0) fail("no matching fill first offered after acceptance was accepted after tlbi_done");
    binding = 0;
    for (int attempt = 0; attempt < 6; attempt++) matching_behind_blocker(attempt, 1'b1, binding, unwaited);
    note($sformatf("stale fills offered in the acceptance cycle whose drop held tlbi_done past the figure of its request: %0d",
                   binding));
    if (binding == 0) fail("no matching fill offered in the acceptance cycle held tlbi_done past the figure of its request");
    check_cycle_ready();

    // splinters probed from a-2 to a+5
    for (int probe = -2; probe <= 5; probe++) splinter_near_acceptance(probe);

    // a 2 MB splinter written at the acceptance edge of an address request
    for (int bank = 0; bank < BANKS; bank++) splinter_at_acceptance(bank, 5);
    splinter_at_acceptance(1, 4);
    splinter_at_acceptance(2, 6);
    splinter_at_acceptance(3, 5, quiet_length);

    // non-matching fills held back to back during a sweep
    clear_all();
    page.ppn = $urandom;
    fill(page);
    settle(2);
    fill_stream_log.delete();
    fill_stream_bank                 = -1;
    fill_stream_template             = page;
    fill_stream_template.asid        = page.asid ^ 16'h0800;
    fill_stream_on                   = 1'b1;
    wait_cycles(4);
    count = fill_accepted_count;
    invalidate(request, record);
    count = fill_accepted_count - count;
    fill_stream_on = 1'b0;
    note($sformatf("sweep under a fill stream: %0d cycles, %0d fills accepted", record.done - record.accepted, count));
    if (count < 16) fail($sformatf("only %0d fills accepted during the sweep", count));
    settle(4);
    check_entries(fill_stream_log, 1'b1);
    probe_miss(0, key_of(page));
  endtask

  // A fill accepted in a-1 (lead 1) is in its check cycle in the acceptance
  // cycle a, so it is older than the invalidation and tlbi_done waits until
  // it is written. A fill accepted in a (lead 0) is checked while the
  // invalidation is open. It is dropped if it matches and otherwise written
  // as if nothing were open, and it never delays tlbi_done. With lookups of
  // its bank on both ports (variants 2, 3 and 5) its probe waits, and its
  // write can come after the 9 cycles of a one-set request. Variants 4 and 5
  // are invalidate-all.
  //
  // At an idle port the probe comes in a-lead+2, so leads 2 and 3 reserve
  // the write slots a+2 and a+1 of the request's bank. The one-set read is
  // due in a+2, so only lead 2 moves it, to a+3, and tlbi_done to a+10. The
  // same read takes the slot a+2 from the probe of a lead 0 fill, which
  // raises walk_fill_ready in a+4.
  task automatic older_fill_at_acceptance(int lead, int variant, inout int binding, inout int unwaited, input int bank = 2);
    translation_t      target;
    translation_t      older;
    invalidation_t     request;
    invalidation_log_t record;
    longint            offered;
    bit                ready_after[2];
    bit                matching;
    bit                busy;
    bit                clear_every;
    longint            rise;
    longint            figure;
    longint            expected;

    clear_all();
    clear_every = (variant >= 4);
    matching    = (variant % 2 == 1) || clear_every;
    busy        = (variant == 2 || variant == 3 || variant == 5);
    target      = make_entry(make_vpn(bank, 40, fresh_tag()), 16'h0051, 16'h0061, 2'd1, 1'b0, 3'd0);
    older       = random_entry(bank, 52);
    if (matching) begin
      older     = target;
      older.ppn = ~target.ppn;
    end
    if (clear_every) request = make_invalidation(TLBI_ALL, '0, '0, '0, '0, '0);
    else request = make_invalidation(TLBI_ADDRESS, target.vpn, target.vpn, target.asid, target.vmid, target.regime);
    figure = clear_every ? DONE_ALL : DONE_ONE_SET;
    fill(target);
    settle(4);

    // fill at an idle port, request lead cycles later
    stream_keys[0].delete();
    stream_keys[1].delete();
    stream_keys[0].push_back(key_of(random_entry(bank, 60)));
    stream_keys[1].push_back(key_of(random_entry(bank, 61)));
    if (busy) begin
      stream_mode[0] = STREAM_KEYS;
      stream_mode[1] = STREAM_KEYS;
      wait_cycles(4);
    end
    while (!fill_ready || !tlbi_ready) @(negedge clk);
    offered = cycle;
    fill(older);
    rise = NEVER;
    for (int step = 0; step <= lead || tlbi_queue.size() > 0 || tlbi_open || rise == NEVER; step++) begin
      if (step == lead) tlbi_queue.push_back(request);
      if (step == 1 || step == 2) ready_after[step - 1] = fill_ready;
      if (step >= 1 && fill_ready && rise == NEVER) rise = cycle;
      @(negedge clk);
    end
    stream_mode[0] = STREAM_OFF;
    stream_mode[1] = STREAM_OFF;
    settle(2);
    record = tlbi_log[$];

    if (fill_last_accepted != offered || record.accepted != offered + lead) begin
      fail($sformatf("older fill case: fill accepted at %0d and request at %0d, expected %0d and %0d", fill_last_accepted,
                     record.accepted, offered, offered + lead));
    end
    if (ready_after[0]) fail("older fill case: walk_fill_ready high in the check cycle");
    if (matching && lead == 0 && !ready_after[1]) fail("matching fill accepted in cycle a was not dropped in its check cycle");
    if (!(matching && lead == 0) && ready_after[1]) fail("older fill case: fill dropped at the port without a matching open invalidation in its check cycle");
    if (lead == 1 && rise + 3 > record.accepted + figure) binding++;
    if (lead == 0 && !matching && !clear_every && rise + 3 > record.accepted + figure) unwaited++;
    if (lead == 0 && record.done - record.accepted != figure) begin
      fail($sformatf("a fill accepted in the acceptance cycle moved tlbi_done to a+%0d", record.done - record.accepted));
    end

    // probe and completion at an idle port
    if (!busy && !clear_every && !(matching && lead == 0)) begin
      expected = (lead == 0) ? record.accepted + 4 : record.accepted - lead + 3;
      if (rise != expected) begin
        fail($sformatf("older fill case: walk_fill_ready rose at a+%0d after a fill accepted at a-%0d, expected a+%0d",
                       rise - record.accepted, lead, expected - record.accepted));
      end
      expected = record.accepted + ((lead == 2) ? DONE_ONE_SET + 1 : DONE_ONE_SET);
      if (record.done != expected) begin
        fail($sformatf("one-set request after a fill accepted at a-%0d: tlbi_done at a+%0d, expected a+%0d", lead,
                       record.done - record.accepted, expected - record.accepted));
      end
    end
    note($sformatf("fill accepted %0d cycles before %s (%s%s): ready again at a+%0d, tlbi_done at a+%0d", lead,
                   clear_every ? "invalidate-all" : "a one-set request", matching ? "matching" : "not matching",
                   busy ? ", bank busy" : "", rise - record.accepted, record.done - record.accepted));
    probe_miss(0, key_of(target));
    if (matching) probe_miss(1, key_of(older));
    else probe_hit(1, older);
  endtask

  // A matching fill waits behind a fill that holds the buffer, while both
  // ports send lookups to that fill's bank and pass over its probe. For a
  // stale fill the blocker is accepted before the request and the matching
  // fill is offered in the acceptance cycle, so tlbi_done waits for its
  // drop, three cycles after its acceptance. The blocker is then probed by
  // a+5, so the drop holds tlbi_done past a+7 of an invalidate-all
  // (attempts 4 and 5) but never past a+9 of a one-set request. Otherwise
  // the blocker is accepted while the one-set request is open, the matching
  // fill is first offered after acceptance, and tlbi_done comes at a+9
  // however late that fill is accepted. It is dropped when accepted up to
  // the tlbi_done cycle and written when accepted after it.
  task automatic matching_behind_blocker(int attempt, bit stale, inout int binding, inout int written);
    translation_t      page;
    translation_t      again;
    translation_t      blocker;
    invalidation_t     request;
    invalidation_log_t record;
    longint            count;
    longint            accepted;
    longint            expected;
    longint            figure;
    bit                clear_every;
    int                bank;

    clear_all();
    page        = make_entry(make_vpn(1, 30 + attempt, fresh_tag()), 16'h0071, 16'h0081, 2'd3, 1'b0, 3'd0);
    bank        = 3;
    blocker     = random_entry(bank, 70 + attempt);
    clear_every = stale && attempt >= 4;
    if (clear_every) request = make_invalidation(TLBI_ALL, '0, '0, '0, '0, '0);
    else request = make_invalidation(TLBI_ADDRESS, page.vpn, page.vpn, page.asid, page.vmid, page.regime);
    figure = clear_every ? DONE_ALL : DONE_ONE_SET;
    fill(page);
    settle(4);
    again     = page;
    again.ppn = ~page.ppn;
    stream_keys[0].delete();
    stream_keys[1].delete();
    stream_keys[0].push_back(key_of(random_entry(bank, 5)));
    stream_keys[1].push_back(key_of(random_entry(bank, 6)));
    stream_mode[0] = STREAM_KEYS;
    stream_mode[1] = STREAM_KEYS;
    wait_cycles(4);

    count = fill_accepted_count;
    if (stale) begin
      while (!fill_ready || !tlbi_ready) @(negedge clk);
      fill(blocker);
      fill(again);
      wait_cycles(1 + attempt % 2);
      tlbi_queue.push_back(request);
      while (!tlbi_open) @(negedge clk);
    end
    else begin
      tlbi_queue.push_back(request);
      while (!tlbi_open) @(negedge clk);
      wait_cycles(attempt % 3);
      fill(blocker);
      fill(again);
    end
    while (fill_accepted_count < count + 2 || tlbi_open) @(negedge clk);
    accepted = fill_last_accepted;
    stream_mode[0] = STREAM_OFF;
    stream_mode[1] = STREAM_OFF;
    settle(2);
    record = tlbi_log[$];

    if (stale) begin
      expected = record.accepted + figure;
      if (accepted + 3 > expected) expected = accepted + 3;
      if (!record.stale_offer) fail("stale fill case: the matching fill was not offered in the acceptance cycle");
      if (record.done != expected) begin
        fail($sformatf("stale fill accepted at a+%0d: tlbi_done at a+%0d, expected a+%0d", accepted - record.accepted,
                       record.done - record.accepted, expected - record.accepted));
      end
      if (accepted + 3 > record.accepted + figure) binding++;
    end
    else begin
      if (record.stale_offer) fail("matching fill case: the matching fill was offered in the acceptance cycle");
      if (record.done - record.accepted != DONE_ONE_SET) begin
        fail($sformatf("a matching fill first offered after acceptance and accepted at a+%0d moved tlbi_done to a+%0d",
                       accepted - record.accepted, record.done - record.accepted));
      end
      if (accepted >= record.done - 1) binding++;
      if (accepted > record.done) written++;
    end
    note($sformatf("%s fill behind a blocker%s: accepted at a+%0d, tlbi_done at a+%0d", stale ? "stale" : "matching",
                   clear_every ? " of invalidate-all" : "", accepted - record.accepted, record.done - record.accepted));
    if (accepted <= record.done) probe_miss(0, key_of(page));
    else probe_hit(0, again);
    if (clear_every) probe_miss(1, key_of(blocker));
    else probe_hit(1, blocker);
  endtask

  // walk_fill_ready around a fill at a quiet port. A fill dropped while a
  // sweep is open holds the buffer for its check cycle only, and a written
  // one also for the cycle of its probe.
  task automatic check_cycle_ready();
    translation_t  page;
    translation_t  other;
    invalidation_t request;
    bit            pattern[2][3];

    clear_all();
    page       = make_entry(make_vpn(0, 11, fresh_tag()), 16'h0091, 16'h00A1, 2'd0, 1'b0, 3'd0);
    other      = page;
    other.vpn  = make_vpn(0, 12, fresh_tag());
    other.asid = page.asid ^ 16'h0400;
    request    = make_invalidation(TLBI_ASID, '0, '0, page.asid, page.vmid, page.regime);
    tlbi_queue.push_back(request);
    while (!tlbi_open) @(negedge clk);
    wait_cycles(20);
    for (int index = 0; index < 2; index++) begin
      if (index == 1) begin
        while (tlbi_open) @(negedge clk);
        settle(2);
      end
      while (!fill_ready) @(negedge clk);
      fill(index == 0 ? page : other);
      for (int step = 0; step < 3; step++) begin
        @(negedge clk);
        pattern[index][step] = fill_ready;
      end
      if (index == 0 && !tlbi_open) fail("check cycle ready case: the sweep closed before the fill");
    end
    settle(2);
    note($sformatf("walk_fill_ready after a dropped fill %0d%0d%0d, after a written fill %0d%0d%0d", pattern[0][0],
                   pattern[0][1], pattern[0][2], pattern[1][0], pattern[1][1], pattern[1][2]));
    if (pattern[0][0] || !pattern[0][1] || !pattern[0][2]) fail("a dropped fill did not hold the buffer for exactly its check cycle");
    if (pattern[1][0] || pattern[1][1] || !pattern[1][2]) fail("a written fill at a quiet port did not take three cycles");
    probe_miss(0, key_of(page));
    probe_hit(1, other);
  endtask

  // A splinter that does not match a one-set address request reaches an
  // idle port so that its probe is at the bank pins in a+probe, and it is
  // written at the edge that ends a+probe+3. Probes in a-2 and a-1 raise
  // its bank's large_held in a+2 or a+3, after the engine read the flags in
  // a+1, and the bank sweeps all sets. A probe in a or later compares the
  // splinter with the open request, so the rise from a+4 on is ignored and
  // tlbi_done comes at a+9. An entry of the request's own page is then
  // written in that bank after tlbi_done, in a set that a sweep started
  // late would reach later, and must stay.
  task automatic splinter_near_acceptance(int probe);
    translation_t        target;
    translation_t        splinter;
    translation_t        late;
    invalidation_t       address;
    invalidation_log_t   record;
    logic [VPN_BITS-1:0] base;
    longint              offered;
    longint              accepted;
    longint              length;

    clear_all();
    base     = {fresh_tag(), 9'd0};
    target   = make_entry(base + 36'd40, 16'h00B2, 16'h0032, 2'd1, 1'b0, 3'd0);
    splinter = make_entry(make_vpn(2, 9, fresh_tag()), 16'h00B3, 16'h0032, 2'd1, 1'b0, SIZE_2M);
    late     = make_entry(base + 36'd162, 16'h00B2, 16'h0032, 2'd1, 1'b0, SIZE_2M);
    address  = make_invalidation(TLBI_ADDRESS, target.vpn, '0, target.asid, target.vmid, target.regime);
    fill(target);
    settle(4);

    // splinter accepted in a+probe-2, before, with or after the request
    while (!fill_ready || !tlbi_ready) @(negedge clk);
    traced.delete();
    traced_count = fill_accepted_count;
    tracing      = 1'b1;
    offered      = cycle;
    if (probe <= 2) fill(splinter);
    wait_until(offered + 2 - probe);
    tlbi_queue.push_back(address);
    while (!tlbi_open) @(negedge clk);
    accepted = tlbi_current.accepted;
    if (probe > 2) begin
      wait_until(accepted + probe - 2);
      fill(splinter);
    end
    while (tlbi_open || traced.size() == 0 || traced[0].ready_again == NEVER) @(negedge clk);
    tracing = 1'b0;
    record  = tlbi_log[$];
    length  = record.done - record.accepted;
    if (probe >= 0) fill(late);
    settle(2);

    // walk_fill_ready again in t+3 shows the probe in t+2
    if (traced[0].accepted != accepted + probe - 2 || traced[0].ready_again != traced[0].accepted + 3) begin
      fail($sformatf("splinter near acceptance: accepted at %s with walk_fill_ready again %0d cycles later, expected %s and 3",
                     cycle_text(traced[0].accepted - accepted), traced[0].ready_again - traced[0].accepted,
                     cycle_text(probe - 2)));
    end
    note($sformatf("2 MB splinter probed at %s of a one-set request: tlbi_done at a+%0d", cycle_text(probe), length));
    if (probe < 0 && length < SWEEP_SHORTEST) begin
      fail($sformatf("a splinter probed at %s and written at the edge that ends a+%0d did not make its bank sweep",
                     cycle_text(probe), probe + 3));
    end
    if (probe >= 0 && length != DONE_ONE_SET) begin
      fail($sformatf("a splinter probed at %s and written at the edge that ends a+%0d moved tlbi_done to a+%0d",
                     cycle_text(probe), probe + 3, length));
    end
    probe_miss(0, key_of(target));
    probe_hit(1, splinter);
    if (probe >= 0) begin
      wait_cycles(SWEEP_LIMIT + 16);
      probe_hit(0, late);
    end
  endtask

  // The splinter shares its 2 MB page with the entry in set 0 and sits in set
  // 1 of the same bank. Accepted at a-lead with the bank idle, it is checked
  // at a-lead+1, probed at a-lead+2 and written at the end of a-lead+5, so a
  // lead of 5 writes it at the acceptance edge a. Its bank's large_held is
  // then low in a and high in a+1, where the engine starts the sweep. With
  // quiet ports that bank sweeps all sets from a+1 like the quiet ASID sweep
  // of quiet_length cycles, and a one-set start upgraded later would end
  // after it.
  task automatic splinter_at_acceptance(int bank, int lead, longint quiet_length = 0);
    translation_t        near_entry;
    translation_t        splinter;
    translation_t        other;
    invalidation_t       address;
    invalidation_log_t   record;
    logic [VPN_BITS-1:0] base;
    longint              offered;
    bit                  ready_after[3];

    clear_all();
    base       = {fresh_tag(), 9'd0};
    near_entry = make_entry(base + VPN_BITS'(bank), 16'h00A1, 16'h0031, 2'd1, 1'b0, 3'd0);
    splinter   = make_entry(base + VPN_BITS'(4 + bank), 16'h00A1, 16'h0031, 2'd1, 1'b0, SIZE_2M);
    other      = make_entry(make_vpn(bank, 2, fresh_tag()), 16'h00A1, 16'h0031, 2'd1, 1'b0, 3'd0);
    address    = make_invalidation(TLBI_ADDRESS, near_entry.vpn, '0, 16'h00A1, 16'h0031, 2'd1);
    fill(near_entry);
    fill(other);
    settle(4);

    // fill at an idle port, request at its cycle
    while (!fill_ready || !tlbi_ready) @(negedge clk);
    offered = cycle;
    fill(splinter);
    for (int step = 0; step < 3; step++) begin
      @(negedge clk);
      ready_after[step] = fill_ready;
    end
    wait_until(offered + lead);
    tlbi_queue.push_back(address);
    stream_keys[0].delete();
    stream_keys[1].delete();
    stream_keys[0].push_back(key_of(splinter));
    stream_keys[1].push_back(key_of(near_entry));
    stream_keys[1].push_back(key_of(splinter));
    if (quiet_length == 0) begin
      stream_mode[0] = STREAM_KEYS;
      stream_mode[1] = STREAM_KEYS;
    end
    while (tlbi_queue.size() > 0 || tlbi_open) @(negedge clk);
    stream_mode[0] = STREAM_OFF;
    stream_mode[1] = STREAM_OFF;
    settle(2);
    record = tlbi_log[$];

    if (fill_last_accepted != offered || record.accepted != offered + lead) begin
      fail($sformatf("splinter case: fill accepted at %0d and request at %0d, expected %0d and %0d", fill_last_accepted,
                     record.accepted, offered, offered + lead));
    end
    if (ready_after[0] || ready_after[1] || !ready_after[2]) begin
      fail("splinter case: the fill was not probed in the cycle after its check cycle");
    end
    note($sformatf("2 MB splinter in bank %0d accepted %0d cycles before the address request%s: tlbi_done after %0d cycles",
                   bank, lead, (quiet_length == 0) ? "" : " at quiet ports", record.done - record.accepted));
    if (record.done - record.accepted < SWEEP_SHORTEST) fail("splinter case: the bank holding the splinter was not swept");
    if (quiet_length != 0 && record.done - record.accepted != quiet_length) begin
      fail($sformatf("splinter case at quiet ports: tlbi_done after %0d cycles, expected %0d as for a sweep from a+1",
                     record.done - record.accepted, quiet_length));
    end
    probe_miss(0, key_of(splinter));
    probe_miss(1, key_of(near_entry));
    probe_hit(0, other);
  endtask

  // ---------------------------------------------------------------- parity
  task automatic arm_upset(logic [63:0] word, logic [63:0] flip);
    stlb_sram_fault_pkg::match_word = word;
    stlb_sram_fault_pkg::flip_mask  = flip;
    stlb_sram_fault_pkg::armed      = 1'b1;
  endtask

  task automatic disarm_upset();
    stlb_sram_fault_pkg::armed = 1'b0;
  endtask

  // Fills an entry whose tag or data word is written with bits flipped.
  task automatic fill_with_upset(translation_t entry, bit data_macro, logic [63:0] flip, bit corrupt,
                                 output translation_t stored);
    stored = data_macro ? entry : tag_upset(entry, flip);
    if (data_macro && !corrupt) begin
      stored.ppn  = entry.ppn ^ flip[31:0];
      stored.attr = entry.attr ^ flip[37:32];
      stored.size = entry.size ^ flip[40:38];
    end
    arm_upset(data_macro ? data_word(entry) : tag_word(entry), flip);
    fill_upset(entry, stored, corrupt);
    settle(6);
    disarm_upset();
  endtask

  task automatic check_errors_register();
    ring_access(1'b0, RING_REG_ERRORS, 8'h00);
  endtask

  task automatic test_parity();
    translation_t first;
    translation_t second;
    translation_t stored;
    translation_t fillers[$];
    translation_t batch[$];
    logic [63:0]  flip;
    int           set;
    int           tag_bits[5];
    int           data_bits[8];

    tag_bits  = '{TAG_PARITY_LOW, TAG_PARITY_HIGH, 3, 33, 61};
    data_bits = '{0, 17, 31, 32, 37, 38, 40, DATA_PARITY_BIT};

    // two ways match after an ASID upset, same channel (ways 0 and 1)
    set    = 11;
    first  = make_entry(make_vpn(0, set, fresh_tag()), 16'h0004, 16'h0031, 2'd1, 1'b0, 3'd0);
    second = first;
    second.asid = 16'h0005;
    second.ppn  = ~first.ppn;
    fill(first);
    settle(2);
    flip = (64'd1 << ASID_LSB) | (64'd1 << TAG_PARITY_LOW);
    fill_with_upset(second, 1'b0, flip, 1'b0, stored);
    if (key_of(stored) != key_of(first)) fail("bench upset did not turn the second key into the first");
    expect_error(0, key_of(first));
    settle(2);
    probe_miss(1, key_of(first));
    probe_miss(0, key_of(second));
    check_errors_register();

    // opposite channels (ways 0 and 4)
    set    = 12;
    first  = make_entry(make_vpn(1, set, fresh_tag()), 16'h0004, 16'h0031, 2'd1, 1'b0, 3'd0);
    second = first;
    second.asid = 16'h0005;
    fillers.delete();
    for (int index = 0; index < 3; index++) fillers.push_back(random_entry(1, set));
    fill(first);
    settle(2);
    fill_all(fillers);
    fill_with_upset(second, 1'b0, flip, 1'b0, stored);
    check_entries(fillers, 1'b1);
    expect_error(1, key_of(first));
    settle(2);
    check_entries(fillers, 1'b1);
    probe_miss(0, key_of(first));
    fill(first);
    settle(2);
    probe_hit(1, first);
    check_errors_register();

    // tag parity errors in one way
    foreach (tag_bits[index]) begin
      int bit_index;
      bit_index = tag_bits[index];
      first = random_entry(index % BANKS, 20 + index);
      fill_with_upset(first, 1'b0, 64'd1 << bit_index, 1'b1, stored);
      if (bit_index >= TAG_PARITY_LOW) begin
        expect_error(index % 2, key_of(first));
        settle(2);
        probe_miss(1 - index % 2, key_of(first));
      end
      else begin
        probe_miss(index % 2, key_of(first));
        expect_error(1 - index % 2, key_of(stored));
        settle(2);
        probe_miss(index % 2, key_of(stored));
      end
    end
    check_errors_register();

    // data parity errors and flips that parity does not see
    foreach (data_bits[index]) begin
      int bit_index;
      bit_index = data_bits[index];
      first  = random_entry(index % BANKS, 30 + index);
      other_in_set(first, second);
      fill(second);
      fill_with_upset(first, 1'b1, 64'd1 << bit_index, 1'b1, stored);
      expect_error(index % 2, key_of(first));
      settle(2);
      probe_miss(1 - index % 2, key_of(first));
      probe_hit(index % 2, second);
    end
    for (int index = 0; index < 3; index++) begin
      logic [63:0] spare_flip;
      spare_flip = 64'd1 << (42 + index * 9);
      first = random_entry(index, 40 + index);
      fill_with_upset(first, 1'b1, spare_flip, 1'b0, stored);
      probe_hit(index % 2, first);
      first = random_entry(index, 44 + index);
      fill_with_upset(first, 1'b1, (64'd1 << (ATTR_LSB + index)) | (64'd1 << DATA_PARITY_BIT), 1'b0, stored);
      lookup(index % 2, key_of(first), EXPECT_HIT, hit_result(stored));
      settle(2);
    end
    check_errors_register();

    // a global fill beside a non-global entry of another ASID
    first  = random_entry(2, 50);
    second = first;
    second.global_page = 1'b1;
    second.asid        = first.asid ^ 16'h0001;
    second.ppn         = ~first.ppn;
    fill(first);
    fill(second);
    settle(2);
    lookup(0, key_with_asid(first, first.asid ^ 16'h0020), EXPECT_HIT, hit_result(second));
    settle(2);
    expect_error(1, key_of(first));
    settle(2);
    probe_miss(0, key_with_asid(first, first.asid ^ 16'h0020));
    probe_miss(1, key_of(first));
    check_errors_register();

    // two errors in one cycle, one on each port
    first  = random_entry(0, 60);
    second = random_entry(1, 60);
    second.ppn  = first.ppn;
    second.attr = first.attr;
    second.size = first.size;
    arm_upset(data_word(first), 64'd1 << 9);
    fill_upset(first, first, 1'b1);
    fill_upset(second, second, 1'b1);
    settle(6);
    disarm_upset();
    expect_error(0, key_of(first));
    expect_error(1, key_of(second));
    settle(2);
    check_errors_register();

    // an error while lookups are disabled still clears the ways, uncounted
    first = random_entry(3, 61);
    fill_with_upset(first, 1'b1, 64'd1 << 4, 1'b1, stored);
    ring_access(1'b1, RING_REG_CONTROL, 8'h01);
    wait_cycles(4);
    probe_miss(0, key_of(first));
    ring_access(1'b1, RING_REG_CONTROL, 8'h00);
    wait_cycles(4);
    probe_miss(1, key_of(first));
    check_errors_register();

    // one parity bit flipped in every way of every bank
    parity_every_way();

    // the counter saturates and a write clears it
    batch.delete();
    for (int index = 0; index < 8; index++) begin
      translation_t entry;
      entry = random_entry(index % BANKS, 70 + index);
      if (index > 0) begin
        entry.ppn  = batch[0].ppn;
        entry.attr = batch[0].attr;
        entry.size = batch[0].size;
      end
      batch.push_back(entry);
    end
    for (int round = 0; round < 33; round++) begin
      arm_upset(data_word(batch[0]), 64'd1 << (round % 32));
      foreach (batch[index]) fill_upset(batch[index], batch[index], 1'b1);
      settle(6);
      disarm_upset();
      foreach (batch[index]) expect_error(index % 2, key_of(batch[index]));
      settle(2);
      if (round == 16) check_errors_register();
    end
    check_errors_register();
    ring_access(1'b1, RING_REG_ERRORS, 8'h5A);
    check_errors_register();
    arm_upset(data_word(batch[0]), 64'd1 << 2);
    fill_upset(batch[0], batch[0], 1'b1);
    settle(6);
    disarm_upset();
    expect_error(0, key_of(batch[0]));
    settle(2);
    check_errors_register();
  endtask

  // Fillers in empty sets put the upset entry in each way in turn.
  task automatic parity_every_way();
    translation_t fillers[$];
    translation_t entry;
    translation_t stored;
    logic [63:0]  flips[3];
    int           set;

    flips = '{64'd1 << TAG_PARITY_LOW, 64'd1 << TAG_PARITY_HIGH, 64'd1 << DATA_PARITY_BIT};
    for (int check = 0; check < 3; check++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          for (int index = 0; index < way; index++) fillers.push_back(random_entry(bank, 80 + 8 * check + way));
        end
      end
    end
    fill_all(fillers);

    for (int check = 0; check < 3; check++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          set   = 80 + 8 * check + way;
          entry = random_entry(bank, set);
          fill_with_upset(entry, check == 2, flips[check], 1'b1, stored);
          if (key_of(stored) != key_of(entry)) fail("bench upset of a parity bit changed the key");
          expect_error(bank % 2, key_of(entry));
          settle(2);
          probe_miss(1 - bank % 2, key_of(entry));

          // forwarding over the bad word left in the way
          entry = random_entry(bank, set);
          fill_then_forward(entry);
          fillers.push_back(entry);
        end
      end
      check_errors_register();
    end
    check_entries(fillers, 1'b1);
  endtask

  // The fill is probed two cycles after its acceptance, and the lookup
  // reaches the bank one slot after the probe.
  task automatic fill_then_forward(translation_t entry);
    settle(2);
    while (!fill_ready) @(negedge clk);
    fill(entry);
    wait_cycles(2);
    expect_hit(bank_of(entry.vpn) % 2, entry);
    settle(2);
  endtask

  task automatic other_in_set(translation_t entry, output translation_t other);
    other = random_entry(bank_of(entry.vpn), set_of(entry.vpn));
  endtask

  // ---------------------------------------------------------------- ring writes across short core resets
  localparam int RING_RESET_TRIALS = 128;
  localparam int RING_AFTER_TRIALS = 32;
  localparam int WRITE_REFUSED     = 0;
  localparam int WRITE_TAKEN       = 1;
  localparam int WRITE_CLEARED     = 2;
  localparam int WRITE_WRONG       = 3;

  real ring_period = 4.0;
  real timed_rise  = 0.0;

  // The same time or a little later, at least 30 ps from every rising edge
  // of a clock, so that the bench and the design sample an input alike.
  // The edges of clk come at clk_low + k clk_period and those of ring_clk
  // at 3.7 ns + k ring_period.
  function automatic real clear_of_edges(real at, real first_edge, real period);
    real phase;
    phase = at - first_edge - period * $floor((at - first_edge) / period);
    if (phase < 0.03) return at + 0.05;
    if (phase > period - 0.03) return at + 0.08;
    return at;
  endfunction

  function automatic real clear_of_clk(real at);
    return clear_of_edges(at, clk_low, clk_period);
  endfunction

  function automatic real clear_of_ring_clk(real at);
    return clear_of_edges(at, 3.7, ring_period);
  endfunction

  // On a request rst_n falls pulse_fall ns later, stays low across
  // pulse_edges rising edges of clk and rises pulse_rise ns after the last
  // of them. This is a process of its own, started by a flag, because a
  // forked task that reads a task's variables, or a named event, makes the
  // bench several times slower to build.
  real pulse_fall    = 0.0;
  int  pulse_edges   = 1;
  real pulse_rise    = 0.0;
  bit  pulse_request = 1'b0;

  always begin
    wait (pulse_request);
    pulse_request = 1'b0;
    #(pulse_fall);
    rst_n = 1'b0;
    repeat (pulse_edges) @(posedge clk);
    #(pulse_rise);
    timed_rise = $realtime;
    rst_n      = 1'b1;
  end

  task automatic reset_pulse_timed(real fall_delay, int low_edges, real rise_delay);
    pulse_fall    = fall_delay;
    pulse_edges   = low_edges;
    pulse_rise    = rise_delay;
    pulse_request = 1'b1;
  endtask

  // A request driven from now on, one byte every ring_clk period, in place
  // of the falling-edge driver.
  task automatic ring_drive_direct(logic [7:0] byte0, logic [7:0] byte1, logic [7:0] byte2);
    ring_direct   = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data  = byte0;
    #(ring_period);
    ring_in_data  = byte1;
    #(ring_period);
    ring_in_data  = byte2;
    #(ring_period);
    ring_in_valid = 1'b0;
    ring_direct   = 1'b0;
  endtask

  // The reply and a read-back of a write whose handshake met a core reset.
  // Either the reply carries the error and the register its reset value 0,
  // or the reply is normal and the register holds the written value. A
  // write that the core can perform before the reset reaches the registers
  // may also return its normal reply and leave the reset value. The node
  // raises its request at the ring_clk edge after the one that takes the
  // last byte. The core writes at the third clk edge after that at the
  // earliest, and the reset reaches the registers at the fourth clk edge
  // after rst_n falls, so this needs a fall less than 2.3 ns before the
  // request.
  task automatic check_write_pair(logic [7:0] address, logic [7:0] value, real request_time, real fall_time,
                                  string label, output int outcome);
    bit           got;
    bit           error;
    logic [7:0]   read;
    ring_packet_t packet;
    bit           refused;
    bit           normal;
    bit           early;

    ring_wait_packet(RING_REPLY + 8, got, packet);
    while (!rst_n) @(negedge clk);
    while ($realtime < timed_rise + RING_CORE_RESTART * ring_period) @(negedge ring_clk);
    ring_read_value(address, error, read);
    refused = got && packet.byte0 == 8'hC0 && packet.byte1 == address && packet.byte2 == 8'h00;
    normal  = got && packet.byte0 == 8'h80 && packet.byte1 == address && packet.byte2 == value;
    early   = fall_time > request_time - 2.3;
    if (error) outcome = WRITE_WRONG;
    else if (refused && read == 8'h00) outcome = WRITE_REFUSED;
    else if (normal && read == value) outcome = WRITE_TAKEN;
    else if (normal && read == 8'h00 && early) outcome = WRITE_CLEARED;
    else outcome = WRITE_WRONG;
    if (!got) fail($sformatf("%s: no reply", label));
    else if (outcome == WRITE_WRONG) begin
      fail($sformatf("%s: reply %02h %02h %02h, then 0x%02h reads %02h (error %0b)", label, packet.byte0, packet.byte1,
                     packet.byte2, address, read, error));
    end
    if (address == RING_REG_SCRATCH) model.scratch = read;
    else begin
      model.control      = read;
      model.fill_disable = read[1];
    end
  endtask

  // The next fill follows CONTROL[1] as the read-back returned it.
  task automatic fill_after_control(logic [7:0] control, string label);
    translation_t entry;
    traced.delete();
    traced_count = fill_accepted_count;
    tracing      = 1'b1;
    entry        = random_entry($urandom % BANKS, $urandom % SETS);
    fill(entry);
    settle(4);
    tracing = 1'b0;
    foreach (traced[index]) begin
      traced[index].dropped = control[1];
      traced[index].present = !control[1];
    end
    check_traced(label, 1);
    if (control[1]) write_control(8'h00);
  endtask

  // Writes of SCRATCH whose first byte arrives at 1,000.7 ns while rst_n is
  // low from 1,008.5 to 1,009.4 ns, across one rising edge of clk, and the
  // same case moved by whole clk periods, 183 at a time. The 36 moves put
  // the ring_clk edge that takes the first byte from 0.05 to 3.93 ns after
  // it, at most 0.13 ns apart. Then writes of SCRATCH and CONTROL, each with a core reset
  // of 1 to 8 clk cycles falling 5 to 11 cycles after its first byte, at
  // random phases of both clocks. Last, writes whose first byte arrives
  // exactly RING_CORE_RESTART ring_clk periods after rst_n rises, which
  // are handled normally.
  task automatic core_reset_ring_writes();
    localparam int    TRACED_MOVES  = 36;
    localparam string OUTCOMES [4] = '{"refused", "taken", "taken and then cleared", "wrong"};
    int           outcome;
    int           counts [2][4];
    int           traced_counts [4];
    bit           got;
    bit           error;
    logic [7:0]   read;
    logic [7:0]   address;
    logic [7:0]   data;
    logic [7:0]   value;
    int           edges;
    real          edge_time;
    real          first;
    real          fall;
    ring_packet_t packet;
    string        label;

    // the traced case and its moves
    traced_counts = '{0, 0, 0, 0};
    for (int move = 0; move < TRACED_MOVES; move++) begin
      first = 1000.7 + 183 * move * clk_period;
      if ($realtime > first - 1.0) fail($sformatf("bench: the traced ring write at %.3f ns comes too late", first));
      #(first - $realtime);
      edge_time = 3.7 + ring_period * $ceil((first - 3.7) / ring_period);
      reset_pulse_timed(7.8, 1, 0.057);
      ring_drive_direct(8'h40, RING_REG_SCRATCH, 8'hBD);
      label = $sformatf("SCRATCH write at %.3f ns taken by ring_clk %.3f ns later, rst_n low from %.3f to %.3f ns", first,
                        edge_time - first, first + 7.8, timed_rise);
      check_write_pair(RING_REG_SCRATCH, 8'hBD, edge_time + 3.0 * ring_period, first + 7.8, label, outcome);
      if (reset_rise - reset_fall != 1) fail($sformatf("%s: rst_n low across %0d clk edges", label, reset_rise - reset_fall));
      if (move == 0) note($sformatf("%s: %s", label, OUTCOMES[outcome]));
      traced_counts[outcome]++;
    end
    note($sformatf("traced SCRATCH write at %0d ring_clk phases: %0d refused, %0d taken, %0d taken and cleared, %0d wrong",
                   TRACED_MOVES, traced_counts[0], traced_counts[1], traced_counts[2], traced_counts[3]));

    // random phases and lengths
    foreach (counts[register]) counts[register] = '{0, 0, 0, 0};
    for (int trial = 0; trial < RING_RESET_TRIALS; trial++) begin
      bit control;
      control = trial % 2;
      address = control ? RING_REG_CONTROL : RING_REG_SCRATCH;
      data    = control ? 8'h02 : 8'(1 + $urandom % 255);
      value   = control ? 8'h02 : data;
      edges   = 1 + $urandom % 8;
      wait_ring_cycles($urandom % 4);
      @(posedge ring_clk);
      edge_time = $realtime;
      #(0.2 + ($urandom % 3600) / 1000.0);
      first = $realtime;
      fall  = clear_of_clk(first + clk_period * (5.0 + ($urandom % 6001) / 1000.0)) - first;
      reset_pulse_timed(fall, edges, 0.05 + ($urandom % 950) / 1000.0);
      ring_drive_direct({2'b01, 6'd0}, address, data);
      label = $sformatf("%s write %0d with a core reset of %0d edges %.3f ns after its first byte",
                        control ? "CONTROL" : "SCRATCH", trial, edges, fall);
      check_write_pair(address, value, edge_time + 4.0 * ring_period, first + fall, label, outcome);
      counts[control][outcome]++;
      if (control && outcome != WRITE_WRONG) fill_after_control(model.control, label);
    end
    note($sformatf("ring writes across core resets: SCRATCH %0d refused, %0d taken, %0d taken and cleared, %0d wrong",
                   counts[0][0], counts[0][1], counts[0][2], counts[0][3]));
    note($sformatf("ring writes across core resets: CONTROL %0d refused, %0d taken, %0d taken and cleared, %0d wrong",
                   counts[1][0], counts[1][1], counts[1][2], counts[1][3]));
    note($sformatf("ring writes across core resets: %0d of %0d wrong", counts[0][3] + counts[1][3], RING_RESET_TRIALS));

    // first byte RING_CORE_RESTART ring_clk periods after rst_n rises
    for (int trial = 0; trial < RING_AFTER_TRIALS; trial++) begin
      bit control;
      control = (trial % 4 == 3);
      address = control ? RING_REG_CONTROL : RING_REG_SCRATCH;
      data    = control ? 8'h02 : model.scratch ^ 8'(1 + $urandom % 255);
      value   = control ? 8'h02 : data;
      edges   = 1 + $urandom % 24;
      @(negedge clk);
      #(($urandom % 1000) / 1000.0);
      reset_pulse_timed(clear_of_clk($realtime + 0.1) - $realtime, edges, 0.05 + ($urandom % 950) / 1000.0);
      @(posedge rst_n);
      #(clear_of_ring_clk(timed_rise + RING_CORE_RESTART * ring_period) - $realtime);
      ring_drive_direct({2'b01, 6'd0}, address, data);
      ring_wait_packet(RING_REPLY + 8, got, packet);
      label = $sformatf("%s write %0d ring_clk periods after a core reset of %0d edges", control ? "CONTROL" : "SCRATCH",
                        RING_CORE_RESTART, edges);
      if (!got || packet.byte0 != 8'h80 || packet.byte1 != address || packet.byte2 != value) begin
        fail($sformatf("%s: reply %02h %02h %02h, expected 80 %02h %02h", label, packet.byte0, packet.byte1, packet.byte2,
                       address, value));
      end
      ring_read_value(address, error, read);
      if (error || read != value) fail($sformatf("%s: 0x%02h reads %02h (error %0b)", label, address, read, error));
      if (address == RING_REG_SCRATCH) model.scratch = read;
      else begin
        model.control      = read;
        model.fill_disable = read[1];
        fill_after_control(read, label);
      end
    end
  endtask

  // ---------------------------------------------------------------- quiet window after a core reset
  // In the design the ring registers take no request until 15 quiet cycles
  // have passed behind the reset chain, 18 clk edges after rst_n rises, and
  // the node sees core_ready two ring_clk edges later. A write whose first
  // byte is taken 13.25 ns after the rise of a core reset meets a core that
  // is not ready at its handshake and is refused, and one taken 17.25 ns
  // after the rise is served. These are figures of the design and not of
  // the interface, which allows either outcome before RING_CORE_RESTART
  // ring_clk periods. They hold the quiet window to within four cycles.
  localparam int  QUIET_TRIALS = 16;
  localparam real QUIET_EARLY  = 13.25;
  localparam real QUIET_SERVED = 17.25;

  task automatic core_reset_quiet_window();
    bit           got;
    bit           error;
    bit           served;
    logic [7:0]   read;
    logic [7:0]   data;
    ring_packet_t packet;
    real          taken_at;
    real          rise;
    real          fall;
    int           edges;
    int           counts [2];

    counts = '{0, 0};
    for (int trial = 0; trial < QUIET_TRIALS; trial++) begin
      served = trial % 2;
      edges  = 1 + $urandom % 8;
      data   = model.scratch ^ 8'(1 + $urandom % 255);

      // rst_n rises a set time before a ring_clk edge that takes the first byte
      wait_ring_cycles($urandom % 3);
      @(posedge ring_clk);
      taken_at = $realtime + 8.0 * ring_period;
      rise     = clear_of_clk(taken_at - (served ? QUIET_SERVED : QUIET_EARLY) - ($urandom % 3) * 0.1);
      fall     = clear_of_clk(rise - clk_period * (edges + 0.1));
      #(fall - $realtime);
      rst_n = 1'b0;
      #(rise - fall);
      rst_n = 1'b1;
      #(taken_at - 2.5 - $realtime);
      ring_drive_direct(8'h40, RING_REG_SCRATCH, data);
      ring_wait_packet(RING_REPLY + 8, got, packet);
      while ($realtime < rise + RING_CORE_RESTART * ring_period) @(negedge ring_clk);
      ring_read_value(RING_REG_SCRATCH, error, read);
      if (served && (!got || packet.byte0 != 8'h80 || packet.byte2 != data || error || read != data)) begin
        fail($sformatf("write taken %.3f ns after a core reset of %0d edges rose: reply %02h %02h %02h, then SCRATCH reads %02h, expected it served",
                       taken_at - rise, edges, packet.byte0, packet.byte1, packet.byte2, read));
      end
      if (!served && (!got || packet.byte0 != 8'hC0 || packet.byte2 != 8'h00 || error || read != 8'h00)) begin
        fail($sformatf("write taken %.3f ns after a core reset of %0d edges rose: reply %02h %02h %02h, then SCRATCH reads %02h, expected it refused",
                       taken_at - rise, edges, packet.byte0, packet.byte1, packet.byte2, read));
      end
      model.scratch = read;
      if (got && packet.byte0 == 8'h80) counts[1]++;
      else counts[0]++;
    end
    note($sformatf("writes taken %.2f and %.2f ns after a core reset rose: %0d refused, %0d served", QUIET_EARLY,
                   QUIET_SERVED, counts[0], counts[1]));
  endtask

  // ---------------------------------------------------------------- core_reset
  task automatic test_core_reset();
    int           first;
    translation_t entries[$];
    translation_t entry;
    translation_t global_entry;
    translation_t large_entry;

    core_reset_ring_writes();
    core_reset_quiet_window();

    for (int round = 0; round < 3; round++) begin
      entries.delete();
      for (int index = 0; index < 24; index++) entries.push_back(random_entry(index % BANKS, $urandom % SETS));
      large_entry = make_entry(make_vpn(2, 9, fresh_tag()), 16'h0001, 16'h0002, 2'd0, 1'b0, SIZE_2M);
      entries.push_back(large_entry);
      fill_all(entries);
      ring_access(1'b1, RING_REG_SCRATCH, 8'h3C + 8'(round));

      // an error so that ERRORS is not zero
      entry                    = random_entry(1, 99);
      global_entry             = entry;
      global_entry.global_page = 1'b1;
      global_entry.asid        = entry.asid ^ 16'h0001;
      fill(entry);
      fill(global_entry);
      settle(2);
      expect_error(0, key_of(entry));
      settle(2);
      check_errors_register();
      ring_access(1'b0, RING_REG_STATUS, 8'h00);
      if (round == 1) ring_access(1'b1, RING_REG_CONTROL, 8'h01);

      // every requester keeps valid high
      stream_keys[0].delete();
      stream_keys[1].delete();
      foreach (entries[index]) begin
        stream_keys[0].push_back(key_of(entries[index]));
        stream_keys[1].push_back(key_of(entries[index]));
      end
      stream_mode[0]       = STREAM_KEYS;
      stream_mode[1]       = STREAM_KEYS;
      fill_stream_template = random_entry(0, 0);
      fill_stream_bank     = -1;
      fill_stream_on       = 1'b1;
      tlbi_stream_on       = 1'b1;
      l2_percent           = 70;
      wait_cycles(60 + round * 37);
      if (round == 2) begin
        while (!(tlbi_valid && tlbi_ready)) @(negedge clk);
      end

      // reset in the middle of the traffic
      first = first_ready_transfers;
      core_reset_pulse(160);
      while (!(request_ready[0] && request_ready[1] && fill_ready && tlbi_ready)) @(negedge clk);
      wait_cycles(80);
      if (first_ready_transfers - first != 4) begin
        fail($sformatf("%0d of four ports took a transfer in their first ready cycle after the reset",
                       first_ready_transfers - first));
      end
      tlbi_stream_on = 1'b0;
      fill_stream_on = 1'b0;
      stream_mode[0] = STREAM_OFF;
      stream_mode[1] = STREAM_OFF;
      l2_percent     = 30;
      settle(8);

      // registers and entries after the reset
      ring_access(1'b0, RING_REG_SCRATCH, 8'h00);
      ring_access(1'b0, RING_REG_CONTROL, 8'h00);
      ring_access(1'b0, RING_REG_ERRORS, 8'h00);
      ring_access(1'b0, RING_REG_STATUS, 8'h00);
      ring_access(1'b0, RING_REG_ID, 8'h00);
      check_entries(entries, 1'b0);
      fill(entries[0]);
      settle(2);
      probe_hit(0, entries[0]);
    end

    // ring accesses while the core reset is held
    fork
      core_reset_pulse(400);
    join_none
    wait_cycles(RING_CORE_WAIT + 4);
    ring_access(1'b0, RING_REG_ID, 8'h00, 1'b1);
    ring_access(1'b1, RING_REG_SCRATCH, 8'h77, 1'b1);
    ring_forward(8'h02, RING_REG_ID, 8'h00);
    while (!rst_n) @(negedge clk);
    wait_cycles(READY_RISE + 4);
    ring_access(1'b0, RING_REG_SCRATCH, 8'h00);
    ring_access(1'b0, RING_REG_ID, 8'h00);
    probe_miss(0, key_of(entries[0]));

    // pulses of one to three clk edges, idle and under traffic
    for (int low_cycles = 1; low_cycles <= 3; low_cycles++) begin
      short_core_reset(low_cycles, 1'b0);
      short_core_reset(low_cycles, 1'b1);
    end
  endtask

  // ---------------------------------------------------------------- short core resets
  localparam int    TRACE_CYCLES     = 24;
  localparam string READY_NAMES [4]  = '{"itlb_req_ready", "dtlb_req_ready", "walk_fill_ready", "tlbi_req_ready"};
  localparam string VALID_NAMES [3]  = '{"itlb_rsp_valid", "dtlb_rsp_valid", "tlbi_done"};

  bit trace_ready    [TRACE_CYCLES][4];
  bit trace_response [TRACE_CYCLES][3];

  // Sampled at the falling edge, so step k holds what the monitor sees in
  // cycle fall + k.
  function automatic void trace_ports(int step);
    trace_ready[step][0]    = request_ready[0];
    trace_ready[step][1]    = request_ready[1];
    trace_ready[step][2]    = fill_ready;
    trace_ready[step][3]    = tlbi_ready;
    trace_response[step][0] = response_valid[0];
    trace_response[step][1] = response_valid[1];
    trace_response[step][2] = tlbi_done;
  endfunction

  // A core reset across low_cycles rising edges of clk, with every port idle
  // or with lookups on both ports and fills in flight, then the traffic that
  // follows it against the model.
  task automatic short_core_reset(int low_cycles, bit busy);
    translation_t old_entries[$];
    translation_t new_entries[$];
    string        label;
    longint       fall;
    longint       rise;
    int           last_step;
    int           start[4];
    int           stop[4];
    int           all_low_first;
    int           all_low_last;
    int           first;
    int           counted;
    bit           run_found;

    if (busy) label = $sformatf("%0d-cycle core reset under traffic", low_cycles);
    else label = $sformatf("%0d-cycle core reset while idle", low_cycles);
    last_step = low_cycles + READY_RISE + 2;

    // entries and registers before the reset
    for (int bank = 0; bank < BANKS; bank++) old_entries.push_back(random_entry(bank, $urandom % SETS));
    old_entries.push_back(make_entry(make_vpn(3, 17, fresh_tag()), 16'h0011, 16'h0022, 2'd1, 1'b0, SIZE_2M));
    fill_all(old_entries);
    check_entries(old_entries, 1'b1);
    ring_access(1'b1, RING_REG_SCRATCH, 8'hA0 + 8'(low_cycles));
    ring_access(1'b0, RING_REG_STATUS, 8'h00);

    // lookups and fills in flight
    if (busy) begin
      stream_keys[0].delete();
      stream_keys[1].delete();
      foreach (old_entries[index]) begin
        stream_keys[0].push_back(key_of(old_entries[index]));
        stream_keys[1].push_back(key_of(old_entries[index]));
      end
      fill_stream_log.delete();
      fill_stream_template = random_entry(0, 0);
      fill_stream_bank     = -1;
      stream_mode[0]       = STREAM_KEYS;
      stream_mode[1]       = STREAM_KEYS;
      fill_stream_on       = 1'b1;
      l2_percent           = 70;
      wait_cycles(30 + 7 * low_cycles);
    end

    // pulse and port trace
    @(negedge clk);
    fall  = cycle;
    first = first_ready_transfers;
    if (!tlbi_ready || tlbi_open) fail($sformatf("%s: tlbi_req_ready low before the reset", label));
    if (!busy && (!idle() || !request_ready[0] || !request_ready[1] || !fill_ready)) begin
      fail($sformatf("%s: ports not idle before the reset", label));
    end
    if (busy && (lookup_flight[0].size() == 0 || lookup_flight[1].size() == 0 || cycle - fill_last_accepted > 8)) begin
      fail($sformatf("%s: lookups in flight %0d and %0d, last fill accepted %0d cycles earlier", label,
                     lookup_flight[0].size(), lookup_flight[1].size(), cycle - fill_last_accepted));
    end
    trace_ports(0);
    #(0.2);
    rst_n = 1'b0;
    for (int step = 1; step <= low_cycles; step++) begin
      @(negedge clk);
      trace_ports(step);
    end
    #(0.3);
    rst_n = 1'b1;
    rise = fall + low_cycles;
    for (int step = low_cycles + 1; step <= last_step; step++) begin
      @(negedge clk);
      trace_ports(step);
    end
    if (reset_fall != fall || reset_rise != rise || cycle != fall + last_step) begin
      fail($sformatf("%s: bench saw rst_n fall at %0d and rise at %0d, driven at %0d and %0d", label, reset_fall,
                     reset_rise, fall, rise));
    end

    // readies low through the window, high again within the limit
    all_low_first = 0;
    all_low_last  = last_step;
    foreach (start[index]) begin
      run_found = !trace_ready[READY_FALL][index];
      start[index] = READY_FALL;
      stop[index]  = READY_FALL;
      while (run_found && start[index] > 0 && !trace_ready[start[index] - 1][index]) start[index]--;
      while (run_found && stop[index] < last_step && !trace_ready[stop[index] + 1][index]) stop[index]++;
      if (!run_found || stop[index] < low_cycles + READY_HOLD) begin
        fail($sformatf("%s: %s high %0d to %0d cycles after rst_n fell", label, READY_NAMES[index], READY_FALL,
                       low_cycles + READY_HOLD));
      end
      else if (stop[index] >= low_cycles + READY_RISE) begin
        fail($sformatf("%s: %s still low %0d cycles after rst_n rose", label, READY_NAMES[index], READY_RISE));
      end
      if (!busy) begin
        for (int step = 0; step <= last_step; step++) begin
          if (trace_ready[step][index] != (step < start[index] || step > stop[index])) begin
            fail($sformatf("%s: %s falls more than once, %0d cycles after rst_n fell", label, READY_NAMES[index], step));
            break;
          end
        end
      end
      if (start[index] > all_low_first) all_low_first = start[index];
      if (stop[index] < all_low_last) all_low_last = stop[index];
    end
    note($sformatf("%s: readies low from fall + %0d, %0d, %0d, %0d to rise + %0d, %0d, %0d, %0d", label, start[0], start[1],
                   start[2], start[3], stop[0] - low_cycles, stop[1] - low_cycles, stop[2] - low_cycles,
                   stop[3] - low_cycles));

    // no response while the readies are held low
    for (int step = 0; step <= last_step; step++) begin
      foreach (VALID_NAMES[index]) begin
        if (trace_response[step][index] && (!busy || (step >= all_low_first && step <= all_low_last))) begin
          fail($sformatf("%s: %s high %0d cycles after rst_n fell", label, VALID_NAMES[index], step));
        end
      end
    end

    // traffic that meets the first ready cycle
    if (busy) begin
      wait_cycles(8);
      if (first_ready_transfers - first != 3) begin
        fail($sformatf("%s: %0d of three busy ports took a transfer in their first ready cycle", label,
                       first_ready_transfers - first));
      end
      stream_mode[0] = STREAM_OFF;
      stream_mode[1] = STREAM_OFF;
      fill_stream_on = 1'b0;
      l2_percent     = 30;
    end
    settle(8);

    // registers after the reset
    ring_access(1'b0, RING_REG_SCRATCH, 8'h00);
    ring_access(1'b0, RING_REG_STATUS, 8'h00);

    // stream fills hit only when accepted after the fall of the readies
    if (busy) begin
      if (fill_stream_log.size() < 8) fail($sformatf("%s: only %0d stream fills", label, fill_stream_log.size()));
      foreach (fill_stream_log[index]) lookup(index % 2, key_of(fill_stream_log[index]));
      settle(8);
    end

    // old entries miss, new ones hit, one lookup at a time
    // Each bank keeps to one port, since a lookup that follows one of the
    // other port to its bank within ten cycles counts as contended.
    counted = uncontended_count;
    foreach (old_entries[index]) probe_miss(bank_of(old_entries[index].vpn) % 2, key_of(old_entries[index]));
    foreach (old_entries[index]) begin
      new_entries.push_back(random_entry(bank_of(old_entries[index].vpn), set_of(old_entries[index].vpn)));
    end
    fill_all(new_entries);
    wait_cycles(20);
    foreach (new_entries[index]) probe_hit(1 - bank_of(new_entries[index].vpn) % 2, new_entries[index]);
    foreach (old_entries[index]) probe_miss(bank_of(old_entries[index].vpn) % 2, key_of(old_entries[index]));
    if (uncontended_count - counted != 3 * old_entries.size()) begin
      fail($sformatf("%s: %0d of %0d single lookups had their latency checked", label, uncontended_count - counted,
                     3 * old_entries.size()));
    end
  endtask

  // ---------------------------------------------------------------- ring
  task automatic test_ring();
    translation_t entries[$];
    translation_t large_entry;
    bit           error;
    logic [7:0]   value;
    bit           got;
    ring_packet_t packet;
    longint       last_cycle;
    longint       first_clk;
    logic [7:0]   values[7];
    logic [7:0]   read_only[3];
    logic [7:0]   outside[8];
    int           ring_errors;
    int           ring_answers;
    longint       reset_target;
    int           reset_offset;

    values    = '{8'hA5, 8'h5A, 8'hFF, 8'h00, 8'h01, 8'h80, 8'h3C};
    read_only = '{RING_REG_ID, RING_REG_CONFIG, RING_REG_STATUS};
    outside   = '{8'h06, 8'h07, 8'h08, 8'h10, 8'h45, 8'h80, 8'hFE, 8'hFF};

    // every register read after reset
    ring_access(1'b0, RING_REG_ID, 8'h00);
    ring_access(1'b0, RING_REG_CONFIG, 8'h00);
    ring_access(1'b0, RING_REG_STATUS, 8'h00);
    ring_access(1'b0, RING_REG_ERRORS, 8'h00);
    ring_access(1'b0, RING_REG_CONTROL, 8'h00);
    ring_access(1'b0, RING_REG_SCRATCH, 8'h00);
    ring_read_value(RING_REG_CONFIG, error, value);
    if (error || value != {4'(BANKS), 4'(WAYS)}) fail($sformatf("CONFIG reads %02h", value));

    // read and write registers
    foreach (values[index]) begin
      ring_access(1'b1, RING_REG_SCRATCH, values[index]);
      ring_access(1'b0, RING_REG_SCRATCH, 8'h00);
    end
    for (int position = 0; position < 8; position++) begin
      ring_access(1'b1, RING_REG_SCRATCH, 8'h01 << position);
    end
    ring_access(1'b1, RING_REG_ERRORS, 8'hFF);
    ring_access(1'b0, RING_REG_ERRORS, 8'h00);

    // read-only registers and addresses outside the map
    foreach (read_only[index]) begin
      ring_access(1'b1, read_only[index], 8'hFF);
      ring_access(1'b0, read_only[index], 8'h00);
    end
    foreach (outside[index]) begin
      ring_access(1'b0, outside[index], 8'h00);
      ring_access(1'b1, outside[index], 8'h3C);
    end
    ring_access(1'b0, RING_REG_SCRATCH, 8'h00);

    // lookup disable
    for (int index = 0; index < 8; index++) entries.push_back(random_entry(index % BANKS, $urandom % SETS));
    fill_all(entries);
    check_entries(entries, 1'b1);
    stream_keys[0].delete();
    stream_keys[1].delete();
    foreach (entries[index]) begin
      stream_keys[0].push_back(key_of(entries[index]));
      stream_keys[1].push_back(key_of(entries[index]));
    end
    stream_mode[0] = STREAM_KEYS;
    stream_mode[1] = STREAM_KEYS;
    ring_access(1'b1, RING_REG_CONTROL, 8'hFF);
    wait_cycles(40);
    ring_access(1'b0, RING_REG_CONTROL, 8'h00);
    ring_access(1'b1, RING_REG_CONTROL, 8'hFE);
    wait_cycles(40);
    stream_mode[0] = STREAM_OFF;
    stream_mode[1] = STREAM_OFF;
    settle(4);
    ring_access(1'b1, RING_REG_CONTROL, 8'h03);
    wait_cycles(4);
    check_entries(entries, 1'b0);
    ring_access(1'b1, RING_REG_CONTROL, 8'h00);
    wait_cycles(4);
    check_entries(entries, 1'b1);

    // large_held flags
    for (int bank = 0; bank < BANKS; bank++) begin
      large_entry = make_entry(make_vpn(bank, 3 + bank, fresh_tag()), 16'h0011, 16'h0022, 2'd3, 1'b0, 3'(1 + bank));
      fill(large_entry);
      settle(4);
      ring_access(1'b0, RING_REG_STATUS, 8'h00);
    end
    clear_all();
    ring_access(1'b0, RING_REG_STATUS, 8'h00);
    large_entry = make_entry(make_vpn(2, 3, fresh_tag()), 16'h0011, 16'h0022, 2'd3, 1'b0, SIZE_2M);
    fill(large_entry);
    settle(4);
    ring_access(1'b0, RING_REG_STATUS, 8'h00);

    // STATUS[0] while an invalidation is open
    tlbi_queue.push_back(make_invalidation(TLBI_VMID, '0, '0, '0, 16'h0999, 2'd0));
    while (!tlbi_open) @(negedge clk);
    ring_send(8'h00, RING_REG_STATUS, 8'h00, last_cycle, first_clk);
    ring_wait_packet(RING_REPLY + 8, got, packet);
    if (!got) fail("no reply to STATUS read");
    else if (!tlbi_open) fail("bench: invalidation closed before the STATUS reply");
    else if (packet.byte2 != 8'h09 || packet.byte0 != 8'h80) fail($sformatf("STATUS during a sweep reads %02h %02h", packet.byte0, packet.byte2));
    settle(4);
    ring_access(1'b0, RING_REG_STATUS, 8'h00);

    // forwarding of requests and replies for other nodes
    ring_forward(8'h02, RING_REG_SCRATCH, 8'h00);
    ring_forward(8'h41, RING_REG_SCRATCH, 8'h99);
    ring_forward(8'h3F, 8'hC3, 8'h5A);
    ring_forward(8'h7F, 8'h00, 8'hFF);
    ring_forward(8'h80, RING_REG_ID, 8'h5B);
    ring_forward(8'hC0, 8'h77, 8'h00);
    ring_forward(8'hBF, 8'h12, 8'h34);
    ring_access(1'b0, RING_REG_SCRATCH, 8'h00);

    // two packets back to back pass
    ring_send_queue.push_back({1'b1, 8'h05});
    ring_send_queue.push_back({1'b1, 8'h01});
    ring_send_queue.push_back({1'b1, 8'h02});
    ring_send_queue.push_back({1'b1, 8'h80});
    ring_send_queue.push_back({1'b1, 8'h04});
    ring_send_queue.push_back({1'b1, 8'h05});
    wait_ring_cycles(12);
    if (ring_received.size() != 2) fail($sformatf("%0d of two back-to-back packets forwarded", ring_received.size()));
    else begin
      if (ring_received[0].byte0 != 8'h04 || ring_received[0].byte2 != 8'h02) fail("first back-to-back packet altered");
      if (ring_received[1].byte0 != 8'h80 || ring_received[1].byte2 != 8'h05) fail("second back-to-back packet altered");
      if (ring_received[1].first_cycle != ring_received[0].first_cycle + 3) fail("back-to-back packets not consecutive");
    end
    ring_received.delete();

    // bytes that arrive while a request is held are discarded
    ring_send_queue.push_back({1'b1, 8'h00});
    ring_send_queue.push_back({1'b1, RING_REG_SCRATCH});
    ring_send_queue.push_back({1'b1, 8'h00});
    ring_send_queue.push_back({1'b1, 8'h03});
    ring_send_queue.push_back({1'b1, 8'h44});
    ring_send_queue.push_back({1'b1, 8'h55});
    ring_send_queue.push_back({1'b1, 8'h40});
    ring_send_queue.push_back({1'b1, RING_REG_SCRATCH});
    ring_send_queue.push_back({1'b1, 8'hEE});
    ring_wait_packet(RING_REPLY + 12, got, packet);
    if (!got) fail("no reply while extra bytes arrived");
    else if (packet.byte0 != 8'h80 || packet.byte1 != RING_REG_SCRATCH || packet.byte2 != model.scratch) begin
      fail($sformatf("reply %02h %02h %02h while extra bytes arrived", packet.byte0, packet.byte1, packet.byte2));
    end
    ring_expect_silence(20);
    ring_access(1'b0, RING_REG_SCRATCH, 8'h00);

    // a request right after the last byte of a reply
    ring_send(8'h40, RING_REG_SCRATCH, 8'h6D, last_cycle, first_clk);
    ring_wait_packet(RING_REPLY + 8, got, packet);
    model.scratch = 8'h6D;
    if (!got || packet.byte2 != 8'h6D) fail("write of SCRATCH not answered");
    ring_send_queue.push_back({1'b1, 8'h00});
    ring_send_queue.push_back({1'b1, RING_REG_SCRATCH});
    ring_send_queue.push_back({1'b1, 8'h00});
    ring_wait_packet(RING_REPLY + 8, got, packet);
    if (!got || packet.byte2 != 8'h6D || packet.byte0 != 8'h80) fail("request right after a reply not answered");
    ring_expect_silence(4);

    // core resets around a ring handshake
    // A reset that lands after the access gives the normal reply, so either
    // reply is accepted, and the offsets must reach both.
    ring_errors = 0;
    ring_answers = 0;
    for (int offset = 0; offset < 12; offset++) begin
      reset_target = ring_sent_count + 2;
      reset_offset = offset;
      fork
        reset_after_bytes(reset_target, reset_offset);
      join_none
      ring_send(8'h00, RING_REG_ID, 8'h00, last_cycle, first_clk);
      ring_wait_packet(RING_REPLY + 8, got, packet);
      if (!got) fail($sformatf("no ring reply with a core reset %0d cycles into the request", offset));
      else if (packet.byte0 == 8'hC0 && packet.byte1 == RING_REG_ID && packet.byte2 == 8'h00) ring_errors++;
      else if (packet.byte0 == 8'h80 && packet.byte1 == RING_REG_ID && packet.byte2 == RING_ID_VALUE) ring_answers++;
      else fail($sformatf("ring reply %02h %02h %02h with a core reset in the handshake", packet.byte0, packet.byte1,
                          packet.byte2));
      while (rst_n) @(negedge clk);
      while (!rst_n) @(negedge clk);
      wait_cycles(READY_RISE + 4);
      ring_expect_silence(2);
    end
    note($sformatf("core resets in a ring handshake: %0d error replies, %0d finished accesses", ring_errors, ring_answers));
    if (ring_errors == 0 || ring_answers == 0) fail("core resets in a ring handshake did not reach both outcomes");
    ring_access(1'b0, RING_REG_SCRATCH, 8'h00);

    // accesses during a core reset get error replies
    fork
      core_reset_pulse(900);
    join_none
    wait_cycles(RING_CORE_WAIT + 2);
    ring_access(1'b0, RING_REG_ID, 8'h00, 1'b1);
    ring_access(1'b0, RING_REG_SCRATCH, 8'h00, 1'b1);
    ring_access(1'b1, RING_REG_SCRATCH, 8'h12, 1'b1);
    ring_access(1'b1, RING_REG_CONTROL, 8'h01, 1'b1);
    ring_forward(8'h01, RING_REG_SCRATCH, 8'h00);

    // a ring reset inside the core reset, then an access
    ring_reset_pulse(8);
    ring_access(1'b0, RING_REG_ID, 8'h00, 1'b1);
    if (rst_n) fail("bench: core reset ended before the ring accesses");
    while (!rst_n) @(negedge clk);
    wait_cycles(READY_RISE + 4);
    ring_access(1'b0, RING_REG_SCRATCH, 8'h00);
    ring_access(1'b0, RING_REG_CONTROL, 8'h00);
    ring_access(1'b0, RING_REG_STATUS, 8'h00);
    ring_access(1'b0, RING_REG_ID, 8'h00);
  endtask

  // A core reset a number of clk cycles after a count of ring bytes sent.
  task automatic reset_after_bytes(longint target, int offset);
    while (ring_sent_count < target) begin
      @(posedge ring_clk);
      #(0.01);
    end
    wait_cycles(offset);
    core_reset_pulse(40);
  endtask

  // ---------------------------------------------------------------- ring_reset
  task automatic ring_reset_pulse(int low_cycles);
    ring_send_queue.delete();
    @(negedge ring_clk);
    #(0.7);
    ring_rst_n = 1'b0;
    wait_ring_cycles(low_cycles);
    #(0.9);
    ring_rst_n = 1'b1;
    wait_ring_cycles(RING_RESTART);
  endtask

  // A short ring reset lands in the handshake of a SCRATCH access while
  // lookups and fills run. The node discards the bytes of the first two ring
  // cycles after ring_rst_n rises and reads the next byte as the start of a
  // packet, so a request sent in the first cycle loses two bytes and its last
  // byte heads the packet that follows. A request sent in the third cycle is
  // the first that the node serves.
  task automatic ring_reset_in_handshake();
    localparam int DISCARDED = 2;
    bit           got;
    ring_packet_t packet;
    longint       last_cycle;
    longint       first_clk;
    bit           error;
    logic [7:0]   value;
    int           trial;

    fill_stream_log.delete();
    fill_stream_template = random_entry(0, 0);
    fill_stream_bank     = -1;
    trial                = 0;
    for (int start = 1; start <= DISCARDED + 1; start += DISCARDED) begin
      for (int low = 1; low <= 3; low += 2) begin
        for (int lead = 0; lead <= 4; lead++) begin
          bit         write;
          logic [7:0] previous;
          logic [7:0] written;
          write    = ((lead + low + start) % 2 == 1);
          previous = model.scratch;
          written  = previous ^ (8'h21 << (trial % 3));
          trial++;

          // request, then the reset a few ring cycles after its last byte
          fill_stream_on = 1'b1;
          ring_send({1'b0, write, 6'd0}, RING_REG_SCRATCH, write ? written : 8'h00, last_cycle, first_clk);
          @(negedge ring_clk);
          wait_ring_cycles(lead);
          #(0.7);
          ring_rst_n = 1'b0;
          wait_ring_cycles(low);

          // next request, its first byte in ring cycle 'start' after the rise
          repeat (start - 1) ring_send_queue.push_back(9'h000);
          ring_send_queue.push_back({1'b1, 8'h00});
          ring_send_queue.push_back({1'b1, RING_REG_SCRATCH});
          ring_send_queue.push_back({1'b1, 8'h00});
          if (start <= DISCARDED) begin
            ring_send_queue.push_back({1'b1, RING_REG_ID});
            ring_send_queue.push_back({1'b1, 8'h77});
          end
          #(0.9);
          ring_rst_n     = 1'b1;
          fill_stream_on = 1'b0;

          // exactly one reply, to the request that the node read
          ring_wait_packet(RING_REPLY + 16, got, packet);
          if (!got) begin
            fail($sformatf("no reply to a request %0d ring cycles after a ring reset (lead %0d, low %0d)", start, lead,
                           low));
          end
          else if (start <= DISCARDED) begin
            if (packet.byte0 != 8'h80 || packet.byte1 != RING_REG_ID || packet.byte2 != RING_ID_VALUE) begin
              fail($sformatf("request cut by the end of a ring reset: reply %02h %02h %02h, expected 80 %02h %02h",
                             packet.byte0, packet.byte1, packet.byte2, RING_REG_ID, RING_ID_VALUE));
            end
          end
          else begin
            if (packet.byte0 != 8'h80 || packet.byte1 != RING_REG_SCRATCH ||
                (packet.byte2 != previous && !(write && packet.byte2 == written))) begin
              fail($sformatf("first request after a ring reset in a %s: reply %02h %02h %02h (SCRATCH was %02h)",
                             write ? "write" : "read", packet.byte0, packet.byte1, packet.byte2, previous));
            end
            if (packet.first_cycle - ring_last_in_cycle > RING_REPLY) begin
              fail($sformatf("reply after a ring reset started %0d ring cycles after the request",
                             packet.first_cycle - ring_last_in_cycle));
            end
            model.scratch = packet.byte2;
          end
          ring_expect_silence(RING_REPLY);

          // the dropped access left SCRATCH alone, or wrote it
          ring_read_value(RING_REG_SCRATCH, error, value);
          if (error || (value != previous && !(write && value == written))) begin
            fail($sformatf("SCRATCH reads %02h after a %s cut by a ring reset (was %02h)", value,
                           write ? "write" : "read", previous));
          end
          model.scratch = value;
        end
      end
    end

    // the fills made during the resets all went in; the lookup streams are
    // still on, so the hits are checked when the caller settles
    while (fill_queue.size() > 0 || model.fills_unseen()) @(negedge clk);
    wait_cycles(8);
    if (fill_stream_log.size() < 40) fail($sformatf("only %0d fills ran during the ring resets", fill_stream_log.size()));
    foreach (fill_stream_log[index]) begin
      expect_hit(index % 2, fill_stream_log[index]);
      wait_cycles(1);
    end
  endtask

  task automatic test_ring_reset();
    translation_t entries[$];
    bit           error;
    logic [7:0]   value;
    bit           got;
    ring_packet_t packet;
    longint       last_cycle;
    longint       first_clk;

    // core traffic that must not notice the ring resets
    for (int index = 0; index < 24; index++) entries.push_back(random_entry(index % BANKS, $urandom % SETS));
    fill_all(entries);
    stream_keys[0].delete();
    stream_keys[1].delete();
    foreach (entries[index]) begin
      stream_keys[0].push_back(key_of(entries[index]));
      stream_keys[1].push_back(key_of(entries[index]));
    end
    stream_percent[0] = 70;
    stream_percent[1] = 70;
    stream_mode[0]    = STREAM_KEYS;
    stream_mode[1]    = STREAM_KEYS;
    l2_percent        = 60;

    ring_access(1'b1, RING_REG_SCRATCH, 8'h5C);

    // reset while the request bytes arrive
    for (int cut = 1; cut <= 4; cut++) begin
      longint target;
      target = ring_sent_count + 1 + (cut - 1) % 2;
      ring_send_queue.push_back({1'b1, (cut > 2) ? 8'h40 : 8'h00});
      ring_send_queue.push_back({1'b1, RING_REG_SCRATCH});
      ring_send_queue.push_back({1'b1, 8'h11});
      while (ring_sent_count < target) begin
        @(posedge ring_clk);
        #(0.01);
      end
      ring_reset_pulse(8);
      ring_expect_silence(2);
      ring_access(1'b0, RING_REG_SCRATCH, 8'h00);
    end

    // reset at the consuming edge and after it
    for (int lead = 0; lead < 4; lead++) begin
      @(negedge ring_clk);
      ring_send_queue.push_back({1'b1, 8'h00});
      ring_send_queue.push_back({1'b1, RING_REG_SCRATCH});
      ring_send_queue.push_back({1'b1, 8'h00});
      wait_ring_cycles(lead);
      #(0.7);
      ring_rst_n = 1'b0;
      wait_ring_cycles(2);
      #(0.9);
      ring_rst_n = 1'b1;
      ring_expect_silence(RING_RESTART + 10);
      ring_access(1'b0, RING_REG_SCRATCH, 8'h00);
    end

    // reset while the core side handles a read, then a write
    for (int delay = 1; delay <= 6; delay++) begin
      ring_send(8'h00, RING_REG_SCRATCH, 8'h00, last_cycle, first_clk);
      wait_ring_cycles(delay);
      ring_reset_pulse(6 + delay);
      ring_received.delete();
      ring_access(1'b0, RING_REG_SCRATCH, 8'h00);
    end
    for (int delay = 1; delay <= 6; delay++) begin
      logic [7:0] previous_scratch;
      previous_scratch = model.scratch;
      ring_send(8'h40, RING_REG_SCRATCH, 8'h90 + 8'(delay), last_cycle, first_clk);
      wait_ring_cycles(delay);
      ring_reset_pulse(8);
      ring_received.delete();
      ring_read_value(RING_REG_SCRATCH, error, value);
      if (error || (value != previous_scratch && value != 8'h90 + 8'(delay))) begin
        fail($sformatf("SCRATCH reads %02h after a write cut by a ring reset (old %02h, new %02h)", value, previous_scratch,
                       8'h90 + 8'(delay)));
      end
      model.scratch = value;
    end

    // reset while the reply leaves ring_out
    for (int delay = 0; delay <= 2; delay++) begin
      ring_send(8'h00, RING_REG_ID, 8'h00, last_cycle, first_clk);
      while (!ring_out_valid) @(negedge ring_clk);
      wait_ring_cycles(delay);
      ring_reset_pulse(5);
      ring_received.delete();
      ring_access(1'b0, RING_REG_ID, 8'h00);
    end

    // reset while a packet for another node passes
    ring_send_queue.push_back({1'b1, 8'h05});
    ring_send_queue.push_back({1'b1, 8'h01});
    ring_send_queue.push_back({1'b1, 8'h02});
    wait_ring_cycles(2);
    ring_reset_pulse(10);
    ring_received.delete();
    ring_forward(8'h05, 8'h01, 8'h02);

    // long reset, then the first access allowed
    ring_reset_pulse(40);
    ring_access(1'b1, RING_REG_SCRATCH, 8'hC7);
    ring_access(1'b0, RING_REG_SCRATCH, 8'h00);
    ring_access(1'b0, RING_REG_ID, 8'h00);

    // reset inside a handshake, next request at once
    ring_reset_in_handshake();

    stream_mode[0]    = STREAM_OFF;
    stream_mode[1]    = STREAM_OFF;
    stream_percent[0] = 100;
    stream_percent[1] = 100;
    settle(4);
    check_entries(entries, 1'b1);
    ring_access(1'b0, RING_REG_ERRORS, 8'h00);
  endtask

  // ---------------------------------------------------------------- l2_pipe
  task automatic test_l2_pipe();
    translation_t entries[$];
    longint       checked_before;
    longint       held_before;
    int           densities[8];

    densities      = '{100, 0, 50, 10, 90, 100, 0, 30};
    checked_before = l2_checked;
    held_before    = l2_held;
    for (int index = 0; index < 8; index++) entries.push_back(random_entry(index % BANKS, $urandom % SETS));
    fill_all(entries);
    stream_keys[0].delete();
    foreach (entries[index]) stream_keys[0].push_back(key_of(entries[index]));
    stream_percent[0] = 30;
    stream_mode[0]    = STREAM_KEYS;
    foreach (densities[index]) begin
      l2_percent = densities[index];
      l2_pattern = index % 3;
      wait_cycles(300);
    end
    l2_pattern = 0;
    for (int index = 0; index < 200; index++) begin
      l2_percent = (index % 3 == 0) ? 0 : 100;
      wait_cycles(1 + index % 4);
    end
    l2_percent        = 0;
    stream_mode[0]    = STREAM_OFF;
    stream_percent[0] = 100;
    settle(4);
    note($sformatf("L2 transfers checked %0d, held cycles checked %0d", l2_checked - checked_before, l2_held - held_before));
    if (l2_checked - checked_before < 1000 || l2_held - held_before < 300) fail("L2 pipe run checked too little");
  endtask

  // ---------------------------------------------------------------- sweep_fills
  task automatic test_sweep_fills();
    translation_t         entries[$];
    invalidation_t        request;
    invalidation_log_t    record;
    logic [ASID_BITS-1:0] asid;
    logic [VMID_BITS-1:0] vmid;
    longint               count;

    asid = 16'h0AB0;
    vmid = 16'h0CD0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int kind_index = 0; kind_index < 4; kind_index++) begin
        clear_all();
        entries.delete();
        for (int index = 0; index < 16; index++) begin
          entries.push_back(make_entry(make_vpn(index % BANKS, $urandom % SETS, fresh_tag()),
                                       (index % 2) ? asid : asid + 16'd1, (index % 4 < 2) ? vmid : vmid + 16'd1, 2'd1,
                                       1'b0, (kind_index == 3 && index == 0) ? SIZE_2M : 3'd0));
        end
        fill_all(entries);
        case (kind_index)
          0:       request = make_invalidation(TLBI_ASID, '0, '0, asid, vmid, 2'd1);
          1:       request = make_invalidation(TLBI_VMID, '0, '0, '0, vmid, 2'd1);
          2:       request = make_invalidation(TLBI_RANGE, entries[1].vpn - 36'd2, entries[1].vpn + 36'd20, asid, vmid, 2'd1);
          default: request = make_invalidation(TLBI_ADDRESS, entries[5].vpn, entries[5].vpn, asid, vmid, 2'd1);
        endcase
        stream_keys[0].delete();
        stream_keys[1].delete();
        foreach (entries[index]) begin
          stream_keys[0].push_back(key_of(entries[index]));
          stream_keys[1].push_back(key_of(entries[index]));
        end
        stream_mode[0]            = STREAM_KEYS;
        stream_mode[1]            = STREAM_KEYS;
        fill_stream_log.delete();
        fill_stream_bank          = bank;
        fill_stream_template      = make_entry('0, asid + 16'h0100, vmid + 16'h0100, 2'd1, 1'b0, 3'd0);
        fill_stream_on            = 1'b1;
        wait_cycles(6);
        count = fill_accepted_count;
        invalidate(request, record);
        count = fill_accepted_count - count;
        fill_stream_on = 1'b0;
        note($sformatf("bank %0d kind %0d under a one-bank fill stream: %0d cycles, %0d fills accepted", bank,
                       request.kind, record.done - record.accepted, count));
        if (count < 16) fail($sformatf("only %0d fills accepted during the sweep", count));
        stream_mode[0] = STREAM_OFF;
        stream_mode[1] = STREAM_OFF;
        settle(4);
        check_after_invalidation(entries, request, "sweep under fills");
        for (int index = 0; index < fill_stream_log.size(); index += 5) probe_hit(index % 2, fill_stream_log[index]);
      end
    end

    // back-to-back fills at quiet ports, to every bank in turn and to one bank
    clear_all();
    entries.delete();
    for (int index = 0; index < 12; index++) entries.push_back(random_entry(index % BANKS, $urandom % SETS));
    fill_burst(entries, 3, "to the banks in turn");
    settle(2);
    check_entries(entries, 1'b1);
    entries.delete();
    for (int index = 0; index < 8; index++) entries.push_back(random_entry(1, $urandom % SETS));
    fill_burst(entries, 3, "to one bank");
    settle(2);
    check_entries(entries, 1'b1);

    // matching fills back to back while a sweep is open, each dropped in its
    // check cycle
    request = make_invalidation(TLBI_ASID, '0, '0, asid, vmid, 2'd1);
    tlbi_queue.push_back(request);
    while (!tlbi_open) @(negedge clk);
    entries.delete();
    for (int index = 0; index < 12; index++) begin
      entries.push_back(make_entry(make_vpn(index % BANKS, $urandom % SETS, fresh_tag()), asid, vmid, 2'd1, 1'b0, 3'd0));
    end
    fill_burst(entries, 2, "matching an open sweep");
    if (!tlbi_open) fail("the sweep closed during the burst of matching fills");
    while (tlbi_open) @(negedge clk);
    settle(2);
    check_entries(entries, 1'b0);

    for (int pace = 0; pace < 4; pace++) sweep_way_reuse(pace, pace);
  endtask

  // Fills offered back to back are accepted exactly gap cycles apart.
  task automatic fill_burst(translation_t entries[$], int gap, string label);
    longint first;
    int     wrong;
    first = fill_accepted_count;
    fill_accept_log.delete();
    foreach (entries[index]) fill(entries[index]);
    while (fill_accepted_count < first + entries.size()) @(negedge clk);
    wrong = 0;
    for (int index = 1; index < fill_accept_log.size(); index++) begin
      if (fill_accept_log[index] - fill_accept_log[index - 1] != gap) wrong++;
    end
    note($sformatf("%0d fills back to back %s: accepted over %0d cycles", entries.size(), label,
                   fill_accept_log[$] - fill_accept_log[0]));
    if (wrong > 0) begin
      fail($sformatf("fills back to back %s: %0d of %0d gaps between acceptances differ from %0d cycles", label, wrong,
                     entries.size() - 1, gap));
    end
  endtask

  // Non-global fills of another ASID reuse the ways of global entries that
  // a range sweep removes. A fill written between the sweep's read of its
  // set and the clear must stay.
  task automatic sweep_way_reuse(int bank, int pace);
    translation_t         globals[$];
    translation_t         refills[$];
    translation_t         entry;
    invalidation_t        request;
    invalidation_log_t    record;
    logic [VPN_BITS-1:0]  first;
    clear_all();
    first = make_vpn(0, 0, fresh_tag());
    for (int set = 0; set < SETS; set += 2) begin
      entry = make_entry(first + VPN_BITS'(set * BANKS + bank), 16'h0005, 16'h0077, 2'd2, 1'b1, 3'd0);
      globals.push_back(entry);
      entry.global_page = 1'b0;
      entry.asid        = 16'h0007;
      entry.ppn         = ~entry.ppn;
      refills.push_back(entry);
    end
    fill_all(globals);
    request = make_invalidation(TLBI_RANGE, first, first + VPN_BITS'(SETS * BANKS), 16'h0005, 16'h0077, 2'd2);
    tlbi_queue.push_back(request);
    while (!tlbi_open) @(negedge clk);
    foreach (refills[index]) begin
      fill(refills[index]);
      while (fill_queue.size() > 0) @(negedge clk);
      wait_cycles(pace);
    end
    while (tlbi_open) @(negedge clk);
    settle(4);
    record = tlbi_log[$];
    note($sformatf("range sweep with way reuse in bank %0d: %0d cycles", bank, record.done - record.accepted));
    check_entries(refills, 1'b1);
    foreach (globals[index]) begin
      if (index % 8 == 0) probe_miss(index % 2, key_with_asid(globals[index], 16'h0009));
    end
  endtask

  // ---------------------------------------------------------------- workload
  task automatic make_pages();
    for (int index = 0; index < PAGES; index++) begin
      translation_t entry;
      logic [TAG_BITS-1:0] tag;
      tag = fresh_tag();
      entry = make_entry(make_vpn(index % BANKS, (index / BANKS) % SETS, tag), ASID_BITS'(1 + $urandom % 16),
                         VMID_BITS'(1 + $urandom % 4), REGIME_BITS'(1 + $urandom % 2), ($urandom % 8) == 0,
                         (($urandom % 16) == 0) ? SIZE_2M : 3'd0);
      pages[index].translation = entry;
      pages[index].state       = PAGE_ABSENT;
      pages[index].entry       = null;
    end
  endtask

  task automatic lone_lookups();
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        int index;
        index = bank + BANKS * (port + 2 * $urandom_range(0, 7));
        lookup(port, key_of(pages[index].translation));
        settle(8);
      end
    end
  endtask

  // ASID sweeps under the workload's lookups, each with a matching fill from
  // a walk started after acceptance. The fill waits behind a fill that does
  // not match and whose probe the lookups of both ports pass over, and it is
  // offered up to the last cycles before tlbi_done. The sweep must still end
  // within 256 cycles. The matching fill is dropped when it is accepted up to
  // tlbi_done and written when accepted later.
  task automatic late_fill_sweeps();
    translation_t      blocker;
    translation_t      matching;
    translation_t      dropped[$];
    translation_t      kept[$];
    invalidation_t     request;
    invalidation_log_t record;
    page_t             page;
    longint            estimate;
    longint            blocked;
    longint            count;
    longint            worst;
    int                late;
    int                bank;

    while (fill_queue.size() > 0 || tlbi_open || tlbi_queue.size() > 0) @(negedge clk);
    estimate = 250;
    worst    = 0;
    late     = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      page     = pages[$urandom % PAGES];
      bank     = attempt % BANKS;
      request  = make_invalidation(TLBI_ASID, '0, '0, page.translation.asid, page.translation.vmid,
                                   page.translation.regime);
      blocker  = make_entry(make_vpn(bank, $urandom % SETS, fresh_tag()), 16'h0700, page.translation.vmid,
                            page.translation.regime, 1'b0, 3'd0);
      matching = make_entry(make_vpn((bank + 1) % BANKS, $urandom % SETS, fresh_tag()), page.translation.asid,
                            page.translation.vmid, page.translation.regime, 1'b0, 3'd0);
      tlbi_queue.push_back(request);
      while (!tlbi_open) @(negedge clk);
      wait_until(tlbi_current.accepted + estimate - 16);
      stream_keys[0].delete();
      stream_keys[1].delete();
      stream_keys[0].push_back(key_of(random_entry(bank, 3)));
      stream_keys[1].push_back(key_of(random_entry(bank, 4)));
      stream_mode[0] = STREAM_KEYS;
      stream_mode[1] = STREAM_KEYS;
      wait_until(tlbi_current.accepted + estimate - 8 - attempt % 4);
      count = fill_accepted_count;
      fill(blocker);
      fill(matching);
      while (fill_accepted_count == count) @(negedge clk);
      blocked = fill_last_accepted;
      while (fill_accepted_count < count + 2 || tlbi_open) @(negedge clk);
      stream_mode[0] = STREAM_PAGES;
      stream_mode[1] = STREAM_PAGES;
      record   = tlbi_log[$];
      estimate = record.done - record.accepted;
      if (estimate > worst) worst = estimate;
      if (fill_last_accepted - blocked > 3 && blocked <= record.done - 3 && fill_last_accepted >= record.done - 2) late++;
      if (fill_last_accepted <= record.done) dropped.push_back(matching);
      else kept.push_back(matching);
      note($sformatf("ASID sweep under load: blocker accepted at a+%0d, matching fill at a+%0d, tlbi_done at a+%0d",
                     blocked - record.accepted, fill_last_accepted - record.accepted, estimate));
      wait_cycles(20);
    end
    stream_mode[0] = STREAM_OFF;
    stream_mode[1] = STREAM_OFF;
    settle(8);
    foreach (dropped[index]) probe_miss(index % 2, key_of(dropped[index]));
    foreach (kept[index]) probe_hit(index % 2, kept[index]);
    note($sformatf("sweeps with a matching fill behind a passed-over probe, still offered in d-2: %0d of 8, longest %0d cycles",
                   late, worst));
    if (late == 0) fail("no matching fill behind a passed-over probe was offered two cycles before tlbi_done");
    if (worst > SWEEP_LIMIT) fail($sformatf("a sweep with a late matching fill took %0d cycles", worst));
  endtask

  // An address request under lookups of both ports to random banks in
  // every cycle, after a 2 MB splinter was written into bank 1. Splinters
  // that do not match the request are accepted at a+100, a+300 and a+500
  // in banks 2, 3 and 0, whose flags rise long after the engine's watch.
  // Only bank 1 sweeps all sets, and tlbi_done comes within SWEEP_LIMIT.
  task automatic address_under_late_splinters();
    localparam int     LATE_OFFSETS [3] = '{100, 300, 500};
    localparam int     LATE_BANKS [3]   = '{2, 3, 0};
    localparam int     LATE_SIZES [3]   = '{1, 2, 7};
    translation_t      held;
    translation_t      late [3];
    invalidation_t     request;
    invalidation_log_t record;
    longint            accepted;
    longint            length;
    int                guard;

    stream_mode[0] = STREAM_PAGES;
    stream_mode[1] = STREAM_PAGES;
    invalidate(make_invalidation(TLBI_ALL, '0, '0, '0, '0, '0), record);

    // splinter held in bank 1
    held = make_entry(make_vpn(1, $urandom % SETS, fresh_tag()), 16'h0021, 16'h0001, 2'd0, 1'b0, SIZE_1G);
    fill(held);
    while (fill_queue.size() > 0 || model.fills_unseen()) @(negedge clk);
    wait_cycles(20);

    // request in bank 0, late splinters of VMID 2
    request = make_invalidation(TLBI_ADDRESS, make_vpn(0, $urandom % SETS, fresh_tag()), '0, 16'h0009, 16'h0009, 2'd0);
    tlbi_queue.push_back(request);
    while (!tlbi_open) @(negedge clk);
    accepted = tlbi_current.accepted;
    foreach (late[index]) begin
      late[index] = make_entry(make_vpn(LATE_BANKS[index], $urandom % SETS, fresh_tag()), ASID_BITS'($urandom), 16'h0002,
                               2'd0, 1'b0, 3'(LATE_SIZES[index]));
      if (invalidation_hits(request, late[index])) fail("bench: a late splinter matches the address request");
      wait_until(accepted + LATE_OFFSETS[index]);
      fill(late[index]);
      while (fill_queue.size() > 0) @(negedge clk);
      if (fill_last_accepted != accepted + LATE_OFFSETS[index]) begin
        fail($sformatf("late splinter accepted at a+%0d, offered at a+%0d", fill_last_accepted - accepted,
                       LATE_OFFSETS[index]));
      end
    end
    guard = 0;
    while (tlbi_open && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    length = tlbi_log[$].done - tlbi_log[$].accepted;
    note($sformatf("address request beside a held 1 GB splinter, splinters of other banks at a+100, a+300, a+500: tlbi_done at a+%0d",
                   length));
    if (tlbi_open || tlbi_log[$].accepted != accepted) fail("address request under late splinters never completed");
    else if (length > SWEEP_LIMIT) fail($sformatf("address request under late splinters took %0d cycles", length));
    else if (length < SWEEP_SHORTEST) fail($sformatf("address request beside a held splinter ended after %0d cycles", length));

    stream_mode[0] = STREAM_OFF;
    stream_mode[1] = STREAM_OFF;
    settle(8);
    probe_hit(0, held);
    foreach (late[index]) probe_hit(index % 2, late[index]);
  endtask

  task automatic test_workload();
    longint start;
    longint rate;

    make_pages();
    wait_cycles(30);
    lone_lookups();

    // prefill most pages
    for (int index = 0; index < PREFILLED; index++) fill(pages[index].translation, index);
    stream_mode[0] = STREAM_PAGES;
    stream_mode[1] = STREAM_PAGES;
    walker_on      = 1'b1;
    l2_percent     = 40;
    while (fill_queue.size() > 0) @(negedge clk);

    // the measured window under back-to-back invalidations
    tlbi_stream_on = 1'b1;
    while (!tlbi_open) @(negedge clk);
    wait_cycles(300);
    start            = cycle;
    window_completed = 0;
    window_misses    = 0;
    window_on        = 1'b1;
    wait_cycles(WINDOW);
    window_on        = 1'b0;
    tlbi_stream_on   = 1'b0;
    walker_on        = 1'b0;
    late_fill_sweeps();
    address_under_late_splinters();
    stream_mode[0]   = STREAM_OFF;
    stream_mode[1]   = STREAM_OFF;
    settle(8);
    lone_lookups();

    rate = window_completed * 1000 / WINDOW;
    $display("FIGURE lookups_per_kcycle %0d", rate);
    $display("FIGURE sweep_cycles %0d", window_sweep_worst);
    $display("FIGURE lookup_latency_cycles %0d", uncontended_worst);
    note($sformatf("window %0d cycles: %0d lookups, %0d misses, %0d invalidations, %0d fills, %0d dropped",
                   WINDOW, window_completed, window_misses, window_sweeps, model.fills_written, model.fills_dropped));
    if (rate < WORKLOAD_RATE) fail($sformatf("lookups_per_kcycle %0d below %0d", rate, WORKLOAD_RATE));
    if (window_sweeps < 10) fail($sformatf("only %0d sweeps in the window", window_sweeps));
    if (window_sweep_worst > SWEEP_LIMIT) fail($sformatf("sweep_cycles %0d above %0d", window_sweep_worst, SWEEP_LIMIT));
    if (uncontended_count < 8) fail($sformatf("only %0d uncontended lookups measured", uncontended_count));
    if (uncontended_worst > 7) fail($sformatf("lookup_latency_cycles %0d above 7", uncontended_worst));
    if (window_misses * 100 > window_completed * 5) fail($sformatf("miss ratio %0d of %0d above 5%%", window_misses, window_completed));
  endtask

  // ================================================================ fill disable
  // ---------------------------------------------------------------- undecided fills
  // The model leaves a fill open when its check cycle falls while a write
  // that changes CONTROL[1] is in flight, and walk_fill_ready in t+2 then
  // tells whether it was dropped. At the falling edge cycle already numbers
  // the cycle under way.
  always @(negedge clk) begin
    foreach (fill_checks[index]) begin
      if (fill_checks[index].accepted == cycle - 2 && fill_checks[index].outcome == FILL_UNDECIDED) begin
        model.fill_resolve(fill_ready);
      end
    end
    trace_fills();
  end

  // clk cycle of each recent ring_clk edge, by the ring monitor's count
  longint ring_edge_clk [16];
  longint ring_edges = 0;

  always @(posedge ring_clk) begin
    ring_edge_clk[ring_edges % 16] = cycle;
    ring_edges++;
  end

  // ---------------------------------------------------------------- fill trace
  localparam int WRITE_TRIALS = 24;
  localparam int TRACED_KEYS  = 24;

  typedef struct {
    translation_t entry;
    longint       accepted;
    longint       ready_again;
    bit           exempt;
    bit           dropped;
    bit           present;
  } traced_fill_t;

  typedef struct {
    longint sampled;
    longint launched;
    bit     old_value;
    bit     new_value;
  } control_write_t;

  traced_fill_t   traced[$];
  control_write_t control_writes[$];
  bit             traffic_disable = 1'b0;
  bit             tracing         = 1'b0;
  longint         traced_count    = 0;
  bit             offering        = 1'b0;
  translation_t   offer_templates[$];
  int             offer_bank      = -1;
  int             offer_count     = 0;
  int             offer_first_set = 0;

  // Each accepted fill with its acceptance cycle and the next cycle with
  // walk_fill_ready high; its key joins the lookup streams.
  function automatic void trace_fills();
    traced_fill_t record;
    bit           found;
    if (!tracing) return;
    if (fill_accepted_count != traced_count) begin
      traced_count       = fill_accepted_count;
      found              = 1'b0;
      record.accepted    = fill_last_accepted;
      record.ready_again = NEVER;
      record.exempt      = 1'b0;
      record.dropped     = 1'b0;
      record.present     = 1'b1;
      foreach (fill_checks[index]) begin
        if (fill_checks[index].accepted == fill_last_accepted) begin
          record.entry = fill_checks[index].request.offered;
          found        = 1'b1;
        end
      end
      if (!found) fail("bench: an accepted fill left no record");
      else begin
        traced.push_back(record);
        for (int port = 0; port < 2; port++) begin
          stream_keys[port].push_back(key_of(record.entry));
          if (stream_keys[port].size() > TRACED_KEYS) void'(stream_keys[port].pop_front());
        end
      end
    end
    if (traced.size() > 0 && traced[$].ready_again == NEVER && cycle > traced[$].accepted && fill_ready) begin
      traced[$].ready_again = cycle;
    end
  endfunction

  // ---------------------------------------------------------------- traffic
  // The walker offers a fill in every cycle, from the templates in turn,
  // spread over the sets of every bank.
  task automatic offer_fills();
    translation_t entry;
    int           bank;
    while (offering) begin
      if (fill_queue.size() == 0) begin
        bank       = (offer_bank >= 0) ? offer_bank : offer_count % BANKS;
        entry      = offer_templates[offer_count % offer_templates.size()];
        entry.vpn  = make_vpn(bank, (offer_first_set + offer_count / BANKS) % SETS, fresh_tag());
        entry.ppn  = $urandom;
        entry.attr = ATTR_BITS'($urandom);
        fill(entry);
        offer_count++;
      end
      @(negedge clk);
    end
  endtask

  task automatic start_traffic(translation_t entries[$], int bank);
    stream_keys[0].delete();
    stream_keys[1].delete();
    foreach (entries[index]) begin
      stream_keys[0].push_back(key_of(entries[index]));
      stream_keys[1].push_back(key_of(entries[index]));
    end
    stream_mode[0]  = STREAM_KEYS;
    stream_mode[1]  = STREAM_KEYS;
    traced.delete();
    control_writes.delete();
    traffic_disable = model.fill_disable;
    traced_count    = fill_accepted_count;
    tracing         = 1'b1;
    offer_bank      = bank;
    offer_count     = 0;
    offer_first_set = $urandom % SETS;
    resume_fills();
  endtask

  task automatic resume_fills();
    offering = 1'b1;
    fork
      offer_fills();
    join_none
  endtask

  task automatic stop_traffic();
    offering       = 1'b0;
    stream_mode[0] = STREAM_OFF;
    stream_mode[1] = STREAM_OFF;
    settle(4);
    tracing        = 1'b0;
  endtask

  // ---------------------------------------------------------------- checks
  // A CONTROL write, whose reply carries bits 1:0 of the data. The cycles of
  // the ring_clk edges that sample the request's last byte and launch the
  // reply's first byte bound the fills whose outcome the write leaves open.
  task automatic write_control(logic [7:0] value);
    control_write_t record;
    bit             got;
    bit             error;
    logic [7:0]     data;
    ring_packet_t   packet;
    longint         last_cycle;
    longint         first_clk;

    record.old_value = model.fill_disable;
    record.new_value = value[1];
    model.control_change_started(cycle, value);
    ring_send(8'h40, RING_REG_CONTROL, value, last_cycle, first_clk);
    record.sampled = ring_last_in_clk;
    ring_wait_packet(RING_REPLY + 8, got, packet);
    if (!got) begin
      fail($sformatf("no ring reply to the CONTROL write of %02h", value));
      return;
    end
    record.launched = ring_edge_clk[(packet.first_cycle - 1) % 16];
    control_writes.push_back(record);
    model.ring_access(1'b1, RING_REG_CONTROL, value, 1'b0, error, data);
    model.control_change_settled(packet.last_clk);
    if (packet.byte0 != 8'h80 || packet.byte1 != RING_REG_CONTROL || packet.byte2 != {6'd0, value[1:0]}) begin
      fail($sformatf("CONTROL write of %02h: reply %02h %02h %02h", value, packet.byte0, packet.byte1, packet.byte2));
    end
    if (packet.first_cycle - last_cycle > RING_REPLY) begin
      fail($sformatf("ring reply started %0d cycles after the request", packet.first_cycle - last_cycle));
    end
    wait_ring_cycles(1);
    if (ring_received.size() > 0) fail("extra packet on ring_out after a reply");
  endtask

  // Takes the outcome of every traced fill from walk_fill_ready in t+2. A
  // fill accepted before a write's request was sampled keeps the old value
  // of the bit, one accepted after its reply was launched gets the new one,
  // and between the two the outcome switches once. Fills that an
  // invalidation decides are exempt. At each switch that sets the bit the
  // last fill written is counted when it had waited for its probe slot and
  // when its write was still to come.
  task automatic check_switches(string label, output int switches [2], output int waited, output int writing);
    int last_kept;
    int write;
    bit dropped;
    bit expected;
    bit open;
    bit switched [$];

    switches  = '{0, 0};
    waited    = 0;
    writing   = 0;
    last_kept = -1;
    foreach (control_writes[index]) switched.push_back(control_writes[index].old_value == control_writes[index].new_value);
    foreach (traced[index]) begin
      if (traced[index].exempt) continue;
      dropped               = (traced[index].ready_again == traced[index].accepted + 2);
      traced[index].dropped = dropped;
      traced[index].present = !dropped;
      write = -1;
      foreach (control_writes[number]) begin
        if (control_writes[number].sampled <= traced[index].accepted) write = number;
      end
      expected = (write < 0) ? traffic_disable : control_writes[write].new_value;
      open     = (write >= 0) && !switched[write];
      if (open && traced[index].accepted < control_writes[write].launched) expected = dropped;
      if (dropped != expected) begin
        fail($sformatf("%s: fill accepted in %0d %s, with CONTROL[1] %0b", label, traced[index].accepted,
                       dropped ? "dropped" : "written", expected));
      end
      else if (open && dropped == control_writes[write].new_value) begin
        switched[write] = 1'b1;
        switches[control_writes[write].new_value]++;
        if (last_kept >= 0 && control_writes[write].new_value) begin
          if (traced[last_kept].ready_again > traced[last_kept].accepted + 3) waited++;
          if (traced[last_kept].ready_again + 2 >= traced[index].accepted) writing++;
        end
      end
      last_kept = index;
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [7:0] expected, string label);
    bit         error;
    logic [7:0] value;
    ring_read_value(address, error, value);
    if (error || value != expected) begin
      fail($sformatf("%s: register 0x%02h reads %02h (error %0b), expected %02h", label, address, value, error, expected));
    end
  endtask

  // walk_fill_ready is high in t+2 after a dropped fill and no earlier than
  // t+3 after a written one, and lookups find exactly the present entries.
  task automatic check_traced(string label, int least = 8);
    int dropped;
    int present;
    dropped = 0;
    present = 0;
    foreach (traced[index]) begin
      if (!reset_window(traced[index].accepted + 2)) begin
        if (traced[index].dropped && traced[index].ready_again != traced[index].accepted + 2) begin
          fail($sformatf("%s: fill accepted in %0d should be dropped, walk_fill_ready high again in t+%0d", label,
                         traced[index].accepted, traced[index].ready_again - traced[index].accepted));
        end
        if (!traced[index].dropped && traced[index].ready_again < traced[index].accepted + 3) begin
          fail($sformatf("%s: fill accepted in %0d should be written, walk_fill_ready high again in t+%0d", label,
                         traced[index].accepted, traced[index].ready_again - traced[index].accepted));
        end
      end
      if (traced[index].dropped) dropped++;
      if (traced[index].present) begin
        present++;
        expect_hit(index % 2, traced[index].entry);
      end
      else expect_miss(index % 2, key_of(traced[index].entry));
      if (index % 32 == 31) settle(2);
    end
    settle(2);
    note($sformatf("%s: %0d fills, %0d dropped at the port, %0d present afterwards", label, traced.size(), dropped, present));
    if (traced.size() < least) fail($sformatf("%s: only %0d fills traced", label, traced.size()));
  endtask

  // ---------------------------------------------------------------- registers
  task automatic fill_disable_registers();
    logic [7:0] written [8];
    logic [7:0] expected [8];

    written  = '{8'h02, 8'hFF, 8'hFE, 8'hFD, 8'hFC, 8'h06, 8'h03, 8'h00};
    expected = '{8'h02, 8'h03, 8'h02, 8'h01, 8'h00, 8'h02, 8'h03, 8'h00};
    ring_access(1'b0, RING_REG_CONTROL, 8'h00);
    foreach (written[index]) begin
      write_control(written[index]);
      ring_access(1'b0, RING_REG_CONTROL, 8'h00);
      expect_register(RING_REG_CONTROL, expected[index], $sformatf("after a write of %02h", written[index]));
    end
  endtask

  // ---------------------------------------------------------------- lookups beside dropped fills
  // A dropped fill takes no bank slot, so lone lookups keep the uncontended
  // latency while the walker streams fills.
  task automatic fill_disable_latency();
    translation_t entries[$];
    int           port;

    clear_all();
    for (int index = 0; index < 8; index++) entries.push_back(random_entry(index % BANKS, $urandom % SETS));
    fill_all(entries);
    write_control(8'h02);
    offer_templates.delete();
    offer_templates.push_back(random_entry(0, 0));
    start_traffic(entries, -1);
    stream_mode[0] = STREAM_OFF;
    stream_mode[1] = STREAM_OFF;
    wait_cycles(10);
    result_by_tag.delete();
    accepted_by_tag.delete();
    foreach (entries[index]) begin
      port = index % 2;
      expect_hit(port, entries[index], index);
      while (!result_by_tag.exists(index)) @(negedge clk);
      if (last_response[port] - accepted_by_tag[index] != LATENCY) begin
        fail($sformatf("lone lookup beside dropped fills took %0d cycles", last_response[port] - accepted_by_tag[index]));
      end
      wait_cycles(1 + index % 3);
    end
    stop_traffic();
    foreach (traced[index]) begin
      traced[index].dropped = 1'b1;
      traced[index].present = 1'b0;
    end
    check_traced("lone lookups beside dropped fills");
    write_control(8'h00);
  endtask

  // ---------------------------------------------------------------- dropped fills change nothing
  // Full sets whose rows point at a known victim take dropped fills of new
  // keys and of a held key. One written fill afterwards must still evict
  // that victim, and the held key keeps its translation. Dropped splinters
  // of 2 MB and 1 GB pages leave every large_held flag low.
  task automatic fill_disable_state();
    translation_t      held [BANKS][WAYS];
    translation_t      dropped[$];
    translation_t      entries[$];
    translation_t      entry;
    translation_t      added [BANKS];
    invalidation_log_t record;
    int                victims [BANKS];
    int                sets [BANKS];
    int                renamed;
    int                hits[$];

    clear_all();

    // full sets, every row pointing at its victim
    for (int bank = 0; bank < BANKS; bank++) begin
      sets[bank]    = 20 + 29 * bank;
      victims[bank] = (3 * bank + 2) % WAYS;
      for (int way = 0; way < WAYS; way++) held[bank][way] = random_entry(bank, sets[bank]);
      for (int way = 0; way < WAYS; way++) fill(held[bank][way]);
      settle(2);
      victim_hits(victims[bank], hits);
      foreach (hits[hit]) expect_hit(bank % 2, held[bank][hits[hit]]);
      settle(2);
    end

    // dropped fills
    write_control(8'h02);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 3; index++) dropped.push_back(random_entry(bank, sets[bank]));
      renamed    = (victims[bank] + 1 + bank) % WAYS;
      entry      = held[bank][renamed];
      entry.ppn  = ~entry.ppn;
      entry.attr = ~entry.attr;
      fill(entry);
      dropped.push_back(make_entry(make_vpn(bank, 90 + bank, fresh_tag()), 16'h0031, 16'h0032, 2'd1, 1'b0, SIZE_2M));
      dropped.push_back(make_entry(make_vpn(bank, 95 + bank, fresh_tag()), 16'h0031, 16'h0032, 2'd1, 1'b1, SIZE_1G));
      dropped.push_back(make_entry(make_vpn(bank, 99 + bank, fresh_tag()), 16'h0031, 16'h0032, 2'd1, 1'b0, 3'd5));
    end
    fill_all(dropped);
    expect_register(RING_REG_STATUS, 8'h00, "large splinters dropped");
    ring_access(1'b0, RING_REG_STATUS, 8'h00);
    foreach (dropped[index]) expect_miss(index % 2, key_of(dropped[index]));
    settle(2);

    // one written fill per set evicts the victim that the rows name
    write_control(8'h00);
    for (int bank = 0; bank < BANKS; bank++) begin
      added[bank] = random_entry(bank, sets[bank]);
      fill(added[bank]);
    end
    settle(2);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (way == victims[bank]) expect_miss(bank % 2, key_of(held[bank][way]));
        else expect_hit(bank % 2, held[bank][way]);
      end
      expect_hit(bank % 2, added[bank]);
    end
    settle(2);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < WAYS; way++) model.resolve(key_of(held[bank][way]), way != victims[bank], cycle);
    end

    // no sweep for an address request, then a written splinter shows
    wait_cycles(20);
    invalidate(make_invalidation(TLBI_ADDRESS, held[2][0].vpn, '0, held[2][0].asid, held[2][0].vmid, held[2][0].regime),
               record);
    if (record.done - record.accepted != DONE_ONE_SET) begin
      fail($sformatf("address request after dropped splinters took %0d cycles", record.done - record.accepted));
    end
    settle(2);
    entries.push_back(make_entry(make_vpn(1, 7, fresh_tag()), 16'h0031, 16'h0032, 2'd1, 1'b0, SIZE_2M));
    fill_all(entries);
    expect_register(RING_REG_STATUS, 8'h04, "a 2 MB splinter written in bank 1");
    clear_all();
  endtask

  // ---------------------------------------------------------------- writes in mid-traffic
  // Every trial sets the bit and clears it again while lookups stream on
  // both ports and the walker offers a fill in every cycle, so fills are
  // accepted, checked, waiting, probing and writing as each write lands.
  task automatic fill_disable_writes();
    translation_t entries[$];
    int           switches [2];
    int           waited;
    int           writing;
    longint       gap;

    clear_all();
    for (int index = 0; index < 16; index++) entries.push_back(random_entry(index % BANKS, $urandom % SETS));
    fill_all(entries);
    offer_templates.delete();
    offer_templates.push_back(random_entry(0, 0));

    // set and clear in mid-traffic
    start_traffic(entries, -1);
    wait_cycles(20);
    for (int trial = 0; trial < WRITE_TRIALS; trial++) begin
      wait_cycles(1 + trial % 7);
      write_control(8'h02);
      wait_cycles(3 + trial % 5);
      write_control(8'h00);
    end
    wait_cycles(10);
    stop_traffic();

    // one switch at each write, inside its interval
    check_switches("CONTROL[1] writes in mid-traffic", switches, waited, writing);
    note($sformatf("CONTROL[1] writes in mid-traffic: %0d sets and %0d clears switched, %0d last written fills had waited, %0d still writing",
                   switches[1], switches[0], waited, writing));
    if (switches[1] != WRITE_TRIALS || switches[0] != WRITE_TRIALS) fail("a write of CONTROL[1] without a switch of the fill outcome");
    if (waited == 0) fail("no fill that waited for its probe slot met a write that set CONTROL[1]");
    if (writing == 0) fail("no fill still to be written met a write that set CONTROL[1]");

    // one fill every two cycles while dropped, every three at most while written
    for (int index = 1; index < traced.size(); index++) begin
      gap = traced[index].accepted - traced[index - 1].accepted;
      if (traced[index].dropped && traced[index - 1].dropped && gap != 2) begin
        fail($sformatf("dropped fills accepted %0d cycles apart with a fill always offered", gap));
      end
      if (!traced[index - 1].dropped && gap < 3) fail($sformatf("a written fill was followed by another after %0d cycles", gap));
    end

    check_traced("CONTROL[1] writes in mid-traffic");
  endtask

  // ---------------------------------------------------------------- invalidations
  task automatic fill_disable_invalidations();
    translation_t        entries[$];
    translation_t        target;
    invalidation_t       request;
    invalidation_log_t   record;
    logic [VPN_BITS-1:0] first;
    longint              accepted;
    longint              done;
    int                  switches [2];
    int                  waited;
    int                  writing;
    int                  matched_dropped;
    int                  other_dropped;
    int                  other_written;
    int                  offered;

    // one-set address request while dropped 2 MB splinters arrive at its bank
    clear_all();
    target = make_entry(make_vpn(1, 50, fresh_tag()), 16'h0101, 16'h0202, 2'd2, 1'b0, 3'd0);
    entries.push_back(target);
    for (int index = 0; index < 7; index++) entries.push_back(random_entry(index % BANKS, $urandom % SETS));
    entries.push_back(make_entry(make_vpn(1, 50, fresh_tag()), 16'h0101, 16'h0202, 2'd2, 1'b0, 3'd0));
    fill_all(entries);
    wait_cycles(20);
    write_control(8'h02);
    offer_templates.delete();
    offer_templates.push_back(make_entry('0, 16'h0101, 16'h0202, 2'd2, 1'b0, SIZE_2M));
    offer_templates.push_back(make_entry('0, 16'h0101, 16'h0202, 2'd2, 1'b1, 3'd0));
    request = make_invalidation(TLBI_ADDRESS, target.vpn, '0, target.asid, target.vmid, target.regime);
    start_traffic(entries, 1);
    wait_cycles(11);
    invalidate(request, record);
    if (record.done - record.accepted != DONE_ONE_SET) begin
      fail($sformatf("one-set address request with fills disabled took %0d cycles", record.done - record.accepted));
    end
    wait_cycles(10);
    stop_traffic();
    foreach (traced[index]) begin
      traced[index].dropped = 1'b1;
      traced[index].present = 1'b0;
    end
    check_traced("address request with fills disabled");
    expect_register(RING_REG_STATUS, 8'h00, "address request with fills disabled");
    check_after_invalidation(entries, request, "address request with fills disabled");

    // invalidate-all while every fill is dropped
    write_control(8'h00);
    fill_all(entries);
    write_control(8'h02);
    offer_templates.delete();
    offer_templates.push_back(random_entry(0, 0));
    start_traffic(entries, -1);
    wait_cycles(12);
    offered = 0;
    for (int trial = 0; trial < 6; trial++) begin
      invalidate(make_invalidation(TLBI_ALL, '0, '0, '0, '0, '0), record);
      if (record.done - record.accepted != DONE_ALL) begin
        fail($sformatf("invalidate-all with fills disabled took %0d cycles", record.done - record.accepted));
      end
      if (record.stale_offer) offered++;
      wait_cycles(1 + trial % 2);
    end
    note($sformatf("invalidate-all with fills disabled: %0d of 6 with a fill offered and not accepted in a", offered));
    if (offered == 0 || offered == 6) fail("invalidate-all did not meet both phases of the dropped fills");
    wait_cycles(10);
    stop_traffic();
    foreach (traced[index]) begin
      traced[index].dropped = 1'b1;
      traced[index].present = 1'b0;
    end
    check_traced("invalidate-all with fills disabled");
    check_entries(entries, 1'b0);

    // ASID sweep with the bit set and cleared while it is open
    write_control(8'h00);
    first = make_vpn(1, 20, fresh_tag());
    populate(entries, 2'd1, 16'h0123, 16'h0456, first, first + 36'd13);
    fill_all(entries);
    request = make_invalidation(TLBI_ASID, '0, '0, 16'h0456, 16'h0123, 2'd1);
    offer_templates.delete();
    offer_templates.push_back(make_entry('0, 16'h0456, 16'h0123, 2'd1, 1'b0, 3'd0));
    offer_templates.push_back(make_entry('0, 16'h0457, 16'h0123, 2'd1, 1'b0, 3'd0));
    offer_templates.push_back(make_entry('0, 16'h0456, 16'h0123, 2'd1, 1'b1, 3'd0));
    start_traffic(entries, -1);
    wait_cycles(12);
    tlbi_queue.push_back(request);
    while (!tlbi_open) @(negedge clk);
    accepted = tlbi_current.accepted;
    wait_cycles(6);
    write_control(8'h02);
    wait_cycles(8);
    write_control(8'h00);
    if (!tlbi_open) fail("bench: the ASID sweep ended before CONTROL[1] was cleared");
    while (tlbi_open) @(negedge clk);
    done = tlbi_log[$].done;
    wait_cycles(12);
    stop_traffic();

    // matching fills from a through tlbi_done are dropped, the others follow the bit
    foreach (traced[index]) begin
      traced[index].exempt = invalidation_hits(request, traced[index].entry) && traced[index].accepted >= accepted &&
                             traced[index].accepted <= done;
    end
    check_switches("ASID sweep with CONTROL[1] writes", switches, waited, writing);
    if (switches[0] != 1 || switches[1] != 1) fail("ASID sweep: a write of CONTROL[1] without a switch of the fill outcome");
    matched_dropped = 0;
    other_dropped   = 0;
    other_written   = 0;
    foreach (traced[index]) begin
      if (traced[index].exempt) begin
        traced[index].dropped = 1'b1;
        traced[index].present = 1'b0;
        if (control_writes[0].sampled > traced[index].accepted) matched_dropped++;
      end
      else if (invalidation_hits(request, traced[index].entry) && traced[index].accepted <= done) traced[index].present = 1'b0;
      else if (traced[index].accepted > accepted && traced[index].accepted <= done) begin
        if (traced[index].dropped) other_dropped++;
        else other_written++;
      end
    end
    note($sformatf("ASID sweep of %0d cycles: fills in it %0d matching dropped with the bit clear, %0d others dropped, %0d others written",
                   done - accepted, matched_dropped, other_dropped, other_written));
    if (matched_dropped == 0 || other_dropped == 0 || other_written == 0) fail("ASID sweep saw too few kinds of fills");
    check_traced("ASID sweep with CONTROL[1] writes");
    check_after_invalidation(entries, request, "ASID sweep with CONTROL[1] writes");
  endtask

  // ---------------------------------------------------------------- ring reset
  // The ring reset leaves the bit set. A fill and a lookup are offered in
  // the first clk cycle after ring_rst_n rises, on quiet ports.
  task automatic fill_disable_ring_reset();
    translation_t entries[$];
    translation_t first_fill;
    longint       first_cycle;

    clear_all();
    for (int index = 0; index < 12; index++) entries.push_back(random_entry(index % BANKS, $urandom % SETS));
    fill_all(entries);
    write_control(8'h02);
    offer_templates.delete();
    offer_templates.push_back(random_entry(0, 0));
    start_traffic(entries, -1);
    wait_cycles(20);

    // ring reset under traffic, quiet ports at its end
    ring_send_queue.delete();
    @(negedge ring_clk);
    #(0.7);
    ring_rst_n = 1'b0;
    wait_ring_cycles(6);
    offering       = 1'b0;
    stream_mode[0] = STREAM_OFF;
    stream_mode[1] = STREAM_OFF;
    while (fill_queue.size() > 0 || !fill_ready || lookup_queue[0].size() > 0 || lookup_queue[1].size() > 0) begin
      @(negedge clk);
    end
    wait_ring_cycles(2);
    #(0.9);
    ring_rst_n = 1'b1;

    // first cycle after the rise
    @(negedge clk);
    first_cycle = cycle;
    first_fill  = random_entry(3, $urandom % SETS);
    result_by_tag.delete();
    accepted_by_tag.delete();
    fill(first_fill);
    lookup(0, key_of(entries[1]), EXPECT_HIT, hit_result(entries[1]), 0);
    lookup(1, key_of(entries[2]), EXPECT_HIT, hit_result(entries[2]), 1);
    wait_cycles(1);
    if (fill_last_accepted != first_cycle) fail("fill offered in the first cycle after a ring reset not accepted then");
    stream_mode[0] = STREAM_KEYS;
    stream_mode[1] = STREAM_KEYS;
    resume_fills();
    wait_ring_cycles(RING_RESTART);
    ring_access(1'b0, RING_REG_CONTROL, 8'h00);
    expect_register(RING_REG_CONTROL, 8'h02, "after a ring reset");
    wait_cycles(20);
    stop_traffic();
    foreach (accepted_by_tag[tag]) begin
      if (accepted_by_tag[tag] != first_cycle) begin
        fail($sformatf("lookup offered in the first cycle after a ring reset accepted %0d cycles later",
                       accepted_by_tag[tag] - first_cycle));
      end
    end
    if (accepted_by_tag.size() != 2) fail("lookups after the ring reset lost");

    // every fill around the ring reset was dropped
    foreach (traced[index]) begin
      traced[index].dropped = 1'b1;
      traced[index].present = 1'b0;
    end
    check_traced("ring reset with fills disabled");
    check_entries(entries, 1'b1);
    write_control(8'h00);
  endtask

  // ---------------------------------------------------------------- core reset
  // The core reset clears the bit, so the fill accepted in the first cycle
  // with walk_fill_ready high again is written.
  task automatic fill_disable_core_reset();
    translation_t entries[$];
    longint       first_ready;
    int           first;
    int           after;

    clear_all();
    for (int index = 0; index < 12; index++) entries.push_back(random_entry(index % BANKS, $urandom % SETS));
    fill_all(entries);
    write_control(8'h02);
    offer_templates.delete();
    offer_templates.push_back(random_entry(0, 0));
    start_traffic(entries, -1);
    wait_cycles(30);

    // reset under traffic, every requester but the engine's keeps valid high
    first = first_ready_transfers;
    core_reset_pulse(40);
    while (!fill_ready) @(negedge clk);
    first_ready = cycle;
    wait_cycles(40);
    stop_traffic();
    if (first_ready_transfers - first != 3) begin
      fail($sformatf("%0d of three ports took a transfer in their first ready cycle after the core reset",
                     first_ready_transfers - first));
    end
    ring_access(1'b0, RING_REG_CONTROL, 8'h00);
    expect_register(RING_REG_CONTROL, 8'h00, "after a core reset");

    // dropped before the reset, written from the first ready cycle on
    after = -1;
    foreach (traced[index]) begin
      if (traced[index].accepted < reset_fall) begin
        traced[index].dropped = 1'b1;
        traced[index].present = 1'b0;
      end
      else if (after < 0) after = index;
    end
    if (after < 0) fail("no fill accepted after the core reset");
    else if (traced[after].accepted != first_ready) begin
      fail($sformatf("first fill after the core reset accepted %0d cycles after walk_fill_ready rose",
                     traced[after].accepted - first_ready));
    end
    check_traced("core reset with fills disabled");
    check_entries(entries, 1'b0);
  endtask

  // ---------------------------------------------------------------- write at the end of a core reset
  // A CONTROL write whose handshake overlaps the end of a core reset either
  // returns the error and changes nothing, or returns its normal reply and
  // takes effect. The reply does not give the access cycle, so the model
  // takes the value that a read returns afterwards. The writes start from
  // ten clk cycles before the rise of rst_n to thirty after it, because the
  // registers take no request until about 18 cycles after the rise.
  task automatic fill_disable_reset_end();
    translation_t entry;
    bit           got;
    bit           error;
    logic [7:0]   value;
    ring_packet_t packet;
    longint       last_cycle;
    longint       first_clk;
    int           refused;
    int           taken;

    refused = 0;
    taken   = 0;
    for (int lead = 30; lead <= 70; lead += 2) begin
      fork
        core_reset_pulse(40);
      join_none
      wait_cycles(lead);
      ring_send(8'h40, RING_REG_CONTROL, 8'h02, last_cycle, first_clk);
      ring_wait_packet(RING_REPLY + 8, got, packet);
      while (!rst_n) @(negedge clk);
      wait_cycles(READY_RISE + 4);
      ring_read_value(RING_REG_CONTROL, error, value);
      if (!got) fail($sformatf("no reply to a CONTROL write %0d cycles into a core reset", lead));
      else if (packet.byte0 == 8'hC0 && packet.byte1 == RING_REG_CONTROL && packet.byte2 == 8'h00) begin
        refused++;
        if (error || value != 8'h00) fail($sformatf("CONTROL reads %02h after a write refused at the end of a core reset", value));
      end
      else if (packet.byte0 == 8'h80 && packet.byte1 == RING_REG_CONTROL && packet.byte2 == 8'h02) begin
        taken++;
        if (error || value != 8'h02) fail($sformatf("CONTROL reads %02h after a write taken at the end of a core reset", value));
      end
      else begin
        fail($sformatf("reply %02h %02h %02h to a CONTROL write at the end of a core reset", packet.byte0, packet.byte1,
                       packet.byte2));
      end
      model.control      = value;
      model.fill_disable = value[1];

      // the next fill follows the bit that the read returned
      traced.delete();
      traced_count = fill_accepted_count;
      tracing      = 1'b1;
      entry        = random_entry(lead % BANKS, $urandom % SETS);
      fill(entry);
      settle(4);
      tracing = 1'b0;
      foreach (traced[index]) begin
        traced[index].dropped = value[1];
        traced[index].present = !value[1];
      end
      check_traced($sformatf("fill after a CONTROL write %0d cycles into a core reset", lead), 1);
      if (value[1]) write_control(8'h00);
    end
    note($sformatf("CONTROL writes at the end of a core reset: %0d refused, %0d taken", refused, taken));
    if (refused == 0 || taken == 0) fail("CONTROL writes at the end of a core reset did not reach both outcomes");
  endtask

  // ---------------------------------------------------------------- fill_disable
  task automatic test_fill_disable();
    fill_disable_registers();
    fill_disable_latency();
    fill_disable_state();
    fill_disable_writes();
    fill_disable_invalidations();
    fill_disable_ring_reset();
    fill_disable_core_reset();
    fill_disable_reset_end();
  endtask

  // ================================================================ run
  initial begin
    longint limit_ns;
    model = new(WAYS);
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    start_up();
    l2_percent = 40;
    // The builds at other numbers of ways take only the runs that they use,
    // because every task is inlined into this block and its C++ file then
    // compiles for minutes.
    case (test_name)
      "basic":       test_basic();
      "fill_order":  test_fill_order();
      "tlbi_kinds":  test_tlbi_kinds();
      "parity":      test_parity();
      "ways":        test_ways();
`ifndef STLB_BENCH_WAYS
      "conflict":    test_conflict();
      "tlbi_race":   test_tlbi_race();
      "core_reset":  test_core_reset();
      "ring":        test_ring();
      "ring_reset":  test_ring_reset();
      "l2_pipe":     test_l2_pipe();
      "sweep_fills": test_sweep_fills();
      "workload":    test_workload();
      // The bench holds twelve runs at most, so this run also takes the
      // ring test's place.
      "fill_disable": begin
        test_ring();
        test_fill_disable();
      end
`endif
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    l2_percent = 0;
    settle(8);
    if (ring_received.size() > 0) fail("ring packets left unchecked");
    note($sformatf("lookups %0d and %0d, uncontended %0d (worst latency %0d), fills %0d written %0d dropped, invalidations %0d (%0d with exact completion)",
                   completed[0], completed[1], uncontended_count, uncontended_worst, model.fills_written,
                   model.fills_dropped, tlbi_done_count, exact_checked));
    finish();
  end

  // ---------------------------------------------------------------- watchdog
  // Every run ends within 55 us of simulated time; a hang stops here.
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "basic";
    if (name == "workload") #(40000.0);
    else #(60000.0);
    fail("watchdog expired");
    finish();
  end

  task automatic finish();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  endtask

endmodule
