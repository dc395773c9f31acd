r60: release 1.2.1 of the three-lane macro, clean
==================================================

Run r60 is the release run of ``bugle_spmv`` at 3babeb9 (tag ``v1.2.1``),
beside the locked files, with ``build/`` a link to an empty folder and
``signoff/pending`` absent. The checkout was made at 153773b at 11:27 and
``make grt`` started at once, beside the derivative's ``make spmv4-grt``
(r61). ``make signoff`` followed at 11:48, once r59's route ECO had ended, so
that no two detailed routes ran together. At 12:29, with this run in its
detailed route, the checkout was moved to 3babeb9. 153773b and 3babeb9 hold
the same RTL, testbench, constraints, flow, Makefile and three-lane views
and recorded figures; 3babeb9 adds the four-lane views and recorded
figures, the documents and the README. Every step from the fill stage on,
the sign-off command's among them, read 3babeb9. The detailed route took 49
min 57 s on twelve threads (beside ``make ci`` at the lowest priority),
24.0 GB at peak, no violation. The target exited 0 at 13:22.

Flow
----

Every stage's database equals r58's, the working build whose views and
figures the release holds: the tree's, global route's, detailed route's and
the fill stage's databases have the same hashes in the flow's logs
(d76250d8, 87ad3cd0, b9945a74, 75cb83f0), and the fill stage and swap ECO
read as in r58::

    Route ECO start: setup 8.9 ps at slow, hold 1.7 ps at fast
    Route ECO end: no hold miss, database unchanged
    ECO end: setup 32.5 ps at slow, hold 3.3 ps at fast, 0 clock drivers, 1 slew drivers and 10 cells to SLVT, 0 to LVT, 1 hold buffers, SLVT 11.6%

The final database (``6_final.odb``) has r58's sha1, and the routed picture
drawn by ``make routed-picture`` on r60's GDS equals r58's byte for byte
(``runs/bugle_spmv_routed.png``).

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
    PASS  goals        6 of 6 items passed
    PASS  record       20 of 20 items passed
    ...
    SIGNOFF PASS bugle_spmv: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` shows that the committed LEF and eight Liberty views equal the
build's, and ``record`` that the figures equal those recorded from r58.
The bench, its mutant check and the gate simulation ran the testbench with
the ring-status captures of r57 (``reset_ring``: 16 of 16 bench items, 24
of 24 gate-simulation items from three random starts and all ones, mutants
29 of 30 and 19 of 20). Every figure of the sign-off report equals r58's.

The target's project checks all passed, and their output equals r58's line
for line but the shift simulation's run time: floorplan and scan (chain 7
of 224 flip-flops on ``ring_clk``), bit slices, clock figures at SS, FF and
typical, the shift simulation of all eight chains, four-state, the views
check in both modes at SS and FF (0.93 to 4.43 ps pessimistic, hold in a
parent at FF +9.299 ps), the flow's IR analysis against 2.5% per rail
(1.79% and 1.74%) and the hold classes (7,670 hold buffers).

``signoff run signoff/bugle_spmv.toml --release --out build/signoff/release
-j 3`` on the same build started at 13:04, beside the derivative's detailed
route, and gave ``SIGNOFF PASS`` with the same 30 checks at 13:32.
