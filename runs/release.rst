Release 1.0
===========

Release 1.0 is commit dff5850 (git tag ``v1.0``). From a fresh clone of that commit with an empty
build folder, ``make signoff`` ran once, in one go, and then ``signoff run --release`` ran on both
levels against that build. Nothing was built or edited between the steps. The commit that records
this run changes only README.md, doc/integration.rst and files under runs/.

``make signoff`` in one go
--------------------------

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
------------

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
--------------------------------------------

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
