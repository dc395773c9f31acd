r23: make signoff from a clean checkout of 22acb71
==================================================

``make signoff`` ran in one go from a fresh clone of commit 22acb71 with an
empty build folder, in 1 h 25 min (detailed routing 44 min on eight threads,
22.3 GB at its peak). 22acb71 has r22's RTL, flow and constraints, with two
script comments moved and the committed views and record of r22 added.

Result: ``SIGNOFF PASS``, 30 checks passed, none failed (frozen, antenna,
levels and faults not applicable), with ``rebuilt`` 3 of 3 (the committed
views match the build) and ``record`` 20 of 20. ``make signoff`` exited
with status 0. Every project check passed with ``signoff/pending`` empty:
the floorplan check (every unit within its region, the result FIFO 0.0%
outside, lane 0's multiplier 9.8%), bit-slice, clock figures at SS, FF and
typical, the shift simulation of all eight chains, four-state, and the
views' read-back at SS and FF.

The run repeats r22 exactly: every figure of the sign-off report is r22's
but the RTL simulation's time (setup +9.4 ps at SS, hold +4.7 ps at FF,
clock slew 45.4 ps at typical, port registers 35.7 ps from the mean, IR drop
1.08%, 59.6 mW, 63,453 placed cells, 293,087 um of wire), and the router
and the ECO did the same work (19,631 violations after pass 0; the ECO
ended at +9.4 ps setup and -4.8 ps hold by the flow's extraction, with
eight hold buffers swapped).

``signoff run signoff/bugle_spmv.toml --release`` on this build, at 22acb71,
took 12 min::

    SIGNOFF PASS bugle_spmv: 30 passed; not applicable: frozen, antenna, levels, faults

This is the closing run. Release v1.0 is tagged on 22acb71.
