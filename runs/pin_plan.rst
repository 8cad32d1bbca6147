Pin plan (R1)
=============

Up to S6 the pin placer chose the order of the west, east and south pins
inside their regions, next to the logic that reads them. Any change of the
netlist could therefore move pins, and a node top of 32 slices cannot follow
an order that moves. The S6 layout also broke the eight-track spacing at the
middle of the west edge. clk and rst_n were fixed there before the placer
ran, and the placer kept its distance only between the pins that it placed
itself. The floorplan check, with the two pin items added, reads on the S6
placed DEF:

.. code-block:: text

   FAIL pins/plan     690 pins: pin req_valid off its plan: west M4 at 47.964 um,
                      planned west M4 at 135.804 um, ... and 687 more
   FAIL pins/spacing  4 pairs under 8 tracks: st_data[113] and rst_n 1.0 tracks apart,
                      rst_n and st_data[134] 7.0 tracks apart, st_data[123] and clk
                      6.0 tracks apart, and 1 more

The floorplan now places every pin from ``flow/pin_plan.tcl`` (b4c69d5).
The plan takes the die, the M4 and M5 tracks and the SRAMs as placed, and
lays each edge out at exactly 8 tracks with one empty pitch between groups,
as the plan's Pins section gives. The floorplan check works the plan out
again on the DEF that it reads, and on R1 both items pass on the placed and
the final DEF:

.. code-block:: text

   PASS pins/plan     691 signal pins where the plan puts them
   PASS pins/spacing  closest neighbours 8.0 tracks apart (west edge), at least 8

With st_data[5] moved by four tracks in a copy of the final DEF, the check
failed with ``pin st_data[5] off its plan: west M4 at 119.868 um, planned
west M4 at 119.676 um``. The same change is the fault ``pin_off_plan`` of
the sign-off configuration, which ``--only faults`` passed.

The request fields now enter at the north end of the west edge (122.8 to
135.8 um), away from the address generator, and the worst placed path runs
from the request skid into the generator's residue decode. Slack fell at
placement, after the clock tree and at global route, where paths from the
return FIFOs to the completion masks led. Repair at global route brought it
back, and after detailed routing the block has more setup slack than
before. At sign-off ld_ready still leads, now from between buffers 1 and 2,
with 19 ps more slack than in S6.

.. code-block:: text

   place   96.8 ps  u_req_port.request_head_q[22] to u_addr_gen.decode_residue_q[1][2]
   route  145.7 ps  u_req_port.request_head_q[19] to u_addr_gen.decode_valid_q
   sign-off setup/func/SS  0.15144 ns, ld_ready to u_elem_buffer.skid_count[1]
   sign-off hold/func/FF   0.005127 ns, req_stride[3] to u_req_port.request_spare_q[10]

Before is the S6 layout. Flow figures are
at SS for setup and FF for hold, and sign-off figures are func mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before: WNS / TNS / hold (ps)
     - After: WNS / TNS / hold (ps)
   * - Placement (ideal clocks)
     - +129.1 / 0 / not timed
     - +96.8 / 0 / not timed
   * - Clock tree
     - +90.9 / 0 / +7.0
     - +40.2 / 0 / +6.9
   * - Global route, before repair
     - +96.4 / not reported / +2.1
     - +30.5 / not reported / +2.0
   * - Detailed route
     - +129.3 / 0 / +6.1
     - +145.7 / 0 / +7.3
   * - Final
     - +129.3 / 0 / +6.1
     - +145.7 / 0 / +7.3
   * - Sign-off timing, setup SS / TT / FF
     - +132.4 / +254.7 / +321.7
     - +151.4 / +266.6 / +326.7
   * - Sign-off timing, hold SS / TT / FF
     - +28.8 / +16.8 / +6.3
     - +13.1 / +8.3 / +5.1
   * - Placed cells / cell area (um2)
     - 42,872 / 8,831.6
     - 42,375 / 8,788.5

Sign-off ran the timing groups (``--only timing``) on both layouts, and
placement, routing and macros on R1, all passing. Equivalence of the placed
netlist with the RTL passed, and so did ``make views``, whose pin order
equals the plan pin for pin.

What was not run on R1: the whole sign-off (bench and gate-level runs,
structure, crossings, grid, power, IR drop, DRC, LVS and the record check),
the scan shift simulation, the early sign-off of CI, and a routing trial of
the new LEF under a top. Hold at FF lost 1.2 ps and now ends at a request
input, so the margin there is thinner than in S6.
