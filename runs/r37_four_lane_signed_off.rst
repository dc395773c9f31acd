r37: the derivative with the chain walk turned at every FIFO entry
==================================================================

Run r37 is ``make spmv4-signoff`` of ``bugle_spmv4`` at a0f94e0, in the
working build from synthesis on. It adds to r35 the scan chain walk that
takes each clock gate's group from the end nearest the flop before it, and
the flow's SRAM hold margin of 28 ps (18 ps over sign-off's). Its first
detailed route was killed for memory (signal 9) by a route ECO probe of r36
beside it, and ran again from the same global-route database; the fill
stage ran with ``flow/route_eco.tcl`` as r36 left it, which had nothing to
do. It is not a clean run. Detailed routing took 48 min 18 s on twelve
threads (27.1 GB) and ended with no violation.

Flow
----

At the fill stage the flow read +12.5 ps setup and +0.8 ps hold with its
margins, so the route ECO found no miss. The swap ECO gave 47 cells of the
pointer loop SLVT twins and swapped one hold buffer, and ended at +28.7 ps
setup and +0.8 ps hold: the flow's own hold is 0 or better with its SRAM
margin, as the job asks.

Sign-off
--------

With the misses of r35 still listed in ``signoff/pending``, sign-off failed
only on those rows, each because nothing fails under it any more::

    FAIL  electrical   13 of 15 items passed
            fail pending/slew/func/SS: nothing fails under the pending row bugle_spmv4:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row bugle_spmv4:electrical:slew/shift/SS: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/rules/Corner_Spacing/M2: nothing fails under the pending row ...: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/rule/M2.S.6: nothing fails under the pending row ...: remove the row
    SIGNOFF FAIL bugle_spmv4 (not signed off): 26 passed; failed: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The worst slew is now 302.9 ps at SS (``u_core/place5244/A``) against
320 ps; the FIFO's scan-in pins left the list. The M2 corner spacing of
r35 did not come back (0 router violations, no judged DRC marker in 59 of
294 windows). Every project check passed: floorplan (lane 3's multiplier
9.3% outside, the most), bit slices (3,994 registers in 55 columns, 0.000
um), clock figures at SS, FF and typical, the shift simulation of all eight
chains, four-state, and the views' read-back at SS and FF.

The rows were then taken out of ``signoff/pending``, the views committed
with their ``[[rebuilt]]`` entries, and ``signoff run
signoff/bugle_spmv4.toml --record`` ran on the same build; its verdict is in
the README's status of the derivative.

=============================  ===============  ===============
figure                         r35              r37
=============================  ===============  ===============
setup slack, SS                +35.5 ps         +28.7 ps
hold slack, FF                 +0.9 ps          +0.8 ps
flow's hold after the ECOs     +0.4 ps          +0.8 ps
slew, worst at SS              337.3 ps         302.9 ps
hold buffers                   3,026            3,267
  shift links                  543              592
  functional                   1,923            2,042
  SRAM inputs                  560              633
placed cells                   72,177           72,416
power                          71.8 mW          71.8 mW
IR drop                        0.79%            1.02%
clock slew at typical          45.4 ps          54.7 ps
port registers from the mean   27.3 ps          27.1 ps
wire                           357,269 um       352,845 um
SLVT share                     12.1%            12.1%
=============================  ===============  ===============

The SRAM class of hold buffers grew by 73 with the 8 ps more margin at the
SRAM clock pins, and the shift class by 49, although no shift link crosses
an entry's height any more. Functional hold buffers sit mostly on the
aligner (1,284 endpoints) and the load unit (402), fed by ``mat_tdata``
(1,273) and ``xld_tdata`` (399), as in r25. Setup at SS lost 6.8 ps
against r35 and keeps 28.7 ps; the SLVT swaps on the pointer loop rose from
32 to 47. The IR figure is the sign-off command's static analysis; its rise
from 0.79% to 1.02% was not analysed.
