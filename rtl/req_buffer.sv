// Request buffer: input register, immediate lane and timed queue
//
// Requests land in the input register, where an immediate request gets its
// stamp. The allocator sees an immediate request straight from the input
// register when its lane is empty, and otherwise the request joins the lane.
// Timed requests pass through a small staging buffer into the SRAM ring and
// come back through a read pipeline into a four-entry head, which is
// prefetched so that one request every two cycles can leave. A timed request
// skips the SRAM whenever nothing older is in it or on its way out of it.

module req_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic sram_rst_n,
  input  logic req_valid,
  input  logic [63:0] req_data,
  output logic req_ready,
  input  logic [23:0] time_now,
  output logic immediate_valid,
  output dds_pkg::request_t immediate_head,
  input  logic immediate_take,
  output logic timed_valid,
  output dds_pkg::request_t timed_head,
  input  logic timed_take,
  output logic [8:0] timed_level,
  output logic [2:0] immediate_level
);

  import dds_pkg::*;

  // A lane of four requests, and one entry for the request that the
  // registered req_ready cannot see coming (see flow control below)
  localparam int LANE_DEPTH = 5;
  localparam int HEAD_DEPTH = 4;
  localparam int STAGE_DEPTH = 4;
  localparam int QUEUE_DEPTH = 256;

  // Input register
  logic input_valid;
  logic [63:0] input_word;
  logic ready_last;
  logic [23:0] immediate_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      input_valid <= req_valid;
      ready_last <= req_ready;
    end
  end

  // Loaded only while req_valid is high, so the word and its stamp hold still
  // between requests. The enable becomes a clock gate, and the pins still go
  // straight to the flip-flops.
  always_ff @(posedge clk) begin
    if (req_valid) begin
      input_word <= req_data;
      immediate_stamp <= time_now + 24'(IMMEDIATE_LATENCY);
    end
  end

  logic accepted;
  logic new_immediate;
  logic new_timed;
  request_t incoming;

  assign accepted = input_valid && ready_last;

  always_comb begin
    incoming = request_t'(input_word);
    if (incoming.immediate) begin
      incoming.start = immediate_stamp;
    end
  end

  assign new_immediate = accepted && incoming.immediate;
  assign new_timed = accepted && !incoming.immediate;

  // Immediate lane
  // The new request is written at the tail whether or not the allocator takes
  // it from the input register in this cycle, and only the count tells. That
  // way the take drives nothing but the last mux in front of each entry.
  request_t lane_entry [LANE_DEPTH];
  logic [2:0] lane_count;
  logic lane_pop;
  logic lane_push;

  logic lane_filled;
  logic [2:0] lane_count_next;

  assign immediate_valid = lane_filled || new_immediate;
  assign immediate_head = lane_filled ? lane_entry[0] : incoming;

  assign lane_pop = immediate_take && lane_filled;
  assign lane_push = new_immediate && !(immediate_take && !lane_filled);
  assign lane_count_next = lane_count - {2'd0, lane_pop} + {2'd0, lane_push};

  // lane_filled repeats lane_count != 0 in a flop of its own, because it
  // selects the head that the allocator adds up in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_count <= '0;
      lane_filled <= 1'b0;
    end else begin
      lane_count <= lane_count_next;
      lane_filled <= lane_count_next != '0;
    end
  end

  for (genvar i = 0; i < LANE_DEPTH; i++) begin : g_lane
    request_t follower;
    logic tail_after_pop;
    logic tail;

    if (i == LANE_DEPTH - 1) begin : g_last
      assign follower = lane_entry[i];
    end else begin : g_inner
      assign follower = lane_entry[i + 1];
    end

    assign tail_after_pop = new_immediate && (lane_count == 3'(i + 1));
    assign tail = new_immediate && (lane_count == 3'(i));

    always_ff @(posedge clk) begin
      if (lane_pop) begin
        lane_entry[i] <= tail_after_pop ? incoming : follower;
      end else if (tail) begin
        lane_entry[i] <= incoming;
      end
    end
  end

  // Timed lane state
  request_t head_entry [HEAD_DEPTH];
  logic [2:0] head_count;
  request_t stage_entry [STAGE_DEPTH];
  logic [2:0] stage_count;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] queue_count;
  logic read_pending;
  logic read_captured;
  logic [63:0] captured;

  logic upstream_empty;
  logic head_room;
  logic bypass_taken;
  logic direct_in;
  logic stage_move;
  logic queue_read;
  logic queue_write;
  logic stage_push;
  logic stage_pop;
  logic head_push;
  logic head_pop;
  request_t head_push_entry;

  assign upstream_empty = (stage_count == '0) && (queue_count == '0) && !read_pending && !read_captured;
  assign head_room = head_count < 3'(HEAD_DEPTH);

  logic head_filled;
  logic [2:0] head_count_next;

  assign timed_valid = head_filled || (new_timed && upstream_empty);
  assign timed_head = head_filled ? head_entry[0] : incoming;

  assign bypass_taken = timed_take && !head_filled;
  assign head_pop = timed_take && head_filled;

  // Moves along the timed lane
  // Reads have priority on the SRAM port, because the head must be refilled
  // in time for the next take. A read is issued only while the head has room
  // for it and every read still in flight.
  assign direct_in = new_timed && upstream_empty && head_room;
  assign stage_move = (stage_count != '0) && (queue_count == '0) && !read_pending && !read_captured && head_room;
  assign queue_read = (queue_count != '0) && ({1'b0, head_count} + {3'd0, read_pending} + {3'd0, read_captured} < 4'(HEAD_DEPTH));
  assign queue_write = (stage_count != '0) && !stage_move && !queue_read && (queue_count != 9'(QUEUE_DEPTH));
  assign stage_push = new_timed && !direct_in;
  assign stage_pop = stage_move || queue_write;

  assign head_push = read_captured || stage_move || direct_in;

  always_comb begin
    if (read_captured) begin
      head_push_entry = request_t'(captured);
    end else if (stage_move) begin
      head_push_entry = stage_entry[0];
    end else begin
      head_push_entry = incoming;
    end
  end

  // Head
  // As in the immediate lane, a request shown from the input register is
  // written into the head even if it is taken there, and the count drops it.
  assign head_count_next = head_count - {2'd0, head_pop} + {2'd0, head_push && !bypass_taken};

  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      head_count <= '0;
    end else begin
      head_count <= head_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_filled <= 1'b0;
    end else begin
      head_filled <= head_count_next != '0;
    end
  end

  for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_head
    request_t follower;
    logic tail_after_pop;
    logic tail;

    if (i == HEAD_DEPTH - 1) begin : g_last
      assign follower = head_entry[i];
    end else begin : g_inner
      assign follower = head_entry[i + 1];
    end

    assign tail_after_pop = head_push && (head_count == 3'(i + 1));
    assign tail = head_push && (head_count == 3'(i));

    always_ff @(posedge clk) begin
      if (head_pop) begin
        head_entry[i] <= tail_after_pop ? head_push_entry : follower;
      end else if (tail) begin
        head_entry[i] <= head_push_entry;
      end
    end
  end

  // Staging buffer
  logic [2:0] stage_write_index;

  assign stage_write_index = stage_count - {2'd0, stage_pop};

  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      stage_count <= '0;
    end else begin
      stage_count <= stage_count - {2'd0, stage_pop} + {2'd0, stage_push};
    end
  end

  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_stage
    request_t follower;

    if (i == STAGE_DEPTH - 1) begin : g_last
      assign follower = stage_entry[i];
    end else begin : g_inner
      assign follower = stage_entry[i + 1];
    end

    always_ff @(posedge clk) begin
      if (stage_push && (stage_write_index == 3'(i))) begin
        stage_entry[i] <= incoming;
      end else if (stage_pop) begin
        stage_entry[i] <= follower;
      end
    end
  end

  // SRAM ring
  logic [63:0] queue_read_data;

  sram_256x64 u_queue (
    .clk(clk),
    .enable((queue_read || queue_write) && sram_rst_n),
    .write(queue_write),
    .address(queue_write ? write_pointer : read_pointer),
    .write_data(64'(stage_entry[0])),
    .write_mask('1),
    .read_data(queue_read_data)
  );

  // The queue's pointers and counts drive its SRAM's pins, and so do the
  // head and staging counts above, so they clear on a clk edge. Each pointer
  // loads only when it moves or while sram_rst_n is low, so that synthesis
  // gives it a clock gate whose enable takes the reset in.
  always_ff @(posedge clk) begin
    if (!sram_rst_n || queue_write) begin
      write_pointer <= sram_rst_n ? write_pointer + 8'd1 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!sram_rst_n || queue_read) begin
      read_pointer <= sram_rst_n ? read_pointer + 8'd1 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      queue_count <= '0;
      read_pending <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      queue_count <= queue_count + {8'd0, queue_write} - {8'd0, queue_read};
      read_pending <= queue_read;
      read_captured <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      captured <= queue_read_data;
    end
  end

  // Levels for the status register
  logic [8:0] timed_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timed_total <= '0;
    end else begin
      timed_total <= timed_total + {8'd0, new_timed && !bypass_taken} - {8'd0, head_pop};
    end
  end

  assign timed_level = timed_total;
  assign immediate_level = lane_count;

  // Flow control
  // req_ready is registered and a request is placed one cycle after its
  // handshake, so room is kept for the request now in the input register,
  // one that may be handshaken in this cycle and one in the next.
  logic [2:0] lane_bound;
  logic [2:0] stage_bound;
  logic ready_next;

  assign lane_bound = lane_count + {2'd0, new_immediate} + {2'd0, req_ready};
  assign stage_bound = stage_count - {2'd0, stage_pop} + {2'd0, new_timed && !direct_in} + {2'd0, req_ready};
  assign ready_next = (lane_bound < 3'(LANE_DEPTH)) && (stage_bound < 3'(STAGE_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

endmodule
