=========================================
First global route: receive band overflow
=========================================

Global routing (the flow's ``5_1_grt`` step, 8 threads) ran on the repaired tree of the fourth placement (commit
8e3d9b3 RTL, record *Scripted tree on the fourth placement, and its repair*). The platform reduces the tracks of every
layer from M2 to M7 by 25% for global routing, and macros and straps take more:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal    1484746       1067816          28.08%
   M3         Vertical      1953776       1450573          25.76%
   M5         Vertical      1661293       1213494          26.95%
   M7         Vertical      1507656       1017648          32.50%
   [INFO GRT-0101] Running extra iterations to remove overflow.

After the fifth extra iteration the congestion report held 10,494 congested cells of the routing grid, with an
overflow of 25,617 tracks on the vertical layers and 6,270 on the horizontal ones. Summed in 20 um squares (x to the
right, y upwards, in um):

.. code-block:: text

          0   20   40   60   80  100  120  140  160  180  200  220  240  260  280  300  320
   120    0    0    0    1    0   80   43    1    6    1    0    0    1    0    1    0    0
   100    2    4  607    0  839  874  598  248   72   29   19    1    7  131   69   95   68
    80   11   21   15    2   55  272  379  494  488  657  627  201  433  504 1129 1563  946
    60    8   16   16    4   14   18   22   35   14   16  609    3  613 2637 4320 4651 2211
    40    0    0    0    0    0    0    2    0    0    1    0    0  280  697 1232 1615 1256

Three quarters of the overflow lies in the receive band east of x = 240 um and between y = 40 and 100 um, where the
accumulators and the corrector stand, and most of the rest along the north edge of the history row. The receive XOR
trees run mostly north and south. The extra iterations took several minutes each and had not removed it after nine, so
the run was stopped.

The fourth placement packs cells to a local density of 0.58 (``PLACE_DENSITY``), while the standard cells fill about a
third of the area that the macros leave free. Two changes follow, each judged at global routing:

* The same placement with vertical layers reduced by 10% and horizontal ones by 20% (M2 25%), set before global
  routing by ``flow/grt_layers.tcl``. The placer read the platform's 25%.
* A fifth placement at a density of 0.45, which spreads the receive trees over the free area. Its placed worst
  slack at the slow corner is -120.2 ps with ideal clocks (110 failing injector endpoints), against -7.1 ps for the
  fourth, and its wire length after detailed placement 1,464 mm against 1,302 mm.

Fifth placement
===============

The fifth placement (``PLACE_DENSITY`` 0.45, RTL unchanged) went through the tree stage with the cfg leaf nets now
balanced like tx and rx, and through the repair step, 6 threads:

=========================  ==================  ==================  ==================  ==================
step (``REPAIR`` lines)    setup WNS slow      hold WNS slow       setup WNS fast      hold WNS fast
=========================  ==================  ==================  ==================  ==================
before                     -484.2              -122.2              -103.3              -152.0
after repair_design        -213.3              -122.2              +45.6               -152.0
after setup repair         -47.4               -122.2              +77.3               -152.0
after hold repair          -47.4               +20.0               +77.3               +10.0
after legalisation         -48.1               +20.0               +76.4               +9.2
=========================  ==================  ==================  ==================  ==================

The hold repair met every endpoint at both corners with 12,186 buffers, where on the fourth placement it stopped
after 746 at a schedule macro's write data. Clock figures after the repair, placement parasitics:

=========  ======  =========  ===============  ==============  ===========  ===========
clock      corner  registers  insertion (ps)   earliest (ps)   mean (ps)    skew (ps)
=========  ======  =========  ===============  ==============  ===========  ===========
clk_tx     slow    7,507      405.1            350.2           366.4        55.0
clk_rx     slow    8,177      439.0            384.4           409.0        54.6
clk_cfg    slow    724        388.5            334.9           348.2        53.6
clk_tx     fast    7,507      294.2            227.3           245.5        66.9
clk_rx     fast    8,177      304.2            255.4           283.5        48.8
clk_cfg    fast    724        247.7            194.4           204.7        53.3
=========  ======  =========  ===============  ==============  ===========  ===========

The cfg/tx pair spreads 70.2 ps at the slow corner (131.7 ps on the fourth placement) and 99.8 ps at the fast one,
where the cfg chain, sized at the slow corner, leaves cfg 40.8 ps ahead of the tx mean. The fifth placement is the one
that goes on to routing.
