// ==========================================================================
// mbx_link_rx.sv -- credited link receiver with parity drop
// ==========================================================================

module mbx_link_rx #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [79:0] in_flit,
  input  logic        pop,
  output logic        head_valid,
  output logic [78:0] head_payload,
  output logic        credit,
  output logic        parity_drop
);

  logic        not_empty;
  logic [79:0] head_flit;
  logic        parity_error;
  logic        drop;
  logic        free_entry;
  logic        credit_q;
  logic        parity_drop_q;

  mbx_fifo #(
    .WIDTH (80),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (in_valid),
    .push_data (in_flit),
    .pop       (free_entry),
    .not_empty (not_empty),
    .full      (),
    .head      (head_flit)
  );

  // Parity check at the head
  assign parity_error = ^head_flit;
  assign drop         = not_empty && parity_error;
  assign free_entry   = pop || drop;

  assign head_valid   = not_empty && !parity_error;
  assign head_payload = head_flit[78:0];

  // Credit return and drop pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q      <= 1'b0;
      parity_drop_q <= 1'b0;
    end else begin
      credit_q      <= free_entry;
      parity_drop_q <= drop;
    end
  end

  assign credit      = credit_q;
  assign parity_drop = parity_drop_q;

endmodule
