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

The last release is **1.1**, signed off, made from commit 05f3259 (runs/, *Release 1.1 build*). `make signoff
NUM_CORES=12`, with its default flags, ran once from a clean clone of that commit and ended without error in 3 hours
26 minutes. Its sign-off step gave **SIGNOFF PASS** (28 groups passed) and every own check passed. `signoff run
--record` and `signoff run --release`, each run on its own on the same build, gave SIGNOFF PASS too, and
signoff/pending is empty. So every mode signs off at both corners and every target below is met. The commits after
05f3259 change the README, doc/ and runs/ only. Release 1.0 (README at 4db9924, figures from its build at d4bcd73)
was not signed off: it missed clk_rx insertion, 366.6 ps at SS against 350 ps.

The RTL was frozen at commit 8e3d9b3, and a later RTL change needs a reason from a report, a review or a failing test,
written in its commit message (runs/, *RTL freeze*).

Four RTL faults found by directed simulation are repaired, each with a bench check that fails before its repair
(runs/, *RTL repairs laid out*). The expected number moves past the whole run of received numbers in one step, so our
ACK follows a filled gap within 32 `clk_tx` cycles (d34b6ba). An ACK request withdraws the NAK requests that it
covers (ddc4cab). `host_tx_ready` is low from the edge at which the tx reset rises (013d4d0). A flushed end closes as
soon as the other end's request arrives (92fe93d). Shift times `scan_en` as a data input on each domain's scan clock
(2bb35c5, 63cf51d). The Murphi slot model checks the NAK withdrawal (630b087).

The figures below come from the release 1.1 build. Its flow scripts are those of c9927ae, and it repeats the build
of that commit (runs/, *Layout at the causes*) exactly, down to the layout picture. The layout follows the causes of
the misses of the build before that one: the outline stays at the frozen 332.21 by 166.86 um, the transmit clock root stands in the
north band, clock nets that drive no register route on M6 and M7, the global route ends in the repairs on its
parasitics and allows no overflow, and the controllers' `scan_en` synchronizers hang on the port buffer. The global
route and both detailed routes ended with no overflow and no violation.

CI, `.ci/run` from a clean clone with an empty HOME, passed at commit b0fa4a2, with the bench of 05f3259, in 13
minutes (771 s) on an otherwise idle machine. The later commits change the README only.

Closed:
- Function: every bench run passes in `signoff run --only lock,design,bench,coverage,mutants`, which CI runs, and on
  the synthesized and final netlists in the sign-off's gate-level simulation. The Murphi models pass, and each fault
  variant fails with its own error (`make model`).
- Throughput and both latencies meet their targets in the sustained workload.
- `INJECTORS` is 2, set from the first synthesis (see the plan, *Cell count and INJECTORS*).
- Every target in the table below, on the release 1.1 build of 05f3259.
- CI runs the flow through global placement with its constraint, floorplan, scan and supply checks and
  `signoff run --early`, all passing. The floorplan check holds the tx and rx bands to the free-area rule.

Also open:
- The sign-off's DRC runs the kit's deck on the windows that it draws, not the whole die, and the macros are black
  boxes taken as their LEF pins. Power, IR drop and every path through a macro rest on typical-only macro models
  and are estimates.
- The block has about 94,900 synthesized cells against the 48,000 of the first estimate; the plan records why.
- The top-level testbench does not compile in Icarus: unpacked structs (`flit_pkg.sv`, `decode_t`, and three in the
  testbench), queue slices with `$` and `'{default: 0}` patterns stop Icarus 13.0. The four-state check is a power-on
  testbench of its own (`make power-on`).
- The idle ratio rose from 11.87% on the build at 089d5c2 to 13.99% against 15%. This was not analysed.
- The mutant draw of the builds of b1235cf and c9927ae left two survivors: number 18, `beat_valid <= 1'b1` in the tx
  host port's reset branch, and number 20, `closed` without its own request and hold at the receive end of the
  rx-to-cfg crossing. Neither changes data at the ports, only when the tx root gate closes after a tx reset and when
  the first snapshot follows a cfg reset. The interface note bounds both (`STATUS` after a reset), and the bench runs
  `gated_resets` and `resets` check the bounds, which catch both mutants (`signoff run --only bench,mutants` at
  05f3259: no survivor). Mutant 20 reads `rx_locked` set from the twelfth `clk_cfg` edge and is caught at the
  eleventh, so that check has one edge of margin.
- The `rx_locked` bound after a cfg reset was read in a probe copy of the bench at 16 `clk_rx` phases and periods of
  870, 888.9 and 910 ps. The `tx_clock_on` bound after a tx reset (the ninth `clk_tx` edge) was taken from simulation
  with the release at the fourth edge. It does not count a release at the fifth edge, which the reset paragraph of the
  interface note allows and which would move it one edge later. That case was not simulated.
- The top-level bench starts `clk_rx` edge-aligned with `clk_tx`: its `rx_phase` of 0.37 ns is set after the clock
  process has read it, so the phase moves only with the drift of 1 ps every 32 cycles. With `clk_rx` at 910 ps, 2.4%
  slower than the specification's clock, the probe copy's `resets` failed one check ('NAK of partner flit 8 sent
  without cause') at 7 of the 16 phases. Neither was analysed.
- The bench's `idle` run requires `STATUS.tx_clock_on` set in every read within three `clk_tx` edges of an accepted
  host beat, and its comment says the root gate's enable is set up to the third edge after the beat. The interface
  note allows 0 where the beat is taken at the first `clk_tx` edge after a write that clears `CTRL.tx_enable` and the
  read returns the state after that write, so the check would fail on that reading. It has passed in every run so
  far, so its stimulus has not produced that reading.
- The cfg multiplexer's narrowest high phase in the controllers' netlist run is 0.124 ns (slow), against 0.205 ns on
  release 1.0. The bench judges no phase of the cfg clock and does not log where it falls.
- The ECO's detailed route routes every net again, as at 4dd5781. `flow/eco_route_held_wires.tcl`, which holds the
  clock wires that drive no register as special wires, is not part of the build and runs at 16a0615 (runs/, *Clock
  wires held as special wires*).

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, transmit | one flit in 4 cycles | 4.000 cycles a flit | bench `workload` (`bench_tx_flit_interval_cycles`) |
| throughput, receive | one flit in 4 cycles | 4.000 cycles a flit | bench `workload` (`bench_rx_flit_interval_cycles`) |
| transmit latency | at most 9 cycles | 8 at every alignment; the plan allows 9 for a completing beat taken at the first `clk_tx` edge after a write that clears `CTRL.tx_enable` | bench `workload`, `alignments` |
| receive latency | at most 10 cycles | 9 | bench `workload` |
| setup at SS with OCV | slack at least 0 | +4.0 ps (func and capture), +38.8 ps (shift, `scan_en` into the transmit controller's synchronizer); met at TT and FF | `signoff run`, slack |
| hold at SS and FF | slack at least 0 | +30.3 ps (SS), +18.5 ps (TT), +8.0 ps (FF), in every mode | `signoff run`, slack |
| clock insertion, clk_tx and clk_rx | at most 350 ps | 333.8 and 317.2 ps (SS), 228.6 and 217.3 ps (FF), the flow's extraction | `make clock-targets` |
| clock skew, clk_tx and clk_rx | at most 80 ps | 56.0 and 56.7 ps (SS), 42.8 and 37.6 ps (FF); cfg/tx pair 56.0 ps (SS), 54.6 ps (FF); the flow's extraction | `make clock-targets` |
| idle standard-cell power | at most 15% of full load | 13.99% with both fast domains enabled, the PHY idle and the registers polled (10.175 of 72.709 mW, typical corner); 1.36% with both disabled (0.991 mW); final database with its extraction | `make idle-power` |
| SLVT share | at most 32% of cells | 1.94% (2,173 of 112,095 cells) | `make check-cells` |
| starting utilization | 47% | 47.82% (synthesized cells and macros over the core; the outline is the frozen one, see the plan, *Outline*) | `make check-cells` |
| static IR drop | at most 3% per rail | VDD 1.87% (13.1 mV), VSS 1.42% (9.95 mV), at the event log macros, fed at the bump sites | `signoff run`, ir |
| clock controllers | two pulses per capture, none in shift, no glitch | as required, on the RTL and on the final netlist with the SDF of each corner; narrowest phase at the fast domains' controller outputs and tree buffers 0.426 ns (slow) and 0.434 ns (fast) | bench `clock_control`, `make occ`; `make occ-netlist` |
| logic cells | about 48,000 | 94,870 at `INJECTORS` = 2 (101,247 at 4 in the first synthesis) | synthesis of the build; runs: *First synthesis* |

## Tools

The project needs the installed EDA tools of this machine and does not build them:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS, with the own checks of `make signoff` passing, counts as
  signed off. The last build's database passes the command and every own check (see Status).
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
