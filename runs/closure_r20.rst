Release 2.0 closure: hold, setup spread and scan (T1 to T9, R20-7)
==================================================================

Release 2.0's first full pass (S20, S21) met every limit, but ended at
+4.7 ps hold at FF, under the flow's own 5 ps margin, and its placed slack
had moved between +45 and +106 ps across the floorplan trials. The runs
below trace both on the frozen netlist (RTL 943de42) and the frozen
outline. Each is ``make route-r20`` (R20-7: ``make eco-r20``) with
``PNR_THREADS=4`` or ``7``, which give the same layout. Runs T1 and T2
moved the placement density by an edit of ``flow/place.tcl`` in a scratch
copy of the checkout, and the setting ``PLACE_DENSITY`` now gives the same.
Slack is the flow's own, at SS with OCV and uncertainty.

Hold
----

All ten worst hold ends of S21 at FF but one are scan steps, QN straight
into the next flop's SI, between two bank queue entries behind different
clock gates. In the worst, the launching flop's clock arrives at 141.7 ps
through the gate of entry 4 and the capturing flop's at 175.0 ps through
the gate of entry 7, and 14.5 ps of that comes back as common path. The
step has no logic, so hold repair puts buffers on it:

.. code-block:: text

   make scan-steps-r20, S21's final netlist and DEF
   steps              count  with cells   cells  length_um
   same branch         4795          33      33       9674
   across branches    12492        3096    3270      18761

Stitching by location alone crosses from one gated branch to another in 72%
of the steps, and 3,096 of the 3,129 steps with hold cells are those. The
flow repaired hold to 8.4 ps on global routes, detailed routing left 5.1 ps
on the flow's extraction and sign-off read 4.7 ps. The ECO stage, which
reads sign-off's parasitics, then had nothing to do under its 2 ps margin.

Raising the ECO's margin alone to 7 ps (on S21's layout) found ten ends
under it and inserted 1,294 hold buffers, since the repair pads ends that
meet the margin narrowly as well, for +7.6 ps. That treats the symptom.
The fix is at the stitch: with ``CHAIN_ORDER=gate`` the flops of one clock
gate follow each other within a chain's stripe (plan, Closure of release
2.0). Stripes, lengths and scan pins are unchanged:

.. code-block:: text

   make scan-steps-r20, R20-7's final netlist and DEF
   steps              count  with cells   cells  length_um
   same branch        16180         290     369      58959
   across branches     1107         508     618      26815

The scan hold buffers fall from 3,303 to 987, the function's cells from
45,388 to 43,348 and the cell area from 9,281.7 to 9,134.6 um2. The price
is wire. The flops of one gate are spread over the whole height of a
stripe, since placement lines up the same bit of every queue entry, so the
chains' length between flop origins grows from 28.4 to 85.8 mm, and sign-off
reads 435.7 mm of signal wire against 379.7 mm (M3 and M5 most), 65.0 pF of
wire against 55.0 pF, 56.2 mW against 55.8 mW on the workload and 1.36%
static drop against 1.23%. Running every other group backwards shortened
the chains by 6% only (80.6 mm after placement), so it was not kept. A
bounded window for the grouping would trade some of the crossings back for
wire and was not tried. The ECO
stage keeps a 7 ps hold margin on sign-off's parasitics and found no end
under it in R20-7.

Ten worst hold ends at FF, sign-off's timing (S21 from its whole run, R20-7
from a sign-off run of its layout checks, ``--out build/so_lay``):

.. list-table::
   :header-rows: 1

   * - S21 end (from)
     - ps
     - R20-7 end (from)
     - ps
   * - bank[0] entry 7 value[44] SI (entry 4 value[41])
     - +4.7
     - u_regs.enable D (reg_wdata[0])
     - +10.8
   * - bank[0] entry 7 value[58] SI (entry 14 value[34])
     - +5.3
     - u_regs.snapshot_select[2] D (reg_addr[4])
     - +10.8
   * - bank[4] entry 2 value[70] SI (entry 0 value[70])
     - +6.3
     - bank[4] entry 4 value[77] SI (entry 5 value[75])
     - +11.3
   * - u_counters.load_stalls_q[20] SI (spare_5_clk_flop_0)
     - +6.5
     - bank[6] queue_credit SI (spare_96_clk_flop_0)
     - +11.6
   * - buffer[2] raddr_in[2] (u_elem_buffer.read_beat[2])
     - +6.7
     - bank[0] entry 12 value[73] SI (entry 9 value[73])
     - +11.9
   * - bank[4] entry 2 value[73] SI (entry 0 value[73])
     - +6.7
     - u_regs.snapshot_select[0] D (reg_addr[2])
     - +11.9
   * - bank[5] entry 5 value[78] SI (entry 11 value[73])
     - +6.8
     - bank[0] entry 12 value[41] SI (entry 11 value[54])
     - +12.0
   * - bank[5] entry 6 value[6] SI (spare_30_clk_flop_0)
     - +6.8
     - bank[1] entry 5 value[58] SI (entry 4 value[40])
     - +12.1
   * - bank[4] entry 3 value[12] SI (entry 5 value[12])
     - +6.8
     - u_return FIFO 6 entry 1 value[67] SI (entry 0 value[71])
     - +12.3
   * - bank[5] entry 9 value[3] SI (spare_17_clk_flop_0)
     - +6.8
     - u_return FIFO 4 entry 3 value[63] SI (entry 2 value[63])
     - +12.3

The steps that still cross branches now sit near +11 ps, and the register
port's inputs on cfg_clk join them.

Setup spread
------------

Two classes of path take turns as the worst end on one netlist:

- The request head into the decode register's valid bit, 25 cells through
  the range check's last-address sum (``u_req_port.request_head_q`` to
  ``u_addr_gen.decode_valid_q``). It moves with placement.
- ``ld_ready`` into the enables of the output skid's entry clock gates. It
  moves with the tree and with hold repair. The port budget counts from the
  mean clk arrival, the gates sit high in the tree, and the hold buffers of
  the ld_ready flops (output_valid, load_stall, skid_count at +22 to +33 ps
  hold) were put on the shared input net, in this path too. T2 had three of
  them in series there (97 ps), T1 two.

Setup repair runs with no margin, so it stops at zero, and every end that
already meets stays where placement put it. Placement changes with any
input (macro places in R20-1 to R20-6, spare islands in SP1 to SP5 of
release 1.3), as with the density here, so the worst slack followed those
draws, and the threshold swap within 150 ps took in some of it after the
tree. The same holds for release 1.3's spread of +30 to +160 ps after
routing on one netlist: its runs had no swap, and its worst ends were the
request head into the decode and ld_ready into the skid gates.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Density
     - Placed
     - Tree
     - Routed
     - Hold
     - Worst end routed
   * - S21
     - release 2.0 first pass
     - 0.60
     - +77.9
     - +110.4
     - +143.1
     - +5.1
     - request head to decode valid
   * - T1
     - first pass
     - 0.58
     - +103.3
     - +121.3
     - +134.6
     - +4.5
     - request head to decode valid
   * - T2
     - first pass
     - 0.62
     - +95.7
     - +82.0
     - +142.1
     - +5.9
     - ld_ready to skid gate 0
   * - T3
     - gate order
     - 0.60
     - +85.7
     - +77.0
     - +99.9
     - +10.6
     - ld_ready to skid gate 1
   * - T4
     - gate order, hold repair keeps 150 ps
     - 0.60
     - +85.7
     - +77.0
     - +140.6
     - +10.7
     - request head to decode valid
   * - T5
     - as T4
     - 0.58
     - +110.1
     - +133.3
     - +159.8
     - +11.2
     - request head to decode valid
   * - T6
     - as T4
     - 0.62
     - +73.6
     - +96.1
     - +116.5
     - +11.4
     - request head to decode valid
   * - R20-7
     - T4 with setup repair to 150 ps
     - 0.60
     - +189.3
     - +150.3
     - +169.0
     - +10.6
     - STORE_STALLS increment (bit 0 to bit 30)
   * - T7
     - as R20-7
     - 0.58
     - +215.6
     - +176.1
     - +174.3
     - +8.8
     - request head to decode valid
   * - T8
     - as R20-7
     - 0.61
     - +189.9
     - +153.8
     - +186.6
     - +11.5
     - ld_ready to skid_count[1]
   * - T9
     - as R20-7
     - 0.62
     - +211.0
     - +166.0
     - +166.9
     - +12.1
     - ld_ready to skid_count[1]

T3 shows that the gate order alone cured hold and cost the skid gates
40 ps: fewer scan buffers left hold repair to buffer the ld_ready net
harder. Keeping 150 ps of setup in hold repair (T4) moved those buffers
off the gates' path. With setup repair aiming 150 ps past zero as well,
routed setup over four placements lies between +166.9 and +186.6 ps
(against +116.5 to +159.8 without it, and +134.6 to +143.1 for the first
pass), placed setup between +189.3 and +215.6 ps, and SLVT stays at 1.2 to
2.0% of the cells.

Sign-off of R20-7's layout (``signoff run signoff/orne_vmu_r20.toml --only
size,equiv,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
-j 6 --out build/so_lay``): setup func SS +175.3 ps (S21 +154.5), hold FF
+10.8 ps (S21 +4.7), shift hold FF +11.3 ps.

Scan
----

The chains were already balanced: 25 clk chains of 690 or 691 flops and the
cfg_clk chain of 51, the same in R20-7. Against the plan's 700 that leaves
238 clk flops of headroom (9 or 10 a chain). Spares are stitched already,
so a metal-only change adds none. A 27th chain would cost two scan ports
and a pin pair on the north edge and one more tester channel, and would
bring the clk chains to 664 or 665 flops. The scan shift simulation passes
all 26 chains of R20-7's final netlist (17,313 flops).

Not run
-------

- T1 to T9 stopped at routing, so they have no sign-off figures.
- The runs moved the density only. Other draws of placement were not tried.

Earlier releases rebuilt (V4)
-----------------------------

The closure settings change scripts that every release reads (the
settings, the placement, tree, routing and ECO stages, the stitch and the
Makefile), with release 1.0's defaults. Run V4 rebuilt releases 1.0, 1.1,
1.2, 1.3 and 1.3.1 from a clean clone of 6a081c7 with ``make eco-r11
eco-1ghz layout-r131 PNR_THREADS=7`` in 2,724 s, beside other runs. Every
DEF keeps its released hash:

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

Later commits change check rules, run records and release 2.0's bench,
and no input of a layout stage (``git diff 6a081c7`` over flow/, the
synthesis and stage rules, the constraints, the sources and eco/ shows
only the counter run's rule moving out of ``tools/r131.mk``). On V4's
build at ba5c73f the REVISION check with its new gate rule passes on
releases 1.3 and 1.3.1 (24 of 24 bits each).

Release runs
------------

The record run S23 and the release run S24 (release record) built this
layout again from clean checkouts: DEF d2b4d61b0f9b and GDS 6ecadba8a485,
the same as R20-7 and S22, with setup +175.3 ps at SS and hold +10.8 ps at
FF on sign-off's timing, and the ten worst hold ends of the table above.
