r41: where the flow's own IR analysis peaks in the release 1.1 builds
======================================================================

Run r41 is ``make ir-nodes`` and ``make spmv4-ir-nodes`` (``flow/ir_nodes.tcl``)
on the routed databases of r39 and r40, the clean runs of release 1.1. The
script runs the final report's static analysis again (slow corner, 0.63 V,
vectorless activity, every M9 strap a source, M8 and M9 resistance from
``flow/layer_rc.tcl``), writes each rail's voltage at every cell terminal,
and names the worst terminal and the cells and SRAMs within 3 um of it. It
repeats the final report's totals exactly (3.12% and 3.09% in r39, 2.63%
and 2.63% in r40). This is not the sign-off command's ``ir`` check, which
uses the bench's workload at the typical corner (0.94% and 1.02%).

=============  ====  =================  =====================  ==========================
macro          rail  flow's worst drop  where                  around it (3 um)
=============  ====  =================  =====================  ==========================
bugle_spmv     VDD   19.64 mV, 3.12%    x 41.85, y 107.73 um   97 cells, 443.9 uW; lane 0's
                                                               dictionary SRAM
bugle_spmv     VSS   19.46 mV, 3.09%    x 42.47, y 107.46 um   112 cells, 470.4 uW; lane 0's
                                                               dictionary SRAM
bugle_spmv4    VDD   16.60 mV, 2.63%    x 16.71, y 108.27 um   191 cells, 1,115.6 uW; no SRAM
bugle_spmv4    VSS   16.56 mV, 2.63%    x 15.53, y 108.54 um   191 cells, 1,266.4 uW; no SRAM
=============  ====  =================  =====================  ==========================

- Three lanes: both rails peak in lane 0's channel in the north row, 1.3 to
  1.9 um east of its dictionary (placed at x 32.184, the channel 10 um wide
  up to the x window at x 50.544), 11 um below the core's north edge. The
  cells there are lane 0's multiplier (XOR2x2 and XNOR2x2 of its partial
  products, up to 27.5 uW each at vectorless activity) and a leaf buffer of
  the ``clk`` tree (``clkbuf_leaf_220_clk_regs``, 18.0 uW). The corner
  blockage of r34 keeps lane 0's multiplier inside its row segment, which
  holds this channel, so its hottest cells now stand on rails that the SRAM
  halos leave with one or two M2 to M5 stacks (integration notes, `Static
  drop at three and four lanes`). The sign-off command's worst VDD node of
  r39 is in the same channel (``clkbuf_leaf_219_clk_regs`` at x 42.2,
  y 113.1 um).
- Four lanes: both rails peak in the west strip, in lane 0's multiplier
  (XNOR2x2 SLVT cells up to 68.8 uW each), with no SRAM within 3 um. There
  the rails cross a core M5 strap every 5.4 um, so more than twice the
  current around the node gives a lower drop than the three-lane channel.
- In r29 (release 1.0's layout) the three-lane figures were 2.68% and 2.78%,
  with the worst nodes also among lane 0's multiplier cells. The rise to
  3.12% fits the multiplier's move into its segment (r34), but the layouts
  between r29 and r38 were not analysed, so that is not shown. The flow's
  figure is over the specification's 3% per rail at vectorless SS power; the
  sign-off figure, with the workload, is 0.94%. No grid change was tried:
  more M5 in the SRAM channels, as record r12 and the integration notes
  propose, would change the grid of a released layout.
