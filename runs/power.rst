Power at the sign-off workload
==============================

Sign-off computes power on the final netlist with its extracted wires, at the typical corner, with the
activity of a simulation of the workload run (``test=workload``, 7,421.6 ns at 1 GHz). The top counts
each slice instance at the slice's own sign-off figure, adds the window memory's estimate of 4.0 mW,
and adds the specification's SRAM estimates in the slice (8.0 mW for each line buffer half, 4.0 mW for
the tag table, 2.0 mW for the base table, 22.0 mW in all). No change in the design moves those
estimates. The tables below come from ``scripts/power_report.py``, which reads a sign-off run's
``power/instances.tsv``, its activity file and its report:

.. code-block:: text

   python3 scripts/power_report.py build/signoff/mce_slice --level slice
   python3 scripts/power_report.py build/signoff/mce_top --level top

Release 1.0.1
-------------

The figures are those of the sign-off run in the release build of release 1.0.1 (commit 802dfb2),
which equal release 1.0's.

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - eight slices, 47.50 mW each
     - 380.0
   * - top's own cells, the window SRAM's view included
     - 15.5
   * - window SRAM estimate
     - 4.0
   * - block
     - 399.5

One slice draws 47.50 mW, of which 22.0 mW are the SRAM estimates. The other 25.50 mW divide by kind
as follows.

.. code-block:: text

   kind                cells  dynamic  leakage  total
   SRAM views          4      11.01    0.516    11.53
   clock tree buffers  418    6.40     0.019    6.42
   flip-flops          7865   4.14     0.022    4.16
   repair buffers      9093   1.79     0.008    1.80
   clock gates         1008   0.76     0.045    0.80
   logic               16391  0.75     0.031    0.78

The top's own 15.53 mW divide as follows.

.. code-block:: text

   kind                cells  dynamic  leakage  total
   flip-flops          6895   4.47     0.019    4.49
   clock tree buffers  279    3.86     0.011    3.88
   SRAM views          1      2.71     0.129    2.84
   repair buffers      10039  2.18     0.008    2.19
   logic               15737  1.59     0.031    1.63
   clock gates         287    0.50     0.014    0.51

Repair buffers are the flow's hold, slew and placement buffers. Logic cells keep no unit name after
flat synthesis, so only flip-flops and clock gates can be split by unit.

SRAM accesses
~~~~~~~~~~~~~

Each SRAM view charges 1.345 pJ on every rising and every falling edge of its clock pin, with or
without an access (its Liberty gives ``internal_power`` on ``clk`` with no condition). That is 2.69 mW
a macro at 1 GHz, and it is what these views count. A real memory whose power follows its enable would
show much less of it, so most of the saving below is a saving against these views. The share of the
workload with ``ce_in`` high is the share of cycles with an access.

.. code-block:: text

   instance                           macro            ce_in  clock  internal  leakage  total
   u_line_buffer.u_line_high.u_macro  fakeram7_64x256  0.363  1.000  2.697     0.129    2.954
   u_line_buffer.u_line_low.u_macro   fakeram7_64x256  0.363  1.000  2.697     0.129    2.887
   u_tracker.u_tag_table.u_macro      fakeram7_256x34  0.238  1.000  2.699     0.129    2.842
   u_translate.u_base.u_macro         fakeram_32x46    0.182  1.000  2.695     0.129    2.847
   u_window_mem.u_macro (top)         fakeram7_256x32  0.674  1.000  2.699     0.129    2.837

Flip-flops that load a new value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ticks are rising clock edges at a flop's clock pin per flop and ns. A flop behind an open clock gate
ticks too. The last share is the output's toggles over the ticks, so it counts the ticks in which a
flop took a value other than the one it held.

.. code-block:: text

   slice          flops  flop mW  ticks  new value  gates  gate mW
   u_tracker      1818   2.32     1.00   1.1%       0      0.00
   u_line_buffer  4572   0.61     0.04   5.7%       917    0.57
   u_station      630    0.55     0.46   30.6%      32     0.11
   u_dn_write     586    0.33     0.21   37.6%      59     0.13
   u_translate    126    0.18     1.00   10.5%      0      0.00
   u_cfg          118    0.15     1.00   0.0%       0      0.00

   top            flops  flop mW  ticks  new value  gates  gate mW
   u_window       1373   1.75     1.00   1.4%       0      0.00
   u_up_write_in  2666   1.10     0.24   14.6%      140    0.21
   u_bcast_out    1174   1.05     0.38   38.3%      75     0.26
   u_read_hold    1029   0.21     0.16   0.9%       54     0.04
   u_apb_bridge   519    0.21     0.32   0.1%       18     0.01
   u_cpl_out      130    0.17     1.00   5.6%       0      0.00

The line buffer's header queue, the stations and the output registers are gated already. The
tracker's tag flags (busy, stale, done, error and lost for 256 tags) and the window's pending masks
tick in every cycle and load a new value in about one tick in a hundred.

Clock tree by level
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   slice level       cells  mW    cells used
   clk_pin           1      0.03  1 BUFx24_SL
   clk_stem          4      0.11  4 BUFx24_SL
   clk_root          13     0.32  13 BUFx24_SL
   clk_spine         49     0.81  49 BUFx16f_SL
   clk_tap           194    3.31  194 BUFx16f_SL
   clk_delay         4      0.02  4 BUFx4_SL
   clk_leaf          153    1.83  5 BUFx12_SL, 63 BUFx12f_SL, 85 BUFx8_SL
   gates and copies  1008   0.80  478 ICGx3_SL, 530 ICGx5_SL

   top level         cells  mW    cells used
   clk_trunk         5      0.09  5 BUFx16f_SL
   clk_h             4      0.08  4 BUFx16f_SL
   clk_column        4      0.06  4 BUFx16f_SL
   clk_slices        4      0.03  1 BUFx16f_SL, 3 BUFx4_SL
   clk_stem          2      0.05  2 BUFx24_SL
   clk_root          5      0.12  5 BUFx24_SL
   clk_spine         19     0.32  19 BUFx16f_SL
   clk_tap           74     1.25  74 BUFx16f_SL
   clk_leaf          153    1.87  99 BUFx12_SL, 18 BUFx12f_SL, 36 BUFx8_SL
   clkbuf            9      0.01  9 BUFx8_L (pclk)
   gates and copies  287    0.51  25 ICGx3_SL, 9 ICGx4_SL, 253 ICGx5_SL

The slice's taps drive the leaves and the 1,008 gate copies, six to a tap, so the tap level carries
more than half of the tree's power.

Levers
------

The target is 359.5 mW, 40.0 mW below release 1.0. Each slice milliwatt counts eight times. The
estimates below were made from the tables above before anything was built.

.. list-table::
   :header-rows: 1

   * - lever
     - estimate
     - built
   * - A clock gate in each slice SRAM wrapper, open in cycles with an access. The gate takes the place
       of the SRAM's leaf buffer. Saved per macro is 2.69 mW times the share of cycles without an
       access, less a gate's few microwatts.
     - 1.71 + 1.71 + 2.05 + 2.20 = 7.7 mW a slice, 61 mW for the block
     - yes
   * - The same gate on the top's window SRAM, which is accessed in 67% of cycles
     - 0.9 mW
     - no, small
   * - Enables on the tracker's tag flags, gated in groups of tags, so that the 1,280 flag flops tick
       only when a tag of their group changes
     - about 2 mW of flop power and some of the tap level a slice, about 16 mW for the block
     - no, the SRAM gates reach the target alone
   * - Enables on the window's pending masks and error flags in the top
     - about 1.5 mW
     - no
   * - Taps of the slice tree one size down (``BUFx12f`` for ``BUFx16f``)
     - about 1 mW a slice, with later arrivals that the top's tree must follow
     - no
   * - Leakage, by Vt swaps
     - under 0.5 mW a slice (leakage is 0.64 mW)
     - no

The SRAM gates alone are estimated to take the block to about 338 mW, 21 mW under the target, and they
move nothing but the SRAM clock pins and four leaves of the slice's tree. The other levers change
registers in the tracker and the window or the tree's upper levels, which touches timing that
release 1.0 closed with a few picoseconds to spare, so they are left for a later release.

First build with the SRAM gates (slice-route-12)
------------------------------------------------

The slice was built from the new RTL to the ECO round, and sign-off ran on it alone. Power came out
as estimated. The four SRAM views fell from 11.53 to 3.80 mW, each now charging only in its access
cycles, and the slice from 47.50 to 39.76 mW (7.74 mW less). With the top's own 15.5 mW and the
window's 4.0 mW estimate, eight such slices give a block of about 337.6 mW.

.. code-block:: text

   instance                           macro            ce_in  clock  internal  leakage  total
   u_line_buffer.u_line_high.u_macro  fakeram7_64x256  0.363  0.363  0.984     0.129    1.222
   u_line_buffer.u_line_low.u_macro   fakeram7_64x256  0.363  0.363  0.984     0.129    1.163
   u_tracker.u_tag_table.u_macro      fakeram7_256x34  0.238  0.238  0.650     0.129    0.784
   u_translate.u_base.u_macro         fakeram_32x46    0.182  0.182  0.494     0.129    0.627

The build did not close, for two reasons that had nothing to do with the gates themselves.

The new netlist placed differently, and the tree builder, which groups roots under stems by count
alone, put a root in the far west under a stem that stood among three roots in the east. That stem's
net spanned 90 um (44 fF and 3.4 kOhm in the extracted wires, against 10 to 12 fF for the other
stems), and the west root's registers came about 40 ps after the rest. The placement estimate had shown
that branch as early, so the stage's balancing did not see it. Once routed, the slice's registers
arrived from 231 to 316 ps at SS (late arrivals, 85 ps apart, where release 1.0.1's spread was 67.6 ps), and sign-off missed setup
on one output port and three tracker flags:

.. code-block:: text

   FAIL  slack  fail output_setup/func/SS: -0.028443 ns (at least 0), u_station.rt_out_lanes[2]$_SDFF_PN0_/QN to rt_out_lanes[2]
                fail setup/func/SS: -0.017124 ns (at least 0), u_dn_write.issued_tag[0]$_DFFE_PP_/QN to u_tracker.group_first[7][0]$_SDFF_PP0_/D

The stems now take groups of roots at most 70 um across (half perimeter), and a root left alone gets a
stem halfway between the pin buffer and itself. The slice then has six stems in place of four, and its
leaves at global route spread from 222 to 260 ps (median 242) in place of 240 to 307 ps (median 265).

The same tree put a root buffer, a stem and a delay buffer in the first row under the east line
buffer half, and the static drop on VSS reached 20.2 mV (2.9%) against the slice's 1%:

.. code-block:: text

   FAIL  ir  fail drop/VSS: 2.8929 % (at most 1), 20.2 mV at clk_root_418 (100.17, 78.3)

The grid's straps stop 2 um short of each SRAM, so the ground rail at y = 78.3 um, which lies 2.05 um
under the SRAM, has no via between x = 88 and 127 um and is fed along the rail from the west. In
release 1.0.1 only fillers and small cells stood there, at 1.3 mV. Tree cells now keep 2.7 um off
the SRAMs, which puts them two rows further down. The rail itself is unchanged, since a change to the
grid would start the slice again from the floorplan.

Release 1.1 build (slice-route-13, top-route-8)
-----------------------------------------------

The second build has the two tree fixes above and the ECO's second round (runs/eco.rst, second
round). The slice's sign-off passes, with 39.81 mW (release 1.0.1: 47.50 mW), setup +19.4 ps at SS
and hold +8.0 ps at FF:

.. code-block:: text

   SIGNOFF PASS mce_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   power_mw=39.809 setup_slack_ns=0.019436 hold_slack_ns=0.008011

By kind, against release 1.0.1 (mW):

.. code-block:: text

   kind                cells  release 1.0.1  slice-route-13  change
   SRAM views          4      11.53           3.80           -7.73
   clock tree buffers  428    6.42            6.76           +0.34   (418 cells in 1.0.1)
   flip-flops          7865   4.16            3.91           -0.25
   repair buffers      9307   1.80            1.74           -0.06
   clock gates         1063   0.80            0.86           +0.06   (1,008 in 1.0.1)
   logic               16311  0.78            0.74           -0.04
   SRAM estimates             22.00           22.00           0
   slice                      47.50           39.81          -7.69

The SRAM gates saved what was estimated (7.7 mW). The tree grew by the four SRAM gates' own leaves,
two stems and a delay buffer, and its power by 0.34 mW. The flops' share fell by 0.25 mW, which was
not analysed further. The clock pin slew at TT is 55.8 ps (release 1.0.1: 41.6 ps; limit 60 ps), and
static drop is 0.39% on VDD and 0.58% on VSS.

The workload's accesses set this saving: a workload that reads and writes the line buffer in more
cycles opens its gates more often, and a memory whose own power follows its enable would show less
of the saving than these views, which charge every clock edge.

The top on the slice's views (top-route-8) gives SIGNOFF PASS with 338.02 mW for the block, against
the goal of 359.5 mW (15.4% under release 1.0.1's 399.5 mW), setup +28.6 ps and hold +8.0 ps:

.. code-block:: text

   SIGNOFF PASS mce_top: 31 passed; not applicable: frozen, antenna, record
   goals power_mw | 338.02 (at most 359.5)

.. list-table::
   :header-rows: 1

   * - part
     - release 1.0.1 (mW)
     - top-route-8 (mW)
   * - eight slices
     - 380.0 (47.50 each)
     - 318.5 (39.81 each)
   * - top's own cells, the window SRAM's view included
     - 15.5
     - 15.5
   * - window SRAM estimate
     - 4.0
     - 4.0
   * - block
     - 399.5
     - 338.0

The top's own cells are unchanged in kind (flip-flops 4.51, tree 3.89, window view 2.84, repair
buffers 2.24, logic 1.56, clock gates 0.52 mW): the top's RTL did not change, and its window SRAM
keeps its free clock (67% of cycles access it, about 0.9 mW to gain).

Release 1.1 (commit 0967272) was then built in one go from a fresh clone, with the same layout as
this build at both levels, and its sign-off and release runs gave the same power: 39.809 mW for the
slice and 338.02 mW for the block (runs/release.rst, release 1.1).
