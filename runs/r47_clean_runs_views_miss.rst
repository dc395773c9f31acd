r47 and r48: clean runs of c46d533, and the views check's miss
==============================================================

Runs r47 and r48 are ``make signoff`` (``bugle_spmv``) and ``make
spmv4-signoff`` (``bugle_spmv4``) from a clean checkout of c46d533 beside the
locked files, with ``build/`` a link to an empty folder. The derivative ran
``make spmv4-grt`` beside the three-lane target and its detailed route only
after the three-lane fill stage had ended, so the two detailed routes did
not overlap. Both started at 10:36; the three-lane target ended at 12:44 and
the derivative's at 13:30.

Result
------

Both gave ``SIGNOFF PASS`` (30 checks; frozen, antenna, levels and faults
not applicable), with ``rebuilt`` 9 of 9, ``goals`` 6 of 6 and 8 of 8 (hold at
FF at least 6 ps in both modes among them) and ``record`` 20 of 20: every
recorded figure equals that of the working builds r44 and r45, and every
view the build wrote equals the committed one.

r48's project checks all passed and its target exited 0. r47's target
exited 2: the views check failed in ``shift`` at SS, where the early
clock-to-output of two scan outputs in the view was later than flat
timing::

    FAIL scan_out[7]: optimistic by 0.48 ps (early rise, clock slew 10.000, load 1.000)
    FAIL scan_out[3]: optimistic by 0.29 ps (early fall, clock slew 10.000, load 1.000)
    views_check bugle_spmv_shift_slow: FAIL, 2 problems

The other three comparisons, the abstract and the hold inside the macro in
a parent (+8.534 ps) passed. ``signoff run --release`` was not run on either
build, and c46d533 was not tagged.

Cause
-----

r44's check had passed on the ``shift`` views written before ae33575, in
which ``scan_en`` was not a data input of the writer at all; the ``shift``
views committed in c46d533 were written again with ae33575's writer, which
keeps the pin, and were not checked again in that build (r44's record is
corrected). With the pin kept, the writer's data slew sweep also set a slew
on ``scan_en``, and after the sweep its last value, 300 ps, stayed set while
the outputs were measured. ``scan_out[i]`` is ``scan_out_gate_i``, an AND2 of
the chain's last flop and ``scan_en``, and OpenSTA carries the slew of the
held input to the gate's output. A session on r47's database, ``shift`` at
SS, clock slew 40 ps and load 5 fF, timing the early path to
``scan_out[7]``::

    scan_en slew 0 ps:    scan_out_gate_7/Y slew 11.231 ps, arrival 298.200 ps
    scan_en slew 300 ps:  scan_out_gate_7/Y slew 15.894 ps, arrival 299.546 ps

The views check leaves ``scan_en`` at the parent's default slew, since the
pin is static. The view's early arrival was thus 1.35 ps late there, and
1.48 ps late at 10 ps of clock slew and 1 fF, more than the writer's 1 ps
guard.

Fix and check on the same builds
--------------------------------

``flow/views.tcl`` now leaves ``scan_en`` out of the data slew sweep. Left
out of the sweep, the port read a slack of 0 in ``func`` (where the mode
holds it at the port), and the first trial wrote ``func`` arcs for it of
1,001 ps setup and 1 ps hold, which the abstract check failed; its arcs are
therefore left out by name in both modes. The views of both macros were
written again with the fixed writer on r47's and r48's routed databases and
checked there with ``make check-views`` and ``make spmv4-check-views``:

- ``func`` views of both macros byte for byte as committed; ``shift`` views
  changed at the ``scan_out`` arcs.
- Three lanes: every comparison and the abstract pass in both modes at SS
  and FF; the least pessimistic point is ``mat_tdata[203]`` at 0.97 ps, in
  both modes. Hold inside the macro in the parent +8.534 ps.
- Four lanes: every comparison and the abstract pass; the least pessimistic
  point is ``mat_tdata[207]`` at 0.95 ps. Hold inside the macro in the
  parent +10.861 ps.

The views of this check are committed with the fix, and the release runs
r49 and r50 are clean runs of that commit.
