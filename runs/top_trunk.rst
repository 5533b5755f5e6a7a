Top clock trunk
===============

The stock tree left clk with about 200 ps of skew at SS, and the port-path
registers spread over 167 ps against sign-off's 30 ps of their mean. We
replaced it with the structure that the specification plans, built by
top_clock_trunk.tcl before the tree step:

- clk is buffered where it enters at the south end of the vertical band, and
  a trunk of BUFx12 runs up the band to the crossing of the two bands;
- from the crossing, the registers, the clock gates and the tile clock pins
  each get a root buffer of their own;
- register and gate branches run along both bands, along the two bus channels
  (fed from the crossing along the vertical band) and along the channels
  between columns (fed along the horizontal band). Each arm is cut into
  pieces of at most 48 um with a tap in the middle of each, and the taps of an
  arm are the leaves of a binary tree, so they are all the same number of
  buffers and the same length of wire from the arm's start;
- each register and clock gate moves to its nearest tap, and each tile clock
  pin gets a buffer of its own beside it, at the end of a path along the band
  or channel that its bus edge faces.

Buffers stand at most 60 um apart. The tree builder then works only below the
taps, behind the clock gates and on ring_clk. A second run of the tree
builder in one session stops in its characterization (CTS-0065), so the hook
wraps the flow's own call once and passes it the list of nets.

Balance
-------

Right after the tree builder, the hook reads the late arrivals at the slow
corner (clock wires estimated as M5) and adds delay where the clock is early.
A tile's flops are counted at their pin's arrival plus the tile's own
insertion (the mean of its slow view's clock tree paths, 206.6 ps, with the
late derate), so that the tile pins see the clock about one tile insertion
before the top's registers. Whole BUFx6f pads go ahead of early taps, gates
and tile leaves, and ahead of a root whose kind is early as a whole. A pad
then becomes a BUFx4 where a little more is needed. Every round is read after
legalization, because a stack of pads moved a leaf by up to 14 ps when it was
legalized later::

    tile insertion at the slow corner, late 216.9 ps
    clock trunk round 1: register 447.4 to 567.4 ps (41), gate 535.5 to 632.6 ps (49), tile 531.5 to 659.7 ps (12)
    clock trunk round 4: register 632.8 to 649.1 ps (41), gate 632.4 to 649.0 ps (49), tile 645.2 to 660.0 ps (12)
    clock trunk trim 4: register 649.2 to 665.8 ps (41), gate 650.9 to 666.7 ps (49), tile 656.4 to 665.0 ps (12)
    clock trunk pads: 259, 17.4 ps each, 8.5 ps more as BUFx4_ASAP7_75t_L

Each clock gate is a leaf of its own, so the gated registers (128 behind each
of the 49 gates) are balanced against the free ones at the gate's clock pin.

Results
-------

Both trees were built on the same placed database and repaired by the same
steps after the tree (top_cts.tcl without its tile clock pin buffers, which
the trunk replaces). The clock report was run on each 4_cts.odb with
placement parasitics. It estimates clock wires at the platform's 51 ohm/um,
so it was also run with the clock wires on M5, as the tree step estimates
them (the second figure where two are given).

.. list-table::
   :header-rows: 1

   * - Item
     - Stock tree
     - Trunk
   * - clk insertion min / mean / max, SS (ps)
     - 635.7 / 711.1 / 835.0
     - 644.6 / 666.0 / 681.8
   * - same, clock wires on M5 (ps)
     - 611.3 / 685.0 / 766.7
     - 606.4 / 620.0 / 630.0
   * - clk insertion min / mean / max, TT (ps)
     - 483.2 / 538.7 / 651.0
     - 491.2 / 514.4 / 530.4
   * - clk insertion min / mean / max, FF (ps)
     - 395.4 / 441.2 / 546.8
     - 403.6 / 427.0 / 442.9
   * - skew, all / port-path registers, SS (ps)
     - 199.3 / 166.7, M5 155.4 / 129.9
     - 37.2 / 31.9, M5 23.5 / 23.5
   * - skew, all / port-path registers, TT (ps)
     - 167.8 / 140.4, M5 121.7 / 102.7
     - 39.2 / 32.2, M5 18.2 / 18.2
   * - skew, all / port-path registers, FF (ps)
     - 151.4 / 125.0, M5 103.4 / 87.3
     - 39.4 / 32.3, M5 16.0 / 16.0
   * - gated minus free register mean, SS (ps)
     - 25.8, M5 31.9
     - 10.3, M5 -1.6
   * - tile clock pin arrival, SS (ps)
     - 498.4 to 654.3, M5 470.0 to 593.0
     - 439.6 to 472.1, M5 413.8 to 422.2
   * - worst clock-pin slew, TT (ps)
     - 42.9
     - 33.7
   * - clock repeaters on clk
     - 2,433
     - 2,678 (259 of them pads)
   * - setup WNS before repair (endpoints)
     - -131.8 ps (61)
     - -89.4 ps (54)
   * - hold WNS before repair (endpoints)
     - -90.8 ps (2,315)
     - -73.8 ps (2,216)
   * - hold buffers
     - 2,648
     - 81
   * - setup / hold after repair (flow's report)
     - -0.12 / +4.85 ps
     - +2.03 / +4.20 ps

With the clock wires on M5 the tiles' flops (pin plus the view's mean
insertion) come 3 to 5 ps after the top's registers at every corner. No clock
pin is over 60 ps at TT. The slowest internal clock nets are the inputs of
the tile leaves (77.7 ps at TT). With buffers 90 um apart the tree had about
40 ps less insertion, but those inputs reached 165 ps at TT with the
report's wire estimate, and the tile pins then spread over 45 ps there
against 9 ps with the estimate that the balance used.

What is still off
-----------------

- The worst setup paths before repair are still the source buffer's clock
  gate enables (u_src_buffer/g_word[11].u_gate/gen_x5.gate/ENA). A gate's
  clock pin must be early by the gate and its own tree over 100 to 180 um,
  and the enable loses that time.
- ring_clk is built by the same call of the tree builder, with its gated nets
  listed. Its gated registers are then 11.9 ps after its free ones (skew
  20.3 ps against 9.5 ps with the stock tree). Its port-path registers stay
  within 8 ps.
- The balance rests on the M5 estimate. With the platform's clock wire
  estimate the skew is 37 ps at SS instead of 24, so the routed tree may
  land between the two.
- The trim leaves the leaves within about 17 ps of each other. A leaf with few
  pads cannot be moved in steps finer than one pad.

Not checked
-----------

Global and detailed routing, extracted parasitics and sign-off were not run
on the trunk. The figures above rest on placement parasitics and on the
tile's views after its own tree, not on the routed tile.

Clock routing layers
--------------------

A top run with the clock routed only on M5 to M7 (MIN_CLK_ROUTING_LAYER =
M5) did not finish global routing: with the stock tree's 2,648 hold buffers
in the horizontal band and only M6 left for horizontal clock wires, about 830
gcells still overflowed after 15 rounds, and the loop restarted after 30. The
clock is therefore routed from the platform's M4, whose resistance per um is
within 5% of M5's in the platform's figures, so the balance's estimate holds.

Global route with the trunk
---------------------------

The top was then run through global route with the trunk (commit 952a4b3,
`make top-grt`, the tile's views after its tree). The router reached no
overflow after 27 rounds (23 minutes), with 22.1% usage. The repair that
follows it with global-route parasitics then met 493 slew and 91 capacitance
misses and added 1,348 buffers in 492 nets, and the incremental route that
came after could not place them::

    [INFO RSZ-0034] Found 493 slew violations.
    [INFO RSZ-0038] Inserted 1348 buffers in 492 nets.
    [ERROR GRT-0116] Global routing finished with congestion.

The stage wrote no database. A separate global route of the same 4_cts.odb
with the clock nets at the default rule (as the tile now routes them) took
12 minutes and ended with no overflow at 20.8% usage; its parasitics showed
1,593 pins over the 320 ps slew limit, 904 in the voltage buffer and 610 in
the broadcast, the worst at the D inputs of the voltage buffer's words
(2,346 ps). Placement's own repair saw none of them, so the row data nets
that run along the horizontal band's east arm to all 24 words are estimated
far shorter at placement than they are routed. These nets need buffering
along the arm before the tree, and the voltage buffer's shift structure
(runs/top_cts.rst) would remove them. The top was not routed in this session.
