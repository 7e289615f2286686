// ==========================================================================
// mbx_cmd_bus.sv -- slice command broadcast and response return
// ==========================================================================

module mbx_cmd_bus (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             seq_cmd_valid,
  input  logic [2:0]       seq_cmd_op,
  input  logic [2:0]       seq_cmd_target,
  input  logic [11:0]      seq_cmd_line,
  input  logic [2:0]       seq_cmd_arg,
  output logic             seq_rsp_valid,
  output logic [1:0]       seq_rsp_code,
  output logic [15:0]      seq_rsp_data,
  output logic             seq_ready,

  output logic             cmd_valid,
  output logic [2:0]       cmd_op,
  output logic [2:0]       cmd_target,
  output logic [11:0]      cmd_line,
  output logic [2:0]       cmd_arg,
  input  logic [7:0]       cmd_rsp_valid,
  input  logic [7:0][1:0]  cmd_rsp_code,
  input  logic [7:0][15:0] cmd_rsp_data,
  input  logic [7:0]       cmd_ready
);

  logic        command_clk;
  logic        response_clk;
  logic        any_response;
  logic [1:0]  response_code;
  logic [15:0] response_data;

  // Broadcast stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= seq_cmd_valid;
    end
  end

  mbx_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (seq_cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_op     <= seq_cmd_op;
    cmd_target <= seq_cmd_target;
    cmd_line   <= seq_cmd_line;
    cmd_arg    <= seq_cmd_arg;
  end

  // Response return
  // Each slice's code and data are masked with its own valid, because the
  // slice does not promise zero fields between responses.
  always_comb begin
    response_code = '0;
    response_data = '0;
    for (int k = 0; k < 8; k++) begin
      response_code = response_code | ({2{cmd_rsp_valid[k]}} & cmd_rsp_code[k]);
      response_data = response_data | ({16{cmd_rsp_valid[k]}} & cmd_rsp_data[k]);
    end
  end

  assign any_response = |cmd_rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_rsp_valid <= 1'b0;
      seq_ready     <= 1'b0;
    end else begin
      seq_rsp_valid <= any_response;
      seq_ready     <= &cmd_ready;
    end
  end

  mbx_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (any_response),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    seq_rsp_code <= response_code;
    seq_rsp_data <= response_data;
  end

endmodule
