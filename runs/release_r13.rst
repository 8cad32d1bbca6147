Release 1.3: flow runs B1 to B6 and sign-off runs S15 and S16
=============================================================

Release 1.3 is release 1.1's sources with REVISION, implemented afresh at
900 MHz by the release 1.0 flow scripts in build/r13, with spare islands.
Runs B1 to B6 decided its settings. S15 and S16 are whole ``make
signoff-r13`` runs from clean checkouts beside the lock folder, with empty
build folders, the flow on 8 threads and sign-off on 8 jobs.

Flow runs
---------

B1 took the 1.3 netlist through the final stage with release 1.0's
settings and no spares. Setup came out at +75.5 ps on the flow's own
extraction, against +145.6 ps for release 1.0. Both worst paths run from
the request head registers into the address decode, and the launch and
capture clocks differ by about the same amount in both. The difference is
the data path: synthesis of the 1.3 netlist mapped the range check's adder
into three R-threshold FAx1 full adders in series (948 ps of data against
874 ps), so a different but equal netlist lost about 70 ps there. Placements
of release 1.0's netlist with spares (SP1 to SP5, ``spare_cells.rst``)
ended anywhere from +30 to +160 ps after routing, with the tree and the
repair that follow.

The threshold swap of the 1.0 GHz grade moves every cell on a setup path
within a set slack of failing one threshold down, after each setup repair,
with flops, clock gates and the tree kept. Within 150 ps it took B2 to B4
to +137 to +162 ps. B5, at 200 ps, reached only +112.9 ps after global
routing, since the swap changes what repair does afterwards, so 150 ps was
kept.

B1 also showed the tree early: mean clk arrival 299.2 ps at SS and
174.7 ps at FF on the final stage, against release 1.0's 321.1 and 185.1.
The spare flops did not make it later. The root delay setting can only add
delay, and here that is the direction needed.

.. list-table::
   :header-rows: 1

   * - Run
     - Root delay (SLVT BUFx12f)
     - Swap within
     - Setup, final stage (ps)
     - Mean clk SS (ps)
     - Mean clk FF (ps)
   * - B1 (no spares)
     - none
     - none
     - +75.5
     - 299.2
     - 174.7
   * - B3
     - none
     - 150 ps
     - +137.4
     - 291.5
     - 169.7
   * - B2
     - one
     - 150 ps
     - +153.9
     - 305.9
     - 179.6
   * - B4
     - two
     - 150 ps
     - +159.7 (+162.2 on sign-off's extraction)
     - 320.2
     - 189.2
   * - release 1.0
     - none
     - none
     - +145.6
     - 321.1
     - 185.1

One buffer adds about 14 ps at SS and 10 ps at FF. Two put the mean
arrival 0.9 ps early at SS and 4.1 ps late at FF, within the 10 ps of the
drop-in rule at both, so release 1.3 takes the grade's two buffers. B6
repeated B4 on 8 threads instead of 4 and wrote the same final DEF
(SHA-256 b5bd3bd2abf3...), so the closure runs on 4 threads stand for the
release runs on 8.

S15: the record run
-------------------

``make signoff-r13 SIGNOFF_ARGS=--record`` at 65d94bc in 57 min 47 s:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        33 of 33 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       11 of 11 items passed, 958 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS orne_vmu_r13: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check on the 1.3 layout passed in the same run: floorplan and
scan targets (17 of 17), SLVT, scan shift through all 26 chains, four
states on the 1.3 netlist, bumps, clock arrival against the rebuilt
release 1.0 layout, views with the slot comparison, REVISION (24 of 24
bits), spares (9 of 9) and the hold reports. The rebuilt release 1.0 DEF
kept its hash f393870530e2. S15 ran before the abstract of release 1.2.1
and the deeper-pin fault of 1.3 were in, so its views comparison held pin
shapes only, with 280 joined wires noted, and it planted 11 faults.

S16: the release run
--------------------

``make signoff-r13 SIGNOFF_ARGS=--release`` at d8b55d3 in 62 min 46 s,
then ``make trial-top-r13`` and ``make power-report-r13`` in the same
checkout:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        33 of 33 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       12 of 12 items passed, 980 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS orne_vmu_r13: 31 passed; not applicable: antenna, rebuilt, levels

Every own check on the 1.3 layout passed in the same run, as in S15, and
the views check now compares the whole PIN sections with release 1.0's
(``PASS orne_vmu.lef: size 185.598 x 143.37 um and 693 PIN sections as
release 1.0's``). The twelfth fault is slot_pin_deeper, planted in 1.3's
LEF. The trial top on 1.3's LEF reached all 691 pins, routed 795 of 795
nets and 104 of 104 buses across the band, with 0 DRC markers.

Both runs built the same layouts, and run V1 at the same commit rebuilt
releases 1.1 and 1.2 with the DEF hashes of their releases, fbe4711c3a94
and aeb1e5a5a3f6 (``slot_abstract.rst``), so release 1.3's settings,
spare insertion and REVISION placement left the earlier releases as they
were. SHA-256, first 12 digits:

.. list-table::
   :header-rows: 1

   * - File
     - S15
     - S16
   * - release 1.0 ``build/pnr/7_eco.def``
     - f393870530e2
     - f393870530e2
   * - release 1.3 ``build/r13/pnr/7_eco.def``
     - b5bd3bd2abf3
     - b5bd3bd2abf3
   * - release 1.3 ``build/r13/pnr/7_eco.gds``
     - 01262e15c6c7 (with the write time)
     - 6fb2b285d428 (no write time, from e46b0f1 on)

Figures of S16
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (S16)
     - Release 1.1 (S10)
   * - Setup func SS, TT, FF (ps)
     - +161.2, +271.5, +332.1
     - +152.8 at SS
   * - Setup shift SS, TT, FF (ps)
     - +470.8, +688.1, +803.8
     -
   * - Hold func and shift SS, TT, FF (ps)
     - +27.1, +15.1, +6.1
     - +5.1 at FF
   * - Mean clk arrival SS, FF (ps, own clock report)
     - 320.2, 189.2 (1.0: 321.1, 185.1)
     - 321.1, 185.1
   * - clk insertion max and skew at SS (ps)
     - 328.2, 22.3
     - 328.9, 17.8
   * - Power on the workload, IR drop VDD and VSS
     - 55.1 mW, 1.44% and 1.11% (estimates)
     - 54.5 mW, 1.43% and 1.12%
   * - Leakage SS, TT, FF (uW, estimates)
     - 1,611.6, 1,436.6, 1,429.4
     - 1,592, 1,434, 1,428
   * - Bump currents (mA)
     - 9.2 to 19.0, 78.7 a rail
     - 8.9 to 18.9, 77.9 a rail
   * - Starting utilization
     - 53.2% (7,926 um2), spares 2.09% of the rows apart
     - as 1.0 (53.1%)
   * - SLVT, LVT
     - 1.4%, 6.3% of 47,022 instances
     - 1.1% (1.0)
   * - Spares
     - 3,634 cells, 372.2 um2, 201 islands, 217 flops
     -

The hold reports after each threshold swap (``make hold-reports-r13``, one
corner a session) gave +32.9, +16.8 and +3.0 ps at SS, TT and FF after the
tree stage on placement estimates, and +25.3, +14.3 and +6.2 ps on the final
layout with the flow's extraction. The tree stage's FF figure is before
routing, and hold repair on global routes takes it up again.

The REVISION check found each bit's twin 0.16 to 0.63 um from its live
cell. The spare-reach check gave the sizing case at the stall counters
(AND4x1 49 of 40, AND2x2 12 of 8, NAND2x1 7 of 4, INVx1 7 of 4, clk flops
6 of 4), 13 buffers in reach for the case's hold and 4 of the 4 needed for a
rewired bank SRAM input, and an access point on each of the 12,944 spare
pins.

Release 1.1 against 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's side is run V1's timing run of the rebuilt 1.1 layout
(``signoff run signoff/orne_vmu_r11.toml --only timing``, setup +152.8 ps
and hold +5.1 ps, as in S10), 1.3's is S16, each from its sign-off run's
slack table (``scripts/compare_paths.py --labels 1.1 1.3``). The threshold
swap lifted 1.3's ends within 150 ps of failing, so its wall starts 8 ps
higher and its tenth end is 29 ps above 1.1's. The worst two ends are the
skid entries' clock gate enables from ld_ready, as in the 1.0 GHz grade.
Five of 1.3's ten worst hold ends are scan inputs, three of them behind a
spare flop, whose QN joins the chain.

Ten worst setup ends, func SS
+++++++++++++++++++++++++++++

.. list-table::
   :header-rows: 1

   * - Rank
     - 1.1 end (start)
     - 1.1 slack (ps)
     - 1.3 end (start)
     - 1.3 slack (ps)
   * - 1
     - ``u_addr_gen.decode_valid_q$_SDFFE_PP0P_/D`` (``u_req_port.request_head_q[19]$_SDFF_PP0_/QN``)
     - +152.8 (SS)
     - ``u_elem_buffer.g_skid[0].u_entry_gate.u_icg/ENA`` (``ld_ready``)
     - +161.2 (SS)
   * - 2
     - ``u_counters.req_stalls_q[31]$_SDFFE_PP0P_/D`` (``u_counters.req_stalls_q[0]$_SDFFE_PP0P_/QN``)
     - +153.0 (SS)
     - ``u_elem_buffer.g_skid[1].u_entry_gate.u_icg/ENA`` (``ld_ready``)
     - +161.7 (SS)
   * - 3
     - ``u_elem_buffer.skid_count[1]$_SDFF_PP0_/D`` (``ld_ready``)
     - +154.3 (SS)
     - ``u_addr_gen.decode_valid_q$_SDFFE_PP0P_/D`` (``u_req_port.request_head_q[0]$_SDFF_PP0_/QN``)
     - +172.2 (SS)
   * - 4
     - ``u_addr_gen.free_count_q[4][3]$_SDFFE_PP0P_/D`` (``u_addr_gen.current_valid_q$_SDFFE_PP0P_/QN``)
     - +156.0 (SS)
     - ``u_addr_gen.decode_group_q[21]$_SDFFE_PP0P_/D`` (``u_req_port.request_head_q[0]$_SDFF_PP0_/QN``)
     - +172.5 (SS)
   * - 5
     - ``u_elem_buffer.g_skid[0].u_entry_gate.u_icg/ENA`` (``ld_ready``)
     - +156.0 (SS)
     - ``u_elem_buffer.skid_count[1]$_SDFF_PP0_/D`` (``ld_ready``)
     - +180.8 (SS)
   * - 6
     - ``u_elem_buffer.g_skid[1].u_entry_gate.u_icg/ENA`` (``ld_ready``)
     - +160.9 (SS)
     - ``u_addr_gen.error_valid$_SDFF_PP0_/D`` (``u_req_port.request_head_q[0]$_SDFF_PP0_/QN``)
     - +190.3 (SS)
   * - 7
     - ``u_addr_gen.current_address_q[3][7]$_SDFFE_PP0P_/D`` (``u_addr_gen.current_valid_q$_SDFFE_PP0P_/QN``)
     - +162.5 (SS)
     - ``u_elem_buffer.done_mask[3][0]$_SDFF_PP0_/D`` (``u_return.g_fifo[6].read_pointer[4]$_SDFFE_PP0P_/QN``)
     - +192.0 (SS)
   * - 8
     - ``u_counters.req_stalls_q[29]$_SDFFE_PP0P_/D`` (``u_counters.req_stalls_q[0]$_SDFFE_PP0P_/QN``)
     - +163.4 (SS)
     - ``u_elem_buffer.done_mask[1][0]$_SDFF_PP0_/D`` (``u_return.g_fifo[6].read_pointer[4]$_SDFFE_PP0P_/QN``)
     - +192.5 (SS)
   * - 9
     - ``u_addr_gen.current_address_q[1][7]$_SDFFE_PP0P_/D`` (``u_addr_gen.current_valid_q$_SDFFE_PP0P_/QN``)
     - +163.7 (SS)
     - ``u_req_port.request_ready_q$_SDFF_PP0_/D`` (``u_addr_gen.current_valid_q$_SDFFE_PP0P_/QN``)
     - +193.6 (SS)
   * - 10
     - ``u_req_port.beat_count_q[1]$_SDFF_PP0_/D`` (``u_addr_gen.current_valid_q$_SDFFE_PP0P_/QN``)
     - +164.6 (SS)
     - ``u_elem_buffer.done_mask[1][34]$_SDFF_PP0_/D`` (``u_return.g_fifo[0].read_pointer[0]$_SDFFE_PP1P_/QN``)
     - +193.6 (SS)

Ten worst hold ends, func, over SS, TT and FF
+++++++++++++++++++++++++++++++++++++++++++++

.. list-table::
   :header-rows: 1

   * - Rank
     - 1.1 end (start)
     - 1.1 slack (ps)
     - 1.3 end (start)
     - 1.3 slack (ps)
   * - 1
     - ``u_req_port.request_spare_q[10]$_SDFF_PP0_/D`` (``req_stride[3]``)
     - +5.1 (FF)
     - ``u_req_port.beat_head_q[2]$_DFF_P_/SI`` (``spare_164_clk_flop_0/QN``)
     - +6.1 (FF)
   * - 2
     - ``u_req_port.request_spare_q[0]$_SDFF_PP0_/D`` (``req_len[0]``)
     - +6.3 (FF)
     - ``u_req_port.beat_head_q[44]$_DFF_P_/SI`` (``bank[0].u_queue.g_entry[14].value[8]$_DFF_P_/QN``)
     - +6.5 (FF)
   * - 3
     - ``u_req_port.request_spare_q[8]$_SDFF_PP0_/D`` (``req_stride[1]``)
     - +6.8 (FF)
     - ``bank[6].u_queue.g_entry[14].value[47]$_DFF_P_/SI`` (``bank[6].u_queue.g_entry[13].value[55]$_DFF_P_/QN``)
     - +6.5 (FF)
   * - 4
     - ``u_req_port.request_spare_q[1]$_SDFF_PP0_/D`` (``req_len[1]``)
     - +6.8 (FF)
     - ``bank[3].u_queue.g_entry[14].value[27]$_DFF_P_/SI`` (``bank[3].u_queue.g_entry[8].value[11]$_DFF_P_/QN``)
     - +6.6 (FF)
   * - 5
     - ``bank[0].u_queue.g_entry[6].value[52]$_DFF_P_/SI`` (``bank[0].u_queue.g_entry[15].value[52]$_DFF_P_/QN``)
     - +7.0 (FF)
     - ``bank[6].u_queue.g_entry[9].value[74]$_DFF_P_/SI`` (``spare_60_clk_flop_0/QN``)
     - +6.8 (FF)
   * - 6
     - ``bank[6].u_queue.g_entry[6].value[32]$_DFF_P_/SI`` (``bank[6].u_queue.g_entry[12].value[22]$_DFF_P_/QN``)
     - +7.1 (FF)
     - ``bank[6].u_queue.g_entry[14].value[44]$_DFF_P_/SI`` (``spare_40_clk_flop_0/QN``)
     - +6.9 (FF)
   * - 7
     - ``bank[0].u_queue.g_entry[8].value[14]$_DFF_P_/SI`` (``bank[0].u_queue.g_entry[15].value[14]$_DFF_P_/QN``)
     - +7.1 (FF)
     - ``bank[1].u_queue.g_entry[13].value[80]$_DFF_P_/SI`` (``bank[1].u_queue.g_entry[14].value[31]$_DFF_P_/QN``)
     - +7.0 (FF)
   * - 8
     - ``bank[0].u_queue.g_entry[8].value[26]$_DFF_P_/SI`` (``bank[0].u_queue.g_entry[15].value[26]$_DFF_P_/QN``)
     - +7.2 (FF)
     - ``bank[6].u_queue.g_entry[12].value[52]$_DFF_P_/SI`` (``bank[6].u_queue.g_entry[13].value[62]$_DFF_P_/QN``)
     - +7.1 (FF)
   * - 9
     - ``bank[3].u_queue.g_entry[7].value[34]$_DFF_P_/SI`` (``bank[3].u_queue.g_entry[4].value[34]$_DFF_P_/QN``)
     - +7.2 (FF)
     - ``bank[6].u_queue.g_entry[12].value[80]$_DFF_P_/SI`` (``bank[6].u_queue.g_entry[13].value[80]$_DFF_P_/QN``)
     - +7.1 (FF)
   * - 10
     - ``u_addr_gen.bank_request[216]$_DFF_P_/SI`` (``bank[4].u_queue.g_entry[12].value[37]$_DFF_P_/QN``)
     - +7.2 (FF)
     - ``bank[6].u_queue.g_entry[12].value[8]$_DFF_P_/SI`` (``bank[6].u_queue.g_entry[13].value[8]$_DFF_P_/QN``)
     - +7.3 (FF)

Clock clk at SS
+++++++++++++++

.. list-table::
   :header-rows: 1

   * - Layout
     - Mean insertion (ps)
     - Min (ps)
     - Max (ps)
     - Skew (ps)
   * - 1.1
     - 321.1
     - 311.0
     - 328.9
     - 17.8
   * - 1.3
     - 320.3
     - 305.9
     - 328.2
     - 22.3

Open
----

- The worst setup end is ld_ready into the skid entry clock gate, with the
  hold buffers on the shared input net, as in the 1.0 GHz grade.
- The ECO stage found nothing to repair on 1.3 either (+162.2 ps setup on
  sign-off's extraction, no hold, slew, capacitance or fanout miss).
- The spread of B1 to B5 shows how far setup after routing moves with the
  tree and the repair on one netlist. Release 1.3's settings were chosen
  from those runs and hold on this netlist; a rebuild on changed sources
  must be judged on its own.
- The spares' hold estimates are lower bounds from Liberty tables, against
  the SRAM's typical-only model, and the SRAM case has exactly the four
  buffers it needs in reach of its worst input.

CI with release 1.3
-------------------

CI gained release 1.3's lock, design, bench, coverage and mutants check, its
bench in the team's simulator with the stimulus digests held to sign-off's
Verilator runs, its four-state check, and its flow through global
placement with spares, equivalence, the early sign-off and the floorplan,
threshold and REVISION checks. No step was removed: the steps now run in
two lanes side by side, the sources' checks in one and the flows through
global placement in the other, each in its own order.

A clean clone of d822e17, run as CI runs it (``.ci/run`` with an empty
HOME, every core) on an otherwise idle machine:

.. code-block:: text

   sources lane: signoff-sources 149 s, signoff-sources-r11 199 s, signoff-sources-1ghz 83 s,
     signoff-sources-r13 196 s, bench 7 s, bench-verilator 107 s, bench-r11 10 s,
     bench-digests-r11 2 s, xcheck-r11 3 s, bench-r13 12 s, bench-digests-r13 2 s, xcheck-r13 3 s
   layout lane: place 39 s, equiv 24 s, signoff-early 168 s, floorplan 29 s, slvt 3 s,
     scan-sim 5 s, bumps 3 s, place-1ghz 41 s, equiv-1ghz 23 s, signoff-early-1ghz 145 s,
     floorplan-1ghz 22 s, slvt-1ghz 1 s, place-r13 48 s, equiv-r13 22 s,
     signoff-early-r13 129 s, floorplan-r13 17 s, slvt-r13 2 s, revision-r13 4 s
   CI took 773 s
   30 passed, 0 failed                     (12 min 57 s for the whole .ci/run)

The commits after it change documents, run records and the four-state
netlist rule of 1.3 (now the 1.1 rule with the 1.3 bench), which CI does
not run.

Release 1.3
-----------

.. image:: ../doc/orne_vmu_r13_layout.png
   :width: 476
   :alt: Routed block of release 1.3, with the same macro placement and outline as release 1.0

Release 1.3 is commit d8b55d3. It is the next 900 MHz base for release
1.0's slot, built with a planned provision for metal-only changes: release
1.1's function plus REVISION at 0x24 (0x00010300, read-only, in the cfg_clk
domain), whose bits 23:0 each come from a pair of tie cells that a metal
change can swap, and 3,634 spare cells in 201 islands (2.09% of the
standard-cell rows) that serve no function of the release and are counted
apart. The first metal-only change on this base is a later release.
``make signoff-r13`` builds release 1.0 and then release 1.3 from its own
sources (``design_r13.json``, ``r13/``) in ``build/r13``, and runs sign-off
with ``signoff/orne_vmu_r13.toml``, whose limits are the locked orne_vmu
ones and whose frozen table holds ports, pins, pin order and outline to the
rebuilt release 1.0 layout. Every difference from release 1.0 is a make
variable whose default is release 1.0's (spare insertion, root delay and
threshold swap), and the DEFs of releases 1.0, 1.1 and 1.2 keep their
hashes.

Release 1.3 is signed off: run S16, a whole ``make signoff-r13
SIGNOFF_ARGS=--release`` from a clean checkout of that commit beside the
lock folder, gave SIGNOFF PASS with the release bars, and every one of the
project's own checks on the 1.3 layout passed in the same run. Run S15, the
same target with ``--record`` at 65d94bc, recorded the 1.3 rows of
``runs/signoff.csv``. Flow runs B1 to B6, S15 and S16 are recorded above,
the spare-cell runs in ``runs/spare_cells.rst`` and the bench in
``runs/bench_r13.rst``.

Targets of release 1.3 against the release run (S16), with release 1.0's
figure (S8, S11) where it helps:

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Target
     - Limit
     - Measured (S16)
   * - clk at 900 MHz, SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty
     - setup slack >= 0; goal at SS at least +132.8 ps
     - func +161.2 ps (SS), +271.5 (TT), +332.1 (FF); 1.0: +151.4, 1.1:
       +152.8
   * - Scan shift at 100 MHz, setup
     - slack >= 0
     - +470.8 ps (SS), +688.1 (TT), +803.8 (FF)
   * - Hold, 8 ps uncertainty
     - slack >= 0
     - func +27.1 (SS), +15.1 (TT), +6.1 ps (FF); shift the same; 1.0 FF
       +5.1
   * - Port budgets: west 445 ps in, east 555 ps out, south 2.5 ns
     - no easier than the specification
     - as locked, from the mean clock arrival
   * - Mean clk arrival at the registers
     - within 10 ps of release 1.0's at SS and FF
     - 320.2 ps at SS (1.0: 321.1), 189.2 ps at FF (1.0: 185.1)
   * - clk insertion and skew at SS
     - under 400 ps and 40 ps
     - 328.2 ps max, 22.3 ps skew (1.0: 328.8, 17.7); cfg_clk 117.6, 2.5
   * - Ports, pins, pin order, outline (frozen against the rebuilt 1.0 DEF)
     - unchanged
     - unchanged (frozen 4 of 4)
   * - LEF, pin order, bump and grid views
     - equal to release 1.0's
     - size and 693 PIN sections equal as text; pin order, bumps and grid
       equal but for their header lines
   * - Starting utilization
     - 53 +- 2%
     - 53.2% (7,926 um2 of synthesized cells); spares apart, 2.09% of the
       rows
   * - Cells
     - at most 86,000
     - 34,199 synthesized; 43,388 of the function placed; 3,634 spare cells
       (372.2 um2) apart
   * - SLVT share
     - at most 25% of instances
     - 1.4% (646 of 47,022, spares included; LVT 6.3%)
   * - Peak power and static IR drop, bumps only
     - 2.4% at peak
     - 55.1 mW; VDD 1.44% (10.1 mV), VSS 1.11% (7.8 mV) (estimates)
   * - Signals on M1 to M7, every third M7 track empty
     - no signal above M7, nothing on a reserved track
     - none above M7; 0 of 78,195 M7 shapes on a reserved track
   * - Throughput and latency
     - 4000 and 1000 elements per 1000 cycles; first element within 12
     - 4000, 1000, 10 cycles
   * - Full scan
     - chains balanced, at most 700 flops
     - 26 chains, 664 to 665 on clk, 56 on cfg_clk, spare flops included;
       all shift
   * - REVISION
     - 0x00010300; each bit's tie cell drives one pin in the cone of its
       reg_rdata bit, twin within a few um
     - bench reads 0x00010300; 24 of 24 bits, twins 0.16 to 0.63 um apart
   * - Spare provision
     - the sizing case within 20 um of the stall counters; islands over
       every unit's region; every site within about 20 um; near 2% of the
       rows
     - case met (AND4x1 49 of 40, AND2x2 12 of 8, NAND2x1 7 of 4, INVx1 7
       of 4, clk flops 6 of 4); 15 of 15 regions; farthest row point
       17.1 um; 2.09%; 12,944 spare pins with access; FF hold estimates met
       with 13 and 4 buffers in reach
   * - DRC, LVS, routing
     - no error beyond a stock block's
     - 0 judged DRC violations, LVS clean, 0 router violations
   * - Coverage, mutants, planted faults
     - 90%; 85% and 70%; each caught
     - 99.6% lines, 99.1% branches; 29 of 30 and 18 of 20; faults 12 of 12

Closed for 1.3: the review's findings S2 to S4 (rows A2 to A4 of the
orne-vmu design review). The island mix is derived by type from the sizing
case and checked against it, with FF hold estimates and pin access of every
spare; the REVISION constants keep both tie cells and the net into the read
multiplexer, placed side by side and checked on the final netlist. Open:
the hold estimates of the spare check are lower bounds from Liberty tables
against the SRAM's typical-only model, and the SRAM case has no spare buffer
to spare (four needed, four in reach of the worst input); the spare flops
are stitched into the chains, so test patterns must be generated for 1.3;
the threshold swap and the root delay came from runs B1 to B6, in which
setup after routing spread widely with the tree and repair, so a later
rebuild on changed sources must be judged on its own; the patch
derivation of release 1.1 (``eco/derive_patch.py``) stops on registers
that the released netlist has and the new one lacks, and every spare flop
is one, so the first metal-only change on this base must handle them; the
open items of releases 1.0 and 1.1 stand for 1.3 too.
