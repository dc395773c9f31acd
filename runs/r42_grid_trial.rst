r42: M5 straps every 2.7 um on the release 1.1 layouts
======================================================

Run r42 takes the routed databases of r39 and r40 (release 1.1), takes the
supply grid out (``pdngen -ripup``), builds it again from ``flow/pdn.tcl``
with the core grid's M5 pairs every 2.7 um instead of every 5.4 um, and runs
the final report's static analysis on the result (slow corner, 0.63 V,
vectorless activity, every M9 strap a source, M8 and M9 resistance from
``flow/layer_rc.tcl``). It was a scratch session for analysis only: the new
straps lie over routed signal wires, so the databases were not written, and
no routing or timing figure comes from it. The same session with the grid as
built reads r41's figures exactly (3.12% and 3.09% at three lanes).

Cause
-----

Record r41 put the three-lane peak in lane 0's channel, where the SRAM halos
cut the rails to about 8 um and each rail reaches M5 through one or two
stacks, and the four-lane peak in the west strip, where a rail crosses a core
M5 strap every 5.4 um under lane 0's multiplier. Both are drops along the M1
and M2 rails between stacks, which fall with the square of the distance
between them, so the M5 pitch was halved over the whole core. The SRAM grid's
M5 straps already stand 2.7 um apart. Global routing of r39 and r40 used 6.9%
and 7.2% of the M5 tracks, so the straps take tracks that no net asked for.

Results
-------

=============  ====  ======================  ======================
macro          rail  release 1.1 (r41)       M5 every 2.7 um (r42)
=============  ====  ======================  ======================
bugle_spmv     VDD   19.64 mV, 3.12%         10.08 mV, 1.60%
bugle_spmv     VSS   19.46 mV, 3.09%         9.94 mV, 1.58%
bugle_spmv4    VDD   16.60 mV, 2.63%         9.70 mV, 1.54%
bugle_spmv4    VSS   16.56 mV, 2.63%         10.39 mV, 1.65%
=============  ====  ======================  ======================

The three-lane worst node moved from lane 0's channel (x 41.9, y 107.7 um) to
lane 0's multiplier west of its dictionary (x 22.7, y 99.1 um), and the
four-lane one to the south-west corner (x 28.7 to 30.6, y 7.0 to 14.9 um).
Both are under the 2.5% that the plan asks of the flow's analysis. The new
grid goes into the flow, and the closing runs give the figures of the layouts
placed and routed with it, alongside the sign-off command's ``ir`` check.

Not checked here: the routing cost of the straps (global route of the next
runs judges it) and the sign-off analysis, which needs a built layout.

The limit of 2.5% now stands in ``flow/ir_nodes.tcl``, which ``make
signoff`` runs on the routed database. On r39's database it fails as it
should::

    VDD worst of 148095 terminals: 19.64 mV (3.12% of 0.63 V) at FILLER_391_733 on M1, x 41.850, y 107.730 um
    VSS worst of 148095 terminals: 19.46 mV (3.09% of 0.63 V) at u_lane\[0\].u_mul/_5698_ on M1, x 42.471, y 107.460 um
    [ERROR FLW-0960] Static drop over 2.5% of 0.63 V on VDD and VSS.
