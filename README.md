# Mousehole-FEC

Mousehole-FEC is the flit-mode FEC, CRC and error-injection checker of one x8 port of a PCIe 6.0 protocol exerciser.
It is one flat block, `mousehole_fec`, in ASAP7 at 1.125 GHz. The transmit side packs a host byte stream into
256-byte flits, adds the CRC-64 and three interleaved Reed-Solomon codewords, corrupts scheduled symbols and keeps a
replay history of 128 flits on eight SRAM macros. The receive side corrects one symbol per codeword, checks the CRC,
reports a verdict for every flit and matches the partner's NAKs against the flits that were made uncorrectable. An
AXI4-Lite port gives registers, counters, the injection schedule and an event log.

![Placed block](runs/placement.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the hand-off notes for chip
integration are in doc/integration.rst.

## Status

The RTL, its testbench, the reference and Murphi models, the constraints for the three modes and the flow through
placement and a trial clock tree are in place. The block is **not signed off**: no run has reached routing yet, and
`signoff/pending` lists every check that waits for a routed database. The figures below come from the runs named
beside them: the bench figures from `signoff run --only lock,design,bench,mutants` at commit c13becd, the placement
from commit 8e3d9b3, the scripted clock tree on the placement of commit c0b2552 and the first synthesis from commit
7c74190 (records in runs/). Figures that involve the SRAM macros rest on their typical-only models and are estimates.
CI, `.ci/run` from a clean clone with an empty HOME at commit c13becd, passed in 47 minutes on a shared machine.

Closed:
- Function: every bench run passes in `signoff run --only lock,design,bench,mutants`, and the mutant draw passes its
  bars. The Murphi models pass, and each fault variant fails with its own error (`make model`).
- Throughput and both latencies meet their targets in the sustained workload.
- `INJECTORS` is 2, set from the first synthesis (see the plan, *Cell count and INJECTORS*).
- Placed setup slack at the slow corner is -7.1 ps with ideal clocks, inside the placement target of -44 ps.
- CI runs the flow through global placement with its constraint, floorplan, scan and supply checks and
  `signoff run --early`, all passing.
- Coverage, measured once outside CI: lines 99.87%, branches 99.48% (commit 334f4d2).

Open:
- Setup and hold after the clock tree, repair and routing: no run has repaired or routed the design.
- The scripted clock tree meets skew for each fast clock but misses insertion at the slow corner (411 and 444 ps
  against 350). From clock pins on the west edge of a 332 um die it cannot be met; the plan gives the pin positions
  that would meet it, which the requirements' west-edge rule does not allow. The cfg/tx pair spreads 121.9 ps.
- The block has about 92,000 synthesized cells against the 48,000 of the first estimate; the plan records why.
- Idle power, static IR drop, scan shift through the chains and every layout check wait for a routed database.
- A second mutant draw (`--seed 2`) caught 20 of 30 against a bar of 26 at commit 9773b1c. Tests added since catch
  five of its survivors, by a rerun of each survivor, not of the whole draw; five remain, two of them only in scan
  shift, which the top-level bench keeps still. The default draw, which CI runs, passes at commit 73cc9d2 with one
  survivor, the reset value of the cfg-to-rx request synchronizer, which the ports cannot show (see the review
  table's weaknesses).
- The top-level testbench does not compile in Icarus, so the four-state check is a power-on testbench of its own.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, transmit | one flit in 4 cycles | 4.000 cycles a flit | bench `workload` (`bench_tx_flit_interval_cycles`) |
| throughput, receive | one flit in 4 cycles | 4.000 cycles a flit | bench `workload` (`bench_rx_flit_interval_cycles`) |
| transmit latency | at most 9 cycles | 8 at every alignment | bench `workload`, `alignments` |
| receive latency | at most 10 cycles | 9 | bench `workload` |
| setup at SS with OCV | slack at least 0 | -7.1 ps placed, ideal clocks, no repair | runs: *Fourth placement* |
| hold at SS and FF | slack at least 0 | +10.7 ps placed at SS, ideal clocks; FF not run | runs: *Fourth placement* |
| clock insertion, clk_tx and clk_rx | at most 350 ps | 411.3 and 443.9 ps (SS), 284.0 and 307.8 ps (FF), placement parasitics | runs: *Scripted clock trunks and trees* |
| clock skew, clk_tx and clk_rx | at most 80 ps | 55.5 and 55.0 ps (SS), 57.3 and 49.1 ps (FF); cfg/tx pair 121.9 ps (SS) | runs: *Scripted clock trunks and trees* |
| idle standard-cell power | at most 15% of full load | not measured | none yet |
| SLVT share | at most 32% of cells | 0 of 96,450 cells at placement | runs: *Fourth placement* |
| starting utilization | 47% | 47.0% planned, 50.9% placed | runs: *Fourth placement* |
| static IR drop | at most 3% per rail | not run | none yet |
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
| `make test` | the CI test: model tests, `signoff run --only lock,design,bench,mutants`, the flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | the top-level testbench, every run |
| `make model` | the Murphi models of the replay protocol and the transmit slot pipeline, with their fault variants |
| `make occ` | the clock controller testbench: two pulses per capture, shift pulses and no glitch at hand-over |
| `make power-on` | the four-state power-on run in Icarus: no control output unknown after reset (`make power-on-bad` shows it failing) |
| `make flow-place` | synthesis, floorplan and placement |
| `make flow-cts` | the trial clock tree and its insertion and skew report |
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
| scripts/ | the floorplan and scan check of the placed design |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review and model checking |
| runs/ | the table of runs, a record of each run that decided something, and the layout picture |
