Release 2.1 trials: scan chain order (C1 to C6, L1)
====================================================

Release 2.0 stitches its chains by clock gate (``CHAIN_ORDER=gate``). Inside
each stripe the flops behind one gate follow each other, so the chains
cross from one gated branch to another about 1,100 times instead of 12,492,
and the scan hold buffers fell from 3,303 to 987. The chains' wire between
flop origins grew from 28.4 to 85.8 mm for it. For release 2.1 we want an
order that gives back most of that wire, keeps the steps across gated
branches at 1,500 or fewer and meets hold with the ECO's 7 ps margin.

Cause
-----

Placement lines up the same bit of every entry of a queue, so the flops of
one entry gate stand in a narrow band of the stripe, about 5 um wide and
13 to 35 um high, among the flops of the other entries of that queue. In
stripe 12 of C1, for example, the 16 entries of bank 2 share the band from
y = 74 to 100 um, 23 or 24 flops each. The gate order keeps the stripe's
path (down the west half, back up the east half) inside each group, so the
chain walks every band twice for every gate in it, and the groups follow
each other by their mean place along that path.

Fix
---

Two orders keep each gate's flops together, as the gate order does, but
take them by their places (``flow/scan_stitch.tcl``):

- ``CHAIN_ORDER=nearest``: the group with the end nearest to the chain so
  far comes next. It is entered at that end and walked from flop to
  nearest flop. The chain starts at the first flop of the stripe's path,
  at its north-west corner. The chain crosses branches once for each
  group in its stripe, as in the gate order.
- ``CHAIN_ORDER=window``: the stripe is cut into bands of ``CHAIN_WINDOW``
  um (default 40) from north to south, and each band is ordered as above,
  starting where the band before it ended. A gate whose flops reach over two
  bands is cut there.

Both orders are taken on legalized places: the place stage runs
``detailed_placement`` before the stitch for these two orders only. The
stripes, the chain lengths (25 chains on clk of 690 or 691 flops, one on
cfg_clk of 53, spares included) and the scan pins are unchanged. Location
and gate orders run exactly the old code, and the new setting is read only
by the window order.

Trials
------

Every trial is release 2.1's build with one chain order added, in a build
folder of its own: ``make final-r21 PNR_THREADS=3 IMPL_DIR=build/CN
R21_OPTIONS="CHAIN_ORDER=..."`` on the same synthesized netlist. C1 is the
2.1 build as it stands (gate order). The scan steps come from
``python3 scripts/scan_steps.py NETLIST scan_order.txt --def DEF`` on each
stage's netlist and DEF, the wire from the router's global route (clock nets
included), and the cell counts from the repair messages in the stage logs.
Slack is the flow's own: setup at SS, hold at FF, in ps.

- C2 and C3 ran a first version of ``nearest`` whose choice of the next
  group moved its reference point while it compared the candidates, so the
  next group was not the nearest one. C2 stitched on global placement's
  places, C3 on legalized places. Both are kept here because their longer
  crossing steps show what step length does to hold.
- C4 is ``CHAIN_ORDER=nearest`` and C5 is ``CHAIN_ORDER=window
  CHAIN_WINDOW=40``, both in their committed form.
- C6 is C4 without the legalization before the stitch (a scratch copy of
  the place script), run to placement only. It gave chains 0.7 mm longer
  and 1.3 mm more global route wire than C4, so the legalization stays.
- L1 is location order on the 2.1 build, run to placement only, for the
  wire that the chains would take without any grouping.

The first row is release 2.0 as released (R20-7, the layout of S23 and
S24), from the release 2.0 closure record. Its routed wire is sign-off's
figure, not a global route, and its placement figures were not recorded.

At placement (``3_place``):

.. list-table::
   :header-rows: 1

   * - Run
     - Order
     - Steps across branches
     - Steps with cells (cells)
     - Chain wire (mm)
     - Global route wire (mm)
     - Setup buffers / resized
     - Setup (ps)
   * - 2.0
     - gate
     - 1,107
     - not recorded
     - 85.8 (final)
     - not recorded
     - not recorded
     - not recorded
   * - L1
     - location
     - 12,437
     - 26 (43)
     - 28.0
     - 452.4
     - 173 / 4,080
     - +185.6
   * - C1
     - gate
     - 949
     - 152 (234)
     - 82.9
     - 512.9
     - 309 / 5,399
     - +194.4
   * - C2
     - nearest, first version, global placement's places
     - 949
     - 66 (112)
     - 65.6
     - 496.3
     - 227 / 5,731
     - +177.1
   * - C3
     - nearest, first version
     - 955
     - 55 (93)
     - 65.8
     - 497.8
     - 216 / 5,536
     - +172.0
   * - C4
     - nearest
     - 955
     - 49 (88)
     - 49.8
     - 479.9
     - 220 / 7,580
     - +204.7
   * - C5
     - window, 40 um
     - 1,427
     - 26 (45)
     - 45.9
     - 477.0
     - 181 / 5,412
     - +178.9
   * - C6
     - nearest, global placement's places
     - 949
     - 49 (79)
     - 50.5
     - 481.2
     - 246 / 9,384
     - +189.9

The cells on scan steps at placement are buffers of the design rule repair,
not hold buffers. After the tree, on global routes and on the final netlist
(``4_cts``, ``5_route``, ``6_final``):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after tree
     - Hold buffers tree / global route
     - Global route wire (mm)
     - Hold after repair on global routes
     - Setup routed
     - Hold at FF routed
     - Steps with cells across / all (cells)
     - Cells
     - Area (um2)
   * - 2.0
     - not recorded
     - not recorded
     - 435.7 (sign-off, routed)
     - not recorded
     - +175.3
     - +10.8 (sign-off)
     - 508 / 798 (987)
     - 43,348
     - 9,134.6
   * - C1
     - +159.0
     - 1,372 / 848
     - 533.3
     - +11.2
     - +155.2
     - +9.7
     - 362 / 529 (695)
     - 43,037
     - 9,022.7
   * - C2
     - +106.7
     - 1,246 / 855
     - 516.7
     - +11.1
     - +169.1
     - +12.1
     - 262 / 417 (529)
     - 42,822
     - 9,003.9
   * - C3
     - +163.4
     - 1,296 / 773
     - 518.2
     - +12.0
     - +177.3
     - +11.2
     - 272 / 433 (519)
     - 42,648
     - 9,067.9
   * - C4
     - +171.7
     - 1,509 / 936
     - 500.8
     - +11.0
     - +171.7
     - +10.9
     - 479 / 601 (688)
     - 43,192
     - 9,049.4
   * - C5
     - +175.6
     - 1,582 / 943
     - 498.4
     - +11.4
     - +175.3
     - +9.6
     - 754 / 903 (984)
     - 43,106
     - 9,103.0

Findings
--------

- At placement the gate order costs 54.9 mm of chain wire and 60.5 mm of
  global route over location order (C1 against L1). The nearest order
  gives back 33.1 mm of the chains and 33.0 mm of the global route (C4),
  with about the gate order's count of steps across branches (955 against
  949). After the tree its global route is 32.5 mm (6.1%) shorter than
  C1's. The window order gives 3.9 mm more of the chains and 2.4 mm more
  of the global route, but cuts groups at the band edges, which adds 472
  steps across branches and 296 scan hold cells.
- Hold decides between them, not wire. The nearest order ends each group
  on the flop beside the next group (4.3 um a step on average, against
  24.8 um in C1), so more of its crossing steps take a hold cell: 479 of
  955 in C4 against 362 of 949 in C1. Its steps within a branch are
  shorter too, and fewer of those need cells (122 against 167), so the
  scan steps carry as many cells as in C1 (688 against 695). C2 and C3,
  whose crossing steps were about 21 um, had 519 to 529.
- The flow's hold buffers in all differ more than the scan steps do (2,220
  in C1, 2,445 in C4, 2,069 in C3) although the functional paths are the
  same. We read this as the spread of the tree and the repairs on one
  netlist with small placement changes, and take the scan steps' cells as
  the order's own effect. One run per order was made, so that spread is
  not measured.
- Setup was met with margin at every stage of C4. Hold at FF after routing
  is +10.9 ps in C4 against +9.7 ps in C1. The worst hold ends of C4 and
  C5 at FF are scan steps between queue entries or from a spare flop.

C4 through the ECO
------------------

The nearest order was built once more in ``build/r21`` to the ECO stage
with ``make eco-r21 PNR_THREADS=3 SIGNOFF_JOBS=-j3
R21_OPTIONS="CHAIN_ORDER=nearest"``. Its ``6_final.def`` has the same
SHA-256 as C4's (ef12de36f104), so the stages are repeatable. The ECO
stage, on sign-off's extraction, found nothing to repair:

.. code-block:: text

   build/r21/pnr/reports/eco_summary.txt
   cells_added 0
   worst_slack_ps 171.6
   worst_hold_ps 10.5
   ss_worst_hold_ps 37.0
   shift_worst_hold_ps 10.5

   build/r21/pnr/eco.log
   Margins: setup 2.0 ps, hold 7.0 ps; limits: slew, capacitance and fanout as constrained
   Worst hold slack, every scene: 10.5 ps before, 10.5 ps after

The hold reports of the tree stage (placement estimates, only reported)
and of the final stage (the flow's extraction), from ``make eco-r21``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Tree stage (ps)
     - Final stage (ps)
   * - SS
     - +32.3
     - +38.1
   * - TT
     - +16.8
     - +20.4
   * - FF
     - +4.9
     - +10.9

The scan steps of the chosen order on its ECO netlist:

.. code-block:: text

   python3 scripts/scan_steps.py build/r21/pnr/7_eco.v build/r21/pnr/scan_order.txt --def build/r21/pnr/7_eco.def
   steps              count  with cells   cells  length_um
   same branch        16335         122     168      45768
   across branches      955         479     520       4135

The scan shift simulation passes every chain of that netlist
(``make scan-sim-r21``):

.. code-block:: text

   chain 24  clk       691 flops   691 inverting stages, inverted      links pass  shift pass
   chain 25  cfg_clk    53 flops    53 inverting stages, inverted      links pass  shift pass
   SCAN PASS: 26 chains, 17316 flops of build/r21/pnr/7_eco.v shifted, cycles 947 period 10.0 ns, 4 s

For comparison the gate order (C1, the 2.1 build as it stands) was taken
through the same ECO stage in ``build/r21`` afterwards (``make base-r21
PNR_THREADS=3 SIGNOFF_JOBS=-j3``, ``6_final.def`` equal to C1's). Its ECO
also added no cell, at 9.9 ps worst hold on sign-off's extraction.
Sign-off's timing on each ECO layout (``signoff run
signoff/orne_vmu_r21.toml --only slack -j 3 --out build/so_slack_CN``, PASS
with 33 of 33 items each time) reads, in ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS func
     - Hold SS func
     - Hold TT func
     - Hold FF func
     - Hold FF shift
   * - 2.0 (S24)
     - +175.3
     - not recorded here
     - not recorded here
     - +10.8
     - +11.3
   * - C1, gate
     - +161.9
     - +35.9
     - +19.1
     - +9.9
     - +9.9
   * - C4, nearest
     - +175.9
     - +36.6
     - +15.5
     - +8.8
     - +10.5

In C4 the two worst hold ends at FF in func are the register port's inputs
on cfg_clk (``reg_req`` to ``u_regs.ack_q`` and ``reg_wdata[0]`` to
``u_regs.enable`` at +8.8 ps), which the chain order does not touch, and
the worst scan steps follow at +10.5 ps (bank 4, entry 11 to entry 13, bit
53) and +10.7 ps (a spare flop into ``bank[5].u_queue.bank_return[69]``).
In C1 the worst register port input is at +10.5 ps and the worst end is a
scan step at +9.9 ps (``bank[4].u_queue.head[8]`` to ``head[1]``). The
port inputs moved by about 2 ps between the two layouts with the tree and
the repairs. Both layouts meet the level's 5 ps hold goal and the ECO's
7 ps margin.

Recommendation
--------------

We recommend ``CHAIN_ORDER=nearest`` for release 2.1, in place of
``gate``. It keeps the gate order's 955 steps across branches (release
2.0: 1,107), shortens the chains from 82.9 to 49.8 mm and the global route
by 32.5 mm, and puts no more cells on the scan steps, while the ECO meets
its 7 ps hold margin without a cell. The window order saves little more
wire for half again as many crossing steps and about 300 more scan hold
cells, so ``CHAIN_WINDOW`` is not needed for release 2.1.

Not run
-------

- The power estimate by group: the estimate and split targets were not in
  the project when these trials ran, so no trial has a power figure. The
  chain wire is a load on the flops' functional outputs, and the queue
  entries that hold most of it are written rarely, so the power effect is
  expected to be small and must be read from the split.
- Sign-off's clock run on any layout, and the ECO and sign-off's timing
  on C2, C3 and C5, which are compared on the flow's own timing only.
- The scan shift simulation on any netlist but C4's ECO netlist.
- Repeat runs of one order, so the spread of the hold buffer counts is not
  known.
- The DEF hashes of releases 1.0 to 2.0: only the placement stage was
  compared (below), not their ECO DEFs.

Checks
------

The stitch stops on an unknown ``CHAIN_ORDER`` and on a ``CHAIN_WINDOW``
that is not positive. Both checks were seen to fail on the stitch's own
procedures and the flow's ``require``, run in ``tclsh`` on C1's placed
flops, with a bad value:

.. code-block:: text

   check failed: CHAIN_ORDER is bogus, none of location, gate, nearest and window
   check failed: CHAIN_WINDOW is 0 um

Earlier orders unchanged
------------------------

The new code leaves the location and gate paths as they were. Placement of
the 2.1 build with the scripts before and after this change gives the same
``3_place.def`` and ``scan_order.txt``:

.. list-table::
   :header-rows: 1

   * - Order
     - Scripts
     - ``3_place.def`` SHA-256
   * - gate (C1)
     - before, after
     - a1a1db3ac08d, a1a1db3ac08d
   * - location (L1)
     - before, after
     - 3b38ccdd4493, 3b38ccdd4493
