=============================
orne-vmu integration notes
=============================

orne-vmu is delivered as one hard block, built flat in ASAP7, with 11 SRAM
macros inside and its own power grid up to M9, fed from a bump array over the
block. The node carries 32 copies, one beside each vector pipe, with the
address unit to the west and the vector register file to the east across the
pipe. What the ports do is specified in orne-vmu ports and registers. Outline,
grid and timing are derived in orne-vmu specification and plan. The figures
that the final run measured are in the run table.

Views
=====

``make views`` writes the hand-off views into ``build/views`` from the final
layout (the ECO stage's) and from the sign-off run that timed it, so it needs a run of
``make signoff`` first, which also ends with ``make views``. The parasitics
and the clock arrivals in the constraints are that run's own. The run's
report lists the hash of every input it read, and the views are refused
when that run read a DEF other than the final one. ``make views`` ends with
``scripts/check_views.py``, and ``make check-views`` runs that check alone
on the views as they are.

.. list-table::
   :header-rows: 1
   :widths: 18 36 26 20

   * - File
     - Contents
     - Made by
     - Estimated
   * - ``orne_vmu.gds``
     - The routed block with the kit's cell layouts. The SRAM cells are
       empty, because the kit has no SRAM layout.
     - Copy of the ECO stage's GDS, streamed from its DEF.
     - Nothing.
   * - ``orne_vmu.lef``
     - Outline, the 691 signal pins on M4 (west, east) and M5 (south,
       north), each with only its own shape at the die edge, and VDD and VSS
       as the 61 M9 straps. M1 to M8 are obstructed over the die, with a
       notch of two pitches around each signal pin, in which the block's own
       wires stay obstructed. M7 is obstructed by one 0.032 um strip on each
       used track, so every third track is free, with 0.096 um to the strips
       beside it (release 1.2.1).
     - The router's abstracts of the ECO stage's database, one with every used
       layer closed and one with every shape, then
       ``flow/lef_obstructions.py`` opens the pin notches, the free M7
       tracks and M9.
     - Nothing.
   * - ``orne_vmu.v``
     - The final netlist with the scan chains stitched, taps, decaps and
       fill cells included, and no supply ports.
     - Copy of the ECO stage's netlist.
     - Nothing.
   * - ``orne_vmu_SS.spef``, ``orne_vmu_TT.spef``, ``orne_vmu_FF.spef``
     - Parasitics of the routed block as sign-off extracted and timed them,
       one file a corner. The kit has one set of extraction rules, so the
       three files are equal.
     - Copies of the sign-off run's ``parasitics/CORNER.spef``.
     - Nothing.
   * - ``orne_vmu_func_CORNER.sdc``, ``orne_vmu_shift_CORNER.sdc``
     - The constraints of each mode as signed off, in ps and fF, one file a
       corner (SS, TT, FF). Port budgets count from the mean clock arrival
       at the registers, which sign-off measured at each corner. Each file
       holds it as a number, added to every input delay and taken off every
       output delay, and sources nothing.
     - ``scripts/handoff_sdc.py`` from ``constraints/`` and the sign-off
       run's report.
     - Nothing.
   * - ``orne_vmu_func_CORNER.lib``, ``orne_vmu_shift_CORNER.lib``
     - One timing model a mode and corner, with clock-to-output, setup and
       hold arcs, clock tree latency and pin loads. Early delays stand in
       the timing groups that carry an ``sdf_cond``. The func models hold
       scan_en, scan_mode and scan_in at 0, so those pins have no arcs
       there. The shift models are timed at 10 ns and carry setup and hold
       on every scan_in and clock to output on every scan_out. Shift holds
       scan_en and scan_mode at 1, but its models leave them free, so that
       they carry their setup and hold for the change between shift and
       capture.
     - ``flow/timing_model.tcl``, one session a mode and corner with only
       that corner's libraries read, on the final database and the corner's
       SPEF above, from the hand-off constraints without
       ``set_driving_cell``.
     - SRAM timing, which rests on typical-only models with a 10% derate at
       every corner.
   * - ``orne_vmu_pins.csv``
     - Every signal pin with its direction, edge, layer, position along the
       edge (um from the die's south-west corner) and order along the edge.
     - ``scripts/pin_order.py`` from the final (ECO stage's) DEF, which the floorplan
       check holds to the pin plan.
     - Nothing.
   * - ``orne_vmu_bumps.csv``
     - One row a bump: name, net, centre and pad size, in um from the die's
       south-west corner.
     - ``scripts/supply_views.py`` from the final DEF's die and the flow's
       bump array.
     - Nothing.
   * - ``orne_vmu_grid.csv``
     - One row a strap pattern: layer, kind, region (the core, or the SRAM
       whose grid it is), direction, nets in order, width, centre of the
       first strap, pitch, step to the second net's strap and the count of
       each net's straps. One row a cut layer gives its vias and cuts.
     - ``scripts/supply_views.py`` from the final DEF's supply wiring. The
       fill patches beside the via stacks are left out.
     - Nothing.

The check fails on any difference between:

- the LEF's pins, the netlist's ports and each Liberty view's pins and
  supply pins, and between the LEF's size and the DEF's die,
- the LEF's pins and the pin order, and the pin order and the fixed pin
  plan, which ``scripts/pin_plan_table.tcl`` writes out as a table from
  ``flow/pin_plan.tcl`` on the final layout,
- each bump row and the array that the DEF's die gives, and each feed point
  that sign-off reads (``signoff/orne_vmu.power.toml``) and a pad of its
  own net,
- the strap centre lines that the grid rows give and those of the DEF, and
  each cut layer's vias and cuts,
- each SPEF and sign-off's, and each SDC and the one that the generator
  makes from the constraints that sign-off read and the arrivals it
  measured.

It also fails where a shift model lacks an arc on a scan pin. The layout
views alone, with their part of the check, need no sign-off run
(``make check-layout-views``).

The router's own extraction (``build/pnr/6_final.spef``), which the views
carried before, reads 55.9 pF over all nets against sign-off's 50.3 pF,
11% more. Made from sign-off's parasitics instead, the func model at SS
moved by -10.5 to +7.7 ps in the first entry of each arc's tables (run V1).

Sign-off itself counts each budget from the register nearest the mean, with
that register's late arrival for setup and its early one for hold. Timed in
a separate timing session with sign-off's parasitics, the hand-off constraints
give port slacks from 11 ps below to 25 ps above those of the signed-off
constraints at SS, and from 6 ps below to 13 ps above at FF, in both modes.
Every port slack stays positive at both corners, the least being 17.8 ps of
hold on the register port inputs at FF in func (run V1).

The block's supply pins are the M9 straps alone, because the supply enters
only from the bump array, which lands on M9. The M8 straps also reach the
die edge, but the abstract leaves them out and obstructs M8, so the node
neither feeds nor joins the block there, which the drop analysis does not
cover. M9 holds nothing but the straps. The 1.2 um gaps between them are
narrower than the kit's spacing to a wide strap on both sides, so no wire
fits there and M9 needs no obstruction.

``make trial-top`` (``trial-top-r11``, ``-1ghz``, ``-r13`` for the other
releases) places the LEF as a macro in a small top, routes every signal pin
to a port at the top's edge, and routes one bus net north to south on each
free M7 track over a 20 um band of the block. It fails on a pin without an
access point, a net not routed to its terminals, any DRC marker, or a bus
that leaves the band or runs 1% longer than its crossing. With a notch of
one pitch the router stopped at an M4 pin with no access point, so the
notch is two pitches. Both global routers sent the buses round the block
even on a good LEF, so the trial gives each bus one straight M7 guide. A
node top should guide or pre-route its buses over the block the same way.

Outline and pins
================

The die is 185.598 x 143.370 um (26,609 um2), with a core of 183.438 x
141.210 um inside a 1.08 um margin. The outline was fixed from the synthesis at
a queue depth of 16 and is frozen with the RTL.

The pins follow a fixed plan, so the order below holds for any later
netlist. Neighbouring pins stand 8 tracks apart (0.384 um), with one pitch
left empty between groups. Every bus is in bit order, bit 0 first, from
north to south on the west and east edges and from west to east on the
south and north. The pin order view gives every pin's position.

.. list-table::
   :header-rows: 1
   :widths: 10 52 8 8 22

   * - Edge
     - Order
     - Pins
     - Layer
     - Span (um)
   * - West
     - req_valid, req_ready, req_store, req_tag, req_base, req_stride,
       req_len; st_valid, st_ready, st_data bits 0 to 127; clk, rst_n;
       st_data bits 128 to 255
     - 294
     - M4
     - 21.372 to 135.804 from the south corner, clk at 71.676
   * - East
     - ld_data bits 64j to 64j+63 facing buffer SRAM j, lane 0 at the top;
       ld_valid, ld_ready, ld_tag, ld_mask, ld_last, ld_error between lanes
       1 and 2
     - 266
     - M4
     - 2.988 to 140.364 from the south corner
   * - South
     - reg_req, reg_ack, reg_write, reg_addr, reg_wdata; cfg_clk,
       cfg_rst_n; reg_rdata
     - 77
     - M5
     - 122.556 to 152.508 from the west corner, under the register block
   * - North
     - scan_in[i], scan_out[i] for chains 0 to 25, west to east; scan_en
       and scan_mode at the middle
     - 54
     - M5
     - 4.236 to 181.356 from the west corner

Slices go into the node in a column, all at the same x and orientation, so
that the free M7 tracks of one slice continue in the next. The die height is
a whole number of rows but not of M4 tracks, so the slice pitch must be a
multiple of 2.16 um, and it must leave a channel between slices for the
register port below and the scan pins above. At a pitch of 151.2 um the
channel is 7.83 um, 163 tracks on each horizontal layer for the 131 pins
that open into it. The M8 and M9 straps end at the die edge, and the node's
grid joins them across the channel. Slices side by side would lose the free
M7 tracks, because the die width is not a multiple of their 0.192 um
period.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Port
     - At the boundary
   * - clk
     - 900 MHz in functional mode, 100 MHz in shift.
   * - cfg_clk
     - 200 MHz in functional mode, asynchronous to clk, 100 MHz in shift.
   * - rst_n
     - Active low, asynchronous, clk domain. Synchronized inside on both
       edges.
   * - cfg_rst_n
     - Active low, asynchronous, cfg_clk domain. Synchronized inside on both
       edges.

Each reset must stay low for at least 8 clk periods and 4 cfg_clk periods,
whichever is longer. Both clocks run continuously, in and out of reset, at
the rates of the mode in use; stopping either clock is not supported. Either
reset may be applied alone. A change of a reset input that reaches its pin at least 300 ps before
an edge of its clock is taken at that edge, and a later one at that edge or
the next. Sign-off holds the path from each reset pin to the first stage of
its synchronizer, with that flop's setup, to 267 ps (the 300 ps less the
33 ps of setup uncertainty) on every release. The first stage samples one
clock insertion (under 400 ps at SS) after the edge at the pin, so a change
that reaches the pin less than 400 ps after an edge may instead be taken at
that edge, and the edges counted from it then come one earlier (orne-vmu
ports and registers, section Resets, Edges).

The block's clock trees start at the clk and cfg_clk pins. The
insertion delay at SS is planned under 400 ps, and the timing views carry the
measured value. The release layout reads 311 to 329 ps at SS on clk, 37 ps
more than the layout of S6, because the tree built on the placement of the
fixed pin plan has a slower first branch and smaller leaf clusters (run
record Clock insertion from S6 to S7). The clock tree of release 1.1 is
frozen and keeps this insertion.

Port timing
===========

Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 28 14 22 12 24

   * - Ports
     - Clock
     - Budget outside
     - Load
     - Driver assumed
   * - req\_, st\_ inputs
     - clk
     - arrive 445 ps after the edge
     -
     - BUFx2_ASAP7_75t_R
   * - req_ready, st_ready
     - clk
     - 445 ps before the edge
     - 5 fF
     -
   * - ld_ready
     - clk
     - arrives 555 ps after the edge
     -
     - BUFx2_ASAP7_75t_R
   * - ld\_ outputs
     - clk
     - 555 ps before the edge
     - 10 fF
     -
   * - reg\_ inputs and outputs
     - cfg_clk
     - 2.5 ns each way
     - 5 fF
     - BUFx2_ASAP7_75t_R
   * - scan\_ (shift mode)
     - clk, cfg_clk
     - 2.5 ns each way on 10 ns
     - 5 fF
     - BUFx2_ASAP7_75t_R

Every output of the request, store and load ports comes from a flop, gated
only by the domain's reset, and every input goes into a flop before it fans
out.

Sign-off counts each port's budget from the register whose clock arrival is
nearest the mean, with its late arrival for setup and its early one for
hold. The worst paths of the release run (S8) are both port paths.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - Worst setup, func at SS
     - Worst hold, func at FF
   * - Start
     - ld_ready, 555 ps after the reference arrival of 324 ps
     - req_stride[3], at the reference arrival of 159 ps
   * - End
     - u_elem_buffer.skid_count[1] (SDFHx1), clock at 274 ps after its edge
     - u_req_port.request_spare_q[10] (SDFHx1), clock at 189 ps
   * - Stages
     - input buffer 27 ps, hold buffer 31 ps, then OR2, INV, OR2, INV,
       NAND2, OA21, full adder and NOR2 228 ps, 288 ps in all with the port's
       wire
     - buffer 13 ps and AND2 31 ps, 47 ps in all with the port's wire
   * - Slack
     - +151.4 ps, after 33 ps uncertainty and 33 ps setup
     - +5.1 ps, after 8 ps uncertainty and 4 ps hold

The setup path is the load port's ready, which decides whether the drain's
skid counter adds or takes one. Its 555 ps budget outside leaves 523 ps
inside, and the capture flop's clock comes 50 ps earlier than the reference
register's. The hold path is a request field into the request port's spare
register, whose clock runs through a clock gate and so arrives 30 ps after
the reference register's. The node must hold the ``req_*`` and ``st_*`` inputs until
the reference arrival after each edge, and this path has 5 ps to spare.

Scan
====

- Modes: func (scan_en = 0, scan_mode = 0) and shift (scan_en = 1,
  scan_mode = 1, both clocks at 10 ns, rst_n and cfg_rst_n held high).
  Outside test the node must hold scan_en, scan_mode and scan_in low, and
  it does not read scan_out. The func constraints still give scan_out half a
  clk period.
- 26 chains, chain i from scan_in[i] to scan_out[i]. Chains 0 to 24 are on
  clk, chain 25 on cfg_clk. No chain mixes clocks, so none has a lockup latch.
  No chain is longer than 700 flops.
- The scan flops have an inverting output, so each chain inverts once per
  flop. The stitched netlist gives each chain's length and so its polarity.
- scan_en also opens every clock gate. scan_mode holds the SRAM enables off
  and takes the reset synchronizers out of the reset path, so the reset pins
  act directly.
- A shift session ends with a reset of both domains: rst_n and cfg_rst_n
  fall while scan_mode is still 1, scan_mode returns to 0 no earlier than
  two edges of each clock later, with scan_en at 0 by then, and both resets
  then stay low for the minimum length. Until that reset the registers and
  every output but scan_out carry no meaning; memory keeps its contents.

Power
=====

VDD and VSS enter only from a bump array at 50 um pitch, centered on the die:
four columns by three rows, alternating in a checkerboard, with a 16 um pad.
Positions are from the die's south-west corner, and the bump view
(``orne_vmu_bumps.csv``) holds the same table.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Row (y, um)
     - x = 17.799
     - x = 67.799
     - x = 117.799
     - x = 167.799
   * - 121.685
     - VDD
     - VSS
     - VDD
     - VSS
   * - 71.685
     - VSS
     - VDD
     - VSS
     - VDD
   * - 21.685
     - VDD
     - VSS
     - VDD
     - VSS

The grid under the bumps is VDD/VSS strap pairs 1.8 um wide every 6 um on
M9 (vertical) and M8 (horizontal), with both nets under every bump row and
column. M6 straps run under the M8 straps, M5 straps reach the rows and the
SRAM supply pins, and M1 and M2 follow the rows. The grid view
(``orne_vmu_grid.csv``) gives every layer's pitch, offset and vias. The node
connects to the block's supply through its bumps onto the M9 straps.

Power figures of the release run (S8) follow. Every figure that includes
the SRAMs is an estimate, because their models carry no power: sign-off
counts their Liberty clock-pin energy and adds 2.0 mW per bank SRAM and
1.5 mW per buffer SRAM.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Peak power, sustained stride-1 load and store mix (test=workload),
       TT, 0.7 V, 900 MHz
     - 55.1 mW, of which 40.8 mW SRAM (estimate)
     - sign-off power check
   * - Leakage at SS (0.63 V, 100 C)
     - 1,592 uW: 174 uW logic, 1,418 uW SRAM (estimate)
     - ``make power-report``
   * - Leakage at TT (0.7 V, 25 C)
     - 1,434 uW: 16 uW logic, 1,418 uW SRAM (estimate)
     - ``make power-report``
   * - Leakage at FF (0.77 V, 0 C)
     - 1,428 uW: 10 uW logic, 1,418 uW SRAM (estimate)
     - ``make power-report``
   * - Static drop at peak power
     - VDD 1.47% (10.3 mV), VSS 1.14% (8.0 mV), estimate
     - sign-off drop analysis

The SRAM views are typical only, so their leakage is the same at every
corner. ``make power-report`` times leakage from the Liberty of each corner
on the final layout, and takes each bump's current from the branches of
sign-off's solved grid that leave the bump's feed points. The currents of
each rail's six bumps add up to the supply current of the peak power,
78.7 mA at 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Bump
     - Net
     - x (um)
     - y (um)
     - Current (mA)
   * - c0_r0
     - VDD
     - 17.799
     - 21.685
     - 10.0
   * - c0_r2
     - VDD
     - 17.799
     - 121.685
     - 10.1
   * - c1_r1
     - VDD
     - 67.799
     - 71.685
     - 11.1
   * - c2_r0
     - VDD
     - 117.799
     - 21.685
     - 12.7
   * - c2_r2
     - VDD
     - 117.799
     - 121.685
     - 15.5
   * - c3_r1
     - VDD
     - 167.799
     - 71.685
     - 19.4
   * - c0_r1
     - VSS
     - 17.799
     - 71.685
     - 8.9
   * - c1_r0
     - VSS
     - 67.799
     - 21.685
     - 15.3
   * - c1_r2
     - VSS
     - 67.799
     - 121.685
     - 15.3
   * - c2_r1
     - VSS
     - 117.799
     - 71.685
     - 10.8
   * - c3_r0
     - VSS
     - 167.799
     - 21.685
     - 13.8
   * - c3_r2
     - VSS
     - 167.799
     - 121.685
     - 14.5

The east bumps carry the most, because the buffer SRAMs and the return path
sit under them. Column c stands at x = 17.799 + 50 c um and row r at
y = 21.685 + 50 r um.

The block takes the whole static IR limit of 3% per rail at 1.25 times peak
power, measured from its bumps. Any drop above the bumps (package and node
grid) comes on top and is not in the block's budget.

Routing over the block
======================

- The block's signals and clocks use M2 to M7. M8 and M9 carry only the
  block's power.
- Every third M7 track, at x = 0.144 + 0.192 k um from the die origin, carries
  nothing of the block, power included. The node top may route its buses on
  these tracks across the block. Every M7 shape of the block beside a free
  track, the grid's via landings included, is one track's 0.032 um wire,
  which the LEF step confirms on every build, so a 0.032 um top wire there
  needs only the plain 0.032 um spacing (see The slot's abstract (release
  1.2.1)).

Rules checked on the release layout
===================================

The rules above were held to the layout of the release run (S8) by that
run's checks.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Rule
     - As found
     - Check
   * - Resets
     - Each reset enters its domain only through its two-flop synchronizer;
       the reset inputs are timed by a maximum delay and have their listed
       crossing scheme. The bench's reset runs (each reset alone in
       mid-traffic, both together, an access in the first cycle after) pass
       on the RTL and on the final netlist, and no control output is
       unknown after reset.
     - sign-off crossings, bench and gatesim; make xcheck
   * - Scan
     - 26 chains, 25 on clk of 656 or 657 flops and one on cfg_clk of 40,
       16,444 flops, all shifting through the final netlist at 100 MHz. No
       chain mixes clocks or ends on a synchronizer.
     - make scan-sim on the final netlist; floorplan check; sign-off
       crossings
   * - Clocks
     - clk: 311 to 329 ps of insertion at SS, 18 ps of skew, SRAM clock
       pins within 9 ps of one another. cfg_clk: 114 to 116 ps, 2 ps of
       skew. Clock slew at the pins at most 26 ps at TT.
     - make clock-report-final; sign-off clocks
   * - Reserved M7 tracks
     - None of the 74,170 M7 shapes lies on a track at x = 0.144 + 0.192 k
       um, and no signal wire lies above M7.
     - floorplan check on the final DEF
   * - Pins
     - All 691 signal pins where the pin plan puts them, neighbours at least
       8 tracks apart.
     - floorplan check; views check

Release 1.1
===========

Release 1.1 adds one bit to the register map, ERROR bit 25 (OVERRUN), as
orne-vmu ports and registers gives it (section Error capture). It is made as
an ECO on the routed release 1.0 layout, so the block is the 1.0 block with
25 cells added and 3 removed beside the error capture, near the register
block on the south edge. Figures below are from run S10, the release run of
1.1, unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - View or property
     - 1.0 against 1.1
     - Note for the node
   * - Ports, pins and pin order
     - Unchanged
     - The pin order views are equal but for their header line.
   * - LEF
     - Unchanged
     - Byte for byte the same file, so the node's floorplan and routing stand.
   * - Bumps and grid description
     - Unchanged
     - Equal but for their header lines.
   * - Outline, placement of every 1.0 cell, clock tree
     - Unchanged
     - Held by sign-off's frozen check against the rebuilt 1.0 layout.
   * - GDS, netlist, SPEF
     - Changed
     - 25 cells added (24 gates and the OVERRUN flop), 3 gates removed, 56
       nets routed again.
   * - Liberty and constraints
     - Changed
     - Arcs move by the patch and the rerouted nets. The mean clock arrivals
       differ by at most 0.1 ps (cfg_clk at SS 104.7 ps for 104.6 ps).
   * - Scan
     - Chain 17 has 657 flops (656 in 1.0)
     - scan_out[17] now shows scan_in[17] inverted. Test patterns of 1.0
       must be regenerated for chain 17; the other 25 chains are unchanged.
   * - Software
     - ERROR bit 25
     - A 1.0 block reads 0 in bit 25.

Timing at the boundary is as in 1.0 within a few picoseconds: func setup
at SS +152.8 ps (1.0: +151.4), hold at FF +5.1 ps (1.0: +5.1), and clk
insertion at SS 328.9 ps maximum with 17.8 ps of skew (1.0: 328.8 and
17.7), so the node's clock balance holds for both releases. Power on the
workload run is 54.5 mW against 55.1 mW, because the 1.1 bench draws its
random data in another order, and leakage is unchanged (1,592, 1,434 and
1,428 uW at SS, TT and FF). The bump currents range from 8.9 to 18.9 mA,
77.9 mA a rail, and the IR drop is 1.43% on VDD and 1.12% on VSS (all
estimates, as below). The 1.1 views are made by ``make views-r11`` into
``build/r11/views`` after ``make signoff-r11``, and checked there by the
same views check.

The 1.0 GHz grade (release 1.2)
===============================

Release 1.2 is the faster bin's block: release 1.1's function with clk at
1.000 ns at SS, built afresh from the 1.1 sources, for the same slot as
release 1.0. cfg_clk stays at 200 MHz and shift at 100 MHz, and the port
budgets are the same external figures (west 445 ps, east 555 ps, south
2.5 ns), counted from the mean clk arrival as before. Figures are from run
S14, the release run of the grade, unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - View or property
     - Release 1.0 against the grade
     - Note for the node
   * - Ports, pin shapes, pin order, outline
     - Unchanged
     - Held by sign-off's frozen check against the rebuilt 1.0 layout and
       by the grade's view comparison.
   * - LEF
     - Same size and PIN sections from release 1.2.1 on; the obstructions
       follow the grade's own routing
     - Release 1.2's first LEF joined to 201 of the 693 pins a wire of the
       block that touched the pin, whose length differed from release
       1.0's. See The slot's abstract (release 1.2.1).
   * - Bumps and grid description
     - Unchanged
     - Equal but for their header lines.
   * - Register map, function, throughput and latency in cycles
     - Those of release 1.1
     - ERROR bit 25 (OVERRUN) as in release 1.1.
   * - GDS, netlist, SPEF
     - New
     - A new implementation: every cell and wire may differ.
   * - Liberty and constraints
     - New, at 1.0 ns
     - One model per mode and corner, each written in a session of its own.
   * - Clock arrival
     - Mean clk arrival 319.1 ps at SS and 190.5 ps at FF (1.0: 321.1 and
       185.1); 333.0 ps max and 23.2 ps skew at SS (1.0: 328.8 and 17.7)
     - The node top balances against release 1.0's mean arrival, so the
       grade takes the same balance within 10 ps.
   * - Scan
     - 26 chains, 656 to 657 flops on clk and 40 on cfg_clk, as in 1.0
     - The chains are stitched anew by location, so their order, and which
       chains show scan_in inverted at scan_out, may differ. Test patterns
       must be generated for the grade.
   * - Power, leakage, bump currents, IR drop
     - 60.7 mW on the workload run (release 1.1: 54.5 mW), with the SRAM
       allowances at the higher access rate (2.23 and 1.67 mW). Leakage
       1,594, 1,434 and 1,428 uW at SS, TT and FF (1.1: 1,592, 1,434 and
       1,428). Bumps 10.0 to 20.9 mA, 86.8 mA a rail (1.1: 8.9 to 18.9 and
       77.9). IR drop VDD 1.59%, VSS 1.23% (1.1: 1.43% and 1.12%).
     - Estimates, as for release 1.0.

The grade's tree comes out about 32 ps faster at SS than release 1.0's on
its own placement, and two SLVT buffers between the clk pin and the tree's
root take up the difference (orne-vmu specification and plan, section
Speed grade: 1.0 GHz (release 1.2)). A buffer's delay falls less from SS to
FF than the shortfall did, so the grade's mean arrival is 2.0 ps earlier
than release 1.0's at SS and 5.4 ps later at FF. A top built for release
1.0 sees the grade's registers clocked within those figures of the balance
it was built for.

The grade's views are made by ``make views-1ghz`` into ``build/1ghz/views``
after ``make signoff-1ghz``, and checked there by the same views check and
by the comparison with release 1.0's layout views.

The slot's abstract (release 1.2.1)
===================================

One LEF serves the slot of releases 1.0, 1.1 and 1.2, so the node top is
routed once. Release 1.2.1 changes only the LEF and the views built from
it. Every DEF and GDS keeps its hash, and no sign-off verdict changes,
since sign-off reads no abstract.

- Each signal pin is its own shape at the die edge, as the frozen pin plan
  draws it. The block's wire inside a pin's notch is obstruction, like the
  rest of the block's metal, except that the wire along the pin's own track
  stays open for 0.048 um past the pin's inner end, where no shape of
  another net fits. Without that opening OpenROAD's pin access found no
  access point on cfg_clk.
- The PIN sections (name, direction, use and shapes) of the three releases
  are therefore equal and are compared as text by the views targets. The
  obstructions may differ.
- M7 is obstructed by one 0.032 um strip on each used track instead of
  merged rectangles. The kit asks 0.072 um from an M7 shape 0.033 um or
  wider, so next to a merged obstruction a 0.032 um top wire needed a
  0.176 um corridor, against the 0.096 um that a free track has. Beside a
  strip it needs the plain 0.032 um on each side, which the corridor gives.
  The step stops if any M7 shape of the block, wire or grid via landing,
  is wider than a track's wire or lies on a free track.
- The trial top found an access point on all 691 pins and routed 104 bus
  nets straight across a 20 um band of the block on the free M7 tracks with
  no DRC marker, on each release's LEF. On the former LEFs the same trial
  gave 208 markers, M7 spacing on both sides of each bus.

A node top already routed to release 1.0's former LEF must be checked
against the new one. That LEF joined the block's wire to 106 pins more
deeply than release 1.2's metal reaches, so a top wire that ends on the
deeper part of such a pin ends on nothing in the 1.2 GDS. A top wire that
ends on each pin's own shape at the die edge is correct for every release.

Release 1.3
===========

Release 1.3 is the next 900 MHz base for release 1.0's slot: release 1.1's
function with the REVISION register, built afresh with spare cells for
later metal-only changes. Figures are from run S16, its release run.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - View or property
     - Release 1.1 against 1.3
     - Note for the node
   * - Ports, pin shapes, pin order, outline
     - Unchanged
     - Held by sign-off's frozen check against the rebuilt 1.0 layout and
       by the view comparison.
   * - LEF
     - Same size and PIN sections; obstructions follow 1.3's routing
     - One LEF serves the slot (release 1.2.1).
   * - Bumps and grid description
     - Unchanged
     - Equal but for their header lines.
   * - Register map
     - REVISION at 0x24 is new: 0x00010300 (MAJOR 1, MINOR 3, METAL 0),
       read-only in the cfg_clk domain, acknowledged at the edge of the
       access like STATUS
     - Earlier releases read 0 there. Software can tell the releases apart
       by it, and a later metal-only change raises METAL.
   * - Function, throughput and latency in cycles
     - Those of release 1.1
     - ERROR bit 25 (OVERRUN) as in release 1.1.
   * - GDS, netlist, SPEF
     - New
     - A new implementation: every cell and wire may differ. The netlist
       holds 3,634 spare cells (names beginning ``spare_``) and the 48
       REVISION tie cells.
   * - Liberty and constraints
     - New, at 900 MHz, with release 1.0's constraints
     - One model per mode and corner, each written in a session of its own.
   * - Clock arrival
     - Mean clk arrival 320.2 ps at SS and 189.2 ps at FF (1.0: 321.1 and
       185.1); 328.2 ps max and 22.3 ps skew at SS
     - The node top balances against release 1.0's mean arrival, and
       release 1.3 takes the same balance within 10 ps.
   * - Scan
     - 26 chains, 664 to 665 flops on clk and 56 on cfg_clk, with the 217
       spare flops in them
     - The chains are stitched anew by location. Test patterns must be
       generated for release 1.3.
   * - Power, leakage, bump currents, IR drop
     - 55.1 mW on the workload run (1.1: 54.5 mW). Leakage 1,612, 1,437
       and 1,429 uW at SS, TT and FF. Bumps 9.2 to 19.0 mA, 78.7 mA a
       rail. IR drop VDD 1.44%, VSS 1.11%
     - Estimates, as for release 1.0. The spares are unconnected gates and
       flops with D tied low, and add only leakage and clock load.

Spare cells stand in 201 islands on a staggered 10 um grid over the
standard-cell rows, each with eight AND4x1, two AND2x2, one NAND2x1, one
INVx1, two BUFx2, one BUFx4, one SDFHx1 on clk, and a TIEHI and a TIELO for
their inputs, plus an SDFHx1 on cfg_clk in the 16 islands near the register
port. Gate inputs are tied to the island's TIELO and outputs are open. The
spare flops are in the scan chains with D tied low, so a metal change that
uses one rewires its D and Q only. A metal-only change on this base must
be timed again in full, since the spare-reach check's hold figures are
estimates.

Release 1.3's views are made by ``make views-r13`` into ``build/r13/views``
after ``make signoff-r13``, checked by the same views check and held to
release 1.0's layout views.

Release 1.3.1
=============

Release 1.3.1 is a metal-only change on release 1.3: the stall counters
saturate at all ones, and REVISION reads 0x00010301. Its base layers and
its masks V5 to M9 are release 1.3's, so a wafer lot of release 1.3 held
before V1 can be finished as release 1.3.1. Figures are from its release
run (see the run table).

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - View or property
     - Release 1.3 against 1.3.1
     - Note for the node
   * - Masks
     - M2, M3, M4, M5 and V1 to V4 differ; M1, V0 and everything from V5
       up, the base layers and the fill are release 1.3's
     - The mask list (``make mask-list-r131``) gives each changed layer
       with its XOR area.
   * - Ports, pin shapes, pin order, outline, LEF
     - Unchanged; LEF PIN sections equal to release 1.0's
     - The slot and the top's routing stay as for release 1.3.
   * - Register map
     - REVISION reads 0x00010301 (METAL 1). The stall counters saturate at
       0xFFFFFFFF and hold there while their stall condition is true; a
       CLEAR of bit 1 or the clk-domain reset still sets them to 0
     - Software reads all ones as "at least that many stall cycles".
       Earlier releases wrap to 0.
   * - Function, throughput and latency
     - Those of release 1.3 otherwise
     - The bench gives release 1.3's figures.
   * - Netlist
     - The same cells in the same places; 49 spares are connected, 275 pins
       moved, 171 nets changed, 49 of them new
     - The remaining 3,585 spares keep their inputs tied and their outputs
       open for a later change.
   * - GDS, SPEF, Liberty and constraints
     - New views of the changed layout, at 900 MHz with release 1.0's
       constraints
     - Setup at SS 1.4 ps below release 1.3's, hold unchanged.
   * - Clock arrival
     - The clock tree is release 1.3's; mean clk arrival 320.3 ps at SS and
       189.2 ps at FF
     - Within 10 ps of release 1.0's, as for release 1.3.
   * - Scan
     - Release 1.3's 26 chains
     - The counters' capture values change, so test patterns must be
       generated again for release 1.3.1.
   * - Power, IR drop
     - 55.1 mW on the workload run, IR drop VDD 1.44%
     - Estimates, as for release 1.3.

The views are made by ``make views-r131`` into ``build/r131/views`` after
``make signoff-r131``, checked by the same views check, and held to
release 1.0's layout views.

Release 2.0
===========

Release 2.0 is a derivative with eight loads in flight, whose element
buffer is four fakeregfile_128x64 SRAMs, on a slot of its own. It is not
a drop-in for releases 1.0 to 1.3.1: the outline, the east pins, the bumps
and the clock arrival all differ, so the node needs a slot drawn for it.
The function is release 1.3.1's with eight slots, and every port's cycle
behavior for one load is unchanged. Figures below are from the release
runs S23 (record) and S24 (release), which gave the same layout, unless a
row names another run or target.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - View or property
     - Release 2.0
     - Note for the node
   * - Outline
     - Die 189.162 x 146.070 um (27,630.9 um2), core 187.002 x 143.910 um
       inside release 1.0's margin of 1.08 um
     - A slot of its own (1.x: die 185.598 x 143.370 um). The slice pitch
       rule of Outline and pins applies with the new die height.
   * - Ports, layers, west, south and north pins
     - The 691 signal pins of release 1.0, with their names, widths, edges
       and layers, 8 tracks apart. West, south and north follow release
       1.0's rules on the larger die.
     - The pin order view gives every position. The node's routing to the
       pins must follow the 2.0 view, not the 1.x one.
   * - East pins
     - Lane j of ld_data (bits 64j to 64j+63) is centred in the j-th of four
       equal bands of the core height, at y = 127.0, 91.0, 55.1 and 19.1 um,
       lane 0 at the top. The ten control pins (ld_valid, ld_ready, ld_tag,
       ld_mask, ld_last, ld_error) sit at mid-edge between lanes 1 and 2.
     - The lanes no longer face a buffer SRAM each (review D1). The rule
       holds for any later 2.0 netlist, and the floorplan check applies it
       to every 2.0 layout.
   * - LEF
     - New, by release 1.2.1's rules: each pin its own shape at the die
       edge with a notch of two pitches, every third M7 track free, VDD and
       VSS as 32 M9 straps each
     - The trial top on the 2.0 LEF found an access point on all 691 pins,
       routed 794 of 794 nets and kept 103 of 103 buses in their band with
       no DRC marker (S20, S21; make trial-top-r20 after S24).
   * - Bumps
     - Four by three at 50 um, centred on the new die, in release 1.0's
       checkerboard with 16 um pads. Columns at x = 19.581 + 50 c um, rows at
       y = 23.035 + 50 r um.
     - Every bump stands 1.782 um east and 1.350 um north of its 1.x
       position. The bump view gives the table.
   * - Power grid
     - Release 1.0's layers, widths and pitches, placed from the new core
       edge
     - The grid view gives every pattern. The node joins the block through
       its bumps onto the M9 straps, as for 1.x.
   * - Clock arrival
     - Mean clk arrival at the registers 271.5 ps at SS and 161.6 ps at FF,
       17.9 ps of skew at SS (1.0: 321.1 and 185.1 ps)
     - Not held to release 1.0's, so no root delay buffers are added. A
       node top that balances its clock for 1.x slices must balance a 2.0
       slice by its own arrival.
   * - Loads accepted with ld_ready low
     - Up to ten (eight slots and the two request skid entries), against six
       in 1.x, before req_ready falls
     - A node that counts loads in flight must allow ten (review D3). The
       bound is given in orne-vmu ports and registers, section Where
       requests meet.
   * - Short loads
     - short_load_rate 4000 (release 1.3.1: 2666 in steady state, over
       the bench's window of 32 loads from the eighth, make
       short-loads-r131; the least over all windows is lower);
       fast and slow stride rates 4000 and 1000, first element in 10 cycles
     - Back-to-back loads of eight elements run at four elements a cycle.
       The figure is defined in orne-vmu ports and registers, section
       Throughput and latency.
   * - Register map
     - REVISION reads 0x00020000 (MAJOR 2, MINOR 0, METAL 0). ERROR bit 25
       and the saturating stall counters as in release 1.3.1
     - Software tells 2.0 from 1.x by MAJOR.
   * - Element buffer
     - Four 128x64 SRAMs and eight loads in flight, where the statement of
       work gives four 64x64 SRAMs and up to four vectors
     - A deliberate departure (review D6). Release 1.3.1 is the latest
       release that meets that line as written.
   * - GDS, netlist, SPEF
     - New: 36,199 cells synthesized, 47,379 placed instances with fill and
       4,031 spare cells in 201 islands, 1.2% SLVT
     - A new implementation on the new floorplan.
   * - Liberty and constraints
     - New, at 900 MHz, from release 2.0's own constraints. Setup at SS
       +175.3 ps, hold at FF +10.8 ps. The buffer read arc is 239.8 ps
       (218 ps x 1.10), with +582.2 ps of slack at worst (make
       buffer-read-r20 after S24).
     - SRAM timing is an estimate. The 2.0 constraints derate
       fakeregfile_128x64 by 10% (review D2).
   * - Scan
     - 26 chains of 17,313 flops: 25 on clk of 690 or 691 flops, one on
       cfg_clk of 51. The longest is 691 of the plan's 700.
     - The chains are stitched anew by location, with the flops of each
       clock gate kept together within a chain's stripe. Test patterns must
       be generated for release 2.0 and were not made.
   * - Power, IR drop
     - 56.2 mW on the workload run, static drop 9.5 mV (1.36%)
     - Estimates, as for release 1.0. Leakage by corner and bump currents
       were not measured for release 2.0.

The views are made by ``make views-r20`` into ``build/r20/views`` after
``make signoff-r20``, and checked there by the same views check against
release 2.0's own supply sources. They are not held to release 1.0's
layout views, since the slot is new.

Release 2.1
===========

Release 2.1 is a drop-in for release 2.0 in the same slot: the function,
ports, pin order, outline, LEF size and pins, bumps and grid are release
2.0's, and only the power and the figures below change. A node built for
2.0 takes a 2.1 slice without any change to its routing or supply. The
figures come from the release runs S26 (record) and S27 (release), which
built the same layout (DEF f73622a685e2), unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - View or property
     - Release 2.1
     - Note for the node
   * - Register map
     - REVISION reads 0x00020100 (MAJOR 2, MINOR 1, METAL 0). Every other
       register as in release 2.0
     - Software tells 2.1 from 2.0 by MINOR.
   * - Power on the workload at TT
     - 52.00 mW (2.0: 56.24 mW): clock network 2.24 (3.28), registers
       4.85 (7.58), combinational logic 4.51 (4.99), macros 40.40 (40.38)
     - Estimates, as for release 2.0 (split by make power-split-only-r21
       on the record run's sign-off folder, W1 for 2.0)
   * - Leakage
     - 1.624 mW at SS, 1.438 mW at TT, 1.431 mW at FF (2.0: 1.656, 1.440
       and 1.431 mW)
     - The SRAM models' leakage (1.418 mW) is the same at every corner.
   * - Bump currents at 1.25 times peak power
     - At 1.25 times the workload's power, 92.9 mA a rail: VDD
       bumps 11.8 to 28.8 mA, VSS bumps 11.7 to 18.6 mA (table below)
     - From sign-off's static drop analysis (make power-report-r21).
       Release 2.0's were not measured.
   * - Clock arrival and skew
     - Mean clk arrival at the registers 273.6 ps at SS and 159.3 ps at FF
       (2.0: 271.5 and 161.6 ps). Skew 34.5 ps at SS and 22.6 ps at FF
       (2.0: 17.9 and 14.3 ps)
     - The node's balance for 2.0 holds within 2.3 ps. The SRAM clock pins
       arrive 2.2 ps before to 14.8 ps after the registers' mean at SS.
   * - Liberty clock figures
     - min and max clock tree path at clk (at 0 input slew, rise) 241.0 and
       294.4 ps at SS, 142.9 and 173.4 ps at FF; minimum period 935.2 ps
       at SS
     - 2.0: 238.9 and 275.4 ps at SS, 143.4 and 167.1 ps at FF, 935.8 ps.
       The later max follows the skew.
   * - Timing
     - Setup at SS +168.1 ps (2.0: +175.3), hold at FF +8.3 ps (2.0:
       +10.8), both modes
     - The Liberty views are new, one corner a session, from the 2.0
       constraints.
   * - LEF
     - SIZE and the 693 PIN sections as release 2.0's. The obstructions
       follow 2.1's own metal in the pin notches and differ
     - The trial top on the 2.1 LEF found an access point on all 691 pins,
       routed 794 of 794 nets and kept 103 of 103 buses in their band with
       no DRC marker (make trial-top-r21). A top routed to release 2.0's
       LEF keeps all 794 nets' wires with no DRC marker against 2.1's
       obstructions (make trial-top-recheck-r21), so a node routed for 2.0
       needs no new routing.
   * - GDS, netlist, SPEF
     - New: 36,370 cells synthesized, 47,354 placed with fill and 4,069
       spare cells in 203 islands (release 2.0's 201 with their cells,
       and two more over the clk reset synchronizer's region), 1.5% SLVT
     - A new implementation on release 2.0's floorplan. Later metal-only
       changes rest on release 2.0's spare plan.
   * - Scan
     - 26 chains of 17,315 flops, 690 or 691 on clk and 51 on cfg_clk,
       ordered by clock gate and nearest first
     - Test patterns must be generated for release 2.1 and were not made.

The bump currents of release 2.1 from the record run's static drop
analysis, at the workload's 52.0 mW (74.3 mA a rail at 0.7 V) and scaled to
1.25 times that power, since the grid is linear:

.. list-table::
   :header-rows: 1

   * - Bump
     - Net
     - x, y (um)
     - At 52.0 mW (mA)
     - At 1.25 times (mA)
   * - c0_r0
     - VDD
     - 19.581, 23.035
     - 9.6
     - 12.0
   * - c0_r2
     - VDD
     - 19.581, 123.035
     - 9.4
     - 11.8
   * - c1_r1
     - VDD
     - 69.581, 73.035
     - 10.4
     - 13.0
   * - c2_r0
     - VDD
     - 119.581, 23.035
     - 9.7
     - 12.2
   * - c2_r2
     - VDD
     - 119.581, 123.035
     - 12.1
     - 15.2
   * - c3_r1
     - VDD
     - 169.581, 73.035
     - 23.0
     - 28.8
   * - c0_r1
     - VSS
     - 19.581, 73.035
     - 9.4
     - 11.7
   * - c1_r0
     - VSS
     - 69.581, 23.035
     - 14.8
     - 18.4
   * - c1_r2
     - VSS
     - 69.581, 123.035
     - 14.8
     - 18.6
   * - c2_r1
     - VSS
     - 119.581, 73.035
     - 11.2
     - 13.9
   * - c3_r0
     - VSS
     - 169.581, 23.035
     - 11.7
     - 14.6
   * - c3_r2
     - VSS
     - 169.581, 123.035
     - 12.5
     - 15.6

VDD bump c3_r1 carries the most, because it is the only VDD bump of the
east column, which lies over the buffer SRAMs and the load port's
registers.

Unchanged from release 2.0: the function and every port's cycle behavior,
the bound of ten loads accepted with ld_ready low, the short-load and
stride rates, the element buffer's departure from the statement of work,
the outline, pins, bumps, grid and supply sources, the spare islands of
release 2.0, and the constraints. The views are made by ``make
views-r21`` into ``build/r21/views`` in the release run and checked there
against release 2.0's LEF text, pin order, bumps, grid and supply sources
(make check-slot-r21).

Estimates
=========

These figures rest on estimates and are marked so wherever they appear:

- Every IR drop figure, since the SRAM models carry no power and sign-off adds
  2.0 mW per bank SRAM and 1.5 mW per buffer SRAM.
- Power, for the same reason.
- SRAM timing. The SRAM views are typical only, and their delays carry a 10%
  derate at every corner in place of SS and FF views.
