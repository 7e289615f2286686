// ==========================================================================
// reset_x_check.sv -- four-state check of control outputs after reset
// ==========================================================================

`timescale 1ns/1ps

// One core port of mbx_top, wired to element n of the arrays below
`define CORE_PORT(n) \
    .core``n``_req_valid  (req_valid[n]), \
    .core``n``_req_ready  (req_ready[n]), \
    .core``n``_req_op     (req_op[n]), \
    .core``n``_req_addr   (req_addr[n]), \
    .core``n``_req_data   (req_data[n]), \
    .core``n``_req_mask   (req_mask[n]), \
    .core``n``_req_cond   (req_cond[n]), \
    .core``n``_rsp_valid  (rsp_valid[n]), \
    .core``n``_rsp_status (rsp_status[n]), \
    .core``n``_rsp_data   (rsp_data[n]), \
    .core``n``_wake_valid (wake_valid[n]), \
    .core``n``_wake_slot  (wake_slot[n]),

module reset_x_check;

  localparam real CORE_HALF_NS  = 0.625;
  localparam real CFG_HALF_NS   = 1.25;
  localparam int  RESET_CYCLES  = 16;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  RUN_CYCLES    = 400;

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;

  always #(CORE_HALF_NS) core_clk = !core_clk;

  // cfg_clk starts off the core_clk edges
  initial begin
    #0.31;
    forever #(CFG_HALF_NS) cfg_clk = !cfg_clk;
  end

  logic [7:0]       req_valid  = '0;
  logic [1:0]       req_op     [8];
  logic [14:0]      req_addr   [8];
  logic [63:0]      req_data   [8];
  logic [7:0]       req_mask   [8];
  logic [1:0]       req_cond   [8];
  logic [7:0]       req_ready;
  logic [7:0]       rsp_valid;
  logic [1:0]       rsp_status [8];
  logic [63:0]      rsp_data   [8];
  logic [7:0]       wake_valid;
  logic [6:0]       wake_slot  [8];

  logic        cfg_in_valid  = 1'b0;
  logic [31:0] cfg_in_data   = '0;
  logic        cfg_out_ready = 1'b1;
  logic        cfg_in_ready;
  logic        cfg_out_valid;
  logic [31:0] cfg_out_data;

  logic        scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  initial begin
    for (int n = 0; n < 8; n++) begin
      req_op[n]   = '0;
      req_addr[n] = '0;
      req_data[n] = '0;
      req_mask[n] = '0;
      req_cond[n] = '0;
    end
  end

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  mbx_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    `CORE_PORT(0)
    `CORE_PORT(1)
    `CORE_PORT(2)
    `CORE_PORT(3)
    `CORE_PORT(4)
    `CORE_PORT(5)
    `CORE_PORT(6)
    `CORE_PORT(7)
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // A vector is unknown when its XOR reduction is X, which covers Z too
  bit       checking = 1'b0;
  bit [7:0] bad_ready;
  bit [7:0] bad_rsp_valid;
  bit [7:0] bad_rsp_status;
  bit [7:0] bad_wake_valid;
  bit       bad_cfg_in_ready;
  bit       bad_cfg_out_valid;
  bit       bad_scan_out;
  int       first_bad_ns = -1;

  initial begin
    bad_ready         = '0;
    bad_rsp_valid     = '0;
    bad_rsp_status    = '0;
    bad_wake_valid    = '0;
    bad_cfg_in_ready  = 1'b0;
    bad_cfg_out_valid = 1'b0;
    bad_scan_out      = 1'b0;
  end

  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic note_first();
    if (first_bad_ns < 0)
      first_bad_ns = int'($realtime);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      for (int n = 0; n < 8; n++) begin
        if (unknown(64'(req_ready[n])))     begin bad_ready[n]      = 1'b1; note_first(); end
        if (unknown(64'(rsp_valid[n])))     begin bad_rsp_valid[n]  = 1'b1; note_first(); end
        if (unknown(64'(rsp_status[n])))    begin bad_rsp_status[n] = 1'b1; note_first(); end
        if (unknown(64'(wake_valid[n])))    begin bad_wake_valid[n] = 1'b1; note_first(); end
      end
      if (unknown(64'(scan_out)))           begin bad_scan_out      = 1'b1; note_first(); end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      if (unknown(64'(cfg_in_ready)))       begin bad_cfg_in_ready  = 1'b1; note_first(); end
      if (unknown(64'(cfg_out_valid)))      begin bad_cfg_out_valid = 1'b1; note_first(); end
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  // Both resets are held long enough for every synchronizer and the slice
  // reset register, checked while still held, then released together and
  // checked past the end of the mask clear.
  initial begin
    string names;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #0.1;
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);

    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    names = "";
    for (int n = 0; n < 8; n++) begin
      if (bad_ready[n])      names = {names, $sformatf(" core%0d_req_ready", n)};
      if (bad_rsp_valid[n])  names = {names, $sformatf(" core%0d_rsp_valid", n)};
      if (bad_rsp_status[n]) names = {names, $sformatf(" core%0d_rsp_status", n)};
      if (bad_wake_valid[n]) names = {names, $sformatf(" core%0d_wake_valid", n)};
    end
    if (bad_cfg_in_ready)  names = {names, " cfg_in_ready"};
    if (bad_cfg_out_valid) names = {names, " cfg_out_valid"};
    if (bad_scan_out)      names = {names, " scan_out"};

    if (names == "")
      $display("RESET-X PASS: control outputs known from %0d cycles into reset to %0d cycles after release",
               SETTLE_CYCLES, RUN_CYCLES);
    else
      $display("RESET-X FAIL:%s (first unknown at %0d ns)", names, first_bad_ns);
    $finish;
  end

endmodule
