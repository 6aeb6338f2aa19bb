Metal-only ECO trial on the slice
=================================

The metal-only round (``flow/common/eco_metal.tcl``, ``make slice-eco-metal``) changes a handed-over
level on metal alone. It reads a routed database and a change list, rewires spare cells, moves loads
where the list says so, and routes only the nets that it touched. It refuses a change to any other
cell's pin than a load moved to a new net, and it fails if any instance was added, removed, moved,
resized or turned, counted against every instance of the start database after the changes and again
after routing.

This record holds the trial on the slice of run slice-route-14, the development build of the next
release, which carries its spare groups (specification, Spare cells). The round read the one-time
copy of that run's final database (``6_metal_start.odb``), and the run's own database was left as it
was. The trial is not released.

Change
------

We chose the net on the start database, timed on its extracted wires (``6_final.spef``) at SS and FF.
The candidates were nets with one driver and a single load on a register's D pin, at least 150 ps of
setup slack at SS and 25 ps of hold slack at FF, and driver and load centres 1 to 6 um apart. We left
out registers fed by an input buffer and the station's output registers (``bc_out_*``, ``rt_out_*``),
to keep port paths out of the trial. All 27 spare groups have both inverters unused. For each
candidate we took the group whose ``inv_0`` and ``inv_1`` add the least Manhattan length to the path
from driver to load. ``_08671_`` adds the least (2.1 um, through group 21). Its driver ``_38497_``
(``OA21x2``) and its load ``u_tracker.stage2_time[14]`` stand 1.8 um apart, and its routed wire is
1.2 um long. The group's inverters stand about 1 um west of the driver, at (42.2, 121.8) um.

The change list (``eco/slice_trial.changes``) puts ``spare_21_inv_0`` and ``spare_21_inv_1`` in
series behind the driver, and moves the register's D pin behind the second inverter. The logic stays
as it was. The round printed:

.. code-block:: text

   eco_metal: 4 nets touched: _08671_, eco_stage2_time_14, eco_stage2_time_14_n, spare_21_low
   eco_metal: after the changes: all 86480 instances keep their master, location and orientation
   eco_metal: wires of 2 nets removed, 2 nets had none
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco_metal: 4 nets rerouted (4 touched, 0 after DRT-1231), 0 nets with kept wires changed by the router
   eco_metal: after routing: all 86480 instances keep their master, location and orientation

The router was clean after its first pass. The four rerouted nets are the old data net, which now
ends at ``spare_21_inv_0``, the two new nets and the group's tie-low net, which lost two inputs.
Their lengths are those of ``report_wire_length -detailed_route`` on each database:

=========================== ============= =============
net                         start         trial
=========================== ============= =============
``_08671_``                 1.18 um       1.35 um
``eco_stage2_time_14_n``    none          0.26 um
``eco_stage2_time_14``      none          2.09 um
``spare_21_low``            8.78 um       8.11 um
=========================== ============= =============

The slack at the register's D pin was read in OpenSTA on each database's own extraction from the
flow, before and after the change. The two inverters take 17 ps of the path at SS:

=================================== ============= =============
``u_tracker.stage2_time[14]``       start         trial
=================================== ============= =============
setup slack at SS                   293.1 ps      274.1 ps
hold slack at FF                    34.1 ps       41.7 ps
=================================== ============= =============

Run time
--------

Every step used at most 4 threads, beside a build of the top on 8 threads.

====================================================== ===========
step                                                   elapsed
====================================================== ===========
``slice-eco-metal``: start copy and the round          11.4 min
``slice-eco-metal``: final report and GDS              2.5 min
``slice-eco-metal-abstract``                           0.6 min
sign-off, six checks                                   12.2 min
====================================================== ===========

As on the stand-in, the round's time does not follow the size of the change. Pin access over the
whole block took 6.3 minutes and the router's single pass 4.3 minutes, for four nets.

Sign-off
--------

``signoff run signoff/mce_slice_eco_trial.toml --only frozen,equiv,routing,drc,lvs,timing -j 4``
ended with ``SIGNOFF PARTIAL`` (13 passed), as ``--only`` leaves the other checks out. The start
column is the whole sign-off run of configuration ``mce_slice`` on the same database (equal
SHA-256), whose only failure was the ``record`` check, because the recorded wire length is still
release 1.1's.

=================== ============= ============= ===========================================
check               start         trial         trial's line
=================== ============= ============= ===========================================
frozen              n/a           pass          6 of 6 items, except allows 3 changes
equiv               pass          pass          6 of 6 items
routing             pass          pass          6 of 6 items
drc                 pass          pass          3 of 3 items, 0 violations
lvs                 pass          pass          7 of 7 items
slack               pass          pass          36 of 36 items
corners             pass          pass          11 of 11 items
parasitics          pass          pass          3 of 3 items
clocks              pass          pass          10 of 10 items
electrical          pass          pass          13 of 13 items
sdc                 pass          pass          20 of 20 items
constrained         pass          pass          19 of 19 items
exceptions          pass          pass          3 of 3 items
=================== ============= ============= ===========================================

The frozen check keeps the base layers, pins, outline, logic and netlist. It found 0 changes in
each, after ``except`` took the two rewired inverters and the moved register
(``u_tracker.stage2_time[14]$_DFFE_PP_``).

==================================== ============= =============
figure                               start         trial
==================================== ============= =============
worst setup slack, SS                17.96 ps      17.96 ps
worst hold slack, FF                 5.27 ps       5.27 ps
wire length                          466,945.69 um 466,947.58 um
vias                                 471,302       471,307
signal nets                          36,302        36,304
DRC markers of stock rules           19,481        19,481
cells added, removed, resized, moved not run       0, 0, 0, 0
nets rerouted                        not run       4
==================================== ============= =============

Abstract and timing views
-------------------------

The LEF abstract written for the result equals the start's (``diff`` finds no difference, and the
files have the same SHA-256). A metal-only change inside the slice leaves its pins, outline and
blocked layers as they were, so the top keeps its floorplan and routing.

The slow-corner Liberty view would change, though only slightly. Both views were written by
``write_abstract.tcl`` from the functional constraints and each database's own extraction. Of the
view's tables, 17 differ, all clock-to-output arcs of ``dn_wr_data[98]``, ``[103]``, ``[104]``,
``[105]``, ``[380]``, ``[382]`` and ``[458]``, by at most 0.013 ps. The seven output registers are
clocked by the gated clock ``u_dn_write.u_out_gate.u_icg_copy928_gclk``, whose extracted
capacitance rose from 4.699 to 4.705 fF by coupling to the new wires. The router changed no kept
wire, yet the extracted capacitance of 19 other nets changed, three clock nets among them. A
metal-only ECO must therefore still hand the top new timing views, besides the new GDS, netlist and
SPEF, even when it touches no path to a port. The fast and typical views were not written for the
result and were not compared.

Spare groups
------------

``make spare-check-slice`` on the result fails, as expected for a trial that uses a group:

.. code-block:: text

   SPARES FAIL mce_slice: 26 complete groups (26 with flops, 468 cells), 1 incomplete or in use;
   80298 row points, the farthest 29.00 um from a complete group at (36.61, 124.61); group 21:
   inv_0/A is not on spare_21_low, inv_0/Y drives eco_stage2_time_14_n, inv_1/A is not on spare_21_low

On the start copy the same check passes with 27 complete groups and the farthest row point 24.52 um
from one (bound 25.0 um). With group 21 in use, the row point at (36.61, 124.61) um is 29.00 um from
the nearest complete group. The check counts a group with any cell in use as gone, so after a real
ECO it will fail in the same way, and it will need a list of the groups that the ECO used.

Not checked
-----------

- The DRC deck ran on 36 of the die's 169 windows, and none held the change. Three further runs of
  ``drc`` alone with ``--seed 1``, ``2`` and ``3`` drew other windows, none of which held it either
  (judged by the via shapes in each window's clip), and all three passed. No window reaches above
  y = 119.0 um, and the change lies at x 40.5 to 44.5 um, y 121.8 to 123.5 um. The nearest window
  (x 38.9 to 49.9 um, y 107.9 to 119.0 um) ends 2.8 um south of the group. The new wires were checked
  against the technology LEF's rules by the routing check and by the router, and both found none.
- Sign-off's antenna check was not run. The round's own ``check_antennas`` found no violation.
- The fallback on DRT-1231, since the router did not stop there.
- Placement, structure, gate simulation, power and IR drop were not run.
- The changed path's slack was read on the flow's extraction only. Sign-off's worst setup and hold
  slack are on other paths.
- The round's refusals were tried on the stand-in only (see below), not again on this database.

Second trial: a used spare flop and clock gate
----------------------------------------------

The first trial used two inverters. The recipes that the specification gives for a used spare flop
(its clock, reset and scan path) and for a gated register (review rows SC2 and SC6) were tried
next, on the same start copy of slice-route-14, as a variant of its own (``make slice-eco-metal
ECO_METAL_VARIANT=eco_flop ECO_METAL_CHANGES=eco/slice_flop_trial.changes``). The trial is not
released.

Change
~~~~~~

The change list builds two gated shadow registers from group 13, at (61.9, 61.7) um among the
tracker's ``busy`` and ``stale`` registers. They copy two of the tracker's register values and are read
by nothing but the scan chain, so the function stays as it was:

- the clock gate: ``spare_13_gate/CLK`` joins ``clk_tap_261_out``, the net that feeds the nearest
  ungated leaf buffer (``clk_leaf_121``, 1.4 um away), ``SE`` joins the nearest ``scan_en`` branch
  (``net9714``, 2.6 um), and ``GCLK`` clocks both flops. The enable is ``u_tracker.stale[118]``'s
  ``QN`` OR the reset, ``NAND2(INV(e), rst_n)`` with ``spare_13_inv_1`` and ``spare_13_nand_1``;
- ``spare_13_flop_0``, reset value 0: ``D = NAND2(rst_n, x)`` with ``spare_13_nand_0``, where x is
  ``u_tracker.busy[118]``'s ``QN``;
- ``spare_13_flop_1``, reset value 1: ``D = NOR2(x, INV(rst_n))`` with ``spare_13_nor_0`` and
  ``spare_13_inv_0``, where x is ``u_tracker.busy[121]``'s ``QN``;
- reset: ``rst_n`` is the nearest branch of the slice's local reset (``net13570``, 13.1 um away,
  the inverse of ``u_station.bc_out_rst_n``'s ``QN``);
- scan: both flops' ``SE`` on ``net9714``, spliced into a chain between ``u_tracker.busy[117]`` and
  ``u_tracker.stale[118]``, whose ``SI`` moves to the second spare's ``QN``.

A gated register with a synchronous reset clocks only while its gate is open, so its gate must open
during reset. The specification's recipe did not say so; the trial's enable takes the reset as a term,
and the specification now says it (Spare cells).

The round touched 16 nets: the 8 new ones, the group's tie-low net, the four data and enable nets that
gained a load, ``net13570``, ``net9714`` and ``clk_tap_261_out``. Their wires were removed and routed
again in full, the clock net with its non-default rule. The router left 1 violation after its first
pass and none after the second, changed no kept wire, and the antenna check found none. Every one of
the 86,480 instances kept its master, place and orientation, after the changes and after routing.
The round took 13.4 minutes and the report and GDS 2.2 minutes on 4 threads, beside two builds on
8 threads each.

Sign-off
~~~~~~~~

``signoff run signoff/mce_slice_eco_flop_trial.toml --only frozen,equiv,routing,drc,lvs,timing -j 4``
ended with ``SIGNOFF PARTIAL`` (13 passed; ``--only`` leaves the other checks out). The
configuration keeps base layers, pins, outline, logic and netlist, with the spare cells and
``u_tracker.stale[118]`` excepted; ``frozen`` found no change beyond them (``except`` allowed 3 in the
logic and 9 in the netlist). ``equiv`` passed with the two new registers, which the functional mode
leaves unread. Against the sign-off run of configuration ``mce_slice`` on the start:

==================================== ================= =================
figure                               start             trial
==================================== ================= =================
worst setup slack, SS                17.96 ps          18.10 ps
worst hold slack, FF                 5.27 ps           5.27 ps
shift mode, worst setup / hold       5,235.3 / 5.27 ps 5,235.4 / 5.27 ps
mean clock arrival at SS             241.86 ps         241.90 ps
clock skew (sign-off clocks)         51.27 ps          51.28 ps
worst clock pin slew at TT           36.8 ps           36.8 ps
timed endpoints                      37,136            37,146
wire length                          466,945.69 um     466,978.17 um
vias                                 471,302           471,370
cells added, removed, resized, moved not run           0, 0, 0, 0
nets rerouted                        not run           16
==================================== ================= =================

Four-state reset and scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/spare_flop_trial.sh`` writes the gate netlists of the trial and of the top's final
database and runs the checks below on them. The four-state check (``scripts/spare_flop_xcheck.sh``,
Icarus Verilog on zero-delay models written from the kit's Liberty by
``scripts/gate_cells.sh``) holds ``rst_n`` low from an all-X start with every other
input open, and after 8 cycles reads both shadow registers:

.. code-block:: text

   FLOPTRIAL spare_13_flop_0 (reset value 0) is 0
   FLOPTRIAL spare_13_flop_1 (reset value 1) is 1
   FLOPTRIAL u_station.bc_out_rst_n (the slice's local reset) is 0
   FLOPTRIAL PASS

It fails on the start netlist (both flops X, their clock tied low), with ``--fault gate_closed`` (the
gate's enable on the tie-low net: both X) and with ``--fault and_reset`` (the review's first reset
recipe, an AND of ``rst_n`` and the data: ``spare_13_flop_0`` comes out 1). With the enable alone,
without the reset term, it still passes here, because ``u_tracker.stale[118]`` resets to a ``QN`` of 1
and so opens the gate; an enable that is 0 in reset would leave the registers at X, as the
``gate_closed`` fault shows.

``scripts/scan_shift.sh`` on the trial's slice netlist shifted every chain of the slice alone and of
the top with its eight slices, with the right polarity: the slice's chain 0 is now 3,934 flops and
non-inverting, the spliced pair adding two flops and two inversions. It still reports two misses,
by design: it counts flops named ``spare_*`` apart as tied off, so it finds 7,865 scan flops in the
slice's netlist and 7,867 on its chains (69,799 and 69,815 with the top). After a real ECO that uses a
spare flop, the check needs the list of spare flops in use, like ``make spare-check`` (below).

Timing
~~~~~~

``scripts/spare_flop_timing.tcl`` (run by ``scripts/spare_flop_trial.sh``, one corner a session, on
the round's own extraction) gives the rising clock arrivals and the worst paths through the spares.
In the functional mode the gate's clock reaches the spare flops 1.5 ps (SS) to 3.3 ps (FF) ahead of
the leaf's registers:

==================================== ================== ================= =================
functional mode                      SS                 TT                FF
==================================== ================== ================= =================
arrival at ``spare_13_gate/CLK``     229.1 ps           185.8 ps          163.3 ps
arrival at the spare flops           248.9 ps           199.9 ps          174.0 ps
arrival at ``busy[117]`` (leaf 121)  250.4 ps           202.4 ps          177.3 ps
registers' mean (7,867)              241.9 ps           199.5 ps          178.2 ps
registers' earliest / latest         214.3 / 262.6 ps   170.8 / 220.4 ps  148.2 / 199.5 ps
setup / hold into the flops' ``D``   +363.7 / +60.3 ps  +532.8 / +40.5 ps +624.1 / +26.3 ps
hold into the spliced ``SI`` pins    +34.4 ps           +16.7 ps          +8.1 ps
setup / hold into the gate's ``ENA`` +340.0 / +123.4 ps +508.8 / +83.8 ps +606.0 / +60.7 ps
==================================== ================== ================= =================

The earliest and latest registers are those of the start database, timed by the same script at SS
and FF, so the spread over all registers stays 48.3 ps at SS. The new pin on
``clk_tap_261_out`` delayed leaf 121 by 1.5 ps at FF (175.8 to 177.3 ps at ``busy[117]``). The hold
slack into ``u_tracker.stale[118]/SI`` fell from +23.3 to +8.1 ps at FF, since the spare's ``QN``
now drives it directly (the worst of the three spliced ``SI`` pins at every corner); sign-off's
worst hold stays +5.27 ps elsewhere. In the shift mode the flow's
timer finds no clock at the spare flops, because it disables the gate's rising arc with ``SE`` held
at 1 (runs/shift_clock_sense.rst); sign-off times them, and its shift-mode figures above equal the
start's within 0.2 ps.

DRC sample and what was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DRC deck of the run above drew 36 of the 169 windows, none holding group 13 (judged, as for the
first trial, by the via shapes in each window's clip). ``signoff run
signoff/mce_slice_eco_flop_trial.toml --only drc --seed N`` then ran with seeds 1, 2 and 3, each
passing with 0 violations. Seed 2 drew the window from (58.6, 58.6) to (69.7, 69.7) um and seed 3
the one from (58.6, 48.7) to (69.7, 63.5) um; each holds the whole group (60.8 to 62.5 um by 61.0 to
62.4 um) and the new nets' pins on it. The rerouted
long nets (``net13570``, ``net9714``, ``clk_tap_261_out``) reach other windows that no draw was
checked for.

Not run on this trial: sign-off's antenna, placement, structure, gate simulation, power and IR drop
checks, ``make spare-check`` (which counts group 13 as in use, as for the first trial), the LEF and
Liberty views of the result, and the flat timing of the top with the changed slice.

Stand-in trial
--------------

The round was first proved on a scratch stand-in, release 1.1's routed slice with one hand-placed
group of four spare-like cells (``spare_0_*``) at (75.60, 68.58) um. There the two inverters went into
``u_translate.low_sum[3]``, and the setup slack at its register fell from 533.0 to 514.8 ps at SS while
hold rose from 52.9 to 60.5 ps at FF. The round rerouted 4 nets in 13.8 minutes, with 6 violations
after the router's first pass and 0 after the second. The same six checks passed, wire length went
from 453,934.96 to 453,937.33 um and vias from 459,386 to 459,400. On that start, bad change lists (a
non-spare output pin, a load moved to an existing net, a disconnected load, a second driver, an
unknown instance and an unknown pin) and a start with one cell moved by 54 nm each stopped the round
with its error (FLW-0991 to FLW-0993). Its first sign-off run kept only the base layers, pins and
outline and failed with ``frozen.except names that match no change: spare_*``, since the spares
already stand in the start database. The configuration has kept ``logic`` and ``netlist`` since then.
