===========================================
Fenced placement and the clock tree again
===========================================

The routed blocks missed the insertion limit (415.1 and 443.2 ps against 350 ps at the slow corner) and the scripted
tree of the receive clock ran 209 um back west from its root to link monitor registers that placement had pulled
toward the crossings. We changed the floorplan and the tree together and judged them after the tree and its repair,
with placement parasitics. Both trials ran on the netlist of the clean rebuild at 16c1805, so the root gate that the
RTL has since merged into the controller is still in these paths. No trial was routed, so no figure here is an
extracted one.

What changed
============

* Placement: receive cells and cfg cells are fenced into their bands for global placement and released after it
  (``flow/domain_fences.tcl``). The bands share the free area by cell area, so the receive band is 107.0 um wide
  instead of 75.8 um, and its fence holds 6,085 um2 of cells in 17,628 um2 (35%).
* Pins: ``clk_tx`` and ``clk_rx`` moved to the middle of the west edge, level with their roots.
* Ports and test controls: the flow buffers every port itself after global placement, scan ports included, and
  builds the ``scan_en`` tree (760 buffers) before it. Left to repair, the 16,406-pin ``scan_en`` net stalled the
  repair inside timing-driven placement for over 20 minutes (three attempts stopped). With the tree the same step
  took about 2 minutes.
* Roots: each fast root sits at the centre of its registers, the transmit root too (136.1, 91.0 um, moved off the
  history row to its nearest free rows).
* Trunk (first trial): ``BUFx16f`` SLVT every 90 um on five-track M7, against every 60 um on three tracks.
* Tree (first trial): four groups at the first level and eight below, with LVT buffers below the first level; port
  registers and macros hung one level higher than the other sinks.
* Chains: after the tree, each chain visits its flops leaf net by leaf net (``flow/scan_restitch.tcl``); 2,625 links
  now join different leaf nets.
* The cfg delay chain is SLVT and sized at both corners.

``placement.png`` in this folder shows the fenced placement, with flops and clock gates coloured by unit: the receive
units fill the receive band, and the crossings' registers (blue) stand at the boundary between the transmit and
receive bands and beside the cfg strip.

First trial
===========

.. code-block:: text

   [INFO FLW-0965] clk_tx trunk: 2 buffers over 145.2 um
   [INFO FLW-0965] clk_rx trunk: 3 buffers over 273.5 um
   [INFO FLW-0976] cfg against tx less 10 ps after 5 buffers: +19.4 ps slow, -31.0 ps fast
   REPAIR legal    slow setup WNS     50.1 ps TNS        0.0 ps hold WNS    -49.8 ps TNS      -53.2 ps
   REPAIR legal    fast setup WNS    166.4 ps TNS        0.0 ps hold WNS   -109.1 ps TNS   -12005.2 ps
   CLOCK clk_tx  slow registers  7507  insertion  423.8 ps  earliest  329.6 ps  mean  385.4 ps  skew  94.2 ps
   CLOCK clk_rx  slow registers  8177  insertion  417.6 ps  earliest  360.0 ps  mean  384.8 ps  skew  57.6 ps
   PAIR    cfg/tx  slow registers  8231  skew  94.2 ps
   PAIR    cfg/tx  fast registers  8231  skew  89.5 ps

The latest paths at the slow corner split as follows (ps, each cell with the wire ahead of it):

===============================  ===============  ===============
part                             clk_tx           clk_rx
===============================  ===============  ===============
pin and trunk                    72.6 (2 stages)  114.8 (3 stages)
controller gate and OR           67.0             83.2
root gate                        27.6             30.0
tree, first level                68.6             37.9
tree, repeater and lower levels  145.2            117.5
leaf gate and its wire           42.8             34.2
total                            423.8            417.6
===============================  ===============  ===============

The receive path is 21.4 ps shorter than on the rebuild at this stage (439.0 ps), since its tree no longer reaches
back west. The transmit path is 18.7 ps longer (405.1 ps). The cause is the tree, not the trunk: the transmit
first-level buffer drove twelve loads and 79 fF (68.6 ps, 68.7 ps of output slew, so the repeater after it took
69.6 ps), and a second-level receive buffer drove 22 sinks and 70 fF (71.8 ps). Eight groups a level put more load on
each buffer than the level saved, and the port registers and macro buffers hung a level higher added to the upper
nets. The 90 um trunk stages took 41 to 47 ps, 0.5 ps/um, no better than the routed 60 um stages (0.47 ps/um), since
placement parasitics do not see the wider wire. The history macros now arrive 32 to 92 ps ahead of the transmit mean
instead of up to 123 ps after it, and the event log's read clock 200 ps after the cfg mean, because its buffer hangs
on the cfg root 313 um away.

Setup closed past the flow's margin with 18 buffers (+50.1 ps at the slow corner, against -48.1 ps on the rebuild at
this stage). Hold repair stopped after 34 buffers with 2,139 endpoints failing (RSZ-0064), because with a setup margin
of 50 ps nearly every hold fix would have taken a path below it. The repair step now repairs hold with no setup margin.
The transmit skew (94.2 ps) and the cfg/tx pair (94.2 and 89.5 ps) miss 80 ps.
