// ==========================================================================
// mbx_watch.sv -- watch compare values, settings and armed flags
// ==========================================================================

module mbx_watch #(
  parameter  int LOCAL_LINES = 128,
  localparam int SLOT_BITS   = $clog2(LOCAL_LINES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [SLOT_BITS-1:0] slot,
  input  logic                 value_enable,
  input  logic                 value_write,
  input  logic [63:0]          value_write_data,
  output logic [63:0]          value_read_data,

  input  logic                 setting_write,
  input  logic [2:0]           setting_write_word,
  input  logic [7:0]           setting_write_mask,
  input  logic [1:0]           setting_write_cond,
  output logic [2:0]           setting_word,
  output logic [7:0]           setting_mask,
  output logic [1:0]           setting_cond,

  input  logic [SLOT_BITS-1:0] armed_slot,
  output logic                 armed,
  input  logic                 armed_write,
  input  logic                 armed_value
);

  localparam int GROUPS = LOCAL_LINES / 8;

  logic [LOCAL_LINES-1:0][12:0] setting_table;
  logic [LOCAL_LINES-1:0]       armed_table;

  // Compare values
  mbx_sram_128x64 u_values (
    .clk        (clk),
    .enable     (value_enable),
    .write      (value_write),
    .address    (7'(slot)),
    .write_data (value_write_data),
    .read_data  (value_read_data)
  );

  // Word, byte mask and condition of each slot
  for (genvar s = 0; s < LOCAL_LINES; s++) begin : g_setting
    logic        setting_clk;
    logic [12:0] setting_q;

    mbx_clock_gate u_gate (
      .clk         (clk),
      .enable      (setting_write && (slot == SLOT_BITS'(s))),
      .test_enable (scan_en),
      .gated_clk   (setting_clk)
    );

    always_ff @(posedge setting_clk) begin
      setting_q <= {setting_write_word, setting_write_mask, setting_write_cond};
    end

    assign setting_table[s] = setting_q;
  end

  assign {setting_word, setting_mask, setting_cond} = setting_table[slot];

  // Armed flags, in groups of eight slots
  for (genvar g = 0; g < GROUPS; g++) begin : g_armed
    logic       armed_clk;
    logic [7:0] armed_q;
    logic [7:0] armed_next;

    assign armed_next = (armed_q & ~(8'h01 << armed_slot[2:0])) | (8'(armed_value) << armed_slot[2:0]);

    mbx_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (armed_write && (armed_slot[SLOT_BITS-1:3] == (SLOT_BITS-3)'(g)))),
      .test_enable (scan_en),
      .gated_clk   (armed_clk)
    );

    always_ff @(posedge armed_clk) begin
      if (!rst_n) begin
        armed_q <= '0;
      end else begin
        armed_q <= armed_next;
      end
    end

    assign armed_table[8*g +: 8] = armed_q;
  end

  assign armed = armed_table[armed_slot];

endmodule
