=========
Runs
=========

Each run that decided something has a record beside this table. Timing is at the slow corner with 5% derates and the
specification's uncertainty, ideal clocks before the tree and propagated clocks after it, and placement parasitics.
Overflow and DRC counts come from routing, which no run has reached yet.

=============================  =============  ========  ==========  ========  ========  =====  ===============
record                         stage reached  WNS (ps)  TNS (ps)    hold      overflow  DRC    area (um2)
=============================  =============  ========  ==========  ========  ========  =====  ===============
``synthesis_first``            synthesis      --        --          --        --        --     13,313 + 13,202
``placement_first``            placement      -822.6    -66,012     +10.8     --        --     15,507 + 13,202
``clock_tree_trial``           clock tree     -1002.9   -176,630    -741.6    --        --     --
``early_signoff_first``        placement      --        --          --        --        --     --
``ci_first``                   global place   -82.8     -4,872      +11.0     --        --     --
``placement_second``           placement      -88.1     -4,807      +10.9     --        --     14,112 + 13,202
``placement_third``            placement      -75.3     -2,211      +10.9     --        --     14,476 + 13,202
``placement_fourth``           placement      -7.1      -32.7       +10.7     --        --     14,461 + 13,202
``clock_tree_trial`` (second)  clock tree     -449.7    -50,449     -512.8    --        --     --
``clock_tree_second``          clock tree     -860.1    -231,896    -343.7    --        --     --
=============================  =============  ========  ==========  ========  ========  =====  ===============

Area is standard cells plus macros. Neither the trial tree nor the scripted tree had timing repair after it. ``placement.png`` shows the fourth
placement, with flops and clock gates coloured by unit (transmit in the west, receive in the east, the history
row across the middle and the schedule and event log macros at the west and east edges).
