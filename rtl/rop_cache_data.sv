module rop_cache_data
  import rop_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // read in TAG
  input  logic                     read,
  input  logic [TAG_W-1:0]         read_slot,
  input  logic [1:0]               read_quad,
  input  logic [2:0]               read_planes,
  input  logic [POOL_W-1:0]        read_pool_slot,
  input  logic                     hold,

  // read data registers, loaded at the end of RDT and while a quad waits in MAT
  input  logic                     capture,
  input  logic                     capture_odd,
  input  logic                     capture_expanded,
  input  logic [QUAD_PLANES_W-1:0] expanded_data,
  input  logic                     reload,
  input  logic [QUAD_MASK_W-1:0]   reload_mask,
  input  logic [QUAD_PLANES_W-1:0] reload_planes,
  output logic [QUAD_MASK_W-1:0]   base_mask,
  output logic [QUAD_PLANES_W-1:0] base_planes,

  // write in WR
  input  logic                     write,
  input  logic [TAG_W-1:0]         write_slot,
  input  logic [1:0]               write_quad,
  input  logic [1:0]               write_highest,
  input  logic [POOL_W-1:0]        write_pool_slot,
  input  logic [QUAD_MASK_W-1:0]   write_mask,
  input  logic [QUAD_PLANES_W-1:0] write_planes,

  // fill and write-back engine, only while the pipeline is empty
  input  logic                     cache_rd_valid,
  input  logic [TAG_W-1:0]         cache_rd_tag_slot,
  input  logic [1:0]               cache_rd_quad,
  input  logic [POOL_W-1:0]        cache_rd_pool_slot,
  input  logic [2:0]               cache_rd_planes,
  output logic [QUAD_MASK_W-1:0]   cache_rd_mask,
  output logic [QUAD_PLANES_W-1:0] cache_rd_data,
  input  logic                     cache_wr_valid,
  input  logic [TAG_W-1:0]         cache_wr_tag_slot,
  input  logic [1:0]               cache_wr_quad,
  input  logic [POOL_W-1:0]        cache_wr_pool_slot,
  input  logic [2:0]               cache_wr_planes,
  input  logic [QUAD_MASK_W-1:0]   cache_wr_mask,
  input  logic [QUAD_PLANES_W-1:0] cache_wr_data
);

  localparam int LOWER_W = QUAD_PLANES_W / 2;

  logic                     read_enable;
  logic [TAG_W-1:0]         read_tag;
  logic [1:0]               read_index;
  logic [2:0]               read_count;
  logic [POOL_W-1:0]        read_pool;

  logic                     write_enable;
  logic [TAG_W-1:0]         write_tag;
  logic [1:0]               write_index;
  logic [2:0]               write_count;
  logic [POOL_W-1:0]        write_pool;
  logic [QUAD_MASK_W-1:0]   write_mask_data;
  logic [QUAD_PLANES_W-1:0] write_data;

  logic [63:0]              mask_word;
  logic [QUAD_PLANES_W-1:0] read_data;
  logic [63:0]              mask_bits;

  logic                     held_stale;
  logic [TAG_W-1:0]         held_tag;
  logic [1:0]               held_index;
  logic [2:0]               held_count;
  logic [POOL_W-1:0]        held_pool;
  logic                     reread;
  logic [TAG_W-1:0]         track_tag;
  logic [1:0]               track_index;
  logic                     track_write;

  logic                     engine_read;
  logic                     engine_odd;
  logic                     odd;
  logic                     load;
  logic                     base_clk;
  logic                     upper_clk;
  logic                     pool_read;
  logic                     upper_load;
  logic [LOWER_W-1:0]       lower_planes;
  logic [LOWER_W-1:0]       upper_planes;

  // The macro output holds a quad's data while it waits in RDT. A write to the same quad in
  // that time is not seen by forwarding once the writer has passed WR+2, so the quad reads
  // again in the next cycle that it still waits, with the planes that the write left.
  assign track_tag = read ? read_slot : held_tag;
  assign track_index = read ? read_quad : held_index;
  assign track_write = write && write_slot == track_tag && write_quad == track_index;
  assign reread = hold && held_stale;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_stale <= 1'b0;
    end else begin
      held_stale <= (read || hold) && track_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      held_tag <= read_slot;
      held_index <= read_quad;
      held_count <= read_planes;
      held_pool <= read_pool_slot;
    end
    if ((read || hold) && track_write) begin
      held_count <= {1'b0, write_highest} + 3'd1;
      held_pool <= write_pool_slot;
    end
  end

  assert property (@(posedge clk) reset || !(read && (reread || cache_rd_valid)));
  assert property (@(posedge clk) reset || !(write && cache_wr_valid));

  // read port: engine, quad in TAG, or quad waiting in RDT
  assign read_enable = read || cache_rd_valid || reread;
  assign read_tag = cache_rd_valid ? cache_rd_tag_slot : reread ? held_tag : read_slot;
  assign read_index = cache_rd_valid ? cache_rd_quad : reread ? held_index : read_quad;
  assign read_count = cache_rd_valid ? cache_rd_planes : reread ? held_count : read_planes;
  assign read_pool = cache_rd_valid ? cache_rd_pool_slot : reread ? held_pool : read_pool_slot;

  // write port, engine when it writes
  assign write_enable = write || cache_wr_valid;
  assign write_tag = cache_wr_valid ? cache_wr_tag_slot : write_slot;
  assign write_index = cache_wr_valid ? cache_wr_quad : write_quad;
  assign write_count = cache_wr_valid ? cache_wr_planes : {1'b0, write_highest} + 3'd1;
  assign write_pool = cache_wr_valid ? cache_wr_pool_slot : write_pool_slot;
  assign write_mask_data = cache_wr_valid ? cache_wr_mask : write_mask;
  assign write_data = cache_wr_valid ? cache_wr_data : write_planes;

  assign mask_bits = write_index[0] ? {32'hffff_ffff, 32'h0} : {32'h0, 32'hffff_ffff};

  // macros
  rop_sram_1r1w #(.DEPTH(64)) u_mask (
    .clk(clk),
    .read_enable(read_enable),
    .read_addr({read_tag, read_index[1]}),
    .read_data(mask_word),
    .write_enable(write_enable),
    .write_addr({write_tag, write_index[1]}),
    .write_data({write_mask_data, write_mask_data}),
    .write_mask(mask_bits)
  );

  rop_sram_1r1w #(.DEPTH(128)) u_plane0_lo (
    .clk(clk),
    .read_enable(read_enable),
    .read_addr({read_tag, read_index}),
    .read_data(read_data[63:0]),
    .write_enable(write_enable),
    .write_addr({write_tag, write_index}),
    .write_data(write_data[63:0]),
    .write_mask('1)
  );

  rop_sram_1r1w #(.DEPTH(128)) u_plane0_hi (
    .clk(clk),
    .read_enable(read_enable),
    .read_addr({read_tag, read_index}),
    .read_data(read_data[127:64]),
    .write_enable(write_enable),
    .write_addr({write_tag, write_index}),
    .write_data(write_data[127:64]),
    .write_mask('1)
  );

  rop_sram_1r1w #(.DEPTH(128)) u_plane1_lo (
    .clk(clk),
    .read_enable(read_enable && read_count >= 3'd2),
    .read_addr({read_tag, read_index}),
    .read_data(read_data[191:128]),
    .write_enable(write_enable && write_count >= 3'd2),
    .write_addr({write_tag, write_index}),
    .write_data(write_data[191:128]),
    .write_mask('1)
  );

  rop_sram_1r1w #(.DEPTH(128)) u_plane1_hi (
    .clk(clk),
    .read_enable(read_enable && read_count >= 3'd2),
    .read_addr({read_tag, read_index}),
    .read_data(read_data[255:192]),
    .write_enable(write_enable && write_count >= 3'd2),
    .write_addr({write_tag, write_index}),
    .write_data(write_data[255:192]),
    .write_mask('1)
  );

  rop_sram_1r1w #(.DEPTH(64)) u_pool2_lo (
    .clk(clk),
    .read_enable(read_enable && read_count >= 3'd3),
    .read_addr({read_pool, read_index}),
    .read_data(read_data[319:256]),
    .write_enable(write_enable && write_count >= 3'd3),
    .write_addr({write_pool, write_index}),
    .write_data(write_data[319:256]),
    .write_mask('1)
  );

  rop_sram_1r1w #(.DEPTH(64)) u_pool2_hi (
    .clk(clk),
    .read_enable(read_enable && read_count >= 3'd3),
    .read_addr({read_pool, read_index}),
    .read_data(read_data[383:320]),
    .write_enable(write_enable && write_count >= 3'd3),
    .write_addr({write_pool, write_index}),
    .write_data(write_data[383:320]),
    .write_mask('1)
  );

  rop_sram_1r1w #(.DEPTH(64)) u_pool3_lo (
    .clk(clk),
    .read_enable(read_enable && read_count == 3'd4),
    .read_addr({read_pool, read_index}),
    .read_data(read_data[447:384]),
    .write_enable(write_enable && write_count == 3'd4),
    .write_addr({write_pool, write_index}),
    .write_data(write_data[447:384]),
    .write_mask('1)
  );

  rop_sram_1r1w #(.DEPTH(64)) u_pool3_hi (
    .clk(clk),
    .read_enable(read_enable && read_count == 3'd4),
    .read_addr({read_pool, read_index}),
    .read_data(read_data[511:448]),
    .write_enable(write_enable && write_count == 3'd4),
    .write_addr({write_pool, write_index}),
    .write_data(write_data[511:448]),
    .write_mask('1)
  );

  // read data registers
  always_ff @(posedge clk) begin
    if (reset) begin
      engine_read <= 1'b0;
    end else begin
      engine_read <= cache_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cache_rd_valid) begin
      engine_odd <= cache_rd_quad[0];
    end
  end

  assign odd = engine_read ? engine_odd : capture_odd;
  assign load = capture || engine_read || reload;

  // The pool macros give data only after a read that enabled them. A quad captured without one
  // leaves planes 2 and 3 of the read data registers as they were, because it names no slot there.
  always_ff @(posedge clk) begin
    if (read_enable) begin
      pool_read <= read_count >= 3'd3;
    end
  end

  assign upper_load = engine_read || reload || (capture && (capture_expanded || pool_read));

  rop_clock_gate u_base_gate (
    .clk(clk),
    .enable(load),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(base_clk)
  );

  rop_clock_gate u_upper_gate (
    .clk(clk),
    .enable(upper_load),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(upper_clk)
  );

  always_ff @(posedge base_clk) begin
    if (reload) begin
      base_mask <= reload_mask;
      lower_planes <= reload_planes[LOWER_W-1:0];
    end else if (capture && capture_expanded) begin
      base_mask <= 32'he4e4_e4e4;
      lower_planes <= expanded_data[LOWER_W-1:0];
    end else begin
      base_mask <= odd ? mask_word[63:32] : mask_word[31:0];
      lower_planes <= read_data[LOWER_W-1:0];
    end
  end

  always_ff @(posedge upper_clk) begin
    if (reload) begin
      upper_planes <= reload_planes[QUAD_PLANES_W-1:LOWER_W];
    end else if (capture && capture_expanded) begin
      upper_planes <= expanded_data[QUAD_PLANES_W-1:LOWER_W];
    end else begin
      upper_planes <= read_data[QUAD_PLANES_W-1:LOWER_W];
    end
  end

  assign base_planes = {upper_planes, lower_planes};

  assign cache_rd_mask = base_mask;
  assign cache_rd_data = base_planes;

endmodule
