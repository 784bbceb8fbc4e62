module reset_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sweep_done,
  input  logic [3:0] head_ready,
  output logic       rst_q,
  output logic [3:0] head_rst_n,
  output logic       ports_open
);

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // one register beside each partition
  always_ff @(posedge clk) begin
    head_rst_n <= {4{rst_q}};
  end

  // sts_ready is first looked at when the page map sweep ends, 2,048 cycles
  // after reset, so a level left over from before the reset is never taken
  always_ff @(posedge clk) begin
    if (!rst_q)
      ports_open <= 1'b0;
    else if (sweep_done && &head_ready)
      ports_open <= 1'b1;
  end

endmodule
