module head_receiver (
  input  logic         clk,
  input  logic         rst_q,

  input  logic         sts_ready,
  input  logic         sts_pass_done,
  input  logic [11:0]  sts_survivors,
  input  logic         sts_move_done,
  input  logic         sts_score_valid,
  input  logic [31:0]  sts_score_data,
  input  logic         rq_valid,
  input  logic [6:0]   rq_page,
  input  logic [5:0]   rq_beat,
  input  logic [6:0]   rq_slot,

  output logic         ready_q,
  output logic         pass_done_q,
  output logic [11:0]  survivors_q,
  output logic         move_done_q,
  output logic         score_valid_q,
  output logic [31:0]  score_data_q,
  output logic         rq_valid_q,
  output logic [6:0]   rq_page_q,
  output logic [5:0]   rq_beat_q,
  output logic [6:0]   rq_slot_q
);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ready_q <= 1'b0;
      pass_done_q <= 1'b0;
      move_done_q <= 1'b0;
      score_valid_q <= 1'b0;
      rq_valid_q <= 1'b0;
    end else begin
      ready_q <= sts_ready;
      pass_done_q <= sts_pass_done;
      move_done_q <= sts_move_done;
      score_valid_q <= sts_score_valid;
      rq_valid_q <= rq_valid;
    end
  end

  always_ff @(posedge clk) begin
    survivors_q <= sts_survivors;
    score_data_q <= sts_score_data;
    rq_page_q <= rq_page;
    rq_beat_q <= rq_beat;
    rq_slot_q <= rq_slot;
  end

endmodule
