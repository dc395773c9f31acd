r08: partial blockage over the band, and per-layer routing capacity
===================================================================

Two ideas were tried beside the routed run r07, on the same three-lane
netlist (flow variant ``l3b``), and judged at placement, after the tree and
at global routing. Neither was kept. The scripts are in the history at commit
b5d5b3b (``flow/band_blockage.tcl``, ``flow/band_release.tcl``).

Band blockage
-------------

The plan keeps only the decoders and the gather logic in the band between the
macro rows, and the multipliers, tree, accumulator and FIFO east of the rows.
In r06 the timing-driven placer put 8,703 of those cells west of the rows'
east edge, most of the accumulator in the band. We put a partial blockage at
35% density over the band and over the gap between the north row's lanes,
made after the taps and removed before detailed placement.

The first attempt kept the blockages through detailed placement, which then
failed its own check on every tap and endcap under them::

    [WARNING DPL-0004] Placed in rows check failed (171).
    [ERROR DPL-0033] detailed placement checks failed.

With the blockages released before detailed placement:

=========================================  ======  =========
figure                                     r06     with band
=========================================  ======  =========
east units west of the rows                8,703   4,879
aligner and extractor cells outside        2,568   1,795
worst setup slack at placement (ps)        +93.3   +48.6
worst setup slack after the tree (ps)      +64.9   +23.8
hold buffers after the tree                4,433   3,922
=========================================  ======  =========

The blockage halves both region counts but does not close either, and it
costs 45 ps at placement. The worst path in both runs is the three-lane
tree's operand select (``u_tree/g_three.split_low`` to
``u_tree/u_low/align_q[0]``), and we did not trace why it lost the 45 ps.
With both region items open either way, we kept the timing margin.

Routing capacity
----------------

In r07 the detailed router's first pass left 19,747 violations, most of them
on M2 (5,946 end-of-line keep-outs, 4,680 rechecks, 1,572 shorts). We gave
global routing more room on M2 in its pre-route hook (0.5 on M2, 0.3 on M3,
0.2 above, against a flat 0.25), which the placer does not read. On the
band-blockage database the demand moved from M2 to M4 with no overflow:

=====  =================  =================
layer  demand, flat 0.25  demand, per layer
=====  =================  =================
M2     191,185            155,917
M3     222,174            216,889
M4      67,549             99,419
=====  =================  =================

Detailed routing was not run on it, so whether it shortens the router's
work is not known. It is not in the flow.
