Tile clock tree and routing
===========================

The tile was taken past placement for the first time at N = 8, with the
chains grouped by clock gate (scan_stitch.tcl), by `make tile-final` at
commit c97671e and then at commit 9fef749.

Clock tree
----------

Grouping the chains by clock gate cut the shift paths that cross between
gated and free branches from one a flop to about one a group (184 gate groups
and 854 free flops). The hold repair after the tree then needed 369 buffers,
against 1,959 in the N = 6 trial with chains cut by location alone::

    [INFO RSZ-0046] Found 163 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 369 hold buffers.
    worst slack max 14.73
    worst slack min 9.94

First routing attempt
---------------------

Global routing ended with no overflow after 25 rounds of its congestion loop,
with 57% usage on M2 and 54% on M3. Its early rounds showed the overflow in
the register file and the coefficient store, near the south edge. Detailed
routing then stalled::

    [INFO DRT-0199]   Number of violations = 20702.
    [INFO DRT-0267] cpu time = 05:52:52, elapsed time = 01:28:52

The second pass had reached 10% after another 20 minutes when the run was
stopped. The cause was found in the cell density. In 6 um bins, the densest
area after placement held 72% cells, and after the tree 102%. The tree, hold
and repair steps add 1,346 buffers (6.5% of the area), and detailed placement
had packed them into the flop clusters of the coefficient store and the
register file.

A run with only new global-route layer adjustments on the dense placement
(M2 0.45, M3 0.35, M4 0.2, M5 and M6 0.1) was as slow in its first pass
(3,684 violations at 50% after 18 minutes), and was stopped.

Second routing attempt
----------------------

Every cell now keeps one free site on each side in global and detailed
placement (CELL_PAD_IN_SITES_GLOBAL_PLACEMENT and _DETAIL_PLACEMENT = 1,
PLACE_DENSITY 0.72), and the layer adjustments stay.

.. list-table::
   :header-rows: 1

   * - Item
     - First attempt
     - Second attempt
   * - densest 6 um bin after the tree
     - 102%
     - 91%
   * - slack after the tree, setup / hold
     - +14.7 / +9.9 ps
     - +1.7 / +10.2 ps
   * - hold buffers
     - 369
     - 367
   * - global route usage M2 / M3
     - 57% / 54%
     - 64% / 60%
   * - WNS after global route repair
     - -13.9 ps
     - -25.1 ps (cmac)

The padding did not speed up the first detailed pass (50% after 20 minutes
in both attempts), so routing moved to 8 threads for the rest of the run.

Tree figures
------------

`make -f scripts/reports.mk clock-report` on the second attempt's 4_cts.odb
(commit 9fef749), with placement parasitics since no SPEF exists yet, one
corner a session, the same in func and shift:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion min / mean / max
     - Skew, all / port-path registers
     - Gated minus free mean
     - Worst clock-pin slew
   * - slow
     - 222.5 / 249.9 / 262.3 ps
     - 39.8 / 8.9 ps
     - -3.8 ps
     - 35.9 ps
   * - typical
     - 161.1 / 181.3 / 190.3 ps
     - 29.2 / 7.9 ps
     - -2.6 ps
     - 30.0 ps
   * - fast
     - 126.9 / 142.9 / 150.3 ps
     - 23.4 / 7.4 ps
     - -1.9 ps
     - 27.6 ps

Every clock pin is under the 60 ps of DR5 at the typical corner. These are
estimates until the routed tile's SPEF replaces them.

Third routing attempt
---------------------

The M5 straps were moved from 5.4 um to 10.8 um apart (M6 the same), since
each strap drops a via stack (V2 to V4) onto every M2 rail of its net, and
those stacks stand in the way of M3 and M4 along the strap. Placement and the
tree came out as before (+1.65 ps setup, +10.18 ps hold, 367 hold buffers).
Detailed routing then ran on 10 threads (commit 2b1d575, `make tile-route`
with the work folder build/flow/dps_tile_r3)::

    [INFO DRT-0199]   Number of violations = 13402.
    [INFO DRT-0267] cpu time = 06:38:26, elapsed time = 00:42:59
    [INFO DRT-0199]   Number of violations = 3476.
    [INFO DRT-0267] cpu time = 10:24:13, elapsed time = 01:07:36
    [INFO DRT-0199]   Number of violations = 2856.
    [INFO DRT-0267] cpu time = 09:56:52, elapsed time = 01:05:16

.. list-table::
   :header-rows: 1

   * - Item
     - Straps 5.4 um (second attempt)
     - Straps 10.8 um (third attempt)
   * - global route usage M2 / M3 / M4 (derated)
     - 64.2% / 59.9% / 47.0%
     - 63.1% / 57.4% / 45.7%
   * - violations at 30% of the first pass
     - 3,366
     - 2,973
   * - violations after the first pass
     - 14,389
     - 13,402
   * - time of the first pass
     - 56 min on 8 threads
     - 43 min on 10 threads

The wider strap pitch took 7% off the first pass's violations and none of its
time. The third pass left 2,856 violations, mostly M2 and M4 end-of-line
keep-out (411 and 404), M3 spacing (343) and shorts on M2 to M4 (about 100
each), and each pass took about ten CPU hours. With no sign of convergence
inside the session the run was stopped at the start of its fourth pass. The
tile is not routed, so it has no GDS and no whole sign-off run.

A run beside it with stronger global-route adjustments (M2 0.6, M3 0.5, M4
0.25, M5 and M6 0.15) needed 11 minutes of global routing (against 4) and was
no faster in the first pass (3,020 violations at 30%), so it was stopped.

Each pass spends most of its time in a few tenths of its workers: in the
first pass, the worker batches from 30% to 40%, 50% to 70% and 80% to 90%
took five to ten times as long as the others. The cause is not yet known. We
cut a 20 x 40 um window of the register file and coefficient store out of
the tile after its tree (2,935 cells, every net outside it dropped) to try
causes one at a time in minutes rather than hours; see below.

Cause: one routing rule a clock gate
------------------------------------

The window was routed for three passes on 4 threads in four forms, side by
side. Times are for the first pass:

.. list-table::
   :header-rows: 1

   * - Window
     - First pass
     - Violations after it
   * - as built
     - over 13 min (stopped at 90%)
     - 939 at 90%
   * - M5 and M6 straps and their stacks removed
     - 14.5 min
     - 1,321
   * - clock nets allowed from M2
     - 5.8 min to 60%
     - 908 at 60%
   * - clock nets at the default rule
     - 2.7 min
     - 1,061, then 240 after the second pass

The tree builder puts a double-spacing rule on the root net of every clock
gate's subtree, one rule a net (CTS_NDR_1 to CTS_NDR_185 and more), 375 nets
in the tile. Those nets run through the densest flop clusters, and the router
spent most of its time on them. The global-route hook (tile_grt.tcl) now sets
every net back to the default rule before routing.

Fourth routing attempt: routed
------------------------------

With the clock nets at the default rule (commit 6afac53, same placement and
tree as the third attempt), `make tile-route` on 10 threads routed the tile
with no violation in 22 minutes of detailed routing::

    [INFO FLW-0950] Default routing rule on 375 clock nets.
    [INFO DRT-0199]   Number of violations = 9252.
    [INFO DRT-0267] cpu time = 00:54:57, elapsed time = 00:07:00
    [INFO DRT-0199]   Number of violations = 1589.
    [INFO DRT-0267] cpu time = 01:06:16, elapsed time = 00:07:12
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 217520 um.

`make tile-final` then wrote the final database, netlist, SPEF and GDS, and
`make tile-abstract` the LEF and the Liberty views at SS, FF and TT, one
corner a session. The flow's finish target writes no GDS, so the GDS is now
a stage of its own.

Sign-off of the routed tile
---------------------------

`signoff run signoff/dps_tile.toml` on that database (commit 6e41e61),
both modes, every corner::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   6 of 13 items passed
          fail slew/func/FF: 12 pins over; worst regfile/_14553_/C 0.3328 ns (at most 0.32)
          fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  power        2 of 3 items passed
          fail period/clk: the workload test=workload runs clk at 4.5 ns, and the mode func signs it off at 0.943 ns
    figures: setup_slack_ns=0.001148 hold_slack_ns=0.006401 cell_area_um2=4055.6 wire_length_um=2.1752e+05

23 checks passed. IR drop could not be judged without the workload's power,
and the record check wants a run with --record. The bench slows clk to 4.5
ns for the coefficient load, which the power check reads as the run's
period; a window on the steps after the load (from_ns and to_ns) did not
change that, so the power run now passes +load_period_ns=0.943 and keeps
clk at 943 ps throughout.

The project's own checks on the routed tile (commit 6e41e61):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, four chains
     - pass, 1,082 / 1,074 / 1,101 / 1,053 flops, each pattern seen at scan_out
   * - floorplan and routing layers
     - pass, no net above M6, supply pins on M6
   * - cell shares
     - pass, 25,838 cells, SLVT 20.7%, register file 28.3% of cell area
   * - clock report, SS / TT / FF
     - pass, skew 47.3 / 38.7 / 34.2 ps, port-path registers 12.3 / 10.4 / 10.5 ps, worst clock pin 55.1 / 48.1 / 45.4 ps
   * - four-state reset (RTL)
     - pass, 31 items

The floorplan check first stopped on the routed database, because it read
wire shapes through a call that a routed wire does not have. Both levels'
checks now read a net's layers through the wire decoder. Flat timing was not
run, since the top is not routed.

The rerun with --record (commit 3092aea) passes power and IR drop and ends
open on the one listed item::

    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD 0.86543 % (at most 1), drop/VSS 0.92929 % (at most 1), at clkbuf_3_6__f_clk_regs
    SIGNOFF OPEN dps_tile (not signed off): 25 passed; open: electrical

The workload draws 8.79 mW. The drop is within the tile's 1% share but
close to it, with the M5 and M6 straps 10.8 um apart; the top's 2% share
adds to it. runs/signoff.csv holds the recorded figures.

ECO on the routed tile
----------------------

The electrical misses of the routed tile were mended by an ECO on its routed
database (flow/scripts/tile_eco.tcl, `make tile-eco`, commit f173ae7), written as
the variant eco beside base.

All twelve slew misses were on one net, a register file select driven by a
BUFx6f to 49 loads (48 AND3 gates) over 42 x 21 um with 32 fF of wire. The
driver's own output slew was 127 ps at SS, and the wire took the western
gates to 331 ps, so a larger driver would not have helped. The 21 loads west
of x = 16 um got a BUFx4 at their centre. Each scan_out port got a BUFx2
near its pin. Every other cell was locked during legalization, so only the
five new cells moved (8.5 um in all), and the touched nets were routed again
(131, 10, 2, then 0 violations, 13 minutes on eight threads).

.. list-table::
   :header-rows: 1

   * - Flow figure, extracted
     - Before
     - After
   * - setup, SS / FF (ps)
     - +1.15 / +259.70
     - +1.15 / +259.56
   * - hold, SS / FF (ps)
     - +25.29 / +6.40
     - +25.10 / +6.40
   * - worst slew, SS / FF (ps)
     - 331.2 / 332.8
     - 299.5 / 272.8

The whole sign-off run on the eco result, in both modes at every corner,
first failed only because the pending row of the electrical misses no longer
matched a failure; the row was removed. The run after that ends::

    SIGNOFF PASS dps_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults

with setup +1.1 ps at SS, hold +6.4 ps at FF, worst slew 299.5 ps, no
unbuffered port, frozen (logic, pins, outline and clock tree unchanged from
the routed database) passing, power 8.79 mW and drop 0.87% VDD / 0.93% VSS.
The figures in runs/signoff.csv come from the --record run before it.

The ECO script first found the select net by a pin name of this database
(regfile/_14553_/C) and split it at a fixed x. It now takes the net of the
worst slew violator at the slow corner, sorts its loads by x and cuts them at
the widest gap, and buffers the side that holds the violators (commit
222d74c). On the same routed tile it picks the same 21 loads::

    [INFO FLW-0951] Select net regfile/net3061: 21 loads to a buffer at 8.778857142857143 14.49.

and writes the same eco/5_route.odb (md5 b19cb9e1...) and the same
6_final.odb (sha256 287ea00a..., the hash that the passing sign-off run
read). The GDS is written with the date of its build, so its hash differs.
The tile's whole sign-off run on that rebuild (commit 222d74c) ends::

    SIGNOFF PASS dps_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

with the same figures (setup +1.148 ps, hold +6.401 ps, 8.7934 mW; the record
check passes). The goals check now counts as passed, with the tile's die
area goal of the locked limits (7,014.7 um^2 against 7,015).
