r09: make signoff from a clean checkout
=======================================

This run is ``make signoff`` from a fresh clone of commit ef559ba, with an
empty build folder, in one go: synthesis, floorplan, placement, the tree,
global and detailed routing, fillers, the final report, the GDS, both timing
views, ``signoff run signoff/bugle_spmv.toml`` in both modes at every corner,
and then the project's own checks on the routed database. It took 3 h 28 min
40 s. It is the first routed run with the scan stitch's ``scan_out`` output
buffers and with the grid's M7 straps between M6 and M8.

Grid before routing
-------------------

Before the run reached detailed routing, we streamed the grid of the same
flow (its tree database, with no signal wires yet) to GDS and ran the
sign-off command's drc check on it alone, in the 52 windows that r07 failed
in and in 52 more (``--seed 2``). Both passed, and the first reported its two
pending rows as empty::

    fail pending/rule/M6.W.2: nothing fails under the pending row bugle_spmv:drc:rule/M6.W.2: remove the row
    fail pending/rule/V7.M7.EN.1: nothing fails under the pending row bugle_spmv:drc:rule/V7.M7.EN.1: remove the row

Flow
----

The placement and tree databases came out byte for byte equal to those of
the same files run stage by stage in the main build folder, so a run at its
fixed thread counts repeats. Global routing ended with no overflow (M2 37%,
M3 31%, M4 14%) and added 142 hold buffers. Detailed routing on eight threads
took 2 h 16 min and peaked at 22 GB::

    [INFO DRT-0199]   Number of violations = 19386.   (pass 0, 29 min)
    [INFO DRT-0199]   Number of violations = 2278.    (pass 1, 43 min)
    [INFO DRT-0199]   Number of violations = 1565.    (pass 2, 33 min)
    [INFO DRT-0199]   Number of violations = 35.      (pass 3, 17 min)
    [INFO DRT-0199]   Number of violations = 5.       (passes 4 and 5)
    [INFO DRT-0199]   Number of violations = 0.       (pass 6)

Sign-off
--------

``SIGNOFF FAIL``: 23 checks passed, and five failed::

    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.00258 ns (at least 0), u_load/write_data[116]$_DFF_P_/QN to u_lane[2].u_gather/u_xwin/u_macro/wd_in[52]; 1 of 20445 endpoints miss
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 62.008 ps (at most 60), u_lane[0].u_mul/partial_q[1][31]$_DFF_P_/CLK; 3 of 10035 pins over
    FAIL  electrical   13 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row bugle_spmv:electrical:port_buffers: remove the row
    FAIL  drc          3 of 5 items passed
            fail pending/rule/M6.W.2: nothing fails under the pending row ...: remove the row
    FAIL  record       19 of 20 items passed
            fail setup_slack_ns: 0.025894, recorded as 0.000493 (within 0.02)

Two are real misses. Hold at FF missed by 2.6 ps on one x window write data
pin, where the path (the load unit's register, a BUFx2 and an INVx1) is all
LVT. Clock slew at TT was 62.0 ps on three pins of one leaf, which reaches
from lane 0's multiplier to the aligner's skid register. The other three
failures say that the fixes worked: the ``scan_out`` buffers and the grid's
M7 straps left the pending rows of electrical and drc with nothing under
them, and setup at SS improved from +0.5 to +25.9 ps, past the 2% that the
record check allows.

============================================  ==========  ==========
figure                                        r07         r09
============================================  ==========  ==========
placed cells                                  64,134      64,039
SLVT share                                    12.7%       12.8%
worst setup, func, SS                         +0.5 ps     +25.9 ps
worst hold, func and shift, FF                +0.2 ps     -2.6 ps
clock slew at TT                              55.0 ps     62.0 ps
port register skew                            31.2 ps     26.6 ps
static IR drop (estimate)                     2.41%       0.96%
power, workload (estimate)                    60.1 mW     60.2 mW
drc, judged rules                             194         0
============================================  ==========  ==========

The project's own checks passed except the clock figures, which found the
same 62.0 ps slew at the typical corner. The floorplan and scan check passed
with its two region items open (8,698 and 2,566 cells), the bit-slice check
found every register on its site, the shift simulation passed on all eight
chains (10,025 flops), and the four-state simulation found no unknown
control output.

Both real misses are mended without new wires by the ECO stage of the final
report (r11).
