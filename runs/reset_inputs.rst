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
its released DEF. Releases 1.0, 1.1, 2.0 and 2.1 were signed off whole
with ``SIGNOFF_ARGS=--record``, and every one of the project's own checks
passed in the same run. Release 1.3's whole run failed one planted fault
(below). Releases 1.2 and 1.3.1 were judged by sign-off's timing checks
alone, since a whole run of each would have ended too late for this
record. The figures are ``make reset-paths`` on each run's parasitics; the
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
     - S34
     - aeb1e5a5a3f6
     - 109.9 + 30.4, 126.7
     - 33.0 + 18.7, 215.3
     - 175.3, 200.6
     - +44.4 (ld_ready)
     - SIGNOFF PARTIAL: parasitics, slack, exceptions, constrained and sdc only, all passed
   * - 1.3
     - S31
     - b5bd3bd2abf3
     - 90.2 + 34.6, 142.2
     - 33.6 + 18.7, 214.7
     - 185.3, 209.1
     - +142.2 (rst_n)
     - SIGNOFF FAIL: 29 passed, faults 11 of 12 (views_bump_moved not caught, see below)
   * - 1.3.1
     - S33
     - 6742b0606e7c
     - 90.2 + 34.6, 142.2
     - 33.6 + 18.7, 214.7
     - 185.3, 209.1
     - +142.2 (rst_n)
     - SIGNOFF PARTIAL: parasitics, slack, exceptions, constrained and sdc only, all passed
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

Sign-off's max_delays_ns, described as the longest set_max_delay, reads
1.378 ns on every release, where the longest bound in the constraints is
1.111 ns; the figure equals the crossing's bound plus the reset inputs'
(1.111 + 0.267 ns). No limit reads it, and it is recorded as sign-off
gives it.

Misses
------

- Release 1.3, S31: SIGNOFF FAIL with 29 checks passed and faults 11 of
  12. The planted fault views_bump_moved moves one bump in the 1.3 bump
  view, but in sign-off's copy of the build ``make check-layout-views-r13``
  ran the 1.3 ECO stage's extraction and the ECO again, wrote the views
  anew and so undid the fault, and the check passed. The same make target
  in the build itself finds every stage up to date (``make -n``). The
  fault script of 1.2, 1.3 and 1.3.1 (``tests/faults/views_bump_moved_slot.sh``)
  runs no make when the views exist, so the copy's first make is the
  check's own and comes after the fault; release 1.1's variant runs make
  before it plants the fault, and its copy also rebuilt the patch stage's
  extraction (S32). Why the copy's make finds those stages out of date was
  not traced. The
  layout, its timing with the bound and every other check passed, and its
  record figures were not committed. The same fault passed in S29 and
  S30. Release 1.3 stays signed off by S16 on the earlier constraints.
- Release 2.1's release run under the bound (S35) was stopped before its
  end (below).
- Releases 1.2 (S34) and 1.3.1 (S33) were not signed off whole under the
  bound: each layout rebuilt to its DEF and passed sign-off's parasitics,
  slack, exceptions, constrained and sdc checks with it. They stay signed
  off by S14 and S19 on the earlier constraints.

Release run
-----------

The release run S35 (``make signoff-r21 SIGNOFF_ARGS=--release`` from a
clean clone of d2e6ea0, which holds S28's record) was stopped after its
gatesim check had passed at 2,759 s, to leave the machine to the record
run of release 1.1. By then 25 checks had passed, the slack check with the bound
among them, and none had failed; drc, mutants, goals, faults and record
had not run. No release run of 2.1 under the bound has completed, and S27
stays its last release run, on the earlier constraints.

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
