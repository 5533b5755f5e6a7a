saola-dps interface
===================

These notes give what is seen at the ports of saola_dps and of its tile,
dps_tile, and what each register does, for release 1.1. Where release 1.0.1
behaves differently, the section on it below says so. Cycle numbers refer to
the step timing in the saola-dps specification (Step timing at the ports).
Every output is driven from a register, except src_ready, volt_valid and
step_done, which are each the AND of two registers (the output's own and a
copy of the rst_n port register). All outputs change only at a rising edge of
their clock.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - core clock, 943 ps
   * - rst_n
     - in
     - 1
     - clk
     - synchronous reset of the clk domain, active low, at least 32 cycles
   * - src_valid, src_ready, src_data
     - in, out, in
     - 1, 1, 128
     - clk
     - source-injection stream
   * - volt_valid, volt_ready, volt_data
     - out, in, out
     - 1, 1, 128
     - clk
     - node-voltage stream
   * - step_start
     - in
     - 1
     - clk
     - request for one step
   * - step_done
     - out
     - 1
     - clk
     - one-cycle pulse at the end of each step
   * - ring_clk
     - in
     - 1
     -
     - configuration ring clock, 5 ns, asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - ring_clk
     - synchronous reset of the ring domain, active low, at least 8 cycles
   * - ring_in_data, ring_in_strobe
     - in
     - 16, 1
     - ring_clk
     - ring words from the previous node
   * - ring_out_data, ring_out_strobe
     - out
     - 16, 1
     - ring_clk
     - ring words to the next node
   * - scan_en
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - chains 0 to 14 clk, chain 15 ring_clk
     - scan chains

Streams
~~~~~~~

Both streams transfer a word in every cycle in which valid and ready are both
high. A step's words come node by node, three to a node. Word 3i + g carries
node i, harmonics 4g to 4g + 3, and harmonic 4g + h sits in bits [32h + 31 :
32h] as a complex value (real part in the low 16 bits).

The source buffer accepts the 3N words of one step. src_ready is low when the
buffer holds a whole step, and rises again in the cycle after the assembly has
read the last node (cycle s + N + 1). Words are taken in arrival order. A
word that arrives while src_ready is low is not taken. valid may fall at any
cycle and the buffer waits.

The voltage buffer presents the 3N words of a step once all N rows of the step
have been written (volt_valid from cycle s + N^2 + 15). volt_valid stays high
until the last word is taken, then falls in the next cycle. volt_ready may fall
at any cycle. A stall on either stream never stops a step in progress. It can
only delay the start of the next one: the step start condition needs a full
source buffer and an empty voltage buffer.

Step handshake
~~~~~~~~~~~~~~

step_start is a request. The block records it in every cycle in which its
internal reset is deasserted, from the first cycle in which rst_n is high. A
request starts one step as soon as the step start condition holds. A
step_start that arrives while a request is pending is merged with it (one
step) and sets STATUS.START_MERGED. A step_start that the port register holds
in the cycle s in which a pending request starts a step is merged with that
request and sets START_MERGED. A step_start during a step is pending for the
next step. step_done is high for exactly one cycle at the end of each
step, N^2 + 2N + 28 cycles after the step_start that started it when the
block was idle and ready. A step abandoned by rst_n gives no step_done.

Reset at the ports
~~~~~~~~~~~~~~~~~~

- src_ready, volt_valid and step_done are low from the cycle after the first
  clk edge that samples rst_n low through the cycle after it rises. A source
  word taken in the cycle in which rst_n is first low is discarded with the
  buffer. src_ready can first be high in the second cycle after rst_n rises,
  so the earliest source word is taken then.
- A ring word that arrives in a cycle with ring_rst_n low is dropped, and
  ring_out_strobe is low from the cycle after the first ring_clk edge that
  samples ring_rst_n low through the cycle after it rises. The first word
  taken is one that arrives in the second cycle after ring_rst_n rises.
- Reads on the ring are refused for a few cycles more after either reset, as
  given in Reads after a reset.

Configuration ring
------------------

The ring is a daisy chain of nodes on ring_clk. Each node passes every word to
its output one cycle later, changed only as below. A packet is exactly three
words on consecutive cycles with the strobe high: header, address and data.
Packets are separated by at least one cycle with the strobe low. The node
frames packets by counting strobed words since the last cycle with the strobe
low.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15
     - TAKEN
     - set by the node that acts on the packet
   * - 14
     - ACCEPTED
     - set with TAKEN when the write entered the crossing, or the read was
       answered
   * - 13
     - READ
     - 1 for a read, 0 for a write
   * - 12:4
     - reserved
     - passed unchanged
   * - 3:0
     - HOPS
     - nodes to pass before the target

A node that receives a header with TAKEN = 0 and HOPS = 0 is the target. It
forwards the header with TAKEN = 1 and ACCEPTED as decided in that cycle. A
node that receives TAKEN = 0 and HOPS > 0 forwards the header with HOPS
decremented and does nothing else. A header with TAKEN = 1 is forwarded
unchanged.

The target decides on a write at the header. It accepts the write when the
crossing has room (fewer than 16 writes, as the ring side counts them) and
the ring side is not cleared by either reset. The accepted write enters the
crossing in the cycle after its data word, once the strobe has fallen, so that
a burst of more than three words can still be dropped. A write refused because the crossing
is full sets STATUS.OVERFLOW. A write refused for a reset does not. The host
repeats every write whose packet returns without ACCEPTED. It repeats a
refused write together with every write that it sent after it, in their
order.

The target of a read accepts it only while its mirror is valid, which is
never while the ring side sees rst_n (Reads after a reset). The rule holds for
every read, whatever its address. An accepted read replaces the data word
with the register's value (taken from the mirror for clk registers). A
refused read passes its data word unchanged and leaves OVERFLOW as it was.

A burst with the strobe high for fewer or more than three cycles is not a
packet. Nothing in it is applied and its words are forwarded, with the header
changed as decided at its first word, and the third word of an accepted read
is replaced as in a packet.

Register map
------------

Addresses are 16 bits. A write applies between steps in the clk domain, in
the order in which the writes were accepted. Reads of clk registers return the
mirror, at most 6 ring_clk cycles older than the ring_clk edge that takes the
read's data word, or 7 with one late resolution on each synchronizer of the
handshake. A copy toggles the request, the clk side loads the next snapshot
2 to 3 clk cycles later (4 with a late resolution), within the same ring_clk
cycle, and the ring side copies that snapshot at the third ring_clk edge after
the copy that requested it (the fourth with a late resolution). A read still
takes the older copy at the edge of the next one, so its value can be two
round trips less 2 clk cycles old, and one late resolution on the acknowledge
lengthens one of the two round trips by a ring_clk cycle.
Nor is the mirror ever newer than its copies allow. The clk side loads the
snapshot at an edge after the one that changes a register, and the ring side
copies it into every clk register's mirror at one edge, the third ring_clk
edge after the load or later. A read whose data word passes the node in the
ring_clk cycle that starts at the first or the second ring_clk edge after the
clk edge that changed a register therefore returns the value from before the
change.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CONTROL
     - RW
     - 0x0000
     - bit 0 HOLD: no step starts while set
   * - 0x0001
     - STATUS
     - R, W1C
     - 0x0000
     - bit 0 SAT, bit 1 OVERFLOW, bit 2 START_MERGED, bit 3 BUSY (read only)
   * - 0x0002
     - CONVERTER
     - RW
     - 0x0000
     - bits [3:0] converter node. A write whose bits [3:0] are N or more is
       ignored.
   * - 0x0003
     - NODES
     - R
     - N
     - bits [3:0] N
   * - 0x0004
     - SAT_HARMONIC
     - R, W1C
     - 0x0000
     - bits [11:0]: bit t is set when tile t (harmonic t) saturates, and held
       until cleared
   * - 0x0010 + b, b < N
     - BRANCH[b]
     - RW
     - 0x00FF
     - bits [3:0] p(b), bits [7:4] q(b); N or more is ground
   * - 0x1000 + 256t + a, t < 12, a < 2W
     - COEF
     - W
     - none
     - half a of the coefficient store of tile t (harmonic t); reads return 0
   * - 0x1F00 + a, a < 2W
     - COEF_ALL
     - W
     - none
     - half a of the coefficient store of every tile at once; reads return 0

W is the number of coefficient words. Unused bits read as 0. Writes to any
other address are accepted and ignored, and reads of one return 0.

Status bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Domain
     - Set by
     - Cleared by
   * - SAT
     - clk
     - any tile's registered flag, one cycle after that tile's SAT_HARMONIC
       bit
     - rst_n, or an applied STATUS write with bit 0 set
   * - OVERFLOW
     - ring_clk
     - a write refused because the crossing is full
     - ring_rst_n, or an accepted STATUS write with bit 1 set
   * - START_MERGED
     - clk
     - a step_start merged with a pending one
     - rst_n, or a STATUS write with bit 2 set
   * - BUSY
     - clk
     - a step in progress
     -
   * - SAT_HARMONIC bit t
     - clk
     - the registered flag of tile t
     - rst_n, an applied SAT_HARMONIC write with bit t set, or an applied
       STATUS write with bit 0 set (which clears all twelve bits, except in a
       cycle where SAT's own set wins over it)

Where a set and a clear meet in one cycle, the set wins. OVERFLOW is cleared
when the accepted write enters the crossing, the clk bits when the write is
applied. ring_rst_n alone leaves every clk bit as it was.

The top registers each tile's sat_flag once, in the broadcast's first return
stage (the registered flag), and ORs the twelve registered flags into one more
register that sets SAT. If tile t drives sat_flag high in clk cycle n, bit t
of SAT_HARMONIC reads 1 in the register from cycle n + 2 and SAT from cycle
n + 3. SAT_HARMONIC therefore leads SAT by exactly one clk cycle. A STATUS
clear applied at the end of cycle n + 2 meets the set of SAT, which wins, and
it then leaves every SAT_HARMONIC bit as well, so that SAT is never left set
with no bit (Where requests meet).

Saturation record
~~~~~~~~~~~~~~~~~

A clear written during a step waits in the crossing and is applied after
step_done, so it erases the bits that the step set. For a complete record the
host uses HOLD:

1. write CONTROL with HOLD set;
2. read CONTROL until HOLD reads 1;
3. read SAT_HARMONIC, and STATUS if SAT is wanted;
4. write the bits read back to SAT_HARMONIC, or write STATUS with bit 0 set to
   clear SAT and all twelve bits;
5. write CONTROL with HOLD clear.

The sequence is complete because of the cycle counts below, which we derived
from the RTL and the step timing. Let d be the clk cycle in which step_done is
high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - d
     - sat_flag of the step's last add (the injection at t = N^2 + 2N + 19),
       the last operation of the step that can saturate
   * - d + 1
     - busy low, so a write waiting in the crossing is popped; the registered
       flag is high
   * - d + 2
     - the bit of that flag reads 1; the popped write (HOLD) is applied at the
       end of this cycle
   * - d + 3
     - SAT and HOLD read 1; the earliest snapshot that shows HOLD = 1 is
       loaded at the end of this cycle

A write is popped only while no step runs, so HOLD is applied at the end of
cycle d + 2 of the last step before it, or later. Each snapshot that shows
HOLD = 1 therefore already holds every bit of the steps before it, with one
cycle to spare, and SAT, with none. No step starts in the cycle in which a
write is applied, nor while HOLD is set, so no bit can be set between the read
in step 3 and the clear in step 4, and the sequence loses no bit.

Before it sets HOLD again, the host reads CONTROL until HOLD reads 0. The
mirror can be 6 ring_clk cycles old, so soon after a release it can still
show the HOLD of the previous sequence, while a step that started after the
release is running.

Reads after a reset
~~~~~~~~~~~~~~~~~~~

rst_n clears the snapshot to the registers' reset values once the ring side
sees the reset. The ring node keeps a flag that marks its mirror valid. ring_rst_n clears the flag, and so does
every cycle in which the ring side sees rst_n. The mirror's first copy after
the reset sets it again, and reads are refused until then. Writes follow
their own rule (Configuration ring).

The first copy after ring_rst_n comes from a snapshot loaded after the reset.
The first copy after rst_n holds the registers' reset values, or a snapshot
loaded after the reset. From then on, reads follow the mirror's usual age. The
longest refusal after each reset, for the clocks of the specification, is
derived from the synchronizers and the request and acknowledge handshake:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Reads accepted from
     - With one late synchronizer resolution
   * - ring_rst_n
     - ring_clk cycle 5, counting the first cycle with ring_rst_n high as
       cycle 0 (words are taken from cycle 2)
     - cycle 6 (30 ns)
   * - rst_n
     - 15.9 ns after the clk edge that first samples rst_n high (one clk
       cycle and three ring_clk cycles)
     - 20.9 ns

After ring_rst_n, the ring reset image falls at the end of cycle 1. The clk
side's synchronizer stops showing it within two clk cycles (three with a late
resolution). The snapshot is loaded and the acknowledge toggles at the end of
the next clk cycle, at most 3.8 ns after the image fell, so before the end of
cycle 2. The ring side's synchronizer shows the acknowledge in cycle 3, and
the copy is taken at the end of cycle 4. A late resolution on the ring side
adds one cycle.

After rst_n, the clk reset image falls one clk cycle after the first edge
that samples rst_n high. The ring side's synchronizer stops showing the reset
at its second ring_clk edge after that, and the copy is taken at the next
edge. If the ring side is waiting for a new snapshot, the clk side loads it in
the first cycle out of reset, and its acknowledge passes the same kind of
synchronizer in parallel. When both resets are asserted, each figure counts
from the end of its own reset, and the later one applies.

At the start of rst_n, reads are accepted until the ring side sees the reset,
up to 10 ns after the clk edge that first samples rst_n low (15 ns with a late
resolution). The clk side loads no snapshot from that edge on and clears it
only from the 20th clk edge after it, when the ring side sees the reset, so
such a read returns a snapshot from before the reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration write during a step
     - waits in the crossing and is applied after step_done
   * - write and step start in one cycle on the clk side
     - the step cannot start while a write is in the crossing or being
       applied; the write goes first
   * - several writes to one address
     - applied in accepted order, the last wins
   * - step_start during a step
     - pending, starts the next step
   * - step_start while a request is pending
     - merged, START_MERGED set
   * - step_start while rst_n is low
     - ignored
   * - crossing full
     - write refused, ACCEPTED clear, OVERFLOW set
   * - write while the ring side sees rst_n
     - refused, ACCEPTED clear, OVERFLOW unchanged
   * - read while the ring side sees rst_n, or before the mirror's first copy
       after either reset
     - refused, ACCEPTED clear, data word passed unchanged, OVERFLOW unchanged
   * - read in the first ring_clk cycles of rst_n, before the ring side sees
       it
     - accepted; returns values from before the reset (Reads after a reset)
   * - write in the first ring_clk cycles of rst_n, before the ring side sees
       it
     - accepted if the crossing has room, and discarded with the crossing
   * - registered flag of tile t and a clear of bit t in one cycle
     - bit t stays set; SAT is set at the end of the next cycle
   * - STATUS write with bit 0 set applied in the cycle after tile t's
       registered flag, while SAT's set is pending
     - SAT's set wins, and the write leaves all twelve bits as well, so SAT
       and bit t read 1. A STATUS clear that waits in the crossing during a
       step whose last add saturates meets this case (applied at the end of
       d + 2).
   * - SAT_HARMONIC write with bit t set applied in that cycle
     - bit t is cleared and SAT is set; a per-bit clear never clears SAT
   * - SAT_HARMONIC or STATUS clear written during a step
     - applied after step_done; erases what the step set
   * - source words while the buffer is full
     - not taken (src_ready low)
   * - volt_ready low in any phase
     - the voltage buffer holds its words; the next step waits
   * - src_valid low in any phase
     - the source buffer waits; the next step waits
   * - both tile write ports on one entry
     - write port 1 (add) wins; never issued by the sequencer
   * - snapshot for the mirror and a register write or a status set in one
       cycle
     - the snapshot takes the old value

Release 1.0.1
-------------

Release 1.0.1 differs from these notes in the points below. Everything else
is the same.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0.1
   * - SAT_HARMONIC
     - not present; 0x0004 reads 0 and writes to it are ignored
   * - STATUS write with bit 0 set
     - clears SAT only
   * - snapshot
     - no reset; rst_n leaves the values from before the reset
   * - reads after ring_rst_n alone
     - accepted from cycle 2, and answered from the mirror's reset values
       (CONTROL 0, CONVERTER 0, BRANCH 0x00FF, SAT, START_MERGED and BUSY 0)
       until the first copy, whatever the clk registers hold
   * - reads after rst_n alone
     - accepted as soon as the ring side stops seeing rst_n, and answered from
       a snapshot taken before the reset until the first snapshot loaded
       after it has been copied

Release 1.1
-----------

Release 1.1 cleared the crossing's read pointer, the snapshot and the
acknowledge one clk cycle after rst_n is first sampled low, before the ring
side sees the reset. It differs from these notes in the points below.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - reads at the start of rst_n
     - a copy whose edge meets the snapshot's clear can leave one register
       with some old and some reset bits, and a read can return that mix
   * - writes at the start of rst_n
     - if the reset image's synchronizer resolves a ring_clk cycle after the
       read pointer's, a write header in that cycle can be refused as full
       and set OVERFLOW with the crossing empty

Tile ports (dps_tile)
---------------------

All tile ports are on clk and are registered at the tile edge (D stage) or
driven from a register. Nothing in a tile depends on its harmonic index.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - clock and synchronous reset
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 4, 4
     - scan
   * - op_mac_valid
     - in
     - 1
     - a MAC operation
   * - op_mac_first
     - in
     - 1
     - start a new sum
   * - op_mac_last
     - in
     - 1
     - write the sum to op_mac_waddr through write port 0
   * - op_mac_matrix
     - in
     - 1
     - matrix mode
   * - op_mac_nbr
     - in
     - 1
     - data operand from the neighbor register, not read port 0
   * - op_mac_raddr
     - in
     - 5
     - read port 0 address
   * - op_mac_caddr
     - in
     - 7
     - coefficient word address (even in matrix mode)
   * - op_mac_waddr
     - in
     - 5
     - write address of the sum
   * - op_add_valid
     - in
     - 1
     - an add operation, written to op_add_waddr through write port 1
   * - op_add_sub
     - in
     - 1
     - a - b instead of a + b
   * - op_add_src
     - in
     - 1
     - operand a from src_value, not read port 1
   * - op_add_azero, op_add_bzero
     - in
     - 1, 1
     - operand a or b is zero
   * - op_add_raddr_a, op_add_raddr_b
     - in
     - 5, 5
     - read port 1 and 2 addresses
   * - op_add_waddr
     - in
     - 5
     - write address
   * - op_rd_valid
     - in
     - 1
     - read port 3 read, registered into volt_value
   * - op_rd_addr
     - in
     - 5
     - read port 3 address
   * - op_nbr_load
     - in
     - 1
     - load the neighbor register from read port 3
   * - op_nbr_shift
     - in
     - 1
     - load the neighbor register from nbr_in
   * - src_value
     - in
     - 32
     - source value of this tile's harmonic, with its assembly operation
   * - volt_value
     - out
     - 32
     - read port 3 data of the last op_rd_valid, from the cycle after it
   * - cfg_we
     - in
     - 1
     - write cfg_data into half cfg_addr of the coefficient store
   * - cfg_addr, cfg_data
     - in
     - 8, 16
     - half address and data
   * - nbr_in, nbr_out
     - in, out
     - 32, 32
     - neighbor ring, from tile k - 1 and to tile k + 1
   * - sat_flag
     - out
     - 1
     - high for one cycle after a saturating MAC write or add

All operation fields are taken in the same cycle, at the D register, with
src_value. op_mac_* other than op_mac_valid, and op_add_* other than
op_add_valid, are ignored when their valid bit is low. A coefficient write is
written at the end of the cycle in which it is in the D register, so an
operation one cycle behind it reads the new value. While the tile's registered
reset is asserted the valid bits are cleared and every register file entry is
written with zero.
