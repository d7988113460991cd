// ============================================================================
// ring_clocks.sv
// Functional-mode clk and ring_clk on the formal step
// ============================================================================

// One formal step is half a clk period (0.556 ns). ring_clk is high for four
// steps and low for three or four, chosen afresh in every cycle, so each
// ring_clk period is 3.5 or 4.0 clk periods (3.89 or 4.44 ns). Every train
// of 4.0 ns rising edges at any phase, rounded to the step, is one of these
// sequences. ring_clk starts at a free step.
module ring_clocks (
  input  logic start,
  input  logic stretch,
  output logic clk,
  output logic ring_clk
);

  (* gclk *) logic step;

  logic       running = 1'b0;
  logic [2:0] count   = 3'd0;

  initial begin
    clk      = 1'b0;
    ring_clk = 1'b0;
  end

  always @(posedge step) begin
    clk <= !clk;
    if (start) begin
      running <= 1'b1;
    end
    if (running || start) begin
      if ((count == 3'd3) || ((count == 3'd2) && !ring_clk && !stretch)) begin
        ring_clk <= !ring_clk;
        count    <= 3'd0;
      end else begin
        count <= count + 3'd1;
      end
    end
  end

endmodule
