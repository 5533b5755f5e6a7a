// Topology, control and status registers and the coefficient write decode.
module dps_cfg_regs
  import dps_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  core_clear,
  input  logic                  ring_reset_seen,

  input  logic                  pop,
  input  logic [31:0]           pop_data,
  output logic                  apply_pending,

  input  logic                  saturation,
  input  logic [HARMONICS-1:0]  saturated_tiles,
  input  logic                  merged,
  input  logic                  busy,

  output logic                  hold,
  output logic [2:0]            converter,
  output logic [NODES-1:0][7:0] branch,

  output logic                  coef_write,
  output logic [3:0]            coef_tile,
  output logic [CFG_ADDR_W-1:0] coef_half,
  output logic [15:0]           coef_data,

  input  logic                  mirror_request,
  output logic                  mirror_acknowledge,
  output logic                  snapshot_hold,
  output logic                  snapshot_saturation,
  output logic                  snapshot_merged,
  output logic                  snapshot_busy,
  output logic [3:0]            snapshot_converter,
  output logic [NODES-1:0][7:0] snapshot_branch,
  output logic [HARMONICS-1:0]  snapshot_sat_harmonic
);

  localparam logic [15:0] CONTROL_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0001;
  localparam logic [15:0] CONVERTER_ADDRESS = 16'h0002;
  localparam logic [15:0] SAT_HARMONIC_ADDRESS = 16'h0004;
  localparam logic [11:0] BRANCH_PAGE = 12'h001;
  localparam logic [3:0] COEF_PAGE = 4'h1;
  localparam logic [8:0] COEF_HALVES = 9'(2 * COEF_WORDS);

  // APPLY REGISTER
  // A popped write is applied at the end of the following cycle.
  logic        apply_valid;
  logic [15:0] apply_address;
  logic [15:0] apply_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      apply_address <= pop_data[31:16];
      apply_data <= pop_data[15:0];
    end
  end

  assign apply_pending = apply_valid;

  // ADDRESS DECODE
  logic control_write;
  logic status_write;
  logic converter_write;
  logic branch_write;
  logic sat_harmonic_write;

  assign control_write = apply_valid & (apply_address == CONTROL_ADDRESS);
  assign status_write = apply_valid & (apply_address == STATUS_ADDRESS);
  assign converter_write = apply_valid & (apply_address == CONVERTER_ADDRESS) & ({1'b0, apply_data[3:0]} < 5'(NODES));
  assign sat_harmonic_write = apply_valid & (apply_address == SAT_HARMONIC_ADDRESS);
  assign branch_write = apply_valid & (apply_address[15:4] == BRANCH_PAGE) & ({1'b0, apply_address[3:0]} < 5'(NODES));

  // TOPOLOGY AND CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
      converter <= 3'd0;
    end else begin
      if (control_write) begin
        hold <= apply_data[0];
      end
      if (converter_write) begin
        converter <= apply_data[2:0];
      end
    end
  end

  for (genvar b = 0; b < NODES; b++) begin : g_branch
    always_ff @(posedge clk) begin
      if (reset) begin
        branch[b] <= 8'hff;
      end else if (branch_write & (apply_address[2:0] == 3'(b))) begin
        branch[b] <= apply_data[7:0];
      end
    end
  end

  // STATUS
  // A set and a clear in one cycle leave the bit set.
  logic sat_status;
  logic merged_status;

  always_ff @(posedge clk) begin
    if (reset) begin
      sat_status <= 1'b0;
      merged_status <= 1'b0;
    end else begin
      if (saturation) begin
        sat_status <= 1'b1;
      end else if (status_write & apply_data[0]) begin
        sat_status <= 1'b0;
      end
      if (merged) begin
        merged_status <= 1'b1;
      end else if (status_write & apply_data[2]) begin
        merged_status <= 1'b0;
      end
    end
  end

  // SATURATION PER HARMONIC
  // Each bit is set one cycle before SAT, from the same registered tile flag.
  // A STATUS write that clears SAT clears every bit, so SAT is never left set
  // with no harmonic to rescale. In a cycle where SAT's own set wins over
  // that write, the write leaves the bits too, since their set came one
  // cycle earlier.
  logic [HARMONICS-1:0] sat_harmonic;

  for (genvar t = 0; t < HARMONICS; t++) begin : g_sat_harmonic
    always_ff @(posedge clk) begin
      if (reset) begin
        sat_harmonic[t] <= 1'b0;
      end else if (saturated_tiles[t]) begin
        sat_harmonic[t] <= 1'b1;
      end else if ((sat_harmonic_write & apply_data[t]) | (status_write & apply_data[0] & !saturation)) begin
        sat_harmonic[t] <= 1'b0;
      end
    end
  end

  // COEFFICIENT WRITE
  // Tile 15 addresses all twelve tiles at once.
  assign coef_write = apply_valid & (apply_address[15:12] == COEF_PAGE) & (apply_address[11:8] < 4'(HARMONICS) | apply_address[11:8] == 4'hf) & ({1'b0, apply_address[7:0]} < COEF_HALVES);
  assign coef_tile = apply_address[11:8];
  assign coef_half = apply_address[7:0];
  assign coef_data = apply_data;

  // MIRROR SNAPSHOT
  // The snapshot is reloaded whenever the synchronized request differs from
  // the acknowledge, and is left alone otherwise so the ring side can copy it.
  // rst_n stops the reloads from the port register on, and returns the
  // snapshot and the acknowledge to their reset values only once the ring
  // side sees the reset (core_clear), so a copy taken before the reset is
  // never a mix and one taken after it never shows a value from before it.
  logic request_core;
  logic refresh;

  dps_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(mirror_request),
    .q(request_core)
  );

  assign refresh = (request_core != mirror_acknowledge) & !reset & !ring_reset_seen;

  always_ff @(posedge clk) begin
    if (core_clear | ring_reset_seen) begin
      mirror_acknowledge <= 1'b0;
    end else if (refresh) begin
      mirror_acknowledge <= request_core;
    end
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      snapshot_hold <= 1'b0;
      snapshot_saturation <= 1'b0;
      snapshot_merged <= 1'b0;
      snapshot_busy <= 1'b0;
      snapshot_converter <= 4'd0;
      snapshot_branch <= {NODES{8'hff}};
      snapshot_sat_harmonic <= '0;
    end else if (refresh) begin
      snapshot_hold <= hold;
      snapshot_saturation <= sat_status;
      snapshot_merged <= merged_status;
      snapshot_busy <= busy;
      snapshot_converter <= {1'b0, converter};
      snapshot_branch <= branch;
      snapshot_sat_harmonic <= sat_harmonic;
    end
  end

endmodule
