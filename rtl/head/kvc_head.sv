module kvc_head #(
  parameter int COMPACT_WIDTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         wt_valid,
  input  logic [6:0]   wt_row,
  input  logic [255:0] wt_data,

  input  logic         cfg_valid,
  input  logic [2:0]   cfg_op,
  input  logic [11:0]  cfg_data,

  output logic         sts_ready,
  output logic         sts_pass_done,
  output logic [11:0]  sts_survivors,
  output logic         sts_move_done,
  output logic         sts_score_valid,
  output logic [31:0]  sts_score_data,

  output logic         rq_valid,
  output logic [6:0]   rq_page,
  output logic [5:0]   rq_beat,
  output logic [6:0]   rq_slot,
  input  logic         rq_credit,

  input  logic         rw_valid,
  input  logic [6:0]   rw_slot,
  input  logic [1:0]   rw_word,
  input  logic [127:0] rw_data,

  output logic         ww_valid,
  output logic [6:0]   ww_page,
  output logic [5:0]   ww_beat,
  output logic [1:0]   ww_word,
  output logic [6:0]   ww_beats,
  output logic [127:0] ww_data,
  input  logic         ww_credit
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // reset, one more register after the top's
  logic         reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input registers
  logic         wt_valid_q;
  logic [6:0]   wt_row_q;
  logic [255:0] wt_data_q;
  logic         cfg_valid_q;
  logic [2:0]   cfg_op_q;
  logic [11:0]  cfg_data_q;
  logic         rq_credit_q;
  logic         rw_valid_q;
  logic [6:0]   rw_slot_q;
  logic [1:0]   rw_word_q;
  logic [127:0] rw_data_q;
  logic         ww_credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wt_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      rq_credit_q <= 1'b0;
      rw_valid_q <= 1'b0;
      ww_credit_q <= 1'b0;
    end else begin
      wt_valid_q <= wt_valid;
      cfg_valid_q <= cfg_valid;
      rq_credit_q <= rq_credit;
      rw_valid_q <= rw_valid;
      ww_credit_q <= ww_credit;
    end
  end

  logic         wt_clk;
  logic         cfg_clk;
  logic         rw_clk;

  clock_gate u_wt_gate (
    .clk         (clk),
    .enable      (wt_valid),
    .test_enable (scan_en),
    .gated_clk   (wt_clk)
  );

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  clock_gate u_rw_gate (
    .clk         (clk),
    .enable      (rw_valid),
    .test_enable (scan_en),
    .gated_clk   (rw_clk)
  );

  always_ff @(posedge wt_clk) begin
    wt_row_q <= wt_row;
    wt_data_q <= wt_data;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_op_q <= cfg_op;
    cfg_data_q <= cfg_data;
  end

  always_ff @(posedge rw_clk) begin
    rw_slot_q <= rw_slot;
    rw_word_q <= rw_word;
    rw_data_q <= rw_data;
  end

  // scoring and compaction
  logic [11:0]  budget;
  logic [11:0]  window;
  logic [11:0]  length;
  logic [11:0]  sink;
  logic         compact_start;
  logic         read_start;
  logic [10:0]  read_slot;
  logic         init_done;
  logic         pass_done;
  logic [11:0]  survivors;
  logic         read_valid;
  logic [31:0]  read_data;
  logic [6:0]   map_row;
  logic [15:0]  map_bits;

  score_unit #(
    .COMPACT_WIDTH (COMPACT_WIDTH)
  ) u_score (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .wt_valid      (wt_valid_q),
    .wt_row        (wt_row_q),
    .wt_data       (wt_data_q),
    .budget        (budget),
    .window        (window),
    .length        (length),
    .sink          (sink),
    .compact_start (compact_start),
    .read_start    (read_start),
    .read_slot     (read_slot),
    .init_done     (init_done),
    .pass_done     (pass_done),
    .survivors     (survivors),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .map_row       (map_row),
    .map_bits      (map_bits)
  );

  // configuration and status
  logic         last_sent;

  head_control u_control (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid_q),
    .cfg_op          (cfg_op_q),
    .cfg_data        (cfg_data_q),
    .budget          (budget),
    .window          (window),
    .length          (length),
    .sink            (sink),
    .compact_start   (compact_start),
    .read_start      (read_start),
    .read_slot       (read_slot),
    .init_done       (init_done),
    .pass_done       (pass_done),
    .survivors       (survivors),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .last_sent       (last_sent),
    .sts_ready       (sts_ready),
    .sts_pass_done   (sts_pass_done),
    .sts_survivors   (sts_survivors),
    .sts_move_done   (sts_move_done),
    .sts_score_valid (sts_score_valid),
    .sts_score_data  (sts_score_data)
  );

  // k/v move
  logic         window_full;
  logic         issue;

  kv_mover u_mover (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .move_start  (pass_done),
    .survivors   (survivors),
    .map_row     (map_row),
    .map_bits    (map_bits),
    .window_full (window_full),
    .issue       (issue),
    .rq_credit   (rq_credit_q),
    .rq_valid    (rq_valid),
    .rq_page     (rq_page),
    .rq_beat     (rq_beat),
    .rq_slot     (rq_slot)
  );

  staging_buffer u_staging (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .move_start  (pass_done),
    .survivors   (survivors),
    .issue       (issue),
    .window_full (window_full),
    .last_sent   (last_sent),
    .rw_valid    (rw_valid_q),
    .rw_slot     (rw_slot_q),
    .rw_word     (rw_word_q),
    .rw_data     (rw_data_q),
    .ww_credit   (ww_credit_q),
    .ww_valid    (ww_valid),
    .ww_page     (ww_page),
    .ww_beat     (ww_beat),
    .ww_word     (ww_word),
    .ww_beats    (ww_beats),
    .ww_data     (ww_data)
  );

endmodule
