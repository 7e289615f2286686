// ==========================================================================
// mbx_cmd_sequencer.sv -- configuration commands as slice command pairs
// ==========================================================================

module mbx_cmd_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_en,

  input  logic        cmd_request,
  input  logic [3:0]  cmd_op,
  input  logic [2:0]  cmd_slice,
  input  logic [11:0] cmd_line,
  output logic        cmd_acknowledge,
  output logic        core_idle,
  output logic        core_reset_seen,
  output logic [1:0]  rsp_code,
  output logic [6:0]  rsp_slot,
  output logic [7:0]  rsp_mask,
  output logic [7:0]  rsp_drops,

  output logic        bus_cmd_valid,
  output logic [2:0]  bus_cmd_op,
  output logic [2:0]  bus_cmd_target,
  output logic [11:0] bus_cmd_line,
  output logic [2:0]  bus_cmd_arg,
  input  logic        bus_rsp_valid,
  input  logic [1:0]  bus_rsp_code,
  input  logic [15:0] bus_rsp_data,
  input  logic        bus_ready
);

  localparam logic [3:0] OP_SUBSCRIBE   = 4'd1;
  localparam logic [3:0] OP_UNSUBSCRIBE = 4'd2;
  localparam logic [3:0] OP_STATUS      = 4'd3;

  localparam logic [2:0] SLICE_INSTALL    = 3'd0;
  localparam logic [2:0] SLICE_REMOVE     = 3'd1;
  localparam logic [2:0] SLICE_LOOKUP     = 3'd2;
  localparam logic [2:0] SLICE_MASK_SET   = 3'd3;
  localparam logic [2:0] SLICE_MASK_CLEAR = 3'd4;
  localparam logic [2:0] SLICE_MASK_READ  = 3'd5;

  localparam logic [1:0] CODE_OK    = 2'd0;
  localparam logic [1:0] CODE_FAULT = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    FIRST,
    SECOND,
    DONE
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        request_sync;
  logic        capture;
  logic        request_dropped_q;
  logic        answer;
  logic        command_clk;
  logic [3:0]  op_q;
  logic [2:0]  slice_q;
  logic [11:0] line_q;
  logic        subscribe;
  logic        unsubscribe;
  logic        status;
  logic        known_op;
  logic        first_done;
  logic        issue;
  logic        second_step;
  logic        home_target;
  logic [2:0]  first_op;
  logic [2:0]  second_op;
  logic        load_start;
  logic        load_first;
  logic        load_second;
  logic        load_slot;
  logic        load_mask;
  logic        load_drops;
  logic        response_ok;
  logic        slot_clk;
  logic        mask_clk;
  logic        drops_clk;

  // Request from the configuration clock
  mbx_sync u_request_sync (
    .clk (clk),
    .d   (cmd_request),
    .q   (request_sync)
  );

  // A core reset is reported to the configuration side until its request
  // has been seen low. A request that was raised before the reset is thereby
  // answered there with fault, however short the reset pulse was, and is
  // never taken up here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (!request_sync) begin
      core_reset_seen <= 1'b0;
    end
  end

  // A request that falls while its command runs was withdrawn by a
  // configuration reset. The command completes without an acknowledge, and
  // a request that is high again at the end is a new command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_dropped_q <= 1'b1;
    end else if (capture) begin
      request_dropped_q <= 1'b0;
    end else if (!request_sync) begin
      request_dropped_q <= 1'b1;
    end
  end

  assign answer = request_sync && !request_dropped_q;

  // The command fields have been held since the request rose, so they are
  // stable whenever the synchronized request is high. A configuration reset
  // blocks the capture only while its copy here is low, so a request from
  // before that reset can still be taken, and is then withdrawn during its
  // command.
  assign capture = (state_q == IDLE) && request_sync && !core_reset_seen && cfg_rst_n && bus_ready;

  mbx_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    op_q    <= cmd_op;
    slice_q <= cmd_slice;
    line_q  <= cmd_line;
  end

  // Command decode
  assign subscribe   = (op_q == OP_SUBSCRIBE);
  assign unsubscribe = (op_q == OP_UNSUBSCRIBE);
  assign status      = (op_q == OP_STATUS);
  assign known_op    = subscribe || unsubscribe || status;

  always_comb begin
    first_op  = SLICE_MASK_READ;
    second_op = SLICE_LOOKUP;
    if (subscribe) begin
      first_op  = SLICE_INSTALL;
      second_op = SLICE_MASK_SET;
    end else if (unsubscribe) begin
      first_op  = SLICE_MASK_CLEAR;
      second_op = SLICE_REMOVE;
    end
  end

  // A subscribe that finds its set full ends after the install
  assign first_done = subscribe && (bus_rsp_code != CODE_OK);

  // Step sequence
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (capture) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (known_op) begin
          state_next = FIRST;
        end else begin
          state_next = DONE;
        end
      end
      FIRST: begin
        if (bus_rsp_valid && first_done) begin
          state_next = DONE;
        end else if (bus_rsp_valid) begin
          state_next = SECOND;
        end
      end
      SECOND: begin
        if (bus_rsp_valid) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (!request_sync || request_dropped_q) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign issue = (state_next == FIRST && state_q == DECODE) || (state_next == SECOND && state_q == FIRST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      bus_cmd_valid   <= 1'b0;
      cmd_acknowledge <= 1'b0;
      core_idle       <= 1'b0;
    end else begin
      state_q         <= state_next;
      bus_cmd_valid   <= issue;
      cmd_acknowledge <= (state_next == DONE) && answer && cfg_rst_n;
      core_idle       <= (state_next == IDLE) && bus_ready && !core_reset_seen;
    end
  end

  // Slice command fields
  assign second_step = (state_next == SECOND);
  assign home_target = subscribe ? second_step : !second_step;

  always_ff @(posedge clk) begin
    bus_cmd_op     <= second_step ? second_op : first_op;
    bus_cmd_target <= home_target ? line_q[2:0] : slice_q;
  end

  assign bus_cmd_line = line_q;
  assign bus_cmd_arg  = slice_q;

  // Response fields
  assign load_start  = (state_q == DECODE);
  assign load_first  = bus_rsp_valid && (state_q == FIRST);
  assign load_second = bus_rsp_valid && (state_q == SECOND);
  assign load_slot   = load_start || (load_first && subscribe) || (load_second && !subscribe);
  assign load_mask   = load_start || (load_first && status);
  assign load_drops  = load_start || (load_second && status);
  assign response_ok = (bus_rsp_code == CODE_OK);

  mbx_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (load_slot),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (load_start) begin
      rsp_code <= known_op ? CODE_OK : CODE_FAULT;
      rsp_slot <= '0;
    end else begin
      rsp_code <= bus_rsp_code;
      rsp_slot <= response_ok ? bus_rsp_data[6:0] : 7'd0;
    end
  end

  mbx_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (load_mask),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    rsp_mask <= load_start ? 8'h00 : bus_rsp_data[7:0];
  end

  mbx_clock_gate u_drops_gate (
    .clk         (clk),
    .enable      (load_drops),
    .test_enable (scan_en),
    .gated_clk   (drops_clk)
  );

  always_ff @(posedge drops_clk) begin
    rsp_drops <= load_start ? 8'h00 : bus_rsp_data[15:8];
  end

endmodule
