===========================================================
Clock nets on their layers through repair: two whole builds
===========================================================

The clock layer check failed on 7 of 249 clock nets on the block of 0e87b8a (*Routed block of the fourth insertion
attempt*). We read the guides and wires of the seven nets on that build's databases:

* Three tree nets (``clock_tree_net_tx_44``, ``tx_68`` and ``rx_119``) already had 16 to 57 um of guides below M5
  in ``5_1_grt.odb``, so global routing had placed them there. ``set_routing_layers -clock M5-M7`` was in force.
* The other four had no such guides. Their shapes below M5 are detours of the detailed router off its guides: M4
  pieces of 3.1 to 4.0 um near a pin or between two close pins, and on the scan clock line short M4 pieces.

A trial on the tree database showed the cause of the first kind. Routed from scratch, ``clock_tree_net_tx_44`` had
no guide below M5. Its clock gates were then moved by one site, legalized and routed incrementally, as the global
route stage does after each repair, and it came back with 99.2 um of guides below M5. The incremental router does
not apply the clock range.

.. code-block:: text

   GUIDES tx_44_full: 0.0 um of guides longer than a gcell below M5, of 156.7
   GUIDES tx_44_incr: 99.2 um of guides longer than a gcell below M5, of 139.1

First fix (6bb63a6)
-------------------

The global route stage routed every net once more from scratch after its repairs (``POST_GLOBAL_ROUTE_TCL``). On
``5_1_grt.odb`` of 0e87b8a that left one tree net, ``clock_tree_net_tx_68``, with 28.5 um of guides below M5, against
four before, with no overflow. ``make signoff NUM_CORES=14`` ran from a clean clone at 6bb63a6 with its default flags.

==================  ============  ==========================================================================
stage               elapsed       result
==================  ============  ==========================================================================
synthesis           1.4 min       92,826 cells and 12 macros
placement           7.8 min
clock tree          8.8 min       and 3 min of repair after it
global route        13.2 min      no overflow; the last route from scratch took 1.6 min of it
detailed route      24.7 min      no violation, 23.7 GB peak
ECO, final          about 32 min  repair: setup +49.8 ps, hold +24.1 and +10.0 ps; route 23.5 min
sign-off run        30.8 min      SIGNOFF FAIL: slack and record
own checks          about 30 min  every one passes but the clock layer check
whole               165.5 min     exit 2 (9,929 s); its last 20 min beside the next build
==================  ============  ==========================================================================

.. code-block:: text

   FAIL  slack        61 of 63 items passed, 483 s
        fail setup/func/SS: -0.014295 ns (at least 0), u_tx.u_slots.reserved[2]$_SDFF_PP0_/QN to u_tx.u_injector.slot_value[13]$_SDFF_PN0_/D; 7 of 35518 endpoints miss, by 0.05973 ns in all
   FAIL  record       22 of 23 items passed, 0 s
        fail setup_slack_ns: -0.014295, recorded as 0.035866 (within 0.0178)
   SIGNOFF FAIL mousehole_fec (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   [WARNING FLW-0996] clock_tree_net_tx_68 runs 25.7 of 67.5 um below M5, the longest shape 6.3 um, over 26.0 um for its 13 pins or 3.0 um
   [ERROR FLW-0998] 1 of 249 clock nets that drive no register leave the clock layers

The last route moved the wires of the nets that the stage had just repaired. The routed block entered the ECO 58.6 ps
short of setup at the slow corner, against 4.0 ps at 0e87b8a. The ECO repaired it to +49.8 ps on its estimate, but
its detailed route of the whole block left 7 endpoints short, by 14.3 ps at most. On the worst path a ``BUFx2``
(``wire24141``) drives 35.6 fF at a 154 ps transition, and the inverter after it takes 139.7 ps.

Of the clock layer misses only ``clock_tree_net_tx_68`` was left on the final database. The detailed router's four
detours were still on ``5_2_route.odb`` but not on the final database, whose wires all come from the ECO's route. Hold
was +1.8 ps at FF, IR drop 2.70%, and clk_rx insertion 323.2 ps (SS) and 224.2 ps (FF), clk_tx 326.7 and 231.6 ps,
skew 75.0 and 58.2 ps at SS, the cfg/tx pair 75.0 ps (SS) and 72.8 ps (FF).

``clock_tree_net_tx_68`` runs east and west in the transmit south band between x = 176 and 198 um. A global route
trial on ``5_1_grt.odb`` of 0e87b8a with M6 at no track reduction kept it on M5 to M7, with no overflow and 1,582,249
um of wire against 1,619,112; at a 10% reduction it still had 23.9 um of guides below M5. M6 is the only east-west
layer of the clock range, and the router left the range where M6 was full.

Second fix (4dd5781)
--------------------

The last route from scratch is gone. The global route stage holds the cells of every clock net that drives no
register in place through its repairs (1,547 cells on the tree database of 6bb63a6), so that no such net is routed
again incrementally, and releases them at its end. M6 keeps all its tracks in global routing. The ECO sources the
layer settings alone.

``make signoff NUM_CORES=14`` ran from a clean clone at 4dd5781 with its default flags. Its first 20 minutes ran beside
the end of the build above, and its global and detailed routes beside a CI run (``.ci/run`` at eb9367c, 945 s, at the
lowest priority), so its stage times are longer than a build alone would take.

==================  ============  ==========================================================================
stage               elapsed       result
==================  ============  ==========================================================================
global route        11.2 min      1,547 clock cells held, no overflow; one tree net with 5.1 um of guides below M5
detailed route      30.1 min      no violation, 23.2 GB peak
ECO, final          about 37 min  routed block at +14.7 ps setup and +1.6 ps hold (slow) entering the ECO;
                                  repair to +50.4 ps setup and +23.7 and +10.0 ps hold; route 27.3 min
==================  ============  ==========================================================================

.. code-block:: text

   5_2_route.odb
   CLOCK LAYERS PASSED: 248 clock nets that drive no register on M5 to M7
   6_final.odb
   [WARNING FLW-0996] clock_tree_net_tx_40 runs 14.5 of 35.0 um below M5, the longest shape 3.2 um, over 34.0 um for its 17 pins or 3.0 um
   [ERROR FLW-0998] 1 of 249 clock nets that drive no register leave the clock layers

Both causes found above are gone: the routed block passes the clock layer check on every net. The final database
fails on one tree net, within its total allowance, through one M4 shape of 3.2 um. The ECO removes the wires of every
net and routes the whole block again, and that route made the detour. The ECO's cfg chain step took one buffer, which
brought the pair from 76.6 to 63.0 ps at the slow corner on its estimate.

Its sign-off step gave SIGNOFF PASS:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mousehole_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup is +32.6 ps at SS (+418.5 ps in shift), hold +29.9 ps (SS), +16.4 ps (TT) and +5.8 ps (FF), IR drop 2.69%.
Of its own checks, the power-on run, the scan shift simulation, the cell checks (SLVT 1.76%, starting utilization
47.51%) and the clock targets passed, with clk_rx insertion 322.5 ps (SS) and 222.5 ps (FF), clk_tx 317.8 and
222.1 ps, skew 65.1 and 57.2 ps at SS and the cfg/tx pair 65.1 ps (SS) and 62.4 ps (FF). The clock layer check
failed as above. The build stopped in the idle power check, and that check, the hand-off checks and the controllers'
netlist simulation did not run, so the build has no whole time.

Third fix (089d5c2)
-------------------

The ECO's route now keeps the wires of every clock net that drives no register and still has its wire after the
repair, and removes the rest. The repair removes the wires of the nets whose pins changed or moved, and the global
route of the ECO routes those again within the clock range. We ran the new ``flow/eco_route.tcl`` on
``5_4_eco_repaired.odb`` of 4dd5781 at 12 threads, beside the first stages of the next build, and checked the result
with ``flow/check_clock_layers.tcl``.

.. code-block:: text

   [INFO FLW-0994] Wires of 108067 nets removed, 247 clock nets kept
   [INFO DRT-0199]   Number of violations = 0.
   CLOCK LAYERS PASSED: 249 clock nets that drive no register on M5 to M7

The detailed route took 31.1 minutes with no violation left. The two checked nets that were not kept were routed again
without a detour. Timing of this trial was not extracted or signed off, since the build at 089d5c2 (*Clock wires kept
through the ECO*) makes the same step from its own database.

No ``signoff run --record`` or ``--release`` was made on the builds at 6bb63a6 and 4dd5781.
