Bugle-SPMV integration notes
============================

The accelerator places 64 copies of ``bugle_spmv``, one per HBM3
pseudo-channel. Each copy is a flat ASAP7 hard macro with its own clock and
reset pins and a place on the configuration ring. ``bugle_spmv`` has three
lanes, so each copy takes 3 G nonzeros/s at 1.0 GHz, and a matrix source must
pack at most three nonzeros into a group. The figures below come from run r22
(the clean ``make signoff`` of commit 5798b12, whose build passed
``signoff run --release``; see the README) unless a line names another run.
They are release 1.0's. The views now in ``views/`` are those of release
1.2, and where its figures differ they are given under `Changes in release
1.2`_ and `Changes since release 1.0`_; the pins, supply pins and budgets
are the same.

A parent can hold either macro. The four-lane derivative, macro name
``bugle_spmv4``, has the ports, pin edges, port budgets, clocks and modes of
``bugle_spmv``, so it takes the same connections. It differs in its footprint
(208.224 x 131.760 um) and its rate of 4 G nonzeros/s, in groups of up to four
nonzeros. A stream that holds groups of four must go to ``bugle_spmv4``
alone (see `Known limitations`_). Its own notes are under `Four-lane macro`_.

Footprint and pins
------------------

The macro is 190.944 x 120.960 um, with its core 2.16 um inside the die edge
on every side. Its LEF abstract obstructs M1 to M8 over the whole die, so no
parent signal may route across it. The parent needs no halo beyond the die
edge, but its own rows must stop at the die edge, and its routes to the pins
arrive in the plane of the pin's layer.

================  ======  =====  =========================================
pins              edge    layer  placement
================  ======  =====  =========================================
``mat_``          west    M4     bit order from south to north, centred
``res_``          east    M4     bit order from south to north, six rows
                                 (1.62 um) apart on the nearest track,
                                 centred; ``res_tvalid``,
                                 ``res_tlast``, ``res_tready`` between bits
                                 31 and 32
``xld_``          north   M5     in the 10 um gap between lanes 0 and 1
``clk``,          south   M5     below the gap between lanes 0 and 1
resets,
``scan_en``
``ring_``,        south   M5     east of the macro rows
``scan_*[7]``
``scan_*[6:0]``   south   M5     at the middle of each chain's seventh of
                                 the core width
``VDD``,          top     M9     17 and 18 straps of 1.6 um, the whole die
``VSS``                          height
================  ======  =====  =========================================

- The matrix stream should come from the west, so the memory fabric's
  ejection port should sit west of the macro.
- The ring, scan, clocks and resets are all on the south edge, so copies can
  be chained along a row with short ring wires.

Supply
------

The M9 straps are the supply pins. The parent's grid must land on every one
of them on M9 (or reach them from above), since the macro's grid is fed only
there. The drops of the levels add, so the macro's share of the 3% per rail
is its drop at its own worst node, and the parent's grid must hold its drop
to the straps within the rest. Release 1.2 gives both figures for each rail,
fed at every strap: the flow's own analysis (SS, 0.63 V, vectorless power)
and the sign-off command's (the bench's workload at the typical corner,
0.7 V).

===============  ====  ======================  ======================  ==============
macro            rail  flow's analysis, SS     sign-off ``ir``, TT     parent's rest
===============  ====  ======================  ======================  ==============
``bugle_spmv``   VDD   11.31 mV, 1.80%         3.98 mV, 0.57%          1.20% (SS)
``bugle_spmv``   VSS   11.07 mV, 1.76%         3.28 mV, 0.47%          1.24% (SS)
``bugle_spmv4``  VDD   11.19 mV, 1.78%         4.00 mV, 0.57%          1.22% (SS)
``bugle_spmv4``  VSS   11.10 mV, 1.76%         4.09 mV, 0.58%          1.24% (SS)
===============  ====  ======================  ======================  ==============

The figures are those of the release runs r49 and r50, equal to those of r44
and r45, the working builds of the same flow. The parent's rest is counted
against the flow's figure, the more pessimistic of the two, and leaves at
least the 0.5% that the plan asks. The flow's worst nodes lie among the
multiplier cells of lane 0 (three lanes, x 22.7, y 99.1 um) and of lane 2
(four lanes, x 28.2, y 13.2 um); the sign-off command's lie at the SRAMs of
lanes 1 and 2 and, at four lanes, at a clock buffer in lane 0's channel.
Release 1.2 has core M5 straps every 2.7 um in place of 5.4 um, so that no
rail of an SRAM channel is fed by only one or two stacks (see `Static drop
at three and four lanes`_, which describes the grid of the earlier
releases).

Clocks
------

``clk`` (1.0 GHz in ``func``) and ``ring_clk`` (100 MHz) are asynchronous to
each other, and both run at 100 MHz in ``shift``. Each has its own tree inside
the macro. The insertion delay from the ``clk`` pin to the registers is
146 to 317 ps at SS (median 279 ps), 95 to 203 ps at FF (median 172 ps), and
the mean arrival over all the registers of ``clk``, from which the port
budgets count, is stated in each Liberty view. A parent that times the macro
with ideal clocks must set the latency at the macro's clock pin to the
Liberty's clock tree path less that mean, because OpenSTA removes the tree
path from every arc (see `Reading the views in a parent`_).

Resets and sequencing
---------------------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and synchronised
inside, each in its own clock domain.

- After ``rst_n`` rises, the first block must load its dictionary (in
  dictionary mode) and its x window, because a core reset marks both invalid.
  The core takes no block header until the ring's configuration has crossed
  (under 50 ns at 100 MHz).
- Around a core reset both sources must drop every beat that they queued
  before it and restart at a block and a load boundary.
- A signature error (a faulty block header) ends the stream. Every later block
  is discarded and counted, no load is taken, and the signature bit stays set,
  until the next core reset. The host must read the error bits on the ring and
  reset the core.
- ``res_tlast`` is 1 on every result. Blocks are not framed on the result
  port, so a receiver that needs block ends must count rows itself.
- With the ring's enable at 0 the macro finishes its block, takes at most
  four beats of the next block into its buffers and then holds
  ``mat_tready`` low until enable is 1.

Configuration ring and scan
---------------------------

The ring is a 112-bit shift register on ``ring_clk`` with capture, shift and
update controls (specification, Configuration ring). It returns the error
bits and the nonzero, row and block counts as one snapshot. After a ring
reset the status reads zero until the first snapshot taken after it has
crossed, which a capture on the 9th ``ring_clk`` edge after ``ring_rst_n``
rises is the first to read (interface note, Crossing times).

The macro has eight scan chains, each on one clock. Chains 0 to 6 hold 1,400
or 1,401 flip-flops on ``clk`` and chain 7 holds 224 on ``ring_clk``.
``scan_en`` must be held low in ``func``. It gates ``scan_out``, which is
constant while it is low, and it is the test enable of every clock gate. The
two reset synchronisers (five flip-flops each) are off the chains.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival over all the registers of each
clock, and the port registers must stand within 50 ps of that mean (the
sign-off limit). Each release's figure is given in the README.
The fabric's own launch and capture must fit the budgets below.

==========  ===========================  ==============================
port        budget                       note
==========  ===========================  ==============================
``mat_``    650 ps in, 650 ps out        ``func``
``xld_``    450 ps in and out            ``func``
``res_``    400 ps in and out            ``func``; ``res_tready`` reaches
                                         the FIFO read
``ring_``   5 ns in and out              ``ring_clk``, both modes
``scan_``   4 ns in and out              ``shift``, 40% of the 10 ns period
==========  ===========================  ==============================

Hold at the boundary and inside
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream and load inputs have a minimum input delay of 0 ps, and their
capture registers stand at the pins, so every ``mat_tdata`` and
``xld_tdata`` bit needs hold buffers between the pin and its register
(1,332 and 392 functional hold paths in r44 and r49). These buffers are the cost of
the 0 ps minimum. Clocking the capture registers earlier than the mean
would only move the hold check to their fan-out, the skid buffer and window
registers that end the aligner's pointer loop, where hold buffers would take
setup from the loop.

Flat timing of a parent has been reported to read hold inside a block 4 to
6 ps worse than the block alone, and a parent cannot repair inside the macro.
The flow therefore repairs hold against 6 ps more uncertainty than sign-off
at every stage (``BUGLE_PARENT_HOLD``), and sign-off holds each mode to at
least 6 ps at FF. In our own flat parent (record r43, release 1.1's layouts)
hold inside the macro, with a BUFx12 of the parent driving each clock pin,
equalled the macro alone within 0.03 ps at every one of 1,049 endpoints: the
parent's buffer moves launch and capture alike, and the common path is
credited down to the last shared buffer. The difference appeared only where
the parent's session lost part of the macro's parasitics. Without the
macro's SPEF, or with OpenROAD's flat link, where ``read_spef -path`` stops
with STA-0276, hold inside the macro moved by -56 to +6.8 ps (median
-1.3 ps). A parent must therefore read the macro's SPEF in a hierarchical
session and check that every net of the macro is annotated, its port nets
included (see `Check against flat timing`_).

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/handoff``, and ``make check-views`` compares them with flat timing of
the routed macro in a parent. Both run in ``make signoff``. The LEF and the
Liberty views of the closing run are committed in ``views/``, and the
sign-off command's rebuilt check holds them to each new build.

=================================  ===========================================
file                               contents
=================================  ===========================================
``bugle_spmv.lef``                 the abstract above, with pins, supply
                                   straps and obstructions
``bugle_spmv_MODE_CORNER.lib``     late view of ``func`` or ``shift`` at
                                   ``slow`` (SS, 0.63 V, 100 C) or ``fast``
                                   (FF); read with ``read_liberty -max``
``bugle_spmv_MODE_CORNER_early.lib``  early view of the same mode and corner;
                                   read with ``read_liberty -min``
``bugle_spmv_MODE_CORNER.sdc``     the sign-off constraints of that mode,
                                   standalone, for a plain STA session
``6_final.gds``, ``.v``, ``.spef``  layout, netlist and parasitics
=================================  ===========================================

The late and early views of a mode and corner hold the same cell, pins,
setup, hold and recovery arcs and clock tree paths, and differ only in their
clock-to-output arcs, which are the latest and the earliest arrival at the
pin. A ``shift`` view has arcs at every scan port and wherever else flat
timing in ``shift`` has a path.

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

The installed ``write_timing_model`` writes setup and hold as scalars at an
ideal input slew, ignores ``set_timing_derate``, gives one late
clock-to-output and no early one, and was written in ``func`` alone. Its
release 1.1 views were optimistic against flat timing at every pin, by up to
139 ps (record r43). The views of release 1.2 are therefore taken from the
macro's own flat timing by ``flow/views.tcl`` and written by
``flow/views_liberty.py``, one session for each mode and corner, with only
that corner's libraries loaded:

- The session reads the routed database, its SPEF and the mode's sign-off
  constraints with their derates (5% on cells and nets, 10% on the SRAMs),
  and sets the port budgets to 0 without a reference pin and the uncertainty
  to 0, so that every figure counts from the clock at the macro's clock pin.
  The ports' driving cells are left out, since the clock port's driver would
  count into every arc.
- Setup (or recovery) is the period less the worst slack from the pin, and
  hold the worst hold slack negated, per rise and fall of the data, over data
  slews of 5 to 300 ps and clock slews of 10 to 80 ps at the clock pin.
- Clock-to-output is the latest and the earliest arrival at the pin, over
  clock slews of 10 to 80 ps and loads of 1 to 80 fF. The output nets'
  parasitics are read again after each change of load, because OpenSTA keeps
  a net's reduced parasitics from its first load.
- Every figure is also taken midway between table points. Each table is
  widened by what a straight line between its points loses there, and by a
  guard of 1 ps, so that interpolation in a parent stays pessimistic.
- The reset pins are bound by ``set_max_delay -ignore_clock_latency`` in
  sign-off, which no Liberty arc can carry, so the views give them a recovery
  arc against their own clock.
- OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
  so in ``shift`` with ``scan_en`` held at its port, registers behind clock
  gates have no clock (chain 5 starts behind one). The ``shift`` sessions and
  the check hold ``scan_en`` at every load except the clock gates' test pins.
  ``scan_en`` itself gets no arc: it is static in each mode, and the parent
  must hold it steady while a mode lasts. Its port also takes no part in the
  data slew sweep, as in the check: OpenSTA carries a slew set on it to the
  outputs of the gates that it holds, and in the clean run r47 the sweep's
  last slew, 300 ps, made ``scan_out[7]``'s early clock-to-output in the
  ``shift`` view at SS 0.48 ps later than flat timing, which the check
  failed.
- Output pins are written with no capacitance, since OpenSTA adds an
  output's Liberty capacitance to the load that its own arcs see.

Reading the views in a parent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Load the late view with ``read_liberty -max`` and the early view with
  ``read_liberty -min`` for each corner, and the views of the mode being
  timed. OpenSTA warns that the library already exists (STA-1140), which is
  expected.
- The arcs carry the macro's own derates. Give the macro instance a derate
  of 1.0 (``set_timing_derate -early 1.0`` and ``-late 1.0`` with
  ``-cell_delay`` and ``-cell_check`` on the instance), or the parent's derate
  is applied a second time.
- With ideal clocks, set the latency at each clock pin to the view's clock
  tree path less the mean arrival in its header (``-min`` from
  ``min_clock_tree_path``, ``-max`` from ``max_clock_tree_path``), because
  OpenSTA takes the tree path out of every arc. The parent's clocks then
  count from the mean arrival over every register of the clock, as the port
  budgets do. The mean is taken at 40 ps of clock slew and differs between
  the modes, so take it from the view of the mode being timed. Set
  ``set_clock_transition`` to the clock slew at the pin, because with ideal
  clocks OpenSTA looks the arcs up at that slew and not at the pin's.
- With propagated clocks, set no latency on the pin.
- Time the reset pins against their own clock (recovery). A parent that
  keeps sign-off's ``set_max_delay -ignore_clock_latency`` on them would be
  off by about the tree delay.

Check against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` (``checks/views_check.tcl``, ``views_parent.tcl`` and
``views_compare.tcl``) builds a parent that holds the macro as ``u_block``
with every pin on a parent port, in ``func`` and ``shift`` at SS and FF. Its
flat side times the macro's netlist and SPEF in ``sta`` with propagated
clocks and sign-off's derates, and its view side reads the two views as
above. The port nets lose their wires when a SPEF is read with
``read_spef -path``, so the flat side reads them again under the parent's
names and fails on any net left unannotated. Both sides count from the mean
clock arrival. Every input is compared on setup and hold slack and every
output on late and early arrival, per rise and fall, at every table point
and midway between them. The check fails where a view is optimistic at any
point, pessimistic by more than 10 ps, or where one side has a path and the
other none. It also times hold inside the macro at FF, with a BUFx12 of the
parent on each clock pin, against the macro alone, and fails below 0.

Bit-sliced registers
--------------------

The aligner's window, shifter-stage and aligned-group registers, and the
tree's operand registers, are placed by script in bit-ordered columns, one
register a row; the result FIFO's storage and output registers in columns of
one register a band of six rows, bit i in the band of the i-th ``res_tdata``
pin. ``flow/bit_slice.tcl`` places them before global placement,
and ``flow/bit_slice_check.tcl`` checks on any later database that they are
still there. Both work only on a database of this block.

Placement script
~~~~~~~~~~~~~~~~

The flow runs the script from ``flow/place_setup.tcl``, its
``PRE_GLOBAL_PLACE_TCL``, which then makes the partial blockages of
``flow/band_blockage.tcl``, on the block that global
placement has loaded (``3_2_place_iop.odb``), after the macros, taps and pins
are placed. It has no ``read_db`` or ``write_db`` of its own, and its result
is written with ``3_3_place_gp.odb``. It needs ``FLOW_DIR`` (set by the
design config) to find the shared floorplan geometry. To run it outside the
flow, load such a database in OpenROAD, set ``FLOW_DIR`` and source the
script, then write the database.

The registers are found by instance name, with the escapes dropped. The
names must survive synthesis as the hierarchical flow keeps them:

==========================  ===================================================
name                        columns
==========================  ===================================================
``u_aligner/window_q[i]``   ``window_q.0`` (bits 0 to 255), ``window_q.1``
                            (bits 256 to 511)
``u_aligner/shift_q[i]``    ``shift_q.0`` (bits 0 to 255), ``shift_q.1``
                            (bit 256 up)
``u_aligner/group_q[i]``    ``group_q`` (bits 0 to 191)
``u_tree/operand_q[i]``     ``operand_q.N``, 32 bits for each lane N (a
                            two-index name is read as word and bit)
``u_result/g_entry[e]``     ``result_entry.e``, the 64 bits of entry e
``.data_q[i]``
``u_result/res_tdata[i]``   ``res_tdata``, the 64 output registers
==========================  ===================================================

The aligner's columns start on the row 128 below the middle row (row 88 on
this core), so they face the ``mat_tdata`` pins. The operand columns stand
east of the macro rows, in their lane's half of the band. The FIFO's columns
find their bands from the ``res_tdata`` pins' positions in the database. Each column is moved
east from its nominal x to the first site that is free in all of its rows.
Every register is set FIRM in its row's orientation and is given four
properties: ``bit_slice_column``, ``bit_slice_bit``, ``bit_slice_x`` and
``bit_slice_y`` (the site in database units). The check reads only these.

The script logs a count of each bus and a line for each column in
``3_3_place_gp.log``. On r11 it printed:

.. code-block:: text

   [INFO FLW-0923] Found 512 window_q, 371 shift_q and 145 group_q registers.
   [INFO FLW-0921] Column group_q: 145 registers, 47 missing, at x 27.216 um from row 88.
   [INFO FLW-0924] Found 96 operand_q registers.

A bit that synthesis removed is counted as missing and leaves its row empty,
which is normal for ``group_q``. A column with no registers at all stops the
flow with:

.. code-block:: text

   [ERROR FLW-0922] Column <label> has no registers.

This usually means the netlist was flattened or its registers renamed.

The script must run exactly once, on an unplaced database. Every placed cell
counts as taken, so on a placed database no free column is found. The column
search has no limit at the core edge, so the script then runs on without
output instead of failing. On r11's ``3_3_place_gp.odb`` it printed the
FLW-0923 line and then nothing for 31 minutes, when we stopped it.

Check
~~~~~

The check reads the database named by ``ODB_FILE`` and writes nothing. For a
database of a flow variant it runs as:

.. code-block:: text

   make check-bit-slice CHECK_ODB=6_final.odb

``CHECK_ODB`` is a file name in the variant's results and defaults to
``3_place.odb``. The log is ``3_8_bit_slice_check.log`` in the variant's logs.
A database elsewhere can be checked with the ORFS ``run`` target and an
absolute path:

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk \
     WORK_HOME=$PWD/build/flow NUM_CORES=1 run \
     RUN_SCRIPT=$PWD/flow/bit_slice_check.tcl ODB_FILE=<database> \
     LOG_DIR=<folder> RUN_LOG_NAME_STEM=<name>

Every register that carries the properties is held to three rules, with a
tolerance of 1.0 um:

- It stands within the tolerance of its recorded site in x and in y.
- It stands within the tolerance of its column's bit 0 in x.
- It stands above the register of the next lower bit of its column.

The check prints one line per column and a summary, and ends with ``Bit-slice
check passed``. The routed database of r11 gives:

.. code-block:: text

   window_q.0: 256 registers at x 13.176 um
   Bit-sliced registers: 1124 in 8 columns, worst distance 0.000 um
   Bit-slice check passed

A fault prints a ``FAIL`` line, and the check exits with status 1, so make
fails. ``checks/bit_slice_fault.tcl`` writes a copy of a database with
``window_q[100]`` moved 2 um east and bits 40 and 41 of ``shift_q.0``
exchanged, and

.. code-block:: text

   make check-bit-slice-fault CHECK_ODB=3_place.odb

writes that copy to ``build/checks/bit_slice_fault.odb``, runs the check on
it, and passes only if the check fails. On the placed database of r17 (the
closing run of 1e737ef) the check printed on the copy:

.. code-block:: text

   FAIL u_aligner/window_q\[100\]$_DFFE_PP_ is 2.000 um from its site
   FAIL u_aligner/shift_q\[41\]$_DFF_P_, bit 41 of shift_q.0, is out of bit order
   FAIL u_aligner/window_q\[100\]$_DFFE_PP_, bit 100 of window_q.0, stands off its column
   Bit-sliced registers: 1124 in 8 columns, worst distance 2.000 um
   Bit-slice check FAILED with 3 faults

A database on which the placement script has not run gives:

.. code-block:: text

   Bit-sliced registers: 0 in 0 columns, worst distance 0.000 um
   FAIL no bit-sliced registers found

Note these limits of the check:

- The tolerance is wider than a row (0.27 um) and a third of the pitch
  between the window columns, so a register moved 0.9 um east passes, and an
  exchange of neighbours is found only by the order rule, which names the
  upper bit alone.
- The check trusts the properties. It does not compare the count with the
  netlist or with the 1,124 registers of r11, so a register or column that
  lost its properties (after a rebuild from DEF or Verilog, for example) is
  skipped, and only a database with none at all fails.
- It does not check one register a row, the orientation, or the rows against
  the ``mat_tdata`` pins. It shows that the script's placement survived, not
  that the placement is right.

Static drop at three and four lanes
-----------------------------------

Both macros have the same grid at the same pitches, counted from the core
origin. The M1 and M2 rails reach the grid only where a core M5 strap crosses
them, through a single-cut stack from M2 to M5. Between the two SRAMs of a
channel the rails run 7.8 um from halo to halo, and the halos cut every M5
strap that falls inside them, so each rail of a channel is fed by one or two
stacks, depending on where the channel falls on the 5.4 um M5 pitch. The
sign-off command's worst node lies on such a rail in both macros.

We ran the final report's grid analysis again on the routed databases of r29
(``bugle_spmv``, release 1.0's layout) and r30 (``bugle_spmv4``, first pass),
and read the sign-off command's maps of the same runs:

===============  ====  ====  =====================  ===========================
macro            run   rail  flow's own analysis    sign-off ``ir``
                             (SS, 0.63 V)           (TT workload, 0.70 V)
===============  ====  ====  =====================  ===========================
``bugle_spmv``   r29   VDD   16.91 mV, 2.68%        7.57 mV, 1.08%
``bugle_spmv``   r29   VSS   17.53 mV, 2.78%        5.89 mV, 0.84%
``bugle_spmv4``  r30   VDD   16.67 mV, 2.65%        5.50 mV, 0.79%
``bugle_spmv4``  r30   VSS   18.57 mV, 2.95%        5.86 mV, 0.84%
===============  ====  ====  =====================  ===========================

- The sign-off figure is the worse rail. It fell from 1.08% to 0.84% only
  because r29's VDD hot spot has no match in r30. VSS is the same in both.
- In both, the worst VDD node is a level-6 BUFx12 of the ``clk`` tree (24 to
  27 uA) at the west end of a channel rail in the north row, 4 to 5 um from
  the rail's single feed. In r29 it stands between lane 0's x window and lane
  1's dictionary, where the rail carries 59.1 uA and the channel 1,123 uA. In
  r30 it stands in lane 0's channel, whose rail carries 34.3 uA and whose
  channel 746 uA. The busiest channel of r30 (1,129 uA) happens to get two
  stacks per rail and reads 4.01 mV.
- The drop along the rail matches the rails' own resistance (27.9 ohm/um for
  M1 and M2 together) times each load's current and distance from the feed:
  4.59 mV in r29 and 3.14 mV in r30, against 4.28 and 3.15 mV in the maps.
- Power density, grid and sources do not explain it. The die grew 18.8% and
  the power 20.6%, so the density differs by 1.5%. The M8 and M9 pitch is
  10.8 um in both, and both tools feed the same M9 pin straps.
- The flow's own analysis uses vectorless power at SS (119.6 and 143.5 mW)
  and finds its worst nodes among lane 0's multiplier cells. On it the worse
  rail rises from 2.78% to 2.95% at four lanes, close to the 3% limit. It is
  not the sign-off figure, but it shows that with SS power the margin is
  small.

The worst node therefore follows where the clock tree's buffers land against
the channels' M5 straps, and moves with any change of placement. The
specification's estimate of about 1.4% scaled the three-lane figure with
total power. More M5 in the SRAM channels would remove the single-fed rails,
as record r12 also found. The sources and the M8 and M9 resistance, which
r12 found to move neither figure, were not tried again, and no run used bump
or pad sources.

In the release 1.1 layouts (record r41, ``make ir-nodes`` on the routed
databases of r39 and r40), the flow's own analysis reads 3.12% on VDD and
3.09% on VSS for ``bugle_spmv`` and 2.63% on both rails for
``bugle_spmv4``. The three-lane figure is over the specification's 3% per
rail at vectorless SS power (118 mW); the sign-off figure, with the bench's
workload at the typical corner, is 0.94%. Both three-lane rails peak in
lane 0's channel in the north row, 1.3 to 1.9 um east of its dictionary
(x 41.9 to 42.5, y 107.5 to 107.7 um), among lane 0's multiplier cells (97
cells within 3 um, 443.9 uW) and a leaf buffer of the ``clk`` tree, on
rails that the halos leave with one or two stacks to M5. The corner
blockage of release 1.1 keeps lane 0's multiplier in its row segment, which
holds that channel. The four-lane rails peak in the west strip, in lane 0's
multiplier (191 cells within 3 um, 1,115.6 uW on VDD), where every rail
meets a core M5 strap each 5.4 um: more than twice the current gives a lower
drop. The sign-off command's worst nodes stand in the same three-lane
channel (``clkbuf_leaf_219_clk_regs``, x 42.2, y 113.1 um) and, at four
lanes, in lane 0's channel of the north row (``clkbuf_6_29_0_clk_regs``,
x 57.1, y 97.5 um). More M5 in the channels would lower both; it was not
tried on the released layouts.

Estimates
---------

The SRAM views are typical-only. Every path through an SRAM is timed on that
view with a 10% derate each way, and the macro's power and IR drop take 3 mW
for each x window and 2 mW for each dictionary. These figures are estimates,
and the Liberty views say so.

Known limitations
-----------------

- The engine frames loads by ``xld_tlast``. A load whose ``xld_tlast`` is lost
  merges with the next one into a load of 512 beats, which sets the
  load-length bit and leaves the memory that it wrote invalid. The block that
  asked for that load is discarded with the invalid-memory bit if it needs
  that memory, and every later block runs one load behind. The host must
  reset the core after a load-length error that it did not expect.
- ``LANES`` can't be read on the ring. A stream encoded for four lanes sets
  the kind bit on every block that holds a group of four.

Four-lane macro
---------------

``bugle_spmv4`` is the engine of ``bugle_spmv`` built with ``LANES`` at 4.
Its top holds the engine as ``u_core``, and every instance name inside it
starts with ``u_core/``. The ports, pin edges and layers, port budgets, clocks,
modes, resets, ring and scan ports are those of ``bugle_spmv``, and the
sections above hold for it except where this one says otherwise. The figures
below come from run r37 (``make spmv4-signoff`` of a0f94e0, signed off by
``signoff run --record`` on its build), which run r40, the clean ``make
spmv4-signoff`` of release 1.1 (3e6750d), repeated in every recorded figure
and view, unless a line names another run.

Four-lane footprint and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro is 208.224 x 131.760 um, with its core 2.16 um inside the die edge
on every side (203.904 x 127.440 um). As in ``bugle_spmv``, the LEF abstract
obstructs M1 to M8 over the whole die, and each pin group keeps its edge,
layer, order and spacing. The positions follow the larger outline and the
four-lane floorplan, in which both SRAM rows hold two lanes and end at the
same x. A parent therefore cannot share one pin plan between the two macros.
The table gives the pin centres in the build's LEF, in um from the die's
south-west corner.

=====================  ======  =====  =============================================
pins                   edge    layer  placement
=====================  ======  =====  =============================================
``mat_``               west    M4     ``mat_tdata[0]`` at y 29.148 to
                                      ``mat_tdata[255]`` at y 102.588, 0.288 um
                                      apart, then ``mat_tvalid``, ``mat_tlast``
                                      and ``mat_tready`` up to y 103.452
``res_``               east    M4     bit 0 at y 12.396 to bit 63 at y 119.340,
                                      six rows (1.62 um) apart on the nearest
                                      track, with
                                      ``res_tvalid``, ``res_tlast`` and
                                      ``res_tready`` at y 64.236, 65.868 and
                                      67.500, between bits 31 and 32
``xld_``               north   M5     x 82.476 to 91.980, 0.144 um apart, in the
                                      10 um gap between lanes 0 and 1
``rst_n``, ``clk``,    south   M5     x 86.652, 87.228 and 87.804, below that gap
``scan_en``
``ring_``,             south   M5     ``ring_clk`` at x 139.308 to
``scan_*[7]``                         ``scan_out[7]`` at x 143.916, 0.576 um
                                      apart, 12 um east of the SRAM rows
``scan_*[6:0]``        south   M5     ``scan_in[i]`` at x 16.716, 45.852, 74.988,
                                      104.124, 133.260, 162.348 and 191.484, at the
                                      middle of chain i's seventh of the core
                                      width, and ``scan_out[i]`` 0.576 um east of it
``VDD``, ``VSS``       top     M9     19 straps of each, 1.6 um wide at a 10.8 um
                                      pitch over the core height, the first
                                      ``VSS`` strap at x 4.16 and the first
                                      ``VDD`` strap at x 9.56
=====================  ======  =====  =============================================

Four-lane supply
~~~~~~~~~~~~~~~~

The parent's grid must land on every M9 strap, as for ``bugle_spmv``, and
the macro's share of each rail is in the table under `Supply`_. The rest of
this section describes release 1.1's grid, with M5 straps every 5.4 um.

The worst node of both rails in r37 is a level-6 buffer of the ``clk`` tree
(``clkbuf_6_29_0_clk_regs``) in lane 0's channel between its dictionary and
x window in the north row (VDD at x 57.1, y 97.5 um, VSS at x 57.1, y 97.2
um); in r35 it stood in the same channel at y 111 um and read 0.79%. The
explanation below was made on r29 and r30 and not repeated on r37. The
figure of r35 was lower than the 1.08% of ``bugle_spmv`` (r29) at
a fifth more power. We compared the two macros on r29 and r30, whose worst VSS
node is the same buffer, and the cause is where the clock tree's buffers land:

- The figure of a macro is its worse rail. In r29 the three-lane VDD rail
  reads 7.6 mV at a hot spot that the four-lane macro does not have, and VSS
  reads 5.9 mV in both macros.
- In both macros the worst nodes are level-6 buffers of the ``clk`` tree at
  the end of a channel rail between two SRAMs, 4 to 5 um from the single M2 to
  M5 stack that feeds the rail. The SRAM halos cut every core M5 strap inside
  them, so a channel rail has one or two such stacks, depending on where the
  channel falls on the 5.4 um strap pitch.
- In ``bugle_spmv`` the worst VDD rail carries 59.1 uA, in a channel of
  1,123 uA. In ``bugle_spmv4`` the busiest channel, the gap between lanes 0 and
  1, has two stacks per rail, and the worst single-fed VDD rail (r30) carries
  34.3 uA, in a channel of 746 uA.

The grid is the same per unit area in both macros, and their power densities
differ by 1.5%. The figure therefore depends on placement and will move with
any change to it, as it did from r30 (5.9 mV on VSS, 5.5 mV on VDD) to r35
and again to r37 (6.1 and 7.1 mV).
More M5 in the SRAM channels would remove the hot spot. Note that the flow's
own analysis, at SS and 0.63 V with vectorless power, read 2.95% on its worse
rail for this macro in r30, against 2.78% for ``bugle_spmv`` (r29).

Four-lane clocks
~~~~~~~~~~~~~~~~

The clocks and their trees are built as in ``bugle_spmv``. The project's clock
figures on the routed database and its parasitics give, for ``clk``:

=====================================  ===============  ===============
figure                                 SS               FF
=====================================  ===============  ===============
insertion delay                        158.6 to         105.0 to
                                       324.0 ps         207.0 ps
insertion delay, median                294.1 ps         184.1 ps
mean arrival at the 419 port           301.2 ps         189.6 ps
registers
port registers, worst from that mean   20.8 ps          15.3 ps
=====================================  ===============  ===============

The port budgets count from the mean arrival that each Liberty view states in
its header, 259.0 ps at SS and 165.9 ps at FF in r37. The views' session takes
that mean over every register of ``clk``, midway between the early and late
arrival, while the table gives late arrivals at the port registers alone, and
the two figures differ for that reason. A parent that times the macro with
ideal clocks must set the latency at the macro's clock pin to the Liberty's
clock tree path less the header's mean, as for ``bugle_spmv``.

Four-lane scan chains
~~~~~~~~~~~~~~~~~~~~~

The eight chains keep their ports and clocks. Chains 0 to 6 hold 1,517
flip-flops each on ``clk`` and chain 7 holds 224 on ``ring_clk``, and the two
reset synchronisers stay off the chains.

Four-lane port budgets
~~~~~~~~~~~~~~~~~~~~~~

Both macros are signed off with the same constraints. The budgets of
`Timing at the boundary`_ therefore hold for ``bugle_spmv4`` unchanged, counted
in the same way from its own mean clock arrival.

Four-lane power
~~~~~~~~~~~~~~~

The sign-off command's power check runs the ``workload`` test of the
four-lane cases (4,583 ns) in ``func`` at the typical corner, with ``clk`` at
1.0 GHz:

=================  ========
group              power mW
=================  ========
sequential         12.04
combinational      8.69
clock              8.47
eight SRAMs        42.59
total              71.78
=================  ========

The SRAM figure holds the 3 mW for each x window and 2 mW for each dictionary
of `Estimates`_ on top of the 22.59 mW that the SRAMs' Liberty views give,
and it is an estimate. Among the standard cells, by the command's power of each
instance in r32, the clock tree's buffers take 8.5 mW, the aligner 5.0 mW, the four
multipliers 4.9 mW, the accumulator 3.1 mW and the tree 2.7 mW. The three-lane
macro draws 59.6 mW on its own workload.

Four-lane views
~~~~~~~~~~~~~~~

``make spmv4-views`` writes the views of `Views`_ into
``build/spmv4/handoff`` under the name ``bugle_spmv4``
(``bugle_spmv4_MODE_CORNER.lib`` and ``_early.lib``, ``bugle_spmv4.lef``),
and ``make spmv4-check-views`` compares them with flat timing in the same
way. They are read as the three-lane views are, with ``u_core/`` inside
the macro's instance names.

Four-lane rate
~~~~~~~~~~~~~~

``bugle_spmv4`` takes one group of up to four nonzeros a cycle, which is
4 G nonzeros/s at 1.0 GHz. A group ends at most one row, so a block takes at
least one cycle for every row as well as one for every four nonzeros, and the
full rate holds only while no two row ends are fewer than ``LANES`` (four)
nonzeros apart. Rows of three nonzeros take one group each and run at 750
nonzeros per lane per 1,000 cycles, the 3 G nonzeros/s of ``bugle_spmv``, and
rows of 1, 1 and 10 nonzeros in turn, four on average, run at the same rate.
The ``workload`` test, whose rows hold four nonzeros or more, ran at 4,000
nonzeros per 1,000 cycles.

Four-lane limitations
~~~~~~~~~~~~~~~~~~~~~

The limitations of ``bugle_spmv`` hold for ``bugle_spmv4`` too, with these
differences.

- ``LANES`` can't be read on the ring, and both macros have the same ring
  register map. The host therefore cannot tell from the ring which macro a
  position holds. A group of four nonzeros sent to a ``bugle_spmv`` sets the
  kind bit, and the group and the rest of its block are discarded. The host must take
  each copy's lane count from the chip's own description, not from the ring,
  and send streams with groups of four to ``bugle_spmv4`` copies only. A kind
  error that the host did not expect can mean a stream sent to the wrong
  macro. A stream encoded for three lanes runs on ``bugle_spmv4`` unchanged,
  at up to three nonzeros a cycle.

Changes since release 1.0
-------------------------

The three-lane macro of later commits has the function of release 1.0, but
its netlist, layout and Liberty views differ from release 1.0's (the LEF is
unchanged). The views in ``views/`` are those of release 1.1 (run r38, the
macro closed again from the cleaned RTL, rebuilt unchanged by the clean run
r39); the tag ``v1.0`` builds release 1.0's. Against release 1.0, r39 has 13.3 ps more setup slack at SS (+22.7 ps), 1.9 ps less
hold slack at FF (+2.8 ps), 39 more cells, the same workload power (59.6
mW), 0.94% of IR drop against 1.08%, and its port registers 25.7 ps from
the mean arrival against 35.7 ps. The Liberty header's mean arrival moves
with the tree, so a parent that timed release 1.0 must take the new
latency from the new views.

- RTL (e9c57b9). Registers that equalled another register in every cycle from
  reset are taken out, and the logic reads the twin instead. The aligner's
  ``count_block`` now comes from ``issue_close_q`` in place of
  ``count_block_q``, each gather takes its window read flag from its lane's
  ``present_q`` in place of ``window_read_q``, and stage 0 of the
  accumulator's ``buffer_open`` is ``buffer_present[0]``. The accumulator's
  ``loop_slot`` is declared as a packed array. Synthesis merged each of these
  registers with its twin, which left the RTL comparison of ``bugle_spmv4``
  unable to pair them.
- Flow (a50ec18, 9364afc). The fill stage runs a hold ECO on the routed
  database (``flow/route_eco.tcl``). It extracts the database, and each
  endpoint that misses the flow's own hold constraint at FF gets delay cells
  at its pin until it reads 3 ps, as long as its setup path keeps 20 ps. The
  new cells are legalized with every other cell locked and only their nets are
  routed again. A database with no miss is left as it was read. Since
  2a620f6 it extracts in a session of its own and routes only the nets that
  lost their wires; where it has cells to place, its route is still not
  shown to end clean (r36). Neither macro needed it in r37 to r40.
- Flow (a0f94e0, 2a620f6). The flow holds the SRAM clock pins to 28 ps of
  hold uncertainty (18 ps over sign-off's), and in ``bugle_spmv`` global
  routing's repair holds them to 36 ps, because routing took 12.1 ps of hold
  from lane 2's SRAM write-data pins (r36). More hold buffers sit on the
  SRAM inputs (857 in r38 and r39).
- Flow (289b035). A partial blockage over the top of the south-west corner
  keeps lane 0's multiplier in its row segment.
- Flow (9b75996, ef726c7). The swap ECO gives SLVT twins to every setup path
  under 20 ps, in place of 5 ps, and routing runs on twelve threads.
- ``make release-match`` compares each macro's netlist with one synthesised
  from the tag ``v1.1``, release 1.1 of both macros. It compared the
  three-lane netlist with ``v1.0`` before.
- Views (3e6750d). The Liberty header names its clock figure as the mean
  arrival over every register of each clock, which it always was; it said
  "at the port registers" before.

The settings added for ``bugle_spmv4`` alone (scan chains ordered by clock
gate and a fanout limit of 40 in repair) do not apply to ``bugle_spmv``,
which keeps release 1.0's chain order.

Changes in release 1.2
----------------------

Release 1.2 changes no RTL, pin, outline, port budget or limit. Both
macros were placed and routed again with the changes below; the figures are
those of r44 and r45, which the release runs r49 and r50 repeat, against
release 1.1's r39 and r40.

- Grid (3885ff3). Core M5 straps every 2.7 um in place of 5.4 um. The flow's
  analysis at SS fell from 3.12% to 1.80% (three lanes) and from 2.63% to
  1.78% (four lanes), and the sign-off figure from 0.94% to 0.57% and from
  1.02% to 0.58%. Global routing used 8.2% of the M5 tracks, against 6.9%,
  with no overflow.
- Hold (3885ff3). The flow repairs hold against 6 ps more uncertainty
  (``BUGLE_PARENT_HOLD``), and sign-off holds 6 ps at FF in each mode as a
  goal. Hold at FF rose from +2.8 to +8.6 ps and from +0.8 to +10.9 ps, for
  7,744 and 7,338 hold buffers against 4,055 and 3,267, most of the new ones
  on scan shift links. Setup fell from +22.7 to +10.2 ps and from +28.7 to
  +25.4 ps, and the cell counts rose to 67,180 and 76,487.
- Views (919fa51, ae33575, and the release commit). A late and an early
  view of each mode and corner, taken from the macro's own flat timing (see
  `Views`_), in place of the installed writer's ``func`` views. The LEF is
  unchanged. The release commit keeps ``scan_en`` out of the writer's data
  slew sweep (r47), which changes the ``shift`` views of both macros and
  leaves the ``func`` views as they were.
- Route ECO (3885ff3). It also routes again the nets of every cell beside a
  new cell, and the fill stage fails unless its route ends clean. In r46,
  with three cells to place, it did not (325 spacing violations on M1 and
  M2), so a build that misses hold after routing stops there.
- ``make release-match`` names release 1.1 by its commit, 3e6750d, since a
  clone of the repository need not carry the tags.

After release 1.2 the route ECO takes the wires off every signal net and
routes the whole block again along the incremental global route's guides,
since rerouting only the new cells' nets and their neighbours' did not end
clean. In r51 it placed three delay cells and routed clean in 47 min. A
build whose routed database meets the flow's hold, as both release builds
do, is unchanged by it.

Changes in release 1.2.1
------------------------

Release 1.2.1 changes one RTL file, and both macros were placed and routed
again with release 1.2's flow. Pins, outline, port budgets and limits are
unchanged, and so is each LEF. The Liberty views are written anew from the
new layouts, and a parent must read them in place of release 1.2's.

- After a ring reset the status word reads zero on captures at the 5th to
  8th ``ring_clk`` edge after ``ring_rst_n`` rises, and the snapshot from
  the 9th (`Configuration ring and scan`_). Release 1.2 returned counts from
  before the reset, or a power-up value, on the 6th to 8th edges. A host
  that reads the status right after a ring reset must capture on the 9th
  edge or later.
- The ring's scan chain holds 224 flip-flops (223 before), with the new flag.
- The swap ECO gives the driver of a net with a load over 288 ps at SS its
  SLVT twin. Each macro had one such net (r58, r59).
- The four-lane build used the route ECO: one delay cell, the whole block
  routed again, and no setup lost (r59).
