# Bugle-SPMV

Bugle-SPMV is a sparse matrix-vector multiply engine for a sparse-solver
accelerator, built as one flat ASAP7 hard macro (`bugle_spmv`) for 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C). It reads a compressed matrix stream on a
256-bit AXI4-Stream port, unpacks one group of up to three nonzeros a cycle,
multiplies each by its x element in three lanes with private SRAM copies of
the x window and the value dictionary, sums every row in a fixed order of
additions and returns one (row index, FP32 sum) result per row.

![Routed layout](runs/bugle_spmv_routed.png)

The picture is the routed macro of run r07, M2 to M7 only (M2 blue, M3 green,
M4 orange, M5 red, M6 purple, M7 black): the aligner at the west edge, the
north SRAM row with lanes 0 and 1, lane 2 at the east end of the south row,
and the multipliers, tree, accumulator and result FIFO to the east. The
placement of the same run is in `runs/bugle_spmv_place.png`.

**Status: not signed off.** The routed macro passes 26 of the sign-off
command's checks in both modes at every corner. Two fail: electrical (the
eight `scan_out` pins have no output buffer) and drc (M6 and M7 pads of the
power grid's via stacks). Both stand in `signoff/pending` with their
figures.

**RTL freeze.** The RTL is frozen at commit 757f203 (three lanes), with the
outline fixed at RTL freeze: core 186.624 x 116.640 um (432 rows) and die
190.944 x 120.960 um, 1.6:1, sized for 54% utilization from the first
three-lane synthesis. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Targets and results

Figures come from run r07, the first routed macro, built from commit cbcdf13
and judged by `signoff run signoff/bugle_spmv.toml --record` (report in
`build/signoff/full`, main figures in `runs/signoff.csv`), unless the source
says otherwise. Power, IR drop and paths through the SRAMs rest on their
typical-only views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup 30 ps, hold 10 ps, 5% OCV | +0.5 ps worst setup slack (func, SS), extracted | r07 sign-off slack |
| setup and hold, every mode and corner | no negative slack | all 42 items pass; worst hold +0.2 ps (FF) | r07 sign-off slack |
| port budgets, drivers, loads, exceptions | as the specification | sdc, constrained, exceptions pass | r07 sign-off |
| port registers near the mean arrival | 5% of the period or 30 ps | 31.2 ps (sign-off); 32.1 ps at SS, 24.3 ps at FF (own) | r07 clocks, clock figures |
| clock slew at typical | 60 ps | 55.0 ps | r07 clocks, clock figures |
| insertion delay | | 163 to 318 ps at SS, mean 264 ps | r07 clock figures |
| slew, capacitance, fanout, port buffers | as Liberty and the SDC | pass except port buffers on `scan_out` (8 ports) | r07 electrical, open |
| sustained throughput | 990 nonzeros per lane per 1,000 cycles | 999 (2,998 at 3 lanes) | r07 bench, goals |
| x window reload | 256 cycles or fewer | 256 | r07 bench, goals |
| testbench on RTL and netlists | every run passes | 12 of 12 on RTL; gate simulation 24 of 24 | r07 bench, gatesim |
| coverage | 90% lines and branches | 99.4% lines, 99.1% branches | r07 coverage |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 caught, one more of each proved equivalent by the tool | r07 mutants |
| equivalence, RTL match, structure, crossings | pass | pass | r07 sign-off |
| placed cells | about 50,000 (ceiling 100,000) | 64,134 routed (57,575 at placement), 3 lanes | r07, r06 |
| outline | 1.6:1 at 54%, wide east to west | core 186.624 x 116.640 um, 54.1% at the floorplan, 56.9% routed | r06, r07 |
| SLVT share | at most 25% of cells | 12.7% | r07 clock figures |
| layers | signals to M7, M8 and M9 power only | signals M2 to M7; routing check passes | r07 routing, floorplan check |
| bit-sliced registers | within 1 um of their sites, in bit order | 1,124 registers in 8 columns, 0.000 um worst, routed | r07 bit-slice check |
| scan | full scan, chains per clock domain | 7 chains of 1,400 or 1,401 flops on `clk`, 1 of 223 on `ring_clk`; shift simulation passes | r07 floorplan check, scan-sim |
| four-state simulation | no control output unknown after reset | none in 500 cycles; one block runs | `make four-state` |
| static IR drop | 3% per rail | 2.41% (16.9 mV) at 60.1 mW | r07 ir, power |
| routing, antennas | no violation | 0 router violations; ASAP7 has no antenna rules | r07 routing |
| DRC | as the kit's stock blocks | 166 M6.W.2 and 28 V7.M7.EN.1 markers in 52 of 260 windows | r07 drc, open |
| LVS | as the kit's stock blocks | pass (metal traced to cell pins) | r07 lvs |
| unit regions | east units east of the rows, aligner in its strip | 8,704 and 2,568 cells outside, open | r07 floorplan check |

## What is closed and what is open

Closed: the specification, model, cases and RTL of every unit at three lanes;
the testbench, coverage and mutants; constraints for both modes; the flow to
GDS with the project's floorplan, pin, power-grid, bit-slice, scan, clock-tree
and final-report scripts; the first full sign-off run on the routed macro; the
shift and four-state simulations; CI.

Open, each with its figure in `signoff/pending` or runs/:

- DRC on the power grid (r07): the M5-to-M8 via stacks leave M6 pads wider
  than 640 nm and V7 cuts short of their M7 enclosure. The grid script now
  joins M6 to M8 through M7 straps, which leaves no such M6 pad on the
  floorplan database, but no run has routed it or judged it by the deck and
  the IR check.
- The `scan_out` output buffers: the scan stitch script now builds them, and
  the CI placement from a clean checkout has them, but no routed run has yet.
  An ECO that added them to r07's routed database was stopped, because its
  detailed route went over the whole design again (251 violations at 70% of
  its first pass after 35 minutes) and would not have ended in this session.
- Unit regions: 8,704 multiplier, tree, accumulator and FIFO cells stand west
  of the macro rows, and 2,568 aligner and extractor cells outside the west
  strip (fences diverged in r02; a partial blockage in r08 halved both counts
  at 45 ps of slack and was not kept).
- Timing margin is thin: +0.5 ps setup on the window advance
  (`u_aligner/pointer_q` to `window_q`) and +0.2 ps hold on an x window's
  address pin, both at their worst corner.
- Two mutants survive in the sign-off tool: 10, the ring's configuration
  word loaded every ring cycle (not visible at the ports at the 10:1 clock
  ratio), and 102, the aligner's pointer reset on a discard (the same change
  that an earlier session showed equal at the ports by its own induction,
  then numbered 101).
- `make signoff` has not yet run from a clean checkout in one go. Run r07
  was built stage by stage with the same files (synthesis and placement in
  one flow variant, copied to the base variant for the final report and the
  GDS), and the CI run from a clean checkout repeated its placement exactly.
- CI takes about 26 minutes, against an aim of 20 (the run from a clean
  checkout of 845eff9 passed in 26 min 15 s).
- The hand-off views (LEF and Liberty at SS and FF, written each in a
  session of its own) are built by `make views`, but were not checked
  against the routed database by a `[[rebuilt]]` entry.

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

The whole sign-off, which takes about four hours on this machine (detailed
routing alone took 2 h 34 min on eight threads and 22 GB):

    make signoff

It builds the flow to GDS and the hand-off views (GDS, LEF, Liberty at SS and
FF, netlist, SPEF, SDC in `build/handoff`), runs
`signoff run signoff/bugle_spmv.toml` in every mode and corner, and then the
project's own checks on the routed database: floorplan and scan, bit-sliced
placement, clock figures at SS, FF and typical (insertion delay, port
register skew, clock slew, SLVT share, utilization), the shift simulation of
every chain and the four-state simulation. Each step runs, and the target
fails if any failed.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make finish`, `make views`, `make early`,
`make check-floorplan`, `make check-bit-slice`, `make clock-figures`,
`make scan-sim`, `make four-state`, `make picture`,
`make routed-picture`. The checks take `CHECK_ODB=6_final.odb` (and
`CHECK_SPEF`) or `SCAN_ODB=6_final.odb` to read the routed database.
