Release 2.0 power split (run W1)
================================

Release 2.0 reads 56.24 mW on the workload (run S24). Before any lever for
a lower-power release is estimated, we split that power on the same layout
by group and by net class, with sign-off's own parasitics and activity, so
that every share below adds up to sign-off's figure.

Run W1 is ``make power-split-r20`` on release 2.0's final layout, rebuilt
from the committed sources with ``make eco-r20 PNR_THREADS=4``. The DEF
hashes to d2b4d61b0f9b (``sha256sum build/r20/pnr/7_eco.def``), the
layout of S23 and S24. The rule:

- builds the final layout if it is not there;
- runs sign-off's power check into a folder of its own,
  ``signoff run signoff/orne_vmu_r20.toml --only power --out
  build/r20/power_split/signoff``. ``--only power`` brings the final
  netlist, sign-off's extraction at TT and the workload simulation with
  it, and the run fails if the check does. It passed with power_mw =
  56.235 in 11 min with ``-j 4``;
- runs ``scripts/power_split.tcl`` in openroad, once at each of SS, TT and
  FF with that corner's Liberty, on the final DEF, sign-off's TT SPEF, its
  port drivers and loads and its per-pin workload activity;
- runs ``scripts/power_split.py``, which reads the SPEF for the scan
  branches, adds the specification's SRAM allowance and writes
  ``build/r20/power_split/split.txt`` and ``split.json``.

Run W1 is ``make power-split-r20 PNR_THREADS=4`` at commit 0d578a3. An
earlier pass at ``PNR_THREADS=3``, with the split rerun alone by ``make
power-split-only-r20``, gave the same figures.

Method
------

Each cell's internal, switching and leakage power is the timer's, with
every pin annotated from the workload (208,408 of 208,408 pins, where
sign-off allows 5% without). Switching power is charged to the cell that
drives the net. The SRAM views give read data as an edge arc from the
clock, and on such an arc the timer counts no switching at the read-data
pins. The script reads copies that give it as a plain arc, as sign-off's
power check does; with the views as shipped the total came out 0.11 mW
(0.2%) low on S24's inputs.

Groups:

- Clock network: every buffer and inverter reached from ``clk`` and
  ``cfg_clk`` before a clock gate (tree), the 184 clock gates, the buffers
  behind them, root delay cells (``clock_root_delay_*``) and SRAM clock
  buffers (``sram_clock_buffer_*``). Release 2.0 has neither: its build
  sets no root delay, and every SRAM clock pin is behind a gate.
- Registers: every flop.
- Macros: the 11 SRAMs, split into the clock-pin energy of
  their Liberty views (taken as the difference when the timer is run again
  with the 15 SRAM clock pins stopped), the rest of their Liberty power,
  and the specification's allowance of 2.0 mW for each bank SRAM and
  1.5 mW for each buffer SRAM.
- Combinational logic: the rest, with hold buffers apart. Hold repair runs
  in the tree, routing and ECO stages and names its buffers ``hold<N>``
  (2,400 of them).

The net classes follow the clock walk: tree nets run from the ports to the
clock gates' inputs, gated nets from the gates down to the flop clock pins.
A scan input is a load on the functional output net of the previous flop
in its chain, directly or through hold buffers that serve it alone (573 of
17,313). Its branch is the largest subtree of that net's SPEF network, seen
from the driver, that holds the SI pin (or the first hold buffer's input)
and no other pin. Its share is

.. math::

   P_{branch} = \tfrac{1}{2} \, (C_{pin} + C_{wire}) \, V^2 \, \alpha

with :math:`C_{wire}` the ground and coupling capacitance of the branch's
nodes, :math:`V` = 0.7 V at TT and :math:`\alpha` the toggle rate of the
net's driver in transitions per second. That share is taken out of the
class of the net's driver, so the classes add up to the same total.

Groups
------

Run W1, TT, mW:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - Clock network
     - 1.393
     - 1.881
     - 0.008
     - 3.282
     - 5.8%
   * - of which tree buffers and inverters
     - 1.027
     - 1.463
     - 0.001
     - 2.491
     - 4.4%
   * - of which clock gates
     - 0.079
     - 0.018
     - 0.000
     - 0.097
     - 0.2%
   * - of which buffers behind clock gates
     - 0.287
     - 0.400
     - 0.007
     - 0.694
     - 1.2%
   * - Registers
     - 7.114
     - 0.464
     - 0.005
     - 7.582
     - 13.5%
   * - Combinational logic
     - 1.414
     - 3.563
     - 0.009
     - 4.986
     - 8.9%
   * - of which hold buffers
     - 0.269
     - 0.087
     - 0.000
     - 0.356
     - 0.6%
   * - Macros
     - 38.891
     - 0.076
     - 1.418
     - 40.384
     - 71.8%
   * - of which SRAM clock pins (Liberty)
     - 18.797
     - 0.000
     - 0.000
     - 18.797
     - 33.4%
   * - of which SRAM other pins (Liberty)
     - 0.094
     - 0.076
     - 1.418
     - 1.587
     - 2.8%
   * - of which SRAM allowance
     - 20.000
     - 0.000
     - 0.000
     - 20.000
     - 35.6%
   * - Total
     -
     -
     -
     - 56.235
     - 100%

The four groups equal sign-off's own figures for the same run (clock
3.282, sequential 7.582, combinational 4.986 and macro 40.384 mW). The
SRAMs and their allowance are 40.38 mW, so the logic, clock network and
registers together are 15.85 mW. Each bank SRAM's clock pin draws 1.32 mW
and each buffer SRAM's two clock pins 2.38 mW.

Net classes
-----------

Run W1, TT, mW:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Class
     - Power
     - Share
   * - Clock tree nets (switching)
     - 1.463
     - 2.6%
   * - Gated clock nets (switching)
     - 0.418
     - 0.7%
   * - Scan input branches (switching)
     - 0.159
     - 0.3%
   * - Hold buffers with their nets (all their power)
     - 0.356
     - 0.6%
   * - Other nets (switching)
     - 3.856
     - 6.9%
   * - Internal power of other cells
     - 9.652
     - 17.2%
   * - Leakage of other cells
     - 0.022
     - 0.0%
   * - SRAM Liberty internal power and leakage
     - 20.309
     - 36.1%
   * - SRAM allowance
     - 20.000
     - 35.6%

The 17,313 scan branches hold 9.87 pF of SI pins and 9.93 pF of wire.

Leakage
-------

Leakage of every cell at each corner with that corner's Liberty and the
workload's duties, mW. The SRAM views are typical only, so their 1.418 mW
is the same at every corner and only the logic figures move.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - SS
     - TT
     - FF
   * - Clock network
     - 0.0914
     - 0.0082
     - 0.0042
   * - Registers
     - 0.0660
     - 0.0051
     - 0.0035
   * - Combinational logic
     - 0.0812
     - 0.0092
     - 0.0058
   * - SRAMs
     - 1.4179
     - 1.4179
     - 1.4179
   * - Total
     - 1.6564
     - 1.4404
     - 1.4314

The kit's SS corner is at 100 C and its FF corner at 0 C, which is why
the logic leaks most at SS.

Register groups
---------------

The 20 register groups with the most power, by instance path with the
bit and generate indices folded. Power is the flops' own (internal with
the clock-pin energy, output switching, leakage). D and CLK are mean toggle
rates in millions of transitions per second; an ungated clock toggles at
1,800 (two per cycle at 900 MHz).

.. list-table::
   :header-rows: 1
   :widths: 38 8 8 8 8 30

   * - Group
     - Flops
     - mW
     - D
     - CLK
     - Clock gate
   * - ``bank[*].u_queue.g_entry[*].value``
     - 9,184
     - 2.363
     - 403.7
     - 69.7
     - ``u_entry_gate`` of each entry
   * - ``u_addr_gen.bank_request``
     - 581
     - 1.083
     - 407.5
     - 1,800.2
     - ungated
   * - ``bank[*].u_queue.bank_return``
     - 518
     - 0.689
     - 156.6
     - 1,800.2
     - ungated
   * - ``u_return.g_fifo[*].g_entry[*].value``
     - 3,577
     - 0.530
     - 153.6
     - 80.5
     - ``u_entry_gate`` of each entry
   * - ``u_elem_buffer.done_mask[*]``
     - 512
     - 0.528
     - 6.7
     - 1,800.2
     - ungated
   * - ``u_req_port.beat_head_q``
     - 256
     - 0.234
     - 190.3
     - 836.0
     - ``u_beat_head_gate``
   * - ``u_elem_buffer.output_beat``
     - 264
     - 0.231
     - 199.3
     - 894.1
     - ``u_output_gate``
   * - ``u_elem_buffer.descriptor[*]``
     - 184
     - 0.197
     - 0.2
     - 1,800.2
     - ungated
   * - ``bank[*].u_queue.head``
     - 112
     - 0.134
     - 61.5
     - 1,800.2
     - ungated
   * - ``bank[*].u_queue.tail``
     - 112
     - 0.132
     - 61.5
     - 1,800.2
     - ungated
   * - ``u_elem_buffer.completion[*]``
     - 100
     - 0.116
     - 39.3
     - 1,800.2
     - ungated
   * - ``bank[*].u_queue.read_index``
     - 42
     - 0.079
     - 464.0
     - 1,800.2
     - ungated
   * - ``u_return.g_fifo[*].read_pointer``
     - 49
     - 0.059
     - 72.3
     - 1,800.2
     - ungated
   * - ``u_return.g_fifo[*].write_pointer``
     - 49
     - 0.057
     - 72.3
     - 1,800.2
     - ungated
   * - ``u_elem_buffer.g_skid[*].value``
     - 528
     - 0.056
     - 199.3
     - 8.2
     - ``u_entry_gate`` of each skid entry
   * - ``bank[*].u_queue.count``
     - 35
     - 0.047
     - 144.6
     - 1,800.2
     - ungated
   * - ``u_addr_gen.current_address_q[*]``
     - 32
     - 0.045
     - 222.4
     - 1,800.2
     - ungated
   * - ``u_addr_gen.free_count_q[*]``
     - 35
     - 0.045
     - 100.0
     - 1,800.2
     - ungated
   * - ``u_return.g_lane[*].priority_mask``
     - 28
     - 0.040
     - 213.4
     - 1,800.2
     - ungated
   * - ``u_counters.req_stalls_q``
     - 32
     - 0.037
     - 48.2
     - 1,800.2
     - ungated

Ungated groups whose D is far slower than their clock draw clock-pin
energy every cycle while their value stands still: the slot descriptors
(D at 0.2), the done masks (6.7), the completion counts (39.3) and the
queue heads and tails (61.5). The bank queue entries are the other way
round: they are written about once in 26 cycles, while their D inputs
follow the shared write data at 403.7.

Agreement and failure
---------------------

.. code-block:: text

   Total 56.235 mW, sign-off power_mw 56.235 mW, difference +0.000% (tolerance 0.5%)

The split fails when its total differs from sign-off's power_mw by more
than 0.5%, when sign-off's power check did not pass, when more than 5% of
the pins have no activity, or when the activity file, the SPEF or a
session's tables are missing, cut short or hold a line that is not
understood. We planted one fault: the activity file cut at 8,000,000
bytes, in the middle of a line.

.. code-block:: text

   head -c 8000000 build/r20/power_split/signoff/activity/activity.tcl > build/r20/power_split_fault/activity_cut.tcl
   make power-split-only-r20 POWER_SPLIT_DIR=build/r20/power_split_fault \
     POWER_SPLIT_WORKLOAD=build/r20/power_split_fault/activity_cut.tcl
   power split: build/r20/power_split_fault/activity_cut.tcl:125654: unparsed line "set "::so::activity(bank\[3\].u_queue.g_entry\[9\].value\[78\]\$_DFF_P_.CLK)" {6."
   power-split-r20: a corner's session failed
   make[1]: *** [tools/implementation.mk:243: impl-power-split-only] Error 1

Estimate before routing
-----------------------

Trials of the clock tree, the chain order and sizing are judged at
placement or on the tree stage, before any routed run. ``make
power-estimate-r20 STAGE=3_place`` (or ``4_cts``, ``7_eco``, and the same
with ``-r21``) reads the stage's DEF, estimates the wires with
``estimate_parasitics -placement`` and takes the workload activity that
run W1's sign-off run wrote for release 2.0's final netlist. Pins are
matched by name, and the rest take the timer's activity propagated from
the matched ones. The clock ports get clocks at the workload's rate,
because on a placed stage the flop clock pins hang on the port's net, and
there the timer keeps no annotated activity without a clock (the ungated
flops read 60 to 100 MHz instead of 1,800). Scan branches are estimated
as the SI pin and the distance from it to the nearest other pin of its
net, at the estimate's wire capacitance. The same tables follow, beside
run W1's.

All three ran on run W1's activity, side by side with one thread each, in about 8 min:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - mW at TT
     - 3_place
     - 4_cts
     - 7_eco
     - W1 (SPEF)
   * - Pins matched
     - 99.28%
     - 99.79%
     - 100%
     - 100%
   * - Clock network
     - 0.442
     - 3.459
     - 3.460
     - 3.282
   * - Registers
     - 7.748
     - 7.774
     - 7.774
     - 7.582
   * - Combinational logic
     - 4.902
     - 5.108
     - 5.196
     - 4.986
   * - of which hold buffers
     - 0
     - 0.265
     - 0.359
     - 0.356
   * - Scan input branches
     - 0.196
     - 0.195
     - 0.195
     - 0.159
   * - Macros
     - 40.395
     - 40.395
     - 40.395
     - 40.384
   * - Total
     - 53.487
     - 56.736
     - 56.824
     - 56.235

On 7_eco, the layout of run W1, the estimate reads 0.589 mW (1.0%) above
the SPEF-based split, or 3.7% of the 15.85 mW outside the SRAMs: the clock
network 0.177 mW (5.4%) high, the registers 0.191 mW (2.5%), the
combinational logic 0.210 mW (4.2%) and the scan branches 0.035 mW (22%,
14.7 pF of estimated branch wire against 9.9 pF extracted). The SRAMs'
own figures do not depend on the wires. A trial's estimate is to be
compared with another estimate of the same stage, or corrected by this
bias.

The placed stage has no tree and no hold buffers. Its clock network holds
only the clock gates, which drive their flops directly, and the ungated
clock net hangs on the port, whose switching no cell carries, so about
2.8 mW of clock network is missing there. A tree trial is judged on
``4_cts``, which reads within 0.09 mW of 7_eco's estimate.

Release 2.0 on the changed bench (W2)
-------------------------------------

The bench gained a selection for release 2.1 after W1, which leaves the
2.0 selection's stimulus as it was. Run W2 is ``make power-split-r20
PNR_THREADS=4 SIGNOFF_JOBS="-j 4"`` at commit e79b350, with that bench,
in 1,638 s on the rebuilt layout (DEF d2b4d61b0f9b). Sign-off's power
check passed with power_mw = 56.235 mW, and every line of the split equals
W1's, so release 2.0's figure did not move with the bench.

Not run or not covered
----------------------

- Glitch power is not in the workload's activity, as sign-off's note says.
- The SRAM figures rest on typical-only views and the specification's
  allowance, so they are estimates.
- Leakage at SS and FF uses the TT workload's duties.
- The register groups give the flops' own power. Their clock gates and the
  buffers behind them are in the clock network's rows.
- The flow writes no DEF for ``5_route``, so the estimate refuses that
  stage. No stage DEF holds global routes, so every estimate uses
  placement wires and ``-global_routing`` is not offered.
