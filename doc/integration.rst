=====================================
Mousehole-FEC: integration notes
=====================================

``mousehole_fec`` is one flat hardened block in ASAP7, the flit-mode FEC, CRC and error-injection checker of one x8 port.
An x16 card uses two. These notes give what chip integration needs to place, clock, power and test the block. The
behaviour at the ports is specified in *Mousehole-FEC: ports and registers*, and the derivation of every size and margin
below in *Mousehole-FEC: the plan* (*Sizes and margins*).

No synthesis or layout run has been made yet. Every size and coordinate in these notes is therefore the planning
estimate, and the floorplan script recomputes them from the first synthesized netlist. Nothing is signed off.

Outline and pin sides
=====================

The block is a rectangle of about 2:1, 310.2 by 156.6 um at the planning size, with the core 1.08 um inside the die on
every side. Its long south edge abuts the PHY.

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
up to M7, so chip wires may cross the block only on M8 and M9, between its power straps.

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

Each fast clock takes at most 350 ps from its pin to the registers, with at most 80 ps of skew. Port budgets are
counted from the mean clock arrival at the port registers, so the insertion delay drops out of the chip's timing at the
boundary. The sign-off reports give that mean arrival for each clock and corner. A reset of one domain flushes its
crossings at both ends, which needs the clocks of both, so a flush waits while a clock is stopped.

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
``scan_en``         1 in shift, and its fall starts a capture
``test_occ_sel``    the domain that takes the capture pulses, 0 ``clk_tx`` and 1 ``clk_rx``, set before
                    ``scan_en`` falls and held through the pattern
``scan_in[15:0]``   chain inputs, 0 to 7 ``clk_tx``, 8 to 13 ``clk_rx``, 14 and 15 ``clk_cfg``
``scan_out[15:0]``  chain outputs, low outside shift
==================  ======================================================================================

* Shift runs every chain on ``scan_clk`` at up to 100 MHz. The longest chain holds about 1,330 flops (planning
  estimate), about 13 us a load. The constraints give the tester 2.5 ns after a ``scan_clk`` rising edge to change
  ``scan_in``, and require ``scan_out`` 2.5 ns before the next one.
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
at the AXI4-Lite port, in and out, all against the mean clock arrival at the port registers. The plan's *Port timing*
gives them with the time left inside.

* The minimum delay outside is zero on every port. The block carries the hold buffers that this needs at the fast
  corner, so the chip needs no hold margin at the boundary beyond its own clock skew to the block's pins.
* Every functional port is registered inside the block, apart from ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready``, which come from registers through one gate. No functional path runs from an input to an output.
  Each ``scan_out`` is the AND of its chain's last flop and ``scan_en``.
* The block is timed with every input driven as by a ``BUFx4_ASAP7_75t_L`` and every output driving 10 fF. The
  neighbouring blocks must drive at least that strongly and load no more, or the budgets must be timed again.

Power
=====

The block has one supply, ``VDD``, and its ground ``VSS``. Both reach the outside only as the M9 straps of the block's
grid, 1.6 um wide with a VDD and a VSS strap every 21.6 um, which are the block's supply pins. The macros take the same
supply through the grid. There are no other supply pins and no level shifters.

Bump sites
----------

The static IR drop is at most 3% of the supply on each rail, counted from bump sites over M9. The sites lie on every
second M9 strap of their net, 43.2 um apart in x and y on each rail, with the VSS sites 24.8 um east of the VDD ones.
At three strap pitches the mesh alone would drop about 26 mV over the history row against the 21 mV limit, which is
why the sites are not spread further (plan, *Power grid*). The IR drop check uses these sites as its sources.

At the planning outline, with the M9 grid starting 2.0 um inside the core edge, the sites are:

=====  =================================================================================  ==========================
net    x of the site columns (um)                                                         y of the site rows (um)
=====  =================================================================================  ==========================
VDD    3.88, 47.08, 90.28, 133.48, 176.68, 219.88, 263.08, 306.28                         13.1, 56.3, 99.5, 142.7
VSS    28.68, 71.88, 115.08, 158.28, 201.48, 244.68, 287.88                               13.1, 56.3, 99.5, 142.7
=====  =================================================================================  ==========================

That is 32 VDD and 28 VSS sites. The final list is taken from the routed grid, by the same rule.

The 3% holds for the block alone. The chip's drop up to these sites adds to it, so the chip level must keep its own
share of the drop within what the chip's budget leaves after the block's 3%.

Hand-off views
==============

=======================  ===========================================================  ============================
view                     content                                                      state
=======================  ===========================================================  ============================
constraints              ``constraints/*.sdc``, one set for each of the three modes   written
netlist                  the synthesized netlist, then the final one with scan        not built, no run yet
                         chains and clock tree
GDS                      the routed layout                                            no make target yet
LEF                      abstract of the outline, pins and obstructions               no make target yet
Liberty                  timing model of the block at both corners                    no make target yet
SPEF                     extracted parasitics of the routed layout                    no make target yet
=======================  ===========================================================  ============================

The Makefile builds the flow through a trial clock tree so far. The targets for routing and the hand-off views are
still to come.

What is not signed off
======================

Nothing is signed off. No level has given a sign-off pass, and neither the idle power ratio nor the clock controller
simulation has been run against its target. The figures in these notes rest on planning estimates, and those that
involve the SRAM and register file macros also rest on their typical-only models, so they are estimates in any case.
Open items stand in ``signoff/pending`` with their figures once the runs have been made.
