// Two MAC units on one operation stream, one taking only the valid bit as built and one taking extra cycles.
module mac_valid_datapath
  import dps_pkg::*;
#(
  parameter bit GAPS = 1'b0             // let a sum skip cycles, which the sequencer never does
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  valid,
  input  logic                  valid_stuck,
  input  logic                  first,
  input  logic                  last,
  input  logic                  matrix,
  input  logic                  from_neighbor,
  input  logic                  word_select,
  input  logic [REG_ADDR_W-1:0] waddr,
  input  logic [31:0]           read_data,
  input  logic [31:0]           neighbor,
  input  logic [63:0]           coef_row
);

  // STREAM
  // The stream proof shows these from the cycle in which the block's rst_n
  // has been low for 8 cycles. That cycle is step 0 here, with the MAC in
  // reset and every register at an arbitrary value.
  logic [2:0] step = '0;

  always_ff @(posedge clk) begin
    if (step != 3'd5) begin
      step <= step + 3'd1;
    end
  end

  always_comb begin
    if (step == 3'd0) begin
      assume (!rst_n);
    end
    assume (!valid || valid_stuck);
    assume (!(rst_n && valid_stuck && last) || valid);
    if (!GAPS) begin
      assume (!(rst_n && valid && !first) || built.r_valid);
    end
  end

  // UNITS
  logic [1:0]                  write_enable;
  logic [1:0][REG_ADDR_W-1:0]  write_addr;
  logic [1:0][31:0]            write_data;
  logic [1:0]                  write_saturated;

  dps_cmac built (
    .clk(clk),
    .rst_n(rst_n),
    .valid(valid),
    .first(first),
    .last(last),
    .matrix(matrix),
    .from_neighbor(from_neighbor),
    .word_select(word_select),
    .waddr(waddr),
    .read_data(read_data),
    .neighbor(neighbor),
    .coef_row(coef_row),
    .write_enable(write_enable[0]),
    .write_addr(write_addr[0]),
    .write_data(write_data[0]),
    .write_saturated(write_saturated[0])
  );

  dps_cmac stuck (
    .clk(clk),
    .rst_n(rst_n),
    .valid(valid_stuck),
    .first(first),
    .last(last),
    .matrix(matrix),
    .from_neighbor(from_neighbor),
    .word_select(word_select),
    .waddr(waddr),
    .read_data(read_data),
    .neighbor(neighbor),
    .coef_row(coef_row),
    .write_enable(write_enable[1]),
    .write_addr(write_addr[1]),
    .write_data(write_data[1]),
    .write_saturated(write_saturated[1])
  );

  // INVARIANTS
  // The reset at step 0 empties every stage, and each stage's fields match
  // once they have come from common inputs. The stuck unit holds every
  // operation that the other holds, and an accumulator that a later
  // operation of the same sum will add to holds the same value in both.
  always_comb begin
    if (!GAPS) begin
      if (step >= 3'd1 && step < 3'd2) begin
        assert (!built.r_valid && !stuck.r_valid);
      end
      if (step >= 3'd1 && step < 3'd3) begin
        assert (!built.m1_valid && !stuck.m1_valid);
      end
      if (step >= 3'd1 && step < 3'd4) begin
        assert (!built.m2_valid && !stuck.m2_valid);
      end
      if (step >= 3'd1 && step < 3'd5) begin
        assert (!built.a_write && !stuck.a_write);
      end
      if (step >= 3'd1) begin
        assert (stuck.r_first == built.r_first);
        assert (stuck.r_last == built.r_last);
        assert (stuck.r_subtract == built.r_subtract);
        assert (stuck.r_waddr == built.r_waddr);
        assert (stuck.r_data == built.r_data);
        assert (stuck.r_coef == built.r_coef);
      end
      if (step >= 3'd2) begin
        assert (stuck.m1_first == built.m1_first);
        assert (stuck.m1_last == built.m1_last);
        assert (stuck.m1_subtract == built.m1_subtract);
        assert (stuck.m1_waddr == built.m1_waddr);
        assert (stuck.m1_low == built.m1_low);
        assert (stuck.m1_high == built.m1_high);
      end
      if (step >= 3'd3) begin
        assert (stuck.m2_first == built.m2_first);
        assert (stuck.m2_last == built.m2_last);
        assert (stuck.m2_waddr == built.m2_waddr);
        assert (stuck.m2_sum == built.m2_sum);
        assert (stuck.m2_carry == built.m2_carry);
      end
      if (step >= 3'd4) begin
        assert (stuck.a_waddr == built.a_waddr);
      end
      if (step >= 3'd1) begin
        assert (!built.r_valid || stuck.r_valid);
        assert (!built.m1_valid || stuck.m1_valid);
        assert (!built.m2_valid || stuck.m2_valid);
        assert (!(stuck.r_valid && built.r_last) || built.r_valid);
        assert (!(stuck.m1_valid && built.m1_last) || built.m1_valid);
        assert (!(stuck.m2_valid && built.m2_last) || built.m2_valid);
        assert (!(built.r_valid && !built.r_first) || built.m1_valid);
        assert (!(built.m1_valid && !built.m1_first) || built.m2_valid);
        assert (!(built.m2_valid && !built.m2_first) || stuck.accumulator == built.accumulator);
        assert (stuck.a_write == built.a_write);
        assert (!built.a_write || stuck.accumulator == built.accumulator);
      end
    end
  end

  // WRITE PORT 0
  // The register file and its bypass take write_addr and write_data only
  // while write_enable is high, and sat_flag takes write_saturated.
  always_comb begin
    if (step >= 3'd1) begin
      assert (write_enable[1] == write_enable[0]);
      assert (write_saturated[1] == write_saturated[0]);
      assert (!write_enable[0] || write_data[1] == write_data[0]);
    end
    if (step >= 3'd5) begin
      assert (write_addr[1] == write_addr[0]);
    end
  end

endmodule
