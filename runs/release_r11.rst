Release 1.1 runs (S9 to S11)
============================

Release 1.1 adds ERROR.OVERRUN as an ECO on the routed release 1.0
database. Both runs are whole runs of ``make signoff-r11`` from a clean
clone of the repository, beside the lock folder, with an empty build folder
and eight threads. Each rebuilt release 1.0 from its RTL by the 1.0 rules to
its ECO stage's layout, synthesized the 1.1 RTL, found the changed
registers, patched the 1.0 layout, extracted it, ran the repair stage and
the GDS merge, ran sign-off with ``signoff/orne_vmu_r11.toml``, and then
every project check on the 1.1 layout, including the 1.1 views and their
check.

Release 1.0 as rebuilt
----------------------

The 1.0 final DEF (``build/pnr/7_eco.def``) of every clean rebuild at
eight threads has the same SHA-256, the figure that release 1.0 gives:

.. code-block:: text

   f393870530e29d17f0d82bcb356832bb0848bc61825ac3539fa0eaeac17d258f  S7 (a50ab27), S8 (acc86a7)
   f393870530e29d17f0d82bcb356832bb0848bc61825ac3539fa0eaeac17d258f  S9 (5b95ba1)
   f393870530e29d17f0d82bcb356832bb0848bc61825ac3539fa0eaeac17d258f  S10 (40e2c08)
   f393870530e29d17f0d82bcb356832bb0848bc61825ac3539fa0eaeac17d258f  S11 (995b2d4)

No 1.0 source, constraint, flow script or 1.0 sign-off setting changed
since acc86a7. The Makefile only includes the 1.1 make includes, and the
simulator's include only takes the design description and its build
folder as variables whose defaults are the 1.0 ones.

S9
--

S9 ran ``make signoff-r11 SIGNOFF_ARGS=--record`` at 5b95ba1 and took
54 min 3 s. The record check wrote the 19 figures of the new configuration
to ``runs/signoff.csv``, beside the 1.0 rows, which it left as they were.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 178 s
   PASS  slack        33 of 33 items passed, 252 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  rtl          7 of 7 items passed, 855 s
   PASS  ir           2 of 2 items passed, 904 s
   PASS  drc          3 of 3 items passed, 1112 s
   PASS  mutants      2 of 2 items passed, 1230 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       11 of 11 items passed, 1077 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS orne_vmu_r11: 30 passed; not applicable: antenna, rebuilt, levels, record

The floorplan (17 of 17), SLVT, scan shift (26 chains, 16,445 flops),
four-state on the 1.1 RTL and on the 1.1 netlist, bump, clock and views
checks passed after it in the same run.

S10
---

S10 ran ``make signoff-r11 SIGNOFF_ARGS=--release`` at 40e2c08, the commit
that holds S9's figures, and took 48 min 39 s. Its 1.1 DEF equals S9's
line for line, and every figure below is the same in both runs.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  frozen       6 of 6 items passed, 158 s
   PASS  slack        33 of 33 items passed, 222 s
   PASS  rtl          7 of 7 items passed, 738 s
   PASS  drc          3 of 3 items passed, 1040 s
   PASS  ir           2 of 2 items passed, 1095 s
   PASS  mutants      2 of 2 items passed, 1241 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       11 of 11 items passed, 886 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS orne_vmu_r11: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed after it in the same run, as in S9. 40e2c08 is
release 1.1.

Release 1.0 after the change
----------------------------

S11 ran the 1.0 target, ``make signoff SIGNOFF_ARGS=--release``, from a
clean clone of 995b2d4, which holds every 1.1 file, and took 35 min 48 s.
It rebuilt the 1.0 DEF with the hash above and gave SIGNOFF PASS with the
release bars, the lock and the 1.0 record (30 passed; faults 8 of 8, record
21 of 21), and the 1.0 floorplan, SLVT, scan shift, four-state, bump,
clock and views checks passed after it. The 1.1 files therefore leave
release 1.0 buildable and signed off as it was.

The patch
---------

The equivalence run between the 1.0 and 1.1 netlists, with registers
paired by name and the new register cut out of both, compared 34,891
points and found one that differs, the D input of
``u_counters.snapshot_data[25]``. The patch holds the new register, the
cone of that D input and the new register's own cone, copied from the 1.1
netlist down to existing registers, ports and the reset bypass cell. From
``build/r11/pnr/reports/patch.txt`` of S9:

.. code-block:: text

   Cells added 25, removed 3, resized 0, moved 0 (fill apart)
     removed _49051_                                      OA332x1_ASAP7_75t_R
     removed _49052_                                      OA332x1_ASAP7_75t_R
     removed _49053_                                      OAI21x1_ASAP7_75t_R
   Fill: 31 cells taken out under the new cells, 80 put back in the gaps left there and by the 3 removed cells
   Nets rerouted 53: 25 new, 25 whose pins changed, 3 moved by the router; 3 removed with the swept cells
   Scan chain 17: u_counters.overrun_q$_SDFFE_PP0P_ between u_counters.load_stalls_q\[17\]$_SDFFE_PP0P_ and u_return.g_fifo\[4\].g_entry\[3\].value\[22\]$_DFF_P_
     656 flops and 656 inverting stages before, 657 and 657 after; scan_out[17] not inverted before, inverted after
   Router violations 0, antenna violations 0

Sign-off's frozen check counted the same: 25 cells added, 3 removed, none
resized or moved, and 56 nets routed again (the 53 above and the 3 that
went with the removed cells). The repair stage found no end under its
margins and no pin over a limit on sign-off's extraction of the patched
layout, so it added no buffer, and the 25 added cells are the patch alone:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Reason
   * - ``r11_34833``
     - INVx2_ASAP7_75t_SL
     - the clk domain's reset into overrun_q, from the reset bypass's output, as the 1.1 netlist buffers it
   * - ``r11_34836``
     - INVx4_ASAP7_75t_SL
     - the clk domain's reset into overrun_q, from the reset bypass's output, as the 1.1 netlist buffers it
   * - ``r11_42815``
     - INVx4_ASAP7_75t_SL
     - the clk domain's reset into overrun_q, from the reset bypass's output, as the 1.1 netlist buffers it
   * - ``r11_43216``
     - INVx1_ASAP7_75t_R
     - capture decode (request seen, acknowledge low), shared by both cones
   * - ``r11_43217``
     - OR2x2_ASAP7_75t_L
     - capture decode (request seen, acknowledge low), shared by both cones
   * - ``r11_43218``
     - INVx2_ASAP7_75t_R
     - capture decode (request seen, acknowledge low), shared by both cones
   * - ``r11_43219``
     - INVx1_ASAP7_75t_R
     - next state of overrun_q (reset, CLEAR and the further error)
   * - ``r11_43220``
     - AO21x1_ASAP7_75t_L
     - next state of overrun_q (reset, CLEAR and the further error)
   * - ``r11_43221``
     - AO221x1_ASAP7_75t_R
     - next state of overrun_q (reset, CLEAR and the further error)
   * - ``r11_51807``
     - INVx1_ASAP7_75t_R
     - next state of overrun_q (reset, CLEAR and the further error)
   * - ``r11_48891``
     - OR3x1_ASAP7_75t_R
     - select of snapshot_data[25] with OVERRUN at select 2
   * - ``r11_48892``
     - INVx1_ASAP7_75t_R
     - select of snapshot_data[25] with OVERRUN at select 2
   * - ``r11_48893``
     - OR2x2_ASAP7_75t_L
     - select of snapshot_data[25] with OVERRUN at select 2
   * - ``r11_48894``
     - INVx1_ASAP7_75t_R
     - select of snapshot_data[25] with OVERRUN at select 2
   * - ``r11_48895``
     - OR3x1_ASAP7_75t_R
     - select of snapshot_data[25] with OVERRUN at select 2
   * - ``r11_48896``
     - OR2x2_ASAP7_75t_R
     - select of snapshot_data[25] with OVERRUN at select 2
   * - ``r11_48898``
     - INVx1_ASAP7_75t_R
     - select of snapshot_data[25] with OVERRUN at select 2
   * - ``r11_48899``
     - OR3x1_ASAP7_75t_R
     - select of snapshot_data[25] with OVERRUN at select 2
   * - ``r11_48900``
     - OR3x1_ASAP7_75t_R
     - select of snapshot_data[25] with OVERRUN at select 2
   * - ``r11_48901``
     - OR2x2_ASAP7_75t_R
     - select of snapshot_data[25] with OVERRUN at select 2
   * - ``r11_48983``
     - OA222x2_ASAP7_75t_R
     - select of snapshot_data[25] with OVERRUN at select 2
   * - ``r11_48984``
     - OA332x1_ASAP7_75t_R
     - select of snapshot_data[25] with OVERRUN at select 2
   * - ``r11_48985``
     - AO21x1_ASAP7_75t_R
     - select of snapshot_data[25] with OVERRUN at select 2
   * - ``r11_48986``
     - OAI21x1_ASAP7_75t_R
     - select of snapshot_data[25] with OVERRUN at select 2
   * - ``u_counters.overrun_q$_SDFFE_PP0P_``
     - SDFHx1_ASAP7_75t_R
     - the OVERRUN register, a scan flop in chain 17

The three removed gates were the old select of bit 25, which read 0 at
select 2. The frozen check's exceptions name the new flop (clock tree) and
these three gates (placement), and nothing else changed.

Against release 1.0
-------------------

The 1.0 column is S8, the 1.1 column S10 (equal to S9).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (S8)
     - 1.1 (S10)
   * - Setup, func SS / TT / FF (ps)
     - +151.4 / +266.6 / +326.7
     - +152.8 / +266.7 / +326.7
   * - Hold, func FF / SS / TT (ps)
     - +5.1 / +13.1 / +8.3
     - +5.1 / +16.1 / +8.4
   * - Setup, shift SS (ps)
     - +584.1
     - +546.9
   * - Placed cells, cell area (um2)
     - 42,375, 8,788.5
     - 42,397, 8,790.4
   * - Wire length (um)
     - 348,844
     - 349,123
   * - Power (mW), IR drop VDD / VSS (estimates)
     - 55.1, 1.47% / 1.14%
     - 54.5, 1.43% / 1.12%
   * - Leakage SS / TT / FF (uW, estimates)
     - 1,592 / 1,434 / 1,428
     - 1,592 / 1,434 / 1,428
   * - Coverage lines / branches, mutants
     - 99.6% / 99.1%, 29 of 30 and 18 of 20
     - 99.6% / 99.1%, 29 of 30 and 18 of 20
   * - Bench cycles of the workload run
     - 3,532
     - 3,541

Shift setup lost 37 ps because the copied select decode adds four loads
to ``u_regs.snapshot_select[0]``, on the worst shift path. Power and the
bench's cycle count moved because the 1.1 bench draws its stimulus from
one stream per process, so the workload run's random data and timing
differ from 1.0's. The bump currents of S10 range from 8.9 to 18.9 mA,
77.9 mA a rail (``make power-report-r11``).

Worst paths and clock
---------------------

Generated by ``scripts/compare_paths.py`` from the sign-off folders of S8
and S10 and the clock reports of their layouts. The picture of the 1.1
layout is ``doc/orne_vmu_r11_layout.png`` (``make doc/orne_vmu_r11_layout.png``). The 1.1 tree is the 1.0
tree with one more flop on the leaf net ``clknet_leaf_112_clk``.

Ten worst setup ends, func SS:

.. list-table::
   :header-rows: 1

   * - Rank
     - 1.0 end (start)
     - 1.0 slack (ps)
     - 1.1 end (start)
     - 1.1 slack (ps)
   * - 1
     - ``u_elem_buffer.skid_count[1]$_SDFF_PP0_/D`` (``ld_ready``)
     - +151.4 (SS)
     - ``u_addr_gen.decode_valid_q$_SDFFE_PP0P_/D`` (``u_req_port.request_head_q[19]$_SDFF_PP0_/QN``)
     - +152.8 (SS)
   * - 2
     - ``u_addr_gen.decode_valid_q$_SDFFE_PP0P_/D`` (``u_req_port.request_head_q[19]$_SDFF_PP0_/QN``)
     - +152.8 (SS)
     - ``u_counters.req_stalls_q[31]$_SDFFE_PP0P_/D`` (``u_counters.req_stalls_q[0]$_SDFFE_PP0P_/QN``)
     - +153.0 (SS)
   * - 3
     - ``u_elem_buffer.g_skid[0].u_entry_gate.u_icg/ENA`` (``ld_ready``)
     - +153.1 (SS)
     - ``u_elem_buffer.skid_count[1]$_SDFF_PP0_/D`` (``ld_ready``)
     - +154.3 (SS)
   * - 4
     - ``u_counters.req_stalls_q[31]$_SDFFE_PP0P_/D`` (``u_counters.req_stalls_q[0]$_SDFFE_PP0P_/QN``)
     - +153.1 (SS)
     - ``u_addr_gen.free_count_q[4][3]$_SDFFE_PP0P_/D`` (``u_addr_gen.current_valid_q$_SDFFE_PP0P_/QN``)
     - +156.0 (SS)
   * - 5
     - ``u_addr_gen.free_count_q[4][3]$_SDFFE_PP0P_/D`` (``u_addr_gen.current_valid_q$_SDFFE_PP0P_/QN``)
     - +156.0 (SS)
     - ``u_elem_buffer.g_skid[0].u_entry_gate.u_icg/ENA`` (``ld_ready``)
     - +156.0 (SS)
   * - 6
     - ``u_elem_buffer.g_skid[1].u_entry_gate.u_icg/ENA`` (``ld_ready``)
     - +158.0 (SS)
     - ``u_elem_buffer.g_skid[1].u_entry_gate.u_icg/ENA`` (``ld_ready``)
     - +160.9 (SS)
   * - 7
     - ``u_addr_gen.current_address_q[3][7]$_SDFFE_PP0P_/D`` (``u_addr_gen.current_valid_q$_SDFFE_PP0P_/QN``)
     - +162.5 (SS)
     - ``u_addr_gen.current_address_q[3][7]$_SDFFE_PP0P_/D`` (``u_addr_gen.current_valid_q$_SDFFE_PP0P_/QN``)
     - +162.5 (SS)
   * - 8
     - ``u_counters.req_stalls_q[29]$_SDFFE_PP0P_/D`` (``u_counters.req_stalls_q[0]$_SDFFE_PP0P_/QN``)
     - +163.4 (SS)
     - ``u_counters.req_stalls_q[29]$_SDFFE_PP0P_/D`` (``u_counters.req_stalls_q[0]$_SDFFE_PP0P_/QN``)
     - +163.4 (SS)
   * - 9
     - ``u_addr_gen.current_address_q[1][7]$_SDFFE_PP0P_/D`` (``u_addr_gen.current_valid_q$_SDFFE_PP0P_/QN``)
     - +163.7 (SS)
     - ``u_addr_gen.current_address_q[1][7]$_SDFFE_PP0P_/D`` (``u_addr_gen.current_valid_q$_SDFFE_PP0P_/QN``)
     - +163.7 (SS)
   * - 10
     - ``u_req_port.beat_count_q[1]$_SDFF_PP0_/D`` (``u_addr_gen.current_valid_q$_SDFFE_PP0P_/QN``)
     - +164.6 (SS)
     - ``u_req_port.beat_count_q[1]$_SDFF_PP0_/D`` (``u_addr_gen.current_valid_q$_SDFFE_PP0P_/QN``)
     - +164.6 (SS)

Ten worst hold ends in func, over SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - Rank
     - 1.0 end (start)
     - 1.0 slack (ps)
     - 1.1 end (start)
     - 1.1 slack (ps)
   * - 1
     - ``u_req_port.request_spare_q[10]$_SDFF_PP0_/D`` (``req_stride[3]``)
     - +5.1 (FF)
     - ``u_req_port.request_spare_q[10]$_SDFF_PP0_/D`` (``req_stride[3]``)
     - +5.1 (FF)
   * - 2
     - ``u_req_port.request_spare_q[0]$_SDFF_PP0_/D`` (``req_len[0]``)
     - +6.3 (FF)
     - ``u_req_port.request_spare_q[0]$_SDFF_PP0_/D`` (``req_len[0]``)
     - +6.3 (FF)
   * - 3
     - ``u_req_port.request_spare_q[8]$_SDFF_PP0_/D`` (``req_stride[1]``)
     - +6.8 (FF)
     - ``u_req_port.request_spare_q[8]$_SDFF_PP0_/D`` (``req_stride[1]``)
     - +6.8 (FF)
   * - 4
     - ``u_req_port.request_spare_q[1]$_SDFF_PP0_/D`` (``req_len[1]``)
     - +6.8 (FF)
     - ``u_req_port.request_spare_q[1]$_SDFF_PP0_/D`` (``req_len[1]``)
     - +6.8 (FF)
   * - 5
     - ``bank[0].u_queue.g_entry[6].value[52]$_DFF_P_/SI`` (``bank[0].u_queue.g_entry[15].value[52]$_DFF_P_/QN``)
     - +7.0 (FF)
     - ``bank[0].u_queue.g_entry[6].value[52]$_DFF_P_/SI`` (``bank[0].u_queue.g_entry[15].value[52]$_DFF_P_/QN``)
     - +7.0 (FF)
   * - 6
     - ``bank[6].u_queue.g_entry[6].value[32]$_DFF_P_/SI`` (``bank[6].u_queue.g_entry[12].value[22]$_DFF_P_/QN``)
     - +7.1 (FF)
     - ``bank[6].u_queue.g_entry[6].value[32]$_DFF_P_/SI`` (``bank[6].u_queue.g_entry[12].value[22]$_DFF_P_/QN``)
     - +7.1 (FF)
   * - 7
     - ``bank[0].u_queue.g_entry[8].value[14]$_DFF_P_/SI`` (``bank[0].u_queue.g_entry[15].value[14]$_DFF_P_/QN``)
     - +7.1 (FF)
     - ``bank[0].u_queue.g_entry[8].value[14]$_DFF_P_/SI`` (``bank[0].u_queue.g_entry[15].value[14]$_DFF_P_/QN``)
     - +7.1 (FF)
   * - 8
     - ``bank[0].u_queue.g_entry[8].value[26]$_DFF_P_/SI`` (``bank[0].u_queue.g_entry[15].value[26]$_DFF_P_/QN``)
     - +7.2 (FF)
     - ``bank[0].u_queue.g_entry[8].value[26]$_DFF_P_/SI`` (``bank[0].u_queue.g_entry[15].value[26]$_DFF_P_/QN``)
     - +7.2 (FF)
   * - 9
     - ``bank[3].u_queue.g_entry[7].value[34]$_DFF_P_/SI`` (``bank[3].u_queue.g_entry[4].value[34]$_DFF_P_/QN``)
     - +7.2 (FF)
     - ``bank[3].u_queue.g_entry[7].value[34]$_DFF_P_/SI`` (``bank[3].u_queue.g_entry[4].value[34]$_DFF_P_/QN``)
     - +7.2 (FF)
   * - 10
     - ``u_addr_gen.bank_request[216]$_DFF_P_/SI`` (``bank[4].u_queue.g_entry[12].value[37]$_DFF_P_/QN``)
     - +7.2 (FF)
     - ``u_addr_gen.bank_request[216]$_DFF_P_/SI`` (``bank[4].u_queue.g_entry[12].value[37]$_DFF_P_/QN``)
     - +7.2 (FF)

Clock clk at SS, from the project's clock report of each layout:

.. list-table::
   :header-rows: 1

   * - Layout
     - Mean insertion (ps)
     - Min (ps)
     - Max (ps)
     - Skew (ps)
   * - 1.0
     - 321.1
     - 311.0
     - 328.8
     - 17.7
   * - 1.1
     - 321.1
     - 311.0
     - 328.9
     - 17.8

Not run or left open
--------------------

- The repair stage has not yet repaired anything on a real miss, so its
  repair and its fill around changed cells are untested on this design.
- The bench cannot tell a slice in which an error at the CLEAR edge is
  captured from one in which it is lost, since the ports show only the
  window of the CLEAR (run record of the release 1.1 bench).
- Faults that remake views in a copy of the project rerun the stages whose
  keys the copy's new file dates outdate (sign-off's extraction, the GDS
  merge), so the faults check takes about 18 minutes.
- The 1.0 bench is unchanged and still gives different stimulus in the two
  simulators for one seed.

Release 1.1
-----------

Release 1.1 is commit 40e2c08. It adds ERROR bit 25 (OVERRUN), which
is 1 once a further request with a range or length error has reached the
error check after the captured one (orne-vmu ports and registers, section
Error capture). Nothing else changes: ports, pins, the rest of the register
map, throughput and latency are those of 1.0.

The change is a functional ECO on the routed release 1.0 database. make
rebuilds the 1.0 layout by the 1.0 rules, unchanged, and its final DEF is
the one of release 1.0 (SHA-256 beginning f393870530e2, in every clean
rebuild on eight threads from S7 to S11). The 1.1 RTL, bench and model
are whole files of their own under ``eco/`` beside their 1.0 versions, and
``eco/design_r11.json`` lists them. The patch (24 gates and one scan flop
added, three gates removed, 56 nets routed again) is derived from the 1.0
and 1.1 netlists and applied by ``eco/patch.tcl``. The new flop joins scan
chain 17, which grows from 656 to 657 flops. ``make signoff-r11`` runs
sign-off with ``signoff/orne_vmu_r11.toml``, which includes the locked
limits unchanged, freezes pins, pin order, outline, placement and clock
tree against the rebuilt 1.0 layout, and sets the targets of the change.

Release 1.1 is signed off: run S10, a whole ``make signoff-r11
SIGNOFF_ARGS=--release`` from a clean checkout of that commit beside the
lock folder, gave SIGNOFF PASS with the release bars, the lock, the frozen
check and the record check passing, and every one of the project's own
checks passed in the same run. Run S9, the same target with ``--record``
at 5b95ba1, recorded the 1.1 rows of ``runs/signoff.csv``. Every 1.0 target
holds for 1.1, since its configuration includes the locked limits
unchanged. Run S11, ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout with every 1.1 file in it, rebuilt release 1.0 with the same DEF
and gave SIGNOFF PASS again.

Targets of the change, and the 1.0 targets where 1.1 moved them, from S10:

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Target
     - Limit
     - Measured (S10)
   * - No start cell moved (frozen placement)
     - 0
     - 0 moved, 0 resized; 3 removed, each listed
   * - Cells added: the patch and any repair buffers
     - 25 (24 gates and the flop; no repair buffer)
     - 25
   * - Pins, pin order, outline, clock tree (frozen)
     - unchanged but for the new flop
     - 0 changes; the LEF is the 1.0 file byte for byte
   * - Nets routed again
     - (recorded)
     - 56
   * - Setup, func SS
     - at least +146.4 ps (1.0 less 5 ps)
     - +152.8 ps (1.0: +151.4)
   * - Hold at SS, TT and FF
     - at least 0
     - +16.1, +8.4, +5.1 ps
   * - Scan shift at 100 MHz
     - slack >= 0
     - setup +546.9 ps (SS), hold +5.1 ps (FF)
   * - Full scan, chains balanced
     - within one flop; 26 chains
     - 656 to 657 on clk (chain 17 now 657), 40 on cfg_clk; all shift
   * - clk insertion and skew at SS
     - under 400 ps and 40 ps
     - 328.9 ps max, 17.8 ps skew (1.0: 328.8, 17.7)
   * - Static IR drop
     - 2.4% at peak
     - VDD 1.43%, VSS 1.12% at 54.5 mW (estimate)
   * - Bench, coverage, mutants on the 1.1 sources
     - as for 1.0
     - 4000, 1000, 10 cycles; 99.6% lines, 99.1% branches; 29 of 30 and 18 of 20
   * - Planted faults
     - each caught
     - 11 of 11 (3 on OVERRUN, 8 on the project's checks of the 1.1 layout)

Closed for 1.1: the three findings of the release 1.0 review (orne-vmu
design review, V1 to V3). The documents speak in impersonal terms, the clk
insertion rise from S6 is traced to the tree built on the pin plan's
placement (runs C1 to C3), and the 1.1 bench gives the same stimulus for a
seed in both simulators. Open: the bench cannot tell an error at the CLEAR
edge that is captured from one that is lost; the repair stage of the patch
has not yet met a miss; the 1.0 bench still differs between the
simulators; the open items of release 1.0 (run record Release runs (S7, S8),
section Release 1.0) stand for 1.1 too.
