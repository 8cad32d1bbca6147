Releases
========

Releases 1.0 to 1.3.1 are one design for release 1.0's slot, release 2.0
is a derivative on a slot of its own, and release 2.1 is release 2.0's
function in release 2.0's slot at less power. Each release is built from a
clean checkout by its own ``make signoff`` target and judged by the
sign-off command with its own configuration. The README gives the release
list and the figures of the latest release, 2.1. This record keeps those of
release 1.3.1, the latest release that meets the statement's element
buffer line as written, and of release 2.0, and what stays open.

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
- Records of release 2.1: ``power_split_r20.rst`` (the split of release
  2.0's power), ``power_r21.rst`` (estimates and the bound),
  ``bench_r21.rst``, ``trials_r21_chain.rst``, ``trials_r21_tree.rst``,
  ``trials_r21_sizing.rst``, ``gating_r21.rst``, ``slot_r21.rst``,
  ``first_pass_r21.rst``, ``closure_r21.rst`` and ``release_r21.rst``.
- ``reset_inputs.rst``: every release signed off again under the reset
  inputs' bound.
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
     - setup slack >= 0, goal +137.2 ps at SS (release 1.3's worst end under the reset inputs' bound less 5 ps; +156.2 ps at S19)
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
record run S23. The release record (``release_r20.rst``) holds the report
excerpts. SRAM timing, power and IR drop are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 28 34 8

   * - Target
     - Limit
     - Measured
     - Run
   * - clk at 900 MHz, SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty
     - setup slack >= 0
     - +175.3 ps (SS), +293.7 (TT), +348.1 (FF)
     - S24
   * - Hold, 8 ps uncertainty
     - slack >= 0 at SS, TT and FF
     - +40.5, +18.0, +10.8 ps
     - S24
   * - Scan shift at 100 MHz
     - slack >= 0
     - setup +548.9 ps (SS), hold +11.3 ps (FF)
     - S24
   * - Port budgets: west 445 ps in, east 555 ps out, south 2.5 ns
     - no easier than the specification
     - as locked, from the mean clock arrival
     - S24
   * - Clock tree
     - insertion under 400 ps, skew under 40 ps at SS
     - mean clk arrival 271.5 ps at SS, 161.6 ps at FF, 17.9 ps skew
     - S24
   * - Outline, near 1.3:1 at 53% starting utilization
     - die area at most 27,631 um2, as frozen with the RTL
     - die 189.162 x 146.070 um (27,630.9 um2), core 187.002 x 143.910
       um (1.299:1, 52.98%)
     - S24
   * - Cells, SLVT share
     - at most 96,000; at most 25% SLVT
     - 36,199 synthesized, 47,379 placed with fill and spares; 1.2%
     - S24
   * - Static IR drop, supply from the bumps only
     - 2.4% at peak
     - VDD 0.78%, VSS 1.36% (9.5 mV) at 56.2 mW (estimates)
     - S24
   * - Throughput and latency
     - short loads 4000, strides 4000 and 1000 elements per 1000 cycles,
       first element within 12
     - 4000, 4000, 1000, 10 cycles
     - S24
   * - Full scan
     - chains balanced, at most 700 flops
     - 26 chains, 690 or 691 flops on clk, 51 on cfg_clk
     - S24
   * - DRC, LVS, routing
     - no error beyond a stock block's
     - 0 judged DRC violations, LVS clean, 0 router violations
     - S24
   * - Coverage, mutants, planted faults
     - 90%, 85% and 70%, each caught
     - 99.7% lines, 99.1% branches, 28 of 30 and 17 of 20, 16 of 16
     - S24


Closure changed four flow
settings of the 2.0 build (run record Release 2.0 closure): chain order by
clock gate, setup repair aiming 150 ps past zero, 150 ps of setup kept by
hold repair and a 7 ps ECO hold margin. Setup at SS went from +154.5 to
+175.3 ps and hold at FF from +4.7 to +10.8 ps, for three times the
scan chains' wire (15% more signal wire in all).
Releases 1.0 to 1.3.1 rebuilt after those changes keep their DEF hashes
(run V4).

Release 2.1 as signed off
-------------------------

Release 2.1 is release 2.0's function in release 2.0's slot at less
power, with REVISION 0x00020100. Its RTL is frozen at 3bede3f. Its figures
come from run S27, a whole ``make signoff-r21 SIGNOFF_ARGS=--release``
from a clean checkout of 3fd76e1, which gave SIGNOFF PASS with every one
of the project's own checks passing, after the record run S26. The README
gives them, and the release record (``release_r21.rst``) holds the report
excerpts and the table against release 2.0. Power on the workload is 52.00
mW against 56.24 mW, under the bound of 53.2 mW that the power split set
before any trial. The clock arrival lies within 2.3 ps of release 2.0's
at SS and FF, and the skew rose to 34.5 ps at SS (run record Release 2.1
closure). Releases 1.0 to 2.0 rebuilt after its changes keep their DEF
hashes (run V6).

Every release under the reset inputs' bound
-------------------------------------------

Sign-off reads ``constraints/orne_vmu_reset_inputs.sdc`` after the
functional constraints of every release. Each release was rebuilt from a
clean checkout to its released DEF and judged with it (run record Reset
inputs): whole record runs of 1.0 (S30), 1.1 (S32), 1.2 (S38), 1.3 (S36),
1.3.1 (S40), 2.0 (S29) and 2.1 (S28) gave SIGNOFF PASS with every own
check passing, and 2.1's release run S39 gave SIGNOFF PASS. Release
1.3.1's setup goal moved with release 1.3's worst end, to +137.2 ps. The
tables above keep the figures of the first sign-off; under the bound rst_n
becomes the worst setup end at FF on every release, at TT on every release
but 1.2, and at SS on releases 1.3 and 1.3.1 (+142.2 ps) and 2.0 (+40.9 ps
where S24 read +175.3 ps), and the exceptions count 17.

Open
----

None of these fails a target of a signed-off release.

- Release 2.1: skew at SS is 34.5 ps against release 2.0's 17.9 ps,
  under the project's 40 ps bound, and the flow's own clock report reads
  36.4 ps. A tree balanced to 15 ps cost 0.38 mW and was left out (run
  record Release 2.1 closure). The trials judged power by sign-off's
  check or by tree estimates, not each by the placement estimate by
  group, and the chain order's power was not measured on its own.
- Release 2.1: the spare plan is a committed extract of release 2.0's
  layout, the short-load rate sits exactly at its bound of 4000, the 2.0
  bench's throughput run has no bound of its own, and the decap table's
  circuit simulation takes minutes a deck on a loaded machine (a deck is
  stopped, and the stage fails, after 900 s). One tools-only commit message (ba38b6e) names a tree option.
- Release 2.1: the power estimate before routing uses placement wires
  only, and the power split reads sign-off's folder layout and activity
  format, so a change of either stops it. The gating runs G0 to G2 were
  judged before the bench's 2.1 selection landed, with a copy of the
  model that accepted it. 3bede3f declared three element-buffer arrays
  packed so that sign-off's mutant prover could model the per-slot gated
  clocks (same cells and area).

- The reset inputs' bound is sign-off's alone: the flow that built the
  released layouts does not read it, so its repair would not mend a new
  layout that misses it. Release 2.0 meets it by 40.9 ps at SS.
- Release 1.3.1's setup goal reads the rst_n path under the reset inputs'
  bound, so it no longer holds the data paths that the metal change
  touched to 5 ps of release 1.3's +161.2 ps.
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
- The rate figures (orne-vmu ports and registers, Throughput and latency)
  are the least over all windows that start at request or load 4 or later.
  The bench measures one window of each: for the stride rates from request
  4 to near the end of the stream, and for short_load_rate 32 loads from
  load 8. The other windows are not measured (run record Release 2.0
  bench, Figures).
- Releases 2.0 and 2.1: the row match of the drain's current_hit stays
  an unproven mutant survivor (its proof ran out of its hour). scan_mode's
  term in a buffer SRAM's write enable is proved unobservable by make
  proofs-r21 from a reset on, which orne-vmu ports and registers (Scan)
  makes the end of every shift session. The scan_shift test runs on an idle
  slice (run record Release 2.1 bench, Mutant survivors of release 2.1).
- Test patterns are not generated for releases 1.3, 1.3.1, 2.0 and 2.1, because
  no test pattern generator on machines of this kind serves a design of
  this size. The ATPG of fault-dft, which installs from PyPI, had not
  finished a 2,700-cell design after 4 minutes, by the machine's notes, and
  the quaigh crate does not build here, since its SAT solver crate fetches
  its sources during the build.
- Release 2.0: leakage by corner and bump currents were not measured
  (release 2.1's are in its integration notes), and the chain order by
  clock gate costs three times the chains' wire of location order. A bounded window for the grouping was not tried.
- Release 2.0: the ten traced placements moved the density only. Setup
  after routing still spans 20 ps over them (+166.9 to +186.6 ps).
- The ECO stage of release 2.0 has not met an end under its 7 ps hold
  margin on the final settings. On the first-pass layout that margin
  padded 1,294 ends for ten that missed it.

