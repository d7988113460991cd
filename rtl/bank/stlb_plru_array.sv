// ============================================================================
// stlb_plru_array.sv
// Tree pseudo-LRU flops, victim choice and update
// ============================================================================

module stlb_plru_array
  import stlb_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // ---------------------------------------------------------------- row read and victim at C3
  input  logic [SET_BITS-1:0] read_set,
  input  logic                c2_same_c4,
  input  logic                c3_same_c4,
  output logic [WAYS-1:0]     victim,

  // ---------------------------------------------------------------- update at C4
  input  logic                update,
  input  logic [SET_BITS-1:0] update_set,
  input  logic [WAYS-1:0]     update_way
);

  // ---------------------------------------------------------------- tree shape
  // Node 0 is the root, nodes 1-2 split each half, nodes 3-6 pick one way of
  // a pair. A node bit of 0 points the victim at the lower half. With fewer
  // than eight ways the nodes whose upper half holds no way are not stored
  // and read as 0, so an absent way is never chosen.
  localparam int NODES = 7;

  localparam logic [NODES-1:0] NODE_STORED = {
    1'(WAYS > 7),
    1'(WAYS > 5),
    1'(WAYS > 3),
    1'(WAYS > 1),
    1'(WAYS > 6),
    1'(WAYS > 2),
    1'(WAYS > 4)
  };

  // ---------------------------------------------------------------- next row value
  logic                       wipe;
  logic [NODES-1:0]           c3_row;
  logic [NODES-1:1]           c4_row;
  logic [NODES-1:0]           path_row;
  logic [NODES-1:0]           row_next;
  logic [SETS-1:0][NODES-1:0] rows;
  logic [2:0]                 access_index;

  // Registered reset as in the valid array
  logic reset_copy;

  always_ff @(posedge clk) begin
    reset_copy <= !rst_n;
  end

  assign wipe = reset_copy;

  always_comb begin
    access_index = '0;
    for (int way = 0; way < WAYS; way++) begin
      access_index = access_index | ({3{update_way[way]}} & 3'(way));
    end
  end

  // Point every node on the path of the accessed way away from it.
  assign path_row[0] = !access_index[2];

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign path_row[1 + half] = (access_index[2] == 1'(half)) ? !access_index[1] : c4_row[1 + half];
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign path_row[3 + pair] = (access_index[2:1] == 2'(pair)) ? !access_index[0] : c4_row[3 + pair];
  end

  assign row_next = wipe ? '0 : (path_row & NODE_STORED);

  // ---------------------------------------------------------------- storage
  for (genvar row = 0; row < SETS; row++) begin : g_row
    logic row_enable;
    logic row_clk;

    assign row_enable = wipe || (update && (update_set == SET_BITS'(row)));

    stlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (NODE_STORED[node]) begin : g_stored
        logic bit_value;

        always_ff @(posedge row_clk) begin
          bit_value <= row_next[node];
        end

        assign rows[row][node] = bit_value;
      end else begin : g_absent
        assign rows[row][node] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- row pipeline
  // Same merge as the valid rows, so the C4 copy equals the stored row.
  logic             c2_merge;
  logic             c3_merge;
  logic [NODES-1:0] c3_current_row;

  assign c2_merge       = wipe || (update && c2_same_c4);
  assign c3_merge       = wipe || (update && c3_same_c4);
  assign c3_current_row = c3_merge ? row_next : c3_row;

  always_ff @(posedge clk) begin
    c3_row <= c2_merge ? row_next : rows[read_set];
    c4_row <= c3_current_row[NODES-1:1];
  end

  // ---------------------------------------------------------------- victim at C3
  // The victim follows every update up to the edge that ends C3, so it is
  // never the way hit or written in the slot before the probe.
  logic victim_half;
  logic victim_pair;
  logic victim_leaf;

  assign victim_half = c3_current_row[0];
  assign victim_pair = c3_current_row[1 + int'(victim_half)];
  assign victim_leaf = c3_current_row[3 + int'({victim_half, victim_pair})];
  assign victim      = WAYS'(1) << {victim_half, victim_pair, victim_leaf};

endmodule
