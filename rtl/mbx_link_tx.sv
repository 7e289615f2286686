// ==========================================================================
// mbx_link_tx.sv -- credited link transmitter with even parity
// ==========================================================================

module mbx_link_tx #(
  parameter int CREDITS      = 4,
  parameter bit COUNT_HERE   = 1'b1,
  parameter int PAYLOAD_BITS = 79
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    send,
  input  logic [PAYLOAD_BITS-1:0] payload,
  output logic                    can_send,
  output logic                    out_valid,
  output logic [79:0]             out_flit,
  input  logic                    credit
);

  logic        valid_q;
  logic [79:0] flit;
  logic [79:0] flit_q;
  logic        flit_clk;

  // Credit counter
  // The returned credit is an input at the end of a long wire, so it goes
  // straight to a flop and is counted one cycle later. It can be spent in
  // the cycle after its return all the same, because the credits held are
  // the count (bit i high while more than i were counted) and that flop.
  if (COUNT_HERE) begin : g_count
    logic [CREDITS-1:0] credits_q;
    logic [CREDITS-1:0] credits_held;
    logic               returned_q;

    assign credits_held = returned_q ? CREDITS'({credits_q, 1'b1}) : credits_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits_q  <= '1;
        returned_q <= 1'b0;
      end else begin
        credits_q  <= send ? (credits_held >> 1) : credits_held;
        returned_q <= credit;
      end
    end

    assign can_send = credits_q[0] || returned_q;
  end else begin : g_counted_outside
    // The sender spends its credits before it sends and counts them itself
    assign can_send = 1'b1;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= send;
    end
  end

  mbx_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  // Parity
  // A crossbar output passes on the parity bit that its receiver checked,
  // which keeps a parity tree out of the arbitration cycle.
  if (PAYLOAD_BITS == 80) begin : g_parity_given
    assign flit = payload;
  end else begin : g_parity_made
    assign flit = {^payload, payload};
  end

  always_ff @(posedge flit_clk) begin
    flit_q <= flit;
  end

  assign out_valid = valid_q;
  assign out_flit  = flit_q;

endmodule
