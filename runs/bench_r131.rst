Release 1.3.1 bench
===================

Release 1.3.1 makes the four stall counters saturate at 0xFFFFFFFF and sets
REVISION to 0x00010301 (orne-vmu ports and registers, section Register map).
A counter at all ones holds while its stall condition is true, and a CLEAR of
bit 1 or the clk reset at the same edge still takes it to zero. Releases 1.0
to 1.3 wrap.

The 1.3.1 bench, model, stimulus package and four-state bench are copies of
the 1.3 files under ``r131/tb``, so that a diff against ``r13/tb`` shows the
change, and ``design_r131.json`` lists them with the same twelve runs. The
1.3 bench is unchanged.

What changed in the bench
-------------------------

- The model reads REVISION as 0x00010301.
- The model gives a counter's register value from the number of stall
  cycles the bench has counted, held at 0xFFFFFFFF (``stall_count_word``),
  and every read of REQ_STALLS and LOAD_STALLS is checked against it instead
  of the count cut to 32 bits.

The bench stays port-only, since gate simulation runs it on the netlists. From
the ports a counter needs 2^32 stall cycles (about 4.8 s at 900 MHz) to reach
all ones, so the bench checks counting, the clear and REVISION, and the
saturation is checked by the counter simulation below.

Counter simulation
------------------

``make counters-sim-r131`` runs ``r131/tb/orne_vmu_counters_tb.sv`` on the
whole 1.3.1 RTL in the team's simulator, in four states. The request, store
and load stall conditions come from the ports (a request held with ENABLE at
0, a store of 64 elements without beats, a load of 64 elements with ld_ready
low). No port traffic gives a bank stall, so the bench forces
``u_counters.bank_stall`` instead.

For each counter in turn the testbench

- deposits 0xFFFFFFF0 and checks the count up to all ones after 15 stall
  cycles, then 64 more stall cycles at all ones,
- reads the counter through the register port at all ones,
- writes CLEAR with bit 1 while the counter holds all ones and its stall
  condition is true, and checks that the counter counts again from zero,
- deposits 0xFFFFFFFE and checks the step to all ones and 64 cycles of hold,
- pulses rst_n for the minimum reset length while the counter is at all ones
  with its stall condition true.

Every counter is also checked at every clk edge against the model's next
value from its value before the edge, its stall input, the clear and the
reset. The run fails unless each counter met each case at least once. Its
summary lines::

  REQ_STALLS: 266 stall edges, reached all ones 2, held 169, from fffffffe 2, CLEAR at all ones 1, reset at all ones 1
  BANK_STALLS: 254 stall edges, reached all ones 2, held 170, from fffffffe 2, CLEAR at all ones 1, reset at all ones 1
  STORE_STALLS: 248 stall edges, reached all ones 2, held 168, from fffffffe 2, CLEAR at all ones 1, reset at all ones 1
  LOAD_STALLS: 250 stall edges, reached all ones 2, held 169, from fffffffe 2, CLEAR at all ones 1, reset at all ones 1
  COUNTERS PASS

The run takes about 2 s. It also failed as it should on release 1.3's
wrapping counters (36 errors, no hold, no CLEAR or reset at all ones), on a
missing testbench file (the compile error, exit 2) and when stopped by its
time limit.

Planted faults
--------------

Three patches of ``r131/rtl/vmu_counters.sv`` in ``tests/faults`` are
sign-off faults of the 1.3.1 configuration, each with ``make
counters-sim-r131`` as its command. ``signoff run signoff/orne_vmu_r131.toml
--only faults -j 4 --out build/so_r131_faults`` passed the clean copy and
caught all three (3 of 3, 6 s).

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Fault
     - Change
     - First line printed
   * - counters_wrap
     - no saturation, the counter wraps
     - REQ_STALLS wrapped from ffffffff to 00000000 instead of holding at all ones
   * - counters_saturate_early
     - saturation at 0xFFFFFFFE
     - REQ_STALLS held at fffffffe, one count short of all ones
   * - counters_clear_loses
     - a held count wins over CLEAR
     - CLEAR at all ones lost: REQ_STALLS ffffffff after the edge, expected 0 (stall 1)

Results
-------

make bench-r131 passed all twelve runs in 12.6 s with the compile, with the
figures of release 1.3 (fast_stride_rate 4000, slow_stride_rate 1000,
first_element_cycles 10, cycles 3541). The registers run of the 1.3.1 bench
on the 1.3 RTL fails as it should::

  ERROR 598.921 ns (clk 539): REVISION after reset: register 0x24 read 00010300, expected 00010301

make xcheck-r131 passed::

  PASS: XCHECK PASS: 911 clk edges judged, 7 requests, 22 store beats, 24 load beats, 14 register accesses

make bench-verilator-r131 passed all twelve runs too (build 4 min 36 s on
four threads, runs 10.7 s). make bench-digests-r131 gave the same stimulus
digest for all twelve runs, against sign-off's Verilator runs and against
make bench-verilator-r131.

``signoff run signoff/orne_vmu_r131.toml --only design,bench,coverage,mutants
-j 4 --out build/so_r131_func`` gave SIGNOFF PARTIAL with all four checks
passing, and the same run of the 1.3 configuration (``--out
build/so_r13_func``) gave the figures of the release 1.3 bench record, so
release 1.3 is unaffected.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.3
     - Release 1.3.1
   * - Coverage, lines
     - 99.6% (520 of 522)
     - 99.6% (521 of 523)
   * - Coverage, branches
     - 99.1% (217 of 219)
     - 99.1% (217 of 219)
   * - Mutants, all
     - 29 of 30
     - 29 of 30
   * - Mutants, control
     - 18 of 20, 2 more proved equivalent
     - 17 of 20, 2 more proved equivalent

The saturated branch of ``saturating_increment`` (``if (&count)``) has a
``[[coverage.exclude]]`` with its reason in the 1.3.1 configuration. It
matches two points. Without it the run gave 99.2% of lines (523 of 527)
and 98.6% of branches (218 of 221). The other points not reached are
release 1.0's, the BANK_STALLS increment and the branch in which a snapshot
access waits for the previous acknowledge to fall.

Mutant 107 of the control draw, ``'&count' stuck at 0`` in the logic of
``u_counters.bank_stalls_q``, lies in the excluded branch and survives,
because it changes the counter only at all ones. It is listed with the
exclusion. It is the change of the counters_wrap fault on one counter, and
the counter simulation fails on that fault. The other three survivors are
release 1.3's, outside the counters.

A second draw (``--only mutants --seed 2 --out build/so_r131_seed2``) caught
27 of 30 (3 more proved equivalent, 1 set aside) and 18 of 20. Six of its
mutants fell in the 1.3.1 counters and register block and all six were
caught. Its five survivors lie in release 1.0 logic (a queue entry's clock
gate enable, a buffer SRAM's read enable in scan mode, the reset value of
``decode_slot_q``, the check of ``free_count_q`` and a queue entry gate's
reset term), as in the second draw of release 1.3.

Not run
-------

- make xcheck-netlist-r131 has not run, since no 1.3.1 netlist has been
  built. On the missing netlist it fails.
- Gate simulation, equivalence and the scan test of the counters at all ones
  on the final netlist belong to the metal-only change and were not run here.
- The counter simulation runs on the RTL only. Its deposits name RTL
  registers, which the netlists do not have.
