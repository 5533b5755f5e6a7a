// Operation stream at the MAC of tile 11, with its broadcast valid bit as built and stuck.
module mac_valid_stream
  import dps_pkg::*;
#(
  parameter bit STUCK = 1'b1            // value of the stuck valid bit
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  step_start,
  input  logic                  source_full,
  input  logic                  voltage_empty,
  input  logic                  config_idle,
  input  logic                  hold,
  input  logic [2:0]            converter,
  input  logic [NODES-1:0][7:0] branch,
  input  logic [31:0]           read_data,
  input  logic [31:0]           neighbor,
  input  logic [63:0]           coef_row
);

  localparam int TILE = HARMONICS - 1;

  // RESET ENVIRONMENT
  // Every register starts at an arbitrary value and the first rst_n pulse
  // lasts at least 32 cycles. Later pulses may be as short as one cycle. The
  // checks start once rst_n has been low for 8 cycles, when the reset has
  // reached the MAC and every operation field behind the sequencer has been
  // flushed.
  logic [5:0] low_cycles = '0;
  logic       released = 1'b0;
  logic       settled = 1'b0;
  logic       checking;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles != '1) begin
      low_cycles <= low_cycles + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      released <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (low_cycles >= 6'd8) begin
      settled <= 1'b1;
    end
  end

  assign checking = settled || low_cycles >= 6'd8;

  always_comb begin
    if (rst_n && !released) begin
      assume (low_cycles >= 6'd32);
    end
  end

  // TOP
  logic core_reset;

  always_ff @(posedge clk) begin
    core_reset <= !rst_n;
  end

  logic                   op_mac_valid;
  logic                   op_mac_first;
  logic                   op_mac_last;
  logic                   op_mac_matrix;
  logic                   op_mac_nbr;
  logic [REG_ADDR_W-1:0]  op_mac_raddr;
  logic [COEF_ADDR_W-1:0] op_mac_caddr;
  logic [REG_ADDR_W-1:0]  op_mac_waddr;
  logic                   op_add_valid;
  logic                   op_add_sub;
  logic                   op_add_src;
  logic                   op_add_azero;
  logic                   op_add_bzero;
  logic [REG_ADDR_W-1:0]  op_add_raddr_a;
  logic [REG_ADDR_W-1:0]  op_add_raddr_b;
  logic [REG_ADDR_W-1:0]  op_add_waddr;
  logic                   op_rd_valid;
  logic [REG_ADDR_W-1:0]  op_rd_addr;
  logic                   op_nbr_load;
  logic                   op_nbr_shift;
  logic                   step_done;
  logic                   busy;
  logic                   merged;
  logic                   source_read;
  logic [2:0]             source_node;
  logic                   voltage_write;
  logic [2:0]             voltage_node;

  dps_sequencer u_sequencer (
    .clk(clk),
    .reset(core_reset),
    .rst_n(rst_n),
    .step_start(step_start),
    .step_done(step_done),
    .source_full(source_full),
    .voltage_empty(voltage_empty),
    .config_idle(config_idle),
    .hold(hold),
    .converter(converter),
    .branch(branch),
    .busy(busy),
    .merged(merged),
    .source_read(source_read),
    .source_node(source_node),
    .voltage_write(voltage_write),
    .voltage_node(voltage_node),
    .op_mac_valid(op_mac_valid),
    .op_mac_first(op_mac_first),
    .op_mac_last(op_mac_last),
    .op_mac_matrix(op_mac_matrix),
    .op_mac_nbr(op_mac_nbr),
    .op_mac_raddr(op_mac_raddr),
    .op_mac_caddr(op_mac_caddr),
    .op_mac_waddr(op_mac_waddr),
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
    .op_nbr_load(op_nbr_load),
    .op_nbr_shift(op_nbr_shift)
  );

  logic [HARMONICS-1:0]                  tile_rst_n;
  logic [HARMONICS-1:0]                  tile_mac_valid;
  logic [HARMONICS-1:0]                  tile_mac_first;
  logic [HARMONICS-1:0]                  tile_mac_last;
  logic [HARMONICS-1:0]                  tile_mac_matrix;
  logic [HARMONICS-1:0]                  tile_mac_nbr;
  logic [HARMONICS-1:0][REG_ADDR_W-1:0]  tile_mac_raddr;
  logic [HARMONICS-1:0][COEF_ADDR_W-1:0] tile_mac_caddr;
  logic [HARMONICS-1:0][REG_ADDR_W-1:0]  tile_mac_waddr;
  logic [HARMONICS-1:0]                  tile_add_valid;
  logic [HARMONICS-1:0]                  tile_add_sub;
  logic [HARMONICS-1:0]                  tile_add_src;
  logic [HARMONICS-1:0]                  tile_add_azero;
  logic [HARMONICS-1:0]                  tile_add_bzero;
  logic [HARMONICS-1:0][REG_ADDR_W-1:0]  tile_add_raddr_a;
  logic [HARMONICS-1:0][REG_ADDR_W-1:0]  tile_add_raddr_b;
  logic [HARMONICS-1:0][REG_ADDR_W-1:0]  tile_add_waddr;
  logic [HARMONICS-1:0]                  tile_rd_valid;
  logic [HARMONICS-1:0][REG_ADDR_W-1:0]  tile_rd_addr;
  logic [HARMONICS-1:0]                  tile_nbr_load;
  logic [HARMONICS-1:0]                  tile_nbr_shift;
  logic [HARMONICS-1:0][31:0]            tile_src_value;
  logic [HARMONICS-1:0]                  tile_cfg_we;
  logic [HARMONICS-1:0][CFG_ADDR_W-1:0]  tile_cfg_addr;
  logic [HARMONICS-1:0][15:0]            tile_cfg_data;
  logic [383:0]                          voltage;
  logic                                  saturation;

  dps_broadcast u_broadcast (
    .clk(clk),
    .reset(core_reset),
    .op_mac_valid(op_mac_valid),
    .op_mac_first(op_mac_first),
    .op_mac_last(op_mac_last),
    .op_mac_matrix(op_mac_matrix),
    .op_mac_nbr(op_mac_nbr),
    .op_mac_raddr(op_mac_raddr),
    .op_mac_caddr(op_mac_caddr),
    .op_mac_waddr(op_mac_waddr),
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
    .op_nbr_load(op_nbr_load),
    .op_nbr_shift(op_nbr_shift),
    .source('0),
    .coef_write(1'b0),
    .coef_tile('0),
    .coef_half('0),
    .coef_data('0),
    .tile_rst_n(tile_rst_n),
    .tile_mac_valid(tile_mac_valid),
    .tile_mac_first(tile_mac_first),
    .tile_mac_last(tile_mac_last),
    .tile_mac_matrix(tile_mac_matrix),
    .tile_mac_nbr(tile_mac_nbr),
    .tile_mac_raddr(tile_mac_raddr),
    .tile_mac_caddr(tile_mac_caddr),
    .tile_mac_waddr(tile_mac_waddr),
    .tile_add_valid(tile_add_valid),
    .tile_add_sub(tile_add_sub),
    .tile_add_src(tile_add_src),
    .tile_add_azero(tile_add_azero),
    .tile_add_bzero(tile_add_bzero),
    .tile_add_raddr_a(tile_add_raddr_a),
    .tile_add_raddr_b(tile_add_raddr_b),
    .tile_add_waddr(tile_add_waddr),
    .tile_rd_valid(tile_rd_valid),
    .tile_rd_addr(tile_rd_addr),
    .tile_nbr_load(tile_nbr_load),
    .tile_nbr_shift(tile_nbr_shift),
    .tile_src_value(tile_src_value),
    .tile_cfg_we(tile_cfg_we),
    .tile_cfg_addr(tile_cfg_addr),
    .tile_cfg_data(tile_cfg_data),
    .tile_volt_value('0),
    .tile_sat_flag('0),
    .voltage(voltage),
    .saturation(saturation)
  );

  // MAC PATH, AS BUILT AND MUTATED
  // Copy 0 takes the broadcast valid bit and copy 1 the constant STUCK. Both
  // share every other input, and the register file, coefficient and neighbor
  // words are free inputs.
  logic [1:0]                  write_enable;
  logic [1:0][REG_ADDR_W-1:0]  write_addr;
  logic [1:0][31:0]            write_data;
  logic [1:0]                  write_saturated;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                   tile_reset_n;
    logic                   mac_valid;
    logic                   mac_first;
    logic                   mac_last;
    logic                   mac_matrix;
    logic                   mac_nbr;
    logic [REG_ADDR_W-1:0]  mac_raddr;
    logic [COEF_ADDR_W-1:0] mac_caddr;
    logic [REG_ADDR_W-1:0]  mac_waddr;
    logic                   add_valid;
    logic                   add_sub;
    logic                   add_src;
    logic                   add_azero;
    logic                   add_bzero;
    logic [REG_ADDR_W-1:0]  add_raddr_a;
    logic [REG_ADDR_W-1:0]  add_raddr_b;
    logic [REG_ADDR_W-1:0]  add_waddr;
    logic                   rd_valid;
    logic [REG_ADDR_W-1:0]  rd_addr;
    logic                   nbr_load;
    logic                   nbr_shift;
    logic [31:0]            source;
    logic                   coef_we;
    logic [CFG_ADDR_W-1:0]  coef_addr;
    logic [15:0]            coef_data;

    dps_tile_ctrl ctrl (
      .clk(clk),
      .rst_n(tile_rst_n[TILE]),
      .op_mac_valid(copy == 0 ? tile_mac_valid[TILE] : STUCK),
      .op_mac_first(tile_mac_first[TILE]),
      .op_mac_last(tile_mac_last[TILE]),
      .op_mac_matrix(tile_mac_matrix[TILE]),
      .op_mac_nbr(tile_mac_nbr[TILE]),
      .op_mac_raddr(tile_mac_raddr[TILE]),
      .op_mac_caddr(tile_mac_caddr[TILE]),
      .op_mac_waddr(tile_mac_waddr[TILE]),
      .op_add_valid(tile_add_valid[TILE]),
      .op_add_sub(tile_add_sub[TILE]),
      .op_add_src(tile_add_src[TILE]),
      .op_add_azero(tile_add_azero[TILE]),
      .op_add_bzero(tile_add_bzero[TILE]),
      .op_add_raddr_a(tile_add_raddr_a[TILE]),
      .op_add_raddr_b(tile_add_raddr_b[TILE]),
      .op_add_waddr(tile_add_waddr[TILE]),
      .op_rd_valid(tile_rd_valid[TILE]),
      .op_rd_addr(tile_rd_addr[TILE]),
      .op_nbr_load(tile_nbr_load[TILE]),
      .op_nbr_shift(tile_nbr_shift[TILE]),
      .src_value(tile_src_value[TILE]),
      .cfg_we(tile_cfg_we[TILE]),
      .cfg_addr(tile_cfg_addr[TILE]),
      .cfg_data(tile_cfg_data[TILE]),
      .tile_rst_n(tile_reset_n),
      .mac_valid(mac_valid),
      .mac_first(mac_first),
      .mac_last(mac_last),
      .mac_matrix(mac_matrix),
      .mac_nbr(mac_nbr),
      .mac_raddr(mac_raddr),
      .mac_caddr(mac_caddr),
      .mac_waddr(mac_waddr),
      .add_valid(add_valid),
      .add_sub(add_sub),
      .add_src(add_src),
      .add_azero(add_azero),
      .add_bzero(add_bzero),
      .add_raddr_a(add_raddr_a),
      .add_raddr_b(add_raddr_b),
      .add_waddr(add_waddr),
      .rd_valid(rd_valid),
      .rd_addr(rd_addr),
      .nbr_load(nbr_load),
      .nbr_shift(nbr_shift),
      .source(source),
      .coef_we(coef_we),
      .coef_addr(coef_addr),
      .coef_data(coef_data)
    );

    dps_cmac cmac (
      .clk(clk),
      .rst_n(tile_reset_n),
      .valid(mac_valid),
      .first(mac_first),
      .last(mac_last),
      .matrix(mac_matrix),
      .from_neighbor(mac_nbr),
      .word_select(mac_caddr[0]),
      .waddr(mac_waddr),
      .read_data(read_data),
      .neighbor(neighbor),
      .coef_row(coef_row),
      .write_enable(write_enable[copy]),
      .write_addr(write_addr[copy]),
      .write_data(write_data[copy]),
      .write_saturated(write_saturated[copy])
    );
  end

  // STREAM AT THE MAC INPUT
  // These are the assumptions of the datapath proof, whose first cycle is one
  // with the MAC in reset. Both copies see the same reset and fields, the
  // stuck copy is valid whenever the other is, no sum ends in a cycle that
  // only the stuck copy takes, and every operation after the first of its sum
  // follows an operation that the MAC took.
  logic reset_n;
  logic valid;
  logic valid_stuck;

  assign reset_n = g_copy[0].tile_reset_n;
  assign valid = g_copy[0].mac_valid;
  assign valid_stuck = g_copy[1].mac_valid;

  always_comb begin
    if (low_cycles >= 6'd8) begin
      assert (!reset_n);
    end
    if (checking) begin
      assert (g_copy[1].tile_reset_n == reset_n);
      assert (g_copy[1].mac_first == g_copy[0].mac_first);
      assert (g_copy[1].mac_last == g_copy[0].mac_last);
      assert (g_copy[1].mac_matrix == g_copy[0].mac_matrix);
      assert (g_copy[1].mac_nbr == g_copy[0].mac_nbr);
      assert (g_copy[1].mac_raddr == g_copy[0].mac_raddr);
      assert (g_copy[1].mac_caddr == g_copy[0].mac_caddr);
      assert (g_copy[1].mac_waddr == g_copy[0].mac_waddr);
      assert (!valid || valid_stuck);
      assert (!(reset_n && valid_stuck && g_copy[0].mac_last) || valid);
      assert (!(reset_n && valid && !g_copy[0].mac_first) || g_copy[0].cmac.r_valid);
    end
  end

endmodule
