module command_decoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_q,
  input  logic             ports_open,

  input  logic             cmd_valid,
  output logic             cmd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [63:0]      rsp_data,

  output logic             pause_request,
  output logic             pause_active,
  input  logic             pipeline_empty,

  output logic [3:0]       cfg_valid,
  output logic [3:0][2:0]  cfg_op,
  output logic [3:0][11:0] cfg_data,
  input  logic [3:0]       pass_done,
  input  logic [3:0][11:0] survivors,
  input  logic [3:0]       score_valid,
  input  logic [3:0][31:0] score_data,

  output logic [3:0][1:0]  current_generation,
  output logic             move_start,
  output logic             move_running,
  input  logic             moves_done,

  output logic             base_write,
  output logic [31:0]      base_value,
  output logic             push_request,
  output logic [15:0]      push_first,
  output logic [15:0]      push_second,
  output logic             push_pair,
  input  logic             push_done,
  input  logic             push_refused,
  output logic             pop,
  input  logic             pop_ready,
  input  logic [31:0]      pop_page,
  input  logic [10:0]      free_count,

  output logic             map_request,
  output logic             map_write,
  output logic [10:0]      map_index,
  output logic [38:0]      map_write_data,
  input  logic             map_grant,
  input  logic             map_read_done,
  input  logic [38:0]      map_read_data,

  output logic             release_start,
  input  logic             walk_done,
  input  logic [10:0]      pages_freed,
  input  logic             unmapped
);

  // opcodes
  localparam logic [3:0] OP_NOP        = 4'h0;
  localparam logic [3:0] OP_SET_BUDGET = 4'h1;
  localparam logic [3:0] OP_SET_WINDOW = 4'h2;
  localparam logic [3:0] OP_SET_LENGTH = 4'h3;
  localparam logic [3:0] OP_SET_BASE   = 4'h4;
  localparam logic [3:0] OP_FREE_PUSH  = 4'h5;
  localparam logic [3:0] OP_MAP        = 4'h6;
  localparam logic [3:0] OP_COMPACT    = 4'h7;
  localparam logic [3:0] OP_RELEASE    = 4'h8;
  localparam logic [3:0] OP_LOOKUP     = 4'h9;
  localparam logic [3:0] OP_STATUS     = 4'hA;
  localparam logic [3:0] OP_READ_SCORE = 4'hB;
  localparam logic [3:0] OP_SET_SINK   = 4'hC;
  localparam logic [3:0] OP_COMPACT_DONE = 4'hE;
  localparam logic [3:0] OP_RELEASE_DONE = 4'hF;

  // status codes
  localparam logic [3:0] ST_OK              = 4'd0;
  localparam logic [3:0] ST_BAD_OPCODE      = 4'd1;
  localparam logic [3:0] ST_BAD_ARG         = 4'd2;
  localparam logic [3:0] ST_NOT_RELEASED    = 4'd3;
  localparam logic [3:0] ST_NO_PAGES        = 4'd4;
  localparam logic [3:0] ST_FULL            = 4'd5;
  localparam logic [3:0] ST_NONE_TO_RELEASE = 4'd6;

  // head commands
  localparam logic [2:0] HEAD_SET_BUDGET = 3'd0;
  localparam logic [2:0] HEAD_SET_WINDOW = 3'd1;
  localparam logic [2:0] HEAD_SET_LENGTH = 3'd2;
  localparam logic [2:0] HEAD_COMPACT    = 3'd3;
  localparam logic [2:0] HEAD_READ_SCORE = 3'd4;
  localparam logic [2:0] HEAD_SET_SINK   = 3'd5;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    PUSH,
    MAP_POP,
    MAP_WRITE,
    LOOKUP_READ,
    LOOKUP_WAIT,
    COMPACT_DRAIN,
    COMPACT_PASS,
    SCORE_DRAIN,
    SCORE_WAIT,
    RESPOND
  } state_t;

  state_t state;
  state_t state_next;

  logic        take;
  logic [3:0]  port_opcode;
  logic        port_pausing;
  logic        port_waits;

  logic [3:0]  unreleased;
  logic        release_busy;
  logic [3:0]  opcode;
  logic [1:0]  head;
  logic [32:0] argument;

  logic [3:0]  response_status;
  logic [38:0] response_payload;
  logic        response_load;
  logic        response_free;

  logic [3:0][11:0] budget;
  logic [3:0][11:0] window;
  logic [3:0][11:0] length;
  logic [3:0][11:0] survivor_count;
  logic [3:0][12:0] kept_span;
  logic [3:0][7:0]  head_pages;
  logic [9:0]       pages_needed;

  logic        compact_serving;
  logic        compact_report;
  logic        release_serving;
  logic        release_report;
  logic [10:0] released_pages;
  logic [3:0]  pass_seen;
  logic [3:0]  pass_all;

  logic        set_value_bad;
  logic [11:0] set_value;
  logic [3:0]  cfg_send;
  logic [2:0]  cfg_send_op;
  logic [11:0] cfg_send_data;

  assign port_opcode = cmd_data[63:60];
  assign port_pausing = port_opcode == OP_COMPACT || port_opcode == OP_READ_SCORE;
  assign pause_request = cmd_valid && port_pausing;

  // MAP and COMPACT wait for a move or a walk, RELEASE for an earlier walk. COMPACT also waits until
  // the earlier COMPACT_DONE is loaded, because that report is built from survivor_count, which the
  // next compaction's score passes overwrite.
  assign port_waits = ((port_opcode == OP_MAP || port_opcode == OP_COMPACT) && (move_running || release_busy))
                   || (port_opcode == OP_COMPACT && compact_report)
                   || (port_opcode == OP_RELEASE && release_busy);

  assign take = cmd_valid && cmd_ready;

  // ready rises only once a command is seen, so a command that has to wait
  // never finds it high
  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_ready <= 1'b0;
    else
      cmd_ready <= rst_q && ports_open && state_next == IDLE && cmd_valid && !take && !port_waits;
  end

  // command register
  always_ff @(posedge clk) begin
    if (take) begin
      opcode <= port_opcode;
      head <= cmd_data[57:56];
      argument <= cmd_data[32:0];
    end
  end

  assign set_value = argument[11:0];
  assign set_value_bad = set_value > 12'd2048;
  assign pass_all = pass_seen | pass_done;

  // sequencer
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take)
          state_next = DECODE;
      end
      DECODE: begin
        case (opcode)
          OP_FREE_PUSH: state_next = PUSH;
          OP_MAP: state_next = free_count == 11'd0 ? RESPOND : MAP_POP;
          OP_COMPACT: state_next = |unreleased || {1'b0, free_count} < {2'b00, pages_needed} ? RESPOND : COMPACT_DRAIN;
          OP_LOOKUP: state_next = LOOKUP_READ;
          OP_READ_SCORE: state_next = SCORE_DRAIN;
          default: state_next = RESPOND;
        endcase
      end
      PUSH: begin
        if (push_done)
          state_next = RESPOND;
      end
      MAP_POP: begin
        if (pop_ready)
          state_next = MAP_WRITE;
      end
      MAP_WRITE: begin
        if (map_grant)
          state_next = RESPOND;
      end
      LOOKUP_READ: begin
        if (map_grant)
          state_next = LOOKUP_WAIT;
      end
      LOOKUP_WAIT: begin
        if (map_read_done)
          state_next = RESPOND;
      end
      COMPACT_DRAIN: begin
        if (pipeline_empty)
          state_next = COMPACT_PASS;
      end
      COMPACT_PASS: begin
        if (&pass_all)
          state_next = RESPOND;
      end
      SCORE_DRAIN: begin
        if (pipeline_empty)
          state_next = SCORE_WAIT;
      end
      SCORE_WAIT: begin
        if (score_valid[head])
          state_next = RESPOND;
      end
      RESPOND: begin
        if (response_load)
          state_next = IDLE;
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      state <= IDLE;
    else
      state <= state_next;
  end

  // response contents
  always_ff @(posedge clk) begin
    case (state)
      DECODE: begin
        response_status <= ST_OK;
        response_payload <= '0;
        case (opcode)
          OP_NOP, OP_SET_BASE, OP_FREE_PUSH, OP_LOOKUP, OP_READ_SCORE: ;
          OP_SET_BUDGET, OP_SET_WINDOW, OP_SET_LENGTH, OP_SET_SINK: begin
            if (set_value_bad)
              response_status <= ST_BAD_ARG;
          end
          OP_MAP: begin
            if (free_count == 11'd0)
              response_status <= ST_NO_PAGES;
          end
          OP_COMPACT: begin
            if (|unreleased)
              response_status <= ST_NOT_RELEASED;
            else if ({1'b0, free_count} < {2'b00, pages_needed})
              response_status <= ST_NO_PAGES;
          end
          OP_RELEASE: begin
            if (!(|unreleased))
              response_status <= ST_NONE_TO_RELEASE;
          end
          OP_STATUS: begin
            response_payload[7:0] <= current_generation;
            response_payload[11:8] <= unreleased;
            response_payload[12] <= move_running;
            response_payload[13] <= release_busy;
            response_payload[14] <= unmapped;
            response_payload[25:15] <= free_count;
          end
          default: response_status <= ST_BAD_OPCODE;
        endcase
      end
      PUSH: begin
        if (push_refused)
          response_status <= ST_FULL;
      end
      MAP_POP: begin
        response_payload[31:0] <= pop_page;
      end
      LOOKUP_WAIT: begin
        response_payload <= map_read_data;
      end
      SCORE_WAIT: begin
        response_payload[31:0] <= score_data[head];
      end
      default: ;
    endcase
  end

  // pool, free list and page map requests
  assign base_write = state == DECODE && opcode == OP_SET_BASE;
  assign base_value = argument[31:0];
  assign push_request = state == PUSH;
  assign push_first = argument[15:0];
  assign push_second = argument[31:16];
  assign push_pair = argument[32];
  assign pop = state == MAP_POP && pop_ready;
  assign map_request = state == MAP_WRITE || state == LOOKUP_READ;
  assign map_write = state == MAP_WRITE;
  assign map_index = state == MAP_WRITE ? {head, current_generation[head], argument[6:0]} : {head, argument[8:7], argument[6:0]};
  assign map_write_data = {1'b1, 1'b0, 5'd16, response_payload[31:0]};

  // configuration copies
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      budget <= '0;
      window <= '0;
      length <= '0;
    end else if (state == DECODE && !set_value_bad) begin
      if (opcode == OP_SET_BUDGET)
        budget[head] <= set_value;
      if (opcode == OP_SET_WINDOW)
        window[head] <= set_value;
      if (opcode == OP_SET_LENGTH)
        length[head] <= set_value;
    end else if (state == COMPACT_PASS && &pass_all) begin
      for (int h = 0; h < 4; h++)
        length[h] <= pass_done[h] ? survivors[h] : survivor_count[h];
    end
  end

  // pages that a compaction may need, ready two cycles after a change
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      kept_span[h] = {1'b0, budget[h]} + {1'b0, window[h]};
      if ({1'b0, length[h]} < kept_span[h])
        kept_span[h] = {1'b0, length[h]};
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++)
      head_pages[h] <= 8'((kept_span[h] + 13'd15) >> 4);
    pages_needed <= {2'b00, head_pages[0]} + {2'b00, head_pages[1]} + {2'b00, head_pages[2]} + {2'b00, head_pages[3]};
  end

  // survivor counts
  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (!rst_q)
        survivor_count[h] <= '0;
      else if (state == COMPACT_PASS && pass_done[h])
        survivor_count[h] <= survivors[h];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q || state != COMPACT_PASS)
      pass_seen <= '0;
    else
      pass_seen <= pass_all;
  end

  // generations and the move
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      current_generation <= '0;
      unreleased <= '0;
      move_running <= 1'b0;
    end else if (state == DECODE && opcode == OP_COMPACT && state_next == COMPACT_DRAIN) begin
      for (int h = 0; h < 4; h++)
        current_generation[h] <= current_generation[h] + 2'd1;
      unreleased <= 4'hF;
      move_running <= 1'b1;
    end else begin
      if (moves_done)
        move_running <= 1'b0;
      if (walk_done)
        unreleased <= 4'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      move_start <= 1'b0;
    else
      move_start <= state == COMPACT_DRAIN && pipeline_empty;
  end

  // release
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      release_start <= 1'b0;
      release_busy <= 1'b0;
    end else begin
      release_start <= state == DECODE && opcode == OP_RELEASE && |unreleased;
      if (state == DECODE && opcode == OP_RELEASE && |unreleased)
        release_busy <= 1'b1;
      else if (walk_done)
        release_busy <= 1'b0;
    end
  end

  // head command bus
  always_comb begin
    cfg_send = '0;
    cfg_send_op = HEAD_SET_BUDGET;
    cfg_send_data = set_value;
    case (state)
      DECODE: begin
        if (!set_value_bad) begin
          if (opcode == OP_SET_BUDGET) begin
            cfg_send[head] = 1'b1;
            cfg_send_op = HEAD_SET_BUDGET;
          end
          if (opcode == OP_SET_WINDOW) begin
            cfg_send[head] = 1'b1;
            cfg_send_op = HEAD_SET_WINDOW;
          end
          if (opcode == OP_SET_LENGTH) begin
            cfg_send[head] = 1'b1;
            cfg_send_op = HEAD_SET_LENGTH;
          end
          if (opcode == OP_SET_SINK) begin
            cfg_send[head] = 1'b1;
            cfg_send_op = HEAD_SET_SINK;
          end
        end
      end
      COMPACT_DRAIN: begin
        if (pipeline_empty) begin
          cfg_send = 4'hF;
          cfg_send_op = HEAD_COMPACT;
        end
      end
      SCORE_DRAIN: begin
        if (pipeline_empty) begin
          cfg_send[head] = 1'b1;
          cfg_send_op = HEAD_READ_SCORE;
          cfg_send_data = {1'b0, argument[10:0]};
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      cfg_valid <= '0;
    else
      cfg_valid <= cfg_send;
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      cfg_op[h] <= cfg_send_op;
      cfg_data[h] <= cfg_send_data;
    end
  end

  // weight pause
  always_ff @(posedge clk) begin
    if (!rst_q)
      pause_active <= 1'b0;
    else if (take && port_pausing)
      pause_active <= 1'b1;
    else if (response_load && (opcode == OP_COMPACT || opcode == OP_READ_SCORE))
      pause_active <= 1'b0;
  end

  // reports wait for the compaction's own response
  always_ff @(posedge clk) begin
    if (!rst_q)
      compact_serving <= 1'b0;
    else if (state == DECODE && opcode == OP_COMPACT && state_next == COMPACT_DRAIN)
      compact_serving <= 1'b1;
    else if (response_load)
      compact_serving <= 1'b0;
  end

  // a release walk's report waits for the response of its own RELEASE
  always_ff @(posedge clk) begin
    if (!rst_q)
      release_serving <= 1'b0;
    else if (state == DECODE && opcode == OP_RELEASE && |unreleased)
      release_serving <= 1'b1;
    else if (response_load)
      release_serving <= 1'b0;
  end

  assign response_free = !rsp_valid || rsp_ready;
  assign response_load = response_free && state == RESPOND && !(compact_report && !compact_serving)
                      && !(release_report && !release_serving);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      compact_report <= 1'b0;
      release_report <= 1'b0;
    end else begin
      if (moves_done)
        compact_report <= 1'b1;
      else if (response_free && !compact_serving)
        compact_report <= 1'b0;
      if (walk_done)
        release_report <= 1'b1;
      else if (response_free && !(compact_report && !compact_serving) && !release_serving)
        release_report <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_done)
      released_pages <= pages_freed;
  end

  // response port
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_q)
      rsp_valid <= 1'b0;
    else if (response_free)
      rsp_valid <= compact_report && !compact_serving || release_report && !release_serving || state == RESPOND;
  end

  always_ff @(posedge clk) begin
    if (response_free) begin
      if (compact_report && !compact_serving)
        rsp_data <= {OP_COMPACT_DONE, ST_OK, 8'd0, survivor_count[3], survivor_count[2], survivor_count[1], survivor_count[0]};
      else if (release_report && !release_serving)
        rsp_data <= {OP_RELEASE_DONE, ST_OK, 45'd0, released_pages};
      else
        rsp_data <= {opcode, response_status, 17'd0, response_payload};
    end
  end

endmodule
