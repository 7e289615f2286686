// ==========================================================================
// mbx_slice.sv -- mailbox slice partition
// ==========================================================================

module mbx_slice #(
  parameter int LOCAL_LINES = 128
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_op,
  input  logic [14:0] req_addr,
  input  logic [63:0] req_data,
  input  logic [7:0]  req_mask,
  input  logic [1:0]  req_cond,
  output logic        rsp_valid,
  output logic [1:0]  rsp_status,
  output logic [63:0] rsp_data,
  output logic        wake_valid,
  output logic [6:0]  wake_slot,

  output logic        xreq_valid,
  output logic [79:0] xreq_flit,
  input  logic        xreq_credit,

  input  logic        hreq_valid,
  input  logic [79:0] hreq_flit,
  output logic        hreq_credit,

  output logic        hupd_valid,
  output logic [79:0] hupd_flit,
  output logic [7:0]  hupd_dest,
  input  logic        hupd_credit,

  input  logic        xupd_valid,
  input  logic [79:0] xupd_flit,
  output logic        xupd_credit,

  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic [2:0]  cmd_target,
  input  logic [11:0] cmd_line,
  input  logic [2:0]  cmd_arg,
  output logic        cmd_rsp_valid,
  output logic [1:0]  cmd_rsp_code,
  output logic [15:0] cmd_rsp_data,
  output logic        cmd_ready,

  input  logic [2:0]  slice_id,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int         SLOT_BITS      = $clog2(LOCAL_LINES);

  localparam logic [2:0] CMD_LOOKUP     = 3'd2;
  localparam logic [2:0] CMD_MASK_SET   = 3'd3;
  localparam logic [2:0] CMD_MASK_READ  = 3'd5;

  localparam logic [1:0] CODE_OK        = 2'd0;
  localparam logic [1:0] CODE_FAULT     = 2'd3;

  logic clk;
  logic rst_n;
  logic clear_done;
  logic clear_done_q;

  logic        store_send;
  logic [78:0] store_payload;
  logic        store_can_send;

  logic [11:0]          lookup_line;
  logic                 lookup_hit;
  logic [SLOT_BITS-1:0] lookup_slot;

  logic               load_valid;
  logic               load_hit;
  logic [1:0]         load_bank;
  logic [SLOT_BITS:0] load_address;
  logic [1:0]         load_tag;
  logic               load_done;
  logic               load_done_hit;
  logic [1:0]         load_done_tag;
  logic [63:0]        load_data;

  logic        arm_valid;
  logic [2:0]  arm_word;
  logic [63:0] arm_value;
  logic [7:0]  arm_mask;
  logic [1:0]  arm_cond;
  logic [1:0]  arm_tag;
  logic        arm_ready;
  logic        arm_done;
  logic [1:0]  arm_status;
  logic [1:0]  arm_done_tag;

  logic        update_valid;
  logic [78:0] update_payload;
  logic        update_pop;
  logic        update_drop;
  logic        update_parity_drop;
  logic        home_parity_drop;

  logic [SLOT_BITS-1:0] pipe_wake_slot;

  logic [11:0]          tag_line;
  logic                 tag_install;
  logic                 tag_remove;
  logic                 tag_hit;
  logic                 tag_full;
  logic [SLOT_BITS-1:0] tag_slot;

  logic [3:0]         bank_request;
  logic               bank_write;
  logic               bank_zeroing;
  logic [SLOT_BITS:0] bank_address;
  logic [63:0]        bank_write_data;
  logic               bank_stall;
  logic [63:0]        bank_read_data;

  logic [SLOT_BITS-1:0] watch_slot;
  logic                 value_enable;
  logic                 value_write;
  logic [63:0]          value_write_data;
  logic [63:0]          value_read_data;
  logic                 setting_write;
  logic [2:0]           setting_write_word;
  logic [7:0]           setting_write_mask;
  logic [1:0]           setting_write_cond;
  logic [2:0]           setting_word;
  logic [7:0]           setting_mask;
  logic [1:0]           setting_cond;
  logic [SLOT_BITS-1:0] armed_slot;
  logic                 armed;
  logic                 armed_write;
  logic                 armed_value;

  logic                 cmd_valid_q;
  logic [2:0]           cmd_op_q;
  logic [2:0]           cmd_target_q;
  logic [11:0]          cmd_line_q;
  logic [2:0]           cmd_arg_q;
  logic [2:0]           slice_id_q;
  logic                 command_new;
  logic                 command_clk;
  logic                 busy_q;
  logic                 pending_q;
  logic                 pipe_pending_q;
  logic [2:0]           pending_op_q;
  logic [11:0]          pending_line_q;
  logic [2:0]           pending_arg_q;
  logic                 pipe_command;
  logic                 mask_command;
  logic                 pipe_cmd_valid;
  logic                 pipe_cmd_take;
  logic                 pipe_cmd_done;
  logic [1:0]           pipe_cmd_code;
  logic [SLOT_BITS-1:0] pipe_cmd_slot;
  logic                 mask_issue;
  logic                 fault_issue;
  logic                 mask_cmd_valid_q;
  logic                 mask_rsp_valid;
  logic [7:0]           mask_rsp_mask;
  logic                 response;

  logic        cmd_rsp_valid_q;
  logic [1:0]  cmd_rsp_code_q;
  logic [15:0] cmd_rsp_data_q;

  logic [9:0] drop_sum;
  logic [7:0] drops_q;

  assign clk = core_clk;

  // Reset register
  // The synchronized reset is registered again at the slice edge, so that
  // its net of several thousand loads starts at a flop and has a whole cycle.
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // ------------------------------------------------------------------------
  // Home
  // ------------------------------------------------------------------------

  mbx_home u_home (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hreq_valid     (hreq_valid),
    .hreq_flit      (hreq_flit),
    .hreq_credit    (hreq_credit),
    .hupd_valid     (hupd_valid),
    .hupd_flit      (hupd_flit),
    .hupd_dest      (hupd_dest),
    .hupd_credit    (hupd_credit),
    .mask_cmd_valid (mask_cmd_valid_q),
    .mask_cmd_op    (2'(pending_op_q - CMD_MASK_SET)),
    .mask_cmd_line  (pending_line_q),
    .mask_cmd_arg   (pending_arg_q),
    .mask_rsp_valid (mask_rsp_valid),
    .mask_rsp_mask  (mask_rsp_mask),
    .clear_done     (clear_done),
    .parity_drop    (home_parity_drop)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done_q <= 1'b0;
    end else begin
      clear_done_q <= clear_done;
    end
  end

  assign cmd_ready = clear_done_q;

  // ------------------------------------------------------------------------
  // Core port and its store link
  // ------------------------------------------------------------------------

  mbx_core_port #(
    .LOCAL_LINES (LOCAL_LINES)
  ) u_core_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .open           (clear_done_q),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .req_mask       (req_mask),
    .req_cond       (req_cond),
    .rsp_valid      (rsp_valid),
    .rsp_status     (rsp_status),
    .rsp_data       (rsp_data),
    .store_send     (store_send),
    .store_payload  (store_payload),
    .store_can_send (store_can_send),
    .lookup_line    (lookup_line),
    .lookup_hit     (lookup_hit),
    .lookup_slot    (lookup_slot),
    .load_valid     (load_valid),
    .load_hit       (load_hit),
    .load_bank      (load_bank),
    .load_address   (load_address),
    .load_tag       (load_tag),
    .load_done      (load_done),
    .load_done_hit  (load_done_hit),
    .load_done_tag  (load_done_tag),
    .load_data      (load_data),
    .arm_valid      (arm_valid),
    .arm_word       (arm_word),
    .arm_value      (arm_value),
    .arm_mask       (arm_mask),
    .arm_cond       (arm_cond),
    .arm_tag        (arm_tag),
    .arm_ready      (arm_ready),
    .arm_done       (arm_done),
    .arm_status     (arm_status),
    .arm_done_tag   (arm_done_tag)
  );

  mbx_link_tx #(
    .CREDITS (4)
  ) u_xreq_tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .send      (store_send),
    .payload   (store_payload),
    .can_send  (store_can_send),
    .out_valid (xreq_valid),
    .out_flit  (xreq_flit),
    .credit    (xreq_credit)
  );

  // ------------------------------------------------------------------------
  // Update link
  // ------------------------------------------------------------------------

  mbx_link_rx #(
    .DEPTH (4)
  ) u_xupd_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (xupd_valid),
    .in_flit      (xupd_flit),
    .pop          (update_pop),
    .head_valid   (update_valid),
    .head_payload (update_payload),
    .credit       (xupd_credit),
    .parity_drop  (update_parity_drop)
  );

  // ------------------------------------------------------------------------
  // Tags, line pipeline, data banks and watch
  // ------------------------------------------------------------------------

  mbx_tags #(
    .LOCAL_LINES (LOCAL_LINES)
  ) u_tags (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .core_line    (lookup_line),
    .core_hit     (lookup_hit),
    .core_slot    (lookup_slot),
    .pipe_line    (tag_line),
    .pipe_install (tag_install),
    .pipe_remove  (tag_remove),
    .pipe_hit     (tag_hit),
    .pipe_full    (tag_full),
    .pipe_slot    (tag_slot)
  );

  mbx_line_pipe #(
    .LOCAL_LINES (LOCAL_LINES)
  ) u_line_pipe (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cmd_valid          (pipe_cmd_valid),
    .cmd_op             (pending_op_q[1:0]),
    .cmd_line           (pending_line_q),
    .cmd_take           (pipe_cmd_take),
    .cmd_done           (pipe_cmd_done),
    .cmd_code           (pipe_cmd_code),
    .cmd_slot           (pipe_cmd_slot),
    .arm_valid          (arm_valid),
    .arm_word           (arm_word),
    .arm_value          (arm_value),
    .arm_mask           (arm_mask),
    .arm_cond           (arm_cond),
    .arm_tag            (arm_tag),
    .arm_hit            (lookup_hit),
    .arm_slot           (lookup_slot),
    .arm_ready          (arm_ready),
    .arm_done           (arm_done),
    .arm_status         (arm_status),
    .arm_done_tag       (arm_done_tag),
    .update_valid       (update_valid),
    .update_payload     (update_payload),
    .update_pop         (update_pop),
    .update_drop        (update_drop),
    .wake_valid         (wake_valid),
    .wake_slot          (pipe_wake_slot),
    .tag_line           (tag_line),
    .tag_install        (tag_install),
    .tag_remove         (tag_remove),
    .tag_hit            (tag_hit),
    .tag_full           (tag_full),
    .tag_slot           (tag_slot),
    .bank_request       (bank_request),
    .bank_write         (bank_write),
    .bank_zeroing       (bank_zeroing),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_stall         (bank_stall),
    .bank_read_data     (bank_read_data),
    .watch_slot         (watch_slot),
    .value_enable       (value_enable),
    .value_write        (value_write),
    .value_write_data   (value_write_data),
    .value_read_data    (value_read_data),
    .setting_write      (setting_write),
    .setting_write_word (setting_write_word),
    .setting_write_mask (setting_write_mask),
    .setting_write_cond (setting_write_cond),
    .setting_word       (setting_word),
    .setting_mask       (setting_mask),
    .setting_cond       (setting_cond),
    .armed_slot         (armed_slot),
    .armed              (armed),
    .armed_write        (armed_write),
    .armed_value        (armed_value)
  );

  assign wake_slot = 7'(pipe_wake_slot);

  mbx_data_banks #(
    .LOCAL_LINES (LOCAL_LINES)
  ) u_data_banks (
    .clk             (clk),
    .rst_n           (rst_n),
    .line_banks      (bank_request),
    .line_write      (bank_write),
    .line_zeroing    (bank_zeroing),
    .line_address    (bank_address),
    .line_write_data (bank_write_data),
    .line_stall      (bank_stall),
    .line_read_data  (bank_read_data),
    .load_valid      (load_valid),
    .load_hit        (load_hit),
    .load_bank       (load_bank),
    .load_address    (load_address),
    .load_tag        (load_tag),
    .load_done       (load_done),
    .load_done_hit   (load_done_hit),
    .load_done_tag   (load_done_tag),
    .load_data       (load_data)
  );

  mbx_watch #(
    .LOCAL_LINES (LOCAL_LINES)
  ) u_watch (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot               (watch_slot),
    .value_enable       (value_enable),
    .value_write        (value_write),
    .value_write_data   (value_write_data),
    .value_read_data    (value_read_data),
    .setting_write      (setting_write),
    .setting_write_word (setting_write_word),
    .setting_write_mask (setting_write_mask),
    .setting_write_cond (setting_write_cond),
    .setting_word       (setting_word),
    .setting_mask       (setting_mask),
    .setting_cond       (setting_cond),
    .armed_slot         (armed_slot),
    .armed              (armed),
    .armed_write        (armed_write),
    .armed_value        (armed_value)
  );

  // ------------------------------------------------------------------------
  // Command decode
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op_q     <= cmd_op;
    cmd_target_q <= cmd_target;
    cmd_line_q   <= cmd_line;
    cmd_arg_q    <= cmd_arg;
  end

  // The slice number is tied at the top. It is registered all the same, so
  // that the target compare starts at flops like the command it is compared
  // with.
  always_ff @(posedge clk) begin
    slice_id_q <= slice_id;
  end

  // One command is in progress at a time, from its capture to its response.
  // Install, remove and lookup go through the line pipeline, so they are
  // ordered with updates and arms. The mask commands go to the home.
  assign command_new  = cmd_valid_q && (cmd_target_q == slice_id_q) && !busy_q;
  assign pipe_command = (pending_op_q <= CMD_LOOKUP);
  assign mask_command = (pending_op_q >= CMD_MASK_SET) && (pending_op_q <= CMD_MASK_READ);

  mbx_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_new),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    pending_op_q   <= cmd_op_q;
    pending_line_q <= cmd_line_q;
    pending_arg_q  <= cmd_arg_q;
  end

  assign pipe_cmd_valid = pipe_pending_q && clear_done_q;
  assign mask_issue     = pending_q && clear_done_q && mask_command;
  assign fault_issue    = pending_q && clear_done_q && !pipe_command && !mask_command;
  assign response       = pipe_cmd_done || mask_rsp_valid || fault_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q           <= 1'b0;
      pending_q        <= 1'b0;
      mask_cmd_valid_q <= 1'b0;
    end else begin
      busy_q           <= (busy_q || command_new) && !response;
      pending_q        <= (pending_q || command_new) && !(pipe_cmd_take || mask_issue || fault_issue);
      mask_cmd_valid_q <= mask_issue;
    end
  end

  // A command for the line pipeline is decoded at capture into a flop of
  // its own, because it selects the line of the tag lookup and so starts the
  // install path through the tags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_pending_q <= 1'b0;
    end else if (command_new) begin
      pipe_pending_q <= (cmd_op_q <= CMD_LOOKUP);
    end else if (pipe_cmd_take) begin
      pipe_pending_q <= 1'b0;
    end
  end

  // Command response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_rsp_valid_q <= 1'b0;
    end else begin
      cmd_rsp_valid_q <= response;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_cmd_done) begin
      cmd_rsp_code_q <= pipe_cmd_code;
      if (pending_op_q == CMD_LOOKUP) begin
        cmd_rsp_data_q <= {drops_q, 1'b0, 7'(pipe_cmd_slot)};
      end else begin
        cmd_rsp_data_q <= 16'(pipe_cmd_slot);
      end
    end else if (mask_rsp_valid) begin
      cmd_rsp_code_q <= CODE_OK;
      cmd_rsp_data_q <= {8'h00, mask_rsp_mask};
    end else begin
      cmd_rsp_code_q <= fault_issue ? CODE_FAULT : CODE_OK;
      cmd_rsp_data_q <= '0;
    end
  end

  assign cmd_rsp_valid = cmd_rsp_valid_q;
  assign cmd_rsp_code  = cmd_rsp_code_q;
  assign cmd_rsp_data  = cmd_rsp_data_q;

  // ------------------------------------------------------------------------
  // Drop counter
  // ------------------------------------------------------------------------

  // Updates without a local line and link words with a parity error, from
  // both receivers. The counter saturates at 255.
  assign drop_sum = 10'(drops_q) + 10'(update_drop) + 10'(update_parity_drop) + 10'(home_parity_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_q <= '0;
    end else begin
      drops_q <= (drop_sum > 10'd255) ? 8'hff : drop_sum[7:0];
    end
  end

endmodule
