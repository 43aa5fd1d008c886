=============
Release build
=============

``make signoff NUM_CORES=14`` ran once from a clean clone at d4bcd73, from synthesis to the own checks, and ended in
2 hours 22 minutes (8,530 s). It was started with ``SIGNOFF_FLAGS="--record --release"``, which the sign-off command
refuses at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So ``make signoff`` ran every stage and every own check, and its own sign-off step failed on the flags alone. On the
same build, ``make signoff-run NUM_CORES=12 SIGNOFF_FLAGS=--record`` then ran the sign-off command with every group,
and ``signoff run --release`` ran after it at 12 threads. Every figure below comes from this build. Commits after
d4bcd73 change documents, runs/ and the pending list, and add two report targets (``make clock-path`` and ``make
hold-buffers``) that ``make signoff`` does not run.

The build repeats the fifth routed block (*Fifth routed block: the ECO stage through sign-off*) exactly: the same ECO
repair lines, the same sign-off figures (``runs/signoff.csv`` is unchanged by the record), the same clock figures and
the same layout picture, byte for byte. The flow runs at a pinned thread count, and the scripts that the fifth block's
three builds used are those of d4bcd73.

Stages
------

==================  ============  ==========================================================================
stage               elapsed       result
==================  ============  ==========================================================================
synthesis           2.1 min       92,826 cells and 12 macros
floorplan, grid     1.1 min
placement           7.8 min       global placement 3.8 min, repair 2.3 min
clock tree          11.1 min
repair after tree   4.4 min       setup +50.2 ps (slow), hold +18.7 ps (slow) and +8.1 ps (fast)
global route        12.2 min      no overflow, 370 hold buffers
detailed route      30.6 min      no violation, 23.6 GB peak at 14 threads
ECO                 32 min        repair: setup +50.4 ps, hold +18.9 and +10.0 ps, 33 far-sink buffers;
                                  route: whole block, 24.3 min of detailed routing, 22.6 GB peak
final, GDS, views   13 min
own checks          26 min        the sign-off command ran beside them from their second minute
signoff --record    35 min        12 threads, SIGNOFF PASS
signoff --release   34 min        12 threads, SIGNOFF PASS
==================  ============  ==========================================================================

The build reached the routed database in 72 minutes.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mousehole_fec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same database, after the record:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mousehole_fec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's working folder; ``signoff lock`` there passes.

Worst paths by mode and corner (capture gives the figures of func):

==================  ===========  =========================================================================================
check               slack (ps)   path
==================  ===========  =========================================================================================
setup, func, SS     +35.9        ``u_tx.u_builder.body_data[27]`` to ``u_tx.u_encoder.body_partial[52]``
setup, func, TT     +156.0       ``host_tx_valid`` to ``u_tx.u_host.clock_gate_0_clone_2/ENA``
setup, func, FF     +183.8       the same
setup, shift, SS    +466.9       ``u_occ_tx.capture_enable`` to ``u_occ_tx.u_func_gate.u_cell/ENA``
hold, func, SS      +25.8        ``host_tx_data[488]`` to ``u_tx.u_host.beat_data[488]``
hold, func, TT      +18.1        ``u_tx.u_builder.body_data[9]`` to ``u_tx.u_builder.body_data[193]/SI``
hold, func, FF      +9.2         ``host_tx_data[355]`` to ``u_tx.u_host.beat_data[355]``
hold, shift, FF     +9.2         the same
output, func, SS    +94.8        ``u_rx.u_host_port.host_rx_valid`` to ``host_rx_valid`` (setup)
slew, SS / TT / FF  0 pins over  worst 0.296, 0.269 and 0.277 ns against 0.32 ns
==================  ===========  =========================================================================================

The root enables into the controllers' functional gates have +374.4 ps (tx) and +417.0 ps (rx) of setup slack at SS.

IR drop, DRC and routing:

.. code-block:: text

   pass  drop/VDD   2.6963 % (at most 3), 18.9 mV at u_event_log.u_regfile_high.u_macro (326.732, 66.624)
   pass  drop/VSS   1.4237 % (at most 3), 9.97 mV at u_event_log.u_regfile_low.u_macro (326.732, 100.416)
   pass  deck       ran 258 rules; markers in build/signoff/mousehole_fec/drc/violations.txt
   note: 47923 markers lie in 15 rules that stock blocks break too, and are not judged
   pass  opens      0 of 113234 signal nets open
   pass  rules      0 violations

The deck ran on 116 of the die's 578 windows, as the sign-off draws them, and the macros are black boxes taken as
their LEF pins. Power in the sustained workload is 131.9 mW at TT, with the macros' power from their typical-only
models, so it is an estimate.

Own checks
----------

==================  =======================================================================================
check               result
==================  =======================================================================================
clock targets       clk_tx 324.7 ps insertion, 66.7 ps skew; clk_rx 366.6 ps, 53.9 ps; cfg/tx pair 66.7 ps
                    (SS); at FF 227.4 and 254.3 ps, skew 58.2 and 42.0 ps, pair 63.2 ps: missed at SS by clk_rx
                    insertion
check-cells         SLVT 1.80% of 110,829 cells, starting utilization 47.51%: pass
scan-shift          16 chains, 16,406 flops (361 to 1,363 a chain), 2,758 shift cycles: pass
power-on            pass
idle-power          11.83% with both fast domains enabled (8.524 of 72.081 mW), 1.37% disabled (0.986 mW): pass
handoff-check       LEF (2,212 signal pins), both Liberty views (2,212 pins, 6,644 arcs) and the three SDCs: pass
occ-netlist         two pulses per capture, none in shift, no glitch, at both corners; narrowest phase at the
                    fast domains' controller outputs and tree buffers 0.422 ns (slow), 0.433 ns (fast): pass
==================  =======================================================================================

Latest clock paths
------------------

``make clock-path`` on the final database at SS. Each stage is the wire ahead of the cell and the cell, with the
cell's output transition and its distance from the cell before.

.. code-block:: text

   PATH clk_rx slow to u_rx.u_buffer.entry\[1680\]$_DFF_P_/CLK, 366.6 ps
   STAGE instance                            cell                    wire    cell   total    slew     um
   STAGE clk_rx_trunk_117524                 BUFx16f_ASAP7_75t_SL     4.6    19.8    24.4    14.1    2.9
   STAGE clk_rx_trunk_217523                 BUFx16f_ASAP7_75t_SL     6.1    21.3    27.4    13.1   61.2
   STAGE clk_rx_trunk_317522                 BUFx16f_ASAP7_75t_SL     4.1    20.6    24.7    14.8   49.7
   STAGE clk_rx_trunk_417521                 BUFx16f_ASAP7_75t_SL     8.0    22.4    30.5    14.8   82.2
   STAGE clk_rx_trunk_517520                 BUFx16f_ASAP7_75t_SL     5.5    20.9    26.4    15.9   47.0
   STAGE u_occ_rx.u_func_gate.u_cell         ICGx4_ASAP7_75t_SL      12.4    22.4    34.8    12.5   32.6
   STAGE u_occ_rx.u_combine.u_cell           OR2x6_ASAP7_75t_SL       0.4    35.4    35.8    51.4    5.6
   STAGE clock_tree_rx_150                   BUFx16f_ASAP7_75t_SL     7.3    28.6    35.9    24.7   35.1
   STAGE clock_tree_rx_166                   BUFx16f_ASAP7_75t_SL    12.2    28.2    40.5    25.2   47.6
   STAGE clock_tree_rx_168                   BUFx16f_ASAP7_75t_SL     4.7    27.9    32.6    38.4   23.8
   STAGE u_rx.u_buffer.clock_gate_3_clone_22 ICGx4_ASAP7_75t_SL      11.3    39.6    50.9    47.8   27.9
   STAGE u_rx.u_buffer.entry\[1680\]$_DFF_P_/CLK register            3.0             3.0            5.7
   PATH clk_rx slow total 366.6 ps over 421.4 um between cells

The transmit path (324.7 ps) has two trunk stages (46.1 ps with the first buffer's cell), the controller's gate
(29.4 ps) and OR (39.1 ps), three tree stages (148.1 ps) and a leaf gate (54.8 ps). The plan's insertion budget is now
taken from these figures. The receive path's last trunk net, which also feeds the controller's other clock loads,
runs 32.8 um on M2, and its 12.4 ps of wire ahead of the functional gate is the largest wire term outside the tree.

Hold buffers by class
---------------------

``make hold-buffers`` sorts the buffers named ``hold*`` by what they serve: a port input at their start, then at their
ends a scan input, a macro input or an output port, then the clock domains at both ends. The repair after the tree
inserted 6,762, the repair at global routing 370 more, and the ECO 98.

=====================  ===========  ============  ===========  ==========
class                  after tree   global route  final        area (um2)
=====================  ===========  ============  ===========  ==========
port inputs            5,418        5,547         5,561        405.4
scan chain links       281          387           413          30.1
macro inputs           706          706           719          52.4
port outputs           0            0             1            0.1
cfg to tx              13           13            13           0.9
tx to cfg              0            47            47           3.4
other crossings        84           137           138          10.1
within a domain        260          295           338          24.6
total                  6,762        7,132         7,230        527.1
=====================  ===========  ============  ===========  ==========

The rebuild at 16c1805 had 13,907 hold buffers (1,014 um2) in its tree stage's database, 3,414 of them on chain links
and 826 at macro inputs (*Tree stage on the merged root gate*, *Hold after the repair*, sorted then by an earlier script with its own classes).
Restitching the chains by leaf net after the tree and hanging the macros higher in the tree removed most of those.
Port inputs are now 77% of the count, about five ``BUFx2`` for each of the 1,100 or so inputs with a zero minimum
delay, whose registers sit at the band edges, later in the tree than the mean arrival that the port budget counts
from. That class is not reduced: the input registers would need an earlier clock than the rest of their domain, which
the skew limit and the tree do not give.

Not run
-------

The sign-off's DRC covers the windows that it draws, not the whole die, and the macros are black boxes. Nothing
here judges the clk_rx insertion other than the own clock targets check.
