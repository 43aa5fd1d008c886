====================================
Trunk stages from the extracted wire
====================================

The release 1.0 block missed clk_rx insertion by 16.6 ps (366.6 ps at SS against 350 ps), and its path split
(*Release build*, *Latest clock paths*) put most of the receive path in the pin and five trunk stages (133.4 ps) and
in a last trunk net on M2 (12.4 ps of wire). This record covers the tree stage of the fourth attempt, on the release
build's own placement (``3_place.odb`` of d4bcd73 copied), at 4 threads. The routed block is the build at bfe26c5
(*Routed block of the fourth insertion attempt*).

Trunk wire at the tree stage
----------------------------

Every clock wire was estimated at the tree stage as minimum-width M5 (19.3 ohm/um, 0.172 fF/um). The flow's
extraction of the release build gives the five-track trunk wire about the resistance per micron that the platform's
layer table gives M6 at minimum width (11.9 ohm/um, with the via stacks on top), so a 0.160 um wire is not five times
better than a minimum one, and it gives less capacitance than the M5 estimate:

.. code-block:: text

   net                        routed (um)          R (ohm)   C (fF)
   clk_rx_trunk_net_317513    M6 81.6, others 0.9  1135.9    10.23
   clk_rx_trunk_net_217514    M6 49.2, others 0.4   744.7     6.23
   clk_rx_trunk_net_517511    M2 32.8, M3 5.5       1861.5     7.37

The trunk rules' nets are now estimated as M7 wire (12.5 ohm/um) at 0.125 fF/um (``flow/clock_wires.tcl``). On the
release build's tree-stage database, stage by stage at SS (wire, buffer), pin to the last trunk buffer's output:

.. code-block:: text

   M5 estimate     4.9 20.6   8.3 22.8   6.4 22.5  13.0 24.9   6.0 21.5   total 150.9 ps
   trunk estimate  4.9 20.3   5.1 20.8   3.9 20.7   7.5 22.0   3.6 20.1   total 128.9 ps
   routed          4.6 19.8   6.1 21.3   4.1 20.6   8.0 22.4   5.5 20.9   total 133.3 ps

No stage, wire and buffer together, differs from its routed figure by more than 2.7 ps with the trunk estimate, and
the M5 estimate put 17.6 ps too much on the trunk.

Last trunk net on M2
--------------------

The last trunk net of each fast clock also clocked the controller's six own flops. Global routing holds only a clock
net that drives no register to the clock layers (the platform's M4 to M7), and routes a net with register clock pins
like a signal. The release build's route guides show it: the last trunk net has guides on M1 to M3 only, while tree
nets that drive only buffers or clock gates have M4 and M5 guides.

.. code-block:: text

   clk_rx_trunk_net_517511  loads DFFHQN 6, ICG 2    guides M1 8, M2 16, M3 6
   clock_tree_net_rx_110    loads ICG 13             guides M1 12, M2 12, M3 12, M4 21, M5 10
   clock_tree_net_rx_168    loads SDFH 4, ICG 10     guides M1 15, M2 23, M3 24, M4 6

The controller's flops now hang on a buffer of their own, and global routing holds clock nets to M5 to M7
(``flow/grt_layers.tcl``). ``make clock-layers``, run on release 1.0's final database, fails on 147 of its 318 clock
nets that drive no register, for example (the check's message numbers at 2084640, FLW-0996 and FLW-0998 since):

.. code-block:: text

   LAYERS clk_rx_trunk_net_517511              routed as a signal: 6 register clock pins, 40.7 of 40.7 um below M5
   [WARNING FLW-0982] clk_rx_gated runs 54.3 of 89.6 um below M5, the longest shape 20.1 um, over 10.0 um for its 5 pins or 3.0 um
   [WARNING FLW-0982] clk_rx_trunk_net_117515 runs 13.1 of 64.1 um below M5, the longest shape 12.5 um, over 4.0 um for its 2 pins or 3.0 um
   [ERROR FLW-0984] 147 of 318 clock nets that drive no register leave the clock layers

Its fault case moves a receive trunk net and the 17-pin ``clock_tree_net_tx_4`` onto M2, the second as a single
33 um shape that its 34 um allowance for all pins would pass, and the check names both:

.. code-block:: text

   [WARNING FLW-0982] clk_rx_trunk_net_117515 runs 61.3 of 61.3 um below M5, the longest shape 61.3 um, over 4.0 um for its 2 pins or 3.0 um
   [WARNING FLW-0982] clock_tree_net_tx_4 runs 33.0 of 33.0 um below M5, the longest shape 33.0 um, over 34.0 um for its 17 pins or 3.0 um

Stage count
-----------

On the release build's tree-stage database, the receive trunk was taken out and rebuilt with one to five evenly spaced
``BUFx16f``, with the controller's flops on their own buffer and the trunk estimate, in a scratch session that is not
part of the flow. Arrival and transition at the functional gate's clock pin, and the latest receive register:

.. code-block:: text

   STEPS n=1 gate CLK  89.3 (slew 183.3)  latest 320.4
   STEPS n=2 gate CLK  89.8 (slew  66.2)  latest 314.6
   STEPS n=3 gate CLK 101.2 (slew  40.6)  latest 323.5
   STEPS n=4 gate CLK 115.4 (slew  30.4)  latest 336.3
   STEPS n=5 gate CLK 131.0 (slew  22.1)  latest 350.6
   STEPS n=5 gate CLK 141.7 (slew  52.9)  latest 365.3   flops on the last trunk net, as release 1.0

Three stages are the fastest within the 60 ps clock pin limit. The transition rises by about 0.56 ps/um between 91
and 137 um and would reach 60 ps at about 126 um, and the flow takes stages of at most 110 um (three of 90.4 um for rx,
two of 58.4 um for tx). Moving the controller's flops off the trunk alone gave 14.7 ps.

Tree stage trials
-----------------

Three tree stages ran side by side on the same placement, each with the trunk and controller changes: leaf gates
``ICGx4`` as before, ``ICGx5``, and ``ICGx8DC``. A fourth added the cfg balance on the arrival window centres to the
``ICGx5`` tree.

.. code-block:: text

   ICGx4    CLOCK clk_rx  slow registers  8175  insertion  310.4 ps  earliest  256.0 ps  mean  290.8 ps  skew  54.4 ps
   ICGx5    CLOCK clk_rx  slow registers  8175  insertion  309.5 ps  earliest  254.6 ps  mean  290.8 ps  skew  54.9 ps
   ICGx8DC  CLOCK clk_rx  slow registers  8175  insertion  318.3 ps  earliest  263.5 ps  mean  298.6 ps  skew  54.8 ps
   ICGx5    PAIR    cfg/tx  slow registers  8237  skew  71.1 ps
   ICGx5    [INFO FLW-0976] cfg against tx less 10 ps after 3 buffers: +0.3 ps slow, -11.0 ps fast
   centres  [INFO FLW-0976] cfg window centre against tx after 4 buffers: +1.7 ps slow, -11.3 ps fast
   centres  PAIR    cfg/tx  slow registers  8237  skew  54.7 ps
   centres  PAIR    cfg/tx  fast registers  8237  skew  48.6 ps

The ``DC`` gates drive faster but load the tree's last level with 5.9 fF each, and lost 8.8 ps. ``ICGx5`` gained
0.9 ps on the receive path and needed fewer balancing buffers (55 against 66 in tx). With the cfg mean 10 ps below
the tx mean the earliest cfg register sat 16 ps ahead of the earliest tx register, so the pair spread 16.4 ps more than
the tx skew; on the window centres it is the tx skew.

Before and after, tree stage
----------------------------

===============  ============  ============  ============  ============  ============
tree stage       clk_tx (ps)   clk_rx (ps)   pair (ps)     skew tx/rx    estimate
===============  ============  ============  ============  ============  ============
d4bcd73 slow     341.6         382.2         58.9          54.8 / 54.2   M5
d4bcd73 routed   324.7         366.6         66.7          66.7 / 53.9   extracted
bfe26c5 slow     297.9         309.5         54.7          54.7 / 54.9   trunk
bfe26c5 fast     199.4         210.7         48.6          44.5 / 36.8   trunk
limit            350           350           80            80
===============  ============  ============  ============  ============  ============

The repair after the tree (``make flow-cts-repair`` on the same database, 3 threads) inserted 5,072 hold buffers
against 6,762 in release 1.0 and left setup at +49.8 ps (slow) and hold at +8.8 ps (fast).

Not run here
------------

The stage count experiment rebuilt only the receive trunk, in a session of its own, and was read at the slow corner
only. The 60 ps clock pin limit is the sign-off's at the typical corner, applied here at the slow one. Routed figures
are in the release build's record.
