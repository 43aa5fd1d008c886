==========================================
CI flow from an empty build folder
==========================================

``make flow-ci NUM_CORES=8`` at commit c0b2552, from an empty build folder, on a machine shared with other jobs. It
synthesizes, sizes the die, builds the floorplan, places globally with the chains stitched, checks the constraints of
every mode and the floorplan and scan targets, and runs ``signoff --early`` on the placed database.

Result
======

Every check passed, in 35 min 33 s.

===========================================================  ==========
step                                                         minutes
===========================================================  ==========
synthesis (canonicalize, Yosys, database)                    5.6
floorplan, macros, taps, grid and supply check               2.8
global placement, timing and routability driven              20.4
constraint checks of four constraint sets, floorplan check   1.5
``signoff --early``, three modes at three corners            5.2
===========================================================  ==========

.. code-block:: text

   flow: constraints read cleanly
   func: constraints read cleanly
   shift: constraints read cleanly
   capture: constraints read cleanly
   utilization 0.470 planned, 0.504 placed, die 331.1 x 166.9 um
   FLOORPLAN CHECK PASSED
   PASS  constrained  26 of 26 items passed, 280 s
   PASS  exceptions   3 of 3 items passed, 281 s
   PASS  sdc          32 of 32 items passed, 285 s
   figures: timed_endpoints=1.058e+05 exceptions=52 excepted_endpoints=3802 max_delays_ns=0.8889

The narrowed crossing bounds removed the note on false paths inside one clock that the first early run gave. The
chains came to 8 of 935 or 936 flops in clk_tx, 6 of 1,355 or 1,356 in clk_rx and 2 of 361 in clk_cfg.

Global placement takes more than half of the time. Its routability mode did not reach its target congestion (1.0193
against 1.01) and ran about 2,000 iterations, against 573 on the first placement, and each of its two timing passes
runs a full ``repair_design``. The statement of work aims CI at 20 minutes. This run is within the 60 minutes that the
flow was given, not within 20.

Not run here: ``signoff-function`` (the other half of ``make test``) and ``flow-check-bad``, which is not part of CI.
