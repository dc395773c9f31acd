r54: the three-lane macro with the release 1.3 tree, first routed run
=====================================================================

Run r54 is ``make signoff`` of ``bugle_spmv`` from a clean checkout of
4a33bd5 (the flow of r53's trial t13) beside the locked files, with
``build/`` a link to an empty folder. It is the first routed run of the
settled tree and chain order, and it measures the hold that each class
loses between the repair stages and extraction (review row P4). It started
at 22:57 and its target ended at 01:20. The detailed route took 1 h 1 min on
twelve threads, with no violation, and the route ECO found no hold miss.

Flow
----

::

    [INFO FLW-0992] Clock leaves sized for 68 ps: 3 of 717 leaf drivers.
    [INFO FLW-0943] Scan links within a clock leaf: 9230 of 10018.
    [INFO RSZ-0032] Inserted 4739 hold buffers.                      (tree stage)
    [INFO RSZ-0032] Inserted 219 hold buffers.                       (global route)
    Route ECO start: setup -31.4 ps at slow, hold 2.1 ps at fast
    ECO end: setup 24.9 ps at slow, hold 3.0 ps at fast, 0 clock drivers and 93 cells to SLVT, 0 to LVT, 1 hold buffers, SLVT 11.8%

Sign-off
--------

``SIGNOFF FAIL`` with 28 checks passing and two failing, both by design of
this run: ``rebuilt`` (the eight committed Liberty views are release 1.2's,
and the new tree changes every clock arc, for example the ``clk`` pin's
capacitance from 6.814 to 7.209 fF at SS) and ``record`` (cell area 8,991.8
against 9,320.8 um2 and power 56.75 against 59.84 mW recorded from release
1.2). Slack (42 of 42), electrical, clocks, goals (hold at FF of 6 ps in
each mode), IR, DRC, LVS, equivalence, gate simulation, coverage and mutants
passed. Every project check passed: floorplan and scan, bit slices (in 53
columns with the pointer copies), clock figures at SS, FF and typical, the
shift simulation of every chain, four-state, the views check in ``func``
and ``shift`` at SS and FF, the flow's IR analysis against 2.5% and the hold
classes. The target exited 2 only for the two sign-off items.

Against release 1.2
-------------------

=============================================  ===================  ===================
figure                                         r49 (release 1.2)    r54
=============================================  ===================  ===================
setup slack at SS, before the swap ECO (flow)  -41.0 ps             -31.4 ps
setup slack at SS, sign-off                    +10.2 ps             +24.9 ps
hold slack at FF, func / shift                 +8.6 / +8.6 ps       +9.0 / +9.0 ps
hold buffers                                   7,744                4,958
  shift links                                  4,539                1,853
  functional                                   2,253                2,470
  SRAM inputs                                  952                  635
placed cells                                   67,180               64,097
wire                                           304,647 um           301,589 um
standard-cell power at the workload (TT)       27.87 mW             24.78 mW
  tree cells (internal and leakage)            4.21 mW              1.51 mW
  clock wires                                  0.90 mW              0.83 mW
  sink pins, switching                         2.44 mW              2.22 mW
  sink pins, registers' internal power         8.71 mW              8.72 mW
  hold buffers                                 0.47 mW              0.40 mW
  other logic                                  8.63 mW              8.54 mW
leakage of standard cells (TT)                 0.156 mW             0.151 mW
SLVT cells                                     7,524 (11.2%)        7,573 (11.8%)
IR drop, sign-off, worst rail                  0.57%                0.57%
IR drop, flow's vectorless at SS, VDD / VSS    1.80 / 1.76%         1.76 / 1.65%
port registers from the mean (sign-off)        26.1 ps              45.3 ps
port registers from the mean, SS (own)         21.1 ps              41.3 ps
insertion delay of ``clk``, SS                 150.5 to 312.3 ps    168.0 to 338.9 ps
insertion delay of ``clk``, FF                 97.7 to 197.1 ps     102.6 to 220.8 ps
clock slew at typical                          47.5 ps              33.7 ps
utilization, routed (cells and macros)         57.3%                55.8%
=============================================  ===================  ===================

Power is ``make power-breakdown`` on each run's sign-off outputs (r52 for
r49). The standard cells draw 11.1% less than release 1.2, almost all of it
in the tree's own cells, and the hold buffers take 0.07 mW less. The shift
links take 1,853 hold buffers against 4,539. Setup at sign-off gains 14.7 ps,
but the routed database still misses setup at SS by 31.4 ps before the swap
ECO, which then takes 93 cells to SLVT, so the SLVT count ends 49 cells
above release 1.2's. The worst path before the ECO is the pointer loop of
copy 2 (``pointer_q[10]`` to ``window_q[447]``): it launches at 292.9 ps
and captures at 249.3 ps, although the copy is clocked from a leaf of its
own window endpoints, because the window endpoints that miss are on other,
earlier leaves, and a select net of 72 loads (``place4100``) takes 75 ps
of wire (r56).

The port registers moved from 26.1 to 45.3 ps from the mean at sign-off,
against the 50 ps limit. The worst are the ``xld_`` capture registers on the
north edge between the lanes, whose leaf arrives about 41 ps after the mean
at SS, where BUFx12 leaves had given 21 ps.

Hold lost between repair and extraction (P4)
--------------------------------------------

``make hold-loss`` compares each endpoint's hold slack at FF, against the
flow's own uncertainty, after the tree stage's repair and after global
route's with the routed database and its SPEF. The rows count endpoints
that the stage left within 4 ps of its 8 ps target (under 12 ps of slack),
and in brackets those under 18 ps:

==========  ==========  =============  =============  =============
stage       class       endpoints      p99 loss       worst loss
==========  ==========  =============  =============  =============
tree        shift       4,921          1.89 ps        7.86 (9.64) ps
tree        functional  600            7.18 ps        7.85 (8.92) ps
tree        SRAM        81             5.02 ps        5.02 (10.31) ps
global      shift       4,361          2.34 ps        6.72 (9.67) ps
global      functional  391            7.55 ps        8.31 (10.82) ps
global      SRAM        1              4.34 ps        4.34 (10.84) ps
==========  ==========  =============  =============  =============

The worst endpoints after extraction stand 3.01 ps (shift), 3.23 ps
(functional) and 5.80 ps (SRAM) above the flow's targets, so no class used
all of its margin. The shift links lose less than the functional paths, but
both end at the same register clock pins, whose hold uncertainty the flow
cannot set per path, so they keep one margin, the larger loss of the two.
That is 8.31 ps near the target, about the present 8 ps. The SRAM inputs,
which global route repairs against 26 ps more uncertainty and the tree
stage against 18 ps more, lose at most 10.84 ps. These margins were not
changed in this session, and a second run must confirm whatever is set
from them.

Not checked
-----------

This build's views and figures were not committed, since the flow changed
again after it (r56). ``signoff run --release`` was not run.
