module staging_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         move_start,
  input  logic [11:0]  survivors,
  input  logic         issue,
  output logic         window_full,
  output logic         last_sent,

  input  logic         rw_valid,
  input  logic [6:0]   rw_slot,
  input  logic [1:0]   rw_word,
  input  logic [127:0] rw_data,

  input  logic         ww_credit,
  output logic         ww_valid,
  output logic [6:0]   ww_page,
  output logic [5:0]   ww_beat,
  output logic [1:0]   ww_word,
  output logic [6:0]   ww_beats,
  output logic [127:0] ww_data
);

  // beat window
  logic [6:0]   base_slot;
  logic [7:0]   occupancy;
  logic [6:0]   issue_slot;
  logic         free;

  assign issue_slot  = base_slot + occupancy[6:0];
  assign window_full = occupancy[7];

  // per-slot word counts, cleared when a request takes the slot
  logic [2:0]   slot_words [128];

  logic [6:0]   fill_offset;
  logic         fill_ok;

  assign fill_offset = rw_slot - base_slot;
  assign fill_ok     = rw_valid && ({1'b0, fill_offset} < occupancy) && !slot_words[rw_slot][2];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 128; t++) begin
      if (issue && issue_slot == 7'(t))
        slot_words[t] <= '0;
      else if (fill_ok && rw_slot == 7'(t))
        slot_words[t] <= slot_words[t] + 3'd1;
    end
  end

  // one reader and word buffer per macro, since beats alternate between them
  logic [1:0]   pop;
  logic [1:0]   beat_ready;
  logic [127:0] buffer_word [2][4];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [5:0]   read_pair;
    logic [1:0]   read_word;
    logic [6:0]   read_slot;
    logic [6:0]   read_offset;
    logic         read;
    logic         arriving;
    logic [1:0]   arriving_word;
    logic [2:0]   held;
    logic         fill_here;
    logic [127:0] rdata;

    assign read_slot   = {read_pair, 1'(m)};
    assign read_offset = read_slot - base_slot;
    assign fill_here   = fill_ok && rw_slot[0] == 1'(m);

    // held and arriving words never exceed four, the buffer size
    assign beat_ready[m] = held == 3'd4 || (held == 3'd3 && arriving);

    // the fill owns the macro in its cycle, so a read waits, even for a word that is then dropped
    assign read = ({1'b0, read_offset} < occupancy)
               && slot_words[read_slot][2]
               && (!beat_ready[m] || pop[m])
               && !(rw_valid && rw_slot[0] == 1'(m));

    always_ff @(posedge clk) begin
      if (!rst_n || move_start) begin
        read_pair <= '0;
        read_word <= '0;
      end else if (read) begin
        read_word <= read_word + 2'd1;
        if (read_word == 2'd3)
          read_pair <= read_pair + 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arriving <= 1'b0;
        held <= '0;
      end else begin
        arriving <= read;
        held <= held + {2'b0, arriving} - {2'b0, pop[m]};
      end
    end

    always_ff @(posedge clk) begin
      arriving_word <= read_word;
    end

    staging_ram u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (fill_here || read),
      .we      (fill_here),
      .addr    (fill_here ? {rw_slot[6:1], rw_word} : {read_pair, read_word}),
      .wdata   (rw_data),
      .rdata   (rdata)
    );

    // a word sits at its own index, as reads and sends both go in word order
    for (genvar i = 0; i < 4; i++) begin : g_word
      logic         word_clk;
      logic [127:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (arriving && arriving_word == 2'(i)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= rdata;
      end

      assign buffer_word[m][i] = word;
    end
  end

  // beat sender, alternating between the buffers
  logic         continuing;
  logic         start;
  logic         send_macro;
  logic [1:0]   send_word;
  logic [3:0]   word_credits;
  logic [13:0]  head;
  logic [11:0]  survivors_held;

  // a beat starts only with four credits in hand, so that its words leave in consecutive cycles
  assign continuing = ww_valid && ww_word != 2'd3;
  assign start      = !continuing && beat_ready[head[0]] && word_credits >= 4'd4;
  assign send_macro = start ? head[0] : ww_beat[0];
  assign send_word  = start ? 2'd0 : ww_word + 2'd1;
  assign pop[0]     = (continuing || start) && !send_macro;
  assign pop[1]     = (continuing || start) && send_macro;
  assign free       = ww_valid && ww_word == 2'd3;
  assign last_sent  = free && head == {survivors_held, 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ww_valid <= 1'b0;
      ww_word <= '0;
      word_credits <= 4'd8;
      occupancy <= '0;
      base_slot <= '0;
      head <= '0;
    end else begin
      ww_valid <= continuing || start;
      if (continuing || start)
        ww_word <= send_word;
      word_credits <= word_credits - {3'b0, continuing || start} + {3'b0, ww_credit};
      occupancy <= occupancy + {7'b0, issue} - {7'b0, free};
      if (move_start) begin
        base_slot <= '0;
        head <= '0;
      end else begin
        if (free)
          base_slot <= base_slot + 7'd1;
        if (start)
          head <= head + 14'd1;
      end
    end
  end

  logic         survivors_clk;

  clock_gate u_survivors_gate (
    .clk         (clk),
    .enable      (move_start),
    .test_enable (scan_en),
    .gated_clk   (survivors_clk)
  );

  always_ff @(posedge survivors_clk) begin
    survivors_held <= survivors;
  end

  // address and page size of the next beat
  logic         address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    ww_page <= head[12:6];
    ww_beat <= head[5:0];
    ww_beats <= (head[13:6] == survivors_held[11:4]) ? {1'b0, survivors_held[3:0], 2'b00} : 7'd64;
  end

  logic         data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (continuing || start),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ww_data <= buffer_word[send_macro][send_word];
  end

endmodule
