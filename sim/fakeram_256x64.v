// ==========================================================================
// fakeram_256x64.v -- behavioural model of the 256x64 SRAM macro
// ==========================================================================

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:255];

  // The output shows the old word after a read or a write. It is unknown
  // after an idle cycle, so that a read of stale output shows up.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
