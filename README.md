# Bugle-SPMV

Bugle-SPMV is a sparse matrix-vector multiply engine for a sparse-solver
accelerator, built as flat ASAP7 hard macros for 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C). It reads a compressed matrix stream on a 256-bit
AXI4-Stream port, unpacks one group of nonzeros a cycle, multiplies each by
its x element in parallel lanes with private SRAM copies of the x window and
the value dictionary, sums every row in a fixed order of additions and
returns one (row index, FP32 sum) result per row. The same RTL builds two
macros, which differ only in the lane count (the define `BUGLE_LANES`):

| macro | lanes | SRAM macros | nonzeros per cycle | rate at 1.0 GHz | status |
| --- | --- | --- | --- | --- | --- |
| `bugle_spmv` | 3 | 6 | up to 3 | 3 G nonzeros/s | release v1.0 signed off; closed again in run r38 (not a clean run), release 1.1 not made |
| `bugle_spmv4` | 4 | 8 | up to 4 | 4 G nonzeros/s | signed off on run r37's build (not a clean run), not released |

![Routed layout of bugle_spmv](runs/bugle_spmv_routed.png)

The picture is the routed three-lane macro of run r38 (`make signoff` with
the flow of 2a620f6), M2 to M7 only (M2 blue, M3 green, M4 orange, M5 red, M6 purple, M7
black): the aligner at the west edge, the north SRAM row with lanes 0 and 1,
lane 2 under lane 1 in the south row, and the multipliers, tree, accumulator
and the result FIFO's register file in its strip at the east edge. The
placement of release 1.0's run r22, with a legend of its units, is in
`runs/bugle_spmv_place.png`.

![Routed layout of bugle_spmv4](runs/bugle_spmv4_routed.png)

The second picture is the routed four-lane macro of run r37, drawn the same
way: two lanes in each SRAM row, the north row flush with the north edge and
the south row with the south edge, the aligner and the multipliers of lanes
0 and 2 in the west strip, the extractor and decoders at the band's west
end, the multipliers of lanes 1 and 3 east of the rows, then the tree, the
accumulator and the result FIFO's strip. Its placement with the legend is
`runs/bugle_spmv4_place.png`.

## bugle_spmv: release v1.0; closed again for release 1.1, not released

**Status: release v1.0 (tag `v1.0` on 22acb71) is signed off; the build of
run r38 is signed off too, and release 1.1 is not made.** Run r23, `make
signoff` from a clean checkout of 22acb71, gave `SIGNOFF PASS` with 30
checks and every project check passing, and `signoff run --release` on its
build passed (`runs/r23_closing_run.rst`). That tag stays as it is and
builds release 1.0 from its own checkout.

Commit e9c57b9 changed shared RTL after release, for the derivative's `rtl`
miss (records r27, r28): it takes out four registers that equalled another in
every cycle from reset (the aligner's `count_block_q`, each gather's
`window_read_q`, stage 0 of the accumulator's `buffer_open`) and declares
`loop_slot` packed. The function is unchanged: the bench, gate simulation
and `rtl` passed at both lane counts (r31, r38). The macro was closed again:

- r31 (release 1.0's flow): lane 0's multiplier 11.4% outside its row
  segment, and the flow's own hold -2.5 ps at FF.
- r34: a partial blockage over the top of the south-west corner (289b035)
  keeps the multiplier in its segment (2.3% at placement).
- r36: the post-route hold ECO rerouted the whole block because its session
  extracted the database it then routed, and the router assigned tracks to
  every net. Both are fixed in `flow/route_eco.tcl`, but its route still
  stopped on a pin without an access point (`runs/r36_three_lane_route_eco.rst`).
- r38: global route's repair meets the SRAM clock pins' hold against 8 ps
  more than the flow's margin, since routing took 12.1 ps there in r36. The
  flow's own hold is +2.8 ps, and sign-off gave `SIGNOFF OPEN` with only
  `rebuilt` open (the committed views were release 1.0's). With the views of
  that build committed and the pending rows taken out, `signoff run
  signoff/bugle_spmv.toml --record` on the same build gave the verdict in
  the table below (`runs/r38_three_lane_closed_again.rst`).

r38 is not a clean run, so release 1.1 still needs a clean `make signoff`
of the release commit. `make release-match` compares each macro's netlist
with one synthesised from the tag v1.1, which does not exist yet; once it
does, the three-lane build is compared with v1.1's and no longer with
v1.0's.

| figure | release 1.0 (r22, r23) | r38 |
| --- | --- | --- |
| setup slack, SS | +9.4 ps | +22.7 ps |
| hold slack, FF | +4.7 ps | +2.8 ps |
| flow's own hold after the ECOs | -4.8 ps | +2.8 ps |
| placed cells | 63,453 | 63,492 |
| hold buffers | 3,561 after the tree | 4,055 (857 SRAM inputs, 1,825 functional, 1,373 shift) |
| wire | 293,087 um | 298,097 um |
| power | 59.6 mW | 59.6 mW |
| IR drop | 1.08% | 0.94% |
| clock slew at typical | 45.4 ps | 47.2 ps |
| port registers from the mean | 35.7 ps | 25.7 ps |
| SLVT share | 13.1% | 11.8% |
| utilization, routed | 56.0% | 56.1% |

**RTL freeze.** The RTL was frozen at commit 757f203 (three lanes), with the
outline fixed at RTL freeze: core 186.624 x 116.640 um (432 rows, 1.6:1) and
die 190.944 x 120.960 um, sized for 54% utilization from the first
three-lane synthesis. It has changed three times since: in commit 56e358e, for
case 6 of the design review (a signature error now ends the stream until a
core reset), in commit 1e737ef, which stores three times the value width
without its bit 0 (records r15, r16), and in commit e9c57b9 (above). One
pair of registers that synthesis merges stays: bit 0 of the extractor's
`value_offset_q` in lanes 0 and 2, which agree by arithmetic (an even
multiple of the value width plus the same sum), are paired by the comparison
at both lane counts, and would need a case for even lanes to take out (r31).

### Targets and results

Figures come from run r22, `make signoff` from a clean checkout of commit
5798b12, which r23 (22acb71) repeated exactly, unless the source says
otherwise. Power, IR drop and paths through
the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| lanes | 3 to 5, set from the first synthesis | 3 | r06 |
| SRAM macros | a private x window and dictionary a lane | 6 | floorplan check |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup 30 ps, hold 10 ps, 5% OCV | +9.4 ps worst setup slack (func, SS), extracted | r22 sign-off slack |
| setup and hold, every mode and corner | no negative slack | all 42 items pass; worst hold +4.7 ps (FF) | r22 sign-off slack |
| port budgets, drivers, loads, exceptions | as the specification | sdc, constrained, exceptions pass | r22 sign-off |
| port registers near the mean arrival | 5% of the period or 30 ps, the greater (50 ps) | 35.7 ps (sign-off); 30.2 ps at SS, 24.9 ps at FF (own, worst from the mean) | r22 clocks, clock figures |
| clock slew at typical | 60 ps | 45.4 ps | r22 clocks, clock figures |
| insertion delay | | 146 to 317 ps at SS, median 279 ps | r22 clock figures |
| slew, capacitance, fanout, port buffers | as Liberty and the SDC | 13 of 13 pass | r22 electrical |
| sustained throughput | 990 nonzeros per lane per 1,000 cycles | 999 a lane, 2,998 at 3 lanes (3.0 G nonzeros/s at 1.0 GHz) | r22 bench, goals |
| x window reload | 256 cycles or fewer | 256 | r22 bench, goals |
| testbench on RTL and netlists | every run passes | 12 of 12 on RTL; gate simulation 24 of 24 | r22 bench, gatesim |
| coverage | 90% lines and branches | 99.4% lines, 99.1% branches | r22 coverage |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 caught | r22 mutants |
| equivalence, structure, crossings | pass | pass | r22 sign-off |
| RTL match | pass | pass, 6 of 6 items | r22 rtl |
| placed cells | about 50,000 (ceiling 100,000) | 63,453 routed | r22 |
| outline | core 1.6:1 at 54%, wide east to west | core 186.624 x 116.640 um, 54.1% at the floorplan, 56.0% routed (cells and macros) | r06, r22 clock figures |
| SLVT share | at most 25% of cells | 13.1% | r22 clock figures |
| layers | signals to M7, M8 and M9 power only | signals M2 to M7; routing check passes | r22 routing, floorplan check |
| bit-sliced registers | within 1 um of their sites, in bit order | 3,748 registers in 49 columns (aligner, tree operands, result FIFO), routed; the check fails on a scripted fault copy | r22 bit-slice check, r17 fault copy |
| scan | full scan, chains per clock domain | 7 chains of 1,400 or 1,401 flops on `clk`, 1 of 223 on `ring_clk`; shift simulation passes | r22 floorplan check, scan-sim |
| four-state simulation | no control output unknown after reset | passes | r22 four-state |
| static IR drop | 3% per rail | 1.08% (7.6 mV) at 59.6 mW | r22 ir, power |
| routing, antennas | no violation | 0 router violations, routing check passes; ASAP7 has no antenna rules | r22 routing |
| DRC | as the kit's stock blocks | no marker of a judged rule in 52 of 260 windows | r22 drc |
| LVS | as the kit's stock blocks | pass (metal traced to cell pins) | r22 lvs |
| unit regions | each unit in the region its area and data flow give, 10% outside at most | all 8 units within: result FIFO 0.0%, lane 0's multiplier 9.8% (the closest), lane 2's 5.2% | r22 floorplan check |
| hand-off views | read back in a parent; committed views rebuilt | pass at SS and FF; `views/` matches the build (rebuilt, 3 of 3); Liberty arcs scalar (tool) | r22 views check, rebuilt |

## bugle_spmv4: the four-lane derivative

**Status: signed off on the build of run r37; not released.** Run r37,
`make spmv4-signoff` of a0f94e0 in the working build (not a clean run: its
detailed route was killed for memory by a probe beside it and ran again),
failed sign-off only on its four pending rows, each because nothing failed
under it any more. With those rows taken out and the views committed (commit
2a620f6), `signoff run signoff/bugle_spmv4.toml --record` on the same build
gave `SIGNOFF PASS` with 29 checks passed, `rebuilt` 3 of 3 among them, and
every project check passed (`runs/r37_four_lane_signed_off.rst`). Release
1.1 needs a clean `make spmv4-signoff` from the release commit, which has
not run.

The misses of r25 and r35 are closed at their causes:

- `rtl`: the four duplicate registers taken out (e9c57b9); passes.
- Hold: scan chains ordered by clock gate (863 cross-gate links down to 46),
  each gate's group walked from the end nearest the flop before it, so that
  no shift link crosses a FIFO entry's height; hold +0.8 ps at FF in both
  modes, and the flow's own hold +0.8 ps with its SRAM margin.
- Slew: the fanout limit of 40 in the flow's repair took r25's select net
  and r32's 76 pins; the turned chain walk took r35's three FIFO scan-in
  pins. Worst slew 302.9 ps at SS against 320 ps.
- Routing and DRC: r35's M2 corner spacing did not come back (0 router
  violations, no judged marker).

Setup reads +28.7 ps at SS after the swap ECO's SLVT twins on the pointer
loop (+12.5 ps before it). Record r24's fixes of the loop (the pointer
copies' clock, the layers of its long nets) are still not made.

**RTL freeze and outline.** The derivative's RTL froze at 4547d77 and changed
once since, in e9c57b9 (above, shared with the three-lane macro). Its outline
is core 203.904 x 127.440 um (472 rows, 1.6:1, 54.0% with the macros) and die
208.224 x 131.760 um (27,435.6 um2), in `flow/bugle_spmv4.mk`, which the
locked limits hold as a goal (27,430 to 27,440 um2).

### Targets and results

Figures come from run r37 and the record run on its build unless the source
says otherwise. Power, IR drop and paths through the SRAMs rest on
typical-only SRAM views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| lanes | 4 | 4; the top is `bugle_spmv4` in the netlist, LEF, Liberty and GDS | r25, r37 |
| SRAM macros | a private x window and dictionary a lane | 8 | floorplan check |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup 30 ps, hold 10 ps, 5% OCV | +28.7 ps worst setup slack (func, SS), extracted | r37 sign-off slack |
| setup and hold, every mode and corner | no negative slack | 42 of 42 items; worst hold +0.8 ps (FF) | r37 sign-off slack |
| slew, capacitance, fanout | as Liberty and the SDC | pass in both modes at every corner; worst slew 302.9 ps at SS against 320 ps | r37 electrical |
| routing, DRC | no violation | 0 router violations; no judged marker in 59 of 294 windows | r37 routing, drc |
| port registers near the mean arrival | 50 ps | 27.1 ps (sign-off); 20.8 ps at SS, 15.3 ps at FF (own) | r37 clocks, clock figures |
| clock slew at typical | 60 ps | 54.7 ps | r37 clocks, clock figures |
| insertion delay | | 159 to 324 ps at SS, median 294 ps; 105 to 207 ps at FF | r37 clock figures |
| sustained throughput | 990 nonzeros per lane per 1,000 cycles | 4,000 per 1,000 cycles at 4 lanes (4.0 G nonzeros/s at 1.0 GHz) | r37 bench, goals |
| x window reload | 256 cycles or fewer | 256 | r37 bench, goals |
| testbench on RTL and netlists | every run passes | bench 16 of 16 items; gate simulation 24 of 24 | r37 bench, gatesim |
| coverage | 90% lines and branches | 100% lines, 100% branches (one unreachable state arm excluded) | r37 coverage |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 19 of 20 caught | r37 mutants, `doc/mutants.rst` |
| RTL match | pass | pass, 6 of 6 items | r37 rtl |
| equivalence, structure, crossings, LVS | pass | pass | r37 sign-off |
| placed cells | about 73,000 (the plan) | 72,416 | r37 |
| outline | core 1.6:1 at 54%, wide east to west; die area goal 27,430 to 27,440 um2 | die 27,435.6 um2; 54.0% at the floorplan, 55.5% routed | r37 goals, clock figures |
| SLVT share | at most 25% of cells | 12.1% | r37 clock figures |
| bit-sliced registers | within 1 um of their sites, in bit order | 3,994 registers in 55 columns, worst 0.000 um | r37 bit-slice check |
| scan | chains per clock domain on the same ports | 7 chains of 1,517 flops on `clk`, 1 of 223 on `ring_clk`; shift simulation passes | r37 scan-sim |
| four-state simulation | no control output unknown after reset | passes | r37 four-state |
| static IR drop | 3% per rail | 1.02% (7.13 mV) at 71.8 mW | r37 ir, power |
| unit regions | each unit within 10% of its region | every unit within; lane 3's multiplier 9.3% outside, the most | r37 floorplan check |
| hold buffers | counted by class | 3,267 (4.5% of cells): 2,042 functional, 592 shift links, 633 SRAM inputs | r37 hold classes |
| hand-off views | read back in a parent; committed views rebuilt | pass at SS and FF; `views/bugle_spmv4*` match the build (rebuilt, 3 of 3) | r37 views check, record run |

## What is closed and what is open

Closed for both macros: the specification, model, cases and RTL of every unit
(with the duplicate registers taken out, e9c57b9); the testbench, with
coverage of 100% of lines and branches at both lane counts and mutants 29 of
30 and 19 of 20 (three lanes) and 30 of 30 and 19 of 20 (four lanes); the
design review rows through W7 (`doc/design_review.rst`); constraints for both
modes; the flow to GDS with its project scripts; the shift and four-state
simulations; CI for both macros (see the CI line below).

Release 1.1 is not made: no commit has had both clean runs, and no tag v1.1
is set. `signoff/pending` is empty. Both macros are signed off on the
builds of r37 and r38, each of the working build and not a clean run, and
their views, `[[rebuilt]]` entries and `runs/signoff.csv` figures come from
those builds. What remains for the release is one commit with a clean
`make signoff` and a clean `make spmv4-signoff` from a checkout of it, each
`SIGNOFF PASS` with every project check passing, `signoff run --release` on
each build, the tag v1.1 and a release section here. Both runs start from
synthesis, since the flow's settings changed after r37 (the global-route
hooks, which do nothing at four lanes): the derivative's clean run shows
whether its build is unchanged, and its `rebuilt` and `record` checks hold
it to r37's views and figures.

Other open items:

- The post-route hold ECO (`flow/route_eco.tcl`) is not shown to end clean
  where it has cells to place: in r36 its route left 344 spacing violations
  around the new cells and stopped on a pin without an access point
  (DRT-1231). Neither macro needs it in r37 or r38 (the flow's own hold is
  +0.8 and +2.8 ps), but a run that misses hold after routing would fail in
  the fill stage.
- Hold at FF is thin in both macros (+2.8 ps in r38, +0.8 ps in r37).
- Setup of the derivative's pointer loop before the swap ECO read +12.5 ps
  in r37 against r25's +22.9 ps; the ECO's SLVT twins take it to +28.7 ps.
  Record r24's fixes (the pointer copies' clock, the layers of the loop's
  long nets) are still not made, and r32 shows 45 ps of launch-to-capture
  clock skew on the worst loop path.
- The largest hold class is functional: most of its buffers sit on the
  `mat_tdata` and `xld_tdata` inputs, whose capture registers stand by their
  pins with a 0 ps minimum input delay (r25, r35, r37). No budget change was
  tried.
- The static IR difference between the macros is explained in the
  integration notes (worst node on a single-fed channel rail); the flow's own
  vectorless analysis reads 2.8 to 3.0% at SS, close to the 3% limit.
- Review rows W3, W4, W7 and U3 (local crowding in the aligner's strip, the
  multipliers' room, tree cells in the band) are open with their figures, as
  `doc/design_review.rst` gives them. The register pair that synthesis still
  merges (the extractor's `value_offset_q[0]` in lanes 0 and 2) stays, with
  its reason in r31.
- Two mutants survive at three lanes (10 and 102) and one at four (90), each
  argued in `doc/mutants.rst`. Mutant 93 is caught only at the `errors`
  run's ring period.
- From release 1.0: the DRC deck judges about a fifth of the die's windows,
  the Liberty arcs are scalar, and review rows T2 and T12 stay known
  limitations in the integration notes.

## Release v1.0

- Tag `v1.0` on commit 22acb71, whose clean `make signoff` is run r23.
- Verdict: `signoff run signoff/bugle_spmv.toml --release` on r23's build,
  `SIGNOFF PASS`, 30 checks passed, frozen, antenna, levels and faults not
  applicable.
- Deliverables in the repository: the RTL (`rtl/`), the testbench and cases,
  the constraints by mode (`constraints/`), the flow scripts (`flow/`),
  `signoff/`, the documents (`doc/`), the runs (`runs/`) and the LEF and
  Liberty views (`views/`). The GDS, netlist, SPEF and SDC are not
  committed: `make signoff` (or `make views`) rebuilds them into
  `build/handoff` from a clean checkout, and the rebuilt check holds the
  committed views to them.

## Documents

- `doc/spec.rst`: the specification, with the stream format, the arithmetic
  and order of additions, errors, resets, the ring's register map, floorplan
  and clocking, and the derived sizes and margins.
- `doc/interface.rst`: ports and the outcome where requests meet.
- `doc/microarchitecture.rst`: units, stage timing and internal interfaces.
- `doc/design_review.rst`: the review table and the test or run for each case.
- `runs/runs.rst`: the table of runs, with a record of each run that decided
  something.
- `runs/signoff.csv`: the figures of the closing run that the record check
  holds each build to, written by `signoff run --record`.

## Building and testing

The project needs the machine's installed tools: the sign-off command
`signoff`, OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`),
OpenROAD, Yosys (with its built-in slang front end), Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`) and Python 3.11 with
pytest. `.ci/run` installs the Python and Debian packages it uses.

The test command, which CI runs:

    make ci

It runs the model's self-test and checks the committed cases at three and
four lanes against their generator, the four-state Icarus simulation of the
RTL of both macros, `signoff run signoff/NAME.toml --only
lock,design,bench,mutants,coverage` for both, and for both the flow through
global placement, `signoff run --early` on the placed database and the
floorplan, scan and bit-slice checks. `.ci/run` took 10 min 45 s and passed from a
clean clone of 2a620f6 with an empty `HOME`, beside a sign-off run (the CI
line of this README).

The whole sign-off, which took 1 h 17 min from a clean checkout on this
machine for release 1.0 (r22; detailed routing alone took 41 min on eight
threads and 22.3 GB; routing now runs on twelve: 55 min and 23.6 GB for the
three-lane macro in r36, 48 min and 27.1 GB for the derivative in r37). The two macros' detailed routes, and a route ECO
that has work to do, each take a whole route's memory, so no two may run at
once on this 48 GB machine:

    make signoff

It builds the flow to GDS and the hand-off views (GDS, LEF, Liberty at SS and
FF, netlist, SPEF, SDC in `build/handoff`; the LEF and Liberty of the closing
run are committed in `views/`, written by `flow/views.tcl`, and the sign-off
command's rebuilt check compares them with the build), runs
`signoff run signoff/bugle_spmv.toml` in every mode and corner, and then the
project's own checks on the routed database: floorplan and scan, bit-sliced
placement, clock figures at SS, FF and typical (insertion delay, port
register skew, clock slew, SLVT share, utilization), the shift simulation of
every chain and the four-state simulation. Each step runs, and the target
fails if any failed.

The last flow stage, `make finish`, first runs the post-route hold ECO
(`flow/route_eco.tcl`) in the fill stage: where the routed database misses the
flow's own hold, it adds delay cells and routes their nets again (see the
open items). It then runs the swap ECO
(`flow/eco_vt.tcl`), which chooses cell swaps on the filled database in a
session of its own and writes them to `6_0_eco_swaps.txt`, and then the
final report, which applies that list before it writes the final database,
DEF, netlist and SPEF. Every swap keeps its cell's footprint, so no wire
moves.

The derivative has the same targets with the prefix `spmv4-` (or
`DESIGN=bugle_spmv4`), and builds in `build/spmv4/`:

    make spmv4-signoff

Further targets: `make grt` (global routing, to judge a floorplan before
detailed routing), `make hold-classes CHECK_ODB=6_final.odb` (hold buffers
by the pins that their chains reach), `make release-match` (each macro's
netlist against one synthesised from the tag v1.1, once that tag is set; it
compared with v1.0 before), `make paths`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make finish`, `make views`, `make early`,
`make check-floorplan`, `make check-bit-slice`, `make check-bit-slice-fault`
(passes only if the bit-slice check fails on a scripted fault copy),
`make clock-figures`,
`make scan-sim`, `make four-state`, `make picture`,
`make routed-picture`. The checks take `CHECK_ODB=6_final.odb` (and
`CHECK_SPEF`) or `SCAN_ODB=6_final.odb` to read the routed database.
