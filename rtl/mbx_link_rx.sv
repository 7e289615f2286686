// ==========================================================================
// mbx_link_rx.sv -- credited link receiver with parity drop
// ==========================================================================

module mbx_link_rx #(
  parameter int DEPTH          = 4,
  parameter bit CHECK_ON_ENTRY = 1'b0,
  parameter int PAYLOAD_BITS   = 79
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [79:0]             in_flit,
  input  logic                    pop,
  output logic                    head_valid,
  output logic [PAYLOAD_BITS-1:0] head_payload,
  output logic                    credit,
  output logic                    parity_drop
);

  localparam int STORED_BITS = (CHECK_ON_ENTRY && PAYLOAD_BITS == 80) ? 81 : 80;

  logic                   not_empty;
  logic [STORED_BITS-1:0] entry_word;
  logic [STORED_BITS-1:0] head_word;
  logic                   parity_error;
  logic        drop;
  logic        free_entry;
  logic        credit_q;
  logic        parity_drop_q;

  // Parity check
  // A receiver in the top checks each word as it enters and stores the
  // result with it, because there the word's way in has time to spare and
  // its way out runs through arbitration. The result takes the place of the
  // parity bit, or sits above it when the head passes the parity bit on. A
  // slice receiver checks at the head, so that its input pins stay close to
  // flops.
  if (CHECK_ON_ENTRY) begin : g_entry_check
    assign entry_word   = {^in_flit, in_flit[STORED_BITS-2:0]};
    assign parity_error = head_word[STORED_BITS-1];
  end else begin : g_head_check
    assign entry_word   = in_flit;
    assign parity_error = ^head_word;
  end

  mbx_fifo #(
    .WIDTH (STORED_BITS),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (in_valid),
    .push_data (entry_word),
    .pop       (free_entry),
    .not_empty (not_empty),
    .full      (),
    .head      (head_word)
  );

  assign drop         = not_empty && parity_error;
  assign free_entry   = pop || drop;

  assign head_valid   = not_empty && !parity_error;
  assign head_payload = head_word[PAYLOAD_BITS-1:0];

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
