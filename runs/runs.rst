Runs
====

Every run is of the full design, at ``LANES`` = 4 up to r05 and at 3 from
r06, at SS with 5% derates and 30 ps of setup uncertainty. Slack before the
clock tree is with ideal clocks and placement parasitics, after the tree with
placement parasitics, and after routing the sign-off command's, with
extracted parasitics. A dash means that the stage was not reached.

=====  =============  ============  ========  ==========  ========  =========  =====  ======  ==========================
run    stage          cells         WNS (ps)  TNS (ps)    hold      overflow   DRC    area    record
=====  =============  ============  ========  ==========  ========  =========  =====  ======  ==========================
r01    placement      72,921 inst.  +78       0           -15.9     --         --     14,121  r01_first_placement.rst
r02    global place   failed        --        --          --        --         --     --      r02_regions.rst
r03    placement      68,101        +78       0           -15.9     --         --     14,121  below
r04    placement      66,867        +89       0           -11.7     --         --     13,948  below
r05    global route   --            +76.4     0           +2.4      0          --     --      r05_clock_tree_trial.rst
r06    placement      57,575        +93.3     0           -14.0     --         --     11,721  r06_three_lanes.rst
r07    GDS, sign-off  64,134        +0.5      0           +0.2      0          194    12,264  r07_first_routed.rst
r08    global route   --            +23.8     0           +4.8      0          --     --      r08_band_blockage.rst
r09    GDS, sign-off  64,039        +25.9     0           -2.6      0          0      12,257  r09_clean_signoff.rst
r10    GDS, timing    64,134        +17.9     0           +0.9      0          --     12,264  r10_vt_eco.rst
r11    GDS, sign-off  64,039        +25.9     0           +0.4      0          0      12,257  r11_eco_signoff.rst
r12    analysis       --            --        --          --        --         --     --      r12_ir_figures.rst
r13    global route   64,722        --        --          +8.0      0          --     --      r13_tree_hold_trial.rst
r14    GDS, sign-off  65,843        +7.3      0           +0.8      0          0      12,345  r14_closing_run.rst
r15    floorplan      --            --        --          --        --         --     --      r15_rtl_match.rst
r16    floorplan      --            --        --          --        --         --     --      r16_rtl_duplicate_bit.rst
r17    GDS, sign-off  65,645        +8.6      0           +1.3      0          0      12,331  r17_closing_run.rst
r18    GDS, sign-off  65,553        +17.0     0           +2.1      0          0      12,324  r18_closing_run.rst
r19    ECO, sign-off  65,553        +17.0     0           +2.1      0          0      12,324  r19_eco_signoff.rst
r20    GDS, sign-off  65,553        +17.0     0           +2.1      0          0      12,324  r20_closing_run.rst
r21    placement      58,220        +69.9     0           -19.7     --         --     11,726  r21_fifo_register_file.rst
r22    GDS, sign-off  63,453        +9.4      0           +4.7      0          0      12,196  r22_closing_run.rst
r23    GDS, sign-off  63,453        +9.4      0           +4.7      0          0      12,196  r23_closing_run.rst
r24    analysis       --            --        --          --        --         --     --      r24_pointer_loop.rst
r25    GDS, sign-off  72,896        +22.9     0           -1.9      0          0      --      r25_four_lane_first_pass.rst
r26    GDS, sign-off  63,453        +9.4      0           +4.7      0          0      12,196  r26_release_build.rst
r27    floorplan      --            --        --          --        --         --     --      r27_four_lane_rtl_match.rst
r28    floorplan      --            --        --          --        --         --     --      r28_four_lane_rtl_pairing.rst
r29    GDS, sign-off  63,453        +9.4      0           +4.7      0          0      12,196  r29_release_build.rst
r30    GDS, sign-off  72,896        +22.9     0           -1.9      0          0      14,456  r30_four_lane_clean_pass.rst
r31    GDS, sign-off  62,899        +18.8     0           +3.0      0          0      12,170  r31_three_lane_cleaned_rtl.rst
r32    GDS, sign-off  71,749        +11.1     0           +3.9      0          0      14,381  r32_four_lane_closure_trial.rst
r33    fill stage     --            --        --          --        0          --     --      r33_three_lane_region_trials.rst
r34    placement      --            --        --          --        --         --     --      r34_three_lane_corner_blockage.rst
r35    GDS, sign-off  72,177        +35.5     0           +0.9      0          1      14,399  r35_four_lane_closure_run.rst
r36    fill stage     --            --        --          --        0          --     --      r36_three_lane_route_eco.rst
r37    GDS, sign-off  72,416        +28.7     0           +0.8      0          0      14,419  r37_four_lane_signed_off.rst
r38    GDS, sign-off  63,492        +22.7     0           +2.8      0          0      12,212  r38_three_lane_closed_again.rst
r39    GDS, sign-off  63,492        +22.7     0           +2.8      0          0      12,212  r39_release_three_lane.rst
r40    GDS, sign-off  72,416        +28.7     0           +0.8      0          0      14,419  r40_release_four_lane.rst
r41    analysis       --            --        --          --        --         --     --      r41_ir_nodes.rst
r42    analysis       --            --        --          --        --         --     --      r42_grid_trial.rst
r43    analysis       --            --        --          --        --         --     --      r43_views_check_release_1_1.rst
r44    GDS, sign-off  67,180        +10.2     0           +8.6      0          0      12,481  r44_three_lane_release_flow.rst
r45    GDS, sign-off  76,487        +25.4     0           +10.9     0          0      14,715  r45_four_lane_release_flow.rst
r46    fill stage     --            --        --          --        --         325    --      r46_route_eco_trial.rst
r47    GDS, sign-off  67,180        +10.2     0           +8.6      0          0      12,481  r47_clean_runs_views_miss.rst
r48    GDS, sign-off  76,487        +25.4     0           +10.9     0          0      14,715  r47_clean_runs_views_miss.rst
r49    GDS, sign-off  67,180        +10.2     0           +8.6      0          0      12,481  r49_release_three_lane.rst
r50    GDS, sign-off  76,487        +25.4     0           +10.9     0          0      14,715  r50_release_four_lane.rst
r51    fill stage     --            --        --          +4.9      --         0      --      r51_route_eco_full_reroute.rst
r52    analysis       --            --        --          --        --         --     --      r52_power_breakdown.rst
r53    tree stage     --            +41.9     0           +7.2      --         --     --      r53_tree_and_chain_trials.rst
r54    GDS, sign-off  64,097        +24.9     0           +9.0      0          0      12,152  r54_three_lane_settled_tree.rst
r55    detailed route --            +18.9     --          -1.2      0          0      --      r55_four_lane_settled_tree.rst
r56    analysis       --            -31.4     --          --        --         --     --      r56_pointer_loop_routed.rst
r57    RTL bench      --            --        --          --        --         --     --      r57_ring_status_after_reset.rst
r58    GDS, sign-off  66,997        +32.5     0           +9.3      0          0      12,468  r58_three_lane_ring_fix.rst
r59    GDS, sign-off  76,531        +25.2     0           +10.5     0          0      14,712  r59_four_lane_ring_fix.rst
r60    GDS, sign-off  66,997        +32.5     0           +9.3      0          0      12,468  r60_release_three_lane.rst
r61    GDS, sign-off  76,531        +25.2     0           +10.5     0          0      14,712  r61_release_four_lane.rst
=====  =============  ============  ========  ==========  ========  =========  =====  ======  ==========================

Area is the standard-cell and macro area in um2 that the flow reports after
detailed placement, and for the routed runs the sign-off command's cell and
macro area (r10 ran only the timing checks and keeps r07's). The DRC count from r07 on is the markers of the rules that stock blocks
do not break, in the 52 windows of 260 that the deck ran on. Hold before the
clock tree is not a sign-off figure, and is listed only to show where the
SRAM inputs will need hold buffers.

r03 is the CI flow (``make ci``) from a clean checkout of commit 7bdc19d, with
r01's settings and the region fences taken out. It repeated r01's placement
exactly (the same worst slack, area and database), which shows that a run at
four threads repeats. Synthesis gave 71,644 cells. After placement there were
68,101 cells (taps and macros aside), 12.8% of them SLVT, and the starting
utilization was 52.8%. ``signoff run --early`` passed lock, placement,
exceptions, constrained and sdc. The floorplan check passed with its two
region items open, and the bit-slice check found all 1,238 scripted registers
(nine columns) on their sites. The whole CI run took about 42 minutes. The placed database of r01 and r03
still had 677 slew violations, all on constant logic (a tied inverter with
113 loads inside a unit).

r04 was a trial outside CI, with two settings that are not committed: Yosys
optimises constants across unit boundaries (``SYNTH_OPT_HIER = 1``), and the
outline is recomputed to 472 rows (core 203.904 x 127.44 um, 54.0%). Synthesis
gave 69,640 cells, and placement 66,867 cells with 14.1% SLVT, no slew,
capacitance or fanout violations, +89 ps worst setup slack and -11.7 ps hold
before the tree. Its last routability pass left an overflow of 8.42. The
settings are to be committed after a CI run of their own.

The CI flow from a clean checkout of commit 32ceafe (three lanes) took 21 min
37 s. Its function checks passed (bench 12 of 12, coverage 99.4% of lines and
99.1% of branches, mutants 29 of 30 and 19 of 20), and its placement repeated
r06's exactly: the floorplan check counted the same 8,703 and 2,568 cells in
its two open region items.

The CI flow from a clean checkout of commit 845eff9, with the scan_out output
buffers and the grid's M7 straps, passed in 26 min 15 s. Its placement has
8,696 and 2,566 cells in the two open region items, and the floorplan check
now lists M7 among the supply layers.

The CI flow from a clean checkout of commit b1eb336, which runs the function
checks beside the flow to global placement, passed in 22 min 4 s, against
26 min 15 s in series. The function checks took about 5 minutes of it. The
same flow from commit 3f361a0 passed in 21 min 52 s, and from commit 975dd55
in 24 min 54 s while r11's sign-off run shared the machine.

r12 is no run of the flow: it reproduces the flow's and sign-off's IR figures
on r11's database. r13 took r09's placement through the new tree and hold
settings to global route (its cells are after the tree, its hold the
route-stage repair's margin). r14 is ``make signoff`` from a clean checkout
of 72ce154, which failed one sign-off check (``rtl``). r15 is no run of the
flow past the floorplan: it repeats that check on the floorplan's netlist of
the current RTL, of the RTL before the case 6 change, and of two netlists
with one use each of the change's new register. r16 repeats it on the RTL
without the duplicate bit of ``value_width_triple`` (1e737ef), which passes.
r17 is ``make signoff`` from a clean checkout of 1e737ef, which failed one
sign-off check (``clocks``, a leaf that two SRAMs had joined).
r18 is ``make signoff`` from a clean checkout of 5c90a12, which failed one
sign-off check (``electrical``, a hold buffer swapped onto a long net).
r19 takes r18's routed database through the corrected ECO of 4fe775a and
everything after it, and passed sign-off; it is not a clean run.
r20 is ``make signoff`` from a clean checkout of 15725e9, which passed
sign-off and every project check, with the result FIFO's region item open.
r21 is a series of placement trials for that item; its row gives trial G1,
which the flow took up in 5798b12 (its area is the flow's after detailed
placement, its cells are the placed cells without taps and macros).
r22 is ``make signoff`` from a clean checkout of 5798b12, which failed only
the record check (the committed figures were r11's); the record was renewed
from its build, and the sign-off command passed on it.
r23 is ``make signoff`` from a clean checkout of 22acb71, which passed
sign-off and every project check, and repeated r22; it is the closing run,
and ``signoff run --release`` passed on its build.
r24 is no run of the flow: it times the aligner's pointer loop on r23's
databases after the tree, at global route and at sign-off.
r25 is the four-lane derivative's first full pass, ``bugle_spmv4`` from its
first synthesis to sign-off, run stage by stage in the working build; its
row gives the sign-off command's figures (its area was not taken from the
report), and its record holds the floorplan trials.
r26 is ``make signoff`` of the three-lane macro from a clean checkout of
3fe3494, which passed sign-off with its databases byte-identical to release
1.0's.
r27 and r28 repeat the four-lane ``rtl`` check on the floorplan netlist, of
r25's RTL and of two trial RTL changes that were not committed.
r29 is ``make signoff`` of the three-lane macro from a clean checkout of
54f8f48 on a new machine, which passed sign-off with release 1.0's figures.
r30 is ``make spmv4-signoff`` of the derivative from a clean checkout of
54f8f48, which repeated r25 (the same placed database and sign-off figures);
its area is the sign-off command's, 10,243.0 um2 of cells and 4,213.4 um2 of
SRAMs.

r31 is ``make signoff`` of the three-lane macro from a clean checkout of
e9c57b9, the cleaned RTL, with release 1.0's flow; its area is the sign-off
command's, cells and macros. r32 is ``make spmv4-signoff`` of the derivative
at 9364afc, moved there from a50ec18 before global routing; its hold column
is sign-off's, and the flow read +0.7 ps. r33 places the three-lane macro
again from r31's netlist in two region trials and routes the first, whose
route ECO was stopped in the fill stage (the flow read -26.3 ps setup and
-4.9 ps hold there). r34 places the three-lane macro with the corner top
blockage and stops at placement. r35 is ``make spmv4-signoff`` of 943a288
from the floorplan on, in r32's checkout, not a clean run.
r36 is ``make signoff`` of the three-lane macro at a0f94e0 in the working
build, which stopped in the fill stage's route ECO, and two trials of that
ECO on its routed database; its overflow column is global route's. r37 is
``make spmv4-signoff`` of a0f94e0 in the working build, not a clean run (its
detailed route ran twice); its area is the sign-off command's, cells and
macros.
r38 is ``make signoff`` of the three-lane macro with the flow of 2a620f6 in
the working build, not a clean run; its area is the sign-off command's.
r39 and r40 are the clean ``make signoff`` and ``make spmv4-signoff`` of
3e6750d, tag ``v1.1``, each followed by ``signoff run --release`` on its
build; the record check finds them equal to r38 and r37 in every recorded
figure, and their areas are the sign-off command's. r41 runs the final report's IR analysis again on the
routed databases of r39 and r40 to place each rail's worst node, and r42
builds their grid again with M5 straps every 2.7 um for the same analysis.
r43 runs the views check against flat timing on the release 1.1 builds.
r44 and r45 are ``make finish`` of both macros at 3885ff3 in a working
checkout, not clean runs, with the views of release 1.2 written on them; their
areas are the sign-off command's. r46 is the route ECO trial on r44's routed
database, stopped in its detailed route; its DRC column is the router's count.
r47 and r48 are the clean ``make signoff`` and ``make spmv4-signoff`` of
c46d533: both ``SIGNOFF PASS`` and equal to r44 and r45 in every recorded
figure, but r47's views check failed in ``shift`` at SS by 0.48 ps, so
c46d533 was not released; their areas are the sign-off command's.
r49 and r50 are the clean ``make signoff`` and ``make spmv4-signoff`` of
f117340, tag ``v1.2``, each followed by ``signoff run --release`` on its
build; they equal r47 and r48 in every recorded figure, and their areas are
the sign-off command's.
r51 is the route ECO trial after release 1.2 on r44's routed database, with
every net routed again; its hold is the flow's own (16 ps uncertainty), and
its DRC column the router's count.
r58 is ``make signoff`` of the three-lane macro at a954135 in a working
checkout, whose ECO and final stages ran again with the swap ECO of 3b8e24e;
its area is the sign-off command's, and the views and recorded figures of
release 1.2.1 were written from it. r59 is ``make spmv4-signoff`` in the same
checkout, whose route ECO placed one delay cell and routed the block again;
the four-lane views and recorded figures of release 1.2.1 come from it.
r60 is the clean ``make signoff`` of 3babeb9, tag ``v1.2.1``, followed by
``signoff run --release`` on its build; its checkout was made at 153773b and
moved to 3babeb9 during its detailed route, before any step that reads what
the two commits hold differently. It equals r58 in every recorded figure.
r61 is the clean ``make spmv4-signoff`` of 3babeb9 from the same checkout,
followed by ``signoff run --release``; it equals r59 in every recorded
figure.

The CI flow from a clean checkout of 72ce154 failed at the lock check in
19 min 23 s, because the trial folder held a stale copy of the locked limits
beside the clone. Its function checks and placement otherwise passed. It was
not run again.

r52 splits the power of the release 1.2 builds (r49, r50) at the workload by
group, splits the clock into tree cells, clock wires and sink clock pins, and
lists the register banks by clock-pin power with how often each changes and
how often its enable is low. It is the baseline of release 1.3.

r53 takes the release 1.2 placements through the tree stage again with
BUFx6f leaves, chains stitched by clock leaf, the pointer copies' column and
clocks, leaf sizing and an own clock driver for each SRAM, and judges them by
power, hold buffers, setup and the clock figures on the tree's global route.
Its row gives the three-lane trial t13 at the tree stage.

r54 and r55 are the first routed runs of the release 1.3 tree (4a33bd5).
r54 passed every project check and every sign-off check but ``rebuilt`` and
``record``, whose committed views and figures are release 1.2's. r55's row
gives the flow's own figures of its routed database before the fill stage's
route ECO, which the end of the session stopped. r56 reads the pointer loop
before the swap ECO on r49 and r54, and its row gives r54's figure; its
trial t14 reached global route only.
