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
| `bugle_spmv` | 3 | 6 | up to 3 | 3 G nonzeros/s | release v1.2.1 (clean run r60), signed off; releases v1.2, v1.1 and v1.0 before it |
| `bugle_spmv4` | 4 | 8 | up to 4 | 4 G nonzeros/s | release v1.2.1 (clean run r61), signed off; releases v1.2 and v1.1 before it |

![Routed layout of bugle_spmv](runs/bugle_spmv_routed.png)

The picture is the routed three-lane macro of run r58, the working build of
release 1.2.1, whose layout the clean run r60 repeats (drawn by `make
routed-picture`), M2 to M7 only (M2 blue, M3
green, M4 orange, M5 red, M6 purple, M7 black): the aligner at the west
edge, the north SRAM row with lanes 0 and 1, lane 2 under lane 1 in the
south row, and the multipliers, tree, accumulator and the result FIFO's
register file in its strip at the east edge. The placement of release 1.0's
run r22, with a legend of its units, is in `runs/bugle_spmv_place.png`.

![Routed layout of bugle_spmv4](runs/bugle_spmv4_routed.png)

The second picture is the routed four-lane macro of run r59, the working
build of release 1.2.1, whose layout the clean run r61 repeats, drawn the
same way: two lanes in each SRAM row, the north
row flush with the north edge and the south row with the south edge, the
aligner and the multipliers of lanes 0 and 2 in the west strip, the
extractor and decoders at the band's west end, the multipliers of lanes 1
and 3 east of the rows, then the tree, the accumulator and the result
FIFO's strip. Its placement with the legend is
`runs/bugle_spmv4_place.png`.

## Release 1.2.1: what changed

Release 1.2.1 mends the ring's status word after a ring reset. It changes one
RTL file, the testbench, one step of the swap ECO and the documents, and both
macros were placed and routed again with release 1.2's flow.

- RTL (a954135): after a ring reset the first handshake round ended at once,
  before the core had answered, and copied the core's unreset snapshot
  register into the ring's status word. Captures on the 6th to 8th
  `ring_clk` edge after `ring_rst_n` rose then read counts and error bits
  from before the reset, or the register's power-up value. A ring-domain
  flag now keeps the status word at zero until a round that the core
  answered has ended, so those captures read zero and captures from the 9th
  edge read the current snapshot (interface note, Crossing times).
- Testbench (da5a622): the `reset_ring` run ends with captures on each of
  the 5th to 9th edges after a ring reset during counting and after both
  resets at either level of the ring's request, and `make ring-status` (in
  CI) runs the same captures after power-up from Verilator starts of all
  ones and of two random seeds at each lane count. Both fail on the old ring
  (r57).
- Swap ECO (3b8e24e): the driver of any net with a load over 288 ps at SS
  takes its SLVT twin, which keeps the footprint. The three-lane build needed
  it for one NAND2x1 of the result FIFO that placement had left 85 um from
  its loads (335 ps at sign-off, 299.8 ps after the swap, r58).
- Flow: `flow/config.mk` builds release 1.2's tree and chain order again; the
  settings of the deferred power and area work are read only with
  `BUGLE_POWER_TREE=1` (see the open items).
- Documents (73e2d58): the gaps and errors that a reader of the interface
  note, specification and integration notes met, each closed with the
  design's present behaviour.

## Release 1.2: what changed

Release 1.2 makes both macros fit for a parent's integration. It changes no
RTL, pin, outline, port budget or locked limit; both macros were placed and
routed again with the flow below, and their views were made anew.

- Grid (3885ff3): core M5 straps every 2.7 um in place of 5.4 um, so that
  the rails in the SRAM channels, which had one or two stacks to M5, reach
  M5 at every row pair. The flow's own vectorless analysis at SS now reads
  at most 2.5% per rail (`make ir-nodes` fails above it), leaving a parent
  the rest of the 3%.
- Hold (3885ff3): every stage that repairs hold repairs against 6 ps more
  uncertainty (`BUGLE_PARENT_HOLD`, the parent's share), and the sign-off
  configurations hold 6 ps of hold slack at FF in each mode as goals.
- Views (919fa51, ae33575, f117340): a late and an early Liberty view of
  each mode (`func`, `shift`) and corner (SS, FF), taken from the macro's
  own flat timing by `flow/views.tcl` and `flow/views_liberty.py`, in place
  of the installed writer's, with arcs at the scan ports. `make check-views`
  compares them pin by pin with flat timing of the routed macro in a parent
  and fails where a view is optimistic, or pessimistic by more than 10 ps;
  it failed on release 1.1's views by up to 139 ps (r43), and on c46d533's
  `shift` views by 0.48 ps (r47), fixed in f117340.
- Route ECO (3885ff3): where the routed database misses the flow's hold, it
  also routes again the nets of every cell beside a new cell, and the fill
  stage fails unless its route ends clean. After the release it routes the
  whole block again instead (r51; see the open items).
- `make release-match` names release 1.1 by its commit, 3e6750d, since a
  clone need not carry the tags.

The integration notes (`doc/integration.rst`, "Changes in release 1.2",
"Views", "Hold at the boundary and inside" and "Supply") give the reasons
and the parent's side of each.

## bugle_spmv: release v1.2.1

**Status: release v1.2.1 (tag `v1.2.1` on 3babeb9) is signed off.** Run r60,
`make signoff` from a clean checkout of 3babeb9, gave `SIGNOFF PASS` with 30
checks and every project check passing, the views check in both modes and
corners among them, and `signoff run signoff/bugle_spmv.toml --release` on
its build passed (`runs/r60_release_three_lane.rst`). Releases v1.2 (tag
`v1.2` on f117340, clean run r49), v1.1 (tag `v1.1` on 3e6750d, clean run
r39) and v1.0 (tag `v1.0` on 22acb71, clean run r23) stay as they were, each
building from its own checkout, and each carries the status-word fault that
release 1.2.1 mends.

Release 1.2.1 against release 1.2, both from clean runs of their release
commits:

| figure | release 1.2 (r49) | release 1.2.1 (r60) | change and its cause |
| --- | --- | --- | --- |
| setup slack, SS | +10.2 ps | +32.5 ps | +22.3 ps: the new placement's pointer loop met setup before the swap ECO (+8.9 ps against -41.0 ps) |
| hold slack, FF, func / shift | +8.6 / +8.6 ps | +9.3 / +9.3 ps | +0.7 ps (goal 6 ps) |
| hold buffers | 7,744 | 7,670 | -74 |
|   SRAM inputs | 952 | 921 | -31 |
|   functional | 2,253 | 2,239 | -14 |
|   shift links | 4,539 | 4,510 | -29 |
| placed cells | 67,180 | 66,997 | -183 |
| wire | 304,647 um | 300,182 um | -1.5% |
| power at the workload (TT) | 59.8 mW | 59.8 mW | equal |
| SLVT share | 11.2% | 11.6% (7,797 cells) | +0.4 points: the swap ECO's cells and placement |
| IR drop, sign-off `ir`, VDD / VSS | 0.57 / 0.47% | 0.57 / 0.47% | equal |
| IR drop, flow's vectorless at SS, VDD / VSS | 1.80 / 1.76% | 1.79 / 1.74% | within 0.02 points (limit 2.5%) |
| port registers from the mean (sign-off) | 26.1 ps | 28.5 ps | +2.4 ps, within the 50 ps |
| insertion delay of `clk`, SS | 150.5 to 312.3 ps, median 281.9 | 149.9 to 313.4 ps, median 281.0 | within 1.1 ps |
| insertion delay of `clk`, FF | 97.7 to 197.1 ps, median 173.9 | 97.3 to 196.6 ps, median 173.7 | within 0.5 ps |
| clock slew at typical | 47.5 ps | 47.5 ps | equal |
| worst data slew, SS | 285.4 ps | 299.8 ps | +14.4 ps: the result FIFO net that the swap ECO's slew step mends |
| utilization, routed (cells and macros) | 57.3% | 57.3% | equal |
| views against flat timing | 0.97 to 4.66 ps pessimistic | 0.93 to 4.43 ps pessimistic | |

Every target of release 1.2 stays met (the table below).

**RTL freeze.** The RTL was frozen at commit 757f203 (three lanes), with the
outline fixed at RTL freeze: core 186.624 x 116.640 um (432 rows, 1.6:1) and
die 190.944 x 120.960 um, sized for 54% utilization from the first
three-lane synthesis. It has changed four times since: in commit 56e358e, for
case 6 of the design review (a signature error now ends the stream until a
core reset), in commit 1e737ef, which stores three times the value width
without its bit 0 (records r15, r16), in commit e9c57b9 (release 1.1: four
registers that equalled another in every cycle taken out, records r27, r28,
r31), and in commit a954135 (release 1.2.1: the ring's status word after a
ring reset, record r57). One pair of registers that synthesis merges stays:
bit 0 of the extractor's `value_offset_q` in lanes 0 and 2, which agree by
arithmetic, are paired by the comparison at both lane counts, and would need
a case for even lanes to take out (r31).

### Targets and results

Figures come from run r60, `make signoff` from a clean checkout of 3babeb9
(tag `v1.2.1`), and from `signoff run --release` on its build, unless the
source says otherwise. Release 1.2's figures are in r49's record and in the
table above. Power, IR drop and paths through the SRAMs rest on their
typical-only views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| lanes | 3 to 5, set from the first synthesis | 3 | r06 |
| SRAM macros | a private x window and dictionary a lane | 6 | floorplan check |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup 30 ps, hold 10 ps, 5% OCV | +32.5 ps worst setup slack (func, SS), extracted | r60 sign-off slack |
| setup and hold, every mode and corner | no negative slack | all 42 items pass; worst hold +9.3 ps (FF, func and shift) | r60 sign-off slack |
| hold margin for a parent (release 1.2) | 6 ps of hold slack at FF in each mode | +9.30 ps in func and in shift | r60 goals |
| port budgets, drivers, loads, exceptions | as the specification | sdc, constrained, exceptions pass | r60 sign-off |
| port registers near the mean arrival | 5% of the period or 30 ps, the greater (50 ps) | 28.5 ps (sign-off); 23.1 ps at SS, 17.2 ps at FF (own, worst from the mean) | r60 clocks, clock figures |
| clock slew at typical | 60 ps | 47.5 ps | r60 clocks, clock figures |
| insertion delay | | 149.9 to 313.4 ps at SS, median 281.0 ps; 97.3 to 196.6 ps at FF | r60 clock figures |
| slew, capacitance, fanout, port buffers | as Liberty and the SDC | 13 of 13 pass; worst slew 299.8 ps at SS, 260.4 ps at FF, against 320 ps | r60 electrical |
| sustained throughput | 990 nonzeros per lane per 1,000 cycles | 999 a lane, 2,998 at 3 lanes (3.0 G nonzeros/s at 1.0 GHz) | r60 bench, goals |
| x window reload | 256 cycles or fewer, from the first to the last beat of one load whose source never pauses | 256 | r60 bench, goals |
| testbench on RTL and netlists | every run passes | bench 16 of 16 items; gate simulation 24 of 24 | r60 bench, gatesim |
| ring status after resets | captures on the 5th to 8th `ring_clk` edge after a ring reset read zero, from the 9th the snapshot | `reset_ring` run and `make ring-status` pass; both fail on the old ring | r57, r60 bench |
| coverage | 90% lines and branches | 100% lines, 100% branches (one unreachable state arm excluded) | r60 coverage |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 caught | r60 mutants, `doc/mutants.rst` |
| equivalence, structure, crossings | pass | pass | r60 sign-off |
| RTL match | pass | pass, 6 of 6 items | r60 rtl |
| placed cells | about 50,000 (ceiling 100,000) | 66,997 routed | r60 |
| outline | core 1.6:1 at 54%, wide east to west | core 186.624 x 116.640 um, 54.0% at the floorplan, 57.3% routed (cells and macros) | r60 floorplan check, clock figures |
| SLVT share | at most 25% of cells | 11.6% | r60 clock figures |
| layers | signals to M7, M8 and M9 power only | signals M2 to M7; routing check passes | r60 routing, floorplan check |
| bit-sliced registers | within 1 um of their sites, in bit order | 3,748 registers in 49 columns, worst 0.000 um; the check fails on a scripted fault copy | r60 bit-slice check, r17 fault copy |
| scan | full scan, chains per clock domain | 7 chains of 1,400 or 1,401 flops on `clk`, 1 of 224 on `ring_clk`; shift simulation passes | r60 floorplan check, scan-sim |
| four-state simulation | no control output unknown after reset | passes | r60 four-state |
| static IR drop | 3% per rail | 0.57% (3.98 mV) at 59.8 mW (sign-off, workload at typical); the flow's own vectorless analysis at SS 1.79% (VDD) and 1.74% (VSS), held to 2.5% by `make ir-nodes` | r60 ir, power, ir-nodes |
| routing, antennas | no violation | 0 router violations, routing check passes; ASAP7 has no antenna rules | r60 routing |
| DRC | as the kit's stock blocks | no marker of a judged rule in 52 of 260 windows | r60 drc |
| LVS | as the kit's stock blocks | pass (metal traced to cell pins) | r60 lvs |
| unit regions | each unit in the region its area and data flow give, 10% outside at most | all 8 units within: the aligner 7.5% outside (the most), lane 0's multiplier 2.5% | r60 floorplan check |
| hold buffers | counted by class | 7,670 (11.4% of cells): 2,239 functional, 4,510 shift links, 921 SRAM inputs | r60 hold classes |
| hand-off views | views against flat timing in a parent, pin by pin, in func and shift at SS and FF; committed views rebuilt | pass: 0.93 to 4.43 ps pessimistic, none optimistic; hold inside the macro in the parent at FF +9.299 ps, the macro alone within 0.026 ps; `views/bugle_spmv*` match the build (rebuilt, 9 of 9) | r60 views check, rebuilt |

## bugle_spmv4: release v1.2.1

**Status: release v1.2.1 (tag `v1.2.1` on 3babeb9) is signed off.** Run r61,
`make spmv4-signoff` from a clean checkout of 3babeb9, gave `SIGNOFF PASS` with
30 checks and every project check passing, the views check in both modes
and corners among them, and `signoff run signoff/bugle_spmv4.toml
--release` on its build passed (`runs/r61_release_four_lane.rst`). Releases
v1.2 (tag `v1.2` on f117340, clean run r50) and v1.1 (tag `v1.1` on
3e6750d, clean run r40) stay as they were, and each carries the status-word
fault that release 1.2.1 mends.

| figure | release 1.2 (r50) | release 1.2.1 (r61) | change and its cause |
| --- | --- | --- | --- |
| setup slack, SS | +25.4 ps | +25.2 ps | -0.2 ps |
| setup slack before the swap ECO (flow) | +2.4 ps | -7.6 ps | -10.0 ps: the new placement's pointer loop; the swap ECO took 27 cells to SLVT |
| hold slack, FF, func / shift | +10.9 / +10.9 ps | +10.5 / +10.5 ps | -0.4 ps (goal 6 ps) |
| route ECO | nothing to do | one delay cell, the block routed again | hold missed by 0.2 ps at one endpoint after routing |
| hold buffers | 7,338 | 7,343 | +5 |
|   SRAM inputs | 757 | 769 | +12 |
|   functional | 2,478 | 2,501 | +23 |
|   shift links | 4,103 | 4,073 | -30 |
| placed cells | 76,487 | 76,531 | +44 |
| wire | 362,353 um | 364,348 um | +0.6% |
| power at the workload (TT) | 72.0 mW | 72.1 mW | +0.1 mW |
| SLVT share | 11.5% | 11.5% (8,797 cells) | equal |
| IR drop, sign-off `ir`, VDD / VSS | 0.57 / 0.58% | 0.63 / 0.58% | +0.06 points on VDD, at a clock buffer |
| IR drop, flow's vectorless at SS, VDD / VSS | 1.78 / 1.76% | 1.68 / 1.75% | within 0.1 points (limit 2.5%) |
| port registers from the mean (sign-off) | 33.1 ps | 31.6 ps | -1.5 ps, within the 50 ps |
| insertion delay of `clk`, SS | 157.9 to 329.3 ps, median 295.0 | 153.4 to 329.2 ps, median 294.9 | within 4.5 ps |
| insertion delay of `clk`, FF | 104.2 to 211.4 ps, median 184.2 | 100.0 to 208.5 ps, median 184.3 | within 4.2 ps |
| clock slew at typical | 51.0 ps | 59.8 ps | +8.8 ps, one leaf in lane 2's multiplier, 0.2 ps under the 60 ps limit (see the open items) |
| worst data slew, SS | 287.1 ps | 281.1 ps | -6.0 ps |
| utilization, routed (cells and macros) | 56.6% | 56.6% | equal |
| views against flat timing | 0.95 to 4.48 ps pessimistic | 0.95 to 4.44 ps pessimistic | |

Every target of release 1.2 stays met (the table below).

**RTL freeze and outline.** The derivative's RTL froze at 4547d77 and changed
twice since, in e9c57b9 and a954135 (both shared with the three-lane macro).
Its outline is core 203.904 x 127.440 um (472 rows, 1.6:1, 54.0% with the
macros) and die 208.224 x 131.760 um (27,435.6 um2), in
`flow/bugle_spmv4.mk`, which the locked limits hold as a goal (27,430 to
27,440 um2). Setup of its pointer loop rests on the swap ECO's SLVT twins
(see the open items).

### Targets and results

Figures come from run r61, `make spmv4-signoff` from a clean checkout of
3babeb9 (tag `v1.2.1`), and from `signoff run --release` on its build, unless
the source says otherwise. Power, IR drop and paths through the SRAMs rest on
typical-only SRAM views and are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| lanes | 4 | 4; the top is `bugle_spmv4` in the netlist, LEF, Liberty and GDS | r25, r61 |
| SRAM macros | a private x window and dictionary a lane | 8 | floorplan check |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup 30 ps, hold 10 ps, 5% OCV | +25.2 ps worst setup slack (func, SS), extracted | r61 sign-off slack |
| setup and hold, every mode and corner | no negative slack | 42 of 42 items; worst hold +10.5 ps (FF, func and shift) | r61 sign-off slack |
| hold margin for a parent (release 1.2) | 6 ps of hold slack at FF in each mode | +10.48 ps in func and in shift | r61 goals |
| slew, capacitance, fanout | as Liberty and the SDC | pass in both modes at every corner; worst slew 281.1 ps at SS, 284.3 ps at FF, against 320 ps | r61 electrical |
| routing, DRC | no violation | 0 router violations; no judged marker in 59 of 294 windows | r61 routing, drc |
| port registers near the mean arrival | 50 ps | 31.6 ps (sign-off); 27.6 ps at SS, 18.9 ps at FF (own) | r61 clocks, clock figures |
| clock slew at typical | 60 ps | 59.8 ps | r61 clocks, clock figures |
| insertion delay | | 153.4 to 329.2 ps at SS, median 294.9 ps; 100.0 to 208.5 ps at FF | r61 clock figures |
| sustained throughput | 990 nonzeros per lane per 1,000 cycles | 4,000 per 1,000 cycles at 4 lanes (4.0 G nonzeros/s at 1.0 GHz) | r61 bench, goals |
| x window reload | 256 cycles or fewer, from the first to the last beat of one load whose source never pauses | 256 | r61 bench, goals |
| testbench on RTL and netlists | every run passes | bench 16 of 16 items; gate simulation 24 of 24 | r61 bench, gatesim |
| ring status after resets | captures on the 5th to 8th `ring_clk` edge after a ring reset read zero, from the 9th the snapshot | `reset_ring` run and `make spmv4-ring-status` pass; both fail on the old ring | r57, r61 bench |
| coverage | 90% lines and branches | 100% lines, 100% branches (one unreachable state arm excluded) | r61 coverage |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 19 of 20 caught | r61 mutants, `doc/mutants.rst` |
| RTL match | pass | pass, 6 of 6 items | r61 rtl |
| equivalence, structure, crossings, LVS | pass | pass | r61 sign-off |
| placed cells | about 73,000 (the plan) | 76,531 | r61 |
| outline | core 1.6:1 at 54%, wide east to west; die area goal 27,430 to 27,440 um2 | die 27,435.6 um2; 54.0% at the floorplan, 56.6% routed | r61 goals, clock figures |
| SLVT share | at most 25% of cells | 11.5% | r61 clock figures |
| bit-sliced registers | within 1 um of their sites, in bit order | 3,994 registers in 55 columns, worst 0.000 um | r61 bit-slice check |
| scan | chains per clock domain on the same ports | 7 chains of 1,517 flops on `clk`, 1 of 224 on `ring_clk`; shift simulation passes | r61 scan-sim |
| four-state simulation | no control output unknown after reset | passes | r61 four-state |
| static IR drop | 3% per rail | 0.63% (4.40 mV) at 72.1 mW (sign-off, workload at typical); the flow's own vectorless analysis at SS 1.68% (VDD) and 1.75% (VSS), held to 2.5% by `make ir-nodes` | r61 ir, power, ir-nodes |
| unit regions | each unit within 10% of its region | every unit within; lane 3's multiplier 7.0% outside, the most | r61 floorplan check |
| hold buffers | counted by class | 7,343 (9.6% of cells): 2,501 functional, 4,073 shift links, 769 SRAM inputs | r61 hold classes |
| hand-off views | views against flat timing in a parent, pin by pin, in func and shift at SS and FF; committed views rebuilt | pass: 0.95 to 4.44 ps pessimistic, none optimistic; hold inside the macro in the parent at FF +10.483 ps, the macro alone within 0.004 ps; `views/bugle_spmv4*` match the build (rebuilt, 9 of 9) | r61 views check, rebuilt |

## What is closed and what is open

**Power and area work (release 1.3), deferred.** The ring fix of release
1.2.1 came first, and was laid out with release 1.2's tree and chain order,
which `flow/config.mk` gives by default. The settings of the tree sized for
power stand in `flow/power_tree.mk`, outside the default build and CI, and
`make signoff BUGLE_POWER_TREE=1` builds with them: r54 ran them at 4a33bd5
and trial t14 at b08d4b1. The records so far:

- r52: the power of release 1.2 by group, with the clock split and the
  register banks (standard cells 27.87 and 29.42 mW, of which the BUFx12
  tree cells 4.2 and 4.7 mW).
- r53: tree-stage trials of BUFx6f leaves of up to 20 sinks, scan chains
  stitched again by clock leaf, leaf sizing on the tree's global route, an
  own clock driver beside each SRAM and the three-lane pointer copies as
  columns clocked from their window's leaves.
- r54, the three-lane macro on 4a33bd5, routed and signed off but for its
  views and recorded figures: standard-cell power 24.78 mW (-11.1%), hold
  buffers 4,958 (shift links 1,853, against 4,539), setup +24.9 ps at
  sign-off and -31.4 ps before the swap ECO, hold +9.0 ps at FF in both
  modes, SLVT cells 7,573 (49 more than release 1.2), port registers 45.3 ps
  from the mean against the 50 ps limit, and the hold lost by each class
  between repair and extraction.
- r55, the four-lane macro on 4a33bd5: routed, +18.9 ps of setup before the
  swap ECO and 1,627 shift-link hold buffers; stopped in its route ECO before
  sign-off.
- r56: the three-lane loop before the swap ECO, and trial t14 (fanout limit
  of 40 at three lanes, pointer copies on the earliest leaf of their window
  endpoints), which read +12.4 ps at global route against -7.1 ps. It has
  not been routed.

Closed for both macros: the specification, model, cases and RTL of every unit
(with the duplicate registers taken out, e9c57b9); the testbench, with
coverage of 100% of lines and branches at both lane counts and mutants 29 of
30 and 19 of 20 (three lanes) and 30 of 30 and 19 of 20 (four lanes); the
design review rows through E5 (`doc/design_review.rst`); constraints for both
modes; the flow to GDS with its project scripts; the shift and four-state
simulations; CI for both macros (see the CI line below).

Closed for release 1.2.1: both macros signed off from clean runs of one
commit, 3babeb9 (tag `v1.2.1`), with `signoff/pending` empty: r60 (`make
signoff`) and r61 (`make spmv4-signoff`), each `SIGNOFF PASS` with 30 checks
and every project check passing, and `signoff run --release` on each build
passing. Its views and `runs/signoff.csv` were written from the working
builds r58 and r59, whose flow is the release's, and the release runs
rebuilt them. Item by item:

- Ring status after a ring reset: mended in the RTL (a954135), stated in the
  interface note's crossing times, and tested at both lane counts; the test
  fails on the old ring (r57).
- Both macros laid out again with release 1.2's flow and signed off; the
  swap ECO's data-slew step (3b8e24e) mends the one net per macro that
  placement left over 288 ps at SS.
- Documents: the gaps and errors in the interface note, specification,
  integration notes and README that a reader met, closed with the design's
  present behaviour (73e2d58 and this README).
- Release by commit: `make release-match` names release 1.2.1 by 3babeb9,
  and this README names each release's commit.

Release 1.2 (f117340) closed the views against flat timing, the hold margin
for a parent (goals of 6 ps at FF in both modes), the grid's share of the
drop (the flow's vectorless analysis held to 2.5%) and review rows E1 to E5;
each item stays closed in release 1.2.1, with the figures in the tables
above.

Open items:

- Where the routed database misses the flow's hold, the route ECO
  (`flow/route_eco.tcl`) places delay cells and routes the whole block
  again along the incremental global route's guides, since an incremental
  route of the new cells' nets alone did not end clean (r36, r46). That
  costs as much time and memory as the detailed route: in r59 one delay
  cell took 63 min and 29.7 GB, with no setup lost and hold at +10.5 ps at
  sign-off. With no miss the ECO returns before any changed line (r58).
- The four-lane clock slew at typical reads 59.8 ps against the 60 ps limit
  (r59, r61), on the leaf of `u_lane[2].u_mul/out_product[17]`. The swap
  ECO gives a leaf driver its SLVT twin from 75 ps at SS, set from release
  1.0's leaves, whose slew at SS ran 1.39 times that at TT; this leaf runs
  1.18 times (70.7 ps at SS), so the ECO left it.
- The ring-status test's power-up case shows the old fault only from some
  Verilator starts: from all ones the core answers a round inside its own
  reset and loads a zero snapshot, so `make ring-status` uses two random
  seeds per lane count that keep a non-zero snapshot (r57). They depend on
  Verilator 5.046 and the RTL's register names. The sign-off bench never
  runs that case, since the locked runs do not name it. About half of
  Verilator's random starts also trip RTL assertions in the accumulator,
  gather and index decoder before the core reset acts, because those
  assertions are gated by the synchronised reset; the RTL is unchanged.
- A host cannot tell the zero status of the 5th to 8th `ring_clk` edges
  after a ring reset from counts that are really zero, and must capture on
  the 9th edge or later.
- Hold buffers stand at 7,670 (three lanes) and 7,343 (four lanes), more
  than half of them on scan shift links, which are repaired at the tree
  against 24 ps. The chain order by clock leaf of the deferred power work
  took them to 1,853 at three lanes (r54), and no release carries it yet.
- Setup of the derivative's pointer loop rests on the swap ECO's SLVT twins:
  record r24's fixes (the pointer copies' clock, the layers of the loop's
  long nets) are still not made, and r32 shows 45 ps of launch-to-capture
  clock skew on the worst loop path.
- The largest functional hold class sits on the `mat_tdata` and `xld_tdata`
  inputs, whose capture registers stand by their pins with a 0 ps minimum
  input delay (E1); no budget change was tried.
- The views' scan ports hold `scan_en` static: a parent must hold it steady
  while a mode lasts, and the `func` and `shift` views each assume their
  mode. OpenSTA passes no clock edge through an ICG whose test enable is
  held at 1, so the `shift` views hold `scan_en` at its loads, not at its
  port (integration notes, "How the views are made").
- Review rows W3, W4, W7 and U3 (local crowding in the aligner's strip, the
  multipliers' room, tree cells in the band) are open with their figures, as
  `doc/design_review.rst` gives them. The register pair that synthesis still
  merges (the extractor's `value_offset_q[0]` in lanes 0 and 2) stays, with
  its reason in r31.
- Two mutants survive at three lanes (10 and 102) and one at four (90), each
  argued in `doc/mutants.rst`. Mutant 93 is caught only at the `errors`
  run's ring period.
- From release 1.0: the DRC deck judges about a fifth of the die's windows,
  and review rows T2 and T12 stay known limitations in the integration
  notes.

## Release v1.2.1

- Tag `v1.2.1` on commit 3babeb9. Both macros' clean runs are of that
  commit, with an empty build folder beside the locked files, and no two
  detailed routes (or route ECOs) overlapped. The checkout was made at
  153773b, whose flow, RTL, constraints, testbench and three-lane views and
  figures are those of 3babeb9, and was moved to 3babeb9, which adds only
  the four-lane views and recorded figures and documents, while the
  three-lane macro was in its detailed route, so that every sign-off step
  read 3babeb9 (runs r60, r61).
- `bugle_spmv`: run r60, `make signoff`, `SIGNOFF PASS` (30 checks; frozen,
  antenna, levels and faults not applicable) and every project check
  passing, the views check in `func` and `shift` at SS and FF among them;
  `signoff run signoff/bugle_spmv.toml --release` on its build, `SIGNOFF
  PASS`. Setup +32.5 ps at SS, hold +9.3 ps at FF in both modes, 66,997
  cells, 59.8 mW, IR drop 0.57% (flow's 1.79%), 3.0 G nonzeros/s
  (`runs/r60_release_three_lane.rst`).
- `bugle_spmv4`: run r61, `make spmv4-signoff`, `SIGNOFF PASS` (30 checks,
  the same four not applicable) and every project check passing, the views
  check among them; `signoff run signoff/bugle_spmv4.toml --release` on its
  build, `SIGNOFF PASS`. Setup +25.2 ps at SS, hold +10.5 ps at FF in both
  modes, 76,531 cells, 72.1 mW, IR drop 0.63% (flow's 1.75%), 4.0 G
  nonzeros/s (`runs/r61_release_four_lane.rst`).
- Changes since release 1.2: see "Release 1.2.1: what changed" above.
- Deliverables: `views/bugle_spmv*` and `views/bugle_spmv4*` (LEF, and late
  and early Liberty of `func` and `shift` at SS and FF) are committed, and
  `make signoff` and `make spmv4-signoff` rebuild the GDS, netlist, SPEF and
  the hand-off SDC of each mode and corner into `build/handoff` and
  `build/spmv4/handoff`.

## Release v1.2

- Tag `v1.2` on commit f117340. Both macros' clean runs are of that commit,
  checked out beside the locked files with an empty build folder, and the
  two detailed routes did not overlap.
- `bugle_spmv`: run r49, `make signoff`, `SIGNOFF PASS` (30 checks; frozen,
  antenna, levels and faults not applicable) and every project check
  passing, the views check in `func` and `shift` at SS and FF among them;
  `signoff run signoff/bugle_spmv.toml --release` on its build, `SIGNOFF
  PASS`. Setup +10.2 ps at SS, hold +8.6 ps at FF in both modes, 67,180
  cells, 59.8 mW, IR drop 0.57% (flow's 1.80%), 3.0 G nonzeros/s
  (`runs/r49_release_three_lane.rst`).
- `bugle_spmv4`: run r50, `make spmv4-signoff`, `SIGNOFF PASS` (30 checks,
  the same four not applicable) and every project check passing, the views
  check among them; `signoff run signoff/bugle_spmv4.toml --release` on its
  build, `SIGNOFF PASS`. Setup +25.4 ps at SS, hold +10.9 ps at FF in both
  modes, 76,487 cells, 72.0 mW, IR drop 0.58% (flow's 1.78%), 4.0 G
  nonzeros/s (`runs/r50_release_four_lane.rst`).
- Changes since release 1.1: see "Release 1.2: what changed" above.
- Deliverables: `views/bugle_spmv*` and `views/bugle_spmv4*` (LEF, and late
  and early Liberty of `func` and `shift` at SS and FF) are committed, and
  `make signoff` and `make spmv4-signoff` rebuild the GDS, netlist, SPEF and
  the hand-off SDC of each mode and corner into `build/handoff` and
  `build/spmv4/handoff`.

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
  (3e6750d).
- Its views were the installed writer's scalar `func` views, which the
  views check of release 1.2 finds optimistic against flat timing (r43).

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
lock,design,bench,mutants,coverage` and `make ring-status` (the bench's
captures of the ring's status after power-up from Verilator starts of all
ones and two random seeds) for both, and for both the flow through global
placement, `signoff run --early` on the placed database and the
floorplan, scan and bit-slice checks. `make ci` passed in 18 min 55 s on bf8cccd
(the release commit 3babeb9 with one run record more), run at the lowest
priority beside two detailed routes on this machine; on b08d4b1 it took 11
min 22 s beside one. `.ci/run` passed from a clean clone of 2060231 with an
empty `HOME` (its time was not recorded); release 1.1's clean clone of
1bd9da2 took 12 min 9 s.

The whole sign-off of one macro takes one and a half to two and a half
hours from a clean checkout on this machine: in r58 the three-lane detailed
route took 43 min on twelve threads and 23.9 GB, and in r59 the four-lane
one 58 min and 27.9 GB, and its route ECO, which routed the block again,
63 min and 29.7 GB. The two macros' detailed routes, and a route ECO that
has work to do, each take a whole route's memory, so no two may run at once
on this 48 GB machine. For both macros, run `make spmv4-grt` beside `make
signoff`, and `make spmv4-signoff` once the three-lane fill stage has ended:

    make signoff

It builds the flow to GDS and the hand-off views (GDS, LEF, late and early
Liberty of `func` and `shift` at SS and FF, netlist, SPEF and the hand-off
SDC of each view in `build/handoff`; the LEF and Liberty of the closing run
are committed in `views/`, written by `flow/views.tcl` and
`flow/views_liberty.py`, and the sign-off command's rebuilt check compares
them with the build), runs `signoff run signoff/bugle_spmv.toml` in every
mode and corner, and then the project's own checks on the routed database:
floorplan and scan, bit-sliced placement, clock figures at SS, FF and
typical (insertion delay, port register skew, clock slew, SLVT share,
utilization), the shift simulation of every chain, the four-state
simulation, the views check against flat timing in both modes and corners
(`make check-views`), the flow's IR analysis against 2.5% per rail (`make
ir-nodes`) and the hold buffers by class. Each step runs, and the target
fails if any failed.

The last flow stage, `make finish`, first runs the post-route hold ECO
(`flow/route_eco.tcl`) in the fill stage: where the routed database misses the
flow's own hold, it adds delay cells and routes the block again along its
global route guides (r51; see the open items). It then runs the swap ECO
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
netlist against one synthesised from release 1.2.1's commit 3babeb9, named
by its hash since a clone need not carry the tags), `make ir-nodes` (the final
report's IR analysis again on 6_final.odb, with each rail's worst node and
the cells around it), `make paths`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make finish`, `make views`, `make check-views`, `make early`,
`make eco-trial` (the fill stage's route ECO again on the routed database in
a variant of its own, with endpoints under `ECO_TRIAL_MISS` ps taken as
misses),
`make check-floorplan`, `make check-bit-slice`, `make check-bit-slice-fault`
(passes only if the bit-slice check fails on a scripted fault copy),
`make clock-figures`,
`make scan-sim`, `make four-state`, `make picture`,
`make routed-picture`. The checks take `CHECK_ODB=6_final.odb` (and
`CHECK_SPEF`) or `SCAN_ODB=6_final.odb` to read the routed database.
