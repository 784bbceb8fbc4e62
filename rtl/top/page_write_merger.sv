module page_write_merger (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_q,
  input  logic              scan_en,
  input  logic              ports_open,

  input  logic [3:0]        ww_valid,
  input  logic [3:0][6:0]   ww_page,
  input  logic [3:0][5:0]   ww_beat,
  input  logic [3:0][1:0]   ww_word,
  input  logic [3:0][6:0]   ww_beats,
  input  logic [3:0][127:0] ww_data,
  output logic [3:0]        ww_credit,

  input  logic [3:0]        pass_done,
  input  logic [3:0][11:0]  survivors,
  input  logic [3:0]        move_done,
  input  logic              move_start,
  input  logic [3:0][1:0]   new_generation,
  output logic              moves_done,

  output logic              pop,
  input  logic              pop_ready,
  input  logic [31:0]       pop_page,

  output logic              map_request,
  output logic [10:0]       map_index,
  output logic [38:0]       map_write_data,
  input  logic              map_grant,

  output logic              wr_valid,
  input  logic              wr_ready,
  output logic [37:0]       wr_addr,
  output logic [511:0]      wr_data,
  output logic              wr_last,
  input  logic              wr_ack_valid,
  output logic              wr_ack_ready,
  input  logic [31:0]       wr_ack_page
);

  logic [3:0]             pop_request;
  logic [3:0]             pop_grant;
  logic [3:0]             beat_valid;
  logic [3:0][511:0]      beat_data;
  logic [3:0][37:0]       beat_addr;
  logic [3:0]             beat_last;
  logic [3:0]             beat_taken;
  logic [3:0]             ack_hit;
  logic [3:0]             ack_take;
  logic [3:0]             entry_request;
  logic [3:0][6:0]        entry_page;
  logic [3:0][38:0]       entry_data;
  logic [3:0]             entry_taken;
  logic [3:0]             entry_grant;
  logic [3:0]             head_idle;
  logic [3:0]             send_grant;
  logic                   send;
  logic [1:0]             send_head;

  logic                   ack_valid;
  logic [31:0]            ack_page;
  logic                   entry_pending;
  logic [3:0]             survivors_known;
  logic [3:0][11:0]       survivor_count;
  logic [3:0]             move_done_seen;
  logic                   move_active;

  for (genvar h = 0; h < 4; h++) begin : g_head
    write_gather u_gather (
      .clk             (clk),
      .rst_q           (rst_q),
      .scan_en         (scan_en),
      .word_valid      (ww_valid[h] && ports_open),
      .word_page       (ww_page[h]),
      .word_beat       (ww_beat[h]),
      .word_index      (ww_word[h]),
      .word_beats      (ww_beats[h]),
      .word_data       (ww_data[h]),
      .credit          (ww_credit[h]),
      .pop_request     (pop_request[h]),
      .pop_grant       (pop_grant[h]),
      .pop_page        (pop_page),
      .beat_valid      (beat_valid[h]),
      .beat_data       (beat_data[h]),
      .beat_addr       (beat_addr[h]),
      .beat_last       (beat_last[h]),
      .beat_taken      (beat_taken[h]),
      .ack_valid       (ack_valid),
      .ack_page        (ack_page),
      .ack_hit         (ack_hit[h]),
      .ack_take        (ack_take[h]),
      .survivors_known (survivors_known[h]),
      .survivor_count  (survivor_count[h]),
      .entry_request   (entry_request[h]),
      .entry_page      (entry_page[h]),
      .entry_data      (entry_data[h]),
      .entry_taken     (entry_taken[h]),
      .idle            (head_idle[h])
    );
  end

  // new pages, one head at a time
  round_robin u_pop_arbiter (
    .clk     (clk),
    .rst_q   (rst_q),
    .request (pop_request & {4{pop_ready}}),
    .advance (1'b1),
    .grant   (pop_grant)
  );

  assign pop = |pop_grant;

  // write port
  assign send = !wr_valid || wr_ready;

  round_robin u_send_arbiter (
    .clk     (clk),
    .rst_q   (rst_q),
    .request (beat_valid),
    .advance (send),
    .grant   (send_grant)
  );

  assign beat_taken = send_grant & {4{send}};

  always_comb begin
    send_head = 2'd0;
    for (int h = 0; h < 4; h++) begin
      if (send_grant[h])
        send_head = 2'(h);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_q)
      wr_valid <= 1'b0;
    else if (send)
      wr_valid <= |send_grant;
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (|beat_taken),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    wr_data <= beat_data[send_head];
    wr_addr <= beat_addr[send_head];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_q)
      wr_last <= 1'b0;
    else if (|beat_taken)
      wr_last <= beat_last[send_head];
  end

  // acknowledgements, dropped when no page matches
  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_ack_ready <= 1'b0;
    else
      wr_ack_ready <= rst_q && ports_open;
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      ack_valid <= 1'b0;
    else
      ack_valid <= wr_ack_valid && wr_ack_ready;
  end

  always_ff @(posedge clk) begin
    ack_page <= wr_ack_page;
  end

  always_comb begin
    ack_take = '0;
    for (int h = 3; h >= 0; h--) begin
      if (ack_hit[h])
        ack_take = 4'b0001 << h;
    end
  end

  // survivor counts for the last-page flag
  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (!rst_q || move_start)
        survivors_known[h] <= 1'b0;
      else if (pass_done[h])
        survivors_known[h] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (pass_done[h])
        survivor_count[h] <= survivors[h];
    end
  end

  // page map writes, one held until the allocator takes it
  round_robin u_entry_arbiter (
    .clk     (clk),
    .rst_q   (rst_q),
    .request (entry_request & {4{!entry_pending || map_grant}}),
    .advance (1'b1),
    .grant   (entry_grant)
  );

  assign entry_taken = entry_grant;

  always_ff @(posedge clk) begin
    if (!rst_q)
      entry_pending <= 1'b0;
    else if (!entry_pending || map_grant)
      entry_pending <= |entry_grant;
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (entry_grant[h]) begin
        map_index <= {2'(h), new_generation[h], entry_page[h]};
        map_write_data <= entry_data[h];
      end
    end
  end

  assign map_request = entry_pending;

  // the move ends when every head has sent its last word and every page is written
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      move_active <= 1'b0;
      move_done_seen <= '0;
      moves_done <= 1'b0;
    end else begin
      moves_done <= 1'b0;
      if (move_start) begin
        move_active <= 1'b1;
        move_done_seen <= '0;
      end else begin
        move_done_seen <= move_done_seen | move_done;
        if (move_active && &move_done_seen && &head_idle && !entry_pending && !ack_valid) begin
          move_active <= 1'b0;
          moves_done <= 1'b1;
        end
      end
    end
  end

endmodule
