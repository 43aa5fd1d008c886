=====================================================
Fifth routed block: the ECO stage through sign-off
=====================================================

``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` ran from a clean clone at 711722f, whose ECO route removes the
wires of every net and routes the whole block again on the ECO's global route. Up to the routed database the scripts
are those of 20d749e, and the build gave the same figures as the fourth block at every stage. The ECO stage was then
run twice more in the same clone, each time after a commit that changed only ``flow/eco_repair.tcl``, and each run
went on through the final database, the hand-off views, ``signoff run --record`` and the own checks
(``make flow-eco flow-final handoff signoff-run signoff-own``). The stages before the ECO read no file that these
commits changed, so they were not run again.

Stages
------

==================  ============  ==========================================================================
stage               elapsed       result
==================  ============  ==========================================================================
synthesis           2.1 min       92,826 cells
floorplan, grid     1.6 min
placement           10.4 min      global placement 6.1 min, repair 2.7 min; 16,410 scan_en pins behind 792
                                  tree buffers
clock tree          11.3 min
repair after tree   4.3 min       setup +50.2 ps (slow), hold +18.7 ps (slow) and +8.1 ps (fast)
global route        12.4 min      no overflow, 370 hold buffers
detailed route      28.0 min      no violation, 23.9 GB peak at 14 threads
ECO extraction      4 min
ECO repair          4 min         setup +50.4 ps (slow), hold +18.9 and +10.0 ps, no slew pin over the limit
ECO route           27.5 min      whole block, 110,407 nets, no violation, no open net, 22.5 GB peak
final, GDS, views   about 10 min
signoff run         34 min        14 threads
own checks          about 20 min
==================  ============  ==========================================================================

The build reached the routed database in 70 minutes, and one ECO stage with the final database and the views takes
43 minutes (2,596 s).

ECO route
---------

Routing only the changed nets around the old wires never ended cleanly on the 70cb1b5 and 20d749e databases (five
tries). Removing every signal and clock wire and routing again on the ECO's global route ended at the first try with
no violation and no open net, in 24.3 minutes of detailed routing:

.. code-block:: text

   [INFO FLW-0994] Wires of 110407 nets removed
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:55:07, elapsed time = 00:24:17, memory = 19349.78 (MB), peak = 22507.88 (MB)

The same method on the flow's small example design (gcd) left every multi-pin net with a guide after the ECO's
global route, and the whole route completed.

Slew at the test enables of the leaf clock gates
------------------------------------------------

The leaf clock gates' test enables (SE) hang on ``test_mode``, whose net the repair at placement had built as a few
long branches with 50 loads each, from BUFx24 drivers in the transmit band across to the builder. The ECO's
``repair_design`` left 16 SE pins over the limit at the slow corner (0.36 ns), since it estimates the nets that it
builds. The first change (a9cbe9f) buffered the pins still over the limit at the centre of each group on their net,
and the sign-off then found 12 more pins of the same nets over the limit at FF:

.. code-block:: text

   fail  slew/func/FF    12 pins over; worst u_tx.u_builder.clock_gate_1/SE 0.3294 ns (at most 0.32)
   pass  slew/func/SS    0 pins over; worst u_tx.u_builder.clock_gate_1/SE 0.3152 ns (at most 0.32)

The flow's own timing on the final database read 0.315 ns there at its fast corner, under the limit. The second
change (44b0ca1) buffers every input pin over the limit less the repair's 20% margin, and does it ahead of the setup
and hold repair, which then sees the new buffers. It placed 33 buffers: 16 on the ``test_mode`` branches to the clock gates'
test enables, one on a ``scan_en`` branch, and 16 on data nets with one to three far loads, most of those loads hold
buffers.

Sign-off
--------

``signoff run --record`` with every group took 34 minutes at 14 threads after the first ECO and 36 minutes after the
second, beside CI. After the first ECO:

.. code-block:: text

   SIGNOFF FAIL mousehole_fec (not signed off): 25 passed; failed: slack; open: electrical; ...
   fail  slew/func/FF    12 pins over; worst u_tx.u_builder.clock_gate_1/SE 0.3294 ns (at most 0.32)
   fail  pending/*: nothing fails under the pending row mousehole_fec:slack: remove the row

After the second ECO, every check passes and the run failed only on the two pending rows under which nothing failed,
which were then removed:

.. code-block:: text

   SIGNOFF FAIL mousehole_fec (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record
   fail  pending/*: nothing fails under the pending row mousehole_fec:electrical: remove the row
   fail  pending/*: nothing fails under the pending row mousehole_fec:slack: remove the row

``signoff run --release`` on the same database, after the two rows were removed (8bff719), took 38 minutes at 12
threads:

.. code-block:: text

   SIGNOFF PASS mousehole_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Worst paths by mode and corner after the second ECO (func and capture give the same figures):

==================  ===========  =========================================================================================
check               slack (ps)   path
==================  ===========  =========================================================================================
setup, func, SS     +35.9        ``u_tx.u_builder.body_data[27]`` to ``u_tx.u_encoder.body_partial[52]``
setup, func, TT     +156.0       ``host_tx_valid`` to ``u_tx.u_host.clock_gate_0_clone_2/ENA``
setup, func, FF     +183.8       the same
setup, shift, SS    +466.9       ``u_occ_tx.capture_enable`` to ``u_occ_tx.u_func_gate.u_cell/ENA``
hold, func, SS      +25.8        ``host_tx_data[488]`` to ``u_tx.u_host.beat_data[488]``
hold, func, TT      +18.1        ``u_tx.u_builder.body_data[9]`` to ``u_tx.u_builder.body_data[193]/SI``
hold, func, FF      +9.2         ``host_tx_data[355]`` to ``u_tx.u_host.beat_data[355]``
hold, shift, FF     +9.2         the same
slew, SS / TT / FF  0 pins over  worst 0.296, 0.269 and 0.277 ns against 0.32 ns
clock slew, TT      0 pins over  worst 47.6 ps against 60 ps
==================  ===========  =========================================================================================

IR drop, DRC and routing:

.. code-block:: text

   pass  drop/VDD   2.6963 % (at most 3), 18.9 mV at u_event_log.u_regfile_high.u_macro (326.732, 66.624)
   pass  drop/VSS   1.4237 % (at most 3), 9.97 mV at u_event_log.u_regfile_low.u_macro (326.732, 100.416)
   pass  deck       ran 258 rules; markers in build/signoff/mousehole_fec/drc/violations.txt
   note: 47923 markers lie in 15 rules that stock blocks break too, and are not judged
   pass  opens      0 of 113234 signal nets open
   pass  rules      0 violations

The deck ran on 116 of the die's 578 windows, as the sign-off draws them. Power in the sustained workload is 131.9 mW
at TT, with the macros' power estimated from their typical-only models.

Own checks
----------

Own checks on the final database after the second ECO, as ``make signoff`` ends with them:

==================  =======================================================================================
check               result
==================  =======================================================================================
clock targets       clk_tx 324.7 ps insertion, 66.7 ps skew; clk_rx 366.6 ps, 53.9 ps; cfg/tx pair 66.7 ps
                    (SS); at FF 227.4 and 254.3 ps, pair 63.2 ps: missed at SS by clk_rx insertion
check-cells         SLVT 1.80%, starting utilization 47.51%: pass
scan-shift          16 chains, 16,406 flops, 2,758 shift cycles: pass
power-on            pass
idle-power          11.83% with both fast domains enabled (8.524 of 72.081 mW), 1.37% disabled: pass
handoff-check       LEF, both Liberty views (2,212 pins, 6,644 arcs) and the three SDCs: pass
occ-netlist         two pulses per capture, none in shift, no glitch, at both corners: pass
==================  =======================================================================================

After the first ECO the same checks gave the same results, with clk_rx at 367.0 ps, the idle ratio at 11.82% with
both fast domains enabled and 1.37% with both disabled, and SLVT at 1.81%.

Before and after
----------------

=============================  ======================  ======================  ======================
figure                         20d749e, no ECO         first ECO (a9cbe9f)     second ECO (44b0ca1)
=============================  ======================  ======================  ======================
setup WNS at SS                -22.3 ps, 9 endpoints   +36.1 ps                +35.9 ps
hold WNS at FF                 met                     +8.6 ps                 +9.2 ps
slew pins over 0.32 ns         36 (SS), 53 (FF)        12 (FF), 0.329 ns       0
ECO detailed route             never completed clean   first try, 24.3 min     first try, 24.5 min
clk_rx insertion at SS         365.7 ps                367.0 ps                366.6 ps
sign-off groups failing        slack, electrical       slack row, electrical   only their pending rows;
                                                                               SIGNOFF PASS with --release
=============================  ======================  ======================  ======================

The cell area grew by 4 um2 (16,349 to 16,353 um2) with the second ECO's 33 buffers.
