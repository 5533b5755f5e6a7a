Release runs
============

Release 1.0 needs `signoff run --release` to pass at both levels after one
`make signoff`. Both passed on the databases that make signoff of commit
c80f0e3 signed off (below). Release 1.0.1 repeats that from an empty build
folder and corrects the top's hand-off views (last section).

dps_tile
--------

The tile's whole sign-off run inside the `make signoff` of commit aade384
passed, and `signoff run signoff/dps_tile.toml --release` (commit cc372a6 of
the scripts, tile databases unchanged since commit 222d74c, three jobs beside
the top's ECO) passed too, in 38 minutes::

    PASS  slack        30 of 30 items passed, 621 s
    PASS  routing      6 of 6 items passed, 1250 s
    PASS  ir           2 of 2 items passed, 1757 s
    PASS  drc          3 of 3 items passed, 2257 s
    PASS  mutants      2 of 2 items passed, 2285 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dps_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Its figures are those of the tile's sign-off run: setup +1.1 ps, hold
+6.4 ps, 8.793 mW, 25,257 cells synthesized, 7,014.7 um^2 of die.

saola_dps
---------

`make signoff` of commit c80f0e3 signed off the top (SIGNOFF PASS, 31
checks; Top closure, last section) and the tile again (SIGNOFF PASS, 29
checks). `signoff run signoff/saola_dps.toml --release` and a new
`signoff run signoff/dps_tile.toml --release` were started on those
databases at commit 98e2c2d, with documentation changes not yet committed
in the checkout.

The tile's release run (three jobs, beside the top's) passed in 35 minutes::

    PASS  lvs          7 of 7 items passed, 213 s
    PASS  routing      6 of 6 items passed, 534 s
    PASS  slack        30 of 30 items passed, 833 s
    PASS  ir           2 of 2 items passed, 1623 s
    PASS  drc          3 of 3 items passed, 2054 s
    PASS  mutants      2 of 2 items passed, 2081 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dps_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top's release run (eleven jobs) passed in 56 minutes::

    PASS  electrical   13 of 13 items passed, 194 s
    PASS  slack        30 of 30 items passed, 203 s
    PASS  routing      6 of 6 items passed, 835 s
    PASS  ir           2 of 2 items passed, 912 s
    PASS  lvs          7 of 7 items passed, 1098 s
    PASS  mutants      2 of 2 items passed, 1150 s
    PASS  drc          3 of 3 items passed, 3351 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS saola_dps: 31 passed; not applicable: antenna, rebuilt, faults

Its figures are those of the top's sign-off run in make signoff of commit
c80f0e3: setup +21.5 ps at SS, hold +9.8 ps at FF, 129.45 mW, drop 1.41%
VDD and 1.38% VSS. Every project script's result in that make signoff is in
the Top closure record (last section): all passed, and each -bad target
failed as it must.

Stage times of the sign-off build
---------------------------------

make signoff of commit c80f0e3 (build/ linked to the build folder kept from
the earlier runs; times from its log and the files' times):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - tile, synthesis to ECO and views
     - reused (content keys unchanged)
     - kept
   * - top, synthesis to routed base database
     - reused (content keys unchanged; built in make signoff of commit aade384)
     - kept
   * - top ECO (make top-eco's ECO stage at commit d9aa429, same inputs)
     - 10:23 to 12:14, 111 min on twelve threads, the machine shared with a
       sign-off run
     - two rounds, 0 router violations, 0 misses in its own view
   * - top fill, final stage, GDS merge, views (three corners)
     - 12:19 to 12:27, 8 min
     - written
   * - dps_tile sign-off, three jobs
     - 12:19 to 12:51, 32 min
     - SIGNOFF PASS, 29 checks
   * - saola_dps sign-off, twelve jobs
     - 12:51 to 13:54, 63 min (drc 3,762 s)
     - SIGNOFF PASS, 31 checks
   * - own checks, one after another beside the top's sign-off
     - 12:51 to 14:09, 78 min (flat timing 39 min, top scan shift 9 min)
     - every check passed, every -bad target failed as it must
   * - make handoff, three jobs, beside the tile's sign-off
     - 12:35 to 12:39, 4 min
     - every view written and checked

Release 1.0.1
-------------

Release 1.0.1 needs one `make signoff` of its commit from an empty build
folder, then `make handoff` and `signoff run --release` at both levels on
those databases.

We cloned main at commit 807f7f5 next to the locked limits, linked build/ to
an empty folder and ran `make signoff` once, with the default thread counts,
from 18:58. Every stage ran; nothing was reused.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - tile, synthesis to routed base and its views
     - 18:58 to 19:41, 43 min (route 1,718 s on ten threads)
     - built
   * - tile ECO, final stage, GDS and views
     - 19:41 to 20:00, 19 min (ECO 894 s)
     - built
   * - dps_tile sign-off, five jobs, beside the top's build
     - 20:00 to 20:19, 19 min (drc 1,096 s)
     - SIGNOFF PASS, 29 checks
   * - top, synthesis to routed base database and GDS
     - 20:00 to 21:25, 85 min (placement 6 min, global route 15 min,
       detailed route 52 min on ten threads)
     - built
   * - top ECO, two rounds, twelve threads
     - 21:25 to 22:54, 89 min (whole route 2,931 s, kept-wire route
       2,099 s)
     - 0 router violations, 0 slew, setup or hold misses in its own view
   * - top fill, final stage and GDS merge
     - 22:54 to 23:00, 6 min
     - built
   * - saola_dps sign-off, twelve jobs
     - 23:00 to 23:57, 58 min (drc 3,445 s)
     - SIGNOFF PASS, 31 checks
   * - own checks, one after another beside the top's sign-off
     - 23:00 to 00:11, 71 min (flat timing 36 min, top scan shift
       9 min)
     - every check passed, every -bad target failed as it must
   * - whole make signoff
     - 18:58 to 00:11, 5 h 12 min (user 2,470 min)
     - make signoff: every part passed

The databases are those of release 1.0. The routed tile (6_final.odb) is the
same byte for byte as release 1.0's, and the top's placed and routed
databases write the same DEF. The final DEF and netlist of both levels are
the same byte for byte, and so are their SPEF files beyond the extractor's
*DATE line. The top's floorplan database differs from release 1.0's only in
the order of the step-logic group's members (flow/scripts/top_regions.tcl
sorts the cells by handle). Both GDS files are the same byte for byte as
release 1.0's once its dates are cleared.

The run shared the machine for parts of its length with two dry runs of CI
(one on an older script), the tile's release run, make handoff and short
checks of the hand-off scripts, so its time is longer than the stages need
alone. Its closing lines::

    SIGNOFF PASS dps_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS saola_dps: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff: every part passed

The top's figures are release 1.0's: setup +21.5 ps (0.021539 ns), hold
+9.8 ps (0.009845 ns), 129.45 mW, 6,882.1 um^2 of cells, drop 1.41%, clock
skew 45.2 ps, port skew 19.5 ps, worst slew 279.8 ps at SS. The tile's are
setup +1.1 ps, hold +6.4 ps and 8.79 mW. Both record checks passed against
runs/signoff.csv, so it was not recorded again. The own checks in the run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - cell shares (make cell-count)
     - SLVT 20.7% tile, 0% top; register file 28.3% of tile cell area;
       -bad failed as it must
   * - clock report, both levels, func and shift, three corners
     - passed; top clk insertion 592.8 to 638.0 ps at SS, port-path
       insertion 547.3 to 690.6 ps (rise); -bad failed as it must
   * - flat timing, both netlists with every SPEF
     - setup +1.1 ps at SS, hold +6.2 ps at FF; -bad failed as it must
   * - floorplan checks, tile and top
     - passed (outline 116,364.5 um^2, channels 11.664 and 11.880 um);
       each -bad failed as it must
   * - four-state reset (make xreset)
     - passed; -bad failed as it must
   * - scan shift, tile (4 chains) and top (16 chains)
     - passed; -bad failed as it must

make handoff (commit 39bdae0, in a second clone on the same build folder,
three jobs, beside the top's sign-off run) passed in 7 min 12 s::

    GDS without build date: saola_dps.gds, dps_tile.gds; same bytes as in <release 1.0's GDS, dates cleared>
    PASS model_accuracy slow func: no port where the model is optimistic by more than 1.0 ps
    PASS model_accuracy slow shift: no port where the model is optimistic by more than 1.0 ps
    PASS model_accuracy typ func: no port where the model is optimistic by more than 1.0 ps
    PASS model_accuracy typ shift: no port where the model is optimistic by more than 1.0 ps
    PASS model_accuracy fast func: no port where the model is optimistic by more than 1.0 ps
    PASS model_accuracy fast shift: no port where the model is optimistic by more than 1.0 ps
    handoff_check failed on the LEF without step_done, as it must
    handoff_check failed on the LEF of release 1.0 at the notch, as it must
    handoff_check failed on the Liberty of release 1.0 at the clock tree path, as it must
    the model check failed on the model with step_done made faster, as it must
    make handoff: every view written and checked

Every load check item passed at every corner and mode: pins, the OVERLAP
layer, the notch (no obstruction of saola_dps on any of the 20 layers), the
outline (116,364.525 um^2 on OVERLAP, the L's area), the clock tree paths
(equal to the clock report's to 0.1 ps in both files), the port delays and
the model's accuracy. The model's calibration shifted, at SS:

.. list-table::
   :header-rows: 1

   * - Item
     - Ports
     - Shift (ps)
     - Largest at
   * - setup, rising data
     - 326
     - 0.6 to 41.9
     - src_data[13]
   * - setup, falling data
     - 330
     - 0.1 to 42.7
     - src_data[13]
   * - hold, rising data
     - 324
     - 0.1 to 155.7
     - step_done
   * - hold, falling data
     - 323
     - 0.5 to 156.9
     - step_done

After it, the model's worst slack equals the block's in every port group at
every corner and mode, and it is pessimistic by 0 to 8.0 ps (scan hold at
FF) elsewhere.

The tile's release run (three jobs, beside the top's ECO, on the tile's
final databases of this make signoff) passed in 38 minutes::

    PASS  lvs          7 of 7 items passed, 336 s
    PASS  slack        30 of 30 items passed, 603 s
    PASS  routing      6 of 6 items passed, 729 s
    PASS  ir           2 of 2 items passed, 1749 s
    PASS  drc          3 of 3 items passed, 2212 s
    PASS  mutants      2 of 2 items passed, 2262 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dps_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top's release run (twelve jobs, from commit 39bdae0 in a second clone on
the same build folder, started once the top's sign-off run in make signoff
had ended, beside its last own checks) passed in 58 minutes::

    PASS  electrical   13 of 13 items passed, 164 s
    PASS  slack        30 of 30 items passed, 177 s
    PASS  routing      6 of 6 items passed, 859 s
    PASS  ir           2 of 2 items passed, 886 s
    PASS  mutants      2 of 2 items passed, 1063 s
    PASS  lvs          7 of 7 items passed, 1144 s
    PASS  drc          3 of 3 items passed, 3468 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS saola_dps: 31 passed; not applicable: antenna, rebuilt, faults

Its drc ran on the same 304 of 1,520 windows as every earlier run of the top.
The tile's release run began before make signoff had ended, on the tile's
final databases, which had passed sign-off in it; make handoff and the top's
release run ran from commit 39bdae0. The commits after 807f7f5 change no file
that make signoff reads.


Release 1.1
-----------

Release 1.1 needs one `make signoff` of its commit, then `make handoff` and
`signoff run --release` on the ECO's configuration and on the tile. Stages
whose inputs are unchanged may be kept from the build folder.

We cloned main at commit 2e04ef8 to /work/r101, where release 1.0.1 had been
built, linked build/ to that build folder, and ran
`make signoff SIGNOFF_TOP_ARGS=--record` from 08:33. Every stage of release
1.0.1 and the patched copy's synthesis were kept; the saturation ECO ran
again in 79 min and wrote the same database, netlist and GDS as its earlier
run (Saturation ECO, Sign-off). SIGNOFF PASS dps_tile (29 checks) and
SIGNOFF PASS saola_dps_sat (30 checks), every own check passed, and the
target ended at 11:10 with "make signoff: every part passed".

The tile's release run (four jobs, from commit 2e04ef8, beside the ECO, 09:10 to
09:37) passed in 27 minutes on the databases of release 1.0.1::

    SIGNOFF PASS dps_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

make handoff (commit b0cf220, three jobs, beside the top's release run)
first stopped because its work folder still held the models written for
release 1.0.1, which make took as up to date, so the top's LEF was never
written. The target now empties that folder too. Run again, it passed::

    MANIFEST.tsv: 32 views, commit b0cf220a5918bbfdd5be2a969691576441a9b2ee
    GDS without build date: saola_dps.gds, dps_tile.gds; same bytes as in /var/cache/saola-dps/ref_r11
    PASS clock_tree_path: Liberty/clock report (ps): clk in saola_dps_slow_written.lib: min_rise 546.9/546.9, max_rise 691.1/691.1, ...; 0 differ by more than 0.1 ps
    handoff_check failed on the LEF without step_done, as it must
    handoff_check failed on the LEF of release 1.0 at the notch, as it must
    handoff_check failed on the Liberty of release 1.0 at the clock tree path, as it must
    the model check failed on the model with step_done made faster, as it must
    make handoff: every view written and checked

The reference folder held the ECO's GDS from its run at commit a16d01b and
the tile's GDS of release 1.0.1. The fourteen views of the tile and the
top's LEF and OVERLAP LEF are the same bytes as in the hand-off of release
1.0.1; the top's Liberty, netlists, SDC, SPEF and GDS differ, as they must.
The model is at most 1.0 ps optimistic at every port in all six corners and
modes, and at most 8.1 ps pessimistic.

The top's first release run (eleven jobs, from commit b0cf220, 11:00 to
12:01) failed on record alone, because we had added the frozen check's
figures to runs/signoff.csv by hand, and signoff's record does not measure
them::

    FAIL  record       20 of 21 items passed, 0 s
            fail measured: 5 recorded figures were not measured: cells_added, cells_moved, cells_removed, cells_resized, nets_rerouted
    SIGNOFF FAIL saola_dps_sat (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Every other check passed in it. We took the five rows out again (commit
1f44bef), so runs/signoff.csv holds what the run of make signoff wrote, and
the figures stand in the sign-off reports and in the Saturation ECO record.

The second run (fourteen jobs, from commit 1f44bef, alone on the machine,
12:02 to 12:45) passed::

    PASS  frozen       4 of 4 items passed, 226 s
    PASS  routing      6 of 6 items passed, 732 s
    PASS  mutants      2 of 2 items passed, 828 s
    PASS  lvs          7 of 7 items passed, 1010 s
    PASS  drc          3 of 3 items passed, 2598 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS saola_dps_sat: 31 passed; not applicable: antenna, rebuilt, faults

At a release the extra bench does not count, so mutants were judged on the
twelve runs of release 1.0.1 (100% of all, 90% of control), and the six runs
of the change were signed off in the run of make signoff. Its drc ran on the
same 304 of 1,520 windows as every earlier run of the top. The commits after
2e04ef8 change the hand-off's make file, an own check of the ECO (make
untouched-slack), documents and runs/signoff.csv, which holds the figures
that the --record run of make signoff wrote.

Release 1.1, built again with the release's wires kept
------------------------------------------------------

Release 1.1 was built again when the saturation ECO could keep the
release's wires (Saturation ECO, Routing, start 16). We ran `make signoff
SIGNOFF_TOP_ARGS=--record` of commit c2db229 in the clone at /work/r101 on
the same build folder from 20:55. Every stage of release 1.0.1 and the
patched copy's synthesis were kept; the saturation ECO ran in 67 min on
eight threads, and both sign-off runs passed (SIGNOFF PASS dps_tile, 29
checks, 20:55 to 21:21; SIGNOFF PASS saola_dps_sat, 30 checks, 22:08 to
23:06). Every own check passed and every -bad target failed as it must, and the
target ended at 23:21 with "make signoff: every part passed".

The tile's release run (four jobs, from commit c2db229, beside the ECO,
21:21 to 21:48) passed on the databases of release 1.0.1::

    SIGNOFF PASS dps_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top's release run (ten jobs, from commit 331c1f4, which adds the
figures that make signoff recorded in runs/signoff.csv, beside make
handoff and a CI dry run, 23:07 to 00:03) passed::

    PASS  frozen       4 of 4 items passed, 215 s
    PASS  routing      6 of 6 items passed, 762 s
    PASS  lvs          7 of 7 items passed, 992 s
    PASS  mutants      2 of 2 items passed, 1219 s
    PASS  drc          3 of 3 items passed, 3398 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS saola_dps_sat: 31 passed; not applicable: antenna, rebuilt, faults

Its frozen figures are those of the run of make signoff (287 cells added,
0 moved, removed or resized, 722 nets rerouted), and mutants were judged
on the twelve runs of release 1.0.1 (100% of all, 90% of control), as at
the first build's release run. Its drc ran on the same 304 of 1,520
windows.

make handoff (commit 331c1f4, after make signoff had ended, with the
checkout clean; two earlier runs at commits c2db229 and 77c1a13 on the same
databases passed too but their manifests name a checkout with uncommitted
documents) passed::

    MANIFEST.tsv: 32 views, commit 331c1f4d9197365d9e4c5a95c8269ff0515254ba
    GDS without build date: saola_dps.gds, dps_tile.gds; no other build given
    PASS clock_tree_path: ... clk in saola_dps_slow_max.lib: min_rise 547.3/547.3, max_rise 690.6/690.6, min_fall 602.4/602.4, max_fall 752.9/752.9 ...
    PASS model_accuracy slow func: no port where the model is optimistic by more than 1.0 ps
    handoff_check failed on the LEF without step_done, as it must
    handoff_check failed on the LEF of release 1.0 at the notch, as it must
    handoff_check failed on the Liberty of release 1.0 at the clock tree path, as it must
    the model check failed on the model with step_done made faster, as it must
    make handoff: every view written and checked

model_accuracy passed at all six corners and modes. The fourteen views of
the tile and the top's LEF and OVERLAP LEF are the same bytes as in the
hand-off of release 1.0.1 (sha256 of each file compared with a copy of
that hand-off); the top's Liberty, netlists, SDC, SPEF and GDS differ, as
they must. The clk clock tree path of the Liberty is release 1.0.1's, since
the ECO kept the clock tree's wires. No reference build was given, so the
manifest compares the GDS with none.

Release 1.1, built again with new cells placed clear of held wires
------------------------------------------------------------------

Release 1.1 was built a third time when the saturation ECO placed its new
cells where the release's wires leave them clear (Saturation ECO, Routing,
start 17). We ran `make signoff SIGNOFF_TOP_ARGS=--record` of commit
fb5b292 in the clone at /work/r101 on the same build folder from 00:39 on
2026-12-28. Every stage of release 1.0.1 and the patched copy's synthesis
were kept; the saturation ECO ran in 36 min on eight threads and its final
stage in 5 min, and both sign-off runs passed (SIGNOFF PASS dps_tile, 29
checks, 00:39 to 01:02; SIGNOFF PASS saola_dps_sat, 30 checks, 01:20 to
02:15). Every own check passed and every -bad target failed as it must,
and the target ended at 02:30 with "make signoff: every part passed".
Commit 223f182 adds the figures that it recorded in runs/signoff.csv.

Three runs then went side by side from commit 223f182, with the checkout
clean, from 02:33: the top's release run (eight jobs), the tile's release
run (three jobs) and make handoff (two jobs).

The tile's release run passed on the databases of release 1.0.1
(02:33 to 03:09)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dps_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top's release run passed (02:33 to 03:46, beside a CI dry run from
03:09)::

    PASS  frozen       4 of 4 items passed, 227 s
    PASS  routing      6 of 6 items passed, 842 s
    PASS  lvs          7 of 7 items passed, 1085 s
    PASS  mutants      2 of 2 items passed, 1657 s
    PASS  drc          3 of 3 items passed, 4330 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS saola_dps_sat: 31 passed; not applicable: antenna, rebuilt, faults

Its frozen figures are those of the run of make signoff (284 cells added,
0 moved, removed or resized, 505 nets rerouted), and mutants were judged on
the twelve runs of release 1.0.1 (100% of all, 90% of control; the
survivors are the known tile_mac_valid[11] and the mirror_sat_harmonic copy
mutant that only the extra bench catches), as at the earlier release
runs. Its drc
ran on the same 304 of 1,520 windows.

make handoff (02:33 to 02:46) passed::

    MANIFEST.tsv: 32 views, commit 223f182241ac2a9dc8bff1c6fa38bf567daa9aed
    GDS without build date: saola_dps.gds, dps_tile.gds; no other build given
    PASS clock_tree_path: Liberty/clock report (ps): clk in saola_dps_slow_written.lib: min_rise 547.3/547.3, max_rise 690.6/690.6, min_fall 602.4/602.4, max_fall 752.9/752.9; ring_clk in saola_dps_slow_written.lib: min_rise 172.3/172.3, max_rise 203.3/203.3, min_fall 192.1/192.1, max_fall 224.2/224.2; ...
    PASS model_accuracy slow func: no port where the model is optimistic by more than 1.0 ps
    handoff_check failed on the LEF without step_done, as it must
    handoff_check failed on the LEF of release 1.0 at the notch, as it must
    handoff_check failed on the Liberty of release 1.0 at the clock tree path, as it must
    the model check failed on the model with step_done made faster, as it must
    make handoff: every view written and checked

model_accuracy passed at all six corners and modes. The fourteen views of
the tile and the top's LEF and OVERLAP LEF are the same bytes as in the
hand-off of release 1.0.1 (sha256 of each file compared with a copy of
that hand-off); the top's Liberty, netlists, SDC, SPEF and GDS differ, as
they must. The clk clock tree path of the Liberty is release 1.0.1's, since
the ECO kept the clock tree's wires; ring_clk's late rise at SS is 203.3 ps
(200.8 ps in release 1.0.1, 204.3 ps in the build before). No reference
build was given, so the manifest compares the GDS with none.

The release runs and make handoff of the build before (make signoff of
commit c2db229) stay recorded above; that build is replaced.
