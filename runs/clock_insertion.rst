Clock insertion from S6 to S7 (C1 to C3)
========================================

The clk tree's insertion at SS rose from 292.1 ps in S6 to 328.8 ps in S7,
with skew going from 16.9 to 17.7 ps. Nearly all of it, 36.6 ps, comes
from the fixed pin plan (b4c69d5). The pin plan did not move the clk pin.
It moved the request and store pins, the placer moved the logic behind them,
and the tree builder then built a different tree on that placement. The
new tree has a slower first branch and smaller leaf clusters. The decap
fill and the ECO stage add 0.1 ps, and the tree is the same with and
without them.

Release 1.1 keeps the clock tree of release 1.0 frozen, so it keeps this
insertion. The integrator balances against 311 to 329 ps at SS, as the
integration notes give it.

Runs
----

Each commit was built from a clean clone through the final stage
(``make build/pnr/6_final.odb``). Each layout was then measured with
``scripts/clock_report.tcl``, on the final DEF with the router's SPEF as
``make clock-report-final`` reads it, and on the tree's DEF with placement
estimates. A short Tcl walk of the tree from the clk port listed every tree
cell with its level, master, place, fanout and arrivals at SS. That walk
was a one-off and is not kept in the repository. S7 is represented by the
build of S8, whose DEF equals S7's line for line.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Pin plan
     - Decap fill
     - Threads, wall time
   * - C1
     - 4c70ef7 (S6)
     - no
     - no
     - 8 (that commit has no thread variable), 64 s with synthesis
   * - C2
     - b4c69d5
     - yes
     - no
     - 4, 83 s with synthesis
   * - C3
     - 0c0ec75
     - no
     - yes
     - 4, 124 s with synthesis and the decap simulation
   * - S8
     - acc86a7 (as S7)
     - yes
     - yes
     - 8, from the release run

C2 and C3 ran at the same time. Their common parent, 1d29bd5, adds only the
thread variable to 4c70ef7. C1 reproduces S6's layout as the pin plan
record gives it: 42,872 cells, 8,831.6 um2, and +129.3 ps at SS with
+6.1 ps of hold at FF after the final stage.

Parts of the rise
-----------------

.. list-table::
   :header-rows: 1

   * - Layout
     - clk max at SS (ps)
     - Mean (ps)
     - Skew (ps)
     - Max at FF (ps)
   * - C1 (S6)
     - 292.1
     - 284.2
     - 16.9
     - 173.1
   * - C3, fill alone
     - 292.1
     - 284.3
     - 16.8
     - not run
   * - C2, pin plan alone
     - 328.7
     - 321.1
     - 17.7
     - not run
   * - S8 (S7)
     - 328.8
     - 321.1
     - 17.7
     - 191.8

.. code-block:: text

   C1, 6_final with the router's SPEF, SS
   clock    sinks   count  mean_ps   min_ps   max_ps  skew_ps
   clk      all     16425    284.2    275.2    292.1     16.9
   S8, 7_eco with the router's SPEF, SS
   clk      all     16425    321.1    311.0    328.8     17.7

The parts, on the maximum:

- Pin plan, through the tree built on the new placement: +36.6 ps.
- Decap fill and ECO stage: +0.1 ps.
- clk pin place: none. The pin is on M4 at (0.042, 71.676) um in both
  layouts. Only rst_n moved, by 0.6 um.
- Thread count: none. C1 on eight threads and C3 on four gave the same
  placed and tree DEFs and the same routed SPEF.

The fill does not touch the tree. C3's placed DEF, tree DEF and routed
SPEF are byte for byte C1's, and so are C2's and S8's. The final DEFs of C1
and C3 differ only in component lines of fillers and decap cells, with no
net changed. Extraction of the filled layout gives the clock nets 0.3% more
capacitance (6,205.5 to 6,222.6 fF), which moves the mean by 0.1 ps and the
maximum by nothing. The ECO stage changed nothing in S8 (7_eco equals
6_final).

The tree
--------

Both trees put 8 or 9 cells between the clk pin and a flop, with the 183
clock gates at level 6 or 7. Below is the mean arrival at the output of
each level at SS, routed.

.. list-table::
   :header-rows: 1

   * - Level
     - S6 cells
     - S6 out (ps)
     - S7 cells
     - S7 out (ps)
   * - 1, root
     - 1 BUFx16f
     - 37.1
     - 1 BUFx16f
     - 42.8
   * - 2, first branch
     - 1 BUFx12f, fanout 2
     - 68.5
     - 1 BUFx8, fanout 5
     - 92.5
   * - 3
     - 2
     - 103.4
     - 5, fanout 1 each
     - 130.3
   * - 4
     - 6
     - 138.6
     - 5
     - 167.2
   * - 5
     - 25
     - 174.3
     - 17
     - 204.0
   * - 6, mostly gates
     - 174 (165 gates)
     - 218.7
     - 170 (159 gates)
     - 251.2
   * - 7
     - 200 (18 gates)
     - 251.2
     - 208 (24 gates)
     - 284.3
   * - 8, leaves
     - 827
     - 282.5
     - 1,245
     - 320.0
   * - 9, leaves
     - 4
     - 286.4
     - 54
     - 323.1

The rise in the mean, 36.9 ps, builds up along the tree:

- Root, +5.7 ps. The root buffer stands 13.3 um from the pin instead of
  4.2 um, and its input wire has 1.45 fF instead of 0.47 fF. The clock
  arrives at its input at 14.5 ps instead of 10.7 ps, since the driving
  cell of the constraints sees the longer wire.
- First branch, +18.3 ps. In S6 a BUFx12f 71.7 um from the root drives two
  branches in 25.4 ps. In S7 a BUFx8 92.4 um from the root drives five in
  42.4 ps, and each of the five feeds a single buffer.
- First branch to the clock gate inputs, +7.3 ps (arrival at the gates
  178.2 ps in S6 and 209.5 ps in S7, taken over the gated flops).
- Clock gate input to flop, +5.7 ps (106.3 to 112.0 ps). The leaves are
  smaller and weaker. S6 has 830 leaf buffers, 739 of them BUFx12f, with a
  mean fanout of 19.8. S7 has 1,288, 978 of them BUFx8, with a mean fanout
  of 12.8. 146 of the 183 gated groups got more leaf buffers, with the
  groups' spread 1.2 um smaller on average.

The 2,442 ungated flops rose by 36.3 ps on average. The tree has 1,706 cells in S7
against 1,240 in S6.

The latest sinks moved. In S6 they are flops of bank 0's queue entry 10 at
(60.7, 73.3) um, 59 um from the root. In S7 they are flops of return FIFO 4,
entry 5, at (131.8, 10.1) um in the south-east, 180 um from the root. Their
path runs from the first branch east to (126.4, 68.7) um, then south in two
steps of about 20 um to (125.6, 28.8) um and a leaf buffer beside it, then
through the entry's clock gate and two more buffers.

Cause
-----

The pin plan placed 690 pins elsewhere, and the placer moved the flops by
15.7 um on average and those of the request port by 30.7 um. The sinks as a whole
stayed where they were: the centroid of the flops moved from (89.9, 70.9)
to (89.8, 71.6) um, and that of the clock gates and ungated flops that the
top of the tree serves from (95.7, 63.6) to (96.0, 64.8) um. Neither
``flow/cts.tcl`` nor the clock settings changed between the two commits.
On the new placement the tree builder chose a different top (a five-way
branch behind a BUFx8) and clustered the flops in groups of about 13
instead of about 20. That costs 24.0 ps by the first branch's output and
12.9 ps more below it. The tree builder's reports do not say why it chose
this, so the rise is traced to the new placement and the tree built on it,
and no further.

Already at the tree stage, with placement estimates, the maximum was
318.7 ps on C1 and 366.1 ps on S8's tree DEF.

Not run or not checked
----------------------

- No tree settings were tried, since the 1.1 tree is frozen. Whether fixed
  clustering would win the time back is not known.
- Sign-off was not run on C1 to C3. Their figures are the flow's and the
  clock report's.
- FF was measured on C1 and S8 only.
- Every figure uses the router's extraction, as the clock report does.
  Sign-off's own extraction gives smaller arrivals (a mean of 261.7 ps at
  SS for the S6 layout in run V1).
- Clock reports of 292.7 ps in older build folders belong to S5's layout
  (39ee0d0, sign-off setup +140.6 ps). S6's layout reads 292.1 ps, which
  the release record rounds to 292.
