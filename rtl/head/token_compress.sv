module token_compress #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0][31:0]           tokens,
  input  logic [WIDTH-1:0]                 keep,
  output logic [WIDTH-1:0][31:0]           compressed,
  output logic [$clog2(WIDTH+1)-1:0]       count
);

  localparam int STAGES = $clog2(WIDTH);
  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  logic [WIDTH-1:0][STAGES-1:0] dropped_below;
  logic [COUNT_BITS-1:0]        dropped_total;

  prefix_count #(.WIDTH(WIDTH)) u_dropped (
    .bits  (~keep),
    .below (dropped_below),
    .total (dropped_total)
  );

  assign count = COUNT_BITS'(WIDTH) - dropped_total;

  // each kept token moves down by the number of dropped tokens below it, one
  // bit of that distance a stage, lowest first; kept tokens never collide
  logic [WIDTH-1:0][31:0]       stage_token [STAGES + 1];
  logic [WIDTH-1:0]             stage_valid [STAGES + 1];
  logic [WIDTH-1:0][STAGES-1:0] stage_shift [STAGES + 1];

  assign stage_token[0] = tokens;
  assign stage_valid[0] = keep;
  assign stage_shift[0] = dropped_below;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    for (genvar p = 0; p < WIDTH; p++) begin : g_position
      if (p + 2 ** s < WIDTH) begin : g_pair
        logic arriving;

        assign arriving = stage_valid[s][p + 2 ** s] && stage_shift[s][p + 2 ** s][s];
        assign stage_token[s + 1][p] = arriving ? stage_token[s][p + 2 ** s] : stage_token[s][p];
        assign stage_valid[s + 1][p] = arriving || (stage_valid[s][p] && !stage_shift[s][p][s]);
        assign stage_shift[s + 1][p] = arriving ? stage_shift[s][p + 2 ** s] : stage_shift[s][p];
      end else begin : g_top
        assign stage_token[s + 1][p] = stage_token[s][p];
        assign stage_valid[s + 1][p] = stage_valid[s][p] && !stage_shift[s][p][s];
        assign stage_shift[s + 1][p] = stage_shift[s][p];
      end
    end
  end

  assign compressed = stage_token[STAGES];

endmodule
