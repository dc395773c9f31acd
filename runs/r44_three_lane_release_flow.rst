r44: the three-lane macro with the flow of release 1.2
======================================================

Run r44 is ``make finish`` of ``bugle_spmv`` at 3885ff3 in a working
checkout, from synthesis on: core M5 straps every 2.7 um and 6 ps of parent
hold margin in the flow's hold uncertainty (SRAM clock pins 34 ps, 42 ps at
global route's repair). The views of release 1.2 were written on its routed
database with the views writer of 919fa51 and ae33575, and ``signoff run``
(with ``--record``) and the project's checks ran on it. It is not a clean
run; r49 is.

Flow
----

The tree's repair put in 7,464 hold buffers, against 3,818 in r39, at the
same setup (+40.3 ps) and hold (+7.3 ps against the flow's 16 ps). Global
routing had no overflow; M3 carried 32.4% and M5 8.2% of its tracks (31.1%
and 6.9% in r39), and its repair put in 280 hold buffers on the SRAM inputs
against their 42 ps. Detailed routing took 58 min 47 s on twelve threads
(24.8 GB) and ended with no violation::

    Route ECO start: setup -41.0 ps at slow, hold 0.5 ps at fast
    Route ECO end: no hold miss, database unchanged
    ECO end: setup 10.2 ps at slow, hold 2.6 ps at fast, 0 clock drivers and 33 cells to SLVT, 0 to LVT, 1 hold buffers, SLVT 11.2%

The flow's hold figures count against its own 16 ps, so +0.5 ps there is
+6.5 ps under sign-off's 10 ps.

Sign-off and checks
-------------------

``signoff run`` passed every check but ``rebuilt`` (release 1.1's views
were still committed) and ``record``, whose cell area and wire moved; both
goals of 6 ps of hold at FF passed. The views check's comparison passed in
``func`` and ``shift`` at SS and FF (pessimism 0.97 to 4.66 ps, worst at
``res_tvalid`` late fall), and hold inside the macro in the parent was
+8.534 ps in both modes, equal to the macro alone within 0.026 ps. That check
ran on the ``shift`` views written before ae33575, whose abstract check
failed on the missing ``scan_en`` pin; the ``shift`` views were then written
again with ae33575's writer and committed in c46d533 without a further check
in this build. The clean run r47 found them optimistic at two ``scan_out``
pins by up to 0.48 ps.

=============================  ===============  ===============
figure                         r39              r44
=============================  ===============  ===============
setup slack, SS                +22.7 ps         +10.2 ps
hold slack, FF, func / shift   +2.8 / +2.8 ps   +8.6 / +8.6 ps
hold buffers                   4,055            7,744
  SRAM inputs                  857              952
  functional                   1,825            2,253
  shift links                  1,373            4,539
placed cells                   63,492           67,180
wire                           298,097 um       304,647 um
power at the workload          59.6 mW          59.8 mW
IR drop, sign-off (VDD/VSS)    0.94 / 0.77%     0.57 / 0.47%
IR drop, flow's (VDD/VSS)      3.12 / 3.09%     1.80 / 1.76%
clock slew at typical          47.2 ps          47.5 ps
port registers from the mean   25.7 ps          26.1 ps
=============================  ===============  ===============

The shift links take most of the new hold buffers: at the tree they are
repaired against 24 ps (sign-off's 10, the parent's 6 and the flow's 8),
and a link between two flops of one leaf has almost no data delay. Setup
lost 12.5 ps, all in the aligner's pointer loop into ``window_q``, which the
swap ECO takes from -41.0 to +10.2 ps. The flow's worst IR node moved from
lane 0's channel to lane 0's multiplier west of its dictionary (x 22.7,
y 99.1 um).
