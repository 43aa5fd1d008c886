=====================================
Layout at the causes
=====================================

The layout of the repaired RTL (*RTL repairs laid out*) reached GDS only with its global route's overflow passed to
the detailed router and without the repairs that follow the global route, and it missed shift setup, slew, clock
insertion, the clock layers and the die area goal. Each miss was traced to its cause, and the block was built again
from a clean clone of c9927ae with ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``.

Causes and fixes
================

=============================  ========================================================  ===============================
miss at ff29a9c                cause                                                     fix (c9927ae)
=============================  ========================================================  ===============================
2 overflow on M6 at global     the transmit root cluster stood in the channel between    the root stands in the north
route, so no repair after it   ``bank0_slice1`` and ``bank1_slice1`` (114.0, 85.6 um),   band just above the history
                               the nearest free point to its sinks' centre, where both   row, as the plan has it, and
                               trunks cross the row with their wide rules and the        its trunk runs north beside
                               macros' pins are reached                                  the west edge, then east
clock insertion at SS          the clock range M5 to M7 let the router run north-south   clock nets that drive no
(357.8 and 361.6 ps)           clock wires on minimum-width M5 (M7 at 8% use): 160 um   register route on M6 and M7
                               of a transmit repeater net (36.0 ps of wire) and 98 um   only
                               of the second receive trunk stage (44.7 ps)
shift setup -85.1 ps           the transmit controller's ``scan_en`` synchronizer sat   both synchronizers hang on the
                               behind three levels of the scan enable tree and a slew    port buffer
                               buffer, because the tree followed the flops' places at
                               global placement and the controller moved later
slew, 12 to 17 pins            the ECO repaired from -504 ps with no repair after the    repairs after the global route
                               global route                                              restored
die area 55,829 um2            the outline followed the repaired RTL's larger area       the outline stays at the
                                                                                         frozen 332.21 x 166.86 um
=============================  ========================================================  ===============================

The controllers' netlist simulation and the idle power run failed on the testbenches' stimulus, not on the netlist
(5f98dfc). After test mode the netlist bench ran function again without the reset that the test session requires:
shift had left the root enable flops holding data of unreset flops, unknown in four states, and the unknown enable
then gated its own domain's clock. The block bench started its reset pins low; Verilator starts every flop at 0, so
the QN flops of the reset synchronizers read 1, started released and were cleared only at the first clock edge, and
``host_tx_ready`` rose at tx edge 2. The pins now fall 0.5 ns after start, which clears the synchronizers as the pin's
level does in silicon. The block bench on RTL with random start values passed in 230 seeds. The checkout advanced to
5f98dfc (bench, model and documents only) before the sign-off step, so the sign-off's bench and gate-level runs and
the own checks ran the new stimulus.

Layout
======

Synthesis gave 94,882 cells. The floorplan kept the frozen outline, with the cells and macros at 47.33% of the core.
The clock roots stood at (123.8, 128.6) um for tx and (272.4, 83.6) um for rx, and the transmit trunk ran 170.6 um with
two buffers. The tree stage met every clock target:

=========  ======  ==================  ===============
clock      corner  insertion (ps)      skew (ps)
=========  ======  ==================  ===============
clk_tx     SS      323.5 (320.0)       54.9 (54.9)
clk_rx     SS      308.9 (307.4)       54.6 (55.1)
clk_tx     FF      219.3 (215.0)       43.2 (49.4)
clk_rx     FF      208.5 (208.9)       36.6 (37.5)
=========  ======  ==================  ===============

The figures in brackets are those of the tree stage of b1235cf, with the root in the channel. After the tree's repair
the block stood at +6.2 ps setup and +18.9 ps hold (slow). The global route ended with no overflow:

.. code-block:: text

   M6             1492595        336712           22.56%             0 /  0 /  0
   Total          8117326       2429002           29.92%             0 /  0 /  0

Its repairs on the global route's parasitics left -1.4 ps setup and +10.0 ps hold. The detailed route ended with no
violation (37,005, 7,207, 5,293, 242, 14 and 0 markers by iteration, 35 minutes at 12 threads). The ECO found the
routed block at -5.5 ps setup (slow) and -12.3 ps hold (fast), with 3 slew violations, and repaired it to -5.5 ps and
+10.0 ps with none; its route of the whole block ended with no violation.

Sign-off and own checks
=======================

The build's own sign-off step failed only on rows of signoff/pending that named the misses of the build before,
since the command fails a row under which nothing fails:

.. code-block:: text

   fail pending/slew/*: nothing fails under the pending row mousehole_fec:electrical:slew/*: remove the row
   fail pending/setup/shift/SS: nothing fails under the pending row mousehole_fec:slack:setup/shift/SS: remove the row
   fail pending/die_area_um2: nothing fails under the pending row mousehole_fec:goals:die_area_um2: remove the row
   SIGNOFF FAIL mousehole_fec (not signed off): 24 passed; failed: slack, electrical, goals; ...

Every check under those rows passed, and every other group passed. With the rows removed, ``signoff run --record``
ran again on the same database with its own output folder and gave:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 622 s
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS mousehole_fec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not compared in the clone, which has no lock folder beside it; CI compares it. ``signoff run --release``
was not run.

=====================  ===================================  ===================================
figure                 ff29a9c                              c9927ae
=====================  ===================================  ===================================
setup, func at SS      met                                  +4.0 ps (``host_tx_valid`` to the host
                                                            port's leaf clock gate)
setup, shift at SS     -85.1 ps                             +38.8 ps (``scan_en`` into the tx
                                                            controller's synchronizer)
hold, worst            +3.1 ps                              +8.0 ps (FF)
slew                   12 to 17 pins over 0.32 ns           none, worst 0.286 ns
die area               55,829 um2                           55,432 um2
IR drop, VDD and VSS   not read                             1.87% and 1.42%
=====================  ===================================  ===================================

The own checks of ``make signoff`` all passed:

=====================  ==========================================================================================
check                  result
=====================  ==========================================================================================
power-on               passed
scan shift             every chain, passed
clock targets          met at both corners: clk_tx 333.8 ps and clk_rx 317.2 ps insertion at SS, skew 56.0 and
                       56.7 ps, the cfg/tx pair 56.0 ps; at FF 228.6 and 217.3 ps, skew 42.8 and 37.6 ps, pair
                       54.6 ps
clock layers           381 clock nets that drive no register on M5 to M7, passed
cells                  SLVT 2,173 of 112,095 cells (1.94%), starting utilization 47.82%, passed
idle power             13.99% with both fast domains enabled (10.175 of 72.709 mW), 1.36% disabled, passed
hand-off               LEF, Liberty and every mode's SDC, passed
controllers' netlist   both corners passed, 42 of 42 pulses after test mode; narrowest phase 0.426 ns (slow)
=====================  ==========================================================================================

The idle ratio was 11.87% on the build at 089d5c2. Its rise to 13.99% was not analysed.

The mutant check passed in both sign-off runs with two survivors, which the build of b1235cf had reported too:

.. code-block:: text

   note: survivor 18 (all): rtl/tx_host_port.sv:38: bit 0 of a constant inverted in 'beat_valid <= 1'b0;'
   note: survivor 20 (all): rtl/flush_handshake.sv:44: 'request || holding' stuck at 0 in
         'request || holding || remote_request_sync', in the logic of u_rx_to_cfg.u_source_flush.closed

Neither changes data at the ports. Number 18 keeps the tx root gate open until the eleventh ``clk_tx`` edge after a tx
reset of the disabled transmitter, against the eighth, and number 20 loses the receive end's first snapshot after a
cfg reset, so ``rx_locked`` returns two cfg cycles later. The interface note now bounds both, and the bench checks the
bounds in ``gated_resets`` and ``resets`` (0703827). On the RTL, ``signoff run --only mutants`` then found no survivor,
and every bench run passed. The bounds leave one cycle of margin at the bench's fixed clock phases.

Clock paths
===========

``make clock-path`` on the final database, with the flow's extraction:

======================================  ===================  ===================
stage                                   ff29a9c              c9927ae
======================================  ===================  ===================
second receive trunk stage, wire        44.7 ps, M5 98.3 um  13.5 ps, M5 1.1 um
transmit repeater 3, wire               36.0 ps, M5 160.4 um 16.8 ps, M5 6.4 um
clk_tx insertion at SS                  357.8 ps             333.8 ps
clk_rx insertion at SS                  361.6 ps             317.2 ps
======================================  ===================  ===================
