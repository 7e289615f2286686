// ==========================================================================
// mbx_tags.sv -- four-way tags of the local lines
// ==========================================================================

module mbx_tags #(
  parameter  int LOCAL_LINES = 128,
  localparam int SLOT_BITS   = $clog2(LOCAL_LINES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [11:0]          core_line,
  output logic                 core_hit,
  output logic [SLOT_BITS-1:0] core_slot,

  input  logic [11:0]          pipe_line,
  input  logic                 pipe_install,
  input  logic                 pipe_remove,
  output logic                 pipe_hit,
  output logic                 pipe_full,
  output logic [SLOT_BITS-1:0] pipe_slot
);

  localparam int SETS     = LOCAL_LINES / 4;
  localparam int SET_BITS = SLOT_BITS - 2;
  localparam int TAG_BITS = 12 - SET_BITS;

  logic [SETS-1:0][3:0][TAG_BITS-1:0] tag_table;
  logic [SETS-1:0][3:0]               valid_table;

  logic [SET_BITS-1:0]      core_set;
  logic [TAG_BITS-1:0]      core_tag;
  logic [3:0][TAG_BITS-1:0] core_ways;
  logic [3:0]               core_valid;
  logic [3:0]               core_match;
  logic [1:0]               core_way;

  logic [SET_BITS-1:0]      pipe_set;
  logic [TAG_BITS-1:0]      pipe_tag;
  logic [3:0][TAG_BITS-1:0] pipe_ways;
  logic [3:0]               pipe_valid;
  logic [3:0]               pipe_match;
  logic [1:0]               pipe_way;
  logic [3:0]               free_onehot;
  logic [1:0]               free_way;

  // Set and tag of a line
  // The home bits line[2:0] stay in the tag, so that the lines of one home
  // spread over every set.
  assign core_set = core_line[3 +: SET_BITS];
  assign core_tag = {core_line[11 : 3 + SET_BITS], core_line[2:0]};
  assign pipe_set = pipe_line[3 +: SET_BITS];
  assign pipe_tag = {pipe_line[11 : 3 + SET_BITS], pipe_line[2:0]};

  // Core-port lookup, for loads and arms
  assign core_ways  = tag_table[core_set];
  assign core_valid = valid_table[core_set];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      core_match[w] = core_valid[w] && (core_ways[w] == core_tag);
    end
  end

  assign core_way  = {core_match[3] | core_match[2], core_match[3] | core_match[1]};
  assign core_hit  = |core_match;
  assign core_slot = {core_set, core_way};

  // Line-pipeline lookup
  assign pipe_ways  = tag_table[pipe_set];
  assign pipe_valid = valid_table[pipe_set];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      pipe_match[w] = pipe_valid[w] && (pipe_ways[w] == pipe_tag);
    end
  end

  assign pipe_way = {pipe_match[3] | pipe_match[2], pipe_match[3] | pipe_match[1]};
  assign pipe_hit = |pipe_match;

  // Lowest free way
  assign free_onehot[0] = !pipe_valid[0];
  assign free_onehot[1] = pipe_valid[0] && !pipe_valid[1];
  assign free_onehot[2] = &pipe_valid[1:0] && !pipe_valid[2];
  assign free_onehot[3] = &pipe_valid[2:0] && !pipe_valid[3];

  assign free_way  = {free_onehot[3] | free_onehot[2], free_onehot[3] | free_onehot[1]};
  assign pipe_full = &pipe_valid;
  assign pipe_slot = {pipe_set, pipe_hit ? pipe_way : free_way};

  // Tag storage
  // The tag of the free way is written on every install, even when the line
  // turns out to be present. The way stays invalid then, so the write is
  // harmless, and the gate enable does not wait for the tag compare.
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic       set_selected;
    logic       valid_clk;
    logic [3:0] valid_q;
    logic [3:0] valid_next;

    assign set_selected = (pipe_set == SET_BITS'(s));

    always_comb begin
      if (pipe_install) begin
        valid_next = valid_q | (free_onehot & {4{!pipe_hit}});
      end else begin
        valid_next = valid_q & ~pipe_match;
      end
    end

    mbx_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (!rst_n || (set_selected && (pipe_install || pipe_remove))),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= valid_next;
      end
    end

    assign valid_table[s] = valid_q;

    for (genvar w = 0; w < 4; w++) begin : g_way
      logic                tag_clk;
      logic [TAG_BITS-1:0] tag_q;

      mbx_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (pipe_install && set_selected && free_onehot[w]),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag_q <= pipe_tag;
      end

      assign tag_table[s][w] = tag_q;
    end
  end

endmodule
