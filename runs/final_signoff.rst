Sign-off runs S3 and S4
=======================

S3 ran ``make signoff`` with ``--record`` on the layout after the shift
constraints held both resets inactive (b8fabb8). Every check passed. The
run still ended SIGNOFF FAIL, on one item only:

.. code-block:: text

   FAIL  record   0 of 1 items passed
         fail pending/*: nothing fails under the pending row orne_vmu:record: remove the row
         note: 19 figures were written to runs/signoff.csv, not compared

The figures were committed to ``runs/signoff.csv`` and the row was removed,
which left the pending list empty (d39b0bc).

S3 also showed the pins bunched on the west edge: 291 pins within 53.9 to
86.8 um, the closest 0.096 um apart, two M4 tracks. The pin placer had been
left free to put them next to the logic that reads them. The node top must
reach each pin, so the floorplan now keeps pins at least eight tracks apart
(59ee0fd). A trial through routing before the change read +137.7 ps of
setup at SS against +75.4 ps, since the request port's registers now
spread along the edge with their pins. S4 ran ``make signoff`` with
``--record`` on that layout from a rebuilt flow.

.. code-block:: text

   SIGNOFF PASS orne_vmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  ir     drop/VDD 1.4796 % (at most 2.4), 10.4 mV at buffer[3].u_sram.u_sram (177.844, 15.024)
   PASS  ir     drop/VSS 1.1373 % (at most 2.4), 7.96 mV at buffer[1].u_sram.u_sram (177.844, 90.432)
   PASS  clocks slew/func/TT 34.7 ps (at most 60); 0 of 16456 pins over
   PASS  mutants all 29 of 30 caught; control 18 of 20 caught (2 others proved equivalent)
   PASS  coverage lines 512 of 514; branches 211 of 213

.. list-table::
   :header-rows: 1

   * - Figure
     - S3
     - S4
   * - Setup func SS / TT / FF (ps)
     - +81.1 / +239.5 / +308.6
     - +141.2 / +259.1 / +323.4
   * - Hold func SS / TT / FF (ps)
     - +31.1 / +16.3 / +5.5
     - +28.4 / +16.6 / +6.4
   * - Setup shift SS (ps)
     - +572.8
     - +583.9
   * - Power on test=workload (mW)
     - 55.05
     - 55.04
   * - IR drop VDD / VSS
     - 1.49% / 1.14%
     - 1.48% / 1.14%
   * - Clock latency / skew (ps)
     - 277 / 14
     - 262 / 14
   * - Placed cells / cell area (um2)
     - 43,157 / 8,847.1
     - 42,840 / 8,833.5
   * - Wire length (um)
     - 343,619
     - 347,331

The project's own checks in ``make signoff`` passed on S4: the floorplan
check (utilization 53.0% starting, outline 1.299:1 core, no M7 shape on a
reserved track, 26 chains of 656 to 657 flops on clk and 40 on cfg_clk),
SLVT at 0.9% of instances, the scan shift through all 26 chains of the
final netlist, the four-state check, the bump check, and clock insertion
at SS of 284 ps mean and 293 ps maximum with 17 ps of skew on clk, 112 ps
and 1 ps on cfg_clk.

What these runs leave unchecked or estimated:

- Power and IR drop rest on the SRAMs' Liberty, which charges each clock
  edge a made-up energy, plus the specification's allowance of 2.0 and
  1.5 mW a macro. Macros are 40.8 of the 55.0 mW. The figures are
  estimates, and above what the specification counts.
- SRAM timing rests on typical-only models with a 10% derate.
- One set of RC rules serves both the slow and the fast corner.
- The kit has no antenna rules, so the antenna check does not apply.
- The record check compares figures only in a run without ``--record``.
