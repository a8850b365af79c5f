module rop_resolve
  import rop_pkg::*;
(
  input  logic                     enable,
  input  logic [QUAD_MASK_W-1:0]   mask,
  input  logic [QUAD_PLANES_W-1:0] planes,
  output logic [QUAD_COLOR_W-1:0]  pixels
);

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    logic [PIXEL_W-1:0] fragments [4];
    logic [PIXEL_W-1:0] samples [4];

    for (genvar plane = 0; plane < 4; plane++) begin : g_plane
      assign fragments[plane] = planes[PLANE_QUAD_W*plane + PIXEL_W*pixel +: PIXEL_W];
    end

    // samples through the mask
    // Without enable no plane is selected, so the adders stay still while other quads pass MRG.
    for (genvar sample = 0; sample < 4; sample++) begin : g_sample
      always_comb begin
        samples[sample] = '0;
        for (int plane = 0; plane < 4; plane++) begin
          samples[sample] |= fragments[plane] & {PIXEL_W{enable && mask[8*pixel + 2*sample +: 2] == 2'(plane)}};
        end
      end
    end

    // rounded average a channel
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      logic [9:0] sum;
      assign sum = 10'(samples[0][8*channel +: 8])
                 + 10'(samples[1][8*channel +: 8])
                 + 10'(samples[2][8*channel +: 8])
                 + 10'(samples[3][8*channel +: 8])
                 + 10'd2;
      assign pixels[PIXEL_W*pixel + 8*channel +: 8] = 8'(sum >> 2);
    end
  end

endmodule
