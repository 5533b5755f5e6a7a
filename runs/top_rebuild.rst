Top built anew with the delayed rst_n clear
===========================================

Two faults of release 1.1 had one cause. rst_n cleared the crossing's read
pointer, the mirror snapshot and the acknowledge one clk cycle after the port
register first held it, at the edge at which the clk reset image rises. The
ring side reads all three, and it sees the image only through its own
synchronizer, up to 15 ns later:

- With both pointers at 16 and the crossing empty, a ring side whose image
  synchronizer resolved one ring_clk cycle after the pointer's saw a read
  pointer of 0 without the reset, and a write header in that cycle was
  refused as full and set OVERFLOW (design review, EW3).
- A copy whose edge met the snapshot's clear could take some old and some
  reset bits (EW1).

The RTL now stops pops and snapshot loads from the port register as before,
but clears the three only from the 20th clk edge after it (u_cfg_cdc.core_clear,
a 19-flop shift register), when the ring side sees the image even after a
late resolution. The specification derives the margins again (Configuration
crossing and reset lengths): the minimum rst_n stays 32 clk cycles, against
29.6 needed for the read pointer's round trip.

The RTL and bench of release 1.1, which the saturation ECO had applied as
patches to a copy, are now rtl/ and tb/ themselves, and the top is built
anew from them by the flow of release 1.0.1. The ECO's scripts stay in the
tree but leave the build (README, Release 1.1).

Tests
-----

The delayed-synchronizer bench has a new run, reset_pointer_race. It leaves
both pointers at 16 with the crossing empty, makes the ring side's image
synchronizer resolve one cycle late and the pointer's on time, and sends
write headers, then BRANCH reads, at ring edges 2 to 6 after the image rises.
A sim-only probe bound into the design (sim/crossing_probe.sv, built by make
bench and make bench-sync but not by sign-off, whose bench must not reach
inside the design) forces the two first stages and checks, in every run,
that the read pointer and the snapshot change under rst_n only once the ring
side sees it, and that the snapshot changes only while the ring side waits
for it.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of release 1.1 (commit 80538e7)
     - This RTL (commit d3f703a and after)
   * - reset_pointer_race, delayed synchronizers, seeds 1 to 3
     - BENCH FAIL: header at ring edge 3 refused as full with the crossing
       empty, STATUS 0x0002 after the reset
     - BENCH PASS
   * - reset_core, reset_both, reset_core_read, both builds
     - BENCH FAIL: read pointer changed from 11000 to 00000 under rst_n
       before the ring side saw the reset
     - BENCH PASS

The old RTL's builds were made outside the repository from that commit's
files. At this RTL make bench passes 12 of 12, make bench-sync 21 of 21
(seven runs, three seeds), and the six runs of release 1.1 pass; make xreset
passes. The mixed read itself cannot be shown in a zero-delay simulation.

Build
-----

The build folder was empty at the start, so every stage of both levels ran.
The tile, whose RTL and flow did not change, took 26 min from synthesis to
its ECO views (17:28 to 17:54, make tile-abstract tile-eco). The top then
ran from synthesis to its routed database in 41 min (17:54 to 18:36; global
route 0 overflow at 17.27% usage, detailed route 0 violations) and its
ECO in 19 min. Before its ECO the top read setup -0.96 ps at SS on
u_src_buffer/source[253] and hold -11.0 ps at FF.

Six starts of make signoff were stopped or failed before the one that
passed, each on a cause found in its output:

.. list-table::
   :header-rows: 1

   * - Commit
     - What happened
     - Fix
   * - a938f6b
     - stopped at the top's global route, because the SDC comment had been
       changed while it ran; the stage keys later showed that synthesis had
       read the new SDC, so the stop was not needed
     - none
   * - cc101fe
     - dps_tile sign-off FAIL on design: "33 places where the bench reaches
       inside the design" (the crossing assertions and reset_pointer_race
       in tb/saola_dps_tb.sv); stopped when the top was built
     - the probe moved to sim/crossing_probe.sv, bound into the design and
       built only by make bench and make bench-sync
   * - 57b8f8c
     - saola_dps crossings FAIL: synthesis merged core_reset_image with
       clear_delay[0], which holds the same value, so the reset image
       crossing was unlisted
     - the crossing entry names u_cfg_cdc.clear_delay[0]
   * - b12b753
     - SIGNOFF slack passed at +0.9 ps, but flat timing read setup -4.7 ps
       at SS on volt_ready to u_volt_buffer/u_data_gate's enable, and -3.0
       and -2.0 ps on src_valid to two source buffer word gates. A hold
       buffer of the ECO on volt_ready's path and an AO21x1 driving the
       gate's enable; repair_timing leaves clock gating checks alone
     - setup margin 15 ps in the ECO (commit 0898feb), with no effect on
       the gate enables
   * - ae3031b, d77be51, b3a55f8
     - the ECO left u_volt_buffer/u_spare_gate's enable at +0.55 ps in its
       own view; sizing the drivers of gate enables after the repairs, and
       then in a second round, found nothing, because once the incremental
       global route starts the timing reads estimates
     - the drivers on the worst path into each gate enable under 15 ps are
       sized up at the start of each round, while the timing reads the
       extracted SPEF (commit cc5d5a7). Outside the flow, on the ECO result
       of commit 0898feb with its SPEF, this took the enable from +0.55 ps
       to +36.90 ps with three cells

The run that passed
-------------------

make signoff SIGNOFF_TOP_ARGS=--record of commit c701778 ran from 21:29 on
the same build folder. The tile's stages and the top's stages up to its
routed database were kept, and the top's ECO ran again with the changes
above (21:29 to 22:15, three rounds):

- Round 1: 501 new cells, 9 resized; after extraction setup +0.55 ps at SS
  on u_volt_buffer/u_spare_gate's enable, 1 clock gate enable under 15 ps.
- Round 2: the three drivers of that enable sized up (+0.55 ps to +36.90 ps
  in the ECO's view), 44 new cells, 4 resized; after extraction setup
  +28.60 ps, hold -0.82 ps at FF on src_data[70], since the SDC's reference
  register moved with the round.
- Round 3: 2 hold buffers; setup +28.60 ps, hold +10.00 ps, "0 slew, setup
  or hold misses after the ECO, 0 clock gate enables under 15 ps".

SIGNOFF PASS dps_tile (29 checks) and SIGNOFF PASS saola_dps (30 checks,
record writing 19 figures to runs/signoff.csv), and every own check passed.
Every -bad target failed as it must, but make signoff ended "make signoff
failed: scan-en-timing-bad": with the case analysis kept, the check failed
on scan_en_reach ("0 SE pins reached of 64395") and scan_en_setup, while the
target looked for a FAIL line of scan_en_timed, which read "0 of 0" untimed.
The target now looks for scan_en_reach, and run again on its own at
commit f4e6820 it printed "scan-en-timing failed with scan_en held by case
analysis, as it must". The run's own lines::

    SIGNOFF PASS saola_dps: 30 passed; not applicable: antenna, rebuilt, faults, record
    hold/func/FF   0.009638 ns (at least 0), src_data[94] to u_src_buffer/g_word[7].value[94]$_DFF_P_/D
    setup/func/SS  0.029206 ns (at least 0), scan_in[8] to g_tile[8].u_tile/scan_in[0]
    drop/VDD       1.4849 % (at most 2), 10.4 mV at clk_gate_120 (189.648, 293.49)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This build
   * - Setup, worst (SS)
     - +21.9 ps
     - +29.2 ps, scan_in[8] into tile 8
   * - Hold, worst (FF)
     - +3.8 ps
     - +9.6 ps, src_data[94] to the source buffer
   * - Flat timing, setup (SS) / hold (FF)
     - +1.1 / +3.8 ps
     - +1.1 / +4.6 ps
   * - Slew, worst (SS)
     - 279.8 ps
     - 286.5 ps
   * - Static IR drop, VDD / VSS
     - 1.41% / 1.38%
     - 1.48% / 1.39%
   * - Power at 943 ps, workload
     - 129.51 mW
     - 129.70 mW (24.18 mW in the top's own cells)
   * - Cells, synthesized / placed
     - 30,478 / 39,522
     - 30,541 / 39,582
   * - Clock skew, all / port-path registers (SS, own report)
     - 45.0 / 33.5 ps
     - 59.0 / 39.7 ps
   * - Scan chains 12 to 15
     - 3,370, 3,096, 3,222, 695
     - 3,244, 3,240, 3,222, 695
   * - drc
     - 0 on 304 of 1,520 windows
     - 0 on 304 of 1,520 windows, 214,243 stock markers in 16 rules

The make handoff of commit c701778 on these databases passed ("make
handoff: every view written and checked"). The pin table generated from its
saola_dps.lef is the same as the one in the integration notes, so the pins
did not move. A CI dry run of commit c701778 on a clean clone with an empty
HOME passed ("1 passed, 0 failed").

What failed or went unchecked
-----------------------------

- Release runs (`signoff run --release`) were not made on these databases.
- The top's setup margin in the ECO's view went from +0.55 ps to +28.6 ps
  only through the sizing of clock gate enable drivers; repair_timing itself
  still leaves gating checks alone.
- Each failed start above was stopped by its process group. One helper
  script of this work, which waited to restart make signoff, was stopped by
  name (pkill -f) instead of by its process id.
