module free_list (
  input  logic        clk,
  input  logic        rst_q,
  input  logic        scan_en,
  input  logic        push,
  input  logic [15:0] push_index,
  input  logic        pop,
  output logic        pop_ready,
  output logic [15:0] pop_index,
  output logic [10:0] count
);

  // oldest in the output pair, then the macros, then the input pair
  logic        out_valid0;
  logic        out_valid1;
  logic [15:0] out_index0;
  logic [15:0] out_index1;
  logic        in_valid0;
  logic        in_valid1;
  logic [15:0] in_index0;
  logic [15:0] in_index1;
  logic [8:0]  head_word;
  logic [8:0]  tail_word;
  logic [9:0]  stored_words;
  logic        read_issued;
  logic        read_arrived;
  logic        read_select;

  logic        pop_fire;
  logic        keep_valid0;
  logic        keep_valid1;
  logic [15:0] keep_index0;
  logic        read_busy;
  logic        bypass;
  logic        write_word;
  logic        read_word;
  logic        rest_valid0;
  logic [15:0] rest_index0;

  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_word;
  logic [31:0] ram_write_data;
  logic [31:0] read_data0;
  logic [31:0] read_data1;
  logic [31:0] read_data;

  assign pop_ready = out_valid0;
  assign pop_index = out_index0;
  assign pop_fire = pop && out_valid0;

  assign keep_valid0 = pop_fire ? out_valid1 : out_valid0;
  assign keep_index0 = pop_fire ? out_index1 : out_index0;
  assign keep_valid1 = pop_fire ? 1'b0 : out_valid1;

  // an index goes around the macros only while older ones are stored there
  assign read_busy = read_issued || read_arrived;
  assign bypass = !read_busy && stored_words == 10'd0 && in_valid0 && !keep_valid1;
  assign write_word = !bypass && in_valid1;
  assign read_word = !write_word && !read_busy && stored_words != 10'd0 && !keep_valid0;

  always_comb begin
    if (bypass) begin
      rest_valid0 = in_valid1;
      rest_index0 = in_index1;
    end else if (write_word) begin
      rest_valid0 = 1'b0;
      rest_index0 = in_index0;
    end else begin
      rest_valid0 = in_valid0;
      rest_index0 = in_index0;
    end
  end

  assign read_data = read_select ? read_data1 : read_data0;

  // output pair
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      out_valid0 <= 1'b0;
      out_valid1 <= 1'b0;
    end else if (read_arrived) begin
      out_valid0 <= 1'b1;
      out_valid1 <= 1'b1;
    end else if (bypass) begin
      out_valid0 <= 1'b1;
      out_valid1 <= keep_valid0;
    end else begin
      out_valid0 <= keep_valid0;
      out_valid1 <= keep_valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_arrived) begin
      out_index0 <= read_data[15:0];
      out_index1 <= read_data[31:16];
    end else if (bypass && keep_valid0) begin
      out_index0 <= keep_index0;
      out_index1 <= in_index0;
    end else if (bypass) begin
      out_index0 <= in_index0;
    end else begin
      out_index0 <= keep_index0;
    end
  end

  // input pair
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_valid0 <= 1'b0;
      in_valid1 <= 1'b0;
    end else begin
      in_valid0 <= rest_valid0 || push;
      in_valid1 <= rest_valid0 && push;
    end
  end

  always_ff @(posedge clk) begin
    in_index0 <= rest_valid0 ? rest_index0 : push_index;
    in_index1 <= push_index;
  end

  // word pointers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      head_word <= '0;
      tail_word <= '0;
      stored_words <= '0;
      read_issued <= 1'b0;
      read_arrived <= 1'b0;
      count <= '0;
    end else begin
      if (write_word)
        tail_word <= tail_word + 9'd1;
      if (read_word)
        head_word <= head_word + 9'd1;
      stored_words <= stored_words + {9'd0, write_word} - {9'd0, read_word};
      read_issued <= read_word;
      read_arrived <= read_issued;
      count <= count + {10'd0, push} - {10'd0, pop_fire};
    end
  end

  // macro requests, registered
  always_ff @(posedge clk) begin
    if (!rst_q)
      ram_enable <= 1'b0;
    else
      ram_enable <= write_word || read_word;
  end

  always_ff @(posedge clk) begin
    ram_write <= write_word;
    ram_word <= write_word ? tail_word : head_word;
    ram_write_data <= {in_index1, in_index0};
    read_select <= ram_word[8];
  end

  free_list_ram u_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable && !ram_word[8]),
    .write      (ram_write),
    .address    (ram_word[7:0]),
    .write_data (ram_write_data),
    .read_data  (read_data0)
  );

  free_list_ram u_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable && ram_word[8]),
    .write      (ram_write),
    .address    (ram_word[7:0]),
    .write_data (ram_write_data),
    .read_data  (read_data1)
  );

endmodule
