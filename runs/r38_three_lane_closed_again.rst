r38: the three-lane macro closed again from the cleaned RTL
===========================================================

Run r38 is ``make signoff`` of ``bugle_spmv`` in the working build, with the
flow of 2a620f6: r36's synthesis, placement and clock tree were built again
from synthesis (the flow's settings changed), and global routing's repair
met the SRAM clock pins' hold against 36 ps, with the flow's 28 ps read
again after it (``flow/grt_sram_hold.tcl``). It is not a clean run: the
build folder held r36's logs. Detailed routing ended with no violation.

Flow
----

Global routing's repair found 232 hold endpoints (95 in r36) and put 237
hold buffers in. At the fill stage the flow read -31.0 ps setup (the
aligner's pointer loop, as in r31 and r36) and +2.8 ps hold with its SRAM
margin, so the route ECO found no miss and left the database as routed.
The swap ECO gave 28 cells of the loop SLVT twins and ended at +22.7 ps
setup and +2.8 ps hold: the flow's own hold is 0 or better.

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed
    ...
    SIGNOFF OPEN bugle_spmv (not signed off): 29 passed; open: rebuilt; not applicable: frozen, antenna, levels, faults

``rebuilt`` failed only as its pending row said: the committed Liberty
views were release 1.0's (1,606 and 1,589 entries differ at SS and FF; the
LEF is equal). Every project check passed: floorplan (lane 0's multiplier
2.3% outside its row segment, the aligner 7.4%), bit slices, clock figures
at SS, FF and typical, the shift simulation of all eight chains, four-state
and the views' read-back at SS and FF. The views of this build were then
committed, the pending rows taken out, and ``signoff run
signoff/bugle_spmv.toml --record`` ran on the same build; its verdict is in
the README.

=============================  ===============  ===============
figure                         release 1.0      r38
=============================  ===============  ===============
setup slack, SS                +9.4 ps          +22.7 ps
hold slack, FF                 +4.7 ps          +2.8 ps
flow's hold after the ECOs     -4.8 ps          +2.8 ps
hold buffers                   3,561 (tree)     4,055
  SRAM inputs                  --               857
  functional                   --               1,825
  shift links                  --               1,373
placed cells                   63,453           63,492
wire                           293,087 um       298,097 um
power                          59.6 mW          59.6 mW
IR drop                        1.08%            0.94%
clock slew at typical          45.4 ps          47.2 ps
port registers from the mean   35.7 ps          25.7 ps
SLVT share                     13.1%            11.8%
utilization, routed            56.0%            56.1%
=============================  ===============  ===============

Release 1.0's hold buffer count is the flow's after the clock tree (r22);
its classes were not counted. Setup at SS is 13.3 ps above release 1.0's,
so no cause search was needed. The 8 ps more hold margin at the SRAM clock
pins cost 140 more hold buffers at global route than r36. Power and IR drop are estimates on
the SRAMs' typical-only views. The worst IR nodes are clock buffers in lane
0's channel (VDD, x 42.2, y 113.1 um) and between lanes 0 and 1 (VSS,
x 68.9, y 90.2 um), the places that the integration notes describe.
