saola-dps design review
=======================

The architecture was reviewed before design work by working concrete cases
through it, and only faults that a case could show were reported. A second reading of the plan against the requirements
followed and gave findings SR1 to SR5. Every finding below was fixed in the
specification before the RTL was written, except where the table says
otherwise. The last column names the test or run that covers it. A test named
as a bench run is one run of the top-level testbench (saola-dps
specification, and the testbench's run list in the README).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A converter current i = s v with s(t) = 2 cos(wt) gives I0 = 2 Re(V1).
       V1 = 1 must give 2 and V1 = j must give 0, which no complex
       coefficient does. Every conj(V[l]) term and every coupling into
       harmonic 0 fails alike.
     - high
     - Each K[m] is a real 2 x 2 matrix in two coefficient words, and the MAC
       has a matrix mode on the same four multipliers.
     - model test of the case; bench run coupling, bit-exact
   * - DR2
     - In a feeder the add unit reads C[1] to add H[0] and again one cycle
       later to subtract H[1], before the first sum is usable. C[1] loses
       H[0] every step.
     - high
     - The add unit forwards its result to its own operands (distance 1).
       The specification lists every hazard distance.
     - bench run topology (feeder and star cases), bit-exact
   * - DR3
     - rst_n alone clears the read pointer while the synchronized write
       pointer still shows the old value, so stale slots are applied and up
       to eight writes are replayed.
     - high
     - Each half of the crossing stays cleared while its own reset or the
       image of the other side's reset is asserted. The minimum lengths (32
       clk, 8 ring_clk cycles) are derived from the round trip.
     - bench runs reset_core, reset_ring, reset_both, with a reset in each
       cycle of a write's crossing
   * - DR4
     - A write pushed just before step_start is seen on the clk side two to
       three cycles late and lands during the converter row, mixing old and
       new coefficients.
     - medium
     - Writes are applied only between steps. A late write waits in the
       crossing until step_done. The crossing holds 16 writes and a sticky
       bit records an overflow.
     - bench runs race (a write at each offset around step_start) and
       overflow
   * - DR5
     - One ICGx1 on 32 flops gives 135 to 205 ps of clock slew at the typical
       corner, against the 60 ps of sign-off, and launches gated entries
       about 90 ps late.
     - medium
     - dps_clock_gate uses ICGx5 on a register file entry and ICGx3 on a
       coefficient half. The clock scripts report slew and the skew between
       gated and free registers.
     - open: the clocks check of the first routed tile
   * - DR6
     - With each phase waiting for the one before, N = 8 takes about 129
       cycles against the limit of 128. Overlapping the phases opens a write
       after read hazard on I[b].
     - medium
     - The MAC issues back to back. The specification derives the exact
       count, N^2 + 2N + 28 (108 at N = 8), and writes a branch voltage into
       I[b] only after the last solve row has read it.
     - bench run workload (FIGURE step_cycles, checked exactly), bit-exact
       runs
   * - DR7
     - Only six tiles face a band with their bus edge. A clock that branches
       along the bands alone misses the tiles of rows 0 and 3, and not every
       ring hop joins abutting tiles.
     - low
     - The buses and clock branches of rows 0 and 3 run in the plain
       channels between rows 0 and 1 and between rows 2 and 3, never
       unbuffered over a tile. The long hops are listed.
     - floorplan check of the top; global-route congestion of the top
   * - DR8
     - With a register in every hop the ring holds 24 stages for 12 phasors,
       so on odd shifts a tile holds an empty stage.
     - low
     - Hops are not registered. If the layout ever needs it, the coupling
       takes 22 shifts and applies K[m] on shift 2m.
     - model option hop_latency (model test); the hop's timing at placement
   * - DR9
     - The one-cycle 40-bit accumulate is the tightest path, about 915 ps at
       SS in RVT.
     - note
     - The accumulate takes a carry-save input, so the loop is one 3:2 row
       and one 40-bit adder. Low-threshold cells go there first.
     - placed timing at SS of the tile (run records)
   * - DR10
     - The planned tile size is above what the units give, about 15,000
       cells at N = 6 and 18,000 to 20,000 at N = 8.
     - note
     - N is set by the trial synthesis. The planned size is corrected if the
       count stays below 27,000. No logic is added to reach a size.
     - trial synthesis (run records)
   * - SR1
     - Harmonic k + l acting on harmonic l gives a conj(V[l]) term. With
       k = l = 1 tile 1 needs s2 conj(V[1]), its own phasor, which no shift
       delivers. The model omitted the term too.
     - high
     - K[0] (two words) is applied in matrix mode to the tile's own V[conv]
       at the start of the coupling sum, one cycle more a step.
     - model test (s2 = 0.1: V[1] = 1 gives 0.1, V[1] = j gives -0.1j);
       bench run coupling
   * - SR2
     - ring_rst_n alone clears the write pointer on the same ring_clk edge as
       the reset image. If the pointer passes its synchronizer first, the clk
       side compares 0 with an old read pointer and pops a consumed slot.
     - high
     - The write pointer is cleared one ring_clk cycle after the reset image
       register asserts, and writes are refused from the first cycle of the
       reset.
     - bench runs reset_ring and replay; open: a run with random
       synchronizer delays
   * - SR3
     - A write that completes during rst_n, or in the cycles after it while
       the ring side still sees the reset, is discarded while the host
       believes it was loaded.
     - high
     - The target node sets ACCEPTED in the header only when the write
       enters the crossing. The host repeats every packet that returns
       without it.
     - bench runs reset_core and overflow
   * - SR4
     - A step can start between the two 16-bit halves of a coefficient
       update, and the whole step runs with a mixed coefficient.
     - medium
     - CONTROL.HOLD blocks every step start. The host sets it around a group
       of writes, which pass the crossing in order.
     - bench run config (HOLD case)
   * - SR5
     - The plan does not say what rst_n does to H, C and the coefficients.
       Gated entries without reset would carry an old run's history into the
       next.
     - medium
     - rst_n clears every register file entry, with every entry gate enabled
       during reset. Coefficients survive, topology and CONTROL reset.
     - bench run reset_core, bit-exact from the zero state

RTL changes after layout
------------------------

Each change below has its reason from a layout run. Each keeps the
architecture's units, ports, latencies and step count, so the review above
was not repeated; the bench's full run list passed after each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR1
     - The voltage buffer read its output word as an AND-OR of all 24 words,
       so each of the 128 bits of volt_data gathered wires from the whole of
       the horizontal band's east arm. Global routing of the top did not
       converge with a 20 um band (runs/top_cts.rst); with 32 um it converged
       only by detours, and global-route parasitics then showed 1,593 pins
       over the 320 ps slew limit, the worst 2,346 ps at the words' inputs
       (runs/top_trunk.rst).
     - high
     - The words shift toward the output, each loading its row or its
       neighbour, so each word's wires run only to its neighbours. A
       two-word queue (volt_data and a spare word) takes word 1 on each
       shift, and the words shift only while the spare word is empty, so
       volt_ready reaches the two output registers and no word gate. The
       stream's timing at the port is unchanged (volt_valid from cycle
       s + N^2 + 15).
     - bench runs workload and stalls (volt_ready held low at random); with
       the spare word loaded from word 2 instead of word 1, the stalls run
       fails
   * - LR2
     - The shift enable of LR1 (valid_pending and not spare_full) reached
       all 23 word gates along the 180 um east arm from two registers. The
       routed top's sign-off run missed setup by 12.8 ps at SS on 17 of those
       gate enables (runs/top_route.rst).
     - medium
     - Each node's three words take their enable from a register of their
       own (node_shift, eight in all), loaded with the enable's next value,
       valid_next and not (valid_pending and not transfer). The copies keep
       their names through synthesis, and the placer puts each beside its
       words, so the gate enables are local wires. Function and port timing
       are unchanged.
     - bench runs workload and stalls; with the copies loaded from
       valid_next alone, the stalls run fails

Test weaknesses
---------------

The mutant run and the coverage report of the frozen RTL left two gaps in the
testbench. Neither is a fault of the design. Each is closed by a check of its
own, which has a bad case that must fail.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - Id
     - Weakness
     - Reason
     - Covered by
   * - TW1
     - The mutant with tile 11's broadcast MAC valid bit
       (tile_mac_valid[11]) stuck at 1 survives every bench run, and the
       sign-off equivalence proof does not finish within its time limit.
     - It changes no output. The sequencer drives op_mac_first and
       op_mac_last low whenever op_mac_valid is low, and runs every sum in
       consecutive cycles from its first operation to its last. The stuck
       bit only lets the MAC add terms between sums. The next first
       operation discards them, and a write still needs op_mac_last, so
       write port 0 and sat_flag are unchanged. After the first reset of 32
       cycles, a later reset of any length clears the MAC's valid bits before
       an operation that the broadcast dropped reaches them.
     - make mac-valid-proof: abc pdr proves the stream at tile 11's MAC
       from the sequencer and broadcast as built, and k-induction on z3
       proves that two MACs on that stream write alike. make
       mac-valid-proof-bad: the stream proof fails with the bit stuck at 0,
       the MAC proof when a sum may skip a cycle. The MAC proof merges the
       field registers that both MACs load from the same nets
       (opt_merge -share_all), which drops only start states that are gone
       five cycles after reset, before any check reads a field. The step from
       the MAC's write port to the tile's outputs is argued from the RTL
       above, not proved.
   * - TW2
     - No bench run uses the add unit's forward on operand b, so one branch
       stays uncovered.
     - The program never names as operand b the entry that the add one cycle
       ahead writes. The assembly and the differences write I and read C or
       V, and the injections write C and read H as operand b. Distance 1
       occurs only on operand a, in the injections. Sign-off proves the
       mutant that inverts b_zero in this forward equivalent for the same
       reason.
     - make cadd-forward: a tile testbench in Icarus chains adds at distance
       1 through operand b (add, subtract, saturating both ways), through
       operand a and both operands, and with b_zero set on a matching
       address, and compares every result with saturating sums. make
       cadd-forward-bad runs it on a copy with the forward tied off, and
       four checks fail.

Change after release
--------------------

The change after release, saturation status per harmonic (release 1.1), was
reviewed in the same way against the requirements, the plan and the interface
notes, and gave findings ER1 to ER5. Working the patched RTL cycle by cycle
for the interface notes then showed two more faults, EW1 and EW2, and a
later reading of the crossing under rst_n showed EW3, which has the same
cause as EW1. EW2 is fixed in release 1.1, and EW1 and EW3 in the release
after it, whose top is built anew from its RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER1
     - The base's ECO removes every fill cell and legalizes each new and
       resized cell with two free sites on either side. A registered tile
       flag that now also drives a net of up to about 350 um to its sticky
       bit is likely to be upsized, and in the dense lanes beside the tiles
       the legalizer then moves it or a neighbour, so the frozen placement
       check fails. The rounds of release 1.0.1 resized 9 to 26 cells a run.
     - high
     - The cells of release 1.0.1 are kept from repair, which adds buffers
       and resizes nothing in place. Only fill cells give way to new cells,
       and the ECO's run lists them (sign-off's placement check does not
       count fill).
     - the frozen check of the ECO's sign-off run, and the cells added,
       moved and resized and the nets rerouted that the run records (none
       moved or resized)
   * - ER2
     - The mirror can be 6 ring_clk cycles (about 32 clk cycles) old. The
       host writes HOLD, a pending step starts just before the write reaches
       the clk side, the host reads BUSY = 0 from an older snapshot, reads
       SAT_HARMONIC and writes the clear. The clear is applied after that
       step's step_done and erases the bits it set.
     - medium
     - The host reads CONTROL until HOLD reads 1, which only a snapshot taken
       after the last step's flags have reached their bits can show (a bit
       is set at the end of cycle d + 1, HOLD is applied at the end of d + 2
       at the earliest). It then reads, clears and releases HOLD. Before it
       sets HOLD again it must read HOLD as 0, because the mirror can still
       show the previous HOLD.
     - bench run hold_sequence, with a saturation in the last step before
       HOLD and two sequences in a row
   * - ER3
     - After ring_rst_n alone, a read accepted before the mirror's first copy
       returns the mirror's reset values (BRANCH 0x00FF, HOLD 0) while the
       clk registers hold others. After rst_n alone, the snapshot keeps its
       values from before the reset, and the ring side can copy them once it
       stops seeing the reset, so for about 4 ring_clk cycles reads return
       bits that the reset cleared. Release 1.0.1 does this for every clk
       register.
     - medium
     - rst_n clears the snapshot, and the ring node refuses every read until
       the mirror's first copy after either reset. Reads are accepted again
       from ring_clk cycle 5 (cycle 0 being the first with ring_rst_n high),
       and 15.9 ns after the first clk edge that samples rst_n high, one
       ring_clk cycle later with a late synchronizer resolution.
     - bench runs reset_core_read and reset_ring_read, which read every clk
       register in the first cycle after each reset alone ends; both must
       fail on the RTL of release 1.0.1
   * - ER4
     - A round of the base's ECO with more than 50 changed cells rips up
       every signal wire and routes all nets again from their guides, and
       the rounds add hold buffers at a 10 ps margin on a top whose worst
       hold at FF is +9.8 ps. About 150 new cells would trigger it, so the
       top's margins, its port timing and the published clock tree path of
       release 1.0.1 would all have to be won again.
     - medium
     - Routing keeps every existing wire and routes only the nets that the
       change touches, and repair works only on those nets.
     - the frozen check of the ECO's sign-off run, and the cells added,
       moved and resized and the nets rerouted that the run records. Routing
       with the wires kept as routable nets stopped on pins without an
       access point (DRT-1231), so the ECO holds every other signal net as
       fixed metal in scratch sessions of the router, places new cells
       where the release's wires leave their shapes clear when such a place
       lies within 5 um, releases the held nets whose metal lies within
       0.05 um of a new cell's signal shapes, and checks the merged result
       with the router's own check against release 1.0.1's database
       (Saturation ECO run record, Routing, starts 8 to 17). The first build
       of release 1.1 (make signoff of commit 2e04ef8) routed every signal
       net again and lost 7.6 ps of untouched setup; the second (commit
       c2db229) rerouted 722 nets. Release 1.1 is now built from make
       signoff of commit fb5b292: 505 nets rerouted, 460 of them touched,
       35 held wires over or beside new flops' M2 shapes and 10 held nets in faults
       after a round of the router, with the figures in the README's
       Release 1.1 table
   * - ER5
     - The two clears are two ring writes about 21 clk cycles apart. A step
       can start between them and saturate harmonic 4, and the later
       SAT_HARMONIC write of 0x0FFF, applied after step_done, clears bit 4
       while SAT stays 1.
     - low
     - A STATUS write with bit 0 set also clears all twelve bits, and the
       interface notes state that a bit is set one cycle before SAT. EW2 is
       the case this left open.
     - bench run sat_clear
   * - EW1
     - At the start of rst_n the snapshot is cleared one clk cycle after the
       reset is first sampled, but the ring side sees the reset only at its
       second ring_clk edge after that, up to about 11 ns later (16 ns with
       a late synchronizer resolution). A read
       accepted in that window returns old values or reset values, and a
       copy whose edge meets the clear can leave one register with some old
       bits and some reset bits. Release 1.0.1 has the same window without
       the mix.
     - low
     - Fixed after release 1.1. rst_n clears the snapshot, the acknowledge
       and the crossing's read pointer only from the 20th clk edge after the
       edge that first samples it, when the ring side sees the reset even
       after a late synchronizer resolution, and loads no snapshot from that
       edge on. A copy in the window takes a snapshot from before the reset.
     - bench assertion in every run: the snapshot changes under rst_n only
       once the ring side sees the reset, and only while the ring side waits
       for it; run reset_pointer_race reads BRANCH in the window. A
       zero-delay simulation cannot show the mix itself
   * - EW2
     - A STATUS write with bit 0 set waits in the crossing during a step
       whose last add saturates in tile t, so sat_flag is high in the cycle
       of step_done (d). Bit t is set at the end of d + 1. The write is
       applied at the end of d + 2 and clears bit t, while SAT's set from the
       same flag arrives in that cycle and wins. SAT reads 1 with bit t
       clear, and with no bit set if t was the only tile to saturate, which
       ER5 was meant to prevent.
     - low
     - The STATUS write clears the bits only in a cycle where it also clears
       SAT, that is, not while SAT's own set (the OR of the registered flags)
       is high. SAT and bit t then both stay set.
     - bench run sat_clear, with a STATUS clear written during a step whose
       last add saturates
   * - EW3
     - With both crossing pointers at 16 and the crossing empty, rst_n
       cleared the read pointer at the edge at which the clk reset image
       rose. If the ring side's synchronizer of the image resolves one
       ring_clk cycle after the pointer's, the ring side sees a read pointer
       of 0 without the reset for one cycle, and a write header in that
       cycle is refused as full and sets OVERFLOW, which rst_n keeps.
     - medium
     - Fixed with EW1: the read pointer is cleared only once the ring side
       sees the reset, and pops still stop from the port register. The
       minimum rst_n of 32 clk cycles is derived again with the read
       pointer's round trip (29.6 cycles).
     - delayed-synchronizer run reset_pointer_race, which fails on the RTL
       of release 1.1 (header refused as full, STATUS 0x0002 after the
       reset); bench assertion that the read pointer changes under rst_n
       only once the ring side sees the reset
