module write_gather (
  input  logic         clk,
  input  logic         rst_q,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [6:0]   word_page,
  input  logic [5:0]   word_beat,
  input  logic [1:0]   word_index,
  input  logic [6:0]   word_beats,
  input  logic [127:0] word_data,
  output logic         credit,

  output logic         pop_request,
  input  logic         pop_grant,
  input  logic [31:0]  pop_page,

  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [37:0]  beat_addr,
  output logic         beat_last,
  input  logic         beat_taken,

  input  logic         ack_valid,
  input  logic [31:0]  ack_page,
  output logic         ack_hit,
  input  logic         ack_take,

  input  logic         survivors_known,
  input  logic [11:0]  survivor_count,
  output logic         entry_request,
  output logic [6:0]   entry_page,
  output logic [38:0]  entry_data,
  input  logic         entry_taken,

  output logic         idle
);

  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_FULL  = 2'd1;
  localparam logic [1:0] SLOT_READY = 2'd2;

  localparam logic [1:0] RECORD_FREE     = 2'd0;
  localparam logic [1:0] RECORD_OPEN     = 2'd1;
  localparam logic [1:0] RECORD_WAIT_ACK = 2'd2;
  localparam logic [1:0] RECORD_ACKED    = 2'd3;

  // two beat slots hold the partition's eight word credits
  logic [1:0][1:0]       slot_state;
  logic [1:0][3:0][127:0] slot_data;
  logic [1:0][6:0]       slot_page;
  logic [1:0][5:0]       slot_beat;
  logic [1:0][6:0]       slot_beats;
  logic [1:0][1:0]       slot_record;
  logic [1:0]            slot_last;
  logic                  fill_pointer;
  logic                  address_pointer;
  logic                  send_pointer;
  logic                  gathering;

  // page records
  logic [3:0][1:0]  record_state;
  logic [3:0][6:0]  record_page;
  logic [3:0][6:0]  record_beats;
  logic [3:0][6:0]  record_assigned;
  logic [3:0][31:0] record_physical;

  logic [3:0]  record_match;
  logic        match_found;
  logic [1:0]  match_record;
  logic        free_found;
  logic [1:0]  free_record;
  logic        address_now;
  logic        address_hit;
  logic        address_new;
  logic [1:0]  address_record;
  logic [6:0]  assigned_next;
  logic [3:0]  ack_match;
  logic [1:0]  ack_record;
  logic        acked_found;
  logic [1:0]  acked_record;
  logic [3:0]  credit_count;

  // the slot words are the boundary registers for the partition's words
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic         word_clk;
      logic [127:0] data;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_valid && fill_pointer == 1'(s) && word_index == 2'(w)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        data <= word_data;
      end

      assign slot_data[s][w] = data;

      if (w == 0) begin : g_address
        logic [6:0] page;
        logic [5:0] beat;
        logic [6:0] beats;

        always_ff @(posedge word_clk) begin
          page <= word_page;
          beat <= word_beat;
          beats <= word_beats;
        end

        assign slot_page[s] = page;
        assign slot_beat[s] = beat;
        assign slot_beats[s] = beats;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fill_pointer <= 1'b0;
      gathering <= 1'b0;
    end else if (word_valid) begin
      gathering <= word_index != 2'd3;
      if (word_index == 2'd3)
        fill_pointer <= !fill_pointer;
    end
  end

  // record lookup for the oldest full slot
  always_comb begin
    match_found = 1'b0;
    match_record = 2'd0;
    free_found = 1'b0;
    free_record = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      record_match[r] = record_state[r] == RECORD_OPEN && record_page[r] == slot_page[address_pointer];
      if (record_match[r]) begin
        match_found = 1'b1;
        match_record = 2'(r);
      end
      if (record_state[r] == RECORD_FREE) begin
        free_found = 1'b1;
        free_record = 2'(r);
      end
    end
  end

  assign address_now = slot_state[address_pointer] == SLOT_FULL;
  assign address_hit = address_now && !pop_request && match_found;
  assign address_new = address_now && pop_request && pop_grant;
  assign address_record = address_new ? free_record : match_record;
  assign assigned_next = address_new ? 7'd1 : record_assigned[match_record] + 7'd1;

  // a page's first beat waits here for a page from the free list
  always_ff @(posedge clk) begin
    if (!rst_q)
      pop_request <= 1'b0;
    else if (pop_request)
      pop_request <= !pop_grant;
    else
      pop_request <= address_now && !match_found && free_found;
  end

  // slot states
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slot_state <= '0;
      address_pointer <= 1'b0;
      send_pointer <= 1'b0;
    end else begin
      if (word_valid && word_index == 2'd3)
        slot_state[fill_pointer] <= SLOT_FULL;
      if (address_hit || address_new) begin
        slot_state[address_pointer] <= SLOT_READY;
        address_pointer <= !address_pointer;
      end
      if (beat_taken) begin
        slot_state[send_pointer] <= SLOT_EMPTY;
        send_pointer <= !send_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_hit || address_new) begin
      slot_record[address_pointer] <= address_record;
      slot_last[address_pointer] <= assigned_next == slot_beats[address_pointer];
    end
  end

  // records
  always_comb begin
    ack_record = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      ack_match[r] = ack_valid && record_state[r] == RECORD_WAIT_ACK && record_physical[r] == ack_page;
      if (ack_match[r])
        ack_record = 2'(r);
    end
    acked_found = 1'b0;
    acked_record = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      if (record_state[r] == RECORD_ACKED) begin
        acked_found = 1'b1;
        acked_record = 2'(r);
      end
    end
  end

  assign ack_hit = |ack_match;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (!rst_q)
        record_state[r] <= RECORD_FREE;
      else if (address_new && free_record == 2'(r))
        record_state[r] <= RECORD_OPEN;
      else if (beat_taken && slot_last[send_pointer] && slot_record[send_pointer] == 2'(r))
        record_state[r] <= RECORD_WAIT_ACK;
      else if (ack_take && ack_record == 2'(r))
        record_state[r] <= RECORD_ACKED;
      else if (entry_taken && acked_record == 2'(r))
        record_state[r] <= RECORD_FREE;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (address_new && free_record == 2'(r)) begin
        record_page[r] <= slot_page[address_pointer];
        record_beats[r] <= slot_beats[address_pointer];
        record_physical[r] <= pop_page;
      end
      if ((address_hit || address_new) && address_record == 2'(r))
        record_assigned[r] <= assigned_next;
    end
  end

  // beat out
  assign beat_valid = slot_state[send_pointer] == SLOT_READY;
  assign beat_data = slot_data[send_pointer];
  assign beat_addr = {record_physical[slot_record[send_pointer]], slot_beat[send_pointer]};
  assign beat_last = slot_last[send_pointer];

  // map entry of an acknowledged page
  assign entry_request = acked_found && survivors_known;
  assign entry_page = record_page[acked_record];
  assign entry_data = {1'b1,
                       record_page[acked_record] == 7'((survivor_count - 12'd1) >> 4),
                       record_beats[acked_record][6:2],
                       record_physical[acked_record]};

  // word credits, four for each beat passed on
  always_ff @(posedge clk) begin
    if (!rst_q)
      credit_count <= '0;
    else
      credit_count <= credit_count + (beat_taken ? 4'd4 : 4'd0) - {3'd0, credit_count != 4'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      credit <= 1'b0;
    else
      credit <= credit_count != 4'd0;
  end

  assign idle = !word_valid && !gathering && slot_state == '0 && record_state == '0 && !pop_request;

endmodule
