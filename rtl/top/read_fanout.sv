module read_fanout (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_q,
  input  logic              scan_en,
  input  logic              ports_open,

  input  logic              rd_rsp_valid,
  output logic              rd_rsp_ready,
  input  logic [511:0]      rd_rsp_data,
  input  logic [8:0]        rd_rsp_tag,

  output logic [3:0]        rw_valid,
  output logic [3:0][6:0]   rw_slot,
  output logic [3:0][1:0]   rw_word,
  output logic [3:0][127:0] rw_data
);

  logic         take;
  logic         input_valid;
  logic [8:0]   input_tag;
  logic [511:0] input_data;
  logic         input_clk;
  logic [3:0]   move;
  logic         input_valid_next;
  logic [1:0]   input_head_next;
  logic [3:0]   busy_next;

  assign take = rd_rsp_valid && rd_rsp_ready;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_q)
      input_valid <= 1'b0;
    else
      input_valid <= input_valid_next;
  end

  assign input_valid_next = take || (input_valid && !(|move));

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_tag <= rd_rsp_tag;
    input_data <= rd_rsp_data;
  end

  // word 0 goes out at once and words 1 to 3 wait here
  for (genvar h = 0; h < 4; h++) begin : g_head
    logic [3:1][127:0] held;
    logic [1:0]        remaining;
    logic              held_clk;
    logic [127:0]      word_next;

    assign move[h] = input_valid && input_tag[8:7] == 2'(h) && remaining == 2'd0;
    assign busy_next[h] = move[h] || remaining > 2'd1;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (move[h]),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held <= input_data[511:128];
    end

    always_ff @(posedge clk) begin
      if (!rst_q)
        remaining <= '0;
      else if (move[h])
        remaining <= 2'd3;
      else if (remaining != 2'd0)
        remaining <= remaining - 2'd1;
    end

    always_comb begin
      case (remaining)
        2'd3: word_next = held[1];
        2'd2: word_next = held[2];
        2'd1: word_next = held[3];
        default: word_next = input_data[127:0];
      endcase
    end

    // word registers beside the partition
    always_ff @(posedge clk) begin
      if (!rst_q)
        rw_valid[h] <= 1'b0;
      else
        rw_valid[h] <= move[h] || remaining != 2'd0;
    end

    always_ff @(posedge clk) begin
      if (move[h])
        rw_slot[h] <= input_tag[6:0];
      rw_word[h] <= 2'd0 - remaining;
      rw_data[h] <= word_next;
    end
  end

  // ready falls only when the beat held at the port has to wait for its head
  assign input_head_next = take ? rd_rsp_tag[8:7] : input_tag[8:7];

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_rsp_ready <= 1'b0;
    else
      rd_rsp_ready <= rst_q && ports_open && !(input_valid_next && busy_next[input_head_next]);
  end

endmodule
