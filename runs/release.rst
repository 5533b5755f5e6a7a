Release runs
============

Release 1.0 needs `signoff run --release` to pass at both levels after one
`make signoff`. Both passed on the databases that make signoff of commit
c80f0e3 signed off (below).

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
