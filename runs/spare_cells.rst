Spare cells on release 1.0's netlist (SP1 to SP5)
=================================================

The spare-cell setting was tried on release 1.0's netlist before release
1.3's was ready, in a build of its own, with ``make final SPARE_CELLS=1
PNR_THREADS=4`` (SP4 went on through ``make eco``, with sign-off's
parasitics extracted on four jobs). Release 1.0 rebuilt without the setting
keeps its placed DEF hash (0fa10732...), and its route and final stages give
the figures of the release. Slack is func setup at SS and hold at FF, as the
flow reports them.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Islands
     - Spares
     - Share of rows
     - Setup after routing (ps)
     - Hold after routing (ps)
     - Spare-reach check
   * - release 1.0
     - no spares
     - 0
     - 0
     - 0
     - +145.7
     - +7.3
     - fails (no spare)
   * - SP1
     - 33cfd82, 12 um grid
     - 157
     - 3,309 (334.0 um2)
     - 1.88%
     - +68.8
     - +5.2
     - not yet written
   * - SP2
     - 12 um grid, islands on any row point
     - 159
     - 3,193 (327.0 um2)
     - 1.84%
     - +146.4
     - +3.1
     - fails: 5 islands off their centres (7.6, 9.7 and 12.4 um among them)
   * - SP3
     - 12 um grid, row pieces of 4 um or more
     - 152
     - 4,269 (463.5 um2)
     - 2.61%
     - +30.2
     - +6.0
     - not run
   * - SP4
     - 7202a2e, 10 um grid
     - 201
     - 3,634 (372.2 um2)
     - 2.09%
     - +54.9
     - +6.3
     - 9 passed
   * - SP5
     - SP4 with two BUFx12f_SL at the clk root
     - 201
     - 3,634 (372.2 um2)
     - 2.09%
     - +37.5
     - +6.2
     - not run (placement as SP4)

SP2 put islands on the 0.3 um row piece east of the buffer SRAMs, where
the nearest grid point of a site lay, and legalization carried their cells
up to 12.4 um away. Islands now go only on row pieces that hold the
island's 4 um width. That moved the grid points near the stall counters,
and in SP3 only three islands reached the worst point of the u_counters
region, so each island took a third of the sizing case rounded up (14 AND4
instead of 10) and the share rose to 2.61%. At 10 um five islands reach
that point and rounding costs little, so the pitch is 10 um.

SP4
---

Each of the 201 islands holds eight AND4x1, two AND2x2, one NAND2x1, one
INVx1, two BUFx2, one BUFx4, one TIEHI, one TIELO and one SDFHx1 on clk;
the 16 islands that reach the cfg_clk flops hold one SDFHx1 on cfg_clk as
well. The function's starting utilization is 53.1% on the synthesized
cells, with the spares' 2.09% of the rows beside it. The spare flops make
26 chains of 16,661 flops (clk chains of 664 and 665, cfg_clk 56), and the
floorplan check passes on the placed and final DEF. The scan shift
simulation passes on all 26 chains of the final netlist, and the placed
netlist is equivalent to the RTL with the spares in it.

``make check-spares`` on the ECO stage's layout:

.. code-block:: text

   PASS case                 u_counters worst point reaches AND4x1 54 of 40, AND2x2 12 of 8, NAND2x1 7 of 4, INVx1 7 of 4, SDFHx1 clk 6 of 4, BUFx4 7 of 1, TIEHIx1 7 of 1, TIELOx1 7 of 1, BUFx2 14 of 1
   PASS hold/case            estimate: a spare SDFHx1 through one AND2x2 into a counter flop arrives at 45.8 ps against 47.1 ps, so 1 BUFx2; 14 in reach
   PASS hold/sram            estimate: a flop straight into a bank SRAM input arrives at 49.2 ps against 88.0 ps, so 4 BUFx2 (45.8 ps); 4 in reach of the worst input, bank[3].u_sram.u_sram/ce_in
   PASS access               every one of 12944 spare pins has an access point
   9 passed, 0 open, 0 failed

With the most isolated island taken out of a copy of that DEF, the check
fails with ``island 0 at (6.1, 6.1) has 0 of its 18 cells``. An island
removed anywhere else would pass on reach alone, since its neighbours are
10 um away, so the check also holds the layout to the plan of the islands
that placement writes.

The hold estimates are lower bounds of the path delay from the FF Liberty
tables, against 30 ps of skew, which is the tree builder's bound at SS. The
SRAM case has no margin at the worst input (four BUFx2 needed, four in
reach). They are estimates, and a metal-only change must still be timed.

Timing and the clock tree
-------------------------

Setup after routing ranged from +30.2 to +146.4 ps over the four runs
(a trial between SP1 and SP2, with three BUFx2 an island, gave +159.6 ps),
against +145.7 ps without spares. Placement is not the cause: 99% of the
function's cells lie within 0.8 um of their places in release 1.0 (SP1 and
SP4), and placement slack is within 6 ps of it. The worst ends change with
the tree and the repair that follow. In SP1 and SP4 the worst end is the
request head into the address decode, behind a clock gate, and in SP4 the
stall counters' increment follows within 4 ps. SP4's ECO stage ends at
+61.0 ps setup and +5.6 ps hold. Release 1.3 must reach +132.8 ps, so this
spread is the setting's main risk.

The clk tree came out earlier with the spares, not later. The project's
clock report on the final DEF with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Layout
     - Mean clk arrival SS (ps)
     - Skew SS (ps)
     - Mean clk arrival FF (ps)
     - Skew FF (ps)
   * - release 1.0, rebuilt
     - 321.1
     - 17.7
     - 185.1
     - 11.8
   * - SP4
     - 291.3
     - 19.1
     - 167.7
     - 14.5
   * - SP5
     - 319.1
     - 18.2
     - 187.0
     - 13.6

SP4 is 29.8 ps early at SS and 17.4 ps early at FF, outside the 10 ps of
the drop-in rule at both corners. Since its tree is early, the root delay
setting can take it back: SP5 (``CLOCK_ROOT_DELAY="BUFx12f_ASAP7_75t_SL
BUFx12f_ASAP7_75t_SL"``, as the 1.0 GHz grade has it) is 2.0 ps early at SS
and 1.9 ps late at FF. Setup after routing was +37.5 ps there, within the
spread above.

Run time
--------

Spare insertion adds about 5 s to placement (23.6 s against 18.0 s for the
rebuilt release 1.0), and the tree and routing stages took 24.0 and 36.6 s
against 21.1 and 34.8 s. The spare-reach check takes 12 s, of which the
pin-access step is under a second.
