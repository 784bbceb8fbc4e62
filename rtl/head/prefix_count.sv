module prefix_count #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]                    bits,
  output logic [WIDTH-1:0][$clog2(WIDTH)-1:0] below,
  output logic [$clog2(WIDTH+1)-1:0]          total
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0][LEVELS-1:0] partial [LEVELS + 1];

  // lane i starts from bit i - 1, so the sums come out exclusive
  assign partial[0][0] = '0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_input
    assign partial[0][i] = LEVELS'(bits[i - 1]);
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_lane
      if (i >= 2 ** l) begin : g_add
        assign partial[l + 1][i] = partial[l][i] + partial[l][i - 2 ** l];
      end else begin : g_pass
        assign partial[l + 1][i] = partial[l][i];
      end
    end
  end

  assign below = partial[LEVELS];
  assign total = ($clog2(WIDTH+1))'(below[WIDTH - 1]) + ($clog2(WIDTH+1))'(bits[WIDTH - 1]);

endmodule
