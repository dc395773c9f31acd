r43: the views check on release 1.1's views
===========================================

Run r43 is the new views check (``checks/views_check.tcl``,
``checks/views_parent.tcl``, ``checks/views_compare.tcl``) on the routed
builds of r39 and r40, with release 1.1's Liberty views. Those views have one
file a corner, written in ``func`` alone, so each stood as both the late and
the early view in ``func``, and ``shift`` had no view. The three-lane run took
9 min 36 s and the four-lane run 10 min 50 s.

The check builds a parent that holds the macro as ``u_block`` with every pin
on a parent port. Its flat side reads the macro's netlist and SPEF (``sta``,
``read_spef -path u_block``, with the port nets read again under the parent's
names, since they lose their wires in a hierarchical read) and times it with
propagated clocks and sign-off's derates. Its view side reads the late view
with ``-max`` and the early view with ``-min``, with ideal clocks and the
latency convention of the integration notes. Both count from the mean clock
arrival. Every input is compared on setup and hold slack and every output on
late and early arrival, per rise and fall, at every table point of the views
and between them.

Result
------

Every run failed, as it should.

==========  =====  ======  =========  ============================================  ===============================================
macro       mode   corner  failing    worst optimistic                              worst pessimistic
==========  =====  ======  =========  ============================================  ===============================================
bugle_spmv  func   SS      407 of 407 ``res_tready`` setup fall, 72.72 ps           ``scan_in[7]`` hold fall, 33.02 ps
bugle_spmv  func   FF      407 of 407 ``xld_tready`` late fall, 76.79 ps (92 fF)    ``xld_tready`` early fall, 26.85 ps
bugle_spmv4 func   SS      407 of 407 ``xld_tready`` late fall, 111.05 ps (92 fF)   ``ring_update`` hold fall, 32.31 ps
bugle_spmv4 func   FF      407 of 407 ``xld_tready`` late fall, 138.66 ps (92 fF)   ``xld_tready`` early fall, 81.79 ps
both        shift  SS, FF  no view    flat timing has paths at 412 and 413 pins
==========  =====  ======  =========  ============================================  ===============================================

Some lines of the three-lane run at FF::

    FAIL mat_tdata[0]: optimistic by 45.90 ps (setup fall, clock slew 10, data slew 300); pessimistic by 21.01 ps (hold fall, clock slew 10, data slew 300)
    FAIL xld_tready: optimistic by 76.79 ps (late fall, clock slew 80, load 92.16000); pessimistic by 26.85 ps (early fall, clock slew 80, load 92.16000)
    FAIL rst_n: optimistic by 21.29 ps (setup rise, clock slew 10, data slew 300)
    views_check bugle_spmv_func_fast: FAIL, 407 problems

Causes
------

- ``write_timing_model`` writes setup and hold as scalars at an ideal input
  slew. Setup grows optimistic and hold pessimistic with the data slew
  (``mat_tdata[0]`` at FF: setup 10.5 ps optimistic at 5 ps, 45.9 ps at 300
  ps).
- It leaves out ``set_timing_derate``: a model written with and without the
  sign-off derates is the same to the last digit, so every setup and hold
  window is about 10.6 ps too narrow even at the smallest slews.
- Its load tables read ``xld_tready`` 15 ps early at 23 fF and 60 ps early at
  92 fF against flat timing. OpenSTA times an annotated net wrongly after
  ``set_load`` until its SPEF is read again, which would explain it; the
  writer's code was not read to confirm this.
- There is no early clock-to-output, so the early arrival takes the late
  value, up to 30 ps optimistic for the parent's hold at the outputs.
- With derates off on both sides the check reads such a model within 0.04 ps
  at the inputs at the point where it was written, which shows that the
  frame of the comparison is right.

Hold inside the macro in a parent
---------------------------------

The check's buffered parent drives ``clk`` and ``ring_clk`` through a
BUFx12 each and times the macro's own paths with sign-off's constraints at
FF. The macro alone is the same netlist and SPEF with the clock ports driven
as the sign-off SDC drives them.

==========  =====  ========  ========  =================================================
macro       mode   alone     parent    parent less alone, 1,049 endpoints
==========  =====  ========  ========  =================================================
bugle_spmv  func   +2.758    +2.737    -0.022 to +0.007 ps, median 0
bugle_spmv  shift  +4.743    +4.743    -0.001 to +0.007 ps, median 0
bugle_spmv4 func   +0.838    +0.814    -0.024 to +0.005 ps, median 0
bugle_spmv4 shift  +4.752    +4.752    -0.001 to +0.005 ps, median 0
==========  =====  ========  ========  =================================================

The alone figures equal sign-off's. On the worst path the parent buffer moves
arrival and requirement alike (about 10.06 ps), and the common path is
credited to the last shared buffer. Other buffers (BUFx2 to BUFx24) and clock
slews of 0 to 200 ps at the parent port moved it by less than 0.03 ps.
The 4 to 6 ps that the plan quotes appeared only where the parent's session
lost part of the macro's parasitics: with no SPEF, or with OpenROAD's flat
link, where ``read_spef -path`` stops (STA-0276), the difference ran from
-56 to +6.8 ps (median -1.3 ps); a hierarchical read whose port nets keep no
wire gave -0.06 ps. The flow keeps its 6 ps margin (the plan's bar), and
the integration notes tell a parent how to read the macro so that flat
timing agrees with the macro's own.

Not checked
-----------

- In ``shift`` the flat side finds no path at ``scan_in[5]``, ``scan_in[6]``
  and ``scan_out[5]`` of the three-lane macro: chain 5 starts at a result FIFO
  entry behind an ICGx1, and OpenSTA passes no clock edge through a clock
  gate whose test enable is held at 1. Chain 6 was not traced.
- The views' clock tree path arcs and clock pin capacitances are read but not
  compared with flat timing (they cancel in the comparison).
