r36: the three-lane macro's route ECO, found and fixed in part
==============================================================

Run r36 is ``make signoff`` of ``bugle_spmv`` at a0f94e0 (the SRAM clock
pins at 28 ps of hold uncertainty in the flow, 18 ps over sign-off's) in the
working build, from synthesis on, and two trials of the post-route hold ECO
on its routed database. Detailed routing took 55 min 20 s on twelve threads
(23.6 GB) and ended with no violation. No sign-off ran on it: the fill stage
did not finish.

Placement and routing
---------------------

After the clock tree the flow read +40.3 ps setup and +7.4 ps hold (with
its margins); global routing had no overflow (17.1% of the tracks used) and
its repair put 97 hold buffers in. Extraction of the routed database read
-38.7 ps setup (the aligner's pointer loop into ``window_q``, which the swap
ECO takes afterwards, as in r31) and -4.1 ps hold, all at SRAM write-data
pins of lane 2::

    HOLD -4.1 u_lane[2].u_gather/u_dict/u_macro/wd_in[8]  from u_load/write_data[72]
    HOLD -4.1 u_lane[2].u_gather/u_dict/u_macro/wd_in[23] from u_load/write_data[87]
    HOLD -1.2 u_lane[2].u_gather/u_xwin/u_macro/wd_in[8]  from u_load/write_data[72]
    HOLD -0.5 u_lane[2].u_gather/u_xwin/u_macro/wd_in[23] from u_load/write_data[87]
    HOLD -0.2 u_lane[2].u_gather/u_xwin/u_macro/wd_in[56] from u_load/write_data[120]

Each path ends in a BUFx2 that drives both SRAMs of the lane (12.9 fF) and
meets a clock 41 ps later than its launch (194.9 ps at the SRAM's clock pin
at FF). The global-route repair had met these pins against the 28 ps margin
plus HOLD_SLACK_MARGIN (8 ps), so routing took 12.1 ps from them. The 10 ps
more margin of a0f94e0 moved the result from r31's -2.5 ps to -4.1 ps: the
margin that the flow judges its own hold against is also what its repair
aims at, so raising it alone cannot take the miss.

Why the route ECO rerouted the whole block
------------------------------------------

The fill stage's ECO put five delay cells in and legalized them (8.2 um of
displacement), and its detailed route read 1,052,598 violations at 60% of
its first pass (25.5 GB), as in r33. It was stopped. Two causes were found:

- The ECO extracted the database in its own session before routing.
  ``extract_parasitics`` re-encodes the wires of the database it reads and
  drops the router's patch shapes, as the swap ECO's notes say. A
  trial with the extraction made in a session of its own
  (``flow/route_eco_spef.tcl``) and read back as SPEF gave the same slack
  figures; the trial with both fixes below was stopped for memory before
  its first pass ended, and the fill stage's own run then showed the
  result.
- The global router writes a guide for every net, and the detailed router
  assigns tracks along every guide, also for nets that keep their wires
  (273,106 vertical track wires). Clearing the guides of every net that
  keeps its wires left 8 nets to route (52 track wires).

With both, the fill stage's detailed route read 349 violations after its
first pass (198 M1 and 146 M2 metal spacing, 3 end-of-line, 2 shorts) and
344 after its second, on 12 threads at about 22 GB and 10 min a pass: the
first three passes leave every routed net alone, so what the new cells
meet cannot be mended there. In the third pass the router stopped::

    [ERROR DRT-1231] Pin u_ring/row_count_q\[14\]$_SDFF_PP0_/SE does not have access point

a pin of a net that the ECO did not touch. The stage failed after 26 min
43 s. A probe of the same ECO was running beside the derivative's detailed
route and took the machine's memory: the derivative's route was killed
(signal 9) and run again, and the probe was stopped.

What stays
----------

- ``flow/route_eco.tcl`` extracts in a session of its own and clears the
  guides of routed nets. Its route is still not shown to end clean: the
  spacing violations around the new cells and the pin without an access
  point stay open. The wires of nets beside the new cells, and of any pin
  that loses its access point, would have to be taken out too.
- The three-lane macro takes the miss at its cause instead: global route's
  repair meets the SRAM clock pins' hold against 36 ps, and the stages after
  it read the flow's 28 ps again (``flow/grt_sram_hold.tcl``), so that the
  12 ps that routing takes leaves the flow's own hold at 0 or better. Run
  r38 is that run.
- An ECO route on this machine needs about 22 GB, as much as a detailed
  route, even for a few nets. It does not run beside another route.
