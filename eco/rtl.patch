--- a/rtl/dps_broadcast.sv
+++ b/rtl/dps_broadcast.sv
@@ -60,6 +60,7 @@
   input  logic [HARMONICS-1:0][31:0]             tile_volt_value,
   input  logic [HARMONICS-1:0]                   tile_sat_flag,
   output logic [383:0]                           voltage,
+  output logic [HARMONICS-1:0]                   saturated_tiles,
   output logic                                   saturation
 );
 
@@ -215,4 +216,6 @@
     end
   end
 
+  assign saturated_tiles = sat_first;
+
 endmodule
--- a/rtl/dps_cfg_regs.sv
+++ b/rtl/dps_cfg_regs.sv
@@ -11,6 +11,7 @@
   output logic                  apply_pending,
 
   input  logic                  saturation,
+  input  logic [HARMONICS-1:0]  saturated_tiles,
   input  logic                  merged,
   input  logic                  busy,
 
@@ -30,12 +31,14 @@
   output logic                  snapshot_merged,
   output logic                  snapshot_busy,
   output logic [3:0]            snapshot_converter,
-  output logic [NODES-1:0][7:0] snapshot_branch
+  output logic [NODES-1:0][7:0] snapshot_branch,
+  output logic [HARMONICS-1:0]  snapshot_sat_harmonic
 );
 
   localparam logic [15:0] CONTROL_ADDRESS = 16'h0000;
   localparam logic [15:0] STATUS_ADDRESS = 16'h0001;
   localparam logic [15:0] CONVERTER_ADDRESS = 16'h0002;
+  localparam logic [15:0] SAT_HARMONIC_ADDRESS = 16'h0004;
   localparam logic [11:0] BRANCH_PAGE = 12'h001;
   localparam logic [3:0] COEF_PAGE = 4'h1;
   localparam logic [8:0] COEF_HALVES = 9'(2 * COEF_WORDS);
@@ -68,10 +71,12 @@
   logic status_write;
   logic converter_write;
   logic branch_write;
+  logic sat_harmonic_write;
 
   assign control_write = apply_valid & (apply_address == CONTROL_ADDRESS);
   assign status_write = apply_valid & (apply_address == STATUS_ADDRESS);
   assign converter_write = apply_valid & (apply_address == CONVERTER_ADDRESS) & ({1'b0, apply_data[3:0]} < 5'(NODES));
+  assign sat_harmonic_write = apply_valid & (apply_address == SAT_HARMONIC_ADDRESS);
   assign branch_write = apply_valid & (apply_address[15:4] == BRANCH_PAGE) & ({1'b0, apply_address[3:0]} < 5'(NODES));
 
   // TOPOLOGY AND CONTROL
@@ -122,6 +127,26 @@
     end
   end
 
+  // SATURATION PER HARMONIC
+  // Each bit is set one cycle before SAT, from the same registered tile flag.
+  // A STATUS write that clears SAT clears every bit, so SAT is never left set
+  // with no harmonic to rescale. In a cycle where SAT's own set wins over
+  // that write, the write leaves the bits too, since their set came one
+  // cycle earlier.
+  logic [HARMONICS-1:0] sat_harmonic;
+
+  for (genvar t = 0; t < HARMONICS; t++) begin : g_sat_harmonic
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        sat_harmonic[t] <= 1'b0;
+      end else if (saturated_tiles[t]) begin
+        sat_harmonic[t] <= 1'b1;
+      end else if ((sat_harmonic_write & apply_data[t]) | (status_write & apply_data[0] & !saturation)) begin
+        sat_harmonic[t] <= 1'b0;
+      end
+    end
+  end
+
   // COEFFICIENT WRITE
   // Tile 15 addresses all twelve tiles at once.
   assign coef_write = apply_valid & (apply_address[15:12] == COEF_PAGE) & (apply_address[11:8] < 4'(HARMONICS) | apply_address[11:8] == 4'hf) & ({1'b0, apply_address[7:0]} < COEF_HALVES);
@@ -132,6 +157,8 @@
   // MIRROR SNAPSHOT
   // The snapshot is reloaded whenever the synchronized request differs from
   // the acknowledge, and is left alone otherwise so the ring side can copy it.
+  // rst_n returns it to the registers' reset values, so a copy taken after
+  // the reset never shows a value from before it.
   logic request_core;
   logic refresh;
 
@@ -154,13 +181,22 @@
   end
 
   always_ff @(posedge clk) begin
-    if (refresh) begin
+    if (reset) begin
+      snapshot_hold <= 1'b0;
+      snapshot_saturation <= 1'b0;
+      snapshot_merged <= 1'b0;
+      snapshot_busy <= 1'b0;
+      snapshot_converter <= 4'd0;
+      snapshot_branch <= {NODES{8'hff}};
+      snapshot_sat_harmonic <= '0;
+    end else if (refresh) begin
       snapshot_hold <= hold;
       snapshot_saturation <= sat_status;
       snapshot_merged <= merged_status;
       snapshot_busy <= busy;
       snapshot_converter <= {1'b0, converter};
       snapshot_branch <= branch;
+      snapshot_sat_harmonic <= sat_harmonic;
     end
   end
 
--- a/rtl/dps_ring_node.sv
+++ b/rtl/dps_ring_node.sv
@@ -23,7 +23,8 @@
   input  logic                  snapshot_merged,
   input  logic                  snapshot_busy,
   input  logic [3:0]            snapshot_converter,
-  input  logic [NODES-1:0][7:0] snapshot_branch
+  input  logic [NODES-1:0][7:0] snapshot_branch,
+  input  logic [HARMONICS-1:0]  snapshot_sat_harmonic
 );
 
   localparam logic [15:0] STATUS_ADDRESS = 16'h0001;
@@ -62,6 +63,9 @@
   assign data_word = take & (word_count == 2'd2);
 
   // HEADER DECODE
+  // Reads of the clk registers are refused while the node sees rst_n and
+  // until the mirror's first copy after either reset.
+  logic       mirror_valid;
   logic       header_taken;
   logic       header_read;
   logic [3:0] header_hops;
@@ -76,7 +80,7 @@
 
   always_comb begin
     if (header_read) begin
-      accept = !core_reset_seen;
+      accept = !core_reset_seen & mirror_valid;
     end else begin
       accept = ring_open & !ring_full;
     end
@@ -152,6 +156,7 @@
   logic                  mirror_busy;
   logic [3:0]            mirror_converter;
   logic [NODES-1:0][7:0] mirror_branch;
+  logic [HARMONICS-1:0]  mirror_sat_harmonic;
 
   dps_sync #(
     .WIDTH(1)
@@ -172,6 +177,7 @@
       mirror_busy <= 1'b0;
       mirror_converter <= 4'd0;
       mirror_branch <= {NODES{8'hff}};
+      mirror_sat_harmonic <= '0;
     end else if (copy) begin
       mirror_request <= !mirror_request;
       mirror_hold <= snapshot_hold;
@@ -180,6 +186,15 @@
       mirror_busy <= snapshot_busy;
       mirror_converter <= snapshot_converter;
       mirror_branch <= snapshot_branch;
+      mirror_sat_harmonic <= snapshot_sat_harmonic;
+    end
+  end
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_reset | core_reset_seen) begin
+      mirror_valid <= 1'b0;
+    end else if (copy) begin
+      mirror_valid <= 1'b1;
     end
   end
 
@@ -193,6 +208,7 @@
       16'h0001: read_value = {12'h000, mirror_busy, mirror_merged, overflow, mirror_saturation};
       16'h0002: read_value = {12'h000, mirror_converter};
       16'h0003: read_value = 16'(NODES);
+      16'h0004: read_value = {4'h0, mirror_sat_harmonic};
       default: begin
         if ((address[15:4] == 12'h001) & ({1'b0, address[3:0]} < 5'(NODES))) begin
           read_value = {8'h00, mirror_branch[address[2:0]]};
--- a/rtl/saola_dps.sv
+++ b/rtl/saola_dps.sv
@@ -161,7 +161,9 @@
   logic                  snapshot_busy;
   logic [3:0]            snapshot_converter;
   logic [NODES-1:0][7:0] snapshot_branch;
+  logic [HARMONICS-1:0]  snapshot_sat_harmonic;
   logic                  saturation;
+  logic [HARMONICS-1:0]  saturated_tiles;
   logic                  coef_write;
   logic [3:0]            coef_tile;
   logic [CFG_ADDR_W-1:0] coef_half;
@@ -187,7 +189,8 @@
     .snapshot_merged(snapshot_merged),
     .snapshot_busy(snapshot_busy),
     .snapshot_converter(snapshot_converter),
-    .snapshot_branch(snapshot_branch)
+    .snapshot_branch(snapshot_branch),
+    .snapshot_sat_harmonic(snapshot_sat_harmonic)
   );
 
   dps_cfg_cdc u_cfg_cdc (
@@ -219,6 +222,7 @@
     .pop_data(pop_data),
     .apply_pending(apply_pending),
     .saturation(saturation),
+    .saturated_tiles(saturated_tiles),
     .merged(merged),
     .busy(busy),
     .hold(hold),
@@ -235,7 +239,8 @@
     .snapshot_merged(snapshot_merged),
     .snapshot_busy(snapshot_busy),
     .snapshot_converter(snapshot_converter),
-    .snapshot_branch(snapshot_branch)
+    .snapshot_branch(snapshot_branch),
+    .snapshot_sat_harmonic(snapshot_sat_harmonic)
   );
 
   // BROADCAST
@@ -323,6 +328,7 @@
     .tile_volt_value(tile_volt_value),
     .tile_sat_flag(tile_sat_flag),
     .voltage(voltage),
+    .saturated_tiles(saturated_tiles),
     .saturation(saturation)
   );
 
