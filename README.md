# Bugle-SPMV

Bugle-SPMV is a sparse matrix-vector multiply engine for a sparse-solver
accelerator, built as one flat ASAP7 hard macro (`bugle_spmv`) for 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C). It reads a compressed matrix stream on a
256-bit AXI4-Stream port, unpacks one group of up to three nonzeros a cycle,
multiplies each by its x element in three lanes with private SRAM copies of
the x window and the value dictionary, sums every row in a fixed order of
additions and returns one (row index, FP32 sum) result per row.

![Routed layout](runs/bugle_spmv_routed.png)

The picture is the routed macro of run r19 (r18's route after the corrected ECO), M2 to M7 only (M2 blue, M3 green,
M4 orange, M5 red, M6 purple, M7 black): the aligner at the west edge, the
north SRAM row with lanes 0 and 1, lane 2 under lane 1 in the south row, and
the multipliers, tree, accumulator and result FIFO to the east. The
placement of the same run (r18's, which r17's repeated), with a legend of
its units, is in `runs/bugle_spmv_place.png`.

**Status: not signed off.** The last clean `make signoff`, r18 (commit
5c90a12, 1 h 41 min), gave `SIGNOFF FAIL` with 28 checks passed and one
failed, `electrical` (one net at 399 ps of transition at SS against 320 ps,
left by an ECO hold-buffer swap); every project check passed on the same
database, with the floorplan check's result FIFO item open. Run r19 took
r18's routed database through the corrected ECO of 4fe775a (the finish
stage and all after it again, not a clean run) and gave `SIGNOFF PASS`, 29
checks, with every project check passing and the result FIFO's region item
open in `signoff/pending` (`runs/r19_eco_signoff.rst`).
No release is cut: it waits for a clean `make signoff` that passes with
nothing open.

**RTL freeze.** The RTL was frozen at commit 757f203 (three lanes), with the
outline fixed at RTL freeze: core 186.624 x 116.640 um (432 rows, 1.6:1) and
die 190.944 x 120.960 um, sized for 54% utilization from the first
three-lane synthesis. It has changed twice since: in commit 56e358e, for case
6 of the design review (a signature error now ends the stream until a core
reset), and in commit 1e737ef, which stores three times the value width
without its bit 0 (a copy of `value_width[0]`), the cause of the RTL
comparison's failure after the case 6 change (records r15, r16). A later RTL
change needs a reason from a report, a review or a failing test, named in
its commit.

## Targets and results

Figures come from run r18, `make signoff` from a clean checkout of commit
5c90a12, unless the source says otherwise. Power, IR drop and paths through
the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| lanes | 3 to 5, set from the first synthesis | 3 | r06 |
| SRAM macros | a private x window and dictionary a lane | 6 | floorplan check |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup 30 ps, hold 10 ps, 5% OCV | +17.0 ps worst setup slack (func, SS), extracted | r18 sign-off slack |
| setup and hold, every mode and corner | no negative slack | all 42 items pass; worst hold +2.1 ps (FF) | r18 sign-off slack |
| port budgets, drivers, loads, exceptions | as the specification | sdc, constrained, exceptions pass | r18 sign-off |
| port registers near the mean arrival | 5% of the period or 30 ps | 42.6 ps (sign-off); 44.4 ps at SS, 36.0 ps at FF (own, worst from the mean) | r18 clocks, clock figures |
| clock slew at typical | 60 ps | 45.4 ps | r18 clocks, clock figures |
| insertion delay | | 162 to 330 ps at SS, median 281 ps | r18 clock figures |
| slew, capacitance, fanout, port buffers | as Liberty and the SDC | **fail**: 1 pin at 399 ps against 320 ps at SS; 13 of 13 pass in r19 after the ECO fix of 4fe775a | r18 electrical |
| sustained throughput | 990 nonzeros per lane per 1,000 cycles | 999 a lane, 2,998 at 3 lanes (3.0 G nonzeros/s at 1.0 GHz) | r18 bench, goals |
| x window reload | 256 cycles or fewer | 256 | r18 bench, goals |
| testbench on RTL and netlists | every run passes | 12 of 12 on RTL; gate simulation 24 of 24 | r18 bench, gatesim |
| coverage | 90% lines and branches | 99.4% lines, 99.1% branches | r18 coverage |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 caught | r18 mutants |
| equivalence, structure, crossings | pass | pass | r18 sign-off |
| RTL match | pass | pass, 6 of 6 items | r18 rtl |
| placed cells | about 50,000 (ceiling 100,000) | 65,553 routed | r18 |
| outline | core 1.6:1 at 54%, wide east to west | core 186.624 x 116.640 um, 54.1% at the floorplan, 56.6% routed (cells and macros) | r06, r18 clock figures |
| SLVT share | at most 25% of cells | 12.9% | r18 clock figures |
| layers | signals to M7, M8 and M9 power only | signals M2 to M7; routing check passes | r18 routing, floorplan check |
| bit-sliced registers | within 1 um of their sites, in bit order | 1,124 registers in 8 columns, routed; the check fails on a scripted fault copy | r18 bit-slice check, r17 fault copy |
| scan | full scan, chains per clock domain | 7 chains of 1,400 or 1,401 flops on `clk`, 1 of 223 on `ring_clk`; shift simulation passes | r18 floorplan check, scan-sim |
| four-state simulation | no control output unknown after reset | passes | r18 four-state |
| static IR drop | 3% per rail | 1.05% (7.3 mV) at 59.7 mW | r18 ir, power |
| routing, antennas | no violation | 0 router violations, routing check passes; ASAP7 has no antenna rules | r18 routing |
| DRC | as the kit's stock blocks | no marker of a judged rule in 52 of 260 windows | r18 drc |
| LVS | as the kit's stock blocks | pass (metal traced to cell pins) | r18 lvs |
| unit regions | each unit in the region its area and data flow give, 10% outside at most | 7 units within (the extractor 0.0% outside its south-west corner); result FIFO 30.0% outside, open | r18 floorplan check |
| hand-off views | read back in a parent | pass at SS and FF; Liberty arcs scalar (tool) | r18 views check |

## What is closed and what is open

Closed: the specification, model, cases and RTL of every unit at three lanes,
with the rule for review case 6; the testbench, coverage and mutants;
constraints for both modes; the flow to GDS with the project's floorplan,
pin, power-grid, bit-slice, scan, clock-tree, ECO and final-report scripts;
the hand-off views and their read-back check; the shift and four-state
simulations; CI (593 s at the last landing, under the 20-minute aim). The
RTL comparison passes since 1e737ef (r17, r18), the clock slew at typical
since 5c90a12 (r18, 45.4 ps), and the extractor's region since b454f0e
(0.0% outside its corner in r18).

Open, each with its figure in `signoff/pending` or runs/:

- No clean `make signoff` has passed. r18 failed `electrical` alone. r19,
  r18's routed database through the corrected ECO of 4fe775a, gave
  `SIGNOFF PASS`, but it is not a clean run; the next clean `make signoff`
  of the current files is the closing run.
- Unit regions: the result FIFO stands 30.0% outside its east strip (r18
  floorplan check), spread over 80 um of the core height; the specification
  region and the placement have not been brought together. One attempt
  was made for this unit (the re-derivation of 3642433), not three; the
  extractor's item was closed by b454f0e.
- Hold before the ECO is not met: -4.4 ps at FF by the flow's extraction in
  r18, +2.1 ps at sign-off after the ECO's swaps.
- Two mutants survive in the sign-off tool: 10, the ring's configuration
  word loaded every ring cycle, argued equal at the ports within the
  specification's clocks in `doc/mutants.rst`, with no test that kills it,
  and 102, the aligner's pointer reset on a discard, written down there as
  equal at the ports.
- Detailed routing starts from about 19,600 violations after its first pass
  (r18, 57 min on eight threads, 22.7 GB); no layer-adjustment trial was
  run.
- The DRC deck ran on 52 of the die's 260 windows, as the sign-off command
  draws them; the rest were not judged.
- The IR figure: the flow's final report and sign-off use different
  sources, currents and corners (record r12); the two figures were not
  brought into line.
- The hand-off views are built by `make views` and read back by `make
  check-views` (both corners pass at r18), but are not committed and have no
  `[[rebuilt]]` entry, since they must come from a passing closing run. The
  Liberty arcs are scalar: `write_timing_model` writes no slew tables
  (`doc/integration.rst`).
- Review rows T2 (a lost `xld_tlast` merges loads) and T12 (`LANES` not
  readable on the ring) stay open, as known limitations in the integration
  notes.
- No release is cut.

## Documents

- `doc/spec.rst`: the specification, with the stream format, the arithmetic
  and order of additions, errors, resets, the ring's register map, floorplan
  and clocking, and the derived sizes and margins.
- `doc/interface.rst`: ports and the outcome where requests meet.
- `doc/microarchitecture.rst`: units, stage timing and internal interfaces.
- `doc/design_review.rst`: the review table and the test or run for each case.
- `runs/runs.rst`: the table of runs, with a record of each run that decided
  something.

## Building and testing

The project needs the machine's installed tools: the sign-off command
`signoff`, OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`),
OpenROAD, Yosys (with its built-in slang front end), Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`) and Python 3.11 with
pytest. `.ci/run` installs the Python and Debian packages it uses.

The test command, which CI runs:

    make ci

It runs the model's self-test and checks the committed cases against their
generator, the four-state Icarus simulation of the RTL,
`signoff run signoff/bugle_spmv.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement, `signoff run --early` on the placed
database, and the floorplan, scan and bit-slice checks.

The whole sign-off, which took 1 h 41 min from a clean checkout on this
machine (r18; detailed routing alone took 57 min on eight threads and
22.7 GB):

    make signoff

It builds the flow to GDS and the hand-off views (GDS, LEF, Liberty at SS and
FF, netlist, SPEF, SDC in `build/handoff`), runs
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

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make finish`, `make views`, `make early`,
`make check-floorplan`, `make check-bit-slice`, `make check-bit-slice-fault`
(passes only if the bit-slice check fails on a scripted fault copy),
`make clock-figures`,
`make scan-sim`, `make four-state`, `make picture`,
`make routed-picture`. The checks take `CHECK_ODB=6_final.odb` (and
`CHECK_SPEF`) or `SCAN_ODB=6_final.odb` to read the routed database.
