==================================================
Misses of the first routed block: causes and fixes
==================================================

The first whole sign-off run (*First routed block*) left slack, electrical, clocks, sdc, gate-level simulation, rtl,
routing, IR drop and DRC open. We traced each miss on that routed database (fifth placement, RTL of commit 8e3d9b3)
with single checks (``signoff run --only``) and our own scripts. The database was lost with its machine before the
ECO stage could run on it, so the figures below are those runs' own, and none of the fixes has yet been judged by a
whole sign-off run.

Scan inputs in function and capture
===================================

The mode files timed the 16 ``scan_in`` ports into their first scan flop against the fast clocks in ``func`` and
``capture``, where ``scan_en`` is held low and the scan data is never captured. This gave the worst setup (-2,430.6 ps)
and hold (-353.2 ps) of the run, and the sdc check found the port budgets off. The constraints now treat the scan
inputs as static outside shift: one fast period of delay with ``-ignore_clock_latency`` and no hold check, with the
reason in the constraint file. The flow's own SDC keeps the chain inputs timed, with 120 ps of extra hold margin,
because it counts them from the mean of the scan clock over every domain, where shift counts the cfg chains from
their own earlier clock.

``signoff run --only timing`` on the same routed database with the new constraints:

===================================  ===============  ==============
item                                 before           after
===================================  ===============  ==============
func setup, SS                       -2,430.6 ps      -67.2 ps
failing setup endpoints, SS          291              275 (5.6 ns)
``host_rx_data`` outputs, SS         -71.3 ps         -71.3 ps
func hold, TT and FF                 -353.2 ps (SS)   -1.9 and -4.3 ps
shift hold                           -24.7 ps         -24.7 ps
sdc, constrained, exceptions         sdc fails        all pass
===================================  ===============  ==============

The hold misses left in function are at ``u_cfg_to_rx.u_request_sync.stage_first`` into the rx enable synchronizer's
scan input, and the shift miss is ``scan_in[15]`` into ``u_axi.write_data[31]``. The route was built with the old flow
constraints, so neither had the new hold margin.

Equivalence with the RTL
========================

With ``patience = 4`` the rtl check gave a result in 48 minutes: 9 of 16,639 registers differ from the RTL.

* ``u_rx.u_corrector.error5[0]`` to ``[7]``: synthesis folded codeword 0's ``degree4`` register into the read port of
  the constant CRC field table and registered the table's bit in its place (flop ``_103611_``). The netlist equals the
  RTL one clock after any reachable state. ``degree4`` is now listed as moved (``[[retimed]]``), so that what it
  feeds rests on the check's random runs.
* ``u_rx.u_link_monitor.event_record[34]``: the unreset ``lock_code[2]`` is set to 1 by both lock events, and
  synthesis tied it to 1. The RTL now keeps one bit, whether lock was last lost (commit 02c417d).

The clean rebuild's rtl check (*Second routed block*), whose RTL predates both changes, still found all nine
registers: listing ``degree4`` as moved did not settle ``error5``. The corrector therefore selects the CRC field bit
by a mask since commit a8e8823, and synthesis of that RTL leaves no unnamed flop. Neither RTL change has been through
the rtl check yet.

DRC
===

The deck's markers on 116 of 578 windows came from two places, neither of them a signal route:

* M6.W.2 (M6 wider than 0.64 um across its direction, 992 on the whole die) and V7.M7.EN.1: every via stack that
  pdngen builds from the M5 straps to the M8 mesh has an M6 landing as tall as the M8 strap (1.536 um), and its V7
  end cuts sit flush with the end of their M7. ``flow/supply_stacks.tcl`` rebuilds each stack inside the old shapes
  as three M6 landings 0.444 um tall with six V5 and six V6 cuts each, under one M7 bar of 20 V7 cuts with 39 nm of
  M7 beyond its end cuts. On the routed database it rebuilt all 992 stacks, and the deck found no M6.W.2 or
  V7.M7.EN.1 marker on twelve windows, with every other rule unchanged there.
* M7.W.3 on the transmit trunk net ``clock_tree_net_tx_45``: a jog of the trunk's non-default rule, twice the
  minimum width, shorter than 0.64 um, where the deck forbids even multiples of the width. The trunk rule is now
  three tracks wide (0.096 um), which takes effect at the next tree.

The routing check's one M4 spacing marker lies where the two schedule macros abut. The floorplan now keeps stacked
macros two rows apart, which takes effect at the next placement.

IR drop
=======

Fed at the bump sites of the integration notes, one point a site, the routed database dropped 48.1 mV (6.87%) on VDD
at the east event log macro, 36 mV of it in the M8 and M9 mesh at the kit's 0.40 ohm a square. The mesh was too
sparse for the macros' 72 mW, since sign-off adds the specification's macro figures to the models' own power.
``flow/eco_grid.tcl`` widens every M8 and M9 strap to 2.0 um and fills the gaps with two more straps, three a net
every 21.6 um. On the routed database:

==========================================================  ==========  ==========
grid, sources (check)                                       VDD         VSS
==========================================================  ==========  ==========
as routed, one point a site (sign-off ir)                   6.87%       3.99%
after ``eco_grid``, one point a site (sign-off ir)          3.20%       2.70%
after ``eco_grid``, five points along each 9.2 um pad       2.75%       2.47%
==========================================================  ==========  ==========

The last row is OpenROAD's ``analyze_power_grid`` with the same sources and currents, not the sign-off check, so it
is an estimate. The integration notes now give each bump site as a 9.2 um pad over the M9 strap, and the sign-off
configuration feeds each pad at five points along its strap.

Gate-level simulation
=====================

The bench's ``clock_control`` run raised ``scan_en`` four cycles before ``test_mode`` and counted receive capture
edges by event log records. In a netlist the chains then shift on the functional clocks, and ``test_mode`` holds the
log's leaf gate open, so its write pointer moves at every capture pulse. The run now enters and leaves test mode with
``scan_en`` low, counts receive edges by ``host_rx_data``, and resets each domain after test mode, as the interface
note now states. It passes on the RTL and on both netlists from all four starts.

ECO trials on the routed database
=================================

Two trials of ``flow/eco_repair.tcl`` on the routed database failed, and each changed the script:

* With the parasitics extracted in the ECO session itself, the detailed router's first iteration reported 2.27
  million violations and grew to 29 GB, and we stopped it. Extraction drops the router's patches from the database,
  which we take as the cause, since the repaired database was then no longer the routed one. The parasitics are now
  extracted in a session of their own (``flow/eco_extract.tcl``) and read back as SPEF.
* The incremental global route then ran for over 45 minutes in maze routing without finishing, and we stopped it. The
  session had not set the flow's routing layers and track adjustments, so the router saw more layers and fewer
  tracks than at global routing. The script now sources the flow's global routing settings first.
