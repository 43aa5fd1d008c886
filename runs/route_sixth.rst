============================================
Routed block of the fourth insertion attempt
============================================

The tree stage of *Trunk stages from the extracted wire* went through routing in ``make signoff NUM_CORES=14`` from a
clean clone at bfe26c5, with its default flags. A second pass at 0e87b8a redid the ECO stage on the same routed
database (``make flow-eco flow-final handoff``, then ``make signoff-run`` and ``make signoff-own``), after the first
pass missed the cfg/tx pair. Both sign-off runs gave SIGNOFF PASS with the record check passing against
``runs/signoff.csv`` of release 1.0.

Stages at bfe26c5
-----------------

==================  ============  ==========================================================================
stage               elapsed       result
==================  ============  ==========================================================================
synthesis           1.4 min       92,826 cells and 12 macros
placement           8.1 min
clock tree          10.4 min      clk_rx 309.6 ps, clk_tx 297.9 ps, pair 54.7 ps (slow, placement)
repair after tree   4.5 min       setup +49.8 ps (slow), hold +17.6 (slow) and +8.8 ps (fast), 5,072 hold buffers
global route        13.7 min      no overflow, 1,618,074 um
detailed route      27.9 min      no violation, 23.8 GB peak
ECO                 about 30 min  repair: setup +50.1 ps, hold +21.2 and +10.0 ps
sign-off run        about 35 min  SIGNOFF PASS, 28 passed
==================  ============  ==========================================================================

Clock figures, routed and extracted
-----------------------------------

.. code-block:: text

   bfe26c5
   CLOCK clk_tx  slow registers  7513  insertion  321.9 ps  earliest  250.4 ps  mean  285.9 ps  skew  71.5 ps
   CLOCK clk_rx  slow registers  8175  insertion  322.2 ps  earliest  265.8 ps  mean  302.2 ps  skew  56.4 ps
   CLOCK clk_cfg slow registers   724  insertion  290.6 ps  earliest  238.4 ps  mean  274.8 ps  skew  52.2 ps
   PAIR    cfg/tx  slow registers  8237  skew  83.5 ps
   PAIR    cfg/tx  fast registers  8237  skew  79.2 ps
   0e87b8a, ECO again
   [INFO FLW-0979] cfg/tx spread 86.9 ps slow, 77.6 ps fast
   [INFO FLW-0979] cfg/tx spread 74.0 ps slow, 64.5 ps fast with 1 more cfg buffers
   [INFO FLW-0979] cfg/tx spread 82.2 ps slow, 64.5 ps fast with 2 more cfg buffers
   CLOCK clk_tx  slow registers  7513  insertion  324.2 ps  earliest  250.1 ps  mean  286.2 ps  skew  74.1 ps
   CLOCK clk_rx  slow registers  8175  insertion  320.9 ps  earliest  266.2 ps  mean  302.3 ps  skew  54.7 ps
   CLOCK clk_cfg slow registers   724  insertion  313.2 ps  earliest  260.5 ps  mean  297.1 ps  skew  52.7 ps
   PAIR    cfg/tx  slow registers  8237  skew  74.1 ps
   CLOCK clk_tx  fast registers  7513  insertion  227.8 ps  earliest  158.6 ps  mean  192.4 ps  skew  69.2 ps
   CLOCK clk_rx  fast registers  8175  insertion  221.5 ps  earliest  181.8 ps  mean  206.2 ps  skew  39.7 ps
   PAIR    cfg/tx  fast registers  8237  skew  69.2 ps
   CLOCK TARGETS MET at slow
   CLOCK TARGETS MET at fast

clk_rx insertion now meets 350 ps with 29.1 ps to spare, against 366.6 ps in release 1.0. Routed, the tx registers
came 15 ps later than at the tree stage and the cfg registers 8 ps earlier, so the pair missed 80 ps at the slow
corner by 3.5 ps. The latest tx path runs through ``clock_tree_tx_28``, whose 208 um first-level net takes 35.2 ps of
wire; the tree stage estimates that net, which has no trunk rule, as M5. The ECO stage now adds buffers to the cfg
chain at the pin while the larger of the two corners' spreads falls, and took one. The tx skew, 74.1 ps at the slow
corner, is the pair's figure and the closest to its limit.

Latest receive path at the slow corner (``make clock-path``): pin and three trunk stages 95.3 ps, functional gate
34.3 ps, OR 34.9 ps, three tree stages 101.9 ps, leaf gate 47.6 ps, register pin 6.8 ps. Every trunk net runs on M6
but for at most 8.6 um of M5 and 1.8 um below M5.

Sign-off and own checks at 0e87b8a
----------------------------------

.. code-block:: text

   SIGNOFF PASS mousehole_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   OWN CHECKS FAILED: clock-layers

Setup is +25.5 ps at SS in func and capture (+35.9 ps in release 1.0), +412.7 ps in shift; hold +22.3 ps (SS),
+15.4 ps (TT) and +6.5 ps (FF), every mode (+9.2 ps at FF in release 1.0). IR drop 2.70%, no DRC or router marker.
Power-on, scan shift, clock targets, cell checks (SLVT 2,038 of 109,638 cells, 1.86%; starting utilization 47.51%),
idle power (11.79% enabled, 1.35% disabled), the hand-off checks and the controllers' netlist simulation pass.

The clock layer check fails on 7 of 249 clock nets that drive no register:

.. code-block:: text

   [WARNING FLW-0996] clock_tree_net_tx_44 runs 51.3 of 90.4 um below M5, the longest shape 5.3 um, over 34.0 um for its 17 pins or 3.0 um
   [WARNING FLW-0996] clock_tree_net_rx_119 runs 26.0 of 41.7 um below M5, the longest shape 7.6 um, over 10.0 um for its 5 pins or 3.0 um
   [WARNING FLW-0996] clock_tree_net_rx_171 runs 5.9 of 128.4 um below M5, the longest shape 3.1 um, over 14.0 um for its 7 pins or 3.0 um
   [WARNING FLW-0996] clock_repeater_net_scan_229 runs 4.9 of 75.3 um below M5, the longest shape 1.3 um, over 4.0 um for its 2 pins or 3.0 um
   [ERROR FLW-0998] 7 of 249 clock nets that drive no register leave the clock layers

The failing nets are tree nets that reach close leaf gates by short hops on M4 (``clock_tree_net_tx_44`` has 48.0 um
of M4 in shapes of at most 5.3 um), one first-level net and one scan clock line. Every trunk net passes. The check as
it stood at bfe26c5 (nets of the trunk rules only, a total of 2 um a pin) passed on that block's 44 nets; the single
shape limit and the other clock nets came from the review finding H1, and this block is the first that they met. The
item stays on ``signoff/pending``.

Hold buffers by class (``flow/hold_buffers.tcl``): 5,071 after the tree and 5,484 at global routing, of them 4,149 and
4,361 on port inputs, against 6,762 and 7,132 in release 1.0.

Not run
-------

The record was not renewed (``--record``), since the record check passed against release 1.0's figures, and no
``signoff run --release`` was made on this build. No ``make signoff`` has yet run whole at one commit with these
scripts: stages to routing came from bfe26c5, and the ECO stage, final database, views and checks from 0e87b8a.
