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

Mutant survivors of release 2.1
-------------------------------

Release 2.1 keeps the two survivors that release 2.0 left unproven (run
record Release 2.0 bench, section Mutant survivors of release 2.0). Each got
one more attempt of at most an hour, as tasks of their own in
``formal/r21/mutants.sby``, on the unmodified 2.1 RTL, one solver run at a
time with at most two solver processes. The property modules are new files
in ``formal/r21``, and release 2.0's tasks and property modules are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 24 34 16 10 16

   * - Survivor
     - Attempt
     - Outcome
     - Run time
     - Command
   * - ``'~scan_mode'`` stuck at 1 in ``buffer[3].u_sram.write_enable``
     - drain_written: every lane that the drain reads was written after its
       slot's fill and after the reset, for a symbolic slot, row and lane,
       k-induction (yices, depth 6) with nine helper invariants
     - proved
     - 5 s
     - ``make proofs-r21``
   * -
     - slot_count: no descriptor arrives for a slot still in use, for the
       generator and element buffer together (drain_written's assumption),
       k-induction (yices, depth 6)
     - proved
     - 4 s
     - ``make proofs-r21``
   * - ``(completion[j].row_select & read_beat_select) != '0`` stuck at 1
       in ``current_hit``
     - return_payload: each buffer write carries the slot and index of the
       load that its bank took four cycles before, and the write port
       equals element_done (release 2.0's queue_return properties as
       helpers)
     - proved
     - 74 s
     - ``make proofs-r21-survivors``
   * -
     - row_order: for a symbolic slot, the drain sees no completion of its
       slot for a row other than its beat in a lane that it still waits
       for, on the generator and element buffer with the return path as a
       four-cycle delay (justified by return_payload)
     - not proved, ran out of time
     - over 900 s
     - ``make proofs-r21-survivors``

Scan-mode write
~~~~~~~~~~~~~~~

The mutant differs from the design only while scan_mode is 1, which the
specification allows only in shift mode (orne-vmu ports and registers,
section Scan). Both designs keep the buffer reads off in shift mode, so
ld_data does not change there. The mutant's extra writes only change
buffer SRAM contents, and every one of them lands before the reset that
ends a session, because the flops hold scanned data afterwards and nothing
at the ports is defined from that state until a reset. drain_written shows
that from a reset on, the drain reads a lane only after a buffer write to
that slot, row and lane made after the slot's last fill. Writes made before
the reset can therefore never reach the load port, and the mutant cannot be
told apart there. The task works on element_done, which the return unit
drives from the same grant as the write port (``write_port`` in
return_payload).

drain_written assumes that no descriptor is written into an occupied slot
(the RTL's own assertion), and slot_count proves it. Its helpers are the
slot accounting over the generator's free count, the descriptors and the
loads whose last beat is behind the drain, and the ring order of the slots.

Planted faults, on copies in the build folder, with ``make
proofs-r21-faults``::

  proofs: fault beat_done_at_fill caught: drain_written_top.u_props: current_written
  proofs: fault slots_from_nine caught: slot_count_top.u_props: slots_conserved

beat_done_at_fill marks the first beat of a newly filled slot complete
(``filled_position.done`` set to all ones), so the drain reads lanes that
were never written. slots_from_nine starts the generator with nine free
slots.

Row match in current_hit
~~~~~~~~~~~~~~~~~~~~~~~~

The mutated term matters only if a completion for another row of the read
slot arrives in a lane whose element of the current beat is still missing,
so the property names exactly that case. The chain is split in two.
return_payload extends release 2.0's queue_return task with the slot and
index of every load along the queue, send register, return register and
receive FIFO, and was proved. row_order then puts the generator and the
element buffer together, drives element_done from a four-cycle delay of
the bank requests, and tracks the rows of each lane of the watched slot
from the bank request to the completion mask. The generator's frontier
(next index of the load it works on) gives the rows already sent.

Twelve runs of k-induction each stopped on a counterexample to induction
from an unreachable state, and each got a helper: descriptors of occupied
slots one-hot, no error load in the decode or current register, older
stages holding lower rows, in-flight rows above the completed ones, one
load per lane in each delay stage, descriptors on their way matching the
generator's load, nothing on its way for an idle slot, residues below 7
(twice), the load in the decode register newest and the watched slot's
load in the current register older, distinct residues across the lanes of
a four-element group, and the slot-order helpers limited to the watched
slot. The thirteenth run's induction step ran past 900 s at depth 4
without a result (the first run, at depth 6, took 260 s to its
counterexample, so the later ones used depth 4). The same task at depth 3
and with abc pdr then ran side by side for about 15 minutes each without a
result, and the hour ended there. The
base case passes, at depth 4 only, which shows nothing. row_order and
return_payload are kept out of ``make proofs-r21`` and run with ``make
proofs-r21-survivors``, where row_order gets 900 s, and that target fails
until the proof closes. No planted fault was added for this survivor.

No port-level trace exists for it in functional mode: every element takes
the same four cycles from bank request to buffer write (return_payload),
and the generator sends each lane's elements of a load in row order.

Weaknesses for the next bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- orne-vmu ports and registers (Scan) states that a shift session ends
  with a reset of both domains, and that until that reset the registers
  and outputs carry no meaning. The scan_shift test ends its sessions so,
  as a tester does. In the RTL, where shift mode leaves the flops alone, a
  shift session entered in mid-traffic and left without a reset tells the
  ``~scan_mode`` mutant apart: the design drops the buffer write while the
  completion still counts it, and the drain then returns the stale word.
  That trace is outside what the specification allows and was not run.
- The scan_shift test runs on an idle slice, so no buffer write is asked
  for in shift mode and it cannot reach the survivor even outside the
  specification.

Final runs, one after another: ``make proofs-r20`` passed
in 55 s with release 2.0's four tasks unchanged, ``make proofs-r21`` passed
in 61 s with its six tasks (group_lanes about 20 s, queue_return 21 s,
queue_credits 8 s, elem_read 2 s, drain_written 4 s, slot_count 4 s), and
``make proofs-r21-faults`` caught all nine faults in 91 s, release 2.0's
seven with the same assertions as before. ``make proofs-r21-survivors``
itself was not run after the hour. Its two tasks were run with sby on the
same sby file, as listed above.
