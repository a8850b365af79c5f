module rop_tags
  import rop_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // compare in TAG
  input  logic                    lookup_valid,
  input  logic                    compare_enable,
  input  logic [BLOCK_ADDR_W-1:0] next_block,
  output logic                    hit,
  output logic [TAG_W-1:0]        hit_slot,
  output logic                    hit_expanded,
  output logic [2:0]              hit_planes,
  output logic [POOL_W-1:0]       hit_pool_slot,
  input  logic                    touch,

  output logic [TAG_W-1:0]        victim_slot,

  // block state by tag slot
  input  logic [TAG_W-1:0]        state_slot,
  output logic                    state_valid,
  output logic [BLOCK_ADDR_W-1:0] state_block,
  output logic                    state_dirty,
  output logic                    state_expanded,
  output logic [7:0]              state_highest,
  output logic [2:0]              state_planes,
  output logic                    state_pool_valid,
  output logic [POOL_W-1:0]       state_pool_slot,

  input  logic                    write_hint,
  input  logic [TAG_W-1:0]        write_hint_slot,
  input  logic                    write,
  input  logic                    write_tag,
  input  logic [TAG_W-1:0]        write_slot,
  input  logic                    write_valid,
  input  logic [BLOCK_ADDR_W-1:0] write_block,
  input  logic                    write_dirty,
  input  logic                    write_expanded,
  input  logic [7:0]              write_highest,
  input  logic                    write_pool_valid,
  input  logic [POOL_W-1:0]       write_pool_slot,

  // pool free list
  output logic                    pool_free,
  output logic [POOL_W-1:0]       pool_free_slot,
  input  logic                    pool_take,
  input  logic                    pool_return,
  input  logic [POOL_W-1:0]       pool_return_slot
);

  logic                    valid [TAGS];
  logic [BLOCK_ADDR_W-1:0] block [TAGS];
  logic                    dirty [TAGS];
  logic                    expanded [TAGS];
  logic [7:0]              highest [TAGS];
  logic                    pool_valid [TAGS];
  logic [POOL_W-1:0]       pool_slot [TAGS];
  logic [4:0]              age [TAGS];
  logic [POOL_SLOTS-1:0]   free;

  logic [TAGS-1:0]         next_match;
  logic [TAGS-1:0]         match;
  logic [TAGS-1:0]         oldest;
  logic [2:0]              planes [TAGS];
  logic [4:0]              hit_age;
  logic                    age_clk;
  logic                    compare_clk;

  // planes in use are one more than the highest slot of any quad
  for (genvar tag = 0; tag < TAGS; tag++) begin : g_planes
    logic [1:0] top01;
    logic [1:0] top23;

    assign top01 = highest[tag][1:0] > highest[tag][3:2] ? highest[tag][1:0] : highest[tag][3:2];
    assign top23 = highest[tag][5:4] > highest[tag][7:6] ? highest[tag][5:4] : highest[tag][7:6];
    assign planes[tag] = (top01 > top23 ? {1'b0, top01} : {1'b0, top23}) + 3'd1;
  end

  // compare against the block that TAG holds next cycle, so that TAG starts from flops
  for (genvar tag = 0; tag < TAGS; tag++) begin : g_match
    assign next_match[tag] = valid[tag] && block[tag] == next_block;
    assign oldest[tag] = age[tag] == 5'(TAGS - 1);
  end

  rop_clock_gate u_compare_gate (
    .clk(clk),
    .enable(compare_enable),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    if (reset) begin
      match <= '0;
    end else begin
      match <= next_match;
    end
  end

  assign hit = |match;

  always_comb begin
    hit_slot = '0;
    hit_expanded = 1'b0;
    hit_planes = '0;
    hit_pool_slot = '0;
    hit_age = '0;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (match[tag]) begin
        hit_slot = hit_slot | 5'(tag);
        hit_expanded = hit_expanded | expanded[tag];
        hit_planes = hit_planes | planes[tag];
        hit_pool_slot = hit_pool_slot | pool_slot[tag];
        hit_age = hit_age | age[tag];
      end
    end
  end

  // victim is the lowest invalid tag, else the least recently used
  always_comb begin
    victim_slot = '0;
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      if (oldest[tag]) begin
        victim_slot = 5'(tag);
      end
    end
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      if (!valid[tag]) begin
        victim_slot = 5'(tag);
      end
    end
  end

  // ages, updated for every quad that passes TAG
  rop_clock_gate u_age_gate (
    .clk(clk),
    .enable(lookup_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(age_clk)
  );

  always_ff @(posedge age_clk) begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (reset) begin
        age[tag] <= 5'(tag);
      end else if (touch && match[tag]) begin
        age[tag] <= '0;
      end else if (touch && age[tag] < hit_age) begin
        age[tag] <= age[tag] + 5'd1;
      end
    end
  end

  // tag entries
  for (genvar tag = 0; tag < TAGS; tag++) begin : g_entry
    logic                    entry_clk;
    logic                    entry_write;
    logic                    entry_valid;
    logic [BLOCK_ADDR_W-1:0] entry_block;
    logic                    entry_dirty;
    logic                    entry_expanded;
    logic [7:0]              entry_highest;
    logic                    entry_pool_valid;
    logic [POOL_W-1:0]       entry_pool_slot;

    rop_clock_gate u_gate (
      .clk(clk),
      .enable(write_hint && write_hint_slot == 5'(tag)),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    assign entry_write = write && write_slot == 5'(tag);

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry_valid <= 1'b0;
      end else if (write_tag && write_slot == 5'(tag)) begin
        entry_valid <= write_valid;
      end
    end

    // MAT rewrites the block state only, never the address or valid
    always_ff @(posedge entry_clk) begin
      if (write_tag && write_slot == 5'(tag)) begin
        entry_block <= write_block;
      end
      if (entry_write) begin
        entry_dirty <= write_dirty;
        entry_expanded <= write_expanded;
        entry_highest <= write_highest;
        entry_pool_valid <= write_pool_valid;
        entry_pool_slot <= write_pool_slot;
      end
    end

    assign valid[tag] = entry_valid;
    assign block[tag] = entry_block;
    assign dirty[tag] = entry_dirty;
    assign expanded[tag] = entry_expanded;
    assign highest[tag] = entry_highest;
    assign pool_valid[tag] = entry_pool_valid;
    assign pool_slot[tag] = entry_pool_slot;
  end

  assign state_valid = valid[state_slot];
  assign state_block = block[state_slot];
  assign state_dirty = dirty[state_slot];
  assign state_expanded = expanded[state_slot];
  assign state_highest = highest[state_slot];
  assign state_planes = planes[state_slot];
  assign state_pool_valid = pool_valid[state_slot];
  assign state_pool_slot = pool_slot[state_slot];

  // pool free list, lowest free slot first
  always_comb begin
    pool_free_slot = '0;
    for (int slot = POOL_SLOTS - 1; slot >= 0; slot--) begin
      if (free[slot]) begin
        pool_free_slot = 4'(slot);
      end
    end
  end

  assign pool_free = |free;

  assert property (@(posedge clk) reset || !pool_take || pool_free);
  assert property (@(posedge clk) reset || !pool_return || !free[pool_return_slot]);

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= '1;
    end else begin
      for (int slot = 0; slot < POOL_SLOTS; slot++) begin
        if (pool_take && pool_free_slot == 4'(slot)) begin
          free[slot] <= 1'b0;
        end else if (pool_return && pool_return_slot == 4'(slot)) begin
          free[slot] <= 1'b1;
        end
      end
    end
  end

endmodule
