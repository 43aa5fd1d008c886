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
insertion, 366.6 ps at SS against 350 ps. The fourth attempt at that target meets it, and this commit is **not signed
off** either: no whole build of it has finished yet. The RTL is frozen at commit 8e3d9b3, and a later RTL change needs
a reason from a report, a review or a failing test, written in its commit message (runs/, *RTL freeze*).

The figures below come from the last whole build that ran its sign-off step, `make signoff NUM_CORES=14` from a clean
clone at 089d5c2 with its default flags (runs/, *Clock wires kept through the ECO*). It took 202.3 minutes and exited
with failure. Its sign-off step gave **SIGNOFF FAIL** on one group, routing: 345 M6 and 1 M7 spacing violations, each
between a signal wire and a wide clock wire with a non-default rule that the ECO's route had kept. Every other group
passed, the record check 23 of 23 against release 1.0's figures included, and every own check passed, the clock
layer check on all 249 nets included.

Since then (runs/, *Clock wires held as special wires*):

- A clean build at 18e3395, with the trunk rules' spacing widened to 0.104 um, was stopped after its ECO without a
  sign-off step. Its main route left four clock nets below M5, and its ECO's route left two new wires 0.052 and
  0.061 um from a kept trunk wire. The spacing is back at 0.064 um.
- The ECO's route now holds the kept clock wires as special wires while it routes the rest (d1fb67e, f7f3c55,
  1c18205, 16a0615). A trial from the tree stage on the placement of 18e3395 routed with no violation, kept every
  held wire in place and kept the wide spacing on M6 and M7, but the routing check (`signoff run --only routing`)
  found 213 corner, end-of-line and spacing violations on M2 to M5 between new wires and the held clock wires, which
  the router checks against fewer rules as special wires. The ECO's route of every net (4dd5781) is the one way so
  far that passed the routing check in a whole build.
- The clock layer check fails on two receive tree nets of the trial's main route, each by one 3.1 um shape against
  the check's 3.0 um (signoff/pending).

No `signoff run --record` or `--release` has been made on a build after 1.0, so release 1.1 is not made.

CI, `.ci/run` from a clean clone with an empty HOME, passed at commit 1e88a4d in 13 minutes (797 s) on an otherwise
idle machine, and at 1c18205 in 18 minutes (1,094 s) beside a detailed route at 14 threads, at the lowest scheduling
priority. The later commit changes only this README. Four threads run
the sign-off function checks and four the flow through global placement beside them, followed by the placed design's
checks and the early sign-off run. The release 1.0 commit 26a8b3a passed in 12 minutes (691 s) on an otherwise idle machine.

Closed:
- Function: every bench run passes in `signoff run --only lock,design,bench,coverage,mutants`, which CI runs, and on
  the synthesized and final netlists in the sign-off's gate-level simulation. The mutant draw has no survivor. The
  Murphi models pass, and each fault variant fails with its own error (`make model`).
- Throughput and both latencies meet their targets in the sustained workload.
- `INJECTORS` is 2, set from the first synthesis (see the plan, *Cell count and INJECTORS*).
- Setup and hold in func, shift and capture at SS, TT and FF, with the ECO.
- Static IR drop, DRC, LVS, equivalence, the RTL and structure checks, crossings, clock slew and the die area goal,
  in the sign-off run.
- Insertion of both fast clocks, their skew and the cfg/tx pair at both corners (`make clock-targets`).
- Idle power with the domains enabled and disabled, the SLVT share, the starting utilization, the scan shift
  simulation through all 16 chains, the power-on run, the hand-off checks and the controllers' netlist simulation.
- CI runs the flow through global placement with its constraint, floorplan, scan and supply checks and
  `signoff run --early`, all passing. The floorplan check holds the tx and rx bands to the free-area rule.

Open:
- The sign-off's routing check failed on the build at 089d5c2 with 346 spacing violations beside kept clock wires
  (signoff/pending). The ECO's route with held special wires failed that check on a trial with 213
  violations on M2 to M5, and has no whole build.
- The clock layer check (`make clock-layers`) passed on the build at 089d5c2 and fails on two receive tree nets of
  the trial's main route, each with one 3.1 um shape below M5 against 3.0 um (runs/, *Clock wires held as special
  wires*).
- No whole `make signoff` at one commit has yet passed with these scripts, and no `signoff run --record` or
  `--release` has been made on a build of them.
- The sign-off's DRC runs the kit's deck on 116 of the die's 578 windows, as it draws them, and the macros are black
  boxes taken as their LEF pins; power, IR drop and every path through a macro rest on typical-only macro models
  and are estimates.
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
  signed off. The routing check failed on the last whole build and the clock layer check on the latest trial, so
  the block is not signed off.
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
| `make flow-eco` | the ECO stage on the routed database: port and clock pin buffers, slew, setup and hold repair, then every wire but those of the unchanged clock nets that drive no register routed again in detail on the ECO's global route, with those nets held as special wires |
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
