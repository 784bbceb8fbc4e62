module weight_fanout (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_q,
  input  logic              scan_en,
  input  logic              ports_open,
  input  logic              pause_request,
  input  logic              pause_active,
  input  logic              wt_valid,
  output logic              wt_ready,
  input  logic [1023:0]     wt_data,
  input  logic [6:0]        wt_row,
  output logic [3:0]        slice_valid,
  output logic [3:0][6:0]   slice_row,
  output logic [3:0][255:0] slice_data,
  output logic              pipeline_empty
);

  // a beat spends four cycles in the partition after its slice register
  // (input, conversion and sum registers, then the write)
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  logic          take;
  logic          forward;
  logic          pause_was_active;
  logic          pause_ending;
  logic          input_valid;
  logic [6:0]    input_row;
  logic [1023:0] input_data;
  logic          input_clk;
  logic [2:0]    drain_count;

  assign take = wt_valid && wt_ready;

  // a beat held at a pausing command moves on as that pause ends, even when the
  // next pausing command keeps the port closed, so that it counts for that command
  assign pause_ending = pause_was_active && !pause_active;
  assign forward = input_valid && (wt_ready || pause_ending);

  always_ff @(posedge clk) begin
    if (!rst_q)
      pause_was_active <= 1'b0;
    else
      pause_was_active <= pause_active;
  end

  // port ready
  always_ff @(posedge clk) begin
    if (!rst_n)
      wt_ready <= 1'b0;
    else
      wt_ready <= rst_q && ports_open && !pause_request && !pause_active;
  end

  // input register at the west edge
  always_ff @(posedge clk) begin
    if (!rst_q)
      input_valid <= 1'b0;
    else if (take)
      input_valid <= 1'b1;
    else if (forward)
      input_valid <= 1'b0;
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_row <= wt_row;
    input_data <= wt_data;
  end

  // slice registers beside the partitions
  for (genvar h = 0; h < 4; h++) begin : g_slice
    logic         slice_clk;
    logic [6:0]   row;
    logic [255:0] data;

    clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (forward),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_q)
        slice_valid[h] <= 1'b0;
      else
        slice_valid[h] <= forward;
    end

    always_ff @(posedge slice_clk) begin
      row <= input_row;
      data <= input_data[256*h +: 256];
    end

    assign slice_row[h] = row;
    assign slice_data[h] = data;
  end

  // partition pipeline drain
  always_ff @(posedge clk) begin
    if (!rst_q)
      drain_count <= 3'd0;
    else if (forward)
      drain_count <= 3'd0;
    else if (drain_count != DRAIN_CYCLES)
      drain_count <= drain_count + 3'd1;
  end

  assign pipeline_empty = drain_count == DRAIN_CYCLES;

endmodule
