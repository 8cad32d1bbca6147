Release 2.0 bench
=================

Release 2.0 holds eight loads in flight where releases 1.0 to 1.3.1 hold
four, so that back-to-back loads of eight elements no longer wait for a
slot, and it reads REVISION as 0x00020000 (orne-vmu ports and registers,
sections Where requests meet, Throughput and latency and Register map).
Loads accepted and not finished are bounded by ten, the eight slots and the
two entries of the request skid.

The 2.0 bench, model, stimulus package, four-state bench and counter bench
are copies of the 1.3.1 files under ``r20/tb``, so that a diff against
``r131/tb`` shows the change. ``design_r20.json`` lists the bench's twelve
runs. The 1.3.1 bench is unchanged.

What changed in the bench
-------------------------

- The model holds eight slots and gives the bound as
  ``loads_accepted_limit()``, the slots and the two skid entries. REVISION
  reads 0x00020000.
- ``+release=1.3.1`` holds the slice to release 1.3.1's four slots, its bound
  of six and REVISION 0x00010301, so that the same bench measures release
  1.3.1.
- At every clk edge at which ten loads are accepted and not finished,
  req_ready must be low, since a high req_ready would let an eleventh in
  whenever one is offered.
- Lanes outside ld_mask must carry zero (section Load data). The 1.3.1 bench
  did not check this. Both releases pass.
- Four new tests (short_loads, bound, wrap and slot_errors), and rounds with
  every slot held in the clk and cfg_clk reset tests.
- ``+test`` takes several tests separated by commas, each from its own
  start-up of both resets. Sign-off takes at most twelve runs and the 1.3.1
  list already has twelve, so strides and lengths share a run, and the three
  slot tests follow back-pressure in another.
- A call whose arguments draw random numbers draws them in statements of
  their own. The two simulators evaluate the arguments of one call in
  different orders, and three runs first gave different stimulus digests in
  Verilator.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - What it checks
   * - short_loads
     - Three streams of 48 to 56 back-to-back loads of eight elements, strides
       up to 6, 28 and 255 and never a multiple of 7, ld_ready high. The
       window starts at load 8 and holds 24 or 32 loads, whole turns of an
       eight-slot ring and two of a four-slot one, so that it ends at least
       four loads before the stream. The lower of the acceptance rate and the
       first-beat rate is printed as ``FIGURE short_load_rate``. In release
       2.0 the run fails below 4000.
   * - bound
     - Seven rounds of twelve loads of one shape (64 elements, one element,
       eight elements, stride a multiple of 7, mixed, long then short, short)
       with ld_ready low. Exactly ten are accepted, then no more. In two
       rounds the beats are then taken one load at a time, and each finished
       load must let exactly one more in. Three rounds put a store behind the
       ninth load, which waits in the skid with it: ten requests are
       accepted, nine of them loads, and the loads on both sides of the store
       read its words. Every beat is checked once ld_ready rises.
   * - wrap
     - Nine to eighteen loads held with ld_ready low, then drained at full
       rate or 30%. Then 34 loads taken one at a time with every slot held,
       so that the ring goes round three times. Then every slot takes a
       stride-7 load of every length that is not a multiple of 4, so that
       each element of each slot is once the last of its beat to be written.
       Last, stores and loads on one 64-word region under 25% ld_ready. A
       slot's next load is short where its last was long, so that rows left
       behind would show.
   * - slot_errors
     - Seven rounds of twelve loads with range and length errors every other
       load, on every load, in the last slot and the skid, in every slot, in
       the skid only, or at random. Ten are accepted whatever the mix, each
       erroneous load returns its beats of zeros, and ERROR and OVERRUN are
       read back. Then 60 loads, 35% of them erroneous, under 35% ld_ready.
   * - reset_clk, added rounds
     - Four clk resets at the minimum length with ten loads held. A store
       request, its beat and a snapshot read of LOAD_STALLS wait across the
       reset and are taken in the first cycles after it. No beat of a held
       load appears afterwards, and ten new loads are taken.
   * - reset_cfg, added rounds
     - Six cfg_clk resets with ten loads held, each during a register access.
       A read of CTRL presented in the first cycle after the reset returns 0.
       The ten loads finish once ld_ready rises, the two still offered wait
       with ENABLE at 0, and they are taken once it is set.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Tests
   * - 1
     - ``+test=workload``
   * - 2
     - ``+test=throughput``
   * - 3
     - ``+test=short_loads``
   * - 4, 5
     - ``+test=random +seed=1``, ``+test=random +seed=2``
   * - 6
     - ``+test=strides,lengths``
   * - 7
     - ``+test=backpressure,bound,wrap,slot_errors``
   * - 8
     - ``+test=registers``
   * - 9, 10
     - ``+test=reset_clk``, ``+test=reset_cfg``
   * - 11, 12
     - ``+test=reset_both +seed=5``, ``+test=overrun +seed=1``

Figures
-------

make bench-r20 passed all twelve runs on the 2.0 RTL in 10.9 s, and make
short-loads-r131 gave the figure before the change, the same short-load run
on the 1.3.1 sources with ``+release=1.3.1``::

  short loads, strides up to 6: request rate 2666, load port rate 2666 over 32 loads
  FIGURE short_load_rate 2666
  PASS: +test=short_loads on release 1.3.1, log build/r20/tb_r131/short_loads.log

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3.1
     - Release 2.0
     - Bound
   * - short_load_rate
     - 2666 (steady state)
     - 4000
     - at least 4000
   * - fast_stride_rate
     - 4000
     - 4000
     - at least 4000
   * - slow_stride_rate
     - 1000
     - 1000
     - at least 1000
   * - first_element_cycles
     - 10
     - 10
     - at most 12
   * - cycles (workload)
     - 3541
     - 3541
     -

The 1.3.1 figure is the steady state: the slot turnover of 12 cycles for
four loads of eight elements, 32 elements in 12 cycles. The figure that
orne-vmu ports and registers defines is the least over all windows, and on
1.3.1 that is lower: a window that starts at load 4 or ends part way through
a turn gives 2610 to 2640. The bench measures one window, which starts at
load 8 and spans whole turns, so on 1.3.1 it prints the steady state. On
2.0 that window gives 4000; the other windows, those that start at loads 4
to 7 among them, are not measured.

With ``+release=1.3.1`` every test of the 2.0 bench also passes on the 1.3.1
sources, the bound at six. Without it the bench fails there, as it should::

  bound, round 0: 6 of 12 requests accepted with ld_ready low, expected 10
  read of 0x24 gave 00010301, expected 00020000
  short loads at 2666 elements per 1000 cycles, at least 4000 expected

A model with the skid at one entry (bound five) fails on the 1.3.1 sources
at the first sixth load with ``req_ready high with 5 loads accepted and not
finished, limit 5``. A completion bit planted early for element 14 of slot 3
of the 2.0 RTL fails the wrap test with ``element 14 (word 1555) is
c0de0365f0a38059, expected c0de0613520ea269``, and passes the random runs.

Other runs
----------

- make bench-verilator-r20 passed all twelve runs (build 10 min 16 s on four
  threads, runs 11.8 s). make bench-digests-r20 gave the same stimulus
  digest for all twelve runs against it and against sign-off's Verilator
  runs.
- make xcheck-r20 passed (``956 clk edges judged, 17 requests, 22 store
  beats, 44 load beats, 14 register accesses``). The four-state bench now
  holds ten loads with ld_ready low so that every slot is taken, then adds
  four so that the ring wraps. It fails on the 1.3.1 sources on REVISION.
- make counters-sim-r20 passed. The 2.0 top keeps the counter block as
  ``u_counters`` with release 1.3.1's signal names, so the white-box bench's
  hierarchy paths hold unchanged. It fails on the counters_wrap patch (36
  errors).

Coverage and mutants
--------------------

``signoff run signoff/orne_vmu_r20.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/so_bench`` on the RTL of main at 9537d3f:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - lock
     - pass
   * - design
     - fail: constraints/orne_vmu_r20_func.sdc, which design_r20.json names,
       does not exist yet
   * - bench
     - pass, 12 of 12 runs, 22.2 s in all
   * - coverage, lines
     - 99.7% (576 of 578)
   * - coverage, branches
     - 99.1% (228 of 230)
   * - mutants, all
     - 28 of 30
   * - mutants, control
     - 17 of 20, 2 more proved equivalent

The points not reached are the BANK_STALLS increment and the branch in which
a snapshot access waits for the acknowledge of the previous one to fall, as
in release 1.3.1. The saturated counter branch has release 1.3.1's
exclusion, and the counter simulation covers it.

The survivors, none of which a port-level test can kill:

- ``'~scan_mode' stuck at 1`` in a buffer SRAM's write enable. Buffer writes
  need bank reads, which scan_mode also holds off, and functional operation
  holds scan_mode at 0.
- ``(completion[j].row_select & read_beat_select) != '0`` stuck at 1 in
  ``current_hit``, and ``request[j] != '0`` stuck at 0 in the round-robin
  mask of a return arbiter. A load's elements complete in element order (a
  group a cycle, or one element a cycle for strides that are multiples of 7),
  and the returns of one cycle go to four different buffers. No completion
  of a later row arrives while the current row waits in that lane, and no
  arbiter ever sees two requests.
- A receive FIFO entry's clock gate enable stuck at 1. No entry waits, for
  the same reason, so a second capture is never read.
- ``'&count' stuck at 0`` in BANK_STALLS, the excluded saturated branch.

A second draw (``--only mutants --seed 2 --out build/so_bench_seed2``)
caught 25 of 30 (2 more proved equivalent), one short of the bar of 26, and
17 of 20. Its five survivors in the whole draw also change nothing at the
ports: a bank queue entry's clock gate enable stuck at 1 (entries never
wait), a buffer SRAM's read enable stuck at 1 (its read data is used only in
the cycle after a read that the drain asked for), a bank SRAM's ``ce_in``
stuck at 1 behind its gated clock, and the reset values of ``done_mask`` and
``decode_slot_q``, which a fill or a decode overwrites before they are used.
The control survivors are ``free_count_q`` held at its reset value (the
credit loops never run dry), ``buf_ren`` stuck at 1 (as the read enable) and
a bank queue entry gate whose reset term is inverted. Before the wrap test's
stride-7 sweep, a completion bit stuck at 1 in ``done_set`` survived the
same draw on the first 2.0 RTL.

Misses and what was not run
---------------------------

- The design check failed in these runs, because the 2.0 constraints did
  not exist yet. With them it passes (14 of 14 in S20 and in CI).
- The second mutant draw was one mutant short of the bar in these runs.
  Sign-off 1.6d's draw and the scan_shift test later brought it to 26 of
  30 (Mutant survivors of release 2.0, below).
- Gate simulation and the four-state run on a netlist came later, on the
  layout of the first full pass S20: gatesim 24 of 24, and the four-state
  check of the final netlist with 956 clk edges (Release 2.0 first full
  pass).

Mutant survivors of release 2.0
-------------------------------

Both mutant draws were run again on the RTL of 6d6d2bf with sign-off 1.6d,
to get each survivor's exact change:

- ``signoff run signoff/orne_vmu_r20.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_mut``
- ``signoff run signoff/orne_vmu_r20.toml --only mutants --seed 2 -j 4 --out build/so_mut_seed2``

The first draw caught 28 of 30 and 17 of 20 in control, as above. The
second caught 26 of 30 (2 more proved equivalent) and 17 of 20, so it now
meets its bar of 26. This sign-off version sets aside the bank SRAM's
``ce_in`` mutant by rule and redraws it, which the run above did not.

A survivor is either killed by a port-level test or shown to change nothing
at the ports by a proof on the unmodified RTL. No port-level scenario
exists for most of them, because the slice passes every element through its
queues and receive FIFOs in fixed time, so the logic for a waiting entry is
never used. The proofs run with ``make proofs-r20`` (sby, in
``formal/r20``), and each task is seen to fail on an edited copy of the RTL
with ``make proofs-r20-faults``.

The one new test, ``scan_shift``, runs two shift sessions with both clocks
at 10 ns, scan_en and scan_mode high and the resets held high, then both
resets, and reads the whole memory back (orne-vmu ports and registers,
section Scan: while scan_mode is 1 the SRAMs are neither read nor written,
and a reset never clears memory). In RTL the functional logic keeps running
with every clock gate open, so the bank queue entries take the generator's
idle outputs at every edge. A bank SRAM whose chip enable pin is held high
is then written, and the read-back finds it. The test runs with the
registers test (``+test=registers,scan_shift``), since the bench already has
its twelve runs. Run on a copy of the sources with ``ce_in`` tied high in
every bank (an edit in the build folder, not kept), its read-back failed at
a word of each of the seven banks, and sign-off's second draw catches the
``ce_in`` mutant with it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Survivor
     - Draw
     - Covered by
     - Result
   * - ``'~scan_mode'`` stuck at 1 in ``buffer[3].u_sram.write_enable``
     - 1
     - none
     - unproven, see below
   * - ``(completion[j].row_select & read_beat_select) != '0`` stuck at 1
       in ``current_hit``
     - 1
     - none
     - unproven, see below
   * - ``request[j] != '0`` stuck at 0 in ``g_lane[1].priority_mask``
     - 1
     - proof queue_return, ``one_request``: each buffer arbiter sees at most
       one request a cycle, so its grant does not depend on the mask
     - proved, 25 s
   * - ``g_fifo[5].entry_write[6]`` stuck at 1 in a receive FIFO entry's
       gate enable
     - 1
     - proof queue_return, ``fifo_pops``, ``fifo_count``, ``fifo_write``: a
       FIFO holds at most the return of the last cycle and pops it at once,
       so an entry is read only in the cycle after its write
     - proved
   * - ``&count`` stuck at 0 in ``bank_stalls_q``
     - 1
     - proof queue_credits, ``no_bank_stall``: bank_stall is never high
       after a reset, so BANK_STALLS stays 0 and never saturates
     - proved, 10 s
   * - ``bank[1].u_queue.g_entry[10]`` gate enable stuck at 1
     - 2
     - proof queue_return, ``queue_issues``, ``queue_count``, ``queue_tail``,
       ``queue_head_entry``: a queue holds at most the request of the last
       cycle and issues it at once, so an entry is read only in the cycle
       after its write
     - proved
   * - ``ren`` stuck at 1 in ``buffer[1].u_sram.read_enable``
     - 2
     - proof elem_read, ``data_taken_after_issue``, ``lanes_after_read``:
       SRAM read data are taken only in the cycle after an issued read, and
       carry lanes only after a read of the SRAMs, which both designs make
     - proved, 25 s
   * - ``ce_in`` stuck at 1 in ``bank[5].u_sram`` (set aside before)
     - 2
     - test ``scan_shift``
     - caught by ``+test=registers,scan_shift``
   * - ``done_mask[s] <= '0`` inverted (reset value all ones)
     - 2
     - proof elem_read, ``occupied_after_fill``, ``current_after_fill``: the
       drain uses a slot's mask only while the slot or the current beat is
       occupied, and that needs a fill since the reset, which rewrites the
       mask
     - proved
   * - reset value of ``decode_slot_q`` bit 0 inverted
     - 2
     - proof group_lanes, ``decode_slot_after_take``: the generator sends
       from the decode register only after a request was taken since the
       reset, which loads the register
     - proved, 5 s
   * - ``free_count_q[bank] <= FREE_RESET`` stuck at 1 (held at the reset
       value)
     - 2, control
     - proof queue_credits, ``credits_conserved``, ``queue_credit_left``:
       free count, request, queue entry and returning credit add up to the
       queue depth, so the count never falls below 13 and a credit is always
       there
     - proved
   * - ``buf_ren`` stuck at 1
     - 2, control
     - proof elem_read, as for ``ren`` above
     - proved
   * - ``rst`` inverted in ``bank[3].u_queue.g_entry[6]``'s gate enable
     - 2, control
     - proof queue_return, as for the entry gate above (entries have no
       reset, and after a reset the gate is open in every cycle)
     - proved

The queue_return task assumes that the bank requests of one cycle go to
different buffer lanes, and group_lanes proves that for the generator with
every input free. The queue_credits task assumes that a queue with an entry
issues it, which queue_return proves. Each assumption is proved in a task
that does not rely on the one that uses it. The proofs cover functional
mode, with scan_en and scan_mode at 0 and every other port free, from the
first clk edge with the internal reset asserted, and resets at any time
after. The SRAM read data are free, and the kit's clock gate is modelled as
a latch and an AND gate.

Figures after the test, with ``scan_shift`` in the bench:

- ``signoff run signoff/orne_vmu_r20.toml --only lock,design,bench,coverage,mutants -j 2 --out build/so_mut_after``:
  bench 16 of 16 items, coverage 99.7% of lines (576 of 578) and 99.1% of
  branches (228 of 230), mutants 28 of 30 and 17 of 20 in control (2 more
  proved equivalent).
- ``signoff run signoff/orne_vmu_r20.toml --only mutants --seed 2 -j 2 --out build/so_mut_seed2_after``:
  26 of 30 (2 more proved equivalent, none set aside) and 17 of 20. The
  ``ce_in`` mutant is now caught by ``+test=registers,scan_shift``.

The lock check failed in both first-draw runs, because
``signoff/orne_vmu_r20.limits.toml`` differs from its locked copy, which has
a die-area goal that this branch does not.

``make proofs-r20`` took 68 to 80 s on one solver thread at a time
(group_lanes 5 s, queue_return 25 to 35 s, queue_credits 10 s, elem_read
25 s). ``make proofs-r20-faults`` took 112 s, and every fault failed its
task in the base case::

  proofs: fault lane_twice caught: generator_props: g_first[5].g_second[6].group_lanes_differ
  proofs: fault decode_before_take caught: generator_props: decode_slot_after_take
  proofs: fault short_credit_loop caught: queue_return_top.u_props: g_bank[0].queue_receive_credits
  proofs: fault lost_queue_credit caught: generator_top.u_props: g_credit[2].credits_conserved
  proofs: fault inflight_without_issue caught: elem_buffer_top.u_props: lanes_after_read
  proofs: fault output_without_beat caught: elem_buffer_top.u_props: data_taken_after_issue
  proofs: fault slot_busy_at_reset caught: elem_buffer_top.u_props: occupied_after_fill

The
mutant draws themselves do not change with the proofs, so both draws keep
their surviving counts of 2 and 3 (first) and 3 and 3 (second, with
``ce_in`` caught in place of the one set aside).

Two survivors stay unproven:

- ``'~scan_mode'`` stuck at 1 in a buffer SRAM's write enable. It is the
  same design whenever scan_mode is 0, which functional mode requires, so it
  can differ only in shift mode, with the slice idle or its state about to be
  replaced. A buffer write made then is harmless if every drained lane is
  written after its slot's fill. That property, for one symbolic slot, row
  and lane, was tried with PDR and did not finish in 900 s, so it is not in
  ``make proofs-r20``. The scan_shift test does not reach it, because an idle
  slice asks for no buffer write.
- The row match in ``current_hit`` stuck at 1. It would matter only if a
  completion for a later row of the read slot arrived in a lane whose
  element of the current beat was still missing. The proofs show that every
  element takes the same time from generator to buffer, and the generator
  sends each load's elements in order, so this does not happen. The last
  link, from the generator's element order to the order of completions at
  the drain, is argued here and not proved.

The scan_shift test on the stitched netlist
-------------------------------------------

The record run S22 (9f74373) failed gate simulation on one run of 24: the
final netlist's ``+test=registers,scan_shift`` with every start state::

  fail final/test=registers,scan_shift: fails from seed1, seed2, seed3, ones: BENCH FAIL,
    after: ERROR 18194.293 ns (clk 16368): load beat with no load outstanding

In the final netlist scan_en shifts the chains, so the session leaves
arbitrary values in every flop, and the test then dropped scan_mode and ran
four clk edges before the resets. The output register offered a beat from
that state, and the bench judged it. The RTL has no chains, so the RTL runs
and the synthesized netlist passed. A tester ends a session with a reset, so
the test now does the same: ld_ready is held low, the ports are not judged
from the first shift edge until the closing reset is released, both resets
fall while scan_mode still holds the SRAMs off and takes the synchronizers
out, and scan_mode falls only while the resets are held (9cba3da). On S22's
layout (``--only design,bench,gatesim -j 4 --out build/so_gs``) the final
netlist's run then passed from all four start states, and the second draw
(``--only mutants --seed 2 -j 3 --out build/so_mut2``) still catches the
bank ``ce_in`` mutant: 26 of 30 (2 more proved equivalent) and 17 of 20.

