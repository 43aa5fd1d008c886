==================================
Scripted clock trunks and trees
==================================

Run of the tree stage with ``flow/clock_trunk.tcl`` and ``flow/clock_balance.tcl`` on a copy of the second
placement (``3_place.odb`` of commit c0b2552, die 338.04 x 170.10 um as read from the database), then
``flow/clock_report.tcl`` at each corner with placement parasitics. Clock wires are estimated on M5 (19.3 ohm/um)
unless a line says M7. Insertion is the latest arrival at a register from the clock pin, at the late derate of 5%,
the controller and the root gate included. No timing repair followed the tree.

What the scripts build
======================

* The controller, the root gate and the controller's own flops of each fast clock stand as one cluster. The transmit
  root is in the north band above the middle of its registers (147.1, 133.2). The receive registers reach from the
  west crossings (x = 24 um) to the east edge, so the receive root stands where the largest Manhattan distance to
  them is least (187.4, 84.7), in a history channel. The cfg multiplexer stands at the mean of its registers.
* Each trunk is a line of BUFx16f SLVT, one every 60 um, from the pin along x and then y, with a non-default rule of
  double width and spacing on M7: three buffers over 149.9 um for clk_tx and four over 236.0 um for clk_rx.
* Every leaf gate is split into SLVT ICGx4 copies, each clocking at most 24 registers within 16 um (1,252 copies).
  The large gates (up to 566 registers) spanned most of their band, and a tree behind one of them crossed the band
  a second time.
* Below each root gate, a tree of BUFx16f halves the sinks (leaf gates and registers alike) into four groups a
  level until a group holds at most 24. A first-level buffer stands halfway to its group, and any branch longer than
  60 um gets SLVT repeaters. 211 tree buffers in all.
* After the tree, registers more than 55 ps ahead of their domain's latest register at the slow corner get a chain
  of BUFx4 ahead of them, by leaf net, in up to four rounds. The latest arrival does not move.
* Each macro clock pin gets a BUFx8 of its own beside it, driven from the net that drives the nearest leaf buffer of
  its domain. The cfg balancing chain beside the clk_cfg pin delays cfg to the tx mean, as before.

The tree builder is no longer called. Run with ``-clk_nets`` over the nets behind the root gates and the leaf gates,
it put the 304 tx leaf gates on a tree of their own with five levels and 181 um of mean wire to a sink, and gave each
32-register leaf net three to five buffers: the latest tx register arrived at 565.5 ps at the slow corner, in the
flow's log before balancing. A first scripted tree with two levels and no repeaters gave 516.4 ps.

Result
======

Both fast clocks miss the insertion budget at the slow corner and meet it at the fast one, and their skew is within
80 ps at both. ``flow/clock_report.tcl`` on the database that the flow's tree stage wrote:

=========  ======  =========  ===============  ==============  ===========  ===========
clock      corner  registers  insertion (ps)   earliest (ps)   mean (ps)    skew (ps)
=========  ======  =========  ===============  ==============  ===========  ===========
clk_tx     slow    8,015      411.3            355.8           372.6        55.5
clk_rx     slow    8,057      443.9            388.9           407.2        55.0
clk_cfg    slow    742        437.9            316.0           371.5        121.8
clk_tx     fast    8,015      284.0            226.7           246.9        57.3
clk_rx     fast    8,057      307.8            258.7           282.3        49.1
clk_cfg    fast    742        277.4            186.2           223.9        91.2
=========  ======  =========  ===============  ==============  ===========  ===========

Against the stock tree on the same placement (insertion / skew in ps):

=========================  =================  =================  =================  =================
tree                       tx slow            rx slow            tx fast            rx fast
=========================  =================  =================  =================  =================
stock tree builder         650.6 / 111.1      623.2 / 102.1      423.6 / 86.6       417.1 / 89.9
scripted tree              411.3 / 55.5       443.9 / 55.0       284.0 / 57.3       307.8 / 49.1
=========================  =================  =================  =================  =================

Before balancing the same trees read 398.7 / 142.5 ps (tx) and 443.9 / 120.5 ps (rx) at the slow corner. Balancing
added 609 BUFx4 in tx and 405 in rx. The macro buffers moved the latest tx register from 398.7 to 411.3 ps, through
the load of their inputs on the tree. The cfg chain took 4 buffers (cfg mean 371.2 ps against 372.5 ps for tx in the
flow's log), but the cfg registers themselves spread over 121.8 ps, so the cfg/tx pair spreads 121.9 ps at the slow
corner and 97.7 ps at the fast one. The history macros arrive 62.3 ps before to 35.7 ps after the tx mean, the event
log's write ports 40 ps before the rx mean and its read ports 91 ps after the cfg mean. With propagated clocks and no
repair, the flow's log gives setup WNS -860.1 ps, TNS -231,896 ps and hold WNS -343.7 ps. Those paths were not
examined.

Where the insertion goes
========================

Latest register of each domain, slow corner, late arrivals, after balancing and before the macro buffers:

=====================================================  ========  ========
section                                                clk_tx    clk_rx
=====================================================  ========  ========
pin and trunk (150 and 236 um)                         87.0      118.4
controller gate and OR                                 52.0      60.5
root gate                                              29.2      22.6
first level and repeaters                              98.8      98.1
second level                                           31.1      40.7
leaf buffer                                            45.9      44.3
leaf gate and wire                                     54.7      59.2
total                                                  398.7     443.9
=====================================================  ========  ========

The latest tx register is behind ``u_tx.u_injector.clock_gate_14`` (x = 64 to 80 um, y = 10 to 68 um), the
latest rx register behind ``u_rx.u_link_monitor.clock_gate_10`` (x = 24 to 32 um, y = 129 to 140 um), one of the
receive crossing registers that placement puts beside the configuration band. A 60 um trunk stage costs about
31 ps. The cells that every path holds (input, controller, root gate, leaf buffer and leaf gate) cost about 185 ps,
so the distance from pin to register through the root may cost at most about 165 ps, roughly 300 um.

Diagnosis
=========

The architecture's structure, placed by script, halves the distance-bound part of the tree but cannot bring the
insertion to 350 ps from the west pins. The receive path runs 236 um from the pin at y = 36 um to the root and 209
um back west to the crossing registers, 445 um in all. The transmit path runs 150 um to the north band and about 170
um down to the injector's registers. Both are well beyond the roughly 300 um that 165 ps buys.

With clock wires estimated on M7 (12.5 ohm/um at single width, closer to the trunk's double-width rule), the same
database gives 390.5 ps of insertion and 66.2 ps of skew for tx and 417.2 and 61.6 ps for rx at the slow corner. Only routing and extraction will say where between the two estimates the tree lands.

Floorplan change that would meet the budget
===========================================

Each clock pin must stand within about 100 um of its root, and each domain's registers within about 190 um of it
(0.5 ps/um on the trunk, 0.6 ps/um through the tree, 185 ps of cells). On the present die that means:

* clk_rx entering on the south edge at the receive band (x about 290 um), beside the PHY that recovers it, with the
  receive crossing registers fenced into the receive band. The root at the band's centre is then 84 um from the pin
  and at most about 125 um from any receive register: about 300 ps by the figures above.
* clk_tx entering on the north edge above the transmit root (x about 150 um), 37 um away, with the root at most
  about 200 um from any transmit register: about 325 ps.

Both move clock pins off the west edge, which the statement of work names for the clocks, so the specification has
to record the change before the floorplan script takes it. Moving the pins to the middle of the west edge
(y = 85 um) alone shortens the receive trunk by 49 um, about 25 ps, and does not meet the budget.

What failed or was not checked
==============================

* ``-clk_nets`` passed in ``CTS_ARGS`` reached the tree builder with altered names (CTS-0056); the list was then
  passed from the hook.
* The first balancing pass used ``insert_buffer`` for each group and had not finished its first round after eight
  minutes; the buffers are now made with odb calls.
* The cfg registers are not balanced among themselves (121.8 ps of skew), which alone breaks the cfg/tx pair's
  80 ps. Running the leaf balancing on clk_cfg before its chain is the next step and has not been tried.
* The setup and hold figures after the tree are much worse than the stock tree's (-449.7 and -512.8 ps). The
  leaf gates' copies put each enable on up to 24 gates, which is the first suspect, but no path was read.
* No routing, so the non-default rule on the trunks and first levels, the clock slew on the leaf gates' copies and
  the effect of 1,252 more enable loads on the leaf gates' enable paths are unchecked. Setup and hold after the tree
  are listed above without repair.
