r53: tree, chain order and pointer clock trials
===============================================

Run r53 takes the placed databases of the release 1.2 builds (r49 and r50)
through the tree stage again with the changes that r52 and the review rows
P1 to P4 point to, each as a flow variant of its own, and judges them at the
tree and at global route. Trials t4 and t7 to t9 at three lanes start from a
placement of their own with the pointer column (below), which the floorplan
check passes (aligner 7.7% outside its region, the most) and the bit-slice
check passes with 3,768 registers in 53 columns. Power is ``make
power-breakdown`` on the tree stage's database with placement parasitics and
the sign-off activity of r49 or r50, so it is an estimate to compare
variants, not a sign-off figure. Clock slew and port registers were read by
``make clock-figures`` with ``CLOCK_GLOBAL_ROUTE=1``, which times the tree on
its own global route. On r49's tree that read 63.0 ps of slew and 26.4 ps
from the mean at SS, where the routed r49 gave 59.0 and 21.1 ps.

Chain order
-----------

In r49's routed database the links between two flops of one clock leaf
(4,080) took 328 hold buffers, and the links between leaves (5,938) took
4,617. A link within a leaf has almost no skew, and a link between leaves
misses hold wherever it captures later than it launches. The chains were
placed in 5.4 um snake rows, which cross leaves at most links.
``flow/scan_order.tcl`` stitches them again after the tree, leaf by leaf:

::

    [INFO FLW-0943] Scan links within a clock leaf: 8961 of 10018.   (t1)
    [INFO RSZ-0032] Inserted 4257 hold buffers.                       (t1, was 7464)

Tree
----

The release 1.2 tree is BUFx12 alone, 605 leaves of up to 12 sinks within
30 um at three lanes. Its cells drew 4.2 mW of internal power (r52).

=====  ==============================================  ======  ==========  ============  ===================  =======
trial  tree and chains                                 leaves  tree cells  std. cells    hold buffers         setup
                                                                (mW)        (mW)          (shift / func. /     (ps)
                                                                                          SRAM)
=====  ==============================================  ======  ==========  ============  ===================  =======
r49    BUFx12, 12 sinks, 30 um, placed order           605     4.21        27.89         4,429 / 2,205 / 830  +40.3
t1     as r49, chains by leaf                          605     4.21        27.76         1,287 / 2,137 / 833  +40.3
t2     BUFx6f leaves, 20 sinks, 40 um, by leaf         363     1.48        24.69         1,751 / 2,214 / 800  +40.4
t3     BUFx4f leaves, 16 sinks, 30 um, by leaf         455     1.40        24.77         1,728 / 2,367 / 923  +26.3
t7     BUFx6f, 20 sinks, 30 um, pointer column and     428     1.50        24.75         1,791 / 2,360 / 663  +41.9
       clocks, leaves sized, by leaf
t8     t7 with the leaf sizing read as described       428     1.51        24.75         1,786 / 2,354 / 663  +41.9
=====  ==============================================  ======  ==========  ============  ===================  =======

The tree cells' internal power falls by two thirds with BUFx6f or BUFx4f
leaves (BUFx8 and BUFx12 above them). BUFx4f leaves cost 14 ps of setup at
the tree, so BUFx6f was kept. The weaker leaves and larger clusters add about
500 shift-link hold buffers against t1, because a 20-sink leaf spreads its
sinks' arrivals more, and still leave 1,786 of them after the tree, against
4,429.

Trial t2 put the ``xld_`` capture registers 65.1 ps from the mean arrival
under the platform's placement estimate (102 ps of slew at SS on their
leaf), and t6 (t2 within 30 um) 51.5 ps, against the 50 ps limit. Trial t7
sized each leaf driver up until its sinks read at most 60 ps at SS. With the
tree's M5 estimate only three leaves were sized, and on its global route t7
still read 121.3 ps of slew at SS and 43.4 ps from the mean. The M5 estimate
read 54.8 ps on the leaf that global routing put at 121 ps, while the
platform's clock wire estimate read 121 ps there and 63.7 ps on r49's tree.
``flow/clock_leaves.tcl`` therefore reads the platform's estimate. It also
missed leaves that drive one of the tree builder's dummy loads until t8.
In t8 the worst leaves were the three that carried an SRAM clock pin, joined
to the leaf of the nearest register, whose driver stood up to 30 um away:
76.2 ps at SS and 66.6 ps at typical on the global route, over the 60 ps
limit, with the driver already at BUFx16f. Joined to the leaf whose driver
stood nearest (t9), the SRAM pins were still 12 to 23 um from it in the
north row. Sizing the leaves on the tree's own global route (t12) read them
under 68 ps before the tree stage's hold repair, but the xld_ capture leaf,
which carried lane 0's x window, read 98.5 ps at SS and 65.4 ps at typical
on the global route after it. The SRAM pin stands in its channel, and on a
shared leaf its branch is long whichever leaf it joins. In t13 each SRAM gets
a BUFx6f of its own beside its pin, driven from the parent net of the
nearest leaf, so it keeps the leaf's number of tree levels:

=====  =========================================  ==========  ==========  ===============
trial  SRAM clock pins and leaf sizing            slew SS     slew TT     port registers
                                                  (ps)        (ps)        from mean, SS
=====  =========================================  ==========  ==========  ===============
r49    on the nearest register's leaf             63.0        --          26.4
t8     as r49, sized on the platform estimate     76.2        66.6        40.6
t9     on the leaf with the nearest driver        71.0        57.3        45.1
t12    as t9, sized on the global route           98.5        65.4        42.0
t13    own driver beside each SRAM                48.4        35.5        42.0
t13    four lanes                                 59.0        45.4        46.6
=====  =========================================  ==========  ==========  ===============

All figures of this table are on the tree's global route. The four-lane
macro's worst port register in t13 is the last flop of chain 5, a result FIFO
entry whose gated clock arrives 47 ps before the mean. The chain order now
starts and ends each chain on the leaf nearest the chain's mean arrival in
its first and last run of leaves. That change was not run before the first
routed run.

Pointer loop
------------

Each pointer copy's flops stood together 19 to 31 um east of the window
columns and were clocked from their own leaves, which shared only the second
level of the tree with the window flops (r24). Trial t5 joined each copy to
the leaf of its worst window endpoints without moving it, and t4 also placed
the copies as short columns beside beat 0 (``BUGLE_POINTER_COLUMN``, as at
four lanes). Setup at global route, before and after its repair:

=====  ========================================  ============  ===========
trial  pointer copies                            before (ps)   after (ps)
=====  ========================================  ============  ===========
r49    placed by the placer, own leaves          -22.8         +1.6
t5     placed by the placer, window's leaves     -36.7         +1.4
t4     columns beside beat 0, window's leaves    -10.4         +3.7
t7     as t4, with the new tree                  -8.0          +9.7
=====  ========================================  ============  ===========

Clocked from a window leaf without moving, each copy's clock came through a
long leaf wire and launched later, so t5 lost 14 ps. Placed beside beat 0,
the copies gain 12 to 15 ps at global route, and the worst path after repair
leaves the loop (``u_tree/u_low/align_q`` in t7).

Four lanes
----------

At four lanes t1 took the tree stage's hold buffers from 7,133 to 4,236
(shift links 3,986 to 1,130), and t8 gave 25.92 mW of standard-cell power
against 29.51 mW on r50's tree, with 4,853 hold buffers (1,543 / 2,479 /
831) and +29.9 ps of setup against +32.8 ps. In t13 the tree stage inserted
4,588 hold buffers at four lanes and 4,738 at three.

Not checked
-----------

No trial was routed. Power here has placement parasitics and the release
builds' activity, and the clock figures rest on global route, so both stay
estimates until the first routed run of the settled tree.
