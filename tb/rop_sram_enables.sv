module rop_sram_enables;

  import rop_pkg::*;

  rop_tb bench ();

  localparam int MACROS = 9;
  localparam string NAMES [MACROS] = '{"u_mask", "u_plane0_lo", "u_plane0_hi", "u_plane1_lo",
                                       "u_plane1_hi", "u_pool2_lo", "u_pool2_hi", "u_pool3_lo",
                                       "u_pool3_hi"};
  localparam int PLANE [MACROS] = '{0, 0, 0, 1, 1, 2, 2, 3, 3};

  // macro pins

  logic       read_pin [MACROS];
  logic [6:0] read_addr_pin [MACROS];
  logic       write_pin [MACROS];
  logic [6:0] write_addr_pin [MACROS];

  always_comb begin
    read_pin[0] = bench.dut.u_cache_data.u_mask.g_64.u_macro.ren_in;
    read_pin[1] = bench.dut.u_cache_data.u_plane0_lo.g_128.u_macro.ren_in;
    read_pin[2] = bench.dut.u_cache_data.u_plane0_hi.g_128.u_macro.ren_in;
    read_pin[3] = bench.dut.u_cache_data.u_plane1_lo.g_128.u_macro.ren_in;
    read_pin[4] = bench.dut.u_cache_data.u_plane1_hi.g_128.u_macro.ren_in;
    read_pin[5] = bench.dut.u_cache_data.u_pool2_lo.g_64.u_macro.ren_in;
    read_pin[6] = bench.dut.u_cache_data.u_pool2_hi.g_64.u_macro.ren_in;
    read_pin[7] = bench.dut.u_cache_data.u_pool3_lo.g_64.u_macro.ren_in;
    read_pin[8] = bench.dut.u_cache_data.u_pool3_hi.g_64.u_macro.ren_in;
    read_addr_pin[0] = {1'b0, bench.dut.u_cache_data.u_mask.g_64.u_macro.raddr_in};
    read_addr_pin[1] = bench.dut.u_cache_data.u_plane0_lo.g_128.u_macro.raddr_in;
    read_addr_pin[2] = bench.dut.u_cache_data.u_plane0_hi.g_128.u_macro.raddr_in;
    read_addr_pin[3] = bench.dut.u_cache_data.u_plane1_lo.g_128.u_macro.raddr_in;
    read_addr_pin[4] = bench.dut.u_cache_data.u_plane1_hi.g_128.u_macro.raddr_in;
    read_addr_pin[5] = {1'b0, bench.dut.u_cache_data.u_pool2_lo.g_64.u_macro.raddr_in};
    read_addr_pin[6] = {1'b0, bench.dut.u_cache_data.u_pool2_hi.g_64.u_macro.raddr_in};
    read_addr_pin[7] = {1'b0, bench.dut.u_cache_data.u_pool3_lo.g_64.u_macro.raddr_in};
    read_addr_pin[8] = {1'b0, bench.dut.u_cache_data.u_pool3_hi.g_64.u_macro.raddr_in};
    write_pin[0] = bench.dut.u_cache_data.u_mask.g_64.u_macro.wen_in;
    write_pin[1] = bench.dut.u_cache_data.u_plane0_lo.g_128.u_macro.wen_in;
    write_pin[2] = bench.dut.u_cache_data.u_plane0_hi.g_128.u_macro.wen_in;
    write_pin[3] = bench.dut.u_cache_data.u_plane1_lo.g_128.u_macro.wen_in;
    write_pin[4] = bench.dut.u_cache_data.u_plane1_hi.g_128.u_macro.wen_in;
    write_pin[5] = bench.dut.u_cache_data.u_pool2_lo.g_64.u_macro.wen_in;
    write_pin[6] = bench.dut.u_cache_data.u_pool2_hi.g_64.u_macro.wen_in;
    write_pin[7] = bench.dut.u_cache_data.u_pool3_lo.g_64.u_macro.wen_in;
    write_pin[8] = bench.dut.u_cache_data.u_pool3_hi.g_64.u_macro.wen_in;
    write_addr_pin[0] = {1'b0, bench.dut.u_cache_data.u_mask.g_64.u_macro.waddr_in};
    write_addr_pin[1] = bench.dut.u_cache_data.u_plane0_lo.g_128.u_macro.waddr_in;
    write_addr_pin[2] = bench.dut.u_cache_data.u_plane0_hi.g_128.u_macro.waddr_in;
    write_addr_pin[3] = bench.dut.u_cache_data.u_plane1_lo.g_128.u_macro.waddr_in;
    write_addr_pin[4] = bench.dut.u_cache_data.u_plane1_hi.g_128.u_macro.waddr_in;
    write_addr_pin[5] = {1'b0, bench.dut.u_cache_data.u_pool2_lo.g_64.u_macro.waddr_in};
    write_addr_pin[6] = {1'b0, bench.dut.u_cache_data.u_pool2_hi.g_64.u_macro.waddr_in};
    write_addr_pin[7] = {1'b0, bench.dut.u_cache_data.u_pool3_lo.g_64.u_macro.waddr_in};
    write_addr_pin[8] = {1'b0, bench.dut.u_cache_data.u_pool3_hi.g_64.u_macro.waddr_in};
  end

  wire staging_enable = bench.dut.u_l2_port.u_staging.u_sram.u_macro.ce_in;

  // The accesses that each enable must stand for come from the pipeline's stage valids, the tag
  // flops and the fill engine's requests, never from the enable nets. A block's planes in use
  // are recomputed from the per-quad highest slots in the tags, and a write's planes from the
  // mask that it writes.

  function automatic int planes_of_tag(int slot);
    logic [7:0] highest;
    int top;
    highest = bench.dut.u_tags.highest[slot];
    top = 0;
    for (int q = 0; q < 4; q++) begin
      top = (int'(highest[2*q +: 2]) > top) ? int'(highest[2*q +: 2]) : top;
    end
    return top + 1;
  endfunction

  function automatic int planes_of_mask(logic [QUAD_MASK_W-1:0] mask);
    int top;
    top = 0;
    for (int s = 0; s < 16; s++) begin
      top = (int'(mask[2*s +: 2]) > top) ? int'(mask[2*s +: 2]) : top;
    end
    return top + 1;
  endfunction

  // a macro word address from a tag slot or pool slot and a quad
  function automatic logic [6:0] word(int macro, int slot, int pool, logic [1:0] quad);
    if (macro == 0) begin
      return {1'b0, 5'(slot), quad[1]};
    end
    if (PLANE[macro] >= 2) begin
      return {1'b0, 4'(pool), quad};
    end
    return {5'(slot), quad};
  endfunction

  int  read_count [MACROS];
  int  write_count [MACROS];
  int  violations = 0;
  int  staging_accesses = 0;
  int  response_beats = 0;
  int  write_beats = 0;
  bit  waiting = 1'b0;
  int  waiting_slot;
  logic [1:0] waiting_quad;
  int  written_slot = -1;
  logic [1:0] written_quad;
  bit  checking = 1'b0;

  function automatic void violation(string what);
    violations++;
    if (violations <= 20) begin
      $display("SRAM ENABLE VIOLATION at %0.3f ns: %s", $realtime, what);
    end
  endfunction

  always @(posedge bench.clk) begin
    bit quad_read;
    bit reread;
    bit engine_read;
    bit quad_write;
    bit fill_write;
    int read_slot;
    int read_pool;
    logic [1:0] read_quad;
    int read_planes;
    int write_slot;
    int write_pool;
    logic [1:0] write_quad;
    int write_planes;
    int quad_slot;
    logic [QUAD_ADDR_W-1:0] tag_addr;

    checking = !bench.dut.u_cache_data.reset;
    tag_addr = bench.dut.u_scoreboard.tag_addr;
    quad_slot = int'(bench.dut.u_scoreboard.hit_slot);

    // a valid quad leaving TAG for RDT, on a cached block that is not expanded
    quad_read = bench.dut.u_scoreboard.tag_valid && bench.dut.u_scoreboard.tag_advance
                && bench.dut.u_scoreboard.tag_op != OP_CLEAR
                && bench.dut.u_tags.valid[quad_slot]
                && bench.dut.u_tags.block[quad_slot] == tag_addr[QUAD_ADDR_W-1:2]
                && !bench.dut.u_tags.expanded[quad_slot];

    // a quad waiting in RDT whose quad was written in the cycle before
    reread = waiting && !quad_read && written_slot == waiting_slot && written_quad == waiting_quad
             && bench.dut.u_scoreboard.rdt_valid && !bench.dut.u_scoreboard.rdt_go;

    engine_read = bench.dut.u_cache_data.cache_rd_valid;
    quad_write = bench.dut.u_scoreboard.wr_valid && !bench.dut.u_scoreboard.wr_expanded
                 && bench.dut.u_scoreboard.wr_op != OP_RESOLVE;
    fill_write = bench.dut.u_cache_data.cache_wr_valid;

    if (engine_read) begin
      read_slot = int'(bench.dut.u_cache_data.cache_rd_tag_slot);
      read_quad = bench.dut.u_cache_data.cache_rd_quad;
      read_pool = int'(bench.dut.u_cache_data.cache_rd_pool_slot);
      read_planes = planes_of_tag(read_slot);
    end else if (quad_read) begin
      read_slot = quad_slot;
      read_quad = tag_addr[1:0];
      read_pool = int'(bench.dut.u_tags.pool_slot[quad_slot]);
      read_planes = planes_of_tag(quad_slot);
    end else begin
      read_slot = waiting_slot;
      read_quad = waiting_quad;
      read_pool = int'(bench.dut.u_tags.pool_slot[waiting_slot]);
      read_planes = planes_of_tag(waiting_slot);
    end

    // Fill beats carry the block's planes in use from the header that the engine read.
    if (fill_write) begin
      write_slot = int'(bench.dut.u_cache_data.cache_wr_tag_slot);
      write_quad = bench.dut.u_cache_data.cache_wr_quad;
      write_pool = int'(bench.dut.u_cache_data.cache_wr_pool_slot);
      write_planes = int'(bench.dut.u_cache_data.cache_wr_planes);
    end else begin
      write_slot = int'(bench.dut.u_cache_data.write_slot);
      write_quad = bench.dut.u_cache_data.write_quad;
      write_pool = int'(bench.dut.u_cache_data.write_pool_slot);
      write_planes = planes_of_mask(bench.dut.u_cache_data.write_mask);
    end

    if (checking) begin
      for (int m = 0; m < MACROS; m++) begin
        if (read_pin[m]) begin
          read_count[m]++;
          if (!(quad_read || reread || engine_read)) begin
            violation($sformatf("%s read with no quad, re-read or write-back beat", NAMES[m]));
          end else if (read_planes <= PLANE[m]) begin
            violation($sformatf("%s read for a block of %0d planes", NAMES[m], read_planes));
          end else if (read_addr_pin[m] != word(m, read_slot, read_pool, read_quad)) begin
            violation($sformatf("%s read at word %0d, not the accessed quad's", NAMES[m],
                                read_addr_pin[m]));
          end
        end
        if (write_pin[m]) begin
          write_count[m]++;
          if (!(quad_write || fill_write)) begin
            violation($sformatf("%s written with no quad or fill beat", NAMES[m]));
          end else if (write_planes <= PLANE[m]) begin
            violation($sformatf("%s written for a quad of %0d planes", NAMES[m], write_planes));
          end else if (write_addr_pin[m] != word(m, write_slot, write_pool, write_quad)) begin
            violation($sformatf("%s written at word %0d, not the accessed quad's", NAMES[m],
                                write_addr_pin[m]));
          end
        end
      end

      // Each response beat is written once and read at most once, each write beat is written
      // and read once, so the staging buffer is held to that count rather than cycle by cycle.
      staging_accesses += int'(staging_enable);
      response_beats += int'(bench.l2_rsp_valid);
      write_beats += int'(bench.l2_req_valid && bench.l2_req_write);
    end

    // quad state for the next cycle
    if (quad_read) begin
      waiting_slot = quad_slot;
      waiting_quad = tag_addr[1:0];
    end
    waiting = quad_read || (bench.dut.u_scoreboard.rdt_valid && !bench.dut.u_scoreboard.rdt_go);
    written_slot = quad_write ? int'(bench.dut.u_cache_data.write_slot) : -1;
    written_quad = bench.dut.u_cache_data.write_quad;
  end

  // error injection: one pool read forced on in mid-run
  initial begin
    longint inject_ns;
    if ($value$plusargs("inject_pool_read_ns=%d", inject_ns)) begin
      #(inject_ns * 1ns);
      @(negedge bench.clk);
      force bench.dut.u_cache_data.u_pool2_lo.read_enable = 1'b1;
      @(negedge bench.clk);
      release bench.dut.u_cache_data.u_pool2_lo.read_enable;
    end
  end

  final begin
    for (int m = 0; m < MACROS; m++) begin
      $display("SRAM %-12s %6d reads %6d writes", NAMES[m], read_count[m], write_count[m]);
    end
    $display("SRAM u_staging      %6d accesses, %0d response beats, %0d write beats",
             staging_accesses, response_beats, write_beats);
    if (staging_accesses > 2 * (response_beats + write_beats)) begin
      violation($sformatf("staging buffer enabled %0d times for %0d beats", staging_accesses,
                          response_beats + write_beats));
    end
    $display("SRAM ENABLES %s (%0d violations)", violations == 0 ? "PASS" : "FAIL", violations);
  end

endmodule
