Release 2.0 floorplan and first full pass (R20-1 to R20-4)
===========================================================

The 2.0 sources of 1ec38da were built with ``make eco-r20 PNR_THREADS=7``
on the release 2.0 floorplan (``flow/floorplan_r20.tcl``, pin plan
``flow/pin_plan_r20.tcl``), with spare islands and one spare of every type
over the sizing case. The outline comes from the first synthesis of these
sources: 35,713 cells, 8,217.3 um2 with scan flops, 6,039.3 um2 of macros,
a core of 187.002 x 143.910 um (52.98%, 1.299:1) and a die of 189.162 x
146.070 um. Slack is func setup at SS and hold at FF as the flow reports
them, before the clock tree with ideal clocks.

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
M4 spacing to the rails and shorted to them. At MY the same squares lie
between two M5 tracks. In R20-4 the R0 column stands 0.216 um (four sites)
off the grid, which puts its pins between tracks as well, and detailed
routing ends with no marker.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffer columns
     - Placed (ps)
     - Routed (ps)
     - Hold (ps)
     - Markers
   * - R20-1
     - MY at 150.336, R0 at 169.776 (facing)
     - +94.4
     - not extracted
     - not extracted
     - 674
   * - R20-2
     - MY at 150.336, R0 at 168.480 (facing)
     - +105.6
     - not extracted
     - not extracted
     - 673
   * - R20-3
     - R0 at 156.384, MY at 169.344 (back to back)
     - +66.2
     - not extracted
     - not extracted
     - 673
   * - R20-4
     - R0 at 156.600, MY at 169.344 (back to back)
     - +45.1
     - +161.6
     - +5.9
     - 0

R20-4 went on through the final and ECO stages. The ECO stage found no end
under its margins on sign-off's parasitics and changed nothing (+168.1 ps
setup, +5.3 ps hold). A sign-off run of the layout, timing and deck checks
alone (placement, size, structure, grid, LVS, equivalence, parasitics,
electrical, slack, corners, macros, routing, clocks, DRC) passed all 14:
+175.6 ps setup at SS, +5.35 ps hold at FF, mean clk arrival 255.5 ps at SS
with 14.7 ps of skew.

Placed design
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - R20-4
   * - Starting utilization (floorplan check)
     - 53.0%
   * - Placed cells, spares apart
     - 39,292 cells, 8,508.5 um2 (54.1% with the macros)
   * - Spares
     - 4,036 in 201 islands, 395.6 um2, 2.15% of the rows
   * - Longest scan chain
     - 686 flops
   * - SLVT share after the ECO stage
     - 1.4%
   * - Static drop estimate at 55.1 mW
     - VDD 0.87%, VSS 1.10% (limit 2.4%)

The worst placed end is the decode register's valid bit, +45.1 ps, 25
cells deep from ``u_req_port.request_head_q[0]`` through the range check's
last-address sum. The completion-mask update (``u_return`` FIFO read
pointer to ``u_elem_buffer.done_mask``, 14 cells) has +74.4 ps, and the
drain's slot select (``u_elem_buffer.occupied`` to ``read_slot``, 16 cells)
+145.7 ps. No end misses, so none is handed to the RTL.

Checks
------

The floorplan and scan check, the SLVT check, the bump check, the REVISION
check (0x020000, 24 of 24 bits), the spare-reach check with a margin of one
spare of every type, the scan shift simulation (26 chains, 17,206 flops)
and equivalence of the placed netlist all pass on R20-4, and the early
sign-off run on the placed DEF passes lock, placement, exceptions, sdc and
constrained. Three planted faults fail as they must: ld_data[100] moved four
tracks (``pins/plan``), buffer 1 turned to R0 (``macros/orientation``) and a
spare island removed (``islands``).

Not run: the bench, coverage, mutants, gate simulation, power and IR drop
on the routed layout, whose workload needs the 2.0 bench, and the views.
