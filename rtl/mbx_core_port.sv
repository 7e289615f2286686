// ==========================================================================
// mbx_core_port.sv -- core requests, dispatch and in-order responses
// ==========================================================================

module mbx_core_port #(
  parameter  int LOCAL_LINES = 128,
  localparam int SLOT_BITS   = $clog2(LOCAL_LINES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 open,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [1:0]           req_op,
  input  logic [14:0]          req_addr,
  input  logic [63:0]          req_data,
  input  logic [7:0]           req_mask,
  input  logic [1:0]           req_cond,
  output logic                 rsp_valid,
  output logic [1:0]           rsp_status,
  output logic [63:0]          rsp_data,

  output logic                 store_send,
  output logic [78:0]          store_payload,
  input  logic                 store_can_send,

  output logic [11:0]          lookup_line,
  input  logic                 lookup_hit,
  input  logic [SLOT_BITS-1:0] lookup_slot,

  output logic                 load_valid,
  output logic                 load_hit,
  output logic [1:0]           load_bank,
  output logic [SLOT_BITS:0]   load_address,
  output logic [1:0]           load_tag,
  input  logic                 load_done,
  input  logic                 load_done_hit,
  input  logic [1:0]           load_done_tag,
  input  logic [63:0]          load_data,

  output logic                 arm_valid,
  output logic [2:0]           arm_word,
  output logic [63:0]          arm_value,
  output logic [7:0]           arm_mask,
  output logic [1:0]           arm_cond,
  output logic [1:0]           arm_tag,
  input  logic                 arm_ready,
  input  logic                 arm_done,
  input  logic [1:0]           arm_status,
  input  logic [1:0]           arm_done_tag
);

  localparam int         REQUEST_BITS = 91;
  localparam int         ENTRIES      = 4;

  localparam logic [1:0] OP_LOAD      = 2'd0;
  localparam logic [1:0] OP_STORE     = 2'd1;
  localparam logic [1:0] OP_ARM       = 2'd2;

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_MISS  = 2'd1;
  localparam logic [1:0] STATUS_FAULT = 2'd3;

  logic                    in_valid_q;
  logic                    offered_q;
  logic [REQUEST_BITS-1:0] in_request_q;
  logic                    taken;

  logic                    queue_push;
  logic                    queue_pop;
  logic                    queue_used_q;
  logic                    queue_full;
  logic [REQUEST_BITS-1:0] queue_head;
  logic                    queue_empty_next;

  logic                    head_valid;
  logic [REQUEST_BITS-1:0] head;
  logic [1:0]              head_op;
  logic [11:0]             head_line;
  logic [2:0]              head_word;
  logic [63:0]             head_data;
  logic [7:0]              head_mask;
  logic [1:0]              head_cond;
  logic                    is_load;
  logic                    is_store;
  logic                    is_arm;
  logic                    is_reserved;
  logic                    entry_free;
  logic                    dispatch;

  logic                    store_dispatch;
  logic                    buffer_push;
  logic                    buffer_pop;
  logic                    buffer_used;
  logic                    buffer_full;
  logic [78:0]             buffer_head;
  logic                    buffer_empty_next;

  logic               load_valid_q;
  logic               load_hit_q;
  logic [1:0]         load_bank_q;
  logic [SLOT_BITS:0] load_address_q;
  logic [1:0]         load_tag_q;

  logic [ENTRIES-1:0]       live;
  logic [ENTRIES-1:0]       done;
  logic [ENTRIES-1:0]       has_word;
  logic [ENTRIES-1:0][1:0]  status_table;
  logic [ENTRIES-1:0][63:0] word_table;
  logic [1:0]               oldest_q;
  logic [1:0]               next_entry_q;
  logic [2:0]               used_q;
  logic [2:0]               used_next;

  logic       settled;
  logic [1:0] settled_status;
  logic       oldest_settled;
  logic       oldest_loaded;
  logic       oldest_armed;
  logic       oldest_finished;
  logic       oldest_live;
  logic       retire;
  logic       load_pass;
  logic       word_pass;
  logic [1:0] status_next;

  logic       ready_q;
  logic       ready_next;

  logic        rsp_valid_q;
  logic [1:0]  rsp_status_q;
  logic [63:0] rsp_data_q;

  // ------------------------------------------------------------------------
  // Request register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    in_valid_q   <= req_valid;
    in_request_q <= {req_op, req_addr, req_data, req_mask, req_cond};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_q <= 1'b0;
    end else begin
      offered_q <= ready_q;
    end
  end

  assign taken = in_valid_q && offered_q;

  // ------------------------------------------------------------------------
  // Request queue
  // ------------------------------------------------------------------------

  // A request that cannot be dispatched at once waits here, and so does
  // every request behind it. The register is bypassed when the queue is
  // empty. The queue's occupancy is kept here in a register of its own,
  // because it selects the dispatch head and so starts the tag lookup path.
  assign queue_push = taken && (queue_used_q || !dispatch);
  assign queue_pop  = queue_used_q && dispatch;

  mbx_fifo #(
    .WIDTH (REQUEST_BITS),
    .DEPTH (2)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (in_request_q),
    .pop       (queue_pop),
    .not_empty (),
    .full      (queue_full),
    .head      (queue_head)
  );

  assign queue_empty_next = !queue_push && (!queue_used_q || (queue_pop && !queue_full));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_used_q <= 1'b0;
    end else begin
      queue_used_q <= !queue_empty_next;
    end
  end

  // ------------------------------------------------------------------------
  // Dispatch
  // ------------------------------------------------------------------------

  assign head_valid = queue_used_q || taken;
  assign head       = queue_used_q ? queue_head : in_request_q;

  assign {head_op, head_line, head_word, head_data, head_mask, head_cond} = head;

  assign is_load     = (head_op == OP_LOAD);
  assign is_store    = (head_op == OP_STORE);
  assign is_arm      = (head_op == OP_ARM);
  assign is_reserved = !(is_load || is_store || is_arm);

  assign entry_free = (used_q != 3'(ENTRIES));
  assign dispatch   = head_valid && entry_free &&
                      (is_load || is_reserved || (is_store && !buffer_full) || (is_arm && arm_ready));

  // Store buffer
  // A store that finds no link credit waits here rather than in the request
  // queue, so that the loads and arms behind it keep their latency. Stores
  // leave the buffer in order, so a store is answered when it enters it.
  assign store_dispatch = dispatch && is_store;
  assign buffer_push    = store_dispatch && (buffer_used || !store_can_send);
  assign buffer_pop     = buffer_used && store_can_send;

  mbx_fifo #(
    .WIDTH (79),
    .DEPTH (2)
  ) u_store_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (buffer_push),
    .push_data ({head_word, head_line, head_data}),
    .pop       (buffer_pop),
    .not_empty (buffer_used),
    .full      (buffer_full),
    .head      (buffer_head)
  );

  assign buffer_empty_next = !buffer_push && (!buffer_used || (buffer_pop && !buffer_full));

  // Store link
  assign store_send    = store_can_send && (buffer_used || store_dispatch);
  assign store_payload = buffer_used ? buffer_head : {head_word, head_line, head_data};

  // Line pipeline
  assign arm_valid = head_valid && entry_free && is_arm;
  assign arm_word  = head_word;
  assign arm_value = head_data;
  assign arm_mask  = head_mask;
  assign arm_cond  = head_cond;
  assign arm_tag   = next_entry_q;

  // Tag lookup, for loads and arms
  assign lookup_line = head_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= dispatch && is_load;
    end
  end

  always_ff @(posedge clk) begin
    load_hit_q     <= lookup_hit;
    load_bank_q    <= head_word[1:0];
    load_address_q <= {lookup_slot, head_word[2]};
    load_tag_q     <= next_entry_q;
  end

  assign load_valid   = load_valid_q;
  assign load_hit     = load_hit_q;
  assign load_bank    = load_bank_q;
  assign load_address = load_address_q;
  assign load_tag     = load_tag_q;

  // ------------------------------------------------------------------------
  // Response queue
  // ------------------------------------------------------------------------

  // Every request takes the next entry in order at dispatch. Stores and reserved
  // operations are finished at once, loads and arms when their result
  // returns. The oldest entry leaves as soon as it is finished, and a result
  // for the oldest entry goes straight to the response register.
  assign settled        = is_store || is_reserved;
  assign settled_status = is_store ? STATUS_OK : STATUS_FAULT;

  assign oldest_settled  = dispatch && settled && (next_entry_q == oldest_q);
  assign oldest_loaded   = load_done && (load_done_tag == oldest_q);
  assign oldest_armed    = arm_done && (arm_done_tag == oldest_q);
  assign oldest_finished = done[oldest_q] || oldest_settled || oldest_loaded || oldest_armed;
  assign oldest_live     = live[oldest_q] || (dispatch && (next_entry_q == oldest_q));
  assign retire        = oldest_live && oldest_finished;

  always_comb begin
    if (done[oldest_q]) begin
      status_next = status_table[oldest_q];
    end else if (oldest_settled) begin
      status_next = settled_status;
    end else if (oldest_loaded) begin
      status_next = load_done_hit ? STATUS_OK : STATUS_MISS;
    end else begin
      status_next = arm_status;
    end
  end

  assign load_pass = retire && oldest_loaded && load_done_hit;
  assign word_pass = retire && done[oldest_q] && has_word[oldest_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= retire;
    end
  end

  always_ff @(posedge clk) begin
    rsp_status_q <= retire ? status_next : STATUS_OK;
    rsp_data_q   <= (load_data & {64{load_pass}}) | (word_table[oldest_q] & {64{word_pass}});
  end

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        allocated;
    logic        settled_here;
    logic        loaded_here;
    logic        armed_here;
    logic        retired_here;
    logic        word_clk;
    logic        live_q;
    logic        done_q;
    logic        has_word_q;
    logic [1:0]  status_q;
    logic [63:0] word_q;

    assign allocated    = dispatch && (next_entry_q == 2'(i));
    assign settled_here = allocated && settled;
    assign loaded_here  = load_done && (load_done_tag == 2'(i));
    assign armed_here   = arm_done && (arm_done_tag == 2'(i));
    assign retired_here = retire && (oldest_q == 2'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live_q     <= 1'b0;
        done_q     <= 1'b0;
        has_word_q <= 1'b0;
      end else begin
        live_q     <= (live_q || allocated) && !retired_here;
        done_q     <= (done_q || settled_here || loaded_here || armed_here) && !retired_here;
        has_word_q <= (has_word_q || (loaded_here && load_done_hit)) && !retired_here;
      end
    end

    always_ff @(posedge clk) begin
      if (settled_here) begin
        status_q <= settled_status;
      end else if (loaded_here) begin
        status_q <= load_done_hit ? STATUS_OK : STATUS_MISS;
      end else if (armed_here) begin
        status_q <= arm_status;
      end
    end

    mbx_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (loaded_here && load_done_hit),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= load_data;
    end

    assign live[i]         = live_q;
    assign done[i]         = done_q;
    assign has_word[i]     = has_word_q;
    assign status_table[i] = status_q;
    assign word_table[i]   = word_q;
  end

  assign used_next = used_q + 3'(dispatch) - 3'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_q  <= '0;
      next_entry_q  <= '0;
      used_q <= '0;
    end else begin
      oldest_q  <= oldest_q + 2'(retire);
      next_entry_q  <= next_entry_q + 2'(dispatch);
      used_q <= used_next;
    end
  end

  // ------------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------------

  // Ready is a register, so one more request can arrive after it falls. It
  // is high only when the request queue and the store buffer will be empty,
  // a response entry is free and the store link has a credit in this cycle.
  // The credit may be the one that the request taken at the next edge finds
  // spent, and that store then waits in the buffer. Asking for a spare credit
  // instead would stop one store per cycle on the four-credit link.
  assign ready_next = open && queue_empty_next && buffer_empty_next &&
                      ((used_next + 3'(ready_q)) < 3'(ENTRIES)) &&
                      store_can_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign req_ready  = ready_q;
  assign rsp_valid  = rsp_valid_q;
  assign rsp_status = rsp_status_q;
  assign rsp_data   = rsp_data_q;

endmodule
