Shelton-MCE interface
=====================

This document gives everything that can be seen at the ports and registers of ``mce_top`` and of its
hardened slice ``mce_slice``. The testbench and the reference model are written from it. Widths and
field positions are also in ``rtl/mce_pkg.sv``, which the RTL and the testbench both import.

All data ports are synchronous to ``clk`` (1.0 GHz), and APB is synchronous to ``pclk`` (100 MHz,
asynchronous to ``clk``). Every output of both levels comes straight from a register, so a partner sees
a value one cycle after the engine decided it.

Sizes
-----

================= ======= ==================================================
item              value   note
================= ======= ==================================================
``WINDOW``        128     outstanding writes, the window identifier is 7 bits
sequence number   9 bits  two bits wider than the window identifier
groups            32
slices            8       ``u_slice0`` to ``u_slice7``, mask bit ``s`` is slice ``s``
lines per slice   64      line buffer depth, and the top's line credits per slice
target tags       256     per slice, 8 bits
``up_wr_`` depth  4       input queue, credits granted to the host
``up_rd_`` depth  8       read queue, credits granted to the host
``dn_cpl_`` depth 4       per slice, credits granted to the target
partner depth     1023    largest receiver depth whose credits an engine
                          sender uses, a deeper receiver's link runs on 1023
================= ======= ==================================================

Credit links
------------

Every data interface is a credit link. The sender drives ``valid`` and the payload, and ``ready``.
The receiver drives ``credit`` and ``rx_ready``.

====================== ========== ==================================================================
signal                 driven by  meaning
====================== ========== ==================================================================
``X_ready``            sender     the sender is out of reset
``X_valid``            sender     one transfer in this cycle, with its payload
``X_credit``           receiver   one credit granted in this cycle (a pulse, at most one per cycle)
``X_rx_ready``         receiver   the receiver is out of reset
====================== ========== ==================================================================

The rules are the same for every link, inside the engine and at its pins:

1. A sender starts with no credits. It sends only while it holds a credit, and each transfer spends one.
2. A sender clears its credits, and sends nothing, in every cycle in which it is in reset or sees
   ``rx_ready`` low. A credit that arrives in a cycle in which the sender's own ``ready`` is low is not
   counted.
3. A receiver grants credits only while it is out of reset, drives ``rx_ready`` high and sees ``ready``
   high. It grants its depth, one credit per cycle, and then one more for each entry it frees.
4. A receiver forgets every credit that it granted, and discards every entry that it holds, in every
   cycle in which it is in reset or sees ``ready`` low. A ``valid`` seen while ``ready`` or
   ``rx_ready`` is low is discarded.

A transfer that is discarded under rule 4 is lost. A host must treat every write it sent that has no
completion as lost when it sees ``up_wr_rx_ready`` fall, and likewise every read on ``up_rd_``.

The engine's own senders meet the second sentence of rule 2 because every engine reset lasts at least
two cycles, which its reset synchronizer ensures.

A slice decides to send a write two cycles before the write is valid on ``dn_wr_``, and it may still
decide from a credit that it holds in the first cycle in which ``dn_wr_rx_ready`` is low. A write
whose decision cycle or the cycle after it sees ``dn_wr_rx_ready`` low is never sent, and the slice
reports it with error in its turn, so its host completion is poisoned with cause 1, no slice counter
counts it and the slice's other writes keep their own outcomes.

When the host alone is reset and ``up_wr_ready`` falls, the writes still in the input queue are
discarded. Each keeps its place in the window and retires in order without a completion, and later
reads to its group still wait for it. Writes that had already left the queue complete once the host
grants completion credits again, so a host must not reuse their host tags until those completions
have arrived. A read sent before the host's reset can still leave on ``up_rdo_`` in the cycle after
``up_rd_ready`` falls, and none later.

Top ports
---------

========================= ===== ====== ===========================================================
port                      dir   width  meaning
========================= ===== ====== ===========================================================
``clk``                   in    1      main clock, pin at the die's southwest corner
``rst_n``                 in    1      main reset, active low, asserted asynchronously
``pclk``                  in    1      APB clock
``presetn``               in    1      APB reset, active low, asserted asynchronously
``up_wr_ready``           in    1      host write sender ready
``up_wr_valid``           in    1      host write valid
``up_wr_hdr``             in    96     write header (layout below)
``up_wr_data``            in    512    64-byte line, byte ``i`` in bits ``8i+7:8i``
``up_wr_credit``          out   1      write credit to the host
``up_wr_rx_ready``        out   1      write receiver ready
``up_cpl_ready``          out   1      completion sender ready
``up_cpl_valid``          out   1      completion valid
``up_cpl_data``           out   32     completion (layout below)
``up_cpl_credit``         in    1      completion credit from the host
``up_cpl_rx_ready``       in    1      host completion receiver ready
``up_rd_ready``           in    1      host read sender ready
``up_rd_valid``           in    1      read valid
``up_rd_hdr``             in    96     read header, same layout as a write header
``up_rd_credit``          out   1      read credit to the host
``up_rd_rx_ready``        out   1      read receiver ready
``up_rdo_ready``          out   1      read sender ready (towards memory)
``up_rdo_valid``          out   1      read valid
``up_rdo_hdr``            out   96     the read header, unchanged
``up_rdo_credit``         in    1      read credit from memory
``up_rdo_rx_ready``       in    1      memory read receiver ready
``dnS_wr_*``              out   \      slice ``S`` downstream write link, S = 0 to 7, as the slice's ``dn_wr_*``
``dnS_cpl_*``             in    \      slice ``S`` downstream completion link, as the slice's ``dn_cpl_*``
``apb_psel``              in    1      APB select
``apb_penable``           in    1      APB enable
``apb_pwrite``            in    1      APB write
``apb_paddr``             in    16     byte address
``apb_pwdata``            in    32     write data
``apb_prdata``            out   32     read data
``apb_pready``            out   1      ready
``apb_pslverr``           out   1      error
``scan_en``               in    1      scan shift enable, 1 in mode ``shift``
``test_mode``             in    1      test mode, 1 in mode ``shift``
``scan_in``               in    19     chain inputs
``scan_out``              out   19     chain outputs
========================= ===== ====== ===========================================================

The ``dnS_`` ports carry the same signals as the slice's ``dn_`` ports, with ``dn`` replaced by
``dnS`` (for example ``dn3_wr_hdr`` and ``dn3_cpl_credit``).

Scan chains 0 to 15 belong to the slices (slice ``S`` has chains ``2S`` and ``2S+1``), chains 16 and 17
hold the top's ``clk`` registers and chain 18 its ``pclk`` registers. The RTL drives every ``scan_out``
bit low, and scan insertion replaces those ties. The kit's scan flop has only an inverting output, so
a chain may invert. The scan shift check gives the polarity of each chain.

Slice ports
-----------

========================= ===== ====== ===========================================================
port                      dir   width  meaning
========================= ===== ====== ===========================================================
``clk``                   in    1      main clock
``rst_n``                 in    1      slice reset, synchronous to ``clk``, from the west neighbour or the top
``slice_id``              in    3      tied in the top, the slice's number and its mask bit
``bc_in_valid``           in    1      broadcast slot valid (west edge)
``bc_in_kind``            in    2      slot kind
``bc_in_wid``             in    7      window identifier
``bc_in_group``           in    5      group
``bc_in_mask``            in    8      target mask
``bc_in_offset``          in    20     line offset in the group, or register address
``bc_in_data``            in    512    line data, or register write data in bits 31:0
``bc_out_*``              out   \      the same fields and ``bc_out_rst_n``, one cycle later (east edge)
``rt_in_lanes``           in    40     return lanes from the east neighbour (east edge)
``rt_in_cfg``             in    33     configuration read data from the east neighbour
``rt_out_lanes``          out   40     return lanes to the west (west edge)
``rt_out_cfg``            out   33     configuration read data to the west
``dn_wr_ready``           out   1      write sender ready
``dn_wr_valid``           out   1      write valid
``dn_wr_hdr``             out   64     target line address and tag (layout below)
``dn_wr_data``            out   512    line data
``dn_wr_credit``          in    1      write credit from the target
``dn_wr_rx_ready``        in    1      target write receiver ready
``dn_cpl_ready``          in    1      target completion sender ready
``dn_cpl_valid``          in    1      completion valid
``dn_cpl_data``           in    32     completion (layout below)
``dn_cpl_credit``         out   1      completion credit to the target
``dn_cpl_rx_ready``       out   1      completion receiver ready
``scan_en``               in    1      scan shift enable
``test_mode``             in    1      test mode
``scan_in``               in    2      chain inputs
``scan_out``              out   2      chain outputs
========================= ===== ====== ===========================================================

The slice's ``rst_n`` passes through the slice's station register like the broadcast, and leaves on
``bc_out_rst_n``. Everything in the slice is reset by the registered copy, one cycle after its
``rst_n`` pin. The return lanes (``rt_out_lanes`` and ``rt_out_cfg``) are cleared from the pin as
well, so they are zero from the cycle after the pin falls.

Host formats
------------

A host write header and a read header have the same layout. Bits not listed are ignored.

========= ======================================================================================
bits      field
========= ======================================================================================
51:0      byte address, bits 5:0 are ignored (the line is 64-byte aligned)
79:64     host tag, returned in the completion
========= ======================================================================================

An address is in the multicast window when its bits 51:31 equal ``WIN_BASE``. The window then holds
32 groups of 64 MB each: the group is address bits 30:26, and the line offset in the group is address
bits 25:6. For example, with ``WIN_BASE`` = 1 the write to byte address ``0x0_9C00_0040`` is in the
window, in group 7, at line offset 1.

A host completion on ``up_cpl_data``:

========= ======================================================================================
bits      field
========= ======================================================================================
15:0      host tag
16        poisoned
18:17     cause: 0 none, 1 a targeted slice erred or timed out, 2 empty mask, 3 outside the window
31:19     zero
========= ======================================================================================

A completion is poisoned exactly when its cause is not 0. When both an empty mask and an address
outside the window apply, the cause is 3.

Downstream formats
------------------

``dn_wr_hdr`` bits 45:0 hold the target line address (the group's base from the slice's base table
plus the line offset, modulo 2\ :sup:`46`), bits 53:46 the target tag, and bits 63:54 are zero.
``dn_wr_data`` is the host's line unchanged.

``dn_cpl_data`` bits 7:0 hold the target tag and bit 8 the error status (1: the target failed the
write). Other bits are ignored.

Writes
------

A write is accepted when it arrives on ``up_wr_`` with a credit. It takes the next sequence number,
and window entries are handed out in that order. Its target mask is the group's ``GROUP_MASK`` as it
stands when the write is decoded, one cycle after it arrives. The top sends the write on the broadcast
bus once it holds a window entry and a line credit for every targeted slice. Each targeted slice
translates the address, buffers the line, and issues it on its ``dn_wr_`` link in the order in which it
received its writes.

Every accepted write gets exactly one completion on ``up_cpl_``, in the order in which the writes were
accepted. The top returns it once every targeted slice has reported the write. A slice reports an
error for a write when its target completed it with error status 1, when the write timed out before
the target completed it, or when ``dn_cpl_ready`` fell after the slice issued the write and before the
slice reported it, even if the target had already completed it. A write with an empty
mask or an address outside the window takes a window entry, goes to no slice, and completes poisoned
in its turn.

Writes are never merged, and two writes to one line reach each target in acceptance order.

Reads
-----

A read arrives on ``up_rd_`` and leaves unchanged on ``up_rdo_``. A read to an address in the window
waits until every write to the same group that was accepted before it, or in the same cycle, has
completed on ``up_cpl_``. A read outside the window waits for nothing of its own. Reads leave in
arrival order, so a read may also wait behind an earlier held read.

The top keeps, for each group, the sequence number of the last accepted write and a valid bit. The
valid bit is set by that write and cleared by reset or when that write retires. A read that finds the
valid bit clear is free at once. A read that finds it set waits until that write retires, and its
release is held in the read queue from then on, so neither number can age into a false wait. The first
read of a queue that is free leaves when ``up_rdo_`` has a credit.

Slice operation
---------------

A slice acts on a write slot whose mask has the slice's bit set. It writes the line into its line
buffer and reads the group's base from its base table in the same cycle. It issues lines in order on
``dn_wr_`` when it holds a write credit and a free target tag. Tags are taken from a free list of 256.
Which free tag a write gets is not specified: the slice picks its next two tags ahead of issue, so a
tag freed in the last few cycles can wait for a later write.

A write's timeout counts from the cycle its line is written into the slice. ``TIMEOUT`` cycles later
the write, if it is still the oldest unreported write, is reported with error:

* A line that times out before it is issued is dropped, and its line credit is returned.
* A write that times out after it is issued is reported at once. Its tag is stale and stays off the
  free list until the late completion arrives. The late completion is then dropped and counted in
  ``LATE``. A stale tag never delays the issue or the report of later writes.

Reports leave in write order, one per cycle at most. A slice reports a write when the target has
completed it, or when it times out. The timeout is checked only while the write is the oldest
unreported one, and a write that the target has completed by then is reported with the target's
status.

A completion whose tag is neither outstanding nor stale is dropped and counted in ``LATE`` as well.

Target reset. When ``dn_cpl_ready`` falls, the slice takes every issued, unreported write as failed:
each is reported with error in its turn, and its tag returns to the free list when it is reported.
Every stale tag returns to the free list at once. Lines not yet issued wait for new write credits or
for their timeout. A write valid on ``dn_wr_`` up to and including the first cycle in which
``dn_cpl_ready`` is low counts as issued before the fall. A completion valid on ``dn_cpl_`` in the last
cycle before ``dn_cpl_ready`` falls is discarded and counted nowhere.

Rules for a target
------------------

A target on a ``dn`` link must obey the credit link rules and these:

1. It completes each write exactly once, with the write's tag, in any order.
2. When ``dn_wr_ready`` falls (the slice is in reset), it grants no write credit until every write it
   received before has finished and its completion has been sent or discarded. The first write credit
   after ``dn_wr_ready`` rises comes no earlier than the cycle in which the completion of the last
   earlier write is valid on ``dn_cpl_``.
3. When it is reset itself, it drives ``dn_cpl_ready`` low for at least one cycle and never sends a
   completion for a write received before its reset or in its first cycle.

Rule 2 keeps a completion of a write from before a slice reset from matching a new write that reuses
its tag. Rule 3 keeps one from a write that the slice has already taken as failed.

Registers
---------

APB addresses are byte addresses of 32-bit registers. The top's registers are at ``0x0000`` to
``0x0FFF``, and slice ``S``'s at ``0x1000 + 0x200*S``. An access to any other address, or with ``apb_paddr`` bits 1:0 not
zero, or a write to a read-only register, ends with ``pslverr`` and changes nothing. Reserved bits read 0.

Top registers:

============ ================ ====== ============ ================================================
address      name             access reset        content
============ ================ ====== ============ ================================================
0x000        ``ID``           RO     0x4D434501   identification
0x004        ``PARAM``        RO     0x00000080   bits 9:0 ``WINDOW``
0x008        ``WIN_BASE``     RW     0            bits 20:0, byte address bits 51:31 of the window
0x00C        ``STATUS``       RO     0            bits 9:0 window entries in use
0x010        ``ERR_EMPTY``    RW     0            writes inside the window with an empty mask,
                                                   counted when the write is decoded, a write clears it
0x014        ``ERR_OUTSIDE``  RW     0            writes outside the window, whatever their group's
                                                   mask, counted when the write is decoded, a write
                                                   clears it
0x018        ``ERR_POISON``   RW     0            poisoned completions, a write clears it
0x01C        ``ERR_LAST``     RO     0            bits 15:0 host tag and bits 17:16 cause of the last poisoned completion
0x080 + 4g   ``GROUP_MASK``   RW     0            bits 7:0 target mask of group ``g``
============ ================ ====== ============ ================================================

Slice registers, at offsets from the slice's base:

============ ================ ====== ============ ================================================
offset       name             access reset        content
============ ================ ====== ============ ================================================
0x000 + 8g   ``BASE_LO``      RW     none         bits 31:0 of group ``g``'s base line address
0x004 + 8g   ``BASE_HI``      RW     none         bits 13:0, base line address bits 45:32
0x100        ``TIMEOUT``      RW     1024         bits 14:0, cycles, 0 is taken as 1 and reads back as 0
0x104        ``ERR_TIMEOUT``  RW     0            writes reported as timed out, a write clears it
0x108        ``ERR_TARGET``   RW     0            completions with error status that complete an
                                                   outstanding write, a write clears it
0x10C        ``LATE``         RW     0            completions dropped as late or unknown, a write clears it
0x110        ``STATUS``       RO     0x00010000   bits 6:0 lines buffered, bits 16:8 free tags
============ ================ ====== ============ ================================================

Counters are 16 bits and stop at 0xFFFF. The base table is an SRAM and is not reset. A write to
``BASE_HI`` only loads a holding register in the slice. A write to ``BASE_LO`` writes the holding
register and the new low half into the table together, so software writes ``BASE_HI`` first.
``rst_n`` clears the holding register. A read
of either returns the table's half.

APB timing
----------

The bridge adds no wait state of its own in ``pclk``, but every access crosses into ``clk`` and back.
An access to a top register ends within 6 ``pclk`` cycles, and one to a slice register within 8,
counted from the first cycle of the access phase (``apb_psel`` and ``apb_penable`` high), which is
cycle 1, to the cycle in which ``apb_pready`` is high. The bounds hold under any traffic and with any
slice stalled, because configuration slots never wait
for line credit or for host writes. APB accesses are not ordered against host writes or reads: a
change of ``GROUP_MASK``, ``WIN_BASE`` or a base applies to writes decoded (top) or buffered (slice)
after it takes effect there, and the boundary is free.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released synchronously. Each is brought into
each clock domain by an asynchronous-assert synchronizer followed by two plain flops, and only the
plain flops' output resets logic. A reset therefore takes effect two to four cycles after the pin
falls, and ends four cycles after it rises, in the cycles of the domain that it resets.

========================= ========================================================================
reset                     effect
========================= ========================================================================
``rst_n`` alone           Every ``clk`` register of the top is reset: the window, queues, group
                          table, counters and the top's registers. The slices follow, one cycle
                          apart along each row. Writes, reads and completions in flight are lost,
                          and every link's ``ready`` and ``rx_ready`` fall. The base tables keep
                          their contents. An APB access while the ``clk`` side is in reset ends at
                          once with ``pslverr`` and has no effect. An access
                          under way when ``rst_n`` falls ends normally only if
                          the ``clk`` side performed it before its reset, and a
                          read then returns the value read. Otherwise it ends
                          with ``pslverr``. A ``BASE_LO`` write performed just
                          before the reset can also end with ``pslverr``, and
                          the base table keeps it.
``presetn`` alone         Only the APB bridge is reset. Configuration and traffic are untouched. An
                          access during the reset is ignored, and ``apb_pready`` stays low.
``rst_n`` on a slice      The same as ``rst_n`` for that slice alone. It is driven only by the top,
                          never by itself.
========================= ========================================================================

In mode ``shift`` (``test_mode`` high) every synchronizer passes its reset pin straight through, so
the scan chains control reset.

An access that starts while the bridge is still in reset, up to four ``pclk`` cycles after
``presetn`` rises, waits for the bridge. It is then handled and timed as an access whose setup phase
is the bridge's first cycle out of reset, so it ends with ``pslverr`` only if the ``clk`` side is still
in reset as the ``pclk`` side sees it. An access in the first ``pclk`` cycle after ``rst_n`` rises
ends with ``pslverr``, because the ``clk`` side is still in reset as the ``pclk`` side sees it. The
first access five ``pclk`` cycles or more after ``rst_n`` rises is performed normally. On the data links, the first transfer after a reset is the first one
that a credit allows, and it is handled normally.

Requests that meet
------------------

========================================================= ===============================================
case                                                      outcome
========================================================= ===============================================
a write and a read to one group in the same cycle         the write counts as earlier, the read waits
                                                          for its completion
reads behind queued writes                                each read waits for every earlier write to its
                                                          group, queued or in the window
``GROUP_MASK`` or ``WIN_BASE`` written during traffic     each write uses the value at its decode, the
                                                          boundary against host writes is free
a slice base written during traffic                       each line uses the base at its line write in
                                                          the slice, the boundary is free
a completion and a timeout for one tag in the same cycle  the completion wins, the write is reported
                                                          with the target's status and the tag is freed
a late completion                                         dropped and counted in ``LATE``, it never
                                                          changes a later write that reuses the tag
a write with an empty mask or outside the window          takes a window entry, completes poisoned in
                                                          order (cause 2 or 3), counted in the top's log
window full                                               the input queue holds the write, and no credit
                                                          returns to the host until an entry is free
a slice out of line credit                                later writes wait in order, configuration
                                                          slots and writes' completions go on
APB access during ``rst_n``                               ``pslverr``, no effect
APB access during ``presetn``                             ignored, ``pready`` low
========================================================= ===============================================

Latency and throughput
----------------------

The testbench measures three figures on the sustained workload, and fails on any latency over its
bound.

================================= ======================================================== ========
figure                            definition                                               bound
================================= ======================================================== ========
``write_latency_cycles``          from the cycle a write is valid on ``up_wr_`` to the     12
                                  cycle the farthest targeted slice has it valid on
                                  ``dn_wr_``, for a write that meets an empty line buffer
                                  and a write credit at every targeted slice
``completion_latency_cycles``     from the cycle a slice's completion is valid on          10
                                  ``dn_cpl_`` to the cycle the write's completion is
                                  valid on ``up_cpl_``, for the completion that retires
                                  the write at the window's head, with a credit on
                                  ``up_cpl_``
``write_gbps``                    64 bytes times (N - 1) over the time between the first   >= 32.0
                                  and the last of N writes accepted on ``up_wr_``, in
                                  GB/s, with the host offering one write every two cycles
================================= ======================================================== ========

The throughput figure holds when the host sends each write at most four cycles after the credit that
allows it (from the cycle ``up_wr_credit`` is high to the cycle ``up_wr_valid`` is high), because the
input queue holds four writes. A slower host needs a deeper queue.

By design the write latency is 10 cycles to slices 3 and 7 and the completion latency is 7 cycles from
them. Slices nearer the top are faster by one cycle a position.
