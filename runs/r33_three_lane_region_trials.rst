r33: three-lane region trials and the first route ECO
=====================================================

Run r33 follows r31, whose only project miss was lane 0's multiplier, 11.4%
outside its row segment against the 10% limit. It took r31's synthesised
netlist and floorplan from placement onwards, at 9d739d7 and then ef726c7
(routing on twelve threads), in the checkout of r31. Two region trials were
judged at placement, and the first of them was routed.

Trial 1: the multiplier in an inclusive region
----------------------------------------------

``flow/band_blockage.tcl`` put lane 0's multiplier (3,547 cells) into an
inclusive region over its row segment (x 2.16 to 76.14, y 75.72 to 118.80 um),
the region that the floorplan check holds it to. The check on the placed
database::

    u_lane[0].u_mul: 3465 cells, 476.8 um2, box x 6.7 to 76.0 y 72.2 to 103.3, centroid 46.0 89.2, 2.0% outside
    FAIL 1338 of 12117 u_aligner cells (11.0%) stand outside the west region

The segment overlaps the aligner's west region (x 2.16 to 54.43, y 23.77 to
98.08 um), and the multiplier's centroid moved into that overlap, so the
aligner spilled out instead. Timing lost too. After the tree the flow read
+40.7 ps setup (3,723 hold buffers), and at the fill stage, after routing,
-26.3 ps setup and -4.9 ps hold by the flow's own extraction, against +0.1 ps
and -2.5 ps in r31.

Trial 2: the aligner in its region as well
------------------------------------------

A second inclusive region held the aligner's 11,857 unfixed cells in the west
region, sized from the synthesised areas of the aligner and the extractor at
the placement density (x 2.16 to 56.83 um between the ``mat_`` pins).
Detailed placement then failed::

    [ERROR DPL-0017] cannot place instance u_aligner/_18645_.

The aligner's region, which also holds its bit-sliced columns and lane 0's
dictionary, has no room left for legalization. The trial was not committed.

The route ECO on the three-lane macro
-------------------------------------

Trial 1's routed database missed hold by the flow's measure, so the fill stage
ran ``flow/route_eco.tcl``: four endpoints, four delay cells, legalized with
every other cell locked (7.0 um of displacement in all). Its detailed route
then rerouted the whole block rather than the four nets::

    [INFO DRT-0181] Start track assignment.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 0 violations.
        Completing 30% with 711097 violations.
        Completing 90% with 1556980 violations.

It was at 20 GB and 90% of the first iteration after 8 minutes when it was
stopped, to free the memory for the derivative's route. On r30's database the
same step had started with no violations for 20% of its first iteration
before it was stopped too, so neither run showed whether it converges, or
why the routed wires are not kept.

What stays
----------

- Trial 1 is taken out again: ``bugle_spmv`` is placed as in r31, and lane
  0's multiplier miss (11.4% in r31) stays open.
- The route ECO stays in the flow. It leaves a database with no hold miss as
  it was read, which is the derivative's case, but where it has work to do,
  its incremental route is not yet shown to work. That, and the flow's own
  hold miss of the three-lane macro (-2.5 ps in r31), stay open.
- Routing of trial 1 took 59 min 47 s on twelve threads (24.4 GB), beside
  the derivative's route for most of it. The two together took the machine's
  memory, and the derivative's route was killed (signal 9) and run again.
