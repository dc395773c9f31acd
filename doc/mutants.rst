Surviving mutants
=================

The sign-off mutant check leaves two survivors in ``bugle_spmv``. We looked
for a test within the specification's clocks that tells each from the design,
found none, and leave both listed as survivors. Each section gives the
mutant's text as the sign-off reports it, the runs made and the reason the
ports cannot show it.

Ring configuration word reloaded on every ring cycle
----------------------------------------------------

    rtl/bugle_config_ring.sv:72: u_ring.round_done stuck at 1 as the
    condition of 'end else if (round_done) begin', in the logic of
    u_ring.config_word_q

With the mutant, ``config_word_q`` takes ``config_q`` on every ``ring_clk``
edge instead of once a handshake round. It was thought to survive only
because every ring run used an exact 10:1 clock ratio at a fixed phase.

Runs
~~~~

The testbench now runs the ring at 10.37, 13.1 and 23.9 ns, chosen per run by
``+ring_ns`` (10.006 ns without it) and printed at the start of each run, with
the first ring edge moved by the seed. We rebuilt the sign-off's mutant bench with the
new testbench and ran it by hand with ``+signoff_mutant=10``:

- all 12 bench runs, with the same outcome as the design: 11 pass, and the
  ``errors`` run fails on ``framing_0`` in both, because the aligner of that
  time still took the loads queued after a signature error (before the case
  6 change);
- ``ring``, ``reset_core`` and ``reset_ring`` over seeds 1 to 11 at 10.0,
  10.006, 10.37, 11.55, 13.1, 17.3 and 23.9 ns, 231 runs, all passing;
- ``ring`` and ``reset_ring`` at ``clk`` periods of 2 to 5 ns against a
  10.37 ns ring, outside the specification. The mutant passes at all four
  periods. At 5 ns the design itself fails the ``clear`` bound, which holds
  only while a round's core side fits inside one ring cycle.

On the sources of 1e737ef (the case 6 rule in place) the sign-off's mutant
bench was rebuilt by ``signoff run --only mutants,coverage`` and run again by
hand with ``+signoff_mutant=10``: all 12 bench runs pass, ``errors`` too, and
so do ``ring``, ``reset_core`` and ``reset_ring`` over the same 11 seeds and
seven ring periods (231 runs). The check itself again lists the mutant as a
survivor.

Argument
~~~~~~~~

``config_word_q`` is read only by the core's copy into ``config_copy_q``, on
the ``clk`` edge where ``round_start`` is true. That edge is the 3rd ``clk``
edge after the ring edge that toggled the request, so it falls 2 to 3 ns
after that edge. The design loads ``config_word_q`` on that same ring edge.
The mutant loads it on that edge too, and on later edges that the design
skips. With ``ring_clk`` at 100 MHz or slower, the next ring edge comes at
least 10 ns later, after the copy. Both therefore hand the core the value of
``config_q`` from just before the round's first edge, in every round.

The other ways into the word give the same result. A ring reset is applied
synchronously on ``ring_clk`` and resets ``config_word_q`` in both. The core's
side of the handshake is outside the core reset, so a core reset starts no
extra copy. During a ring reset the core may copy once, on the falling
request, and it then reads the reset value in both.

Verdict
~~~~~~~

The mutant is equal to the design at the ports for every ``ring_clk`` period
of 10 ns or longer against the 1 ns ``clk``. It could only show if a ring
edge fell between a round's first edge and the core's copy, which needs a
ring period under 3 core cycles. The ``shift`` mode runs both clocks at
100 MHz, but with ``scan_en`` high the function is not in use there. We leave
the mutant listed as a survivor.

Aligner pointer reset on a discard
----------------------------------

    rtl/bugle_stream_aligner.sv:227: 'in_discard | (in_groups & discard_hit)'
    stuck at 0 as the condition of '(in_discard | (in_groups & discard_hit))
    ? 5'd0 :', in the logic of u_aligner.pointer_next

With the mutant, the pointer copies hold their value in the discard state
and on a funnel discard, instead of returning to byte 0.

Runs
~~~~

All 12 bench runs with ``+signoff_mutant=102`` in the same rebuilt mutant
bench give the design's outcome (11 pass, ``errors`` fails on ``framing_0``
in both). The ``errors`` run covers every header fault, group faults and
the discards that follow them. On the sources of 1e737ef, where a signature
error sends every later header to the discard state until a core reset, all
12 runs pass with the mutant as they do without it. The argument below was
read again for that change: a block discarded after a loss of framing takes
the same discard state as any other, so it holds unchanged.

Argument
~~~~~~~~

The reset is overridden or ignored in every state that uses the pointer:

- In the discard state ``group_go`` is 0 and ``discard_advance`` moves every
  window column on by itself, so the pointer selects nothing. The state ends
  at the block's last beat, and the window then holds the next block's first
  beat at beat 0.
- In the header state the header is decoded from ``window_q[95:0]`` directly,
  and ``header_take`` sets every copy to 12 for the groups that follow. The
  load-wait state is entered only through ``header_take``.
- While the stale pointer is in place, the funnel still loads ``shift_q`` and
  ``coarse_q`` from it. The items that leave in that time are block headers
  and discard close tokens, and their bytes are used by no check and no
  output. The group checks apply only to groups, the row register takes a
  header's first row from its parameters, and the field extractor masks every
  lane of a close token. The only difference is the addresses of memory reads
  for absent lanes, which no output uses.

Verdict
~~~~~~~

The pointer value that the mutant keeps never reaches a port. The mutant is
equal to the design at the ports, and we leave it listed as a survivor. The
argument rests on the aligner's states as they stand, so it must be read
again whenever the aligner's discard handling changes.

Four-lane derivative
--------------------

``bugle_spmv4`` runs the same testbench on its own case set, which the case
generator writes for four lanes beside the three-lane one. Its sign-off
function check gives these results:

==================  ==============  ===============  ========
figure              ``bugle_spmv``  ``bugle_spmv4``  bar
==================  ==============  ===============  ========
mutants, all        29 of 30        30 of 30         26 of 30
mutants, control    19 of 20        19 of 20         14 of 20
line coverage       99.4%           99.4%            90%
branch coverage     99.1%           99.1%            90%
==================  ==============  ===============  ========

The lanes' generate loops change the netlist that the mutants are drawn
from, so the four-lane draw holds other mutants under the same numbers. It
contains neither of the two three-lane survivors. One mutant survives.

A control mutant of that draw inverts ``config_valid_q`` in the ring
(``rtl/bugle_config_ring.sv:139``). The core's copy of the configuration is
then valid on alternate cycles only, so clear is applied on every other cycle.
Only the ``errors`` run shows it, in the lost state, where the signature bit
is set on every cycle, and only when the snapshot follows a handshake round
of an even number of core cycles. With the 10.37 ns ring a round is 31 core
cycles and now and then 32, so the catch rested on where the capture fell,
and it was lost when the errors case grew. The ``errors`` run therefore uses
the 10.006 ns ring, whose rounds are 30 core cycles.

Result FIFO entry written without a result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

    rtl/bugle_result_fifo.sv:65: u_core.u_result.write_valid stuck at 1 in
    'write_valid & (write_pointer == POINTER_BITS'(entry))', in the logic of
    u_core.u_result.g_entry[20].entry_write

With the mutant, entry 20 takes ``write_data`` on every cycle in which the
write pointer is 20, whether or not a result is written.

Runs
~~~~

In the sign-off's mutant bench with ``+signoff_mutant=90`` all 12 bench runs
pass, and so do ``backpressure`` and ``reset_core`` over seeds 1 to 11 at
ring periods of 10.006, 10.37, 13.1 and 23.9 ns (88 runs). A scratch copy of
the testbench that follows the FIFO's count of stored entries sees at most
39 in ``backpressure``, whose ``res_tready`` is held low for up to 400
cycles, and at most 1 in ``workload``.

Argument
~~~~~~~~

The write pointer names the entry that the next result takes. That entry
holds an unread result only while all 40 entries are stored, and the FIFO
never gets there:

- A result's credit is reserved at the aligner's pointer stage, two edges
  before issue, and comes back one cycle after the result leaves on
  ``res_``. The aligner's counter (6 bits) resets to 40, the same
  ``RESULT_FIFO_DEPTH`` that sizes the FIFO, and ``LANES`` changes neither,
  so at both lane counts the entries and the output register hold at most
  40 results together.
- The output register loads whenever it is empty and an entry is stored. The
  entries can therefore hold a result with the register empty for only the
  one cycle after a write into an empty FIFO, and with the register full
  they hold at most 39.
- The port reset holds the read for one cycle on each side of a core reset.
  Before it the FIFO is about to be cleared, and after it the pipeline is
  still empty.

The extra writes therefore land in the free entry, and the next real result
at pointer 20 replaces them before the read pointer can reach that entry. A
core reset clears both pointers and the credit counter in the same cycle.

Verdict
~~~~~~~

The mutant is equal to the design at the ports, and we leave it listed as a
survivor. The argument needs no more credits than FIFO entries. With 41
credits the 40 entries can all hold unread results beside a full output
register, and entry 20 can then be overwritten, so the argument must be read
again if either number changes. The ``backpressure`` run holds ``res_tready``
low until the engine stalls and checks that exactly 40 results are held.
