Shelton-MCE design review
=========================

Before design work started, the engine's architecture was reviewed against its requirements. Each
fault had to be shown by a concrete case worked through the design step by step, and the budgets were
computed again from scratch. Rows DR1 to DR9 come from that review. Rows RR1 to RR5 come from a second
review of the revised architecture. Rows PR1 to PR9 come from a review of the SRAM clock gates of
release 1.1, made before the change was built by a reviewer with no part in it, who had the
specification and the change. Its timing figures were substitutions on release 1.0.1's routed slice,
not a rebuilt tree, and it ran no simulation or flow. Rows SC1 to SC8 come from a review of the
spare cells of release 1.2 (specification, Spare cells), made before they were built by a reviewer
with no part in the plan, who had the requirements and the specification. Its coverage figures come
from its own model of the stated pattern, with the group taken as its box, and it ran no flow. Every
fix is part of the specification or the interface specification. The last column names the testbench run, or the flow or sign-off run, that covers the
case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - test or run
   * - DR1
     - Writes W1 and W2 to group 5 arrive in cycles 0 and 1, and W2 waits in the input queue for its
       slot. A read to group 5 arrives in cycle 2, finds only W1 in the window and leaves when W1
       retires, ahead of W2. A full window or a slice without line credit does the same.
     - serious
     - Each write takes a sequence number as it enters the input queue, and the group table is written
       there. A read looks the table up one stage later, so a write in the same cycle counts as
       earlier. A write without targets still takes a window entry.
     - murphi (a queued write and a read to its group), read_hold (full window, and a slice without
       line credit, with reads to the queued writes' group)
   * - DR2
     - ``rst_n`` rises. The top leaves reset in about cycle 2, but slice 7 only in about cycle 6,
       since its reset passes five registers. A target that grants write credits from cycle 3 loses
       them, and with a depth of 4 slice 7 never issues, so the window's head never retires.
       ``up_cpl_`` and ``up_rdo_`` lose credits the same way. The first write after reset also waits
       about 15 cycles for slice 3's first line credit.
     - serious
     - Each credit link has a ready signal from its sender, driven from the sender's reset. A receiver
       grants credits only while it sees ready, and forgets them when ready falls. The top presets each
       slice's line credit counter to 64.
     - resets (``rst_n`` alone in mid-traffic, then full-rate traffic, and the first write after reset
       within 12 cycles)
   * - DR3
     - After an odd number of transfers the two halves of the APB toggle handshake stand at 1.
       ``rst_n`` alone clears the ``clk`` half, so an APB write during it ends with ``pready`` and no
       ``pslverr`` but is not performed, or the last transfer is repeated after the reset.
       ``presetn`` alone makes the ``clk`` half perform a transfer that was not issued.
     - serious
     - Each reset is synchronized into the other domain with asynchronous assertion. Both halves of the
       handshake are held in reset while either reset is asserted, and while the ``clk`` half is in
       reset a transfer ends at once with ``pslverr``.
     - resets, apb (each reset alone during an APB write and during a read, an access in the first
       ``pclk`` cycle after each reset, no write lost or repeated and no access that was not issued)
   * - DR4
     - The target on ``dn2`` never answers tag 17. The tag stays allocated, slice 2 stalls at the
       tag's next use, its lines fill, the top stops broadcasting and the window fills. The queued
       writes were never issued, so they never time out, and nothing completes. A target that
       withholds write credits stops the engine the same way.
     - serious
     - Timeouts count from the line write into the slice. A line that times out before issue is
       dropped, reported and its line credit returned. Tags come from a free list, and a stale tag
       stays off it until its late completion arrives. Issue and reporting do not wait on a stale tag.
     - late (a target drops one completion and answers it late), backpressure (a target withholds
       write credits), murphi (a timeout and a late completion)
   * - DR5
     - The target on ``dn5`` withholds credits. The top's counter for slice 5 reaches zero and the next
       write waits at the broadcast stage. An APB read of slice 5's counters queues behind it, and
       ``pready`` never comes. Configuration slots that share write slots would also cut the write rate
       under full traffic.
     - serious
     - Configuration slots take the cycles between write slots and do not wait for line credit. APB
       accesses are not ordered against host writes.
     - apb (accesses to every slice during the workload and with one slice stalled, the throughput
       unchanged and each access within its bound)
   * - DR6
     - Slice 2 has no downstream credit, and W1 and W2 are buffered. When credit returns, issuing W1
       needs its line offset, window identifier and group, but the two 64x256 memories hold only the
       512 data bits. About 64 x 60 bits have no place, and a slice of 105 x 110 um has no room for
       them.
     - serious
     - A 64-entry header queue in flip-flops beside the line buffer. The slice grows to about
       115 x 113 um and the die to about 525 x 246 um as planned, and to 128 x 128 um and 588 x 277 um
       after the first synthesis.
     - first synthesis (cell count and area of the slice), floorplan at 53% utilization; routed at
       128.25 um square and 59.8% (slice-route-4), on which the die of 588 x 277 um was built
   * - DR7
     - The slices' SRAMs alone draw about 1.7 W/mm2. At 1.6 W/mm2 and a 50 um bump pitch, with one
       source point for each bump, a grid of this kind reads about 2.7%, over the top's share of 2%.
     - serious
     - Each bump is modelled as source points along the M9 straps under its pad. M8 and M9 carry only
       power and can be widened. The bump pitch is chosen from the first placed power run and stated.
       The split stays at 1% in a slice and 2% in the top.
     - sign-off ir at both levels with the bumps stated in signoff/mce_top.bumps.toml (16 um pads
       every 43.2 um for each rail, fed at points along M9): slice 0.58% and top 1.65% in runs
       slice-route-6 and top-route-4, both within their shares (runs/third_pass.rst)
   * - DR8
     - The top's tree starts at the pin and shares nothing else with the slices' trees. 5% OCV on the
       unshared insertion of both sides then adds 30 to 45 ps between the top and slices 0 and 4. With
       the 100 ps already split as 40, 20 and 40 ps, skew reaches 130 ps or more.
     - serious
     - The top's tree hangs on the H-tree leaf of slices 0 and 4. Skew is split as 35 ps in a slice,
       15 ps between slice pins, 35 ps in the top's tree and 15 ps for variation.
     - clock tree run and flat timing (insertion and skew at every corner, paths between the top and
       slices 0 and 4), sign-off timing; ``make clock-skew`` and ``make flat-timing`` on top-route-4
       give 100.5 ps of skew and 627 ps of insertion at SS, still over (runs/third_pass.rst)
   * - DR9
     - At a window of 256 the top's registers come to about 7,700 flip-flops, which with decoders and
       multiplexers is near 15,000 cells before allocation, APB and repair are counted, against 16,000.
     - minor
     - The top is expected nearer 20,000 cells. ``WINDOW`` is set after the first synthesis to bring
       the top nearest 16,000, and the 512 data bits skip the decode stage.
     - first synthesis of the top, with ``WINDOW`` recorded
   * - RR1
     - Group 3's last write has sequence number 100 and retires. After 1,024 more writes to other
       groups the retire pointer has wrapped, and a read to group 3 that compares 100 with the pointer
       takes that write as outstanding. The read waits for a retire that does not come, and every read
       behind it waits too.
     - serious
     - A valid bit for each group, set by its last write and cleared when that write retires. Each
       queued read latches its release when the write it waits for retires.
     - murphi case ``rr1_sequence_wrap`` (a read to a group whose last write retired more than 512
       writes ago passes at once, and later reads are not held), read_hold
   * - RR2
     - The host holds 4 write credits when ``rst_n`` alone resets the engine. The engine's receiver
       leaves reset with an empty queue and grants its 4 credits again, so the host holds 8 credits
       for a 4-entry queue and overruns it.
     - serious
     - Each receiver drives an ``rx_ready`` signal. A sender clears its credits while ``rx_ready`` is
       low, and transfers in flight are discarded.
     - murphi case ``rr2_credit_reset`` (``rst_n`` alone with the host holding every credit, then a
       stalled slice, on ``up_wr_``, ``up_rd_`` and ``dn_cpl_``), resets, and the testbench's
       credit-rule checks on every link
   * - RR3
     - ``rst_n`` resets the engine while a target still holds write W with tag 5. After the reset the
       slice issues a new write W' with tag 5, and the target's completion of W arrives and is taken
       as the completion of W', which the target has not written yet.
     - serious
     - Target rule 2 of the interface specification. After ``dn_wr_ready`` falls, a target grants no
       write credit until every earlier write has finished and its completion has been sent or
       discarded.
     - murphi cases ``rr3_target_keeps_running`` and ``cx_old_completion_first_credit``, resets
       (engine resets with targets that keep running)
   * - RR4
     - ``rst_n`` is asserted asynchronously and reaches the synchronous-reset flops of the APB bridge
       at any point in the cycle. The toggle register sees it at one edge and its neighbour at the
       next, and in the cycle between the bridge sees a new request and performs an APB access that
       was not issued.
     - serious
     - Each reset synchronizer is followed by two plain flops, and only their output resets logic, so
       a domain sees its reset at one edge.
     - murphi cases ``rr4_presetn_phase`` and ``rr4_rst_n_phase`` (the reset edge swept over the clock
       period in 0.25 ns steps), sign-off crossings (reset structure, not run yet), resets
   * - RR5
     - A target is reset while it holds writes with tags 10 to 13, and their completions are lost. The
       writes time out and their tags stay stale, waiting for completions that will not come. Each
       such reset keeps more tags off the free list, until it is empty and the slice issues nothing
       more.
     - serious
     - When ``dn_cpl_ready`` falls, each issued, unreported write is reported with error and its tag
       freed when it is reported, and all stale tags are freed at once. Target rule 3 keeps a reset
       target from completing an earlier write.
     - murphi case ``rr5_target_reset_many`` (120 writes outstanding at a target that is reset, all
       reported at once, tags returned, traffic resumes), late
   * - PM1
     - Found by the message model. After an engine reset a target completes a write from before the
       reset and grants a write credit in the same cycle. Read as "sent onto the link", target rule 2
       allows this, and a slice that issued a new write with the same tag before taking the old
       completion would match the old completion to the new write.
     - minor
     - Target rule 2 now says that the first write credit after ``dn_wr_ready`` rises comes no
       earlier than the cycle in which the last earlier completion is valid on ``dn_cpl_``. The slice
       takes a completion in the cycle after it arrives, and a tag issued on a new credit is busy two
       cycles after the credit at the earliest, so the RTL was safe already.
     - message model (``make model``), murphi (the counterexample as a directed case)
   * - PR1
     - An SRAM's read data, writes and a read during a write, with reset, the cycle after reset and
       back-to-back accesses, compared with the ungated design. Every consumer takes read data in the
       cycle after its access, and a write or a read happens only on an edge with ``ce_in`` high, which
       the gate passes.
     - none
     - None needed.
     - bench runs, gatesim
   * - PR2
     - After an idle cycle the ungated model drove X onto the read data, which caught a consumer that
       read a cycle late. With the gate there is no edge and the last word stays, so such a fault is
       caught only when the cycle in between is an access.
     - minor
     - The wrappers say that read data holds through idle cycles. No assertion was added, since the
       bench is the released one.
     - none
   * - PR3
     - The gate's enable is captured by its latch, which is transparent while the clock is low, so a
       glitch on the enable never reaches the gated clock. The enable must settle 39 to 48 ps (ICGx5,
       SS) before the rising edge, and the gate's own delay into the 25 fF pin is 44 to 47 ps at SS, not
       the 25 to 35 ps first quoted. The enable paths keep over 200 ps of slack.
     - none
     - The figure is corrected in the power record.
     - sign-off ``slack``
   * - PR4
     - With the gate at ICGx5 in the place of a ``BUFx12f`` leaf, the tag table's clock pin comes about
       17 ps later at SS (259 to about 276 ps) and becomes the slice's latest sink. The slice's spread
       goes from 67.6 to about 80 ps against its 70 ps share, skew over both levels to about 97 ps, and
       the gate ladder cannot bring it back, since ICGx5 is its top.
     - serious
     - SRAM gates start at ICGx8DC, which is about 2 ps slower than ``BUFx12f`` at that load, and are
       sized toward the median leaf on a ladder of their own (ICGx4, ICGx5, ICGx6p67DC, ICGx8DC).
     - slice clock stage log, ``make clock-skew`` at SS, TT and FF, sign-off ``clocks`` and ``slack``
   * - PR5
     - An ICGx3 on an SRAM clock pin gives 59 to 66 ps of slew at TT against the bar of 60 ps.
     - minor
     - The SRAM gate ladder starts at ICGx4.
     - sign-off ``clocks``
   * - PR6
     - Scan shift and capture. In shift ``scan_en`` opens the gate and the SRAM is clocked every cycle,
       as before. In capture the SRAM clock follows the functional enable. No flop is added, so the
       chains are unchanged.
     - none
     - None needed.
     - scan shift check, sign-off ``structure``
   * - PR7
     - The saving is what the SRAM views count, since they charge every clock edge. A real memory that
       gates its own clock on its enable would save only about 10 uW a macro. The figure also rests on
       the workload's mix of masks. With one write every two cycles to every slice the line buffers are
       enabled in every cycle, and the saving falls to about 1.3 to 2.7 mW a slice.
     - minor
     - The power record says so, and marks the saving as one on the views at the sign-off workload.
     - sign-off ``power`` and ``goals``
   * - PR8
     - Equivalence and coverage are unaffected. A mutant that holds an SRAM gate's enable or test input
       at 1 changes only what the SRAM does in idle cycles, so no functional test catches it. It counts
       as a survivor unless sign-off's analysis sets it aside in time.
     - minor
     - The mutant draw is recorded with the sign-off runs.
     - sign-off ``mutants``
   * - PR9
     - The specification said that SRAM clock pins hang on the register tree directly, and the tree
       script's comment said that each SRAM has a leaf of its own.
     - minor
     - Both are updated.
     - document review
   * - SC1
     - The top places no flop outside its 40 um west strip. A spare flop in the channel between slices
       1 and 2, near (173, 70) um, is at least 133 um from any leaf of the top's own tree, and the only
       clock near it is the H-tree, which reaches the slices' pins about 180 ps before their registers.
       A path from such a flop into the next station would miss hold by about 100 ps. About 96 of the
       top's 116 groups stand there.
     - moderate
     - Groups whose centre lies east of the westmost slice leave out the flops and the clock gate
       (15 cells). A register that the top needs takes a flop of the west strip.
     - ``make spare-check`` (the group's mix follows its place, 21 of the top's groups with flops)
   * - SC2
     - The gated-register recipe left the spare ``ICGx1``'s ``SE`` on the tie-low net, so with
       ``scan_en`` at 1 its flops clock only when the enable happens to be 1 and the chain breaks. Hung
       below a leaf, the gate's delay (23 to 31 ps at SS) would add to its flops' arrival, where a
       slice's spread is already 65 ps of 70. The nearest leaf could also be a gated one.
     - moderate
     - The gate takes a leaf's place: its ``CLK`` joins the net that feeds the nearest ungated leaf
       buffer, as the tree's gate copies do, and its ``SE`` joins the nearest ``scan_en`` branch.
       Flops join ungated leaves only.
     - specification, Spare cells. Run on the second metal-only trial (runs/eco_trial.rst), which
       uses group 13's gate and both flops: sign-off's ``frozen``, ``equiv``, ``routing``, ``drc``,
       ``lvs`` and timing pass, every chain shifts with the right polarity, and the spare flops are
       clocked 1.5 to 3.3 ps ahead of the leaf's registers at SS, TT and FF, with the slice's spread
       unchanged at SS and FF
   * - SC3
     - The plan gave no capacity. A bit of a late fix takes the flop and one gate (``SDFHx1`` has only
       ``QN``), so a group makes about two bits, a 32-bit register takes 16 of a slice's 27 groups over
       most of the slice, and an extra station on the long buses (634 flops a slice, the spare cycles
       in the latency budget) far exceeds the 54 spare flops of a slice.
     - moderate
     - The specification states each level's capacity (about one 32-bit register or 25 small fixes a
       slice) and that an extra station is a base-layer change.
     - specification, Spare cells
   * - SC4
     - In the reviewer's model of the stated pattern (core equal to the die, no row halos), 50 spots in
       the top's channels and strips lay beyond 25 um of every group, the north-west corner of the west
       strip 33 to 35 um, and the east strip's rows too short for a group, while the table gave 25
       groups from the sweep.
     - moderate
     - No change to the pattern. The sweep adds a group wherever a row point is still beyond reach, and
       fails if it cannot place one. On the top's floorplan (core 0.54 um inside the die, rows 2 um off
       every macro, east strip rows of 2.38 um) it added 25 groups, the window memory fills the
       strip's north-west corner, and the final check found every row point within 23.6 um of a
       group. The specification now states the halos and margins, and the counts come from the
       script.
     - ``make spare-check`` on the final databases (every point of every row within 25 um)
   * - SC5
     - The slice pattern starts at the core's south-west corner, and 126.09 um is not a multiple of
       20.25, so points on the north and east edges lie 26.4 um from the farthest cell of the nearest
       group.
     - minor
     - The pattern runs one pitch past the north and east edges and pulls those points onto the edge,
       which the specification now says. The three groups that the sweep adds in a slice all stand
       beside SRAMs, and the farthest row point is 24.5 um from a group.
     - ``make spare-check``
   * - SC6
     - The reset recipe made the flop's input ``rst_n`` AND the data, which with the flop's inverting
       output gives the inverse of the register and resets it to 1. ``NOR2x1`` with an inverter makes an
       AND only from an active-high reset, and the design distributes ``rst_n``, active low.
     - minor
     - For a reset value of 0 the input is ``NAND2(rst_n, x)``, for 1 it is ``NOR2(x, INV(rst_n))``.
     - specification, Spare cells. Run on the second metal-only trial (runs/eco_trial.rst): both
       reset values come out of an all-X start in the four-state check
       (``scripts/spare_flop_xcheck.sh``), which fails on the first recipe (``--fault and_reset``).
       The trial also found that a gated register's enable must take the reset, now in the
       specification
   * - SC7
     - The reason given for LVT (a path with slack to spare needs no more speed) argues for RVT, which
       leaks a tenth as much (2.7 against 26 nW a group at TT).
     - minor
     - The reason is now that an ECO gate often lands in a path closed with LVT and SLVT cells and must
       be no slower than its neighbours. The die's LVT spares leak about 8 uW.
     - specification, Spare cells
   * - SC8
     - The plan charged the clocked option with a skew cost, but spares placed before the tree would be
       balanced like any other sink. The unbalanced pin is a cost of the tied option, at ECO time.
     - minor
     - The comparison now gives the clocked option's power (up to 0.7 mW) and chain length (27 more
       flops a slice chain), and the tied option's unbalanced pin, timed again at sign-off.
     - specification, Spare cells
