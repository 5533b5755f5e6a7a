Runs
====

Each row is one run that decided something. Figures are at SS with
placement parasitics unless the stage says otherwise. Overflow, DRC and hold
after the clock tree are not known until the stages that give them have run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um^2)
     - Record
   * - trial synthesis, N = 6
     - dps_tile
     - synthesis
     -
     -
     -
     -
     -
     - 3,040.5
     - trial_synthesis
   * - trial synthesis, N = 8
     - dps_tile
     - synthesis
     -
     -
     -
     -
     -
     - 3,548.0
     - trial_synthesis
   * - placement, N = 6
     - dps_tile
     - detailed placement
     - 0 (+5.6)
     - 0
     - -7.9
     - not run
     - not run
     - 3,233.8
     - tile_place
   * - clock tree trial, N = 6
     - dps_tile
     - clock tree and repair
     - 0 (+4.4)
     - 0
     - +10.0
     - not run
     - not run
     - 3,548.8
     - tile_place
   * - placement, N = 8
     - dps_tile
     - detailed placement
     - 0 (+23.2)
     - 0
     - -8.3
     - not run
     - not run
     - 3,801.7
     - tile_place
   * - placement with the tile's abstract
     - saola_dps
     - detailed placement
     - -173.5
     - -4,016
     - +19.8
     - not run
     - not run
     - 4,269 (top's own, synthesis)
     - top_place
   * - placement with scan and RTL fixes
     - saola_dps
     - detailed placement and setup repair
     - -1.1
     - -2.0
     - +5.0 (ideal clocks)
     - not run
     - not run
     - 5,812 (standard cells after placement)
     - top_place_scan
   * - clock tree, chains grouped by clock gate
     - dps_tile
     - detailed routing, stopped in its second pass
     - +14.7 after the tree, -13.9 after global route
     - -
     - +9.9 (369 hold buffers)
     - 0
     - 20,702 after the first pass
     - -
     - tile_route
   * - one free site around every cell
     - dps_tile
     - detailed routing, stopped in its second pass
     - +1.7 after the tree, -25.1 after global route
     - -
     - +10.2 (367 hold buffers)
     - 0
     - -
     - -
     - tile_route
   * - stock tree, tile views after its tree
     - saola_dps
     - global route, stopped
     - -121 after repair (-213.5 at SS alone)
     - -4,272 at SS
     - -1.5 (1,520 hold buffers)
     - 17,706 gcells at round 15
     - not run
     - -
     - top_cts
   * - horizontal band 32 um, stock tree
     - saola_dps
     - global route and its repair, stopped in hold repair
     - -10.5 after the tree, -71.8 after the repair at global route
     - -81.1 at global route
     - +5.0 after the tree (2,385 hold buffers), -325 at global route
     - 0
     - not run
     - -
     - top_cts
   * - straps 10.8 um apart
     - dps_tile
     - detailed routing, stopped in its fourth pass
     - +1.7 after the tree
     - -
     - +10.2 (367 hold buffers)
     - 0
     - 2,856 after the third pass
     - -
     - tile_route
   * - clock nets at the default rule
     - dps_tile
     - GDS, sign-off run
     - +1.1 (sign-off, worst of both modes and corners)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0 (router and sign-off deck)
     - 4,055.6
     - tile_route
   * - clock routed on M5 to M7 only, stock tree
     - saola_dps
     - global route, stopped at round 51
     - -0.12 after the tree
     - -
     - +4.85 (2,648 hold buffers)
     - about 830 gcells at round 15
     - not run
     - -
     - top_trunk
   * - the project's own clock trunk
     - saola_dps
     - global route, failed after its repair
     - +2.03 after the tree
     - -
     - +4.20 (81 hold buffers)
     - 0, then congestion after 1,348 repair buffers
     - not run
     - -
     - top_trunk
   * - ECO on the routed tile, sign-off
     - dps_tile
     - GDS, SIGNOFF PASS
     - 0 (+1.1, sign-off)
     - 0
     - +6.4 (FF)
     - 0
     - 0 (router and sign-off deck)
     - 4,056.0
     - tile_route
   * - shifting voltage buffer, global route
     - saola_dps
     - global route
     - +0.85 after its repair
     - 0
     - +5.12 (45 hold buffers)
     - 0 after 12 rounds
     - not run
     - -
     - top_route
   * - horizontal band of 20 um
     - saola_dps
     - global route, failed
     - -8.0 after the tree
     - -
     - +4.9
     - 4,244 gcells after 30 rounds
     - not run
     - -
     - top_route
   * - detailed route, five threads
     - saola_dps
     - stopped in the seventh pass (memory)
     - -
     - -
     - -
     - 0
     - 24 after six passes
     - -
     - top_route
   * - detailed route, ten threads, six passes; first sign-off
     - saola_dps
     - GDS, SIGNOFF FAIL
     - -12.8 (sign-off, SS)
     - -96.7 (flat, SS)
     - -12.8 (SS), -9.4 (FF)
     - 0
     - 25 router violations; deck still running
     - 6,625.4
     - top_route
   * - grid from its current, LR2, trunk shift, slew and hold margins; global route
     - saola_dps
     - global route
     - +2.57 after its repair
     - 0
     - +10.0 (240 hold buffers)
     - 0 after 12 rounds
     - not run
     - -
     - top_closure
   * - the same, detailed route uncapped, ten threads
     - saola_dps
     - routed
     - -2.87 (flow, extracted, SS)
     - -
     - -6.67 (flow, extracted, FF)
     - 0
     - 0 after seven passes (56 min, 17.4 GB)
     - -
     - top_closure
   * - the same, sign-off of power, ir, routing, levels and grid before the ECO
     - saola_dps
     - routed, SIGNOFF FAIL (ir open; routing and levels only on their pending rows)
     - -
     - -
     - -
     - -
     - 0 (sign-off routing)
     - -
     - top_closure
   * - ECO round 1 on the rebuilt top, two free sites around new cells
     - saola_dps
     - routed (round 2 stopped unfinished)
     - +9.9 (flow, extracted, SS)
     - -
     - +3.2 (flow, extracted)
     - -
     - 0 after five passes (38 min); three earlier starts stopped on DRT-1231
     - -
     - top_closure
   * - tile halo 0.7 um north and south, scratch drop analysis on the rebuilt top
     - saola_dps
     - routed (grid built again)
     - -
     - -
     - -
     - -
     - -
     - -
     - top_closure
   * - tile halo 0.7 um; make signoff of commit aade384, top rebuilt from its floorplan
     - saola_dps
     - routed; sign-off power and ir pass (1.42% VDD, 1.38% VSS)
     - +12.4 (flow, extracted, SS)
     - 0
     - -5.4 (flow, extracted)
     - 0 after 12 rounds
     - 0 after seven passes (45 min); drc stopped after 59 of 304 windows, no V6 marker
     - -
     - top_closure
   * - ECO round 1 on that top, wires kept
     - saola_dps
     - stopped: DRT-1231 twice, then 355 violations left after 64 passes
     - +9.3 (shorted layout)
     - -
     - +1.4 (shorted layout)
     - -
     - 355
     - -
     - top_closure
   * - ECO from the guides (script of commit 36af975), two rounds; sign-off timing, routing and frozen
     - saola_dps
     - routed; SIGNOFF FAIL (routing: patches dropped; slew: 2 pins)
     - +22.6 (sign-off, SS)
     - 0
     - +2.8 (sign-off, FF)
     - -
     - 0 in the router; 27,874 in sign-off's routing check
     - -
     - top_closure
   * - ECO with long wires split (commit 112bd7c), one round; sign-off stopped after 27 checks
     - saola_dps
     - routed; routing and slew clean; hold at FF fails in sign-off
     - +22.5 (sign-off, SS)
     - 0
     - -6.6 (sign-off, FF; 7 endpoints, src_data)
     - -
     - 0 in the router and in sign-off's routing check
     - -
     - top_closure
   * - make signoff of commit f944728: ECO (SPEF before SDC), one round; whole sign-off of both levels and own checks
     - saola_dps
     - routed; SIGNOFF FAIL (hold at FF on one endpoint; record; stale pending rows); routing, drc, lvs, slew, ir, levels pass
     - +21.8 (sign-off, SS)
     - 0
     - -0.64 (sign-off, FF; 1 endpoint, src_data[97])
     - -
     - 0 in the router, in routing and beyond the stock classes in drc
     - 6,878.3
     - top_closure
   * - make signoff of commit c80f0e3: ECO of commit d9aa429 (second round, SDC read after each extraction); whole sign-off of both levels and own checks
     - saola_dps
     - SIGNOFF PASS (31 checks); tile SIGNOFF PASS (29)
     - +21.5 (sign-off, SS)
     - 0
     - +9.8 (sign-off, FF)
     - -
     - 0 in the router, in routing and beyond the stock classes in drc
     - 6,882.1
     - top_closure
   * - make signoff of commit 807f7f5 from an empty build folder (release 1.0.1): every stage of both levels, both sign-off runs and own checks
     - saola_dps
     - SIGNOFF PASS (31 checks); tile SIGNOFF PASS (29); final DEF, netlist and GDS the same as release 1.0's
     - +21.5 (sign-off, SS)
     - 0
     - +9.8 (sign-off, FF)
     - -
     - 0 in the router, in routing and beyond the stock classes in drc
     - 6,882.1
     - release
   * - Saturation ECO on the final top of release 1.0.1, starts 1 to 4: touched nets only, wires of the others kept
     - saola_dps
     - detailed route stopped on DRT-1231 (scan enable pins without access point)
     - -
     - -
     - -
     - -
     - 1,336 after pass 0, 517 after pass 1 (start 3)
     - -
     - sat_eco
   * - Saturation ECO, start 5: every signal net routed again from its guide
     - saola_dps
     - detailed route (0 violations, 3,011 s), extracted; repair stopped (RSZ-3006)
     - -122.1 (ECO's extraction, SS)
     - -
     - +8.2 (ECO's extraction)
     - -
     - 0 in the router
     - -
     - sat_eco
   * - Saturation ECO, start 7 (commit a16d01b): every signal net routed again, reset buffers, one-site fill
     - saola_dps
     - routed ECO database written (0 violations); not signed off
     - +14.75 (ECO's extraction)
     - -
     - +2.78 (ECO's extraction)
     - -
     - 0 in the router
     - -
     - sat_eco
   * - make signoff of commit c701778: the top built anew with the delayed rst_n clear, ECO in three rounds with clock gate enables sized
     - saola_dps
     - signed off (SIGNOFF PASS, 30 checks; tile 29)
     - +29.2 (sign-off)
     - 0.0
     - +9.6 (sign-off, FF)
     - 0
     - 0 on 304 windows
     - -
     - top_rebuild
