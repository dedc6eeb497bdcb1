P10: make signoff from a clean checkout of P9's scripts
=======================================================

P10 is the first ``make signoff`` from a clean checkout with an empty build folder. It ran in a fresh clone of commit 6161a9f (the RTL
of b16c6f8 and the scripts of run P9) outside the project's folder, with an empty home folder and only ``PATH`` and the kit variables
set, on 8 threads, from 13:04 to 14:44 on 2026-12-25 (100 minutes, with run P11 beside it for half of that time).

Result
------

The flow rebuilt P9 exactly: the final DEF and the final netlist are byte for byte those of run P9 (same MD5 sums), so every figure
of P9 holds for this checkout.

.. list-table:: Stage times (s)
   :header-rows: 1

   * - Synthesis
     - Floorplan, grid, scan
     - Global placement
     - Stitch, resize, place
     - Clock tree
     - Global routing
     - Detailed routing
     - ECO
     - GDS, views
   * - 57
     - 11
     - 595
     - 62
     - 70
     - 794
     - 1,121
     - 1,481
     - 143

The ``signoff`` run's verdict::

   SIGNOFF PASS occ: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.37223 hold_slack_ns=0.043702 power_mw=119.06 cell_area_um2=4.284e+05 synth_cells=34727 ...

The lock check had nothing to compare, because no locked limits lay beside the clone. The limits themselves are
included by ``signoff/occ.toml`` and were applied. The project scripts gave the same figures as on P9: four-state check, latency (1
of 2 and 10 of 11 cycles), scan shift (8 chains, 0 wrong bits), cell count (34,727), floorplan, idle power (10.11%), IHP bench, early
checks, IHP timing (setup +4.575 ns, hold +0.052 ns) and IHP netlist bench pass. The clock tree fails on the insertion delay (3.410 to
3.839 ns at ss, skew 0.429 ns), so ``make signoff`` ended with "not signed off".

What it found
-------------

- ``make signoff`` wrote no log of the verdict: ``build/signoff_runs`` did not exist when ``tee`` opened ``occ_full.log``, so the
  verdict check read no file. It would have reported "not signed off" even with every check passing. Commit 3c0aa99 creates the folder
  first.
- The run reproduces: at 8 threads the flow gives the same layout from a clean checkout as from the incremental build of P9.
