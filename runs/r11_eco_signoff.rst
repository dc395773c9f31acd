r11: r09 through the ECO stage, and sign-off
=============================================

This run takes r09's filled, routed database (its files copied from r09's
build folder) through the stages that changed after r09: the ECO stage, the
final report, the GDS and the views, with the files of commit bd98d8c. Then
``signoff run signoff/bugle_spmv.toml --record`` judged it in both modes at
every corner, and the project's own checks ran on it as ``make signoff``
runs them.

ECO
---

``flow/eco_vt.tcl`` chose 18 swaps on r09's database, none of which moves a
wire::

    ECO start: setup 25.9 ps at slow, hold -2.6 ps at fast, SLVT 12.8%
    ECO clock slew: 1 leaf drivers over 75 ps at SS, 1 to SLVT
    ECO hold round 1: 25 endpoints under 3 ps, 3 cells to LVT
    ECO hold buffer round 1: 23 endpoints under 3 ps, 14 buffers swapped
    ECO hold buffer round 2: 9 endpoints under 3 ps, 0 buffers swapped
    ECO end: setup 25.9 ps at slow, hold 0.4 ps at fast, ...

The clock leaf ``clkbuf_leaf_219_clk_regs`` got an SLVT BUFx12. Three gather
cells went back from SLVT to LVT. Fourteen BUFx2 on hold paths into lane 2's
x window and the load unit became HB2xp67, each after its vias were checked
to land on the hold buffer's pins.

The first version ran inside the final report's hook and extracted the
database there. Extraction re-encodes the routed wires, and the DEF written
after it lacked the router's patch shapes (537,577 lines against r09's
1,520,248), so sign-off's lvs check failed::

    fail gds/wires: 17 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 11.223 um, ...

The swaps are now chosen in a session of their own and only applied in the
hook. The final DEF then differs from r09's in the 18 swapped components
alone, and lvs passed.

Sign-off
--------

The first two attempts failed, each on a fault of the ECO that the next
commit mended:

- lvs, ``gds/wires``, with the swaps applied in the extracting session
  (above).
- routing, one ``NS_Metal`` marker on M1 at ``hold4713``, whose Y via sat
  2 nm inside the end of HB2xp67's shorter Y pin (``93.251 31.359 um``). A
  swap now needs every point of the via's M1 enclosure that the old pin
  covered to be covered by the new pin too. ``hold4713`` stays a BUFx2, and
  the ECO takes ``hold4669`` instead, with the same +0.4 ps.

The third gave::

    SIGNOFF PASS bugle_spmv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================================  ==========  ==========
figure                                        r09         r11
============================================  ==========  ==========
worst setup, func, SS                         +25.9 ps    +25.9 ps
worst hold, func and shift, FF                -2.6 ps     +0.4 ps
worst hold, SS and TT                         +17.7 ps,   +17.7 ps,
                                              +6.6 ps     +6.6 ps
clock slew at TT                              62.0 ps     57.3 ps
clock latency (mean), skew                    264 ps,     264 ps,
                                              57.0 ps     48.3 ps
port register skew                            26.6 ps     26.6 ps
SLVT share (own check)                        12.8%       12.8%
static IR drop (estimate)                     0.96%       0.98%
power, workload (estimate)                    60.2 mW     60.2 mW
drc, routing, lvs                             pass        pass
============================================  ==========  ==========

The project's own checks passed on the same database, as ``make signoff``
runs them: the floorplan and scan check with its two region items open
(8,698 and 2,566 cells), the bit-slice check (1,124 registers in 8 columns
on their sites), the clock figures at SS, FF and typical (clock slew at most
57.3 ps at typical, port registers at most 27.8 ps from their mean at SS),
the shift simulation of all eight chains and the four-state simulation.

What it leaves
--------------

Hold stays thin: in sign-off's report at FF, two x window write data pins
of lane 2 are at +0.4 and +0.5 ps and three scan shift paths in the aligner
and extractor at +0.8 to +1.8 ps, and the ECO found no buffer or SLVT cell
on them that it could swap. The placement is r09's, so the two region items of the
floorplan check stay open.

This is not yet the clean run that the project's rule asks for: r11 reused
r09's routed database, and the ECO stage has not run inside one
``make signoff`` from a clean checkout.
