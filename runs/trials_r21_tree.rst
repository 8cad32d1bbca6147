Clock tree trials for release 2.1 (K0 to K9)
============================================

Release 2.0 builds its clk tree from BUFx8, BUFx12 and BUFx12f LVT
buffers with a BUFx16f root. The tree builder uses the root buffer for the
root of every gated branch as well, so 149 of the 183 clk clock gates
(ICGx1) drive a BUFx16f, which then drives four to six leaf buffers. The
leaves aim at the libraries' slew pace of 37.3 ps at SS and drive 19 sinks
each on average. Sign-off allows 60 ps of clock-pin slew at TT, and release
2.0's tree reached 31.3 ps there (K0). Both the gated roots and the leaves
are over-driven for their loads.

We tried four changes on the release 2.1 placement:

- A BUFx8 root buffer (``CLOCK_ROOT_BUFFER``), which also becomes the
  buffer behind each clock gate.
- A leaf slew aim of 45 or 55 ps at SS (``CLOCK_LEAF_SLEW``), so that a
  leaf can drive more flops.
- Smaller buffers in the list (``CLOCK_BUFFERS``), BUFx6f alone or BUFx4f
  and BUFx6f together.
- Each clock gate moved to the median of its sinks before the tree
  (``CLOCK_GATE_PLACEMENT=median``).

The first three pay. The gate move does not, and we recommend against it.

Runs
----

K0 is ``make eco-r21 PNR_THREADS=3`` at commit 0e487c4 with the flow
changes of this record in place and unset, so it is release 2.1's build
with release 2.0's tree settings. K1 to K9 start from K0's placed database
(``build/r21/pnr/3_place.odb``), so they share its placement and its setup
of +194.4 ps at SS. Each runs the tree stage, and the routed trials also
routing and the final stage, with the stage scripts run directly on one to
three threads in a folder of its own under ``build/r21/pnr``. The settings
are those of ``tools/r21.mk`` plus the trial's own. Through make the same
settings go in ``R21_OPTIONS``, which no trial used. The ECO stage was run
for K0 alone.

The routed trials were judged by sign-off's clock check on the final
layout::

  signoff run signoff/orne_vmu_r21.toml --only clocks -D layout=KN/6_final -j 2 --out build/so_clocks_KN

K0 used ``-D layout=6_final``. Each run took 19 minutes.

The tree figures come from ``scripts/clock_tree_power.tcl`` (OpenROAD, at
TT). It walks the clk network from the port and counts the tree cells by
master. It also sums the capacitance of the ungated nets and of the nets
behind a clock gate, and reports the power groups. The tree stage's DEF
with placement estimates was measured for every trial. K0's final layout
was also measured with sign-off's TT parasitics. The power is an estimate
with the timer's default activities, under which every clock net switches
at the full clock rate. Gated branches switch far less on the workload, so
the clock group here is an upper bound, 8.87 mW for K0 against the 3.28 mW
that sign-off gives release 2.0 on the workload. Only the change between
trials is meant. ``make power-estimate-r21`` was not on main during these
trials, so no workload figure was taken.

Trials
------

.. list-table:: Settings
   :header-rows: 1

   * - Trial
     - Buffers
     - Root
     - Leaf slew aim (ps at SS)
     - Root delay
     - Gates moved
     - Stages run
   * - K0
     - x8, x12, x12f
     - x16f
     - 37.3 (libraries)
     - none
     - no
     - through ECO
   * - K1
     - x4f, x6f, x8, x12, x12f
     - x16f
     - 37.3, clusters of 32
     - none
     - yes
     - tree
   * - K2
     - x8, x12, x12f
     - x16f
     - 37.3
     - none
     - yes
     - tree
   * - K3
     - x8, x12, x12f
     - x8
     - 37.3
     - none
     - no
     - tree
   * - K4
     - x8, x12, x12f
     - x8
     - 55
     - none
     - no
     - tree
   * - K5
     - x8, x12, x12f
     - x8
     - 45
     - none
     - no
     - tree
   * - K6
     - x8, x12, x12f
     - x8
     - 45
     - BUFx3 LVT
     - no
     - through final
   * - K7
     - x6f, x8, x12, x12f
     - x8
     - 45
     - none
     - no
     - tree
   * - K8
     - x6f, x8, x12, x12f
     - x8
     - 45
     - BUFx3 LVT
     - no
     - through final
   * - K9
     - x6f, x8, x12, x12f
     - x8
     - 45
     - BUFx3 SLVT
     - no
     - through final

All buffers are LVT. K1 also passes ``-sink_clustering_size 32`` through
``CLOCK_TREE_OPTIONS``.

.. list-table:: The tree stage (placement estimates, TT for cells and power, SS for the tree)
   :header-rows: 1

   * - Trial
     - Tree cells (x6f / x8 / x12 / x12f / x16f / gates)
     - Tree area (um2)
     - Ungated / gated net capacitance (pF)
     - Clock group (mW)
     - Latency, skew (ps)
     - Setup after tree (ps)
     - Hold at FF (ps)
     - Hold cells added
   * - K0
     - 0 / 801 / 23 / 146 / 150 / 183
     - 280.0
     - 3.359 / 14.641
     - 9.39
     - 269.2 to 286.7, 17.5
     - +159.0
     - +5.0
     - 1,372
   * - K2
     - 0 / 92 / 18 / 862 / 150 / 183
     - 342.7
     - 3.492 / 15.699
     - 10.69
     - 278.4 to 290.3, 11.9
     - +105.6
     - +7.8
     - 1,455
   * - K3
     - 0 / 1,045 / 35 / 92 / 0 / 183
     - 263.2
     - 3.428 / 14.372
     - 9.10
     - 264.9 to 279.6, 14.7
     - +167.1
     - +8.7
     - 1,154
   * - K4
     - 0 / 949 / 16 / 23 / 0 / 183
     - 223.8
     - 3.230 / 14.071
     - 8.25
     - 249.7 to 285.5, 35.8
     - +159.1
     - +8.3
     - 1,620
   * - K5
     - 0 / 942 / 44 / 48 / 0 / 183
     - 235.7
     - 3.302 / 14.119
     - 8.56
     - 254.9 to 281.4, 26.5
     - +164.8
     - +7.8
     - 1,358
   * - K7
     - 742 / 200 / 19 / 100 / 0 / 183
     - 221.9
     - 3.383 / 14.416
     - 8.39
     - 262.6 to 278.7, 16.2
     - +174.6
     - +6.4
     - 1,214

Latency and skew are the tree builder's own report at SS. Hold cells are
those of the tree stage's repair. K1 built 1,369 buffers with a latency of
325.3 to 335.7 ps and +132.1 ps of setup, and was not measured further. K6
builds the same tree as K5, and K8 and K9 the same as K7, with the root
delay added after the tree.

.. list-table:: Routed trials (sign-off's clock check; setup and hold from the flow's final stage)
   :header-rows: 1

   * - Run
     - Mean clk arrival SS / FF (ps)
     - Skew (ps)
     - Clock-pin slew at TT (ps)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold cells, tree and routing
     - Cells, area (um2)
   * - Release 2.0 (S24)
     - 271.5 / 161.6
     - 17.9
     - not read
     - +175.3
     - +10.8
     - not read
     - not read
   * - K0
     - 258.5 / 151.4
     - 15.2
     - 31.3
     - +155.2
     - +9.7
     - 1,372 and 848
     - 43,037, 9,022.7
   * - K6
     - 269.3 / 157.8
     - 25.2
     - 30.6
     - +198.7
     - +10.5
     - 1,376 and 693
     - 42,905, 8,973.3
   * - K8
     - 266.9 / 154.8
     - 18.7
     - 32.8
     - +166.8
     - +10.8
     - 1,226 and 661
     - 42,750, 8,953.8
   * - K9
     - 264.8 / 154.4
     - not read
     - not read
     - +182.5
     - +9.0
     - 1,223 and 392
     - 42,311, 8,914.0

K9's sign-off run had not ended when this record was written. Its
arrivals are the mean of the clk sink arrivals in that run's timing tables
(``timing/func/SS/sta.tsv`` and ``FF``), which gave exactly the reported
figure for K0, K6 and K8. Its skew and slew were not read.

Release 2.0's setup and hold are sign-off's on its ECO layout. The trials'
are the flow's own on its extraction, before the ECO stage. K0's ECO stage
changed no cell and read +161.9 ps of setup and +9.9 ps of hold at FF.

What each change did
--------------------

Root buffer (K3). With a BUFx8 root the 150 BUFx16f (the main root and the
149 behind clock gates) become BUFx8, and the tree gets 52 more buffers. The tree's area falls by
6% and the clock group by 3%. The tree stage's hold repair added 218 fewer
cells, and setup after the tree rose by 8 ps.

Leaf slew (K4, K5). At 55 ps the leaves drive 21 sinks on average instead
of 19, and the tree has 132 fewer buffers than K0. Skew rose to 35.8 ps and
hold repair added 466 more cells than K3. At 45 ps the tree keeps most of
the saving (8.56 mW, 235.7 um2) with 26.5 ps of skew, and hold repair adds
no more cells than in K0. The slew at the registers follows the aim, 45.1 ps
at SS in K5.

Smaller buffers (K1, K7). BUFx4f and BUFx6f at the libraries' slew pace
(K1) made the tree deeper: 1,369 buffers, 50 ps more latency and 27 ps less
setup. BUFx6f alone with the 45 ps aim (K7) drives 742 of the 865 leaves.
Its tree has the least area (221.9 um2) and the tree builder's skew falls
back to 16.2 ps. It also adds the fewest hold cells of the 45 ps trees and
gives the best setup after the tree of the trials without root delay.
Its clock group is 8.39 mW, 10.6% below K0 on the same estimate.

Gates at their sinks (K2). The move took each gate 18.5 um on median and
46.4 um at most. The gated branches did not get shorter. The tree builder
chose BUFx12f for 862 leaves, the tree's wire grew by 478 um, and the clock
group rose by 14%. The enable paths grew as well. The worst setup after the
tree fell by 53 ps, to +105.6 ps from ``ld_ready`` to the skid gate
``u_elem_buffer.g_skid[1].u_entry_gate``. Moving a gate also shifts wire
from the gated branch, which switches only when enabled, to the tree above the gate, which
switches every cycle. The move therefore cannot save power on this design.
The setting stays in the flow, unset.

On the routed layouts with sign-off's TT parasitics the estimate gives
the same picture as at the tree stage:

.. list-table:: Final layout, sign-off's TT parasitics, default activities
   :header-rows: 1

   * - Run
     - Tree cells, area (um2)
     - Ungated / gated net capacitance (pF)
     - Clock group (mW)
     - Register group (mW)
     - Total (mW)
   * - K0
     - 1,303, 280.0
     - 3.110 / 13.285
     - 8.87
     - 30.76
     - 83.12
   * - K8
     - 1,245, 222.0
     - 3.133 / 13.085
     - 7.87
     - 30.69
     - 82.28

The clock group falls by 1.00 mW (11.2%) and the total by 0.85 mW. Most
of the saving is the buffers' internal power, since the nets' capacitance
barely changes: the flops' clock pins and the wire to them stay. The
register group, which holds the flops' clock-pin power, is unchanged
within 0.1 mW at the slower leaf slew.

Arrival and root delay
----------------------

The placement estimates of ``scripts/clock_report.tcl`` read K0's mean clk
arrival at 308.2 ps at SS and 182.4 ps at FF on the tree's DEF, 49.7 and
31.0 ps above sign-off on the routed layout. The same estimates put K5 at
297.4 and 176.7 ps and K7 at 295.9 and 173.5 ps, so both trees come out
about 11 ps earlier than K0 at SS and 6 to 9 ps earlier at FF. Without
root delay K7 would sign off near 246 ps at SS and 142 ps at FF, below
release 2.0's window at both corners. K0 itself is outside it, 13.0 ps
early at SS and 10.2 ps early at FF.

The window is narrow. The arrival must lie between 261.5 and 265 ps at SS
(the 255 to 265 ps aim and 10 ps from 271.5 ps) and at or above 151.6 ps at
FF. A root delay cell adds about 1.7 times as much at SS as at FF, so FF
binds. One BUFx3 LVT before a BUFx8 root adds about 18 ps at SS and 11 ps
at FF by its Liberty tables, which K6 and K8 take.

K6 and K8 landed 3 to 5 ps later at SS than that estimate. Both are within
10 ps of release 2.0 at both corners, but both miss the aim of 265 ps at
SS. K9 trades K8's LVT root delay cell for the SLVT one of the same size,
which its tables make 2.9 ps faster at SS and 1.2 ps faster at FF, and
predict 264.0 ps at SS and 153.6 ps at FF. K9 came out at 264.8 and
154.4 ps, inside the aim at SS and 6.7 and 7.2 ps from release 2.0.

Recommendation
--------------

We recommend K9's settings for release 2.1, added to ``R21_OPTIONS`` or
to the release's settings::

  CLOCK_BUFFERS="BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L"
  CLOCK_ROOT_BUFFER=BUFx8_ASAP7_75t_L
  CLOCK_LEAF_SLEW=45
  CLOCK_ROOT_DELAY=BUFx3_ASAP7_75t_SL

``CLOCK_GATE_PLACEMENT`` stays unset. The tree has 21% less cell area than
release 2.0's settings give on the same placement, and 10.6% less clock
group power on the default-activity estimate at the tree stage (11.2% on
K8's routed layout). In K9 hold repair added 605 fewer cells over the
tree and routing stages than in K0, setup after the tree improved by 13 ps
and the final stage's setup by 27 ps. The arrival is held to release 2.0's
by one root delay cell.

Not run or not checked
----------------------

- No workload power. The clock group here assumes that every clock net
  switches every cycle. The saving on the workload must come from
  ``make power-split-r21`` on a full pass with these settings.
- The ECO stage, sign-off's slack check and the shift-mode figures were
  not run on any trial but K0.
- Each routed trial was run once. The arrival of one setting moved by
  10.8 ps between two of release 2.0's runs, so K9's margins, 0.2 ps
  under the aim at SS and 2.8 ps over the bound at FF, may not hold on the
  full pass. The root delay would then be picked again from the
  measured arrival in the same way.
- Releases 1.0 to 2.0 were not rebuilt for their DEF hashes. Every new
  setting is empty by default, and the new code then does nothing. K0 ran
  with the new scripts at their defaults.
- A gate move that spares gates with little enable slack was not tried.
