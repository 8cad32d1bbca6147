Decap fill and the ECO stage (E1, E2)
=====================================

Up to S6 the final stage filled the rows with plain fillers alone, on the
ground that cells placed after routing can break spacing to its wires. The
kit's own flow places its DECAP cells after detailed routing, so that ground
did not hold as written. The final stage now fills each gap with decaps
first and plain fillers in what remains (0c0ec75), and the block gained an
ECO stage between the final stage and sign-off (b19c78b).

Decap fill
----------

A first try offered the decaps to the placer in a call of their own. It
stopped on a gap of nine sites, which no sum of decap widths (4, 6, 10, 14
and 22 sites) closes, so decaps and fillers now go in one call and the
placer takes the widest cell that fits first. With RVT decaps alone the
placer gave each gap after an LVT or SLVT cell that cell's threshold and
filled it with plain fillers: 38,868 decaps and 126.4 pF. Offered in all
three thresholds, the decaps fill those gaps too.

E1 is the flow at b19c78b from the routed database on. Its final stage
placed 40,237 decaps with 130.2 pF, an estimate from the kit's models (see
the plan, section Fill), and 28,451 fillers. For scale, the 55 mW of S6 at
0.7 V and 900 MHz is what about 125 pF switched every cycle would draw.

Sign-off's placement, routing, DRC and LVS checks passed on that layout
(``--only drc,routing,placement,lvs``, ``build/signoff/decap``):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 306 s
   PASS  drc          3 of 3 items passed, 725 s
           note: the deck ran on 57 of the die's 285 windows; --seed draws others
           note: 32511 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 94 s

The router's checker, which covers the whole die, found no marker, and no
decap broke a rule of the deck in its windows. S6 had 32,611 stock markers
in the same rules.

ECO stage on the signed-off layout (E1)
---------------------------------------

make eco ran sign-off's parasitics check alone on 6_final (361 s on four
cores), then the ECO stage. With sign-off's parasitics it found no setup or
hold end under its 2 ps margins and no pin over a limit, in either mode at
either corner, and wrote 6_final unchanged as 7_eco (the DEF and netlist
are equal line for line).

.. code-block:: text

   Worst setup slack, func SS: 133.5 ps before, 133.5 ps after
   Worst hold slack, every scene: 6.3 ps before, 6.3 ps after
   Cells added 0, resized 0, moved 0, removed 0
   Nothing was under a margin or over a limit, so nothing was changed: 7_eco is 6_final as it stands.

Sign-off's timing, routing, DRC, LVS and placement checks then passed on
7_eco (``build/signoff/eco_check``, 12 checks, 1,118 s). Decap cells have
no timing view, so every slack equals S6's. The floorplan, threshold, bump,
scan shift and clock tree checks of make signoff passed on 7_eco when run
one by one, and so did make views. A rebuild of the whole flow at e6f803a
gave the same 7_eco.

A repairing ECO (E2)
--------------------

To show that the stage repairs and routes, a copy of flow/eco.tcl ran
with the hold margin at 10 ps, which is not a flow setting, on the same
6_final and sign-off parasitics. Its outputs went to build/eco_scratch.

.. code-block:: text

   hold endpoints         func   FF          778        6
   hold endpoints         shift  FF          778        6
   Worst hold slack, every scene: 6.3 ps before, 9.8 ps after
   Cells added 1932, resized 155, moved 2, removed 0
   Router violations 0, antenna violations 0

The router closed the 110 markers of its first pass in two more passes. The
six ends left under 10 ps are read on the flow's own extraction. Sign-off's
routing, slack and electrical checks passed on the E2 layout
(``build/signoff/eco_scratch``), with the hold slack at FF up from 6.3 to
9.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - S6
     - E1 (7_eco, no change)
     - E2 (hold margin 10 ps)
   * - Setup func SS (ps)
     - +132.4
     - +132.4
     - +132.6
   * - Hold func FF / SS / TT (ps)
     - +6.3 / +28.8 / +16.8
     - +6.3 / +28.8 / +16.8
     - +9.8 / +35.5 / +20.1
   * - Setup shift SS (ps)
     - +583.0
     - +583.0
     - +583.1
   * - Router markers, routing check
     - 0
     - 0
     - 0
   * - Cells / cell area (um2)
     - 42,872 / 8,831.6
     - 42,872 / 8,831.6
     - 44,804 / 8,977.0
   * - Decaps / capacitance (pF, estimate)
     - none
     - 40,237 / 130.2
     - 39,992 / 127.4
   * - Wire length (um)
     - 347,231
     - 347,231
     - 348,522

What was not run or not checked:

- No whole sign-off ran on either layout. E2 had no DRC, LVS or placement
  check, and its GDS was not written.
- The DRC deck ran on 57 of 285 windows in each run. The router's checker
  covers the rest of the metal.
- No layout had a setup, slew or capacitance miss, so the stage's repair of
  those was not exercised. Neither Liberty nor the SDC limits fanout.
- The stage counts the SS and FF corners, not TT, which sign-off also
  times.
- The router here finds pin access as it routes, with no separate access
  step, so the stage does not take the wires of untouched nets off after a
  failed route. A router error stops the stage.
