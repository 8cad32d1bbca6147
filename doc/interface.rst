=============================
orne-vmu ports and registers
=============================

The slice holds 1,792 words of 64 bits (word addresses 0 to 1,791) in seven
single-port banks. A requester on the west edge sends strided load and store
requests of up to 64 elements and the store data for them. Load data leaves on
the east edge in request order, four elements a beat. A register port on the
south edge, on its own clock, enables the slice and reads its error status
and stall counters.

Release 2.0 is a derivative of the slice with larger element buffer SRAMs
(four 128x64), so that eight loads can be in flight where releases 1.0 to
1.3.1 hold four. It departs on purpose from the statement of work's element
buffer (four 64x64 SRAMs, up to four vectors in flight), which releases 1.0
to 1.3.1 meet and which stays the released design of the slot. Everything
else at the ports and registers is release 1.3.1's. What is new in release
2.0 is marked as such where it appears: the number of loads in flight and
its bound, the rate for short loads, and REVISION.

This document gives what the testbench may observe at the ports and
registers. The plan (orne-vmu specification and plan) gives the design behind
it. Unless a section says otherwise, every port in the tables below is sampled
and driven at the rising edge of its clock, and "edge" means a rising edge.

Ports
=====

Request port
------------

All request ports are on clk, on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - req_valid
     - in
     - 1
     - A request is offered.
   * - req_ready
     - out
     - 1
     - The slice takes a request at this edge if req_valid is high.
   * - req_store
     - in
     - 1
     - 1 for a store, 0 for a load.
   * - req_tag
     - in
     - 2
     - The requester's tag. A load returns it on ld_tag.
   * - req_base
     - in
     - 11
     - Word address of element 0, unsigned.
   * - req_stride
     - in
     - 11
     - Distance in words between elements, two's complement (-1,024 to +1,023).
   * - req_len
     - in
     - 7
     - Number of elements, 0 to 127. Lengths 1 to 64 are legal.

Element i of a request (0 <= i < req_len) has the word address
req_base + i x req_stride.

Store data port
---------------

On clk, west edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - st_valid
     - in
     - 1
     - A store beat is offered.
   * - st_ready
     - out
     - 1
     - The slice takes a beat at this edge if st_valid is high.
   * - st_data
     - in
     - 256
     - Four elements. Element 4k+j of a store is in bits 64j+63:64j of its
       beat k.

Load data port
--------------

On clk, east edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ld_valid
     - out
     - 1
     - A load beat is offered.
   * - ld_ready
     - in
     - 1
     - The consumer takes the beat at this edge if ld_valid is high.
   * - ld_data
     - out
     - 256
     - Four elements. Element 4k+j of a load is in bits 64j+63:64j of its
       beat k.
   * - ld_tag
     - out
     - 2
     - The load's req_tag, on every beat.
   * - ld_mask
     - out
     - 4
     - Bit j is set when lane j holds an element of the load.
   * - ld_last
     - out
     - 1
     - The last beat of the load.
   * - ld_error
     - out
     - 1
     - The load had a range or length error. Its data is zero.

Register port
-------------

On cfg_clk, south edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - reg_req
     - in
     - 1
     - The master requests an access (four-phase, see Register protocol).
   * - reg_ack
     - out
     - 1
     - The access is done. Stays high until reg_req falls.
   * - reg_write
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - reg_addr
     - in
     - 8
     - Byte address.
   * - reg_wdata
     - in
     - 32
     - Write data.
   * - reg_rdata
     - out
     - 32
     - Read data, valid while reg_ack is high after a read. 0 from a cfg_clk
       reset until the first read after it (see Resets).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - clk
     - in
     - 1
     - west
     - Main clock, 900 MHz (1.111 ns).
   * - rst_n
     - in
     - 1
     - west
     - Reset of the clk domain, active low, asynchronous to both clocks.
   * - cfg_clk
     - in
     - 1
     - south
     - Register clock, 200 MHz (5 ns), asynchronous to clk.
   * - cfg_rst_n
     - in
     - 1
     - south
     - Reset of the cfg_clk domain, active low, asynchronous to both clocks.

Scan ports
----------

On the north edge. See Scan below for their use.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - scan_en
     - in
     - 1
     - Shift enable. Also forces every clock gate open.
   * - scan_mode
     - in
     - 1
     - Test mode. Bypasses the reset synchronizers and holds the SRAM enables
       off.
   * - scan_in
     - in
     - 26
     - Chain inputs. Chains 0 to 24 are on clk, chain 25 is on cfg_clk.
   * - scan_out
     - out
     - 26
     - Chain outputs. 0 in the RTL, since the chains are stitched after
       placement.

Transfers
=========

The request, store and load ports are valid/ready links on clk.

- A transfer takes place at an edge at which valid and ready are both high.
  Nothing else transfers anything.
- Every ready and valid output of the slice comes from a flop, gated only by
  the reset of its domain. It never depends on an input in the same cycle.
- The slice samples the payload only at the edge of a transfer. A sender may
  change or withdraw an offer that has not been taken.
- Once the slice raises ld_valid, it holds ld_valid and the beat (ld_data,
  ld_tag, ld_mask, ld_last, ld_error) unchanged until the edge that takes the
  beat. The one exception is a clk-domain reset, which lowers ld_valid and
  discards the beat.
- The consumer may change ld_ready in any cycle.
- While ld_valid is low, the other ld\_ outputs carry no meaning.

Requests are numbered in the order in which they are taken. "Accepted" and
"acceptance order" below refer to these transfers on the request port.

To avoid a deadlock, the environment must follow three rules:

- ld_ready must not wait for req_ready or st_ready, because requests can wait
  for load beats to be taken.
- The beats of a store must not wait for a later request to be taken.
- A store request must not wait for its own beats to be taken, because
  st_ready can stay low until the store reaches the address generator.

Store data
==========

A store of length L takes ceil(L/4) beats from the store port, and none for
L = 0. This holds for every length from 0 to 127, legal or not. Loads take no
beats.

Beats are matched to stores in acceptance order. The first ceil(L/4) beats
taken after a clk-domain reset belong to the first store accepted after it,
the next ones to the second store, and so on. Element 4k+j of the store is in
bits 64j+63:64j of its beat k. In the last beat, the lanes j with 4k+j >= L are
ignored.

A sender may offer a store's beats before, with or after the store's request.
Beats that arrive early wait in the store skid, which takes two beats ahead of
the address generator. st_ready then stays low until the generator takes a
beat. st_ready does not depend on ENABLE, so beats are taken for every store
that was accepted before ENABLE fell.

Load data
=========

Loads return in acceptance order. All beats of one load leave before any beat
of the next, although ld_valid may be low between two beats.

A load of legal length L without error returns ceil(L/4) beats. Beat k
carries elements 4k to 4k+3 in lanes 0 to 3, with:

- ld_mask bit j set when 4k+j < L. Every beat but the last has 1111.
- ld_last set on beat ceil(L/4)-1 only.
- ld_tag equal to the load's req_tag.
- ld_error at 0.

A lane whose mask bit is 0 carries zero. Element i of a load
holds the value of word req_base + i x req_stride after every store accepted
before the load and none accepted after it (see Where requests meet). A word
that no store has written since power-up reads an undefined value.

Where requests meet
===================

Every access to one word goes to one bank, and each bank serves its accesses in
the order in which the address generator sent them, which is acceptance order.
The outcome at the ports is therefore that of a memory that serves whole
requests one at a time, in acceptance order, and within a request in element
order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A store and a load to one word
     - Acceptance order. A load returns the value of the last store to that
       word accepted before it, and never a value of a later store.
   * - Two elements of one store to one word (stride 0)
     - Written in element order. The word holds the element with the highest
       index.
   * - Two stores to one word in two requests
     - The store accepted later wins.
   * - A load accepted after a store whose beats are late
     - A load without error waits behind the store. The generator handles
       requests in acceptance order, so it sends no element of the load
       before every group of the store has its beat, and no beat of the load
       leaves before the store's last beat is taken. A load with an error
       sends nothing through the generator, so its beats of zeros may leave
       before the store's beats are taken. That order is free. Loads never
       take beats themselves.
   * - Store beats offered early or late
     - Early beats wait in the store skid, two at most. A late beat holds the
       store at the generator (counted in STORE_STALLS), and every later
       request waits behind it, except that a load with an error may return
       its beats (see the row above). No beat is ever matched to another
       store.
   * - A load waiting for a slot
     - At most four loads hold a buffer slot at once, whatever their tags. A
       load holds its slot from the generator's decode until its last beat is
       taken. A fifth load waits at the head of the request skid, every
       request behind it waits too (stores included), and req_ready falls once
       the skid's two entries are full. At most six loads are therefore
       accepted and not finished (last beat not yet taken) at any time.
   * - A load waiting for a slot, release 2.0 (new)
     - Eight slots in place of four, with the same rules, so a ninth load
       waits at the head of the request skid. At most ten loads (eight slots
       and the two skid entries) are accepted and not finished at any time.
       Erroneous loads take a slot like any other.
   * - Two banks returning to one buffer SRAM in one cycle
     - The buffer's arbiter writes one, and the other waits in its receive
       FIFO. The order of the writes is free. It is not visible at the ports,
       since the drain order is fixed.
   * - Accesses to different words
     - The order of their bank accesses is free and not visible at the ports.
   * - ENABLE cleared while a vector is in flight
     - See ENABLE.
   * - A reset of either domain during a transfer
     - See Resets.

Each bank receives at most one element a cycle and issues one a cycle, and the
returns of one cycle go to four different buffers. This holds whatever
ld_ready does, because a load's buffer rows are reserved with its slot and
buffer writes never wait for the drain. With the depths that the plan sets,
the credit loops therefore never run dry and no group waits for a queue
credit.

Throughput and latency
======================

The generator sends one group a cycle. A group holds up to four elements of
one request. For a stride that is not a multiple of 7, the four elements of a
group fall in four banks, so a request of L elements takes ceil(L/4) cycles.
For a multiple of 7 (stride 0 included) every element falls in one bank, so
the generator sends one element a cycle and a request takes L cycles.

The throughput run (test=throughput) prints three figures, which the sign-off
goals hold.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Figure
     - Definition
     - Bound
   * - fast_stride_rate
     - 1000 x 64m divided by the number of cycles between the acceptance of
       request k and of request k+m, over a stream of back-to-back 64-element
       requests whose strides are not multiples of 7, with store beats always
       offered and ld_ready held high. The window starts at k >= 4 and holds
       m >= 16 requests. The figure is the least over all such windows. It
       is measured at the request port over a stream of loads and stores,
       and at the load port over the first beats of a stream of loads (the
       same formula, with the edges that take the first beats of
       loads k and k+m). The lower of the two is printed. A slice with no
       bubble gives exactly 4000.
     - at least 4000
   * - slow_stride_rate
     - The same, with strides that are multiples of 7. A slice with no bubble
       gives exactly 1000.
     - at least 1000
   * - first_element_cycles
     - The largest number of cycles, over loads with a stride that is not a
       multiple of 7 and no error, accepted into an idle slice (no request in
       flight, ld_valid low) with ld_ready high, from the edge that accepts the
       request to the edge that takes its first beat.
     - at most 12

Release 2.0 adds a fourth figure, printed by the short-load run
(test=short_loads), which its sign-off goals hold.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Figure
     - Definition
     - Bound
   * - short_load_rate (new in release 2.0)
     - 1000 x 8m divided by the number of cycles between the acceptance of
       load k and of load k+m, over a stream of at least 32 back-to-back
       loads of length 8 whose strides are not multiples of 7, with ld_ready
       held high. The window starts at k >= 4, holds m >= 16 loads and ends
       at least four loads before the stream does. The figure is the least
       over all such windows. It is also measured over the first beats of
       loads k and k+m at the load port, and the lower of the two is
       printed. A slice with no bubble gives exactly 4000.
     - at least 4000 in release 2.0

The pipeline gives first_element_cycles = 10. A load whose stride is a
multiple of 7 needs its first four elements from one bank, one a cycle, so its
first beat comes three cycles later and is not counted.

Load length for four elements a cycle
-------------------------------------

Loads sustain four elements a cycle in steady state when the length is a
multiple of 4 and at least 16. Both bounds follow from the pipeline.

- A group never spans two requests, so a length that is not a multiple of 4
  leaves a partly filled last group, and the rate falls by that fraction.
- The slot ring of four slots must turn over. Let a load of B = L/4 beats
  send its first group at edge G. Its groups leave the generator at edges G
  to G+B-1, its first beat is taken at G+8, and its last at G+B+7. The
  slot-free pulse is registered at that edge and counted at the generator one
  edge later, so the slot can be given to another load at edge G+B+9 or
  later. Back-to-back loads send their first groups B cycles apart, and the
  fourth load after this one, which reuses its slot, must take it no later
  than one edge before its own first group, at G+4B-1. The ring never stalls
  when G+B+9 <= G+4B-1, that is 3B >= 10, so B >= 4, or L >= 16.

A length of 64 (B = 16) meets this with 38 cycles to spare. Shorter loads
still run at four elements a cycle when L >= 16, but only length 64 is
measured.

In release 2.0 (new) the ring holds eight slots, and the load that reuses a
slot is the eighth after it, so the condition becomes G+B+9 <= G+8B-1, that is
7B >= 10, so B >= 2, or L >= 8. Length-8 loads thus run at four elements a
cycle (short_load_rate). On releases 1.0 to 1.3.1 they are held by the ring:
each slot turns over in 12 cycles, so four loads of 8 elements leave every 12
cycles, about 2,670 elements per 1,000 cycles in steady state; the least over
the windows of short_load_rate is lower, because the request skid is still
filling.

Registers
=========

Register map
------------

Registers are 32 bits wide at byte addresses. Any other value of reg_addr,
including one whose two low bits are not 0, reads 0 and ignores writes. Bits
not named below read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - CTRL
     - RW
     - Bit 0 ENABLE, reset 0 by the cfg_clk reset.
   * - 0x04
     - STATUS
     - RO
     - Bit 0 ENABLE (as in CTRL). Bit 1 CLK_RESET, 1 while the clk domain is in
       reset, synchronized into cfg_clk.
   * - 0x08
     - ERROR
     - RO, snapshot
     - Bit 31 VALID. Bits 30:29 CAUSE (1 range, 2 length). Bit 28 STORE
       (req_store). Bits 27:26 TAG (req_tag). Bit 25 OVERRUN (new in release
       1.1, see Error capture). Bits 6:0 LEN (req_len).
   * - 0x0C
     - ERROR_ADDR
     - RO, snapshot
     - Bits 26:16 STRIDE (req_stride as given). Bits 10:0 BASE (req_base).
   * - 0x10
     - REQ_STALLS
     - RO, snapshot
     - Stall counter, see Stall counters. Saturating from release 1.3.1.
   * - 0x14
     - BANK_STALLS
     - RO, snapshot
     - Stall counter.
   * - 0x18
     - STORE_STALLS
     - RO, snapshot
     - Stall counter.
   * - 0x1C
     - LOAD_STALLS
     - RO, snapshot
     - Stall counter.
   * - 0x20
     - CLEAR
     - WO
     - Bit 0 clears ERROR and ERROR_ADDR. Bit 1 clears the four stall
       counters. Reads 0.
   * - 0x24
     - REVISION
     - RO
     - Bits 23:16 MAJOR, bits 15:8 MINOR, bits 7:0 METAL. Release 1.3 reads
       0x00010300 (MAJOR 1, MINOR 3, METAL 0). Release 1.3.1 reads
       0x00010301 (METAL 1, new in release 1.3.1). Release 2.0 reads
       0x00020000 (MAJOR 2, MINOR 0, METAL 0, new in release 2.0), and
       release 2.1 reads 0x00020100 (MINOR 1, new in release 2.1). The
       register is new in release 1.3, and earlier releases read 0 here, as
       at any unmapped address.

CTRL, STATUS and REVISION live in the cfg_clk domain. The error capture and the
counters live in the clk domain, and a read of them returns a snapshot taken
through a handshake between the clocks.

Register protocol
-----------------

The register port uses a four-phase level handshake on cfg_clk.

1. The master raises reg_req with reg_write, reg_addr and reg_wdata, and holds
   all four until it sees reg_ack high.
2. The slice raises reg_ack from a flop when the access is done. After a read,
   reg_rdata is valid while reg_ack is high.
3. The master lowers reg_req. The slice lowers reg_ack at the first edge that
   samples reg_req low.
4. The master raises reg_req for the next access only after it has seen
   reg_ack low.

A write to CTRL takes effect at the edge that raises reg_ack. A CLEAR takes
effect at a clk edge before reg_ack rises. The master must not lower reg_req
before reg_ack rises, except through a cfg_clk reset.

Latencies, counted from the first edge that samples reg_req high:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Access
     - reg_ack rises
   * - Any access to CTRL, STATUS, REVISION or an unmapped address, a write
       to a read-only register, a read of CLEAR
     - At that same edge.
   * - A read of 0x08 to 0x1C, a write of CLEAR
     - After a handshake with the clk domain, with no fixed latency. Within 16
       cfg_clk cycles if the clk domain is out of reset throughout and both
       clocks run at their nominal rates. An access begun while the clk
       domain is in reset waits until the reset has ended (see Resets).

A cfg-domain access therefore takes two cfg_clk cycles at the least, one with
reg_ack high and one with it low.

Snapshots
---------

A snapshot read copies the selected clk-domain word into a holding register
at one clk edge between the edge that first samples reg_req high and the edge
that raises reg_ack. A CLEAR takes effect at one clk edge in the same window.
Events of the clk domain in the few cycles before that edge may not yet be
counted, because the stall pulses are registered. A count is exact when its
condition has been false for at least 8 clk cycles before reg_req rises.

ERROR and ERROR_ADDR are read by two snapshots. Their captured fields always
describe the same request, because the capture does not change until a CLEAR
or a clk-domain reset. OVERRUN is the one exception: it can rise between the
two reads, so the ERROR read gives its value at that read's snapshot.

Error capture
-------------

ERROR and ERROR_ADDR hold the first erroneous request, in acceptance order,
since the last clk-domain reset or CLEAR of bit 0. VALID is then 1 and the
other fields come from that request. Later errors do not overwrite it. After a
clk-domain reset or a clear, both registers read 0.

OVERRUN (ERROR bit 25) is 1 when at least one further request with a range or
length error, later in acceptance order than the captured one, has reached
the error check since the last clk-domain reset or CLEAR of bit 0. It is
cleared with the capture. The bit is new in release 1.1. A release 1.0 block
reads 0 there, as it does in every other bit that the map does not name.

The error check sees a request at the clk edge at which the address generator
takes it for decode, not at its acceptance. A request can wait between the
two, behind a stride-7 request that sends one element a cycle or behind a
store whose beats are late. Requests reach the check in acceptance order, one
at an edge at most. An error seen at edge n is recorded at edge n+1: VALID
and the captured fields are written there if VALID was 0, and OVERRUN is set
there if VALID was already 1. A CLEAR of bit 0 takes effect at one clk edge,
as given in Snapshots.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Events at one clk edge
     - Outcome
   * - An error recorded at the edge at which a CLEAR of bit 0 takes effect
     - The clear wins, as in release 1.0. That error is lost: it is neither
       captured nor counted in OVERRUN, and ERROR reads 0 after the clear
       until the next error is recorded.
   * - The first error recorded at edge m and a second one at edge m+1
     - The first is captured at edge m (VALID 1). The second sets OVERRUN at
       edge m+1. The capture keeps the first.
   * - An error recorded after the snapshot edge of a read of ERROR and before
       the edge of the CLEAR that follows it
     - The read returns OVERRUN (and VALID) as they stood at the snapshot
       edge. The error sets OVERRUN, or is captured if VALID was 0, and the
       CLEAR then removes it. Software that reads ERROR and then clears it
       therefore never sees such an error.
   * - An error recorded at the snapshot edge of a read of ERROR
     - The snapshot takes the register values before that edge, so the read
       does not yet show it.

Stall counters
--------------

The four counters are 32 bits wide. The clk-domain reset and a CLEAR of bit 1
set them to 0. Each counts clk cycles, one for each edge at which its
condition was true, while the clk domain is out of reset.

A counter saturates at 0xFFFFFFFF. Once there it holds that value at every
edge at which its condition is true, until a CLEAR of bit 1 or the clk-domain
reset, so a read of 0xFFFFFFFF means at least that many cycles. At 900 MHz a
counter reaches it after about 4.8 s of stalls. Saturation is new in release
1.3.1. Release 1.3 and earlier wrap from 0xFFFFFFFF to 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Events at one clk edge
     - Outcome
   * - The condition is true and the counter is below 0xFFFFFFFF
     - The counter goes up by 1.
   * - The condition is true and the counter is at 0xFFFFFFFF
     - The counter stays at 0xFFFFFFFF (new in release 1.3.1, where release
       1.3 and earlier go to 0).
   * - A CLEAR of bit 1 takes effect while the counter is at 0xFFFFFFFF,
       with its condition true or false
     - The clear wins, as at any other count. The counter reads 0 after that
       edge and counts again from 0 at the next edge at which its condition
       is true.
   * - The clk-domain reset is asserted while the counter is at 0xFFFFFFFF
     - The reset wins, and the counter reads 0 once the reset has ended, as
       at any other count.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Counter
     - A cycle counts when
     - The bench can check
   * - REQ_STALLS
     - req_valid is high and req_ready is low. This includes cycles in which
       ENABLE is 0 and cycles in which a load waits for a slot.
     - The exact count, from the port.
   * - BANK_STALLS
     - The generator holds a group because a bank queue that the group needs
       has no free entry (no queue credit).
     - 0 in every run with the depths that the plan sets, because the credit
       loops never run dry (see Where requests meet). A nonzero value shows a
       fault of the queue or return path.
   * - STORE_STALLS
     - The generator holds a store group because its beat has not arrived.
     - 0 when every beat is offered no later than the edge that takes its
       store's request, and st_valid stays high while beats remain.
       Nonzero when the sender holds back beats of the store at the
       generator.
   * - LOAD_STALLS
     - ld_valid is high and ld_ready is low.
     - The exact count, from the port.

Errors
======

The slice checks every request when it decodes it.

- A length error is a length of 0 or above 64.
- A range error is a legal length with a first or last element outside 0 to
  1,791. The first address is req_base and the last is
  req_base + (req_len - 1) x req_stride, computed in 18-bit signed arithmetic,
  which holds every value from -64,512 to 66,496 exactly. Addresses are linear
  in the element index, so every element lies between these two.
- A length error takes priority over a range error. A request with both is
  treated as a length error, in its response and in the captured cause. The
  range is not checked when the length is illegal.

An erroneous request makes no bank access. It still takes its place in
acceptance order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Request
     - Response
   * - Load, range error
     - ceil(L/4) beats, all ld_data zero, ld_error 1 on every beat. ld_mask,
       ld_last and ld_tag as for a good load of the same length.
   * - Load, length error
     - Exactly one beat, ld_data zero, ld_mask 0000, ld_error 1, ld_last 1,
       ld_tag as given.
   * - Store, either error
     - Takes its ceil(L/4) beats (none for L = 0) and discards them. Memory is
       unchanged.

An erroneous load takes a buffer slot like any other load. The first error
since the last reset or clear is captured in ERROR and ERROR_ADDR (see
Registers).

Examples, with their outcome:

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 10 54

   * - Kind
     - req_base
     - req_stride
     - req_len
     - Outcome
   * - load
     - 0
     - 28
     - 100
     - Length error, although the last address (2,772) is out of range too.
       One beat, CAUSE 2.
   * - load
     - 2,000
     - 0
     - 0
     - Length error. One beat, CAUSE 2.
   * - store
     - 0
     - 1,023
     - 6
     - Range error (last address 5,115). Takes two beats and discards them.
       CAUSE 1.
   * - load
     - 1,791
     - -1,024
     - 3
     - Range error (last address -257). One beat of zeros, ld_mask 0111,
       ld_last 1, ld_error 1.
   * - load
     - 1,792
     - 0
     - 1
     - Range error (first address 1,792). One beat of zeros, ld_mask 0001.
   * - load
     - 1,791
     - -1,024
     - 2
     - Good (last address 767). Words 1,791 and 767.
   * - store
     - 1,728
     - 1
     - 64
     - Good (last address 1,791). Sixteen beats.
   * - store
     - 0
     - 0
     - 127
     - Length error. Takes 32 beats and discards them.

ENABLE
======

CTRL.ENABLE gates only the request port. The slice accepts requests only while
the clk domain sees ENABLE at 1, through a two-flop synchronizer.

- ENABLE is 0 after a cfg_clk reset, so the master must set it before the
  first request is accepted.
- After a write that clears ENABLE, requests can still be accepted up to the
  fourth clk edge after the cfg_clk edge that raises reg_ack, and none after
  it.
- After a write that sets ENABLE, req_ready rises at the third or fourth clk
  edge after the cfg_clk edge that raises reg_ack, if the request skid has
  room.
- Clearing ENABLE stops nothing that was accepted. A request already taken
  (one waiting in the request skid included) completes in full. A store takes
  all its beats and writes all its elements, and a load returns all its beats.
- The store and load ports keep working while ENABLE is 0.

Resets
======

Each domain has one reset input. It passes through a two-flop synchronizer of
its domain, which synchronizes both edges. The output, the domain's internal
reset, drives every register of the domain synchronously and also gates the
domain's handshake outputs (req_ready, st_ready and ld_valid on clk, reg_ack
on cfg_clk). Both clocks run continuously, in and out of reset, at the rates
of the mode in use. Stopping either clock is not supported.

Edges
-----

Let e1, e2, ... be the clk edges after rst_n changes, and c1, c2, ... the
cfg_clk edges after cfg_rst_n changes.

- Each reset input is sampled at the edges of its own clock. A change that
  reaches the pin at least 300 ps before e1 (or c1) is taken at that edge. A
  later change falls within the sampling flop's setup window and is taken at
  e1 or e2 (c1 or c2). The first stage samples an edge one clock insertion
  after the edge reaches the pin, and that insertion is under 400 ps on both
  clocks of every release (at SS, the slowest corner). So a change that
  reaches the pin less than 400 ps after an edge may instead be taken at that
  edge, and every edge that this section counts from it then comes one
  earlier.
- The internal clk reset rises after the edge that follows the one that takes
  the fall of rst_n: after e2 for a fall at least 300 ps before e1, after e2
  or e3 for a later one. req_ready, st_ready and ld_valid fall with it.
  Registers of the clk domain are cleared at the next edge (e3 or e4).
- It falls in the same way after rst_n rises, after e2 or e3. The domain works
  normally from the next edge on.
- So no transfer completes on the request, store or load port at any edge from
  the third clk edge after rst_n falls (the fourth, if it fell less than
  300 ps before e1) until the second clk edge after rst_n rises. A transfer at
  one of the edges before may complete. The slice then discards it with all
  other clk-domain state.
- The cfg_clk reset behaves the same on cfg_clk edges. reg_ack is low after
  c2, or after c3 if cfg_rst_n fell less than 300 ps before c1. After
  cfg_rst_n rises, the internal cfg_clk reset falls after c2 or c3, and the
  register port samples reg_req from the next edge on.
- After a clk reset, req_ready, st_ready, ld_valid, ld_tag, ld_mask, ld_last
  and ld_error are 0, and ld_data is undefined until the first beat.
- After a cfg_clk reset, reg_ack and reg_rdata are 0. reg_rdata is 0 from the
  edge after the internal cfg_clk reset rises (c3 or c4) until the edge that
  acknowledges the first read after the reset, whatever writes come before
  it. A clk reset does not change reg_rdata.

After rst_n rises, st_ready rises by the fourth clk edge, and req_ready by the
sixth if ENABLE is 1. A request or beat offered in the
first cycle after the reset ends is taken once its ready rises, like any
other.

Minimum length
--------------

rst_n and cfg_rst_n must each stay low for at least 8 clk periods and at least
4 cfg_clk periods, whichever is longer (20 ns at the nominal clocks). The plan
derives this length. Shorter pulses are not allowed and have no defined
outcome.

clk reset alone
---------------

- Every clk-domain register is cleared: the request and store skids, the
  generator, the bank queues, the receive FIFOs, the element buffer's slots and
  output buffer, the stall counters and the error capture, and the clk side of
  the register handshake.
- Every request and beat accepted before the internal reset rose is dropped
  (a store among them may have been written in part, see below). No beat of a
  load accepted before the reset appears after it. The first beat taken after
  the reset belongs to the first store accepted after it.
- Memory keeps its contents. A word that a store accepted before the reset
  targets holds either its old value or one of the values that such stores
  had for it. A store may thus be written in full, in part or not at all.
- ENABLE (cfg_clk domain) is kept. Accesses to CTRL, STATUS, REVISION and
  unmapped addresses complete as usual. A read of 0x08 to 0x1C or a write of CLEAR
  begun while the clk domain is in reset (reg_req raised after the internal
  clk reset has risen) is not acknowledged until the reset has ended. An
  acknowledge already on its way when the reset starts may still arrive
  during it. A read across a clk reset returns either a snapshot taken before
  the reset or the reset value with whatever was counted since.
- STATUS.CLK_RESET is the internal clk reset through a two-flop cfg_clk
  synchronizer. A read of STATUS acknowledged at least 4 cfg_clk periods after
  rst_n falls, and before rst_n rises, returns 1. One acknowledged at least 4
  cfg_clk periods after rst_n rises returns 0.

cfg_clk reset alone
-------------------

- CTRL.ENABLE clears at c3 or c4. The clk domain then stops accepting requests
  as after a write that clears ENABLE. Every request already accepted completes
  in full, and memory, the counters and the error capture are untouched.
- reg_ack falls and the access in progress is abandoned. A write of CLEAR in
  progress may or may not have cleared. The master must hold reg_req low while
  cfg_rst_n is low and start the access again once cfg_rst_n has risen. An
  access that begins in the first cycle after the reset ends is acknowledged
  once the internal cfg_clk reset has fallen.
- The clk side of the snapshot handshake sees the request fall and returns to
  idle on its own.

Both resets
-----------

Both domains are cleared as above, in any overlap of the two resets. ENABLE is
0 afterwards, and memory keeps its contents with the same rule for stores in
flight. Memory contents are undefined after power-up and are never cleared by
a reset.

Scan
====

In functional mode scan_en and scan_mode must be held at 0, and scan_in is
ignored.

In shift mode both clocks run at 10 ns (100 MHz), scan_mode is 1 and scan_en
is 1, and rst_n and cfg_rst_n are held high. Chain i runs from scan_in[i] to scan_out[i]. Chains 0 to 24 hold clk
flops, and chain 25 holds cfg_clk flops. The scan flop of the kit (SDFHx1) has
only an inverting output, so each flop inverts the data once, and a chain's
polarity follows from its length. The lengths come from the stitched netlist
(see the run table). The synchronizer flops are not on any chain.

While scan_mode is 1, the SRAMs are neither read nor written, and the internal
resets follow rst_n and cfg_rst_n directly, without their synchronizers.

A shift session ends with a reset of both domains: rst_n and cfg_rst_n fall
while scan_mode is still 1, scan_mode returns to 0 no earlier than two edges
of each clock later, with scan_en at 0 by then, and both resets then stay low
for the minimum length. From the first shift edge until that reset, the
registers and every output but scan_out carry no meaning. Memory keeps its
contents across the session.
