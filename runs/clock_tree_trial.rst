=========================================
Trial clock tree on the first placement
=========================================

Run of ``make flow-cts`` on ``3_place.odb`` of the first placement (commit 7c74190), then ``flow/clock_report.tcl`` at
each corner with placement parasitics and the clock wires on M5. The report counts every flop whose clock traces to
the port, gated or not, and leaves out the clock controllers' own flops. Insertion is the latest arrival at a register
from the clock pin, the controller and the root gate included. Skew is the latest less the earliest of those arrivals.
No timing repair followed the tree.

Result
======

Every clock target is missed, at both corners, by about a factor of two.

=========  ======  =========  ===============  ==============  ===========  ===========
clock      corner  registers  insertion (ps)   earliest (ps)   mean (ps)    skew (ps)
=========  ======  =========  ===============  ==============  ===========  ===========
clk_tx     slow    8,015      765.5            574.5           625.1        191.0
clk_rx     slow    8,057      633.5            551.0           571.3        82.5
clk_cfg    slow    742        881.0            469.9           770.8        411.1
clk_tx     fast    8,015      519.0            363.2           394.2        155.8
clk_rx     fast    8,057      407.1            348.7           365.0        58.4
clk_cfg    fast    742        569.8            296.9           476.1        272.9
=========  ======  =========  ===============  ==============  ===========  ===========

The cfg and tx registers together spread over 411.1 ps at the slow corner and 272.9 ps at the fast one, against 80 ps.
The macro clock pins, hung on the nearest leaf net of their domain's tree, arrive 64 to 263 ps after the tx mean
(history), 70 and 78 ps (schedule), and 554 and 576 ps after the rx mean (event log write port). With propagated
clocks and no repair, setup WNS is -1002.9 ps and hold WNS -741.6 ps.

Failed attempts
===============

* The tree builder stopped with signal 11 in ``cloneClockGaters`` (``findLongEdges``), after it had cloned the
  controllers' OR, the receive root gate and the cfg multiplexer. The same happened without the project's hooks. It
  ran once ``scan_clk`` was deleted before the build, so ``flow/cts_setup.tcl`` now deletes it and the constraints
  read after the tree define it again.
* ``flow/cts_finish.tcl`` then failed twice: on a buffer output without a net (``invalid command name "NULL"``), and
  on empty clock arrivals, since the timer had not searched since the constraints were read. Both are fixed.
* The cfg balancing chain first stopped at 13 buffers with cfg 138 ps late against tx on average, because the delay
  of a buffer that drives the tree root is not that of one in a chain. It also sat behind the multiplexer, so it
  missed the half of the cfg registers that the tree builder had moved to its clone of the multiplexer. That is the
  411 ps above. The chain now grows in rounds from the clk_cfg pin, ahead of both copies of the multiplexer. Run on
  the database of the third variant below (outside the flow), it stopped after 7 buffers with the cfg mean at 670.0 ps
  against 678.6 ps for tx, and the cfg registers within 651.7 to 701.0 ps. A chain behind the original multiplexer
  alone had left the clone's registers at 470 ps.

Second tree
===========

The same flow on the second placement (commit c0b2552), with the root cells sized up and the receive root at its pin:

=========  ======  =========  ===============  ==============  ===========  ===========
clock      corner  registers  insertion (ps)   earliest (ps)   mean (ps)    skew (ps)
=========  ======  =========  ===============  ==============  ===========  ===========
clk_tx     slow    7,486      650.6            539.6           577.8        111.1
clk_rx     slow    8,137      623.2            521.0           570.6        102.1
clk_cfg    slow    724        722.4            669.4           695.2        53.1
clk_tx     fast    7,486      423.6            336.9           364.4        86.6
clk_rx     fast    8,137      417.1            327.1           364.0        89.9
clk_cfg    fast    724        460.8            411.0           435.6        49.8
=========  ======  =========  ===============  ==============  ===========  ===========

The cfg and tx registers together spread over 182.9 ps (slow) and 123.9 ps (fast). The cfg chain overshot here: its
buffers stood at the multiplexer, far from the clk_cfg pin, so each added a long wire as well as its own delay, and
three of them put cfg 117 ps behind tx. With the chain's buffers beside the pin, a second build on the same placement
took 4 buffers: cfg 606.8, 553.7, 579.6 and 53.1 ps (slow) and 377.6, 327.8, 352.4 and 49.8 ps (fast) for insertion,
earliest, mean and skew, and the cfg and tx registers together spread over 111.1 ps (slow) and 95.7 ps (fast), which
is the tx skew alone at the slow corner. The tx and rx figures did not change. The macro clock pins arrive 37
to 123 ps after the tx mean, 67 and 70 ps after the rx mean, and 77 and 101 ps after the cfg mean. With propagated
clocks and no repair, setup WNS is -449.7 ps and hold WNS -512.8 ps.

Where the insertion goes
========================

Receive path to one front register, slow corner, before the root cells were sized up:

=================================================================  =========
section                                                            ps
=================================================================  =========
pin to controller, 280 um (two BUFx12f SLVT, two tree buffers)     175
controller gate, two tree levels, controller OR                    173
two tree levels, root gate                                         131
tree to the register                                               209
=================================================================  =========

The tree builder treats every net between the pin and the root gate as a tree of its own and gives each two levels
of BUFx16f. It also balances gated against ungated branches with chains of delay buffers: eight BUFx16f (160 ps) sat
on the tx root path in the first build.

Variants measured on the same placement, slow corner, registers only:

===============================================================  ===========  ==========  ===========  ==========
variant                                                          tx mean      tx skew     rx mean      rx skew
===============================================================  ===========  ==========  ===========  ==========
kit cells, tx root in the north band, rx root at its sinks       776          --          --           --
root cells sized up, roots as above                              633          137         800          69
root cells sized up, both roots beside their pins                686          137         569          59
root cells sized up, tx root north, rx root at its pin (flow)    625          191         571          83
===============================================================  ===========  ==========  ===========  ==========

Sizing up the controller gates (ICGx4), the OR (OR2x6), the root gates (ICGx8DC) and the leaf gates (ICGx2) and
moving the receive root to its pin are now in ``flow/cts_setup.tcl``. They do not come near 350 ps.

Diagnosis
=========

The stock tree builder cannot meet the budget from pins on the west edge of a 338 um die. The receive trunk alone
costs about 175 ps, and the builder's own levels between the pin and the root gate and its balancing chains cost as
much again. The plan's own estimate (about 405 ps with a 256 um trunk) was already over the budget. What is needed
next is the architecture's own trunk: controller and root gate as one placed cluster, a trunk of large buffers on
double-width M7 built by script, the tree builder run only below the root gates (``-clk_nets``) with the leaf gates'
branches balanced by script, and each macro on a leaf buffer of its own. If that still misses, the clock pins must
move towards the sinks' centre, which the statement of work's west-edge rule does not allow without a change.
