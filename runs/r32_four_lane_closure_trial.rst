r32: the derivative's first closure run
=======================================

Run r32 is ``make spmv4-signoff`` of ``bugle_spmv4`` at 9364afc, started from
a clean checkout of a50ec18 and moved to 9364afc before global routing (the
route ECO's trigger and twelve routing threads). It carries the cleaned RTL of
e9c57b9 and three flow changes for the misses of r25:

- Scan chains by clock gate (``BUGLE_SCAN_BY_GATE``). On r30's global
  placement the links between differently gated clocks fall from 863 to 46.
- A 10% slew margin for repair (``SLEW_MARGIN``), for the aligner's select
  net that routed 1.3% over the limit.
- The post-route hold ECO in the fill stage (``flow/route_eco.tcl``).

Finding the flow's own hold miss
--------------------------------

The flow's -8.7 ps of r25 and r30 was not the sign-off's miss. Timed on r30's
routed database with the flow's own constraints, the worst endpoints were SRAM
write-data pins of lanes 2 and 3::

    HOLD -8.67 u_core/u_load/write_data[112]$_DFF_P_/QN -> u_core/u_lane[3].u_gather/u_xwin/u_macro/wd_in[48]
    HOLD -4.85 u_core/u_load/write_data[72]$_DFF_P_/QN -> u_core/u_lane[3].u_gather/u_xwin/u_macro/wd_in[8]
    HOLD -1.90 u_core/u_accumulator/result_row[2][30]$_DFFE_PP_/QN -> u_core/u_result/g_entry[0].data_q[60]$_DFF_P_/SI

The flow times SRAM pins with 10 ps more hold uncertainty than sign-off (20
against 10 ps), and the same path read +1.3 ps at sign-off. Both agree to
0.1 ps on the path itself. The SRAM's clock arrives 17 ps after its leaf
buffer, over a routed leaf wire with 13 loads, which the route-stage
estimate did not show. The shift link into the FIFO entry reads -1.9 ps in
both: its capture clock comes through the entry's clock gate 25 ps after the
launch clock. The swap ECO could not reach either. A swap keeps its
footprint, and neither path has a cell that a twin would slow enough (the
link has none at all, and the SRAM path's buffer drives 18.6 fF, which a
hold buffer of its footprint cannot).

The route ECO, tried on r30's routed database, put 29 delay cells on the
misses in its first round and 10 in its second, and legalized them with every
other cell locked. Its incremental detailed route started clean but reached
24 GB, and was stopped, because r31's route ran beside it. Its memory is that
of a whole detailed route, so it must not run beside another macro's route.

Result
------

After the tree the flow placed 2,818 hold buffers, against 3,794 in r25, and
read +61.4 ps setup and +7.9 ps hold. Global routing had no overflow
(471,387 um). Detailed routing took 52 min of work on twelve threads (26.5 GB
peak). At the fill stage the flow read +0.7 ps hold at FF with its SRAM
margin, so the route ECO found no miss and left the database as it was, and
the swap ECO ended at +11.1 ps setup and +0.7 ps hold. Sign-off::

    PASS  slack        42 of 44 items passed      (the two misses are the stale pending rows)
    FAIL  electrical   7 of 13 items passed
            fail slew/func/FF: 76 pins over; worst u_core/u_extractor/_5801_/A1 0.3566 ns (at most 0.32)
            fail slew/func/SS: 62 pins over; worst u_core/u_extractor/_5801_/A1 0.3406 ns (at most 0.32)

    SIGNOFF FAIL bugle_spmv4 (not signed off): 27 passed; failed: slack, electrical

Every other check passed, ``rtl`` among them (6 of 6 on the routed netlist
of the cleaned RTL), with gate simulation 24 of 24 and mutants 30 of 30 and
18 of 20 (on the bench of 9364afc). The run was stopped before the project's
own checks.

==========================  ================  ================
figure                      r25               r32
==========================  ================  ================
setup slack, SS             +22.9 ps          +11.1 ps
hold slack, FF              -1.9 ps           +3.9 ps
flow's hold after the ECO   -8.7 ps           +0.7 ps
hold buffers after the tree 3,794             2,818
slew misses                 10 pins, 324 ps   76 pins, 357 ps
==========================  ================  ================

Causes
------

- Hold is closed at its cause. The chain order keeps the FIFO entries'
  links inside their gated branches, and with it the tree-stage repair placed
  976 fewer hold buffers (the RTL change also moved the placement, so not all
  of the difference is the chain order's).
- The slew misses are select nets of the extractor (``net4567``, 114 loads
  of ``place4568``, a BUFx10) and of the aligner. The buffer's own output slew
  is 23 ps, but the routed wire, 12.4 fF of mostly M2 through a 16 x 4 um
  cluster of pins, adds 117 ps of delay and 349 ps of slew at the far pins.
  Global routing's estimate of the same net read no slew over 288 ps, so the
  10% margin never acted (repair at global route changed nothing). The
  cause is the fanout, and the fix is to split such nets: the flow's
  constraints now limit fanout to 40 where ``BUGLE_MAX_FANOUT`` is set
  (943a288), and the margin is gone.
- Setup lost 11.8 ps on the same kind of net. The worst path, from
  ``pointer_q[0]`` to ``window_q[263]``, runs through ``place4238``, a BUFx10
  with 133 loads (82 ps), whose far pin sees 105 ps of slew and a 124 ps
  OA211. The launch clock also arrives 45 ps after the capture clock (leaf 31
  against leaf 6). The fanout limit takes the first part. The swap ECO now
  gives SLVT twins to every path under 20 ps (9b75996), in place of 5 ps.

r32's databases were not used further. The derivative is placed again from
its floorplan with the fanout limit.
