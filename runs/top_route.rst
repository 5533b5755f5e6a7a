Top routing
===========

The top was rebuilt from synthesis at commit f734247 with two changes and
taken through global and detailed routing for the first time. The tile inside
it is the routed tile before its ECO (runs/tile_route.rst), seen through that
tile's final views.

Voltage buffer
--------------

Global routing with the trunk (runs/top_trunk.rst) reached no overflow only
by detours. A net of the voltage buffer's row data with nine pins over 37 um
of the band was routed with about 630 um of guides, and its INVx1 driver saw
2.35 ns of slew. The cause is the read side of the buffer: each of the 128
bits of volt_data was an AND-OR over all 24 words, so about 3,000 wires
gathered along the east arm of the horizontal band.

The words now shift toward the output, each loading its row or its
neighbour, and volt_data is fed from a two-word queue (design review, LR1).
The twelve bench runs pass. With the spare word loaded from the wrong word
the stalls run fails, so the queue is exercised. The function sign-off of the
top (lock, design, bench, coverage, mutants) passes on the new RTL; the one
surviving mutant is the same as before.

Each stored bit now has a two-input multiplexer in front of it, so the top
synthesizes to 30,392 cells (10,929 of them in the voltage buffer) against
26,787 before.

Clock routing rules
-------------------

The top's global-route hook (top_grt.tcl) gives the 229 clock nets that the
tree builder marked with its double-spacing rule the default rule, as the
tile's does.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Trunk, AND-OR read (commit 952a4b3)
     - Shifting words (commit f734247)
   * - rounds to clear overflow
     - 27
     - 12
   * - global route run time
     - 23 min
     - 2 min 40 s
   * - usage, total wire length
     - 22.1%, 693,947 um
     - 17.7%, 588,562 um
   * - slew and capacitance misses after routing
     - 493 and 91
     - 209 and 0
   * - buffers added by the repair
     - 1,348, then GRT-0116
     - 402, incremental route clean
   * - setup / hold after the repair
     - no database
     - +0.85 ps / +5.12 ps

The whole stage, with its repairs and the antenna check, took 19 minutes on
four threads::

    [INFO RSZ-0034] Found 209 slew violations.
    [INFO RSZ-0038] Inserted 402 buffers in 209 nets.
    [INFO RSZ-0094] Found 119 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 45 hold buffers.
    [INFO ANT-0002] Found 0 net violations.

A horizontal band of 20 um
--------------------------

The band was widened to 32 um for the AND-OR read (runs/top_cts.rst). With
the read gone, the same commit was run with a 20 um band (die 379.350 x
379.620 um), in a work folder of its own. Placement and the tree closed
(-8.0 ps setup after the tree's repair, +4.9 ps hold), but global routing did
not: after 30 rounds 4,244 gcells still overflowed, 2,784 of them on M6, and
the stage stopped with GRT-0116. The band stays at 32 um.

Detailed route, first attempt
-----------------------------

`make top-route` on five threads took 7 minutes for pin access and 45 for
the first pass. The violations then fell quickly::

    pass 0   13,294
    pass 1    1,472
    pass 2      673
    pass 3       48
    pass 4       30
    pass 5       24

In the sixth pass, the first on stubborn tiles, the router's memory grew by
about 6 GB with every tenth of the pass, from 21 GB at half way to 38 GB at
70%, and would have passed the machine's 47 GB before the end. The run was
stopped there after 1 hour 47 minutes, with no database written.

All 24 remaining violations were M3 spacing or end-of-line keep-out between a
signal and VDD or VSS. Their nets are the scan enable's branches (the
repeater chain's BUFx24 outputs to SE pins of SDFHx1 flops in the voltage
buffer, the source buffer and the broadcast) and one source buffer net. The
top's grid joins the M2 rails to the M7 straps by via stacks every 10.8 um
along each rail, and each stack has an M3 pad, so the SE pins under those
columns have little M3 left for their access.

Detailed route, second attempt
------------------------------

The route was run again from the same global route on ten threads, stopping
after the sixth pass (DETAILED_ROUTE_END_ITERATION = 5, given on make's
command line and now in the top's configuration, commit 630c0d6). It took
47 minutes with a peak of 17.5 GB and ended, as before, with 24 violations.
The flow's final step then stopped on the rectilinear die's own obstructions
(ODB-1111, "You cannot delete a system created obstruction"), which it tries
to delete before writing the DEF. The final-report hook (top_final.tcl) now
leaves those alone. Final step and GDS (with the 12 tiles merged) then took
5 minutes.

Sign-off, first run
-------------------

`signoff run signoff/saola_dps.toml --record`, both modes at every corner,
every check but drc (which runs on its own, see below), on the top at commit
630c0d6 with the tile before its ECO::

    SIGNOFF FAIL saola_dps (not signed off): 23 passed; failed: routing, ir, slack, electrical, levels

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lvs
     - pass, with the tiles' GDS merged
   * - equiv, structure, crossings, gatesim, bench, coverage, mutants
     - pass (lines 100%, branches 99.5%, mutants 100% and 95% of control)
   * - clocks
     - pass: skew 57.1 ps, port skew 22.4 ps, worst clock pin 49.1 ps
   * - power
     - pass: 23.45 mW for the top's own cells, 8.33 mW of it in the clock
   * - setup, SS
     - -12.8 ps, 17 endpoints, u_volt_buffer/valid_pending to the word gates'
       enables
   * - hold, SS / TT / FF
     - -12.8 / -8.8 / -9.4 ps; scan_in[14] to a broadcast scan input, and at
       FF 70 endpoints in the broadcast's return stage
   * - slew
     - 386 pins over 320 ps at SS (worst 420.7 ps), 16 at TT and FF
   * - routing
     - 25 violations on M3 (23 spacing, one corner spacing, one end-of-line)
   * - ir
     - VDD 2.58% against 2% at (199.1, 229.8) um, beside the notch corner;
       VSS passes
   * - levels
     - the tile inside is the routed tile before its ECO, which no passing
       run of the tile judged

Each miss stands in signoff/pending. The setup miss is the new shift enable,
which fans out to 23 clock gates along the arm. The hold misses were 5 ps
inside the flow's margin at global route and came out worse once extracted.

The power check counts the top's own cells only, since the tile inside has
no passing run of its own from which sign-off takes its power. A second run
of power and ir, from a copy of the configuration with power.macro_mw set to
the tile's 8.79 mW, shows the drop with the tiles drawing through the top's
grid::

    fail drop/VDD: 5.3423 % (at most 2), 37.4 mV at g_tile[3].u_tile (336.96, 44.463)
    fail drop/VSS: 4.296 % (at most 2), 30.1 mV at g_tile[9].u_tile (42.36, 346.653)

The worst points are the tiles at the die's far corners, farthest from the
bands. The top's M7 straps (0.544 um every 10.8 um) and M8 and M9 (1.6 um
every 20 um) carry 128 mW to twelve tiles, and each tile's own drop (0.93%)
comes on top. The grid over the tiles needs more metal, which rebuilds the
top from its floorplan.

Flat timing
-----------

`make flat-timing` read both levels' final netlists, the top's SPEF and each
of the twelve tile copies' SPEF (346,819 instances), one sta session for each
mode and corner (30 minutes in all on three threads):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - -12.8 (TNS -96.7)
     - -11.5 (TNS -26.2)
   * - func, FF
     - +195.3
     - -9.4 (TNS -111.2)
   * - shift, SS
     - +7,393.5
     - -14.2 (TNS -28.8)
   * - shift, FF
     - +7,625.3
     - -9.4 (TNS -107.1)

The worst paths lie inside the top, as in sign-off's timing of the tiles'
views. Hold in shift at SS reads 1.4 ps worse flat than in sign-off.

Clock report
------------

`make clock-report-top` on the routed top, with its extracted SPEF, in both
modes at each corner (5 minutes):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion (ps)
     - skew, all / port-path (ps)
     - gated minus free (ps)
     - worst clock pin (ps)
   * - SS
     - 585.5 to 642.6
     - 57.1 / 41.2
     - 11.9
     - 55.4
   * - TT
     - 440.3 to 483.5
     - 43.2 / 34.1
     - 9.8
     - 49.1
   * - FF
     - 357.7 to 393.4
     - 35.7 / 30.8
     - 8.5
     - 47.1

ring_clk's 682 registers lie within 12.7 ps at SS. The routed skew (57.1 ps)
is above the 37.2 ps that the trunk gave with placement parasitics
(runs/top_trunk.rst).

ECO on the routed top, first round
----------------------------------

A scripted ECO on the routed top (flow/scripts/top_eco.tcl, `make top-eco`,
the variant eco beside base) read the routed database with its extracted
SPEF at both corners and repaired slew (10% margin), setup (5 ps) and hold
(10 ps, the gap measured between the flow's and sign-off's hold at SS was
5 ps). Only new and resized cells were legalized. It also moved the 23 scan
flops whose SE pins sat beside a flagged via stack 20 sites away; the
legalizer put several back within 0.5 um of the stack. Routing took 54
minutes on eight threads (the first two passes re-routed most of the
design), with a peak of 19.4 GB::

    [INFO RSZ-0038] Inserted 409 buffers in 261 nets.
    [INFO RSZ-0051] Resized 6 instances: 3 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 450 hold buffers.
    [INFO FLW-0961] Repair: 953 new cells, 26 resized, 0 removed.

.. list-table::
   :header-rows: 1

   * - Flow figure, extracted, both corners in one session
     - Before
     - After
   * - setup, SS (ps)
     - -12.8 (TNS -96.7)
     - +6.3
   * - hold, SS / FF (ps)
     - -7.6 / -9.4 (TNS -110.1)
     - -14.5 / -18.0 (TNS -34.1, two endpoints a corner)
   * - pins over the slew limit, SS / FF
     - 386 / 16
     - 17 / 15, worst 371 ps (wire1058/A)
   * - routing violations
     - 24
     - 7 (six M3 spacing to VSS on scan-enable nets, one M2 short)

The repair saw the changed nets through wire-load estimates (EST-0027), and
two scan inputs came out of routing 14.5 and 18.0 ps short of hold. Three
long-wire buffers of the placement repair (wire931, wire1050, wire1058) still
drive 371 ps of slew. The flow's own drop on the result is 2.02% VDD and
1.47% VSS with the top's own cells. Sign-off was not run on the ECO result:
a second round (delay cells on the two hold pins, the three wire buffers, and
the remaining spacing violations) comes first, and the top's grid needs more
metal in any case.

Sign-off drc
------------

The drc check ran on its own (`signoff run --only drc -j 5`), since it cuts
the merged GDS into windows and takes a few minutes each. Two earlier starts
were stopped to leave the machine to the other runs. The third took 82
minutes::

    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (260.41, 185.31)
    fail rule/V6.S.1-2-3: 38057 of 'Min. spacing between V6 : 45nm' at (245.93, 200.61) ... and 38054 more
    note: the deck ran on 304 of the die's 1520 windows

The V6 markers are the top grid's via stacks from the M2 rails to the M7
straps, whose connection has no cut pitch (the tile's own M6-to-M7 connection
has one). The M3 marker is the router's corner-spacing violation. Both need
the grid changed, which rebuilds the top from its floorplan.
