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

``make views`` writes the hand-off views into ``build/views`` from the ECO
stage's layout, and runs the flow first where the layout is out of date. It
ends with ``scripts/check_views.py``, which fails on any difference between the
LEF's pins, the netlist's ports and each Liberty view's pins (names and
directions), between the LEF's size and the DEF's die, and between the LEF's
pins and the pin order.

.. list-table::
   :header-rows: 1
   :widths: 16 34 28 22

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
       north), and VDD and VSS as the 61 M9 straps. M1 to M8 are obstructed
       over the die, with a notch of two pitches around each signal pin, in
       which the block's own wires stay obstructed or, where they touch the
       pin, join it. M7 stays open in a 0.096 um corridor along every third
       track.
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
   * - ``orne_vmu.spef``
     - Parasitics of the routed block, for all three corners, since the kit
       has one set of extraction rules.
     - Copy of the ECO stage's extraction.
     - Its total capacitance reads about 11% above sign-off's own
       extraction of the same layout.
   * - ``orne_vmu_func.sdc``, ``orne_vmu_shift.sdc``
     - The constraints of both modes as signed off, in ps and fF. They
       source the sign-off command's SDC helper for the mean clock arrival.
     - Copies of ``constraints/``.
     - Nothing.
   * - ``orne_vmu_SS.lib``, ``orne_vmu_TT.lib``, ``orne_vmu_FF.lib``
     - One timing model per corner in functional mode, with clock-to-output,
       setup and hold arcs, clock tree latency and pin loads. Early delays
       stand in the timing groups that carry an ``sdf_cond``.
     - ``flow/timing_model.tcl``, one session per corner with only that
       corner's libraries read, on the ECO stage's database and SPEF, from the
       functional constraints without ``set_driving_cell``.
     - SRAM timing, which rests on typical-only models with a 10% derate at
       every corner. The scan outputs have arcs, since func times them over
       half a clk period. The shift mode has no model.
   * - ``orne_vmu_pins.csv``
     - Every signal pin with its direction, edge, layer, position along the
       edge (um from the die's south-west corner) and order along the edge.
     - ``scripts/pin_order.py`` from the ECO stage's DEF.
     - Nothing.

The block's supply pins are the M9 straps alone, because the supply enters
only from the bump array, which lands on M9. The M8 straps also reach the
die edge, but the abstract leaves them out and obstructs M8, so the node
neither feeds nor joins the block there, which the drop analysis does not
cover. M9 holds nothing but the straps. The 1.2 um gaps between them are
narrower than the kit's spacing to a wide strap on both sides, so no wire
fits there and M9 needs no obstruction.

We read the LEF into OpenROAD under a trial top, which found an access point
on every pin and routed all 691 pins to the top's edges with no DRC marker.
With a notch of one pitch it stopped at an M4 pin with no access point. No
net of the trial crossed the block, so the free M7 tracks were not routed.

The shift mode has no timing model. It is timed at the block only.

Outline and pins
================

The die is 185.598 x 143.370 um (26,609 um2), with a core of 183.438 x
141.210 um inside a 1.08 um margin. The outline was fixed from the synthesis at
a queue depth of 16 and is frozen with the RTL. The pin order view gives every
pin's position.

.. list-table::
   :header-rows: 1
   :widths: 12 50 10 10 18

   * - Edge
     - Ports
     - Pins
     - Layer
     - Placement
   * - West
     - req\_, st\_, clk, rst_n
     - 294
     - M4
     - 17.6 to 129.4 um from the south corner, clk and rst_n at the middle
   * - East
     - ld\_
     - 266
     - M4
     - 0.7 to 123.2 um from the south corner, facing the buffer SRAMs
   * - South
     - reg\_, cfg_clk, cfg_rst_n
     - 77
     - M5
     - under the register block, 114.4 to 145.5 um from the west corner
   * - North
     - scan_in, scan_out, scan_en, scan_mode
     - 54
     - M5
     - one chain's pair every 7.06 um, the enables at the middle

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
whichever is longer, with both clocks running. Either reset may be applied
alone. A change of a reset input that reaches its pin at least 300 ps before
an edge of its clock is taken at that edge, and a later one at that edge or
the next. The block's clock trees start at the clk and cfg_clk pins. The
insertion delay at SS is planned under 400 ps, and the timing views carry the
measured value.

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

Power
=====

VDD and VSS enter only from a bump array at 50 um pitch, centered on the die:
four columns by three rows, alternating in a checkerboard, with a 16 um pad.
Positions are from the die's south-west corner.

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
SRAM supply pins, and M1 and M2 follow the rows. The node connects to the
block's supply through its bumps onto the M9 straps.

The block takes the whole static IR limit of 3% per rail at 1.25 times peak
power, measured from its bumps. Any drop above the bumps (package and node
grid) comes on top and is not in the block's budget.

Routing over the block
======================

- The block's signals and clocks use M2 to M7. M8 and M9 carry only the
  block's power.
- Every third M7 track, at x = 0.144 + 0.192 k um from the die origin, carries
  nothing of the block, power included. The node top may route its buses on
  these tracks across the block.

Estimates
=========

These figures rest on estimates and are marked so wherever they appear:

- Every IR drop figure, since the SRAM models carry no power and sign-off adds
  2.0 mW per bank SRAM and 1.5 mW per buffer SRAM.
- Power, for the same reason.
- SRAM timing. The SRAM views are typical only, and their delays carry a 10%
  derate at every corner in place of SS and FF views.
