r45: the four-lane macro with the flow of release 1.2
=====================================================

Run r45 is ``make spmv4-finish`` of ``bugle_spmv4`` at 3885ff3 in the
working checkout of r44, its detailed route after r44's, followed by the
views, ``signoff run --record`` and the project's checks as for r44. It is
not a clean run; r50 is.

The tree's repair put in 7,133 hold buffers (3,117 in r40) at +32.8 ps of
setup. Global routing had no overflow (M3 32.0%, M5 8.3%), and detailed
routing took 51 min 38 s (27.3 GB) with no violation::

    Route ECO start: setup 2.4 ps at slow, hold 2.9 ps at fast
    Route ECO end: no hold miss, database unchanged
    ECO end: setup 25.4 ps at slow, hold 3.3 ps at fast, 0 clock drivers and 64 cells to SLVT, 0 to LVT, 2 hold buffers, SLVT 11.5%

``signoff run`` passed every check but ``rebuilt``, and recorded its figures.
The views check's comparison passed in both modes and corners (pessimism
0.95 to 4.48 ps), and hold inside the macro in the parent was +10.861 ps in
both modes, equal to the macro alone. As in r44, that check ran on the
``shift`` views written before ae33575, and the ``shift`` views committed in
c46d533 were written again afterwards without a further check in this build;
the clean run r48 passed the check on them.

=============================  ===============  ===============
figure                         r40              r45
=============================  ===============  ===============
setup slack, SS                +28.7 ps         +25.4 ps
hold slack, FF, func / shift   +0.8 / +0.8 ps   +10.9 / +10.9 ps
hold buffers                   3,267            7,338
  SRAM inputs                  633              757
  functional                   2,042            2,478
  shift links                  592              4,103
placed cells                   72,416           76,487
wire                           352,845 um       362,353 um
power at the workload          71.8 mW          72.0 mW
IR drop, sign-off (VDD/VSS)    1.02 / 0.87%     0.57 / 0.58%
IR drop, flow's (VDD/VSS)      2.63 / 2.63%     1.78 / 1.76%
clock slew at typical          54.7 ps          51.0 ps
port registers from the mean   27.1 ps          33.1 ps
=============================  ===============  ===============

The flow's worst node is now lane 2's multiplier in the south-west corner
(x 28.2, y 13.2 um on VDD); the sign-off command's stays at
``clkbuf_6_29_0_clk_regs`` in lane 0's channel (x 57.1, y 97.5 um).
