1.0 GHz grade flow runs (F1 to F5)
==================================

The grade is the 1.1 sources built by the release 1.0 flow scripts at a
1.0 ns clk, in build/1ghz, with the grade's constraints for both modes.
Every run below went from synthesis (or from the stage named) through the
ECO stage at eight threads, in the working checkout, and was judged at the
clock tree stage and on global routes before the rest ran. Slack is func
setup at SS and hold at FF; the ECO stage's figures are on sign-off's own
extraction of the final layout. The clock figures are the project's clock
report on the extracted layout, against the rebuilt release 1.0 layout's
321.1 ps at SS and 185.1 ps at FF.

F1: the grade with release 1.0's settings
-----------------------------------------

Synthesis at 1.0 ns gave 34,053 cells and 12,477 um2 (with macros), within
11 um2 of release 1.0's netlist, and a worst slack of -51.8 ps on ideal
clocks, all in the address decode from the generator's current request.
Placement, repair and routing closed it: +59.0 ps after placement, +21.7 ps
after the tree, +31.8 ps after routing and +34.3 ps on sign-off's
extraction, with hold at +6.5 ps, no overflow and no router violation. The
ECO stage found nothing to repair.

The clock tree missed the drop-in rule:

.. code-block:: text

   clk      all     16426    289.3    280.2    303.0     22.8     (SS)
   clk      all     16426    170.2    164.2    176.5     12.3     (FF)

That is 31.8 ps short of release 1.0 at SS and 14.9 ps short at FF. The tree
builder made a faster first branch on the grade's placement. Release 1.0's
own tree is slower than the builder's usual result for this block (runs C1
to C3), and the node balances against it, so the grade must match it rather
than the other way round.

F2 to F5: root delay and threshold swap
---------------------------------------

A delay at the tree's root moves every sink alike and leaves skew and the
tree's structure as they are, so the shortfall is taken there (flow setting
CLOCK_ROOT_DELAY, none in release 1.0). The placement estimates after the
tree stage track the extracted figures within about 3 ps, so each choice
was judged there first.

The threshold swap (flow setting VT_SWAP_SLACK, none in release 1.0) moves
the cells on every setup path within the given slack at SS one threshold
down after each setup repair, in the tree stage and on global routes, before
hold repair. F3 and F4 compare a wall of 60 ps with one of 100 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Root delay
     - Swap wall
     - Swapped (tree stage, routing)
     - Setup, routed / sign-off extraction
     - Hold (FF)
     - clk mean SS / FF
   * - F1
     - none
     - none
     - none
     - +31.8 / +34.3 ps
     - +6.5 ps
     - 289.3 / 170.2 ps (-31.8 / -14.9)
   * - F2
     - 2 x BUFx12f LVT
     - none
     - none
     - +15.8 after the tree, not routed
     - +6.8 ps
     - 360.4 / 217.0 ps estimated (1.0: 355.7 / 208.6)
   * - F3
     - 2 x BUFx12f LVT
     - 60 ps
     - 199 and 9 cells
     - +46.2 ps / not extracted
     - +6.2 ps
     - not extracted
   * - F4
     - 2 x BUFx12f LVT
     - 100 ps
     - 1,112 and 632 cells
     - +48.5 / +50.4 ps
     - +5.9 ps
     - 328.5 / 194.5 ps (+7.4 / +9.4)
   * - F5
     - 2 x BUFx12f SLVT
     - 100 ps
     - 882 and 269 cells
     - +36.8 / +39.4 ps
     - +6.1 ps
     - 319.1 / 190.5 ps (-2.0 / +5.4)

F4 met the rule with 0.6 ps to spare at FF. A buffer's delay at FF is about
0.7 of its delay at SS, while the shortfall's ratio is 0.47, so no chain of
buffers can match both corners. Three more chains were tried after the tree
stage only, at three threads (one SLVT BUFx12f, LVT and SLVT BUFx12f, SLVT
BUFx6f and BUFx12f). All gave an FF to SS ratio between 0.67 and 0.77. The
pair of SLVT BUFx12f leaves the smallest deviation at the worse corner
(F5: -2.0 ps at SS, +5.4 ps at FF), and the grade keeps it.

The swap's wall of 100 ps is a tenth of the period. It gained 2.3 ps over
60 ps on global routes (F3 against F4), and moved more of the ends near the
wall, not only the worst. SLVT stays under 1% of the cells, against the 25%
limit, and the starting utilization is unchanged by it (the kit's thresholds
share each footprint).

F5 kept less setup than F4 (+39.4 against +50.4 ps): the root delay changed
the tree's timing enough for repair to take other choices, and the worst
end is now the path that the plan names, ld_ready into the skid entry's
clock gate, with two hold buffers on the shared input net ahead of the
branch to the gate:

.. code-block:: text

   555.0  881.9 v input external delay
    17.9  904.4 v input2805/Y (BUFx6f_ASAP7_75t_SL)
    21.9  926.3 v hold4629/Y (BUFx2_ASAP7_75t_L)
    22.7  949.0 v hold4630/Y (BUFx2_ASAP7_75t_L)
   ...
  1043.6          u_elem_buffer.g_skid[1].u_entry_gate.u_icg/ENA
   -61.2 1082.9   library setup time
           39.4   slack (MET)

The hold buffers serve the branches of ld_ready into flops clocked late on
the same edge. That path meets its limit with +39.4 ps and was left as it is.

F5 on its own layout
--------------------

Repair sized the synthesized cells up and down about evenly and added
buffers, so the starting utilization stayed at 53.1% through every stage,
against 53 +- 2 and release 1.0's 53.1%.

.. code-block:: text

   PASS utilization   53.1% starting (7913 um2 of synthesized cells, 5852 um2 of macros, core 25903 um2);
                      56.9% with the 9522 cells placement added; target 53 +- 2
   PASS share         0.9% SLVT (388 of 43154 instances; LVT 2551, RVT 40215); at most 25%

   Starting utilization after each sizing round (floorplan check on each stage's DEF)
   3_place   53.1% (7914 um2 of synthesized cells); 54.2% with the 3515 cells placement added
   4_cts     53.1% (7912 um2); 56.5% with 8496 cells added
   6_final   53.1% (7913 um2); 56.9% with 9522 cells added
   7_eco     53.1% (7913 um2); 56.9% with 9522 cells added

   Hold (worst, func)        SS       TT       FF
   after the tree stage      +32.0    +11.7    +2.3 ps (placement estimates)
   final layout              +34.0    +16.5    +6.5 ps (the flow's extraction)

Sign-off on the F5 layout (``signoff run ... --only timing,frozen,goals``)
passed slack, electrical, parasitics, corners, crossings and frozen (ports,
pins, pin order and outline against the rebuilt release 1.0 DEF). The whole
run of the grade is recorded in the release record.
