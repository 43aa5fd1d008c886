=================================
First ECO stage on a routed block
=================================

The ECO stage (``make flow-eco``) repairs what routing leaves on the routed database: a buffer at each scan and tester
clock port that stitching joined straight to logic, a buffer on each group of clock pins over 70 ps of slew at the
slow corner, then slew, capacitance, setup and hold with the parasitics of the routed wires. Cells that the repair
leaves alone are locked during legalisation, the wires of every net whose pins changed or moved are removed, and only
those nets are routed again. The supply stacks and the M8 and M9 mesh are then rebuilt (*Misses of the first routed
block*).

The trials ran on a copy of the routed database of the clean rebuild (*Second routed block*), beside that rebuild's
sign-off run, at eight threads.

Repair
======

``flow/eco_repair.tcl`` reports each step with the flow's timing on the routed parasitics (``ECO`` lines of its log):

==========  ===================  ===================  ===========  ===========  ================
step        setup SS WNS / TNS   hold FF WNS / TNS    hold SS WNS  slew misses  added
==========  ===================  ===================  ===========  ===========  ================
routed      -93.0 / -11,018.8    -14.6 / -1,022.4     +14.0        3,568        --
buffers     -93.0 / -11,250.1    -13.3 / -941.7       +5.3         3,570        16 port, 6 clock
design      -39.0 / -441.2       -25.0 / -1,041.3     +5.4         172          --
setup       -14.3 / -89.6        -25.0 / -1,041.3     +5.4         172          --
hold        -14.3 / -89.6        +10.0 / 0            +16.3        172          --
==========  ===================  ===================  ===========  ===========  ================

All figures are in ps. The repair takes about 12 minutes and leaves 9,008 nets to route again.

Global route of the changed nets
================================

The first trial started an incremental global route in the ECO session, made the edits and ended it. The router then
ran for 35 minutes in maze routing (``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::updateDirtyRoutes``, read
from the running process) without finishing, and we stopped it. The session had loaded a routed database but had
never routed it globally, so the incremental route had no global routes of its own to start from.

The second trial runs a plain global route after the edits instead. It left the nets that still had their wires
alone and routed the 9,008 others around them in about 10 minutes, with no overflow:

.. code-block:: text

   Total          5022466        637295           12.69%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 407423 um

The whole block's global route had 1,903,264 um.

Detailed route
==============

The second trial's detailed router finished pin access and reached 20% of its first iteration with no violation,
when the kernel stopped it for lack of memory at 24.5 GB, with the rebuild's sign-off run holding another 17 GB:

.. code-block:: text

   Out of memory: Killed process 29044 (openroad.bin) total-vm:25290536kB, anon-rss:24496292kB

The stage is now split so that a failed detailed route does not repeat the repair: ``flow/eco_repair.tcl`` ends
with the global route and writes ``5_4_eco_repaired.odb``, and ``flow/eco_route.tcl`` routes from it in detail,
fills and rebuilds the supply stacks.

The third trial routed in detail from ``5_4_eco_repaired.odb`` at six threads, beside the rebuild's own checks and a
CI run. After 18 minutes of pin access its first iteration reached 20% in 7 minutes with no violation and 15.7 GB, and
we stopped it there, since at that rate the first iteration alone would have taken about 35 minutes. So no run has
yet routed the ECO in detail, and the supply stack and mesh scripts have not run on an ECO database. The repair
figures above are the flow's own timing before the detailed route, and sign-off has not judged an ECO database.

A fourth trial ran ``flow/eco_route.tcl`` from the same ``5_4_eco_repaired.odb`` at six threads, with more than 20 GB
free, beside a placement and a clock tree run of eight threads each:

=========================================  ============  ===========
step                                       elapsed       peak memory
=========================================  ============  ===========
pin access                                 18 min 48 s   1.3 GB
track assignment                           1 min 11 s    3.0 GB
first iteration (from 0 to 100%)           39 min 19 s   21.3 GB
=========================================  ============  ===========

.. code-block:: text

   Completing 100% with 49579 violations.
   elapsed time = 00:39:19, memory = 20617.85 (MB).
   [INFO DRT-0195] Start 0th optimization iteration.

We stopped it when the first optimization iteration started, for machine time. The first iteration's 49,579
violations show that the router reroutes far more than the 9,008 changed nets: with the wires of those nets
destroyed it works on the whole die in its first pass. An ECO of this size costs about as much as the block's own
detailed route (86 minutes at 14 threads in the rebuild). The stage is meant for the few nets that the closure build
leaves after repair with a setup margin at global routing, so this trial is not repeated on the old database. The
supply stack script of this stage is removed, since the grid stage now builds stacks that meet the deck (*Power grid
built in the grid stage*).
