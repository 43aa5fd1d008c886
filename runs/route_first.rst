==========================================
First routed block: the fifth placement
==========================================

The fifth placement (RTL of commit 8e3d9b3, ``PLACE_DENSITY`` 0.45) went through the tree stage, the repair step,
global routing with its repair (6 threads), detailed routing with fill cells (12 threads), the final stage and the
GDS merge, all by the flow's steps as ``make flow-cts``, ``make flow-route`` and ``make flow-final`` run them.

Global routing
==============

No overflow on any layer after nine extra iterations. The repair at global routing then fixed 207 nets of slew and
capacitance, left setup at -23.1 ps at the slow corner (21 failing endpoints, worst
``u_tx.u_history.outstanding[7]``, from the ``host_tx_valid`` pin) and met hold with 92 more buffers. The step took
56 minutes, about 15 of them in pin access.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1705890        928412           54.42%             0 /  0 /  0
   M5             1383994        684193           49.44%             0 /  0 /  0
   Total          7786283       2967475           38.11%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1907668 um

Detailed routing
================

=========  ==========  =========  =========  =========  =========  =========  ==========
iteration  0           1          2          3          4          5 to 8     9 to 63
=========  ==========  =========  =========  =========  =========  =========  ==========
markers    44,201      10,059     8,144      388        41         14 to 1    1
=========  ==========  =========  =========  =========  =========  =========  ==========

The router ran all 64 iterations in 1 h 36 min, with a peak of 24.4 GB, and left one marker:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_tx.u_injector.u_schedule_hi.u_macro net:u_tx.u_injector.u_schedule_lo.read_data\[0\]
     bbox = (33.7760, 83.6160) - (33.8000, 83.6640) on Layer M4

A read data wire of the lower schedule macro runs 24 nm from the obstruction of the upper one, where the two macros
of the schedule stack meet. Routed wire is 1,722,870 um with 1,350,507 vias, most of it on M3 (538,360 um) and M5
(392,450 um).

Final database
==============

The final stage wrote ``6_final.odb``, the netlist, the flow's extraction (``6_final.spef``) and the GDS in 12
minutes. The flow's own static drop analysis, fed by its default sources, printed a worst drop of 29.3 mV (4.64%) on
VDD. The sign-off check, fed at the bump sites, is the one that judges it.

Own checks on the final database:

* ``make scan-shift`` with the chain description written at stitching: all 16 chains (361 to 1,363 flops, 16,402 in
  all) pass, every ``scan_out`` bit and every flop, in 402 s.
* ``make check-cells``: SLVT 1.39% (1,608 of 115,579 cells, fill and taps left out), starting utilization 47.48%.
* ``make clock-targets`` with the flow's extraction: at the slow corner clk_tx 430.5 ps insertion and 82.1 ps skew,
  clk_rx 463.7 ps and 79.3 ps, the cfg/tx pair 98.6 ps; at the fast corner 300.1 and 66.4 ps, 316.9 and 61.1 ps, and
  106.8 ps. With extracted wires the tx skew at the slow corner is 2.1 ps over its limit, where placement parasitics
  read 55.0 ps.
* ``make handoff``: every view written from this database (GDS, LEF, two netlists, SPEF and Liberty for each corner,
  one SDC a mode), 8 minutes at two threads.
* ``signoff run`` with every group, 10 jobs, ``--record``, on this database, 77 minutes: SIGNOFF FAIL. Crossings
  and structure, run again on their own with the listed schemes and unread inputs, pass.

Sign-off
========

=====================  ==========================================================================================
check                  result on the routed fifth placement
=====================  ==========================================================================================
slack                  setup -2,430.6 ps (func, SS) from the scan inputs timed in function; 275 other endpoints
                       miss by 4.7 ns in all; shift setup +335.2 ps; hold -353.2 ps (func, SS) from the scan inputs,
                       -24.7 ps in shift
electrical             3,339 slew misses at SS, 177 at TT, 195 at FF; 18 scan ports without a port buffer
clocks                 9 clock pins over the 60 ps slew limit at TT (161.3 ps worst)
sdc                    scan input budgets off in func and capture
gatesim                ``clock_control`` fails on both netlists in its shift step, every other run passes
routing                the one M4 spacing marker
ir                     VDD 6.87%, VSS 3.99% at the east event log macro
drc                    216 M6.W.2 and 24 V7.M7.EN.1 markers on 116 of 578 windows
rtl                    no result: read_slang past its 15-minute time-out
power                  136.4 mW on the workload, 72.1 mW of it the macros
=====================  ==========================================================================================

Every other check passed or had nothing to judge.
