// ==========================================================================
// mbx_home.sv -- home grant, subscriber masks and multicast
// ==========================================================================

module mbx_home (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hreq_valid,
  input  logic [79:0] hreq_flit,
  output logic        hreq_credit,

  output logic        hupd_valid,
  output logic [79:0] hupd_flit,
  output logic [7:0]  hupd_dest,
  input  logic        hupd_credit,

  input  logic        mask_cmd_valid,
  input  logic [1:0]  mask_cmd_op,
  input  logic [11:0] mask_cmd_line,
  input  logic [2:0]  mask_cmd_arg,
  output logic        mask_rsp_valid,
  output logic [7:0]  mask_rsp_mask,

  output logic        clear_done,
  output logic        parity_drop
);

  localparam int         HUPD_CREDITS  = 5;
  localparam logic [1:0] OP_SET        = 2'd0;
  localparam logic [1:0] OP_CLEAR      = 2'd1;
  localparam logic [7:0] LAST_ADDRESS  = 8'hff;

  logic        store_valid;
  logic [78:0] store_payload;
  logic        grant_store;
  logic        grant_cmd;

  logic        clear_done_q;
  logic        clear_clk;
  logic [7:0]  clear_address_q;

  logic        cmd_pending_q;
  logic        cmd_active_q;
  logic        cmd_write_q;
  logic        cmd_clk;
  logic [1:0]  cmd_op_q;
  logic [7:0]  cmd_address_q;
  logic        cmd_half_q;
  logic [2:0]  cmd_arg_q;

  logic [HUPD_CREDITS-1:0] credits_q;
  logic [HUPD_CREDITS-1:0] credits_held;
  logic [HUPD_CREDITS-1:0] credits_next;
  logic                    returned_q;

  logic        mask_valid_q;
  logic        store_clk;
  logic [78:0] store_q;

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_write_data;
  logic [31:0] sram_read_data;

  logic [7:0]  store_mask;
  logic        send;
  logic        release_credit;
  logic [31:0] updated_word;

  logic        dest_clk;
  logic [7:0]  dest_q;
  logic        response_clk;
  logic        response_valid_q;
  logic [7:0]  response_mask_q;

  // Store input link
  mbx_link_rx #(
    .DEPTH (4)
  ) u_hreq_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (hreq_valid),
    .in_flit      (hreq_flit),
    .pop          (grant_store),
    .head_valid   (store_valid),
    .head_payload (store_payload),
    .credit       (hreq_credit),
    .parity_drop  (parity_drop)
  );

  // Mask clear after reset
  mbx_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (!clear_done_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!rst_n) begin
      clear_address_q <= '0;
    end else begin
      clear_address_q <= clear_address_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done_q <= 1'b0;
    end else if (clear_address_q == LAST_ADDRESS) begin
      clear_done_q <= 1'b1;
    end
  end

  // Mask command capture
  mbx_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (mask_cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_op_q      <= mask_cmd_op;
    cmd_address_q <= mask_cmd_line[11:4];
    cmd_half_q    <= mask_cmd_line[3];
    cmd_arg_q     <= mask_cmd_arg;
  end

  // Grant
  // A pending command goes ahead of stores, and the write cycle of its
  // read-modify-write holds them, so a store granted later reads the new mask.
  assign grant_cmd   = clear_done_q && cmd_pending_q && !cmd_write_q;
  assign grant_store = clear_done_q && !cmd_pending_q && !cmd_write_q && store_valid && (credits_q[0] || returned_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pending_q <= 1'b0;
      cmd_active_q  <= 1'b0;
      cmd_write_q   <= 1'b0;
    end else begin
      if (mask_cmd_valid) begin
        cmd_pending_q <= 1'b1;
      end else if (grant_cmd) begin
        cmd_pending_q <= 1'b0;
      end
      cmd_active_q <= grant_cmd;
      cmd_write_q  <= grant_cmd && (cmd_op_q == OP_SET || cmd_op_q == OP_CLEAR);
    end
  end

  // Multicast credits
  // A credit is taken at the grant, a cycle before the send, and comes back
  // at once when the mask turns out to be zero. The count is kept here and
  // not in the transmitter, which would still show the credit of a store
  // whose mask is being read. As in the link transmitter, hupd_credit goes
  // straight to a flop and is counted a cycle later, and the count is a
  // thermometer code.
  assign credits_held = returned_q ? HUPD_CREDITS'({credits_q, 1'b1}) : credits_q;

  always_comb begin
    credits_next = credits_held;
    if (release_credit && !grant_store) begin
      credits_next = HUPD_CREDITS'({credits_held, 1'b1});
    end else if (grant_store && !release_credit) begin
      credits_next = credits_held >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q  <= '1;
      returned_q <= 1'b0;
    end else begin
      credits_q  <= credits_next;
      returned_q <= hupd_credit;
    end
  end

  // Granted store
  mbx_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (grant_store),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_q <= store_payload;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_valid_q <= 1'b0;
    end else begin
      mask_valid_q <= grant_store;
    end
  end

  // Mask memory port
  assign sram_enable = !clear_done_q || grant_cmd || cmd_write_q || grant_store;
  assign sram_write  = !clear_done_q || cmd_write_q;

  assign sram_address = !clear_done_q                ? clear_address_q :
                        (cmd_pending_q || cmd_write_q) ? cmd_address_q   :
                                                         store_payload[75:68];

  assign sram_write_data = clear_done_q ? updated_word : '0;

  mbx_sram_256x32 u_masks (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // Read-modify-write of one mask bit
  // The reserved upper byte of each half is written back as read.
  always_comb begin
    updated_word = sram_read_data;
    if (cmd_op_q == OP_SET || cmd_op_q == OP_CLEAR) begin
      updated_word[{cmd_half_q, 1'b0, cmd_arg_q}] = (cmd_op_q == OP_SET);
    end
  end

  // Multicast former
  assign store_mask     = store_q[67] ? sram_read_data[23:16] : sram_read_data[7:0];
  assign send           = mask_valid_q && (store_mask != '0);
  assign release_credit = mask_valid_q && (store_mask == '0);

  mbx_link_tx #(
    .CREDITS    (HUPD_CREDITS),
    .COUNT_HERE (1'b0)
  ) u_hupd_tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .send      (send),
    .payload   (store_q),
    .can_send  (),
    .out_valid (hupd_valid),
    .out_flit  (hupd_flit),
    .credit    (1'b0)
  );

  mbx_clock_gate u_dest_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (dest_clk)
  );

  always_ff @(posedge dest_clk) begin
    dest_q <= store_mask;
  end

  assign hupd_dest = dest_q;

  // Command response
  mbx_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (cmd_active_q),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_mask_q <= cmd_half_q ? updated_word[23:16] : updated_word[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= cmd_active_q;
    end
  end

  assign mask_rsp_valid = response_valid_q;
  assign mask_rsp_mask  = response_mask_q;
  assign clear_done     = clear_done_q;

endmodule
