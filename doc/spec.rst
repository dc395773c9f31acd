Bugle-SPMV specification
========================

Bugle-SPMV is one sparse matrix-vector multiply engine of a sparse-solver
accelerator. It reads a compressed matrix stream, unpacks one group of up to
``LANES`` nonzeros per cycle, multiplies nonzero *k* by its element of the x
vector in lane *k*, sums every row in a fixed order and returns one
(row index, FP32 sum) result per row. It is hardened as two flat ASAP7
macros that close at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C):
``bugle_spmv`` with three lanes, and the derivative ``bugle_spmv4`` with four
(see `Four-lane derivative`_).

The accumulation scheme follows "An Integrated Reduction Technique for a
Double Precision Accumulator", in its slides on the three-stage reduction
architecture, with the changes given under `Order of additions`_.

The ports are listed in "Bugle-SPMV interface". This
document gives the stream and load formats, the arithmetic, the behaviour
under errors and resets, and the physical plan.

Operation
---------

The matrix arrives as blocks on the 256-bit matrix stream (``mat_``). A block
starts with a block header at byte 0 of a beat and ends with the beat that
carries ``mat_tlast``. The header sets the value format, the delta widths and
the index of the block's first row, and can ask for a new dictionary and a new
x window before the block runs. Those are loaded from the 64-bit load stream
(``xld_``), 256 beats each, and written to every lane's copy at once.

The rest of the block is a sequence of groups. A block may hold no group. Its
loads are then still taken, and it is closed and counted as a block. A
nonzero group holds 1 to
``LANES`` nonzeros, each a column delta and a value, and at most one
end-of-row flag. A row-skip group advances the row index over empty rows. The
engine takes one group a cycle, so it sustains ``LANES`` nonzeros a cycle,
which at 1.0 GHz is 3 G nonzeros/s for ``bugle_spmv`` and 4 G nonzeros/s for
``bugle_spmv4``. That rate needs full groups, and a group ends at most one
row, so it holds while no two row ends are fewer than ``LANES`` nonzeros
apart. Rows of three nonzeros run at three a cycle in either macro, and rows
of one at one a cycle. Each block also takes two cycles beyond its groups, one
for its header and one for its close token, and every padded beat end inside a
block takes one more. A block of *G* full groups therefore runs at
``LANES`` x *G* / (*G* + 2) nonzeros a cycle, which is within 1% of the full
rate only from 198 groups up.

Each row's sum leaves on the 64-bit result stream (``res_``) in row order.
Empty rows give no result.

A configuration ring on its own 100 MHz clock (``ring_clk``) carries an enable,
an error clear, the sticky error bits and three counters.

``LANES`` is 3 in ``bugle_spmv`` and 4 in ``bugle_spmv4``. The architecture
allows 3 to 5 and plans 4, with the choice made from the first placement after
scan insertion and repair. At four lanes that placement had 66,867 cells (run
r04), and three lanes take out one multiplier, one tree adder and a lane's
decoders, gather and memories, so the three-lane synthesis has 59,987 cells
against 69,640. Three lanes
therefore come nearest the estimate of 50,000 placed cells. The order of
additions is given for 3, 4 and 5 lanes. The group format can describe up to
four nonzeros, and a group with more than ``LANES`` is a kind error.

Stream format
-------------

Beats and bytes
~~~~~~~~~~~~~~~

A beat is 32 bytes. Byte *i* of a beat is ``mat_tdata[8i+7:8i]``. A block
starts at byte 0 of a beat. Groups follow the block header without gaps and
may straddle beats. A first group byte of zero means that the rest of the beat
is padding and is ignored, and the next group starts at byte 0 of the next
beat. The beat
with ``mat_tlast`` is padded with zeros after the block's last group.

Bits inside a group are numbered from bit 0 of its byte 0 upwards: bit *b* is
bit *b mod 8* of byte *b div 8*. A field of width *w* at bit *b* holds its least
significant bit at *b*.

Block header
~~~~~~~~~~~~

The block header is 12 bytes at byte 0 of the block's first beat. The first
group starts at byte 12.

===========  ========  ===========================================================
byte         bits      field
===========  ========  ===========================================================
0            7:0       signature, 0xB5
1            0         value mode: 0 dictionary, 1 variable-length float
1            1         load a new dictionary before the block
1            2         load a new x window before the block
1            7:3       reserved, zero
2            7:0       base exponent (a biased FP32 exponent)
3            3:0       exponent-offset width *E*, 0 to 8
3            7:4       reserved, zero
4            4:0       mantissa width *M*, 0 to 23
4            7:5       reserved, zero
5            3:0       delta width for code 0, 0 to 9
5            7:4       delta width for code 1, 0 to 9
6            3:0       delta width for code 2, 0 to 9
6            7:4       delta width for code 3, 0 to 9
7            7:0       reserved, zero
8 to 11      31:0      index of the block's first row (byte 8 least significant)
===========  ========  ===========================================================

Any other signature, a reserved bit set, *E* above 8, *M* above 23 or a delta
width above 9 is a signature error.

Group header
~~~~~~~~~~~~

Every group starts with a three-byte header, H0 to H2.

=====  ======  ================================================================
byte   bits    field
=====  ======  ================================================================
H0     5:0     length *L* of the group in bytes, header included
H0     7:6     kind: 0 nonzero group, 1 row-skip group, 2 and 3 reserved
H1     2:0     nonzero group: count *n* of nonzeros, 1 to 4
H1     3       nonzero group: reserved, zero
H1     7:4     nonzero group: end-of-row flag of nonzero *k* in bit 4+*k*
H2     7:0     nonzero group: delta width code of nonzero *k* in bits 2k+1:2k
               (ignored for *k* >= *n*)
H1,H2  15:0    row-skip group: count of empty rows, H1 least significant
=====  ======  ================================================================

A nonzero group's fields follow its header from bit 24 on: first the *n*
column deltas in nonzero order, each as wide as its code's entry in the block
header, then the *n* values in nonzero order, each *V* bits wide. *V* is 8 in
dictionary mode and 1+*E*+*M* in variable-length mode. The group is padded with
zeros to a whole byte, so

    L = 3 + ceil((w0 + ... + w(n-1) + n V) / 8).

The largest group is 19 bytes at three lanes and 24 bytes at four (see
`Groups at four lanes`_), so a group always fits a beat, and one beat a cycle
sustains one group a cycle. A row-skip group has an *L* of 3 and adds its
count to the row index.

Values
~~~~~~

In dictionary mode a value field is an address into the 256-entry dictionary,
and the value is that entry.

In variable-length mode a value field holds, from its least significant bit,
the *M* most significant bits of the FP32 fraction, an *E*-bit exponent offset
and a sign bit. The value is the FP32 word with that sign, the exponent field
min(base + offset, 255), and the fraction bits below the top *M* set to zero. A
result exponent of 255 gives an infinity, or a NaN where the fraction is
nonzero. An exponent of 0 gives a zero or a subnormal, which the multiplier
reads as a zero of its sign.

Rows and columns
~~~~~~~~~~~~~~~~

Rows are numbered from the block header's first row index, and every row end
adds one to the index, modulo 2^32. A row's first delta is its column, and
each later delta is added to the column before it. Column indices restart at
every row and may repeat. A column of 512 or more sets the column error bit
and wraps modulo 512. Each nonzero reads the x window element of its column.

A row may span any number of groups, and a group may end one row and start
the next. The last nonzero of a block must end its row. A row-skip group may
only stand where no row is open.

Load format
-----------

A block header that asks for a dictionary and an x window takes the
dictionary load first. A load is every beat up to and including the one with
``xld_tlast``, and must be 256 beats long. Beat *j* of a dictionary load
writes bits [31:0] to entry *j* of every lane's dictionary, and bits [63:32]
are ignored. Beat *j* of an x window load writes word *j* of every lane's x
window, which holds element 2*j* in bits [31:0] and element 2*j*+1 in bits
[63:32]. Column *c* therefore reads word *c*[8:1], half *c*[0].

A load of another length sets the load error bit and marks its memory
invalid. Beats past the 256th are taken and dropped. A short load leaves the
entries it did not reach as they were. A core reset also marks both memories
invalid. A block in dictionary mode needs a valid dictionary, and every block
needs a valid x window, after the loads that its own header asks for. A block
that finds a memory invalid is discarded with the invalid-memory error bit
set. Until a signature error, every load that a header with a good signature
asks for is taken, in order, even when the block is then discarded.

The ``xld_`` port is ready only while a requested load is due. Beats offered at
other times wait.

Arithmetic
----------

Every operation is IEEE 754 binary32 with round to nearest, ties to even, and
these changes:

- A subnormal operand is read as a zero of its sign.
- A result is rounded to 24 significant bits with an unbounded exponent. If
  the rounded magnitude is below 2^-126 the result is a zero of the exact
  result's sign. So 4095 x 2^-75 times 4097 x 2^-75, whose exact product
  2^-126 - 2^-150 needs exactly 24 bits, gives +0, where ordinary binary32
  arithmetic would round on the subnormal grid to 2^-126.
- Every NaN result is 0x7FC00000, whatever the NaN operands held.
- An exact zero sum of operands of opposite sign is +0. The sum of two zeros
  of the same sign keeps that sign.
- Overflow rounds to an infinity, as in IEEE 754 round to nearest.

An absent operand is bypassed and never added as a zero, because +0 and -0
differ: a sum with one present operand is that operand, bit for bit.

Order of additions
------------------

The order of additions is part of this specification, so every result is bit
exact against the reference model.

Products
~~~~~~~~

Nonzero *k* of a group is multiplied in lane *k*, value times x element, giving
product *p_k*. Lanes at or beyond the group's count are absent.

Reduce tree
~~~~~~~~~~~

A group with its end-of-row flag on nonzero *e* has a head segment, nonzeros 0
to *e*, which ends the open row, and a tail segment, nonzeros *e*+1 to *n*-1,
which opens the next row. A group without the flag has only a head segment.
Each segment's sum is the tree below with the lanes outside the segment
absent:

==========  ==================================
``LANES``   tree
==========  ==================================
3           (p0 + p1) + p2
4           (p0 + p1) + (p2 + p3)
5           ((p0 + p1) + (p2 + p3)) + p4
==========  ==================================

At three lanes a group that ends its row on nonzero 0 has the head sum *p0*
and the tail sum p1 + p2. One that ends on nonzero 1 has the head sum p0 + p1,
with lane 2 bypassed, and the tail sum *p2*. A group of one nonzero gives *p0*.

Row accumulation
~~~~~~~~~~~~~~~~

Each segment sum is a token of its row, and a row's tokens are numbered from
0 in stream order. Token *i* goes to slot *i* mod 4. Slot *s* holds

    S_s = ((t_s + t_(s+4)) + t_(s+8)) + ...

with the first token of a slot taken as it is. The row's result is

    R = (S_0 + S_1) + (S_2 + S_3)

with absent slots bypassed. A row of one token gives that token, and a row of
three gives (S_0 + S_1) + S_2.

Because addition is commutative bit for bit, t_(s+4) + t_s is the same
operation as t_s + t_(s+4), so the hardware may take either operand order.

Errors
------

The error bits are sticky, readable on the ring and cleared by a core reset
or while the ring's clear bit is set.

=====  ================  =========================================================
bit    name              set by
=====  ================  =========================================================
0      length            *L* outside 3 to 32, *L* unequal to the size of a group
                         of 1 to 4 nonzeros, or
                         a group that runs past the end of the block's last beat
1      kind              kind 2 or 3, *n* of 0 or above ``LANES``, H1 bit 3 set, an
                         end-of-row flag at *k* >= *n*, a row-skip group with a
                         row open or with *L* not 3
2      signature         a block header fault (see `Block header`_), a first
                         beat after a core reset that is not a block header, and
                         every block after either until a core reset
3      row end           more than one end-of-row flag in a group
4      column            a column of 512 or more (wrapped modulo 512)
5      open row          a block that ended, or was discarded, with its row open
6      load length       a load of other than 256 beats
7      invalid memory    a block that needs an invalid memory
=====  ================  =========================================================

A group that breaks several rules sets every bit that applies. The size test
of the length bit applies to counts of 1 to 4. A row-skip group with *L* other
than 3 sets the kind bit, and with *L* outside 3 to 32 the length bit too. It
is taken as *L* bytes long, so it also sets the length bit when those bytes
run past the end of the block's last beat. A group of kind 2 or 3 is
checked on H0 alone, and so is a group whose header runs past the block's end.
A zero byte at the start of a block's first beat is a signature
error, not padding.

Bits 0 to 3 and bit 7 are found in the aligner. The group that shows one is
not taken, and the rest of its block up to ``mat_tlast`` is discarded. Groups
of the block before it are taken normally. A column error is found after issue
and never changes the flow.

At every block end, and at a discard, the aligner issues a close token. A close
token ends the open row, if any, whose sum so far leaves as its result with
the open-row bit set.

A block with a signature error requests no load, but its source may still have
queued the loads that the header meant to ask for, and no later header could
tell those beats from its own. A signature error therefore ends the stream
until a core reset. Every later block is discarded up to its ``mat_tlast`` as a
signature error, with its close token, and counted, and no load beat is taken.
The signature bit is set again on every cycle of this state, so a ring clear
hides it only while clear is 1. With enable at 0 no block is taken or
discarded, in this state as in any other.

Flow control and timing
-----------------------

The datapath from issue to the result FIFO never stalls. A group that ends a
row, and a close token that ends an open row, is issued only while the
result FIFO has a credit for it, so ``res_tready`` held low backs up into the
aligner and from there to ``mat_tready``. The credit round trip and the FIFO
depth are derived under `Sizes and margins`_.

A block header that asks for a load stops issue. The load port becomes ready
once the last group issued before the header can no longer read a memory when
the first load beat is written, and issue resumes once the last beat of the
last requested load has been accepted, timed so that the first read follows
the last write. A memory is never read and written in the same cycle.

Results
-------

Every result is one beat: ``res_tdata[31:0]`` is the row's sum,
``res_tdata[63:32]`` its row index, and ``res_tlast`` is 1 on every beat. It
marks no block end, because the engine can pass a block's last result before
it sees the block end.

Configuration ring
------------------

The ring is a 112-bit shift register on ``ring_clk``. On a rising edge of
``ring_clk``:

- with ``ring_capture`` high, the register loads the fields below;
- else with ``ring_shift`` high, it shifts one bit towards ``ring_out``, and
  ``ring_in`` enters bit 111;
- else with ``ring_update`` high, the configuration field is copied to the
  configuration register.

``ring_out`` is bit 0 of the register.

=========  ==================  ===============================================
bits       field               captured from
=========  ==================  ===============================================
0          enable              configuration register (reset value 1)
1          clear               configuration register (reset value 0)
7:2        reserved            zero, ignored on update
15:8       error bits          snapshot
47:16      nonzero count       snapshot: nonzeros of groups taken
79:48      row count           snapshot: results written to the result FIFO
111:80     block count         snapshot: block ends, discarded blocks included
=========  ==================  ===============================================

A ring reset sets bit 0 of the ring register and clears the rest.

With enable at 0 the aligner takes no new block header. A block in progress
runs to its end. An update that changes enable during a block therefore
takes effect at the next block boundary. While clear is 1 the error bits are
held at zero.

The counters and the error bits are copied together in one core cycle into a
snapshot, under a request and acknowledge handshake that runs continuously. A
capture loads the most recent complete snapshot, so a capture during counting
returns counts that are consistent with one another and a few ring cycles old.
The counters are 32 bits, wrap, and are cleared by a core reset.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each is
synchronised in its own domain by two flip-flops and then applied
synchronously, because ASAP7 has no scan flip-flop with an asynchronous reset.
The pin clears those two flip-flops directly, so a low pulse of 300 ps or
longer on either pin gives a full reset of its domain at any phase of its
clock.

A port's ready or valid register enters reset one cycle before the logic
behind it and leaves one cycle after, so no port takes or offers a transfer
while that logic is in reset.

A core reset alone drops every group, load and result in flight, clears the
error bits and counters, marks the dictionary and the x window invalid, and
keeps the ring's configuration. The core's copy of the configuration reads
enable 0 until the next handshake round has brought the ring's word across
(under 50 ns at 100 MHz), so no block header is taken before then. The matrix
and load sources must drop every beat that they queued before the reset and
restart at a block and a load boundary, so that the load stream starts again
with the first load of the first block sent after the reset. This is the only
way out of a signature error. After a core reset a first beat that is not a
block header with a good signature is a signature error (see `Errors`_).

A ring reset alone returns the ring register and the configuration register to
their reset values, and the core sees those values within a few ring cycles.
The core keeps running, and the snapshot handshake restarts. The status word
reads zero until the first snapshot that the core takes after the ring reset
has crossed (interface note, Crossing times).

The core's side of that handshake (its acknowledge register and the
synchroniser of the ring's request) is outside the core reset. A core reset
that cleared it could start a copy on the same ring edge that loads the next
word, so the register is left to run, and it works from either power-up
value. A four-state simulation therefore sees it unknown until it is given a
value.

Modes
-----

``func`` runs ``clk`` at 1.0 GHz and ``ring_clk`` at 100 MHz. ``shift`` holds
``scan_en`` high and runs both clocks at 100 MHz. The flip-flops of each clock
domain form their own scan chains, so no lockup latch is needed. ``scan_out``
is gated by ``scan_en`` and is constant in ``func``. Clock gates are ICG cells
whose test enable is ``scan_en``. The two reset synchronisers
(``u_core_reset`` and ``u_ring_reset``) are the only flip-flops off the
chains, five in each:

================================  ===================================================
flip-flops                        reason
================================  ===================================================
``stage_q[1:0]``                  cleared by the asynchronous reset pin, and ASAP7 has
                                  no scan flip-flop with an asynchronous reset
``request_q``, ``port_q``,        the port and logic reset sequence, which must follow
``logic_q``                       the pin alone, so that no scan pattern asserts or
                                  holds a reset in capture
================================  ===================================================

Each chain is stitched by location inside its clock domain. ``bugle_spmv``
has seven balanced chains of 1,400 or 1,401 flip-flops on ``clk`` and one of
224 on ``ring_clk``.

Sizes and margins
-----------------

Credit round trip and result FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The aligner reserves a credit at its pointer stage, two edges before issue
(E0). From issue, the lane fields are registered at E2, the columns at E3, the
memories read at E4, the operands are registered at E5 and the products at E8.
The reduce tree takes 7 stages and gives the segment sums at E15. The
accumulator takes at least 11 cycles (four loop advances, a merge register and
two 3-stage merge adders), so the FIFO is written at E27 and its output
register loads at E28. A result taken on that edge returns its credit through
one register at E29 and the counter sees it at E30. The round trip is
therefore 32 cycles, and the FIFO's 40 entries leave 8 to spare. The
three-lane tree keeps the same 7 stages, with *p2* delayed beside the first
adder. A fifth lane would add a third tree level of 3 stages and still fit,
but its groups would not. H1's three count bits could hold 5, but H1 has
end-of-row flags and H2 delta codes for four nonzeros only, and a group of five
could be 29 bytes, more than the 24-byte group register. This format therefore
serves three and four lanes.

A row that is still open when the matrix source pauses holds up to four
finished rows in the accumulator's loop, and each keeps its credit. With 40
credits at least 36 remain for the FIFO, so the stall is never a deadlock.
With no row open, a pause holds no finished row.

Outline
~~~~~~~

The first synthesis at three lanes gave 8,621 um2 of standard cells after the
scan swap and 3,160 um2 for the six SRAM macros. At 54% utilization and a core of 1.6:1
the core is 186.624 x 116.640 um (432 rows of 0.27 um) and the die 190.944 x
120.960 um, with a 2.16 um margin on every side.

The RTL is frozen with this outline. The routed macro (run r07) fills 56.9%
of the core, taps and macros included.

Scan ports
~~~~~~~~~~

Scan shift runs at 100 MHz. ``scan_in`` and ``scan_out`` take 40% of the shift
period (4 ns) outside the block against the mean clock arrival of their
chain's clock, which leaves the chain's first and last flip-flop 6 ns for the
pin's wire and buffers.

Floorplan
---------

Data flows from west to east, from the ``mat_`` pins through the aligner, the
extractor and the decoders to the lanes' SRAMs, and on through the
multipliers, the tree, the accumulator and the result FIFO to the ``res_``
pins. The rest of this section is the floorplan of ``bugle_spmv``, and that
of ``bugle_spmv4`` is given under `Four-lane floorplan`_.

The SRAMs stand in two rows flush with the north and south core edges. Lanes
0 and 1 are in the north row, from west to east. Lane 2 is in the south row,
at its east end, and the south-west corner is left to the west units. Every
SRAM pin is on the macro's west edge, so each dictionary is mirrored (MY) to
face its x window across a 10 um channel that holds the lane's address and
read-data registers. The read-data pins are on the half of each macro nearest
the band in the north row and nearest the core edge in the south row. The
north row is 80.1 um wide and starts 30.0 um from the west core edge, with a
10 um gap between lanes 0 and 1 for the ``xld_`` pins. Lane 2 stands directly
under lane 1, so both rows end 110.2 um from the west core edge. The band of
32.6 um between the rows holds the decoders and the gather logic.

Unit regions
~~~~~~~~~~~~

Each region is sized from the placed area of its units at the placement
density of 0.60, over the free area that the macros and their 1.08 um halos
leave. A strip of the full core height holds 116.64 x 0.60 = 70.0 um2 per um
of width. The figures below are from the placed database of run r11.

===================  ====================================  =========  ==========================
units                region                                area um2   derived size
===================  ====================================  =========  ==========================
aligner, extractor   west strip over the ``mat_`` pins     1742, 380  52.2 um wide
extractor            south-west corner, west of the south   380        74.0 x 73.6 um
                     row and south of the north row
lane 0 multiplier    north row, west of lane 1's           489        18.9 um of 44.6 um free
                     dictionary
lane 1, 2            east of the rows, in the lane's half  488 each   13.9 um of 55.2 um
multipliers          of the core, west of the east strip
tree, accumulator    centre, from lane 1's dictionary to   709, 1710  34.6 um of 92.5 um
                     the east strip
result FIFO          east strip, full core height          1411       20.2 um wide
===================  ====================================  =========  ==========================

The regions are set for these reasons:

- The aligner's window and shifter registers face the ``mat_`` pins in bit
  order, so the west strip spans the pins' height (23.8 to 98.1 um) and
  not the core's. The two units need 2,122 / (74.3 x 0.60) = 47.6 um of that
  height. The north row takes the strip's upper part east of 31.1 um, so the
  strip ends 52.2 um from the core edge, at x 54.4 um.
- The extractor has no pins. It takes the aligned groups at the strip's east
  edge and feeds the decoders at the west end of the band, so its region is
  the south-west corner that the macro rows leave to the west units: west of
  the south row's halo (x 76.1 um) and south of the north row's (y 75.7 um).
  It shares the strip's southern part, so the strip is still sized for both
  units. Up to r14 its region was the west strip alone; it was placed in the
  band's mouth, between the aligner and the decoders, in every run (74.3% of
  its cells east of the strip at r11, 74.7% at r14), which follows the data
  flow better, and the region now says so.
- Lane 0's multiplier takes its operands from the registers in its own
  channel, so it stays in its part of the north row (the north-west corner,
  the channel and the gap to lane 1), which is 44.6 um of free row width
  against the 489 / (43.08 x 0.60) = 18.9 um it needs.
- Lanes 1 and 2 have no free row west of the rows' east edge that is not
  lane 0's or the west units', so their multipliers stand just east of the
  rows, lane 1 above the middle of the core and lane 2 below it. Each needs
  488 / (58.32 x 0.60) = 13.9 um of its half.
- The tree adds the products of all three multipliers, so it stands
  between lane 0's part of the north row and the east strip, with its operand
  columns. The accumulator takes the tree's sums and writes the FIFO, so it
  shares that centre region. Together with the lanes 1 and 2 multipliers they
  need 3,396 um2 of the region's 4,953 um2 at 0.60.
- The result FIFO drives the ``res_`` pins, so it takes the east strip, which
  is 1,411 / 70.0 = 20.2 um wide. It only fits the strip if it fills the
  strip's whole height, so it is placed as a bit-sliced register file (below).

Global placement stops at 10% overflow, and detailed placement moves that
share of the cells to the nearest free site. Up to 10% of a unit's cells may
therefore stand outside its region.

On r11 two units stood outside by more than that:

- 74.4% of the extractor's cells were east of the west strip, in the band's
  mouth between the aligner and the decoders, at about half the placement
  density, over x 49 to 70 um. The south-west corner above holds them: on
  the placed database of r17 none of its cells stands outside it.
- 26.0% of the FIFO's cells were west of the east strip. The FIFO was placed
  as one block over 80 um of the core's height (y 28 to 108 um) instead of all
  of it, so it was about 31 um wide. The register file below holds it in the
  strip (run r21).

The table gives r11's figures against the regions of that time. The other
units were within the tolerance:

=====================  ==================  =============
unit                   centroid x, y (um)  outside
=====================  ==================  =============
aligner                23.5, 52.6          6.3%
extractor              58.5, 49.5          74.4%
lane 0 multiplier      49.4, 95.6          5.7%
lane 1 multiplier      131.4, 94.3         1.0%
lane 2 multiplier      138.6, 11.8         7.0%
tree                   109.2, 62.8         2.6%
accumulator            133.0, 49.4         0.7%
result FIFO            174.0, 71.5         26.0%
=====================  ==================  =============

The window, shifter-stage and aligned-group registers of the aligner stand in
bit-ordered columns in the west strip, one register a row, in the order of the
``mat_tdata`` pins.

Result FIFO register file
~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO's 40 x 64 storage registers and its 64 output registers are placed
before global placement, as the aligner's columns are. The ``res_`` pins stand
six rows (1.62 um) apart in bit order from the south, with ``res_tvalid``,
``res_tlast`` and ``res_tready`` between bits 31 and 32. Data bit i takes the
band of six rows centred on its pin: its output register on the band's upper
middle row, in a column at the east edge, and its 40 entries one to a row, six
entries to a site column, in seven columns across the strip. Entry e's 64
bits thus form one column at one x, and its write clock runs the strip's
height. The strip's width is the FIFO's area over the core height at the
placement density (20.7 um on the synthesised netlist). The read multiplexers
and the pointers are left to the placer, beside the registers they read.

Band and channel blockages
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the FIFO in its strip, the accumulator takes the east half of the core
that the FIFO left, and the timing-driven placer moves lane 2's multiplier
into the band above the south row and into lane 2's channel, and lane 0's
into the band (51.2% and 44.7% of their cells outside their regions in r21's
trial B).
Partial blockages during global placement keep the band and the channels to
what they hold: 35% over the band east of the south-west corner (x 76.1 to
113.4 um, y 45.5 to 75.5 um) and 20% over the channels of lanes 1 and 2.
Lane 0's channel and the gap between the north row's lanes are in lane 0's
part of the north row and stay open, and so does the band's mouth, which the
south-west corner gives to the aligner, the extractor and the decoders. The
blockages are removed before detailed placement, which would count the taps
and endcaps under them as off their rows.

On the routed database of r22 every unit stands within 10% of its region:
the result FIFO 0.0%, the aligner 6.9%, the extractor 0.0%, the multipliers
of lanes 0, 1 and 2 9.8%, 0.1% and 5.2%, the tree 4.6% and the accumulator
2.1%. Lane 0's multiplier has the least room.

Pins
~~~~

================  ======  ============================================
pins              edge    placement
================  ======  ============================================
``mat_``          west    bit order from south to north, centred
``xld_``          north   between lanes 0 and 1
``res_``          east    bit order from south to north, six rows apart,
                          centred; ``res_tvalid``, ``res_tlast`` and
                          ``res_tready`` between bits 31 and 32
``ring_``         south   east of the macro rows, with ``scan_*[7]``
``clk``, resets   south   ``clk``, ``rst_n`` and ``scan_en`` below the gap
                          between lanes 0 and 1
``scan_*[6:0]``   south   at the middle of each chain's seventh of the core width
================  ======  ============================================

Power and layers
~~~~~~~~~~~~~~~~

Signals route on M2 to M7. The power grid has M1 and M2 rails, M5 straps
at a 2.7 um pitch over the whole core (the SRAMs included, where they pick
up the M4 supply bars), M6 straps at a 5.4 um pitch, M7 straps of 0.544 um at a 10.8 um pitch that join M6 to M8,
and M8 and M9 straps at a 10.8 um pitch that carry only power.
The M9 straps are the block's supply pins. LVT is the base flavour, and SLVT
is allowed where timing needs it, on at most 25% of cells.

The M5 straps are 0.12 um wide, the M6 straps 0.288 um and the M8 and M9
straps 1.6 um. The M5 pitch was 5.4 um up to release 1.1. The SRAM halos
then left the rails of each channel with one or two stacks to M5, and the
flow's own vectorless analysis at SS read 3.12% there (r41). At 2.7 um it
reads under 1.8% in both macros (r44, r45), which leaves a parent at least
0.5% of the 3% on the macro's worst node, since the drops of the levels add.
The flow's analysis must stay at or under 2.5% per rail (``make
ir-nodes``), and the sign-off command's, with the workload at the typical
corner, under the 3% limit.

Clocking
--------

``clk`` and ``ring_clk`` each have their own tree of BUFx12 buffers, sized
against M5 wire. The SRAM clock pins are taken off the clock net before the
tree is built and each is joined to the leaf net of the nearest ungated
register of its lane's channel afterwards, because the tree builder would
otherwise give the macros a tree of their own, clocked well ahead of the
registers that feed them. Clock gates are ICG cells, one for each result FIFO
entry, and the tree builder balances their branches with the rest.

Port budgets count from the mean clock arrival over all the registers of each
clock (the reference is the register nearest that mean), so the constraints
are read again once the tree is built and before any timing repair. The port
registers of each clock must arrive within 5% of the period or 30 ps of that
mean, and the clock slew at every register must be at most
60 ps at the typical corner.

Hold is repaired in three steps, each against the flow's own hold
uncertainty of 16 ps at FF: sign-off's 10 ps and 6 ps that a parent's flat
timing may take from hold inside the macro, so that the macro leaves
sign-off with at least 6 ps in each mode.

- After the tree and at global route, repair aims 8 ps above that, because
  extraction takes 3 to 8 ps from the estimate, and 18 ps more at the SRAM
  data and address pins (26 ps more at global route in the three-lane
  macro), because extraction of the routed database takes up to about 17 ps
  from an SRAM pin whose clock arrives through a long routed leaf wire (r30,
  r36).
- After detailed routing, the fill stage extracts the routed database. Each
  endpoint that then misses hold, with the SRAM margin, gets delay cells
  (``HB1xp67``) at its pin until it reads 3 ps, where its setup path keeps
  20 ps. The nets of the new cells and of every cell within a row and 2 um
  of them are routed again, and the stage fails unless that route ends
  with no violation. Where it had cells to place (r46) it did not end
  clean, so both release builds must reach the fill stage with no miss.
- The swap ECO then trades cells for their footprint twins (SLVT to LVT,
  buffers to hold buffers) on endpoints under 3 ps.

Four-lane derivative
--------------------

``bugle_spmv4`` is the engine of ``bugle_spmv`` built with ``LANES`` at 4. Its
ports, port names, pin edges, port budgets, clocks, modes and limits are those
of ``bugle_spmv``, and every rule of this specification that is not restated
here holds for both macros. Each lane has its own dictionary
(fakeram7_256x32, 8.36 x 42 um) and x window (fakeram_256x64, 16.72 x
42 um), so the derivative has eight SRAM macros.

Groups at four lanes
~~~~~~~~~~~~~~~~~~~~

A nonzero group holds 1 to 4 nonzeros. Every count that the group header
defines is therefore legal, and only a count of 0 or of 5 to 7 sets the kind
bit.

The largest group has four 9-bit deltas and four 32-bit values (*V* = 1 + 8 +
23 in variable-length mode), so

    L = 3 + ceil((4 x 9 + 4 x 32) / 8) = 3 + ceil(164 / 8) = 24 bytes.

This equals ``GROUP_BYTES``, the width of the aligner's group register and of
the issue bus, and is 8 bytes short of the 32-byte beat.

Reduce tree at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is (p0 + p1) + (p2 + p3). A group that ends its row on nonzero 0 has
the head sum *p0*, with lanes 1 to 3 bypassed, and the tail sum
p1 + (p2 + p3), with lane 0 bypassed. One that ends on nonzero 1 has the head
sum p0 + p1 and the tail sum p2 + p3, each with the other pair bypassed. One
that ends on nonzero 2 has the head sum (p0 + p1) + p2, with lane 3 bypassed,
and the tail sum *p3*. One that ends on nonzero 3 has the head sum
(p0 + p1) + (p2 + p3) and no tail. Lanes beyond the group's count are bypassed
as well, so a group of three that ends on nonzero 0 has the tail sum p1 + p2.

Credit round trip at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We read every stage count from the RTL at ``LANES`` = 4, and none of them
depends on the lane count. The aligner reserves a credit at its pointer stage,
two edges before issue (E0), and sizes its counter from the FIFO depth alone.
The extractor registers the lane fields at E2 (``bugle_field_extractor``, two
stages) and the index decoder the columns at E3. The gather reads the memories
at E4 and registers the operands at E5, and the multipliers give the products
at E8 (``bugle_fp_mul``, three stages). The four-lane form of the tree has its
operand register, then the adders of p0 + p1 and p2 + p3 side by side, then
the root, each adder of 3 stages. It therefore keeps its 7 stages
(``TREE_STAGES``) and gives the segment sums at E15. The accumulator takes
only the head and tail sums and has no lane parameter. Its four loop advances,
merge register and two 3-stage merge adders put the FIFO write at E27 and the
load of its output register at E28. A result taken on that edge returns its
credit through one register at E29, and the counter sees it at E30.

The round trip is therefore 32 cycles, as at three lanes, and the 40 FIFO
entries leave 8 to spare. A group still ends at most one row, so it takes at
most one credit, and the four finished rows that a paused source can leave in
the accumulator's loop still leave at least 36 credits.

Four-lane outline
~~~~~~~~~~~~~~~~~

The first four-lane synthesis (run r25) gave 70,143 cells and 9,033.3 um2 of
standard cells. The scan swap gives each of 10,842 flip-flops a scan twin
0.27 um wider (0.0729 um2 more), which brings the cells to 9,823.7 um2,
and the eight SRAMs take 4,213.4 um2. At 54% utilization and a core of 1.6:1
the core is 203.904 x 127.440 um (472 rows of 0.27 um), filled to 54.02%, and
the die 208.224 x 131.760 um, with a 2.16 um margin on every side. The
neighbouring heights that keep both macro rows on M4 tracks, 464 and 480 rows,
would give 55.9% and 52.2%.

SLVT cells are 18.5% of the netlist, against the 25% limit. By unit, against
the three-lane synthesis of the release (r23):

=====================  ==================  ==================  ==========
unit                   three lanes, cells  four lanes, cells   four, um2
=====================  ==================  ==================  ==========
aligner                12,876              13,810              1,747.0
field extractor        3,020               4,460               520.2
index decoder          617                 782                 97.1
value decoders         1,792               2,409               261.1
gathers                1,604               2,113               270.3
multipliers            10,822              14,426              1,883.8
reduce tree            5,483               7,611               926.8
row accumulator        13,650              13,624              1,661.5
result FIFO            8,102               8,150               1,255.9
load unit              529                 529                 84.6
configuration ring     1,926               1,926               276.7
reset synchronisers    27                  27                  4.3
top-level glue         253                 276                 44.0
total                  60,701              70,143              9,033.3
flip-flops             10,036              10,852
=====================  ==================  ==================  ==========

Each value decoder has 602 or 603 cells and each multiplier 3,606 to 3,608.
Lane 0's gather has 631 cells and the others 494 each.

The fourth lane adds 9,442 cells. Most of them are in the multiplier (3,604),
the tree with its third adder (2,128) and the wider extractor (1,440), and the
accumulator, the FIFO, the load unit and the ring are unchanged within 50
cells. Against the plan's synthesised estimate for four lanes the netlist is
35% larger:

==================================  =============  ==========
units                               plan estimate  r25
==================================  =============  ==========
aligner and field extractor         10,000         18,270
index and value decoders, gathers   3,600          5,304
four multipliers                    18,000         14,426
reduce tree                         6,000          7,611
accumulator and merge tree          8,500          13,624
result FIFO, load unit, ring        6,000          10,605
reset synchronisers, top level                     303
total                               52,100         70,143
==================================  =============  ==========

The plan's placed estimate fits better. It takes the 63,453 routed cells of
the three-lane macro (r23) and adds about 9,292 for the fourth lane, about
73,000 in all. At the three-lane ratio of routed to synthesised cells
(63,453 / 60,701 = 1.045), r25's netlist would route to about 73,300 cells.

Four-lane floorplan
~~~~~~~~~~~~~~~~~~~

The SRAMs stand in two rows of two lanes, the north row flush with the north
core edge and the south row flush with the south core edge. Lanes 0 and 1 are
in the north row and lanes 2 and 3 in the south row, from west to east, so
lane 2 stands under lane 0 and lane 3 under lane 1. A lane is 35.08 um wide
(dictionary 8.36 um, channel 10 um, x window 16.72 um), and the two lanes of a
row are 10 um apart, which makes each row 80.16 um wide. Both rows start
45.0 um from the west core edge (``BUGLE_WEST_WIDTH``), at x 47.14 um on the
site grid, and end at x 127.31 um. The band between them is 43.44 um high and
41.28 um between the halos (y 45.24 to 86.52 um). Mirroring, the read-data pin
halves and the ``xld_`` pins in the gap follow the rules of ``bugle_spmv``,
and so do the pins of every edge.

The south row is as long as the north row, so the extractor has no south-west
corner to take, as it has in ``bugle_spmv``. The west strip holds the aligner
in its bit-ordered columns facing the ``mat_`` pins, and the multipliers of
lanes 0 and 2 in its north-west and south-west corners, beside their lanes'
channels. The extractor takes the band's west end, and the band blockage
starts east of it. East of the rows stand the multipliers of lanes 1 and 3, in
the north and south halves of the core, then the tree's four operand columns,
the tree and the accumulator, and the result FIFO's register file in the east
strip.

Four-lane regions
~~~~~~~~~~~~~~~~~

The regions are sized before the outline is fixed, from the synthesised
areas of r25 at the placement density of 0.60, over the free area that the
macros and their 1.08 um halos leave. A strip of the full core height holds
127.44 x 0.60 = 76.5 um2 per um of width.

===================  =================================  ===============  =============================
units                region                             area um2         room against need
===================  =================================  ===============  =============================
aligner              west strip over the ``mat_`` pins  1,747.0          39.2 um of 43.9 um wide
lane 0 multiplier    north-west corner, lane 0's        471.1            18.2 um of 59.6 um of row
                     channel and the gap to lane 1                       width
lane 2 multiplier    south-west corner, lane 2's        470.9            18.2 um of 59.6 um of row
                     channel and the gap to lane 3                       width
extractor            west end of the band               520.2            21.0 um of the band
decoders, gathers,   band east of the extractor, and    713.1            713 of 870 um2 at 35%
load unit            the channels
lane 1, 3            east of the rows, in the lane's    470.9 each       12.3 um of 61.3 um
multipliers          half of the core
tree, accumulator,   east of those multipliers, to the  926.8, 1,661.5,  37.5 um of 48.9 um
ring                 east strip                         276.7
result FIFO          east strip, full core height       1,255.9          16.4 um wide
===================  =================================  ===============  =============================

The regions are set for these reasons:

- The aligner's columns face the 256 ``mat_tdata`` pins, which stand at a
  0.288 um pitch centred on the core's height. Its part of the strip therefore
  spans the ``mat_`` pins (y 29.15 to 103.45 um, 74.3 um) and the strip's
  width west of the rows' halo, 45.0 - 1.08 = 43.9 um. It needs
  1,747.0 / (74.3 x 0.60) = 39.2 um of that width, which leaves 4.7 um, or
  10.7% of the room.
- Lanes 0 and 2 have a neighbour east of them in their row, so each multiplier
  keeps the part of its row west of that neighbour, which is the strip's
  corner, its lane's channel and the gap. That is 43.9 + 7.84 + 7.84 = 59.6 um
  of free row width against the 471.1 / (43.08 x 0.60) = 18.2 um it needs.
  The multiplier stands in the corner beyond the pins, which is 26.1 um high
  in the north and 27.0 um in the south, and across the strip's width it
  needs 17.9 um of that height. Its operands come from its lane's channel,
  across the dictionary.
- The extractor has no pins and sits between the aligner's group register and
  the decoders. Its region is the west strip over the ``mat_`` pins' height
  and the band's west end. That end also holds the decoders that the
  extractor feeds (the index decoder and the four value decoders), so it
  reaches from the rows' halo (x 46.06 um) as far as their area at 0.60 needs
  over the band's height between the halos: (520.2 + 97.1 + 261.1) /
  (0.60 x 41.28) = 35.5 um, to x 81.5 um. The flow works the same length
  from the database after the scan swap, which put the band blockage's west
  edge at x 83.83 um in r25, and the floorplan check works it from the placed
  areas (x 82.41 um). The west region that the floorplan check holds the
  aligner to is sized for both west units, as in ``bugle_spmv``.
- The gathers stay in the band under its 35% blockage and in the channels,
  where each gather keeps its address and read-data registers. With the load
  unit they need 355 um2, against the 636 um2 that the blockage allows over
  x 83.83 to 128.39 um and 40.74 um of height. Lanes 1 and 3 are the last of
  their rows, so their channels are blocked at 20%, and the channels of
  lanes 0 and 2 stay open for their multipliers.
- Lanes 1 and 3 have no free row west of the rows' east edge that is not
  another lane's, so their multipliers stand east of the rows, lane 1 in the
  north half and lane 3 in the south. Each needs 470.9 / (63.72 x 0.60) =
  12.3 um of the 61.3 um between the rows' halo (x 128.39 um) and the east
  strip. The tree's operand columns stand 12 um east of the rows, at the
  multipliers' east edge, at x 139.3 um for lanes 0 and 2 and 141.8 um for
  lanes 1 and 3, with the north row's lanes above the middle row and the
  south row's below it.
- The tree adds all four products and the accumulator writes the FIFO, so
  both stand between those multipliers and the east strip, x 140.7 to
  189.6 um over the full core height. The ring's pins are on the south edge
  east of the rows, so its cells share that region. The three units need
  2,865 / 76.5 = 37.5 um of its 48.9 um. The floorplan check holds the tree
  and the accumulator to the larger centre region from lane 1's dictionary to
  the east strip, as in ``bugle_spmv``.
- The result FIFO is placed as the bit-sliced register file of
  ``bugle_spmv``, in an east strip 1,255.9 / 76.5 = 16.4 um wide on the
  synthesised area. The flow sizes the strip from the database after the scan
  swap, when the FIFO's 2,644 flip-flops have added 192.8 um2, so the strip
  will be 18.9 um wide, from x 187.1 um.

Over the whole core the cells after the scan swap fill 78.3% of what the free
area holds at 0.60, so the pressure is local. The aligner's part of the strip
is the tightest region. Its 2,410 flip-flops add 175.7 um2 in the scan swap,
and it then needs 43.1 um of the 43.9 um, with 1.8% of the room to spare. The
east side comes next. After the swap, the multipliers of lanes 1 and 3, the
tree, the accumulator and the ring need 4,075 um2 of the 4,490 um2 that the
58.7 um between the rows and the wider FIFO strip hold at 0.60, with 9.2% to
spare. The corners of the west strip (71% and 69% full after the swap) and
the band have room to spare.

If the rows move, they should therefore move east. Moving them 2.0 um east
(``BUGLE_WEST_WIDTH`` of 47.0 um) evens the two sides at about 85% on the
synthesised areas and 94% after the swap, and a larger move makes the east
side the tighter. ``BUGLE_WEST_WIDTH`` stays at 45.0 um, because the
placement below meets every region at that width and the trial at 47.0 um
did not place (below).

The ring has no path of its own that binds timing, and on the first
placement its 302 um2 took the whole south-west corner, which pushed lane 2's
multiplier into the band and lane 3's channel. Its 112-bit shift register is
therefore placed as a column of one register a row from the south edge, just
east of the ring pins, before global placement, and the rest of the ring
follows it there (``BUGLE_RING_COLUMN``, off in ``bugle_spmv``).

Placed figures
~~~~~~~~~~~~~~

The floorplan was judged at placement in four trials of r25 (all on the
synthesised netlist above, placed at four threads). The share of each unit's
cells outside its region, from the floorplan check:

=======================  ========  ===========  ===========  ==============
unit                     first     ring column  47.0 um      final (ring2)
=======================  ========  ===========  ===========  ==============
aligner                  7.0%      7.6%         --           5.3%
extractor                25.3%     21.9%        --           5.9%
lane 0 multiplier        1.7%      1.8%         --           1.1%
lane 1 multiplier        0.1%      0.2%         --           1.5%
lane 2 multiplier        47.4%     1.4%         --           1.1%
lane 3 multiplier        0.0%      4.5%         --           7.9%
tree                     0.0%      0.0%         --           0.1%
accumulator              2.4%      1.9%         --           1.9%
result FIFO              3.7%      1.6%         --           3.1%
setup slack, placed      +56.6 ps  +58.9 ps     --           +89.5 ps
=======================  ========  ===========  ===========  ==============

The first trial had the extractor's area alone in the band's west end (to
x 67.8 um) and a region of the band's height only; the second added the
ring column and the pins' height. The trial at 47.0 um stopped before global
placement, because the result FIFO's output column found no free site
column at the east edge (FLW 928). The final trial sizes the band's west end
for the extractor and its decoders, and every unit stands within 10% of its
region. Lane 3's multiplier, which the ring column displaces westwards, has
the least room. The placed cells fill 53.2% of the core, macros included.

Scan chains at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist of r25 has 10,852 flip-flops. The two reset synchronisers keep
their ten (five each, as in ``bugle_spmv``) off the chains, which leaves
10,842 on eight chains, seven on ``clk`` and one on ``ring_clk``, on the same
``scan_in`` and ``scan_out`` ports.

The ring chain has 224 flip-flops, as at three lanes. They are the 112-bit ring
register, the 2-bit configuration register, the request flop, the 2-bit
configuration word, the 104-bit status word, the status word's valid flag and
the two stages of the acknowledge synchroniser. ``bugle_config_ring`` takes no lane parameter and
no type from the package, so none of them depends on ``LANES``. The other
10,619 flip-flops are on ``clk`` and make seven chains of 1,517 each. The
stitch of the first placement will confirm these lengths.

The 40 result FIFO entries each have their own clock gate, whose branch
arrives up to about 25 ps after the ungated registers at FF. In
``bugle_spmv4`` the flip-flops behind one gate follow each other on their
chain, in rows from the first of them in the chain's own order, so a chain
crosses from one clock branch to another only where it enters an entry. On
the global placement of r30 this leaves 46 such links in place of 863. The
three-lane macro keeps the chain order of release 1.0.
