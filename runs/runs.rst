=========
Runs
=========

Each run that decided something has a record beside this table. Timing is at the slow corner with 5% derates and the
specification's uncertainty, ideal clocks before the tree and propagated clocks after it, with placement parasitics
up to the tree and global routing parasitics at global routing. Overflow is in routing tracks after the global
router's extra iterations, and DRC counts the detailed router's markers.

===============================  =============  ========  ==========  ========  ========  =====  ===============
record                           stage reached  WNS (ps)  TNS (ps)    hold      overflow  DRC    area (um2)
===============================  =============  ========  ==========  ========  ========  =====  ===============
``synthesis_first``              synthesis      --        --          --        --        --     13,313 + 13,202
``placement_first``              placement      -822.6    -66,012     +10.8     --        --     15,507 + 13,202
``clock_tree_trial``             clock tree     -1002.9   -176,630    -741.6    --        --     --
``early_signoff_first``          placement      --        --          --        --        --     --
``ci_first``                     global place   -82.8     -4,872      +11.0     --        --     --
``placement_second``             placement      -88.1     -4,807      +10.9     --        --     14,112 + 13,202
``placement_third``              placement      -75.3     -2,211      +10.9     --        --     14,476 + 13,202
``placement_fourth``             placement      -7.1      -32.7       +10.7     --        --     14,461 + 13,202
``clock_tree_trial`` (second)    clock tree     -449.7    -50,449     -512.8    --        --     --
``clock_tree_second``            clock tree     -860.1    -231,896    -343.7    --        --     --
``clock_tree_third``             tree, repair   -0.8      -0.8        -72.2     --        --     --
``global_route_first``           global route   --        --          --        31,887    --     --
``global_route_first`` (fifth)   global route   -23.1     -209.1      +10.0     0         --     --
``route_first``                  GDS            -2,430.6  --          -353.2    0         1      16,193 + 13,202
``route_second``                 GDS            -77.5     -10,650     -12.2     0         1      16,194 + 13,202
``eco_first``                    ECO repair     -14.3     -89.6       +10.0     0         --     --
``power_grid_first``             grid, place    --        --          --        0         --     --
``clock_tree_fourth`` (first)    tree, repair   +50.1     0.0         -49.8     --        --     --
``clock_tree_fourth`` (second)   tree, repair   +1.0      0.0         -59.0     --        --     --
``clock_tree_fifth`` (first)     tree, repair   +4.5      0.0         -14.6     --        --     --
``clock_tree_fifth`` (second)    tree, repair   +33.7     0.0         +18.3     --        --     --
``route_third``                  GDS, no ECO    -15.5     -15.5       met       0         0      --
``route_fourth``                 GDS, no ECO    -22.3     -136.9      met       0         0      --
``route_fifth`` (first ECO)      GDS, ECO       +36.1     0.0         met       0         0      16,349 + 13,202
``route_fifth`` (second ECO)     GDS, ECO       +35.9     0.0         met       0         0      16,353 + 13,202
``release_build``                GDS, ECO       +35.9     0.0         met       0         0      16,353 + 13,202
``clock_tree_sixth``             tree, repair   +49.8     0.0         +17.6     --        --     --
``route_sixth`` (bfe26c5)        GDS, ECO       +32.4     0.0         met       0         0      16,309 + 13,202
``route_sixth`` (0e87b8a ECO)    GDS, ECO       +25.5     0.0         met       0         0      16,309 + 13,202
``route_seventh`` (6bb63a6)     GDS, ECO       -14.3     -59.7       met       0         0      16,314 + 13,202
``route_seventh`` (4dd5781)     GDS, ECO       +32.6     0.0         met       0         0      16,242 + 13,202
``route_eighth`` (089d5c2)      GDS, ECO       +36.8     0.0         met       0         0      16,242 + 13,202
``route_ninth`` (18e3395)       ECO, stopped   +50.0     0.0         met       0         0      --
``route_ninth`` (trial)         GDS, ECO       +50.4     0.0         met       0         0      --
``route_tenth`` (ff29a9c)       GDS, ECO       -85.1     -106.7      +3.1      2         0      16,526 + 13,202
``route_eleventh`` (c9927ae)    GDS, ECO       +4.0      0.0         +8.0      0         0      16,517 + 13,202
``release_second`` (05f3259)    GDS, ECO       +4.0      0.0         +8.0      0         0      16,517 + 13,202
===============================  =============  ========  ==========  ========  ========  =====  ===============

Area is standard cells plus macros. The routed blocks' timing is the sign-off's, and the ECO row is the flow's own
timing on the routed parasitics after its repair, before its detailed route. The grid row replaced the rebuild's grid
in its databases and judged IR drop, DRC and global routing on them. The fourth tree's trials ran on the rebuild's
netlist; the first repaired setup past the flow's 50 ps margin, and its hold repair stopped on that margin; the second
repaired hold without it and stopped too (its hold column is the slow corner's, as in every row). The fifth tree's
rows are the tree stage of the clean build at 70cb1b5 (first) and that placement's tree stage at 1b254da, with the
scan clock lines and balance (second). The third routed block's row is that build's routed database without its ECO, whose
sign-off ran at 7e005c4; its DRC column counts the markers of classes that a stock block does not break. The eighth's
router ended with no marker, and the sign-off's routing check then found 346 spacing violations beside kept clock
wires (*Clock wires kept through the ECO*). The ninth's rows are the ECO's own timing after its repair, since
neither reached the sign-off step. The trial's routing check alone found 213 violations beside the clock wires that
the ECO's route held as special wires (*Clock wires held as special wires*). The tenth's setup figure is shift's
``scan_en`` into a controller's synchronizer, whose bound is new; func and capture met setup there, and its overflow
is the global route's, which the detailed route cleared (*RTL repairs laid out*). The trial trees and the second scripted
tree had no timing repair after them. ``placement.png`` shows the fenced placement of the fourth tree's trials, before the tree, and
``layout.png`` the final database of the build of c9927ae (*Layout at the causes*), which the release 1.1 build
of 05f3259 repeats byte for byte (*Release 1.1 build*), with flops and clock gates coloured by unit (transmit in the west, receive in the east, the
history row across the middle and the schedule and event log macros at the west and east edges). ``make
flow-picture`` draws the latter from ``6_final.odb``.

RTL freeze
==========

The RTL is frozen at commit 8e3d9b3, and the fourth and fifth placements were built from it. The runs after the
freeze called for no change to function or timing: the worst path left after global routing of the fifth placement
(``host_tx_valid`` into the window count, -23.1 ps) is left to repair and ECO. An RTL change needs a reason from a
report, a review or a failing test, written in its commit message.

=======  ==========================================================================================================
commit   RTL change after the freeze, and its reason
=======  ==========================================================================================================
02c417d  The link monitor keeps one bit, whether lock was last lost, in place of the unreset ``lock_code``. The rtl
         check found ``event_record[34]`` different from the RTL, since synthesis tied ``lock_code[2]``, which both
         lock events set to 1, to a constant (*Misses of the first routed block*).
a8e8823  The corrector picks the CRC field bit with a mask in place of a bit select. The rtl check of the clean
         rebuild still found ``error5`` different, through a table flop that synthesis made from codeword 0's
         ``degree4``, although ``degree4`` is listed as moved (*Second routed block*).
8717cea  Each clock controller's functional gate carries the root enable, so one clock gate replaces two on every
         fast clock path (about 30 ps of the 415.1 and 443.2 ps insertion of the rebuild, against 350 ps), and a
         free output clocks the registers that run while the root enable is low (*Fenced placement and the clock
         tree again*).
56fba56  The flit buffer's beat select has a copy for each 128-bit slice of its read multiplexer: 334 of the 402
         failing setup endpoints of the rebuild started at its two bits, up to 68.8 ps short.
=======  ==========================================================================================================

Sign-off record
===============

``runs/signoff.csv`` is written by ``signoff run --record`` on the final database of the fifth routed block after its
second ECO (*Fifth routed block*), and later runs compare their main figures with it. The slack figures in it and in the table above are led by the scan inputs that the mode files
time in function (*First routed block*).
