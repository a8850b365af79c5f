module rop_frag_match
  import rop_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // source color and coverage from TAG through RDT to MAT
  input  logic                     rdt_enable,
  input  logic                     rdt_load,
  input  logic                     mat_enable,
  input  logic                     mat_load,
  input  logic [QUAD_COLOR_W-1:0]  tag_color,
  input  logic [15:0]              tag_coverage,

  // quad in MAT
  input  logic [1:0]               op,
  input  logic                     expanded,
  input  logic [1:0]               quad,
  input  logic [31:0]              clear_color,

  // forwarding, next select one-hot over BL1, BL2, MRG, WR, WR+1, WR+2, else the read data
  input  logic                     select_enable,
  input  logic [5:0]               select_next,
  input  logic [QUAD_MASK_W-1:0]   base_mask,
  input  logic [QUAD_PLANES_W-1:0] base_planes,
  input  logic [QUAD_MASK_W-1:0]   bl1_mask,
  input  logic [QUAD_PLANES_W-1:0] bl1_planes,
  input  logic [QUAD_MASK_W-1:0]   bl2_mask,
  input  logic [QUAD_PLANES_W-1:0] bl2_planes,
  input  logic [QUAD_MASK_W-1:0]   mrg_mask,
  input  logic [QUAD_PLANES_W-1:0] mrg_planes,
  input  logic [QUAD_MASK_W-1:0]   wr_mask,
  input  logic [QUAD_PLANES_W-1:0] wr_planes,
  input  logic [QUAD_MASK_W-1:0]   wr1_mask,
  input  logic [QUAD_PLANES_W-1:0] wr1_planes,
  input  logic [QUAD_MASK_W-1:0]   wr2_mask,
  input  logic [QUAD_PLANES_W-1:0] wr2_planes,
  output logic [QUAD_MASK_W-1:0]   forward_mask,
  output logic [QUAD_PLANES_W-1:0] forward_planes,

  // block state
  input  logic [7:0]               block_highest,
  input  logic                     block_expanded,
  input  logic                     block_pool_valid,
  input  logic [POOL_W-1:0]        block_pool_slot,
  input  logic                     pool_free,
  input  logic [POOL_W-1:0]        pool_free_slot,

  // quad result
  output logic [QUAD_MASK_W-1:0]   new_mask,
  output logic [QUAD_PLANES_W-1:0] new_planes,
  output logic [QUAD_COLOR_W-1:0]  color,
  output logic [15:0]              fragments,
  output logic [63:0]              ranks,
  output logic [31:0]              out_slots,
  output logic [4:0]               count,
  output logic [1:0]               highest,

  // block state update
  output logic                     state_write,
  output logic [7:0]               next_highest,
  output logic                     next_pool_valid,
  output logic [POOL_W-1:0]        next_pool_slot,
  output logic                     pool_take,
  output logic                     pool_return,
  output logic                     expand
);

  localparam int SOURCES = 7;

  logic                    rdt_clk;
  logic                    mat_clk;
  logic                    select_clk;
  logic [QUAD_COLOR_W-1:0] rdt_color;
  logic [15:0]             rdt_coverage;
  logic [15:0]             coverage;

  logic                    opaque;
  logic                    blend;
  logic                    clear;
  logic [SOURCES-1:0]      next_pick;
  logic [QUAD_MASK_W-1:0]  source_mask [SOURCES];
  logic [QUAD_PLANES_W-1:0] source_planes [SOURCES];

  logic [1:0]              pixel_highest [4];
  logic [3:0]              pixel_third;
  logic [7:0]              other_highest;
  logic                    need_pool;

  // number of set bits, one-hot, from the counts of the two halves
  function automatic logic [4:0] ones(input logic [3:0] bits);
    logic [2:0] low;
    logic [2:0] high;
    low = {bits[0] & bits[1], bits[0] ^ bits[1], !(bits[0] | bits[1])};
    high = {bits[2] & bits[3], bits[2] ^ bits[3], !(bits[2] | bits[3])};
    ones[0] = low[0] & high[0];
    ones[1] = (low[1] & high[0]) | (low[0] & high[1]);
    ones[2] = (low[2] & high[0]) | (low[1] & high[1]) | (low[0] & high[2]);
    ones[3] = (low[2] & high[1]) | (low[1] & high[2]);
    ones[4] = low[2] & high[2];
  endfunction

  // payload registers
  rop_clock_gate u_rdt_gate (
    .clk(clk),
    .enable(rdt_enable),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(rdt_clk)
  );

  always_ff @(posedge rdt_clk) begin
    if (rdt_load) begin
      rdt_color <= tag_color;
      rdt_coverage <= tag_coverage;
    end
  end

  rop_clock_gate u_mat_gate (
    .clk(clk),
    .enable(mat_enable),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(mat_clk)
  );

  always_ff @(posedge mat_clk) begin
    if (mat_load) begin
      color <= rdt_color;
      coverage <= rdt_coverage;
    end
  end

  assign opaque = !expanded && op == OP_OPAQUE;
  assign blend = !expanded && op == OP_BLEND;
  assign clear = !expanded && op == OP_CLEAR;

  // forwarding mux
  // The select is kept in one register per pixel and plane word, so that no buffer tree of the
  // 3,800 mux inputs sits in front of the color match. The copies carry keep, because synthesis
  // would otherwise merge identical flops back into one.
  assign next_pick = {select_next, ~|select_next};

  // a quad can be in MAT next cycle only if RDT or MAT holds one now
  rop_clock_gate u_select_gate (
    .clk(clk),
    .enable(select_enable),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(select_clk)
  );

  assign source_mask = '{base_mask, bl1_mask, bl2_mask, mrg_mask, wr_mask, wr1_mask, wr2_mask};
  assign source_planes = '{base_planes, bl1_planes, bl2_planes, mrg_planes, wr_planes, wr1_planes, wr2_planes};

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_forward
    logic [SOURCES-1:0] mask_pick;
    logic [7:0]         mask;

    (* keep *) always_ff @(posedge select_clk) begin
      if (reset) begin
        mask_pick <= 7'd1;
      end else begin
        mask_pick <= next_pick;
      end
    end

    always_comb begin
      mask = '0;
      for (int source = 0; source < SOURCES; source++) begin
        mask = mask | (source_mask[source][8*pixel +: 8] & {8{mask_pick[source]}});
      end
    end

    assign forward_mask[8*pixel +: 8] = mask;

    for (genvar plane = 0; plane < 4; plane++) begin : g_plane
      localparam int BASE = 128 * plane + 32 * pixel;

      logic [SOURCES-1:0] plane_pick;
      logic [PIXEL_W-1:0] word;

      (* keep *) always_ff @(posedge select_clk) begin
        if (reset) begin
          plane_pick <= 7'd1;
        end else begin
          plane_pick <= next_pick;
        end
      end

      always_comb begin
        word = '0;
        for (int source = 0; source < SOURCES; source++) begin
          word = word | (source_planes[source][BASE +: 32] & {PIXEL_W{plane_pick[source]}});
        end
      end

      assign forward_planes[BASE +: 32] = word;
    end
  end

  // slot rule, pixel by pixel
  // Counts are one-hot, so that no carry chain sits between the forwarded mask and the plane entries.
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    logic [3:0]         slot_is [4];
    logic [3:0]         covered;
    logic               any_covered;
    logic [PIXEL_W-1:0] old_color [4];
    logic [PIXEL_W-1:0] source;
    logic [3:0]         same;

    logic [3:0]         keep;
    logic [3:0]         hit;
    logic [4:0]         position [4];
    logic [1:0]         renumber [4];
    logic [4:0]         kept;
    logic [3:0]         match;
    logic [3:0]         first;
    logic               have_match;
    logic               append_source;
    logic [3:0]         target_is;
    logic [1:0]         target;

    logic [3:0]         split;
    logic [4:0]         named;
    logic [3:0]         at_or_above_named;
    logic [4:0]         split_below [4];
    logic [3:0]         appended [4];
    logic [4:0]         splits;

    logic [3:0]         take_old [4];
    logic [3:0]         take_source;
    logic [7:0]         pixel_mask;
    logic [4:0]         used;

    for (genvar index = 0; index < 4; index++) begin : g_unpack
      assign covered[index] = coverage[4*pixel + index];
      assign old_color[index] = forward_planes[128*index + 32*pixel +: 32];
      assign same[index] = old_color[index] == source;
      for (genvar k = 0; k < 4; k++) begin : g_slot
        assign slot_is[index][k] = forward_mask[8*pixel + 2*index +: 2] == 2'(k);
      end
    end

    assign source = color[32*pixel +: 32];
    assign any_covered = |covered;

    // slots still named by uncovered (keep) and covered (hit) samples
    always_comb begin
      keep = '0;
      hit = '0;
      for (int sample = 0; sample < 4; sample++) begin
        keep = keep | (slot_is[sample] & {4{!covered[sample]}});
        hit = hit | (slot_is[sample] & {4{covered[sample]}});
      end
    end

    // opaque: kept slots renumbered in order, covered samples join a match or a new slot
    for (genvar k = 0; k < 4; k++) begin : g_keep
      assign position[k] = ones(4'(keep & 4'((1 << k) - 1)));
      assign renumber[k] = {position[k][2] | position[k][3], position[k][1] | position[k][3]};
      assign first[k] = match[k] && !(|(match & 4'((1 << k) - 1)));
    end

    assign kept = ones(keep);
    assign match = keep & same;
    assign have_match = |match;
    assign append_source = any_covered && !have_match;

    always_comb begin
      target_is = kept[3:0] & {4{!have_match}};
      for (int k = 0; k < 4; k++) begin
        target_is = target_is | (position[k][3:0] & {4{first[k]}});
      end
    end

    assign target = {target_is[2] | target_is[3], target_is[1] | target_is[3]};

    // blend: a slot with covered and uncovered samples moves the covered ones to a new slot
    assign split = hit & keep;
    assign named = ones(hit | keep);
    assign splits = ones(split);

    for (genvar j = 0; j < 4; j++) begin : g_named
      assign at_or_above_named[j] = |named[j:0];
    end

    // a pixel has four samples, so named slots plus split slots never exceed four
    for (genvar k = 0; k < 4; k++) begin : g_append
      assign split_below[k] = ones(4'(split & 4'((1 << k) - 1)));

      always_comb begin
        appended[k] = '0;
        for (int total = 0; total < 4; total++) begin
          for (int part = 0; part <= total; part++) begin
            appended[k][total] = appended[k][total] | (named[part] && split_below[k][total - part]);
          end
        end
      end
    end

    // plane entries: the source color is the only choice that waits for the color match
    always_comb begin
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 4; k++) begin
          if (expanded) begin
            take_old[j][k] = j == k && !(op == OP_OPAQUE && covered[k]);
          end else if (op == OP_OPAQUE) begin
            take_old[j][k] = keep[k] && position[k][j];
          end else if (op == OP_BLEND && at_or_above_named[j]) begin
            take_old[j][k] = split[k] && appended[k][j];
          end else if (op == OP_CLEAR) begin
            take_old[j][k] = j == k && j != 0;
          end else begin
            take_old[j][k] = j == k;
          end
        end
        if (expanded) begin
          take_source[j] = op == OP_OPAQUE && covered[j];
        end else begin
          take_source[j] = opaque && append_source && kept[j];
        end
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_plane
      logic [PIXEL_W-1:0] entry;

      always_comb begin
        entry = source & {PIXEL_W{take_source[j]}};
        for (int k = 0; k < 4; k++) begin
          entry = entry | (old_color[k] & {PIXEL_W{take_old[j][k]}});
        end
        if (j == 0) begin
          entry = entry | (clear_color & {PIXEL_W{clear}});
        end
      end

      assign new_planes[128*j + 32*pixel +: 32] = entry;
    end

    // mask, fragments and slots in use
    always_comb begin
      pixel_mask = forward_mask[8*pixel +: 8];
      if (expanded) begin
        pixel_mask = 8'he4;
      end else if (op == OP_OPAQUE) begin
        for (int sample = 0; sample < 4; sample++) begin
          pixel_mask[2*sample +: 2] = '0;
          for (int k = 0; k < 4; k++) begin
            pixel_mask[2*sample +: 2] = pixel_mask[2*sample +: 2] | (renumber[k] & {2{slot_is[sample][k]}});
          end
          if (covered[sample]) begin
            pixel_mask[2*sample +: 2] = target;
          end
        end
      end else if (op == OP_BLEND) begin
        for (int sample = 0; sample < 4; sample++) begin
          for (int k = 0; k < 4; k++) begin
            if (covered[sample] && slot_is[sample][k] && split[k]) begin
              pixel_mask[2*sample +: 2] = {appended[k][2] | appended[k][3], appended[k][1] | appended[k][3]};
            end
          end
        end
      end else if (op == OP_CLEAR) begin
        pixel_mask = '0;
      end
    end

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        if (expanded) begin
          fragments[4*pixel + k] = op == OP_BLEND && covered[k];
          out_slots[8*pixel + 2*k +: 2] = op == OP_BLEND ? 2'(k) : 2'd0;
        end else if (blend && split[k]) begin
          fragments[4*pixel + k] = 1'b1;
          out_slots[8*pixel + 2*k +: 2] = {appended[k][2] | appended[k][3], appended[k][1] | appended[k][3]};
        end else begin
          fragments[4*pixel + k] = blend && hit[k];
          out_slots[8*pixel + 2*k +: 2] = blend ? 2'(k) : 2'd0;
        end
      end
    end

    // slots in use, one-hot from one to four
    always_comb begin
      if (expanded) begin
        used = 5'b10000;
      end else if (op == OP_OPAQUE) begin
        used = append_source ? {kept[3:0], 1'b0} : kept;
      end else if (op == OP_BLEND) begin
        used = '0;
        for (int total = 0; total < 5; total++) begin
          for (int part = 0; part <= total; part++) begin
            used[total] = used[total] | (named[part] && splits[total - part]);
          end
        end
      end else if (op == OP_CLEAR) begin
        used = 5'b00010;
      end else begin
        used = named;
      end
    end

    assign new_mask[8*pixel +: 8] = pixel_mask;
    assign pixel_highest[pixel] = {used[3] | used[4], used[2] | used[4]};
    assign pixel_third[pixel] = used[3] | used[4];
  end

  // fragment order is pixel 0 to 3, input slot ascending
  // Ranks add a pixel offset to the count inside the pixel, which keeps the sum two adders deep.
  always_comb begin
    logic [2:0] pixel_fragments [4];
    logic [3:0] offset [4];
    for (int pixel = 0; pixel < 4; pixel++) begin
      logic [4:0] total;
      total = ones(fragments[4*pixel +: 4]);
      pixel_fragments[pixel] = {total[4], total[2] | total[3], total[1] | total[3]};
    end
    offset[0] = '0;
    offset[1] = 4'(pixel_fragments[0]);
    offset[2] = 4'(pixel_fragments[0]) + 4'(pixel_fragments[1]);
    offset[3] = offset[2] + 4'(pixel_fragments[2]);
    count = 5'(offset[2]) + 5'(pixel_fragments[2]) + 5'(pixel_fragments[3]);
    for (int pixel = 0; pixel < 4; pixel++) begin
      for (int k = 0; k < 4; k++) begin
        logic [4:0] below;
        below = ones(4'(fragments[4*pixel +: 4] & 4'((1 << k) - 1)));
        ranks[4*(4*pixel + k) +: 4] = offset[pixel] + {2'b00, below[2] | below[3], below[1] | below[3]};
      end
    end
  end

  always_comb begin
    logic [2:0] at_least;
    at_least = '0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      at_least[0] = at_least[0] | (|pixel_highest[pixel]);
      at_least[1] = at_least[1] | pixel_highest[pixel][1];
      at_least[2] = at_least[2] | (&pixel_highest[pixel]);
    end
    highest = {at_least[1], at_least[2] | (at_least[0] && !at_least[1])};
  end

  // block state, written at the end of MAT
  assign state_write = !expanded && op != OP_RESOLVE;

  always_comb begin
    other_highest = block_highest;
    if (op == OP_CLEAR && block_expanded) begin
      other_highest = '0;
    end
    for (int index = 0; index < 4; index++) begin
      if (quad == 2'(index)) begin
        other_highest[2*index +: 2] = 2'd0;
      end
    end
  end

  always_comb begin
    next_highest = other_highest;
    for (int index = 0; index < 4; index++) begin
      if (quad == 2'(index)) begin
        next_highest[2*index +: 2] = highest;
      end
    end
  end

  assign need_pool = other_highest[1] || other_highest[3] || other_highest[5] || other_highest[7] || |pixel_third;
  assign next_pool_valid = need_pool;
  assign next_pool_slot = block_pool_valid ? block_pool_slot : pool_free_slot;
  assign pool_take = state_write && need_pool && !block_pool_valid && pool_free;
  assign pool_return = state_write && !need_pool && block_pool_valid;
  assign expand = state_write && need_pool && !block_pool_valid && !pool_free;

endmodule
