==============================================
Fourth routed block: the ECO route to the end
==============================================

``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` ran from a clean clone at 20d749e, the first whole build with the
scan clock lines and balance, the port buffers on their own nets and the clock pin nets at default width. It reached
the ECO stage in 72 minutes, and the ECO stage stopped after four detailed routes. The routed database without the
ECO (``5_3_fillcell.odb`` as ``5_route.odb``) then went through ``make flow-final`` and ``make handoff`` at two
threads and ``make signoff-run SIGNOFF_FLAGS=--record`` at ten, all with the scripts of 20d749e, and the own checks
ran on its final database. The figures below are therefore those of a routed block without its ECO.

Stages
------

==================  ============  ==========================================================================
stage               elapsed       result
==================  ============  ==========================================================================
synthesis           2.3 min
floorplan, grid     1.3 min
placement           11.6 min      global placement 6.9 min, repair 2.7 min, 2,179 port buffers
clock tree          11.0 min
repair after tree   4.3 min       setup +50.2 ps (slow), hold +18.7 ps (slow) and +8.1 ps (fast)
global route        13.2 min      no overflow, 370 hold buffers
detailed route      26.9 min      no violation, 23.6 GB peak at 14 threads
ECO repair          3.4 min       475 nets to route again
ECO routes          4 x 10 min    22.6 GB peak at 14 threads each; see below
==================  ============  ==========================================================================

ECO repair
----------

.. code-block:: text

   ECO routed   slow setup WNS    -22.3 ps TNS     -136.9 ps hold WNS     -4.2 ps TNS       -4.2 ps
   ECO routed   fast setup WNS    168.7 ps TNS        0.0 ps hold WNS    -11.2 ps TNS      -11.2 ps
   ECO routed slew violations 36 capacitance violations 0
   ECO hold     slow setup WNS     50.4 ps TNS        0.0 ps hold WNS     18.9 ps TNS        0.0 ps
   ECO hold     fast setup WNS    168.7 ps TNS        0.0 ps hold WNS     10.0 ps TNS        0.0 ps
   ECO hold slew violations 16 capacitance violations 0
   [INFO FLW-0981] 475 nets to route again

ECO routes
----------

Each route runs in a session of its own, and after a stop ``flow/eco_unroute.tcl`` removes the wires that the log
names:

======  ==============================================================================  ==========================
route   stop                                                                            removed
======  ==============================================================================  ==========================
1       DRT-1231 at ``u_tx.u_host.beat_data[201]/SE``, first iteration                  wires of 5 nets
2       DRT-1231 at ``u_tx.u_injector.next_entry[126]/SI``, third iteration             wires of 5 nets
3       DRT-0206 at ``u_tx.flit_kind[1]`` and ``u_tx.u_builder.tail_next[50]``          wires of 2 nets
4       complete, no violation, then "The ECO left unrouted nets."                      none (FLW-0995), stop
======  ==============================================================================  ==========================

``u_tx.flit_kind[1]`` also stopped the ECO route of the 70cb1b5 database. The fourth route ended with:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Error: eco_route.tcl, 17 The ECO left unrouted nets.

The same route, run again by hand on the same input with ``design_is_routed -verbose``, left the same two nets
without wires, each a short net from a gate to the D pin of a flop 0.4 um away, with its global route guides:

.. code-block:: text

   _049720_                        _124714_/Y (AO21x1) to u_tx.u_builder.previous[144]/D, 3 guides
   u_rx.u_corrector.byte_hit[137]  _103328_/Y (AND3x1) to u_rx.u_corrector.correction_byte[137]/D, 4 guides

A further route of that database in a new session was stopped for time before its first iteration ended, so it is
not known whether a new session joins the two nets. ``flow/eco_unroute.tcl`` has no case for a complete route with
nets left open, which is the next fix of the ECO stage.

Sign-off of the routed block without the ECO
--------------------------------------------

``signoff run --record`` with every group took 34 minutes at ten threads:

.. code-block:: text

   SIGNOFF FAIL mousehole_fec (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, routing, power,
   ir; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

gatesim, equiv, rtl, structure, routing, power and ir fail only on their pending rows, under which nothing failed,
and those rows are removed. The port buffers on their own nets (d982fee) take away the netlist fault of 70cb1b5, and
the clock pin nets at default width the six Rect Only markers. DRC, LVS, clocks, goals and the rest pass.

.. code-block:: text

   OPEN  slack        61 of 63 items passed
         fail setup/func/SS: -0.022345 ns (at least 0), u_tx.u_builder.tail_tlp[50]$_DFF_P_/QN to
              u_tx.u_encoder.tail_one[6]$_DFF_P_/D; 9 of 35518 endpoints miss, by 0.1369 ns in all
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 36 pins over; worst u_tx.u_encoder.body_index_1[0]$_DFF_P_/SI 0.3667 ns (at most 0.32),
              u_tx.u_builder.clock_gate_2_clone_5/SE 0.3597 ns (at most 0.32)

Hold is met in every mode at both corners. The slew misses moved from the controllers' scan gates (0.66 ns at
70cb1b5) to scan inputs and leaf clock gate test enables, at most 0.377 ns.

Own checks
----------

==================  =======================================================================================
check               result on the final database
==================  =======================================================================================
clock targets       clk_tx 325.9 ps insertion, 68.3 ps skew; clk_rx 365.7 ps, 54.6 ps; cfg/tx pair 68.3 ps
                    (SS); at FF 227.6, 253.6 ps and pair 63.5 ps: missed at SS by clk_rx insertion
check-cells         SLVT 1.62%, starting utilization 47.51%: pass
scan-shift          16 chains, 16,406 flops, 2,758 shift cycles: pass
power-on            pass
handoff-check       pass
idle-power          11.82% with both fast domains enabled (8.515 mW), 1.36% with both disabled: pass
occ-netlist         two pulses per capture, none in shift, no glitch, at both corners: pass
==================  =======================================================================================

Before and after
----------------

=============================  ====================  ====================
figure                         70cb1b5, no ECO       20d749e, no ECO
=============================  ====================  ====================
setup WNS at SS                -15.5 ps, 1 endpoint  -22.3 ps, 9 endpoints
hold                           met                   met
slew pins over at SS           58 (0.66 ns worst)    36 (0.367 ns worst)
routing markers beyond stock   6 Rect Only           0
netlist checks                 fail (port nets)      pass
clk_rx insertion at SS         373.8 ps              365.7 ps
build to routed database       3 h 26 min, 12 thr.   72 min, 14 threads
=============================  ====================  ====================

The two builds ran on different machines, so their times do not compare the scripts.
