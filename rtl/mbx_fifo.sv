// ==========================================================================
// mbx_fifo.sv -- registered FIFO with a head register
// ==========================================================================

module mbx_fifo #(
  parameter int WIDTH = 80,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic             full,
  output logic [WIDTH-1:0] head
);

  // The oldest entry always sits in the head register, so that a consumer
  // reads it straight from flops. The other DEPTH-1 entries queue behind it.
  localparam int BACK_DEPTH = DEPTH - 1;
  localparam int PTR_WIDTH  = (BACK_DEPTH > 1) ? $clog2(BACK_DEPTH) : 1;

  logic [DEPTH-1:0] fill_q;
  logic             arrived_q;
  logic [DEPTH-1:0] held;
  logic [1:0]       held_low;
  logic             empty;
  logic             single;
  logic             load_head;
  logic             head_clk;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] next_head;

  // Occupancy
  // The push of a link receiver is a slice input at the end of a long wire.
  // It writes the storage at once, but it is only registered for the
  // occupancy, which counts it one cycle later, and it reaches no clock gate
  // enable. The entries held are the fill register (bit i high while more
  // than i entries were counted) and the entry that arrived at the last
  // edge. Every user pushes only while the FIFO is not full.
  assign held     = arrived_q ? DEPTH'({fill_q, 1'b1}) : fill_q;
  assign held_low = 2'({1'b0, held});
  assign empty    = !held_low[0];
  assign single   = held_low[0] && !held_low[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q    <= '0;
      arrived_q <= 1'b0;
    end else begin
      fill_q    <= pop ? (held >> 1) : held;
      arrived_q <= push;
    end
  end

  // Entries behind the head
  if (BACK_DEPTH > 0) begin : g_back
    localparam logic [PTR_WIDTH-1:0] LAST_ENTRY = PTR_WIDTH'(BACK_DEPTH - 1);

    logic [PTR_WIDTH-1:0] write_ptr_q;
    logic [PTR_WIDTH-1:0] write_ptr;
    logic                 advanced_q;
    logic [PTR_WIDTH-1:0] read_ptr_q;
    logic                 back_open;
    logic                 back_pop;
    logic [WIDTH-1:0]     entry_data [BACK_DEPTH];

    // The free entry at the write pointer takes the input in every cycle
    // while the FIFO holds something and is not full, pushed or not, and the
    // pointer moves on a cycle after a push. Neither push nor pop reaches
    // the clock gate enables. A push that goes straight to the head also
    // lands in that entry, where it is never read.
    assign back_open = !empty && !(single && pop);
    assign back_pop  = pop && !empty && !single;

    assign write_ptr = !advanced_q                ? write_ptr_q :
                       (write_ptr_q == LAST_ENTRY) ? '0          :
                                                     write_ptr_q + 1'b1;

    for (genvar i = 0; i < BACK_DEPTH; i++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] entry_q;

      mbx_clock_gate u_gate (
        .clk         (clk),
        .enable      (!empty && !held[DEPTH-1] && (write_ptr == PTR_WIDTH'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= push_data;
      end

      assign entry_data[i] = entry_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr_q <= '0;
        advanced_q  <= 1'b0;
        read_ptr_q  <= '0;
      end else begin
        write_ptr_q <= write_ptr;
        advanced_q  <= push && back_open;
        if (back_pop) begin
          read_ptr_q <= (read_ptr_q == LAST_ENTRY) ? '0 : read_ptr_q + 1'b1;
        end
      end
    end

    assign next_head = (empty || single) ? push_data : entry_data[read_ptr_q];
  end else begin : g_no_back
    assign next_head = push_data;
  end

  // Head register
  // An empty FIFO loads its head in every cycle, so that a word pushed at
  // any edge is there without the push opening the gate.
  assign load_head = pop || empty;

  mbx_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= next_head;
  end

  assign not_empty = held[0];
  assign full      = held[DEPTH-1];
  assign head      = head_q;

endmodule
