module head_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic [2:0]  cfg_op,
  input  logic [11:0] cfg_data,

  output logic [11:0] budget,
  output logic [11:0] window,
  output logic [11:0] length,
  output logic [11:0] sink,
  output logic        compact_start,
  output logic        read_start,
  output logic [10:0] read_slot,

  input  logic        init_done,
  input  logic        pass_done,
  input  logic [11:0] survivors,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  input  logic        last_sent,

  output logic        sts_ready,
  output logic        sts_pass_done,
  output logic [11:0] sts_survivors,
  output logic        sts_move_done,
  output logic        sts_score_valid,
  output logic [31:0] sts_score_data
);

  localparam logic [2:0] OP_BUDGET = 3'd0;
  localparam logic [2:0] OP_WINDOW = 3'd1;
  localparam logic [2:0] OP_LENGTH = 3'd2;
  localparam logic [2:0] OP_COMPACT = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;
  localparam logic [2:0] OP_SINK = 3'd5;

  assign compact_start = cfg_valid && cfg_op == OP_COMPACT;
  assign read_start    = cfg_valid && cfg_op == OP_READ;
  assign read_slot     = cfg_data[10:0];

  // budget, window and length
  logic budget_load;
  logic window_load;
  logic length_load;
  logic budget_clk;
  logic window_clk;
  logic length_clk;

  assign budget_load = !rst_n || (cfg_valid && cfg_op == OP_BUDGET);
  assign window_load = !rst_n || (cfg_valid && cfg_op == OP_WINDOW);
  assign length_load = !rst_n || pass_done || (cfg_valid && cfg_op == OP_LENGTH);

  clock_gate u_budget_gate (
    .clk         (clk),
    .enable      (budget_load),
    .test_enable (scan_en),
    .gated_clk   (budget_clk)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (length_load),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge budget_clk) begin
    if (!rst_n)
      budget <= '0;
    else
      budget <= cfg_data;
  end

  always_ff @(posedge window_clk) begin
    if (!rst_n)
      window <= '0;
    else
      window <= cfg_data;
  end

  // the length becomes S at the end of the passes, which wins over a set length in the same cycle
  always_ff @(posedge length_clk) begin
    if (!rst_n)
      length <= '0;
    else if (pass_done)
      length <= survivors;
    else
      length <= cfg_data;
  end

  // sink count, with a plain enable so that the tree keeps its gates
  always_ff @(posedge clk) begin
    if (!rst_n)
      sink <= '0;
    else if (cfg_valid && cfg_op == OP_SINK)
      sink <= cfg_data;
  end

  // the length register holds S in the cycle of the pass done pulse
  assign sts_survivors = length;

  // status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_ready <= 1'b0;
      sts_pass_done <= 1'b0;
      sts_move_done <= 1'b0;
      sts_score_valid <= 1'b0;
    end else begin
      sts_ready <= init_done;
      sts_pass_done <= pass_done;
      sts_move_done <= last_sent || (pass_done && survivors == '0);
      sts_score_valid <= read_valid;
    end
  end

  logic score_clk;

  clock_gate u_score_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    sts_score_data <= read_data;
  end

endmodule
