Release 2.1 closure: clock arrival, skew and faults
===================================================

The first full pass S25 missed release 2.0's clock arrival window at SS
(283.6 ps against 271.5 ps, +12.0) and failed three planted faults, two of
them only because their own check failed without the fault. Trial A1 then
signed off the 2.1 tree without root delay at 262.1 ps (SS) and 151.2 ps
(FF). This record covers the pick of the root delay, the skew, and the
fault added for the spare island over the clk reset synchronizer. Every
arrival below is sign-off's mean clk arrival at the registers (``signoff
run signoff/orne_vmu_r21.toml --only clocks -j 4``) on the candidate's own
layout, built by ``make eco-r21 R21_OPTIONS=...`` from the committed
synthesis and placement inputs.

The aim was at least 5 ps inside release 2.0's 10 ps window at both
corners: 266.5 to 276.5 ps at SS and 156.6 to 166.6 ps at FF.

Root delay
----------

The first candidates gave the tree builder a faster root and kept the
SLVT BUFx3 of root delay. Each root cell changed the whole tree, not only
its first stage. R21-1 and R21-2, with a BUFx8 SLVT root, came out 15 ps
later at SS than A1's tree under the same delay (275.6 ps, below), with one
more buffer level to the registers, and R21-3, with a BUFx6f SLVT root,
built another tree of A1's depth that read 1.0 ps later at SS and 3.6 ps
later at FF. Three more roots (BUFx6f LVT, BUFx4f SLVT, BUFx12f LVT) read
288 to 312 ps of latency at the tree stage, later than R21-3's 270 to 293
ps, and were stopped there.

The root delay itself, inserted after the tree, adds far less than S25
suggested. S25 and A1 differ by more than the delay buffer: the spare
island fix of 3bc7a97 moved cells, and S25's tree was another tree. On
A1's tree the SLVT BUFx3 adds 13.5 ps at SS and 8.3 ps at FF (the timing
session below), which puts the arrival at 275.6 ps, 0.9 ps inside the aim
at SS.

So the tree is kept as the builder makes it with the BUFx8 root, and the
two cells above it are chosen once it is built. The flow's new setting
CLOCK_ROOT_CELL gives the root its cell after the tree (default: the
builder's own, so that earlier releases build as before). To pick the
pair, the root and delay cells of R21-4's routed layout were swapped in a
timing session on sign-off's own parasitics and the mean arrival read as
sign-off reads it (the middle of the late and early arrival, which cancels
the OCV derates). That session put R21-4's own arrival at 263.04 and 154.67
ps (sign-off 263.0 and 154.7) and foretold R21-5 at 266.41 and 156.29 ps
(sign-off 266.4 and 156.4). Of 25 pairs, an SLVT BUFx2 of delay under a
BUFx12 LVT root left the most margin: 273.8 ps at SS and 159.4 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 14 10 20

   * - Run
     - Root given to the builder, cells after the tree
     - SS (ps)
     - FF (ps)
     - Skew (ps)
     - Verdict
   * - S25
     - BUFx8 LVT; SLVT BUFx3 delay (before 3bc7a97)
     - 283.6
     - 166.1
     - 27.8
     - SS 12.0 over 2.0
   * - A1
     - BUFx8 LVT; none
     - 262.1
     - 151.2
     - 34.4
     - FF 0.4 under the window
   * - R21-1
     - BUFx8 SLVT; SLVT BUFx3 delay
     - 291.0
     - 171.6
     - 31.9
     - late
   * - R21-2
     - BUFx8 SLVT; SLVT BUFx2 delay
     - 291.4
     - 171.6
     - 30.5
     - late
   * - R21-3
     - BUFx6f SLVT; SLVT BUFx3 delay
     - 276.6
     - 163.1
     - 24.6
     - SS 0.1 past the aim
   * - R21-4
     - BUFx8 LVT; SLVT BUFx3 delay, root to BUFx12f SLVT
     - 263.0
     - 154.7
     - 34.4
     - early
   * - R21-5
     - BUFx8 LVT; SLVT BUFx3 delay, root to BUFx10 SLVT
     - 266.4
     - 156.4
     - 34.2
     - early
   * - R21-6
     - BUFx8 LVT; SLVT BUFx2 delay, root to BUFx12 LVT
     - 273.6
     - 159.3
     - 34.5
     - chosen

The record run S26 built R21-6's layout and its own check held it to
release 2.0's arrival (``make check-arrival-r21``)::

  figure                              2.0 ps        ps   diff_ps
  clock_arrival_clk_func_SS_ns         271.5     273.6      +2.0
  clock_arrival_clk_func_FF_ns         161.6     159.3      -2.3
  PASS mean clk arrival within 10 ps of release 2.0's at SS and FF (build/signoff/orne_vmu_r21/report.json)

R21-3 was built at 4 and at 7 threads and gave the same DEF (6c3749f65d4d),
as R21-6 and the record run S26 did (f73622a685e2), so the trials at 4
threads stand for the whole runs at 7.

Skew
----

Skew at SS rose from 17.9 ps in release 2.0 (S24) to 27.8 ps in S25 and
34.4 ps on A1's tree, which R21-6 keeps. ``scripts/clock_sink_groups.py``
splits sign-off's sinks by what lies between them and the clk port: no
clock gate, one of release 2.0's 168 gates that clock flops, or one of the
60 gates that release 2.1 adds. Arrivals at SS in ps:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Ungated (sinks, mean, range)
     - Behind 2.0's gates
     - Behind new gates
   * - S24 (2.0)
     - 3,139, 271.1, 264.8 to 276.4
     - 14,129, 271.6, 264.9 to 282.7
     - none
   * - S25
     - 889, 279.0, 273.6 to 282.6
     - 14,129, 283.6, 274.5 to 296.6
     - 2,250, 285.3, 276.6 to 301.5
   * - A1
     - 891, 254.6, 244.7 to 269.2
     - 14,129, 262.5, 253.5 to 274.6
     - 2,250, 262.5, 254.9 to 279.1
   * - R21-7 (balanced)
     - 891, 287.7, 283.6 to 291.1
     - 14,129, 288.9, 283.9 to 294.8
     - 2,250, 289.6, 282.8 to 296.2

The late ends sit behind the small new gates: the queue tails (16 flops
each) and the receive FIFO pointers (7 flops each), 13 to 17 ps after the
mean on A1. The early ends are the 891 flops left ungated, 8 ps before
the mean on average, where release 2.0's 3,139 ungated flops sat on it.
The tree builder reports its skew against the limit that the flow gives
it (CTS-0912: "The tree of clk has a skew of 27.6 ps ... That passes
-max_skew"), and the limit is 30 ps (CLOCK_MAX_SKEW). It balances a gated
branch only as far as that limit asks.

Trial R21-7 built the same layout with a limit of 15 ps (R21-1's roots,
``CLOCK_MAX_SKEW=15``). The tree builder then reported 14.6 ps, and
sign-off read 13.4 ps of skew and 6.5 ps of port skew, against 31.9 and
17.1 ps for R21-1:

.. list-table::
   :header-rows: 1

   * - Figure
     - R21-1 (limit 30 ps)
     - R21-7 (limit 15 ps)
   * - Skew, port skew at SS (sign-off)
     - 31.9, 17.1 ps
     - 13.4, 6.5 ps
   * - Clock wire at the tree stage
     - 43,981 um
     - 47,201 um
   * - Hold buffers (tree, routing stages)
     - 1,704 + 892
     - 1,383 + 760
   * - Clock network, tree stage estimate at TT
     - 2.606 mW
     - 2.984 mW
   * - Hold buffers, tree stage estimate at TT
     - 0.252 mW
     - 0.205 mW
   * - Total, tree stage estimate at TT
     - 55.020 mW
     - 55.351 mW
   * - Cell area after the ECO
     - 8,996.9 um2
     - 9,059.8 um2

The balanced tree returns 0.05 mW of hold buffers and costs 0.38 mW of
clock network, so it costs more than it returns, and the skew stays. The
2.1 tree keeps the limit of 30 ps. Its skew lies under the project's own
40 ps bound, port skew under sign-off's 55.6 ps, and hold closes at every
corner (below). Release 2.1 is not held to release 2.0's skew.

SRAM clock pins are not among sign-off's clock sinks.
``scripts/sram_clock_arrival.tcl`` reads them on sign-off's parasitics
of the record run S26, against the registers' mean of 273.6 ps (SS) and
159.3 ps (FF), which equals sign-off's. The bank SRAMs' clock pins arrive
4.4 to 11.0 ps after the mean at SS (0.2 before to 8.3 after at FF), and
the buffer SRAMs' read and write clocks 2.2 ps before to 14.8 ps after it
(1.2 before to 9.5 after at FF). All lie inside the registers' own range
(256.4 to 290.9 ps at SS), so the SRAMs are neither the early nor the
late end of the tree.

On S26 the groups at SS read: ungated 891 sinks, mean 265.9 ps, 256.4 to
281.0; behind release 2.0's gates 274.0 ps, 264.9 to 286.3; behind the
new gates 274.1 ps, 266.9 to 290.9, with the queue tails of banks 3 and 5
latest (290.6 and 289.2 ps). Skew is 34.5 ps at SS and 22.6 ps at FF.

Faults
------

S25's fault check failed three items. spare_island_removed and
clock_root_delay_added failed because their own checks (check-spares and
check-arrival) failed without the fault. The spare check passes since
3bc7a97, and the arrival check with R21-6's tree. revision_input_on_old_tie
left the configuration in 3bc7a97, since the 2.1 netlist has no such gate.

The island that 3bc7a97 adds over the clk reset synchronizer's region got
a fault of its own, spare_region_island_removed: the islands that the
layout adds after release 2.0's plan are taken out of the final DEF, and
``make check-spares-r21`` must fail. On a trial layout it removed islands
201 and 202 (19 cells each) and the check failed with::

  FAIL regions              1 unit regions have no island over them: u_clk_reset_sync

and passed again on the intact DEF.
