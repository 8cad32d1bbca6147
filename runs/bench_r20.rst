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
     - 2666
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

The 1.3.1 figure is the slot turnover of 12 cycles for four loads of eight
elements, 32 elements in 12 cycles. A window that starts at load 4 or ends
part way through a turn gives 2610 to 2640 instead, which is why the
window starts at load 8 and spans whole turns.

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
- The second mutant draw is one mutant short of the bar. Every survivor is
  logic that no port can observe, so no test is added for it, and the
  survivors stay listed here.
- Gate simulation and the four-state run on a netlist came later, on the
  layout of the first full pass S20: gatesim 24 of 24, and the four-state
  check of the final netlist with 956 clk edges (Release 2.0 first full
  pass).
