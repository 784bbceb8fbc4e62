module kv_mover (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        move_start,
  input  logic [11:0] survivors,

  output logic [6:0]  map_row,
  input  logic [15:0] map_bits,

  input  logic        window_full,
  output logic        issue,

  input  logic        rq_credit,
  output logic        rq_valid,
  output logic [6:0]  rq_page,
  output logic [5:0]  rq_beat,
  output logic [6:0]  rq_slot
);

  // survivor map walk, one row ahead of the requests
  logic [7:0]  fetch_row;
  logic        fetch_pending;
  logic        fetch;
  logic        arrived;

  logic [15:0] next_bits;
  logic [6:0]  next_row;
  logic        next_valid;
  logic        take_next;

  assign map_row = fetch_row[6:0];
  assign arrived = fetch_pending && map_bits != '0;
  assign fetch   = !fetch_row[7] && !next_valid && !arrived;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_row <= 8'd128;
      fetch_pending <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (move_start)
        fetch_row <= (survivors == '0) ? 8'd128 : 8'd0;
      else if (fetch)
        fetch_row <= fetch_row + 8'd1;
      fetch_pending <= fetch && !move_start;
      if (arrived)
        next_valid <= 1'b1;
      else if (take_next)
        next_valid <= 1'b0;
    end
  end

  logic        next_clk;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (arrived),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_bits <= map_bits;
    next_row <= fetch_row[6:0] - 7'd1;
  end

  // current row, lowest survivor first
  logic [15:0] current_bits;
  logic [6:0]  current_row;
  logic [15:0] remaining_bits;
  logic [3:0]  position;
  logic [12:0] beat_count;
  logic [2:0]  credits;
  logic        survivor_done;

  assign remaining_bits = current_bits & (current_bits - 16'd1);
  assign survivor_done  = issue && beat_count[1:0] == 2'd3;
  assign take_next      = next_valid && (current_bits == '0 || (survivor_done && remaining_bits == '0));
  assign issue          = current_bits != '0 && credits != '0 && !window_full;

  always_comb begin
    position = '0;
    for (int i = 15; i >= 0; i--) begin
      if (current_bits[i])
        position = 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_bits <= '0;
      beat_count <= '0;
      credits <= 3'd4;
      rq_valid <= 1'b0;
    end else begin
      if (take_next)
        current_bits <= next_bits;
      else if (survivor_done)
        current_bits <= remaining_bits;
      if (move_start)
        beat_count <= '0;
      else if (issue)
        beat_count <= beat_count + 13'd1;
      credits <= credits - {2'b0, issue} + {2'b0, rq_credit};
      rq_valid <= issue;
    end
  end

  logic        row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (take_next),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    current_row <= next_row;
  end

  // request fields
  logic        request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    rq_page <= current_row;
    rq_beat <= {position, beat_count[1:0]};
    rq_slot <= beat_count[6:0];
  end

endmodule
