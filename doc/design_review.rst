=========================
orne-vmu design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and keeping only the faults that a case
could show (R1 to R12). A second review added three cases on resets, the
register port and errors (S1 to S3). The fixed pin plan, which replaced the
pin placer's choice after the block was first signed off, got a review of
its own (P1 to P3), as did the plan of the 1.0 GHz grade (G1 to G3) and the
plan of one abstract for the slot and a base with spare cells (A1 to A4,
the review's findings S1 to S4) and the plan of the first metal-only change
on that base, release 1.3.1 (M1 to M5), and the plan of release 2.0, the
eight-load derivative with 128x64 buffer SRAMs (D1 to D6). The plan of
release 2.1, power recovery on release 2.0, has a table of its own at the
end (P1 to P6 there, apart from the pin plan's P1 to P3), and a reading of
the reset inputs' constraints added RI1 after it. Every case below
held for the plan as it then stood, and the specification now carries each fix. The last
column names the bench run, assertion or flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The stride residue was a plain octal digit sum of the 11-bit pattern,
       which is 4 off for every negative stride. A store at base 10, stride
       -1, length 2 put word 9 into bank 6 row 9, the place of word 265, and
       stride -7 was taken for a fast stride.
     - high
     - The sign bit weighs -1,024, which is 5 mod 7.
     - test=strides (strides -1, -4, -7, -1,024 and +1,023, stores read back
       at the other sign), test=random
   * - R2
     - The last address, base + (len-1) x stride, spans -64,512 to 66,496. In
       12 bits, base 0, stride 1,023, length 6 gave 5,115, which wrapped to
       1,019 and passed, and element 2 overwrote word 254.
     - medium
     - The range check uses 18-bit signed arithmetic.
     - test=strides (extreme strides and lengths just inside and just outside
       0 to 1,791)
   * - R3
     - With a two-entry output buffer and a one-cycle buffer read, the drain
       could read only two cycles in three. A stride-1 load stream gave 2,667
       elements per 1,000 cycles against 4,000.
     - high
     - Three entries, with a read issued while held beats plus reads in flight
       number at most two.
     - test=throughput (fast_stride_rate at the load port), test=backpressure
       (ld_ready low for long stretches, no beat lost)
   * - R4
     - A load of length 0 returned no beat, so the in-order drain waited for
       it forever. A store of length 100 had two rules, 25 beats or none, so a
       sender following either misaligned every later store.
     - high
     - Every store takes ceil(len/4) beats for lengths 0 to 127 (none for 0)
       and discards them on error. A load with an illegal length returns one
       beat of zeros with ld_error and ld_last set and ld_mask 0000.
     - test=lengths (0, 1, 4, 5, 64, 65 and 127, each followed by a normal
       request)
   * - R5
     - Buffer slots were chosen by the requester's tag, and req_ready, from a
       flop, cannot see req_tag. Two length-4 loads with tag 0 at edges 0 and
       1 gave the second its first beat 17 cycles after acceptance on an idle
       slice, against 12.
     - medium
     - The slice allocates slots in ring order, and the tag travels to ld_tag.
     - test=backpressure (back-to-back loads with one tag), test=throughput
       (first_element_cycles)
   * - R6
     - The receive FIFO was sized exactly at its five-cycle credit loop. One
       more register in the loop held a stride-7 load to about 830 elements
       per 1,000 cycles against 1,000.
     - medium
     - RECV_DEPTH is the loop plus two (7), with both loops written out stage
       by stage in the specification.
     - test=throughput (slow_stride_rate and fast_stride_rate), rerun after
       any change to the return path
   * - R7
     - The return bus had no valid bit. A bank that returned element 5 and
       then idled left the same 72 bits on the bus, the receive FIFO wrote a
       phantom entry, a credit was returned that was never spent, and a later
       burst overflowed the FIFO.
     - medium
     - A valid bit, 73 bits a bus.
     - RTL assertions, evaluated in every run of make bench: no receive FIFO
       is written while full, and no credit count exceeds its depth
   * - R8
     - With a plain two-flop synchronizer and synchronous reset, req_ready,
       st_ready, ld_valid and reg_ack stayed high until the third edge after
       the reset input fell, and a transfer at that edge was lost. A
       clock-gated output register with ld_ready low never saw the reset.
     - medium
     - The internal reset gates the handshake outputs, and every gated
       register that is reset has its gate enabled during reset.
     - test=reset_both (each reset alone at every clk edge of a snapshot
       read and of a CLEAR), test=reset_clk (ld_ready held low across clk
       resets in mid-traffic), and the check in every run that no handshake
       completes while a reset is in effect
   * - R9
     - With one M8 and one M9 strap per rail under each bump row and column,
       the mesh alone read 2.6%, and M5 spanning 50 um added 2.0%, about 4.6%
       against 2.4% at peak power (3% at 1.25 times peak).
     - high
     - VDD/VSS strap pairs about every 10 um on M8 and M9, M6 under each M8
       strap, both nets under every bump row and column, bumps fixed at four
       columns by three rows. After the first sign-off read 4.8% at the
       buffer SRAMs, the pairs became 1.8 um straps every 6 um.
     - the IR estimate on the first placed database, then sign-off's IR check
       on every routed database
   * - R10
     - A BUFx12 tree of LVT buffers reached about 300 ps on a design of this
       size, RVT buffers are 1.26 times slower at SS, and the gates add more,
       about 380 ps against the 300 ps target.
     - medium
     - LVT clock buffers with RVT flops, an insertion target of 400 ps, and
       about 70 ps of OCV in the budget.
     - the clock tree report (the project's insertion and skew figures at SS)
   * - R11
     - The rate goals sat at the exact peak with no stated measurement. A
       whole-run average from the first acceptance read about 3,996 for a
       correct design, and a 1,000-cycle window read 3,968 or 4,032.
     - medium
     - The figures are measured between acceptances of whole 64-element
       requests in steady state, as the specification defines them.
     - test=throughput
   * - R12
     - The sign-off cell ceiling of 100,000 allows 150,000 cells, three times
       the planned 50,000, so it barely bounds the size.
     - medium
     - No change. The setting is a ceiling against a runaway netlist, since
       synthesis settings alone move the count by about half. The planned
       size is held by a count of placed cells against 50,000 once
       QUEUE_DEPTH is set.
     - the placed cell count in the run table
   * - S1
     - The reset synchronizer asserted at once, so the synchronous-reset flops
       sampled a moving level. A queue with head 5 and tail 6, whose entry 0
       held an issued store of A to word x (now B), could clear its head but
       not its tail, see a non-empty queue, and write A over B in memory that
       must survive the reset. Zero-delay simulation and the missing hold
       check on the asynchronous path both hide it.
     - high
     - Both edges of each reset are synchronized before the reset drives any
       register, clock gate, SRAM enable or handshake output. The minimum
       reset length includes the added cycles. The scan bypass is a kit AO22
       cell, so that with scan_mode at 0 only the second stage reaches the
       domain.
     - test=reset_clk (memory read back after a reset in mid-traffic), the
       crossing check of sign-off on the reset inputs
   * - S2
     - The plan named reg_req and reg_ack but no protocol. A master that read
       them as valid/ready wrote register 0, then offered a write to register
       4 with reg_req still high, while the slice held reg_ack high waiting
       for reg_req to fall. The master took that as acceptance, and register
       4 was never written.
     - medium
     - A four-phase protocol. The master holds reg_req and its fields until
       reg_ack, reg_ack stays high until reg_req falls, and reg_rdata is valid
       while reg_ack is high.
     - test=registers (back-to-back writes and reads, each checked by a
       read), test=reset_cfg
   * - S3
     - A load with base 0, stride 28 and length 100 had both a range error
       (last address 2,772) and a length error. The range rule returned 25
       zero beats and the length rule one. With base 2,000 and length 0 the
       range rule gave no beat and the length rule one. A consumer counting by
       the other rule hung or took the next load's beats, and the captured
       cause was ambiguous.
     - medium
     - A length error takes priority over a range error, for the load's
       response (exactly one beat) and for the captured cause.
     - test=lengths (both examples, with ERROR read back)
   * - P1
     - The plan did not say how the 32 slices stand in the node. Stacked at
       the die height of 143.370 um, which is 2,986.875 M4 pitches, slice k
       has its M4 tracks at 12 + 42 k nm modulo 48, so 28 of 32 slices have
       all 560 west and east pins off the node's tracks. Moving each slice by
       up to 24 nm onto the grid leaves 6 nm between the M9 straps of two
       slices.
     - medium
     - The slices stand in a column at a pitch that is a multiple of
       2.16 um (8 rows, 45 M4 tracks), with a channel between them; 151.2 um
       leaves 7.83 um. The outline stays frozen. Stated in the plan (Pins)
       and the integration notes (Outline and pins).
     - the pin order view and the views check against the final DEF
   * - P2
     - Abutted in that column, the 77 register port pins of one slice face
       the 54 scan pins of the next on M5, one track apart (scan_in[17] at
       124.140 um against reg_addr[1] at 124.188 um), against the 8 tracks
       that the plan gives for node access.
     - medium
     - The same channel: the node reaches both edges from it, 163 tracks a
       horizontal layer for 131 pins.
     - the integration notes (Outline and pins)
   * - P3
     - The cfg_clk chain has its 40 flops in the register block at the south
       edge, while its pins stand at the north-east corner, about 360 um of
       wire; the plan also said each pair sat over 1/26 of the core width,
       while stitching cuts stripes of equal flop count.
     - low
     - Wording corrected in the plan. The pins stay, since shift at 100 MHz
       meets setup with over 500 ps to spare and the wire costs only area.
     - the shift mode timing of sign-off, make scan-sim
   * - V1
     - Release 1.0 review: the run records, the integration notes and the
       plan said in the first person that a person had done the work ("we
       have not traced", "We read the LEF", "We took 16").
     - low
     - Every document states what was run, read or decided in impersonal
       terms, with each fact and figure as it was.
     - the documents as committed
   * - V2
     - Release 1.0 review: clk insertion at SS rose 37 ps from S6 to S7 (292
       to 329 ps), and the cause was not traced, while the node balances 32
       slices against this figure.
     - medium
     - Traced to the tree that the builder made on the fixed pin plan's
       placement (a slower first branch and smaller leaf clusters); the clk
       pin did not move and the fill adds 0.1 ps. The tree stays as built,
       and release 1.1 freezes it.
     - runs C1 to C3, and the clock figures of each release run
   * - V3
     - Release 1.0 review: one seed gave different stimulus in the two
       simulators, so a failure seen in one could not be reproduced in the
       other.
     - medium
     - The 1.1 bench draws from one random stream per process, does the
       work of both clocks in one process and draws one argument at a time.
       The 1.0 bench stays as released and keeps the difference.
     - make bench-digests-r11 in CI (equal stimulus digests for every run)
   * - G1
     - 1.0 GHz grade: a shorter clock tree moves the block's registers early
       in release 1.0's slot. The node top balances against release 1.0's
       mean clk arrival (321.1 ps at SS); a tree 61 ps shorter lets west
       inputs arrive at 506 ps instead of 445 ps, takes ld_ready into the
       skid control from about +40 to about -21 ps, and cuts the register
       file's hold margin on the east outputs by 61 ps, while the grade's own
       sign-off, measured from its own mean, still passes.
     - high
     - No shortening. The grade's tree came out 32 ps short at SS and 15 ps
       at FF, and two SLVT buffers at its root make up the difference. make
       clock-report-1ghz holds the grade's mean clk arrival within 10 ps of
       the rebuilt release 1.0 layout's at SS and FF, with a planted fault
       of its own.
     - runs F1 to F5, and the clock check of the grade's whole runs S13 and
       S14
   * - G2
     - 1.0 GHz grade: the locked max_delay_ns of 1.0 ns is the longest
       set_max_delay of any mode, while release 1.0's shift constraints bound
       both crossings to 1,111 ps and the flow settings named that file, so
       the sdc check fails in mode shift.
     - high
     - The grade has shift constraints of its own with the 1.0 ns bound,
       selected by the variable SHIFT_SDC, whose default is release 1.0's
       file.
     - the sdc check of the grade's early run in CI and of its whole runs
       S13 and S14
   * - G3
     - 1.0 GHz grade: the flow settings named the results folder, netlist,
       decap table, the ECO stage's parasitics and the shift constraints, and
       scan insertion and the views read and wrote fixed folders, so a grade
       run overwrote build/pnr/7_eco.def, release 1.1's frozen start and
       patch base, and release 1.0's views.
     - high
     - Every difference for the grade is a make variable whose default is
       release 1.0's value, set only by the grade's make targets, which
       build into build/1ghz. After each change to a shared flow script the
       release 1.0 DEF was rebuilt and its SHA-256 compared.
     - the SHA-256 of the rebuilt release 1.0 and 1.1 DEFs, and the release
       1.1 sign-off run S12, in the grade's release record
   * - A1
     - Slot abstract (review finding S1): the LEF step opened each free M7
       track as a 0.096 um corridor between merged obstructions, and the kit
       asks 0.072 um from an M7 shape 0.033 um or wider, so a 0.032 um top
       wire on a free track broke spacing on both sides (it needed 0.176 um)
       and a node top either left DRC markers or routed round the block.
     - high
     - The step first holds every M7 shape of the block, grid via landings
       included, to one track's 0.032 um wire off the free tracks and stops
       on any other, then obstructs M7 by one 0.032 um strip on each used
       track, so the plain 0.032 um spacing applies. Each signal pin is its
       own shape at the die edge, so the PIN sections of every release are
       equal as text.
     - the trial top (make trial-top, trial-top-r11, trial-top-1ghz) on each
       release's LEF in run V1, and trial-top-r13 after S16, with the
       planted narrowed corridor and closed notch in the release 1.2.1
       record
   * - A2
     - Spare base (review finding S2): one NAND4 and one NOR4 an island at
       about 2% of the cell area put 11 to 18 four-input gates within 20 um
       of the stall counters, where making the four 32-bit counters saturate
       needs about 32, and 22 to 36 flops where 4 are needed.
     - high
     - The mix is derived by type from the sizing case over the islands that
       reach the counters' worst point, with fewer flops than gates. The
       kit's NAND4 and NOR4 are barred sizes, so the detect takes 40 AND4x1.
       make check-spares passes or fails each type against the case.
     - make check-spares in release 1.3's whole runs S15 and S16, with the
       planted fault spare_island_removed
   * - A3
     - Spare base (review finding S3): a metal-only change may add no cell,
       the islands had no delay cell, bank SRAM inputs need tens of ps of
       hold buffering, and release 1.0 closed FF hold at +5.1 ps, so a
       rewired SRAM input could not be repaired by metal alone.
     - medium
     - Two BUFx2 an island for hold (the HB delay cells are barred sizes),
       spread so that four reach the worst bank SRAM input, and an FF hold
       estimate in make check-spares for the case and for one rewired SRAM
       input from spares alone, with an access point on every spare pin.
     - make check-spares in S15 and S16 (hold/case, hold/sram and access
       items)
   * - A4
     - Spare base (review finding S4): dont_touch on the two tie cells of a
       REVISION bit still let synthesis take the constant into the read
       multiplexer, leaving the kept tie cell driving nothing, so a metal
       change of the bit would change nothing while equivalence and the
       bench pass; the unused twin had no net and could be placed anywhere.
     - medium
     - dont_touch on both cells and on the wrapper's output net, each pair
       placed beside its multiplexer gate after global placement, and make
       check-revision on the final netlist and DEF (one load in the cone of
       the bit's reg_rdata, twin within 5 um). A bit whose net reaches two
       inputs of one gate counts as one load, and no other input of that
       gate may sit on a tie or a constant.
     - make check-revision in S15 and S16, with the planted fault
       revision_bit_folded; for release 2.0 also revision_input_on_old_tie
       (one of the two inputs left on the old tie)
   * - M1
     - Metal-only change: sign-off's bench may not reach inside the design,
       and gate simulation runs the same bench on flat netlists, where the
       counter register is a set of cells with other names. A bench that
       deposits a counter near all ones fails the design and gate-simulation
       checks, and from the ports a counter needs 2^32 stall cycles to
       saturate.
     - high
     - Sign-off's bench stays at the ports (counting, the clear, REVISION).
       Saturation, the hold at all ones, the clear from all ones and
       counting again are tested by a white-box RTL simulation with
       deposits, and the branch that the ports cannot reach gets a coverage
       exclusion with its reason.
     - make counters-sim-r131 with its three planted faults (no
       saturation, saturation one early, CLEAR losing to saturation), each
       caught in runs S18 and S19; sign-off's port bench, coverage (99.6%
       lines, 2 points excluded with their reason) and mutants (29 of 30,
       17 of 20, survivor 107 in the excluded branch) on the 1.3.1 sources;
       CI runs both
   * - M2
     - Metal-only change: every counter flop is SDFHx1 with QN only, so an
       AND4 tree on the flop outputs stops the counter at 0, not at all
       ones. An inverting tree needs up to 128 inverters, with 7 INVx1 in
       reach.
     - high
     - The edit is designed from the 1.3 final netlist, on nets of true
       polarity that it already has (the incrementer's), after reading its
       enable structure, and the cell types it needs are counted against the
       spares in reach before layout.
     - make equiv-edit-r131: EQUIVALENT before routing, in runs S17 to
       S19, and NOT-EQUIVALENT on release 1.3's netlist (planted fault
       edit_not_made); the detect uses the incrementer's inverters and a
       short carry prefix (plan, section Release 1.3.1); CI proves the same
       edit on release 1.3's placed layout
   * - M3
     - Metal-only change: release 1.1's patch derivation copies each changed
       register's cone with the synthesizer's cells. Every counter bit's
       next state changes, so it would add hundreds of cells of types that
       the islands lack and remove others, and it stops on the constant
       leaf of REVISION bit 0.
     - high
     - An explicit netlist edit on spare cells, proved by equivalence. The
       derivation is not used.
     - sign-off's frozen check and goals in runs S18 and S19:
       cells_added, cells_removed, cells_moved and cells_resized 0, and
       base_layers unchanged
   * - M4
     - Metal-only change: the flow's patch route destroys each touched net's
       whole wire and routes on M2 to M7, and the router also moves
       neighbours (three in release 1.1), so a lost or moved M6 or M7
       segment fails the held layers, and nothing showed that unchanged nets
       keep their wiring.
     - high
     - Each touched net's wiring is listed by layer, cuts are made on nets
       that lie on M2 to M5, and the change is routed in a scratch session
       with every other net held as special wiring and spliced back.
       nets_rerouted is held to the changed nets.
     - sign-off's frozen check holding V5 to M9 (0 changes) with
       nets_rerouted 171 of at most 171, in runs S18 and S19; the routing
       stage's report (every unchanged NETS entry and V5 to M9 shape kept)
       and its planted fault metal_route_held_net; make mask-list-r131
       (M2 to M5 and V1 to V4) and its planted fault mask_list_m7_shape
   * - M5
     - Metal-only change: the spare check of release 1.3 fails on any spare
       whose output drives a net or whose input is off its tie, so it fails
       on every used spare, and its sizing case counts used spares as free.
     - medium
     - The check reads the assignment file, holds used spares to it and free
       ones to their ties, reports free spares by type for each region, and
       judges the sizing case on the base only.
     - make check-spares-r131 in runs S17 to S19 (49 used spares on their
       213 assigned pins, 3,585 free ones tied and open), with its planted
       faults spare_used_on_tie and spare_free_rewired caught in S18 and
       S19
   * - D1
     - Release 2.0: the released east pin rule centres ld_data lane j on
       buffer SRAM j. Two columns of two 33.6 um buffers give two
       mid-heights for four lanes, so two lanes land on one set of M4
       positions, and four lanes with the control pins need about 100 um of
       edge against a stack of about 75 um.
     - medium
     - Release 2.0's east rule does not depend on buffer positions: the four
       lanes evenly spaced over the core height, lane 0 at the top, the
       control group at mid-edge. The floorplan check follows it.
     - the floorplan check on release 2.0's placed layout (CI step
       floorplan-r20) and routed layout (R20-6, S20, S21), with the
       planted fault east_pin_off_plan (ld_data[100] moved four tracks)
       caught in S20 and S21
   * - D2
     - Release 2.0: both constraint files derate fakeram_256x64 and
       fakeregfile_64x64 by 10% for their typical-only models. Release 2.0
       reads no 64x64 library, so the lookup stops the flow, and dropping
       the name would time the buffers at the cells' 5% (229 instead of
       240 ps on the buffer read).
     - low
     - Release 2.0's own constraints name fakeregfile_128x64 in both modes.
     - the constraint checks of the early sign-off run in CI
       (signoff-early-r20) and of S20 (sdc, constrained), and the buffer
       read path at SS on S20's layout, 239.8 ps with the derate (run
       record of release 2.0's first full pass)
   * - D3
     - Release 2.0: with ld_ready low, eight loads take slots and two more
       wait in the request skid before req_ready falls. The 1.3.1 bench's
       limit of six fails at the seventh, and a limit of eight would fail at
       the ninth.
     - low
     - The interface document states the bound of ten once, and the 2.0
       bench checks it at every edge.
     - bench test bound (twelve loads offered with ld_ready low, in seven
       shapes, exactly ten accepted, every beat checked), in make bench-r20
       and sign-off's bench check (CI signoff-sources-r20, S20)
   * - D4
     - Release 2.0 plan: the slot turnover was given as 11 cycles. Decode
       at edge 1, beats taken at 10 and 11, the slot-free register at 11
       and the free count at 12 give 12, so a fifth load takes slot 0 at
       edge 13 and release 1.3.1 gives about 2,670 elements per 1,000
       cycles on length-8 loads in steady state, not 2,900.
     - low
     - Plan corrected (Release 2.0, Why four slots cap short loads).
     - make short-loads-r131: the 2.0 bench's short-load run on the 1.3.1
       sources prints short_load_rate 2666, the steady state over the
       bench's window of 32 loads from the eighth; the 2.0 RTL prints 4000
       (make bench-r20, S20)
   * - D5
     - Release 2.0: at three requests a run and eight slots the protocol
       models never run out of free slots, so waiting for a slot and
       reusing one are never reached.
     - low
     - The models stay at two slots, and their notes say why. The 3-bit
       wrap is covered by the bench and the RTL's slot assertions.
     - bench test wrap (nine to eighteen loads with ld_ready low, the ring
       taken round three times, every slot with a stride-7 load of each
       length) with the RTL's slot-ring assertions in make bench-r20 (CI)
   * - D6
     - Release 2.0 departs from the statement's element buffer line (four
       64x64 buffers, up to four vectors in flight).
     - low
     - Releases 1.0 to 1.3.1 stay the statement's design. Release 2.0's
       plan section and the interface document say that it departs from
       that line as a derivative. The plan's reason is the measured cap
       alone.
     - plan section Release 2.0, interface document introduction, and the
       before and after figures of short_load_rate (2666 on 1.3.1 in
       steady state, 4000 on 2.0)

At 1.0 ns against 5.0 ns the two clocks keep one phase to each other in each
bench run, where 1,111 ps swept every phase. The crossings' coverage of
phases therefore rests on the 1.1 configuration's bench runs at 1,111 ps on
the same RTL, which CI runs on every landing.

Power recovery of release 2.1
-----------------------------

The plan of release 2.1 (release 2.0's function in 2.0's slot at less
power, REVISION 0x00020100) was reviewed against the requirements, the 2.0
closure and release records, the integration notes' power figures, the
flow's settings, stitch, tree and ECO scripts, the 2.0 bench and the
sign-off command's help.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The abstract closes every used layer and keeps the block's own metal
       in each pin notch, so its obstructions follow the routing (201 of
       693 pins differed between 1.0 and 1.2). A rerouted 2.1 fails an
       equality of obstructions, and shipping 2.0's LEF would hide 2.1's
       notch metal.
     - high
     - SIZE and PIN text equal to 2.0's, obstructions free to differ. The
       trial top runs on the 2.1 LEF, and a top routed to 2.0's LEF is
       checked against 2.1's obstructions.
     - make check-slot-r21 (LEF size and PIN sections, pin order, bumps,
       grid and supply sources against release 2.0's extracts), the trial
       top on the 2.1 LEF and the recheck of a top routed to 2.0's LEF
       against 2.1's obstructions, with the planted faults slot_pin_deeper
       and slot_sources_changed (run record Release 2.1 in release 2.0's slot), in
       the first full pass S25 and the record and release runs S26 and S27
   * - P2
     - No recorded lever reaches 55.0 mW. The first pass without 2.0's
       closure settings read 55.8 mW, so undoing them returns about 0.4 of
       the 1.24 mW. Queue entries are written about once in 28 cycles, so
       the added chain wire costs about 0.04 mW, the 150 ps repair aim
       bought about 20 um2 of upsizing, and logic leakage at TT was 16 uW.
     - high
     - The power split is a gate. Each lever gets an estimated share from
       it, the bound on power_mw is 56.24 mW less their sum (at most 55.0
       mW), set before any trial, and the tree and RTL gating are the main
       levers.
     - run W1, the split of release 2.0's power (make power-split-r20),
       equal to sign-off's 56.235 mW, and the estimates and proposed bound
       in the run record Release 2.1 power: estimates and the bound; release 2.0 measured again on
       the changed bench (W2)
   * - P3
     - A bounded chain window fights the hold goal. Returning most of the
       57 mm means cutting gate groups, and each cut adds a step across
       gated branches. At location order's rate 3,096 of 12,492 such steps
       took hold cells, and S21 ended at +4.7 ps at sign-off.
     - medium
     - Each order is judged by the scan steps report (at most 1,500
       crossing steps, and the steps with cells) and by the split, not by
       wire. The ECO's hold margin stays 7 ps.
     - trials C1 to C5 with the scan steps report and hold at FF for each
       order (run record Release 2.1 trials: scan chain order): nearest order 955
       crossing steps, ECO with 7 ps margin adding no cell
   * - P4
     - The setup floor, downsizing and hold repair collide at ld_ready.
       Hold repair keeps 150 ps of setup, so paths downsized to between 100
       and 150 ps cannot take hold buffers. Lowering the keep below the
       floor put buffers on the shared ld_ready net and cost the skid gates
       40 ps (T3). The ECO repairs setup to 2 ps only, and the tree took
       about 40 ps in 2.0.
     - medium
     - Setup repair to the floor plus 40 ps before the tree, hold repair
       keeps the floor, downsizing last and then hold repair at SS, TT and
       FF, the ECO's setup margin at the floor, and ld_ready's net and the
       skid gates' enables left out of downsizing.
     - trials Z0 to Z2 with the ten worst setup and hold ends before and
       after downsizing, leakage at SS, TT and FF and sign-off's setup
       (run record Release 2.1 sizing: power recovery on global routes)
   * - P5
     - The 10 ps arrival window is the tree's own spread. On one setting
       sign-off's mean arrival moved from 260.7 ps (S20) to 271.5 ps
       (R20-7). Smaller tree buffers make it later, root delay only adds,
       and the flow's clock report reads about 23 ps above sign-off. FF was
       not held.
     - medium
     - The tree aims at 255 to 265 ps at SS on sign-off's parasitics and
       pads with root delay. SS (271.5 ps) and FF (161.6 ps) are both held
       within 10 ps, and each tree trial is judged by a sign-off clocks
       run.
     - tree trials K0 to K9 and root candidates R21-1 to R21-6, each
       judged by a sign-off clocks run (run records Clock tree trials for
       release 2.1 and Release 2.1 closure: clock arrival, skew and
       faults), and make check-arrival-r21 with its planted fault
       clock_root_delay_added (three root delay buffers), in the record
       and release runs S26 and S27
   * - P6
     - Skew at SS rose from 17.9 ps (2.0, S24) to 27.8 ps (S25) and 34.4
       ps (A1). The small new gated branches (queue tails, FIFO pointers)
       come 13 to 17 ps after the mean, and the 891 flops left ungated 8 ps
       before it, because the tree builder balances gated branches only to
       its 30 ps limit.
     - low
     - None. A tree built to a 15 ps limit read 13.4 ps of skew and needed
       453 fewer hold buffers, but cost 0.38 mW of clock network for 0.05
       mW of hold buffers at the tree stage. The skew stays under the
       project's 40 ps bound and hold closes at every corner.
     - sink groups by scripts/clock_sink_groups.py on S24, S25, A1 and
       R21-7, and trial R21-7 (CLOCK_MAX_SKEW=15) judged by a sign-off
       clocks run, its hold buffers and the tree-stage power estimate (run
       record Release 2.1 closure: clock arrival, skew and faults)

Minor points were taken into the plan:

- The short-load rate was judged only under the 2.0 selection, so the 2.1
  selection keeps it, and a planted drain bubble must fail it.
- CI's 2.1 placement lane can take the place of 2.0's, since make
  signoff-r20 holds release 2.0 by its DEF hash.
- RTL gating must keep 26 chains of at most 700 flops.
- power_mw averages the whole workload run, so release 2.0 is measured
  again on the changed bench.

Reset inputs (every release)
----------------------------

A reading of the constraints against the interface's reset edges, after
release 2.1 was signed off, found one case.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 28 21

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RI1
     - The promise that a reset change 300 ps before an edge is taken at
       that edge had no signed-off bound: the functional constraints gave
       rst_n and cfg_rst_n only a crossing's bound of one period, so a
       layout whose path to the first stage took up to a period would pass
       sign-off, and a transfer could then complete at e3 after a fall
       350 ps before e1.
     - medium
     - Sign-off reads constraints/orne_vmu_reset_inputs.sdc after the
       functional constraints of every release: 267 ps from each reset pin
       with the first stage's setup (300 ps less the setup uncertainty).
       The flow that built the released layouts does not read it, so they
       rebuild as released; each meets it.
     - sign-off's slack check with the bound in a whole run of every
       release (runs S28 to S30, S32, S36, S38 and S40) and make
       reset-paths on each, and the planted fault reset_path_delayed of
       release 2.1 (run record Reset inputs)
