Release 2.1 sizing: power recovery on global routes (Z0 to Z2)
================================================================

Release 2.1 keeps a floor of +100 ps of setup at SS in func on sign-off's
timing, where release 2.0 shipped at +175.3 ps and release 1.0 at
+151 ps. The sizing plan spends the slack above the floor on power, in
this order:

- setup repair before the tree aims at +140 ps (``SETUP_MARGIN=140``),
  the floor and the 40 ps that the tree took in release 2.0;
- hold repair keeps the floor (``HOLD_SETUP_MARGIN=100``);
- on global routes, after setup and hold repair, a power recovery sizes
  cells down and moves them up a threshold while setup at SS keeps
  ``RECOVER_POWER_SLACK``, and hold is repaired again at SS, TT and FF in
  both modes;
- the ECO repairs setup to the floor on sign-off's parasitics
  (``ECO_SETUP_MARGIN=100``).

Every run here is the 2.1 sources (RTL of 0e487c4) with release 2.1's
settings in ``tools/r21.mk``, built by ``make eco-r21 PNR_THREADS=2
SIGNOFF_JOBS="-j 2"`` (Z0 with ``PNR_THREADS=3`` and the default jobs),
the trial's settings in ``R21_OPTIONS``. Z0 has no recovery. H1 and H2
ran ``flow/route.tcl`` up to its antenna check, in a session of their own
on a copy of Z0's tree database (H1 as Z1, H2 as Z2).
Sign-off's figures come from ``signoff run signoff/orne_vmu_r21.toml
--only slack -D layout=7_eco`` on each run's ECO layout, the logic's
leakage from ``scripts/leakage_report.tcl`` on the same DEF at each
corner.

The recovery step
-----------------

The step is ``repair_timing -recover_power 100 -setup_margin
RECOVER_POWER_SLACK`` in the routing stage, behind the setting
``RECOVER_POWER`` (off by default, so that every earlier release builds as
before). A setup repair to the same margin follows only where the recovery
left the worst end below both that margin and where it started. The
routing and ECO stages of such a build read TT as a third corner, since
the timer takes a corner only before the first library is read. Hold
repair after the recovery then covers SS, TT and FF in both modes.

The cells between ``ld_ready`` and the clock gate enables that it reaches
are left alone during the recovery, with every net on their pins. They
are found by the fanout of the port to its end points, the clock gates'
enables among them, and the fanin of those enables: the two output skid
entry gates and the output register's gate. In Z1 that gives nine cells
(the port buffer, two rebuffers and six gates) and in Z2 ten, with a hold
buffer that the first hold repair had put on the output gate's enable.
None of them changed in the recovery.

Reserve from global routes to extraction
----------------------------------------

The recovery works on global-route parasitics, so the margin that it keeps
has to hold after detailed routing and sign-off's extraction. Z1's ten
worst ends after the recovery, on global routes, in the flow's extraction
of the routed layout and in the ECO stage's timing on sign-off's
parasitics of the final layout:

.. code-block:: text

   global route   flow's extraction   sign-off parasitics   end
      +121.9        +130.9 (+9.0)       +139.4 (+17.5)      u_addr_gen.decode_valid_q
      +125.7        +141.8 (+16.1)      +156.8 (+31.1)      bank[2].u_queue.count[4]
      +128.6        +140.2 (+11.6)      +147.7 (+19.1)      u_addr_gen.error_info[32]
      +128.7        +142.9 (+14.2)      +156.1 (+27.4)      u_addr_gen.decode_residue_q[2][2]
      +129.4        over +160.2         +169.1 (+39.7)      u_req_port.u_beat_head_gate
      +130.4        +142.8 (+12.4)      +154.1 (+23.7)      u_addr_gen.decode_residue_q[3][0]
      +130.4        +143.2 (+12.8)      +156.5 (+26.1)      u_addr_gen.decode_residue_q[1][2]
      +131.0        +143.4 (+12.4)      +153.3 (+22.3)      u_addr_gen.decode_residue_q[1][0]
      +131.7        +144.8 (+13.1)      +157.0 (+25.3)      u_addr_gen.decode_residue_q[3][1]
      +132.7        +140.0 (+7.3)       +149.6 (+16.9)      u_addr_gen.slot_desc[0]

Every end reads better after extraction than on global routes, by +7.3 to
+16.1 ps in the flow's extraction and +16.9 to +39.7 ps on sign-off's
parasitics. Z0's worst end, with no recovery, moved the least: +152.4 ps
on global routes, +155.5 ps extracted by the flow and +161.9 ps at
sign-off (+3.1 and +9.5 ps). No end of either run read worse after
extraction, so the step asks for no reserve, and the recovery keeps the
floor itself (``RECOVER_POWER_SLACK=100``). The repair adds a reserve of
its own on global routes: it aims about 1% of the period past the margin
and lands 10 to 12 ps above it (Z1: +121.9 ps for 110, Z2: +110.6 ps for
100). Z2 then read +116.2 ps in the flow's extraction and +123.7 ps on
sign-off's parasitics in the ECO stage, whose repair to the floor had
nothing to do.

A further 10 ps would cost almost nothing: Z1, at 110 ps, leaks 0.3 uW
more at SS than Z2 on global routes (164.8 against 164.5 uW).

Results
-------

Release 2.0's row is run S24 (Release 2.0 record); its leakage was not
measured. Setup and hold are sign-off's, hold at SS, TT and FF in func
(shift reads the same or more). Cells and area leave out spares, taps and
fill. Leakage is the logic's, without the SRAMs' 1,417.9 uW. Power is
sign-off's ``power_mw`` on the workload at TT (estimates, since the SRAM
figures are allowances).

.. list-table::
   :header-rows: 1

   * - Run
     - Settings beyond the base
     - Setup SS (ps)
     - Hold SS / TT / FF (ps)
     - Cells
     - Area (um2)
     - Leakage SS / TT / FF (uW)
     - Power (mW)
   * - S24
     - release 2.0 (repair to 150, hold keeps 150)
     - +175.3
     - +40.5 / +18.0 / +10.8
     - 43,348
     - 9,134.6
     - not measured
     - 56.24
   * - Z0
     - none (repair to 140, hold keeps 100)
     - +161.9
     - +35.9 / +19.1 / +9.9
     - 43,037
     - 9,022.7
     - 183.3 / 17.8 / 11.3
     - 55.703
   * - Z1
     - RECOVER_POWER=100, RECOVER_POWER_SLACK=110, ECO_SETUP_MARGIN=100
     - +140.2
     - +35.6 / +19.3 / +9.8
     - 43,025
     - 9,035.1
     - 164.9 / 14.6 / 9.2
     - not run
   * - Z2
     - as Z1 with RECOVER_POWER_SLACK=100, and TT in the routing and ECO stages
     - +123.8
     - +36.5 / +19.3 / +10.2
     - 43,083
     - 9,046.5
     - 164.6 / 14.5 / 9.2
     - 55.725

Z1 ran before TT joined the routing and ECO stages, so its hold repair
after the recovery covered SS and FF alone. Its TT hold is sign-off's
reading all the same.

Cells changed by the recovery (routing stage summary and
``reports/route_recovery_cells.txt``), with the hold cells that the
repair after it added:

.. code-block:: text

   run  sized down  sized up  same width  threshold up  threshold down  hold cells added
   Z1          318       771          12           597              46               110
   Z2          330       722          10           677              63               195

The recovery does more than size down: for each cell sized down it sizes
about two up, and it rebuilt 60 small cones of logic in H1. The area on
global routes grows by 12.4 um2 in Z1 and 17.4 um2 in Z2 (0.2%), hold
cells included. What it gives back is leakage:

.. code-block:: text

   routing stage, global routes, before and after the recovery
   run  setup SS (ps)    area (um2)         leakage SS (uW)   leakage TT (uW)   leakage FF (uW)
   Z1   152.4 -> 121.9   9,022.7 -> 9,035.1  183.2 -> 164.8    not timed         11.14 -> 9.07
   Z2   152.4 -> 110.6   9,029.1 -> 9,046.5  183.4 -> 164.5    17.89 -> 14.64    11.14 -> 9.05

That is 10% of the logic's leakage at SS, 18% at TT and 19% at FF. The
SRAMs' 1,417.9 uW are untouched, so the whole block leaks about 1.2% less
at SS. On the timer's default activity at SS the recovery in H1 took
0.15 mW off 71.09 mW, 0.13 mW of it internal power of the combinational
cells. That is not the workload's power; see below.

Worst ends before and after the recovery
----------------------------------------

Z2, routing stage on global routes (``reports/route_recovery_setup_*.txt``
and ``route_recovery_hold_*.txt``), setup at SS in clk's group and hold
at FF:

.. code-block:: text

   setup at SS, before                              setup at SS, after
   +152.4  u_counters.bank_stalls_q[31] D          +110.6  u_counters.req_stalls_q[30] D
   +155.3  u_elem_buffer.u_output_gate ENA         +112.6  u_addr_gen.decode_valid_q D
   +155.6  u_counters.bank_stalls_q[30] D          +113.3  u_counters.req_stalls_q[29] D
   +156.9  u_elem_buffer.skid_count[1] D           +115.8  u_addr_gen.decode_residue_q[3][1] D
   +160.8  bank[0].u_queue.count[4] D              +116.1  u_addr_gen.error_info[32] D
   +167.0  u_addr_gen.decode_residue_q[3][1] D     +116.9  u_counters.req_stalls_q[31] D
   +171.0  u_addr_gen.decode_residue_q[3][0] D     +117.8  buffer[2].u_sram.u_write_gate ENA
   +171.8  u_addr_gen.decode_residue_q[3][2] D     +120.2  u_counters.req_stalls_q[28] D
   +172.5  u_addr_gen.bank_request[16] D           +123.4  u_addr_gen.slot_desc[0] D
   +172.7  u_addr_gen.decode_residue_q[1][0] D     +123.4  u_addr_gen.decode_residue_q[3][2] D

   hold at FF, before                              hold at FF, after
   +11.2  u_regs.snapshot_select[1] D              +11.2  u_regs.snapshot_select[1] D
   +12.6  bank[6] entry 2 value[68] SI             +12.6  bank[6] entry 2 value[68] SI
   +12.8  bank[0] entry 13 value[63] SI            +12.8  bank[0] entry 13 value[63] SI
   +13.1  u_return FIFO 6 entry 5 value[66] SI     +13.1  u_return FIFO 6 entry 5 value[66] SI
   +13.1  u_addr_gen.bank_request[568] SI          +13.1  u_addr_gen.bank_request[568] SI
   +13.3  bank[4] entry 7 value[58] SI             +13.3  bank[3] entry 7 value[49] SI
   +13.3  bank[3] entry 7 value[49] SI             +13.3  bank[0] entry 15 value[69] SI
   +13.3  bank[0] entry 15 value[69] SI            +13.4  bank[2] entry 15 value[4] SI
   +13.4  u_return FIFO 2 entry 4 value[0] SI      +13.5  bank[0] entry 11 value[72] SI
   +13.4  bank[6] entry 6 value[64] SI             +13.5  u_addr_gen.bank_request[275] SI

Sign-off's ten worst setup ends at SS on the routed result (Z0, then Z2):

.. code-block:: text

   Z0, +161.9 ps
   +161.9  u_counters.bank_stalls_q[31] D            from u_counters.bank_stalls_q[0]
   +164.6  u_counters.bank_stalls_q[30] D            from u_counters.bank_stalls_q[0]
   +169.7  u_elem_buffer.skid_count[1] D             from ld_ready
   +184.5  u_elem_buffer.g_skid[0].u_entry_gate ENA  from ld_ready
   +193.3  u_addr_gen.decode_residue_q[3][1] D       from u_req_port.request_head_q[9]
   +193.6  u_addr_gen.decode_residue_q[3][0] D       from u_req_port.request_head_q[9]
   +194.6  u_elem_buffer.g_skid[1].u_entry_gate ENA  from ld_ready
   +194.6  bank[0].u_queue.count[4] D               from bank[0].u_queue.head[5]
   +199.3  u_elem_buffer.u_output_gate ENA           from ld_ready
   +201.5  u_return.g_fifo[6].count[2] D             from u_return.g_fifo[5] entry 4 value[64]

   Z2, +123.8 ps
   +123.8  u_counters.req_stalls_q[30] D             from u_counters.req_stalls_q[0]
   +126.1  u_counters.req_stalls_q[29] D             from u_counters.req_stalls_q[0]
   +129.6  u_counters.req_stalls_q[31] D             from u_counters.req_stalls_q[0]
   +131.2  u_addr_gen.decode_valid_q D               from u_req_port.request_head_q[8]
   +131.6  u_elem_buffer.skid_count[1] D             from ld_ready
   +132.5  u_counters.req_stalls_q[28] D             from u_counters.req_stalls_q[0]
   +134.8  u_counters.load_stalls_q[30] D            from u_counters.load_stalls_q[0]
   +136.4  u_addr_gen.error_info[32] D               from u_req_port.request_head_q[8]
   +140.4  u_return.g_fifo[2].count[2] D             from u_return.g_fifo[0].read_pointer[4]
   +141.6  u_addr_gen.slot_desc[0] D                 from u_req_port.request_head_q[8]

The stall counters' carry leads again, as in release 2.0, now with 24 ps
above the floor. The ``ld_ready`` ends at sign-off:

.. code-block:: text

   end                                    Z0       Z1       Z2
   u_elem_buffer.skid_count[1] D       +169.7   +161.0   +131.6
   g_skid[0].u_entry_gate ENA          +184.5   +187.1   +193.6
   g_skid[1].u_entry_gate ENA          +194.6   +195.9   +195.1
   u_output_gate ENA                   +199.3   +200.5   +174.1

The two skid entry gates keep their slack through the recovery. The flop
``skid_count[1]`` is not behind a clock gate, so its cone was open to the
recovery and gave 38 ps. The output gate lost 25 ps in Z2 before the
recovery: the first hold repair on global routes, which times TT in Z2,
put a hold buffer (``hold6714``) on its enable's cone, the hazard of
release 2.0's T3 again, at a smaller price.

Threshold swap within 150 ps
----------------------------

``VT_SWAP_SLACK=150`` moves every cell of a path within 150 ps of failing
at SS down a threshold after each setup repair. It came from release 2.0,
whose repair aimed at 150 ps. In Z0, Z1 and Z2 it moved no cell at
either stage: setup repair overshoots its 140 ps aim, to +159.0 ps after
the tree and +152.4 ps on global routes, so no end lies within 150 ps.
The LVT (6.1%) and SLVT (1.8%) cells of Z0 were chosen by synthesis and
setup repair, and the recovery moved 600 to 680 of them back up.

On the kit's Liberty a move down a threshold costs much more leakage than
it saves elsewhere. NAND2x1 leaks 45.6, 426.3 and 4,269.5 pW as RVT, LVT
and SLVT at TT (509.9, 3,620.7 and 23,144.5 pW at SS), and its internal
energy at the smallest slew and load is 0.295, 0.310 and 0.330 fJ, so LVT
costs 9 times the leakage and 5% more internal energy, and SLVT 94 times
and 12%. With the floor at +100 ps and repair aiming at +140 ps, a swap
within 150 ps would speed up paths that already have 40 to 50 ps beyond
the floor, and the recovery would then have to move the same cells back.
The swap is still worth keeping for an end that the tree pushes under the
floor before the routing stage's repair. We therefore recommend
``VT_SWAP_SLACK=100``, the floor. On these placements it gives the same
layout as 150, since neither value reaches an end.

Power on the workload
---------------------

The figure that counts is sign-off's ``power_mw`` on the workload at TT,
read by ``signoff run signoff/orne_vmu_r21.toml --only power -D
layout=../../trials/zN/7_eco`` on a saved copy of each layout.
``make power-estimate-r21`` and ``make power-split-r21`` were not on main
during these trials. The first attempt on Z0 failed, because the workload
needs the bench's 2.1 selection (``ERROR ... unknown release 2.1``), which
this branch then took from main.

.. code-block:: text

   sign-off power at TT, mW    Z0 (no recovery)   Z2 (recovery to 100 ps)
   total                         55.703             55.725
   clock network                  2.748              2.747
   sequential                     7.572              7.569
   combinational                  4.993              5.020
   macros                        40.390             40.389
   leakage (all)                  1.440              1.436

The recovery gains nothing on the workload: Z2 reads 0.022 mW more than
Z0. The 4 uW of leakage that it saves at TT is outweighed by 27 uW more in
the combinational cells, which follows from sizing two cells up for every
one down. Release 2.1 without release 2.0's closure settings already reads
55.703 mW, 0.54 mW under release 2.0's 56.24 mW, and that gain comes from
the lower repair aims and the shorter hold repair, not from the recovery.

Recommendation
--------------

We recommend these settings for release 2.1, beside the base settings
``SETUP_MARGIN=140`` and ``HOLD_SETUP_MARGIN=100``:

.. code-block:: text

   ECO_SETUP_MARGIN=100 VT_SWAP_SLACK=100    (RECOVER_POWER left off)

- ``RECOVER_POWER`` stays off. On the workload at TT it gave +0.022 mW,
  not a saving, and it cost 17 um2 of cells, 38 ps on the ``ld_ready``
  flop ``skid_count[1]`` and a TT hold buffer on the output gate's enable.
  Its real gain is leakage at SS and FF (10% and 19% of the logic's),
  which no target of release 2.1 counts. Where that leakage matters, Z2's
  ``RECOVER_POWER=100 RECOVER_POWER_SLACK=100`` is the setting to take: it
  kept sign-off's setup at SS at +123.8 ps, since extraction read every
  near-critical end better than global routes did.
- ``ECO_SETUP_MARGIN=100``: the ECO repairs setup to the floor on
  sign-off's parasitics, so that no later placement draw ships under it.
  In Z1 and Z2 it found no end under the floor.
- ``VT_SWAP_SLACK=100``: the swap then acts only on ends under the floor,
  where speed is needed, and each cell it moves leaks 9 times as much at
  TT. On these placements it changes nothing against 150.

The sizing levers are small beside the aim: the logic leaks 18 uW at TT,
and the aim of 55.0 mW asks for 0.70 mW more than Z0's 55.703 mW, so the
rest must come from the tree and the gating, as the plan expects.

Not run, and what failed
------------------------

- ``make power-estimate-r21`` and ``make power-split-r21`` were not on
  main during these trials. The split above is sign-off's by cell group
  only, without the net classes of the plan's split.
- Sign-off's power was read on Z0 and Z2 only, not on Z1.
- The recommended settings without the recovery (Z0 with
  ``ECO_SETUP_MARGIN=100`` and ``VT_SWAP_SLACK=100``) were not built as a
  whole; on this placement both give Z0's layout, since the ECO found no
  end under 100 ps and the swap no end within 100 ps.
- The recovery rebuilds small cones of logic; equivalence of Z1 and Z2
  with the RTL was not run, and neither was the rest of sign-off.
- Only one placement was tried for each setting. The recovery's gain in
  leakage is about the same at 100 and 110 ps, so the choice between
  them does not rest on a draw.
- A first attempt to add TT to the routing stage after the corners were
  read, by ``define_scene`` and ``read_liberty -corner``, failed: the new
  scene either found no library for the standard cells or timed with the
  FF libraries. TT is now read with the other corners.
