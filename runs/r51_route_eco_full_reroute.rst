r51: the route ECO with cells to place, routed again along its guides
=====================================================================

Run r51 is ``make eco-trial ECO_TRIAL_MISS=3 ROUTE_CORES=8`` (first trial)
and ``ROUTE_CORES=10`` (second) on r44's routed database in the working
checkout, whose databases equal r49's, with ``flow/route_eco.tcl`` changed
after release 1.2: the ECO now takes the wires off every signal net and keeps
the guides of the incremental global route, so that the detailed router
routes the whole block again along the routed block's guides. r46 had ripped
only the new cells' nets and those within a row and 2 um (138 nets), and its
router stood at 325 M1 and M2 spacing violations.

First trial
-----------

As in r46 the ECO placed three delay cells::

    Route ECO start: setup -41.0 ps at slow, hold 0.5 ps at fast
    Route ECO round 1: 3 endpoints under 3 ps, 3 delay cells
    Route ECO: 3 nets of the new cells, 67500 nets lose their wires and keep their guides

The detailed route on eight threads ended with no violation after 1 h 0 min
25 s (24.2 GB at peak). Its passes read 21,705, 3,292, 2,621, 52, 3, 3 and 0
violations; wire 304,583 um against r44's 304,647 um, none on M1. The stage
then stopped at the ECO's fill cells: the final stages' sessions erase
``FILL_CELLS``, which the script read (``can't read "::env(FILL_CELLS)"``),
a fault that no earlier run reached, since r36 and r46 stopped in their
routes. The script now takes the fill masters from the fillers it removes,
and fails (FLW-948) if there are none.

Second trial
------------

With the fill masters fixed, the same ECO on ten threads routed the block
again with the same passes (21,705 down to 0 violations) in 47 min 6 s of
detailed route, 25.7 GB at peak, and the fill stage ended in 52 min 53 s::

    Route ECO end: 3 delay cells, every net routed again, setup -48.0 ps at slow, hold 4.9 ps at fast

The figures are the flow's own, against its 16 ps of hold uncertainty and
before the swap ECO, which lifts r44's -41.0 ps to +10.2 ps at sign-off. The
three delay cells raised the flow's hold from 0.5 to 4.9 ps, and the new
route cost 7.0 ps of the flow's setup. The trial stopped with the fill
stage: no final report, swap ECO or sign-off ran on its database, so its
sign-off slack is not known.

Released builds
---------------

Where no endpoint misses the flow's hold the ECO returns before any changed
line, and the flow copies the routed database as the fill stage's. ``make
eco-trial ECO_TRIAL_MISS=0`` and ``make spmv4-eco-trial ECO_TRIAL_MISS=0``
with the changed script on r49's and r50's routed databases printed ``Route
ECO end: no hold miss, database unchanged`` and wrote fill-stage databases
with the hashes of r49's and r50's (3d4017936b0a and 4b707c5838b7), so the
release 1.2 builds are unchanged by it.
