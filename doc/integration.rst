=====================================
Mousehole-FEC: integration notes
=====================================

``mousehole_fec`` is one flat hardened block in ASAP7, the flit-mode FEC, CRC and error-injection checker of one x8 port.
An x16 card uses two. These notes give what chip integration needs to place, clock, power and test the block. The
behaviour at the ports is specified in *Mousehole-FEC: ports and registers*, and the derivation of every size and margin
below in *Mousehole-FEC: the plan* (*Sizes and margins*).

The floorplan script computes the outline, the pin ranges and the macro sites from the synthesized netlist. The sizes
and coordinates in these notes are read from the databases of the fifth placement, on the RTL frozen at commit
8e3d9b3 (*Runs*). Nothing is signed off.

Outline and pin sides
=====================

The block is a rectangle of about 2:1, 332.21 by 166.86 um, with the core 1.08 um inside the die on every side. Its
long south edge abuts the PHY. The centres of the transmit pins lie between x = 44.27 and 252.83 um and those of the
receive pins between x = 257.10 and 329.05 um, on both the south and the north edge.

=====  ==================================================================  ================  ==========
edge   ports                                                               layers            order
=====  ==================================================================  ================  ==========
south  ``phy_tx_*`` in the west part, ``phy_rx_*`` in the east part         M5 and M7         bit 0 west
north  ``host_tx_*`` in the west part, ``host_rx_*`` in the east part       M5 and M7         bit 0 west
west   test ports, ``clk_rx`` and ``rst_rx_n``, ``clk_cfg``, ``scan_clk``   M4 and M6,        south to
       and ``rst_cfg_n``, the AXI4-Lite port, ``clk_tx`` and ``rst_tx_n``   clocks on M6      north
=====  ==================================================================  ================  ==========

The transmit and receive pins lie over the part of the block that serves them, so the PHY's transmit and receive
lanes must meet the south edge in the same west-to-east split, and the host streams the north edge likewise. The east
edge has no pins. Pin ranges and pitches are in the plan (*Pins*). Macros block M1 to M4 and the block routes signals
up to M7, and its M8 and M9 are covered by power straps with gaps of 1.2 to 1.7 um, so no chip wire may cross it.

Clocks
======

=============  ==========  ====================================================================================
clock          period      source and relation
=============  ==========  ====================================================================================
``clk_tx``     888.9 ps    PHY PLL, 1.125 GHz
``clk_rx``     888.9 ps    PHY recovered clock, asynchronous to every other clock
``clk_cfg``    1777.8 ps   the ``clk_tx`` PLL at half rate, rising edges aligned with those of ``clk_tx``
``scan_clk``   10 ns       tester, used only while ``test_mode`` is 1
=============  ==========  ====================================================================================

The block times ``clk_cfg`` against ``clk_tx`` as one synchronous pair, with both clocks defined at their pins and
their rising edges coincident. Any skew between the two pins that the chip's clock network leaves must fit within the
chip's own clock budget. Inside the block the ``clk_cfg`` tree is balanced to the mean arrival of ``clk_tx``.

Inside the block each fast clock passes its on-chip clock controller and a root clock gate. The constraints define a
generated clock at each controller's output and at the cfg clock multiplexer: ``clk_tx_occ`` and ``clk_rx_occ`` in
function and capture, ``scan_clk_tx``, ``scan_clk_rx`` and ``scan_clk_cfg`` in shift, and ``scan_clk_cfg`` also in
capture. ``scan_clk`` is defined in every mode.

The specification allows each fast clock at most 350 ps from its pin to the registers, with at most 80 ps of skew.
The scripted tree meets the skew of each clock but misses the insertion at the slow corner, because the clock pins
are on the west edge (plan, *Clock insertion and skew*). Its figures at the slow and fast corners after the repair
step, with placement parasitics (*First global route: receive band overflow*, section *Fifth placement*):

=========  =================  ================  ================
clock      insertion (ps)     mean (ps)         skew (ps)
=========  =================  ================  ================
clk_tx     405.1 and 294.2    366.4 and 245.5   55.0 and 66.9
clk_rx     439.0 and 304.2    409.0 and 283.5   54.6 and 48.8
clk_cfg    388.5 and 247.7    348.2 and 204.7   53.6 and 53.3
=========  =================  ================  ================

The cfg and tx registers together spread 70.2 ps at the slow corner and 99.8 ps at the fast one, where the cfg
chain, sized at the slow corner, leaves the cfg mean 40.8 ps ahead of the tx mean.

Port budgets are counted from the mean clock arrival at the port registers, so the insertion delay drops out of the
chip's timing at the boundary. The sign-off reports give that mean arrival for each clock and corner. A reset of one
domain flushes its crossings at both ends, which needs the clocks of both, so a flush waits while a clock is stopped.

Resets
======

``rst_tx_n``, ``rst_rx_n`` and ``rst_cfg_n`` reset one domain each, are active low, and may be asserted at any time,
alone or together, in any order. Each is asserted asynchronously and released through a synchronizer on its domain's
clock, so that domain's clock must run for the reset to take effect and to end. The internal reset rises two edges
after the pin falls and ends four or five edges after it rises. At power-on all three pins are held low until each
clock has given at least five edges. What a reset of one domain does is specified in the plan (*Resets*), and what the
ports do meanwhile in the interface note (*Resets at the ports*).

In test mode the synchronizers are bypassed, and the tester drives the reset pins directly.

Test
====

==================  ======================================================================================
port                use
==================  ======================================================================================
``test_mode``       1 in shift and capture, 0 in function, static during a pattern
``scan_en``         1 in shift, and its fall starts a capture; low whenever ``test_mode`` is low
``test_occ_sel``    the domain that takes the capture pulses, 0 ``clk_tx`` and 1 ``clk_rx``, set before
                    ``scan_en`` falls and held through the pattern
``scan_in[15:0]``   chain inputs, 0 to 7 ``clk_tx``, 8 to 13 ``clk_rx``, 14 and 15 ``clk_cfg``
``scan_out[15:0]``  chain outputs, low outside shift
==================  ======================================================================================

* Shift runs every chain on ``scan_clk`` at up to 100 MHz. On the fifth placement the chains hold 938 or 939 flops
  in ``clk_tx``, 1,362 or 1,363 in ``clk_rx`` and 361 in ``clk_cfg``, 16,402 scan flops in all, so the longest load
  takes 13.6 us. The kit's scan flop has only an inverted output, so the scan data are inverted at every stage, and
  the pattern generator must count the inversions along each chain. The stitching writes ``scan_chains.json`` beside
  the database, with each chain's ports and its flops in shift order and the inversions from ``scan_in`` to each
  flop's output. It is the chain description for the test program.
* The constraints give the tester 2.5 ns after a ``scan_clk`` rising edge to change ``scan_in``, and require
  ``scan_out`` 2.5 ns before the next one. In shift every port has that budget against its domain's clock, and in
  capture the AXI4-Lite ports and ``scan_out`` have it. Outside shift ``scan_in`` must be held still.
* In capture, the on-chip clock controller of the selected fast domain gives exactly two pulses of its PLL clock, on
  the seventh and eighth PLL edges after the fall of ``scan_en`` has passed a two-flop synchronizer. Both PLL clocks
  must therefore run during capture. The ``clk_cfg`` domain captures on ``scan_clk``.
* The controllers' own flops, the first two stages of each reset synchronizer and the macro contents are not scanned,
  and the block has no memory self-test.

Constraints for the three modes are ``constraints/clocks.sdc`` and ``constraints/ports.sdc`` with
``constraints/crossings.sdc``, and ``constraints/func.sdc``, ``constraints/shift.sdc`` or ``constraints/capture.sdc``
for the mode.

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
* The block is timed with every input driven as by a ``BUFx4_ASAP7_75t_L`` and every output driving 10 fF, a
  ``BUFx2`` input and about 55 um of M5 or M7 wire. The neighbouring blocks must drive at least that strongly and load
  no more, or the budgets must be timed again.
* The reset pins have no budget. Each is bounded to one fast period into its synchronizer, with no hold check.

Power
=====

The block has one supply, ``VDD``, and its ground ``VSS``. Both reach the outside only as the M9 straps of the block's
grid, 2.0 um wide with three straps of each net every 21.6 um, which are the block's supply pins. The macros take the
same supply through the grid. There are no other supply pins and no level shifters.

Bump sites
----------

The static IR drop is at most 3% of the supply on each rail, counted from bump sites over M9. The sites lie on every
second M9 strap of the grid as it is drawn before the ECO, 43.2 um apart in x and y on each rail, with the VSS sites
18.4 um east of the VDD ones. Each site is a bump pad 9.2 um square, half the distance between a VDD and a VSS site,
centred on its strap and joined to that strap alone, so the chip's pads must be at least that large. The sign-off
configuration feeds each pad at five points along its strap, 1.8 um apart.
At three strap pitches the mesh alone would drop about 20 mV over the history row (estimate), nearly the whole 21 mV
limit, which is why the sites are not spread further (plan, *Power grid*).

The M9 straps of the current outline (332.21 by 166.86 um) stand at x = 6.28 + 21.6 k um for VDD and 3.08 + 21.6 k
um for VSS. With the rows centred on the core height, the sites are:

=====  =================================================================================  ==========================
net    x of the site columns (um)                                                         y of the site rows (um)
=====  =================================================================================  ==========================
VDD    6.28, 49.48, 92.68, 135.88, 179.08, 222.28, 265.48, 308.68                         18.63, 61.83, 105.03, 148.23
VSS    24.68, 67.88, 111.08, 154.28, 197.48, 240.68, 283.88, 327.08                       18.63, 61.83, 105.03, 148.23
=====  =================================================================================  ==========================

That is 32 sites on each rail. The sign-off configuration lists the five points of each as the sources of its IR
drop check. They move
with the outline, so a new floorplan needs a new list.

The 3% holds for the block alone. The chip's drop up to these sites adds to it, so the chip level must keep its own
share of the drop within what the chip's budget leaves after the block's 3%.

Hand-off views
==============

``make handoff`` writes the views from the final database into ``build/handoff/views``. They are not committed.

=======================  ===================================================================================
view                     content
=======================  ===================================================================================
GDS                      the routed layout, ``6_final.gds``
LEF                      abstract of the outline, pins and obstructions, from ``write_abstract_lef``
netlist                  the final netlist without fill, tap and decap cells, and a copy with supply pins and
                         every cell
SPEF                     the flow's extraction of the routed layout, with the platform's rules, which hold one
                         process corner, so both corners take the same file
SDC                      one file for each mode, the constraint files joined in the order that the sign-off
                         configuration reads them
Liberty                  a timing model for each corner, each written in an openroad session of its own
=======================  ===================================================================================

The timing models come from ``constraints/flow.sdc`` without its drivers, not from the mode files. Under the mode
files' case analysis no clock passes the controllers' gates, and a clock generated at a controller's output gives a
model no arc. The models therefore carry arcs for ``clk_tx``, ``clk_rx``, ``clk_cfg`` and ``scan_clk`` together,
which the chip level must separate by mode. ``constraints/ports.sdc`` sources ``/opt/signoff/sdc.tcl``, the sign-off
command's procedure for the mean clock arrival at the port registers, so the mode files need that file or an
equivalent procedure.

What is not signed off
======================

Nothing is signed off. No level has given a sign-off pass. A clean rebuild of the fifth placement (*Second routed
block*) misses setup at the slow corner by up to 77.5 ps on 398 endpoints and at four ``host_rx_data`` outputs, hold
at the fast corner by up to 12.2 ps, has 3,568 pins over the slew limit at the slow corner, 16 scan ports without a
port buffer and one spacing marker at the schedule macros, drops 5.97% on VDD at the east event log macro, and has
DRC markers of two classes at pdngen's supply stacks. The clock tree misses its insertion limit and, with extracted
wires, the skew limit of clk_tx and of the cfg/tx pair (*First routed block*). The ECO stage that addresses the
timing, slew, port buffer, supply stack and mesh misses has not yet run to the end on a routed database. The idle
power ratio is 1.4% after global routing with placement parasitics. Figures that involve the SRAM and register file
macros rest on their typical-only models, so they are estimates. Open items stand in ``signoff/pending`` with their
figures.
