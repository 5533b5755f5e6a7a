Release runs
============

Release 1.0 needs `signoff run --release` to pass at both levels after one
`make signoff`. Only the tile has reached it.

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
in the checkout. No release run of the top has passed at the
commit of this record.
