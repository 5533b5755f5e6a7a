Top closure
===========

The routed top of commit 630c0d6 (runs/top_route.rst) failed sign-off on
routing, drc, ir, slack, electrical and levels. This record follows the fixes
at their causes and the rebuilt top.

Power grid
----------

Sign-off's drop check with the tiles' power (a scratch copy of the
configuration with power.macro_mw) read::

    fail drop/VDD: 5.3423 % (at most 2), 37.4 mV at g_tile[3].u_tile (336.96, 44.463)
    fail drop/VSS: 4.296 % (at most 2), 30.1 mV at g_tile[9].u_tile (42.36, 346.653)

Each bump was fed at one 1.6 um square on one M9 strap, so the current
crowded into 1.6 um of a 0.25 ohm/um strap. A bump's landing covers several
straps of its net. We now assume a 16 um square landing on the 40 um bump
grid, and sign-off feeds every M9 strap of the bump's net under it, at points
one strap width apart (scripts/power_sources.py).

To size the mesh we ran OpenROAD's drop analysis (analyze_power_grid) on the
placed top of commit 630c0d6 with the grid removed and built again from each
candidate, the sheet and via resistances that sign-off uses, the tiles at
8.793 mW each, the top's cells at their powers from the sign-off run, and the
16 um landings as sources. These were scratch runs outside the flow, to
compare candidates; the figures of record come from sign-off.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as routed: M7 every 10.8 um, M8 and M9 1.6 um every 20 um, M2 to M7 stacks
     - 2.11%
     - 2.67%
   * - M8 and M9 every 10 um, V6 cut pitch 0.078 um
     - 1.17%
     - 1.44%
   * - and M7 every 5.4 um over the tiles
     - 0.84%
     - 1.06%
   * - and the bands' rails through M5 and M6 straps (chosen)
     - 1.01%
     - 1.26%

With the old grid most of the drop lay in M8 and M9 between the bumps and
the far tiles. The chosen grid's worst tile reads 1.06%, which with the
tile's own 0.93% leaves a tile's cells within 2.0% of the 3%. The last step
costs 0.2 points in the bands, where the top's own cells now reach M7
through 0.12 um M5 straps, and buys the routing below.

Routing and drc in the bands
----------------------------

The routed top's 25 routing violations were M3 spacing faults between
scan-enable branches at SDFHx1 SE pins and the supply via stacks, and the
drc check found 38,057 V6 spacing markers in the same stacks::

    violation type: Metal Spacing
        srcs: net:VSS net:net2323
        bbox = (294.4620, 184.1230) - (294.4710, 184.1240) on Layer M3
    fail rule/V6.S.1-2-3: 38057 of 'Min. spacing between V6 : 45nm'

Each stack ran from an M2 rail straight to a 0.544 um M7 strap, so it put a
0.544 um pad on M3, M4, M5 and M6 at every rail, 15 M3 tracks wide, and its
V6 cuts stood 34 nm apart. The bands' grid now follows the tile's, which
routed clean: rails to 0.12 um M5 straps, M6 straps, and M6 to M7 with a cut
pitch of 0.078 um. The router's cap of six passes is removed.

Setup on the voltage buffer's word gates
----------------------------------------

The setup miss (-12.8 ps at SS on 17 endpoints) was one shift enable from
valid_pending and spare_full to the 23 word gates along the east arm. Eight
registers now hold the enable, one for each node's three words (design
review, LR2). Synthesis keeps all eight (node_shift[0..7]).

Hold between global route and extraction
----------------------------------------

We read the hold slack of all 32,754 register data pins on the routed top of
commit 630c0d6 twice in one session with both corners: on its global-route
database with global-route parasitics, and on its final database with the
extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Hold slack, extracted minus global route
     - ps
   * - 1% of endpoints
     - -35.4
   * - 10%
     - -22.6
   * - median
     - -1.1
   * - 90%
     - +3.8

The clock pins moved more than the data. Extracted, the registers saw the
clock 12 ps earlier than the global route's estimate (median; 4 to 36 ps),
unevenly by unit: the broadcast's registers by 23 ps, the source buffer's by
9 ps, the voltage buffer's by 12.5 ps and the tile clock pins by 22 to 29 ps.
An endpoint whose launching register moved more than its own lost the
difference. Read this way (both corners in one session, so not sign-off's
figures) 39 endpoints failed after extraction: 21 in the broadcast, 17 in the
source buffer and one in the configuration registers. Against the trunk's own estimate after the tree (placement parasitics, the
estimate it balances with), the routed clock came out earlier by a median of
20 ps at the tile pins (5.5 to 38 ps), 22 to 24 ps at the free registers
(broadcast, sequencer, configuration) and 4.5 to 9.4 ps at the clock gates'
registers, all at the slow corner. The tree now balances each leaf kind with
its median gain over the gates' registers added (tiles -13 ps, free registers
-16 ps), so that the routed tree comes out balanced, and free branches no
longer launch early into gated ones.

466 endpoints
had less than 10 ps at global route and 11,079 less than 20 ps, so a margin
that covers the whole spread at global route would buffer a third of the
registers. The repair after global route now keeps 10 ps (TOP_GRT_HOLD_MARGIN)
and the ECO on the routed database repairs the rest on extracted parasitics,
in a second round if the first leaves a miss.

Slew
----

The 386 slew misses lay on long band nets that the repairs had sized to the
limit with estimated wires. Placement now repairs long wires first
(repair_design -max_wire_length 100), and every repair works to 80% of the
320 ps limit (SLEW_MARGIN = 20).

The rebuilt top
---------------

`make signoff` rebuilt the top from synthesis on the inputs of commit
1f2f279 (the tile's stages were all reused, unchanged). Synthesis
keeps the eight node_shift registers. Figures at SS with the flow's
parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement repair
     - 1,129 slew misses at 80% of the limit repaired (3,235 buffers), 606
       wires over 100 um given repeaters (654 buffers); setup +6.6 ps with
       ideal clocks
   * - clock tree
     - leaves within 649.5 to 669.9 ps with the route shift added (266
       pads); 237 hold buffers; setup +8.1 ps, hold +4.8 ps
   * - global route
     - no overflow after 12 rounds (17.2% usage); 291 slew buffers, 240
       hold buffers at a 10 ps margin; setup +2.6 ps, hold +10.0 ps
   * - detailed route
     - 11,411, 1,315, 619, 4, 2, 2 and 0 violations in seven passes, 56
       minutes on ten threads, 17.4 GB at most
   * - extracted, before the ECO (both corners in one session)
     - setup -2.9 ps at SS (one clock gate enable), hold -6.7 ps at FF (five
       endpoints), six pins over the slew limit at SS (worst 355.3 ps)

Against the first routed top the router needed no cap: the stubborn-tile
passes that grew past 38 GB had 24 violations beside the M2-to-M7 stacks,
and this time they met 4 and finished. Extracted setup went from -12.8 to
-2.9 ps, hold at FF from -9.4 to -6.7 ps, and the slew misses from 386 to 6.

ECO on the routed top
---------------------

The ECO's first round read the extracted SPEF, repaired 74 slew misses (71
buffers), one setup endpoint (one threshold swap) and 230 hold endpoints at a
10 ps margin (224 buffers), and routed the 570 touched nets. Its first start
stopped after three passes with 70 violations left::

    [ERROR DRT-1231] Pin u_volt_buffer/g_word\[15\].value\[21\]$_DFF_P_/SE does not have access point

The flop was untouched; new hold buffers beside it had taken its pin's
access. The script now destroys the wires of every net on such a cell and
routes again (FLW 969), and `make signoff` was started again. It reused every
stage before the ECO.
A third start with the neighbours' nets routed afresh (1,725 more nets)
stopped in the same way on another scan flop pin
(u_src_buffer/g_word[18].value[35] SI) after two passes; its retry began
from the first pass and was stopped. New and resized cells now keep two free
sites on each side when they are legalized. With that padding the
fourth start routed its 2,119 touched nets clean (5,532, 270, 113, 7 and 0
violations, 38 minutes on twelve threads). Extracted, with both corners in
one session, the first round left:

.. list-table::
   :header-rows: 1

   * - Flow figure, extracted
     - Before the ECO
     - After round 1
   * - setup, SS (ps)
     - -2.9
     - +9.9
   * - hold (ps)
     - -6.7 (FF)
     - +3.2
   * - pins over the slew limit, SS / FF
     - 6 / 1
     - 1 / 1 (wire1535/A, 351.7 ps at SS)

A second round then started (26 endpoints within the 10 ps hold margin, 20
hold buffers, and 3 buffers for the slew pin) and was still routing at the
session's stop, so the ECO result, its views and the top's whole sign-off run
do not exist yet. The one slew pin is the input of a long-wire buffer of the
placement repair, which repair_design did not split in round 1.

Sign-off on the rebuilt top before its ECO
------------------------------------------

While the ECO ran, sign-off judged the rebuilt top's routed database (base
variant, inputs of commit 1f2f279) for the classes that the ECO leaves
alone: `signoff run --only power,ir,routing,levels,grid -D top=...base`::

    PASS  grid         7 of 7 items passed, 370 s
    FAIL  routing      6 of 7 items passed, 807 s
            fail pending/*: nothing fails under the pending row saola_dps:routing: remove the row
    PASS  power        4 of 4 items passed, 873 s
            note: each dps_tile counts with the 8.793 mW of its own run
    OPEN  ir           1 of 2 items passed, 1116 s
            fail drop/VSS: 2.3637 % (at most 2), 16.5 mV at wire1122 (147.528, 210.6)
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row saola_dps:levels: remove the row

.. list-table::
   :header-rows: 1

   * - Class
     - First routed top (commit 630c0d6)
     - Rebuilt top, before its ECO (commit 1f2f279)
   * - routing
     - 25 violations on M3
     - 0 violations, no opens or shorts
   * - levels
     - the tile before its ECO
     - the tile's ECO views; its run says PASS
   * - power
     - 23.45 mW, the tiles not counted
     - 129.4 mW, each tile at its own run's 8.793 mW
   * - drop, VDD / VSS
     - 2.58% / pass, own cells only (5.34% / 4.30% with the tiles, scratch)
     - 1.43% / 2.36%, with the tiles

Routing and levels are cleared, and their pending rows are removed. The drop
over the tiles is now small; both worst points lie in the horizontal band
beside the crossing (136.6 and 147.5 um east, 210.3 to 210.6 um north), where
the sequencer and the broadcast's busiest cells sit. The scratch analysis
before the build had put the band at 8.8 mV with the last build's cell
powers; sign-off's activity and the new build's repair buffers put it at
16.5 mV on VSS. The bands' rails reach M7 only through 0.12 um M5 straps
every 10.8 um, so we first took the miss for too little metal in the bands.
The next section shows that the cause was one unconnected rail. The drc
check of the same database was started on two jobs and was stopped
unfinished at the session's end.

Drop at the bands' outer rails
------------------------------

Sign-off's VSS voltages of that run, taken as the worst point in each row
and 5 um column, show one row alone above 9.6 mV::

    row 210.06:  ... 130:9.2 135:9.6 140:7.3 145:7.3 150:7.0 ...
    row 210.60:  ... 130:12.3 135:14.9 140:16.3 145:16.5 150:16.2 155:14.8 ...

The rail at 210.6 um is the band's outermost VSS rail, 1.08 um below the
south edge of tiles 7 and 10 (211.68 um). The tiles' macro grid had a halo
of 1.0 um, which cut the bands' M5 straps at 210.68 um. pdngen then dropped
the M2-to-M5 stacks on that rail, since their M4 pads would have stood within
the halo, and ended the straps at the stack below (210.083 um, read from the
floorplan database). Along the 84 um under each tile the rail was fed only
from the channels at its ends. The band's bottom rail above the middle row
of tiles (180.9 um) had the same fault, hidden by the larger miss.

The halo is now 0.7 um on the tiles' north and south sides and 1.0 um on
their east and west sides, where a smaller halo leaves slivers of M6 between
the tiles and the core edge that pdngen cannot fill (PDN-0179). We compared
the two grids with OpenROAD's analyze_power_grid on the routed top of commit
1f2f279, with its grid removed and built again from each candidate, and with
the instance powers, sheet resistances and feed points that sign-off used in
the run above. On the routed database as it was, this scratch analysis gave
sign-off's figures exactly (1.43% and 2.36%). On the placed database,
removing the grid and building it again from the unchanged script left the
figure as it was (VSS 1.75% both ways), so the rebuild itself adds nothing.
The figures of record come from sign-off.

.. list-table::
   :header-rows: 1

   * - Tile halo (west, south, east, north)
     - VDD
     - VSS
     - Worst VSS point
   * - 1.0, 1.0, 1.0, 1.0 um
     - 1.43%
     - 2.36%
     - (147.5, 210.6), band's north rail
   * - 1.0, 0.7, 1.0, 1.0 um
     - 1.43%
     - 1.68%
     - (118.7, 180.9), band's south rail
   * - 1.0, 0.7, 1.0, 0.7 um
     - 1.43%
     - 1.38%
     - (190.6, 383.4), over tile 8
   * - 0.5 on every side
     - not built
     - not built
     - PDN-0179, channels at the core edge

The VDD worst point (136.6, 210.3 um) lies on the clock trunk's pad cells in
the band's top row and did not move. The top was rebuilt from its floorplan
with the new halo in the `make signoff` of commit aade384.

`make signoff` of commit aade384 rebuilt the top from its floorplan with the
new halo. Sign-off's power and ir checks on its routed database (base
variant, before the ECO, `--only power,ir,drc`) then read::

    PASS  power        4 of 4 items passed, 425 s
            note: each dps_tile counts with the 8.793 mW of its own run
    FAIL  ir           2 of 3 items passed, 897 s
            fail pending/*: nothing fails under the pending row saola_dps:ir: remove the row

with 9.92 mV (1.42%) on VDD at the clock trunk's pad cell clk_pad_349
(136.6, 210.3 um) and 9.67 mV (1.38%) on VSS over tile 8 (190.6, 383.4 um),
as the scratch analysis had given. Both rails are within the top's 2%, and
with the tile's own 0.93% within the 3%. The ir row is removed.

The same run's drc check, on three jobs beside the ECO, had finished 59 of
its 304 windows after 50 minutes. We stopped it to give the ECO the cores.
Its KLayout reports held no V6 spacing marker (the first routed top had
38,057), only markers of rules that stock blocks break as well and the
clipped shapes at window edges that sign-off leaves out. That is no verdict,
and the drc row stays.

The whole rebuild
-----------------

`make signoff` of commit aade384, started at 01:31 in one invocation with
build/ on a cache folder, redid the top from its floorplan, because the grid
script is an input of that stage. It reused from content-keyed results the
top's synthesis (inputs unchanged since commit 1f2f279) and every stage of
the tile (its base and ECO variants and its views, unchanged since commit
222d74c). The tile's whole sign-off run ran beside the top's build and
passed (SIGNOFF PASS, 29 checks). The top's stages on eight threads (ten in
detailed routing):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - floorplan, pins, scan swap, grid
     - 1.2 min
     - 10,346 flops swapped to scan flops
   * - placement and its repair
     - 7.6 min
     - 3,235 long-wire and slew buffers
   * - clock tree
     - 3.7 min
     - 237 hold buffers; setup +8.1 ps, hold +4.8 ps
   * - global route and its repair
     - 15.9 min
     - 0 overflow (17.17% usage); 292 slew buffers, 294 hold buffers at a
       10 ps margin; setup +3.1 ps, hold +10.0 ps
   * - detailed route
     - 45.5 min, 17.3 GB
     - 11,104, 1,228, 573, 12, 3, 3 and 0 violations in seven passes
   * - fill, extraction, final report, GDS
     - 6.6 min
     - read by the ECO on the extracted SPEF before its first round (both
       corners in one session): setup +12.4 ps at SS, hold -5.4 ps (TNS
       -15.5 ps), ten pins over the slew limit at SS

The ECO's first round read the extracted SPEF (the figures in the last row
above), repaired 10 slew pins with 64 buffers and 176 hold endpoints with
178 buffers, and padded each new cell by two sites. With the wires of the
1,809 touched nets destroyed and the rest kept, the router stopped at the
start of its third pass, as in the last session::

    [INFO DRT-0199]   Number of violations = 5100.
    [INFO DRT-0199]   Number of violations = 222.
    [ERROR DRT-1231] Pin u_broadcast/tile_mac_raddr\[59\]$_DFF_P_/SI does not have access point

The retry (FLW 969, the nets of that flop routed again) stopped in the same
place on u_src_buffer/g_word[18].value[44] SI, 25 minutes later. The third
attempt passed the third pass, but then held 355 violations for 64 passes
(187 rechecks, 74 shorts, 39 end-of-line keep-outs, 28 metal spacings, 17
cut spacings, 9 end-of-line spacings and a cut short, spread over the bands).
detailed_route returns normally in that case, so the round went on, extracted
the shorted layout (setup +9.3 ps, hold +1.4 ps, two slew pins at SS) and
started a second round. We stopped the run there.

Both flops sit in the band rows (44.4, 181.4 um and 188.1, 265.7 um), away
from any one crowded spot. A pin that loses its access point only in the
router's third pass, on a different cell each time, points at the router's
handling of kept wires around moved cells rather than at the placement. The
first route of the same database, from the guides alone, reached zero
violations. The ECO now routes every net again from its guide in a round with
more than 50 changed cells, tries with the wires kept first in a smaller
round, and stops with an error on any violation the router leaves
(commit of this record).

With that change the ECO ran again on the same routed top. Its first round
made the same repairs (242 new cells, 10 resized), destroyed 37,438 signal
wires and routed every net from its guide: 11,418, 1,252, 595, 15, 2, 2 and
0 violations in seven passes, 44 minutes on twelve threads, as the first
route of the database. Extracted, with both corners in one session, it left
setup +10.4 ps at SS, hold +1.6 ps and two pins over the slew limit at SS.
Its second round added 11 slew buffers and 48 hold buffers at the 10 ps
margin (59 new cells, so again a whole route).
It routed clean in seven passes (11,352, 1,334, 631, 6, 4, 4 and 0
violations, 47 minutes). The ECO then ended with::

    worst slack max 10.36
    worst slack min 7.79
    [INFO FLW-0968] 2 slew, setup or hold misses after the ECO.

.. list-table::
   :header-rows: 1

   * - Flow figure, extracted
     - Before the ECO
     - After round 1
     - After round 2
   * - setup, SS (ps)
     - +12.4
     - +10.4
     - +10.4
   * - hold (ps)
     - -5.4
     - +1.6
     - +7.8
   * - pins over the slew limit, SS
     - 10
     - 2
     - 2

The two slew pins are inputs of long-wire buffers that the placement's
repair put in (u_broadcast/wire2209/A at 338.3 ps and wire1283/A at
323.2 ps). repair_design at a slew margin of 20% left them in both rounds,
as it left wire1535/A in the last session's first round. The next step is to
resize or split the driver of each such net, found by query, ahead of the
ECO's repair.

Sign-off of the top's ECO result
--------------------------------

`signoff run signoff/saola_dps.toml --only timing,routing,frozen -j 12` on
the ECO result (variant eco, script of commit 36af975)::

    PASS  frozen       5 of 5 items passed, 133 s
    PASS  parasitics   3 of 3 items passed, 161 s
    OPEN  electrical   11 of 13 items passed, 161 s
            fail slew/func/SS: 2 pins over; worst u_broadcast/wire2209/A 0.3383 ns (at most 0.32), wire1283/A 0.3232 ns (at most 0.32)
    FAIL  slack        30 of 31 items passed, 163 s
            fail pending/*: nothing fails under the pending row saola_dps:slack: remove the row
    PASS  corners      11 of 11 items passed, 163 s
    PASS  exceptions   3 of 3 items passed, 391 s
    PASS  constrained  19 of 19 items passed, 391 s
    PASS  clocks       16 of 16 items passed, 392 s
    PASS  sdc          21 of 21 items passed, 392 s

Worst slack in sign-off's reports (timing/MODE/CORNER/setup.rpt and
hold.rpt):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - +22.6
     - +23.2
   * - func, TT
     - +155.0
     - +16.4
   * - func, FF
     - +215.5
     - +2.8
   * - shift, SS
     - +7,350.4
     - +23.2
   * - shift, FF
     - +7,614.7
     - +2.8

Setup and hold are met in both modes at every corner, so the slack row is
removed. The first routed top had setup -12.8 ps and hold -12.8 ps at SS and
-9.4 ps at FF. The slew row now gives the two pins above.

The same run's routing check failed::

    FAIL  routing      5 of 19 items passed, 765 s
            fail rules/Min_Area/M2: 20862 in .../routing/violations.txt: _00_ at 181.377 28.431 um, ...
            fail rules/Corner_Spacing/M3: 2459 in .../routing/violations.txt: ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

27,874 markers in all, 24,579 of them minimum area on M2 to M4 and 3,286
corner spacings, spread over the whole top. The router's own report had 0
after each round. The ECO extracts parasitics after each round in the same
session and writes its database only after the last, so the written
database has lost the router's patches. The tile's ECO writes its database
before it extracts, and its routing check passes. The top's ECO now writes a
copy after each round and extracts it in a session of its own
(flow/scripts/top_eco_extract.tcl); that change has not yet run in an ECO.
A routing row is back in signoff/pending. The timing figures above stand,
since sign-off extracts its own parasitics, but the patches will change them
slightly.

Long wires round the tiles
--------------------------

The two slew pins of the ECO result sat at the far end of nets that run from
one band to the next across a row of tiles. A scratch session on that result
(its 6_final.odb and SPEF, the project's SDC) compared the extracted net with
the estimate that repair_design plans on::

    Net u_broadcast/net2209              extracted    placement estimate
     Wire capacitance (fF)                 42.07         15.09
     u_broadcast/wire2209/A slew, SS      338.30 ps      92.66 ps
    Net net1283
     Wire capacitance (fF)                 40.06         21.20
     wire1283/A slew, SS                  323.18 ps      89.45 ps

The estimate's capacitance per micron is right (0.17 fF/um in the platform's
set_wire_rc against 0.22 fF/um extracted); its length is not. The pins of
u_broadcast/net2209 are 87 um apart straight across tile 5, which blocks the
layers below M7, and the route in the DEF goes 42 um west to the channel at
x = 199.5 um, 98 um north, and back east: about 195 um. net1283 goes round
tile 6 the same way (about 185 um). repair_design finds such a pin over its
target from the extracted parasitics, plans the repair on the estimate, sees
none needed and leaves the net: a BUFx3 drove the first net and a BUFx16f
the second.

Each ECO round now first reads the 500 worst pins by slew slack at SS and
splits each load pin over 288 ps (90% of the library's 320 ps) whose driver
is more than 40 um away: a BUFx12f goes halfway between driver and load, or,
where a tile covers that point, 1.5 um into the channel beside the tile
across the wire's run (flow/scripts/top_eco_split.tcl). insert_buffer stopped
on signal 11 in makeNewInstName on this database, so the script makes the
buffer with the database's own calls; the round then legalizes and routes it
with the other new cells. Tried on the ECO result in a scratch session, it
placed 7 buffers, all legal after detailed placement (0.3 um largest move).

make signoff of commit 112bd7c ran the ECO with it. Its first round split
20 long wires and left 13 pins over 288 ps to repair_design (output pins and
loads within 40 um of their driver), which then resized 9 cells and added 55
slew buffers and 178 hold buffers (253 new cells). Every net was routed again
from its guide: 11,345, 1,235, 628, 10, 3, 3 and 0 violations in seven
passes, 48 minutes on twelve threads. Extracted in its own session::

    [INFO FLW-0960] Corner slow: 0 pins over the slew limit.
    worst slack max 8.23
    worst slack min 1.24
    [INFO FLW-0968] 0 slew, setup or hold misses after the ECO.

So the ECO ended after one round. The sign-off run of that make signoff was
stopped after 27 of its checks had reported (drc, lvs, levels and others had
not); these are its results on the ECO result:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - 6 of 7 items pass; the one fail is the pending row, with nothing under
       it: the router's patches are kept, 0 markers (27,874 before)
   * - electrical
     - 13 of 14 items pass; the one fail is the pending row, with nothing
       under it: no pin over the slew limit (2 before)
   * - ir
     - PASS (2 of 2)
   * - record, lock, placement, size, design, structure, grid, macros,
       bench, parasitics, power, mutants, rtl, gatesim, equiv, clocks, sdc, constrained,
       exceptions, frozen, corners, coverage, crossings
     - PASS
   * - slack
     - FAIL: hold at FF -6.6 ps, src_data[70] to
       u_src_buffer/g_word[19].value[70]$_DFF_P_/D, 7 of 22,470 endpoints,
       19.2 ps in all, in func and shift; setup +22.5 ps at SS, +157.1 ps at
       TT, +216.7 ps at FF; hold +20.7 ps at SS, +4.2 ps at TT

The seven misses are all src_data inputs. The SDC gives the stream ports
their budget against the register at clk's mean arrival, which the sign-off
helper picks when the SDC is read. Sign-off reads its SPEF first; the ECO
read the SDC first and its SPEF after. A scratch session on the routed top
before the ECO read both ways: the SDC first took
u_src_buffer/g_word[19].value[101]$_DFF_P_/CLK as the reference and gave
src_data[70] 12.56 ps of hold at FF, the SPEF first took
u_src_buffer/g_word[1].value[46]$_DFF_P_/CLK and gave 6.74 ps. The ECO so
saw the stream inputs' hold some 6 ps better than sign-off did, and its
repair stopped short of them. The ECO now reads its SPEF before the SDC
(commit f944728). The run was stopped there, and make signoff started again
at that commit.

Sign-off of the ECO of commit f944728
-------------------------------------

make signoff of commit f944728 (started 09:09, tile sign-off at three jobs
beside the top's build) reused every tile stage and the top's base stages by
their content keys, ran the ECO (one round: 20 long wires split, 55 slew and
110 hold buffers, 322 new cells; every net routed again from its guide, 11,447,
1,209, 641, 10, 2, 2 and 0 violations), and ended it with::

    [INFO FLW-0960] Corner slow: 0 pins over the slew limit.
    worst slack max 20.16
    worst slack min 0.88
    [INFO FLW-0968] 0 slew, setup or hold misses after the ECO.

The tile's run passed again (SIGNOFF PASS dps_tile: 29 passed). The top's
whole sign-off run, at twelve jobs, ended::

    FAIL  slack        28 of 30 items passed, 184 s
            fail hold/func/FF: -0.00064 ns (at least 0), src_data[97] to u_src_buffer/g_word[10].value[97]$_DFF_P_/D; 1 of 22470 endpoints miss, by 0.00064 ns in all
            fail hold/shift/FF: -0.00064 ns (at least 0), src_data[97] to u_src_buffer/g_word[10].value[97]$_DFF_P_/D; 1 of 22470 endpoints miss, by 0.00064 ns in all
    FAIL  routing      6 of 7 items passed, 743 s
            fail pending/*: nothing fails under the pending row saola_dps:routing: remove the row
    PASS  ir           2 of 2 items passed, 814 s
    PASS  lvs          7 of 7 items passed, 1100 s
    FAIL  drc          3 of 4 items passed, 4758 s
            fail pending/*: nothing fails under the pending row saola_dps:drc: remove the row
            note: the deck ran on 304 of the die's 1520 windows; --seed draws others
            note: 213483 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       18 of 21 items passed, 0 s
            fail cell_area_um2: 6878.3, recorded as 6625.4 (within 133)
            fail power_mw: 129.45, recorded as 23.452 (within 0.469)
            fail setup_slack_ns: 0.021781, recorded as -0.012774 (within 0.0189)
    SIGNOFF FAIL saola_dps (not signed off): 26 passed; failed: routing, drc, slack, electrical, record; not applicable: antenna, rebuilt, faults

electrical failed, like routing and drc, only on its pending row, with
nothing under it. So routing, drc (the first whole drc run on a rebuilt top:
nothing judged beyond the classes that stock blocks break), electrical and
lvs are clean, and the drop is 1.41% VDD and 1.38% VSS. The record check
compares the figures with runs/signoff.csv, which still held those of the
first routed top. Worst slack in the run's timing reports (sta.tsv):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - +21.8
     - +21.8
   * - func, TT
     - +156.6
     - +11.6
   * - func, FF
     - +216.3
     - -0.64
   * - shift, SS
     - +7,352.8
     - +21.8
   * - shift, FF
     - +7,615.2
     - -0.64

The one hold miss is again a stream input. The ECO read the SDC once, after
the routed top's SPEF, and its round then moved every route; sign-off took
u_src_buffer/g_word[9].value[62]$_DFF_P_/CLK as the reference (352.0 ps at
FF, early). A scratch session on the ECO's own database and SPEF with the
SDC read after the SPEF took u_src_buffer/g_word[22].value[46]$_DFF_P_/CLK
and gave -0.23 ps for the same endpoint. The ECO now reads the SDC again
after each round's extraction, and runs its second round when hold is under
2 ps, which covers the 0.4 ps between its view and sign-off's (commit
d9aa429).

The project's own checks in the same make signoff passed, but for
flat-timing-bad: flat timing gave setup +1.1 ps at SS and hold +2.8 ps at FF
(func) on the final databases of both levels, and also passed the bad input.
The tile's SPEF gives its capacitance in pF, and the bad input swapped an
fF unit line for pF, which left this file as it was. The bad input now
scales the unit line by a thousand as it stands.

The ECO with its second round
-----------------------------

The ECO of commit d9aa429 ran by its own target (the ECO stage of `make
top-eco`) beside the sign-off run above, on twelve threads. Its first round
made the same repairs and the same route as that of commit f944728 (11,447,
1,209, 641, 10, 2, 2 and 0 violations; 73 minutes, the machine shared with
the sign-off run's drc). With the SDC read again after its extraction it
read::

    worst slack max 22.03
    worst slack min -0.23

which is the scratch session's figure above. Its second round split four
more long wires (wire1333/A at 301.1 ps, wire1527/A, u_sequencer/_0898_/A,
wire1299/A), added 7 slew buffers and 31 hold buffers at the 10 ps margin
(42 new cells, 305 nets touched) and, being small, routed with the other
wires kept: 902, 18, 5 and 0 violations in four passes, 32 minutes. No
DRT-1231 stop this time. Extracted in its own session, with the SDC read
after it::

    [INFO FLW-0960] Corner slow: 0 pins over the slew limit.
    [INFO FLW-0960] Corner fast: 0 pins over the slew limit.
    worst slack max 22.04
    worst slack min 9.98
    [INFO FLW-0968] 0 slew, setup or hold misses after the ECO.

.. list-table::
   :header-rows: 1

   * - ECO figure, extracted, SDC read after the SPEF
     - Before the ECO
     - After round 1
     - After round 2
   * - setup, SS (ps)
     - +22.7
     - +22.0
     - +22.0
   * - hold (ps)
     - -5.4
     - -0.2
     - +10.0
   * - pins over the slew limit, SS
     - 10
     - 0
     - 0

With the SDC read after the SPEF the routed top before the ECO reads setup
+22.7 ps where the ECOs before commit f944728 read +12.4 ps: the reference
register moves the port paths' setup as well as their hold. make signoff of
commit c80f0e3 then found the ECO's inputs unchanged by their content and
kept its result.

Sign-off: make signoff of commit c80f0e3
----------------------------------------

`make signoff SIGNOFF_TILE_JOBS=3` of commit c80f0e3, one invocation started
at 12:19 with build/ linked to the build folder of the runs above. Reused
from their content keys: every stage of the tile (synthesis to its ECO and
views) and of the top up to its ECO (the ECO of commit d9aa429 above, whose
inputs are unchanged at c80f0e3). Made anew: the top's fill, final stage,
GDS merge and views (12:19 to 12:26), the tile's sign-off run (12:19 to
12:51, three jobs), the top's sign-off run (12:51 to 13:54, twelve jobs, the
machine shared with a release run at low priority) and the own checks
beside it. The tools' closing lines::

    SIGNOFF PASS dps_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

    PASS  electrical   13 of 13 items passed, 262 s
    PASS  slack        30 of 30 items passed, 286 s
    PASS  routing      6 of 6 items passed, 1068 s
    PASS  ir           2 of 2 items passed, 1134 s
    PASS  lvs          7 of 7 items passed, 1404 s
    PASS  drc          3 of 3 items passed, 3762 s
            note: the deck ran on 304 of the die's 1520 windows; --seed draws others
            note: 213469 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS saola_dps: 31 passed; not applicable: antenna, rebuilt, faults

Worst slack in the run's report (report.json):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - +21.5
     - +21.9
   * - func, TT
     - +155.9
     - +16.6
   * - func, FF
     - +216.1
     - +9.8
   * - shift, SS
     - +7,352.6
     - +21.9
   * - shift, FF
     - +7,615.0
     - +9.8

Other figures of the same run: worst slew 279.8 ps at SS
(u_broadcast/tile_cfg_data[1]$_DFF_P_/D), clock skew 45.2 ps, port skew
19.5 ps, worst clock pin 46.4 ps; drop 1.41% VDD and 1.38% VSS with every
tile at its own run's 8.793 mW; power 129.45 mW, of which 23.9 mW in the
top's own cells; 364 cells added and 9 resized against the routed base
database, 19,030 nets rerouted; 0 router violations; 518,515 um of wire.

Against the first routed top (commit 630c0d6):

.. list-table::
   :header-rows: 1

   * - Class
     - First routed top
     - Signed-off top
   * - routing (sign-off markers)
     - 24 router violations left after six passes (router capped)
     - 0
   * - drc (judged markers)
     - 38,057 V6 spacing, 1 M3 corner spacing
     - 0
   * - drop with the tiles' power
     - 5.34% VDD, 4.30% VSS (scratch)
     - 1.41% VDD, 1.38% VSS
   * - setup, SS
     - -12.8 ps
     - +21.5 ps
   * - hold, SS / FF
     - -12.8 ps / -9.4 ps
     - +21.9 ps / +9.8 ps
   * - pins over the slew limit, SS
     - 386 (worst 420.7 ps)
     - 0 (worst 279.8 ps)
   * - levels
     - tile before its ECO
     - tile's signed-off views

The own checks in the same invocation, on the final databases of both
levels, each passed and each -bad target failed as it must: cell shares
(top 0% SLVT; tile 20.7% SLVT, 28.3% register file), clock report (top clk
skew 45.2 ps at SS), flat timing (setup +1.1 ps at SS, hold +6.2 ps at FF,
func and shift), floorplan checks of both levels, four-state reset, and
scan shift through all 16 chains of the top (12 of 4,310 flops, then 3,346,
3,096, 3,222 and 682) and the 4 of the tile. The invocation ended::

    make signoff: every part passed

`make handoff` on the same databases (started when the top's views were
written, beside the sign-off runs) wrote every view and ended::

    make handoff: every view written and checked
