r31: the three-lane macro from the cleaned RTL
==============================================

Run r31 is ``make signoff`` of ``bugle_spmv`` from a clean checkout of
e9c57b9, the RTL change that takes out the four registers of r28's trial C
(the aligner's ``count_block_q``, each gather's ``window_read_q``, stage 0 of
the accumulator's ``buffer_open``, and ``loop_slot`` declared packed). The
flow was release 1.0's. It ran beside the derivative's runs, and detailed
routing took 54 min 46 s on eight threads (22.3 GB).

Before it, the seven-minute check of r28 on the floorplan netlists of
e9c57b9 passed at both lane counts::

    PASS  rtl          6 of 6 items passed, 183 s                  (bugle_spmv)
    FAIL  rtl          fail pending/registers: nothing fails under the pending
                       row bugle_spmv4:rtl:registers: remove the row

The four-lane failure is the stale pending row alone, which was removed in the
same commit. The bench passed 16 of 16 items at both lane counts.

Other registers that synthesis merges
-------------------------------------

We synthesised the RTL of e9c57b9 at both lane counts with the flow's own
script and traced every flop that synthesis removes back to its RTL register.
One pair is merged at each lane count, and it is the same pair: bit 0 of
``value_offset_q`` of the extractor's lanes 0 and 2. Both load bit 0 of their
lane's value offset, which is ``k * value_width`` plus the sum of the counted
delta widths, and for k = 0 and k = 2 the first term is even, so the two bits
are equal. It stays: the two registers hold different lanes' offsets that
agree only in bit 0 by arithmetic, the comparison pairs them at both lane
counts (``rtl`` passes), and taking one bit out would need a case for even
lanes in the extractor. A trial that did so kept the flop count but changed
the three-lane netlist, and its four-lane equivalence proof did not finish in
52 minutes. Lane 0's ``delta_offset_q`` is a constant 0 (an empty sum) and is
removed, as before. Everything else that synthesis drops is a constant part of
a register, a register without loads, or the aligner's state register, which
is re-encoded.

Sign-off
--------

::

    FAIL  rebuilt      1 of 3 items passed
            fail views/bugle_spmv_slow.lib: 1597 entries differ from build/handoff/bugle_spmv_slow.lib
            fail views/bugle_spmv_fast.lib: 1600 entries differ from build/handoff/bugle_spmv_fast.lib
    PASS  rtl          6 of 6 items passed, 857 s
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL bugle_spmv (not signed off): 29 passed; failed: rebuilt

Every other check passed. The LEF equals release 1.0's, and the Liberty views
differ, as a new netlist must. The floorplan check failed::

    lane 0 row segment: x 2.16 to 76.14, y 75.72 to 118.80, room 1152 um2 at 0.60 for 477 um2 of u_lane[0].u_mul
      u_lane[0].u_mul: 3468 cells, 477.2 um2, box x 16.1 to 124.2 y 60.9 to 116.8, centroid 43.8 93.5, 11.4% outside
    FAIL 395 of 3468 u_lane[0].u_mul cells (11.4%) stand outside the lane 0 row segment

Release 1.0 had 9.8% there, and r21's trials moved it by half a point either
way, so a new netlist took it over the limit. The cells outside stand in the
south-west corner and the band. The swap ECO started at -2.5 ps of hold at FF
by the flow's own extraction and ended there.

=============================  ==============  ==============
figure                         release 1.0     r31
=============================  ==============  ==============
synthesised cells              60,701          60,352
placed cells (sign-off)        63,453          62,899
setup slack, SS                +9.4 ps         +18.8 ps
hold slack, FF                 +4.7 ps         +3.0 ps
flow's hold after the ECO      -4.8 ps         -2.5 ps
power                          59.6 mW         59.6 mW
IR drop                        1.08%           0.99%
wire                           293,087 um      295,325 um
clock slew at typical          45.4 ps         42.6 ps
port registers from the mean   35.7 ps         35.4 ps
=============================  ==============  ==============

What followed
-------------

- Lane 0's multiplier gets an inclusive placement region over its row
  segment (9d739d7), and the macro is placed again.
- The flow's own hold miss is taken by the post-route hold ECO of the fill
  stage (a50ec18, 9364afc), which r31's flow did not have.
- Routing runs on twelve threads (ef726c7), since the macro is routed again
  anyway.

r31's databases were not used further.
