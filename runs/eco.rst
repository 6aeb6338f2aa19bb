ECO round on the routed slice
=============================

The ECO round (``flow/common/eco.tcl``, ``make slice-eco`` and ``make top-eco``) repairs a routed
database on its own extracted wires and routes only the nets that the repair changed. It now sits in
the chain between each level's final stage and what reads that level, so ``make signoff`` runs
slice-final, slice-eco, slice-views, top-final, top-eco and then sign-off. The runs below were made on
a copy of slice-route-6 (``build/flow/mce_slice_eco``), on 4 threads.

Cause
-----

The first round, on a copy of slice-route-4, took 99.6 minutes, and nearly all of it went into
detailed routing. The router does not reroute every net there. On a database that holds wires,
``detailed_route`` keeps them in its first three passes (rip-up mode INCR) and routes only the nets
without wires. On the unchanged slice-route-6 the same command ended its first pass with no marker
(3.6 minutes, after 4 minutes of pin access). The time came from the size of the change. The round
repaired slew with the flow's margin of 30%, which allows for placement estimates. On extracted wires
that added 446 buffers, 646 cells in all and 1,108 nets to route, and the new nets had to fit between
wires that the first passes may not move:

.. code-block:: text

   eco: 646 cells added, resized or moved, 1108 nets to route again
   [INFO DRT-0199]   Number of violations = 13966.
   ...
   [INFO DRT-0267] cpu time = 02:40:26, elapsed time = 01:32:29

The same margin on slice-route-6 (slice-eco-1) changed 379 cells and left 660 nets to route, and its
third pass stopped on a net that the round had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_line_buffer.g_header\[57\].stored\[7\]$_DFF_P_/SE does not have access point

The pin of ``SDFHx1`` has an M2 shape across the whole cell and its access point at the west end on
M1. The kept wire of ``net10021`` meets the M2 shape at the east end, at x = 100.881 um, and the third
pass puts a worker edge at x = 100.890 um. The worker sees the pin but none of its access points, and
stops. A second ``detailed_route`` in the same session, after the net had lost its wires, stopped in
the same way on ``header_addr[35]``, and a third kept the failed runs' markers and ended with 351 of
them after 64 passes, which the round rejects:

.. code-block:: text

   [ERROR FLW-0981] eco: 351 routing violations left, see .../eco_drc.rpt

Fix
---

- Repair reads slews on extracted wires, so it keeps a margin of 10% below the limit. It then
  rebuffers 3 nets where the flow's margin rebuffered 180, and every slew and capacitance still passes.
- Setup repair aims 20 ps above zero. In slice-eco-2, with no margin, the repaired estimate read
  +8.2 ps and the routed result -7.6 ps on the same path (``u_tracker.busy[215]``), because the
  repaired nets are timed on placement estimates until they are routed.
- On DRT-1231 the round removes the wires of the net named, runs ``pin_access``, which builds the
  router's data again from the database and drops the failed run's markers, and routes again. It
  gives up after six attempts.
- The round writes the database after fill and before extraction, then extracts and writes its SPEF,
  and reports setup and hold (worst slack, TNS, failing endpoints) at SS and FF before repair, after
  repair and on the new wires. It fails on any marker left, on an unrouted net and on a DRT-1231 that
  does not name a pin.
- The slice's round gives its GDS cells the slice's prefix, as slice-final does.

Runs
----

========== ============================ ======== =========== =========== =========================
run        settings                     changed  nets routed time        result
                                        cells                (4 threads)
========== ============================ ======== =========== =========== =========================
slice-eco  slew margin 30%, setup       379      660         first stop  DRT-1231 in pass 3
-1         margin 0 (as the flow),                           after 13    twice, then 351 markers
           retry in the same session                         min         left
slice-eco  slew margin 10%, setup       87       176         14.1 min    clean, setup -7.6 ps
-2         margin 0
slice-eco  slew margin 10%, setup       93       184         13.7 min    clean, setup and hold
-3         margin 20 ps                                                  met
slice-eco  as slice-eco-1, retry after  379      661         46.8 min    two DRT-1231 recovered,
-4         ``pin_access``                                                clean in the third
                                                                         attempt, setup -6.8 ps
========== ============================ ======== =========== =========== =========================

slice-eco-4 ran only to see the recovery from DRT-1231 work, on the settings that provoke it. Each
recovery costs a run of pin access and two passes of the router, about 16 minutes here.

In slice-eco-3, 93 nets lost their wires and 90 nets were new. The router changed the wires of 26 more
nets near them, and the other 36,957 nets kept their wires. Among all the nets whose wires changed,
5 are clock nets (three leaf nets and the outputs of two header gates). Detailed routing took 7.3
minutes after 3.7 minutes of pin access, with a peak of 9.2 GB:

.. code-block:: text

   eco: 93 cells added, resized or moved, wires of 93 nets removed, 90 new nets
   [INFO DRT-0199]   Number of violations = 444.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 184 nets routed, 26 nets with kept wires changed by the router, 36957 unchanged

The flow's final report and GDS took another 2 minutes.

Before and after
----------------

The round's own figures, from the flow's timer with the SPEF read at each corner, on slice-route-6 as
routed and on the new extraction after slice-eco-3:

=========================== ============================== ==============================
figure                      slice-route-6                  after slice-eco-3
=========================== ============================== ==============================
setup, SS                   -21.0 ps, TNS -75.8 ps, 7      +10.9 ps, 0 failing
                            failing
hold, SS                    +16.3 ps                       +16.8 ps
setup, FF                   +84.8 ps                       +84.7 ps
hold, FF                    -1.2 ps, TNS -2.3 ps, 2        +1.5 ps, 0 failing
                            failing
slew and capacitance        0 violations                   0 violations
DRT markers                 0                              0
antenna violations          0                              0
=========================== ============================== ==============================

``signoff run --only timing`` on the copy (with a copy of ``signoff/mce_slice.toml`` that points at it,
5.5 minutes) extracts afresh, agrees with the round's figures and passes setup, hold and slew:

.. code-block:: text

   figures: period_ns=1 setup_slack_ns=0.010876 hold_slack_ns=0.001453 timed_endpoints=35238
   fail slew/func/TT: 145.2 ps (at most 60), u_dn_write.dn_wr_data[373]$_DFF_P_/CLK; 89 of 7865 pins over

The clock pin slew at TT is slice-route-6's own, on the same 89 pins as in its sign-off. Sign-off of
slice-route-6 read setup -21.0 ps at 7 endpoints and hold -1.2 ps.

Not run
-------

- No round has run on the top, and none on slice-route-9.
- ``make slice-eco`` itself was not run. Its stamps hash the work folder's path, so on a copy under
  another ``SLICE_WORK`` make would rebuild the slice from synthesis. The recipe's commands (the
  round, the flow's final report and GDS, the prefix) were run by hand with ``NUM_CORES=4``.
- Sign-off on the copy ran the timing group only. DRC, LVS, antennas and the drop were not run on the
  ECO's layout.
- slice-eco-3 needed no recovery from DRT-1231, so the recovery ran only in slice-eco-4.

Second round
------------

In the slice's build after the stem change (slice-route-13), the first round started at -36.1 ps on
the extracted wires, setup repair resized five cells and read +16.7 ps on its placement estimates,
and the routed result read -19.8 ps at 17 endpoints. Every one of them was a path from
``u_dn_write.issued`` through its fanout tree (an ``INVx8``, an RVT ``BUFx16f`` with 14 loads and a
``BUFx3`` with 23) to the tracker's group registers; the launching leaf came 15 to 19 ps after the
leaves near it, and the capturing leaves hang on another stem. A copy of the first round run again on
its own result stopped in setup repair with RSZ-0074 (no global route tree for a net) after reading
+6.1 ps on its estimates.

The second round (``ECO_SKEW = 1``, ``ECO_SETUP_REPAIR = 0`` in ``flow/eco.mk``) reads the first
round's routed database and extraction. It first sizes up buffers and inverters on paths short of
10 ps, timing each size on the extracted wires before any net loses them, then may move registers of
such paths to earlier (launch) or later (capture) clock leaves, then repairs hold. Trials on copies of
the first round's result, each routed and extracted by the round itself (8 threads):

=================================================== ================ ===================
second round                                        estimate         routed and extracted
=================================================== ================ ===================
leaf moves only, within 20 um, aiming at 0 ps        +1.4 ps          -6.4 ps, 3 failing
leaf moves only, within 20 um, aiming at 10 ps       +4.3 ps          -2.9 ps, 2 failing
leaf moves only, within 30 um, aiming at 10 ps       +5.0 ps          -4.8 ps, 3 failing
sizing, then leaf moves (no move needed)             +19.3 ps         +19.3 ps
=================================================== ================ ===================

A moved clock pin is timed on the placement estimate of its new leaf net, which read 5 to 8 ps early
against the routed leaf. Sizing two drivers on the extracted wires (the ``BUFx16f`` to SLVT, the
``BUFx3`` to ``BUFx12f``) gave the same figure before and after their nets were routed again. The
build's own ECO stage then gave the same +19.3 ps, and sign-off read +19.4 ps. The top runs the same
second round; it has no leaves named ``clk_leaf_*``, so only its sizing can act.

Not measured: a leaf move's effect on the slice's views and the top's flat timing, since no move was
kept in the build; the sizing's wires were rerouted in the round, and the other nets kept theirs.
