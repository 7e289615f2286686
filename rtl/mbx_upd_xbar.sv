// ==========================================================================
// mbx_upd_xbar.sv -- 8x8 multicast update crossbar with fanout split
// ==========================================================================

module mbx_upd_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       hupd_valid,
  input  logic [7:0][79:0] hupd_flit,
  input  logic [7:0][7:0]  hupd_dest,
  output logic [7:0]       hupd_credit,

  output logic [7:0]       xupd_valid,
  output logic [7:0][79:0] xupd_flit,
  input  logic [7:0]       xupd_credit
);

  logic [7:0]       head_valid;
  logic [7:0]       head_ready;
  logic [7:0][79:0] head_payload;
  logic [7:0][7:0]  head_dest;
  logic [7:0]       head_pop;
  logic [7:0]       parity_drop;
  logic [7:0]       dest_pop;
  logic [7:0][7:0]  served_q;
  logic [7:0][7:0]  served_next;
  logic [7:0][7:0]  remaining;
  logic [7:0][7:0]  granted;
  logic [7:0][7:0]  request;
  logic [7:0][7:0]  grant;
  logic [7:0]       send;
  logic [7:0]       can_send;
  logic [7:0][79:0] send_payload;

  // Home links in, with the destination mask in a FIFO of its own
  for (genvar i = 0; i < 8; i++) begin : g_input
    mbx_link_rx #(
      .DEPTH          (5),
      .CHECK_ON_ENTRY (1'b1),
      .PAYLOAD_BITS   (80)
    ) u_rx (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_valid     (hupd_valid[i]),
      .in_flit      (hupd_flit[i]),
      .pop          (head_pop[i]),
      .head_valid   (head_valid[i]),
      .head_payload (head_payload[i]),
      .credit       (hupd_credit[i]),
      .parity_drop  (parity_drop[i])
    );

    mbx_fifo #(
      .WIDTH (8),
      .DEPTH (5)
    ) u_dest_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (hupd_valid[i]),
      .push_data (hupd_dest[i]),
      .pop       (dest_pop[i]),
      .not_empty (),
      .full      (),
      .head      (head_dest[i])
    );
  end

  // The receiver discards a word with bad parity itself and reports it one
  // cycle later. The destination FIFO pops on that report, and the word
  // behind waits one cycle so that it meets its own mask.
  assign head_ready = head_valid & ~parity_drop;
  assign dest_pop   = head_pop | parity_drop;

  // Requests by subscriber, indexed [subscriber][input]
  assign remaining = head_dest & ~served_q;

  for (genvar s = 0; s < 8; s++) begin : g_request
    for (genvar i = 0; i < 8; i++) begin : g_input
      assign request[s][i] = head_ready[i] & remaining[i][s] & can_send[s];
      assign granted[i][s] = grant[s][i];
    end
  end

  // One arbiter per subscriber
  for (genvar s = 0; s < 8; s++) begin : g_arbiter
    mbx_xbar_arbiter #(
      .WIDTH (8)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .request (request[s]),
      .grant   (grant[s])
    );
  end

  // One-hot AND-OR selection
  for (genvar s = 0; s < 8; s++) begin : g_select
    logic [7:0][79:0] masked_payload;
    logic [79:0]      selected_payload;

    for (genvar i = 0; i < 8; i++) begin : g_input
      assign masked_payload[i] = {80{grant[s][i]}} & head_payload[i];
    end

    always_comb begin
      selected_payload = '0;
      for (int i = 0; i < 8; i++) begin
        selected_payload = selected_payload | masked_payload[i];
      end
    end

    assign send_payload[s] = selected_payload;
    assign send[s]         = |grant[s];
  end

  // Fanout split: a head pops once its last subscriber is served
  for (genvar i = 0; i < 8; i++) begin : g_pop
    assign head_pop[i] = head_ready[i] & ~|(remaining[i] & ~granted[i]);
  end

  for (genvar i = 0; i < 8; i++) begin : g_served
    assign served_next[i] = head_pop[i] ? 8'h00 : (served_q[i] | granted[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_q <= '0;
    end else begin
      served_q <= served_next;
    end
  end

  // Subscriber links out
  for (genvar s = 0; s < 8; s++) begin : g_output
    mbx_link_tx #(
      .CREDITS      (4),
      .PAYLOAD_BITS (80)
    ) u_tx (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .send      (send[s]),
      .payload   (send_payload[s]),
      .can_send  (can_send[s]),
      .out_valid (xupd_valid[s]),
      .out_flit  (xupd_flit[s]),
      .credit    (xupd_credit[s])
    );
  end

endmodule
