Bench in the team's simulator
=============================

make bench now runs the eleven bench runs of ``design.json`` in the team's
simulator, in four states, with the RTL's assertions on. make bench-verilator
runs the same runs in Verilator, which sign-off builds the bench with, also
with the assertions on. Both judge a run by one rule: the simulator exits 0
within 40 s, the last BENCH line is BENCH PASS, and the log holds no BENCH
FAIL and no error line. ``tools/README.rst`` gives the commands and what the
simulator printed.

Cause and fix
-------------

The first compile in the team's simulator failed. The constant WORDS is
declared in both vmu_pkg and vmu_ref_model, and the bench imports both
packages with a wildcard, so each of its 48 uses of WORDS is ambiguous under
IEEE 1800-2017, section 26.3. Verilator took it without a word. The simulator
also warned about two other constructs outside the standard: a foreach over
``history_value[a][k]`` in the reference model, which names a select where
only the array may stand, and ``clk_cycle`` used in ``fail`` ahead of its
declaration.

The bench was changed, not the RTL:

- an explicit import of ``vmu_ref_model::WORDS``, the model's own constant
- a plain for loop over ``history_value[a]``
- ``clk_cycle`` declared with the other run state

After that the bench compiles without a warning, and every run passes in
four states. No run failed on an unknown value. The RTL's assertions fail on
an unknown expression in this simulator, so an unknown in the FIFO, credit
or slot state after reset would have stopped the runs. The runs found no
register that is read before it is written.

``signoff run --only design,bench`` passed on the changed bench (15 of 15
bench items), with the same figures as before: fast_stride_rate 4000,
slow_stride_rate 1000, first_element_cycles 10, cycles 3532. Its coverage
and mutant checks passed too, as in S6: 99.6% of lines, 99.1% of branches,
29 of 30 and 18 of 20 mutants caught.

The runs are not the same cycle for cycle in the two simulators. The
workload run takes 2,160 store beats in the team's simulator and 2,048 in
Verilator. The bench's random source gives the same numbers in both, but the
clk driver and the test draw from it when both wake on a clk edge, and the
standard leaves the order of the two processes to the simulator.

Figures
-------

Wall time of each run, make bench and make bench-verilator on four threads,
with other jobs on the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Team's simulator
     - Verilator
   * - test=workload
     - PASS, 567 ms
     - PASS, 132 ms
   * - test=throughput
     - PASS, 312 ms
     - PASS, 187 ms
   * - test=random,seed=1
     - PASS, 1,232 ms
     - PASS, 624 ms
   * - test=random,seed=2
     - PASS, 1,227 ms
     - PASS, 829 ms
   * - test=strides
     - PASS, 341 ms
     - PASS, 110 ms
   * - test=lengths
     - PASS, 399 ms
     - PASS, 230 ms
   * - test=backpressure
     - PASS, 593 ms
     - PASS, 368 ms
   * - test=registers
     - PASS, 610 ms
     - PASS, 305 ms
   * - test=reset_clk
     - PASS, 666 ms
     - PASS, 214 ms
   * - test=reset_cfg
     - PASS, 764 ms
     - PASS, 506 ms
   * - test=reset_both,seed=5
     - PASS, 871 ms
     - PASS, 1,043 ms
   * - All runs
     - 7.9 s
     - 4.7 s
   * - Build
     - under 1 s, once
     - 2 min 32 s

The whole make bench took 10 s of wall time under load and 7 s on a quieter
machine. Verilator's build dominates make bench-verilator, and CI now runs
both.

Assertions on
-------------

A scratch copy of the RTL in the build folder, whose request skid raises
req_ready while it is full, failed every run in both targets. The skid
overflow assertion of vmu_req_port fired first (6 times in the workload run
in the team's simulator, which goes on after an error, and once in Verilator,
which stops). A scratch bench that prints BENCH PASS and then fails an assertion
failed every run, and a bench that never ends failed every run at
the time limit.

Not checked
-----------

``make ci`` was not run as a whole, so CI's time with the added Verilator
build is an estimate of about two and a half minutes more. The random
stimulus differs between the two simulators, so a failure that one of them
shows may not show in the other.
