=======================================================
Scripted tree on the fourth placement, and its repair
=======================================================

The tree stage of the flow (``flow/clock_trunk.tcl``, ``flow/clock_balance.tcl``, ``flow/cts_finish.tcl``) ran on the
fourth placement (RTL of commit 8e3d9b3, unchanged since), followed by the new repair step (``flow/cts_repair.tcl``,
``make flow-cts-repair``) with both corners loaded, 8 threads. Figures are from the flow's logs and from
``flow/clock_report.tcl`` with placement parasitics and clock wires estimated on M5.

Tree
====

The scripts built 1,262 leaf gate copies, trunks of 3 buffers over 146.9 um (tx) and 4 over 228.9 um (rx), 210 tree
buffers, and 390 (tx) and 1,246 (rx) balancing buffers. The cfg chain took 4 buffers. The stage took 15 minutes.

=========  ======  =========  ===============  ==============  ===========  ===========
clock      corner  registers  insertion (ps)   earliest (ps)   mean (ps)    skew (ps)
=========  ======  =========  ===============  ==============  ===========  ===========
clk_tx     slow    7,507      394.7            339.7           360.6        55.0
clk_rx     slow    8,177      486.0            407.8           434.6        78.2
clk_cfg    slow    724        438.4            306.7           362.3        131.7
clk_tx     fast    7,507      275.2            219.5           239.8        55.7
clk_rx     fast    8,177      334.1            261.3           297.1        72.9
clk_cfg    fast    724        289.7            178.8           218.2        110.9
=========  ======  =========  ===============  ==============  ===========  ===========

These are read after the repair step, so the hold buffers' load is in them. The cfg/tx pair spreads 131.7 ps (slow)
and 110.9 ps (fast), because the cfg registers alone spread that far: the chain at the pin moves the cfg mean onto the
tx mean (362.2 against 360.6 ps in the log) but the cfg leaf nets are not balanced as tx and rx are. The receive tree
is later than on the second placement (443.9 ps). Its first balancing round moved the latest register from 457.7 to
475.3 ps, through the load of 549 delay chains on the tree.

Timing after the tree
=====================

With clock_tree_built set and propagated clocks, before repair, the worst setup path (-290.7 ps) was the enable of a
leaf gate copy: ``u_tx.u_builder.body_valid`` drives an AND3 with a fanout of 66 gate copies, whose output slew of
1,099.6 ps gives the ICG a setup time of 224.6 ps. The six worst endpoints of both groups, the only ones read, were of
this kind. The copies load the enable nets that placement had repaired for one gate. ``repair_design`` fixed 82 slew
and 18 capacitance misses and brought setup to -54.5 ps.

The scan enable asked for about 350 ps of hold delay at each scan enable pin, because the test controls were timed
from the ``scan_clk`` pin while the registers see it about 480 ps later. ``constraints/flow.sdc`` now times them from
the mean arrival at the registers, like every other port. The hold TNS after the setup repair fell from -571.6 ns to
-74.2 ns at the slow corner (first run of the step, stopped, against the second).

=========================  ==================  ==================  ==================  ==================
step (``REPAIR`` lines)    setup WNS slow      hold WNS slow       setup WNS fast      hold WNS fast
=========================  ==================  ==================  ==================  ==================
before                     -290.7              -180.3              +22.0               -158.0
after repair_design        -54.5               -180.3              +114.4              -158.0
after setup repair         +1.9                -180.3              +129.7              -158.0
after hold repair          +1.9                -75.6               +129.7              -106.5
after legalisation         -0.8                -72.2               +129.6              -104.9
=========================  ==================  ==================  ==================  ==================

Hold TNS after legalisation is -710.7 ps (slow) and -11,511.5 ps (fast). The hold repair inserted 746 buffers and
stopped with RSZ-0064 after about 7,000 passes on one endpoint, ``u_tx.u_injector.u_schedule_hi.u_macro/wd_in[13]`` at
-106.5 ps at the fast corner. A census of the hold misses before repair, read from ``4_1_cts.odb`` by a scratch report
script that is not kept, at the fast corner (one path an endpoint and path group) counted 512 receive PHY inputs, 493
host transmit inputs and 60 AXI inputs, 1,379 scan inputs (SI) in all domains, 354 other register pins on
``scan_clk``, and 857 macro input pins: 284 history write data pins from tx registers, 141 schedule pins from cfg
registers in function, and 432 schedule and history pins on ``scan_clk``. The slow corner had 1,543 misses, 1,002 of
them at the PHY and host inputs. The schedule paths on ``scan_clk`` come from cfg registers, clocked through the cfg
multiplexer, into macros clocked by the transmit tree. The cfg chain stands ahead of the multiplexer, so it delays
``clk_cfg`` but not ``scan_clk``. The clock report reads the functional clocks only, so the cfg and tx arrivals on
``scan_clk`` were not measured.

Open
====

* Insertion at the slow corner: 394.7 ps (tx) and 486.0 ps (rx) against 350 ps. Receive skew at the slow corner is
  78.2 ps, inside 80 ps by 1.8 ps.
* The cfg/tx pair: 131.7 ps. The cfg leaf nets need the balancing that tx and rx get, against the tx mean.
* Hold at the macro write data in shift: the cfg chain would have to stand after the multiplexer.
* The remaining hold misses go to global routing's repair and, after it, to an ECO on the routed database.
