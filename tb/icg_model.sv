// ============================================================================
// icg_model.sv
// Behavioural ASAP7 clock gate for Icarus
// ============================================================================

`timescale 1ns/1ps

// The enable latch is open while CLK is low, so a change of ENA or SE in
// the high phase reaches GCLK only at the next rising edge.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
