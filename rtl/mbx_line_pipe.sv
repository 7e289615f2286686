// ==========================================================================
// mbx_line_pipe.sv -- in-order pipeline for updates, arms and commands
// ==========================================================================

module mbx_line_pipe #(
  parameter  int LOCAL_LINES = 128,
  localparam int SLOT_BITS   = $clog2(LOCAL_LINES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 cmd_valid,
  input  logic [1:0]           cmd_op,
  input  logic [11:0]          cmd_line,
  output logic                 cmd_take,
  output logic                 cmd_done,
  output logic [1:0]           cmd_code,
  output logic [SLOT_BITS-1:0] cmd_slot,

  input  logic                 arm_valid,
  input  logic [2:0]           arm_word,
  input  logic [63:0]          arm_value,
  input  logic [7:0]           arm_mask,
  input  logic [1:0]           arm_cond,
  input  logic [1:0]           arm_tag,
  input  logic                 arm_hit,
  input  logic [SLOT_BITS-1:0] arm_slot,
  output logic                 arm_ready,
  output logic                 arm_done,
  output logic [1:0]           arm_status,
  output logic [1:0]           arm_done_tag,

  input  logic                 update_valid,
  input  logic [78:0]          update_payload,
  output logic                 update_pop,
  output logic                 update_drop,

  output logic                 wake_valid,
  output logic [SLOT_BITS-1:0] wake_slot,

  output logic [11:0]          tag_line,
  output logic                 tag_install,
  output logic                 tag_remove,
  input  logic                 tag_hit,
  input  logic                 tag_full,
  input  logic [SLOT_BITS-1:0] tag_slot,

  output logic [3:0]           bank_request,
  output logic                 bank_write,
  output logic                 bank_zeroing,
  output logic [SLOT_BITS:0]   bank_address,
  output logic [63:0]          bank_write_data,
  input  logic                 bank_stall,
  input  logic [63:0]          bank_read_data,

  output logic [SLOT_BITS-1:0] watch_slot,
  output logic                 value_enable,
  output logic                 value_write,
  output logic [63:0]          value_write_data,
  input  logic [63:0]          value_read_data,
  output logic                 setting_write,
  output logic [2:0]           setting_write_word,
  output logic [7:0]           setting_write_mask,
  output logic [1:0]           setting_write_cond,
  input  logic [2:0]           setting_word,
  input  logic [7:0]           setting_mask,
  input  logic [1:0]           setting_cond,
  output logic [SLOT_BITS-1:0] armed_slot,
  input  logic                 armed,
  output logic                 armed_write,
  output logic                 armed_value
);

  localparam logic [1:0] CMD_INSTALL   = 2'd0;
  localparam logic [1:0] CMD_REMOVE    = 2'd1;
  localparam logic [1:0] CMD_LOOKUP    = 2'd2;

  localparam logic [1:0] STATUS_OK     = 2'd0;
  localparam logic [1:0] STATUS_MISS   = 2'd1;
  localparam logic [1:0] STATUS_FIRED  = 2'd2;

  localparam logic [1:0] CODE_OK       = 2'd0;
  localparam logic [1:0] CODE_FULL     = 2'd1;
  localparam logic [1:0] CODE_ABSENT   = 2'd2;

  localparam logic [1:0] COND_EQ       = 2'd0;
  localparam logic [1:0] COND_NE       = 2'd1;
  localparam logic [1:0] COND_GE       = 2'd2;
  localparam logic [1:0] COND_ANY      = 2'd3;

  function automatic logic [63:0] byte_enables(input logic [7:0] mask);
    for (int i = 0; i < 8; i++) begin
      byte_enables[8*i +: 8] = {8{mask[i]}};
    end
  endfunction

  logic update_turn_q;
  logic arm_first;
  logic l1_open;
  logic pick_cmd;
  logic pick_arm;
  logic pick_update;
  logic pick_any;

  logic                 p1_clk;
  logic                 p1_valid_q;
  logic                 p1_update_q;
  logic                 p1_arm_q;
  logic                 p1_install_q;
  logic                 p1_remove_q;
  logic                 p1_lookup_q;
  logic                 p1_hit_q;
  logic                 p1_full_q;
  logic                 p1_allocate_q;
  logic [SLOT_BITS-1:0] p1_slot_q;
  logic [2:0]           p1_word_q;
  logic [63:0]          p1_data_q;
  logic [7:0]           p1_mask_q;
  logic [1:0]           p1_cond_q;
  logic [1:0]           p1_tag_q;
  logic                 zero_phase_q;

  logic       p1_moves;
  logic       p1_access;
  logic       word_match;
  logic [1:0] cond_used;
  logic       watch_op;

  logic                 p2_clk;
  logic                 p2_valid_q;
  logic                 p2_update_q;
  logic                 p2_arm_q;
  logic                 p2_install_q;
  logic                 p2_command_q;
  logic                 p2_hit_q;
  logic                 p2_full_q;
  logic [SLOT_BITS-1:0] p2_slot_q;
  logic [1:0]           p2_tag_q;
  logic                 p2_can_fire_q;
  logic                 p2_clear_q;
  logic [63:0]          p2_operand_q;
  logic [7:0]           p2_bank_mask_q;
  logic                 p2_watch_pick_q;
  logic                 p2_if_equal_q;
  logic                 p2_if_unequal_q;
  logic                 p2_if_not_less_q;
  logic                 p2_if_not_greater_q;
  logic                 p2_always_q;

  logic [63:0] macro_operand;
  logic        greater;
  logic        equal;
  logic        holds;
  logic        watch_live;
  logic        fire;

  logic                 wake_valid_q;
  logic [SLOT_BITS-1:0] wake_slot_q;
  logic                 arm_done_q;
  logic [1:0]           arm_status_q;
  logic [1:0]           arm_tag_q;
  logic                 cmd_done_q;
  logic [1:0]           cmd_code_q;
  logic [SLOT_BITS-1:0] cmd_slot_q;
  logic                 update_drop_q;

  // ------------------------------------------------------------------------
  // Stage L1: pick one operation and look up its tag
  // ------------------------------------------------------------------------

  // A pending command goes first, then an arm, then an update. After an arm
  // has gone ahead of a waiting update, the update has the next turn. That
  // update stays at the head of its FIFO until it is picked, so the turn
  // flag alone stands for it, and the slow parity check behind update_valid
  // stays off the lookup path.
  assign l1_open     = !bank_stall && !(p1_valid_q && p1_allocate_q && !zero_phase_q);
  assign arm_first   = arm_valid && !update_turn_q;
  assign arm_ready   = l1_open && !cmd_valid && !update_turn_q;
  assign pick_cmd    = l1_open && cmd_valid;
  assign pick_arm    = arm_ready && arm_valid;
  assign pick_update = l1_open && !cmd_valid && !arm_first && update_valid;
  assign pick_any    = pick_cmd || pick_arm || pick_update;

  assign cmd_take    = pick_cmd;
  assign update_pop  = pick_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_turn_q <= 1'b0;
    end else if (l1_open) begin
      update_turn_q <= pick_arm && update_valid;
    end
  end

  // Tag port
  // Install and remove write the tags at the end of this stage, so the next
  // operation looks up the new state. An arm is looked up by the core port's
  // load lookup, which sees the same tags, so the line select here waits for
  // no arm decode.
  assign tag_line    = cmd_valid ? cmd_line : update_payload[75:64];
  assign tag_install = pick_cmd && (cmd_op == CMD_INSTALL);
  assign tag_remove  = pick_cmd && (cmd_op == CMD_REMOVE);

  // Slot register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
    end else if (l1_open) begin
      p1_valid_q <= pick_any;
    end
  end

  mbx_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (pick_any),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_update_q   <= !cmd_valid && !arm_first;
    p1_arm_q      <= !cmd_valid && arm_first;
    p1_install_q  <= cmd_valid && (cmd_op == CMD_INSTALL);
    p1_remove_q   <= cmd_valid && (cmd_op == CMD_REMOVE);
    p1_lookup_q   <= cmd_valid && (cmd_op == CMD_LOOKUP);
    p1_hit_q      <= (!cmd_valid && arm_first) ? arm_hit : tag_hit;
    p1_full_q     <= tag_full;
    p1_allocate_q <= cmd_valid && (cmd_op == CMD_INSTALL) && !tag_hit && !tag_full;
    p1_slot_q     <= (!cmd_valid && arm_first) ? arm_slot : tag_slot;
    p1_tag_q      <= arm_tag;
    p1_mask_q     <= arm_mask;
    p1_cond_q     <= arm_cond;
    if (cmd_valid) begin
      p1_word_q <= '0;
      p1_data_q <= '0;
    end else if (arm_first) begin
      p1_word_q <= arm_word;
      p1_data_q <= arm_value;
    end else begin
      p1_word_q <= update_payload[78:76];
      p1_data_q <= update_payload[63:0];
    end
  end

  // ------------------------------------------------------------------------
  // Stage L2: data bank and compare value access
  // ------------------------------------------------------------------------

  // An install that allocates a way zeroes the line's eight words over two
  // cycles, four banks at a time, and holds stage L1 for the first of them.
  assign p1_moves  = p1_valid_q && !bank_stall && !(p1_allocate_q && !zero_phase_q);
  assign p1_access = p1_hit_q && (p1_update_q || p1_arm_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_phase_q <= 1'b0;
    end else if (p1_valid_q && p1_allocate_q && !bank_stall) begin
      zero_phase_q <= !zero_phase_q;
    end
  end

  // Data banks
  assign bank_request = !p1_valid_q   ? 4'b0000 :
                        p1_allocate_q ? 4'b1111 :
                                        (4'b0001 << p1_word_q[1:0]) & {4{p1_access}};

  assign bank_write      = p1_update_q || p1_allocate_q;
  assign bank_zeroing    = p1_valid_q && p1_allocate_q;
  assign bank_address    = {p1_slot_q, p1_allocate_q ? zero_phase_q : p1_word_q[2]};
  assign bank_write_data = p1_data_q;

  // Watch settings and compare value
  // An update reads the compare value only when the watch is on its word.
  // The armed flag is not looked at here, because the operation ahead may
  // still change it at the end of this cycle.
  assign watch_slot         = p1_slot_q;
  assign word_match         = (setting_word == p1_word_q);
  assign watch_op           = p1_valid_q && !bank_stall && p1_hit_q;
  assign value_enable       = watch_op && (p1_arm_q || (p1_update_q && word_match));
  assign value_write        = p1_arm_q;
  assign value_write_data   = p1_data_q & byte_enables(p1_mask_q);
  assign setting_write      = watch_op && p1_arm_q;
  assign setting_write_word = p1_word_q;
  assign setting_write_mask = p1_mask_q;
  assign setting_write_cond = p1_cond_q;

  assign cond_used = p1_arm_q ? p1_cond_q : setting_cond;

  // Compare register
  // The register side of the compare is masked here, and the condition is
  // decoded into one select per outcome, so that stage L3 starts from the
  // macro output with little logic left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid_q <= 1'b0;
    end else begin
      p2_valid_q <= p1_moves;
    end
  end

  mbx_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_moves),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_update_q         <= p1_update_q;
    p2_arm_q            <= p1_arm_q;
    p2_install_q        <= p1_install_q;
    p2_command_q        <= p1_install_q || p1_remove_q || p1_lookup_q;
    p2_hit_q            <= p1_hit_q;
    p2_full_q           <= p1_full_q;
    p2_slot_q           <= p1_slot_q;
    p2_tag_q            <= p1_tag_q;
    p2_can_fire_q       <= p1_hit_q && (p1_arm_q || (p1_update_q && word_match));
    p2_clear_q          <= p1_allocate_q || (p1_remove_q && p1_hit_q);
    p2_operand_q        <= p1_data_q & byte_enables(p1_arm_q ? p1_mask_q : setting_mask);
    p2_bank_mask_q      <= p1_arm_q ? p1_mask_q : 8'h00;
    p2_watch_pick_q     <= p1_update_q;
    p2_if_equal_q       <= (p1_arm_q || p1_update_q) && (cond_used == COND_EQ);
    p2_if_unequal_q     <= (p1_arm_q || p1_update_q) && (cond_used == COND_NE);
    p2_if_not_less_q    <= p1_update_q && (cond_used == COND_GE);
    p2_if_not_greater_q <= p1_arm_q && (cond_used == COND_GE);
    p2_always_q         <= p1_update_q && (cond_used == COND_ANY);
  end

  // ------------------------------------------------------------------------
  // Stage L3: armed test, masked compare, armed flag and wake
  // ------------------------------------------------------------------------

  // An update compares its new word (register) with the compare value
  // (watch macro). An arm compares its compare value (register) with the
  // current word (data bank). The operands swap sides, so ge selects the
  // opposite outcome for an arm.
  assign macro_operand = (bank_read_data & byte_enables(p2_bank_mask_q)) |
                         (value_read_data & {64{p2_watch_pick_q}});

  assign greater = (p2_operand_q > macro_operand);
  assign equal   = (p2_operand_q == macro_operand);

  assign holds = (p2_if_equal_q       && equal) ||
                 (p2_if_unequal_q     && !equal) ||
                 (p2_if_not_less_q    && (greater || equal)) ||
                 (p2_if_not_greater_q && !greater) ||
                 p2_always_q;

  assign armed_slot  = p2_slot_q;
  assign watch_live  = p2_can_fire_q && (p2_arm_q || armed);
  assign fire        = p2_valid_q && watch_live && holds;
  assign armed_write = p2_valid_q && (watch_live || p2_clear_q);
  assign armed_value = !p2_clear_q && !holds;

  // Results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid_q  <= 1'b0;
      arm_done_q    <= 1'b0;
      cmd_done_q    <= 1'b0;
      update_drop_q <= 1'b0;
    end else begin
      wake_valid_q  <= fire;
      arm_done_q    <= p2_valid_q && p2_arm_q;
      cmd_done_q    <= p2_valid_q && p2_command_q;
      update_drop_q <= p2_valid_q && p2_update_q && !p2_hit_q;
    end
  end

  always_ff @(posedge clk) begin
    wake_slot_q  <= fire ? p2_slot_q : '0;
    arm_tag_q    <= p2_tag_q;
    arm_status_q <= !p2_hit_q ? STATUS_MISS  :
                    holds     ? STATUS_FIRED :
                                STATUS_OK;
    if (p2_install_q) begin
      cmd_code_q <= (p2_full_q && !p2_hit_q) ? CODE_FULL : CODE_OK;
      cmd_slot_q <= (p2_full_q && !p2_hit_q) ? '0 : p2_slot_q;
    end else begin
      cmd_code_q <= p2_hit_q ? CODE_OK : CODE_ABSENT;
      cmd_slot_q <= p2_hit_q ? p2_slot_q : '0;
    end
  end

  assign wake_valid   = wake_valid_q;
  assign wake_slot    = wake_slot_q;
  assign arm_done     = arm_done_q;
  assign arm_status   = arm_status_q;
  assign arm_done_tag = arm_tag_q;
  assign cmd_done     = cmd_done_q;
  assign cmd_code     = cmd_code_q;
  assign cmd_slot     = cmd_slot_q;
  assign update_drop  = update_drop_q;

endmodule
