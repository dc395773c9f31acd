r57: the ring's status word after a reset
=========================================

After a ring reset the ring's request register and its acknowledge
synchroniser both leave reset at 0, so the first handshake round ends on the
first ``ring_clk`` edge after the ring's logic leaves reset (the 5th after
``ring_rst_n`` rises) without an answer from the core. That round copied the
core's ``snapshot_q`` into ``status_q``, and ``snapshot_q`` has no reset and
is refreshed only by a round that the core answers. Captures on the 6th to
8th edges therefore read a snapshot from before the ring reset, one from
before a core reset, or the register's power-up value. From the 9th edge the
first answered round has reached ``status_q``.

Fix: a ring-domain flag, ``snapshot_valid_q``, is cleared by the ring's reset
and set by every completed round, and ``status_q`` takes ``snapshot_q`` only
at a round that ends while the flag is set. Captures on the 5th to 8th edges
now read zero status, and later ones the current snapshot. The configuration
word, the only other word that crosses the handshake, is always loaded from
the ring's own configuration register, which the ring reset sets, and the
core's copy stays masked after a core reset until a round has refreshed it.

Test
----

The testbench captures on each of the 5th to 9th edges after three kinds of
reset:

- a ring reset during which the ``random`` case finishes (the 5th to 8th
  captures must read zero, the 9th the case's totals);
- both resets after the ``errors`` case, with the ring reset at two times 3
  ring cycles apart, so that the ring's request is low at one and high at
  the other (all captures zero);
- power-up, with the capture edge given by ``+capture_edge`` (all zero).

The first two run at the end of the ``reset_ring`` run, after its earlier
checks, and so in the sign-off bench, its mutant check and its gate
simulation. ``+test=ring_status`` runs all three, and ``make ring-status``
runs it for each power-up edge from Verilator starts of all ones and of two
random seeds at each lane count (in ``make ci``).

Both benches were built on the new testbench with the old ring file in
scratch copies of the repository:

===============================================  ============  ===========
capture                                          old ring      new ring
===============================================  ============  ===========
ring reset during counting, edge 5               zero (pass)   pass
ring reset during counting, edges 6 to 8         **fail**      pass
ring reset during counting, edge 9 (totals)      pass          pass
both resets, request low, edges 6 to 8           **fail**      pass
both resets, other captures                      pass          pass
power-up, all ones, edges 5 to 9                 pass          pass
power-up, chosen random seeds, edges 6 to 8      **fail**      pass
===============================================  ============  ===========

The old ring fails the sign-off bench at both lane counts, in ``reset_ring``::

    BENCH FAIL capture on ring edge 6 after a ring reset with counting: ring
    error bits is 35 (00000023), expected 0 (00000000) (test reset_ring, case
    random, cycle 22419)

With the old testbench the old ring passes all 16 items, so the new captures
are what catch it. ``make ring-status`` fails all 15 runs at each lane count
on the old ring and passes all 15 on the new. With the new ring the sign-off
function checks pass at both lane counts:

=====================  =========================  =========================
check                  three lanes                four lanes
=====================  =========================  =========================
bench                  16 of 16, 18.6 s in all    16 of 16, 19.0 s in all
``reset_ring`` run     0.48 s (83 us simulated)   0.72 s (81 us simulated)
coverage               100% lines, 100% branches  100% lines, 100% branches
mutants                29 of 30, 19 of 20         30 of 30, 19 of 20
=====================  =========================  =========================

The mutant draw puts no mutant on ``snapshot_valid_q``. The survivors are
those of release 1.2 (10 and 102 at three lanes, 90 at four).

Weaknesses
----------

- The power-up case shows the old fault only from some starts. From all
  ones the core's acknowledge starts at 1 while the ring holds its request
  at 0, so the core answers a round inside its own reset and loads a zero
  snapshot. About 2% of Verilator's random starts keep a non-zero snapshot
  with the handshake at rest, and the seeds in the Makefile (82 and 100 at
  three lanes, 30 and 107 at four) were chosen among them. They depend on
  Verilator 5.046 and on the RTL's register names. After a change of either
  they still pass on a correct ring but may no longer expose the fault.
- About half of Verilator's random starts fail an RTL assertion in
  ``bugle_row_accumulator``, ``bugle_gather`` or ``bugle_index_decoder`` at
  the first ``clk`` edge, because those assertions are gated by the
  synchronised core reset, which is unknown until the synchroniser has
  acted. The seeds were also chosen to avoid them. The RTL is unchanged.
- With both pins falling together, the old ring read zero at every phase,
  because the ring ran its last rounds while its reset passed through the
  synchroniser and the core, by then in reset, answered them with a zero
  snapshot. The both-resets case therefore lets ``rst_n`` fall 3 ring edges
  after ``ring_rst_n``, where the old ring fails at half the phases.
- The power-up case is not in the locked bench runs, so the sign-off command
  never runs it. CI runs it on the RTL only (``make ring-status``).
- Zero status on the 5th to 8th edges cannot be told from real zero counts
  by a host, which must wait for the 9th edge after a ring reset.
