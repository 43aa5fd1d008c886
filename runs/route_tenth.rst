=====================================
RTL repairs laid out
=====================================

Directed simulation at the ports found four departures from the specification, and a reading of the mode files one
gap in the constraints. All five were repaired together and the block was laid out again.

=====  ===================================================================  ===========================================
item   fault                                                                repair
=====  ===================================================================  ===========================================
1      after a gap of N flits was filled, our flits kept the old ACK for   the expected number moves past the whole
       about 2N + 30 ``clk_tx`` cycles, and a NAK asked meanwhile named    run of marked numbers in one step (d34b6ba)
       a number that we had received
2      a NAK request that had reached the transmitter was never           an ACK request withdraws every waiting NAK
       withdrawn                                                           that it acknowledges (ddc4cab)
3      ``host_tx_ready`` was high in the first cycle of the internal tx    ready resets from the synchronizer's early
       reset, and a beat taken at the next edge was lost                   stage (013d4d0)
4      a tx reset with rx gated let one record through the flush into     a flushed end closes when the other end's
       the NAK table                                                       request arrives (92fe93d)
5      ``scan_en`` was held by case analysis in every sign-off mode        shift times it on each domain's scan clock
                                                                           (2bb35c5, 63cf51d)
=====  ===================================================================  ===========================================

Tests
=====

The bench's NAK model follows the withdrawal rule, and new checks cover items 1 to 4 (1712d22). Each fails on the
commit before its repair and passes after it:

.. code-block:: text

   f6a1a51  no flit started with ACK 251 or later within 32 cycles of the report of partner flit 235, which filled a gap
   d34b6ba  NOP flit starting at tx cycle 5486 carries a NAK of partner flit 131, which its own ACK 131 covers
   ddc4cab  host_tx_ready high after tx edge 361 in the tx reset: rst_tx_n fell after edge 359 and is low
   013d4d0  COUNTER[9] reads 18, expected 17

On the repaired RTL every run passes. The worst ACK latency over all runs, from a flit's report at ``host_rx`` to the
start of our first flit that carries its ACK, is 31 ``clk_tx`` cycles for a flit in order and 30 after a gap fill,
against the bench's bound of 32, which the plan now gives.

The early sign-off run on the placed database of b1235cf failed its constrained check on the new shift constraints:

.. code-block:: text

   fail crossings/shift: scan_clk_tx to clk_tx, scan_clk_rx to clk_tx, scan_clk_cfg to clk_tx: no bound on the paths
        to u_occ_tx.u_scan_enable_sync.stage_first$_DFF_P_/D; ...

63cf51d bounds ``scan_en`` into the controllers' synchronizers to one fast period after the tester's 2.5 ns, with no
hold check, and the same run then passed (26 of 26 constrained items).

Layout
======

``make signoff NUM_CORES=14`` ran from a clean clone of b1235cf. Synthesis gave 94,882 cells (92,826 before), the
link monitor 7,064 of them. The tree stage met every clock target: clk_tx 320.0 and clk_rx 307.4 ps insertion at SS,
skew 54.9 and 55.1 ps, the cfg/tx pair 54.9 ps; at FF 215.0 and 208.9 ps, skew 49.4 and 37.5 ps, the pair 50.4 ps.
After the tree's repair the block stood at -5.0 ps setup and +10.1 ps hold (slow).

The global route then stopped with 2 overflow on M6:

.. code-block:: text

   M6             1505672        311797           20.71%             1 /  0 /  2
   [ERROR GRT-0116] Global routing finished with congestion.
   bbox = (114.5700, 85.5000) - (115.1400, 86.0700)
   bbox = (109.4400, 85.5000) - (110.0100, 86.0700)

Both GCells lie in the channel between the history macros ``bank0_slice1`` and ``bank1_slice1``. Over the macros M6 is
the only east-west layer, and the event log's read data and the encoder's nets cross there. In the channel the receive
trunk and the transmit root net run east and west with their wide rules at y 85 to 86 um, and the guides on M6 across
x 115.5 um hold 5 to 10 nets in every GCell row from y 78 to 94 um. The overflow stood at 2 from the 15th of the 30
iterations on, and a second route with 100 iterations was at the same point at its 10th.

The global route now passes what it cannot clear to the detailed router (0d81b5e, 910077f). With the overflow left,
the incremental route that ends the first repair after the global route ran on one thread in the maze router for over
20 minutes without ending, so those repairs are skipped (d19b753) and the ECO stage repairs on the routed parasitics,
as it always has. The build went on from the tree stage of the same clone at d19b753, whose inputs to synthesis,
placement and the tree equal those of b1235cf but for a comment in ``constraints/flow.sdc``.

That last step did not hold either, since ORFS ends its global route step with an incremental route that takes no
congestion allowance even when the repairs are skipped:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

ff29a9c runs the global route as a script of the project's own (``flow/global_route.tcl``): the layer and clock cell
hooks, pin access and the route with the overflow allowed, and no repair after it. The detailed route then ended with
no violation (35,611, 6,367, 4,827, 197, 14, 7, 7 and 0 markers by iteration), so the two overflowing GCells were
resolved there.

The repair after the global route had taken the tree stage's -5.0 ps to about the ECO's starting point in every
earlier build (-0.9 ps on the trial of *Clock wires held as special wires*). Without it the ECO found the routed
block far short, and its repair, which moves no placed cell, did not close it:

.. code-block:: text

   ECO routed   slow setup WNS   -504.0 ps TNS   -11912.6 ps hold WNS    -41.1 ps TNS      -55.5 ps
   ECO routed   fast setup WNS   -119.0 ps TNS     -797.2 ps hold WNS    -41.0 ps TNS    -3338.9 ps
   ECO hold     slow setup WNS    -26.4 ps TNS     -153.0 ps hold WNS     20.5 ps TNS        0.0 ps
   ECO hold     fast setup WNS     92.9 ps TNS        0.0 ps hold WNS     10.0 ps TNS        0.0 ps

A timing report on the repaired database (routed parasitics, with the ECO's new nets unannotated, a scratch session)
puts every remaining failure on one path class. ``host_tx_valid`` arrives 445 ps after the mean clock arrival, and
passes the accept gate and four buffers to the enables of the sixteen copies of the host port's leaf clock gate:

.. code-block:: text

   445.0  770.8 v input external delay
    18.4  793.5 v port_buffer_host_tx_valid/Y (BUFx12f_ASAP7_75t_SL)
    55.5  849.0 ^ _146574_/Y (INVx5_ASAP7_75t_SL)
    17.8  866.8 v _146575_/Y (NOR2x2_ASAP7_75t_SL)
    ...
    22.6 1045.3 v u_tx.u_host.clock_gate_0_clone_10/ENA (ICGx5_ASAP7_75t_SL)
   -26.6   slack (VIOLATED)

The repair changed 3,751 nets, and the ECO's detailed route then routed the whole block again.

Sign-off and own checks
=======================

The sign-off step ran with ``--record`` from the clone at ff29a9c. It gave SIGNOFF FAIL with 23 groups passed,
routing included (6 of 6), and four failed:

.. code-block:: text

   fail setup/shift/SS: -0.085119 ns (at least 0), scan_en to u_occ_tx.u_scan_enable_sync.stage_first$_DFF_P_/D
   fail slew/func/SS: 12 pins over; worst far_slew_buffer_13923586/A 0.3418 ns (at most 0.32)
   fail die_area_um2: 55829 (at most 55700)
   fail unlisted/shift: 9 crossings with no [[crossing]] entry: rst_cfg_n (asynchronous) to u_reset_cfg.u_sync[1] ...

The crossings failures were of the configuration (a gated_by name and the reset pins in shift), and
``signoff run --only crossings`` on the same database passed 18 of 18 after the mend. Hold was met in every mode, by
+3.1 ps at the worst corner. The figures that ``--record`` wrote into the clone's runs/signoff.csv were not committed,
so the committed record still holds release 1.0's.

The own checks ran one by one after the sign-off step:

=====================  ==========================================================================================
check                  result
=====================  ==========================================================================================
clock targets          missed at SS: clk_tx 357.8 ps, clk_rx 361.6 ps insertion, skew 77.9 and 55.6 ps; met at FF
clock layers           2 of 504 nets over their allowance below M5 (4.1 and 8.4 um)
cells                  SLVT 2,148 of 112,504 cells, starting utilization 47.48%, passed
scan shift             every chain, passed
hand-off               LEF, Liberty and every mode's SDC, passed
power-on               passed
controllers' netlist   failed at both corners: after test mode the gated tree outputs went unknown and missed 39
                       of 42 PLL pulses
idle power             failed: the netlist workload run failed the new ready check at power-on
=====================  ==========================================================================================

The insertion miss is in the trunks. The receive trunk's second stage took 44.7 ps of wire with 98.3 um of its 206 um
on M5, and a transmit repeater net 36.0 ps with 160.4 um on M5, where both cross the history row, whose one east-west
layer is M6. The controllers' netlist failure and the idle power run are diagnosed in *Layout at the causes*.
