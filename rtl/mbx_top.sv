// ==========================================================================
// mbx_top.sv -- Baikal-MBX top: slices, crossbars, configuration
// ==========================================================================

module mbx_top (
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic              core0_req_valid,
  output logic              core0_req_ready,
  input  logic [1:0]        core0_req_op,
  input  logic [14:0]       core0_req_addr,
  input  logic [63:0]       core0_req_data,
  input  logic [7:0]        core0_req_mask,
  input  logic [1:0]        core0_req_cond,
  output logic              core0_rsp_valid,
  output logic [1:0]        core0_rsp_status,
  output logic [63:0]       core0_rsp_data,
  output logic              core0_wake_valid,
  output logic [6:0]        core0_wake_slot,

  input  logic              core1_req_valid,
  output logic              core1_req_ready,
  input  logic [1:0]        core1_req_op,
  input  logic [14:0]       core1_req_addr,
  input  logic [63:0]       core1_req_data,
  input  logic [7:0]        core1_req_mask,
  input  logic [1:0]        core1_req_cond,
  output logic              core1_rsp_valid,
  output logic [1:0]        core1_rsp_status,
  output logic [63:0]       core1_rsp_data,
  output logic              core1_wake_valid,
  output logic [6:0]        core1_wake_slot,

  input  logic              core2_req_valid,
  output logic              core2_req_ready,
  input  logic [1:0]        core2_req_op,
  input  logic [14:0]       core2_req_addr,
  input  logic [63:0]       core2_req_data,
  input  logic [7:0]        core2_req_mask,
  input  logic [1:0]        core2_req_cond,
  output logic              core2_rsp_valid,
  output logic [1:0]        core2_rsp_status,
  output logic [63:0]       core2_rsp_data,
  output logic              core2_wake_valid,
  output logic [6:0]        core2_wake_slot,

  input  logic              core3_req_valid,
  output logic              core3_req_ready,
  input  logic [1:0]        core3_req_op,
  input  logic [14:0]       core3_req_addr,
  input  logic [63:0]       core3_req_data,
  input  logic [7:0]        core3_req_mask,
  input  logic [1:0]        core3_req_cond,
  output logic              core3_rsp_valid,
  output logic [1:0]        core3_rsp_status,
  output logic [63:0]       core3_rsp_data,
  output logic              core3_wake_valid,
  output logic [6:0]        core3_wake_slot,

  input  logic              core4_req_valid,
  output logic              core4_req_ready,
  input  logic [1:0]        core4_req_op,
  input  logic [14:0]       core4_req_addr,
  input  logic [63:0]       core4_req_data,
  input  logic [7:0]        core4_req_mask,
  input  logic [1:0]        core4_req_cond,
  output logic              core4_rsp_valid,
  output logic [1:0]        core4_rsp_status,
  output logic [63:0]       core4_rsp_data,
  output logic              core4_wake_valid,
  output logic [6:0]        core4_wake_slot,

  input  logic              core5_req_valid,
  output logic              core5_req_ready,
  input  logic [1:0]        core5_req_op,
  input  logic [14:0]       core5_req_addr,
  input  logic [63:0]       core5_req_data,
  input  logic [7:0]        core5_req_mask,
  input  logic [1:0]        core5_req_cond,
  output logic              core5_rsp_valid,
  output logic [1:0]        core5_rsp_status,
  output logic [63:0]       core5_rsp_data,
  output logic              core5_wake_valid,
  output logic [6:0]        core5_wake_slot,

  input  logic              core6_req_valid,
  output logic              core6_req_ready,
  input  logic [1:0]        core6_req_op,
  input  logic [14:0]       core6_req_addr,
  input  logic [63:0]       core6_req_data,
  input  logic [7:0]        core6_req_mask,
  input  logic [1:0]        core6_req_cond,
  output logic              core6_rsp_valid,
  output logic [1:0]        core6_rsp_status,
  output logic [63:0]       core6_rsp_data,
  output logic              core6_wake_valid,
  output logic [6:0]        core6_wake_slot,

  input  logic              core7_req_valid,
  output logic              core7_req_ready,
  input  logic [1:0]        core7_req_op,
  input  logic [14:0]       core7_req_addr,
  input  logic [63:0]       core7_req_data,
  input  logic [7:0]        core7_req_mask,
  input  logic [1:0]        core7_req_cond,
  output logic              core7_rsp_valid,
  output logic [1:0]        core7_rsp_status,
  output logic [63:0]       core7_rsp_data,
  output logic              core7_wake_valid,
  output logic [6:0]        core7_wake_slot,

  input  logic              cfg_clk,
  input  logic              cfg_rst_n,
  input  logic              cfg_in_valid,
  output logic              cfg_in_ready,
  input  logic [31:0]       cfg_in_data,
  output logic              cfg_out_valid,
  input  logic              cfg_out_ready,
  output logic [31:0]       cfg_out_data,

  input  logic              scan_en,
  input  logic [16:0]       scan_in,
  output logic [16:0]       scan_out
);

  logic              rst_n;
  logic              top_rst_n;
  logic              cfg_domain_rst_n;
  logic              cfg_rst_at_core_n;
  logic              core_rst_at_cfg_n;

  logic [7:0]        xreq_valid;
  logic [7:0][79:0]  xreq_flit;
  logic [7:0]        xreq_credit;
  logic [7:0]        hreq_valid;
  logic [7:0][79:0]  hreq_flit;
  logic [7:0]        hreq_credit;
  logic [7:0]        hupd_valid;
  logic [7:0][79:0]  hupd_flit;
  logic [7:0][7:0]   hupd_dest;
  logic [7:0]        hupd_credit;
  logic [7:0]        xupd_valid;
  logic [7:0][79:0]  xupd_flit;
  logic [7:0]        xupd_credit;

  logic              cmd_valid;
  logic [2:0]        cmd_op;
  logic [2:0]        cmd_target;
  logic [11:0]       cmd_line;
  logic [2:0]        cmd_arg;
  logic [7:0]        cmd_rsp_valid;
  logic [7:0][1:0]   cmd_rsp_code;
  logic [7:0][15:0]  cmd_rsp_data;
  logic [7:0]        cmd_ready;

  logic              seq_cmd_valid;
  logic [2:0]        seq_cmd_op;
  logic [2:0]        seq_cmd_target;
  logic [11:0]       seq_cmd_line;
  logic [2:0]        seq_cmd_arg;
  logic              seq_rsp_valid;
  logic [1:0]        seq_rsp_code;
  logic [15:0]       seq_rsp_data;
  logic              seq_ready;

  logic              crossing_request;
  logic [3:0]        crossing_op;
  logic [2:0]        crossing_slice;
  logic [11:0]       crossing_line;
  logic              crossing_acknowledge;
  logic              crossing_idle;
  logic              crossing_reset_seen;
  logic [1:0]        crossing_code;
  logic [6:0]        crossing_slot;
  logic [7:0]        crossing_mask;
  logic [7:0]        crossing_drops;

  logic [7:0][3:0]   slice_scan_out;

  // Reset synchronizers
  // Each domain also takes the other domain's reset pin through a
  // synchronizer of its own clock, so that the crossing's handshake on the
  // far side returns to idle while the near side is reset.
  mbx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (rst_n)
  );

  mbx_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_rst_n),
    .rst_n     (cfg_domain_rst_n)
  );

  mbx_reset_sync u_cfg_reset_core_sync (
    .clk       (core_clk),
    .rst_pin_n (cfg_rst_n),
    .rst_n     (cfg_rst_at_core_n)
  );

  mbx_reset_sync u_core_reset_cfg_sync (
    .clk       (cfg_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_rst_at_cfg_n)
  );

  // The top's own core-domain logic takes the synchronized reset through
  // one more register, as each slice does at its edge. Crossbars and slices
  // are then reset in the same cycles, so that a reset pulse as short as one
  // edge leaves no word or credit between them.
  always_ff @(posedge core_clk) begin
    top_rst_n <= rst_n;
  end

  // Slices
  mbx_slice u_slice0 (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .scan_en       (scan_en),
    .slice_id      (3'd0),
    .req_valid     (core0_req_valid),
    .req_ready     (core0_req_ready),
    .req_op        (core0_req_op),
    .req_addr      (core0_req_addr),
    .req_data      (core0_req_data),
    .req_mask      (core0_req_mask),
    .req_cond      (core0_req_cond),
    .rsp_valid     (core0_rsp_valid),
    .rsp_status    (core0_rsp_status),
    .rsp_data      (core0_rsp_data),
    .wake_valid    (core0_wake_valid),
    .wake_slot     (core0_wake_slot),
    .xreq_valid    (xreq_valid[0]),
    .xreq_flit     (xreq_flit[0]),
    .xreq_credit   (xreq_credit[0]),
    .hreq_valid    (hreq_valid[0]),
    .hreq_flit     (hreq_flit[0]),
    .hreq_credit   (hreq_credit[0]),
    .hupd_valid    (hupd_valid[0]),
    .hupd_flit     (hupd_flit[0]),
    .hupd_dest     (hupd_dest[0]),
    .hupd_credit   (hupd_credit[0]),
    .xupd_valid    (xupd_valid[0]),
    .xupd_flit     (xupd_flit[0]),
    .xupd_credit   (xupd_credit[0]),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_target    (cmd_target),
    .cmd_line      (cmd_line),
    .cmd_arg       (cmd_arg),
    .cmd_rsp_valid (cmd_rsp_valid[0]),
    .cmd_rsp_code  (cmd_rsp_code[0]),
    .cmd_rsp_data  (cmd_rsp_data[0]),
    .cmd_ready     (cmd_ready[0]),
    .scan_in       ({slice_scan_out[0][2], scan_in[1], slice_scan_out[0][0], scan_in[0]}),
    .scan_out      (slice_scan_out[0])
  );

  mbx_slice u_slice1 (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .scan_en       (scan_en),
    .slice_id      (3'd1),
    .req_valid     (core1_req_valid),
    .req_ready     (core1_req_ready),
    .req_op        (core1_req_op),
    .req_addr      (core1_req_addr),
    .req_data      (core1_req_data),
    .req_mask      (core1_req_mask),
    .req_cond      (core1_req_cond),
    .rsp_valid     (core1_rsp_valid),
    .rsp_status    (core1_rsp_status),
    .rsp_data      (core1_rsp_data),
    .wake_valid    (core1_wake_valid),
    .wake_slot     (core1_wake_slot),
    .xreq_valid    (xreq_valid[1]),
    .xreq_flit     (xreq_flit[1]),
    .xreq_credit   (xreq_credit[1]),
    .hreq_valid    (hreq_valid[1]),
    .hreq_flit     (hreq_flit[1]),
    .hreq_credit   (hreq_credit[1]),
    .hupd_valid    (hupd_valid[1]),
    .hupd_flit     (hupd_flit[1]),
    .hupd_dest     (hupd_dest[1]),
    .hupd_credit   (hupd_credit[1]),
    .xupd_valid    (xupd_valid[1]),
    .xupd_flit     (xupd_flit[1]),
    .xupd_credit   (xupd_credit[1]),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_target    (cmd_target),
    .cmd_line      (cmd_line),
    .cmd_arg       (cmd_arg),
    .cmd_rsp_valid (cmd_rsp_valid[1]),
    .cmd_rsp_code  (cmd_rsp_code[1]),
    .cmd_rsp_data  (cmd_rsp_data[1]),
    .cmd_ready     (cmd_ready[1]),
    .scan_in       ({slice_scan_out[1][2], scan_in[3], slice_scan_out[1][0], scan_in[2]}),
    .scan_out      (slice_scan_out[1])
  );

  mbx_slice u_slice2 (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .scan_en       (scan_en),
    .slice_id      (3'd2),
    .req_valid     (core2_req_valid),
    .req_ready     (core2_req_ready),
    .req_op        (core2_req_op),
    .req_addr      (core2_req_addr),
    .req_data      (core2_req_data),
    .req_mask      (core2_req_mask),
    .req_cond      (core2_req_cond),
    .rsp_valid     (core2_rsp_valid),
    .rsp_status    (core2_rsp_status),
    .rsp_data      (core2_rsp_data),
    .wake_valid    (core2_wake_valid),
    .wake_slot     (core2_wake_slot),
    .xreq_valid    (xreq_valid[2]),
    .xreq_flit     (xreq_flit[2]),
    .xreq_credit   (xreq_credit[2]),
    .hreq_valid    (hreq_valid[2]),
    .hreq_flit     (hreq_flit[2]),
    .hreq_credit   (hreq_credit[2]),
    .hupd_valid    (hupd_valid[2]),
    .hupd_flit     (hupd_flit[2]),
    .hupd_dest     (hupd_dest[2]),
    .hupd_credit   (hupd_credit[2]),
    .xupd_valid    (xupd_valid[2]),
    .xupd_flit     (xupd_flit[2]),
    .xupd_credit   (xupd_credit[2]),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_target    (cmd_target),
    .cmd_line      (cmd_line),
    .cmd_arg       (cmd_arg),
    .cmd_rsp_valid (cmd_rsp_valid[2]),
    .cmd_rsp_code  (cmd_rsp_code[2]),
    .cmd_rsp_data  (cmd_rsp_data[2]),
    .cmd_ready     (cmd_ready[2]),
    .scan_in       ({slice_scan_out[2][2], scan_in[5], slice_scan_out[2][0], scan_in[4]}),
    .scan_out      (slice_scan_out[2])
  );

  mbx_slice u_slice3 (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .scan_en       (scan_en),
    .slice_id      (3'd3),
    .req_valid     (core3_req_valid),
    .req_ready     (core3_req_ready),
    .req_op        (core3_req_op),
    .req_addr      (core3_req_addr),
    .req_data      (core3_req_data),
    .req_mask      (core3_req_mask),
    .req_cond      (core3_req_cond),
    .rsp_valid     (core3_rsp_valid),
    .rsp_status    (core3_rsp_status),
    .rsp_data      (core3_rsp_data),
    .wake_valid    (core3_wake_valid),
    .wake_slot     (core3_wake_slot),
    .xreq_valid    (xreq_valid[3]),
    .xreq_flit     (xreq_flit[3]),
    .xreq_credit   (xreq_credit[3]),
    .hreq_valid    (hreq_valid[3]),
    .hreq_flit     (hreq_flit[3]),
    .hreq_credit   (hreq_credit[3]),
    .hupd_valid    (hupd_valid[3]),
    .hupd_flit     (hupd_flit[3]),
    .hupd_dest     (hupd_dest[3]),
    .hupd_credit   (hupd_credit[3]),
    .xupd_valid    (xupd_valid[3]),
    .xupd_flit     (xupd_flit[3]),
    .xupd_credit   (xupd_credit[3]),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_target    (cmd_target),
    .cmd_line      (cmd_line),
    .cmd_arg       (cmd_arg),
    .cmd_rsp_valid (cmd_rsp_valid[3]),
    .cmd_rsp_code  (cmd_rsp_code[3]),
    .cmd_rsp_data  (cmd_rsp_data[3]),
    .cmd_ready     (cmd_ready[3]),
    .scan_in       ({slice_scan_out[3][2], scan_in[7], slice_scan_out[3][0], scan_in[6]}),
    .scan_out      (slice_scan_out[3])
  );

  mbx_slice u_slice4 (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .scan_en       (scan_en),
    .slice_id      (3'd4),
    .req_valid     (core4_req_valid),
    .req_ready     (core4_req_ready),
    .req_op        (core4_req_op),
    .req_addr      (core4_req_addr),
    .req_data      (core4_req_data),
    .req_mask      (core4_req_mask),
    .req_cond      (core4_req_cond),
    .rsp_valid     (core4_rsp_valid),
    .rsp_status    (core4_rsp_status),
    .rsp_data      (core4_rsp_data),
    .wake_valid    (core4_wake_valid),
    .wake_slot     (core4_wake_slot),
    .xreq_valid    (xreq_valid[4]),
    .xreq_flit     (xreq_flit[4]),
    .xreq_credit   (xreq_credit[4]),
    .hreq_valid    (hreq_valid[4]),
    .hreq_flit     (hreq_flit[4]),
    .hreq_credit   (hreq_credit[4]),
    .hupd_valid    (hupd_valid[4]),
    .hupd_flit     (hupd_flit[4]),
    .hupd_dest     (hupd_dest[4]),
    .hupd_credit   (hupd_credit[4]),
    .xupd_valid    (xupd_valid[4]),
    .xupd_flit     (xupd_flit[4]),
    .xupd_credit   (xupd_credit[4]),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_target    (cmd_target),
    .cmd_line      (cmd_line),
    .cmd_arg       (cmd_arg),
    .cmd_rsp_valid (cmd_rsp_valid[4]),
    .cmd_rsp_code  (cmd_rsp_code[4]),
    .cmd_rsp_data  (cmd_rsp_data[4]),
    .cmd_ready     (cmd_ready[4]),
    .scan_in       ({slice_scan_out[4][2], scan_in[9], slice_scan_out[4][0], scan_in[8]}),
    .scan_out      (slice_scan_out[4])
  );

  mbx_slice u_slice5 (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .scan_en       (scan_en),
    .slice_id      (3'd5),
    .req_valid     (core5_req_valid),
    .req_ready     (core5_req_ready),
    .req_op        (core5_req_op),
    .req_addr      (core5_req_addr),
    .req_data      (core5_req_data),
    .req_mask      (core5_req_mask),
    .req_cond      (core5_req_cond),
    .rsp_valid     (core5_rsp_valid),
    .rsp_status    (core5_rsp_status),
    .rsp_data      (core5_rsp_data),
    .wake_valid    (core5_wake_valid),
    .wake_slot     (core5_wake_slot),
    .xreq_valid    (xreq_valid[5]),
    .xreq_flit     (xreq_flit[5]),
    .xreq_credit   (xreq_credit[5]),
    .hreq_valid    (hreq_valid[5]),
    .hreq_flit     (hreq_flit[5]),
    .hreq_credit   (hreq_credit[5]),
    .hupd_valid    (hupd_valid[5]),
    .hupd_flit     (hupd_flit[5]),
    .hupd_dest     (hupd_dest[5]),
    .hupd_credit   (hupd_credit[5]),
    .xupd_valid    (xupd_valid[5]),
    .xupd_flit     (xupd_flit[5]),
    .xupd_credit   (xupd_credit[5]),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_target    (cmd_target),
    .cmd_line      (cmd_line),
    .cmd_arg       (cmd_arg),
    .cmd_rsp_valid (cmd_rsp_valid[5]),
    .cmd_rsp_code  (cmd_rsp_code[5]),
    .cmd_rsp_data  (cmd_rsp_data[5]),
    .cmd_ready     (cmd_ready[5]),
    .scan_in       ({slice_scan_out[5][2], scan_in[11], slice_scan_out[5][0], scan_in[10]}),
    .scan_out      (slice_scan_out[5])
  );

  mbx_slice u_slice6 (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .scan_en       (scan_en),
    .slice_id      (3'd6),
    .req_valid     (core6_req_valid),
    .req_ready     (core6_req_ready),
    .req_op        (core6_req_op),
    .req_addr      (core6_req_addr),
    .req_data      (core6_req_data),
    .req_mask      (core6_req_mask),
    .req_cond      (core6_req_cond),
    .rsp_valid     (core6_rsp_valid),
    .rsp_status    (core6_rsp_status),
    .rsp_data      (core6_rsp_data),
    .wake_valid    (core6_wake_valid),
    .wake_slot     (core6_wake_slot),
    .xreq_valid    (xreq_valid[6]),
    .xreq_flit     (xreq_flit[6]),
    .xreq_credit   (xreq_credit[6]),
    .hreq_valid    (hreq_valid[6]),
    .hreq_flit     (hreq_flit[6]),
    .hreq_credit   (hreq_credit[6]),
    .hupd_valid    (hupd_valid[6]),
    .hupd_flit     (hupd_flit[6]),
    .hupd_dest     (hupd_dest[6]),
    .hupd_credit   (hupd_credit[6]),
    .xupd_valid    (xupd_valid[6]),
    .xupd_flit     (xupd_flit[6]),
    .xupd_credit   (xupd_credit[6]),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_target    (cmd_target),
    .cmd_line      (cmd_line),
    .cmd_arg       (cmd_arg),
    .cmd_rsp_valid (cmd_rsp_valid[6]),
    .cmd_rsp_code  (cmd_rsp_code[6]),
    .cmd_rsp_data  (cmd_rsp_data[6]),
    .cmd_ready     (cmd_ready[6]),
    .scan_in       ({slice_scan_out[6][2], scan_in[13], slice_scan_out[6][0], scan_in[12]}),
    .scan_out      (slice_scan_out[6])
  );

  mbx_slice u_slice7 (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .scan_en       (scan_en),
    .slice_id      (3'd7),
    .req_valid     (core7_req_valid),
    .req_ready     (core7_req_ready),
    .req_op        (core7_req_op),
    .req_addr      (core7_req_addr),
    .req_data      (core7_req_data),
    .req_mask      (core7_req_mask),
    .req_cond      (core7_req_cond),
    .rsp_valid     (core7_rsp_valid),
    .rsp_status    (core7_rsp_status),
    .rsp_data      (core7_rsp_data),
    .wake_valid    (core7_wake_valid),
    .wake_slot     (core7_wake_slot),
    .xreq_valid    (xreq_valid[7]),
    .xreq_flit     (xreq_flit[7]),
    .xreq_credit   (xreq_credit[7]),
    .hreq_valid    (hreq_valid[7]),
    .hreq_flit     (hreq_flit[7]),
    .hreq_credit   (hreq_credit[7]),
    .hupd_valid    (hupd_valid[7]),
    .hupd_flit     (hupd_flit[7]),
    .hupd_dest     (hupd_dest[7]),
    .hupd_credit   (hupd_credit[7]),
    .xupd_valid    (xupd_valid[7]),
    .xupd_flit     (xupd_flit[7]),
    .xupd_credit   (xupd_credit[7]),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_target    (cmd_target),
    .cmd_line      (cmd_line),
    .cmd_arg       (cmd_arg),
    .cmd_rsp_valid (cmd_rsp_valid[7]),
    .cmd_rsp_code  (cmd_rsp_code[7]),
    .cmd_rsp_data  (cmd_rsp_data[7]),
    .cmd_ready     (cmd_ready[7]),
    .scan_in       ({slice_scan_out[7][2], scan_in[15], slice_scan_out[7][0], scan_in[14]}),
    .scan_out      (slice_scan_out[7])
  );

  // Scan chains through the slices
  // Chain k enters slice k/2 at its chain 2(k%2) and leaves from chain
  // 2(k%2)+1. Chain 16 and the top's own registers are stitched by the flow.
  assign scan_out[0]  = slice_scan_out[0][1];
  assign scan_out[1]  = slice_scan_out[0][3];
  assign scan_out[2]  = slice_scan_out[1][1];
  assign scan_out[3]  = slice_scan_out[1][3];
  assign scan_out[4]  = slice_scan_out[2][1];
  assign scan_out[5]  = slice_scan_out[2][3];
  assign scan_out[6]  = slice_scan_out[3][1];
  assign scan_out[7]  = slice_scan_out[3][3];
  assign scan_out[8]  = slice_scan_out[4][1];
  assign scan_out[9]  = slice_scan_out[4][3];
  assign scan_out[10] = slice_scan_out[5][1];
  assign scan_out[11] = slice_scan_out[5][3];
  assign scan_out[12] = slice_scan_out[6][1];
  assign scan_out[13] = slice_scan_out[6][3];
  assign scan_out[14] = slice_scan_out[7][1];
  assign scan_out[15] = slice_scan_out[7][3];
  assign scan_out[16] = 1'b0;

  // Crossbars
  mbx_req_xbar u_req_xbar (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .xreq_valid  (xreq_valid),
    .xreq_flit   (xreq_flit),
    .xreq_credit (xreq_credit),
    .hreq_valid  (hreq_valid),
    .hreq_flit   (hreq_flit),
    .hreq_credit (hreq_credit)
  );

  mbx_upd_xbar u_upd_xbar (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .hupd_valid  (hupd_valid),
    .hupd_flit   (hupd_flit),
    .hupd_dest   (hupd_dest),
    .hupd_credit (hupd_credit),
    .xupd_valid  (xupd_valid),
    .xupd_flit   (xupd_flit),
    .xupd_credit (xupd_credit)
  );

  // Slice command bus
  mbx_cmd_bus u_cmd_bus (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .seq_cmd_valid  (seq_cmd_valid),
    .seq_cmd_op     (seq_cmd_op),
    .seq_cmd_target (seq_cmd_target),
    .seq_cmd_line   (seq_cmd_line),
    .seq_cmd_arg    (seq_cmd_arg),
    .seq_rsp_valid  (seq_rsp_valid),
    .seq_rsp_code   (seq_rsp_code),
    .seq_rsp_data   (seq_rsp_data),
    .seq_ready      (seq_ready),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_target     (cmd_target),
    .cmd_line       (cmd_line),
    .cmd_arg        (cmd_arg),
    .cmd_rsp_valid  (cmd_rsp_valid),
    .cmd_rsp_code   (cmd_rsp_code),
    .cmd_rsp_data   (cmd_rsp_data),
    .cmd_ready      (cmd_ready)
  );

  // Configuration commands
  mbx_cmd_sequencer u_cmd_sequencer (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .cfg_rst_n       (cfg_rst_at_core_n),
    .cmd_request     (crossing_request),
    .cmd_op          (crossing_op),
    .cmd_slice       (crossing_slice),
    .cmd_line        (crossing_line),
    .cmd_acknowledge (crossing_acknowledge),
    .core_idle       (crossing_idle),
    .core_reset_seen (crossing_reset_seen),
    .rsp_code        (crossing_code),
    .rsp_slot        (crossing_slot),
    .rsp_mask        (crossing_mask),
    .rsp_drops       (crossing_drops),
    .bus_cmd_valid   (seq_cmd_valid),
    .bus_cmd_op      (seq_cmd_op),
    .bus_cmd_target  (seq_cmd_target),
    .bus_cmd_line    (seq_cmd_line),
    .bus_cmd_arg     (seq_cmd_arg),
    .bus_rsp_valid   (seq_rsp_valid),
    .bus_rsp_code    (seq_rsp_code),
    .bus_rsp_data    (seq_rsp_data),
    .bus_ready       (seq_ready)
  );

  mbx_cfg_decoder u_cfg_decoder (
    .clk             (cfg_clk),
    .rst_n           (cfg_domain_rst_n),
    .core_rst_n      (core_rst_at_cfg_n),
    .scan_en         (scan_en),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_in_data     (cfg_in_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .cfg_out_data    (cfg_out_data),
    .cmd_request     (crossing_request),
    .cmd_op          (crossing_op),
    .cmd_slice       (crossing_slice),
    .cmd_line        (crossing_line),
    .cmd_acknowledge (crossing_acknowledge),
    .core_idle       (crossing_idle),
    .core_reset_seen (crossing_reset_seen),
    .rsp_code        (crossing_code),
    .rsp_slot        (crossing_slot),
    .rsp_mask        (crossing_mask),
    .rsp_drops       (crossing_drops)
  );

endmodule
