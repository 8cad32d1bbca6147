Release 1.1 bench
=================

Release 1.1 adds OVERRUN (ERROR bit 25) in its own counters module. The 1.1
bench, model and stimulus package are copies of the 1.0 files under
``eco/tb``, so that a diff against ``tb/`` shows the change, and
``eco/design_r11.json`` lists them. The runs below were made with the bench
and model of commit 9a0eff0, when the description held two new runs,
test=overrun with seeds 1 and 2, thirteen runs in all. Sign-off's design
check then failed the description ("13 runs (at most 12)"), so it now holds
test=overrun with seed 1 only, and seed 2 stays a run made by hand. make
bench-r11 and make bench-verilator-r11 run the twelve runs on the 1.1 RTL,
and make xcheck-r11 runs the four-state check on it.

What the overrun runs check
---------------------------

Every check reads ERROR and ERROR_ADDR through the register port. The model
takes an error at the edge that records it at the check, as orne-vmu ports
and registers (section Error capture) defines it, not at the request's
acceptance. OVERRUN then follows from the
capture rule alone.

- One error of each kind (load and store, range and length) gives VALID 1
  and OVERRUN 0. A second error sets OVERRUN, and ten errors keep the
  first one captured.
- A CLEAR of the counters keeps OVERRUN. A CLEAR of bit 0 clears it, and the
  next single error reads OVERRUN 0 again.
- A clk reset clears OVERRUN with the capture, a cfg_clk reset leaves both,
  and both resets together clear them.
- Six pairs of errors go into an idle slice back to back, so that they are
  recorded at consecutive edges.
- An error accepted behind three stride-0 loads of 64 elements reaches the
  check at least 66 edges after the first load is accepted. A CLEAR made in
  that time leaves it captured, and a read of ERROR in that time does not
  show it.
- Runs of stores of length 0 are offered at leads of -30 to +24 clk edges
  around a CLEAR and around a read of ERROR, and at -70 to +30 edges around a
  read followed by a CLEAR, each lead once with VALID 0 and once with VALID 1
  before the run. 549 trials in all. Each such store is a length error that
  needs no beat, no slot and no group, so the generator is idle for each and
  records it two edges after its acceptance (decode at edge 1 of the table
  in orne-vmu specification and plan, section Pipeline, and recording one
  edge later).

The ports show only the window of a snapshot or a CLEAR, from the cfg_clk
edge that first samples reg_req high to the one that raises reg_ack. For each
trial the bench therefore tries every snapshot edge and every CLEAR edge in
those windows, and the reads must agree with the model for at least one pair.
A case of the table "Events at one clk edge" counts as hit only when every pair that
agrees puts it there. Because a run records one error at each edge, the
captured store pins the CLEAR edge exactly. In these runs it fell 2 or 3
clk edges after the first edge of its window.

Results
-------

Hit counts, the same in both simulators:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - seed 1
     - seed 2
   * - An error recorded at the edge of a CLEAR of bit 0 (lost)
     - 179
     - 180
   * - The same with VALID 0 before that edge
     - 3
     - 3
   * - First and second error recorded at consecutive edges
     - 403
     - 399
   * - An error between a read of ERROR and the CLEAR that follows it
     - 73
     - 73
   * - An error recorded at the snapshot edge of a read of ERROR
     - 75
     - 74
   * - An error accepted before a CLEAR and checked after it
     - 2
     - 2
   * - An error accepted before a read of ERROR and checked after it
     - 2
     - 2

A case with no hit fails the run. The log line is, for instance::

  CASE first error at the CLEAR edge: 3

Wall time of each run on four threads (make bench-r11 and make
bench-verilator-r11). Every run passed in both simulators.

.. list-table::
   :header-rows: 1

   * - Run
     - Team's simulator (ms)
     - Verilator (ms)
   * - test=workload
     - 373
     - 145
   * - test=throughput
     - 214
     - 168
   * - test=random,seed=1
     - 604
     - 637
   * - test=random,seed=2
     - 486
     - 513
   * - test=strides
     - 179
     - 88
   * - test=lengths
     - 232
     - 250
   * - test=backpressure
     - 474
     - 361
   * - test=registers
     - 288
     - 259
   * - test=reset_clk
     - 313
     - 167
   * - test=reset_cfg
     - 372
     - 437
   * - test=reset_both,seed=5
     - 488
     - 838
   * - test=overrun,seed=1
     - 2,524
     - 3,677
   * - test=overrun,seed=2
     - 2,364
     - 3,644
   * - Whole target
     - 11.6 s
     - 3 min 18 s, of which the build is about 3 min

make xcheck-r11 passed with the 1.1 counters module::

  PASS: XCHECK PASS: 911 clk edges judged, 7 requests, 22 store beats, 24 load beats, 14 register accesses

The 1.0 targets make bench, make bench-verilator and make xcheck gave the same
logs as before the make include changed, line for line, apart from
Verilator's own wall-time lines.

Same stimulus in both simulators
--------------------------------

The 1.0 bench gave one seed different stimulus in the two simulators (see
``bench_simulator.rst``). Three causes were found, and the 1.1 bench removes
each:

- The clk driver, the test and the register reader drew from one random
  source and woke on the same edges. Each now has a stream of its own,
  seeded from the run's seed and a fixed stream number.
- A test that woke on a clk edge could act before or after the bench's own
  work of that edge. One process now does the work of both clocks, clk first
  where both rise at once, and the tests wait for events that it raises once
  that work is done.
- Calls such as ``push(chance(50), k, rand_range(0, 1727), 1, 64)`` drew in
  their arguments, whose order of evaluation the standard leaves open, and
  the two simulators took them in opposite orders. Such draws are now made
  one statement at a time.

Each run prints a running hash of every input as each edge samples it.
make bench-digests-r11 compares the two folders of logs, and every run gave
the same digest::

  SAME test=random,seed=1           clk b6a2d07df250d0e4 over 28979 edges, cfg_clk f27e4b191a241228 over 6439 edges
  SAME test=overrun,seed=1          clk 13077617788dae2d over 133403 edges, cfg_clk 36b88cddddc5fecf over 29642 edges
  PASS: every run has the same stimulus digest in both folders

The comparison failed on a copy of the Verilator logs with one digest
altered by one bit and on one with a digest line removed. No part of the
stimulus was left depending on process order. The branches of a fork in a
test draw from the test's stream, but only one of them draws while the test
waits for them.

Planted faults
--------------

Each patch under ``tests/faults`` was applied to a scratch copy of the
checkout, and make bench-r11 failed there.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Runs that failed
   * - ``overrun_stuck_low.patch``
     - random (both seeds), lengths, registers, overrun (both seeds)
   * - ``overrun_on_first.patch``
     - lengths, registers, overrun (both seeds)
   * - ``overrun_not_cleared.patch``
     - registers, overrun (both seeds)

The first error of each, from test=overrun,seed=1::

  two errors, the first load tag 1 base 1792 stride 1 len 4: ERROR a4000004 has VALID 1 and OVERRUN 0, expected 1 and 1
  one error (load tag 1 base 1792 stride 1 len 4): ERROR a6000004 has VALID 1 and OVERRUN 1, expected 1 and 0
  one error (load tag 2 base 100 stride 1 len 0): ERROR ca000000 has VALID 1 and OVERRUN 1, expected 1 and 0

Not checked and known limits
----------------------------

- The exact edge of a CLEAR is not visible at the ports. A scratch counters
  module in which an error at the CLEAR edge is captured, rather than lost,
  passed every check of test=overrun,seed=1, since it looks like a CLEAR one
  edge earlier in the same window. A snapshot that took the values after its
  edge would look like one an edge earlier in the same way (not tried). A
  scratch module whose CLEAR is dropped
  when an error arrives at its edge failed with 175 errors.
- The recording edge of each run of errors rests on the pipeline table of
  the specification and plan (decode one edge after acceptance in an idle
  slice). The ports and registers document gives no such latency. The
  bound for an error waiting behind stride-0 loads rests on the same
  document's statement (section Function) that the generator decodes the
  next request while the current one sends.
- A first error at the CLEAR edge is hit only three times a run, at one
  lead of each of the three CLEAR sweeps.
- No sign-off run of the 1.1 bench was made, since there is no 1.1 sign-off
  configuration yet.
- make ci was not run as a whole. Its four new steps ran one by one, and the
  Verilator build adds about 3 min to it.
- make bench-digests-r11 compares the logs as they stand, so it must follow
  both bench targets, as it does in CI.
- The 1.0 bench under ``tb/`` still gives different stimulus in the two
  simulators.
