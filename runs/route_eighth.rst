==================================
Clock wires kept through the ECO
==================================

The ECO's route at 089d5c2 keeps the wires of every clock net that drives no register and that its repair left alone,
and routes the rest of the block again (*Clock nets on their layers through repair: two whole builds*, *Third fix*).
``make signoff NUM_CORES=14`` ran once from a clean clone at 089d5c2 with its default flags, as the release build of
1.1 was to be made. Its sign-off step failed on routing, so no ``signoff run --record`` or ``--release`` followed.

Its first 31 minutes ran beside the trial ECO route of the record above at 12 threads, and its global route and the
start of its detailed route beside a CI run at the lowest priority, so those stages took longer than they would alone.

==================  ============  ==========================================================================
stage               elapsed       result
==================  ============  ==========================================================================
synthesis           2.1 min       92,826 cells and 12 macros
floorplan, grid     1.1 min
placement           10.2 min      global placement 5.8 min, repair 2.6 min
clock tree          12.5 min
repair after tree   5.0 min
global route        14.5 min      no overflow
detailed route      30.8 min      no violation, 23.7 GB peak at 14 threads
ECO                 37.6 min      routed block at +14.7 ps setup and +1.6 ps hold (slow); repair to +50.4 ps
                                  setup, +23.7 and +10.0 ps hold; 247 clock nets kept, the route of the rest
                                  with no violation
final, GDS          6.6 min
views               6.3 min
sign-off step       44 min        SIGNOFF FAIL: routing
own checks          32 min        every one passes
whole               202.3 min     exit 2 (12,138 s), from the sign-off step alone
==================  ============  ==========================================================================

The build repeats the build at 4dd5781 up to the ECO's detailed route, the ECO repair lines included, since the two
commits differ only in that step.

Sign-off
--------

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 2563 s
        fail rules/Metal_Spacing/M6: 345 in build/signoff/mousehole_fec/routing/violations.txt: _000153_ and clock_tree_net_cfg_202 at 7.489 84.864 um, _000161_ and clk_rx_trunk_net_117513 at 23.332 85.488 um, _002722_ and clk_rx_trunk_net_217512 at 117.761 85.296 um and 342 more
        fail rules/Metal_Spacing/M7: 1 in build/signoff/mousehole_fec/routing/violations.txt: clock_tree_net_tx_27 and u_tx.tail_tlp[88] at 111.520 103.568 um
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL mousehole_fec (not signed off): 27 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each of the 346 violations lies between a signal net and one of 33 clock nets, and each of those 33 has a trunk rule
(``clock_trunk`` or ``clock_trunk_wide``) and was kept. The block has 44 clock nets with a rule. The detailed router
ended with no violation, so it did not see these, and why was not found. The kept wires with a rule are 0.096 or
0.160 um wide on M6, against the minimum of 0.024 um. At 4dd5781, where the ECO
routed every net again, the routing check passed. Every other group passed: setup +36.8 ps at SS (+415.1 ps in shift),
hold +29.6 ps (SS), +14.8 ps (TT) and +5.5 ps (FF), IR drop 2.70% (VDD) and 1.42% (VSS), and the record check 23 of
23.

Every own check passed:

==================  =======================================================================================
check               result
==================  =======================================================================================
power-on            pass
scan-shift          16 chains, 16,406 flops: pass
clock targets       clk_tx 319.5 ps insertion, 63.5 ps skew; clk_rx 326.7 ps, 58.2 ps; cfg/tx pair 63.5 ps
                    (SS); at FF 222.8 and 226.3 ps, skew 60.1 and 41.6 ps, pair 63.0 ps: pass
clock-layers        249 clock nets that drive no register on M5 to M7: pass
check-cells         SLVT 1.76% of 109,182 cells, starting utilization 47.51%: pass
idle-power          11.87% with both fast domains enabled (8.438 of 71.082 mW), 1.36% disabled (0.970 mW): pass
handoff-check       the abstract, both Liberty views and the three SDCs: pass
occ-netlist         two pulses per capture, none in shift, no glitch, at both corners; narrowest phase at the
                    fast domains' controller outputs and tree buffers 0.423 ns (slow), 0.434 ns (fast): pass
==================  =======================================================================================

Cause
-----

The violations are the LEF's spacing for wide wires on M6, 0.072 um for a wire wider than 0.033 um, where the
minimum is 0.032 um. The rules give their nets 0.064 um (flow/clock_trunk.tcl), less than that. We measured the gap
at 58 of the 345 M6 markers on the final database, and found it across the wire at 19 of them: a ``clock_trunk``
wire (0.096 um) stands 0.064 um from its neighbour, and a ``clock_trunk_wide`` wire (0.160 um) 0.032 um. In the main
route of the same build, where the router routes these nets itself, the routing check passes, so it keeps the wide
spacing there. For the kept wires it does not, and the figures fit either of two readings: it takes each kept wire as
0.096 um wide with the rule's 0.064 um, or as 0.160 um wide with the minimum 0.032 um. The router's own source was not
read.

Fix (2d03624) and a trial of it
-------------------------------

The ECO keeps only the wires of clock nets without a rule, and routes the 44 nets with a rule again with the rest. We
ran the new ``flow/eco_route.tcl`` on ``5_4_eco_repaired.odb`` of 089d5c2 at 12 threads, beside the next build and
the own checks above, then the routing check of the sign-off command alone on its result (``signoff run --only
routing``, 581 s) and ``flow/check_clock_layers.tcl``.

.. code-block:: text

   [INFO FLW-0994] Wires of 108111 nets removed, 203 clock nets kept
   [INFO DRT-0199]   Number of violations = 0.
   PASS  routing      6 of 6 items passed, 580 s
   [WARNING FLW-0996] clk_tx_occ runs 6.3 of 128.6 um below M5, the longest shape 1.3 um, over 4.0 um for its 2 pins or 3.0 um
   [WARNING FLW-0996] clock_tree_net_rx_171 runs 6.6 of 127.8 um below M5, the longest shape 3.1 um, over 14.0 um for its 7 pins or 3.0 um
   [WARNING FLW-0996] clock_repeater_net_macro_218 runs 5.0 of 49.1 um below M5, the longest shape 2.6 um, over 4.0 um for its 2 pins or 3.0 um
   [WARNING FLW-0996] clock_repeater_net_scan_227 runs 4.4 of 59.5 um below M5, the longest shape 1.0 um, over 4.0 um for its 2 pins or 3.0 um
   [WARNING FLW-0996] clock_repeater_net_scan_229 runs 7.2 of 61.2 um below M5, the longest shape 2.3 um, over 4.0 um for its 2 pins or 3.0 um
   [ERROR FLW-0998] 5 of 249 clock nets that drive no register leave the clock layers

The routing check passes, and the clock layer check fails on five nets, every one of them a net with the
``clock_trunk`` rule that was routed again. At 4dd5781, where every net was routed again, no net with a rule failed.
The kept wires of the other clock nets crowd the pins that these nets reach, which is the likely reason, but it was
not shown. The three ECO routes so far each fail one of the two checks:

==============================  =====================  ================================================
ECO route                       routing check          clock layer check
==============================  =====================  ================================================
every net again (4dd5781)       pass                   1 of 249 nets (one 3.2 um shape)
clock wires kept (089d5c2)      346 violations         pass
rule nets again (2d03624)       pass (trial)           5 of 249 nets (trial)
==============================  =====================  ================================================

A whole build at 2d03624 was started with the trial and stopped in its global route once the trial had failed.

A second trial kept the wires of every clock net that drives no register, as at 089d5c2, and widened both rules'
spacing on M6 and M7 from 0.064 to 0.104 um for the ECO's route only, so that either reading above leaves 0.072 um
at the real edge. On the same database:

.. code-block:: text

   [INFO FLW-0994] Wires of 108067 nets removed, 247 clock nets kept
   fail rules/Metal_Spacing/M6: 2 in build/signoff/routing/routing/violations.txt: clk_tx_trunk_net_117510 and net12552 at 38.320 81.904 um, clk_tx_trunk_net_217509 and net12521 at 102.160 83.312 um
   [WARNING FLW-0996] clock_tree_net_tx_1 runs 8.5 of 154.4 um below M5, the longest shape 3.9 um, over 12.0 um for its 6 pins or 3.0 um
   [WARNING FLW-0996] clock_tree_net_rx_150 runs 26.9 of 96.4 um below M5, the longest shape 25.3 um, over 10.0 um for its 5 pins or 3.0 um
   [WARNING FLW-0996] clock_repeater_net_scan_224 runs 7.9 of 60.2 um below M5, the longest shape 5.0 um, over 4.0 um for its 2 pins or 3.0 um

The spacing violations fell from 346 to 2, both beside ``clock_trunk_wide`` wires, but the router then moved three
kept wires, and they left the clock layers. The trial is not committed. The next step is to give the rules a spacing
of at least the LEF's 0.072 um from the tree stage on, so that the main route and the ECO's route work to the same
figure, and to find why the router moved kept wires.
Latest clock paths
------------------

``make clock-path`` on the final database at SS, with the flow's extraction. Each stage is the wire ahead of the cell
and the cell, with the cell's output transition, its distance from the cell before and the layers of its input net.

.. code-block:: text

   PATH clk_rx slow to u_rx.u_buffer.entry\[1108\]$_DFF_P_/CLK, 326.7 ps
   STAGE instance                                cell                  wire    cell   total    slew     um
   STAGE clk_rx_trunk_117522                     BUFx16f_ASAP7_75t_SL   4.6    20.5    25.1    15.2    2.9
   STAGE clk_rx_trunk_217521                     BUFx16f_ASAP7_75t_SL  10.7    24.0    34.7    17.1  104.0
   STAGE clk_rx_trunk_317520                     BUFx16f_ASAP7_75t_SL  11.4    24.6    36.0    19.5   89.2
   STAGE u_occ_rx.u_func_gate.u_cell             ICGx4_ASAP7_75t_SL    13.7    22.8    36.6    12.7   79.6
   STAGE u_occ_rx.u_combine.u_cell               OR2x6_ASAP7_75t_SL     0.3    34.4    34.8    47.9    5.6
   STAGE clock_tree_rx_108                       BUFx16f_ASAP7_75t_SL   5.4    28.3    33.7    25.7   32.3
   STAGE clock_tree_rx_109                       BUFx16f_ASAP7_75t_SL   9.4    26.7    36.1    22.1   57.7
   STAGE clock_tree_rx_113                       BUFx16f_ASAP7_75t_SL   3.1    29.3    32.4    41.3   14.6
   STAGE u_rx.u_buffer.clock_gate_2_clone_2      ICGx5_ASAP7_75t_SL    11.4    38.7    50.1    44.2   15.8
   STAGE u_rx.u_buffer.entry\[1108\]$_DFF_P_/CLK register               7.3             7.3           16.6
   PATH clk_rx slow total 326.7 ps over 418.2 um between cells

The three receive trunk nets run 103.4, 88.4 and 80.1 um on M6, and below M5 at most 1.0 um each. The transmit path
takes 319.5 ps: two trunk stages (48.3 ps with the first buffer's cell), the controller's gate (27.9 ps) and OR
(38.6 ps), three tree stages (143.3 ps) and a leaf gate (53.9 ps). At the fast corner the paths take 222.8 ps (tx)
and 226.3 ps (rx). The plan's insertion budget gives the split beside release 1.0's.

Hold buffers by class
---------------------

``make hold-buffers`` on the same build. The repair after the tree inserted 5,071, the repair at global routing 316
more, and the ECO 308.

=====================  ===========  ============  ===========  ==========
class                  after tree   global route  final        area (um2)
=====================  ===========  ============  ===========  ==========
port inputs            4,149        4,321         4,353        317.3
scan chain links       222          325           351          25.6
macro inputs           440          440           634          46.2
port outputs           0            0             0            0.0
cfg to tx              0            0             1            0.1
tx to cfg              0            0             0            0.0
other crossings        58           58            58           4.2
within a domain        202          243           298          21.7
total                  5,071        5,387         5,695        415.2
=====================  ===========  ============  ===========  ==========

Release 1.0 had 7,230 (527.1 um2) in its final database (*Release build*).
