r18: make signoff from a clean checkout of 5c90a12
==================================================

``make signoff`` ran in one go from a fresh clone of commit 5c90a12 (one
SRAM a clock leaf, after r17) with an empty build folder, in 1 h 41 min
(detailed routing 57 min on eight threads, 22.7 GB at its peak). Synthesis
and placement repeated r17's exactly; the tree differs only where the SRAMs
join it.

Result: ``SIGNOFF FAIL``, 28 checks passed and one failed, ``electrical``.
``clocks`` and ``rtl`` passed. All of the project's own checks passed: the
floorplan check (with the extractor's new region, the result FIFO's item
open), bit-slice, clock figures at SS, FF and typical, shift simulation,
four-state, and the views' read-back at SS and FF.

The failure
-----------

One pin over the transition limit at SS in both modes: ``place3199/Y``,
399 ps against 320 ps. ``place3199`` is a BUFx2 that drives bit 63 of the
write data of lanes 0 and 1's x-window SRAMs (``wd_in[63]``), and the ECO's
hold round had swapped it for the hold buffer of the same footprint,
HB2xp67, which cannot drive that net. The ECO checked the swap's setup
slack, not its slew. The fix (4fe775a) takes a hold-buffer swap back when
any pin of its output net passes 288 ps in the ECO's extraction, 90% of the
limit.

Figures
-------

=================================  ==============  ==============
figure                             r17             r18
=================================  ==============  ==============
setup slack, SS                    +8.6 ps         +17.0 ps
hold slack, worst (FF)             +1.3 ps         +2.1 ps
hold before the ECO (flow, FF)     -3.2 ps         -4.4 ps
clock slew at typical              62.7 ps         45.4 ps
port registers from the mean       41.6 ps         42.6 ps
insertion delay at SS              162 to 331 ps   162 to 330 ps
IR drop                            1.05%           1.05% (7.3 mV)
power                              59.7 mW         59.7 mW
placed cells                       65,645          65,553
SLVT share                         12.9%           12.9%
router violations after pass 0     19,542          19,601
detailed routing                   53 min          57 min
=================================  ==============  ==============

The worst clock slew moved from lane 0's SRAM leaf to the accumulator
(``u_loop_add/out_sum[3]``, 45.4 ps at typical, 57.4 ps at SS), and the ECO
had no leaf driver to swap. The ECO started at -12.0 ps setup and -4.4 ps
hold by the flow's extraction and made 9 swaps, four of them hold buffers.
The result FIFO stands 30.0% outside its east strip; the extractor, in its
south-west corner, 0.0%.
