# saola-dps

saola-dps is a 12-harmonic dynamic-phasor network solver, hardened as an ASAP7
macro for a 943 ps (1.06 GHz) core clock. Twelve identical tiles each hold one
harmonic of every node of an N-node subsystem (N = 8). A step sequencer in the
top drives them in lockstep: each step takes the source injections, solves the
network, updates branch history and cross-harmonic coupling, and streams the
node voltages back. The top is L-shaped, with the tiles on a 4 x 4 grid whose
northeast quarter is left to the boundary-exchange block.

![dps_tile, the signed-off ECO result, commit 222d74c](doc/images/dps_tile_final.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and the review table is doc/design_review.rst. Run records
are in runs/.

## Status

The top is built anew from the RTL of release 1.1 with one fix: rst_n
clears the crossing's read pointer, the mirror snapshot and the acknowledge
only from its 20th clk edge, once the ring side sees the reset, which ends
a write refused as full with the crossing empty at the start of rst_n and a
mixed read there (design review, EW1 and EW3). The RTL of release 1.1 is now
rtl/ and tb/ themselves, and the top goes through the flow of release 1.0.1
from synthesis; the tile does not change. Both levels are signed off on it: one `make signoff
SIGNOFF_TOP_ARGS=--record` of commit c701778 gave SIGNOFF PASS dps_tile
(29 checks) and SIGNOFF PASS saola_dps (30 checks), with every own check passing and every `-bad` target failing as it must
but one: make signoff ended "failed: scan-en-timing-bad", because that
target looked for the wrong FAIL line, while the check did fail on its bad
input (scan_en_reach: 0 SE pins reached). The target is corrected and was
run again on its own, and `make handoff` on
those databases passed (After release 1.1 below). Release runs were not made
on them.

The sign-off command times no path from scan_en, because the SDC holds it by
case analysis in both modes. `make scan-en-timing` times it flat on the
final databases of both levels in shift, with the case lifted, from its
2,000 ps port budget to all 64,395 SE pins of the scan flops and clock
gates: every pin timed, setup +4,963.9 ps at SS and hold +21.7 ps at FF, and the latest arrival 5,474.3 ps after the clock edge at SS (3,474 ps from the port, at a tile's coefficient flop) in make signoff of commit c701778.

The table that follows gives the figures of the top built after release
1.1, the one that is handed over, and of the tile it is built on. The
releases give theirs in their own sections below.

Both levels of release 1.0.1 are signed off. Release 1.0.1 was built by one `make signoff`
of commit 807f7f5 from an empty build folder, in a clean clone: both levels
from synthesis to GDS with their ECOs, then SIGNOFF PASS at dps_tile
(29 checks) and at saola_dps (31 checks), and every project check passed,
in 5 h 12 min on 15 cores shared in part with other runs (runs/release.rst).
Both levels came out with the same final DEF, netlist and GDS as the
databases that make signoff of commit c80f0e3 signed off for release 1.0, and
with the same sign-off figures (see Release 1.0.1).

The RTL of both levels is complete at N = 8 and frozen at commit f734247.
The changes since are entered in the design review: one from a sign-off
report (LR2), release 1.1's saturation status (findings ER1 to ER5 and
EW2) and the delayed rst_n clear (EW1, EW3). The testbench passes with coverage and mutants in CI.

The tile's sign-off passes on the ECO result of its routed database, with
setup +1.1 ps, hold +6.4 ps, worst slew 299.5 ps and a drop of 0.93%
(runs/tile_route.rst); its databases are the same byte for byte since
commit 222d74c.

The top's first routed build (commit 630c0d6) failed sign-off on drc,
routing, drop, setup, hold, slew and levels (runs/top_route.rst). Each class
was fixed at its cause (runs/top_closure.rst): the grid is designed from the
tiles' current and feeds every band rail; the bands' supply stacks are gone;
the voltage buffer's shift enable has a register for each node; the clock
tree allows for what routing does to each branch; the top is built on the
tile's signed-off views; and a scripted ECO on the routed database splits
the long wires that run round the tiles, repairs slew and hold on extracted
parasitics with the SDC read as sign-off reads it, routes every net again
from its guide when a round is large, and extracts in a session of its own
so that the router's patches stay. Signed off: setup +21.5 ps at SS, hold
+9.8 ps at FF, worst slew 279.8 ps, 0 routing and drc markers beyond the
stock classes, lvs clean, drop 1.41% VDD and 1.38% VSS with every tile at
its own run's power.

![saola_dps, signed off, the ECO result of make signoff at commit c80f0e3; picture by flow/scripts/top_image.tcl](doc/images/saola_dps_final.png)

| Target | Goal | Measured | Run |
| --- | --- | --- | --- |
| Cycles a step at the accepted N | at most 16N = 128 | 108 (N^2 + 2N + 28) | tile and top sign-off runs in make signoff of commit c701778 (function) |
| Subsystem size N | 5 to 8 | 8 | runs/trial_synthesis.rst |
| Tile cells | about 27,000 | 25,257 synthesized, 25,843 placed with the ECO | tile sign-off run in make signoff of commit c701778 (size, placement) |
| Top cells | about 14,000 (corrected to about 27,000) | 30,541 synthesized; 39,582 placed in the signed-off top, tiles aside | top sign-off run in make signoff of commit c701778 (size, placement) |
| Top global route | no overflow | 0 after 12 extra rounds, 17.27% usage; setup +0.6 ps after its setup repair, hold +10.0 ps after its hold repair | the routed top that make signoff of commit c701778 kept (runs/top_rebuild.rst), its global route log |
| Top detailed route | no violation | 0 after seven passes (11,452 in the first), 19 min 46 s on ten threads, 17.1 GB | same routed top, its detailed route log |
| Top timing before its ECO, extracted | met | setup -0.96 ps at SS, hold -11.0 ps at FF, four pins over the slew limit at SS, read by the ECO with the SDC after the SPEF | the top's ECO in make signoff of commit c701778 |
| Setup and hold at SS, TT and FF, routed, func and shift | met | tile +1.1 ps setup (SS), +6.4 ps hold (FF); top +29.2 ps setup (SS), +9.6 ps hold (FF), +16.9 ps hold at TT, +25.3 ps at SS | tile and top sign-off runs in make signoff of commit c701778 |
| Slew | at most 320 ps | tile 299.5 ps worst; top 286.5 ps worst (SS) | same runs |
| DRC and LVS | clean | both levels: 0 router violations, routing check clean, drc 0 beyond the classes that stock blocks break (the top on 304 of 1,520 windows), lvs passes | same runs |
| Clock tree, routed | clock pins at most 60 ps at TT | tile skew 47.2 ps, worst pin 48.1 ps; top skew 59.0 ps, port skew 21.9 ps, worst pin 47.9 ps | same runs (signoff clocks) |
| Top clock tree, own report | reported | clk insertion 573.9 to 633.0 ps at SS (349.1 to 388.5 at FF), skew 59.0 ps, 39.7 ps among 3,235 port-path registers, port-path insertion 537.5 to 675.1 ps at SS with the tiles' registers; ring_clk skew 13.2 ps; worst clock pin 54.0 ps at SS, 47.9 ps at TT | make clock-report in make signoff of commit c701778 |
| Top timing model against the block at every port | at most 1 ps optimistic | equal to the block's worst slack in every port group but the streams' setup at SS (model 35.5 ps, block 37.6 ps in func; 2.2 ps under in shift), 0 to 8.1 ps pessimistic elsewhere, every corner and mode; clock tree path equal to the port-path insertion to 0.1 ps | make handoff of commit c701778 on the same databases |
| Static IR drop | tile 1%, top 2% | tile 0.87% VDD, 0.93% VSS; top 1.48% VDD, 1.39% VSS with every tile at its own run's power | tile and top sign-off runs in make signoff of commit c701778 |
| Power at 943 ps, workload run | reported | tile 8.79 mW; top 129.70 mW with the twelve tiles (24.18 mW its own cells) | same runs |
| Tile utilization | 58% | 58.48% at floorplan | make tile-floorplan-check in make signoff of commit c701778 |
| Channels between tiles | at most 12 um | 11.664 and 11.880 um; bands 19.872 (vertical) and 31.860 um (horizontal) | make top-floorplan-check in make signoff of commit c701778 |
| Die outline | derived | L of 379.350 x 391.500 um, notch from (200.016, 212.220), 116,365 um^2 | same check |
| SLVT share | at most 35% at each level | tile 20.7% routed; top 0% | make cell-count in make signoff of commit c701778 |
| Register file share of tile cell area | at most 40% | 28.3% routed | same check |
| Flat timing of both levels' netlists and SPEF | met | setup +1.1 ps at SS, hold +4.6 ps at FF, func and shift | make flat-timing in make signoff of commit c701778 |
| Scan shift through every chain | passes | tile 4 chains; top 16 chains: 12 through the tiles (4,310 flops each) and 4 through the top's 9,706 clk and 695 ring_clk flops | make scan-shift-tile, scan-shift-top in make signoff of commit c701778 |
| Line and branch coverage | 90% | top 100% lines, 99.5% branches; tile 100%, 98.0% | top and tile sign-off runs in make signoff of commit c701778 |
| Mutants caught | 26 of 30, 14 of 20 | top 100%, 95% of control; tile 90%, 75% | top and tile sign-off runs in make signoff of commit c701778 |

Every figure above comes from runs on this machine with the commits named; the
runs/ records give the tools' own lines.

## What is closed and what is open

Closed:

- Specification, interface notes and review table, with the cases of the
  second review of the plan (SR1 to SR5) fixed in the specification.
- Bit-exact reference model with 32 tests, and thirteen bench cases generated
  from it (`make cases`).
- RTL of both levels at N = 8, with scan ports, clock gates and synchronizers
  behind wrappers.
- Top-level testbench of twelve runs, including writes held in the crossing
  after step_done. `signoff run --only lock,design,bench,coverage` passes at
  both levels and `--only mutants` at the top, in CI.
- Constraints of both levels for func and shift, with port budgets; the early
  sign-off of each level passes in CI.
- Flow of both levels through placement, with scan swap and chains stitched by
  location and grouped by clock gate, pins, power grids, and own floorplan and
  scan checks of each level that are seen to fail on a bad input.
- Own checks for what sign-off does not measure: four-state reset simulation
  (`make xreset`), scan shift through every chain (`make scan-shift-tile`,
  `scan-shift-top`), cell shares, clock insertion and skew, flat timing
  (`make reports`), and the floorplan checks. Each has a `-bad` target that
  was seen to fail. In make signoff of commit f944728 each of them passes on
  the final databases of both levels, flat timing included.
- The tile routed to GDS with no DRC violation, mended by a scripted ECO on
  its routed database (`make tile-eco`), and signed off (SIGNOFF PASS) with
  its hand-off views written one corner a session; its `--release` run
  passes too.
- The tile's ECO finds the net it splits from the slow corner's slew
  violators, and run again it writes the same database byte for byte
  (runs/tile_route.rst).
- The top's own clock trunk along the bands and channels, balanced for the
  gain each kind of branch makes in routing (runs/top_closure.rst).
- The top's grid derived from the tiles' and the top's current in the
  specification (Main sizes and margins, Power grid), with cut pitches set
  on every via array that the deck limits, and its drop within the top's 2%
  on both rails in sign-off (commit aade384).
- The top rebuilt on the tile's ECO views and routed with no violation
  (commits 1f2f279 and aade384), mended by a scripted ECO on its routed
  database (`make top-eco`), and signed off (SIGNOFF PASS, 31 checks) in
  `make signoff` of commit c80f0e3, with every own check passing on the
  same databases.
- The top's timing views are written from an SDC without the clock ports'
  driving cell, which the model would add to every arc.
- CI runs its parts side by side: 20 min 20 s in a dry run on a clean clone
  beside a make signoff (26 min 27 s for the old script in the same
  conditions). With the function sign-off of release 1.1's patched copy
  added, a dry run of commit b0cf220 on a clean clone with an empty HOME
  passed in 24 min 12 s beside the top's release run on eleven jobs.
- Hand-off target `make handoff` with a manifest and an integrator's load
  check that fails on a LEF without a pin (`make handoff-check-bad`), and the
  integration notes (doc/integration.rst). `make handoff` on the final
  databases of make signoff of commit c80f0e3 wrote every view, found the
  tile in the top's GDS to be the tile handed over, and passed the load
  check at every corner and mode.
- Release 1.0: `signoff run --release` passed at both levels on the
  signed-off databases (runs/release.rst).
- Release 1.0.1: `make signoff` from an empty build folder in one
  invocation, hand-off views that chip integration can use as delivered
  (the top's clock tree path to its port-path registers, an abstract that
  obstructs only the L with the L on OVERLAP, a late and an early timing
  model checked against the block at every port, GDS without build date),
  and the release runs at both levels (Release 1.0.1 below).
- Release 1.1: SAT_HARMONIC and the mirror's reads after a reset, as a
  functional ECO on the top of release 1.0.1 that keeps the release's wires
  but for 505 nets (460 touched) and its untouched slack to within 2 ps,
  signed off in one `make signoff` of its commit with the release runs and
  the hand-off (Release 1.1 below, which lists what it leaves open).
- The surviving mutant proved unobservable and the add unit's operand-b
  forward tested (`make mac-valid-proof`, `make cadd-forward`, each with a
  `-bad` target, in CI).
- RTL freeze at commit f734247, with the outline stated in the specification
  (Floorplan, RTL freeze): an L of 379.350 x 391.500 um with the notch from
  (200.016, 212.220) um, 116,365 um^2.

Open:

- The top's drc was judged on 304 of its 1,520 windows, as sign-off draws
  them; 213,469 markers lie in the 17 rule classes that stock blocks break
  too and are not judged.
- The top's timing model is shifted to the block's own timing at each port
  at the hand-off SDC's drive and load; the table slopes are the model
  writer's, and a chip that drives or loads a port much harder than that SDC
  reads the shift as it was measured (doc/integration.rst).
- The top's floorplan database is not the same byte for byte from build to
  build: the step-logic group takes its cells in the order of their handles
  (flow/scripts/top_regions.tcl). Placement and everything after it came out
  the same in the release build.
- The horizontal band stays at 32 um: with 20 um the top's global route left
  4,244 gcells overflowing even with the shifting voltage buffer.
- scan_en reaches every scan flop of the top through a chain of repeaters,
  not a tree. Sign-off times no path from it (case analysis in both modes);
  make scan-en-timing times it flat in shift on the final databases, and
  its figures are in After release 1.1.
- The surviving mutant (tile_mac_valid[11] stuck at 1) is proved to change no
  output in two parts, of which the MAC part merges equal field registers and
  the step from the MAC's write port to the tile's outputs is argued, not
  proved (design review, TW1). The add unit's operand-b forward is reached
  only by a tile testbench, never by the sequencer's program (TW2).
- The locked `cells` limit (54,000 for the tile, 28,000 for the top) is a
  ceiling on growth at twice each level's planned size, and both levels are
  within it. The planned sizes are the specification's (about 27,000 cells a
  tile and, corrected after the trial synthesis, about 27,000 at the top);
  the table above gives the measured counts.

## Release 1.0

Release 1.0 is made from the databases that `make signoff` of commit
c80f0e3 signed off: `signoff run signoff/NAME.toml --release` passed on them
at both levels (SIGNOFF PASS dps_tile, 29 checks; SIGNOFF PASS saola_dps, 31
checks; runs/release.rst). The release runs started from commit 98e2c2d
(documentation changes only since c80f0e3). The release commit is the one
whose message begins "Release 1.0", which records both runs.

The hand-off views, which `make handoff` writes again from those databases
into build/handoff with a manifest (MANIFEST.tsv: file, level, corner or
mode, source, SHA-256, commit):

- saola_dps.gds with the twelve tiles merged, and dps_tile.gds;
- abstract LEF of both levels (supply pins on M9 for saola_dps, on M6 for
  dps_tile);
- Liberty of both levels at SS, TT and FF, each written in a session of its
  own;
- Verilog netlists of both levels, with and without physical-only cells;
- SPEF of both levels from the kit's one extraction rule set;
- SDC of each level, mode (func, shift) and corner, with the port budgets
  moved onto the clock ports and each exception's reason above it.

To rebuild them from a clean checkout: link build/ to a folder of its own,
then `make signoff` (both levels to GDS, both sign-off runs and the own
checks) and `make handoff` (the views, the GDS check and the integrator's
load check). Nothing built is committed. What is closed and what is open is
listed above; the integration notes (doc/integration.rst) give the chip
team the outline, pins, supplies, clocks, budgets, reset, scan and power.

## Release 1.0.1

Release 1.0.1 corrects the top's hand-off views so that chip integration
can use them as delivered, and shows that the build repeats. The RTL, the
constraints, every stage of the flow up to the final databases and the
signed-off figures are those of release 1.0.

What changed in the views:

- The top's Liberty gives each clock port the clock tree path to the
  registers that the ports are timed with, tile registers counted through
  the tile's clock tree path: clk 547.3 to 690.6 ps (rise) at SS, against
  the 371.3 to 415.6 ps of release 1.0, which ended at the tile clock pins.
- The top's timing model is a pair at each corner, saola_dps_CORNER_max.lib
  for setup and saola_dps_CORNER_min.lib for hold. The flow's model had
  left out the 5% on-chip variation and had one delay table per output, so
  it read up to 42.7 ps more setup slack and 156.9 ps more hold slack than
  the block at SS; the arcs are now shifted to the block's own timing at
  each port.
- The top's abstract LEF obstructs the L on each of its 20 layers instead of
  the bounding box, and gives the L as a POLYGON on the OVERLAP layer, which
  saola_dps_overlap.lef adds to the technology.
- Every GDS is written without build date, and the manifest says so for
  each. The GDS files of both levels are the same byte for byte as those of
  the release 1.0 build with their dates cleared (make handoff of release
  1.0.1, whose manifest records it). The hand-off SPEF's *DATE line is left
  empty, since it was the only difference between the two builds' SPEF.
- make handoff writes the top's views from the signed-off database; make
  signoff no longer does.
- The integrator's load check places a block in the notch, compares the
  clock tree paths with the clock report, and compares the model's slack at
  every port and edge with the block's, each with a bad input on which it
  was seen to fail.

What did not change: the RTL (frozen at commit f734247), the constraints,
the tile's LEF and Liberty, the netlists, the SDC files, the SPEF beyond its
date line, and the sign-off figures.

Release 1.0.1 is made from one `make signoff` of commit 807f7f5 from an
empty build folder, then `make handoff` and `signoff run
signoff/NAME.toml --release` at both levels on those databases: SIGNOFF
PASS dps_tile (29 checks) and SIGNOFF PASS saola_dps (31 checks), the top's
run from commit 39bdae0 (runs/release.rst). Commits after 807f7f5 change only the
hand-off files (flow/handoff.mk, flow/saola_dps/overlap.lef, flow/scripts/top_abstract.tcl,
scripts/handoff_*, model_calibrate.py, liberty_arc_scale.py and
port_slacks.tcl), the CI script with its targets in the Makefile, and the
documents; make signoff reads none of them. The release commit
is the one whose message begins "Release 1.0.1".

## Release 1.1

Release 1.1 adds the register SAT_HARMONIC (0x0004, R and W1C): bit t is
set one cycle before STATUS.SAT by the registered saturation flag of tile t
and held until cleared, so the firmware can tell which harmonic to rescale.
A STATUS write that clears SAT clears all twelve bits, except in a cycle in
which SAT's own set wins over it, and then leaves them too. The same release
corrects the status mirror after a reset of one domain: rst_n clears the
snapshot, and the ring node refuses reads until the mirror's first copy
after either reset (doc/interface.rst, Status bits, Saturation record and
Reads after a reset; design review ER1 to ER5, EW1, EW2). The tile does not
change.

The change is a functional ECO on the final top of release 1.0.1
(runs/sat_eco.rst):

- rtl/, tb/ and the flow's scripts stay as release 1.0.1 left them, and make
  builds the base's databases from them. The RTL and bench change is
  eco/rtl.patch and eco/bench.patch, which `make eco-copy` applies to a copy
  in build/eco/src. The patched copy is synthesized with the base's settings
  (`make sat-synth`).
- `make sat-eco` maps the ECO's logic (284 cells, 37 of them flops and 6
  reset buffers) and puts it into the final top of release 1.0.1
  (flow/scripts/sat_eco.tcl): every cell of the release keeps its place and
  size, and new cells go into spans of fill beside the logic they join,
  with two sites of fill on each side. Each goes to the nearest such place,
  within 5 um of the nearest of all, where no wire of the release meets its
  signal pin and obstruction shapes grown by 0.05 um, the reach of the
  kit's M1 and M2 rules; 271 of the 284 found one. The new flops' clock
  pins join the nearest leaf of their domain, and the flops enter the
  nearest top chain of their clock. Its extraction found no miss under its
  2 ps guard, so its repair round did not run.
- Routing keeps the release's wires. The router runs in scratch sessions
  (flow/scripts/sat_eco_route.tcl) on the ECO's DEF, where every signal net
  that is not routed is a special net whose boxes are its wires, held as
  fixed metal that the router reads as drawn. A held net whose metal lies
  within 0.05 um of a new cell's signal pin or obstruction shapes is
  released and routed again, since the router checks neither fixed metal
  nor cell shapes against each other, and so is a held net left in a
  violation after a round. After the wires are copied back, the router's
  own check of the merged database (flow/scripts/sat_eco_check.tcl) is
  compared with the same check of release 1.0.1's database in the same
  boxes, and the nets of each new violation between two nets would be
  routed again in a further pass (none was needed). With the release's
  wires left as routable nets the router stopped on pins without an access
  point (DRT-1231), cause not found (runs/sat_eco.rst, Routing, starts 1 to
  17).
- The sign-off configuration signoff/saola_dps_sat.toml includes the locked
  limits of saola_dps unchanged, with a [frozen] table against the final top
  of release 1.0.1 (placement, pins, pin order, outline). The bench keeps
  the twelve runs of release 1.0.1, and the six runs of the change form an
  extra bench, since sign-off takes twelve runs a bench. A release run does
  not count an extra bench, so the six runs are signed off by the whole run
  of make signoff and by `make sat-function` in CI.
- mirror_age also checks the mirror's smallest age, which the specification
  now gives (Register map). The first version of the bench let a mutant of
  the new logic survive (the copy condition inverted for SAT_HARMONIC's
  mirror); it now fails at every seed of 1 to 100 (runs/sat_eco.rst).

What did not change: the tile (its databases and all fourteen hand-off
views are the same bytes as release 1.0.1's), rtl/, tb/, the constraints and
the flow's scripts of release 1.0.1, the base's final databases, the top's
pins, pin order, outline, supplies and abstract LEF (the same bytes), and
every cell of release 1.0.1 with its place and size.

Release 1.1 is built by one `make signoff SIGNOFF_TOP_ARGS=--record` of
commit fb5b292 in a clone at /work/r101 on the build folder of release
1.0.1: every stage of release 1.0.1 and the patched copy's synthesis were
kept, the saturation ECO ran (36 min on eight threads, then 5 min for its
final stage), and sign-off passed at both levels (SIGNOFF PASS
saola_dps_sat, 30 checks, and dps_tile, 29 checks), with every own check of
make signoff passing. The base's final top database, netlist and GDS are
those of release 1.0.1 (sha256 as in its release run's inputs and its
hand-off manifest); they were kept, not built again. `make handoff` (commit
223f182, on those databases) wrote every view and passed its manifest, GDS
and load checks and its four bad-input checks, as in release 1.0.1: the
top's views come from the ECO's database, its LEF and OVERLAP LEF are the
same bytes as release 1.0.1's (pins and outline unchanged), and the
fourteen views of the tile are the same bytes as release 1.0.1's. `signoff
run --release` passed at both levels from commit 223f182, which holds the
figures that make signoff recorded: dps_tile (29 checks) and saola_dps_sat
(31 checks) (runs/release.rst). The release commit is the one whose message
begins "Release 1.1". The build before, from make signoff of commit
c2db229 (722 nets rerouted, 3 hold buffers, hold +8.3 ps at FF), made the
same checks pass and is replaced; its figures are in runs/sat_eco.rst.

| Figure | Release 1.0.1 | Release 1.1 | Run |
| --- | --- | --- | --- |
| Setup, worst (SS) | +21.5 ps, volt_ready to the voltage buffer's data gate | +21.9 ps, the same path | sign-off runs: release 1.0.1's, and make signoff of commit fb5b292 |
| Hold, worst (FF) | +9.8 ps, src_data[80] to the source buffer | +3.8 ps, a new path: u_broadcast/sat_first[11] to u_cfg_regs/sat_harmonic[11] | same runs |
| Worst slack of paths the change leaves (target: within 2 ps) | +21.5 ps setup, +9.8 ps hold | +21.9 ps setup (0.36 ps gained), +8.8 ps hold (1.02 ps lost) | make untouched-slack on the same runs |
| Slew, worst (SS) | 279.8 ps | 279.8 ps | same runs |
| Static IR drop | 1.41% VDD, 1.38% VSS | 1.41% VDD, 1.38% VSS | same runs |
| Power, workload at 943 ps | 129.45 mW | 129.51 mW | same runs |
| Cells | 30,246 synthesized, 39,238 placed | 30,478 synthesized, 39,522 placed (284 added, 0 removed, resized or moved) | same runs (size, placement, frozen) |
| Nets rerouted | - | 505: 460 touched by the change, 35 held nets whose M2 wires ran over or within 0.05 um of new flops' M2 shapes, 10 held nets left in faults after the router's second round | same run (frozen); make untouched-slack for the touched count, the ECO's log for the rest |
| Clock skew (sign-off, SS) | 45.2 ps, port 19.5 ps | 45.0 ps, port 19.3 ps | same runs (clocks) |
| Clock tree, own report (SS) | clk 592.8 to 638.0 ps, ring_clk 183.2 to 196.0 ps | clk 592.9 to 638.0 ps (skew 45.0 ps, 24 more registers), ring_clk 185.0 to 198.2 ps (13 more) | make clock-report in make signoff of commits 807f7f5 and fb5b292 |
| Port-path insertion, clk rise (SS) | 547.3 to 690.6 ps | 547.3 to 690.6 ps | same |
| Flat timing of both levels' netlists and SPEF | +1.1 ps setup (SS), +6.2 ps hold (FF) | +1.1 ps setup (SS), +3.8 ps hold (FF, the new path above) | make flat-timing in make signoff of commits 807f7f5 and fb5b292 |
| Scan chains of the top | 12 to 14: 3,346, 3,096, 3,222 (clk); 15: 682 (ring_clk) | 12 to 14: 3,370, 3,096, 3,222; 15: 695; every chain shifts | make scan-shift-top in the same make signoff runs |
| Mutants caught, top | 100%, 95% of control | 100%, 95% of control (19 of 20 with the extra bench) | sign-off runs: release 1.0.1's, and make signoff of commit fb5b292 |
| Liberty clock tree path, clk rise (SS) | 547.3 to 690.6 ps | 547.3 to 690.6 ps, equal to the port-path insertion to 0.1 ps | make handoff of releases 1.0.1 (commit 39bdae0) and 1.1 (commit 223f182) |

![saola_dps of release 1.1, the saturation ECO's final database of make signoff of commit fb5b292, drawn by flow/scripts/top_image.tcl](doc/images/saola_dps_sat.png)

What is open in release 1.1:

- Kept-wire routing (ER4) is met but for 45 nets. The ECO rerouted 505
  nets, not only the 460 whose pins the change touched. 35 are held nets
  whose M2 wires ran over (31) or within 0.05 um of (4) the M2 shapes of
  13 new scan flops (SDFHx1 has
  M2 on four of its six tracks); those flops found no place within 5 um of
  their logic that the release's wires left clear, and a held wire over a
  cell's shape is a short that the router does not check. The other 10
  were held nets left in faults with routed wires after the router's
  second round. Searched one at a time outside the flow, each of the 13
  flops has a clear place 4.4 to 11.3 um from where it stands. A trial with
  a 12 um search (start 18, outside the release, stopped at its extraction
  by a missing script in its copy) still released 24 held nets: 11 flops
  took each other's clear places, and the router released 13 more
  (runs/sat_eco.rst, Routing, starts 1 to 18, and What failed or went
  unchecked).
- The worst hold at FF, +3.8 ps, is on a new path (u_broadcast/sat_first[11]
  to u_cfg_regs/sat_harmonic[11]). The ECO repairs hold only under a 2 ps
  guard in its own extraction, which read +3.75 ps, so no hold buffer went
  in. The flat timing of both levels reads the same +3.8 ps.
- With the release's wires left as routable nets, or given as FIXED
  wiring, the router stops on pins without an access point (DRT-1231); the
  cause was not found, and the ECO holds the other nets as special nets
  instead.
- runs/signoff.csv holds the figures that sign-off's record measures, but
  not the frozen check's (cells added, moved, removed and resized, nets
  rerouted), as the change asked. With those five rows added, the top's
  first release run failed on record ("5 recorded figures were not
  measured"), so they stand in the sign-off runs' reports, in the table
  above and in runs/sat_eco.rst instead, and the item is on signoff/pending
  with a 'tool:' reason. Tried again with the same signoff 1.6d on
  2026-12-27 and 2026-12-28: with the five rows in place, a run of frozen
  and record gave record ERROR "the checks that ran gave no figure", and a
  run of size, frozen and record compared synth_cells alone.
- Three stage keys hold the checkout's absolute path (the tile's settings,
  and the base files of both ECOs), so a build folder is reused only from a
  checkout at the path that built it.
- The mirror's stated age (6 ring_clk cycles) does not hold when a
  synchronizer resolves one cycle late, which a run of the bench with
  randomly delayed synchronizers showed (a build outside the flow). The
  specification now gives 7 ring_clk cycles for one late resolution on each
  synchronizer of the handshake (Status mirror). The bench's mirror_age run
  still fails in a build with randomly delayed synchronizers (seed 1: a read
  of 0x0002 45.0 ns after the data word of a write to it returns the old
  value). That run counts from a write's data word, and its failure was not
  traced against the derived figure; it is not in make bench-sync.
- EW1: a read accepted in the first ring_clk cycles of rst_n can return a
  mix of values from before and after the reset. Fixed in the build after
  release 1.1, with EW3 (a write refused as full with the crossing empty at
  the start of rst_n).
- The open items of release 1.0.1 stay (What is closed and what is open).

## After release 1.1

The top is built anew from rtl/, which now holds the RTL of release 1.1
with the delayed rst_n clear (runs/top_rebuild.rst). The saturation ECO and
its scripts are no longer part of the build or CI: eco/ (the patches and
eco.mk), flow/scripts/sat_eco*, scripts/untouched_slack.py and
signoff/saola_dps_sat.toml stay in the tree as release 1.1 used them, and
they run at commit 0e63ce9, whose rtl/ and tb/ are those of release 1.0.1.

One `make signoff SIGNOFF_TOP_ARGS=--record` of commit c701778 on a
build folder that the same session had filled from empty signed off both
levels: SIGNOFF PASS dps_tile (29 checks) and saola_dps (30 checks), and
every own check passed, `make scan-en-timing` among them. make signoff still
ended "failed: scan-en-timing-bad": that target looked for a FAIL line that
the check does not print when no SE pin is reached, although the check did
fail on its bad input as it must. The target is corrected (runs/top_rebuild.rst). `make handoff` of
commit c701778 on those databases wrote every view and passed its checks.
The ECO on the routed top now sizes the drivers of clock gate enables under
15 ps of setup, which repair_timing leaves alone, and allows a third round
(runs/top_rebuild.rst).

| Figure | Release 1.1 | After release 1.1 | Run |
| --- | --- | --- | --- |
| Setup, worst (SS) | +21.9 ps | +29.2 ps, scan_in[8] into tile 8 | sign-off runs: make signoff of commits fb5b292 and c701778 |
| Hold, worst (FF) | +3.8 ps | +9.6 ps, src_data[94] to the source buffer | same runs |
| Slew, worst (SS) | 279.8 ps | 286.5 ps | same runs |
| Static IR drop | 1.41% VDD, 1.38% VSS | 1.48% VDD, 1.39% VSS | same runs |
| Power, workload at 943 ps | 129.51 mW | 129.70 mW (24.18 mW the top's own cells) | same runs |
| Cells | 30,478 synthesized, 39,522 placed | 30,541 synthesized, 39,582 placed | same runs |
| DRC | 0 on 304 of 1,520 windows | 0 on 304 of 1,520 windows (214,243 markers in 16 stock rule classes) | same runs |
| Clock tree, own report (SS) | clk 592.9 to 638.0 ps (skew 45.0 ps), ring_clk 185.0 to 198.2 ps | clk 573.9 to 633.0 ps (skew 59.0 ps, 39.7 ps over port-path registers), ring_clk 186.4 to 199.6 ps | make clock-report in the same make signoff runs |
| Port skew (sign-off, SS) | 19.3 ps | 21.9 ps | sign-off runs |
| Liberty clock tree path, clk rise (SS) | 547.3 to 690.6 ps | 537.5 to 675.1 ps | make handoff at commits 223f182 and c701778 |
| Flat timing of both levels | +1.1 ps setup (SS), +3.8 ps hold (FF) | +1.1 ps setup (SS), +4.6 ps hold (FF) | make flat-timing in the same make signoff runs |
| scan_en in shift, flat | not timed | setup +4,963.9 ps (SS), hold +21.7 ps (FF), latest arrival 5,474.3 ps from the clock edge with the 2,000 ps budget | make scan-en-timing in make signoff of commit c701778 |
| Scan chains of the top | 12 to 14: 3,370, 3,096, 3,222; 15: 695 | 12 to 14: 3,244, 3,240, 3,222; 15: 695; every chain shifts | make scan-shift-top in the same make signoff runs |
| Mutants caught, top | 100%, 95% of control | 100%, 95% of control | sign-off runs |

![saola_dps built anew after release 1.1, the ECO result of make signoff of commit c701778, drawn by flow/scripts/top_image.tcl](doc/images/saola_dps_rebuild.png)

What is open after release 1.1:

- Release runs (`signoff run --release`) were not made on these databases.
- The ECO's sizing of clock gate enable drivers is the project's own step;
  repair_timing leaves clock gating checks alone, and without the sizing the
  top came out at +0.9 ps of setup in sign-off and -4.7 ps in flat timing
  (runs/top_rebuild.rst).
- scan_en reaches the scan flops through a chain of repeaters, not a tree,
  and arrives up to 5,474.3 ps after the clock edge at SS with its 2,000 ps
  budget, so the tester must keep its change within 2 ns of a clock edge and
  let it settle 3.5 ns more.
- The bench's mirror_age run fails in a build with randomly delayed
  synchronizers (Release 1.1 below).
- The pending 'tool:' row about the frozen figures concerns the saturation
  ECO's configuration, which the build no longer uses.
- Stage keys hold the checkout's absolute path (the tile's settings), so a
  build folder is reused only from a checkout at the path that built it;
  this build was made from /work/main.

## Tools

The project needs the `signoff` command of this machine: it is the project's
sign-off, and only its SIGNOFF PASS signs a level off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Verilator 5,
Yosys with read_slang, OpenROAD, Icarus Verilog and Python 3 with pytest.

## Commands

| Command | What it does |
| --- | --- |
| `make test` | model tests, then `signoff run --only lock,design,bench` at both levels |
| `make ci` | what CI runs: the above, coverage, mutants, the tile flow through placement with its own checks, the tile's placed views, `signoff run --early` at both levels, the top through placement with its floorplan and scan check |
| `make signoff` | every level to GDS, `signoff run` on the tile and the top, then the project's own checks; outside CI |
| `make reports`, `make xreset`, `make scan-shift-tile`, `make scan-shift-top`, `make scan-en-timing` | the project's own checks, each with a `-bad` target that must fail |
| `make bench` | the twelve bench runs in our own Verilator build |
| `make bench-sync` | the reset and crossing runs with synchronizers that resolve one cycle late at random, and reset_pointer_race with the ring side's reset image synchronizer late on purpose |
| `make cases` | regenerates tests/cases from the model |
| `make tile-place`, `make top-place`, `make tile-final`, `make top-final` | the flow of each level through placement or to GDS |
| `make tile-eco` | the ECO on the routed tile, written as the variant eco with its GDS and views; the tile's sign-off reads it |
| `make top-abstract` | the LEF and Liberty views of the routed top before its ECO, one corner a session |
| `make top-eco` | the ECO on the routed top in rounds on extracted parasitics, written as the variant eco with its GDS; the top's sign-off reads it |
| `make top-eco-abstract` | the top's timing model and abstract from the ECO result into its results folder, one corner a session |
| `make handoff` | every hand-off view of both levels from the signed-off databases, with a manifest, the GDS check, the integrator's load check and its four `handoff-check-bad*` targets |
| `make cadd-forward`, `make mac-valid-proof` | the add unit's forward test and the proof of the surviving mutant, each with a `-bad` target |

The test command is `make test`; CI runs `.ci/run`, which runs the parts of
`make ci` side by side.
Build output goes to build/, which may be a link to a cache folder.
