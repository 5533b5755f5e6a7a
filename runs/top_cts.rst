Top clock tree, first attempts
==============================

The top's tree was built by the stock clock_tree_synthesis (sink clustering,
BUFx12, BUFx8 and BUFx4, clock wires estimated as M5) and repaired after the
tree with the project's SDC read as built (top_cts.tcl). No trunk of the
project's own was used yet.

With the placed tile's views
----------------------------

The placed tile's abstract has no tree, so its clk pin carries every tile
flop's clock pin (773 fF). The stock tree drove the twelve tile pins with a
slew of 870 to 2,350 ps and then delayed the register tree to match::

    1477.44 network latency g_tile[6].u_tile/clk  (min)
    3633.76 network latency u_src_buffer/g_word[12].value[72]$_DFF_P_/CLK  (max)

The repair after it met 1,913 setup misses of up to -1,553 ps and was
stopped. A top tree needs the views of a tile with its own tree.

With the views of the tile after its tree
-----------------------------------------

The tile's views were then written from its 4_cts.odb (clk pin 13.3 fF,
insertion 181 to 251 ps at SS), as the tile's routing was not done. Measured
in a separate session at SS and FF before repair:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - clk insertion at the registers, SS
     - 314 to 768 ps (skew 454 ps)
   * - ring_clk insertion, SS
     - 102 to 214 ps
   * - setup WNS at SS
     - -224 ps (u_volt_buffer/u_data_gate enable)
   * - hold endpoints below 0 / below 20 ps at FF
     - 813 / 11,729

The tree balances the registers against the tiles' insertion delay with
chains of up to 14 BUFx12 delay buffers, and leaves far leaves (the port
registers port_reset near their ports) on long wires. With the flow's hold
margin of 20 ps the repair ran out of buffers::

    [INFO RSZ-0046] Found 11729 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7595 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Most misses with no margin are launched by the free branch (the broadcast's
return registers) into the voltage buffer's gated word registers (482), at
volt_data outputs (108) and inside the broadcast (86). The hold margin is now
5 ps. The repair then placed 1,520 hold buffers and ended at -121 ps setup
and -1.5 ps hold (its own multi-corner report). Read at SS alone by
`make top-timing TOP_REPORT_STAGE=4_cts`, the worst setup paths are::

    u_volt_buffer/u_data_gate/gen_x5.gate/ENA (clock gating)   -213.5 ps
    u_volt_buffer/rows[1]                                       -198.4 ps
    u_sequencer/port_reset (from rst_n, 520 ps budget)          -109.5 ps

TNS at SS is -4,272 ps. These are the skew of the stock tree: the stream
buffers' clock gates sit early in the tree and their enables lose the
difference, and the port registers are clocked late. The next step is a
trunk of the project's own along the bands, as the specification plans it,
with the gated branches balanced against the free ones.

Global route after that tree
----------------------------

Global routing of the repaired database did not converge. Its overflow grew
from 16,203 to 17,706 gcells between the 10th and 15th rounds of the
congestion loop, and the run was stopped at round 18. The overflow lies in
the horizontal band east of the vertical band (x 200 to 320 um, y 120 to
200 um), and its nets are the voltage buffer's (u_volt_buffer, 54,578
entries in the 15th report) and the broadcast's return stage (27,617).

The voltage buffer keeps 24 words of 128 flops in a band 20 um wide, and
every bit of volt_data is an AND-OR of 24 words, so each output bit gathers
wires from the whole arm. The next change is in the RTL: the words shift
toward volt_data on each transfer, each word loading either its row or its
neighbour, so that the only wires are between neighbouring words. A write
never meets a transfer, because a step's rows are written only into an
empty buffer. Note that each word's clock gate would then be enabled by
volt_ready as well, whose 330 ps budget already leaves the output word's gate
enable 213 ps short after this tree; the word registers may need to stay
ungated on the shift path. The source buffer's 8:1 read of 384 bits, in the vertical band,
was not in the overflow.

With a 32 um horizontal band
----------------------------

The horizontal band was widened to 32 um (commit 3987e61) and the top was run
again through the tree and global route, with the tile's views after its tree.
`make top-timing` read at SS alone, the flow's own reports at SS and FF:

.. list-table::
   :header-rows: 1

   * - Item
     - 20 um band
     - 32 um band
   * - placed WNS / TNS at SS, ideal clocks
     - -1.1 / -2.0 ps
     - 0 / 0 ps
   * - after the tree and repair, setup / hold (flow's report)
     - -121 / -1.5 ps
     - -10.5 / +5.0 ps
   * - hold buffers
     - 1,520
     - 2,385
   * - after the tree, SS alone, setup WNS / TNS
     - -213.5 / -4,272 ps
     - -1.7 / -1.7 ps
   * - global route overflow
     - 17,706 gcells at round 15, not converging
     - 11,793 at round 5, 216 at round 10, 0 at the end

Global routing ended with 21% usage overall, 25.6% on M2 and 6.4% on M7. The
setup repair that follows it, with global-route parasitics, started from
-275.2 ps at u_volt_buffer/volt_data[55] (TNS -1,807 ps over 63 endpoints)
and ended at -71.8 ps (20 endpoints), worst at a source buffer word's clock
gate enable::

    [INFO RSZ-0094] Found 63 endpoints with setup violations.
    final | ... |  -71.849 |  -81.1 | ... | 20 | u_src_buffer/g_word[11].u_gate/gen_x5.gate
    [WARNING RSZ-0062] Unable to repair all setup violations.

The hold repair after it met 1,295 endpoints, with a hold WNS of -325 ps and
TNS of -47.1 ns, on the broadcast's registers::

    [INFO RSZ-0046] Found 1295 endpoints with hold violations.
    0 | ... | -325.079 | -47133.684 | u_broadcast/source_first[162]$_DFF_P_/SI
    30 | ... | -278.927 | -46658.027 | u_broadcast/tile_src_value[177]$_DFF_P_/SI

Hold misses of this size come from the tree's skew (199 ps at SS) between
the broadcast's shared stage and the tile-stage registers far out in the
lanes. Detailed routing of the top was not started.

The same clock report on the top's 4_cts.odb of this run (placement
parasitics, the tile's views after its tree) shows what the stock tree
leaves for the trunk to fix:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion min / mean / max
     - Skew, all / port-path registers
     - Worst clock-pin slew
   * - slow
     - 609.9 / 671.3 / 808.6 ps
     - 198.7 / 196.6 ps
     - 381.4 ps at g_tile[0].u_tile/clk
   * - typical
     - 473.9 / 527.0 / 657.2 ps
     - 183.3 / 175.7 ps
     - 379.4 ps
   * - fast
     - 395.7 / 444.6 / 570.5 ps
     - 174.8 / 164.3 ps
     - 380.8 ps

ring_clk is balanced within 10 ps. Nine clock pins (tile clock pins among
them) exceed the 60 ps that sign-off allows at the typical corner, and the
port-path registers spread far beyond its 30 ps of the mean, so the stock
tree cannot be signed off at the top.

Among the hold misses are scan shift paths (QN to SI). Chains 12 to 14 are
cut into strips of the die from west to east, and a strip of the L joins
tile-stage registers in lanes far apart, so some hops are long wires and
cross much of the tree's skew. The stitch should keep a chain's neighbours
within one band or lane. The hold repair was still running (about 150 rounds,
TNS down to -38.7 ns) when it was stopped at the end of the session.
