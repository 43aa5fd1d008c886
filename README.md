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
since).

The last build, `make signoff` from a clean clone at commit 20d749e (runs/, *Fourth routed block: the ECO route to
the end*), routed the block in 72 minutes at 14 threads with no violation. Its ECO stage repaired setup and hold in
the flow's timing, and its fourth detailed route completed with no violation but left two nets without wires, so the
stage stopped. The routed database without the ECO then went to the final database, the hand-off views and
`signoff run --record` with every group. It gave SIGNOFF FAIL: slack (setup -22.3 ps at SS on 9 endpoints) and
electrical (36 pins over the slew limit at SS, at most 0.367 ns) are open, and every other check passes, the
netlist checks, gate-level simulation, IR drop and power among them, or fails only on a pending row under which
nothing failed (those rows are removed). The scan shift simulation, the cell checks, the power-on run and the
hand-off checks pass on it; the clock targets miss by clk_rx insertion, 365.7 ps at SS against 350 ps. The idle
ratio is 11.82% with both fast domains enabled and 1.36% with both disabled, and the controllers' netlist
simulation passes at both corners. The figures of the table below that name
70cb1b5 are from the third routed block and are not yet renewed.

The last run that reached the sign-off verdict is the clean rebuild at 16c1805 (runs/, *Second routed block*):
SIGNOFF FAIL, with rtl, routing, IR drop, DRC, slack, clocks and electrical open.

Since 70cb1b5, and not yet built whole:

- Scan clock: each of its three loads gets its own repeater line, and a buffer chain balances the cfg domain's scan
  clock to the tx domain's. On the 70cb1b5 placement, the repair after the tree then met hold at both corners
  (+18.3 and +9.1 ps) where it had stopped at -95.8 ps, with 7,332 hold buffers against 13,907 on the rebuild (runs/,
  *Tree stage on the merged root gate*). The same lines remove the 0.66 ns clock slew at the controllers' scan gates,
  which is most of the electrical misses of 70cb1b5.
- Port buffers keep the port's own net on the port (d982fee), and the clock pins' first 2 um keep the default wire
  width, since the wide rule left six Rect Only markers at the two clock pins (6f137f1).
- ECO stage: the port buffer step, and a new session for the detailed route after each DRT-1231 that it mends by
  removing the wires of the cell's nets. A second route in the same session ended in DRT-0206 (checkConnectivity), and
  one retry in a new session, started by hand on the 70cb1b5 database, was stopped for time, so the ECO stage has
  still not finished a detailed route.

CI, `.ci/run` from a clean clone with an empty HOME, passed at commit 20d749e in 16 minutes (947 s) at eight
threads, at the lowest scheduling priority beside a `make signoff` at 14 threads. Four threads run the sign-off
function checks (575 s, most of it in the mutants' proofs) and four the flow through global placement beside them
(649 s), followed by the placed design's checks (11 s) and the early sign-off run (287 s).

Closed:
- Function: every bench run passes in `signoff run --only lock,design,bench,coverage,mutants`, which CI runs, and on
  the synthesized and final netlists of the rebuild at 16c1805 from four starts each. Coverage: lines 99.87%, branches
  99.49%. The mutant draw has no survivor. The Murphi models pass, and each fault variant fails with its own error
  (`make model`).
- Throughput and both latencies meet their targets in the sustained workload.
- `INJECTORS` is 2, set from the first synthesis (see the plan, *Cell count and INJECTORS*).
- Hold at SS and FF in every mode, on the routed 70cb1b5 block without its ECO.
- clk_tx insertion (322.1 ps at SS) and the skew of both fast clocks and of the cfg/tx pair at both corners, on the
  routed 70cb1b5 block with the flow's extraction.
- Static IR drop within 3% on both rails, and no DRC class beyond a stock block's: the grid stage's grid and supply
  stacks, judged on the routed 70cb1b5 block.
- Clock slew at the typical corner (the clocks check) and the die area goal pass at 70cb1b5.
- Global routing had no overflow on either build. LVS, crossings, placement, grid and macros passed at 70cb1b5, and
  gate-level simulation and the scan shift simulation (16 chains, 16,406 flops) on its netlist with the port net
  names exchanged.
- Idle power meets 15% with the domains enabled (11.64%) and disabled (1.36%) on the 70cb1b5 block.
- CI runs the flow through global placement with its constraint, floorplan, scan and supply checks and
  `signoff run --early`, all passing.

Open:
- Setup at the slow corner: one endpoint misses by 15.5 ps in func and capture at 70cb1b5
  (`u_tx.u_slots.reserved[2]` into `u_tx.u_injector.load_pending[1]`), which the ECO stage would repair (its repair
  reached +19.7 ps before its detailed route stopped).
- Slew at 70cb1b5: 58 pins over 0.32 ns at SS, the worst at the controllers' scan gates (0.66 ns), behind the
  unbuffered scan clock net that the tree stage now repeats.
- clk_rx insertion: 373.8 ps at SS against 350 ps at 70cb1b5 with the flow's extraction. The fenced floorplan, the
  trunk and tree designed stage by stage and the merged root gate are three attempts, now measured together on a
  routed block; an inverter trunk, tried on the same placement, was slower (runs/, *Tree stage on the merged root
  gate*). The receive trunk from the west edge takes 146 ps of the path.
- The netlists of the 70cb1b5 build, and with them structure, equiv, gate-level simulation, IR drop, the scan shift
  simulation and the idle power measurement on that build, fail by the port net naming fault fixed at d982fee.
- The ECO stage has not yet finished a detailed route.
- The block has about 92,800 synthesized cells against the 48,000 of the first estimate; the plan records why.
- The top-level testbench does not compile in Icarus: unpacked structs (`flit_pkg.sv`, `decode_t`, and three in the
  testbench), queue slices with `$` and `'{default: 0}` patterns stop Icarus 13.0. The four-state check is a power-on
  testbench of its own (`make power-on`).

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, transmit | one flit in 4 cycles | 4.000 cycles a flit | bench `workload` (`bench_tx_flit_interval_cycles`) |
| throughput, receive | one flit in 4 cycles | 4.000 cycles a flit | bench `workload` (`bench_rx_flit_interval_cycles`) |
| transmit latency | at most 9 cycles | 8 at every alignment | bench `workload`, `alignments` |
| receive latency | at most 10 cycles | 9 | bench `workload` |
| setup at SS with OCV | slack at least 0 | -15.5 ps at one endpoint in func and capture, no ECO | `signoff run`, slack (70cb1b5, routed, no ECO) |
| hold at SS and FF | slack at least 0 | met in every mode at both corners, no ECO | `signoff run`, slack (70cb1b5, routed, no ECO) |
| clock insertion, clk_tx and clk_rx | at most 350 ps | 322.1 and 373.8 ps (SS), 223.5 and 259.2 ps (FF), the flow's extraction | `make clock-targets` (70cb1b5, routed, no ECO) |
| clock skew, clk_tx and clk_rx | at most 80 ps | 61.8 and 59.4 ps (SS), 51.5 and 41.4 ps (FF); cfg/tx pair 61.8 ps (SS), 62.6 ps (FF); the flow's extraction | `make clock-targets` (70cb1b5, routed, no ECO) |
| idle standard-cell power | at most 15% of full load | 11.64% with both fast domains enabled, the PHY idle and the registers polled (8.344 of 71.678 mW, typical corner); 1.36% with both disabled (0.976 mW); final database with its extraction | `make idle-power` (70cb1b5, routed, no ECO, on the copy with the port net names exchanged) |
| SLVT share | at most 32% of cells | 1.65% | `make check-cells` (70cb1b5, routed, no ECO) |
| starting utilization | 47% | 47.51% (synthesized cells and macros over the core) | `make check-cells` (70cb1b5) |
| static IR drop | at most 3% per rail | VDD 2.70% (18.9 mV), VSS 1.42%, at the event log macros, fed at the bump pads | `signoff run --only ir,gatesim` (70cb1b5, routed, no ECO, on a copy of the final database with the port net names exchanged) |
| clock controllers | two pulses per capture, none in shift, no glitch | as required; on the final netlist with SDF, narrowest phase at the fast domains' clock nets 0.421 ns (slow) and 0.433 ns (fast) | bench `clock_control`, `make occ`; `make occ-netlist` (70cb1b5, routed, no ECO, on the copy with the port net names exchanged) |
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
| `make signoff` | outside CI: the flow to GDS, the hand-off views, `signoff run` with every group, and the project's own checks below; fails when any of them fails (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | the top-level testbench, every run |
| `make model` | the Murphi models of the replay protocol and the transmit slot pipeline, with their fault variants |
| `make occ` | the clock controller testbench: two pulses per capture, shift pulses and no glitch at hand-over |
| `make power-on` | the four-state power-on run in Icarus: no control output unknown after reset (`make power-on-bad` shows it failing) |
| `make flow-place` | synthesis, floorplan and placement |
| `make flow-cts` | the scripted clock tree, the repair step after it, and the insertion and skew report |
| `make flow-route`, `make flow-final` | global and detailed routing with fill cells and the ECO stage, then the final database, its extraction and the GDS |
| `make flow-eco` | the ECO stage on the routed database: port and clock pin buffers, slew, setup and hold repair, and the changed nets routed again |
| `make signoff-own` | the project's own checks below on the final database, as `make signoff` ends with them |
| `make handoff` | GDS, abstract LEF, netlists, SPEF, one SDC a mode and a Liberty view a corner, in build/handoff/views |
| `make scan-shift` | a random stream through every scan chain of the final netlist, checked against the chain description (`make scan-shift-bad` shows it failing) |
| `make clock-targets` | insertion and skew of the fast clocks and the cfg/tx pair on the final database, at both corners |
| `make check-cells` | the SLVT share and the starting utilization (`make check-cells-bad` shows both failing) |
| `make idle-power` | the idle power ratio from the bench's workload and idle windows on a database's netlist, domains enabled (the target's figure) and disabled (`make idle-power-bad` shows it failing) |
| `make handoff-check` | the LEF pins against the netlist and the plan, the Liberty ports and arcs against the netlist, and each mode's SDC read on the netlist with no unmatched object (`make handoff-check-bad` shows each failing) |
| `make occ-netlist` | both clock controllers on the final netlist with SDF delays at each corner (`make occ-netlist-bad` shows it failing) |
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
