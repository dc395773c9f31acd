r17: make signoff from a clean checkout of 1e737ef
==================================================

``make signoff`` ran in one go from a fresh clone of commit 1e737ef (the
value-width change of r16) with an empty build folder, in 1 h 36 min
(detailed routing 53 min on eight threads, 22.0 GB at its peak).

Result: ``SIGNOFF FAIL``, 28 checks passed and one failed, ``clocks``. The
``rtl`` check that failed r14 passed (6 of 6 items, 712 s). Of the project's
own checks, the floorplan check (with the regions of that commit, two items
open), bit-slice, shift simulation, four-state and the views' read-back at
SS and FF passed; the clock figures failed on the same pin as ``clocks``.

The failure
-----------

Clock slew at typical reached 62.7 ps (limit 60 ps) at
``u_lane[0].u_mul/partial_q[2][32]``, in both modes; it was the only pin of
10,036 over the limit (78.5 ps at SS, 55.0 ps at FF). Its leaf,
``clknet_leaf_226_clk_regs``, drives 12 multiplier registers in lane 0's
channel (x 44 to 48 um, y 107 to 115 um) and both of lane 0's SRAM clock
pins. The flow takes the SRAM clock pins off the net before the tree is
built and joins each to the leaf of the nearest register afterwards; the
nearest register to both SRAM pins of lane 0 was one of these multiplier
registers, 8.5 and 5.9 um away, and lane 1's two SRAMs likewise shared
``clknet_leaf_235_clk_regs``. The ECO gave both leaves SLVT drivers, which
left the first at 62.7 ps. The specification has each SRAM joined to a
register of its own lane's channel; the script did not keep to that.

Two fixes were tried by building the tree again on r17's placed database
(``do-cts``, about two minutes each) and reading the leaves' slews at SS
with placement parasitics:

=============================================  ==================  ===========================
SRAM clock pins join                           SRAM pin to leaf    leaves 226, 235 at SS
=============================================  ==================  ===========================
the nearest register's leaf (r17)              2.1 to 8.5 um       80.8, 80.9 ps (both shared)
the nearest leaf of the lane's gather unit,    16.4 to 31.8 um     not read
one SRAM a leaf (b71e868)
the nearest leaf that no other SRAM has        2.1 to 15.2 um      51.0, 52.2 ps
joined (5c90a12)
=============================================  ==================  ===========================

The gather unit's registers stand far from the SRAM clock pins, so that
version was taken back before any run; the nearest register is in the
lane's channel, as the specification says, and was a multiplier register
only because lane 0's multiplier shares that channel. With one SRAM a leaf
the worst register clock slew at SS with placement parasitics is 52.2 ps,
against 80.9 ps in r17. The closing run r18 takes 5c90a12.

Figures
-------

=================================  ==============  ==============
figure                             r14             r17
=================================  ==============  ==============
setup slack, SS                    +7.3 ps         +8.6 ps
hold slack, worst (FF)             +0.8 ps         +1.3 ps
hold before the ECO (flow, FF)     -4.0 ps         -3.2 ps
clock slew at typical              56.8 ps         62.7 ps
port registers from the mean       42.8 ps         41.6 ps
insertion delay at SS              147 to 320 ps   162 to 331 ps
IR drop                            0.84%           1.05% (7.4 mV)
power                              59.7 mW         59.7 mW
placed cells                       65,843          65,645
SLVT share                         12.1%           12.9%
router violations after pass 0     19,043          19,542
detailed routing                   2 h 30 min      53 min
whole run                          3 h 45 min      1 h 36 min
=================================  ==============  ==============

The ECO started at -19.6 ps setup at SS and -3.2 ps hold at FF by the flow's
own extraction, and swapped 2 clock leaf drivers and 16 cells to SLVT and
one hold buffer (19 swaps). The bench (16 of 16), gate simulation (24 of
24), coverage (99.4% lines, 99.1% branches), mutants (29 of 30, 19 of 20;
10 and 102 survive), equivalence, LVS, DRC (no judged marker in 52 of 260
windows) and ``record`` (20 of 20 against r11's figures) passed.

Detailed routing took 53 min against r14's 2 h 30 min with a like number
of violations after pass 0. Why was not looked into.
