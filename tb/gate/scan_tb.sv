`timescale 1ns/1ps

module scan_tb;

  parameter int CYCLES = 1;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] patterns [CYCLES];
  string       pattern_file;

  // shift mode, with the resets held inactive as the tester does
  rop_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .quad_valid(1'b0),
    .quad_ready(),
    .quad_op(2'b0),
    .quad_addr(26'b0),
    .quad_color(128'b0),
    .quad_coverage(16'b0),
    .l2_req_valid(),
    .l2_req_write(),
    .l2_req_addr(),
    .l2_req_tag(),
    .l2_req_data(),
    .l2_req_credit(1'b0),
    .l2_rsp_valid(1'b0),
    .l2_rsp_tag(6'b0),
    .l2_rsp_data(256'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'b0),
    .reg_wdata(32'b0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the 10 ns shift period, in phase
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file)) begin
      $fatal(1, "no +patterns file");
    end
    $readmemh(pattern_file, patterns);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = patterns[cycle];
      #4;
      clk = 1'b1;
      reg_clk = 1'b1;
      #5;
      clk = 1'b0;
      reg_clk = 1'b0;
      #1;
      $display("shift %0d %h", cycle, scan_out);
    end
    $finish;
  end

endmodule
