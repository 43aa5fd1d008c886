=======================================
First early sign-off of the constraints
=======================================

``signoff run signoff/mousehole_fec.toml --early`` on ``3_3_place_gp.odb`` of the first placement (commit 7c74190),
with the mode files of that time. It judges the constraints of the three modes at both corners, ideal clocks, and the
tap rule.

Before
======

The tap rule passed. The constraint checks failed:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
         fail paths: 2 of 54 exceptions match no path in any mode: set_false_path at constraints/func.sdc:25,
         set_false_path at constraints/capture.sdc:30
         note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false
         paths inside one clock, at constraints/crossings.sdc:11, ...
   FAIL  constrained  24 of 26 items passed
         fail input_delay/func: 17 inputs have no set_input_delay: scan_clk, scan_in[0], ...
   FAIL  sdc          19 of 32 items passed
         fail derate/func: fakeram_256x128 -early -cell_check, ...: the derate helps, by 10%
         fail driver/func: clk_cfg, clk_rx, clk_tx and 1111 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]]
         gives its driver
         fail input_delay/shift: host_tx_data[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 0.445] ns)

Diagnosis and fix
=================

* The false paths from ``scan_in`` in function and capture matched nothing, because ``scan_en`` held at 0 already
  disables the scan data arcs. They were removed. ``scan_clk`` is now defined in every mode, and the scan ports are
  timed against it with the tester's budget (2.5 ns) outside shift, and against their chain's clock in shift.
* The early derate of 0.90 on the macros' setup and hold checks shrank the hold requirement. Both check derates of
  the typical-only macros are now 1.10.
* Drivers and loads were only in the SDC. The configuration now gives them under ``[[timing.port]]``.
* In shift and in capture (register port), ports on ``scan_clk`` carried the functional budgets, which the
  specification gives for function only. Each mode file now sets the budget of each interface, the tester's 2.5 ns
  wherever the port runs on ``scan_clk``, and the configuration lists those budgets.
* The crossing bounds named every synchronizer of a crossing, so the bound from one clock also covered the
  synchronous reset path into the same domain's synchronizer, a false hold inside one clock. Each bound now names
  only the synchronizers that the other clock feeds. Shift reads no crossing file, since every domain then runs on
  ``scan_clk``.

After
=====

The same database with the revised mode files (before the crossing bounds were narrowed):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
         note: timed by set_max_delay alone, with no port budget: rst_cfg_n, rst_rx_n, rst_tx_n, test_occ_sel
   PASS  sdc          32 of 32 items passed
   figures: timed_endpoints=1.0863e+05 exceptions=52 excepted_endpoints=4926 max_delays_ns=0.8889
   SIGNOFF PARTIAL mousehole_fec (not signed off)

The narrowed crossing bounds were judged in the timed CI run (``ci_first``).
