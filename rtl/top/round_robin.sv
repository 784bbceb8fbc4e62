module round_robin (
  input  logic       clk,
  input  logic       rst_q,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] grant
);

  logic [1:0] last;
  logic [1:0] pick;
  logic [1:0] index;
  logic       found;

  // first request after the last one granted
  always_comb begin
    pick = last;
    found = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      index = last + 2'(i);
      if (!found && request[index]) begin
        pick = index;
        found = 1'b1;
      end
    end
    grant = found ? 4'b0001 << pick : 4'b0000;
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      last <= 2'd3;
    else if (advance && found)
      last <= pick;
  end

endmodule
