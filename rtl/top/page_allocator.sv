module page_allocator (
  input  logic             clk,
  input  logic             rst_q,
  input  logic             scan_en,
  output logic             sweep_done,

  input  logic             base_write,
  input  logic [31:0]      base_value,

  input  logic             push_request,
  input  logic [15:0]      push_first,
  input  logic [15:0]      push_second,
  input  logic             push_pair,
  output logic             push_done,
  output logic             push_refused,
  input  logic             command_pop,
  input  logic             merger_pop,
  output logic             pop_ready,
  output logic [31:0]      pop_page,
  output logic [10:0]      free_count,

  input  logic             release_start,
  input  logic [3:0][1:0]  current_generation,
  input  logic             move_running,
  output logic             walk_done,
  output logic [10:0]      pages_freed,

  // page map users: translation, acknowledgement, command
  input  logic [2:0]       map_request,
  input  logic [2:0]       map_write,
  input  logic [2:0][10:0] map_index,
  input  logic [2:0][38:0] map_write_data,
  output logic [2:0]       map_grant,
  output logic             translation_read_done,
  output logic             command_read_done,
  output logic [38:0]      map_read_data
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_WAIT_MOVE,
    WALK_READ,
    WALK_READ_WAIT,
    WALK_CLEAR,
    WALK_PUSH,
    WALK_NEXT
  } walk_state_t;

  logic [31:0] base;

  logic        list_push;
  logic [15:0] list_push_index;
  logic        list_pop;
  logic [15:0] list_pop_index;
  logic        second_pending;
  logic [1:0]  push_size;

  walk_state_t walk_state;
  logic [1:0]  walk_head;
  logic [6:0]  walk_page;
  logic [37:0] walk_entry;
  logic [10:0] walk_freed;
  logic [10:0] walk_index;
  logic        walk_request;
  logic        walk_write;
  logic        walk_push;
  logic        walk_push_free;

  logic [3:0]  request;
  logic [3:0]  grant;
  logic [10:0] sweep_index;

  logic        ram_enable;
  logic        ram_write;
  logic [10:0] ram_index;
  logic [38:0] ram_write_data;
  logic [2:0]  ram_user;
  logic        read_pending;
  logic [2:0]  read_user;

  // pool base
  always_ff @(posedge clk) begin
    if (!rst_q)
      base <= '0;
    else if (base_write)
      base <= base_value;
  end

  // free list
  free_list u_free_list (
    .clk        (clk),
    .rst_q      (rst_q),
    .scan_en    (scan_en),
    .push       (list_push),
    .push_index (list_push_index),
    .pop        (list_pop),
    .pop_ready  (pop_ready),
    .pop_index  (list_pop_index),
    .count      (free_count)
  );

  // a merger pop and a command pop never meet, since MAP waits for the move
  assign list_pop = merger_pop || command_pop;
  assign pop_page = base + {16'd0, list_pop_index};

  // command pushes are checked and done before the walk may push again
  assign push_size = push_pair ? 2'd2 : 2'd1;
  assign push_refused = !second_pending && {1'b0, free_count} + {10'd0, push_size} > 12'd1024;
  assign push_done = push_request && (second_pending || push_refused || !push_pair);
  assign walk_push_free = !push_request;

  always_ff @(posedge clk) begin
    if (!rst_q)
      second_pending <= 1'b0;
    else
      second_pending <= push_request && !second_pending && !push_refused && push_pair;
  end

  always_comb begin
    list_push = 1'b0;
    list_push_index = push_first;
    if (push_request && second_pending) begin
      list_push = 1'b1;
      list_push_index = push_second;
    end else if (push_request && !push_refused) begin
      list_push = 1'b1;
    end else if (walk_push) begin
      list_push = 1'b1;
      list_push_index = walk_entry[15:0] - base[15:0];
    end
  end

  // release walk over every head and logical page of the unreleased generation
  assign walk_index = {walk_head, current_generation[walk_head] - 2'd1, walk_page};
  assign walk_request = walk_state == WALK_READ || walk_state == WALK_CLEAR;
  assign walk_write = walk_state == WALK_CLEAR;
  assign walk_push = walk_state == WALK_PUSH && walk_push_free && free_count != 11'd1024;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      walk_state <= WALK_IDLE;
      walk_head <= '0;
      walk_page <= '0;
      walk_freed <= '0;
      walk_done <= 1'b0;
    end else begin
      walk_done <= 1'b0;
      case (walk_state)
        WALK_IDLE: begin
          walk_head <= '0;
          walk_page <= '0;
          walk_freed <= '0;
          if (release_start)
            walk_state <= WALK_WAIT_MOVE;
        end
        WALK_WAIT_MOVE: begin
          if (!move_running)
            walk_state <= WALK_READ;
        end
        WALK_READ: begin
          if (grant[3])
            walk_state <= WALK_READ_WAIT;
        end
        WALK_READ_WAIT: begin
          if (read_pending && read_user[2])
            walk_state <= map_read_data[38] ? WALK_CLEAR : WALK_NEXT;
        end
        WALK_CLEAR: begin
          if (grant[3])
            walk_state <= WALK_PUSH;
        end
        WALK_PUSH: begin
          if (walk_push_free) begin
            walk_freed <= walk_freed + 11'd1;
            walk_state <= WALK_NEXT;
          end
        end
        WALK_NEXT: begin
          walk_page <= walk_page + 7'd1;
          if (walk_page == 7'd127)
            walk_head <= walk_head + 2'd1;
          if (walk_page == 7'd127 && walk_head == 2'd3) begin
            walk_done <= 1'b1;
            walk_state <= WALK_IDLE;
          end else begin
            walk_state <= WALK_READ;
          end
        end
        default: walk_state <= WALK_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_state == WALK_READ_WAIT)
      walk_entry <= map_read_data[37:0];
  end

  assign pages_freed = walk_freed;

  // page map port
  assign request = {walk_request, map_request} & {4{sweep_done}};

  round_robin u_map_arbiter (
    .clk     (clk),
    .rst_q   (rst_q),
    .request (request),
    .advance (1'b1),
    .grant   (grant)
  );

  assign map_grant = grant[2:0];

  // sweep after reset clears every entry
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sweep_index <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_index <= sweep_index + 11'd1;
      if (sweep_index == 11'd2047)
        sweep_done <= 1'b1;
    end
  end

  // macro requests, registered
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ram_enable <= 1'b0;
      ram_user <= '0;
    end else begin
      ram_enable <= !sweep_done || |grant;
      ram_user <= {grant[3:2], grant[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!sweep_done) begin
      ram_write <= 1'b1;
      ram_index <= sweep_index;
      ram_write_data <= '0;
    end else begin
      ram_write <= walk_write;
      ram_index <= walk_index;
      ram_write_data <= {1'b0, walk_entry};
      for (int u = 0; u < 3; u++) begin
        if (grant[u]) begin
          ram_write <= map_write[u];
          ram_index <= map_index[u];
          ram_write_data <= map_write_data[u];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_pending <= 1'b0;
      read_user <= '0;
    end else begin
      read_pending <= ram_enable && !ram_write;
      read_user <= ram_user;
    end
  end

  assign translation_read_done = read_pending && read_user[0];
  assign command_read_done = read_pending && read_user[1];

  page_map_ram u_page_map (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_index),
    .write_data (ram_write_data),
    .read_data  (map_read_data)
  );

endmodule
