// ==========================================================================
// fakeram7_256x32.v -- behavioural model of the 256x32 SRAM macro
// ==========================================================================

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] memory [0:255];

  // The output shows the old word after a read or a write. It is unknown
  // after an idle cycle, so that a read of stale output shows up.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
