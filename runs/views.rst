Hand-off views from sign-off's timing (V1)
==========================================

The views of S6 were not the ones that sign-off had judged. Their SPEF was
the router's own extraction, and the Liberty models were made from it. The
two SDCs sourced the sign-off command's helper from a machine path for the
mean clock arrival, so nobody without that machine could read them. There
was no timing model of the shift mode, and the bump assignment and the grid
existed only as tables in the integration notes.

Each corner's parasitics now come from the sign-off run that timed the
layout, and each mode's SDC is written for each corner with that run's mean
clock arrivals as numbers. The timing models are made from both, for func
and for shift, and the bumps and the grid are written from the final DEF.
The views check refuses a sign-off run whose report gives another hash for
the final DEF.

V1 ran sign-off's timing alone on the layout of S6 (layout at 4c70ef7,
unchanged since), on four cores, in about 13 minutes:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 340 s
   PASS  clocks       16 of 16 items passed, 782 s
   PASS  sdc          23 of 23 items passed, 784 s
   figures: period_ns=1.111 setup_slack_ns=0.13239 hold_slack_ns=0.006337 ...
   SIGNOFF PARTIAL orne_vmu (not signed off): 8 passed; not run: lock, design, ...

``make views`` on that run then took 82 s from an empty views folder and
ended with ``check_views: PASS``. A second call remade nothing.

.. list-table::
   :header-rows: 1

   * - View
     - S6
     - V1
   * - Parasitics, all nets
     - 55.9 pF (the router's extraction)
     - 50.3 pF (sign-off's, one file a corner)
   * - Constraints
     - two files, sourcing the helper
     - six files, arrivals at SS of clk 261.7 ps and cfg_clk 101.1 ps
   * - Timing models
     - func at SS, TT, FF
     - func and shift at SS, TT, FF
   * - Bumps and grid
     - tables in the integration notes
     - ``orne_vmu_bumps.csv`` (12 rows), ``orne_vmu_grid.csv`` (30 rows)

Against the models of S6, the first entry of each arc's tables in the func
model at SS moved by -10.5 ps (setup of rst_n) to +7.7 ps (hold of
req_stride[3]).

The ports were timed in a separate session on the final database with
sign-off's parasitics, once with the constraints as signed off and once with
the hand-off constraints. Sign-off counts a budget from the register nearest
the mean, with its late arrival for setup and its early one for hold, so the
two differ by a few percent of the insertion delay. The worst port slack of
each kind in func, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS, signed off
     - SS, hand-off
     - FF, signed off
     - FF, hand-off
   * - Inputs, setup
     - 132.7
     - 157.0
     - 320.7
     - 333.8
   * - Inputs, hold
     - 37.2
     - 53.3
     - 11.0
     - 17.8
   * - Outputs, setup
     - 226.2
     - 229.9
     - 349.3
     - 350.9
   * - Outputs, hold
     - 104.1
     - 113.3
     - 44.3
     - 48.5

Port by port the hand-off constraints read from 11.3 ps less (hold of the
register port and scan outputs at SS) to 24.6 ps more. Shift gave the same
spread, and every port slack stayed positive in both modes.

The check failed, as it must, on each of these planted inputs, each with one
view or input changed in a copy:

.. code-block:: text

   c1_r1 is VDD (68.799, 71.685) pad 16.000 in the bump view, VDD (67.799, 71.685) pad 16.000 in the DEF
   M9 stripe vertical VDD 1.800 wide at 11.780 in the grid view, not in the DEF      (M9 pitch 6.1 um)
   .../report.json: that sign-off run read another build/pnr/6_final.def (sha256 92474c5980ae, ...)
   .../orne_vmu_func_SS.sdc differs from its constraints and sign-off's arrivals: set_input_delay -max 650 ...
   req_valid is west M4 47.964 in the pin order, west M4 48.348 in the plan          (a trial plan)
   scan_en lacks a setup or hold arc                                                 (func model as shift)
   .../orne_vmu_FF.spef differs from build/signoff/views/parasitics/FF.spef, which sign-off timed

Sign-off's faults check plants the first of these and passed with it, in
12 s with the views present and in 57 s with none, which the check then
made from the layout.

Not checked: the ports at TT, a node top that reads the new views, and the
pin plan, which is not in the repository yet. The grid check compares
centre lines, widths and vias but not the region that a row names or the
length of each strap. No whole sign-off run was made on this change.
