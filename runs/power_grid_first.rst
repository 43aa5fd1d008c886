=====================================
Power grid built in the grid stage
=====================================

The clean rebuild (*Second routed block*) dropped 5.97% (41.8 mV) on VDD and 3.09% (21.6 mV) on VSS at the east event
log macro, fed at the bump pads, and its drc check found 220 M6.W.2 and 24 V7.M7.EN.1 markers at pdngen's stacks from
M5 to M8. The ECO stage mended both with scripts on the routed database, which no run had judged. We moved the fix into
``flow/pdn.tcl``, so that placement and routing see the final grid and the ECO stage has no grid work. Nothing was
placed or routed with the new grid. Every figure below comes from the rebuild's databases with the grid replaced.

Where the drop came from
========================

We first checked our own estimate against the sign-off figure: ``analyze_power_grid`` on the rebuild's
``6_final.odb``, with the instance power of that run's power check plus the specification's macro figures, the kit's
sheet resistances, and the 160 source points of the sign-off configuration as 1.6 um squares on M9. It gave the same
41.8 and 21.6 mV. Then we cut one part of the path to a thousandth of its resistance at a time:

=======================================================  ==========  ==========
path, own estimate on the rebuild's grid                 VDD (mV)    VSS (mV)
=======================================================  ==========  ==========
as built                                                 41.8        21.6
M8, V8 and M9 at a thousandth                            12.1        14.2
M5 to M7 and V5 to V7 at a thousandth                    21.3        13.0
M4 and V4 at a thousandth                                32.8        20.7
=======================================================  ==========  ==========

The two event log macros draw 6.2 mW each at their east edge, and the last VDD site column stands at x = 308.68 um,
18 um west of them. Their current crossed that gap on 1.6 um M8 straps 21.6 um apart, which cost about 30 mV. Below
the mesh each M5 strap met M8 only every 21.6 um, and its 0.12 um width between two stacks cost most of the rest. The
VSS site column at x = 327.08 um lies over the macros, so VSS lost only about 7 mV in the mesh.

The grid
========

===========  =================================================================  ====================================
layer        shapes                                                             connects to
===========  =================================================================  ====================================
M1, M2       rails 0.018 um wide under every row                                each other, and M5 by via stacks
M4           the macros' supply bars                                            M5, over every macro
M5           straps 0.12 um wide, a VDD and VSS pair every 5.4 um (unchanged)   M8 by stacks of six cuts a layer
M6, M7       the stacks' landings only                                          free for signals
M8           horizontal straps 2.0 um wide, 1.6 um apart, a pair every 7.2 um   M9 (17 by 18 cuts, 0.114 um pitch)
M9           vertical straps 2.0 um wide, VSS at 3.08 + 7.2 k um and VDD        bump sites
             3.2 um east of them; every strap is a block pin
===========  =================================================================  ====================================

Each net has three M8 and three M9 straps every 21.6 um, as the ECO mesh had, but evenly spaced. Every third M9 strap
of a net stands where one of the old grid stood, so the bump site columns of the integration notes still lie on straps
of their own net. The gaps between M9 straps are 1.2 and 2.0 um, and 1.6 um on M8. The M5 straps now meet M8 every
7.2 um.

pdngen fills the whole crossing of an M5 strap and a 2.0 um M8 strap with cuts, which gives an M6 landing 2.0 um tall
against the 0.64 um of M6.W.2. ``add_pdn_connect -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6`` limits each
stack to six V5, six V6 and six V7 cuts. The landing is then 0.444 um tall, and the M7 of the V6 array reaches 11 nm
beyond the V7 end cuts, which is what V7.M7.EN.1 asks for. The old V7 array had one cut more than the V6 array, flush
with its M7. Six cuts cost some drop against the full array:

=================================================================  ==============  ==============
grid on the rebuild's final database (check)                       VDD             VSS
=================================================================  ==============  ==============
as built (sign-off ir, clean rebuild)                              5.97%, 41.8 mV  3.09%, 21.6 mV
new mesh with full stacks, 25 or 26 cuts a layer (own estimate)    1.38%, 9.7 mV   1.28%, 9.0 mV
new mesh with six-cut stacks, ``flow/pdn.tcl`` (own estimate)      1.96%, 13.7 mV  1.47%, 10.3 mV
``flow/pdn.tcl`` (``signoff run --only ir``)                       1.92%, 13.5 mV  1.44%, 10.1 mV
=================================================================  ==============  ==============

The sign-off run read the rebuild's ``6_final.odb`` with its grid replaced by ``flow/pdn.tcl``
(``-D results=... -D final=...``) and its own power check on it (136.4 mW). Both rails pass, worst at the event log
macros: ``13.5 mV at u_event_log.u_regfile_high.u_macro (326.948, 66.624)`` and ``10.1 mV at
u_event_log.u_regfile_low.u_macro (326.948, 99.84)``. The check then fails only on the pending row
``mousehole_fec:ir``, under which nothing fails any more. We kept the six-cut stacks for the routing below.

The grid stage itself ran with ``flow/pdn.tcl`` on the rebuild's ``2_3_floorplan_tapcell.odb``
(``make do-2_4_floorplan_pdn``, 42 s). ``flow/check_supply.tcl`` passed (``PSM-0040 All shapes on net VDD are
connected``, the same for VSS), and ``tests/cases/supply_unconnected.tcl`` still fails with FLW-0942 on that database.
pdngen gives the same 110 PDN-0110 warnings as before, where the M5 strap at x = 33.72 um passes the east edge of
the schedule macros and meets their M4 bars with too little overlap for a via.

The CI part of the flow then ran on, from that grid stage to global placement (17 minutes at three threads), with
``make flow-check`` (constraints of every mode read cleanly, FLOORPLAN CHECK PASSED) and ``make flow-early``
(SIGNOFF PARTIAL, the best verdict of an early run).

Rules
=====

We streamed the grid stage's database to GDS with KLayout's DEF reader and ran the platform's deck (``asap7.lydrc``,
one thread) on the layers from M4 up, flat. The same was done with the rebuild's ``2_floorplan.odb``. The old grid
gives no V7.M7.EN.1 marker on the whole die, while the sign-off check, which reads the die in 10 um windows, found 24.
A window edge that cuts a stack changes the M7 around its cuts, so we also ran 180 windows of 6 um, cut across the
stacks of three M5 strap pairs at 0.37 um steps, and counted the markers that lie wholly inside a window:

==========================================  ==========  ==========
markers                                     old grid    new grid
==========================================  ==========  ==========
M6.W.2, whole die                           992         0
V7.M7.EN.1, whole die                       0           0
V6.S.1-2-3, whole die                       0           0
M6.W.2, inside the 180 windows              69          0
V7.M7.EN.1, inside the 180 windows          21          0
==========================================  ==========  ==========

The only other markers are of V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2, which stock blocks break and the sign-off
check does not count. On the whole-die run they fall from 19,840 to 17,112 (V5) and from 20,832 to 17,112 (V7).

The sign-off command's drc check then ran on the grid stage's database, streamed by the flow's ``do-gds``
(``signoff run --only drc -D results=... -D final=6_final``, 116 of 578 windows, 27 minutes at two jobs). It found
no marker of any rule on M4 to M9 or V4 to V8 beyond the three stock ones above. It reports OPEN, for reasons outside
the grid: the 87,595 logic cells of that database are not placed yet (``gds/cells``), and 29 front-end rules (FIN,
ACTIVE, GCUT, LIG, V0, WELL and the selects, 2,738 markers) fail at the tap cells on the west core edge, around
x = 1.1 um, of a floorplan with no fill.

Routing resources
=================

The global router reads the grid as blockage. On the rebuild's ``4_cts.odb`` with either grid
(``global_route -verbose`` after ``flow/grt_layers.tcl``):

======  ==========================  ==========================  ==========================
layer   resources, old / new grid   usage, old grid             usage, new grid
======  ==========================  ==========================  ==========================
M5      1,661,293 / 1,661,293       48.61%                      48.50%
M6      1,489,867 / 1,492,595       17.21%                      17.94%
M7      1,507,656 / 1,507,591       35.90%                      36.27%
======  ==========================  ==========================  ==========================

Both routes ended with no overflow on any layer, at 1,902,503 um of wire on the old grid and 1,898,291 um on the new. Counted on the streamed grid, the supply shapes take 7.21% of the M5
track length (7.20% before), 0.13% of M6 (0.15%) and 0.34% of M7 (0.39%), with the spacing to a minimum-width wire.
The stacks interrupt 24,064 M6 tracks where the old ones interrupted 25,296, since three times as many landings are
less than a third as tall. On M7 each 0.444 um bar interrupts two tracks, 5,704 in all against 1,984 under the old
1.6 um bars.

Not checked
===========

* No placement, tree or routing has run with the new grid, so neither the detailed router's time and markers nor
  sign-off figures of a block routed on it exist yet. The drop above uses the rebuild's cell positions.
* The drc check of the sign-off command has judged this grid only on the unplaced database above, not on a routed
  GDS.
* The pending rows ``mousehole_fec:ir`` and ``mousehole_fec:drc`` still describe the rebuild's grid.
