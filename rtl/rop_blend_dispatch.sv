module rop_blend_dispatch
  import rop_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic [2:0]                     source_code,
  input  logic [2:0]                     destination_code,
  input  logic [31:0]                    blend_constant,

  // quad leaving MAT
  input  logic                           load,
  input  logic                           load_blend,
  input  logic [QUAD_ADDR_W-1:0]         load_addr,
  input  logic [QUAD_MASK_W-1:0]         load_mask,
  input  logic [QUAD_PLANES_W-1:0]       load_planes,
  input  logic [QUAD_COLOR_W-1:0]        load_color,
  input  logic [15:0]                    load_fragments,
  input  logic [63:0]                    load_ranks,
  input  logic [31:0]                    load_out_slots,
  input  logic [4:0]                     load_count,
  input  logic [TAG_W-1:0]               load_slot,
  input  logic [POOL_W-1:0]              load_pool_slot,
  input  logic [1:0]                     load_highest,

  // BL1 stage
  input  logic                           bl1_valid,
  input  logic [QUAD_ADDR_W-1:0]         bl1_addr,
  output logic                           bl1_last,
  output logic [QUAD_MASK_W-1:0]         bl1_mask,
  output logic [QUAD_PLANES_W-1:0]       bl1_planes,
  output logic [TAG_W-1:0]               bl1_slot,
  output logic [POOL_W-1:0]              bl1_pool_slot,
  output logic [1:0]                     bl1_highest,

  // lane result registers
  input  logic [BLEND_LANES-1:0]         result_valid,
  input  logic [BLEND_LANES*PIXEL_W-1:0] results,
  input  logic [BLEND_LANES*2-1:0]       result_pixels,
  input  logic [BLEND_LANES*2-1:0]       result_slots,
  output logic [QUAD_ADDR_W-1:0]         result_addr,

  // BL2 lane registers
  output logic [BLEND_LANES-1:0]         lane_valid,
  output logic [BLEND_LANES*PIXEL_W-1:0] lane_source,
  output logic [BLEND_LANES*PIXEL_W-1:0] lane_destination,
  output logic [BLEND_LANES*BLEND_LANES-1:0] lane_bypass,
  output logic [BLEND_LANES*PIXEL_W-1:0] lane_source_factor,
  output logic [BLEND_LANES-1:0]         lane_source_from_alpha,
  output logic [BLEND_LANES-1:0]         lane_source_invert,
  output logic [BLEND_LANES*PIXEL_W-1:0] lane_destination_factor,
  output logic [BLEND_LANES-1:0]         lane_destination_from_alpha,
  output logic [BLEND_LANES-1:0]         lane_destination_invert,
  output logic [BLEND_LANES*2-1:0]       lane_pixel,
  output logic [BLEND_LANES*2-1:0]       lane_slot
);

  logic                     stage_clk;
  logic                     job_clk;
  logic                     pass_clk;
  logic                     hold;
  logic                     result_clk;

  logic [QUAD_COLOR_W-1:0]  color;
  logic [15:0]              fragments;
  logic [63:0]              ranks;
  logic [31:0]              out_slots;
  logic [4:0]               base;
  logic [4:0]               remaining;
  logic [QUAD_ADDR_W-1:0]   pass_addr;

  logic [QUAD_ADDR_W-1:0]   next_addr;
  logic [QUAD_PLANES_W-1:0] next_planes;
  logic [QUAD_PLANES_W-1:0] merged_planes;
  logic                     merge_hit;
  logic [15:0]              result_entry [BLEND_LANES];

  logic                     result_match;
  logic                     pass_match;
  logic [15:0]              override;
  logic [PIXEL_W-1:0]       override_color [16];
  logic [BLEND_LANES-1:0]   bypass_hit [16];
  logic [PIXEL_W-1:0]       current [16];

  // BL1 register, merged with the lane results of the same quad
  assign hold = bl1_valid && !bl1_last;

  rop_clock_gate u_stage_gate (
    .clk(clk),
    .enable(load || hold),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  assign next_addr = hold ? bl1_addr : load_addr;
  assign next_planes = hold ? bl1_planes : load_planes;

  assign merge_hit = result_addr == next_addr;

  for (genvar lane = 0; lane < BLEND_LANES; lane++) begin : g_result
    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      assign result_entry[lane][entry] = result_valid[lane]
                                         && result_pixels[2*lane +: 2] == 2'(entry / 4)
                                         && result_slots[2*lane +: 2] == 2'(entry % 4);
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_merge
    localparam int BASE = 128 * (entry % 4) + 32 * (entry / 4);

    logic [BLEND_LANES-1:0] take;
    logic [PIXEL_W-1:0]     value;

    always_comb begin
      for (int lane = 0; lane < BLEND_LANES; lane++) begin
        take[lane] = result_entry[lane][entry] && merge_hit;
      end
      value = next_planes[BASE +: 32] & {PIXEL_W{~|take}};
      for (int lane = 0; lane < BLEND_LANES; lane++) begin
        value = value | (results[lane*PIXEL_W +: PIXEL_W] & {PIXEL_W{take[lane]}});
      end
    end

    assign merged_planes[BASE +: 32] = value;
  end

  always_ff @(posedge stage_clk) begin
    bl1_planes <= merged_planes;
    if (!hold) begin
      bl1_mask <= load_mask;
      bl1_slot <= load_slot;
      bl1_pool_slot <= load_pool_slot;
      bl1_highest <= load_highest;
    end
  end

  // lane jobs, loaded for blends only
  // Other quads leave them stale, which is safe because their fragment count of zero keeps every
  // lane idle.
  rop_clock_gate u_job_gate (
    .clk(clk),
    .enable(load && load_blend),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    color <= load_color;
    fragments <= load_fragments;
    ranks <= load_ranks;
    out_slots <= load_out_slots;
  end

  // pass counter
  always_ff @(posedge clk) begin
    if (reset) begin
      base <= '0;
      remaining <= '0;
      bl1_last <= 1'b0;
    end else if (!hold) begin
      base <= '0;
      remaining <= load_count;
      bl1_last <= load_count <= 5'(BLEND_LANES);
    end else begin
      base <= base + 5'(BLEND_LANES);
      remaining <= remaining - 5'(BLEND_LANES);
      bl1_last <= remaining <= 5'(2 * BLEND_LANES);
    end
  end

  // destination per (pixel, slot): a result in the lane registers wins over the plane register
  assign result_match = result_addr == bl1_addr;
  assign pass_match = pass_addr == bl1_addr;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic [BLEND_LANES-1:0] take;

    always_comb begin
      override_color[entry] = '0;
      for (int lane = 0; lane < BLEND_LANES; lane++) begin
        take[lane] = result_entry[lane][entry] && result_match;
        override_color[entry] = override_color[entry] | (results[lane*PIXEL_W +: PIXEL_W] & {PIXEL_W{take[lane]}});
      end
    end

    assign override[entry] = |take;
    assign current[entry] = override[entry] ? override_color[entry] : bl1_planes[128*(entry % 4) + 32*(entry / 4) +: 32];

    // the older fragment of the same pixel and slot is in BL2 now
    for (genvar lane = 0; lane < BLEND_LANES; lane++) begin : g_bypass
      assign bypass_hit[entry][lane] = lane_valid[lane] && pass_match
                                       && lane_pixel[2*lane +: 2] == 2'(entry / 4)
                                       && lane_slot[2*lane +: 2] == 2'(entry % 4);
    end
  end

  // jobs onto lanes by rank
  rop_clock_gate u_pass_gate (
    .clk(clk),
    .enable(bl1_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_addr <= bl1_addr;
  end

  for (genvar lane = 0; lane < BLEND_LANES; lane++) begin : g_lane
    logic                   lane_clk;
    logic                   active;
    logic [15:0]            pick;
    logic [4:0]             target;
    logic [PIXEL_W-1:0]     source;
    logic [PIXEL_W-1:0]     destination;
    logic [BLEND_LANES-1:0] bypass;
    logic [1:0]             pixel;
    logic [1:0]             slot;
    logic [PIXEL_W-1:0]     source_factor;
    logic [PIXEL_W-1:0]     destination_factor;
    logic [PIXEL_W-1:0]     source_q;
    logic [PIXEL_W-1:0]     destination_q;
    logic [BLEND_LANES-1:0] bypass_q;
    logic [PIXEL_W-1:0]     source_factor_q;
    logic                   source_from_alpha_q;
    logic                   source_invert_q;
    logic [PIXEL_W-1:0]     destination_factor_q;
    logic                   destination_from_alpha_q;
    logic                   destination_invert_q;
    logic [1:0]             pixel_q;
    logic [1:0]             slot_q;

    assign active = bl1_valid && remaining > 5'(lane);
    assign target = base + 5'(lane);

    for (genvar entry = 0; entry < 16; entry++) begin : g_pick
      assign pick[entry] = fragments[entry] && {1'b0, ranks[4*entry +: 4]} == target;
    end

    always_comb begin
      source = '0;
      destination = '0;
      bypass = '0;
      pixel = '0;
      slot = '0;
      for (int entry = 0; entry < 16; entry++) begin
        destination = destination | (current[entry] & {PIXEL_W{pick[entry]}});
        bypass = bypass | (bypass_hit[entry] & {BLEND_LANES{pick[entry]}});
        pixel = pixel | (2'(entry / 4) & {2{pick[entry]}});
        slot = slot | (out_slots[2*entry +: 2] & {2{pick[entry]}});
      end
      for (int p = 0; p < 4; p++) begin
        source = source | (color[32*p +: 32] & {PIXEL_W{|pick[4*p +: 4]}});
      end
    end

    // factors that need no destination
    always_comb begin
      case (source_code)
        FACTOR_ONE: source_factor = '1;
        FACTOR_SRC_ALPHA: source_factor = {4{source[31:24]}};
        FACTOR_INV_SRC_ALPHA: source_factor = {4{~source[31:24]}};
        FACTOR_CONSTANT: source_factor = blend_constant;
        FACTOR_INV_CONSTANT: source_factor = ~blend_constant;
        default: source_factor = '0;
      endcase
    end

    always_comb begin
      case (destination_code)
        FACTOR_ONE: destination_factor = '1;
        FACTOR_SRC_ALPHA: destination_factor = {4{source[31:24]}};
        FACTOR_INV_SRC_ALPHA: destination_factor = {4{~source[31:24]}};
        FACTOR_CONSTANT: destination_factor = blend_constant;
        FACTOR_INV_CONSTANT: destination_factor = ~blend_constant;
        default: destination_factor = '0;
      endcase
    end

    rop_clock_gate u_lane_gate (
      .clk(clk),
      .enable(active),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      source_q <= source;
      destination_q <= destination;
      bypass_q <= bypass;
      source_factor_q <= source_factor;
      source_from_alpha_q <= source_code == FACTOR_DST_ALPHA || source_code == FACTOR_INV_DST_ALPHA;
      source_invert_q <= source_code == FACTOR_INV_DST_ALPHA;
      destination_factor_q <= destination_factor;
      destination_from_alpha_q <= destination_code == FACTOR_DST_ALPHA || destination_code == FACTOR_INV_DST_ALPHA;
      destination_invert_q <= destination_code == FACTOR_INV_DST_ALPHA;
      pixel_q <= pixel;
      slot_q <= slot;
    end

    assign lane_source[lane*PIXEL_W +: PIXEL_W] = source_q;
    assign lane_destination[lane*PIXEL_W +: PIXEL_W] = destination_q;
    assign lane_bypass[lane*BLEND_LANES +: BLEND_LANES] = bypass_q;
    assign lane_source_factor[lane*PIXEL_W +: PIXEL_W] = source_factor_q;
    assign lane_source_from_alpha[lane] = source_from_alpha_q;
    assign lane_source_invert[lane] = source_invert_q;
    assign lane_destination_factor[lane*PIXEL_W +: PIXEL_W] = destination_factor_q;
    assign lane_destination_from_alpha[lane] = destination_from_alpha_q;
    assign lane_destination_invert[lane] = destination_invert_q;
    assign lane_pixel[2*lane +: 2] = pixel_q;
    assign lane_slot[2*lane +: 2] = slot_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= active;
      end
    end
  end

  // address of the quad whose results are in the lane result registers
  rop_clock_gate u_result_gate (
    .clk(clk),
    .enable(|lane_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_addr <= pass_addr;
  end

endmodule
