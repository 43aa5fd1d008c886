=====================================
First placement: timing by unit
=====================================

Run of ``make flow-place`` at commit 7c74190 on the full design at the slow corner: scan flops swapped in after the
floorplan, chains stitched after global placement, the synthesized leaf clock gates, LVT with SLVT open to the resizer,
5% derates, 27 ps of setup uncertainty on the fast clocks. Placement is timing and routability driven at a target
density of 0.58. Timing was read by ``flow/placed_timing.tcl`` on ``3_place.odb`` with the flow's constraints,
placement parasitics and ideal clocks.

Figures
=======

===================================  =======================================
core                                 335.88 x 167.94 um
utilization, plan                    0.470
utilization, placed                  0.506
standard cells after placement       106,936 (15,507 um2), none of them SLVT
setup WNS, slow corner               -822.6 ps
setup TNS, slow corner               -66,012 ps
hold WNS, slow corner                10.8 ps
run time to ``3_place.odb``          31 min at 8 threads, synthesis included
===================================  =======================================

The plan asked for a placed WNS of -44 ps or better. The miss lies in the RTL: five units have failing endpoints, and
the three worst paths are 52, 34 and 22 cells deep, which no sizing or buffering recovers.

================================  ========  ========  =================================================================
unit                              WNS (ps)  failing   worst path
================================  ========  ========  =================================================================
``u_tx.u_history``                -822.6    59        ``u_tx.u_slots.credit[3]`` to ``u_tx.u_history.replay_seq[0]``,
                                                      52 cells, arrival 1654 ps
``u_tx.u_injector``               -264.7    530       ``u_tx.u_injector.slot_byte[31]`` to the enable of leaf gate
                                                      ``clock_gate_30``, 34 cells
``u_tx.u_host``                   -98.1     1         ``u_tx.u_slots.credit[3]`` to ``u_tx.u_host.host_tx_ready``,
                                                      22 cells
``u_rx.u_link_monitor``           -91.5     95        ``u_reset_rx.rst`` to ``u_rx.u_link_monitor.entry_seq[61]``,
                                                      29 cells
``u_tx.u_slots``                  -41.2     9         ``u_tx.u_slots.chosen`` to ``u_tx.u_slots.credit[6]``, 26 cells
================================  ========  ========  =================================================================

The receive XOR cone, the encoder and the builder meet timing at placement. Tool lines for the worst path:

.. code-block:: text

   Startpoint: u_tx.u_slots.credit[3]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_tx)
   Endpoint: u_tx.u_history.replay_seq[0]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk_tx)
     151.6  151.6 ^ u_tx.u_slots.credit[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      40.2  320.3 v _169214_/Y (XOR2x2_ASAP7_75t_L)
      47.1  681.9 v place12166/Y (BUFx10_ASAP7_75t_L)           fanout 28
      56.8 1137.1 ^ _149607_/Y (OAI21x1_ASAP7_75t_L)
      27.6 1574.9 v place11465/Y (BUFx6f_ASAP7_75t_L)
      16.8 1654.4 ^ _150541_/Y (NOR2x1_ASAP7_75t_L)
           1654.5 ^ u_tx.u_history.replay_seq[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
            861.9   data required time
           -822.6   slack (VIOLATED)

Diagnosis
=========

* The worst path runs from the pacing credit through the slot choice into the replay queue, whose head register is
  ``replay_seq``. The queue moves when a replay starts, and the start depends on the credit compare of the same cycle.
  The start decision must be registered a cycle ahead, as ``pace_now_next`` already is for the compare, or the queue
  must move a cycle after the start.
* The injector's leaf clock gates take their enables from the slot byte through the symbol match of the generators.
  Synthesis folded that decode into the enable of an inferred gate, so the whole match lies in front of the gating
  check. A registered enable for each generator's register group removes it.
* ``host_tx_ready`` is computed from the credit through the same slot logic in one cycle.
* The link monitor's table update takes the receive reset at its start, after three buffers that carry the reset net
  across the receive band, and then 26 more cells of table logic.

What was not run: no timing repair at placement (the flow repairs after the clock tree), no fast corner, no
propagated clocks. The timing-driven placement made the same paths critical in both of its timing iterations.
