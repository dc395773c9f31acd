Design review
=============

The plan was reviewed before design work by reviews that had only the
requirements, the plan and the reference talk. Each finding below was shown
with a failing case, and each has a fix in the plan or the specification and a
test or run that covers it. Cases R1 to R11 come from the first review and S1
to S4 from a second reading of the plan. The column "covered by" names a
testbench run (``+test=NAME``) or a flow run; the status of each run is in the
README.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - critical
     - Rows of 3, 5, 6 or 9 nonzeros in full groups give two tokens in one
       group. If the opening token entered the adder a cycle later, the
       one-entry input buffer overflowed and tokens were lost.
     - The opening (tail) token never enters the adder. It waits beside the
       loop stage and is the second operand for its row's token 4, or leaves
       with the row's slot sums. Each group costs at most one issue.
     - ``rows``: rows of 1 to 9 nonzeros in full groups, bit exact
   * - R2
     - critical
     - Rows of 4 or 5 nonzeros with ``res_tready`` high. Sixteen credits
       against a round trip of about 30 cycles capped row ends at about 0.55 a
       cycle.
     - Result FIFO of 40 entries, at least the credit round trip (see the
       specification, "Sizes and margins").
     - ``workload``: rows of exactly four nonzeros, ``nnz_per_kcycle`` per lane
   * - R3
     - major
     - A block whose last group ends at byte 20 of the ``tlast`` beat. The
       padding was read as a header.
     - A zero first header byte skips the rest of the beat.
     - ``padding``: blocks ending at bytes 20, 30, 31 and 32
   * - R4
     - major
     - ``res_tready`` high on two edges with two results queued. A registered
       ready alone repeats a result or halves the rate.
     - ``res_tready`` drives the output register's load and the FIFO read
       through one level of logic.
     - ``backpressure``, and the sign-off port budgets on ``res_``
   * - R5
     - minor
     - Every other row empty. Empty rows could not be expressed inside a
       block.
     - Row-skip group.
     - ``empty_rows``
   * - R6
     - major
     - A column of 530 found five cycles after issue, when the aligner is in
       the next block, discarded the wrong block. A block ending with its row
       open froze the loop.
     - Only header errors discard, and only their own block. A column error
       wraps and sets the error bit. Every block end and every discard issues
       a close token.
     - ``errors``: bad length, column 530, block without its last row end,
       each followed by a good block
   * - R7
     - major
     - A window load of 260 or 200 beats misaligned every later load.
     - Every load ends at its own ``xld_tlast``. A wrong length sets the error
       and marks the memory invalid, and a block that needs it is discarded.
     - ``loads``
   * - R8
     - major
     - ``rst_n`` asserted mid-block with the sources running. A beat was taken
       and lost on the reset edge, and mid-block data was read as a header.
     - Port registers enter reset a cycle before their logic and leave a cycle
       after. Sources restart at boundaries, and a first beat without a good
       signature is discarded to ``mat_tlast``.
     - ``reset_core`` and ``reset_ring``, each with a transfer in the first
       cycle after the reset
   * - R9
     - major
     - Four multipliers in the 28 to 32 um band between the macro rows sat at
       124 to 145% utilization.
     - Multipliers east of the macro rows, only decoders and gather logic in
       the band.
     - First placement: layout picture and utilization by region (r01, r06),
       and the floorplan check's region counts, still open
   * - R10
     - minor
     - A reload that waits for the last old read stalls about 268 cycles.
     - ``xld_tready`` rises ahead of the last old read by the load path's depth.
     - ``workload``: ``xload_cycles`` and the issue gap at the reload
   * - R11
     - minor
     - The size table counted synthesised cells only, so ``LANES`` would be
       judged on the wrong figure.
     - ``LANES`` is judged from the first placement after scan and repair.
     - Placements r04 (four lanes, 66,867 cells) and r06 (three lanes,
       57,575 cells), which set ``LANES`` to 3
   * - S1
     - major
     - Issue resumed about six cycles before the last write. A load source
       that pauses for 20 cycles before its last beats then meets reads of the
       old window with writes on the single-port macros.
     - Issue resumes only on the edge after the last beat of the last
       requested load, so the first read follows the last write.
     - ``backpressure``: ``xld_tvalid`` low for 20 cycles before the last beats
   * - S2
     - major
     - A core reset in mid-load left a half-written x window that counted as
       valid.
     - A core reset marks the dictionary and the x window invalid.
     - ``reset_core``: reset in mid-load, then a block with no load request
       is discarded
   * - S3
     - minor
     - ``res_tlast`` had no meaning, and "last result of a block" cannot be
       produced in time.
     - ``res_tlast`` is 1 on every result, and marks no block end.
     - every run: the checker holds ``res_tlast`` at 1
   * - S4
     - major
     - Flush to zero had two readings: 4095 x 2^-75 times 4097 x 2^-75 gives
       0 after rounding to 24 bits, but 2^-126 when rounded on the subnormal
       grid.
     - The flush test uses the result rounded to 24 significant bits with an
       unbounded exponent, in the RTL and the model.
     - ``numerics``, and the model's own tests
