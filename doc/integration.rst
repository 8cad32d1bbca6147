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

The Makefile builds every view from a clean checkout and the installed kit.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The routed block merged with the kit's cell and SRAM layouts.
   * - LEF
     - Abstract with the outline, pins, obstructions on M1 to M7 and the
       supply pins on the M9 straps.
   * - Liberty
     - One timing view per corner (SS, TT, FF), each written in a session with
       that corner alone.
   * - Netlist
     - The final Verilog netlist, with the scan chains stitched.
   * - SPEF
     - Extracted parasitics of the routed block, one per corner.
   * - SDC
     - Two modes, func and shift, in ps and fF.
   * - Pin order
     - Every pin with its edge, layer and position, west, east, south, north.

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
     - clk and rst_n at the middle
   * - East
     - ld\_
     - 266
     - M4
     - facing the buffer SRAMs
   * - South
     - reg\_, cfg_clk, cfg_rst_n
     - 77
     - M5
     - under the register block, 114.1 to 145.7 um from the west corner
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
  Outside test the node must hold scan_en, scan_mode and scan_in low.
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
