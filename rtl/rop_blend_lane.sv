module rop_blend_lane
  import rop_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // BL2 inputs, from the dispatch registers
  input  logic                           valid,
  input  logic [PIXEL_W-1:0]             source,
  input  logic [PIXEL_W-1:0]             source_factor,
  input  logic [PIXEL_W-1:0]             destination,
  input  logic [BLEND_LANES-1:0]         bypass,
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

  localparam int CANDIDATES = BLEND_LANES + 1;

  logic                 gated_clk;
  logic [CANDIDATES-1:0] pick;
  logic [PIXEL_W-1:0]   candidate [CANDIDATES];
  logic [4:0]           source_alpha_digit [4];
  logic [4:0]           destination_alpha_digit [4];
  logic [PIXEL_W-1:0]   blended;

  // one-hot radix-4 digit, the top bit of the factor added to the lowest digit
  function automatic logic [4:0] digit(input logic [7:0] factor, input int position);
    logic [2:0] value;
    if (position == 0) begin
      value = 3'(factor[1:0]) + 3'(factor[7]);
    end else begin
      value = 3'(factor[2*position +: 2]);
    end
    for (int index = 0; index < 5; index++) begin
      digit[index] = value == 3'(index);
    end
  endfunction

  function automatic logic [16:0] majority(input logic [16:0] first, input logic [16:0] second,
                                           input logic [16:0] third);
    majority = (first & second) | (first & third) | (second & third);
  endfunction

  // sum and carry of four rows, the carry between columns taken from the first three rows only
  function automatic logic [33:0] compress(input logic [16:0] first, input logic [16:0] second,
                                           input logic [16:0] third, input logic [16:0] fourth);
    logic [16:0] partial;
    logic [16:0] transfer;
    partial = first ^ second ^ third;
    transfer = majority(first, second, third) << 1;
    compress = {majority(partial, fourth, transfer) << 1, partial ^ (fourth ^ transfer)};
  endfunction

  // The final add is a written-out Kogge-Stone prefix, so that mapping cannot fall back to a
  // ripple carry on this loop.
  function automatic logic [16:0] prefix_add(input logic [16:0] first, input logic [16:0] second);
    logic [16:0] generate_bits;
    logic [16:0] propagate_bits;
    logic [16:0] carry_generate;
    logic [16:0] carry_propagate;
    generate_bits = first & second;
    propagate_bits = first ^ second;
    carry_generate = generate_bits;
    carry_propagate = propagate_bits;
    for (int span = 1; span < 17; span = span * 2) begin
      for (int index = 16; index >= span; index--) begin
        carry_generate[index] = carry_generate[index] | (carry_propagate[index] & carry_generate[index - span]);
        carry_propagate[index] = carry_propagate[index] & carry_propagate[index - span];
      end
    end
    prefix_add = propagate_bits ^ {carry_generate[15:0], 1'b0};
  endfunction

  // destination candidates: the result registers for the bypass, else the BL1 destination
  assign pick = {~|bypass, bypass};

  for (genvar index = 0; index < CANDIDATES; index++) begin : g_candidate
    if (index < BLEND_LANES) begin : g_result
      assign candidate[index] = lane_results[index*PIXEL_W +: PIXEL_W];
    end else begin : g_destination
      assign candidate[index] = destination;
    end
  end

  // Digits of the alpha factors and three times each channel are formed for every candidate, so
  // the bypass select comes after them and the loop starts at the partial-product rows.
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      source_alpha_digit[position] = '0;
      destination_alpha_digit[position] = '0;
      for (int index = 0; index < CANDIDATES; index++) begin
        source_alpha_digit[position] = source_alpha_digit[position]
                                       | (digit(candidate[index][31:24] ^ {8{source_invert}}, position) & {5{pick[index]}});
        destination_alpha_digit[position] = destination_alpha_digit[position]
                                | (digit(candidate[index][31:24] ^ {8{destination_invert}}, position) & {5{pick[index]}});
      end
    end
  end

  // Both products are radix 4 with the rounding constant in the lowest source row, so the loop
  // sees eight rows and two levels of 4:2 compressors. A factor without the destination alpha
  // comes from BL1 and only its digits are formed here.
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [7:0]  source_channel;
    logic [7:0]  destination_channel;
    logic [9:0]  destination_triple;
    logic [16:0] source_multiple [5];
    logic [16:0] source_rounded [5];
    logic [16:0] destination_multiple [5];
    logic [4:0]  source_digit [4];
    logic [4:0]  destination_digit [4];
    logic [16:0] rows [8];
    logic [16:0] level1 [4];
    logic [16:0] level2 [2];
    logic [16:0] sum;

    assign source_channel = source[8*channel +: 8];

    always_comb begin
      destination_channel = '0;
      destination_triple = '0;
      for (int index = 0; index < CANDIDATES; index++) begin
        destination_channel = destination_channel | (candidate[index][8*channel +: 8] & {8{pick[index]}});
        destination_triple = destination_triple
                             | ((10'(candidate[index][8*channel +: 8]) + {1'b0, candidate[index][8*channel +: 8], 1'b0})
                                & {10{pick[index]}});
      end
    end

    for (genvar position = 0; position < 4; position++) begin : g_digit
      assign source_digit[position] = source_from_alpha ? source_alpha_digit[position]
                                                        : digit(source_factor[8*channel +: 8], position);
      assign destination_digit[position] = destination_from_alpha ? destination_alpha_digit[position]
                                                                  : digit(destination_factor[8*channel +: 8], position);
    end

    // multiples of each operand, the source ones with the rounding constant for the lowest row
    assign source_multiple[0] = '0;
    assign source_multiple[1] = 17'(source_channel);
    assign source_multiple[2] = 17'(source_channel) << 1;
    assign source_multiple[3] = 17'(source_channel) + (17'(source_channel) << 1);
    assign source_multiple[4] = 17'(source_channel) << 2;
    assign destination_multiple[0] = '0;
    assign destination_multiple[1] = 17'(destination_channel);
    assign destination_multiple[2] = 17'(destination_channel) << 1;
    assign destination_multiple[3] = 17'(destination_triple);
    assign destination_multiple[4] = 17'(destination_channel) << 2;

    for (genvar multiple = 0; multiple < 5; multiple++) begin : g_rounded
      assign source_rounded[multiple] = source_multiple[multiple] + 17'd128;
    end

    always_comb begin
      rows[0] = '0;
      rows[4] = '0;
      for (int multiple = 0; multiple < 5; multiple++) begin
        rows[0] = rows[0] | (source_rounded[multiple] & {17{source_digit[0][multiple]}});
        rows[4] = rows[4] | (destination_multiple[multiple] & {17{destination_digit[0][multiple]}});
      end
      for (int position = 1; position < 4; position++) begin
        rows[position] = '0;
        rows[4 + position] = '0;
        for (int multiple = 1; multiple < 4; multiple++) begin
          rows[position] = rows[position]
                           | ((source_multiple[multiple] << (2*position))
                              & {17{source_digit[position][multiple]}});
          rows[4 + position] = rows[4 + position]
                               | ((destination_multiple[multiple] << (2*position))
                                  & {17{destination_digit[position][multiple]}});
        end
      end
    end

    // two levels of 4:2 compressors, exact modulo 2^17 because the sum stays below 2^17
    for (genvar group = 0; group < 2; group++) begin : g_level1
      assign {level1[2*group + 1], level1[2*group]} = compress(rows[4*group], rows[4*group + 1],
                                                              rows[4*group + 2], rows[4*group + 3]);
    end

    assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2], level1[3]);

    assign sum = prefix_add(level2[0], level2[1]);

    assign blended[8*channel +: 8] = sum[16] ? 8'hff : sum[15:8];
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
