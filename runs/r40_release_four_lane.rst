r40: release 1.1 of the four-lane derivative, clean
=====================================================

Run r40 is ``make spmv4-grt`` and then ``make spmv4-signoff`` of
``bugle_spmv4`` from the same clean checkout of 3e6750d (tag ``v1.1``) as
r39. The flow to global routing ran beside r39's; the rest started once
r39's fill stage had ended, so that the two detailed routes did not run at
the same time. Detailed routing took 52 min 29 s on twelve threads (26.8 GB
at peak) and ended with no violation. From synthesis to the end of the
target took 2 h 26 min, 44 min of it waiting for r39's route.

This is the derivative's first run with the global-route hooks of 2a620f6,
which do nothing at four lanes (``BUGLE_SRAM_HOLD_REPAIR`` is empty). Its
placement, clock tree, global routing (171 hold endpoints, 150 hold
buffers), fill stage and swap ECO print the same timing and repair lines
as r37, the run of a0f94e0 in the working build, and the routed picture is
byte for byte r37's (``runs/bugle_spmv4_routed.png``).

Flow
----

At the fill stage the flow read +12.5 ps setup and +0.8 ps hold with its
SRAM margin, so the route ECO left the database as routed. The swap ECO
gave 47 cells of the pointer loop SLVT twins and swapped one hold buffer,
and ended at +28.7 ps setup and +0.8 ps hold.

Sign-off
--------

::

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  record       20 of 20 items passed
    ...
    SIGNOFF PASS bugle_spmv4: 30 passed; not applicable: frozen, antenna, levels, faults

The target exited 0: every project check passed (floorplan, bit slices,
clock figures at SS, FF and typical, the shift simulation of all eight
chains, four-state, and the views' read-back at SS and FF). ``signoff run
signoff/bugle_spmv4.toml --release --out build/spmv4/signoff/release`` on
the same build then gave ``SIGNOFF PASS`` with the same 30 checks.

=============================  ===============  ===============
figure                         r25 (first)      r40
=============================  ===============  ===============
setup slack, SS                +22.9 ps         +28.7 ps
hold slack, FF                 -1.9 ps          +0.8 ps
flow's hold after the ECOs     -8.7 ps          +0.8 ps
slew, worst at SS              324.1 ps (FF)    302.9 ps
hold buffers                   3,923            3,267
  shift links                  --               592
  functional                   --               2,042
  SRAM inputs                  --               633
placed cells                   72,896           72,416
wire                           351,971 um       352,845 um
power                          71.9 mW          71.8 mW
IR drop (sign-off)             0.84%            1.02%
clock slew at typical          55.7 ps          54.7 ps
port registers from the mean   28.7 ps          27.1 ps
SLVT share                     12.4%            12.1%
utilization, routed            55.6%            55.5%
=============================  ===============  ===============

Dashes are figures that r25's record does not give; r25's slew is its
worst pin at FF, r40's its worst at any corner (at SS). The hold classes come
from ``make spmv4-hold-classes CHECK_ODB=6_final.odb`` on r40's build:
functional hold buffers sit mostly on the aligner (1,284 endpoints) and the
load unit (402), fed by ``mat_tdata`` (1,273) and ``xld_tdata`` (399); the
SRAM class is mostly on write data (1,466 pins). The insertion delay of
``clk`` is 158.6 to 324.0 ps at SS (median 294.1 ps) and 105.0 to 207.0 ps
at FF (median 184.1 ps). The flow's own static IR analysis in the final
report, at SS with vectorless power (145 mW), reads 2.63% on each rail:
record r41 places it.
