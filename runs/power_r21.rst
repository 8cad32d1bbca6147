Release 2.1 power: estimates and the bound
==========================================

Release 2.1 aims at 55.0 mW on the workload, against release 2.0's
56.24 mW (run S24). The bound on power_mw is set from the split of release
2.0's power (run W1, run record Release 2.0 power split) before any trial: each lever
of the plan gets an estimated saving from the split's groups and the
workload's activity, and the bound is 56.24 mW less their sum, at most
55.0 mW.

Figures used
------------

From run W1, at TT on sign-off's parasitics and the workload's activity:

- A flop on an ungated clk branch draws about 0.60 fJ a clock transition
  (the descriptor registers, whose D pins toggle at 0.2 MHz: 0.197 mW for
  184 flops at 1,800 MHz), about 1.07 uW at 900 MHz.
- A flop's D pin draws about 0.54 fJ a transition (the bank queue entries,
  2.363 mW for 9,184 flops clocked at 69.7 MHz and D at 403.7 MHz, less
  their clock share of 0.38 mW).
- Duties from the workload: a bank SRAM is accessed in 55% of the cycles
  (its clock gate's enable) and reads in 28% (read_pending), and a bank
  queue holds at most one entry (count bit 1 never rises).

Levers
------

.. list-table::
   :header-rows: 1
   :widths: 28 52 12

   * - Lever
     - Reasoning
     - Estimate (mW)
   * - RTL gating: bank request payload
     - 581 flops, ungated, valid in 55% of the cycles: 0.62 mW of clock
       pin energy less 45%, 0.28 mW. Held while not valid, its bits toggle
       about 38% less (407 MHz now, 0.5 a valid cycle after), so the
       9,184 queue entries' D pins draw 38% less of their 1.98 mW, 0.75
       mW.
     - 1.03
   * - RTL gating: bank return payload
     - 518 flops, ungated, valid in 28% of the cycles: 0.555 mW less 72%.
       Its data changes only on reads already.
     - 0.40
   * - RTL gating: completion masks
     - 512 flops, ungated, D at 6.7 MHz, so nearly all clock pin energy
       (0.53 mW). A slot's mask changes in about 30% of the cycles.
     - 0.36
   * - RTL gating: descriptors
     - 184 flops, written once a load (D at 0.2 MHz).
     - 0.19
   * - RTL gating: queue head and tail, FIFO pointers, completion
       registers, stall counters
     - 0.65 mW of ungated flops whose enables run at 28% to 55%, or lower
       for the stall counters, less the clock gates' own 0.5 uW each.
     - 0.32
   * - Clock tree
     - Tree buffers and inverters draw 2.49 mW, gated branches 1.11 mW.
       Buffer sizes by branch load take about 12% of the tree (0.30 mW),
       gates placed by their flops about 15% of the gated branches (0.17
       mW), and the root delay that holds the arrival adds about 0.02 mW.
     - 0.45
   * - Chain order
     - Scan input branches draw 0.159 mW, half of it in 9.93 pF of wire.
       An order that returns two thirds of the chain wire saves a third of
       the branches' power.
     - 0.05
   * - Sizing
     - Downsizing the combinational cells off the critical paths (4.63 mW
       without hold buffers) by about 5%, and setup repair aimed at 140 ps
       instead of 150 ps. Logic leakage is 0.02 mW at TT, so threshold
       moves do not count at TT.
     - 0.25
   * - Sum
     -
     - 3.05

The RTL gating estimate is the largest and the least certain part: its
data share rests on the payload's toggle rate once held, which only the
workload on the changed RTL can give. The clock tree's share also moves
with the gating, since 2,300 flops leave the ungated branches.

Bound
-----

56.24 mW less 3.05 mW is 53.19 mW, under the 55.0 mW ceiling, so the
proposed bound on power_mw for release 2.1 is 53.2 mW. The aim of 55.0 mW
stays.

After the trials
----------------

The figures below came after the bound was proposed and do not change it.
Release 2.1's settings on the ungated RTL read 55.703 mW (run G0, 0.53 mW
under release 2.0), the clock gating of the register groups took that to
52.577 mW (run G2, 3.13 mW against the 2.30 mW estimated for it), and the
first full pass S25, with the tree settings of K9 and the nearest chain
order, read 52.168 mW. Its split against release 2.0's is in the run
record Release 2.1 first full pass. The sizing step (runs Z0 to Z2) saved
nothing on the workload and stays off, against the 0.25 mW estimated.

Trials on the placement estimate
--------------------------------

After the trials, the power estimate of ``scripts/power_split.tcl`` with
placement wires and release 2.0's workload activity (the rule of ``make
power-estimate-r21``, run by hand on the trials' saved databases) gave the
group split of each trial at the tree stage (4_cts) or, for the sizing
trials, which saved no tree stage, on the final layout (7_eco). These
trials are all on the RTL before gating. On release 2.0's layout the
estimate reads 0.59 mW high at 7_eco and 0.50 mW high at 4_cts (run W1),
so only differences between trials of one stage count. TT, mW:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 14

   * - Trial, stage
     - Clock network
     - Registers
     - Logic
     - Scan branches
     - Total
   * - K0 = C1, 4_cts (gate order, 2.0's tree)
     - 2.902
     - 7.776
     - 4.447
     - 0.204
     - 55.526
   * - K8, 4_cts
     - 2.797
     - 7.753
     - 4.541
     - 0.204
     - 55.493
   * - K9, 4_cts (2.1's tree)
     - 2.797
     - 7.775
     - 4.450
     - 0.204
     - 55.424
   * - C4, 4_cts (nearest order)
     - 3.066
     - 7.733
     - 4.601
     - 0.170
     - 55.802
   * - C5, 4_cts (window order)
     - 3.002
     - 7.751
     - 4.700
     - 0.166
     - 55.854
   * - Z0, 7_eco (no recovery)
     - 2.902
     - 7.776
     - 4.543
     - 0.204
     - 55.622
   * - Z2, 7_eco (recovery to 100 ps)
     - 2.902
     - 7.774
     - 4.573
     - 0.204
     - 55.650

The tree settings of K9 return 0.10 mW of the clock network at the tree
stage, against the 0.45 mW estimated. The nearest chain order returns
0.034 mW of the scan branches, near the 0.05 mW estimated, but C4's and
C5's placements, which legalize before the stitch, came out with 0.10 to
0.16 mW more clock network and logic than C1's, so on one placement each
the chain order's own share is below the spread of placement. The sizing
trials agree with sign-off's figures (Z2 0.03 mW above Z0).
