saola-dps specification
=======================

saola-dps solves one network subsystem of a real-time grid simulator in the
dynamic-phasor domain. Twelve identical tiles each hold one harmonic (index 0
to 11) of every node. A step sequencer in the top drives all twelve in
lockstep with one decoded operation a cycle. In each time step the block takes
the source injections of every node and harmonic, solves the network for the
new node voltages, updates the branch history sources and the cross-harmonic
coupling terms, and streams the voltages back. The block is an ASAP7 hard
macro on a 943 ps core clock.

The ports and registers are specified in the interface notes (saola-dps
interface, all sections). This document gives the arithmetic, the step
algorithm and its schedule, the units, the clocks and resets, and the
floorplan.

Parameters
----------

NODES (N in this document) is the one size parameter, set in the RTL package.
A subsystem has N nodes, exactly N branch slots and one converter terminal.
Unused branch slots have both ends at ground and zero coefficients.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - N = 6
     - N = 8
   * - register file entries
     - 4N
     - 24
     - 32
   * - coefficient words
     - 24 + N(N+1)/2 + 2N
     - 57
     - 76
   * - MAC operations a step
     - N^2 + 2N + 12
     - 60
     - 92
   * - cycles a step (step_start to step_done)
     - N^2 + 2N + 28
     - 76
     - 108
   * - limit on cycles a step
     - 16N
     - 96
     - 128
   * - source and voltage words a step
     - 3N
     - 18
     - 24

The trial synthesis set N = 8. The tile gave 22,183 cells at N = 6 and 25,257
at N = 8, and the placed tile at N = 8 holds 24,367 cells, before the clock
tree and hold repair. N = 8 is the largest accepted size and comes nearest the
planned 27,000 cells, so the planned tile size stands at about 25,000 to
27,000 cells, and no logic was added to reach it. The run records give the
counts (trial synthesis, tile placement).

The top's own logic came to 26,787 cells at its first synthesis at N = 8,
against about 14,000 planned. Most of it is storage that the step needs: the
source buffer (3N words of 128 bits), the voltage buffer (N nodes of 384 bits)
with their read multiplexers, and the per-tile broadcast and return stages.
The planned top size is therefore corrected to about 27,000 cells.

Number formats
--------------

- A data value is 16-bit two's complement with 12 fraction bits (range
  -8.0 to 8.0 - 2^-12).
- A coefficient is 16-bit two's complement with 14 fraction bits (range -2.0
  to 2.0 - 2^-14).
- A complex value is 32 bits, real part in bits [15:0] and imaginary part in
  bits [31:16]. Complex coefficients use the same packing.
- A product of a coefficient and a data value is exact, 32 bits with 26
  fraction bits.
- The MAC sums products in a 40-bit two's complement accumulator with no
  intermediate rounding. At most 24 products enter one sum, so the
  accumulator cannot overflow.
- A MAC result is the accumulator shifted right by 14 bits, rounded to
  nearest with ties to even, then saturated to 16 bits. The rounding looks at
  the 14 dropped bits. It rounds up when they exceed 2^13, and also when they
  equal 2^13 and the kept value is odd.
- The add unit forms a + b or a - b on each part at 17 bits and saturates the
  result to 16 bits.
- Saturation clamps to 32767 or -32768. Every saturation of a written MAC
  result or of an add result raises the tile's sat_flag for one cycle.

Complex multiply and matrix mode
--------------------------------

A MAC operation takes one data value v and one coefficient. In complex mode
the coefficient c is one word and the operation adds c v::

    re += c.re * v.re - c.im * v.im
    im += c.re * v.im + c.im * v.re

In matrix mode the coefficient is a real 2 x 2 matrix held in two words. The
even word holds k11 in bits [15:0] and k12 in bits [31:16]. The odd word
holds k21 in bits [15:0] and k22 in bits [31:16]. The operation adds::

    re += k11 * v.re + k12 * v.im
    im += k21 * v.re + k22 * v.im

Matrix mode exists because the coupling between harmonics carries conjugate
terms. A switching function's harmonic k+l acting on harmonic l gives a term
in conj(V[l]), and harmonic 0 must stay real. No complex coefficient can form
a conjugate.

Register file map
-----------------

Each tile holds 4N complex entries. The address is 5 bits.

.. list-table::
   :header-rows: 1

   * - Entries
     - Address
     - Content
   * - V[i]
     - i
     - node voltage
   * - I[i]
     - N + i
     - node injection for the solve, then branch voltage v(b) in I[b]
   * - H[b]
     - 2N + b
     - branch history source
   * - C[i]
     - 3N + i
     - injection carried to the next step

Every entry is cleared to zero by rst_n.

Coefficient store map
---------------------

The store holds 24 + N(N+1)/2 + 2N words of 32 bits. The word address is 7
bits. The store is written 16 bits at a time. Half address 2w + h selects
bits [15:0] (h = 0) or [31:16] (h = 1) of word w. The read port returns 64
bits, words 2r and 2r+1 for row r.

.. list-table::
   :header-rows: 1

   * - Words
     - Word address
     - Content
   * - K[m], m = 0 to 11
     - 2m (k11, k12) and 2m + 1 (k21, k22)
     - coupling matrix for the converter phasor m hops upstream
   * - Z[i][j], j <= i
     - 24 + i(i+1)/2 + j
     - symmetric inverse admittance matrix, complex
   * - A[b]
     - 24 + N(N+1)/2 + b
     - companion coefficient on the branch voltage, complex
   * - B[b]
     - 24 + N(N+1)/2 + N + b
     - companion coefficient on the history source, complex

The coefficients survive rst_n. They are never reset, so a coefficient that
has never been written holds an unknown value.

Topology
--------

The topology is held in the top's configuration registers and is the same for
every harmonic. Branch b runs from node p(b) to node q(b). A node index of N
or more means ground. The converter terminal is node conv, which must be less
than N. After rst_n every branch has both ends at ground and conv is 0.

One step
--------

Tile k holds harmonic k. S[i] is the source injection of node i at that
harmonic. A step computes, in this order of effect:

1. Assembly. I[i] = S[i] + C[i] for every node (add unit).
2. Solve. V[i] = sum over j of Z[i][j] I[j] (MAC, one row per node, the
   converter's row first).
3. Coupling. C[conv] = K[0] V[conv] + sum over m = 1 to 11 of K[m] W[m], all
   in matrix mode in one accumulation. W[m] is V[conv] of tile (k - m) mod 12,
   which reaches tile k on the neighbor ring after m shifts.
4. History. I[b] = V[p(b)] - V[q(b)] (add unit, a ground end reads 0), then
   H[b] = A[b] I[b] + B[b] H[b] (MAC, two products in one accumulation), for
   b = 0 to N - 1.
5. Injection. C[i] = 0 for every node but conv (add unit, written before
   step 3's result). Then for b = 0 to N - 1 in order, C[p(b)] = C[p(b)] -
   H[b] and then C[q(b)] = C[q(b)] + H[b], each saturated, skipping a ground
   end.
6. Readout. V[i] of every node leaves the tile and is streamed out.

K[0] carries the converter's coupling of harmonic k to itself, including the
conjugate term conj(V[k]) from the switching function's harmonic 2k. The
reference model computes exactly this order, and each add result is
saturated before it is used again.

Tile pipeline
-------------

An operation is broadcast from the sequencer, registered at the tile edge (D)
and executed in the stages below. Cycle r is the operation's read cycle (R).

.. list-table::
   :header-rows: 1

   * - Cycle
     - MAC path
     - Add path
   * - r - 1
     - D: operation and src_value registered at the tile edge
     - same
   * - r
     - R: read port 0 or neighbor register, coefficient read
     - R: read ports 1 and 2, or src_value, or zero
   * - r + 1
     - M1: four 16 x 9 and four 16 x 8 partial products
     - M1: add or subtract, saturate, with the own forward
   * - r + 2
     - M2: products combined into one carry-save pair per part
     - result on write port 1, visible to every read through the bypass
   * - r + 3
     - A: 40-bit accumulate
     -
   * - r + 4
     - S: round and saturate
     -
   * - r + 5
     - result on write port 0, visible to every read through the bypass
     -

The register file writes at the end of the cycle in which a write port
presents its data, and each read port returns that data in the same cycle
(full bypass). If both write ports name one entry in one cycle, write port 1
(the add unit) wins on the entry and on the bypass. The sequencer never
issues that.

Hazard distances
~~~~~~~~~~~~~~~~

The distance is the number of cycles from the read cycle of the producing
operation to the read cycle of the consuming one.

.. list-table::
   :header-rows: 1

   * - Producer
     - Consumer
     - Least distance
     - Path
   * - MAC (last operation of a sum)
     - any read
     - 5
     - write port 0 bypass
   * - add
     - the next add operation
     - 1
     - add unit's own forward into M1
   * - add
     - any read
     - 2
     - write port 1 bypass
   * - any read of an entry
     - a later write to it (write after read)
     - the write's port must present its data after the read cycle
     -

The own forward compares each add operand's read address with the write
address of the add operation one cycle ahead. On a match the M1 stage takes
that operation's result in place of the registered operand. Distance 1 from a
MAC result, or distance 2 to 4 from a MAC result, is never issued.

Neighbor register
~~~~~~~~~~~~~~~~~

The neighbor register loads from read port 3 (op_nbr_load) or shifts from
nbr_in (op_nbr_shift) at the end of the read cycle, and drives nbr_out. A hop
is one cycle, from the register of tile k - 1 to that of tile k, with no
register in the top. The MAC takes the neighbor register as its data operand
when op_mac_nbr is set.

Sequencer program
-----------------

The program is a fixed schedule for a given N. Cycle t counts read cycles in
the tiles from the first operation of the step (t = 0). Rows are solved in
row order n(0) = conv, then the other nodes in ascending order. P = N^2 + 2
is the first coupling operation and Q = P + 12 the first history operation.

.. list-table::
   :header-rows: 1

   * - Cycle t
     - Unit
     - Operation
   * - j, for j = 0 to N - 1
     - add
     - I[j] = src + C[j] (src_value of node j)
   * - N + x, for x = 0 to N - 2
     - add
     - C[i] = 0 + 0, for the x-th node i other than conv, ascending
   * - 2 + rN + j, for r, j = 0 to N - 1
     - MAC
     - Z[n(r)][j] I[j]; first at j = 0, last at j = N - 1 writes V[n(r)]
   * - rN + N + 6, for r = 0 to N - 1
     - read port 3
     - readout of V[n(r)]; at r = 0 also loads the neighbor register
   * - P
     - MAC
     - K[0] V[conv], matrix mode, first
   * - P + m, for m = 1 to 11
     - MAC
     - K[m] times the neighbor register, matrix mode; last at m = 11 writes
       C[conv]
   * - P to P + 10
     - neighbor
     - shift
   * - P + 4 + b, for b = 0 to N - 1
     - add
     - I[b] = V[p(b)] - V[q(b)]
   * - Q + 2b
     - MAC
     - A[b] I[b], first
   * - Q + 2b + 1
     - MAC
     - B[b] H[b], last, writes H[b]
   * - Q + 2b + 6
     - add
     - C[p(b)] = C[p(b)] - H[b], unless p(b) is ground
   * - Q + 2b + 7
     - add
     - C[q(b)] = C[q(b)] + H[b], unless q(b) is ground

Each distance in this table meets the hazard table:

- The first solve row reads I[j] at 2 + j, two cycles after its assembly.
- V[conv] is usable at N + 6, long before the coupling needs it at P.
- The last solve row reads I[b] at P - N + b. The branch voltage is written
  into I[b] at P + 6 + b, after that read. Every V row is usable by P + 4.
- I[b] is usable at P + 6 + b, before the history reads it at Q + 2b.
- The coupling result C[conv] is usable at P + 16. The first injection reads
  C at Q + 6 = P + 18.
- H[b] is usable at Q + 2b + 6, the cycle of its first injection. The second
  injection of a branch, and the first injection of the next branch, may
  name the node just written. The add unit's forward serves distance 1 and
  the bypass distance 2. A feeder (q(b) = p(b+1)) and a star (every branch on
  one node) depend on both.
- The clears of step 5 are written by cycle 2N, after the assembly has read C.

The last write of a step is the injection of branch N - 1 at Q + 2N + 7 =
N^2 + 2N + 21. Tile activity therefore spans N^2 + 2N + 22 cycles.

Step timing at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

Let c0 be the cycle in which step_start is high and is sampled, with the block
idle and ready. The port register holds it in c0 + 1, when the sequencer
decides to start (cycle s = c0 + 1). The operation for t = 0 is in the
sequencer's output register in s + 2 and in the two broadcast stages in s + 3
and s + 4. The tile's D register holds it in s + 5, which is its read cycle,
so t = 0 is cycle s + 5.

- The source buffer reads node j in s + 1 + j and its output register feeds
  the same two broadcast stages, so src_value of node j reaches the tile with
  its assembly operation.
- A readout at cycle t lands in the tile's volt_value register in s + 6 + t,
  passes two return stages and is written into the voltage buffer at the end
  of s + 8 + t.
- step_done is high for one cycle, in the cycle after the last write of the
  step: s + 5 + N^2 + 2N + 22. That is N^2 + 2N + 28 cycles after c0.

The sequencer is busy from s to the cycle in which step_done is high. A
request that is pending then can start the next step in the following cycle.
The back-to-back workload in the testbench measures this figure as
step_cycles.

Step start condition
~~~~~~~~~~~~~~~~~~~~

A step starts in a cycle in which all of these hold:

- a start request is pending (a step_start that was recorded and not yet
  used);
- the sequencer is idle;
- the source buffer holds the whole step (3N words);
- the voltage buffer is empty;
- the configuration crossing is empty on the clk side and not cleared, and no
  write is being applied in that cycle;
- the HOLD bit of the CONTROL register is 0.

step_start is recorded in every cycle in which the internal reset is
deasserted. A step_start that arrives while a request is already pending is
merged with it and sets the sticky status bit START_MERGED. A step_start
during a step is recorded as pending and starts the next step as soon as the
conditions allow.

Configuration writes
--------------------

The configuration ring delivers writes to the configuration crossing. The clk
side pops at most one write a cycle, and only while the sequencer is idle. A
popped write is applied to a top register at the end of the next cycle, or
reaches the coefficient store of the addressed tile through the broadcast and
is written there before the read cycle of any operation of a later step.
Writes are therefore applied only between steps. A write that reaches the clk
side during a step waits in the crossing until step_done. The host must not
keep the ring busy with writes without pause, because a step cannot start
until the crossing is empty.

A coefficient update that spans several writes (the two halves of a word, or
a set of words) can fall on both sides of a step start. The host sets the HOLD
bit before such a group and clears it after the last write of the group. The
writes pass the crossing in order, so no step starts between the first and
the last write of the group. The host also sets HOLD to read and clear the
saturation status without losing a bit (saola-dps interface, Saturation
record).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - clk
     - 943 ps
     - everything but the ring node and the write side of the crossing
   * - ring_clk
     - 5 ns, asynchronous to clk
     - the ring node and the write side of the crossing
   * - clk and ring_clk in shift mode
     - 10 ns
     - scan shift

The modes are func (scan_en = 0) and shift (scan_en = 1, both clocks at
10 ns). A scan chain never mixes clocks, so no lockup latch is needed.

The function holds with clk at 943 ps or slower and ring_clk at 5 ns or
slower. The resets behave as specified only with the ring_clk period between
one and 5.3 clk periods, and their lengths and the mirror's age are given for
the rated periods.

Resets are synchronous and active low. rst_n serves clk and ring_rst_n serves
ring_clk. Each is registered at its port, and the logic behind it sees the
registered copy, so the logic leaves reset one cycle after the port rises.
The ring node also drops a word that arrives in any cycle with the ring_rst_n
port low.
The tiles get rst_n through two more register stages of the broadcast and a
register at the tile edge. src_ready, volt_valid and step_done are masked by
a copy of the port register kept beside each output, so they are low from
the cycle after the first clk edge that samples rst_n low. The rst_n port's
budget leaves no time to reach them directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_n alone
     - Every register file entry is cleared (all entry clock gates are enabled
       during reset). The topology, CONTROL, the clk-side status bits
       (SAT_HARMONIC among them) and the mirror's snapshot return to their
       reset values. The source and voltage buffers are emptied, the pending
       start request is dropped, and a step in progress is abandoned without
       step_done. The crossing is emptied on both sides, and writes that were
       in it are discarded, and so is a write popped in the cycle in which
       rst_n is first low. The snapshot and the crossing's read pointer are
       cleared only once the ring side sees the reset (Configuration crossing
       and reset lengths). The ring node refuses writes while it sees rst_n,
       and reads until the mirror's first copy after the reset. The
       coefficient stores and the ring side's other contents are kept.
   * - ring_rst_n alone
     - The ring node stops forwarding (ring_out_strobe is 0) and loses any
       packet in progress. The crossing is emptied on both sides and writes
       that were in it are discarded. The ring-side status bits and the
       mirror return to their reset values, and reads are refused until the
       mirror's first copy after the reset. The clk side (SAT_HARMONIC
       included), the tiles and a step in progress are unaffected.
   * - both
     - The union of the two.

After rst_n the host reloads the topology and CONTROL, and repeats every write
that it sent after the start of the step before the last one, since a write
sent just before a step start can wait in the crossing through that step.
Coefficients applied before that are kept. After ring_rst_n alone the host
repeats every write that it sent after the start of the step before the last
one, for the same reason.

Configuration crossing and reset lengths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing is a 16-entry asynchronous FIFO of 32-bit writes (16-bit address
and data). Its pointers are 5-bit Gray counts, each passed to the other side
through a two-flop synchronizer. The storage is written in ring_clk and read
by the clk side through a multiplexer selected by the clk-side read pointer.

Each side is cleared (pointer at zero, no push or pop) while its own reset or
the synchronized image of the other side's reset is asserted. Each side sends
the image of its own reset only, from a register of its own clock, so neither
side can hold the other in reset.

The write pointer is cleared one ring_clk cycle after the ring side's reset
image register asserts. The clk side therefore sees the ring reset before it
sees the pointer move, and never compares a cleared write pointer with an old
read pointer. A synchronizer pair can differ by one clk cycle, against a
ring_clk period of 5.3 clk cycles. Writes are refused from the first cycle of
ring_rst_n.

rst_n has the opposite hazard, because the ring side reads state of the clk
side: the read pointer, the snapshot and the acknowledge. Cleared as soon as
the clk side sees rst_n, the read pointer could reach the ring side before
the reset image and read as a full crossing, and a copy could take a snapshot
half cleared. Pops and snapshot loads therefore stop from the port register,
but the three are cleared only from the 20th clk edge after the edge that
first samples rst_n low (edge 0). The image register asserts at edge 1, and
the ring side sees it by 16.9 cycles after edge 0 (10.6 for its synchronizer
and 5.3 for one late resolution), so it takes nothing from the clk side by
then. The 3.1 cycles left over cover the snapshot's paths into the mirror.
The clear is a shift register of 19 flops, so it is defined after 19 cycles
of reset whatever it held before.

The minimum lengths cover the round trip through the far side.

.. list-table::
   :header-rows: 1

   * - rst_n alone, in clk cycles
     - Worst case
   * - port register
     - 1
   * - clk reset image register
     - 1
   * - ring synchronizer: up to one ring_clk period to the first sampling
       edge, one more to the second flop
     - 10.6
   * - write pointer cleared at the next ring_clk edge
     - 5.3
   * - write pointer back through the clk synchronizer
     - 3
   * - sum
     - 20.9
   * - margin for one late synchronizer resolution on each side
     - 6.3
   * - write pointer cleared on both sides
     - 27.2

.. list-table::
   :header-rows: 1

   * - rst_n alone, read pointer, in clk cycles from edge 0
     - Worst case
   * - read pointer cleared
     - 20
   * - ring synchronizer, with one late resolution
     - 15.9
   * - read pointer cleared on the ring side
     - 35.9
   * - ring side stops seeing the reset, at the earliest (L cycles of rst_n,
       port register, image register, one ring_clk period)
     - L + 6.3
   * - minimum rst_n
     - 32 (L of 29.6 or more, and 27.2 above, rounded up)

.. list-table::
   :header-rows: 1

   * - ring_rst_n alone, in ring_clk cycles
     - Worst case
   * - port register
     - 1
   * - ring reset image register
     - 1
   * - clk synchronizer and read pointer clear (4 clk cycles)
     - 0.8
   * - read pointer back through the ring synchronizer
     - 3
   * - sum
     - 5.8
   * - margin for one late synchronizer resolution
     - 1.2
   * - minimum ring_rst_n
     - 8 (7.0 rounded up)

Shorter pulses are outside the specification.

Clock gates
~~~~~~~~~~~

Clock gates are instantiated in the RTL through dps_clock_gate, with the test
enable on scan_en. Each register file entry has its own gate, enabled by a
write to the entry or by reset. Each 16-bit half of a coefficient word has its
own gate, enabled by a configuration write to it. The gate's cell is chosen
for its load, because sign-off allows 60 ps of clock-pin slew at the typical
corner. An ICGx1 on 32 flops gives 135 to 205 ps. We use ICGx5 on a register
file entry and ICGx3 on a coefficient half.

Scan
~~~~

Every flop is scanned. The tile has four chains (scan_in[3:0],
scan_out[3:0]). The top has sixteen. Chain k (k = 0 to 11) runs through the
four chains of tile k in order. Chains 12 to 14 hold the top's clk registers
and chain 15 its ring_clk registers. No chain ends on the first stage of a
synchronizer.

Units
-----

Tile (dps_tile)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Content
   * - dps_tile_ctrl
     - registers the operation, src_value, the configuration write and reset
       at the tile edge; carries the control of each operation down its
       pipeline; valid bits are reset
   * - dps_regfile
     - 4N entries of 32 flops, 4 read ports with full bypass from both write
       ports, 2 write ports, one clock gate per entry, cleared by reset
   * - dps_cmac
     - four multipliers split into eight 16 x 9 and 16 x 8 partial products,
       two carry-save pairs, two 40-bit accumulators, round and saturate
   * - dps_cadd
     - complex add or subtract with saturation and its own forward
   * - dps_coef_store
     - coefficient words in flops, written 16 bits at a time, one 64-bit read
       port, one clock gate per half
   * - dps_neighbor
     - the 32-bit neighbor register

Read port 0 feeds the MAC's data operand, ports 1 and 2 the add unit, and port
3 the readout and the neighbor load. Write port 0 takes MAC results and write
port 1 add results.

Top (saola_dps)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Content
   * - dps_sequencer
     - start condition, program cycle counter, the program of this
       document, step_done
   * - dps_broadcast
     - two equal-latency stages for operations, source values and
       configuration writes to the tiles (the second stage one copy a tile),
       two return stages for voltages and saturation flags; the first stage's
       twelve flags also set SAT_HARMONIC
   * - dps_src_buffer
     - 3N words of 128 bits, filled from the stream, read a node (384 bits) a
       cycle
   * - dps_volt_buffer
     - N nodes of 384 bits, written a node a cycle, sent as 3N words; the
       words shift toward a two-word output queue (design review, LR1), each
       node's words on a shift enable register of their own (LR2)
   * - dps_ring_node
     - ring_clk: one-word pass-through, packet decode, write acceptance,
       overflow bit, status mirror and its valid flag
   * - dps_cfg_cdc
     - the configuration crossing and its resets
   * - dps_cfg_regs
     - CONTROL, CONVERTER, BRANCH, STATUS, SAT_HARMONIC, the coefficient
       write decode and the mirror snapshot
   * - dps_clock_gate, dps_sync
     - the ICG wrapper and the two-flop synchronizer

Status mirror
~~~~~~~~~~~~~

Reads on the ring are answered in ring_clk from a mirror of the clk
registers. The clk side copies its readable registers into a snapshot register
when a request toggle from the ring side arrives through a synchronizer, and
then toggles an acknowledge. The ring side copies the snapshot into the
mirror when the synchronized acknowledge toggles, and toggles the request
again. The snapshot is stable while the ring side copies it. A round trip
takes 3 ring_clk cycles, so a read returns values at most 6 ring_clk cycles
older than the ring_clk edge that takes its data word (7 with one late
resolution on each synchronizer of the handshake), and never a mix of two
snapshots.

rst_n clears the snapshot to the registers' reset values once the ring side
sees the reset, so a copy never takes a snapshot being cleared. The ring node
marks its mirror valid with a flag, which ring_rst_n clears and which stays
clear while the ring side sees rst_n, and it refuses every read until the
mirror's first copy after either reset. The interface notes give the longest
refusal after each reset (saola-dps interface, Reads after a reset).

Main sizes and margins
----------------------

- The crossing holds 16 writes. A write takes four ring_clk cycles on the
  ring (three words and a gap), so the ring delivers at most 128 x 0.943 / 20
  = 6 writes during the longest step. Sixteen leaves room for a group of
  writes held by HOLD.
- The source buffer accepts the next step's 3N words after the assembly has
  read the current step (cycle s + N + 1). At N = 8 the 24 words then have
  about 100 cycles before the next step can start.
- The voltage buffer is full from cycle s + N^2 + 15 and needs 3N cycles to
  drain, which at N = 8 ends by cycle s + 103, before step_done.
- The accumulate loop (40-bit add with a carry-save input) is the tightest
  stage. The register file read with bypass and the operand multiplexer is
  next. Both are single stages that no added register can split without
  changing the hazard distances and the step count.

Power grid
~~~~~~~~~~

Each rail may drop 3% (21 mV at 0.7 V). The tile takes 1% of it and the top
2% (14 mV), and the two add. The twelve tiles draw 8.79 mW each at the
workload (the tile's sign-off run), 105.5 mW in all, and the top's own cells
23.5 mW (the top's first sign-off run), so each rail carries 184 mA.

We assume the chip's bumps on a 40 um grid over the block, VDD and VSS
alternating as on a checkerboard, with a 16 um square landing each. The L
holds 33 VDD and 32 VSS bumps, 5.6 mA a bump, and sign-off feeds each bump's
current into the M9 straps of its net under the landing. The chip team must
confirm the pitch and the landing.

M7, M8 and M9 have a sheet resistance of 0.40 ohm/sq, so the mesh is sized by
its share of each layer:

- M8 and M9: straps of 1.6 um every 10 um for each net (16% of the layer a
  net). With straps every 20 um, the drop analysis of the placed top with the
  tiles' power read 2.1% on VDD and 2.7% on VSS, most of it in M8 and M9
  between the bumps and the far tiles. M8 to M9 vias use a cut pitch of
  0.114 um, which the deck's cut spacing needs.
- M7 over the tiles: straps of 0.544 um every 5.4 um for each net, crossing
  each tile's M6 pins (0.288 um every 10.8 um) with V6 arrays at a cut pitch
  of 0.078 um (the deck wants 45 nm between cuts, and pdngen's default leaves
  34). A tile's 12.6 mA spread over 15 straps and 8 pins a net leaves well
  under 1 mV between M8 and the pins.
- The bands and channels: M1 and M2 rails, M5 straps of 0.12 um and M6
  straps of 0.288 um every 10.8 um as in the tile, and M7 straps of 0.544 um
  every 10.8 um. The top's own cells draw 23.5 mW over the bands, so these
  carry little current. Stacks from M2 straight to M7 were tried first: each
  took a 0.544 um pad on M3 to M6 at every rail, and left scan-enable wires
  no room at the flops' SE pins (runs/top_route.rst).
- The tile grid's halo: 0.7 um on the tiles' north and south sides and
  1.0 um on their east and west sides. The rows of a band end 1.08 um from
  the tiles above and below it, so a halo of 1.0 um cut the M5 straps short
  of the band's outermost rail and left it fed only from the channels, 84 um
  apart. That rail dropped 16.5 mV on VSS in the first sign-off run of the
  rebuilt top (runs/top_closure.rst).

With this grid the same analysis read 1.01% on VDD and 1.26% on VSS, the
worst tile at 1.06%. With the tile's own 0.93% a tile's cells see at most
2.0% of the 3%. The figures of record are the top's sign-off run
(runs/top_closure.rst).

Tile port budgets
-----------------

Every tile port is on clk and meets a register on both sides of the
boundary. The top places the second broadcast stage of each tile, one copy a
tile, and the first return stage next to the tile's bus edge, in its channel or
band. A neighbor hop joins the neighbor register of tile k - 1 to that of tile
k with no register in the top. The tile is built against the budgets below,
and the top is timed by the tile's own timing views, so the budgets only have
to leave each side a fair share of the 943 ps period.

We estimated the outside of each path at SS (0.63 V, 100 C) in RVT, with the
platform's signal wire estimate (32 ohm and 0.17 fF per um):

- A register's clock to output takes about 71 ps (DFFHQNx2).
- A BUFx4 driving 40 um of wire, enough to reach a tile pin from a register in
  a 12 um channel or from the edge of a band, takes about 53 ps.
- A BUFx4 driving 100 um of wire, the longest hop between neighboring tiles,
  takes about 84 ps and raises the capturing flop's setup from 43 ps to 64 ps.
- The top's tree is balanced against the tile's insertion delay, and we allow
  30 ps between the top's registers and the tile's mean clock arrival.

With the 5% derate, a broadcast input spends about 160 ps outside the tile and
a return output about 140 ps. We give each 350 ps, which covers a second
repeater where a band carries a bus past its tile. That still leaves the tile
565 ps from pin to edge register, or from output register to pin, where it needs
about 100 ps.

A neighbor hop is checked in two halves, once in each tile. Let T be the
period, u the setup uncertainty, W the wire between the tiles and S the spread
of clock arrival between two neighboring tiles. The output delay on nbr_out and
the input delay on nbr_in must add up to at least T - u + W + S, so that the
two shares left inside the tiles add up to at most T - u - W - S. With W =
100 ps and S = 30 ps that is 1045 ps, and we give each side 525 ps. Each tile
then has 390 ps for its half of the hop, against about 115 ps for the
register and pin buffer on the nbr_out side and for the pin buffer, load
multiplexer and setup on the nbr_in side.

Scan ports get a fifth of the period, as at the top. In shift mode every port
gets a fifth of the 10 ns shift period. All minimum delays are 0 ps, and hold
on the nets between tiles, which belong to the top, is repaired by the top's
flow.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay in func (ps)
     - Delay in shift (ps)
     - Load or driver
     - Reason
   * - op_*, src_value, cfg_we, cfg_addr, cfg_data, rst_n
     - in
     - 350
     - 2000
     - BUFx4
     - from the tile's second broadcast stage in the next channel or band
   * - volt_value, sat_flag
     - out
     - 350
     - 2000
     - 8 fF
     - to the first return stage in the next channel or band
   * - nbr_in
     - in
     - 525
     - 2000
     - BUFx4
     - half of a hop from the neighbor register of tile k - 1
   * - nbr_out
     - out
     - 525
     - 2000
     - 18 fF (100 um of wire)
     - half of a hop to the neighbor register of tile k + 1
   * - scan_en, scan_in
     - in
     - 189
     - 2000
     - BUFx4
     - a fifth of the period
   * - scan_out
     - out
     - 189
     - 2000
     - 8 fF
     - a fifth of the period

clk has no driving cell, because the timing views would count its delay into
every arc and give the top too much hold margin.

Floorplan
---------

Slots are named (column, row), columns 0 to 3 from west to east and rows 0 to
3 from south to north. Slots (2,2), (3,2), (2,3) and (3,3) are the notch,
left to the boundary-exchange block. A horizontal band between rows 1 and 2
and a vertical band between columns 1 and 2 cross the die and meet at the
notch's inner corner. They hold all top-level logic: the sequencer at the
crossing, the source buffer along the vertical band's north arm behind the
src pins, the voltage buffer along the horizontal band's east arm behind the
volt pins, the ring node at the west end of the horizontal band beside the
ring pins, and the step logic and the clock entry at the south end of the
vertical band. Other channels are plain, at most 12 um wide, and hold only
repeaters and pipeline registers.

Each tile has its bus pins on its south edge. Rows 0 and 1 are flipped to face
north (MX) and rows 2 and 3 face south (R0), so tiles of row 1 and tiles (0,2)
and (1,2) face a band. Rows 0 and 3 face the plain channels between rows 0 and
1 and between rows 2 and 3, which carry their buses and clock branches from
the vertical band. The neighbor pins sit at the two ends of the bus edge, with
flips east to west following the ring.

The ring runs from harmonic 0 to 11 through (0,0) (1,0) (2,0) (3,0) (3,1)
(2,1) (1,1) (1,2) (1,3) (0,3) (0,2) (0,1) and back to (0,0).

The tile is 83.808 x 83.700 um, sized for 58% utilization at N = 8. The
vertical band is 20 um wide: each arm carries the source buffer (3N x 128
flops and their read multiplexers, about 1,500 um^2) along about 180 um,
which is 45% of the arm's area. The horizontal band is 32 um wide. Its east
arm holds the voltage buffer and the broadcast's return stage, which at 20 um
did not route (the global router's overflow grew past 17,000 gcells), and
32 um gives 60% more tracks there. With the voltage buffer's shifting words
(design review, LR1) a 20 um band still left 4,244 gcells overflowing, so the
band stays at 32 um. Plain channels are 12 um, rounded down to
the placement grid (11.664 um between columns, 11.880 um between rows), and
the core keeps one grid step from the die on every side. The die is then the
L of 379.350 x 391.500 um with the notch from (200.016, 212.220) um, 116,365
um^2 in all. The top's floorplan check holds the placed design to these
figures.

RTL freeze
----------

The RTL is frozen at commit f734247, at N = 8. The first layout of both
levels called for one last change, the voltage buffer's shifting words
(design review, LR1), and the routed top's sign-off run then found no fault
in the RTL's function, structure, crossings or equivalence. From now on an
RTL change needs a reason from a report, a review or a failing test, and is
entered in the design review.

The outline that the frozen RTL is laid out in follows from the tile, the
bands and the channels, each rounded to the placement grid:

.. list-table::
   :header-rows: 1

   * - Item
     - Across (x, um)
     - Up (y, um)
   * - four tiles of 83.808 x 83.700
     - 335.232
     - 334.800
   * - two plain channels
     - 2 x 11.664
     - 2 x 11.880
   * - band (vertical, horizontal)
     - 19.872
     - 31.860
   * - grid steps from the die to the core, and one pin pitch east
     - 0.918
     - 1.080
   * - die
     - 379.350
     - 391.500

The notch takes the northeast quarter from (200.016, 212.220) um to the die's
corner, 179.334 x 179.280 um, so the L covers 116,365 um^2.

Change after release: saturation status per harmonic
----------------------------------------------------

STATUS.SAT tells the host that some tile saturated, but not which. The chip's
firmware rescales the coefficients of the harmonic that saturated, so
SAT_HARMONIC (0x0004) holds one sticky bit a tile, set from the same
registered flag that sets SAT and one cycle ahead of it. A STATUS write that
clears SAT also clears all twelve bits, and leaves them where SAT's own set
wins over it. The mirror's reads after a reset of one domain are defined for
every clk register: the snapshot is cleared once the ring side sees rst_n
(Configuration crossing and reset lengths), and the ring node refuses reads
until the mirror's first copy after either reset. The interface notes specify
both, with the host's sequence for a complete record (saola-dps interface,
Status bits, Saturation record and Reads after a reset). The design review
lists the change's findings, ER1 to ER5 and EW1 to EW3; EW1 to EW3 are fixed
in the RTL.

Implementation
~~~~~~~~~~~~~~

SAT_HARMONIC, its snapshot and mirror, and the refusal of reads after a reset
are part of the RTL: 12 sticky flops and 12 snapshot flops on clk, 12 mirror
flops and the mirror's valid flag on ring_clk, the write decode and one more
entry in the ring node's read multiplexer. The tile does not change. The top
is built from the RTL by the same flow as the rest of the design, and the new
flops enter the top's scan chains of their clock like any other flop.

Checks
~~~~~~

- The top signs off with its own configuration and the locked limits.
- The bench adds sat_harmonic (SAT_HARMONIC against the model's saturation
  per harmonic in each step), sat_clear (per-bit clear, the STATUS clear, set
  and clear in one cycle), hold_sequence (the saturation record with a
  saturation in the last step), reset_core_read and reset_ring_read (every clk
  register read in the first cycle after each reset alone ends) and
  mirror_age (the mirror's smallest and largest age). The delayed-synchronizer
  bench adds reset_pointer_race (the read pointer and the snapshot under
  rst_n with a late synchronizer).
- The own checks run on the top's databases: scan shift through every chain,
  the clock report, flat timing, scan_en timing in shift and the four-state
  reset simulation.
