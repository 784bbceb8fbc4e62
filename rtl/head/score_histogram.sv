module score_histogram #(
  parameter int WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_valid,
  input  logic                   scan_last,
  input  logic [WIDTH-1:0]       scan_candidate,
  input  logic [WIDTH-1:0][23:0] scan_score,
  input  logic [11:0]            budget,
  input  logic [11:0]            sinks,
  input  logic [11:0]            candidates,
  output logic                   ready,
  output logic [24:0]            above_floor,
  output logic [24:0]            tie_floor,
  output logic [11:0]            quota
);

  localparam int BINS = 48;
  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  logic [WIDTH-1:0][BINS-1:0]      token_bin;
  logic                            hit_clk;
  logic                            hit_valid;
  logic                            hit_last;
  logic [WIDTH-1:0][BINS-1:0]      bin_hit;
  logic [BINS-1:0][COUNT_BITS-1:0] hit_total;
  logic                            add_clk;
  logic                            add_valid;
  logic                            add_last;
  logic [BINS-1:0][COUNT_BITS-1:0] bin_add;
  logic                            count_clk;
  logic [BINS-1:0][11:0]           bin_count;
  logic                            searching;
  logic [5:0]                      search_bin;
  logic [11:0]                     search_budget;
  logic [11:0]                     needed;
  logic                            found;
  logic [5:0]                      tie_bin;
  logic [11:0]                     tie_quota;
  logic                            finishing;
  logic                            floor_clk;
  logic                            keep_all;

  // lowest score at a bin index or above
  function automatic logic [24:0] bin_floor(input logic [5:0] index);
    if (index == 6'd0)
      bin_floor = '0;
    else if (index == 6'd1)
      bin_floor = 25'd1;
    else
      bin_floor = (25'd1 << index[5:1]) | (25'(index[0]) << (index[5:1] - 5'd1));
  endfunction

  // bin decode
  for (genvar i = 0; i < WIDTH; i++) begin : g_decode
    score_bin u_bin (
      .score (scan_score[i]),
      .bin   (token_bin[i])
    );
  end

  clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (scan_valid),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    for (int i = 0; i < WIDTH; i++)
      bin_hit[i] <= scan_candidate[i] ? token_bin[i] : '0;
  end

  // population count per bin
  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      hit_total[b] = '0;
      for (int i = 0; i < WIDTH; i++)
        hit_total[b] = hit_total[b] + COUNT_BITS'(bin_hit[i][b]);
    end
  end

  clock_gate u_add_gate (
    .clk         (clk),
    .enable      (hit_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    bin_add <= hit_total;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_last <= 1'b0;
      add_valid <= 1'b0;
      add_last <= 1'b0;
    end else begin
      hit_valid <= scan_valid;
      hit_last <= scan_valid && scan_last;
      add_valid <= hit_valid;
      add_last <= hit_last;
    end
  end

  // bin counters, shifted out from the top bin during the search
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (add_valid || searching || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      bin_count <= '0;
    end else if (searching) begin
      bin_count <= {bin_count[BINS-2:0], 12'd0};
    end else begin
      for (int b = 0; b < BINS; b++)
        bin_count[b] <= bin_count[b] + 12'(bin_add[b]);
    end
  end

  // the budget left after the sinks, settled long before the pass ends
  always_ff @(posedge clk) begin
    search_budget <= budget - sinks;
  end

  // threshold search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
      search_bin <= '0;
      needed <= '0;
      found <= 1'b0;
      tie_bin <= '0;
      tie_quota <= '0;
      finishing <= 1'b0;
      ready <= 1'b0;
    end else begin
      finishing <= searching && search_bin == 6'd0;
      ready <= finishing;
      if (add_last) begin
        searching <= 1'b1;
        search_bin <= 6'(BINS - 1);
        needed <= search_budget;
        found <= 1'b0;
      end else if (searching) begin
        search_bin <= search_bin - 6'd1;
        if (search_bin == 6'd0)
          searching <= 1'b0;
        if (!found) begin
          if (bin_count[BINS-1] >= needed) begin
            found <= 1'b1;
            tie_bin <= search_bin;
            tie_quota <= needed;
          end else begin
            needed <= needed - bin_count[BINS-1];
          end
        end
      end
    end
  end

  // thresholds; a budget that covers every candidate puts them all above
  assign keep_all = budget >= candidates;

  clock_gate u_floor_gate (
    .clk         (clk),
    .enable      (finishing),
    .test_enable (scan_en),
    .gated_clk   (floor_clk)
  );

  always_ff @(posedge floor_clk) begin
    above_floor <= keep_all ? '0 : bin_floor(tie_bin + 6'd1);
    tie_floor <= bin_floor(tie_bin);
    quota <= tie_quota;
  end

endmodule
