`timescale 1ns/1ps

module crossing_probe
  import dps_pkg::*;
(
  input logic                  clk,
  input logic                  ring_clk,
  input logic                  core_reset,
  input logic                  ring_reset,
  input logic                  core_reset_image,
  input logic                  ring_reset_image,
  input logic                  core_reset_seen,
  input logic [4:0]            write_gray,
  input logic [4:0]            write_gray_clk,
  input logic [4:0]            read_gray,
  input logic [4:0]            read_gray_ring,
  input logic                  acknowledge_ring,
  input logic                  mirror_request,
  input logic                  snapshot_hold,
  input logic                  snapshot_saturation,
  input logic                  snapshot_merged,
  input logic                  snapshot_busy,
  input logic [3:0]            snapshot_converter,
  input logic [NODES-1:0][7:0] snapshot_branch,
  input logic [HARMONICS-1:0]  snapshot_sat_harmonic
);

  localparam int MAX_ERRORS = 20;
  localparam logic [4:0] POINTER_16 = 5'b11000;  // Gray code of 16

  // REPORTING
  // The testbench prints its own verdict first, so a failure here is printed
  // again as the last line from the final block.
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0t ps: crossing probe: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL too many crossing probe errors");
      $finish;
    end
  endfunction

  final begin
    if (error_count != 0) begin
      $display("BENCH FAIL %0d crossing probe errors", error_count);
    end
  end

  // CROSSING STATE UNDER RESET
  // The ring side reads the read pointer and the mirror snapshot in ring_clk.
  // Ring-side values are taken at the clk edge that makes a change, and clk
  // values at the falling edges on either side of it, because a sample at the
  // rising edge would race the update.
  localparam int SNAPSHOT_BITS = 8 + 8 * NODES + HARMONICS;

  logic [SNAPSHOT_BITS-1:0] snapshot_now;
  logic [SNAPSHOT_BITS-1:0] snapshot_last;
  logic [4:0]               pointer_last;
  bit                       core_reset_last = 1'b1;
  bit                       ring_sees_reset = 1'b1;  // core_reset_seen at the last clk edge
  bit                       ring_waits = 1'b1;       // acknowledge differs from the request
  bit                       ring_own_reset = 1'b1;   // ring reset port or image register
  bit                       ring_node_reset = 1'b1;  // ring reset port register
  bit                       checking = 1'b0;
  int                       clk_edges = 0;
  int                       ring_edges = 0;

  assign snapshot_now = {snapshot_hold, snapshot_saturation, snapshot_merged, snapshot_busy, snapshot_converter,
                         snapshot_branch, snapshot_sat_harmonic};

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  always @(posedge clk) begin
    ring_sees_reset = core_reset_seen === 1'b1;
    ring_waits = acknowledge_ring !== mirror_request;
    ring_own_reset = ring_reset !== 1'b0 || ring_reset_image !== 1'b0;
    ring_node_reset = ring_reset !== 1'b0;
  end

  // A pointer cleared for ring_rst_n is left out, because the ring side is
  // then in its own reset and takes nothing. So is a snapshot reload while
  // the ring node's reset register is set, since that reset forces the
  // request to 1 and can make it equal a stale acknowledge, but no copy is
  // taken until the register clears.
  always @(negedge clk) begin
    if (checking) begin
      if (read_gray !== pointer_last && core_reset_last && !ring_sees_reset && !ring_own_reset) begin
        fail($sformatf("read pointer changed from %05b to %05b under rst_n before the ring side saw the reset",
                       pointer_last, read_gray));
      end
      if (snapshot_now !== snapshot_last && core_reset_last && !ring_sees_reset) begin
        fail($sformatf("mirror snapshot changed from %h to %h under rst_n before the ring side saw the reset",
                       snapshot_last, snapshot_now));
      end
      if (snapshot_now !== snapshot_last && !ring_waits && !ring_sees_reset && !ring_node_reset) begin
        fail($sformatf("mirror snapshot changed from %h to %h while the ring side could copy it", snapshot_last,
                       snapshot_now));
      end
    end
    pointer_last = read_gray;
    snapshot_last = snapshot_now;
    core_reset_last = core_reset === 1'b1;
    clk_edges++;
    if (clk_edges >= 3 && ring_edges >= 4) begin
      checking = 1'b1;
    end
  end

  // RESET AGAINST THE READ POINTER
  // Run reset_pointer_race only. At every rst_n after the first, the ring
  // side's synchronizer of the clk reset image is made to resolve one ring_clk
  // cycle late and the read pointer's on time, by forcing their first stages.
  // Ring edges are counted from the first one after the image rises (edge 1),
  // so the ring side sees the read pointer from edge 2 and the reset from
  // edge 3. Before each reset the crossing must be empty with both pointers
  // at 16.
  string    test_name = "";
  bit       running = 1'b0;
  bit       pointers_at_16 = 1'b0;
  logic [4:0] write_before;
  logic [4:0] read_before;

  always @(negedge clk) begin
    if (core_reset === 1'b0) begin
      running = 1'b1;
      write_before = write_gray;
      read_before = read_gray;
      pointers_at_16 = write_gray === POINTER_16 && read_gray === POINTER_16 && read_gray_ring === POINTER_16
                       && write_gray_clk === POINTER_16;
    end
  end

  initial begin : pointer_race
    logic [4:0] pointer_value;
    bit         seen_late;
    int         round;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "reset_pointer_race") begin
      round = 0;
      forever begin
        @(posedge core_reset_image);
        if (running) begin
          if (!pointers_at_16) begin
            fail($sformatf("round %0d: pointers not at 16 with the crossing empty before rst_n (write %05b, read %05b)",
                           round, write_before, read_before));
          end

          force saola_dps.u_cfg_cdc.u_core_reset_sync.meta = 1'b0;
          @(negedge ring_clk);
          @(negedge ring_clk);
          pointer_value = read_gray;
          force saola_dps.u_cfg_cdc.u_read_pointer_sync.meta = pointer_value;
          @(negedge ring_clk);
          release saola_dps.u_cfg_cdc.u_read_pointer_sync.meta;
          force saola_dps.u_cfg_cdc.u_core_reset_sync.meta = 1'b1;
          seen_late = core_reset_seen === 1'b0;
          @(negedge ring_clk);
          release saola_dps.u_cfg_cdc.u_core_reset_sync.meta;
          seen_late = seen_late && core_reset_seen === 1'b1;

          $display("crossing probe: round %0d, read pointer %05b at ring edge 2, reset seen from edge 3 %b", round,
                   pointer_value, seen_late);
          if (!seen_late) begin
            fail($sformatf("round %0d: reset image not seen from ring edge 3", round));
          end
          round++;
        end
      end
    end
  end

endmodule

bind saola_dps crossing_probe probe (
  .clk                   (clk),
  .ring_clk              (ring_clk),
  .core_reset            (core_reset),
  .ring_reset            (ring_reset),
  .core_reset_image      (u_cfg_cdc.core_reset_image),
  .ring_reset_image      (u_cfg_cdc.ring_reset_image),
  .core_reset_seen       (u_cfg_cdc.core_reset_seen),
  .write_gray            (u_cfg_cdc.write_gray),
  .write_gray_clk        (u_cfg_cdc.write_gray_clk),
  .read_gray             (u_cfg_cdc.read_gray),
  .read_gray_ring        (u_cfg_cdc.read_gray_ring),
  .acknowledge_ring      (u_ring_node.acknowledge_ring),
  .mirror_request        (u_ring_node.mirror_request),
  .snapshot_hold         (u_cfg_regs.snapshot_hold),
  .snapshot_saturation   (u_cfg_regs.snapshot_saturation),
  .snapshot_merged       (u_cfg_regs.snapshot_merged),
  .snapshot_busy         (u_cfg_regs.snapshot_busy),
  .snapshot_converter    (u_cfg_regs.snapshot_converter),
  .snapshot_branch       (u_cfg_regs.snapshot_branch),
  .snapshot_sat_harmonic (u_cfg_regs.snapshot_sat_harmonic)
);
