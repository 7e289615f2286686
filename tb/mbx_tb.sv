// ==========================================================================
// mbx_tb.sv -- self-checking top-level testbench of Baikal-MBX
// ==========================================================================

`timescale 1ns/1ps

module mbx_tb;

  // ------------------------------------------------------------------------
  // Encodings and limits
  // ------------------------------------------------------------------------

  localparam int CORES = 8;

  localparam logic [1:0] OP_LOAD     = 2'd0;
  localparam logic [1:0] OP_STORE    = 2'd1;
  localparam logic [1:0] OP_ARM      = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] ST_OK    = 2'd0;
  localparam logic [1:0] ST_MISS  = 2'd1;
  localparam logic [1:0] ST_FIRED = 2'd2;
  localparam logic [1:0] ST_FAULT = 2'd3;

  localparam logic [1:0] COND_EQ  = 2'd0;
  localparam logic [1:0] COND_NE  = 2'd1;
  localparam logic [1:0] COND_GE  = 2'd2;
  localparam logic [1:0] COND_ANY = 2'd3;

  localparam logic [3:0] CMD_SUBSCRIBE   = 4'd1;
  localparam logic [3:0] CMD_UNSUBSCRIBE = 4'd2;
  localparam logic [3:0] CMD_STATUS      = 4'd3;

  localparam logic [1:0] CODE_OK     = 2'd0;
  localparam logic [1:0] CODE_FULL   = 2'd1;
  localparam logic [1:0] CODE_ABSENT = 2'd2;
  localparam logic [1:0] CODE_FAULT  = 2'd3;

  localparam int WAKE_LATENCY     = 13;
  localparam int WAKE_LATENCY_MAX = 14;
  localparam int STORE_LATENCY    = 2;
  localparam int LOAD_LATENCY     = 4;
  localparam int LOAD_LATENCY_MAX = 5;
  localparam int ARM_LATENCY      = 5;
  localparam int ARM_LATENCY_MAX  = 8;
  localparam int RSP_ENTRIES      = 4;
  localparam int CLEAR_CYCLES     = 256;
  localparam int READY_AFTER_MAX  = 270;

  // Expectation kinds of an accepted request
  localparam int MODE_EXACT    = 0;
  localparam int MODE_SEQ      = 1;
  localparam int MODE_ROUND    = 2;
  localparam int MODE_RACE     = 3;
  localparam int MODE_FIRE     = 4;
  localparam int MODE_CAPTURE  = 5;
  localparam int MODE_FILE     = 6;
  localparam int MODE_RACE_ANY = 7;
  localparam int MODE_TRACE    = 8;
  localparam int MODE_LOOSE    = 9;

  // Loop bounds live in variables so that Verilator keeps the loops
  // rolled. Unrolled, each pass inlines its tasks and the model grows
  // to hundreds of megabytes of C++.
  int cores;
  int ways;
  int words;
  int sets;
  int slots;
  int lines_total;
  int home_lines;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  localparam real CFG_PERIOD_NS = 2.5;
  localparam real CFG_PHASE_NS  = 0.37;

  real  period_ns;
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;

  initial begin
    core_clk  = 1'b0;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The offset keeps cfg_clk edges away from core_clk edges, so the
  // crossing sees a phase that no core_clk multiple would give.
  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic [7:0]       req_valid;
  logic [7:0]       req_ready;
  logic [7:0][1:0]  req_op;
  logic [7:0][14:0] req_addr;
  logic [7:0][63:0] req_data;
  logic [7:0][7:0]  req_mask;
  logic [7:0][1:0]  req_cond;
  logic [7:0]       rsp_valid;
  logic [7:0][1:0]  rsp_status;
  logic [7:0][63:0] rsp_data;
  logic [7:0]       wake_valid;
  logic [7:0][6:0]  wake_slot;

  logic        cfg_in_valid;
  logic        cfg_in_ready;
  logic [31:0] cfg_in_data;
  logic        cfg_out_valid;
  logic        cfg_out_ready;
  logic [31:0] cfg_out_data;

  logic        scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  mbx_top dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),

    .core0_req_valid      (req_valid[0]),
    .core0_req_ready      (req_ready[0]),
    .core0_req_op         (req_op[0]),
    .core0_req_addr       (req_addr[0]),
    .core0_req_data       (req_data[0]),
    .core0_req_mask       (req_mask[0]),
    .core0_req_cond       (req_cond[0]),
    .core0_rsp_valid      (rsp_valid[0]),
    .core0_rsp_status     (rsp_status[0]),
    .core0_rsp_data       (rsp_data[0]),
    .core0_wake_valid     (wake_valid[0]),
    .core0_wake_slot      (wake_slot[0]),

    .core1_req_valid      (req_valid[1]),
    .core1_req_ready      (req_ready[1]),
    .core1_req_op         (req_op[1]),
    .core1_req_addr       (req_addr[1]),
    .core1_req_data       (req_data[1]),
    .core1_req_mask       (req_mask[1]),
    .core1_req_cond       (req_cond[1]),
    .core1_rsp_valid      (rsp_valid[1]),
    .core1_rsp_status     (rsp_status[1]),
    .core1_rsp_data       (rsp_data[1]),
    .core1_wake_valid     (wake_valid[1]),
    .core1_wake_slot      (wake_slot[1]),

    .core2_req_valid      (req_valid[2]),
    .core2_req_ready      (req_ready[2]),
    .core2_req_op         (req_op[2]),
    .core2_req_addr       (req_addr[2]),
    .core2_req_data       (req_data[2]),
    .core2_req_mask       (req_mask[2]),
    .core2_req_cond       (req_cond[2]),
    .core2_rsp_valid      (rsp_valid[2]),
    .core2_rsp_status     (rsp_status[2]),
    .core2_rsp_data       (rsp_data[2]),
    .core2_wake_valid     (wake_valid[2]),
    .core2_wake_slot      (wake_slot[2]),

    .core3_req_valid      (req_valid[3]),
    .core3_req_ready      (req_ready[3]),
    .core3_req_op         (req_op[3]),
    .core3_req_addr       (req_addr[3]),
    .core3_req_data       (req_data[3]),
    .core3_req_mask       (req_mask[3]),
    .core3_req_cond       (req_cond[3]),
    .core3_rsp_valid      (rsp_valid[3]),
    .core3_rsp_status     (rsp_status[3]),
    .core3_rsp_data       (rsp_data[3]),
    .core3_wake_valid     (wake_valid[3]),
    .core3_wake_slot      (wake_slot[3]),

    .core4_req_valid      (req_valid[4]),
    .core4_req_ready      (req_ready[4]),
    .core4_req_op         (req_op[4]),
    .core4_req_addr       (req_addr[4]),
    .core4_req_data       (req_data[4]),
    .core4_req_mask       (req_mask[4]),
    .core4_req_cond       (req_cond[4]),
    .core4_rsp_valid      (rsp_valid[4]),
    .core4_rsp_status     (rsp_status[4]),
    .core4_rsp_data       (rsp_data[4]),
    .core4_wake_valid     (wake_valid[4]),
    .core4_wake_slot      (wake_slot[4]),

    .core5_req_valid      (req_valid[5]),
    .core5_req_ready      (req_ready[5]),
    .core5_req_op         (req_op[5]),
    .core5_req_addr       (req_addr[5]),
    .core5_req_data       (req_data[5]),
    .core5_req_mask       (req_mask[5]),
    .core5_req_cond       (req_cond[5]),
    .core5_rsp_valid      (rsp_valid[5]),
    .core5_rsp_status     (rsp_status[5]),
    .core5_rsp_data       (rsp_data[5]),
    .core5_wake_valid     (wake_valid[5]),
    .core5_wake_slot      (wake_slot[5]),

    .core6_req_valid      (req_valid[6]),
    .core6_req_ready      (req_ready[6]),
    .core6_req_op         (req_op[6]),
    .core6_req_addr       (req_addr[6]),
    .core6_req_data       (req_data[6]),
    .core6_req_mask       (req_mask[6]),
    .core6_req_cond       (req_cond[6]),
    .core6_rsp_valid      (rsp_valid[6]),
    .core6_rsp_status     (rsp_status[6]),
    .core6_rsp_data       (rsp_data[6]),
    .core6_wake_valid     (wake_valid[6]),
    .core6_wake_slot      (wake_slot[6]),

    .core7_req_valid      (req_valid[7]),
    .core7_req_ready      (req_ready[7]),
    .core7_req_op         (req_op[7]),
    .core7_req_addr       (req_addr[7]),
    .core7_req_data       (req_data[7]),
    .core7_req_mask       (req_mask[7]),
    .core7_req_cond       (req_cond[7]),
    .core7_rsp_valid      (rsp_valid[7]),
    .core7_rsp_status     (rsp_status[7]),
    .core7_rsp_data       (rsp_data[7]),
    .core7_wake_valid     (wake_valid[7]),
    .core7_wake_slot      (wake_slot[7]),

    .cfg_clk              (cfg_clk),
    .cfg_rst_n            (cfg_rst_n),
    .cfg_in_valid         (cfg_in_valid),
    .cfg_in_ready         (cfg_in_ready),
    .cfg_in_data          (cfg_in_data),
    .cfg_out_valid        (cfg_out_valid),
    .cfg_out_ready        (cfg_out_ready),
    .cfg_out_data         (cfg_out_data),

    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ------------------------------------------------------------------------
  // Failure report
  // ------------------------------------------------------------------------

  int    cycle;
  int    cfg_cycle;
  string test_name;
  bit    failed;
  int    test_selected;
  bit    test_finished;

  string failure;

  // The report is printed by one process, which keeps each check small
  task automatic fail(input string reason);
    if (!failed) begin
      failed  = 1'b1;
      failure = reason;
    end
  endtask

  initial begin
    wait (failed);
    $display("BENCH FAIL %s: core cycle %0d, cfg cycle %0d: %s", test_name, cycle, cfg_cycle, failure);
    $error("%s", failure);
    $finish;
  end

  // ------------------------------------------------------------------------
  // Pseudo-random numbers
  // ------------------------------------------------------------------------

  // Own xorshift generators keep every run reproducible in any simulator.
  logic [31:0] rng_state;
  logic [31:0] noise_state;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int below(input int n);
    return int'(random32() % n);
  endfunction

  function automatic logic [63:0] random64();
    logic [63:0] value;
    value[63:32] = random32();
    value[31:0]  = random32();
    return value;
  endfunction

  function automatic logic [31:0] noise32();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  // ------------------------------------------------------------------------
  // Shadow state of the block
  // ------------------------------------------------------------------------

  logic        tag_valid   [8][32][4];
  logic [11:0] tag_line    [8][32][4];
  logic [63:0] copy        [8][128][8];
  logic        watch_armed [8][128];
  logic [2:0]  watch_word  [8][128];
  logic [7:0]  watch_mask  [8][128];
  logic [1:0]  watch_cond  [8][128];
  logic [63:0] watch_value [8][128];
  logic [7:0]  line_mask   [4096];
  int          drops       [8];

  // Traffic words carry a sequence number per line and word
  int seq_pushed   [4096][8];
  int seq_accepted [4096][8];
  int producer     [4096][8];
  int frozen       [4096][8];
  int any_pending  [4096][8];
  int seen         [8][128][8];
  bit watch_busy   [8][128];
  int frontier     [8];

  function automatic int set_of(input int line);
    return (line >> 3) & 31;
  endfunction

  function automatic int find_slot(input int slice, input int line);
    int index;
    index = set_of(line);
    for (int way = 0; way < 4; way++)
      if (tag_valid[slice][index][way] && tag_line[slice][index][way] == line[11:0])
        return index * 4 + way;
    return -1;
  endfunction

  function automatic int install(input int slice, input int line);
    int index;
    int slot;
    slot = find_slot(slice, line);
    if (slot >= 0)
      return slot;
    index = set_of(line);
    for (int way = 0; way < 4; way++)
      if (!tag_valid[slice][index][way]) begin
        slot = index * 4 + way;
        tag_valid[slice][index][way] = 1'b1;
        tag_line[slice][index][way]  = line[11:0];
        watch_armed[slice][slot]     = 1'b0;
        for (int word = 0; word < 8; word++) begin
          copy[slice][slot][word] = 64'd0;
          seen[slice][slot][word] = 0;
        end
        return slot;
      end
    return -1;
  endfunction

  function automatic int remove(input int slice, input int line);
    int slot;
    slot = find_slot(slice, line);
    if (slot >= 0) begin
      tag_valid[slice][slot / 4][slot % 4] = 1'b0;
      watch_armed[slice][slot] = 1'b0;
    end
    return slot;
  endfunction

  function automatic void shadow_clear();
    for (int s = 0; s < cores; s++) begin
      drops[s]    = 0;
      frontier[s] = -1;
      for (int index = 0; index < sets; index++)
        for (int way = 0; way < ways; way++) begin
          tag_valid[s][index][way] = 1'b0;
          tag_line[s][index][way]  = 12'd0;
        end
      for (int slot = 0; slot < slots; slot++) begin
        watch_armed[s][slot] = 1'b0;
        watch_busy[s][slot]  = 1'b0;
        for (int word = 0; word < words; word++) begin
          copy[s][slot][word] = 64'd0;
          seen[s][slot][word] = 0;
        end
      end
    end
    for (int line = 0; line < lines_total; line++) begin
      line_mask[line] = 8'd0;
      for (int word = 0; word < words; word++) begin
        seq_pushed[line][word]   = 0;
        seq_accepted[line][word] = 0;
        producer[line][word]     = -1;
        frozen[line][word]       = 0;
        any_pending[line][word]  = 0;
      end
    end
  endfunction

  function automatic logic [63:0] byte_mask(input logic [7:0] mask);
    logic [63:0] bits;
    for (int i = 0; i < 8; i++)
      bits[i*8 +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  function automatic bit condition_holds(input logic [63:0] word, input logic [63:0] value,
                                         input logic [7:0] mask, input logic [1:0] cond);
    logic [63:0] m;
    m = byte_mask(mask);
    case (cond)
      COND_EQ: return (word & m) == (value & m);
      COND_NE: return (word & m) != (value & m);
      COND_GE: return (word & m) >= (value & m);
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [31:0] response_word(input logic [3:0] op, input logic [1:0] code,
                                                input int slot, input logic [7:0] mask, input int drop_count);
    logic [31:0] word;
    logic [6:0]  slot_bits;
    logic [7:0]  drop_bits;
    slot_bits = (code == CODE_OK) ? slot[6:0] : 7'd0;
    drop_bits = drop_count[7:0];
    word = {op, 2'b00, code, 1'b0, slot_bits, mask, drop_bits};
    return word;
  endfunction

  // Command word with random bits in the fields that the decoder ignores
  function automatic logic [31:0] command_word(input logic [3:0] op, input int slice, input int line);
    logic [31:0] word;
    logic [31:0] noise;
    logic [2:0]  slice_bits;
    noise      = random32();
    slice_bits = slice[2:0];
    word = {op, noise[27], slice_bits, noise[23:12], line[11:0]};
    return word;
  endfunction

  // Expected response of a command, applied to the shadow state
  function automatic logic [31:0] shadow_command(input logic [31:0] word);
    logic [3:0] op;
    int         slice;
    int         line;
    int         slot;
    op    = word[31:28];
    slice = word[26:24];
    line  = word[11:0];
    case (op)
      CMD_SUBSCRIBE: begin
        slot = install(slice, line);
        if (slot < 0)
          return response_word(op, CODE_FULL, 0, 8'd0, 0);
        line_mask[line][slice] = 1'b1;
        return response_word(op, CODE_OK, slot, 8'd0, 0);
      end
      CMD_UNSUBSCRIBE: begin
        line_mask[line][slice] = 1'b0;
        slot = remove(slice, line);
        return response_word(op, (slot >= 0) ? CODE_OK : CODE_ABSENT, slot, 8'd0, 0);
      end
      CMD_STATUS: begin
        slot = find_slot(slice, line);
        return response_word(op, (slot >= 0) ? CODE_OK : CODE_ABSENT, slot, line_mask[line], drops[slice]);
      end
      default:
        return response_word(op, CODE_FAULT, 0, 8'd0, 0);
    endcase
  endfunction

  // Traffic word: sequence number above, line, word and a check pattern below
  function automatic logic [63:0] seq_value(input int line, input int word, input int seq);
    logic [31:0] number;
    logic [11:0] line_bits;
    logic [2:0]  word_bits;
    number    = seq;
    line_bits = line[11:0];
    word_bits = word[2:0];
    return {number, 4'h9, number[7:0] ^ 8'ha5, 1'b1, word_bits, 4'hc, line_bits};
  endfunction

  function automatic int seq_of(input logic [63:0] value, input int line, input int word);
    if (value == 64'd0)
      return 0;
    if (value[63:32] == 32'd0 || value != seq_value(line, word, value[63:32]))
      return -1;
    return value[63:32];
  endfunction

  // ------------------------------------------------------------------------
  // Expected wakes
  // ------------------------------------------------------------------------

  localparam int WAKES = 512;

  bit wake_live    [WAKES];
  int wake_slice   [WAKES];
  int wake_slot_of [WAKES];
  int wake_first   [WAKES];
  int wake_last    [WAKES];
  int wake_origin  [WAKES];
  bit wake_measure [WAKES];
  int wake_release [WAKES];
  bit wake_optional [WAKES];
  int wake_count    [8];
  int wakes_live;
  bit wake_overflow;

  int wake_latency_max;
  int wake_latency_min;
  int wakes_measured;

  function automatic void add_wake(input int slice, input int slot, input int first, input int last,
                                   input bit measure, input int release_key, input bit optional);
    for (int i = 0; i < WAKES; i++)
      if (!wake_live[i]) begin
        wake_live[i]     = 1'b1;
        wake_slice[i]    = slice;
        wake_slot_of[i]  = slot;
        wake_first[i]    = first;
        wake_last[i]     = last;
        wake_origin[i]   = first - 1;
        wake_measure[i]  = measure;
        wake_release[i]  = release_key;
        wake_optional[i] = optional;
        wakes_live++;
        return;
      end
    wake_overflow = 1'b1;
  endfunction

  function automatic void expect_wake(input int slice, input int slot, input int first, input int last,
                                      input bit measure, input int release_key);
    add_wake(slice, slot, first, last, measure, release_key, 1'b0);
  endfunction

  // A wake that may come but need not, where the ports cannot tell which
  // order the line pipeline took
  function automatic void allow_wake(input int slice, input int slot, input int first, input int last);
    add_wake(slice, slot, first, last, 1'b0, 0, 1'b1);
  endfunction

  function automatic void forget_wakes();
    for (int i = 0; i < WAKES; i++)
      wake_live[i] = 1'b0;
    wakes_live = 0;
  endfunction

  // ------------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------------

  int wake_limit;
  int settle_cycles;
  int rsp_slack;
  int race_window;
  bit exact_latency;
  bit ready_always;
  bit ready_needed [8];
  int watchdog_cycles;
  int cfg_stall_pct;

  // ------------------------------------------------------------------------
  // Shadow effects of accepted requests
  // ------------------------------------------------------------------------

  function automatic void shadow_store(input int line, input int word, input logic [63:0] data, input int t);
    int slot;
    for (int s = 0; s < cores; s++)
      if (line_mask[line][s]) begin
        slot = find_slot(s, line);
        if (slot < 0) begin
          if (drops[s] < 255)
            drops[s]++;
        end else begin
          copy[s][slot][word] = data;
          if (watch_armed[s][slot] && watch_word[s][slot] == word[2:0] &&
              condition_holds(data, watch_value[s][slot], watch_mask[s][slot], watch_cond[s][slot])) begin
            watch_armed[s][slot] = 1'b0;
            expect_wake(s, slot, t + 1, t + wake_limit, exact_latency, 0);
          end
        end
      end
  endfunction

  // ------------------------------------------------------------------------
  // Request queues and outstanding requests
  // ------------------------------------------------------------------------

  localparam int QDEPTH = 4096;
  localparam int PDEPTH = 64;

  logic [1:0]  q_op     [8][QDEPTH];
  logic [14:0] q_addr   [8][QDEPTH];
  logic [63:0] q_data   [8][QDEPTH];
  logic [7:0]  q_mask   [8][QDEPTH];
  logic [1:0]  q_cond   [8][QDEPTH];
  int          q_mode   [8][QDEPTH];
  int          q_at     [8][QDEPTH];
  bit          q_exact  [8][QDEPTH];
  int          q_tag    [8][QDEPTH];
  logic [1:0]  q_status [8][QDEPTH];
  logic [63:0] q_result [8][QDEPTH];
  int          q_head   [8];
  int          q_tail   [8];

  logic [1:0]  p_op     [8][PDEPTH];
  int          p_time   [8][PDEPTH];
  int          p_mode   [8][PDEPTH];
  logic [1:0]  p_status [8][PDEPTH];
  logic [63:0] p_data   [8][PDEPTH];
  int          p_line   [8][PDEPTH];
  int          p_word   [8][PDEPTH];
  int          p_slot   [8][PDEPTH];
  int          p_limit  [8][PDEPTH];
  int          p_tag    [8][PDEPTH];
  bit          p_alone  [8][PDEPTH];
  int          p_head   [8];
  int          p_tail   [8];
  int          last_rsp [8];
  int          accept_last [8];
  int          waiting_max [8];

  logic [63:0] captured [256];

  localparam int TRACE_DEPTH = 64;

  logic [63:0] trace_value [8][TRACE_DEPTH];
  int          trace_count [8];
  bit          queue_overflow;
  bit          core_idle;

  int stores_accepted;
  int window_first;
  int window_last;
  int window_stores;

  function automatic int queue_size(input int c);
    return (q_tail[c] - q_head[c] + QDEPTH) % QDEPTH;
  endfunction

  function automatic int pending_size(input int c);
    return (p_tail[c] - p_head[c] + PDEPTH) % PDEPTH;
  endfunction

  task automatic push(input int c, input logic [1:0] op, input int line, input int word,
                      input logic [63:0] data, input logic [7:0] mask, input logic [1:0] cond,
                      input int mode, input int at, input bit exact, input int tag);
    int i;
    if (queue_size(c) == QDEPTH - 1)
      queue_overflow = 1'b1;
    core_idle = 1'b0;
    i = q_tail[c];
    q_op[c][i]    = op;
    q_addr[c][i]  = {line[11:0], word[2:0]};
    q_data[c][i]  = data;
    q_mask[c][i]  = mask;
    q_cond[c][i]  = cond;
    q_mode[c][i]  = mode;
    q_at[c][i]    = at;
    q_exact[c][i] = exact;
    q_tag[c][i]   = tag;
    q_tail[c]     = (i + 1) % QDEPTH;
  endtask

  task automatic store(input int c, input int line, input int word, input logic [63:0] data);
    push(c, OP_STORE, line, word, data, 8'd0, 2'd0, MODE_EXACT, 0, 1'b0, 0);
  endtask

  task automatic store_at(input int c, input int line, input int word, input logic [63:0] data, input int at);
    push(c, OP_STORE, line, word, data, 8'd0, 2'd0, MODE_EXACT, at, 1'b1, 0);
  endtask

  task automatic load(input int c, input int line, input int word);
    push(c, OP_LOAD, line, word, 64'd0, 8'd0, 2'd0, MODE_EXACT, 0, 1'b0, 0);
  endtask

  task automatic arm(input int c, input int line, input int word, input logic [63:0] value,
                     input logic [7:0] mask, input logic [1:0] cond);
    push(c, OP_ARM, line, word, value, mask, cond, MODE_EXACT, 0, 1'b0, 0);
  endtask

  task automatic reserved(input int c, input int line, input int word);
    push(c, OP_RESERVED, line, word, 64'd0, 8'd0, 2'd0, MODE_EXACT, 0, 1'b0, 0);
  endtask

  // Next store of a traffic word, from its producer
  task automatic seq_store(input int c, input int line, input int word, input int at, input bit exact);
    seq_pushed[line][word]++;
    push(c, OP_STORE, line, word, seq_value(line, word, seq_pushed[line][word]), 8'd0, 2'd0,
         MODE_SEQ, at, exact, 0);
  endtask

  task automatic seq_load(input int c, input int line, input int word, input int at);
    push(c, OP_LOAD, line, word, 64'd0, 8'd0, 2'd0, MODE_SEQ, at, 1'b0, 0);
  endtask

  // ------------------------------------------------------------------------
  // Reset state seen by the monitors
  // ------------------------------------------------------------------------

  int core_reset_edge;
  int core_release_edge;
  bit core_up [8];
  bit core_domain_down;
  bit core_reset_active;
  int core_recovered_edge;
  bit monitors_armed;

  int cfg_reset_edge;
  int cfg_release_edge;
  bit cfg_down;

  real core_edge_time;

  // ------------------------------------------------------------------------
  // Core side: accept, predict, check
  // ------------------------------------------------------------------------

  task automatic accept_request(input int c);
    int          i;
    int          k;
    int          line;
    int          word;
    int          slot;
    logic [1:0]  op;
    logic [63:0] data;

    i    = q_head[c];
    op   = q_op[c][i];
    line = q_addr[c][i][14:3];
    word = q_addr[c][i][2:0];
    data = q_data[c][i];
    if (q_exact[c][i] && cycle != q_at[c][i])
      fail($sformatf("core %0d request op %0d not accepted at its scheduled edge %0d", c, op, q_at[c][i]));
    q_head[c] = (i + 1) % QDEPTH;
    accept_last[c] = cycle;

    if (pending_size(c) == PDEPTH - 1)
      fail($sformatf("core %0d has %0d requests without a response", c, PDEPTH - 1));
    k = p_tail[c];
    p_alone[c][k] = exact_latency && op == OP_ARM && pending_size(c) == 0;
    p_tail[c]    = (k + 1) % PDEPTH;
    p_op[c][k]   = op;
    p_time[c][k] = cycle;
    p_mode[c][k] = q_mode[c][i];
    p_line[c][k] = line;
    p_word[c][k] = word;
    p_tag[c][k]  = q_tag[c][i];
    p_data[c][k] = 64'd0;
    p_limit[c][k] = 0;
    slot = find_slot(c, line);
    p_slot[c][k] = slot;

    if (window_first <= cycle && cycle < window_last && op == OP_STORE)
      window_stores++;

    if (q_mode[c][i] == MODE_FILE) begin
      p_status[c][k] = q_status[c][i];
      p_data[c][k]   = q_result[c][i];
      return;
    end

    case (op)
      OP_STORE: begin
        stores_accepted++;
        p_status[c][k] = ST_OK;
        if (q_mode[c][i] == MODE_SEQ && seq_of(data, line, word) > seq_accepted[line][word])
          seq_accepted[line][word] = seq_of(data, line, word);
        shadow_store(line, word, data, cycle);
      end
      OP_LOAD: begin
        p_status[c][k] = (slot >= 0) ? ST_OK : ST_MISS;
        if (slot >= 0)
          p_data[c][k] = copy[c][slot][word];
        p_limit[c][k] = seq_accepted[line][word];
      end
      OP_ARM: begin
        if (slot < 0) begin
          p_status[c][k] = ST_MISS;
        end else if (q_mode[c][i] == MODE_LOOSE) begin
          p_status[c][k] = ST_OK;
        end else if (q_mode[c][i] == MODE_RACE || q_mode[c][i] == MODE_RACE_ANY) begin
          p_status[c][k] = ST_OK;
          expect_wake(c, slot, cycle + 1, cycle + race_window, 1'b0, q_tag[c][i]);
        end else if (q_mode[c][i] == MODE_FIRE) begin
          p_status[c][k] = ST_FIRED;
          expect_wake(c, slot, cycle + 1, cycle + 16, 1'b0, q_tag[c][i]);
        end else if (q_cond[c][i] != COND_ANY &&
                     condition_holds(copy[c][slot][word], data, q_mask[c][i], q_cond[c][i])) begin
          p_status[c][k] = ST_FIRED;
          watch_armed[c][slot] = 1'b0;
          expect_wake(c, slot, cycle + 1, cycle + 16, 1'b0, 0);
        end else begin
          p_status[c][k] = ST_OK;
          watch_armed[c][slot] = 1'b1;
          watch_word[c][slot]  = word[2:0];
          watch_mask[c][slot]  = q_mask[c][i];
          watch_cond[c][slot]  = q_cond[c][i];
          watch_value[c][slot] = data;
        end
      end
      default:
        p_status[c][k] = ST_FAULT;
    endcase
  endtask

  function automatic int response_bound(input int c, input int k);
    int bound;
    int due;
    case (p_op[c][k])
      OP_STORE: bound = STORE_LATENCY + rsp_slack;
      OP_LOAD:  bound = exact_latency ? LOAD_LATENCY : LOAD_LATENCY_MAX;
      default:  bound = p_alone[c][k] ? ARM_LATENCY : ARM_LATENCY_MAX + rsp_slack;
    endcase
    due = p_time[c][k] + bound;
    if (p_op[c][k] == OP_LOAD) begin
      if (last_rsp[c] + 1 > due)
        due = last_rsp[c] + 1;
    end else if (last_rsp[c] + 1 + rsp_slack > due) begin
      due = last_rsp[c] + 1 + rsp_slack;
    end
    return due;
  endfunction

  // Frontier rule for one producer writing words 0..7 of a line in turn:
  // once round r of word j is seen, every earlier store has landed.
  task automatic check_round(input int c, input int k, input logic [63:0] data);
    int word;
    int round;
    int floor_position;
    int least;
    word  = p_word[c][k];
    round = seq_of(data, p_line[c][k], word);
    if (round < 0)
      fail($sformatf("core %0d load of line %03h word %0d returned %016h, not a stored value",
                     c, p_line[c][k], word, data));
    least = 0;
    if (frontier[c] >= 0) begin
      floor_position = frontier[c] - ((frontier[c] - word + 64) % 8);
      if (floor_position >= 0)
        least = floor_position / 8 + 1;
    end
    if (round < least)
      fail($sformatf("core %0d line %03h word %0d is at round %0d after a later word reached round %0d: order lost",
                     c, p_line[c][k], word, round, least));
    if (round > p_limit[c][k])
      fail($sformatf("core %0d line %03h word %0d round %0d was not yet stored", c, p_line[c][k], word, round));
    if (round > 0 && (round - 1) * 8 + word > frontier[c])
      frontier[c] = (round - 1) * 8 + word;
  endtask

  task automatic check_seq(input int c, input int k, input logic [63:0] data);
    int seq;
    int slot;
    slot = p_slot[c][k];
    seq  = seq_of(data, p_line[c][k], p_word[c][k]);
    if (seq < 0)
      fail($sformatf("core %0d load of line %03h word %0d returned %016h, not a stored value",
                     c, p_line[c][k], p_word[c][k], data));
    if (seq > p_limit[c][k])
      fail($sformatf("core %0d load of line %03h word %0d returned store %0d, only %0d were accepted",
                     c, p_line[c][k], p_word[c][k], seq, p_limit[c][k]));
    if (seq < seen[c][slot][p_word[c][k]])
      fail($sformatf("core %0d line %03h word %0d went back from store %0d to %0d",
                     c, p_line[c][k], p_word[c][k], seen[c][slot][p_word[c][k]], seq));
    seen[c][slot][p_word[c][k]] = seq;
  endtask

  task automatic check_response(input int c);
    int          k;
    int          latency;
    int          minimum;
    int          line;
    int          word;
    logic [1:0]  status;
    logic [63:0] data;

    if (pending_size(c) == 0)
      fail($sformatf("core %0d response without a request", c));
    k       = p_head[c];
    status  = rsp_status[c];
    data    = rsp_data[c];
    line    = p_line[c][k];
    word    = p_word[c][k];
    latency = cycle - p_time[c][k];
    minimum = (p_op[c][k] == OP_STORE) ? STORE_LATENCY : (p_op[c][k] == OP_LOAD) ? LOAD_LATENCY :
              p_alone[c][k] ? ARM_LATENCY : 1;
    if (latency < minimum)
      fail($sformatf("core %0d op %0d responded after %0d cycles, at least %0d expected",
                     c, p_op[c][k], latency, minimum));
    if (cycle > response_bound(c, k))
      fail($sformatf("core %0d op %0d line %03h responded after %0d cycles, bound %0d",
                     c, p_op[c][k], line, latency, response_bound(c, k) - p_time[c][k]));

    if (p_op[c][k] == OP_ARM && p_mode[c][k] == MODE_LOOSE) begin
      if (status == ST_FAULT)
        fail($sformatf("core %0d arm of line %03h word %0d: status fault", c, line, word));
      captured[p_tag[c][k] % 256] = status;
    end else if (p_op[c][k] == OP_LOAD && p_mode[c][k] == MODE_LOOSE) begin
      if (status != ST_OK && status != ST_MISS)
        fail($sformatf("core %0d load of line %03h word %0d: status %0d, expected ok or miss", c, line, word, status));
    end else if (p_op[c][k] == OP_ARM && (p_mode[c][k] == MODE_RACE || p_mode[c][k] == MODE_RACE_ANY) &&
        p_status[c][k] == ST_OK) begin
      if (status != ST_OK && !(status == ST_FIRED && p_mode[c][k] == MODE_RACE))
        fail($sformatf("core %0d arm of line %03h word %0d: status %0d, expected ok%s",
                       c, line, word, status, (p_mode[c][k] == MODE_RACE) ? " or fired" : ""));
      if (p_mode[c][k] == MODE_RACE_ANY)
        seq_store(producer[line][word], line, word, 0, 1'b0);
    end else if (status != p_status[c][k]) begin
      fail($sformatf("core %0d op %0d line %03h word %0d: status %0d, expected %0d",
                     c, p_op[c][k], line, word, status, p_status[c][k]));
    end

    if (status != ST_OK || p_op[c][k] != OP_LOAD) begin
      if (data != 64'd0)
        fail($sformatf("core %0d op %0d status %0d carries data %016h, expected zero", c, p_op[c][k], status, data));
    end else begin
      case (p_mode[c][k])
        MODE_SEQ:     check_seq(c, k, data);
        MODE_ROUND:   check_round(c, k, data);
        MODE_CAPTURE: captured[p_tag[c][k] % 256] = data;
        MODE_TRACE:
          if (trace_count[c] < TRACE_DEPTH) begin
            trace_value[c][trace_count[c]] = data;
            trace_count[c]++;
          end
        default:
          if (data != p_data[c][k])
            fail($sformatf("core %0d load of line %03h word %0d returned %016h, expected %016h",
                           c, line, word, data, p_data[c][k]));
      endcase
    end

    last_rsp[c] = cycle;
    p_head[c]   = (k + 1) % PDEPTH;
  endtask

  task automatic check_wake(input int s, input int slot);
    int best;
    int latency;
    best = -1;
    for (int i = 0; i < WAKES; i++)
      if (wake_live[i] && wake_slice[i] == s && wake_slot_of[i] == slot &&
          wake_first[i] <= cycle && cycle <= wake_last[i])
        if (best < 0 || (wake_optional[best] && !wake_optional[i]) ||
            (wake_optional[best] == wake_optional[i] && wake_last[i] < wake_last[best]))
          best = i;
    if (best < 0)
      fail($sformatf("unexpected wake at slice %0d slot %0d", s, slot));
    wake_count[s]++;
    wake_live[best] = 1'b0;
    wakes_live--;
    watch_busy[s][slot] = 1'b0;
    if (wake_release[best] > 0)
      frozen[(wake_release[best] - 1) / 8][(wake_release[best] - 1) % 8]--;
    if (wake_release[best] < 0)
      any_pending[(-wake_release[best] - 1) / 8][(-wake_release[best] - 1) % 8] = 0;
    if (wake_measure[best]) begin
      latency = cycle - wake_origin[best];
      wakes_measured++;
      if (latency > wake_latency_max)
        wake_latency_max = latency;
      if (latency < wake_latency_min)
        wake_latency_min = latency;
      if (latency != WAKE_LATENCY)
        fail($sformatf("store to wake at slice %0d slot %0d took %0d cycles, %0d expected without contention",
                       s, slot, latency, WAKE_LATENCY));
    end
  endtask

  task automatic check_wake_deadlines();
    if (wake_overflow)
      fail("expected-wake table overflow");
    if (wakes_live == 0)
      return;
    for (int i = 0; i < WAKES; i++)
      if (wake_live[i] && wake_last[i] < cycle) begin
        if (!wake_optional[i])
          fail($sformatf("missing wake at slice %0d slot %0d, expected by cycle %0d",
                         wake_slice[i], wake_slot_of[i], wake_last[i]));
        wake_live[i] = 1'b0;
        wakes_live--;
      end
  endtask

  task automatic flush_core_side();
    for (int c = 0; c < cores; c++) begin
      q_head[c]     = q_tail[c];
      p_head[c]     = p_tail[c];
      core_up[c]    = 1'b0;
    end
    forget_wakes();
    shadow_clear();
  endtask

  task automatic core_edge(input int c);
    bit in_reset_window;
    in_reset_window = core_reset_edge >= 0 && cycle < core_reset_edge + 4;

    if (!core_up[c]) begin
      if (req_ready[c]) begin
        if (core_release_edge < 0 || cycle < core_release_edge)
          fail($sformatf("core %0d ready high while core_rst_n is low", c));
        if (cycle - core_release_edge < CLEAR_CYCLES)
          fail($sformatf("core %0d ready rose %0d cycles after reset, before the %0d-word mask clear could end",
                         c, cycle - core_release_edge, CLEAR_CYCLES));
        core_up[c] = 1'b1;
      end else if (core_release_edge >= 0 && cycle - core_release_edge > READY_AFTER_MAX) begin
        fail($sformatf("core %0d ready still low %0d cycles after reset", c, cycle - core_release_edge));
      end
      if (rsp_valid[c])
        fail($sformatf("core %0d response while in reset or clearing", c));
      if (wake_valid[c])
        fail($sformatf("core %0d wake while in reset or clearing", c));
    end

    if (req_valid[c] && req_ready[c] && core_up[c])
      accept_request(c);

    if (queue_size(c) != 0 && q_exact[c][q_head[c]] && q_at[c][q_head[c]] < cycle && core_up[c])
      fail($sformatf("core %0d request op %0d missed its scheduled edge %0d, ready %0b",
                     c, q_op[c][q_head[c]], q_at[c][q_head[c]], req_ready[c]));

    if (core_up[c] || in_reset_window) begin
      if (rsp_valid[c])
        check_response(c);
      else if (pending_size(c) != 0 && cycle > response_bound(c, p_head[c]) && !in_reset_window)
        fail($sformatf("core %0d op %0d accepted at cycle %0d got no response", c,
                       p_op[c][p_head[c]], p_time[c][p_head[c]]));
    end

    // response entries
    if (core_up[c]) begin
      if (pending_size(c) > waiting_max[c])
        waiting_max[c] = pending_size(c);
      if (pending_size(c) > RSP_ENTRIES)
        fail($sformatf("core %0d has %0d accepted requests without a response, at most %0d allowed",
                       c, pending_size(c), RSP_ENTRIES));
    end

    if (core_up[c] && !req_ready[c] && (ready_always || ready_needed[c]))
      fail($sformatf("core %0d ready low with no cause", c));
  endtask

  // Next request, or junk with valid low
  task automatic core_drive(input int c);
    int i;
    i = q_head[c];
    if (queue_size(c) != 0 && q_at[c][i] <= cycle + 1 && core_rst_n) begin
      req_valid[c] = 1'b1;
      req_op[c]    = q_op[c][i];
      req_addr[c]  = q_addr[c][i];
      req_data[c]  = (q_op[c][i] == OP_STORE || q_op[c][i] == OP_ARM) ? q_data[c][i] : {noise32(), noise32()};
      req_mask[c]  = (q_op[c][i] == OP_ARM) ? q_mask[c][i] : noise32();
      req_cond[c]  = (q_op[c][i] == OP_ARM) ? q_cond[c][i] : noise32();
    end else begin
      req_valid[c] = 1'b0;
      req_op[c]    = noise32();
      req_addr[c]  = noise32();
      req_data[c]  = {noise32(), noise32()};
      req_mask[c]  = noise32();
      req_cond[c]  = noise32();
    end
  endtask

  // Inputs change an eighth of a period after the falling edge. Flops on
  // gated clocks would otherwise see a value driven at the same rising
  // edge, and the tests, which run at the falling edge, have already
  // queued what the next rising edge must see.
  always @(negedge core_clk) begin
    #(period_ns / 8.0);
    if (monitors_armed)
      for (int c = 0; c < cores; c++)
        core_drive(c);
  end

  always @(posedge core_clk) begin
    cycle          = cycle + 1;
    core_edge_time = $realtime;

    if (core_reset_edge >= 0 && cycle == core_reset_edge + 4) begin
      flush_core_side();
      core_domain_down = 1'b1;
      monitors_armed   = 1'b1;
    end

    if (monitors_armed) begin
      for (int c = 0; c < cores; c++)
        core_edge(c);

      for (int s = 0; s < cores; s++)
        if (wake_valid[s] && core_up[s])
          check_wake(s, wake_slot[s]);
      check_wake_deadlines();

      if (core_domain_down && core_up[0]) begin
        core_domain_down    = 1'b0;
        core_recovered_edge = cycle;
      end
      if (core_reset_active && !core_domain_down && core_release_edge >= 0 && core_recovered_edge > core_reset_edge &&
          cycle > core_recovered_edge + 12) begin
        core_reset_active = 1'b0;
        core_reset_edge   = -1;
      end
    end

    if (queue_overflow)
      fail("a request queue of the bench overflowed");
    core_idle = 1'b1;
    for (int c = 0; c < cores; c++)
      if (queue_size(c) != 0 || pending_size(c) != 0)
        core_idle = 1'b0;

    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
  end

  // ------------------------------------------------------------------------
  // Configuration side: drive, hold and check
  // ------------------------------------------------------------------------

  localparam int CFG_IDLE    = 0;
  localparam int CFG_PRESENT = 1;
  localparam int CFG_AWAIT   = 2;

  int          cfg_state;
  bit          cfg_pending;
  bit          cfg_done;
  bit          cfg_abandoned;
  logic [31:0] cfg_word;
  logic [31:0] cfg_expect;
  logic [31:0] cfg_care;
  int          cfg_drops_max;
  bit          cfg_use_shadow;
  logic [31:0] cfg_result;
  int          cfg_accept_edge;
  int          cfg_ready_due;
  bit          cfg_held;
  logic [31:0] cfg_held_data;
  int          core_down_seen;
  int          cfg_commands;

  task automatic cfg_edge();
    bit quiet;

    if (cfg_reset_edge >= 0 && cfg_cycle == cfg_reset_edge + 4) begin
      if (cfg_state != CFG_IDLE) begin
        cfg_abandoned = 1'b1;
        cfg_done      = 1'b1;
      end
      cfg_state     = CFG_IDLE;
      cfg_pending   = 1'b0;
      cfg_ready_due = -1;
      cfg_held      = 1'b0;
      cfg_down      = 1'b1;
    end
    quiet = cfg_reset_edge < 0 || cfg_cycle >= cfg_reset_edge + 4;

    if (cfg_down) begin
      if (cfg_in_ready)
        fail("cfg_in_ready high while the configuration domain is in reset");
      if (cfg_out_valid)
        fail("cfg_out_valid high while the configuration domain is in reset");
      if (cfg_release_edge >= 0 && cfg_cycle >= cfg_release_edge + 1) begin
        cfg_down       = 1'b0;
        cfg_reset_edge = -1;
      end
    end

    if (core_domain_down)
      core_down_seen++;
    else
      core_down_seen = 0;
    if (core_down_seen > 4 && cfg_in_ready)
      fail("cfg_in_ready high while the core domain is in reset or clearing");

    if (cfg_state == CFG_AWAIT && cfg_in_ready && quiet)
      fail("cfg_in_ready high while a command is outstanding");

    if (cfg_in_valid && cfg_in_ready && cfg_state == CFG_PRESENT) begin
      cfg_state       = CFG_AWAIT;
      cfg_accept_edge = cfg_cycle;
      cfg_commands++;
    end

    if (cfg_out_valid && quiet) begin
      if (cfg_state != CFG_AWAIT)
        fail($sformatf("cfg_out_valid with no command outstanding, data %08h", cfg_out_data));
      if (cfg_held && cfg_out_data != cfg_held_data)
        fail($sformatf("cfg_out_data changed from %08h to %08h before it was accepted", cfg_held_data, cfg_out_data));
      if (cfg_out_ready && cfg_state == CFG_AWAIT) begin
        if ((cfg_out_data & cfg_care) != (cfg_expect & cfg_care))
          fail($sformatf("command %08h answered %08h, expected %08h (checked bits %08h)",
                         cfg_word, cfg_out_data, cfg_expect, cfg_care));
        if (cfg_care[7:0] == 8'd0 && cfg_drops_max >= 0 && cfg_out_data[7:0] > cfg_drops_max)
          fail($sformatf("command %08h reports %0d drops, at most %0d possible", cfg_word, cfg_out_data[7:0], cfg_drops_max));
        cfg_result    = cfg_out_data;
        cfg_state     = CFG_IDLE;
        cfg_done      = 1'b1;
        cfg_ready_due = cfg_cycle + 1;
      end
    end else if (cfg_held && quiet) begin
      fail("cfg_out_valid fell before the response was accepted");
    end
    cfg_held      = cfg_out_valid && !cfg_out_ready && quiet;
    cfg_held_data = cfg_out_data;

    if (cfg_ready_due == cfg_cycle) begin
      if (!cfg_in_ready && !core_reset_active && cfg_reset_edge < 0)
        fail("cfg_in_ready did not rise in the cycle after the response was accepted");
      cfg_ready_due = -1;
    end
  endtask

  task automatic cfg_drive();
    if (cfg_state == CFG_IDLE && cfg_pending) begin
      if (cfg_use_shadow)
        cfg_expect = shadow_command(cfg_word);
      cfg_state    = CFG_PRESENT;
      cfg_pending  = 1'b0;
      cfg_in_valid = 1'b1;
      cfg_in_data  = cfg_word;
    end else if (cfg_state != CFG_PRESENT) begin
      cfg_in_valid = 1'b0;
      cfg_in_data  = noise32();
    end
    cfg_out_ready = (noise32() % 100) >= cfg_stall_pct;
  endtask

  // ------------------------------------------------------------------------
  // Configuration port under direct control
  // ------------------------------------------------------------------------

  // Reset pulses placed within a cycle need the port driven by the test
  // itself. While cfg_direct is set, every response is taken at once and
  // both handshakes are recorded for the test to judge.
  localparam int DIRECT_DEPTH = 16;

  bit          cfg_direct;
  int          direct_accepts;
  int          direct_answers;
  logic [31:0] direct_accept_word [DIRECT_DEPTH];
  int          direct_accept_edge [DIRECT_DEPTH];
  logic [31:0] direct_answer_word [DIRECT_DEPTH];
  int          direct_answer_edge [DIRECT_DEPTH];

  // The configuration side learns of a core reset through synchronizers,
  // so ready may still be high at the first cfg_clk edges after the core
  // domain's reset has acted. From the fifth such edge until the mask
  // clear has ended it must be low. A command answered with fault shows
  // that the configuration side has seen the reset, so from then on no
  // synchronizer delay excuses ready either.
  localparam int GUARD_EDGES = 4;

  bit  guard_on;
  real guard_acts;
  int  guard_edges;
  int  guard_edges_acted;
  int  guard_fault_edge;
  int  guard_last_high;
  int  guard_last_high_acted;

  task automatic direct_clear();
    direct_accepts        = 0;
    direct_answers        = 0;
    guard_on              = 1'b0;
    guard_edges           = 0;
    guard_edges_acted     = 0;
    guard_fault_edge      = -1;
    guard_last_high       = -1;
    guard_last_high_acted = 0;
  endtask

  task automatic direct_edge();
    // ready against a core reset
    if (guard_on && (core_domain_down || (core_reset_edge >= 0 && cycle < core_reset_edge + 4))) begin
      guard_edges++;
      if ($realtime > guard_acts)
        guard_edges_acted++;
      if (cfg_in_ready) begin
        if (guard_edges_acted > GUARD_EDGES)
          fail($sformatf("cfg_in_ready high %0d cfg edges after the core domain's reset acted, before its mask clear ended",
                         guard_edges_acted));
        if (guard_fault_edge >= 0)
          fail($sformatf("cfg_in_ready high %0d cfg edges after a command was answered fault, before the mask clear ended",
                         cfg_cycle - guard_fault_edge));
        guard_last_high       = guard_edges;
        guard_last_high_acted = guard_edges_acted;
      end
    end

    // handshakes
    if (cfg_in_valid && cfg_in_ready) begin
      if (direct_accepts < DIRECT_DEPTH) begin
        direct_accept_word[direct_accepts] = cfg_in_data;
        direct_accept_edge[direct_accepts] = cfg_cycle;
      end
      direct_accepts++;
    end
    if (cfg_out_valid && cfg_out_ready) begin
      if (direct_answers < DIRECT_DEPTH) begin
        direct_answer_word[direct_answers] = cfg_out_data;
        direct_answer_edge[direct_answers] = cfg_cycle;
      end
      direct_answers++;
      if (guard_on && cfg_out_data[25:24] == CODE_FAULT && guard_fault_edge < 0)
        guard_fault_edge = cfg_cycle;
    end
  endtask

  // Hands the port back to the command sequence
  task automatic direct_release();
    cfg_in_valid  = 1'b0;
    cfg_direct    = 1'b0;
    guard_on      = 1'b0;
    cfg_state     = CFG_IDLE;
    cfg_pending   = 1'b0;
    cfg_ready_due = -1;
    cfg_held      = 1'b0;
  endtask

  always @(posedge cfg_clk) begin
    cfg_cycle = cfg_cycle + 1;
    if (monitors_armed) begin
      if (cfg_direct)
        direct_edge();
      else
        cfg_edge();
    end
  end

  // Driven after the falling edge, in the time step in which the core side
  // drives its inputs. A step of its own would cost the simulator a sixth
  // of its time. With the bench's phases the core side's step comes 1.04 ns
  // after the cfg_clk falling edge, still ahead of the rising one.
  always @(negedge cfg_clk) begin
    @(negedge core_clk);
    #(period_ns / 8.0);
    if (monitors_armed && !cfg_direct)
      cfg_drive();
  end

  // ------------------------------------------------------------------------
  // Common test steps
  // ------------------------------------------------------------------------

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  // Waits end at a negative edge of core_clk, where the tests run. A
  // request that never completes is caught by the watchdog.
  task automatic drain();
    @(negedge core_clk);
    wait (core_idle);
    @(negedge core_clk);
  endtask

  // Every update in flight lands within this many cycles of its store
  task automatic quiesce();
    drain();
    wait_cycles(settle_cycles);
    wait (wakes_live == 0);
    @(negedge core_clk);
  endtask

  // Starts a command; expected and care give the checked response bits
  task automatic cfg_start(input logic [31:0] word, input logic [31:0] expected, input logic [31:0] care);
    wait (cfg_state == CFG_IDLE && !cfg_pending);
    cfg_word       = word;
    cfg_expect     = expected;
    cfg_care       = care;
    cfg_use_shadow = 1'b0;
    cfg_drops_max  = -1;
    cfg_done       = 1'b0;
    cfg_abandoned  = 1'b0;
    cfg_pending    = 1'b1;
  endtask

  // Starts a command whose response comes from the shadow state
  task automatic cfg_start_shadow(input logic [31:0] word, input logic [31:0] care);
    cfg_start(word, 32'd0, care);
    cfg_use_shadow = 1'b1;
  endtask

  task automatic cfg_wait();
    wait (cfg_done);
    @(negedge core_clk);
  endtask

  task automatic command(input logic [3:0] op, input int slice, input int line);
    cfg_start_shadow(command_word(op, slice, line), 32'hffff_ffff);
    cfg_wait();
  endtask

  task automatic subscribe(input int slice, input int line);
    command(CMD_SUBSCRIBE, slice, line);
  endtask

  task automatic unsubscribe(input int slice, input int line);
    command(CMD_UNSUBSCRIBE, slice, line);
  endtask

  task automatic status(input int slice, input int line);
    command(CMD_STATUS, slice, line);
  endtask

  task automatic core_reset(input int hold);
    @(negedge core_clk);
    core_rst_n        = 1'b0;
    core_reset_active = 1'b1;
    core_reset_edge   = cycle + 1;
    core_release_edge = -1;
    wait_cycles(hold);
    core_rst_n        = 1'b1;
    core_release_edge = cycle + 1;
  endtask

  task automatic cfg_reset(input int hold);
    @(negedge cfg_clk);
    cfg_rst_n        = 1'b0;
    cfg_reset_edge   = cfg_cycle + 1;
    cfg_release_edge = -1;
    repeat (hold) @(negedge cfg_clk);
    cfg_rst_n        = 1'b1;
    cfg_release_edge = cfg_cycle + 1;
  endtask

  task automatic wait_ready();
    while (!(core_up[0] && core_up[1] && core_up[2] && core_up[3] &&
             core_up[4] && core_up[5] && core_up[6] && core_up[7]) || core_domain_down)
      @(negedge core_clk);
  endtask

  // Subscribes each line to its home's next two slices, as section 8 of
  // the interface lays out the sustained workload. The line bits above the
  // home vary with both home and index, so that every link and FIFO bit
  // carries both values.
  function automatic int workload_line(input int home, input int index);
    return (((index * 5 + home * 3) % 16) << 8) | (((home * 4 + index * 9) % 32) << 3) | home;
  endfunction

  task automatic subscribe_workload();
    for (int home = 0; home < cores; home++)
      for (int index = 0; index < home_lines; index++) begin
        subscribe((home + 1) % CORES, workload_line(home, index));
        subscribe((home + 2) % CORES, workload_line(home, index));
        for (int word = 0; word < words; word++)
          producer[workload_line(home, index)][word] = home;
      end
  endtask

  // Loads every word of every subscribed line and compares with the shadow
  task automatic check_all_copies();
    for (int s = 0; s < cores; s++)
      for (int index = 0; index < sets; index++)
        for (int way = 0; way < ways; way++)
          if (tag_valid[s][index][way])
            for (int word = 0; word < words; word++)
              load(s, tag_line[s][index][way], word);
    drain();
  endtask

  // ------------------------------------------------------------------------
  // Test: sustained workload
  // ------------------------------------------------------------------------

  task automatic test_workload();
    int base;
    int rounds;
    int figure;

    rsp_slack     = 32;
    wake_limit    = 64;
    settle_cycles = 48;
    subscribe_workload();
    wait_cycles(4);

    // even cores on even edges, odd cores on odd edges
    rounds = 700;
    base   = cycle + 8;
    base   = base + (base % 2);
    for (int home = 0; home < cores; home++)
      for (int k = 0; k < rounds; k++)
        seq_store(home, workload_line(home, k % 4), (k / 4) % 8, base + 2 * k + (home % 2), 1'b0);

    window_first  = base + 200;
    window_last   = base + 1200;
    window_stores = 0;
    while (cycle < window_first - 1)
      @(negedge core_clk);
    for (int c = 0; c < cores; c++)
      ready_needed[c] = 1'b1;
    while (cycle < window_last)
      @(negedge core_clk);
    for (int c = 0; c < cores; c++)
      ready_needed[c] = 1'b0;

    figure = window_stores * 1000 / (window_last - window_first);
    $display("FIGURE stores_per_kcycle %0d", figure);
    if (figure < 4000)
      fail($sformatf("sustained workload accepted %0d stores per 1000 cycles, 4000 required", figure));

    quiesce();
    check_all_copies();
  endtask

  // ------------------------------------------------------------------------
  // Test: uncontended latency and watch conditions
  // ------------------------------------------------------------------------

  function automatic int lowest_byte(input logic [7:0] mask);
    for (int i = 0; i < 8; i++)
      if (mask[i])
        return i;
    return 0;
  endfunction

  task automatic test_latency();
    int          line;
    int          home;
    int          source;
    int          word;
    int          rounds;
    int          first_line;
    int          second_line;
    int          base;
    logic [63:0] value;
    logic [7:0]  mask;
    logic [1:0]  cond;

    exact_latency = 1'b1;
    ready_always  = 1'b1;
    wake_limit    = WAKE_LATENCY_MAX;

    // one line per home, present at every slice
    for (home = 0; home < cores; home++) begin
      line = ((home * 5 + 3) % 16 << 8) | (((home * 7 + 1) % 32) << 3) | home;
      for (int s = 0; s < cores; s++)
        subscribe(s, line);
    end

    rounds = 16;
    for (int round = 0; round < rounds; round++) begin
      home   = round % CORES;
      source = (round * 3 + 1) % CORES;
      word   = (round * 5) % 8;
      line   = ((home * 5 + 3) % 16 << 8) | (((home * 7 + 1) % 32) << 3) | home;
      cond   = round % 4;
      mask   = (round < 6) ? 8'hff : (round < 11) ? 8'h0f : 8'h3c;
      value  = random64() | (64'h1 << (8 * lowest_byte(mask)));

      // the word starts at zero, and each watch holds only for the new value
      store(source, line, word, 64'd0);
      quiesce();
      for (int s = 0; s < cores; s++)
        case (cond)
          COND_EQ: arm(s, line, word, value ^ ~byte_mask(mask), mask, COND_EQ);
          COND_NE: arm(s, line, word, random64() & ~byte_mask(mask), mask, COND_NE);
          COND_GE: arm(s, line, word, value & byte_mask(mask), mask, COND_GE);
          default: arm(s, line, word, random64(), mask, COND_ANY);
        endcase
      drain();
      wait_cycles(2);
      for (int s = 0; s < cores; s++)
        if (!watch_armed[s][find_slot(s, line)])
          fail("latency round: a watch fired at arm time");
      store(source, line, word, value);
      quiesce();
      for (int s = 0; s < cores; s++) begin
        load(s, line, word);
        drain();
      end
    end

    // a second line in one set takes way 1 at every slice, and its watch
    // wakes at every slice from one store
    first_line  = (2 << 8) | (21 << 3) | 6;
    second_line = (13 << 8) | (21 << 3) | 2;
    for (int s = 0; s < cores; s++) begin
      subscribe(s, first_line);
      subscribe(s, second_line);
      if (find_slot(s, second_line) != 21 * 4 + 1)
        fail("second way: the shadow state put the line elsewhere");
    end
    value = random64() | 64'h1;
    for (int s = 0; s < cores; s++)
      arm(s, second_line, 6, value, 8'hff, COND_EQ);
    drain();
    store(5, second_line, 6, value);
    quiesce();
    for (int s = 0; s < cores; s++)
      load(s, second_line, 6);
    drain();

    // Response entries at every core: an arm and three loads wait, and the
    // fifth request, offered on the next edge, is held until the arm answers.
    // The loads use banks 1 to 3, so the arm keeps its own latency.
    ready_always = 1'b0;
    base = cycle + 4;
    for (int c = 0; c < cores; c++) begin
      line = ((c * 5 + 3) % 16 << 8) | (((c * 7 + 1) % 32) << 3) | c;
      push(c, OP_ARM, line, 0, ~copy[c][find_slot(c, line)][0], 8'hff, COND_EQ, MODE_EXACT, base, 1'b1, 0);
      for (int k = 1; k <= RSP_ENTRIES; k++)
        push(c, OP_LOAD, line, k, 64'd0, 8'd0, 2'd0, MODE_EXACT, base + k, k < RSP_ENTRIES, 0);
    end
    drain();
    for (int c = 0; c < cores; c++) begin
      if (waiting_max[c] != RSP_ENTRIES)
        fail($sformatf("core %0d: at most %0d requests waited for a response, %0d expected",
                       c, waiting_max[c], RSP_ENTRIES));
      if (accept_last[c] != base + ARM_LATENCY)
        fail($sformatf("core %0d accepted the fifth request at edge %0d, expected %0d with the arm's response",
                       c, accept_last[c], base + ARM_LATENCY));
    end
    ready_always = 1'b1;

    $display("FIGURE wake_latency_cycles %0d", wake_latency_max);
    if (wakes_measured < rounds * cores)
      fail($sformatf("only %0d wakes measured", wakes_measured));
    if (wake_latency_max > WAKE_LATENCY_MAX)
      fail($sformatf("wake latency %0d cycles, limit %0d", wake_latency_max, WAKE_LATENCY_MAX));
  endtask

  // ------------------------------------------------------------------------
  // Test: same-line order from several cores, and one core's line stream
  // ------------------------------------------------------------------------

  // Values of one round: index 2i and 2i+1 are producer i's two stores,
  // and the last index is the word's value before the round.
  localparam int ROUND_VALUES = 9;

  logic [63:0] round_value [ROUND_VALUES];
  bit          ordered     [ROUND_VALUES][ROUND_VALUES];

  function automatic int round_index(input logic [63:0] data);
    for (int n = 0; n < ROUND_VALUES; n++)
      if (round_value[n] == data)
        return n;
    return -1;
  endfunction

  // Every subscriber's sequence of values must fit one order of the round's
  // stores, in which each producer's first store comes before its second.
  task automatic check_traces(input int line, input int word, input int parties, input int subscribers [4]);
    int s;
    int n;
    int current;
    int distinct;
    int applied [ROUND_VALUES];

    for (int a = 0; a < ROUND_VALUES; a++)
      for (int b = 0; b < ROUND_VALUES; b++)
        ordered[a][b] = 1'b0;
    for (int i = 0; i < parties; i++)
      ordered[2 * i][2 * i + 1] = 1'b1;
    for (int i = 0; i < parties * 2; i++)
      ordered[ROUND_VALUES - 1][i] = 1'b1;

    for (int i = 0; i < parties; i++) begin
      s        = subscribers[i];
      distinct = 0;
      current  = -1;
      for (int t = 0; t < trace_count[s]; t++) begin
        n = round_index(trace_value[s][t]);
        if (n < 0)
          fail($sformatf("slice %0d line %03h word %0d returned %016h, which no store of the round wrote",
                         s, line, word, trace_value[s][t]));
        if (n != current && n >= 0) begin
          for (int m = 0; m < distinct; m++)
            if (applied[m] == n)
              fail($sformatf("slice %0d line %03h word %0d went back to value %0d of the round", s, line, word, n));
          applied[distinct] = n;
          distinct++;
          current = n;
        end
      end
      for (int m = 0; m < distinct; m++)
        for (int later = m + 1; later < distinct; later++)
          ordered[applied[m]][applied[later]] = 1'b1;
    end

    for (int a = 0; a < ROUND_VALUES; a++)
      for (int b = a + 1; b < ROUND_VALUES; b++)
        if (ordered[a][b] && ordered[b][a])
          fail($sformatf("line %03h word %0d: values %0d and %0d were applied in both orders", line, word, a, b));
  endtask

  task automatic test_order();
    int          line;
    int          word;
    int          base;
    int          offset;
    int          parties;
    int          rounds;
    int          stream;
    int          subscribers [4];
    int          producers   [4];
    int          watcher     [4];
    int          watch_at    [4];
    logic [63:0] seen_value;
    bit          known;

    rsp_slack     = 32;
    wake_limit    = 64;
    settle_cycles = 48;
    parties    = 4;
    rounds     = 18;
    subscribers[0] = 0;
    subscribers[1] = 2;
    subscribers[2] = 5;
    subscribers[3] = 7;
    producers[0]   = 1;
    producers[1]   = 3;
    producers[2]   = 4;
    producers[3]   = 6;
    for (int n = 0; n < parties - 1; n++)
      for (int i = 0; i < parties; i++)
        subscribe(subscribers[i], (n == 0) ? 12'h2a3 : (n == 1) ? 12'h6b6 : 12'hd98);

    // four producers, two stores each, to one word in the same cycles,
    // while every subscriber loads that word on every cycle
    for (int round = 0; round < rounds; round++) begin
      line = (round % 3 == 0) ? 12'h2a3 : (round % 3 == 1) ? 12'h6b6 : 12'hd98;
      word = (round * 3) % 8;
      base = cycle + 6;
      round_value[ROUND_VALUES - 1] = copy[subscribers[0]][find_slot(subscribers[0], line)][word];
      for (int i = 0; i < parties; i++) begin
        offset = (round < 6) ? 0 : below(3);
        round_value[2 * i]     = random64();
        round_value[2 * i + 1] = random64();
        store_at(producers[i], line, word, round_value[2 * i], base + offset);
        store_at(producers[i], line, word, round_value[2 * i + 1], base + offset + 1);
      end
      for (int i = 0; i < parties; i++) begin
        trace_count[subscribers[i]] = 0;
        for (int t = 0; t < 30; t++)
          push(subscribers[i], OP_LOAD, line, word, 64'd0, 8'd0, 2'd0, MODE_TRACE, base + t, 1'b0, 0);
      end
      quiesce();
      for (int i = 0; i < parties; i++)
        push(subscribers[i], OP_LOAD, line, word, 64'd0, 8'd0, 2'd0, MODE_CAPTURE, 0, 1'b0, i);
      drain();
      check_traces(line, word, parties, subscribers);
      seen_value = captured[0];
      known = 1'b0;
      for (int i = 0; i < parties; i++)
        if (seen_value == round_value[2 * i + 1])
          known = 1'b1;
      if (!known)
        fail($sformatf("line %03h word %0d holds %016h, which is no producer's last store", line, word, seen_value));
      for (int i = 1; i < parties; i++)
        if (captured[i] != seen_value)
          fail($sformatf("line %03h word %0d: slice %0d holds %016h, slice %0d holds %016h: orders differ",
                         line, word, subscribers[0], seen_value, subscribers[i], captured[i]));
      for (int i = 0; i < parties; i++)
        copy[subscribers[i]][find_slot(subscribers[i], line)][word] = seen_value;
    end

    // R6: core 2 stores every word of line 515 in turn, one store on every
    // edge, with no loads. Each subscriber's watch matches one store of the
    // stream and must wake exactly 13 cycles after it was accepted.
    line = 12'h515;
    subscribe(1, line);
    subscribe(4, line);
    subscribe(6, line);
    subscribe(2, line);
    for (int word_index = 0; word_index < words; word_index++)
      producer[line][word_index] = 2;
    stream = 96;
    watcher[0]  = 1;
    watcher[1]  = 4;
    watcher[2]  = 6;
    watcher[3]  = 2;
    watch_at[0] = 19;
    watch_at[1] = 46;
    watch_at[2] = 88;
    watch_at[3] = stream - 1;
    for (int i = 0; i < 4; i++)
      arm(watcher[i], line, watch_at[i] % 8, seq_value(line, watch_at[i] % 8, watch_at[i] / 8 + 1), 8'hff, COND_EQ);
    quiesce();
    exact_latency   = 1'b1;
    rsp_slack       = 0;
    ready_needed[2] = 1'b1;
    base = cycle + 8;
    for (int k = 0; k < stream; k++)
      seq_store(2, line, k % 8, base + k, 1'b1);
    quiesce();
    ready_needed[2] = 1'b0;
    exact_latency   = 1'b0;
    rsp_slack       = 32;
    if (wakes_measured != 4)
      fail($sformatf("line stream: %0d wakes measured, 4 expected", wakes_measured));
    check_all_copies();

    // the same stream with the subscribers loading the words in reverse
    // order meanwhile; loads may hold the stream back, order must hold
    line = 12'h51d;
    subscribe(1, line);
    subscribe(4, line);
    subscribe(6, line);
    subscribe(2, line);
    for (int word_index = 0; word_index < words; word_index++)
      producer[line][word_index] = 2;
    base = cycle + 40;
    for (int k = 0; k < stream; k++)
      seq_store(2, line, k % 8, base + k, 1'b0);
    for (int k = 0; k < 150; k++) begin
      push(1, OP_LOAD, line, 7 - (k % 8), 64'd0, 8'd0, 2'd0, MODE_ROUND, base - 10 + k, 1'b0, 0);
      push(4, OP_LOAD, line, 7 - ((k + 3) % 8), 64'd0, 8'd0, 2'd0, MODE_ROUND, base - 10 + k, 1'b0, 0);
      push(6, OP_LOAD, line, 7 - ((k * 3) % 8), 64'd0, 8'd0, 2'd0, MODE_ROUND, base - 10 + 2 * k, 1'b0, 0);
    end
    quiesce();
    check_all_copies();
  endtask

  // ------------------------------------------------------------------------
  // Test: watch conditions, review cases R1, repeated subscribe
  // ------------------------------------------------------------------------

  // Sets the word, arms, then applies updates one at a time. The expected
  // outcome is spelled out as well, so that the shadow state is checked too.
  task automatic watch_case(input int slice, input int line, input int word, input logic [63:0] initial_value,
                            input logic [1:0] cond, input logic [7:0] mask, input logic [63:0] value,
                            input logic [1:0] arm_status, input int updates,
                            input logic [63:0] update0, input logic [63:0] update1, input logic [63:0] update2,
                            input int update_word_offset, input int wake_update);
    int          slot;
    int          source;
    logic [63:0] update;
    slot   = find_slot(slice, line);
    source = (slice + 3) % CORES;
    store(source, line, word, initial_value);
    quiesce();
    exact_latency = 1'b1;
    arm(slice, line, word, value, mask, cond);
    drain();
    exact_latency = 1'b0;
    if (watch_armed[slice][slot] != (arm_status == ST_OK))
      fail("watch case: shadow arm outcome differs from the case table");
    for (int n = 0; n < updates; n++) begin
      update = (n == 0) ? update0 : (n == 1) ? update1 : update2;
      store(source, line, (n == 0) ? (word + update_word_offset) % 8 : word, update);
      drain();
      wait_cycles(20);
      if (watch_armed[slice][slot] == (n >= wake_update && wake_update >= 0) && arm_status == ST_OK)
        fail($sformatf("watch case: shadow watch state after update %0d differs from the case table", n));
    end
    quiesce();
    if (watch_armed[slice][slot]) begin
      // leave the slot disarmed for the next case
      store(source, line, word, initial_value);
      quiesce();
      arm(slice, line, word, initial_value, 8'hff, COND_EQ);
      quiesce();
    end
  endtask

  task automatic test_watch();
    int          last_offset;
    int          a;
    int          b;
    int          line;
    int          slot;
    int          base;
    int          count;
    logic [63:0] value;

    rsp_slack  = 24;
    wake_limit = WAKE_LATENCY_MAX + 2;
    race_window = 40;
    a = 12'h1c6;
    b = 12'h0f1;
    subscribe(0, a ^ 12'h300);
    subscribe(0, a);
    subscribe(3, a);
    subscribe(6, a);
    subscribe(3, b);
    subscribe(5, b);

    // slot and immediate fire
    arm(3, a, 2, 64'd0, 8'hff, COND_EQ);
    arm(0, a, 2, 64'd0, 8'hff, COND_EQ);
    quiesce();

    //         slice line word initial              cond      mask   value                 arm       n  update0                update1                update2   offset wake
    watch_case(0, a, 1, 64'd5,                 COND_EQ, 8'hff, 64'd7,                 ST_OK,    2, 64'd6,                  64'd7,                 64'd0,    0, 1);
    watch_case(0, a, 1, 64'h0100,              COND_EQ, 8'hfe, 64'h01ff,              ST_FIRED, 0, 64'd0,                  64'd0,                 64'd0,    0, -1);
    watch_case(3, a, 6, 64'd0,                 COND_EQ, 8'hfe, 64'h0200_00aa,         ST_OK,    1, 64'h0200_0055,          64'd0,                 64'd0,    0, 0);
    watch_case(6, a, 0, 64'd9,                 COND_EQ, 8'hff, 64'd7,                 ST_OK,    2, 64'd8,                  64'd7,                 64'd0,    0, 1);
    watch_case(0, a, 3, 64'd7,                 COND_NE, 8'hff, 64'd7,                 ST_OK,    2, 64'd7,                  64'd8,                 64'd0,    0, 1);
    watch_case(3, a, 4, 64'hab_0000_0001,      COND_NE, 8'h0f, 64'h1,                 ST_OK,    2, 64'hcd_0000_0001,       64'h2,                 64'd0,    0, 1);
    watch_case(6, a, 5, 64'd3,                 COND_GE, 8'hff, 64'h10,                ST_OK,    2, 64'hf,                  64'h10,                64'd0,    0, 1);
    watch_case(0, a, 6, 64'd3,                 COND_GE, 8'hff, 64'h10,                ST_OK,    1, 64'h11,                 64'd0,                 64'd0,    0, 0);
    watch_case(3, a, 7, 64'd1,                 COND_GE, 8'hff, 64'h7fff_ffff_ffff_ffff, ST_OK,  1, 64'h8000_0000_0000_0000, 64'd0,                 64'd0,    0, 0);
    watch_case(6, a, 2, 64'h20,                COND_GE, 8'hff, 64'h10,                ST_FIRED, 0, 64'd0,                  64'd0,                 64'd0,    0, -1);
    watch_case(0, a, 7, 64'd0,                 COND_GE, 8'h0f, 64'h10,                ST_OK,    2, 64'hff00_0000_0000_000f, 64'h10,               64'd0,    0, 1);
    watch_case(3, a, 1, 64'h0080_0000_0000_0000, COND_GE, 8'h3f, 64'h0000_0100_0000_0000, ST_OK, 2, 64'h8000_00ff_0000_0000, 64'h0000_0100_0000_0000, 64'd0, 0, 1);
    watch_case(6, a, 3, 64'd5,                 COND_ANY, 8'hff, 64'd5,                ST_OK,    1, 64'd5,                  64'd0,                 64'd0,    0, 0);
    watch_case(0, a, 4, 64'd5,                 COND_ANY, 8'h00, 64'd0,                ST_OK,    2, 64'd9,                  64'd9,                 64'd0,    1, 1);
    watch_case(3, a, 0, 64'd0,                 COND_NE, 8'h80, 64'h00ff_ffff_ffff_ffff, ST_OK,  2, 64'h00aa_0000_0000_0000, 64'h0100_0000_0000_0000, 64'd0, 0, 1);
    watch_case(6, a, 6, 64'h4444,              COND_EQ, 8'h02, 64'h9999_44ff,         ST_FIRED, 0, 64'd0,                  64'd0,                 64'd0,    0, -1);

    // a second arm replaces the first
    store(1, a, 5, 64'd1);
    quiesce();
    arm(3, a, 5, 64'd7, 8'hff, COND_EQ);
    arm(3, a, 5, 64'd9, 8'hff, COND_EQ);
    quiesce();
    store(1, a, 5, 64'd7);
    quiesce();
    store(1, a, 5, 64'd9);
    quiesce();

    // R1: an arm at every offset around a matching update gives one wake
    last_offset = 18;
    for (int offset = -4; offset <= last_offset; offset++) begin
      value = random64();
      slot  = find_slot(6, a);
      store(2, a, 5, ~value);
      quiesce();
      base = cycle + 4 + ((offset < 0) ? -offset : 0);
      store_at(2, a, 5, value, base);
      push(6, OP_ARM, a, 5, value, 8'hff, COND_EQ, MODE_RACE, base + offset, 1'b1, 0);
      quiesce();
      store(2, a, 5, value);
      quiesce();
    end

    // R1: two matching updates back to back give one wake
    arm(5, b, 3, 64'd0, 8'h01, COND_NE);
    quiesce();
    base = cycle + 4;
    store_at(7, b, 3, 64'h11, base);
    store_at(7, b, 3, 64'h13, base + 1);
    quiesce();
    arm(5, b, 3, 64'h40, 8'hff, COND_GE);
    quiesce();
    base = cycle + 4;
    store_at(4, b, 3, 64'h40, base);
    store_at(4, b, 3, 64'h41, base + 1);
    quiesce();
    arm(3, b, 3, 64'd0, 8'hff, COND_ANY);
    arm(5, b, 3, 64'd0, 8'hff, COND_ANY);
    quiesce();
    base = cycle + 4;
    store_at(0, b, 3, 64'h1, base);
    store_at(1, b, 3, 64'h2, base);
    store_at(2, b, 3, 64'h3, base);
    quiesce();

    // Line-pipeline model scenarios, on line 0a1 at slice 3 with stores
    // from core 5. LP-1: an arm six to eleven cycles after a matching store
    // gives exactly one wake.
    line = 12'h0a1;
    subscribe(3, line);
    slot = find_slot(3, line);
    for (int offset = 6; offset <= 11; offset++) begin
      store(5, line, 2, 64'd0);
      quiesce();
      base = cycle + 4;
      store_at(5, line, 2, 64'h1234, base);
      push(3, OP_ARM, line, 2, 64'h1234, 8'hff, COND_EQ, MODE_RACE, base + offset, 1'b1, 0);
      quiesce();
    end

    // LP-2: two matching updates back to back, one wake at edge 13
    arm(3, line, 2, 64'd0, 8'hff, COND_ANY);
    quiesce();
    exact_latency = 1'b1;
    base = cycle + 4;
    store_at(5, line, 2, 64'h1, base);
    store_at(5, line, 2, 64'h2, base + 1);
    quiesce();
    exact_latency = 1'b0;
    load(3, line, 2);
    drain();

    // LP-3: an arm one cycle or more behind the update to its word reads
    // the new word and fires
    for (int offset = 10; offset <= 12; offset++) begin
      store(5, line, 2, 64'd0);
      quiesce();
      base = cycle + 4;
      store_at(5, line, 2, 64'h1234, base);
      push(3, OP_ARM, line, 2, 64'h1234, 8'hff, COND_EQ, MODE_EXACT, base + offset, 1'b1, 0);
      quiesce();
    end

    // LP-4: an arm on any value and a matching arm right behind it, around
    // a matching update. Each watch wakes at most once, so there are two
    // wakes when the update finds the first watch, and then the second arm
    // must have fired.
    for (int offset = 7; offset <= 11; offset++) begin
      store(5, line, 2, 64'd0);
      quiesce();
      base  = cycle + 4;
      count = wake_count[3];
      store_at(5, line, 2, 64'h55, base);
      push(3, OP_ARM, line, 2, 64'd0, 8'hff, COND_ANY, MODE_LOOSE, base + offset, 1'b1, 0);
      push(3, OP_ARM, line, 2, 64'h55, 8'hff, COND_EQ, MODE_LOOSE, base + offset + 1, 1'b1, 1);
      expect_wake(3, slot, base + 1, base + 40, 1'b0, 0);
      allow_wake(3, slot, base + 1, base + 40);
      quiesce();
      if (captured[0] != ST_OK)
        fail("LP-4: an arm on any value fired at arm time");
      if (wake_count[3] - count == 2 && captured[1] != ST_FIRED)
        fail("LP-4: two wakes, but the second arm did not fire");
      $display("LP-4 arm at %0d: %0d wakes, second arm status %0d", offset, wake_count[3] - count, captured[1]);
      watch_armed[3][slot] = 1'b0;
    end

    // arms and loads back to back at every core fill its response queue,
    // and ready must hold off what the queues cannot take
    for (int c = 0; c < cores; c++)
      subscribe(c, 12'h8e0 | c);
    base = cycle + 4;
    for (int c = 0; c < cores; c++)
      for (int k = 0; k < 12; k++)
        if (k % 3 == 2)
          push(c, OP_LOAD, 12'h8e0 | c, k % 8, 64'd0, 8'd0, 2'd0, MODE_EXACT, base + k, 1'b0, 0);
        else
          push(c, OP_ARM, 12'h8e0 | c, k % 8, random64() | 64'h1, 8'hff, COND_EQ, MODE_EXACT, base + k, 1'b0, 0);
    quiesce();
    for (int c = 0; c < cores; c++) begin
      store((c + 1) % CORES, 12'h8e0 | c, 3, 64'd5);
      store((c + 2) % CORES, 12'h8e0 | c, 1, 64'd6);
    end
    quiesce();

    // an arm of an absent line misses quickly behind loads in flight, and
    // must still answer in order
    base = cycle + 4;
    for (int c = 0; c < cores; c++)
      for (int k = 0; k < 12; k++)
        if (k % 3 == 2)
          push(c, OP_ARM, 12'h8e8 | c, k % 8, random64(), 8'hff, COND_EQ, MODE_EXACT, base + k, 1'b0, 0);
        else
          push(c, OP_LOAD, 12'h8e0 | c, k % 8, 64'd0, 8'd0, 2'd0, MODE_EXACT, base + k, 1'b0, 0);
    quiesce();

    // repeated subscribe keeps the words and the armed watch
    for (int word = 0; word < words; word++)
      store(word, b, word, random64());
    quiesce();
    value = random64();
    arm(5, b, 4, value, 8'hff, COND_EQ);
    quiesce();
    subscribe(5, b);
    for (int word = 0; word < words; word++)
      load(5, b, word);
    quiesce();
    store(6, b, 4, value);
    quiesce();

    // unsubscribe disarms without a wake, and a new copy starts at zero
    arm(3, b, 2, 64'd0, 8'hff, COND_ANY);
    quiesce();
    unsubscribe(3, b);
    store(6, b, 2, 64'd77);
    quiesce();
    subscribe(3, b);
    for (int word = 0; word < words; word++)
      load(3, b, word);
    drain();
    store(6, b, 2, 64'd78);
    quiesce();
    load(3, b, 2);

    // arm and load of an absent line, and the reserved operation
    arm(7, a, 1, 64'd0, 8'hff, COND_ANY);
    load(7, a, 1);
    reserved(7, a, 1);
    reserved(0, a, 1);
    quiesce();
    check_all_copies();
  endtask

  // ------------------------------------------------------------------------
  // Test: repeated subscribe to a line already present
  // ------------------------------------------------------------------------

  task automatic test_resubscribe();
    int          line;
    int          other;
    int          slot;
    int          base;
    int          count;
    int          woke;
    int          drops_before;
    int          crowd [3];
    logic [63:0] value;
    logic [63:0] other_value;

    rsp_slack  = 24;
    wake_limit = WAKE_LATENCY_MAX + 2;
    line = 12'h4b3;
    subscribe(6, line);
    subscribe(1, line);
    slot = find_slot(6, line);

    // data in every word but one, from several cores
    for (int word = 0; word < words; word++)
      if (word != 3)
        store((word + 2) % CORES, line, word, random64());
    quiesce();

    // a sleeping watch at each subscriber
    value       = random64();
    other_value = random64();
    arm(6, line, 5, value, 8'hff, COND_EQ);
    arm(1, line, 2, other_value, 8'hff, COND_EQ);
    quiesce();
    if (!watch_armed[6][slot] || !watch_armed[1][find_slot(1, line)])
      fail("resubscribe: a watch fired at arm time");

    // the repeat answers ok with the same slot and changes nothing
    subscribe(6, line);
    subscribe(1, line);
    status(6, line);
    status(1, line);
    for (int word = 0; word < words; word++) begin
      load(6, line, word);
      load(1, line, word);
    end
    drain();
    if (find_slot(6, line) != slot)
      fail("resubscribe: the shadow state moved the line");

    // the watches still sleep and wake exactly once
    store(4, line, 5, ~value);
    quiesce();
    store(4, line, 5, value);
    quiesce();
    store(0, line, 5, value);
    store(3, line, 2, other_value);
    quiesce();
    store(5, line, 2, other_value);
    quiesce();

    // a repeat that meets a matching store in flight: one wake
    for (int trial = 0; trial < 6; trial++) begin
      value = random64();
      arm(6, line, 5, value, 8'hff, COND_EQ);
      quiesce();
      cfg_start_shadow(command_word(CMD_SUBSCRIBE, 6, line), 32'hffff_ffff);
      while (cfg_state != CFG_AWAIT && !cfg_done)
        @(negedge core_clk);
      base = cycle + 2 + 3 * trial;
      store_at(7, line, 5, value, base);
      cfg_wait();
      quiesce();
    end

    // in a full set the repeat still answers ok, and a new line gets full
    crowd[0] = (1 << 8) | (set_of(line) << 3) | 0;
    crowd[1] = (2 << 8) | (set_of(line) << 3) | 5;
    crowd[2] = (7 << 8) | (set_of(line) << 3) | 7;
    for (int i = 0; i < 3; i++)
      subscribe(6, crowd[i]);
    subscribe(6, line);
    subscribe(6, crowd[1]);
    subscribe(6, (9 << 8) | (set_of(line) << 3) | 1);
    for (int word = 0; word < words; word++)
      load(6, line, word);
    drain();

    // after an unsubscribe the line comes back at zero
    unsubscribe(6, line);
    subscribe(6, line);
    subscribe(6, line);
    status(6, line);
    for (int word = 0; word < words; word++)
      load(6, line, word);
    drain();

    // LP-5 of the line-pipeline model: line 0a1 at slice 3, stores from
    // core 5, the matching store swept around the repeated install
    line = 12'h0a1;
    subscribe(3, line);
    slot = find_slot(3, line);
    for (int trial = 0; trial < 12; trial++) begin
      store(5, line, 2, 64'h77);
      quiesce();
      arm(3, line, 2, 64'h99, 8'hff, COND_EQ);
      quiesce();
      cfg_start_shadow(command_word(CMD_SUBSCRIBE, 3, line), 32'hffff_ffff);
      while (cfg_state != CFG_AWAIT && !cfg_done)
        @(negedge core_clk);
      if (trial == 0) begin
        cfg_wait();
        load(3, line, 2);
        drain();
      end
      store_at(5, line, 2, 64'h99, cycle + 2 + 2 * trial);
      cfg_wait();
      quiesce();
    end
    if (find_slot(3, line) != slot)
      fail("LP-5: the shadow state moved the line");

    // MSG-1 of the message model: slice 3 leaves and rejoins line 0a1
    // while a store of its first subscription may still be on its way. A
    // flood into slice 3 from the homes of the cores not in the case, home
    // 1 included, and loads at core 3 hold that store back after its home
    // has ordered it. The new copy may start with it, and follows the
    // home's order from there.
    rsp_slack     = 64;
    wake_limit    = 400;
    settle_cycles = 200;
    for (int home = 0; home < cores; home++)
      subscribe(3, 12'h700 | (home << 3) | home);
    subscribe(3, 12'h6c3);
    store(5, line, 2, 64'd0);
    quiesce();
    cfg_stall_pct = 0;
    for (int home = 0; home < cores; home++)
      if (home != 3 && home != 5)
        for (int k = 0; k < 800; k++)
          store(home, 12'h700 | (home << 3) | home, k % 8, random64());
    wait_cycles(60);
    for (int trial = 0; trial < 6; trial++) begin
      for (int k = 0; k < 120; k++)
        load(3, 12'h6c3, k % 8);
      store(5, line, 2, 64'haa);
      wait_cycles(22 + 2 * trial);
      unsubscribe(3, line);
      subscribe(3, line);
      wait_cycles(200);
      push(3, OP_LOAD, line, 2, 64'd0, 8'd0, 2'd0, MODE_CAPTURE, 0, 1'b0, 0);
      while (pending_size(3) != 0 || queue_size(3) != 0)
        @(negedge core_clk);
      $display("MSG-1 trial %0d: the rejoined copy holds %016h", trial, captured[0]);
      if (captured[0] != 64'd0 && captured[0] != 64'haa)
        fail($sformatf("MSG-1: the rejoined copy holds %016h, expected 0 or aa", captured[0]));
      copy[3][find_slot(3, line)][2] = captured[0];
      store(5, line, 2, 64'hbb);
      wait_cycles(200);
      load(3, line, 2);

      // a store dropped between removal and install is counted
      cfg_start(command_word(CMD_STATUS, 3, line), 32'd0, 32'd0);
      cfg_wait();
      drops[3] = cfg_result[7:0];
    end

    quiesce();

    // LP-6 of the line-pipeline model: the way of line 0a1 passes to
    // line 4a1 of the same full set while stores to 0a1 and arms on it
    // are still on their way. Those arms may answer ok, fired or miss, and
    // each may wake once, but only before the removal.
    for (int n = 1; n < 4; n++)
      subscribe(3, (n << 8) | 12'h0a1);
    subscribe(3, 12'h4a1);
    base = cycle + 4;
    for (int k = 0; k < 150; k++)
      store(5, line, 2, random64());
    for (int k = 0; k < 16; k++) begin
      push(3, OP_ARM, line, 2, 64'd0, 8'hff, COND_ANY, MODE_LOOSE, base + 4 * k, 1'b0, 0);
      allow_wake(3, slot, base + 4 * k + 1, base + 4 * k + 30);
    end
    while (cycle < base + 40)
      @(negedge core_clk);
    unsubscribe(3, line);
    subscribe(3, 12'h4a1);
    if (find_slot(3, 12'h4a1) != slot)
      fail("LP-6: line 4a1 did not take the freed way");
    quiesce();
    for (int word = 0; word < words; word++)
      load(3, 12'h4a1, word);
    drain();
    arm(3, 12'h4a1, 1, 64'd7, 8'hff, COND_EQ);
    quiesce();
    store(6, 12'h4a1, 1, 64'd7);
    store(6, 12'h4a1, 1, 64'd7);
    quiesce();
    cfg_start(command_word(CMD_STATUS, 3, line), response_word(CMD_STATUS, CODE_ABSENT, 0, 8'd0, 0), 32'hffff_ff00);
    cfg_wait();
    drops[3] = cfg_result[7:0];

    // A store that slice 5 has seen was ordered while slice 3 held the
    // line too. When slice 3 leaves right after, that store either wakes
    // slice 3's watch first or is dropped and counted there, never both
    // and never neither. Each trial sends a burst into slice 3 in bank 0
    // from every home but 5, the home of the line, and loads of bank 0 at
    // core 3 hold back slice 3's line pipeline. The store then reaches
    // slice 5 at once but can still be queued for slice 3 when the line is
    // removed there. The unsubscribe follows slice 5's wake after 0 to 20
    // cycles, so that both outcomes occur.
    for (int trial = 0; trial < 6; trial++) begin
      other = 12'h2cd ^ (trial << 3);
      subscribe(3, other);
      subscribe(5, other);
      cfg_start(command_word(CMD_STATUS, 3, other), 32'd0, 32'd0);
      cfg_wait();
      drops_before = cfg_result[7:0];
      value = random64();
      push(5, OP_ARM, other, 4, value, 8'hff, COND_EQ, MODE_LOOSE, 0, 1'b0, 0);
      push(3, OP_ARM, other, 4, value, 8'hff, COND_EQ, MODE_LOOSE, 0, 1'b0, 1);
      while (queue_size(3) != 0 || pending_size(3) != 0 || queue_size(5) != 0 || pending_size(5) != 0)
        @(negedge core_clk);
      for (int k = 0; k < 24; k++)
        for (int home = 0; home < cores; home++)
          if (home != 5)
            store((home == 3) ? 6 : home, 12'h700 | (home << 3) | home, (k % 2) * 4, random64());
      for (int k = 0; k < 100; k++)
        load(3, 12'h6c3, (k % 2) * 4);
      wait_cycles(40);
      woke = wake_count[3];
      count = wake_count[5];
      expect_wake(5, find_slot(5, other), cycle + 1, cycle + 400, 1'b0, 0);
      allow_wake(3, find_slot(3, other), cycle + 1, cycle + 400);
      store(5, other, 4, value);
      while (wake_count[5] == count)
        @(negedge core_clk);
      wait_cycles(4 * trial);
      unsubscribe(3, other);
      wait_cycles(200);
      cfg_start(command_word(CMD_STATUS, 3, other), response_word(CMD_STATUS, CODE_ABSENT, 0, 8'h20, 0), 32'hffff_ff00);
      cfg_wait();
      drops[3] = cfg_result[7:0];
      $display("drop trial %0d: %0d wakes at slice 3, %0d drops", trial, wake_count[3] - woke, drops[3] - drops_before);
      if ((wake_count[3] - woke) + (drops[3] - drops_before) != 1)
        fail($sformatf("a store ordered before slice 3 left gave %0d wakes and %0d drops there, one in all expected",
                       wake_count[3] - woke, drops[3] - drops_before));
      watch_armed[5][find_slot(5, other)] = 1'b0;
    end
    quiesce();

    check_all_copies();
  endtask

  // ------------------------------------------------------------------------
  // Test: capacity of a slice (R2) and the commands
  // ------------------------------------------------------------------------

  // Arms a watch at a slot, or queues the store that wakes it. The arms
  // must have landed before the stores are queued, since they come from
  // other cores.
  task automatic arm_slot(input int slice, input int source, input int line, input int word, input int kind,
                          input bit wake);
    logic [63:0] current;
    logic [63:0] value;
    current = copy[slice][find_slot(slice, line)][word];
    value   = {20'h9e377, line[11:0], 29'h1f4a_7c15, word[2:0]};
    case (kind % 4)
      0:
        if (wake)
          store(source, line, word, value);
        else
          arm(slice, line, word, value, 8'hff, COND_EQ);
      1:
        if (wake)
          store(source, line, word, ~current);
        else
          arm(slice, line, word, current, 8'hff, COND_NE);
      2:
        if (wake)
          store(source, line, word, 64'hffff_ffff_ffff_fff8);
        else
          arm(slice, line, word, 64'hffff_ffff_ffff_fff0 | value[2:0], 8'hff, COND_GE);
      default:
        if (wake)
          store(source, line, word, value ^ current);
        else
          arm(slice, line, word, value, 8'h00, COND_ANY);
    endcase
  endtask

  task automatic test_capacity();
    int line;
    int home;
    int slice;
    int index;
    int way;
    int start;
    int drops_seen;
    int ops;
    int previous;
    int saturated;
    logic [31:0] word;

    ready_always = 1'b1;

    // slice 2: 128 lines of home 5, four to each set
    for (int way = 0; way < ways; way++)
      for (int index = 0; index < sets; index++)
        subscribe(2, (way << 8) | (index << 3) | 5);
    subscribe(2, (4 << 8) | (17 << 3) | 5);
    subscribe(2, (9 << 8) | (0 << 3) | 5);
    status(2, (4 << 8) | (17 << 3) | 5);

    // slice 6: 128 lines of homes 1 and 4
    for (int way = 0; way < ways; way++)
      for (int index = 0; index < sets; index++) begin
        home = (way % 2 == 0) ? 1 : 4;
        subscribe(6, ((way / 2) << 8) | (index << 3) | home);
      end
    subscribe(6, (7 << 8) | (31 << 3) | 4);
    subscribe(6, (7 << 8) | (3 << 3) | 1);
    subscribe(6, (1 << 8) | (3 << 3) | 1);

    // every line present, with its own word in one place; two producers
    // feed slice 6, so ready may fall meanwhile
    ready_always = 1'b0;
    for (int way = 0; way < ways; way++)
      for (int index = 0; index < sets; index++) begin
        store(5, (way << 8) | (index << 3) | 5, (index + way) % 8, random64());
        store((way % 2 == 0) ? 1 : 4, ((way / 2) << 8) | (index << 3) | ((way % 2 == 0) ? 1 : 4), index % 8,
              random64());
      end
    quiesce();
    ready_always = 1'b1;
    for (int way = 0; way < ways; way++)
      for (int index = 0; index < sets; index++) begin
        push(2, OP_LOAD, (way << 8) | (index << 3) | 5, (index + way) % 8, 64'd0, 8'd0, 2'd0,
             MODE_EXACT, cycle + 8 * (way * 32 + index), 1'b0, 0);
        push(6, OP_LOAD, ((way / 2) << 8) | (index << 3) | ((way % 2 == 0) ? 1 : 4), index % 8, 64'd0, 8'd0,
             2'd0, MODE_EXACT, cycle + 8 * (way * 32 + index), 1'b0, 0);
      end
    drain();
    for (int index = 0; index < sets; index += 5) begin
      status(2, (3 << 8) | (index << 3) | 5);
      status(6, (1 << 8) | (index << 3) | 4);
    end

    // updates reach the full slices
    store(5, (2 << 8) | (9 << 3) | 5, 3, 64'h0123_4567_89ab_cdef);
    store(1, (1 << 8) | (30 << 3) | 1, 6, 64'hfedc_ba98_7654_3210);
    quiesce();
    load(2, (2 << 8) | (9 << 3) | 5, 3);
    load(6, (1 << 8) | (30 << 3) | 1, 6);
    drain();

    // every slot of the full slices arms a watch that one store wakes
    ready_always = 1'b0;
    rsp_slack    = 32;
    wake_limit   = 64;
    for (int wake = 0; wake < 2; wake++) begin
      for (int way = 0; way < ways; way++)
        for (int index = 0; index < sets; index++) begin
          arm_slot(2, 5, (way << 8) | (index << 3) | 5, (index + way + 1) % 8, index + way, wake);
          arm_slot(6, (way % 2 == 0) ? 1 : 4, ((way / 2) << 8) | (index << 3) | ((way % 2 == 0) ? 1 : 4),
                   (index + 3) % 8, index + 2 * way, wake);
        end
      quiesce();
    end
    ready_always = 1'b1;

    // loads that race an install never see the words of the slot's former
    // line: they miss, or read the new line's zero. A load on every cycle
    // fills the response queue, so ready falls meanwhile.
    ready_always = 1'b0;
    for (int n = 0; n < 8; n++) begin
      index = (19 + 5 * n) % 32;
      way   = 3 - n % 4;
      line  = ((8 + n) << 8) | (index << 3) | 5;
      unsubscribe(2, (way << 8) | (index << 3) | 5);
      cfg_start_shadow(command_word(CMD_SUBSCRIBE, 2, line), 32'hffff_ffff);
      for (int t = 0; t < 48; t++)
        push(2, OP_LOAD, line, (index + way + t / 8) % 8, 64'd0, 8'd0, 2'd0, MODE_LOOSE, cycle + t, 1'b0, 0);
      cfg_wait();
      drain();
      if (find_slot(2, line) != index * 4 + way)
        fail("install race: the new line took another way");
      load(2, line, (index + way) % 8);
      drain();
    end
    ready_always = 1'b1;

    // masks from eight subscribers, unsubscribe, absent and reserved commands
    line = 12'h9e3;
    for (int s = 0; s < cores; s++)
      subscribe(s, line);
    for (int s = 0; s < cores; s++)
      status(s, line);
    unsubscribe(3, line);
    unsubscribe(3, line);
    status(3, line);
    for (int s = 0; s < cores; s++) begin
      unsubscribe((s + 4) % CORES, line);
      status((s + 4) % CORES, line);
      status((s + 5) % CORES, line);
    end

    // mask words: the neighbours of one subscribed line of each home, one
    // for each bit of the mask address and the half, keep their own masks.
    // Slices 2 and 6 are full by now.
    for (int home = 0; home < cores; home++) begin
      line  = (((home * 37 + 5) % 256) << 4) | ((home % 2) << 3) | home;
      slice = (home + 1) % CORES;
      if (slice == 2 || slice == 6)
        slice++;
      subscribe(slice, line);
      for (int bit_index = 3; bit_index < 12; bit_index++)
        status((home + 5) % CORES, line ^ (1 << bit_index));
      status(slice, line);

      // stores to the neighbours, most of which nobody holds, leave the
      // home able to multicast the next store
      ready_always = 1'b0;
      for (int bit_index = 3; bit_index < 12; bit_index++)
        store(home, line ^ (1 << bit_index), bit_index % 8, random64());
      for (int k = 0; k < 20; k++)
        store(home, line, k % 8, random64());
      quiesce();
      ready_always = 1'b1;
      for (int word = 0; word < words; word++)
        load(slice, line, word);
      drain();
    end
    line = 12'h9e3;
    unsubscribe(2, (3 << 8) | (4 << 3) | 5);
    subscribe(2, (4 << 8) | (4 << 3) | 5);
    status(2, (4 << 8) | (4 << 3) | 5);
    ops = 16;
    for (int op = 0; op < ops; op++)
      if (op < 1 || op > 3)
        command(op, op % CORES, line);
    status(7, 12'h000);
    status(0, 12'hfff);

    // unsubscribe during a store stream: late updates are dropped and counted
    ready_always = 1'b0;
    rsp_slack    = 32;
    wake_limit   = 64;
    line = 12'h3b0;
    subscribe(1, line);
    subscribe(3, line);
    start = cycle + 10;
    for (int k = 0; k < 120; k++)
      push(0, OP_STORE, line, k % 8, random64(), 8'd0, 2'd0, MODE_EXACT, start + 2 * k, 1'b0, 0);
    while (cycle < start + 60)
      @(negedge core_clk);
    unsubscribe(1, line);
    cfg_start_shadow(command_word(CMD_STATUS, 1, line), 32'hffff_ff00);
    cfg_drops_max = 40;
    cfg_wait();
    drops_seen = cfg_result[7:0];
    quiesce();
    drops[1] = drops_seen;
    status(1, line);
    status(3, line);
    load(3, line, 5);
    drain();

    // The drop counter saturates at 255. Slice 1 leaves and rejoins line
    // 3b0 while core 0 stores to bank 0 of it on every cycle, and loads of
    // bank 0 at core 1 hold back slice 1's line pipeline, so that updates
    // queue up behind each removal. The words of slice 1's copy are not
    // followed meanwhile, and the counter is read every fourth round.
    previous      = drops_seen;
    saturated     = 0;
    cfg_stall_pct = 0;
    for (int round = 0; round < 80 && saturated < 2; round++) begin
      start = cycle + 4;
      for (int k = 0; k < 48; k++) begin
        store(0, line, (k % 2) * 4, random64());
        push(1, OP_LOAD, 12'h050, (k % 2) * 4, 64'd0, 8'd0, 2'd0, MODE_EXACT, start + k, 1'b0, 0);
      end
      while (cycle < start + 8)
        @(negedge core_clk);
      unsubscribe(1, line);
      if (round % 4 == 3) begin
        cfg_start(command_word(CMD_STATUS, 1, line), response_word(CMD_STATUS, CODE_ABSENT, 0, 8'h08, 0),
                  32'hffff_ff00);
        cfg_wait();
        drops[1] = cfg_result[7:0];
        if (drops[1] < previous)
          fail($sformatf("drop counter of slice 1 went back from %0d to %0d", previous, drops[1]));
        if (drops[1] == 255)
          saturated++;
        previous = drops[1];
      end
      subscribe(1, line);
      drain();
    end
    cfg_stall_pct = 20;
    $display("drop counter of slice 1: %0d, read at 255 %0d times", drops[1], saturated);
    if (saturated < 2)
      fail($sformatf("the drop counter of slice 1 reached only %0d", drops[1]));
    quiesce();
    unsubscribe(1, line);
    status(1, line);
    load(3, line, 0);
    load(3, line, 4);
    drain();
  endtask

  // ------------------------------------------------------------------------
  // Test: loads to the written bank under full update traffic (R7)
  // ------------------------------------------------------------------------

  task automatic test_loads();
    int base;
    int rounds;
    int home;

    rsp_slack     = 32;
    wake_limit    = 64;
    settle_cycles = 48;
    subscribe_workload();
    wait_cycles(4);

    // doorbells at words 0 and 4, which share bank 0; loads of the same
    // bank on the free cycles
    rounds = 600;
    base   = cycle + 8;
    base   = base + (base % 2);
    for (int c = 0; c < cores; c++)
      for (int k = 0; k < rounds; k++) begin
        seq_store(c, workload_line(c, k % 4), (k % 3 == 0) ? 4 : 0, base + 2 * k + (c % 2), 1'b0);
        if (k % 2 == 0 || c < 4) begin
          home = (c + CORES - 1 - (k / 2) % 2) % CORES;
          seq_load(c, workload_line(home, (k / 4) % 4), (k % 5 == 0) ? 4 : 0, base + 2 * k + 1 - (c % 2));
        end
      end
    quiesce();
    check_all_copies();

    // arms and loads between the stores of the same traffic, some arms back
    // to back; the line pipeline holds the second arm off, so requests wait
    // in the core port. The compare value is never stored, so every watch
    // sleeps.
    rounds = 300;
    base   = cycle + 8;
    base   = base + (base % 2);
    for (int c = 0; c < cores; c++)
      for (int k = 0; k < rounds; k++)
        for (int slot_index = 0; slot_index < 2; slot_index++) begin
          home = (c + CORES - 1 - (k / 3) % 2) % CORES;
          // the store slot comes first at even cores, the free slot at odd ones
          if ((slot_index == 0) == (c % 2 == 0) && k % 5 != 0)
            seq_store(c, workload_line(c, k % 4), (k * 3) % 8, base + 2 * k + (c % 2), 1'b0);
          else if (k % 5 == 2)
            seq_load(c, workload_line(home, k % 4), k % 8, base + 2 * k + slot_index);
          else if (k % 5 != 4)
            push(c, OP_ARM, workload_line(home, (k + slot_index) % 4), (k + c + slot_index) % 8,
                 {32'hffff_0000 | k, random32()}, 8'hff, COND_EQ, MODE_EXACT, base + 2 * k + slot_index, 1'b0, 0);
        end
    quiesce();
    check_all_copies();

    retry_arms();
    check_all_copies();

    install_loads();
    check_all_copies();
  endtask

  // A load of bank 0 loses its bank to an update and retries in the next
  // cycle, which stalls the line pipeline when the update behind needs bank
  // 0 as well. The arm two cycles behind the load arrives in that stalled
  // cycle. Each trial stores every bank 0 word of the workload lines once,
  // so an update that an arm pushed out of the pipeline stays missing.
  task automatic retry_arms();
    int base;
    int first;
    int home;
    int at;
    int trials;

    trials = 12;
    for (int trial = 0; trial < trials; trial++) begin
      base  = cycle + 8;
      base  = base + (base % 2);
      first = 3 + trial % 6;
      for (int c = 0; c < cores; c++)
        for (int m = 0; m < 16; m++)
          for (int slot_index = 0; slot_index < 2; slot_index++) begin
            at   = base + 2 * m + slot_index;
            home = (c + CORES - 1 - (m / 2) % 2) % CORES;
            if ((slot_index == 0) == (c % 2 == 0)) begin
              if (m < 8)
                seq_store(c, workload_line(c, m % 4), (m / 4) * 4, at, 1'b0);
            end else if (m >= first && (m - first) % 2 == 0) begin
              seq_load(c, workload_line(home, (m + trial) % 4), ((m / 2 + trial) % 2) * 4, at);
            end else if (m > first) begin
              push(c, OP_ARM, workload_line(home, (m + trial + 1) % 4), 1 + (m + c) % 3 + 4 * (trial % 2),
                   {32'hffff_0100 | trial, random32()}, 8'hff, COND_EQ, MODE_EXACT, at, 1'b0, 0);
            end
          end
      quiesce();
      check_bank_copies(0);
    end
  endtask

  // Loads both words of one bank of every present line
  task automatic check_bank_copies(input int bank);
    for (int s = 0; s < cores; s++)
      for (int index = 0; index < sets; index++)
        for (int way = 0; way < ways; way++)
          if (tag_valid[s][index][way]) begin
            load(s, tag_line[s][index][way], bank);
            load(s, tag_line[s][index][way], bank + 4);
          end
    drain();
  endtask

  // A line takes the way that a line with data in every word has just
  // left, while its slice loads a present line and then the new line on
  // consecutive cycles. A load answered ok must read zero.
  task automatic install_loads();
    int slice;
    int former;
    int line;
    int other;
    int other_word;
    int first_word;
    int slot;
    int base;
    int trials;

    settle_cycles = 24;
    trials        = 16;
    for (int trial = 0; trial < trials; trial++) begin
      if (trial % 8 == 0) begin
        slice  = (trial == 0) ? 1 : 6;
        former = unused_line(slice, 9 + trial, 1'b0, slice + 3);
        subscribe(slice, former);
        other = -1;
        for (int index = 0; index < sets && other < 0; index++)
          for (int way = 0; way < ways; way++)
            if (tag_valid[slice][index][way] && index != set_of(former))
              other = tag_line[slice][index][way];
      end
      slot = find_slot(slice, former);

      // every word of the leaving line nonzero
      for (int word = 0; word < words; word++)
        store((slice + 5) % CORES, former, word, random64() | 64'h1);
      quiesce();
      unsubscribe(slice, former);

      // subscribe, with the loads swept across the install
      line = former;
      while (line_mask[line] != 8'd0 || line == former)
        line = (((line >> 8) + 1) % 16 << 8) | (set_of(former) << 3) | ((line + 3) % 8);
      other_word = (trial < 8) ? 0 : 2;
      first_word = (trial < 8) ? 3 : 6;
      cfg_start_shadow(command_word(CMD_SUBSCRIBE, slice, line), 32'hffff_ffff);
      while (cfg_pending)
        @(negedge core_clk);
      base = cycle + 4 + trial % 8;
      push(slice, OP_LOAD, other, other_word, 64'd0, 8'd0, 2'd0, MODE_EXACT, base, 1'b0, 0);
      for (int i = 0; i < 4; i++)
        push(slice, OP_LOAD, line, (first_word + i) % 8, 64'd0, 8'd0, 2'd0, MODE_LOOSE, base + 1 + i, 1'b0, 0);
      cfg_wait();
      drain();
      if (find_slot(slice, line) != slot)
        fail($sformatf("install race: line %03h did not take the way that line %03h left", line, former));
      former = line;
    end
  endtask

  // ------------------------------------------------------------------------
  // Background traffic for the reset runs
  // ------------------------------------------------------------------------

  // Stores to the workload lines and loads of them, scheduled ahead
  task automatic background_traffic(input int first, input int length);
    int home;
    for (int c = 0; c < cores; c++)
      for (int k = 0; k < length; k += 2) begin
        if (below(3) != 0)
          seq_store(c, workload_line(c, below(home_lines)), below(8), first + k + (c % 2), 1'b0);
        if (below(2) == 0) begin
          home = (c + CORES - 1 - below(2)) % CORES;
          seq_load(c, workload_line(home, below(home_lines)), below(8), first + k + 1 - (c % 2));
        end
      end
  endtask

  // ------------------------------------------------------------------------
  // Test: configuration reset alone (R8)
  // ------------------------------------------------------------------------

  // Slot that a subscribe of the line would get, from the shadow state
  function automatic int free_slot(input int slice, input int line);
    int index;
    if (find_slot(slice, line) >= 0)
      return find_slot(slice, line);
    index = set_of(line);
    for (int way = 0; way < ways; way++)
      if (!tag_valid[slice][index][way])
        return index * 4 + way;
    return -1;
  endfunction

  // A line of no subscriber in a set of the slice with a free way, or an
  // empty set, searched from first_set on
  function automatic int unused_line(input int slice, input int first_set, input bit empty_set, input int home);
    int index;
    int line;
    int used;
    for (int n = 0; n < sets; n++) begin
      index = (first_set + n) % sets;
      used  = 0;
      for (int way = 0; way < ways; way++)
        if (tag_valid[slice][index][way])
          used++;
      if (used < ways && !(empty_set && used != 0))
        for (int upper = 15; upper >= 0; upper--) begin
          line = (upper << 8) | (index << 3) | (home % 8);
          if (line_mask[line] == 8'd0)
            return line;
        end
    end
    return -1;
  endfunction

  task automatic test_cfg_reset();
    int          line;
    int          other;
    int          slot;
    int          delay;
    int          trials;
    logic [31:0] word;
    logic [31:0] answer;

    rsp_slack     = 32;
    wake_limit    = 64;
    settle_cycles = 48;
    trials     = 5;
    home_lines = 1;
    subscribe_workload();

    // set 20 of slice 4 holds two lines, so the line under test takes way 2
    subscribe(4, 12'h1a2);
    subscribe(4, 12'h2a3);
    line  = 12'h3a4;
    other = 12'h4a5;
    slot  = free_slot(4, line);
    background_traffic(cycle + 10, 2400);

    for (int trial = 0; trial < trials; trial++) begin
      delay = (trial == 0) ? 0 : (trial == 1) ? 2 : (trial == 2) ? 5 : (trial == 3) ? 10 : 30;

      // subscribe, then a reset while it runs; its response must never appear
      word = command_word(CMD_SUBSCRIBE, 4, line);
      cfg_start(word, response_word(CMD_SUBSCRIBE, CODE_OK, slot, 8'd0, 0), 32'hffff_ffff);
      while (cfg_state != CFG_AWAIT && !cfg_done)
        @(negedge cfg_clk);
      repeat (delay) @(negedge cfg_clk);
      cfg_reset(5 + trial % 3);

      // status in the first cycle after the reset
      cfg_word       = command_word(CMD_STATUS, 4, line);
      cfg_care       = 32'h0000_0000;
      cfg_use_shadow = 1'b0;
      cfg_drops_max  = -1;
      cfg_done       = 1'b0;
      cfg_abandoned  = 1'b0;
      cfg_pending    = 1'b1;
      cfg_wait();
      answer = cfg_result;

      // the subscribe either finished in the core domain or was lost
      if (answer[25:24] == CODE_OK) begin
        if (answer != response_word(CMD_STATUS, CODE_OK, slot, 8'h10, 0))
          fail($sformatf("status after a configuration reset answered %08h, expected %08h or %08h", answer,
                         response_word(CMD_STATUS, CODE_OK, slot, 8'h10, 0),
                         response_word(CMD_STATUS, CODE_ABSENT, 0, 8'h00, 0)));
        void'(shadow_command(command_word(CMD_SUBSCRIBE, 4, line)));
      end else if (answer != response_word(CMD_STATUS, CODE_ABSENT, 0, 8'd0, 0)) begin
        fail($sformatf("status after a configuration reset answered %08h, expected %08h or %08h", answer,
                       response_word(CMD_STATUS, CODE_OK, slot, 8'h10, 0),
                       response_word(CMD_STATUS, CODE_ABSENT, 0, 8'h00, 0)));
      end
      $display("trial %0d: reset %0d cfg cycles into the subscribe, status %08h", trial, delay, answer);

      // a repeated subscribe returns the same slot and takes no second way
      subscribe(4, line);
      subscribe(4, other);
      status(4, line);
      status(4, other);
      unsubscribe(4, line);
      unsubscribe(4, other);
    end
    drain();
    quiesce();
    check_all_copies();

    // short pulses across the acceptance of a command
    for (int trial = 0; trial < 16; trial++)
      cfg_pulse(trial);
  endtask

  // Subscribe A is taken at an idle port at edge n, while cfg_rst_n falls
  // between half a cycle before and a cycle after that edge and stays low
  // across one cfg_clk edge, or two in odd trials. Subscribe B, to an empty
  // set of another slice, is offered from the pin's release. A may complete
  // or be lost, but B must get its own answer, and the status of both lines
  // must agree with the answers.
  task automatic cfg_pulse(input int trial);
    int          slice_a;
    int          slice_b;
    int          line_a;
    int          line_b;
    int          slot_a;
    int          slot_b;
    int          taken_edge;
    int          b_edge;
    int          deadline;
    real         fall_at;
    real         spanned;
    real         width;
    bit          offer_b;
    bit          a_answered;
    bit          b_answered;
    bit          completed;
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [31:0] expect_a;
    logic [31:0] expect_b;
    logic [31:0] present_a;
    logic [31:0] absent_a;

    // lines and expected answers
    slice_a  = trial % CORES;
    slice_b  = (trial + 3) % CORES;
    line_a   = unused_line(slice_a, trial * 5, 1'b0, trial + 1);
    line_b   = unused_line(slice_b, trial * 5 + 16, 1'b1, trial + 6);
    if (line_a < 0 || line_b < 0 || set_of(line_a) == set_of(line_b))
      fail("cfg reset pulse: no free lines left for the trial");
    slot_a   = free_slot(slice_a, line_a);
    slot_b   = free_slot(slice_b, line_b);
    word_a   = command_word(CMD_SUBSCRIBE, slice_a, line_a);
    word_b   = command_word(CMD_SUBSCRIBE, slice_b, line_b);
    expect_a = response_word(CMD_SUBSCRIBE, CODE_OK, slot_a, 8'd0, 0);
    expect_b = response_word(CMD_SUBSCRIBE, CODE_OK, slot_b, 8'd0, 0);

    // pulse placement, in ns after edge n
    fall_at = -1.2 + 0.243 * trial;
    spanned = (fall_at < 0.0) ? 0.0 : CFG_PERIOD_NS;
    width   = spanned - fall_at + 0.3 + 0.1 * ((trial * 7) % 14) + CFG_PERIOD_NS * (trial % 2);

    wait (cfg_state == CFG_IDLE && !cfg_pending);
    @(negedge cfg_clk);
    direct_clear();
    cfg_direct    = 1'b1;
    cfg_out_ready = 1'b1;
    cfg_in_valid  = 1'b0;
    taken_edge    = cfg_cycle + 1;
    offer_b       = 1'b0;
    fork
      begin
        #(CFG_PERIOD_NS / 2.0 + fall_at);
        cfg_rst_n = 1'b0;
        #(width);
        cfg_rst_n    = 1'b1;
        offer_b      = 1'b1;
        cfg_in_valid = 1'b1;
        cfg_in_data  = word_b;
      end
      begin
        #(CFG_PERIOD_NS / 8.0);
        cfg_in_valid = 1'b1;
        cfg_in_data  = word_a;
        @(negedge cfg_clk);
        #(CFG_PERIOD_NS / 8.0);
        if (!offer_b)
          cfg_in_valid = 1'b0;
      end
    join

    // B is offered until taken, then answered
    deadline = cfg_cycle + 400;
    while (direct_accepts < 2 && cfg_cycle < deadline)
      @(negedge cfg_clk);
    #(CFG_PERIOD_NS / 8.0);
    cfg_in_valid = 1'b0;
    b_edge = (direct_accepts < 2) ? deadline : direct_accept_edge[1];
    while ((direct_answers == 0 || direct_answer_edge[(direct_answers - 1) % DIRECT_DEPTH] <= b_edge) &&
           cfg_cycle < deadline)
      @(negedge cfg_clk);

    // what was taken and answered
    if (direct_accepts == 0 || direct_accept_word[0] != word_a || direct_accept_edge[0] != taken_edge)
      fail($sformatf("subscribe %08h offered at an idle port was not taken at the next edge", word_a));
    if (direct_accepts != 2 || direct_accept_word[1] != word_b)
      fail($sformatf("after a configuration reset pulse, %0d commands were taken, expected %08h and then %08h",
                     direct_accepts, word_a, word_b));
    a_answered = 1'b0;
    b_answered = 1'b0;
    for (int k = 0; k < direct_answers && k < DIRECT_DEPTH; k++)
      if (direct_answer_edge[k] <= b_edge && direct_answer_word[k] == expect_a && !a_answered)
        a_answered = 1'b1;
      else if (direct_answer_edge[k] > b_edge && direct_answer_word[k] == expect_b && !b_answered)
        b_answered = 1'b1;
      else
        fail($sformatf("reset pulse %.2f ns after edge n, %.2f ns low: answer %08h at edge n+%0d, %s",
                       fall_at, width, direct_answer_word[k], direct_answer_edge[k] - taken_edge,
                       $sformatf("expected %08h for %08h taken at edge n+%0d", expect_b, word_b, b_edge - taken_edge)));
    if (!b_answered)
      fail($sformatf("subscribe %08h taken after a configuration reset pulse was never answered", word_b));
    direct_release();

    // status of both lines
    if (b_answered)
      void'(shadow_command(word_b));
    present_a = response_word(CMD_STATUS, CODE_OK, slot_a, line_mask[line_a] | (8'd1 << slice_a), drops[slice_a]);
    absent_a  = response_word(CMD_STATUS, CODE_ABSENT, 0, line_mask[line_a], drops[slice_a]);
    cfg_start(command_word(CMD_STATUS, slice_a, line_a), 32'd0, 32'd0);
    cfg_wait();
    completed = cfg_result == present_a;
    if (completed)
      void'(shadow_command(word_a));
    else if (cfg_result != absent_a || a_answered)
      fail($sformatf("status of line %03h after its subscribe met a reset pulse answered %08h, expected %08h%s",
                     line_a, cfg_result, present_a, a_answered ? "" : $sformatf(" or %08h", absent_a)));
    status(slice_b, line_b);
    $display("cfg reset pulse %0d: %5.2f ns after edge n, %4.2f ns low; A %s, B taken at edge n+%0d",
             trial, fall_at, width, completed ? "completed" : "lost", b_edge - taken_edge);
  endtask

  // ------------------------------------------------------------------------
  // Test: core reset alone in mid-traffic
  // ------------------------------------------------------------------------

  task automatic test_core_reset();
    int          lines [12];
    int          line_count;
    int          trials;
    int          caught;
    int          slot;
    logic [31:0] answer;

    rsp_slack     = 32;
    wake_limit    = 64;
    settle_cycles = 48;
    home_lines    = 1;
    line_count    = 12;
    trials        = 4;
    caught        = 12'h7a8;

    // lines spread over the mask words of every home
    lines[0]  = 12'h005;
    lines[1]  = 12'h0f3;
    lines[2]  = 12'h1a2;
    lines[3]  = 12'h3c7;
    lines[4]  = 12'h5e1;
    lines[5]  = 12'h7f4;
    lines[6]  = 12'h8d0;
    lines[7]  = 12'ha26;
    lines[8]  = 12'hc9b;
    lines[9]  = 12'hff7;
    lines[10] = 12'he0e;
    lines[11] = 12'h66d;

    for (int trial = 0; trial < trials; trial++) begin
      subscribe_workload();
      for (int i = 0; i < line_count; i++) begin
        subscribe(i % cores, lines[i]);
        store((i + 5) % cores, lines[i], i % 8, random64());
      end
      quiesce();
      for (int i = 0; i < line_count; i++)
        arm(i % cores, lines[i], (i + 1) % 8, random64(), 8'hff, COND_EQ);
      quiesce();

      // traffic, a subscribe on its way, then the reset
      background_traffic(cycle + 4, 600);
      wait_cycles(150 + 37 * trial);
      slot = set_of(caught) * 4;
      if (trial < 2) begin
        cfg_start(command_word(CMD_SUBSCRIBE, 2, caught), 32'd0, 32'd0);
        wait_cycles(6 + 10 * trial);
      end
      // the last trial holds the pin low across a single rising edge
      core_reset((trial == 3) ? 1 : 8);

      // an access in the first cycle after the reset ends, at every core
      // and, in the last trial, on the configuration stream
      for (int c = 0; c < cores; c++)
        load(c, lines[c], 0);
      arm(0, lines[0], 1, 64'd0, 8'hff, COND_ANY);
      if (trial == 2) begin
        cfg_start_shadow(command_word(CMD_STATUS, 1, lines[1]), 32'hffff_ffff);
        cfg_drive();
      end
      wait_ready();
      drain();

      // the caught command answers fault, or ran after the clear
      cfg_wait();
      answer = cfg_result;
      if (trial < 2) begin
        $display("trial %0d: subscribe caught by the core reset answered %08h", trial, answer);
        if (answer != response_word(CMD_SUBSCRIBE, CODE_FAULT, 0, 8'd0, 0) &&
            answer != response_word(CMD_SUBSCRIBE, CODE_OK, slot, 8'd0, 0))
          fail($sformatf("subscribe caught by a core reset answered %08h, expected %08h or %08h", answer,
                         response_word(CMD_SUBSCRIBE, CODE_FAULT, 0, 8'd0, 0),
                         response_word(CMD_SUBSCRIBE, CODE_OK, slot, 8'd0, 0)));
        cfg_start(command_word(CMD_STATUS, 2, caught), 32'd0, 32'd0);
        cfg_wait();
        if (cfg_result == response_word(CMD_STATUS, CODE_OK, slot, 8'h04, 0))
          void'(shadow_command(command_word(CMD_SUBSCRIBE, 2, caught)));
        else if (cfg_result != response_word(CMD_STATUS, CODE_ABSENT, 0, 8'd0, 0))
          fail($sformatf("status of the line caught by the reset answered %08h", cfg_result));
      end

      // everything empty: lines absent, masks and drop counters zero
      for (int i = 0; i < line_count; i++) begin
        status(i % cores, lines[i]);
        load(i % cores, lines[i], i % 8);
        arm(i % cores, lines[i], 0, 64'd0, 8'hff, COND_EQ);
      end
      for (int home = 0; home < cores; home += 3)
        status((home + 1) % cores, workload_line(home, 0));
      drain();

      // and working again
      subscribe(3, lines[1]);
      store(6, lines[1], 2, 64'h5555_aaaa_5555_aaaa);
      quiesce();
      load(3, lines[1], 2);
      drain();
    end

    // short pulses with a command offered on every cfg_clk cycle
    for (int trial = 0; trial < 8; trial++)
      core_pulse(trial + 1, 0.15 + 0.1 * trial, (trial % 3 == 1) ? 0.2 : 0.85 - 0.08 * trial, trial % 2 == 0,
                 trial % CORES, lines[trial]);
  endtask

  // A core reset pulse across width core_clk edges and one cfg_clk edge.
  // The pin falls a fraction lead of the gap before that cfg_clk edge, and
  // rises a fraction tail of a period after its last core_clk edge. A status
  // is offered on every cfg_clk cycle from the fall, or from the release,
  // until one is taken after the mask clear. direct_edge guards ready.
  task automatic core_pulse(input int width, input real lead, input real tail, input bit offer_at_fall,
                            input int slice, input int line);
    real         cfg_next;
    real         core_before;
    real         fall;
    real         rise;
    int          flush_edge;
    int          clear_edge;
    int          release_edge;
    int          deadline;
    bit          taken_after;
    logic [31:0] word;
    logic [31:0] fault_word;
    logic [31:0] empty_word;

    drain();
    wait (cfg_state == CFG_IDLE && !cfg_pending);
    @(negedge cfg_clk);
    direct_clear();
    cfg_direct    = 1'b1;
    cfg_out_ready = 1'b1;
    cfg_in_valid  = 1'b0;
    word          = command_word(CMD_STATUS, slice, line);
    fault_word    = response_word(CMD_STATUS, CODE_FAULT, 0, 8'd0, 0);
    empty_word    = response_word(CMD_STATUS, CODE_ABSENT, 0, 8'd0, 0);

    // no core_clk edge between the fall and the next cfg_clk edge
    cfg_next    = $realtime + CFG_PERIOD_NS / 2.0;
    core_before = core_edge_time;
    while (core_before + period_ns < cfg_next)
      core_before += period_ns;
    fall = cfg_next - lead * (cfg_next - core_before);
    rise = core_before + (width + tail) * period_ns;

    #(fall - $realtime);
    core_rst_n        = 1'b0;
    core_reset_active = 1'b1;
    core_reset_edge   = cycle + 1;
    core_release_edge = -1;
    flush_edge        = cycle + 5;
    guard_acts        = core_before + 4.0 * period_ns;
    guard_on          = 1'b1;
    if (offer_at_fall) begin
      cfg_in_valid = 1'b1;
      cfg_in_data  = word;
    end

    #(rise - $realtime);
    core_rst_n        = 1'b1;
    core_release_edge = cycle + 1;
    release_edge      = cfg_cycle + 1;
    cfg_in_valid      = 1'b1;
    cfg_in_data       = word;

    // offer until a command is taken after the clear
    clear_edge  = -1;
    taken_after = 1'b0;
    deadline    = cfg_cycle + 400;
    while (!taken_after) begin
      @(negedge cfg_clk);
      if (clear_edge < 0 && cycle > flush_edge && core_up[0])
        clear_edge = cfg_cycle;
      for (int k = 0; k < direct_accepts && k < DIRECT_DEPTH; k++)
        if (clear_edge >= 0 && direct_accept_edge[k] >= clear_edge)
          taken_after = 1'b1;
      if (cfg_cycle > deadline)
        fail($sformatf("no command taken within 400 cfg cycles of a core reset pulse of %0d edges", width));
    end
    #(CFG_PERIOD_NS / 8.0);
    cfg_in_valid = 1'b0;
    while (direct_answers < direct_accepts && cfg_cycle <= deadline)
      @(negedge cfg_clk);

    // one answer each, fault only for a command taken before the clear ended
    if (direct_answers != direct_accepts)
      fail($sformatf("after a core reset pulse, %0d commands were taken and %0d answers given",
                     direct_accepts, direct_answers));
    for (int k = 0; k < direct_answers && k < DIRECT_DEPTH; k++)
      if (direct_answer_edge[k] <= direct_accept_edge[k] ||
          !(direct_answer_word[k] == empty_word ||
            (direct_answer_word[k] == fault_word && direct_accept_edge[k] < clear_edge)))
        fail($sformatf("status %08h taken at cfg edge %0d answered %08h at edge %0d, mask clear ended by edge %0d",
                       word, direct_accept_edge[k], direct_answer_word[k], direct_answer_edge[k], clear_edge));
    $display("core reset pulse of %0d edges: ready last high at cfg edge %0d after the fall (%0d after the reset acted), %s",
             width, guard_last_high, guard_last_high_acted,
             $sformatf("again %0d edges after the release; %0d commands",
                       direct_accept_edge[(direct_accepts - 1) % DIRECT_DEPTH] - release_edge, direct_accepts));
    direct_release();
  endtask

  // ------------------------------------------------------------------------
  // Test: random mixed traffic
  // ------------------------------------------------------------------------

  // Lines of the random run; a copy subscribed in mid-traffic may miss
  // stores ordered before its mask bit, so it is loaded but never armed.
  localparam int ACCESS_NONE = 0;
  localparam int ACCESS_LOAD = 1;
  localparam int ACCESS_ARM  = 2;

  int random_lines [24];
  int random_count;
  int access_level [8][4096];

  task automatic random_request(input int c);
    int          line;
    int          word;
    int          slot;
    int          pick;
    int          limit;
    logic [63:0] value;
    logic [7:0]  mask;

    pick = below(100);
    line = random_lines[below(random_count)];
    word = below(8);
    slot = find_slot(c, line);
    if (slot >= 0 && access_level[c][line] == ACCESS_NONE)
      return;

    if (pick < 40) begin
      // store to a word that this core produces
      for (int tries = 0; tries < words; tries++) begin
        if (producer[line][word] == c && frozen[line][word] == 0) begin
          seq_store(c, line, word, 0, 1'b0);
          return;
        end
        line = random_lines[below(random_count)];
        word = below(8);
      end
    end else if (pick < 70) begin
      if (slot >= 0)
        seq_load(c, line, word, 0);
      else
        load(c, line, word);
    end else if (pick < 90) begin
      if (slot < 0) begin
        arm(c, line, word, random64(), random32(), random32());
        return;
      end
      if (access_level[c][line] != ACCESS_ARM || watch_busy[c][slot] || seq_pushed[line][word] == 0)
        return;
      watch_busy[c][slot] = 1'b1;
      mask  = 8'hf0 | (random32() & 8'h0f);
      limit = seq_pushed[line][word];
      case (below(4))
        0: begin
          // ge on the sequence number, never past the last store
          value = seq_value(line, word, 1 + below(limit));
          value = ({value[63:32], 32'd0} & byte_mask(mask)) | (random64() & ~byte_mask(mask));
          push(c, OP_ARM, line, word, value, mask, COND_GE, MODE_RACE, 0, 1'b0, 0);
        end
        1: begin
          // eq on the last store, with the producer held off the word
          if (any_pending[line][word] != 0) begin
            watch_busy[c][slot] = 1'b0;
            return;
          end
          value = seq_value(line, word, limit);
          value = (value & byte_mask(mask)) | (random64() & ~byte_mask(mask));
          frozen[line][word]++;
          push(c, OP_ARM, line, word, value, mask, COND_EQ, MODE_RACE, 0, 1'b0, line * 8 + word + 1);
        end
        2: begin
          // ne against a value never stored fires at once
          value = 64'hffff_fff0_0000_0000 | random32();
          push(c, OP_ARM, line, word, value, mask, COND_NE, MODE_FIRE, 0, 1'b0, 0);
        end
        default: begin
          // any, with one more store to the word after the arm responds
          if (frozen[line][word] != 0 || any_pending[line][word] != 0) begin
            watch_busy[c][slot] = 1'b0;
            return;
          end
          any_pending[line][word] = 1;
          push(c, OP_ARM, line, word, random64(), random32(), COND_ANY, MODE_RACE_ANY, 0, 1'b0,
               -(line * 8 + word + 1));
        end
      endcase
    end else if (pick < 94) begin
      reserved(c, line, word);
    end else begin
      line = below(4096);
      if (find_slot(c, line) < 0)
        load(c, line, word);
    end
  endtask

  task automatic test_random();
    int          seed;
    int          line;
    int          slice;
    int          late_line;
    int          late_slice;
    int          late_subscribes;
    logic [31:0] word;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state     = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    rsp_slack     = 48;
    wake_limit    = 96;
    settle_cycles = 48;
    race_window   = 400;
    cfg_stall_pct = 30;
    for (int s = 0; s < cores; s++)
      for (int l = 0; l < lines_total; l++)
        access_level[s][l] = ACCESS_NONE;

    random_count = 0;
    while (random_count < 24) begin
      line = below(4096);
      if (line_mask[line] == 8'd0) begin
        random_lines[random_count] = line;
        for (int n = 0; n < 1 + below(4); n++) begin
          slice = below(CORES);
          subscribe(slice, line);
          access_level[slice][line] = ACCESS_ARM;
        end
        for (int w = 0; w < words; w++)
          producer[line][w] = below(CORES);
        random_count++;
      end
    end

    late_line       = -1;
    late_slice      = 0;
    late_subscribes = 0;
    for (int t = 0; t < 2000; t++) begin
      for (int c = 0; c < cores; c++)
        if (below(100) < 55 && queue_size(c) < 6)
          random_request(c);

      // status of settled lines, and a few subscribes in mid-traffic
      if (cfg_state == CFG_IDLE && !cfg_pending) begin
        if (late_line >= 0) begin
          if (find_slot(late_slice, late_line) >= 0)
            access_level[late_slice][late_line] = ACCESS_LOAD;
          late_line = -1;
        end
        line  = random_lines[below(random_count)];
        slice = below(CORES);
        if (late_subscribes < 8 && below(8) == 0 && find_slot(slice, line) < 0) begin
          late_line  = line;
          late_slice = slice;
          late_subscribes++;
          word = command_word(CMD_SUBSCRIBE, slice, line);
        end else begin
          word = command_word(CMD_STATUS, slice, line);
        end
        cfg_start_shadow(word, 32'hffff_ffff);
      end
      @(negedge core_clk);
    end
    while (cfg_state != CFG_IDLE || cfg_pending)
      @(negedge core_clk);

    // every word once more, then the copies must agree with the shadow
    quiesce();
    for (int i = 0; i < random_count; i++)
      for (int w = 0; w < words; w++)
        seq_store(producer[random_lines[i]][w], random_lines[i], w, 0, 1'b0);
    quiesce();
    check_all_copies();
    for (int i = 0; i < random_count; i++)
      for (int s = 0; s < cores; s++)
        if (line_mask[random_lines[i]][s] || below(16) == 0)
          status(s, random_lines[i]);
  endtask

  // ------------------------------------------------------------------------
  // Test: generated case from the reference model
  // ------------------------------------------------------------------------

  localparam int CASE_WORDS = 16384;
  localparam string CASE_FILE = "tests/cases/mbx_basic.hex";

  logic [63:0] case_words [CASE_WORDS];

  task automatic test_vectors();
    int  i;
    int  kind;
    int  c;
    int  records;
    bit  done;

    rsp_slack  = 32;
    for (i = 0; i < CASE_WORDS; i++)
      case_words[i] = 64'd0;
    $readmemh(CASE_FILE, case_words);
    i       = 0;
    records = 0;
    done    = 1'b0;
    while (!done) begin
      if (i + 8 > CASE_WORDS)
        fail("generated case has no end record");
      kind = case_words[i];
      c    = case_words[i + 1];
      case (kind)
        1: begin
          cfg_start(case_words[i + 2], case_words[i + 7], 32'hffff_ffff);
          cfg_wait();
        end
        2: begin
          push(c, case_words[i + 2], case_words[i + 3] >> 3, case_words[i + 3] & 7, case_words[i + 4],
               case_words[i + 5] >> 2, case_words[i + 5] & 3, MODE_FILE, 0, 1'b0, 0);
          q_status[c][(q_tail[c] + QDEPTH - 1) % QDEPTH] = case_words[i + 6];
          q_result[c][(q_tail[c] + QDEPTH - 1) % QDEPTH] = case_words[i + 7];
        end
        3: expect_wake(c, case_words[i + 2], cycle + 1, cycle + 100000, 1'b0, 0);
        4: begin
          drain();
          wait_cycles(60);
          if (wakes_live != 0)
            fail($sformatf("generated case: %0d expected wakes missing at record %0d", wakes_live, records));
        end
        0: done = 1'b1;
        default: fail($sformatf("generated case: unknown record kind %0d at record %0d", kind, records));
      endcase
      i += 8;
      records++;
    end
    if (records < 100)
      fail($sformatf("generated case has only %0d records", records));
  endtask

  // ------------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------------

  initial begin
    test_selected    = 0;
    test_finished    = 1'b0;
    cores            = CORES;
    ways             = 4;
    words            = 8;
    sets             = 32;
    slots            = 128;
    lines_total      = 4096;
    home_lines       = 4;
    failed           = 1'b0;
    cycle            = 0;
    cfg_cycle        = 0;
    rng_state        = 32'h2545_f491;
    noise_state      = 32'h6c07_8965;
    wakes_live       = 0;
    wake_overflow    = 1'b0;
    wake_latency_max = 0;
    wake_latency_min = 1000;
    wakes_measured   = 0;
    wake_limit       = WAKE_LATENCY_MAX;
    settle_cycles    = 24;
    rsp_slack        = 0;
    race_window      = 200;
    exact_latency    = 1'b0;
    ready_always     = 1'b0;
    watchdog_cycles  = 60000;
    cfg_stall_pct    = 20;
    stores_accepted  = 0;
    window_first     = -1;
    window_last      = -1;
    window_stores    = 0;
    cfg_state        = CFG_IDLE;
    cfg_pending      = 1'b0;
    cfg_done         = 1'b0;
    cfg_abandoned    = 1'b0;
    cfg_ready_due    = -1;
    cfg_held         = 1'b0;
    cfg_commands     = 0;
    cfg_use_shadow   = 1'b0;
    cfg_direct       = 1'b0;
    core_edge_time   = 0.0;
    queue_overflow   = 1'b0;
    core_idle        = 1'b1;
    failure          = "";
    core_down_seen   = 0;
    monitors_armed   = 1'b0;
    core_domain_down = 1'b0;
    core_reset_active = 1'b1;
    core_recovered_edge = 0;
    core_reset_edge  = 1;
    core_release_edge = -1;
    cfg_reset_edge   = 1;
    cfg_release_edge = -1;
    cfg_down         = 1'b0;
    for (int c = 0; c < cores; c++) begin
      q_head[c]       = 0;
      q_tail[c]       = 0;
      p_head[c]       = 0;
      p_tail[c]       = 0;
      last_rsp[c]     = 0;
      accept_last[c]  = -1;
      waiting_max[c]  = 0;
      core_up[c]      = 1'b0;
      ready_needed[c] = 1'b0;
      wake_count[c]   = 0;
    end
    forget_wakes();
    shadow_clear();
    direct_clear();

    req_valid     = 8'd0;
    req_op        = '0;
    req_addr      = '0;
    req_data      = '0;
    req_mask      = '0;
    req_cond      = '0;
    cfg_in_valid  = 1'b0;
    cfg_in_data   = 32'd0;
    cfg_out_ready = 1'b1;
    scan_en       = 1'b0;
    scan_in       = 17'd0;
    core_rst_n    = 1'b0;
    cfg_rst_n     = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // both domains from reset, then the mask clear
    repeat (8) @(negedge core_clk);
    core_rst_n        = 1'b1;
    core_release_edge = cycle + 1;
    @(negedge cfg_clk);
    cfg_rst_n        = 1'b1;
    cfg_release_edge = cfg_cycle + 1;
    wait_ready();
    wait_cycles(4);

    // The review table of the design review names some runs by finding
    case (test_name)
      "workload":                  test_selected = 1;
      "latency":                   test_selected = 2;
      "order", "r6_line":          test_selected = 3;
      "watch", "r1_watch":         test_selected = 4;
      "capacity", "r2_sets":       test_selected = 5;
      "loads", "r7_load":          test_selected = 6;
      "cfg_reset", "r8_cfg_reset": test_selected = 7;
      "core_reset":                test_selected = 8;
      "random":                    test_selected = 9;
      "vectors":                   test_selected = 10;
      "resubscribe":               test_selected = 11;
      default:                     fail($sformatf("unknown test %s", test_name));
    endcase
    wait (test_finished);

    quiesce();
    while (cfg_state != CFG_IDLE || cfg_pending)
      @(negedge core_clk);
    wait_cycles(8);
    $display("%s: %0d stores accepted, %0d commands, %0d core cycles", test_name, stores_accepted, cfg_commands, cycle);
    $display("BENCH PASS");
    $finish;
  end

  // One process per test keeps each compiled coroutine small
  initial begin wait (test_selected == 1);  test_workload();   test_finished = 1'b1; end
  initial begin wait (test_selected == 2);  test_latency();    test_finished = 1'b1; end
  initial begin wait (test_selected == 3);  test_order();      test_finished = 1'b1; end
  initial begin wait (test_selected == 4);  test_watch();      test_finished = 1'b1; end
  initial begin wait (test_selected == 5);  test_capacity();   test_finished = 1'b1; end
  initial begin wait (test_selected == 6);  test_loads();      test_finished = 1'b1; end
  initial begin wait (test_selected == 7);  test_cfg_reset();  test_finished = 1'b1; end
  initial begin wait (test_selected == 8);  test_core_reset(); test_finished = 1'b1; end
  initial begin wait (test_selected == 9);  test_random();     test_finished = 1'b1; end
  initial begin wait (test_selected == 10); test_vectors();    test_finished = 1'b1; end
  initial begin wait (test_selected == 11); test_resubscribe(); test_finished = 1'b1; end

  // time limit in case a clock stops
  initial begin
    #(200000.0);
    fail("watchdog: simulation time limit reached");
  end

endmodule
