# saola-dps

saola-dps is a 12-harmonic dynamic-phasor network solver, hardened as an ASAP7
macro for a 943 ps (1.06 GHz) core clock. Twelve identical tiles each hold one
harmonic of every node of an N-node subsystem (N = 8). A step sequencer in the
top drives them in lockstep: each step takes the source injections, solves the
network, updates branch history and cross-harmonic coupling, and streams the
node voltages back. The top is L-shaped, with the tiles on a 4 x 4 grid whose
northeast quarter is left to the boundary-exchange block.

![dps_tile routed, commit 6afac53](doc/images/dps_tile_final.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and the review table is doc/design_review.rst. Run records
are in runs/.

## Status

The RTL of both levels is complete at N = 8 and the testbench passes with
coverage and mutants in CI. The tile is routed to GDS with no DRC violation
and its whole `signoff run` in both modes at every corner ends SIGNOFF OPEN:
25 checks pass, setup and hold are met (+1.1 ps and +6.4 ps) and the static
drop is 0.93%, and the one open item is electrical (12 pins up to 13 ps over
the 320 ps slew limit, and four scan_out ports with no port buffer), listed
in signoff/pending (runs/tile_route.rst). The top has its own clock trunk
(skew 37 ps at SS), but its global route fails after the repair that follows it, so the top is not
routed and has no sign-off run. Nothing is signed off, and the RTL is not
frozen.

| Target | Goal | Measured | Run |
| --- | --- | --- | --- |
| Cycles a step at the accepted N | at most 16N = 128 | 108 (N^2 + 2N + 28) | signoff function run, commit a5a309c |
| Subsystem size N | 5 to 8 | 8 | runs/trial_synthesis.rst |
| Tile cells | about 27,000 | 25,257 synthesized, 24,367 placed, 25,838 routed | runs/trial_synthesis.rst, runs/tile_place.rst, runs/tile_route.rst |
| Top cells | about 14,000 (corrected to about 27,000) | 26,787 synthesized, tiles aside | top flow synthesis, commit 20e1267 RTL |
| Tile setup at SS, placed, 5% OCV, 28 ps | no worse than about -47 ps | WNS 0, worst slack +17.5 ps | make tile-timing, commit 9fef749 |
| Tile after the clock tree and repair | met | +1.7 ps setup, +10.2 ps hold, 367 hold buffers | runs/tile_route.rst, commit 9fef749 |
| Top setup at SS, placed, with scan | no worse than about -47 ps | WNS 0, TNS 0 | make top-timing, commit 3987e61 (runs/top_cts.rst); -1.1 ps with a 20 um band (runs/top_place_scan.rst) |
| Top after the stock clock tree and repair | met | -10.5 ps setup, +5.0 ps hold, 2,385 hold buffers | runs/top_cts.rst, commit 3987e61 |
| Top after its own clock trunk and repair | met | +2.0 ps setup, +4.2 ps hold, 81 hold buffers; clk skew 37.2 ps at SS, 31.9 ps among port-path registers (placement parasitics) | runs/top_trunk.rst, commit 952a4b3 |
| Top global route with the trunk | no overflow | 0 before its repair; congestion after the repair's 1,348 buffers, stage failed | runs/top_trunk.rst, commit 952a4b3 |
| Top global route, stock tree | no overflow | 0 overflow, 21% usage | runs/top_cts.rst, commit 3987e61 |
| Tile utilization | 58% | 58.48% at floorplan | make tile-floorplan-check |
| Channels between tiles | at most 12 um | 11.664 and 11.880 um; bands 19.872 (vertical) and 31.860 um (horizontal) | make top-floorplan-check, commit 3987e61 |
| Die outline | derived | L of 379.350 x 391.500 um, notch from (200.016, 212.220), 116,365 um^2 | make top-floorplan-check, commit 3987e61 |
| SLVT share | at most 35% at each level | tile 28.4% synthesized, 21.6% placed, 20.7% routed; top 0% | make tile-count; runs/tile_place.rst; count_cells.tcl on the routed tile, commit 6e41e61; the top's libraries hold no SLVT |
| Register file share of tile cell area | at most 40% | 31.7% synthesized, 30.2% placed, 28.3% routed | make tile-count; runs/tile_place.rst; count_cells.tcl on the routed tile, commit 6e41e61 |
| Line and branch coverage | 90% | top 645/645 lines, 203/204 branches; tile 179/179, 50/51 | signoff --only coverage, commit b6d41ff |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff --only mutants, commit b6d41ff |
| Setup and hold at SS and FF, routed | met | tile +1.1 ps setup, +6.4 ps hold (worst of func and shift at SS, TT and FF); top not routed | signoff run of the tile, commits 6e41e61 and 3092aea |
| Tile DRC and LVS | clean | 0 router violations, sign-off drc and lvs pass | signoff run of the tile, commit 6e41e61 |
| Tile slew | at most 320 ps | 12 pins over, worst 332.8 ps at FF (regfile) | signoff run of the tile, commit 6e41e61 |
| Tile clock tree, routed | clock pins at most 60 ps at TT | skew 47.3 ps at SS (12.3 ps among port-path registers), worst clock pin 48.1 ps at TT | make clock-report-tile on 6_final, commit 6e41e61 |
| Static IR drop | tile 1%, top 2% | tile 0.87% VDD, 0.93% VSS at 8.79 mW; top not run | signoff run of the tile with --record, commit 3092aea |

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
  (`make reports`). Each has a `-bad` target that must fail. On the routed
  tile the scan shift (four chains of 1,053 to 1,101 flops), the floorplan
  check, the cell shares and the clock report pass (commit 6e41e61), and the
  four-state reset simulation passes on the RTL.
- The tile routed to GDS with no DRC violation, and its whole sign-off run
  (SIGNOFF OPEN on the listed electrical item), with its hand-off views.
- The top's own clock trunk along the bands and channels.

![saola_dps after placement, commit 3987e61](doc/images/saola_dps_place.png)

Open:

- The tile's sign-off run is open on slew (12 pins of the register file up
  to 332.8 ps at FF against 320 ps) and on its four scan_out ports, which the
  chain's last flop drives with no port buffer. Both are the next ECO of the
  routed tile. Its drop (0.93%) is close to the tile's 1% share.
- The tile routes in 22 minutes on 10 threads now that its clock nets keep
  the default routing rule; with the tree builder's 375 double-spacing rules
  each pass took about ten CPU hours (runs/tile_route.rst).
- The top is not routed. With its own trunk, global routing ends with no
  overflow, but the repair after it meets 493 slew misses, adds 1,348
  buffers and leaves the band congested. The nets are the voltage buffer's
  row data along the horizontal band's east arm and the broadcast's, which
  placement estimates far shorter than they route (runs/top_trunk.rst). Their
  fix (buffering along the arm, or the voltage buffer's shift structure) may
  change the RTL, so the RTL is not yet frozen.
- The top's clock nets should also keep the default rule, as the tile's do.
- `make signoff` now builds both levels to GDS and writes the top's views,
  but has not run end to end: the top stops at global route. Flat timing and
  the top's own checks have not run on final databases.
- scan_en reaches every scan flop of the top through a chain of repeaters of
  about 2.5 ns at SS, which fits the 10 ns shift period but is no tree.
- One mutant survives undecided (tile_mac_valid[11] stuck at 1); the bar is
  met. The add unit's forward on operand b is never exercised by the
  sequencer's program (one uncovered branch).
- CI takes 24 to 27 minutes on this machine (aim 20), most of it the tile and
  top placement beside the mutant run.
- The locked limits give the tile a planned size of 54,000 cells and the top
  28,000, twice the requirements' 27,000 and 14,000. The lock is kept as it is
  and the item is listed in signoff/pending.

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

The test command is `make test`; CI runs `.ci/run`, which calls `make ci`.
Build output goes to build/, which may be a link to a cache folder.
