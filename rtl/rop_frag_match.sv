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

  // forwarding, select one-hot over BL1, BL2, MRG, WR, WR+1, WR+2, else the read data
  input  logic [5:0]               select,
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

  logic                    rdt_clk;
  logic                    mat_clk;
  logic [QUAD_COLOR_W-1:0] rdt_color;
  logic [15:0]             rdt_coverage;
  logic [15:0]             coverage;

  logic [4:0]              prefix [17];
  logic [1:0]              pixel_highest [4];
  logic [1:0]              quad_highest;
  logic                    need_pool;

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

  // forwarding mux
  always_comb begin
    forward_mask = base_mask & {QUAD_MASK_W{~|select}};
    forward_mask = forward_mask | (bl1_mask & {QUAD_MASK_W{select[0]}});
    forward_mask = forward_mask | (bl2_mask & {QUAD_MASK_W{select[1]}});
    forward_mask = forward_mask | (mrg_mask & {QUAD_MASK_W{select[2]}});
    forward_mask = forward_mask | (wr_mask & {QUAD_MASK_W{select[3]}});
    forward_mask = forward_mask | (wr1_mask & {QUAD_MASK_W{select[4]}});
    forward_mask = forward_mask | (wr2_mask & {QUAD_MASK_W{select[5]}});
  end

  always_comb begin
    forward_planes = base_planes & {QUAD_PLANES_W{~|select}};
    forward_planes = forward_planes | (bl1_planes & {QUAD_PLANES_W{select[0]}});
    forward_planes = forward_planes | (bl2_planes & {QUAD_PLANES_W{select[1]}});
    forward_planes = forward_planes | (mrg_planes & {QUAD_PLANES_W{select[2]}});
    forward_planes = forward_planes | (wr_planes & {QUAD_PLANES_W{select[3]}});
    forward_planes = forward_planes | (wr1_planes & {QUAD_PLANES_W{select[4]}});
    forward_planes = forward_planes | (wr2_planes & {QUAD_PLANES_W{select[5]}});
  end

  // slot rule, pixel by pixel
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    logic [1:0]         old_slot [4];
    logic [3:0]         covered;
    logic [PIXEL_W-1:0] old_color [4];
    logic [PIXEL_W-1:0] source;

    logic [3:0]         keep;
    logic [1:0]         renumber [4];
    logic [2:0]         kept;
    logic [3:0]         match;
    logic [1:0]         target;
    logic               have_match;

    logic [3:0]         hit;
    logic [3:0]         miss;
    logic [3:0]         split;
    logic [2:0]         named;
    logic [2:0]         appended [4];

    logic [7:0]         pixel_mask;
    logic [2:0]         slots_used;
    logic [3:0]         take_old [4];
    logic [3:0]         take_source;
    logic               take_clear;
    logic [3:0]         pixel_fragments;
    logic [7:0]         pixel_out_slots;

    for (genvar index = 0; index < 4; index++) begin : g_unpack
      assign old_slot[index] = forward_mask[8*pixel + 2*index +: 2];
      assign covered[index] = coverage[4*pixel + index];
      assign old_color[index] = forward_planes[128*index + 32*pixel +: 32];
    end

    assign source = color[32*pixel +: 32];

    // opaque: keep the slots that uncovered samples still name, renumbered in order
    always_comb begin
      keep = '0;
      hit = '0;
      miss = '0;
      for (int sample = 0; sample < 4; sample++) begin
        keep[old_slot[sample]] = keep[old_slot[sample]] | !covered[sample];
        miss[old_slot[sample]] = miss[old_slot[sample]] | !covered[sample];
        hit[old_slot[sample]] = hit[old_slot[sample]] | covered[sample];
      end
    end

    always_comb begin
      kept = '0;
      for (int k = 0; k < 4; k++) begin
        renumber[k] = kept[1:0];
        kept = kept + {2'b00, keep[k]};
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_match
      assign match[k] = keep[k] && old_color[k] == source;
    end

    assign have_match = |match;

    always_comb begin
      target = kept[1:0];
      for (int k = 3; k >= 0; k--) begin
        if (match[k]) begin
          target = renumber[k];
        end
      end
    end

    // blend: a slot with covered and uncovered samples moves the covered ones to a new slot
    assign split = hit & miss;

    always_comb begin
      named = '0;
      for (int k = 0; k < 4; k++) begin
        named = named + {2'b00, hit[k] | miss[k]};
      end
    end

    always_comb begin
      logic [2:0] next;
      next = named;
      for (int k = 0; k < 4; k++) begin
        appended[k] = next;
        next = next + {2'b00, split[k]};
      end
    end

    // each new plane entry takes an old slot, the source color or the clear color
    always_comb begin
      pixel_mask = '0;
      take_old = '{4'b0001, 4'b0010, 4'b0100, 4'b1000};
      take_source = '0;
      take_clear = 1'b0;
      pixel_fragments = '0;
      pixel_out_slots = '0;
      slots_used = named;

      if (expanded) begin
        // every sample in its own slot, no match and no reclaim
        pixel_mask = 8'he4;
        slots_used = 3'd4;
        for (int sample = 0; sample < 4; sample++) begin
          if (op == OP_OPAQUE && covered[sample]) begin
            take_old[sample] = '0;
            take_source[sample] = 1'b1;
          end
          if (op == OP_BLEND) begin
            pixel_fragments[sample] = covered[sample];
            pixel_out_slots[2*sample +: 2] = 2'(sample);
          end
        end
      end else begin
        case (op)
          OP_OPAQUE: begin
            for (int sample = 0; sample < 4; sample++) begin
              pixel_mask[2*sample +: 2] = covered[sample] ? target : renumber[old_slot[sample]];
            end
            for (int j = 0; j < 4; j++) begin
              for (int k = 0; k < 4; k++) begin
                take_old[j][k] = keep[k] && renumber[k] == 2'(j);
              end
              take_source[j] = |covered && !have_match && kept == 3'(j);
            end
            slots_used = kept + {2'b00, |covered && !have_match};
          end
          OP_BLEND: begin
            for (int sample = 0; sample < 4; sample++) begin
              pixel_mask[2*sample +: 2] = (covered[sample] && split[old_slot[sample]]) ? appended[old_slot[sample]][1:0] : old_slot[sample];
            end
            for (int j = 0; j < 4; j++) begin
              if (3'(j) >= named) begin
                for (int k = 0; k < 4; k++) begin
                  take_old[j][k] = split[k] && appended[k] == 3'(j);
                end
              end
            end
            for (int k = 0; k < 4; k++) begin
              pixel_fragments[k] = hit[k];
              pixel_out_slots[2*k +: 2] = split[k] ? appended[k][1:0] : 2'(k);
            end
            slots_used = appended[3] + {2'b00, split[3]};
          end
          OP_CLEAR: begin
            take_old[0] = '0;
            take_clear = 1'b1;
            slots_used = 3'd1;
          end
          default: begin
            pixel_mask = forward_mask[8*pixel +: 8];
          end
        endcase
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
          entry = entry | (clear_color & {PIXEL_W{take_clear}});
        end
      end

      assign new_planes[128*j + 32*pixel +: 32] = entry;
    end

    assign new_mask[8*pixel +: 8] = pixel_mask;
    assign fragments[4*pixel +: 4] = pixel_fragments;
    assign out_slots[8*pixel +: 8] = pixel_out_slots;
    assign pixel_highest[pixel] = 2'(slots_used - 3'd1);
  end

  // fragment order is pixel 0 to 3, input slot ascending
  always_comb begin
    prefix[0] = '0;
    for (int entry = 0; entry < 16; entry++) begin
      prefix[entry + 1] = prefix[entry] + {4'd0, fragments[entry]};
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_rank
    assign ranks[4*entry +: 4] = prefix[entry][3:0];
  end

  assign count = prefix[16];

  always_comb begin
    quad_highest = pixel_highest[0];
    for (int pixel = 1; pixel < 4; pixel++) begin
      if (pixel_highest[pixel] > quad_highest) begin
        quad_highest = pixel_highest[pixel];
      end
    end
  end

  assign highest = quad_highest;

  // block state, written at the end of MAT
  assign state_write = !expanded && op != OP_RESOLVE;

  always_comb begin
    next_highest = block_highest;
    if (op == OP_CLEAR && block_expanded) begin
      next_highest = '0;
    end
    next_highest[2*quad +: 2] = quad_highest;
  end

  assign need_pool = next_highest[1] || next_highest[3] || next_highest[5] || next_highest[7];
  assign next_pool_valid = need_pool;
  assign next_pool_slot = block_pool_valid ? block_pool_slot : pool_free_slot;
  assign pool_take = state_write && need_pool && !block_pool_valid && pool_free;
  assign pool_return = state_write && !need_pool && block_pool_valid;
  assign expand = state_write && need_pool && !block_pool_valid && !pool_free;

endmodule
