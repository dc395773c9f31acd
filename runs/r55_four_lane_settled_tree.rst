r55: the four-lane macro with the release 1.3 tree, first routed run
====================================================================

Run r55 is ``make spmv4-grt`` beside r54 and then ``make spmv4-signoff``,
from the same clean checkout of 4a33bd5, with its detailed route started
once r54's fill stage had ended (00:13). The detailed route ended with no
violation. The session ended while the fill stage's route ECO was routing
the block again, so this record stops at the routed database: sign-off, the
views, the power and the hold loss by class were not reached.

::

    [INFO FLW-0992] Clock leaves sized for 68 ps: 1 of 759 leaf drivers.
    [INFO FLW-0943] Scan links within a clock leaf: 9994 of 10834.
    [INFO RSZ-0032] Inserted 4584 hold buffers.                      (tree stage)
    [INFO RSZ-0032] Inserted 138 hold buffers.                       (global route)
    Route ECO start: setup 18.9 ps at slow, hold -1.2 ps at fast
    Route ECO round 1: 4 endpoints under 3 ps, 4 delay cells

==============================================  ===================  ===================
figure                                          r50 (release 1.2)    r55, routed
==============================================  ===================  ===================
setup at SS before the swap ECO (flow)          +2.4 ps              +18.9 ps
setup at global route, before / after repair    --                   -12.5 / +14.8 ps
hold at FF before the route ECO (flow, 16 ps)   --                   -1.2 ps
hold buffers in the routed database             7,338 (final)        4,722
  shift links                                   4,103                1,627
  functional                                    2,478                2,470
  SRAM inputs                                   757                  625
==============================================  ===================  ===================

The four-lane loop meets setup before the swap ECO with 18.9 ps, 16.5 ps
more than release 1.2. Four endpoints missed the flow's hold by up to
1.2 ps after extraction, so the route ECO placed four delay cells and began
to route the whole block again along its guides, as it does since r51 (47
minutes there). The power estimate of r53 (25.9 mW of standard cells at the
tree, against 29.5 mW on r50's tree) is not yet confirmed by sign-off.

Not checked
-----------

Sign-off, the project checks, the power breakdown and ``make hold-loss``
were not run on this build.
