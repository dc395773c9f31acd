r46: the route ECO with cells to place
======================================

Neither r44 nor r45 gave the fill stage's route ECO a miss, so r46 ran it
again on r44's routed database with ``make eco-trial ECO_TRIAL_MISS=3``:
every endpoint under 3 ps of the flow's hold counts as a miss. The ECO placed
three delay cells and took the wires off 138 nets, those of the new cells and
of every cell within a row and 2 um of them, as d8b070f's ``flow/route_eco.tcl``
does::

    Route ECO start: setup -41.0 ps at slow, hold 0.5 ps at fast
    Route ECO round 1: 3 endpoints under 3 ps, 3 delay cells
    Route ECO: 138 nets lose their wires
    Route ECO: guides kept for 138 nets without wires

Its detailed route did not converge. The passes read 923, 357, 348, 326 and
then 325 violations three times, every one a metal spacing on M1 (192) or
M2 (133), at 22.4 GB and about 4.5 min a pass::

    [INFO DRT-0199]   Number of violations = 325.
    Viol/Layer          M1     M2
    Metal Spacing      192    133

It was stopped in its seventh pass to give the release runs the memory, so
its own check (``FLW-0945``, which fails the fill stage on any violation
left) was not reached. With three cells and 138 nets, 325 spacing markers on
M1 and M2 point to shapes that the router keeps from the routed database
rather than to the new nets; the markers were not placed on the layout, and
the cause is not found. The route ECO where it has cells to place therefore
stays open: it does not route clean, and the build would fail there. Both
release builds leave it nothing to place.
