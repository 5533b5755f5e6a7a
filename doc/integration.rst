saola-dps integration notes
===========================

saola_dps is an ASAP7 hard macro in the shape of an L. It holds twelve
dps_tile hard macros, each 83.808 x 83.700 um, on a four-by-four grid whose
northeast quarter is left free for the boundary-exchange block. The core runs
on clk at 943 ps, the configuration ring on ring_clk at 5 ns, and scan shift
on both at 10 ns. These notes give the chip team what it needs to place the
macro, feed it and time it. The function at the ports is specified in the
saola-dps interface notes, and the clocks, resets and floorplan in the
saola-dps specification.

Figures name the run they come from. The run records are kept in the
repository's runs folder and are cited by title. The pin and supply tables
come from the rebuilt top (the Top closure record), whose outline and pins
the ECO keeps. The top is now built anew from the RTL of release 1.1 with
the delayed rst_n clear (After release 1.1 below). Its clock, clock tree
path, scan, drop and power figures come from make signoff of commit c701778
and make handoff at commit c701778 on those databases, and the sections
that give them say so. Figures of releases 1.0.1 and 1.1 are named as such.
The tile is unchanged.

Release 1.1
-----------

Release 1.1 adds the register SAT_HARMONIC at 0x0004 (R and W1C, reset
0x0000). Bit t is set one clk cycle before STATUS.SAT by the registered
saturation flag of tile t, which is harmonic t, and stays set until an
applied SAT_HARMONIC write with bit t set, an applied STATUS write with bit 0
set, or rst_n clears it. The firmware reads it to find the harmonic whose
coefficients it must rescale. For a complete record of the steps so far it
sets CONTROL.HOLD, reads CONTROL until HOLD reads 1, reads SAT_HARMONIC,
clears it and releases HOLD, and before it sets HOLD again it reads HOLD as
0 (saola-dps interface, Saturation record). After rst_n alone or ring_rst_n
alone, the ring node now refuses reads until the mirror's first copy after
the reset, at most about 21 ns after rst_n or 6 ring_clk cycles after
ring_rst_n, so the host repeats a read whose packet returns without ACCEPTED,
as it does for writes (saola-dps interface, Reads after a reset). Ports, pins,
outline, supplies and the tile are those of release 1.0.1. The change adds
24 flops on clk to chain 12 and 13 flops on ring_clk to chain 15
(Scan). The hand-off views of the top are written from the ECO's database,
and those of the tile are the views of release 1.0.1, byte for byte. The
clock tree path moved by at most 4.9 ps (Clocks), and the timing, power and
drop figures of release 1.1 are in the README's Release 1.1 table.

After release 1.1
-----------------

rst_n now clears the crossing's read pointer, the mirror snapshot and the
acknowledge only from the 20th clk edge after the edge that first samples it
low, once the ring side sees the reset. Pops and snapshot loads still stop
at once. A read accepted at the start of rst_n returns a snapshot from before
the reset, and a write header there is never refused as full with the
crossing empty (saola-dps interface, Release 1.1). The minimum rst_n stays
32 clk cycles, and the times from which reads are accepted after each reset
are unchanged. The top is built anew from this RTL by the flow of release
1.0.1, so its placement, clock tree and wires are new. Pins, pin order,
outline, supplies and the tile are those of release 1.1.

Hand-off views
--------------

``make handoff`` writes every view again from the final databases that
``make signoff`` signs off, into build/handoff, and lists them in
build/handoff/MANIFEST.tsv with their source, SHA-256 and the git commit of
the checkout (marked -dirty when the tree had changes). The tile's views are
copied as the tile's build wrote them, since the top is built on them. The
top's timing models and abstract are written by make handoff itself. It then
checks that the top's GDS holds twelve copies of the tile and that the tile
inside is the tile handed over, and runs the integrator's load check below.

.. list-table::
   :header-rows: 1

   * - View
     - saola_dps
     - dps_tile
   * - GDS, without build date
     - saola_dps.gds, the twelve tiles merged
     - dps_tile.gds
   * - abstract LEF
     - saola_dps.lef, the L obstructed, supply pins on M9;
       saola_dps_overlap.lef, the OVERLAP layer for the technology
     - dps_tile.lef, supply pins on M6
   * - Liberty at SS, TT and FF
     - saola_dps_CORNER_max.lib (late) and saola_dps_CORNER_min.lib (early)
       for slow, typ and fast
     - dps_tile_slow.lib, _typ.lib, _fast.lib
   * - netlist
     - saola_dps.v, with dps_tile as a module; saola_dps_physical.v with
       fill, tap and decap cells and supply pins
     - dps_tile.v; dps_tile_physical.v
   * - SPEF
     - saola_dps.spef
     - dps_tile.spef
   * - SDC, func and shift at each corner
     - saola_dps_MODE_CORNER.sdc
     - dps_tile_MODE_CORNER.sdc

KLayout writes the time of writing into every GDS library and structure
header. The flow clears those dates after each GDS stage
(scripts/gds_nodate.py), so that two builds of one database give the same
bytes. The manifest says for each GDS that its dates are zero and, when make
handoff is given another build's GDS (HANDOFF_REFERENCE), whether the bytes
are the same.

The Liberty files are timing models written one corner a session, so that
each holds its own corner's clock-to-output. They are written with ideal
clock ports: sign-off drives clk and ring_clk from a BUFx4, and a model
written with that cell counts it into every arc (up to 10.8 ps on the
ring_clk arcs at FF). The SPEF comes from the kit's
one extraction rule set (rcx_patterns.rules), which sign-off uses at every
corner. Sign-off extracts again with the kit's via resistances, so its own
figures can differ slightly from a run on this SPEF.

The top's model is a pair at each corner, to be read together: the _max
file for late (setup) analysis and the _min file for early (hold) analysis
(in OpenSTA, ``read_liberty -max`` and ``read_liberty -min``). The flow's
model writer leaves the SDC's 5% on-chip variation out of its arcs and gives
each output one delay table for setup and hold alike. Its model therefore
read more slack than the block at nearly every port: up to 42.7 ps of setup
at src_data[13] and 156.9 ps of hold at step_done, at SS (make handoff of
release 1.0.1). make handoff times
every port and edge twice under the hand-off SDC of each mode, once on an
instance of that model and once on the block from its netlist and SPEF, and
shifts the model's arcs at each port by the largest difference over the
modes (scripts/model_calibrate.py): input setup and hold constraints up,
output delays up in the late file and down in the early one. A port where
the model reads less slack than the block keeps the tool's arcs. The shift
holds at the SDC's drive and load; the table slopes are the tool's.

The SDC files are written by OpenROAD from the project's constraints with
the mode set, and need nothing of ours to load. Each exception carries the
written reason from our constraints as a comment above it. Our port budgets
count from the clock's mean arrival at the block's own registers, which an
integrator cannot name in the abstract view. Each file therefore moves every
port delay onto the clock port by the arrival at the register nearest that
mean, at its corner (late for maximum delays, early for minimum ones), and
says so in a comment. That is why there is one file for each mode and corner.
At SS in func the clk arrival is 578.3 ps early and 657.5 ps late, so a
330 ps input budget reads 987.5 ps and a 330 ps output budget -327.5 ps
(make handoff on the final databases of make signoff of commit c80f0e3).

The integrator's load check (``make handoff-check``) opens a fresh OpenROAD
session for each corner and mode. It reads the platform's technology and
cell LEFs, adds the layers of saola_dps_overlap.lef to the technology, reads
saola_dps.lef, the corner's Liberty pair and a generated wrapper with one
saola_dps whose every pin goes to a port of the same name, links it and
reads the SDC. It fails on a pin that is missing or has another direction in
the LEF, the Liberty or the netlist, on a view that does not load or warns,
and on a port with neither a clock nor an input or output delay. It places
a block of the notch's size in the notch and fails if an obstruction or a
pin of saola_dps overlaps it, or if the OVERLAP shapes do not cover the L.
It fails if a clock tree path in either Liberty file differs by more than
0.1 ps from the port-path register insertion of the clock report at that
corner (see Clocks). Last, it compares the instance's setup and hold slack
at every port and edge with the block's own, and fails where the model is
optimistic by more than 1 ps (scripts/handoff_model.py). Each item has a bad
input on which the check must fail, run by make handoff:

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Must fail on
   * - ``make handoff-check-bad``
     - the LEF without step_done
     - pins
   * - ``make handoff-check-bad-notch``
     - the LEF as the flow writes it (release 1.0), the bounding box
       obstructed
     - notch
   * - ``make handoff-check-bad-clock``
     - the Liberty as the flow writes it (release 1.0)
     - clock tree path
   * - ``make handoff-check-bad-model``
     - the late model with step_done's clock-to-output at 80%
     - model accuracy

Outline and placement
---------------------

The outline was frozen with the RTL (saola-dps specification, RTL freeze).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bounding box
     - 379.350 x 391.500 um, origin at the southwest corner
   * - notch
     - from (200.016, 212.220) um to the northeast corner, 179.334 x
       179.280 um
   * - area of the L
     - 116,365 um^2
   * - GDS boundary (layer 235/0)
     - the L, six vertices
   * - LEF SIZE
     - 379.35 BY 391.5, CLASS BLOCK
   * - orientation
     - R0 (N), the only one we placed and checked

The GDS holds nothing in the notch but the edge of the boundary polygon.
The abstract LEF obstructs the L, not its bounding box, on each of the 20
layers that the flow's abstract writer blocks (the implant and well layers,
Active, Gate, M1 to M9 and Pad). It gives the L once more as a POLYGON on
the OVERLAP layer, which LEF uses for a rectilinear block's outline. The
kit's technology LEF has no OVERLAP layer, so the hand-off carries
saola_dps_overlap.lef, which defines it and nothing else. A tool that merges
technology LEFs reads it after the kit's technology LEF and before
saola_dps.lef. OpenROAD keeps one technology a database: a second
``read_lef -tech`` makes a second technology, and a layer in a library LEF is
ignored. The load check therefore creates each layer of that file in the
kit's technology (``odb::dbTechLayer_create``) before it reads saola_dps.lef,
and a chip flow on OpenROAD must do the same. Without the layer OpenROAD
warns (ODB-0176, undefined layer OVERLAP) and drops the rest of the block's
obstructions from that point, so the OVERLAP shape stands last and only the
outline is lost. KLayout's LEF reader (its Python module on our machine)
reads the L on every layer and the OVERLAP polygon with or without
saola_dps_overlap.lef; its own cell outline stays the SIZE rectangle. We have
read the abstract with these two tools only.

The block's core keeps one placement grid step from the die on every side
(saola-dps specification, Floorplan). We ask for no halo of our own. The
chip must keep its cells and wires out of the L and leave room in front of
each pin row for its wires. Nothing of ours lies in the notch, so the
boundary-exchange block may abut both notch edges and route over the notch
freely. Both stream interfaces sit on the notch edges, where
the boundary-exchange block abuts, so that block's buffers and registers on
these paths should sit within a few tens of um of the notch edges (see Port
budgets below).

Pins
----

Every signal pin is a 0.024 x 0.084 um shape on the die edge or on a notch
edge, on M4 for the west and east-facing edges and on M5 for the south and
north-facing ones. The ring sits on the west edge, the step handshake, reset,
clock and scan on the south edge, the source stream on the east-facing notch
edge and the voltage stream on the north-facing one (saola-dps specification,
Floorplan). The tables are generated from the hand-off LEF by
scripts/pin_table.py and are to be generated again with each release.

.. generated by scripts/pin_table.py from saola_dps.lef

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Direction
     - Count
     - From (um)
     - To (um)
     - Pitch (um)
   * - west
     - M4
     - ring_in_data[15:0]
     - input
     - 16
     - 180.636
     - 192.876
     - 0.816
   * - west
     - M4
     - ring_in_strobe
     - input
     - 1
     - 193.692
     - 193.692
     -
   * - west
     - M4
     - ring_clk
     - input
     - 1
     - 194.508
     - 194.508
     -
   * - west
     - M4
     - ring_rst_n
     - input
     - 1
     - 195.324
     - 195.324
     -
   * - west
     - M4
     - ring_out_strobe
     - output
     - 1
     - 196.140
     - 196.140
     -
   * - west
     - M4
     - ring_out_data[15:0]
     - output
     - 16
     - 196.956
     - 209.196
     - 0.816
   * - south
     - M5
     - scan_in[15:0]
     - input
     - 16
     - 180.252
     - 187.452
     - 0.480
   * - south
     - M5
     - rst_n
     - input
     - 1
     - 187.932
     - 187.932
     -
   * - south
     - M5
     - step_start
     - input
     - 1
     - 188.412
     - 188.412
     -
   * - south
     - M5
     - clk
     - input
     - 1
     - 188.892
     - 188.892
     -
   * - south
     - M5
     - step_done
     - output
     - 1
     - 189.372
     - 189.372
     -
   * - south
     - M5
     - scan_en
     - input
     - 1
     - 189.852
     - 189.852
     -
   * - south
     - M5
     - scan_out[15:0]
     - output
     - 16
     - 190.332
     - 197.532
     - 0.480
   * - notch, east-facing
     - M4
     - src_valid
     - input
     - 1
     - 213.564
     - 213.564
     -
   * - notch, east-facing
     - M4
     - src_ready
     - output
     - 1
     - 214.908
     - 214.908
     -
   * - notch, east-facing
     - M4
     - src_data[127:0]
     - input
     - 128
     - 216.252
     - 386.940
     - 1.344
   * - notch, north-facing
     - M5
     - volt_valid
     - output
     - 1
     - 201.372
     - 201.372
     -
   * - notch, north-facing
     - M5
     - volt_ready
     - input
     - 1
     - 202.716
     - 202.716
     -
   * - notch, north-facing
     - M5
     - volt_data[127:0]
     - output
     - 128
     - 204.060
     - 374.748
     - 1.344

.. list-table::
   :header-rows: 1

   * - Supply
     - Layer
     - Straps
     - Width (um)
     - Centres, x (um)
     - Extent, y (um)
   * - VDD
     - M9
     - 38
     - 1.6
     - 7.932 to 377.932, every 10
     - 0.531 to 211.220 (18), 0.531 to 390.969 (20)
   * - VSS
     - M9
     - 38
     - 1.6
     - 2.932 to 372.932, every 10
     - 0.531 to 211.220 (18), 0.531 to 390.969 (20)

The supply straps east of x = 200 um stop below the notch, at y = 211.220 um.

Supplies
--------

VDD and VSS are pins on the M9 straps of the top's grid, shown above. The
top's grid runs from the cells' M1 and M2 rails up through M7 to a mesh of
M8 and M9 over the whole L (saola-dps specification, Power grid). M8 and M9
inside the outline therefore belong to the block, and the chip's supply
reaches the block only through the M9 straps, from its bumps above them.

Static IR drop may take 3% of each rail in all. The tile takes 1% and the top
2%, and the two add, because a tile's cells see the top's drop at their pins
and their own beyond it. Sign-off judged each level against its share.

Sign-off assumes the chip's bumps on a 40 um grid over the block, VDD and VSS
alternating as on a checkerboard, each landing on a 16 um square (saola-dps
specification, Power grid). The L then holds 33 VDD and 32 VSS bumps. Each
bump feeds every M9 strap of its net under its landing, at points one strap
width (1.6 um) apart, which gives 660 feed points on VDD and 640 on VSS. The
points are written by scripts/power_sources.py into the [power] table of the
top's sign-off configuration. The chip team must confirm the pitch and the
landing, and must hold the supply at these points to the nominal voltage,
because the whole 3% is spent inside the block. Nothing of it is left for
the chip's grid, its bumps or its package.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - dps_tile
     - 1%
     - 0.87%
     - 0.93%
     - sign-off of the tile's ECO result (Tile clock tree and routing, ECO on
       the routed tile)
   * - saola_dps, with each tile's 8.79 mW
     - 2%
     - 1.48%
     - 1.39%
     - sign-off of the top in make signoff of commit c701778 (1.41% and
       1.38% in make signoff of commit c80f0e3)

Both rails are within the top's share, and with the tile's own drop within
the 3% (1.48% + 0.93% at most). The worst VDD point is a clock gate of the
top (clk_gate_120 at 189.6, 293.5 um), and the worst VSS point a clock
buffer at (188.1, 330.5 um) (make signoff of commit c701778).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Drives
   * - clk
     - clk, south edge
     - 943 ps
     - everything but the ring node and the write side of the configuration
       crossing
   * - ring_clk
     - ring_clk, west edge
     - 5 ns, asynchronous to clk
     - the ring node and the write side of the crossing
   * - clk and ring_clk in shift
     - both
     - 10 ns
     - scan shift

Sign-off drives both clock ports from a BUFx4_ASAP7_75t_R and applies 28 ps
of setup and 8 ps of hold uncertainty. Paths between clk and ring_clk all end
in two-flop synchronizers or in data that one of them qualifies. They are
bounded to one clk period with the clock latencies left out, and their hold
checks are false paths. The chip needs no relation between the two clocks.

The top's clock tree was measured on the final database built after release
1.1 (make clock-report in make signoff of commit c701778) with its
extracted SPEF. Insertion is the arrival of the rising edge at a register's
clock pin, midway between early and late. Release 1.1 read 592.9 to 638.0 ps
for clk and 185.0 to 198.2 ps for ring_clk at SS.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion at the top's registers (ps)
     - skew, all / port-path registers (ps)
     - ring_clk insertion (ps)
   * - SS
     - 573.9 to 633.0, mean 611.1
     - 59.0 / 39.7
     - 186.4 to 199.6
   * - FF
     - 349.1 to 388.5, mean 371.5
     - 39.4 / 31.1
     - 105.9 to 116.0

The chip balances saola_dps by the clock tree path of its Liberty files.
That path runs from the clock port to the registers that the ports are
timed with (the port-path registers: those whose data comes from an input
or reaches an output, with scan_en held at 0 as in func). A tile on such a
path counts through the tile's own clock tree path, from its views. The
flow's model writer stops at the tile clock pins, about 200 ps short at SS,
so make handoff sets the path from the same measurement that the clock
report makes (scripts/port_insertion.tcl): the early arrival of the earliest
such register is the minimum and the late arrival of the latest the maximum,
with the clock ports driven by their BUFx4 as in sign-off.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk rise (ps)
     - clk fall (ps)
     - ring_clk rise (ps)
     - ring_clk fall (ps)
   * - SS
     - 537.5 to 675.1
     - 592.7 to 746.8
     - 173.4 to 204.8
     - 193.1 to 225.9
   * - TT
     - 408.8 to 513.1
     - 434.4 to 544.1
     - 125.3 to 148.4
     - 133.8 to 157.6
   * - FF
     - 333.7 to 423.2
     - 345.3 to 441.5
     - 98.9 to 117.6
     - 101.8 to 121.0

These are the values of make handoff at commit c701778 on the databases
of make signoff of commit c701778. clk reaches 3,247 port-path registers,
twelve of them tile clock pins, and ring_clk 82, as in release 1.1. The
clock tree is new, so every value moved: release 1.1 gave clk 547.3 to
690.6 ps and ring_clk 172.3 to 203.3 ps (rise at SS). The load check compares each value in both files of each
corner with the clock report's port_insertion line of that corner and fails
beyond 0.1 ps. On the release 1.0 Liberty (371.3 to 415.6 ps rise at SS) it
fails, as it must (``make handoff-check-bad-clock``).

The hand-off SDC gives the same arrivals at one reference register for each
corner: at SS in func, clk reaches it 572.5 ps early and 649.6 ps late, and
at FF 348.0 ps early and 394.9 ps late (make handoff at commit c701778;
579.0 / 657.1 ps and 352.3 / 399.3 ps in release 1.1). The reference is
the register nearest the mean arrival, so it can change with each build. A neighbour's
register clocked earlier than ours gains the difference in setup on our
inputs and loses it in hold, and on our outputs it loses the difference in
setup. Our own port-path registers spread over 39.7 ps at SS (33.5 ps in
release 1.1). Sign-off timed each port path with its own register's
arrival, so that spread is covered inside the block, and its clocks check
passed with a port skew of 21.9 ps (make signoff of commit c701778;
19.3 ps in release 1.1).

Port budgets
------------

Every budget counts from the mean clock arrival at our registers. The
minimum delay is 0 ps at every port, so a neighbour's output may change no
earlier than that clock edge, and ours change no earlier either. In shift
every port gets a fifth of the 10 ns period. Sign-off drives each input from
the cell named below and loads each output with the capacitance named.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Func (ps)
     - Shift (ps)
     - Driver or load
   * - src_valid, src_data[127:0], volt_ready
     - in
     - clk
     - 330
     - 2000
     - BUFx2_ASAP7_75t_R
   * - src_ready, volt_valid, volt_data[127:0]
     - out
     - clk
     - 330
     - 2000
     - 4 fF
   * - step_start, rst_n
     - in
     - clk
     - 520
     - 2000
     - BUFx4_ASAP7_75t_R
   * - step_done
     - out
     - clk
     - 520
     - 2000
     - 8 fF
   * - ring_rst_n, ring_in_data[15:0], ring_in_strobe
     - in
     - ring_clk
     - 2250
     - 2000
     - BUFx4_ASAP7_75t_R
   * - ring_out_data[15:0], ring_out_strobe
     - out
     - ring_clk
     - 2250
     - 2000
     - 8 fF
   * - scan_en, scan_in[14:0]
     - in
     - clk
     - 188.6
     - 2000
     - BUFx4_ASAP7_75t_R
   * - scan_out[14:0]
     - out
     - clk
     - 188.6
     - 2000
     - 8 fF
   * - scan_in[15]
     - in
     - ring_clk
     - 1000
     - 2000
     - BUFx4_ASAP7_75t_R
   * - scan_out[15]
     - out
     - ring_clk
     - 1000
     - 2000
     - 8 fF

In func, scan_en is held at 0 by case analysis, so its budget there times
nothing. src_ready, volt_valid and step_done are each the AND of two
registers (saola-dps interface, first section), and every other output is
driven from a register.

The stream paths are the tight ones. At SS (0.63 V, 100 C) with 5% derate,
the boundary-exchange block must meet these on each of the 330 ps paths:

- On src_valid, src_data and volt_ready, its register's clock-to-output, its
  logic, its driver and the wire must reach our pin within 330 ps of the
  clock edge at our registers. Its driver must be at least as strong as a
  BUFx2_ASAP7_75t_R at the pin.
- On src_ready, volt_valid and volt_data, its wire, logic and setup, plus any
  lateness of its clock against ours, must fit in 330 ps before the next edge.
  The load on each of our stream outputs must stay within 4 fF, wire and gate
  together, which is about 20 um of wire at the platform's estimate of
  0.17 fF per um.
- On every stream pin, hold must be met on its side with our data changing no
  earlier than our clock edge.

Reset, configuration and steps
------------------------------

Resets are synchronous and active low. rst_n must be held low for at least 32
clk cycles and ring_rst_n for at least 8 ring_clk cycles, alone or together,
with both clocks running and the ring_clk period between one and 5.3 clk
periods (saola-dps specification, Clocks, resets and modes, and Configuration
crossing and reset lengths). Each reset is registered at its port. From the
cycle after the first clk edge that samples rst_n low through the cycle after
it rises, src_ready, volt_valid and step_done are low, and the first source
word can be taken in the second cycle after rst_n rises. ring_out_strobe
behaves alike for ring_rst_n and ring_clk (saola-dps interface, Reset at the
ports). A reset of either domain alone empties the configuration crossing on
both sides. The coefficient stores survive rst_n.

The configuration is loaded over the ring, a daisy chain on ring_clk. A packet
is exactly three words with the strobe high (header, address and data), and
packets are separated by at least one cycle with the strobe low. The target
node sets TAKEN in the header, and ACCEPTED with it when the 16-entry crossing
has room for the write. The host must repeat every write whose packet returns
without ACCEPTED (saola-dps interface, Configuration ring). Writes are applied
only between steps, in the order accepted. A group of writes that must not
straddle a step start, such as the two halves of a coefficient word, is
bracketed by setting and clearing CONTROL.HOLD (saola-dps specification,
Configuration writes). After rst_n the host reloads the topology and CONTROL
and repeats every write sent after the start of the step before the last one,
since a write sent just before a step start can wait in the crossing through
that step.

A step is requested by step_start and ends with a one-cycle pulse on
step_done. With the block idle and ready it takes N^2 + 2N + 28 cycles from
the cycle in which step_start is sampled, 108 at N = 8 (saola-dps
specification, Step timing at the ports). A step starts only when the source
buffer holds all 3N = 24 words of the step, the voltage buffer is empty, the
crossing is empty and HOLD is 0 (saola-dps specification, Step start
condition). A step_start during a step starts the next one, and one that
meets a pending request is merged with it. The testbench's sustained
workload measured 108 cycles a step in the sign-off runs of both levels,
against the limit of 128.

Scan
----

Every flop is scanned, through sixteen chains from scan_in[15:0] to
scan_out[15:0] (saola-dps specification, Scan).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 11, chain k through the four chains of tile k
     - clk
     - 4,310 each
   * - 12 to 14
     - clk
     - 3,244, 3,240 and 3,222 (9,706 in all)
   * - 15
     - ring_clk
     - 695

A chain never mixes clocks, so there are no lockup latches. scan_en is 1 in
shift and 0 in functional operation, and also enables every clock gate. In
shift the tester runs clk and ring_clk at 10 ns, and scan_in and scan_out are
timed at 2 ns from the clock edge. Sign-off holds scan_en at its value in
each mode, so it times no path from it. make scan-en-timing times scan_en
flat on the final netlists and SPEF of both levels in shift, with 2 ns from
the clock edge at the port against clk and against ring_clk, to all
64,395 SE pins of the scan flops and clock gates (make signoff of commit
c701778):

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest arrival at an SE pin, from the clock edge, in the top / in a tile
     - Worst setup slack
     - Worst hold slack
   * - SS
     - 5,122.9 / 5,474.3 ps
     - +4,963.9 ps
     - +64.3 ps
   * - FF
     - 4,079.1 / 4,315.0 ps
     - +5,966.1 ps
     - +21.7 ps

The latest arrivals include the port's 2 ns, so scan_en settles at every SE
pin within 3.5 ns (3,474 ps into tile 9, 3,123 ps in the top) of the port at SS, and the tester must change it no later
than 2 ns after a clock edge. There is no test mode beyond scan_en. A
capture cycle is functional operation with scan_en at 0, which the
functional timing covers at any period of 943 ps or longer. The scan shift
simulation passed every pattern through every chain of the signed-off top and
tile (make scan-shift-top and make scan-shift-tile in make signoff of commit
c701778, with the lengths above).

Power
-----

At the workload with clk at 943 ps, sign-off read 8.79 mW for one tile (Tile
clock tree and routing, Sign-off of the routed tile) and 129.70 mW for the
block, of which 24.18 mW in the top's own cells (make signoff of commit
c701778; 129.51 mW for release 1.1 in make signoff of commit fb5b292). That is 185 mA a rail at 0.7 V.

We analysed static IR drop only. There was no dynamic IR drop or simultaneous
switching analysis, no electromigration or current density check, no crosstalk
or signal integrity analysis. The top's timing models are checked against
the block timed from its netlist and SPEF at every port (Hand-off views),
and the tile's only through the top: our own flat timing of both levels'
netlists with their SPEF agrees with sign-off's timing through the tile
models (Top routing, Flat timing), to within 1.4 ps. The Liberty files list VDD and VSS as plain inputs without
pg_pin groups, since the flow's model writer gives them so. The load check
compares them with the LEF's supply pins and reports them.

Open items
----------

Both levels of the top built after release 1.1 are signed off (SIGNOFF PASS
at dps_tile, 29 checks, and at saola_dps, 30 checks, in make signoff of
commit c701778): setup +29.2 ps at SS, hold +9.6 ps at FF, worst slew
286.5 ps, drop 1.48% VDD and 1.39% VSS, 129.70 mW at the workload. Release
runs were not made on these databases, and the views of make handoff at
commit c701778 are written from them.

Both levels of release 1.1 are signed off (SIGNOFF PASS at dps_tile and at
saola_dps_sat in make signoff of commit fb5b292, and in the release runs,
Release runs). The project's pending list holds one item, the frozen
check's figures, which signoff's record cannot hold. Release 1.0.1 was
signed off the same way (make signoff of commits c80f0e3 and 807f7f5). The
top's drc was judged on the 304 windows that sign-off draws of its 1,520;
markers in the 17 rule classes that stock blocks break too are not judged
there.

Release 1.1 leaves these open:

- The ECO kept the release's wires but for 505 nets: the 460 that the
  change touched, 35 held nets whose wires ran over or beside new flops' M2 shapes,
  and 10 held nets left in faults after a round of its router. Untouched
  paths kept their slack to within 2 ps (setup at SS +21.90 ps against
  +21.54 ps, hold at FF +8.83 ps against +9.84 ps). Port timing at the
  block's boundary is that of the views of release 1.1, which were written
  from the ECO's database.
- The block's worst hold at FF is +3.8 ps, on a new path inside the top
  (u_broadcast/sat_first[11] to u_cfg_regs/sat_harmonic[11]); it does not
  reach a port.
- A read accepted in the first ring_clk cycles of rst_n can return a mix of
  values from before and after the reset (design review, EW1), and a write
  there can be refused as full with the crossing empty (EW3). Both are
  fixed after release 1.1.

The views of release 1.0.1 leave these open:

- The top's timing models are shifted to the block's timing at the hand-off
  SDC's drive and load. Their table slopes are the model writer's, so a port
  driven or loaded far from that SDC is timed with the shift as measured.
- The models must be read as a pair (-max and -min). Read alone, the late
  file is optimistic in hold at the outputs by more than the 156.9 ps found
  at step_done at SS.
- A chip flow on OpenROAD must create the OVERLAP layer itself before it
  reads the abstract, as the load check does.
- scan_en reaches every scan flop through a chain of repeaters, not a
  tree; its arrivals are given in Scan.
