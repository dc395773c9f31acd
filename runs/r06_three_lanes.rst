r06: first placement at three lanes
===================================

The architecture sets ``LANES`` within 3 to 5 to come nearest 50,000 placed
cells, judged from the first placement after scan insertion and repair. At
four lanes that placement had 66,867 cells (r04), so we rebuilt the design at
three lanes and placed it on an outline derived afresh from its synthesis.

Change
------

- ``LANES`` = 3 in the RTL package. The reduce tree builds (p0 + p1) + p2 in
  the same seven stages as the four-lane tree, so every later stage and the
  credit round trip are unchanged.
- The cases are generated for the RTL's lane count, with groups of at most
  three nonzeros. The bench passed all twelve runs, with 2,998 nonzeros per
  1,000 cycles (999 a lane) and an x window load of 256 cycles.
- Six SRAMs: lanes 0 and 1 in the north row, lane 2 at the east end of the
  south row, so that its outlet is next to the multipliers and the south-west
  corner is free for the aligner.
- The outline script gave a core of 186.624 x 116.640 um (432 rows) at 54.1%.

Figures
-------

=========================  ==============  ==============
figure                     four lanes r04  three lanes
=========================  ==============  ==============
synthesised cells          69,640          59,987
placed cells               66,867          57,575
taps                       --              3,908
SRAM macros                8               6
core (um)                  203.9 x 127.4   186.6 x 116.6
starting utilization       54.0%           54.1%
SLVT share (placed)        14.1%           13.5%
worst setup slack (ideal)  +89 ps          +93 ps
hold before the tree       -11.7 ps        -14.0 ps
=========================  ==============  ==============

Three lanes are 7,575 cells above the estimate and four lanes 16,867, so
``LANES`` stays at 3. Five lanes would be further still.

Synthesis by unit (``flow/unit_report.tcl``)::

    u_aligner            12916 cells   1640.6 um2
    u_accumulator        13073 cells   1644.3 um2
    u_result              7913 cells   1252.5 um2
    u_tree                5335 cells    672.1 um2
    u_lane[k].u_mul       3655 cells    477.4 um2  (each of three)
    u_extractor           3026 cells    362.5 um2
    u_ring                1926 cells    276.7 um2
    total                59987 cells   7889.8 um2, 10,035 flops

Worst setup slack by class after placement (``make paths``), in ps::

    aligner pointer loop   176.6  pointer_q[15] -> pointer_q[16]
    funnel                 465.2  coarse_q[4] -> group_q[101]
    aligner other           94.7  pointer_q[1] -> window_q[287]
    extractor              265.7
    decoders               280.3
    SRAM inputs            562.0
    SRAM outputs           627.9
    multipliers            195.5
    tree                    93.3  split_low -> u_low/align_q[0]
    accumulator            134.8
    result FIFO            155.4  res_tready -> res_tdata[52]
    mat_ inputs            237.8
    xld_ inputs            306.7
    outputs                101.3  mat_tready register -> mat_tready

``signoff run --early`` on the placed database passed lock, placement,
exceptions, constrained and sdc. The floorplan check passed with its two
region items open: 8,703 multiplier, tree, accumulator and FIFO cells stand
west of the macro rows' east edge, and 2,568 aligner and extractor cells
stand outside the west strip, the band's mouth and the free south-west
corner (8,435 at four lanes). The bit-slice check found all 1,124 scripted
registers in eight columns on their sites.

The layout picture in runs/ is this placement. The placer spread the
accumulator into the band between the macro rows and put the load unit and
the ring in the south-west corner, and the tree stands north of the middle,
west of its operand columns.
