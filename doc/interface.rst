Bugle-SPMV interface
====================

``bugle_spmv`` has four AXI4-Stream style ports on ``clk``, the configuration
ring on ``ring_clk``, scan and the clocks and resets. The stream and load
formats, the arithmetic and the register fields are in the specification
("Bugle-SPMV specification"). This note gives what is seen at the pins and the outcome
wherever two requests meet.

Ports
-----

=================  =====  ====  ======  =========================================
port               width  dir   edge    function
=================  =====  ====  ======  =========================================
``clk``            1      in    south   core clock, 1.0 GHz in ``func``
``rst_n``          1      in    south   core reset, active low, asynchronous
``ring_clk``       1      in    south   ring clock, 100 MHz at most, asynchronous
``ring_rst_n``     1      in    south   ring reset, active low, asynchronous
``mat_tdata``      256    in    west    matrix stream beat, byte 0 at [7:0]
``mat_tvalid``     1      in    west    beat valid
``mat_tlast``      1      in    west    last beat of a block
``mat_tready``     1      out   west    beat accepted on an edge with valid
``xld_tdata``      64     in    north   dictionary entry or x window word
``xld_tvalid``     1      in    north   beat valid
``xld_tlast``      1      in    north   last beat of a load
``xld_tready``     1      out   north   beat accepted on an edge with valid
``res_tdata``      64     out   east    {row index, FP32 sum}
``res_tvalid``     1      out   east    result valid
``res_tlast``      1      out   east    1 on every result
``res_tready``     1      in    east    result taken on an edge with valid
``ring_in``        1      in    south   ring serial input
``ring_out``       1      out   south   ring serial output, bit 0 of the ring
``ring_shift``     1      in    south   shift on the next ``ring_clk`` edge
``ring_capture``   1      in    south   capture configuration and status
``ring_update``    1      in    south   copy the configuration field
``scan_en``        1      in    south   scan shift; 0 in ``func``
``scan_in``        8      in    south   scan chain inputs
``scan_out``       8      out   south   scan chain outputs, 0 while ``scan_en`` is 0
=================  =====  ====  ======  =========================================

``mat_tready``, ``xld_tready``, ``res_tvalid``, ``res_tdata`` and ``ring_out``
come straight from registers. A transfer takes place on a rising edge of its
clock with valid and ready both high. ``res_tdata`` holds while ``res_tvalid``
is high and ``res_tready`` low.

Requests that meet
------------------

===============================================  ================================================
case                                             outcome
===============================================  ================================================
a load against groups in flight                  The load waits: ``xld_tready`` rises only when
                                                 no group issued before the block header can
                                                 read a memory at or after the first write.
a load source that pauses                        Issue waits for the last beat of the last
                                                 requested load, so reads never meet writes.
a load that no block header asked for            ``xld_tready`` stays low; the beat waits.
a block header while ``enable`` is 0             The header is not taken until ``enable`` is 1.
                                                 The port's buffers accept the header beat and
                                                 at most three more, and ``mat_tready`` then
                                                 stays low.
a ring update against a block in progress        ``enable`` is sampled only when a block header
                                                 is taken; the block runs to its end. The core
                                                 applies the new word at most 3 ``ring_clk``
                                                 cycles after the update edge plus 3 ``clk``
                                                 cycles, and never before the first ``ring_clk``
                                                 edge after it.
a ring update that sets ``clear``                The error bits are held at zero from at most 3
                                                 ``ring_clk`` cycles after the update edge plus
                                                 4 ``clk`` cycles. A capture on the 10th
                                                 ``ring_clk`` edge after the update or later
                                                 reads them as zero, and one on the 7th edge or
                                                 earlier still reads the bits set before it.
a ring capture against counting                  The capture returns the last complete
                                                 snapshot, taken between 4 ``ring_clk`` cycles
                                                 less 3 ``clk`` cycles and 6 ``ring_clk`` cycles
                                                 before the capture edge (from the 9th edge
                                                 after a ring reset, see `Crossing times`_).
                                                 Its counters and error bits are from one core
                                                 cycle.
an error bit set while ``clear`` is 1            The bit stays 0.
result credits                                   A group that ends a row, or a close token that
                                                 ends one, waits at the aligner until the
                                                 result FIFO has a free entry for it.
``res_tready`` high with results queued          One result a cycle, none lost or repeated.
loads queued by blocks after a signature error   The blocks are discarded and their loads are
                                                 never taken. The beats wait on the port until
                                                 a core reset.
a core reset during traffic                      Everything in flight is dropped. A port can
                                                 still transfer on the 3rd ``clk`` edge after
                                                 ``rst_n`` falls, and again from the 7th edge
                                                 after ``rst_n`` rises (``mat_tready`` rises
                                                 after the 6th). The port registers enter reset
                                                 one cycle before the logic and leave one cycle
                                                 after it.
a ring reset during traffic                      The core runs on. The ring register and the
                                                 configuration register hold their reset values
                                                 (enable 1, clear 0) from the 4th ``ring_clk``
                                                 edge after ``ring_rst_n`` falls, and the core
                                                 reads them at most 5 ``ring_clk`` cycles after
                                                 ``ring_rst_n`` rises plus 3 ``clk`` cycles.
===============================================  ================================================

Crossing times
--------------

The figures in the table above follow from the handshake in the configuration
ring. They hold for every ``ring_clk`` period of 10 ns or longer against the
1 ns ``clk``, because the core's side of a round then ends before the next
``ring_clk`` edge.

- A round starts on a ``ring_clk`` edge, where the ring toggles its request and
  loads the configuration word (``config_word_q``) and the status word from the
  last snapshot.
- The core sees the request through a two-flop synchroniser. On the 3rd ``clk``
  edge after the round starts, 2 to 3 cycles later, it copies the configuration
  word, takes a snapshot of its counters and error bits, and toggles its
  acknowledge.
- The ring sees the acknowledge on its 2nd edge after that, so the next round
  starts exactly 3 ``ring_clk`` cycles after the last.

An update loads the configuration register, and the first round that starts
after the update edge carries it. That round starts 1 to 3 ``ring_clk`` cycles
later, and the core applies the word 3 ``clk`` cycles after that at most. The
error bits take ``clear`` one ``clk`` cycle later again.

A capture loads the status word of the last round that started before the
capture edge. That word holds the snapshot of the round before, so the snapshot
is between 4 ``ring_clk`` cycles less 3 ``clk`` cycles and 6 ``ring_clk``
cycles old. The first snapshot with the bits cleared is the one of the round
after the round that carried ``clear``. A capture reads it 7 ``ring_clk``
cycles after that round starts at the earliest, which is the 8th edge after
the update at the earliest and the 10th at the latest.

A ring reset asserts the ring's logic reset on the 3rd ``ring_clk`` edge after
``ring_rst_n`` falls and releases it on the 4th edge after ``ring_rst_n`` rises,
and the first round starts on the next edge. That round carries no snapshot,
because the core has answered none since the reset, so the status word stays
at zero until the second round starts on the 8th edge. A capture on the 5th to
8th edge after ``ring_rst_n`` rises therefore reads the error bits and the
three counts as zero, and the age bound above holds for captures from the 9th
edge.
