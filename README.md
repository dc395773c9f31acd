# Bugle-SPMV

Bugle-SPMV is a sparse matrix-vector multiply engine for a sparse-solver
accelerator, built as one flat ASAP7 hard macro (`bugle_spmv`) for 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C). It reads a compressed matrix stream on a
256-bit AXI4-Stream port, unpacks one group of up to three nonzeros a cycle,
multiplies each by its x element in three lanes with private SRAM copies of
the x window and the value dictionary, sums every row in a fixed order of
additions and returns one (row index, FP32 sum) result per row.

![Routed layout](runs/bugle_spmv_routed.png)

The picture is the routed macro of run r11, M2 to M7 only (M2 blue, M3 green,
M4 orange, M5 red, M6 purple, M7 black): the aligner at the west edge, the
north SRAM row with lanes 0 and 1, lane 2 at the east end of the south row,
and the multipliers, tree, accumulator and result FIFO to the east. The
placement of the same run is in `runs/bugle_spmv_place.png`.

**Status: `SIGNOFF PASS` on the routed macro of run r11, not yet from one
clean run.** The sign-off command passed all 28 of its checks that apply, in
both modes at every corner, and the project's own checks passed on the same
database. r11 is r09's routed database (from `make signoff` on a clean
checkout) taken again through the final stage, which gained its ECO after
r09. The project's rule asks for one clean-checkout `make signoff` of the
current files that passes, and that run has not been made. The floorplan
check's two region items stay open (below).

**RTL freeze.** The RTL is frozen at commit 757f203 (three lanes), with the
outline fixed at RTL freeze: core 186.624 x 116.640 um (432 rows) and die
190.944 x 120.960 um, 1.6:1, sized for 54% utilization from the first
three-lane synthesis. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Targets and results

Figures come from run r11, unless the source says otherwise: r09's routed
database (`make signoff` from a clean checkout of commit ef559ba) taken
through the ECO stage, the final report, the GDS and the views with the
files of commit bd98d8c, and judged by
`signoff run signoff/bugle_spmv.toml --record` (main figures in
`runs/signoff.csv`). Power, IR drop and paths through the SRAMs rest on
their typical-only views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup 30 ps, hold 10 ps, 5% OCV | +25.9 ps worst setup slack (func, SS), extracted | r11 sign-off slack |
| setup and hold, every mode and corner | no negative slack | all 42 items pass; worst hold +0.4 ps (FF) | r11 sign-off slack |
| port budgets, drivers, loads, exceptions | as the specification | sdc, constrained, exceptions pass | r11 sign-off |
| port registers near the mean arrival | 5% of the period or 30 ps | 26.6 ps (sign-off); 27.8 ps at SS, 20.7 ps at FF (own) | r11 clocks, clock figures |
| clock slew at typical | 60 ps | 57.3 ps | r11 clocks, clock figures |
| insertion delay | | 165 to 311 ps at SS, median 283 ps | r11 clock figures |
| slew, capacitance, fanout, port buffers | as Liberty and the SDC | pass | r11 electrical |
| sustained throughput | 990 nonzeros per lane per 1,000 cycles | 999 (2,998 at 3 lanes) | r11 bench, goals |
| x window reload | 256 cycles or fewer | 256 | r11 bench, goals |
| testbench on RTL and netlists | every run passes | 12 of 12 on RTL; gate simulation 24 of 24 | r11 bench, gatesim |
| coverage | 90% lines and branches | 99.4% lines, 99.1% branches | r11 coverage |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 caught, one more of each proved equivalent by the tool | r11 mutants |
| equivalence, RTL match, structure, crossings | pass | pass | r11 sign-off |
| placed cells | about 50,000 (ceiling 100,000) | 64,039 routed (57,575 at placement in r06), 3 lanes | r11, r06 |
| outline | 1.6:1 at 54%, wide east to west | core 186.624 x 116.640 um, 54.1% at the floorplan, 56.3% routed (cells and macros) | r06, r11 clock figures |
| SLVT share | at most 25% of cells | 12.8% | r11 clock figures |
| layers | signals to M7, M8 and M9 power only | signals M2 to M7; routing check passes | r11 routing, floorplan check |
| bit-sliced registers | within 1 um of their sites, in bit order | 1,124 registers in 8 columns, 0.000 um worst, routed | r11 bit-slice check |
| scan | full scan, chains per clock domain | 7 chains of 1,400 or 1,401 flops on `clk`, 1 of 223 on `ring_clk`; shift simulation passes | r11 floorplan check, scan-sim |
| four-state simulation | no control output unknown after reset | none in 500 cycles; one block runs | `make four-state` |
| static IR drop | 3% per rail | 0.98% (6.8 mV) at 60.2 mW | r11 ir, power |
| routing, antennas | no violation | 0 router violations, routing check passes; ASAP7 has no antenna rules | r11 routing |
| DRC | as the kit's stock blocks | no marker of a judged rule in 52 of 260 windows | r11 drc |
| LVS | as the kit's stock blocks | pass (metal traced to cell pins) | r11 lvs |
| unit regions | east units east of the rows, aligner in its strip | 8,698 and 2,566 cells outside, open | r11 floorplan check |

## What is closed and what is open

Closed: the specification, model, cases and RTL of every unit at three lanes;
the testbench, coverage and mutants; constraints for both modes; the flow to
GDS with the project's floorplan, pin, power-grid, bit-slice, scan,
clock-tree, ECO and final-report scripts; `make signoff` from a clean
checkout in one go (r09, 3 h 29 min); the shift and four-state
simulations; CI.

`make signoff` builds the flow to GDS, and its final stage now holds a
Vt-swap and hold-buffer ECO (`flow/eco_vt.tcl`). That stage was added after
r09, so r09 itself failed sign-off on one hold path (-2.6 ps at FF) and one
clock leaf (62.0 ps of slew at TT), and r11 is r09's routed database taken
through the new stage. No single clean-checkout run of the current files
has been made. Such a run should repeat r09 up to the routed database,
because nothing before the final stage has changed since ef559ba and r09's
placement and tree repeated those of the main build byte for byte, but
that is not shown.

Open, each with its figure in `signoff/pending` or runs/:

- Unit regions: 8,698 multiplier, tree, accumulator and FIFO cells stand west
  of the macro rows, and 2,566 aligner and extractor cells outside the west
  strip (fences diverged in r02; a partial blockage in r08 halved both counts
  at 45 ps of slack and was not kept).
- Hold margin is thin: +0.4 ps at FF on lane 2's x window write data pins,
  and under 3 ps on a few scan shift paths. The ECO can only swap cells in
  place, and a routing ECO on this database went over the whole design
  again in detailed routing (r07's record), so no delay cell was added.
- Two mutants survive in the sign-off tool: 10, the ring's configuration
  word loaded every ring cycle (not visible at the ports at the bench's 10:1
  clock ratio), and 102, the aligner's pointer reset on a discard (the same
  change, then numbered 101, that a project induction proof had shown equal
  at the ports; the tool's own proof does not settle it).
- CI takes about 22 minutes, against an aim of 20 (the run from a clean
  checkout of 3f361a0 passed in 21 min 52 s, and that of 975dd55 in 24 min
  54 s with a sign-off run beside it).
- The DRC deck ran on 52 of the die's 260 windows, as the sign-off command
  draws them; 52 more (`--seed 2`) were judged on the grid alone before
  routing (r09's record), and the rest were not judged.
- The hand-off views (LEF and Liberty at SS and FF, written each in a
  session of its own, without the ports' driving cells) are built by
  `make views`, but were not checked against the routed database by a
  `[[rebuilt]]` entry. Their arcs are scalar.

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

The whole sign-off, which took 3 h 29 min from a clean checkout on this
machine (r09; detailed routing alone took 2 h 16 min on eight threads and
22 GB):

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
`make check-floorplan`, `make check-bit-slice`, `make clock-figures`,
`make scan-sim`, `make four-state`, `make picture`,
`make routed-picture`. The checks take `CHECK_ODB=6_final.odb` (and
`CHECK_SPEF`) or `SCAN_ODB=6_final.odb` to read the routed database.
