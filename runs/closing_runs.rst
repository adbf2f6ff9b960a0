Closing runs of release 1.0
===========================

Release 1.0 is commit ``c4b5130``. We ran ``make signoff`` on two clean
clones of it, one after the other, and compared the second with the first,
whose figures the README gives. Both rebuilt the tile and the top from
synthesis with the ECO stage, ran sign-off of both levels, every own check
and ``make views``.

.. list-table::
   :header-rows: 1

   * - Run
     - Clone
     - Top layout done
     - Whole run
     - Top DRC
     - Verdicts
   * - First (the closing run)
     - outside the project's folder
     - 4,781 s
     - 13,504 s
     - 8,717 s
     - tile 28 passed, top 30 passed, ``lock`` not applicable
   * - Second
     - beside the project's folder
     - 5,195 s
     - 13,007 s
     - 7,806 s
     - tile 29 passed, top 31 passed, ``lock`` passed

The first clone had no lock to compare with, so ``lock`` gave not
applicable there. The second clone stood where the lock is found, and the
check passed at both levels. The run times differ because other runs shared
the machine, and the flow's thread counts are fixed, so the layouts do not
depend on them. The last lines of the second run::

   SIGNOFF PASS cadc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS cadc_top: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: done after 13007 s

Comparison
----------

``runs/compare_runs.py`` compared the two build folders: every figure and
check verdict in both levels' sign-off reports, the sha256 of the final
databases and netlists, every hand-off view in the manifest, the verdict
lines of the three flat checks, and every PASS, FAIL and "as it must" line
of the two ``make signoff`` logs. A GDS stream holds the time at which it
was written, so where the sha256 of a GDS differs the script compares the
two layouts with KLayout's ``LayoutDiff``, and a SPEF is compared without
its ``*DATE`` line. Its output, shortened::

   cadc_tile: PASS and PASS, 89 of 90 figures equal
     rtl_simulation_s: 15.009999999999998 and 20.982 (run time)
     check lock: n/a and pass
   cadc_top: PASS and PASS, 90 of 91 figures equal
     rtl_simulation_s: 14.353000000000002 and 15.187000000000001 (run time)
     check lock: n/a and pass
   cadc_tile/results/ihp-sg13g2/cadc_tile/base/6_final.odb: same sha256
   cadc_top/results/ihp-sg13g2/cadc_top/eco/6_final.odb: same sha256
   views/cadc_tile/cadc_tile.gds: sha256 differs, layouts identical (KLayout LayoutDiff)
   views/cadc_top/cadc_top.gds: sha256 differs, layouts identical (KLayout LayoutDiff)
   views/cadc_top/cadc_top_slow.spef: identical apart from the date line
   make signoff logs: 188 and 188 verdict lines, the same
   2 differences beyond run times

The two differences are the ``lock`` verdicts above. Every other figure of
the README's table (slacks, power, static drop, areas, cell counts, the
bench's latency and row time) is the same in both runs, and so are the
netlists, the LEF, the Liberty views, the SDC files and the own checks'
verdicts. On a copy of the second run with one setup slack lowered by
10 ps and the fast Liberty view replaced by the slow one, the script
reported both (4 differences beyond run times).

The SPEF comparison, which ``make signoff`` runs after both sign-off runs
from ``cdc42b6`` on, was run by hand on each clone's views and sign-off
parasitics. Both gave the same result: identical at typical, and at most
9.2e-6 apart at slow and fast, the rounding of the scaled capacitances.

Not compared
------------

* The sign-off logs beyond their verdict lines, and the flow's own reports.
* The bench's waveforms and the mutants' individual results (the verdict
  lines and the mutant scores are compared).
* The kit's density rules, which neither run checks (sign-off notes
  "density was not checked" at both levels). Neither GDS has metal fill.
