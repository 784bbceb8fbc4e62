module interlock_check #(
  parameter bit SPACED_PAUSES = 1'b0
) (
  input logic          clk,
  input logic          rst_n,
  input logic          wt_valid,
  input logic [1023:0] wt_data,
  input logic [6:0]    wt_row,
  input logic          cmd_valid,
  input logic [63:0]   cmd_data,
  input logic          rsp_ready,
  input logic          rd_req_ready,
  input logic          rd_rsp_valid,
  input logic [511:0]  rd_rsp_data,
  input logic [8:0]    rd_rsp_tag,
  input logic          wr_ready,
  input logic          wr_ack_valid,
  input logic [31:0]   wr_ack_page,
  input logic [47:0]   scan_in
);

  logic          wt_ready;
  logic          cmd_ready;
  logic          rsp_valid;
  logic [63:0]   rsp_data;
  logic          rd_req_valid;
  logic [37:0]   rd_req_addr;
  logic [8:0]    rd_req_tag;
  logic          rd_rsp_ready;
  logic          wr_valid;
  logic [37:0]   wr_addr;
  logic [511:0]  wr_data;
  logic          wr_last;
  logic          wr_ack_ready;
  logic [47:0]   scan_out;

  // scan shift is outside function, so the gates always follow their enables
  temuco_kvc u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .wt_valid     (wt_valid),
    .wt_ready     (wt_ready),
    .wt_data      (wt_data),
    .wt_row       (wt_row),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_addr  (rd_req_addr),
    .rd_req_tag   (rd_req_tag),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_ready (rd_rsp_ready),
    .rd_rsp_data  (rd_rsp_data),
    .rd_rsp_tag   (rd_rsp_tag),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_last      (wr_last),
    .wr_ack_valid (wr_ack_valid),
    .wr_ack_ready (wr_ack_ready),
    .wr_ack_page  (wr_ack_page),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // reset at the start, then never again
  logic [2:0] reset_cycles = '0;
  logic       rst_n_q = 1'b0;
  logic       tracking;

  always_ff @(posedge clk) begin
    if (reset_cycles != 3'd4)
      reset_cycles <= reset_cycles + 3'd1;
    rst_n_q <= rst_n;
  end

  always_comb begin
    if (reset_cycles != 3'd4)
      assume (!rst_n);
    if (rst_n_q)
      assume (rst_n);
  end

  // every pipeline valid bit is clear from this cycle until the first beat
  assign tracking = reset_cycles == 3'd4;

  // commands are held until taken
  logic        cmd_held = 1'b0;
  logic [63:0] cmd_data_q;
  logic        cmd_first;
  logic        cmd_take;
  logic        cmd_pausing;

  always_ff @(posedge clk) begin
    cmd_held <= rst_n && cmd_valid && !cmd_ready;
    cmd_data_q <= cmd_data;
  end

  always_comb begin
    if (cmd_held)
      assume (cmd_valid && cmd_data == cmd_data_q);
  end

  assign cmd_first = cmd_valid && !cmd_held;
  assign cmd_take = tracking && cmd_valid && cmd_ready;
  assign cmd_pausing = cmd_data[63:60] == 4'h7 || cmd_data[63:60] == 4'hB;

  // weight beats are held until taken, and their row and data stay free
  // since they reach no control bit
  logic wt_held = 1'b0;

  always_ff @(posedge clk) begin
    wt_held <= rst_n && wt_valid && !wt_ready;
  end

  always_comb begin
    if (wt_held)
      assume (wt_valid);
  end

  // design state
  logic       input_valid;
  logic       response_load;
  logic [3:0] slice_valid;
  logic [3:0] head_valid;
  logic [3:0] convert_valid;
  logic [3:0] sum_valid;
  logic [3:0] store_write;
  logic [3:0] compact_start;
  logic [3:0] read_start;

  assign input_valid = u_dut.u_weight_fanout.input_valid;
  assign slice_valid = u_dut.u_weight_fanout.slice_valid;
  assign response_load = tracking && u_dut.u_command_decoder.response_load;

  assign head_valid[0] = u_dut.u_head0.wt_valid_q;
  assign head_valid[1] = u_dut.u_head1.wt_valid_q;
  assign head_valid[2] = u_dut.u_head2.wt_valid_q;
  assign head_valid[3] = u_dut.u_head3.wt_valid_q;

  assign convert_valid[0] = u_dut.u_head0.u_score.u_accumulator.convert_valid;
  assign convert_valid[1] = u_dut.u_head1.u_score.u_accumulator.convert_valid;
  assign convert_valid[2] = u_dut.u_head2.u_score.u_accumulator.convert_valid;
  assign convert_valid[3] = u_dut.u_head3.u_score.u_accumulator.convert_valid;

  assign sum_valid[0] = u_dut.u_head0.u_score.u_accumulator.sum_valid;
  assign sum_valid[1] = u_dut.u_head1.u_score.u_accumulator.sum_valid;
  assign sum_valid[2] = u_dut.u_head2.u_score.u_accumulator.sum_valid;
  assign sum_valid[3] = u_dut.u_head3.u_score.u_accumulator.sum_valid;

  assign store_write[0] = u_dut.u_head0.u_score.accumulate_write_valid;
  assign store_write[1] = u_dut.u_head1.u_score.accumulate_write_valid;
  assign store_write[2] = u_dut.u_head2.u_score.accumulate_write_valid;
  assign store_write[3] = u_dut.u_head3.u_score.accumulate_write_valid;

  assign compact_start[0] = u_dut.u_head0.u_score.compact_start;
  assign compact_start[1] = u_dut.u_head1.u_score.compact_start;
  assign compact_start[2] = u_dut.u_head2.u_score.compact_start;
  assign compact_start[3] = u_dut.u_head3.u_score.compact_start;

  assign read_start[0] = u_dut.u_head0.u_score.read_start;
  assign read_start[1] = u_dut.u_head1.u_score.read_start;
  assign read_start[2] = u_dut.u_head2.u_score.read_start;
  assign read_start[3] = u_dut.u_head3.u_score.read_start;

  // served command
  logic       serving = 1'b0;
  logic       serving_pausing = 1'b0;

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      serving <= 1'b1;
      serving_pausing <= cmd_pausing;
    end else if (response_load) begin
      serving <= 1'b0;
      serving_pausing <= 1'b0;
    end
  end

  // a pausing command is only shown once the last pausing response has been taken
  logic response_owed = 1'b0;
  logic response_shown = 1'b0;

  always_ff @(posedge clk) begin
    if (cmd_take && cmd_pausing) begin
      response_owed <= 1'b1;
      response_shown <= 1'b0;
    end else begin
      if (response_load && serving_pausing)
        response_shown <= 1'b1;
      if (response_shown && rsp_valid && rsp_ready) begin
        response_owed <= 1'b0;
        response_shown <= 1'b0;
      end
    end
  end

  always_comb begin
    if (SPACED_PAUSES && cmd_first && cmd_pausing)
      assume (!response_owed);
  end

  // beats counted per head: in flight, older than the command at the port,
  // older than the command being served, and held over a pause
  logic             accept;
  logic [3:0][2:0]  in_flight = '0;
  logic [3:0][2:0]  port_older = '0;
  logic [3:0][2:0]  port_older_now;
  logic [3:0][2:0]  served_older = '0;
  logic [3:0][2:0]  held = '0;
  logic [3:0][2:0]  occupancy;
  logic             held_watch = 1'b0;
  logic [2:0]       held_wait = '0;

  function automatic logic [2:0] drained(input logic [2:0] count, input logic write);
    drained = (write && count != 3'd0) ? count - 3'd1 : count;
  endfunction

  assign accept = tracking && wt_valid && wt_ready;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      port_older_now[h] = cmd_first ? in_flight[h] : port_older[h];
      occupancy[h] = 3'(input_valid) + 3'(slice_valid[h]) + 3'(head_valid[h])
                   + 3'(convert_valid[h]) + 3'(sum_valid[h]);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (tracking)
        in_flight[h] <= in_flight[h] + 3'(accept) - 3'(store_write[h]);
      port_older[h] <= drained(port_older_now[h], store_write[h]);
      if (cmd_take)
        served_older[h] <= drained(port_older_now[h], store_write[h]);
      else
        served_older[h] <= drained(served_older[h], store_write[h]);
      if (response_load && serving_pausing)
        held[h] <= drained(in_flight[h], store_write[h]);
      else
        held[h] <= drained(held[h], store_write[h]);
    end
  end

  // held beats reach the store within five cycles of the port reopening after a pause
  always_ff @(posedge clk) begin
    if (response_load && serving_pausing) begin
      held_watch <= 1'b1;
      held_wait <= '0;
    end else if (held_watch && (wt_ready || held_wait != 3'd0)) begin
      if (held_wait == 3'd5)
        held_watch <= 1'b0;
      else
        held_wait <= held_wait + 3'd1;
    end
  end

  // properties
  for (genvar h = 0; h < 4; h++) begin : g_head
    always_comb begin
      if (tracking) begin
        beats_conserved: assert (in_flight[h] == occupancy[h]);

        // older beats written before a start
        written_before_start: assert (!(compact_start[h] || read_start[h]) || served_older[h] == 3'd0);

        // empty pipeline at a start
        empty_at_compact: assert (!compact_start[h] || (slice_valid == '0 && head_valid == '0
                                  && convert_valid == '0 && sum_valid == '0));
        empty_at_read: assert (!read_start[h] || (!slice_valid[h] && !head_valid[h]
                               && !convert_valid[h] && !sum_valid[h]));

        // later beats wait for the response
        late_held_in_pause: assert (!store_write[h]
                                    || (serving_pausing ? served_older[h] != 3'd0
                                        : !(cmd_valid && cmd_pausing) || port_older_now[h] != 3'd0));
        held_written_after_pause: assert (!(held_watch && held_wait == 3'd5) || held[h] == 3'd0);
      end
    end
  end

  // reachability of the cases above
  logic [2:0] write_history = '0;
  logic       held_any = 1'b0;

  always_ff @(posedge clk) begin
    write_history <= {write_history[1:0], store_write[0]};
    if (response_load && serving_pausing)
      held_any <= in_flight[0] != 3'd0;
  end

  always_comb begin
    if (tracking) begin
      compact_three_after_write: cover (compact_start[0] && write_history[2]);
      read_reached: cover (read_start[0]);
      refused_with_beat_held: cover (response_load && serving_pausing && input_valid
                                     && u_dut.u_command_decoder.opcode == 4'h7
                                     && u_dut.u_command_decoder.response_status != 4'd0);
      held_beat_written: cover (held_watch && held_wait == 3'd5 && held_any);
    end
  end

endmodule
