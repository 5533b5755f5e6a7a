// Tile testbench for the add unit's own forward on both operands.
`timescale 1ps / 1ps

module cadd_forward_tb;

  import dps_pkg::*;

  localparam int CLK_HALF_LOW = 472;      // 943 ps period
  localparam int CLK_HALF_HIGH = 471;
  localparam int RESET_CYCLES = 8;
  localparam int READ_LATENCY = 3;

  // PORTS
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [3:0]             scan_out;
  logic                   op_add_valid = 1'b0;
  logic                   op_add_sub = 1'b0;
  logic                   op_add_src = 1'b0;
  logic                   op_add_azero = 1'b0;
  logic                   op_add_bzero = 1'b0;
  logic [REG_ADDR_W-1:0]  op_add_raddr_a = '0;
  logic [REG_ADDR_W-1:0]  op_add_raddr_b = '0;
  logic [REG_ADDR_W-1:0]  op_add_waddr = '0;
  logic                   op_rd_valid = 1'b0;
  logic [REG_ADDR_W-1:0]  op_rd_addr = '0;
  logic [31:0]            src_value = '0;
  logic [31:0]            volt_value;
  logic [31:0]            nbr_out;
  logic                   sat_flag;

  dps_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .op_mac_valid(1'b0),
    .op_mac_first(1'b0),
    .op_mac_last(1'b0),
    .op_mac_matrix(1'b0),
    .op_mac_nbr(1'b0),
    .op_mac_raddr('0),
    .op_mac_caddr('0),
    .op_mac_waddr('0),
    .op_add_valid(op_add_valid),
    .op_add_sub(op_add_sub),
    .op_add_src(op_add_src),
    .op_add_azero(op_add_azero),
    .op_add_bzero(op_add_bzero),
    .op_add_raddr_a(op_add_raddr_a),
    .op_add_raddr_b(op_add_raddr_b),
    .op_add_waddr(op_add_waddr),
    .op_rd_valid(op_rd_valid),
    .op_rd_addr(op_rd_addr),
    .op_nbr_load(1'b0),
    .op_nbr_shift(1'b0),
    .src_value(src_value),
    .volt_value(volt_value),
    .cfg_we(1'b0),
    .cfg_addr('0),
    .cfg_data('0),
    .nbr_in('0),
    .nbr_out(nbr_out),
    .sat_flag(sat_flag)
  );

  // CLOCK
  always begin
    #CLK_HALF_LOW clk = 1'b1;
    #CLK_HALF_HIGH clk = 1'b0;
  end

  // REFERENCE
  logic [31:0] expected [ENTRIES];
  int          errors = 0;

  function automatic logic [15:0] saturate(input logic [15:0] a, input logic [15:0] b, input logic negate);
    int total;
    total = negate ? int'($signed(a)) - int'($signed(b)) : int'($signed(a)) + int'($signed(b));
    if (total > 32767) begin
      return 16'h7fff;
    end
    if (total < -32768) begin
      return 16'h8000;
    end
    return 16'(total);
  endfunction

  function automatic logic [31:0] complex_add(input logic [31:0] a, input logic [31:0] b, input logic negate);
    return {saturate(a[31:16], b[31:16], negate), saturate(a[15:0], b[15:0], negate)};
  endfunction

  // Inputs change just after the rising edge, so each call fills one cycle of the port.
  task automatic idle();
    op_add_valid <= 1'b0;
    op_add_sub <= 1'b0;
    op_add_src <= 1'b0;
    op_add_azero <= 1'b0;
    op_add_bzero <= 1'b0;
    op_rd_valid <= 1'b0;
    @(posedge clk);
  endtask

  task automatic load(input int address, input logic [31:0] value);
    op_add_valid <= 1'b1;
    op_add_sub <= 1'b0;
    op_add_src <= 1'b1;
    op_add_azero <= 1'b0;
    op_add_bzero <= 1'b1;
    op_add_waddr <= REG_ADDR_W'(address);
    src_value <= value;
    expected[address] = value;
    @(posedge clk);
  endtask

  // The reference reads its operands when the call is made, which is the order the tile must keep.
  task automatic add(input int address, input int a, input int b, input logic negate, input logic b_zero);
    op_add_valid <= 1'b1;
    op_add_sub <= negate;
    op_add_src <= 1'b0;
    op_add_azero <= 1'b0;
    op_add_bzero <= b_zero;
    op_add_raddr_a <= REG_ADDR_W'(a);
    op_add_raddr_b <= REG_ADDR_W'(b);
    op_add_waddr <= REG_ADDR_W'(address);
    expected[address] = complex_add(expected[a], b_zero ? 32'h0 : expected[b], negate);
    @(posedge clk);
  endtask

  task automatic check(input int address, input string name);
    op_add_valid <= 1'b0;
    op_rd_valid <= 1'b1;
    op_rd_addr <= REG_ADDR_W'(address);
    @(posedge clk);
    op_rd_valid <= 1'b0;
    repeat (READ_LATENCY - 1) @(posedge clk);
    #1;
    if (volt_value !== expected[address]) begin
      $display("FAIL %s: entry %0d is %h, expected %h", name, address, volt_value, expected[address]);
      errors++;
    end else begin
      $display("ok   %s: entry %0d is %h", name, address, volt_value);
    end
  endtask

  // STIMULUS
  initial begin
    for (int e = 0; e < ENTRIES; e++) begin
      expected[e] = '0;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    #1;

    // operands
    load(0, 32'h0123_0456);
    load(1, 32'h0211_fd00);
    load(2, 32'hff00_0077);
    load(3, 32'h1000_0800);
    load(4, 32'h7000_9000);
    repeat (3) idle();

    // Each add below reads the result of the add one cycle ahead, so only the
    // own forward can supply it. The register file still holds zero there.
    add(8, 0, 1, 1'b0, 1'b0);
    add(9, 2, 8, 1'b0, 1'b0);
    add(10, 3, 9, 1'b1, 1'b0);
    add(11, 10, 0, 1'b0, 1'b0);
    add(12, 11, 11, 1'b0, 1'b0);
    add(13, 4, 12, 1'b0, 1'b0);
    add(14, 2, 13, 1'b1, 1'b0);
    add(15, 1, 14, 1'b0, 1'b1);
    repeat (3) idle();

    check(8, "first sum");
    check(9, "b forward, add");
    check(10, "b forward, subtract");
    check(11, "a forward");
    check(12, "a and b forward");
    check(13, "b forward, saturated");
    check(14, "b forward, subtract saturated");
    check(15, "b zero ignores the forward");

    if (errors == 0) begin
      $display("CADD FORWARD PASS");
    end else begin
      $display("CADD FORWARD FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #10_000_000;
    $display("CADD FORWARD FAIL: watchdog");
    $finish;
  end

endmodule
