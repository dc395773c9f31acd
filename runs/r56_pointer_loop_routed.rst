r56: the pointer loop before the swap ECO
=========================================

Release 1.2's three-lane macro enters the swap ECO at -41.0 ps of setup by
the flow's own extraction, and its 33 SLVT twins take it to +10.2 ps (r49),
where the four-lane macro enters at +2.4 ps. Run r56 times r49's filled
database (``6_1_fill.odb``, the database the ECO starts from) with its final
SPEF, whose wires are the same because every swap keeps its footprint, at SS
with the flow's constraints in a session of its own. It reproduces the
flow's figure (``worst slack max -41.0``). All 120 endpoints under 0 ps
start at ``u_aligner/pointer_q[5]`` (copy 1) and end in ``window_q``.

The worst path, to ``window_q[329]``, launches 292.6 ps late and captures
248.9 ps early, 43.7 ps apart with 16.3 ps of it given back as
reconvergence credit. Of its 959 ps of data path, 188 ps is wire, and most
of that is on three select nets:

========================  =====  ==========  ========  ========
net driver                loads  wire (ps)   slew at   pin slew
                                             driver    at sink
========================  =====  ==========  ========  ========
``pointer_q[5]`` (QN)     18     29.3        90.0      121.9
``_15840_`` (INVx4)       34     54.6        114.0     195.2
``place3585`` (BUFx10)    72     78.8        44.3      240.0
``place2865`` (BUFx10)    56     24.5        55.6      89.9
========================  =====  ==========  ========  ========

The three-lane flow set no fanout limit, so placement repair left these
nets with 34 to 72 loads spread over the window column. The four-lane flow
limits fanout to 40 (r32), and its loop met setup before the ECO in release
1.2. The launch-to-capture skew is the one that r24 and r32 found.

The same loop in r54
--------------------

r54's filled database, timed the same way, reads -31.4 ps, and again every
endpoint under 0 ps is in the loop, now from copy 2 (``pointer_q[10]``) and
copy 0. Placed as a column and clocked from the leaf that holds most of its
worst window endpoints (20 of 128), copy 2 launches at 292.9 ps, while the
window flop that misses most, ``window_q[447]``, is clocked at 249.3 ps from
another leaf. The tree stage's estimate had shown the copies' leaves within
a few ps of each other (311 to 317 ps), so the skew comes with routing. The
worst path keeps a select net of 72 loads, ``place4100`` (BUFx6f), whose
routed wire takes 75.4 ps and gives 235 ps of slew at the far pin.

Trial t14
---------

Trial t14 is r54's flow with two changes, from a floorplan of its own:

- repair splits every net of more than 40 loads (``BUGLE_MAX_FANOUT``), as
  at four lanes, and
- each pointer copy joins the earliest of the leaves of its worst window
  endpoints, by mean clock arrival at the tree stage, in place of the leaf
  that holds most of them. The hold from the pointer flops into the window
  was above 100 ps at FF in r24, and only scan links need repair for an
  earlier launch.

At global route t14 found no setup violation before its repair, and the
whole design read +12.4 ps on the global route's parasitics, against
-7.1 ps for r54 before its repair. Its tree stage read +50.1 ps against
+41.9 ps. The four-lane flow, which had the fanout limit already, entered
the swap ECO at +18.9 ps in r55.

Not checked
-----------

The r49 and r54 timing reads a routed database. t14 was not routed, so its
loss between global route and extraction is not known, and both changes
wait for the next routed run.
