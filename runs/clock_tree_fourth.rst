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

Second trial
============

The second trial kept the floorplan, the pins and the placement of the first, and changed the tree after the first
trial's split: four groups a level throughout with ``BUFx16f`` SLVT buffers at every level, at most 16 sinks on a leaf
net, no sinks hung a level higher than the rest, and trunk stations every 60 um again (the wide wire kept). Hold is
repaired with no setup margin.

.. code-block:: text

   [INFO FLW-0965] clk_tx trunk: 3 buffers over 145.2 um
   [INFO FLW-0965] clk_rx trunk: 5 buffers over 273.5 um
   [INFO FLW-0966] 271 tree buffers
   [INFO FLW-0976] cfg against tx less 10 ps after 5 buffers: +21.7 ps slow, -26.7 ps fast
   [INFO FLW-0953] 2511 chain links between leaf nets

===============================  ===============  ===============
part (slow corner, after the     clk_tx           clk_rx
tree, before repair)
===============================  ===============  ===============
pin and trunk                    84.8 (3 stages)  151.1 (5 stages)
controller gate and OR           63.7             59.4
root gate                        27.6             30.0
tree, first level                57.1             33.4
tree, repeater and lower levels  140.5            76.3
leaf gate and its wire           33.8             52.1
total                            407.5            402.4
===============================  ===============  ===============

Against the rebuild at the same stage (405.1 and 439.0 ps) the receive path is 36.6 ps shorter and the transmit path
about the same. The receive tree now has three light levels (33 to 42 ps each) inside its band. The transmit path
still loses 115 ps between the root and its second level: its first-level buffer stands halfway to the centre of a
quarter of the transmit registers, which reach from the schedule macros in the cfg band to the receive boundary, and
the wire to the repeater after it took 58 ps. The trunks run at 0.5 ps/um with placement parasitics.

After the repair step the flow's clock report gives:

.. code-block:: text

   CLOCK clk_tx  slow registers  7507  insertion  407.5 ps  earliest  352.3 ps  mean  373.7 ps  skew  55.2 ps
   CLOCK clk_rx  slow registers  8177  insertion  402.4 ps  earliest  348.6 ps  mean  381.6 ps  skew  53.8 ps
   PAIR    cfg/tx  slow registers  8231  skew  58.5 ps
   CLOCK clk_tx  fast registers  7507  insertion  287.7 ps  earliest  224.0 ps  mean  257.9 ps  skew  63.7 ps
   CLOCK clk_rx  fast registers  8177  insertion  276.8 ps  earliest  236.1 ps  mean  259.6 ps  skew  40.6 ps
   PAIR    cfg/tx  fast registers  8231  skew  92.3 ps
   REPAIR legal    slow setup WNS      1.0 ps TNS        0.0 ps hold WNS    -59.0 ps TNS      -59.0 ps
   REPAIR legal    fast setup WNS    156.1 ps TNS        0.0 ps hold WNS   -123.1 ps TNS   -10947.6 ps

Skew meets 80 ps in both domains at both corners, and the cfg/tx pair meets it at the slow corner (58.5 ps, against
70.2 ps on the rebuild at this stage) but not at the fast one (92.3 ps): the cfg chain still leaves cfg 26.7 ps ahead
of its target there. The history macros arrive 49 to 85 ps ahead of the transmit mean at the slow corner, and the
event log's read clock 209 ps after the cfg mean; the flow now puts repeaters on the way to such a far macro (not yet
run).

Hold is not closed. Without a setup margin the repair inserted 239 hold buffers for 2,062 failing endpoints and
stopped (RSZ-0064), and took setup from +50.9 to +1.0 ps. Read at the fast corner alone, in a session of its own, the
repaired database has 157 failing hold endpoints, not about 2,000: the worst at a chain link in the injector
(-109.6 ps, a link between leaf nets) and at the schedule macro's write data (-98.1 ps, cfg registers launching early
at the fast corner into a macro clocked ahead of the tx mean). Most of what the two-corner session reports at the
fast corner does not appear with one corner loaded, as the sign-off reads it, so the repair chases misses that
sign-off does not see. Repairing hold one corner at a time is the next step.

The root gate in these paths (27.6 and 30.0 ps) is gone from the RTL since 8717cea, whose controller OR drives the
tree directly (the plan's *Insertion budget* estimates the OR's own delay at that load). That would leave about 380
and 372 ps, still 20 to 30 ps above the limit, before extraction, which on the routed rebuild added 10 ps to the
transmit and 4 ps to the receive insertion. None of the three attempts has yet been built on the present RTL and
routed.
