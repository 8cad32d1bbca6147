==================================
orne-vmu specification and plan
==================================

orne-vmu is one strided vector memory slice of the vector node processor,
which carries 32 of them, one beside each vector pipe. It holds 1,792 words of
64 bits in seven single-port 256x64 SRAM banks and serves strided loads and
stores of up to 64 elements at four elements a cycle, for any stride that is
not a multiple of 7. Requests and store data enter on the west edge, load data
leaves on the east edge, and a register port on its own clock sits on the
south edge. Seven bank queues sit between an address generator at the west end
and an element buffer of four 64x64 SRAMs at the east end, with credits for
flow control across the macro field. The block is built flat in ASAP7 at
900 MHz with 11 SRAM macros, and its power grid is fed from a bump array.

What the ports and registers do, to the cycle where verification needs it, is
given in orne-vmu ports and registers. This document gives the design behind
it and the physical plan. Figures marked as estimates rest on planning guesses
or on the SRAMs' typical-only models. Figures that a run measures are kept in
the run table, not here.

Function
========

Word a sits in bank a mod 7 at row a mod 256, that is a[7:0]. The mapping is
one-to-one over the 1,792 words because 7 and 256 are coprime, so neither a
divider nor a row adder is needed.

The address generator takes requests in acceptance order. It decodes the
next request while the current one sends its groups, so back-to-back requests
leave no gap between their groups.

- It computes base mod 7 and stride mod 7 once per request by summing octal
  digits, since 8 is 1 mod 7. The stride's sign bit weighs -1,024, which is 5
  mod 7, so for the 11-bit signed stride s the residue is
  (s[2:0] + s[5:3] + s[8:6] + s[9] + 5 x s[10]) mod 7. A plain digit sum of
  the 11-bit pattern is 4 off for every negative stride. The base is unsigned,
  so its residue is (base[2:0] + base[5:3] + base[8:6] + base[10:9]) mod 7.
- It checks the length and the range of the first and last address (18-bit
  signed arithmetic, rules in orne-vmu ports and registers, section Errors).
- It emits one group a cycle. A group holds up to four elements of one
  request, element 4g+j in lane j. Each lane advances its address by
  4 x stride and its bank residue by (4 x stride) mod 7 per group.
- For a stride that is not a multiple of 7, the four elements of a group fall
  in four different banks, because k x stride is not 0 mod 7 for k = 1, 2, 3
  (7 is prime). For a multiple of 7, stride 0 included, every element falls in
  one bank, and the generator emits one element a group.
- A crossbar steers the lanes onto seven request buses, one per bank queue,
  registered at the generator. Each bus carries 82 bits: valid 1, store 1,
  row 8, slot 2, element index 6, data 64.
- A store group waits for its beat, which the store skid supplies in
  acceptance order. A load waits at decode for a free slot of the element
  buffer.

Each bank queue holds QUEUE_DEPTH = 16 entries as a circular buffer. It takes
at most one write a cycle, since a bank receives at most one element a group.
The queue picks its oldest entry, the head, and drives its row, data and
enables onto the SRAM pins in the same cycle. The pick and the address select
stay in one cycle, because each pick feeds the next. A load issues only while
the bank holds a credit for its receive FIFO. A store needs none, since it
returns nothing.

Each bank's read data goes into a send register and across the field on a
return bus of 73 bits: valid 1, slot 2, element index 6, data 64. The valid
bit keeps an idle bus from being taken for a repeated element. At the east end
a receive FIFO of RECV_DEPTH = 7 entries per bank takes each return, and one
round-robin arbiter per buffer SRAM writes one element a cycle into its
buffer.

The element buffer is four 1R1W 64x64 SRAMs. The slice allocates its four
slots of 16 rows in ring order, one load each, whatever the requester's tag,
and frees a slot when the beat with ld_last is taken. Element i of the load in
slot s goes to buffer i mod 4 at row {s, i[5:2]}. The drain walks the slots in
ring order and the beats of each slot in order. It reads a beat in the cycle
after its last element was written, so no row is read in the cycle it is
written. An erroneous load takes a slot like any other and drains as beats of
zeros without a read.

Each slot holds a descriptor (tag, last beat, last mask, error) and a 64-bit
completion mask. The generator sends the descriptor when it takes the load, and
the descriptor reaches its slot two edges later (edge 3 of the cycle table). It
starts the slot's mask with every element that the load will never write
already set, which also clears what the previous load left. Elements set their
bits as they are written, the first four edges after the descriptor at the
earliest (edge 7), so no element ever arrives ahead of its descriptor. The
descriptor is retired when the drain reads the slot's last beat, and the slot
is freed only when that beat is taken at the port (see Protocol models for why
the two differ).

The output buffer holds three beats, in the output register and two more
entries. ld_ready steers only this buffer. The drain issues a buffer read
while the beats held plus the reads in flight number at most two, so with
ld_ready high one beat leaves every cycle, and when ld_ready falls the read
already in flight still has a place.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Unit
     - Module
     - Count
     - Job
   * - request port
     - vmu_req_port
     - 1
     - Two-entry skids for requests and store beats, ready from a flop,
       ENABLE synchronizer.
   * - address generator
     - vmu_addr_gen
     - 1
     - Decode, range and length check, four element addresses a cycle, mod-7
       residues, lane crossbar, queue credits, slot allocation.
   * - bank queue
     - vmu_bank_queue
     - 7
     - QUEUE_DEPTH entries, one write and one oldest-first issue a cycle, SRAM
       pin select, receive credits, send register.
   * - bank SRAM
     - vmu_bank_sram
     - 7
     - Wrapper of fakeram_256x64.
   * - return path
     - vmu_return
     - 1
     - A receive FIFO per bank, a round-robin arbiter per buffer SRAM.
   * - element buffer
     - vmu_elem_buffer
     - 1
     - Slot ring, completion masks, in-order drain, three-beat output buffer.
   * - buffer SRAM
     - vmu_buffer_sram
     - 4
     - Wrapper of fakeregfile_64x64, both clocks on clk, write mask tied on.
   * - registers
     - vmu_regs
     - 1
     - Register port, CTRL and STATUS, cfg side of the snapshot handshake
       (cfg_clk).
   * - counters
     - vmu_counters
     - 1
     - Error capture, stall counters, clk side of the snapshot handshake.
   * - wrappers
     - vmu_sync, vmu_reset_sync, vmu_clock_gate
     -
     - Two-flop synchronizer, reset synchronizer, ICG cell.
   * - package
     - vmu_pkg
     -
     - QUEUE_DEPTH, RECV_DEPTH and the other sizes, register addresses, bus
       types.

QUEUE_DEPTH is 16. It moves the area more than any other size, so the plan
left it at 12 within an accepted range of 8 to 16 until synthesis gave the
area. The throughput is the same across that range (see Credit loops). Trial
placements at depths 8, 12 and 16 gave 28,231, 31,888 and 36,653 cells (runs
P2, P1 and P3 of the run table), all below the planned 50,000. The depth is
16, the one nearest the plan, and the logic was neither padded nor cut to
reach the estimate.

Pipeline
========

Edges are counted from the edge that accepts a conflict-free load into an idle
slice (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 1
     - Decode register: residues, first and last address, errors, slot taken.
   * - 2
     - The generator's per-bank request registers, with the crossbar ahead of
       them. The queue credit is taken here.
   * - 3
     - Across the field, written into the bank queue.
   * - 4
     - Oldest-first pick. The SRAM samples address and enables.
   * - 5
     - SRAM read data into the bank's send register.
   * - 6
     - Across the field, written into the receive FIFO.
   * - 7
     - Arbitration, buffer SRAM write, completion bit.
   * - 8
     - Drain decision. The buffer SRAM samples the read address.
   * - 9
     - Read data into the output register. ld_valid is high.
   * - 10
     - The consumer takes the first beat.

This gives first_element_cycles = 10 against the limit of 12. Timing may add
one stage at most, and only on a bus across the field: the request bus
(between edges 2 and 3) or the return bus (between edges 5 and 6). Either
makes the first beat 11 cycles and lengthens one credit loop by one cycle,
which the spare entries below cover.

Credit loops
============

Flow control across the macro field uses credits, so no handshake makes a
round trip across the field within a cycle. A credit loop of period P (the
edges from taking a credit to the first edge that can take it again) carries
one transfer a cycle when it holds at least P credits.

Queue credits
-------------

The generator keeps a free-entry count for each queue, reset to QUEUE_DEPTH.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 2
     - The generator registers a group on the request bus of bank b and
       decrements that bank's count.
   * - 3
     - Queue b writes the entry.
   * - 4
     - Queue b picks the entry and registers a queue_credit pulse.
   * - 5
     - The pulse crosses the field and the generator's count for b is
       incremented.
   * - 6
     - The credit can be taken again.

The period is 4 cycles, and 5 with a receiving register on the credit wire or
an extra stage on the request bus. A bank receives at most one element a
cycle, so at most P credits are ever out. A depth of 16 leaves eleven spare
against P = 5, and 8, the least of the accepted range, would still leave three,
so every bank can issue every cycle at any depth in the range. A deeper queue
only buffers more under back-pressure, and in this design no back-pressure
reaches the queues (see Ordering), so the rate does not change across the
range.

Receive-FIFO credits
--------------------

Each bank queue keeps a count of free entries in its receive FIFO, reset to
RECV_DEPTH.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 4
     - Bank b picks a load and decrements its count.
   * - 5
     - SRAM read data in the send register, bank_return valid.
   * - 6
     - Across the field into receive FIFO b.
   * - 7
     - The arbiter of the element's buffer grants FIFO b's head. The buffer
       SRAM write and the completion bit follow, the entry is freed, and a
       recv_credit pulse is registered.
   * - 8
     - The pulse crosses the field and bank b's count is incremented.
   * - 9
     - The credit can be taken again.

The period is 5 cycles. RECV_DEPTH is the period plus two, so a load can issue
every cycle even with two more registers in the loop (a receiving register on
the credit wire and an extra return-bus stage). Sized at the period alone, one
extra register would hold a stride-7 load to 5 of every 6 cycles.

Every FIFO entry is backed by a credit, so a receive FIFO cannot overflow and
no count can exceed its depth. The RTL asserts both, and every run of the
testbench through make bench evaluates the RTL's assertions. Sign-off's own
build of the bench leaves them out.

Ordering
========

The ordering rules at the ports are in orne-vmu ports and registers, section
Where requests meet. They hold for these reasons.

- Every access to one word goes to one bank, by the mapping. The generator
  emits groups in acceptance order and elements of a request in index order,
  each queue is written in that order and issues oldest first, and a store
  writes the SRAM at its pick edge while a later load reads at a later one.
  Accesses to one word therefore complete in acceptance order, so a load sees
  every earlier store and no later one.
- Store beats are consumed in acceptance order, one per store group, by the
  generator that also emits the groups in that order, so a beat can only meet
  its own store.
- Slots are allocated in ring order and drained in the same order, beats of a
  slot in index order, and a beat leaves only once its completion mask is
  full. Loads therefore drain in acceptance order, whatever order their
  elements return in.
- A slot is freed only after its last beat has been taken, which is after its
  last buffer read, so a new load never overwrites rows that are still to be
  read.
- A load's buffer rows are reserved with its slot, so buffer writes never
  wait for the drain. ld_ready low stops the drain, then the slot ring, then
  the request port, and never reaches the banks.

Note that the planned pipeline never builds a backlog at a bank. Each bank
receives at most one element a cycle and issues one a cycle, every bank has
the same latency, and the returns of one cycle come from one group, whose
elements go to four different buffers. With the credit loops sized as above,
no queue holds more than the entry it is about to issue, no arbiter sees two
requests for one buffer, and no receive FIFO holds more than one entry. The
receive FIFOs and arbiters stay, to absorb a
backlog that a later change could bring, but no traffic at the ports reaches
their contention cases.

Memory contents are undefined after power-up and are kept through either
reset.

Protocol models
===============

The ordering and credit protocol is model-checked with two Murphi models. Both
run with Rumur through make model, outside CI, and their notes (Protocol
models) give the commands, the seeded faults and the run times.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Model
     - Covers
     - Size of the run
   * - Messages
     - The messages between the units, each taken at any time: requests and
       store beats, slot descriptors, element requests under queue credits,
       bank issue under receive credits, returns, buffer writes with their
       completion bits, the in-order drain into a three-beat output buffer,
       slot frees and both credit returns. A message that its receiver cannot
       take is an error.
     - 11,462,346 states, 75 to 90 s
   * - Pipeline
     - Every register of the cycle table at each clock edge, from the skids
       to the output buffer, with each pulse registered as the table gives
       it. The environment offers a request and the owed beat in any cycle
       and sets ld_ready freely. A second run gives the credit loops whole
       credits (four and five).
     - 2,773,556 states, about 60 s (2,806,832 with whole loops)

Both run at the smallest size at which requests collide: two banks and two
buffer SRAMs, one word a bank, queues and receive FIFOs of two entries, two
slots, the three-beat output buffer, two-entry skids, three requests a run in
seven shapes of length 0 to 3, and data of 0 or 1 with one 1 a run. They
check slot ownership, that a load sees the last earlier store to its word,
drain order and one-word order, credits within their depths, and deadlock.
The pipeline model also checks that no buffer row is read in the cycle it is
written, that no beat is lost when ld_ready falls, and that the drain is not
held back after a cycle with ld_ready high.

They leave these to the testbench:

- resets, ENABLE, the register port and the counters,
- address arithmetic and lengths above 3, so the slot turnover bound for long
  loads is not checked,
- rates and the first-beat latency,
- starvation, since a cycle of states without progress is not detected,
- store beats ahead of their request in the pipeline model, and more than one
  ahead in the message model,
- ld_mask and the zero data of error beats.

The models had to fix these points, which the plan left open. The design
follows each one except where the last column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Point
     - Model
     - Design
   * - Per-buffer arbiter
     - Round robin between banks, the pointer moving past the granted bank.
     - The same.
   * - Completion bits
     - Cleared when the drain reads the beat, never when a descriptor is
       written. With a descriptor that clears them, an element written ahead
       of its descriptor is lost and the drain deadlocks (message fault 9).
     - The descriptor starts the mask. This is safe only because the
       descriptor lands at edge 3 and the first element at edge 7. The RTL
       asserts that no element is written into a slot without a descriptor.
   * - Descriptor and slot
     - The descriptor is retired when the drain reads the last beat, the slot
       freed when that beat is taken. Kept until the take, a descriptor lets
       the drain come round the ring to a slot whose last beat still waits,
       and sends a load with an error twice (message fault 2, pipeline
       fault 5).
     - The same. The RTL asserts that no descriptor is written into a slot
       still in use.
   * - Credit counters
     - A returned pulse and a taken credit in one cycle leave the count
       unchanged. Losing the pulse runs out of credits (pipeline fault 3).
     - The same.
   * - Credit returns
     - A receive FIFO returns a credit when its entry wins arbitration, a
       queue when its entry issues, stores included. Every pulse is
       registered and counted at the next edge.
     - The same (Credit loops).
   * - Slot taken
     - When the load enters the decode register, where a load with an error
       stays one cycle.
     - When the generator takes the load. A load with an error never enters
       the decode register, so it can be taken while an earlier store waits
       in the generator for a later beat, and its beats of zeros can leave
       before that beat is taken. The ports and registers document leaves
       that order free.
   * - Decode register
     - Takes the next request at the edge at which its last group leaves.
     - The same.
   * - Queue issue
     - Only the head can issue. A load at the head without a receive credit
       holds every entry behind it (message fault 1 lets a store pass it).
     - The same. A store at the head needs no receive credit.

What they found:

- The rules on descriptors and completion bits above had to be written into
  the specification. The slice's sizes and timing keep its traffic away from
  both counterexamples.
- A load accepted after a store whose beats are late must wait behind it.
  Message fault 10 lets it pass, and it returns the word's old value.
- With whole-loop credits no backlog forms: no group waits for a queue credit,
  no load waits for a receive credit, no bank holds more than the entry it
  issues next, and no buffer SRAM gets two elements in a cycle. One credit
  short of either loop breaks this. The receive FIFOs' backlog and the
  arbiters' contention are therefore reached only at the models' two-entry
  sizes, never from the slice's ports.

Each counterexample that the ports can reach is a bench case.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Counterexample
     - Covered by
   * - A load passes a store waiting for its beat (message fault 10)
     - test=backpressure (a store's second beat held for 60 cycles, loads
       behind it), and in every run the check that no load without error
       returns a beat while an earlier store still lacks beats
   * - A load with an error sent twice (message fault 2, pipeline fault 5)
     - test=backpressure (six one-beat loads with errors back to back,
       ld_ready low for ten cycles), and the RTL's descriptor assertion
   * - A credit pulse lost in the cycle a credit is taken (pipeline fault 3)
     - test=backpressure (one-element loads to one bank, one to six cycles
       apart)
   * - A two-beat output buffer (pipeline faults 1 and 2)
     - test=throughput (fast_stride_rate at the load port), test=backpressure
       (ld_ready low for long stretches)
   * - A load with an error stuck in decode, or sent with no descriptor
       (pipeline fault 7, message fault 8)
     - test=lengths (every illegal length followed by a normal request)
   * - A beat read in the cycle its last element is written (pipeline
       fault 4), a beat drained after its first element only (message
       fault 4), elements sent with the wrong slot (message fault 7)
     - the data check of every load beat in every run, and the RTL's
       assertions on buffer rows and slot ownership
   * - A slot freed when its last beat is read, not taken (message fault 6)
     - the check in every run that at most six loads (four slots and the
       two-entry request skid) are accepted and not finished
   * - A queue credit returned twice for a store (message fault 5)
     - the generator's assertion that no count exceeds its depth

The other faults need a receive FIFO backlog or an element ahead of its
descriptor (message faults 1, 3 and 9, pipeline fault 6), which the ports
cannot bring about. The RTL's assertions on FIFO overflow, credit counts and
slot ownership stand in their place in every run of make bench.

Clocks, resets and crossings
============================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Clock
     - Functional mode
     - Shift mode
   * - clk
     - 1.111 ns (900 MHz) at SS, 0.63 V, 100 C
     - 10 ns (100 MHz)
   * - cfg_clk
     - 5 ns (200 MHz), asynchronous to clk
     - 10 ns (100 MHz)

Uncertainty is 33 ps for setup and 8 ps for hold on every clock. OCV is 5%
early and late on cells and nets. Setup must be met at SS, and hold at SS and
FF, in both modes.

Resets
------

ASAP7 has no scan flop with an asynchronous reset, so every register resets
synchronously. Each reset input passes through vmu_reset_sync in its own
domain, two plain flops with the reset input on D. Both edges of the reset are
synchronized, and the domain's internal reset (rst, active high) is the
inverted second stage. Every register of the domain therefore enters and
leaves reset at one clock edge.

The assertion is synchronized as well as the release. With a synchronizer that
asserts at once, the synchronous-reset flops of a domain sample a level that
moves near the clock edge, so some clear at one edge and some at the next.
A bank queue could then reset its head pointer but not its tail, see a
non-empty queue, and issue a stale store into memory that must survive the
reset. Zero-delay simulation resets all flops together and the asynchronous
path has no hold check, so neither would show it. A synchronized assertion is
an ordinary timed path.

The internal reset also gates the handshake outputs: req_ready, st_ready and
ld_valid are their flops ANDed with the inverse of the clk reset, and reg_ack
with that of the cfg_clk reset. They fall in the cycle after the internal reset
rises, so no port takes a transfer while the logic behind it is in reset.
Every clock-gated register that is reset has its gate enabled while rst is
high, so a register whose enable is idle (the output register with ld_ready
low, for example) still sees the reset. The SRAM contents and the snapshot
holding register are not reset. In scan_mode the synchronizer is bypassed and
rst follows the reset input directly.

The bypass is a kit AO22 cell inside vmu_reset_sync, which passes the reset
input while scan_mode is 1 and the second stage while it is 0. Written as a
mux and left to synthesis, it became one OA222 gate with a redundant consensus
term, through which rst_n stayed in the cone of the internal clk reset with
scan_mode at 0. A crossing check on the depth-16 placed netlist found 1,407
unlisted crossings from rst_n for that reason. With the AO22, the reset input
reaches its domain in functional mode only through the two flops, which is the
crossing that the sign-off configuration lists.

The first stage samples the reset input as data, so a change is taken at a
clock edge like any other input. The interface promises that a change that
reaches the pin at least 300 ps before an edge of the domain's clock is taken
at that edge, and that a later one is taken at that edge or the next. The
300 ps must cover the path from the pin to the first stage, that flop's setup
and the clock's setup uncertainty. Sign-off holds every release to it: after
the functional constraints it reads ``constraints/orne_vmu_reset_inputs.sdc``,
which bounds the path from rst_n and from cfg_rst_n to any register, with the
register's setup, to 267 ps (300 ps less 33 ps of uncertainty) at every
corner. The bound leaves out the first stage's clock insertion, which only
adds margin. On release 2.1's signed-off layout rst_n reaches the first stage
in 63.9 ps with 29.3 ps of setup at SS (173.8 ps to spare), and cfg_rst_n in
31.3 ps with 17.6 ps (218.1 ps); the run record Reset inputs gives every
release's figures. The flow that built the released layouts reads the
functional constraints without that file, so that they rebuild as released;
its own repair does not see the bound, and only sign-off holds a new layout
to it.

The edges of the interface's reset tables are counted at the pins, while the
first stage samples one clock insertion later, which the targets of section
Clock tree hold under 400 ps at SS on both clocks. The interface states the
effect in one place (Resets, Edges): a change that reaches the pin less than
400 ps after an edge may be taken at that edge, and every edge counted from
it then comes one earlier. The insertion delays every sampling instant of a
clock by the same amount, so the number of edges at which a pulse is seen,
which the minimum length below counts, does not change.

The minimum reset length, 8 clk periods and 4 cfg_clk periods, whichever is
longer, follows from what each reset must clear on both sides. A reset input
held low for L periods of its clock is seen by the domain's registers at L-1
edges at the least, since the internal reset may rise after the third edge and
fall after the second edge past the rise.

- Own domain. Every register resets synchronously, and every clock gate of a
  reset register is open while the reset is high, so one edge clears the
  domain. Any L of 2 or more does that.
- Far side of a cfg_clk reset. snapshot_req falls at the fourth cfg_clk edge
  after cfg_rst_n falls at the latest. The clk side then needs up to three
  edges to see it and one more to lower snapshot_ack, four clk edges in all.
  The cfg side's acknowledge synchronizer samples again no earlier than the
  third edge after cfg_rst_n rises, so the reset must span four clk periods
  plus one cfg_clk period. The clk side also sees ENABLE fall within three
  edges.
- Far side of a clk reset. The cfg side must see the clk reset through its
  two-flop synchronizer (STATUS.CLK_RESET), which needs the level for two
  cfg_clk periods. A clk reset can also cut a snapshot acknowledge short. The
  cfg side then either sees that pulse within three edges and copies the
  holding register, or misses it and waits. The clk side writes the holding
  register again only after its reset ends, so the internal clk reset must
  last three cfg_clk periods. With the delay of the clk synchronizer that
  makes four.

The 4 cfg_clk periods cover both far sides at the nominal clocks, with 15 ns of
room for the 4.4 ns that the clk side needs. The 8 clk periods keep at least
seven edges of internal clk reset, twice the four that the clk side of the
handshake needs, and bind only if cfg_clk runs faster than half the clk
rate.

At the nominal clocks the minimum is 20 ns. Both clocks run continuously, in
and out of reset; stopping either is not supported.
The edges at which each internal reset takes and leaves effect, and what each
reset alone does, are given in orne-vmu ports and registers, section Resets.

Crossings
---------

Crossings use two-flop synchronizers and four-phase level handshakes. A
four-phase handshake returns to idle when either side alone is reset, which a
toggle or pulse handshake does not.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - Direction
     - Scheme
   * - rst_n, cfg_rst_n
     - in
     - vmu_reset_sync of the domain (u_clk_reset_sync, u_cfg_reset_sync)
   * - ENABLE
     - cfg_clk to clk
     - vmu_sync in the request port (u_enable_sync)
   * - clk internal reset
     - clk to cfg_clk
     - vmu_sync in the registers (u_clk_reset_sync), read as STATUS.CLK_RESET
   * - snapshot_req
     - cfg_clk to clk
     - vmu_sync in the counters (u_req_sync)
   * - snapshot_select, snapshot_clear
     - cfg_clk to clk
     - Held stable from before snapshot_req rises until after it falls, read
       only while the synchronized request is high
   * - snapshot_ack
     - clk to cfg_clk
     - vmu_sync in the registers (u_ack_sync)
   * - snapshot_data
     - clk to cfg_clk
     - Holding register, written only at the edge that raises snapshot_ack and
       copied only after the synchronized acknowledge is seen

Every crossing and asynchronous input is bounded by one clk period
(set_max_delay 1.111 ns, with the hold side false). The bound keeps the held
buses safe. Select, clear and data must settle within the two edges that their
synchronized qualifier takes, and one clk period is the shorter of the two
domains' periods. The cfg side raises snapshot_req only while its
synchronized snapshot_ack is low.

Scan and clock gating
=====================

Full scan uses the kit's SDFHx1, whose only output is QN, so each chain
inverts once per flop. Flops are swapped to scan flops after the floorplan and
stitched by location after the first global placement. There are 26 chains
(SCAN_CHAINS): chains 0 to 24 hold clk flops and chain 25, the last, holds
cfg_clk flops. Each chain stays in one clock domain, so no lockup latch is
needed, and the chains of clk are balanced in length. The synchronizer flops
are kept out of the chains, so no chain ends on a synchronizer's first stage.
Release 2.0 keeps the flops of each clock gate together within a chain's
stripe (Closure of release 2.0).

No chain may pass 700 flops. The plan sized 23 clk chains from an estimate of
13,000 clk flops at a queue depth of 12. At depth 16 the layout has 16,444
scan flops, and its scan shift simulation, stitched into 24 chains, found 713
or 714 flops in each clk chain and 40 in the cfg_clk chain. The 16,404 clk
flops need at least 24 chains of 684. The layout uses 25, about 657 flops a chain,
which leaves room for about 1,100 more flops before a chain passes 700. The
cfg_clk flops stay one chain. The stitched lengths are in the run table.

Clock gates are ICGx1 cells behind vmu_clock_gate, with SE driven by scan_en.
They cover every register bank that loads under an enable: queue entries,
receive FIFO entries, skid registers and the output register. Each SRAM port's
clock also has a gate of its own, opened by that port's enable, because the
macros' Liberty views charge power on every clock edge. scan_mode holds the
SRAMs' enables off and bypasses the reset synchronizers. In functional
mode scan_en and scan_mode are held at 0 by case analysis.

Floorplan
=========

Outline
-------

The starting utilization is defined as the area of the synthesized standard
cells (scan flops in, taps and fill out) plus the macros, over the core area.
The outline is fixed from the synthesis at QUEUE_DEPTH = 16. The macro areas
come from the SRAMs' LEF views, and the cell area from that synthesis, whose
plain flops the floorplan swaps for SDFHx1 scan flops, 0.0729 um2 larger each.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Item
     - Area (um2)
     - Source
   * - 7 bank SRAMs, 16.72 x 42.00 um
     - 4,915.7
     - LEF
   * - 4 buffer SRAMs, 8.36 x 28.00 um
     - 936.3
     - LEF
   * - Standard cells
     - 6,677.9
     - synthesis at depth 16
   * - Scan flops, 16,448 x 0.0729
     - 1,199.1
     - LEF (SDFHx1 less DFFHQNx1)
   * - Total
     - 13,729.0
     -
   * - Core at 53%
     - 25,904
     -

At an aspect of 1.3 the core is sqrt(25,904 / 1.3) = 141.2 um tall and
183.5 um wide. On the site grid (0.054 um sites, 0.27 um rows) that is 3,397
sites by 523 rows, 183.438 x 141.210 um (25,903.3 um2, aspect 1.299,
utilization 53.0%). A 1.08 um margin on each side gives a die of 185.598 x
143.370 um. The outline is frozen with the RTL.

The estimate at planning was 6,500 um2 of cells, which gave a core of
173.988 x 133.920 um. The first synthesis at depth 12 set it to 176.094 x
135.540 um, and the change to depth 16 set it to the figures above.

Macros take 23% of the core. With halos the blocked area is about 8,460 um2,
which leaves about 17,440 um2 for the cells, a local density of about 45%.
That leaves room for the growth that the clock tree and repair bring.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Zone
     - Contents
   * - West zone, 13.824 um
     - Request port and address generator, at the west end of the channel and
       next to the west pins.
   * - Bank field, north row
     - Four bank SRAMs in two facing pairs (MY, then R0), each pair sharing a
       29.808 um queue column on its pin sides.
   * - Bank field, south row
     - Three bank SRAMs in the same columns. The fourth position holds the
       register block, under the south pins.
   * - Central channel
     - The seven request buses from the generator and the seven return buses
       to the east end, between the two rows.
   * - East field
     - Receive FIFOs, arbiters, drain and output buffer, across from the load
       pins.
   * - East edge
     - The four buffer SRAMs in one column, a halo in from the core edge, at
       R0 so that their pins face west into the east field.

The SRAMs stay at R0 or MY, so their M4 pins remain on horizontal tracks. The
bank SRAMs have every pin on one edge, so a facing pair puts both pin edges on
one queue column. Back-to-back banks keep two halos apart. Halos are 2.16 um
(eight rows) around every macro, so no short row piece is left beside one.
Tap cells stand every 25 um, which keeps every cell within 30 um of a tap.

The channel between the rows is 141.21 - 2 x 42 - 2 x 2.16 = 52.9 um tall
(52.85 um once the macros sit on the M4 grid). The widest cut across it is at
the west end of the bank field, where all seven request buses pass
(7 x 82 = 574 wires). The channel holds 1,101 M4 and 825 M6 horizontal tracks,
and M6 also runs over the SRAMs, whose obstructions stop at M4. The buses
therefore need about 30% of the channel's horizontal tracks.
North-south hops into the tiles use M5 and the M7 tracks that are not
reserved.

Pins
----

The node top wires 32 slices to one pin order, so the pins follow a fixed
plan (``flow/pin_plan.tcl``) rather than the pin placer. The plan takes its
positions from the die, the pin layers' tracks and the SRAMs as placed, and
never from the logic, so a change of the netlist moves no pin. Inside a
group, neighbouring pins stand exactly 8 tracks apart (0.384 um on M4 and
M5), so that the node top can reach each one, and one pitch stays empty
between groups. Every bus is in bit order, bit 0 first, from north to south
on the west and east edges and from west to east on the south and north.

.. list-table::
   :header-rows: 1
   :widths: 10 50 8 8 24

   * - Edge
     - Order
     - Pins
     - Layer
     - Span (um)
   * - West
     - req_valid, req_ready, req_store, req_tag, req_base, req_stride,
       req_len; st_valid, st_ready, st_data lanes 0 and 1; clk, rst_n;
       st_data lanes 2 and 3
     - 294
     - M4
     - 21.372 to 135.804, clk at 71.676
   * - East
     - ld_data lane j centred on buffer SRAM j, lane 0 at the top;
       ld_valid, ld_ready, ld_tag, ld_mask, ld_last and ld_error between
       buffers 1 and 2
     - 266
     - M4
     - 2.988 to 140.364
   * - South
     - reg_req, reg_ack, reg_write, reg_addr, reg_wdata; cfg_clk,
       cfg_rst_n; reg_rdata
     - 77
     - M5
     - 122.556 to 152.508
   * - North
     - scan_in[i] and scan_out[i] one pitch either side of x = core west
       edge + (i + 0.5) / 26 of the core width; scan_en and scan_mode at
       the middle of the edge
     - 54
     - M5
     - 4.236 to 181.356

Spans count from the die's south-west corner. The sizes work out as
follows:

- West. The 294 pins and five empty pitches take 298 pitches, 114.4 um of
  the 143.37 um edge, so one layer holds them at 8 tracks. clk stays on the
  track nearest the middle of the edge, where the clock tree starts, which
  leaves 21.4 um free at the south end and 7.6 um at the north end.
- East. A load lane spans 63 pitches, 24.2 um, inside its buffer SRAM's
  28 um. The ten control pins take 3.5 um of the 9.7 um gap between
  buffers 1 and 2.
- South. The register port takes 78 pitches, 30.0 um, centred under the
  fourth place of the south row (129.2 to 145.9 um), which holds the
  register block instead of a bank.

The floorplan check works the plan out again on the placed and on the final
DEF, and fails on a pin that is off its plan or closer than 8 tracks to its
neighbour.

The pin pairs of the clk chains stand near their chains but not exactly
over them, since scan stitching cuts the core into 25 stripes of equal flop
count, not of equal width. The longest stub is 57 um. The cfg_clk chain
(chain 25) has its 40 flops in the register block at the south edge, so its
pins at the north-east corner take about 360 um of wire in all. Shift at
100 MHz meets setup with over 500 ps to spare on that chain, so the one rule
holds for all pairs.

The node places the slices in a column, each at the same x, so that every
third M7 track of one slice continues in the next. The die (143.370 um) is
a whole number of rows but not of M4 tracks, and the register port and the
scan pins face each other across the boundary between two slices. The slice
pitch in the column must therefore be a multiple of 2.16 um (8 rows and 45
M4 tracks) and leave a channel for the south and north pins. A pitch of
151.2 um leaves a channel of 7.83 um, which holds 163 tracks a horizontal
layer for the 131 pins that open into it. The integration notes give this
rule.

Routing
-------

Signals use M2 to M7, and clocks M4 to M7. Every third M7 track stays empty
for the node top's buses. Two M7 track patterns enforce this, each of three
times the pitch (0.192 um), offset by one pitch, so that the third track
(x = 0.144 + 0.192 k um) carries nothing of this block, power included. The
grid's M7 via landings take only the other tracks, and the floorplan check
holds the routed DEF to this. M8 and M9 carry power only.

Power grid and bumps
====================

Supply enters only from a VDD/VSS bump array at 50 um pitch, centered on the
die. On the 185.6 x 143.4 um die this gives four columns and three rows, six
bumps per rail, alternating in a checkerboard (VDD where column plus row is
even, counted from the south-west bump). The bump centres stand at x = 17.8,
67.8, 117.8 and 167.8 um and y = 21.7, 71.7 and 121.7 um from the die's
south-west corner. The array stays four by three for any outline between
about 150 x 100 and 200 x 150 um. Sign-off is given each bump as source points
on the M9 straps of its net under its 16 um pad.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Layer
     - Direction
     - Use
   * - M9
     - vertical
     - VDD/VSS strap pairs, 1.8 um wide, a pair every 6 um. Both nets pass
       under every bump column.
   * - M8
     - horizontal
     - The same pairs, with both nets under every bump row.
   * - M7
     - vertical
     - Via landings only, on the tracks that signals may use.
   * - M6
     - horizontal
     - A strap under every M8 strap, so the stack reaches down without M7
       straps.
   * - M5
     - vertical
     - Strap pairs 0.12 um wide about every 5.4 um, over the rows and across
       the SRAMs' horizontal M4 supply pins.
   * - M1, M2
     - horizontal
     - Rails along the rows.

IR budget
---------

The limit is a static drop of 3% per rail at 1.25 times peak power. Static
drop is linear in current, so the budget is 2.4% at peak power, 16.8 mV of
the typical corner's 0.7 V, at which sign-off reads the drop.

Peak power is the testbench's sustained stride-1 load and store mix with
random data (test=workload), estimated at 35 to 40 mW. The SRAM models
carry no power, so sign-off adds an allowance of 2.0 mW per bank SRAM and
1.5 mW per buffer SRAM, 20 mW in all. Both the allowances and the estimate are
estimates, and so is every IR figure below. The measured power and drop are in
the run table.

The estimate was made at planning, on the 176 x 136 um outline of that time,
at 40 mW (57 mA per rail, 2.4 uA/um2 on average). The wider die lowers the
average current density and moves the bumps with the centre, so the estimate
stays as it was and the runs judge the grid.

- M8/M9 mesh. Straps 1.6 um wide every 10 um at 0.4 ohm a square act as a
  sheet of 0.4 x 10 / 1.6 = 2.5 ohm a square in each direction. A typical
  bump serves a sixth of the die, a disc of about 35 um radius fed over an
  8 um radius, which drops (rs x J / 2) x (R^2 ln(R/r0) - (R^2 - r0^2) / 2)
  = 3.7 mV. The checkerboard leaves two die corners whose nearest bump is of
  the other rail, 65 to 70 um from the nearest bump of their own. A
  resistor-network solution of the same mesh, with the bumps in place and the
  current drawn evenly, puts the worst point at such a corner, at 10.2 mV.
- M5 straps. The largest load on one strap is over a bank SRAM: 2.0 mW drawn
  through the three VDD straps that cross it, fed from M6 every 10 um, drops
  I' x R' x L^2 / 8 = 22.7 uA/um x 3.9 ohm/um x 100 um2 / 8 = 1.1 mV.
- Via stacks from M2 to M8, about 1.0 mV, and the M1/M2 rails between M5
  straps, 0.1 mV.

That adds to about 12.4 mV, 1.8% at 40 mW, against 2.4%. At 1.25 times that
power it reads 2.2% against the 3% limit, so peak power could reach about
54 mW before the grid runs out. The grid is checked with an IR run on the first
placed database, not after routing, and the final routed database must hold
the limit.

The first sign-off run read 72 mW, with the SRAMs at their Liberty power plus
the allowance. Their Liberty views charged 38 mW of it to clock edges. Pairs of
1.6 um straps every 10 um then dropped 4.8% on VDD, most of it across M8 and M9
to the buffer SRAMs at the east edge, which no VDD bump covers. Two changes
followed: each SRAM port's clock is gated by its enable (see Scan and clock
gating), and the M8 and M9 straps are 1.8 um wide every 6 um, just under the
width that asks for two cuts a via, with twice the M6 to M8 via stacks. The new
grid read 2.2% on the placed design at the same power. The figures of later
runs are in the run table.

Timing budget
=============

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - clk at SS
     - ps
   * - Period
     - 1,111
   * - Setup uncertainty
     - 33
   * - OCV: 5% of a 900 ps data path and 10% of about 250 ps of clock path
       not shared by launch and capture
     - about 70
   * - Left for clock-to-output, logic, wire and setup
     - about 1,008

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Ports
     - External
     - Inside the slice
   * - West inputs (req\_, st\_)
     - 445 ps after the edge
     - 633 ps less OCV and setup, so they go straight into the skid registers.
   * - West outputs (req_ready, st_ready)
     - 445 ps before the edge
     - 633 ps for clock-to-output, the reset gate and the wire, so they come
       from flops.
   * - East outputs (ld\_)
     - 555 ps before the edge
     - 523 ps, so they come from the output register directly.
   * - East input (ld_ready)
     - 555 ps after the edge
     - 523 ps, which steers only the output buffer.
   * - South (reg\_)
     - 2.5 ns each way
     - 2,467 ps on the 5 ns cycle.

Port budgets count from the mean clock arrival at the registers, so the clock
insertion delay does not eat into them.

The bank SRAM's clock-to-output is 218 ps in a typical-only model, and its
setup and hold are 50 ps. The SRAMs' delays are derated by 10% early and late,
twice the cells' OCV, since no SS view exists, which gives 240 ps. All SRAM
timing is therefore an estimate. The paths that touch the SRAMs are:

- pick to SRAM pins (edges 3 to 4): a flop, the QUEUE_DEPTH:1 head mux and the
  credit check, against 1,008 - 55 ps of setup,
- SRAM to send register (edges 4 to 5): 240 ps and a short wire in the tile,
- buffer SRAM to output register (edges 8 to 9): 240 ps and the output mux.

The SRAMs need 50 ps of hold at every corner, so their inputs may take a few
hold buffers each, and the pin columns leave room for them.

Clock tree
==========

- clk and cfg_clk each get a tree of LVT buffers on M5 wiring (19 ohm/um
  against the 51 ohm/um of the default clock wire estimate).
- Targets at SS are an insertion delay under 400 ps and a skew under 40 ps.
  A tree of this size reached about 300 ps with LVT buffers, and the clock
  gates add to that. RVT buffers would be about 1.26 times slower and miss.
- The SRAM clock pins hang on the register tree, each behind its own clock
  gate, not on a separate macro tree, so the SRAMs are clocked with the flops
  that feed them.
- The SDC is read again after the tree is built, so that the port budgets
  follow the tree.

The insertion and skew that the tree reached are in the run table.

Vt mix
======

Flops are RVT and clock buffers LVT. Logic starts at RVT, and LVT and SLVT are
used where slack needs them. SLVT stays at most 25% of instances, which the
threshold check counts on the final netlist.

Flow
====

The flow is one Tcl script a stage, driven by make, and each stage starts
from the database of the one before. A stage runs again only when the
content of one of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Stage
     - Script
     - Work
   * - synthesis
     - tools/synth.tcl
     - Netlist against the functional constraints.
   * - floorplan
     - flow/floorplan.tcl, flow/scan_insert.tcl
     - Outline, macros, pins, taps, scan flops.
   * - grid
     - flow/pdn.tcl
     - Power grid from M1 to M9.
   * - placement
     - flow/place.tcl, flow/scan_stitch.tcl
     - Global and detailed placement, scan chains, repair.
   * - clock tree
     - flow/cts.tcl
     - Trees of clk and cfg_clk, hold repair.
   * - routing
     - flow/route.tcl
     - Global route, repair on global routes, detailed route.
   * - final
     - flow/finish.tcl
     - Decap and filler fill, database, DEF, netlist and SPEF (6_final).
   * - ECO
     - flow/eco.tcl
     - Repair on sign-off's parasitics, the signed-off layout (7_eco).

Fill
----

The final stage fills every gap in the rows after detailed routing, as the
kit's own flow does. The kit's DECAP cells (DECAPx1 to DECAPx10) take each
gap first, widest first, and plain fillers close the last sites that no
decap fits. The placer gives a gap the threshold of the cell on its left,
so decaps come in all three thresholds, or the gaps after LVT and SLVT
cells would get plain fillers alone. The three differ in capacitance by 2%
at most and leak a few pA each at TT.

The capacitance that the stage records for each decap comes from
scripts/decap_capacitance.py. It simulates each cell between VDD and VSS on
the kit's extracted cell netlist and TT models, at 0.7 V and 1 MHz, and
takes the small-signal capacitance. That gives 0.56 fF for DECAPx1 and
5.36 fF for DECAPx10 in RVT. These figures rest on the kit's models, so the
total is an estimate.

A decap cell has M1 shapes of its own, which could come too close to the
router's wires, and the routing and DRC checks of sign-off judge the fill
with the rest of the layout.

ECO
---

Violations that a routed block still has are mended on its routed
database, not by a new layout. The ECO stage reads the final stage's
database and sign-off's own extraction of that layout at SS and FF, which
make gets from a sign-off run of the parasitics check alone on 6_final.
Both modes are timed, each at both corners.

- It counts the setup and hold ends under margins of 2 ps and the pins over
  their slew, capacitance and fanout limits. Only the nets that the ECO
  touches are estimated, so the margins are below the routing stage's.
- With any count above zero, it takes the fill out, repairs the limits,
  setup and hold, legalizes the new and resized cells with every other cell
  locked, routes the nets it touched again and fills again.
- With every count at zero it changes nothing, and its layout is the final
  stage's as it stands.

Either way the stage writes 7_eco, which sign-off, the GDS, the hand-off
views and the project's own checks read. build/pnr/reports/eco.txt gives the counts
before and after, by class, mode and corner, and the cells added, resized,
moved and removed.

Release 1.1 patch
-----------------

Release 1.1 adds ERROR.OVERRUN as a functional ECO on the routed release
1.0 database, so that every part of the layout that the change does not
need stays as signed off. make rebuilds the 1.0 layout by the 1.0 rules,
and the 1.1 stages patch it.

- The 1.1 RTL is synthesized with the 1.0 script and constraints. An
  equivalence run that pairs registers by name, with the new register cut
  out of both netlists, finds the registers whose next state changed. For
  OVERRUN that is snapshot_data[25] alone.
- The patch is the new register and the changed registers' fan-in cones,
  copied from the 1.1 netlist. A cone ends at register outputs, ports,
  macro pins and gates that the RTL instantiates (the reset bypass), which
  the layout already has. Gates of the old cone that feed nothing else are
  removed.
- The new flop is swapped to SDFHx1 and joins the nearest clk chain of 656
  flops. Chain 17 grows from 656 to 657 flops, so the clk chains still
  differ by at most one flop, and since each SDFHx1 inverts, scan_out[17]
  now shows scan_in[17] inverted where it was not. Scan ports and the chain
  count stay.
- Fill comes out only where the new cells go. The new cells are legalized
  with every other cell locked, only the nets whose pins changed are routed
  again, and the gaps are filled again.
- A repair stage then reads sign-off's extraction of the patched layout and
  repairs setup, hold and limits only where they miss the ECO margins,
  without removing buffers. With nothing missing it changes nothing.

The 1.1 sign-off configuration freezes pins, pin order, outline,
placement and clock tree against the rebuilt 1.0 layout, and lists the new
flop and the removed gates as its only exceptions.

Verification notes
==================

The testbench checks every load beat against the reference model, and in
every run it also checks the transfer rules around both resets, the ENABLE
window, the register latencies and the stall counts that the ports show.
Three of its checks follow rules that are easy to miss in the interface:

- No load without error returns a beat while an earlier store still lacks
  beats. A load with an error may, and each run prints how often it did.
- At most six loads are accepted and not finished.
- reg_rdata is 0 from a cfg_clk reset until the first read is acknowledged.

make bench runs the testbench in the team's simulator, in four states, with
the RTL's own assertions on (receive FIFO and queue overflow, credit and slot
counts, slot ownership, a buffer row read in the cycle it is written), and
every run evaluates them. An assertion whose expression is unknown fails
there. make bench-verilator runs the same runs in Verilator with the
assertions on. Sign-off's build of the bench leaves them out, so they take no
part in its mutant verdicts.

Sign-off's design, bench, coverage and mutant checks ran on commit 547de6a
on four cores (5 min 22 s).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - design, bench
     - pass, all eleven runs; fast_stride_rate 4000, slow_stride_rate 1000,
       first_element_cycles 10
   * - coverage, lines
     - 99.6% (512 of 514)
   * - coverage, branches
     - 99.1% (211 of 213)
   * - mutants, all
     - 29 of 30 caught
   * - mutants, control
     - 18 of 20 caught, after 2 drawn mutants were proved to change no
       output and replaced

The lines and branches not reached are the BANK_STALLS increment, since no
port traffic makes a bank stall (see Ordering), and the branch in which a
snapshot access waits for the acknowledge of the one before it to fall. The
bench's register master never starts an access that soon after the last.

Three mutants survive, and no input at the ports reaches the logic that they
change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why the ports cannot show it
   * - A buffer SRAM's write enable no longer held off by scan_mode
     - The buffer's contents reach the ports only through a load that wrote
       them first, and lanes outside a load's mask read zero. A write during
       scan_mode changes nothing that a later load returns.
   * - A return arbiter's round-robin mask never updated
     - No two banks ever request one buffer SRAM in the same cycle (see
       Ordering and Protocol models), so round robin and fixed priority
       grant alike.
   * - A receive FIFO entry's clock gate held open
     - The entry reloads from the return bus every cycle. A receive FIFO
       never holds more than one entry, which wins arbitration in the cycle
       after it is written, so the reload never overwrites an entry that
       still waits.

A hand-made change of the same kind also passes every run in both
simulators: the address generator's bank queue credit check forced to
always grant (``credit_available`` held at 1 in a scratch copy of
vmu_addr_gen). No run fills a bank queue, since every bank issues one entry
a cycle and the generator sends a bank at most one element a cycle, so the
queue overflow assertion does not fire. It is listed with the survivors
above.

A run of the same checks on commit f435cab had a fourth survivor, the reset
bypass's reset input stuck low, which changes only what scan_mode does.
test=reset_clk now resets both domains with scan_mode at 1 and checks that
the resets act without their synchronizers, and the run above caught it
there.

Release 1.1 bench
-----------------

The 1.1 bench and model under ``eco/tb`` add test=overrun. It checks
OVERRUN through the register port for one error, two and more, each CLEAR
and each reset, and for errors that wait behind slow requests and so reach
the check after the access that followed their acceptance. The exact edge of
a snapshot or a CLEAR is not visible at the ports, so runs of length errors,
one recorded at each edge, are swept across a CLEAR, a read of ERROR and a
read followed by a CLEAR. Each trial is judged against the model for every
pair of edges in the windows that the ports show, and a case of the table
"Events at one clk edge" counts only where every agreeing pair puts it, and
a run fails on a case that is never hit. The design description holds one
such run (seed 1), since sign-off's design check allows twelve bench runs.
Seed 2 was run by hand as well, and hit every case. A
capture in which an error at the CLEAR edge wins, rather than being lost,
looks like a CLEAR one edge earlier and is not caught.

The same seed now gives the same stimulus in both simulators. Each process
that draws has a random stream of its own, one process does the bench's work
of both clocks before any test acts on that edge, and no call draws in more
than one of its arguments. Every run prints a digest of the inputs sampled at
each edge, and make bench-digests-r11 requires the two simulators' digests to
be equal for every run. The 1.0 bench is unchanged and still differs between
them. The run record of the release 1.1 bench gives the hit counts and times.

Speed grade: 1.0 GHz (release 1.2)
----------------------------------

The node's faster bin runs clk at 1.000 ns at SS, 0.63 V, 100 C, with the
same 5% OCV and the same 33 ps setup and 8 ps hold uncertainty. cfg_clk stays
at 5 ns and scan shift at 10 ns. The grade is release 1.1's function, the
1.1 sources and the 1.1 bench unchanged, implemented afresh at the 1.0 ns
clock by the release 1.0 flow scripts. It keeps release 1.0's outline, pins,
pin order, bump array, grid and clk arrival, so that the integrator can put
either grade in the same slot. Its limits are the specification's at 1.0 ns
(signoff/orne_vmu_1ghz.limits.toml), and it has its own constraints for both
modes, design description (design_1ghz.json), sign-off configuration
(orne_vmu_1ghz) and build folder (build/1ghz).

Release 1.0 closed with +151 ps at 1,111 ps, and its ten worst setup ends
lie within 13 ps of that, so the same layout would keep about +40 ps at
1,000 ps. The grade is still built from synthesis on, so that synthesis,
placement, the clock tree and repair all see the 1.0 ns clock.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - clk at SS, 1.0 GHz grade
     - ps
   * - Period
     - 1,000
   * - Setup uncertainty
     - 33
   * - OCV on the data and unshared clock path
     - about 60
   * - Left for clock-to-output, logic, wire and setup
     - about 900

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Release 1.0
     - 1.0 GHz grade
   * - West inputs, block's share
     - 666 ps
     - 555 ps (445 ps external, unchanged)
   * - East outputs, block's share
     - 556 ps
     - 445 ps (555 ps external, unchanged)
   * - Register port
     - 2.5 ns each way
     - 2.5 ns each way
   * - Crossings and asynchronous inputs
     - 1,111 ps
     - 1,000 ps, in both modes
   * - SRAM allowance, bank and buffer
     - 2.0 and 1.5 mW
     - 2.23 and 1.67 mW (access rate)
   * - Peak power, static drop
     - 54.5 mW, 1.43% (release 1.1)
     - about 60.4 mW, about 1.6% (limit 2.4%)
   * - Starting utilization
     - 53.1%
     - 53 +- 2, so at most about 8,395 um2 of cells
   * - SLVT share
     - 1.1%
     - at most 25%
   * - Mean clk arrival at SS
     - 321.1 ps
     - within 10 ps of release 1.0's, at SS and FF

The external port delays stay, because at the same corner the address unit
next to the slice and the register file across the pipe are no faster when
the clock is. The crossings' bound is the longest set_max_delay of any mode,
so the grade's shift constraints carry 1,000 ps as well.

The node top balances the slice's neighbours against release 1.0's mean clk
arrival at the registers. A grade whose tree is shorter clocks its registers
early in that slot, and the west inputs and the east outputs' hold margin at
the top lose the difference while the grade's own sign-off, which measures
from its own mean, still passes. The grade's mean arrival must therefore
stay within 10 ps of release 1.0's at SS and at FF, and the clock check holds
it to the rebuilt release 1.0 layout's figure in the same run.

Every difference from release 1.0 is a make variable whose default is
release 1.0's value, and only the grade's make targets set it: the build
folders, the netlist, both constraint files, the design description, and two
settings of the flow.

- Root delay. The tree builder gives the grade's placement a tree about
  32 ps shorter at SS and 15 ps shorter at FF than release 1.0's (run F1 in
  the run table). Two SLVT BUFx12f buffers between the clk port and the
  tree's root make up most of it. They delay every sink alike, so skew stays
  as built, and the tree below them keeps release 1.0's structure: LVT
  buffers on M5 wires, a BUFx16f root and the SRAM clock pins on the register
  tree. A buffer's delay at FF is about 0.7 of its delay at SS, and the
  shortfall's is under 0.5, so no chain matches both corners exactly. The
  pair leaves the smallest deviation at the worse of the two (runs F2 to F5).
- Threshold swap. After each setup repair, in the clock tree stage and again
  on global routes, every cell on a setup path within 100 ps (a tenth of the
  period) of failing at SS moves one threshold down, RVT to LVT and LVT to
  SLVT. Flops, clock gates and the tree keep their thresholds, so that the
  clock arrival stays as built. The kit's thresholds share each footprint,
  so no cell moves and the starting utilization stays as it was. Hold repair
  follows each round, and make hold-reports-1ghz reports hold at SS, TT and
  FF after the tree stage and on the final layout.

The floorplan, macro placement, pin plan, grid and bumps are release 1.0's
scripts, unchanged. The grade's [frozen] table starts from the rebuilt
release 1.0 DEF and keeps ports, pins, pin order and outline, and make
views-1ghz holds the grade's LEF size and PIN sections, pin order, bump and
grid views to release 1.0's. From release 1.2.1 on, each signal pin of the
LEF is only its own shape at the die edge and the block's wire in its notch
is obstruction, so the PIN sections of every release for the slot are
equal by construction and are compared as text. M7 is obstructed by one
0.032 um strip on each used track, since beside a wider obstruction the
kit asks 0.072 um of a top wire on a free track, where the corridor leaves
0.032 um on each side.

At 1.0 ns against 5.0 ns the two clocks keep one phase to each other in
every bench run, where 1,111 ps swept every phase. The crossings' coverage of
phases therefore rests on the 1.1 configuration's bench runs at 1,111 ps,
on the same RTL.

Release 1.3: a base with spare cells
------------------------------------

Release 1.3 is the next base for the 900 MHz slot of release 1.0. Its
function is release 1.1's with one more register, REVISION, and its layout
carries spare cells, so that a fix found after tape-out can be made in the
metal layers alone. No metal-only change is part of release 1.3 itself.

REVISION (0x24) is read-only in the cfg_clk domain and is acknowledged at
the edge that samples the access, like STATUS. Release 1.3 reads 0x00010300
(MAJOR 1, MINOR 3, METAL 0), and writes are ignored. Each of bits 23:0 comes
from its own wrapper (vmu_revision_bit) holding one TIEHI and one TIELO cell
side by side, whose output a parameter joins to one of them. Synthesis keeps
both cells of every bit and the wrapper's output net, so that the constant
reaches the read multiplexer through exactly one tie pin and a later metal
change can move the bit to the twin cell. Bits 31:24 are plain zeros. After
global placement each pair is placed beside the multiplexer gate that its
live cell drives, and make check-revision holds the final netlist and DEF
to that (one load, in the cone of its reg_rdata bit, twin within 5 um).

Synthesis may join two inputs of one gate to a bit (an AO32 used as an
AO22). The placement and the check count that gate as the bit's one load,
because a metal change moves the net with both pins on it. A change that
moves only one of the two pins leaves the other on the old tie, and for a
bit moved from 0 to 1 the gate then still reads 0. The check therefore
fails a bit whose gate takes any other input from a tie cell, its twin
included, or from a constant.

Spare cells are the one kind of cell here that serves no function of the
release. They are counted and reported apart from the function's cells
(count, area and share of the standard-cell rows), and never used to reach a
size or a utilization.

The sizing case
~~~~~~~~~~~~~~~

The largest change that the base must take by metal alone is about 50 gates
and 4 flops inside one unit's region. The reference case is the four 32-bit
stall counters made to saturate at all ones:

- Each counter needs a 32-bit all-ones detect. The kit's NAND4 and NOR4 come
  only in sizes that the flow bars for pin access, so the detect uses AND4x1,
  eight on the bits and two on those eight. Four counters take 40 AND4x1.
- Each counter takes a NAND2 for "not saturated", an AND2 into its enable
  and an inverter for polarity.
- A registered saturation flag per counter uses a spare flop. Spare flops
  have no reset, so each takes an AND2 as its reset gate.
- The hold repair that such a change needs is done with spare buffers
  (BUFx2 chains, since the kit's HB delay cells are barred sizes as well).
  The worst case is one rewired bank SRAM input at FF, where release 1.0
  closed at +5.1 ps and the SRAM asks for 50 ps of hold.
- The METAL field of REVISION moves on its own tie pairs and takes no
  spare.

Islands
~~~~~~~

Spare insertion is a flow setting (SPARE_CELLS), off by default and on only
for release 1.3. It runs after global placement and before scan stitching,
and detailed placement legalizes the spares with the rest.

- Island centres lie on a staggered 10 um grid over the standard-cell
  rows, only on row pieces that can hold an island's 4 um width. A unit
  region or a row point that no centre reaches gets an island of its own.
  Reach is counted as 20 um less 3 um that legalization may move a cell.
- The mix is derived by type: each gate type of the sizing case is divided
  by the number of islands that reach the worst point of the stall
  counters' region, the hold buffers by the number that reach the worst
  bank SRAM input, and the cfg_clk flops by the number that reach the
  register port's cfg_clk flops, each rounded up.
- Each island holds eight AND4x1, two AND2x2, one NAND2x1, one INVx1, two
  BUFx2, one BUFx4 for a long rewired net, one SDFHx1 on clk, and one TIEHI
  and one TIELO for the spares' inputs. Islands that reach the cfg_clk
  flops hold one SDFHx1 on cfg_clk as well.
- Spare gates have every input on the island's TIELO, their outputs open,
  and dont_touch on gates, ties and tie nets.
- Spare flops are scan flops with D tied low, SE on scan_en and the clock
  of their region. They carry no dont_touch, since that would stop the tree
  builder, so they join the clock tree and are stitched into their clock's
  chains like any flop (at most 700 flops a chain, balanced within one).

make check-spares lists, for each unit's region, the spares of each type
within reach, passes or fails the sizing case at the stall counters, gives
an FF hold estimate for the case and for one rewired bank SRAM input from
spares alone, and shows an access point on every spare pin from the
router's pin-access step. It also holds the layout to the plan of the
islands that placement writes, since an interior island removed would pass
on reach alone.

Implementation
~~~~~~~~~~~~~~

The 1.3 sources are implemented afresh at 900 MHz by the release 1.0 flow
scripts, in build/r13 with their own netlist, design description
(design_r13.json) and sign-off configuration (orne_vmu_r13), and release
1.0's constraints, which REVISION and the spares leave unchanged. The
limits are the locked orne_vmu ones. Every difference from release 1.0 is a
make variable of the flow, set only by release 1.3's make rules:

- SPARE_CELLS=1, for the islands above.
- Root delay, as for the 1.0 GHz grade: two SLVT BUFx12f between the clk
  port and the tree's root. The tree builder gives release 1.3's placement
  a tree about 30 ps earlier than release 1.0's at SS and 15 ps at FF,
  spare flops included, and the node top balances against release 1.0's
  mean arrival. The root delay only adds delay, which is the direction
  needed here.
- Threshold swap within 150 ps of failing at SS, after each setup repair.
  Release 1.3 must reach +132.8 ps at SS, no more than 20 ps below release
  1.1's +152.8 ps, and placements of the same netlist with and without
  spares ended between +30 and +160 ps after routing with the tree and
  repair alone. The swap moves the cells of the near paths one threshold
  down, and their footprints stay.

The drop-in rules are the grade's: [frozen] ports, pins, pin order and
outline against the rebuilt release 1.0 layout, the same LEF PIN sections,
and mean clk arrival within 10 ps of release 1.0's at SS and FF. Starting
utilization stays within 53 +- 2 points on the synthesized cells, with the
spares' share given beside it.

Release 1.3.1: a metal-only change on the base
----------------------------------------------

Release 1.3.1 is the first metal-only change on the release 1.3 base. The
four stall counters saturate at all ones, and REVISION reads 0x00010301
(METAL 1). Nothing else changes: ports, every other register, throughput
and latency are release 1.3's, and the interface document marks both
changes as new in release 1.3.1.

A counter advances once a clk cycle at most, so at 900 MHz it wraps after
2^32 cycles, about 4.8 s of stalls. Software that samples the counters less
often than that reads a small count after a long stall storm and cannot
tell it from a quiet interval. A saturating counter holds 0xFFFFFFFF, which
then reads as at least that many cycles. A CLEAR of bit 1 and the clk-domain
reset still win at the same edge, as they do at any other count.

The change also shows what the provision of release 1.3 costs in use:
which spares, which nets, which masks and what timing.

What is held
~~~~~~~~~~~~

- No cell is added, removed, moved or resized. The spares that the change
  needs are already placed in release 1.3's islands, and they are only
  rewired.
- M6 to M9 and the vias V5 to V8 are held as released. The grid, the
  reserved M7 tracks and the M7 of the slot's abstract therefore stay as
  they are, and the change costs the masks of M1 to M5 and V0 to V4 only.
- Only the nets whose pins changed are routed again, on M1 to M5. Every
  other net keeps its wiring.
- If a net needs M6 after three well-founded attempts, V5 and M6 are
  released and the miss is listed with the net that needs them. M7 to M9
  stay held in every case.

The netlist edit
~~~~~~~~~~~~~~~~

For each of the four counters the edit must stop the counter's enable at an
edge where all 32 bits are one, so that the flops keep their value while the
stall condition is true. The clear path and the clk-domain reset stay as
they are, so a CLEAR of bit 1 still sets a saturated counter to 0. REVISION
bit 0 moves from its TIELO cell to its TIEHI twin, and no other function of
the netlist changes.

The 1.3 netlist builds the counters in two ways, which the edit follows
(``scripts/plan_counter_edit.py``, which finds each net's function by
simulating the counter's next-state logic):

- REQ_STALLS selects between hold and increment with two enables made from
  the registered stall, and its incrementer is a ripple of OR gates on the
  inverted bits, whose carry into bit 31 arrives at about 1,000 ps at SS.
  Added up from that path's stage delays in the 1.3 timing, a detect on
  that carry would leave about 100 ps of slack, below the +137.2 ps goal.
- BANK, STORE and LOAD_STALLS take the stall as the incrementer's carry-in,
  so no enable exists to gate, and the stall must be gated where it enters.

A detect on the slow carry is therefore not used. Each counter gets an
AND4 tree over true-polarity nets that arrive early: the inverters that the
incrementer already has on each flop's QN, and one short prefix of the
incrementer (bits 0 to 9 for REQ_STALLS, 0 to 6 for the others). REQ_STALLS
bit 16 has no such inverter, so a spare INVx1 makes one. A NAND2 of the two
partial ANDs gives "not saturated", and an AND2 of it with the stall
replaces the stall at the counter's own inputs. Every cut was checked to
feed only its counter's next-state logic.

Two cuts had to move because a net on the natural cut carries wiring on M6
or M7. The REQ_STALLS stall net behind its last inverter runs on M6, so the
gate sits in front of that inverter. The inverted stall of BANK and
STORE_STALLS (the stall flop's QN) runs on M6 and M7 and feeds an AND2 that
makes the hold enable, so that AND2 is copied from a spare with the gated
stall, and its 24 loads move to the copy. The held nets are read from the
1.3 DEF, and the plan stops if any net that it touches has wiring on V5 or
above.

The spares are chosen by ``scripts/assign_spares.py`` from the 1.3 database
for all four counters together. It minimizes the added wire (half
perimeter), counting the detect's own nets three times, so that a long hop
falls on the stall net, which has time to spare, and a stronger driver
carries it. The edit uses 49 of the 3,634 spares.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 22

   * - Counter
     - AND4x1
     - AND2x2
     - NAND2x1
     - INVx1
     - Islands
   * - REQ_STALLS
     - 8
     - 1
     - 1
     - 1
     - 17, 28, 40
   * - BANK_STALLS
     - 9
     - 2
     - 1
     - 1
     - 17, 29
   * - STORE_STALLS
     - 9
     - 2
     - 1
     - 1
     - 18, 19, 30
   * - LOAD_STALLS
     - 9
     - 1
     - 1
     - 1
     - 18, 29, 30

The edit reconnects 275 pins (213 spare pins, 61 moved pins and REVISION
bit 0), creates 49 nets and changes 171. The added wire is 901 um by half
perimeter, and the longest hop is 49.8 um, on the REQ_STALLS stall net from
the request port to the gate beside the counter. ``flow/metal_edit.tcl``
applies the connections to the 1.3 database and clears dont_touch on the 61
spares, tie nets and REVISION nets that it connects.

Method
~~~~~~

We start from release 1.3's routed and filled database, rebuilt by make,
whose final DEF has the release's hash (b5bd3bd2abf3). The 1.3.1 sources are
whole files of their own beside 1.3's (design_r131.json, r131/), and
release 1.3's sources and bench stay as they are.

- The change is an explicit edit of the 1.3 final netlist, designed from
  that netlist. Release 1.1's patch derivation copies whole cones with the
  synthesizer's cells, and every counter bit's next state changes, so it
  would add and remove cells. It also stops on the spare flops, which only
  the released netlist has. It is not used for release 1.3.1: the changed
  registers are the 128 counter flops, which the RTL change names.
- The counter flops are SDFHx1 with QN only, so a detect built on their
  outputs directly would find zero, not all ones. The edit uses nets of true
  polarity that the 1.3 netlist already has, and reads the enable structure
  there before it chooses where to cut.
- The 1.3.1 sources are synthesized, and the edited netlist is proved
  equivalent to that netlist before any routing (make edit-r131 and make
  equiv-edit-r131).
- The cell types that the edit needs are counted against the spares in
  reach before layout. A script that queries the database chooses the
  spares for all four counters together, for the shortest total wire, and
  reports the longest hop. It writes the assignment to a file, which the
  spare check reads later.
- The edit clears dont_touch only on the spares, tie nets and REVISION nets
  that it uses. Unused spares keep their inputs tied and their outputs
  open.
- The flow's incremental route destroys each touched net's whole wire and
  also moves its neighbours (three in release 1.1). The change is therefore
  routed in a scratch session from the DEF, with every other net held as
  special wiring, and the new wiring is spliced back into the database.
  Each touched net's wiring is listed by layer first, and cuts are chosen
  on nets that lie on M2 to M5.

Tests
~~~~~

Sign-off's bench must stay at the ports, since gate simulation runs it on
the netlists, where the counter register is a set of cells with other
names. It checks counting, the clear and REVISION. A counter needs 2^32
stall cycles to reach all ones from the ports, so saturation, the hold at
all ones, the clear from all ones and counting again after it are tested by
a white-box simulation of the RTL in the team's simulator (make
counters-sim-r131). It brings each counter near all ones by a deposit, says
so in its log, and has three planted faults: no saturation, saturation one
count early, and a CLEAR that loses to saturation. The branch that the ports
cannot reach gets a coverage exclusion with its reason, and any mutant there
that survives sign-off's bench is listed with it. On the netlist side,
equivalence and a scan test cover the change.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

The configuration is orne_vmu_r131. It includes the locked orne_vmu limits
unchanged and runs once with --record and then with --release. Its [frozen]
table starts from release 1.3's final DEF. The setup goal is release 1.3's
worst end at SS less 5 ps, as release 1.1 took release 1.0's less 5 ps:
under the reset inputs' bound that end is the rst_n path at +142.2 ps,
which the metal change does not touch, so the goal is +137.2 ps. Release
1.3's worst data path end is +161.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Limit
   * - Kept against release 1.3 ([frozen] keep)
     - base_layers, ports, pins, pin_order, outline
   * - Held layers ([frozen] layers)
     - V5, M6, V6, M7, V7, M8, V8, M9
   * - cells_added, cells_removed, cells_moved, cells_resized
     - 0 each
   * - nets_rerouted
     - at most the number of changed nets
   * - Setup, func SS
     - at least +137.2 ps
   * - Hold, func SS, TT and FF
     - at least 0
   * - Equivalence
     - with the resynthesized 1.3.1 netlist
   * - Mean clk arrival at SS and FF
     - within 10 ps of release 1.0's
   * - LEF PIN sections
     - equal to release 1.0's
   * - DEFs of releases 1.0, 1.1, 1.2 and 1.3
     - keep their release hashes

The project's own checks are release 1.3's, with these changes:

- The REVISION check expects 0x00010301.
- make check-spares-r131 reads the assignment file. Used spares must be
  wired as assigned, and free spares must stay tied and open. It reports the
  free spares by type for each region and judges the sizing case on the
  base only. Its planted faults are a used spare left on its tie and a free
  spare rewired.
- A scan test on the final netlist shifts in each counter at all ones with
  its stall pulse set, and again at all ones less one, captures one clk
  edge, shifts out and compares. Both cases must give all ones. The 1.3
  netlist wraps to 0 there and must fail.

The chains are release 1.3's, but the counters' capture values change, so
test patterns are generated again for release 1.3.1.

Mask list
~~~~~~~~~

The hand-off adds a mask list (make mask-list-r131). It compares the GDS of
releases 1.3 and 1.3.1 layer by layer with an XOR and gives each layer that
differs with the area of its difference. Only M1 to M5 and V0 to V4 are
expected in it, since the frozen check holds V5 to M9 to release 1.3's
shapes. The list tells the integrator which masks release 1.3.1 needs. In its
release run eight differ: M2 to M5 and V1 to V4. M1 and V0 stay as
released, since the route reaches M1 only at the cells' pins.

Release 2.0: eight loads in flight
==================================

Release 2.0 is a derivative of the slice in which the element buffer SRAMs
become fakeregfile_128x64 (one write and one read port, 7-bit addresses,
8.36 x 33.6 um, write mask tied on as before), the buffer holds eight slots
of 16 rows, and eight loads can be in flight. Back-to-back loads of length 8
then run at four elements a cycle. The statement of work gives four 64x64
buffers and up to four vectors in flight (Function, element buffer).
Releases 1.0 to 1.3.1 meet that line and stay the slot's released design.
Release 2.0 departs from it on purpose, as a derivative, and the interface
document marks what is new.

The function is release 1.3.1's (ERROR.OVERRUN, REVISION, saturating stall
counters) with eight slots. Ports, their names and widths, the register map
and every port's cycle behavior for one load are unchanged. REVISION reads
0x00020000 (MAJOR 2, MINOR 0, METAL 0).

Why four slots cap short loads
------------------------------

A slot is held from the generator's decode to the free count that follows
the taking of the load's last beat. For a conflict-free load of length 8
(two beats, two generator cycles), with edges counted from its acceptance
as in Pipeline:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Slot
   * - 1
     - Decode register. The slot is taken and the free count falls.
   * - 2, 3
     - The load's two groups leave the generator.
   * - 10
     - The consumer takes the first beat.
   * - 11
     - The consumer takes the last beat (ld_last). The slot-free pulse is
       registered at the same edge.
   * - 12
     - The generator counts the slot free.
   * - 13
     - The first edge at which a decode can take the slot again.

The turnover is therefore 12 cycles. Back-to-back length-8 loads are
accepted two cycles apart and decoded at edges 1, 3, 5 and so on. With four
slots the fifth load, decoded at edge 9 if nothing held it, must wait for
slot 0 until edge 13, so decode waits 4 cycles in every 12. Four loads of 8
elements leave every 12 cycles, about 2,670 elements per 1,000 cycles in
steady state where the slice could give 4,000; the least over the windows of
short_load_rate is lower, because the request skid is still filling. The request port, generator, credits, receive
FIFOs and drain add no other cap. With eight slots the ninth load decodes at
edge 17, four cycles after slot 0 is free, so no decode waits. That margin
would also cover two added pipeline stages.

Slot state
----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Releases 1.0 to 1.3.1
     - Release 2.0
   * - Slots, descriptors
     - 4
     - 8
   * - Slot field on request buses, queue entries, return buses
     - 2 bits
     - 3 bits
   * - Request bus, generator to bank queue
     - 82 bits
     - 83 bits
   * - Return bus, bank to receive FIFO
     - 73 bits
     - 74 bits
   * - Buffer row {slot, element index bits 5:2}
     - 6 bits
     - 7 bits
   * - Completion-mask bits
     - 256
     - 512
   * - Free-slot count
     - 0 to 4
     - 0 to 8
   * - Loads accepted and not finished
     - at most 6
     - at most 10

Slots are allocated at decode in ring order and freed when the beat with
ld_last is taken, as before. Element i of the load in slot s goes to buffer
i mod 4 at row {s, i[5:2]}. ld_tag stays the requester's 2-bit tag, since the
slice allocates slots itself whatever the tags. Each slot has a descriptor
and a 64-bit completion mask. The drain moves from one slot's last beat to
the next slot's first beat with no idle cycle, so length-8 loads leave as
back-to-back beats. Stores hold no slot and are unchanged.

The ring logic does not depend on the slot count. The protocol models stay
at two slots and three requests (Protocol models), and the 3-bit wrap is
covered by a bench run of nine loads or more with ld_ready low and by the
RTL's slot assertions.

Floorplan of release 2.0
------------------------

The outline follows release 1.0's rule, from the first synthesis of the 2.0
sources (1ec38da), with utilization defined as in Outline and spare cells
left out.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Item
     - Area (um2)
     - Source
   * - 7 bank SRAMs, 16.72 x 42.00 um
     - 4,915.7
     - LEF
   * - 4 buffer SRAMs, 8.36 x 33.60 um
     - 1,123.6
     - LEF
   * - Standard cells, 35,713
     - 6,978.8
     - first synthesis of the 2.0 sources
   * - Scan flops, 16,989 x 0.0729
     - 1,238.5
     - LEF (SDFHx1 less DFFHQNx1)
   * - Total
     - 14,256.6
     -
   * - Core at 53%
     - 26,899
     -

At 1.3:1 the core is 187.0 x 143.8 um. On the site grid that is 3,463 sites
by 533 rows, 187.002 x 143.910 um (26,911.5 um2, 52.98%, aspect 1.299), and
release 1.0's margin of 1.08 um gives a die of 189.162 x 146.070 um
(27,630.9 um2).

The bank rows, the channel, the west zone and the register block's place in
the south row keep release 1.0's positions and widths, so the extra 3.6 um
of width goes to the east end, 42.2 um wide from the last bank to the core
edge. Four 128x64 buffers stacked with their halos need 150.4 um, more than
the core height, so they stand at mid-height in two columns of two, back to
back and two halos apart:

- The west column is at R0. Its pins face the receive FIFOs and arbiters at
  the east end of the channel, which write buffers 0 and 3 directly.
- The east column is at MY. Its pins face the east strip, where lanes 1 and
  2 of the three-beat output buffer (384 flops) take the read data of
  buffers 1 and 2 directly. Lanes 0 and 3 leave above and below the pair.
- The width left over, 21.2 um, is split evenly between the field in front
  of the west column and the east strip.

The 128x64's signal pins are 0.024 um squares every 0.144 um, 0.024 um from
its M4 supply rails. At R0 on the common 0.432 um grid an M5 track runs
through every square, and the first routes left 673 markers there, none at
MY. The R0 column therefore stands three sites (0.162 um) off that grid,
which gives it the MY column's relation to the M5 tracks. The runs are in
the run record of the release 2.0 floorplan.

The east pins no longer face one buffer each. The four ld_data lanes are
centred in four equal bands of the core height, lane 0 at the top, at
y = 127.0, 91.0, 55.1 and 19.1 um, each 24.2 um long. The ten control pins
sit at the middle of the edge, between lanes 1 and 2. The west, south and
north edges keep release 1.0's rules, and the floorplan check works the
plan out again from ``flow/pin_plan_r20.tcl``.

The bump array stays four by three at 50 um, centred on the new die, with
centres at x = 19.6, 69.6, 119.6 and 169.6 um and y = 23.0, 73.0 and 123.0
um. The grid's straps are placed from the core edge at release 1.0's widths
and pitches, so no setting of the grid changes, and every pad still covers
two or three M9 straps of its own net. The IR estimate on the placed
database, at release 1.3.1's signed-off peak of 55.1 mW, reads 0.96% on VDD
and 1.14% on VSS against the 2.4% budget (release 1.0's layout reads 1.38%
and 0.90% at the same power).

Spare islands keep release 1.3's rule with one more spare of every type of
the sizing case in reach (SPARE_MARGIN=1), so that the case leaves at least
one of each over. The worst bank SRAM input has one island within the
reach less spread, so every island holds five BUFx2, and the spares take
2.1% of the rows.

RTL freeze of release 2.0
-------------------------

The 2.0 RTL is frozen at the sources of 943de42 after the first full pass
(run S20), on the outline above: die 189.162 x 146.070 um (27,630.9 um2),
core 187.002 x 143.910 um. The frozen sources synthesize to 36,199 cells,
1.4% more than the first synthesis that sized the outline. Later changes
to the 2.0 sources are ECOs on this outline, and closure works on the
layout alone.

Closure of release 2.0
----------------------

Closure keeps the frozen RTL and outline and changes four flow settings of
the 2.0 build. Each default stays release 1.0's, so the earlier releases
build as released.

- Chain order by clock gate (CHAIN_ORDER=gate). The chains keep their
  stripes, lengths and pins, but inside a stripe the flops behind one clock
  gate follow each other, the groups in the order of their mean place along
  the stripe's path. A chain step from one gated branch to another has no
  logic between QN and SI, so the skew between the branches at FF (up to
  33 ps) must be bought back with hold buffers. Location order made 12,492
  of the 17,287 steps cross branches, and those steps held 3,270 of the
  scan hold buffers. Gate order leaves about 1,100 crossing steps.
- Setup repair aims 150 ps past zero (SETUP_MARGIN=150) at placement, after
  the tree and on global routes. Repair that stops at zero leaves every
  path that already meets where placement put it, so the worst slack
  followed placement's draw.
- Hold repair keeps 150 ps of setup (HOLD_SETUP_MARGIN=150). The hold
  buffers of the ld_ready flops otherwise sit on the shared input net, in
  the setup path of the output skid's entry gates.
- The ECO stage repairs hold to 7 ps on sign-off's parasitics
  (ECO_HOLD_MARGIN=7), the routing stage's 5 ps and 2 ps for the wires that
  the ECO itself estimates, so that sign-off keeps the flow's margin.

The 25 clk chains hold 690 or 691 flops and the cfg_clk chain 51. That
leaves 9 or 10 flops a chain, 238 clk flops in all, before a chain passes
700. Spares are already stitched, so a metal-only change adds no flop to
a chain. A 27th chain would take two more scan ports on the north edge, a
pin pair in the pin plan and a tester channel, and would bring the clk
chains to 664 or 665 flops.

Release 2.1: power recovery on release 2.0
------------------------------------------

Release 2.1 is release 2.0's function in release 2.0's slot at less power.
Release 2.0 bought its hold and its setup spread with settings that cost
power and wire: chain order by clock gate spread each gate's flops over a
chain's stripe (chain wire 28.4 to 85.8 mm between flop origins, signal
wire 379.7 to 435.7 mm), and setup repair aims 150 ps past zero while
hold repair keeps 150 ps of setup. The first full pass without these
settings read 55.8 mW on the workload, and the release reads 56.24 mW
(run S24). We aim at 55.0 mW.

About 40 mW of that is fixed by the workload's accesses: the SRAM
allowances of the specification and the SRAM models' clock-pin energy. The
aim is therefore about 8% of the logic's power, and undoing 2.0's closure
settings returns about a third of it. The rest has to come from the clock
tree and from clock or data gating in the RTL, and only a measured split
can show how much each gives.

Measure first
~~~~~~~~~~~~~

The workload's power on release 2.0's final layout is split at TT, with
sign-off's parasitics and the workload's activity, by group (clock
network, registers, combinational logic, macros with the SRAMs' clock-pin
energy apart from their allowance) and by net class (clock tree nets,
gated clock nets, scan input branches, hold buffers with their nets, the
rest). A scan input loads its flop's functional output net, so the share
of a scan input branch is that branch's capacitance times the toggle rate
of the net that drives it. Leakage is given at SS, TT and FF, because
threshold moves change it there and release 2.0 measured only TT.

Each lever below gets an estimated saving from the split. The bound on
power_mw is 56.24 mW less the sum of those estimates, and at most 55.0 mW.
It is set from the split, before any trial, and the aim of 55.0 mW stands
until the split says otherwise.

Levers
~~~~~~

Each lever is judged on the split at placement or global route before a
routed run.

- Clock tree and gating. Buffer sizes and levels follow each branch's load
  and activity, and each clock gate is placed by its flops. Registers that
  the split names as toggling while their value is unused are gated in the
  RTL.
- Chain order. Each gate's flops are kept together within a bounded window
  of the stripe, or ordered by location as groups that are joined nearest
  first. An order is judged by the scan steps report (at most 1,500 steps
  across gated branches, against 2.0's 1,107, and the steps that took hold
  cells) and by the split, not by wire alone. The ECO's hold margin stays
  7 ps.
- Sizing. Setup at SS in the functional mode keeps a floor of +100 ps on
  sign-off's timing (release 1.0 had +151 ps). Setup repair before the tree
  aims at the floor plus the 40 ps that the tree took in release 2.0, hold
  repair keeps the floor, and downsizing and threshold moves come last,
  followed by hold repair at SS, TT and FF. The ECO repairs setup to the
  floor. The ld_ready net and the skid gates' enables stay out of
  downsizing, because hold buffers there cost those gates 40 ps in 2.0's
  closure.

Function and bench
~~~~~~~~~~~~~~~~~~

The RTL is release 2.0's with REVISION reading 0x00020100 (MAJOR 2, MINOR
1, METAL 0), because every base layer is new. The 2.0 bench gains a
selection for release 2.1 (+release=2.1) that changes the expected REVISION
word and keeps every check of release 2.0, the short-load rate of at least
4000 included. A planted drain bubble must fail that rate under the 2.1
selection. The workload run, its seed and every other run stay as they
are, and the bench is locked for release 2.1 once the selection has
landed. Release 2.0's power is measured again on the changed bench before
any comparison, since the workload's data order once moved power_mw by
0.55 mW (release 1.1).

Gating in the RTL is allowed only where the split names a register group or
net that toggles while its value is unused, each change with its figure
before and after. The 2.0 proofs, both mutant draws and coverage then run
again on the changed RTL, and the chains keep 26 of at most 700 flops.
Without such a change, equivalence is proved as for release 2.0.

Slot and limits
~~~~~~~~~~~~~~~

Die, the LEF's SIZE and PIN text, bumps and grid are release 2.0's, so the
supply sources and the IR limit carry over. The obstructions follow the
block's own metal in the pin notches and may differ, so the trial top runs
on the 2.1 LEF, and a top routed to 2.0's LEF is checked against 2.1's
obstructions, as for release 1.2.1. Spare islands keep 2.0's mix and
reach, since later metal-only changes rest on them.

The tree aims at a mean clk arrival of 255 to 265 ps at SS on sign-off's
parasitics and is padded with root delay, because the arrival moved by
10.8 ps between two of 2.0's runs on one setting. The arrival must end
within 10 ps of release 2.0's at SS (271.5 ps) and at FF (161.6 ps), and
each tree trial is judged by a sign-off clocks run. Arrival, LEF text,
bumps and grid are held to release 2.0's by the project's own checks.

The level is orne_vmu_r21, built in build/r21. Its configuration includes
release 2.0's limits (die area at most 27,631 um2) and adds goals: setup
at SS in the functional mode of at least +0.100 ns, hold of at least
+0.005 ns at every corner in both modes, and power_mw at most the bound
once it is set. Releases 1.0 to 2.0 keep their DEF hashes.

Power split, bound and settings of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The split of release 2.0 (run W1) puts 40.38 mW in the SRAMs (18.80 mW of
their models' clock-pin energy and the 20.00 mW allowance), 7.58 mW in the
registers, 4.99 mW in the logic and 3.28 mW in the clock network. About
2,900 flops sit on ungated clk branches and load every cycle while their
value is used in a fraction of them, and the request payload that they
send to the bank queues toggles the D pins of all 9,184 queue entries.
From the split the levers were estimated at 3.05 mW together, so the
bound on power_mw is 53.2 mW (run record Release 2.1 power: estimates
and the bound), a goal of the 2.1 level.

The trials settled these settings of the 2.1 build, each default
unchanged for the earlier releases:

- Clock gates on the register groups that the split named: the bank
  request and return payloads, the queue tails, the receive FIFO
  pointers, the completion masks, descriptors and completion registers of
  each slot and lane, three of the four stall counters and the error
  capture (runs G0 to G2).
- Chains ordered by gate, each gate's flops walked nearest first and the
  groups joined nearest first (CHAIN_ORDER=nearest, runs C1 to C5). It
  keeps 955 steps across gated branches and returns 33 mm of the 55 mm
  of chain wire that gate order added.
- A tree of BUFx6f to BUFx12f leaves under a BUFx8 root, with a 45 ps leaf
  slew aim (runs K0 to K9). Placing each clock gate by its flops made the
  tree above the gates longer, which switches every cycle, and was left
  out.
- Once the tree is built, one SLVT BUFx2 of root delay, and the root
  taken to BUFx12 (CLOCK_ROOT_CELL). A root cell given to the tree builder
  changes the whole tree, while these two cells move every sink alike, so
  the mean clk arrival was set with them (runs R21-1 to R21-6). The tree
  keeps the builder's 30 ps skew limit, because a tree balanced to 15 ps
  cost 0.38 mW of clock network for 0.05 mW of hold buffers (R21-7).
- Setup repair aims 140 ps past zero, hold repair keeps 100 ps, the ECO
  repairs setup to 100 ps and threshold moves act only below it. The power
  recovery step on global routes (RECOVER_POWER) cut logic leakage but
  upsized as many cells as it downsized and saved nothing on the workload,
  so it stays off (runs Z0 to Z2).
- The spare islands are release 2.0's as planned there, with their cells
  (SPARE_PLAN), since a 2.1 placement derives a different plan.
