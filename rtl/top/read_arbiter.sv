module read_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_q,
  input  logic            scan_en,
  input  logic            ports_open,

  input  logic [3:0]      rq_valid,
  input  logic [3:0][6:0] rq_page,
  input  logic [3:0][5:0] rq_beat,
  input  logic [3:0][6:0] rq_slot,
  output logic [3:0]      rq_credit,

  input  logic [3:0][1:0] old_generation,
  input  logic            move_start,

  output logic            map_request,
  output logic [10:0]     map_index,
  input  logic            map_grant,
  input  logic            map_read_done,
  input  logic            map_entry_valid,
  input  logic [31:0]     map_entry_page,

  output logic            rd_req_valid,
  input  logic            rd_req_ready,
  output logic [37:0]     rd_req_addr,
  output logic [8:0]      rd_req_tag,
  output logic            unmapped
);

  logic [3:0]       queue_nonempty;
  logic [3:0][6:0]  queue_page;
  logic [3:0][5:0]  queue_beat;
  logic [3:0][6:0]  queue_slot;
  logic [3:0]       queue_pop;

  logic [3:0]       cache_valid;
  logic [3:0][6:0]  cache_page;
  logic [3:0]       cache_mapped;
  logic [3:0][31:0] cache_physical;
  logic [3:0]       hit;
  logic [3:0]       miss;

  logic             lookup_busy;
  logic             lookup_waiting;
  logic [1:0]       lookup_head;
  logic [6:0]       lookup_page;
  logic [3:0]       lookup_grant;
  logic [3:0]       send_grant;
  logic             send;
  logic [1:0]       send_head;

  // request queues, four deep to match the partition's credits
  for (genvar h = 0; h < 4; h++) begin : g_queue
    logic [3:0][19:0] entry;
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [2:0]       fill;
    logic             push;

    assign push = rq_valid[h] && ports_open;

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic        entry_clk;
      logic [19:0] stored;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push && write_pointer == 2'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= {rq_page[h], rq_beat[h], rq_slot[h]};
      end

      assign entry[e] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fill <= '0;
      end else begin
        if (push)
          write_pointer <= write_pointer + 2'd1;
        if (queue_pop[h])
          read_pointer <= read_pointer + 2'd1;
        fill <= fill + {2'd0, push} - {2'd0, queue_pop[h]};
      end
    end

    assign queue_nonempty[h] = fill != 3'd0;
    assign {queue_page[h], queue_beat[h], queue_slot[h]} = entry[read_pointer];
    assign hit[h] = queue_nonempty[h] && cache_valid[h] && cache_page[h] == queue_page[h];
    assign miss[h] = queue_nonempty[h] && !hit[h] && !(lookup_busy && lookup_head == 2'(h));
  end

  // page map lookups, one at a time
  round_robin u_lookup_arbiter (
    .clk     (clk),
    .rst_q   (rst_q),
    .request (miss & {4{!lookup_busy}}),
    .advance (1'b1),
    .grant   (lookup_grant)
  );

  assign map_request = lookup_busy && !lookup_waiting;
  assign map_index = {lookup_head, old_generation[lookup_head], lookup_page};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lookup_busy <= 1'b0;
      lookup_waiting <= 1'b0;
    end else if (!lookup_busy) begin
      lookup_busy <= |lookup_grant;
    end else if (!lookup_waiting) begin
      lookup_waiting <= map_grant;
    end else if (map_read_done) begin
      lookup_busy <= 1'b0;
      lookup_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!lookup_busy) begin
      for (int h = 0; h < 4; h++) begin
        if (lookup_grant[h]) begin
          lookup_head <= 2'(h);
          lookup_page <= queue_page[h];
        end
      end
    end
  end

  // one translation kept a head, dropped when a move starts
  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (!rst_q || move_start)
        cache_valid[h] <= 1'b0;
      else if (lookup_waiting && map_read_done && lookup_head == 2'(h))
        cache_valid[h] <= 1'b1;
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_cache
    logic        cache_clk;
    logic [6:0]  page;
    logic        mapped;
    logic [31:0] physical;

    clock_gate u_cache_gate (
      .clk         (clk),
      .enable      (lookup_waiting && map_read_done && lookup_head == 2'(h)),
      .test_enable (scan_en),
      .gated_clk   (cache_clk)
    );

    always_ff @(posedge cache_clk) begin
      page <= lookup_page;
      mapped <= map_entry_valid;
      physical <= map_entry_page;
    end

    assign cache_page[h] = page;
    assign cache_mapped[h] = mapped;
    assign cache_physical[h] = physical;
  end

  // request port
  assign send = !rd_req_valid || rd_req_ready;

  round_robin u_send_arbiter (
    .clk     (clk),
    .rst_q   (rst_q),
    .request (hit),
    .advance (send),
    .grant   (send_grant)
  );

  assign queue_pop = send_grant & {4{send}};

  always_comb begin
    send_head = 2'd0;
    for (int h = 0; h < 4; h++) begin
      if (send_grant[h])
        send_head = 2'(h);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_q)
      rd_req_valid <= 1'b0;
    else if (send)
      rd_req_valid <= |send_grant;
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (send && |send_grant),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    rd_req_addr <= {cache_physical[send_head], queue_beat[send_head]};
    rd_req_tag <= {send_head, queue_slot[send_head]};
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      rq_credit <= '0;
    else
      rq_credit <= queue_pop;
  end

  // sticky until reset
  always_ff @(posedge clk) begin
    if (!rst_q)
      unmapped <= 1'b0;
    else if (send && |send_grant && !cache_mapped[send_head])
      unmapped <= 1'b1;
  end

endmodule
