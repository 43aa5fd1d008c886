=====================================
Mousehole-FEC: integration notes
=====================================

``mousehole_fec`` is one flat hardened block in ASAP7, the flit-mode FEC, CRC and error-injection checker of one x8 port.
An x16 card uses two. These notes give what chip integration needs to place, clock, power and test the block. The
behaviour at the ports is specified in *Mousehole-FEC: ports and registers*, and the derivation of every size and margin
below in *Mousehole-FEC: the plan* (*Sizes and margins*).

The floorplan script computes the outline, the pin ranges and the macro sites from the synthesized netlist. The sizes
and coordinates in these notes are those of the run at commit c0b2552, which reached placement and a trial clock tree,
and they move with the netlist until the RTL is frozen. Nothing is signed off.

Outline and pin sides
=====================

The block is a rectangle of about 2:1, 331.13 by 166.86 um at c0b2552 (*Second placement: timing by unit*), with the
core 1.08 um inside the die on every side. Its long south edge abuts the PHY. The transmit pins lie between x = 44.07
and 252.29 um and the receive pins between x = 256.29 and 328.05 um, on both the south and the north edge.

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

Inside the block each fast clock passes its on-chip clock controller and a root clock gate. The constraints define a
generated clock at each controller's output and at the cfg clock multiplexer: ``clk_tx_occ`` and ``clk_rx_occ`` in
function and capture, ``scan_clk_tx``, ``scan_clk_rx`` and ``scan_clk_cfg`` in shift, and ``scan_clk_cfg`` also in
capture. ``scan_clk`` is defined in every mode.

The specification allows each fast clock at most 350 ps from its pin to the registers, with at most 80 ps of skew. The
trial clock tree misses both by about a factor of two, and the next tree is built differently (plan, *Clock insertion
and skew*). Its figures at the slow and fast corners (*Trial clock tree on the first placement*, *Second tree*):

=========  =================  ================  ================
clock      insertion (ps)     mean (ps)         skew (ps)
=========  =================  ================  ================
clk_tx     650.6 and 423.6    577.8 and 364.4   111.1 and 86.6
clk_rx     623.2 and 417.1    570.6 and 364.0   102.1 and 89.9
clk_cfg    606.8 and 377.6    579.6 and 352.4   53.1 and 49.8
=========  =================  ================  ================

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
``scan_en``         1 in shift, and its fall starts a capture
``test_occ_sel``    the domain that takes the capture pulses, 0 ``clk_tx`` and 1 ``clk_rx``, set before
                    ``scan_en`` falls and held through the pattern
``scan_in[15:0]``   chain inputs, 0 to 7 ``clk_tx``, 8 to 13 ``clk_rx``, 14 and 15 ``clk_cfg``
``scan_out[15:0]``  chain outputs, low outside shift
==================  ======================================================================================

* Shift runs every chain on ``scan_clk`` at up to 100 MHz. At c0b2552 the chains hold 935 or 936 flops in
  ``clk_tx``, 1,355 or 1,356 in ``clk_rx`` and 361 in ``clk_cfg`` (*CI flow from an empty build folder*), so the
  longest load takes 13.6 us. The kit's scan
  flop has only an inverted output, so the scan data are inverted at every stage, and the pattern generator must count
  the inversions along each chain.
* The constraints give the tester 2.5 ns after a ``scan_clk`` rising edge to change ``scan_in``, and require
  ``scan_out`` 2.5 ns before the next one. In shift every port has that budget against its domain's clock, and in
  capture the AXI4-Lite and scan ports have it.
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
grid, 1.6 um wide with a VDD and a VSS strap every 21.6 um, which are the block's supply pins. The macros take the same
supply through the grid. There are no other supply pins and no level shifters.

Bump sites
----------

The static IR drop is at most 3% of the supply on each rail, counted from bump sites over M9. The sites lie on every
second M9 strap of their net, 43.2 um apart in x and y on each rail, with the VSS sites 24.8 um east of the VDD ones.
At three strap pitches the mesh alone would drop about 20 mV over the history row (estimate), nearly the whole 21 mV
limit, which is why the sites are not spread further (plan, *Power grid*).

At the c0b2552 outline, with the M9 grid starting 2.0 um inside the core edge and the rows centred on the core
height, the sites are:

=====  =================================================================================  ==========================
net    x of the site columns (um)                                                         y of the site rows (um)
=====  =================================================================================  ==========================
VDD    3.88, 47.08, 90.28, 133.48, 176.68, 219.88, 263.08, 306.28                         18.63, 61.83, 105.03, 148.23
VSS    28.68, 71.88, 115.08, 158.28, 201.48, 244.68, 287.88                               18.63, 61.83, 105.03, 148.23
=====  =================================================================================  ==========================

That is 32 VDD and 28 VSS sites. The final list is taken from the routed grid, by the same rule. The sign-off
configuration does not list them as sources yet, so until it does its IR drop check feeds each net over the whole of
its M9 straps, which gives a lower drop than the sites would.

The 3% holds for the block alone. The chip's drop up to these sites adds to it, so the chip level must keep its own
share of the drop within what the chip's budget leaves after the block's 3%.

Hand-off views
==============

=======================  ===========================================================  ============================
view                     content                                                      state
=======================  ===========================================================  ============================
constraints              ``constraints/*.sdc``, one set for each of the three modes   written
netlist                  the synthesized netlist, then the final one with scan        synthesized and placed
                         chains and clock tree                                        netlists built, final not yet
GDS                      the routed layout                                            no make target yet
LEF                      abstract of the outline, pins and obstructions               no make target yet
Liberty                  timing model of the block at both corners                    no make target yet
SPEF                     extracted parasitics of the routed layout                    no make target yet
=======================  ===========================================================  ============================

The Makefile builds the flow through a trial clock tree so far. The targets for routing and the hand-off views are
still to come.

What is not signed off
======================

Nothing is signed off. No level has given a sign-off pass. The placed design at c0b2552 misses setup by 88.1 ps at
the slow corner before any timing repair (*Second placement: timing by unit*), and the trial clock tree misses its
insertion and skew limits (see *Clocks*). The clock controller testbench passes on the RTL (30 patterns), not yet on
the netlist, and the idle power ratio has not been measured. Figures that involve the SRAM and register file macros
rest on their typical-only models, so they are estimates. Open items stand in ``signoff/pending`` with their figures
once the runs have been made.
