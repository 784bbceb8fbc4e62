// a stand-in for the top whose rsp_valid has no reset, which the reset check must reject
module temuco_kvc (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          wt_valid,
  output logic          wt_ready,
  input  logic [1023:0] wt_data,
  input  logic [6:0]    wt_row,
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [63:0]   cmd_data,
  output logic          rsp_valid,
  input  logic          rsp_ready,
  output logic [63:0]   rsp_data,
  output logic          rd_req_valid,
  input  logic          rd_req_ready,
  output logic [37:0]   rd_req_addr,
  output logic [8:0]    rd_req_tag,
  input  logic          rd_rsp_valid,
  output logic          rd_rsp_ready,
  input  logic [511:0]  rd_rsp_data,
  input  logic [8:0]    rd_rsp_tag,
  output logic          wr_valid,
  input  logic          wr_ready,
  output logic [37:0]   wr_addr,
  output logic [511:0]  wr_data,
  output logic          wr_last,
  input  logic          wr_ack_valid,
  output logic          wr_ack_ready,
  input  logic [31:0]   wr_ack_page,
  input  logic          scan_en,
  input  logic [87:0]   scan_in,
  output logic [87:0]   scan_out
);

  always_ff @(posedge clk) begin
    wt_ready <= rst_n;
    rd_rsp_ready <= rst_n;
    wr_ack_ready <= rst_n;
  end

  assign cmd_ready = cmd_valid && wt_ready;

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready)
      rsp_valid <= 1'b1;
    else if (rsp_valid && rsp_ready)
      rsp_valid <= 1'b0;
  end

  assign rsp_data = cmd_data;
  assign rd_req_valid = 1'b0;
  assign rd_req_addr = '0;
  assign rd_req_tag = '0;
  assign wr_valid = 1'b0;
  assign wr_addr = '0;
  assign wr_data = '0;
  assign wr_last = 1'b0;
  assign scan_out = '0;

endmodule
