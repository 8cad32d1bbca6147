Release 2.1 clock gating of register groups (G0 to G2)
======================================================

Release 2.0 left several large register groups on ungated clk branches,
although each group's value is used only in some cycles. In sign-off's
power check of release 2.0 (run S24) such a flop draws about 1.1 uW, almost
all of it clock-pin internal power, against about 0.25 uW for a flop behind
a clock gate that is mostly closed. Release 2.1 puts these groups behind
the project's clock gate wrapper, one gate for each group and each bank,
slot or lane, with the enable that already decides when the value is used.
The function at the ports is unchanged: a gated payload is loaded in every
cycle in which its valid is set, and no consumer reads it in the others.

The changed units are copies in ``r21/rtl`` (address generator, bank queue,
receive FIFOs, element buffer, counters and the top, which takes scan_en to
the address generator and the counters), and ``design_r21.json`` lists
them. Each gate is ``vmu_clock_gate`` with scan_en on its test pin, and its
enable has the reset term where the group is reset.

Runs
----

All three runs are ``make eco-r21 PNR_THREADS=3`` with release 2.1's
settings (tools/r21.mk), followed by sign-off's power check on the ECO
layout:

- G0: the release 2.1 RTL before gating (main at 9bb9d19), the reference.
- G1: the gated RTL of c6f37c7.
- G2: the RTL of 3bede3f, G1 with the element buffer's three arrays
  declared packed (Checks, below). Synthesis gives the same cells and area
  as G1.

The power check of each run is
``signoff run signoff/orne_vmu_r21.toml --only power -j 1 -D layout=../../r21_base/pnr/7_eco --out build/so_power_g0``
(``r21_gated`` for G1, while G2's ran on ``build/r21`` itself without
``-D``). The layout variable points the check at a copy of a run's ECO
outputs, so that the next run could start in ``build/r21`` while the check
ran. G1 and G2 passed ``SIGNOFF_JOBS="-j 3"`` to the ECO's extraction, and
G0 ran it with the Makefile's ``-j 8``. The power check simulates the
workload on the final netlist, extracts it at TT and reads the power of
every instance into ``power/instances.tsv``. ``--only power`` needs nothing
else.

The per-group figures come from ``scripts/group_power.py``, which sums
``instances.tsv`` over each group's flops and clock gates and reads the
activity file of the same run for the mean toggles per clk cycle of the
flops' D pins and the fraction of cycles in which the group's enable flop
(the valid or fill bit) is high.

Activity
--------

The activity of G0 (and of S24, which agrees to three digits) shows the
groups below. Counts include each group's own valid flops, as in the power
report.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 12 12 24

   * - Group
     - Flops
     - G0 uW
     - D toggles a cycle
     - Used in cycles
     - Decision
   * - address generator bank_request payload
     - 581
     - 1068.4
     - 0.453
     - 54.7% (valid)
     - gated by ``send & target[bank]``
   * - bank queue bank_return payload
     - 518
     - 684.3
     - 0.174
     - 28.1% (valid)
     - gated by read_pending
   * - element buffer done_mask
     - 512
     - 526.2
     - 0.0075
     - fills 3.1%, a lane's completions 49%, over all slots
     - gated per slot by a fill or a completion into the slot
   * - element buffer descriptor
     - 184
     - 197.0
     - 0.0002
     - fills 3.1%, over all slots
     - gated per slot by its fill
   * - element buffer completion
     - 100
     - 115.8
     - 0.044
     - 49.2% (valid)
     - slot and row gated per lane by the buffer write
   * - bank queue tail
     - 112
     - 131.5
     - 0.068
     - 54.7% (request valid)
     - gated by the request valid
   * - receive FIFO write and read pointers
     - 98
     - 116.8
     - 0.080
     - 28.1% (return valid, pop)
     - gated by the return valid and by the pop
   * - bank, store and load stall counters
     - 96
     - 104.5
     - 0
     - 0% (stall flags)
     - gated by each stall, clear or reset
   * - error capture (error_q, error_held_q)
     - 34
     - 37.0
     - 0
     - 0% (error_valid)
     - gated by the first error, clear or reset
   * - snapshot_data
     - 32
     - 34.8
     - 0
     - 0% (acknowledge)
     - gated by the capture
   * - bank queue head
     - 112
     - 133.0
     - 0.068
     - 54.7% (issue)
     - not gated
   * - bank queue read_slot and read_index
     - 63
     - 115.3
     - 0.444
     - 28.1% (load issue)
     - not gated
   * - req_stalls_q
     - 32
     - 37.1
     - 0.054
     - 85.8% (req_stall)
     - not gated

Three groups stay on clk:

- The head pointer and read_slot/read_index load with issue and load_issue,
  the bank's oldest-first pick, which is fixed at one cycle because each
  pick feeds the next. A clock gate's enable is due earlier than a flop's D
  by the delay of the gated branch, so we keep the pick off gate enables.
  Gating them would return about 0.1 mW.
- The workload's requests wait in 86% of cycles, so REQ_STALLS counts in
  most cycles and a gate would save less than it costs.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 24 30 12 34

   * - Unit
     - Gate (instance)
     - Gates
     - Enable
   * - vmu_addr_gen
     - ``bank_bus[b].u_request_gate``
     - 7
     - ``send & target[bank]``, the request's next valid
   * - vmu_bank_queue
     - ``u_tail_gate``, ``u_return_gate``
     - 14
     - ``bank_request.valid | rst``; read_pending, the return's next valid
   * - vmu_return
     - ``g_fifo[b].u_write_gate``, ``u_read_gate``
     - 14
     - ``bank_return[b].valid | rst``; ``pop[b] | rst``
   * - vmu_elem_buffer
     - ``g_slot[s].u_descriptor_gate``, ``u_mask_gate``,
       ``g_completion[j].u_completion_gate``
     - 20
     - ``fill[s]``; ``fill[s] | (done_set[s] != '0) | rst``;
       ``element_done[j].valid``
   * - vmu_counters
     - ``u_bank_stall_gate``, ``u_store_stall_gate``,
       ``u_load_stall_gate``, ``u_error_gate``, ``u_snapshot_gate``
     - 5
     - each stall, ``clear_stalls`` or rst; the first error, clear or rst;
       the capture

The flops are the same 17,113 in synthesis, and the clock gates go from 184
to 244. The mask, descriptor, tail, pointer, counter, error and snapshot
registers would hold their value in every cycle in which their gate is
closed, so they follow the 2.0 registers exactly. The payloads take new
values only with their valid. The completion payload is read only through
``completion[j].valid``, the request payload only through the queue's
entry write, the return payload only through the receive FIFO's entry
write.

Figures
-------

Sign-off's power check at TT on each run's ECO layout. power_mw includes the
SRAM allowances (20 mW), so these figures are estimates as the check says.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Figure
     - G0
     - G1
     - G2
   * - power_mw
     - 55.703
     - 52.851
     - 52.577
   * - flops, mW
     - 7.349
     - 4.651
     - 4.660
   * - clock gates, mW
     - 0.097
     - 0.158
     - 0.158
   * - spare cells, mW
     - 0.223
     - 0.441
     - 0.223
   * - clock gates in the netlist
     - 184
     - 244
     - 244
   * - flops in synthesis
     - 17,113
     - 17,113
     - 17,113
   * - spare cells (spare flops)
     - 4,457 (215)
     - 5,639 (413)
     - 3,833 (215)
   * - scan chains on clk, flops
     - 25 of 690 and 691
     - 25 of 698 and 699
     - 25 of 690 and 691
   * - scan steps across gated branches (with cells)
     - 949 (362)
     - 914 (371)
     - 932 (328)
   * - worst setup, flow, SS, ps
     - 161.9
     - 201.2
     - 180.4
   * - worst hold, flow, ps
     - 9.9
     - 11.3
     - 10.9

Release 2.0's S24 read 56.24 mW. G0 is 0.54 mW lower, which is release
2.1's settings alone, with its RTL unchanged.

Per group, sign-off's instance power in uW (flops and their new gates):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Group
     - G0
     - G1
     - G2
   * - bank_request payload
     - 1068.4
     - 672.6
     - 671.6
   * - bank_return payload
     - 684.3
     - 306.1
     - 311.4
   * - done_mask
     - 526.2
     - 48.8
     - 48.7
   * - descriptor
     - 197.0
     - 3.7
     - 3.8
   * - completion
     - 115.8
     - 70.6
     - 71.7
   * - queue tail
     - 131.5
     - 92.1
     - 92.2
   * - receive FIFO pointers
     - 116.8
     - 61.8
     - 61.7
   * - stall counters, error capture, snapshot_data
     - 176.3
     - 2.5
     - 2.5
   * - all gated groups
     - 3016.3
     - 1258.2
     - 1263.6

The gated groups return 1.75 mW in G2, and the total falls by 3.13 mW.
The rest comes from the logic behind the payloads, which no longer toggles
while they hold: the bank queue entries, whose D pins take the request
payload, fall from 2.36 to 1.56 mW, the other flops outside the groups from
4.33 to 3.46 mW in all, and the other cells (crossbars, multiplexers, the
clock tree's buffers) from 7.64 to 7.14 mW. The 60 new clock gates draw
0.06 mW. The timing figures are the flow's own at the ECO stage, and we did not
trace why setup moved. Hold at every corner stays above the flow's margin
(G2 on the final extraction: SS 44.2, TT 24.2, FF 11.5 ps).

Spare cells
-----------

G1 carried 1,182 more spare cells than G0, and G2 618 fewer. The flow sizes
every island from the fewest islands that reach any point of the stall
counters' region, the box of u_counters' flops after global placement. In
G1 that point was reached by four islands instead of five, so every island
took two spare flops instead of one and eleven AND4 instead of nine. The
spare flops are on the clk tree and in the chains, so G1 paid 0.22 mW and
198 chain places for them, and its chains reached 698 and 699 of the 700
allowed. G2, with the same netlist under other names, placed the counters
elsewhere and got 3,833 spares with G0's 215 flops. The reach holds in all
three runs. Since 6471c78, which came after these runs, release 2.1 places
release 2.0's islands with their cells, so the spare count no longer
follows the counters' placement. G0 to G2 were built before it.

Checks
------

- Bench: until the bench's 2.1 selection reached main, the committed bench
  could not judge the 2.1 RTL. With the 2.0 selection (``+release=2.0``,
  the same runs), ten runs of twelve passed in both simulators on c6f37c7,
  and the other two (``registers,scan_shift`` and ``reset_cfg``) failed on
  REVISION alone (25 and 7 errors, every one a read of 0x24 giving
  00020100). Every RTL assertion held. After the merge of main (a44aad2),
  ``make bench-r21`` passed twelve of twelve in 13.2 s with a short-load
  rate of 4000, and ``make bench-verilator-r21`` passed twelve of twelve in 12.1 s.
- Proofs: ``make proofs-r21`` runs release 2.0's four tasks with 2.0's
  property modules on the 2.1 files (``formal/r21/mutants.sby``). The task
  group_lanes runs on the formal clock, because the request payload now
  has a gated clock, and the generator's scan_en is a free input there.
  All four were proved (group_lanes 19 s, queue_return 47 s, queue_credits
  21 s, elem_read 8 s). ``make proofs-r21-faults`` plants 2.0's seven faults
  in the 2.1 copies, and every one failed its task::

    proofs: fault lane_twice caught: generator_top.u_props: g_first[0].g_second[1].group_lanes_differ
    proofs: fault decode_before_take caught: generator_top.u_props: decode_slot_after_take
    proofs: fault short_credit_loop caught: queue_return_top.u_props: g_bank[0].queue_receive_credits
    proofs: fault lost_queue_credit caught: generator_top.u_props: g_credit[3].credits_conserved
    proofs: fault inflight_without_issue caught: elem_buffer_top.u_props: lanes_after_read
    proofs: fault output_without_beat caught: elem_buffer_top.u_props: data_taken_after_issue
    proofs: fault slot_busy_at_reset caught: elem_buffer_top.u_props: occupied_after_fill

- Equivalence: ``make equiv-r21`` proved the placed netlist equal to the
  RTL in G1 and again in G2::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants:
    scan_en=0, scan_mode=0

- Scan: ``make scan-sim-r21`` on G2's final netlist shifted every chain::

    SCAN PASS: 26 chains, 17316 flops of build/r21/pnr/7_eco.v shifted, cycles 947 period 10.0 ns, 3 s

  ``python3 scripts/scan_steps.py`` on each run's final netlist and DEF gave
  the steps across gated branches in the table above, under the 1,500 that
  the plan allows.
- Counters: ``make counters-sim-r21`` passed (COUNTERS PASS, each counter
  saturated, held, cleared and reset at all ones behind its new gate).
- Four states: before the merge, ``make xcheck-r21`` found no unknown
  control output after either reset and then failed on REVISION alone,
  since the four-state bench compared with release 2.0's word. After the
  merge it passed::

    XCHECK PASS: 956 clk edges judged, 17 requests, 22 store beats, 44 load beats, 14 register accesses

- Coverage and mutants. Before the merge these ran with an uncommitted
  copy of the reference model that took ``+release=2.1`` as release 2.0
  with REVISION 0x00020100. On c6f37c7,
  ``signoff run signoff/orne_vmu_r21.toml --only coverage,mutants -j 1 --out build/so_mutants_s1``
  passed coverage (100% of lines, 99.6% of branches) and both mutant bars
  (28 of 30, 15 of 20 in control). The second draw,
  ``signoff run signoff/orne_vmu_r21.toml --only mutants --seed 2 -j 2 --out build/so_mutants_s2``,
  caught 25 of 30, one short of the bar of 26, and 17 of 20. Two of its
  survivors only open a clock gate more often: a bit of the mask gate's
  enable stuck at 1, and the request skid's spare loaded once more while
  the skid holds one request. Sign-off replaces such a mutant when it
  proves it equivalent, but it could not model the design, because with a
  gated clock for each slot and lane the element buffer's unpacked arrays
  were read as memories with several write clocks
  (``Cannot find the model for subcircuit $mem_v2``). 3bede3f declares the
  three arrays packed, which keeps them as flops and leaves the logic as it
  was (synthesis gives the same cells and area). The runs on 3bede3f (with
  the copy of the model) and on a44aad2 (with the merged bench):

  .. list-table::
     :header-rows: 1
     :widths: 50 25 25

     * - Run
       - Result
       - Survivors
     * - 3bede3f, ``--only coverage,mutants -j 1 --out build/so_mutants_s1b``
       - coverage 100% of lines (584 of 584), 99.6% of branches (222 of 223); mutants 28 of 30, 17 of 20 (2 more proved equivalent)
       - 11, 14, 100, 104, 106
     * - 3bede3f, ``--only mutants --seed 2 -j 1 --out build/so_mutants_s2b``
       - 28 of 30 (4 more proved equivalent, 1 set aside), 17 of 20
       - 4, 5, 92, 94, 104
     * - a44aad2, ``--only coverage,mutants -j 2 --out build/so_mutants_s1c``
       - as on 3bede3f
       - 11, 14, 100, 104, 106
     * - a44aad2, ``--only mutants --seed 2 -j 1 --out build/so_mutants_s2c``
       - as on 3bede3f
       - 4, 5, 92, 94, 104

  Every survivor on 3bede3f and a44aad2 is one of release 2.0's, and the proofs of
  release 2.0, which ``make proofs-r21`` runs on the 2.1 files, cover it as
  in release 2.0 (Release 2.0 bench, Mutant survivors of release 2.0):
  in the first draw, the round-robin mask (100) and the receive FIFO entry
  gate stuck at 1 (104) by queue_return and ``&count`` stuck at 0 in
  BANK_STALLS (106) by queue_credits; in the second, the bank queue entry
  gate stuck at 1 and its inverted reset term (4, 104) by queue_return, the
  buffer SRAM read enable and ``buf_ren`` stuck at 1 (5, 94) by elem_read,
  and ``free_count_q`` held at its reset value (92) by queue_credits. The
  first draw's ``'~scan_mode'`` stuck at 1 in a buffer SRAM's write enable
  (11) and the row match of ``current_hit`` stuck at 1 (14) stay unproven,
  as in release 2.0. No new survivor needed a test or a proof, and the
  uncovered branch is the one that release 2.0 leaves.

Misses and what was not run
---------------------------

- The power figures, the layouts and the equivalence runs are of 3bede3f
  and earlier, before the merge of the bench's 2.1 selection. Sign-off's
  power check runs the workload with ``+release=2.1``, so G0 to G2 ran it
  with the uncommitted copy of the model (the first G0 check, without it,
  stopped on the unknown release). Its stimulus is the merged bench's and
  S24's: the workload's digest in G2's power check and in the merged
  bench's workload run is clk d8c054a19aa70fa4 over 4617 edges, cfg_clk
  2ed4d96042335a7d over 1026 edges, as in S24.
- Two survivors of the first draw (11 and 14) stay unproven, as in
  release 2.0.
- Sign-off's timing, clocks, IR drop, gate simulation and the other layout
  checks were not run on G1 or G2, and the power figures are at TT only.
  Setup and hold above are the flow's.
- The first G2 power run and the SS hold report of G2 stopped when the
  build disk filled up, and both were run again. The scan shift simulation
  ran on four threads for 3 s.
- The head pointer, read_slot and read_index and REQ_STALLS stay ungated
  (Activity, above). They draw 0.29 mW in G2, and gates would return about
  0.1 mW of it.
- No run was made with release 2.0's spare plan (Spare cells, above), so
  the power and chain figures of a 2.1 build on today's main will differ
  by the spares. The 25 clk chains had room for 237 more flops in G0, 37
  in G1 and 238 in G2.
