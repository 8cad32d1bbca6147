========================
orne-vmu build and test
========================

CI
==

The test command is ``make ci``. It runs four lanes side by side. The
sources' lane runs the sign-off command on the sources of release 1.0,
release 1.1 and release 1.3 (lock, design, bench, coverage, mutants) and
of the 1.0 GHz grade (lock, design, bench). The bench of releases 1.0, 1.1
and 1.3 runs again in the team's simulator in four states with the RTL's
assertions on, the 1.0 bench also in Verilator with them (it draws other
stimulus there), and the stimulus of each 1.1 and 1.3 run is compared with
that of sign-off's Verilator run, which makes a second Verilator build of
those benches unnecessary. The four-state checks on the 1.1 and 1.3 RTL
follow. The layout lane takes release 1.0 through global placement, with
equivalence of the placed netlist with the RTL, the early sign-off of the
placed design and the project's own floorplan, threshold, scan shift and
bump checks. The grade and release 1.3 then go through global placement in
``build/1ghz`` and ``build/r13`` (release 1.3 with its spare cells), each
with equivalence of its placed netlist with its RTL, the early sign-off of
its placed design and the floorplan and threshold checks on it, and the
REVISION check on release 1.3's placed design. For release 1.3.1 the
sources' lane adds the sign-off command's source checks on its sources,
its bench, digests and four-state check and the white-box counter
simulation, and the layout lane plans the counter edit on release 1.3's
placed layout, applies it and proves it equal to the resynthesised 1.3.1
netlist. The third lane is release 2.0's sources: the sign-off command's
source checks (lock, design, bench, coverage, mutants), its bench with the
RTL's assertions, digests, four-state check and counter simulation, and
the proofs of its mutant survivors (``make proofs-r20``). Its layout is
held by its DEF hash in ``make signoff-r20``, so its placement left CI
when release 2.1's took its place. The 1.0 bench in Verilator runs at the
end of this lane, which is the shortest. The fourth lane is release 2.1:
the same source checks, bench, digests, four-state check and counter
simulation on its sources under the 2.1 selection, the short-load run
(``make short-loads-r21``), the proofs on its RTL (``make proofs-r21``),
then release 2.0's outline through global placement in ``build/r21``
with equivalence of the placed netlist, the early sign-off and the
floorplan, threshold, scan shift, bump and REVISION checks on the placed
design.
It ends with a line ``N passed, N failed``. ``.ci/run`` installs what it
needs and calls it.

Main targets
============

- ``make final`` builds the routed and filled layout from a clean checkout
  (about two minutes on eight threads). Each stage is redone only when the
  content of one of its inputs changes.
- ``make eco`` runs sign-off's extraction on that layout (about six minutes
  on four cores), then the ECO stage and the GDS. Its layout is the one
  that sign-off and the views read.
- ``make signoff`` builds the block and runs the whole sign-off and the
  project's own checks, then makes and checks the views (31 minutes on
  eight threads from an empty build folder in S7).
  ``make signoff SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``, and
  ``SIGNOFF_ARGS=--release`` applies the release bars.
- ``make views`` writes the hand-off views for the node integrator into
  ``build/views`` and checks them: GDS, LEF, netlist, pin order, bump
  assignment and grid description from the final layout, and parasitics,
  constraints and Liberty for each mode and corner from the sign-off run
  that timed it, so it follows ``make signoff`` (orne-vmu integration
  notes, section Views).
- ``make power-report`` gives the leakage of the final layout at each
  corner and each bump's current from the last sign-off run's drop
  analysis, for the integration notes.
- ``make bench`` runs every bench run in the team's simulator, in four
  states with the RTL's assertions on, and ``make bench-verilator`` runs
  the same runs in Verilator, as sign-off builds the bench but with the
  assertions on. Both print a PASS or FAIL line for each run.
- ``make xcheck``, ``make scan-sim``, ``make check-bumps`` and
  ``make clock-report`` run single checks. ``make check-floorplan``,
  ``make check-slvt`` and ``make clock-report-final`` run the floorplan,
  threshold and clock checks on the final layout (``FINAL``, by default
  ``build/pnr/7_eco``), and like the scan, bump and four-state checks they
  build nothing first. ``make model`` runs the two Murphi protocol models
  (outside CI, about six minutes).
- ``make reset-paths`` prints the path from rst_n and from cfg_rst_n to
  the first stage of its reset synchronizer at SS, TT and FF on the last
  sign-off run's parasitics, under the functional constraints and the
  reset inputs' bound (``constraints/orne_vmu_reset_inputs.sdc``), which
  sign-off reads after them and the flow does not. It judges nothing.
  ``make reset-paths-r11``, ``-1ghz``, ``-r13``, ``-r131``, ``-r20`` and
  ``-r21`` do the same for the later releases.

Each of the project's own checks in ``make signoff`` has a fault of its
own in ``tests/faults/``, which sign-off's faults check plants in a copy of
the project and its build. The check must fail on it with a given message
(``signoff/orne_vmu.toml``).
Release 2.1's configuration also plants reset_path_delayed: ``make
reset-path-fault-r21`` puts 16 RVT buffers ahead of the first stage of the
clk reset synchronizer on the copy's routed layout and routes them, and
sign-off's own slack check must fail on the reset input's bound.

Release 1.1
===========

Release 1.1 has targets of its own, which leave the 1.0 ones as they were:

- ``make eco-r11`` synthesizes the 1.1 RTL into ``build/r11/syn``, finds
  the changed registers, patches the 1.0 layout (``8_patch``), runs
  sign-off's extraction on it and the repair stage, and writes
  ``build/r11/pnr/9_r11`` with its GDS.
- ``make signoff-r11`` runs sign-off with ``signoff/orne_vmu_r11.toml`` on
  that layout and then the project's checks on it: floorplan, SLVT, scan
  shift with the 1.1 scan order, four-state on the 1.1 RTL and on its
  netlist, bumps, clock, and the 1.1 views with their check
  (``make views-r11``, into ``build/r11/views``).
- ``make bench-r11`` and ``make bench-verilator-r11`` run the 1.1 bench in
  both simulators, ``make bench-digests-r11`` requires equal stimulus
  digests for every run from the first and from sign-off's Verilator runs
  of the 1.1 bench (``R11_DIGEST_LOGS=build/r11/tb/verilator/logs`` takes
  the second instead), and ``make xcheck-r11`` and
  ``make xcheck-netlist-r11`` run the four-state check on the 1.1 RTL and
  netlist. CI runs ``bench-r11``, ``bench-digests-r11`` and ``xcheck-r11``.

Release 1.2, the 1.0 GHz grade
==============================

The 1.0 GHz grade has targets of its own, which set the grade's variables
of the 1.0 rules and leave releases 1.0 and 1.1 as they were:

- ``make eco-1ghz`` builds the grade from the 1.1 sources at a 1.0 ns clk
  into ``build/1ghz`` (synthesis to the ECO stage and GDS) and reports hold
  at SS, TT and FF after the tree stage and on the final layout
  (``make hold-reports-1ghz``), where the final layout must meet hold at
  every corner. ``make place-1ghz`` and
  ``make equiv-1ghz`` stop at global placement and prove that netlist.
- ``make signoff-1ghz`` builds release 1.0 and the grade, runs sign-off with
  ``signoff/orne_vmu_1ghz.toml`` on the grade's layout and then the
  project's checks on it: floorplan, SLVT, scan shift, four-state on its
  netlist, bumps, clock (insertion, skew, and the mean clk arrival against
  the rebuilt release 1.0 layout's), the hold reports, and the grade's
  views with their check and their comparison with release 1.0's
  (``make views-1ghz``, into ``build/1ghz/views``).
- ``make power-report-1ghz`` gives the grade's leakage and bump currents.

Release 1.3
===========

Release 1.3 has the same targets with ``-r13``, by the same rules
(``tools/implementation.mk``), in ``build/r13``:

- ``make eco-r13`` builds release 1.3 from its sources (``design_r13.json``)
  with spare cells at 900 MHz, and ``make signoff-r13`` runs sign-off with
  ``signoff/orne_vmu_r13.toml`` and the project's checks on its layout, the
  grade's list plus ``check-revision-r13`` and ``check-spares-r13``.
- ``make check-revision`` and ``make check-spares`` run the REVISION and
  spare-reach checks on the final layout (``FINAL``).
- ``make bench-r13``, ``bench-verilator-r13``, ``bench-digests-r13``,
  ``xcheck-r13`` and ``xcheck-netlist-r13`` run the 1.3 bench and four-state
  checks, as for release 1.1.
- ``make trial-top`` and ``trial-top-r11``, ``-1ghz`` and ``-r13`` run the
  trial top on each release's LEF (orne-vmu integration notes, section
  Views).

Release 1.3.1
=============

Release 1.3.1 is built from the rebuilt release 1.3 layout in
``build/r131``, and its own checks run by the same rules with ``-r131``:

- ``make plan-r131`` reads release 1.3's final netlist and DEF, plans the
  counter edit and chooses the spares; ``make edit-r131`` applies it
  (``8_edit``), ``make equiv-edit-r131`` proves it equal to the
  resynthesised 1.3.1 netlist, and ``make layout-r131`` routes the changed
  nets (``metal-route-r131``) to ``9_r131`` with its GDS and SPEF.
- ``make signoff-r131`` builds release 1.0 and the 1.3 base side by side,
  then the change, runs sign-off with ``signoff/orne_vmu_r131.toml`` and the
  project's checks on its layout: release 1.3's list without the hold
  reports, with ``check-revision-r131`` (0x00010301), ``check-spares-r131``
  against the assignment, ``equiv-edit-r131``, ``counters-sim-r131``,
  ``scan-counters-r131``, ``paths-r131`` and ``mask-list-r131``.
- ``make bench-r131``, ``bench-verilator-r131``, ``bench-digests-r131``,
  ``xcheck-r131`` and ``xcheck-netlist-r131`` run the 1.3.1 bench and
  four-state checks, and ``make counters-sim-r131`` the white-box counter
  simulation.
- ``make views-r131`` and ``trial-top-r131`` make and try its views.

Release 2.0
===========

Release 2.0, the eight-slot derivative, is built from its own sources
(``design_r20.json``), constraints (``constraints/orne_vmu_r20_*.sdc``),
floorplan and pin plan (``flow/floorplan_r20.tcl``,
``flow/pin_plan_r20.tcl``) and supply sources
(``signoff/orne_vmu_r20.power.toml``) in ``build/r20``, by the release 1.0
stages with ``-r20``:

- ``make place-r20``, ``eco-r20`` and the other stage targets build the
  layout, ``make equiv-r20`` proves the placed netlist equal to the RTL.
- ``make signoff-r20`` builds the layout to GDS alone (no release 1.0 build
  is needed, since nothing of 2.0 is held to release 1.0), runs sign-off
  with ``signoff/orne_vmu_r20.toml`` and the project's checks on its
  layout: floorplan and scan, SLVT, scan shift, four-state check of the
  netlist (``xcheck-netlist-r20``), bumps, clock report, views, REVISION
  (0x00020000), spare reach, the white-box counter simulation
  (``counters-sim-r20``) and the hold reports.
- ``make bench-r20``, ``bench-verilator-r20``, ``bench-digests-r20``,
  ``xcheck-r20`` and ``counters-sim-r20`` run the 2.0 bench and its
  checks, and ``make short-loads-r131`` runs the 2.0 bench's short-load run
  on the 1.3.1 sources for the figure before the change.
- ``make views-r20``, ``trial-top-r20`` and ``picture-r20`` make and try its
  views and draw ``doc/orne_vmu_r20_layout.png``.
- ``make buffer-read-r20`` times the read path of each buffer SRAM at SS on
  the final netlist with the last sign-off run's parasitics, and fails
  unless the SRAM arc carries the 10% derate of the 2.0 constraints
  (``build/r20/pnr/reports/buffer_read_SS.txt``).
- ``make signoff-r20`` makes the layout views before the sign-off run, and
  ``make check-layout-views-as-built-r20`` checks them as they stand and
  makes nothing, which is how sign-off's planted fault of the views runs
  in its copy of the build.

Release 2.1
===========

Release 2.1 is release 2.0's function in release 2.0's slot at less power,
built from ``design_r21.json`` (release 2.0's files with the 2.1 units of
``r21/rtl``) in ``build/r21`` on release 2.0's constraints, floorplan and
pin plan, with the settings of ``tools/r21.mk``:

- ``make place-r21``, ``eco-r21`` and the other stage targets build the
  layout, ``make equiv-r21`` proves the placed netlist equal to the RTL,
  and ``R21_OPTIONS`` adds a trial's settings.
- ``make signoff-r21`` builds the layout to GDS, runs the sign-off command
  with ``signoff/orne_vmu_r21.toml`` and the project's checks, the 2.0
  ones and the slot checks: ``check-slot-r21`` (LEF size and PIN sections,
  pin order, bump and grid views and supply sources against release 2.0's
  extracts in ``tests/cases/slot_r20``), ``check-slot-spares-r21`` (the
  spare islands with their cells and reach) and ``check-arrival-r21``
  (sign-off's mean clk arrival at SS and FF within 10 ps of release
  2.0's).
- ``make slot-reference-r20`` writes those extracts from a release 2.0
  build, and ``make trial-top-recheck-r21`` checks a top routed to
  release 2.0's LEF against release 2.1's obstructions.
- ``make bench-r21``, ``bench-verilator-r21``, ``bench-digests-r21``,
  ``xcheck-r21``, ``counters-sim-r21`` and ``short-loads-r21`` run the
  2.0 bench under the 2.1 selection (``+release=2.1``), and ``make
  proofs-r21`` the proofs of release 2.0's mutant survivors on the 2.1 RTL
  with the proof of the scan-mode buffer write survivor. ``make
  proofs-r21-survivors`` runs the unfinished proof of the current_hit row
  match survivor, and fails until it closes.
- ``make power-split-r20`` (or ``-r21``) runs sign-off's power check on the
  final layout and splits the power by group and net class at TT, with
  leakage at SS, TT and FF, and ``make power-estimate-r21 STAGE=4_cts``
  gives the same split on a stage with estimated wires and release 2.0's
  workload activity. ``make power-split-only-r21`` splits the power of a
  sign-off folder as it stands.
- ``make power-report-r21`` gives the leakage at SS, TT and FF and the
  current of each bump, ``make trial-top-r21`` routes the trial top on
  the 2.1 LEF, and ``make picture-r21`` draws the layout picture.
- ``scripts/clock_sink_groups.py`` splits sign-off's clk arrivals by sink
  group (ungated, behind release 2.0's gates, behind new gates), and
  ``scripts/sram_clock_arrival.tcl`` gives each SRAM clock pin's arrival
  against the registers' mean on sign-off's parasitics (run record
  Release 2.1 closure).
- Release 2.1 is signed off by ``make signoff-r21 PNR_THREADS=7
  SIGNOFF_ARGS=--record`` and then ``SIGNOFF_ARGS=--release``, each from
  a clean checkout (run record Release 2.1, record run S26 and release
  run S27), and again under the reset inputs' bound by the record run S28
  (run record Reset inputs).
