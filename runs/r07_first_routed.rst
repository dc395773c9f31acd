r07: first routed macro and the first full sign-off run
=======================================================

This run continued r06's three-lane placement (flow variant ``l3``, later
copied to ``base``) through the clock tree, global and detailed routing,
fillers, the final report and the GDS, and then ran
``signoff run signoff/bugle_spmv.toml --record`` on the routed database in
both modes at every corner. The flow's files are those of commit cbcdf13.

Clock tree and repair
---------------------

The tree took 4 min 20 s. After it, the hook read the constraints again and
repaired timing: no setup violation, 2,645 hold endpoints below the 5 ps
margin, 4,433 hold buffers, and then +64.9 ps setup and +3.5 ps hold with
placement parasitics. The SRAMs were hung on leaf nets 1.6 to 13.4 um from
their clock pins. Global routing ended with no overflow (M2 37%, M3 31%, M4
13% of capacity), found no setup violation and added 183 hold buffers.

Detailed routing
----------------

Detailed routing on eight threads took 2 h 34 min and peaked at 22 GB. Its
first pass left 19,747 violations, most of them end-of-line keep-outs,
rechecks and shorts on M2, and the count then fell to 0 at the seventh pass::

    [INFO DRT-0199]   Number of violations = 19747.   (pass 0, 36 min)
    [INFO DRT-0199]   Number of violations = 2342.    (pass 1, 45 min)
    [INFO DRT-0199]   Number of violations = 1530.    (pass 2, 29 min)
    [INFO DRT-0199]   Number of violations = 47.      (pass 3, 15 min)
    [INFO DRT-0199]   Number of violations = 4.       (passes 5 and 6, 3 min each)
    [INFO DRT-0199]   Number of violations = 0.       (pass 7, stubborn tiles)

The flow's antenna check found no violation (ASAP7 has no antenna rules).
The final report first stopped on PSM-0021, because the platform gives M8
and M9 no resistance, and ran once ``flow/final_rc.tcl`` set them.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``: 26 checks passed, and drc and electrical
failed. The main figures:

============================================  ==================
figure                                        r07
============================================  ==================
placed cells (taps and fillers aside)         64,134
SLVT share                                    12.7%
utilization with taps and macros              56.9%
worst setup, func, SS                         +0.5 ps
worst setup, func, TT and FF                  +170.3 ps, +207.8 ps
worst setup, shift, SS                        +698.0 ps
worst hold, func and shift, FF                +0.2 ps
worst hold, SS and TT                         +18.8 ps, +8.2 ps
clock latency (mean), skew                    264 ps, 53.5 ps
port register skew                            31.2 ps
clock slew at typical                         55.0 ps
power, workload at 1.0 GHz (estimate)         60.1 mW
static IR drop (estimate)                     2.41% (16.9 mV)
wire length, vias                             301,164 um, 637,427
router violations                             0
============================================  ==================

The worst setup path is the window advance: ``u_aligner/pointer_q[1]`` to
``u_aligner/window_q[1]``, the pointer loop's enable into the window
registers. The worst hold path is an x window's address pin
(``u_index/column[17]`` to ``u_lane[1].u_gather/u_xwin/u_macro``). Paths and
power that touch the SRAMs rest on their typical-only views and are
estimates.

Misses
------

- electrical, port_buffers: the eight ``scan_out`` pins hang straight on
  their ``scan_en`` gates, with no buffer between logic and port. The scan
  stitch now adds one. An ECO script that added the same buffers to this
  database (fillers removed, cells locked, incremental global route, then
  detailed route) was stopped: the detailed route went over the whole design
  again, with 251 violations at 70% of its first pass after 35 minutes.
- drc: 166 ``M6.W.2`` markers (M6 wider than 640 nm) and 28 ``V7.M7.EN.1``
  markers (V7 enclosure by M7), in the 52 of 260 windows that the deck ran
  on. They stand on the crossings of the M5 straps with the M8 straps
  (x 29.46, 29.65, 34.86, 35.05, and so on every 5.4 um), where the grid's
  M5-to-M8 via stacks leave M6 and M7 pads. In r07's floorplan database 1,902
  of the 2,968 M6 pads of the grid's vias are taller than 640 nm. The grid now
  joins M6 to M8 through M7 straps of 0.544 um instead of direct stacks, and
  on the same floorplan that leaves none of 2,470 M6 pads taller than 640 nm.
  That grid has not been routed, nor judged by the deck or the IR check,
  because it needs the floorplan and everything after it to be run again.

Our own checks on the same database: the floorplan and scan check passed
with its two region items open (8,704 and 2,568 cells), the bit-slice check
found all 1,124 registers on their sites, the clock figures passed at every
corner (port registers at most 32.1 ps from their mean at SS, clock slew
55.0 ps at typical), and the shift simulation passed on all eight chains.
