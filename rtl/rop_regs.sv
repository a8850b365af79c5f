module rop_regs
  import rop_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        core_req,
  input  logic        core_write,
  input  logic [7:0]  core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        apply_req,
  input  logic        apply_grant,
  output logic [2:0]  blend_src_factor,
  output logic [2:0]  blend_dst_factor,
  output logic [31:0] blend_constant,
  output logic [31:0] clear_color,
  output logic [L2_ADDR_W-1:0] resolve_base,
  input  logic        quad_event,
  input  logic        miss_event,
  input  logic        expand_event,
  input  logic        hold_event
);

  logic        armed;
  logic        start;
  logic        apply;
  logic        abandoned;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [31:0] quad_count;
  logic [31:0] miss_count;
  logic [31:0] expand_count;
  logic [31:0] hold_count;
  logic [31:0] read_value;
  logic        hold_clk;
  logic        setting_clk;
  logic        read_clk;
  logic [3:0]  events;
  logic [31:0] counts [4];

  // handshake
  // An access starts only on a request that was seen low since the last one, so that a
  // request still high from before a core reset is not carried out twice.
  assign start = armed && core_req && !apply_req && !core_ack;
  assign apply = apply_req && apply_grant;
  assign abandoned = armed || !core_req;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (start) begin
      armed <= 1'b0;
    end else if (!core_req) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_req <= 1'b0;
    end else if (start && core_write) begin
      apply_req <= 1'b1;
    end else if (apply) begin
      apply_req <= 1'b0;
    end
  end

  // a write whose request fell while it waited is applied without an acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ack <= 1'b0;
    end else if (start && !core_write) begin
      core_ack <= 1'b1;
    end else if (apply && !abandoned) begin
      core_ack <= 1'b1;
    end else if (!core_req) begin
      core_ack <= 1'b0;
    end
  end

  // write held until applied
  rop_clock_gate u_hold_gate (
    .clk(clk),
    .enable(start && core_write),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_addr <= core_addr;
    write_data <= core_wdata;
  end

  // register writes
  rop_clock_gate u_setting_gate (
    .clk(clk),
    .enable(apply_req),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (reset) begin
      blend_src_factor <= FACTOR_ONE;
      blend_dst_factor <= FACTOR_ZERO;
      blend_constant <= '0;
      clear_color <= '0;
      resolve_base <= '0;
    end else if (apply) begin
      case (write_addr)
        REG_BLEND_STATE: begin
          blend_src_factor <= write_data[2:0];
          blend_dst_factor <= write_data[6:4];
        end
        REG_BLEND_CONSTANT: blend_constant <= write_data;
        REG_CLEAR_COLOR: clear_color <= write_data;
        REG_RESOLVE_BASE: resolve_base <= write_data[L2_ADDR_W-1:0];
        default: ;
      endcase
    end
  end

  // counters, each clocked by its own event
  assign events = {hold_event, expand_event, miss_event, quad_event};

  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    rop_clock_gate u_gate (
      .clk(clk),
      .enable(events[counter]),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counts[counter] = value;
  end

  assign quad_count = counts[0];
  assign miss_count = counts[1];
  assign expand_count = counts[2];
  assign hold_count = counts[3];

  // reads
  always_comb begin
    case (core_addr)
      REG_BLEND_STATE: read_value = {25'd0, blend_dst_factor, 1'b0, blend_src_factor};
      REG_BLEND_CONSTANT: read_value = blend_constant;
      REG_CLEAR_COLOR: read_value = clear_color;
      REG_RESOLVE_BASE: read_value = 32'(resolve_base);
      REG_QUAD_COUNT: read_value = quad_count;
      REG_MISS_COUNT: read_value = miss_count;
      REG_EXPAND_COUNT: read_value = expand_count;
      REG_HOLD_COUNT: read_value = hold_count;
      default: read_value = '0;
    endcase
  end

  rop_clock_gate u_read_gate (
    .clk(clk),
    .enable(start && !core_write),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_rdata <= read_value;
  end

endmodule
