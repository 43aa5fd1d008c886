=====================================
Fourth placement: timing by unit
=====================================

``make flow-place NUM_CORES=6`` from an empty build folder on an export of commit 8e3d9b3. Since the third placement
it adds the link monitor's restructure (e01d5be), the NAK wait flag of the slot control (51f8832), the replay queue
moved by one-hot selects from flops (334f4d2) and the Gray FIFO's read data without the valid gate (8e3d9b3). Timing
was read by ``flow/placed_timing.tcl`` on ``3_place.odb`` with ``3_place.sdc``: slow corner, ideal clocks, placement
parasitics, 5% derates and the specification's uncertainties. A run at 334f4d2 alone was stopped in synthesis, once
the Gray FIFO change was ready, and gave no figures.

Figures
=======

===================================  ====================  ====================
figure                               third placement       fourth placement
===================================  ====================  ====================
commit                               19a9f5b               8e3d9b3
die                                  332.21 x 166.86 um    332.21 x 166.86 um
standard cells after placement       96,910 (14,476 um2)   96,450 (14,461 um2)
utilization with macros              0.509                 0.509
SLVT cells                           1                     0
setup WNS                            -75.3 ps              -7.1 ps
setup TNS                            -2,211 ps             -32.7 ps
hold WNS                             +10.9 ps              +10.7 ps
===================================  ====================  ====================

The placed worst slack is within the plan's 44 ps (5% of the period) at placement, before any repair. Six endpoints
fail, in two units:

=======================  ========  ========  ====================================================================
unit                     WNS (ps)  failing   worst path
=======================  ========  ========  ====================================================================
``u_tx.u_history``       -7.1      2         ``host_tx_valid`` (445 ps outside) to
                                             ``u_tx.u_history.outstanding[7]``, 13 cells
``u_rx.u_link_monitor``  -5.7      4         ``u_rx.u_link_monitor.took_record[3]`` to ``job_logged[1]``
=======================  ========  ========  ====================================================================

.. code-block:: text

   Startpoint: host_tx_valid (input port clocked by clk_tx)
   Endpoint: u_tx.u_history.outstanding[7]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk_tx)
      445.0  445.0 v input external delay
       41.6  527.1 v input908/Y (BUFx2_ASAP7_75t_L)
       54.5  606.5 v _152589_/Y (AND2x2_ASAP7_75t_L)
       31.3  767.3 v _141093_/Y (NOR3x1_ASAP7_75t_L)
       27.7  840.8 ^ _141114_/Y (OA21x2_ASAP7_75t_L)
             840.8 ^ u_tx.u_history.outstanding[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
             834.8   data required time
              -7.1   slack (VIOLATED)

Diagnosis
=========

* The reset no longer reaches the replay queue: the Gray FIFO's data path starts at its storage flops.
* The worst path now starts at the ``host_tx_valid`` pin. The accept of a completing host beat reserves a slot and
  counts the flit as outstanding in the same cycle, so the pin's 445 ps outside budget leaves about 400 ps for the
  window count. The next step is to take the window count from the registered accept, if the window's full test
  can allow for the cycle that this adds.
* The link monitor's job bookkeeping misses by 5.7 ps after its restructure.

Nothing was repaired after placement, and the placer used LVT alone. The clock tree was not built on this placement.
