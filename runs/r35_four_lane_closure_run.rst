r35: the derivative with the fanout limit
=========================================

Run r35 is ``make spmv4-signoff`` of ``bugle_spmv4`` at 943a288 from the
floorplan on (synthesis ran again, since the flow's constraints changed), in
the checkout of r32. It adds to r32 the fanout limit of 40 in repair and the
swap ECO's 20 ps setup margin. Detailed routing took 43 min 56 s on twelve
threads (26.9 GB). Its first attempt ran beside r33's route ECO and was
killed for memory (signal 9), so this is not a clean run.

Flow
----

Global placement's timing-driven repair split 276 nets over the fanout
limit (1,535 buffers). At the fill stage the flow read +9.0 ps setup and
+0.4 ps hold, so the route ECO found no miss. The swap ECO gave 32 cells of
the pointer loop SLVT twins and ended at +35.5 ps setup and +0.4 ps hold.

Sign-off
--------

::

    FAIL  electrical   11 of 15 items passed
            fail slew/func/SS: 3 pins over; worst u_core/u_result/g_entry[33].data_q[63]$_DFF_P_/SI 0.3373 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (47.26, 82.72)
    FAIL  routing      5 of 6 items passed
            fail rules/Corner_Spacing/M2: 1 ... u_core/u_extractor/net5897 and u_core/u_extractor/net5914 at 47.259 82.719 um
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL bugle_spmv4 (not signed off): 26 passed; failed: routing, drc, electrical

Every other check passed (``rtl`` 6 of 6, gate simulation 24 of 24, coverage
100% of lines and branches, mutants 30 of 30 and 19 of 20), and so did every
project check: floorplan (lane 3's multiplier 9.3% outside, the most), bit
slices (3,994 registers in 55 columns), clock figures, the shift simulation of
all eight chains, four-state and the views' read-back at SS and FF.

=============================  ===============  ===============  ===============
figure                         r25              r32              r35
=============================  ===============  ===============  ===============
setup slack, SS                +22.9 ps         +11.1 ps         +35.5 ps
hold slack, FF                 -1.9 ps          +3.9 ps          +0.9 ps
flow's hold after the ECOs     -8.7 ps          +0.7 ps          +0.4 ps
slew misses                    10 pins, 324 ps  76 pins, 357 ps  3 pins, 337 ps
                               (FF)             (FF)             (SS)
hold buffers                   3,923            --               3,026
  shift links                  1,498            --               543
  functional                   1,929            --               1,923
  SRAM inputs                  496              --               560
placed cells                   72,896           71,749           72,177
power                          71.9 mW          71.9 mW          71.8 mW
IR drop                        0.84%            0.89%            0.79%
clock slew at typical          55.7 ps          49.9 ps          45.4 ps
port registers from the mean   28.7 ps          26.4 ps          27.3 ps
wire                           351,971 um       354,532 um       357,269 um
=============================  ===============  ===============  ===============

The fanout limit took the 76 slew misses of r32. The three that remain are
shift links inside the result FIFO. The chain order by clock gate walks each
entry of a southward half from bit 63 down, so an entry's bit 0 (an SDFHx1 at
y 12 um) drives the next entry's bit 63 (y 119 um) over 107 um::

    SI of g_entry[33].data_q[63] at (199.4, 119.3) driven by g_entry[32].data_q[0] at (199.4, 12.2)

The walk should turn at every entry. That change was not written or run.
The spacing marker is one corner of two M2 wires of the extractor, which the
router did not report. Setup gained from the ECO's SLVT twins (+26.5 ps over
the flow's +9.0 ps at the fill stage) and not from the fanout limit: before
the ECO the loop read 2.1 ps less than in r32. Hold at FF is +0.9 ps, thin.
The shift class of hold buffers fell from 1,498 to 543 with the chain order.
