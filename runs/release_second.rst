=================
Release 1.1 build
=================

``make signoff NUM_CORES=12``, with its default flags, ran once from a clean clone of 05f3259, from synthesis to the
own checks, and ended without error in 3 hours 26 minutes (12,352 s). Its own sign-off step gave SIGNOFF PASS and
every own check passed. ``signoff run --record`` and then ``signoff run --release`` ran on the same build at 12
threads, each with an output folder of its own.

The flow scripts are those of c9927ae, whose build is recorded in *Layout at the causes*. The commits after it change
the testbench, the Murphi model and the documents. The build repeats that one exactly: the same global route and
repair lines, the same ECO lines, the same sign-off figures (the record check passed 25 of 25 against
``runs/signoff.csv``), the same clock figures, and ``make flow-picture`` drew the same ``layout.png``, byte for byte.

Stages
======

==================  ============  ==========================================================================
stage               elapsed       result
==================  ============  ==========================================================================
synthesis           2.3 min       94,870 cells and 12 macros
floorplan, grid     1.2 min       frozen outline, 332.21 by 166.86 um
placement           7.4 min
clock tree          10.8 min      scan stitching and the scripted tree; clk_tx 323.5 ps, clk_rx 308.9 ps (SS)
repair after tree   4.3 min
global route        11.3 min      no overflow; after its repairs -1.4 ps setup, +10.0 ps hold
detailed route      33.5 min      no violation, 23.7 GB peak at 12 threads
ECO                 37.7 min      repair: -5.5 ps setup (slow), hold +28.7 and +10.0 ps; 706 nets routed
                                  again, no violation
final, GDS          6.7 min
hand-off views      7.1 min
sign-off step       50.7 min      12 threads, SIGNOFF PASS
own checks          33 min        every check passed
==================  ============  ==========================================================================

The build reached the routed database in 1 hour 48 minutes.

Sign-off
========

The build's own step:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mousehole_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's working folder. ``signoff lock`` in the working
folder passes.

==================  ===========  =========================================================================================
check               slack (ps)   path
==================  ===========  =========================================================================================
setup, func, SS     +4.0         ``host_tx_valid`` to ``u_tx.u_host.clock_gate_0/ENA``
setup, func, TT     +71.7        the same
setup, func, FF     +106.5       the same
setup, shift, SS    +38.8        ``scan_en`` to ``u_occ_tx.u_scan_enable_sync.stage_first``
hold, func, SS      +30.3        ``s_axi_rready`` to ``u_axi.s_axi_rvalid``
hold, func, TT      +18.5        ``u_tx.u_encoder.flit_buffer[630]`` to ``u_tx.u_encoder.flit_buffer[118]/SI``
hold, func, FF      +8.0         ``u_tx.u_encoder.flit_buffer[738]`` to ``u_tx.u_encoder.tail_beat[176]/SI``
output, func, SS    +57.3        ``u_rx.u_host_port.host_rx_verdict[1]`` to ``host_rx_verdict[1]`` (setup)
slew, every mode    0 pins over  worst 0.286 (SS), 0.279 (TT) and 0.284 ns (FF) against 0.32 ns
==================  ===========  =========================================================================================

Capture gives the figures of func, and shift's hold equals func's. IR drop is 1.87% on VDD (13.1 mV) and 1.42% on VSS
(9.95 mV), both at the event log macros. The routing check found no open, short or rule violation on 114,500 signal
nets. The DRC deck ran on the windows that the sign-off draws, and the macros are black boxes taken as their LEF pins.
Power in the sustained workload is 132.8 mW at TT, with the macros' power from their typical-only models, so it is an
estimate.

Own checks
==========

==================  =======================================================================================
check               result
==================  =======================================================================================
clock targets       clk_tx 333.8 ps insertion, 56.0 ps skew; clk_rx 317.2 ps, 56.7 ps; cfg/tx pair 56.0 ps
                    (SS); at FF 228.6 and 217.3 ps, skew 42.8 and 37.6 ps, pair 54.6 ps: met
clock layers        381 clock nets that drive no register on M5 to M7: pass
check-cells         SLVT 1.94% (2,173 of 112,095 cells), starting utilization 47.82%: pass
scan-shift          16 chains, 16,413 flops (361 to 1,364 a chain), 2,760 shift cycles: pass
power-on            pass
idle-power          13.99% with both fast domains enabled (10.175 of 72.709 mW), 1.36% disabled (0.991 mW): pass
handoff-check       LEF (2,212 signal pins), both Liberty views (2,212 pins, 6,644 arcs) and the three SDCs: pass
occ-netlist         two pulses per capture, none in shift, no glitch, at both corners: pass. The cfg
                    multiplexer's narrowest high phase is 0.124 ns (slow) and 0.158 ns (fast); the bench does
                    not judge it
==================  =======================================================================================

Release runs
============

``signoff run --record`` ran beside the own checks and took 45 minutes. It wrote the same 23 figures to
``runs/signoff.csv``, which did not change:

.. code-block:: text

   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mousehole_fec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` ran after it, alone, and took 40 minutes:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mousehole_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Not run or not judged
=====================

- The own checks do not judge the cfg multiplexer's phase, and the rise of the idle ratio from 11.83% at release 1.0
  to 13.99% was not analysed.
- The lock check ran only in the working folder, not in the clone of the build.
