Shelton-MCE specification
=========================

Shelton-MCE is the multicast write engine of a CXL 3 memory switch. The switch has four of them, one
per host port. A host writes a 64-byte line into the multicast window, and the engine copies it to up
to eight downstream targets, collects their completions and returns a single completion to the host.
It is built in ASAP7 at 1.0 GHz and holds about 208,000 cells and 33 SRAMs. The top level,
``mce_top``, contains the engine's own logic and the window memory, and eight copies of one hardened
slice, ``mce_slice``, each of which serves one downstream port.

What is seen at the ports and registers of both levels, with the bit layouts and registers, is given
in the interface specification and is not repeated here.

Targets
-------

================================= ==================================================================
item                              target
================================= ==================================================================
main clock ``clk``                1.0 GHz at SS (0.63 V, 100 C) with 5% OCV, hold also closed at FF,
                                  uncertainty 30 ps for setup and 10 ps for hold
APB clock ``pclk``                100 MHz, asynchronous to ``clk``
scan shift                        100 MHz on ``clk``
clock insertion                   at most 600 ps from the corner pin to any flop or SRAM
clock skew                        at most 100 ps across both levels
input and output delay            upstream 450 ps, downstream 400 ps, APB 45% of the ``pclk`` period
starting utilization              53% in each slice
SLVT cells                        at most 25% of all cells
static IR drop                    at most 3% per rail, 1% inside a slice and 2% in the top
write latency                     at most 12 cycles
completion latency                at most 10 cycles
throughput                        one write every two cycles (32 GB/s)
================================= ==================================================================

The two latencies and the throughput are defined in the interface specification, section Latency and
throughput.

Operation
---------

A write, step by step
~~~~~~~~~~~~~~~~~~~~~

The easiest way in is to follow one write. Say ``WIN_BASE`` is 1, group 7's ``GROUP_MASK`` is
``0x81`` and the host writes byte address ``0x0_9C00_0040`` with host tag ``0x0123``.

1. The write arrives on ``up_wr_`` with a credit. Its data goes into a slot of the four-entry input
   queue, and its header is decoded in the next cycle. The address is in the window, the group is 7
   and the line offset in the group is 1. The mask ``0x81`` is read from ``GROUP_MASK`` at this
   point, so the write goes to slices 0 and 7.
2. The header joins its queue slot with the next sequence number, and the group table records that
   number as group 7's last write.
3. The write is allocated the next window entry, say entry 42, as soon as one is free and slices 0
   and 7 each have a line credit. The entry's pending mask is set to ``0x81``, and the host tag, mask
   and group are written into the window memory.
4. The broadcast register sends the write slot to both rows. Slice 0 sees it in its station one cycle
   later, and slice 7 after four stations.
5. Each targeted slice writes the line into its line buffer and reads group 7's base from its base
   table in the same cycle. When it holds a write credit it issues the line on ``dn_wr_`` with the
   next free target tag, at line address base + 1.
6. The target completes the tag on ``dn_cpl_``. The slice reports window entry 42 on its return lane,
   in the order in which it received its writes.
7. The top clears bit 0 and bit 7 of entry 42's pending mask as the reports arrive. Once entry 42 is
   at the head of the window and its mask is clear, the write retires and the host gets a completion
   with tag ``0x0123``, poisoned if either slice reported an error.

Top units
~~~~~~~~~

============================== =====================================================================
unit                           function
============================== =====================================================================
``mce_up_write_in``            credit receiver for host writes, input queue, sequence numbers,
                               window and group decode, group table writes
``mce_window``                 window allocation, the window memory, pending masks, in-order retire
``mce_bcast_out``              line credit counters, write and configuration slots, the two
                               broadcast registers
``mce_read_hold``              credit receiver for reads, group table lookup, read queue, ``up_rdo_``
``mce_cpl_out``                credit sender for host completions
``mce_apb_bridge``             APB slave on ``pclk``, toggle handshake into ``clk``, top registers
                               and error log
``mce_reset_sync``             reset synchronizer, one in each clock domain for each reset
``mce_sync``                   two-flop synchronizer for the handshake toggles
``mce_clock_gate``             wrapper around the kit's ICG
``mce_sram_*``                 wrappers around the SRAM macros
============================== =====================================================================

Slice units
~~~~~~~~~~~

============================== =====================================================================
unit                           function
============================== =====================================================================
``mce_station``                one register stage for the broadcast, the reset, the return lanes and
                               the configuration read bus
``mce_translate``              base table read and the add of the line offset
``mce_line_buffer``            64-line FIFO in the two 64x256 SRAMs and its 64-entry header queue
``mce_dn_write``               credit sender on ``dn_wr_``, target tag free list
``mce_tracker``                tag table, done and error flags, report queue, timeout at the head,
                               in-order reports, stale tags
``mce_slice_cfg``              base table writes, ``TIMEOUT``, error counters, configuration reads
============================== =====================================================================

A line's header (its target address, window identifier and group, about 60 bits) waits in a 64-entry
queue of flip-flops beside the line buffer, because the two 64x256 memories hold only the 512 data
bits.

Ordering
~~~~~~~~

Order is set once, when a write enters the input queue and takes its sequence number. Window entries
are handed out in that order, and the broadcast carries writes in window order. Each slice sees the
writes that target it in the same order, buffers and issues them in that order and reports them in
that order. The top retires in window order, so completions leave in acceptance order. Writes are
never merged, and two writes to one line reach each target in acceptance order.

APB accesses are not ordered against host traffic. A new ``GROUP_MASK`` or ``WIN_BASE`` applies to
writes decoded after it is written, and a new base to lines written into a slice after it reaches the
slice.

Window and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window has ``WINDOW`` entries (128, chosen after the first synthesis, see `Window size`_). Each entry keeps a pending mask
of eight bits and an error bit in flip-flops, because all eight slices can report in one cycle. The
window memory (256x32, of which 128 rows are used) keeps the host tag, the original mask, the group and the cause, which are only
needed again at retire.

The sequence number is two bits wider than the window identifier, 9 bits at a window of 128. A
retired write passes through a four-entry retire queue and a completion register before its
completion leaves on ``up_cpl_``. At most ``WINDOW`` writes are in the window, four in the input queue,
four in the retire queue and one in the completion register, 137 in all, so a number cannot come round
again (after 512) while the write that holds it is still outstanding.

A write with an empty mask or an address outside the window still takes a window entry, with no
targets. It therefore retires in its turn and completes poisoned, with cause 2 or 3, and is counted in
``ERR_EMPTY`` or ``ERR_OUTSIDE``.

The retire decision looks at the head entry once a cycle. The reports from the eight slices arrive on
the eight return lanes (four for each row) and each clears one pending bit, so the decision merges up to
eight reports in one cycle. This decision is held to one cycle because it sits in the completion
latency.

Group table and held reads
~~~~~~~~~~~~~~~~~~~~~~~~~~

The group table has one row for each of the 32 groups, with the sequence number of the last accepted
write and a valid bit. The row is written from the input queue's entry stage. A read looks the table
up one stage later, so a write that arrives in the same cycle as the read counts as earlier and the read
waits for it.

The valid bit is set by the write and cleared by reset or in the cycle in which that write's
completion is valid on ``up_cpl_`` (the completing sequence number is compared with each row). A read
looked up in that cycle finds the bit clear, and a write to the group that enters the queue in that
cycle sets it again. A read that finds the bit clear is free at once. A read that finds
it set waits for that sequence number, and the read queue entry latches its release when that number
retires. From then on the read does not look at sequence numbers again. Without the valid bit and the
latch a read could hang. For example, group 3's last write retires, 1,024 writes to other groups
follow, and the retire pointer wraps past group 3's number, so a comparison against the pointer would
show that write as outstanding again.

Reads leave in arrival order when ``up_rdo_`` has a credit, so a free read may wait behind a held one.

Line credits
~~~~~~~~~~~~

The top keeps one line credit counter for each slice. Reset presets each counter to 64, the depth of a
slice's line buffer. A write is broadcast only when each targeted slice's counter is above zero, and
the broadcast takes one credit from each. A slice returns a credit on its return lane when a line
leaves its buffer, either issued or dropped on a timeout. The preset is safe because a slice's reset
runs ahead of the broadcast through the same stations, so no write slot can reach a slice that is
still in reset, and a slice leaves reset with an empty buffer. In the other direction, each station
clears its return lanes from its incoming reset, a cycle before its own slice enters reset. A credit
or report that a slice sends in its last cycles before its reset therefore meets a station in reset
on its way west, and never reaches the top after the preset. This holds for the shortest engine
reset, two cycles, which a pulse on ``rst_n`` that holds no rising ``clk`` edge gives.

A slice without line credit holds up later writes in order, including writes to other slices.
Configuration slots and completions go on. A dead target does not hold the engine for ever, because
its lines time out and return their credits (see below).

Timeouts and stale tags
~~~~~~~~~~~~~~~~~~~~~~~

Target tags come from a free list of 256 in each slice. The tracker keeps issued writes in issue order
for reporting. A write's timeout counts from the cycle its line is written into the slice and is checked
only at the head of the report queue, since the head is always the oldest unreported write. The arrival
time is 16 bits wide and ``TIMEOUT`` 15 bits, so the comparison is safe across wrap.

* A line that times out before it is issued is dropped, reported with error and its line credit is
  returned.
* A write that times out after it is issued is reported with error at once. Its tag is stale and stays
  off the free list until the late completion arrives. That completion is then dropped and counted in
  ``LATE``.

Issue and reporting do not wait on a stale tag, so a dead target or a stopped credit link only poisons
writes. A completion and a timeout for the same tag in the same cycle are resolved for the completion.

Target reset
~~~~~~~~~~~~

A target that is reset drops ``dn_cpl_ready`` for at least one cycle and does not complete any write it
received before. When the slice sees ``dn_cpl_ready`` fall, it takes all issued, unreported writes as
failed. Each is reported with error in its turn, and its tag returns to the free list when it is
reported. Stale tags return at once. Lines not yet issued wait for new write credits or for their
timeout. Without this, the tags of completions lost in the reset would stay stale for ever and the free
list would drain.

The other direction needs a rule for the target too. When the slice is reset, ``dn_wr_ready`` falls,
and the target must not grant a write credit again until all writes it received before have finished
and their completions have been sent or discarded. Otherwise an old completion could match a new write
that reuses its tag. Both rules are listed in the interface specification, section Rules for a target.

Configuration slots
~~~~~~~~~~~~~~~~~~~

Configuration accesses to the slices travel on the broadcast bus, as slots of kind ``SLOT_CFG_WRITE``
or ``SLOT_CFG_READ`` with the register offset in the offset field, the write data in data bits 31:0 and
the addressed slice's bit in the mask. They take the cycles between write slots and touch only the base
table and registers, which are idle in those cycles. They do not wait for line credit, so APB is
answered under full traffic and while a slice is stalled. A read returns on the 33-bit configuration
read bus, which each station merges by OR, so only the addressed slice drives it.

A base is 46 bits wide and a register 32, so ``BASE_HI`` only loads a holding register and ``BASE_LO``
writes both halves into the base table in one SRAM write.

Levels, clocks, resets and modes
--------------------------------

These names are fixed, and the sign-off limits use them.

=========================== =========================================================================
item                        name and use
=========================== =========================================================================
top level                   ``mce_top``, own logic, window memory and slices ``u_slice0`` to
                            ``u_slice7``
partition                   ``mce_slice``, hardened once and placed eight times
main clock                  ``clk``, 1.0 GHz in ``func`` and 100 MHz in ``shift``, pin at the die's
                            southwest corner
APB clock                   ``pclk``, 100 MHz, asynchronous to ``clk``, in the top only
main reset                  ``rst_n``, active low, asserted asynchronously at the top's pin
APB reset                   ``presetn``, active low, asserted asynchronously
slice reset                 ``rst_n`` of ``mce_slice``, synchronous to ``clk``, driven from the top
modes                       ``func``, and ``shift`` with ``scan_en`` and ``test_mode`` held at 1
=========================== =========================================================================

The slice has one clock. APB stays in the top, and configuration reaches the slices on the broadcast
bus, so the only crossings are in the APB bridge and the reset synchronizers.

No ASAP7 scan flop has an asynchronous reset, so all ``clk`` and ``pclk`` registers are reset
synchronously. Each reset is brought into each domain by ``mce_reset_sync``, which is a two-flop
synchronizer with asynchronous assertion followed by two plain flops. Only the second plain flop's
output resets logic. An asynchronously asserted reset that went straight to synchronous-reset flops
would reach them at an arbitrary point in the cycle, so two of them could see it at different edges. In
the APB bridge that can turn a half-reset handshake into a request that nobody made. There are four
synchronizers: ``rst_n`` into ``clk`` and into ``pclk``, and ``presetn`` into ``pclk`` and into ``clk``.
The bridge holds both halves of its handshake in reset while either reset is asserted. The asynchronous
flops of the synchronizers are the only ones in the design and are left out of the scan chains.

The slices are reset from the top's synchronized ``rst_n``. It enters slice 0 and slice 4, passes each
slice's station register like the broadcast and leaves on ``bc_out_rst_n`` for the next slice. Each
slice is reset by its registered copy, so the slices of a row leave reset one cycle apart, west
first. The interface specification, section Resets, gives what each reset does at the ports.

Long buses
----------

================== ====== ====================================================== ======================
bus                width  contents                                               direction
================== ====== ====================================================== ======================
broadcast          556    valid 1, kind 2, window identifier 8, group 5, mask 8, from the top along
                          offset 20, data 512                                    each row, west to east
slice reset        1      travels with the broadcast                             west to east
return lanes       4 x 11 valid, error, line credit, window identifier 8         east to west, into the
                                                                                 top
configuration read 33     valid and 32 data bits, merged by OR                   east to west, into the
                                                                                 top
================== ====== ====================================================== ======================

Each bus is registered once in each slice, in ``mce_station`` at the centre of the slice. A slice
puts its own report and credit on lane 0 and moves lane ``k`` to lane ``k + 1``, so the lanes shift by
one position in each slice. The top therefore sees slice ``k`` of the north row on
lane ``k`` and slice ``4 + k`` on lane ``k`` of the south row. The east slices' ``rt_in_`` inputs are
tied low in the top, and their ``bc_out_`` outputs are left open.

The buses cross the slices as feedthroughs on M4 and M6, the horizontal layers. The pins on the
slice's west and east edges are on M4 alone, on every other track, because the top mirrors the north
row and the M4 and M6 track grids are offset so that no mirrored origin puts pins of both layers on
track. Inside a slice, 557
wires run east from the west edge to the station and 77 wires run west from the station to the west
edge, and the same numbers again on the east half. A 128 um tall slice has 2,671 M4 tracks (48 nm pitch)
and 2,003 M6 tracks (64 nm pitch), so the 634 wires take about 14% of them. The SRAMs block M1 to M4,
so wires that pass over a line buffer memory use M6. The buses would not fit in the channels, because
a 10 um channel has about 156 M7 tracks against 634 wires for each row.

From one station to the next is 125 um of wire (half a slice, a 10 um channel and another half). The
slice's bus ports are budgeted at half the cycle on each side of the slice edge, less the setup
uncertainty and the 15 ps allowed between slice clock pins. The budgets are revised from flat timing,
and the bus plan with each bus's stations, layers and measured slack is kept with the runs.

Memories
--------

=============== ==================== ============== =========== ============ =================================
use             macro                size (um)      count       power (est.) contents
=============== ==================== ============== =========== ============ =================================
line buffer     ``fakeram7_64x256``  33.25 x 46.80  2 a slice   8 mW each    256 data bits of each of 64 lines
tag table       ``fakeram7_256x34``  8.93 x 42.00   1 a slice   4 mW         window identifier, arrival time
                                                                             and group of each target tag
base table      ``fakeram_32x46``    6.08 x 11.20   1 a slice   2 mW         each group's base line address
window memory   ``fakeram7_256x32``  8.36 x 42.00   1 in the    4 mW         host tag, mask, group and cause
                                                    top                      of each window entry
=============== ==================== ============== =========== ============ =================================

Each memory has a single read-write port. Write slots are at least two cycles apart, so a slice writes
a line in the slot's cycle and reads one for issue in the other cycle. The same phasing serves the tag
table and the window memory. This is why the engine's rate is one write every two cycles.

At full rate the window memory is busy in every cycle, with one write and one read of the head's word
for each write slot, so allocation never waits for the memory. The window keeps up to four head words
read ahead. When a run of retires has used them up, the head retires from the memory's read data, one
cycle later than it would from a prefetched word.

The macros' Liberty is typical only, so their instances carry a 10% derate and the figures that rest on
their timing are estimates. With the derate a read takes about 240 ps from the clock, and the setup is
about 50 ps. The kit ships only a stub for ``fakeram7_64x256``, so the project writes a model for it.
Each macro has all its pins on its left edge, on M4, and its inputs need about 50 ps of hold at all
corners, so room for about five hold buffers is left at each input. The macros' clock pins hang on the
register tree, not on a separate macro tree.

Each slice SRAM's wrapper puts a clock gate in front of the macro's clock pin, open in cycles with an
access (the wrapper's ``enable``, which also drives ``ce_in``) and in scan shift. The macro views
charge 1.345 pJ on every clock edge, so an ungated macro costs 2.7 mW whether or not it is accessed.
The gate stands beside the clock pin and takes the place of the macro's leaf buffer in the slice's
tree, so the gated pin is a sink of the register tree like any other. Read data then holds through
idle cycles, and every consumer takes it in the cycle after its access. The window memory is accessed
in about two cycles of three and is not gated.

Floorplan
---------

The die is a rectangle of about 2:1. The top's own logic takes a strip at the west end, and the slices
stand east of it in two rows of four.

============================== =====================================================================
item                           place
============================== =====================================================================
``u_slice0`` to ``u_slice3``   north row, west to east, mirrored about the x axis
``u_slice4`` to ``u_slice7``   south row, west to east, not mirrored
slice ``dn_`` pins             the slice's south edge, which faces the die's edge in both rows
slice ``clk``, scan and        the slice's north edge at mid-width, facing the centre channel
``slice_id`` pins
slice bus pins                 broadcast in and lanes out on the west edge, the reverse on the east
upstream, APB and scan pins    the die's west edge
``clk`` pin                    the die's southwest corner, where the switch's tree ends
downstream pins                the die's north and south edges, beside their slices
============================== =====================================================================

Inside a slice the broadcast lands in the station at the centre. The two line buffer memories stand
either side of a central logic column with their pin edges facing it. The output register lies along
the south edge next to the ``dn_`` pins, and the tracker and tag table sit near the ``dn_cpl_`` pins.
In the top's strip the input queue is by the west edge and the broadcast registers by the east edge,
one copy facing each row. A strip about 5 um wide along the north and south edges holds the downstream
port buffers, and one along the east edge holds the ties for the row ends.

Slices route on M1 to M6. The top adds M7, which runs vertically over the slices, and M8 and M9 carry
only power.

Slice area
~~~~~~~~~~

The slice's area is its standard cells, its SRAMs and the hold buffers at the SRAM inputs, at 53%
utilization. The SRAMs take 2 x 33.25 x 46.8 + 8.93 x 42 + 6.08 x 11.2 = 3,555 um2. The SRAMs have
2 x (256 + 6 + 3) + (34 + 8 + 3) + (46 + 5 + 3) = 629 input pins, counting data, address, ``ce_in``,
``we_in`` and ``clk``, and at five buffers a pin that is 3,145 buffers. The clock pin gets none, which
leaves some margin.

The table gives the planning estimate of 24,000 cells with about 5,600 flops (station, output
register, header queue and tracker flags) beside the first synthesis at ``WINDOW`` = 128 (26,135
cells, 7,865 flops), whose standard cells are measured on the floorplan after the scan swap.

============ ======================================= ===========================================
item         planning estimate                       first synthesis
============ ======================================= ===========================================
SRAMs        3,555 um2                               3,555 um2
scan flops   5,600 x 0.3645 um2 (SDFHx1) = 2,041 um2 with the other cells below
other cells  18,400 x 0.058 um2 = 1,067 um2          4,636 um2 for all 26,135 cells, scan included
hold buffers 3,145 x 0.073 um2 (BUFx2) = 229 um2     229 um2 (estimate kept)
total        6,893 um2                               8,420 um2
slice at 53% 13,006 um2, 115 x 113 um                15,887 um2, 128.25 x 128.25 um (core 126.09)
============ ======================================= ===========================================

Note that 0.058 um2 is the size of a two-input NAND of the kit's smallest drive, and the platform's
default settings bar those cells (``*xp*``). The synthesized cells average 0.15 um2 with the flops, so
the slice came out larger than planned. As planned, the outline follows the first synthesis: the slice
is 128.25 x 128.25 um, a whole number of sites and rows, and its core holds the cells, SRAMs and hold
buffers at 53.0%.

Die outline
~~~~~~~~~~~

With 128.25 x 128.25 um slices, 10 um channels, a 40 um strip for the top and 5 um port strips:

======================================================= ======================
sum                                                     size
======================================================= ======================
width: 40 (top) + 4 x 128.25 (slices) + 3 x 10          588 um
(channels) + 5 (east ties)
height: 5 (south ports) + 128.25 + 10 (centre channel)  276.5 um
+ 128.25 + 5 (north ports)
======================================================= ======================

That is 2.13:1.

The top's strip is sized from its logic. The plan was 16,000 cells in a 30 um strip. The first
synthesis gave 24,991 cells at ``WINDOW`` = 128 with 6,888 flops, 4,090 um2 with the window memory,
and 4,824 um2 of standard cells once the flops take their scan twins and the ports their buffers. A
30 um strip holds about 7,700 um2 inside the core beside the window memory, and global placement at a
target density of 0.6 did not converge in it (its overflow stalled near 0.32 and then grew). The strip
is therefore 40 um wide, about 10,500 um2, which puts the top's logic near 46% before repair. The
channels and edge strips hold the port buffers.

Spare cells
~~~~~~~~~~~

Once a level is handed over, it changes by metal-only ECO: the base layers stay as they are, and new
logic comes from spare cells that were placed with the design and are rewired on metal. Both levels
therefore carry groups of spare cells wherever they place standard cells. In a slice that is the whole
core beside the SRAMs. In the top it is the west strip, the centre channel, the edge strips and the
channels between the slices, because the top places logic in all of them (its own logic, the repair
buffers on the nets that fan out to the slices, the ``slice_id`` ties and the row-end ties).

A full group holds 18 cells of the kit's LVT flavour in five rows of at most 2 um, about 2.0 x 1.35 um:

=================================================== ===================================================
cells                                               serve
=================================================== ===================================================
2 ``SDFHx1``                                        an extra register or pipeline stage
1 ``ICGx1``                                         a gated register
2 ``INVx2``, 2 ``NAND2x1``, 2 ``NOR2x1``            a wrong or missing term in a condition
1 ``AOI22x1``, 1 ``OAI22x1``, 1 ``AO21x1``,         the same, a 2:1 select, and a changed reset value
1 ``OA21x2``, 1 ``XOR2x2``                          (every reset is a term in the flop's input)
1 ``BUFx2``, 1 ``BUFx4f``                           a long new net or a second load
1 ``TIEHIx1``                                       a constant 1 for a changed reset value
1 ``TIELOx1``                                       holds every input of the group low
=================================================== ===================================================

East of the westmost slice, in the top's channels and edge strips, no leaf of the top's own tree is
near. A flop there could only take the H-tree, which reaches the slices' pins some 180 ps before the
slices' and the top's registers, and would miss hold by about 100 ps into the next station. Groups
there leave out the two flops and the clock gate (15 cells in four rows), and a register that the top
needs takes a flop of the west strip.

The mix follows the synthesized netlists, in which the flops, ``INVx1``, ``OAI22x1``, ``NAND2x1``,
``BUFx2``, ``AO21x1`` and ``OA21x2`` are the most common cells, with a clock gate for every enable.
An ECO gate often lands in a path that was closed with LVT and SLVT cells (the one-cycle retire
decision, for example), so it must be no slower than its neighbours, and LVT is the flavour of the
flops and of most logic. At TT a full group leaks 26 nW in LVT, 2.7 nW in RVT and 265 nW in SLVT,
so the die's spares leak about 8 uW in LVT, nothing beside the block's power. The flavour of a placed
cell cannot change on metal, so the choice is made once here.

The groups stand on a staggered pattern with a pitch of 20.25 um (75 rows): pattern rows every
20.25 um from the core's south edge, a point every 40.5 um along each row, and every other row shifted
by 20.25 um. Every point of the plane is then within 20.25 um (Manhattan) of a pattern point, and a
group's farthest cell is at most 1.7 um from its centre, which leaves 3 um for placing the group on
free sites. The pattern runs one pitch past the core's north and east edges, and a point beyond an
edge is pulled onto it, so that the edges are covered as well as the middle. A point whose group would
land more than 10 um from it (inside an SRAM or a slice) gets none. A sweep over every fourth row
then adds a group wherever a point of a row is still more than 24.4 um from some cell of every group,
which happens beside the SRAMs and in the top's channels. The rows end 2 um off every macro, and the
top's core starts 0.54 um inside the die, which leaves rows of 2.38 um in the top's east strip. The
final check measures the rule itself: every point of every row lies within 25 um of every cell of
at least one complete group.

============ ============ ============ ============== ========= ========================================
level        on pattern   from sweep   with flops     cells     where the sweep adds groups
============ ============ ============ ============== ========= ========================================
slice        24           3            27             486       beside the tag table and the line
                                                                buffer SRAMs
top          91           25           21             1,803     the centre channel's second row and the
                                                                channels between the slices
die          283          49           237            5,691     64 um2 in a slice (0.4% of its core),
                                                                182 um2 in the top (0.6% of its area
                                                                outside the slices)
============ ============ ============ ============== ========= ========================================

The figures come from the script run on the floorplans, before placement. A group makes about two
bits of a late fix (an SDFHx1 has only QN, so a bit takes the flop and one gate), and a full group
gives two flops. A slice therefore holds about one new 32-bit register or some 25 small fixes in
conditions, and the die 474 spare flops. An extra station on the long buses (634 flops a slice) is a
change of the base layers, not a metal ECO.

Every input of a group is held by the group's own tie-low cell, on a net ``spare_<g>_low``, and every
output is left open. That holds the spare flops too. A spare flop's clock pin sits on the tie-low net
instead of a clock leaf, and it is on no scan chain. Clocking the spare flops from the leaves and
stitching them into the chains would make a used one ready without touching its clock or its chain.
The tree would balance them like any other sink, but they would cost 0.9 to 1.5 uW a flop at 1 GHz
(0.49 fF of clock pin and the flop's own clock energy at TT), up to 0.7 mW for the die's 474 spare
flops, and add about 27 flops to each slice chain. The flops therefore stay tied, and an ECO that uses
one gives it the rest by metal. The cost then falls on the ECO: a pin that the tree was not balanced
for, timed again at sign-off.

- clock: the flop's ``CLK`` moves from the tie-low net to the nearest ungated leaf net of its clock
  (about 1 ps on a leaf of 16 flops). For a gated register the group's ``ICGx1`` takes a leaf's place:
  its ``CLK`` joins the net that feeds the nearest ungated leaf buffer, as the tree's gate copies do,
  its ``SE`` joins the nearest ``scan_en`` branch, and its ``GCLK`` clocks the flops.
- reset: every reset is synchronous and ``rst_n`` is active low. The flop's ``QN`` is the register's
  value, so for a reset value of 0 the input is ``NAND2(rst_n, x)``, and for 1 it is
  ``NOR2(x, INV(rst_n))``, with the inverter shared by the group. A gated register clocks only while its gate is
  open, so the gate's enable takes the reset as a term, ``NAND2(INV(e), rst_n)``, and the register
  resets whatever its enable does during reset (runs/eco_trial.rst, second trial).
- scan: its ``SE`` joins the nearest ``scan_en`` branch, and the flop is spliced into the nearest chain
  between two neighbours (the earlier flop's ``QN`` to the spare's ``SI``, the spare's ``QN`` to the
  later flop's ``SI``). The chain then has one more inversion, which the scan shift check reads from
  the netlist.

The groups are placed by ``flow/common/spare_cells.tcl`` before global placement, on free sites that
it finds by query (rows, taps, macros and placement blockages, so that groups keep out of the SRAMs'
pin channels and halos). The cells are named ``spare_<group>_<role>`` (such as ``spare_12_flop_0``),
fixed, and marked don't-touch, so that repair, buffer removal and the ECO rounds leave them alone. The
clock tree's cells are legalized around them. Sign-off and the own checks take the spare cells as what
they are: the constraint check accepts the spare flops' tied clock pins as the only unclocked ones,
the scan checks count the spare flops apart, off the chains, and the cell counts give them apart from
the function's cells.

Clock
-----

The corner pin feeds a buffered trunk to the centre of the slice array. From there an H-tree in the
centre channel reaches all eight slice clock pins at equal delay. The top's tree hangs on the H-tree
leaf that feeds slices 0 and 4, delayed to match a slice's internal insertion. The top and the two
slices it talks to then share everything up to that leaf. The ``pclk`` tree is a small separate tree in
the top and is not balanced against ``clk``, since the two clocks are asynchronous.

Clock budget
~~~~~~~~~~~~

The clock budget shares the 600 ps of insertion and the 100 ps of skew between the trunk, the
slices and the top's own tree. An arrival is the mean of the early and the late one with the 5% OCV
derate, as for the port budgets, and counts from the corner pin. From the corner to the centre of the
array is about 400 um (275 um east and 123 um north), and the H-tree adds about 190 um to each slice
pin (125 um, 62.5 um and 5 um).

=========================================== ============ ============================================
segment                                     budget (SS)  note
=========================================== ============ ============================================
corner pin to each slice clock pin          at most      trunk, H-tree and column buffers, about
                                            330 ps       590 um of buffered wire
slice clock pin to its flops and SRAMs      at most      the slice's own tree, written with its views
                                            250 ps
pin to any flop or SRAM                     at most      20 ps held in reserve against 600 ps
                                            580 ps
=========================================== ============ ============================================

The insertion shares are given at the slow corner, where the delays are largest. The shares of the
skew below hold at the slow, typical and fast corners alike, since a spread does not shrink with the
delays. A slice's tree spreads its sinks over about 65 ps at every corner, because the header
entries' flops lie far apart, so the slice takes the largest share and the top's registers must sit
inside the slices' range.

======================================================= ===============================================
share                                                   budget (SS, TT and FF)
======================================================= ===============================================
spread inside a slice                                   at most 70 ps, earliest to latest sink
difference between the eight slice clock pins           at most 20 ps
top's own flops and window memory                       no later than the slices' latest sink and no
                                                        more than 10 ps before the slices' earliest
total skew over both levels                             at most 100 ps
======================================================= ===============================================

The top's tree hangs on the H-tree leaf that feeds slices 0 and 4, so the top and the two slices it
talks to share everything up to that leaf, and only the top's tree and the slice's tree are unshared.
The top's tree is balanced to the slices' mean arrival without a delay buffer after the slices' own
branch, so that the top's registers neither set the insertion nor break the hold of the upstream
inputs, whose budgets count from the top's mean. Because only slices 0 and 4 talk to the top, the late
arrival that the corner pin would give the east end of a row does not appear on a path to the top.
The port registers of each level are kept within 30 ps of that level's mean clock arrival.

The trunk of the first passes ran on M4 and M5 with a buffer every 90 um and reached the slice pins
after 310 to 350 ps at the slow corner (early and late). On M6 and M7, where a wire has about
12 ohm/um against 20 ohm/um on M4, and with a buffer every 120 um, it took the same time on
global-route wires, because a stage's delay is mostly its buffer's own. The trunk's share is set by
the 590 um from the corner, so the slice's tree has to fit in what is left. Inside a slice, a header entry's 69 flops lie all
over the east half beside the read multiplexers, so an entry's gate gets one copy for each compact
group of its flops, and every leaf, buffer or gate copy, hangs on one tree cut by place alone. A
leaf's group is also cut where its flops lie on both sides of an SRAM, since its wire would have to
cross the macro (a leaf of 16 flops either side of the tag table had 55.8 ps of slew at TT against
a limit of 60). A gate copy takes its gate's enable and test enable, and where a net then has more
than 16 loads or spreads wider than two leaves, the copies' pins on it get a buffer for each compact
group of at most 16.

Power
-----

Each slice has M1 rails and M5 and M6 straps, with its supply pins on M6. The top adds M7 straps and a
mesh on M8 and M9, which carry nothing but power. The top's feed points stand for the switch's bumps.

Static IR drop
~~~~~~~~~~~~~~

The 3% limit is shared between the levels, because their drops add. A slice gets 1% and the top 2%
(7 mV and 14 mV of the typical 0.7 V supply). The slice's rails are fixed by the cells and its straps
share M5 and M6 with signals, while the top's M8 and M9 can be widened, so the top takes the larger
share.

============================== =========== ===========================================================
load                           estimate    note
============================== =========== ===========================================================
``fakeram7_64x256``            8 mW        two in each slice
``fakeram7_256x34``            4 mW        one in each slice
``fakeram_32x46``              2 mW        one in each slice
``fakeram7_256x32``            4 mW        one in the top
SRAMs of one slice             22 mW       1.3 W/mm2 over a 128 x 128 um slice
SRAMs of the die               180 mW      1.1 W/mm2 over 588 x 277 um
============================== =========== ===========================================================

The SRAM powers are the specification's estimates. The logic adds its power from the sustained
workload, so the figures above are a floor. A slice's SRAMs alone draw about 1.3 W/mm2, which is high
for a thin top metal, so the bump model matters. Each bump is modelled as a row of source points along
the M9 straps under its pad, not as one point, because M9 is thin and a single point crowds the
current into a few vias and overstates the drop. The bump pitch is chosen from the first placed power
run, as the widest pitch that keeps the top's drop within 2%, and is stated with that run in runs/.

Test
----

Both domains have full scan. The kit's scan flop (SDFHx1) has only an inverting output, so a chain may
invert, and the scan shift check gives each chain's polarity. Clock gates are the kit's ICG behind
``mce_clock_gate``, with the test enable driven by ``scan_en``. The stock scan replacement crashes on
ASAP7, so our script swaps flops and stitches chains by location. No chain ends on a synchronizer's
first stage, and the asynchronous flops of the reset synchronizers stay out of the chains. With
``test_mode`` at 1 the synchronizers pass the reset pin straight through, so the tester controls reset
directly.

================ ================================ ==========================
chains           registers                        length (estimate)
================ ================================ ==========================
0 to 15          slice ``S`` has ``2S`` and       about 2,800 each
                 ``2S+1``
16 and 17        the top's ``clk`` registers      about 3,800 each
18               the top's ``pclk`` registers     about 100
================ ================================ ==========================

Each slice stitches its two chains. The top chains its logic and joins the slices' chains to
the top's scan ports through the centre channel. A pattern load of about 3,800 shifts takes 38 us at
100 MHz.

Sizes and margins
-----------------

Latency
~~~~~~~

Both paths are counted for the far slices (3 and 7), with the interface specification's definitions.
Each row is one register stage.

======================================================================= ========
write path                                                              cycles
======================================================================= ========
input register, decode and allocation, broadcast register               3
four row stations                                                       4
far slice: line write with base read, line read with add, output        3
register
upstream write in to the far slice's write out                          10 (bound 12)
======================================================================= ========

======================================================================= ========
completion path                                                         cycles
======================================================================= ========
far slice: completion register, in-order report onto lane 0             2
three stations to the top (slices 2, 1 and 0)                           3
retire decision and completion register                                 2
far slice's completion in to upstream completion out                    7 (bound 10)
======================================================================= ========

Each slice nearer the top saves one cycle on both paths. The figures hold for an idle engine and for a
write at the window's head under load. The write path's two cycles of margin leave room for an extra
station if a hop misses timing. A write at the head whose last report comes right after a run of
retires that used up the prefetched window words takes one cycle more, 8 from the far slices.

Line credit loop
~~~~~~~~~~~~~~~~

A line credit spent on the far slice comes back after:

=================================================================== ========
step                                                                cycles
=================================================================== ========
allocation spends the credit                                        1
broadcast register                                                  1
four stations                                                       4
line write in the far slice                                         1
issue read, the line leaves the buffer                              1
credit on the far slice's lane register                             1
three stations back to the top                                      3
counter update, the credit can be spent again                       1
total                                                               13
=================================================================== ========

We plan with 14 cycles, which leaves room for one more station. At one write every two cycles, at most
7 credits are in that loop, against 64 lines. Even with half the buffer (32 lines) held by a slow
target, the other 32 lines cover a loop of 64 cycles, over four times the real one, so line credits do
not limit the rate of a slice whose target keeps up.

Queue depths
~~~~~~~~~~~~

A credit link with depth ``D`` sustains one transfer every ``T`` cycles when the whole credit loop is at
most ``D x T`` cycles. The loop is the engine's share, from the transfer valid at our pin to its credit
valid at our pin, plus the partner's share, from the credit at our pin to the next transfer that spends
it. A partner that sends in the cycle after it sees the credit has a share of 1.

=========== ======= ================== ============= ================ ==========================
link        depth   rate               loop allowed  engine's share   partner's share ``N``
=========== ======= ================== ============= ================ ==========================
``up_wr_``  4       one in two cycles  8             3, or 4 waiting  at most 4
                                                     for a slot
``up_rd_``  8       one a cycle        8             4                at most 4
``dn_cpl_`` 4       one in two cycles  8             3                at most 5
=========== ======= ================== ============= ================ ==========================

The engine's share of 3 is the input register, the stage that frees the entry and the credit register.
A read also passes the group table lookup before it can leave, so its share is 4.
For ``up_wr_`` the entry is freed when the write leaves for the broadcast register, which can take a
cycle more when the write has to wait for the slot phase. So four input queue entries sustain the full
write rate when the host's loop is at most 4 cycles at our pins, which is assumed of the host and the
switch wiring between. The loop assumes a free window entry and line credit for each targeted slice.
Without them, credits stop, which is the intended backpressure. The read queue's 8 entries sustain one
read a cycle for a host loop of up to 4 cycles, and also hold reads that wait for writes, in which case
credits stop as well.

Window size
~~~~~~~~~~~

``WINDOW`` is the sizing parameter of the top and takes 128, 256 or 512 (the window identifier wraps as
a binary counter). It is planned at 256. After the first synthesis it is set to the size that brings the
top's own logic, without the slices, nearest 16,000 cells, because that is what the 30 um strip holds at
53%. The cell count of the window unit is roughly proportional to ``WINDOW``, at about 35 cells an entry
(nine flops for the pending mask and error bit and their clear and retire logic), so from the count at
256 the others are estimated as::

   cells(W) = cells(256) + 35 x (W - 256)

The estimate is confirmed by synthesizing the chosen size, and both counts are recorded in runs/. For
example, if the top comes out at 20,000 cells at 256, a window of 128 gives about 15,500 and is chosen.
At 512 the window memory would be two 256x32 macros.

The first synthesis gave 32,787 cells of the top's own logic at 256 and 24,991 at 128, so an entry
costs about 61 cells, not 35, and the smallest window comes nearest 16,000. ``WINDOW`` is 128. The top
is over its planned size at either setting, which the floorplan has to absorb (see runs/).

Target round trip
~~~~~~~~~~~~~~~~~

A window entry is held from allocation until its write retires: 8 cycles from allocation to the far
slice's ``dn_wr_`` output, the target's round trip ``R`` from ``dn_wr_`` to ``dn_cpl_``, and 7 cycles
back to the completion. At one write every two cycles the window sustains the full rate while
``R + 15 <= 2 x WINDOW``.

=========== ============================================
``WINDOW``  largest target round trip at full rate
=========== ============================================
128         241 cycles (241 ns)
256         497 cycles (497 ns)
512         1,009 cycles, but a slice's 256 target tags
            limit it to about 500
=========== ============================================

A write that waits in a slice for downstream credit counts into ``R`` the same way. Beyond this round
trip the window fills, the input queue holds the next write and the rate falls to ``WINDOW`` writes per
round trip. Nothing is lost.

APB access time
~~~~~~~~~~~~~~~

A slice register read spends about 16 ``clk`` cycles on the ``clk`` side: 3 to synchronize the request,
1 to wait for a configuration slot, 1 to decode, 1 for the broadcast register, 4 stations, 1 to read the
register or the base table, 4 configuration read stages back (the addressed slice's and three more) and
1 to return the toggle. Counted as in the interface specification, section APB timing, with the
first cycle of the access phase as cycle 1, the access ends in the fourth to sixth ``pclk`` cycle,
against the bound of 8. A top register takes about 5 ``clk`` cycles and ends in the fourth or fifth,
against 6.

Decisions
---------

The first architecture of the engine left these questions open. They are settled as follows, and the
interface specification gives each in full.

=================================== =================================================================
question                            decision
=================================== =================================================================
host header layout                  byte address in bits 51:0 (bits 5:0 ignored), host tag in bits
                                    79:64, the same layout for reads
window decode and group size        ``WIN_BASE`` matches address bits 51:31, the group is bits 30:26
                                    and the line offset bits 25:6, so 32 groups of 64 MB each
host completion layout              host tag in bits 15:0, poisoned in bit 16, cause in bits 18:17 (0
                                    none, 1 target error or timeout, 2 empty mask, 3 outside the
                                    window, 3 winning over 2)
downstream header and completion    line address (base + offset, modulo 2\ :sup:`46`) in bits 45:0
                                    and target tag in bits 53:46, and in a completion the tag in bits
                                    7:0 and the error in bit 8
register map                        top at ``0x0000`` to ``0x0FFF``, slice ``S`` at
                                    ``0x1000 + 0x200*S``, 16-bit saturating counters, ``TIMEOUT``
                                    reset to 1024 cycles
credit links                        a receiver ready signal (``rx_ready``) on each link beside the
                                    sender's ``ready``, and a sender clears its credits while it sees
                                    ``rx_ready`` low, so a reset of the receiver alone leaves no stale
                                    credit
target rules                        a target completes each write once, grants no write credit after
                                    ``dn_wr_ready`` falls until its earlier writes are finished, and
                                    drops ``dn_cpl_ready`` when it is reset
slice reset                         through the slice's station, out on ``bc_out_rst_n``, with the
                                    slice reset by the registered copy
reset synchronizers                 an asynchronous-assert synchronizer followed by two plain flops,
                                    for each reset in each domain
group table                         a valid bit per group, and a release latched for each queued read
target reset at a slice             all issued, unreported writes fail and all stale tags are freed
                                    when ``dn_cpl_ready`` falls
scan chains                         two per slice, two ``clk`` chains and one ``pclk`` chain in the
                                    top, 19 in all
queue depths                        ``up_wr_`` 4, ``up_rd_`` 8, ``dn_cpl_`` 4 (see `Queue depths`_)
APB bounds                          a top register within 6 ``pclk`` cycles, a slice register within 8
still open                          ``WINDOW`` and the outline after the first synthesis, and the bump
                                    pitch after the first placed power run
=================================== =================================================================

Protocol models
---------------

The findings of the protocol models, and what their writer had to decide, are given in the document
"Protocol models".
