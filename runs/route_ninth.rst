=====================================
Clock wires held as special wires
=====================================

The build at 089d5c2 failed the sign-off's routing check on 346 spacing violations between new signal wires and the
wide wires of trunk rule clock nets that the ECO's route had kept (*Clock wires kept through the ECO*). The LEF wants
0.072 um beside a wire wider than 0.033 um, and the rules gave 0.064 um.

Wider rule spacing (18e3395)
============================

18e3395 raised both trunk rules' spacing on M6 and M7 to 0.104 um from the tree stage on, so that the main route and
the ECO's route would work to one figure, and kept the wires of every clock net that drives no register through the
ECO, as at 089d5c2. ``make signoff NUM_CORES=14`` ran from a clean clone of that commit, alone on the machine. We
stopped it in its final stage, 115 minutes in, once its databases had decided the outcome, so no sign-off step ran on
it.

==================  ============  ==========================================================================
stage               elapsed       result
==================  ============  ==========================================================================
synthesis           2.1 min       92,826 cells and 12 macros
floorplan, grid     1.1 min
placement           9.0 min
clock tree          11.2 min
repair after tree   4 min
global route        11.8 min      no overflow
detailed route      32.9 min      no violation, 23.2 GB peak at 14 threads
ECO                 38 min        routed block at +2.5 ps setup and +9.5 ps hold (slow), -10.2 ps hold (fast);
                                  repair to +50.0 ps setup, +23.0 and +10.0 ps hold; 1,070 nets to route
                                  again, 247 clock nets kept, the route of the rest with no violation
==================  ============  ==========================================================================

The clock layer check (``flow/check_clock_layers.tcl``) failed on the main route's database already, and the ECO
kept those wires:

.. code-block:: text

   [WARNING FLW-0996] clk_rx_occ runs 30.1 of 67.3 um below M5, the longest shape 4.2 um, over 4.0 um for its 2 pins or 3.0 um
   [WARNING FLW-0996] clock_tree_net_tx_45 runs 10.9 of 82.9 um below M5, the longest shape 4.0 um, over 34.0 um for its 17 pins or 3.0 um
   [WARNING FLW-0996] clock_tree_net_tx_68 runs 24.2 of 67.6 um below M5, the longest shape 4.8 um, over 26.0 um for its 13 pins or 3.0 um
   [WARNING FLW-0996] clock_tree_net_rx_167 runs 10.4 of 75.2 um below M5, the longest shape 3.1 um, over 30.0 um for its 15 pins or 3.0 um
   [ERROR FLW-0998] 4 of 248 clock nets that drive no register leave the clock layers

A query of the shapes on M6 and M7 of the ECO's database, a scratch script that was not committed, listed every pair
of wires of two nets closer than 0.072 um where one is wider than 0.033 um. The main route had none, and its nearest
pairs stood 0.105 um apart, so the router held the new rule there. The ECO's route had two, both between the kept
receive trunk wire ``clk_rx_trunk_net_217512`` and ``scan_enable_tree_net_215`` near (107.3, 85.3) um, at 0.052 and
0.061 um. The sign-off's routing check was not run on them.

So the router still placed a new wire too close to a kept wide wire, and four clock nets left the clock layers in
the main route. The rules go back to 0.064 um, with which the main route of 089d5c2 passed both checks. On the same
placement with 0.064 um (the trial below) two nets fail, each by one shape of 3.1 um against 3.0 um, so the wider
spacing accounts for most of the four:

.. code-block:: text

   [WARNING FLW-0996] clock_tree_net_rx_167 runs 9.4 of 74.2 um below M5, the longest shape 3.1 um, over 30.0 um for its 15 pins or 3.0 um
   [WARNING FLW-0996] clock_tree_net_rx_171 runs 5.6 of 128.2 um below M5, the longest shape 3.1 um, over 14.0 um for its 7 pins or 3.0 um
   [ERROR FLW-0998] 2 of 248 clock nets that drive no register leave the clock layers

Held nets as special wires (d1fb67e, f7f3c55)
=============================================

The router moves kept wires, and around a kept wide wire it does not work from the wire's real width. It treats the
shapes of a special net as fixed and routes around them at their real width. The ECO's route now takes the wire of
each held clock net off its net while the router works (``dbWire::detach``), puts its shapes on the net as special
wires, and marks the net special. Afterwards the special wires go, the net becomes a signal net again and its wire
is attached back. On the ECO database of 18e3395, done without the route, this left all 247 nets with exactly the
per-layer lengths that they had before.

The first trial of the route on that database stopped in the router's guide step:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net cfg_balance_net_117514
   [ERROR DRT-0218] Guide is not connected to design for net clk_cfg_muxed
   [ERROR DRT-0218] Guide is not connected to design for net clk_rx_trunk_net_317511

The router reads the guides of special nets too, so f7f3c55 clears the held nets' guides. The second trial at 7
threads ran beside the tree stage and main route of the trial below, and its route ended clean, with 14,601 shapes of
247 nets held:

.. code-block:: text

   [INFO FLW-0994] Wires of 108070 nets removed, 247 clock nets held
   [INFO FLW-0993] 14601 shapes of 247 held clock nets stand as special wires
   [INFO DRT-0199]   Number of violations = 0.
   Error: out of memory.Signal 6 received

It stopped as the router finished, with about 43 of the machine's 47 GB in use by it and the main route beside it.
Whether that was the machine's memory or a fault of the router with special nets was not settled.

Trial from the tree stage (f7f3c55, 0c94b0c)
============================================

The trial ran the flow from the tree stage at 14 threads on the placement of the 18e3395 build, with the rules at
0.064 um and the ECO's route of f7f3c55. It ran beside the two trials above and two CI runs, so its times are long:
tree 12.3 min, global route 16.9 min with no overflow, detailed route 68.0 min with no violation (23.3 GB peak). At
the tree stage clk_tx took 297.9 ps and clk_rx 309.6 ps at SS, skew 54.7 and 55.0 ps, the cfg/tx pair 54.7 ps. The
ECO found the routed block at -0.9 ps setup and +0.5 ps hold (slow) and -8.2 ps hold (fast), and repaired it to +50.4
ps setup and +22.5 and +10.0 ps hold, with 1,045 nets to route again.

The ECO's route held 14,759 shapes of 247 nets and routed the rest with no violation. It then stopped as the router
wrote its results:

.. code-block:: text

   [INFO FLW-0994] Wires of 108037 nets removed, 247 clock nets held
   [INFO FLW-0993] 14759 shapes of 247 held clock nets stand as special wires
   [INFO DRT-0199]   Number of violations = 0.
   [ERROR DRT-0300] Preferred access point is not found

The router writes an access point for every pin that is on a net, and it computes none for a pin of a special net.
This is likely the fault behind the stop of the second trial above too, at the same point. 0c94b0c takes the held
nets' pins off their nets while the router works, and puts them back with the wires. Done without the route on this
trial's ECO database, all 247 nets came back with the same pins and the same shapes.

The ports stay on their nets in 16a0615, since with them taken off as well the router crashed while reading the
design (``processBTermsAboveTopLayer``). With the cell pins alone taken off, the ECO's route of the trial's database
ran alone on the machine in 27 minutes at 14 threads, ended with no violation (34,947, 7,160, 5,321, 260, 2 and 0
violations over its iterations, 22.6 GB peak) and wrote its database. The final stage and the GDS followed in 6
minutes. On the ECO's database:

.. code-block:: text

   FAIL  routing      4 of 18 items passed, 801 s
           fail rules/Corner_Spacing/M4: 55 in build/signoff/routing/routing/violations.txt: _000405_ and port_net_scan_clk at 10.309 93.540 um, _002710_ and clock_tree_net_rx_108 at 258.313 77.460 um, ...
           fail rules/Lef58EolKeepOut/M4: 66 in build/signoff/routing/routing/violations.txt: _016609__clone_9 and clock_tree_net_rx_125 at 245.743 72.000 um, ...
   [ERROR FLW-0998] 2 of 249 clock nets that drive no register leave the clock layers

The routing check (``signoff run --only routing`` with ``final=5_4_eco``) failed on 213 violations: corner spacing
on M2 to M5 (1, 33, 55 and 11), end-of-line keep-out on M3 to M5 (6, 66 and 15), end-of-line spacing on M3 to M5 (1,
18 and 4) and plain spacing on M4 and M5 (1 and 2). Every pair that the report names joins a new signal wire to a
held clock net, at its via stacks and pin access below M6. The router checks new wires against special wires with
fewer rules than against the wires of ordinary nets, as it does against power straps. On M6 and M7 it kept the wide
spacing: the scratch query found no pair closer than 0.072 um beside a wide wire, and the routing check none on those
layers. The two clock layer misses are those of the main route, ``clock_tree_net_rx_167`` and ``rx_171``, whose
wires the ECO kept unchanged.

Holding the wires as special wires therefore keeps them in place and fixes the wide spacing, and breaks the rules
that the router does not apply to special wires. No whole build of 16a0615 was made. None of the five ways tried so
far passes both checks:

==============================  =====================  ================================================
ECO route                       routing check          clock layer check
==============================  =====================  ================================================
every net again (4dd5781)       pass                   1 of 249 nets (one 3.2 um shape)
clock wires kept (089d5c2)      346 violations         pass
rule nets again (2d03624)       pass (trial)           5 of 249 nets (trial)
kept, 0.104 um rules (18e3395)  not run, 2 gaps        4 of 248 nets, from the main route
held as special (16a0615)       213 violations (trial) 2 of 249 nets, from the main route (trial)
==============================  =====================  ================================================

Of these, only the ECO's route of every net (4dd5781) gave SIGNOFF PASS, with one clock net off its layers by a 3.2
um shape.
