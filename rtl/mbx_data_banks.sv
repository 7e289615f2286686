// ==========================================================================
// mbx_data_banks.sv -- local line data in four banks
// ==========================================================================

module mbx_data_banks #(
  parameter  int LOCAL_LINES = 128,
  localparam int SLOT_BITS   = $clog2(LOCAL_LINES)
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [3:0]         line_banks,
  input  logic               line_write,
  input  logic               line_zeroing,
  input  logic [SLOT_BITS:0] line_address,
  input  logic [63:0]        line_write_data,
  output logic               line_stall,
  output logic [63:0]        line_read_data,

  input  logic               load_valid,
  input  logic               load_hit,
  input  logic [1:0]         load_bank,
  input  logic [SLOT_BITS:0] load_address,
  input  logic [1:0]         load_tag,
  output logic               load_done,
  output logic               load_done_hit,
  output logic [1:0]         load_done_tag,
  output logic [63:0]        load_data
);

  logic               retry_valid_q;
  logic               retry_hit_q;
  logic [1:0]         retry_bank_q;
  logic [SLOT_BITS:0] retry_address_q;
  logic [1:0]         retry_tag_q;

  logic       done_valid_q;
  logic       done_hit_q;
  logic [1:0] done_tag_q;
  logic [3:0] done_select_q;
  logic [3:0] line_select_q;

  logic [3:0]       retry_access;
  logic             retry_unzeroed;
  logic [3:0]       load_wants;
  logic             load_blocked;
  logic             load_go;
  logic [3:0]       load_access;
  logic [3:0]       line_access;
  logic [3:0][63:0] read_data;

  // Arbitration
  // The line pipeline wins a bank over a new load. A load that has lost once
  // wins the next cycle, and the line pipeline stalls if it needs that bank.
  // A new load also waits while an older one retries, so loads finish in
  // order and at most one per cycle.
  assign retry_access = (4'b0001 << retry_bank_q) & {4{retry_valid_q && retry_hit_q}};
  assign line_stall   = |(retry_access & line_banks);
  assign line_access  = line_banks & {4{!line_stall}};

  assign load_wants   = (4'b0001 << load_bank) & {4{load_valid && load_hit}};
  assign load_blocked = load_valid && (retry_valid_q || |(load_wants & line_banks));
  assign load_go      = load_valid && !load_blocked;
  assign load_access  = load_wants & {4{load_go}};

  // A retry that wins over a zeroing install may read a half of the new
  // line that still holds the old line's words, and the tags already show
  // the new line. That read is answered with zero, the new line's value.
  assign retry_unzeroed = line_zeroing &&
                          (retry_address_q[SLOT_BITS:1] == line_address[SLOT_BITS:1]) &&
                          (retry_address_q[0] || !line_address[0]);

  // Retry register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid_q <= 1'b0;
    end else begin
      retry_valid_q <= load_blocked;
    end
  end

  always_ff @(posedge clk) begin
    retry_hit_q     <= load_hit;
    retry_bank_q    <= load_bank;
    retry_address_q <= load_address;
    retry_tag_q     <= load_tag;
  end

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [SLOT_BITS:0] address;

    assign address = retry_access[b] ? retry_address_q :
                     load_access[b]  ? load_address    :
                                       line_address;

    mbx_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (retry_access[b] || load_access[b] || line_access[b]),
      .write      (line_access[b] && line_write),
      .address    (8'(address)),
      .write_data (line_write_data),
      .read_data  (read_data[b])
    );
  end

  // Read data return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= retry_valid_q || load_go;
    end
  end

  always_ff @(posedge clk) begin
    done_hit_q    <= retry_valid_q ? retry_hit_q : load_hit;
    done_tag_q    <= retry_valid_q ? retry_tag_q : load_tag;
    done_select_q <= (retry_access & {4{!retry_unzeroed}}) | load_access;
    line_select_q <= line_access & {4{!line_write}};
  end

  always_comb begin
    load_data      = '0;
    line_read_data = '0;
    for (int b = 0; b < 4; b++) begin
      load_data      = load_data      | (read_data[b] & {64{done_select_q[b]}});
      line_read_data = line_read_data | (read_data[b] & {64{line_select_q[b]}});
    end
  end

  assign load_done     = done_valid_q;
  assign load_done_hit = done_hit_q;
  assign load_done_tag = done_tag_q;

endmodule
