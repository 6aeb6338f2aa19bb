# Shelton-MCE

Shelton-MCE is the multicast write engine of a CXL 3 memory switch, one per host port. A 64-byte host
write into the multicast window selects one of 32 groups and is broadcast to eight identical hardened
slices (`mce_slice`, instances `u_slice0` to `u_slice7`). Each targeted slice translates the address,
buffers the line and issues it to its downstream target. The top (`mce_top`) retires each write in
order once every targeted slice has reported, and returns one completion to the host. Reads to a
group are held until every earlier write to that group has retired. The engine is built in ASAP7 at
1.0 GHz with 33 SRAMs.

![Routed top: the top's own cells (orange) and window memory (brown) in the west strip, the eight slices' cells (light blue) and SRAMs (dark blue)](runs/pictures/mce_top_levels.png)

The routed top of run top-route-8 with the slices of slice-route-13 (588 x 277 um), drawn from both
databases (`make levels-picture`). The north row is mirrored, so the line-buffer SRAMs of both rows
face the centre channel, where the clock's H-tree runs. The top's own logic and the window memory fill
the 40 um strip on the west side.

## Status

Release 1.1 is the current release. It takes the block's power at the sign-off workload from
399.5 mW to 338.02 mW (goal 359.5 mW) at the same targets, outline, pins, function and latencies.
Its design change is a clock gate in each of the slice's four SRAM wrappers, open only in cycles with
an access (review rows PR1 to PR9 in doc/design_review.rst; choice and estimates in runs/power.rst),
with the slice's tree adapted to it (stems of at most 70 um, tree cells 2.7 um off the SRAMs) and a
second ECO round that sizes drivers on extracted wires (runs/eco.rst). Release 1.0.1 had the layout
of release 1.0 and replaced it for the hand-off views, whose SRAM derates release 1.0 wrote in an
order that changed from one build to the next (runs/release.rst).

| release | commit | date | what changed | signed off by |
|---|---|---|---|---|
| 1.0 | dff5850 | 2026-12-24 | first release | `make signoff` in one go from a fresh clone and `signoff run --release` on both levels (runs/release.rst, release 1.0) |
| 1.0.1 | 802dfb2 | 2026-12-24 | hand-off SDC written in a fixed order; layout and figures of 1.0 | the same on commit 802dfb2 (runs/release.rst, release 1.0.1) |
| 1.1 | 0967272 | 2026-12-25 | SRAM clock gates, slice tree stems of at most 70 um and a 2.7 um halo, ECO second round; block 338.0 mW | the same on commit 0967272 (runs/release.rst, release 1.1) |

A release is named by its commit in this list. Git tags do not travel with the branch, so none is
relied on.

From a fresh clone of commit 0967272 with an empty build folder, `make signoff` ran in one go in
198.7 minutes and passed: both levels to GDS with both ECO rounds, the hand-off views, `signoff run`
with SIGNOFF PASS on `mce_slice` and on `mce_top`, and every own check. `signoff run --release` then
gave SIGNOFF PASS on both levels of that build (runs/release.rst, release 1.1). Its routed
`6_final.def` at both levels is byte for byte that of runs slice-route-13 and top-route-8 (the
development build at commit 78f4d00, whose build files commit 0967272 keeps), and every figure that
it printed equals theirs, so the figures below for release 1.1 come from that release run and from
runs slice-route-13 and top-route-8 (runs/power.rst, runs/runs.rst). Those for releases 1.0 and 1.0.1
come from runs slice-route-11 and top-route-7 (runs/fifth_pass.rst, runs/runs.rst): release 1.0.1's
release run reproduced them, and a new build of its commit beside the 1.1 release run gave the same
`6_final.def` at both levels, so release 1.0.1 still builds from its commit. The earlier passes are recorded in
runs/first_signoff.rst, runs/second_pass.rst, runs/third_pass.rst and runs/clock_closure.rst.
Commits after 0967272 change records, documents and the corner-order probe (a script that no
build or check runs), so no build input and no figure of release 1.1.

RTL freeze is declared at commit 4d41a13, and coverage runs in CI from here on. A later RTL change
needs a reason from a report, a review or a failing test, recorded in runs/. The RTL has changed once
since, for release 1.1 in commit b46b68f: a clock gate in each of the slice's three SRAM wrapper kinds
and the scan enable that reaches it, for the reason in runs/power.rst (the SRAM views charge every
clock edge; the workload accesses them in 18 to 36% of cycles). The bench changed after the freeze, in commit cf25fd9, where three scoreboard faults found
at seeds outside the twelve runs were mended (runs/bench.rst).

| target | bound | releases 1.0 and 1.0.1 | release 1.1 | run of release 1.1 |
|---|---|---|---|---|
| power at the sign-off workload (TT) | at most 359.5 mW for release 1.1 (goal in signoff/mce_top.toml; 42.5 mW a slice) | block 399.5 mW, slice 47.50 mW | block 338.02 mW, slice 39.81 mW | top-route-8, slice-route-13 (sign-off) |
| slice power by kind | - | SRAM views 11.53, tree 6.42, flops 4.16, repair 1.80, gates 0.80, logic 0.78, SRAM estimates 22.0 mW | SRAM views 3.80, tree 6.76, flops 3.91, repair 1.74, gates 0.86, logic 0.74, SRAM estimates 22.0 mW | runs/power.rst |
| top's own power by kind | - | flops 4.49, tree 3.88, window view 2.84, repair 2.19, logic 1.63, gates 0.51 mW; window estimate 4.0 mW | flops 4.51, tree 3.89, window view 2.84, repair 2.24, logic 1.56, gates 0.52 mW; window estimate 4.0 mW | runs/power.rst |
| main clock, setup at SS | 1.0 GHz, slack at least 0 | slice +4.3 ps, top +14.3 ps, flat +6.7 ps | slice +19.4 ps, top +28.6 ps, flat +24.5 ps | sign-off; `make flat-timing` |
| hold at FF | slack at least 0 | slice +7.9 ps, top +8.0 ps, flat +3.3 ps | slice +8.0 ps, top +8.0 ps, flat +7.2 ps | the same |
| scan shift at 100 MHz | slack at least 0 | flat setup +287.0 ps, hold +5.8 ps; sign-off shift mode passes at both levels | flat setup +305.1 ps, hold +7.8 ps; sign-off shift mode passes at both levels | the same |
| clock insertion, pin to any flop or SRAM | at most 600 ps | 561.8 ps at SS, 458.4 ps at TT, 404.5 ps at FF | 558.1 ps at SS, 453.8 ps at TT, 399.5 ps at FF (gated SRAM clocks counted as sinks) | `make clock-skew` |
| clock skew across both levels | at most 100 ps | 84.7 ps at SS, 78.1 ps at TT, 74.8 ps at FF | 64.1 ps at SS, 56.3 ps at TT, 52.3 ps at FF | the same |
| slice's own tree | at most 250 ps at SS and 70 ps of spread (clock budget) | mean arrival 226.3 ps at SS, spread 67.6 ps | mean arrival at the port registers 225.6 ps at SS; spread 47.2 ps at SS in flat timing | sign-off clocks; `make clock-skew` |
| clock pin slew | at most 60 ps at TT | slice 41.6 ps, top passes | slice 55.8 ps, top 33.0 ps | sign-off clocks |
| port budgets: upstream 450 ps, downstream 400 ps, APB 45% | as stated | constrained as stated; sign-off's budget checks pass | the same | sign-off |
| starting utilization of a slice | 53% | 51.9% at the floorplan, 59.3% routed | 59.6% routed (the floorplan's figure not read again) | `make slice-utilization` |
| SLVT share | at most 25% of cells | 10.1% (top's own logic 8.7%) | 10.8% (slice 11.0%, top's own logic 8.8%) | `make slvt-share` |
| static drop | at most 3%, 1% in a slice and 2% in the top | slice 0.47% (VSS), top 1.65% (VSS) at the slices' feed points (bumps of 16 um every 43.2 um) | slice 0.58% (VSS), top 1.65% (VSS) at the same feed points | sign-off ir |
| write latency | at most 12 cycles | 10 cycles on the final netlists | 10 cycles on the final netlists | `make gate-latency` |
| completion latency | at most 10 cycles | 7 cycles on the final netlists | 7 cycles on the final netlists | the same |
| write throughput | at least 32.0 GB/s | 32.00 GB/s | 32.00 GB/s | bench, test=workload |
| scan chains | every flop on a chain, shift passes | 19 chains, all 69,799 scan flops, shift passes | 19 chains, all 69,799 scan flops, shift passes | `make scan-shift` |
| coverage | 90% of lines and branches | 100% at both levels, one exclusion at the top | 100% at both levels (slice 495 lines, 175 branches), one exclusion at the top | signoff coverage |

Closed:
- Specification (doc/specification.rst, with the clock budget), interface specification
  (doc/interface.rst), review table (doc/design_review.rst), protocol models
  (doc/protocol_models.rst, `make model`), bus plan (doc/bus_plan.rst) with the layers, stations and
  flat slacks of the final runs and the port budgets, and integration notes (doc/integration.rst).
- RTL of every unit with all 33 SRAMs, frozen at commit 4d41a13.
- Testbench: all twelve runs pass at both levels, on RTL and on the final netlists (sign-off gatesim
  at both levels), and 500 further random seeds pass on RTL. Coverage is 100% of lines and branches
  at both levels.
- Sign-off: `signoff run` gives SIGNOFF PASS on `mce_slice` (slice-route-13) and on `mce_top`
  (top-route-8), each run with `--record`, with signoff/pending empty; both levels' power goals
  (42.5 mW a slice, 359.5 mW the block) pass. Releases 1.0 and 1.0.1 signed off on slice-route-11
  and top-route-7.
- Releases 1.0 (commit dff5850), 1.0.1 (commit 802dfb2) and 1.1 (commit 0967272): each by `make
  signoff` in one go from a fresh clone, then `signoff run --release` with SIGNOFF PASS on both levels
  (runs/release.rst).
- Hand-off views come out the same from every build: `scripts/handoff_repeat.sh` writes the text
  views again in sessions of their own and with each corner's Liberty files in reverse order, and
  fails on release 1.0's SDC writer (`--fault`). On the release 1.1 development build all 42
  comparisons are equal, the slice's Liberty with reversed files among them, since the view writer
  now reads the kit's standard cells first (commit 69662bd); release 1.0.1's build missed on those.
- Flat timing of the top with all eight slices passes in both modes at SS and FF; clock insertion
  and skew pass at all three corners (`make flat-timing`, `make clock-skew`).
- Scan: own swap and stitch at both levels, 19 chains, shift simulated through every chain on the
  final netlists (`make scan-shift`).
- ECO round on both routed levels, in the chain (`make slice-eco`, `make top-eco`): setup, hold and
  slew repaired on extracted wires, with only the changed nets routed (runs/eco.rst,
  runs/fifth_pass.rst).
- Static drop passes at both levels (slice M6 pins 0.576 um every 5.4 um, top M7 every 5.4 um).
- Both levels routed to GDS with no router violation; LVS and DRC pass at both levels (the slice's
  GDS cells take the prefix mce_slice_, runs/gds_names.rst).
- Power: slice 39.81 mW, top 338.02 mW with the eight slices in release 1.1, against 47.5 mW and
  399.5 mW in releases 1.0 and 1.0.1 (sign-off power, typical corner, workload activity), under the
  goals of 42.5 and 359.5 mW that sign-off judges.
- Hand-off views from the final databases (`make handoff`); the text views (LEF, Liberty, SDC) are
  committed under handoff/ and sign-off's `rebuilt` check compares them with the views built again.
- Own scripts for the targets that sign-off does not measure: flat timing, clock insertion and skew,
  SLVT share, slice utilization, scan shift and gate-level latency, each with a planted fault under
  `[[fault]]` in signoff/mce_top.toml, all seen to fail on their faults.

Open in release 1.1:
- The saving rests on the SRAM views, which charge 1.345 pJ on every clock edge: a memory whose own
  power follows its enable would show less of it, and a workload with more line-buffer accesses
  opens the gates more often (review row PR7; runs/power.rst).
- The window SRAM at the top keeps its free clock (about 0.9 mW to gain), and the tracker's and the
  window's flops that tick in every cycle (4.1 mW at 1.0 to 1.4% new values) have no enables: levers
  weighed and left for a later release (runs/power.rst).
- The slice's clock pin slew at TT is 55.8 ps against the limit of 60 ps (release 1.0.1: 41.6 ps),
  the thinnest clock margin of the build.
- The grid's straps stop 2 um short of each slice SRAM, so the ground rail of the first row under
  the SRAMs has no via there; tree cells keep 2.7 um off the SRAMs to stay out of that row, and the
  grid itself was not changed.
- The ECO's second round has moved no clock pin in a build: its leaf moves were tried only on copies
  (runs/eco.rst, second round), and their effect on the slice's views was not measured.
- The mutant survivors are now numbered 3, 31 and 96 at the slice and 9 and 106 at the top: the
  RTL change of release 1.1 renumbered release 1.0's 32 (the completion's error bit) and 107
  (`stage1_valid` stuck at 1 in the logic of `stage2_time`), which are the same mutants; the bench is
  locked for this release, so no new test answers them.

Open, and left open by release 1.0.1:
- The top's ECO round leaves pin swaps, buffer removal and gate cloning out of its setup repair: with
  them, the repair stopped on GRT-0703 in the incremental global route, and which move causes it was
  not isolated (runs/fifth_pass.rst).
- Mutant survivors: three at the slice (3, 32, 96) and two at the top (9, 107) in release 1.0's
  numbering, each argued in runs/mutants.rst from reading and none answered by a test at the pins.
- The slice's clock-gate copies take the original gate's enable nets unbuffered; the ECO round
  buffers them afterwards, where the tree script could do it first.
- The thinnest port margins in flat timing: in release 1.0 the return lanes of slice 4 into the
  window (+20.5 ps of setup) and the dn links' hold (+3.3 ps at FF); in release 1.1 the dn links'
  setup (+49.6 ps, slice 3) and the lanes out of slice 4 (+53.6 ps) (doc/bus_plan.rst).
- What sign-off reads only in part, by its own notes (runs/release.rst): drc runs the deck on a fifth
  of the die's 10 um windows (36 of 169 at the slice, 331 of 1,652 at the top), lvs traces metal to
  pins with no device extraction, equivalence is compared in functional mode only, paths and power
  through the SRAMs are estimates from typical-only views, and power leaves out glitches.
- The hand-off SDC's port budgets count from the register nearest the mean clock arrival in one
  session with SS, TT and FF loaded, where the timer's TT and FF arrivals are off those of a
  session with that corner alone. Measured on release 1.1's layout at both levels and in both modes,
  each corner timed alone, the committed registers are at most 0.98 ps off the mean (the top's clk
  in shift; 0.59 ps in func), so the SDCs stay as they are. The flow's stages load SS and then FF:
  their SS figures equal sign-off's, and their FF hold is 1.7 ps (slice) and 3.1 ps (top) worse than
  sign-off's, a pessimistic view that hides no miss (runs/release.rst, corner order on release
  1.1's layout). A corner loaded after two others was seen 38 ps off in setup; the project's own
  timing checks and the Liberty views time one corner per session.
- The timer also writes Liberty clock edges and output pins, and the LEF's obstruction layers, in
  address order. No run has shown a difference, but the writers give no guarantee.
- scripts/ci.sh runs the slice's mutants at 8 jobs after the flows; it was left as it stands.

## Hand-off views

`make handoff` writes every view from the final routed databases of both levels into
build/handoff/ (doc/integration.rst gives their use). The text views are also committed under
handoff/, each with a first line naming its generator and runs; sign-off's `rebuilt` check compares
them with the views built again. The large views are built by the Makefile only.

| view | files | corner or mode | for | committed |
|---|---|---|---|---|
| GDS | `mce_top.gds` (eight slices merged in), `mce_slice.gds` | - | chip assembly and its DRC | no |
| LEF abstract | `mce_top.lef`, `mce_slice.lef` | - | placing the top in the chip, the slice in the top | yes |
| Liberty | `mce_top_SS.lib`, `_TT`, `_FF`; `mce_slice_SS.lib`, `_TT`, `_FF` | SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C | chip timing: SS setup, FF hold, TT power and clock slew | yes |
| Verilog netlist | `mce_top.v`, `mce_slice.v` | - | chip netlist and simulation | no |
| Verilog with supply pins | `mce_top_pg.v`, `mce_slice_pg.v` | - | chip LVS | no |
| SPEF | `mce_top_SS.spef`, `_TT`, `_FF`; `mce_slice_SS.spef`, `_TT`, `_FF` | each extraction corner of sign-off (one set of rules, three names) | flat chip timing, a slice copy with `read_spef -path u_sliceS` | no |
| SDC | `mce_top_func.sdc`, `mce_top_shift.sdc`, `mce_slice_func.sdc`, `mce_slice_shift.sdc` | func at 1.0 GHz, shift at 100 MHz | chip timing in each mode, as sign-off reads them | yes |

## Tools

The project needs the machine's `signoff` command, which is the sign-off, and OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with its slang front end, OpenROAD, KLayout, Verilator 5, Icarus
Verilog and rumur.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs, side by side:
- `signoff run --only lock,design,bench,coverage,mutants` on `mce_top` and on `mce_slice`. Failing checks listed in
  signoff/pending leave the verdict open, not failed.
- The slice's flow through placement (`make slice-place`), which stops on an unconstrained endpoint,
  a constraint that matches nothing, an illegal macro or an unconnected supply, then the floorplan and
  scan check on the placed slice and on its bad inputs (`make floorplan-check-slice
  floorplan-check-fault`), and `signoff run --early` on the placed slice.
- The top's synthesis with the slices as black boxes (`make top-synth-bb`) and, once the slice's
  views are written (`make slice-typ-view`), `signoff run --early` on it.
- The four-state reset check and its failing case (`bash scripts/xcheck.sh`).

Other targets:

| target | does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS with their ECO rounds (`slice-views`, `top-eco`), the hand-off views, then `signoff run` on both and the own checks; fails where any fails |
| `make slice-final`, `make slice-views` | the slice to GDS, and its LEF and Liberty for the slow, typical and fast corners |
| `make top-final` | the top to GDS on the routed slice's views |
| `make flat-timing`, `make clock-skew` | flat timing and clock insertion and skew across both levels, from the final netlists and SPEF |
| `make slvt-share`, `make slice-utilization` | SLVT share of the cells, and the slice's utilization |
| `make scan-shift`, `make gate-latency` | shift through every chain, and the workload's latencies, on the final netlists |
| `make slice-eco`, `make top-eco` | an ECO round on the routed database (flow/eco.mk); slice-views and sign-off take its output |
| `make handoff`, `make handoff-commit` | hand-off views of both levels from the final databases into build/handoff (doc/integration.rst), and the text views copied to handoff/ |
| `bash scripts/handoff_repeat.sh` | writes the text hand-off views again from the final databases, twice and with each corner's Liberty files reversed, and compares them; `--fault` runs release 1.0's SDC writer, which fails |
| `bash scripts/corner_order_probe.sh` | mean clock arrival, reference registers and worst slacks of one level (`PROBE_LEVEL`) in one mode (`PROBE_MODE`), with each corner alone, the corners in three orders and SS with FF; ranks the registers on the one-corner arrivals |
| `python3 scripts/bus_layers.py` | routed length of each bus by layer, from a level's final DEF (doc/bus_plan.rst) |
| `make levels-picture` | the picture above, from both levels' final databases |
| `make bump-sources` | writes signoff/mce_top.bumps.toml, the bump feed points of the top's drop run |
| `make pictures`, `make pictures-routed` | layout pictures of the placed and the routed levels |
| `make -f tb/tb.mk bench`, `make model` | the twelve bench runs locally, and the protocol models |

`make signoff` ran in one go from an empty build folder on commit 0967272 (release 1.1) in 198.7
minutes on this machine (15 cores, 8 threads a flow stage, with other runs beside it), most of it in
detailed routing, the two ECO rounds of each level and the top's sign-off run; `signoff run
--release` took 22.0 minutes on the slice and 45.9 minutes on the top (runs/release.rst, release
1.1). The repeat check of the hand-off views (`scripts/handoff_repeat.sh`, about 22 minutes) runs
outside `make signoff`.
