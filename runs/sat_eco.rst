Saturation ECO (release 1.1)
============================

Release 1.1 adds SAT_HARMONIC and the mirror's refusal after a reset to the
routed top of release 1.0.1 (saola-dps specification, Change after release).
The RTL and bench change is a patch (eco/rtl.patch, eco/bench.patch) that
make applies to a copy in build/eco/src. The frozen RTL, bench and flow
scripts are those of release 1.0.1, and make builds the base's databases
from them as before.

The method: the ECO reads the final routed top of release 1.0.1 and leaves
every cell of the release where it is, so that the release's closure stands.
Only fill gives way to the new cells. The release's cells are kept from
repair, so repair adds buffers, resizes nothing in place and works only on
the nets that the change touches. Routing keeps the release's wires and
routes the touched nets; the base's whole-top reroute is not used. Pins, pin
order and outline stay, and the top's hand-off views are written again from
the ECO's database, the tile's being those of release 1.0.1. The ECO's own
sign-off configuration (signoff/saola_dps_sat.toml) holds the locked limits
and a frozen table against the final top of release 1.0.1 (placement, pins,
pin order, outline), and equivalence proves the ECO's netlist against the
synthesis of the patched copy. The own checks of release 1.0.1 run on the
ECO's databases.

Logic
-----

The patched copy is synthesized with the base's settings (make sat-synth,
the top's configuration with the patched files). The ECO's own logic is
written once more as a small module between existing registers
(flow/scripts/sat_eco_logic.v): the 12 sticky bits, their write decode, the
12 snapshot bits, the 12 mirror bits and the mirror's valid flag, the read
of 0x0004 ORed into the data word, the refusal at the header, and a gate
before each of the 71 snapshot flops of release 1.0.1 for the snapshot's
reset. Yosys maps it to LVT cells with the top's cells kept out, 278 cells
(37 flops). Equivalence in sign-off then proves the ECO's final netlist
against the synthesis of the patched copy, register by register.

While the interface notes were written, working the patched RTL cycle by
cycle showed that a STATUS clear waiting in the crossing during a step whose
last add saturates is applied at the end of d + 2, one cycle after the bit
is set and in the cycle in which SAT's set wins, so SAT stayed set with the
bit cleared (design review, EW2). The patch now leaves the bits when SAT's
set wins over the clear. The ECO's first start, with the old logic, was
stopped for this.

Placement, scan and clocks
--------------------------

flow/scripts/sat_eco.tcl reads the final top of release 1.0.1 (the base's
ECO variant) and writes the variant sat:

- Each new cell goes to the mean place of the drivers of its inputs and the
  loads of its outputs, found by relaxation for cells that join only new
  cells, and then to the nearest span of a row within 20 um where only fill
  stands, with two sites of fill kept on each side so that no new cell abuts
  a cell of the release. Since start 17 it takes the nearest such place,
  within 5 um of the nearest of all, where no wire of the release meets its
  signal pin and obstruction shapes grown by 0.05 um (see Routing). The
  fill cells in a span give way and are listed
  (results/.../sat/sat_eco_fill.txt). Sign-off's placement check does not
  count fill, so the [frozen] table lists none: with all 349 listed it
  failed on names that match no change.
- A new flop's clock pin joins the leaf net of the nearest flop of its unit
  (u_cfg_regs for clk, u_ring_node for ring_clk), none of which is gated.
- The 24 clk flops enter chain 12 ahead of u_cfg_regs/branch[23], and the 13
  ring_clk flops enter chain 15 ahead of u_ring_node/mirror_branch[63], in
  nearest-neighbor order, each taking that flop's scan enable net (start
  7). Starts 16 and 17 put the clk flops ahead of u_cfg_regs/converter[0],
  and start 17, with the flops placed anew, the ring_clk flops ahead of
  u_ring_node/pending_data[10] (the ECO's log, FLW-0982); the chains keep
  their lengths.

Routing
-------

The ECO is asked to keep every wire of the release and route only the nets
that the change touches (455 in the first round: 278 new nets and 177 whose
pins changed, that is the D nets of the 85 flops whose inputs the ECO takes
over, the register outputs it reads, four clock leaves and two scan links;
458 in start 16, 460 in start 17, whose placement differs). Release 1.1 as
now built (start 17) keeps every other wire but those of 35 held nets that
ran over or beside new flops' shapes and of 10 held nets in faults after a round of
the router; the table gives each start. The release's fill is taken out while the ECO
routes and put back as it stood, since the release was routed before its
fill went in. Starts 1 to 7 left the release's wires on routable nets and
let the router route the touched nets among them. Every start of
that kind stopped in detailed routing on a pin with no access point::

    [ERROR DRT-1231] Pin u_volt_buffer/g_word\[22\].value\[92\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_cfg_regs/snapshot_branch\[51\]$_DFFE_PP_/SE does not have access point

.. list-table::
   :header-rows: 1

   * - Start
     - Routing
     - Outcome
   * - 1
     - touched nets only, fill in place
     - DRT-1231 on the voltage buffer flop's SE after 5 min of the first
       pass (271 markers so far)
   * - 2
     - touched nets only, fill out (with the EW2 fix)
     - the same stop at the same point (297 markers)
   * - 3
     - as 2, a net whose pin has no access point loses its wires too and the
       route starts again
     - net3402 (the voltage buffer flop's scan enable, untouched) routed
       again; passes 0 and 1 left 1,336 and 517 markers; pass 2 stopped on
       snapshot_branch[51]/SE of the touched scan enable net3183 after 70
       min; stopped by us
   * - 4
     - as 3, with the access points found by pin_access while every wire was
       detached, and detailed_route -no_pin_access
     - the same first stop as start 1
   * - 5
     - every signal net routed again from its guide, as the base's ECO does
       in a large round
     - 0 violations after 3,011 s; extracted, setup -122.1 ps at SS
       (u_cfg_regs/snapshot_sat_harmonic[2]), hold +8.2 ps, 561 ps of slew at
       the new cells on the tapped core_reset copy (u_cfg_regs/_0559_, 102
       pins); the second round's repair stopped on that net (RSZ-3006)
   * - 6
     - as 5, with core_reset reaching the 95 new loads through six buffers of
       the ECO's own logic
     - 0 violations after 2,189 s; extracted, setup +14.75 ps and hold
       +2.78 ps (the ECO's own reading, both corners), no slew miss, so no
       repair round; 458 nets touched, 349 fill cells gave way. The last
       step stopped: filler_placement did not see the fill put back in the
       session and filled every row again (DPL-0005, 103,240 overlaps), and
       the database was not written
   * - 7
     - as 6, with one-site fill in the sites that gave way and hold no new
       cell, in place of filler_placement
     - the same routing and timing as start 6 (setup +14.75 ps, hold +2.78
       ps, no miss); 103,209 fill cells put back, 349 gave way, 2,763
       one-site fill cells in the sites left free; the script's own count:
       284 cells added, 0 moved, 0 resized; 5_route.odb written
   * - 8
     - every signal net that the change does not touch made special in the
       ECO's session (its wires as special shapes, its guides taken off), so
       that the router sees them as fixed metal; wires detached, and in a
       second run destroyed
     - 302 markers after the first pass, 2 after the fifth, on M2 between new
       nets and held wires; the router crashed at the end of its call
       (double free) in both runs
   * - 9
     - as 8, in a scratch session read from the ECO's DEF; a held net in a
       violation after a round is released (a signal net again) and routed
       in the next round from its guides of the release
     - round 1: 20 markers after ten passes (1,452 s), 12 held nets
       released; round 2 stopped at its start on DRT-0218 (a guide not
       connected to the design): the release's guides of those nets do not
       reach all their pins, since the base's ECO changed nets after its
       global route
   * - 10
     - as 9, with the released nets' guides from one box over their pins
       and wires on every layer, then from a global route in the same
       session (tried on start 9's DEF, round 1 cut to one pass)
     - both stopped at the second round's start on DRT-0218 for released
       nets: the router keeps the nets that it read in its first call and
       does not see a net that stopped being special. A start of the ECO
       with the box guides was stopped by us by mistake
   * - 11
     - as 10, each round a session of its own that reads the DEF and guides
       of the round before, round 1 cut to five passes
     - rounds 1 and 2 released 15 nets and one clock leaf; round 3 left 2
       markers on held nets whose names hold brackets, which the release
       step did not find (the report's names read as a Tcl list lose their
       backslashes)
   * - 12
     - as 11, names read as the report writes them
     - round 1: 40 markers after five passes (563 s), 18 held nets
       released; round 2: 0 violations after 392 s. Wires of 476 nets taken
       back; the ECO's own extraction read setup +21.43 ps and hold +4.61
       ps. Sign-off (make signoff of commit abe99a4, stopped by us after
       these checks) failed routing (78 shorts on M2, corner spacing on M2
       to M4, end-of-line keep-out on M2 and M5) and lvs (23 shorts), all
       between new wires and held ones: the held metal lacked the wires'
       patches, since the path iterator gives segments and vias only
   * - 13
     - as 12, with each held wire's patches (the DEF's RECTs, 62,716 of
       62,716) added to its held metal
     - round 1: 38 markers after five passes (515 s), 19 held nets
       released; round 2: 0 violations after 358 s; 917 s in all. Wires of
       477 nets taken back (458 touched, 19 released); the ECO's own
       extraction read setup +21.43 ps and hold +4.47 ps at worst over both
       corners, no miss; 284 cells added, 0 moved, 0 resized. Sign-off
       (make signoff of commit cd7f438) failed routing and lvs again, on
       nearly the same places: 83 shorts on M2, 50 corner-spacing faults on
       M2 to M4, 6 end-of-line keep-out faults at a new flop, and 24 shorts
       in lvs, between new or touched wires and held ones and between held
       wires and new cells, in the ECO's rows (x = 18 to 76 um, y = 184 to
       207 um) but for two pairs in u_broadcast. 40 of the 83 shorts are
       held wires over M2 shapes of new flops (SDFHx1 has M2 in its LEF);
       the other 43 lie between routed and held wires, 21 of them on a new
       net
   * - 14
     - as 13, and two additions: before round 1, every held net with metal
       within 0.1 um of a new cell's pin or obstruction shapes on that
       shape's layer is released; after the copy back, the router's own
       check (drt::check_drc) runs on the merged database, every net
       ordinary again, in a box round the routed nets and new cells, and a
       held net that it names goes into a further pass (script not
       committed)
     - pass 1: 275 held nets released before routing, 5 after round 2, 0
       violations after round 3; the merged check found 130 violations and
       no short. Pass 2 released 572 held nets and pass 3 named 454 more;
       stopped by us in pass 3, since the passes did not converge
   * - 15
     - as 14, with each held box of shape IOWIRE, which the router reads as
       drawn (commit fb79f8c)
     - pass 1: 275 released before routing; round 2: 7 violations after
       1,446 s, 5 held nets released; round 3: 0 violations; wires of 738
       nets taken back (458 touched, 280 released). Merged check: 64
       violations, 11 between two nets, of which 8 are in the same check of
       release 1.0.1's database in the same box. Pass 2 started on 17 nets
       named and the 280 released, and was stopped by us
   * - 16
     - as 15, the merged check counting only what the same check of
       release 1.0.1's database does not find in the same boxes, and a later
       pass routing again only the nets of such violations between two
       owners, every other wire kept (commit c2db229)
     - round 1, pass 1 as start 15 (2,183 s); its merged check found 64
       violations against the release's 49 in the same box, 17 new, 3 of
       them between two nets (u_cfg_regs/_0125_ and _0219_ on M3, and two
       pairs of new nets); pass 2 routed those 6 nets again in 74 s, and its
       check left 8 new violations, each of one routed net alone, none
       between two. The ECO's extraction then read hold +0.92 ps, under its
       2 ps guard, so round 2's repair added 3 hold buffers on touched
       endpoints. Round 2 released every held net within 0.1 um of the 287
       new cells again, 657 of them, most of them nets that round 1 had
       just routed beside those cells (the script does not tell round 1's
       new cells from round 2's), routed them with the 6 nets of the
       repair in 621 s, and a second pass routed 2 nets of one new
       violation. After the ECO: setup +21.43 ps and hold +8.31 ps (its
       own extraction, worst of both corners), no miss; 287 cells added, 0
       moved, 0 resized, 352 fill cells gave way, 2,814 one-site fill cells
       in the sites left free. 67 min for the whole stage (eight threads)
   * - 17
     - as 16, with three changes (commit 8ef9412): a new cell goes to the
       nearest free place, within 5 um of the nearest of all, where no
       signal wire of the block meets its signal pin and obstruction shapes
       grown by the margin on their layers; supply pins no longer count as a
       cell's shapes, on the placement's side or the router's; the margin is
       0.05 um, not 0.1; and a later round releases held nets beside the
       cells placed since the last routing only
     - placement: 271 of 284 new cells clear of the release's wires; 13
       flops (12 SAT_HARMONIC snapshot flops in u_cfg_regs, beside
       u_cfg_cdc, and mirror_valid) met the wires of 1 to 5 nets at their
       best place. Round 1, pass 1: 35 held nets released before routing
       (start 16: 275); round 2: 13 violations after 1,375 s, 10 held nets
       released; round 3: 0 violations after 303 s; 1,761 s in all. Wires
       of 505 nets taken back (460 touched, 45 released). The merged check
       found 57 violations against the release's 49 in the same boxes, 8
       new, none between two owners, so no second pass. The ECO's own
       extraction read setup +21.43 ps and hold +3.75 ps (a new path, to
       u_cfg_regs/sat_harmonic[11]), no miss under its 2 ps guard, so
       round 2 did not run. 284 cells added, 0 moved, 0 resized, 345 fill
       cells gave way, 2,933 one-site fill cells. 36 min for the ECO
       (eight threads), then 5 min for its final stage

The first stopped pin of starts 1 to 4 belongs to a scan enable net that
the change does not touch, and the router loads it because its wires cross
a region it works on. Both pins are SE pins of SDFHx1 flops whose stored
access point, (1.215, 0.045) in the cell, is the one the release was routed
with. Start 4 found the access points with every wire detached and stopped
on the same pin, so kept wires covering the access points are not the
cause. The router raises DRT-1231 in FlexDRWorker::initNet_term_helper when
none of a pin's access points lies inside the route box of the worker that
loads the pin's net; why a worker loads such a net only when the release's
wires are routable was not found. A test outside the flow on start 15's
inputs gave every untouched net's wires the DEF status FIXED instead of
making the net special: the router stopped on the same pin
(u_volt_buffer/g_word[22].value[92] SE, DRT-1231) at 20% of its first
pass. Starts 8 to 17 sidestep it: a net that the change does not touch is
special there, so no worker loads it or its pins, and the router can
neither stop on its pins nor rip up its wires.

Why starts 12 and 13 routed clean in the router's view but failed
sign-off, found by the router's own check (drt::check_drc) on the
databases, read in this order:

- The router's check of start 13's final database, in a 10 x 10 um box
  round the example below, found 69 violations; the same check of its last
  routed DEF, where the held nets are special, found none.
- The example of the run record before, a VIA23 of the routed scan enable
  net3188 at (55.377, 197.055) um on the M2 wire of the held clock leaf
  clknet_2_3__leaf_u_cfg_cdc/g_entry[1].entry_clock, is not a via put on
  held metal: it is the access via of the SE pin of the new flop
  u_cfg_regs/snapshot_sat_harmonic[10], whose M2 pin shape (54.373 to
  55.391 um) the held wire crosses. So it is a held wire over a new cell's
  shape, fixed against fixed, like the other 40 shorts; the record said
  otherwise before and was wrong there.
- Releasing every held net near the new cells' shapes before round 1
  (start 14) took every short away, but the merged check still found 130
  violations, 83 of them not in the same check of release 1.0.1's database
  in the same box: 69 corner-spacing faults, 68 of them between a routed
  and a held net, and end-of-line faults.
- The router's reader (io::Parser::getSBoxCoords and updateNetRouting in
  OpenROAD's drt source, read through the code search) takes a special box
  of shape NONE as a path along its long side and extends it by half its
  width at both ends. The held wires' boxes already held their ends, so in
  the router's view every held wire end stood 9 nm beyond the metal. A
  routed wire on the next track whose end lies within those 9 nm looked
  like a parallel run, whose rule it met, while in the database it faces
  the held wire's corner, closer than the corner rule's 20 nm. The check of
  start 14's last routed DEF found 1 corner-spacing fault; the same DEF
  with each held box given the shape IOWIRE, which the reader takes as
  drawn, found 69, as the merged database.
- Release 1.0.1's own database has 49 violations in the router's check in
  start 15's box, 8 of them between two nets, and its sign-off passed;
  none of the 8 is among the faults that sign-off found in start 13. So the
  merged check counts only what the release's database does not have.

Starts 15 and 16 hold every box as drawn, release the held nets near new
cells first, and check the merged result against the release; start 16 was
the ECO of release 1.1 until start 17 replaced it (see Sign-off).

Why start 16 routed 261 untouched nets again, from a script outside the
flow (not committed) that read start 16's first routing DEF and listed each
held net with metal within 0.1 um of a new cell's pin or obstruction
shapes, with the layer, the shape and the distance. It found 268 nets (the
ECO counted 275: the script measured a corner's distance diagonally, the
ECO grows boxes square):

- 214 nets by M1, every one a held via's M1 pad: those within 60 nm lay
  beside the new cells' VDD and VSS pins, which are the grid's own M1
  rails along every row, so the release's wires already cleared them; the
  others lay 60 to 100 nm from signal pins, beyond the reach of the M1 and
  M2 rules (the M2 end-of-line keepout, 0.031 um along the line, is the
  widest).
- 91 nets by M2, all at the 37 new scan flops: SDFHx1 has M2 shapes on
  four of its six tracks (SE runs 1.02 um of its 1.35 um width), and 54
  held M2 wires ran over them.
- Without supply pins and at a margin of 0.05 um, 69 nets were left, all
  M2 wires at new flops.

So start 17 leaves supply pins out, takes 0.05 um as the margin, and places
each new cell where the release's wires leave its shapes clear when such a
place lies within 5 um of the nearest free place. Round 2 of start 16 had
also released every held net beside all 287 new cells again, most of them
routed in round 1 with those cells in view; start 17's later rounds count
only cells placed since the last routing. Start 17 is the ECO of release
1.1 (see Sign-off). The same script on start 17's first routing DEF, with
supply pins left out and a margin of 0.05 um, found the 35 nets that start
17 released before routing, each an M2 wire over (31) or within 0.05 um of
(4) the M2 shapes of a new SDFHx1.

The scratch sessions (flow/scripts/sat_eco_route.tcl) read the platform's
LEF, the tile's LEF and the ECO's DEF, and write a DEF after each round. The
ECO's session reads the last one into a database of its own and copies the
routed nets' wires into its block (dbWire append): the routed DEF's vias
must be the block's in the same order, and a wire that names a pin stops the
ECO, since such a copy would name the other database's pins. A DEF written
from the base's final top, read so and copied back over every net, gave the
same DEF again, byte for byte (a test outside the flow). The other nets'
wires are never taken off in the ECO's session, so they are the release's;
the frozen check of start 13's sign-off run passed.

Function
--------

The bench of the patched copy keeps the twelve runs of release 1.0.1 and
adds six (eco/bench.patch; as an extra bench in signoff/saola_dps_sat.toml,
since sign-off takes twelve runs a bench). `make eco-bench`: 18 passed.
`signoff run signoff/saola_dps_sat.toml --only lock,design,bench,coverage`
(make sat-function, commit 4ba514f, in a clean clone with an empty HOME):
lock, design, bench and coverage pass, coverage 100% of lines and 99.5% of
branches by the twelve old runs alone. Mutants with the twelve old runs
alone, as a release run counts them (a scratch copy of the configuration
without the extra bench): 30 of 30 caught, 18 of 20 in control logic. The
survivors::

    survivor 100 (control): dps_ring_node.sv:181: u_ring_node.copy inverted as the condition of 'end else if (copy) begin', in the logic of u_ring_node.mirror_sat_harmonic
    survivor 103 (control): dps_broadcast.sv:148: u_broadcast.tile_mac_valid[11] stuck at 1

The second is the known one (design review, TW1). The first lets the
SAT_HARMONIC mirror follow the snapshot about two ring_clk cycles ahead of
the copy. No run exposed it, since the bench checked only the mirror's
largest age. The specification now also gives the smallest (saola-dps
interface, Register map): a read whose data word passes the node in the
ring_clk cycle from the first or second ring_clk edge after the clk edge of
a change returns the value from before it. mirror_age checks that bound on
SAT_HARMONIC, with a read placed at the second edge (or the first) after the
clk edge that sets the step's final bits where it leaves the swept read at
its time, and on reads sent right behind its CONVERTER, CONTROL and STATUS
writes. With the default seed five of the eight SAT_HARMONIC changes get
such a read; steps 1 to 3 do not, because the swept reads at delays 0 to 2
hold the ring then. On a mutant copy built outside the flow (the copy
condition inverted for mirror_sat_harmonic alone), the old bench passed at
seeds 1 to 100 and the new one failed at every seed (3 to 7 errors; with
the default seed at steps 6 to 8, edge 2). The correct RTL passed at the
same 100 seeds, and on 40 seeds with the randomly delayed synchronizers
only the largest-age checks failed, as before. All eighteen runs pass
(make eco-bench); mirror_age takes about 0.6 s.

The patched bench on the RTL of release 1.0.1 (a Verilator build outside
the flow) fails both reset runs, as it must::

    reset_core_read: read of 0002 whose header reached the node 20.1 ns after the reset ended gives 0003, expected refused or 0000
    BENCH FAIL 10 errors in test reset_core_read
    reset_ring_read: read of 0010 whose header reached the node 10.0 ns after the reset ended gives 00ff, expected refused or 0003
    BENCH FAIL 17 errors in test reset_ring_read

The four-state reset simulation of the patched RTL passes (make
sat-xreset, 31 items). The tile's release run on its databases of release
1.0.1 passed again (SIGNOFF PASS dps_tile, 29 checks, commit 345a542).

Sign-off
--------

A whole run of signoff/saola_dps_sat.toml on start 7's final database
(commit 018a41c, ten jobs, 73 min, drc 4,401 s) passed every check but
record, which failed only because runs/signoff.csv had no row for the
configuration yet::

    PASS  frozen       4 of 4 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 307 s
    PASS  rtl          6 of 6 items passed, 623 s
    PASS  drc          3 of 3 items passed, 4401 s
    SIGNOFF FAIL saola_dps_sat (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Release 1.1 then needed one `make signoff` of its commit. The build folder
holds the stages of release 1.0.1, which make signoff of commit 807f7f5 built
in a clone at /work/r101, and three of the stage keys hold the checkout's
absolute path (the tile's settings, and the base files that the top's ECO and
this ECO name). From /work/main, make started the tile's synthesis again, and
we stopped it before it wrote a result (it had rewritten only the canonical
RTLIL, which no later stage reads, and the stage's key, which we wrote back
after checking that it chains to the stored floorplan key). We cloned main
at commit 2e04ef8 to /work/r101 next to the locked limits, linked build/ to
the same folder and ran `make signoff SIGNOFF_TOP_ARGS=--record` there, from
08:33. Every stage of both levels up to the base's ECO was kept; the
saturation ECO ran again, since its key named the base files under
/work/main.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - tile and top stages of release 1.0.1, sat-synth, sat-eco-logic
     - under a minute
     - inputs unchanged, kept
   * - saturation ECO (make sat-eco, eight threads), beside the tile's run
     - 08:33 to 09:52, 79 min
     - 5_route.odb, 6_final.odb, 6_final.v and 6_final.gds the same bytes as
       start 7's (sha256 762d8c0f..., 0b2b216e...); the final stage kept
   * - dps_tile sign-off, five jobs
     - 08:33 to 09:04, 31 min
     - SIGNOFF PASS, 29 checks
   * - saola_dps_sat sign-off, twelve jobs, --record
     - 09:52 to 10:53, 61 min (drc 3,687 s)
     - SIGNOFF PASS, 30 checks (record not applicable, since the run wrote
       it); mutants 30 of 30 and 19 of 20 in control logic, counting the
       extra bench, the only survivor the known tile_mac_valid[11] (TW1)
   * - own checks, one after another beside the top's sign-off
     - 09:52 to 11:10, 78 min
     - every check passed and every -bad target failed as it must; scan
       shift with chain 12 at 3,370 flops (24 more) and chain 15 at 695 (13
       more), flat timing +1.1 ps setup at SS and +2.8 ps hold at FF
   * - whole make signoff
     - 08:33 to 11:10, 2 h 37 min
     - "make signoff: every part passed"

The ECO thus repeats exactly at a fixed thread count.

The held-wire ECO (start 13, commit cd7f438) got a `make signoff
SIGNOFF_TOP_ARGS=--record` of its own in the same clone, from 17:31, with
the tile's run on fourteen jobs. dps_tile passed again (SIGNOFF PASS, 29
checks, 17:31 to 17:45). saola_dps_sat failed::

    PASS  slack        30 of 30 items passed, 210 s
    PASS  frozen       4 of 4 items passed, 271 s
    PASS  clocks       16 of 16 items passed, 576 s
    PASS  ir           2 of 2 items passed, 974 s
    FAIL  routing      4 of 10 items passed, 1131 s
    FAIL  lvs          6 of 7 items passed, 1218 s

Every other check that had ended by then passed. We stopped the run in
its drc, since routing and lvs had failed, so drc, record and the own
checks after the clock report did not finish on that database. make handoff on that database passed, and its
Liberty clock tree path for clk is release 1.0.1's to 0.1 ps (547.3 to
690.6 ps rise at SS), since the clk tree kept its wires. make
untouched-slack on that run, against the release run of release 1.0.1::

    PASS untouched_setup: 21.17 ps against 21.54 ps in the release, 0.37 ps lost, limit 2 ps
    PASS untouched_hold: 8.09 ps against 9.84 ps in the release, 1.75 ps lost, limit 2 ps

So routing that keeps the release's wires would meet the 2 ps target, as
the design review expected; these figures are of a database that failed
sign-off and are not release figures.

Release 1.1 was then built from start 16: `make signoff
SIGNOFF_TOP_ARGS=--record` of commit c2db229 in the same clone, from
20:55. A first invocation at commit fb79f8c (start 15) was stopped by us in
the ECO's second pass. Every stage of release 1.0.1 and the patched copy's
synthesis were kept (the base's final top is 6_final.odb sha256
9416c914..., release 1.0.1's), and the ECO ran again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - saturation ECO (make sat-eco, eight threads)
     - 20:55 to 22:02, 67 min, then its final stage to 22:08
     - start 16 in the table above
   * - dps_tile sign-off, five jobs, beside the ECO
     - 20:55 to 21:21
     - SIGNOFF PASS, 29 checks
   * - saola_dps_sat sign-off, twelve jobs, --record
     - 22:08 to 23:06, 58 min (drc 3,440 s)
     - SIGNOFF PASS, 30 checks (record not applicable, since the run wrote
       it); mutants 100% and 95% of control counting the extra bench, the
       only survivor the known tile_mac_valid[11] (TW1)
   * - own checks, one after another beside the top's sign-off
     - 22:08 to 23:21, 73 min
     - every check passed and every -bad target failed as it must; scan
       shift with chain 12 at 3,370 flops and chain 15 at 695, flat timing
       +1.1 ps setup at SS and +6.2 ps hold at FF; "make signoff: every
       part passed" at 23:21

From that run::

    PASS  electrical   13 of 13 items passed, 178 s
    PASS  slack        30 of 30 items passed, 192 s
    PASS  frozen       4 of 4 items passed, 254 s
    PASS  clocks       16 of 16 items passed, 564 s
    PASS  routing      6 of 6 items passed, 874 s
    PASS  ir           2 of 2 items passed, 915 s
    PASS  lvs          7 of 7 items passed, 1102 s
    PASS  drc          3 of 3 items passed, 3440 s
    SIGNOFF PASS saola_dps_sat: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check's figures: cells_added 287, cells_moved 0, cells_removed
0, cells_resized 0, nets_rerouted 722 (of 39,686 nets). Setup +20.99 ps at
SS and hold +8.31 ps at FF, worst slew 279.8 ps (SS), drop 1.41% VDD and
1.38% VSS, power 129.51 mW, clock skew 45.0 ps and port skew 19.2 ps, 0
drc violations beyond the 17 stock classes on the same 304 of 1,520
windows, and 0 router violations in the routing check. make handoff on
these databases passed (Release runs, Release 1.1).

Release 1.1 is now built from start 17: `make signoff
SIGNOFF_TOP_ARGS=--record` of commit fb5b292 (the ECO's scripts as at
commit 8ef9412) in the same clone, from 00:39 on 2026-12-28. A first
`make sat-eco` of commit 8ef9412 was stopped by us three minutes in, so
that the tile's sign-off could run beside the ECO in make signoff. Every
stage of release 1.0.1 and the patched copy's synthesis were kept, and the
ECO ran again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - saturation ECO (make sat-eco, eight threads)
     - 00:39 to 01:15, 36 min, then its final stage to 01:20
     - start 17 in the table above
   * - dps_tile sign-off, five jobs, beside the ECO
     - 00:39 to 01:02
     - SIGNOFF PASS, 29 checks
   * - saola_dps_sat sign-off, twelve jobs, --record
     - 01:20 to 02:15, 55 min (drc 3,253 s)
     - SIGNOFF PASS, 30 checks (record not applicable, since the run wrote
       it); mutants 100% and 95% of control counting the extra bench
   * - own checks, one after another beside the top's sign-off
     - 01:20 to 02:30, 70 min
     - every check passed and every -bad target failed as it must; scan
       shift with chains 12 to 15 at 3,370, 3,096, 3,222 and 695 flops,
       flat timing +1.1 ps setup at SS and +3.8 ps hold at FF; "make
       signoff: every part passed" at 02:30

From that run::

    PASS  slack        30 of 30 items passed, 183 s
    PASS  frozen       4 of 4 items passed, 220 s
    PASS  clocks       16 of 16 items passed, 489 s
    PASS  routing      6 of 6 items passed, 740 s
    PASS  ir           2 of 2 items passed, 777 s
    PASS  lvs          7 of 7 items passed, 998 s
    PASS  mutants      2 of 2 items passed, 1057 s
    PASS  drc          3 of 3 items passed, 3253 s
    SIGNOFF PASS saola_dps_sat: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check's figures: cells_added 284, cells_moved 0, cells_removed
0, cells_resized 0, nets_rerouted 505 (460 touched, the 45 held nets that
the ECO's log lists under FLW-0993). Setup +21.90 ps at SS, on release
1.0.1's own worst path (volt_ready to the voltage buffer's data gate), and
hold +3.75 ps at FF, on a new path (u_broadcast/sat_first[11] to
u_cfg_regs/sat_harmonic[11], +17.6 ps at SS); worst slew 279.8 ps (SS),
drop 1.41% VDD and 1.38% VSS, power 129.51 mW, clock skew 45.0 ps and port
skew 19.3 ps, 0 drc violations beyond the stock classes on the same 304 of
1,520 windows, and 0 router violations in the routing check. The
ECO's own extraction had read hold +3.75 ps too, above its 2 ps guard, so
no hold buffer went in. make handoff on these databases passed (Release
runs, Release 1.1).

Paths that the change leaves
----------------------------

make untouched-slack compares the endpoint slacks of the ECO's sign-off run
with those of the release run of release 1.0.1 (func, setup at SS and hold
at FF). An endpoint is left out when it is new or sits on a net whose pins
the ECO changed, and the worst path of what is left is checked for touched
nets. On the sign-off run of make signoff of commit fb5b292 (start 17, run by
hand after the run's timing had ended)::

    460 nets touched, 74 new endpoints, 23 endpoints of the release on a touched net, 22461 left
    worst setup of the endpoints left: 21.90 ps at u_volt_buffer/u_data_gate/gen_x5.gate/ENA from volt_ready, 21.54 ps before
    its path: 28 pins, touched nets on it: none
    PASS untouched_setup: 21.90 ps against 21.54 ps in the release, -0.36 ps lost, limit 2 ps
    460 nets touched, 74 new endpoints, 26 endpoints of the release on a touched net, 22444 left
    worst hold of all endpoints: 3.75 ps at u_cfg_regs/sat_harmonic[11]$_SDFFE_PP0P_/D
    worst hold of the endpoints left: 8.83 ps at u_ring_node/pending_data[7]$_DFFE_PP_/SI from u_ring_node/pending_data[4]$_DFFE_PP_/QN, 11.55 ps before
    its path: 10 pins, touched nets on it: none
    PASS untouched_hold: 8.83 ps against 9.84 ps in the release, 1.02 ps lost, limit 2 ps

The worst setup is release 1.0.1's own worst path, 0.36 ps faster; the
worst hold left is a scan path in the ring node with no touched net on it,
11.55 ps in the release; why it lost 2.7 ps was not traced, and it stays
within the target since the release's worst was 9.84 ps. make untouched-slack-bad failed
on a pins file cut short, as it must. Start 16, on the sign-off run of make
signoff of commit c2db229 (16 s)::

    461 nets touched, 74 new endpoints, 23 endpoints of the release on a touched net, 22461 left
    worst setup of the endpoints left: 20.99 ps at u_volt_buffer/u_data_gate/gen_x5.gate/ENA from volt_ready, 21.54 ps before
    its path: 31 pins, touched nets on it: none
    PASS untouched_setup: 20.99 ps against 21.54 ps in the release, 0.55 ps lost, limit 2 ps
    worst hold of the endpoints left: 8.30 ps at u_cfg_regs/merged_status$_SDFFE_PP0P_/SI from u_cfg_regs/snapshot_branch[56]$_DFFE_PP_/QN, 11.06 ps before
    its path: 27 pins, touched nets on it: none
    PASS untouched_hold: 8.30 ps against 9.84 ps in the release, 1.54 ps lost, limit 2 ps

There the worst setup was the same path, 0.55 ps slower, and the worst hold
a scan path in u_cfg_regs beside the new cells, whose nets were among those
released and routed again. Its count of touched nets was 461 against the
ECO's 458, since the three hold buffers of its repair round changed three
nets more.

The first build of release 1.1, from make signoff of commit 2e04ef8, which
routed every signal net again, gave::

    worst setup of the endpoints left: 13.97 ps at u_src_buffer/g_word[5].u_gate/gen_x5.gate/ENA from src_valid, 26.27 ps before
    its path: 30 pins, touched nets on it: none
    FAIL untouched_setup: 13.97 ps against 21.54 ps in the release, 7.57 ps lost, limit 2 ps
    worst hold of the endpoints left: 7.93 ps at u_ring_node/pending_data[7]$_DFFE_PP_/SI from u_ring_node/pending_data[4]$_DFFE_PP_/QN, 11.55 ps before
    its path: 10 pins, touched nets on it: none
    PASS untouched_hold: 7.93 ps against 9.84 ps in the release, 1.92 ps lost, limit 2 ps

Hold at FF stays within 2 ps. Setup at SS does not. Its worst path, src_valid
to the clock gate of source word 5, has no cell or net that the change
touches, but the ECO routed every signal net again (ER4 missed), and the
path's wires came out different. The gate's enable net grew from 13.95 to
16.40 fF, which adds 3.3 ps in its NOR2 driver, 3.2 ps on the wire and 2.6
ps of setup time for the slower edge, and the gate's clock arrives 4.8 ps
earlier because the trunk of its clock branch was rerouted too (reports of
both runs, func SS, setup.rpt). The worst setup of release 1.0.1, volt_ready
to the voltage buffer's data gate, went from 21.54 to 19.39 ps. The
endpoint slacks of the 22,461 endpoints left moved by -13.0 to +8.2 ps (1st
and 99th percentile at SS), the median by 0.0 ps. Only routing that keeps
the release's wires would meet this target, which starts 16 and 17 did.

What failed or went unchecked
-----------------------------

- Kept-wire routing (ER4) is met but for 45 nets: 505 nets were rerouted
  (sign-off's frozen figure), 460 of them touched by the change. 35 are
  held nets whose M2 wires ran over (31) or within 0.05 um of (4) the M2
  shapes of 13 new flops (12
  SAT_HARMONIC snapshot flops beside u_cfg_cdc, and mirror_valid) where
  they stand; no free place within 5 um of the nearest was clear of the
  release's wires for them. 10 were held nets left in faults with routed
  wires after round 2. A script outside the flow (not committed) searched
  start 17's first routing DEF for each of the 13 flops alone: each has a
  place clear of the release's wires 4.4 to 11.3 um from where it stands
  (mirror_valid 4.4 um, the snapshot flops 5.2 to 11.3 um), so a search
  reach of about 12 um might clear them, if they do not take each other's
  places and the longer wires keep their paths' slack. Start 18 tried it
  outside the release: start 17's scripts with 12 um in place of 5 um, as
  an uncommitted copy, in a scratch variant (satx) of the same build
  folder. 11 snapshot flops still met the wires of one net each (they took
  each other's clear places), so 11 held nets were released before
  routing; rounds 2 and 3 released 12 and 1 more, round 4 ended with 0
  violations, wires of 486 nets were taken back (462 touched, 24
  released), and the merged check found 6 new violations, none between two
  owners. The run then stopped at its extraction, because the copy lacked
  top_eco_extract.tcl, which the ECO sources from its own folder; so its
  timing, sign-off and frozen count are unknown. A wider search thus
  halves the released nets but does not end them, and it was not made the
  release's script.
- Placement checks a new cell's shapes against the wires of every net
  but its own, the nets that the change will touch included, so a cell can
  go further than needed; how often that happened was not counted.
- The placement's FLW-0995 message has the same number as the one-site
  fill message of the same script.
- The worst hold at FF of release 1.1, +3.75 ps, is on a new path
  (sat_first[11] to sat_harmonic[11]). The ECO repairs only under its 2 ps
  guard, so it added no buffer; the build before had added 3 hold buffers
  at +0.92 ps and ended at +8.31 ps.
- Start 16's round 2 released every held net beside all 287 new cells
  again (657 nets, most of them routed in round 1). Start 17 counts only
  cells placed since the last routing, but its round 2 did not run, so that
  code has not run in a build.
- With the release's wires left as routable nets (starts 1 to 4) and with
  them as FIXED wiring (a test outside the flow), the router stops on pins
  without an access point (DRT-1231); the cause was not found.
- The merged check counts violations of one net alone as the release's
  kind and does not route for them: 8 such new ones remain after start 16
  and 8 after start 17, and sign-off's routing check passed both.
- make sat-eco with SAT_ECO_KEEP_WIRES=0 (every signal net routed again,
  the first build of release 1.1) was not run again after the held-wire
  code went in; its routing commands are those of start 7.
- The FLW-0974 line of a pass gives the time since the first pass began,
  not the pass's own time, and FLW-0993 counts nets that a later round
  released again, so start 16's 939 is not a count of distinct untouched
  nets (start 17's 45 are distinct, since only one round routed).
- The base's final databases were not built again from an empty folder for
  release 1.1. Their stages were kept because their inputs' content is that
  of release 1.0.1 (no file that they read changed since commit 807f7f5),
  and the files are the ones that release 1.0.1 signed off (6_final.odb
  sha256 9416c914..., as in the inputs of its release run; 6_final.gds
  4a31a7db... and 6_final.v 9760d9f9..., as in its hand-off manifest).
- The stage keys that hold the checkout's absolute path make a build folder
  reusable only from a checkout at the path that built it. This is left as
  it is in release 1.1, since a change of the key would build every stage
  again.
- The frozen check's figures (cells_added 287, cells_moved 0,
  cells_removed 0, cells_resized 0, nets_rerouted 722) are not in
  runs/signoff.csv: signoff's record check failed the top's first release
  run on them, since it does not measure them (Release runs, Release 1.1),
  and a run of frozen and record tried again on 2026-12-27 gave record
  ERROR "the checks that ran gave no figure". On 2026-12-28 a run of
  size, frozen and record with the five rows in place compared
  synth_cells alone.
- The mirror's age of 6 ring_clk cycles does not hold with a synchronizer
  that resolves one cycle late: mirror_age fails on a build with the
  randomly delayed synchronizers (outside the flow). This is in release
  1.0.1 too.
- The read mix at the start of rst_n (EW1) and a set meeting a bit clear in
  one cycle cannot be produced from the ports; the latter is tested one
  cycle later.
- mirror_age places its early SAT_HARMONIC read for five of its eight
  changes with the default seed; the first three steps get none.
