Release 2.1: record run S26 and release run S27
===============================================

Release 2.1 is signed off by two whole ``make signoff-r21`` runs from clean
checkouts, each with an empty build folder, the flow on 7 threads and
sign-off on its default jobs. S26 (``SIGNOFF_ARGS=--record``, at 9afe68a)
wrote the 20 recorded figures, which were committed to ``signoff.csv`` in
3fd76e1. S27 (``SIGNOFF_ARGS=--release``, at 3fd76e1) judged the same
layout against them. Both built the layout of run R21-6 of the closure
record (Release 2.1 closure: clock arrival, skew and faults).

.. list-table::
   :header-rows: 1

   * - Item
     - S26 (record)
     - S27 (release)
   * - Commit
     - 9afe68a
     - 3fd76e1
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed (record 22 of 22)
   * - Own checks
     - every one passed
     - every one passed
   * - Run time
     - 4,952 s, beside the rebuild of the earlier releases (V6)
     - 4,776 s, beside a CI run
   * - DEF sha256
     - f73622a685e2
     - f73622a685e2
   * - GDS sha256
     - 08eba0abd8a8
     - 08eba0abd8a8

Sign-off summary
----------------

S27, the release run:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        33 of 33 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    10 of 10 items passed
   PASS  coverage     4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  constrained  19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        14 of 14 items passed
   PASS  faults       21 of 21 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS orne_vmu_r21: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check held every recorded figure of S26 within its tolerance,
and every other figure of S27 equals S26's except the RTL simulation's
run time (25.21 and 25.22 s). The full hashes are f73622a685e2ec6eb58bea7db43292a989b8077e0d5b57c74195a0cef857cffa
(DEF) and 08eba0abd8a836b85e4bc10f3ee4a68bde6a832c26a4d8aec0daca35978518da
(GDS). S26 gave the same lines without the record check, which a record run does
not judge (``N/A record 20 figures were written to runs/signoff.csv, not
compared``), and with ``SIGNOFF PASS orne_vmu_r21: 29 passed``. The goals
of the 2.1 level are release 2.0's locked limits (short_load_rate 4000,
fast and slow stride rates 4000 and 1000, first element in 10 cycles,
6,039.3 um2 of macros and a die of 27,630.9 um2) and its own: power_mw
52.00 mW (at most 53.2), setup at SS in func +168.1 ps (at least +100),
hold +8.3 ps at FF in both modes (at least +5 at every corner). The fault
check caught all 21 planted faults, spare_region_island_removed among
them. Coverage is 100% of lines and 99.6% of branches, mutants 28 of 30
and 17 of 20.

Worst ends
----------

From sign-off's timing of S26, the ten worst setup ends in func at SS:

.. code-block:: text

   +168.1  u_elem_buffer.g_skid[0].u_entry_gate.u_icg ENA  from ld_ready
   +172.6  u_elem_buffer.g_skid[1].u_entry_gate.u_icg ENA  from ld_ready
   +175.9  u_return.g_fifo[6].count[2] D                   from u_return.g_fifo[0].read_pointer[3]
   +187.3  u_counters.load_stalls_q[31] D                  from u_counters.load_stalls_q[0]
   +188.2  u_return.g_fifo[5].count[2] D                   from u_return.g_fifo[0].read_pointer[3]
   +190.6  u_elem_buffer.skid_count[1] D                   from ld_ready
   +190.9  u_counters.load_stalls_q[30] D                  from u_counters.load_stalls_q[0]
   +196.7  buffer[3].u_sram.u_write_gate.u_icg ENA         from u_return.g_fifo[5].read_pointer[5]
   +200.1  u_addr_gen.decode_valid_q D                     from u_req_port.request_head_q[1]
   +204.7  u_return.g_fifo[6].count[1] D                   from u_return.g_fifo[0].read_pointer[3]

At FF the same skid gates lead (+338.8 and +342.4 ps). The ld_ready paths
into the skid gates lead again, as in release 2.0's closure, and the
receive FIFO counts follow, whose read pointers now sit behind the new
FIFO read gates (the late branches of the skew record).

Hold at FF, the same in func and shift (the scan input of a chain step):

.. code-block:: text

   +8.3   bank[6].u_queue.g_entry[1].value[60] SI          from bank[6].u_queue.g_entry[2].value[60]
   +9.9   u_return.g_fifo[6].write_pointer[0] SI           from u_return.g_fifo[3].write_pointer[0]
   +9.9   u_addr_gen.error_info[25] SI                     from spare_78_clk_flop_0
   +10.2  spare_88_clk_flop_0 SI                           from spare_105_clk_flop_0
   +10.2  bank[6].u_queue.g_entry[1].value[28] SI          from bank[6].u_queue.g_entry[2].value[28]
   +10.5  bank[1].u_queue.g_entry[8].value[15] SI          from bank[1].u_queue.g_entry[15].value[15]

Hold at SS leads with +34.6 ps (spare_88_clk_flop_0 SI). The worst hold
end moved from the register port (release 2.0, +10.8 ps at
u_regs.enable) to chain steps, 2.5 ps closer to the 5 ps goal.

Against release 2.0
-------------------

Release 2.0's figures are those of its release run S24. Power is split by
group at TT on sign-off's parasitics and the workload (``make
power-split-only-r21`` on S26's sign-off folder, total equal to sign-off's
51.997 mW; W1 for 2.0). Cells are counted by class in sign-off's netlist
of each layout.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - 2.0 (S24)
     - 2.1 (S26, S27)
     - Change
   * - power_mw at TT on the workload
     - 56.235
     - 51.997
     - -4.238 (-7.5%)
   * - clock network, mW
     - 3.282
     - 2.240
     - -1.042
   * - of which tree buffers, root delay
     - 2.491
     - 1.247
     - -1.244
   * - of which clock gates and the buffers behind them
     - 0.791
     - 0.993
     - +0.202
   * - registers, mW
     - 7.582
     - 4.853
     - -2.729
   * - combinational logic, mW
     - 4.986
     - 4.506
     - -0.480
   * - of which hold buffers
     - 0.356
     - 0.425
     - +0.069
   * - macros, mW
     - 40.384
     - 40.399
     - +0.015
   * - leakage SS / TT / FF, mW
     - 1.656 / 1.440 / 1.431
     - 1.624 / 1.438 / 1.431
     - -0.032 at SS
   * - signal wire, mm
     - 435.7
     - 396.5
     - -39.2
   * - cells synthesized / placed with fill and spares
     - 36,199 / 47,379
     - 36,370 / 47,354
     - +171 / -25
   * - flops, clock gates
     - 17,113, 184
     - 17,113, 244
     - +60 gates
   * - clock tree cells, hold buffers
     - 1,261, 2,400
     - 1,100, 2,828
     - -161, +428
   * - other logic with repair buffers, ties
     - 22,086, 304
     - 21,696, 304
     - -390
   * - spare cells
     - 4,031 in 201 islands
     - 4,069 in 203 islands
     - +38
   * - cell area, um2 (sign-off)
     - 9,528.4
     - 9,410.3
     - -118.1
   * - setup func SS / TT / FF, ps
     - +175.3 / +293.7 / +348.1
     - +168.1 / +280.2 / +338.8
     - -7.2 at SS
   * - setup shift SS / TT / FF, ps
     - +548.9 / +738.2 / +838.4
     - +503.4 / +711.9 / +821.7
     -
   * - hold func SS / TT / FF, ps
     - +40.5 / +18.0 / +10.8
     - +34.6 / +20.2 / +8.3
     - -2.5 at FF
   * - hold shift SS / TT / FF, ps
     - +42.0 / +21.7 / +11.3
     - +34.6 / +20.4 / +8.3
     -
   * - mean clk arrival SS / FF, ps
     - 271.5 / 161.6
     - 273.6 / 159.3
     - +2.1 / -2.3
   * - clk skew SS, port skew, ps
     - 17.9, 8.4
     - 34.5, 17.0
     - +16.6, +8.6
   * - IR drop VDD / VSS (estimates)
     - 0.78% / 1.36%
     - 0.68% / 1.16%
     -
   * - coverage lines / branches
     - 99.7% / 99.1%
     - 100.0% / 99.6%
     -
   * - mutants all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     -
   * - planted faults
     - 16 of 16
     - 21 of 21
     -

Power came down by 4.24 mW, 1.0 mW under the bound of 53.2 mW and 3.0 mW
under the aim of 55.0 mW. Registers and the tree above the gates gave most
of it, as the split had named. The gates and the buffers behind them,
the hold buffers and the wider skew took some of it back.

Views and slot
--------------

``make signoff-r21`` makes the hand-off views into ``build/r21/views``
before sign-off and checks them after it (``views``, one of the project's
checks): GDS, LEF, netlist, SPEF at SS, TT and FF, Liberty and SDC for
each mode and corner (each Liberty written in a session of its own
corner, from constraints without a driving cell), the pin order, the bump
view and the grid view. The check passed in both runs, with every Liberty
pin and supply pin matching the LEF and no scan arc missing.

.. list-table::
   :header-rows: 1

   * - View
     - sha256 (S26 and S27)
   * - orne_vmu.gds
     - 08eba0abd8a8
   * - orne_vmu.lef
     - 5d122769c5d3
   * - orne_vmu.v
     - 894b86522f37
   * - orne_vmu_func_SS.lib, _TT.lib, _FF.lib
     - 7045f5d42e4e, d423b42beb18, f29cb7595eb9
   * - orne_vmu_pins.csv, _bumps.csv, _grid.csv
     - 33bc28cbf3d1, 39592a312ca8, 9b01e1bbaf2a

The slot checks against release 2.0 passed in both runs
(``make check-slot-r21``, ``check-slot-spares-r21``,
``check-arrival-r21``)::

  PASS orne_vmu_pins.csv: 692 rows as release 2.0's
  PASS orne_vmu_bumps.csv: 13 rows as release 2.0's
  PASS orne_vmu_grid.csv: 28 rows as release 2.0's
  PASS signoff/orne_vmu_r21.power.toml: 277 lines as release 2.0's (signoff/orne_vmu_r20.power.toml)
  PASS orne_vmu.lef: size 189.162 x 146.07 um and 693 PIN sections as release 2.0's
  NOTE island 201 at (137.974, 4.455) is added after release 2.0's islands
  NOTE island 202 at (58.581, 80.325) is added after release 2.0's islands
  PASS islands: 201 islands of release 2.0's plan with its 4031 cells by type in each
  PASS reach: each of release 2.0's 15 unit regions has at least release 2.0's count of spares of each type within 20 um
  PASS mean clk arrival within 10 ps of release 2.0's at SS and FF

On the build of S27, ``make trial-top-r21`` routed the trial top on the
2.1 LEF, as it did on S26's::

  PASS access               every one of 691 signal pins has an access point
  PASS wires                794 of 794 nets routed to every terminal on M2-M7
  PASS drc                  0 DRC markers, see build/r21/trial_top/drc.rpt
  PASS buses                103 of 103 bus nets cross the block within the band

and ``make trial-top-recheck-r21``, with release 2.0's layout from run V6
(DEF d2b4d61b0f9b), read the top routed to release 2.0's LEF against 2.1's
obstructions, on the builds of S26 and S27 alike::

  PASS wiring               794 of 794 nets of the routed top hold their wire
  PASS drc                  0 DRC markers of the top routed to another LEF against build/r21/views/orne_vmu.lef

``make power-report-r21`` gave the leakage at each corner and the bump
currents of the integration notes (section Release 2.1), and ``make
power-split-only-r21`` the split above. The first power report stopped
with "bump currents: a feed point lies under no pad of the array",
because the bump currents read release 1.0's supply sources by default,
and the report now passes the level's own.

Earlier releases
----------------

Run V6 rebuilt the earlier releases from a clean clone of 124bde6, which
holds every flow script of the release commit: ``make eco-r20
PNR_THREADS=4`` and then ``make eco-r11 eco-1ghz layout-r131
PNR_THREADS=4`` (3,462 s). Every DEF keeps its released hash:

.. list-table::
   :header-rows: 1

   * - Release
     - DEF
     - sha256
   * - 1.0
     - build/pnr/7_eco.def
     - f393870530e2
   * - 1.1
     - build/r11/pnr/9_r11.def
     - fbe4711c3a94
   * - 1.2
     - build/1ghz/pnr/7_eco.def
     - aeb1e5a5a3f6
   * - 1.3
     - build/r13/pnr/7_eco.def
     - b5bd3bd2abf3
   * - 1.3.1
     - build/r131/pnr/9_r131.def
     - 6742b0606e7c
   * - 2.0
     - build/r20/pnr/7_eco.def
     - d2b4d61b0f9b

CI
--

A clean clone of f889f7c ran ``.ci/run`` with an empty HOME: 57 passed,
0 failed in 828 s, on an otherwise idle machine. An earlier clone of
1f5dfd1 passed the same 57 steps in 1,458 s beside the release run. Later
commits change documents only.

Not run or not checked
----------------------

- Test patterns are not generated (orne-vmu integration notes, Release
  2.1).
- The row match survivor of current_hit stays unproven after its hour
  (run record Release 2.1 bench, Mutant survivors of release 2.1).
- Leakage at SS and FF uses the TT workload's duties.
