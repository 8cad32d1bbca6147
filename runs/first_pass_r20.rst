Release 2.0 first full pass and RTL freeze (S20, S21, V3)
=========================================================

Run S20 took release 2.0 from a clean checkout of d2861ab to GDS and ran
the whole sign-off command and the project's own checks on it, with
``make signoff-r20 PNR_THREADS=7`` in an empty build folder beside the
lock. It is the first full pass of the eight-slot derivative, on the
outline that the first synthesis of the 2.0 sources gave (Release 2.0
floorplan and first full pass). Sign-off ended with SIGNOFF FAIL, 29
passed, and the one check that failed is the record::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       9 of 9 items passed, 183 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for orne_vmu_r20: run once with --record, and commit it
  SIGNOFF FAIL orne_vmu_r20 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The record run and the release run belong to closure at the frozen
outline, so no row was recorded here. Every other check of the command
passed, lock to faults, in both modes. The routed DEF is the one that run
R20-6 built in another folder (sha256 53930cde00af), so the layout repeats
exactly at seven threads.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Limit or goal
     - S20
   * - Setup func SS / TT / FF
     - >= 0
     - +154.5 / +260.6 / +321.0 ps
   * - Hold func SS / TT / FF
     - >= 0
     - +26.7 / +16.2 / +4.7 ps
   * - Setup shift SS, hold shift FF
     - >= 0
     - +553.8 ps, +4.7 ps
   * - Mean clk arrival SS / FF, skew at SS
     - tree under 400 ps and 40 ps of skew at SS
     - 260.7 / 154.6 ps, 19.0 ps (own clock report: 283.6 ps mean at
       the sinks, 295.8 ps latest, 22.5 ps skew)
   * - Power at the workload, static IR drop
     - 2.4%
     - 55.8 mW, 8.6 mV (1.23%, estimate)
   * - DRC, LVS, router markers
     - none beyond a stock block's
     - 0 judged (33,141 stock markers in 12 rules), clean, 0
   * - Cells, synthesized and placed
     - at most 96,000
     - 36,199 synthesized, 49,419 placed instances with fill and spares
   * - Macro area
     - at least 6,039 um2
     - 6,039.3 um2
   * - short_load_rate, fast and slow stride rate, first element
     - >= 4000, >= 4000, >= 1000, <= 12
     - 4000, 4000, 1000, 10 cycles
   * - Coverage
     - 90% lines and branches
     - 99.7% lines, 99.1% branches
   * - Mutants, all and control
     - 85% and 70%
     - 28 of 30 (93.3%), 17 of 20 (85%)
   * - Planted faults
     - each caught
     - 9 of 9

The worst setup end at SS is the decode register's valid bit
(``u_addr_gen.decode_valid_q``), reached from the request skid through the
range check's adders (+154.5 ps), followed by the entry clock gates of the
output skid (+154.7 ps).

The buffer read path carries the 10% derate on the 128x64 SRAM, as the 2.0
constraints state (review D2). ``make buffer-read-r20`` times the worst
path from each buffer SRAM's rclk through rdata_out at SS on the final
netlist, with sign-off's SS parasitics and the 2.0 functional constraints,
and fails unless each SRAM arc is its Liberty delay times 1.10. On S21's
layout, which is S20's, it passed with every arc at 239.8 ps (218 ps x
1.10)::

  buffer                     data             endpoint                                    rclk_ps   arc_ps   lib_ps  derate slack_ps
  buffer[0].u_sram.u_sram    rdata_out[3]     u_elem_buffer.output_beat[11]$_DFF_P_/D       277.2    239.8    218.0   1.100    584.2
  buffer[3].u_sram.u_sram    rdata_out[33]    u_elem_buffer.output_beat[233]$_DFF_P_/D      288.0    239.8    218.0   1.100    623.8
  BUFFER READ PASS: 4 buffer SRAMs, every read arc at 1.10 x Liberty, worst slack 584.2 ps

With a copy of the constraints that lacks the two SRAM derate lines, the
same target failed, since the arcs then take the cells' 5%::

  derate: buffer[0].u_sram.u_sram: arc 228.9 ps is 1.0500 x the Liberty 218.0 ps, not 1.10
  BUFFER READ FAIL: 4 of 4 SRAM arcs without the 1.10 derate

It also stops when sign-off's parasitics are missing
(``BUFFER READ FAIL: ... SS.spef is missing``).

Own checks
----------

``make signoff-r20`` took 3,561 s, with a CI run on four cores beside it,
and ended with ``signoff-r20: failed: sign-off views``. Every own check of
the implementation rules ran on S20's layout: floorplan
and scan (17 of 17, longest chain 691 flops), SLVT (1.5%), bumps (4 x 3 at
50 um, 272 feed points), clock report (insertion and skew within 400 and
40 ps at SS), four-state check of the final netlist (956 clk edges), scan
shift (26 chains, 17,313 flops), REVISION (0x00020000, 24 of 24 bits),
spare reach, and the hold reports at SS, TT and FF (final stage, the
flow's extraction: +27.9, +16.7 and +5.1 ps).

The views check failed in S20. It read release 1.0's supply sources by
default, so 39 of 2.0's bump positions had no feed point of that file::

  Bump view and sign-off feed points: 39 differences
    VDD feed point (11.680, 14.685) of signoff/orne_vmu.power.toml lies under no pad
  check_views: FAIL, 39 differences

The views rule now passes the build's own supply sources (0ec3c08), and
``make views-r20`` on S20's build then passed (691 LEF pins, the bump view
against 2.0's 272 feed points, every timing view against sign-off's
parasitics). ``make trial-top-r20`` on the 2.0 LEF passed: 691 pins with
an access point, 794 of 794 nets routed on M2 to M7, 0 DRC markers, 103 of
103 buses within their band.

The mutant survivors are those of the bench's record (Release 2.0 bench):
the buffer write enable's scan term, the row match of the drain's current
beat, a return arbiter's priority mask and a receive-FIFO entry gate, none
of which port traffic can reach, since each bank takes and issues at most
one element a cycle and the returns of one cycle reach four different
buffers, and the saturated counter branch, which is excluded.

Second whole run (S21)
----------------------

Run S21 repeated the whole ``make signoff-r20 PNR_THREADS=7`` from a clean
checkout of 32e401b, with the views fix in, on an idle machine (3,175 s),
then ``make trial-top-r20``. The layout repeated exactly (DEF
53930cde00af, GDS 8233edf460f8) and so did every figure above. Sign-off
again failed on the record alone (29 passed, goals 5 of 5, faults 9 of
9), and every own check passed in the same run::

  check_views: PASS
  SCAN PASS: 26 chains, 17313 flops of build/r20/pnr/7_eco.v shifted, cycles 947 period 10.0 ns, 4 s
  XCHECK PASS: 956 clk edges judged, 17 requests, 22 store beats, 44 load beats, 14 register accesses
  REVISION check: pass, 24 of 24 bits
  signoff-r20: failed: sign-off

The trial top on the 2.0 LEF passed (4 passed, 0 open, 0 failed).

Earlier releases rebuilt (V3)
-----------------------------

Release 2.0 changed scripts that earlier builds share (the settings, the
Makefile, the synthesis and simulation rules, the REVISION placement and
check, the spare and IR scripts). Run V3 rebuilt releases 1.0, 1.1, 1.2,
1.3 and 1.3.1 from a clean clone of 8f68f53, the last commit that changed a
script they read (later commits change release 2.0's own floorplan script
and the CI script only), with ``make -j 2 eco-r11 eco-1ghz layout-r131
PNR_THREADS=7`` in 1,025 s. Every DEF keeps its released hash:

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

CI
--

CI on a clean clone of 445f7fd on an idle machine, with an empty HOME:
49 passed, 0 failed, 1,183 s. The release 2.0 lane's steps took 987 s
(its sources' sign-off checks 349 s, the early sign-off 227 s, the 1.0
bench in Verilator at its end 187 s), beside 1,165 s for the sources'
lane and 1,183 s for the layout lane, which set the total.

RTL freeze
----------

The 2.0 RTL is frozen at the sources of 943de42, which S20 built. The
outline comes from the first synthesis of the 2.0 sources (1ec38da):

- 35,713 cells, 6,978.8 um2; 16,989 flops as scan flops add 1,238.5 um2,
  so 8,217.3 um2 of cells, plus 6,039.3 um2 of macros, 14,256.6 um2.
- At 53% that asks for a core of 26,899 um2. On the site grid: 3,463 sites
  by 533 rows, 187.002 x 143.910 um (26,911.5 um2, 52.98%, 1.299:1).
- Die 189.162 x 146.070 um, 27,630.9 um2, with release 1.0's 1.08 um core
  margin.

The frozen RTL synthesizes to 36,199 cells, 1.4% more than the first
synthesis, after the drain, completion and free-slot registers and the
range check rewrite. These die dimensions and this area are the outline
that joins the 2.0 limits at this freeze.

Not run in S20 or S21: a --record or --release run and test pattern
generation.

Planted faults of release 2.0
-----------------------------

Release 2.0's configuration planted nine faults in S20 and S21, against
21 for release 1.3.1, and three of the own checks that ``make
signoff-r20`` runs had none: views, the hold reports and the counter run,
which was not yet among those checks. Seven faults were added, and the
counter run (``counters-sim-r20``) is now one of the release's own checks.
We ran::

  signoff run signoff/orne_vmu_r20.toml --only faults -j 4 --out build/so_faults

on S20's layout (DEF 53930cde00af) with sign-off's parasitics of that
layout, at 977f20c. It passed every clean copy and caught every fault::

  PASS  faults       16 of 16 items passed, 691 s

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 16

   * - Fault
     - Check
     - Message
     - Result
   * - east_pin_off_plan
     - check-floorplan-r20
     - pin ld_data[100] off its plan: east M4 at 89.484 um, planned east
       M4 at 89.292 um
     - caught
   * - turned_buffer
     - check-floorplan-r20
     - macro buffer[1].u_sram.u_sram orientation R0, plan MY
     - caught
   * - spare_island_removed
     - check-spares-r20
     - 1 of 201 planned islands off: island 163 at (11.0, 116.0) has 0 of
       its 20 cells
     - caught
   * - netlist_ld_error_unknown
     - xcheck-netlist-r20
     - ld_error unknown after reset, first at 4.999 ns
     - caught
   * - slvt_share
     - check-slvt-r20
     - 32.8% SLVT (16230 of 49419 instances), over the limit of 25%
     - caught
   * - scan_chain_cut
     - scan-sim-r20
     - chain 3 position 300: SI of
       bank[4].u_queue.g_entry[12].value[38]$_DFF_P_: unconnected
     - caught
   * - unfed_strap
     - check-bumps-r20
     - bump c0 r0 VDD, 1 of 3 straps under the pad unfed
     - caught
   * - weak_clock_leaf
     - clock-report-r20 at SS
     - clk skew 73.1 ps over 40 ps
     - caught
   * - weak_clock_trunk (new)
     - clock-report-r20 at SS
     - clk insertion 477.4 ps over 400 ps
     - caught
   * - revision_bit_folded
     - check-revision-r20
     - u_regs.u_revision[17].u_bit.u_tie_high H drives 0 pins in the
       netlist, exactly 1 expected
     - caught
   * - revision_input_on_old_tie (new)
     - check-revision-r20
     - _51213_/A3 stays on the twin u_regs.u_revision[2].u_bit.u_tie_low
       while _51213_/A2 takes the bit
     - caught
   * - views_bump_moved (new)
     - check-layout-views-as-built-r20
     - c1_r1 is VDD (70.581, 73.035) pad 16.000 in the bump view, VDD
       (69.581, 73.035) pad 16.000 in the DEF
     - caught
   * - hold_swap_unrepaired (new)
     - hold-reports-r20 at FF
     - hold at FF on build/r20/pnr/6_final.def: worst slack -13.7 ps,
       under 0 ps
     - caught
   * - counters_wrap (new)
     - counters-sim-r20
     - REQ_STALLS wrapped from ffffffff to 00000000 instead of holding at
       all ones
     - caught
   * - counters_saturate_early (new)
     - counters-sim-r20
     - REQ_STALLS held at fffffffe, one count short of all ones
     - caught
   * - counters_clear_loses (new)
     - counters-sim-r20
     - CLEAR at all ones lost: REQ_STALLS ffffffff after the edge,
       expected 0
     - caught

The new faults are these:

- The six clk trunk buffers above the clock gates and leaves as BUFx2.
  The leaf fault already fails the skew, and this one takes the latest
  sink past the insertion target (a BUFx2 root alone only added 43 ps,
  to 338.5 ps).
- REVISION moved to 0x00020004 (METAL 4) by a patch of the 2.0 register
  file, with only A2 of bit 2's AO32 moved to the tie-high net and A3 left
  on the old tie-low.
- Bump c1_r1 of the bump view 1 um east of the DEF's.
- Every logic cell off the clock tree of the final stage turned SLVT, as
  a threshold swap with no hold repair after it would leave it. Only the
  hold buffers turned SLVT still met hold at FF (+3.4 ps), so that was
  not kept as a fault.
- Release 1.3.1's three counter patches, which apply unchanged to the
  counter block that release 2.0 shares.

The clock tree's SLVT fault and the slot pin depth of release 1.3.1 do not
apply here: both are found only by the comparison with release 1.0, which
the 2.0 slot does not make.

Checks changed
--------------

- Hold reports. They failed only when a session could not run. The final
  stage must now meet hold at every corner (a floor of 0 ps), while the
  tree stage, on placement estimates, is still only reported (-0.1 ps at
  FF on S20's tree). On the unmodified layout ``make hold-reports-r20``
  passed at +27.9, +16.7 and +5.1 ps (SS, TT, FF).
- REVISION. A bit whose net reaches two inputs of one gate counts as one
  load, and the check counted a gate with one input on the bit and the
  other on a tie as a pass. The old check failed the planted fault only
  through the twin's load. With A3 left on a constant instead of the
  twin, the old check passed all 24 bits and the new one fails bit 2
  (``_51213_/A3 stays on a constant``). The unmodified layout passes
  (24 of 24 bits).
- Views. The first faults run, at 61cc0f9, ran ``make
  check-layout-views-r20`` in the clean copy. That copy held no ECO
  extraction (``build/r20/signoff/eco_input``, an out folder of sign-off),
  so make ran the extraction again and then started the ECO stage from
  the changed key. We stopped it, and that one fault was reported as
  failing without the fault (15 of 16). The fault now reads the layout
  views that ``make signoff-r20``
  makes before the sign-off run, with a check that makes nothing (``make
  check-layout-views-as-built-r20``). It passed on the unmodified views,
  and so did ``make check-layout-views-r20``.
- Counter run. ``make counters-sim-r20`` passed on the 2.0 sources, and
  ``signoff-r20`` now runs it among its own checks.

Not run: a whole ``make signoff-r20`` with the changed rules, and the
REVISION and hold checks on the layouts of releases 1.0 GHz, 1.3 and
1.3.1, whose builds were not at hand.
