module rop_l2_port
  import rop_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  output logic                 l2_req_valid,
  output logic                 l2_req_write,
  output logic [L2_ADDR_W-1:0] l2_req_addr,
  output logic [L2_TAG_W-1:0]  l2_req_tag,
  output logic [L2_DATA_W-1:0] l2_req_data,
  input  logic                 l2_req_credit,
  input  logic                 l2_rsp_valid,
  input  logic [L2_TAG_W-1:0]  l2_rsp_tag,
  input  logic [L2_DATA_W-1:0] l2_rsp_data,
  output logic                 l2_active,

  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [1:0]           cmd_op,
  input  logic [BLOCK_ADDR_W-1:0] cmd_block,
  input  logic [TAG_W-1:0]     cmd_tag_slot,
  input  logic                 cmd_pool_valid,
  input  logic [POOL_W-1:0]    cmd_pool_slot,
  input  logic [2:0]           cmd_planes,
  input  logic [1:0]           cmd_quad,
  output logic                 cmd_done,

  output logic                 fill_expanded,
  output logic [7:0]           fill_highest,
  output logic                 fill_pool_valid,
  output logic [POOL_W-1:0]    fill_pool_slot,

  output logic                 exp_data_valid,
  output logic [QUAD_PLANES_W-1:0] exp_data,
  input  logic                 exp_data_taken,

  input  logic                 exp_write_valid,
  input  logic [BLOCK_ADDR_W-1:0] exp_write_block,
  input  logic [1:0]           exp_write_quad,
  input  logic [QUAD_PLANES_W-1:0] exp_write_planes,
  input  logic                 resolve_next,
  input  logic [QUAD_ADDR_W-2:0] resolve_next_beat,
  input  logic                 resolve_valid,
  input  logic                 resolve_odd,
  input  logic [QUAD_COLOR_W-1:0] resolve_pixels,
  output logic                 resolve_ready,
  output logic                 writes_idle,
  input  logic [L2_ADDR_W-1:0] resolve_base,

  output logic                 cache_rd_valid,
  output logic [TAG_W-1:0]     cache_rd_tag_slot,
  output logic [1:0]           cache_rd_quad,
  output logic                 cache_rd_pool_valid,
  output logic [POOL_W-1:0]    cache_rd_pool_slot,
  output logic [2:0]           cache_rd_planes,
  input  logic [QUAD_MASK_W-1:0] cache_rd_mask,
  input  logic [QUAD_PLANES_W-1:0] cache_rd_data,
  output logic                 cache_wr_valid,
  output logic [TAG_W-1:0]     cache_wr_tag_slot,
  output logic [1:0]           cache_wr_quad,
  output logic                 cache_wr_pool_valid,
  output logic [POOL_W-1:0]    cache_wr_pool_slot,
  output logic [2:0]           cache_wr_planes,
  output logic [QUAD_MASK_W-1:0] cache_wr_mask,
  output logic [QUAD_PLANES_W-1:0] cache_wr_data,

  output logic                 pool_alloc,
  input  logic                 pool_available,
  input  logic [POOL_W-1:0]    pool_alloc_slot
);

  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_W = 4;
  localparam int READ_ENTRIES = 9;

  // A resolve is admitted at TAG while older resolve quads may still be on their way to WR.
  // Keeping room for eight beats covers a whole pipeline of them plus the new one.
  localparam int RESOLVE_ROOM = 8;

  // staging entries 0 to 8 take read beats by beat number, 16 to 31 write beats by queue slot
  localparam logic [1:0] WRITE_ENTRIES = 2'b01;
  localparam logic [3:0] HEADER_BEAT = 4'd8;

  localparam logic [1:0] OP_WRITE_BACK = 2'd0;
  localparam logic [1:0] OP_FILL = 2'd1;
  localparam logic [1:0] OP_EXPAND = 2'd2;
  localparam logic [1:0] OP_QUAD_READ = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    READ_REQUEST,
    READ_WAIT,
    HEADER_READ,
    HEADER_LOAD,
    GATHER,
    GATHER_LOAD,
    SLOTS,
    WRITE,
    POOL,
    ALLOCATE,
    CACHE_READ,
    CACHE_WAIT,
    PUSH,
    FORM_HEADER
  } state_t;

  // pins
  logic                 credit_in;
  logic                 response_valid;
  logic [L2_TAG_W-1:0]  response_tag;
  logic [L2_DATA_W-1:0] response_data;
  logic                 response_enable;
  logic                 response_accept;
  logic [5:0]           credits;

  // reads in flight, by staging entry
  logic [READ_ENTRIES-1:0] pending;
  logic [READ_ENTRIES-1:0] pending_next;
  logic [READ_ENTRIES-1:0] arrived;
  logic [READ_ENTRIES-1:0] arrived_next;
  logic [READ_ENTRIES-1:0] reads_needed;

  // request queue
  logic                 queue_write [QUEUE_DEPTH];
  logic [L2_ADDR_W-1:0] queue_addr [QUEUE_DEPTH];
  logic [QUEUE_W-1:0]   head;
  logic [QUEUE_W-1:0]   tail;
  logic [QUEUE_W:0]     count;
  logic [QUEUE_W:0]     count_next;
  logic                 queue_space;
  logic                 head_write;
  logic [3:0]           head_beat;
  logic                 push;
  logic                 push_write;
  logic [L2_ADDR_W-1:0] push_addr;
  logic                 beat_write;
  logic                 issue;
  logic                 data_read;
  logic                 issue_valid;
  logic                 issue_write;
  logic [QUEUE_W-1:0]   issue_slot;
  logic [L2_DATA_W-1:0] staging_data;

  // WR-stage write buffer
  logic [1:0]           buffer_valid;
  logic [1:0]           buffer_valid_next;
  logic [1:0]           shifted_valid;
  logic [L2_DATA_W-1:0] buffer_data [2];
  logic [L2_ADDR_W-1:0] buffer_addr [2];
  logic                 buffer_push;
  logic                 buffer_enable;
  logic [QUAD_COLOR_W-1:0] half_pixels;
  logic                 resolve_beat;
  logic [L2_DATA_W-1:0] resolve_data;
  logic [L2_ADDR_W-1:0] resolve_addr;
  logic [L2_DATA_W-1:0] quad_beats [2];

  // engine
  state_t               state;
  state_t               state_next;
  logic                 engine_busy;
  logic                 engine_enable;
  logic                 queue_enable;
  logic                 command_accept;
  logic                 finish;
  logic [1:0]           command_op;
  logic [BLOCK_ADDR_W-1:0] command_block;
  logic [TAG_W-1:0]     command_tag_slot;
  logic                 command_pool_valid;
  logic [POOL_W-1:0]    command_pool_slot;
  logic [2:0]           command_planes;
  logic                 expanded_format;
  logic                 write_pass;
  logic [3:0]           beat;
  logic [3:0]           last_beat;
  logic                 last_read;
  logic [1:0]           quad;
  logic                 part;
  logic                 last_part;
  logic                 engine_push_request;
  logic                 engine_push_write;
  logic                 engine_push;
  logic                 engine_read_request;
  logic [5:0]           engine_read_entry;
  logic                 engine_read_grant;
  logic                 load_valid;
  logic                 load_part;
  logic                 read_part;
  logic [1:0]           arrival_valid;
  logic [1:0]           arrival_part;
  logic                 arrival_last;
  logic [127:0]         header_mask;
  logic                 header_two_planes;
  logic [L2_DATA_W-1:0] beat_data;
  logic [L2_DATA_W-1:0] header_data;
  logic [L2_DATA_W-1:0] sample_beat;
  logic [PLANE_QUAD_W-1:0] plane_half;
  logic [QUAD_PLANES_W-1:0] quad_data;
  logic [QUAD_PLANES_W-1:0] samples_load [2];
  logic [QUAD_PLANES_W-1:0] compressed_planes;
  logic [QUAD_MASK_W-1:0] recompressed_mask;
  logic [1:0]           mask_highest;
  logic [1:0]           block_highest;
  logic                 exp_data_valid_next;

  logic                 response_clk;
  logic                 buffer_clk;
  logic                 engine_clk;
  logic                 queue_clk;
  logic                 request_clk;

  // clock gates
  // The buffer gate opens on the WR-stage valids themselves, because nothing tells the port
  // a cycle earlier that a write is coming.
  assign buffer_enable = exp_write_valid | resolve_valid | resolve_next | buffer_valid[1];
  assign engine_enable = engine_busy | command_accept;
  assign queue_enable = engine_busy | buffer_valid[0];

  rop_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_enable),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  rop_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(buffer_enable),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(buffer_clk)
  );

  rop_clock_gate u_engine_gate (
    .clk(clk),
    .enable(engine_enable),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(engine_clk)
  );

  rop_clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_enable),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(queue_clk)
  );

  rop_clock_gate u_request_gate (
    .clk(clk),
    .enable(issue_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  // pin registers
  // Responses are captured only while a read is out. One at any other time is dropped at the
  // pins, since its tag and data are not registered.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      credit_in <= l2_req_credit;
      response_valid <= l2_rsp_valid && response_enable;
    end
  end

  // The partner stops returning credits while this is low and returns the whole set after it rises.
  always_ff @(posedge clk) begin
    l2_active <= !reset;
  end

  always_ff @(posedge response_clk) begin
    response_tag <= l2_rsp_tag;
    response_data <= l2_rsp_data;
  end

  // responses
  always_comb begin
    response_accept = 1'b0;
    for (int entry = 0; entry < READ_ENTRIES; entry++) begin
      if (response_tag == L2_TAG_W'(entry) && pending[entry]) begin
        response_accept = response_valid;
      end
    end
  end

  always_comb begin
    pending_next = pending;
    arrived_next = arrived;
    if (command_accept) begin
      arrived_next = '0;
    end
    for (int entry = 0; entry < READ_ENTRIES; entry++) begin
      if (issue && !head_write && head_beat == 4'(entry)) begin
        pending_next[entry] = 1'b1;
      end
      if (response_accept && response_tag == L2_TAG_W'(entry)) begin
        pending_next[entry] = 1'b0;
        arrived_next[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      arrived <= '0;
      response_enable <= 1'b0;
    end else begin
      pending <= pending_next;
      arrived <= arrived_next;
      response_enable <= |pending_next;
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
    end else begin
      credits <= credits + 6'(credit_in) - 6'(issue);
    end
  end

  // WR-stage writes
  for (genvar half = 0; half < 2; half++) begin : g_quad_beat_half
    for (genvar sample = 0; sample < 4; sample++) begin : g_sample
      assign quad_beats[0][PIXEL_W*(4*half + sample) +: PIXEL_W] =
        exp_write_planes[PLANE_QUAD_W*sample + PIXEL_W*half +: PIXEL_W];
      assign quad_beats[1][PIXEL_W*(4*half + sample) +: PIXEL_W] =
        exp_write_planes[PLANE_QUAD_W*sample + PIXEL_W*(2 + half) +: PIXEL_W];
    end
  end

  assign resolve_beat = resolve_valid && resolve_odd;
  assign resolve_data = {resolve_pixels, half_pixels};
  // the beat address is summed while the resolve quad is in MRG
  always_ff @(posedge buffer_clk) begin
    if (resolve_next) begin
      resolve_addr <= resolve_base + L2_ADDR_W'(resolve_next_beat);
    end
  end
  assign shifted_valid = buffer_push ? {1'b0, buffer_valid[1]} : buffer_valid;

  always_comb begin
    buffer_valid_next = shifted_valid;
    if (exp_write_valid) begin
      buffer_valid_next = 2'b11;
    end else if (resolve_beat) begin
      buffer_valid_next = {shifted_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= buffer_valid_next;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (exp_write_valid) begin
      buffer_data[0] <= quad_beats[0];
      buffer_addr[0] <= {exp_write_block, 1'b0, exp_write_quad, 1'b0};
      buffer_data[1] <= quad_beats[1];
      buffer_addr[1] <= {exp_write_block, 1'b0, exp_write_quad, 1'b1};
    end else begin
      if (resolve_beat && !shifted_valid[0]) begin
        buffer_data[0] <= resolve_data;
        buffer_addr[0] <= resolve_addr;
      end else if (buffer_push) begin
        buffer_data[0] <= buffer_data[1];
        buffer_addr[0] <= buffer_addr[1];
      end
      if (resolve_beat && shifted_valid[0]) begin
        buffer_data[1] <= resolve_data;
        buffer_addr[1] <= resolve_addr;
      end
    end
    if (resolve_valid && !resolve_odd) begin
      half_pixels <= resolve_pixels;
    end
  end

  assert property (@(posedge clk) reset || !exp_write_valid || (!resolve_valid && shifted_valid == 2'b00));
  assert property (@(posedge clk) reset || !resolve_beat || !shifted_valid[1]);

  // queue arbitration
  // Responses take the staging port first, WR-stage beats next, then the read of a write
  // beat for the pins, then the engine. Engine requests wait behind held WR-stage writes.
  assign queue_space = !count[QUEUE_W];
  assign head_write = queue_write[head];
  assign head_beat = queue_addr[head][3:0];
  assign buffer_push = buffer_valid[0] && queue_space && !response_accept;
  assign engine_push = engine_push_request
                    && !buffer_valid[0]
                    && queue_space
                    && !(engine_push_write && response_accept);
  assign push = buffer_push || engine_push;
  assign push_write = buffer_push || engine_push_write;
  assign push_addr = buffer_push ? buffer_addr[0] : {command_block, beat};
  assign beat_write = buffer_push || (engine_push && engine_push_write);
  assign issue = count != '0
              && credits != '0
              && !(head_write && (response_accept || beat_write));
  assign data_read = issue && head_write;
  assign engine_read_grant = engine_read_request && !response_accept && !beat_write && !data_read;
  assign count_next = count + (QUEUE_W+1)'(push) - (QUEUE_W+1)'(issue);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (issue) begin
        head <= head + 1'b1;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (push) begin
      queue_write[tail] <= push_write;
      queue_addr[tail] <= push_addr;
    end
  end

  // staging buffer
  rop_staging u_staging (
    .clk(clk),
    .response_write(response_accept),
    .response_entry(response_tag),
    .response_data(response_data),
    .beat_write(beat_write),
    .beat_entry({WRITE_ENTRIES, tail}),
    .beat_data(buffer_push ? buffer_data[0] : beat_data),
    .read(data_read || engine_read_grant),
    .read_entry(data_read ? {WRITE_ENTRIES, head} : engine_read_entry),
    .read_data(staging_data)
  );

  // request pins
  // The slot of an issued request is read one cycle later, together with its staging data.
  // A push can rewrite that slot only at the end of that cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      l2_req_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      l2_req_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_write <= head_write;
      issue_slot <= head;
    end
  end

  always_ff @(posedge request_clk) begin
    if (reset) begin
      l2_req_write <= 1'b0;
    end else begin
      l2_req_write <= issue_write;
    end
    l2_req_addr <= queue_addr[issue_slot];
    l2_req_tag <= issue_write ? '0 : L2_TAG_W'(queue_addr[issue_slot][3:0]);
    l2_req_data <= issue_write ? staging_data : '0;
  end

  // engine control
  assign command_accept = cmd_valid && cmd_ready;
  assign last_read = command_op == OP_FILL ? beat == HEADER_BEAT : beat[0];
  assign last_part = expanded_format ? part : part == header_two_planes;
  assign last_beat = expanded_format ? 4'd7 : command_planes[1] ? 4'd3 : 4'd1;
  assign arrival_last = expanded_format || arrival_part[1];
  assign reads_needed = command_op == OP_FILL ? '1 : READ_ENTRIES'(2'b11) << {quad, 1'b0};
  assign engine_push_request = state == READ_REQUEST || state == PUSH;
  assign engine_push_write = state == PUSH;
  assign engine_read_request = state == HEADER_READ || state == GATHER;

  always_comb begin
    engine_read_entry = {2'b00, HEADER_BEAT};
    if (state == GATHER) begin
      engine_read_entry = expanded_format ? {3'b000, quad, part} : {4'b0000, part, quad[1]};
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (command_accept && (cmd_op == OP_FILL || cmd_op == OP_QUAD_READ)) begin
          state_next = READ_REQUEST;
        end else if (command_accept) begin
          state_next = CACHE_READ;
        end
      end
      READ_REQUEST: begin
        if (engine_push && last_read) begin
          state_next = READ_WAIT;
        end
      end
      READ_WAIT: begin
        if ((arrived & reads_needed) == reads_needed && command_op == OP_FILL) begin
          state_next = HEADER_READ;
        end else if ((arrived & reads_needed) == reads_needed) begin
          state_next = GATHER;
        end
      end
      HEADER_READ: begin
        if (engine_read_grant) begin
          state_next = HEADER_LOAD;
        end
      end
      HEADER_LOAD: begin
        state_next = GATHER;
      end
      GATHER: begin
        if (engine_read_grant && last_part) begin
          state_next = GATHER_LOAD;
        end
      end
      GATHER_LOAD: begin
        if (command_op == OP_QUAD_READ) begin
          state_next = IDLE;
        end else begin
          state_next = SLOTS;
        end
      end
      SLOTS: begin
        state_next = WRITE;
      end
      WRITE: begin
        if (quad != 2'd3) begin
          state_next = GATHER;
        end else if (write_pass) begin
          state_next = IDLE;
        end else begin
          state_next = POOL;
        end
      end
      POOL: begin
        if (!block_highest[1]) begin
          state_next = GATHER;
        end else if (pool_available) begin
          state_next = ALLOCATE;
        end else begin
          state_next = IDLE;
        end
      end
      ALLOCATE: begin
        state_next = GATHER;
      end
      CACHE_READ: begin
        if (expanded_format || part) begin
          state_next = CACHE_WAIT;
        end
      end
      CACHE_WAIT: begin
        if (arrival_valid[1] && arrival_last) begin
          state_next = PUSH;
        end
      end
      PUSH: begin
        if (engine_push) begin
          if (beat == HEADER_BEAT) begin
            state_next = IDLE;
          end else if (beat == last_beat) begin
            state_next = FORM_HEADER;
          end else begin
            state_next = CACHE_READ;
          end
        end
      end
      FORM_HEADER: begin
        state_next = PUSH;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign finish = state != IDLE && state_next == IDLE;
  assign exp_data_valid_next = (exp_data_valid && !exp_data_taken)
                            || (finish && command_op == OP_QUAD_READ);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      engine_busy <= 1'b0;
      cmd_done <= 1'b0;
      exp_data_valid <= 1'b0;
      cache_rd_valid <= 1'b0;
      cache_wr_valid <= 1'b0;
      pool_alloc <= 1'b0;
      load_valid <= 1'b0;
      arrival_valid <= '0;
    end else begin
      state <= state_next;
      engine_busy <= state_next != IDLE;
      cmd_done <= finish;
      exp_data_valid <= exp_data_valid_next;
      cache_rd_valid <= state == CACHE_READ;
      cache_wr_valid <= state == WRITE && write_pass;
      pool_alloc <= state == POOL && block_highest[1] && pool_available;
      load_valid <= state == GATHER && engine_read_grant;
      arrival_valid <= {arrival_valid[0], cache_rd_valid};
    end
  end

  // command and sequence registers
  always_ff @(posedge engine_clk) begin
    if (command_accept) begin
      command_op <= cmd_op;
      command_block <= cmd_block;
      command_tag_slot <= cmd_tag_slot;
      command_pool_valid <= cmd_pool_valid;
      command_pool_slot <= cmd_pool_slot;
      command_planes <= cmd_planes;
      expanded_format <= cmd_op == OP_QUAD_READ || cmd_op == OP_EXPAND || cmd_planes > 3'd2;
      beat <= cmd_op == OP_QUAD_READ ? {1'b0, cmd_quad, 1'b0} : 4'd0;
      quad <= cmd_quad;
      part <= 1'b0;
      write_pass <= 1'b0;
      fill_expanded <= 1'b0;
      fill_pool_valid <= 1'b0;
    end

    case (state)
      READ_REQUEST: begin
        if (engine_push) begin
          beat <= beat + 1'b1;
        end
      end
      HEADER_LOAD: begin
        expanded_format <= staging_data[130];
        header_two_planes <= staging_data[128];
        cache_wr_planes <= staging_data[128] ? 3'd2 : 3'd1;
        write_pass <= !staging_data[130];
        quad <= 2'd0;
      end
      GATHER: begin
        if (engine_read_grant) begin
          part <= !last_part;
        end
      end
      WRITE: begin
        quad <= quad + 1'b1;
      end
      POOL: begin
        cache_wr_planes <= 3'(block_highest) + 3'd1;
        write_pass <= 1'b1;
        if (block_highest[1] && !pool_available) begin
          fill_expanded <= 1'b1;
        end
      end
      ALLOCATE: begin
        fill_pool_valid <= 1'b1;
        fill_pool_slot <= pool_alloc_slot;
      end
      CACHE_READ: begin
        part <= !expanded_format && !part;
      end
      PUSH: begin
        if (engine_push) begin
          beat <= beat + 1'b1;
        end
      end
      FORM_HEADER: begin
        beat <= HEADER_BEAT;
      end
      default: ;
    endcase
  end

  // write-back and expansion beats
  // Each beat reads its quads again rather than keeping a whole block in flops. A compressed
  // beat takes one plane of two quads, a sample beat one pixel pair of one quad.
  always_ff @(posedge engine_clk) begin
    if (state == CACHE_READ) begin
      cache_rd_quad <= expanded_format ? beat[2:1] : {beat[0], part};
      read_part <= part;
    end
    arrival_part <= {arrival_part[0], read_part};
  end

  always_comb begin
    plane_half = beat[1] ? cache_rd_data[PLANE_QUAD_W +: PLANE_QUAD_W] : cache_rd_data[0 +: PLANE_QUAD_W];
  end

  for (genvar half = 0; half < 2; half++) begin : g_sample_beat_half
    logic [PIXEL_W-1:0] fragments [4];
    logic [7:0]         slots;

    assign slots = beat[0] ? cache_rd_mask[8*(2 + half) +: 8] : cache_rd_mask[8*half +: 8];

    for (genvar plane = 0; plane < 4; plane++) begin : g_plane
      assign fragments[plane] = beat[0]
        ? cache_rd_data[PLANE_QUAD_W*plane + PIXEL_W*(2 + half) +: PIXEL_W]
        : cache_rd_data[PLANE_QUAD_W*plane + PIXEL_W*half +: PIXEL_W];
    end

    for (genvar sample = 0; sample < 4; sample++) begin : g_sample
      always_comb begin
        sample_beat[PIXEL_W*(4*half + sample) +: PIXEL_W] = '0;
        for (int plane = 0; plane < 4; plane++) begin
          sample_beat[PIXEL_W*(4*half + sample) +: PIXEL_W] |= fragments[plane] & {PIXEL_W{slots[2*sample +: 2] == 2'(plane)}};
        end
      end
    end
  end

  always_comb begin
    header_data = '0;
    if (expanded_format) begin
      header_data[130] = 1'b1;
    end else begin
      header_data[127:0] = header_mask;
      header_data[129:128] = 2'(command_planes - 3'd1);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (arrival_valid[1]) begin
      if (expanded_format) begin
        beat_data <= sample_beat;
      end else if (arrival_part[1]) begin
        beat_data[255:128] <= plane_half;
      end else begin
        beat_data[127:0] <= plane_half;
      end
    end
    if (state == FORM_HEADER) begin
      beat_data <= header_data;
    end
  end

  // block mask, gathered by a write-back or read from a filled header
  always_ff @(posedge engine_clk) begin
    if (arrival_valid[1] && !expanded_format) begin
      for (int index = 0; index < 4; index++) begin
        if ({beat[0], arrival_part[1]} == 2'(index)) begin
          header_mask[QUAD_MASK_W*index +: QUAD_MASK_W] <= cache_rd_mask;
        end
      end
    end
    if (state == HEADER_LOAD) begin
      header_mask <= staging_data[127:0];
    end
  end

  // fill and expanded-quad loads
  for (genvar half = 0; half < 2; half++) begin : g_load_half
    for (genvar sample = 0; sample < 4; sample++) begin : g_sample
      for (genvar pair = 0; pair < 2; pair++) begin : g_pair
        assign samples_load[pair][PLANE_QUAD_W*sample + PIXEL_W*(2*pair + half) +: PIXEL_W] =
          staging_data[PIXEL_W*(4*half + sample) +: PIXEL_W];
        assign samples_load[pair][PLANE_QUAD_W*sample + PIXEL_W*(2*(1 - pair) + half) +: PIXEL_W] =
          quad_data[PLANE_QUAD_W*sample + PIXEL_W*(2*(1 - pair) + half) +: PIXEL_W];
      end
    end
  end

  // recompression of a filled expanded quad
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_recompress
    logic [PIXEL_W-1:0] samples [4];
    logic [1:0]         slot1;
    logic [1:0]         slot2;
    logic [1:0]         slot3;
    logic [1:0]         new_after1;
    logic [1:0]         new_after2;
    logic               equal10;
    logic               equal20;
    logic               equal21;
    logic               equal30;
    logic               equal31;
    logic               equal32;

    for (genvar sample = 0; sample < 4; sample++) begin : g_sample
      assign samples[sample] = quad_data[PLANE_QUAD_W*sample + PIXEL_W*pixel +: PIXEL_W];
    end

    assign equal10 = samples[1] == samples[0];
    assign equal20 = samples[2] == samples[0];
    assign equal21 = samples[2] == samples[1];
    assign equal30 = samples[3] == samples[0];
    assign equal31 = samples[3] == samples[1];
    assign equal32 = samples[3] == samples[2];

    // each sample joins the first earlier sample of its color, else opens the next slot
    assign slot1 = equal10 ? 2'd0 : 2'd1;
    assign new_after1 = equal10 ? 2'd1 : 2'd2;
    assign slot2 = equal20 ? 2'd0 : equal21 ? slot1 : new_after1;
    assign new_after2 = equal20 || equal21 ? new_after1 : new_after1 + 2'd1;
    assign slot3 = equal30 ? 2'd0 : equal31 ? slot1 : equal32 ? slot2 : new_after2;
    assign recompressed_mask[8*pixel +: 8] = {slot3, slot2, slot1, 2'd0};

    // planes from the samples that name each slot
    for (genvar plane = 0; plane < 4; plane++) begin : g_plane
      always_comb begin
        compressed_planes[PLANE_QUAD_W*plane + PIXEL_W*pixel +: PIXEL_W] = '0;
        for (int sample = 0; sample < 4; sample++) begin
          if (cache_wr_mask[8*pixel + 2*sample +: 2] == 2'(plane)) begin
            compressed_planes[PLANE_QUAD_W*plane + PIXEL_W*pixel +: PIXEL_W] |= samples[sample];
          end
        end
      end
    end
  end

  // highest slot of a quad mask and of the block
  always_comb begin
    logic [15:0] upper;
    logic [15:0] lower;
    for (int slot = 0; slot < 16; slot++) begin
      upper[slot] = cache_wr_mask[2*slot + 1];
      lower[slot] = cache_wr_mask[2*slot];
    end
    mask_highest[1] = |upper;
    mask_highest[0] = |upper ? |(upper & lower) : |lower;
  end

  always_comb begin
    logic [3:0] upper;
    logic [3:0] lower;
    for (int slot = 0; slot < 4; slot++) begin
      upper[slot] = fill_highest[2*slot + 1];
      lower[slot] = fill_highest[2*slot];
    end
    block_highest[1] = |upper;
    block_highest[0] = |upper ? |(upper & lower) : |lower;
  end

  always_ff @(posedge engine_clk) begin
    if (state == GATHER) begin
      load_part <= part;
    end

    if (load_valid) begin
      if (expanded_format) begin
        quad_data <= samples_load[load_part];
      end else begin
        for (int plane = 0; plane < 2; plane++) begin
          if (load_part == 1'(plane)) begin
            quad_data[PLANE_QUAD_W*plane +: PLANE_QUAD_W] <= quad[0]
              ? staging_data[PLANE_QUAD_W +: PLANE_QUAD_W]
              : staging_data[0 +: PLANE_QUAD_W];
          end
        end
      end
    end

    if (state == SLOTS) begin
      cache_wr_mask <= expanded_format ? recompressed_mask : header_mask[QUAD_MASK_W*quad +: QUAD_MASK_W];
    end

    if (state == WRITE) begin
      for (int index = 0; index < 4; index++) begin
        if (quad == 2'(index)) begin
          fill_highest[2*index +: 2] <= mask_highest;
        end
      end
      cache_wr_quad <= quad;
      if (write_pass && expanded_format) begin
        quad_data <= compressed_planes;
      end
    end
  end

  assign exp_data = quad_data;
  assign cache_wr_data = quad_data;
  assign cache_rd_tag_slot = command_tag_slot;
  assign cache_rd_pool_valid = command_pool_valid;
  assign cache_rd_pool_slot = command_pool_slot;
  assign cache_rd_planes = command_planes;
  assign cache_wr_tag_slot = command_tag_slot;
  assign cache_wr_pool_valid = fill_pool_valid;
  assign cache_wr_pool_slot = fill_pool_slot;

  // status
  // A new command waits for held WR-stage writes and for expanded-quad data to be taken,
  // because that data shares its register with the cache write data of a fill.
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_ready <= 1'b0;
      writes_idle <= 1'b1;
      resolve_ready <= 1'b0;
    end else begin
      cmd_ready <= state_next == IDLE && buffer_valid_next == '0 && !exp_data_valid_next;
      writes_idle <= buffer_valid_next == '0;
      resolve_ready <= count_next + (QUEUE_W+1)'(buffer_valid_next[0]) + (QUEUE_W+1)'(buffer_valid_next[1])
                    <= (QUEUE_W+1)'(QUEUE_DEPTH - RESOLVE_ROOM);
    end
  end

endmodule
