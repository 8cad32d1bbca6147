Release 2.1 first full pass (S25)
=================================

Run S25 is ``make signoff-r21 PNR_THREADS=7`` from a clean checkout of
23c1d5d: release 2.1's gated RTL (REVISION 0x00020100) built in
``build/r21`` with the settings of its trials, then the whole sign-off run
on level orne_vmu_r21 in both modes and every one of the project's own
checks. It took 5,241 s beside CI and the rebuild of the earlier releases.
The final DEF hashes to 122c1b8d8344.

The result is SIGNOFF FAIL with 28 checks passed. Every timing, power,
layout and goal check passed. Two sign-off checks failed: ``record``,
because release 2.1 has no row in ``runs/signoff.csv`` yet, and ``faults``
(18 of 21), on the two own checks that failed and one fault with no place
in the 2.1 netlist. Of the project's own checks, ``check-spares`` and
``check-arrival`` failed.

::

   PASS  slack        33 of 33 items passed, 1020 s
   PASS  power        4 of 4 items passed, 1638 s
   PASS  ir           2 of 2 items passed, 1892 s
   PASS  clocks       16 of 16 items passed, 2136 s
   PASS  mutants      2 of 2 items passed, 2380 s
   PASS  goals        13 of 13 items passed, 0 s
   ERROR faults       18 of 21 items passed, 1180 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL orne_vmu_r21 (not signed off): 28 passed; failed: faults, record; not applicable: frozen, antenna, rebuilt, levels
   signoff-r21: failed: sign-off check-spares check-arrival

Against release 2.0
-------------------

Release 2.0's figures are those of its release run S24. Power is sign-off's
at TT on the workload, split by ``make power-split-only-r21`` on S25's
sign-off folder (its total equals sign-off's 52.168 mW). Release 2.1's
register and clock groups fall with the gating, and the logic with the
request payload that no longer toggles the queue entries while it holds.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - 2.0 (S24)
     - 2.1 (S25)
     - Change
   * - power_mw
     - 56.235
     - 52.168
     - -4.067
   * - clock network, mW
     - 3.282
     - 2.484
     - -0.798
   * - of which tree buffers and inverters
     - 2.491
     - 1.382
     - -1.109
   * - of which clock gates and the buffers behind them
     - 0.791
     - 1.100
     - +0.309
   * - registers, mW
     - 7.582
     - 4.856
     - -2.726
   * - combinational logic, mW
     - 4.986
     - 4.429
     - -0.557
   * - of which hold buffers
     - 0.356
     - 0.349
     - -0.007
   * - macros, mW
     - 40.384
     - 40.398
     - +0.014
   * - scan input branches, mW
     - 0.159
     - 0.120
     - -0.039
   * - leakage SS / TT / FF, mW
     - 1.656 / 1.440 / 1.431
     - 1.640 / 1.439 / 1.431
     - -0.016 at SS
   * - signal wire, mm
     - 435.7
     - 399.3
     - -36.4
   * - chain steps, mm between flop origins
     - 85.8
     - 52.4
     - -33.4
   * - scan steps across gated branches (with cells)
     - 1,107 (508)
     - 940 (440)
     -
   * - clock gates
     - 184
     - 244
     - +60
   * - cells synthesized / placed with fill and spares
     - 36,199 / 47,379
     - 36,370 / 47,445
     -
   * - cell area, um2 (sign-off)
     - 9,528.4
     - 9,450.9
     - -77.5
   * - setup func SS / TT / FF, ps
     - +175.3 / +293.7 / +348.1
     - +180.1 / +296.5 / +350.2
     -
   * - hold func SS / TT / FF, ps
     - +40.5 / +18.0 / +10.8
     - +39.3 / +22.3 / +10.8
     -
   * - setup shift SS / TT / FF, ps
     - +548.9 / +738.2 / +838.4
     - +499.4 / +701.7 / +815.4
     -
   * - hold shift SS / TT / FF, ps
     - +42.0 / +21.7 / +11.3
     - +39.3 / +22.3 / +10.8
     -
   * - mean clk arrival SS / FF, ps
     - 271.5 / 161.6
     - 283.6 / 166.1
     - +12.0 / +4.5
   * - clk skew, port skew, ps
     - 17.9, 8.4
     - 27.8, 17.9
     -
   * - IR drop VDD / VSS (estimates)
     - 0.78% / 1.36%
     - 0.68% / 1.16%
     -
   * - coverage lines / branches
     - 99.7% / 99.1%
     - 100.0% / 99.6%
     -
   * - mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     -

The goals of the 2.1 level hold: setup at SS in func +180.1 ps against
the +100 ps floor, and hold at least +10.8 ps at every corner in both
modes against +5 ps. The five mutant survivors are release 2.0's
(run record Release 2.0 bench), covered by ``make proofs-r21`` as there,
with the same two left unproven: scan_mode's term in a buffer SRAM's write
enable and the row match of current_hit.

What failed
-----------

- Clock arrival. Sign-off's mean clk arrival is 283.6 ps at SS, 12.0 ps
  after release 2.0's, and 166.1 ps at FF, 4.5 ps after it.
  ``check-arrival-r21`` fails at SS. The tree trial K9 landed at 264.8 ps
  on the RTL before gating, and the 60 new clock gates moved the gated
  branches' sinks deeper. The SLVT root delay buffer of K9 adds about 15
  ps at SS and 10 ps at FF, so without it the arrival should lie near
  269 ps at SS and 156 ps at FF, inside release 2.0's window at both
  corners but above the 255 to 265 ps aim. Run A1 tried that.
- Spare regions. With release 2.0's islands placed as planned, the clk
  reset synchronizer of u_clk_reset_sync lies under none of them, and
  ``check-spares-r21`` fails its rule of an island over every unit region
  (``FAIL regions 1 unit regions have no island over them:
  u_clk_reset_sync``). Its reach passes. The spare stage now adds an
  island over such a region after the released ones (3bc7a97), and both
  spare checks pass on the 2.1 placement with it (203 islands, the 201
  released ones unchanged).
- Faults. ``spare_island_removed`` and ``clock_root_delay_added`` could
  not count, since their checks fail without the fault, as above.
  ``revision_input_on_old_tie`` plants a REVISION bit on two inputs of one
  gate, an AO32 used as an AO22, and every REVISION bit of the 2.1
  netlist reaches one input of its read gate, so the fault's build found
  nothing to plant and sign-off counts that as no catch. It is out of the
  2.1 configuration (3bc7a97), and the REVISION check still passes 24 of
  24 bits with its one-load rule.
- Record. Release 2.1 has no row in ``runs/signoff.csv``, which a
  ``--record`` run writes in the next step.

Own checks that passed in S25: floorplan (17 of 17, longest chain 691
flops), SLVT share 1.4%, scan shift of 26 chains and 17,313 flops,
four-state check of the final netlist, bumps, clock report, views,
REVISION (24 of 24 bits), counter simulation, slot views (LEF size and
693 PIN sections, pin order, bumps, grid and supply sources equal release
2.0's), the slot's spare islands (201 islands of release 2.0 with their
4,031 cells, reach of every region) and hold at SS, TT and FF on the final
stage (+11.4 ps at FF).

After S25, ``make trial-top-r21`` on S25's LEF in the same build found an
access point on every one of 691 signal pins, routed 794 of 794 nets on M2
to M7 with 0 DRC markers, and took 103 of 103 bus nets across the block
within the band.

The layout picture ``doc/orne_vmu_r21_layout.png`` is drawn from S25's
final DEF by ``make picture-r21``.

Arrival without root delay (A1)
-------------------------------

Run A1 is ``make eco-r21 PNR_THREADS=7 R21_OPTIONS="CLOCK_ROOT_DELAY="``
from a clean clone of 3bc7a97 (the spare stage's region island in), then
``signoff run signoff/orne_vmu_r21.toml --only clocks`` on its layout (DEF
183e182d3409) and the arrival check on that run's figures::

   figure                              2.0 ps        ps   diff_ps
   clock_arrival_clk_func_SS_ns         271.5     262.1      -9.4
   clock_arrival_clk_func_FF_ns         161.6     151.2     -10.4
   FAIL clock_arrival_clk_func_FF_ns 151.2 ps, -10.4 ps from release 2.0's 161.6 ps, beyond 10 ps

Without the root delay cell the arrival fell by 21.5 ps at SS and 14.9 ps
at FF, more than the cell's own 15 and 10 ps, since the layout moved too.
SS is now inside the 255 to 265 ps aim, and FF is 0.4 ps short of release
2.0's window, with skew at 34.4 ps. A root delay cell of about 8 ps at SS
and 5 ps at FF would put both corners inside, which the closure of release
2.1 has to pick and judge by a sign-off clocks run. The sign-off clocks
check itself passed (16 of 16 items), and hold at FF on the final stage
read +9.8 ps.

Earlier releases rebuilt (V5)
-----------------------------

The trials changed scripts that every release reads (settings, stitch,
tree, routing, ECO and spare stages, the Makefile and a tree hook), each
new behaviour behind a setting whose default is the old one. Run V5
rebuilt the earlier releases from a clean clone of 6471c78, first ``make
eco-r20 PNR_THREADS=4`` and then ``make eco-r11 eco-1ghz layout-r131
PNR_THREADS=6`` (2,851 s). Every DEF keeps its released hash:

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

The first invocation had been given all four targets and stopped after
release 2.0: the simulation of one decap cell for the decap table timed
out after 120 s on the loaded machine, and the stage failed as it must.
The second invocation built the rest. The later commit 3bc7a97 changes
only the spare stage's branch for a released plan, which no earlier
release sets, and was not rebuilt for them.

CI
--

CI on a clean clone of e8079a3, run as CI runs it (``.ci/run`` with an
empty HOME, every core): 57 passed, 0 failed in 1,265 s (21 min 5 s),
beside one to eight single-thread power estimate sessions. The lanes took
1,261 s (sources), 1,265 s (layout), 717 s (release 2.0's sources) and
940 s (release 2.1, with its sign-off source checks in 394 s and its early
sign-off in 267 s). An earlier run on a clean clone of a6f7b8a beside S25
and V5 passed the same 57 steps in 1,721 s. Later commits change documents
only.

Not run
-------

- No ``--record`` or ``--release`` run. The power goal is not in the
  configuration yet.
- The recheck of a top routed to release 2.0's LEF against 2.1's
  obstructions ran on the layout of the trials (7_eco.def 9d209c972bdc,
  run record Release 2.1 in release 2.0's slot), not on S25's.
- Leakage at SS and FF uses the TT workload's duties.
