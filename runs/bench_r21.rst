Release 2.1 bench selection
===========================

Release 2.1 is release 2.0's RTL with REVISION reading 0x00020100 (MAJOR 2,
MINOR 1, METAL 0). The 2.0 bench under ``r20/tb`` holds it with the plusarg
``+release=2.1``, which the reference model, the top-level bench and the
four-state bench read. Without the plusarg every bench selects release 2.0
as before.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 30

   * - Selection
     - Slots
     - REVISION
     - Short-load rate (elements per 1000 cycles)
   * - 2.0 (default)
     - 8
     - 0x00020000
     - at least 4000
   * - 2.1
     - 8
     - 0x00020100
     - at least 4000
   * - 1.3.1
     - 4
     - 0x00010301
     - figure only

The 2.1 selection keeps every check of the 2.0 selection. Only the expected
REVISION word differs, and with it the register stimulus of the registers
run, which writes the inverse of the expected word to REVISION. The
workload run, its seed and the stimulus of every other run are unchanged.
The counter bench reads no REVISION and takes no selection.

Drain bubble fault
------------------

``tests/faults/drain_bubble.patch`` makes the element buffer's drain wait
one cycle after reading the last beat of each load. A load of eight
elements then takes three drain cycles for its two beats, and the load port
idles once between vectors. Data and order stay correct, so only the rate
checks can see it.

We applied it with ``patch -p1`` to a copy of the 2.0 RTL whose REVISION
was set to 24'h02_01_00. ``make short-loads-r21`` fails on it under the 2.1
selection::

  short loads, strides up to 6: request rate 2813, load port rate 2666 over 32 loads
  FIGURE short_load_rate 2666
  ERROR 1424.858 ns (clk 1282): short loads at 2666 elements per 1000 cycles, at least 4000 expected
  FAIL: +test=short_loads +release=2.1 on ..., exit 0, log build/r20/tb_r21/short_loads.log

In the full 2.1 bench on the same copy, ten of the twelve runs pass. The
backpressure run also fails, on its one-tag train (``one-tag loads drained
at 3764 per 1000 cycles`` and ``first beat 13 cycles after acceptance,
limit 12``). The throughput run passes although it prints
``fast_stride_rate 3764``, because that run reports the figure without a
bound of its own.

Runs
----

The 2.1 runs used a copy of the 2.0 RTL with REVISION set to 24'h02_01_00
and a design description that lists it in place of ``r20/rtl/vmu_regs.sv``,
with ``+release=2.1`` added to each run line. Neither is committed.

.. list-table::
   :header-rows: 1
   :widths: 38 26 36

   * - Command
     - RTL
     - Result
   * - make bench-r20
     - 2.0
     - 12 of 12 pass in 10.8 s, short_load_rate 4000
   * - make bench-digests-r20 against an unchanged checkout's logs
     - 2.0
     - same digest in all 12 runs
   * - make bench-verilator-r20
     - 2.0
     - 12 of 12 pass (build 14 min 21 s on four threads, runs 14.0 s), same digests
   * - signoff run signoff/orne_vmu_r20.toml --only design,bench -j 4
     - 2.0
     - design and bench pass (16 of 16 items in 137 s), same digests in all 12 runs
   * - make xcheck-r20
     - 2.0
     - pass, 956 clk edges judged, 14 register accesses
   * - make counters-sim-r20
     - 2.0
     - pass
   * - make bench on the 2.1 design description
     - 2.1 copy
     - 12 of 12 pass in 16.6 s, 11 digests equal to 2.0's (all but registers)
   * - make bench-verilator on the 2.1 design description
     - 2.1 copy
     - 12 of 12 pass (build 13 min 53 s on four threads, runs 14.0 s), digests equal to the simulator's
   * - make short-loads-r21
     - 2.1 copy
     - pass, short_load_rate 4000
   * - make xcheck-r20 XCHECK_ARGS=+release=2.1
     - 2.1 copy
     - pass
   * - make short-loads-r21
     - 2.1 copy with drain_bubble
     - fail, short_load_rate 2666
   * - make bench on the 2.1 design description
     - 2.1 copy with drain_bubble
     - short_loads and backpressure fail, 10 pass

The selection was also seen to fail where the REVISION word does not match.
The registers test with ``+release=2.1`` on the 2.0 RTL fails with ``read of
0x24 gave 00020000, expected 00020100``, and without the plusarg on the 2.1
copy with ``read of 0x24 gave 00020100, expected 00020000``. The four-state
bench fails in both cases (``REVISION read 00020000, expected 00020100 for
release 2.1``) and fails on an unknown name (``unknown release 2.2``).

Not run
-------

- The 2.1 runs were made on the copy described above, not on a committed
  2.1 RTL. With no ``design_r21.json`` in the tree, ``make
  short-loads-r21`` fails with ``no file list in design_r21.json``.
- Sign-off's coverage and mutant checks were not run on the changed bench,
  and neither was the four-state check on a netlist
  (``make xcheck-netlist-r20``).
