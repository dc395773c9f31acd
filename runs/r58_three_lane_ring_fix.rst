r58: the three-lane macro with the ring fix
===========================================

Run r58 is ``make signoff`` of ``bugle_spmv`` in a working checkout of
a954135 (the ring fix, with ``flow/config.mk`` back at release 1.2's tree
and chain order), beside the locked files, with ``build/`` a link to an
empty folder. Its testbench is release 1.2's, since the test of r57 landed
after it started. It ran from synthesis at the same time as the
derivative's flow to global routing (r59), and its detailed route ran alone
on twelve threads: 42 min 33 s, 23.9 GB at peak, no violation. The fill stage's
route ECO had nothing to do::

    Route ECO start: setup 8.9 ps at slow, hold 1.7 ps at fast
    Route ECO end: no hold miss, database unchanged

Slew miss and the swap ECO
--------------------------

The first sign-off failed ``electrical`` at SS in both modes, on nine pins
of one net, with every other check passing but the two pending rows
(views and recorded figures, release 1.2's)::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 9 pins over; worst u_result/_12783_/A 0.335 ns (at most 0.32)

The net ``u_result/_02860_`` is driven by a NAND2x1 that global placement
left at y 94.5 um, while its ten loads stand in the result FIFO's strip at
y 8 to 22 um. The flow's own extraction reads the same 334.96 ps. Its SLVT
twin, which has the same footprint, brings the loads to 299.8 ps with the
worst setup path through it at +357 ps and hold at +124.7 ps, so the swap
ECO now gives the driver of every net with a load over 288 ps at SS its SLVT
twin (3b8e24e). Only this net was over 288 ps. The fill stage's database
was kept and the ECO and final stages were run again with the change::

    ECO data slew: 1 drivers with a load over 288 ps at SS, 1 to SLVT
    ECO end: setup 32.5 ps at slow, hold 3.3 ps at fast, 0 clock drivers, 1 slew drivers and 10 cells to SLVT, 0 to LVT, 1 hold buffers, SLVT 11.6%

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  goals        6 of 6 items passed
    OPEN  rebuilt      1 of 9 items passed
    OPEN  record       19 of 20 items passed
    SIGNOFF OPEN bugle_spmv (not signed off): 28 passed; open: rebuilt, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` fails on the eight Liberty views (the LEF is unchanged) and
``record`` on the setup slack, +32.5 ps against release 1.2's +10.2 ps,
both under their pending rows. Every project check passed: floorplan and
scan (chain 7 now holds 224 flip-flops on ``ring_clk``, with the ring's new
flag), bit slices, clock figures at SS, FF and typical, the shift simulation
of all eight chains, four-state, the views check in both modes at SS and FF,
the flow's IR analysis against 2.5% per rail and the hold classes. The views
and ``runs/signoff.csv`` were then written from this build (``signoff run
--record``), and the routed picture drawn by ``make routed-picture``.

Figures against release 1.2
---------------------------

=============================================  ===================  ===================
figure                                         r49 (release 1.2)    r58
=============================================  ===================  ===================
setup slack, SS                                +10.2 ps             +32.5 ps
setup slack before the swap ECO (flow)         -41.0 ps             +8.9 ps
hold slack, FF, func / shift                   +8.6 / +8.6 ps       +9.3 / +9.3 ps
hold buffers                                   7,744                7,670
  SRAM inputs                                  952                  921
  functional                                   2,253                2,239
  shift links                                  4,539                4,510
placed cells                                   67,180               66,997
wire                                           304,647 um           300,182 um
power at the workload (TT)                     59.8 mW              59.8 mW
SLVT share                                     11.2%                11.6% (7,797 cells)
IR drop, sign-off, VDD / VSS                   0.57 / 0.47%         0.57 / 0.47%
IR drop, flow's vectorless at SS, VDD / VSS    1.80 / 1.76%         1.79 / 1.74%
port registers from the mean (sign-off)        26.1 ps              28.5 ps
insertion delay of ``clk``, SS                 150.5 to 312.3 ps    149.9 to 313.4 ps
insertion delay of ``clk``, FF                 97.7 to 197.1 ps     97.3 to 196.6 ps
clock slew at typical                          47.5 ps              47.5 ps
utilization, routed                            57.3%                57.3%
worst slew, SS                                 285.4 ps             299.8 ps
views against flat timing                      0.97 to 4.66 ps      0.93 to 4.43 ps
=============================================  ===================  ===================

The pointer loop, which entered release 1.2's swap ECO at -41.0 ps, met
setup before it here, so the ECO took ten cells to SLVT where r49 took 33.
The SLVT count is 7,797 against 7,524. Hold in a parent at FF read +9.299
ps in both modes, the macro alone within 0.026 ps.
