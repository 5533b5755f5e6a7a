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

Only the touched nets lose their wires: 455 in the first round, 278 new and
177 whose pins changed (the D nets of the 85 flops whose inputs the ECO
takes over, the register outputs it reads, four clock leaves and two scan
links). The release's fill is taken out while the ECO routes and put back as
it stood, since the release was routed before its fill went in.

Three starts stopped in detailed routing with a pin that had no access
point::

    [ERROR DRT-1231] Pin u_volt_buffer/g_word\[22\].value\[92\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_cfg_regs/snapshot_branch\[51\]$_DFFE_PP_/SE does not have access point

The first pin belongs to a scan enable net that the change does not touch;
the router loads it because its wires cross a region it works on. The second
is on the touched scan enable net of the configuration registers, in the
router's third pass, after 70 minutes. Both are SE pins of SDFHx1 flops,
whose stored access point (1.215, 0.045) is the one the release was routed
with. The router works its access points out again with the wires it finds
in place, and the kept wires of other nets cover every access point of such
pins. The release was routed with no wire in place. The fix finds the access
points the same way: every wire is detached from its net, pin_access runs,
the wires are attached again, and detailed_route takes the access points as
found (-no_pin_access). A net whose pin still has no access point loses its
wires too and the route starts again, and is listed.

XX result of the fourth start.

Results
-------

XX

What failed or went unchecked
-----------------------------

XX
