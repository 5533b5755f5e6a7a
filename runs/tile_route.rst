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
