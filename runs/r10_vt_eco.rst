r10: Vt-swap ECO on the routed database
=======================================

r07 met setup at SS by 0.5 ps and hold at FF by 0.2 ps. The routing ECO
that added the ``scan_out`` buffers had gone over the whole design again in
detailed routing, so we looked for a fix that moves no wire. Every LVT cell
of the kit has an SLVT twin with the same footprint and pins, and the two
LEF macros differ only in the implant layer (``LVTN``/``LVTP`` against
``SLVTN``/``SLVTP``), checked for all 212 pairs. A swap therefore needs a new
GDS but no routing.

Script
------

In this run ``flow/eco_vt.tcl`` ran in the final report's hook, on the
filled and routed database. (From r11 on it chooses its swaps in a session
of its own, and the hook only applies them, because extraction in the hook
re-encoded the wires.) It extracts the parasitics, reads them at both corners,
moves every LVT cell on the setup paths under 5 ps at SS to SLVT, and then
moves SLVT cells on the hold paths under 3 ps at FF back to LVT, undoing any
such move that takes a setup path through the cell under 5 ps. The first
version crashed in the second setup round, inside ``get_property`` on a path
object, because a ``replace_cell`` had freed the timing graph that the path
pointed into. The script now reads all paths to instance names before it
replaces any cell.

On r07's database (flow variant ``r07eco``, the final report and GDS run
again, then ``signoff run --only timing``)::

    ECO start: setup 0.5 ps at slow, hold 0.2 ps at fast, SLVT 12.8%
    ECO setup round 1: 6 endpoints under 5 ps, 7 cells to SLVT
    ECO hold round 1: 26 endpoints under 3 ps, 5 cells to LVT
    ECO hold round 2: 23 endpoints under 3 ps, 0 cells to LVT
    ECO end: setup 17.9 ps at slow, hold 0.9 ps at fast, 7 cells to SLVT, 5 to LVT, SLVT 12.8%

=====================================  ========  ==========
figure (sign-off command)              r07       r07 + ECO
=====================================  ========  ==========
worst setup, func, SS                  +0.5 ps   +17.9 ps
worst hold, func and shift, FF         +0.2 ps   +0.9 ps
slack, clocks, sdc, constrained        pass      pass
=====================================  ========  ==========

The flow's own figures after the swap equal the sign-off command's to the
tenth of a picosecond, at both corners. The seven SLVT cells are the window
advance (``u_aligner/pointer_q[1]``, its buffers and the enable logic). The
five LVT cells are gather logic on the x windows' address pins.

What it leaves
--------------

The 23 hold endpoints still under 3 ps have no SLVT cell on their paths, so
a swap cannot slow them. The worst are the x windows' write data and address
pins (``u_load/write_data`` and ``u_index/column`` into the macros) and a
result FIFO register, at +0.9 to +2.0 ps. Only a delay cell, and so a routing
ECO, would mend them. Hold stays positive, but thin.
The electrical item on ``scan_out`` was still open here, because this
database predates the scan stitch's output buffers.
