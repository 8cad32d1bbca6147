Release runs (S7, S8)
=====================

Release 1.0 closes the block at its frozen outline against the limits as
now locked: at most 86,000 cells, and a die of at most 26,610 um2. Both runs
are whole runs of ``make signoff`` from a clean clone of the repository,
beside the lock folder and with an empty build folder, on eight threads.
Each rebuilt the block from the RTL to the ECO stage's GDS, ran the whole
sign-off, then the project's own checks and ``make views``.

First attempt
-------------

The first try of S7, at 0055b94, stopped five minutes in. ``--record`` was
passed to the make target, which handed it to the sign-off run that
extracts the final stage's layout for the ECO stage as well:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 168 s
   ERROR record       0 of 1 items passed, 0 s
           error run: the checks that ran gave no figure
   SIGNOFF FAIL orne_vmu (not signed off): 1 passed; failed: record; ...

The extraction run now takes only the job count (``SIGNOFF_JOBS``), and the
whole run alone takes ``SIGNOFF_ARGS`` (a50ab27).

S7
--

S7 ran ``make signoff SIGNOFF_ARGS=--record`` at a50ab27 and took 30 min 44 s.
The lock check compared the project's copies with the lock folder and
passed, and the record check wrote 19 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        33 of 33 items passed, 176 s
   PASS  drc          3 of 3 items passed, 812 s
           note: 31271 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 877 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 418 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS orne_vmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The ECO stage found nothing under its margins or over a limit in either
mode, with sign-off's own parasitics of the final stage's layout, and wrote
that layout unchanged. The floorplan (17 items), SLVT, scan shift, four-state,
bump, clock and views checks passed after the sign-off run. The figures and
the layout picture of S7 were committed as acc86a7, the release commit.

Against S6
----------

The pin plan and the decap fill changed the layout since S6; the RTL did
not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - S6
     - S7
   * - Setup, func SS / TT / FF (ps)
     - +132.4 / +254.7 / +321.7
     - +151.4 / +266.6 / +326.7
   * - Hold, func FF / SS / TT (ps)
     - +6.3 / +28.8 / +16.8
     - +5.1 / +13.1 / +8.3
   * - Setup, shift SS (ps)
     - +583.0
     - +584.1
   * - Placed cells, cell area (um2)
     - 42,872, 8,831.6
     - 42,375, 8,788.5
   * - Wire length (um)
     - 347,231
     - 348,844
   * - Power (mW), IR drop VDD / VSS
     - 55.0, 1.48% / 1.14%
     - 55.1, 1.47% / 1.14%
   * - clk insertion max and skew at SS (ps)
     - 292, 17
     - 329, 18
   * - Decap cells
     - none
     - 39,818, 131.8 pF (estimate)

The worst hold path moved to a request input (req_stride[3] into the
request port's spare register, +5.1 ps at FF), whose capture clock runs
through a clock gate. The clk tree's insertion at SS rose by 37 ps to
329 ps, under the 400 ps target, with skew unchanged. The rise comes from the
tree built on the placement that the fixed pin plan gave, which has a slower
first branch and smaller leaf clusters, and not from the clk pin, which did
not move, or from the fill (run record Clock insertion from S6 to S7).
Release 1.1 keeps this clock tree frozen, and with it this insertion.

S8, release 1.0
---------------

S8 ran ``make signoff SIGNOFF_ARGS=--release`` at acc86a7, the release
commit, and took 34 min 39 s. With the release bars nothing may be open, and
the record check held the run's figures to those S7 wrote.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 518 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS orne_vmu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The final DEF of S8 equals that of S7 line for line, so every figure above
holds for S8 too. The project's own checks passed in the same run:

.. code-block:: text

   17 passed, 0 open, 0 failed                         (floorplan and scan targets)
   PASS share  1.1% SLVT (456 of 42375 instances)
   SCAN PASS: 26 chains, 16444 flops of build/pnr/7_eco.v shifted
   XCHECK PASS: 911 clk edges judged
   BUMPS PASS: 4 x 3 bumps at 50 um pitch centred on the die
   PASS insertion under 400.0 ps and skew under 40.0 ps on every clock
   check_views: PASS

``make power-report`` on the S8 build gave the leakage at each corner and
the bump currents that the integration notes quote. Not applicable in both
runs: antenna (the kit has no antenna rules), frozen (no ECO from a frozen
database), rebuilt (no view is committed) and levels (one level, no
hardened block inside). DRC ran on 57 of the die's 285 windows of 10 um,
as sign-off does for ASAP7.
