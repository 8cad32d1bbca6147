Release 2.1 in release 2.0's slot
=================================

Release 2.1 is release 2.0's function at less power, and the node top
holds it in release 2.0's slot: the same die, LEF size and pins, pin order,
bumps, grid and mean clk arrival, with the same spare provision for later
metal-only changes. The obstructions of the LEF follow the block's own
metal in the pin notches, so they may differ. ``make signoff-r21`` now
holds release 2.1 to release 2.0's slot with three own checks, and a
separate target checks a top routed to release 2.0's LEF against release
2.1's.

Release 2.0's side
------------------

The checks read extracts of release 2.0's layout committed in
``tests/cases/slot_r20``, not release 2.0's views. Building those views
inside ``make signoff-r21`` means building release 2.0's layout first, about
25 minutes on three threads here, and a clocks run on it for the arrival,
another 28 minutes. The extracts are 80 kB of text. ``make
slot-reference-r20`` writes them from the build that ``make eco-r20``
leaves:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``orne_vmu_lef_pins.txt``
     - the LEF's SIZE and a digest (SHA-256, 16 digits) of each of the 693
       PIN sections' text
   * - ``orne_vmu_pins.csv``, ``orne_vmu_bumps.csv``, ``orne_vmu_grid.csv``
     - the pin order, bump and grid views, rows as made
   * - ``spare_islands.csv``
     - each of the 201 planned islands with its centre and its cells by
       type
   * - ``spare_reach.csv``
     - each unit region's box and the spares of each type within 20 um of
       its worst row point
   * - ``clock_arrival.csv``
     - sign-off's mean clk arrival at SS and FF in func, from a sign-off
       clocks run on the rebuilt layout

We wrote them from a fresh build of release 2.0 in this worktree (``make
eco-r20 PNR_THREADS=3`` at 0e487c4). Its ``7_eco.def`` has the release's
hash (d2b4d61b0f9b), its layout views passed ``check-layout-views-r20``,
and the clocks run on it (``signoff run signoff/orne_vmu_r20.toml --only
clocks``, 1,669 s) gave 271.5 ps at SS and 161.6 ps at FF, the figures of
run S24. The supply sources need no extract, since
``signoff/orne_vmu_r20.power.toml`` is committed from the 2.0 grid.

Checks
------

Each check is one of ``IMPL_CHECKS_r21``, so ``make signoff-r21`` runs it
after the sign-off run. The layout is release 2.1 as built by ``make
eco-r21 PNR_THREADS=3`` at 0e487c4 with the release's base settings
(``7_eco.def`` 9d209c972bdc).

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - make target
     - Compared with release 2.0
     - Release 2.1 as built
   * - ``check-slot-r21``
     - LEF SIZE and every PIN section as text, pin order, bump and grid
       views row by row, and ``signoff/orne_vmu_r21.power.toml`` (written
       again from the 2.1 grid first) line by line against
       ``signoff/orne_vmu_r20.power.toml``. Obstructions are not compared.
     - passed: 692 pin rows, 13 bump rows, 28 grid rows, 277 source lines,
       size 189.162 x 146.07 um and 693 PIN sections equal
   * - ``check-slot-spares-r21``
     - the islands at release 2.0's planned centres, the cells of each type
       in each island, and, on release 2.0's unit regions, at least its
       spares of each type within 20 um (each spare counted at its island's
       planned centre)
     - failed, see below
   * - ``check-arrival-r21``
     - ``clock_arrival_clk_func_SS_ns`` and ``_FF_ns`` of the sign-off run
       within 10 ps of release 2.0's; a missing figure fails.
       ``ARRIVAL_RUN=clocks`` makes a clocks run of its own first.
     - failed: 258.5 ps at SS (-13.0 ps) and 151.4 ps at FF (-10.2 ps),
       see below

The LEF of release 2.1 differs from release 2.0's in its obstructions
only. Of the OBS section's lines, 493 of release 2.0's 3,475 are not in
release 2.1's, and 679 of release 2.1's 3,661 are not in release 2.0's.

Clock arrival
-------------

``make check-arrival-r21 ARRIVAL_RUN=clocks`` ran sign-off's clocks check
on release 2.1's ``7_eco`` (1,755 s, clocks passed, skew 15.2 ps):

.. code-block:: text

   figure                              2.0 ps        ps   diff_ps
   clock_arrival_clk_func_SS_ns         271.5     258.5     -13.0
   clock_arrival_clk_func_FF_ns         161.6     151.4     -10.2
   FAIL clock_arrival_clk_func_SS_ns 258.5 ps, -13.0 ps from release 2.0's 271.5 ps, beyond 10 ps
   FAIL clock_arrival_clk_func_FF_ns 151.4 ps, -10.2 ps from release 2.0's 161.6 ps, beyond 10 ps

Release 2.1's tree with the base settings arrives early at both corners.
That is the case the plan pads with root delay: the window that both
corners leave is 3.0 to 23.0 ps more at SS and 0.2 to 20.2 ps more at FF,
so a root delay that adds about 10 ps at FF and no more than 23 ps at SS
would bring both in. The check stays failing until a tree trial does so.

Spare islands
-------------

Release 2.1 as built does not keep release 2.0's spares. The spare step
derives the island plan and the mix from the placed design. It adds an
island at the centre of any unit region that no grid point reaches, and
shares each type of the sizing case over the islands that reach the worst
point of the stall counters' region. Release 2.1's netlist places
differently (its ``u_counters`` region spans 110.3 to 148.9 um in x, release
2.0's 114.3 to 140.4 um), so fewer islands reach that point and each island
gets more AND4x1 gates:

.. code-block:: text

   FAIL island 201 is not one of release 2.0's
   FAIL island 199 planned at (139.087, 1.215), release 2.0's at (127.492, 2.025)
   FAIL island 200 planned at (81.717, 74.115), release 2.0's at (100.478, 80.595)
   FAIL island 0 holds 9 AND4x1 against 7 AND4x1 in release 2.0
   FAIL 202 islands differ from release 2.0's in all
   FAIL u_counters: 12 AND2x2 within 20 um, release 2.0's 14
   FAIL u_counters: 30 BUFx2 within 20 um, release 2.0's 35

.. list-table:: Spares (``make check-spares-r21``; release 2.0 from its release record)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1 as built
   * - Islands
     - 201
     - 202
   * - Spare cells
     - 4,031
     - 4,457
   * - Spare area
     - 393.8 um2 (2.14% of the rows)
     - 437.7 um2 (2.38%)
   * - AND4x1 per island
     - 7
     - 9
   * - SDFHx1 on cfg_clk
     - 11
     - 13

Release 2.1's own spare check (``make check-spares-r21``, 9 passed) finds
the sizing case in reach at its own stall counters, so a metal-only change
on release 2.1 alone is provided for. The miss is against the slot: the
provision is not release 2.0's, and the 426 extra cells add leakage to a
release whose aim is power. Taking release 2.0's island plan and mix into
the spare step needs a new flow setting, which was not made here.

Planted faults
--------------

The faults stand in ``signoff/orne_vmu_r21.toml``. We planted each once by
hand, in a copy of the files that the check reads, and ran the check's
script or sign-off run on it. Sign-off's fault run was not made.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Fault
     - Planted
     - Message
   * - ``slot_pin_deeper``
     - pin req_valid reaches 0.168 um into the block, 0.084 um before
       (copy of the 2.1 views)
     - ``FAIL LEF pin req_valid differs from release 2.0's``
   * - ``slot_sources_changed``
     - 8 VDD feed points of the M9 strap at x 11.680 um dropped (copy of
       the 2.1 sources)
     - ``FAIL build/r21copy/power.toml differs from release 2.0's
       signoff/orne_vmu_r20.power.toml at line 3 of 269 (277 in release
       2.0's)``
   * - (bump view, by hand only)
     - bump c1_r1 moved 1 um east in a copy of the 2.1 bump view
     - ``FAIL orne_vmu_bumps.csv row 7 differs from release 2.0's``
   * - ``spare_type_swapped``
     - spare_5_AND4x1_6 turned into an AND2x2 (copy of release 2.0's
       ``7_eco.def``, on which the check passes)
     - ``FAIL island 5 holds 3 AND2x2, 6 AND4x1 against 2 AND2x2, 7 AND4x1
       in release 2.0``
   * - ``clock_root_delay_added``
     - three BUFx2 between the clk port and clkbuf_0_clk in a copy of the
       2.1 ``7_eco.def``, timed by ``signoff run signoff/orne_vmu_r21.toml
       --only clocks -D layout=7_eco_fault``
     - ``FAIL clock_arrival_clk_func_SS_ns 327.1 ps, +55.6 ps from release
       2.0's 271.5 ps, beyond 10 ps`` and ``FAIL clock_arrival_clk_func_FF_ns
       185.6 ps, +24.0 ps from release 2.0's 161.6 ps, beyond 10 ps``

The arrival fault is a layout fault, checked by a sign-off clocks run of
its own on the changed DEF (2,381 s). Its buffers sit on the root's origin
and are left unrouted, since only their delay matters. They move the
arrival by +68.6 ps at SS and +34.2 ps at FF from release 2.1's own, and
sign-off's clocks check itself passed on that layout (16 of 16 items), so
only the slot check finds the move.

The spare fault was shown on release 2.0's layout because release 2.1
fails the check without it. Sign-off's fault run needs each check to pass
on a clean copy, so it cannot count ``spare_type_swapped`` or
``clock_root_delay_added`` as caught until release 2.1 keeps release 2.0's
spares and arrival. A clocks run that stopped on a full disk during this
work gave ``FAIL no figure clock_arrival_clk_func_SS_ns,
clock_arrival_clk_func_FF_ns in build/r21/signoff_clocks_fault/report.json
(verdict FAIL ...)``, so a run without figures fails too.

Trial top
---------

``make trial-top-r21`` runs the trial top of release 1.2.1 on the 2.1 LEF,
and ``make trial-top-r20`` on release 2.0's rebuilt LEF. The die is release
2.0's, so 103 free M7 tracks lie in the 20 um band (104 on release 1.0's
die).

.. list-table::
   :header-rows: 1

   * - LEF
     - Pins with an access point
     - Nets routed on M2 to M7
     - DRC markers
     - Bus nets across the band
   * - Release 2.0 (rebuilt)
     - 691 of 691
     - 794 of 794
     - 0
     - 103 of 103
   * - Release 2.1
     - 691 of 691
     - 794 of 794
     - 0
     - 103 of 103

Top routed to release 2.0's LEF
-------------------------------

Release 1.2.1 left the check of a top already routed to a former LEF open,
and ran the trial top on each LEF alone. ``make trial-top-recheck-r21`` now
makes that check. It routes the trial top to release 2.0's LEF (``make
trial-top-r20``), reads the routed top again with release 2.1's LEF in
place of release 2.0's, and runs the detailed router's checker
(``drt::check_drc``) on the wiring as it was routed
(``scripts/trial_top_recheck.tcl``). It fails on a net without its wire
and on any marker. It needs release 2.0's build, so ``make signoff-r21``
leaves it out.

.. code-block:: text

   PASS wiring               794 of 794 nets of the routed top hold their wire
   PASS drc                  0 DRC markers of the top routed to another LEF against build/r21/views/orne_vmu.lef

Planted in copies of the 2.1 LEF (``RECHECK_LEF=...``), with the fault
scripts of release 1.2.1:

.. code-block:: text

   tests/faults/trial_top_corridor_narrowed.py   M7 corridor of the track at 94.608 um narrowed from 0.096 to 0.080 um
   FAIL drc                  1 DRC markers (Metal Spacing, net bus_51 and u_block, M7)

   tests/faults/trial_top_notch_closed.py        notch of pin req_valid on M4 closed to 0.012 um from its sides and end
   FAIL drc                  2 DRC markers (Metal Spacing, net req_valid and u_block, M4)

The same check on release 2.0's own LEF gave 0 markers, so the checker
flags nothing on a top read back with the LEF it was routed to.

Not run
-------

- ``make signoff-r21`` was not run whole, nor sign-off's fault run. The
  checks and faults above were run one by one.
- The hold reports that end ``make eco-r20`` and ``make eco-r21`` were
  stopped once the ECO stage's files were written. They play no part in
  these checks.
- Release 2.1's layout will change with the power trials. The results
  above are those of the base settings at 0e487c4.
