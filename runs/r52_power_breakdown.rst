r52: power of the release 1.2 macros by group
=============================================

Run r52 splits the power of both release 1.2 layouts at the workload, before
any change of release 1.3, so that each later change is judged against it.
It reads the builds of r49 (three lanes) and r50 (four lanes) as they were
signed off, with ``make power-breakdown BUILD_DIR=...`` (``flow/power_breakdown.tcl``):
the sign-off run's copy of the routed database, its typical SPEF and the
activity of its workload run (every pin annotated, over the whole
5,364 ns run), at TT with the typical Liberty of all three flavours and the
SRAMs' own typical views. The standard-cell total equals the sign-off power
check's to 0.03 mW (27.87 against 27.90 mW at three lanes). The SRAM figures
differ, since sign-off reads its own copy of the macro views, and the SRAMs
are left out of the comparison below.

Groups
------

A cell belongs to the tree when it drives a clock net (tree buffers and the
40 result FIFO clock gates), to the registers when it is sequential, and to
the hold buffers when hold repair named it. All figures are in mW.

====================  ==================  ==================
group                 r49 (three lanes)   r50 (four lanes)
====================  ==================  ==================
tree, 1,289 / 1,358   7.543               8.370
registers             11.242              12.032
hold buffers          0.465               0.517
other logic           8.625               8.503
standard cells        27.874              29.423
  of which leakage    0.156               0.182
====================  ==================  ==================

Clock
-----

The clock is split into the tree cells' own power (internal and leakage),
the switching of the clock nets, shared between wire and pins by the wire's
extracted capacitance, and the internal power that each register draws at
its clock pin (the register's internal power with every other pin held
still).

===============================================  =========  =========
clock, mW                                        r49        r50
===============================================  =========  =========
tree buffers and gates (internal and leakage)    4.206      4.666
clock wires (switching of wire capacitance)      0.900      1.002
sink pins (switching of pin capacitance)         2.437      2.702
sink pins (registers' internal power)            8.714      9.736
clock in all                                     16.257     18.106
registers apart from their clock pins            2.528      2.297
===============================================  =========  =========

The clock takes 58% and 62% of the standard-cell power. Of the part that
the tree itself draws (7.5 and 8.4 mW), 4.2 and 4.7 mW are the internal power
of the BUFx12 tree cells, 605 leaves at three lanes. The 8.7 and 9.7 mW at the
register clock pins do not depend on the tree. Only gating or fewer
registers lower them.

Register banks
--------------

A bank is one RTL register (the instance names without bit and suffix).
The clock-pin power is from the run above. How often a bank changes value,
and how often its load enable is low, come from an RTL simulation of the
same workload with every bank dumped (``make bank-activity``,
``flow/bank_activity.py``), over the testbench's measured window of 2,804
cycles (three lanes) and 2,101 (four lanes), which holds no x window load.
"n/a" marks an enable that synthesis builds from several conditions, which
the dump does not hold. Three lanes:

=================================  =====  ========  ==========  ==========  ===========
bank                               flops  clock mW  changes in  enable      enable low
=================================  =====  ========  ==========  ==========  ===========
``u_aligner/skid_data_q``          512    0.598     31%         yes         69%
``u_aligner/window_q``             512    0.597     31%         yes         n/a
``u_accumulator/collect_sum``      384    0.478     74%         yes         n/a
``u_aligner/shift_q``              371    0.432     100%        no
``u_aligner/capture_data_q``       256    0.299     31%         no
``u_tree/token_q``                 211    0.257     100%        no
``u_accumulator/result_row``       192    0.234     99%         yes         26%
``u_aligner/group_q``              145    0.170     100%        no
``u_lane[k].u_mul/partial_q``      3x135  0.481     100%        no
``u_accumulator/collect_row``      128    0.156     99%         yes         n/a
``u_accumulator/merge_sum``        128    0.154     74%         yes         26%
``u_load/write_data_q``            128    0.151     0%          no
``u_accumulator/buffer_sum``       128    0.148     99%         yes         n/a
``u_ring/snapshot_q``              104    0.128     3%          yes         97%
``u_aligner/params_group_q``       68     0.085     0%          no
``u_aligner/params_shift_q``       65     0.081     0%          yes         n/a
``u_result/g_entry[k].data_q``     2,560  0.032     2%          gated       98%
=================================  =====  ========  ==========  ==========  ===========

Four lanes differ in the accumulator: ``collect_sum`` (384 flops, 0.482 mW)
and ``buffer_sum`` (128, 0.161 mW) never change at the workload, whose rows
fill whole groups, and ``result_row`` and ``merge_sum`` change in 99% of
cycles. The aligner's banks change in 38% of cycles.

What this leaves for gating
---------------------------

- The largest banks with their enable low most cycles are the window and
  skid registers (1,024 flops, 1.2 mW), which keep their
  enables because they close the pointer loop (review row P1), and the
  input capture registers, which load every cycle by the interface rules.
- The result FIFO is gated already and its 2,560 flops draw 0.03 mW.
- What is left with its enable low most of the time is small: the ring
  snapshot (0.12 mW), the block parameters (0.17 mW) and, at four lanes only,
  ``collect_sum`` and ``buffer_sum`` (0.64 mW). The load unit's write data
  has no enable.
- The tree's own 4.2 and 4.7 mW of BUFx12 internal power is the largest
  single lever, so release 1.3 starts with the tree.

Not checked
-----------

Power is at TT with the sign-off run's activity only. The SRAM power is left
out and rests on typical-only views. The clock-pin split holds every other
pin of a register still, so it counts the clock's own internal energy and
not the part that a changing output adds. The RTL dump covers the measured
window only, so the load unit's registers read as idle there.
