r16: the RTL comparison after removing a duplicate register bit
=================================================================

Run r16 follows r15 on the same short path: ``make synth floorplan``, then
``signoff run signoff/bugle_spmv.toml --only rtl -D stage=2_floorplan``, each
netlist in a checkout of its own. It looks for what the comparison refuses
after the case 6 change, and judges one change to the RTL that removes it.

What was compared
-----------------

- The synthesized netlists of the RTL before the case 6 change (ea267e5's
  aligner in the current tree) and after it (d4d5160) hold the same
  flip-flops by name, 10,035 before and 10,036 after. The new one adds
  ``framing_lost_q``; ``shift_signature_error_q`` is mapped as a plain flop
  instead of one with a synchronous reset. In both, bit 8 of
  ``params_shift_q`` (``value_width[0]``) is merged into bit 0
  (``value_width_triple[0]``), which always holds the same value, since
  three times a number has its low bit.
- The sign-off command's own reading of the two RTL versions, repeated with
  its script outside the project, holds the same registers in both, plus
  ``framing_lost_q``. So the comparison sees the same registers on each
  side before and after the change, and the merge is the same in both.
- In r15's failing comparison (repeated here, the same 813 registers) the
  first register of the aligner listed as different is ``group_expected_q``,
  whose next state is computed from ``params_shift_q``. The only register of
  its inputs listed without a partner is ``params_shift_q[8]``, the merged
  bit. Everything else in the aligner, the extractor and the accumulator
  that the list names is downstream of ``group_expected_q`` through the
  length error and the close token.

Why the comparison pairs the merged bit before the change and not after it
was not found: we did not read the command's method, and it is not ours to
test.

The change
----------

``value_width_triple`` now holds bits 7:1 of three times the value width,
and the count-3 case of the group length check takes bit 0 from
``value_width[0]``. The value is the same in every state, so there is no
duplicate bit left to merge, and the behaviour at the ports is unchanged.
The synthesized netlist keeps its 10,036 flops.

Results
-------

================================================  ==================================
netlist                                           ``rtl`` verdict (time)
================================================  ==================================
d4d5160 (case 6 change), repeated                 FAIL, 813 of 10,165 registers (279 s)
aligner of ea267e5 in the same tree               PASS, 6 of 6 items (276 s)
1e737ef (duplicate bit removed)                   PASS, 6 of 6 items (295 s)
================================================  ==================================

The bench and design checks passed on 1e737ef's sources (``--only
bench,design``: 16 of 16 bench items, 14 of 14 design items, 25 s). The
closing run r17 takes 1e737ef from a clean checkout.

An own directed comparison of the aligner alone (Yosys ``equiv_make``,
``equiv_simple`` and ``equiv_induct`` on the RTL against its netlist) was
started and stopped: the netlist keeps too few net names for the name-based
pairing (282 points), and it decided nothing. No such comparison stands in
this record.
