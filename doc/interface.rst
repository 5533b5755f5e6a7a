saola-dps interface
===================

These notes give what is seen at the ports of saola_dps and of its tile,
dps_tile, and what each register does. Cycle numbers refer to the step timing
in the saola-dps specification (Step timing at the ports). Every output is
driven from a register, except src_ready, volt_valid and step_done, which are
each the AND of two registers (the output's own and a copy of the rst_n port
register). All outputs change only at a rising edge of their clock.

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
step) and sets STATUS.START_MERGED. A step_start during a step is pending for
the next step. step_done is high for exactly one cycle at the end of each
step, N^2 + 2N + 28 cycles after the step_start that started it when the
block was idle and ready. A step abandoned by rst_n gives no step_done.

Reset at the ports
~~~~~~~~~~~~~~~~~~

- While rst_n is low and in the cycle after it rises, src_ready, volt_valid
  and step_done are low. src_ready can first be high in the second cycle
  after rst_n rises, so the earliest source word is taken then.
- While ring_rst_n is low and in the cycle after it rises, ring_out_strobe is
  low and ring words are dropped. The first word taken is one that arrives in
  the second cycle after ring_rst_n rises.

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
repeats every write whose packet returns without ACCEPTED.

The target of a read accepts it unless the ring side sees rst_n. It replaces
the data word with the register's value (taken from the mirror for clk
registers). A refused read passes its data word unchanged.

A burst with the strobe high for fewer or more than three cycles is not a
packet. Nothing in it is applied and its words are forwarded, with the header
changed as decided at its first word.

Register map
------------

Addresses are 16 bits. A write applies between steps in the clk domain, in
the order in which the writes were accepted. Reads of clk registers return the
mirror, at most 6 ring_clk cycles old.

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
     - bits [3:0] converter node. A write of N or more is ignored.
   * - 0x0003
     - NODES
     - R
     - N
     - bits [3:0] N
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
     - any tile's sat_flag
     - rst_n, or a STATUS write with bit 0 set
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

Where a set and a clear meet in one cycle, the set wins. OVERFLOW is cleared
when the accepted write enters the crossing, SAT and START_MERGED when the
write is applied.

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
   * - write or read while the ring side sees rst_n
     - refused, ACCEPTED clear, OVERFLOW unchanged
   * - source words while the buffer is full
     - not taken (src_ready low)
   * - volt_ready low in any phase
     - the voltage buffer holds its words; the next step waits
   * - src_valid low in any phase
     - the source buffer waits; the next step waits
   * - both tile write ports on one entry
     - write port 1 (add) wins; never issued by the sequencer
   * - snapshot for the mirror and a register write in one cycle
     - the snapshot takes the old value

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
