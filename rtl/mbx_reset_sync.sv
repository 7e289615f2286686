// ==========================================================================
// mbx_reset_sync.sv -- reset synchronizer, synchronous assert and release
// ==========================================================================

module mbx_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  // Assertion is also taken through both flops, because the scan flops of
  // the kit have no asynchronous clear.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_pin_n;
    stage2_q <= stage1_q;
  end

  assign rst_n = stage2_q;

endmodule
