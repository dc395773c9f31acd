r50: release 1.2 of the four-lane macro, clean
===============================================

Run r50 is ``make spmv4-signoff`` of ``bugle_spmv4`` from the same clean
checkout of f117340 (tag ``v1.2``) as r49, with ``build/`` a link to an empty
folder and ``signoff/pending`` empty. ``make spmv4-grt`` ran beside r49 from
15:10 and ended with global routing at 15:30; ``make spmv4-signoff`` started
once r49's fill stage had written its database (16:34), so the two detailed
routes did not overlap. Its detailed route took 1 h 0 min 7 s on twelve
threads, 27.8 GB at peak, no violation. The target exited 0 at 18:24, 1 h 50 min after it started.

Flow
----

Every stage's database equals r48's, the clean run of c46d533 (the same
hashes in the flow's logs), and the fill stage's route ECO again had nothing
to do::

    Route ECO start: setup 2.4 ps at slow, hold 2.9 ps at fast
    Route ECO end: no hold miss, database unchanged
    ECO end: setup 25.4 ps at slow, hold 3.3 ps at fast, 0 clock drivers and 64 cells to SLVT, 0 to LVT, 2 hold buffers, SLVT 11.5%

The routed picture, drawn by ``make spmv4-routed-picture`` on r50's GDS,
equals r48's byte for byte (``runs/bugle_spmv4_routed.png``).

Sign-off
--------

::

    PASS  rebuilt      9 of 9 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       20 of 20 items passed
    ...
    SIGNOFF PASS bugle_spmv4: 30 passed; not applicable: frozen, antenna, levels, faults

The target exited 0: every project check passed (floorplan and scan, bit
slices, clock figures at SS, FF and typical, the shift simulation of all
eight chains, four-state, the views check, the flow's IR analysis against
2.5% per rail and the hold classes). The views check passed in ``func`` and
``shift`` at SS and FF, with the abstract (least pessimistic point
``mat_tdata[207]`` at 0.95 ps), and hold inside the macro in a parent at FF
read +10.861 ps in both modes. The project checks' logs equal r48's line for
line. Every figure of the sign-off report equals r48's but the RTL
simulation's run time.

``signoff run signoff/bugle_spmv4.toml --release --out
build/spmv4/signoff/release -j 4`` on the same build then gave ``SIGNOFF
PASS`` with the same 30 checks (18:31 to 18:57).

Figures against release 1.1
---------------------------

=============================================  ===================  ===================
figure                                         r40 (release 1.1)    r50 (release 1.2)
=============================================  ===================  ===================
setup slack, SS                                +28.7 ps             +25.4 ps
hold slack, FF, func / shift                   +0.8 / +0.8 ps       +10.9 / +10.9 ps
hold buffers                                   3,267                7,338
  SRAM inputs                                  633                  757
  functional                                   2,042                2,478
  shift links                                  592                  4,103
placed cells                                   72,416               76,487
wire                                           352,845 um           362,353 um
power at the workload (TT)                     71.8 mW              72.0 mW
SLVT share                                     12.1%                11.5%
IR drop, sign-off, VDD / VSS                   1.02 / 0.87%         0.57 / 0.58%
IR drop, flow's vectorless at SS, VDD / VSS    2.63 / 2.63%         1.78 / 1.76%
port registers from the mean (sign-off)        27.1 ps              33.1 ps
insertion delay of ``clk``, SS                 158.6 to 324.0 ps    157.9 to 329.3 ps
insertion delay of ``clk``, FF                 105.0 to 207.0 ps    104.2 to 211.4 ps
clock slew at typical                          54.7 ps              51.0 ps
utilization, routed                            55.5%                56.6%
worst slew, SS                                 302.9 ps             287.1 ps
=============================================  ===================  ===================

The hold classes come from ``make spmv4-hold-classes CHECK_ODB=6_final.odb``:
functional hold buffers sit mostly on the aligner (1,448 endpoints) and the
load unit (446). The flow's worst IR node is 11.19 mV on VDD at lane 2's
multiplier in the south-west corner (x 28.2, y 13.2 um), from ``make
spmv4-ir-nodes``. The own clock figures read 25.9 ps at SS (a result FIFO
register on chain 6's scan input) and 18.8 ps at FF for the port register
farthest from the mean. The port register skew of sign-off rose from 27.1 to
33.1 ps against the 50 ps limit, with the tree built again around the new
hold buffers.
