module rop_blend_lane
  import rop_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // BL2 inputs, from the dispatch registers
  input  logic                           valid,
  input  logic [PIXEL_W-1:0]             source,
  input  logic [PIXEL_W-1:0]             destination,
  input  logic [BLEND_LANES-1:0]         bypass,
  input  logic [PIXEL_W-1:0]             source_factor,
  input  logic                           source_from_alpha,
  input  logic                           source_invert,
  input  logic [PIXEL_W-1:0]             destination_factor,
  input  logic                           destination_from_alpha,
  input  logic                           destination_invert,
  input  logic [1:0]                     pixel,
  input  logic [1:0]                     slot,

  // result registers of every lane
  input  logic [BLEND_LANES*PIXEL_W-1:0] lane_results,

  output logic                           result_valid,
  output logic [PIXEL_W-1:0]             result,
  output logic [1:0]                     result_pixel,
  output logic [1:0]                     result_slot
);

  logic                 gated_clk;
  logic [PIXEL_W-1:0]   bypass_color;
  logic [PIXEL_W-1:0]   current;
  logic [7:0]           current_alpha;
  logic [PIXEL_W-1:0]   blended;

  // bypass from the result register that holds the older fragment
  always_comb begin
    bypass_color = '0;
    for (int lane = 0; lane < BLEND_LANES; lane++) begin
      bypass_color = bypass_color | (lane_results[lane*PIXEL_W +: PIXEL_W] & {PIXEL_W{bypass[lane]}});
    end
  end

  assign current = bypass_color | (destination & {PIXEL_W{~|bypass}});
  assign current_alpha = current[31:24];

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [7:0]  source_channel;
    logic [7:0]  destination_channel;
    logic [7:0]  source_weight;
    logic [7:0]  destination_weight;
    logic [7:0]  source_carry;
    logic [7:0]  destination_carry;
    logic [16:0] sum;

    assign source_channel = source[8*channel +: 8];
    assign destination_channel = current[8*channel +: 8];

    assign source_weight = source_from_alpha ? (current_alpha ^ {8{source_invert}}) : source_factor[8*channel +: 8];
    assign destination_weight = destination_from_alpha ? (current_alpha ^ {8{destination_invert}}) : destination_factor[8*channel +: 8];

    // F' = F + (F >> 7) enters the sum as one more partial product row
    assign source_carry = source_channel & {8{source_weight[7]}};
    assign destination_carry = destination_channel & {8{destination_weight[7]}};

    assign sum = {9'd0, source_channel} * {9'd0, source_weight}
               + {9'd0, destination_channel} * {9'd0, destination_weight}
               + {9'd0, source_carry}
               + {9'd0, destination_carry}
               + 17'd128;

    assign blended[8*channel +: 8] = sum[16] ? 8'hff : 8'(sum >> 8);
  end

  // lane result register
  rop_clock_gate u_result_gate (
    .clk(clk),
    .enable(valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    result <= blended;
    result_pixel <= pixel;
    result_slot <= slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid;
    end
  end

endmodule
