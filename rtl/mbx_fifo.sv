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
  localparam int BACK_DEPTH  = DEPTH - 1;
  localparam int PTR_WIDTH   = (BACK_DEPTH > 1) ? $clog2(BACK_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(DEPTH);

  logic [COUNT_WIDTH-1:0] count_q;
  logic                   empty;
  logic                   single;
  logic                   load_head;
  logic                   head_clk;
  logic [WIDTH-1:0]       head_q;
  logic [WIDTH-1:0]       next_head;

  assign empty  = (count_q == '0);
  assign single = (count_q == COUNT_WIDTH'(1));

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (push && !pop) begin
      count_q <= count_q + 1'b1;
    end else if (pop && !push) begin
      count_q <= count_q - 1'b1;
    end
  end

  // Entries behind the head
  if (BACK_DEPTH > 0) begin : g_back
    localparam logic [PTR_WIDTH-1:0] LAST_ENTRY = PTR_WIDTH'(BACK_DEPTH - 1);

    logic [PTR_WIDTH-1:0] write_ptr_q;
    logic [PTR_WIDTH-1:0] read_ptr_q;
    logic                 back_push;
    logic                 back_pop;
    logic [WIDTH-1:0]     entry_data [BACK_DEPTH];

    // An entry is written whenever the FIFO holds something, even when it
    // goes straight to the head instead. The write pointer then stays put,
    // which keeps pop out of the clock gate enables.
    assign back_push = push && !empty && !(single && pop);
    assign back_pop  = pop && !empty && !single;

    for (genvar i = 0; i < BACK_DEPTH; i++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] entry_q;

      mbx_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && !empty && (write_ptr_q == PTR_WIDTH'(i))),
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
        read_ptr_q  <= '0;
      end else begin
        if (back_push) begin
          write_ptr_q <= (write_ptr_q == LAST_ENTRY) ? '0 : write_ptr_q + 1'b1;
        end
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
  assign load_head = pop || (push && empty);

  mbx_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= next_head;
  end

  assign not_empty = !empty;
  assign full      = (count_q == FULL_COUNT);
  assign head      = head_q;

endmodule
