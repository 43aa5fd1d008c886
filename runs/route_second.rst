========================================
Second routed block: a clean rebuild
========================================

``make signoff NUM_CORES=14`` ran from a clean clone at commit 16c1805, with an empty build folder, on a new machine.
It rebuilt the fifth placement's flow from the RTL (commit 8e3d9b3 in ``rtl/``) with the constraints that treat the
scan inputs as static outside shift and give the chain inputs 120 ps of extra hold margin in the flow (*Misses of
the first routed block*). The ECO stage was not part of ``make signoff`` at that commit.

Flow
====

========================  =========  ==========================================================================
step                      minutes    result
========================  =========  ==========================================================================
synthesis to placement    36
tree                      22
repair after the tree     18         setup -48.1 ps at SS (TNS -1,018 ps), hold +20.0 ps at SS and +9.2 at FF
global route and repair   47         no overflow, 1,903,264 um; setup -20.9 ps, 583 hold buffers
detailed route            86         peak 24.0 GB; one marker left
final stage               12
========================  =========  ==========================================================================

The repair after the tree ends 47 ps worse than on the first routed block (-0.8 ps), which had the old flow
constraints. Global routing ends within 2.2 ps of the first block. The detailed router's markers by iteration:

=========  ==========  =========  =========  =========  =========  =========  ==========
iteration  0           1          2          3          4          5 to 7     8 and on
=========  ==========  =========  =========  =========  =========  =========  ==========
markers    43,556      10,199     8,349      368        28         4 to 6     1
=========  ==========  =========  =========  =========  =========  =========  ==========

The marker left is the same M4 spacing fault between the abutted schedule macros as on the first block:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_tx.u_injector.u_schedule_hi.u_macro net:u_tx.u_injector.u_schedule_lo.read_data\[0\]
     bbox = (33.7760, 83.6160) - (33.8000, 83.6640) on Layer M4

Sign-off
========

``signoff run`` with every group, 14 jobs, took 84 minutes (part of it beside the ECO trials) and gave SIGNOFF FAIL.
The record check fails because runs/signoff.csv holds the first routed block's figures, and the constraint change for
the scan inputs moved setup from -2,483.4 to -77.5 ps, hold from -353.2 to -12.2 ps, and the exceptions from 52 to
54. At this commit ``make signoff`` then stopped before its own checks; it now runs them whatever the command gives.

=====================  ==========================================================================================
check                  result on the clean rebuild
=====================  ==========================================================================================
slack                  func and capture setup -77.5 ps at SS (``u_tx.u_builder.body_data[201]`` into
                       ``u_tx.u_encoder.body_lane_one[12]``), 398 endpoints, 10.65 ns in all; ``host_rx_data``
                       outputs -74.7 ps; hold -9.5 ps at FF in func and capture (flit buffer into the history
                       macros' write data, 118 endpoints) and -12.2 ps in shift (150 endpoints); shift setup met
electrical             3,568 slew misses at SS, 240 at TT, 269 at FF; 16 scan ports without a port buffer
clocks                 9 clock pins over the 60 ps slew limit at TT (143.6 ps worst)
rtl                    9 of 16,639 registers differ: ``error5[0..7]`` through the table flop that synthesis made
                       from ``degree4[0]``, although ``degree4`` is listed as moved, and ``event_record[34]``
routing                the one M4 spacing marker
ir                     VDD 5.97% (41.8 mV), VSS 3.09% (21.6 mV), at the east event log macro, fed at the pads
drc                    220 M6.W.2 and 24 V7.M7.EN.1 markers
gatesim                every run passes on both netlists from four starts, ``clock_control`` included
sdc                    passes, with the scan inputs static outside shift
record                 fails, as above
=====================  ==========================================================================================

Every other check passed or had nothing to judge.

The worst setup paths are deep transmit logic between the builder and the encoder, which global routing had at
-20.9 ps. Detailed routing cost them about 57 ps, more than on the first block, where the paths after routing ended
at -67.2 ps under the same constraints.

Own checks
==========

``make signoff-own`` on the final database of the rebuild:

* ``make power-on``: no control output unknown after reset, POWER-ON PASS.
* ``make scan-shift``: all 16 chains (361 to 1,363 flops, 16,402 in all) pass, every ``scan_out`` bit and every
  flop, in 339 s.
* ``make clock-targets`` with the flow's extraction:

  =========  ================  ================  ================  ==============
  corner     clk_tx            clk_rx            clk_cfg           cfg/tx pair
  =========  ================  ================  ================  ==============
  slow       415.1 ps, 67.1    443.2 ps, 61.6    380.4 ps, 61.4    96.1 ps
  fast       293.8 ps, 75.8    313.8 ps, 54.9    241.4 ps, 51.0    103.4 ps
  =========  ================  ================  ================  ==============

  Each clock cell gives the insertion delay and the skew. Insertion misses at the slow corner and the pair's skew at
  both; the skew of each fast clock is met.
* ``make check-cells``: SLVT 1.39% (1,609 of 115,660 cells, fill and taps left out), starting utilization 47.48%.
* ``make idle-power`` on the final database with the flow's extraction: 1.048 mW idle against 77.432 mW in the
  workload at the typical corner, a ratio of 1.35%.

The own checks fail on clock-targets alone.
