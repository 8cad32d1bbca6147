Reset inputs: the 300 ps bound on every release
================================================

orne-vmu ports and registers (Resets, Edges) promises that a change of
rst_n or cfg_rst_n that reaches its pin at least 300 ps before an edge of
its own clock is taken at that edge, and the reset edge table rests on it.
Until this record the functional constraints of every release gave the two
inputs only a crossing's bound of one period (1111 ps, 1000 ps on the
1.0 GHz grade), so sign-off would have passed a path from the pin to the
synchronizer's first stage of up to a period, and the plan held the
300 ps by one routed layout of release 1.0 alone (review row RI1).

The bound
---------

``constraints/orne_vmu_reset_inputs.sdc`` sets

::

  set_max_delay 267 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]

The inputs start at their clock's edge at the port (input delay 0 in the
functional constraints), so the check is the path from the pin to the
first stage with that flop's setup. A timing report on a 2.1 layout (run
RI-3 below) showed that a bound with -ignore_clock_latency subtracts the
library setup but not the clock uncertainty (300.0 ps of bound less
27.1 ps of setup gave 272.9 ps required), so the file takes the 33 ps of
setup uncertainty off the 300 ps itself. The first stage's clock insertion
is left out; it only adds margin. The bound is tighter than the crossing's,
which it overrides (272.9 against 1083.9 ps required in the same report),
and sign-off's audit counts both exceptions as covering the same four ends.

Every sign-off configuration (1.0, 1.1, 1.2, 1.3, 1.3.1, 2.0 and 2.1)
reads the file after the functional constraints in mode func. Mode shift
holds both resets at 1.

Why the flow does not read it
-----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - RI-1
     - The bound in the functional constraints themselves (5543cdb), which
       the flow reads from synthesis on: releases 2.1 and 2.0 to the ECO
       stage, 1.3 and 1.0 to theirs, on 4 threads each
     - Every DEF changed: 2.1 461d07d88044, 2.0 b7b2970b9c02, 1.3
       46fcd8dc0b8b, 1.0 2a7fd7b148a6 (released f73622a685e2,
       d2b4d61b0f9b, b5bd3bd2abf3, f393870530e2). The setup repair had
       taken the new path: on 2.1, rst_n reached the first stage through
       two rebuffer inverters, on 1.0 and 1.3 through one rebuffer cell,
       and on 2.0 the port drove the first stage with no cell between.
   * - RI-2
     - Release 2.1 rebuilt from 7c6c8d8 (before the bound) on the same
       machine, ``make eco-r21 PNR_THREADS=6``
     - DEF f73622a685e2, as released
   * - RI-3
     - ``signoff run signoff/orne_vmu_r21.toml --only
       parasitics,slack,constrained,exceptions,sdc`` on RI-1's 2.1 layout,
       with the bound in its own file
     - parasitics, slack, exceptions, constrained and sdc passed; the reset
       path was the worst setup end at TT (199.5 ps) and FF (217.4 ps)
   * - RI-4
     - Planted fault reset_path_delayed (``make reset-path-fault-r21``) on
       a copy of RI-1's 2.1 layout, then ``signoff run ... --only
       parasitics,slack``
     - slack failed: setup func SS -274.3 ps and TT -92.1 ps, rst_n to
       u_clk_reset_sync.stage_q[0], 1 of 35488 ends; 16 buffers placed
       and routed with 0 router violations

The released layouts meet the bound as they are (below), so they stay,
and the bound is sign-off's alone: the functional constraints, which the
flow reads, keep the crossing's bound and name the new file. The flow's
repair does not see the bound, so a new layout is held to it only by
sign-off, whose slack check fails on it as RI-4 shows.

``make reset-paths`` (``scripts/reset_input_paths.tcl``) prints the two
paths at SS, TT and FF on sign-off's parasitics. It judges nothing; with
the shift constraints, where both resets are constant, it stopped with
"no path from rst_n to a register" and exit status 1.

Figures by release
------------------

Each release was built from a clean checkout, and each layout rebuilt to
its released DEF. Every release was signed off whole with
``SIGNOFF_ARGS=--record``, and every one of the project's own checks
passed in the same run. The figures are ``make reset-paths`` on each run's parasitics; the
worst setup end at SS is sign-off's. Sign-off's exceptions check counts 17
exceptions (16 before) and four more excepted ends on every release.

.. list-table::
   :header-rows: 1
   :widths: 7 6 13 16 16 12 14 16

   * - Release
     - Run
     - DEF
     - rst_n at SS: path + setup, slack (ps)
     - cfg_rst_n at SS (ps)
     - rst_n slack at TT, FF (ps)
     - Worst setup at SS (ps)
     - Verdict
   * - 1.0
     - S30
     - f393870530e2
     - 82.6 + 31.0, 153.3
     - 33.2 + 18.8, 215.0
     - 191.3, 211.5
     - +151.4 (ld_ready)
     - SIGNOFF PASS, 29 passed
   * - 1.1
     - S32
     - fbe4711c3a94
     - 82.6 + 31.0, 153.4
     - 33.2 + 18.8, 215.0
     - 191.3, 211.5
     - +152.8 (request_head)
     - SIGNOFF PASS, 30 passed
   * - 1.2
     - S38
     - aeb1e5a5a3f6
     - 109.9 + 30.4, 126.7
     - 33.0 + 18.7, 215.3
     - 175.3, 200.6
     - +44.4 (ld_ready)
     - SIGNOFF PASS, 30 passed, faults 10 of 10
   * - 1.3
     - S36
     - b5bd3bd2abf3
     - 90.2 + 34.6, 142.2
     - 33.6 + 18.7, 214.7
     - 185.3, 209.1
     - +142.2 (rst_n)
     - SIGNOFF PASS, 30 passed, faults 12 of 12
   * - 1.3.1
     - S40
     - 6742b0606e7c
     - 90.2 + 34.6, 142.2
     - 33.6 + 18.7, 214.7
     - 185.3, 209.1
     - +142.2 (rst_n)
     - SIGNOFF PASS, 30 passed, faults 21 of 21
   * - 2.0
     - S29
     - d2b4d61b0f9b
     - 200.5 + 25.6, 40.9
     - 35.5 + 19.2, 212.4
     - 119.5, 162.5
     - +40.9 (rst_n)
     - SIGNOFF PASS, 29 passed
   * - 2.1
     - S28
     - f73622a685e2
     - 63.9 + 29.3, 173.8
     - 31.3 + 17.6, 218.1
     - 207.7, 224.5
     - +168.1 (ld_ready)
     - SIGNOFF PASS, 29 passed, faults 22 of 22

rst_n becomes the worst setup end at SS on releases 1.3 and 1.3.1
(+142.2 ps) and 2.0 (+40.9 ps), at FF on every release, and at TT on every
release but the 1.0 GHz grade (1.2), whose ld_ready path stays the worst
there (+154.1 ps against rst_n's +175.3 ps). Release 2.0 meets the bound with the
least room: its first stage of the clk reset synchronizer lies far enough
from the rst_n pin that the path takes 200.5 ps at SS. On releases 1.0,
1.1, 1.2 and 2.1 the worst setup end at SS is unchanged.

Release 1.3.1's setup goal is release 1.3's worst end at SS less 5 ps.
Under the bound that end is the rst_n path at +142.2 ps, which the metal
change does not touch, so the goal reads +137.2 ps (a549bc9), where it read
+156.2 ps from 1.3's +161.2 ps before the bound.

Sign-off's max_delays_ns, described as the longest set_max_delay, reads
1.378 ns on every 900 MHz release and 1.267 ns on the 1.0 GHz grade, where
the longest bound in the constraints is 1.111 ns (1.0 ns); the figure
equals the crossing's bound plus the reset inputs' (1.111 + 0.267 ns,
1.0 + 0.267 ns). No limit reads it, and it is recorded as sign-off
gives it.

Misses
------

- Release 1.3, S31 (a56a1ab): SIGNOFF FAIL with 29 checks passed and
  faults 11 of 12. The planted fault views_bump_moved moved one bump in
  the 1.3 bump view, but in sign-off's copy of the build ``make
  check-layout-views-r13`` ran the 1.3 ECO stage's extraction and the ECO
  again, wrote the views anew and so undid the fault, and the check passed.
  The fault script of 1.2, 1.3 and 1.3.1
  (``tests/faults/views_bump_moved_slot.sh``) ran no make when the views
  existed, so the first make in the copy was the check's own and came after
  the fault. Since 06700da the script takes the check's make target and
  runs it before it plants the fault, as release 1.1's variant does, and in
  S36 the fault was caught. S31's figures were not committed.
- Release 1.3.1, S37 (06700da): SIGNOFF FAIL on goals alone, with 29
  checks passed: the setup goal at SS was still +156.2 ps, and the rst_n
  path gave +142.2 ps. The goal was moved to release 1.3's worst end under
  the bound less 5 ps (above), and S40 judged the same layout with it.
- With the rst_n path as the worst end at SS, release 1.3.1's setup goal
  no longer holds the data paths that the metal change touched to 5 ps of
  release 1.3's: a data path end could lose up to 24 ps against 1.3's
  +161.2 ps and still pass it.
- The record rows of 1.3 and 1.2 were written by sign-off's --only runs
  S41 and S42 with --record on the builds that S36 and S38 judged, since
  the clones that held those whole runs' rows were not kept. All 19 rows
  of each level equal the whole run's figures in its report.

Release run
-----------

The release run S35 (``make signoff-r21 SIGNOFF_ARGS=--release`` from a
clean clone of d2e6ea0, which holds S28's record) was stopped after its
gatesim check had passed at 2,759 s, to leave the machine to the record
run of release 1.1; 25 checks had passed and none had failed. The release
run S39 (the same command in S35's clone, moved to 06700da)
gave SIGNOFF PASS with 30 checks passed, record 22 of 22, faults 22 of 22
and goals 14 of 14, and every one of the project's own checks passed, in
7,385 s beside two other sign-off runs; DEF f73622a685e2, GDS
08eba0abd8a8.

Runs and commits
----------------

The runs started from clean clones. S28 (2.1) started at 817e97d; its
clone moved to a56a1ab during the run, a change of the decap table's
time-out, the reset-paths targets and a line of the run record Releases
only, so the
constraints, configuration and layout that it judged are 817e97d's. S29
(2.0) and S30 (1.0) started from clones of 817e97d that moved to a56a1ab
before their sign-off (release 2.0's layout had been built at 817e97d,
from the same inputs). S31 and S33 (1.3, 1.3.1) ran from a clean clone of
a56a1ab, S32 (1.1) from S30's clone, and S34 (1.2) and the release run
S35 (2.1) from clean clones of d2e6ea0. The record figures of 1.0, 2.0 and
2.1 were committed after their runs (140e76c, d2e6ea0), and those of 1.1
after S32.

S36 (1.3, then S37 for 1.3.1), S38 (1.2) and S39 (2.1) ran in the clones
of S31 and S33, of S34 and of S35, moved to 06700da with no local change,
on the builds made there, three at a time, each sign-off with five jobs;
06700da changed no input of a flow stage, and every DEF and GDS kept its
released hash. S40 (1.3.1) ran from a clean clone of a549bc9 on S36's
build folder, in which the flow ran no placement, routing or ECO stage:
it wrote again the decap tables, the GDS merges, 1.3.1's extraction and
layout views, all from the released DEFs, and the DEFs and GDS files kept
their hashes; S41 and S42 ran
sign-off alone on S36's and S38's builds from clean clones of a549bc9. The
record figures of 1.3 and 1.2 were committed after S41 and S42 (cf999fb,
1475aca), and those of 1.3.1 after S40 (3baf407).
