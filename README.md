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
| `bugle_spmv` | 3 | 6 | up to 3 | 3 G nonzeros/s | release v1.1 (clean run r39), signed off; release v1.0 before it |
| `bugle_spmv4` | 4 | 8 | up to 4 | 4 G nonzeros/s | release v1.1 (clean run r40), signed off |

![Routed layout of bugle_spmv](runs/bugle_spmv_routed.png)

The picture is the routed three-lane macro of run r39, the clean run of
release 1.1 (drawn by `make routed-picture`, the same file as r38's), M2 to M7 only (M2 blue, M3 green, M4 orange, M5 red, M6 purple, M7
black): the aligner at the west edge, the north SRAM row with lanes 0 and 1,
lane 2 under lane 1 in the south row, and the multipliers, tree, accumulator
and the result FIFO's register file in its strip at the east edge. The
placement of release 1.0's run r22, with a legend of its units, is in
`runs/bugle_spmv_place.png`.

![Routed layout of bugle_spmv4](runs/bugle_spmv4_routed.png)

The second picture is the routed four-lane macro of run r40, the clean run
of release 1.1 (the same file as r37's), drawn the same way: two lanes in each SRAM row, the north row flush with the north edge and
the south row with the south edge, the aligner and the multipliers of lanes
0 and 2 in the west strip, the extractor and decoders at the band's west
end, the multipliers of lanes 1 and 3 east of the rows, then the tree, the
accumulator and the result FIFO's strip. Its placement with the legend is
`runs/bugle_spmv4_place.png`.

## bugle_spmv: release v1.1

**Status: release v1.1 (tag `v1.1` on 3e6750d) is signed off.** Run r39,
`make signoff` from a clean checkout of 3e6750d, gave `SIGNOFF PASS` with 30
checks and every project check passing, and `signoff run
signoff/bugle_spmv.toml --release` on its build passed
(`runs/r39_release_three_lane.rst`). Release v1.0 (tag `v1.0` on 22acb71,
clean run r23, `runs/r23_closing_run.rst`) stays as it was and builds
release 1.0 from its own checkout.

Commit e9c57b9 changed shared RTL after release 1.0, for the derivative's
`rtl` miss (records r27, r28): it takes out four registers that equalled
another in every cycle from reset (the aligner's `count_block_q`, each
gather's `window_read_q`, stage 0 of the accumulator's `buffer_open`) and
declares `loop_slot` packed. The function is unchanged: the bench, gate
simulation and `rtl` passed at both lane counts (r31, r38, r39). The macro
was closed again:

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
  flow's own hold is +2.8 ps (`runs/r38_three_lane_closed_again.rst`).
- r39: the clean run of the release commit, equal to r38 in every recorded
  figure.

`make release-match` compares each macro's netlist with one synthesised from
the tag v1.1, so the three-lane build is now compared with release 1.1's and
no longer with release 1.0's. At 1bd9da2 it passed for both macros
(netlists identical but for source attributes).

| figure | release 1.0 (r22, r23) | release 1.1 (r39) |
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

Figures come from run r39, `make signoff` from a clean checkout of 3e6750d
(tag `v1.1`), and from `signoff run --release` on its build, unless the
source says otherwise. Release 1.0's figures are in r22's record and in the
table above. Power, IR drop and paths through the SRAMs rest on their
typical-only views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| lanes | 3 to 5, set from the first synthesis | 3 | r06 |
| SRAM macros | a private x window and dictionary a lane | 6 | floorplan check |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup 30 ps, hold 10 ps, 5% OCV | +22.7 ps worst setup slack (func, SS), extracted | r39 sign-off slack |
| setup and hold, every mode and corner | no negative slack | all 42 items pass; worst hold +2.8 ps (FF) | r39 sign-off slack |
| port budgets, drivers, loads, exceptions | as the specification | sdc, constrained, exceptions pass | r39 sign-off |
| port registers near the mean arrival | 5% of the period or 30 ps, the greater (50 ps) | 25.7 ps (sign-off); 21.6 ps at SS, 17.6 ps at FF (own, worst from the mean) | r39 clocks, clock figures |
| clock slew at typical | 60 ps | 47.2 ps | r39 clocks, clock figures |
| insertion delay | | 149.7 to 311.0 ps at SS, median 279.4 ps; 97.6 to 195.0 ps at FF | r39 clock figures |
| slew, capacitance, fanout, port buffers | as Liberty and the SDC | 13 of 13 pass; worst slew 270.6 ps at SS against 320 ps | r39 electrical |
| sustained throughput | 990 nonzeros per lane per 1,000 cycles | 999 a lane, 2,998 at 3 lanes (3.0 G nonzeros/s at 1.0 GHz) | r39 bench, goals |
| x window reload | 256 cycles or fewer | 256 | r39 bench, goals |
| testbench on RTL and netlists | every run passes | bench 16 of 16 items; gate simulation 24 of 24 | r39 bench, gatesim |
| coverage | 90% lines and branches | 100% lines, 100% branches (one unreachable state arm excluded) | r39 coverage |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 caught | r39 mutants, `doc/mutants.rst` |
| equivalence, structure, crossings | pass | pass | r39 sign-off |
| RTL match | pass | pass, 6 of 6 items | r39 rtl |
| placed cells | about 50,000 (ceiling 100,000) | 63,492 routed | r39 |
| outline | core 1.6:1 at 54%, wide east to west | core 186.624 x 116.640 um, 54.1% at the floorplan, 56.1% routed (cells and macros) | r39 floorplan check, clock figures |
| SLVT share | at most 25% of cells | 11.8% | r39 clock figures |
| layers | signals to M7, M8 and M9 power only | signals M2 to M7; routing check passes | r39 routing, floorplan check |
| bit-sliced registers | within 1 um of their sites, in bit order | 3,748 registers in 49 columns, worst 0.000 um; the check fails on a scripted fault copy | r39 bit-slice check, r17 fault copy |
| scan | full scan, chains per clock domain | 7 chains of 1,400 or 1,401 flops on `clk`, 1 of 223 on `ring_clk`; shift simulation passes | r39 floorplan check, scan-sim |
| four-state simulation | no control output unknown after reset | passes | r39 four-state |
| static IR drop | 3% per rail | 0.94% (6.57 mV) at 59.6 mW (sign-off, workload at typical); the flow's own vectorless analysis at SS reads 3.12% (see the open items) | r39 ir, power; r41 |
| routing, antennas | no violation | 0 router violations, routing check passes; ASAP7 has no antenna rules | r39 routing |
| DRC | as the kit's stock blocks | no marker of a judged rule in 52 of 260 windows | r39 drc |
| LVS | as the kit's stock blocks | pass (metal traced to cell pins) | r39 lvs |
| unit regions | each unit in the region its area and data flow give, 10% outside at most | all 8 units within: the aligner 7.4% outside (the most), lane 0's multiplier 2.3% | r39 floorplan check |
| hold buffers | counted by class | 4,055 (6.4% of cells): 1,825 functional, 1,373 shift links, 857 SRAM inputs | r39 hold classes |
| hand-off views | read back in a parent; committed views rebuilt | pass at SS and FF; `views/bugle_spmv*` match the build (rebuilt, 3 of 3) | r39 views check, rebuilt |

## bugle_spmv4: release v1.1

**Status: release v1.1 (tag `v1.1` on 3e6750d) is signed off.** Run r40,
`make spmv4-signoff` from a clean checkout of 3e6750d, gave `SIGNOFF PASS`
with 30 checks and every project check passing, and `signoff run
signoff/bugle_spmv4.toml --release` on its build passed
(`runs/r40_release_four_lane.rst`). r40 equals r37, the run of a0f94e0 in
the working build from which the views and recorded figures were first
taken (`runs/r37_four_lane_signed_off.rst`), in every recorded figure.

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

Figures come from run r40, `make spmv4-signoff` from a clean checkout of
3e6750d (tag `v1.1`), and from `signoff run --release` on its build, unless
the source says otherwise. Power, IR drop and paths through the SRAMs rest on
typical-only SRAM views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| lanes | 4 | 4; the top is `bugle_spmv4` in the netlist, LEF, Liberty and GDS | r25, r40 |
| SRAM macros | a private x window and dictionary a lane | 8 | floorplan check |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup 30 ps, hold 10 ps, 5% OCV | +28.7 ps worst setup slack (func, SS), extracted | r40 sign-off slack |
| setup and hold, every mode and corner | no negative slack | 42 of 42 items; worst hold +0.8 ps (FF) | r40 sign-off slack |
| slew, capacitance, fanout | as Liberty and the SDC | pass in both modes at every corner; worst slew 302.9 ps at SS against 320 ps | r40 electrical |
| routing, DRC | no violation | 0 router violations; no judged marker in 59 of 294 windows | r40 routing, drc |
| port registers near the mean arrival | 50 ps | 27.1 ps (sign-off); 20.8 ps at SS, 15.3 ps at FF (own) | r40 clocks, clock figures |
| clock slew at typical | 60 ps | 54.7 ps | r40 clocks, clock figures |
| insertion delay | | 158.6 to 324.0 ps at SS, median 294.1 ps; 105.0 to 207.0 ps at FF | r40 clock figures |
| sustained throughput | 990 nonzeros per lane per 1,000 cycles | 4,000 per 1,000 cycles at 4 lanes (4.0 G nonzeros/s at 1.0 GHz) | r40 bench, goals |
| x window reload | 256 cycles or fewer | 256 | r40 bench, goals |
| testbench on RTL and netlists | every run passes | bench 16 of 16 items; gate simulation 24 of 24 | r40 bench, gatesim |
| coverage | 90% lines and branches | 100% lines, 100% branches (one unreachable state arm excluded) | r40 coverage |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 19 of 20 caught | r40 mutants, `doc/mutants.rst` |
| RTL match | pass | pass, 6 of 6 items | r40 rtl |
| equivalence, structure, crossings, LVS | pass | pass | r40 sign-off |
| placed cells | about 73,000 (the plan) | 72,416 | r40 |
| outline | core 1.6:1 at 54%, wide east to west; die area goal 27,430 to 27,440 um2 | die 27,435.6 um2; 54.0% at the floorplan, 55.5% routed | r40 goals, clock figures |
| SLVT share | at most 25% of cells | 12.1% | r40 clock figures |
| bit-sliced registers | within 1 um of their sites, in bit order | 3,994 registers in 55 columns, worst 0.000 um | r40 bit-slice check |
| scan | chains per clock domain on the same ports | 7 chains of 1,517 flops on `clk`, 1 of 223 on `ring_clk`; shift simulation passes | r40 scan-sim |
| four-state simulation | no control output unknown after reset | passes | r40 four-state |
| static IR drop | 3% per rail | 1.02% (7.13 mV) at 71.8 mW (sign-off, workload at typical); the flow's own vectorless analysis at SS reads 2.63% | r40 ir, power; r41 |
| unit regions | each unit within 10% of its region | every unit within; lane 3's multiplier 9.3% outside, the most | r40 floorplan check |
| hold buffers | counted by class | 3,267 (4.5% of cells): 2,042 functional, 592 shift links, 633 SRAM inputs | r40 hold classes |
| hand-off views | read back in a parent; committed views rebuilt | pass at SS and FF; `views/bugle_spmv4*` match the build (rebuilt, 3 of 3) | r40 views check, rebuilt |

## What is closed and what is open

Closed for both macros: the specification, model, cases and RTL of every unit
(with the duplicate registers taken out, e9c57b9); the testbench, with
coverage of 100% of lines and branches at both lane counts and mutants 29 of
30 and 19 of 20 (three lanes) and 30 of 30 and 19 of 20 (four lanes); the
design review rows through W7 (`doc/design_review.rst`); constraints for both
modes; the flow to GDS with its project scripts; the shift and four-state
simulations; CI for both macros (see the CI line below).

Closed for release 1.1: both macros signed off from clean runs of one
commit, 3e6750d (tag `v1.1`), with `signoff/pending` empty: r39 (`make
signoff`) and r40 (`make spmv4-signoff`), each `SIGNOFF PASS` with 30
checks and every project check passing, and `signoff run --release` on each
build passing. Their views, `[[rebuilt]]` entries and `runs/signoff.csv`
figures were taken from the working builds of r38 and r37 (the views'
header line edited in 3e6750d to the generator's new wording); the clean
runs rebuilt the same views and figures.

Open items:

- The flow's own static IR analysis at SS with vectorless power reads 3.12%
  on VDD and 3.09% on VSS for the three-lane macro in r39, over the
  specification's 3% per rail (2.63% for the derivative in r40). The
  sign-off figure, with the bench's workload at the typical corner, is
  0.94% (1.02% at four lanes). Record r41 places the worst node in lane 0's
  channel between its two SRAMs, on rails that the halos leave with one or
  two stacks to M5, among lane 0's multiplier cells. No grid change was
  tried; more M5 in the channels would remove it.
- The post-route hold ECO (`flow/route_eco.tcl`) is not shown to end clean
  where it has cells to place: in r36 its route left 344 spacing violations
  around the new cells and stopped on a pin without an access point
  (DRT-1231). Neither release run needs it (the flow's own hold is +2.8 ps
  in r39 and +0.8 ps in r40), but a run that misses hold after routing
  would fail in the fill stage.
- Hold at FF is thin in both macros (+2.8 ps in r39, +0.8 ps in r40).
- Setup of the derivative's pointer loop before the swap ECO read +12.5 ps
  in r40 against r25's +22.9 ps; the ECO's SLVT twins take it to +28.7 ps.
  Record r24's fixes (the pointer copies' clock, the layers of the loop's
  long nets) are still not made, and r32 shows 45 ps of launch-to-capture
  clock skew on the worst loop path.
- The largest hold class is functional: most of its buffers sit on the
  `mat_tdata` and `xld_tdata` inputs, whose capture registers stand by their
  pins with a 0 ps minimum input delay (r25, r35, r39, r40). No budget
  change was tried.
- The sign-off IR difference between the macros is explained in the
  integration notes (worst node on a single-fed channel rail, from r29 and
  r30); the rise of the derivative's figure from 0.79% (r35) to 1.02%
  (r37, r40) was not analysed beyond the worst node's place.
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

## Release v1.1

- Tag `v1.1` on commit 3e6750d. Both macros' clean runs are of that commit,
  checked out beside the locked limits with an empty build folder.
- `bugle_spmv`: run r39, `make signoff`, `SIGNOFF PASS` (30 checks; frozen,
  antenna, levels and faults not applicable) and every project check
  passing; `signoff run signoff/bugle_spmv.toml --release` on its build,
  `SIGNOFF PASS`. Setup +22.7 ps at SS, hold +2.8 ps at FF, 63,492 cells,
  59.6 mW, IR drop 0.94%, 3.0 G nonzeros/s (`runs/r39_release_three_lane.rst`).
- `bugle_spmv4`: run r40, `make spmv4-signoff`, `SIGNOFF PASS` (30 checks,
  the same four not applicable) and every project check passing; `signoff
  run signoff/bugle_spmv4.toml --release` on its build, `SIGNOFF PASS`.
  Setup +28.7 ps at SS, hold +0.8 ps at FF, 72,416 cells, 71.8 mW, IR drop
  1.02%, 4.0 G nonzeros/s (`runs/r40_release_four_lane.rst`).
- Changes since release 1.0: the duplicate registers taken out of the
  shared RTL (e9c57b9), the derivative's floorplan and flow settings, the
  scan order by clock gate, global route's SRAM hold repair at three lanes,
  the route ECO's own extraction session, and the views' header wording
  (3e6750d). The integration notes list them for each macro.
- Deliverables as for release 1.0, for both macros: `views/bugle_spmv*` and
  `views/bugle_spmv4*` (LEF, Liberty at SS and FF) are committed, and `make
  signoff` and `make spmv4-signoff` rebuild the GDS, netlist, SPEF and SDC
  into `build/handoff` and `build/spmv4/handoff`.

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
floorplan, scan and bit-slice checks. `.ci/run` took 12 min 9 s and passed from a
clean clone of 1bd9da2 (the release commit's build with `make ir-nodes`
added) with an empty `HOME`, with no other run on the machine.

The whole sign-off of one macro takes about an hour and a half from a clean
checkout on this machine: r39 (three lanes) took 1 h 30 min, its detailed
route 42 min on twelve threads and 23.8 GB; r40's detailed route (four
lanes) took 52 min and 26.8 GB. The two macros' detailed routes, and a route
ECO that has work to do, each take a whole route's memory, so no two may run
at once on this 48 GB machine. For both macros, run `make spmv4-grt` beside
`make signoff`, and `make spmv4-signoff` once the three-lane fill stage has
ended (about 2 h 30 min in all, as for r39 and r40):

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
netlist against one synthesised from the tag v1.1, the last release of both;
it compared with v1.0 before release 1.1), `make ir-nodes` (the final
report's IR analysis again on 6_final.odb, with each rail's worst node and
the cells around it), `make paths`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make finish`, `make views`, `make early`,
`make check-floorplan`, `make check-bit-slice`, `make check-bit-slice-fault`
(passes only if the bit-slice check fails on a scripted fault copy),
`make clock-figures`,
`make scan-sim`, `make four-state`, `make picture`,
`make routed-picture`. The checks take `CHECK_ODB=6_final.odb` (and
`CHECK_SPEF`) or `SCAN_ODB=6_final.odb` to read the routed database.
