// ==========================================================================
// icg_model.v -- behavioural model of the ICGx1 clock gate
// ==========================================================================

module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // Transparent while the clock is low
  // verilator lint_off LATCH
  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latch;

endmodule
