Releases
========

Each release is named by its commit. Git tags do not travel with the branch, so none is relied on.

Release 1.2
-----------

Release 1.2 is commit bcd231d. It adds groups of spare cells to both levels, a metal-only ECO stage
proved on a trial change, follow-pin rails that reach the straps every 5.31 um beside the macros, and
slice clock leaves cut where they cross an SRAM, at the same targets, outline, pins and function as
release 1.1 (runs/spare_cells.rst, runs/eco_trial.rst). Its build files are those of commit 3ddc96e,
the development build of runs slice-route-14 and top-route-9; the commits between change only
records and documents. From a fresh clone of commit bcd231d with an empty build folder, ``make
signoff`` ran once, in one go, and then ``signoff run --release`` ran on both levels against that
build. Nothing was built or edited between the steps.

``make signoff`` in one go
~~~~~~~~~~~~~~~~~~~~~~~~~~

``time make signoff`` on this machine (15 cores, 47 GB, 8 threads for each flow stage), started at
14:41:01 UTC on 2026-12-25. Beside it ran a build of release 1.1's commit at ``nice 10`` from 14:41
to 16:52 (below), the second spare-cell trial and its sign-off runs from 14:43 to 16:00
(runs/eco_trial.rst), the corner-order probe from 16:55 to 17:00 (below), and the slice's release run
from 17:25. The times of the parts come from the stage logs' change times:

=============================== ==============================================================
part                            time
=============================== ==============================================================
slice, synthesis to routing     43.9 min (global routing 10.7 min, detailed routing 21.6 min)
slice ECO, two rounds, GDS,     36.6 min
views
top, synthesis to routing       42.4 min (placement 6.4 min, detailed routing 19.2 min)
top ECO, two rounds, GDS        24.7 min
hand-off views                  4.7 min
``signoff run``, slice          11.7 min (``-j 8``)
``signoff run``, top            46.9 min (``-j 8``)
own checks                      17.9 min
whole run                       228.9 min, exit status 0
=============================== ==============================================================

The run took 30 minutes longer than release 1.1's, most of it in the slice's routing and ECO rounds,
which shared the cores with the build of release 1.1 and the trial. Verdicts, as
``scripts/signoff.sh`` printed them:

.. code-block:: text

   PASS  signoff_mce_slice
   PASS  signoff_mce_top
   PASS  floorplan-check-slice
   PASS  floorplan-check-top
   PASS  slice-utilization
   PASS  slvt-share
   PASS  flat-timing
   PASS  clock-skew
   PASS  scan-shift
   PASS  gate-latency
   PASS  rail-vias
   PASS  spare-check
   0 failed

   SIGNOFF PASS mce_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS mce_top: 31 passed; not applicable: lock, frozen, antenna

``lock`` is not applicable because the clone stands alone, as in the earlier releases. Both levels'
goals passed, the power goals among them, and so did ``record``, which compares the figures with
runs/signoff.csv.

The build reproduced the development build: the slice's routed ``6_final.def`` has the MD5 sum
5208ec808f4d5a3d8e4840199f4252c0 and the top's 38ad785b5db1fcc564845283de4f0c58, the sums of
slice-route-14 and top-route-9, and the twelve text views that ``make handoff`` wrote equal the
committed copies under handoff/ (``cmp`` on each file, and sign-off's ``rebuilt`` at both levels).
Every figure in both sign-off reports equals the development build's, all but the RTL simulation's
run time.

=============================== ========================================================
figure                          this run
=============================== ========================================================
power                           slice 39.56 mW, block 336.13 mW
slice setup / hold              +18.0 ps at SS / +5.3 ps at FF
top setup / hold                +22.1 ps at SS / +8.0 ps at FF
flat func                       setup +23.7 ps at SS, hold +5.3 ps at FF
flat shift                      setup +327.7 ps at SS, hold +8.0 ps at FF
clock insertion / skew          559.8 / 65.7 ps at SS, 460.3 / 64.7 ps at TT, 409.6 / 65.0 ps
                                at FF, over 69,758 sinks
static drop, VDD / VSS          slice 0.39% / 0.53%, top 1.42% / 1.65%
clock pin slew at TT            slice 36.8 ps, top 33.1 ps
slice utilization               59.9% of the 15,899 um2 core
SLVT share                      slice 10.7%, top's own logic 8.3%, whole 10.4%
scan                            19 chains, all 69,799 scan flops, shift passes
write / completion latency      10 / 7 cycles on the final netlists; 32 GB/s
rail vias                       longest stretch 5.31 um at both levels (bound 10.8 um)
spare groups                    slice 27 (486 cells), top 116 (1,803 cells); farthest row
                                point 24.52 um (slice), 23.60 um (top)
=============================== ========================================================

Release runs
~~~~~~~~~~~~

``signoff run signoff/mce_slice.toml --release -j 4 --out build/signoff/mce_slice.release`` started
at 17:25, once the slice's sign-off in ``make signoff`` had ended, beside the top's, and took 22.8
minutes:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1360 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mce_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``signoff run signoff/mce_top.toml --release -j 8 --out build/signoff/mce_top.release`` started at
18:12, once the top's sign-off in ``make signoff`` had ended, beside the own checks, and took 44.2
minutes (drc 35.6 minutes of it):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 17 s
   PASS  mutants      2 of 2 items passed, 1535 s
   PASS  drc          3 of 3 items passed, 2136 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       9 of 9 items passed, 510 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mce_top: 31 passed; not applicable: lock, frozen, antenna

The faults check now holds nine planted faults, the rails' vias removed and a spare cell missing
among them, and each own check failed on its fault.

Both release runs printed the figures of the sign-off runs in ``make signoff``. The mutant draws
leave the survivors of release 1.1, 3, 31 and 96 at the slice and 9 and 106 at the top
(runs/mutants.rst); the bench is locked for this release. The slice's drc again ran on 36 of its 169
windows and the top's on 331 of its 1,652.

Release 1.1 still builds
~~~~~~~~~~~~~~~~~~~~~~~~

Beside the release run, a fresh clone of release 1.1's commit 0967272 with an empty build folder ran
``nice -n 10 make slice-views top-eco`` (131.1 minutes, exit status 0). The routed ``6_final.def`` of
the slice has the MD5 sum 36800f6d1162dd702bfc8bc8e37d494c and the top's
2b2b5b6db6d11c1cb54bb685aa54e8ea, the sums recorded for release 1.1 below.

Corner order on release 1.2's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/corner_order_probe.sh`` ran again, unchanged, on runs slice-route-14 and top-route-9, the
development build of release 1.2 (whose routed DEFs the release build of release 1.2 reproduced), at
both levels and in both modes (``PROBE_JOBS=3``, 7 minutes in all). The committed hand-off SDC's
reference register of each clock, each corner timed alone, against the best register on the same
arrivals:

============ ===== ========================================== ======================= ================
level        clock hand-off SDC's register                    offset SS / TT / FF     best register's
                                                              (ps), worst             worst (ps)
============ ===== ========================================== ======================= ================
slice, func  clk   ``u_line_buffer.g_header[6].stored[5]``    -2.11 / +0.54 / +2.13   2.13 (the same)
slice, shift clk   ``u_tracker.stale[75]``                    -1.38 / +0.31 / +1.29   1.38
top, func    clk   ``u_bcast_out.south_data[251]``            +0.23 / -0.10 / -0.09   0.21
top, func    pclk  ``u_apb_bridge.access_write``              +0.01 / -0.04 / -0.07   0.05
top, shift   clk   ``u_cpl_out.fifo_tag[26]``                 -0.07 / +0.16 / +0.14   0.12
top, shift   pclk  ``u_apb_bridge.access_write``              +0.01 / -0.04 / -0.07   0.05
============ ===== ========================================== ======================= ================

The slice's registers now spread further between corners than in release 1.1: no register lies
within 2.1 ps of the mean at all three corners in the functional mode, and the committed one is the
best on the one-corner arrivals. Choosing it in a session with three corners loaded therefore costs
nothing against the best choice; the 2.13 ps is the slice's own spread across corners, at most 0.5%
of the 400 ps downstream budget. The hand-off SDCs stay as they are.

The worst slacks of the same sessions:

=============================== ====================== ======================
session (corners in order)      slice func (ps)        top func (ps)
=============================== ====================== ======================
SS alone: setup at SS           +17.96                 +22.15
FF, TT, SS: setup at SS         -24.82                 -1.79
TT, SS, FF: setup at SS         +4.46                  +13.01
FF alone: hold at FF            +5.27                  +8.02
SS, FF (the flow's): hold at FF +6.16                  +6.29
SS, TT, FF: hold at FF          +6.16                  +6.29
=============================== ====================== ======================

One-corner sessions give sign-off's figures at both levels. At the top the flow's pair of corners
again reads FF hold 1.7 ps worse than sign-off, a pessimistic view. At the slice it now reads it
0.89 ps better (+6.16 against +5.27 ps): the flow's hold repair worked on a slightly optimistic view
in this build. Sign-off, which times one corner at a time, passes the slice's worst hold at +5.27 ps,
on the scan hop from ``u_dn_write.dn_wr_data[504]`` to ``u_line_buffer.g_header[32].stored[37]``,
and flat timing reads +5.3 ps at FF. The slice's
mean clock arrival at FF is 6.6 ps earlier with SS loaded first (178.14 against 171.51 ps). In the
shift mode the top reads +8.12 ps alone and +6.89 ps after SS and TT, and the slice +5.36 ps alone
and +6.70 ps after SS.

Release 1.1
-----------

Release 1.1 is commit 0967272. It takes the block's power at the sign-off workload from 399.5 mW
to 338.02 mW at the same targets, outline, pins and function (runs/power.rst). Its build files are
those of commit 78f4d00, the development build of runs slice-route-13 and top-route-8; the commits
between change only records and the committed hand-off views. From a fresh clone of commit 0967272
with an empty build folder, ``make signoff`` ran once, in one go, and then ``signoff run
--release`` ran on both levels against that build. Nothing was built or edited between the steps.

``make signoff`` in one go
~~~~~~~~~~~~~~~~~~~~~~~~~~

``time make signoff`` on this machine (15 cores, 47 GB, 8 threads for each flow stage), started at
03:52:11 UTC on 2026-12-25. A build of release 1.0.1's commit ran beside it at ``nice 10`` from
03:52 to 05:34 (below), and the slice's release run from 06:12. The times of the parts come from the
stage logs' creation and change times:

=============================== ==============================================================
part                            time
=============================== ==============================================================
slice, synthesis to GDS         34.9 min (global routing 7.4 min, detailed routing 16.7 min)
slice ECO, two rounds, views    22.2 min
top, synthesis to GDS           39.8 min (placement 6.8 min, detailed routing 16.1 min)
top ECO, two rounds             21.4 min
hand-off views                  4.5 min
``signoff run``, slice          12.0 min (``-j 8``)
``signoff run``, top            46.3 min (``-j 8``)
own checks                      17.6 min
whole run                       198.7 min, exit status 0
=============================== ==============================================================

Verdicts, as ``scripts/signoff.sh`` printed them:

.. code-block:: text

   PASS  signoff_mce_slice
   PASS  signoff_mce_top
   PASS  floorplan-check-slice
   PASS  floorplan-check-top
   PASS  slice-utilization
   PASS  slvt-share
   PASS  flat-timing
   PASS  clock-skew
   PASS  scan-shift
   PASS  gate-latency
   0 failed

   SIGNOFF PASS mce_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS mce_top: 31 passed; not applicable: lock, frozen, antenna

``lock`` is not applicable because the clone stands alone, as in release 1.0.1. Both levels' goals
passed, the power goals among them (slice at most 42.5 mW, block at most 359.5 mW), and so did
``record``, which compares the figures with runs/signoff.csv.

The build reproduced the development build: the slice's routed ``6_final.def`` has the MD5 sum
36800f6d1162dd702bfc8bc8e37d494c and the top's 2b2b5b6db6d11c1cb54bb685aa54e8ea, the sums of
slice-route-13 and top-route-8, and the twelve text views that ``make handoff`` wrote equal the
committed copies under handoff/ (``cmp`` on each file, and sign-off's ``rebuilt`` at both levels).
Both ECO rounds printed the development build's lines at both levels; at the slice the second round
again sized ``wire14193`` (``BUFx16f_ASAP7_75t_R`` to ``_SL``) and ``place9282`` (``BUFx3`` to
``BUFx12f``, SLVT), from -19.8 to +19.3 ps.

Every figure that sign-off and the own checks printed equals the development build's:

=============================== ========================================================
figure                          this run
=============================== ========================================================
power                           slice 39.809 mW, block 338.02 mW
slice setup / hold              +19.4 ps at SS / +8.0 ps at FF
top setup / hold                +28.6 ps at SS / +8.0 ps at FF
flat func                       setup +24.5 ps at SS, hold +7.2 ps at FF
flat shift                      setup +305.1 ps at SS, hold +7.8 ps at FF
clock insertion / skew          558.1 / 64.1 ps at SS, 453.8 / 56.3 ps at TT, 399.5 / 52.3 ps
                                at FF, over 69,758 sinks
static drop, VDD / VSS          slice 0.39% / 0.58%, top 1.42% / 1.65%
clock pin slew at TT            slice 55.8 ps, top 33.0 ps
slice utilization               59.6% of the 15,899 um2 core
SLVT share                      slice 11.0%, top's own logic 8.8%, whole 10.8%
scan                            19 chains, all 69,799 scan flops, shift passes
write / completion latency      10 / 7 cycles on the final netlists; 32 GB/s
=============================== ========================================================

Release runs
~~~~~~~~~~~~

``signoff run signoff/mce_slice.toml --release -j 4 --out build/signoff/mce_slice.release`` started
at 06:12, once the slice's sign-off in ``make signoff`` had ended, beside the top's, and took 22.0
minutes:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1312 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mce_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``signoff run signoff/mce_top.toml --release -j 8 --out build/signoff/mce_top.release`` started at
06:53, once the top's sign-off in ``make signoff`` had ended, beside the own checks, and took 45.9
minutes (drc 37.3 minutes of it):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 20 s
   PASS  mutants      2 of 2 items passed, 1654 s
   PASS  drc          3 of 3 items passed, 2235 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 510 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mce_top: 31 passed; not applicable: lock, frozen, antenna

Both release runs printed the figures of the sign-off runs in ``make signoff``: the slice 39.809 mW,
setup +19.4 ps and hold +8.0 ps, and the top 338.02 mW, setup +28.6 ps and hold +8.0 ps. The top's
drc again ran on 331 of its 1,652 windows.

The mutant draws leave the survivors of the development build: 3, 31 and 96 at the slice, and 9
and 106 at the top. The slice's 31 is release 1.0's 32 and the top's 106 is release 1.0's 107, the
same mutants in the draw over release 1.1's RTL, whose wrappers and their scan enable changed the
numbering (31: the completion's
error bit; 106: ``stage1_valid`` stuck at 1 in the logic of ``stage2_time``, at line 435 of
``rtl/mce_tracker.sv``, which was line 433). runs/mutants.rst gives the argument for each; the bench
is locked for this release, so no new test answers them.

Sign-off's notes, on what its checks read only in part, are those of release 1.0 (below); the slice's
drc again ran on 36 of its 169 windows.

Release 1.0.1 still builds
~~~~~~~~~~~~~~~~~~~~~~~~~~

Beside the release run, a fresh clone of release 1.0.1's commit 802dfb2 with an empty build folder
ran ``nice -n 10 make slice-views top-eco`` (101.5 minutes, exit status 0). The routed
``6_final.def`` of the slice has the MD5 sum 9530b5c546b0777e10f02e380ea4be33 and the top's
691b0adc75f5dc23175e2b1d399ac035, the sums recorded for release 1.0.1 below.

Closing guide
~~~~~~~~~~~~~

The machine's closing guide was corrected after this build's inputs were fixed: a partition's
timing view is to be written for each corner in a session of its own, since with several corners
loaded the fast view gets the slow delays. Both levels' Liberty views are already written so
(``slice_view`` in ``flow/slice.mk``, the top's Liberty rule in ``flow/handoff.mk``, each with
``CORNERS`` holding one corner). Only the hand-off SDC's session loads all three corners, for the
reference register (release 1.0.1, corner order, below).

Corner order on release 1.1's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0.1 measured the reference register's offset at the slice only (corner order, below). After
release 1.1, ``scripts/corner_order_probe.sh`` was extended to both levels and both modes
(``PROBE_LEVEL``, ``PROBE_MODE``) and run on this build (slice-route-13, top-route-8; the sums
above). It reads the reference register of each clock from the committed hand-off SDC, times seven
sessions (each corner alone, the three corners in three orders, and SS with FF, the pair that the
flow's own stages load) and writes every register's rising clock arrival; then
``scripts/corner_order_combine.py`` ranks the registers on the arrivals of the one-corner sessions,
as sign-off's ``at_mean_arrival`` ranks them within one session. No view or constraint changed.

The committed register's largest offset from the mean, each corner timed alone, against the best
register on the same arrivals:

============ ===== ===================================== ======================= ===================
level        clock hand-off SDC's register               offset SS / TT / FF     best register's
                                                         (ps), worst             worst (ps)
============ ===== ===================================== ======================= ===================
slice, func  clk   ``u_translate.header_addr[15]``       -0.02 / -0.13 / -0.42   0.21
slice, shift clk   ``u_tracker.done[187]``               +0.04 / +0.08 / -0.02   0.05
top, func    clk   ``u_read_hold.gen_slot[5].hdr_q[3]``  +0.59 / -0.19 / -0.54   0.59 (the same)
top, func    pclk  ``u_apb_bridge.access_wdata[10]``     -0.05 / +0.03 / +0.07   0.07
top, shift   clk   ``u_window.mem_write_data[0]``        -0.24 / +0.50 / +0.98   0.21
top, shift   pclk  ``u_apb_bridge.access_wdata[10]``     -0.05 / +0.03 / +0.07   0.07
============ ===== ===================================== ======================= ===================

Choosing the register in a session with three corners loaded costs at most 0.98 ps of port budget
(the top's clk in shift, whose budgets are 400 and 4,500 ps). The hand-off SDCs are kept as they
are, and the open item on the top's offset is closed by this measurement. In the shift mode the
timer finds an upright active edge at 2,371 of the slice's 7,865 registers and 2,336 of the top's
6,805, so the mean there is over those; this is how sign-off's helper counts them and was not
looked into further.

The same sessions give each corner's worst slack. A corner timed first, or alone, gives sign-off's
figures (slice setup +19.44 ps at SS and hold +8.01 ps at FF; top +28.61 and +8.00 ps). A corner
loaded after another is timed differently, in both directions:

=============================== ====================== ======================
session (corners in order)      slice func (ps)        top func (ps)
=============================== ====================== ======================
SS alone: setup at SS           +19.44                 +28.61
FF, TT, SS: setup at SS         -19.16                 -14.42
TT, SS, FF: setup at SS         +7.47                  +17.65
FF alone: hold at FF            +8.01                  +8.00
SS, FF (the flow's): hold at FF +6.34                  +4.87
SS, TT, FF: hold at FF          +6.34                  +4.87
=============================== ====================== ======================

The mean clock arrival at FF is 5.9 ps (slice) and 10.4 ps (top) earlier with SS loaded first. The
flow's stages load SS and then FF, so their SS figures are sign-off's and their FF hold is 1.7 ps
(slice) and 3.1 ps (top) worse than sign-off's: the flow's hold repair works on a pessimistic view
at this build, which costs some hold buffers and hides no miss. The shift mode shows the same
(top hold at FF +8.00 alone, +4.87 after SS). The probe fails on a references file that names a
register without arrivals, on an arrivals file without rows, and on a mode without constraints.

Release 1.0.1
-------------

Release 1.0.1 is commit 802dfb2. It has the layout of release 1.0 and replaces it for the hand-off
views. From a fresh clone of that commit with an empty build folder, ``make signoff`` ran once, in
one go, and then ``signoff run --release`` ran on both levels against that build.

Why 1.0 was replaced
~~~~~~~~~~~~~~~~~~~~

A second clean build of release 1.0, on a machine of the same kind, came out with the same layout
and the same figures, but the slice's ``rebuilt`` check failed, so the top's ``levels`` failed with
it:

.. code-block:: text

   SIGNOFF FAIL mce_slice (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The whole difference was the order of the SRAM derates in ``mce_slice_func.sdc`` and
``mce_slice_shift.sdc``. The timer's ``write_sdc`` walks its library cell derates in a map keyed by
the cell's address (OpenSTA's ``WriteSdc::writeDeratings`` over ``Sdc::cell_derating_factors_``, a
``std::map<const LibertyCell*, ...>``), and the addresses change from one session to the next. The
writing session loads SS, TT and FF, and each corner reads the SRAMs' typical Liberty again (the timer
warns ``STA-1140 library fakeram7_256x34 already exists``), so ``*/fakeram*`` in the source
constraints matched three copies of each SRAM cell and the file held each pair of derates three
times, nine pairs in the slice and three in the top. In the failing build one of the 256x34's three
pairs had moved:

.. code-block:: text

   6345a6346,6347
   > set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x34/fakeram7_256x34}]
   > set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x34/fakeram7_256x34}]
   6350,6351d6351
   < set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x34/fakeram7_256x34}]
   < set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x34/fakeram7_256x34}]

The top's three pairs are identical lines, so its order could not show.

The release 1.0 form named the library, ``[get_lib_cells {fakeram7_256x34/fakeram7_256x34}]``. A
chip team's timer resolves it only where its SRAM library has exactly that name. We read the slice's
SDC in sta with the SS libraries alone (``scripts/handoff_sdc_probe.tcl`` on the slice's netlist
from the release build before its ECO round, without parasitics, so the figures serve only the
comparison). We also read it with the three SRAM libraries renamed ``..._ss0p63v100c``. The 256x34's
clock to ``rd_out`` arc came out as follows:

=================================== =========== ======================== ===================
SRAM library names                  SDC         warnings                 arc delay
=================================== =========== ======================== ===================
as in the kit                       release 1.0 none                     239.80 ps
as in the kit                       1.0.1       none                     239.80 ps
renamed                             release 1.0 18 of ``STA-0353``       228.90 ps
renamed                             1.0.1       none                     239.80 ps
renamed                             no derates  none                     228.90 ps
=================================== =========== ======================== ===================

With the old form and a renamed library, the SRAMs lose their extra 5% and keep only the global 5%.

The fix
~~~~~~~

``flow/common/write_constraints.tcl`` now takes the timer's output and writes each library cell
derate once for each setting and cell name, sorted, with the library left open:

.. code-block:: text

   set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {*/fakeram7_256x34}]
   set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {*/fakeram7_256x34}]

It stops if two copies of a cell carry different values, or if a line names library cells in any
other form. The slice's files now hold three pairs and the top's one. The committed SDCs of both
levels were written by the new writer's code from release 1.0's files, and the release build's
``rebuilt`` check found them equal to the views it wrote from the databases.

The other sections of ``write_sdc`` that follow addresses are pin clock uncertainty, net and instance
derates, voltages, minimum pulse widths, latch borrow limits and capacitance limits (OpenSTA's
``WriteSdc.cc``, read in full in one 2025 copy and mostly in a 2026 copy). None of them occurs in
these files. Exceptions are sorted, and ties fall back to address order only between exceptions with
the same points, which these files do not have. ``write_timing_model`` walks clock edges and output
pins in address order, and ``write_abstract_lef`` walks the obstruction layers so. Each Liberty view
is written in a session with one corner, and the LEF's layers come from one page of the database, so
neither showed a difference in the runs below. Both are still exposed in principle.

Repeat check
~~~~~~~~~~~~

``scripts/handoff_repeat.sh`` writes every committed text view again from the final databases, in
sessions of its own. It writes each view twice as ``make handoff`` does, and once with the Liberty
files of each corner read in reverse order (``flow/common/reverse_libraries.tcl``). It compares the
copies with each other and the first with the built view. On the release build (21.5 minutes,
two views at a time), every SDC, the top's three Liberty views and both levels' LEF came out equal
in all three sessions, and so did the slice's Liberty written twice in the flow's order. The slice's
Liberty written with the files reversed did not:

.. code-block:: text

   equal      build/handoff_repeat/reversed/mce_slice_func.sdc
   equal      build/handoff_repeat/reversed/mce_top_func.sdc
   equal      build/handoff_repeat/reversed/mce_top_SS.lib
   DIFFERENT  build/handoff_repeat/reversed/mce_slice_slow.lib
   5c5
   <   capacitive_load_unit (1,fF);
   ---
   >   capacitive_load_unit (1,pF);
   handoff_repeat: 3 different

Reversed, the first file that the session reads is an SRAM's typical Liberty, and the timing model
takes that library's units (ns, pF, uA) and its nominal conditions (25 C, 0.70 V). Its numbers
change too, so it is a different model and not just other units. For example, the hold value of
``bc_in_valid`` is 147.2 ps in one file and -3.50 ns in the other, and its capacitance 2.97 fF and
2.00 pF. The top's views did not show this, because reversed its first file is the slice's own
Liberty, which has the units of the standard cells. A probe that reversed the files and then moved
the standard cell libraries to the front gave the built slow and fast views byte for byte. So the
writer depends on which library comes first, and the flow always puts the standard cells first.
Every build writes the same Liberty, but the writer does not fix that order itself. The check stays
in with this miss listed. The fix, which reads the standard cell libraries first in the view writers
whatever order they are given in, changes a build input and is left to the next release.

With ``--fault`` it writes the slice's functional SDC with release 1.0's writer
(``tests/cases/handoff/write_constraints_1_0.tcl``) and fails:

.. code-block:: text

   DIFFERENT  build/handoff_repeat.fault/second/mce_slice_func.sdc
   6352,6353d6351
   < set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
   DIFFERENT  build/handoff_repeat.fault/reversed/mce_slice_func.sdc
   6337a6338,6339
   > set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_32x46/fakeram_32x46}]
   handoff_repeat: 2 different

The old writer changed its order even between two sessions with the same inputs.

Corner order
~~~~~~~~~~~~

The repeat check keeps the corners in the order SS, TT, FF, because their order changes the file.
A first draft of the check also reversed the corners. The slice's ``-reference_pin`` then moved
from ``u_line_buffer.g_header[40].stored[3]$_DFF_P_/CLK`` to ``g_header[34].stored[29]``, and
nothing else in the file changed. ``scripts/corner_order_probe.sh`` measures the slice's mean clock
arrival in sessions with each corner alone and with three corners in three orders:

=================== ========== ========== ========== ====================================
corners, in order   SS (ps)    TT (ps)    FF (ps)    reference register
=================== ========== ========== ========== ====================================
SS alone            226.28                           ``g_header[25].stored[40]``
TT alone                       182.94                ``g_header[46].stored[37]``
FF alone                                  160.31     ``g_header[22].stored[36]``
SS, TT, FF          226.28     180.62     155.44     ``g_header[40].stored[3]``
TT, SS, FF          229.53     182.94     157.36     ``g_header[50].stored[3]``
FF, TT, SS          234.33     186.53     160.31     ``g_header[34].stored[29]``
=================== ========== ========== ========== ====================================

The first corner of a session matches its session alone, and the others move by up to 8 ps. This is
the timer's behaviour with several corners loaded. It is the same effect that the slice's views
avoid by writing each corner in a session of its own. The hand-off SDC's register is therefore the
one nearest the mean at SS. At TT and FF it is chosen on arrivals 2.3 and 4.9 ps off. With
``PROBE_REFERENCE`` set to it, the same probe puts it +0.02, -0.25 and -0.54 ps from the mean at SS, TT
and FF, each corner timed alone. The top's register was not measured here (it was after release
1.1: corner order on release 1.1's layout, above). The release leaves this open,
because choosing the register from one-corner sessions changes the hand-off SDCs and the port paths
that a chip team times. The flow's own stages also load SS and FF together, so
their FF figures are likely off in the same way, which was not measured. Sign-off times each corner
on its own (its mean arrivals equal the one-corner figures above), and its hold check passes.

``make signoff`` in one go
~~~~~~~~~~~~~~~~~~~~~~~~~~

``time make signoff`` in a fresh clone of commit 802dfb2 with an empty build folder, on this machine
(15 cores, 47 GB, 8 threads for each flow stage), started at 14:21:26 UTC on 2026-12-24. Other runs
shared the machine for part of the time: CI on a clean clone (14:45 to 15:07), the repeat check and
the probes above, a build of release 1.0's commit at ``nice 10`` from 16:17, and the slice's release
run from 16:38. The times of the parts come from the stage stamps and the logs:

=============================== ==============================================================
part                            time
=============================== ==============================================================
slice, synthesis to GDS         40.5 min (global routing 7.9 min, detailed routing 19.9 min)
slice ECO round and views       13.6 min
top, synthesis to GDS           41.0 min (placement 9.7 min, detailed routing 17.3 min)
top ECO round                   12.8 min
hand-off views                  4.9 min
``signoff run``, slice          13.7 min (``-j 8``)
``signoff run``, top            52.8 min (``-j 8``)
own checks                      19.3 min
whole run                       198.6 min, exit status 0
=============================== ==============================================================

Verdicts, as ``scripts/signoff.sh`` printed them:

.. code-block:: text

   PASS  signoff_mce_slice
   PASS  signoff_mce_top
   PASS  floorplan-check-slice
   PASS  floorplan-check-top
   PASS  slice-utilization
   PASS  slvt-share
   PASS  flat-timing
   PASS  clock-skew
   PASS  scan-shift
   PASS  gate-latency
   0 failed

   SIGNOFF PASS mce_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS mce_top: 31 passed; not applicable: lock, frozen, antenna

``lock`` is not applicable here because the clone stands alone, with no copy of the specification's
limits beside it. The limits files in the clone are those of the working checkout, where the lock
compares equal. Release 1.0's runs counted it as passed, hence 30 and 32 there.

The twelve text views that ``make handoff`` wrote equal the committed copies under handoff/
(``cmp`` on each file, and sign-off's ``rebuilt`` at both levels). The slice's routed ``6_final.def``
has the MD5 sum 9530b5c546b0777e10f02e380ea4be33 and the top's 691b0adc75f5dc23175e2b1d399ac035. A
build of release 1.0's commit dff5850 in another fresh clone (``nice -n 10 make slice-views
top-eco``, 138.6 minutes beside the other runs, exit status 0) gave both levels the same sums, so
the layout is that of release 1.0 and release 1.0 still builds from its commit.

Every figure that sign-off and the own checks printed equals release 1.0's: slice setup +4.3 ps and
hold +7.9 ps, top setup +14.3 ps and hold +8.0 ps, flat func setup +6.7 ps and hold +3.3 ps, flat
shift +287.0 ps and +5.8 ps, insertion 561.8 / 458.4 / 404.5 ps and skew 84.7 / 78.1 / 74.8 ps over
69,758 sinks, slice 47.5 mW and top 399.5 mW, drop 0.47% and 1.65%, clock pin slew 41.6 ps
(slice) and 36.5 ps (top), slice utilization 59.3%, SLVT 10.3% / 8.7% / 10.1%, 69,799 scan flops
on 19 chains, latencies 10 and 7 cycles, 32 GB/s. The slice's sign-off gives its mean clock arrival
as 226.28, 182.94 and 160.31 ps at SS, TT and FF, the figures of the one-corner sessions above.

Release runs
~~~~~~~~~~~~

``signoff run signoff/mce_slice.toml --release -j 4 --out build/signoff/mce_slice.release`` started
at 16:38, once the slice's sign-off in ``make signoff`` had ended, beside the top's, and took 26.4
minutes:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1574 s
   SIGNOFF PASS mce_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``signoff run signoff/mce_top.toml --release -j 8 --out build/signoff/mce_top.release`` started at
17:27, once the top's sign-off in ``make signoff`` had ended, beside the own checks and the build of
release 1.0's commit, and took 51.0 minutes (drc 41.6 minutes of it):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1638 s
   PASS  drc          3 of 3 items passed, 2497 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 555 s
   SIGNOFF PASS mce_top: 31 passed; not applicable: lock, frozen, antenna

Sign-off's notes, on what its checks read only in part, are those of release 1.0 (below).

The commits after 802dfb2 change no input of the build: the repeat check's mending (the typical
corner's Liberty list passed as one word, and the corners kept in their order), the probes, and the
records.

The other two items
~~~~~~~~~~~~~~~~~~~

The KLayout cell-prefix call of the slice's GDS is defined once in ``flow/slice.mk``
(``slice_prefix_cells``), and ``slice-final`` and ``slice-eco`` both use it. The GDS and layout are
unchanged. The stage commands' text changed, so their stamps differ from release 1.0's.
``scripts/ci.sh`` still runs the slice's mutants at 8 jobs after the flows. That was left as it
stands, because a change to when or how widely the mutants run changes which proofs finish in
time.

Release 1.0
-----------

Release 1.0 is commit dff5850. Release 1.0.1 replaces it for the hand-off views (above). From a
fresh clone of that commit with an empty build folder, ``make signoff`` ran once, in one go, and then ``signoff run --release`` ran on both
levels against that build. Nothing was built or edited between the steps. The commit that records
this run changes only README.md, doc/integration.rst and files under runs/.

``make signoff`` in one go
~~~~~~~~~~~~~~~~~~~~~~~~~~

``time make signoff`` on this machine (15 cores, 47 GB, 8 threads for each flow stage), started at
01:29:52 UTC on 2026-12-24. Other sign-off runs shared the machine for part of the time (see below).
The times of the parts come from the stage stamps and the logs of the run:

=============================== ==============================================================
part                            time
=============================== ==============================================================
slice, synthesis to GDS         33.3 min (global routing 6.1 min, detailed routing 15.4 min)
slice ECO round and views       11.5 min
top, synthesis to GDS           37.8 min (placement 9.5 min, detailed routing 15.3 min)
top ECO round                   12.4 min
hand-off views                  4.2 min
``signoff run``, slice          12.2 min (``-j 8``)
``signoff run``, top            51.5 min (``-j 8``; drc 41.0 min of it)
own checks                      21.1 min
whole run                       184.1 min, exit status 0
=============================== ==============================================================

Verdicts, as ``scripts/signoff.sh`` printed them:

.. code-block:: text

   PASS  signoff_mce_slice
   PASS  signoff_mce_top
   PASS  floorplan-check-slice
   PASS  floorplan-check-top
   PASS  slice-utilization
   PASS  slvt-share
   PASS  flat-timing
   PASS  clock-skew
   PASS  scan-shift
   PASS  gate-latency
   0 failed

   SIGNOFF PASS mce_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mce_top: 32 passed; not applicable: frozen, antenna

The build reproduced the final runs: the routed slice's ``6_final.def`` and the top's
``6_final.def`` are byte for byte those of slice-route-11 and top-route-7 (equal MD5 sums), and
the twelve text views that ``make handoff`` wrote equal the committed copies under handoff/ (``cmp``
on each file; sign-off's ``rebuilt`` check also passes at both levels). Every figure that sign-off
and the own checks printed equals the one in the README:

=============================== ========================================================
figure                          this run
=============================== ========================================================
slice setup / hold              +4.3 ps at SS / +7.9 ps at FF
top setup / hold                +14.3 ps at SS / +8.0 ps at FF
flat func                       setup +6.7 ps at SS, hold +3.3 ps at FF
flat shift                      setup +287.0 ps at SS, hold +5.8 ps at FF
clock insertion / skew          561.8 / 84.7 ps at SS, 458.4 / 78.1 ps at TT, 404.5 / 74.8 ps
                                at FF, over 69,758 sinks
power                           slice 47.5 mW, top 399.5 mW
static drop, VDD / VSS           slice 0.45% / 0.47%, top 1.57% / 1.65%
clock pin slew at TT            slice 41.6 ps, top 36.5 ps
slice's mean clock arrival      226.3 ps at SS
slice utilization               59.3% of the 15,899 um2 core
SLVT share                      slice 10.3%, top's own logic 8.7%, whole 10.1%
scan                            19 chains, all 69,799 scan flops, shift passes
write / completion latency      10 / 7 cycles on the final netlists; 32 GB/s
=============================== ========================================================

Release runs
~~~~~~~~~~~~

``signoff run signoff/mce_slice.toml --release -j 4 --out build/signoff/mce_slice.release`` started
once the slice's sign-off in ``make signoff`` had ended, beside the top's, and took 24.8 minutes:

.. code-block:: text

   SIGNOFF PASS mce_slice: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/mce_top.toml --release -j 8 --out build/signoff/mce_top.release`` started once
the top's sign-off in ``make signoff`` had ended, beside the own checks, and took 54.4 minutes (drc
44.4 minutes of it):

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 598 s
   SIGNOFF PASS mce_top: 32 passed; not applicable: frozen, antenna

Earlier, while the build ran, the same command on the build folder of top-route-7 (``-j 4``, 83.2
minutes) gave ``SIGNOFF PASS mce_top: 32 passed; not applicable: frozen, antenna``.

What the checks read, and what they left out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's notes in these runs, which the release leaves as they are:

- drc runs the deck on sampled windows of 10 um: 36 of the slice's 169 and 331 of the top's 1,652.
  Four further draws on the slice after the release runs (``--only drc --seed 2`` to ``5``, 36
  windows each, 7.0 to 7.3 minutes each at ``-j 4``) passed; how far the draws overlap was not
  counted. The detailed
  router reported no violation on either level over the whole die.
- equiv and rtl compare with ``scan_en`` and ``test_mode`` at 0, and leave the scan outputs out; the
  scan path is checked by ``make scan-shift`` on the final netlists.
- lvs has no device deck in ASAP7: the GDS's metal and vias are traced to the cells' pins, and the
  SRAMs and, at the top, the slices' insides are taken as their LEF pins.
- Timing and power of paths through the SRAMs are estimates, since their views are typical only
  (10% OCV on them); power leaves out glitches, because the activity comes from a run without cell
  delays.
- crossings does not search the shift mode, and takes ``scan_in`` as listed with its reason.
- The mutant draws leave survivors with written reasons: three at the slice (3, 32, 96) and two at
  the top (9, 107) in this draw; runs/mutants.rst gives the argument for each.
