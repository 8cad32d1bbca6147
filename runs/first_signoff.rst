First whole sign-off runs
=========================

S1 was the first whole run of the sign-off command on a routed layout of
the full block (RTL at e822143, queue depth 16, 24 scan chains). It ended
SIGNOFF FAIL. Setup at SS passed with +60.9 ps and func hold at FF with
+6.5 ps. These items failed:

.. code-block:: text

   drc   gds/cells  361156 cells differ between the GDS and the database:
                    FILLER_101_10 (FILLER_ASAP7_75t_R) is not at its place in the GDS
   ir    drop/VDD   4.8221 % (at most 2.4), 33.8 mV at buffer[3].u_sram.u_sram (177.844, 15.024)
   ir    drop/VSS   2.6994 % (at most 2.4), 18.9 mV at buffer[2].u_sram.u_sram
   slack hold/shift/SS  -41.9 ps, 23 scan inputs
   slack output_setup/shift/SS  -1.8077 ns, rst_n to req_ready; 4 of 324 endpoints miss
   electrical slew/func/SS  13 pins over; worst rebuffer324/A 0.3311 ns (at most 0.32)
   structure  unread_input  30 unread inputs: reg_wdata[10] ... (bits 31:2)
   crossings  unlisted/func  1407 crossings with no [[crossing]] entry:
                    rst_n (asynchronous) to u_return.recv_credit[6] (clk)

Diagnosis and fixes
-------------------

- GDS cells. The merge streamed the DEF without the cell LEFs, so every
  flipped row was placed one row off. The merge now reads the cell LEFs.
- IR drop. Power was 72.4 mW, of which 57.9 mW were the macros: the SRAMs'
  Liberty charges an energy on every clock edge (2.4 mW a bank SRAM and
  4.8 mW a buffer SRAM, whose two ports each have a clock), and sign-off
  adds the specification's allowance of 2.0 and 1.5 mW on top. The worst
  drop was at the buffer SRAMs on the east edge, whose nearest VDD bump is
  57 um away, and most of it lay across M8 and M9. Two fixes: each SRAM
  port's clock now runs only in cycles that use the port (a clock gate in
  each SRAM wrapper, 4fa4cb1), and the M8/M9 pairs went from 1.6 um every
  10 um to 1.8 um every 6 um with twice the M6 to M8 via stacks (b5ccc13).
  Note that the specification counts no SRAM power beyond the allowance,
  so the figures below carry the Liberty's clock-pin energy as an
  overestimate.
- Shift hold. Hold repair did not see the shift mode. The route stage now
  times both modes at SS and FF (eb47c6b).
- Slew on the scan enable tree. Repaired with a 10% margin (eb47c6b).
- Crossings. Synthesis had built the reset synchronizer's scan bypass as
  one OA222 with a consensus term through which rst_n stays live with
  scan_mode low. The bypass is now a kit AO22 behind the synchronizer
  wrapper (8d83cc2).
- At the same commit the scan chains went from 24 to 26, so that no chain
  holds more than 700 flops at queue depth 16 (the longest had 714).

S2 ran on the layout after these fixes (RTL at 4fa4cb1). It ended SIGNOFF
FAIL, but only on three items and on rows of the pending list that nothing
failed under any more.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - S2
   * - Setup func SS / TT / FF (ps)
     - +60.9 / +221.2 / +297.6
     - +58.6 / +210.9 / +291.6
   * - Hold func SS / TT / FF (ps)
     - +31.7 / +14.7 / +6.5
     - +30.6 / +17.8 / +5.6
   * - Hold shift (ps)
     - -41.9
     - +5.6
   * - Power (mW)
     - 72.4
     - 55.1
   * - IR drop VDD / VSS
     - 4.82% / 2.70%
     - 1.49% / 1.14%
   * - DRC, judged rules
     - 175,882 markers
     - 0
   * - Clock latency / skew (ps)
     - 260 / 19
     - 278 / 13
   * - Placed cells
     - 42,324
     - 43,157

What still failed in S2:

.. code-block:: text

   slack output_setup/shift/SS  -1.7953 ns (at least 0), rst_n to st_ready;
                                4 of 326 endpoints miss, by 6.894 ns in all
   structure unread_input       30 unread inputs not listed: reg_wdata[10] ...
   record run                   runs/signoff.csv has no row for orne_vmu

The shift miss comes from the constraints, not the layout. With scan_mode
high the reset synchronizers are bypassed, so rst_n reaches req_ready and
st_ready through two gates. The shift constraints bounded every path from
the reset inputs to 1.111 ns as a crossing and also gave the outputs a
2.5 ns budget, which leaves a negative required time. The tester holds
both resets inactive through the shift, so the shift constraints now say
that by case analysis (47573d8). reg_wdata bits 31:2 carry no register
field and are listed as unread with that reason.
