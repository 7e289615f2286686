// ==========================================================================
// mbx_link_tx.sv -- credited link transmitter with even parity
// ==========================================================================

module mbx_link_tx #(
  parameter int CREDITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        send,
  input  logic [78:0] payload,
  output logic        can_send,
  output logic        out_valid,
  output logic [79:0] out_flit,
  input  logic        credit
);

  localparam int COUNT_WIDTH = $clog2(CREDITS + 1);
  localparam logic [COUNT_WIDTH-1:0] RESET_CREDITS = COUNT_WIDTH'(CREDITS);

  logic [COUNT_WIDTH-1:0] credits_q;
  logic                   valid_q;
  logic [79:0]            flit_q;
  logic                   flit_clk;

  // Credit counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= RESET_CREDITS;
    end else if (credit && !send) begin
      credits_q <= credits_q + 1'b1;
    end else if (send && !credit) begin
      credits_q <= credits_q - 1'b1;
    end
  end

  assign can_send = (credits_q != '0);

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

  always_ff @(posedge flit_clk) begin
    flit_q <= {^payload, payload};
  end

  assign out_valid = valid_q;
  assign out_flit  = flit_q;

endmodule
