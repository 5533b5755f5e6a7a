Saturation ECO (release 1.1)
============================

Release 1.1 adds SAT_HARMONIC and the mirror's refusal after a reset to the
routed top of release 1.0.1 (saola-dps specification, Change after release).
The RTL and bench change is a patch (eco/rtl.patch, eco/bench.patch) that
make applies to a copy in build/eco/src. The frozen RTL, bench and flow
scripts are those of release 1.0.1, and make builds the base's databases
from them as before.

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
  a cell of the release. The fill cells in a span give way and are listed
  (results/.../sat/sat_eco_fill.txt, and the [frozen] table's except list).
- A new flop's clock pin joins the leaf net of the nearest flop of its unit
  (u_cfg_regs for clk, u_ring_node for ring_clk), none of which is gated.
- The 24 clk flops enter chain XX ahead of u_cfg_regs/branch[23], and the 13
  ring_clk flops enter chain 15 ahead of u_ring_node/mirror_branch[63], in
  nearest-neighbor order, each taking that flop's scan enable net.

Routing
-------

The ECO was meant to keep every wire of the release and route only the nets
that the change touches (455 in the first round: 278 new nets and 177 whose
pins changed, that is the D nets of the 85 flops whose inputs the ECO takes
over, the register outputs it reads, four clock leaves and two scan links).
The release's fill is taken out while the ECO routes and put back as it
stood, since the release was routed before its fill went in. Every start of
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
     - XX

The first stopped pin belongs to a scan enable net that the change does not
touch, and the router loads it because its wires cross a region it works on.
Both pins are SE pins of SDFHx1 flops whose stored access point, (1.215,
0.045) in the cell, is the one the release was routed with. We took the
kept wires to cover the access points, but start 4 found the access points
with every wire detached and stopped on the same pin, so that is not the
cause. We did not find it in this session. The base's ECO met the same stop
beside scan flops and routed every net again, and so does start 5 here; the
target that the ECO reroutes only the touched nets is missed (design review,
ER4).

XX result of start 6.

Results
-------

XX

What failed or went unchecked
-----------------------------

XX
