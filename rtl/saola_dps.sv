// Twelve-harmonic dynamic-phasor network solver.
module saola_dps
  import dps_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,
  output logic         volt_valid,
  input  logic         volt_ready,
  output logic [127:0] volt_data,
  input  logic         step_start,
  output logic         step_done,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_strobe,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_strobe,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET PORT REGISTERS
  logic core_reset;
  logic ring_reset;

  always_ff @(posedge clk) begin
    core_reset <= !rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= !ring_rst_n;
  end

  // SEQUENCER
  logic                   busy;
  logic                   merged;
  logic                   source_read;
  logic [2:0]             source_node;
  logic                   source_full;
  logic                   voltage_write;
  logic [2:0]             voltage_node;
  logic                   voltage_empty;
  logic                   config_idle;
  logic                   hold;
  logic [2:0]             converter;
  logic [NODES-1:0][7:0]  branch;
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

  // STREAM BUFFERS
  logic [383:0] source;
  logic [383:0] voltage;

  dps_src_buffer u_src_buffer (
    .clk(clk),
    .reset(core_reset),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .read(source_read),
    .read_node(source_node),
    .full(source_full),
    .source(source)
  );

  dps_volt_buffer u_volt_buffer (
    .clk(clk),
    .reset(core_reset),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(voltage_write),
    .write_node(voltage_node),
    .voltage(voltage),
    .empty(voltage_empty),
    .volt_valid(volt_valid),
    .volt_ready(volt_ready),
    .volt_data(volt_data)
  );

  // CONFIGURATION RING AND CROSSING
  logic                  push;
  logic [31:0]           push_data;
  logic                  ring_open;
  logic                  ring_full;
  logic                  core_reset_seen;
  logic                  pop;
  logic [31:0]           pop_data;
  logic                  clk_empty;
  logic                  clk_cleared;
  logic                  core_clear;
  logic                  ring_reset_seen;
  logic                  apply_pending;
  logic                  mirror_request;
  logic                  mirror_acknowledge;
  logic                  snapshot_hold;
  logic                  snapshot_saturation;
  logic                  snapshot_merged;
  logic                  snapshot_busy;
  logic [3:0]            snapshot_converter;
  logic [NODES-1:0][7:0] snapshot_branch;
  logic [HARMONICS-1:0]  snapshot_sat_harmonic;
  logic                  saturation;
  logic [HARMONICS-1:0]  saturated_tiles;
  logic                  coef_write;
  logic [3:0]            coef_tile;
  logic [CFG_ADDR_W-1:0] coef_half;
  logic [15:0]           coef_data;

  dps_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_strobe(ring_in_strobe),
    .ring_out_data(ring_out_data),
    .ring_out_strobe(ring_out_strobe),
    .push(push),
    .push_data(push_data),
    .ring_open(ring_open),
    .ring_full(ring_full),
    .core_reset_seen(core_reset_seen),
    .mirror_request(mirror_request),
    .mirror_acknowledge(mirror_acknowledge),
    .snapshot_hold(snapshot_hold),
    .snapshot_saturation(snapshot_saturation),
    .snapshot_merged(snapshot_merged),
    .snapshot_busy(snapshot_busy),
    .snapshot_converter(snapshot_converter),
    .snapshot_branch(snapshot_branch),
    .snapshot_sat_harmonic(snapshot_sat_harmonic)
  );

  dps_cfg_cdc u_cfg_cdc (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .push(push),
    .push_data(push_data),
    .ring_open(ring_open),
    .ring_full(ring_full),
    .core_reset_seen(core_reset_seen),
    .pop_enable(!busy),
    .pop(pop),
    .pop_data(pop_data),
    .clk_empty(clk_empty),
    .clk_cleared(clk_cleared),
    .core_clear(core_clear),
    .ring_reset_seen(ring_reset_seen)
  );

  assign config_idle = clk_empty & !clk_cleared & !apply_pending;

  dps_cfg_regs u_cfg_regs (
    .clk(clk),
    .reset(core_reset),
    .core_clear(core_clear),
    .ring_reset_seen(ring_reset_seen),
    .pop(pop),
    .pop_data(pop_data),
    .apply_pending(apply_pending),
    .saturation(saturation),
    .saturated_tiles(saturated_tiles),
    .merged(merged),
    .busy(busy),
    .hold(hold),
    .converter(converter),
    .branch(branch),
    .coef_write(coef_write),
    .coef_tile(coef_tile),
    .coef_half(coef_half),
    .coef_data(coef_data),
    .mirror_request(mirror_request),
    .mirror_acknowledge(mirror_acknowledge),
    .snapshot_hold(snapshot_hold),
    .snapshot_saturation(snapshot_saturation),
    .snapshot_merged(snapshot_merged),
    .snapshot_busy(snapshot_busy),
    .snapshot_converter(snapshot_converter),
    .snapshot_branch(snapshot_branch),
    .snapshot_sat_harmonic(snapshot_sat_harmonic)
  );

  // BROADCAST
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
  logic [HARMONICS-1:0][31:0]            tile_volt_value;
  logic [HARMONICS-1:0]                  tile_sat_flag;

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
    .source(source),
    .coef_write(coef_write),
    .coef_tile(coef_tile),
    .coef_half(coef_half),
    .coef_data(coef_data),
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
    .tile_volt_value(tile_volt_value),
    .tile_sat_flag(tile_sat_flag),
    .voltage(voltage),
    .saturated_tiles(saturated_tiles),
    .saturation(saturation)
  );

  // TILES
  // Neighbor hops connect tile to tile with no register in the top.
  logic [HARMONICS-1:0][31:0] neighbor;
  logic [HARMONICS-1:0][4:0]  chain;

  for (genvar k = 0; k < HARMONICS; k++) begin : g_tile
    assign chain[k][0] = scan_in[k];
    assign scan_out[k] = chain[k][4];

    dps_tile u_tile (
      .clk(clk),
      .rst_n(tile_rst_n[k]),
      .scan_en(scan_en),
      .scan_in(chain[k][3:0]),
      .scan_out(chain[k][4:1]),
      .op_mac_valid(tile_mac_valid[k]),
      .op_mac_first(tile_mac_first[k]),
      .op_mac_last(tile_mac_last[k]),
      .op_mac_matrix(tile_mac_matrix[k]),
      .op_mac_nbr(tile_mac_nbr[k]),
      .op_mac_raddr(tile_mac_raddr[k]),
      .op_mac_caddr(tile_mac_caddr[k]),
      .op_mac_waddr(tile_mac_waddr[k]),
      .op_add_valid(tile_add_valid[k]),
      .op_add_sub(tile_add_sub[k]),
      .op_add_src(tile_add_src[k]),
      .op_add_azero(tile_add_azero[k]),
      .op_add_bzero(tile_add_bzero[k]),
      .op_add_raddr_a(tile_add_raddr_a[k]),
      .op_add_raddr_b(tile_add_raddr_b[k]),
      .op_add_waddr(tile_add_waddr[k]),
      .op_rd_valid(tile_rd_valid[k]),
      .op_rd_addr(tile_rd_addr[k]),
      .op_nbr_load(tile_nbr_load[k]),
      .op_nbr_shift(tile_nbr_shift[k]),
      .src_value(tile_src_value[k]),
      .volt_value(tile_volt_value[k]),
      .cfg_we(tile_cfg_we[k]),
      .cfg_addr(tile_cfg_addr[k]),
      .cfg_data(tile_cfg_data[k]),
      .nbr_in(neighbor[(k + HARMONICS - 1) % HARMONICS]),
      .nbr_out(neighbor[k]),
      .sat_flag(tile_sat_flag[k])
    );
  end

  // TOP SCAN CHAINS
  // Chains 12 to 15 run through the top's own flops and are stitched by the
  // flow, so their ports are tied off here.
  assign scan_out[15:12] = 4'b0000;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[15:12];

endmodule
