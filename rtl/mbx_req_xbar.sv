// ==========================================================================
// mbx_req_xbar.sv -- 8x8 store crossbar to the home slices
// ==========================================================================

module mbx_req_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       xreq_valid,
  input  logic [7:0][79:0] xreq_flit,
  output logic [7:0]       xreq_credit,

  output logic [7:0]       hreq_valid,
  output logic [7:0][79:0] hreq_flit,
  input  logic [7:0]       hreq_credit
);

  logic [7:0]       head_valid;
  logic [7:0][79:0] head_payload;
  logic [7:0]       head_pop;
  logic [7:0][7:0]  head_home;
  logic [7:0][7:0]  request;
  logic [7:0][7:0]  grant;
  logic [7:0][7:0]  granted;
  logic [7:0]       send;
  logic [7:0]       can_send;
  logic [7:0][79:0] send_payload;

  // Producer links in
  for (genvar i = 0; i < 8; i++) begin : g_input
    mbx_link_rx #(
      .DEPTH          (4),
      .CHECK_ON_ENTRY (1'b1),
      .PAYLOAD_BITS   (80)
    ) u_rx (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_valid     (xreq_valid[i]),
      .in_flit      (xreq_flit[i]),
      .pop          (head_pop[i]),
      .head_valid   (head_valid[i]),
      .head_payload (head_payload[i]),
      .credit       (xreq_credit[i]),
      .parity_drop  ()
    );
  end

  // Requests by home, indexed [home][input]
  for (genvar i = 0; i < 8; i++) begin : g_home
    assign head_home[i] = 8'b1 << head_payload[i][66:64];
  end

  for (genvar h = 0; h < 8; h++) begin : g_request
    for (genvar i = 0; i < 8; i++) begin : g_input
      assign request[h][i] = head_valid[i] & head_home[i][h] & can_send[h];
      assign granted[i][h] = grant[h][i];
    end
  end

  // One arbiter per home
  for (genvar h = 0; h < 8; h++) begin : g_arbiter
    mbx_xbar_arbiter #(
      .WIDTH (8)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .request (request[h]),
      .grant   (grant[h])
    );
  end

  // One-hot AND-OR selection
  for (genvar h = 0; h < 8; h++) begin : g_select
    logic [7:0][79:0] masked_payload;
    logic [79:0]      selected_payload;

    for (genvar i = 0; i < 8; i++) begin : g_input
      assign masked_payload[i] = {80{grant[h][i]}} & head_payload[i];
    end

    always_comb begin
      selected_payload = '0;
      for (int i = 0; i < 8; i++) begin
        selected_payload = selected_payload | masked_payload[i];
      end
    end

    assign send_payload[h] = selected_payload;
    assign send[h]         = |grant[h];
  end

  for (genvar i = 0; i < 8; i++) begin : g_pop
    assign head_pop[i] = |granted[i];
  end

  // Home links out
  for (genvar h = 0; h < 8; h++) begin : g_output
    mbx_link_tx #(
      .CREDITS      (4),
      .PAYLOAD_BITS (80)
    ) u_tx (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .send      (send[h]),
      .payload   (send_payload[h]),
      .can_send  (can_send[h]),
      .out_valid (hreq_valid[h]),
      .out_flit  (hreq_flit[h]),
      .credit    (hreq_credit[h])
    );
  end

endmodule
