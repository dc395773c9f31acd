Design review
=============

The plan was reviewed before design work by reviews that had only the
requirements, the plan and the reference talk. Each finding below was shown
with a failing case, and each has a fix in the plan or the specification and a
test or run that covers it. Cases R1 to R11 come from the first review and S1
to S6 from a second reading of the plan. T1 to T12 come from a third review,
of the three-lane sections and the rule of S6 only, by a reviewer who had no
part in them and worked each case by hand or on the reference model. U1 to
U5 come from a fourth review, of the result FIFO's register file and the
band and channel blockages (5798b12) only, worked on the scripts and on the
routed database of r22. D1 and D2 come from a review of the plan's four-lane
derivative, and V1 to V3 from a fifth review, of the specification's
four-lane sections only, by a reviewer who had no part in them and worked each
case from the requirements, the specification and the reference model. W1
to W7 come from the findings of the four-lane first pass, worked on the RTL,
the specification, the scripts and run records r25 to r30 only. E1 to E5
come from a review of the plan for release 1.2 (hand-off for integration),
by a reviewer who had only the requirements and the plan. P1 to P4 come from
a review of the plan for release 1.3 (power and area recovery), which had
the requirements and the whole plan. The
column "covered by" names a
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
   * - S5
     - major
     - A block whose own x window load is faulty: one that ends at beat 100,
       and one that runs to beat 300. Each must give no result, set the
       load-length and invalid-memory bits, and leave the next correctly
       loaded block exact.
     - A load of other than 256 beats drains to ``xld_tlast`` and marks its
       memory invalid, and a block that needs an invalid memory after its own
       loads is discarded.
     - ``loads``: windows of 100 and 300 beats, each followed by a block with
       a good window load, bit exact
   * - S6
     - critical
     - A signature error with loads queued. The faulty block requests no load,
       but its source still holds the window it meant to load. The next
       block's request takes that window, and it and every later block run on
       the wrong data with plausible sums and no new error bit.
     - A signature error ends the stream until a core reset. Every later
       block is discarded as a signature error, and no load beat is taken.
     - ``errors``: ten header faults (``framing_0`` to ``framing_9``), each
       after a core reset, with the faulty block's loads queued and a
       reloading block behind it. No load beat is taken after the fault and
       only the first block's results appear.
   * - T1
     - critical
     - A signature error with a window queued, then a core reset while the
       load source keeps its queue. The next block takes the stale window
       and returns a plausible sum with no error bit.
     - A core reset requires both sources to drop every beat queued before
       it, so the load stream starts again with the first load of the first
       block sent after the reset (specification, Resets).
     - ``errors``: every ``framing_*`` case starts with a core reset that
       switches both sources to the new case. The source rule itself is a
       requirement on the parent and is not checked by the engine.
   * - T2
     - major
     - A dictionary load whose ``xld_tlast`` is lost arrives with the next
       window as one 512-beat load. The block then takes the next block's
       window as its own, and every later block is one load behind, with
       only the load-length bit set.
     - Not fixed. The engine frames loads by ``xld_tlast``, and a lost
       ``xld_tlast`` can't be told from a long load, which S5 requires to
       be survivable. The load-length bit flags it and the host must reset
       the core.
     - Open, listed as a limitation in the integration notes. No run covers
       it.
   * - T3
     - major
     - After a signature error a ring clear (clear to 1, then 0) reads the
       error bits as zero while the engine discards every block.
     - The signature bit is set again on every cycle while the stream is
       lost, so a clear hides it only while clear is 1.
     - ``errors``: after ``framing_9``, a clear reads zero and the
       signature bit reads 1 again once clear is off. Also the model test
       ``test_signature_error_discards_until_core_reset``.
   * - T4
     - minor
     - The text did not say what enable at 0 does while the stream is lost.
     - With enable at 0 no block is taken or discarded, in this state as in
       any other.
     - ``errors``: after ``framing_9``, with enable at 0 a good block is
       held after at most four beats and is discarded and counted once enable
       is 1. Also the model test.
   * - T5
     - minor
     - The load format said that every load of a header without a signature
       error is taken, which a good header after a signature error
       contradicts. The error table did not list the blocks discarded after
       the fault.
     - Load format: loads are taken until a signature error. Error table:
       bit 2 covers every block after the fault.
     - Text only.
   * - T6
     - minor
     - A group of 0 or of 5 to 7 nonzeros: the length rule (L equal to the
       group's size) is undefined for those counts.
     - The size test applies to groups of 1 to 4 nonzeros. Other counts set
       the kind bit, as the model does.
     - ``errors``: a count of 0 with a length of 3. Counts of 5 to 7 with
       other lengths are covered by the model only.
   * - T7
     - minor
     - At five lanes H1's three-bit count (at most 4) could never fill the
       fifth lane.
     - The finding's reason was wrong, as W2 records: three count bits hold
       0 to 7. What limits a group to four nonzeros is the rest of the
       format (H1's end-of-row flags and H2's delta codes are given for four
       nonzeros, and a group of five could be 29 bytes against the 24-byte
       group register). The specification says that the format serves three
       and four lanes; the macros have three and four.
     - Text only; W2's ``errors`` case at four lanes sets the kind bit for a
       count of 5.
   * - T8
     - minor
     - The macro rows were given as about 75 um wide from 30 um, which does
       not add up, and lane 2's place under lane 1 was not stated.
     - The north row is 80.1 um wide from 30.0 um, lane 2 stands under lane
       1, and the band is 32.6 um (specification, Floorplan).
     - Floorplan check, macro items (every flow run).
   * - T9
     - minor
     - The die is 1.58:1, while the statement asks for 1.6:1.
     - The ratio is the core's (186.624 x 116.640 um). The die adds a 2.16
       um margin on each side and is held fixed by the locked limits.
     - Floorplan check, outline item; the sign-off goal on die area.
   * - T10
     - minor
     - The scan pins' sevenths did not say that they are strips of the core
       width.
     - The pin table says so.
     - Floorplan check, pin items.
   * - T11
     - minor
     - The tree example named lane 3, which the block does not have.
     - Three-lane examples in the specification (Reduce tree).
     - ``rows``: rows of 1 to 9 nonzeros in full groups, so every end
       position of a three-lane group. A signed-zero tail is covered by the
       model only.
   * - T12
     - minor
     - The host cannot read ``LANES`` on the ring, so a stream encoded for
       four lanes loses each block with a group of four.
     - Not taken. The integration notes give the lane count, and each such
       block sets the kind bit.
     - None.
   * - U1
     - minor
     - If synthesis renames the FIFO's storage registers, the placement
       script finds no entry, places no entry column and moves the output
       column to x 177.8 um without an error, and the bit-slice check still
       passes on the aligner's and tree's 1,188 registers.
     - The placement script stops (FLW 927) unless it finds 64 registers
       in every entry that has cells and 64 output registers; with one
       storage register renamed on r22's database it stopped. The bit-slice
       check still does not compare its columns with the FIFO's registers.
     - r22 (49 columns found); the renamed-register case above.
   * - U2
     - minor
     - The blockage script finds lane 0's part of the band as whatever lies
       west of the south row. At ``LANES`` = 4 the south row starts at
       x 32.2 um, so the band's mouth and lane 0's channel are blocked, which
       is r21's trial D (aligner 10.7% outside).
     - Fixed in b7af92c. The channel blockages go on the last lane of each
       macro row, found by lane number, and the band blockage starts where
       the south row's corner or the band's west end ends, whichever lies
       further east.
     - r25 (channel blockages of lanes 1 and 3 at four lanes); the
       three-lane placement, byte-identical to release 1.0's.
   * - U3
     - minor
     - The plan keeps the band for the decoders and gather logic, but the
       region check counts the band east of the south-west corner in the
       tree and accumulator's region. In r22 that part of the band (1,115
       um2) holds 124 um2 of accumulator, 60 um2 of tree and 17 um2 of
       multiplier cells, and 8 um2 of decoder and gather cells.
     - Open. The blockage holds the band at 35% only; the check does not
       test what the band holds.
     - r22 (routed database read by the review). Still open at both lane
       counts, on the placed databases and counting each cell at its centre.
       r29 (three lanes, the same band of 1,115 um2): 123.9 um2 of
       accumulator, 60.2 um2 of tree, 16.7 um2 of multiplier and 5.9 um2 of
       decoder and gather cells. r30 (four lanes, the band under the blockage,
       x 83.83 to 128.39 um and y 45.51 to 86.25 um, 1,815 um2): 197.8 um2
       of tree cells and none of the accumulator, 9.3 um2 of multiplier, 87.7
       um2 of gather, decoder, extractor and load-unit cells and 54.2 um2 of
       buffers outside the units. The region check counts the band in the
       centre region from x 91.15 um at four lanes as well.
   * - U4
     - minor
     - The specification gave trial C's figures (48.3% and 43.8%) as the
       reason for the blockages, but the flow took trial B's layout (51.2%
       and 44.7%).
     - Fixed in the specification.
     - r21.
   * - U5
     - minor
     - Message FLW 932 is both the blockage script's error and a line of the
       scan stitching in the same log.
     - Fixed. The blockage script's messages are FLW 940 to 942.
     - None.
   * - D1
     - major
     - Four lanes in a core of about 202 x 126 um with two lanes in the south
       row. The three-lane extractor's south-west corner is gone, and about
       29 um west of the rows holds about 1,300 um2 of cells at 0.60 against
       about 2,100 um2 of aligner and extractor. Moving the rows east leaves
       the east region about 800 um2 short.
     - The aligner takes a 45 um west strip, the extractor the west strip
       over the pins and the band's west end, which also holds the decoders
       it feeds, and the band blockage starts east of them. Lanes 0 and 2
       keep their multipliers in the strip's corners beside their channels,
       lanes 1 and 3 stand east of the rows. The ring's shift register is
       placed beside the ring pins, so the south-west corner stays for lane
       2's multiplier.
     - Region arithmetic in the specification (Four-lane regions) before
       the outline was fixed; r25's placement trials, with every unit
       within 10% of its region in the last and the picture in runs/.
   * - D2
     - major
     - A top named ``bugle_spmv4`` at four lanes from the same RTL.
       ``LANES`` was a package constant of 3 and the top had no parameter,
       so changing it rebuilt the released macro at four lanes, and a
       wrapper's extra level of hierarchy matched none of the scripts'
       patterns, the bit-slice columns or the crossing names.
     - ``LANES`` comes from the define ``BUGLE_LANES`` (3 when unset).
       ``bugle_spmv4`` is a thin wrapper with its own design JSON, and every
       flow script and check takes the hierarchy prefix from
       ``BUGLE_PREFIX``, empty for the three-lane build. The derivative's
       crossing names carry ``u_core.``.
     - ``make release-match`` (the three-lane netlist equal to release
       1.0's but for source attributes); the three-lane placement
       byte-identical to release 1.0's; r26, the three-lane macro's clean
       ``make signoff``.
   * - V1
     - minor
     - Rows of three nonzeros at four lanes: 1,200 nonzeros in 400 rows need
       400 groups, because a group ends at most one row, so the engine runs
       at 750 nonzeros per lane per 1,000 cycles. Rows of 1, 1 and 10 in
       turn, four on average, give the same. The specification claimed
       ``LANES`` nonzeros a cycle without the condition.
     - Fixed in the specification: the rate holds while no two row ends are
       fewer than ``LANES`` nonzeros apart. The workload's rows have four or
       more.
     - ``workload`` (4,000 nonzeros per 1,000 cycles at four lanes).
   * - V2
     - minor
     - The specification gave three west edges for the band blockage
       (x 67.1, 67.3 and about 68.9 um) and sized the extractor's region
       with no room to spare.
     - Fixed. The band's west end holds the extractor and the decoders it
       feeds; the specification gives one edge from the synthesised areas
       (x 81.5 um) and the flow's and the check's from the database.
     - r25 (band blockage from x 83.83 um; extractor 5.9% outside its
       region).
   * - V3
     - minor
     - The static drop at four lanes could not be worked from the plan: the
       eight SRAMs draw 20 mW against 15 mW at three lanes on the same grid,
       and the plan gave no strap widths or drop estimate.
     - Fixed in the specification (Power and layers): strap widths and an
       estimate of about 1.4% scaled from r22's 1.08%.
     - r25, the sign-off command's ``ir`` check.
   * - W1
     - minor
     - A group whose header is rejected, and the cycles a block costs beyond
       its groups. No run could tell whether a rejected group keeps or
       returns its result-FIFO credit, and the specification gave the
       sustained rate without the block's own cycles.
     - Credits: no fault. The aligner reserves a credit for every group at
       its pointer stage, rejected or not. At issue a rejected group becomes
       a close token, which keeps the credit only if it ends an open row (that
       row's result leaves with the open-row bit), and the block's later items
       in the funnel are filtered and return theirs. The ``backpressure`` run
       now holds ``res_tready`` low until the engine stalls and checks, from
       the ring's row count, that exactly 40 results are held, after a kind
       error inside a row and a block whose only group has length 40. Block
       cost: one cycle for the header and one for the close token, plus one
       for every padded beat end inside the block, so a block of *G* full
       groups at four lanes runs at 4 *G* / (*G* + 2) nonzeros a cycle, and
       990 per lane per 1,000 cycles needs 198 groups a block. Fixed in the
       specification (Operation).
     - ``backpressure``: 40 results held at the stall at both lane counts
       (bench run). The workload figure (4,000 per 1,000 cycles, r25, r30) is
       measured inside one block of 2,112 groups, so no run checks the block
       cost.
   * - W2
     - minor
     - The specification said that a fifth lane's groups would need a count
       field wider than H1's three bits allow (at most 4 nonzeros). Three
       bits hold 0 to 7. The aligner takes H1 bits 2:0 as the count and
       accepts 1 to 4, H1 bit 3 is a kind error, the field extractor reads
       the flags from H1 bits 7:4, and the model does the same. T7 repeats
       the old reading.
     - Fixed in the specification (Sizes and margins): the count bits could
       hold 5, but H1 has end-of-row flags and H2 delta codes for four
       nonzeros only, and a group of five could be 29 bytes against the
       24-byte group register. The header table was already right.
     - Text only. ``errors``: at four lanes a group with a count of 5 sets
       the kind bit.
   * - W3
     - minor
     - The aligner's west strip can be crowded while the floorplan check
       passes, because the check counts only the share of a unit's cells
       outside its region, and the aligner's region runs to x 60.60 um.
     - Open. No check limits local density. On r30's placed database, in
       bins of 10.98 x 10.62 um across the strip west of the rows' halo
       (x 2.16 to 46.06 um) and counting clipped cell area, the worst bin
       (x 13.14 to 24.11 um, y 34.02 to 44.64 um) is 69.0% full, all of it
       aligner. That column holds 67.3 to 69.0% from y 34.02 to 76.50 um, and
       the bins west of it 61.8 to 62.7%, against the placement density of
       0.60.
       The strip over the ``mat_`` pins is 55.8% full (1,821 of 3,262 um2,
       1,591 um2 of it aligner and 97 um2 of lane 0's multiplier), and the
       strip's corners 29.6% and 35.9%.
     - r30 (placed database read by the review); r30 routed it with no router
       violation.
   * - W4
     - minor
     - The four-lane macro puts the multipliers of lanes 0 and 2 in the west
       strip's corners beside their channels, and the specification gave the
       corners as 71% and 69% full after the scan swap.
     - Open, with room to spare. Those figures are each multiplier's need at
       0.60 against its corner. On r30's placed database lane 0's multiplier
       (484.0 um2) has 482.0 um2 in its row segment (x 2.16 to 91.15 um,
       y 86.52 to 129.60 um): 333.0 in the north-west corner, 96.3 in the
       strip beside the north row, which is the aligner's, 48.9 in its
       channel and 3.9 in the gap. Lane 2's (482.9 um2) has 479.3 in its
       segment: 373.6 in the south-west corner, 53.2 in its channel and 52.5
       in the gap. All cells fill 39.4% and 46.1% of the segments' free area
       and 29.6% and 35.9% of the corners. No check holds a multiplier to its
       corner rather than its segment.
     - r30 (placed database read by the review; the floorplan check gives 1.0%
       and 1.1% outside).
   * - W5
     - minor
     - The argument for mutant 90 (Surviving mutants) rests on the number of
       credits equalling the FIFO depth. It said that a result holds its
       credit from issue.
     - Checked in the RTL at both lane counts. ``RESULT_FIFO_DEPTH`` is 40 in
       the package whatever ``LANES`` is, the aligner's credit counter is
       ``$clog2(41)`` = 6 bits and resets to it, and the FIFO takes its
       depth from it. The credit is reserved at the pointer stage and comes
       back a cycle after the result leaves. The argument needs no more
       credits than entries: with 41, the entries and the output register
       hold 41 results and entry 20 can hold an unread one. Text fixed.
     - ``backpressure``: 40 results held at the stall (bench run). A scratch
       aligner that resets the counter to 41 holds 41 there and fails.
   * - W6
     - minor
     - Three branches of the aligner's state machine were not reached in the
       four-lane coverage of r30: ``if (discard_hit)`` in ``STATE_CLOSE``,
       the close token waiting for a credit, and the ``default`` item.
     - Fixed. ``errors`` has a one-beat block of four 5-byte groups whose
       second group sets H1 bit 3, so its discard request arrives while the
       pointer waits in ``STATE_CLOSE`` after the last group ends at byte 32.
       ``random`` has 48 one-row blocks, each ended by its last group at byte
       32, where the backpressure run's stall takes the last credit. The
       ``default`` item needs a state code of 5 to 7, which only scan shift
       in the netlist gives, and is excluded from coverage with that reason.
     - ``errors``, ``ring`` and ``backpressure``; coverage with the
       exclusion, 880 of 880 lines and 346 of 346 branches at three lanes and
       888 of 888 and 343 of 343 at four (bench and coverage run on fddc91c).
   * - W7
     - minor
     - U3 at four lanes: the region check counts the band under its blockage
       in the tree and accumulator's region.
     - Open, as U3. At four lanes the tree has 197.8 um2 in the band and the
       accumulator none.
     - r29 and r30 (placed databases), in U3.
   * - E1
     - major
     - Input capture registers clocked 40 ps before the mean, to take the
       hold buffers off ``mat_tdata`` and ``xld_tdata``. The hold check moves
       to each capture register's fan-out: 512 paths into the skid buffer and
       window registers and 64 into the load unit's write register, each
       through at most a mux. The window registers end the pointer loop, so
       hold buffers there take setup from the loop.
     - No early branch. The input hold buffers stay as the cost of the
       interfaces' 0 ps minimum input delay (integration notes, Timing at
       the boundary).
     - Hold buffers by class in r49 and r50 against release 1.1 (r39, r40).
   * - E2
     - major
     - Hold repaired to +5 ps inside the macro against the 4 to 6 ps that a
       parent's flat timing has taken. A path at +5.0 ps reads -1.0 ps in the
       parent, which cannot repair inside the macro.
     - The flow repairs against 6 ps more hold uncertainty at every stage
       (``BUGLE_PARENT_HOLD``), and sign-off holds 6 ps at FF in each mode
       as a goal. The views check's flat parent reports hold inside the
       macro at FF and fails below 0.
     - Sign-off hold at FF in both modes and the views check's internal hold
       in r49 and r50; r43 compares parent and macro alone on release 1.1.
   * - E3
     - major
     - A grid sized to read 3% under the flow's own analysis. A parent grid
       that drops 3 mV from its bumps to the macro's M9 pins puts the
       three-lane channel cells at 21.9 mV, 3.5%.
     - Core M5 straps every 2.7 um, so that the flow's vectorless analysis
       at SS reads at most 2.5% per rail (``make ir-nodes`` fails above it).
       The integration notes give each rail's drop under both analyses.
     - r42 on the release 1.1 layouts; the flow's IR report, ``make
       ir-nodes`` and the sign-off ``ir`` check in r49 and r50.
   * - E4
     - minor
     - ``res_tready`` and ``scan_in`` on the early branch of E1. ``res_tready``
       fans out to the 66 result output registers, and ``scan_in`` to
       functional flops, so moving them takes the advance away from the
       parent's ``res_`` hold and from setup into each chain's first flops.
     - Answered by E1: no register moves.
     - None beyond E1.
   * - E5
     - minor
     - A view written in ``func``, where ``scan_out[k]`` is gated by
       ``scan_en``, has no arc at ``scan_out[k]``. A parent's ``shift``
       analysis at FF leaves the flop after it unconstrained.
     - Views of each mode, ``func`` and ``shift``, and the views check run in
       both.
     - The views check in ``func`` and ``shift`` at SS and FF in r49 and
       r50; in r47 it failed in ``shift`` at SS on two ``scan_out`` pins by
       up to 0.48 ps, fixed in the views writer (r47's record).
   * - P1
     - major
     - The window and skid registers (about 768 flops) load on one cycle in
       two or three at the workload, so a power report names them for
       gating. Their enable is the pointer loop's carry. Behind a clock gate
       the loop would be captured at the gate's clock pin, which leads the
       flops by the gate and a leaf level (about 50 to 70 ps at SS), against
       +9.4 ps on the loop at the tree.
     - The pointer loop's window and skid registers and the accumulator
       loop's registers keep their load enables. A new gate's enable must
       meet setup at the gate's clock pin in the placed run.
     - Setup before the swap ECO, with the worst path through any new
       gate's enable, in each release 1.3 run.
   * - P2
     - major
     - The SLVT share is a ratio of counts. Halving the shift hold buffers
       takes about 2,270 LVT cells out of 67,180, so 7,524 SLVT cells would
       read 11.59% against 11.2% with no SLVT cell added (four lanes 11.82%
       against 11.5%).
     - The number of SLVT cells (7,524 at three lanes, 8,796 at four) and the
       leakage at TT stay at or below release 1.2's, and the share is
       reported beside them.
     - SLVT count and leakage in the figure table of each release 1.3 run.
   * - P3
     - major
     - A gated register bank changes from a load enable to a gated clock, so
       a comparison of the three-lane netlist with release 1.2's fails by
       construction and would rule out the main power lever.
     - A gating change is shown by the testbench, coverage, mutants and
       sign-off's equivalence of RTL against netlist. Release 1.3's netlist
       becomes the baseline for later shared changes.
     - Bench, coverage and mutants at both lane counts, and ``equiv`` in
       both release 1.3 runs.
   * - P4
     - minor
     - The repair margins were measured with BUFx12 leaves, 12-sink clusters
       and placement-ordered chains (5.4 ps lost at three lanes, 3.1 ps at
       four). A margin of 3.1 ps set from them, under weaker leaves that add
       3 ps of loss, leaves about 2,000 links near 3 ps after routing, and
       the route ECO has thousands of cells to place.
     - The tree, gates and chain order are settled first. The loss is then
       measured per endpoint and class on a run of that tree
       (``make hold-loss``), the largest of each class sets its margin, and
       a second run confirms it. The 8 ps stays until then.
     - The loss table by class in the first run of the settled tree, and
       hold at FF in both modes in the confirming run.
