=====================================
Third placement: timing by unit
=====================================

``make flow-place NUM_CORES=4`` from an empty build folder on an export of commit 19a9f5b, which adds the slot and
history restructure and the injector's registered merge terms to the second placement's RTL. The link monitor's
restructure (e01d5be) came later and is not in this run. Timing was read by ``flow/placed_timing.tcl`` on
``3_place.odb`` with ``3_place.sdc``: slow corner, ideal clocks, placement parasitics, 5% derates and the
specification's uncertainties.

Figures
=======

===================================  ====================  ====================
figure                               second placement      third placement
===================================  ====================  ====================
commit                               c0b2552               19a9f5b
die                                  331.13 x 166.86 um    332.21 x 166.86 um
standard cells after placement       95,556 (14,112 um2)   96,910 (14,476 um2)
utilization with macros              0.504                 0.509
SLVT cells                           --                    1 of 96,910
setup WNS                            -88.1 ps              -75.3 ps
setup TNS                            -4,807 ps             -2,211 ps
hold WNS                             +10.9 ps              +10.9 ps
===================================  ====================  ====================

The cell counts leave out taps and macros. Three units still fail:

=======================  ========  ========  ====================================================================
unit                     WNS (ps)  failing   worst path
=======================  ========  ========  ====================================================================
``u_tx.u_history``       -75.3     17        ``u_reset_tx.rst`` to ``u_tx.u_history.later_after_pop[1]``,
                                             23 cells
``u_rx.u_link_monitor``  -57.9     28        ``u_rx.u_link_monitor.dlp[19]`` to ``job_logged[0]``
``u_tx.u_injector``      -35.8     73        ``u_tx.u_slots.naks_queued[0]`` to ``u_tx.u_injector.slot_value[9]``
=======================  ========  ========  ====================================================================

.. code-block:: text

   Startpoint: u_reset_tx.rst$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_tx)
   Endpoint: u_tx.u_history.later_after_pop[1]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk_tx)
      145.2  145.2 ^ u_reset_tx.rst$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       70.0  273.6 v place12267/Y (BUFx6f_ASAP7_75t_L)
       36.3  405.4 v place9516/Y (BUFx6f_ASAP7_75t_L)       fanout 14
       71.9  546.5 v _141082_/Y (INVx2_ASAP7_75t_L)         fanout 9
       46.6  725.8 v _142306_/Y (XNOR2x2_ASAP7_75t_L)
       60.1  830.5 ^ _142669_/Y (AND2x2_ASAP7_75t_L)       fanout 7
             900.5 ^ u_tx.u_history.later_after_pop[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
             825.2   data required time
             -75.3   slack (VIOLATED)

Diagnosis
=========

* The transmit reset enters the replay queue's next-state logic as an early term, so the path starts at the reset
  flop near the west edge, crosses the transmit band on two buffers and then runs the whole queue update. The reset
  must act only at the flops.
* The link monitor's path is the one that its restructure in e01d5be shortens to 10 cells in a unit placement. This
  run predates it.
* The injector's merged slot value still waits on the flit kind from the slot control.

The placer used LVT alone, and the resizer added one SLVT cell. Nothing was repaired after placement.
