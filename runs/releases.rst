Releases
========

Releases 1.0 to 1.3.1 are one design for release 1.0's slot, and release
2.0 is a derivative on a slot of its own. Each release is built from a
clean checkout by its own ``make signoff`` target and judged by the
sign-off command with its own configuration. The README gives the release
list and the figures of the latest release, 2.0. This record keeps those of
release 1.3.1, the latest release that meets the statement's element
buffer line as written, and what stays open.

Records
-------

- Release records: ``release.rst`` (1.0, with its RTL freeze),
  ``release_r11.rst`` (1.1), ``release_1ghz.rst`` (1.2),
  ``slot_abstract.rst`` (1.2.1), ``release_r13.rst`` (1.3),
  ``release_r131.rst`` (1.3.1), ``first_pass_r20.rst`` (2.0, with its
  RTL freeze) and ``release_r20.rst`` (2.0).
- Records of release 1.0's runs: ``queue_depth.rst``,
  ``first_signoff.rst``, ``final_signoff.rst``, ``scan_out_budget.rst``,
  ``pin_plan.rst``, ``clock_insertion.rst``, ``eco_stage.rst``,
  ``bench_simulator.rst`` and ``views.rst``.
- Records of later runs: ``eco_r11.rst`` and ``bench_r11.rst`` (1.1),
  ``speed_grade.rst`` (1.2), ``spare_cells.rst`` and ``bench_r13.rst``
  (1.3), ``bench_r131.rst`` and ``metal_route_r131.rst`` (1.3.1),
  ``bench_r20.rst``, ``floorplan_r20.rst`` and ``closure_r20.rst`` (2.0).
- Records of release 2.1, in work: ``power_split_r20.rst`` (the split of
  release 2.0's power), ``power_r21.rst`` (estimates and the proposed
  bound), ``bench_r21.rst``, ``trials_r21_chain.rst``,
  ``trials_r21_tree.rst``, ``trials_r21_sizing.rst``, ``gating_r21.rst``,
  ``slot_r21.rst`` and ``first_pass_r21.rst``.
- ``runs.rst``: the table of runs, and ``signoff.csv``, the recorded
  sign-off figures.

Release 1.3.1 as signed off
---------------------------

Release 1.3.1 is a metal-only change on release 1.3. Its figures come from
run S19, a whole ``make signoff-r131 SIGNOFF_ARGS=--release`` from a clean
checkout of commit b407d7b, which gave SIGNOFF PASS with every one of the
project's own checks passing. SRAM timing, power and IR drop rest on the
kit's typical-only SRAM models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 28 38

   * - Target
     - Limit
     - Measured (S19)
   * - clk at 900 MHz, SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty
     - setup slack >= 0, goal +156.2 ps at SS (release 1.3 less 5 ps)
     - +159.8 ps (SS), +271.1 (TT), +332.2 (FF)
   * - Hold, 8 ps uncertainty
     - slack >= 0 at SS, TT and FF
     - +27.7, +15.2, +6.1 ps
   * - Scan shift at 100 MHz
     - slack >= 0
     - setup +462.9 ps (SS), hold +6.1 ps (FF)
   * - Metal-only change on release 1.3
     - no cell added, removed, moved or resized; V5 to M9 and the base
       layers held; at most the 171 changed nets rerouted
     - 0, 0, 0, 0; no change on V5 to M9 or the base layers; 171 nets;
       masks M2 to M5 and V1 to V4
   * - Function of the change
     - counters saturate at all ones, REVISION 0x00010301
     - edit proved equal to the resynthesised 1.3.1 netlist; counter
       simulation, scan test and REVISION check pass
   * - Port budgets: west 445 ps in, east 555 ps out, south 2.5 ns
     - no easier than the specification
     - as locked, from the mean clock arrival
   * - Mean clk arrival at the registers
     - within 10 ps of release 1.0's at SS and FF
     - 320.3 ps at SS, 189.2 ps at FF (1.0: 321.1, 185.1)
   * - Ports, pins, pin order, outline
     - as release 1.0 (die 185.598 x 143.370 um)
     - unchanged; LEF PIN sections equal to release 1.0's
   * - Cells, SLVT share
     - at most 86,000; at most 25% SLVT
     - release 1.3's 43,388 placed for the function and 3,634 spares, 49 of
       them now used; 1.4%
   * - Static IR drop, supply from the bumps only
     - 2.4% at peak
     - VDD 1.44%, VSS 1.11% at 55.1 mW (estimates)
   * - Throughput and latency
     - 4000 and 1000 elements per 1000 cycles, first element within 12
     - 4000, 1000, 10 cycles
   * - Full scan
     - chains balanced, at most 700 flops
     - release 1.3's 26 chains, 664 to 665 flops on clk, 56 on cfg_clk
   * - DRC, LVS, routing
     - no error beyond a stock block's
     - 0 judged DRC violations, LVS clean, 0 router violations
   * - Coverage, mutants, planted faults
     - 90%, 85% and 70%, each caught
     - 99.6% lines, 99.1% branches, 29 of 30 and 17 of 20, 21 of 21

Release 2.0 as signed off
-------------------------

Release 2.0 is a derivative of the slice in which the element buffer
SRAMs become four fakeregfile_128x64 and eight loads can be in flight, so
that back-to-back loads of eight elements run at four elements a cycle.
It departs on purpose from the statement of work's element buffer (four
64x64 SRAMs, up to four vectors in flight), which releases 1.0 to 1.3.1
meet. Its RTL is frozen at 943de42 on an outline of 189.162 x 146.070 um
(27,630.9 um2), which joined the locked limits at the freeze.

Its figures come from run S24, a whole ``make signoff-r20
SIGNOFF_ARGS=--release`` from a clean checkout of d4ece69, which gave
SIGNOFF PASS with every one of the project's own checks passing, after the
record run S23. The README gives them, and the release record
(``release_r20.rst``) holds the report excerpts. Closure changed four flow
settings of the 2.0 build (run record Release 2.0 closure): chain order by
clock gate, setup repair aiming 150 ps past zero, 150 ps of setup kept by
hold repair and a 7 ps ECO hold margin. Setup at SS went from +154.5 to
+175.3 ps and hold at FF from +4.7 to +10.8 ps, for three times the
scan chains' wire (15% more signal wire in all).
Releases 1.0 to 1.3.1 rebuilt after those changes keep their DEF hashes
(run V4).

Release 2.1 in work
-------------------

Release 2.1 is release 2.0's function in release 2.0's slot at less
power, with REVISION 0x00020100. Its first full pass S25 (run record
Release 2.1 first full pass) read 52.17 mW against release 2.0's 56.24 mW,
with setup +180.1 ps at SS and hold +10.8 ps at FF, and gave SIGNOFF FAIL
on the fault and record checks, with the clock arrival 12.0 ps after
release 2.0's at SS. It is not signed off. The proposed bound on power_mw
is 53.2 mW.

Open
----

None of these fails a target of a signed-off release.

- Release 2.1: the clock arrival at SS is 12.0 ps after release 2.0's
  (the root delay is to be picked again), the spare stage's island for
  an uncovered region and the faults that failed in S25 have not run in a
  full pass, no --record or --release run, and the power goal is not set.
  The trials judged power by sign-off's check or by tree estimates, not
  each by the placement estimate by group, and the chain order's power
  was not measured on its own.

- One set of RC rules serves every corner.
- Three mutants survive because no port traffic reaches their logic
  (orne-vmu specification and plan, section Verification notes).
- The bench cannot tell an error at the CLEAR edge that is captured from one
  that is lost, and the 1.0 bench still gives other stimulus in the two
  simulators for one seed.
- The ECO stage and the patch's repair stage have not yet met a miss.
- In the 1.0 GHz grade the worst end is ld_ready into the skid entry's clock
  gate at +44.4 ps, and the crossings' coverage of clock phases rests on
  the 1.1 configuration's runs at 1,111 ps.
- A node top routed to release 1.0's former LEF must be checked against the
  new one (orne-vmu integration notes, section The slot's abstract (release
  1.2.1)).
- The spare check's hold estimates are lower bounds, and the SRAM case has
  exactly the four buffers it needs in reach. Test patterns must be
  generated for release 1.3, whose spare flops are in the chains.
- Release 1.1's patch derivation stops on the spare flops, so release 1.3.1
  is an explicit netlist edit (orne-vmu specification and plan, section
  Release 1.3.1: a metal-only change on the base).
- The metal route of release 1.3.1 does not see the clock trunks'
  non-default spacing; its report counts new wires closer than that rule
  instead (none). Test patterns must be generated again for release 1.3.1.
- The 1.3.1 counter simulation forces the bank stall, and one control
  mutant survives in the saturated branch, which the ports cannot reach.
- Release 2.0: two mutant survivors stay unproven, scan_mode's term in a
  buffer SRAM's write enable and the row match of the drain's current_hit
  (run record Release 2.0 bench, Mutant survivors of release 2.0). Ten
  others are proved unobservable by make proofs-r20, in functional mode.
- Test patterns are not generated for releases 1.3, 1.3.1 and 2.0, because
  no test pattern generator on machines of this kind serves a design of
  this size. The ATPG of fault-dft, which installs from PyPI, had not
  finished a 2,700-cell design after 4 minutes, by the machine's notes, and
  the quaigh crate does not build here, since its SAT solver crate fetches
  its sources during the build.
- Release 2.0: leakage by corner and bump currents were not measured, and
  the chain order by clock gate costs three times the chains' wire of
  location order. A bounded window for the grouping was not tried.
- Release 2.0: the ten traced placements moved the density only. Setup
  after routing still spans 20 ps over them (+166.9 to +186.6 ps).
- The ECO stage of release 2.0 has not met an end under its 7 ps hold
  margin on the final settings. On the first-pass layout that margin
  padded 1,294 ends for ten that missed it.

