=================================
Mousehole-FEC: design review
=================================

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan.
Each finding below has a concrete failing case. Findings R1 to R15 come from the first review of the architecture,
S1 to S6 from a second reading of the plan, G1 to G8 from the review of the merged root gate and of the floorplan
and power grid that came with it, and H1 to H4 from the review of the trunk and tree changes after release 1.0. The last column names the bench run (``+test=NAME`` of the top-level
testbench), model or flow run that covers the finding. Where that run does not pass yet, the README's status table and
``signoff/pending`` say so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A payload flit started only once all 236 TLP bytes were buffered, so beat 3 left ``phy_tx`` at edge 11 against
       a budget of 9, and a replay or pacing wait added four more.
     - serious
     - Beats 0 to 2 are built and encoded as their bytes arrive and wait in a three-beat flit buffer. The slot is
       taken when beat 3 leaves parity, and ``host_tx_ready`` stays low while a completed flit could not leave in time.
     - bench ``alignments`` (16 alignments with pacing and replays), goal ``bench_tx_latency_cycles``
   * - R2
     - Payload flit 100 followed by a replay of flit 90 in the same bank under a sequence-bit split: the payload's
       beat 3 write and the replay's beat 0 read hit one single-port macro on one edge.
     - serious
     - Banks split by beat, with read and write stages placed so that a read and a write in one cycle always fall in
       different banks.
     - transmit slot model (*Model checking*); bench ``replay`` (NAK of flit N-1 right after flit N)
   * - R3
     - ``rst_rx_n`` pulsed two beats into a flit frames every later flit across two flits, all uncorrectable, with
       TLP bytes read as ACK and NAK numbers.
     - serious
     - Flit lock in ``rx_front``: start unlocked, slip after each flit that is not good, lock after two good flits,
       drop lock after four bad ones, report nothing while unlocked.
     - bench ``resets`` (rx reset at each beat offset), bench ``lock``
   * - R4
     - A reset of a disabled domain gave no clock edge, so its state survived the reset, and at power-on the gate
       enable was unknown.
     - serious
     - Each root gate also opens while its domain's synchronized reset is asserted, and its enable flop resets to
       open.
     - bench ``gated_resets`` (reset of a disabled domain, then traffic)
   * - R5
     - Dense CRC trees and the CRC fix-up could not fit the unit budgets; recounts gave 57,000 to 70,000 cells
       against 48,000.
     - serious
     - Sparse CRC polynomial, fix-up by a location table and a carry-less multiply, and ``INJECTORS`` set from the
       first synthesis.
     - first synthesis, cell count by unit in the run records
   * - R6
     - Insertion delay of about 405 ps against 350 with the transmit root on the history row and a 256 um receive
       trunk.
     - serious
     - Transmit root in the north band, large trunk and top-level buffers on double-width M7, trial tree on the first
       placed floorplan.
     - trial clock tree run and the project's insertion and skew script
   * - R7
     - The reset synchronizer and gate enable flop near the root gave 220 ps of skew against the leaves.
     - serious
     - Every register after the controller is balanced within 80 ps; the controller's own flops are left out of the
       skew figure.
     - the project's insertion and skew script; sign-off gating checks
   * - R8
     - A reset of one side of a crossing alone left the other end's pointer, so the reader saw 200 entries in a
       128-entry log, and the rx configuration depended on a toggle's parity after a cfg reset.
     - serious
     - A reset of either side resets both ends through a synchronized request, and the configuration bundle is sent
       again after a cfg reset.
     - bench ``resets`` (each reset alone in mid-traffic with an access in the first cycle after it)
   * - R9
     - A replayed flit kept its original DLP and could repeat an old selective NAK.
     - serious
     - Selective NAKs travel only in NOP flits, which are never stored or replayed.
     - message model (*Model checking*); bench ``replay`` checks the replayed DLP
   * - R10
     - North outputs and the ``phy_rx`` hold at zero minimum delay looked short of margin when latency was counted
       against the pin.
     - serious
     - None to the clocking. Port budgets count from the mean clock arrival at the port registers, and hold buffers
       on inputs with zero minimum delay are budgeted at the fast corner.
     - sign-off port budgets and hold in every mode at both corners
   * - R11
     - ``clk_cfg`` had no insertion budget, so cfg-to-tx paths needed hold padding and tx-to-cfg paths lost setup.
     - serious
     - The ``clk_cfg`` tree is balanced to ``clk_tx``'s insertion delay.
     - the project's insertion and skew script (cfg/tx pair); sign-off cfg/tx paths at both corners
   * - R12
     - Eighteen XOR2 levels in one stage take about 850 ps with OCV against about 750 ps left in a cycle.
     - minor
     - At most 12 XOR levels a stage.
     - placed timing at the slow corner
   * - R13
     - Slice partials of 64-bit slices were 896 bits a beat, wider than the beat.
     - minor
     - Four 128-bit slices, 448 bits of partials.
     - placement congestion map of the receive south band
   * - R14
     - The 14 um strip beside the schedule macros falls below the tap threshold with any halo.
     - minor
     - Strip widened to 16 um.
     - sign-off tap rule (early and full); the project's floorplan check
   * - R15
     - The controller's counting flops would wait for the pulses they make if clocked after the controller.
     - minor
     - They run on the free-running clock ahead of it.
     - clock controller testbench (``make occ``) and bench ``clock_control`` (two pulses per capture, none in shift)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A partner that sends only NOP flits has all its non-zero bytes in beat 3. A window one beat out of step holds a
       whole flit shifted by 64 bytes, FEC passes and the CRC fails. Slipping only on flits that fail both never
       slips, no ACK is decoded and the transmitter hangs with a full window.
     - serious
     - While unlocked, slip after every flit that is not good.
     - bench ``lock`` (NOP flits only, all four starting phases)
   * - S2
     - One lost ACK NOP with a full window, a lost partner NAK, or an rx reset that flushes an ACK from the rx-to-tx
       FIFO stops the link for good, since NOP flits are never replayed and nothing times out.
     - serious
     - A replay timer resends the oldest unacknowledged flit when no ACK progress occurs, and a duplicate payload flit
       draws a fresh ACK.
     - message model; bench ``lost_ack``
   * - S3
     - A replay of flit 5 with its stored ACK 100, after the sequence numbers wrapped, releases partner flits 67 to
       100, including a lost flit 80 that then can no longer be replayed.
     - serious
     - A replayed flit carries the current ACK. The change of DLP, CRC and check bytes, linear in the ACK bits, is
       XORed into beat 3.
     - message model; bench ``replay`` (replayed DLP carries the current ACK)
   * - S4
     - Synchronous resets driven straight from the synchronizer reach flops at an arbitrary point of a cycle when the
       pin falls, so a schedule write can land on an unrelated entry.
     - serious
     - Each synchronizer's output passes two ordinary flops on the ungated clock, and the second drives every
       synchronous reset.
     - bench ``gated_resets`` (tx reset during schedule writes); sign-off timing of the reset paths
   * - S5
     - With the rx root gate closed, a tx reset sends a flush that rx cannot act on, so the tx-to-rx FIFO pointers
       disagree and old sequence numbers are later read as new injections.
     - serious
     - A pending crossing flush opens the other domain's root gate, and the crossing stays closed until the flush is
       acknowledged.
     - bench ``gated_resets`` (tx reset while rx is disabled)
   * - S6
     - A partner NAK arriving two cycles after the completing host beat was accepted let a replay take the slot, so
       beat 3 launched at edge 12 against 9.
     - serious
     - The payload slot is reserved when the completing host beat is accepted, and replays and NOP flits use only
       unreserved cycles.
     - transmit slot model; bench ``alignments`` (NAKs in every cycle of the reservation window)

Merged root gate, floorplan and power grid
==========================================

The change merges each fast domain's root gate into its clock controller's functional gate, clocks the registers that
run while that gate is closed from a second, free output of the controller, shares the bands by free area with the
receive and cfg cells fenced for global placement, moves both fast clock pins to the middle of the west edge and
replaces the power grid. Delays quoted from the kit are those of its slow-corner tables at 20 ps input slew.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - ``clk_tx`` at the middle of the west edge (y about 83 um) feeding a root in the north band, where *Clock
       insertion and skew* puts it (about y 146 um). The trunk runs about 148 um east and 62 um north, 210 um against
       166 um from the former pin level with the north band, so it gains about 44 um, some 25 to 30 ps at the budget's
       trunk rate. The Pins section instead puts both roots at mid-height, which for tx lies inside the history row,
       the root position of R6. The receive root, now held in the receive band by the fence, sits about 275 to 292 um
       east of its pin against the 236 um path of the fifth placement. The insertion budget keeps its trunk row of
       105 to 135 ps for both.
     - serious
     - Put ``clk_tx`` level with its north-band root, above the AXI read channels, and keep ``clk_rx`` at mid-height.
       State one transmit root position. Take the trunk rows of the budget from the root positions that the tree
       stage reports.
     - the project's insertion and skew script on the next tree; ``make clock-path``, which gives each trunk
       stage's length and delay on the final database
   * - G2
     - ``OR2x6`` at the top of the tree. At the load where ``ICGx8DC`` takes the budget's 35 ps (about 28 fF in LVT,
       39 fF in SLVT), ``OR2x6`` takes about 49 ps and its output transition is about 37% longer (61 against 44 ps in
       LVT), which costs the first tree level about 2 ps more. The OR it replaces in the path drove only the root
       gate's clock pin (5.7 to 5.9 fF), where ``OR2x6`` takes 24 to 29 ps, more than the 15 to 20 ps of the before
       column. The change saves about 6 to 13 ps a path, not 15 to 20, so the after totals are about 392 to 399 ps
       (tx) and 426 to 433 ps (rx).
     - minor
     - Correct the estimate. None to the design, since the kit has no larger two-input OR and a buffer after it adds
       a stage. The clock script reports the OR's delay and transition at its load.
     - the project's insertion and skew script on the next tree; ``make clock-path``, which gives the delay and
       output transition of each cell on the latest tx and rx paths
   * - G3
     - Root enable into ``u_func_gate`` at the slow corner. By the after column the path from the gate's clock pin to
       the leaves is 265 to 320 ps (gate, OR at 35 to 49 ps, tree, leaf gate), and the free branch is balanced to it,
       so the enable launches that long after the gate's own edge, not about 210 ps. With 70 to 90 ps clock to output,
       20 to 30 ps for the test mode multiplexer, 45 to 55 ps of enable setup in the kit's ``ICGx4``, 27 ps of
       uncertainty and about 15 ps of OCV, the slack is about 340 to 440 ps (estimate), not about 500 ps.
     - minor
     - None to the design, since the path still closes. The margin in *Clock insertion and skew* is corrected.
     - sign-off setup in func at the slow corner (enable pin of each ``u_func_gate``)
   * - G4
     - The Regions table and text give 212.2 um for tx and 75.8 um for rx, exactly the shares of the former rule
       (cell and macro area, 17,419 and 6,218 um2 at c0b2552). Sharing the 35,600 um2 of free area by cell area, as
       the rule now says, gives about 176 to 181 um and 107 to 112 um. At 75.8 um the fenced receive cells fill about
       0.50 of their band's free area at synthesis and 0.57 after placement (placed cell area is 1.15 times the
       synthesized), against the placer's 0.45 and the 0.58 at which the receive trees overflowed. The history
       channels (18.79 um, about 10 to 11 um at the new width) and the abutted stack sites (41.58 and 83.58, 49.68 and
       83.28) are of the same floorplan and break the two-row rule, and the pin table is marked as the old one, so
       the plan gives no current position for any west pin.
     - minor
     - Regenerate the Regions, Macros and Pins tables from the floorplan run at the frozen RTL and name that run.
     - the project's floorplan check in CI, which holds the tx and rx bands to the free-area rule;
       ``make flow-check-bad``, which shows it failing on the bad plan in tests/cases
   * - G5
     - ``test_mode`` high, ``scan_en`` low, between capture pulses. The interface note (*Test mode at the ports*)
       says every root clock gate is held open in test mode. Under the plan the root gate is the controller's
       functional gate, closed in shift and open only for the two capture pulses.
     - minor
     - The interface note says that in test mode the root enable is ignored and every leaf clock gate is held open.
     - bench ``clock_control``
   * - G6
     - A free gate left open in test mode, as the former root gate was. The free output then carries the PLL clock
       ORed with ``scan_clk`` in shift and PLL-rate edges through the whole capture window, into the scanned reset
       flops, root enable flop and request synchronizers, while the domain's output still gives exactly two pulses.
       The plan asks the two-pulse and glitch check of the requirements only of the domain's clock.
     - minor
     - The controller testbench and the bench ``clock_control`` count edges and check pulse widths at both ORs of
       each controller.
     - ``make occ``, which checks that the free output equals the domain's output in test mode; the same check on
       the final netlist in ``make occ-netlist``
   * - G7
     - East event log macro in the IR analysis. The Power grid section has each event log macro drawing 6.2 mW, where
       the requirements count 1.5 mW for a 128x64 macro, and it no longer derives the drop from the specification's
       macro figures and the cell power. The 1.92% therefore rests on a power that the plan does not state.
     - minor
     - State the power that the sign-off's IR check counts for each macro class (the specification's figure and the
       model's own power that the sign-off adds to it) and for the cells, and derive the worst site's current from
       it.
     - sign-off IR check on the first block routed with this grid

   * - G8
     - A trunk that runs straight east from the mid-edge pin, about 275 to 292 um to the receive root, has no segment
       in the direction of M7, which is vertical in the kit. The rule that trunks and tree tops route on M7 can then
       hold only by wrong-way routing over the whole trunk.
     - minor
     - Trunks route east-west on M6 and north-south on M7 with one width and spacing rule, the M6 part in the 1.6 um
       gaps between M8 straps, where no stack landing lies. The wire estimate is unchanged, since M6 and M7 have the
       same width and pitch in the kit.
     - DRC of the routed block; ``make clock-path``, which gives the routed length of each trunk net by layer (a
       report, not a check)

We found no fault in these areas.

* The test mode multiplexer selects the root enable only in function, so a scanned root enable flop never gates a
  capture pulse. ``test_mode`` reaches the gate's latch as it reached the controller gate and the root gate before the
  change, so the change adds no glitch path at the hand-over.
* The reset synchronizer, its two flops and the root enable flop run on the free output, so a reset of a disabled
  domain opens the gate while the internal reset is asserted, and every gated flop samples it.
* The internal reset into every flop and the synchronizer outputs into gated logic are full-cycle paths between
  registers balanced within 80 ps at both corners, so setup has most of a cycle, and hold is repaired as on any path
  within one clock.
* In shift both outputs take ``scan_clk`` through the shared scan gate, so the two branches differ only by their ORs and
  trees. Chains through free-branch registers get the same hold repair as any other.
* The AXI split holds 60 write and 54 read pins, which with the 35 test pins and seven clock and reset pins fit the west
  edge with room, and the 890 ps budgets are not at risk.
* The 13.5 mV on VDD meets 3% of both the typical 0.70 V (21 mV) and the slow corner's 0.63 V (18.9 mV). The bump sites
  land on the block's own M9, the kit's top metal, so no on-die level lies between them and the block, which keeps the
  whole limit. If chip integration feeds the block through a grid of its own, that grid's share comes out of the 21 mV.

By the plan's own figures the 350 ps insertion limit stays out of reach from the west edge, as R6 records. The cells on
every path (pin buffer, functional gate, OR and leaf gate) take about 145 to 150 ps and the tree 150 to 185 ps, which
leaves 15 to 55 ps for a trunk of at least 130 um to the transmit root and 220 um to the receive band.

Trunk stages, clock layers and the cfg balance
==============================================

The change after release 1.0 builds the receive trunk in three stages chosen from the extracted trunk wire, moves the
controllers' own flops onto a buffer of their own, holds clock nets that drive no register to M5 to M7 in global
routing with a check on the final database, sizes the leaf gates up to ``ICGx5`` and balances the cfg tree on the
centre of the tx arrival window.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A last-level tree net that drives 16 leaf gates has 17 pins and so 34 um of allowance below M5. The 33 um M2
       run that cost 12.4 ps on release 1.0's last trunk net would pass on such a net, and a net of that level
       without a trunk rule was not checked at all.
     - minor
     - The check covers every clock net that drives no register and also rejects any single shape below M5 longer
       than 3 um. Its fault case adds the 17-pin ``clock_tree_net_tx_4`` as one 33 um M2 shape.
     - ``make clock-layers`` and its fault case
   * - H2
     - The clock layer check reads a routed database, which looks like a project's own sign-off checker, and its
       fault case works on a copy of that database.
     - minor
     - None. The sign-off command does not look at the layers of clock nets. The check holds the flow's own
       routing rule (G8) and repeats no sign-off check. The fault case edits the database in memory, and no
       database is committed.
     - ``make clock-layers``
   * - H3
     - The chain is sized at the slow corner. Reckoned from the fifth placement's figures (cfg 15.2 ps ahead of tx
       at SS and 40.8 ps at FF), the later target would leave cfg 25 to 31 ps ahead at the fast corner and the pair
       at 92 to 98 ps there.
     - minor
     - None to the design. The tree stage at bfe26c5 measures the pair at 48.6 ps at the fast corner, with cfg's
       window centre 11.3 ps ahead of tx's, and the plan now gives that figure.
     - own clock targets check at both corners on the routed block
   * - H4
     - The stage cap rested on a square law that the table does not follow (41 ps at 91 um would give 92.9 ps at
       137 um against the measured 66.2 ps, and 59.9 ps at 110 um). The table's stage lengths did not add up to the
       273 um trunk, and the plan gave neither the transmit trunk's length nor whether the cap is on placed or
       routed length.
     - minor
     - The plan derives the cap from the table (0.56 ps/um, 60 ps at about 126 um, about 51 ps at 110 um), gives the
       stages as 273.6 um divided by their number for the 275.6 um of the trial, and the flow's placed lengths of
       273.3 um (rx) and 118.7 um (tx).
     - ``make clock-path`` on the routed block, which gives each stage's transition and routed layers

State of the covering runs
==========================

The runs named above were last made at the commits that the run records and the README give.

* R1, R3, R4, R8, R9, S1 to S6: the bench runs pass, and the Murphi models pass with every fault variant failing as
  it should.
* R2: the transmit slot model passes; the bench ``replay`` run passes.
* R5: the first synthesis counted 101,247 cells at ``INJECTORS`` = 4, so ``INJECTORS`` is 2 (92,075 cells). The
  block is still about twice the first estimate, and the plan now gives the corrected size.
* R6, R7, R11: on the final database of the release build (*Release build* in the run records), as on the fifth
  routed block, ``make clock-targets`` gives 324.7 and 366.6 ps of insertion at the slow corner against 350, skew of 66.7 and
  53.9 ps (slow) and 58.2 and 42.0 ps (fast), and a cfg/tx pair of 66.7 ps (slow) and 63.2 ps (fast). R7 and R11 are
  met at both corners. R6 is met for clk_tx and missed for clk_rx by 16.6 ps after the three attempts that the run
  records give, so it stays on the pending list.
* R10: port budgets and hold in every mode at SS, TT and FF pass in the sign-off run of the release build (worst hold
  +9.2 ps at FF, at a host input).
* R12: the fourth placement met the placement target (-7.1 ps). The fifth, spread for routing, placed at -120.2 ps and
  reached -23.1 ps after repair at global routing. No stage of the receive XOR cone is critical.
* R13: the congestion map of the first global route showed three quarters of its overflow in the receive middle band
  (*First global route: receive band overflow*). A lower placement density and a smaller reduction of the vertical
  layers removed it.
* R14: the tap rule passes in ``signoff --early`` and the project's floorplan check.
* R15: ``make occ`` and the bench ``clock_control`` run pass.
* G1: on the release build's final database at the slow corner (``make clock-path``), the transmit trunk has two
  ``BUFx16f`` stages over 64 um and 57 um more to the controller, and takes 59.2 ps from the pin to the functional
  gate. The receive trunk has five stages over 243 um and 33 um more to its controller, and takes 145.8 ps. The
  budget's trunk row of 105 to 135 ps holds for tx and is exceeded by about 11 ps for rx.
* G2: on the same paths the ``OR2x6`` takes 38.8 ps (tx) and 35.4 ps (rx) from its input, with an output transition of
  65.8 and 51.4 ps, against the review's estimate of about 49 ps at the root gate's former load.
* G3: the sign-off's setup at SS in func gives +374.4 ps at ``u_occ_tx.u_func_gate.u_cell/ENA`` and +417.0 ps at
  ``u_occ_rx.u_func_gate.u_cell/ENA``, inside the corrected 340 to 440 ps.
* G4: the plan's Regions, Macros and Pins tables come from the floorplan run that they name. The floorplan check in CI
  recomputes the tx and rx bands by the free-area rule from the placed core and macros and the plan's side areas, and
  fails when a band edge of the plan is more than 0.1 um off or the tx band is narrower than the history row's
  152.8 um. On the release build's placed database and plan it passes, with tx 181.60 um wide against the rule's
  181.58 and rx 107.24 against 107.25. ``make flow-check-bad`` shows it failing for the band reason on the bad plan in
  tests/cases, a copy of that plan with the split between tx and rx 20 um further east. The fences are made from the
  same bands and are removed before the placed database is written, so the check holds the plan's bands only.
* G5: the interface note says that in test mode the root enable is ignored and every leaf clock gate is held open, and
  the bench ``clock_control`` run passes in the release build's sign-off run.
* G6: ``make occ`` passes, and ``make occ-netlist`` probes both ORs of each controller on the final netlist and passes
  at both corners.
* G7: the plan's Power grid section states the power that the ir check counts for each macro (the model's own power
  and the specification's figure, 6.2 mW for an event log macro) and the cells' power, and the ir check passes on the
  release build (VDD 2.70%, VSS 1.42%).
* G8: on the routed block of 0e87b8a every trunk net runs on M6 but for at most 8.6 um of M5 and 1.8 um below M5, and
  DRC passes. ``make clock-layers`` now holds every clock net that drives no register to M5 to M7 and is shown failing
  on its fault case. It fails on that block for 7 of 249 nets, none a trunk net (``signoff/pending``).
* H1 to H4: ``make clock-layers`` and its fault case run on the block of 0e87b8a (H1, H2). The own clock targets check
  gives the cfg/tx pair at 74.1 ps (slow) and 69.2 ps (fast) there, after the ECO stage's cfg chain step (H3).
  ``make clock-path`` gives each trunk stage's routed layers and transition, at most 18.9 ps at a trunk buffer's
  output (H4).

Weaknesses found since
======================

* A schedule write that reaches the schedule in the cycle in which a generator loads its fetched copy of that entry
  is not seen by that load. The interface note states this outcome, and no bench run lands a write on that cycle.
* The chain rule of the injector (the next entry counts from the next eligible flit) holds with two generators and
  schedule accesses at least four cycles apart, which the register side ensures. Each further generator can delay a
  fetch by one more cycle.
* The testbench does not compile in Icarus, so the four-state check is a testbench of its own (``make power-on``) that
  covers power-on in function mode only.
* The bench's ``clock_control`` run failed on both netlists in the sign-off's gate-level simulation, where it passed
  on the RTL. The run raised ``scan_en`` before ``test_mode``, so the netlists' chains shifted on the functional
  clocks, and it counted receive capture edges by event log records, whose write pointer moves at every capture
  pulse in a netlist because the leaf clock gates are open in test mode. The interface note now states the order of
  the test controls and what test mode does to register contents, and the run follows it. It counts receive edges by
  ``host_rx_data`` moves, so an extra receive edge that leaves ``host_rx_data`` unchanged is not seen.
* How long a root gate stays open while its domain drains is not specified, so mutants that change only that length
  cannot be caught (second mutant draw, ``rx_path.sv`` line 176).
* After a receive reset the re-sent configuration bundle lands 14 to 16 cycles after the release, and the earliest
  event about 21 cycles after it, so the reset ``LOG_MASK`` could apply to a first event if the receive pipeline were
  shortened.
* The reset value of the cfg-to-rx request synchronizer cannot be seen at the ports, for the same reason: the
  crossing reopens about 8 cycles before the re-sent bundle arrives.
* Mutant survivors and the checks of the Murphi models never seen to fail are listed in the README and in the model
  checking note.
