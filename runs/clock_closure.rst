Clock structure of both levels
==============================

The third pass missed the clock targets at both levels: 627.4 ps of insertion against 600 ps, skew
100.5 ps against 100 ps, and 145 ps of slew at 89 of the slice's 7,865 clock pins at TT against 60 ps.
The clock budget now stands in the specification's clock section. This record covers the trials that
led to the slice's tree of slice-route-9 and the top's trunk of top-route-5.

Cause in the slice
------------------

The slice's tree of slice-route-6 hung each header entry's gate one level below a hub, and the gate
drove five leaf buffers from its centroid. On the routed slice (read with its extraction, slow corner)
the gate nets were the slow ones: an entry's 69 flops lie all over the east half beside the read
multiplexers, so each gate net ran about 200 um over M4 and M5 to its five leaves, and the leaves
themselves spanned up to 40 x 55 um with 13 to 14 flops:

.. code-block:: text

   u_line_buffer.g_header[45].u_entry_gate.gclk  ICGx5   5 sinks  44.8 x 87.5 um  slew 177.0 ps
   clk_leaf_545_out                              BUFx12f 16 sinks 27.7 x 59.1 um  slew 147.8 ps
   clk_pin_592_out                               BUFx24  4 sinks  31.4 x 71.0 um  slew 183.2 ps

   clk_pin_592/Y (BUFx24)        26.8  ->  37.3
   clk_hub_589/Y (BUFx24)       106.6  -> 143.9   16 gates, 38.5 fF
   g_header[45] u_icg/GCLK       61.6  -> 205.5   slew 118.0
   clk_leaf_348/Y (BUFx12f)      79.9  -> 285.4
   g_header[45].stored[55]/CLK   11.1  -> 296.5

Leaves of at most 40 um below taps under the gate (slice-route-8) kept the gate's long net and added a
level, which explains the 259 to 391 ps found there on global-route wires.

Fix in the slice
----------------

Every leaf now hangs on one tree cut by place alone. A leaf holds at most 16 sinks within 36 um of
half perimeter; gated flops form such groups per gate, and each group gets a copy of its gate (same
enable and test inputs) at its centroid, which drives the flops directly. Above the leaves come taps
of 6, spines, roots and stems of 4, and the pin buffer. Nets above the leaves are held to M5 and M6 in
global routing. Equivalence treats copied gates as enables, so the netlist checks are unaffected.

Trials from the placed slice of slice-route-6, clock stage and global route on 8 threads; the mean
and leaf range are the builder's own figures (late arrival at the slow corner):

================================= ======== ======== ============ ================= ==============
trial                             copies   leaves   clock stage  global route      note
                                                    mean         leaves (median)
================================= ======== ======== ============ ================= ==============
slice-route-6 (hubs, gate nets)   0        541      199.7        216-253 (227)     slew 145 ps TT
span 50 um, fanouts 6/6/8         651      870      207.4        215-268 (248)
span 36 um, M5-M6 upper nets      942      1161     231.1        229-277 (249)
span 36 um, fanouts 6/4/4 + stem  942      1161     219.9        220-280 (253)     slice-route-9
================================= ======== ======== ============ ================= ==============

The routed slice-route-9 gives a mean insertion of 217.5 ps at the slow corner (214.6 ps in
slice-route-6), 177.3 ps at TT and 156.3 ps at FF. Its sign-off figures follow in runs/runs.rst.

The top's trunk
---------------

On top-route-4 the trunk and H-tree lay on M4 and M5 and reached the slice pins after 308 to 351 ps
(early and late, slow corner). A trial on the same placement with the nets above the leaves held to
M6 and M7 and a buffer every 120 um instead of 90 um reached them after 310 to 352 ps on global-route
wires: each stage took 36 to 40 ps instead of 30 to 38 ps, and there was one stage fewer. A stage's
delay is mostly its buffer's own, so the layer gains little, and the trunk's share is set by the
590 um from the corner. The top keeps the upper layers and the longer spacing, which use fewer cells.

Not run: a trial of BUFx24 trunk stages, and a tree for the top's own registers shaped to the tall
west strip (its leaves came 265 to 294 ps below the root at the clock stage, about 45 ps more than a
slice's).

Result
------

``make clock-skew`` on the extracted netlists of top-route-5 and slice-route-9:

.. code-block:: text

   CLOCK PASS slow: insertion 561.5 ps, skew 84.5 ps over 69758 sinks
   CLOCK PASS fast: insertion 404.0 ps, skew 74.5 ps over 69758 sinks
   CLOCK PASS typical: insertion 458.2 ps, skew 78.0 ps over 69758 sinks
   slow     top             6806     486.7     517.3      30.6
   slow     u_slice5        7869     494.1     561.5      67.4
   slow     u_slice7        7869     477.0     544.4      67.4

====================================== ==================== ===================
figure                                 top-route-4          top-route-5
                                       on slice-route-6     on slice-route-9
====================================== ==================== ===================
insertion at SS / TT / FF (ps)         627.4 / 518.3 / -    561.5 / 458.2 / 404.0
skew at SS / TT / FF (ps)              100.5 / 97.2 / 100.2 84.5 / 78.0 / 74.5
top's own registers at SS (ps)         581 to 627           486.7 to 517.3
slice clock pin slew at TT (ps)        145.2 (89 pins)      41.6 (none over)
top hold at FF, sign-off (ps)          -6.3 (27)            passes
flat hold at FF (ps)                   -37.2 (335)          -1.1 (24)
====================================== ==================== ===================

The gain in insertion comes from the top's side. The top's own tree no longer needed a delay buffer
(its mean came 10 ps before the slices' at the clock stage), so its registers now sit inside the
slices' range instead of after it, and the upstream inputs' hold, whose budget counts from the top's
mean, closed with it. The slices' own spread, 67.4 ps at SS and about 61 ps at FF, is the largest share
of the skew; the clock budget in the specification was revised to give it 70 ps once this run showed
it. Inside a slice one balancing delay buffer ahead of a stem came to 79 ps on the routed wires
against about 25 ps estimated; that branch sets the slice's latest sinks.

The top's new setup miss (-38.8 ps, slice 4's return lanes into the window) follows from the same
move: the window's registers are now clocked earlier than slice 4's launching registers.
