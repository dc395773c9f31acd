r39: release 1.1 of the three-lane macro, clean
================================================

Run r39 is ``make signoff`` of ``bugle_spmv`` from a clean checkout of
3e6750d (tag ``v1.1``) beside the locked limits, with ``build/`` a link to an
empty folder. It ran from synthesis at the same time as the derivative's
flow to global routing (r40), and its detailed route ran alone on twelve
threads: 42 min 12 s, 23.8 GB at peak, no violation. The flow took 1 h 4 min
from synthesis to the views, and the whole target 1 h 30 min.

Flow
----

Every stage's timing and repair lines equal r38's, the run of the same RTL
and flow in the working build: global routing's repair at the SRAM clock
pins, the fill stage (setup -31.0 ps and hold +2.8 ps with the flow's SRAM
margin, so the route ECO left the database as routed) and the swap ECO (28
cells of the aligner's pointer loop to SLVT, +22.7 ps setup, +2.8 ps hold).
The routed picture is byte for byte r38's (``runs/bugle_spmv_routed.png``).

Sign-off
--------

::

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  record       20 of 20 items passed
    ...
    SIGNOFF PASS bugle_spmv: 30 passed; not applicable: frozen, antenna, levels, faults

The target exited 0: every project check passed (floorplan, bit slices,
clock figures at SS, FF and typical, the shift simulation of all eight
chains, four-state, and the views' read-back at SS and FF). ``signoff run
signoff/bugle_spmv.toml --release --out build/signoff/release`` on the same
build then gave ``SIGNOFF PASS`` with the same 30 checks. ``rebuilt`` shows
that the committed LEF and Liberty views equal the build's; ``record`` shows
that the figures equal those recorded from r38 in ``runs/signoff.csv``.

=============================  ===============  ===============
figure                         release 1.0      r39
=============================  ===============  ===============
setup slack, SS                +9.4 ps          +22.7 ps
hold slack, FF                 +4.7 ps          +2.8 ps
flow's hold after the ECOs     -4.8 ps          +2.8 ps
hold buffers                   3,561 (tree)     4,055
  SRAM inputs                  --               857
  functional                   --               1,825
  shift links                  --               1,373
placed cells                   63,453           63,492
wire                           293,087 um       298,097 um
power                          59.6 mW          59.6 mW
IR drop (sign-off)             1.08%            0.94%
clock slew at typical          45.4 ps          47.2 ps
port registers from the mean   35.7 ps          25.7 ps
SLVT share                     13.1%            11.8%
utilization, routed            56.0%            56.1%
worst slew, SS                 --               270.6 ps
=============================  ===============  ===============

Release 1.0's hold buffer count is the flow's after the clock tree (r22).
The hold classes of r39 come from ``make hold-classes
CHECK_ODB=6_final.odb`` on its build: functional hold buffers sit mostly
on the aligner (1,251 endpoints) and the load unit (339), fed by
``mat_tdata`` (1,242) and ``xld_tdata`` (336); the SRAM class is mostly on
write data (1,687 pins). The insertion delay of ``clk`` is 149.7 to 311.0
ps at SS (median 279.4 ps) and 97.6 to 195.0 ps at FF (median 172.7 ps).
The flow's own static IR analysis in the final report, at SS with
vectorless power (118 mW), reads 3.12% on VDD and 3.09% on VSS: record r41
places it.
