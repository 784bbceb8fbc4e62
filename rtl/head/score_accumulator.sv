module score_accumulator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              wt_valid,
  input  logic [6:0]        wt_row,
  input  logic [255:0]      wt_data,
  input  logic [15:0][31:0] read_data,
  output logic              write_valid,
  output logic [6:0]        write_row,
  output logic [15:0][31:0] write_data
);

  logic [15:0][23:0] converted;
  logic              convert_clk;
  logic              convert_valid;
  logic [6:0]        convert_row;
  logic [15:0][23:0] convert_value;
  logic              near_hit;
  logic              any_hit;
  logic [15:0][31:0] pending;
  logic [15:0][31:0] previous;
  logic [15:0][31:0] updated;
  logic              sum_clk;
  logic              sum_valid;
  logic [6:0]        sum_row;
  logic [15:0][31:0] sum_token;
  logic              copy_clk;
  logic [15:0][31:0] copy_token;

  // conversion
  for (genvar i = 0; i < 16; i++) begin : g_convert
    bf16_to_fixed u_convert (
      .weight (wt_data[16 * i +: 16]),
      .value  (converted[i])
    );
  end

  clock_gate u_convert_gate (
    .clk         (clk),
    .enable      (wt_valid),
    .test_enable (scan_en),
    .gated_clk   (convert_clk)
  );

  always_ff @(posedge convert_clk) begin
    convert_value <= converted;
    convert_row <= wt_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      convert_valid <= wt_valid;
      sum_valid <= convert_valid;
    end
  end

  // forwarding, decided while the row is being read
  always_ff @(posedge clk) begin
    near_hit <= convert_valid && convert_row == wt_row;
    any_hit <= (convert_valid && convert_row == wt_row) || (sum_valid && sum_row == wt_row);
  end

  // the store returns the read data late, so it enters at the last select
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pending[i] = near_hit ? sum_token[i] : copy_token[i];
      previous[i] = any_hit ? pending[i] : read_data[i];
    end
  end

  // saturating add
  for (genvar i = 0; i < 16; i++) begin : g_add
    logic [24:0] total;

    assign total = {1'b0, previous[i][23:0]} + {1'b0, convert_value[i]};
    assign updated[i][23:0] = total[24] ? '1 : total[23:0];
    assign updated[i][31:24] = (previous[i][31:24] == 8'hFF) ? 8'hFF : previous[i][31:24] + 8'd1;
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (convert_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_token <= updated;
    sum_row <= convert_row;
  end

  // the row being written cannot be read at the same edge, so keep it a cycle
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_token <= sum_token;
  end

  assign write_valid = sum_valid;
  assign write_row = sum_row;
  assign write_data = sum_token;

endmodule
