r34: a partial blockage over the top of the south-west corner
=============================================================

Run r34 places the three-lane macro from its floorplan with r31's netlist
(the cleaned RTL of e9c57b9) and one change: a partial blockage at the band's
35% over the top of the south-west corner, x 30.0 to 76.14 um and y 65.45 to
75.45 um. In r31 most of lane 0's multiplier cells outside its row segment
stood in that strip, less than 10 um below the segment:

=====================  ==========================
x, y bin (um, 10 um)   multiplier cells outside
=====================  ==========================
30 to 40, 70           260
50 to 80, 70           92
70 to 80, 60           20
100 to 120, 60 to 70   32
=====================  ==========================

The bins count cell origins on the placed database of the CI run of 36388b6,
whose netlist and flow are r31's (404 cells, against the check's 395, which
counts cell centres).

The corner holds only the extractor (379 um2 in 3,265 um2 of room at 0.60),
so the timing-driven placer had nothing to keep the multiplier above it. The
blockage guides global placement only and goes before detailed placement with
the others. The floorplan check on the placed database::

    u_aligner: 11993 cells, 1743.2 um2, ... 7.4% outside
    u_extractor: 2832 cells, 379.1 um2, ... 0.6% outside
    u_lane[0].u_mul: 3456 cells, 476.3 um2, ... 2.3% outside
    Floorplan check passed

=====================  =====  =====
share outside          r31    r34
=====================  =====  =====
lane 0's multiplier    11.4%  2.3%
aligner                6.7%   7.4%
extractor              0.0%   0.6%
=====================  =====  =====

r31's figures are from its routed database and r34's from placement. The
placement was not routed, so its timing and the routed floorplan check are
not known yet. The derivative has no south-west corner (both rows start
together), so its blockages are unchanged.
