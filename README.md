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

The last release is **1.0** (README at 4db9924, figures from its build at d4bcd73), not signed off: it missed clk_rx
insertion, 366.6 ps at SS against 350 ps. This commit is **not signed off** either. The RTL was frozen at commit
8e3d9b3, and a later RTL change needs a reason from a report, a review or a failing test, written in its commit
message (runs/, *RTL freeze*).

Four RTL faults found by directed simulation are repaired, each with a bench check that fails before its repair
(runs/, *RTL repairs laid out*). The expected number moves past the whole run of received numbers in one step, so our
ACK follows a filled gap within 32 `clk_tx` cycles (d34b6ba). An ACK request withdraws the NAK requests that it
covers (ddc4cab). `host_tx_ready` is low from the edge at which the tx reset rises (013d4d0). A flushed end closes as
soon as the other end's request arrives (92fe93d). Shift now times `scan_en` as a data input on each domain's scan
clock (2bb35c5, 63cf51d).

The repaired design was laid out by `make signoff NUM_CORES=14` from a clean clone of b1235cf. Its global route
stopped with 2 overflow on M6 over the history row, and the build went on from its tree stage at ff29a9c, whose inputs
to the earlier stages are the same but for a comment. The global route is now a project script that passes what it
cannot clear to the detailed router, with no repair after it. Both detailed routes then ended with no violation. The
sign-off step of that build (SIGNOFF_FLAGS=--record) gave **SIGNOFF FAIL**: 23 groups passed, routing, DRC, LVS and IR drop among them, and slack, electrical, goals and crossings failed.

Open on that build, with figures in signoff/pending:

- Setup in shift: `scan_en` into the transmit controller's synchronizer misses its bound of one fast period after
  the tester's 2.5 ns by 85 ps at SS (2 endpoints). Func and capture meet setup, and every mode meets hold.
- Slew: 12 pins over the 320 ps limit at SS and TT and 17 at FF, the worst 342 ps at SS, at a slew buffer that the
  ECO added and at the scan enable pin of a receive corrector clock gate.
- Clock insertion at SS: clk_tx 357.8 ps and clk_rx 361.6 ps against 350 ps (skew 77.9 and 55.6 ps, the cfg/tx pair
  77.9 ps); at FF every clock target is met. At the tree stage they were 320.0 and 307.4 ps. The final path report
  shows the receive trunk's second stage with 98.3 um of its 206 um on M5 and 44.7 ps of wire, and a transmit
  repeater net with 160.4 um on M5, where the routes of the trunks cross the history row, whose only east-west layer
  is M6.
- The clock layer check fails on 2 of 504 nets, each by its total below M5 (4.1 and 8.4 um) rather than by a long
  shape.
- Without the repair after the global route, the ECO found the routed block at -504.0 ps setup (SS) and repaired it
  to -26.4 ps on its own timing; the sign-off's extraction then met setup in func and capture.
- Die area goal: 55,829 um2 against 55,700, since the floorplan follows the larger synthesized area.
- Own checks on that build, each run on its own: the scan shift, hand-off and power-on checks passed. The
  controllers' netlist simulation failed at both corners: after test mode both gated tree outputs went unknown and
  missed 39 of 42 PLL pulses. The idle power check failed, since its workload run on the netlist failed one check.
  Neither was diagnosed.
- The crossings check of the build failed on 4 items of its configuration (a gated_by name and the reset pins in
  shift), which a later commit mends; `signoff run --only crossings` on the same database then passed, 18 of 18.

The ECO's detailed route routes every net again, as at 4dd5781. `flow/eco_route_held_wires.tcl`, which holds the
clock wires that drive no register as special wires, is not part of the build and runs at 16a0615 (runs/, *Clock
wires held as special wires*).

The targets table below still gives the figures of the last build before the repairs, `make signoff NUM_CORES=14`
from a clean clone at 089d5c2 (runs/, *Clock wires kept through the ECO*). That build gave **SIGNOFF FAIL** on the
routing check alone (346 spacing violations beside kept clock wires), and every own check passed.

CI, `.ci/run` from a clean clone with an empty HOME, passed at commit cfacf39 in 21 minutes (1,263 s) beside a
detailed route at 14 threads, at the lowest scheduling priority; the later commits change the sign-off
configuration's crossing entries, the pending list, runs/ and this README. Four threads run the sign-off function
checks and four the flow through global placement beside them, followed by the placed design's checks and the early
sign-off run. The release 1.0 commit 26a8b3a passed in 12 minutes (691 s) on an otherwise idle machine.

Closed:
- Function: every bench run passes in `signoff run --only lock,design,bench,coverage,mutants`, which CI runs, and on
  the synthesized and final netlists in the sign-off's gate-level simulation. The mutant draw has no survivor. The
  Murphi models pass, and each fault variant fails with its own error (`make model`). The Murphi models were not
  changed for the NAK withdrawal.
- Throughput and both latencies meet their targets in the sustained workload.
- `INJECTORS` is 2, set from the first synthesis (see the plan, *Cell count and INJECTORS*).
- On the repaired build: hold in every mode at SS, TT and FF, setup in func and capture, static IR drop, DRC, LVS,
  equivalence, the RTL and structure checks, power and the die area goal, in its sign-off step; the SLVT share
  (2,148 of 112,504 cells, 1.91%) and the starting utilization (47.48%).
- CI runs the flow through global placement with its constraint, floorplan, scan and supply checks and
  `signoff run --early`, all passing. The floorplan check holds the tx and rx bands to the free-area rule.

Also open:
- The sign-off's DRC runs the kit's deck on 116 of the die's 578 windows, as it draws them, and the macros are black
  boxes taken as their LEF pins; power, IR drop and every path through a macro rest on typical-only macro models
  and are estimates.
- The block has about 94,900 synthesized cells against the 48,000 of the first estimate; the plan records why.
- The top-level testbench does not compile in Icarus: unpacked structs (`flit_pkg.sv`, `decode_t`, and three in the
  testbench), queue slices with `$` and `'{default: 0}` patterns stop Icarus 13.0. The four-state check is a power-on
  testbench of its own (`make power-on`).

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, transmit | one flit in 4 cycles | 4.000 cycles a flit | bench `workload` (`bench_tx_flit_interval_cycles`) |
| throughput, receive | one flit in 4 cycles | 4.000 cycles a flit | bench `workload` (`bench_rx_flit_interval_cycles`) |
| transmit latency | at most 9 cycles | 8 at every alignment | bench `workload`, `alignments` |
| receive latency | at most 10 cycles | 9 | bench `workload` |
| setup at SS with OCV | slack at least 0 | +36.8 ps (func and capture), +415.1 ps (shift); met at TT and FF | `signoff run`, slack |
| hold at SS and FF | slack at least 0 | +29.6 ps (SS), +14.8 ps (TT), +5.5 ps (FF), in every mode | `signoff run`, slack |
| clock insertion, clk_tx and clk_rx | at most 350 ps | 319.5 and 326.7 ps (SS), 222.8 and 226.3 ps (FF), the flow's extraction | `make clock-targets` |
| clock skew, clk_tx and clk_rx | at most 80 ps | 63.5 and 58.2 ps (SS), 60.1 and 41.6 ps (FF); cfg/tx pair 63.5 ps (SS), 63.0 ps (FF); the flow's extraction | `make clock-targets` |
| idle standard-cell power | at most 15% of full load | 11.87% with both fast domains enabled, the PHY idle and the registers polled (8.438 of 71.082 mW, typical corner); 1.36% with both disabled (0.970 mW); final database with its extraction | `make idle-power` |
| SLVT share | at most 32% of cells | 1.76% | `make check-cells` |
| starting utilization | 47% | 47.51% (synthesized cells and macros over the core) | `make check-cells` |
| static IR drop | at most 3% per rail | VDD 2.70% (18.9 mV), VSS 1.42% (10.0 mV), at the event log macros, fed at the bump sites | `signoff run`, ir |
| clock controllers | two pulses per capture, none in shift, no glitch | as required, on the RTL and on the final netlist with the SDF of each corner; narrowest phase at the fast domains' controller outputs and tree buffers 0.423 ns (slow) and 0.434 ns (fast) | bench `clock_control`, `make occ`; `make occ-netlist` |
| logic cells | about 48,000 | 92,826 at `INJECTORS` = 2 (101,247 at 4 in the first synthesis) | synthesis of the build; runs: *First synthesis* |

## Tools

The project needs the installed EDA tools of this machine and does not build them:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS, with the own checks of `make signoff` passing, counts as
  signed off. The last build gave SIGNOFF FAIL and failed four own checks, so the block is not signed off.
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
| `make flow-eco` | the ECO stage on the routed database: port and clock pin buffers, slew, setup and hold repair, then every signal and clock net routed again in detail on the ECO's global route |
| `make signoff-own` | the project's own checks below on the final database, as `make signoff` ends with them |
| `make handoff` | GDS, abstract LEF, netlists, SPEF, one SDC a mode and a Liberty view a corner, in build/handoff/views |
| `make scan-shift` | a random stream through every scan chain of the final netlist, checked against the chain description (`make scan-shift-bad` shows it failing) |
| `make clock-targets` | insertion and skew of the fast clocks and the cfg/tx pair on the final database, at both corners |
| `make clock-layers` | the clock nets that drive no register, trunks and tree levels, held to M5 to M7 on the final database; then the check shown failing on a copy with two of them moved onto M2 |
| `make check-cells` | the SLVT share and the starting utilization (`make check-cells-bad` shows both failing) |
| `make idle-power` | the idle power ratio from the bench's workload and idle windows on a database's netlist, domains enabled (the target's figure) and disabled (`make idle-power-bad` shows it failing) |
| `make handoff-check` | the LEF pins against the netlist and the plan, the Liberty ports and arcs against the netlist, and each mode's SDC read on the netlist with no unmatched object (`make handoff-check-bad` shows each failing) |
| `make occ-netlist` | both clock controllers on the final netlist with SDF delays at each corner (`make occ-netlist-bad` shows it failing) |
| `make clock-path` | the latest clock path of each fast domain on the final database, split by stage (wire, cell, transition, distance, routed layers); a report, not a check |
| `make hold-buffers` | the hold buffers by class and area at the tree, global route and final stages; a report, not a check |
| `make flow-check-bad` | shows the supply, constraint and floorplan checks failing on the bad inputs in tests/cases, among them a plan whose tx and rx bands break the free-area rule |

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
