r19: r18's routed database through the corrected ECO
=====================================================

Run r19 is no clean run. It takes r18's build folder (``make signoff`` of
5c90a12) at commit 4fe775a, whose only change to the flow is the ECO's slew
test for hold-buffer swaps, removes the finish stage's results and runs
``make signoff`` again, which restarts at the ECO on r18's filled database
(``6_1_fill.odb``) and then repeats the final report, the views, the
sign-off command and every project check.

Result: ``SIGNOFF PASS``, 29 checks passed, none failed (frozen, antenna,
rebuilt, levels and faults not applicable). ``electrical`` passed 13 of 13
items: the ECO no longer swapped ``place3199``, and its hold round made
three swaps instead of four. Setup (+17.0 ps at SS), hold (+2.1 ps at FF),
clock slew (45.4 ps at typical), IR drop (1.05%) and power (59.7 mW) are
r18's. Every project check passed: the floorplan
check (the result FIFO's region item open, in ``signoff/pending``),
bit-slice, clock figures at SS, FF and typical, the shift simulation of all
eight chains, four-state, and the views' read-back at SS and FF; ``make
signoff`` exited with status 0. The restart took 24 min.

This is the first ``SIGNOFF PASS`` of the current RTL and flow, but not the
closing run that the release needs: the flow's earlier stages ran in r18 from
5c90a12, and no single clean checkout ran the whole of ``make signoff`` at
4fe775a. The views of this run are not committed, and no release is cut.
