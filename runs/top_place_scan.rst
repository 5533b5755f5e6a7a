Top placement with scan and the RTL timing fixes
================================================

The top was placed again with its flops swapped for scan flops, chains 12 to
15 stitched, and four RTL changes made for the misses of the first top
placement (record top_place). The run is `make top-place` at commit c97671e,
with the placed tile's abstract. Timing was read at SS by `make top-timing`
(placement parasitics, ideal clocks, the flow's SDC). The floorplan figures
come from `make top-floorplan-check`.

Changes
-------

- src_ready, volt_valid and step_done are masked by a local register copy of
  the reset (port_reset) instead of the raw rst_n port. The outputs fall in
  the same cycles as before, and the bench passes unchanged.
- The per-tile copies of the broadcast's second stage are kept. Synthesis had
  merged them into one set of registers for all twelve tiles.
- scan_en is held at 0 in func and at 1 in shift by sign-off's case
  analysis, so sign-off times no path from it. In the flow its setup at
  943 ps is left out (`set_false_path -setup`, flow only), because
  repair_design drives every scan flop of the top from one net, a chain of
  BUFx24 repeaters about 2.5 ns long at SS, a placement estimate with ideal
  clocks. That delay still has to fit the 10 ns shift period, which make
  scan-en-timing checks on the final databases.

The first run with these changes gave a worst slack of -313 ps on the voltage
buffer's output word and -279 ps on the sequencer's coefficient address::

    u_volt_buffer/word_index[0] -> +1 -> 24:1 select of 128 bits -> volt_data[5]    -313.6 ps
    u_cfg_regs/converter[2] -> row_node -> max/min -> z_word -> op_mac_caddr[3]     -279.1 ps

Two further RTL changes followed:

- The voltage buffer keeps its next word as a registered one-hot select
  (shifted on each transfer), so the wide multiplexer is driven from flops
  and not through an incrementer.
- The sequencer keeps row_node(r, conv) for each row as a registered table.
  conv changes only between steps, so the table is current when the first row
  is solved, more than N cycles after a start.

The next run missed by -88.6 ps at volt_valid and -58.4 ps at the voltage
buffer's row count. Both are wires: the global placer is not timing driven at
the top (it stops in RSZ-2008), and it left port_reset and the volt_ready
logic far from their ports. A setup repair with ideal clocks after detailed
placement (top_place_repair.tcl) took 19 s: one buffer and twelve resized
cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - First top placement
     - This run
   * - setup WNS / TNS at SS
     - -173.5 / -4,016 ps
     - -1.1 / -2.0 ps
   * - worst hold slack (ideal clocks)
     - +19.8 ps
     - +5.0 ps
   * - top flops, all scan
     - 9,368, none scanned
     - 10,233 in chains of 3,230, 3,235, 3,086 (clk) and 682 (ring_clk)
   * - standard cells, as the top's floorplan check counts them
     - not counted so
     - 35,394, 5,812 um^2, 24.5% of the rows

The worst remaining endpoints are the voltage buffer's row count (-1.1 ps)
and the sequencer's counters (within 2 ps of zero). The top's floorplan
check passes every item: die 379.350 x 379.620 um with the notch from
(200.016, 200.340) um, channels of 11.664 um between columns and 11.880 um
between rows, bands of 19.872 and 19.980 um, each port group on its edge,
power mesh on M7 to M9, chains 12 to 15 from scan_in to scan_out with one
clock each. The check fails, as it must, on a copy with tile 2 moved 0.864 um
west (a 12.528 um channel).

Not checked here: hold with a built clock tree, and congestion. The layout
picture is doc/images/saola_dps_place.png.
