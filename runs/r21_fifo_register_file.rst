r21: the result FIFO placed as a register file in its strip (placement trials)
===============================================================================

The floorplan check's one open item is the result FIFO: in r18 30.0% of its
cells stood west of its 20.2 um east strip, against 10% allowed, because the
FIFO is placed as a block about 31 um wide over 80 um of the core height
(y 26 to 112 um). The east strip is as tall as the core, so the FIFO only fits
it if it uses the strip's whole height. Run r21 is seven placement trials on
the netlist of 15725e9, each taken from the pin placement to detailed
placement at four threads and read with the floorplan check, in scratch
checkouts. Only the adopted one (G1) was run with the scripts as they
are committed; the others are described here and not committed.
The reference is r20's own placement of the same commit (``3_place.odb``
of the clean run): worst setup slack +48.4 ps and hold -26.1 ps with ideal
clocks, HPWL 221,194 um, and 30.3% of the FIFO outside its strip.

Trial A: the ``res_`` pins spread over the east edge at 1.728 um (36 M4
tracks) instead of 0.288 um, in bit order, so that the FIFO's bit slices
would stack along the core height. The placer kept the FIFO as one block
over y 20 to 105 um: 34.7% of its cells outside the strip. The strip's
bands south of y 20 um and north of y 105 um stayed empty; the rest of the
strip was at the placement density. Spread pins alone do not pull the
FIFO's 2,560 storage registers apart, because each entry's 64 registers
share a gated clock and the write data, and those nets keep an entry
together.

An inclusive placement region (an OpenDB ``dbRegion`` of the strip holding
every ``u_result`` cell) was tried on trial A's database: global placement
reported only the top-level region and gave the same placement, cell for
cell. This global placer takes regions only from power domains, so a plain
region is no placement constraint here.

Trial B: the FIFO as a bit-sliced register file, fixed before global
placement in the way the aligner's columns are. The ``res_`` pins stand six
rows (1.62 um) apart, bits 0 to 31 from the south, then ``res_tvalid``,
``res_tlast`` and ``res_tready``, then bits 32 to 63. Data bit i takes the
six rows centred on its pin: its output register on the band's upper middle
row beside the pin, and its 40 entries one to a row, six entries to a site
column, in seven columns across the strip (entry e's 64 bits form one
column). The strip's width comes from the FIFO's area at the placement
density, as in the floorplan check.

Trial C: trial B, and the accumulator's result registers (the merge tree's
final sum and the last stage of the row index pipeline, which are the FIFO's
write data) fixed in one column just west of the strip, bit i in band i.

================  =======  =======  =======  =======  ========  ========
placement         setup    hold     HPWL     FIFO     lane 0    lane 2
                  (ps)     (ps)     (um)     outside  multipl.  multipl.
================  =======  =======  =======  =======  ========  ========
r20 (15725e9)     +48.4    -26.1    221,194  30.3%    4.9%      1.6%
trial A           +67.4    -23.4    226,053  34.7%    5.2%      1.4%
trial B           +102.0   -22.8    221,406  0.1%     44.7%     51.2%
trial C           +37.7    -22.9    221,863  0.1%     43.8%     48.3%
================  =======  =======  =======  =======  ========  ========

(Setup and hold with ideal clocks and placement parasitics after the
placement repair; the multiplier columns give the share of each lane's
multiplier outside its region. The other units stayed within 10% in every
trial.)

Trials B and C close the FIFO's item: 0.1% of its cells outside the strip,
and the storage registers on their sites. They open two others. With the
FIFO in its strip, the accumulator takes the room the FIFO left, from y 7 to
114 um over the east half, including the south-east corner where lane 2's
multiplier stood; lane 2's multiplier moves west into the band above the
south row and into lane 2's channel (centroid x 107, y 30 um instead of
136, 12), and lane 0's moves east out of its part of the north row into the
band and lane 1's channel (centroid 68, 86 instead of 48, 96). Trial C's
result column does not hold the accumulator back, and trial C ends with
64 ps less setup slack than trial B, so it was dropped.

The plan keeps only the decoders and the gather logic in the band and only
each lane's address and read-data registers in its channel. The next trials
add partial blockages to trial B for global placement only, removed before
detailed placement as in r08:

- Trial D: 35% over the whole band between the rows (x 32.2 to 113.4 um)
  and over every channel and the gap between the north row's lanes.
- Trial F: 35% over the band east of the south-west corner (x 76.1 to
  113.4 um) and over the channels of lanes 1 and 2 only, since lane 0's
  channel, the gap and the band's mouth lie in the regions of lane 0's
  multiplier and of the west units.
- Trial G1: trial F with the channels at 20%.
- Trial G2: trial F with the channels at 10%.

=========  ======  ======  =======  ====  =====  =====  =====  =====  ======
trial      setup   hold    HPWL     FIFO  lane 0 lane 2 align. extr.  others
           (ps)    (ps)    (um)                                       (worst)
=========  ======  ======  =======  ====  =====  =====  =====  =====  ======
D          +55.5   -25.0   231,898  0.5%  11.1%  0.4%   10.7%  8.3%   4.0%
F          +61.5   -19.8   222,790  0.1%  9.5%   11.5%  6.2%   0.0%   4.6%
G1         +69.9   -19.7   223,574  0.0%  9.8%   5.2%   6.9%   0.0%   4.6%
G2         +67.5   -19.7   223,896  0.1%  10.3%  5.2%   6.8%   0.0%   4.6%
=========  ======  ======  =======  ====  =====  =====  =====  =====  ======

Trial D's band blockage covers the band's mouth, which pushes the aligner
and the extractor out of their regions. In F, 406 of lane 2's multiplier
cells stay in its channel and the band over the south row; at 20% the
channel holds fewer. G1 is the only trial with every unit within 10%, and
it has the best setup slack of all the placements here, 21.5 ps more than
r20's; its wire length is 1.1% above r20's. Lane 0's multiplier is the
closest to the bound (9.8%): between G1 and G2 it moves by half a point
either way, so the bound is met with little room.

Decision: trial G1 is the flow from here on (``flow/bit_slice.tcl``,
``flow/band_blockage.tcl``, ``flow/band_release.tcl`` and the ``res_`` pins
in ``flow/pins.tcl``), and the FIFO's row leaves ``signoff/pending``. The
placement picture of G1 is ``r21_place.png``. Whether the routed design
still meets its clock, timing and floorplan checks is left to the next
clean run.
