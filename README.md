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

The RTL of both levels is complete at N = 8 and frozen at commit f734247,
with one change since from a sign-off report (design review, LR2). The
testbench passes with coverage and mutants in CI.

The tile is signed off: its whole `signoff run` in both modes at every
corner ends SIGNOFF PASS (29 checks) on the ECO result of its routed
database, with setup +1.1 ps, hold +6.4 ps, worst slew 299.5 ps and a drop of
0.93% (runs/tile_route.rst; run again on the rebuilt ECO result at commit
222d74c, whose database is the same byte for byte). The `make signoff` runs
of commits aade384 and f944728 ran it again with the same result, and
`signoff run --release` on the tile passed as well (runs/release.rst).

The top is not signed off: its last whole sign-off run fails on one hold
endpoint, 0.64 ps short at FF. Its first routed build (commit 630c0d6)
failed sign-off on drc, routing, drop, setup, hold, slew and levels
(runs/top_route.rst). Each class has been fixed at its cause: the grid is
designed from the tiles' current and feeds every band rail, the bands'
supply stacks are gone, the voltage buffer's shift enable has a register
for each node, the clock tree allows for what routing does to each branch,
and slew and hold are repaired with margins, then by a scripted ECO on the
routed database (runs/top_closure.rst). The ECO splits the long wires that
run round the tiles, which repair_design planned on a route length it never
got, routes every net again from its guide, and extracts in a session of its
own so that the router's patches stay. `make signoff` of commit f944728
reused every tile stage and the top's base stages by their content keys,
ran the ECO, and ran both sign-off runs and the own checks: the tile passes
(SIGNOFF PASS, 29 checks), and on the top routing, drc (its first whole drc
run since the grid was rebuilt), lvs, slew, drop (1.41% VDD, 1.38% VSS),
power, levels and setup (+21.8 ps at SS) pass. It fails on hold at FF,
-0.64 ps at src_data[97] (one endpoint), and on the record of figures,
which still held the first routed top's. The ECO read its SDC once, so its
reference register for the port budgets was not the one sign-off took after
the routes moved (runs/top_closure.rst). The ECO now reads the SDC again
after each round and runs a second round below 2 ps of hold; that run has
not yet been signed off. The own checks pass on the same databases, flat
timing included (setup +1.1 ps at SS, hold +2.8 ps at FF); only
flat-timing-bad failed there, since its bad input had become the good file
(fixed since, runs/top_closure.rst). The top has no release run.

![saola_dps, the ECO result of make signoff at commit f944728, not signed off (one hold endpoint 0.64 ps short at FF); picture by flow/scripts/top_image.tcl](doc/images/saola_dps_final.png)

| Target | Goal | Measured | Run |
| --- | --- | --- | --- |
| Cycles a step at the accepted N | at most 16N = 128 | 108 (N^2 + 2N + 28) | signoff function run, commit a5a309c; top sign-off run, commit 630c0d6 |
| Subsystem size N | 5 to 8 | 8 | runs/trial_synthesis.rst |
| Tile cells | about 27,000 | 25,257 synthesized, 25,843 routed with the ECO | runs/trial_synthesis.rst, tile sign-off run, commit 9ae2c92 |
| Top cells | about 14,000 (corrected to about 27,000) | 30,392 synthesized, 36,751 routed, tiles aside | top sign-off run, commit 630c0d6 (runs/top_route.rst) |
| Top global route | no overflow | 0 after 12 rounds, 17.2% usage; setup +3.1 ps, hold +10.0 ps after its repair | make signoff of commit aade384 (runs/top_closure.rst) |
| Top detailed route | no violation | 0 after seven passes, router uncapped (45 min on ten threads, 17.3 GB) | same run |
| Top timing before its ECO, extracted | met | setup +12.4 ps at SS, hold -5.4 ps (TNS -15.5 ps), ten pins over the slew limit at SS, read by the ECO | same run |
| Setup and hold at SS, TT and FF, routed, func and shift | met | tile +1.1 ps setup, +6.4 ps hold; top +21.8 ps setup (SS), hold -0.64 ps at FF on one endpoint (src_data[97]), +11.6 ps at TT, +21.8 ps at SS | tile sign-off run, commit 9ae2c92; top sign-off run in make signoff of commit f944728 (runs/top_closure.rst) |
| Slew | at most 320 ps | tile 299.5 ps worst; top 301.1 ps worst (wire1333/A, SS) | same runs |
| DRC and LVS | clean | tile: 0 router violations, drc and lvs pass; top: 0 router violations, routing 0 markers, drc 0 beyond the classes that stock blocks break (304 of 1,520 windows), lvs passes | tile sign-off and release runs; top sign-off run in make signoff of commit f944728 |
| Clock tree, routed | clock pins at most 60 ps at TT | tile skew 47.2 ps, worst pin 48.1 ps; top skew 45.1 ps, port skew 19.7 ps, worst pin 46.3 ps | same runs (signoff clocks) |
| Top clock tree, own report | reported | clk insertion 592.8 to 637.9 ps at SS (361.7 to 389.9 at FF), skew 45.1 ps, 33.6 ps among 3,235 port-path registers; ring_clk skew 12.9 ps; worst clock pin 50.2 ps at SS, 46.3 ps at TT | make clock-report in make signoff of commit f944728 |
| Static IR drop | tile 1%, top 2% | tile 0.87% VDD, 0.93% VSS; top 1.41% VDD, 1.38% VSS with every tile at its own run's power | tile sign-off run; top sign-off run in make signoff of commit f944728 |
| Power at 943 ps, workload run | reported | tile 8.79 mW; top 129.4 mW with the twelve tiles (23.9 mW its own cells) | tile sign-off run; same top run |
| Tile utilization | 58% | 58.48% at floorplan | make tile-floorplan-check |
| Channels between tiles | at most 12 um | 11.664 and 11.880 um; bands 19.872 (vertical) and 31.860 um (horizontal) | make top-floorplan-check in make signoff of commit f944728 |
| Die outline | derived | L of 379.350 x 391.500 um, notch from (200.016, 212.220), 116,365 um^2 | same check |
| SLVT share | at most 35% at each level | tile 20.7% routed; top 0% | make cell-count in make signoff of commit f944728 |
| Register file share of tile cell area | at most 40% | 28.3% routed | same check |
| Scan shift through every chain | passes | tile 4 chains; top 16 chains: 12 through the tiles (4,310 flops each) and 4 through the top's 9,664 clk and 682 ring_clk flops | make scan-shift-tile, scan-shift-top in make signoff of commit f944728 |
| Line and branch coverage | 90% | top 100% lines, 99.5% branches; tile 100%, 98.0% | top and tile sign-off runs |
| Mutants caught | 26 of 30, 14 of 20 | top 100%, 95% of control; tile 90%, 75% | top and tile sign-off runs |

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
  (commits 1f2f279 and aade384).
- The top's timing views are written from an SDC without the clock ports'
  driving cell, which the model would add to every arc.
- Hand-off target `make handoff` with a manifest and an integrator's load
  check that fails on a LEF without a pin (`make handoff-check-bad`), and the
  integration notes (doc/integration.rst).
- The surviving mutant proved unobservable and the add unit's operand-b
  forward tested (`make mac-valid-proof`, `make cadd-forward`, each with a
  `-bad` target, in CI).
- RTL freeze at commit f734247, with the outline stated in the specification
  (Floorplan, RTL freeze): an L of 379.350 x 391.500 um with the notch from
  (200.016, 212.220) um, 116,365 um^2.

Open:

- The top's last whole sign-off run (make signoff of commit f944728) fails
  on hold at FF: src_data[97] to u_src_buffer/g_word[10].value[97], 0.64 ps
  short, one of 22,470 endpoints (signoff/pending, saola_dps:slack). The ECO
  now reads the SDC again after each round's extraction and runs a second
  round when hold is under 2 ps; that ECO has not yet been signed off.
- `make signoff` of commit f944728 ran in one invocation, reusing every tile
  stage and the top's stages up to the routed base database by their
  content keys; the top's ECO, its views and both sign-off runs were made
  anew in it. It has not yet run from a clean build folder.
- No release run of the top. The tile's release run passed
  (runs/release.rst).
- The hand-off views (`make handoff`) have been built and checked only on the
  first routed top, where the GDS check failed because that top held the
  tile before its ECO. The integration notes' clock, port and scan figures
  are those of that top.
- The abstract LEF of the top is the L's bounding box with every layer
  blocked, notch included, since the kit's technology LEF has no overlap
  layer; the chip team must treat the notch as free by agreement
  (doc/integration.rst).
- The horizontal band stays at 32 um: with 20 um the top's global route left
  4,244 gcells overflowing even with the shifting voltage buffer.
- scan_en reaches every scan flop of the top through a chain of repeaters of
  about 2.5 ns at SS, which fits the 10 ns shift period but is no tree.
- The surviving mutant (tile_mac_valid[11] stuck at 1) is proved to change no
  output in two parts, of which the MAC part merges equal field registers and
  the step from the MAC's write port to the tile's outputs is argued, not
  proved (design review, TW1). The add unit's operand-b forward is reached
  only by a tile testbench, never by the sequencer's program (TW2).
- The tile's GDS is rewritten with a new date at each build, so its hash
  changes although its database is the same byte for byte; the top's levels
  check then needs the tile's sign-off run again, which `make signoff` does.
- CI took 23 minutes in this session's dry run on a clean clone of commit
  d3f18bc, run at low priority beside the top's placement (aim 20).
- The locked `cells` limit (54,000 for the tile, 28,000 for the top) is a
  ceiling on growth at twice each level's planned size, and both levels are
  within it. The planned sizes are the specification's (about 27,000 cells a
  tile and, corrected after the trial synthesis, about 27,000 at the top);
  the table above gives the measured counts.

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
| `make reports`, `make xreset`, `make scan-shift-tile`, `make scan-shift-top` | the project's own checks, each with a `-bad` target that must fail |
| `make bench` | the twelve bench runs in our own Verilator build |
| `make bench-sync` | the reset and crossing runs with synchronizers that resolve one cycle late at random |
| `make cases` | regenerates tests/cases from the model |
| `make tile-place`, `make top-place`, `make tile-final`, `make top-final` | the flow of each level through placement or to GDS |
| `make tile-eco` | the ECO on the routed tile, written as the variant eco with its GDS and views; the tile's sign-off reads it |
| `make top-abstract` | the LEF and Liberty views of the routed top before its ECO, one corner a session |
| `make top-eco`, `make top-eco-abstract` | the ECO on the routed top in rounds on extracted parasitics, written as the variant eco with its GDS, and the top's views from it; the top's sign-off reads it |
| `make handoff`, `make handoff-check-bad` | every hand-off view of both levels from the signed-off databases, with a manifest and the integrator's load check |
| `make cadd-forward`, `make mac-valid-proof` | the add unit's forward test and the proof of the surviving mutant, each with a `-bad` target |

The test command is `make test`; CI runs `.ci/run`, which runs the parts of
`make ci` side by side.
Build output goes to build/, which may be a link to a cache folder.
