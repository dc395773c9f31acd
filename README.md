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
| `bugle_spmv` | 3 | 6 | up to 3 | 3 G nonzeros/s | release v1.0 signed off; later commits not closed again |
| `bugle_spmv4` | 4 | 8 | up to 4 | 4 G nonzeros/s | closure run r35: sign-off fails on 3 slew pins and 1 spacing marker, not signed off |

![Routed layout of bugle_spmv](runs/bugle_spmv_routed.png)

The picture is the routed three-lane macro of run r22 (`make signoff` of
5798b12), M2 to M7 only (M2 blue, M3 green, M4 orange, M5 red, M6 purple, M7
black): the aligner at the west edge, the north SRAM row with lanes 0 and 1,
lane 2 under lane 1 in the south row, and the multipliers, tree, accumulator
and the result FIFO's register file in its strip at the east edge. The
placement of the same run, with a legend of its units, is in
`runs/bugle_spmv_place.png`.

![Routed layout of bugle_spmv4](runs/bugle_spmv4_routed.png)

The second picture is the routed four-lane macro of run r35, drawn the same
way: two lanes in each SRAM row, the north row flush with the north edge and
the south row with the south edge, the aligner and the multipliers of lanes
0 and 2 in the west strip, the extractor and decoders at the band's west
end, the multipliers of lanes 1 and 3 east of the rows, then the tree, the
accumulator and the result FIFO's strip. Its placement with the legend is
`runs/bugle_spmv4_place.png`.

## bugle_spmv: release v1.0, closure for release 1.1 open

**Status: release v1.0 (tag `v1.0` on 22acb71) is signed off; the build of
later commits is not.** Run r23, `make signoff` from a clean checkout of
22acb71, gave `SIGNOFF PASS` with 30 checks and every project check passing,
and `signoff run --release` on its build passed (`runs/r23_closing_run.rst`).
That tag stays as it is and builds release 1.0 from its own checkout.

Commit e9c57b9 changed shared RTL after release, for the derivative's `rtl`
miss (records r27, r28): it takes out four registers that equalled another in
every cycle from reset (the aligner's `count_block_q`, each gather's
`window_read_q`, stage 0 of the accumulator's `buffer_open`) and declares
`loop_slot` packed. The function is unchanged: the bench passed at both lane
counts and `rtl` passed on the floorplan and routed netlists. The three-lane
netlist, layout and views therefore differ from release 1.0's, and the macro
is being closed again for release 1.1:

- r31 (`make signoff` from a clean checkout of e9c57b9, with release 1.0's
  flow): `SIGNOFF FAIL` on `rebuilt` alone (the committed Liberty views are
  release 1.0's), with 29 checks passing, setup +18.8 ps at SS and hold
  +3.0 ps at FF. The project's floorplan check failed: 11.4% of lane 0's
  multiplier stands outside its row segment against 10% (9.8% in release
  1.0). The flow's own hold after the swap ECO was -2.5 ps at FF
  (`runs/r31_three_lane_cleaned_rtl.rst`).
- r33: an inclusive region for the multiplier pushed the aligner out of its
  region (11.0%) and cost setup; one for the aligner as well failed detailed
  placement. Both were taken out. The post-route hold ECO, which the flow
  now runs in its fill stage, rerouted the whole block on that database
  instead of four nets and was stopped (`runs/r33_three_lane_region_trials.rst`).

Until both are fixed, `make signoff` of the three-lane macro at this commit
is expected to fail the floorplan check, and its route ECO to run as long as a
detailed route. `make release-match` compares each macro's netlist with one
synthesised from the tag v1.1, which does not exist yet.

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

**Status: not signed off.** Run r35, `make spmv4-signoff` of 943a288 from the
floorplan on (not a clean run), gave `SIGNOFF FAIL` with 26 checks passing and
three failing (`runs/r35_four_lane_closure_run.rst`):

- `electrical`: three scan-in pins of result FIFO entries at up to 337.3 ps
  against 320 ps at SS, in func and shift. The chain order by clock gate
  walks each entry from bit 63 down, so an entry's bit 0 drives the next
  entry's bit 63 over 107 um. The walk should turn at every entry; that
  change is not made.
- `routing` and `drc`: one M2 corner-to-corner spacing between two nets of
  the extractor at (47.26, 82.72) um, which the router did not report.

Every project check passed. The misses of r25 are closed at their causes:
`rtl` passes (the four duplicate registers taken out, e9c57b9), hold passes in
both modes (scan chains ordered by clock gate, 863 cross-gate links down to
46, and shift-link hold buffers from 1,498 to 543; the flow's own hold reads
+0.4 ps with its SRAM margin), and r25's slew net and r32's 76 slew pins are
gone with a fanout limit of 40 in the flow's repair. Setup reads +35.5 ps at
SS after the swap ECO's SLVT twins on the pointer loop; before the ECO the
loop read +9.0 ps, 13.9 ps under r25, which the fanout limit did not recover.
Each miss has its row in `signoff/pending`. The views are built and read back
but not committed, and `runs/signoff.csv` still holds r30's figures, which
r35's record check held within their bands.

**RTL freeze and outline.** The derivative's RTL froze at 4547d77 and changed
once since, in e9c57b9 (above, shared with the three-lane macro). Its outline
is core 203.904 x 127.440 um (472 rows, 1.6:1, 54.0% with the macros) and die
208.224 x 131.760 um (27,435.6 um2), in `flow/bugle_spmv4.mk`, which the
locked limits now hold as a goal (27,430 to 27,440 um2).

### Targets and results

Figures come from run r35 unless the source says otherwise. Power, IR drop
and paths through the SRAMs rest on typical-only SRAM views and are
estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| lanes | 4 | 4; the top is `bugle_spmv4` in the netlist, LEF, Liberty and GDS | r25, r35 |
| SRAM macros | a private x window and dictionary a lane | 8 | floorplan check |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup 30 ps, hold 10 ps, 5% OCV | +35.5 ps worst setup slack (func, SS), extracted | r35 sign-off slack |
| setup and hold, every mode and corner | no negative slack | 42 of 42 items; worst hold +0.9 ps (FF) | r35 sign-off slack |
| slew, capacitance, fanout | as Liberty and the SDC | open: 11 of 15 items; 3 FIFO scan-in pins at up to 337.3 ps against 320 ps at SS | r35 electrical |
| routing, DRC | no violation | open: one M2 corner spacing at (47.26, 82.72) um | r35 routing, drc |
| port registers near the mean arrival | 50 ps | 27.3 ps (sign-off); 21.5 ps at SS, 15.1 ps at FF (own) | r35 clocks, clock figures |
| clock slew at typical | 60 ps | 45.4 ps | r35 clocks |
| insertion delay | | 159 to 332 ps at SS, median 293 ps; 105 to 213 ps at FF | r35 clock figures |
| sustained throughput | 990 nonzeros per lane per 1,000 cycles | 4,000 per 1,000 cycles at 4 lanes (4.0 G nonzeros/s at 1.0 GHz) | r35 bench, goals |
| x window reload | 256 cycles or fewer | 256 | r35 bench, goals |
| testbench on RTL and netlists | every run passes | 12 of 12 on RTL; gate simulation 24 of 24 | r35 bench, gatesim |
| coverage | 90% lines and branches | 100% lines, 100% branches (one unreachable state arm excluded) | r35 coverage |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 19 of 20 caught | r35 mutants, `doc/mutants.rst` |
| RTL match | pass | pass, 6 of 6 items | r35 rtl |
| equivalence, structure, crossings, LVS | pass | pass | r35 sign-off |
| placed cells | about 73,000 (the plan) | 72,177 | r35 |
| outline | core 1.6:1 at 54%, wide east to west; die area goal 27,430 to 27,440 um2 | die 27,435.6 um2; 54.0% at the floorplan, 55.4% routed | r35 goals, clock figures |
| SLVT share | at most 25% of cells | 12.1% | r35 clock figures |
| bit-sliced registers | within 1 um of their sites, in bit order | 3,994 registers in 55 columns, worst 0.000 um | r35 bit-slice check |
| scan | chains per clock domain on the same ports | 7 chains of 1,517 flops on `clk`, 1 of 223 on `ring_clk`; shift simulation passes | r35 scan-sim |
| four-state simulation | no control output unknown after reset | passes | r35 four-state |
| static IR drop | 3% per rail | 0.79% (5.52 mV) at 71.8 mW | r35 ir, power |
| unit regions | each unit within 10% of its region | every unit within; lane 3's multiplier 9.3% outside, the most | r35 floorplan check |
| hold buffers | counted by class | 3,026 (4.2% of cells): 1,923 functional, 543 shift links, 560 SRAM inputs | r35 hold classes |
| hand-off views | read back in a parent | pass at SS and FF; not committed, since the macro is not signed off | r35 views check |

## What is closed and what is open

Closed for both macros: the specification, model, cases and RTL of every unit
(with the duplicate registers taken out, e9c57b9); the testbench, with
coverage of 100% of lines and branches at both lane counts and mutants 29 of
30 and 19 of 20 (three lanes) and 30 of 30 and 19 of 20 (four lanes); the
design review rows through W7 (`doc/design_review.rst`); constraints for both
modes; the flow to GDS with its project scripts; the shift and four-state
simulations; CI for both macros (14 min from a clean clone of b9f85da, on a
loaded machine).

Release 1.1 is not made: no commit has had both clean runs, and no tag v1.1
is set. What stands in the way, each with its row in `signoff/pending`:

- `bugle_spmv4`, r35: three FIFO scan-in pins over the slew limit at SS (the
  chain walk should turn at every entry) and one M2 corner spacing marker.
- `bugle_spmv`: no routed run of the current flow. r31 (cleaned RTL, release
  1.0's flow) failed only `rebuilt` at sign-off, and lane 0's multiplier
  region in the project's check; the corner top blockage fixes that at
  placement (r34), unrouted. The flow's own hold after the ECOs read -2.5 ps
  in r31, and the route ECO, which should take it, rerouted the whole block
  when it had work to do (r33); it is not shown to work where it triggers.
- The committed three-lane views are release 1.0's, and the derivative's are
  not committed; `runs/signoff.csv` holds release 1.0's and r30's figures.

Other open items:

- Hold at FF is thin in both macros (+3.0 ps in r31, +0.9 ps in r35).
- Setup of the derivative's pointer loop before the swap ECO read +9.0 ps in
  r35 against r25's +22.9 ps; the ECO's SLVT twins take it to +35.5 ps.
  Record r24's fixes (the pointer copies' clock, the layers of the loop's
  long nets) are still not made, and r32 shows 45 ps of launch-to-capture
  clock skew on the worst loop path.
- The largest hold class is functional: most of its buffers sit on the
  `mat_tdata` and `xld_tdata` inputs, whose capture registers stand by their
  pins with a 0 ps minimum input delay (r25, r35). No budget change was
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
floorplan, scan and bit-slice checks. `.ci/run` took 14 min 1 s from a clean
clone of b9f85da with an empty `HOME`, beside a detailed route.

The whole sign-off, which took 1 h 17 min from a clean checkout on this
machine for release 1.0 (r22; detailed routing alone took 41 min on eight
threads and 22.3 GB; routing now runs on twelve, and the derivative's took
44 min and 26.9 GB in r35). The two macros' detailed routes, and a route ECO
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
