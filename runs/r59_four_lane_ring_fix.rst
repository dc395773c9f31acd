r59: the four-lane macro with the ring fix
==========================================

Run r59 is ``make spmv4-signoff`` of ``bugle_spmv4`` in the working checkout
of r58 (a954135, whose swap ECO was already that of 3b8e24e when this run
reached it). ``make spmv4-grt`` ran beside r58 from synthesis, and
``make spmv4-signoff`` started once r58's fill stage had written its
database, so the two detailed routes did not overlap. The detailed route
took 57 min 56 s on twelve threads, 27.9 GB at peak, no violation.

Route ECO
---------

The routed database missed the flow's hold by 0.2 ps at one endpoint, so the
fill stage's route ECO placed one delay cell and routed the whole block
again along its global route guides (r51): 62 min 41 s on twelve threads,
29.7 GB at peak, no violation::

    Route ECO start: setup -10.4 ps at slow, hold -0.2 ps at fast
    Route ECO round 1: 1 endpoints under 3 ps, 1 delay cells
    Route ECO: 1 nets of the new cells, 77024 nets lose their wires and keep their guides
    Route ECO end: 1 delay cells, every net routed again, setup -7.6 ps at slow, hold 0.1 ps at fast

This is the first build whose route ECO had work to do and went on to
sign-off. The reroute cost no setup (-10.4 to -7.6 ps before the swap ECO),
and sign-off read hold at +10.5 ps, so the release-1.2 question of what the
full reroute costs at sign-off has its first answer here. The swap ECO then
found one data-slew driver, as at three lanes::

    ECO data slew: 1 drivers with a load over 288 ps at SS, 1 to SLVT
    ECO end: setup 25.2 ps at slow, hold 0.1 ps at fast, 0 clock drivers, 1 slew drivers and 27 cells to SLVT, 1 to LVT, 9 hold buffers, SLVT 11.5%

Sign-off
--------

::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  goals        8 of 8 items passed
    OPEN  rebuilt      1 of 9 items passed
    FAIL  record       20 of 21 items passed
        fail pending/*: nothing fails under the pending row bugle_spmv4:record: remove the row
    SIGNOFF FAIL bugle_spmv4 (not signed off): 28 passed; failed: record; open: rebuilt; not applicable: frozen, antenna, levels, faults

Every figure lay within 2% of release 1.2's record, so only the pending row
failed ``record``, and ``rebuilt`` failed on the eight Liberty views (the
LEF is unchanged). Every project check passed: floorplan and scan (seven
chains of 1,517 flip-flops on ``clk`` and 224 on ``ring_clk``), bit slices
(3,994 registers in 55 columns), clock figures at SS, FF and typical, the
shift simulation of all eight chains, four-state, the views check in both
modes at SS and FF, the flow's IR analysis (1.68% on VDD and 1.75% on VSS at
SS, against 2.5%) and the hold classes. The views and the
``bugle_spmv4`` rows of ``runs/signoff.csv`` were then written from this
build, and the routed picture drawn by ``make spmv4-routed-picture``.

Figures against release 1.2
---------------------------

=============================================  ===================  ===================
figure                                         r50 (release 1.2)    r59
=============================================  ===================  ===================
setup slack, SS                                +25.4 ps             +25.2 ps
setup slack before the swap ECO (flow)         +2.4 ps              -7.6 ps
hold slack, FF, func / shift                   +10.9 / +10.9 ps     +10.5 / +10.5 ps
hold buffers                                   7,338                7,343
  SRAM inputs                                  757                  769
  functional                                   2,478                2,501
  shift links                                  4,103                4,073
placed cells                                   76,487               76,531
wire                                           362,353 um           364,348 um
power at the workload (TT)                     72.0 mW              72.1 mW
SLVT share                                     11.5%                11.5% (8,797 cells)
IR drop, sign-off, VDD / VSS                   0.57 / 0.58%         0.63 / 0.58%
IR drop, flow's vectorless at SS, VDD / VSS    1.78 / 1.76%         1.68 / 1.75%
port registers from the mean (sign-off)        33.1 ps              31.6 ps
insertion delay of ``clk``, SS                 157.9 to 329.3 ps    153.4 to 329.2 ps
insertion delay of ``clk``, FF                 104.2 to 211.4 ps    100.0 to 208.5 ps
clock slew at typical                          51.0 ps              59.8 ps
utilization, routed                            56.6%                56.6%
worst slew, SS                                 287.1 ps             281.1 ps
views against flat timing                      0.95 to 4.48 ps      0.95 to 4.44 ps
=============================================  ===================  ===================

The clock slew at typical, 59.8 ps against the 60 ps limit, is on the leaf
of ``u_lane[2].u_mul/out_product[17]``, which reads 70.7 ps at SS. The swap
ECO gives a leaf driver its SLVT twin from 75 ps at SS, a threshold set from
release 1.0's BUFx12 leaves, whose slews at SS ran 1.39 times those at TT;
this leaf's ratio is 1.18, so the ECO left it. The figure passes, but with
0.2 ps to spare. Hold in a parent at FF read +10.483 ps in both modes, the
macro alone within 0.004 ps.
