r49: release 1.2 of the three-lane macro, clean
================================================

Run r49 is ``make signoff`` of ``bugle_spmv`` from a clean checkout of
f117340 (tag ``v1.2``) beside the locked files, with ``build/`` a link to an
empty folder and ``signoff/pending`` empty. It ran from synthesis at the same
time as the derivative's flow to global routing (r50), and its detailed route
ran alone on twelve threads: 1 h 3 min 44 s, 24.6 GB at peak, no violation.
The target started at 15:10 and exited 0 at 17:22, 2 h 13 min in all.

Flow
----

Every stage's database equals r47's, the clean run of c46d533, whose flow is
the same: the tree's, global route's and the fill stage's databases have the
same hashes in the flow's logs, and the fill stage read the flow's hold as in
r44 and r47, so the route ECO left the database as routed::

    Route ECO start: setup -41.0 ps at slow, hold 0.5 ps at fast
    Route ECO end: no hold miss, database unchanged
    ECO end: setup 10.2 ps at slow, hold 2.6 ps at fast, 0 clock drivers and 33 cells to SLVT, 0 to LVT, 1 hold buffers, SLVT 11.2%

The flow's hold counts against its own 16 ps (sign-off's 10 and the parent's
6), so +0.5 ps there is +6.5 ps under sign-off's uncertainty. The routed
picture, drawn by ``make routed-picture`` on r49's GDS, equals r47's byte for
byte (``runs/bugle_spmv_routed.png``).

Sign-off
--------

::

    PASS  rebuilt      9 of 9 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       20 of 20 items passed
    ...
    SIGNOFF PASS bugle_spmv: 30 passed; not applicable: frozen, antenna, levels, faults

The target exited 0: every project check passed (floorplan and scan, bit
slices, clock figures at SS, FF and typical, the shift simulation of all
eight chains, four-state, the views check, the flow's IR analysis against
2.5% per rail and the hold classes). The views check passed in ``func`` and
``shift`` at SS and FF, with the abstract, and hold inside the macro in a
parent at FF read +8.534 ps in both modes, the macro alone within 0.026 ps.
``rebuilt`` shows that the committed LEF and eight Liberty views equal the
build's; ``record`` that the figures equal those recorded from r44 in
``runs/signoff.csv``; ``goals`` includes hold of at least 6 ps at FF in each
mode. Every figure of the sign-off report equals r47's but the RTL
simulation's run time, and the project checks' logs equal r47's line for
line.

``signoff run signoff/bugle_spmv.toml --release --out build/signoff/release
-j 4`` on the same build, beside the end of the derivative's detailed route
and its final stages, then gave ``SIGNOFF PASS`` with the same 30 checks
(17:28 to 17:50).

Figures against release 1.1
---------------------------

=============================================  ===================  ===================
figure                                         r39 (release 1.1)    r49 (release 1.2)
=============================================  ===================  ===================
setup slack, SS                                +22.7 ps             +10.2 ps
hold slack, FF, func / shift                   +2.8 / +2.8 ps       +8.6 / +8.6 ps
hold buffers                                   4,055                7,744
  SRAM inputs                                  857                  952
  functional                                   1,825                2,253
  shift links                                  1,373                4,539
placed cells                                   63,492               67,180
wire                                           298,097 um           304,647 um
power at the workload (TT)                     59.6 mW              59.8 mW
SLVT share                                     11.8%                11.2%
IR drop, sign-off, VDD / VSS                   0.94 / 0.77%         0.57 / 0.47%
IR drop, flow's vectorless at SS, VDD / VSS    3.12 / 3.09%         1.80 / 1.76%
port registers from the mean (sign-off)        25.7 ps              26.1 ps
insertion delay of ``clk``, SS                 149.7 to 311.0 ps    150.5 to 312.3 ps
insertion delay of ``clk``, FF                 97.6 to 195.0 ps     97.7 to 197.1 ps
clock slew at typical                          47.2 ps              47.5 ps
utilization, routed                            56.1%                57.3%
worst slew, SS                                 270.6 ps             285.4 ps
=============================================  ===================  ===================

The hold classes come from ``make hold-classes CHECK_ODB=6_final.odb``:
functional hold buffers sit mostly on the aligner (1,353 endpoints) and the
load unit (399), fed by ``mat_tdata`` (1,332) and ``xld_tdata`` (392); the
SRAM class is mostly on write data (1,887 pins). The flow's worst IR node is
11.31 mV on VDD at lane 0's multiplier (x 22.7, y 99.1 um), from ``make
ir-nodes``. The own clock figures read 21.1 ps at SS and 18.0 ps at FF for
the port register farthest from the mean, and a worst slew of 304.3 ps at
FF against 320 ps (sign-off ``electrical``).
