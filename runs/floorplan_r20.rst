Release 2.0 floorplan and first full pass (R20-1 to R20-6)
===========================================================

The 2.0 sources were built with ``make eco-r20 PNR_THREADS=7`` on the
release 2.0 floorplan (``flow/floorplan_r20.tcl``, pin plan
``flow/pin_plan_r20.tcl``), with spare islands and one spare of every type
over the sizing case. The outline comes from the first synthesis of the
2.0 sources (1ec38da): 35,713 cells, 8,217.3 um2 with scan flops, 6,039.3
um2 of macros, a core of 187.002 x 143.910 um (52.98%, 1.299:1) and a die
of 189.162 x 146.070 um. Runs R20-1 to R20-4 are of that RTL, and R20-5 and
R20-6 of the merged RTL of 943de42 (registered drain state, completions and
free-slot flag), whose synthesis gives 36,199 cells. Slack is func setup at
SS as the flow reports it, before the clock tree with ideal clocks.

Buffer pin access
-----------------

The first three routes ended with 673 or 674 markers, all within 0.1 um of
the pin edge of the 128x64 buffer column at R0, and none at the column at
MY::

  Violations left: 354 Metal Spacing on M4, 156 Short on M4, 102 Lef58EolKeepOut on M4, ...
    22 at ( 168.48 49.13 ) - ( 168.58 50.33 ): pins or wires hemmed in by obstructions or supply wires

The markers stayed when the R0 column moved away from an M5 strap pair
(R20-2) and when the columns were turned back to back, the R0 column then
being the west one (R20-3), so neither the grid nor the facing pin column
was the cause. The 128x64's signal pins are 0.024 um squares every 0.144
um, and its M4 supply rails start 0.024 um from them (the 64x64's start
0.072 um away). On the common 0.432 um grid an R0 macro has an M5 track
through the centre of every pin square, and the router's vias there broke
M4 spacing to the rails and shorted to them. At MY the squares have an M5
track 0.004 um outside their outer edge. Half a grid step off (0.216 um,
R20-4) routed clean on the first RTL but left 6 markers at two pins with
the merged one (R20-5). Three sites off (0.162 um, R20-6), the nearest that
the sites allow to the MY column's relation, routes clean.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Buffer columns (x of origin, um)
     - Placed (ps)
     - Routed (ps)
     - Markers
   * - R20-1
     - 1ec38da
     - MY 150.336, R0 169.776, facing
     - +94.4
     - not extracted
     - 674
   * - R20-2
     - 1ec38da
     - MY 150.336, R0 168.480, facing
     - +105.6
     - not extracted
     - 673
   * - R20-3
     - 1ec38da
     - R0 156.384, MY 169.344, back to back
     - +66.2
     - not extracted
     - 673
   * - R20-4
     - 1ec38da
     - R0 156.600, MY 169.344
     - +45.1
     - +161.6
     - 0
   * - R20-5
     - 943de42
     - R0 156.600, MY 169.344
     - +106.2
     - +146.8
     - 6
   * - R20-6
     - 943de42
     - R0 156.546, MY 169.344
     - +77.9
     - +143.1
     - 0

R20-4 and R20-6 went on through the final and ECO stages. In both the ECO
stage found no end under its margins on sign-off's parasitics and changed
nothing (R20-6: +152.6 ps setup, +4.7 ps hold).

Sign-off of R20-6
-----------------

A sign-off run of the layout, timing, power and deck checks (placement,
size, structure, grid, equivalence, crossings, LVS, parasitics,
electrical, slack, corners, routing, macros, power, IR drop, clocks and
DRC) passed all 17:

.. list-table::
   :header-rows: 1

   * - Figure
     - R20-6
   * - Setup, func at SS
     - +154.5 ps
   * - Hold, func at FF
     - +4.7 ps
   * - Mean clk arrival at SS, skew
     - 260.7 ps, 19.0 ps
   * - Power (workload, SRAM allowance in)
     - 55.8 mW
   * - Static IR drop
     - 8.6 mV, 1.23% (limit 2.4%)

The lock, design, bench, coverage, mutants, gate simulation, RTL, sdc,
constrained, exceptions, goals, faults and record checks were not part of
this run; the early run on the placed DEF passes lock, placement,
exceptions, sdc and constrained.

Placed design
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - R20-6
   * - Starting utilization (floorplan check)
     - 53.4%
   * - Placed cells, spares apart
     - 39,343 cells, 8,609.9 um2 (54.4% with the macros)
   * - Spares
     - 4,031 in 201 islands, 393.8 um2, 2.14% of the rows
   * - Longest scan chain
     - 691 flops
   * - SLVT share after the ECO stage
     - 1.5%
   * - Static drop estimate at 55.1 mW
     - VDD 0.96%, VSS 1.14%

The worst placed end of R20-6 is a bank queue's credit count, +77.9 ps, 13
cells from ``bank[1].u_queue.head[9]``. The decode register's valid bit has
+83.2 ps, 25 cells deep from ``u_req_port.request_head_q[1]`` through the
range check's last-address sum. The completion-mask update has +312.8 ps
and the drain's slot select +217.8 ps, where the first RTL placed them at
+74.4 and +145.7 ps. No end misses, so none goes back to the RTL.

Checks
------

On R20-6 the floorplan and scan check, the SLVT check, the bump check, the
REVISION check (0x020000, 24 of 24 bits), the spare-reach check with a
margin of one spare of every type, the scan shift simulation (26 chains,
17,313 flops), the four-state check of the final netlist (956 clk edges)
and equivalence of the placed netlist all pass. Three planted
faults fail as they must on the same layout: ld_data[100] moved
four tracks (``pins/plan``), buffer 1 turned to R0 (``macros/orientation``)
and a spare island removed (``islands``).

Not run: the bench-driven checks of sign-off and the views.
