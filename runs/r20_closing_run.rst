r20: make signoff from a clean checkout of 15725e9
==================================================

``make signoff`` ran in one go from a fresh clone of commit 15725e9 (the
flow of r19: r18's, with the ECO's slew test for hold-buffer swaps of
4fe775a) with an empty build folder, in 1 h 42 min. Detailed routing took
63 min on eight threads (22.9 GB at its peak), six minutes more than in r18
because the placement trials of r21 ran beside it on four threads.

Result: ``SIGNOFF PASS``, 29 checks passed, none failed (frozen, antenna,
rebuilt, levels and faults not applicable), and ``make signoff`` exited with
status 0. Every project check passed: the floorplan check (the result
FIFO's region item open in ``signoff/pending``, 30.0% of its cells outside
its strip), bit-slice, clock figures at SS, FF and typical, the shift
simulation of all eight chains, four-state, and the views' read-back at SS
and FF.

This is the first clean ``make signoff`` that passed. It repeats r18 up to
the ECO, and r19 after it: the router's first pass left 19,601 violations,
as in r18; the ECO made ten swaps, three of them hold buffers in its first
hold round and none in its second, as in r19.

=================================  ==============
figure                             r20
=================================  ==============
setup slack, SS                    +17.0 ps
hold slack, worst (FF)             +2.1 ps
clock slew at typical              45.4 ps
port registers from the mean       42.6 ps
IR drop                            1.05% (7.3 mV)
power                              59.7 mW
placed cells                       65,553
DRC markers of judged rules        0 (52 of 260 windows)
router violations after pass 0     19,601
=================================  ==============

Its placement (``3_place.odb``: setup +48.4 ps and hold -26.1 ps with ideal
clocks, HPWL 221,194 um, the FIFO 30.3% outside its strip) is the reference
for the placement trials of r21. After the tree the flow reported +23.3 ps
setup and +6.9 ps hold (``4_1_cts.log``). The release is not cut from r20: the FIFO's
region item was still open, and r21 changed the floorplan for it.
