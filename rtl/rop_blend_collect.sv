module rop_blend_collect
  import rop_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // stage occupancy from the scoreboard
  input  logic                           bl1_valid,
  input  logic                           bl1_last,
  input  logic                           bl2_valid,
  input  logic                           mrg_valid,
  input  logic                           mrg_resolve,
  input  logic                           wr1_load,
  input  logic                           wr2_load,
  input  logic [QUAD_ADDR_W-1:0]         bl1_addr,
  input  logic [QUAD_ADDR_W-1:0]         bl2_addr,
  input  logic [QUAD_ADDR_W-1:0]         mrg_addr,

  // BL1 register
  input  logic [QUAD_MASK_W-1:0]         bl1_mask,
  input  logic [QUAD_PLANES_W-1:0]       bl1_planes,
  input  logic [TAG_W-1:0]               bl1_slot,
  input  logic [POOL_W-1:0]              bl1_pool_slot,
  input  logic [1:0]                     bl1_highest,

  // lane result registers
  input  logic [BLEND_LANES-1:0]         result_valid,
  input  logic [BLEND_LANES*PIXEL_W-1:0] results,
  input  logic [BLEND_LANES*2-1:0]       result_pixels,
  input  logic [BLEND_LANES*2-1:0]       result_slots,
  input  logic [QUAD_ADDR_W-1:0]         result_addr,

  // resolve of the quad in MRG
  input  logic [QUAD_COLOR_W-1:0]        resolve_pixels,

  output logic [QUAD_MASK_W-1:0]         bl2_mask,
  output logic [QUAD_PLANES_W-1:0]       bl2_planes,
  output logic [QUAD_MASK_W-1:0]         mrg_mask,
  output logic [QUAD_PLANES_W-1:0]       mrg_planes,
  output logic [QUAD_MASK_W-1:0]         wr_mask,
  output logic [QUAD_PLANES_W-1:0]       wr_planes,
  output logic [TAG_W-1:0]               wr_slot,
  output logic [POOL_W-1:0]              wr_pool_slot,
  output logic [1:0]                     wr_highest,
  output logic [QUAD_COLOR_W-1:0]        wr_resolve_pixels,
  output logic [QUAD_MASK_W-1:0]         wr1_mask,
  output logic [QUAD_PLANES_W-1:0]       wr1_planes,
  output logic [QUAD_MASK_W-1:0]         wr2_mask,
  output logic [QUAD_PLANES_W-1:0]       wr2_planes
);

  // Planes 2 and 3 of a stage are clocked only for a quad whose highest slot is 2 or 3. A quad
  // below that never reads, writes or forwards them, since no sample of it names those slots.
  localparam int LOWER_W = QUAD_PLANES_W / 2;

  logic                     bl2_clk;
  logic                     mrg_clk;
  logic                     wr_clk;
  logic                     wr1_clk;
  logic                     wr2_clk;
  logic                     resolve_clk;
  logic                     bl2_upper_clk;
  logic                     mrg_upper_clk;
  logic                     wr_upper_clk;
  logic                     wr1_upper_clk;
  logic                     wr2_upper_clk;
  logic                     wr1_upper;
  logic [LOWER_W-1:0]       bl2_lower_planes;
  logic [LOWER_W-1:0]       bl2_upper_planes;
  logic [LOWER_W-1:0]       mrg_lower_planes;
  logic [LOWER_W-1:0]       mrg_upper_planes;
  logic [LOWER_W-1:0]       wr_lower_planes;
  logic [LOWER_W-1:0]       wr_upper_planes;
  logic [LOWER_W-1:0]       wr1_lower_planes;
  logic [LOWER_W-1:0]       wr1_upper_planes;
  logic [LOWER_W-1:0]       wr2_lower_planes;
  logic [LOWER_W-1:0]       wr2_upper_planes;

  logic [TAG_W-1:0]         bl2_slot;
  logic [POOL_W-1:0]        bl2_pool_slot;
  logic [1:0]               bl2_highest;
  logic [TAG_W-1:0]         mrg_slot;
  logic [POOL_W-1:0]        mrg_pool_slot;
  logic [1:0]               mrg_highest;

  logic [QUAD_PLANES_W-1:0] bl2_merged;
  logic [QUAD_PLANES_W-1:0] mrg_merged;
  logic [QUAD_PLANES_W-1:0] wr_merged;

  // lane results land in every register of the same quad, by pixel and slot
  logic [15:0]            result_entry [BLEND_LANES];
  logic                   bl2_hit;
  logic                   mrg_hit;
  logic                   wr_hit;

  assign bl2_hit = result_addr == bl1_addr;
  assign mrg_hit = result_addr == bl2_addr;
  assign wr_hit = result_addr == mrg_addr;

  for (genvar lane = 0; lane < BLEND_LANES; lane++) begin : g_result
    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      assign result_entry[lane][entry] = result_valid[lane]
                                         && result_pixels[2*lane +: 2] == 2'(entry / 4)
                                         && result_slots[2*lane +: 2] == 2'(entry % 4);
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_merge
    localparam int BASE = 128 * (entry % 4) + 32 * (entry / 4);

    logic [BLEND_LANES-1:0] bl2_take;
    logic [BLEND_LANES-1:0] mrg_take;
    logic [BLEND_LANES-1:0] wr_take;
    logic [PIXEL_W-1:0]     bl2_value;
    logic [PIXEL_W-1:0]     mrg_value;
    logic [PIXEL_W-1:0]     wr_value;

    always_comb begin
      for (int lane = 0; lane < BLEND_LANES; lane++) begin
        bl2_take[lane] = result_entry[lane][entry] && bl2_hit;
        mrg_take[lane] = result_entry[lane][entry] && mrg_hit;
        wr_take[lane] = result_entry[lane][entry] && wr_hit;
      end
      bl2_value = bl1_planes[BASE +: 32] & {PIXEL_W{~|bl2_take}};
      mrg_value = bl2_planes[BASE +: 32] & {PIXEL_W{~|mrg_take}};
      wr_value = mrg_planes[BASE +: 32] & {PIXEL_W{~|wr_take}};
      for (int lane = 0; lane < BLEND_LANES; lane++) begin
        bl2_value = bl2_value | (results[lane*PIXEL_W +: PIXEL_W] & {PIXEL_W{bl2_take[lane]}});
        mrg_value = mrg_value | (results[lane*PIXEL_W +: PIXEL_W] & {PIXEL_W{mrg_take[lane]}});
        wr_value = wr_value | (results[lane*PIXEL_W +: PIXEL_W] & {PIXEL_W{wr_take[lane]}});
      end
    end

    assign bl2_merged[BASE +: 32] = bl2_value;
    assign mrg_merged[BASE +: 32] = mrg_value;
    assign wr_merged[BASE +: 32] = wr_value;
  end

  // BL2
  rop_clock_gate u_bl2_gate (
    .clk(clk),
    .enable(bl1_valid && bl1_last),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(bl2_clk)
  );

  rop_clock_gate u_bl2_upper_gate (
    .clk(clk),
    .enable(bl1_valid && bl1_last && bl1_highest[1]),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(bl2_upper_clk)
  );

  always_ff @(posedge bl2_clk) begin
    bl2_mask <= bl1_mask;
    bl2_lower_planes <= bl2_merged[LOWER_W-1:0];
    bl2_slot <= bl1_slot;
    bl2_pool_slot <= bl1_pool_slot;
    bl2_highest <= bl1_highest;
  end

  always_ff @(posedge bl2_upper_clk) begin
    bl2_upper_planes <= bl2_merged[QUAD_PLANES_W-1:LOWER_W];
  end

  // MRG
  rop_clock_gate u_mrg_gate (
    .clk(clk),
    .enable(bl2_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(mrg_clk)
  );

  rop_clock_gate u_mrg_upper_gate (
    .clk(clk),
    .enable(bl2_valid && bl2_highest[1]),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(mrg_upper_clk)
  );

  always_ff @(posedge mrg_clk) begin
    mrg_mask <= bl2_mask;
    mrg_lower_planes <= mrg_merged[LOWER_W-1:0];
    mrg_slot <= bl2_slot;
    mrg_pool_slot <= bl2_pool_slot;
    mrg_highest <= bl2_highest;
  end

  always_ff @(posedge mrg_upper_clk) begin
    mrg_upper_planes <= mrg_merged[QUAD_PLANES_W-1:LOWER_W];
  end

  // WR
  rop_clock_gate u_wr_gate (
    .clk(clk),
    .enable(mrg_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(wr_clk)
  );

  rop_clock_gate u_wr_upper_gate (
    .clk(clk),
    .enable(mrg_valid && mrg_highest[1]),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(wr_upper_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_mask <= mrg_mask;
    wr_lower_planes <= wr_merged[LOWER_W-1:0];
    wr_slot <= mrg_slot;
    wr_pool_slot <= mrg_pool_slot;
    wr_highest <= mrg_highest;
  end

  always_ff @(posedge wr_upper_clk) begin
    wr_upper_planes <= wr_merged[QUAD_PLANES_W-1:LOWER_W];
  end

  rop_clock_gate u_resolve_gate (
    .clk(clk),
    .enable(mrg_valid && mrg_resolve),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    wr_resolve_pixels <= resolve_pixels;
  end

  // kept for forwarding until the macro write is visible to a read, and only while a quad that
  // may forward from them is in TAG, RDT or MAT
  rop_clock_gate u_wr1_gate (
    .clk(clk),
    .enable(wr1_load),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(wr1_clk)
  );

  rop_clock_gate u_wr1_upper_gate (
    .clk(clk),
    .enable(wr1_load && wr_highest[1]),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(wr1_upper_clk)
  );

  always_ff @(posedge wr1_clk) begin
    wr1_mask <= wr_mask;
    wr1_lower_planes <= wr_planes[LOWER_W-1:0];
    wr1_upper <= wr_highest[1];
  end

  always_ff @(posedge wr1_upper_clk) begin
    wr1_upper_planes <= wr_planes[QUAD_PLANES_W-1:LOWER_W];
  end

  rop_clock_gate u_wr2_gate (
    .clk(clk),
    .enable(wr2_load),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(wr2_clk)
  );

  rop_clock_gate u_wr2_upper_gate (
    .clk(clk),
    .enable(wr2_load && wr1_upper),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(wr2_upper_clk)
  );

  always_ff @(posedge wr2_clk) begin
    wr2_mask <= wr1_mask;
    wr2_lower_planes <= wr1_planes[LOWER_W-1:0];
  end

  always_ff @(posedge wr2_upper_clk) begin
    wr2_upper_planes <= wr1_planes[QUAD_PLANES_W-1:LOWER_W];
  end

  assign bl2_planes = {bl2_upper_planes, bl2_lower_planes};
  assign mrg_planes = {mrg_upper_planes, mrg_lower_planes};
  assign wr_planes = {wr_upper_planes, wr_lower_planes};
  assign wr1_planes = {wr1_upper_planes, wr1_lower_planes};
  assign wr2_planes = {wr2_upper_planes, wr2_lower_planes};

endmodule
