module score_compactor #(
  parameter int WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [11:0]            quota,
  input  logic [24:0]            above_floor,
  input  logic [24:0]            tie_floor,
  input  logic                   scan_valid,
  input  logic                   scan_last,
  input  logic [WIDTH-1:0]       scan_candidate,
  input  logic [WIDTH-1:0]       scan_window,
  input  logic [WIDTH-1:0][31:0] scan_data,
  output logic                   write_valid,
  output logic [6:0]             write_row,
  output logic [15:0][31:0]      write_data,
  output logic                   cleared,
  output logic                   done,
  output logic [11:0]            survivors,
  input  logic [6:0]             map_row,
  output logic [15:0]            map_bits
);

  localparam int GROUPS = 16 / WIDTH;
  localparam int GROUP_BITS = 7 + $clog2(GROUPS);
  localparam int LANE_BITS = $clog2(WIDTH);
  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  logic [WIDTH-1:0]                above;
  logic [WIDTH-1:0]                tied;
  logic [WIDTH-1:0]                sure;
  logic                            class_clk;
  logic                            class_valid;
  logic                            class_last;
  logic [WIDTH-1:0][31:0]          class_data;
  logic [WIDTH-1:0]                class_sure;
  logic [WIDTH-1:0]                class_tied;
  logic [WIDTH-1:0][LANE_BITS-1:0] ties_below;
  logic [COUNT_BITS-1:0]           tie_total;
  logic [11:0]                     ties_left;
  logic [WIDTH-1:0]                keep;
  logic                            kept_clk;
  logic                            kept_valid;
  logic                            kept_last;
  logic [WIDTH-1:0][31:0]          kept_data;
  logic [WIDTH-1:0]                kept_mask;
  logic [WIDTH-1:0][31:0]          compressed;
  logic [COUNT_BITS-1:0]           compressed_count;
  logic                            squeezed_clk;
  logic                            squeezed_valid;
  logic                            squeezed_last;
  logic [WIDTH-1:0][31:0]          squeezed_data;
  logic [COUNT_BITS-1:0]           squeezed_count;
  logic [11:0]                     fill;
  logic [11:0]                     fill_next;
  logic [3:0]                      offset;
  logic                            wrap;
  logic [15:0][31:0]               rotate_stage [5];
  logic [15:0][31:0]               rotated;
  logic                            buffer_clk;
  logic [15:0][31:0]               buffer;
  logic                            clearing;
  logic                            clear_first;
  logic [7:0]                      clear_row;
  logic [GROUP_BITS-1:0]           map_index;
  logic [2047:0]                   map_flat;

  // survivor classes
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      above[i] = scan_candidate[i] && {1'b0, scan_data[i][23:0]} >= above_floor;
      tied[i] = scan_candidate[i] && !above[i] && {1'b0, scan_data[i][23:0]} >= tie_floor;
      sure[i] = scan_window[i] || above[i];
    end
  end

  clock_gate u_class_gate (
    .clk         (clk),
    .enable      (scan_valid),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk) begin
    class_data <= scan_data;
    class_sure <= sure;
    class_tied <= tied;
  end

  // ties in slot order
  prefix_count #(.WIDTH(WIDTH)) u_tie_rank (
    .bits  (class_tied),
    .below (ties_below),
    .total (tie_total)
  );

  always_comb begin
    for (int i = 0; i < WIDTH; i++)
      keep[i] = class_sure[i] || (class_tied[i] && 12'(ties_below[i]) < ties_left);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ties_left <= '0;
      map_index <= '0;
    end else if (start) begin
      ties_left <= quota;
      map_index <= '0;
    end else if (class_valid) begin
      ties_left <= (12'(tie_total) >= ties_left) ? 12'd0 : ties_left - 12'(tie_total);
      map_index <= map_index + 1'b1;
    end
  end

  clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (class_valid),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_data <= class_data;
    kept_mask <= keep;
  end

  // survivor map
  for (genvar g = 0; g < 128 * GROUPS; g++) begin : g_map
    logic             map_clk;
    logic [WIDTH-1:0] kept_bits;

    clock_gate u_map_gate (
      .clk         (clk),
      .enable      (class_valid && map_index == GROUP_BITS'(g)),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      kept_bits <= keep;
    end

    assign map_flat[WIDTH * g +: WIDTH] = kept_bits;
  end

  always_ff @(posedge clk) begin
    map_bits <= map_flat[16 * map_row +: 16];
  end

  // packing shift
  token_compress #(.WIDTH(WIDTH)) u_compress (
    .tokens     (kept_data),
    .keep       (kept_mask),
    .compressed (compressed),
    .count      (compressed_count)
  );

  clock_gate u_squeezed_gate (
    .clk         (clk),
    .enable      (kept_valid),
    .test_enable (scan_en),
    .gated_clk   (squeezed_clk)
  );

  always_ff @(posedge squeezed_clk) begin
    squeezed_data <= compressed;
    squeezed_count <= compressed_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      class_last <= 1'b0;
      kept_valid <= 1'b0;
      kept_last <= 1'b0;
      squeezed_valid <= 1'b0;
      squeezed_last <= 1'b0;
    end else begin
      class_valid <= scan_valid;
      class_last <= scan_valid && scan_last;
      kept_valid <= class_valid;
      kept_last <= class_last;
      squeezed_valid <= kept_valid;
      squeezed_last <= kept_last;
    end
  end

  // placement into the row being filled
  assign offset = fill[3:0];
  assign fill_next = fill + 12'(squeezed_count);
  assign wrap = 5'(offset) + 5'(squeezed_count) >= 5'd16;

  assign rotate_stage[0] = 512'(squeezed_data);

  for (genvar s = 0; s < 4; s++) begin : g_rotate
    assign rotate_stage[s + 1] = offset[s]
      ? {rotate_stage[s][15 - 2 ** s:0], rotate_stage[s][15:16 - 2 ** s]}
      : rotate_stage[s];
  end

  assign rotated = rotate_stage[4];

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (squeezed_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int j = 0; j < 16; j++)
      if (wrap || 4'(j) >= offset)
        buffer[j] <= rotated[j];
  end

  // vacated rows, starting with the tail of the last partial row. Reset starts
  // the same clearing at row 0, which sweeps the store and is not reported.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      clearing <= 1'b1;
      clear_first <= 1'b0;
      clear_row <= '0;
      cleared <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start)
        fill <= '0;
      else if (squeezed_valid)
        fill <= fill_next;
      if (squeezed_last) begin
        clearing <= 1'b1;
        clear_first <= 1'b1;
        clear_row <= fill_next[11:4];
      end else if (clearing) begin
        clear_first <= 1'b0;
        if (clear_row[7]) begin
          clearing <= 1'b0;
          cleared <= 1'b1;
          done <= cleared;
        end else begin
          clear_row <= clear_row + 8'd1;
        end
      end
    end
  end

  assign write_valid = (squeezed_valid && wrap) || (clearing && !clear_row[7]);
  assign write_row = clearing ? clear_row[6:0] : fill[10:4];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (4'(j) < offset && (clear_first || !clearing))
        write_data[j] = buffer[j];
      else if (clearing)
        write_data[j] = '0;
      else
        write_data[j] = rotated[j];
    end
  end

  assign survivors = fill;

endmodule
