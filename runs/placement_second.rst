=====================================
Second placement: timing by unit
=====================================

The CI run's database at commit c0b2552 (``INJECTORS`` = 2, the slot choice registered a cycle ahead, the injector's
zero tests kept in flops), carried on through resizing and detailed placement with ``make flow-place``. Timing as in
the first placement: ``flow/placed_timing.tcl``, slow corner, ideal clocks, flow constraints.

Figures
=======

===================================  ====================  ====================
figure                               first placement       second placement
===================================  ====================  ====================
commit                               7c74190               c0b2552
cells after synthesis                101,247               92,075
die                                  338.04 x 170.10 um    331.13 x 166.86 um
standard cells after placement       106,936 (15,507 um2)  95,556 (14,112 um2)
setup WNS                            -822.6 ps             -88.1 ps
setup TNS                            -66,012 ps            -4,807 ps
hold WNS                             10.8 ps               10.9 ps
===================================  ====================  ====================

The plan asks for -44 ps or better at placement. Four units still fail:

=======================  ========  ========  ====================================================================
unit                     WNS (ps)  failing   worst path
=======================  ========  ========  ====================================================================
``u_tx.u_history``       -88.1     45        ``u_tx.u_builder.offset[2]`` to ``u_tx.u_history.queue[16]``, 19 cells
``u_tx.u_injector``      -51.4     50        ``u_tx.u_slots.naks_queued[0]`` to ``u_tx.u_injector.countdown[5]``,
                                             18 cells
``u_rx.u_link_monitor``  -35.3     30        ``u_rx.u_link_monitor.dlp[20]`` to
                                             ``u_rx.u_link_monitor.job_logged[3]``, 18 cells
``u_tx.u_encoder``       -13.7     1         ``u_tx.u_builder.tail_tlp[73]`` to ``u_tx.u_encoder.tail_one[3]``,
                                             16 cells
=======================  ========  ========  ====================================================================

.. code-block:: text

   Startpoint: u_tx.u_builder.offset[2]$_SDFF_PP0_
   Endpoint: u_tx.u_history.queue[16]$_SDFF_PP0_
     163.9  163.9 ^ u_tx.u_builder.offset[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
      81.4  424.3 v _151179_/Y (OR4x1_ASAP7_75t_L)
      67.9  561.8 ^ place8175/Y (BUFx2_ASAP7_75t_L)
      49.4  808.2 v place8070/Y (BUFx6f_ASAP7_75t_L)
      69.1  877.4 ^ _140690_/Y (NAND2x2_ASAP7_75t_L)
      20.7  917.5 ^ _140725_/Y (AOI21x1_ASAP7_75t_L)
            829.5   data required time
            -88.1   slack (VIOLATED)

The worst path runs from the builder's word offset into the replay queue. These paths are 16 to 19 cells deep, and
within reach of timing repair, which the flow runs only after the clock tree. No run has repaired them yet.
