=====================================
Mousehole-FEC: integration notes
=====================================

``mousehole_fec`` is one flat hardened block in ASAP7, the flit-mode FEC, CRC and error-injection checker of one x8
port. An x16 card uses two. These notes give what chip integration needs to place, clock, power and test the block.
The behaviour at the ports is specified in *Mousehole-FEC: ports and registers*, and the derivation of every size and
margin in *Mousehole-FEC: the plan*.

Release 1.1 is signed off: every target of the specification is met on the build of 05f3259, and the sign-off
command passes on it (see *Sign-off status*). Every figure below names the run that made it. Unless a figure names
another run, it comes from the final database of that build (*Release 1.1 build* in the run records): ``make
signoff`` run once whole from a clean clone at commit 05f3259. The views are written from that database. Its die is
332.21 by 166.86 um, 0.216 um wider than that of release 1.0 (d4bcd73), so the pins of the south and north edges
have moved since that release. The outline and pins can move in a later build. The pin table below is generated
from the final database and must be generated again after each build (``make handoff-pin-table``).

Outline and pins
================

The block is a rectangle of about 2:1, with the core 1.08 um inside the die on every side. Its long south edge abuts
the PHY. Pins lie on the west, south and north edges, on tracks of their layers, and the east edge has none. Within a
bus, bit 0 lies west on the south and north edges and south on the west edge, and pins alternate between the two
layers of their group. The rules for each group are in the plan (*Pins*). The PHY's transmit and receive lanes must
meet the south edge in the same west-to-east split as the block, and the host streams the north edge likewise.

.. include:: integration_pins.rst

Macros block M1 to M4. The block routes signals on M1 to M7, and its M8 and M9 are covered by the supply mesh, so no
chip wire may cross the block. The abstract blocks every layer over the whole outline.

Clocks
======

=============  ==========  ===============================================================================
clock          period      source and relation
=============  ==========  ===============================================================================
``clk_tx``     888.9 ps    PHY PLL, 1.125 GHz
``clk_rx``     888.9 ps    PHY recovered clock, asynchronous to every other clock
``clk_cfg``    1777.8 ps   the ``clk_tx`` PLL at half rate, rising edges aligned with those of ``clk_tx``
``scan_clk``   10 ns       tester, used only while ``test_mode`` is 1
=============  ==========  ===============================================================================

The block times ``clk_cfg`` against ``clk_tx`` as one synchronous pair, with both clocks defined at their pins and
their rising edges coincident there. Any skew between the two pins that the chip's clock network leaves comes out of
the pair's setup and hold margins, so the chip must deliver them balanced and count that skew in its own budget.

Each fast clock passes a trunk from its pin, its on-chip clock controller, whose functional gate is the root clock
gate, and the tree. The specification's limits of 350 ps insertion and 80 ps skew count from the pin, controller and
root gate included, over every register that the clock reaches, gated or not, except the controllers' own flops. The chip's delay up to
the pin is not part of them. Figures of ``make clock-targets`` on the final database of the build of 05f3259 with
the flow's extraction:

=========  ======  =========  ===============  ===========  ===========
clock      corner  registers  insertion (ps)   mean (ps)    skew (ps)
=========  ======  =========  ===============  ===========  ===========
clk_tx     slow    7,513      333.8            302.0        56.0
clk_rx     slow    8,182      317.2            298.6        56.7
clk_cfg    slow    724        330.8            319.3        47.0
clk_tx     fast    7,513      228.6            204.1        42.8
clk_rx     fast    8,182      217.3            203.1        37.6
clk_cfg    fast    724        204.4            196.4        30.5
limit      both               350                           80
=========  ======  =========  ===============  ===========  ===========

The cfg and tx registers together spread 56.0 ps at the slow corner and 54.6 ps at the fast one. Port budgets count
from the mean clock arrival at the port registers, so the insertion delay drops out of the chip's timing at the
boundary. The hand-off SDC names, for each interface, the register whose arrival is nearest that mean.

Resets
======

``rst_tx_n``, ``rst_rx_n`` and ``rst_cfg_n`` reset one domain each, are active low, and may be asserted at any time,
alone or together, in any order. Each is asserted asynchronously and released through a synchronizer on its domain's
clock, so that domain's clock must run for the reset to take effect and to end. At power-on all three pins are held
low until each clock has given at least five edges, and ``test_mode`` and ``scan_en`` are held low. What each port
does during a reset is in the interface note (*Resets at the ports*). The pins have no budget. Each is bounded to one
fast period into its synchronizer, with no hold check. In test mode the synchronizers are bypassed, and the tester
drives the reset pins directly.

A reset of ``rst_tx_n`` alone restarts our sequence numbers at 0, and one of ``rst_rx_n`` alone restarts our expected
number at 0. A partner that keeps its own sequence then takes our new flits as duplicates while we take its ACKs as
old (after a tx reset), or never sends the number that we expect (after an rx reset), and the link makes no progress.
The link partner must therefore restart its matching sequence, as after a link reset, whenever one of these domains
is reset alone.

Test
====

Scan is full scan with 16 chains on ``scan_clk``. The controllers' own flops, the first two stages of each reset
synchronizer and the macro contents are not scanned, and the block has no memory self-test.

==================  ======================================================================================
port                use
==================  ======================================================================================
``test_mode``       1 in shift and capture, 0 in function, static during a pattern
``scan_en``         1 in shift, and its fall starts a capture; low whenever ``test_mode`` is low
``test_occ_sel``    the fast domain that takes the capture pulses, 0 ``clk_tx`` and 1 ``clk_rx``, set before
                    ``scan_en`` falls and held through the pattern
``scan_in[15:0]``   chain inputs, held still outside shift
``scan_out[15:0]``  chain outputs, low outside shift
==================  ======================================================================================

A test session runs as follows. Both PLL clocks run throughout.

#. With ``scan_en`` low, raise ``test_mode``.
#. Shift: raise ``scan_en`` and give ``scan_clk`` pulses at up to 100 MHz, with a high phase of at most 5 ns. Every
   domain shifts on ``scan_clk``. With a longer high phase, a fall of ``scan_en`` early in it can hold the scan gate
   open past the controller's fixed wait of seven PLL edges, and the capture pulses then merge with that shift pulse.
#. Capture: set ``test_occ_sel``, then lower ``scan_en``. The controller of the selected domain gives exactly two
   pulses of its PLL clock, on the seventh and eighth PLL edges after the fall of ``scan_en`` has passed its two-flop
   synchronizer, and the other controller none. The ``clk_cfg`` domain captures on the next ``scan_clk`` pulse.
#. Raise ``scan_en`` for the next shift, which also unloads the captured state.
#. After the last pattern, lower ``scan_en``, then ``test_mode``, and reset every domain before function.

The constraints give the tester 2.5 ns after a ``scan_clk`` rising edge to change ``scan_in`` and ``scan_en``, and
require ``scan_out`` 2.5 ns before the next rising edge. In shift ``scan_en`` is timed as a data input on each
domain's scan clock (``scan_clk_tx``, ``scan_clk_rx`` and ``scan_clk_cfg``), 2.5 ns from the mean arrival, and the
shift hand-off SDC carries that budget. The PLL clocks are asynchronous to the tester's clock there, since ``scan_en``
enters each controller through its synchronizer. The func and capture constraints hold ``scan_en`` at 0. In capture
the AXI4-Lite ports and ``scan_out`` keep the tester's budget against ``scan_clk``, and the PHY and host ports their
functional budgets.

The kit's scan flop has only an inverted output, so data are inverted at every stage. The stitching writes
``scan_chains.json`` beside the final database, with each chain's ports, its flops in shift order, and the inversion
from ``scan_in`` to each flop's output and to ``scan_out``. It is the chain description for the test program. Chains
of the build of 05f3259 (``make scan-shift`` passes on its final netlist):

==========  =======  ===============================  =========================  ========================
chains      domain   flops a chain                    ``scan_out`` inverted      longest load at 100 MHz
==========  =======  ===============================  =========================  ========================
0 to 7      clk_tx   938 in chain 0, 939 in 1-7       chains 1 to 7              9.4 us
8 to 13     clk_rx   1,363, and 1,364 in 10 and 13    chains 8, 9, 11 and 12     13.6 us
14 and 15   clk_cfg  361                              both                       3.6 us
==========  =======  ===============================  =========================  ========================

That is 16,413 scan flops. The inversions follow the stitching and change with each build, so the test program must
take them from the description of the delivered database.

Power
=====

The block has one supply, ``VDD``, at 0.70 V typical, and its ground ``VSS``. Both reach the outside only as the M9
straps of the block's grid, which are its supply pins. The macros take the same supply through the grid. There are no
other supply pins and no level shifters.

The static IR drop limit is 3% of the supply on each rail, 21 mV, for the block alone. The chip's own drop up to the
block's supply pins adds to it, so the chip must keep its share within what its budget leaves after the block's 3%.
The drop is counted from bump sites over M9, which the chip must provide:

* Sites lie on every sixth M9 strap of each net, 43.2 um apart in x and y, with the VSS sites 18.4 um east of the
  VDD ones and the rows centred on the core height.
* Each site is a pad 9.2 um square, centred on its strap and joined to that strap alone. The sign-off feeds each pad
  at five points along its strap, 1.8 um apart, so the chip's pads must be at least that large.
* For the outline of the build of 05f3259 (332.21 by 166.86 um) the grid stage's M9 straps, 2.0 um wide, stand at
  x = 6.28 + 7.2 k um for VDD and 3.08 + 7.2 k um for VSS, and the sites are:

=====  =================================================================================  ==========================
net    x of the site columns (um)                                                         y of the site rows (um)
=====  =================================================================================  ==========================
VDD    6.28, 49.48, 92.68, 135.88, 179.08, 222.28, 265.48, 308.68                         18.63, 61.83, 105.03, 148.23
VSS    24.68, 67.88, 111.08, 154.28, 197.48, 240.68, 283.88, 327.08                       18.63, 61.83, 105.03, 148.23
=====  =================================================================================  ==========================

That is 32 sites on each rail, listed point by point as the sources of the sign-off's IR drop check
(``power.sources`` in ``signoff/mousehole_fec.toml``), which passes on that build. The sites are the same as for
release 1.0's outline, because the straps keep their offsets from the core's west edge and the core height did not
change. They move with the outline.

The drop analysis counts the specification's macro power (3.0 mW for each of the eight 256x128 macros, 2.0 mW for
each 256x64 and 1.5 mW for each 128x64) on top of the cells' power in the bench's sustained workload. The sign-off's
power check of the build of 05f3259 gives 132.8 mW in all at the typical corner, of which 12.2 mW is clock power
and 1.8 mW leakage. Figures that involve the macros rest on their typical-only models and are estimates.

Port budgets, drivers and loads
===============================

The budgets outside the block are the specification's, 355 ps at the PHY ports, 445 ps at the host ports and 890 ps
at the AXI4-Lite port, in and out, all against the mean clock arrival at the port registers. They hold in function,
and the PHY and host budgets also in capture. The plan's *Port timing* gives them with the time left inside.

* The minimum delay outside is zero on every port. The block carries the hold buffers that this needs at the fast
  corner, so the chip needs no hold margin at the boundary beyond its own clock skew to the block's pins.
* Every functional port is registered inside the block, apart from ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready``, which come from registers through one gate. No functional path runs from an input to an output.
  Each ``scan_out`` is the AND of its chain's last flop and ``scan_en``.
* The block is timed with every input driven as by a ``BUFx4_ASAP7_75t_L`` and every output driving 10 fF. The
  neighbouring blocks must drive at least that strongly and load no more, or the budgets must be timed again.
* ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and ``s_axi_wstrb`` are read by no cell (registers are whole 32-bit
  words), so the timing views give them no arc.

Hand-off views
==============

``make handoff`` writes the views from the final database into ``build/handoff/views``, and ``make handoff-check``
checks them. Both default to the flow's own results. ``make signoff`` writes the views after the build and runs the
checks and ``make occ-netlist`` among its own checks. On the final database of the build of 05f3259,
``make handoff`` took about 7 minutes at 12 threads. The views are not committed. Times and capacitances in the SDC
and Liberty views are in ps and fF, the kit's units.

=============================  ==========================================================================================
view                           how it is made
=============================  ==========================================================================================
``mousehole_fec.gds``          the flow's merged GDS of the final database
``mousehole_fec.lef``          ``write_abstract_lef -bloat_occupied_layers`` on the final database
``mousehole_fec.v``            ``write_verilog`` without fill, tap, decap and other cells without logic
``mousehole_fec_supply.v``     ``write_verilog -include_pwr_gnd``, every cell, for layout against schematic
``mousehole_fec_slow.spef``,   the flow's extraction of the routed layout. The platform's rules hold one process
``mousehole_fec_fast.spef``    corner, so both corners take the same file
``mousehole_fec_MODE.sdc``     for ``func``, ``shift`` and ``capture``, the mode's constraint files read in the sign-off
                               configuration's order on the final database with its SPEF at the slow corner, and
                               written back by OpenSTA's ``write_sdc``
``mousehole_fec_slow.lib``,    ``write_timing_model``, one openroad session a corner with that corner's libraries
``mousehole_fec_fast.lib``     and SPEF, from the flow's constraints without their drivers; ``VDD`` and ``VSS``
                               made supply pins at the corner's voltage
=============================  ==========================================================================================

Signals are routed on M1 to M7 only, so the platform's missing M8 and M9 resistance does not touch the SPEF or the
views made from it. Each timing view is written in a session of its own, because with both corners loaded the fast view takes the slow
clock-to-output delays and hides hold misses at the chip level. The constraints for the views leave out
``set_driving_cell``, which the model would otherwise count into every arc of the clock ports. Under the mode files'
case analysis no clock passes the controllers' gates, so the views come from ``constraints/flow.sdc``, in which every
clock starts at its port and the test controls are free. The views therefore carry arcs for ``clk_tx``, ``clk_rx``,
``clk_cfg`` and ``scan_clk`` together, which the chip level must separate by mode.

The mode files find the register nearest each clock's mean arrival with a procedure of the sign-off command. The
written SDCs need no procedure or file. Each port budget in them stands against that register's clock pin
(``-reference_pin``), chosen at the slow corner, so a chip-level run that reads them times the port from the register's
own clock arrival at either corner.

``make handoff-check`` runs three checks, and ``make handoff-check-bad`` shows each failing on copies of the views
with the faults in ``tests/cases``. On the views of the build of 05f3259 all three pass.

==============  =====================================================================================================
check           what it compares
==============  =====================================================================================================
abstract        every pin against the netlist's ports and their directions, and against the plan's pin table and
                the floorplan's ranges: edge, range along it, layer, bus order and the count of each group, and the
                supply pins on M9
timing views    every port of the netlist present with its direction and bus width, exactly the four clock pins, a
                setup and a hold arc on its clock for each input (setup only for the reset pins), and a
                clock-to-output arc on its clock for each output
constraints     each mode's SDC read by OpenSTA on the netlist view, failing on any name that matches nothing
==============  =====================================================================================================

Clock controllers
=================

``make occ`` runs the controller's testbench on the RTL. ``make occ-netlist`` runs the controllers of the final
netlist with the delays of each corner. An openroad session a corner reads the final database with its SPEF and
writes an SDF, and finds each controller's outputs as the pins that both its PLL clock and ``scan_clk`` reach and that
no such pin feeds. Each fast controller has two: the gated output, whose functional gate also carries the root enable
and which drives the domain's tree, and the free output, which clocks the reset synchronizer, the root enable flop and
a few synchronizers. An output counts as gated when its functional gate's enable comes from a register clocked after
a controller, which is the root enable. A controller with one output, as before the root gate moved into the
controller, passes the same way. Icarus runs the netlist with that SDF, watching each output and the output of each
cell it drives that passes the clock on, through function, entry into test mode, 12 patterns of shift and capture
with ``scan_en`` changing at offsets across the tester's window, and the return to function, in which every domain
is reset after ``test_mode`` falls, as the test session above requires. Shift leaves the root enable flops holding the
data of other flops, which are unknown in a four-state simulation. Both outputs must give
two fast pulses in each capture of the selected domain and none of the other, none in shift, and no phase under
0.4 ns. In function the free output passes every PLL pulse once, and the gated output, like any gate that an output
drives, passes each pulse whose clock rise at the gate finds its enable high and no other. A gate that an output
drives may go unknown while its own enable is unknown, as the block's registers start unknown; the bench counts these
apart, and an output that goes unknown fails. Icarus makes no setup or hold checks, so a timing miss inside a
controller shows only through a wrong pulse count or a short phase. ``make occ-netlist-bad`` shows the bench failing
on a netlist in which the transmit controller's gated output bypasses its functional gate.

``OCC_NETLIST_VERILOG`` names a netlist to run in place of the final database, once with zero delay and no SDF. It
checks the controllers' structure and pulse counts before a final database exists, and says nothing of their timing.

Only the cells that the controllers' pulses depend on carry delays: the clock paths from the pins to the probes, and
the cones into the gates' enables through the controllers' own flops, 144 cells at each corner on the build of
05f3259. Every other cell runs with zero delay, because Icarus had not started to simulate the whole block's SDF
after 20 minutes. The bench holds ``scan_en`` high through the first part of the power-on reset, against the rule
that it is low whenever ``test_mode`` is low. The controllers' pulse counters have no reset and stay unknown in a
four-state simulation until ``scan_en`` has been high once, where silicon reaches the same count within seven edges
of any start.

Result on the final database of the build of 05f3259, with its SPEF. Each fast controller has a gated and a free
output:

=======================================  =================================  =================================
                                         slow corner                        fast corner
=======================================  =================================  =================================
fast pulses a capture, tx selected (6)   tx 2, rx 0 at both outputs, each   tx 2, rx 0 at both outputs, each
fast pulses a capture, rx selected (6)   tx 0, rx 2 at both outputs, each   tx 0, rx 2 at both outputs, each
shift, 12 patterns                       no fast pulse, 36 of 36            no fast pulse, 36 of 36
                                         ``scan_clk`` pulses at each        ``scan_clk`` pulses at each
                                         output                             output
function, before and after test mode     every PLL pulse once while the     every PLL pulse once while the
                                         gate is open                       gate is open
narrowest high and low, tx gated, free   0.454 and 0.434, 0.456 and 0.432   0.449 and 0.439, 0.449 and 0.439
                                         ns                                 ns
narrowest high and low, rx gated, free   0.459 and 0.429, 0.458 and 0.430   0.453 and 0.435, 0.452 and 0.436
                                         ns                                 ns
gates driven that went unknown           none                               none
=======================================  =================================  =================================

The tree and balance buffers behind the outputs show the same phases within 5 ps. The bench judges no phase of the
cfg clock. Its multiplexer output has a narrowest high phase of 0.124 ns (slow) and 0.158 ns (fast). The bench does
not log where that phase falls. On release 1.0 the narrowest, 0.205 ns (slow) and 0.209 ns (fast), came where
``test_mode`` rises while ``clk_cfg`` is high, the extra edge that the interface note allows (*Test mode at the
ports*).

Sign-off status
===============

On the final database of the build of 05f3259, the sign-off step of ``make signoff`` gives SIGNOFF PASS with 28
groups passing and none failing, and ``signoff run --record`` and ``signoff run --release``, each run on its own on
the same database, give SIGNOFF PASS too. The lock comparison does not apply in that clone, which has no lock folder,
and CI makes it. Setup and hold pass in every mode at SS, TT and FF. The worst setup is +4.0 ps (func and capture at
SS) and the worst shift setup +38.8 ps at SS. The worst hold is +30.3 ps at SS, +18.5 ps at TT and +8.0 ps at FF.
Slew, IR drop (VDD 1.87% or 13.1 mV, VSS 1.42% or 9.95 mV, fed at the bump sites above), DRC, LVS, routing,
equivalence and gate-level simulation pass. Every own check of ``make signoff`` passes on that build: power-on, scan
shift, clock targets, clock layers, cell checks, idle power, the hand-off checks and the controllers' netlist
simulation. With both fast domains enabled and nothing to do, the standard cells take 10.175 mW, 13.99% of the 72.709
mW of the workload, and 0.991 mW (1.36%) with both disabled. Every target of the specification is therefore met on
that database, and ``signoff/pending`` is empty.

The macros are typical-only models, so every figure that involves them, timing through them, power and IR drop, is
an estimate. The sign-off's DRC runs the kit's deck on a sample of windows (116 of 578), and takes the macros as their
LEF pins.
