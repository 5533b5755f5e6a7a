// Equal-latency pipelines from the top to the twelve tiles and back.
module dps_broadcast
  import dps_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,

  input  logic                                   op_mac_valid,
  input  logic                                   op_mac_first,
  input  logic                                   op_mac_last,
  input  logic                                   op_mac_matrix,
  input  logic                                   op_mac_nbr,
  input  logic [REG_ADDR_W-1:0]                  op_mac_raddr,
  input  logic [COEF_ADDR_W-1:0]                 op_mac_caddr,
  input  logic [REG_ADDR_W-1:0]                  op_mac_waddr,
  input  logic                                   op_add_valid,
  input  logic                                   op_add_sub,
  input  logic                                   op_add_src,
  input  logic                                   op_add_azero,
  input  logic                                   op_add_bzero,
  input  logic [REG_ADDR_W-1:0]                  op_add_raddr_a,
  input  logic [REG_ADDR_W-1:0]                  op_add_raddr_b,
  input  logic [REG_ADDR_W-1:0]                  op_add_waddr,
  input  logic                                   op_rd_valid,
  input  logic [REG_ADDR_W-1:0]                  op_rd_addr,
  input  logic                                   op_nbr_load,
  input  logic                                   op_nbr_shift,
  input  logic [383:0]                           source,
  input  logic                                   coef_write,
  input  logic [3:0]                             coef_tile,
  input  logic [CFG_ADDR_W-1:0]                  coef_half,
  input  logic [15:0]                            coef_data,

  output logic [HARMONICS-1:0]                   tile_rst_n,
  output logic [HARMONICS-1:0]                   tile_mac_valid,
  output logic [HARMONICS-1:0]                   tile_mac_first,
  output logic [HARMONICS-1:0]                   tile_mac_last,
  output logic [HARMONICS-1:0]                   tile_mac_matrix,
  output logic [HARMONICS-1:0]                   tile_mac_nbr,
  output logic [HARMONICS-1:0][REG_ADDR_W-1:0]   tile_mac_raddr,
  output logic [HARMONICS-1:0][COEF_ADDR_W-1:0]  tile_mac_caddr,
  output logic [HARMONICS-1:0][REG_ADDR_W-1:0]   tile_mac_waddr,
  output logic [HARMONICS-1:0]                   tile_add_valid,
  output logic [HARMONICS-1:0]                   tile_add_sub,
  output logic [HARMONICS-1:0]                   tile_add_src,
  output logic [HARMONICS-1:0]                   tile_add_azero,
  output logic [HARMONICS-1:0]                   tile_add_bzero,
  output logic [HARMONICS-1:0][REG_ADDR_W-1:0]   tile_add_raddr_a,
  output logic [HARMONICS-1:0][REG_ADDR_W-1:0]   tile_add_raddr_b,
  output logic [HARMONICS-1:0][REG_ADDR_W-1:0]   tile_add_waddr,
  output logic [HARMONICS-1:0]                   tile_rd_valid,
  output logic [HARMONICS-1:0][REG_ADDR_W-1:0]   tile_rd_addr,
  output logic [HARMONICS-1:0]                   tile_nbr_load,
  output logic [HARMONICS-1:0]                   tile_nbr_shift,
  output logic [HARMONICS-1:0][31:0]             tile_src_value,
  output logic [HARMONICS-1:0]                   tile_cfg_we,
  output logic [HARMONICS-1:0][CFG_ADDR_W-1:0]   tile_cfg_addr,
  output logic [HARMONICS-1:0][15:0]             tile_cfg_data,

  input  logic [HARMONICS-1:0][31:0]             tile_volt_value,
  input  logic [HARMONICS-1:0]                   tile_sat_flag,
  output logic [383:0]                           voltage,
  output logic [HARMONICS-1:0]                   saturated_tiles,
  output logic                                   saturation
);

  // SHARED STAGE
  logic                   reset_first_n;
  logic                   mac_valid;
  logic                   mac_first;
  logic                   mac_last;
  logic                   mac_matrix;
  logic                   mac_neighbor;
  logic [REG_ADDR_W-1:0]  mac_read;
  logic [COEF_ADDR_W-1:0] mac_coef;
  logic [REG_ADDR_W-1:0]  mac_write;
  logic                   add_valid;
  logic                   add_sub;
  logic                   add_source;
  logic                   add_zero_a;
  logic                   add_zero_b;
  logic [REG_ADDR_W-1:0]  add_read_a;
  logic [REG_ADDR_W-1:0]  add_read_b;
  logic [REG_ADDR_W-1:0]  add_write;
  logic                   read_valid;
  logic [REG_ADDR_W-1:0]  read_address;
  logic                   neighbor_load;
  logic                   neighbor_shift;
  logic [383:0]           source_first;
  logic                   coef_valid;
  logic [3:0]             coef_target;
  logic [CFG_ADDR_W-1:0]  coef_address;
  logic [15:0]            coef_value;

  always_ff @(posedge clk) begin
    reset_first_n <= !reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mac_valid <= 1'b0;
      add_valid <= 1'b0;
      read_valid <= 1'b0;
      neighbor_load <= 1'b0;
      neighbor_shift <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      mac_valid <= op_mac_valid;
      add_valid <= op_add_valid;
      read_valid <= op_rd_valid;
      neighbor_load <= op_nbr_load;
      neighbor_shift <= op_nbr_shift;
      coef_valid <= coef_write;
    end
  end

  always_ff @(posedge clk) begin
    mac_first <= op_mac_first;
    mac_last <= op_mac_last;
    mac_matrix <= op_mac_matrix;
    mac_neighbor <= op_mac_nbr;
    mac_read <= op_mac_raddr;
    mac_coef <= op_mac_caddr;
    mac_write <= op_mac_waddr;
    add_sub <= op_add_sub;
    add_source <= op_add_src;
    add_zero_a <= op_add_azero;
    add_zero_b <= op_add_bzero;
    add_read_a <= op_add_raddr_a;
    add_read_b <= op_add_raddr_b;
    add_write <= op_add_waddr;
    read_address <= op_rd_addr;
    source_first <= source;
    coef_target <= coef_tile;
    coef_address <= coef_half;
    coef_value <= coef_data;
  end

  // TILE STAGE
  // One copy a tile, placed at its bus edge. Its valid bits are reset by the
  // shared stage's reset copy, which travels with them. The copies hold equal
  // values, so they are kept, or synthesis would merge them into one.
  for (genvar k = 0; k < HARMONICS; k++) begin : g_tile
    (* keep *) always_ff @(posedge clk) begin
      tile_rst_n[k] <= reset_first_n;
    end

    (* keep *) always_ff @(posedge clk) begin
      if (!reset_first_n) begin
        tile_mac_valid[k] <= 1'b0;
        tile_add_valid[k] <= 1'b0;
        tile_rd_valid[k] <= 1'b0;
        tile_nbr_load[k] <= 1'b0;
        tile_nbr_shift[k] <= 1'b0;
        tile_cfg_we[k] <= 1'b0;
      end else begin
        tile_mac_valid[k] <= mac_valid;
        tile_add_valid[k] <= add_valid;
        tile_rd_valid[k] <= read_valid;
        tile_nbr_load[k] <= neighbor_load;
        tile_nbr_shift[k] <= neighbor_shift;
        tile_cfg_we[k] <= coef_valid & (coef_target == 4'(k) | coef_target == 4'hf);
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      tile_mac_first[k] <= mac_first;
      tile_mac_last[k] <= mac_last;
      tile_mac_matrix[k] <= mac_matrix;
      tile_mac_nbr[k] <= mac_neighbor;
      tile_mac_raddr[k] <= mac_read;
      tile_mac_caddr[k] <= mac_coef;
      tile_mac_waddr[k] <= mac_write;
      tile_add_sub[k] <= add_sub;
      tile_add_src[k] <= add_source;
      tile_add_azero[k] <= add_zero_a;
      tile_add_bzero[k] <= add_zero_b;
      tile_add_raddr_a[k] <= add_read_a;
      tile_add_raddr_b[k] <= add_read_b;
      tile_add_waddr[k] <= add_write;
      tile_rd_addr[k] <= read_address;
      tile_src_value[k] <= source_first[32 * k +: 32];
      tile_cfg_addr[k] <= coef_address;
      tile_cfg_data[k] <= coef_value;
    end
  end

  // RETURN STAGES
  // The first return stage is per tile, beside the tile stage.
  logic [HARMONICS-1:0][31:0] volt_first;
  logic [HARMONICS-1:0]       sat_first;

  for (genvar k = 0; k < HARMONICS; k++) begin : g_return
    always_ff @(posedge clk) begin
      volt_first[k] <= tile_volt_value[k];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        sat_first[k] <= 1'b0;
      end else begin
        sat_first[k] <= tile_sat_flag[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    voltage <= volt_first;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      saturation <= 1'b0;
    end else begin
      saturation <= |sat_first;
    end
  end

  assign saturated_tiles = sat_first;

endmodule
