Release 1.1 patch (R11-1, R11-2)
================================

Release 1.1 adds ERROR bit 25 (OVERRUN). In the RTL that is one new
register, ``u_counters.overrun_q``, and a new next state for bit 25 of the
snapshot holding register when it captures ERROR. The 1.0 layout stays as
released: make rebuilds ``build/pnr/7_eco.odb`` by the 1.0 rules, and the
1.1 stages patch that database (``make eco-r11``, see the team tools notes,
section Release 1.1). Both runs below used four threads for place and
route. The release runs, on eight threads, put the flop between other
neighbours in chain 17 and on another clk leaf net (the release 1.1 run
record gives that patch); the cell, fill and net counts are the same. The
cause of the difference was not traced.

Changed registers
-----------------

The 1.1 RTL was synthesized with the 1.0 script and constraints
(``make synth-r11``, 4.3 s). Register names match between the netlists,
and gate and net names do not. The fan-in cone of every register pin,
clock gate pin, macro input and output port was compared in structure,
with buffers passed through and cells counted by function:

.. code-block:: text

   34891 and 34893 end points, 3136 differ
   registers only in build/r11/syn/orne_vmu.synth.v: u_counters.overrun_q$_SDFFE_PP0P_

The 3,136 lie in every unit (783 in the bank queues, 768 in the address
generator, 647 in the element buffer). Synthesis maps the whole netlist
against one estimate of the clock, and that estimate moved from 91 to 89
ps short of the period with the new cone, which is the likely cause of a
mapping that differs everywhere. The register-by-register equivalence run
settled them. With
``overrun_q`` cut out of both netlists and its output made an input, all
34,891 points were compared and one differs:

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (1): u_counters.snapshot_data[25]$_DFFE_PP_:data
   Verdict: NOT-EQUIVALENT (exit 1)

The patch therefore carries ``overrun_q`` and the D cone of
``snapshot_data[25]``, as the change predicts. The run on the netlists
without the cut ends with no answer (unmatched registers), and the reader
of its report fails on it.

R11-1: cones copied down to registers
-------------------------------------

The first patch copied each cone down to register outputs, ports and macro
pins: 27 gates and the scan flop. The reset that ``overrun_q`` needs passes
the reset synchronizer's bypass cell, which the RTL instantiates, so the
bypass and its inverters were copied too. The copy loaded
``u_clk_reset_sync.stage_q[1]``, a DFFHQNx1, with a second inverter placed
67 um away (Manhattan) beside the other new cells. On
sign-off's parasitics of that patched layout the flow read the block's
worst path through that flop:

.. code-block:: text

   2    9.9  130.1  145.0  463.3 v u_clk_reset_sync.stage_q[1]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
   ...
                             111.7   slack (MET)

That was 35.5 ps under 1.0 and under the 1.1 target of +146.4 ps, while no
end missed the ECO stage's 2 ps margin, so the repair stage changed nothing.

R11-2: RTL-instantiated gates as leaves
---------------------------------------

A gate that the RTL instantiates keeps its name in both netlists and in
the layout. Where both netlists hold it with equal input cones, the patch
now ends the cone at its output and takes that net from the layout. Only
the two bypass cells qualify, and only ``u_clk_reset_sync.u_bypass`` lies
in these cones. Its output now also drives the first copied inverter,
which sits 80 um away beside the other new cells, and the worst setup path
is again the one of 1.0, from ``ld_ready``. The patch file
(``build/r11/pnr/cone_patch.txt``) then
holds 24 gates, one new register, one reconnected D pin and 16 leaves.
From ``build/r11/pnr/reports/patch.txt``:

.. code-block:: text

   Cells added 25, removed 3, resized 0, moved 0 (fill apart)
     removed _49051_                                      OA332x1_ASAP7_75t_R
     removed _49052_                                      OA332x1_ASAP7_75t_R
     removed _49053_                                      OAI21x1_ASAP7_75t_R
   Fill: 31 cells taken out under the new cells, 80 put back in the gaps left there and by the 3 removed cells
   Nets rerouted 53: 25 new, 25 whose pins changed, 3 moved by the router; 3 removed with the swept cells
   Scan chain 17: u_counters.overrun_q$_SDFFE_PP0P_ between bank\[6\].u_queue.tail\[5\]$_SDFFE_PP0P_ and u_counters.load_stalls_q\[28\]$_SDFFE_PP0P_
     656 flops and 656 inverting stages before, 657 and 657 after; scan_out[17] not inverted before, inverted after
   Router violations 0, antenna violations 0

The removed cells are the old multiplexer of bit 25; the rest of the old
cone also serves the other bits and stays. The new flop takes the clock
net of ``load_stalls_q[25]``, the nearest register of its cone on clk.
Every other cell was locked while the new cells were legalized, and none
moved. Chain 17 now has 657 flops, the same as chains 6, 12, 18 and 24, so
the chains still differ by one flop at most. Since SDFHx1 drives only QN,
the extra flop adds an inverting stage, and ``scan_out[17]`` now shows
``scan_in[17]`` inverted. Decaps went from 39,818 to 39,828, at 131.8 pF
both times.

On sign-off's parasitics of ``8_patch`` no end was under the ECO margins
(2 ps) and no pin over a limit, in either mode at either corner, so the
repair stage changed nothing and ``9_r11`` is ``8_patch`` as it stands.

Timing
------

Sign-off's timing group on ``9_r11`` (``build/r11/so_timing``) passed,
with 8 of 8 checks in 680 s. The 1.0 column is the release sign-off of the
same ``7_eco.def`` (S8).

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - 1.0 (S8)
     - R11-1 (flow, sign-off parasitics)
     - R11-2 (flow, sign-off parasitics)
     - R11-2 (sign-off)
   * - Setup, func SS
     - +151.4
     - +111.7
     - +147.2
     - +152.8
   * - Hold, func SS
     - +13.1
     - +20.9
     - +20.9
     - +16.1
   * - Hold, func TT
     - +8.3
     - not timed
     - not timed
     - +8.4
   * - Hold, func FF
     - +5.1
     - +7.0
     - +7.0
     - +5.1
   * - Setup, shift SS
     - +584.1
     - +535.0
     - +539.8
     - +546.9
   * - Clock skew
     - 14.2
     - not read
     - not read
     - 14.3

The 1.1 target of at least +146.4 ps of setup at SS and no negative hold
at any corner is met. The shift mode's worst setup end is 1.0's, the
bounded crossing from ``u_regs.snapshot_select[0]`` to
``snapshot_data[30]``. The copied select decode adds four loads to that
flop's QN (16 pins and 11.5 fF, against 12 and 7.9 fF), which costs the
path 37 ps of its 547.

Other checks
------------

- ``make scan-sim-r11`` passed: 26 chains, 16,445 flops of ``9_r11.v``
  shifted, 2 s. The same netlist with the 1.0 scan order fails on chain 17
  (the new flop is in no chain; 128 of 258 cycles wrong).
- Sign-off's equivalence check of ``9_r11`` against the 1.1 netlist passed
  (``build/r11/so_equiv``, 30 s), scan_en held at 0.
- With a ``[frozen]`` table that keeps pins, pin order, outline, placement
  and the clock tree of ``build/pnr/7_eco.def``, sign-off's frozen check
  fails on the three removed cells (placement) and the new flop (clock
  tree), and passes once these four names stand under ``except``. It gives
  25 cells added, 3 removed, none resized or moved, and 56 nets rerouted,
  the 53 above and the three removed nets.

- Sign-off's placement, routing and DRC checks passed on ``9_r11``
  (``build/r11/so_layout``, 665 s); antennas are not applicable, as the kit
  has no antenna rules. The deck ran on 57 of the die's 285 windows, two of
  which take in most of the new cells, and left 31,272 markers in the 13
  stock rules that it does not judge (31,271 in S8).

Times on four threads: synthesis 4.3 s, comparison and equivalence 7 s,
patch 24 s, sign-off's extraction of ``8_patch`` 256 s, repair 10 s, and
the whole ``make eco-r11`` 5 min 11 s.

Not run
-------

- A whole sign-off of 1.1, its goals and faults, and the project's own
  floorplan, SLVT, four-state, bump, clock and views checks on ``9_r11``.
- The repair path of ``eco/repair.tcl``, since nothing missed; its fill
  handling around changed cells has not run.
- The bench on the 1.1 RTL.
