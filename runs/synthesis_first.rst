==================================
First synthesis: cells by unit
==================================

Run of ``make flow-synth`` on the complete RTL at commit 7c74190 (``INJECTORS`` = 4), with the project's synthesis
script: leaf clock gates (``ICGx1``) inferred by Yosys, LVT flops, logic mapped by ABC for delay in LVT. The counts
come from ``synth_units.txt``, where each unit keeps its hierarchy through mapping. Counts include the unit's macros.

Result
======

The design has 101,247 cells, 12 of them macros: 16,826 flops, 165 leaf clock gates, and 84,244 other cells. That is
twice the 48,000 logic cells of the statement of work and 1.7 times the planning estimate of the architecture. Cell
area is 13,313 um2 against 13,202 um2 of macros.

=========================  ==========  ================  ============  =========================================
unit                       planned     synthesized       area (um2)    note
=========================  ==========  ================  ============  =========================================
tx_host_port, builder      5,000       12,443            1,604
flit_encoder               11,000      16,132            2,530
error_injector             9,200       20,216            3,930         includes 2 schedule macros (1,404 um2)
replay_history             2,000       2,431             11,300        includes 8 history macros (11,236 um2)
tx_slot_control            (history)   3,849             449
rx_front                   10,000      6,751             1,080
rx_corrector               12,000      11,066            1,260
rx_beat_buffer, host port  5,500       17,171            2,367         beat buffer 14,326 alone
link_monitor               1,300       4,817             589
cfg_regs, AXI, event log   3,000       3,225             934           event log includes 2 macros (562 um2)
crossings                  1,000       3,021             466           rx-to-cfg snapshot 1,595 alone
clocking and resets        (above)     133               20
=========================  ==========  ================  ============  =========================================

Diagnosis
=========

The receive XOR cone came out smaller than planned (front and corrector 17,817 against 22,000). The excess lies in
storage and selection: the beat buffer holds about ten 512-bit beats in flops, the builder's word rotator and the
injector's four generators with their symbol masks each exceed twice their estimate, and the link monitor's NAK table
and receive bitmap are four times the estimate.

``INJECTORS`` = 2 would remove roughly half of the injector's generator logic, which cannot bring the design near
48,000. The die was therefore sized from this netlist, as the architecture says, and not from the planned count.

Outline from this netlist
=========================

``flow/floorplan.py`` sets the core to (cells + macros) / 0.47 = 56,410 um2 at 2:1, snapped to the row and site grid:
core 335.88 x 167.94 um, die 338.04 x 170.10 um. The configuration band ends at x = 42.07 um (16 um strip, schedule
macros 16.72 um, 8.28 um pin channel). The rest is shared between transmit and receive in proportion to their cells
and macros, so that both bands start at the same utilization: transmit to x = 263.09 um, receive beyond.
