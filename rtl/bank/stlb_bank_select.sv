// ============================================================================
// stlb_bank_select.sv
// Way select, error check, filter and output register
// ============================================================================

module stlb_bank_select
  import stlb_pkg::*;
#(
  parameter int WAYS       = 8,
  parameter int ENTRY_BITS = DATA_PARITY_BIT + 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // ---------------------------------------------------------------- C3 way results
  input  logic                        c3_lookup,
  input  logic [WAYS-1:0]             way_hit,
  input  logic [WAYS-1:0]             way_tag_error,
  input  logic [WAYS-1:0]             way_data_error,
  input  logic [ENTRY_BITS-1:0]       way_entry [WAYS],

  // ---------------------------------------------------------------- C4 lookup state
  input  logic                        c4_lookup,
  input  logic [5:0]                  c4_filter,

  // ---------------------------------------------------------------- C4 results to control
  output logic [WAYS-1:0]             hit_ways,
  output logic                        lookup_hit,
  output logic                        lookup_error,

  // ---------------------------------------------------------------- output register
  output logic                        rsp_hit,
  output logic                        rsp_error,
  output logic [PPN_BITS-1:0]         rsp_ppn,
  output logic [ATTR_BITS-1:0]        rsp_attr,
  output logic [SIZE_BITS-1:0]        rsp_size,
  output logic                        rsp_global
);

  localparam int LOW_WAYS = 4;

  // ---------------------------------------------------------------- C3 4:1 select per channel
  logic [ENTRY_BITS-1:0] low_entry;
  logic [ENTRY_BITS-1:0] high_entry;
  logic                  tag_error;
  logic                  data_error;

  always_comb begin
    low_entry = '0;
    for (int way = 0; way < LOW_WAYS; way++) begin
      low_entry = low_entry | ({ENTRY_BITS{way_hit[way]}} & way_entry[way]);
    end
  end

  always_comb begin
    high_entry = '0;
    for (int way = LOW_WAYS; way < WAYS; way++) begin
      high_entry = high_entry | ({ENTRY_BITS{way_hit[way]}} & way_entry[way]);
    end
  end

  assign tag_error  = |(way_hit & way_tag_error);
  assign data_error = |(way_hit & way_data_error);

  // ---------------------------------------------------------------- C4 registers
  logic                  entry_clk;
  logic [ENTRY_BITS-1:0] c4_low_entry;
  logic [ENTRY_BITS-1:0] c4_high_entry;
  logic                  c4_tag_error;
  logic                  c4_data_error;

  always_ff @(posedge clk) begin
    hit_ways      <= way_hit;
    c4_tag_error  <= tag_error;
    c4_data_error <= data_error;
  end

  stlb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (c3_lookup),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    c4_low_entry  <= low_entry;
    c4_high_entry <= high_entry;
  end

  // ---------------------------------------------------------------- C4 2:1 select
  // Each channel is zero unless one of its ways hit, so an OR joins them.
  logic [ENTRY_BITS-1:0] entry;
  logic [SIZE_BITS-1:0]  entry_size;
  logic                  entry_global;

  assign entry        = c4_low_entry | c4_high_entry;
  assign entry_size   = entry[SIZE_LSB +: SIZE_BITS];
  assign entry_global = entry[ENTRY_BITS-1];

  // ---------------------------------------------------------------- hit count and errors
  logic any_hit;
  logic multiple_hit;
  logic error;

  always_comb begin
    logic seen;
    seen         = 1'b0;
    multiple_hit = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      multiple_hit = multiple_hit || (seen && hit_ways[way]);
      seen         = seen || hit_ways[way];
    end
  end

  assign any_hit = |hit_ways;
  assign error   = any_hit && (multiple_hit || c4_tag_error || c4_data_error);

  // ---------------------------------------------------------------- invalidation filter
  logic [1:0] size_class;
  logic       filtered;
  logic       hit;

  always_comb begin
    case (entry_size)
      SIZE_4K: size_class = 2'd0;
      SIZE_2M: size_class = 2'd1;
      default: size_class = 2'd2;
    endcase
  end

  assign filtered = c4_filter[3 * entry_global + size_class];
  assign hit      = any_hit && !error && !filtered;

  assign lookup_hit   = c4_lookup && hit;
  assign lookup_error = c4_lookup && error;

  // ---------------------------------------------------------------- output register
  logic response_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_hit   <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_hit   <= lookup_hit;
      rsp_error <= lookup_error;
    end
  end

  stlb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (c4_lookup),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_ppn    <= hit ? entry[PPN_LSB +: PPN_BITS] : '0;
    rsp_attr   <= hit ? entry[ATTR_LSB +: ATTR_BITS] : '0;
    rsp_size   <= hit ? entry_size : '0;
    rsp_global <= hit && entry_global;
  end

endmodule
