==================================
Tree stage on the merged root gate
==================================

The first tree stage on the RTL whose controller gate carries the root enable ran inside the `make signoff` of a clean
clone at 70cb1b5 (12 threads), on its own fenced placement. The same placement, its ``3_place.odb`` copied, then went
through the tree stage of 1b254da, which adds the scan clock lines and the cfg scan balance (3 threads beside the
build). Both figures are with placement parasitics, before routing.

Insertion and skew
------------------

.. code-block:: text

   CLOCK clk_tx  slow registers  7513  insertion  341.8 ps  earliest  286.7 ps  mean  313.8 ps  skew  55.1 ps
   CLOCK clk_rx  slow registers  8175  insertion  383.8 ps  earliest  330.1 ps  mean  360.7 ps  skew  53.7 ps
   CLOCK clk_cfg slow registers   724  insertion  331.9 ps  earliest  283.1 ps  mean  318.5 ps  skew  48.8 ps
   PAIR    cfg/tx  slow registers  8237  skew  58.7 ps
   CLOCK clk_tx  fast registers  7513  insertion  241.4 ps  earliest  188.4 ps  mean  216.6 ps  skew  53.0 ps
   CLOCK clk_rx  fast registers  8175  insertion  265.5 ps  earliest  227.2 ps  mean  247.6 ps  skew  38.3 ps
   PAIR    cfg/tx  fast registers  8237  skew  70.3 ps
   [INFO FLW-0976] cfg against tx less 10 ps after 5 buffers: +13.8 ps slow, -14.2 ps fast

The transmit clock meets 350 ps at this stage (341.8 ps, against 407.5 ps in the second trial of *Fenced placement and
the clock tree again*, which still had the root gate), and the receive clock misses by 33.8 ps (402.4 ps in that
trial). Skew meets 80 ps in both domains, and the cfg/tx pair now meets it at both corners (58.7 and 70.3 ps, against
58.5 and 92.3 ps), since the SLVT chain leaves cfg within 15 ps of its target at either corner. The scan clock steps of
1b254da leave these figures unchanged to 0.3 ps. The latest paths split as the plan's *Insertion budget* gives them:
the receive trunk takes 146.1 ps over 274 um in five stages, and the OR drives the tree's first level with a slew of
51.5 ps (rx) and 70.3 ps (tx).

Hold after the repair
---------------------

.. code-block:: text

   70cb1b5  REPAIR legal    slow setup WNS      4.5 ps TNS        0.0 ps hold WNS    -14.6 ps TNS     -123.7 ps
   70cb1b5  REPAIR legal    fast setup WNS    157.3 ps TNS        0.0 ps hold WNS    -95.8 ps TNS    -8543.5 ps
   1b254da  [INFO FLW-0977] scan_clk at cfg against tx: -120.4 ps slow, -98.4 ps fast
   1b254da  [INFO FLW-0978] scan_clk at cfg against tx after 6 buffers: +19.7 ps slow, -9.7 ps fast
   1b254da  REPAIR legal    slow setup WNS     33.7 ps TNS        0.0 ps hold WNS     18.3 ps TNS        0.0 ps
   1b254da  REPAIR legal    fast setup WNS    157.3 ps TNS        0.0 ps hold WNS      9.1 ps TNS        0.0 ps

At 70cb1b5 the hold repair inserted 78 buffers and stopped (RSZ-0064). Of the 145 endpoints still failing at the
fast corner, read again on the repaired database, 127 are the schedule macros' write data, 17 are other paths from
cfg registers into tx registers and one is a scan input, the classes that *Fenced placement and the clock tree again* traced to the scan clock. With
the scan clock lines and balance, the repair met hold at both corners with no RSZ-0064 (1,671 endpoints under the
10 ps margin before it), and kept 33.7 ps of setup slack at the slow corner.

The repair then inserted 7,332 hold buffers. Sorted by what each buffer's chain ends on, as for the rebuild at 16c1805
(13,907 buffers named ``hold*`` in its tree stage's database):

=======================  ==============  ============
class                    rebuild         1b254da
=======================  ==============  ============
port inputs              4,388           5,948
scan chain links         3,414           275
macro inputs             826             250
within a domain          5,277           859
port outputs             2               0
total                    13,907          7,332
area (um2)               1,014           534
=======================  ==============  ============

Chain links fell to a tenth, since the chains are restitched by leaf net after the tree, and macro inputs to a third,
since the macros hang higher in the tree. Port inputs are now 81% of the count, about five BUFx2 for each of the
1,100 or so inputs with a zero minimum delay. Their registers sit at the band edges, late in the tree against the
register that the port budget counts from.

Inverter trunk
--------------

The receive trunk's five BUFx16f stages take 146.1 ps over 274 um, and on the routed trunks the cell took two thirds
of each stage's delay. A buffer is two inverters, so a trunk of INVx13 stages should take less. Two trials on the
same placement (4 threads, tree stage only) replaced the trunk by an even number of INVx13 and, in the second, one
BUFx16f at the controller end:

* First: every stage an inverter. The flow's ``repair_clock_inverters``, which runs after the hook that builds the
  trunk, copied the last inverter to each of the controller's eight clock loads, so the trunk's second-to-last stage
  drove eight copies spread over the controller. clk_tx 405.5 ps, clk_rx 434.6 ps.
* Second: the last stage a BUFx16f, so that no inverter drives a register. clk_tx 356.5 ps and clk_rx 387.3 ps at
  the slow corner, against 341.8 and 383.8 ps with the buffer trunk.

In the second trial the receive trunk's cells took 108.3 ps (12.0, 25.7, 21.8, 27.4 and 21.4 ps), 37.8 ps less than
the buffer trunk, but the pin's stage rose from 4.9 to 37.3 ps, since the pin now drives the INVx13's 7.4 fF input
and its wide wire through the port's driving cell (BUFx4 in the constraints), and the controller's functional gate
took 40.2 ps in place of 31.6 ps behind the last buffer's longer wire. A BUFx16f at the pin as well would keep the
pin's stage at about 5 ps, which leaves about 15 ps of gain on the receive path and none on the transmit path. The
inverter trunk is not adopted.

Not run: routing of these databases, and any extraction.
