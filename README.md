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

The RTL is frozen at commit 8e3d9b3: `rtl/` has not changed since, and a later RTL change needs a reason from a
report, a review or a failing test, written in its commit message (runs/, *RTL freeze*). The fifth placement of that
RTL is routed, with a final database and a GDS (runs/, *First routed block*). The block is **not signed off**. A whole
`signoff run` on the routed database (77 minutes at ten jobs) gave SIGNOFF FAIL. Lock, design, bench, coverage,
mutants, size, equiv, placement, grid, macros, antenna, LVS, parasitics, corners, power, constrained, exceptions and
goals pass; structure and crossings pass with the entries added to the configuration since (run again on their own);
electrical and sdc fail, rtl did not run to a result, and slack, clocks, gate-level simulation, routing, IR drop and
DRC are open, with their figures in `signoff/pending`. The figures below come from the runs named beside them, on the fifth placement (records in
runs/). Figures that involve the SRAM macros rest on their typical-only models and are estimates. CI, `.ci/run` from
a clean clone with an empty HOME at commit 3d68ba6, passed in 45 minutes on a shared machine.

Closed:
- Function: every bench run passes in `signoff run --only lock,design,bench,coverage,mutants`, which CI runs. Coverage:
  lines 99.87%, branches 99.48%. The default mutant draw catches 29 of 30 and 19 of 20 in control logic, the second
  draw (`--seed 2`) 28 of 30 and 18 of 20, both at commit ab4911a. The Murphi models pass, and each fault variant
  fails with its own error (`make model`).
- Throughput and both latencies meet their targets in the sustained workload.
- `INJECTORS` is 2, set from the first synthesis (see the plan, *Cell count and INJECTORS*).
- Global routing has no overflow, since the placement density went from 0.58 to 0.45 and the vertical layers keep
  more of their tracks (runs/, *First global route: receive band overflow*). Hold is met at both corners after the
  repair that follows the tree, and again at global routing.
- Clock-domain crossings: every crossing of the routed netlist has a listed scheme with its reason, and the sign-off
  check passes.
- CI runs the flow through global placement with its constraint, floorplan, scan and supply checks and
  `signoff run --early`, all passing.
- The project's own checks: the scan shift simulation passes on the routed netlist (16 chains, 16,402 flops), the
  four-state power-on run, the SLVT share, the starting utilization and the idle power ratio pass.

Open:
- Sign-off timing of the routed database (slow, typical and fast corners, all three modes): 275 endpoints besides the
  scan inputs miss setup at the slow corner by 4.7 ns in all, and four `host_rx_data` outputs by up to 71.3 ps; shift
  meets setup. The `scan_in` ports are timed into their first scan flop against the fast clocks in function and
  capture, where `scan_en` holds the scan inputs unused (-2.48 ns worst), and the sdc check finds their budgets off:
  the mode files must time them otherwise. In shift the `scan_in` paths miss hold by up to 24.7 ps. Slew: 3,339 pins
  over 0.32 ns at the slow corner, and 9 clock pins over 60 ps at the typical corner. The 18 scan ports have no port
  buffer. Standard-cell and macro power on the workload is 136.4 mW (72.1 mW of it the macros' Liberty figures).
- Gate-level simulation: every bench run passes on both netlists but `clock_control`, whose shift step, added this
  session and never run on a netlist before, fails from every start.
- The rtl check did not finish: read_slang ran past its 15-minute time-out. The configuration's patience must rise.
- IR drop: VDD 6.87% and VSS 3.99% against 3%, worst at the event log macro on the east edge, 18 um east of the last
  VDD bump column. DRC: 216 markers of M6.W.2 along the south edge and 24 of V7.M7.EN.1, which stock blocks do not
  have; their cause has not been traced yet.
- Routing: one metal spacing marker on M4 where the two schedule macros meet. The ECO stage on the routed database
  (`flow/eco_repair.tcl`) is written but has not run.
- Clock insertion at the slow corner: 430.5 and 463.7 ps against 350 ps with extracted wires. From clock pins on the
  west edge of a 332 um die it cannot be met; the plan gives the pin positions that would meet it, which the
  requirements' west-edge rule does not allow. With extracted wires clk_tx skew is 82.1 ps at the slow corner, and
  the cfg/tx pair spreads 98.6 ps (slow) and 106.8 ps (fast).
- The block has about 92,000 synthesized cells against the 48,000 of the first estimate; the plan records why. The
  repair after the tree added 12,186 hold buffers.
- Four mutant survivors of the second draw and one of the default draw cannot be seen at the ports; the review
  table's weaknesses give the reasons. The default draw's survivor at `flit_builder.sv` line 175 is equivalent.
- `make signoff` has not run whole from a clean checkout; its parts have run one at a time as the table says. The
  hand-off views (`make handoff`) have been written from the routed database, in 8 minutes at two threads.
- The top-level testbench does not compile in Icarus, so the four-state check is a power-on testbench of its own.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, transmit | one flit in 4 cycles | 4.000 cycles a flit | bench `workload` (`bench_tx_flit_interval_cycles`) |
| throughput, receive | one flit in 4 cycles | 4.000 cycles a flit | bench `workload` (`bench_rx_flit_interval_cycles`) |
| transmit latency | at most 9 cycles | 8 at every alignment | bench `workload`, `alignments` |
| receive latency | at most 10 cycles | 9 | bench `workload` |
| setup at SS with OCV | slack at least 0 | routed: 275 endpoints besides the scan inputs miss, 4.7 ns in all; -71.3 ps at the host receive outputs; -2.43 ns on scan inputs timed in function (constraint to change) | `signoff run`, slack |
| hold at SS and FF | slack at least 0 | routed: the scan inputs timed in function miss by up to 353 ps; in shift the scan inputs miss by up to 24.7 ps (one endpoint at SS, 15 at FF) | `signoff run`, slack |
| clock insertion, clk_tx and clk_rx | at most 350 ps | 430.5 and 463.7 ps (SS), 300.1 and 316.9 ps (FF), routed, the flow's extraction | `make clock-targets`, runs: *First routed block* |
| clock skew, clk_tx and clk_rx | at most 80 ps | 82.1 and 79.3 ps (SS), 66.4 and 61.1 ps (FF); cfg/tx pair 98.6 ps (SS), 106.8 ps (FF); routed, the flow's extraction | `make clock-targets`, runs: *First routed block* |
| idle standard-cell power | at most 15% of full load | 1.4% (1.051 of 73.876 mW, typical corner) after global routing, placement parasitics | `make idle-power` on `5_1_grt.odb` |
| SLVT share | at most 32% of cells | 1.39% (1,608 of 115,579 cells, routed) | `make check-cells` |
| starting utilization | 47% | 47.48% (synthesized cells and macros over the core) | `make check-cells` |
| static IR drop | at most 3% per rail | VDD 6.87%, VSS 3.99%, worst at the east event log macro, fed at the bump sites | `signoff run`, ir |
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
| `make flow-route`, `make flow-final` | global and detailed routing with fill cells, then the final database, its extraction and the GDS |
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
