r22: make signoff from a clean checkout of 5798b12
==================================================

``make signoff`` ran in one go from a fresh clone of commit 5798b12 (the
result FIFO as a register file in its strip, and the band and channel
blockages, from r21's trial G1) with an empty build folder, in 1 h 17 min.
Detailed routing took 41 min on eight threads (22.3 GB at its peak); the
router's first pass left 19,631 violations, and none were left at the end.
Synthesis and placement repeated trial G1 exactly (the same cell counts,
unit figures and slack after the tree: +48.3 ps setup and +7.3 ps hold
with 3,561 hold buffers).

Result: ``SIGNOFF FAIL``, 28 checks passed and one failed, ``record``::

    FAIL  record       19 of 20 items passed, 0 s
            fail wire_length_um: 2.9309e+05, recorded as 3.0097e+05 (within 6.02e+03)

``runs/signoff.csv`` still held the figures of r11, and the new floorplan
shortened the routed wire by 2.6% against that record (2.2% against
r20), over the 2% that the record allows. No
check of the design failed. Every project check passed, with
``signoff/pending`` empty: the floorplan check (every unit within its
region: the result FIFO 0.0% outside, lane 0's multiplier 9.8%, lane 2's
5.2%), bit-slice (3,748 registers in 49 columns, worst distance 0.000 um),
clock figures at SS, FF and typical, the shift simulation of all eight
chains, four-state, and the views' read-back at SS and FF. ``make signoff``
exited with status 2, from the sign-off command's verdict.

The record was then renewed from this build with ``signoff run --record``
(SIGNOFF PASS, 29 checks; the record itself not compared, as that run writes
it), and the views of this run were committed in ``views/`` with a rebuilt
entry each. On the same build, at commit c9bc906, whose RTL, flow,
constraints and checks are those of 5798b12, ``signoff run --release`` gave
(columns cut)::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 336 s
    PASS  electrical   13 of 13 items passed, 111 s
    PASS  slack        42 of 42 items passed, 130 s
    PASS  rtl          6 of 6 items passed, 526 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bugle_spmv: 30 passed; not applicable: frozen, antenna, levels, faults

Every other check of that run passed too (lock, placement, size, structure,
grid, design, bench, equiv, crossings, coverage, macros, parasitics, corners,
lvs, routing, constrained, exceptions, sdc, power, gatesim, drc, ir,
mutants, goals); it took 9 min.

=================================  ==============  ==============
figure                             r20             r22
=================================  ==============  ==============
setup slack, SS                    +17.0 ps        +9.4 ps
hold slack, worst (FF)             +2.1 ps         +4.7 ps
hold after the ECO (flow, FF)      +0.8 ps         -4.8 ps
clock slew at typical              45.4 ps         45.4 ps
port registers from the mean       42.6 ps         35.7 ps
insertion delay at SS              162 to 330 ps   146 to 317 ps
IR drop                            1.05% (7.3 mV)  1.08% (7.6 mV)
power                              59.7 mW         59.6 mW
placed cells                       65,553          63,453
routed wire                        299,605 um      293,087 um
SLVT share                         12.9%           13.1%
utilization, routed                56.6%           56.0%
router violations after pass 0     19,601          19,631
detailed routing                   63 min          41 min
result FIFO outside its strip      30.0%           0.0%
=================================  ==============  ==============

The worst setup path at SS is the aligner's one-cycle pointer loop
(``u_aligner/pointer_q[5]`` to ``u_aligner/window_q[73]``, +9.4 ps), in the
west strip, which the FIFO change did not touch; the slack after the tree
had been 25 ps better than r20's and the routed slack is 7.6 ps worse, so
the loss came in routing and was not traced further. The ECO started at
+9.4 ps setup and -4.8 ps hold by the flow's extraction, swapped eight hold
buffers in its first round and none in its second, and ended at the same
figures; the sign-off command's hold is +4.7 ps. Clock slew and skew are
now worst at the load unit's capture register of ``xld_tdata[61]`` (45.4 ps
at typical), and the port registers stand within 30.2 ps of their mean at SS
(24.9 ps at FF).
