module temuco_kvc (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          wt_valid,
  output logic          wt_ready,
  input  logic [1023:0] wt_data,
  input  logic [6:0]    wt_row,

  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [63:0]   cmd_data,
  output logic          rsp_valid,
  input  logic          rsp_ready,
  output logic [63:0]   rsp_data,

  output logic          rd_req_valid,
  input  logic          rd_req_ready,
  output logic [37:0]   rd_req_addr,
  output logic [8:0]    rd_req_tag,
  input  logic          rd_rsp_valid,
  output logic          rd_rsp_ready,
  input  logic [511:0]  rd_rsp_data,
  input  logic [8:0]    rd_rsp_tag,

  output logic          wr_valid,
  input  logic          wr_ready,
  output logic [37:0]   wr_addr,
  output logic [511:0]  wr_data,
  output logic          wr_last,
  input  logic          wr_ack_valid,
  output logic          wr_ack_ready,
  input  logic [31:0]   wr_ack_page,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [87:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [87:0]   scan_out
);

  logic             rst_q;
  logic [3:0]       head_rst_n;
  logic             ports_open;
  logic             sweep_done;

  // partition ports, top side
  logic [3:0]        slice_valid;
  logic [3:0][6:0]   slice_row;
  logic [3:0][255:0] slice_data;
  logic [3:0]        cfg_valid;
  logic [3:0][2:0]   cfg_op;
  logic [3:0][11:0]  cfg_data;
  logic [3:0]        rq_credit;
  logic [3:0]        rw_valid;
  logic [3:0][6:0]   rw_slot;
  logic [3:0][1:0]   rw_word;
  logic [3:0][127:0] rw_data;
  logic [3:0]        ww_credit;

  logic [3:0]        sts_ready;
  logic [3:0]        sts_pass_done;
  logic [3:0][11:0]  sts_survivors;
  logic [3:0]        sts_move_done;
  logic [3:0]        sts_score_valid;
  logic [3:0][31:0]  sts_score_data;
  logic [3:0]        rq_valid;
  logic [3:0][6:0]   rq_page;
  logic [3:0][5:0]   rq_beat;
  logic [3:0][6:0]   rq_slot;
  logic [3:0]        ww_valid;
  logic [3:0][6:0]   ww_page;
  logic [3:0][5:0]   ww_beat;
  logic [3:0][1:0]   ww_word;
  logic [3:0][6:0]   ww_beats;
  logic [3:0][127:0] ww_data;

  // the same, registered at the top
  logic [3:0]        head_ready;
  logic [3:0]        pass_done;
  logic [3:0][11:0]  survivors;
  logic [3:0]        move_done;
  logic [3:0]        score_valid;
  logic [3:0][31:0]  score_data;
  logic [3:0]        request_valid;
  logic [3:0][6:0]   request_page;
  logic [3:0][5:0]   request_beat;
  logic [3:0][6:0]   request_slot;

  // decoder, allocator and move signals
  logic             pause_request;
  logic             pause_active;
  logic             pipeline_empty;
  logic [3:0][1:0]  current_generation;
  logic [3:0][1:0]  old_generation;
  logic             move_start;
  logic             move_running;
  logic             moves_done;
  logic             base_write;
  logic [31:0]      base_value;
  logic             push_request;
  logic [15:0]      push_first;
  logic [15:0]      push_second;
  logic             push_pair;
  logic             push_done;
  logic             push_refused;
  logic             command_pop;
  logic             merger_pop;
  logic             pop_ready;
  logic [31:0]      pop_page;
  logic [10:0]      free_count;
  logic             release_start;
  logic             walk_done;
  logic [10:0]      pages_freed;
  logic             unmapped;

  logic [2:0]       map_request;
  logic [2:0]       map_write;
  logic [2:0][10:0] map_index;
  logic [2:0][38:0] map_write_data;
  logic [2:0]       map_grant;
  logic             translation_read_done;
  logic             command_read_done;
  logic [38:0]      map_read_data;

  reset_control u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .sweep_done (sweep_done),
    .head_ready (head_ready),
    .rst_q      (rst_q),
    .head_rst_n (head_rst_n),
    .ports_open (ports_open)
  );

  weight_fanout u_weight_fanout (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_q          (rst_q),
    .scan_en        (scan_en),
    .ports_open     (ports_open),
    .pause_request  (pause_request),
    .pause_active   (pause_active),
    .wt_valid       (wt_valid),
    .wt_ready       (wt_ready),
    .wt_data        (wt_data),
    .wt_row         (wt_row),
    .slice_valid    (slice_valid),
    .slice_row      (slice_row),
    .slice_data     (slice_data),
    .pipeline_empty (pipeline_empty)
  );

  command_decoder u_command_decoder (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_q              (rst_q),
    .ports_open         (ports_open),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_data           (rsp_data),
    .pause_request      (pause_request),
    .pause_active       (pause_active),
    .pipeline_empty     (pipeline_empty),
    .cfg_valid          (cfg_valid),
    .cfg_op             (cfg_op),
    .cfg_data           (cfg_data),
    .pass_done          (pass_done),
    .survivors          (survivors),
    .score_valid        (score_valid),
    .score_data         (score_data),
    .current_generation (current_generation),
    .move_start         (move_start),
    .move_running       (move_running),
    .moves_done         (moves_done),
    .base_write         (base_write),
    .base_value         (base_value),
    .push_request       (push_request),
    .push_first         (push_first),
    .push_second        (push_second),
    .push_pair          (push_pair),
    .push_done          (push_done),
    .push_refused       (push_refused),
    .pop                (command_pop),
    .pop_ready          (pop_ready),
    .pop_page           (pop_page),
    .free_count         (free_count),
    .map_request        (map_request[2]),
    .map_write          (map_write[2]),
    .map_index          (map_index[2]),
    .map_write_data     (map_write_data[2]),
    .map_grant          (map_grant[2]),
    .map_read_done      (command_read_done),
    .map_read_data      (map_read_data),
    .release_start      (release_start),
    .walk_done          (walk_done),
    .pages_freed        (pages_freed),
    .unmapped           (unmapped)
  );

  // the move reads the unreleased generation and writes the current one
  always_comb begin
    for (int h = 0; h < 4; h++)
      old_generation[h] = current_generation[h] - 2'd1;
  end

  page_allocator u_page_allocator (
    .clk                (clk),
    .rst_q              (rst_q),
    .scan_en            (scan_en),
    .sweep_done         (sweep_done),
    .base_write         (base_write),
    .base_value         (base_value),
    .push_request       (push_request),
    .push_first         (push_first),
    .push_second        (push_second),
    .push_pair          (push_pair),
    .push_done          (push_done),
    .push_refused       (push_refused),
    .command_pop        (command_pop),
    .merger_pop         (merger_pop),
    .pop_ready          (pop_ready),
    .pop_page           (pop_page),
    .free_count         (free_count),
    .release_start      (release_start),
    .current_generation (current_generation),
    .move_running       (move_running),
    .walk_done          (walk_done),
    .pages_freed        (pages_freed),
    .map_request        (map_request),
    .map_write          (map_write),
    .map_index          (map_index),
    .map_write_data     (map_write_data),
    .map_grant          (map_grant),
    .translation_read_done (translation_read_done),
    .command_read_done  (command_read_done),
    .map_read_data      (map_read_data)
  );

  read_arbiter u_read_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_q          (rst_q),
    .scan_en        (scan_en),
    .ports_open     (ports_open),
    .rq_valid       (request_valid),
    .rq_page        (request_page),
    .rq_beat        (request_beat),
    .rq_slot        (request_slot),
    .rq_credit      (rq_credit),
    .old_generation (old_generation),
    .move_start     (move_start),
    .map_request    (map_request[0]),
    .map_index      (map_index[0]),
    .map_grant      (map_grant[0]),
    .map_read_done  (translation_read_done),
    .map_entry_valid (map_read_data[38]),
    .map_entry_page (map_read_data[31:0]),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ready   (rd_req_ready),
    .rd_req_addr    (rd_req_addr),
    .rd_req_tag     (rd_req_tag),
    .unmapped       (unmapped)
  );

  assign map_write[0] = 1'b0;
  assign map_write_data[0] = '0;

  read_fanout u_read_fanout (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_q        (rst_q),
    .scan_en      (scan_en),
    .ports_open   (ports_open),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_ready (rd_rsp_ready),
    .rd_rsp_data  (rd_rsp_data),
    .rd_rsp_tag   (rd_rsp_tag),
    .rw_valid     (rw_valid),
    .rw_slot      (rw_slot),
    .rw_word      (rw_word),
    .rw_data      (rw_data)
  );

  page_write_merger u_page_write_merger (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_q          (rst_q),
    .scan_en        (scan_en),
    .ports_open     (ports_open),
    .ww_valid       (ww_valid),
    .ww_page        (ww_page),
    .ww_beat        (ww_beat),
    .ww_word        (ww_word),
    .ww_beats       (ww_beats),
    .ww_data        (ww_data),
    .ww_credit      (ww_credit),
    .pass_done      (pass_done),
    .survivors      (survivors),
    .move_done      (move_done),
    .move_start     (move_start),
    .new_generation (current_generation),
    .moves_done     (moves_done),
    .pop            (merger_pop),
    .pop_ready      (pop_ready),
    .pop_page       (pop_page),
    .map_request    (map_request[1]),
    .map_index      (map_index[1]),
    .map_write_data (map_write_data[1]),
    .map_grant      (map_grant[1]),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_last        (wr_last),
    .wr_ack_valid   (wr_ack_valid),
    .wr_ack_ready   (wr_ack_ready),
    .wr_ack_page    (wr_ack_page)
  );

  assign map_write[1] = 1'b1;

  // partitions
  kvc_head u_head0 (
    .clk             (clk),
    .rst_n           (head_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:0]),
    .scan_out        (scan_out[15:0]),
    .wt_valid        (slice_valid[0]),
    .wt_row          (slice_row[0]),
    .wt_data         (slice_data[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_op          (cfg_op[0]),
    .cfg_data        (cfg_data[0]),
    .sts_ready       (sts_ready[0]),
    .sts_pass_done   (sts_pass_done[0]),
    .sts_survivors   (sts_survivors[0]),
    .sts_move_done   (sts_move_done[0]),
    .sts_score_valid (sts_score_valid[0]),
    .sts_score_data  (sts_score_data[0]),
    .rq_valid        (rq_valid[0]),
    .rq_page         (rq_page[0]),
    .rq_beat         (rq_beat[0]),
    .rq_slot         (rq_slot[0]),
    .rq_credit       (rq_credit[0]),
    .rw_valid        (rw_valid[0]),
    .rw_slot         (rw_slot[0]),
    .rw_word         (rw_word[0]),
    .rw_data         (rw_data[0]),
    .ww_valid        (ww_valid[0]),
    .ww_page         (ww_page[0]),
    .ww_beat         (ww_beat[0]),
    .ww_word         (ww_word[0]),
    .ww_beats        (ww_beats[0]),
    .ww_data         (ww_data[0]),
    .ww_credit       (ww_credit[0])
  );

  kvc_head u_head1 (
    .clk             (clk),
    .rst_n           (head_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:16]),
    .scan_out        (scan_out[31:16]),
    .wt_valid        (slice_valid[1]),
    .wt_row          (slice_row[1]),
    .wt_data         (slice_data[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_op          (cfg_op[1]),
    .cfg_data        (cfg_data[1]),
    .sts_ready       (sts_ready[1]),
    .sts_pass_done   (sts_pass_done[1]),
    .sts_survivors   (sts_survivors[1]),
    .sts_move_done   (sts_move_done[1]),
    .sts_score_valid (sts_score_valid[1]),
    .sts_score_data  (sts_score_data[1]),
    .rq_valid        (rq_valid[1]),
    .rq_page         (rq_page[1]),
    .rq_beat         (rq_beat[1]),
    .rq_slot         (rq_slot[1]),
    .rq_credit       (rq_credit[1]),
    .rw_valid        (rw_valid[1]),
    .rw_slot         (rw_slot[1]),
    .rw_word         (rw_word[1]),
    .rw_data         (rw_data[1]),
    .ww_valid        (ww_valid[1]),
    .ww_page         (ww_page[1]),
    .ww_beat         (ww_beat[1]),
    .ww_word         (ww_word[1]),
    .ww_beats        (ww_beats[1]),
    .ww_data         (ww_data[1]),
    .ww_credit       (ww_credit[1])
  );

  kvc_head u_head2 (
    .clk             (clk),
    .rst_n           (head_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:32]),
    .scan_out        (scan_out[47:32]),
    .wt_valid        (slice_valid[2]),
    .wt_row          (slice_row[2]),
    .wt_data         (slice_data[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_op          (cfg_op[2]),
    .cfg_data        (cfg_data[2]),
    .sts_ready       (sts_ready[2]),
    .sts_pass_done   (sts_pass_done[2]),
    .sts_survivors   (sts_survivors[2]),
    .sts_move_done   (sts_move_done[2]),
    .sts_score_valid (sts_score_valid[2]),
    .sts_score_data  (sts_score_data[2]),
    .rq_valid        (rq_valid[2]),
    .rq_page         (rq_page[2]),
    .rq_beat         (rq_beat[2]),
    .rq_slot         (rq_slot[2]),
    .rq_credit       (rq_credit[2]),
    .rw_valid        (rw_valid[2]),
    .rw_slot         (rw_slot[2]),
    .rw_word         (rw_word[2]),
    .rw_data         (rw_data[2]),
    .ww_valid        (ww_valid[2]),
    .ww_page         (ww_page[2]),
    .ww_beat         (ww_beat[2]),
    .ww_word         (ww_word[2]),
    .ww_beats        (ww_beats[2]),
    .ww_data         (ww_data[2]),
    .ww_credit       (ww_credit[2])
  );

  kvc_head u_head3 (
    .clk             (clk),
    .rst_n           (head_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[63:48]),
    .scan_out        (scan_out[63:48]),
    .wt_valid        (slice_valid[3]),
    .wt_row          (slice_row[3]),
    .wt_data         (slice_data[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_op          (cfg_op[3]),
    .cfg_data        (cfg_data[3]),
    .sts_ready       (sts_ready[3]),
    .sts_pass_done   (sts_pass_done[3]),
    .sts_survivors   (sts_survivors[3]),
    .sts_move_done   (sts_move_done[3]),
    .sts_score_valid (sts_score_valid[3]),
    .sts_score_data  (sts_score_data[3]),
    .rq_valid        (rq_valid[3]),
    .rq_page         (rq_page[3]),
    .rq_beat         (rq_beat[3]),
    .rq_slot         (rq_slot[3]),
    .rq_credit       (rq_credit[3]),
    .rw_valid        (rw_valid[3]),
    .rw_slot         (rw_slot[3]),
    .rw_word         (rw_word[3]),
    .rw_data         (rw_data[3]),
    .ww_valid        (ww_valid[3]),
    .ww_page         (ww_page[3]),
    .ww_beat         (ww_beat[3]),
    .ww_word         (ww_word[3]),
    .ww_beats        (ww_beats[3]),
    .ww_data         (ww_data[3]),
    .ww_credit       (ww_credit[3])
  );

  // status and read requests from the partitions, registered
  for (genvar h = 0; h < 4; h++) begin : g_receiver
    head_receiver u_receiver (
      .clk             (clk),
      .rst_q           (rst_q),
      .sts_ready       (sts_ready[h]),
      .sts_pass_done   (sts_pass_done[h]),
      .sts_survivors   (sts_survivors[h]),
      .sts_move_done   (sts_move_done[h]),
      .sts_score_valid (sts_score_valid[h]),
      .sts_score_data  (sts_score_data[h]),
      .rq_valid        (rq_valid[h]),
      .rq_page         (rq_page[h]),
      .rq_beat         (rq_beat[h]),
      .rq_slot         (rq_slot[h]),
      .ready_q         (head_ready[h]),
      .pass_done_q     (pass_done[h]),
      .survivors_q     (survivors[h]),
      .move_done_q     (move_done[h]),
      .score_valid_q   (score_valid[h]),
      .score_data_q    (score_data[h]),
      .rq_valid_q      (request_valid[h]),
      .rq_page_q       (request_page[h]),
      .rq_beat_q       (request_beat[h]),
      .rq_slot_q       (request_slot[h])
    );
  end

  // top chains are stitched in the layout
  assign scan_out[87:64] = '0;

endmodule
