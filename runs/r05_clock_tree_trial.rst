r05: clock tree trial on the four-lane placement
================================================

Before the design went to three lanes, we took the placed database of r04
(``LANES`` = 4) through the project's new clock-tree step and global routing,
to try the tree, the SRAM clock hook and hold repair on a full-size netlist.
The run used a copy of the r04 results (flow variant ``dev4``) and was not a
CI run. Detailed routing was not started on it.

Clock tree
----------

The pre-tree hook set the clock wire estimate to M5 and took the eight SRAM
clock pins off the net::

    [INFO FLW-0922] Took 8 SRAM clock pins off the tree.
    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0099]  Sinks 8688
    [INFO CTS-0100]  Leaf buffers 684

After the tree the hook hung each SRAM on the leaf net of the nearest
ungated register, 1.4 to 17.2 um from its clock pin. The tree builder put the
40 result FIFO clock gates on a tree of their own, so the FIFO's registers
arrive about 140 ps before the accumulator's (``report_clock_skew``: 162 ps
of setup skew on ``clk``, 46 ps on ``ring_clk``).

Hold repair
-----------

The first run repaired hold with a margin of 20 ps. It had found 9,995
endpoints below that margin and was still inserting buffers after 10,000
iterations, with the worst endpoint stuck::

    Iteration | Resized | Buffers | ... |   WNS   |   TNS     | Endpoint
         9990 |       0 |   10176 | ... | -49.972 | -4770.114 | u_lane[2].u_mul/partial_q[146]$_DFF_P_/SI

We stopped it and timed the tree without repair. At the fast corner 1,143
endpoints had negative hold slack, 3,914 were below 10 ps and 9,995 below
20 ps. Of the last, 8,656 were scan inputs (SI), 1,025 data pins and 314 SRAM
pins. The margin, not the tree, made most of the work.

The stuck endpoint was the first flop of chain 2. Its SI pin hung straight on
the ``scan_in[2]`` port, because the flow buffers the ports before the scan
stitch makes those nets, and the resizer would not insert a hold buffer on
the port's net. The flop's clock arrives 61 ps after the mean of the port
registers, against which the input's zero hold delay counts::

    274.19   u_load/write_data[2]$_DFF_P_/CLK     (mean arrival, reference pin)
    280.83 v u_lane[2].u_mul/partial_q[146]$_DFF_P_/SI    data arrival
    335.21 ^ u_lane[2].u_mul/partial_q[146]$_DFF_P_/CLK
    -70.22   slack (VIOLATED)

Fixes
-----

- The scan stitch now puts a BUFx2 input buffer on every ``scan_in`` port,
  next to its pin, so that hold repair can lengthen the path to a late first
  flop.
- The hold margin went from 20 to 5 ps.

With both, the second run repaired hold with 4,207 buffers (2.1% of the
area) in 99 s, and ended at +76.4 ps setup and +2.4 ps hold with the
tree's parasitics estimated from placement.

Global route
------------

Global routing of that database took 22 s and ended without overflow, at 17%
of the capacity of M2 to M7::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        576470   206867     35.89%         0 /  0 /  0
    M3        799900   248260     31.04%         0 /  0 /  0
    M4        613034    82109     13.39%         0 /  0 /  0
    M5        633085    38769      6.12%         0 /  0 /  0
    M6        436291    42878      9.83%         0 /  0 /  0
    M7        504246     1006      0.20%         0 /  0 /  0

The run was stopped during the repair after global routing, because the
three-lane design took its place.

Port registers
--------------

``checks/clock_figures.tcl`` on the tree's database (slow corner, placement
parasitics) found 420 port registers on ``clk``, arriving at 326.5 to 393.1 ps
around a mean of 350.9 ps, the farthest 42.3 ps from it
(``u_load/capture_data_q[25]``), against a limit of 50 ps. The registers of
the whole tree arrived at 226.7 to 393.1 ps.
