r61: release 1.2.1 of the four-lane macro, clean
=================================================

Run r61 is the release run of ``bugle_spmv4`` from the same checkout as r60
(made at 153773b, moved to 3babeb9 at 12:29, before this run's detailed
route), with ``build/`` a link to an empty folder. ``make spmv4-grt`` ran
beside r60 from 11:27, and ``make spmv4-signoff`` started at 12:40, once
r60's fill stage had ended, so no two detailed routes or route ECOs
overlapped. The detailed route took 51 min 42 s on twelve threads, 28.1 GB at
peak, no violation, and the fill stage's route ECO 51 min 15 s and 29.6 GB at peak.
The target exited 0 at 15:05.

Flow
----

Every stage's database equals r59's: the tree's, global route's, detailed
route's and the fill stage's databases have the same hashes in the flow's
logs (725af23d, bbb42304, ecb18c19, 7e839b16), and the fill stage and swap
ECO read as in r59::

    Route ECO start: setup -10.4 ps at slow, hold -0.2 ps at fast
    Route ECO round 1: 1 endpoints under 3 ps, 1 delay cells
    Route ECO end: 1 delay cells, every net routed again, setup -7.6 ps at slow, hold 0.1 ps at fast
    ECO data slew: 1 drivers with a load over 288 ps at SS, 1 to SLVT
    ECO end: setup 25.2 ps at slow, hold 0.1 ps at fast, 0 clock drivers, 1 slew drivers and 27 cells to SLVT, 1 to LVT, 9 hold buffers, SLVT 11.5%

Sign-off
--------

::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      9 of 9 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       20 of 20 items passed
    ...
    SIGNOFF PASS bugle_spmv4: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` shows that the committed LEF and eight Liberty views equal the
build's, and ``record`` that the figures equal those recorded from r59,
which every figure of the sign-off report repeats. The bench, mutants and
gate simulation ran the testbench with the ring-status captures (16 of 16,
30 of 30 and 19 of 20, 24 of 24). The clock slew at typical reads 59.8 ps
against 60 ps, as in r59.

The target's project checks all passed, and their output equals r59's line
for line but the shift simulation's run time: floorplan and scan (seven
chains of 1,517 flip-flops on ``clk`` and 224 on ``ring_clk``), bit slices,
clock figures at SS, FF and typical, the shift simulation of all eight
chains, four-state, the views check in both modes at SS and FF (0.95 to
4.44 ps pessimistic, hold in a parent at FF +10.483 ps), the flow's IR
analysis against 2.5% per rail (1.68% and 1.75%) and the hold classes
(7,343 hold buffers). The final database has r59's sha1, and the routed
picture drawn by ``make spmv4-routed-picture`` on r61's GDS equals r59's
byte for byte.

``signoff run signoff/bugle_spmv4.toml --release --out
build/spmv4/signoff/release -j 4`` on the same build started at 14:47,
beside the target's project checks, gave ``SIGNOFF PASS`` with the same 30 checks at 15:10.
