Shelton-MCE protocol models
===========================

Two Murphi models check the engine's ordering, completion and credit rules. The message model
follows writes, reads, reports and completions between the host, the top, two slices and their
targets, with any delay on every message and resets in between. The cycle model follows the top's
write queue, window, retire and read hold register by register, one rule firing per ``clk`` cycle,
as built in ``mce_up_write_in``, ``mce_window``, ``mce_cpl_out`` and ``mce_read_hold``. Both are
kept at the smallest size at which requests collide. They run with rumur, outside CI::

   make model          # both models, each within 5 minutes
   make model-faults   # each model with one fault switched on, which must fail

The verifiers are built in ``MODEL_DIR`` (``build/model`` by default) with
``gcc -O2 -mcx16`` and run on 4 threads. Idle fields are undefined, so states that differ only in
unused entries are one state.

Message model
-------------

``model/mce_messages.m`` has the host, the top's input queue, group table, window and line
credits, two slices with their line buffers, report queues and tag free lists, and two targets.
A write goes from the host into the queue, is broadcast into every targeted slice, issued with a
free tag, completed by the target in any order, with good or error status, and reported in write
order. A timeout can end the oldest unreported write of slice 1 at any moment, before or after
issue, which makes its tag stale until the late completion arrives. A read takes the group table's
entry and waits for that write to retire.

The interface specification leaves open which free tag a write gets, and the RTL picks its next
two tags ahead of issue. The model takes the lower free tag. With two tags per slice any other
choice is only a renaming of the tags, so the model covers every order that the interface allows.

============================= =============================================================
item                          size
============================= =============================================================
slices                        2 (group 0 targets both, group 1 slice 1 only, a third
                              destination has no targets)
window                        2 entries
input queue, held reads       1 each
target tags, lines            2 tags and 1 line per slice
credits                       1 on ``up_wr_`` and on each ``dn_wr_`` and ``dn_cpl_`` link
resets                        one per run, of the engine (``rst_n``) or of slice 1's target
============================= =============================================================

An engine reset clears the top and both slices in one step. The host sees ``up_wr_rx_ready``
fall and takes every write without a completion as lost. Each target sees ``dn_wr_ready`` fall,
keeps the writes it holds and finishes them. A target reset drops ``dn_cpl_ready`` and
``dn_wr_rx_ready`` and forgets what the target holds, and the slice fails its issued writes when
it sees the reset. Any message that arrives where the receiver cannot expect it stops the run:
a completion for a tag that was never issued, a second completion for one write, a write for a
tag that the target still holds, or a report for an entry that owes none.

Left out: timing, data, addresses, configuration, more than one reset in a run, timeouts and
resets on slice 0, the credits of ``up_cpl_``, ``up_rd_`` and ``up_rdo_`` (the host and memory
always take), a reset of the host, and the staggered release of the slice resets. Credits are
granted as soon as the receiver may grant them. The window is a list with its head first, so the
model does not check the window's pointers.

Cycle model
-----------

``model/mce_pipeline.m`` has the registers of the write path from ``up_wr_`` to ``up_cpl_`` and of
the read path from ``up_rd_`` to ``up_rdo_``:

* the ``up_wr_`` receiver, which grants again in the cycle an entry is freed, the input register
  where the header is decoded, and the queue entry, where the write takes its sequence number and
  writes the group table
* allocation from the registered window count, at most every other cycle, with a line credit
  for each targeted slice
* the pending masks and error bits, and the one-cycle retire that merges the reports of its own
  cycle
* the retire FIFO, the ``up_cpl_`` sender and the registered done number
* the ``up_rd_`` receiver, the lookup one cycle after the input register, which counts a write
  that is done in that cycle as done, the latched release and the ``up_rdo_`` sender
* a host reset, with ``up_wr_ready``, ``up_rd_ready`` and ``up_cpl_rx_ready`` low for one cycle

Slices are not modelled inside. Each slice returns a line credit, or reports its oldest write whose
line has left, in any cycle after allocation.

============================= =============================================================
item                          size
============================= =============================================================
slices                        2 (group 0 targets both, group 1 slice 1, and a group 1 write
                              can find an empty mask)
window                        2 entries, sequence number of 3 bits
input queue                   1 entry
read queue                    2 entries
retire FIFO                   1 entry
credits                       1 on ``up_wr_``, ``up_cpl_`` and ``up_rdo_``, 2 on ``up_rd_``
lines                         1 per slice
host resets                   one per run
============================= =============================================================

Left out: data and addresses, the broadcast and the slices' insides, the window memory's prefetch
and any wait for it, the copy of the head entry and the select of the
following entry that stand in for the entry array at retire, writes and reads outside the
window, resets of the
engine, the slices and the targets, and a host or memory that withholds credits. Each partner
hands a credit back in the cycle after it takes a transfer, so ``up_cpl_`` and ``up_rdo_`` stall
only for the credit's round trip. Sequence numbers are only compared for equality, so each state
is stored with its numbers shifted to put the oldest number in flight at 0.

Properties
----------

======================== ============================== ==============================
property                 message model                  cycle model
======================== ============================== ==============================
each accepted write      by count, in the order of the  host tag checked at every
completes once, in       window list                    completion
order, with its host tag
poisoned exactly when a  checked at retire against      checked at the completion
targeted slice erred or  each target's verdict, every   against every error report
timed out, or there is   timeout and target reset
no target
no read leaves before    checked when the read leaves,  checked when the read leaves,
every earlier write to   and a read waits only while    and a read is released exactly
its group has completed  such a write is outstanding    when none is left
a late completion never  each completion carries        every report lands on an
touches a later write    whether its write timed out    entry that owes it
                         or predates a slice reset
credits are conserved    ``up_wr_``, lines, ``dn_cpl_`` ``up_wr_``, ``up_rd_``,
                                                        ``up_cpl_``, ``up_rdo_``, lines
group table              not modelled in detail         every valid row names the last
                                                        write of its group in flight,
                                                        and every group in flight has
                                                        a valid row
no deadlock              from every state the engine    from every state the engine
                         can drain, and every tag can   can drain
                         return to the free list
======================== ============================== ==============================

Each model also names the collisions it must reach (``cover``), such as a late completion meeting
its stale tag or a lookup in the cycle its write completes. A cover that is never reached fails
the run.

Results
-------

From ``make model`` on the committed models:

============== ============= ============ ==========
model          states        rules fired  time
============== ============= ============ ==========
mce_messages   1,872,954     10,981,548   62 s
mce_pipeline   237,502       2,127,607    47 s
============== ============= ============ ==========

Both report no error. Most of each run is rumur's liveness pass, after about 24 s and 10 s of
search.

``make model-faults`` switches on one fault at a time and passes only when rumur reports an error
for each:

=================================== =============================================================
fault                               caught by
=================================== =============================================================
``FAULT_STALE_TAG_REUSE``           a timed-out write's tag is freed at once, and its late
                                    completion arrives for a tag that was never issued
``FAULT_KEEP_STALE_TAGS``           a target reset leaves stale tags stale, and the tag never
                                    returns to the free list
``FAULT_EARLY_WRITE_CREDIT``        after an engine reset the target grants write credit while it
                                    still holds a write, and the slice reuses that write's tag
``FAULT_TABLE_AT_ALLOCATION``       the group table is written at allocation, and a read does not
                                    wait for a queued write
``FAULT_NO_VALID_BIT``              a read to a group never written waits for another group's
                                    write with the same number
``FAULT_NO_DONE_BYPASS``            a read looked up in the cycle its write completes waits for a
                                    number that is already done
``FAULT_CLEAR_WINS``                the done number clears a group row that a new write sets in
                                    the same cycle
``FAULT_LOOKUP_AT_ARRIVAL``         a read looks up the table in its input register and misses
                                    the write of its own cycle
=================================== =============================================================

Rules that had to be decided
----------------------------

The models need these rules. Rules 1, 2 and 4 are stated in the interface specification (sections
Credit links and Rules for a target), and rule 3 in the specification (section Group table and
held reads).

1. After a slice reset, a target grants its first write credit no earlier than the cycle in which
   it sends the completion of the last write it received before. Sent must mean valid at the
   pins, not merely queued. See the first counterexample below.
2. A sender drops every credit that arrives in a cycle in which its own ``ready`` is low, since
   the receiver forgets that credit in the same cycle. The engine's senders raise ``ready`` one
   cycle after their reset ends and meet this only because every engine reset lasts at least two
   cycles, which the reset synchronizer ensures. Every report and line credit on the return lanes
   meets the reset in some station, because each station clears its lanes from its incoming reset,
   a cycle before its own slice enters reset. The message model's single-step credits and engine
   reset rest on both.
3. A group row is cleared, and a held read released, when the completion of the row's write is
   valid on ``up_cpl_``, not when the write leaves the window. A lookup in that cycle counts the
   write as done, and a new write to the group in that cycle keeps the row set with its own number.
4. A host reset (``up_wr_ready`` low) discards the writes still in the input queue. They still
   take window entries and retire in order without a completion, and a read waits for them until
   they retire. Writes that had left the queue complete after the host's reset, so the host
   receives completions of writes from before it.
5. A completion valid on ``dn_cpl_`` two or more cycles before ``dn_cpl_ready`` falls is taken
   before the slice sees the fall. One valid in the last cycle before the fall is discarded and
   counted nowhere. ``dn_cpl_ready`` stays low until the slice has seen it.
6. A target that is reset never completes a write it received before, so stale tags are freed
   when the slice sees the reset.

Counterexamples and testbench cases
-----------------------------------

Each case below goes into the ``murphi`` bench run. Cycle 0 is the first cycle after the
configuration writes, with the engine idle, ``WIN_BASE`` set and every target ready.

Old completion against the first credit after an engine reset
   The message model found this with the second rule for a target (interface specification,
   section Rules for a target) read as "sent onto the link". The target
   completes a write that it received before the engine reset and grants a write credit in the
   same step. The slice issues a new write with the same tag before it takes the old completion,
   and the old completion is matched to the new write. The RTL is safe, because it takes a
   completion in the cycle after it arrives, while a write issued on a new credit marks its tag
   busy two cycles after the credit at the earliest. Rule 1 above is what a target must keep to.

   Stimulus: ``GROUP_MASK`` of group 1 is ``0x04``. In cycle 0 the host writes W1 to group 1.
   Slice 2 issues W1 on ``dn2_wr_`` with tag 0, and the dn2 target holds it. Ten cycles after W1
   appears on ``dn2_wr_``, ``rst_n`` is held low for 8 cycles while the dn2 target keeps running.
   After the reset ``WIN_BASE`` and ``GROUP_MASK`` are written again, and the host writes W2 to
   group 1, which then waits in slice 2 for a write credit. The dn2 target holds W1's completion
   until 200 cycles after ``rst_n`` rises, then sends it (tag 0, status 0) in the same cycle as its
   first ``dn2_wr_credit``. W2 is issued with tag 0 like W1 (the case checks the reuse first,
   since without it the case tests nothing), and the target completes it 30 cycles later
   with status 1. Expected: no completion for W1, one completion for W2, poisoned with cause 1,
   after the target's completion of W2, and ``LATE`` of slice 2 equal to 1.

Lookup in the cycle the group's last write completes (``FAULT_NO_DONE_BYPASS``)
   A read is looked up two cycles after it arrives. When the last write of its group completes on
   ``up_cpl_`` in that cycle, the table still shows the write, and without the bypass the read
   waits for a number that never completes again.

   Stimulus: in cycle 0 the host writes W to group 1 (``GROUP_MASK`` ``0x02``), and the dn1 target
   completes it at once. A first run records the cycle C in which W's completion is valid on
   ``up_cpl_``. Each of eleven runs then sends one read to group 1 in cycle C - 8 + k, for k from 0
   to 10, with no other traffic and a credit held on ``up_rdo_``. Expected: in every run the read
   is valid on ``up_rdo_`` within 10 cycles of the later of its arrival and C.

New write as the group's last write completes (``FAULT_CLEAR_WINS``)
   The done number of W1 clears group 1's row in the same cycle as W2 enters the queue and sets
   it. If the clear wins, a later read to group 1 does not wait for W2.

   Stimulus: as above, W1 to group 1 in cycle 0 completes on ``up_cpl_`` in cycle C. W2 to group 1
   arrives in cycle C - 3 + k, for k from 0 to 4 in five runs, and the dn1 target holds W2's
   completion for 50 cycles. A read to group 1 arrives in cycle C + 2. Expected: the read is valid
   on ``up_rdo_`` only after W2's completion is valid on ``up_cpl_``.

Read to a group that was never written (``FAULT_NO_VALID_BIT``)
   Without a valid bit, the reset value of a row's number matches another group's write.

   Stimulus: in cycle 0 the host sends its first write after reset, to group 1, and the dn1 target
   holds the completion for 100 cycles. In the same cycle, and again in cycle 1, the host reads
   group 0. Expected: both reads are valid on ``up_rdo_`` within 10 cycles, before the write completes.

Write and read to one group in one cycle (``FAULT_LOOKUP_AT_ARRIVAL``)
   Covered by the ``read_hold`` run (the write counts as earlier and the read waits for its
   completion).

Read behind a queued write (``FAULT_TABLE_AT_ALLOCATION``, review item DR1)
   Covered by the ``read_hold`` run with a full window and with a slice out of line credit.

Late completion and tag reuse (``FAULT_STALE_TAG_REUSE``, review item DR4)
   Stimulus: ``TIMEOUT`` of slice 2 is 64. W1 to group 1 (``GROUP_MASK`` ``0x04``) is issued with
   a tag T, and the dn2 target holds it. After W1 completes poisoned (cause 1), W2 to group 1 is
   issued and held, on another tag because T is stale. Five cycles after W2 appears on
   ``dn2_wr_`` the target completes T with status 0, and 20 cycles after that W2's tag with
   status 1. The host then writes to group 1 one write at a time, each after the one before has
   appeared on ``dn2_wr_``, until a write is issued with T again, and the target completes each
   30 cycles after it arrives, with status 0. Which write gets T is not specified (interface
   specification, section Slice operation). In the RTL it is the third write after W2, because
   the two tags picked ahead of issue were taken before T came free. Expected: W2 is still
   outstanding 20 cycles after T's late completion and completes poisoned only after its own
   completion, ``LATE`` of slice 2 reads 1, the write that reuses T completes without poison
   after the target's completion of it, every later write completes without poison, and
   ``STATUS`` of slice 2 shows 256 free tags at the end.

Target reset with a stale tag (``FAULT_KEEP_STALE_TAGS``, review item RR5)
   Stimulus: as above, W1 times out with its tag held by the dn2 target. The target is then reset,
   with ``dn2_cpl_ready`` and ``dn2_wr_rx_ready`` low for 4 cycles, and never completes that tag.
   Expected: ``STATUS`` of slice 2 shows 256 free tags 10 cycles after the reset, and 300 further
   writes to group 1 complete without poison.

Engine reset with a target still holding a write (``FAULT_EARLY_WRITE_CREDIT``, review item RR3)
   Covered by the first case above, with a target that obeys rule 1.

Host reset with writes in the input queue (rule 4)
   The message model leaves out a host reset, and the cycle model resets the host with one
   queued write at most. Stimulus: ``GROUP_MASK`` of groups 12 and 13 is ``0x20`` and of group
   14 ``0x01``, ``TIMEOUT`` of slice 5 is 5000, and the dn5 target stops granting write credits.
   The host writes 80 lines to group 12 (16 on the credits that the target had granted and 64
   for slice 5's line buffer), then four writes to group 13, which stay in the input queue, and
   reads group 12, which is held. ``up_wr_ready``, ``up_rd_ready`` and ``up_cpl_rx_ready`` then
   fall for 3 cycles. After the reset the host reads group 13 and writes W to group 14, and 200
   cycles later the dn5 target grants credits again. Expected: the 80 writes to group 12 complete
   without poison, the four writes to group 13 are never issued and never complete, the read of
   group 12 never leaves, the read of group 13 leaves only after the last write to group 12 has
   completed, W completes without poison after that write, and ``STATUS`` reads 0 at the end.
