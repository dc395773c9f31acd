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
| `bugle_spmv` | 3 | 6 | up to 3 | 3 G nonzeros/s | signed off, release v1.0 |
| `bugle_spmv4` | 4 | 8 | up to 4 | 4 G nonzeros/s | first full pass done, RTL frozen, not signed off |

![Routed layout of bugle_spmv](runs/bugle_spmv_routed.png)

The picture is the routed three-lane macro of run r22 (`make signoff` of
5798b12), M2 to M7 only (M2 blue, M3 green, M4 orange, M5 red, M6 purple, M7
black): the aligner at the west edge, the north SRAM row with lanes 0 and 1,
lane 2 under lane 1 in the south row, and the multipliers, tree, accumulator
and the result FIFO's register file in its strip at the east edge. The
placement of the same run, with a legend of its units, is in
`runs/bugle_spmv_place.png`.

![Routed layout of bugle_spmv4](runs/bugle_spmv4_routed.png)

The second picture is the routed four-lane macro of run r25, drawn the same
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

**Status: first full pass, not signed off.** Run r25 took `bugle_spmv4` from
its first synthesis to GDS, the hand-off views, `signoff run
signoff/bugle_spmv4.toml` in every mode and corner and every project check
(`runs/r25_four_lane_first_pass.rst`). The verdict was `SIGNOFF FAIL`: 25
checks passed, and `rtl`, `slack` (one hold link at FF, -1.9 ps),
`electrical` (ten pins at FF over the slew limit by up to 4.1 ps) and
`record` (no figures yet) failed. The figures are now recorded from r30's
build in `runs/signoff.csv`, and each other miss has its row in
`signoff/pending`, so the command gives `SIGNOFF OPEN` on that build (25
passed; open: rtl, slack, electrical). The rows name `bugle_spmv4` only.
Every project check passed. r25's stages ran one at a time in the working
build; run r30, the whole `make spmv4-signoff` from a clean checkout of
54f8f48 (1 h 26 min), repeated it with the same placed database, figures and
verdict (`runs/r30_four_lane_clean_pass.rst`).

**RTL freeze and outline.** The derivative's RTL is frozen at commit 4547d77,
the RTL of r25; no RTL file has changed since. Its outline follows from the
first four-lane synthesis (70,143 cells, 9,033.3 um2; 9,823.7 um2 after the
scan swap, with 4,213.4 um2 of SRAMs): core 203.904 x 127.440 um (472 rows,
1.6:1, 54.0% with the macros) and die 208.224 x 131.760 um (27,435.6 um2),
in `flow/bugle_spmv4.mk`. One RTL change is known and held back: the
`rtl` check's miss comes from duplicate flops that synthesis merges, and
trial C of record r28, which takes them out of the aligner, the gathers and
the accumulator and declares one array packed, without changing the
function, passes that check at four lanes. It also changes the three-lane
netlist, and of eleven further trials that choose the change by `LANES`, none
both keeps the three-lane netlist and passes at four lanes (the
accumulator's part decides it), so it waits for the closure job; it is the
only RTL change that the first pass calls for.

The locked limits of the derivative hold no die-area goal yet. The goal
follows the freeze in the locked file, and the project's copy
(`signoff/bugle_spmv4.limits.toml`) changes only with that file.

### Targets and results

Figures come from run r25 and its sign-off run, which run r30 (`make
spmv4-signoff` from a clean checkout of 54f8f48) repeated figure for figure,
unless the source says otherwise. Power, IR drop and paths through the SRAMs rest on typical-only
SRAM views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| lanes | 4 | 4; the top is `bugle_spmv4` in the netlist, LEF, Liberty and GDS | r25 |
| SRAM macros | a private x window and dictionary a lane | 8 | floorplan check |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup 30 ps, hold 10 ps, 5% OCV | +22.9 ps worst setup slack (func, SS), extracted; placed +78.6 ps | r25 sign-off slack, placement |
| setup and hold, every mode and corner | no negative slack | open: 40 of 42 items; hold -1.9 ps at FF, one shift link into the result FIFO, in func and shift | r25 sign-off slack |
| slew, capacitance, fanout | as Liberty and the SDC | open: 11 of 13 items; 10 pins of one aligner select net, up to 324.1 ps against 320 ps at FF | r25 electrical |
| port registers near the mean arrival | 50 ps | 28.7 ps | r25 clocks |
| clock slew at typical | 60 ps | 55.7 ps | r25 clocks |
| insertion delay | | 160 to 323 ps at SS | r25 clock figures |
| sustained throughput | 990 nonzeros per lane per 1,000 cycles | 4,000 per 1,000 cycles at 4 lanes (4.0 G nonzeros/s at 1.0 GHz) | r25 bench, goals |
| x window reload | 256 cycles or fewer | 256 | r25 bench, goals |
| testbench on RTL and netlists | every run passes | 12 of 12 on RTL; gate simulation 24 of 24 | r25 bench, gatesim |
| coverage | 90% lines and branches | 99.4% lines, 99.1% branches | r25 coverage |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 19 of 20 caught | r25 mutants, `doc/mutants.rst` |
| RTL match | pass | open: 813 of 11,032 registers differ | r25 rtl, r27, r28 |
| equivalence, structure, crossings | pass | pass | r25 sign-off |
| placed cells | about 73,000 (the plan) | 72,896 routed | r25 |
| outline | core 1.6:1 at 54%, wide east to west | core 203.904 x 127.440 um, die 208.224 x 131.760 um; 54.0% at the floorplan, 55.6% routed | r25 clock figures |
| SLVT share | at most 25% of cells | 12.4% | r25 clock figures |
| bit-sliced registers | within 1 um of their sites, in bit order | 3,974 registers in 51 columns (aligner, the tree's four operand columns, result FIFO), routed, worst 0.000 um | r25 bit-slice check |
| scan | chains per clock domain on the same ports | 7 chains of 1,517 flops on `clk`, 1 of 223 on `ring_clk`; shift simulation passes | r25 scan-sim |
| four-state simulation | no control output unknown after reset | passes | r25 four-state |
| static IR drop | 3% per rail | 0.84% (5.9 mV) at 71.9 mW | r25 ir, power |
| routing, DRC, LVS | as the three-lane macro | 0 router violations; drc, lvs and routing pass | r25 sign-off |
| unit regions | each unit within 10% of its region | every unit within; the extractor 6.2% and the aligner 6.3% outside, the most | r25 floorplan check |
| hold buffers | counted by class | 3,923 (5.4% of cells): 1,929 functional, 1,498 shift links, 496 SRAM inputs | r25 hold classes |
| hand-off views | read back in a parent | pass at SS and FF; not committed, since the macro is not signed off | r25 views check |

## What is closed and what is open

Closed for `bugle_spmv`: the specification, model, cases and RTL of every unit at three lanes,
with the rule for review case 6; the testbench, coverage and mutants;
constraints for both modes; the flow to GDS with the project's floorplan,
pin, power-grid, bit-slice, register-file, blockage, scan, clock-tree, ECO
and final-report scripts; the hand-off views, committed in `views/` and
checked by the sign-off command's rebuilt check, and their read-back check;
the shift and four-state simulations; CI. The unit regions are all met since
5798b12 (r22), and no row of `signoff/pending` names it.

Closed for `bugle_spmv4`: the specification's four-lane sections (groups,
tree, credit round trip, outline, floorplan, regions, scan chains), the model
and cases at four lanes, the RTL of every unit at full size, the floorplan
judged at placement and global route, the first full pass (r25) with every
project check, the hold buffers by class, the design review rows D1, D2 and
V1 to V3, and CI for both macros.

Open for `bugle_spmv4`, each a row of `signoff/pending`, for closure:

- `rtl`: 813 of 11,032 registers differ (r25). The comparison leaves
  registers unpaired where synthesis merged duplicate flops. Trial C of r28
  takes out the duplicate flops of the aligner, the gathers and the
  accumulator and declares one of the accumulator's arrays packed (the
  function unchanged) and the comparison then passes at four
  lanes, but the same change gives the three-lane macro a different netlist,
  which its committed views would no longer match. It is not committed, and
  no form chosen by `LANES` both keeps the three-lane netlist and passes at
  four lanes (r28): the closure job decides between building release 1.0
  again from the cleaned RTL and a form not yet found.
- `slack`: one shift link into the result FIFO's register file at -1.9 ps
  hold at FF, in func and shift; the flow's extraction read -8.7 ps after the
  ECO, which did not reach it (r25).
- `electrical`: ten pins of one of the aligner's pointer select nets
  (`u_aligner/net4766`, a BUFx10 with 111 loads) at up to 324.1 ps against
  320 ps at FF, in func and shift (r25).
- Record r24's other fixes for the pointer loop (the copies' clock, the
  layers of its long select and enable nets) are not made; at four lanes the
  loop gave the worst setup path, +22.9 ps at SS (r25).
- The largest hold class is functional: 1,637 of its 1,929 buffers sit on
  the `mat_tdata` and `xld_tdata` inputs, whose capture registers stand by
  their pins with a 0 ps minimum input delay counted from the mean clock
  arrival (r25). No budget or placement change was tried.
- The IR figure is lower at four lanes (0.84%) than at three (1.08%) at
  higher power; the two were not compared further.
- The hand-off views are built and read back, but not committed.

Open for `bugle_spmv`, each with its figure in runs/:

- Hold before sign-off: the flow's own extraction ends the ECO at -4.8 ps
  hold at FF (r22), while the sign-off command finds +4.7 ps. The ECO
  judges hold by the flow's figure and does not reach it.
- Lane 0's multiplier stands 9.8% outside its region against 10% (r22), and
  trials of r21 moved it by half a point either way; the region item passes
  with little room.
- Review row U3 (`doc/design_review.rst`): the band east of the
  south-west corner holds tree and accumulator cells at the blockage's 35%
  (124 um2 and 60 um2 of its 1,115 um2 in r22), which the region check does
  not test. Row U2 is closed: the band and channel blockages are computed
  from `LANES`. The bit-slice check does not compare the FIFO's
  columns with its registers (U1; the placement script now stops instead).
- Two mutants survive in the sign-off tool: 10, the ring's configuration
  word loaded every ring cycle, argued equal at the ports within the
  specification's clocks in `doc/mutants.rst`, with no test that kills it,
  and 102, the aligner's pointer reset on a discard, written down there as
  equal at the ports.
- Detailed routing starts from about 19,600 violations after its first pass
  (r22, 41 min on eight threads, 22.3 GB); no layer-adjustment trial was
  run.
- The DRC deck ran on 52 of the die's 260 windows, as the sign-off command
  draws them; the rest were not judged.
- The IR figure: the flow's final report and sign-off use different
  sources, currents and corners (record r12); the two figures were not
  brought into line.
- The Liberty arcs are scalar: `write_timing_model` writes no slew tables
  (`doc/integration.rst`), and the optimism against flat timing was measured
  on r11's views, not on r22's.
- Review rows T2 (a lost `xld_tlast` merges loads) and T12 (`LANES` not
  readable on the ring) stay open, as known limitations in the integration
  notes.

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
floorplan, scan and bit-slice checks. `.ci/run` took 11 min 43 s from a clean
clone of 2cc196f with an empty `HOME`.

The whole sign-off, which took 1 h 17 min from a clean checkout on this
machine (r22; detailed routing alone took 41 min on eight threads and
22.3 GB):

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

The last flow stage, `make finish`, places the fillers, runs the ECO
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
by the pins that their chains reach), `make release-match` (the three-lane
netlist against one synthesised from the tag v1.0), `make paths`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make finish`, `make views`, `make early`,
`make check-floorplan`, `make check-bit-slice`, `make check-bit-slice-fault`
(passes only if the bit-slice check fails on a scripted fault copy),
`make clock-figures`,
`make scan-sim`, `make four-state`, `make picture`,
`make routed-picture`. The checks take `CHECK_ODB=6_final.odb` (and
`CHECK_SPEF`) or `SCAN_ODB=6_final.odb` to read the routed database.
