Release 1.3.1: the first metal-only change
==========================================

Release 1.3.1 makes the four stall counters saturate at all ones and reads
REVISION as 0x00010301, as a change of M1 to M5 and V0 to V4 alone on the
routed release 1.3 layout. The method is in orne-vmu specification and plan,
section Release 1.3.1: a metal-only change on the base. This record gives
the runs, the edit as built, its timing and the masks.

Runs
----

Each sign-off run is ``make signoff-r131`` from a clean clone of the
repository beside the lock, with an empty build folder, seven place-and-route
threads and eight sign-off jobs. The target builds release 1.0 and the
release 1.3 base side by side, synthesizes the 1.3.1 sources, applies the
edit, routes the changed nets, runs the sign-off command and then every own
check.

.. list-table::
   :header-rows: 1
   :widths: 8 16 18 58

   * - Run
     - Commit
     - Command
     - Outcome
   * - S17
     - 544fb75
     - --record
     - SIGNOFF FAIL: 29 checks passed, and the faults check did not start
       because two planted faults had the same name (counters_wrap, the
       counter simulation's and the scan test's). Every own check passed.
       47 min 37 s. The scan test's fault was renamed scan_counters_wrap.
   * - S18
     - 40d4dc2
     - --record
     - SIGNOFF PASS: 30 checks passed (lock, frozen 13 of 13, goals 14 of
       14, faults 21 of 21; record wrote the 19 orne_vmu_r131 rows), and
       every own check passed in the same run. 56 min 2 s.
   * - S19
     - b407d7b
     - --release
     - SIGNOFF PASS: 31 checks passed (lock 2 of 2, frozen 13 of 13, goals
       14 of 14, faults 21 of 21, record 21 of 21), and every own check
       passed in the same run. 54 min 59 s. Release 1.3.1. Every figure
       equals S18's; make trial-top-r131 on its build passed (691 pins,
       795 of 795 nets, 104 buses, 0 DRC markers).

The edit
--------

``make plan-r131`` reads release 1.3's final netlist and DEF and writes the
plan (``build/r131/pnr/counter_edit.json``) and the spare assignment
(``spare_assignment.csv``). The edit stage applies it to the 1.3 database.

::

    req: stall u_req_port.req_stall$_SDFF_PP0_ cut at net1616, 1 pins moved, prefix _31842_ (10 bits), 22 single bits
    bank: stall u_addr_gen.bank_stall$_SDFF_PP0_ cut at _31935_, 28 pins moved, prefix _31963_ (7 bits), 25 single bits
    store: stall u_addr_gen.store_stall$_SDFF_PP0_ cut at _32069_, 28 pins moved, prefix _32097_ (7 bits), 25 single bits
    load: stall u_elem_buffer.load_stall$_SDFF_PP0_ cut at _27625_, 4 pins moved, prefix _27640_ (7 bits), 25 single bits
    spares used: 49 (AND2x2 6, AND4x1 35, INVx1 4, NAND2x1 4)
    total added wire (HPWL): 901.2 um, weighted 1211.3 um
    longest hop: 49.8 um, req stall_gated spare_40_AND2x2_0 on net1616
    pins reconnected 275, nets created 49, nets changed 171, wires removed 117

A first plan put the detect on the incrementer's carry into bit 31. Added
up from that path's stage delays in the 1.3 timing, it would have left
about 100 ps of slack at SS, so the detect was moved to early nets (plan,
section Release 1.3.1). Two cuts then had to move off nets with wiring on
M6 and M7: the stall QN of BANK and STORE_STALLS, found by listing the
changed nets' layers (the AND2 that it feeds is now copied from a spare),
and the REQ_STALLS stall behind its last inverter (``net1617``), which the
plan's own check on held nets refused. A first assignment, on half-perimeter wire alone, placed the
REQ_STALLS AND2 beside the request port, so that a NAND2x1 drove the 54 um
hop (81 ps and a 138 ps slew in a placement estimate); counting the
detect's nets three times moved the hop onto the stall net, and the
placement estimate of that counter's worst path rose from +190.9 to
+211.7 ps.

The assignment, from ``build/r131/pnr/spare_assignment.csv`` of run S17
(the same in S18):

.. list-table::
   :header-rows: 1
   :widths: 10 14 24 52

   * - Counter
     - Role
     - Spare
     - Inputs, then output net
   * - bank
     - detect_0
     - ``spare_29_AND4x1_1``
     - ``_32056_`` ``_32052_`` ``_32044_`` ``_32049_``, ``r131_bank_detect_0``
   * - bank
     - detect_1
     - ``spare_29_AND4x1_4``
     - ``_31692_`` ``_31685_`` ``_31699_`` ``_31677_``, ``r131_bank_detect_1``
   * - bank
     - detect_2
     - ``spare_29_AND4x1_3``
     - ``_32042_`` ``_32036_`` ``_32031_`` ``_32026_``, ``r131_bank_detect_2``
   * - bank
     - detect_3
     - ``spare_17_AND4x1_5``
     - ``_32024_`` ``_32020_`` ``_32015_`` ``_31964_``, ``r131_bank_detect_3``
   * - bank
     - detect_4
     - ``spare_29_AND4x1_0``
     - ``_32065_`` ``_31975_`` ``_31970_`` ``_31977_``, ``r131_bank_detect_4``
   * - bank
     - detect_5
     - ``spare_17_AND4x1_7``
     - ``_31706_`` ``_31998_`` ``_32003_`` ``_32008_``, ``r131_bank_detect_5``
   * - bank
     - detect_6
     - ``spare_17_AND4x1_4``
     - ``_32010_`` ``spare_17_high`` ``spare_17_high`` ``spare_17_high``, ``r131_bank_detect_6``
   * - bank
     - partial_0
     - ``spare_29_AND4x1_2``
     - ``_31963_`` ``r131_bank_detect_0`` ``r131_bank_detect_1`` ``r131_bank_detect_2``, ``r131_bank_partial_0``
   * - bank
     - partial_1
     - ``spare_17_AND4x1_6``
     - ``r131_bank_detect_3`` ``r131_bank_detect_4`` ``r131_bank_detect_5`` ``r131_bank_detect_6``, ``r131_bank_partial_1``
   * - bank
     - saturated_n
     - ``spare_29_NAND2x1_0``
     - ``r131_bank_partial_0`` ``r131_bank_partial_1``, ``r131_bank_saturated_n``
   * - bank
     - stall_gated
     - ``spare_29_AND2x2_0``
     - ``_31935_`` ``r131_bank_saturated_n``, ``r131_bank_stall_gated``
   * - bank
     - stall_gated_n
     - ``spare_29_INVx1_0``
     - ``r131_bank_stall_gated``, ``r131_bank_stall_gated_n``
   * - bank
     - hold
     - ``spare_29_AND2x2_1``
     - ``r131_bank_stall_gated_n`` ``_27630_``, ``r131_bank_hold``
   * - load
     - detect_0
     - ``spare_29_AND4x1_5``
     - ``_32276_`` ``_32280_`` ``_27667_`` ``_27666_``, ``r131_load_detect_0``
   * - load
     - detect_1
     - ``spare_29_AND4x1_6``
     - ``_32270_`` ``_32266_`` ``_32262_`` ``_27660_``, ``r131_load_detect_1``
   * - load
     - detect_2
     - ``spare_18_AND4x1_7``
     - ``_32253_`` ``_32257_`` ``_32250_`` ``_32246_``, ``r131_load_detect_2``
   * - load
     - detect_3
     - ``spare_18_AND4x1_2``
     - ``_32288_`` ``_27641_`` ``_31658_`` ``_31663_``, ``r131_load_detect_3``
   * - load
     - detect_4
     - ``spare_18_AND4x1_6``
     - ``_32241_`` ``_31720_`` ``_31711_`` ``_27649_``, ``r131_load_detect_4``
   * - load
     - detect_5
     - ``spare_18_AND4x1_1``
     - ``_31701_`` ``_31680_`` ``_31693_`` ``_31670_``, ``r131_load_detect_5``
   * - load
     - detect_6
     - ``spare_18_AND4x1_4``
     - ``_31686_`` ``spare_18_high`` ``spare_18_high`` ``spare_18_high``, ``r131_load_detect_6``
   * - load
     - partial_0
     - ``spare_29_AND4x1_7``
     - ``_27640_`` ``r131_load_detect_0`` ``r131_load_detect_1`` ``r131_load_detect_2``, ``r131_load_partial_0``
   * - load
     - partial_1
     - ``spare_18_AND4x1_5``
     - ``r131_load_detect_3`` ``r131_load_detect_4`` ``r131_load_detect_5`` ``r131_load_detect_6``, ``r131_load_partial_1``
   * - load
     - saturated_n
     - ``spare_30_NAND2x1_0``
     - ``r131_load_partial_0`` ``r131_load_partial_1``, ``r131_load_saturated_n``
   * - load
     - stall_gated
     - ``spare_30_AND2x2_0``
     - ``_27625_`` ``r131_load_saturated_n``, ``r131_load_stall_gated``
   * - load
     - stall_gated_n
     - ``spare_30_INVx1_0``
     - ``r131_load_stall_gated``, ``r131_load_stall_gated_n``
   * - req
     - detect_0
     - ``spare_17_AND4x1_3``
     - ``_31691_`` ``_31684_`` ``_31675_`` ``_31698_``, ``r131_req_detect_0``
   * - req
     - detect_1
     - ``spare_17_AND4x1_2``
     - ``_31705_`` ``_31846_`` ``r131_req_q16`` ``_31872_``, ``r131_req_detect_1``
   * - req
     - detect_2
     - ``spare_17_AND4x1_0``
     - ``_31876_`` ``_31879_`` ``_31886_`` ``_31888_``, ``r131_req_detect_2``
   * - req
     - detect_3
     - ``spare_28_AND4x1_7``
     - ``_31932_`` ``_31927_`` ``_31923_`` ``_31919_``, ``r131_req_detect_3``
   * - req
     - detect_4
     - ``spare_28_AND4x1_6``
     - ``_31895_`` ``_31897_`` ``_31902_`` ``_31905_``, ``r131_req_detect_4``
   * - req
     - detect_5
     - ``spare_28_AND4x1_4``
     - ``_31914_`` ``_31911_`` ``spare_28_high`` ``spare_28_high``, ``r131_req_detect_5``
   * - req
     - partial_0
     - ``spare_17_AND4x1_1``
     - ``_31842_`` ``r131_req_detect_0`` ``r131_req_detect_1`` ``r131_req_detect_2``, ``r131_req_partial_0``
   * - req
     - partial_1
     - ``spare_28_AND4x1_5``
     - ``r131_req_detect_3`` ``r131_req_detect_4`` ``r131_req_detect_5`` ``spare_28_high``, ``r131_req_partial_1``
   * - req
     - q16
     - ``spare_17_INVx1_0``
     - ``_15397_``, ``r131_req_q16``
   * - req
     - saturated_n
     - ``spare_28_NAND2x1_0``
     - ``r131_req_partial_0`` ``r131_req_partial_1``, ``r131_req_saturated_n``
   * - req
     - stall_gated
     - ``spare_40_AND2x2_0``
     - ``net1616`` ``r131_req_saturated_n``, ``r131_req_stall_gated``
   * - store
     - detect_0
     - ``spare_30_AND4x1_2``
     - ``_32187_`` ``_32183_`` ``_32179_`` ``_32174_``, ``r131_store_detect_0``
   * - store
     - detect_1
     - ``spare_30_AND4x1_1``
     - ``_32172_`` ``_32167_`` ``_32163_`` ``_32159_``, ``r131_store_detect_1``
   * - store
     - detect_2
     - ``spare_30_AND4x1_0``
     - ``_32153_`` ``_32149_`` ``_32145_`` ``_32140_``, ``r131_store_detect_2``
   * - store
     - detect_3
     - ``spare_18_AND4x1_3``
     - ``_31721_`` ``_32133_`` ``_31712_`` ``_31707_``, ``r131_store_detect_3``
   * - store
     - detect_4
     - ``spare_18_AND4x1_0``
     - ``_32195_`` ``_31650_`` ``_31657_`` ``_31664_``, ``r131_store_detect_4``
   * - store
     - detect_5
     - ``spare_19_AND4x1_1``
     - ``_31669_`` ``_31679_`` ``_31700_`` ``_31687_``, ``r131_store_detect_5``
   * - store
     - detect_6
     - ``spare_19_AND4x1_2``
     - ``_31694_`` ``spare_19_high`` ``spare_19_high`` ``spare_19_high``, ``r131_store_detect_6``
   * - store
     - partial_0
     - ``spare_30_AND4x1_3``
     - ``_32097_`` ``r131_store_detect_0`` ``r131_store_detect_1`` ``r131_store_detect_2``, ``r131_store_partial_0``
   * - store
     - partial_1
     - ``spare_19_AND4x1_0``
     - ``r131_store_detect_3`` ``r131_store_detect_4`` ``r131_store_detect_5`` ``r131_store_detect_6``, ``r131_store_partial_1``
   * - store
     - saturated_n
     - ``spare_19_NAND2x1_0``
     - ``r131_store_partial_0`` ``r131_store_partial_1``, ``r131_store_saturated_n``
   * - store
     - stall_gated
     - ``spare_18_AND2x2_1``
     - ``_32069_`` ``r131_store_saturated_n``, ``r131_store_stall_gated``
   * - store
     - stall_gated_n
     - ``spare_18_INVx1_0``
     - ``r131_store_stall_gated``, ``r131_store_stall_gated_n``
   * - store
     - hold
     - ``spare_18_AND2x2_0``
     - ``r131_store_stall_gated_n`` ``_27630_``, ``r131_store_hold``

Equivalence
-----------

``make equiv-edit-r131`` proves the edited netlist (``8_edit.v``, scan
chains and all spares in, scan enables held at 0) equal to the
resynthesised 1.3.1 netlist, in mode replace, so that the 217 unused spare
flops need no partner. Paired register by register, the check gave no
answer (INCONCLUSIVE, unmatched registers: the spare flops). The proof took
about 20 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, scan_mode=0

Given release 1.3's netlist in place of the edit (planted fault
edit_not_made), it answers NOT-EQUIVALENT (exit 1), with reg_rdata[0] the
first point that differs. CI runs the same plan, edit and proof on release
1.3's placed layout (``make equiv-edit-placed-r131``, 47 spares there,
since the placed layout has no wiring to hold).

Routing
-------

The 171 changed nets were routed in the scratch session in 6.3 s on four
threads, with every other net held as special wiring, and spliced back
(record of the routing stage: ``metal_route_r131.rst``, run MR3). 168 were
routed and three have one pin and no wire. The router reported no
violation, the whole spliced layout none, and every one of the 45,123
unchanged NETS entries and the 36,375 shapes on V5 to M9 are release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Changed nets, wire (um)
     - M2
     - M3
     - M4
     - M5
   * - Release 1.3
     - 140.4
     - 105.4
     - 51.3
     - 6.3
   * - Release 1.3.1
     - 47.9
     - 54.1
     - 597.5
     - 522.0

The total wire of the changed nets went from 303.4 um to 1,221.5 um.

Masks
-----

``make mask-list-r131`` XORs the GDS of releases 1.3 and 1.3.1 layer by
layer under the top cell. Eight masks differ, all of them at or below M5.
M1 and V0 do not, because the route enters M1 only at the pins.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - GDS layer
     - Mask
     - XOR area (um2)
     - Shapes
   * - 20/0
     - M2
     - 2.4145
     - 3,936
   * - 21/0
     - V1
     - 0.2012
     - 621
   * - 25/0
     - V2
     - 0.2676
     - 826
   * - 30/0
     - M3
     - 2.4921
     - 2,905
   * - 35/0
     - V3
     - 0.2648
     - 613
   * - 40/0
     - M4
     - 14.7767
     - 1,769
   * - 45/0
     - V4
     - 0.2909
     - 505
   * - 50/0
     - M5
     - 12.6258
     - 778

Figures
-------

Figures of the record run S18, which the release run S19 repeated exactly,
against release 1.3's release run S16.
Power, IR drop and SRAM timing are estimates, as for release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3 (S16)
     - 1.3.1 (S18, S19)
   * - Setup, func SS / TT / FF (ps)
     - +161.2 / +271.5 / +332.1
     - +159.8 / +271.1 / +332.2
   * - Hold, func SS / TT / FF (ps)
     - +27.1 / +15.1 / +6.1
     - +27.7 / +15.2 / +6.1
   * - Setup, shift SS (ps)
     - +470.8
     - +462.9
   * - Mean clk arrival, SS / FF (ps)
     - 320.2 / 189.2
     - 320.3 / 189.2 (1.0: 321.1 / 185.1)
   * - Cells added, removed, moved, resized
     - (new layout)
     - 0, 0, 0, 0
   * - Nets rerouted
     - (new layout)
     - 171 (goal: at most 171)
   * - Wire length (um)
     - 359,271
     - 360,189
   * - Power on the workload (mW)
     - 55.1
     - 55.1
   * - IR drop VDD / VSS
     - 1.44% / 1.11%
     - 1.44% / 1.11%
   * - Leakage SS / TT / FF (uW)
     - 1,611.6 / 1,436.6 / 1,429.4
     - 1,611.5 / 1,436.6 / 1,429.4
   * - Bump currents (mA)
     - 9.2 to 19.0, 78.7 a rail
     - 9.2 to 19.0, 78.7 a rail
   * - SLVT share
     - 1.4%
     - 1.4%
   * - Coverage, lines / branches
     - 99.6% / 99.1%
     - 99.6% / 99.1% (2 points excluded)
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 17 of 20
   * - Planted faults
     - 12 of 12
     - 21 of 21
   * - Trial top on the LEF
     - 691 pins, 104 buses, 0 DRC
     - 691 pins, 795 of 795 nets, 104 buses, 0 DRC

The control mutant that survives in 1.3.1 and not in 1.3 is number 107,
``&count`` stuck at 0 in the excluded saturated branch, which the port
bench cannot reach (``bench_r131.rst``). The leakage, bump currents and
trial top come from make power-report-r131 and make trial-top-r131 on
S18's build.

Sign-off read the setup slack at SS 1.4 ps lower than release 1.3's. The
worst end is the same (ld_ready into the skid entry's clock gate), with the
same data path to the picosecond. Sign-off counts an input's budget from
the register whose clock arrival lies nearest the mean. The new wires
change the clock nets' coupling by a few attofarads (38.7312 to 38.7299 fF
on the first branch), and the register nearest the mean became
``bank[0].u_queue.g_entry[12].value[5]``, clocked 1.4 ps later than the
skid's write flop that release 1.3 used. The other nine worst ends keep
their slack within 0.1 ps.

The worst shift end fell from +470.8 to +462.9 ps. It is the
snapshot_select[0] decode into ``u_counters.snapshot_data[4]``, timed by
its 1.111 ns maximum delay, which is also the worst of that group in func.
Its first net (``rebuffer1593``'s) runs through the counters and carries
1.06 fF more beside the new M4 and M5 wires (10.44 against 9.39 fF), which
costs 7.8 ps along the path.

Through the change itself, ``make paths-r131`` on sign-off's extraction
gives the worst setup of +249.5 ps at SS (REQ_STALLS, through
``spare_17_AND4x1_1``, ``spare_28_NAND2x1_0`` and ``spare_40_AND2x2_0``)
and the worst hold of +75.1 ps at FF (LOAD_STALLS' gated stall). No hold
repair was needed, so no spare buffer was used.

Ten worst setup ends, func SS

.. list-table::
   :header-rows: 1

   * - Rank
     - 1.3 end (start)
     - 1.3 slack (ps)
     - 1.3.1 end (start)
     - 1.3.1 slack (ps)
   * - 1
     - ``u_elem_buffer.g_skid[0].u_entry_gate.u_icg/ENA`` (``ld_ready``)
     - +161.2 (SS)
     - ``u_elem_buffer.g_skid[0].u_entry_gate.u_icg/ENA`` (``ld_ready``)
     - +159.8 (SS)
   * - 2
     - ``u_elem_buffer.g_skid[1].u_entry_gate.u_icg/ENA`` (``ld_ready``)
     - +161.7 (SS)
     - ``u_elem_buffer.g_skid[1].u_entry_gate.u_icg/ENA`` (``ld_ready``)
     - +160.2 (SS)
   * - 3
     - ``u_addr_gen.decode_valid_q$_SDFFE_PP0P_/D`` (``u_req_port.request_head_q[0]$_SDFF_PP0_/QN``)
     - +172.2 (SS)
     - ``u_addr_gen.decode_valid_q$_SDFFE_PP0P_/D`` (``u_req_port.request_head_q[0]$_SDFF_PP0_/QN``)
     - +172.2 (SS)
   * - 4
     - ``u_addr_gen.decode_group_q[21]$_SDFFE_PP0P_/D`` (``u_req_port.request_head_q[0]$_SDFF_PP0_/QN``)
     - +172.5 (SS)
     - ``u_addr_gen.decode_group_q[21]$_SDFFE_PP0P_/D`` (``u_req_port.request_head_q[0]$_SDFF_PP0_/QN``)
     - +172.5 (SS)
   * - 5
     - ``u_elem_buffer.skid_count[1]$_SDFF_PP0_/D`` (``ld_ready``)
     - +180.8 (SS)
     - ``u_elem_buffer.skid_count[1]$_SDFF_PP0_/D`` (``ld_ready``)
     - +179.3 (SS)
   * - 6
     - ``u_addr_gen.error_valid$_SDFF_PP0_/D`` (``u_req_port.request_head_q[0]$_SDFF_PP0_/QN``)
     - +190.3 (SS)
     - ``u_addr_gen.error_valid$_SDFF_PP0_/D`` (``u_req_port.request_head_q[0]$_SDFF_PP0_/QN``)
     - +190.3 (SS)
   * - 7
     - ``u_elem_buffer.done_mask[3][0]$_SDFF_PP0_/D`` (``u_return.g_fifo[6].read_pointer[4]$_SDFFE_PP0P_/QN``)
     - +192.0 (SS)
     - ``u_elem_buffer.done_mask[3][0]$_SDFF_PP0_/D`` (``u_return.g_fifo[6].read_pointer[4]$_SDFFE_PP0P_/QN``)
     - +192.1 (SS)
   * - 8
     - ``u_elem_buffer.done_mask[1][0]$_SDFF_PP0_/D`` (``u_return.g_fifo[6].read_pointer[4]$_SDFFE_PP0P_/QN``)
     - +192.5 (SS)
     - ``u_elem_buffer.done_mask[1][0]$_SDFF_PP0_/D`` (``u_return.g_fifo[6].read_pointer[4]$_SDFFE_PP0P_/QN``)
     - +192.6 (SS)
   * - 9
     - ``u_req_port.request_ready_q$_SDFF_PP0_/D`` (``u_addr_gen.current_valid_q$_SDFFE_PP0P_/QN``)
     - +193.6 (SS)
     - ``u_req_port.request_ready_q$_SDFF_PP0_/D`` (``u_addr_gen.current_valid_q$_SDFFE_PP0P_/QN``)
     - +193.6 (SS)
   * - 10
     - ``u_elem_buffer.done_mask[1][34]$_SDFF_PP0_/D`` (``u_return.g_fifo[0].read_pointer[0]$_SDFFE_PP1P_/QN``)
     - +193.6 (SS)
     - ``u_elem_buffer.done_mask[1][34]$_SDFF_PP0_/D`` (``u_return.g_fifo[0].read_pointer[0]$_SDFFE_PP1P_/QN``)
     - +193.6 (SS)

Ten worst hold ends, func, over SS, TT and FF

.. list-table::
   :header-rows: 1

   * - Rank
     - 1.3 end (start)
     - 1.3 slack (ps)
     - 1.3.1 end (start)
     - 1.3.1 slack (ps)
   * - 1
     - ``u_req_port.beat_head_q[2]$_DFF_P_/SI`` (``spare_164_clk_flop_0/QN``)
     - +6.1 (FF)
     - ``u_req_port.beat_head_q[2]$_DFF_P_/SI`` (``spare_164_clk_flop_0/QN``)
     - +6.1 (FF)
   * - 2
     - ``u_req_port.beat_head_q[44]$_DFF_P_/SI`` (``bank[0].u_queue.g_entry[14].value[8]$_DFF_P_/QN``)
     - +6.5 (FF)
     - ``u_req_port.beat_head_q[44]$_DFF_P_/SI`` (``bank[0].u_queue.g_entry[14].value[8]$_DFF_P_/QN``)
     - +6.5 (FF)
   * - 3
     - ``bank[6].u_queue.g_entry[14].value[47]$_DFF_P_/SI`` (``bank[6].u_queue.g_entry[13].value[55]$_DFF_P_/QN``)
     - +6.5 (FF)
     - ``bank[6].u_queue.g_entry[14].value[47]$_DFF_P_/SI`` (``bank[6].u_queue.g_entry[13].value[55]$_DFF_P_/QN``)
     - +6.5 (FF)
   * - 4
     - ``bank[3].u_queue.g_entry[14].value[27]$_DFF_P_/SI`` (``bank[3].u_queue.g_entry[8].value[11]$_DFF_P_/QN``)
     - +6.6 (FF)
     - ``bank[3].u_queue.g_entry[14].value[27]$_DFF_P_/SI`` (``bank[3].u_queue.g_entry[8].value[11]$_DFF_P_/QN``)
     - +6.6 (FF)
   * - 5
     - ``bank[6].u_queue.g_entry[9].value[74]$_DFF_P_/SI`` (``spare_60_clk_flop_0/QN``)
     - +6.8 (FF)
     - ``bank[6].u_queue.g_entry[9].value[74]$_DFF_P_/SI`` (``spare_60_clk_flop_0/QN``)
     - +6.8 (FF)
   * - 6
     - ``bank[6].u_queue.g_entry[14].value[44]$_DFF_P_/SI`` (``spare_40_clk_flop_0/QN``)
     - +6.9 (FF)
     - ``bank[6].u_queue.g_entry[14].value[44]$_DFF_P_/SI`` (``spare_40_clk_flop_0/QN``)
     - +6.9 (FF)
   * - 7
     - ``bank[1].u_queue.g_entry[13].value[80]$_DFF_P_/SI`` (``bank[1].u_queue.g_entry[14].value[31]$_DFF_P_/QN``)
     - +7.0 (FF)
     - ``bank[6].u_queue.g_entry[12].value[52]$_DFF_P_/SI`` (``bank[6].u_queue.g_entry[13].value[62]$_DFF_P_/QN``)
     - +6.9 (FF)
   * - 8
     - ``bank[6].u_queue.g_entry[12].value[52]$_DFF_P_/SI`` (``bank[6].u_queue.g_entry[13].value[62]$_DFF_P_/QN``)
     - +7.1 (FF)
     - ``bank[1].u_queue.g_entry[13].value[80]$_DFF_P_/SI`` (``bank[1].u_queue.g_entry[14].value[31]$_DFF_P_/QN``)
     - +7.0 (FF)
   * - 9
     - ``bank[6].u_queue.g_entry[12].value[80]$_DFF_P_/SI`` (``bank[6].u_queue.g_entry[13].value[80]$_DFF_P_/QN``)
     - +7.1 (FF)
     - ``bank[6].u_queue.g_entry[12].value[80]$_DFF_P_/SI`` (``bank[6].u_queue.g_entry[13].value[80]$_DFF_P_/QN``)
     - +7.1 (FF)
   * - 10
     - ``bank[6].u_queue.g_entry[12].value[8]$_DFF_P_/SI`` (``bank[6].u_queue.g_entry[13].value[8]$_DFF_P_/QN``)
     - +7.3 (FF)
     - ``bank[6].u_queue.g_entry[12].value[8]$_DFF_P_/SI`` (``bank[6].u_queue.g_entry[13].value[8]$_DFF_P_/QN``)
     - +7.3 (FF)

Clock clk at SS

.. list-table::
   :header-rows: 1

   * - Layout
     - Mean insertion (ps)
     - Min (ps)
     - Max (ps)
     - Skew (ps)
   * - 1.3
     - 320.3
     - 305.9
     - 328.2
     - 22.3
   * - 1.3.1
     - 320.3
     - 305.9
     - 328.2
     - 22.3

Hashes
------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layout
     - DEF SHA-256 (first 12)
     - Where
   * - Release 1.0
     - f393870530e2
     - S17, S18, S19
   * - Release 1.3
     - b5bd3bd2abf3
     - S17, S18, S19
   * - Release 1.3.1
     - 6742b0606e7c
     - S17, S18, S19; GDS 17199307eaa8
   * - Releases 1.1 and 1.2
     - fbe4711c3a94, aeb1e5a5a3f6
     - V2

CI
--

CI (``.ci/run`` with an empty HOME) on a clean clone of 5c78ca0, on an idle
machine: 36 passed, 0 failed, 18 min 36 s. Its release 1.3.1 steps are the
sources' sign-off checks, bench, digests, four-state check and counter
simulation, and the edit with its proof on release 1.3's placed layout (95
s). An earlier run with three jobs beside run S18 passed the same 36 steps
in 30 min 36 s.

Run V2 rebuilt releases 1.1 and 1.2 (``make -j 2 eco-r11 eco-1ghz``) from
a clean clone of 4dbe93c in 14 min 34 s, with release 1.0 again under
them, and each DEF kept its release hash.

Not checked or weak
-------------------

- The scratch router does not see the clock trunks' non-default spacing
  rule. The routing stage counts new wires closer to a trunk than that rule
  instead: none of 255.
- The route uses M2 to M5, with M1 only at the pins.
- The counter simulation forces the bank stall, since no port traffic gives
  one alone, and runs on the RTL only. The netlist is covered by the
  equivalence proof and the scan test.
- Test patterns for release 1.3.1 are not generated here.
