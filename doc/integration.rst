Bugle-SPMV integration notes
============================

The accelerator places 64 copies of ``bugle_spmv``, one per HBM3
pseudo-channel. Each copy is a flat ASAP7 macro with its own clock and reset
pins and a place on the configuration ring. This build has three lanes, so
each copy takes 3 G nonzeros/s at 1.0 GHz, and a matrix source must pack at
most three nonzeros into a group.

Placement at the top
--------------------

- The matrix stream enters on the west edge, in bit order from south to north
  (``mat_tdata[0]`` southmost), so the memory fabric's ejection port should sit
  west of the macro.
- The x and dictionary load stream enters on the north edge between the two
  lanes of the north SRAM row, and results leave on the east edge.
- The ring, scan, clocks and resets are on the south edge, so copies can be
  chained along a row with short ring wires.
- Signals use M2 to M7. M8 and M9 carry only power, and the M9 straps are the
  macro's supply pins, to be joined by the top's grid from above.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the macro's port registers.
The top's clock tree must therefore deliver ``clk`` to the macro's pin at the
arrival that the macro's Liberty view states, and the fabric's own launch and
capture must fit the budgets below.

==========  ===========================  ==============================
port        budget in ``func``            note
==========  ===========================  ==============================
``mat_``    650 ps in, 650 ps out        fabric drives from its return mux
``xld_``    450 ps in and out
``res_``    400 ps in and out            ``res_tready`` reaches the FIFO read
``ring_``   5 ns in and out, ``ring_clk``
``scan_``   4 ns in and out in ``shift``  40% of the 10 ns shift period
==========  ===========================  ==============================

The Liberty views at SS and FF are written from the extracted macro without
driving cells on its inputs, so the top's timing adds its own drivers once.
Their arcs are scalar, taken with ideal input slews, and do not scale
with the top's. Hold inside the macro is thin on lane 2's x window write data
pins (under 1 ps at FF), which leaves nothing for a top whose flat timing
reads the macro's hold a few picoseconds worse than the macro alone.

``ring_clk`` is asynchronous to ``clk``, and both resets are asynchronous at
the pins. Every path between the two clocks inside the macro ends on a
synchroniser or on a word held under a synchronised level.

Sequencing
----------

- After ``rst_n`` rises, the first block must load its dictionary (in
  dictionary mode) and its x window, because a core reset marks both invalid.
- The matrix and load sources must restart at a block and a load boundary after
  a core reset.
- ``res_tlast`` is 1 on every result. Blocks are not framed on the result
  port, so a receiver that needs block ends must count rows itself.
- With the ring's enable at 0 the macro finishes its block and then holds
  ``mat_tready`` low at the next block header.

Power
-----

The SRAM views are typical-only, so the macro's power and IR figures that rest
on them are estimates. The specification takes 3 mW for each x window and
2 mW for each dictionary. The macro is held to a static drop of 3% per rail,
fed at its M9 pins. The top's drop to those pins adds to the macro's own, so
the top's budget must leave room for it.
