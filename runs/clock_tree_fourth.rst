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

Hold is not closed. Without a setup margin the repair inserted 239 hold buffers, took the fast corner's hold TNS
from -83,319 to -11,890 ps and stopped (RSZ-0064), and took setup from +50.9 to +1.0 ps. The 2,062 endpoints of its
first line are those below the 10 ps hold margin before the repair, not after it.

Read again after the repair (``report_checks -corner fast``), the two-corner session has 281 failing hold endpoints
at the fast corner and one at the slow corner; a session with the fast corner alone has 157. They fall in three
classes:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
     - cause
   * - schedule macros' write data
     - 127
     - -98.1
     - a shift path: scan_clk reaches the cfg registers through the cfg multiplexer alone (186 ps at the fast corner)
       and the macro after the tx controller, root gate and tree (337 ps)
   * - host transmit inputs into ``u_tx.u_host.beat_data``
     - 125
     - -21.5
     - zero minimum input delay at port registers 81 ps later than the reference register at the fast corner
   * - cfg registers into tx registers (``load_address``, ``credit``) and three chain inputs
     - 29
     - -123.1
     - scan_clk early at cfg as above; the chain inputs carry the flow's 120 ps of extra input hold margin

The difference between 281 and 157 is the host transmit inputs, which fail only in the two-corner session. Their
input delay refers to the register that ``at_mean_arrival`` finds nearest the mean at every loaded corner; with both
corners that is ``u_tx.u_encoder.flit_buffer[1012]``, 206.4 ps at the fast corner against a fast mean of 257.9 ps.
The register chosen with the fast corner alone, as the sign-off reads it, was not printed. An earlier reading of this
record compared the 2,062 endpoints before the repair with the 157 after it, and took the difference for a fault of
two-corner timing; that was wrong.

Scan clock lines and balance
----------------------------

The first and third classes are shift paths from cfg into tx, and their cause is the scan clock. The port buffer of
``scan_clk`` drove the two controllers' scan gates and the cfg multiplexer over one unbuffered net (204 um to the tx
controller, 322 um to the rx one), and the cfg registers take scan_clk without a controller or a deep tree. The tree
stage (``flow/cts_finish.tcl``) now gives each of the three loads its own line of SLVT repeaters, one every 60 um, and
then delays the multiplexer's scan clock input with BUFx4 buffers until the cfg mean meets the tx mean. The trial ran
these steps on the repaired database of the second trial above, in a session of its own with both corners (the
balance loop then added buffers one at a time from none; the flow now puts half of the fast offset in at once):

.. code-block:: text

   [INFO FLW-0977] scan_clk at cfg against tx: -124.0 ps slow, -142.3 ps fast    (no lines, first try)
   [INFO FLW-0978] scan_clk at cfg against tx after 9 buffers: +88.8 ps slow, -4.3 ps fast
   [INFO FLW-0977] scan_clk at cfg against tx: -117.9 ps slow, -117.6 ps fast    (with the lines)
   [INFO FLW-0978] scan_clk at cfg against tx after 6 buffers: +22.3 ps slow, -28.7 ps fast

Without the lines a chain that balanced the fast corner left cfg 88.8 ps late at the slow one, because the wire
that it had to match scales less between corners than the chain's cells, and 119 tx-to-cfg endpoints then failed
hold at the slow corner. With the lines both offsets stay within 30 ps. Failing hold endpoints after the two steps,
with no further repair:

.. list-table::
   :header-rows: 1

   * - class
     - fast, before
     - fast, after
     - slow, before
     - slow, after
   * - schedule macros' write data
     - 127
     - 0
     - 0
     - 0
   * - host transmit inputs
     - 125
     - 125
     - 0
     - 0
   * - cfg registers into tx registers
     - 26
     - 0
     - 0
     - 0
   * - scan inputs (SI of a chain's first flop)
     - 3
     - 5
     - 1
     - 3

The remaining scan input misses (-115.1 ps at the fast corner) carry the flow's 120 ps of extra input hold margin,
which was there for cfg's early scan clock; ``constraints/flow.sdc`` now asks for 40 ps. The host transmit inputs are
left to the hold repair (three to four buffers each). These steps were tried on a database only; the tree stage has
not yet run with them, and no build includes them.

The root gate in these paths (27.6 and 30.0 ps) is gone from the RTL since 8717cea, whose controller OR drives the
tree directly (the plan's *Insertion budget* estimates the OR's own delay at that load). That would leave about 380
and 372 ps, still 20 to 30 ps above the limit, before extraction, which on the routed rebuild added 10 ps to the
transmit and 4 ps to the receive insertion. None of the three attempts has yet been built on the present RTL and
routed.
