// ==========================================================================
// mbx_xbar_arbiter.sv -- round-robin arbiter with one-hot grant
// ==========================================================================

module mbx_xbar_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask_q;
  logic [WIDTH-1:0] priority_mask_next;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic             pointer_clk;

  // Lowest request above the last winner, else the lowest request
  assign masked_request = request & priority_mask_q;

  assign masked_below[0]  = 1'b0;
  assign request_below[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_below
    assign masked_below[i]  = masked_below[i-1] | masked_request[i-1];
    assign request_below[i] = request_below[i-1] | request[i-1];
  end

  assign masked_grant = masked_request & ~masked_below;
  assign plain_grant  = request & ~request_below;
  assign grant        = (|masked_request) ? masked_grant : plain_grant;

  // Pointer past the winner
  assign priority_mask_next[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_pointer
    assign priority_mask_next[i] = priority_mask_next[i-1] | grant[i-1];
  end

  mbx_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      ((|request) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      priority_mask_q <= '0;
    end else begin
      priority_mask_q <= priority_mask_next;
    end
  end

endmodule
