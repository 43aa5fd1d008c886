# Mousehole-FEC

Mousehole-FEC is the flit-mode FEC, CRC and error-injection checker of one x8 port of a PCIe 6.0 protocol exerciser.
It is one flat block, `mousehole_fec`, in ASAP7 at 1.125 GHz. The transmit side packs a host byte stream into
256-byte flits, adds the CRC-64 and three interleaved Reed-Solomon codewords, corrupts scheduled symbols and keeps a
replay history of 128 flits on eight SRAM macros. The receive side corrects one symbol per codeword, checks the CRC,
reports a verdict for every flit and matches the partner's NAKs against the flits that were made uncorrectable. An
AXI4-Lite port gives registers, counters, the injection schedule and an event log.

![Routed block](runs/layout.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the hand-off notes for chip
integration are in doc/integration.rst.

## Status

The block is **not signed off**. The RTL is frozen at commit 8e3d9b3, and a later RTL change needs a reason from a
report, a review or a failing test, written in its commit message (runs/, *RTL freeze*, which lists the changes made
since, each for a finding of the rtl check).

The figures below come from `make signoff` run from a clean clone at commit 16c1805 (runs/, *Second routed block*),
unless the table names another run. It built the block to GDS and the hand-off views in 4 hours at 14 threads, and
`signoff run` with every group gave SIGNOFF FAIL: record fails because the constraint change for the scan inputs moved
the recorded slack figures, and rtl, routing, IR drop, DRC, slack, clocks and electrical are open with their figures in
`signoff/pending`. Design, bench, coverage, mutants, gate-level simulation, size, equiv, structure, crossings,
placement, grid, macros, LVS, parasitics, corners, power, sdc, constrained, exceptions and goals pass, and lock had
nothing to compare in that clone. At that commit
`make signoff` stopped when the command missed, so its own checks ran afterwards with `make signoff-own`. The ECO stage
(`make flow-eco`) was then tried on a copy of that routed database (runs/, *First ECO stage on a routed block*).
Since that commit the RTL (two changes for the rtl check), the gap between stacked macros, the clock trunk's wire
width and the ECO stage inside `make signoff` have changed, and no whole build has run them yet. Figures that involve
the SRAM macros rest on their typical-only models and are estimates. CI, `.ci/run` from a clean
clone with an empty HOME at commit 71c9aab, passed in 41 minutes at four threads on a machine shared with other runs.
The sign-off function checks took 33 minutes on two threads, most of them in the two Yosys runs of the mutants' proofs,
beside the flow through global placement on the other two (25 minutes, 17 of them in global placement and 7 of those in
its first timing-driven repair), which was followed by the checks of the placed design (1 minute) and the early
sign-off run (15 minutes on two threads).

Closed:
- Function: every bench run passes in `signoff run --only lock,design,bench,coverage,mutants`, which CI runs, and on
  the synthesized and final netlists from four starts each. Coverage: lines 99.87%, branches 99.48%. The default mutant
  draw catches all but a listed survivor. The Murphi models pass, and each fault variant fails with its own error
  (`make model`).
- Throughput and both latencies meet their targets in the sustained workload.
- `INJECTORS` is 2, set from the first synthesis (see the plan, *Cell count and INJECTORS*).
- Global routing has no overflow, and hold is met after the repair that follows the tree and again at global routing.
- Clock-domain crossings, constraints (sdc, constrained, exceptions), equivalence with the synthesized netlist, LVS and
  the power check pass on the routed block.
- CI runs the flow through global placement with its constraint, floorplan, scan and supply checks and
  `signoff run --early`, all passing.

Open:
- Setup at the slow corner misses by 77.5 ps on 398 endpoints (10.65 ns in all), and four `host_rx_data` outputs by
  74.7 ps. Hold misses by 9.5 ps at the fast corner in function (118 endpoints) and by 12.2 ps in shift. Slew: 3,568
  pins over 0.32 ns at the slow corner and 9 clock pins over 60 ps at the typical corner. 16 scan ports have no port
  buffer. The ECO stage's repair brings setup to -14.3 ps, meets hold and leaves 172 slew misses in the flow's own
  timing; its detailed route has not yet finished on a routed database, so no sign-off figure exists after it.
- The rtl check finds 9 registers different from the RTL, from two synthesis artefacts; both RTL causes are rewritten
  for the next build.
- IR drop: VDD 5.97% and VSS 3.09% against 3%, at the event log macro on the east edge. DRC: 220 markers of M6.W.2
  and 24 of V7.M7.EN.1 from the supply stacks that pdngen builds. The ECO stage's grid and stack scripts address both
  and have not yet been judged by the command on an ECO database.
- Routing: one M4 spacing marker where the two schedule macros abut. The floorplan keeps them apart from the next
  placement.
- Clock insertion at the slow corner: 415.1 and 443.2 ps against 350 ps with the flow's extraction. From clock pins on
  the west edge of a 332 um die it cannot be met; the plan gives the pin positions that would meet it, which the
  requirements' west-edge rule does not allow. The skew of clk_tx and clk_rx is met at both corners, and the cfg/tx
  pair spreads 96.1 ps (slow) and 103.4 ps (fast) against 80 ps.
- The block has about 92,800 synthesized cells against the 48,000 of the first estimate; the plan records why.
- Mutant survivors that cannot be seen at the ports, and one equivalent, are listed in the review table's weaknesses.
- The top-level testbench does not compile in Icarus, so the four-state check is a power-on testbench of its own.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, transmit | one flit in 4 cycles | 4.000 cycles a flit | bench `workload` (`bench_tx_flit_interval_cycles`) |
| throughput, receive | one flit in 4 cycles | 4.000 cycles a flit | bench `workload` (`bench_rx_flit_interval_cycles`) |
| transmit latency | at most 9 cycles | 8 at every alignment | bench `workload`, `alignments` |
| receive latency | at most 10 cycles | 9 | bench `workload` |
| setup at SS with OCV | slack at least 0 | -77.5 ps, 398 endpoints (10.65 ns in all); -74.7 ps at the host receive outputs | `signoff run`, slack (rebuild at 16c1805) |
| hold at SS and FF | slack at least 0 | met at SS; -9.5 ps at FF in function (118 endpoints), -12.2 ps in shift (150 endpoints) | `signoff run`, slack (rebuild at 16c1805) |
| clock insertion, clk_tx and clk_rx | at most 350 ps | 415.1 and 443.2 ps (SS), 293.8 and 313.8 ps (FF), the flow's extraction | `make clock-targets` (rebuild at 16c1805) |
| clock skew, clk_tx and clk_rx | at most 80 ps | 67.1 and 61.6 ps (SS), 75.8 and 54.9 ps (FF); cfg/tx pair 96.1 ps (SS), 103.4 ps (FF); the flow's extraction | `make clock-targets` (rebuild at 16c1805) |
| idle standard-cell power | at most 15% of full load | 1.35% (1.048 of 77.432 mW, typical corner), final database with its extraction | `make idle-power` (rebuild at 16c1805) |
| SLVT share | at most 32% of cells | 1.39% (1,609 of 115,660 cells) | `make check-cells` (rebuild at 16c1805) |
| starting utilization | 47% | 47.48% (synthesized cells and macros over the core) | `make check-cells` (rebuild at 16c1805) |
| static IR drop | at most 3% per rail | VDD 5.97%, VSS 3.09%, at the east event log macro, fed at the bump pads | `signoff run`, ir (rebuild at 16c1805) |
| clock controllers | two pulses per capture, none in shift, no glitch | as required | bench `clock_control`, `make occ` |
| logic cells | about 48,000 | 101,247 at `INJECTORS` = 4, 92,075 at 2 (synthesis) | runs: *First synthesis*, *Second placement* |

## Tools

The project needs the installed EDA tools of this machine and does not build them:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS counts as signed off; the block is not signed off yet.
- OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus
  Verilog and KLayout.
- Python 3 with pytest for the reference model's tests (installed by `.ci/run` when missing).
- rumur (Debian package) for `make model`, which runs outside CI.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make signoff` | outside CI: the flow to GDS, the hand-off views, `signoff run` with every group, and the project's own checks below; fails when any of them fails |
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | the top-level testbench, every run |
| `make model` | the Murphi models of the replay protocol and the transmit slot pipeline, with their fault variants |
| `make occ` | the clock controller testbench: two pulses per capture, shift pulses and no glitch at hand-over |
| `make power-on` | the four-state power-on run in Icarus: no control output unknown after reset (`make power-on-bad` shows it failing) |
| `make flow-place` | synthesis, floorplan and placement |
| `make flow-cts` | the scripted clock tree, the repair step after it, and the insertion and skew report |
| `make flow-route`, `make flow-final` | global and detailed routing with fill cells and the ECO stage, then the final database, its extraction and the GDS |
| `make flow-eco` | the ECO stage on the routed database: port and clock pin buffers, slew, setup and hold repair, the changed nets routed again, the supply stacks rebuilt and the M8 and M9 mesh widened |
| `make signoff-own` | the project's own checks below on the final database, as `make signoff` ends with them |
| `make handoff` | GDS, abstract LEF, netlists, SPEF, one SDC a mode and a Liberty view a corner, in build/handoff/views |
| `make scan-shift` | a random stream through every scan chain of the final netlist, checked against the chain description (`make scan-shift-bad` shows it failing) |
| `make clock-targets` | insertion and skew of the fast clocks and the cfg/tx pair on the final database, at both corners |
| `make check-cells` | the SLVT share and the starting utilization (`make check-cells-bad` shows both failing) |
| `make idle-power` | the idle power ratio from the bench's workload and idle windows on a database's netlist (`make idle-power-bad` shows it failing) |
| `make flow-check-bad` | shows the constraint and floorplan checks failing on the bad inputs in tests/cases |

Results go to build/, which may be a link to a folder elsewhere. `NUM_CORES` sets the thread count (default 8).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file, with the package mousehole_pkg |
| tb/ | the top-level testbench, the clock controller testbench and the simulation models of the kit cells and macros |
| model/ | the Python reference model, the generator of the test vectors, and the Murphi models |
| tests/ | the model's tests, and in tests/cases the vectors and the bad inputs of the project's own checks |
| constraints/ | SDC by clock and interface, and one file for each mode |
| flow/ | the flow configuration, its hooks and the floorplan generator |
| scripts/ | the floorplan and scan check of the placed design, the scan shift simulation, the cell checks, the idle power measurement and the hand-off views |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review and model checking |
| runs/ | the table of runs, a record of each run that decided something, and the layout picture |
