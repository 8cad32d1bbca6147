Release 1.3 bench
=================

Release 1.3 adds REVISION at 0x24 (orne-vmu ports and registers, section
Register map). The 1.3 bench, model, stimulus package and four-state bench
are copies of the 1.1 files under ``r13/tb``, so that a diff against
``eco/tb`` shows the change, and ``design_r13.json`` lists them with the same
twelve runs as release 1.1. The 1.0 and 1.1 benches are unchanged.

What the runs check
-------------------

The model returns 0x00010300 for a read of 0x24 and 0 for every other
address that holds no state, and every read of a cfg_clk address is checked
against it as it completes, in any run. The bench also records for each
access the number of cfg_clk edges from the edge that first samples reg_req
high to the one that raises reg_ack.

- test=registers writes all ones to 0x24 before the first read after reset,
  while reg_rdata must still read 0, and then reads REVISION with the other
  reset values.
- With an error captured and request stalls counted, it reads STATUS and
  REVISION and writes five values to each (all ones, zeros, the complement
  of 0x00010300, 0x3 and a random word). Each REVISION access must be
  acknowledged at the same edge as the STATUS access before it, and REVISION
  must read 0x00010300 after each write.
- 0x20 and the addresses 0x25, 0x26, 0x27, 0x28, 0x2C, 0x34, 0x64, 0xA4,
  0xE4 and 0xFC are written with all ones and then zeros (0x20 is only
  read) and must read 0. 0x64, 0xA4 and 0xE4 differ from 0x24 only in the
  upper address bits.
- CTRL, STATUS, STORE_STALLS, the error capture and the stall counters must
  then read as before the writes. A write that reached CTRL or CLEAR would
  change one of them.
- The burst of back-to-back accesses at the end of the run picks among seven
  accesses, a read and a write of REVISION among them.
- test=reset_cfg has a sixth kind of access, a read of REVISION in progress
  when cfg_rst_n falls, and the first access after that reset is a read of
  REVISION. It runs 18 rounds instead of 15. One such read completed before
  the reset and two were abandoned.
- The four-state bench fails unless its read of 0x24 returns exactly
  0x00010300 with no unknown bit, on the RTL or on a netlist.

Results
-------

All on the RTL at the merge of the 1.3 RTL into this branch (ec54a37), on
four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - make bench-r13 (ms)
     - make bench-verilator-r13 (ms)
   * - test=workload
     - 427
     - 150
   * - test=throughput
     - 288
     - 248
   * - test=random,seed=1
     - 536
     - 1,140
   * - test=random,seed=2
     - 405
     - 1,115
   * - test=strides
     - 243
     - 168
   * - test=lengths
     - 213
     - 290
   * - test=backpressure
     - 466
     - 637
   * - test=registers
     - 359
     - 563
   * - test=reset_clk
     - 499
     - 320
   * - test=reset_cfg
     - 666
     - 930
   * - test=reset_both,seed=5
     - 760
     - 1,694
   * - test=overrun,seed=1
     - 2,837
     - 4,678
   * - Whole target
     - 11.4 s
     - 4 min 7 s, most of it the build

Every run passed in both simulators, with the figures of release 1.1
(fast_stride_rate 4000, slow_stride_rate 1000, first_element_cycles 10,
cycles 3541). make xcheck-r13 passed::

  PASS: XCHECK PASS: 911 clk edges judged, 7 requests, 22 store beats, 24 load beats, 14 register accesses

``signoff run signoff/orne_vmu_r13.toml --only design,bench,coverage,mutants
-j 4 --out build/so_r13_function`` gave SIGNOFF PARTIAL with all four checks
passing::

  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        16 of 16 items passed, 141 s
  PASS  coverage     3 of 3 items passed, 141 s
  PASS  mutants      2 of 2 items passed, 315 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.1
     - Release 1.3
   * - Coverage, lines
     - 99.6%
     - 99.6% (520 of 522)
   * - Coverage, branches
     - 99.1%
     - 99.1% (217 of 219)
   * - Mutants, all
     - 29 of 30
     - 29 of 30
   * - Mutants, control
     - 18 of 20
     - 18 of 20, 2 more proved equivalent

The points not reached are those of release 1.0: the BANK_STALLS increment
and the branch in which a snapshot access waits for the previous acknowledge
to fall. The three survivors are the ones that the specification and plan
(section Verification notes) explains for release 1.0, a buffer SRAM's write enable
not held off by scan_mode, a return arbiter's round-robin mask and a receive
FIFO entry's clock gate held open. None of them lies in the register block,
and no input at the ports reaches what they change, so no test was added for
them. Two drawn mutants fell in the 1.3 register block: one was caught
and one was proved equivalent.

make bench-digests-r13 gave the same stimulus digest for all twelve runs
against sign-off's Verilator runs and against make bench-verilator-r13.

CI runs sign-off's lock, design, bench, coverage and mutants checks of
the 1.3 configuration, then make bench-r13 (12 s), make bench-digests-r13
and make xcheck-r13 (4 s). The lock, design and bench checks alone took
72 s here; CI's time with the mutants is in the release record of 1.3.

A second draw (``--only mutants --seed 2``) caught 27 of 30 and 18 of 20,
and all five of its mutants in the register block. Its five survivors also lie in release 1.0 logic (two clock gate enables, a
buffer SRAM's read enable in scan_mode, the reset values of
``decode_slot_q`` and ``free_count_q``). They were not analysed further.

Faults in a scratch copy
------------------------

Each change below was made to a scratch copy of ``r13/rtl/vmu_regs.sv``
outside the checkout, and make bench ran on it with the other 1.3 files.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Runs that failed
   * - REVISION 0x00010301 (METAL bit 0 set)
     - registers, reset_cfg. make xcheck-r13 failed too.
   * - REVISION acknowledged one cfg_clk edge late
     - registers, reset_cfg
   * - A write to 0x24 loads reg_rdata with the value
     - registers
   * - 0x24 decoded from address bits 5:2 alone
     - registers

First lines of the failures::

  ERROR 598.921 ns (clk 539): REVISION after reset: register 0x24 read 00010301, expected 00010300
  ERROR: r13/tb/orne_vmu_xcheck_tb.sv:234: XCHECK FAIL: REVISION read 00010301, expected 00010300
  ERROR 593.921 ns (clk 535): access to 0x24 acknowledged 1 cfg edges after reg_req was first sampled, not at it
  ERROR 3433.921 ns (clk 3091): read of REVISION acknowledged 1 cfg edges after reg_req was first sampled, STATUS 0
  ERROR 208.921 ns (clk 188): reg_rdata 00010300 before the first read after a cfg reset
  ERROR 4618.921 ns (clk 4157): 0xa4 beside REVISION: register 0xa4 read 00010300, expected 00000000

Not checked
-----------

- make xcheck-netlist-r13 has not run, since no 1.3 netlist had been built.
  Its bench's REVISION check is the one that failed above on the RTL.
- A write to REVISION is shown to change no register that the ports can
  read. Whether it reaches the tie cells cannot be seen at the ports, since
  they have no input.
- The bench cannot tell a REVISION bit taken from its tie cell from one
  folded into the read multiplexer. The netlist check of the REVISION
  constant cells covers that.
