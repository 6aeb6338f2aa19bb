Fifth pass: a clean build, ECO rounds on both levels, slew on extracted wires
============================================================================

This pass started from an empty build folder. ``make signoff`` ran once from the checkout of commit
2c48148, in one go: the slice to GDS, its ECO round and views, the top to GDS on those views, its ECO
round, the hand-off views, ``signoff run`` on both levels and the project's own checks. From that run
the slice's routed database was taken into a second ECO round with a new step for slew, and the top
was built again on the new views. The runs are slice-route-10 and top-route-6 (the first) and
slice-route-11 and top-route-7 (the second); slice-route-11 is slice-route-10's routed database with
the second ECO round.

``make signoff`` in one go
--------------------------

From commit 2c48148 and an empty build folder, on 8 threads a flow stage, with other runs on the
machine for part of the time (times from the stamps and logs of the run):

=============================== ==============================================================
part                            time
=============================== ==============================================================
slice, synthesis to GDS         37.3 min (detailed routing 16.9 min, global routing 7.3 min)
slice ECO round and views       12.5 min
top, synthesis to GDS           46.6 min (detailed routing 18.9 min, placement 6.6 min)
top ECO round                   13.2 min
hand-off views                  about 6 min
``signoff run``, slice          12.5 min
``signoff run``, top            56.6 min (drc 47.6 min of it, beside the other groups)
own checks                      16.1 min
whole run                       200.8 min (``time make signoff``)
=============================== ==============================================================

Its verdicts: the slice FAIL and the top FAIL. Every failing item was either a pending row that had
nothing left under it (the slice's setup and hold rows, the top's setup row and the fault
``flat_short_period``, which now catches because flat timing passes), the figures recorded from the
fourth pass (``record``), or slew: 22 pins at the slice at FF and 6 pins at the top at SS, both on
the list of pending rows. The top's ``levels`` stayed open because the slice's run failed. All own
checks passed, flat timing among them.

The routed slice of this build equals slice-route-9: the same -19.0 ps at 8 endpoints and -1.1 ps
of hold at the ECO round's first report. The flow repeats at a fixed thread count.

Slew on extracted wires
-----------------------

Cause. After the first ECO round sign-off found 22 pins over 320 ps at FF in the slice, all of them
the test enable (``SE``) of clock gate copies:

.. code-block:: text

   fail slew/func/FF: 22 pins over; worst u_line_buffer.g_header[40].u_entry_gate.u_icg_copy417/SE
        0.3276 ns (at most 0.32)

The pins hang on ``net14339``, one ``BUFx24`` driving 103 pins across the slice. The slice's tree
script gives every copy of a clock gate the original gate's enable nets, after placement has
buffered those nets for the original gates only. The ECO round's ``repair_design`` judges a net on its
own Steiner estimate of the wire, which put the net under the limit, while its extracted wire gave
0.312 ns at SS and 0.328 ns at FF. At the top the same happened on six two-pin nets of the west strip
(``_23246_/Y`` 0.333 ns at SS), where the round's own count on extracted wires showed six violations
before and after repair.

Fix. The round (``flow/common/eco.tcl``) now lists the pins over the slew limit on the extracted
wires at each of its corners, before any repair, and mends each such net itself. A net of several
loads gets buffers of its own: the loads are split by place into groups of at most 24 (k-means),
with a ``BUFx6f`` at each group's centre (one buffer halfway between driver and loads for at most 24
loads), kept 2 um off any macro. A net of one load gets a driver of at least twice the drive. In
slice-route-11 that put 13 buffers on 9 nets; in top-route-7 it replaced six inverters
(``INVx2`` by ``INVx4``, ``INVx1`` by ``INVx2``) that drive broadcast bits (``bc_data``,
``bc_offset``) from the west strip.

The top's setup repair
----------------------

top-route-7, built on the views of slice-route-11, came out of detailed routing at -9.9 ps (8
endpoints), where top-route-6 on slice-route-10's views had +12.5 ps. The top's synthesis was the same
in both (equal netlists); the views differ in the arcs of the slice's test enable, which moved the
timing-driven steps after synthesis. The round's setup repair, which aims 20 ps above zero, then
worked on 40 endpoints and stopped four times with

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

twice in the chain (the slew step buffering the load pin, then buffering after the driver) and
twice on a copy of the routed top (the same with buffer spots kept off the slices, then with stronger
drivers and no buffer at all). The last shows that the slew step is not the cause. Top-route-6's
round had only 3 endpoints to repair and ended. With pin swaps, buffer removal and gate cloning left
out of the top's setup repair (``ECO_SETUP_ARGS`` in flow/eco.mk), the copy's round ended at +14.3 ps
and so did the chain's. Which of the three moves stops the incremental global route was not
isolated. The slice's round keeps every move.

The comments of ``flow/common/eco.tcl`` were corrected after the runs below: the code that ran is
the committed code, but the stage stamps of this build folder hash the file's older text, so a
``make`` on that folder would run the ECO stages again.

Results
-------

Sign-off figures (``signoff run``, extracted wires) and the own checks on the final runs:

================================== ================== ================== ================== ==================
figure                             slice-route-10     slice-route-11     top-route-6        top-route-7
================================== ================== ================== ================== ==================
setup, SS                          +4.6 ps            +4.3 ps            +27.3 ps           +14.3 ps
hold, FF                           +7.9 ps            +7.9 ps            +6.0 ps            +8.0 ps
pins over 320 ps (SS / TT / FF)    0 / 0 / 22         0 / 0 / 0          6 / 0 / 0          0 / 0 / 0
verdict                            FAIL (slew, stale  SIGNOFF PASS       FAIL (slew, stale  SIGNOFF PASS
                                   rows, record)                         rows, record)
flat setup / hold, func            (with top-route-6) (with top-route-7) +5.1 / +3.6 ps     +6.7 / +3.3 ps
flat setup / hold, shift                                                 +299.8 / +5.6 ps   +287.0 / +5.8 ps
insertion / skew at SS                                                   565.3 / 81.6 ps    561.8 / 84.7 ps
================================== ================== ================== ================== ==================

The slice's ECO round took its setup from -19.0 ps to +4.3 ps and its hold from -1.1 ps to +7.9 ps,
and the 9 nets over the slew limit to none. The top's round on top-route-7 read, from its own report
on the extracted wires:

.. code-block:: text

   eco routed   slow  setup    -9.9 ps  TNS    -35.3 ps     8 failing   hold    25.7 ps
   eco routed   fast  setup   179.1 ps  TNS      0.0 ps     0 failing   hold     6.1 ps
   eco routed   slew violations 6, capacitance violations 0
   eco final    slow  setup    14.3 ps  TNS      0.0 ps     0 failing   hold    26.0 ps
   eco final    fast  setup   185.3 ps  TNS      0.0 ps     0 failing   hold     8.0 ps
   eco final    slew violations 0, capacitance violations 0

The flow's view of the top's worst path after routing (top-route-6, before its ECO round) runs from
slice 4's return lanes through the window's head and following-entry compare into the retire
decision, which loads the pointers. At SS the lane pin switches 733.6 ps after the edge at the top's
clock pin: 322.8 ps to the slice's clock pin and 410.8 ps in the slice's arc. That arc reads 367.0 ps
at its smallest load in the slice's views both before and after its ECO round (within 0.1 ps), so the
-38.8 ps of top-route-5 and the +12.5 ps of top-route-6 on the same path come from the top's own
build on each set of views; their databases were gone when this pass started, and the difference
was not traced further.

The verdicts of the final runs (``signoff run signoff/mce_slice.toml --record`` and
``signoff run signoff/mce_top.toml -j 12 --record``, with signoff/pending empty):

.. code-block:: text

   SIGNOFF PASS mce_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       7 of 7 items passed, 546 s
   PASS  rebuilt      6 of 6 items passed, 23 s
   SIGNOFF PASS mce_top: 31 passed; not applicable: frozen, antenna, record

The top's run took 42 minutes, 28 of them in drc. Drop at the top: 1.57% on ``VDD`` (at ``u_slice1``)
and 1.65% on ``VSS`` (at the window memory), against 2%; power 399.5 mW.

``signoff run signoff/mce_slice.toml --release`` on slice-route-11 gave
``SIGNOFF PASS mce_slice: 30 passed; not applicable: frozen, antenna, levels, faults`` (38 minutes
on 2 jobs beside the top's run).

Not run in this pass: ``signoff run --release`` on the top, and a second one-go ``make signoff`` on
the final commit (the final runs were built stage by stage from the one-go run's routed slice, with
the top synthesised again to the same netlist), which release 1.0 needs.
