Release 2.0: record run S23 and release run S24
===============================================

Release 2.0 is signed off by two whole ``make signoff-r20`` runs from
clean checkouts, each with an empty build folder, the flow on 7 threads and
sign-off on its default jobs. S23 (``SIGNOFF_ARGS=--record``, at 9cba3da)
wrote the 20 recorded figures, which were committed to ``signoff.csv`` in
d4ece69. S24 (``SIGNOFF_ARGS=--release``, at d4ece69) judged the same
layout against them. The record run S22 before them failed gate
simulation on the scan_shift run of the stitched netlist, which the bench
record explains (Release 2.0 bench, The scan_shift test on the stitched
netlist). All three built the same layout as run R20-7 of the closure
record.

.. list-table::
   :header-rows: 1

   * - Item
     - S23 (record)
     - S24 (release)
   * - Commit
     - 9cba3da
     - d4ece69
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed (record 22 of 22)
   * - Own checks
     - every one passed
     - every one passed
   * - Run time
     - 3,546 s, beside a CI run on four cores
     - 3,311 s
   * - DEF sha256
     - d2b4d61b0f9b
     - d2b4d61b0f9b
   * - GDS sha256
     - 6ecadba8a485
     - 6ecadba8a485

Sign-off summary
----------------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        33 of 33 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       16 of 16 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS orne_vmu_r20: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check held every one of the 20 recorded figures of S23 within
its tolerance, and every other figure of S24 equals S23's. The goals are
the locked limits of release 2.0: short_load_rate 4000 (at least 4000),
fast and slow stride rates 4000 and 1000, first element in 10 cycles (at
most 12), 6,039.3 um2 of macros and a die of 27,630.9 um2 (at most
27,631). Coverage is 99.7% of lines and 99.1% of branches, mutants 28 of 30
and 17 of 20 (survivors in the bench record), planted faults 16 of 16.

Worst ends
----------

Setup, func at SS (sign-off's timing of S24), the ten worst ends:

.. code-block:: text

   +175.3  u_counters.store_stalls_q[30] D    from u_counters.store_stalls_q[0]
   +180.8  u_counters.store_stalls_q[31] D    from u_counters.store_stalls_q[0]
   +181.5  u_counters.store_stalls_q[29] D    from u_counters.store_stalls_q[0]
   +189.3  u_addr_gen.decode_residue_q[1][2] D from u_req_port.request_head_q[17]
   +190.5  u_addr_gen.decode_residue_q[2][2] D from u_req_port.request_head_q[17]
   +190.8  u_elem_buffer.g_skid[1].u_entry_gate.u_icg ENA from ld_ready
   +191.5  u_addr_gen.free_slots_q[3] D      from u_addr_gen.current_valid_q
   +194.3  u_addr_gen.decode_residue_q[3][1] D from u_req_port.request_head_q[17]
   +195.8  u_counters.load_stalls_q[31] D     from u_counters.load_stalls_q[3]
   +197.1  u_elem_buffer.skid_count[1] D      from ld_ready

The stall counters' increment, 31 bits of carry behind a clock-gated
register, now leads by a few picoseconds, with the range check and the
ld_ready paths of the closure record close behind.

Hold at FF, both modes, the ten worst ends:

.. code-block:: text

   +10.8  u_regs.enable D                              from reg_wdata[0]
   +10.8  u_regs.snapshot_select[2] D                  from reg_addr[4]
   +11.3  bank[4] entry 4 value[77] SI                 from bank[4] entry 5 value[75]
   +11.6  bank[6].u_queue.queue_credit SI              from spare_96_clk_flop_0
   +11.9  bank[0] entry 12 value[73] SI                from bank[0] entry 9 value[73]
   +11.9  u_regs.snapshot_select[0] D                  from reg_addr[2]
   +12.0  bank[0] entry 12 value[41] SI                from bank[0] entry 11 value[54]
   +12.1  bank[1] entry 5 value[58] SI                 from bank[1] entry 4 value[40]
   +12.3  u_return FIFO 6 entry 1 value[67] SI         from FIFO 6 entry 0 value[71]
   +12.3  u_return FIFO 4 entry 3 value[63] SI         from FIFO 4 entry 2 value[63]

Static IR drop by rail
----------------------

Sign-off's static analysis at the workload's 56.2 mW, with 2.0 mW for each
bank SRAM and 1.5 mW for each buffer SRAM, fed at the 136 feed points of
each rail under the bumps (estimates, since the SRAM models carry no
power):

.. code-block:: text

   drop/VDD  0.78171 % (at most 2.4), 5.47 mV at buffer[1].u_sram.u_write_gate.u_icg (180.468, 107.19)
   drop/VSS  1.3553 % (at most 2.4), 9.49 mV at clkbuf_leaf_44_clk (180.468, 77.22)

Clock report
------------

``make clock-report-r20`` on the final DEF with the flow's extraction:

.. code-block:: text

   Clock insertion and skew at SS, extracted wires, from build/r20/pnr/7_eco.def
   clock    sinks   count  mean_ps   min_ps   max_ps  skew_ps
   clk      flops   17268    294.8    283.8    308.6     24.8
   clk      srams      15    293.5    286.2    303.0     16.8
   clk      all     17283    294.8    283.8    308.6     24.8
   cfg_clk  flops      57    110.9    109.3    111.8      2.5
   PASS insertion under 400.0 ps and skew under 40.0 ps on every clock

   Clock insertion and skew at FF, extracted wires, from build/r20/pnr/7_eco.def
   clock    sinks   count  mean_ps   min_ps   max_ps  skew_ps
   clk      flops   17268    173.2    167.1    183.4     16.3
   clk      srams      15    170.7    165.7    175.1      9.4
   clk      all     17283    173.2    165.7    183.4     17.7
   cfg_clk  flops      57     60.6     58.2     62.8      4.6

Sign-off reads a mean clk arrival at the registers of 271.5 ps at SS and
161.6 ps at FF, 17.9 ps of skew, on its own extraction.

Own checks, views and trial top
-------------------------------

``make signoff-r20`` runs the project's own checks on the layout after the
sign-off command. In S24 every one passed (S23 likewise):

.. code-block:: text

   check-floorplan   17 passed, 0 open, 0 failed (longest chain 691 of 700)
   check-slvt        1 passed, 0 open, 0 failed
   scan-sim          SCAN PASS: 26 chains, 17313 flops of build/r20/pnr/7_eco.v shifted, cycles 947 period 10.0 ns
   xcheck-netlist    XCHECK PASS: 956 clk edges judged, 17 requests, 22 store beats, 44 load beats, 14 register accesses
   check-bumps       BUMPS PASS: 4 x 3 bumps at 50 um pitch centred on the die, 6 a rail in a checkerboard, 272 feed points
   clock-report      PASS insertion under 400.0 ps and skew under 40.0 ps on every clock
   views             check_views: PASS
   check-revision    REVISION check: pass, 24 of 24 bits
   check-spares      9 passed, 0 open, 0 failed
   counters-sim      PASS: saturating counters
   hold-reports      final stage at SS, TT and FF on the flow's extraction, no end under 0 ps

The views in ``build/r20/views`` are the GDS, the LEF abstract (every third
M7 track free, the access notch, VDD and VSS as M9 straps), Liberty and
constraints for each mode at SS, TT and FF, each corner written in a
session of its own, the netlist, SPEF at SS, TT and FF, the pin order, the
bump assignment and the grid description. After S24, on its build:

.. code-block:: text

   make trial-top-r20
   trial top 209.898 x 166.806 um, 103 bus nets over 84.581 to 104.581 um of the block
   PASS access               every one of 691 signal pins has an access point
   PASS wires                794 of 794 nets routed to every terminal on M2-M7
   PASS drc                  0 DRC markers, see build/r20/trial_top/drc.rpt
   PASS buses                103 of 103 bus nets cross the block within the band

   make buffer-read-r20
   BUFFER READ PASS: 4 buffer SRAMs, every read arc at 1.10 x Liberty, worst slack 582.2 ps

   make scan-steps-r20
   steps              count  with cells   cells  length_um
   same branch        16180         290     369      58959
   across branches     1107         508     618      26815

The buffer read arc is 239.8 ps (218.0 ps in Liberty times the 10% derate)
for each of the four buffers, worst from buffer[0] rdata_out[15] into
u_elem_buffer.output_beat[23].

CI
--

CI on a clean clone of 465bd56, run as CI runs it (``.ci/run`` with an
empty HOME, every core) on an otherwise idle machine: 50 passed, 0 failed
in 1,176 s (19 min 36 s). The lanes took 1,142 s (sources), 1,176 s
(layout) and 1,122 s (release 2.0, now with ``make proofs-r20`` in 67 s and
the closure settings' placement in 52 s). A run beside S23 with
``CI_JOBS=4`` passed the same 50 steps in 1,808 s.

Not run
-------

- Test patterns for release 2.0. No test pattern generator on machines of
  this kind serves this size: the ATPG of fault-dft had not finished a
  2,700-cell design after 4 minutes (the machine's notes), and the quaigh
  crate does not build here, since its SAT solver crate fetches its
  sources during the build.
- Leakage by corner and bump currents of release 2.0.
