module score_unit #(
  parameter int COMPACT_WIDTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wt_valid,
  input  logic [6:0]   wt_row,
  input  logic [255:0] wt_data,
  input  logic [11:0]  budget,
  input  logic [11:0]  window,
  input  logic [11:0]  length,
  input  logic [11:0]  sink,
  input  logic         compact_start,
  input  logic         read_start,
  input  logic [10:0]  read_slot,
  output logic         init_done,
  output logic         pass_done,
  output logic [11:0]  survivors,
  output logic         read_valid,
  output logic [31:0]  read_data,
  input  logic [6:0]   map_row,
  output logic [15:0]  map_bits
);

  localparam int GROUPS = 16 / COMPACT_WIDTH;
  localparam int PHASE_BITS = $clog2(GROUPS);
  localparam int GROUP_BITS = 7 + PHASE_BITS;
  localparam int LANE_BITS = $clog2(COMPACT_WIDTH);

  typedef enum logic [2:0] {
    IDLE,
    HISTOGRAM,
    THRESHOLD,
    PACK,
    FINISH
  } state_e;

  logic                           store_read_enable;
  logic [6:0]                     store_read_row;
  logic [15:0][31:0]              store_read_data;
  logic                           store_write_enable;
  logic [6:0]                     store_write_row;
  logic [15:0][31:0]              store_write_data;
  logic                           read_pending;
  logic [10:0]                    pending_slot;
  logic                           fetch_valid;
  logic [3:0]                     fetch_token;
  logic                           result_clk;
  logic                           accumulate_write_valid;
  logic [6:0]                     accumulate_write_row;
  logic [15:0][31:0]              accumulate_write_data;
  logic                           pack_write_valid;
  logic [6:0]                     pack_write_row;
  logic [15:0][31:0]              pack_write_data;
  state_e                         state;
  logic [GROUP_BITS-1:0]          issue_group;
  logic                           issue_valid;
  logic                           issue_last;
  logic [6:0]                     issue_row;
  logic [10:0]                    issue_slot;
  logic                           settings_clk;
  logic [11:0]                    budget_held;
  logic [11:0]                    length_held;
  logic [11:0]                    candidates_held;
  logic [11:0]                    sinks_held;
  logic [COMPACT_WIDTH-1:0]       issue_candidate;
  logic                           scan_histogram;
  logic                           scan_pack;
  logic                           scan_last;
  logic [COMPACT_WIDTH-1:0]       scan_candidate;
  logic [COMPACT_WIDTH-1:0]       scan_window;
  logic [COMPACT_WIDTH-1:0][31:0] scan_data;
  logic [COMPACT_WIDTH-1:0][23:0] scan_score;
  logic                           thresholds_ready;
  logic [24:0]                    above_floor;
  logic [24:0]                    tie_floor;
  logic [11:0]                    quota;

  function automatic logic [COMPACT_WIDTH-1:0] slots_below(input logic [11:0] limit, input logic [10:0] first);
    logic [12:0] room;

    room = {1'b0, limit} - {2'b0, first};
    for (int i = 0; i < COMPACT_WIDTH; i++)
      slots_below[i] = !room[12] && room[11:0] > 12'(i);
  endfunction

  // aligned groups: a lane is before the limit if its group is, or shares the limit's group and lies below
  function automatic logic [COMPACT_WIDTH-1:0] lanes_before(input logic [11:0] limit, input logic [10:0] first);
    for (int i = 0; i < COMPACT_WIDTH; i++)
      lanes_before[i] = {1'b0, first[10:LANE_BITS]} < limit[11:LANE_BITS]
                     || ({1'b0, first[10:LANE_BITS]} == limit[11:LANE_BITS] && LANE_BITS'(i) < limit[LANE_BITS-1:0]);
  endfunction

  // score store
  for (genvar b = 0; b < 8; b++) begin : g_bank
    score_bank u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (store_read_enable),
      .read_row     (store_read_row),
      .read_data    (store_read_data[2 * b +: 2]),
      .write_enable (store_write_enable),
      .write_row    (store_write_row),
      .write_data   (store_write_data[2 * b +: 2])
    );
  end

  // accumulate pipeline
  score_accumulator u_accumulator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wt_valid    (wt_valid),
    .wt_row      (wt_row),
    .wt_data     (wt_data),
    .read_data   (store_read_data),
    .write_valid (accumulate_write_valid),
    .write_row   (accumulate_write_row),
    .write_data  (accumulate_write_data)
  );

  // score read
  always_ff @(posedge clk) begin
    pending_slot <= read_slot;
    fetch_token <= pending_slot[3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      fetch_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read_start;
      fetch_valid <= read_pending;
      read_valid <= fetch_valid;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    read_data <= store_read_data[fetch_token];
  end

  // compaction sequence
  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (compact_start),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    budget_held <= budget;
    length_held <= length;
    candidates_held <= (length > window) ? length - window : 12'd0;
    sinks_held <= (sink < budget) ? sink : budget;
  end

  assign issue_valid = state == HISTOGRAM || state == PACK;
  assign issue_last = issue_group == '1;
  assign issue_row = issue_group[GROUP_BITS-1:PHASE_BITS];
  assign issue_slot = {issue_group, LANE_BITS'(0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      issue_group <= '0;
    end else begin
      case (state)
        IDLE:
          if (compact_start)
            state <= HISTOGRAM;
        HISTOGRAM:
          if (issue_last)
            state <= THRESHOLD;
        THRESHOLD:
          if (thresholds_ready)
            state <= PACK;
        PACK:
          if (issue_last)
            state <= FINISH;
        FINISH:
          if (pass_done)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
      if (issue_valid)
        issue_group <= issue_group + 1'b1;
    end
  end

  // slot classes of the group being read; sinks join the window's sure survivors
  assign issue_candidate = slots_below(candidates_held, issue_slot) & ~lanes_before(sinks_held, issue_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_histogram <= 1'b0;
      scan_pack <= 1'b0;
    end else begin
      scan_histogram <= state == HISTOGRAM;
      scan_pack <= state == PACK;
    end
  end

  always_ff @(posedge clk) begin
    scan_last <= issue_last;
    scan_candidate <= issue_candidate;
    scan_window <= slots_below(length_held, issue_slot) & ~issue_candidate;
  end

  if (GROUPS == 1) begin : g_whole_row
    assign scan_data = store_read_data;
  end else begin : g_part_row
    logic [PHASE_BITS-1:0] scan_phase;

    always_ff @(posedge clk) begin
      scan_phase <= issue_group[PHASE_BITS-1:0];
    end

    assign scan_data = store_read_data[COMPACT_WIDTH * scan_phase +: COMPACT_WIDTH];
  end

  always_comb begin
    for (int i = 0; i < COMPACT_WIDTH; i++)
      scan_score[i] = scan_data[i][23:0];
  end

  score_histogram #(.WIDTH(COMPACT_WIDTH)) u_histogram (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_valid     (scan_histogram),
    .scan_last      (scan_last),
    .scan_candidate (scan_candidate),
    .scan_score     (scan_score),
    .budget         (budget_held),
    .sinks          (sinks_held),
    .candidates     (candidates_held),
    .ready          (thresholds_ready),
    .above_floor    (above_floor),
    .tie_floor      (tie_floor),
    .quota          (quota)
  );

  score_compactor #(.WIDTH(COMPACT_WIDTH)) u_compactor (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (thresholds_ready),
    .quota          (quota),
    .above_floor    (above_floor),
    .tie_floor      (tie_floor),
    .scan_valid     (scan_pack),
    .scan_last      (scan_last),
    .scan_candidate (scan_candidate),
    .scan_window    (scan_window),
    .scan_data      (scan_data),
    .write_valid    (pack_write_valid),
    .write_row      (pack_write_row),
    .write_data     (pack_write_data),
    .cleared        (init_done),
    .done           (pass_done),
    .survivors      (survivors),
    .map_row        (map_row),
    .map_bits       (map_bits)
  );

  // store ports, one source at a time
  assign store_read_enable = wt_valid || issue_valid || read_pending;
  assign store_read_row = ({7{wt_valid}} & wt_row)
                        | ({7{issue_valid}} & issue_row)
                        | ({7{read_pending}} & pending_slot[10:4]);

  assign store_write_enable = accumulate_write_valid || pack_write_valid;
  assign store_write_row = accumulate_write_valid ? accumulate_write_row : pack_write_row;
  assign store_write_data = accumulate_write_valid ? accumulate_write_data : pack_write_data;

endmodule
