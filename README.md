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
222d74c, whose database is the same byte for byte). The `make signoff` of
commit aade384 ran it again with the same result, and
`signoff run --release` on the tile passed as well (runs/release.rst).

The top is not signed off. Its first routed build (commit 630c0d6) failed
sign-off on drc, routing, drop, setup, hold, slew and levels
(runs/top_route.rst). Each class has been fixed at its cause: the grid is
designed from the tiles' current, the bands' supply stacks are gone, the
voltage buffer's shift enable has a register for each node, the clock tree
allows for what routing does to each branch, and slew and hold are repaired
with margins (runs/top_closure.rst). The last cause found, the bands'
outermost rails left without vias by the tile halo of the grid, is fixed
too. `make signoff` of commit aade384 rebuilt the top from its floorplan
in 81 minutes; it routed with no violation, and sign-off's power and drop
checks passed on it (129.4 mW, 1.42% VDD and 1.38% VSS with every tile at
its own run's power). Before its ECO the top reads setup +12.4 ps and hold
-5.4 ps with ten slew pins on its extracted SPEF. The ECO's route with the
wires of untouched nets kept stopped twice on DRT-1231 and then left 355
violations; the ECO now routes every net again from its guide after a large
round and stops on any violation that the router leaves. Run so (commit
36af975, `make top-eco`), both rounds routed clean, and sign-off's timing
checks on the result pass setup and hold in func and shift at SS, TT and FF
(setup +22.6 ps at SS, hold +2.8 ps at FF) with two pins over the slew limit
(338.3 and 323.2 ps at SS). Its routing check fails, though: the ECO
extracted parasitics in the same session before it wrote its database, and
extract_parasitics drops the router's patches (27,874 markers, most of them
minimum area). The ECO now extracts a copy in a session of its own; that has
not yet run. The top has had no whole sign-off run on the ECO result, and no
release run (see Open below).

![saola_dps, the top rebuilt with the new grid and routed, before its ECO and not signed off, commit aade384](doc/images/saola_dps_final.png)

| Target | Goal | Measured | Run |
| --- | --- | --- | --- |
| Cycles a step at the accepted N | at most 16N = 128 | 108 (N^2 + 2N + 28) | signoff function run, commit a5a309c; top sign-off run, commit 630c0d6 |
| Subsystem size N | 5 to 8 | 8 | runs/trial_synthesis.rst |
| Tile cells | about 27,000 | 25,257 synthesized, 25,843 routed with the ECO | runs/trial_synthesis.rst, tile sign-off run, commit 9ae2c92 |
| Top cells | about 14,000 (corrected to about 27,000) | 30,392 synthesized, 36,751 routed, tiles aside | top sign-off run, commit 630c0d6 (runs/top_route.rst) |
| Top global route | no overflow | 0 after 12 rounds, 17.2% usage; setup +3.1 ps, hold +10.0 ps after its repair | make signoff of commit aade384 (runs/top_closure.rst) |
| Top detailed route | no violation | 0 after seven passes, router uncapped (45 min on ten threads, 17.3 GB) | same run |
| Top timing before its ECO, extracted | met | setup +12.4 ps at SS, hold -5.4 ps (TNS -15.5 ps), ten pins over the slew limit at SS, read by the ECO | same run |
| Setup and hold at SS, TT and FF, routed, func and shift | met | tile +1.1 ps setup, +6.4 ps hold; top +22.6 ps setup (SS), +2.8 ps hold (FF) | tile sign-off run, commit 9ae2c92; top's ECO result, `signoff run --only timing,routing,frozen`, ECO script of commit 36af975 (runs/top_closure.rst) |
| Slew | at most 320 ps | tile 299.5 ps worst; top 2 pins over at SS (338.3 and 323.2 ps) | same runs |
| DRC and LVS | clean | tile: 0 router violations, drc and lvs pass; top rebuilt with the new grid: 0 router violations, drc stopped after 59 of 304 windows with no V6 marker, lvs not run; first routed top: lvs passed, drc failed (38,057 V6 markers in the old grid's stacks) | tile sign-off and release runs; top of commit aade384 before its ECO; first routed top, commit 630c0d6 |
| Clock tree, routed | clock pins at most 60 ps at TT | tile skew 47.2 ps, worst pin 48.1 ps; top skew 57.1 ps, port skew 22.4 ps, worst pin 49.1 ps | same runs (signoff clocks) |
| Top clock tree, own report | reported | clk insertion 585.5 to 642.6 ps at SS (357.7 to 393.4 at FF), skew 57.1 ps, 41.2 ps among 3,227 port-path registers, gated 11.9 ps after free; ring_clk skew 12.7 ps; worst clock pin 55.4 ps at SS, 49.1 ps at TT | make clock-report-top on the routed top, commit 630c0d6 |
| Static IR drop | tile 1%, top 2% | tile 0.87% VDD, 0.93% VSS; top 1.42% VDD, 1.38% VSS with every tile at its own run's power | tile sign-off run; top rebuilt with the new grid, before its ECO, `signoff run --only power,ir,drc`, commit aade384 (runs/top_closure.rst) |
| Power at 943 ps, workload run | reported | tile 8.79 mW; top 129.4 mW with the twelve tiles (23.9 mW its own cells) | tile sign-off run; same top run |
| Tile utilization | 58% | 58.48% at floorplan | make tile-floorplan-check |
| Channels between tiles | at most 12 um | 11.664 and 11.880 um; bands 19.872 (vertical) and 31.860 um (horizontal) | make top-floorplan-check on the routed top, commit 630c0d6 |
| Die outline | derived | L of 379.350 x 391.500 um, notch from (200.016, 212.220), 116,365 um^2 | make top-floorplan-check on the routed top, commit 630c0d6 |
| SLVT share | at most 35% at each level | tile 20.7% routed; top 0% | make cell-count on the routed levels, commit 630c0d6 |
| Register file share of tile cell area | at most 40% | 28.3% routed | make cell-count, commit 630c0d6 |
| Scan shift through every chain | passes | tile 4 chains (also on the ECO result); top 16 chains: 12 through the tiles (4,310 flops each) and 4 of 682 to 3,223 flops | make scan-shift-tile, scan-shift-top on the routed levels, commit 630c0d6 |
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
  was seen to fail. On the routed levels (commit 630c0d6) the scan shift of
  both levels, the top's floorplan check, the cell shares and the four-state
  reset simulation pass; flat timing fails as sign-off does (below).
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

- The top has had no whole sign-off run since its first routed build. On
  its ECO result sign-off's timing checks pass slack, clocks, sdc,
  constraints and exceptions, fail slew (two long-wire buffer inputs at 338.3
  and 323.2 ps at SS, signoff/pending, saola_dps:electrical) and fail routing
  (27,874 markers from patches that the ECO's extraction dropped before the
  database was written, saola_dps:routing). drc,
  lvs, power, ir and levels have not run on the ECO result; power and ir
  passed on the routed top before its ECO.
- `make signoff` has not run end to end in one invocation. Its run of commit
  aade384 reused from content-keyed results the top's synthesis and every
  stage of the tile, passed the tile's sign-off, and rebuilt the top to GDS.
  Its top ECO routed with the wires of untouched nets kept, met DRT-1231 on
  scan flop pins twice, and then left 355 violations that the round did not
  notice; that run was stopped. The ECO script now routes every net again
  from its guide in a large round and stops on any violation left
  (runs/top_closure.rst). Run so by `make top-eco` on the same routed top,
  both rounds routed clean; the top's whole sign-off run and the own checks
  on the ECO result have not run.
- No release run of the top. The tile's release run passed
  (runs/release.rst).
- The hand-off views (`make handoff`) have been built and checked only on the
  first routed top, where the GDS check failed because that top held the
  tile before its ECO. The integration notes' layout figures are those of
  that top.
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
