// ==========================================================================
// mbx_cfg_decoder.sv -- configuration stream and its clock crossing
// ==========================================================================

module mbx_cfg_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [31:0] cfg_out_data,

  output logic        cmd_request,
  output logic [3:0]  cmd_op,
  output logic [2:0]  cmd_slice,
  output logic [11:0] cmd_line,
  input  logic        cmd_acknowledge,
  input  logic        core_idle,
  input  logic        core_reset_seen,
  input  logic [1:0]  rsp_code,
  input  logic [6:0]  rsp_slot,
  input  logic [7:0]  rsp_mask,
  input  logic [7:0]  rsp_drops
);

  localparam logic [1:0] CODE_FAULT = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    DRAIN,
    RESPOND
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        acknowledge_sync;
  logic        idle_sync;
  logic        reset_seen_sync;
  logic        core_lost;
  logic [2:0]  link_fresh_q;
  logic        in_ready_q;
  logic        out_valid_q;
  logic        accept;
  logic        capture;
  logic        command_clk;
  logic        response_clk;
  logic [1:0]  response_code_q;
  logic [6:0]  response_slot_q;
  logic [7:0]  response_mask_q;
  logic [7:0]  response_drops_q;

  // Acknowledge, idle and reset report from the core clock
  mbx_sync u_acknowledge_sync (
    .clk (clk),
    .d   (cmd_acknowledge),
    .q   (acknowledge_sync)
  );

  mbx_sync u_idle_sync (
    .clk (clk),
    .d   (core_idle),
    .q   (idle_sync)
  );

  mbx_sync u_reset_seen_sync (
    .clk (clk),
    .d   (core_reset_seen),
    .q   (reset_seen_sync)
  );

  // The core domain is in reset, or has been reset since the request rose
  assign core_lost = !core_rst_n || reset_seen_sync;

  // After a reset of either domain the synchronized flags still show the
  // state from before it. They are trusted again only on samples taken from
  // the second edge after the reset, so that a request dropped by the reset
  // has had 5 ns to reach the sequencer and clear its idle flag.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      link_fresh_q <= 3'b000;
    end else begin
      link_fresh_q <= {link_fresh_q[1:0], 1'b1};
    end
  end

  // Command word
  assign accept = cfg_in_valid && cfg_in_ready;

  mbx_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_op    <= cfg_in_data[31:28];
    cmd_slice <= cfg_in_data[26:24];
    cmd_line  <= cfg_in_data[11:0];
  end

  // Handshake
  // The response is taken only after the core side has dropped its
  // acknowledge and is idle again, so that the next command can be accepted
  // in the cycle after this response.
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (accept) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (core_lost) begin
          state_next = RESPOND;
        end else if (acknowledge_sync) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (core_lost || (!acknowledge_sync && idle_sync)) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (cfg_out_ready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      cmd_request   <= 1'b0;
      in_ready_q    <= 1'b0;
      out_valid_q   <= 1'b0;
    end else begin
      state_q       <= state_next;
      cmd_request   <= (state_next == REQUEST);
      in_ready_q    <= (state_next == IDLE) && link_fresh_q[2] && idle_sync && !acknowledge_sync && core_rst_n;
      out_valid_q   <= (state_next == RESPOND);
    end
  end

  // The synchronous reset clears these flops only at the next edge, so the
  // reset also masks them at once to keep the stream idle in that cycle.
  assign cfg_in_ready  = in_ready_q && rst_n;
  assign cfg_out_valid = out_valid_q && rst_n;

  // Response word
  // A command caught by a core reset is answered with fault.
  assign capture = (state_q == REQUEST) && (core_lost || acknowledge_sync);

  mbx_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!core_lost) begin
      response_code_q  <= rsp_code;
      response_slot_q  <= rsp_slot;
      response_mask_q  <= rsp_mask;
      response_drops_q <= rsp_drops;
    end else begin
      response_code_q  <= CODE_FAULT;
      response_slot_q  <= '0;
      response_mask_q  <= '0;
      response_drops_q <= '0;
    end
  end

  assign cfg_out_data = {cmd_op, 2'b00, response_code_q, 1'b0, response_slot_q, response_mask_q, response_drops_q};

endmodule
