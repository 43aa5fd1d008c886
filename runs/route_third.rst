=====================================================
Third routed block: merged root gate and the new grid
=====================================================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` ran from a clean clone at 70cb1b5, the first whole build of the RTL
with the merged root gate, the fenced placement, the scan enable tree and the power grid of the grid stage. It
reached the ECO stage in 3 hours 26 minutes and stopped there twice, each time on a fault of an ECO script. The
routed database without the ECO (``5_3_fillcell.odb`` as ``5_route.odb``) then went through ``make flow-final`` and
``make signoff-run`` at 7e005c4, whose scripts for those steps are those of 70cb1b5, and the own checks ran on its
final database. The figures below are therefore those of a routed block without its ECO.

Stages
------

==================  ============  ==========================================================================
stage               elapsed       result
==================  ============  ==========================================================================
synthesis           4 min
floorplan, grid     3 min
placement           30 min        global placement with fences 10.8 min, repair 6.2 min
clock tree          20 min        *Tree stage on the merged root gate* (first)
repair after tree   13 min        setup +4.5 ps, hold -14.6 ps (slow) and -95.8 ps (fast), 78 hold buffers
global route        53 min        no overflow; repair 33 min, 369 hold buffers, no RSZ-0064
detailed route      82 min        1,286,831 vias, 23.5 GB peak at 12 threads, six Rect Only markers left
ECO repair          6 min         615 nets to route again (9,008 on the rebuild at 16c1805)
==================  ============  ==========================================================================

The six markers are ``Rect Only`` on M6 at the clk_tx and clk_rx pins (x = 0.13 um), where the wide rule of the
trunk also covered the 2 um net from the pin to the first buffer. The tree stage now leaves that net at the default
width (6f137f1, not yet built).

ECO repair
----------

The flow's own timing on the extracted routed wires, before and after the ECO repair:

.. code-block:: text

   ECO routed   slow setup WNS    -15.5 ps TNS      -15.5 ps hold WNS     29.6 ps TNS        0.0 ps
   ECO routed   fast setup WNS    158.5 ps TNS        0.0 ps hold WNS     -1.2 ps TNS       -1.2 ps
   ECO routed slew violations 58 capacitance violations 0
   ECO hold     slow setup WNS     19.7 ps TNS        0.0 ps hold WNS     29.6 ps TNS        0.0 ps
   ECO hold     fast setup WNS    166.1 ps TNS        0.0 ps hold WNS     10.0 ps TNS        0.0 ps
   ECO hold slew violations 3 capacitance violations 0
   [INFO RSZ-0032] Inserted 128 hold buffers.
   [INFO FLW-0981] 615 nets to route again

Setup at the slow corner lost 65 ps from global routing (+50 ps margin) to the routed wires, on one endpoint. The
repair took setup to +50.1 ps and hold to +10.0 ps, then gave 30 ps of the setup back to hold with the 10 ps setup
margin of 70cb1b5's ECO stage.

ECO faults
----------

The first stop was in ``flow/port_buffers.tcl``, which the ECO stage sources to buffer any bare port:

.. code-block:: text

   Error: eco_repair.tcl, 66 invalid command name "NULL"

It took a port for bare when a load was not named ``port_buffer_*``. After the repair at global routing, hold buffers
stand between some inputs and their port buffers, so it created a second ``port_buffer_<port>``, which odb refused.
A port whose loads are all buffer cells now counts as buffered, and a new buffer never reuses a name. On the
placement database both versions add the same 2,185 buffers.

The second stop was in the ECO's detailed route, 2.5 minutes into its first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rx.u_link_monitor.counters\[249\]$_SDFF_PP0_/SE does not have access point
   Error: eco_route.tcl, 11 DRT-1231

The cell was not touched by the ECO. ``flow/eco_route.tcl`` now removes the wires of every net on such a cell and
routes again, up to six times.

Sign-off of the routed block without the ECO
--------------------------------------------

``signoff run --record`` with every group took 69 minutes at 12 threads:

.. code-block:: text

   SIGNOFF FAIL mousehole_fec (not signed off): 16 passed; failed: gatesim, equiv, structure, power, drc, clocks,
   record; open: rtl, routing, ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

drc, clocks and record fail only on their pending rows, under which nothing failed. The goals pass, the die area at
55,396 um2 against 55,700. Routing leaves the six Rect Only markers at the clock pins.

.. code-block:: text

   OPEN  slack        61 of 63 items passed
         fail setup/func/SS: -0.015536 ns (at least 0), u_tx.u_slots.reserved[2]$_SDFF_PP0_/QN to
              u_tx.u_injector.load_pending[1]$_SDFFCE_PP0P_/D; 1 of 35520 endpoints miss, by 0.01554 ns in all
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 58 pins over; worst u_occ_rx.u_scan_gate.u_cell/CLK 0.6631 ns (at most 0.32),
              u_occ_tx.u_scan_gate.u_cell/CLK 0.5501 ns (at most 0.32)
   FAIL  structure    4 of 7 items passed
         fail loop: 1062 combinational loops ...
         fail undriven: 1113 undriven nets and pins ..., hold21177.A, ...
         fail drivers: 2175 nets with drivers that can fight ..., host_rx_data[0], ...
   FAIL  equiv        4 of 7 items passed
   PASS  lvs          7 of 7 items passed

Hold is met in every mode at both corners, and setup misses at one endpoint by 15.5 ps, against -77.5 ps on 398
endpoints for the rebuild at 16c1805. The slew misses sit behind the scan clock's one unbuffered net, which drove
both controllers' scan gates from the port buffer at the west edge, and which the tree stage now gives repeater
lines (1b254da).

Structure and equiv fail on the written netlist, not on the layout. ``flow/port_buffers.tcl`` moved each port onto a
new net and left the logic on the net that carries the port's name, and the netlist writer takes such a net for the
port itself: ``6_final.v`` drives ``host_rx_data[0]`` from both the port buffer and the logic, and reads the input
``host_tx_data[23]`` where the layout has the port buffer's output. On a copy of the final database with the two
names of each of the 2,175 port nets exchanged, and no connection changed, ``signoff run --only structure,equiv``
passes (7 of 7 and 6 of 6). The port buffers now keep the port on its own net (d982fee). Every check that simulates
or reads the final netlist fails on this build for the same reason: gate-level simulation, IR drop (whose activity
comes from the workload on the final netlist), ``make scan-shift`` and ``make idle-power``.

The grid of the grid stage is judged here for the first time on a routed block. The kit's deck leaves no marker of
a class that a stock block does not break (``drc`` passes but for its pending row; the deck ran on 116 of the die's
578 windows, as the check draws them), and on the copy with the port
net names exchanged, ``signoff run --only ir,gatesim`` gives:

.. code-block:: text

   drop/VSS  1.4236 % (at most 3), 9.96 mV at u_event_log.u_regfile_low.u_macro (326.732, 100.416)
   drop/VDD  2.696 % (at most 3), 18.9 mV at u_event_log.u_regfile_high.u_macro (326.732, 66.624)
   PASS  gatesim      22 of 22 items passed

On the same copy ``make scan-shift`` passes (16 chains, 16,406 flops, 294 s), ``make occ-netlist`` gives two
pulses per capture and none in shift with SDF delays at both corners (narrowest phase on the fast domains' clock
nets 0.421 ns at the slow corner and 0.433 ns at the fast one), and ``make idle-power`` gives 11.64% of full load with both fast domains enabled (8.344 of 71.678 mW
at the typical corner) and 1.36% with both disabled (0.976 mW). The rtl check, which also compares the final
netlist, fails on the build's netlist through the same fault (1,064 outputs, 293 registers and 56 macro inputs
differ, and 1,062 loops) and was not run on the copy.

Own checks on the final database, with the flow's extraction:

.. code-block:: text

   CLOCK clk_tx  slow registers  7513  insertion  322.1 ps  earliest  260.4 ps  mean  294.9 ps  skew  61.8 ps
   CLOCK clk_rx  slow registers  8175  insertion  373.8 ps  earliest  314.4 ps  mean  349.9 ps  skew  59.4 ps
   PAIR    cfg/tx  slow registers  8237  skew  61.8 ps
   CLOCK clk_tx  fast registers  7513  insertion  223.5 ps  earliest  172.1 ps  mean  198.4 ps  skew  51.5 ps
   CLOCK clk_rx  fast registers  8175  insertion  259.2 ps  earliest  217.8 ps  mean  239.5 ps  skew  41.4 ps
   PAIR    cfg/tx  fast registers  8237  skew  62.6 ps
   FIGURE slvt_share_pct 1.65
   FIGURE starting_utilization_pct 47.51
   POWER-ON PASS

The transmit clock meets the insertion limit and the receive clock misses it by 23.8 ps; skew and the cfg/tx pair
meet 80 ps at both corners. The routed insertion is 20 ps (tx) and 10 ps (rx) below the tree stage's figure with
placement parasitics, which estimate clock wires at M5's resistance.

============================  ======================  =========================
figure                        rebuild at 16c1805      70cb1b5, no ECO
============================  ======================  =========================
setup WNS at SS               -77.5 ps (398)          -15.5 ps (1)
hold WNS                      -12.2 ps (shift)        met
slew misses at SS             3,568                   58
IR drop VDD / VSS             5.97 / 3.09%            2.70 / 1.42%
DRC markers judged            244                     0
clk_tx / clk_rx insertion SS  415.1 / 443.2 ps        322.1 / 373.8 ps
cfg/tx pair SS / FF           96.1 / 103.4 ps         61.8 / 62.6 ps
SLVT share                    1.39%                   1.65%
============================  ======================  =========================
