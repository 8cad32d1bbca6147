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

Release 1.0
-----------

.. image:: ../doc/orne_vmu_layout.png
   :width: 476
   :alt: Routed block of release 1.0: four bank SRAMs along the north edge, three along the south, the four buffer SRAMs on the east edge, logic in the channel between

Release 1.0 is commit acc86a7. It is signed off: run S8, a whole
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of that commit
beside the lock folder, gave SIGNOFF PASS with the release bars, the lock
and the record check passing, and every one of the project's own checks
passed in the same run. Run S7, the same run with ``--record`` at a50ab27,
which differs from the release only in documents and the figures it wrote,
recorded ``runs/signoff.csv``. The pending list (``signoff/pending``)
was empty. The picture above is the release layout.

Closed since the first sign-off (S6): the pins follow a fixed plan
(``flow/pin_plan.tcl``), the rows are filled with decap cells before plain
fillers, an ECO stage on the routed database runs in ``make signoff``, the
bench runs in the team's simulator with the RTL's assertions on, each of the
project's own checks has a planted fault that sign-off's faults check
catches, and the hand-off views stand alone (constraints with the clock
arrivals resolved, sign-off's own parasitics for each corner, timing models
for both modes, bump and grid files). ``make views`` builds them from the
release layout, and its check passed in S8.

Open, none of which fails a target: SRAM timing, power and IR drop rest on
the kit's typical-only placeholder SRAM models and are estimates; one set of
RC rules serves every corner; three mutants survive because no port traffic
reaches their logic (orne-vmu specification and plan, section Verification notes);
the worst hold path, a request input, has 5.1 ps to spare at FF.

Targets and results of release 1.0
----------------------------------

Every figure below comes from run S8 at acc86a7 (RTL at the freeze commit
4fa4cb1) unless the row names another source. The run table is in
``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 26 26 14

   * - Target (specification)
     - Limit
     - Measured
     - Source
   * - clk at 900 MHz, SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty
     - setup slack >= 0
     - +151.4 ps (func SS); TT +266.6, FF +326.7
     - S8 slack
   * - Hold at SS, TT and FF, 8 ps uncertainty
     - hold slack >= 0
     - +5.1 ps (FF); SS +13.1, TT +8.3
     - S8 slack
   * - cfg_clk at 200 MHz, asynchronous to clk
     - timed; crossings bounded to 1.111 ns
     - met; every crossing has its listed scheme and structure
     - S8 slack, crossings
   * - Scan shift at 100 MHz
     - slack >= 0 in mode shift
     - setup +584.1 ps (SS), hold +5.1 ps (FF)
     - S8 slack
   * - Full scan
     - every flop but the synchronizers on a chain
     - 26 chains, 16,444 flops, 656 to 657 on clk, 40 on cfg_clk; all shift
     - S8 scan-sim, floorplan check
   * - Clock gating
     - register banks that load under an enable
     - ICG on every queue entry, receive FIFO entry, skid, output register and SRAM port
     - RTL
   * - Port budgets: west 445 ps in, east 555 ps out, south 2.5 ns
     - no easier than the specification
     - as locked, from the mean clock arrival
     - S8 sdc, slack
   * - Outline near 1.3:1, die area goal
     - 1.3 +- 0.05; die at most 26,610 um2
     - core 183.438 x 141.210 um (1.299), die 185.598 x 143.370 um, 26,609.2 um2
     - S8 goals, floorplan check
   * - Starting utilization
     - 53%
     - 53.1% (57.0% after placement, taps in)
     - S8 floorplan check, placement
   * - Signals on M1 to M7, M8 and M9 power only
     - no signal above M7
     - 0 nets above M7; signals use M2 to M7
     - S8 routing, floorplan check
   * - Every third M7 track empty
     - no shape on a reserved track
     - 0 of 74,170 M7 shapes on a reserved track
     - S8 floorplan check
   * - Pins
     - west, east, south, north as planned; 8 tracks apart
     - all 691 signal pins on their plan
     - S8 floorplan check, views check
   * - SLVT share
     - at most 25% of instances
     - 1.1%
     - S8 SLVT check
   * - Static IR drop, supply from the 50 um bump array only
     - 2.4% at peak (3% at 1.25 x peak)
     - VDD 1.47%, VSS 1.14% at 55.1 mW (estimate)
     - S8 ir
   * - Throughput, strides not a multiple of 7
     - 4000 elements per 1000 cycles
     - 4000
     - S8 bench
   * - Throughput, multiples of 7
     - 1000 elements per 1000 cycles
     - 1000
     - S8 bench
   * - Conflict-free load, acceptance to first element
     - at most 12 cycles
     - 10
     - S8 bench
   * - Clock tree insertion and skew at SS
     - under 400 ps and 40 ps
     - clk 329 ps max, 18 ps skew; cfg_clk 116 ps, 2 ps
     - S8 clock report
   * - DRC and LVS
     - no error beyond a stock block's
     - 0 judged DRC violations, LVS clean, 0 router violations
     - S8 drc, lvs, routing
   * - Macros
     - seven 256x64 banks, four 64x64 buffers
     - 11 macros, 5,852 um2
     - S8 goals
   * - Cells (locked ceiling 86,000)
     - at most 86,000
     - 42,375 placed, 33,830 synthesized logic cells; queue depth 16
     - S8 placement, size
   * - Decap fill
     - no rule broken
     - 39,818 decap cells, 131.8 pF (estimate from the kit's models)
     - S8 final stage, drc
   * - Coverage and mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.6% lines, 99.1% branches; 29 of 30 and 18 of 20 mutants
     - S8 coverage, mutants
   * - Planted faults of the project's own checks
     - each caught
     - 8 of 8
     - S8 faults

RTL freeze
----------

The RTL is frozen at commit 4fa4cb1. Any later RTL change needs a reason
from a report, a review or a failing test, named in its commit. The outline
that the 53% starting utilization gave, a die of 185.598 x 143.370 um
(26,609.2 um2) with a core of 183.438 x 141.210 um (25,903.3 um2), is frozen
with it, and the locked limits hold the die to at most 26,610 um2.

The block is one level, so flat timing across a hierarchy does not apply:
the sign-off command times the whole block flat.
